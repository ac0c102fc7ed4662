// Scan shift bench: flushes a pattern through every chain of a final netlist and checks each scan output.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_HIGHWORTH_L1
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam int GAP = 8;                 // zeros between the fill and the first walking one
  localparam int SPACING = 3;             // walking ones of neighbouring chains stand apart
  localparam int REPORTED = 4;            // mismatches printed for each chain

  // CLOCK AND TEST PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift runs at 100 MHz.
  always #5 clk = !clk;

  // DESIGN
`ifdef LEVEL_HIGHWORTH_L1
  highworth_l1 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(1'b0),
    .req0_ready(),
    .req0_opcode(3'd0),
    .req0_scope(2'd0),
    .req0_addr(48'd0),
    .req0_tag(8'd0),
    .req0_data(512'd0),
    .req0_mask(64'd0),
    .req1_valid(1'b0),
    .req1_ready(),
    .req1_opcode(3'd0),
    .req1_scope(2'd0),
    .req1_addr(48'd0),
    .req1_tag(8'd0),
    .req1_data(512'd0),
    .req1_mask(64'd0),
    .rsp0_valid(),
    .rsp0_tag(),
    .rsp0_status(),
    .rsp0_data(),
    .rsp1_valid(),
    .rsp1_tag(),
    .rsp1_status(),
    .rsp1_data(),
    .fab_req_valid(),
    .fab_req_ready(1'b0),
    .fab_req_opcode(),
    .fab_req_scope(),
    .fab_req_id(),
    .fab_req_addr(),
    .fab_req_data(),
    .fab_req_mask(),
    .fab_fill_valid(1'b0),
    .fab_fill_id(8'd0),
    .fab_fill_error(1'b0),
    .fab_fill_data(512'd0),
    .fab_fill_credit()
  );
`else
  l1_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_op(2'd0),
    .req_port(1'b0),
    .req_tag(8'd0),
    .req_scope(2'd0),
    .req_line(32'd0),
    .req_set(6'd0),
    .req_sector(1'b0),
    .req_data(512'd0),
    .req_mask(64'd0),
    .req_credit(),
    .fill_valid(1'b0),
    .fill_entry(5'd0),
    .fill_error(1'b0),
    .fill_data(512'd0),
    .fill_credit(),
    .rsp_valid(),
    .rsp_port(),
    .rsp_tag(),
    .rsp_status(),
    .rsp_data(),
    .rsp_credit(1'b0),
    .fab_valid(),
    .fab_op(),
    .fab_scope(),
    .fab_entry(),
    .fab_line(),
    .fab_set(),
    .fab_sector(),
    .fab_data(),
    .fab_mask(),
    .fab_credit(1'b0),
    .fab_ack(1'b0),
    .acq_done(),
    .init_done(),
    .ecc_single(),
    .ecc_double(),
    .inject_enable(1'b0),
    .inject_two(1'b0),
    .inject_set(6'd0),
    .inject_ways(4'd0),
    .inject_bit_a(6'd0),
    .inject_bit_b(6'd0)
  );
`endif

  // PATTERN
  // Each chain first gets alternating bits for the length of the longest
  // chain, then zeros with a single one. The alternating bits fill the chain
  // and show its polarity, and the one gives its exact length.
  int length [CHAINS];
  int longest;
  int cycles;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < longest) begin
      return 1'((cycle + chain) % 2);
    end
    return 1'(cycle == longest + GAP + SPACING * chain);
  endfunction

  // SHIFT AND COMPARE
  // The scan input changes at the falling edge, and the scan output is read
  // at the same falling edge before the input changes. A chain of length L
  // then shows at cycle m the bit given at cycle m - L.
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int one_seen [CHAINS];
  int zero_run [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("RESULT chain%0d fail no length given", chain);
        $fatal(1, "chain %0d has no length", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      one_seen[chain] = -1;
      zero_run[chain] = 0;
    end
    cycles = 2 * longest + GAP + SPACING * CHAINS + 2;
    $display("scan shift: %0d chains, longest %0d, %0d cycles", CHAINS, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic seen;
        seen = scan_out[chain];
        expected = pattern(chain, cycle - length[chain]);
        // The walking one is the first one behind a run of zeros longer
        // than any in the alternating bits.
        if (cycle > longest && one_seen[chain] < 0) begin
          if (seen === 1'b1 && zero_run[chain] >= GAP - 1) begin
            one_seen[chain] = cycle - (longest + GAP + SPACING * chain);
          end
          zero_run[chain] = (seen === 1'b0) ? zero_run[chain] + 1 : 0;
        end
        if (cycle >= length[chain] && seen !== expected) begin
          mismatches[chain]++;
          if (seen !== 1'b0 && seen !== 1'b1) begin
            unknown[chain]++;
          end
          if (mismatches[chain] <= REPORTED) begin
            $display("chain%0d: cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("RESULT chain%0d %s length %0d, walking one after %0d cycles, %0d mismatches (%0d unknown)",
               chain, mismatches[chain] == 0 && one_seen[chain] == length[chain] ? "pass" : "fail",
               length[chain], one_seen[chain], mismatches[chain], unknown[chain]);
    end
    $finish;
  end

endmodule
