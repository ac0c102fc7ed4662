// Fill buffer of the east strip for all eight banks, with fabric credits and dispatch onto the fill bus.
module fill_buffer
  import l1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  init_done_all,

  // FABRIC
  input  logic                  fab_fill_valid,
  input  logic [7:0]            fab_fill_id,
  input  logic                  fab_fill_error,
  input  logic [DATA_BITS-1:0]  fab_fill_data,
  output logic                  fab_fill_credit,

  // BANK FILL CREDITS, THROUGH THE STATIONS
  input  logic [BANKS-1:0]      bank_fill_credit,

  // FILL BUS
  output logic                  bus_valid,
  output logic [BANK_BITS-1:0]  bus_bank,
  output logic [ENTRY_BITS-1:0] bus_entry,
  output logic                  bus_error,
  output logic [DATA_BITS-1:0]  bus_data
);

  localparam int WIDTH = 8 + 1 + DATA_BITS;
  localparam int CREDIT_BITS = $clog2(FILL_QUEUE_DEPTH + 1);
  localparam int OWED_BITS = $clog2(FILL_SLOTS + 1);

  logic [FILL_SLOTS-1:0]            slot_valid;
  logic [FILL_SLOTS-1:0]            slot_free;
  logic [FILL_SLOTS-1:0]            slot_write;
  logic [FILL_SLOTS-1:0][WIDTH-1:0] slot_data;
  logic [FILL_SLOTS-1:0]            eligible;
  logic [FILL_SLOTS-1:0]            grant;
  logic                             dispatch;
  logic [WIDTH-1:0]                 selected;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [BANKS-1:0]                 credit_held;
  logic [BANKS-1:0]                 dispatch_bank;
  logic [OWED_BITS-1:0]             owed;
  logic [OWED_BITS-1:0]             owed_next;
  logic                             initial_credits_sent;
  logic                             initial_credits;
  logic                             credit_out;
  logic                             beat_valid;
  logic [7:0]                       beat_id;
  logic                             beat_error;
  logic [DATA_BITS-1:0]             beat_data;

  // BEAT REGISTER
  // The fabric's 450 ps input budget leaves too little of the cycle for the
  // slot select and the enables of eight wide slots, so each beat is taken
  // into this register at the port and written into its slot one cycle
  // later. Its fields are loaded in every cycle, without a clock gate, so
  // that no enable waits for the late port. A beat here holds a credit like
  // one in a slot, so a slot is always free for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fab_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= fab_fill_id;
    beat_error <= fab_fill_error;
    beat_data <= fab_fill_data;
  end

  // SLOT WRITE
  // The beat goes from its register into the lowest free slot.
  always_comb begin
    slot_free = '0;
    for (int i = FILL_SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        slot_free = '0;
        slot_free[i] = 1'b1;
      end
    end
  end

  assign slot_write = slot_free & {FILL_SLOTS{beat_valid}};

  for (genvar i = 0; i < FILL_SLOTS; i++) begin : slot
    data_register #(
      .WIDTH(WIDTH)
    ) u_slot (
      .clk(clk),
      .scan_en(scan_en),
      .enable(slot_write[i]),
      .d({beat_id, beat_error, beat_data}),
      .q(slot_data[i])
    );

    assign eligible[i] = slot_valid[i] && credit_held[slot_data[i][WIDTH-1 -: BANK_BITS]];
  end

  // DISPATCH
  round_robin #(
    .SOURCES(FILL_SLOTS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible),
    .advance(1'b1),
    .grant(grant)
  );

  assign dispatch = (eligible != '0);

  always_comb begin
    selected = '0;
    for (int i = 0; i < FILL_SLOTS; i++) begin
      selected = selected | (slot_data[i] & {WIDTH{grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      bus_valid <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~grant) | slot_write;
      bus_valid <= dispatch;
    end
  end

  data_register #(
    .WIDTH(WIDTH)
  ) u_bus (
    .clk(clk),
    .scan_en(scan_en),
    .enable(dispatch),
    .d(selected),
    .q({bus_bank, bus_entry, bus_error, bus_data})
  );

  // BANK FILL CREDITS
  for (genvar b = 0; b < BANKS; b++) begin : bank
    assign credit_held[b] = (credit_count[b] != '0);
    assign dispatch_bank[b] = dispatch && (selected[WIDTH-1 -: BANK_BITS] == BANK_BITS'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[b] <= CREDIT_BITS'(FILL_QUEUE_DEPTH);
      end else if (bank_fill_credit[b] && !dispatch_bank[b]) begin
        credit_count[b] <= credit_count[b] + 1'b1;
      end else if (dispatch_bank[b] && !bank_fill_credit[b]) begin
        credit_count[b] <= credit_count[b] - 1'b1;
      end
    end
  end

  // FABRIC CREDITS
  // Eight credits are owed once the banks have cleared their tags, then one
  // for every slot that empties. They leave one per cycle.
  assign initial_credits = init_done_all && !initial_credits_sent;
  assign credit_out = (owed != '0);

  always_comb begin
    owed_next = owed;
    if (initial_credits) begin
      owed_next = owed_next + OWED_BITS'(FILL_SLOTS);
    end
    if (dispatch) begin
      owed_next = owed_next + 1'b1;
    end
    if (credit_out) begin
      owed_next = owed_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      initial_credits_sent <= 1'b0;
      fab_fill_credit <= 1'b0;
    end else begin
      owed <= owed_next;
      initial_credits_sent <= initial_credits_sent || init_done_all;
      fab_fill_credit <= credit_out;
    end
  end

endmodule
