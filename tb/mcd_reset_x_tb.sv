// Four-state reset testbench of mcd
`timescale 1ns/1ps

module mcd_reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.1765;
  localparam real FABRIC_PERIOD_NS = 2.3529;
  localparam real FABRIC_PHASE_NS = 0.37;

  // Minimum reset lengths, from the specification's section Resets
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_FABRIC_CYCLES = 6;

  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 400;
  localparam int MAX_BEATS = 2048;
  localparam int ERROR_LIMIT = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_POLYGONS = 12'h020;
  localparam logic [11:0] REG_TRAPEZOIDS = 12'h028;

  // Ports
  logic clk_core = 0;
  logic clk_fabric = 0;
  logic rst_core_n = 0;
  logic ahb_hresetn = 0;
  logic vtx_valid = 0;
  wire vtx_ready;
  logic [127:0] vtx_data = '0;
  wire trap_valid;
  logic trap_ready = 0;
  wire [255:0] trap_data;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  mcd u_mcd (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .trap_valid    (trap_valid),
    .trap_ready    (trap_ready),
    .trap_data     (trap_data),
    .clk_fabric    (clk_fabric),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2) clk_fabric = ~clk_fabric;
  end

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("UNKNOWN at %0.3f ns: %s", $realtime, message);
    if (errors == ERROR_LIMIT) $display("further unknowns are counted, not printed");
  endfunction

  // Check the core outputs at every edge once rst_core_n is high
  bit core_checking;
  longint core_checked;
  longint core_cycle;

  always @(posedge clk_core) begin
    core_cycle++;
    if (core_checking) begin
      core_checked++;
      if ($isunknown(vtx_ready)) fail($sformatf("vtx_ready is %b", vtx_ready));
      if ($isunknown(trap_valid)) fail($sformatf("trap_valid is %b", trap_valid));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // Check the fabric outputs at every edge once ahb_hresetn is high
  bit fabric_checking;
  longint fabric_checked;

  always @(posedge clk_fabric) begin
    if (fabric_checking) begin
      fabric_checked++;
      if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if ($isunknown(ahb_irq)) fail($sformatf("ahb_irq is %b", ahb_irq));
    end
  end

  // Apply the core reset, the fabric reset or both for their minimum lengths
  task automatic apply_resets(bit core, bit fabric, string what);
    $display("%0.3f ns: reset %s", $realtime, what);
    fork
      if (core) begin
        core_checking = 0;
        if ($realtime > 0) @(negedge clk_core);
        rst_core_n = 0;
        repeat (RESET_CORE_CYCLES) @(negedge clk_core);
        rst_core_n = 1;
        core_checking = 1;
      end
      if (fabric) begin
        fabric_checking = 0;
        if ($realtime > 0) begin
          @(posedge clk_fabric);
          #0.1;
        end
        ahb_hresetn = 0;
        repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);
        #0.1;
        ahb_hresetn = 1;
        fabric_checking = 1;
      end
    join
    $display("%0.3f ns: released", $realtime);
  endtask

  // Vertex beats of the error and directed cases, one after the other
  logic [135:0] beats [0:MAX_BEATS - 1];
  int beat_count;
  int beat_next;
  longint beats_accepted;
  longint trapezoids;
  bit streaming;

  function automatic void load_beats();
    string names [2] = '{"errors", "directed"};
    logic [31:0] config_words [0:3];
    logic [135:0] case_beats [0:MAX_BEATS - 1];
    beat_count = 0;
    foreach (names[n]) begin
      for (int i = 0; i < 4; i++) config_words[i] = 'x;
      $readmemh({"tests/cases/", names[n], ".cfg.hex"}, config_words);
      if ($isunknown(config_words[1]) || beat_count + config_words[1] > MAX_BEATS) begin
        $error("case %s cannot be read", names[n]);
        continue;
      end
      $readmemh({"tests/cases/", names[n], ".vtx.hex"}, case_beats);
      for (int i = 0; i < config_words[1]; i++) beats[beat_count + i] = case_beats[i];
      beat_count += config_words[1];
    end
  endfunction

  // Offer beats back to back and take trapezoids with a random ready
  always @(posedge clk_core) begin
    if (vtx_valid && vtx_ready === 1) begin
      beats_accepted++;
      beat_next = (beat_next + 1) % beat_count;
    end
    if (trap_valid === 1 && trap_ready) trapezoids++;
    #0.1;
    vtx_valid <= streaming && rst_core_n;
    vtx_data <= beats[beat_next][127:0];
    trap_ready <= streaming && ($urandom_range(3) != 0);
  end

  // AHB-Lite master
  bit bus_running;
  longint bus_accesses;
  longint bus_errors;
  longint irq_cycles;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size);
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= write ? data : 32'h0;
    @(posedge clk_fabric);
    for (int wait_cycles = 0; wait_cycles < 4 && ahb_hreadyout !== 1; wait_cycles++) @(posedge clk_fabric);
    if (ahb_hresp === 1) bus_errors++;
    bus_accesses++;
  endtask

  always @(posedge clk_fabric) begin
    if (ahb_irq === 1) irq_cycles++;
  end

  initial begin
    forever begin
      wait (bus_running && ahb_hresetn);
      ahb_access(1, REG_IRQ_EN, 32'hF, 3'd2);
      for (int i = 0; i < 40 && bus_running && ahb_hresetn; i++) begin
        ahb_access(0, REG_STATUS, 32'h0, 3'd2);
        ahb_access(0, REG_POLYGONS, 32'h0, 3'd2);
        ahb_access(0, REG_TRAPEZOIDS, 32'h0, 3'd2);
        if (i % 8 == 7) ahb_access(0, REG_ID, 32'h0, 3'd0);
        if (i % 16 == 15) ahb_access(1, REG_STATUS, 32'hF, 3'd2);
      end
    end
  end

  // Run traffic, starting the stream again at its first polygon after a core reset
  task automatic run_traffic(bit restart);
    if (restart) beat_next = 0;
    streaming = 1;
    bus_running = 1;
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    $display("%0.3f ns: %0d beats in, %0d trapezoids out, %0d bus accesses (%0d ERROR) so far", $realtime,
             beats_accepted, trapezoids, bus_accesses, bus_errors);
  endtask

  // Show that the run starts from unknown values, as a four-state run must
  bit started_unknown;

  initial begin
    #0.1;
    started_unknown = $isunknown({vtx_ready, trap_valid, ahb_hreadyout});
    $display("%0.3f ns: vtx_ready %b, trap_valid %b, ahb_hreadyout %b before the first edge", $realtime,
             vtx_ready, trap_valid, ahb_hreadyout);
  end

  // Sequence: both resets from unknown, idle, then traffic around each reset
  initial begin
    load_beats();
    $display("four-state reset: %0d beats of traffic, resets of %0d core and %0d fabric cycles",
             beat_count, RESET_CORE_CYCLES, RESET_FABRIC_CYCLES);

    apply_resets(1, 1, "of both domains from unknown");
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("%0.3f ns: %0d idle core cycles checked", $realtime, IDLE_CYCLES);
    run_traffic(0);

    apply_resets(1, 1, "of both domains in mid-traffic");
    run_traffic(1);
    apply_resets(1, 0, "of the core alone in mid-traffic");
    run_traffic(1);
    apply_resets(0, 1, "of the fabric alone in mid-traffic");
    run_traffic(0);

    streaming = 0;
    bus_running = 0;
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    $display("%0.3f ns: drained, irq high in %0d fabric cycles", $realtime, irq_cycles);

    $display("checked: core outputs in %0d cycles, fabric outputs in %0d cycles, %0d unknown", core_checked,
             fabric_checked, errors);
    if (!started_unknown) begin
      $error("the outputs were known before the first edge, so the run is not four-state");
      errors++;
    end
    if (beats_accepted == 0 || trapezoids == 0 || bus_accesses == 0 || bus_errors == 0 || irq_cycles == 0) begin
      $error("the traffic did not reach every output");
      errors++;
    end
    if (errors > 0) begin
      $error("%0d unknown or missing values", errors);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
