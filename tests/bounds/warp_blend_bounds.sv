module warp_blend_bounds
  import eboli_pkg::*;
(
  input logic        rst,
  input logic        slot_a,
  input logic        slot_b,
  input cfg_t        cfg,
  input tag_t        beat_tag,
  input logic [39:0] beat_pixel,
  input tag_t        disp_tag,
  input logic [11:0] disp_value,
  input logic [7:0]  lookup_col
);

  logic       clk;
  logic       settled;
  logic [3:0] lookup_band;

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

`ifndef FREE_BAND
  band_rules u_beat_band (
    .settled (settled),
    .band    (beat_tag.band)
  );
`endif

`ifndef FREE_DISPARITY
  disparity_rules u_disparity (
    .settled (settled),
    .valid   (disp_tag.valid),
    .value   (disp_value)
  );
`endif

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
    .lookup_band (lookup_band),
    .lookup_row  (),
    .lookup_col  (lookup_col),
    .view_tag    (),
    .view_diff   (),
    .view_disp   (),
    .out_tag     (),
    .out_word    ()
  );

  // the band that seam_dp assumes
  band_rules #(
    .CHECK (1'b1)
  ) u_lookup_band (
    .settled (settled),
    .band    (lookup_band)
  );

  // The taps are read at every edge of cycle B. A read matters only for a valid pixel,
  // whose tag stands in tag2 at that edge and moves on with the taps.
  int left_last;
  int right_last;

  assign left_last = u_warp.LEFT_SIZE - 1;
  assign right_last = u_warp.HALF;

  always @(posedge u_warp.clock_b) begin
    if (settled && !u_warp.rst_local && u_warp.tag2.valid) begin
      assert (u_warp.warp_left_first <= left_last);
      assert (u_warp.warp_left_second <= left_last);
      assert (u_warp.seam_left_first <= left_last);
      assert (u_warp.seam_left_second <= left_last);
      assert (u_warp.warp_right_first <= right_last);
      assert (u_warp.warp_right_second <= right_last);
      assert (u_warp.seam_right_first <= right_last);
      assert (u_warp.seam_right_second <= right_last);
    end
  end

`ifdef REACH
  always @(posedge u_warp.clock_b) begin
    if (settled && !u_warp.rst_local && u_warp.tag2.valid) begin
      cover (u_warp.warp_left_second == left_last);
      cover (u_warp.seam_right_first == 0);
    end
  end
`endif

endmodule
