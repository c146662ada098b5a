// The formal clock toggles on every solver step, so one cycle of clk is two steps and
// the clock gates run as latches. The synchronized core reset is held for the first
// RESET_CYCLES cycles and is free afterwards.
module bounds_clock #(
  parameter int RESET_CYCLES = 3
) (
  input  logic rst,
  output logic clk,
  output logic settled
);

  (* gclk *) logic step;
  logic clock = 1'b0;
  logic [2:0] cycles = 3'd0;

  always @(posedge step) begin
    clock <= !clock;
  end

  always_ff @(posedge clock) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  assign clk = clock;
  assign settled = cycles >= 3'(RESET_CYCLES);

  always_comb begin
    if (!settled) begin
      assume (rst);
    end
  end

endmodule

// Slots as frame_ctrl grants them: cycle B follows cycle A, slots never overlap, and
// the first slot comes two cycles after the reset falls. CHECK proves the rules on
// frame_ctrl, and the other units take them as assumptions.
module slot_rules #(
  parameter bit CHECK = 1'b0
) (
  input logic clk,
  input logic settled,
  input logic rst,
  input logic slot_a,
  input logic slot_b
);

  logic last_slot_a;
  logic last_rst;
  logic reset_before;
  logic follows;
  logic apart;
  logic after_reset;

  always_ff @(posedge clk) begin
    last_slot_a <= slot_a;
    last_rst <= rst;
    reset_before <= last_rst;
  end

  assign follows = slot_b == (last_slot_a & ~last_rst);
  assign apart = ~(slot_a & last_slot_a);
  assign after_reset = ~slot_a | ~(last_rst | reset_before);

  if (CHECK) begin : g_check
    always_comb begin
      if (settled) begin
        assert (follows);
        assert (apart);
        assert (after_reset);
      end
    end
  end else begin : g_assume
    always_comb begin
      if (settled) begin
        assume (follows);
        assume (apart);
        assume (after_reset);
      end
    end
  end

endmodule

// band index of the beat stream
module band_rules #(
  parameter bit CHECK = 1'b0
) (
  input logic       settled,
  input logic [3:0] band
);

  import eboli_pkg::*;

  if (CHECK) begin : g_check
    always_comb begin
      if (settled) begin
        assert (band <= 4'(BANDS - 1));
      end
    end
  end else begin : g_assume
    always_comb begin
      if (settled) begin
        assume (band <= 4'(BANDS - 1));
      end
    end
  end

endmodule

// disparity of a valid pixel, 0 to 16 (D - 1) + 8 or invalid
module disparity_rules #(
  parameter bit CHECK = 1'b0
) (
  input logic        settled,
  input logic        valid,
  input logic [11:0] value
);

  import eboli_pkg::*;

  logic legal;

  assign legal = ~valid | (value <= 12'(16 * (D - 1) + 8)) | (value == 12'hFFF);

  if (CHECK) begin : g_check
    always_comb begin
      if (settled) begin
        assert (legal);
      end
    end
  end else begin : g_assume
    always_comb begin
      if (settled) begin
        assume (legal);
      end
    end
  end

endmodule
