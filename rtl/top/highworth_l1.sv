// Top level of the Highworth-L1 data cache: west strip, spine, east strip and eight banks.
module highworth_l1
  import l1_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [7:0]                     scan_in,
  output logic [7:0]                     scan_out,

  // REQUEST PORT 0
  input  logic                           req0_valid,
  output logic                           req0_ready,
  input  logic [2:0]                     req0_opcode,
  input  logic [1:0]                     req0_scope,
  input  logic [ADDR_BITS-1:0]           req0_addr,
  input  logic [TAG_BITS-1:0]            req0_tag,
  input  logic [DATA_BITS-1:0]           req0_data,
  input  logic [MASK_BITS-1:0]           req0_mask,

  // REQUEST PORT 1
  input  logic                           req1_valid,
  output logic                           req1_ready,
  input  logic [2:0]                     req1_opcode,
  input  logic [1:0]                     req1_scope,
  input  logic [ADDR_BITS-1:0]           req1_addr,
  input  logic [TAG_BITS-1:0]            req1_tag,
  input  logic [DATA_BITS-1:0]           req1_data,
  input  logic [MASK_BITS-1:0]           req1_mask,

  // RESPONSE PORTS
  output logic                           rsp0_valid,
  output logic [TAG_BITS-1:0]            rsp0_tag,
  output logic [1:0]                     rsp0_status,
  output logic [DATA_BITS-1:0]           rsp0_data,
  output logic                           rsp1_valid,
  output logic [TAG_BITS-1:0]            rsp1_tag,
  output logic [1:0]                     rsp1_status,
  output logic [DATA_BITS-1:0]           rsp1_data,

  // FABRIC REQUESTS
  output logic                           fab_req_valid,
  input  logic                           fab_req_ready,
  output logic [1:0]                     fab_req_opcode,
  output logic [1:0]                     fab_req_scope,
  output logic [7:0]                     fab_req_id,
  output logic [ADDR_BITS-1:SECTOR_LSB]  fab_req_addr,
  output logic [DATA_BITS-1:0]           fab_req_data,
  output logic [MASK_BITS-1:0]           fab_req_mask,

  // FILL RETURN
  input  logic                           fab_fill_valid,
  input  logic [7:0]                     fab_fill_id,
  input  logic                           fab_fill_error,
  input  logic [DATA_BITS-1:0]           fab_fill_data,
  output logic                           fab_fill_credit
);

  localparam int COLUMNS = 4;
  localparam int RESPONSE_BITS = TAG_BITS + 2 + DATA_BITS;
  localparam int RESPONSE_ENTRY_BITS = 1 + RESPONSE_BITS;
  localparam int FABRIC_ENTRY_BITS = 1 + 2 + ENTRY_BITS + LINE_BITS + SET_BITS + 1 + DATA_BITS + MASK_BITS;
  localparam int FABRIC_LANE_BITS = BANK_BITS + FABRIC_ENTRY_BITS;
  localparam int PACKET_BITS = 2 + 2 + 8 + (ADDR_BITS - SECTOR_LSB) + DATA_BITS + MASK_BITS;

  // RESET
  // The west synchroniser gives the internal resets and, from a copy of its
  // own, the gate of the west ports. The fabric outputs are gated by a second
  // synchroniser in the east strip, so that no gate waits for a wire across
  // the die.
  logic rst_sync_n;
  logic west_port_enable;
  logic east_port_enable;

  reset_sync #(
    .COPIES(2)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n({west_port_enable, rst_sync_n})
  );

  reset_sync u_fabric_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(east_port_enable)
  );

  // The top's own control flip-flops take a registered copy of the reset, so
  // that its fan-out stays off the gated port outputs.
  logic control_rst_n;

  always_ff @(posedge clk) begin
    control_rst_n <= rst_sync_n;
  end

  // BANK BOUNDARY
  logic [BANKS-1:0]                      bank_rst_n;
  logic [BANKS-1:0][1:0]                 bank_scan_in;
  logic [BANKS-1:0][1:0]                 bank_scan_out;
  logic [BANKS-1:0]                      bank_req_valid;
  logic [BANKS-1:0][1:0]                 bank_req_op;
  logic [BANKS-1:0]                      bank_req_port;
  logic [BANKS-1:0][TAG_BITS-1:0]        bank_req_tag;
  logic [BANKS-1:0][1:0]                 bank_req_scope;
  logic [BANKS-1:0][LINE_BITS-1:0]       bank_req_line;
  logic [BANKS-1:0][SET_BITS-1:0]        bank_req_set;
  logic [BANKS-1:0]                      bank_req_sector;
  logic [BANKS-1:0][DATA_BITS-1:0]       bank_req_data;
  logic [BANKS-1:0][MASK_BITS-1:0]       bank_req_mask;
  logic [BANKS-1:0]                      bank_req_credit;
  logic [BANKS-1:0]                      bank_fill_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]      bank_fill_entry;
  logic [BANKS-1:0]                      bank_fill_error;
  logic [BANKS-1:0][DATA_BITS-1:0]       bank_fill_data;
  logic [BANKS-1:0]                      bank_fill_credit;
  logic [BANKS-1:0]                      bank_rsp_valid;
  logic [BANKS-1:0]                      bank_rsp_port;
  logic [BANKS-1:0][TAG_BITS-1:0]        bank_rsp_tag;
  logic [BANKS-1:0][1:0]                 bank_rsp_status;
  logic [BANKS-1:0][DATA_BITS-1:0]       bank_rsp_data;
  logic [BANKS-1:0]                      bank_rsp_credit;
  logic [BANKS-1:0]                      bank_fab_valid;
  logic [BANKS-1:0]                      bank_fab_op;
  logic [BANKS-1:0][1:0]                 bank_fab_scope;
  logic [BANKS-1:0][ENTRY_BITS-1:0]      bank_fab_entry;
  logic [BANKS-1:0][LINE_BITS-1:0]       bank_fab_line;
  logic [BANKS-1:0][SET_BITS-1:0]        bank_fab_set;
  logic [BANKS-1:0]                      bank_fab_sector;
  logic [BANKS-1:0][DATA_BITS-1:0]       bank_fab_data;
  logic [BANKS-1:0][MASK_BITS-1:0]       bank_fab_mask;
  logic [BANKS-1:0]                      bank_fab_credit;
  logic [BANKS-1:0]                      bank_fab_ack;
  logic [BANKS-1:0]                      bank_acq_done;
  logic [BANKS-1:0]                      bank_init_done;
  logic [BANKS-1:0]                      bank_ecc_single;
  logic [BANKS-1:0]                      bank_ecc_double;
  logic [BANKS-1:0]                      bank_inject_enable;
  logic [BANKS-1:0]                      bank_inject_two;
  logic [BANKS-1:0][SET_BITS-1:0]        bank_inject_set;
  logic [BANKS-1:0][WAYS-1:0]            bank_inject_ways;
  logic [BANKS-1:0][5:0]                 bank_inject_bit_a;
  logic [BANKS-1:0][5:0]                 bank_inject_bit_b;

  // STATION OUTPUTS, BY BANK
  logic [COLUMNS-1:0]                    column_rst_n;
  logic [BANKS-1:0]                      station_req_credit;
  logic [BANKS-1:0]                      station_fill_credit;
  logic [BANKS-1:0]                      station_acq_done;
  logic [BANKS-1:0]                      station_init_done;
  logic [BANKS-1:0]                      station_ecc_single;
  logic [BANKS-1:0]                      station_ecc_double;
  logic                                  init_done_all;

  // REQUEST PORTS
  logic [1:0]                            head_valid;
  logic [1:0][2:0]                       head_opcode;
  logic [1:0][1:0]                       head_scope;
  logic [1:0][ADDR_BITS-1:0]             head_addr;
  logic [1:0][TAG_BITS-1:0]              head_tag;
  logic [1:0][DATA_BITS-1:0]             head_data;
  logic [1:0][MASK_BITS-1:0]             head_mask;
  logic [1:0][1:0]                       head_op;
  logic [1:0]                            pop;
  logic [1:0]                            accept_barrier;
  logic                                  open_next;

  request_port u_port0 (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .port_enable(west_port_enable),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_opcode(req0_opcode),
    .req_scope(req0_scope),
    .req_addr(req0_addr),
    .req_tag(req0_tag),
    .req_data(req0_data),
    .req_mask(req0_mask),
    .accept_barrier(accept_barrier[0]),
    .open_next(open_next),
    .pop(pop[0]),
    .head_valid(head_valid[0]),
    .head_opcode(head_opcode[0]),
    .head_scope(head_scope[0]),
    .head_addr(head_addr[0]),
    .head_tag(head_tag[0]),
    .head_data(head_data[0]),
    .head_mask(head_mask[0])
  );

  request_port u_port1 (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .port_enable(west_port_enable),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_opcode(req1_opcode),
    .req_scope(req1_scope),
    .req_addr(req1_addr),
    .req_tag(req1_tag),
    .req_data(req1_data),
    .req_mask(req1_mask),
    .accept_barrier(accept_barrier[1]),
    .open_next(open_next),
    .pop(pop[1]),
    .head_valid(head_valid[1]),
    .head_opcode(head_opcode[1]),
    .head_scope(head_scope[1]),
    .head_addr(head_addr[1]),
    .head_tag(head_tag[1]),
    .head_data(head_data[1]),
    .head_mask(head_mask[1])
  );

  // ARBITER, BARRIER AND LOCAL RESPONSES
  logic [BANKS-1:0]                      issue_valid;
  logic [BANKS-1:0]                      issue_port;
  logic [1:0][COLUMNS-1:0]               capture;
  logic                                  config_error;
  logic [63:0]                           config_read_data;
  logic                                  config_write;
  logic [1:0]                            local_valid;
  logic [1:0][TAG_BITS-1:0]              local_tag;
  logic [1:0][1:0]                       local_status;
  logic [1:0][63:0]                      local_data;
  logic [1:0]                            local_take;

  request_arbiter #(
    .COLUMNS(COLUMNS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(control_rst_n),
    .init_done_all(init_done_all),
    .head_valid(head_valid),
    .head_opcode(head_opcode),
    .head_scope(head_scope),
    .head_addr(head_addr),
    .head_tag(head_tag),
    .pop(pop),
    .accept_barrier(accept_barrier),
    .open_next(open_next),
    .req_credit(station_req_credit),
    .acq_done(station_acq_done),
    .issue_valid(issue_valid),
    .issue_port(issue_port),
    .capture(capture),
    .config_error(config_error),
    .config_read_data(config_read_data),
    .config_write(config_write),
    .local_valid(local_valid),
    .local_tag(local_tag),
    .local_status(local_status),
    .local_data(local_data),
    .local_take(local_take)
  );

  // CONFIGURATION
  logic                                  inject_enable;
  logic                                  inject_two;
  logic [BANK_BITS-1:0]                  inject_bank;
  logic [SET_BITS-1:0]                   inject_set;
  logic [WAYS-1:0]                       inject_ways;
  logic [5:0]                            inject_bit_a;
  logic [5:0]                            inject_bit_b;

  config_decoder u_config (
    .clk(clk),
    .rst_n(control_rst_n),
    .head_opcode(head_opcode[0]),
    .head_addr(head_addr[0]),
    .write_data(head_data[0][26:0]),
    .write(config_write),
    .error(config_error),
    .read_data(config_read_data),
    .ecc_single(station_ecc_single),
    .ecc_double(station_ecc_double),
    .inject_enable(inject_enable),
    .inject_two(inject_two),
    .inject_bank(inject_bank),
    .inject_set(inject_set),
    .inject_ways(inject_ways),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b)
  );

  // Every bank has left its reset initialisation.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      init_done_all <= 1'b0;
    end else begin
      init_done_all <= (station_init_done == '1);
    end
  end

  // FABRIC ACKNOWLEDGE
  // A write taken by the fabric is acknowledged to its bank. fab_req_ready
  // arrives late in the cycle, so the acceptance and the bank number are
  // registered beside the fabric output register first, and the pulse for
  // each bank is decoded from them in the next cycle, then registered again
  // at the bank's station.
  logic                                  fabric_valid;
  logic                                  accepted_write;
  logic [BANK_BITS-1:0]                  accepted_bank;
  logic [BANKS-1:0]                      fabric_ack;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      accepted_write <= 1'b0;
    end else begin
      accepted_write <= fabric_valid && fab_req_ready && (fab_req_opcode == FAB_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    accepted_bank <= fab_req_id[7 -: BANK_BITS];
  end

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      fabric_ack <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fabric_ack[b] <= accepted_write && (accepted_bank == BANK_BITS'(b));
      end
    end
  end

  // FILL BUFFER
  logic                                  fill_bus_valid;
  logic [BANK_BITS-1:0]                  fill_bus_bank;
  logic [ENTRY_BITS-1:0]                 fill_bus_entry;
  logic                                  fill_bus_error;
  logic [DATA_BITS-1:0]                  fill_bus_data;
  logic                                  fill_credit_out;

  fill_buffer u_fill_buffer (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .init_done_all(init_done_all),
    .fab_fill_valid(fab_fill_valid),
    .fab_fill_id(fab_fill_id),
    .fab_fill_error(fab_fill_error),
    .fab_fill_data(fab_fill_data),
    .fab_fill_credit(fill_credit_out),
    .bank_fill_credit(station_fill_credit),
    .bus_valid(fill_bus_valid),
    .bus_bank(fill_bus_bank),
    .bus_entry(fill_bus_entry),
    .bus_error(fill_bus_error),
    .bus_data(fill_bus_data)
  );

  assign fab_fill_credit = fill_credit_out & east_port_enable;

  // COLUMNS
  // Bank b sits in column b % 4, row b / 4. Each column holds the stations
  // of its two banks, their response and fabric buffers, and the links by
  // which the buffer heads enter the lanes.
  logic [BANKS-1:0]                          response_valid;
  logic [BANKS-1:0][RESPONSE_ENTRY_BITS-1:0] response_head;
  logic [BANKS-1:0]                          response_pop;
  logic [1:0][BANKS-1:0]                     response_source_valid;  // head bound for lane p
  logic [1:0][BANKS-1:0]                     response_take;          // by lane p's arbiter
  logic [1:0][RESPONSE_BITS-1:0]             response_into [COLUMNS];
  logic [1:0][RESPONSE_BITS-1:0]             response_lane [COLUMNS];
  logic [BANKS-1:0]                          fabric_head_valid;
  logic [BANKS-1:0][FABRIC_ENTRY_BITS-1:0]   fabric_head;
  logic [BANKS-1:0][FABRIC_LANE_BITS-1:0]    fabric_source;
  logic [BANKS-1:0]                          fabric_take;
  logic [FABRIC_LANE_BITS-1:0]               fabric_into [COLUMNS];
  logic [FABRIC_LANE_BITS-1:0]               fabric_lane [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    localparam int LOW = c;
    localparam int HIGH = c + COLUMNS;

    request_station u_request_station (
      .clk(clk),
      .rst_n(column_rst_n[c]),
      .scan_en(scan_en),
      .capture({capture[1][c], capture[0][c]}),
      .port_op(head_op),
      .port_tag(head_tag),
      .port_scope(head_scope),
      .port_addr(head_addr),
      .port_data(head_data),
      .port_mask(head_mask),
      .issue_valid({issue_valid[HIGH], issue_valid[LOW]}),
      .issue_port({issue_port[HIGH], issue_port[LOW]}),
      .req_valid({bank_req_valid[HIGH], bank_req_valid[LOW]}),
      .req_op({bank_req_op[HIGH], bank_req_op[LOW]}),
      .req_port({bank_req_port[HIGH], bank_req_port[LOW]}),
      .req_tag({bank_req_tag[HIGH], bank_req_tag[LOW]}),
      .req_scope({bank_req_scope[HIGH], bank_req_scope[LOW]}),
      .req_line({bank_req_line[HIGH], bank_req_line[LOW]}),
      .req_set({bank_req_set[HIGH], bank_req_set[LOW]}),
      .req_sector({bank_req_sector[HIGH], bank_req_sector[LOW]}),
      .req_data({bank_req_data[HIGH], bank_req_data[LOW]}),
      .req_mask({bank_req_mask[HIGH], bank_req_mask[LOW]})
    );

    bank_station #(
      .COLUMN(c),
      .COLUMNS(COLUMNS)
    ) u_bank_station (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .bank_rst_n(bank_rst_n[LOW]),
      .column_rst_n(column_rst_n[c]),
      .bank_req_credit({bank_req_credit[HIGH], bank_req_credit[LOW]}),
      .bank_fill_credit({bank_fill_credit[HIGH], bank_fill_credit[LOW]}),
      .bank_acq_done({bank_acq_done[HIGH], bank_acq_done[LOW]}),
      .bank_init_done({bank_init_done[HIGH], bank_init_done[LOW]}),
      .bank_ecc_single({bank_ecc_single[HIGH], bank_ecc_single[LOW]}),
      .bank_ecc_double({bank_ecc_double[HIGH], bank_ecc_double[LOW]}),
      .req_credit({station_req_credit[HIGH], station_req_credit[LOW]}),
      .fill_credit({station_fill_credit[HIGH], station_fill_credit[LOW]}),
      .acq_done({station_acq_done[HIGH], station_acq_done[LOW]}),
      .init_done({station_init_done[HIGH], station_init_done[LOW]}),
      .ecc_single({station_ecc_single[HIGH], station_ecc_single[LOW]}),
      .ecc_double({station_ecc_double[HIGH], station_ecc_double[LOW]}),
      .fab_ack({fabric_ack[HIGH], fabric_ack[LOW]}),
      .inject_enable(inject_enable),
      .inject_two(inject_two),
      .inject_bank(inject_bank),
      .inject_set(inject_set),
      .inject_ways(inject_ways),
      .inject_bit_a(inject_bit_a),
      .inject_bit_b(inject_bit_b),
      .bank_fab_ack({bank_fab_ack[HIGH], bank_fab_ack[LOW]}),
      .bank_inject_enable({bank_inject_enable[HIGH], bank_inject_enable[LOW]}),
      .bank_inject_two(bank_inject_two[LOW]),
      .bank_inject_set(bank_inject_set[LOW]),
      .bank_inject_ways(bank_inject_ways[LOW]),
      .bank_inject_bit_a(bank_inject_bit_a[LOW]),
      .bank_inject_bit_b(bank_inject_bit_b[LOW])
    );

    // The two banks of a column share one copy of the injection fields.
    assign bank_inject_two[HIGH] = bank_inject_two[LOW];
    assign bank_inject_set[HIGH] = bank_inject_set[LOW];
    assign bank_inject_ways[HIGH] = bank_inject_ways[LOW];
    assign bank_inject_bit_a[HIGH] = bank_inject_bit_a[LOW];
    assign bank_inject_bit_b[HIGH] = bank_inject_bit_b[LOW];

    fill_station #(
      .COLUMN(c),
      .COLUMNS(COLUMNS)
    ) u_fill_station (
      .clk(clk),
      .rst_n(column_rst_n[c]),
      .scan_en(scan_en),
      .bus_valid(fill_bus_valid),
      .bus_bank(fill_bus_bank),
      .bus_entry(fill_bus_entry),
      .bus_error(fill_bus_error),
      .bus_data(fill_bus_data),
      .fill_valid({bank_fill_valid[HIGH], bank_fill_valid[LOW]}),
      .fill_entry(bank_fill_entry[LOW]),
      .fill_error(bank_fill_error[LOW]),
      .fill_data(bank_fill_data[LOW])
    );

    assign bank_fill_entry[HIGH] = bank_fill_entry[LOW];
    assign bank_fill_error[HIGH] = bank_fill_error[LOW];
    assign bank_fill_data[HIGH] = bank_fill_data[LOW];

    assign bank_rst_n[HIGH] = bank_rst_n[LOW];

    // LANE LINKS
    for (genvar p = 0; p < 2; p++) begin : response
      lane_link #(
        .SOURCES(2),
        .WIDTH(RESPONSE_BITS)
      ) u_link (
        .lane_in(response_into[c][p]),
        .take({response_take[p][HIGH], response_take[p][LOW]}),
        .source_data({response_head[HIGH][RESPONSE_BITS-1:0], response_head[LOW][RESPONSE_BITS-1:0]}),
        .lane_out(response_lane[c][p])
      );
    end

    lane_link #(
      .SOURCES(2),
      .WIDTH(FABRIC_LANE_BITS)
    ) u_fabric_link (
      .lane_in(fabric_into[c]),
      .take({fabric_take[HIGH], fabric_take[LOW]}),
      .source_data({fabric_source[HIGH], fabric_source[LOW]}),
      .lane_out(fabric_lane[c])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : opcode
    assign head_op[p] = head_opcode[p][1:0];
  end

  // BANK BUFFERS
  for (genvar b = 0; b < BANKS; b++) begin : buffer
    credit_buffer #(
      .WIDTH(RESPONSE_ENTRY_BITS),
      .DEPTH(RSP_BUFFER_DEPTH)
    ) u_response_buffer (
      .clk(clk),
      .rst_n(column_rst_n[b % COLUMNS]),
      .scan_en(scan_en),
      .push(bank_rsp_valid[b]),
      .push_data({bank_rsp_port[b], bank_rsp_tag[b], bank_rsp_status[b], bank_rsp_data[b]}),
      .pop(response_pop[b]),
      .head_valid(response_valid[b]),
      .head_data(response_head[b]),
      .credit(bank_rsp_credit[b])
    );

    credit_buffer #(
      .WIDTH(FABRIC_ENTRY_BITS),
      .DEPTH(FAB_BUFFER_DEPTH)
    ) u_fabric_buffer (
      .clk(clk),
      .rst_n(column_rst_n[b % COLUMNS]),
      .scan_en(scan_en),
      .push(bank_fab_valid[b]),
      .push_data({bank_fab_op[b], bank_fab_scope[b], bank_fab_entry[b], bank_fab_line[b],
                  bank_fab_set[b], bank_fab_sector[b], bank_fab_data[b], bank_fab_mask[b]}),
      .pop(fabric_take[b]),
      .head_valid(fabric_head_valid[b]),
      .head_data(fabric_head[b]),
      .credit(bank_fab_credit[b])
    );

    // The bank number enters the fabric lane with the entry.
    assign fabric_source[b] = {BANK_BITS'(b), fabric_head[b]};
  end

  // RESPONSE LANES
  // Lane p carries port p. Its east segment runs from column 3 through
  // column 2 into the east group register. Its west segment runs from that
  // register through columns 1 and 0 and the local source into the response
  // port register. Each arbiter sees only the valid and port bits of its
  // sources, and its one-hot takes gate the sources onto the lane at their
  // links, so only the lane itself runs along the spine.
  logic [1:0][3:0]                       east_take;
  logic [1:0]                            east_valid;
  logic [1:0][RESPONSE_BITS-1:0]         east_data;
  logic [1:0][RESPONSE_BITS-1:0]         east_lane;
  logic [1:0][RESPONSE_BITS-1:0]         west_lane;
  logic [1:0][5:0]                       west_take;
  logic [1:0]                            lane_valid;
  logic [1:0][TAG_BITS-1:0]              lane_tag;
  logic [1:0][1:0]                       lane_status;
  logic [1:0][DATA_BITS-1:0]             lane_data;

  for (genvar b = 0; b < BANKS; b++) begin : response_source
    for (genvar p = 0; p < 2; p++) begin : lane
      assign response_source_valid[p][b] = response_valid[b] && (response_head[b][RESPONSE_BITS] == p);
    end

    // A buffer head belongs to one lane, so at most one lane takes it.
    assign response_pop[b] = response_take[0][b] || response_take[1][b];
  end

  for (genvar p = 0; p < 2; p++) begin : lane
    logic [3:0] east_source_valid;
    logic [5:0] west_source_valid;

    // east segment
    assign response_into[3][p] = '0;
    assign response_into[2][p] = response_lane[3][p];

    // sources 0 to 3: banks 2, 6, 3, 7
    for (genvar i = 0; i < 4; i++) begin : east_source
      localparam int B = 2 + (i / 2) + COLUMNS * (i % 2);
      assign east_source_valid[i] = response_source_valid[p][B];
      assign response_take[p][B] = east_take[p][i];
    end

    select_register #(
      .SOURCES(4),
      .WIDTH(RESPONSE_BITS)
    ) u_east_group (
      .clk(clk),
      .rst_n(column_rst_n[2]),
      .scan_en(scan_en),
      .source_valid(east_source_valid),
      .source_take(east_take[p]),
      .lane_data(response_lane[2][p]),
      .out_take(west_take[p][0]),
      .out_valid(east_valid[p]),
      .out_data(east_data[p])
    );

    // west segment
    lane_link #(
      .SOURCES(1),
      .WIDTH(RESPONSE_BITS)
    ) u_east_link (
      .lane_in('0),
      .take(west_take[p][0]),
      .source_data(east_data[p]),
      .lane_out(east_lane[p])
    );

    assign response_into[1][p] = east_lane[p];
    assign response_into[0][p] = response_lane[1][p];

    // sources 0 to 5: east group, banks 0, 4, 1, 5, local source
    assign west_source_valid[0] = east_valid[p];
    for (genvar i = 0; i < 4; i++) begin : west_source
      localparam int B = (i / 2) + COLUMNS * (i % 2);
      assign west_source_valid[i + 1] = response_source_valid[p][B];
      assign response_take[p][B] = west_take[p][i + 1];
    end
    assign west_source_valid[5] = local_valid[p];

    lane_link #(
      .SOURCES(1),
      .WIDTH(RESPONSE_BITS)
    ) u_local_link (
      .lane_in(response_lane[0][p]),
      .take(west_take[p][5]),
      .source_data({local_tag[p], local_status[p], {(DATA_BITS - 64){1'b0}}, local_data[p]}),
      .lane_out(west_lane[p])
    );

    response_port #(
      .SOURCES(6)
    ) u_response_port (
      .clk(clk),
      .rst_n(control_rst_n),
      .scan_en(scan_en),
      .source_valid(west_source_valid),
      .source_take(west_take[p]),
      .lane_data(west_lane[p]),
      .rsp_valid(lane_valid[p]),
      .rsp_tag(lane_tag[p]),
      .rsp_status(lane_status[p]),
      .rsp_data(lane_data[p])
    );

    assign local_take[p] = west_take[p][5];
  end

  assign rsp0_valid = lane_valid[0] & west_port_enable;
  assign rsp0_tag = lane_tag[0];
  assign rsp0_status = lane_status[0];
  assign rsp0_data = lane_data[0];
  assign rsp1_valid = lane_valid[1] & west_port_enable;
  assign rsp1_tag = lane_tag[1];
  assign rsp1_status = lane_status[1];
  assign rsp1_data = lane_data[1];

  // FABRIC REQUEST LANE
  // The lane runs from column 0 through column 1 into the west group
  // register, whose output crosses to a relay buffer at the east end. From
  // there it runs through columns 2 and 3 to the east strip, where the fabric
  // fields are formed in front of the fabric output register.
  localparam int RELAY_DEPTH = 3;
  logic [3:0]                            west_group_source_valid;
  logic [3:0]                            west_group_take;
  logic                                  west_group_valid;
  logic [FABRIC_LANE_BITS-1:0]           west_group_data;
  logic                                  relay_push;
  logic [1:0]                            relay_credits;    // free relay entries, seen from the west group
  logic                                  relay_credit;
  logic                                  relay_valid;
  logic [FABRIC_LANE_BITS-1:0]           relay_head;
  logic [FABRIC_LANE_BITS-1:0]           relay_lane;
  logic [4:0]                            east_merge_source_valid;
  logic [4:0]                            east_merge_take;
  logic [PACKET_BITS-1:0]                packet;

  // west segment
  assign fabric_into[0] = '0;
  assign fabric_into[1] = fabric_lane[0];

  // west group sources 0 to 3: banks 0, 4, 1, 5
  for (genvar i = 0; i < 4; i++) begin : west_group_source
    localparam int B = (i / 2) + COLUMNS * (i % 2);
    assign west_group_source_valid[i] = fabric_head_valid[B];
    assign fabric_take[B] = west_group_take[i];
  end

  select_register #(
    .SOURCES(4),
    .WIDTH(FABRIC_LANE_BITS)
  ) u_fabric_group (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .scan_en(scan_en),
    .source_valid(west_group_source_valid),
    .source_take(west_group_take),
    .lane_data(fabric_lane[1]),
    .out_take(relay_push),
    .out_valid(west_group_valid),
    .out_data(west_group_data)
  );

  // RELAY
  // The east merge's take would otherwise cross the segment from the east
  // strip to the west group and back in one cycle. The west group instead
  // sends on credits for the relay's entries, so no path between the two
  // crosses the segment more than once. Three entries cover the credit loop
  // of three cycles, so the lane keeps one transfer per cycle.
  assign relay_push = west_group_valid && (relay_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!column_rst_n[1]) begin
      relay_credits <= 2'(RELAY_DEPTH);
    end else if (relay_push && !relay_credit) begin
      relay_credits <= relay_credits - 1'b1;
    end else if (relay_credit && !relay_push) begin
      relay_credits <= relay_credits + 1'b1;
    end
  end

  credit_buffer #(
    .WIDTH(FABRIC_LANE_BITS),
    .DEPTH(RELAY_DEPTH)
  ) u_fabric_relay (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .scan_en(scan_en),
    .push(relay_push),
    .push_data(west_group_data),
    .pop(east_merge_take[0]),
    .head_valid(relay_valid),
    .head_data(relay_head),
    .credit(relay_credit)
  );

  // east segment
  lane_link #(
    .SOURCES(1),
    .WIDTH(FABRIC_LANE_BITS)
  ) u_fabric_group_link (
    .lane_in('0),
    .take(east_merge_take[0]),
    .source_data(relay_head),
    .lane_out(relay_lane)
  );

  assign fabric_into[2] = relay_lane;
  assign fabric_into[3] = fabric_lane[2];

  // east merge sources 0 to 4: relay, banks 2, 6, 3, 7
  assign east_merge_source_valid[0] = relay_valid;
  for (genvar i = 0; i < 4; i++) begin : east_merge_source
    localparam int B = 2 + (i / 2) + COLUMNS * (i % 2);
    assign east_merge_source_valid[i + 1] = fabric_head_valid[B];
    assign fabric_take[B] = east_merge_take[i + 1];
  end

  // Fabric fields: the bank number goes into the address and the id, and a
  // write carries no tracker entry.
  logic [BANK_BITS-1:0]                  packet_bank;
  logic                                  packet_op;
  logic [1:0]                            packet_scope;
  logic [ENTRY_BITS-1:0]                 packet_entry;
  logic [LINE_BITS-1:0]                  packet_line;
  logic [SET_BITS-1:0]                   packet_set;
  logic                                  packet_sector;
  logic [DATA_BITS-1:0]                  packet_data;
  logic [MASK_BITS-1:0]                  packet_mask;

  assign {packet_bank, packet_op, packet_scope, packet_entry, packet_line, packet_set, packet_sector,
          packet_data, packet_mask} = fabric_lane[3];
  assign packet = {1'b0, packet_op, packet_scope,
                   packet_bank, packet_op ? ENTRY_BITS'(0) : packet_entry,
                   packet_line, packet_set, packet_bank, packet_sector,
                   packet_data, packet_mask};

  select_register #(
    .SOURCES(5),
    .WIDTH(PACKET_BITS)
  ) u_fabric_port (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .source_valid(east_merge_source_valid),
    .source_take(east_merge_take),
    .lane_data(packet),
    .out_take(fab_req_ready),
    .out_valid(fabric_valid),
    .out_data({fab_req_opcode, fab_req_scope, fab_req_id, fab_req_addr, fab_req_data, fab_req_mask})
  );

  assign fab_req_valid = fabric_valid & east_port_enable;

  // SCAN
  // Chain k enters bank k and runs through both of its chains. The top's
  // own flip-flops are stitched in after placement.
  for (genvar b = 0; b < BANKS; b++) begin : scan
    assign bank_scan_in[b] = {bank_scan_out[b][0], scan_in[b]};
    assign scan_out[b] = bank_scan_out[b][1];
  end

  // BANKS
  l1_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0]),
    .req_valid(bank_req_valid[0]),
    .req_op(bank_req_op[0]),
    .req_port(bank_req_port[0]),
    .req_tag(bank_req_tag[0]),
    .req_scope(bank_req_scope[0]),
    .req_line(bank_req_line[0]),
    .req_set(bank_req_set[0]),
    .req_sector(bank_req_sector[0]),
    .req_data(bank_req_data[0]),
    .req_mask(bank_req_mask[0]),
    .req_credit(bank_req_credit[0]),
    .fill_valid(bank_fill_valid[0]),
    .fill_entry(bank_fill_entry[0]),
    .fill_error(bank_fill_error[0]),
    .fill_data(bank_fill_data[0]),
    .fill_credit(bank_fill_credit[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_port(bank_rsp_port[0]),
    .rsp_tag(bank_rsp_tag[0]),
    .rsp_status(bank_rsp_status[0]),
    .rsp_data(bank_rsp_data[0]),
    .rsp_credit(bank_rsp_credit[0]),
    .fab_valid(bank_fab_valid[0]),
    .fab_op(bank_fab_op[0]),
    .fab_scope(bank_fab_scope[0]),
    .fab_entry(bank_fab_entry[0]),
    .fab_line(bank_fab_line[0]),
    .fab_set(bank_fab_set[0]),
    .fab_sector(bank_fab_sector[0]),
    .fab_data(bank_fab_data[0]),
    .fab_mask(bank_fab_mask[0]),
    .fab_credit(bank_fab_credit[0]),
    .fab_ack(bank_fab_ack[0]),
    .acq_done(bank_acq_done[0]),
    .init_done(bank_init_done[0]),
    .ecc_single(bank_ecc_single[0]),
    .ecc_double(bank_ecc_double[0]),
    .inject_enable(bank_inject_enable[0]),
    .inject_two(bank_inject_two[0]),
    .inject_set(bank_inject_set[0]),
    .inject_ways(bank_inject_ways[0]),
    .inject_bit_a(bank_inject_bit_a[0]),
    .inject_bit_b(bank_inject_bit_b[0])
  );

  l1_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1]),
    .req_valid(bank_req_valid[1]),
    .req_op(bank_req_op[1]),
    .req_port(bank_req_port[1]),
    .req_tag(bank_req_tag[1]),
    .req_scope(bank_req_scope[1]),
    .req_line(bank_req_line[1]),
    .req_set(bank_req_set[1]),
    .req_sector(bank_req_sector[1]),
    .req_data(bank_req_data[1]),
    .req_mask(bank_req_mask[1]),
    .req_credit(bank_req_credit[1]),
    .fill_valid(bank_fill_valid[1]),
    .fill_entry(bank_fill_entry[1]),
    .fill_error(bank_fill_error[1]),
    .fill_data(bank_fill_data[1]),
    .fill_credit(bank_fill_credit[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_port(bank_rsp_port[1]),
    .rsp_tag(bank_rsp_tag[1]),
    .rsp_status(bank_rsp_status[1]),
    .rsp_data(bank_rsp_data[1]),
    .rsp_credit(bank_rsp_credit[1]),
    .fab_valid(bank_fab_valid[1]),
    .fab_op(bank_fab_op[1]),
    .fab_scope(bank_fab_scope[1]),
    .fab_entry(bank_fab_entry[1]),
    .fab_line(bank_fab_line[1]),
    .fab_set(bank_fab_set[1]),
    .fab_sector(bank_fab_sector[1]),
    .fab_data(bank_fab_data[1]),
    .fab_mask(bank_fab_mask[1]),
    .fab_credit(bank_fab_credit[1]),
    .fab_ack(bank_fab_ack[1]),
    .acq_done(bank_acq_done[1]),
    .init_done(bank_init_done[1]),
    .ecc_single(bank_ecc_single[1]),
    .ecc_double(bank_ecc_double[1]),
    .inject_enable(bank_inject_enable[1]),
    .inject_two(bank_inject_two[1]),
    .inject_set(bank_inject_set[1]),
    .inject_ways(bank_inject_ways[1]),
    .inject_bit_a(bank_inject_bit_a[1]),
    .inject_bit_b(bank_inject_bit_b[1])
  );

  l1_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2]),
    .req_valid(bank_req_valid[2]),
    .req_op(bank_req_op[2]),
    .req_port(bank_req_port[2]),
    .req_tag(bank_req_tag[2]),
    .req_scope(bank_req_scope[2]),
    .req_line(bank_req_line[2]),
    .req_set(bank_req_set[2]),
    .req_sector(bank_req_sector[2]),
    .req_data(bank_req_data[2]),
    .req_mask(bank_req_mask[2]),
    .req_credit(bank_req_credit[2]),
    .fill_valid(bank_fill_valid[2]),
    .fill_entry(bank_fill_entry[2]),
    .fill_error(bank_fill_error[2]),
    .fill_data(bank_fill_data[2]),
    .fill_credit(bank_fill_credit[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_port(bank_rsp_port[2]),
    .rsp_tag(bank_rsp_tag[2]),
    .rsp_status(bank_rsp_status[2]),
    .rsp_data(bank_rsp_data[2]),
    .rsp_credit(bank_rsp_credit[2]),
    .fab_valid(bank_fab_valid[2]),
    .fab_op(bank_fab_op[2]),
    .fab_scope(bank_fab_scope[2]),
    .fab_entry(bank_fab_entry[2]),
    .fab_line(bank_fab_line[2]),
    .fab_set(bank_fab_set[2]),
    .fab_sector(bank_fab_sector[2]),
    .fab_data(bank_fab_data[2]),
    .fab_mask(bank_fab_mask[2]),
    .fab_credit(bank_fab_credit[2]),
    .fab_ack(bank_fab_ack[2]),
    .acq_done(bank_acq_done[2]),
    .init_done(bank_init_done[2]),
    .ecc_single(bank_ecc_single[2]),
    .ecc_double(bank_ecc_double[2]),
    .inject_enable(bank_inject_enable[2]),
    .inject_two(bank_inject_two[2]),
    .inject_set(bank_inject_set[2]),
    .inject_ways(bank_inject_ways[2]),
    .inject_bit_a(bank_inject_bit_a[2]),
    .inject_bit_b(bank_inject_bit_b[2])
  );

  l1_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3]),
    .req_valid(bank_req_valid[3]),
    .req_op(bank_req_op[3]),
    .req_port(bank_req_port[3]),
    .req_tag(bank_req_tag[3]),
    .req_scope(bank_req_scope[3]),
    .req_line(bank_req_line[3]),
    .req_set(bank_req_set[3]),
    .req_sector(bank_req_sector[3]),
    .req_data(bank_req_data[3]),
    .req_mask(bank_req_mask[3]),
    .req_credit(bank_req_credit[3]),
    .fill_valid(bank_fill_valid[3]),
    .fill_entry(bank_fill_entry[3]),
    .fill_error(bank_fill_error[3]),
    .fill_data(bank_fill_data[3]),
    .fill_credit(bank_fill_credit[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_port(bank_rsp_port[3]),
    .rsp_tag(bank_rsp_tag[3]),
    .rsp_status(bank_rsp_status[3]),
    .rsp_data(bank_rsp_data[3]),
    .rsp_credit(bank_rsp_credit[3]),
    .fab_valid(bank_fab_valid[3]),
    .fab_op(bank_fab_op[3]),
    .fab_scope(bank_fab_scope[3]),
    .fab_entry(bank_fab_entry[3]),
    .fab_line(bank_fab_line[3]),
    .fab_set(bank_fab_set[3]),
    .fab_sector(bank_fab_sector[3]),
    .fab_data(bank_fab_data[3]),
    .fab_mask(bank_fab_mask[3]),
    .fab_credit(bank_fab_credit[3]),
    .fab_ack(bank_fab_ack[3]),
    .acq_done(bank_acq_done[3]),
    .init_done(bank_init_done[3]),
    .ecc_single(bank_ecc_single[3]),
    .ecc_double(bank_ecc_double[3]),
    .inject_enable(bank_inject_enable[3]),
    .inject_two(bank_inject_two[3]),
    .inject_set(bank_inject_set[3]),
    .inject_ways(bank_inject_ways[3]),
    .inject_bit_a(bank_inject_bit_a[3]),
    .inject_bit_b(bank_inject_bit_b[3])
  );

  l1_bank u_bank4 (
    .clk(clk),
    .rst_n(bank_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[4]),
    .scan_out(bank_scan_out[4]),
    .req_valid(bank_req_valid[4]),
    .req_op(bank_req_op[4]),
    .req_port(bank_req_port[4]),
    .req_tag(bank_req_tag[4]),
    .req_scope(bank_req_scope[4]),
    .req_line(bank_req_line[4]),
    .req_set(bank_req_set[4]),
    .req_sector(bank_req_sector[4]),
    .req_data(bank_req_data[4]),
    .req_mask(bank_req_mask[4]),
    .req_credit(bank_req_credit[4]),
    .fill_valid(bank_fill_valid[4]),
    .fill_entry(bank_fill_entry[4]),
    .fill_error(bank_fill_error[4]),
    .fill_data(bank_fill_data[4]),
    .fill_credit(bank_fill_credit[4]),
    .rsp_valid(bank_rsp_valid[4]),
    .rsp_port(bank_rsp_port[4]),
    .rsp_tag(bank_rsp_tag[4]),
    .rsp_status(bank_rsp_status[4]),
    .rsp_data(bank_rsp_data[4]),
    .rsp_credit(bank_rsp_credit[4]),
    .fab_valid(bank_fab_valid[4]),
    .fab_op(bank_fab_op[4]),
    .fab_scope(bank_fab_scope[4]),
    .fab_entry(bank_fab_entry[4]),
    .fab_line(bank_fab_line[4]),
    .fab_set(bank_fab_set[4]),
    .fab_sector(bank_fab_sector[4]),
    .fab_data(bank_fab_data[4]),
    .fab_mask(bank_fab_mask[4]),
    .fab_credit(bank_fab_credit[4]),
    .fab_ack(bank_fab_ack[4]),
    .acq_done(bank_acq_done[4]),
    .init_done(bank_init_done[4]),
    .ecc_single(bank_ecc_single[4]),
    .ecc_double(bank_ecc_double[4]),
    .inject_enable(bank_inject_enable[4]),
    .inject_two(bank_inject_two[4]),
    .inject_set(bank_inject_set[4]),
    .inject_ways(bank_inject_ways[4]),
    .inject_bit_a(bank_inject_bit_a[4]),
    .inject_bit_b(bank_inject_bit_b[4])
  );

  l1_bank u_bank5 (
    .clk(clk),
    .rst_n(bank_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[5]),
    .scan_out(bank_scan_out[5]),
    .req_valid(bank_req_valid[5]),
    .req_op(bank_req_op[5]),
    .req_port(bank_req_port[5]),
    .req_tag(bank_req_tag[5]),
    .req_scope(bank_req_scope[5]),
    .req_line(bank_req_line[5]),
    .req_set(bank_req_set[5]),
    .req_sector(bank_req_sector[5]),
    .req_data(bank_req_data[5]),
    .req_mask(bank_req_mask[5]),
    .req_credit(bank_req_credit[5]),
    .fill_valid(bank_fill_valid[5]),
    .fill_entry(bank_fill_entry[5]),
    .fill_error(bank_fill_error[5]),
    .fill_data(bank_fill_data[5]),
    .fill_credit(bank_fill_credit[5]),
    .rsp_valid(bank_rsp_valid[5]),
    .rsp_port(bank_rsp_port[5]),
    .rsp_tag(bank_rsp_tag[5]),
    .rsp_status(bank_rsp_status[5]),
    .rsp_data(bank_rsp_data[5]),
    .rsp_credit(bank_rsp_credit[5]),
    .fab_valid(bank_fab_valid[5]),
    .fab_op(bank_fab_op[5]),
    .fab_scope(bank_fab_scope[5]),
    .fab_entry(bank_fab_entry[5]),
    .fab_line(bank_fab_line[5]),
    .fab_set(bank_fab_set[5]),
    .fab_sector(bank_fab_sector[5]),
    .fab_data(bank_fab_data[5]),
    .fab_mask(bank_fab_mask[5]),
    .fab_credit(bank_fab_credit[5]),
    .fab_ack(bank_fab_ack[5]),
    .acq_done(bank_acq_done[5]),
    .init_done(bank_init_done[5]),
    .ecc_single(bank_ecc_single[5]),
    .ecc_double(bank_ecc_double[5]),
    .inject_enable(bank_inject_enable[5]),
    .inject_two(bank_inject_two[5]),
    .inject_set(bank_inject_set[5]),
    .inject_ways(bank_inject_ways[5]),
    .inject_bit_a(bank_inject_bit_a[5]),
    .inject_bit_b(bank_inject_bit_b[5])
  );

  l1_bank u_bank6 (
    .clk(clk),
    .rst_n(bank_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[6]),
    .scan_out(bank_scan_out[6]),
    .req_valid(bank_req_valid[6]),
    .req_op(bank_req_op[6]),
    .req_port(bank_req_port[6]),
    .req_tag(bank_req_tag[6]),
    .req_scope(bank_req_scope[6]),
    .req_line(bank_req_line[6]),
    .req_set(bank_req_set[6]),
    .req_sector(bank_req_sector[6]),
    .req_data(bank_req_data[6]),
    .req_mask(bank_req_mask[6]),
    .req_credit(bank_req_credit[6]),
    .fill_valid(bank_fill_valid[6]),
    .fill_entry(bank_fill_entry[6]),
    .fill_error(bank_fill_error[6]),
    .fill_data(bank_fill_data[6]),
    .fill_credit(bank_fill_credit[6]),
    .rsp_valid(bank_rsp_valid[6]),
    .rsp_port(bank_rsp_port[6]),
    .rsp_tag(bank_rsp_tag[6]),
    .rsp_status(bank_rsp_status[6]),
    .rsp_data(bank_rsp_data[6]),
    .rsp_credit(bank_rsp_credit[6]),
    .fab_valid(bank_fab_valid[6]),
    .fab_op(bank_fab_op[6]),
    .fab_scope(bank_fab_scope[6]),
    .fab_entry(bank_fab_entry[6]),
    .fab_line(bank_fab_line[6]),
    .fab_set(bank_fab_set[6]),
    .fab_sector(bank_fab_sector[6]),
    .fab_data(bank_fab_data[6]),
    .fab_mask(bank_fab_mask[6]),
    .fab_credit(bank_fab_credit[6]),
    .fab_ack(bank_fab_ack[6]),
    .acq_done(bank_acq_done[6]),
    .init_done(bank_init_done[6]),
    .ecc_single(bank_ecc_single[6]),
    .ecc_double(bank_ecc_double[6]),
    .inject_enable(bank_inject_enable[6]),
    .inject_two(bank_inject_two[6]),
    .inject_set(bank_inject_set[6]),
    .inject_ways(bank_inject_ways[6]),
    .inject_bit_a(bank_inject_bit_a[6]),
    .inject_bit_b(bank_inject_bit_b[6])
  );

  l1_bank u_bank7 (
    .clk(clk),
    .rst_n(bank_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[7]),
    .scan_out(bank_scan_out[7]),
    .req_valid(bank_req_valid[7]),
    .req_op(bank_req_op[7]),
    .req_port(bank_req_port[7]),
    .req_tag(bank_req_tag[7]),
    .req_scope(bank_req_scope[7]),
    .req_line(bank_req_line[7]),
    .req_set(bank_req_set[7]),
    .req_sector(bank_req_sector[7]),
    .req_data(bank_req_data[7]),
    .req_mask(bank_req_mask[7]),
    .req_credit(bank_req_credit[7]),
    .fill_valid(bank_fill_valid[7]),
    .fill_entry(bank_fill_entry[7]),
    .fill_error(bank_fill_error[7]),
    .fill_data(bank_fill_data[7]),
    .fill_credit(bank_fill_credit[7]),
    .rsp_valid(bank_rsp_valid[7]),
    .rsp_port(bank_rsp_port[7]),
    .rsp_tag(bank_rsp_tag[7]),
    .rsp_status(bank_rsp_status[7]),
    .rsp_data(bank_rsp_data[7]),
    .rsp_credit(bank_rsp_credit[7]),
    .fab_valid(bank_fab_valid[7]),
    .fab_op(bank_fab_op[7]),
    .fab_scope(bank_fab_scope[7]),
    .fab_entry(bank_fab_entry[7]),
    .fab_line(bank_fab_line[7]),
    .fab_set(bank_fab_set[7]),
    .fab_sector(bank_fab_sector[7]),
    .fab_data(bank_fab_data[7]),
    .fab_mask(bank_fab_mask[7]),
    .fab_credit(bank_fab_credit[7]),
    .fab_ack(bank_fab_ack[7]),
    .acq_done(bank_acq_done[7]),
    .init_done(bank_init_done[7]),
    .ecc_single(bank_ecc_single[7]),
    .ecc_double(bank_ecc_double[7]),
    .inject_enable(bank_inject_enable[7]),
    .inject_two(bank_inject_two[7]),
    .inject_set(bank_inject_set[7]),
    .inject_ways(bank_inject_ways[7]),
    .inject_bit_a(bank_inject_bit_a[7]),
    .inject_bit_b(bank_inject_bit_b[7])
  );

endmodule
