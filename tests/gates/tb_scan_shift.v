`timescale 1ns/1ps

module tb_scan_shift;

  localparam CHAINS = 12;
  localparam DEPTH = 8192;       // shift cycles kept per chain
  localparam HALF_PERIOD = 5.0;  // 100 MHz shift clock

  // CLOCKS AND PORTS
  // Both clocks toggle together in shift, and both resets stay released: the scan flops take SI whatever
  // their synchronous resets do, and scan_en holds every clock gate open.
  reg clk;
  reg fabric_clk;
  reg rst_n;
  reg fabric_rst_n;
  reg scan_en;
  reg [11:0] scan_in;
  wire [11:0] scan_out;

  yawl_srsce dut (
    .clk(clk),
    .fabric_clk(fabric_clk),
    .rst_n(rst_n),
    .fabric_rst_n(fabric_rst_n),
    .srs_tvalid(1'b0),
    .srs_tready(),
    .srs_tdata(32'd0),
    .srs_tuser(1'b0),
    .srs_tlast(1'b0),
    .st6_tvalid(1'b0),
    .st6_tready(),
    .st6_tdata(64'd0),
    .st6_tkeep(8'd0),
    .st6_tlast(1'b0),
    .wgt_valid(),
    .wgt_ready(1'b0),
    .wgt_data(),
    .wgt_exponent(),
    .wgt_subband(),
    .wgt_antenna(),
    .wgt_last(),
    .axil_awaddr(12'd0),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_bresp(),
    .axil_araddr(12'd0),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .axil_rdata(),
    .axil_rresp(),
    .irq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED CHAINS
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  reg [31:0] pattern [0:CHAINS-1];
  reg sent [0:CHAINS*DEPTH-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer cycles;
  integer longest;
  integer shortest;
  integer failed;
  integer cycle;
  integer chain;
  integer value;
  reg expected;
  reg [8*16-1:0] name;

  function [31:0] next_pattern(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_pattern = value ^ (value << 5);
    end
  endfunction

  initial begin
    clk = 1'b0;
    fabric_clk = 1'b0;
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = 12'd0;
    failed = 0;
    longest = 0;
    shortest = DEPTH;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
      pattern[chain] = 32'h1357_9BDF ^ (chain * 32'h9E37_79B9);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // every chain sees at least its own length of compared bits
    cycles = 2 * longest + 64;
    if (cycles > DEPTH || shortest < 1) begin
      $display("SCAN FAIL chain lengths %0d to %0d are outside the bench's range", shortest, longest);
      $finish;
    end

    // SHIFT
    // Outputs are compared and new bits applied at the falling edge, half a period from either capture.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain * DEPTH + cycle - length[chain]] ^ (invert[chain] != 0);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        pattern[chain] = next_pattern(pattern[chain]);
        sent[chain * DEPTH + cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      fabric_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      fabric_clk = 1'b0;
    end

    // RESULT
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d  length %5d  %s  %5d bits compared  %5d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "upright  ", compared[chain], mismatches[chain]);
      if (first_mismatch[chain] >= 0)
        $display("          first mismatch after %0d shift cycles", first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain])
        failed = failed + 1;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d to %0d flops, %0d shift cycles", CHAINS, shortest, longest, cycles);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
