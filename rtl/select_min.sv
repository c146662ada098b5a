module select_min #(
  parameter int N = 4,
  parameter int WIDTH = 8,
  parameter bit SIGNED = 1'b0
) (
  input  logic [N*WIDTH-1:0] value,
  output logic [WIDTH-1:0]   least
);

  logic [N-1:0] pick;

  select_first #(
    .N      (N),
    .WIDTH  (WIDTH),
    .SIGNED (SIGNED)
  ) u_first (
    .value (value),
    .pick  (pick)
  );

  always_comb begin
    least = '0;
    for (int i = 0; i < N; i++) begin
      least = least | (value[i*WIDTH +: WIDTH] & {WIDTH{pick[i]}});
    end
  end

endmodule
