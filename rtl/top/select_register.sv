// Round-robin take of several lane sources into a two-entry holding register.
module select_register #(
  parameter int SOURCES = 4,
  parameter int WIDTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [SOURCES-1:0] source_valid,
  output logic [SOURCES-1:0] source_take,
  input  logic [WIDTH-1:0]   lane_data,     // taken source, merged by the lane links
  input  logic               out_take,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data
);

  logic [SOURCES-1:0] grant;
  logic               load;
  logic               skid_valid;
  logic [WIDTH-1:0]   skid_data;
  logic               main_free;
  logic               main_enable;
  logic               skid_enable;
  logic [WIDTH-1:0]   main_next;

  // SOURCE SELECT
  // Sources are taken only while the skid entry is empty, so the take does
  // not wait for out_take, which may arrive late from the far side. The take
  // also gates the sources onto the lane, which is therefore zero when the
  // skid entry is full.
  round_robin #(
    .SOURCES(SOURCES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(source_valid),
    .advance(!skid_valid),
    .grant(grant)
  );

  assign source_take = skid_valid ? '0 : grant;
  assign load = !skid_valid && (source_valid != '0);

  // MAIN AND SKID ENTRIES
  // out_take can come late, from a port or a far column, and the gates of
  // these entries see the clock before their flops. The main entry therefore
  // loads whenever it is free, and the skid entry whenever a source is taken
  // while the main entry holds one, taken or not. The skid's contents count
  // only once skid_valid is set.
  assign main_free = !out_valid || out_take;
  assign main_enable = main_free;
  assign skid_enable = out_valid && load;
  assign main_next = skid_valid ? skid_data : lane_data;

  data_register #(
    .WIDTH(WIDTH)
  ) u_main (
    .clk(clk),
    .scan_en(scan_en),
    .enable(main_enable),
    .d(main_next),
    .q(out_data)
  );

  data_register #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .scan_en(scan_en),
    .enable(skid_enable),
    .d(lane_data),
    .q(skid_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || load;
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
