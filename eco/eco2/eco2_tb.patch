ECO 2 patch of the testbench: the vertex limit cases (tb/mcd_tb_vlimit.svh), which the registers
run goes on to and +test=vlimit runs alone, IRQ_EN[5] in the bench's interrupt model, and the two
checks of the registers test that the new bit changes. Applied by make eco2-source to the copy
after eco2.patch (patch -p1).

diff -ruN a/tb/mcd_tb.sv b/tb/mcd_tb.sv
--- a/tb/mcd_tb.sv
+++ b/tb/mcd_tb.sv
@@ -822,7 +822,7 @@
   realtime irq_high_at;
   int irq_rises;
   bit irq_was_high;
-  logic [4:0] irq_enables;
+  logic [5:0] irq_enables;
   bit irq_must_stay_low;
   longint irq_enables_written;
   always @(posedge clk_fabric) begin
@@ -858,7 +858,7 @@
   int busy_reads;
   int busy_inside;
   int monitor_reads;
-  logic [4:0] last_masked;
+  logic [5:0] last_masked;
   realtime last_masked_at;
 
   task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
@@ -900,7 +900,7 @@
     end
     read_data = ahb_hrdata;
     if (write && !error && size == 3'd2 && address[11:2] == REG_IRQ_EN[11:2]) begin
-      irq_enables = data[4:0];
+      irq_enables = data[5:0];
       irq_enables_written = fabric_cycles;
     end
     if (!error && size == 3'd2 && address[11:2] == REG_STATUS[11:2] && fabric_resets == resets_before && ahb_hresetn) begin
@@ -913,7 +913,7 @@
   // BUSY must read 1 when work has been outstanding since before the margin and still is
   task automatic judge_status(input logic [31:0] status, input realtime since);
     realtime margin = BUSY_RISE_CORE_CYCLES * core_period + BUSY_RISE_FABRIC_CYCLES * fabric_period;
-    logic [4:0] masked = status[4:0] & irq_enables;
+    logic [5:0] masked = status[5:0] & irq_enables & {!test_mode, 5'h1F};
     busy_reads++;
     if (since >= 0 && outstanding_from == since && address_phase_end - since >= margin
         && address_phase_end - fabric_release_at >= BUSY_FABRIC_RESET_CYCLES * fabric_period) begin
@@ -1420,7 +1420,7 @@
     write_register(REG_CTRL, CTRL_DEFAULT);
     read_register(REG_STATUS, data);
     write_register(REG_IRQ_EN, 32'hFFFF_FFFF);
-    expect_register(REG_IRQ_EN, 32'h1F, '1, "IRQ_EN enables, bits 31:5 zero");
+    expect_register(REG_IRQ_EN, 32'h3F, '1, "IRQ_EN enables, bits 31:6 zero");
     write_register(REG_IRQ_EN, 0);
     wait_control_settled("CTRL restored");
 
@@ -1443,7 +1443,8 @@
     expect_register(REG_FRAME_ERRORS, frame_errors, '1, "FRAME_ERRORS");
     expect_register(REG_HEADS_ERRORS, heads_errors, '1, "HEADS_ERRORS");
     expect_register(REG_TABLE_ERRORS, abort_beats, '1, "TABLE_ERRORS");
-    expect_register(REG_STATUS, 32'h1F, 32'h1FF, "STATUS after every error, DONE at the end of the work");
+    expect_register(REG_STATUS, 32'h3F, 32'h1FF,
+                    "STATUS after every error, DONE at the end of the work, VLIMIT_ERR from the refused limits");
     if (ahb_irq !== 0) fail("ahb_irq set with no enable");
 
     // Interrupt follows the enabled sticky bits
@@ -2996,12 +2997,14 @@
   endtask
 
   `include "mcd_tb_reset_wrap.svh"
+  `include "mcd_tb_vlimit.svh"
 
   // Tests, one process each. Verilator puts the tasks that a process calls inline into its
   // coroutine, and the C++ compiler took over half an hour on one coroutine that held every
   // test.
   bit test_started;
   bit test_finished;
+  bit registers_finished;
 
   initial begin
     wait (test_started);
@@ -3050,6 +3053,16 @@
     wait (test_started);
     if (test_name == "registers") begin
       run_registers();
+      registers_finished = 1;
+    end
+  end
+
+  // Run the vertex limit cases after the registers test, because the bench list is full at twelve runs
+  initial begin
+    wait (test_started);
+    if (test_name inside {"registers", "vlimit"}) begin
+      if (test_name == "registers") wait (registers_finished);
+      run_vlimit();
       test_finished = 1;
     end
   end
@@ -3118,6 +3131,7 @@
     errors = 0;
     test_started = 0;
     test_finished = 0;
+    registers_finished = 0;
     fabric_reset_edges = 0;
     fabric_cycles = 0;
     reset_end_fabric = 0;
@@ -3187,7 +3201,7 @@
     join_none
 
     if (!(test_name inside {"workload", "random", "directed", "errors", "batches", "resets", "crossing", "registers",
-                            "idle", "idle_resets"}))
+                            "vlimit", "idle", "idle_resets"}))
       fail($sformatf("unknown test %s", test_name));
     else begin
       test_started = 1;
@@ -3197,7 +3211,7 @@
     // Show that the BUSY check ran on reads inside work
     $display("busy check: %0d STATUS reads (%0d in the background), %0d inside work", busy_reads, monitor_reads,
              busy_inside);
-    if (busy_inside == 0) fail("no read of STATUS fell inside work, so BUSY went unchecked");
+    if (busy_inside == 0 && test_name != "vlimit") fail("no read of STATUS fell inside work, so BUSY went unchecked");
 
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d mismatches", errors);
diff -ruN a/tb/mcd_tb_vlimit.svh b/tb/mcd_tb_vlimit.svh
--- a/tb/mcd_tb_vlimit.svh
+++ b/tb/mcd_tb_vlimit.svh
@@ -0,0 +1,467 @@
+// Rejected vertex limit notice
+
+  localparam logic [31:0] STATUS_VLIMIT_ERR = 32'h20;
+  localparam logic [31:0] IRQ_VLIMIT_ERR = 32'h20;
+  localparam logic [31:0] STICKY_ALL = 32'h3F;
+  localparam int IRQ_TAIL = 3;
+
+  typedef struct {
+    bit write;
+    logic [11:0] address;
+    logic [31:0] data;
+  } transfer_t;
+
+  int vlimit_checks;
+
+  // Compare a value and stop at the first mismatch
+  function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] expected);
+    vlimit_checks++;
+    if (seen !== expected) begin
+      fail($sformatf("%s: %08h, expected %08h", what, seen, expected));
+      $error("vlimit: %s", what);
+    end
+  endfunction
+
+  // Compare ahb_irq, one character a fabric cycle
+  function automatic void expect_trace(string what, string seen, string expected);
+    vlimit_checks++;
+    if (seen != expected) begin
+      fail($sformatf("%s: ahb_irq %s, expected %s", what, seen, expected));
+      $error("vlimit: %s", what);
+    end
+  endfunction
+
+  function automatic string irq_char();
+    return ahb_irq === 1 ? "1" : (ahb_irq === 0 ? "0" : "x");
+  endfunction
+
+  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what,
+                             input logic [31:0] mask = '1);
+    logic [31:0] data;
+    read_register(address, data);
+    expect_value(what, data & mask, expected & mask);
+  endtask
+
+  // Sample ahb_irq in the middle of each of the next fabric cycles
+  task automatic watch_irq(input int cycles, output string trace);
+    trace = "";
+    repeat (cycles) begin
+      @(negedge clk_fabric);
+      trace = {trace, irq_char()};
+    end
+  endtask
+
+  // Run word transfers back to back, each address phase in the data phase of the one before.
+  // Returns the read data of each transfer, and ahb_irq in the cycle after each edge from the
+  // one that ends the first address phase (A0) to IRQ_TAIL cycles after the last data phase.
+  // A write whose data phase ends at A(k + 1) therefore shows on ahb_irq from character k + 2.
+  task automatic run_transfers(input transfer_t transfers[$], output logic [31:0] read_data[$], output string trace,
+                               input bit aligned = 0);
+    int count = transfers.size();
+    read_data.delete();
+    trace = "";
+    if (!aligned) @(posedge clk_fabric);
+    while (bus_taken) @(posedge clk_fabric);
+    bus_taken = 1;
+    #0.1;
+    for (int k = 0; k <= count + IRQ_TAIL; k++) begin
+      if (k < count) begin
+        ahb_hsel <= 1;
+        ahb_haddr <= transfers[k].address;
+        ahb_htrans <= 2'b10;
+        ahb_hwrite <= transfers[k].write;
+        ahb_hsize <= 3'd2;
+      end else begin
+        ahb_hsel <= 0;
+        ahb_htrans <= 2'b00;
+        ahb_hwrite <= 0;
+      end
+      ahb_hwdata <= k > 0 && k <= count && transfers[k - 1].write ? transfers[k - 1].data : 32'h0;
+
+      @(posedge clk_fabric);
+      if (k > 0 && k <= count) begin
+        read_data.push_back(ahb_hrdata);
+        if (transfers[k - 1].write && transfers[k - 1].address[11:2] == REG_IRQ_EN[11:2]) begin
+          irq_enables = transfers[k - 1].data[5:0];
+          irq_enables_written = fabric_cycles;
+        end
+      end
+      if (ahb_hreadyout !== 1 || ahb_hresp !== 0)
+        fail($sformatf("hreadyout %b hresp %b in back-to-back transfers", ahb_hreadyout, ahb_hresp));
+      @(negedge clk_fabric);
+      trace = {trace, irq_char()};
+    end
+    bus_taken = 0;
+  endtask
+
+  function automatic transfer_t write_of(logic [11:0] address, logic [31:0] data);
+    transfer_t transfer = '{1'b1, address, data};
+    return transfer;
+  endfunction
+
+  function automatic transfer_t read_of(logic [11:0] address);
+    transfer_t transfer = '{1'b0, address, 32'h0};
+    return transfer;
+  endfunction
+
+  // Start from a settled bank with every sticky bit clear and the given enables
+  task automatic vlimit_start(input logic [31:0] enables, input string what);
+    wait_control_settled(what);
+    write_register(REG_STATUS, STICKY_ALL);
+    write_register(REG_IRQ_EN, enables);
+    expect_read(REG_STATUS, 0, {what, ": STATUS at the start"});
+  endtask
+
+  // Set the bit with a limit of 2 and let the control word cross
+  task automatic vlimit_set(input string what);
+    write_register(REG_CTRL, 32'h0100_0002);
+    wait_control_settled(what);
+    expect_read(REG_STATUS, STATUS_VLIMIT_ERR, {what, ": STATUS after a limit of 2"});
+  endtask
+
+  // Write each limit, and read right behind the write and once the word has crossed
+  task automatic check_vlimit_range();
+    logic [15:0] limits[$] = '{16'h0000, 16'h0002, 16'h0401, 16'h07FF, 16'h0003, 16'h0400, 16'hF803, 16'hFC00,
+                               16'hF864, 16'hF802, 16'h0800, 16'h0200};
+    logic [10:0] vlimit = 11'h200;
+    vlimit_start(0, "range");
+    foreach (limits[k]) begin
+      logic [31:0] data;
+      logic [10:0] field;
+      bit refused;
+      logic [31:0] read_data[$];
+      string trace;
+      string what;
+      data = {16'h0010 + 16'(k), limits[k]};
+      field = limits[k][10:0];
+      refused = field < 3 || field > 1024;
+      what = $sformatf("range: CTRL write %08h", data);
+      run_transfers('{write_of(REG_CTRL, data), read_of(REG_STATUS), read_of(REG_CTRL)}, read_data, trace);
+      if (!refused) vlimit = field;
+      expect_value({what, ", STATUS right behind it"}, read_data[1], STATUS_PENDING | (refused ? STATUS_VLIMIT_ERR : 0));
+      expect_value({what, ", CTRL right behind it"}, read_data[2], {data[31:16], 5'b0, vlimit});
+      expect_trace({what, " with IRQ_EN zero"}, trace, "0000000");
+      wait_control_settled(what);
+      expect_read(REG_STATUS, refused ? STATUS_VLIMIT_ERR : 0, {what, ", STATUS once crossed"});
+      expect_read(REG_CTRL, {data[31:16], 5'b0, vlimit}, {what, ", CTRL once crossed"});
+      if (refused) $display("vlimit: %s (VLIMIT %0d) refused, VLIMIT_ERR set", what, field);
+      else $display("vlimit: %s (VLIMIT %0d) taken, nothing set", what, field);
+
+      // Check that a write in range leaves a set bit alone
+      if (refused) begin
+        write_register(REG_CTRL, {data[31:16], 16'h0003});
+        vlimit = 3;
+        wait_control_settled(what);
+        expect_read(REG_STATUS, STATUS_VLIMIT_ERR, {what, ", then a limit of 3, STATUS"});
+        write_register(REG_STATUS, STATUS_VLIMIT_ERR);
+        expect_read(REG_STATUS, 0, {what, ", STATUS after the clear"});
+      end
+    end
+    write_register(REG_CTRL, CTRL_DEFAULT);
+    wait_control_settled("range");
+  endtask
+
+  // Every size but a word gets ERROR and sets nothing
+  task automatic check_vlimit_size();
+    logic [31:0] data;
+    bit error;
+    vlimit_start(0, "size");
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2) continue;
+      ahb_access(1, REG_CTRL, 32'h0034_0002, size[2:0], data, error);
+      expect_value($sformatf("size: CTRL write of size %0d, ERROR response", size), error, 1);
+      expect_read(REG_STATUS, 0, $sformatf("size: STATUS after a CTRL write of size %0d", size));
+      expect_read(REG_CTRL, CTRL_DEFAULT, $sformatf("size: CTRL after a write of size %0d", size));
+      $display("vlimit: size: CTRL write of size %0d refused, nothing set", size);
+    end
+  endtask
+
+  // Only a 1 in bit 5 of a STATUS write clears the bit
+  task automatic check_vlimit_clear();
+    logic [31:0] clears[$] = '{32'h0000_0000, 32'h0000_001F, 32'hFFFF_FFDF};
+    logic [31:0] read_data[$];
+    string trace;
+    vlimit_start(0, "clear");
+    vlimit_set("clear");
+    foreach (clears[k]) begin
+      write_register(REG_STATUS, clears[k]);
+      expect_read(REG_STATUS, STATUS_VLIMIT_ERR, $sformatf("clear: STATUS after writing %08h", clears[k]));
+    end
+    run_transfers('{write_of(REG_STATUS, STATUS_VLIMIT_ERR), read_of(REG_STATUS)}, read_data, trace);
+    expect_value("clear: STATUS right behind a write of 1 to bit 5", read_data[1], 0);
+    expect_read(REG_STATUS, 0, "clear: STATUS after a write of 1 to bit 5");
+    $display("vlimit: clear: writes of 0 to bit 5 kept the bit, a write of 1 cleared it");
+  endtask
+
+  // The enable, ECO 1's enables alone, and the cycle in which ahb_irq follows
+  task automatic check_vlimit_irq();
+    logic [31:0] release_enables[$] = '{32'h0000_0010, 32'h0000_001F, 32'hFFFF_FFDF};
+    logic [31:0] read_data[$];
+    string trace;
+    vlimit_start(0, "irq");
+    vlimit_set("irq");
+    watch_irq(4, trace);
+    expect_trace("irq: VLIMIT_ERR with IRQ_EN zero", trace, "0000");
+
+    // Check that the enables of release 3.1 leave the bit out
+    foreach (release_enables[k]) begin
+      write_register(REG_IRQ_EN, release_enables[k]);
+      expect_read(REG_IRQ_EN, release_enables[k] & 32'h1F, $sformatf("irq: IRQ_EN after writing %08h", release_enables[k]));
+      watch_irq(4, trace);
+      expect_trace($sformatf("irq: VLIMIT_ERR alone with IRQ_EN %08h", release_enables[k]), trace, "0000");
+    end
+    write_register(REG_IRQ_EN, 0);
+
+    // Enable, with a read right behind the write
+    run_transfers('{write_of(REG_IRQ_EN, IRQ_VLIMIT_ERR), read_of(REG_IRQ_EN)}, read_data, trace);
+    expect_value("irq: IRQ_EN right behind its write", read_data[1], IRQ_VLIMIT_ERR);
+    expect_trace("irq: enable written at A1", trace, "001111");
+    write_register(REG_IRQ_EN, 32'hFFFF_FFFF);
+    expect_read(REG_IRQ_EN, STICKY_ALL, "irq: IRQ_EN after writing ones, bits 31:6 zero");
+    watch_irq(3, trace);
+    expect_trace("irq: every enable", trace, "111");
+    write_register(REG_IRQ_EN, IRQ_VLIMIT_ERR);
+
+    // Clear, with a read right behind the write
+    run_transfers('{write_of(REG_STATUS, STATUS_VLIMIT_ERR), read_of(REG_STATUS)}, read_data, trace);
+    expect_value("irq: STATUS right behind the clear", read_data[1], 0);
+    expect_trace("irq: clear at A1", trace, "110000");
+
+    // Set, with a read right behind the write
+    run_transfers('{write_of(REG_CTRL, 32'h0100_0401), read_of(REG_STATUS)}, read_data, trace);
+    expect_value("irq: STATUS right behind a limit of 1025", read_data[1], STATUS_PENDING | STATUS_VLIMIT_ERR);
+    expect_trace("irq: set at A1", trace, "001111");
+    wait_control_settled("irq");
+
+    // Disable, with the bit still set
+    run_transfers('{write_of(REG_IRQ_EN, 32'h0000_001F), read_of(REG_IRQ_EN)}, read_data, trace);
+    expect_value("irq: IRQ_EN right behind a write of 1F", read_data[1], 32'h1F);
+    expect_trace("irq: enable taken back at A1", trace, "110000");
+    $display("vlimit: irq: IRQ_EN[5] alone gates VLIMIT_ERR into ahb_irq, one cycle after each change");
+  endtask
+
+  // Set and clear at adjacent edges, in both orders
+  task automatic check_vlimit_meet();
+    logic [31:0] read_data[$];
+    string trace;
+    vlimit_start(IRQ_VLIMIT_ERR, "meet");
+    run_transfers('{write_of(REG_CTRL, 32'h0100_0000), write_of(REG_STATUS, STATUS_VLIMIT_ERR), read_of(REG_STATUS)},
+                  read_data, trace);
+    expect_value("meet: STATUS right behind a set at A1 and a clear at A2", read_data[2], STATUS_PENDING);
+    expect_trace("meet: set at A1, clear at A2", trace, "0010000");
+    wait_control_settled("meet");
+    expect_read(REG_STATUS, 0, "meet: STATUS after a set and a clear");
+
+    vlimit_set("meet");
+    run_transfers('{write_of(REG_STATUS, STATUS_VLIMIT_ERR), write_of(REG_CTRL, 32'h0100_07FF), read_of(REG_STATUS)},
+                  read_data, trace);
+    expect_value("meet: STATUS right behind a clear at A1 and a set at A2", read_data[2],
+                 STATUS_PENDING | STATUS_VLIMIT_ERR);
+    expect_trace("meet: clear at A1, set at A2", trace, "1101111");
+    wait_control_settled("meet");
+    expect_read(REG_STATUS, STATUS_VLIMIT_ERR, "meet: STATUS after a clear and a set");
+
+    // Read the old VLIMIT and the new TIMEOUT right behind a refused write
+    run_transfers('{write_of(REG_CTRL, 32'h0056_0002), read_of(REG_CTRL), read_of(REG_STATUS)}, read_data, trace);
+    expect_value("meet: CTRL right behind a limit of 2", read_data[1], 32'h0056_0200);
+    expect_value("meet: STATUS two reads behind a limit of 2", read_data[2], STATUS_PENDING | STATUS_VLIMIT_ERR);
+    write_register(REG_CTRL, CTRL_DEFAULT);
+    write_register(REG_IRQ_EN, 0);
+    $display("vlimit: meet: set and clear at adjacent edges in both orders, reads right behind each write");
+  endtask
+
+  // Assert ahb_hresetn in the data phase of a CTRL write, with a read of STATUS right behind it,
+  // then release it with the given transfer in the first cycle after the release
+  task automatic fabric_reset_in_write(input logic [31:0] data, input transfer_t first, output logic [31:0] behind,
+                                       output logic [31:0] read_data[$]);
+    string trace;
+    @(posedge clk_fabric);
+    while (bus_taken) @(posedge clk_fabric);
+    bus_taken = 1;
+    #0.1;
+    ahb_hsel <= 1;
+    ahb_haddr <= REG_CTRL;
+    ahb_htrans <= 2'b10;
+    ahb_hwrite <= 1;
+    ahb_hsize <= 3'd2;
+    @(posedge clk_fabric);
+    #0.1;
+    ahb_haddr <= REG_STATUS;
+    ahb_hwrite <= 0;
+    ahb_hwdata <= data;
+    #(fabric_period / 2);
+    ahb_hresetn = 0;
+    @(posedge clk_fabric);
+    #0.1;
+    ahb_hsel <= 0;
+    ahb_htrans <= 2'b00;
+    ahb_hwdata <= 0;
+    @(posedge clk_fabric);
+    behind = ahb_hrdata;
+    bus_taken = 0;
+    #(fabric_reset_cycles * fabric_period);
+    @(posedge clk_fabric);
+    ahb_hresetn <= 1;
+    run_transfers('{first, read_of(REG_STATUS), read_of(REG_CTRL)}, read_data, trace, 1);
+  endtask
+
+  task automatic check_vlimit_fabric_reset();
+    logic [31:0] behind;
+    logic [31:0] read_data[$];
+    vlimit_start(IRQ_VLIMIT_ERR, "fabric reset");
+    write_register(REG_CTRL, 32'h0012_0064);
+    wait_control_settled("fabric reset");
+
+    // Check that the reset wins over the refused write, and read the reset values in the first cycle
+    fabric_reset_in_write(32'h0034_0002, read_of(REG_CTRL), behind, read_data);
+    expect_value("fabric reset: STATUS read right behind the write, in the reset", behind, 0);
+    expect_value("fabric reset: CTRL read in the first cycle after ahb_hresetn", read_data[0], CTRL_DEFAULT);
+    wait_control_settled("fabric reset");
+    expect_read(REG_STATUS, 0, "fabric reset: STATUS after a reset in the data phase of a refused write");
+    expect_read(REG_IRQ_EN, 0, "fabric reset: IRQ_EN after the reset");
+    expect_read(REG_CTRL, CTRL_DEFAULT, "fabric reset: CTRL after the reset");
+    $display("vlimit: fabric reset: ahb_hresetn in the data phase of a limit of 2 won");
+
+    // Check that the reset clears a set bit
+    vlimit_set("fabric reset");
+    fabric_reset_in_write(32'h0100_0200, read_of(REG_IRQ_EN), behind, read_data);
+    expect_value("fabric reset: IRQ_EN read in the first cycle after ahb_hresetn", read_data[0], 0);
+    expect_value("fabric reset: STATUS right behind it", read_data[1], STATUS_PENDING);
+    wait_control_settled("fabric reset");
+    expect_read(REG_STATUS, 0, "fabric reset: STATUS after a reset with VLIMIT_ERR set");
+    $display("vlimit: fabric reset: ahb_hresetn cleared a set VLIMIT_ERR");
+
+    // Set the bit in the first cycle after the release
+    fabric_reset_in_write(32'h0034_0002, write_of(REG_CTRL, 32'h0056_0401), behind, read_data);
+    expect_value("fabric reset: STATUS right behind a limit of 1025 in the first cycle", read_data[1],
+                 STATUS_PENDING | STATUS_VLIMIT_ERR);
+    expect_value("fabric reset: CTRL two reads behind it", read_data[2], 32'h0056_0200);
+    wait_control_settled("fabric reset");
+    expect_read(REG_STATUS, STATUS_VLIMIT_ERR, "fabric reset: STATUS after a refused write in the first cycle");
+    write_register(REG_CTRL, CTRL_DEFAULT);
+    $display("vlimit: fabric reset: a limit of 1025 in the first cycle after the release set the bit");
+  endtask
+
+  // The bit and its enable through a core reset, and an access in the first cycle after its release
+  task automatic check_vlimit_core_reset();
+    logic [31:0] read_data[$];
+    string trace;
+    string high = "";
+    repeat (int'(core_reset_low / fabric_period) + 4) high = {high, "1"};
+    vlimit_start(IRQ_VLIMIT_ERR, "core reset");
+    vlimit_set("core reset");
+    watch_irq(2, trace);
+    expect_trace("core reset: VLIMIT_ERR enabled before the core reset", trace, "11");
+
+    // Keep the bit through the reset, with ahb_irq high all along
+    rst_core_n = 0;
+    watch_irq(high.len(), trace);
+    expect_trace("core reset: VLIMIT_ERR enabled during the core reset", trace, high);
+    expect_read(REG_STATUS, STATUS_PENDING | STATUS_CORE_RESET | STATUS_VLIMIT_ERR, "core reset: STATUS during the core reset");
+    expect_read(REG_IRQ_EN, IRQ_VLIMIT_ERR, "core reset: IRQ_EN during the core reset");
+    @(posedge clk_fabric);
+    rst_core_n = 1;
+    wait_control_settled("core reset");
+    expect_read(REG_STATUS, STATUS_VLIMIT_ERR, "core reset: STATUS after the core reset");
+    expect_read(REG_IRQ_EN, IRQ_VLIMIT_ERR, "core reset: IRQ_EN after the core reset");
+    watch_irq(2, trace);
+    expect_trace("core reset: VLIMIT_ERR enabled after the core reset", trace, "11");
+    $display("vlimit: core reset: VLIMIT_ERR, IRQ_EN[5] and ahb_irq kept");
+
+    // Set the bit in the first fabric cycle after rst_core_n rises. Leave CORE_RESET out of the
+    // read behind it, because the core leaves its reset two or three core edges later.
+    write_register(REG_STATUS, STATUS_VLIMIT_ERR);
+    expect_read(REG_STATUS, 0, "core reset: STATUS after the clear");
+    rst_core_n = 0;
+    #(core_reset_low);
+    @(posedge clk_fabric);
+    rst_core_n = 1;
+    run_transfers('{write_of(REG_CTRL, 32'h0078_0000), read_of(REG_STATUS), read_of(REG_CTRL)}, read_data, trace, 1);
+    expect_value("core reset: STATUS right behind a limit of 0 in the first cycle", read_data[1] & ~STATUS_CORE_RESET,
+                 STATUS_PENDING | STATUS_VLIMIT_ERR);
+    expect_value("core reset: CTRL two reads behind it", read_data[2], 32'h0078_0200);
+    expect_trace("core reset: limit of 0 in the first cycle", trace, "0011111");
+    wait_control_settled("core reset");
+    expect_read(REG_STATUS, STATUS_VLIMIT_ERR, "core reset: STATUS after a refused write in the first cycle");
+    write_register(REG_CTRL, CTRL_DEFAULT);
+    write_register(REG_IRQ_EN, 0);
+    $display("vlimit: core reset: a limit of 0 in the first cycle after the release set the bit");
+  endtask
+
+  // Offer one beat that closes a polygon of two vertices, which ingest rejects
+  task automatic offer_count_error();
+    @(negedge clk_core);
+    vtx_data = (128'd2 << 80) | (128'd1 << 91);
+    vtx_valid = 1;
+    while (vtx_ready !== 1) @(negedge clk_core);
+    @(negedge clk_core);
+    vtx_valid = 0;
+    vtx_data = '0;
+  endtask
+
+  // test_mode leaves VLIMIT_ERR out of ahb_irq and the other terms as they are
+  task automatic check_vlimit_test_mode();
+    logic [31:0] data;
+    logic [31:0] read_data[$];
+    string trace;
+    int polls = 0;
+    vlimit_start(STICKY_ALL, "test mode");
+    vlimit_set("test mode");
+    watch_irq(2, trace);
+    expect_trace("test mode: VLIMIT_ERR enabled, test_mode low", trace, "11");
+    test_mode = 1;
+    watch_irq(4, trace);
+    expect_trace("test mode: VLIMIT_ERR enabled, test_mode high", trace, "0000");
+    expect_read(REG_STATUS, STATUS_VLIMIT_ERR, "test mode: STATUS in test mode");
+    expect_read(REG_IRQ_EN, STICKY_ALL, "test mode: IRQ_EN in test mode");
+    test_mode = 0;
+    watch_irq(2, trace);
+    expect_trace("test mode: test_mode low again", trace, "11");
+
+    // Check that a set in test mode shows in STATUS but not on ahb_irq
+    write_register(REG_STATUS, STATUS_VLIMIT_ERR);
+    @(negedge clk_fabric);
+    test_mode = 1;
+    run_transfers('{write_of(REG_CTRL, 32'h0100_0002), read_of(REG_STATUS)}, read_data, trace);
+    expect_value("test mode: STATUS right behind a limit of 2", read_data[1], STATUS_PENDING | STATUS_VLIMIT_ERR);
+    expect_trace("test mode: limit of 2 in test mode", trace, "000000");
+    wait_control_settled("test mode");
+
+    // Check that COUNT_ERR still drives ahb_irq in test mode
+    write_register(REG_IRQ_EN, 32'h0000_0021);
+    offer_count_error();
+    do begin
+      read_register(REG_STATUS, data);
+      polls++;
+    end while (!data[0] && polls < 100);
+    expect_value("test mode: COUNT_ERR after a polygon of two vertices", data & 32'h21, 32'h21);
+    repeat (64) @(posedge clk_fabric);
+    watch_irq(2, trace);
+    expect_trace("test mode: COUNT_ERR and VLIMIT_ERR enabled", trace, "11");
+    run_transfers('{write_of(REG_STATUS, 32'h1F), read_of(REG_STATUS)}, read_data, trace);
+    expect_value("test mode: STATUS right behind the clear of bits 4:0", read_data[1], STATUS_VLIMIT_ERR);
+    expect_trace("test mode: COUNT_ERR cleared at A1", trace, "110000");
+    test_mode = 0;
+    watch_irq(2, trace);
+    expect_trace("test mode: test_mode low with VLIMIT_ERR alone", trace, "11");
+    write_register(REG_STATUS, STICKY_ALL);
+    write_register(REG_IRQ_EN, 0);
+    $display("vlimit: test mode: ahb_irq followed COUNT_ERR alone while test_mode was high");
+  endtask
+
+  task automatic run_vlimit();
+    vlimit_checks = 0;
+    $display("vlimit: both resets, then CTRL %08h", CTRL_DEFAULT);
+    reset_both(CTRL_DEFAULT);
+    expect_read(REG_STATUS, 0, "reset: STATUS");
+    expect_read(REG_IRQ_EN, 0, "reset: IRQ_EN");
+    check_vlimit_range();
+    check_vlimit_size();
+    check_vlimit_clear();
+    check_vlimit_irq();
+    check_vlimit_meet();
+    check_vlimit_fabric_reset();
+    check_vlimit_core_reset();
+    check_vlimit_test_mode();
+    $display("vlimit: %0d checks, %0d mismatches in the run", vlimit_checks, errors);
+  endtask
