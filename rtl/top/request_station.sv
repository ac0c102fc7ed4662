// Request station of one column: both port buses, the grants, and the port select of each bank.
module request_station
  import l1_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // FROM THE WEST STRIP
  input  logic [1:0]                      capture,
  input  logic [1:0][1:0]                 port_op,
  input  logic [1:0][TAG_BITS-1:0]        port_tag,
  input  logic [1:0][1:0]                 port_scope,
  input  logic [1:0][ADDR_BITS-1:0]       port_addr,
  input  logic [1:0][DATA_BITS-1:0]       port_data,
  input  logic [1:0][MASK_BITS-1:0]       port_mask,
  input  logic [1:0]                      issue_valid,   // one per row
  input  logic [1:0]                      issue_port,

  // TO THE TWO BANKS
  output logic [1:0]                      req_valid,
  output logic [1:0][1:0]                 req_op,
  output logic [1:0]                      req_port,
  output logic [1:0][TAG_BITS-1:0]        req_tag,
  output logic [1:0][1:0]                 req_scope,
  output logic [1:0][LINE_BITS-1:0]       req_line,
  output logic [1:0][SET_BITS-1:0]        req_set,
  output logic [1:0]                      req_sector,
  output logic [1:0][DATA_BITS-1:0]       req_data,
  output logic [1:0][MASK_BITS-1:0]       req_mask
);

  localparam int WIDTH = 2 + TAG_BITS + 2 + LINE_BITS + SET_BITS + 1 + DATA_BITS + MASK_BITS;
  localparam int SLICE_BITS = 64;
  localparam int SLICES = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  logic [1:0][WIDTH-1:0]  port_bus;
  logic [1:0][WIDTH-1:0]  held_bus;
  logic [1:0][WIDTH-1:0]  bank_bus;
  logic [1:0]             grant_valid;
  logic [1:0][SLICES-1:0] grant_port;   // one copy per slice of the port select

  // PORT REGISTERS
  for (genvar p = 0; p < 2; p++) begin : port
    assign port_bus[p] = {port_op[p], port_tag[p], port_scope[p],
                          port_addr[p][LINE_LSB +: LINE_BITS],
                          port_addr[p][SET_LSB +: SET_BITS],
                          port_addr[p][SECTOR_LSB],
                          port_data[p], port_mask[p]};

    data_register #(
      .WIDTH(WIDTH)
    ) u_bus (
      .clk(clk),
      .scan_en(scan_en),
      .enable(capture[p]),
      .d(port_bus[p]),
      .q(held_bus[p])
    );
  end

  // GRANTS
  // The port select of a bank is 627 bits wide and the bank registers it at
  // its edge, so each 64-bit slice takes its own copy of the grant's port,
  // which is placed among that slice's selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_port <= '0;
    end else begin
      grant_valid <= issue_valid;
      for (int r = 0; r < 2; r++) begin
        grant_port[r] <= {SLICES{issue_port[r]}};
      end
    end
  end

  // PORT SELECT
  for (genvar r = 0; r < 2; r++) begin : row
    always_comb begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        bank_bus[r][bit_index] = grant_port[r][bit_index / SLICE_BITS] ? held_bus[1][bit_index] : held_bus[0][bit_index];
      end
    end
    assign req_valid[r] = grant_valid[r];
    assign req_port[r] = grant_port[r][0];
    assign {req_op[r], req_tag[r], req_scope[r], req_line[r], req_set[r], req_sector[r],
            req_data[r], req_mask[r]} = bank_bus[r];
  end

endmodule
