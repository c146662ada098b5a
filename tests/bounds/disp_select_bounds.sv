module disp_select_bounds
  import eboli_pkg::*;
(
  input logic            rst,
  input logic            slot_a,
  input logic            slot_b,
  input cfg_t            cfg,
  input tag_t            sum_tag,
  input logic [D*11-1:0] sum_cost
);

  logic        clk;
  logic        settled;
  tag_t        disp_tag;
  logic [11:0] disp_value;

  bounds_clock u_clock (
    .rst     (rst),
    .clk     (clk),
    .settled (settled)
  );

  slot_rules u_slots (
    .clk     (clk),
    .settled (settled),
    .rst     (rst),
    .slot_a  (slot_a),
    .slot_b  (slot_b)
  );

  disp_select u_select (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .slot_a     (slot_a),
    .slot_b     (slot_b),
    .cfg        (cfg),
    .sum_tag    (sum_tag),
    .sum_cost   (sum_cost),
    .disp_tag   (disp_tag),
    .disp_value (disp_value)
  );

  // the range that warp_blend assumes
  disparity_rules #(
    .CHECK (1'b1)
  ) u_disparity (
    .settled (settled),
    .valid   (disp_tag.valid),
    .value   (disp_value)
  );

`ifdef REACH
  always_comb begin
    if (settled) begin
      cover (disp_tag.valid && disp_value == 12'(16 * (D - 1)));
    end
  end
`endif

endmodule
