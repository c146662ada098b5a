module census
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
  output tag_t        cen_tag,
  output logic [23:0] cen_left,
  output logic [23:0] cen_right,
  output logic [7:0]  cen_grad
);

  // Every register here sits behind a slot gate. The gates and the registers take a
  // registered copy of the reset, so that no gate enable waits for the reset net across
  // the die. The copy is released one cycle after rst, before the first slot can start.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // slot clock, every register here advances in cycle B
  logic clock_b;

  clock_gate u_gate_b (
    .clk     (clk),
    .en      (slot_b | rst_local),
    .test_en (scan_en),
    .gclk    (clock_b)
  );

  // line memories
  logic        line_enable;
  logic [31:0] line_left;
  logic [31:0] line_right;

  assign line_enable = slot_a | slot_b;

  // The write-back word comes straight from the read data of cycle A with no logic
  // in between, so the path is the macro output plus wire.
  sram_256x32 u_line_left (
    .clk   (clk),
    .ce    (line_enable),
    .we    (slot_b),
    .addr  (beat_tag.x),
    .wdata ({line_left[23:0], beat_pixel[7:0]}),
    .rdata (line_left)
  );

  sram_256x32 u_line_right (
    .clk   (clk),
    .ce    (line_enable),
    .we    (slot_b),
    .addr  (beat_tag.x),
    .wdata ({line_right[23:0], beat_pixel[27:20]}),
    .rdata (line_right)
  );

  // band settings
  logic [8:0] last_cell_row;
  logic [3:0] band_index;
  logic       band_frame;

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      last_cell_row <= HEIGHT_RESET - 9'd1;
      band_index <= 4'd0;
      band_frame <= 1'b0;
    end else if (beat_tag.valid & beat_tag.first) begin
      last_cell_row <= cfg.height - 9'd1;
      band_index <= beat_tag.band;
      band_frame <= beat_tag.frame;
    end
  end

  // windows, column 4 newest, row 4 lowest
  // The centre trails the beat by 514 in raster order and its row counts from -3 at
  // the band's first beat. It resets above the band so that the first slot gives no centre.
  logic [4:0][4:0][7:0] window_left;
  logic [4:0][4:0][7:0] window_right;
  logic [7:0]           centre_x;
  logic [11:0]          centre_y;

  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      window_left <= '0;
      window_right <= '0;
      centre_x <= 8'd0;
      centre_y <= 12'hFFF;
    end else begin
      window_left <= {beat_pixel[7:0], line_left[7:0], line_left[15:8], line_left[23:16], line_left[31:24],
                      window_left[4:1]};
      window_right <= {beat_pixel[27:20], line_right[7:0], line_right[15:8], line_right[23:16], line_right[31:24],
                       window_right[4:1]};
      centre_x <= beat_tag.x - 8'd2;
      if (beat_tag.valid & beat_tag.first) begin
        centre_y <= 12'hFFD;
      end else if (beat_tag.x == 8'd2) begin
        centre_y <= centre_y + 12'd1;
      end
    end
  end

  // band edges
  logic       in_band;
  logic       bottom;
  logic       first;
  logic       last;
  logic [4:0] column_ok;
  logic [4:0] row_ok;

  assign in_band = centre_y[11:3] <= last_cell_row;
  assign bottom = centre_y[11:3] == last_cell_row;
  assign first = (centre_y == 12'd0) & (centre_x == 8'd0);
  assign last = bottom & (centre_y[2:0] == 3'd7) & (centre_x == 8'd255);
  assign column_ok = {centre_x < 8'd254, centre_x != 8'd255, 1'b1, centre_x != 8'd0, centre_x > 8'd1};
  assign row_ok = {~(bottom & (centre_y[2:1] == 2'b11)), ~(bottom & (centre_y[2:0] == 3'd7)), 1'b1,
                   centre_y != 12'd0, centre_y > 12'd1};

  // census words
  logic [23:0] word_left;
  logic [23:0] word_right;

  census_word u_word_left (
    .window    (window_left),
    .column_ok (column_ok),
    .row_ok    (row_ok),
    .word      (word_left)
  );

  census_word u_word_right (
    .window    (window_right),
    .column_ok (column_ok),
    .row_ok    (row_ok),
    .word      (word_right)
  );

  // left gradient, a missing neighbour takes the centre
  logic [7:0] grad_west;
  logic [7:0] grad_east;
  logic [7:0] grad;

  assign grad_west = (centre_x == 8'd0) ? window_left[2][2] : window_left[1][2];
  assign grad_east = (centre_x == 8'd255) ? window_left[2][2] : window_left[3][2];
  assign grad = (grad_east > grad_west) ? grad_east - grad_west : grad_west - grad_east;

  // stream out
  always_ff @(posedge clock_b) begin
    if (rst_local) begin
      cen_tag <= '0;
      cen_left <= 24'd0;
      cen_right <= 24'd0;
      cen_grad <= 8'd0;
    end else begin
      cen_tag.valid <= in_band;
      cen_tag.frame <= band_frame & first;
      cen_tag.first <= first;
      cen_tag.last <= last;
      cen_tag.band <= band_index;
      cen_tag.y <= centre_y;
      cen_tag.x <= centre_x;
      cen_left <= word_left;
      cen_right <= word_right;
      cen_grad <= grad;
    end
  end

endmodule
