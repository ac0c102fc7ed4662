// Tag pipeline of the bank: issue, tag lookup, ECC, tag write and completion.
module bank_tag_pipeline
  import l1_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // Oldest access not yet issued
  input  logic                                access_valid,
  input  logic [1:0]                          access_index,
  input  logic                                access_oldest,
  input  logic [1:0]                          access_op,
  input  logic                                access_port,
  input  logic [TAG_BITS-1:0]                 access_tag,
  input  logic [1:0]                          access_scope,
  input  logic [LINE_BITS-1:0]                access_line,
  input  logic [SET_BITS-1:0]                 access_set,
  input  logic                                access_sector,
  input  logic [3:0]                          access_word_full,
  input  logic [3:0]                          access_word_partial,
  output logic                                access_issue,
  output logic                                access_replay,
  output logic                                access_retire,

  // Oldest fill not yet issued, and its tracker entry
  input  logic                                fill_valid,
  input  logic                                fill_index,
  input  logic [ENTRY_BITS-1:0]               fill_entry,
  input  logic                                fill_error,
  input  logic [LINE_BITS-1:0]                fill_line,
  input  logic [SET_BITS-1:0]                 fill_set,
  input  logic                                fill_sector,
  input  logic                                fill_port,
  input  logic [TAG_BITS-1:0]                 fill_tag,
  output logic                                fill_issue,
  output logic                                fill_replay,
  output logic                                fill_retire,

  // Fill tracker
  output logic [ENTRY_BITS-1:0]               check_entry,
  input  logic                                check_stale,
  input  logic                                check_no_install,
  output logic [LINE_BITS-1:0]                match_line,
  output logic [SET_BITS-1:0]                 match_set,
  output logic                                match_sector,
  input  logic [ENTRIES-1:0]                  tracker_match,
  input  logic [ENTRY_BITS-1:0]               tracker_free_entry,
  input  logic [ENTRY_BITS:0]                 tracker_used,
  output logic                                tracker_allocate,
  output logic                                tracker_release,
  output logic [ENTRY_BITS-1:0]               tracker_release_entry,
  output logic                                tracker_mark_stale,
  output logic [ENTRIES-1:0]                  tracker_mark_no_install,

  // Output queue occupancy
  input  logic [1:0]                          response_count,
  input  logic                                response_popped,
  input  logic [1:0]                          fabric_count,
  input  logic                                fabric_popped,

  // Tag array
  output logic                                tag_read_enable,
  output logic [SET_BITS-1:0]                 tag_read_set,
  input  logic [WAYS-1:0][TAG_WORD_BITS-1:0]  tag_read_word,
  output logic [WAYS-1:0]                     tag_write_enable,
  output logic [SET_BITS-1:0]                 tag_write_set,
  output logic [WAYS-1:0][TAG_WORD_BITS-1:0]  tag_write_word,

  // Replacement
  output logic [SET_BITS-1:0]                 victim_set,
  input  logic [WAY_BITS-1:0]                 victim_way,
  output logic                                touch,
  output logic [SET_BITS-1:0]                 touch_set,
  output logic [WAY_BITS-1:0]                 touch_way,

  // Data array
  output logic [SET_BITS-1:0]                 data_set,
  output logic [WAY_BITS-1:0]                 data_way,
  output logic                                data_sector,
  output logic [3:0]                          data_read,
  output logic [3:0]                          data_write,
  output logic                                data_from_fill,
  output logic [1:0]                          data_index,
  output logic                                data_fill_index,
  output logic                                merge_active,
  output logic [SET_BITS-1:0]                 merge_set,
  output logic [WAY_BITS-1:0]                 merge_way,
  output logic [3:0]                          merge_words,
  output logic                                read_sector,

  // Completion: responses, fabric requests and new tracker entries
  output logic [1:0]                          complete_index,
  output logic                                complete_fill_index,
  output logic [LINE_BITS-1:0]                complete_line,
  output logic [SET_BITS-1:0]                 complete_set,
  output logic                                complete_sector,
  output logic                                complete_port,
  output logic [TAG_BITS-1:0]                 complete_tag,
  output logic [1:0]                          complete_scope,
  output logic                                response_push,
  output logic [1:0]                          response_status,
  output logic                                response_from_fill,
  output logic                                fabric_push,
  output logic                                fabric_write,

  // Status
  output logic                                acq_done,
  output logic                                init_done,
  output logic                                ecc_single,
  output logic                                ecc_double
);

  localparam int WORD_BITS = TW_CHECK_LSB + TW_CHECK_BITS;
  localparam int TAG_FIELD_BITS = TW_VALID_LSB - TW_TAG_LSB;

  localparam logic [1:0] KIND_ACCESS = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_SCAN = 2'd2;

  // STAGE REGISTERS
  // Stage 1 holds the access whose tags are on the macro outputs, stage 2
  // the access whose data are on the data macro outputs.
  logic                         t1_valid;
  logic                         t1_corrected;
  logic [1:0]                   t1_kind;
  logic                         t1_store;
  logic [1:0]                   t1_index;
  logic                         t1_fill_index;
  logic [ENTRY_BITS-1:0]        t1_entry;
  logic                         t1_fill_error;
  logic [SET_BITS-1:0]          t1_set;
  logic [LINE_BITS-1:0]         t1_line;
  logic                         t1_sector;
  logic                         t1_port;
  logic [TAG_BITS-1:0]          t1_tag;
  logic [1:0]                   t1_scope;
  logic [3:0]                   t1_word_full;
  logic [3:0]                   t1_word_partial;
  logic [TW_CHECK_BITS-1:0]     line_check;
  logic                         t1_init;
  logic                         t1_last;

  logic                         t2_valid;
  logic [1:0]                   t2_kind;
  logic                         t2_store;
  logic                         t2_hit;
  logic [WAY_BITS-1:0]          t2_way;
  logic                         t2_merge;
  logic                         t2_touch;
  logic [3:0]                   t2_word_partial;
  logic [1:0]                   t2_index;
  logic                         t2_fill_index;
  logic [ENTRY_BITS-1:0]        t2_entry;
  logic                         t2_fill_error;
  logic [SET_BITS-1:0]          t2_set;
  logic [LINE_BITS-1:0]         t2_line;
  logic                         t2_sector;
  logic                         t2_port;
  logic [TAG_BITS-1:0]          t2_tag;
  logic [1:0]                   t2_scope;
  logic [ENTRIES-1:0]           t2_no_install;

  logic                         t1_access;
  logic                         t1_fill;
  logic                         t1_scan;
  logic                         t2_access;
  logic                         t2_fill;
  logic                         t2_load;
  logic                         t2_response;
  logic                         t2_allocate;
  logic                         t2_fabric;

  assign t1_access = (t1_kind == KIND_ACCESS);
  assign t1_fill = (t1_kind == KIND_FILL);
  assign t1_scan = (t1_kind == KIND_SCAN);
  assign t2_access = (t2_kind == KIND_ACCESS);
  assign t2_fill = (t2_kind == KIND_FILL);
  assign t2_load = t2_access && !t2_store;
  assign t2_response = t2_fill || (t2_load && t2_hit);
  assign t2_allocate = t2_load && !t2_hit;
  assign t2_fabric = t2_access && (t2_store || !t2_hit);

  // SCANNER
  logic                acquire_start;
  logic                scan_issue;
  logic                scan_issue_commit;
  logic                scan_finish;
  logic                scan_active;
  logic                scan_pending;
  logic                scan_init;
  logic [SET_BITS-1:0] scan_set;
  logic                scan_last;

  bank_scanner u_scanner (
    .clk(clk),
    .reset_n(reset_n),
    .acquire_start(acquire_start),
    .issue(scan_issue_commit),
    .finish(scan_finish),
    .active(scan_active),
    .pending(scan_pending),
    .initialising(scan_init),
    .set(scan_set),
    .last(scan_last),
    .init_done(init_done)
  );

  // ISSUE
  // An access may not read the tags of a set whose tag word the access in
  // stage 1 can still write at the end of its cycle: the macro would return
  // the old word. A partial store holds issue for one cycle so that its
  // merged write has the data macros to itself.
  logic t1_writes_tag;
  logic t1_partial_store;
  logic access_is_acquire;
  logic acquire_ready;
  logic access_wait;
  logic fill_wait;
  logic fill_issue_try;
  logic access_issue_try;
  logic t0_issue;
  logic squash;
  logic t1_replay;
  logic t1_advance;
  logic enter_correction;

  assign t1_writes_tag = t1_valid && (!t1_access || t1_store || t1_corrected);
  assign t1_partial_store = t1_valid && t1_access && t1_store && (|t1_word_partial);
  assign access_is_acquire = (access_op == BANK_ACQUIRE);
  assign acquire_ready = access_valid && access_is_acquire && access_oldest;
  assign acquire_start = acquire_ready && !scan_active && !t1_valid && !t2_valid;

  assign scan_issue = scan_pending && !(t1_writes_tag && (t1_set == scan_set));

  assign fill_issue_try = !scan_active
                          && fill_valid
                          && !fill_wait
                          && !acquire_ready
                          && !t1_partial_store
                          && !(t1_writes_tag && (t1_set == fill_set));

  assign access_issue_try = !scan_active
                            && access_valid
                            && !access_is_acquire
                            && !access_wait
                            && !fill_issue_try
                            && !t1_partial_store
                            && !(t1_writes_tag && (t1_set == access_set));

  assign t0_issue = scan_issue || fill_issue_try || access_issue_try;
  assign squash = enter_correction || t1_replay;

  assign access_issue = (access_issue_try && !squash) || acquire_start;
  assign fill_issue = fill_issue_try && !squash;
  assign scan_issue_commit = scan_issue && !squash;
  assign access_replay = t1_replay && t1_access;
  assign fill_replay = t1_replay && t1_fill;

  // Issue fields
  logic [1:0]               t0_kind;
  logic [SET_BITS-1:0]      t0_set;
  logic [LINE_BITS-1:0]     t0_line;
  logic                     t0_sector;

  always_comb begin
    if (scan_issue) begin
      t0_kind = KIND_SCAN;
      t0_set = scan_set;
    end else if (fill_issue_try) begin
      t0_kind = KIND_FILL;
      t0_set = fill_set;
    end else begin
      t0_kind = KIND_ACCESS;
      t0_set = access_set;
    end
  end

  assign t0_line = fill_issue_try ? fill_line : access_line;
  assign t0_sector = fill_issue_try ? fill_sector : access_sector;

  // The reset initialisation writes without reading.
  assign tag_read_enable = t0_issue && !(scan_issue && scan_init);
  assign tag_read_set = t0_set;

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t1_valid <= 1'b0;
      t1_corrected <= 1'b0;
    end else if (enter_correction) begin
      t1_corrected <= 1'b1;
    end else begin
      t1_valid <= t0_issue && !t1_replay;
      t1_corrected <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (t0_issue && !enter_correction) begin
      t1_kind <= t0_kind;
      t1_store <= (t0_kind == KIND_ACCESS) && (access_op == BANK_STORE);
      t1_index <= access_index;
      t1_fill_index <= fill_index;
      t1_entry <= fill_entry;
      t1_fill_error <= fill_error;
      t1_set <= t0_set;
      t1_line <= t0_line;
      t1_sector <= t0_sector;
      t1_port <= fill_issue_try ? fill_port : access_port;
      t1_tag <= fill_issue_try ? fill_tag : access_tag;
      t1_scope <= access_scope;
      t1_word_full <= access_word_full;
      t1_word_partial <= access_word_partial;
      t1_init <= scan_init;
      t1_last <= scan_last;
    end
  end

  // TAG CHECK
  // The compare runs on the raw word; the ECC check runs beside it and, on
  // an error, holds the access in stage 1 for one more cycle, in which it
  // compares on the corrected words and writes them back.
  logic [WAYS-1:0][WORD_BITS-1:0] raw_word;
  logic [WAYS-1:0][WORD_BITS-1:0] raw_corrected;
  logic [WAYS-1:0]                raw_error;
  logic [WAYS-1:0]                raw_single;
  logic [WAYS-1:0]                raw_double;
  logic [WAYS-1:0][WORD_BITS-1:0] corrected_word;
  logic [WAYS-1:0]                corrected_error;
  logic [WAYS-1:0]                corrected_double;
  logic [WAYS-1:0][WORD_BITS-1:0] fixed_word;
  logic [WAYS-1:0][WORD_BITS-1:0] base_word;
  logic [WAYS-1:0]                raw_hit;
  logic [WAYS-1:0]                raw_present;
  logic [WAYS-1:0]                raw_empty;
  logic [WAYS-1:0]                fixed_hit;
  logic [WAYS-1:0]                fixed_present;
  logic [WAYS-1:0]                fixed_empty;
  logic [WAYS-1:0]                hit;
  logic [WAYS-1:0]                present;
  logic [WAYS-1:0]                empty;

  for (genvar way = 0; way < WAYS; way++) begin : g_check
    assign raw_word[way] = tag_read_word[way][WORD_BITS-1:0];

    bank_tag_ecc_check u_check (
      .word(raw_word[way]),
      .error(raw_error[way]),
      .single_error(raw_single[way]),
      .double_error(raw_double[way]),
      .corrected(raw_corrected[way])
    );

    // A way with a double error counts as invalid.
    assign fixed_word[way] = corrected_double[way] ? '0 : corrected_word[way];

    bank_tag_compare u_raw_compare (
      .word(raw_word[way][TW_VALID_LSB+1:0]),
      .line(t1_line),
      .sector(t1_sector),
      .hit(raw_hit[way]),
      .present(raw_present[way]),
      .empty(raw_empty[way])
    );

    bank_tag_compare u_fixed_compare (
      .word(fixed_word[way][TW_VALID_LSB+1:0]),
      .line(t1_line),
      .sector(t1_sector),
      .hit(fixed_hit[way]),
      .present(fixed_present[way]),
      .empty(fixed_empty[way])
    );

    assign base_word[way] = t1_corrected ? fixed_word[way] : raw_word[way];
  end

  assign hit = t1_corrected ? fixed_hit : raw_hit;
  assign present = t1_corrected ? fixed_present : raw_present;
  assign empty = t1_corrected ? fixed_empty : raw_empty;

  // Corrected words, kept for the second cycle of an access with an error
  logic correction_clk;

  clock_gate u_correction_gate (
    .clk(clk),
    .enable(t1_valid && !t1_corrected),
    .scan_en(scan_en),
    .gated_clk(correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    corrected_word <= raw_corrected;
    corrected_error <= raw_error;
    corrected_double <= raw_double;
  end

  // Check bits of the word that a fill writes into a new way, ready well
  // before the tag read
  bank_tag_ecc_encode u_line_check (
    .payload({5'b0, t1_sector, !t1_sector, TAG_FIELD_BITS'(t1_line)}),
    .check(line_check)
  );

  // WAY SELECT
  logic                hit_any;
  logic [WAY_BITS-1:0] hit_way;
  logic                present_any;
  logic [WAY_BITS-1:0] present_way;
  logic [WAY_BITS-1:0] empty_way;
  logic [WAY_BITS-1:0] install_way;
  logic [WAYS-1:0]     fill_target;
  logic [WAY_BITS-1:0] fixed_empty_way;
  logic [WAY_BITS-1:0] fixed_install_way;
  logic [WAYS-1:0]     fixed_fill_target;

  assign hit_any = |hit;
  assign hit_way = {hit[3] || hit[2], hit[3] || hit[1]};
  assign present_any = |present;
  assign present_way = {present[3] || present[2], present[3] || present[1]};

  always_comb begin
    empty_way = victim_way;
    fixed_empty_way = victim_way;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (empty[way]) begin
        empty_way = WAY_BITS'(way);
      end
      if (fixed_empty[way]) begin
        fixed_empty_way = WAY_BITS'(way);
      end
    end
  end

  assign install_way = present_any ? present_way : empty_way;
  assign fixed_install_way = (|fixed_present) ? {fixed_present[3] || fixed_present[2], fixed_present[3] || fixed_present[1]}
                                              : fixed_empty_way;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      fill_target[way] = present_any ? present[way] : (install_way == WAY_BITS'(way));
      fixed_fill_target[way] = (|fixed_present) ? fixed_present[way] : (fixed_install_way == WAY_BITS'(way));
    end
  end

  assign victim_set = t1_set;

  // COMPLETION
  // Space for the result is counted with what stage 2 will add, so an access
  // that leaves stage 1 always finds its queue slot or tracker entry.
  logic install_candidate;
  logic ecc_checked;
  logic error_any;
  logic write_blocked;
  logic response_space;
  logic fabric_space;
  logic tracker_space;
  logic load_complete;
  logic t1_complete;

  assign install_candidate = t1_fill
                             && !t1_fill_error
                             && !check_stale
                             && !check_no_install
                             && !(t2_valid && t2_access && t2_store && t2_no_install[t1_entry]);
  assign check_entry = t1_entry;

  assign ecc_checked = t1_valid && !t1_corrected && (t1_access || install_candidate || (t1_scan && !t1_init));
  assign error_any = |raw_error;
  assign enter_correction = ecc_checked && error_any;
  assign write_blocked = !t1_corrected && error_any;

  assign response_space = (3'(response_count) + 3'(t2_valid && t2_response)) < 3'(BANK_RESPONSE_QUEUE_DEPTH);
  assign fabric_space = (3'(fabric_count) + 3'(t2_valid && t2_fabric)) < 3'(BANK_FABRIC_QUEUE_DEPTH);
  assign tracker_space = ((ENTRY_BITS+1)'(tracker_used) + (ENTRY_BITS+1)'(t2_valid && t2_allocate)) < (ENTRY_BITS+1)'(ENTRIES);

  assign load_complete = hit_any ? response_space : (tracker_space && fabric_space);

  always_comb begin
    if (t1_access) begin
      t1_complete = t1_store ? fabric_space : load_complete;
    end else if (t1_fill) begin
      t1_complete = response_space;
    end else begin
      t1_complete = 1'b1;
    end
  end

  assign t1_advance = t1_valid && !enter_correction && t1_complete;
  assign t1_replay = t1_valid && !enter_correction && !t1_complete;

  // TAG WRITE
  logic store_write;
  logic fill_write;
  logic acquire_write;
  logic clear_write;

  assign store_write = t1_valid && t1_access && t1_store && hit_any && fabric_space && !write_blocked;
  assign fill_write = t1_valid && install_candidate && response_space && !hit_any && !write_blocked;
  assign acquire_write = t1_valid && t1_scan && !t1_init && !write_blocked;
  assign clear_write = t1_valid && t1_scan && t1_init;

  // The word of each way follows from the stage 1 operation alone; the
  // compare and the ECC check reach only the write enables. In the second
  // cycle of an ECC error the target comes from the corrected words, which
  // are flip-flops.
  for (genvar way = 0; way < WAYS; way++) begin : g_update
    bank_tag_update u_update (
      .base_word(base_word[way]),
      .store(t1_access && t1_store),
      .fill(t1_fill),
      .acquire_scan(t1_scan && !t1_init),
      .clear(t1_scan && t1_init),
      .target(!t1_corrected || (t1_store ? fixed_hit[way] : fixed_fill_target[way])),
      .line_present(present[way]),
      .sector(t1_sector),
      .scope(t1_scope),
      .line(t1_line),
      .line_check(line_check),
      .write_word(tag_write_word[way])
    );

    assign tag_write_enable[way] = (store_write && hit[way])
                                   || (fill_write && fill_target[way])
                                   || acquire_write
                                   || clear_write
                                   || (t1_valid && t1_corrected && corrected_error[way]);
  end

  assign tag_write_set = t1_set;

  // DATA ACCESS
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      data_read[word] = t1_valid && t1_access && (!t1_store || t1_word_partial[word]);
      data_write[word] = (store_write && t1_word_full[word]) || fill_write;
    end
  end

  assign data_set = t1_set;
  assign data_way = t1_fill ? install_way : hit_way;
  assign data_sector = t1_sector;
  assign data_from_fill = t1_fill;
  assign data_index = t1_index;
  assign data_fill_index = t1_fill_index;

  // Fills in flight for the store's sector, with the entry that stage 2
  // allocates in this cycle
  logic [ENTRIES-1:0] new_entry_match;

  assign match_line = t1_line;
  assign match_set = t1_set;
  assign match_sector = t1_sector;
  assign new_entry_match = (t2_valid && t2_allocate && (t2_line == t1_line) && (t2_set == t1_set) && (t2_sector == t1_sector))
                           ? (ENTRIES'(1) << tracker_free_entry) : '0;

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_advance && !t1_scan;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_advance) begin
      t2_kind <= t1_kind;
      t2_store <= t1_store;
      t2_hit <= hit_any;
      t2_way <= data_way;
      t2_merge <= store_write && (|t1_word_partial);
      t2_touch <= t1_access ? hit_any : fill_write;
      t2_word_partial <= t1_word_partial;
      t2_index <= t1_index;
      t2_fill_index <= t1_fill_index;
      t2_entry <= t1_entry;
      t2_fill_error <= t1_fill_error;
      t2_set <= t1_set;
      t2_line <= t1_line;
      t2_sector <= t1_sector;
      t2_port <= t1_port;
      t2_tag <= t1_tag;
      t2_scope <= t1_scope;
      t2_no_install <= tracker_match | new_entry_match;
    end
  end

  // STAGE 2 ACTIONS
  assign complete_index = t2_index;
  assign complete_fill_index = t2_fill_index;
  assign complete_line = t2_line;
  assign complete_set = t2_set;
  assign complete_sector = t2_sector;
  assign complete_port = t2_port;
  assign complete_tag = t2_tag;
  assign complete_scope = t2_scope;

  assign response_push = t2_valid && t2_response;
  assign response_status = (t2_fill && t2_fill_error) ? STATUS_FABRIC_ERROR : STATUS_OK;
  assign response_from_fill = t2_fill;
  assign fabric_push = t2_valid && t2_fabric;
  assign fabric_write = t2_store;

  assign tracker_allocate = t2_valid && t2_allocate;
  assign tracker_release = t2_valid && t2_fill;
  assign tracker_release_entry = t2_entry;
  assign tracker_mark_stale = acquire_start;
  assign tracker_mark_no_install = (t2_valid && t2_access && t2_store) ? t2_no_install : '0;

  assign fill_retire = t2_valid && t2_fill;
  assign scan_finish = t1_valid && t1_scan && t1_last && t1_advance;
  assign access_retire = (t2_valid && t2_access) || (scan_finish && !t1_init);

  assign touch = t2_valid && t2_touch;
  assign touch_set = t2_set;
  assign touch_way = t2_way;

  assign merge_active = t2_valid && t2_merge;
  assign merge_set = t2_set;
  assign merge_way = t2_way;
  assign merge_words = t2_word_partial;
  assign read_sector = t2_sector;

  // RETRY WAITS
  // An access sent back for want of a resource is not offered again until
  // that resource has freed a slot, instead of replaying every cycle.
  logic wait_response;
  logic wait_fabric;
  logic wait_tracker;
  logic fill_wait_response;

  assign access_wait = wait_response || wait_fabric || wait_tracker;
  assign fill_wait = fill_wait_response;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_response <= 1'b0;
      wait_fabric <= 1'b0;
      wait_tracker <= 1'b0;
      fill_wait_response <= 1'b0;
    end else begin
      if (access_replay && !t1_store && hit_any && !response_space) begin
        wait_response <= 1'b1;
      end else if (response_popped) begin
        wait_response <= 1'b0;
      end
      if (access_replay && (t1_store || !hit_any) && !fabric_space) begin
        wait_fabric <= 1'b1;
      end else if (fabric_popped) begin
        wait_fabric <= 1'b0;
      end
      if (access_replay && !t1_store && !hit_any && !tracker_space) begin
        wait_tracker <= 1'b1;
      end else if (tracker_release) begin
        wait_tracker <= 1'b0;
      end
      if (fill_replay) begin
        fill_wait_response <= 1'b1;
      end else if (response_popped) begin
        fill_wait_response <= 1'b0;
      end
    end
  end

  // STATUS OUTPUTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acq_done <= 1'b0;
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      acq_done <= scan_finish && !t1_init;
      ecc_single <= ecc_checked && (|raw_single);
      ecc_double <= ecc_checked && (|raw_double);
    end
  end

endmodule
