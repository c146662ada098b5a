module frame_ctrl
  import eboli_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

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

  input  logic        commit_req,
  input  commit_t     commit_payload,
  output logic        commit_ack,
  output logic        status_req,
  output status_t     status_payload,
  input  logic        status_ack,

  output logic        slot_a,
  output logic        slot_b,
  output cfg_t        cfg,
  output logic        seam_flags_clear,
  input  logic        traceback_busy,

  output tag_t        beat_tag,
  output logic [39:0] beat_pixel,
  input  tag_t        out_tag,
  input  logic [31:0] out_word
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    BAND = 2'd1,
    FLUSH = 2'd2
  } band_state_t;

  band_state_t state;

  // slot grants
  logic phase;
  logic accept_grant;
  logic flush_grant;
  logic accept;
  logic slot_start;
  logic band_start;
  logic deliver;
  logic push;
  logic room;
  logic accept_open;
  logic flush_open;
  logic buffer_full;
  logic buffer_almost_full;

  assign accept = accept_grant & in_valid;
  assign slot_start = accept | flush_grant;
  assign band_start = accept & (state == IDLE);
  assign push = slot_b & out_tag.valid;

  // Grants are registered in the cycle before phase 0. A slot in its cycle A still
  // pushes the beat now on out_tag at the end of its cycle B, so that beat is counted
  // with the one that the granted slot may push two cycles later.
  assign deliver = slot_a & out_tag.valid;
  assign room = ~buffer_full & ~(buffer_almost_full & deliver);
  assign accept_open = (state == BAND) | ((state == IDLE) & ~traceback_busy);
  assign flush_open = (state == FLUSH) & ~(deliver & out_tag.last);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b1;
      accept_grant <= 1'b0;
      flush_grant <= 1'b0;
      slot_a <= 1'b0;
      slot_b <= 1'b0;
    end else begin
      phase <= ~phase;
      accept_grant <= phase & room & accept_open;
      flush_grant <= phase & room & flush_open;
      slot_a <= slot_start;
      slot_b <= slot_a;
    end
  end

  // the grant register still holds its last value in the first reset cycle
  assign in_ready = accept_grant & ~rst;

  // The gate enables take a registered copy of the reset, and the grants stand in for
  // the beat, so that no enable waits for a port or for the reset net. The copy is
  // released one cycle after rst, which is still before the earliest slot.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // band position
  logic       band_seen;
  logic       last_beat;
  logic       band_wrap;
  logic [3:0] next_band;
  logic       frame_begin;

  assign last_beat = (beat_tag.x == 8'd254) & (beat_tag.y[11:3] == cfg.height - 9'd1) & (&beat_tag.y[2:0]);
  assign band_wrap = ~band_seen | (beat_tag.band == 4'(BANDS - 1));
  assign next_band = (in_frame_start | band_wrap) ? 4'd0 : beat_tag.band + 4'd1;
  assign frame_begin = (next_band == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (accept) state <= BAND;
        BAND: if (accept & last_beat) state <= FLUSH;
        FLUSH: if (push & out_tag.last) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // beat stream
  logic beat_clk;
  logic pixel_clk;
  tag_t next_tag;

  clock_gate u_beat_gate (
    .clk     (clk),
    .en      (accept_grant | flush_grant | rst_local),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  // flush slots keep the last pixel instead of taking whatever is on in_data
  clock_gate u_pixel_gate (
    .clk     (clk),
    .en      (accept_grant | rst_local),
    .test_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_comb begin
    next_tag.valid = accept;
    next_tag.frame = 1'b0;
    next_tag.first = 1'b0;
    next_tag.last = accept & last_beat;
    next_tag.band = beat_tag.band;
    next_tag.y = beat_tag.y + {11'd0, &beat_tag.x};
    next_tag.x = beat_tag.x + 8'd1;
    if (state == IDLE) begin
      next_tag.frame = frame_begin;
      next_tag.first = 1'b1;
      next_tag.last = 1'b0;
      next_tag.band = next_band;
      next_tag.y = 12'd0;
      next_tag.x = 8'd0;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beat_tag <= '0;
    end else if (slot_start) begin
      beat_tag <= next_tag;
    end
  end

  always_ff @(posedge pixel_clk) begin
    if (rst) begin
      beat_pixel <= '0;
    end else if (accept) begin
      beat_pixel <= in_data;
    end
  end

  // framing errors and frame count
  logic        band_error;
  logic        frame_error;
  logic        clear_errors;
  logic        err_band;
  logic        err_frame;
  logic [15:0] frame_count;

  assign band_error = accept & ((state == IDLE) ? ~in_band_start : in_band_start);
  assign frame_error = accept & ((state == IDLE) ? (~in_frame_start & band_wrap) : in_frame_start);

  // The frame count follows the registered tag one cycle later, to keep the input
  // markers off its carry chain. A clearing commit is taken after the beat of the same
  // edge, so it also clears that beat's errors.
  always_ff @(posedge clk) begin
    if (rst) begin
      band_seen <= 1'b0;
      frame_count <= 16'd0;
      err_band <= 1'b0;
      err_frame <= 1'b0;
    end else begin
      if (band_start) begin
        band_seen <= 1'b1;
      end
      if (slot_a & beat_tag.frame) begin
        frame_count <= frame_count + 16'd1;
      end
      if (clear_errors) begin
        err_band <= 1'b0;
        err_frame <= 1'b0;
      end else begin
        err_band <= err_band | band_error;
        err_frame <= err_frame | frame_error;
      end
    end
  end

  // commit receiver
  logic commit_seen;
  logic capture;
  cfg_t pending;
  logic pending_clk;
  logic active_clk;

  sync_cell u_commit_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_seen)
  );

  assign capture = commit_seen & ~commit_ack;
  assign clear_errors = capture & commit_payload.clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (capture) begin
      commit_ack <= 1'b1;
    end else if (~commit_seen) begin
      commit_ack <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk     (clk),
    .en      (capture | rst_local),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending <= CFG_RESET;
    end else if (capture) begin
      pending <= commit_payload.cfg;
    end
  end

  // active configuration
  clock_gate u_active_gate (
    .clk     (clk),
    .en      ((accept_grant & (state == IDLE)) | rst_local),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      cfg <= CFG_RESET;
    end else if (band_start) begin
      cfg <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seam_flags_clear <= 1'b0;
    end else begin
      seam_flags_clear <= band_start & (pending.height != cfg.height);
    end
  end

  // status sender
  logic       status_seen;
  logic [4:0] status_wait;
  logic       snapshot;

  sync_cell u_status_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_seen)
  );

  // After a reset the register side may still see the old request high for up to
  // three reg_clk cycles. The first new snapshot waits 31 clk cycles so that the payload
  // never changes while that side can still capture it.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_wait <= 5'd0;
    end else if (~&status_wait) begin
      status_wait <= status_wait + 5'd1;
    end
  end

  assign snapshot = ~status_req & ~status_seen & (&status_wait);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (snapshot) begin
      status_req <= 1'b1;
    end else if (status_seen) begin
      status_req <= 1'b0;
    end
  end

  // the snapshot has no reset for the same reason
  always_ff @(posedge clk) begin
    if (snapshot) begin
      status_payload.frame_count <= frame_count;
      status_payload.band <= beat_tag.band;
      status_payload.in_band <= (state != IDLE);
      status_payload.err_frame <= err_frame;
      status_payload.err_band <= err_band;
    end
  end

  // output buffer
  frame_buffer u_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .push             (push),
    .push_word        (out_word),
    .push_band_start  (out_tag.first),
    .push_frame_start (out_tag.first & out_tag.frame),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_band_start   (out_band_start),
    .out_frame_start  (out_frame_start),
    .full             (buffer_full),
    .almost_full      (buffer_almost_full)
  );

endmodule
