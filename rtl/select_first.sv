module select_first #(
  parameter int N = 4,
  parameter int WIDTH = 8,
  parameter bit SIGNED = 1'b0
) (
  input  logic [N*WIDTH-1:0] value,
  output logic [N-1:0]       pick
);

  // signed values compare as unsigned once the sign bit is inverted
  logic [WIDTH-1:0] key [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      key[i] = value[i*WIDTH +: WIDTH];
      key[i][WIDTH-1] = value[i*WIDTH+WIDTH-1] ^ SIGNED;
    end
  end

  // the lowest index wins a tie
  always_comb begin
    for (int i = 0; i < N; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          pick[i] = pick[i] & (key[i] < key[j]);
        end
        if (j > i) begin
          pick[i] = pick[i] & (key[i] <= key[j]);
        end
      end
    end
  end

endmodule
