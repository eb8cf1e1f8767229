// Scan shift testbench of mcd
`timescale 1ns/1ps

module mcd_scan_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam real PERIOD_NS = 10.0;
  localparam int RANDOM_BITS = 64;

  // Ports
  logic clk_core = 0;
  logic clk_fabric = 0;
  logic rst_core_n = 1;
  logic ahb_hresetn = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire vtx_ready;
  wire trap_valid;
  wire [255:0] trap_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;

  mcd u_mcd (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .vtx_valid     (1'b0),
    .vtx_ready     (vtx_ready),
    .vtx_data      (128'b0),
    .trap_valid    (trap_valid),
    .trap_ready    (1'b0),
    .trap_data     (trap_data),
    .clk_fabric    (clk_fabric),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clocks, the fabric a quarter period behind the core
  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) clk_fabric = ~clk_fabric;
  end

  // Stitch record of each chain
  int expected_length [CHAINS];
  string expected_clock [CHAINS];
  bit record_ok [CHAINS];
  bit ready;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string clock_name = "";
      expected_length[chain] = 0;
      record_ok[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
                         && $value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)
                         && expected_length[chain] > 0;
      expected_clock[chain] = clock_name;
    end
    ready = 1;
  end

  // Results of each chain
  int measured_length [CHAINS];
  bit measured_invert [CHAINS];
  int pattern_bits [CHAINS];
  int pattern_errors [CHAINS];
  string chain_fault [CHAINS];
  int chains_done;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = chain < CORE_CHAINS ? clk_core : clk_fabric;
    string clock_name = chain < CORE_CHAINS ? "clk_core" : "clk_fabric";

    initial begin
      int length;
      int limit;
      int edges;
      bit rest;
      bit invert;
      logic [RANDOM_BITS-1:0] word;
      bit pattern [$];

      wait (ready);
      // Every link leaves its flop through QN, so a chain of odd length inverts
      length = expected_length[chain];
      invert = length % 2;
      limit = 2 * length + 64;
      measured_length[chain] = -1;
      chain_fault[chain] = "";
      if (!record_ok[chain]) begin
        chain_fault[chain] = "no stitch record";
        length = 1;
        limit = 4096;
      end else if (expected_clock[chain] != clock_name) begin
        chain_fault[chain] = $sformatf("stitched on %s, expected on %s", expected_clock[chain], clock_name);
      end

      // Fill the chain with zeros
      scan_in[chain] = 0;
      repeat (limit) @(negedge clock);
      rest = scan_out[chain];
      if ($isunknown(scan_out[chain])) begin
        if (chain_fault[chain] == "") chain_fault[chain] = $sformatf("output unknown after %0d zeros", limit);
      end

      // Send one marker bit and count the edges until it shows
      scan_in[chain] = 1;
      @(negedge clock);
      scan_in[chain] = 0;
      edges = 1;
      while (scan_out[chain] === rest && edges < limit) begin
        @(negedge clock);
        edges++;
      end
      if (scan_out[chain] === !rest) begin
        measured_length[chain] = edges;
        measured_invert[chain] = rest;
        $display("chain %0d: marker out after %0d edges of %s", chain, edges, clock_name);
      end else begin
        $display("chain %0d: no marker after %0d edges of %s", chain, edges, clock_name);
      end
      if (chain_fault[chain] == "") begin
        if (measured_length[chain] < 0) chain_fault[chain] = $sformatf("no marker within %0d edges", limit);
        else if (measured_length[chain] != length) chain_fault[chain] = "length differs from the stitch";
        else if (measured_invert[chain] != invert) chain_fault[chain] = "polarity differs from the flop count";
      end

      // Build the pattern: 0011 over the chain length, then a random word
      word = {$urandom, $urandom};
      for (int i = 0; i < length; i++) pattern.push_back(i % 4 >= 2);
      for (int i = 0; i < RANDOM_BITS; i++) pattern.push_back(word[i]);
      pattern_bits[chain] = pattern.size();
      pattern_errors[chain] = 0;

      // Shift the pattern in and compare it as it leaves
      repeat (limit) @(negedge clock);
      for (int cycle = 0; cycle < pattern.size() + length; cycle++) begin
        if (cycle >= length) begin
          automatic bit expected = pattern[cycle - length] ^ invert;
          if (scan_out[chain] !== expected) begin
            if (pattern_errors[chain] == 0)
              $display("chain %0d: bit %0d left as %b, expected %b", chain, cycle - length, scan_out[chain], expected);
            pattern_errors[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern.size() ? pattern[cycle] : 1'b0;
        @(negedge clock);
      end
      if (chain_fault[chain] == "" && pattern_errors[chain] > 0)
        chain_fault[chain] = $sformatf("%0d pattern bits wrong", pattern_errors[chain]);
      chains_done++;
    end
  end

  // Report each chain and the verdict
  initial begin
    automatic int failed = 0;
    wait (ready);
    $display("scan shift: %0d chains, period %0.1f ns, test_mode 1, scan_en 1", CHAINS, PERIOD_NS);
    wait (chains_done == CHAINS);
    $display("chain       clock  stitch  measured  inverts  pattern  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string inverts = measured_length[chain] < 0 ? "-" : measured_invert[chain] ? "yes" : "no";
      $display("%5d  %10s  %6d  %8d  %7s  %7d  %s", chain, chain < CORE_CHAINS ? "clk_core" : "clk_fabric",
               expected_length[chain], measured_length[chain], inverts, pattern_bits[chain],
               chain_fault[chain] == "" ? "pass" : {"FAIL ", chain_fault[chain]});
      if (chain_fault[chain] != "") failed++;
    end
    if (failed > 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
