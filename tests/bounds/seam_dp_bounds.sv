module seam_dp_bounds
  import eboli_pkg::*;
(
  input logic        rst,
  input logic        slot_a,
  input logic        slot_b,
  input cfg_t        cfg,
  input logic        seam_flags_clear,
  input tag_t        view_tag,
  input logic [7:0]  view_diff,
  input logic [11:0] view_disp,
  input logic        lookup_req,
  input logic [3:0]  lookup_band,
  input logic [8:0]  lookup_row
);

  logic clk;
  logic settled;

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
  band_rules u_band (
    .settled (settled),
    .band    (lookup_band)
  );
`endif

  seam_dp u_seam (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .slot_a           (slot_a),
    .slot_b           (slot_b),
    .cfg              (cfg),
    .seam_flags_clear (seam_flags_clear),
    .traceback_busy   (),
    .view_tag         (view_tag),
    .view_diff        (view_diff),
    .view_disp        (view_disp),
    .lookup_req       (lookup_req),
    .lookup_band      (lookup_band),
    .lookup_row       (lookup_row),
    .lookup_col       ()
  );

  // store_rdata[look_word[9:8]], in every cycle and not only with look_read
  always_comb begin
    if (settled) begin
      assert (u_seam.look_word[9:8] <= 2'd2);
    end
  end

`ifdef REACH
  always_comb begin
    if (settled) begin
      cover (u_seam.look_read && u_seam.look_word[9:8] == 2'd2);
    end
  end
`endif

endmodule
