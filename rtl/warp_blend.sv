module warp_blend
  import eboli_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_a,
  input  logic        slot_b,
  input  cfg_t        cfg,
  input  tag_t        beat_tag,
  input  logic [39:0] beat_pixel,
  input  tag_t        disp_tag,
  input  logic [11:0] disp_value,
  output logic        lookup_req,
  output logic [3:0]  lookup_band,
  output logic [8:0]  lookup_row,
  input  logic [7:0]  lookup_col,
  output tag_t        view_tag,
  output logic [7:0]  view_diff,
  output logic [11:0] view_disp,
  output tag_t        out_tag,
  output logic [31:0] out_word
);

  // A pixel reaches the window 2 W + 1 slots after its beat and its disparity comes
  // 2 W + 2 + LAT_CENSUS + LAT_MATCH slots after it. The taps are read two slots after
  // the disparity, when the window holds AHEAD columns east of the pixel. Disparities
  // wait until that covers HALF, and the window grows instead when it covers more.
  localparam int HALF = D / 2;
  localparam int AHEAD = 3 + LAT_CENSUS + LAT_MATCH;
  localparam int DISP_WAIT = (HALF > AHEAD) ? HALF - AHEAD : 0;
  localparam int LEAD = DISP_WAIT + AHEAD;
  localparam int LEFT_SIZE = LEAD + 1;
  localparam int RIGHT_SIZE = LEAD + HALF + 1;
  localparam int POSITION_BITS = $clog2(LEFT_SIZE);
  localparam int SHIFT_BITS = $clog2(8 * D);

  // The seam search needs four more slots after a band's last view beat, so the
  // output beats trail the view stream and the flush runs until the search is done.
  localparam int SEAM_TAIL = 4;
  localparam int LAT_VIEW = DISP_WAIT + 5;
  localparam int LAT_WARP = LAT_VIEW + SEAM_TAIL;

  // Every register here sits behind a slot gate. The gates and the registers take a
  // registered copy of the reset, so that no gate enable waits for the reset net across
  // the die. The copy is released one cycle after rst, before the first slot can start.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // slot clocks for the registers of cycle A and of cycle B
  logic clock_a;
  logic clock_b;

  clock_gate u_gate_a (
    .clk     (clk),
    .en      (slot_a | rst_local),
    .test_en (scan_en),
    .gclk    (clock_a)
  );

  clock_gate u_gate_b (
    .clk     (clk),
    .en      (slot_b | rst_local),
    .test_en (scan_en),
    .gclk    (clock_b)
  );

  // pixel delay, two rows in banks by row parity
  logic        slot_any;
  logic        even_access;
  logic        odd_access;
  logic        even_clock;
  logic        odd_clock;
  logic [63:0] delay_even;
  logic [63:0] delay_odd;
  logic [39:0] delayed;

  assign slot_any = slot_a | slot_b;
  assign even_access = slot_any & ~beat_tag.y[0];
  assign odd_access = slot_any & beat_tag.y[0];

  clock_gate u_gate_even (
    .clk     (clk),
    .en      (even_access | rst_local),
    .test_en (scan_en),
    .gclk    (even_clock)
  );

  clock_gate u_gate_odd (
    .clk     (clk),
    .en      (odd_access | rst_local),
    .test_en (scan_en),
    .gclk    (odd_clock)
  );

  sram_256x64 u_delay_even (
    .clk   (even_clock),
    .ce    (even_access),
    .we    (slot_b),
    .addr  (beat_tag.x),
    .wdata ({24'd0, beat_pixel}),
    .rdata (delay_even)
  );

  sram_256x64 u_delay_odd (
    .clk   (odd_clock),
    .ce    (odd_access),
    .we    (slot_b),
    .addr  (beat_tag.x),
    .wdata ({24'd0, beat_pixel}),
    .rdata (delay_odd)
  );

  assign delayed = beat_tag.y[0] ? delay_odd[39:0] : delay_even[39:0];

  // windows, entry 0 oldest
  // Only the left view's east half and the right view's west half are sampled, so
  // the left window stops at the centre column.
  logic [LEFT_SIZE-1:0][19:0]  window_left;
  logic [RIGHT_SIZE-1:0][19:0] window_right;

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      window_left <= '0;
      window_right <= '0;
    end else begin
      window_left <= {delayed[19:0], window_left[LEFT_SIZE-1:1]};
      window_right <= {delayed[39:20], window_right[RIGHT_SIZE-1:1]};
    end
  end

  // seam lookup, one a pixel row as the row leaves the pixel delay
  logic [8:0] lookup_last_row;
  logic [8:0] delayed_cell_row;

  assign delayed_cell_row = 9'((beat_tag.y - 12'd2) >> 3);

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      lookup_req <= 1'b0;
      lookup_band <= 4'd0;
      lookup_row <= 9'd0;
      lookup_last_row <= HEIGHT_RESET - 9'd1;
    end else begin
      if (beat_tag.valid & beat_tag.first) begin
        lookup_band <= beat_tag.band;
        lookup_last_row <= cfg.height - 9'd1;
      end
      lookup_req <= (beat_tag.x == 8'd0) & (delayed_cell_row <= lookup_last_row);
      lookup_row <= delayed_cell_row;
    end
  end

  // disparity wait
  tag_t        head_tag;
  logic [11:0] head_disp;

  if (DISP_WAIT > 0) begin : g_wait
    tag_t [DISP_WAIT-1:0]       wait_tag;
    logic [DISP_WAIT-1:0][11:0] wait_disp;

    always_ff @(posedge clock_b) begin
      if (rst_local) begin
        wait_tag <= '0;
        wait_disp <= '0;
      end else begin
        wait_tag[DISP_WAIT-1] <= disp_tag;
        wait_disp[DISP_WAIT-1] <= disp_value;
        for (int i = 0; i < DISP_WAIT - 1; i++) begin
          wait_tag[i] <= wait_tag[i+1];
          wait_disp[i] <= wait_disp[i+1];
        end
      end
    end

    assign head_tag = wait_tag[0];
    assign head_disp = wait_disp[0];
  end else begin : g_direct
    assign head_tag = disp_tag;
    assign head_disp = disp_value;
  end

  // stage 1: seam distance, then warp and feather gains
  logic [2:0]        feather;
  logic [2:0]        ramp;
  logic [7:0]        seam_current;
  logic [7:0]        seam_column;
  logic              row_start;
  logic [8:0]        west_span;
  logic [7:0]        east_span;
  logic [11:0]       start_e;
  logic signed [8:0] start_offset;
  logic [7:0]        start_distance;

  // at column 0 the new row's seam column is the distance itself
  assign row_start = head_tag.x == 8'd0;
  assign seam_column = row_start ? lookup_col : seam_current;
  assign west_span = {1'b0, head_tag.x} - {1'b0, seam_current};
  assign east_span = seam_current - head_tag.x;

  always_ff @(posedge clock_a) begin
    if (rst_local) begin
      feather <= FEATHER_RESET;
      ramp <= RAMP_RESET;
      seam_current <= 8'd128;
      start_e <= 12'd0;
      start_offset <= '0;
      start_distance <= 8'd0;
    end else begin
      if (head_tag.valid & head_tag.first) begin
        feather <= cfg.feather;
        ramp <= cfg.ramp;
      end
      seam_current <= seam_column;
      start_e <= (head_disp == 12'hFFF) ? 12'd0 : head_disp;
      if (row_start) begin
        start_offset <= -$signed({1'b0, lookup_col});
        start_distance <= lookup_col;
      end else begin
        start_offset <= $signed(west_span);
        start_distance <= west_span[8] ? east_span : west_span[7:0];
      end
    end
  end

  logic [11:0]        ramp_scaled;
  logic signed [12:0] feather_scaled;
  logic               feather_high;
  logic               feather_low;
  logic [4:0]         gain_k;
  logic [4:0]         gain_a;

  assign ramp_scaled = {start_distance, 4'd0} >> ramp;
  assign gain_k = (ramp_scaled[11:4] != 8'd0) ? 5'd0 : 5'd16 - {1'b0, ramp_scaled[3:0]};

  // a = clamp(8 + s, 0, 16): s at 8 or above gives 16, below -8 gives 0, and in
  // between 8 + s is s with bit 3 inverted
  assign feather_scaled = $signed({start_offset, 4'd0}) >>> ({1'b0, feather} + 4'd1);
  assign feather_high = ~feather_scaled[12] & (feather_scaled[11:3] != 9'd0);
  assign feather_low = feather_scaled[12] & ~(&feather_scaled[11:3]);
  assign gain_a = feather_high ? 5'd16 : (feather_low ? 5'd0 : {1'b0, ~feather_scaled[3], feather_scaled[2:0]});

  tag_t        tag1;
  logic [11:0] disp1;
  logic [11:0] e1;
  logic [4:0]  k1;
  logic [4:0]  a1;

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      tag1 <= '0;
      disp1 <= 12'd0;
      e1 <= 12'd0;
      k1 <= 5'd0;
      a1 <= 5'd0;
    end else begin
      tag1 <= head_tag;
      disp1 <= head_disp;
      e1 <= start_e;
      k1 <= gain_k;
      a1 <= gain_a;
    end
  end

  // stage 2: warp shift h = (e k) >> 5 and seam shift e >> 1
  logic [13:0] part_low;
  logic [13:0] part_high;
  logic        part_full;
  logic [15:0] product;

  always_ff @(posedge clock_a) begin
    if (rst_local) begin
      part_low <= 14'd0;
      part_high <= 14'd0;
      part_full <= 1'b0;
    end else begin
      part_low <= e1 * k1[1:0];
      part_high <= e1 * k1[3:2];
      part_full <= k1[4];
    end
  end

  assign product = part_full ? {e1, 4'd0} : {2'd0, part_low} + {part_high, 2'd0};

  tag_t                  tag2;
  logic [11:0]           disp2;
  logic [4:0]            a2;
  logic [SHIFT_BITS-1:0] warp_shift;
  logic [SHIFT_BITS-1:0] seam_shift;

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      tag2 <= '0;
      disp2 <= 12'd0;
      a2 <= 5'd0;
      warp_shift <= '0;
      seam_shift <= '0;
    end else begin
      tag2 <= tag1;
      disp2 <= disp1;
      a2 <= a1;
      warp_shift <= SHIFT_BITS'(product >> 5);
      seam_shift <= e1[SHIFT_BITS:1];
    end
  end

  // stage 3: window positions, then the taps
  logic [POSITION_BITS-1:0] warp_left_first;
  logic [POSITION_BITS-1:0] warp_left_second;
  logic [4:0]               warp_left_weight;
  logic [POSITION_BITS-1:0] warp_right_first;
  logic [POSITION_BITS-1:0] warp_right_second;
  logic [4:0]               warp_right_weight;
  logic [POSITION_BITS-1:0] seam_left_first;
  logic [POSITION_BITS-1:0] seam_left_second;
  logic [4:0]               seam_left_weight;
  logic [POSITION_BITS-1:0] seam_right_first;
  logic [POSITION_BITS-1:0] seam_right_second;
  logic [4:0]               seam_right_weight;

  logic [POSITION_BITS-1:0] warp_left_first_next;
  logic [POSITION_BITS-1:0] warp_left_second_next;
  logic [4:0]               warp_left_weight_next;
  logic [POSITION_BITS-1:0] warp_right_first_next;
  logic [POSITION_BITS-1:0] warp_right_second_next;
  logic [4:0]               warp_right_weight_next;
  logic [POSITION_BITS-1:0] seam_left_first_next;
  logic [POSITION_BITS-1:0] seam_left_second_next;
  logic [4:0]               seam_left_weight_next;
  logic [POSITION_BITS-1:0] seam_right_first_next;
  logic [POSITION_BITS-1:0] seam_right_second_next;
  logic [4:0]               seam_right_weight_next;

  warp_offset #(
    .HALF          (HALF),
    .SHIFT_BITS    (SHIFT_BITS),
    .POSITION_BITS (POSITION_BITS)
  ) u_warp_offset (
    .shift        (warp_shift),
    .x            (tag2.x),
    .left_first   (warp_left_first_next),
    .left_second  (warp_left_second_next),
    .left_weight  (warp_left_weight_next),
    .right_first  (warp_right_first_next),
    .right_second (warp_right_second_next),
    .right_weight (warp_right_weight_next)
  );

  warp_offset #(
    .HALF          (HALF),
    .SHIFT_BITS    (SHIFT_BITS),
    .POSITION_BITS (POSITION_BITS)
  ) u_seam_offset (
    .shift        (seam_shift),
    .x            (tag2.x),
    .left_first   (seam_left_first_next),
    .left_second  (seam_left_second_next),
    .left_weight  (seam_left_weight_next),
    .right_first  (seam_right_first_next),
    .right_second (seam_right_second_next),
    .right_weight (seam_right_weight_next)
  );

  always_ff @(posedge clock_a) begin
    if (rst_local) begin
      warp_left_first <= '0;
      warp_left_second <= '0;
      warp_left_weight <= 5'd0;
      warp_right_first <= '0;
      warp_right_second <= '0;
      warp_right_weight <= 5'd0;
      seam_left_first <= '0;
      seam_left_second <= '0;
      seam_left_weight <= 5'd0;
      seam_right_first <= '0;
      seam_right_second <= '0;
      seam_right_weight <= 5'd0;
    end else begin
      warp_left_first <= warp_left_first_next;
      warp_left_second <= warp_left_second_next;
      warp_left_weight <= warp_left_weight_next;
      warp_right_first <= warp_right_first_next;
      warp_right_second <= warp_right_second_next;
      warp_right_weight <= warp_right_weight_next;
      seam_left_first <= seam_left_first_next;
      seam_left_second <= seam_left_second_next;
      seam_left_weight <= seam_left_weight_next;
      seam_right_first <= seam_right_first_next;
      seam_right_second <= seam_right_second_next;
      seam_right_weight <= seam_right_weight_next;
    end
  end

  logic [HALF:0][19:0] right_taps;

  assign right_taps = window_right[HALF:0];

  tag_t        tag3;
  logic [11:0] disp3;
  logic [4:0]  a3;
  logic [4:0]  warp_left_fraction;
  logic [4:0]  warp_right_fraction;
  logic [4:0]  seam_left_fraction;
  logic [4:0]  seam_right_fraction;
  logic [19:0] tap_left_first;
  logic [19:0] tap_left_second;
  logic [19:0] tap_right_first;
  logic [19:0] tap_right_second;
  logic [7:0]  tap_seam_left_first;
  logic [7:0]  tap_seam_left_second;
  logic [7:0]  tap_seam_right_first;
  logic [7:0]  tap_seam_right_second;

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      tag3 <= '0;
      disp3 <= 12'd0;
      a3 <= 5'd0;
      warp_left_fraction <= 5'd0;
      warp_right_fraction <= 5'd0;
      seam_left_fraction <= 5'd0;
      seam_right_fraction <= 5'd0;
      tap_left_first <= 20'd0;
      tap_left_second <= 20'd0;
      tap_right_first <= 20'd0;
      tap_right_second <= 20'd0;
      tap_seam_left_first <= 8'd0;
      tap_seam_left_second <= 8'd0;
      tap_seam_right_first <= 8'd0;
      tap_seam_right_second <= 8'd0;
    end else begin
      tag3 <= tag2;
      disp3 <= disp2;
      a3 <= a2;
      warp_left_fraction <= warp_left_weight;
      warp_right_fraction <= warp_right_weight;
      seam_left_fraction <= seam_left_weight;
      seam_right_fraction <= seam_right_weight;
      tap_left_first <= window_left[warp_left_first];
      tap_left_second <= window_left[warp_left_second];
      tap_right_first <= right_taps[warp_right_first];
      tap_right_second <= right_taps[warp_right_second];
      tap_seam_left_first <= window_left[seam_left_first][7:0];
      tap_seam_left_second <= window_left[seam_left_second][7:0];
      tap_seam_right_first <= right_taps[seam_right_first][7:0];
      tap_seam_right_second <= right_taps[seam_right_second][7:0];
    end
  end

  // stage 4: samples at 1/16 pixel, ready at the end of the next cycle A
  logic [7:0] sample_left_y;
  logic [5:0] sample_left_cb;
  logic [5:0] sample_left_cr;
  logic [7:0] sample_right_y;
  logic [5:0] sample_right_cb;
  logic [5:0] sample_right_cr;
  logic [7:0] sample_seam_left;
  logic [7:0] sample_seam_right;

  warp_mix #(
    .WIDTH (8)
  ) u_sample_left_y (
    .step_clock    (clock_a),
    .product_clock (clock_b),
    .result_clock  (clock_a),
    .rst           (rst_local),
    .first         (tap_left_first[7:0]),
    .second        (tap_left_second[7:0]),
    .weight        (warp_left_fraction),
    .result        (sample_left_y)
  );

  warp_mix #(
    .WIDTH (6)
  ) u_sample_left_cb (
    .step_clock    (clock_a),
    .product_clock (clock_b),
    .result_clock  (clock_a),
    .rst           (rst_local),
    .first         (tap_left_first[13:8]),
    .second        (tap_left_second[13:8]),
    .weight        (warp_left_fraction),
    .result        (sample_left_cb)
  );

  warp_mix #(
    .WIDTH (6)
  ) u_sample_left_cr (
    .step_clock    (clock_a),
    .product_clock (clock_b),
    .result_clock  (clock_a),
    .rst           (rst_local),
    .first         (tap_left_first[19:14]),
    .second        (tap_left_second[19:14]),
    .weight        (warp_left_fraction),
    .result        (sample_left_cr)
  );

  warp_mix #(
    .WIDTH (8)
  ) u_sample_right_y (
    .step_clock    (clock_a),
    .product_clock (clock_b),
    .result_clock  (clock_a),
    .rst           (rst_local),
    .first         (tap_right_first[7:0]),
    .second        (tap_right_second[7:0]),
    .weight        (warp_right_fraction),
    .result        (sample_right_y)
  );

  warp_mix #(
    .WIDTH (6)
  ) u_sample_right_cb (
    .step_clock    (clock_a),
    .product_clock (clock_b),
    .result_clock  (clock_a),
    .rst           (rst_local),
    .first         (tap_right_first[13:8]),
    .second        (tap_right_second[13:8]),
    .weight        (warp_right_fraction),
    .result        (sample_right_cb)
  );

  warp_mix #(
    .WIDTH (6)
  ) u_sample_right_cr (
    .step_clock    (clock_a),
    .product_clock (clock_b),
    .result_clock  (clock_a),
    .rst           (rst_local),
    .first         (tap_right_first[19:14]),
    .second        (tap_right_second[19:14]),
    .weight        (warp_right_fraction),
    .result        (sample_right_cr)
  );

  warp_mix #(
    .WIDTH (8)
  ) u_sample_seam_left (
    .step_clock    (clock_a),
    .product_clock (clock_b),
    .result_clock  (clock_a),
    .rst           (rst_local),
    .first         (tap_seam_left_first),
    .second        (tap_seam_left_second),
    .weight        (seam_left_fraction),
    .result        (sample_seam_left)
  );

  warp_mix #(
    .WIDTH (8)
  ) u_sample_seam_right (
    .step_clock    (clock_a),
    .product_clock (clock_b),
    .result_clock  (clock_a),
    .rst           (rst_local),
    .first         (tap_seam_right_first),
    .second        (tap_seam_right_second),
    .weight        (seam_right_fraction),
    .result        (sample_seam_right)
  );

  tag_t        tag4;
  logic [11:0] disp4;
  logic [4:0]  a4;
  logic [4:0]  a5;

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      tag4 <= '0;
      disp4 <= 12'd0;
      a4 <= 5'd0;
      a5 <= 5'd0;
    end else begin
      tag4 <= tag3;
      disp4 <= disp3;
      a4 <= a3;
      a5 <= a4;
    end
  end

  // view difference, in the cycle B after the samples
  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      view_tag <= '0;
      view_disp <= 12'd0;
      view_diff <= 8'd0;
    end else begin
      view_tag <= tag4;
      view_disp <= disp4;
      view_diff <= (sample_seam_left > sample_seam_right) ? sample_seam_left - sample_seam_right
                                                          : sample_seam_right - sample_seam_left;
    end
  end

  // stage 5: feather, half a slot behind the samples
  logic [7:0] blend_y;
  logic [5:0] blend_cb;
  logic [5:0] blend_cr;

  warp_mix #(
    .WIDTH (8)
  ) u_blend_y (
    .step_clock    (clock_b),
    .product_clock (clock_a),
    .result_clock  (clock_b),
    .rst           (rst_local),
    .first         (sample_left_y),
    .second        (sample_right_y),
    .weight        (a5),
    .result        (blend_y)
  );

  warp_mix #(
    .WIDTH (6)
  ) u_blend_cb (
    .step_clock    (clock_b),
    .product_clock (clock_a),
    .result_clock  (clock_b),
    .rst           (rst_local),
    .first         (sample_left_cb),
    .second        (sample_right_cb),
    .weight        (a5),
    .result        (blend_cb)
  );

  warp_mix #(
    .WIDTH (6)
  ) u_blend_cr (
    .step_clock    (clock_b),
    .product_clock (clock_a),
    .result_clock  (clock_b),
    .rst           (rst_local),
    .first         (sample_left_cr),
    .second        (sample_right_cr),
    .weight        (a5),
    .result        (blend_cr)
  );

  // output beats wait for the seam search, the pixel joins one slot after its tag
  localparam int TAIL = LAT_WARP - LAT_VIEW;

  tag_t [TAIL-1:0]        tail_tag;
  logic [TAIL-1:0][11:0]  tail_disp;
  logic [TAIL-2:0][19:0]  tail_pixel;

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      tail_tag <= '0;
      tail_disp <= '0;
      tail_pixel <= '0;
    end else begin
      tail_tag[TAIL-1] <= view_tag;
      tail_disp[TAIL-1] <= view_disp;
      tail_pixel[TAIL-2] <= {blend_cr, blend_cb, blend_y};
      for (int i = 0; i < TAIL - 1; i++) begin
        tail_tag[i] <= tail_tag[i+1];
        tail_disp[i] <= tail_disp[i+1];
      end
      for (int i = 0; i < TAIL - 2; i++) begin
        tail_pixel[i] <= tail_pixel[i+1];
      end
    end
  end

  assign out_tag = tail_tag[0];
  assign out_word = {tail_disp[0], tail_pixel[0]};

endmodule
