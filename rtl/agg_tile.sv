module agg_tile
  import eboli_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  slot_a,
  input  logic                  slot_b,
  input  logic [7:0]            p1,
  input  logic [7:0]            p2,
  input  logic [8:0]            p1_p2,

  input  logic [23:0]           census_left,
  input  logic [23:0]           chain_in,
  output logic [23:0]           chain_out,
  input  logic [7:0]            column,

  input  logic [2:0][7:0]       read_column,
  input  logic [7:0]            write_column,
  input  logic                  write_valid,

  input  logic                  row_start,
  input  logic [2:0]            path_restart,
  input  logic signed [9:0]     left_s,
  input  logic signed [9:0]     left_s_p2,
  input  logic signed [9:0]     left_p1_s,
  input  logic [2:0][7:0]       path_m,
  input  logic [2:0][8:0]       path_m_p2,
  output logic [1:0][9:0]       left_part,
  output logic [2:0][1:0][7:0]  path_part,

  // neighbour disparities: the first and last tiles leave their outer inputs open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]            left_lo_in,
  input  logic [9:0]            left_hi_in,
  input  logic [2:0][7:0]       path_lo_in,
  input  logic [2:0][7:0]       path_hi_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]            left_lo_out,
  output logic [9:0]            left_hi_out,
  output logic [2:0][7:0]       path_lo_out,
  output logic [2:0][7:0]       path_hi_out,

  output logic [8*11-1:0]       sum
);

  // The gates take a copy of the reset registered in the tile, so that their enables do not
  // wait for the reset net across the die.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // slot clocks
  logic clk_a;
  logic clk_b;
  logic clk_ab;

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

  clock_gate u_gate_ab (
    .clk     (clk),
    .en      (slot_a | slot_b | rst_local),
    .test_en (scan_en),
    .gclk    (clk_ab)
  );

  // The lanes take their operand select from a copy of slot_b made in the tile, so that the wide select
  // does not wait for the trip from frame_ctrl. Cycle B always follows cycle A, so the copy equals slot_b.
  // It is 0 in every cycle outside a slot, and it sits on the slot clock of its loads to keep the two
  // ends of the select on one branch of the tree.
  logic lane_odd;

  always_ff @(posedge clk_ab) begin
    if (rst) begin
      lane_odd <= 1'b0;
    end else begin
      lane_odd <= slot_a;
    end
  end

  // census words
  logic [7:0][23:0] chain_next;
  logic [7:0][23:0] chain;

  assign chain_next = {chain[6:0], chain_in};

  always_ff @(posedge clk_b) begin
    chain <= chain_next;
  end

  assign chain_out = chain[7];

  // Matching cost in two steps: the ones of each half word are counted from the words as
  // they enter at the end of cycle B, and the halves are added in cycle A.
  function automatic logic [3:0] ones(input logic [11:0] word);
    logic [3:0][1:0] count3;
    logic [1:0][2:0] count6;
    for (int k = 0; k < 4; k++) begin
      count3[k] = {1'b0, word[3*k]} + {1'b0, word[3*k+1]} + {1'b0, word[3*k+2]};
    end
    for (int k = 0; k < 2; k++) begin
      count6[k] = {1'b0, count3[2*k]} + {1'b0, count3[2*k+1]};
    end
    return {1'b0, count6[0]} + {1'b0, count6[1]};
  endfunction

  logic [1:0][3:0]      left_half;
  logic [7:0][1:0][3:0] match_half;
  logic [7:0][1:0][3:0] cost_half;
  logic [7:0][4:0]      cost_next;
  logic [7:0][4:0]      cost;

  always_ff @(posedge clk_b) begin
    for (int h = 0; h < 2; h++) begin
      left_half[h] <= ones(census_left[12*h +: 12]);
      for (int j = 0; j < 8; j++) begin
        match_half[j][h] <= ones(census_left[12*h +: 12] ^ chain_next[j][12*h +: 12]);
      end
    end
  end

  // a right census word from left of the band counts as 0
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (column >= 8'(8 * TILE + j)) begin
        cost_half[j] = match_half[j];
      end else begin
        cost_half[j] = left_half;
      end
      cost_next[j] = {1'b0, cost_half[j][0]} + {1'b0, cost_half[j][1]};
    end
  end

  always_ff @(posedge clk_a) begin
    cost <= cost_next;
  end

  // left path, with L + P1 kept beside L so that stage one only compares
  logic [7:0][9:0] left_value;
  logic [7:0][9:0] left_value_p1;
  logic [9:0]      left_below;
  logic [9:0]      left_above;
  logic [9:0][9:0] left_view;

  // a missing neighbour disparity never wins the minimum
  assign left_below = (TILE == 0) ? 10'h1FF : left_lo_in;
  assign left_above = (TILE == TILES - 1) ? 10'h1FF : left_hi_in;
  assign left_view = {left_above, left_value_p1, left_below};
  assign left_lo_out = left_value_p1[0];
  assign left_hi_out = left_value_p1[7];

  for (genvar j = 0; j < 8; j++) begin : g_left
    logic signed [9:0] own;
    logic signed [9:0] lower_p1;
    logic signed [9:0] upper_p1;
    logic signed [9:0] least;
    logic signed [9:0] min3;
    logic signed [9:0] taken;
    logic signed [9:0] taken_p1;
    logic signed [9:0] capped;
    logic signed [9:0] capped_p1;
    logic signed [9:0] value;
    logic signed [9:0] value_p1;

    // stage one in cycle A
    assign own = left_value[j];
    assign lower_p1 = left_view[j];
    assign upper_p1 = left_view[j+2];

    always_comb begin
      if ((lower_p1 < own) || (upper_p1 < own)) begin
        least = (upper_p1 < lower_p1) ? upper_p1 : lower_p1;
      end else begin
        least = own;
      end
    end

    always_ff @(posedge clk_a) begin
      if (row_start) begin
        min3 <= '0;
      end else begin
        min3 <= least;
      end
    end

    // Stage two in cycle B. The P2 term joins here as a cap on the result, which gives the same L as
    // taking it into the minimum of stage one and lets s(x) arrive a cycle later.
    assign taken = min3 + signed'({5'b0, cost[j]}) - left_s;
    assign taken_p1 = min3 + signed'({5'b0, cost[j]}) + left_p1_s;
    assign capped = signed'({5'b0, cost[j]}) + signed'({2'b0, p2});
    assign capped_p1 = signed'({5'b0, cost[j]}) + signed'({1'b0, p1_p2});

    always_ff @(posedge clk_b) begin
      if (min3 < left_s_p2) begin
        value <= taken;
        value_p1 <= taken_p1;
      end else begin
        value <= capped;
        value_p1 <= capped_p1;
      end
    end

    assign left_value[j] = value;
    assign left_value_p1[j] = value_p1;
  end

  // left range minimum, first level
  logic [1:0][9:0] left_least;

  for (genvar h = 0; h < 2; h++) begin : g_left_tree
    select_min #(
      .N      (4),
      .WIDTH  (10),
      .SIGNED (1'b1)
    ) u_min (
      .value (left_value[4*h +: 4]),
      .least (left_least[h])
    );
  end

  always_ff @(posedge clk_a) begin
    left_part <= left_least;
  end

  // path-cost memories: read in cycle A, write in cycle B
  logic             mem_ce;
  logic             mem_we;
  logic [2:0][7:0]  mem_addr;
  logic [2:0][63:0] mem_rdata;
  logic [2:0][63:0] mem_wdata;

  // The address registers load a cycle ahead: this slot's write column at the end of cycle A, and the
  // next slot's read columns at the end of cycle B.
  always_ff @(posedge clk_ab) begin
    if (slot_a) begin
      mem_addr <= {3{write_column}};
    end else begin
      mem_addr <= read_column;
    end
  end

  assign mem_we = slot_b & write_valid;
  assign mem_ce = slot_a | mem_we;

  sram_256x64 u_mem_ul (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  sram_256x64 u_mem_up (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  sram_256x64 u_mem_ur (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  // the tree takes the first copy, the lanes the second one slot later
  logic [2:0][63:0] read_word;
  logic [2:0][63:0] held_word;

  always_ff @(posedge clk_b) begin
    read_word <= mem_rdata;
    held_word <= read_word;
  end

  // upper range minima, first level
  logic [2:0][1:0][7:0] path_least;

  for (genvar p = 0; p < 3; p++) begin : g_path_tree
    for (genvar h = 0; h < 2; h++) begin : g_half
      select_min #(
        .N      (4),
        .WIDTH  (8),
        .SIGNED (1'b0)
      ) u_min (
        .value (read_word[p][32*h +: 32]),
        .least (path_least[p][h])
      );
    end
  end

  always_ff @(posedge clk_a) begin
    path_part <= path_least;
  end

  // upper paths, one unit a lane and path
  logic [2:0][7:0][7:0] path_value;

  for (genvar p = 0; p < 3; p++) begin : g_path
    logic [7:0]      below;
    logic [7:0]      above;
    logic [9:0][7:0] view;

    // the neighbour tiles' end bytes are held here like the own word
    if (TILE == 0) begin : g_low_end
      assign below = 8'hFF;
    end else begin : g_low
      always_ff @(posedge clk_b) begin
        below <= path_lo_in[p];
      end
    end

    if (TILE == TILES - 1) begin : g_high_end
      assign above = 8'hFF;
    end else begin : g_high
      always_ff @(posedge clk_b) begin
        above <= path_hi_in[p];
      end
    end

    assign view = {above, held_word[p], below};
    assign path_lo_out[p] = read_word[p][7:0];
    assign path_hi_out[p] = read_word[p][63:56];

    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic [7:0] own;
      logic [7:0] lower;
      logic [7:0] upper;
      logic [8:0] lower_p1;
      logic [8:0] upper_p1;
      logic [7:0] least;
      logic [7:0] min3;
      logic [4:0] lane_cost;
      logic [7:0] taken;
      logic [7:0] capped;
      logic [7:0] result;
      logic [7:0] even;
      logic [7:0] odd;

      // first stage: disparity 2i in cycle A, 2i+1 in cycle B
      assign own = lane_odd ? view[2*i+2] : view[2*i+1];
      assign lower = lane_odd ? view[2*i+1] : view[2*i];
      assign upper = lane_odd ? view[2*i+3] : view[2*i+2];
      assign lower_p1 = {1'b0, lower} + {1'b0, p1};
      assign upper_p1 = {1'b0, upper} + {1'b0, p1};

      always_comb begin
        if ((lower_p1 < {1'b0, own}) || (upper_p1 < {1'b0, own})) begin
          least = (upper < lower) ? upper_p1[7:0] : lower_p1[7:0];
        end else begin
          least = own;
        end
      end

      always_ff @(posedge clk_ab) begin
        if (path_restart[p]) begin
          min3 <= '0;
        end else begin
          min3 <= least;
        end
      end

      // second stage with the P2 cap: disparity 2i in cycle B, 2i+1 in cycle A of the next slot
      assign lane_cost = lane_odd ? cost[2*i] : cost[2*i+1];
      assign taken = {3'b0, lane_cost} + min3 - path_m[p];
      assign capped = {3'b0, lane_cost} + p2;
      assign result = ({1'b0, min3} < path_m_p2[p]) ? taken : capped;

      always_ff @(posedge clk_b) begin
        even <= result;
      end

      always_ff @(posedge clk_a) begin
        odd <= result;
      end

      assign path_value[p][2*i] = even;
      assign path_value[p][2*i+1] = odd;
    end

    assign mem_wdata[p] = path_value[p];
  end

  // path sum
  for (genvar j = 0; j < 8; j++) begin : g_sum
    logic signed [10:0] total;
    logic signed [10:0] total_q;

    assign total = signed'({left_value[j][9], left_value[j]})
                 + signed'({3'b0, path_value[0][j]})
                 + signed'({3'b0, path_value[1][j]})
                 + signed'({3'b0, path_value[2][j]});

    always_ff @(posedge clk_b) begin
      total_q <= total;
    end

    assign sum[11*j +: 11] = total_q;
  end

endmodule
