module warp_offset #(
  parameter int HALF = 32,
  parameter int SHIFT_BITS = 9,
  parameter int POSITION_BITS = 6
) (
  input  logic [SHIFT_BITS-1:0]    shift,
  input  logic [7:0]               x,
  output logic [POSITION_BITS-1:0] left_first,
  output logic [POSITION_BITS-1:0] left_second,
  output logic [4:0]               left_weight,
  output logic [POSITION_BITS-1:0] right_first,
  output logic [POSITION_BITS-1:0] right_second,
  output logic [4:0]               right_weight
);

  logic [7:0] whole;
  logic [3:0] fraction;
  logic [7:0] room;
  logic       east_inside;
  logic       west_inside;
  logic [7:0] back_near;
  logic [7:0] back_far;

  assign whole = 8'(shift >> 4);
  assign fraction = shift[3:0];
  assign room = ~x;

  // left view at 16 x + shift, columns clamped at 255
  assign east_inside = whole < room;
  assign left_first = POSITION_BITS'(east_inside ? whole : room);
  assign left_second = POSITION_BITS'(east_inside ? whole + 8'd1 : room);
  assign left_weight = {1'b0, fraction};

  // right view at 16 x - shift, counted back from x and clamped at column 0
  // With no fraction the second sample has weight 0, so it reuses the first column.
  assign west_inside = whole < x;
  assign back_far = west_inside ? whole : x;
  assign back_near = (fraction == 4'd0) ? back_far : (west_inside ? whole + 8'd1 : x);
  assign right_first = POSITION_BITS'(8'(HALF) - back_near);
  assign right_second = POSITION_BITS'(8'(HALF) - back_far);
  assign right_weight = {1'b0, 4'd0 - fraction};

endmodule
