// Chain store, four banks in two halves
module mcd_chain_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   store_write_enable,
  input  logic [9:0]   store_write_address,
  input  logic [127:0] store_write_data,
  input  logic         store_read_enable,
  input  logic [9:0]   store_read_address,
  output logic [63:0]  store_read_data
);

  logic [9:0]  second_address;
  logic [3:0]  first_hit;
  logic [3:0]  second_hit;
  logic [3:0]  read_hit;
  logic [63:0] bank_data [4];
  logic [1:0]  read_bank;
  logic        read_pending;

  assign second_address = store_write_address + 10'd1;

  // Decode each access to its bank: half on bit 9, bank on bit 0
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       enable;
    logic       write_enable;
    logic [7:0] address;
    logic [63:0] write_data;

    assign first_hit[bank]  = store_write_enable[0]
                              && {store_write_address[9], store_write_address[0]} == bank;
    assign second_hit[bank] = store_write_enable[1]
                              && {second_address[9], second_address[0]} == bank;
    assign read_hit[bank]   = store_read_enable
                              && {store_read_address[9], store_read_address[0]} == bank;

    assign enable       = first_hit[bank] | second_hit[bank] | read_hit[bank];
    assign write_enable = first_hit[bank] | second_hit[bank];
    assign address      = first_hit[bank]  ? store_write_address[8:1]
                        : second_hit[bank] ? second_address[8:1]
                        : store_read_address[8:1];
    assign write_data   = first_hit[bank] ? store_write_data[63:0] : store_write_data[127:64];

    mcd_sram_256x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_data[bank])
    );

`ifndef SYNTHESIS
    // Check that the bank sees at most one access, from the first core reset on
    // Until the synchronizer has asserted the core reset once, the registers hold their
    // power-up values, which may ask for two accesses at once. The flag stays out of
    // synthesis with the check, because synthesis warns that cells do not hold its start value.
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (reset) begin
        checks_armed <= 1'b1;
      end else if (checks_armed) begin
        assert (32'(first_hit[bank]) + 32'(second_hit[bank]) + 32'(read_hit[bank]) <= 1)
          else $error("chain store bank %0d: two accesses in one cycle", bank);
      end
    end
`endif
  end

  // Select the read bank into the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending    <= 1'b0;
      read_bank       <= 2'd0;
      store_read_data <= 64'd0;
    end else begin
      read_pending <= store_read_enable;
      if (store_read_enable) begin
        read_bank <= {store_read_address[9], store_read_address[0]};
      end
      if (read_pending) begin
        store_read_data <= bank_data[read_bank];
      end
    end
  end

endmodule
