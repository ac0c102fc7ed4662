diff --git a/rtl/bank/bank_tag_pipeline.sv b/rtl/bank/bank_tag_pipeline.sv
index f3f973a..3dc34b8 100644
--- a/rtl/bank/bank_tag_pipeline.sv
+++ b/rtl/bank/bank_tag_pipeline.sv
@@ -503,8 +503,20 @@ module bank_tag_pipeline
 
   // The word of each way follows from the stage 1 operation alone; the
   // compare and the ECC check reach only the write enables. In the second
-  // cycle of an ECC error the target comes from the corrected words, which
-  // are flip-flops.
+  // cycle of an ECC error every way with an error is written back, so the
+  // operation's word goes only to the way that the operation writes and only
+  // when the operation completes there; every other way, and the same way of
+  // an operation that replays, gets its corrected word. The target then comes
+  // from the corrected words, which are flip-flops, and from the queue counts.
+  logic [WAYS-1:0] corrected_target;
+
+  always_comb begin
+    for (int way = 0; way < WAYS; way++) begin
+      corrected_target[way] = t1_store ? (fabric_space && fixed_hit[way])
+                                       : (install_candidate && response_space && !(|fixed_hit) && fixed_fill_target[way]);
+    end
+  end
+
   for (genvar way = 0; way < WAYS; way++) begin : g_update
     bank_tag_update u_update (
       .base_word(base_word[way]),
@@ -512,7 +524,7 @@ module bank_tag_pipeline
       .fill(t1_fill),
       .acquire_scan(t1_scan && !t1_init),
       .clear(t1_scan && t1_init),
-      .target(!t1_corrected || (t1_store ? fixed_hit[way] : fixed_fill_target[way])),
+      .target(!t1_corrected || corrected_target[way]),
       .line_present(present[way]),
       .sector(t1_sector),
       .scope(t1_scope),
diff --git a/tb/highworth_l1_tb.sv b/tb/highworth_l1_tb.sv
index 33894f6..61bbb4f 100644
--- a/tb/highworth_l1_tb.sv
+++ b/tb/highworth_l1_tb.sv
@@ -143,6 +143,7 @@ module highworth_l1_tb;
   int busy_count [2] = '{0, 0};
   bit answered [int];
   bit accepted_serial [int];
+  longint accepted_at [int];
 
   // STORE HISTORY, PER SECTOR
   logic [511:0] history_base [logic [41:0]];
@@ -186,6 +187,7 @@ module highworth_l1_tb;
   real window_to_ns = 0.0;
   int step_reads = 0;
   int step_writes = 0;
+  longint read_at [logic [41:0]];        // last fabric read of each sector
 
   // REPORTING
   function automatic void fail(string message);
@@ -443,6 +445,7 @@ module highworth_l1_tb;
     busy[port][tag] = 1'b1;
     busy_count[port]++;
     accepted_serial[entry.request.serial] = 1'b1;
+    accepted_at[entry.request.serial] = cycle;
     presenting[port] = 1'b0;
   endfunction
 
@@ -484,6 +487,7 @@ module highworth_l1_tb;
       transfer = fabric.accepted.pop_front();
       if (transfer.opcode == FABRIC_READ) begin
         step_reads++;
+        read_at[transfer.sector] = cycle;
         check_read(transfer.sector, transfer.scope, transfer.id);
       end else begin
         step_writes++;
@@ -868,6 +872,14 @@ module highworth_l1_tb;
     first_accept_cycle = '{0, 0};
   endtask
 
+  // Between the parts of a run
+  task automatic restart();
+    reset_assert();
+    reset_release(10);
+    wait_ready(400);
+    tick(8);
+  endtask
+
   // END OF RUN
   task automatic finish_run();
     fabric.hold_fills = 1'b0;
@@ -1861,6 +1873,355 @@ module highworth_l1_tb;
     context_note = "";
   endtask
 
+  // FILLS AND STORES REPLAYED FROM THE CORRECTION CYCLE
+  // Way 0 of set 58 in bank 7 carries a stuck bit, so every lookup of the
+  // set takes the correction cycle, which writes back each way in error. A
+  // fill or store that finds no queue space in that cycle is replayed, and
+  // its way must then get the corrected word alone: a fill's tag word
+  // written without its data turns later loads into hits on the old line's
+  // data. The corrected lookups in ECC_COUNT show whether the operation was
+  // replayed; one that found space at once is tried again with a new line.
+  task automatic clear_corrected();
+    int serial = config_write(0, REG_ECC_COUNT, 64'd0);
+    wait_answered(serial, 100, "clear ECC_COUNT");
+  endtask
+
+  // Port 0 must have no other response due.
+  task automatic corrected_lookups(output int lookups);
+    int serial = config_read(0, REG_ECC_COUNT);
+    wait_answered(serial, 100, "ECC_COUNT");
+    lookups = int'(last_data[0][31:0]);
+    clear_corrected();
+  endtask
+
+  // Hits on ways 1 to 3 in turn leave the pseudo-LRU bits on way 0
+  task automatic touch_ways(logic [47:0] resident [4]);
+    for (int way = 1; way < 4; way++)
+      expect_load(way % 2, resident[way], 1'b1, "lines in ways 1 to 3");
+  endtask
+
+  // Bank 7 gets the smallest share of the response lane. Fills of misses on
+  // port 0 in every bank, beside hits on port 0, ask for more than the lane
+  // carries, so bank 7's response queue stays full for a while. The fill of
+  // the line under test is held back until that has begun.
+  task automatic fill_under_congestion(int port, logic [47:0] addr, logic [31:0] other_tag,
+                                       output int fill_lookups);
+    int sent;
+    int waited = 0;
+
+    // Misses, fills held
+    fabric.hold_fills = 1'b1;
+    fabric.hold_sector[sector_of(addr)] = 1'b1;
+    void'(load(port, addr));
+    for (int index = 0; index < 48; index++)
+      void'(load(0, line(index % 8, index / 8, other_tag)));
+    wait_reads(49, 400, "misses for the congestion");
+    clear_corrected();
+
+    // Hits, then the other fills
+    for (int index = 0; index < 240; index++)
+      void'(load(0, line(index % 8, 60 + (index / 8) % 4, 32'hF00)));
+    tick(8);
+    sent = fabric.fills_sent;
+    fabric.hold_fills = 1'b0;
+    while (fabric.fills_sent - sent < 32 && waited < 400) begin
+      tick(1);
+      waited++;
+    end
+
+    // Fill under test
+    fabric.hold_sector.delete(sector_of(addr));
+    wait_idle(1500, "fill under congestion");
+    corrected_lookups(fill_lookups);
+  endtask
+
+  task automatic check_fill(int port, logic [47:0] addr, logic [511:0] held, string what);
+    bit missed;
+    logic [511:0] data;
+    load_outcome(port, addr, missed, data);
+    if (missed)
+      fail($sformatf("%s %012h missed after its fill", what, addr));
+    else if (data === held)
+      fail($sformatf("%s %012h hit on the data that way 0 held before the fill: the replayed fill left its tag word in the way without its data",
+                     what, addr));
+    else if (data !== memory(addr))
+      fail($sformatf("%s %012h returned wrong data, %s", what, addr, first_difference(memory(addr), data)));
+  endtask
+
+  task automatic note_replay(bit replayed, int attempt, int lookups, string what);
+    if (replayed)
+      $display("NOTE %s replayed from its correction cycle on try %0d, %0d lookups", what, attempt, lookups);
+    else
+      fail($sformatf("no %s was replayed from its correction cycle in %0d tries, so the case went untested", what,
+                     attempt));
+  endtask
+
+  task automatic test_ecc_replay();
+    int bank = 7;
+    int set_index = 58;
+    int tries = 4;
+    int fillers = 12;
+    logic [47:0] resident [4];
+    logic [47:0] incoming;
+    logic [511:0] held [2];
+    logic [511:0] stored;
+    logic [511:0] data;
+    bit missed;
+    bit replayed;
+    int attempt;
+    int lookups;
+    int serial;
+    int writes;
+
+    ecc_count_known = 1'b0;
+    fabric.latency_min = 1;
+    fabric.latency_max = 1;
+
+    // Set 58 filled in way order, so that the pseudo-LRU bits name way 0
+    context_note = "replays past a stuck bit, set-up";
+    void'(config_write(0, REG_ECC_INJECT, inject_value(bank, set_index, 4'b0001, 26, 0, 1'b0)));
+    wait_idle(100, "enable injection");
+    for (int way = 0; way < 4; way++)
+      resident[way] = line(bank, set_index, 32'h2300 + way);
+    for (int sector = 0; sector < 2; sector++)
+      for (int way = 0; way < 4; way++)
+        expect_load(way % 2, resident[way] | 48'(64 * sector), 1'b0, "lines of the set");
+    held[0] = memory(resident[0]);
+    held[1] = memory(resident[0] | 48'h40);
+    for (int set_offset = 0; set_offset < 4; set_offset++)
+      for (int other = 0; other < 8; other++)
+        void'(load(other % 2, line(other, 60 + set_offset, 32'hF00)));
+    wait_idle(400, "lines for the congestion");
+
+    // New line into the victim way
+    context_note = "fill replayed into the victim way";
+    replayed = 1'b0;
+    for (attempt = 0; attempt < tries && !replayed; attempt++) begin
+      incoming = line(bank, set_index, 32'h2310 + attempt);
+      fill_under_congestion(1, incoming, 32'h2400 + attempt, lookups);
+      replayed = lookups > 1;
+      check_fill(1, incoming, held[0], "new line");
+      held[0] = memory(incoming);
+      touch_ways(resident);
+    end
+    note_replay(replayed, attempt, lookups, "fill of a new line");
+
+    // Second sector into the present way
+    context_note = "fill replayed into the present way";
+    replayed = 1'b0;
+    for (attempt = 0; attempt < tries && !replayed; attempt++) begin
+      if (attempt > 0) begin
+        incoming = line(bank, set_index, 32'h2320 + attempt);
+        expect_load(0, incoming, 1'b0, "new line for way 0");
+        held[0] = memory(incoming);
+      end
+      fill_under_congestion(1, incoming | 48'h40, 32'h2410 + attempt, lookups);
+      replayed = lookups > 1;
+      check_fill(1, incoming | 48'h40, held[1], "second sector");
+      held[1] = memory(incoming | 48'h40);
+      touch_ways(resident);
+    end
+    note_replay(replayed, attempt, lookups, "fill of a second sector");
+
+    // Store hit on way 0 behind stores that fill bank 7's queue to the closed
+    // fabric port. As the port drains the queue, the stores ahead of it fill
+    // it again, so the store finds no space in its correction cycle. Only
+    // the acquire reads the owned and written bits, and it waits for the
+    // store, so an early tag write shows nowhere at the ports; the outcome is
+    // judged once the store is performed.
+    context_note = "store replayed from the correction cycle";
+    replayed = 1'b0;
+    for (attempt = 0; attempt < tries && !replayed; attempt++) begin
+      if (attempt > 0) begin
+        touch_ways(resident);
+        incoming = line(bank, set_index, 32'h2330 + attempt);
+        expect_load(0, incoming, 1'b0, "new line for way 0");
+      end
+      stored = next_data();
+      clear_corrected();
+      writes = fabric.writes_accepted;
+      fabric.ready_percent = 0;
+      for (int index = 0; index < fillers; index++)
+        void'(store(1, line(bank, 40 + index, 32'h2500 + attempt), next_data(), FULL_MASK));
+      serial = store(1, incoming, stored, FULL_MASK, AGENT);
+      tick(60);
+      if (answered.exists(serial))
+        fail("the store was answered while the fabric port was closed");
+      fabric.ready_percent = 100;
+      wait_idle(600, "stores after the fabric port opens");
+      corrected_lookups(lookups);
+      replayed = lookups > 1;
+      if (fabric.writes_accepted - writes != fillers + 1)
+        fail($sformatf("%0d fabric writes for %0d stores", fabric.writes_accepted - writes, fillers + 1));
+      load_outcome(0, incoming, missed, data);
+      if (missed)
+        fail("the stored sector missed after the store");
+      else if (data !== stored)
+        fail($sformatf("the stored sector returned wrong data after the store, %s", first_difference(stored, data)));
+    end
+    note_replay(replayed, attempt, lookups, "store");
+
+    // Performed once: the acquire keeps the written sector of the owned line
+    // and drops the other
+    external_write(incoming, next_data());
+    external_write(incoming | 48'h40, next_data());
+    void'(acquire(0, AGENT));
+    wait_idle(400, "acquire after the store");
+    load_outcome(1, incoming, missed, data);
+    if (missed)
+      fail("the stored sector missed after the acquire");
+    else if (data !== stored)
+      fail($sformatf("the stored sector returned wrong data after the acquire, %s", first_difference(stored, data)));
+    load_outcome(1, incoming | 48'h40, missed, data);
+    if (!missed)
+      fail("the sector that was not stored hit after the acquire");
+    else if (data !== memory(incoming | 48'h40))
+      fail($sformatf("the sector that was not stored returned wrong data after the acquire, %s",
+                     first_difference(memory(incoming | 48'h40), data)));
+
+    void'(config_write(0, REG_ECC_INJECT, 64'd0));
+    wait_idle(100, "disable injection");
+    fabric.latency_min = 2;
+    fabric.latency_max = 24;
+    context_note = "";
+  endtask
+
+  // FILL REPLAYED OVER ANOTHER LINE'S WORD
+  // A fixed sequence that failed before the correction cycle's tag write
+  // was mended, issued at fixed cycles from the acceptance of the
+  // ECC_INJECT write. Line A is filled into way 0 of set 58 in bank 7,
+  // whose word carries a stuck bit, and E takes the way from it. A's
+  // sector 0 then misses again while set-22 traffic fills bank 7's response
+  // queue, so its fill is replayed from its correction cycle over E's word.
+  // A later load of A must return A's data.
+
+  // A request queued after rising edge N is accepted at edge N + 1 when the
+  // port is ready.
+  task automatic issue_at(longint origin, int offset);
+    wait (cycle >= origin + offset - 1);
+  endtask
+
+  task automatic test_ecc_replay_case();
+    int bank = 7;
+    int set_index = 58;
+    logic [47:0] line_a = line(bank, set_index, 32'h231F_A91C);
+    logic [47:0] line_b = line(bank, set_index, 32'hEFDB_0925);
+    logic [47:0] line_c = line(bank, set_index, 32'h02A3_AE54);
+    logic [47:0] line_d = line(bank, set_index, 32'h4A02_3709);
+    logic [47:0] line_e = line(bank, set_index, 32'hF80B_4DA6);
+    logic [47:0] other [8];                // set 22
+    logic [41:0] sector_a = sector_of(line_a);
+    request_t request;
+    logic [511:0] data;
+    longint origin;
+    longint answer;
+    int serial;
+    int miss_serial;
+    int final_serial;
+    int lookups;
+
+    ecc_count_known = 1'b0;
+    fabric.latency_min = 1;
+    fabric.latency_max = 1;
+    for (int index = 0; index < 8; index++)
+      other[index] = line(bank, 22, 32'h2200 + index);
+
+    context_note = "fill replayed over another line's word";
+    serial = config_write(0, REG_ECC_INJECT, inject_value(bank, set_index, 4'b0001, 26, 0, 1'b0));  // 0xd0f5d
+    while (!accepted_at.exists(serial))
+      tick(1);
+    origin = accepted_at[serial];
+
+    // A into way 0, then B, D and C into ways 1, 2 and 3
+    issue_at(origin, 5);
+    void'(load(0, line_a | 48'h40));
+    issue_at(origin, 14);
+    void'(load(0, line_b));
+    issue_at(origin, 17);
+    void'(load(0, line_d));
+    issue_at(origin, 20);
+    void'(load(1, line_c));
+
+    // E replaces A in way 0
+    issue_at(origin, 104);
+    void'(load(0, line_e | 48'h40));
+    issue_at(origin, 160);
+    void'(load(0, line_e));
+
+    // Set-22 misses, and store hits that point the pseudo-LRU bits at way 0
+    issue_at(origin, 172);
+    void'(load(1, other[0]));
+    issue_at(origin, 174);
+    void'(load(1, other[1]));
+    issue_at(origin, 176);
+    void'(load(1, other[2]));
+    issue_at(origin, 177);
+    void'(store(0, line_b, next_data(), FULL_MASK));
+    issue_at(origin, 178);
+    void'(load(1, other[3]));
+    issue_at(origin, 180);
+    void'(load(1, other[0] | 48'h40));
+    void'(store(0, other[4], next_data(), FULL_MASK));
+    issue_at(origin, 182);
+    void'(load(1, other[1] | 48'h40));
+    issue_at(origin, 187);
+    void'(store(0, line_c, next_data(), FULL_MASK));
+    issue_at(origin, 188);
+    void'(store(0, line_d, next_data(), FULL_MASK));
+
+    // Miss on A, with set-22 hits and stores behind it
+    issue_at(origin, 193);
+    miss_serial = load(1, line_a);
+    for (int step = 0; step < 8; step++) begin
+      void'(load(1, other[step % 4]));
+      void'(store(1, other[4 + step % 4], next_data(), FULL_MASK));
+      void'(load(1, other[(step + 2) % 4]));
+    end
+
+    // Lookups of A's fill
+    // ECC_COUNT is cleared once A's read has left the bank and read once A
+    // is answered. The bank performs its accesses in order, so the stores
+    // have been looked up by then and the count holds the fill's lookups
+    // alone. Port 0 carries nothing else from here on.
+    while (!read_at.exists(sector_a) && cycle < origin + 400)
+      tick(1);
+    clear_corrected();
+    wait_answered(miss_serial, 400, "load of A's sector 0");
+    answer = accepted_at[miss_serial] + latency_of[miss_serial];
+    corrected_lookups(lookups);
+    if (lookups < 2)
+      fail($sformatf("the fill of A was looked up %0d times, so it was not replayed from its correction cycle and the case went untested",
+                     lookups));
+    else
+      $display("NOTE fill of A replayed from its correction cycle: read at cycle %0d, %0d lookups, load answered at cycle %0d",
+               read_at[sector_a] - origin, lookups, answer - origin);
+
+    // A's sector 0 as filled
+    request = make(LOAD, WORKGROUP, line_a, '0, '0);
+    request.expect_mode = EXPECT_STATUS;
+    request.expect_status = OK;
+    issue_at(origin, 260);
+    final_serial = send(1, request);
+    wait_answered(final_serial, 200, "final load of A");
+    data = last_data[1];
+    if (read_at[sector_a] > accepted_at[final_serial])
+      fail("A's sector 0 missed after its fill");
+    if (data === memory(line_e))
+      fail($sformatf("A's sector 0 returned E's sector 0 (word 0 %08h): the replayed fill left A's tag word in way 0 over E's data",
+                     data[31:0]));
+    else if (data !== memory(line_a))
+      fail($sformatf("A's sector 0 returned wrong data, %s", first_difference(memory(line_a), data)));
+    $display("NOTE final load of A accepted at cycle %0d, answered at cycle %0d", accepted_at[final_serial] - origin,
+             accepted_at[final_serial] + latency_of[final_serial] - origin);
+
+    wait_idle(400, "end of the fixed sequence");
+    void'(config_write(0, REG_ECC_INJECT, 64'd0));
+    wait_idle(100, "disable injection");
+    fabric.latency_min = 2;
+    fabric.latency_max = 24;
+    context_note = "";
+  endtask
+
   // ERROR RESPONSES AND REGISTERS
   task automatic test_errors();
     logic [47:0] cached = line(3, 5, 32'h0D00);
@@ -2434,12 +2795,18 @@ module highworth_l1_tb;
       "backpressure": test_backpressure();
       "reset": test_reset();
       "ecc": begin
+        test_ecc_replay_case();
+        restart();
+        test_ecc_replay();
+        restart();
         test_ecc_bits();
         test_ecc();
         test_ecc_fills();
         test_ecc_stores();
         test_ecc_scan();
       end
+      "ecc_replay": test_ecc_replay();
+      "ecc_case": test_ecc_replay_case();
       "errors": test_errors();
       "acquire": test_acquire();
       "stores": test_stores();
diff --git a/tb/l1_fabric.sv b/tb/l1_fabric.sv
index dba6b13..01ab25b 100644
--- a/tb/l1_fabric.sv
+++ b/tb/l1_fabric.sv
@@ -25,6 +25,7 @@ module l1_fabric
   // SETTINGS, WRITTEN BY THE TEST
   int ready_percent = 100;
   bit hold_fills = 1'b0;
+  bit hold_sector [logic [41:0]];      // reads of these sectors are answered only once released
   int latency_min = 2;
   int latency_max = 24;
   int error_percent = 0;
@@ -224,7 +225,7 @@ module l1_fabric
       fab_req_ready = random_below(random_state, 100) < ready_percent;
       if (!hold_fills && credits > 0) begin
         foreach (pending[index])
-          if (pending[index].ready_cycle <= cycle)
+          if (pending[index].ready_cycle <= cycle && !hold_sector.exists(pending[index].sector))
             eligible.push_back(index);
         if (eligible.size() > 0) begin
           choice = eligible[random_below(random_state, eligible.size())];
