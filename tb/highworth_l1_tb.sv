`timescale 1ns/1ps

module highworth_l1_tb;
  import l1_bench_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 0.833;
  real low_ns = 0.416;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // REQUEST AND RESPONSE PORTS
  logic req_valid [2] = '{1'b0, 1'b0};
  logic req_ready [2];
  logic [2:0] req_opcode [2] = '{3'd0, 3'd0};
  logic [1:0] req_scope [2] = '{2'd0, 2'd0};
  logic [47:0] req_addr [2] = '{48'd0, 48'd0};
  logic [7:0] req_tag [2] = '{8'd0, 8'd0};
  logic [511:0] req_data [2] = '{512'd0, 512'd0};
  logic [63:0] req_mask [2] = '{64'd0, 64'd0};
  logic rsp_valid [2];
  logic [7:0] rsp_tag [2];
  logic [1:0] rsp_status [2];
  logic [511:0] rsp_data [2];

  // FABRIC PORTS
  logic fab_req_valid;
  logic fab_req_ready;
  logic [1:0] fab_req_opcode;
  logic [1:0] fab_req_scope;
  logic [7:0] fab_req_id;
  logic [47:6] fab_req_addr;
  logic [511:0] fab_req_data;
  logic [63:0] fab_req_mask;
  logic fab_fill_valid;
  logic [7:0] fab_fill_id;
  logic fab_fill_error;
  logic [511:0] fab_fill_data;
  logic fab_fill_credit;

  highworth_l1 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_opcode(req_opcode[0]),
    .req0_scope(req_scope[0]),
    .req0_addr(req_addr[0]),
    .req0_tag(req_tag[0]),
    .req0_data(req_data[0]),
    .req0_mask(req_mask[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_opcode(req_opcode[1]),
    .req1_scope(req_scope[1]),
    .req1_addr(req_addr[1]),
    .req1_tag(req_tag[1]),
    .req1_data(req_data[1]),
    .req1_mask(req_mask[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_status(rsp_status[0]),
    .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_status(rsp_status[1]),
    .rsp1_data(rsp_data[1]),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_opcode(fab_req_opcode),
    .fab_req_scope(fab_req_scope),
    .fab_req_id(fab_req_id),
    .fab_req_addr(fab_req_addr),
    .fab_req_data(fab_req_data),
    .fab_req_mask(fab_req_mask),
    .fab_fill_valid(fab_fill_valid),
    .fab_fill_id(fab_fill_id),
    .fab_fill_error(fab_fill_error),
    .fab_fill_data(fab_fill_data),
    .fab_fill_credit(fab_fill_credit)
  );

  l1_fabric fabric (
    .clk(clk),
    .rst_n(rst_n),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_opcode(fab_req_opcode),
    .fab_req_scope(fab_req_scope),
    .fab_req_id(fab_req_id),
    .fab_req_addr(fab_req_addr),
    .fab_req_data(fab_req_data),
    .fab_req_mask(fab_req_mask),
    .fab_fill_valid(fab_fill_valid),
    .fab_fill_id(fab_fill_id),
    .fab_fill_error(fab_fill_error),
    .fab_fill_data(fab_fill_data),
    .fab_fill_credit(fab_fill_credit)
  );

  // RUN STATE
  string test_name = "model";
  int seed = 1;
  logic [63:0] random_state = 64'h0;
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  int error_count = 0;
  bit check_history = 1'b1;
  bit verbose = 1'b0;
  bit lockstep = 1'b0;
  bit injection_used = 1'b0;
  bit reset_seen = 1'b0;
  int tag_epoch = 0;
  int serial_count = 0;

  // DRIVERS
  request_t port_queue [2][$];
  request_t current [2];
  bit presenting [2] = '{1'b0, 1'b0};
  longint offer_cycle [2] = '{0, 0};
  int next_tag [2] = '{0, 0};

  // SAMPLED AT THE LAST RISING EDGE
  bit sample_accept [2] = '{1'b0, 1'b0};
  bit sample_ready [2] = '{1'b0, 1'b0};
  bit sample_response [2] = '{1'b0, 1'b0};
  logic [7:0] sample_tag [2];
  logic [1:0] sample_status [2];
  logic [511:0] sample_data [2];
  bit sample_in_reset = 1'b1;

  // OUTSTANDING REQUESTS
  outstanding_t inflight [2][256];
  bit busy [2][256];
  int busy_count [2] = '{0, 0};
  bit answered [int];
  bit accepted_serial [int];

  // STORE HISTORY, PER SECTOR
  logic [511:0] history_base [logic [41:0]];
  int history_count [logic [41:0]];
  logic [511:0] version_value [logic [57:0]];
  int version_port [logic [57:0]];
  longint version_offer [logic [57:0]];
  longint version_accept [logic [57:0]];
  longint version_answer [logic [57:0]];

  // ERROR BEATS NOT YET RETURNED
  logic [41:0] error_sector [$];
  logic [511:0] error_data [$];

  // CONFIGURATION REGISTERS AS THE BENCH EXPECTS THEM
  logic [63:0] inject_register = '0;
  logic [63:0] inject_before = '0;
  logic [63:0] inject_pending_value = '0;
  bit inject_pending = 1'b0;
  longint inject_answer_cycle = -1;
  bit ecc_count_known = 1'b1;
  logic [63:0] ecc_count_value = '0;

  // BARRIERS
  bit barrier [2] = '{1'b0, 1'b0};
  longint barrier_cycle [2];
  logic [7:0] barrier_tag [2];

  // MEASUREMENTS
  longint latency_of [int];
  longint ready_rise_cycle [2] = '{0, 0};
  longint first_accept_cycle [2] = '{0, 0};
  string context_note = "";
  logic [1:0] last_status [2];
  logic [511:0] last_data [2];
  longint release_cycle = 0;
  longint window_from = -1;
  longint window_to = -1;
  int window_responses = 0;
  real window_from_ns = 0.0;
  real window_to_ns = 0.0;
  int step_reads = 0;
  int step_writes = 0;

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (context_note != "")
      $display("ERROR %0.3f ns cycle %0d (%s): %s", $realtime, cycle, context_note, message);
    else
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (error_count + fabric.errors >= 40) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe(int port, request_t request);
    return $sformatf("port %0d tag %02h opcode %0d scope %0d addr %012h mask %016h", port, request.tag,
                     request.opcode, request.scope, request.addr, request.mask);
  endfunction

  function automatic string first_difference(logic [511:0] expected, logic [511:0] seen);
    for (int word = 0; word < 16; word++)
      if (expected[32*word +: 32] !== seen[32*word +: 32])
        return $sformatf("first differing word %0d: expected %08h seen %08h", word, expected[32*word +: 32],
                         seen[32*word +: 32]);
    return "no difference";
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  // SAMPLING
  always @(posedge clk) begin
    cycle++;
    sample_in_reset = rst_n !== 1'b1;
    for (int port = 0; port < 2; port++) begin
      sample_ready[port] = req_ready[port] === 1'b1;
      sample_accept[port] = req_valid[port] === 1'b1 && req_ready[port] === 1'b1;
      sample_response[port] = rsp_valid[port] === 1'b1;
      sample_tag[port] = rsp_tag[port];
      sample_status[port] = rsp_status[port];
      sample_data[port] = rsp_data[port];
      if (!sample_in_reset && sample_ready[port] && ready_rise_cycle[port] == 0)
        ready_rise_cycle[port] = cycle;
      if (!sample_in_reset && sample_accept[port] && first_accept_cycle[port] == 0)
        first_accept_cycle[port] = cycle;
      if (sample_in_reset) begin
        if (req_ready[port] !== 1'b0)
          fail($sformatf("req%0d_ready is not low during reset", port));
        if (rsp_valid[port] !== 1'b0)
          fail($sformatf("rsp%0d_valid is not low during reset", port));
      end else if (reset_seen) begin
        if (req_ready[port] !== 1'b0 && req_ready[port] !== 1'b1)
          fail($sformatf("req%0d_ready is unknown", port));
        if (rsp_valid[port] !== 1'b0 && rsp_valid[port] !== 1'b1)
          fail($sformatf("rsp%0d_valid is unknown", port));
      end
    end
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // CHECKING AND DRIVING
  // Everything sampled at the rising edge is judged at the falling edge, when
  // the fabric model has logged its own transfers of the same edge.
  always @(negedge clk) begin
    if (!sample_in_reset && reset_seen) begin
      for (int port = 0; port < 2; port++)
        if (sample_accept[port])
          take_request(port);
      absorb_fabric();
      for (int port = 0; port < 2; port++)
        if (sample_response[port])
          take_response(port);
      check_barriers();
      if (cycle == window_from)
        window_from_ns = $realtime;
      if (cycle == window_to)
        window_to_ns = $realtime;
    end
    drive();
  end

  // NATURAL OUTCOME
  function automatic bit config_address_valid(logic [47:0] addr);
    return addr[47:8] == '0 && (addr[7:0] == 8'h00 || addr[7:0] == 8'h08 || addr[7:0] == 8'h10);
  endfunction

  function automatic logic [1:0] natural_status(int port, request_t request);
    if (request.opcode > CONFIG_WRITE)
      return REQUEST_ERROR;
    if (request.opcode == ACQUIRE && request.scope == 2'd3)
      return REQUEST_ERROR;
    if (request.opcode == CONFIG_READ || request.opcode == CONFIG_WRITE)
      if (port != 0 || !config_address_valid(request.addr))
        return REQUEST_ERROR;
    return OK;
  endfunction

  // REQUESTS
  function automatic request_t make(logic [2:0] opcode, logic [1:0] scope, logic [47:0] addr,
                                    logic [511:0] data, logic [63:0] mask);
    request_t request;
    request.opcode = opcode;
    request.scope = scope;
    request.addr = addr;
    request.tag = '0;
    request.data = data;
    request.mask = mask;
    request.expect_mode = EXPECT_MEMORY;
    request.expect_status = OK;
    request.expect_data = '0;
    request.check_data = 1'b0;
    request.ecc_rules = 1'b0;
    request.gap = 0;
    request.serial = 0;
    return request;
  endfunction

  function automatic int send(int port, request_t request);
    serial_count++;
    request.serial = serial_count;
    port_queue[port].push_back(request);
    return serial_count;
  endfunction

  function automatic int load(int port, logic [47:0] addr, int gap = 0);
    request_t request = make(LOAD, WORKGROUP, addr, '0, '0);
    request.gap = gap;
    return send(port, request);
  endfunction

  function automatic int load_scope(int port, logic [47:0] addr, logic [1:0] scope);
    return send(port, make(LOAD, scope, addr, '0, '0));
  endfunction

  function automatic int load_exact(int port, logic [47:0] addr, logic [511:0] data);
    request_t request = make(LOAD, WORKGROUP, addr, '0, '0);
    request.expect_mode = EXPECT_EXACT;
    request.expect_status = OK;
    request.expect_data = data;
    request.check_data = 1'b1;
    return send(port, request);
  endfunction

  function automatic int store(int port, logic [47:0] addr, logic [511:0] data, logic [63:0] mask,
                               logic [1:0] scope = WORKGROUP, int gap = 0);
    request_t request = make(STORE, scope, addr, data, mask);
    request.gap = gap;
    return send(port, request);
  endfunction

  function automatic int acquire(int port, logic [1:0] scope);
    return send(port, make(ACQUIRE, scope, '0, '0, '0));
  endfunction

  function automatic int config_read(int port, logic [47:0] addr);
    return send(port, make(CONFIG_READ, WORKGROUP, addr, '0, '0));
  endfunction

  function automatic int config_write(int port, logic [47:0] addr, logic [63:0] value);
    return send(port, make(CONFIG_WRITE, WORKGROUP, addr, {448'd0, value}, '0));
  endfunction

  function automatic int free_tag(int port);
    int base = tag_epoch % 2 == 1 ? 128 : 0;
    for (int step = 0; step < 128; step++) begin
      int tag = base + ((next_tag[port] + step) % 128);
      if (!busy[port][tag]) begin
        next_tag[port] = (next_tag[port] + step + 1) % 128;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void drive();
    bit pair_ready = !presenting[0] && !presenting[1] && port_queue[0].size() > 0 && port_queue[1].size() > 0;
    for (int port = 0; port < 2; port++) begin
      if (rst_n !== 1'b1) begin
        req_valid[port] = 1'b0;
        presenting[port] = 1'b0;
      end else if (!presenting[port]) begin
        req_valid[port] = 1'b0;
        if (lockstep && !pair_ready) begin
          // Pairs are offered together, as a coalescer that splits one line would.
        end else if (port_queue[port].size() > 0) begin
          if (port_queue[port][0].gap > 0) begin
            port_queue[port][0].gap--;
          end else begin
            int tag = free_tag(port);
            if (tag >= 0) begin
              current[port] = port_queue[port].pop_front();
              current[port].tag = 8'(tag);
              presenting[port] = 1'b1;
              offer_cycle[port] = cycle + 1;
              req_valid[port] = 1'b1;
              req_opcode[port] = current[port].opcode;
              req_scope[port] = current[port].scope;
              req_addr[port] = current[port].addr;
              req_tag[port] = current[port].tag;
              req_data[port] = current[port].data;
              req_mask[port] = current[port].mask;
            end
          end
        end
      end
    end
  endfunction

  // ACCEPTANCE
  function automatic void take_request(int port);
    outstanding_t entry;
    int tag;
    if (!presenting[port]) begin
      fail($sformatf("port %0d accepted a request while none was offered", port));
      return;
    end
    tag = int'(current[port].tag);
    entry.request = current[port];
    entry.offer_cycle = offer_cycle[port];
    entry.accept_cycle = cycle;
    entry.write_seen = 1'b0;
    entry.write_cycle = 0;
    entry.version = 0;
    if (entry.request.opcode == STORE)
      entry.version = add_version(port, entry);
    if (entry.request.opcode == ACQUIRE && (entry.request.scope == AGENT || entry.request.scope == SYSTEM)) begin
      barrier[port] = 1'b1;
      barrier_cycle[port] = cycle;
      barrier_tag[port] = current[port].tag;
    end
    if (entry.request.opcode == CONFIG_WRITE && natural_status(port, entry.request) == OK
        && entry.request.addr[7:0] == 8'h10 && entry.request.data[0])
      injection_used = 1'b1;
    if (entry.request.opcode == CONFIG_WRITE && natural_status(port, entry.request) == OK
        && entry.request.addr[7:0] == 8'h10) begin
      inject_pending = 1'b1;
      inject_pending_value = entry.request.data[63:0];
    end
    if (verbose)
      $display("cycle %0d accept %s", cycle, describe(port, entry.request));
    inflight[port][tag] = entry;
    busy[port][tag] = 1'b1;
    busy_count[port]++;
    accepted_serial[entry.request.serial] = 1'b1;
    presenting[port] = 1'b0;
  endfunction

  function automatic logic [57:0] version_key(logic [41:0] sector, int version);
    return {sector, 16'(version)};
  endfunction

  function automatic logic [511:0] version_data(logic [41:0] sector, int version);
    if (version != 0)
      return version_value[version_key(sector, version)];
    if (history_base.exists(sector))
      return history_base[sector];
    return fabric.read_sector(sector);
  endfunction

  function automatic int add_version(int port, outstanding_t entry);
    logic [41:0] sector = sector_of(entry.request.addr);
    logic [57:0] key;
    int version;
    if (!history_count.exists(sector)) begin
      history_base[sector] = fabric.read_sector(sector);
      history_count[sector] = 0;
    end
    version = history_count[sector] + 1;
    key = version_key(sector, version);
    version_value[key] = merge(version_data(sector, version - 1), entry.request.data, entry.request.mask);
    version_port[key] = port;
    version_offer[key] = entry.offer_cycle;
    version_accept[key] = entry.accept_cycle;
    version_answer[key] = 64'h7FFF_FFFF_FFFF_FFFF;
    history_count[sector] = version;
    return version;
  endfunction

  // FABRIC TRANSFERS
  function automatic void absorb_fabric();
    while (fabric.accepted.size() > 0) begin
      transfer_t transfer;
      transfer = fabric.accepted.pop_front();
      if (transfer.opcode == FABRIC_READ) begin
        step_reads++;
        check_read(transfer.sector, transfer.scope, transfer.id);
      end else begin
        step_writes++;
        check_write(transfer.sector, transfer.scope, transfer.id, transfer.data, transfer.mask, transfer.cycle);
      end
    end
    while (fabric.delivered.size() > 0) begin
      fill_t fill;
      fill = fabric.delivered.pop_front();
      if (fill.error) begin
        error_sector.push_back(fill.sector);
        error_data.push_back(fill.data);
      end
    end
  endfunction

  function automatic void check_read(logic [41:0] sector, logic [1:0] scope, logic [7:0] id);
    int loads = 0;
    bit scope_found = 1'b0;
    for (int port = 0; port < 2; port++)
      for (int tag = 0; tag < 256; tag++)
        if (busy[port][tag] && inflight[port][tag].request.opcode == LOAD
            && sector_of(inflight[port][tag].request.addr) == sector) begin
          loads++;
          if (inflight[port][tag].request.scope == scope)
            scope_found = 1'b1;
        end
    if (fabric.pending_reads(sector) > loads)
      fail($sformatf("fabric read id %h of sector %h: %0d reads due against %0d outstanding loads", id, sector,
                     fabric.pending_reads(sector), loads));
    else if (!scope_found)
      fail($sformatf("fabric read id %h of sector %h has scope %0d, which no outstanding load has", id, sector,
                     scope));
  endfunction

  function automatic void check_write(logic [41:0] sector, logic [1:0] scope, logic [7:0] id, logic [511:0] data,
                                      logic [63:0] mask, longint write_cycle);
    int found_port = -1;
    int found_tag = -1;
    for (int port = 0; port < 2; port++)
      for (int tag = 0; tag < 256; tag++)
        if (busy[port][tag] && inflight[port][tag].request.opcode == STORE && !inflight[port][tag].write_seen
            && sector_of(inflight[port][tag].request.addr) == sector && inflight[port][tag].request.mask == mask
            && inflight[port][tag].request.scope == scope && masked_equal(inflight[port][tag].request.data, data, mask))
          if (found_port < 0 || inflight[port][tag].accept_cycle < inflight[found_port][found_tag].accept_cycle) begin
            found_port = port;
            found_tag = tag;
          end
    if (found_port < 0) begin
      fail($sformatf("fabric write id %h sector %h mask %016h scope %0d matches no outstanding store", id, sector,
                     mask, scope));
      return;
    end
    for (int tag = 0; tag < 256; tag++)
      if (busy[found_port][tag] && inflight[found_port][tag].request.opcode == STORE && !inflight[found_port][tag].write_seen
          && sector_of(inflight[found_port][tag].request.addr) == sector
          && inflight[found_port][tag].accept_cycle < inflight[found_port][found_tag].accept_cycle)
        fail($sformatf("fabric write of %s overtook the older store %s on the same sector",
                       describe(found_port, inflight[found_port][found_tag].request),
                       describe(found_port, inflight[found_port][tag].request)));
    inflight[found_port][found_tag].write_seen = 1'b1;
    inflight[found_port][found_tag].write_cycle = write_cycle;
  endfunction

  // RESPONSES
  function automatic void take_response(int port);
    outstanding_t entry;
    request_t request;
    int tag = int'(sample_tag[port]);
    logic [1:0] status = sample_status[port];
    logic [511:0] data = sample_data[port];
    bit beat_found;
    if (verbose)
      $display("cycle %0d response port %0d tag %02h status %0d data %h", cycle, port, tag, status, data[63:0]);
    if ($isunknown(sample_tag[port]) || $isunknown(status) || $isunknown(data)) begin
      fail($sformatf("response on port %0d with unknown tag, status or data", port));
      return;
    end
    if (!busy[port][tag]) begin
      fail($sformatf("response on port %0d with tag %02h, which is not outstanding (status %0d)", port, tag, status));
      return;
    end
    entry = inflight[port][tag];
    request = entry.request;
    busy[port][tag] = 1'b0;
    busy_count[port]--;
    answered[request.serial] = 1'b1;
    latency_of[request.serial] = cycle - entry.accept_cycle;
    last_status[port] = status;
    last_data[port] = data;
    if (status == 2'd3)
      fail($sformatf("response status 3 for %s", describe(port, request)));
    if (request.opcode == STORE) begin
      if (!entry.write_seen)
        fail($sformatf("store answered before the fabric accepted its write: %s accepted at cycle %0d",
                       describe(port, request), entry.accept_cycle));
      else if (entry.write_cycle >= cycle)
        fail($sformatf("store answered in the cycle its write was accepted: %s", describe(port, request)));
      version_answer[version_key(sector_of(request.addr), entry.version)] = cycle;
    end
    // A configuration write is seen by requests accepted after its response.
    if (request.opcode == CONFIG_WRITE && natural_status(port, request) == OK) begin
      if (request.addr[7:0] == 8'h10) begin
        inject_before = inject_register;
        inject_register = request.data[63:0];
        inject_pending = 1'b0;
        inject_answer_cycle = cycle;
      end
      if (request.addr[7:0] == 8'h08)
        ecc_count_value = '0;
    end
    if (barrier[port] && request.opcode == ACQUIRE && barrier_tag[port] == request.tag)
      barrier[port] = 1'b0;
    if (window_from >= 0 && cycle >= window_from && cycle < window_to && request.opcode == LOAD && status == OK)
      window_responses++;
    beat_found = 1'b0;
    if (request.opcode == LOAD && status == FABRIC_ERROR) begin
      beat_found = take_error_beat(sector_of(request.addr), data);
      if (!beat_found)
        fail($sformatf("%s: status 2 and data without a matching error beat", describe(port, request)));
    end
    case (request.expect_mode)
      EXPECT_EXACT: judge_exact(port, entry, status, data);
      EXPECT_STATUS: begin
        if (status != request.expect_status)
          fail($sformatf("%s: status %0d, expected %0d", describe(port, request), status, request.expect_status));
      end
      default: judge_natural(port, entry, status, data);
    endcase
  endfunction

  function automatic bit take_error_beat(logic [41:0] sector, logic [511:0] data);
    foreach (error_sector[index])
      if (error_sector[index] == sector && error_data[index] == data) begin
        error_sector.delete(index);
        error_data.delete(index);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void judge_exact(int port, outstanding_t entry, logic [1:0] status, logic [511:0] data);
    request_t request = entry.request;
    if (status != request.expect_status) begin
      fail($sformatf("%s accepted at cycle %0d: status %0d, expected %0d", describe(port, request), entry.accept_cycle,
                     status, request.expect_status));
      return;
    end
    if (request.ecc_rules) begin
      for (int half = 0; half < 2; half++) begin
        logic [1:0] rule = request.expect_data[2*half +: 2];
        logic [31:0] count = data[32*half +: 32];
        if ((rule == 2'd0 && count != 0) || (rule == 2'd1 && count == 0))
          fail($sformatf("ECC_COUNT %s count %0d, expected %s", half == 0 ? "single" : "double", count,
                         rule == 2'd0 ? "zero" : "nonzero"));
      end
      if (data[511:64] != '0)
        fail("ECC_COUNT response has nonzero data above bit 63");
    end else if (request.check_data && data !== request.expect_data) begin
      fail($sformatf("%s accepted at cycle %0d: wrong data, %s", describe(port, request), entry.accept_cycle,
                     first_difference(request.expect_data, data)));
    end
  endfunction

  function automatic void judge_natural(int port, outstanding_t entry, logic [1:0] status, logic [511:0] data);
    request_t request = entry.request;
    logic [1:0] natural = natural_status(port, request);
    logic [41:0] sector = sector_of(request.addr);
    if (natural != OK) begin
      if (status != natural)
        fail($sformatf("%s: status %0d, expected request error", describe(port, request), status));
      if (data != '0)
        fail($sformatf("%s: request error with nonzero data", describe(port, request)));
      return;
    end
    case (request.opcode)
      LOAD: begin
        if (status == OK) begin
          string detail;
          if (!load_matches(port, entry, data, detail))
            fail($sformatf("%s accepted at cycle %0d: data matches no allowed order, %s", describe(port, request),
                           entry.accept_cycle, detail));
        end else if (status != FABRIC_ERROR) begin
          fail($sformatf("%s: load status %0d", describe(port, request), status));
        end
      end
      CONFIG_READ: begin
        logic [63:0] expected;
        bit known = 1'b1;
        case (request.addr[7:0])
          8'h00: expected = ID_VALUE;
          8'h08: begin
            expected = ecc_count_value;
            known = ecc_count_known;
          end
          default: expected = inject_register;
        endcase
        if (request.addr[7:0] == 8'h10 && inject_pending && data[63:0] == inject_pending_value)
          known = 1'b0;
        if (request.addr[7:0] == 8'h10 && entry.accept_cycle <= inject_answer_cycle && data[63:0] == inject_before)
          known = 1'b0;
        if (status != OK)
          fail($sformatf("%s: status %0d", describe(port, request), status));
        else if (data[511:64] != '0 || (known && data[63:0] != expected))
          fail($sformatf("%s: register read %016h, expected %016h", describe(port, request), data[63:0], expected));
      end
      default: begin
        if (status != OK)
          fail($sformatf("%s: status %0d, expected OK", describe(port, request), status));
        if (data != '0)
          fail($sformatf("%s: response data is not zero", describe(port, request)));
      end
    endcase
  endfunction

  // A load may return the sector after any prefix of the stores to it that
  // neither surely precede nor surely follow it ("When requests meet").
  function automatic bit load_matches(int port, outstanding_t entry, logic [511:0] data, output string detail);
    logic [41:0] sector = sector_of(entry.request.addr);
    int count = 0;
    int lowest = 0;
    int highest = -1;
    if (history_count.exists(sector))
      count = history_count[sector];
    for (int version = count; version >= 1; version--) begin
      logic [57:0] key = version_key(sector, version);
      bit same_port = version_port[key] == port;
      bit follows = same_port ? version_accept[key] > entry.accept_cycle : version_offer[key] > cycle;
      bit precedes = same_port ? version_accept[key] < entry.accept_cycle : version_answer[key] < entry.offer_cycle;
      if (!follows && highest < 0)
        highest = version;
      if (precedes) begin
        lowest = version;
        break;
      end
    end
    if (highest < 0)
      highest = lowest;
    for (int version = highest; version >= lowest; version--)
      if (version_data(sector, version) === data)
        return 1'b1;
    detail = $sformatf("stores %0d to %0d of %0d on the sector allowed; against the latest, %s", lowest, highest, count,
                       first_difference(version_data(sector, highest), data));
    return 1'b0;
  endfunction

  // BARRIER
  function automatic void check_barriers();
    for (int port = 0; port < 2; port++)
      if (barrier[port] && cycle > barrier_cycle[port])
        for (int other = 0; other < 2; other++)
          if (sample_ready[other])
            fail($sformatf("req%0d_ready high during the acquire accepted on port %0d at cycle %0d", other, port,
                           barrier_cycle[port]));
  endfunction

  // WAITING
  task automatic tick(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit idle();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 && !presenting[0] && !presenting[1]
           && busy_count[0] == 0 && busy_count[1] == 0;
  endfunction

  task automatic list_outstanding();
    for (int port = 0; port < 2; port++)
      for (int tag = 0; tag < 256; tag++)
        if (busy[port][tag])
          $display("  outstanding: %s accepted at cycle %0d", describe(port, inflight[port][tag].request),
                   inflight[port][tag].accept_cycle);
    for (int port = 0; port < 2; port++)
      if (presenting[port] || port_queue[port].size() > 0)
        $display("  port %0d: %0d waiting, one offered: %0d", port, port_queue[port].size(), presenting[port]);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!idle() && waited < limit) begin
      tick(1);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("%s: requests still unanswered after %0d cycles", what, limit));
      list_outstanding();
    end
    tick(4);
  endtask

  task automatic wait_answered(int serial, int limit, string what);
    int waited = 0;
    while (!answered.exists(serial) && waited < limit) begin
      tick(1);
      waited++;
    end
    if (!answered.exists(serial))
      fail($sformatf("%s: no response after %0d cycles", what, limit));
  endtask

  task automatic wait_reads(int count, int limit, string what);
    int start = fabric.reads_accepted;
    int waited = 0;
    while (fabric.reads_accepted - start < count && waited < limit) begin
      tick(1);
      waited++;
    end
    if (fabric.reads_accepted - start < count)
      fail($sformatf("%s: %0d fabric reads of %0d seen in %0d cycles", what, fabric.reads_accepted - start, count,
                     limit));
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!(sample_ready[0] && sample_ready[1]) && waited < limit) begin
      tick(1);
      waited++;
    end
    if (!(sample_ready[0] && sample_ready[1]))
      fail($sformatf("ready outputs still low %0d cycles after reset", limit));
  endtask

  // RESET
  function automatic void forget_outstanding();
    for (int port = 0; port < 2; port++) begin
      for (int tag = 0; tag < 256; tag++)
        busy[port][tag] = 1'b0;
      busy_count[port] = 0;
      presenting[port] = 1'b0;
      barrier[port] = 1'b0;
    end
    error_sector.delete();
    error_data.delete();
    inject_register = '0;
    inject_before = '0;
    inject_pending = 1'b0;
    inject_answer_cycle = -1;
    ecc_count_value = '0;
  endfunction

  // Every store that was in flight may or may not have reached the fabric, so
  // the fabric's memory becomes the reference of each sector.
  function automatic void resync_all();
    foreach (history_count[sector]) begin
      history_base[sector] = fabric.read_sector(sector);
      history_count[sector] = 0;
    end
    version_value.delete();
    version_port.delete();
    version_offer.delete();
    version_accept.delete();
    version_answer.delete();
  endfunction

  function automatic void resync(logic [41:0] sector);
    history_base[sector] = fabric.read_sector(sector);
    history_count[sector] = 0;
  endfunction

  task automatic reset_assert();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    req_valid[0] = 1'b0;
    req_valid[1] = 1'b0;
    forget_outstanding();
    #(0.01);
    if (req_ready[0] !== 1'b0 || req_ready[1] !== 1'b0 || rsp_valid[0] !== 1'b0 || rsp_valid[1] !== 1'b0
        || fab_req_valid !== 1'b0 || fab_fill_credit !== 1'b0)
      fail($sformatf("outputs did not close when rst_n fell: ready %b%b rsp_valid %b%b fab_req_valid %b credit %b",
                     req_ready[1], req_ready[0], rsp_valid[1], rsp_valid[0], fab_req_valid, fab_fill_credit));
  endtask

  task automatic reset_release(int low_cycles);
    repeat (low_cycles) @(negedge clk);
    resync_all();
    tag_epoch++;
    rst_n = 1'b1;
    reset_seen = 1'b1;
    release_cycle = cycle;
    ready_rise_cycle = '{0, 0};
    first_accept_cycle = '{0, 0};
  endtask

  // END OF RUN
  task automatic finish_run();
    fabric.hold_fills = 1'b0;
    fabric.ready_percent = 100;
    fabric.error_percent = 0;
    wait_idle(6000, "end of run");
    // Without injection every tag word was written with a good code.
    if (!injection_used && test_name != "model") begin
      request_t request = make(CONFIG_READ, WORKGROUP, REG_ECC_COUNT, '0, '0);
      request.expect_mode = EXPECT_EXACT;
      request.check_data = 1'b1;
      void'(send(0, request));
      wait_idle(200, "ECC_COUNT at the end");
    end
    tick(60);
    if (fabric.pending.size() != 0)
      fail($sformatf("%0d fabric reads were never answered by a load response", fabric.pending.size()));
    if (fabric.credits != FILL_SLOTS)
      fail($sformatf("fabric holds %0d credits at the end, expected %0d", fabric.credits, FILL_SLOTS));
    if (error_sector.size() != 0)
      fail($sformatf("%0d error beats were never returned with status 2", error_sector.size()));
    if (check_history)
      foreach (history_count[sector])
        if (fabric.read_sector(sector) !== version_data(sector, history_count[sector]))
          fail($sformatf("fabric memory of sector %h differs from the stores in order, %s", sector,
                         first_difference(version_data(sector, history_count[sector]), fabric.read_sector(sector))));
    $display("NOTE run %s: %0d cycles, %0d requests, %0d fabric reads, %0d fabric writes, %0d errors", test_name,
             cycle, serial_count, fabric.reads_accepted, fabric.writes_accepted, error_count + fabric.errors);
    if (error_count + fabric.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // TEST HELPERS
  function automatic logic [511:0] memory(logic [47:0] addr);
    return fabric.read_sector(sector_of(addr));
  endfunction

  function automatic logic [511:0] next_data();
    return random_data(random_state);
  endfunction

  function automatic logic [47:0] line(int bank, int set_index, logic [31:0] tag, int sector = 0);
    return line_address(bank, set_index, tag, sector);
  endfunction

  task automatic expect_reads(int start, int count, string what);
    if (fabric.reads_accepted - start != count)
      fail($sformatf("%s: %0d fabric reads, expected %0d", what, fabric.reads_accepted - start, count));
  endtask

  task automatic warm(int port, logic [47:0] addr);
    void'(load(port, addr));
    wait_idle(400, "warm");
  endtask

  // One load alone: a hit shows no fabric read, a miss exactly one
  task automatic expect_load(int port, logic [47:0] addr, bit hit, string what);
    int reads = fabric.reads_accepted;
    void'(load(port, addr));
    wait_idle(400, what);
    expect_reads(reads, hit ? 0 : 1, what);
  endtask

  // One load alone, judged by the caller
  task automatic load_outcome(int port, logic [47:0] addr, output bit missed, output logic [511:0] data);
    request_t request = make(LOAD, WORKGROUP, addr, '0, '0);
    int reads = fabric.reads_accepted;
    request.expect_mode = EXPECT_STATUS;
    request.expect_status = OK;
    void'(send(port, request));
    wait_idle(400, "single load");
    missed = fabric.reads_accepted != reads;
    data = last_data[port];
  endtask

  task automatic external_write(logic [47:0] addr, logic [511:0] data);
    fabric.write_sector(sector_of(addr), data, FULL_MASK);
    resync(sector_of(addr));
  endtask

  // WORKLOAD
  // Conflict-free hits on both ports give the throughput figure and the
  // activity for power. The idle acquire and the single hits give the
  // latency figures.
  task automatic test_workload();
    int serial;
    int worst = 0;
    int reads;
    int sustained = 640;
    int window = 512;
    int bytes;

    serial = acquire(0, AGENT);
    wait_idle(400, "idle acquire");
    $display("FIGURE acquire_cycles %0d", latency_of[serial]);
    if (latency_of[serial] > 80)
      fail($sformatf("agent acquire on an idle cache took %0d cycles, the limit is 80", latency_of[serial]));

    // Working set, one line in each of 8 sets of every bank
    for (int set_index = 0; set_index < 8; set_index++)
      for (int bank = 0; bank < 8; bank++)
        void'(load(bank % 2, line(bank, set_index, 32'h11)));
    wait_idle(2000, "warm working set");

    // Single hits, bank by bank
    reads = fabric.reads_accepted;
    for (int port = 0; port < 2; port++)
      for (int bank = 0; bank < 8; bank++) begin
        serial = load(port, line(bank, 0, 32'h11));
        wait_idle(200, "latency probe");
        if (latency_of[serial] > worst)
          worst = int'(latency_of[serial]);
      end
    expect_reads(reads, 0, "latency probes on resident lines");
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 9)
      fail($sformatf("load-hit latency of %0d cycles, the specification gives at most 9", worst));

    // Sustained hits, the two ports on different banks every cycle
    reads = fabric.reads_accepted;
    for (int index = 0; index < sustained; index++) begin
      void'(load(0, line(index % 8, (index / 8) % 8, 32'h11)));
      void'(load(1, line((index + 4) % 8, (index / 8 + 3) % 8, 32'h11)));
    end
    window_responses = 0;
    window_from = cycle + 80;
    window_to = window_from + window;
    wait_idle(sustained * 4, "sustained workload");
    expect_reads(reads, 0, "sustained workload on resident lines");
    bytes = window_responses * 64 / window;
    $display("FIGURE bytes_per_cycle %0d", bytes);
    $display("FIGURE workload_from_ns %0d", int'(window_from_ns));
    $display("FIGURE workload_to_ns %0d", int'(window_to_ns));
    if (bytes < 128)
      fail($sformatf("sustained hits returned %0d bytes per cycle, peak is 128", bytes));
    window_from = -1;

    // Both sectors of one line on the two ports share a bank
    for (int set_index = 0; set_index < 8; set_index++)
      for (int bank = 0; bank < 8; bank++)
        void'(load(bank % 2, line(bank, set_index, 32'h11, 1)));
    wait_idle(2000, "warm second sectors");
    lockstep = 1'b1;
    for (int index = 0; index < 192; index++) begin
      void'(load(0, line(index % 8, (index / 8) % 8, 32'h11, 0)));
      void'(load(1, line(index % 8, (index / 8) % 8, 32'h11, 1)));
    end
    window_responses = 0;
    window_from = cycle + 60;
    window_to = window_from + 256;
    wait_idle(2000, "same-line workload");
    lockstep = 1'b0;
    $display("FIGURE same_line_bytes_per_cycle %0d", window_responses * 64 / 256);
    window_from = -1;
  endtask

  // REFERENCE MODEL CASES
  task automatic run_case_request(int index, int port, logic [2:0] opcode, logic [1:0] scope, logic [47:0] addr,
                                  logic [511:0] data, logic [63:0] mask, int wait_mode, logic [1:0] status,
                                  int reads, int writes, int flags, logic [511:0] expected);
    request_t request = make(opcode, scope, addr, data, mask);
    int serial;
    int waited = 0;
    request.expect_mode = EXPECT_EXACT;
    request.expect_status = status;
    request.expect_data = expected;
    request.check_data = (flags & CHECK_DATA) != 0;
    request.ecc_rules = (flags & CHECK_ECC_RULES) != 0;
    step_reads = 0;
    step_writes = 0;
    serial = send(port, request);
    if (wait_mode == 0) begin
      wait_answered(serial, 3000, $sformatf("case record %0d", index));
    end else begin
      while (!(accepted_serial.exists(serial) && step_reads >= reads && step_writes >= writes) && waited < 1000) begin
        tick(1);
        waited++;
      end
      if (waited >= 1000)
        fail($sformatf("case record %0d: request or its fabric traffic not seen", index));
    end
    tick(24);
    if ((flags & CHECK_READS) != 0 && step_reads != reads)
      fail($sformatf("case record %0d (%s): %0d fabric reads, the model predicts %0d", index,
                     describe(port, request), step_reads, reads));
    if ((flags & CHECK_WRITES) != 0 && step_writes != writes)
      fail($sformatf("case record %0d (%s): %0d fabric writes, the model predicts %0d", index,
                     describe(port, request), step_writes, writes));
  endtask

  task automatic test_model();
    logic [RECORD_BITS-1:0] records [0:4095];
    logic [RECORD_BITS-1:0] record;
    int requests = 0;
    int kind;
    bit ended = 1'b0;
    check_history = 1'b0;
    ecc_count_known = 1'b0;
    for (int index = 0; index < 4096; index++)
      records[index] = '0;
    $readmemh("tests/cases/model_cases.hex", records);
    for (int index = 0; index < 4096 && !ended; index++) begin
      record = records[index];
      context_note = $sformatf("case record %0d", index);
      if ($isunknown(record)) begin
        fail($sformatf("case record %0d is unreadable", index));
        break;
      end
      kind = int'(record[1279:1272]);
      case (kind)
        KIND_END: ended = 1'b1;
        KIND_REQUEST: begin
          requests++;
          run_case_request(index, int'(record[1271:1264]), record[1258:1256], record[1249:1248], record[1199:1152],
                           record[1087:576], record[1151:1088], int'(record[1239:1232]), record[1225:1224],
                           int'(record[1223:1216]), int'(record[1215:1208]), int'(record[1207:1200]),
                           record[575:64]);
        end
        KIND_HOLD_FILLS: fabric.hold_fills = 1'b1;
        KIND_RELEASE_FILLS: begin
          fabric.hold_fills = 1'b0;
          wait_idle(3000, $sformatf("case record %0d, fills released", index));
          tick(24);
        end
        KIND_EXTERNAL_WRITE: fabric.write_sector(sector_of(record[1199:1152]), record[1087:576], record[1151:1088]);
        KIND_FILL_ERROR: fabric.set_error(sector_of(record[1199:1152]));
        KIND_CHECK_MEMORY: begin
          if (memory(record[1199:1152]) !== record[575:64])
            fail($sformatf("case record %0d: fabric memory of sector %h differs from the model, %s", index,
                           sector_of(record[1199:1152]), first_difference(record[575:64], memory(record[1199:1152]))));
        end
        KIND_RESET: begin
          reset_assert();
          reset_release(10);
          wait_ready(400);
          tick(8);
        end
        default: begin
          fail($sformatf("case record %0d has unknown kind %0d", index, kind));
          ended = 1'b1;
        end
      endcase
    end
    context_note = "";
    if (!ended)
      fail("case file has no end record");
    if (requests < 100)
      fail($sformatf("case file gave only %0d requests", requests));
    $display("NOTE %0d model requests", requests);
  endtask

  // SET INTERLOCK AND STORE MERGE
  task automatic test_interlock();
    logic [47:0] first;
    logic [47:0] second;
    logic [511:0] kept_first;
    logic [511:0] kept_second;
    int reads;
    int victim;

    // A load of the victim around the cycle of the install
    // Sets 20 to 29 of every bank are filled in the same order with no hit
    // between, so they all choose the same victim. One set finds which line
    // that is; every other set takes one miss and one probe of the victim,
    // offered a growing number of cycles after the fill beat, so that some
    // probe reaches the bank right behind the install.
    fabric.latency_min = 1;
    fabric.latency_max = 1;
    for (int way = 0; way < 4; way++) begin
      for (int set_index = 20; set_index < 30; set_index++)
        for (int bank = 0; bank < 8; bank++)
          void'(load((bank + set_index) % 2, line(bank, set_index, 32'h100 + way)));
      wait_idle(1000, "fill the probe sets");
    end
    context_note = "victim calibration";
    fabric.hold_fills = 1'b1;
    void'(load(0, line(0, 20, 32'h104)));
    wait_reads(1, 200, "calibration miss");
    tick(4);
    fabric.hold_fills = 1'b0;
    wait_idle(200, "calibration fill");
    victim = -1;
    for (int way = 0; way < 4 && victim < 0; way++) begin
      reads = fabric.reads_accepted;
      warm(0, line(0, 20, 32'h100 + way));
      if (fabric.reads_accepted != reads)
        victim = way;
    end
    if (victim < 0)
      fail("the fifth line installed into a full set evicted none of the four");
    $display("NOTE the fifth line evicts line %0d", victim);
    for (int bank = 0; bank < 8; bank++)
      for (int offset = 0; offset < 9; offset++) begin
        context_note = $sformatf("victim probe in bank %0d after %0d cycles", bank, offset);
        fabric.hold_fills = 1'b1;
        void'(load(0, line(bank, 21 + offset, 32'h104)));
        wait_reads(1, 200, "fill read of the fifth line");
        tick(4);
        fabric.hold_fills = 1'b0;
        void'(load(1, line(bank, 21 + offset, 32'h100 + (victim < 0 ? 0 : victim)), offset));
        wait_idle(300, "victim probe");
      end

    // Both sectors of one line missing in one cycle
    for (int trial = 0; trial < 4; trial++) begin
      int bank = 2 * trial + 1;
      int set_index = 30 + trial;
      context_note = $sformatf("two-sector trial %0d", trial);
      first = line(bank, set_index, 32'h200 + trial, 0);
      second = line(bank, set_index, 32'h200 + trial, 1);
      wait_idle(100, "quiet ports");
      fabric.hold_fills = 1'b1;
      void'(load(0, first));
      void'(load(1, second));
      wait_reads(2, 200, "two sector reads");
      fabric.hold_fills = 1'b0;
      wait_idle(400, "two sector fills");
      for (int other = 1; other < 4; other++)
        warm(other % 2, line(bank, set_index, 32'h300 + 4 * trial + other));
      reads = fabric.reads_accepted;
      warm(0, first);
      warm(1, second);
      for (int other = 1; other < 4; other++)
        warm(other % 2, line(bank, set_index, 32'h300 + 4 * trial + other));
      expect_reads(reads, 0, "two sectors filled together must share one way, so 4 lines fit the set");
    end
    fabric.latency_min = 2;
    fabric.latency_max = 24;

    // Store hits followed at once by loads of the same set
    context_note = "store then load";
    first = line(6, 40, 32'h400);
    second = line(6, 40, 32'h401);
    warm(0, first);
    warm(1, first | 48'h40);
    warm(0, second);
    warm(1, second | 48'h40);
    for (int step = 0; step < 12; step++) begin
      void'(store(0, first, next_data(), next_random(random_state)));
      void'(load(0, first));
      void'(load(0, second));
      void'(store(0, second | 48'h40, next_data(), next_random(random_state)));
      void'(load(0, second | 48'h40));
      void'(load(0, first));
      void'(load(1, first | 48'h40));
      void'(load(1, first));
      void'(load(1, second | 48'h40));
      void'(load(1, second));
    end
    wait_idle(800, "store hits then loads");

    // A partial store hit, then loads of other sets of its bank
    context_note = "partial store then other sets";
    first = line(7, 42, 32'h410);
    second = line(7, 43, 32'h411);
    warm(0, first);
    warm(1, second);
    warm(0, line(7, 44, 32'h412));
    for (int step = 0; step < 16; step++) begin
      void'(store(0, first, next_data(), 64'h00FF_0000_0000 >> (8 * (step % 4))));
      void'(load(0, second));
      void'(load(0, line(7, 44, 32'h412)));
      void'(load(1, line(7, 44, 32'h412)));
      void'(load(1, first | 48'h40));
    end
    wait_idle(800, "partial store then other sets");

    // Two store hits on one line, back to back, keep both written sectors
    context_note = "two store hits then acquire";
    first = line(3, 45, 32'h420);
    warm(0, first);
    warm(1, first | 48'h40);
    void'(store(0, first, next_data(), 64'h0F0F));
    void'(store(0, first | 48'h40, next_data(), 64'hF0F0_0000));
    wait_idle(200, "two store hits");
    kept_first = memory(first);
    kept_second = memory(first | 48'h40);
    external_write(first, next_data());
    external_write(first | 48'h40, next_data());
    void'(acquire(1, AGENT));
    wait_idle(300, "acquire after two store hits");
    void'(load_exact(0, first, kept_first));
    void'(load_exact(1, first | 48'h40, kept_second));
    wait_idle(200, "written sectors after the acquire");

    // Partial stores to one 16-byte word, back to back
    first = line(5, 41, 32'h500, 1);
    warm(0, first);
    for (int word = 0; word < 4; word++) begin
      context_note = $sformatf("partial stores, word %0d", word);
      void'(store(0, first, next_data(), 64'h000F << (16 * word)));
      void'(store(0, first, next_data(), 64'h00F0 << (16 * word)));
      void'(store(0, first, next_data(), 64'h0F00 << (16 * word)));
      void'(store(0, first, next_data(), 64'h8001 << (16 * word)));
      void'(load(0, first));
      wait_idle(400, "partial stores");
      void'(store(0, first, next_data(), 64'h0003 << (16 * word)));
      void'(store(1, first, next_data(), 64'h0300 << (16 * word)));
      wait_idle(400, "partial stores on two ports");
      void'(load(1, first));
      wait_idle(400, "load after partial stores");
    end
    context_note = "partial stores, missing line";
    second = line(5, 42, 32'h501, 0);
    void'(store(0, second, next_data(), 64'h000F));
    void'(store(0, second, next_data(), 64'h00F0));
    void'(store(0, second, next_data(), 64'hFF00));
    void'(load(0, second));
    wait_idle(400, "partial stores to a missing line");
    context_note = "";
  endtask

  // PSEUDO-LRU REPLACEMENT
  // Sets 4 and 6 of every bank differ in set bit 1 and are driven through
  // different pseudo-LRU states, one request at a time, so that every
  // install takes exactly the way that the bits name. A step names the set
  // (P for set 4, Q for set 6), the line, ' for its sector 1, and then + for
  // a load hit, - for a load miss or * for a store hit.
  function automatic string replacement_steps();
    return {"P0- P1- P2- P3- Q0- Q1- Q2- Q3- ",  // both sets name way 0
            "Q0+ Q3* Q1'- ",                      // Q names way 2
            "Q4- P4- ",                           // Q4 evicts Q2, P4 evicts P0
            "Q0+ Q1+ Q1'+ Q3+ Q4+ P1+ P2+ P3+ P4+ ",
            "Q2- P0- Q0- P2- Q3- P1- ",           // Q ways 0, 3, 1 and P ways 2, 1, 3
            "Q2+ Q3+ Q4+ Q0+ P4+ P2+ P0+ P1+ Q1- P3-"};
  endfunction

  task automatic test_replacement();
    string steps = replacement_steps();
    logic [47:0] addr;
    int reads;

    for (int bank = 0; bank < 8; bank++) begin
      int position = 0;
      int count = 0;
      while (position < steps.len()) begin
        int start = position;
        bit second = 1'b0;
        byte action;
        addr = line(bank, steps.getc(position) == "P" ? 4 : 6, 32'h2400 + 32'(steps.getc(position + 1) - "0"));
        position += 2;
        if (steps.getc(position) == "'") begin
          second = 1'b1;
          position++;
        end
        action = steps.getc(position);
        position += 2;
        if (second)
          addr = addr | 48'h40;
        context_note = $sformatf("pseudo-LRU in bank %0d, step %0d %s", bank, count, steps.substr(start, position - 2));
        reads = fabric.reads_accepted;
        if (action == "*")
          void'(store(count % 2, addr, next_data(), FULL_MASK));
        else
          void'(load(count % 2, addr));
        wait_idle(400, "replacement step");
        expect_reads(reads, action == "-" ? 1 : 0, action == "-" ? "the line must miss" : "the line must hit");
        count++;
      end
    end
    context_note = "";
  endtask

  // FABRIC BACKPRESSURE AND REPLAY
  task automatic test_backpressure();
    logic [47:0] resident;
    logic [47:0] missing;
    logic [511:0] first;
    logic [511:0] second;
    int waited = 0;
    int reads;

    // Fills drain while fab_req_ready is low
    context_note = "fills under a closed fabric port";
    fabric.hold_fills = 1'b1;
    for (int index = 0; index < 12; index++)
      void'(load(0, line(2, 8 + index, 32'h600 + index)));
    wait_reads(12, 400, "twelve reads in bank 2");
    fabric.ready_percent = 0;
    for (int index = 0; index < 4; index++)
      void'(store(1, line(2, 8 + index, 32'h600 + index, 1), next_data(), FULL_MASK));
    tick(20);
    fabric.hold_fills = 1'b0;
    while (busy_count[0] > 0 && waited < 600) begin
      tick(1);
      waited++;
    end
    if (busy_count[0] > 0)
      fail($sformatf("%0d loads of bank 2 unanswered: fills did not drain while fab_req_ready was low",
                     busy_count[0]));
    tick(30);
    if (fabric.credits != FILL_SLOTS)
      fail($sformatf("fabric holds %0d credits after the fills drained, expected %0d", fabric.credits, FILL_SLOTS));
    fabric.ready_percent = 100;
    wait_idle(600, "stores after the fabric port opens");

    // More than 32 misses to one bank
    context_note = "40 misses to bank 5";
    fabric.hold_fills = 1'b1;
    for (int index = 0; index < 40; index++)
      void'(load(index % 2, line(5, index, 32'h700 + index, index % 2)));
    tick(300);
    if (fabric.pending_in_bank(5) != TRACKER_ENTRIES)
      fail($sformatf("%0d reads of bank 5 outstanding with fills held, expected the %0d tracker entries",
                     fabric.pending_in_bank(5), TRACKER_ENTRIES));
    fabric.hold_fills = 1'b0;
    wait_idle(2000, "40 misses to one bank");

    // A replayed store is not overtaken by the next store to its sector
    context_note = "replayed stores";
    resident = line(6, 50, 32'h800);
    missing = line(6, 51, 32'h801);
    warm(0, resident);
    first = next_data();
    second = next_data();
    fabric.ready_percent = 0;
    for (int index = 0; index < 6; index++)
      void'(store(0, line(6, 52 + index, 32'h900 + index), next_data(), FULL_MASK));
    void'(store(0, resident, first, FULL_MASK));
    void'(store(0, resident, second, FULL_MASK));
    void'(load(0, resident));
    void'(store(0, missing, first, FULL_MASK));
    void'(store(0, missing, second, FULL_MASK));
    void'(load(0, missing));
    tick(150);
    fabric.ready_percent = 100;
    wait_idle(800, "replayed stores");
    if (memory(resident) !== second || memory(missing) !== second)
      fail("fabric memory does not end with the second of two stores to one sector");
    reads = fabric.reads_accepted;
    void'(load(1, resident));
    wait_idle(200, "load after replayed stores");

    // Store responses pile up in every bank while the fabric port is closed
    for (int bank = 0; bank < 8; bank++) begin
      context_note = $sformatf("store backlog in bank %0d", bank);
      fabric.ready_percent = 0;
      for (int index = 0; index < 12; index++)
        void'(store(index % 2, line(bank, 40 + index, 32'hE00 + bank, index % 2), next_data(), FULL_MASK));
      tick(40);
      fabric.ready_percent = 100;
      wait_idle(400, "store backlog");
    end

    // Fills and hits for one response port at once back up every bank's responses
    context_note = "response congestion";
    for (int bank = 0; bank < 8; bank++)
      for (int index = 0; index < 4; index++)
        void'(load(index % 2, line(bank, 60 + index, 32'hF00)));
    wait_idle(400, "warm lines for the congestion");
    fabric.latency_min = 1;
    fabric.latency_max = 1;
    for (int round = 0; round < 2; round++) begin
      fabric.hold_fills = 1'b1;
      for (int index = 0; index < 24; index++)
        void'(load(round, line(index % 8, 50 + index / 8, 32'hF10 + round)));
      wait_reads(24, 400, "misses for the congestion");
      for (int index = 0; index < 160; index++)
        void'(load(round, line(index % 8, 60 + (index / 8) % 4, 32'hF00)));
      tick(2);
      fabric.hold_fills = 1'b0;
      wait_idle(1000, "response congestion");
    end

    // Fills for bank 7 while hits from every bank hold its lane. Bank 7 sits
    // behind the east group register, so it gets the smallest share of the
    // lane, and its fills find the response queue full.
    context_note = "response congestion on one bank";
    fabric.hold_fills = 1'b1;
    for (int index = 0; index < 16; index++)
      void'(load(0, line(7, index, 32'hF20)));
    wait_reads(16, 400, "misses of bank 7");
    for (int index = 0; index < 240; index++)
      void'(load(0, line(index % 8, 60 + (index / 8) % 4, 32'hF00)));
    tick(8);
    fabric.hold_fills = 1'b0;
    wait_idle(1500, "response congestion on one bank");
    fabric.latency_min = 2;
    fabric.latency_max = 24;

    // Random backpressure with misses, stores and slow fills
    context_note = "random backpressure";
    fabric.ready_percent = 40;
    fabric.latency_min = 1;
    fabric.latency_max = 60;
    for (int index = 0; index < 160; index++) begin
      logic [47:0] addr = line(random_below(random_state, 8), 56 + random_below(random_state, 4),
                               32'hA00 + random_below(random_state, 6), random_below(random_state, 2));
      int port = int'(addr[6]);
      if (random_below(random_state, 3) == 0)
        void'(store(port, addr, next_data(), next_random(random_state), 2'(random_below(random_state, 3))));
      else
        void'(load(random_below(random_state, 2), addr));
    end
    wait_idle(6000, "random backpressure");
    context_note = "";
  endtask

  // RESET IN MID-TRAFFIC
  task automatic test_reset();
    logic [47:0] warmed [16];
    int reads;
    int first_serial [2];

    for (int index = 0; index < 16; index++) begin
      warmed[index] = line(index % 8, 63 - index / 8, 32'hB00 + index);
      void'(load(index % 2, warmed[index]));
    end
    wait_idle(800, "warm");
    for (int index = 0; index < 4; index++)
      void'(store(0, warmed[index], next_data(), 64'hFF));
    wait_idle(400, "owning stores");

    for (int trial = 0; trial < 2; trial++) begin
      context_note = $sformatf("reset trial %0d", trial);
      // Traffic with fills outstanding
      fabric.hold_fills = 1'b1;
      fabric.ready_percent = 60;
      for (int index = 0; index < 20; index++)
        void'(load(index % 2, line(index % 8, 10 + index, 32'hC00 + 32 * trial + index, index % 2)));
      for (int index = 0; index < 6; index++)
        void'(store(1, line(index % 8, 11, 32'hD00 + 8 * trial + index), next_data(), FULL_MASK));
      for (int index = 0; index < 16; index++)
        void'(load(index % 2, warmed[index]));
      tick(30 + 7 * trial);
      if (trial == 1)
        fabric.hold_fills = 1'b0;
      tick(trial);
      reset_assert();
      port_queue[0].delete();
      port_queue[1].delete();

      // Lines the cache held change behind it, so a tag that survived would show
      for (int index = 0; index < 16; index++)
        fabric.write_sector(sector_of(warmed[index]), next_data(), FULL_MASK);
      fabric.hold_fills = 1'b0;
      fabric.ready_percent = 100;

      // Requests wait at the ports as ready rises
      reset_release(12);
      reads = fabric.reads_accepted;
      first_serial[0] = load(0, warmed[0]);
      first_serial[1] = load(1, warmed[1]);
      for (int index = 2; index < 16; index++)
        void'(load(index % 2, warmed[index]));
      wait_ready(400);
      $display("NOTE ready rose %0d cycles after reset", ready_rise_cycle[0] - release_cycle);
      wait_idle(800, "loads after reset");
      for (int port = 0; port < 2; port++)
        if (!accepted_serial.exists(first_serial[port]) || first_accept_cycle[port] != ready_rise_cycle[port])
          fail($sformatf("request waiting on port %0d was not accepted at the first ready edge (ready at %0d, accepted at %0d)",
                         port, ready_rise_cycle[port], first_accept_cycle[port]));
      expect_reads(reads, 16, "every line after reset must miss");
      tick(20);
      if (fabric.credits != FILL_SLOTS)
        fail($sformatf("fabric holds %0d credits after reset, expected %0d", fabric.credits, FILL_SLOTS));
    end

    // Reset again while the tags are being initialised
    context_note = "reset during initialisation";
    reset_assert();
    reset_release(8);
    tick(20);
    reset_assert();
    reset_release(8);
    void'(load(0, warmed[5]));
    wait_ready(400);
    wait_idle(400, "load after a cut initialisation");

    // Reset with a write stalled at the fabric port
    context_note = "reset with a stalled write";
    fabric.ready_percent = 0;
    void'(store(0, warmed[6], next_data(), FULL_MASK));
    void'(load(1, warmed[7]));
    tick(40);
    reset_assert();
    fabric.ready_percent = 100;
    reset_release(8);
    wait_ready(400);
    void'(load(0, warmed[6]));
    void'(load(1, warmed[7]));
    wait_idle(400, "loads after the stalled write");

    // Reset in test mode, where rst_n reaches the logic without the synchroniser
    context_note = "reset in test mode";
    test_mode = 1'b1;
    reset_assert();
    reset_release(8);
    void'(load(0, warmed[8]));
    void'(load(1, warmed[9]));
    wait_ready(400);
    wait_idle(400, "loads after a reset in test mode");
    test_mode = 1'b0;
    tick(4);
    context_note = "";
  endtask

  // TAG ECC
  task automatic test_ecc();
    logic [47:0] lines [4];
    logic [47:0] neighbour;
    int bank = 4;
    int bit_a = 3;
    int reads;
    ecc_count_known = 1'b0;

    // Single error, stuck on way 0
    context_note = "single error on one way";
    for (int index = 0; index < 4; index++) begin
      lines[index] = line(bank, 12, 32'h0A00 + 16 * index);
      warm(index % 2, lines[index]);
    end
    void'(config_write(0, REG_ECC_INJECT, inject_value(bank, 12, 4'b0001, bit_a, 0, 1'b0)));
    void'(config_read(0, REG_ECC_INJECT));
    wait_idle(100, "enable injection");
    // Each store hit writes its tag word, so way 0 now holds the flipped bit
    for (int index = 0; index < 4; index++)
      void'(store(0, lines[index], next_data(), 64'hFF));
    wait_idle(400, "store hits");
    reads = fabric.reads_accepted;
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < 4; index++)
        void'(load(index % 2, lines[index]));
    wait_idle(600, "loads with a single tag error");
    expect_reads(reads, 0, "single tag errors are corrected, so every line still hits");
    // Second sectors fill into lines whose tag words read with the error
    for (int index = 0; index < 4; index++)
      void'(load(1 - index % 2, lines[index] | 48'h40));
    wait_idle(600, "fills into a set with a tag error");
    reads = fabric.reads_accepted;
    for (int index = 0; index < 4; index++)
      void'(load(index % 2, lines[index] | 48'h40));
    wait_idle(600, "second sectors after their fills");
    // The specification leaves open whether such a fill installs, so only the data is judged.
    $display("NOTE %0d of 4 second sectors missed again after a fill past a tag error", fabric.reads_accepted - reads);
    void'(config_read(0, REG_ECC_COUNT));
    wait_idle(100, "ECC_COUNT");
    if (last_data[0][31:0] == 0 || last_data[0][63:32] != 0)
      fail($sformatf("ECC_COUNT %016h after single errors", last_data[0][63:0]));

    // A full-sector store whose tag differs from a resident line in the stuck bit
    context_note = "store to the neighbouring tag";
    for (int index = 0; index < 4; index++) begin
      neighbour = lines[index] ^ (48'd1 << (16 + bit_a));
      void'(store(0, neighbour, next_data(), FULL_MASK));
      wait_idle(200, "store to the neighbouring tag");
    end
    reads = fabric.reads_accepted;
    for (int index = 0; index < 4; index++)
      void'(load(index % 2, lines[index]));
    wait_idle(400, "resident lines after the neighbour stores");
    expect_reads(reads, 0, "resident lines after the neighbour stores");
    for (int index = 0; index < 4; index++)
      void'(load(1, lines[index] ^ (48'd1 << (16 + bit_a))));
    wait_idle(400, "neighbour lines");

    // ECC_COUNT clears on write
    void'(config_write(0, REG_ECC_COUNT, 64'hFFFF_FFFF));
    void'(config_read(0, REG_ECC_COUNT));
    wait_idle(100, "clear ECC_COUNT");
    if (last_data[0][63:0] != 0)
      fail($sformatf("ECC_COUNT %016h after a write, expected zero", last_data[0][63:0]));

    // Double error, stuck on way 0
    context_note = "double error on one way";
    for (int index = 0; index < 4; index++) begin
      lines[index] = line(bank, 13, 32'h0B00 + 16 * index);
      warm(index % 2, lines[index]);
    end
    void'(config_write(0, REG_ECC_INJECT, inject_value(bank, 13, 4'b0001, 3, 7, 1'b1)));
    wait_idle(100, "enable double injection");
    for (int index = 0; index < 4; index++)
      void'(store(0, lines[index], next_data(), 64'hFF00));
    wait_idle(400, "store hits");
    reads = fabric.reads_accepted;
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < 4; index++)
        void'(load(index % 2, lines[index]));
    wait_idle(800, "loads with a double tag error");
    if (fabric.reads_accepted == reads)
      fail("a double tag error must drop its line, but every load hit");
    void'(config_read(0, REG_ECC_COUNT));
    wait_idle(100, "ECC_COUNT");
    if (last_data[0][63:32] == 0)
      fail($sformatf("ECC_COUNT %016h after double errors", last_data[0][63:0]));

    // Every way of a set in error, under traffic on both ports
    for (int two = 0; two < 2; two++) begin
      context_note = $sformatf("%s error on every way", two != 0 ? "double" : "single");
      void'(config_write(0, REG_ECC_INJECT, inject_value(bank, 14 + two, 4'hF, 5, 9, 1'(two))));
      wait_idle(100, "enable injection");
      for (int step = 0; step < 16; step++) begin
        void'(load(0, line(bank, 14 + two, 32'h0C00 + step % 6, 0)));
        void'(store(1, line(bank, 14 + two, 32'h0C00 + step % 5, 1), next_data(), next_random(random_state)));
        void'(load(1, line(bank, 14 + two, 32'h0C00 + step % 6, 1)));
      end
      wait_idle(3000, "traffic on a set in error");
    end

    // Injection off; the next lookups write clean words
    context_note = "injection off";
    void'(config_write(0, REG_ECC_INJECT, 64'd0));
    void'(config_read(0, REG_ECC_INJECT));
    wait_idle(100, "disable injection");
    for (int set_index = 12; set_index < 16; set_index++)
      for (int index = 0; index < 4; index++)
        void'(load(index % 2, line(bank, set_index, 32'h0A00 + 16 * index)));
    wait_idle(800, "loads after injection");
    context_note = "";
  endtask

  // EVERY BIT OF THE TAG WORD
  // The first injected bit steps through all 64 bits of the word, each on
  // all four ways of its own set. Bits 0 to 46 give a single error, which
  // keeps every line and counts only as corrected. Bits 47 to 63 are unused
  // and must change nothing.
  task automatic test_ecc_bits();
    logic [47:0] lines [4];
    int bank;
    int set_index;
    int reads;
    logic [63:0] counts;
    ecc_count_known = 1'b0;

    for (int bit_a = 0; bit_a < 64; bit_a++) begin
      context_note = $sformatf("single error in tag bit %0d", bit_a);
      bank = bit_a % 8;
      set_index = 20 + bit_a / 8;
      void'(config_write(0, REG_ECC_INJECT, inject_value(bank, set_index, 4'hF, bit_a, 0, 1'b0)));
      wait_idle(100, "enable injection");
      for (int way = 0; way < 4; way++) begin
        lines[way] = line(bank, set_index, 32'h1000 + way);
        void'(load(way % 2, lines[way]));
      end
      wait_idle(400, "fill every way");
      reads = fabric.reads_accepted;
      for (int way = 0; way < 4; way++)
        void'(load(1 - way % 2, lines[way]));
      wait_idle(400, "loads past the flipped bit");
      expect_reads(reads, 0, "a single tag error is corrected, so every line still hits");
      void'(config_read(0, REG_ECC_COUNT));
      wait_idle(100, "ECC_COUNT");
      counts = last_data[0][63:0];
      if (bit_a <= 46 && (counts[31:0] == 0 || counts[63:32] != 0))
        fail($sformatf("ECC_COUNT %016h, expected single errors only", counts));
      if (bit_a > 46 && counts != 0)
        fail($sformatf("ECC_COUNT %016h, but an unused bit must have no effect", counts));
      void'(config_write(0, REG_ECC_COUNT, 64'd0));
      wait_idle(100, "clear ECC_COUNT");
    end
    void'(config_write(0, REG_ECC_INJECT, 64'd0));
    wait_idle(100, "disable injection");
    context_note = "";
  endtask

  // FILL PAST A STUCK BIT ON AN EMPTY WAY
  // Lines A, B, L and C fill ways 0 to 3 of set 16. With a bit stuck on way
  // 3, an acquire drops all four and writes way 3's word with the bit. L's
  // fill then compares on corrected words, where way 2 still may hold L's
  // tag but no valid sector, so L must take way 0, the lowest way with no
  // valid sector. D, E and F then take ways 1 to 3, leaving the bits at 000,
  // so G must evict L and keep the other three.
  task automatic test_ecc_fills();
    logic [47:0] lines [8];                // A, B, L, C, D, E, F, G

    for (int bank = 0; bank < 8; bank++) begin
      context_note = $sformatf("fill past a stuck bit on an empty way, bank %0d", bank);
      for (int index = 0; index < 8; index++)
        lines[index] = line(bank, 16, 32'h0E00 + index);
      for (int index = 0; index < 4; index++)
        expect_load(index % 2, lines[index], 1'b0, "first four lines");
      void'(config_write(0, REG_ECC_INJECT, inject_value(bank, 16, 4'b1000, 3, 0, 1'b0)));
      wait_idle(100, "enable injection");
      void'(acquire(1, AGENT));
      wait_idle(400, "acquire with a bit stuck on way 3");
      expect_load(0, lines[2], 1'b0, "L after the acquire");
      for (int index = 4; index < 8; index++)
        expect_load(index % 2, lines[index], 1'b0, "D, E, F and G");
      for (int index = 4; index < 8; index++)
        expect_load(index % 2, lines[index], 1'b1, "G must leave D, E and F in place");
      expect_load(1, lines[2], 1'b0, "G must evict L from way 0");
    end
    void'(config_write(0, REG_ECC_INJECT, 64'd0));
    wait_idle(100, "disable injection");
    context_note = "";
  endtask

  // STORE MISS PAST A CORRECTED WORD
  // Line X holds sector 0 in set 17, whose word carries a flipped bit, and
  // its twin holds the same in set 18 with a clean word. Both take a store
  // to sector 1, which misses, and then a fill of sector 1. A store past a
  // word in error is performed again on the corrected word, so the two sets
  // must come out of the acquire alike.
  task automatic test_ecc_stores();
    logic [47:0] lines [2][8];             // flipped word, clean word
    logic [511:0] cached [2][8];
    logic [511:0] data;
    bit missed [2];
    string outcome [2];
    int reads;

    context_note = "store miss past a corrected word";
    for (int bank = 0; bank < 8; bank++) begin
      lines[0][bank] = line(bank, 17, 32'h0F00);
      lines[1][bank] = line(bank, 18, 32'h0F00);
      void'(config_write(0, REG_ECC_INJECT, inject_value(bank, 17, 4'b0001, 3, 0, 1'b0)));
      wait_idle(100, "enable injection");
      warm(bank % 2, lines[0][bank]);
      warm(bank % 2, lines[1][bank]);
    end
    void'(config_write(0, REG_ECC_INJECT, 64'd0));
    wait_idle(100, "disable injection");
    for (int bank = 0; bank < 8; bank++)
      for (int twin = 0; twin < 2; twin++)
        void'(store(bank % 2, lines[twin][bank] | 48'h40, next_data(), FULL_MASK));
    wait_idle(400, "stores to sector 1");
    reads = fabric.reads_accepted;
    for (int bank = 0; bank < 8; bank++)
      for (int twin = 0; twin < 2; twin++)
        void'(load(1 - bank % 2, lines[twin][bank] | 48'h40));
    wait_idle(800, "fills of sector 1");
    expect_reads(reads, 16, "a store that misses its sector does not fill it");
    for (int bank = 0; bank < 8; bank++)
      for (int twin = 0; twin < 2; twin++) begin
        cached[twin][bank] = memory(lines[twin][bank] | 48'h40);
        external_write(lines[twin][bank], next_data());
        external_write(lines[twin][bank] | 48'h40, next_data());
      end
    void'(acquire(0, AGENT));
    wait_idle(400, "acquire");

    for (int bank = 0; bank < 8; bank++) begin
      context_note = $sformatf("store miss past a corrected word, bank %0d", bank);
      for (int twin = 0; twin < 2; twin++) begin
        load_outcome(twin, lines[twin][bank] | 48'h40, missed[twin], data);
        if (data !== (missed[twin] ? memory(lines[twin][bank] | 48'h40) : cached[twin][bank]))
          fail($sformatf("sector 1 in set %0d returned neither the cached nor the new data", 17 + twin));
      end
      for (int twin = 0; twin < 2; twin++)
        outcome[twin] = missed[twin] ? "missed" : "hit";
      if (missed[0] != missed[1])
        fail($sformatf("after the acquire sector 1 %s past the corrected word but %s past the clean one", outcome[0],
                       outcome[1]));
      // Sector 0 was never written, so the acquire drops it in either set.
      reads = fabric.reads_accepted;
      void'(load_exact(0, lines[0][bank], memory(lines[0][bank])));
      void'(load_exact(1, lines[1][bank], memory(lines[1][bank])));
      wait_idle(400, "sector 0 after the acquire");
      expect_reads(reads, 2, "an unwritten sector must not outlive the acquire");
    end
    context_note = "";
  endtask

  // ACQUIRE SCAN PAST A CORRECTED WORD
  // Set 1 of every bank holds a word with a flipped bit, so an early step of
  // the scan is performed again. The scan must still reach the last sets,
  // whose lines change behind the cache and are loaded right behind the
  // acquire's response, from set 63 down.
  task automatic test_ecc_scan();
    logic [47:0] addr;
    int reads;

    context_note = "acquire scan past a corrected word";
    for (int bank = 0; bank < 8; bank++) begin
      void'(config_write(0, REG_ECC_INJECT, inject_value(bank, 1, 4'b0001, 3, 0, 1'b0)));
      wait_idle(100, "enable injection");
      warm(bank % 2, line(bank, 1, 32'h0F80));
    end
    void'(config_write(0, REG_ECC_INJECT, 64'd0));
    wait_idle(100, "disable injection");
    for (int set_index = 48; set_index < 64; set_index++)
      for (int bank = 0; bank < 8; bank++)
        void'(load((bank + set_index) % 2, line(bank, set_index, 32'h0F90)));
    wait_idle(2000, "lines in the last sets");
    for (int set_index = 48; set_index < 64; set_index++)
      for (int bank = 0; bank < 8; bank++)
        external_write(line(bank, set_index, 32'h0F90), next_data());
    void'(acquire(1, AGENT));
    wait_idle(400, "acquire");
    reads = fabric.reads_accepted;
    for (int set_index = 63; set_index >= 48; set_index--)
      for (int bank = 0; bank < 8; bank++) begin
        addr = line(bank, set_index, 32'h0F90);
        void'(load_exact((bank + set_index) % 2, addr, memory(addr)));
      end
    wait_idle(3000, "loads after the acquire");
    expect_reads(reads, 16 * 8, "the scan must drop every line that is not owned");
    context_note = "";
  endtask

  // ERROR RESPONSES AND REGISTERS
  task automatic test_errors();
    logic [47:0] cached = line(3, 5, 32'h0D00);
    logic [47:0] bad [9];
    logic [47:0] failing;
    int reads;
    int writes;

    warm(0, cached);
    reads = fabric.reads_accepted;
    writes = fabric.writes_accepted;

    // Configuration on port 1, reserved opcodes and scope 3
    context_note = "request errors";
    void'(config_read(1, REG_ID));
    void'(config_write(1, REG_ECC_INJECT, inject_value(3, 5, 4'hF, 1, 0, 1'b0)));
    void'(config_read(1, REG_ECC_INJECT));
    for (int opcode = 5; opcode < 8; opcode++)
      for (int port = 0; port < 2; port++)
        void'(send(port, make(3'(opcode), AGENT, cached, next_data(), FULL_MASK)));
    void'(acquire(0, 2'd3));
    void'(acquire(1, 2'd3));
    wait_idle(200, "request errors");
    void'(config_read(0, REG_ECC_INJECT));

    // Bad configuration addresses
    bad = '{48'h01, 48'h04, 48'h09, 48'h18, 48'h80, 48'hFF, 48'h108, 48'h8000_0000_0010, 48'h10_0000};
    foreach (bad[index]) begin
      void'(config_read(0, bad[index]));
      void'(config_write(0, bad[index], 64'h1));
    end
    wait_idle(200, "bad configuration addresses");

    // Errors mixed with loads, back to back on both ports
    for (int step = 0; step < 8; step++) begin
      void'(send(0, make(3'(5 + step % 3), WORKGROUP, cached, next_data(), FULL_MASK)));
      void'(load(0, cached));
      void'(load(1, cached));
      void'(acquire(1, 2'd3));
      void'(config_write(1, REG_ECC_COUNT, 64'd0));
    end
    wait_idle(400, "errors mixed with loads");
    expect_reads(reads, 0, "request errors have no effect, the cached line still hits");
    if (fabric.writes_accepted != writes)
      fail("a request error reached the fabric as a write");

    // Configuration registers
    context_note = "configuration registers";
    void'(config_read(0, REG_ID));
    void'(config_read(0, REG_ECC_COUNT));
    void'(config_read(0, REG_ECC_INJECT));
    void'(config_write(0, REG_ECC_INJECT, inject_value(6, 63, 4'hA, 46, 40, 1'b1) & ~64'd1));
    void'(config_read(0, REG_ECC_INJECT));
    void'(config_write(0, REG_ECC_INJECT, inject_value(1, 2, 4'h5, 17, 33, 1'b0) & ~64'd1));
    void'(config_read(0, REG_ECC_INJECT));
    void'(config_write(0, REG_ECC_INJECT, 64'd0));
    void'(config_read(0, REG_ECC_INJECT));
    void'(config_write(0, REG_ECC_COUNT, 64'hFFFF));
    void'(config_read(0, REG_ECC_COUNT));
    wait_idle(200, "configuration registers");

    // Fabric errors answer their load and do not install
    for (int index = 0; index < 4; index++) begin
      context_note = $sformatf("fill error %0d", index);
      failing = line(2 * index, 6, 32'h0E00 + index, index % 2);
      fabric.set_error(sector_of(failing));
      void'(load(index % 2, failing));
      wait_idle(200, "load with a fill error");
      if (last_status[index % 2] != FABRIC_ERROR)
        fail("load answered by an error beat did not get status 2");
      reads = fabric.reads_accepted;
      void'(load(1 - index % 2, failing));
      wait_idle(200, "load after a fill error");
      expect_reads(reads, 1, "a fill with an error must not install");
    end
    context_note = "";
  endtask

  // ACQUIRE
  task automatic test_acquire();
    logic [47:0] lines [6];
    logic [511:0] kept [2];
    logic [511:0] old_data;
    logic [511:0] new_data;
    logic [511:0] stored;
    int serial;
    int reads;

    // Idle acquires of each scope on each port
    context_note = "idle acquires";
    for (int port = 0; port < 2; port++)
      for (int scope = 0; scope < 3; scope++) begin
        serial = acquire(port, 2'(scope));
        wait_idle(300, "idle acquire");
        if (latency_of[serial] > 80)
          fail($sformatf("scope %0d acquire on an idle cache took %0d cycles", scope, latency_of[serial]));
        if (scope == 0)
          $display("NOTE workgroup acquire answered in %0d cycles", latency_of[serial]);
      end

    // Fills in flight go stale
    context_note = "stale fills";
    fabric.hold_fills = 1'b1;
    for (int index = 0; index < 6; index++) begin
      lines[index] = line(index, 44, 32'h0F00 + index, index % 2);
      void'(load_exact(index % 2, lines[index], memory(lines[index])));
    end
    wait_reads(6, 300, "reads before the acquire");
    for (int index = 0; index < 6; index++)
      external_write(lines[index], next_data());
    serial = acquire(0, AGENT);
    wait_answered(serial, 300, "agent acquire with fills held");
    fabric.hold_fills = 1'b0;
    wait_idle(400, "stale fills");
    reads = fabric.reads_accepted;
    for (int index = 0; index < 6; index++) begin
      void'(load_exact(index % 2, lines[index], memory(lines[index])));
      wait_idle(200, "load after stale fill");
    end
    expect_reads(reads, 6, "stale fills must not install");

    // Owned written sectors stay, everything else goes
    context_note = "owned lines";
    lines[0] = line(1, 45, 32'h1000);
    lines[1] = line(2, 45, 32'h1001);
    lines[2] = line(3, 45, 32'h1002);
    warm(0, lines[0]);
    warm(1, lines[0] | 48'h40);
    warm(0, lines[1]);
    warm(1, lines[1] | 48'h40);
    warm(0, lines[2]);
    void'(store(0, lines[0], next_data(), 64'h0000_0000_FFFF_0000, AGENT));
    void'(store(1, lines[1] | 48'h40, next_data(), FULL_MASK, SYSTEM));
    wait_idle(200, "owning stores");
    kept[0] = memory(lines[0]);
    kept[1] = memory(lines[1] | 48'h40);
    external_write(lines[0], next_data());
    external_write(lines[0] | 48'h40, next_data());
    external_write(lines[1], next_data());
    external_write(lines[1] | 48'h40, next_data());
    external_write(lines[2], next_data());
    void'(acquire(1, AGENT));
    wait_idle(200, "agent acquire");
    reads = fabric.reads_accepted;
    void'(load_exact(0, lines[0], kept[0]));
    void'(load_exact(0, lines[0] | 48'h40, memory(lines[0] | 48'h40)));
    void'(load_exact(1, lines[1], memory(lines[1])));
    void'(load_exact(1, lines[1] | 48'h40, kept[1]));
    void'(load_exact(0, lines[2], memory(lines[2])));
    wait_idle(400, "loads after the acquire");
    expect_reads(reads, 3, "the acquire keeps only the written sectors of owned lines");

    // A store just ahead of the acquire on the same port
    context_note = "store ahead of the acquire";
    lines[3] = line(4, 46, 32'h1100);
    warm(0, lines[3]);
    stored = next_data();
    void'(store(0, lines[3], stored, FULL_MASK, AGENT));
    void'(acquire(0, AGENT));
    wait_idle(300, "store then acquire");
    external_write(lines[3], next_data());
    reads = fabric.reads_accepted;
    void'(load_exact(1, lines[3], stored));
    wait_idle(200, "load of the stored line");
    expect_reads(reads, 0, "a store accepted before the acquire keeps its sector");

    // The other port in the acceptance cycle, and requests held by the barrier
    context_note = "requests around the barrier";
    lines[4] = line(5, 47, 32'h1200);
    lines[5] = line(6, 47, 32'h1201);
    warm(0, lines[4]);
    warm(0, lines[5]);
    old_data = memory(lines[4]);
    new_data = next_data();
    external_write(lines[4], new_data);
    external_write(lines[5], next_data());
    wait_idle(10, "quiet ports");
    begin
      request_t request = make(LOAD, WORKGROUP, lines[4], '0, '0);
      request.expect_mode = EXPECT_STATUS;
      request.expect_status = OK;
      void'(acquire(0, AGENT));
      void'(send(1, request));
    end
    for (int index = 0; index < 4; index++)
      void'(load_exact(0, lines[5], memory(lines[5])));
    wait_idle(400, "barrier");
    if (last_data[1] !== old_data && last_data[1] !== new_data)
      fail($sformatf("load beside the acquire returned neither order, %s", first_difference(new_data, last_data[1])));

    // Workgroup scope changes nothing, system scope drops
    context_note = "workgroup and system scope";
    lines[0] = line(7, 48, 32'h1300);
    warm(1, lines[0]);
    old_data = memory(lines[0]);
    external_write(lines[0], next_data());
    void'(acquire(1, WORKGROUP));
    wait_idle(100, "workgroup acquire");
    reads = fabric.reads_accepted;
    void'(load_exact(0, lines[0], old_data));
    wait_idle(100, "load after the workgroup acquire");
    expect_reads(reads, 0, "a workgroup acquire changes nothing");
    void'(acquire(1, SYSTEM));
    wait_idle(200, "system acquire");
    void'(load_exact(0, lines[0], memory(lines[0])));
    wait_idle(200, "load after the system acquire");
    context_note = "";
  endtask

  // STORES
  task automatic test_stores();
    logic [47:0] sectors [8];
    logic [47:0] addr;
    logic [511:0] first;
    logic [511:0] second;
    logic [511:0] found;
    int reads;
    int serial;

    // Store merge under loads on both ports; port 0 issues every store
    context_note = "store merge";
    for (int index = 0; index < 8; index++) begin
      sectors[index] = line(index, 50, 32'h1400 + index, index % 2);
      if (index < 6)
        warm(index % 2, sectors[index]);
    end
    for (int step = 0; step < 200; step++) begin
      addr = sectors[random_below(random_state, 8)] | 48'(random_below(random_state, 64));
      if (random_below(random_state, 100) < 45)
        void'(store(0, addr, next_data(), random_mask(), 2'(random_below(random_state, 3))));
      else
        void'(load(random_below(random_state, 2), addr));
    end
    wait_idle(2000, "store merge");

    // A store miss does not allocate
    context_note = "store miss";
    addr = line(0, 51, 32'h1500);
    void'(store(0, addr, next_data(), FULL_MASK));
    wait_idle(200, "store miss");
    reads = fabric.reads_accepted;
    void'(load(0, addr));
    wait_idle(200, "load after a store miss");
    expect_reads(reads, 1, "a store miss must not allocate");

    // Load behind a store, store behind a load, on one port
    context_note = "order on one port";
    addr = line(1, 52, 32'h1600, 1);
    void'(store(0, addr, next_data(), 64'h00FF_0000));
    void'(load(0, addr));
    void'(load(0, addr));
    void'(store(0, addr, next_data(), FULL_MASK));
    void'(load(0, addr));
    wait_idle(400, "order on one port");

    // Two stores to one sector on the two ports in one cycle
    for (int trial = 0; trial < 2; trial++) begin
      context_note = $sformatf("stores on both ports, trial %0d", trial);
      addr = line(2, 53, 32'h1700 + trial);
      if (trial == 0)
        warm(0, addr);
      first = next_data();
      second = next_data();
      wait_idle(10, "quiet ports");
      void'(store(0, addr, first, FULL_MASK));
      void'(store(1, addr, second, FULL_MASK));
      wait_idle(300, "stores on both ports");
      found = memory(addr);
      if (found !== first && found !== second)
        fail("fabric holds neither of two stores to one sector");
      resync(sector_of(addr));
      void'(load(0, addr));
      void'(load(1, addr));
      wait_idle(200, "loads after stores on both ports");
    end

    // A store with an empty mask
    context_note = "empty mask";
    addr = line(3, 54, 32'h1800);
    warm(0, addr);
    void'(store(0, addr, next_data(), 64'd0, SYSTEM));
    wait_idle(200, "empty store");
    void'(load(1, addr));
    wait_idle(200, "load after an empty store");

    // A store against a fill in flight
    context_note = "store against a fill";
    addr = line(4, 55, 32'h1900);
    fabric.hold_fills = 1'b1;
    void'(load_exact(1, addr, memory(addr)));
    wait_reads(1, 200, "read before the store");
    serial = store(1, addr, next_data(), FULL_MASK);
    wait_answered(serial, 300, "store with a fill held");
    fabric.hold_fills = 1'b0;
    wait_idle(300, "fill after the store");
    reads = fabric.reads_accepted;
    void'(load(0, addr));
    wait_idle(200, "load after the overtaken fill");
    expect_reads(reads, 1, "a fill overtaken by a store must not install");

    // Stores against fills in flight, every tracker entry of every bank
    // Each bank holds 32 misses and takes stores to half of them, then to the
    // other half. Exactly the stored sectors must miss again, so a fill marked
    // without its store, or left unmarked, shows in the read count.
    for (int half = 0; half < 2; half++)
      for (int bank = 0; bank < 8; bank++) begin
        context_note = $sformatf("stores against fills, bank %0d half %0d", bank, half);
        fabric.hold_fills = 1'b1;
        for (int index = 0; index < 32; index++)
          void'(load(0, line(bank, 32 + index, 32'h1B00 + 2 * bank + half)));
        wait_reads(32, 400, "reads before the stores");
        for (int index = half; index < 32; index += 2)
          serial = store(1, line(bank, 32 + index, 32'h1B00 + 2 * bank + half), next_data(), FULL_MASK);
        wait_answered(serial, 600, "stores with fills held");
        fabric.hold_fills = 1'b0;
        wait_idle(800, "fills after the stores");
        reads = fabric.reads_accepted;
        for (int index = 0; index < 32; index++)
          void'(load(1 - index % 2, line(bank, 32 + index, 32'h1B00 + 2 * bank + half)));
        wait_idle(800, "loads after the fills");
        expect_reads(reads, 16, "exactly the fills overtaken by a store must not install");
      end

    // A second miss while the first fill is in flight
    context_note = "second miss";
    addr = line(5, 56, 32'h1A00, 1);
    fabric.hold_fills = 1'b1;
    void'(load(0, addr));
    wait_reads(1, 200, "first read");
    void'(load(1, addr));
    wait_reads(1, 200, "second read of the same sector");
    fabric.hold_fills = 1'b0;
    wait_idle(300, "two fills of one sector");
    reads = fabric.reads_accepted;
    void'(load(0, addr));
    void'(load(1, addr));
    wait_idle(200, "loads after two fills");
    expect_reads(reads, 0, "the first fill installs the sector");
    context_note = "";
  endtask

  // PSEUDO-LRU BITS OF EVERY SET
  // Each round gives every set at most one request, so every install still
  // follows the bits of its own set. Even sets are left naming way 2 and odd
  // sets way 0, and each parity is checked after rounds on the other parity
  // that touch other ways, so a set that took the touches of its neighbours
  // would evict another line.
  task automatic sweep_round(int parity, int index, int misses, string what);
    int reads = fabric.reads_accepted;
    for (int set_index = 0; set_index < 64; set_index++)
      if (parity < 0 || set_index % 2 == parity)
        for (int bank = 0; bank < 8; bank++)
          void'(load((bank + set_index) % 2, line(bank, set_index, 32'h2800 + index)));
    wait_idle(4000, what);
    expect_reads(reads, misses, what);
  endtask

  task automatic test_sweep();
    int order [4];

    context_note = "pseudo-LRU bits of every set";
    for (int index = 0; index < 4; index++)
      sweep_round(-1, index, 64 * 8, "fill every way");
    sweep_round(0, 1, 0, "hits on way 1 of the even sets");
    sweep_round(1, 2, 0, "hits on way 2 of the odd sets");
    sweep_round(0, 4, 32 * 8, "fifth line of the even sets");
    order = '{3, 4, 1, 0};
    foreach (order[step])
      sweep_round(0, order[step], 0, "the fifth line of an even set must evict way 2");
    sweep_round(1, 4, 32 * 8, "fifth line of the odd sets");
    for (int index = 1; index < 5; index++)
      sweep_round(1, index, 0, "the fifth line of an odd set must evict way 0");
    void'(acquire(0, AGENT));
    wait_idle(400, "acquire after the sweep");

    // Bits 1 and 2 set, so the even sets must evict way 3 and the odd sets way 1
    context_note = "pseudo-LRU bits 1 and 2 of every set";
    for (int index = 5; index < 9; index++)
      sweep_round(-1, index, 64 * 8, "fill every way again");
    sweep_round(0, 7, 0, "hits on way 2 of the even sets");
    sweep_round(0, 5, 0, "hits on way 0 of the even sets");
    sweep_round(1, 5, 0, "hits on way 0 of the odd sets");
    sweep_round(1, 8, 0, "hits on way 3 of the odd sets");
    sweep_round(-1, 9, 64 * 8, "fifth line of every set");
    for (int index = 5; index < 8; index++)
      sweep_round(0, index, 0, "the fifth line of an even set must evict way 3");
    for (int index = 5; index < 9; index++)
      if (index != 6)
        sweep_round(1, index, 0, "the fifth line of an odd set must evict way 1");
    void'(acquire(0, AGENT));
    wait_idle(400, "acquire after the second sweep");
    context_note = "";
  endtask

  // WHOLE ARRAY
  // Every way of every set of every bank holds a line, with the same tags in
  // every set, so a wrong tag or data address shows as a false hit or wrong
  // data. Stores then own half the lines, everything changes behind the
  // cache, and an acquire must keep exactly the written sectors.
  function automatic logic [47:0] march_line(int bank, int set_index, int way);
    return line(bank, set_index, 32'h300 + way, (set_index + way) % 2);
  endfunction

  function automatic bit march_owned(int set_index, int way);
    return way == set_index % 4 || way == (set_index + 1) % 4;
  endfunction

  task automatic test_march();
    logic [511:0] kept [logic [47:0]];
    logic [47:0] addr;
    int reads;

    context_note = "fill the array";
    for (int way = 0; way < 4; way++) begin
      for (int set_index = 0; set_index < 64; set_index++)
        for (int bank = 0; bank < 8; bank++)
          void'(load((bank + set_index + way) % 2, march_line(bank, set_index, way)));
      wait_idle(4000, "fill every way");
    end

    context_note = "read the array";
    reads = fabric.reads_accepted;
    for (int set_index = 0; set_index < 64; set_index++)
      for (int way = 0; way < 4; way++)
        for (int bank = 0; bank < 8; bank++)
          void'(load((bank + way) % 2, march_line(bank, set_index, way)));
    wait_idle(4000, "read every way");
    expect_reads(reads, 0, "every set holds its four lines");

    // Set s owns the lines of ways s and s + 1 (mod 4), so owned lines sit in
    // every way; the first also holds its other, unwritten sector.
    context_note = "own half the array";
    for (int set_index = 0; set_index < 64; set_index++)
      for (int bank = 0; bank < 8; bank++)
        void'(load(bank % 2, march_line(bank, set_index, set_index % 4) ^ 48'h40));
    wait_idle(2000, "second sectors of the first owned way");
    for (int set_index = 0; set_index < 64; set_index++)
      for (int bank = 0; bank < 8; bank++)
        for (int way = 0; way < 4; way++)
          if (march_owned(set_index, way)) begin
            addr = march_line(bank, set_index, way);
            void'(store(int'(addr[6] ^ addr[10]), addr, next_data(), next_random(random_state),
                        2'(random_below(random_state, 3))));
          end
    wait_idle(4000, "owning stores");

    context_note = "acquire over the whole array";
    for (int set_index = 0; set_index < 64; set_index++)
      for (int bank = 0; bank < 8; bank++) begin
        for (int way = 0; way < 4; way++) begin
          addr = march_line(bank, set_index, way);
          if (march_owned(set_index, way))
            kept[addr] = memory(addr);
          external_write(addr, next_data());
        end
        external_write(march_line(bank, set_index, set_index % 4) ^ 48'h40, next_data());
      end
    void'(acquire(1, AGENT));
    wait_idle(400, "acquire over the whole array");

    // The last sets scanned are loaded first, right behind the response.
    reads = fabric.reads_accepted;
    for (int set_index = 63; set_index >= 0; set_index--)
      for (int bank = 0; bank < 8; bank++) begin
        for (int way = 0; way < 4; way++) begin
          addr = march_line(bank, set_index, way);
          void'(load_exact((bank + way) % 2, addr, march_owned(set_index, way) ? kept[addr] : memory(addr)));
        end
        addr = march_line(bank, set_index, set_index % 4) ^ 48'h40;
        void'(load_exact(bank % 2, addr, memory(addr)));
      end
    wait_idle(6000, "loads after the acquire");
    expect_reads(reads, 64 * 8 * 3, "the acquire keeps exactly the written sectors");
    context_note = "";
  endtask

  // RANDOM TRAFFIC
  // Stores to a sector always use the port given by address bits 6 and 10,
  // so each sector's stores are ordered and every load has a bounded set of
  // allowed values.
  task automatic test_random();
    logic [47:0] pool [$];
    logic [47:0] addr;
    int banks [$];
    int count = 500;
    int choice;
    int gap;

    // Odd seeds crowd three banks, even seeds spread over all eight.
    if (seed % 2 == 1)
      banks = '{1, 4, 6};
    else
      banks = '{0, 1, 2, 3, 4, 5, 6, 7};
    fabric.ready_percent = seed % 2 == 1 ? 75 : 35;
    fabric.latency_min = 1;
    fabric.latency_max = seed % 2 == 1 ? 30 : 80;
    fabric.error_percent = seed % 2 == 1 ? 0 : 4;
    foreach (banks[index])
      for (int set_index = 7; set_index <= 9; set_index += 2)
        for (int tag = 0; tag < (seed % 2 == 1 ? 6 : 5); tag++) begin
          logic [31:0] high = 32'(next_random(random_state));
          pool.push_back(line(banks[index], set_index, {high[31:8], 8'(tag)}, 0));
          pool.push_back(line(banks[index], set_index, {high[31:8], 8'(tag)}, 1));
        end
    for (int step = 0; step < count; step++)
      for (int port = 0; port < 2; port++) begin
        addr = pool[random_below(random_state, pool.size())] | 48'(random_below(random_state, 64));
        choice = random_below(random_state, 100);
        gap = random_below(random_state, 100) < 70 ? 0 : random_below(random_state, 4);
        if (choice < 35 && int'(addr[6] ^ addr[10]) == port) begin
          void'(store(port, addr, next_data(), random_mask(), 2'(random_below(random_state, 4)), gap));
        end else if (choice < 38) begin
          void'(acquire(port, random_below(random_state, 3) == 0 ? AGENT : WORKGROUP));
        end else if (choice < 40) begin
          void'(config_read(port, random_below(random_state, 2) == 0 ? REG_ID : REG_ECC_COUNT));
        end else if (choice < 42) begin
          if (random_below(random_state, 2) == 0)
            void'(acquire(port, 2'd3));
          else
            void'(send(port, make(3'(5 + random_below(random_state, 3)), WORKGROUP, addr, next_data(), FULL_MASK)));
        end else if (choice < 44 && port == 0) begin
          void'(send(0, make(CONFIG_WRITE, 2'(random_below(random_state, 4)), REG_ECC_COUNT, next_data(),
                             next_random(random_state))));
        end else begin
          // Loads ignore their mask and data, and pass any scope to the fabric.
          request_t request = make(LOAD, 2'(random_below(random_state, 4)), addr, next_data(),
                                   next_random(random_state));
          request.gap = gap;
          void'(send(port, request));
        end
      end
    wait_idle(count * 30, "random traffic");
  endtask

  function automatic logic [63:0] random_mask();
    case (random_below(random_state, 6))
      0: return FULL_MASK;
      1: return 64'hFFFF << (16 * random_below(random_state, 4));
      2: return 64'd0;
      3: return 64'd1 << random_below(random_state, 64);
      default: return next_random(random_state);
    endcase
  endfunction


  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "model";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(next_random(random_state));
    fabric.random_state = random_state ^ 64'h1234_5678_9ABC_DEF1;
    $display("NOTE run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    #(0.1);
    rst_n = 1'b0;
    reset_release(16);
    wait_ready(400);
    $display("NOTE ready rose %0d cycles after reset", ready_rise_cycle[0] - release_cycle);

    case (test_name)
      "workload": test_workload();
      "model": test_model();
      "interlock": begin
        test_interlock();
        test_replacement();
      end
      "backpressure": test_backpressure();
      "reset": test_reset();
      "ecc": begin
        test_ecc_bits();
        test_ecc();
        test_ecc_fills();
        test_ecc_stores();
        test_ecc_scan();
      end
      "errors": test_errors();
      "acquire": test_acquire();
      "stores": test_stores();
      "march": begin
        test_sweep();
        test_march();
      end
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
