module warp_mix #(
  parameter int WIDTH = 8
) (
  input  logic             step_clock,
  input  logic             product_clock,
  input  logic             result_clock,
  input  logic             rst,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [4:0]       weight,
  output logic [WIDTH-1:0] result
);

  // (first * (16 - weight) + second * weight + 8) >> 4 in three steps of one cycle,
  // each on the slot clock of its cycle
  logic signed [WIDTH:0]   step;
  logic signed [WIDTH+4:0] product_low;
  logic signed [WIDTH+4:0] product_high;
  logic [WIDTH-1:0]        base;
  logic [WIDTH+4:0]        total;

  always_ff @(posedge step_clock) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= $signed({1'b0, second}) - $signed({1'b0, first});
    end
  end

  // The weight never exceeds 16, so its top bit is a shift and excludes the others.
  // The product is kept as two halves and summed with the rounding.
  always_ff @(posedge product_clock) begin
    if (rst) begin
      product_low <= '0;
      product_high <= '0;
      base <= '0;
    end else begin
      product_low <= step * $signed({1'b0, weight[1:0]});
      if (weight[4]) begin
        product_high <= (WIDTH + 5)'(step) <<< 4;
      end else begin
        product_high <= (step * $signed({1'b0, weight[3:2]})) <<< 2;
      end
      base <= first;
    end
  end

  // the sum lies in 0 to 16 * 2^WIDTH - 8, so it needs no sign bit
  assign total = {1'b0, base, 4'b1000} + product_low + product_high;

  always_ff @(posedge result_clock) begin
    if (rst) begin
      result <= '0;
    end else begin
      result <= WIDTH'(total >> 4);
    end
  end

endmodule
