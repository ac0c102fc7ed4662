// First-in first-out buffer at a bank's column that returns one credit per entry read.
module credit_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam int SLICE_BITS = 64;
  localparam int SLICES = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  logic [POINTER_BITS-1:0]      write_pointer;
  logic [SLICES-1:0][DEPTH-1:0] read_select;   // one-hot read pointer, one copy per slice of the head
  logic [POINTER_BITS:0]        count;
  logic [DEPTH-1:0][WIDTH-1:0]  entry;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    data_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(push && (write_pointer == POINTER_BITS'(i))),
      .d(push_data),
      .q(entry[i])
    );
  end

  assign head_valid = (count != '0);

  // HEAD SELECT
  // The head is several hundred bits wide and runs to a far column in the
  // cycle after a pop. Each 64-bit slice therefore has its own one-hot copy of
  // the read pointer, so that no select net drives the whole width.
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      head_data[bit_index] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        head_data[bit_index] = head_data[bit_index] | (entry[i][bit_index] & read_select[bit_index / SLICE_BITS][i]);
      end
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= {SLICES{DEPTH'(1)}};
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        for (int s = 0; s < SLICES; s++) begin
          read_select[s] <= {read_select[s][DEPTH-2:0], read_select[s][DEPTH-1]};
        end
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      credit <= pop;
    end
  end

endmodule
