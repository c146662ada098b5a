// disp_select feeding warp_blend after the shortest power-up reset, with no valid pixel
module power_up_bounds
  import eboli_pkg::*;
(
  input logic            rst,
  input logic            slot_a,
  input logic            slot_b,
  input cfg_t            cfg,
  input tag_t            sum_tag,
  input logic [D*11-1:0] sum_cost,
  input tag_t            beat_tag,
  input logic [39:0]     beat_pixel,
  input logic [7:0]      lookup_col
);

  logic        clk;
  logic        settled;
  tag_t        disp_tag;
  logic [11:0] disp_value;

  bounds_clock #(
    .RESET_CYCLES (4)
  ) u_clock (
    .rst     (rst),
    .clk     (clk),
    .settled (settled)
  );

  always_comb begin
    if (settled) begin
      assume (!rst);
    end
    assume (!sum_tag.valid);
  end

  slot_rules u_slots (
    .clk     (clk),
    .settled (settled),
    .rst     (rst),
    .slot_a  (slot_a),
    .slot_b  (slot_b)
  );

  band_rules u_beat_band (
    .settled (settled),
    .band    (beat_tag.band)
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

  warp_blend u_warp (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .slot_a      (slot_a),
    .slot_b      (slot_b),
    .cfg         (cfg),
    .beat_tag    (beat_tag),
    .beat_pixel  (beat_pixel),
    .disp_tag    (disp_tag),
    .disp_value  (disp_value),
    .lookup_req  (),
    .lookup_band (),
    .lookup_row  (),
    .lookup_col  (lookup_col),
    .view_tag    (),
    .view_diff   (),
    .view_disp   (),
    .out_tag     (),
    .out_word    ()
  );

  // a tap read past the end of either window
  int  left_last;
  int  right_last;
  logic past_end;

  assign left_last = u_warp.LEFT_SIZE - 1;
  assign right_last = u_warp.HALF;
  assign past_end = (u_warp.warp_left_first > left_last) | (u_warp.warp_left_second > left_last)
                  | (u_warp.seam_left_first > left_last) | (u_warp.seam_left_second > left_last)
                  | (u_warp.warp_right_first > right_last) | (u_warp.warp_right_second > right_last)
                  | (u_warp.seam_right_first > right_last) | (u_warp.seam_right_second > right_last);

  always @(posedge u_warp.clock_b) begin
    if (settled && !u_warp.rst_local) begin
      cover (past_end && !u_warp.tag2.valid);
    end
  end

endmodule
