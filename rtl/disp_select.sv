module disp_select
  import eboli_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            slot_a,
  input  logic            slot_b,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the uniqueness ratio is used here
  input  cfg_t            cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  tag_t            sum_tag,
  input  logic [D*11-1:0] sum_cost,
  output tag_t            disp_tag,
  output logic [11:0]     disp_value
);

  // the aggregation array takes five slots of LAT_MATCH
  localparam int SLOTS = LAT_MATCH - 5;
  localparam int GROUPS = D / 4;
  localparam int BLOCKS = (GROUPS + 3) / 4;
  localparam int DW = (D > 64) ? 7 : (D > 32) ? 6 : 5;
  localparam int BW = (BLOCKS > 4) ? 3 : (BLOCKS > 2) ? 2 : 1;
  localparam logic [10:0] CEILING = 11'h3FF;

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
  logic [5:0] uniq;

  always_ff @(posedge clk_b) begin
    if (rst_local) begin
      uniq <= UNIQ_RESET;
    end else if (sum_tag.valid && sum_tag.first) begin
      uniq <= cfg.uniq;
    end
  end

  // tags
  tag_t [SLOTS-1:0] tag_line;

  always_ff @(posedge clk_b) begin
    if (rst_local) begin
      tag_line <= '0;
    end else begin
      tag_line <= {tag_line[SLOTS-2:0], sum_tag};
    end
  end

  assign disp_tag = tag_line[SLOTS-1];

  // best disparity, first level in cycle A of the first slot
  logic [GROUPS-1:0][10:0] group_min;
  logic [GROUPS-1:0][1:0]  group_index;
  logic [GROUPS-1:0][10:0] group_min_q;
  logic [GROUPS-1:0][1:0]  group_index_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0] pick;

    select_first #(
      .N      (4),
      .WIDTH  (11),
      .SIGNED (1'b1)
    ) u_first (
      .value (sum_cost[44*g +: 44]),
      .pick  (pick)
    );

    always_comb begin
      group_min[g] = '0;
      group_index[g] = '0;
      for (int k = 0; k < 4; k++) begin
        group_min[g] = group_min[g] | (sum_cost[44*g+11*k +: 11] & {11{pick[k]}});
        group_index[g] = group_index[g] | (2'(k) & {2{pick[k]}});
      end
    end
  end

  always_ff @(posedge clk_a) begin
    group_min_q <= group_min;
    group_index_q <= group_index;
  end

  // second level in cycle B, and the sums held for the second pass
  logic [BLOCKS-1:0][10:0] block_min;
  logic [BLOCKS-1:0][3:0]  block_index;
  logic [BLOCKS-1:0][10:0] block_min_q;
  logic [BLOCKS-1:0][3:0]  block_index_q;
  logic [D-1:0][10:0]      held;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    localparam int COUNT = (GROUPS - 4 * b < 4) ? GROUPS - 4 * b : 4;
    logic [COUNT-1:0] pick;

    select_first #(
      .N      (COUNT),
      .WIDTH  (11),
      .SIGNED (1'b1)
    ) u_first (
      .value (group_min_q[4*b +: COUNT]),
      .pick  (pick)
    );

    always_comb begin
      block_min[b] = '0;
      block_index[b] = '0;
      for (int k = 0; k < COUNT; k++) begin
        block_min[b] = block_min[b] | (group_min_q[4*b+k] & {11{pick[k]}});
        block_index[b] = block_index[b] | ({2'(k), group_index_q[4*b+k]} & {4{pick[k]}});
      end
    end
  end

  always_ff @(posedge clk_b) begin
    block_min_q <= block_min;
    block_index_q <= block_index;
    held <= sum_cost;
  end

  // root in cycle A of the second slot
  logic [BLOCKS-1:0] root_pick;
  logic [10:0]       best_next;
  logic [DW-1:0]     dmin_next;
  logic [D-1:0]      hot_next;
  logic [10:0]       best;
  logic [DW-1:0]     dmin;
  logic [D-1:0]      hot;

  select_first #(
    .N      (BLOCKS),
    .WIDTH  (11),
    .SIGNED (1'b1)
  ) u_root (
    .value (block_min_q),
    .pick  (root_pick)
  );

  always_comb begin
    best_next = '0;
    dmin_next = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      best_next = best_next | (block_min_q[b] & {11{root_pick[b]}});
      dmin_next = dmin_next | (DW'({BW'(b), block_index_q[b]}) & {DW{root_pick[b]}});
    end
    for (int d = 0; d < D; d++) begin
      hot_next[d] = root_pick[d / 16] & (block_index_q[d / 16] == 4'(d % 16));
    end
  end

  always_ff @(posedge clk_a) begin
    best <= best_next;
    dmin <= dmin_next;
    hot <= hot_next;
  end

  // second pass in cycle B: minimum outside dmin-1 to dmin+1, and the neighbours
  logic [D-1:0]            outside;
  logic [D-1:0][10:0]      masked;
  logic [GROUPS-1:0][10:0] second_group;
  logic [GROUPS-1:0][10:0] second_group_q;
  logic [10:0]             below_next;
  logic [10:0]             above_next;
  logic [10:0]             below;
  logic [10:0]             above;
  logic [9:0]              best_floor;
  logic [15:0]             ratio_next;
  logic [15:0]             ratio;

  always_comb begin
    below_next = '0;
    above_next = '0;
    for (int d = 0; d < D; d++) begin
      outside[d] = ~hot[d];
      if (d > 0) begin
        outside[d] = outside[d] & ~hot[d-1];
        above_next = above_next | (held[d] & {11{hot[d-1]}});
      end
      if (d < D - 1) begin
        outside[d] = outside[d] & ~hot[d+1];
        below_next = below_next | (held[d] & {11{hot[d+1]}});
      end
      masked[d] = outside[d] ? held[d] : CEILING;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_second
    select_min #(
      .N      (4),
      .WIDTH  (11),
      .SIGNED (1'b1)
    ) u_min (
      .value (masked[4*g +: 4]),
      .least (second_group[g])
    );
  end

  assign best_floor = best[10] ? 10'd0 : best[9:0];
  assign ratio_next = {10'b0, uniq} * {6'b0, best_floor};

  always_ff @(posedge clk_b) begin
    second_group_q <= second_group;
    below <= below_next;
    above <= above_next;
    ratio <= ratio_next;
  end

  // cycle A of the third slot: second level, parabola terms
  logic [BLOCKS-1:0][10:0] second_block;
  logic [BLOCKS-1:0][10:0] second_block_q;
  logic [11:0]             den_next;
  logic signed [11:0]      slope;
  logic [10:0]             slope_abs;
  logic [10:0]             best_2;
  logic [DW-1:0]           dmin_2;
  logic [15:0]             ratio_2;
  logic [11:0]             den;
  logic [10:0]             slope_mag;
  logic                    slope_neg;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_second_block
    localparam int COUNT = (GROUPS - 4 * b < 4) ? GROUPS - 4 * b : 4;

    select_min #(
      .N      (COUNT),
      .WIDTH  (11),
      .SIGNED (1'b1)
    ) u_min (
      .value (second_group_q[4*b +: COUNT]),
      .least (second_block[b])
    );
  end

  // below + above - 2 best lies in 0 to 2,088, so twelve bits hold it exactly
  assign den_next = {below[10], below} + {above[10], above} - {best, 1'b0};
  assign slope = signed'({below[10], below}) - signed'({above[10], above});
  assign slope_abs = slope[11] ? 11'(-slope) : slope[10:0];

  always_ff @(posedge clk_a) begin
    second_block_q <= second_block;
    best_2 <= best;
    dmin_2 <= dmin;
    ratio_2 <= ratio;
    den <= den_next;
    slope_mag <= slope_abs;
    slope_neg <= slope[11];
  end

  // cycle B of the third slot: second best, first quotient bit
  logic [10:0] second_next;
  logic [10:0] second;
  logic [14:0] rem_start;
  logic [15:0] trial_3;
  logic [14:0] rem_3;
  logic [11:0] den_3;
  logic        q_3;

  select_min #(
    .N      (BLOCKS),
    .WIDTH  (11),
    .SIGNED (1'b1)
  ) u_second_root (
    .value (second_block_q),
    .least (second_next)
  );

  assign rem_start = {1'b0, slope_mag, 3'b0};
  assign trial_3 = {1'b0, rem_start} - {1'b0, den, 3'b0};

  always_ff @(posedge clk_b) begin
    second <= second_next;
    den_3 <= den;
    q_3 <= ~trial_3[15];
    if (trial_3[15]) begin
      rem_3 <= rem_start;
    end else begin
      rem_3 <= trial_3[14:0];
    end
  end

  // cycle A of the fourth slot: uniqueness, second quotient bit
  logic [15:0]   spread;
  logic          distinct_next;
  logic [15:0]   trial_2;
  logic          distinct;
  logic          refine;
  logic [DW-1:0] dmin_4;
  logic          neg_4;
  logic [14:0]   rem_2;
  logic [11:0]   den_2;
  logic [1:0]    q_2;

  assign spread = {1'b0, 11'(second - best_2), 4'b0};
  assign distinct_next = spread >= ratio_2;
  assign trial_2 = {1'b0, rem_3} - {2'b0, den_3, 2'b0};

  always_ff @(posedge clk_a) begin
    distinct <= distinct_next;
    refine <= (dmin_2 != '0) && (dmin_2 != DW'(D - 1)) && (den != '0);
    dmin_4 <= dmin_2;
    neg_4 <= slope_neg;
    den_2 <= den_3;
    q_2 <= {q_3, ~trial_2[15]};
    if (trial_2[15]) begin
      rem_2 <= rem_3;
    end else begin
      rem_2 <= trial_2[14:0];
    end
  end

  // cycle B of the fourth slot: third quotient bit
  logic [15:0] trial_1;
  logic [14:0] rem_1;
  logic [11:0] den_1;
  logic [2:0]  q_1;

  assign trial_1 = {1'b0, rem_2} - {3'b0, den_2, 1'b0};

  always_ff @(posedge clk_b) begin
    den_1 <= den_2;
    q_1 <= {q_2, ~trial_1[15]};
    if (trial_1[15]) begin
      rem_1 <= rem_2;
    end else begin
      rem_1 <= trial_1[14:0];
    end
  end

  // cycle A of the fifth slot: last quotient bit
  logic          q_last;
  logic [3:0]    q_0;
  logic          distinct_5;
  logic          refine_5;
  logic [DW-1:0] dmin_5;
  logic          neg_5;

  assign q_last = rem_1 >= 15'(den_1);

  always_ff @(posedge clk_a) begin
    q_0 <= {q_1, q_last};
    distinct_5 <= distinct;
    refine_5 <= refine;
    dmin_5 <= dmin_4;
    neg_5 <= neg_4;
  end

  // cycle B of the fifth slot: disparity in 8.4, then the wait to LAT_MATCH
  logic [11:0] frac;
  logic [11:0] disp_next;
  logic [SLOTS-5:0][11:0] disp_line;

  always_comb begin
    frac = '0;
    if (refine_5) begin
      frac = neg_5 ? -12'(q_0) : 12'(q_0);
    end
    disp_next = 12'hFFF;
    if (distinct_5) begin
      disp_next = 12'({dmin_5, 4'b0}) + frac;
    end
  end

  always_ff @(posedge clk_b) begin
    disp_line <= {disp_line[SLOTS-6:0], disp_next};
  end

  assign disp_value = disp_line[SLOTS-5];

endmodule
