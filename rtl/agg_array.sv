module agg_array
  import eboli_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            slot_a,
  input  logic            slot_b,
  /* verilator lint_off UNUSEDSIGNAL */
  // only P1 and P2 are used here
  input  cfg_t            cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  tag_t            cen_tag,
  input  logic [23:0]     cen_left,
  input  logic [23:0]     cen_right,
  /* verilator lint_off UNUSEDSIGNAL */
  // the gradient is carried for a later P2 threshold
  input  logic [7:0]      cen_grad,
  /* verilator lint_on UNUSEDSIGNAL */
  output tag_t            sum_tag,
  output logic [D*11-1:0] sum_cost
);

  localparam int PARTS = 2 * TILES;
  localparam int GROUPS = (PARTS + 3) / 4;

  // Every register here sits behind a slot gate. The gates and the registers take a
  // registered copy of the reset, so that no gate enable waits for the reset net across
  // the die. The copy is released one cycle after rst, before the first slot can start.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // slot clocks
  logic clk_a;
  logic clk_b;

  clock_gate u_gate_a (
    .clk     (clk),
    .en      (slot_a | rst_local),
    .test_en (scan_en),
    .gclk    (clk_a)
  );

  clock_gate u_gate_b (
    .clk     (clk),
    .en      (slot_b | rst_local),
    .test_en (scan_en),
    .gclk    (clk_b)
  );

  // settings of the band
  logic [7:0] p1;
  logic [7:0] p2;
  logic [8:0] p1_p2;

  always_ff @(posedge clk_b) begin
    if (rst_local) begin
      p1 <= P1_RESET;
      p2 <= P2_RESET;
      p1_p2 <= {1'b0, P1_RESET} + {1'b0, P2_RESET};
    end else if (cen_tag.valid && cen_tag.first) begin
      p1 <= cfg.p1;
      p2 <= cfg.p2;
      p1_p2 <= {1'b0, cfg.p1} + {1'b0, cfg.p2};
    end
  end

  // tags and census words
  tag_t        tag_delay1;
  tag_t        tag_delay2;
  tag_t        tag_path;
  tag_t        tag_write;
  logic [23:0] left_delay1;
  logic [23:0] left_delay2;
  logic [23:0] right_delay1;
  logic [23:0] right_delay2;

  always_ff @(posedge clk_b) begin
    if (rst_local) begin
      tag_delay1 <= '0;
      tag_delay2 <= '0;
      tag_path <= '0;
      tag_write <= '0;
      sum_tag <= '0;
    end else begin
      tag_delay1 <= cen_tag;
      tag_delay2 <= tag_delay1;
      tag_path <= tag_delay2;
      tag_write <= tag_path;
      sum_tag <= tag_write;
    end
  end

  // the census words wait two slots, so the costs meet the upper paths' reads
  always_ff @(posedge clk_b) begin
    left_delay1 <= cen_left;
    left_delay2 <= left_delay1;
    right_delay1 <= cen_right;
    right_delay2 <= right_delay1;
  end

  // memory columns: previous row at x-1, x and x+1, this row at x
  logic [2:0][7:0] read_column;

  assign read_column[0] = cen_tag.x - 8'd1;
  assign read_column[1] = cen_tag.x;
  assign read_column[2] = cen_tag.x + 8'd1;

  // path control of the pixel in the cost and path stage
  logic       first_row;
  logic       row_start;
  logic       row_end;
  logic [2:0] path_restart;

  assign first_row = tag_path.y == 12'd0;
  assign row_start = tag_path.x == 8'd0;
  assign row_end = tag_path.x == 8'(WIDTH - 1);
  assign path_restart[0] = first_row | row_start;
  assign path_restart[1] = first_row;
  assign path_restart[2] = first_row | row_end;

  // tiles
  logic signed [9:0]            left_s;
  logic signed [9:0]            left_s_p2;
  logic signed [9:0]            left_p1_s;
  logic [2:0][7:0]              path_m;
  logic [2:0][8:0]              path_m_p2;
  /* verilator lint_off UNUSEDSIGNAL */
  // the last tile's end of the chain has no reader
  logic [TILES:0][23:0]         chain;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0][1:0][9:0]   left_part;
  logic [TILES-1:0][2:0][1:0][7:0] path_part;
  /* verilator lint_off UNUSEDSIGNAL */
  // the outer ends of the first and last tiles have no neighbour
  logic [TILES-1:0][9:0]        left_lo;
  logic [TILES-1:0][9:0]        left_hi;
  logic [TILES-1:0][2:0][7:0]   path_lo;
  logic [TILES-1:0][2:0][7:0]   path_hi;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain[0] = right_delay2;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [9:0]      left_lo_in;
    logic [9:0]      left_hi_in;
    logic [2:0][7:0] path_lo_in;
    logic [2:0][7:0] path_hi_in;

    // the outer ends take no input
    if (t == 0) begin : g_low_end
      assign left_lo_in = '0;
      assign path_lo_in = '0;
    end else begin : g_low
      assign left_lo_in = left_hi[t-1];
      assign path_lo_in = path_hi[t-1];
    end

    if (t == TILES - 1) begin : g_high_end
      assign left_hi_in = '0;
      assign path_hi_in = '0;
    end else begin : g_high
      assign left_hi_in = left_lo[t+1];
      assign path_hi_in = path_lo[t+1];
    end

    agg_tile #(
      .TILE (t)
    ) u_tile (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .slot_a       (slot_a),
      .slot_b       (slot_b),
      .p1           (p1),
      .p2           (p2),
      .p1_p2        (p1_p2),
      .census_left  (left_delay2),
      .chain_in     (chain[t]),
      .chain_out    (chain[t+1]),
      .column       (tag_path.x),
      .read_column  (read_column),
      .write_column (tag_write.x),
      .write_valid  (tag_write.valid),
      .row_start    (row_start),
      .path_restart (path_restart),
      .left_s       (left_s),
      .left_s_p2    (left_s_p2),
      .left_p1_s    (left_p1_s),
      .path_m       (path_m),
      .path_m_p2    (path_m_p2),
      .left_part    (left_part[t]),
      .path_part    (path_part[t]),
      .left_lo_in   (left_lo_in),
      .left_hi_in   (left_hi_in),
      .left_lo_out  (left_lo[t]),
      .left_hi_out  (left_hi[t]),
      .path_lo_in   (path_lo_in),
      .path_hi_in   (path_hi_in),
      .path_lo_out  (path_lo[t]),
      .path_hi_out  (path_hi[t]),
      .sum          (sum_cost[88*t +: 88])
    );
  end

  // range minima, second level in cycle B
  logic [PARTS-1:0][9:0]      left_flat;
  logic [2:0][PARTS-1:0][7:0] path_flat;
  logic [GROUPS-1:0][9:0]     left_group;
  logic [2:0][GROUPS-1:0][7:0] path_group;
  logic [GROUPS-1:0][9:0]     left_group_q;
  logic [2:0][GROUPS-1:0][7:0] path_group_q;

  for (genvar t = 0; t < TILES; t++) begin : g_flat
    assign left_flat[2*t +: 2] = left_part[t];
    for (genvar p = 0; p < 3; p++) begin : g_path
      assign path_flat[p][2*t +: 2] = path_part[t][p];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int COUNT = (PARTS - 4 * g < 4) ? PARTS - 4 * g : 4;

    select_min #(
      .N      (COUNT),
      .WIDTH  (10),
      .SIGNED (1'b1)
    ) u_left_min (
      .value (left_flat[4*g +: COUNT]),
      .least (left_group[g])
    );

    for (genvar p = 0; p < 3; p++) begin : g_path
      select_min #(
        .N      (COUNT),
        .WIDTH  (8),
        .SIGNED (1'b0)
      ) u_path_min (
        .value (path_flat[p][4*g +: COUNT]),
        .least (path_group[p][g])
      );
    end
  end

  always_ff @(posedge clk_b) begin
    left_group_q <= left_group;
    path_group_q <= path_group;
  end

  // left root in cycle A: s(x) = m(x-2) - s(x-1), with s = 0 at the first two columns
  logic [GROUPS-1:0]      left_pick;
  logic signed [9:0]      left_s_next;
  logic signed [9:0]      left_s_p2_next;
  logic signed [9:0]      left_p1_s_next;
  logic signed [9:0]      p2_minus_s;
  logic signed [9:0]      p1_plus_s;

  select_first #(
    .N      (GROUPS),
    .WIDTH  (10),
    .SIGNED (1'b1)
  ) u_left_root (
    .value (left_group_q),
    .pick  (left_pick)
  );

  always_comb begin
    left_s_next = '0;
    left_s_p2_next = '0;
    left_p1_s_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      left_s_next = left_s_next | ((left_group_q[g] - left_s) & {10{left_pick[g]}});
      left_s_p2_next = left_s_p2_next | ((left_group_q[g] + p2_minus_s) & {10{left_pick[g]}});
      left_p1_s_next = left_p1_s_next | ((p1_plus_s - left_group_q[g]) & {10{left_pick[g]}});
    end
  end

  always_ff @(posedge clk_a) begin
    if (tag_path.x < 8'd2) begin
      left_s <= '0;
      left_s_p2 <= signed'({2'b0, p2});
      left_p1_s <= signed'({2'b0, p1});
    end else begin
      left_s <= left_s_next;
      left_s_p2 <= left_s_p2_next;
      left_p1_s <= left_p1_s_next;
    end
  end

  // offsets for the next pixel's root
  always_ff @(posedge clk_b) begin
    p2_minus_s <= signed'({2'b0, p2}) - left_s;
    p1_plus_s <= signed'({2'b0, p1}) + left_s;
  end

  // upper roots in cycle A
  for (genvar p = 0; p < 3; p++) begin : g_root
    logic [GROUPS-1:0]      pick;
    logic [7:0]             least;
    logic [8:0]             least_p2;
    logic [7:0]             least_q;
    logic [8:0]             least_p2_q;

    select_first #(
      .N      (GROUPS),
      .WIDTH  (8),
      .SIGNED (1'b0)
    ) u_root (
      .value (path_group_q[p]),
      .pick  (pick)
    );

    always_comb begin
      least = '0;
      least_p2 = '0;
      for (int g = 0; g < GROUPS; g++) begin
        least = least | (path_group_q[p][g] & {8{pick[g]}});
        least_p2 = least_p2 | (({1'b0, path_group_q[p][g]} + {1'b0, p2}) & {9{pick[g]}});
      end
    end

    always_ff @(posedge clk_a) begin
      if (path_restart[p]) begin
        least_q <= '0;
        least_p2_q <= {1'b0, p2};
      end else begin
        least_q <= least;
        least_p2_q <= least_p2;
      end
    end

    assign path_m[p] = least_q;
    assign path_m_p2[p] = least_p2_q;
  end

endmodule
