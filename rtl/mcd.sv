// Monotone-chain decomposer
module mcd #(
  parameter int MERGE_WAYS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,

  output logic         trap_valid,
  input  logic         trap_ready,
  output logic [255:0] trap_data,

  input  logic         clk_fabric,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         core_reset;

  logic         ingest_vtx_ready;
  logic         sweep_trap_valid;

  logic [10:0]  ctrl_vlimit;
  logic [15:0]  ctrl_timeout;
  logic         cmd_flush;

  logic [1:0]   side_free;
  logic         batch_done;

  logic [1:0]   store_write_enable;
  logic [9:0]   store_write_address;
  logic [127:0] store_write_data;
  logic         store_read_enable;
  logic [9:0]   store_read_address;
  logic [63:0]  store_read_data;

  logic         head_write_enable;
  logic         head_write_side;
  logic [7:0]   head_write_address;
  logic [127:0] head_write_data;

  logic         batch_close_valid;
  logic         batch_close_side;
  logic [9:0]   batch_close_heads;
  logic [7:0]   batch_close_number;

  logic         sort_read_enable;
  logic         sort_read_side;
  logic [7:0]   sort_read_address;
  logic [127:0] sort_read_data;
  logic         sort_write_enable;
  logic         sort_write_side;
  logic [7:0]   sort_write_address;
  logic [127:0] sort_write_data;

  logic         head_valid;
  logic         head_ready;
  logic [63:0]  head_data;
  logic         head_batch_end;

  logic         event_polygon;
  logic [10:0]  event_vertices;
  logic         event_batch;
  logic         event_count_error;
  logic         event_frame_error;
  logic         event_heads_error;
  logic         event_table_error;
  logic         event_trapezoid;
  logic         ingest_busy;
  logic         sweep_busy;

  logic [10:0]       control_vlimit;
  logic [15:0]       control_timeout;
  logic              control_write;
  logic              command_flush;
  logic              command_clear;
  logic [7:0][31:0]  shadow_counters;
  logic [3:0]        error_events;
  logic              idle_event;
  logic              status_busy;
  logic              status_core_reset;
  logic              status_pending;

  // Core reset
  mcd_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .core_reset (core_reset)
  );

  // Gate the stream handshakes while the core is in reset
  assign vtx_ready  = ingest_vtx_ready & ~core_reset;
  assign trap_valid = sweep_trap_valid & ~core_reset;

  // Scan outputs, stitched after placement
  assign scan_out = '0;

  // Ingest and chain store
  mcd_ingest u_ingest (
    .clk                 (clk_core),
    .reset               (core_reset),
    .vtx_valid           (vtx_valid),
    .vtx_ready           (ingest_vtx_ready),
    .vtx_data            (vtx_data),
    .ctrl_vlimit         (ctrl_vlimit),
    .ctrl_timeout        (ctrl_timeout),
    .cmd_flush           (cmd_flush),
    .side_free           (side_free),
    .batch_done          (batch_done),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .head_write_enable   (head_write_enable),
    .head_write_side     (head_write_side),
    .head_write_address  (head_write_address),
    .head_write_data     (head_write_data),
    .batch_close_valid   (batch_close_valid),
    .batch_close_side    (batch_close_side),
    .batch_close_heads   (batch_close_heads),
    .batch_close_number  (batch_close_number),
    .event_polygon       (event_polygon),
    .event_vertices      (event_vertices),
    .event_batch         (event_batch),
    .event_count_error   (event_count_error),
    .event_frame_error   (event_frame_error),
    .event_heads_error   (event_heads_error),
    .ingest_busy         (ingest_busy)
  );

  mcd_chain_store u_chain_store (
    .clk                 (clk_core),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .store_read_enable   (store_read_enable),
    .store_read_address  (store_read_address),
    .store_read_data     (store_read_data)
  );

  // Sort buffer and merge sorter
  mcd_sort_buffer u_sort_buffer (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .head_write_enable  (head_write_enable),
    .head_write_side    (head_write_side),
    .head_write_address (head_write_address),
    .head_write_data    (head_write_data),
    .sort_write_enable  (sort_write_enable),
    .sort_write_side    (sort_write_side),
    .sort_write_address (sort_write_address),
    .sort_write_data    (sort_write_data),
    .sort_read_enable   (sort_read_enable),
    .sort_read_side     (sort_read_side),
    .sort_read_address  (sort_read_address),
    .sort_read_data     (sort_read_data)
  );

  mcd_merge_sorter #(
    .MERGE_WAYS (MERGE_WAYS)
  ) u_merge_sorter (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .batch_close_valid  (batch_close_valid),
    .batch_close_side   (batch_close_side),
    .batch_close_heads  (batch_close_heads),
    .batch_close_number (batch_close_number),
    .side_free          (side_free),
    .sort_read_enable   (sort_read_enable),
    .sort_read_side     (sort_read_side),
    .sort_read_address  (sort_read_address),
    .sort_read_data     (sort_read_data),
    .sort_write_enable  (sort_write_enable),
    .sort_write_side    (sort_write_side),
    .sort_write_address (sort_write_address),
    .sort_write_data    (sort_write_data),
    .head_valid         (head_valid),
    .head_ready         (head_ready),
    .head_data          (head_data),
    .head_batch_end     (head_batch_end)
  );

  // Sweep and emitter
  mcd_sweep u_sweep (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_ready         (head_ready),
    .head_data          (head_data),
    .head_batch_end     (head_batch_end),
    .store_read_enable  (store_read_enable),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .trap_valid         (sweep_trap_valid),
    .trap_ready         (trap_ready),
    .trap_data          (trap_data),
    .batch_done         (batch_done),
    .event_table_error  (event_table_error),
    .event_trapezoid    (event_trapezoid),
    .sweep_busy         (sweep_busy)
  );

  // Register bank and crossings
  mcd_regs u_regs (
    .clk_fabric        (clk_fabric),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .control_vlimit    (control_vlimit),
    .control_timeout   (control_timeout),
    .control_write     (control_write),
    .command_flush     (command_flush),
    .command_clear     (command_clear),
    .shadow_counters   (shadow_counters),
    .error_events      (error_events),
    .idle_event        (idle_event),
    .status_busy       (status_busy),
    .status_core_reset (status_core_reset),
    .status_pending    (status_pending)
  );

  mcd_cdc u_cdc (
    .clk_fabric        (clk_fabric),
    .ahb_hresetn       (ahb_hresetn),
    .control_vlimit    (control_vlimit),
    .control_timeout   (control_timeout),
    .control_write     (control_write),
    .command_flush     (command_flush),
    .command_clear     (command_clear),
    .shadow_counters   (shadow_counters),
    .error_events      (error_events),
    .idle_event        (idle_event),
    .status_busy       (status_busy),
    .status_core_reset (status_core_reset),
    .status_pending    (status_pending),
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .event_polygon     (event_polygon),
    .event_vertices    (event_vertices),
    .event_batch       (event_batch),
    .event_count_error (event_count_error),
    .event_frame_error (event_frame_error),
    .event_heads_error (event_heads_error),
    .event_table_error (event_table_error),
    .event_trapezoid   (event_trapezoid),
    .ingest_busy       (ingest_busy),
    .sweep_busy        (sweep_busy),
    .ctrl_vlimit       (ctrl_vlimit),
    .ctrl_timeout      (ctrl_timeout),
    .cmd_flush         (cmd_flush)
  );

endmodule
