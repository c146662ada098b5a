module commit_order;

  int counts [string];
  bit was_reset = 1'b0;
  bit request_at_reset = 1'b0;

  function automatic void count(string name);
    if (counts.exists(name)) counts[name]++;
    else counts[name] = 1;
  endfunction

  // values before the edge at which the core's registers take the reset
  always @(posedge eboli_seam_tb.dut.clk) begin
    if (eboli_seam_tb.dut.rst && !was_reset) begin
      request_at_reset = eboli_seam_tb.dut.commit_req;
      case ({eboli_seam_tb.dut.commit_req, eboli_seam_tb.dut.commit_ack, eboli_seam_tb.dut.u_reg.commit_seen})
        3'b100:  count("request_not_taken");
        3'b110:  count("acknowledged_not_seen");
        3'b111:  count("seen_request_high");
        3'b011:  count("request_low_acknowledge_high");
        3'b010:  count("request_low_acknowledge_high");
        3'b001:  count("closing");
        3'b000:  count("no_commit");
        default: count("other");
      endcase
    end
    if (!eboli_seam_tb.dut.rst && was_reset && eboli_seam_tb.dut.commit_req && !request_at_reset) begin
      count("request_rose_in_reset");
    end
    was_reset = eboli_seam_tb.dut.rst;
  end

  final begin
    foreach (counts[name]) $display("COMMIT_ORDER %s %0d", name, counts[name]);
  end

endmodule
