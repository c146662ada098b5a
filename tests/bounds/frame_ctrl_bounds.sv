module frame_ctrl_bounds
  import eboli_pkg::*;
(
  input logic        rst,
  input logic        in_valid,
  input logic [39:0] in_data,
  input logic        in_band_start,
  input logic        in_frame_start,
  input logic        out_ready,
  input logic        commit_req,
  input commit_t     commit_payload,
  input logic        status_ack,
  input logic        traceback_busy,
  input tag_t        out_tag,
  input logic [31:0] out_word
);

  logic clk;
  logic settled;
  logic slot_a;
  logic slot_b;
  tag_t beat_tag;

  bounds_clock u_clock (
    .rst     (rst),
    .clk     (clk),
    .settled (settled)
  );

  frame_ctrl u_frame (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_ready         (),
    .in_data          (in_data),
    .in_band_start    (in_band_start),
    .in_frame_start   (in_frame_start),
    .out_valid        (),
    .out_ready        (out_ready),
    .out_data         (),
    .out_band_start   (),
    .out_frame_start  (),
    .commit_req       (commit_req),
    .commit_payload   (commit_payload),
    .commit_ack       (),
    .status_req       (),
    .status_payload   (),
    .status_ack       (status_ack),
    .slot_a           (slot_a),
    .slot_b           (slot_b),
    .cfg              (),
    .seam_flags_clear (),
    .traceback_busy   (traceback_busy),
    .beat_tag         (beat_tag),
    .beat_pixel       (),
    .out_tag          (out_tag),
    .out_word         (out_word)
  );

  // rules that the other proofs assume
  slot_rules #(
    .CHECK (1'b1)
  ) u_slots (
    .clk     (clk),
    .settled (settled),
    .rst     (rst),
    .slot_a  (slot_a),
    .slot_b  (slot_b)
  );

  band_rules #(
    .CHECK (1'b1)
  ) u_band (
    .settled (settled),
    .band    (beat_tag.band)
  );

endmodule
