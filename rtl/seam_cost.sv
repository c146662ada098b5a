module seam_cost (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic        rst,
  input  logic [1:0]  gshift,
  input  logic        view_valid,
  input  logic [7:0]  view_x,
  input  logic [11:0] view_y,
  input  logic [7:0]  view_diff,
  input  logic [11:0] view_e,
  input  logic [11:0] north_e,
  output logic        cost_ready,
  output logic [13:0] cost_value,
  output logic [5:0]  cost_column,
  output logic [8:0]  cost_row
);

  // Each disparity step only has to reach 256, where the gradient saturates anyway.
  function automatic logic [8:0] step_of(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] forward;
    logic [11:0] backward;
    logic [11:0] size;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    size = forward[12] ? backward : forward[11:0];
    step_of = (size[11:8] != 4'd0) ? 9'd256 : {1'b0, size[7:0]};
  endfunction

  // stage 1: the pixel, its west neighbour and the row above
  // View beats of a band come in consecutive slots, so e1 still holds x - 1.
  logic        valid1;
  logic [7:0]  x1;
  logic [11:0] y1;
  logic [11:0] e1;
  logic [11:0] west1;
  logic [11:0] north1;
  logic [7:0]  diff1;

  always_ff @(posedge clock_b) begin
    if (rst) begin
      valid1 <= 1'b0;
      x1 <= 8'd0;
      y1 <= 12'd0;
      e1 <= 12'd0;
      west1 <= 12'd0;
      north1 <= 12'd0;
      diff1 <= 8'd0;
    end else begin
      valid1 <= view_valid;
      x1 <= view_x;
      y1 <= view_y;
      e1 <= view_e;
      west1 <= e1;
      north1 <= north_e;
      diff1 <= view_diff;
    end
  end

  // stage 2: gradient, limited to 255 and shifted
  logic [8:0]  west_step;
  logic [8:0]  north_step;
  logic [9:0]  gradient;
  logic [7:0]  limited;
  logic        valid2;
  logic [7:0]  x2;
  logic [11:0] y2;
  logic [7:0]  diff2;
  logic [7:0]  shifted;

  always_ff @(posedge clock_a) begin
    if (rst) begin
      west_step <= 9'd0;
      north_step <= 9'd0;
    end else begin
      west_step <= (x1 == 8'd0) ? 9'd0 : step_of(e1, west1);
      north_step <= (y1 == 12'd0) ? 9'd0 : step_of(e1, north1);
    end
  end

  assign gradient = {1'b0, west_step} + {1'b0, north_step};
  assign limited = (gradient[9:8] != 2'd0) ? 8'd255 : gradient[7:0];

  always_ff @(posedge clock_b) begin
    if (rst) begin
      valid2 <= 1'b0;
      x2 <= 8'd0;
      y2 <= 12'd0;
      diff2 <= 8'd0;
      shifted <= 8'd0;
    end else begin
      valid2 <= valid1;
      x2 <= x1;
      y2 <= y1;
      diff2 <= diff1;
      shifted <= limited >> gshift;
    end
  end

  // stage 3: pixel costs of a cell row summed over its four columns
  logic [10:0] run;
  logic [10:0] run_base;
  logic        cell_end;

  assign run_base = (x2[1:0] == 2'd0) ? 11'd0 : run;
  assign cell_end = valid2 & (x2[1:0] == 2'd3);

  always_ff @(posedge clock_a) begin
    if (rst) begin
      run <= 11'd0;
    end else begin
      run <= run_base + {3'd0, diff2} + {3'd0, shifted};
    end
  end

  logic [10:0] row_part;
  logic        part_ready;
  logic        part_top;

  always_ff @(posedge clock_b) begin
    if (rst) begin
      row_part <= 11'd0;
      part_ready <= 1'b0;
      part_top <= 1'b0;
      cost_ready <= 1'b0;
      cost_column <= 6'd0;
      cost_row <= 9'd0;
    end else begin
      row_part <= run;
      part_ready <= cell_end;
      part_top <= y2[2:0] == 3'd0;
      cost_ready <= cell_end & (y2[2:0] == 3'd7);
      cost_column <= x2[7:2];
      cost_row <= y2[11:3];
    end
  end

  // stage 4: cell sums over eight rows, added in cycle A and rotated in cycle B
  // The sums rotate once a cell, so entry 0 is always the cell being summed.
  logic [63:0][13:0] column_sum;

  always_ff @(posedge clock_a) begin
    if (rst) begin
      cost_value <= 14'd0;
    end else begin
      cost_value <= (part_top ? 14'd0 : column_sum[0]) + {3'd0, row_part};
    end
  end

  always_ff @(posedge clock_b) begin
    if (rst) begin
      column_sum <= '0;
    end else if (part_ready) begin
      column_sum <= {cost_value, column_sum[63:1]};
    end
  end

endmodule
