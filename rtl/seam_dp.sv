module seam_dp
  import eboli_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_a,
  input  logic        slot_b,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the height and GSHIFT are used here
  input  cfg_t        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        seam_flags_clear,
  output logic        traceback_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  // frame and last flags unused
  input  tag_t        view_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  view_diff,
  input  logic [11:0] view_disp,
  input  logic        lookup_req,
  input  logic [3:0]  lookup_band,
  input  logic [8:0]  lookup_row,
  output logic [7:0]  lookup_col
);

  // The slot gates and the registers behind them use a registered copy of the reset, so
  // that no gate enable waits for the reset net across the die. The copy is released one
  // cycle after rst, before the first slot can start. The traceback keeps rst.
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

  // band settings, taken with the band's first view beat
  logic       band_start;
  logic [1:0] band_gshift;
  logic [8:0] band_last_row;
  logic [8:0] current_last_row;
  logic [3:0] band_index;
  logic       bank;

  assign band_start = view_tag.valid & view_tag.first;
  assign current_last_row = band_start ? cfg.height - 9'd1 : band_last_row;

  // the first band after a reset writes bank 0
  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      band_gshift <= GSHIFT_RESET;
      band_last_row <= HEIGHT_RESET - 9'd1;
      band_index <= 4'd0;
      bank <= 1'b1;
    end else if (band_start) begin
      band_gshift <= cfg.gshift;
      band_last_row <= current_last_row;
      band_index <= view_tag.band;
      bank <= ~bank;
    end
  end

  // previous disparity row
  logic        north_access;
  logic [11:0] view_e;
  /* verilator lint_off UNUSEDSIGNAL */
  // the macro is 32 bits wide and the disparity fills the low 12
  logic [31:0] north_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign north_access = view_tag.valid & (slot_a | slot_b);
  assign view_e = (view_disp == 12'hFFF) ? 12'd0 : view_disp;

  sram_256x32 u_prev_disp (
    .clk   (clk),
    .ce    (north_access),
    .we    (slot_b),
    .addr  (view_tag.x),
    .wdata ({20'd0, view_e}),
    .rdata (north_word)
  );

  // cell costs and the search
  logic        cost_ready;
  logic [13:0] cost_value;
  logic [5:0]  cost_column;
  logic [8:0]  cost_row;
  logic        pointer_write;
  logic [63:0] pointer_word;
  logic        search_done;
  logic [5:0]  search_column;

  seam_cost u_cost (
    .clock_a     (clock_a),
    .clock_b     (clock_b),
    .rst         (rst_local),
    .gshift      (band_gshift),
    .view_valid  (view_tag.valid),
    .view_x      (view_tag.x),
    .view_y      (view_tag.y),
    .view_diff   (view_diff),
    .view_e      (view_e),
    .north_e     (north_word[11:0]),
    .cost_ready  (cost_ready),
    .cost_value  (cost_value),
    .cost_column (cost_column),
    .cost_row    (cost_row)
  );

  seam_search u_search (
    .clk           (clk),
    .clock_a       (clock_a),
    .clock_b       (clock_b),
    .rst           (rst_local),
    .slot_b        (slot_b),
    .last_row      (band_last_row),
    .cost_ready    (cost_ready),
    .cost_value    (cost_value),
    .cost_column   (cost_column),
    .cost_row      (cost_row),
    .pointer_write (pointer_write),
    .pointer_word  (pointer_word),
    .start         (search_done),
    .start_column  (search_column)
  );

  // traceback
  logic        pointer_read;
  logic [2:0]  pointer_macro;
  logic [7:0]  pointer_address;
  logic [63:0] pointer_data;
  logic        store_write;
  logic [9:0]  store_word;
  logic [63:0] store_data;
  logic        trace_done;
  logic [3:0]  trace_band;
  logic [8:0]  trace_row;

  seam_trace u_trace (
    .clk             (clk),
    .rst             (rst),
    .slot_a          (slot_a),
    .start           (search_done),
    .start_column    (search_column),
    .start_row       (band_last_row),
    .start_band      (band_index),
    .start_bank      (bank),
    .pointer_read    (pointer_read),
    .pointer_macro   (pointer_macro),
    .pointer_address (pointer_address),
    .pointer_data    (pointer_data),
    .store_write     (store_write),
    .store_word      (store_word),
    .store_data      (store_data),
    .done            (trace_done),
    .done_band       (trace_band),
    .done_row        (trace_row)
  );

  // backpointer banks, bank 0 in macros 0 to 3 and bank 1 in 4 to 7
  // A band's search writes while the traceback of the same band has not begun, and
  // the next band cannot start before the traceback ends, so the two never meet.
  logic [2:0]       write_macro;
  logic [7:0]       write_address;
  logic [7:0][63:0] pointer_rdata;

  assign write_macro = {bank, cost_row[8:7]};
  assign write_address = {cost_row[6:0], cost_column[5]};
  assign pointer_data = pointer_rdata[pointer_macro];

  for (genvar i = 0; i < 8; i++) begin : g_bp
    logic bp_write;
    logic bp_read;
    logic bp_clock;

    assign bp_write = pointer_write & (write_macro == 3'(i));
    assign bp_read = pointer_read & (pointer_macro == 3'(i));

    clock_gate u_gate (
      .clk     (clk),
      .en      (bp_write | bp_read | rst_local),
      .test_en (scan_en),
      .gclk    (bp_clock)
    );

    sram_256x64 u_bp (
      .clk   (bp_clock),
      .ce    (bp_write | bp_read),
      .we    (bp_write),
      .addr  (bp_write ? write_address : pointer_address),
      .wdata (pointer_word),
      .rdata (pointer_rdata[i])
    );
  end

  // seam lookup: word b * 60 + r / 8, byte r & 7
  logic [9:0]  look_word;
  logic [2:0]  look_byte;
  logic        look_flag;
  logic        look_read;
  logic [63:0] found_word;
  logic [2:0]  found_byte;
  logic        found_flag;
  logic        found;
  logic [11:0] seam_flags;
  logic [9:0]  lookup_base;

  assign lookup_base = {lookup_band, 6'd0} - {4'd0, lookup_band, 2'd0};

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      look_word <= 10'd0;
      look_byte <= 3'd0;
      look_flag <= 1'b0;
      look_read <= 1'b0;
    end else begin
      look_word <= lookup_base + {4'd0, lookup_row[8:3]};
      look_byte <= lookup_row[2:0];
      look_flag <= |(seam_flags & (12'd1 << lookup_band));
      look_read <= lookup_req;
    end
  end

  // seam store, read by lookups in cycle A and written by the traceback in other cycles
  logic [2:0][63:0] store_rdata;

  for (genvar i = 0; i < 3; i++) begin : g_store
    logic store_read_here;
    logic store_write_here;
    logic store_clock;

    assign store_read_here = slot_a & look_read & (look_word[9:8] == 2'(i));
    assign store_write_here = store_write & (store_word[9:8] == 2'(i));

    clock_gate u_gate (
      .clk     (clk),
      .en      (store_read_here | store_write_here | rst_local),
      .test_en (scan_en),
      .gclk    (store_clock)
    );

    sram_256x64 u_store (
      .clk   (store_clock),
      .ce    (store_read_here | store_write_here),
      .we    (store_write_here),
      .addr  (slot_a ? look_word[7:0] : store_word[7:0]),
      .wdata (store_data),
      .rdata (store_rdata[i])
    );
  end

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      found_word <= 64'd0;
      found_byte <= 3'd0;
      found_flag <= 1'b0;
      found <= 1'b0;
    end else begin
      if (look_read) begin
        found_word <= store_rdata[look_word[9:8]];
        found_byte <= look_byte;
        found_flag <= look_flag;
      end
      found <= look_read;
    end
  end

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      lookup_col <= 8'd128;
    end else if (found) begin
      lookup_col <= found_flag ? {found_word[{found_byte, 3'd0} +: 6], 2'b10} : 8'd128;
    end
  end

  // stored-seam flags
  always_ff @(posedge clk) begin
    if (rst | seam_flags_clear) begin
      seam_flags <= 12'd0;
    end else if (trace_done & (trace_row == cfg.height - 9'd1)) begin
      seam_flags <= seam_flags | (12'd1 << trace_band);
    end
  end

  // busy from the first view beat of the last cell row to the last seam store write
  always_ff @(posedge clk) begin
    if (rst) begin
      traceback_busy <= 1'b0;
    end else if (slot_b & view_tag.valid & (view_tag.y[11:3] == current_last_row)) begin
      traceback_busy <= 1'b1;
    end else if (trace_done) begin
      traceback_busy <= 1'b0;
    end
  end

endmodule
