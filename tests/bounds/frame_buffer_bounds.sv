module frame_buffer_bounds (
  input logic        rst,
  input logic        push,
  input logic [31:0] push_word,
  input logic        push_band_start,
  input logic        push_frame_start,
  input logic        out_ready
);

  logic clk;
  logic settled;

  bounds_clock u_clock (
    .rst     (rst),
    .clk     (clk),
    .settled (settled)
  );

  frame_buffer u_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .push             (push),
    .push_word        (push_word),
    .push_band_start  (push_band_start),
    .push_frame_start (push_frame_start),
    .out_valid        (),
    .out_ready        (out_ready),
    .out_data         (),
    .out_band_start   (),
    .out_frame_start  (),
    .full             (),
    .almost_full      ()
  );

  // queue[read_ptr], in every cycle and not only on a refill
  always_comb begin
    if (settled) begin
      assert (u_buffer.read_ptr <= 2'(u_buffer.QUEUE - 1));
    end
  end

`ifdef REACH
  always_comb begin
    if (settled) begin
      cover (u_buffer.refill && u_buffer.read_ptr == 2'(u_buffer.QUEUE - 1));
    end
  end
`endif

endmodule
