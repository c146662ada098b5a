`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 32;

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_band_start;
  logic        out_frame_start;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  eboli_seam dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .in_valid        (1'b0),
    .in_ready        (in_ready),
    .in_data         (40'd0),
    .in_band_start   (1'b0),
    .in_frame_start  (1'b0),
    .out_valid       (out_valid),
    .out_ready       (1'b1),
    .out_data        (out_data),
    .out_band_start  (out_band_start),
    .out_frame_start (out_frame_start),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // clocks with unrelated phases
  initial begin
    clk = 1'b0;
    forever #0.4 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.13;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // control outputs after the reset of their domain
  bit core_checking;
  bit reg_checking;
  int core_samples;
  int reg_samples;
  int in_ready_unknown;
  int out_valid_unknown;
  int out_band_start_unknown;
  int out_frame_start_unknown;
  int reg_ack_unknown;
  int rdata_samples;
  int rdata_unknown;
  int wrong_values;

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      in_ready_unknown += $isunknown(in_ready);
      out_valid_unknown += $isunknown(out_valid);
      out_band_start_unknown += $isunknown(out_band_start);
      out_frame_start_unknown += $isunknown(out_frame_start);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_samples++;
      reg_ack_unknown += $isunknown(reg_ack);
    end
  end

  // one register read, checked in the reg_ack cycle
  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    int cycles;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    rdata_samples++;
    if (reg_ack !== 1'b1) begin
      rdata_unknown++;
      $error("read 0x%03h: no reg_ack in %0d cycles (reg_ack %b)", address, ACK_TIMEOUT, reg_ack);
    end else if ($isunknown(reg_rdata)) begin
      rdata_unknown++;
      $error("read 0x%03h: reg_rdata %b", address, reg_rdata);
    end else if ((reg_rdata & mask) !== (expected & mask)) begin
      wrong_values++;
      $error("read 0x%03h: reg_rdata 0x%08h, expected 0x%08h under mask 0x%08h", address, reg_rdata, expected, mask);
    end else begin
      $display("read 0x%03h: 0x%08h", address, reg_rdata);
    end
    @(posedge reg_clk);
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  function automatic int unknown_bits(input logic [31:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  initial begin
    int failures;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    core_checking = 1'b0;
    reg_checking = 1'b0;

    // both resets, released between clock edges
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.17 rst_n = 1'b1;
        core_checking = 1'b1;
        $display("rst_n released at %0t", $time);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #0.9 reg_rst_n = 1'b1;
        reg_checking = 1'b1;
        $display("reg_rst_n released at %0t", $time);
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);

    // reset values, with the search range in ID[7:0] left out
    read_register(12'h000, 32'hEB05_0100, 32'hFFFF_FF00);
    read_register(12'h004, 32'h0000_0000, 32'hFFFF_FFFF);
    read_register(12'h010, 32'd8, 32'hFFFF_FFFF);
    read_register(12'h014, 32'd96, 32'hFFFF_FFFF);
    read_register(12'h01C, 32'd480, 32'hFFFF_FFFF);
    read_register(12'h02C, 32'd0, 32'hFFFF_FFFF);
    read_register(12'h0F0, 32'd0, 32'hFFFF_FFFF);

    repeat (40) @(posedge clk);
    core_checking = 1'b0;
    reg_checking = 1'b0;

    // results
    $display("control output     samples unknown");
    $display("in_ready           %7d %7d", core_samples, in_ready_unknown);
    $display("out_valid          %7d %7d", core_samples, out_valid_unknown);
    $display("out_band_start     %7d %7d", core_samples, out_band_start_unknown);
    $display("out_frame_start    %7d %7d", core_samples, out_frame_start_unknown);
    $display("reg_ack            %7d %7d", reg_samples, reg_ack_unknown);
    $display("reg_rdata          %7d %7d", rdata_samples, rdata_unknown);
    $display("data output        bits unknown at the end");
    $display("out_data           %4d %4d", 32, unknown_bits(out_data, 32));
    $display("scan_out           %4d %4d", 16, unknown_bits(32'(scan_out), 16));
    $display("register values    %0d wrong", wrong_values);

    failures = in_ready_unknown + out_valid_unknown + out_band_start_unknown + out_frame_start_unknown
             + reg_ack_unknown + rdata_unknown + wrong_values;
    if (failures != 0) begin
      $display("RESET X FAIL");
      $fatal(1, "%0d unknown or wrong control samples", failures);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
