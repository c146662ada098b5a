module eboli_seam
  import eboli_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [39:0] in_data,
  input  logic        in_band_start,
  input  logic        in_frame_start,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_band_start,
  output logic        out_frame_start,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // reset synchronizers
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic rst;
  logic reg_rst;

  sync_cell u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  sync_cell u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  assign rst = ~core_rst_n_sync;
  assign reg_rst = ~reg_rst_n_sync;

  // crossings
  logic    commit_req;
  commit_t commit_payload;
  logic    commit_ack;
  logic    status_req;
  status_t status_payload;
  logic    status_ack;

  // slot timing and settings
  logic slot_a;
  logic slot_b;
  cfg_t cfg;
  logic seam_flags_clear;
  logic traceback_busy;

  // streams
  tag_t        beat_tag;
  logic [39:0] beat_pixel;
  tag_t        cen_tag;
  logic [23:0] cen_left;
  logic [23:0] cen_right;
  logic [7:0]  cen_grad;
  tag_t        sum_tag;
  logic [D*11-1:0] sum_cost;
  tag_t        disp_tag;
  logic [11:0] disp_value;
  tag_t        view_tag;
  logic [7:0]  view_diff;
  logic [11:0] view_disp;
  tag_t        out_tag;
  logic [31:0] out_word;

  // seam lookup
  logic       lookup_req;
  logic [3:0] lookup_band;
  logic [8:0] lookup_row;
  logic [7:0] lookup_col;

  reg_port u_reg (
    .reg_clk        (reg_clk),
    .rst            (reg_rst),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .commit_req     (commit_req),
    .commit_payload (commit_payload),
    .commit_ack     (commit_ack),
    .status_req     (status_req),
    .status_payload (status_payload),
    .status_ack     (status_ack)
  );

  frame_ctrl u_frame (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_band_start    (in_band_start),
    .in_frame_start   (in_frame_start),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_band_start   (out_band_start),
    .out_frame_start  (out_frame_start),
    .commit_req       (commit_req),
    .commit_payload   (commit_payload),
    .commit_ack       (commit_ack),
    .status_req       (status_req),
    .status_payload   (status_payload),
    .status_ack       (status_ack),
    .slot_a           (slot_a),
    .slot_b           (slot_b),
    .cfg              (cfg),
    .seam_flags_clear (seam_flags_clear),
    .traceback_busy   (traceback_busy),
    .beat_tag         (beat_tag),
    .beat_pixel       (beat_pixel),
    .out_tag          (out_tag),
    .out_word         (out_word)
  );

  census u_census (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_a     (slot_a),
    .slot_b     (slot_b),
    .cfg        (cfg),
    .beat_tag   (beat_tag),
    .beat_pixel (beat_pixel),
    .cen_tag    (cen_tag),
    .cen_left   (cen_left),
    .cen_right  (cen_right),
    .cen_grad   (cen_grad)
  );

  agg_array u_agg (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .slot_a    (slot_a),
    .slot_b    (slot_b),
    .cfg       (cfg),
    .cen_tag   (cen_tag),
    .cen_left  (cen_left),
    .cen_right (cen_right),
    .cen_grad  (cen_grad),
    .sum_tag   (sum_tag),
    .sum_cost  (sum_cost)
  );

  disp_select u_select (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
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
    .scan_en     (scan_en),
    .slot_a      (slot_a),
    .slot_b      (slot_b),
    .cfg         (cfg),
    .beat_tag    (beat_tag),
    .beat_pixel  (beat_pixel),
    .disp_tag    (disp_tag),
    .disp_value  (disp_value),
    .lookup_req  (lookup_req),
    .lookup_band (lookup_band),
    .lookup_row  (lookup_row),
    .lookup_col  (lookup_col),
    .view_tag    (view_tag),
    .view_diff   (view_diff),
    .view_disp   (view_disp),
    .out_tag     (out_tag),
    .out_word    (out_word)
  );

  seam_dp u_seam (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_a           (slot_a),
    .slot_b           (slot_b),
    .cfg              (cfg),
    .seam_flags_clear (seam_flags_clear),
    .traceback_busy   (traceback_busy),
    .view_tag         (view_tag),
    .view_diff        (view_diff),
    .view_disp        (view_disp),
    .lookup_req       (lookup_req),
    .lookup_band      (lookup_band),
    .lookup_row       (lookup_row),
    .lookup_col       (lookup_col)
  );

  // chains are stitched after synthesis
  assign scan_out = 16'h0000;

endmodule
