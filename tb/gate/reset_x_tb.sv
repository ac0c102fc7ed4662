// Four-state reset bench: from an all-x start, checks the control outputs and credits of a final netlist after reset.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;        // the shortest low time that the interface allows
  localparam int WINDOW = 300;            // cycles watched after rst_n rises
  localparam int REPORTED = 4;            // findings printed for each rule

  // CLOCK AND RESET
  // The clock runs from the first edge and rst_n is low from time zero, so
  // every register starts at x.
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #0.416 clk = 1'b1;
    #0.417 clk = 1'b0;
  end

  // DESIGN
`ifdef LEVEL_HIGHWORTH_L1
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid",
                                        "fab_req_valid", "fab_fill_credit"};
  logic req0_ready;
  logic req1_ready;
  logic rsp0_valid;
  logic rsp1_valid;
  logic fab_req_valid;
  logic fab_fill_credit;
  logic [OUTPUTS-1:0] control;

  assign control = {fab_fill_credit, fab_req_valid, rsp1_valid, rsp0_valid, req1_ready, req0_ready};

  // The fabric takes requests, and the coalescer offers none.
  highworth_l1 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .req0_valid(1'b0),
    .req0_ready(req0_ready),
    .req0_opcode(3'd0),
    .req0_scope(2'd0),
    .req0_addr(48'd0),
    .req0_tag(8'd0),
    .req0_data(512'd0),
    .req0_mask(64'd0),
    .req1_valid(1'b0),
    .req1_ready(req1_ready),
    .req1_opcode(3'd0),
    .req1_scope(2'd0),
    .req1_addr(48'd0),
    .req1_tag(8'd0),
    .req1_data(512'd0),
    .req1_mask(64'd0),
    .rsp0_valid(rsp0_valid),
    .rsp0_tag(),
    .rsp0_status(),
    .rsp0_data(),
    .rsp1_valid(rsp1_valid),
    .rsp1_tag(),
    .rsp1_status(),
    .rsp1_data(),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(1'b1),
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
    .fab_fill_credit(fab_fill_credit)
  );
`else
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"req_credit", "fill_credit", "rsp_valid", "fab_valid",
                                        "acq_done", "init_done", "ecc_single", "ecc_double"};
  logic req_credit;
  logic fill_credit;
  logic rsp_valid;
  logic fab_valid;
  logic acq_done;
  logic init_done;
  logic ecc_single;
  logic ecc_double;
  logic [OUTPUTS-1:0] control;

  assign control = {ecc_double, ecc_single, init_done, acq_done, fab_valid, rsp_valid, fill_credit, req_credit};

  // The top offers no access and no fill, and returns no credit.
  l1_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'd0),
    .scan_out(),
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
    .req_credit(req_credit),
    .fill_valid(1'b0),
    .fill_entry(5'd0),
    .fill_error(1'b0),
    .fill_data(512'd0),
    .fill_credit(fill_credit),
    .rsp_valid(rsp_valid),
    .rsp_port(),
    .rsp_tag(),
    .rsp_status(),
    .rsp_data(),
    .rsp_credit(1'b0),
    .fab_valid(fab_valid),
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
    .acq_done(acq_done),
    .init_done(init_done),
    .ecc_single(ecc_single),
    .ecc_double(ecc_double),
    .inject_enable(1'b0),
    .inject_two(1'b0),
    .inject_set(6'd0),
    .inject_ways(4'd0),
    .inject_bit_a(6'd0),
    .inject_bit_b(6'd0)
  );
`endif

  // FINDINGS
  int findings [string];

  function automatic void finding(string rule, string text);
    if (!findings.exists(rule)) begin
      findings[rule] = 0;
    end
    findings[rule]++;
    if (findings[rule] <= REPORTED) begin
      $display("%s: %s", rule, text);
    end
  endfunction

  // CREDIT COUNTERS
  // The check writes registers.svh from the register record: one call of
  // counter() for each credit counter, with its bits read from the flops.
  function automatic void counter(string name, logic [7:0] value, int expected, string moment);
    if (value !== 8'(expected)) begin
      finding("counters", $sformatf("%s is %b %s, reset value %0d", name, value, moment, expected));
    end
  endfunction

  function automatic void check_counters(string moment);
`include "registers.svh"
  endfunction

  // RUN
  int ready_cycle;
  int credit_pulses;
  int credit_first;
  int credit_last;

  initial begin
    ready_cycle = -1;
    credit_pulses = 0;
    credit_first = -1;
    credit_last = -1;

    // While rst_n is low only the top closes its ports, and at once.
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
`ifdef LEVEL_HIGHWORTH_L1
      for (int index = 0; index < OUTPUTS; index++) begin
        if (control[index] !== 1'b0) begin
          finding("closed", $sformatf("%s is %b in reset cycle %0d", NAMES[index], control[index], cycle));
        end
      end
`endif
    end
    check_counters("at the end of reset");
    rst_n = 1'b1;

    // After reset every control output is known. No request is offered, so
    // nothing is answered or sent to the fabric, and the bank returns no
    // credit for the entries that reset emptied.
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          finding("unknown", $sformatf("%s is %b in cycle %0d after reset", NAMES[index], control[index], cycle));
        end
      end
`ifdef LEVEL_HIGHWORTH_L1
      if (rsp0_valid !== 1'b0 || rsp1_valid !== 1'b0 || fab_req_valid !== 1'b0) begin
        finding("idle", $sformatf("rsp0_valid %b, rsp1_valid %b, fab_req_valid %b in cycle %0d",
                                  rsp0_valid, rsp1_valid, fab_req_valid, cycle));
      end
      if (req0_ready === 1'b1 && req1_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      if (ready_cycle >= 0 && (req0_ready !== 1'b1 || req1_ready !== 1'b1)) begin
        finding("ready", $sformatf("ready fell in cycle %0d after rising in cycle %0d", cycle, ready_cycle));
      end
      if (fab_fill_credit === 1'b1) begin
        credit_pulses++;
        credit_first = (credit_first < 0) ? cycle : credit_first;
        credit_last = cycle;
      end
`else
      if (rsp_valid !== 1'b0 || fab_valid !== 1'b0 || acq_done !== 1'b0) begin
        finding("idle", $sformatf("rsp_valid %b, fab_valid %b, acq_done %b in cycle %0d",
                                  rsp_valid, fab_valid, acq_done, cycle));
      end
      if (req_credit !== 1'b0 || fill_credit !== 1'b0) begin
        finding("credits", $sformatf("req_credit %b, fill_credit %b in cycle %0d", req_credit, fill_credit, cycle));
      end
      if (init_done === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      if (ready_cycle >= 0 && init_done !== 1'b1) begin
        finding("ready", $sformatf("init_done fell in cycle %0d after rising in cycle %0d", cycle, ready_cycle));
      end
`endif
    end
    check_counters($sformatf("%0d cycles after reset", WINDOW));

    // The tag initialisation ends, and the top then returns its eight fill
    // credits, one each cycle.
    if (ready_cycle < 0) begin
      finding("ready", $sformatf("not ready within %0d cycles of reset", WINDOW));
    end
`ifdef LEVEL_HIGHWORTH_L1
    if (credit_pulses != 8 || credit_last - credit_first != 7) begin
      finding("credits", $sformatf("%0d fab_fill_credit pulses from cycle %0d to %0d, expected 8 in a row",
                                   credit_pulses, credit_first, credit_last));
    end
    $display("ready in cycle %0d after reset, fill credits in cycles %0d to %0d", ready_cycle, credit_first, credit_last);
`else
    $display("init_done in cycle %0d after reset", ready_cycle);
`endif

    foreach (findings[rule]) begin
      $display("RESULT %s fail %0d findings", rule, findings[rule]);
    end
    $display("RESULT all %s", findings.size() == 0 ? "pass" : "fail");
    $finish;
  end

endmodule
