`timescale 1ns/1ps

module l1_fabric
  import l1_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [1:0]   fab_req_opcode,
  input  logic [1:0]   fab_req_scope,
  input  logic [7:0]   fab_req_id,
  input  logic [47:6]  fab_req_addr,
  input  logic [511:0] fab_req_data,
  input  logic [63:0]  fab_req_mask,

  output logic         fab_fill_valid,
  output logic [7:0]   fab_fill_id,
  output logic         fab_fill_error,
  output logic [511:0] fab_fill_data,
  input  logic         fab_fill_credit
);

  // SETTINGS, WRITTEN BY THE TEST
  int ready_percent = 100;
  bit hold_fills = 1'b0;
  int latency_min = 2;
  int latency_max = 24;
  int error_percent = 0;
  logic [63:0] random_state = 64'h5DEE_CE66_D1CE_4E5B;

  // STATE
  logic [511:0] memory [logic [41:0]];
  bit error_next [logic [41:0]];        // next read of the sector is answered with an error
  fill_t pending [$];
  bit entry_busy [8][32];
  int credits = 0;
  int credit_pulses = 0;
  longint cycle = 0;
  int errors = 0;

  // LOGS, READ AND EMPTIED BY THE TESTBENCH
  transfer_t accepted [$];
  fill_t delivered [$];
  int reads_accepted = 0;
  int writes_accepted = 0;
  int fills_sent = 0;

  // PREVIOUS CYCLE, FOR THE HOLD RULE
  bit last_stalled = 1'b0;
  transfer_t last_offer;

  initial begin
    fab_req_ready = 1'b0;
    fab_fill_valid = 1'b0;
    fab_fill_id = '0;
    fab_fill_error = 1'b0;
    fab_fill_data = '0;
    for (int bank = 0; bank < 8; bank++)
      for (int entry = 0; entry < 32; entry++)
        entry_busy[bank][entry] = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d fabric: %s", $realtime, cycle, message);
  endfunction

  // MEMORY
  // Written with an if, because Verilator 5.046 returned zero for this
  // selection when it was a conditional operator.
  function automatic logic [511:0] read_sector(logic [41:0] sector);
    if (memory.exists(sector))
      return memory[sector];
    return initial_sector(sector);
  endfunction

  function automatic void write_sector(logic [41:0] sector, logic [511:0] data, logic [63:0] mask);
    memory[sector] = merge(read_sector(sector), data, mask);
  endfunction

  function automatic void set_error(logic [41:0] sector);
    error_next[sector] = 1'b1;
  endfunction

  function automatic int pending_reads(logic [41:0] sector);
    int count = 0;
    foreach (pending[index])
      if (pending[index].sector == sector)
        count++;
    return count;
  endfunction

  function automatic int pending_in_bank(int bank);
    int count = 0;
    foreach (pending[index])
      if (pending[index].id[7:5] == 3'(bank))
        count++;
    return count;
  endfunction

  function automatic void drop_all();
    pending.delete();
    credits = 0;
    last_stalled = 1'b0;
    for (int bank = 0; bank < 8; bank++)
      for (int entry = 0; entry < 32; entry++)
        entry_busy[bank][entry] = 1'b0;
  endfunction

  // RESET
  // The fabric zeroes its credits and forgets every read at once, because a
  // fill that arrived after reset would land on a reused id.
  always @(negedge rst_n) begin
    drop_all();
    fab_fill_valid = 1'b0;
    fab_req_ready = 1'b0;
  end

  // SAMPLING
  always @(posedge clk) begin
    transfer_t offer;
    cycle++;
    if (!rst_n) begin
      drop_all();
      if (fab_req_valid !== 1'b0)
        fail("fab_req_valid is not low during reset");
      if (fab_fill_credit !== 1'b0)
        fail("fab_fill_credit is not low during reset");
    end else begin
      offer.opcode = fab_req_opcode;
      offer.scope = fab_req_scope;
      offer.id = fab_req_id;
      offer.sector = fab_req_addr;
      offer.data = fab_req_data;
      offer.mask = fab_req_mask;
      offer.cycle = cycle;

      // Credits
      if (fab_fill_credit === 1'b1) begin
        credits++;
        credit_pulses++;
        if (credits > FILL_SLOTS)
          fail($sformatf("cache returned credit %0d, more than its %0d fill slots", credits, FILL_SLOTS));
      end else if (fab_fill_credit !== 1'b0) begin
        fail("fab_fill_credit is unknown");
      end

      // Hold rule
      if (last_stalled) begin
        if (fab_req_valid !== 1'b1)
          fail($sformatf("fab_req_valid fell before the request was accepted (id %h sector %h)",
                         last_offer.id, last_offer.sector));
        else if (offer.opcode !== last_offer.opcode || offer.scope !== last_offer.scope || offer.id !== last_offer.id
                 || offer.sector !== last_offer.sector || offer.data !== last_offer.data
                 || offer.mask !== last_offer.mask)
          fail($sformatf("fabric request changed before acceptance (id %h sector %h)", last_offer.id, last_offer.sector));
      end
      if (fab_req_valid !== 1'b0 && fab_req_valid !== 1'b1)
        fail("fab_req_valid is unknown");
      last_stalled = fab_req_valid === 1'b1 && fab_req_ready !== 1'b1;
      last_offer = offer;

      // Accepted request
      if (fab_req_valid === 1'b1 && fab_req_ready === 1'b1)
        accept(offer);
    end
  end

  function automatic void accept(transfer_t offer);
    fill_t fill;
    int bank;
    int entry;
    bank = int'(offer.id[7:5]);
    entry = int'(offer.id[4:0]);
    if (offer.id[7:5] !== offer.sector[3:1])
      fail($sformatf("fabric request id %h names bank %0d for sector %h of bank %0d", offer.id, offer.id[7:5],
                     offer.sector, offer.sector[3:1]));
    case (offer.opcode)
      FABRIC_READ: begin
        reads_accepted++;
        if (offer.data !== '0 || offer.mask !== '0)
          fail($sformatf("fabric read id %h carries data or mask", offer.id));
        if (entry_busy[bank][entry])
          fail($sformatf("fabric read id %h reuses a fill-tracker entry whose fill is still due", offer.id));
        entry_busy[bank][entry] = 1'b1;
        fill.id = offer.id;
        fill.sector = offer.sector;
        fill.data = read_sector(offer.sector);
        fill.error = 1'b0;
        if (error_next.exists(offer.sector)) begin
          fill.error = 1'b1;
          error_next.delete(offer.sector);
        end else if (error_percent > 0 && random_below(random_state, 100) < error_percent) begin
          fill.error = 1'b1;
        end
        if (fill.error)
          fill.data = ~fill.data;
        fill.ready_cycle = cycle + latency_min + random_below(random_state, latency_max - latency_min + 1);
        pending.push_back(fill);
      end
      FABRIC_WRITE: begin
        writes_accepted++;
        if (offer.id[4:0] !== 5'd0)
          fail($sformatf("fabric write id %h has a nonzero entry field", offer.id));
        write_sector(offer.sector, offer.data, offer.mask);
      end
      default: fail($sformatf("fabric request with opcode %0d", offer.opcode));
    endcase
    accepted.push_back(offer);
  endfunction

  // FILLS AND READY
  // Both are driven at the falling edge so that the cache samples settled values.
  always @(negedge clk) begin
    fill_t fill;
    int choice;
    int eligible [$];
    fab_fill_valid = 1'b0;
    fab_fill_error = 1'b0;
    eligible.delete();
    if (rst_n === 1'b1) begin
      fab_req_ready = random_below(random_state, 100) < ready_percent;
      if (!hold_fills && credits > 0) begin
        foreach (pending[index])
          if (pending[index].ready_cycle <= cycle)
            eligible.push_back(index);
        if (eligible.size() > 0) begin
          choice = eligible[random_below(random_state, eligible.size())];
          fill = pending[choice];
          pending.delete(choice);
          credits--;
          fills_sent++;
          entry_busy[fill.id[7:5]][fill.id[4:0]] = 1'b0;
          fab_fill_valid = 1'b1;
          fab_fill_id = fill.id;
          fab_fill_error = fill.error;
          fab_fill_data = fill.data;
          fill.ready_cycle = cycle;
          delivered.push_back(fill);
        end
      end
    end else begin
      fab_req_ready = 1'b0;
    end
  end

endmodule
