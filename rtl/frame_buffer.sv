module frame_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_word,
  input  logic        push_band_start,
  input  logic        push_frame_start,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_band_start,
  output logic        out_frame_start,

  output logic        full,
  output logic        almost_full
);

  localparam int QUEUE = 3;

  // The head register drives the ports, and three queue entries stand behind it.
  // out_ready reaches only the head load and the pointers, so its port budget holds.
  logic [33:0] push_beat;
  logic [33:0] queue [QUEUE];
  logic [33:0] head;
  logic        head_valid;
  logic [1:0]  count;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic        pop;
  logic        queue_empty;
  logic        refill;
  logic        bypass;
  logic        enqueue;

  assign push_beat = {push_frame_start, push_band_start, push_word};
  assign pop = head_valid & out_ready;
  assign queue_empty = (count == 2'd0);
  assign refill = (pop | ~head_valid) & ~queue_empty;
  assign bypass = (pop | ~head_valid) & queue_empty & push;
  assign enqueue = push & ~bypass;

  // occupancy and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      count <= 2'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      if (refill | bypass) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (enqueue & ~refill) begin
        count <= count + 2'd1;
      end else if (refill & ~enqueue) begin
        count <= count - 2'd1;
      end
      if (enqueue) begin
        write_ptr <= (write_ptr == 2'(QUEUE - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (refill) begin
        read_ptr <= (read_ptr == 2'(QUEUE - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
    end
  end

  // The queue gates take a registered copy of the reset. It is released a cycle after rst,
  // so each entry keeps a load enable of its own.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Every push is written at the write pointer, also one that bypasses to the head,
  // so the queue enables do not depend on out_ready.
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic entry_clk;
    logic [33:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .en      ((push & (write_ptr == 2'(i))) | rst_local),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        value <= '0;
      end else if (push) begin
        value <= push_beat;
      end
    end

    assign queue[i] = value;
  end

  // The head drives the ports and clears in the first reset cycle, which no registered gate
  // enable can foresee, so it runs on the free clock with a load enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else if (refill | bypass) begin
      head <= queue_empty ? push_beat : queue[read_ptr];
    end
  end

  // ports
  assign out_valid = head_valid & ~rst;
  assign out_data = head[31:0];
  assign out_band_start = head[32];
  assign out_frame_start = head[33];
  assign full = head_valid & (count == 2'(QUEUE));
  assign almost_full = head_valid & (count >= 2'(QUEUE - 1));

  // overflow
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && full && !pop));

endmodule
