// Sort buffer, two sides of paired banks
module mcd_sort_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         head_write_enable,
  input  logic         head_write_side,
  input  logic [7:0]   head_write_address,
  input  logic [127:0] head_write_data,
  input  logic         sort_write_enable,
  input  logic         sort_write_side,
  input  logic [7:0]   sort_write_address,
  input  logic [127:0] sort_write_data,
  input  logic         sort_read_enable,
  input  logic         sort_read_side,
  input  logic [7:0]   sort_read_address,
  output logic [127:0] sort_read_data
);

  logic [127:0] side_data [2];
  logic         read_side;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic         ingest_hit;
    logic         writer_hit;
    logic         reader_hit;
    logic         enable;
    logic [7:0]   address;
    logic [127:0] write_data;

    // Decode the three ports to this side
    assign ingest_hit = head_write_enable && head_write_side == side;
    assign writer_hit = sort_write_enable && sort_write_side == side;
    assign reader_hit = sort_read_enable && sort_read_side == side;

    assign enable     = ingest_hit | writer_hit | reader_hit;
    assign address    = ingest_hit ? head_write_address
                      : writer_hit ? sort_write_address
                      : sort_read_address;
    assign write_data = ingest_hit ? head_write_data : sort_write_data;

    // Even head in bank 0, odd head in bank 1
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      mcd_sram_256x64 u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (enable),
        .write_enable (ingest_hit | writer_hit),
        .address      (address),
        .write_data   (write_data[64 * bank +: 64]),
        .read_data    (side_data[side][64 * bank +: 64])
      );
    end

`ifndef SYNTHESIS
    // Check that the side sees at most one access, from the first core reset on
    // Until the synchronizer has asserted the core reset once, the registers hold their
    // power-up values, which may ask for two accesses at once. The flag stays out of
    // synthesis with the check, because synthesis warns that cells do not hold its start value.
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (reset) begin
        checks_armed <= 1'b1;
      end else if (checks_armed) begin
        assert (32'(ingest_hit) + 32'(writer_hit) + 32'(reader_hit) <= 1)
          else $error("sort buffer side %0d: two accesses in one cycle", side);
      end
    end
`endif
  end

  // Steer the read data of the side that was read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_side <= 1'b0;
    end else if (sort_read_enable) begin
      read_side <= sort_read_side;
    end
  end

  assign sort_read_data = side_data[read_side];

endmodule
