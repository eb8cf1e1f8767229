// Top-level testbench of mcd
`timescale 1ns/1ps

module mcd_tb;
  import mcd_tb_pkg::*;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_OUTPUTS = 16384;
  localparam int MAX_READY = 1024;

  // The synchronized core reset rises on the second or third clock edge after rst_core_n
  // falls and falls on the second or third edge after it rises. Transfers are forbidden
  // from the fourth edge after the fall up to the second edge after the rise.
  localparam int RESET_ENTRY_EDGES = 4;
  localparam int RESET_EXIT_EDGES = 2;

  localparam int SETTLE_CYCLES = 400;
  localparam int QUIET_CYCLES = 300;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 40;
  localparam int TIMEOUT_MARGIN = 32;
  localparam int FLUSH_WINDOW = 150;
  // The interface's 32 fabric cycles for PENDING, plus the access after the release, the poll's
  // two cycles a read and the data phase of the read that shows it clear
  localparam int PENDING_LIMIT = 36;
  localparam int TRANSFER_CYCLES = 30;
  localparam int STATUS_TRIALS = 54;
  localparam int CLEAR_TRIALS = 24;
  localparam int CLEAR_INGEST_TRIALS = 14;
  localparam int POLYGON_LAG = 16;

  // BUSY rises at most 2 core cycles after a beat is accepted and the fabric synchronizer
  // shows it within 3 fabric cycles. One more fabric cycle covers the read of STATUS. A fabric
  // reset clears the synchronizer, which then needs the same 3 cycles plus the read.
  localparam int BUSY_RISE_CORE_CYCLES = 2;
  localparam int BUSY_RISE_FABRIC_CYCLES = 3 + 1;
  localparam int BUSY_FABRIC_RESET_CYCLES = 3 + 1;

  // Shortest idle gap after work that ends with a trapezoid beat that always sets DONE, as the
  // acceptance edge of the next beat counted in core edges from E, and the core cycle that a
  // wrap of the low half of TRAPEZOIDS adds to the earliest DONE
  localparam int GAP_SHORTEST = 2;
  localparam int WRAP_EDGES = 1;
  localparam int DONE_TRIALS = 36;

  // Core reset near the end of work, swept in core edges from E
  localparam int RESET_SWEEP_FIRST = -4;
  localparam int RESET_SWEEP_NEAR = 8;
  localparam int RESET_SWEEP_AFTER = 3;

  // Fabric release near the end of work: a coarse sweep of E in core cycles from H, then a
  // fine one over every phase near the bounds
  localparam int FABRIC_SWEEP_FIRST = -8;
  localparam int FABRIC_SWEEP_LAST = 21;
  localparam int FABRIC_FINE_MARGIN = 1;

  // Quiet spell after the trials of the reset sweeps, past the latest DONE at both grades
  localparam int QUIET_SHORT = 40;

  localparam int QUIET_END_TRIALS = 3;
  localparam int CLEAR_END_TRIALS = 28;
  localparam int WRAP_TEETH = 253;
  localparam int WRAP_CHUNK = 14;
  localparam int ERROR_RESET_TRIALS = 32;
  localparam int LATE_CORE_TRIALS = 32;
  localparam int RETAKE_TRIALS = 48;
  localparam int RETAKE_FIRST = 8;
  localparam int RETAKE_LAST = 23;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_POLYGONS = 12'h020;
  localparam logic [11:0] REG_VERTICES = 12'h024;
  localparam logic [11:0] REG_TRAPEZOIDS = 12'h028;
  localparam logic [11:0] REG_BATCHES = 12'h02C;
  localparam logic [11:0] REG_COUNT_ERRORS = 12'h030;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h034;
  localparam logic [11:0] REG_HEADS_ERRORS = 12'h038;
  localparam logic [11:0] REG_TABLE_ERRORS = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4431;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0100_0200;
  localparam logic [31:0] STATUS_DONE = 32'h10;
  localparam logic [31:0] STATUS_BUSY = 32'h100;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h200;
  localparam logic [31:0] STATUS_PENDING = 32'h400;

  localparam int RULE_EITHER = -1;
  localparam int RULE_SAME = 0;
  localparam int RULE_NEW = 1;

  // Ports
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic ahb_hresetn;
  logic vtx_valid;
  logic vtx_ready;
  logic [127:0] vtx_data;
  logic trap_valid;
  logic trap_ready;
  logic [255:0] trap_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // The bench is the only slave on its bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  mcd dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .trap_valid(trap_valid),
    .trap_ready(trap_ready),
    .trap_data(trap_data),
    .clk_fabric(clk_fabric),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  int seed;
  real core_period;
  real fabric_period;
  real fabric_phase;
  int core_period_ps;
  int fabric_period_ps;
  longint core_origin_ps;
  int fabric_stretch_ps;

  // Windows of the idle notice and the resets in ns, from the specification's formulas in the
  // core period Tc and the fabric period Tf. E is the edge of the last output beat, H the first
  // fabric edge that sees ahb_hresetn high, S the first core edge that sees rst_core_n low and
  // A the edge at which a vertex beat is taken. Work that ends with a trapezoid beat of the
  // last polygon taken is timed from E, other work from the first read with BUSY clear.
  realtime done_earliest;
  realtime done_latest;
  realtime wrap_delay;
  realtime quiet_end_limit;
  realtime fabric_drop_last;
  realtime fabric_keep_first;
  realtime fabric_beat_keep;
  realtime late_core_keep;
  realtime late_core_beat_keep;
  realtime reset_kill_last;
  realtime reset_keep_first;
  realtime core_reset_low;
  int fabric_reset_cycles;

  function automatic void set_windows();
    realtime tc = core_period;
    realtime tf = fabric_period;

    // DONE after E: never in a read that ends at or before the first bound, one core cycle
    // later with a wrap of the low half of TRAPEZOIDS, and in every read from the second on
    done_earliest = 4 * tc + 3 * tf;
    wrap_delay = WRAP_EDGES * tc;
    done_latest = 8 * tc + 9 * tf;
    quiet_end_limit = 6 * tc + 7 * tf;

    // Fabric reset: E up to H + 7 Tf - 2 Tc never, E from H + 7 Tf + Tc and a vertex beat from
    // H + 7 Tf - 2 Tc always. With rst_core_n low at H, also from 5 Tc + 4 Tf and 2 Tc + 4 Tf
    // after rst_core_n rises.
    fabric_drop_last = 7 * tf - 2 * tc;
    fabric_keep_first = 7 * tf + tc;
    fabric_beat_keep = 7 * tf - 2 * tc;
    late_core_keep = 5 * tc + 4 * tf;
    late_core_beat_keep = 2 * tc + 4 * tf;

    // Core reset: S up to E + 1 never, S from E + 7 Tc + 7 Tf always
    reset_kill_last = tc;
    reset_keep_first = 7 * tc + 7 * tf;

    // Shortest resets
    core_reset_low = 16 * tc > 8 * tf ? 16 * tc : 8 * tf;
    fabric_reset_cycles = 6;

    $display("windows: DONE after E never up to %0.3f ns (%0.3f ns with a wrap), always from %0.3f ns (%0.2f to %0.2f core cycles)",
             done_earliest, done_earliest + wrap_delay, done_latest, done_earliest / tc, done_latest / tc);
    $display("windows: DONE always from %0.3f ns after the first read with BUSY clear, fabric release never up to E - H %0.3f ns and always from %0.3f ns",
             quiet_end_limit, fabric_drop_last, fabric_keep_first);
    $display("windows: core reset never up to S - E %0.3f ns and always from %0.3f ns, resets of %0.3f ns and %0d fabric cycles",
             reset_kill_last, reset_keep_first, core_reset_low, fabric_reset_cycles);
  endfunction

  // Error count
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("MISMATCH at %0t ns: %s", $time / 1000.0, message);
    if (errors == ERROR_LIMIT) $display("further mismatches are counted, not printed");
  endfunction

  // Case files
  string case_name;
  logic [31:0] case_config [0:3];
  logic [135:0] case_beats [0:MAX_BEATS - 1];
  logic [3:0] case_ready [0:MAX_READY - 1];
  logic [31:0] case_accepts [0:MAX_BEATS - 1];
  logic [327:0] case_outputs [0:MAX_OUTPUTS - 1];
  int beat_count;
  int output_count;
  int ready_length;
  bit trace_on;

  function automatic bit load_case(string name, bit with_trace);
    string base = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < 4; i++) case_config[i] = '1;
    $readmemh({base, ".cfg.hex"}, case_config);
    if (case_config[3] === '1 || case_config[1] > MAX_BEATS || case_config[2] > MAX_OUTPUTS
        || case_config[3] > MAX_READY || case_config[3] == 0) begin
      fail($sformatf("case %s: %s.cfg.hex is missing or out of range", name, base));
      return 0;
    end
    beat_count = case_config[1];
    output_count = case_config[2];
    ready_length = case_config[3];
    case_beats[beat_count - 1] = '1;
    $readmemh({base, ".vtx.hex"}, case_beats);
    case_ready[ready_length - 1] = '1;
    $readmemh({base, ".rdy.hex"}, case_ready);
    if (case_beats[beat_count - 1] === '1 || case_ready[ready_length - 1] > 1) begin
      fail($sformatf("case %s: beat or ready file is missing or short", name));
      return 0;
    end
    trace_on = with_trace;
    if (with_trace) begin
      case_accepts[beat_count - 1] = '1;
      $readmemh({base, ".acc.hex"}, case_accepts);
      if (output_count > 0) begin
        case_outputs[output_count - 1] = '1;
        $readmemh({base, ".out.hex"}, case_outputs);
      end
      if (case_accepts[beat_count - 1] === '1 || (output_count > 0 && case_outputs[output_count - 1] === '1)) begin
        fail($sformatf("case %s: trace file is missing or short", name));
        return 0;
      end
    end
    $display("case %s: %0d beats, %0d output beats in the trace, ready pattern of %0d, CTRL %08h",
             name, beat_count, output_count, ready_length, case_config[0]);
    return 1;
  endfunction

  // Largest closing-event latency that the model gives for a case, over beats that met no queue
  function automatic int case_latency(string name);
    string base = {"tests/cases/", name};
    int worst = 0;
    logic [31:0] config_words [0:3];
    for (int i = 0; i < 4; i++) config_words[i] = '1;
    $readmemh({base, ".cfg.hex"}, config_words);
    if (config_words[3] === '1 || config_words[2] > MAX_OUTPUTS) begin
      fail($sformatf("case %s: no trace for the latency figure", name));
      return -1;
    end
    $readmemh({base, ".out.hex"}, case_outputs);
    for (int k = 0; k < config_words[2]; k++) begin
      if (!case_outputs[k][320]) begin
        int latency = int'(case_outputs[k][287:256]) - int'(case_outputs[k][319:288]) + 1;
        if (latency > worst) worst = latency;
      end
    end
    return worst;
  endfunction

  // Cycle counters of the core clock
  longint core_cycles;
  longint cycle;
  bit running;

  // Stream driver state
  bit stream_enable;
  bit stream_repeat;
  int beat_next;
  longint offer_at;
  longint offer_began;
  bit offering;
  bit polygon_open;
  int accepted_beats;
  longint first_accept;
  longint last_progress;

  // Beats held until the work before them has drained, then offered after a gap
  bit beat_held [0:MAX_BEATS - 1];
  int beat_gap [0:MAX_BEATS - 1];
  longint gap_released;
  int gap_achieved;

  // Work at the ports and the end of each closed piece of work
  bit last_batch_end;
  realtime outstanding_from;
  int end_candidate;
  bit end_wrapped;
  bit end_trapezoid;
  longint end_cycle;
  realtime end_time;
  realtime last_end_time;
  longint last_end_cycle;
  int work_ends;
  event work_ended;

  // Expected DONE: 0 clear, 1 set, 2 either. A pending end sets it inside its window.
  bit done_model_on;
  int done_expect;
  realtime done_pending;
  int done_judged;
  int done_required;
  bit done_wrap;
  bit done_trapezoid;
  realtime done_busy_clear;

  // Trapezoid ready held by the test instead of the pattern
  bit ready_forced;

  // One beat offered outside the case stream
  bit manual_offer;
  logic [127:0] manual_data;

  // Output state
  int outputs_seen;
  longint last_output;
  int trapezoid_beats;
  int abort_beats;
  bit stall_pending;
  longint trapezoid_moves[$];
  logic [255:0] stall_data;
  bit reset_seen;
  bit in_core_reset;
  longint epoch_first_accept;
  longint fabric_cycles;
  longint reset_end_fabric;
  int edges_low;
  int edges_high;
  int core_resets;
  longint count_base [8];

  // Input parser state
  bit parse_open;
  int parse_count;
  int parse_index;
  bit parse_count_bad;
  bit parse_frame_bad;
  int parse_x[$];
  int parse_y[$];
  longint parse_first_offer;
  longint previous_polygon_end;
  int polygons_parsed;
  int count_errors;
  int frame_errors;
  int heads_errors;
  int accepted_polygons;
  longint polygon_ends[$];
  int polygon_sizes[$];
  longint accepted_vertices;

  // What happened since the last accepted polygon
  int pending_rejected;
  bit pending_closed;
  longint pending_idle;

  // Known control of the core
  int vlimit_now;
  int timeout_now;
  longint flush_written;

  // Expected polygons, in arrival order
  polygon_record expected[$];
  polygon_record group;
  bit group_active;
  bit group_aborted;
  logic [15:0] group_key;
  int groups_seen;

  // Batch prediction from the outputs seen so far
  bit batch_started;
  int batch_number;
  int batch_tag;
  int batch_vertices;
  int batch_heads;
  int batch_reserved;
  int batch_vlimit;
  bit batch_closing;
  bit batch_free_start;
  int highest_batch;
  longint batches_seen;

  decomposer geometry;

  // Clear everything that a core reset clears
  function automatic void start_epoch();
    parse_open = 0;
    parse_x.delete();
    parse_y.delete();
    expected.delete();
    group_active = 0;
    batch_started = 0;
    batch_closing = 0;
    pending_rejected = 0;
    pending_closed = 0;
    pending_idle = 0;
    previous_polygon_end = cycle;
    stall_pending = 0;
    accepted_polygons = 0;
    accepted_vertices = 0;
    count_errors = 0;
    frame_errors = 0;
    heads_errors = 0;
    trapezoid_beats = 0;
    abort_beats = 0;
    highest_batch = -1;
    batches_seen = 0;
    epoch_first_accept = -1;
    last_batch_end = 0;
    end_candidate = 0;
    count_base = '{default: 0};
  endfunction

  // Open or join a batch for the polygon whose first output beat carries key
  function automatic void start_group(logic [15:0] key);
    int batch = key[15:8];
    int tag = key[7:0];
    bit opens;
    bit must_open;
    bit must_join;
    int step;
    if (expected.size() == 0) begin
      fail($sformatf("output for batch %0d tag %0d with no polygon waiting", batch, tag));
      group = null;
      group_active = 1;
      group_key = key;
      return;
    end
    group = expected.pop_front();
    group_active = 1;
    group_aborted = 0;
    group_key = key;
    groups_seen++;
    step = (batch - batch_number) & 255;
    if (!batch_started) begin
      opens = 1;
      if (tag != 0 || (!batch_free_start && batch != 0))
        fail($sformatf("first polygon after reset has batch %0d tag %0d", batch, tag));
    end else if (batch == batch_number && tag == batch_tag + 1) begin
      opens = 0;
    end else begin
      opens = 1;
      if (tag != 0 || step != 1)
        fail($sformatf("polygon %0d has batch %0d tag %0d after batch %0d tag %0d",
                       group.index, batch, tag, batch_number, batch_tag));
    end

    // Judge the batch choice where the rules decide it
    must_open = !batch_started || batch_closing || group.batch_rule == RULE_NEW
                || (batch_vlimit > 0 && batch_vertices + group.vertices > batch_vlimit)
                || batch_heads + group.vertices > MAX_HEADS;
    must_join = !must_open && group.batch_rule == RULE_SAME && batch_vlimit > 0
                && batch_reserved + group.vertices <= MAX_HEADS;
    if (batch_started && must_open && !opens)
      fail($sformatf("polygon %0d joined batch %0d, but the batch rules close it", group.index, batch));
    if (must_join && opens)
      fail($sformatf("polygon %0d opened batch %0d, but fits batch %0d", group.index, batch, batch_number));

    if (opens) begin
      batches_seen++;
      batch_vertices = 0;
      batch_heads = 0;
      batch_reserved = 0;
      batch_vlimit = group.vlimit;
    end
    batch_started = 1;
    batch_number = batch;
    batch_tag = tag;
    if (batch > highest_batch) highest_batch = batch;
    batch_vertices += group.vertices;
    batch_heads += group.heads;
    batch_reserved += group.vertices;
    batch_closing = group.batch_end || (opens && group.vertices > MAX_HEADS)
                    || (opens && batch_vlimit > 0 && group.vertices > batch_vlimit);
  endfunction

  function automatic void finish_group(bit excused);
    if (group_active && group != null && !excused && !group_aborted) begin
      if (group.must_abort())
        fail($sformatf("polygon %0d needs %0d chains but was not abandoned", group.index, group.widest_slab));
      if (group.trapezoids.size() != 0)
        fail($sformatf("polygon %0d (batch %0d tag %0d) is missing %0d trapezoids, first %s",
                       group.index, group_key[15:8], group_key[7:0], group.trapezoids.size(),
                       describe(group.trapezoids[0])));
    end
    group_active = 0;
  endfunction

  function automatic bit group_complete();
    return group_active && (group == null || group_aborted || group.trapezoids.size() == 0);
  endfunction

  // Check one output beat against the decomposition
  function automatic void take_output(logic [255:0] beat);
    logic [15:0] key = beat[215:200];
    int found = -1;
    if (beat[255:217] != 0) fail($sformatf("trapezoid beat has reserved bits set: %h", beat[255:217]));
    if (!group_active || key != group_key) begin
      if (group_active) finish_group(0);
      start_group(key);
    end
    if (group == null) return;
    if (beat[216]) begin
      abort_beats++;
      if (beat[199:0] != 0) fail("abort beat has nonzero trapezoid fields");
      if (!group.may_abort())
        fail($sformatf("polygon %0d abandoned, but it needs only %0d chains", group.index, group.widest_bound));
      if (group_aborted) fail($sformatf("second abort beat for polygon %0d", group.index));
      group_aborted = 1;
      return;
    end
    trapezoid_beats++;
    trapezoid_moves.push_back(cycle);
    if (group_aborted) fail($sformatf("trapezoid after the abort beat of polygon %0d", group.index));
    if (beat[39:20] <= beat[19:0]) fail($sformatf("trapezoid of zero or negative width: %s", describe(beat[199:0])));
    foreach (group.trapezoids[k]) begin
      if (group.trapezoids[k] == beat[199:0]) begin
        found = k;
        break;
      end
    end
    if (found < 0)
      fail($sformatf("polygon %0d (batch %0d tag %0d): trapezoid not in its decomposition: %s",
                     group.index, key[15:8], key[7:0], describe(beat[199:0])));
    else
      group.trapezoids.delete(found);
  endfunction

  // Frame polygons from the accepted beats, as ingest must
  function automatic void take_input(logic [127:0] beat, longint offered);
    int beats_needed;
    bit ends = beat[91];
    if (!parse_open) begin
      longint idle = offered - previous_polygon_end - 1;
      parse_open = 1;
      parse_count = beat[90:80];
      parse_index = 0;
      parse_count_bad = parse_count < 3 || parse_count > 1024;
      parse_frame_bad = 0;
      parse_x.delete();
      parse_y.delete();
      parse_first_offer = offered;
      if (idle > pending_idle) pending_idle = idle;
    end
    beats_needed = (parse_count + 1) / 2;
    if (!parse_count_bad && !parse_frame_bad) begin
      parse_x.push_back(beat[19:0]);
      parse_y.push_back(beat[39:20]);
      if (2 * parse_index + 1 < parse_count) begin
        parse_x.push_back(beat[59:40]);
        parse_y.push_back(beat[79:60]);
      end
      if (ends != (parse_index == beats_needed - 1)) parse_frame_bad = 1;
    end
    parse_index++;
    if (!ends) return;

    // The beat with last ends the polygon, drained or not
    parse_open = 0;
    previous_polygon_end = cycle;
    polygons_parsed++;
    if (beat[92]) last_batch_end = 1;
    if (parse_count_bad) begin
      count_errors++;
      pending_closed |= beat[92];
    end else if (parse_frame_bad) begin
      frame_errors++;
      pending_rejected++;
      pending_closed |= beat[92];
    end else begin
      polygon_record record = geometry.run(parse_x, parse_y);
      if (record.fault != "") fail($sformatf("stimulus polygon %0d is not legal: %s", polygons_parsed, record.fault));
      if (record.heads > MAX_HEADS) begin
        heads_errors++;
        pending_rejected++;
        pending_closed |= beat[92];
        return;
      end
      record.index = accepted_polygons;
      record.parsed = polygons_parsed;
      record.batch_end = beat[92];
      last_batch_end = beat[92];
      record.vlimit = vlimit_now;
      record.batch_rule = RULE_SAME;
      if (pending_closed) record.batch_rule = RULE_NEW;
      else if (timeout_now < 0 || vlimit_now < 0 || pending_rejected > 0) record.batch_rule = RULE_EITHER;
      else if (timeout_now > 0 && pending_idle >= timeout_now + TIMEOUT_MARGIN) record.batch_rule = RULE_NEW;
      else if (timeout_now > 0 && pending_idle >= timeout_now - TIMEOUT_MARGIN) record.batch_rule = RULE_EITHER;

      // A command may close the batch before any polygon that starts soon after it
      if (flush_written >= 0 && parse_first_offer >= flush_written) begin
        if (record.batch_rule == RULE_SAME) record.batch_rule = RULE_EITHER;
        if (parse_first_offer > flush_written + FLUSH_WINDOW) flush_written = -1;
      end
      expected.push_back(record);
      polygon_ends.push_back(cycle);
      polygon_sizes.push_back(parse_count);
      accepted_polygons++;
      accepted_vertices += parse_count;
      pending_rejected = 0;
      pending_closed = 0;
      pending_idle = 0;
    end
  endfunction

  // Work is outstanding from the first beat of a polygon that ingest keeps until its last
  // output beat has moved
  function automatic bit work_outstanding();
    if (!running || !rst_core_n || in_core_reset) return 0;
    return (parse_open && !parse_count_bad && !parse_frame_bad) || expected.size() > 0
           || (group_active && !group_complete());
  endfunction

  // Core-side monitor and stream driver
  always @(posedge clk_core) begin
    core_cycles++;
    if (running) begin
      bit resetting;
      bit accepted_now;
      bit moved_now;
      bit outstanding_now;
      longint edge_cycle;
      accepted_now = 0;
      moved_now = 0;
      edge_cycle = cycle;
      if (!rst_core_n) begin
        edges_low++;
        edges_high = 0;
      end else begin
        edges_high++;
        edges_low = 0;
      end
      resetting = (!rst_core_n && edges_low >= RESET_ENTRY_EDGES) || (rst_core_n && in_core_reset && edges_high <= RESET_EXIT_EDGES);

      // No port of the core moves a transfer in reset
      if (resetting && (vtx_ready || trap_valid))
        fail($sformatf("vtx_ready %b trap_valid %b while the core is in reset", vtx_ready, trap_valid));
      if (resetting && !in_core_reset) begin
        core_resets++;
        batch_free_start = 0;
        finish_group(1);
        start_epoch();
        if (polygon_open) begin
          while (beat_next < beat_count && !case_beats[beat_next][91]) beat_next++;
          beat_next++;
          polygon_open = 0;
        end
        offer_at = cycle + 1;
        offering = 0;
      end
      in_core_reset = resetting;
      if (!resetting && $isunknown({vtx_ready, trap_valid}))
        fail("vtx_ready or trap_valid is unknown out of reset");

      // Beat held while stalled
      if (stall_pending && !reset_seen && rst_core_n) begin
        if (!trap_valid) fail("trap_valid fell before its beat moved");
        else if (trap_data !== stall_data) fail("trap_data changed while stalled");
      end
      stall_pending = trap_valid && !trap_ready && !resetting;
      stall_data = trap_data;
      reset_seen = 0;

      // Input beat accepted
      if (vtx_valid && vtx_ready && !resetting && manual_offer) begin
        manual_offer = 0;
        accepted_now = 1;
        take_input(vtx_data, cycle);
      end else if (vtx_valid && vtx_ready && !resetting) begin
        accepted_now = 1;
        if (gap_released >= 0) begin
          gap_achieved = int'(cycle - gap_released);
          gap_released = -1;
        end
        if (trace_on) begin
          if (accepted_beats >= beat_count) fail("more beats accepted than offered");
          else if (case_accepts[accepted_beats] != cycle[31:0])
            fail($sformatf("beat %0d accepted in cycle %0d, model says %0d", beat_next, cycle,
                           case_accepts[accepted_beats]));
        end
        if (accepted_beats == 0) first_accept = cycle;
        if (epoch_first_accept < 0) epoch_first_accept = cycle;
        accepted_beats++;
        last_progress = cycle;
        take_input(vtx_data, offer_began);
        polygon_open = !vtx_data[91];
        beat_next++;
        offering = 0;
        if (beat_next >= beat_count && stream_repeat) beat_next = 0;
        if (beat_next < beat_count) offer_at = cycle + 1 + case_beats[beat_next][135:128];
      end

      // Output beat moved
      if (trap_valid && trap_ready && !resetting) begin
        if ($isunknown(trap_data)) fail("trap_data is unknown in a transfer");
        if (trace_on) begin
          if (outputs_seen >= output_count) fail($sformatf("extra output beat in cycle %0d: %h", cycle, trap_data));
          else begin
            if (trap_data != case_outputs[outputs_seen][255:0])
              fail($sformatf("output %0d in cycle %0d is %h, model says %h", outputs_seen, cycle, trap_data,
                             case_outputs[outputs_seen][255:0]));
            if (cycle[31:0] != case_outputs[outputs_seen][287:256])
              fail($sformatf("output %0d moved in cycle %0d, model says %0d", outputs_seen, cycle,
                             case_outputs[outputs_seen][287:256]));
          end
        end
        outputs_seen++;
        last_output = cycle;
        last_progress = cycle;
        moved_now = 1;
        take_output(trap_data);

        // Offer a held beat once the work before it has drained
        if (beat_next < beat_count && beat_held[beat_next] && !work_outstanding()) begin
          beat_held[beat_next] = 0;
          offer_at = cycle + beat_gap[beat_next];
          gap_released = cycle;
        end
      end

      // Track the work at the ports. A beat accepted in the cycle after the last output of a
      // closed batch joins the two pieces of work into one.
      outstanding_now = work_outstanding();
      if (outstanding_now && outstanding_from < 0) outstanding_from = $realtime;
      if (!outstanding_now) outstanding_from = -1;
      // A next beat at E + 1 joins the two pieces of work, or leaves either outcome for DONE when
      // the earlier one ends with a trapezoid beat and no wrap. One at E + 2 lets work that ends
      // with a trapezoid beat get its notice, and leaves either outcome for other work.
      if (end_candidate > 0) begin
        end_candidate--;
        if (accepted_now && end_candidate == GAP_SHORTEST - 1) begin
          end_candidate = 0;
          if (done_model_on && !(end_trapezoid && end_wrapped) && done_expect != 1) done_expect = 2;
        end else if (accepted_now && !end_trapezoid) begin
          end_candidate = 0;
          if (done_model_on && done_expect != 1) done_expect = 2;
        end else if (end_candidate == 0) begin
          work_ends++;
          if (done_model_on) done_work_end(end_time, end_wrapped, end_trapezoid);
        end
      end else if (accepted_now && done_model_on) begin
        done_next_beat();
      end
      if (moved_now && !outstanding_now && !accepted_now && last_batch_end && !resetting) begin
        end_wrapped = !trap_data[216] && low_half_wrapped(0);
        end_trapezoid = !trap_data[216] && group != null && group.parsed == polygons_parsed && !parse_open;
        end_candidate = GAP_SHORTEST;
        end_cycle = edge_cycle;
        end_time = $realtime;
        last_end_time = $realtime;
        last_end_cycle = edge_cycle;
        -> work_ended;
      end
      cycle++;

      // Drive the next cycle
      if (stream_enable && beat_next < beat_count && cycle >= offer_at && !beat_held[beat_next]) begin
        if (!offering) offer_began = cycle;
        offering = 1;
        vtx_valid <= 1;
        vtx_data <= case_beats[beat_next][127:0];
      end else if (manual_offer) begin
        vtx_valid <= 1;
        vtx_data <= manual_data;
      end else begin
        vtx_valid <= 0;
      end
      if (!ready_forced) trap_ready <= case_ready[cycle % ready_length][0];
    end
  end

  // A core reset ends the work at once and takes back a notice not yet judged
  always @(negedge rst_core_n) begin
    reset_seen = 1;
    outstanding_from = -1;
    end_candidate = 0;
    if (done_model_on) done_core_reset();
  end

  // Fabric-side monitor: the bus stays ready through a fabric reset, and the interrupt
  // stays low while no enable is set
  int fabric_reset_edges;
  bit irq_watch;
  realtime irq_high_at;
  int irq_rises;
  bit irq_was_high;
  logic [4:0] irq_enables;
  bit irq_must_stay_low;
  longint irq_enables_written;
  always @(posedge clk_fabric) begin
    fabric_cycles++;
    if (!ahb_hresetn) begin
      fabric_reset_edges++;
      irq_enables = 0;
      irq_enables_written = fabric_cycles;
      if (fabric_reset_edges > 1 && (ahb_hreadyout !== 1 || ahb_hresp !== 0 || ahb_irq !== 0))
        fail($sformatf("hreadyout %b hresp %b irq %b during the fabric reset", ahb_hreadyout, ahb_hresp, ahb_irq));
    end else begin
      fabric_reset_edges = 0;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) fail("AHB outputs unknown out of reset");
      if (irq_enables == 0 && fabric_cycles - irq_enables_written > 2 && ahb_irq !== 0)
        fail("ahb_irq set while IRQ_EN is zero");
      if (irq_must_stay_low && ahb_irq !== 0) fail("ahb_irq set by DONE with the enables of release 1.0");
    end
    if (irq_watch && ahb_irq === 1 && irq_high_at < 0) irq_high_at = $realtime;
    if (irq_watch && ahb_irq === 1 && !irq_was_high) irq_rises++;
    irq_was_high = ahb_irq === 1;
    if (scan_out !== 0) fail($sformatf("scan_out %h while test_mode is low", scan_out));
  end

  // AHB-Lite master, which keeps the time of the edges that end each address and data phase.
  // The test and the background reader of STATUS share it, and the test goes first.
  realtime data_phase_end;
  realtime address_phase_end;
  bit bus_taken;
  int monitor_allowed;
  bit monitor_hold;
  int fabric_resets;
  realtime fabric_release_at;
  int busy_reads;
  int busy_inside;
  int monitor_reads;
  logic [4:0] last_masked;
  realtime last_masked_at;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error,
                            input bit aligned = 0);
    int waits = 0;
    int resets_before;
    realtime since;
    if (!aligned) @(posedge clk_fabric);
    while (bus_taken) @(posedge clk_fabric);
    bus_taken = 1;
    resets_before = fabric_resets;
    // Drive 100 ps after the edge. Verilator let the register bank miss a write phase driven
    // at the edge itself, which the other simulator took.
    #0.1;
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge clk_fabric);
    address_phase_end = $realtime;
    since = outstanding_from;
    if (!ahb_hreadyout) fail("address phase taken while hreadyout is low");
    #0.1;
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= write ? data : 32'h0;
    @(posedge clk_fabric);
    data_phase_end = $realtime;
    error = ahb_hresp;
    if (!ahb_hreadyout) begin
      if (!ahb_hresp) fail($sformatf("wait state on access to %03h", address));
      @(posedge clk_fabric);
      if (!ahb_hreadyout || !ahb_hresp) fail($sformatf("ERROR response to %03h is not two cycles", address));
    end else if (ahb_hresp) begin
      fail($sformatf("ERROR response to %03h without its first cycle", address));
    end
    read_data = ahb_hrdata;
    if (write && !error && size == 3'd2 && address[11:2] == REG_IRQ_EN[11:2]) begin
      irq_enables = data[4:0];
      irq_enables_written = fabric_cycles;
    end
    if (!error && size == 3'd2 && address[11:2] == REG_STATUS[11:2] && fabric_resets == resets_before && ahb_hresetn) begin
      if (write && data[4] && done_model_on) done_cleared(data_phase_end);
      if (!write) judge_status(read_data, since);
    end
    bus_taken = 0;
  endtask

  // BUSY must read 1 when work has been outstanding since before the margin and still is
  task automatic judge_status(input logic [31:0] status, input realtime since);
    realtime margin = BUSY_RISE_CORE_CYCLES * core_period + BUSY_RISE_FABRIC_CYCLES * fabric_period;
    logic [4:0] masked = status[4:0] & irq_enables;
    busy_reads++;
    if (since >= 0 && outstanding_from == since && address_phase_end - since >= margin
        && address_phase_end - fabric_release_at >= BUSY_FABRIC_RESET_CYCLES * fabric_period) begin
      busy_inside++;
      if (!status[8])
        fail($sformatf("STATUS %08h: BUSY clear with work outstanding since %0.3f ns (%0d polygons waiting, %0d outputs)",
                       status, since, expected.size(), outputs_seen));
    end
    if (!done_model_on) return;
    judge_done(status[4], status[8]);

    // The interrupt follows the enabled bits of two reads in a row that agree
    if (masked == last_masked && address_phase_end - last_masked_at <= 4 * fabric_period
        && fabric_cycles - irq_enables_written > 4 && ahb_irq !== |masked)
      fail($sformatf("ahb_irq %b with STATUS %08h and IRQ_EN %02h", ahb_irq, status, irq_enables));
    last_masked = masked;
    last_masked_at = data_phase_end;
  endtask

  // Judge DONE in a read against the ends of work seen at the ports. Work that ends with a
  // trapezoid beat must show DONE from E + 8 Tc + 9 Tf, other work from 6 Tc + 7 Tf after the
  // first read after E that shows BUSY clear.
  function automatic void judge_done(bit shown, bit busy);
    done_judged++;
    if (done_pending >= 0 && !done_trapezoid && done_busy_clear < 0 && !busy && address_phase_end > done_pending)
      done_busy_clear = address_phase_end;
    if (done_pending >= 0 && ((done_trapezoid && address_phase_end - done_pending >= done_latest)
                              || (done_busy_clear >= 0 && address_phase_end - done_busy_clear >= quiet_end_limit))) begin
      done_expect = 1;
      done_pending = -1;
    end
    if (shown && done_expect != 2) done_required++;
    // A miss is reported once, and the model then takes DONE as the read shows it
    if (done_expect == 1 && !shown) begin
      fail($sformatf("DONE clear in a read %0.3f ns after the end of work", address_phase_end - last_end_time));
      done_expect = 2;
    end
    if (done_expect == 0 && shown) begin
      if (done_pending < 0) begin
        fail("DONE set with no end of work since it was cleared");
        done_expect = 1;
      end else if (address_phase_end - done_pending <= done_earliest + (done_wrap ? wrap_delay : 0)) begin
        fail($sformatf("DONE set in a read %0.3f ns after the end of work, within %0.3f ns",
                       address_phase_end - done_pending, done_earliest + (done_wrap ? wrap_delay : 0)));
        done_expect = 1;
        done_pending = -1;
      end else begin
        done_expect = 1;
        done_pending = -1;
      end
    end
  endfunction

  function automatic void done_work_end(realtime at, bit wrapped, bit trapezoid);
    if (done_pending < 0 && done_expect != 1) begin
      done_pending = at;
      done_wrap = wrapped;
      done_trapezoid = trapezoid;
      done_busy_clear = -1;
    end
  endfunction

  // A beat before the first read with BUSY clear may join other work to the next
  function automatic void done_next_beat();
    if (done_pending >= 0 && !done_trapezoid && done_busy_clear < 0) begin
      if (done_expect != 1) done_expect = 2;
      done_pending = -1;
    end
  endfunction

  // A write of 1 clears DONE. One near the set window may meet the set, so either is allowed.
  function automatic void done_cleared(realtime at);
    if (done_pending < 0) done_expect = 0;
    else if (at < done_pending + done_earliest - 2 * fabric_period) done_expect = 0;
    else if (done_trapezoid && at > done_pending + done_latest + 2 * fabric_period) begin
      done_expect = 0;
      done_pending = -1;
    end else begin
      done_expect = 2;
      done_pending = -1;
    end
  endfunction

  function automatic void done_core_reset();
    if (done_pending >= 0 && done_expect != 1) done_expect = 2;
    done_pending = -1;
  endfunction

  // Read STATUS in each free bus cycle while the test allows it
  initial begin : status_reader
    logic [31:0] data;
    bit error;
    forever begin
      @(posedge clk_fabric);
      #0.05;
      if (monitor_allowed > 0 && !monitor_hold && !bus_taken && ahb_hresetn) begin
        monitor_reads++;
        ahb_access(0, REG_STATUS, 0, 3'd2, data, error, 1);
      end
    end
  end

  always @(negedge ahb_hresetn) begin
    fabric_resets++;
    if (done_model_on) begin
      done_expect = 2;
      done_pending = -1;
    end
  end
  always @(posedge ahb_hresetn) fabric_release_at = $realtime;

  // First fabric edge that sees ahb_hresetn high after a reset
  realtime fabric_high_edge;
  bit fabric_seen_low;
  always @(posedge clk_fabric) begin
    if (ahb_hresetn !== 1) fabric_seen_low = 1;
    else if (fabric_seen_low) begin
      fabric_seen_low = 0;
      fabric_high_edge = $realtime;
    end
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb_access(1, address, data, 3'd2, ignored, error);
    if (error) fail($sformatf("write to %03h got ERROR", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, 32'h0, 3'd2, data, error);
    if (error) fail($sformatf("read of %03h got ERROR", address));
    if ($isunknown(data)) fail($sformatf("read of %03h is unknown", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h",
                                                     what, address, data, value, mask));
  endtask

  // Wait until control has crossed and the core is out of reset
  task automatic wait_control_settled(input string what);
    logic [31:0] status;
    int tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while ((status & (STATUS_PENDING | STATUS_CORE_RESET)) != 0 && tries < 200);
    if (tries >= 200) fail($sformatf("%s: STATUS stays %08h", what, status));
  endtask

  task automatic core_wait(input int count);
    monitor_allowed++;
    repeat (count) @(posedge clk_core);
    monitor_allowed--;
  endtask

  // Pulse rst_core_n for its minimum length, out of step with both clocks
  realtime core_release_at;

  task automatic pulse_core_reset();
    rst_core_n = 0;
    #(core_reset_low);
    rst_core_n = 1;
    core_release_at = $realtime;
  endtask

  // CORE_RESET shows the core reset within 3 Tf of each of its edges, which come on the second
  // or third core edge after rst_core_n changes. Read STATUS once the rise must show and before
  // the release, while the test holds the bus.
  task automatic check_core_reset_shown(input realtime asserted);
    logic [31:0] status;
    #(asserted + 3 * core_period + 3 * fabric_period - $realtime);
    read_register(REG_STATUS, status);
    if (rst_core_n) fail($sformatf("the read of CORE_RESET during the core reset ended %0.3f ns after the release",
                                   address_phase_end - core_release_at));
    else if (!status[9]) fail($sformatf("STATUS %08h: CORE_RESET clear %0.3f ns into the core reset", status,
                                        address_phase_end - asserted));
  endtask

  // Pulse ahb_hresetn for at least its minimum length and release it on a clock edge, with an
  // access whose address phase is the first cycle after the release
  task automatic pulse_fabric_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data);
    bit error;
    ahb_hresetn = 0;
    #(fabric_reset_cycles * fabric_period);
    @(posedge clk_fabric);
    ahb_hresetn <= 1;
    ahb_access(write, address, data, 3'd2, read_data, error, 1);
    if (error) fail($sformatf("ERROR response to %03h in the first cycle after the fabric reset", address));
    reset_end_fabric = fabric_cycles;
  endtask

  // PENDING clears within 32 fabric cycles after the later reset ends
  // CORE_RESET must read clear from 3 Tc + 3 Tf after rst_core_n rises, and clear before PENDING
  task automatic check_pending_clears(input string what, input realtime core_rise = -1);
    logic [31:0] status;
    do begin
      read_register(REG_STATUS, status);
      if (status[9] && core_rise >= 0 && address_phase_end >= core_rise + 3 * core_period + 3 * fabric_period)
        fail($sformatf("%s: STATUS %08h shows CORE_RESET %0.3f ns after rst_core_n rose", what, status,
                       address_phase_end - core_rise));
      if (status[9] && !status[10]) fail($sformatf("%s: STATUS %08h shows CORE_RESET with PENDING clear", what, status));
    end while (status[10] && fabric_cycles - reset_end_fabric < 200);
    if (fabric_cycles - reset_end_fabric > PENDING_LIMIT)
      fail($sformatf("%s: PENDING took %0d fabric cycles to clear", what, fabric_cycles - reset_end_fabric));
  endtask

  // Put both domains in reset, then release them
  task automatic reset_both(input logic [31:0] control);
    @(negedge clk_core);
    running = 0;
    stream_enable = 0;
    rst_core_n = 0;
    outstanding_from = -1;
    ahb_hresetn = 0;
    vtx_valid = 0;
    trap_ready = 0;
    #(core_reset_low > fabric_reset_cycles * fabric_period ? core_reset_low : fabric_reset_cycles * fabric_period);
    @(posedge clk_fabric);
    ahb_hresetn <= 1;
    #(core_period * 0.3);
    rst_core_n = 1;
    write_register(REG_CTRL, control);
    vlimit_now = control[10:0] >= 3 && control[10:0] <= 1024 ? int'(control[10:0]) : 512;
    timeout_now = control[31:16];
    core_wait(SETTLE_CYCLES);
  endtask

  // Start counting cycles and offering beats from the loaded case
  task automatic start_traffic(input bit enable = 1, input bit after_reset = 1);
    @(negedge clk_core);
    batch_free_start = !after_reset;
    cycle = 0;
    beat_next = 0;
    accepted_beats = 0;
    outputs_seen = 0;
    offer_at = case_beats[0][135:128];
    offering = offer_at == 0;
    offer_began = 0;
    polygon_open = 0;
    in_core_reset = 0;
    edges_low = 0;
    edges_high = RESET_EXIT_EDGES + 1;
    last_progress = 0;
    first_accept = -1;
    last_output = -1;
    start_epoch();
    previous_polygon_end = -1;
    vtx_valid = enable && offer_at == 0;
    vtx_data = case_beats[0][127:0];
    trap_ready = case_ready[0][0];
    stream_enable = enable;
    running = 1;
  endtask

  // Wait for every beat and every trapezoid, then for a quiet spell
  task automatic drain(input string what, input int quiet = QUIET_CYCLES);
    longint quiet_from;
    monitor_allowed++;
    forever begin
      @(posedge clk_core);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles (%0d of %0d beats accepted, %0d outputs, %0d polygons waiting)",
                       what, STALL_LIMIT, accepted_beats, beat_count, outputs_seen, expected.size()));
        monitor_allowed--;
        return;
      end
      if (trace_on) begin
        if (beat_next >= beat_count && outputs_seen >= output_count) break;
      end else begin
        if (beat_next >= beat_count && !parse_open && expected.size() == 0 && (!group_active || group_complete()))
          break;
      end
    end
    quiet_from = cycle;
    core_wait(quiet);
    monitor_allowed--;
    if (last_output >= quiet_from) fail($sformatf("%s: output after the last expected beat", what));
    if (group_active) finish_group(0);
  endtask

  task automatic run_trace_case(string name);
    if (!load_case(name, 1)) return;
    reset_both(case_config[0]);
    start_traffic();
    drain(name);
    stream_enable = 0;
    $display("case %s: %0d beats accepted, %0d output beats (%0d trapezoids, %0d aborts) by cycle %0d",
             name, accepted_beats, outputs_seen, trapezoid_beats, abort_beats, cycle);
  endtask

  // Reference workload and its figures
  task automatic run_workload();
    string trace_cases[$] = '{"workload", "random_1", "random_2", "directed", "errors",
                              "batch_end", "batch_timeout", "batch_limit", "batch_heads"};
    int worst = 0;
    run_trace_case("workload");
    if (first_accept < 0 || last_output < 0 || accepted_vertices == 0) begin
      fail("workload moved no traffic");
      return;
    end
    $display("FIGURE cycles_per_event %0.3f", real'(last_output - first_accept + 1) / real'(accepted_vertices));
    foreach (trace_cases[k]) begin
      int latency = case_latency(trace_cases[k]);
      if (latency > worst) worst = latency;
    end
    $display("FIGURE event_to_trap_cycles %0d", worst);
  endtask

  // Core and fabric resets at random points of the traffic
  task automatic run_resets();
    logic [31:0] data;
    if (!load_case("traffic", 0)) return;
    reset_both(CTRL_DEFAULT);
    stream_repeat = 1;
    start_traffic();
    for (int round = 0; round < 9; round++) begin
      int kind = round % 3;
      core_wait($urandom_range(150, 900));
      #($urandom_range(0, 999) * core_period / 1000.0);
      $display("reset round %0d: %s reset at cycle %0d, %0d polygons accepted so far", round,
               kind == 0 ? "core" : (kind == 1 ? "fabric" : "core and fabric"), cycle, accepted_polygons);
      case (kind)
        0: begin
          realtime asserted = $realtime;
          fork
            pulse_core_reset();
            check_core_reset_shown(asserted);
          join
          reset_end_fabric = fabric_cycles;
          expect_register(REG_CTRL, CTRL_DEFAULT, '1, "CTRL after a core reset");
        end
        1: begin
          pulse_fabric_reset(0, REG_ID, 0, data);
          if (data !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycle after the fabric reset", data));
        end
        default: begin
          fork
            pulse_core_reset();
            pulse_fabric_reset(1, REG_IRQ_EN, 32'h5, data);
          join
          reset_end_fabric = fabric_cycles;
          expect_register(REG_IRQ_EN, 32'h5, '1, "IRQ_EN written in the first cycle after the fabric reset");
          write_register(REG_IRQ_EN, 0);
        end
      endcase
      check_pending_clears("control after reset", kind == 1 ? -1 : core_release_at);
      expect_register(REG_CTRL, CTRL_DEFAULT, '1, "CTRL after reset");
    end
    stream_repeat = 0;
    drain("resets");
    core_wait(64);
    expect_register(REG_POLYGONS, accepted_polygons, '1, "POLYGONS since the last core reset");
    expect_register(REG_VERTICES, accepted_vertices, '1, "VERTICES since the last core reset");
    expect_register(REG_TRAPEZOIDS, trapezoid_beats, '1, "TRAPEZOIDS since the last core reset");
    $display("resets: %0d core resets, %0d output beats, %0d polygons since the last reset",
             core_resets, outputs_seen, accepted_polygons);
  endtask

  // Play a probe case once from its first beat and check its batches
  task automatic play_probe(string what);
    @(negedge clk_core);
    beat_next = 0;
    offer_at = cycle + 1;
    offering = 0;
    stream_enable = 1;
    drain(what);
    stream_enable = 0;
  endtask

  // Resets in every cycle of a control transfer between the clocks
  task automatic run_crossing();
    logic [31:0] data;
    if (!load_case("limit_probe", 0)) return;
    reset_both(32'h0000_0200);
    start_traffic(0);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
        logic [31:0] control;
        logic [31:0] survivor;
        control = offset % 2 == 1 ? 32'h0000_0040 : 32'h0000_0064;
        survivor = kind == 0 ? control : CTRL_DEFAULT;
        write_register(REG_CTRL, control);
        core_wait(offset);
        #($urandom_range(0, 999) * core_period / 1000.0);
        if (kind == 0) begin
          pulse_core_reset();
          reset_end_fabric = fabric_cycles;
        end else begin
          pulse_fabric_reset(0, REG_CTRL, 0, data);
          if (data !== survivor) fail($sformatf("CTRL reads %08h in the first cycle after the fabric reset", data));
        end
        expect_register(REG_CTRL, survivor, '1, kind == 0 ? "CTRL kept over a core reset" : "CTRL after a fabric reset");
        check_pending_clears(kind == 0 ? "CTRL after a core reset" : "CTRL after a fabric reset", kind == 0 ? core_release_at : -1);
        wait_control_settled("control transfer after reset");
        vlimit_now = survivor[10:0];
        timeout_now = survivor[31:16];
        play_probe($sformatf("%s reset %0d cycles into a control transfer", kind == 0 ? "core" : "fabric", offset));
      end
    end
    $display("crossing: %0d core resets, %0d probe polygons checked", core_resets, groups_seen);

    // Two CTRL writes in quick succession leave the core with the last one
    write_register(REG_CTRL, 32'h0000_0040);
    write_register(REG_CTRL, 32'h0000_0064);
    expect_register(REG_CTRL, 32'h0000_0064, '1, "CTRL after two writes");
    wait_control_settled("two CTRL writes");
    vlimit_now = 100;
    timeout_now = 0;
    play_probe("two CTRL writes in quick succession");

    // A command written during a core reset is applied once afterwards
    if (!load_case("flush_probe", 0)) return;
    write_register(REG_CTRL, 32'h0000_0200);
    wait_control_settled("CTRL before the command test");
    vlimit_now = 512;
    timeout_now = 0;
    @(negedge clk_core);
    rst_core_n = 0;
    write_register(REG_CMD, 32'h1);
    repeat (fabric_reset_cycles + 4) @(posedge clk_fabric);
    read_register(REG_STATUS, data);
    if (!data[10]) fail($sformatf("STATUS %08h: no command pending during the core reset", data));
    if (!data[9]) fail($sformatf("STATUS %08h: CORE_RESET clear during the core reset", data));
    @(negedge clk_core);
    rst_core_n = 1;
    flush_written = cycle;
    play_probe("command written during a core reset");

    // The first polygon opens its batch before the command can cross, so the command closes it
    if (epoch_first_accept >= 0 && epoch_first_accept <= flush_written + RESET_EXIT_EDGES + 4 && highest_batch != 1)
      fail($sformatf("three polygons after a command written in reset end in batch %0d, expected 1", highest_batch));
    wait_control_settled("command after the core reset");
  endtask

  // Registers, responses, counters and interrupt
  task automatic run_registers();
    logic [31:0] data;
    bit error;
    logic [11:0] unused[$] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] counters[$] = '{REG_POLYGONS, REG_VERTICES, REG_TRAPEZOIDS, REG_BATCHES, REG_COUNT_ERRORS,
                                 REG_FRAME_ERRORS, REG_HEADS_ERRORS, REG_TABLE_ERRORS};
    if (!load_case("errors", 0)) return;

    // Reset values, with an access in the first cycle after the fabric reset
    rst_core_n = 0;
    pulse_fabric_reset(0, REG_ID, 0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycle after reset", data));
    repeat (20) @(posedge clk_fabric);
    expect_register(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | 32'h1F, "STATUS while the core is in reset");
    rst_core_n = 1;
    core_wait(SETTLE_CYCLES);
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CTRL, CTRL_DEFAULT, '1, "CTRL reset value");
    expect_register(REG_CMD, 0, '1, "CMD reads zero");
    expect_register(REG_STATUS, 0, '1, "STATUS reset value");
    expect_register(REG_IRQ_EN, 0, '1, "IRQ_EN reset value");
    foreach (counters[k]) expect_register(counters[k], 0, '1, "counter reset value");
    if (ahb_irq !== 0) fail("ahb_irq set after reset");
    expect_register(12'h001, ID_VALUE, '1, "ID at byte offset 1");
    expect_register(12'h003, ID_VALUE, '1, "ID at byte offset 3");

    // Unused addresses read as zero and ignore writes
    foreach (unused[k]) begin
      write_register(unused[k], 32'hFFFF_FFFF);
      expect_register(unused[k], 0, '1, "unused address");
    end
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    write_register(REG_POLYGONS, 32'h1234);
    expect_register(REG_POLYGONS, 0, '1, "POLYGONS after a write");

    // Only word accesses are taken
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1, REG_CTRL, 32'h0000_0040, size[2:0], data, error);
      if (!error) fail($sformatf("write of size %0d was not refused", size));
      ahb_access(0, REG_ID, 0, size[2:0], data, error);
      if (!error) fail($sformatf("read of size %0d was not refused", size));
    end
    ahb_access(1, REG_IRQ_EN, 32'hF, 3'd0, data, error);
    expect_register(REG_CTRL, CTRL_DEFAULT, '1, "CTRL after refused writes");
    expect_register(REG_IRQ_EN, 0, '1, "IRQ_EN after a refused write");

    // Vertex limit range and the zero field
    write_register(REG_CTRL, 32'hFFFF_FC00);
    expect_register(REG_CTRL, 32'hFFFF_0400, '1, "CTRL with VLIMIT 1024");
    write_register(REG_CTRL, 32'h0012_0002);
    expect_register(REG_CTRL, 32'h0012_0400, '1, "CTRL with VLIMIT 2 refused");
    write_register(REG_CTRL, 32'h0034_0401);
    expect_register(REG_CTRL, 32'h0034_0400, '1, "CTRL with VLIMIT 1025 refused");
    write_register(REG_CTRL, 32'h0000_0003);
    expect_register(REG_CTRL, 32'h0000_0003, '1, "CTRL with VLIMIT 3");
    write_register(REG_CTRL, 32'h0000_07FF);
    expect_register(REG_CTRL, 32'h0000_0003, '1, "CTRL with VLIMIT 2047 refused");
    write_register(REG_CTRL, 32'h0001_F864);
    expect_register(REG_CTRL, 32'h0001_0064, '1, "CTRL bits 15:11");
    write_register(REG_CTRL, CTRL_DEFAULT);
    read_register(REG_STATUS, data);
    write_register(REG_IRQ_EN, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_EN, 32'h1F, '1, "IRQ_EN enables, bits 31:5 zero");
    write_register(REG_IRQ_EN, 0);
    wait_control_settled("CTRL restored");

    // Traffic with every error, then the counters
    vlimit_now = 512;
    timeout_now = 256;
    reset_seen = 0;
    start_traffic();
    core_wait(20);
    read_register(REG_STATUS, data);
    if (!data[8]) fail($sformatf("STATUS %08h: BUSY clear during traffic", data));
    drain("errors traffic");
    stream_enable = 0;
    core_wait(64);
    expect_register(REG_POLYGONS, accepted_polygons, '1, "POLYGONS");
    expect_register(REG_VERTICES, accepted_vertices, '1, "VERTICES");
    expect_register(REG_TRAPEZOIDS, trapezoid_beats, '1, "TRAPEZOIDS");
    expect_register(REG_BATCHES, highest_batch + 1, '1, "BATCHES");
    expect_register(REG_COUNT_ERRORS, count_errors, '1, "COUNT_ERRORS");
    expect_register(REG_FRAME_ERRORS, frame_errors, '1, "FRAME_ERRORS");
    expect_register(REG_HEADS_ERRORS, heads_errors, '1, "HEADS_ERRORS");
    expect_register(REG_TABLE_ERRORS, abort_beats, '1, "TABLE_ERRORS");
    expect_register(REG_STATUS, 32'h1F, 32'h1FF, "STATUS after every error, DONE at the end of the work");
    if (ahb_irq !== 0) fail("ahb_irq set with no enable");

    // Interrupt follows the enabled sticky bits
    write_register(REG_IRQ_EN, 32'h4);
    repeat (2) @(posedge clk_fabric);
    if (ahb_irq !== 1) fail("ahb_irq clear with HEADS_ERR enabled");
    write_register(REG_STATUS, 32'hB);
    expect_register(REG_STATUS, 32'h4, 32'hF, "STATUS after clearing three bits");
    repeat (2) @(posedge clk_fabric);
    if (ahb_irq !== 1) fail("ahb_irq fell while HEADS_ERR is still set");
    write_register(REG_STATUS, 32'h4);
    repeat (2) @(posedge clk_fabric);
    if (ahb_irq !== 0) fail("ahb_irq stays set after HEADS_ERR was cleared");
    expect_register(REG_STATUS, STATUS_DONE, 32'h1F, "STATUS after clearing the error bits");
    write_register(REG_IRQ_EN, 0);

    // CLEAR sets every counter to zero
    write_register(REG_CMD, 32'h2);
    core_wait(64);
    wait_control_settled("CLEAR");
    core_wait(64);
    foreach (counters[k]) expect_register(counters[k], 0, '1, "counter after CLEAR");

    // A core reset alone restarts the counters and keeps the registers
    start_traffic(1, 0);
    core_wait(400);
    write_register(REG_IRQ_EN, 32'h3);
    rst_core_n = 0;
    repeat (20) @(posedge clk_fabric);
    expect_register(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "CORE_RESET during a core reset");
    rst_core_n = 1;
    stream_enable = 0;
    core_wait(64);
    wait_control_settled("core reset");
    core_wait(64);
    expect_register(REG_IRQ_EN, 32'h3, '1, "IRQ_EN kept over a core reset");
    expect_register(REG_CTRL, CTRL_DEFAULT, '1, "CTRL kept over a core reset");
    foreach (counters[k]) expect_register(counters[k], 0, '1, "counter after a core reset");
    expect_register(REG_STATUS, 0, STATUS_BUSY | STATUS_CORE_RESET, "STATUS after a core reset");
    expect_register(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE kept over a core reset");
    write_register(REG_STATUS, STATUS_DONE);
    expect_register(REG_STATUS, 0, STATUS_DONE, "DONE after clearing it");

    check_status_race();
    check_clear_race();
  endtask

  // Sweep a clearing write of COUNT_ERR across the cycle in which a count error sets it. The
  // interrupt rises one cycle after the bit, so it shows the cycle of the set even when the
  // write clears the bit right after.
  task automatic check_status_race();
    int same_cycle = 0;
    int kept = 0;
    int cleared = 0;
    write_register(REG_IRQ_EN, 32'h1);
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      logic [31:0] data;
      realtime write_at;
      int offset = 2 + trial % 9;
      int lead;

      // Start from a clear bit
      write_register(REG_STATUS, 32'hF);
      repeat (4) @(posedge clk_fabric);
      expect_register(REG_STATUS, 0, 32'h1, "COUNT_ERR before the race");

      // Offer a polygon of two vertices, then clear the bit after the offset. The core delay
      // moves the error copy against the fabric clock from one round of offsets to the next.
      irq_high_at = -1;
      irq_watch = 1;
      core_wait(trial / 9);
      @(negedge clk_core);
      manual_data = (128'd2 << 80) | (128'd1 << 91);
      manual_offer = 1;
      wait (!manual_offer);
      repeat (offset) @(posedge clk_fabric);
      write_register(REG_STATUS, 32'h1);
      write_at = data_phase_end;
      repeat (40) @(posedge clk_fabric);
      irq_watch = 0;
      read_register(REG_STATUS, data);

      // Judge the outcome by the order of the set and the write
      if (irq_high_at < 0) begin
        if (!data[0]) fail($sformatf("trial %0d: a count error never set COUNT_ERR", trial));
        kept++;
        continue;
      end
      lead = int'((irq_high_at - 2 * fabric_period - write_at) / fabric_period);
      if (lead < 0) begin
        if (data[0]) fail($sformatf("trial %0d: COUNT_ERR set %0d cycles before a write of 1 stays set", trial, -lead));
        cleared++;
      end else begin
        if (!data[0]) fail($sformatf("trial %0d: COUNT_ERR set %0d cycles after a write of 1 reads clear", trial, lead));
        if (lead == 0) same_cycle++;
        kept++;
      end
    end
    write_register(REG_STATUS, 32'hF);
    write_register(REG_IRQ_EN, 0);
    $display("status race: %0d writes met the set cycle, %0d bits kept, %0d cleared", same_cycle, kept, cleared);
    if (same_cycle == 0 || cleared == 0 || kept == 0)
      fail("the STATUS sweep did not reach both sides of the set cycle");
  endtask

  // Count the port events of this trial at or after a core cycle
  function automatic int events_from(longint moments[$], longint from);
    int count = 0;
    foreach (moments[k]) if (moments[k] >= from) count++;
    return count;
  endfunction

  // Sweep CLEAR across the probe traffic. A counter keeps exactly the events that come after
  // the cycle in which the core applies the command, which lies between the write and the
  // read that sees PENDING clear. VERTICES must belong to the same polygons as POLYGONS.
  task automatic check_clear_race();
    int races = 0;
    if (!load_case("clear_probe", 0)) return;
    write_register(REG_CTRL, case_config[0]);
    wait_control_settled("CTRL of the CLEAR sweep");
    vlimit_now = case_config[0][10:0];
    timeout_now = case_config[0][31:16];
    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      longint written;
      longint settled;
      logic [31:0] polygons;
      logic [31:0] vertices;
      logic [31:0] trapezoids;
      longint expected_vertices = 0;
      int low;
      int high;
      polygon_ends.delete();
      polygon_sizes.delete();
      trapezoid_moves.delete();
      fork
        play_probe($sformatf("CLEAR sweep trial %0d", trial));
        begin
          core_wait(trial < CLEAR_INGEST_TRIALS ? 5 + 23 * trial : 1000 + 60 * (trial - CLEAR_INGEST_TRIALS));
          written = cycle;
          write_register(REG_CMD, 32'h2);
          wait_control_settled("CLEAR in traffic");
          settled = cycle;
        end
      join
      core_wait(64);
      read_register(REG_POLYGONS, polygons);
      read_register(REG_VERTICES, vertices);
      read_register(REG_TRAPEZOIDS, trapezoids);

      // Polygons count some cycles after their last beat, trapezoids in the cycle after the move
      low = events_from(polygon_ends, settled + 1);
      high = events_from(polygon_ends, written - POLYGON_LAG);
      if (polygons < low || polygons > high)
        fail($sformatf("trial %0d: POLYGONS reads %0d after CLEAR, expected %0d to %0d", trial, polygons, low, high));
      else
        for (int k = polygon_sizes.size() - int'(polygons); k < polygon_sizes.size(); k++)
          expected_vertices += polygon_sizes[k];
      if (polygons <= polygon_sizes.size() && vertices != expected_vertices)
        fail($sformatf("trial %0d: VERTICES reads %0d, but the last %0d polygons hold %0d", trial, vertices, polygons,
                       expected_vertices));
      low = events_from(trapezoid_moves, settled + 1);
      high = events_from(trapezoid_moves, written - 2);
      if (trapezoids < low || trapezoids > high)
        fail($sformatf("trial %0d: TRAPEZOIDS reads %0d after CLEAR, expected %0d to %0d", trial, trapezoids, low, high));
      if (events_from(trapezoid_moves, written) != events_from(trapezoid_moves, settled + 1)
          || events_from(polygon_ends, written) != events_from(polygon_ends, settled + 1)) races++;
    end
    $display("clear race: %0d of %0d CLEAR commands met counted events on their way", races, CLEAR_TRIALS);
    if (races == 0) fail("no CLEAR met a counting counter");
  endtask

  // Generated streams
  function automatic void new_stream();
    beat_count = 0;
    output_count = 0;
    trace_on = 0;
    case_name = "generated";
    ready_length = 1;
    case_ready[0] = 1;
  endfunction

  function automatic void add_polygon(int xs[$], int ys[$], bit batch_end, int idle = 0, int gap = -1, int count = -1);
    int n = xs.size();
    int beats = (n + 1) / 2;
    for (int k = 0; k < beats; k++) begin
      logic [135:0] beat = '0;
      beat[19:0] = 20'(xs[2 * k]);
      beat[39:20] = 20'(ys[2 * k]);
      if (2 * k + 1 < n) begin
        beat[59:40] = 20'(xs[2 * k + 1]);
        beat[79:60] = 20'(ys[2 * k + 1]);
      end
      beat[90:80] = 11'(count < 0 ? n : count);
      beat[91] = k == beats - 1;
      beat[92] = batch_end && k == beats - 1;
      beat[135:128] = k == 0 ? 8'(idle) : 8'd0;
      beat_held[beat_count] = k == 0 && gap >= 0;
      beat_gap[beat_count] = gap;
      case_beats[beat_count] = beat;
      beat_count++;
    end
  endfunction

  function automatic void add_rectangle(int x, int y, int width, int height, bit batch_end, int idle = 0, int gap = -1);
    add_polygon('{x, x + width, x + width, x}, '{y, y, y + height, y + height}, batch_end, idle, gap);
  endfunction

  function automatic void add_step(int x, int y, int size, bit batch_end, int idle = 0, int gap = -1);
    add_polygon('{x, x + 2 * size, x + 2 * size, x + size, x + size, x},
                '{y, y, y + size, y + size, y + 2 * size, y + 2 * size}, batch_end, idle, gap);
  endfunction

  function automatic void add_triangle(int x, int y, int size, bit batch_end, int idle = 0, int gap = -1);
    add_polygon('{x, x + size, x + size}, '{y, y, y + size}, batch_end, idle, gap);
  endfunction

  // Comb of horizontal teeth. Every tooth puts two edges in the slabs right of the spine, so
  // more than 16 teeth overflow the 32-entry table and the sweep abandons the polygon.
  function automatic void add_comb(int x, int y, int teeth, bit batch_end, int idle = 0, int gap = -1);
    int xs[$];
    int ys[$];
    xs.push_back(x);
    ys.push_back(y);
    for (int i = 0; i < teeth; i++) begin
      xs.push_back(x + 100);
      ys.push_back(y + 20 * i);
      xs.push_back(x + 100);
      ys.push_back(y + 20 * i + 10);
      if (i < teeth - 1) begin
        xs.push_back(x + 10);
        ys.push_back(y + 20 * i + 10);
        xs.push_back(x + 10);
        ys.push_back(y + 20 * i + 20);
      end
    end
    xs.push_back(x);
    ys.push_back(y + 20 * (teeth - 1) + 10);
    add_polygon(xs, ys, batch_end, idle, gap);
  endfunction

  // Rejected polygons: a count below 3, and a last flag one beat early
  function automatic void add_count_error(int x, int y);
    add_polygon('{x, x + 5}, '{y, y}, 0, 0, -1, 2);
  endfunction

  function automatic void add_frame_error(int x, int y);
    add_polygon('{x, x + 8, x + 8, x}, '{y, y, y + 8, y + 8}, 0, 0, -1, 6);
  endfunction

  // A batch of small polygons, ending with a comb that is abandoned when asked
  function automatic void add_batch(int x, int polygons, bit abandon, int gap = -1, bit errors = 0);
    for (int i = 0; i < polygons; i++) begin
      bit closes = i == polygons - 1 && !abandon;
      int held = i == 0 ? gap : -1;
      case (i % 3)
        0: add_rectangle(x + 40 * i, 1000, 20 + i, 30, closes, 0, held);
        1: add_step(x + 40 * i, 2000, 12, closes, 0, held);
        default: add_triangle(x + 40 * i, 3000, 25, closes, 0, held);
      endcase
      if (errors && i == 0) begin
        add_count_error(x, 5000);
        add_frame_error(x, 6000);
      end
    end
    if (abandon) add_comb(x, 8000, 18, 1);
  endfunction

  // Play the stream from its first beat
  task automatic play_stream(string what, int quiet = QUIET_CYCLES);
    @(negedge clk_core);
    beat_held[0] = 0;
    beat_next = 0;
    offer_at = cycle + 1 + case_beats[0][135:128];
    offering = 0;
    gap_released = -1;
    gap_achieved = -1;
    stream_enable = 1;
    drain(what, quiet);
    stream_enable = 0;
  endtask

  // Counters of the epoch in register order, less their values at the last CLEAR, and the
  // error bits since the last clear of STATUS
  int errors_cleared [4];

  function automatic longint epoch_count(int index);
    case (index)
      0: return accepted_polygons;
      1: return accepted_vertices;
      2: return trapezoid_beats;
      3: return batches_seen;
      4: return count_errors;
      5: return frame_errors;
      6: return heads_errors;
      default: return abort_beats;
    endcase
  endfunction

  function automatic logic [31:0] expected_count(int index);
    return 32'(epoch_count(index) - count_base[index]);
  endfunction

  function automatic void restart_counts();
    for (int k = 0; k < 8; k++) count_base[k] = epoch_count(k);
  endfunction

  // The beat that just moved took TRAPEZOIDS, or TABLE_ERRORS for an abort, from 0xFFFF to
  // zero in its low half
  function automatic bit low_half_wrapped(bit abort);
    return expected_count(abort ? 7 : 2) != 0 && expected_count(abort ? 7 : 2) % 32'h10000 == 0;
  endfunction

  function automatic logic [3:0] expected_error_bits();
    return {abort_beats > errors_cleared[3], heads_errors > errors_cleared[2], frame_errors > errors_cleared[1],
            count_errors > errors_cleared[0]};
  endfunction

  task automatic clear_status();
    write_register(REG_STATUS, 32'h1F);
    errors_cleared = '{count_errors, frame_errors, heads_errors, abort_beats};
    expect_register(REG_STATUS, 0, 32'h1F, "STATUS after clearing every sticky bit");
  endtask

  // Read back to back, each address phase in the cycle after the last data phase
  task automatic read_next(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, 0, 3'd2, data, error, 1);
    if (error) fail($sformatf("read of %03h got ERROR", address));
  endtask

  // Poll STATUS from an offset after the end of the work, and when DONE shows, read every
  // counter at once. The last events are read first, so that a copy that follows DONE is caught.
  realtime done_first_min;
  realtime done_first_max;

  task automatic read_at_done(string what, int offset);
    int order[8] = '{2, 7, 0, 1, 3, 4, 5, 6};
    logic [31:0] status;
    logic [31:0] data;
    realtime shown_after;
    int polls = 0;
    @(work_ended);
    monitor_hold = 1;
    repeat (offset) @(posedge clk_fabric);
    read_register(REG_STATUS, status);
    while (!status[4] && polls < 40) begin
      read_next(REG_STATUS, status);
      polls++;
    end
    shown_after = address_phase_end - last_end_time;
    foreach (order[k]) begin
      read_next(REG_POLYGONS + 12'(4 * order[k]), data);
      if (data !== expected_count(order[k]))
        fail($sformatf("%s: counter %03h reads %0d in the read after DONE, expected %0d", what,
                       REG_POLYGONS + 12'(4 * order[k]), data, expected_count(order[k])));
    end
    monitor_hold = 0;
    if (!status[4]) begin
      fail($sformatf("%s: DONE not set %0.3f ns after the end of work", what, shown_after));
      return;
    end
    if (status[3:0] !== expected_error_bits())
      fail($sformatf("%s: error bits %b in the read that shows DONE, expected %b", what, status[3:0],
                     expected_error_bits()));
    if (shown_after < done_first_min) done_first_min = shown_after;
    if (shown_after > done_first_max) done_first_max = shown_after;
    repeat (2) @(posedge clk_fabric);
    if (ahb_irq !== (irq_enables[4] || |(status[3:0] & irq_enables[3:0])))
      fail($sformatf("%s: ahb_irq %b with DONE set and IRQ_EN %02h", what, ahb_irq, irq_enables));
  endtask

  // DONE, counters and the interrupt at the ends of work
  task automatic run_idle();
    logic [31:0] data;
    int batches_before;
    int ends_before;
    int gaps[8] = '{1, 2, 1, 2, 3, 1, 2, 6};
    int gap_seen[8];
    reset_both(32'h0000_0400);
    new_stream();
    start_traffic(0);
    done_model_on = 1;
    done_expect = 0;
    expect_register(REG_STATUS, 0, 32'h1F, "STATUS before any work");

    // Sustained traffic over six batches, with a long stall of trap_ready in the middle
    write_register(REG_IRQ_EN, STATUS_DONE);
    clear_status();
    for (int b = 0; b < 6; b++) add_batch(10000 * b, 8, b == 3);
    ready_length = 400;
    for (int c = 0; c < ready_length; c++) case_ready[c] = c < 200 || c >= 260;
    ends_before = work_ends;
    batches_before = highest_batch;
    play_stream("sustained traffic");
    if (work_ends - ends_before != 1)
      fail($sformatf("sustained traffic went idle %0d times at the ports, expected once at its end", work_ends - ends_before));
    if (highest_batch - batches_before < 6) fail($sformatf("sustained traffic closed only %0d batches", highest_batch - batches_before));
    if (done_required == 0) fail("no read after the end of the sustained traffic was judged");
    read_register(REG_STATUS, data);
    if (!data[4]) fail("DONE clear after sustained traffic");
    for (int k = 0; k < 8; k++) expect_register(REG_POLYGONS + 12'(4 * k), expected_count(k), '1, "counter after sustained traffic");
    if (ahb_irq !== 1) fail("ahb_irq clear with DONE set and enabled");
    $display("idle: sustained traffic of %0d batches ended once, DONE judged in %0d reads", highest_batch - batches_before,
             done_judged);

    // Batches with idle gaps, with and without the interrupt, some ending with an abandoned polygon
    done_first_min = 1.0e9;
    done_first_max = 0;
    ready_length = 1;
    case_ready[0] = 1;
    for (int trial = 0; trial < 12; trial++) begin
      write_register(REG_IRQ_EN, trial % 2 == 0 ? STATUS_DONE : 0);
      clear_status();
      new_stream();
      add_batch(20000 + 3000 * trial, 2 + trial % 4, trial % 3 != 1, -1, trial % 4 == 2);
      fork
        play_stream($sformatf("batch %0d before a gap", trial));
        read_at_done($sformatf("batch %0d", trial), trial % 6);
      join
    end
    $display("idle: the first read that showed DONE ended its address phase %0.1f to %0.1f ns after the last beat",
             done_first_min, done_first_max);
    write_register(REG_IRQ_EN, 0);

    // Gaps of one cycle and more between a closed batch and the next polygon
    foreach (gaps[trial]) begin
      realtime first_end;
      clear_status();
      new_stream();
      add_batch(40000, 3, 0);
      add_batch(50000, 7, trial % 2, gaps[trial]);
      fork
        play_stream($sformatf("gap of %0d cycles", gaps[trial]));
        begin
          @(work_ended);
          first_end = last_end_time;
          wait (gap_achieved >= 0);
          gap_seen[trial] = gap_achieved;
          #(first_end + done_latest + 4 * core_period - $realtime);
          monitor_hold = 1;
          read_register(REG_STATUS, data);
          monitor_hold = 0;
          if (work_ends > 0 && last_end_time != first_end)
            fail($sformatf("gap trial %0d: the second batch ended before the read", trial));
          // A beat at E + 1 may or may not let the earlier work get its notice
          if (gap_achieved >= GAP_SHORTEST && !data[4])
            fail($sformatf("gap trial %0d: next beat %0d cycles after the last output, DONE reads %b", trial,
                           gap_achieved, data[4]));
        end
      join
      expect_register(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE after the second batch");
    end
    $display("idle: gaps reached %p cycles", gap_seen);
    if (!(1 inside {gap_seen}) || !(GAP_SHORTEST inside {gap_seen}))
      fail("the gap trials did not reach both sides of the shortest gap");

    // A batch left open keeps BUSY and makes no notice until FLUSH closes it
    clear_status();
    new_stream();
    add_rectangle(60000, 100, 30, 30, 0);
    add_step(60100, 100, 20, 0);
    fork
      play_stream("open batch");
      begin
        wait (beat_next >= beat_count);
        core_wait(QUIET_CYCLES);
        read_register(REG_STATUS, data);
        if (data[4] || !data[8]) fail($sformatf("STATUS %08h with a batch left open, expected BUSY and no DONE", data));
        write_register(REG_CMD, 32'h1);
        last_batch_end = 1;
        poll_quiet_end("batch closed by FLUSH after its last beat", data_phase_end);
      end
    join
    batch_closing = 1;
    repeat (60) @(posedge clk_fabric);
    read_register(REG_STATUS, data);
    if (!data[4] || data[8]) fail($sformatf("STATUS %08h after FLUSH closed the last batch", data));
    for (int k = 0; k < 8; k++) expect_register(REG_POLYGONS + 12'(4 * k), expected_count(k), '1, "counter after FLUSH");

    check_ends_without_beat();

    // Enables of release 1.0 leave the interrupt to the error bits
    write_register(REG_IRQ_EN, 32'hF);
    clear_status();
    repeat (4) @(posedge clk_fabric);
    irq_must_stay_low = 1;
    new_stream();
    add_batch(70000, 4, 0);
    play_stream("enables of release 1.0");
    irq_must_stay_low = 0;
    expect_register(REG_STATUS, STATUS_DONE, 32'h1F, "DONE alone after work with enables 0xF");
    new_stream();
    add_batch(71000, 3, 0, -1, 1);
    play_stream("errors with enables of release 1.0");
    repeat (2) @(posedge clk_fabric);
    if (ahb_irq !== 1) fail("ahb_irq clear with COUNT_ERR set and enables 0xF");
    write_register(REG_STATUS, 32'hF);
    repeat (2) @(posedge clk_fabric);
    if (ahb_irq !== 0) fail("ahb_irq set by DONE alone with enables 0xF");
    expect_register(REG_STATUS, STATUS_DONE, 32'h1F, "DONE kept after the error bits were cleared");
    write_register(REG_IRQ_EN, 32'h1F);
    repeat (2) @(posedge clk_fabric);
    if (ahb_irq !== 1) fail("ahb_irq clear with DONE set and enabled");
    write_register(REG_STATUS, STATUS_DONE);
    repeat (2) @(posedge clk_fabric);
    if (ahb_irq !== 0) fail("ahb_irq stays set after DONE was cleared");
    write_register(REG_IRQ_EN, 0);

    check_done_race();
    check_clear_after_end();
    check_counter_wrap();
  endtask

  // CLEAR written around the last beat E of the work. A CLEAR that the core applies between
  // the end of work and the copy with the notice zeroes the counters of that copy too, one
  // applied later leaves the counts of the work under DONE until it crosses, and one applied
  // before the trapezoid of the work was counted leaves that trapezoid alone in TRAPEZOIDS.
  // The trial's polygon is accepted long before E, so no other count can fall behind the
  // command. DONE stays set in every case.
  task automatic check_clear_after_end();
    int zero_first = 0;
    int full_first = 0;
    int partial_first = 0;
    done_model_on = 1;
    done_expect = 0;
    done_pending = -1;
    for (int trial = 0; trial < CLEAR_END_TRIALS; trial++) begin
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] full [8];
      logic [31:0] after [8];
      realtime write_end;
      realtime done_read_at;
      int ends_before;
      int first_outcome = -1;
      string outcome;
      bit cleared = 0;
      int order[8] = '{2, 7, 0, 1, 3, 4, 5, 6};
      int lead = trial % 2 == 0 ? (trial / 2) % 10 - 6 : (trial / 2) % 14;
      clear_status();
      new_stream();
      add_rectangle(130000 + 100 * trial, 100, 20 + trial % 7, 20, 1);
      ready_forced = 1;
      trap_ready = 0;
      monitor_hold = 1;
      ends_before = work_ends;
      fork
        play_stream($sformatf("CLEAR around the end of work, trial %0d", trial), QUIET_SHORT);
        begin
          int polls = 0;
          bit error;
          do @(negedge clk_core); while (!trap_valid);

          // Even trials put E from six core cycles after the end W of the write's data phase to
          // three before it, odd trials W up to 13 core cycles after E. The copies run in step
          // with the fabric clock near a 2:1 ratio, so the wait before the write moves the copy
          // with the notice against it from trial to trial.
          repeat (trial % 7) @(posedge clk_fabric);
          if (trial % 2 == 0) begin
            @(posedge clk_fabric);
            fork
              begin
                @(posedge clk_fabric);
                ahb_access(1, REG_CMD, 32'h2, 3'd2, data, error, 1);
              end
              begin
                #(3 * fabric_period - (lead + 1.5) * core_period);
                @(negedge clk_core);
                trap_ready = 1;
              end
            join
          end else begin
            trap_ready = 1;
            @(work_ended);
            repeat (lead) @(posedge clk_core);
            ahb_access(1, REG_CMD, 32'h2, 3'd2, data, error);
          end
          write_end = data_phase_end;
          if (error) fail("CLEAR around the end of work got ERROR");
          wait (work_ends > ends_before);
          for (int k = 0; k < 8; k++) begin
            full[k] = expected_count(k);
            after[k] = 0;
          end
          read_next(REG_STATUS, status);
          while (!status[4] && polls < 60) begin
            read_next(REG_STATUS, status);
            polls++;
          end
          done_read_at = address_phase_end;

          // Each read gives the count of the work until a copy after the command, then the
          // count after the command
          foreach (order[k]) begin
            int index = order[k];
            read_next(REG_POLYGONS + 12'(4 * index), data);
            if (!cleared && data === full[index]) begin
              if (k == 0) first_outcome = 2;
              continue;
            end
            if (!cleared && index == 2 && data == 1 && full[index] != 1) after[2] = 1;
            cleared = 1;
            if (k == 0) first_outcome = after[2];
            if (data !== after[index])
              fail($sformatf("CLEAR around the end of work, trial %0d: counter %03h reads %0d under DONE, expected %0d, or %0d after the command",
                             trial, REG_POLYGONS + 12'(4 * index), data, full[index], after[index]));
          end
          if (!status[4]) fail($sformatf("CLEAR around the end of work, trial %0d: DONE clear after %0d reads", trial, polls));
        end
      join
      ready_forced = 0;
      monitor_hold = 0;
      case (first_outcome)
        0: zero_first++;
        1: partial_first++;
        2: full_first++;
        default: ;
      endcase
      outcome = first_outcome == 0 ? "zero" : "of the work";
      if (first_outcome == 1) outcome = "the last trapezoid alone";
      $display("idle: CLEAR trial %0d, write ended %0.2f core cycles after E, DONE read %0.2f after E, counters %s",
               trial, (write_end - last_end_time) / core_period, (done_read_at - last_end_time) / core_period, outcome);
      wait_control_settled("CLEAR around the end of work");
      repeat (16) @(posedge clk_fabric);
      restart_counts();
      count_base[2] -= after[2];
      for (int k = 0; k < 8; k++) expect_register(REG_POLYGONS + 12'(4 * k), expected_count(k), '1, "counter once CLEAR has crossed");
      expect_register(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE over counters that CLEAR zeroed");
    end
    $display("idle: CLEAR around the end of work, the first read under DONE gave zero counters in %0d of %0d trials, the counts of the work in %0d and the last trapezoid alone in %0d",
             zero_first, CLEAR_END_TRIALS, full_first, partial_first);
    if (zero_first == 0 || full_first == 0)
      fail("the CLEAR trials did not reach both sides of the copy with the notice");
  endtask

  // Sawtooth of 2 * teeth trapezoids, one chain along the bottom and one along the teeth
  function automatic void add_sawtooth(int x, int y, int teeth, bit batch_end);
    int xs[$] = '{x, x + 8 * teeth};
    int ys[$] = '{y, y};
    for (int i = 2 * teeth; i >= 0; i--) begin
      xs.push_back(x + 4 * i);
      ys.push_back(y + 50 + 3 * (i % 2));
    end
    add_polygon(xs, ys, batch_end);
  endfunction

  // Bring TRAPEZOIDS to the given count with sawtooth polygons of a batch each, which fit a half
  // of the chain store, so that ingest fills one half while the sweep works on the other
  task automatic fill_trapezoids(input longint target);
    while (target - expected_count(2) > 0) begin
      longint need = target - expected_count(2);
      new_stream();
      for (int p = 0; p < WRAP_CHUNK && need > 0; p++) begin
        int teeth = need >= 2 * WRAP_TEETH ? WRAP_TEETH : int'(need / 2);
        if (teeth == 0) begin
          fail("odd trapezoid count left for the sawtooth fill");
          return;
        end
        add_sawtooth(200000, 1000 + 100 * p, teeth, 1);
        need -= 2 * teeth;
      end
      play_stream("sawtooth fill", QUIET_SHORT);
    end
    if (expected_count(2) != target)
      fail($sformatf("TRAPEZOIDS fill ended at %0d, planned %0d", expected_count(2), target));
  endtask

  // Work whose last trapezoid takes the low half of TRAPEZOIDS from 0xFFFF to zero. Its carry
  // keeps the one low cycle of the busy flag unsettled when the next polygon comes at E + 1, so
  // the two pieces are one work. From E + 2 on the earlier work gets its notice. With nothing
  // after it, no read that ends within 5 Tc + 3 Tf shows DONE, and every read from
  // 8 Tc + 9 Tf on does, as without the wrap. Each trial takes a new wrap of the counter.
  task automatic check_counter_wrap();
    done_model_on = 1;
    for (int trial = 0; trial < 3; trial++) begin
      int gap = trial == 0 ? GAP_SHORTEST - 1 : (trial == 1 ? GAP_SHORTEST : -1);
      longint next_wrap = (expected_count(2) / 32'h10000 + 1) * 32'h10000;
      int closing;
      logic [31:0] data;
      logic [31:0] early;
      realtime end_at;
      realtime early_at;
      bit wrapped;
      clear_status();
      if (next_wrap - expected_count(2) < 8) next_wrap += 32'h10000;
      closing = (next_wrap - expected_count(2)) % 2 == 0 ? 2 : 1;
      $display("idle: TRAPEZOIDS at %0d, filling to %0d before work of %0d trapezoids", expected_count(2),
               next_wrap - closing, closing);
      fill_trapezoids(next_wrap - closing);
      clear_status();
      new_stream();
      for (int r = 0; r < closing; r++) add_rectangle(210000 + 100 * r, 100, 20 + r, 20, r == closing - 1);
      if (gap >= 0) add_batch(220000, 8, 0, gap);
      fork
        play_stream(gap < 0 ? "wrap of TRAPEZOIDS with nothing after it"
                            : $sformatf("wrap of TRAPEZOIDS with the next beat %0d edges after E", gap));
        begin
          @(work_ended);
          end_at = last_end_time;
          wrapped = expected_count(2) % 32'h10000 == 0;
          monitor_hold = 1;
          if (gap < 0) begin
            bit error;

            // The last read that ends within the bound with a wrap, then the first that ends at
            // or after the bound for every read
            while ($realtime + 2 * fabric_period <= end_at + done_earliest + wrap_delay) @(posedge clk_fabric);
            ahb_access(0, REG_STATUS, 0, 3'd2, early, error, 1);
            early_at = address_phase_end;
            while ($realtime + fabric_period < end_at + done_latest) @(posedge clk_fabric);
            ahb_access(0, REG_STATUS, 0, 3'd2, data, error, 1);
            if (early_at > end_at + done_earliest + wrap_delay || address_phase_end < end_at + done_latest)
              fail($sformatf("wrap trial: reads placed %0.2f and %0.2f core cycles after E", (early_at - end_at) / core_period,
                             (address_phase_end - end_at) / core_period));
            if (early[4])
              fail($sformatf("wrap trial: DONE set in a read %0.2f core cycles after a wrapping last beat", (early_at - end_at) / core_period));
            if (!data[4])
              fail($sformatf("wrap trial: DONE clear in a read %0.2f core cycles after a wrapping last beat",
                             (address_phase_end - end_at) / core_period));
            $display("idle: wrap at E with nothing after it, DONE %b in a read %0.2f core cycles after E and %b in one %0.2f after it",
                     early[4], (early_at - end_at) / core_period, data[4], (address_phase_end - end_at) / core_period);
          end else begin
            #(end_at + done_latest + 4 * core_period - $realtime);
            read_register(REG_STATUS, data);
            if (gap_achieved != gap)
              fail($sformatf("wrap trial: the next beat was accepted %0d edges after E, planned %0d", gap_achieved, gap));
            if (last_end_time != end_at) fail("wrap trial: the later work ended before the read");
            if (data[4] !== (gap >= GAP_SHORTEST))
              fail($sformatf("wrap trial: next beat %0d edges after a wrapping last beat, DONE reads %b %0.2f core cycles after E",
                             gap, data[4], (address_phase_end - end_at) / core_period));
            $display("idle: wrap at E with the next beat at E + %0d, DONE %b in a read %0.2f core cycles after E", gap_achieved,
                     data[4], (address_phase_end - end_at) / core_period);
          end
          monitor_hold = 0;
          if (!wrapped) fail($sformatf("wrap trial: TRAPEZOIDS at %0d after the last beat of the first work", expected_count(2)));
        end
      join
      read_register(REG_STATUS, data);
      if (!data[4]) fail("DONE clear after the work with a wrap");
      for (int k = 0; k < 8; k++) expect_register(REG_POLYGONS + 12'(4 * k), expected_count(k), '1, "counter after a wrap");
    end
  endtask

  // Poll STATUS back to back until DONE shows, from the first read that shows BUSY clear. A
  // read that shows BUSY clear before the work could have raised it is not counted.
  realtime quiet_min;
  realtime quiet_max;
  int quiet_ends;

  task automatic poll_quiet_end(input string what, input realtime work_from);
    int order[8] = '{2, 7, 0, 1, 3, 4, 5, 6};
    realtime margin = BUSY_RISE_CORE_CYCLES * core_period + BUSY_RISE_FABRIC_CYCLES * fabric_period;
    realtime limit = quiet_end_limit;
    realtime clear_at = -1;
    realtime shown_after;
    logic [31:0] status;
    logic [31:0] data;
    bit busy_seen = 0;
    int polls = 0;
    monitor_hold = 1;
    read_register(REG_STATUS, status);
    forever begin
      if (status[8]) busy_seen = 1;
      else if (clear_at < 0 && (busy_seen || address_phase_end - work_from > margin)) clear_at = address_phase_end;
      if (clear_at >= 0 && (status[4] || address_phase_end - clear_at >= limit)) break;
      if (polls++ > 2000) break;
      read_next(REG_STATUS, status);
    end

    // Judge the read that ends the poll, then read every counter at once
    if (clear_at < 0) begin
      fail($sformatf("%s: BUSY never read clear in %0d reads", what, polls));
      monitor_hold = 0;
      return;
    end
    shown_after = address_phase_end - clear_at;
    if (!status[4]) begin
      fail($sformatf("%s: DONE clear in a read %0.3f ns (%0.1f core cycles) after the first read with BUSY clear",
                     what, shown_after, shown_after / core_period));
      monitor_hold = 0;
      return;
    end
    if (status[3:0] !== expected_error_bits())
      fail($sformatf("%s: error bits %b in the read that shows DONE, expected %b", what, status[3:0],
                     expected_error_bits()));
    foreach (order[k]) begin
      read_next(REG_POLYGONS + 12'(4 * order[k]), data);
      if (data !== expected_count(order[k]))
        fail($sformatf("%s: counter %03h reads %0d in the read after DONE, expected %0d", what,
                       REG_POLYGONS + 12'(4 * order[k]), data, expected_count(order[k])));
    end
    monitor_hold = 0;
    quiet_ends++;
    if (shown_after < quiet_min) quiet_min = shown_after;
    if (shown_after > quiet_max) quiet_max = shown_after;
    $display("idle: %s, DONE shown %0.1f core cycles after the first read with BUSY clear, BUSY read set before: %s",
             what, shown_after / core_period, busy_seen ? "yes" : "no");
  endtask

  // Work that ends with no trapezoid or abort beat: rejected polygons alone, and batches of
  // rejected polygons that FLUSH or the idle timeout closes after the last beat has moved
  task automatic check_ends_without_beat();
    logic [31:0] data;
    for (int trial = 0; trial < QUIET_END_TRIALS; trial++) begin
      realtime accepted_at;

      // Count error alone
      clear_status();
      done_expect = 2;
      new_stream();
      add_count_error(90000 + 100 * trial, 100);
      beat_next = 0;
      fork
        play_stream("count error alone");
        begin
          wait (beat_next >= beat_count);
          accepted_at = $realtime;
          repeat (trial) @(posedge clk_fabric);
          poll_quiet_end($sformatf("count error alone, trial %0d", trial), accepted_at);
        end
      join
      done_expect = 1;

      // Frame error whose batch_end closes its batch
      clear_status();
      done_expect = 2;
      new_stream();
      add_polygon('{91000 + 100 * trial, 91008 + 100 * trial, 91008 + 100 * trial, 91000 + 100 * trial},
                  '{100, 100, 108, 108}, 1, trial, -1, 6);
      beat_next = 0;
      fork
        play_stream("frame error with batch_end");
        begin
          wait (beat_next >= beat_count);
          accepted_at = $realtime;
          poll_quiet_end($sformatf("frame error with batch_end, trial %0d", trial), accepted_at);
        end
      join
      done_expect = 1;

      // Frame error left open after a closed batch, then FLUSH after the last beat has moved
      new_stream();
      add_triangle(92000 + 100 * trial, 100, 30, 1);
      play_stream("batch before a rejected polygon");
      clear_status();
      new_stream();
      add_frame_error(92500 + 100 * trial, 100);
      play_stream("rejected polygon left open");
      read_register(REG_STATUS, data);
      if (data[4] || !data[8])
        fail($sformatf("STATUS %08h with only a rejected polygon in the open batch, expected BUSY and no DONE", data));
      core_wait(trial * 3);
      done_expect = 2;
      write_register(REG_CMD, 32'h1);
      poll_quiet_end($sformatf("rejected polygon closed by FLUSH, trial %0d", trial), data_phase_end);
      done_expect = 1;
    end

    // Frame error left open until the idle timeout closes its batch
    write_register(REG_CTRL, 32'h0040_0400);
    wait_control_settled("CTRL with an idle timeout");
    timeout_now = 64;
    for (int trial = 0; trial < QUIET_END_TRIALS; trial++) begin
      realtime accepted_at;
      clear_status();
      done_expect = 2;
      new_stream();
      add_frame_error(93000 + 100 * trial, 100);
      beat_next = 0;
      fork
        play_stream("rejected polygon closed by the timeout");
        begin
          wait (beat_next >= beat_count);
          accepted_at = $realtime;
          poll_quiet_end($sformatf("rejected polygon closed by the timeout, trial %0d", trial), accepted_at);
        end
      join
      done_expect = 1;
    end
    write_register(REG_CTRL, 32'h0000_0400);
    wait_control_settled("CTRL without an idle timeout");
    timeout_now = 0;

    if (quiet_ends < 4 * QUIET_END_TRIALS + 1)
      fail($sformatf("only %0d of %0d ends of work without a closing beat showed DONE", quiet_ends, 4 * QUIET_END_TRIALS + 1));
    else
      $display("idle: %0d ends without a closing beat showed DONE %0.1f to %0.1f core cycles after BUSY read clear",
               quiet_ends, quiet_min / core_period, quiet_max / core_period);
  endtask

  // Sweep a clearing write of DONE across the cycle in which the end of a batch sets it, judged
  // by the interrupt as for the error bits
  task automatic check_done_race();
    int same_cycle = 0;
    int kept = 0;
    int cleared = 0;
    done_model_on = 0;
    write_register(REG_IRQ_EN, STATUS_DONE);
    for (int trial = 0; trial < DONE_TRIALS; trial++) begin
      logic [31:0] data;
      realtime write_at;
      int offset = 3 + trial % 12;
      int lead;
      clear_status();
      new_stream();
      add_rectangle(80000 + 50 * trial, 100, 20 + trial % 5, 40, 1, trial / 12);
      irq_high_at = -1;
      irq_watch = 1;
      fork
        play_stream($sformatf("DONE race trial %0d", trial));
        begin
          @(work_ended);
          monitor_hold = 1;
          repeat (offset) @(posedge clk_fabric);
          write_register(REG_STATUS, STATUS_DONE);
          write_at = data_phase_end;
          repeat (40) @(posedge clk_fabric);
          irq_watch = 0;
          read_register(REG_STATUS, data);
          monitor_hold = 0;
        end
      join
      if (irq_high_at < 0) begin
        if (!data[4]) fail($sformatf("DONE race trial %0d: the end of the batch never set DONE", trial));
        kept++;
        continue;
      end
      lead = int'((irq_high_at - 2 * fabric_period - write_at) / fabric_period);
      if (lead < 0) begin
        if (data[4]) fail($sformatf("DONE race trial %0d: DONE set %0d cycles before a write of 1 stays set", trial, -lead));
        cleared++;
      end else begin
        if (!data[4]) fail($sformatf("DONE race trial %0d: DONE set %0d cycles after a write of 1 reads clear", trial, lead));
        if (lead == 0) same_cycle++;
        kept++;
      end
    end
    write_register(REG_STATUS, 32'h1F);
    write_register(REG_IRQ_EN, 0);
    $display("done race: %0d writes met the set cycle, %0d kept, %0d cleared", same_cycle, kept, cleared);
    if (same_cycle == 0 || cleared == 0 || kept == 0) fail("the DONE sweep did not reach both sides of the set cycle");
  endtask

  // Pulse rst_core_n for its minimum length, then read STATUS in the first fabric cycle after it
  task automatic pulse_core_reset_read(output logic [31:0] status);
    bit error;
    pulse_core_reset();
    ahb_access(0, REG_STATUS, 0, 3'd2, status, error, 1);
    if (error) fail("ERROR response to STATUS in the first cycle after a core reset");
  endtask

  // Core and fabric resets against the end of work
  task automatic run_idle_resets();
    logic [31:0] data;
    logic [31:0] first;
    int undecided[2];
    int keep_edges;
    int zero_under_done = 0;
    reset_both(32'h0000_0400);
    new_stream();
    start_traffic(0);

    // A core reset alone while busy makes no notice, and the first access after it is taken
    clear_status();
    new_stream();
    for (int b = 0; b < 3; b++) add_batch(10000 * b, 6, b == 1);
    fork
      play_stream("core reset while busy");
      begin
        wait (outputs_seen >= 12);
        #($urandom_range(0, 999) * core_period / 1000.0);
        beat_next = beat_count;
        monitor_hold = 1;
        pulse_core_reset_read(first);
        monitor_hold = 0;
      end
    join
    if (first[4]) fail($sformatf("STATUS %08h in the first cycle after a core reset that cut the work", first));
    wait_control_settled("core reset while busy");
    repeat (60) @(posedge clk_fabric);
    expect_register(REG_STATUS, 0, 32'h11F, "STATUS after a core reset cut the work");

    // With no work, a core reset keeps DONE as it is
    monitor_hold = 1;
    pulse_core_reset_read(first);
    monitor_hold = 0;
    if (first[4]) fail("DONE set in the first cycle after a core reset with no work");
    wait_control_settled("core reset with no work");
    repeat (60) @(posedge clk_fabric);
    expect_register(REG_STATUS, 0, STATUS_DONE, "DONE after a core reset with no work");
    new_stream();
    add_batch(40000, 3, 0);
    play_stream("work after the core reset");
    expect_register(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE after work that follows a core reset");
    monitor_hold = 1;
    pulse_core_reset_read(first);
    monitor_hold = 0;
    if (!first[4]) fail("DONE clear in the first cycle after a core reset");
    wait_control_settled("core reset with DONE set");
    expect_register(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE kept over a core reset");

    // Core reset of minimum length with its first low edge S around the last beat E, near the
    // bounds of the window and past it. Where DONE stays set, the counters restart from zero
    // under it.
    keep_edges = int'($ceil(reset_keep_first / core_period - 0.001));
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = RESET_SWEEP_FIRST; k <= keep_edges + RESET_SWEEP_AFTER; k++) begin
        longint last_edge;
        longint low_edge;
        bit moved;
        int step;
        if (k > RESET_SWEEP_NEAR && k < keep_edges) continue;
        clear_status();
        new_stream();
        add_rectangle(50000 + 100 * k, 200 + 300 * pass, 20, 20, 1);
        ready_forced = 1;
        trap_ready = 0;
        monitor_hold = 1;
        fork
          play_stream($sformatf("core reset %0d cycles after the last beat", k));
          begin
            do @(negedge clk_core); while (!trap_valid);
            last_edge = cycle + 10;
            fork
              begin
                repeat (10) @(negedge clk_core);
                trap_ready = 1;
              end
              begin
                repeat (9 + k) @(negedge clk_core);
                #((0.6 + 0.8 * $urandom_range(0, 999) / 1000.0) * core_period);
                low_edge = cycle;
                pulse_core_reset_read(first);
              end
            join
          end
        join
        ready_forced = 0;
        moved = outputs_seen > 0 && last_output == last_edge;
        step = int'(low_edge - last_edge);
        if (step != k) fail($sformatf("core reset trial %0d: first low edge %0d cycles after E", k, step));
        if (!moved && k * core_period > reset_kill_last + core_period)
          fail($sformatf("core reset trial %0d: the last beat did not move at E", k));
        wait_control_settled("core reset near the end of work");
        repeat (60) @(posedge clk_fabric);
        read_register(REG_STATUS, data);
        if (data[4]) begin
          for (int c = 0; c < 8; c++) begin
            logic [31:0] count;
            read_next(REG_POLYGONS + 12'(4 * c), count);
            if (count !== 0)
              fail($sformatf("core reset trial %0d: counter %03h reads %0d under DONE after the reset", k,
                             REG_POLYGONS + 12'(4 * c), count));
          end
          zero_under_done++;
        end
        monitor_hold = 0;
        if (k * core_period <= reset_kill_last && (first[4] || data[4]))
          fail($sformatf("core reset %0d cycles after the last beat (moved %b): DONE reads %b, then %b", k, moved,
                         first[4], data[4]));
        if (k * core_period >= reset_keep_first && (!first[4] || !data[4]))
          fail($sformatf("core reset %0d cycles after the last beat: DONE reads %b, then %b", k, first[4], data[4]));
        if (first[4] && !data[4]) fail($sformatf("core reset trial %0d: DONE fell after the reset", k));
        if (k * core_period > reset_kill_last && k * core_period < reset_keep_first) undecided[data[4]]++;
      end
    end
    $display("idle resets: resets between the bounds left DONE clear %0d times and set %0d times", undecided[0],
             undecided[1]);
    $display("idle resets: %0d core resets after the end of work left DONE set over counters that read zero",
             zero_under_done);
    if (zero_under_done == 0) fail("no core reset left DONE set, so the counters under DONE went unchecked");

    // A fabric reset clears DONE, and the first access after it is taken
    new_stream();
    add_batch(60000, 3, 0);
    play_stream("work before a fabric reset");
    expect_register(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE before the fabric reset");
    write_register(REG_IRQ_EN, 32'h1F);
    pulse_fabric_reset(0, REG_STATUS, 0, data);
    if (data[4:0] !== 0) fail($sformatf("STATUS %08h in the first cycle after a fabric reset", data));
    expect_register(REG_IRQ_EN, 0, '1, "IRQ_EN after a fabric reset");
    pulse_fabric_reset(1, REG_IRQ_EN, STATUS_DONE, data);
    reset_end_fabric = fabric_cycles;
    expect_register(REG_IRQ_EN, STATUS_DONE, '1, "IRQ_EN written in the first cycle after a fabric reset");
    wait_control_settled("fabric reset");
    new_stream();
    add_batch(65000, 3, 1);
    play_stream("work after a fabric reset");
    expect_register(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE at the end of work after a fabric reset");
    if (ahb_irq !== 1) fail("ahb_irq clear with DONE enabled in the first cycle after the fabric reset");

    // Work that ends while ahb_hresetn is asserted makes no notice
    for (int trial = 0; trial < 6; trial++) begin
      clear_status();
      new_stream();
      add_rectangle(70000 + 100 * trial, 100, 20, 20, 1);
      ready_forced = 1;
      trap_ready = 0;
      monitor_hold = 1;
      fork
        play_stream($sformatf("end of work in fabric reset %0d", trial));
        begin
          bit error;
          do @(negedge clk_core); while (!trap_valid);
          #($urandom_range(0, 999) * core_period / 1000.0);
          ahb_hresetn = 0;
          repeat (2 + 2 * trial) @(posedge clk_fabric);
          @(negedge clk_core);
          trap_ready = 1;
          core_wait(int'($ceil(done_latest / core_period)) + 4);
          @(posedge clk_fabric);
          ahb_hresetn <= 1;
          ahb_access(0, REG_STATUS, 0, 3'd2, data, error, 1);
          reset_end_fabric = fabric_cycles;
          if (data[4:0] !== 0) fail($sformatf("STATUS %08h in the first cycle after the fabric reset", data));
          for (int poll = 0; poll < 30 && !data[4]; poll++) read_next(REG_STATUS, data);
          if (data[4])
            fail($sformatf("fabric reset trial %0d: DONE set %0d fabric cycles after the release, for work that ended %0.1f ns before it",
                           trial, fabric_cycles - reset_end_fabric, fabric_release_at - last_end_time));
        end
      join
      ready_forced = 0;
      repeat (60) @(posedge clk_fabric);
      read_register(REG_STATUS, data);
      monitor_hold = 0;
      if (data[4]) fail($sformatf("fabric reset trial %0d: DONE set for work that ended in the reset", trial));
      wait_control_settled("fabric reset over the end of work");
    end
    new_stream();
    add_batch(75000, 3, 1);
    play_stream("work after fabric resets");
    expect_register(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE at the next end of work");

    // A fabric reset in the middle of work leaves the counts and the notice of its end
    clear_status();
    new_stream();
    for (int b = 0; b < 2; b++) add_batch(80000 + 10000 * b, 6, b == 0);
    fork
      play_stream("fabric reset while busy");
      begin
        wait (outputs_seen >= 10);
        pulse_fabric_reset(0, REG_ID, 0, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycle after the fabric reset", data));
      end
    join
    read_register(REG_STATUS, data);
    if (!data[4]) fail($sformatf("STATUS %08h after work that a fabric reset crossed", data));
    for (int k = 0; k < 8; k++) expect_register(REG_POLYGONS + 12'(4 * k), expected_count(k), '1, "counter after a fabric reset");

    check_fabric_release_sweep();
    check_errors_over_fabric_reset();
    check_core_reset_after_fabric_reset();
    check_core_reset_retake();
  endtask

  // Poll STATUS until DONE shows and read every counter at once, as software would after the
  // notice. Returns the STATUS read.
  task automatic read_counters_at_done(input string what, output logic [31:0] status);
    int order[8] = '{2, 7, 0, 1, 3, 4, 5, 6};
    logic [31:0] data;
    int polls = 0;
    read_register(REG_STATUS, status);
    while (!status[4] && polls < 60) begin
      read_next(REG_STATUS, status);
      polls++;
    end
    if (!status[4]) begin
      fail($sformatf("%s: DONE clear %0d reads after the end of work", what, polls));
      return;
    end
    foreach (order[k]) begin
      read_next(REG_POLYGONS + 12'(4 * order[k]), data);
      if (data !== expected_count(order[k]))
        fail($sformatf("%s: counter %03h reads %0d in the read after DONE, expected %0d", what,
                       REG_POLYGONS + 12'(4 * order[k]), data, expected_count(order[k])));
    end
  endtask

  // An error of work that spans ahb_hresetn. A copy that the core loaded before or during the
  // reset is the first one taken after it, and its error flags set nothing, so an error before
  // H may leave its bit clear under DONE. Every counter still counts it, and an error of the
  // same work after H sets its bit.
  task automatic check_errors_over_fabric_reset();
    int clear_under_done = 0;
    int set_under_done = 0;
    for (int trial = 0; trial < ERROR_RESET_TRIALS; trial++) begin
      logic [31:0] status;
      logic [31:0] data;
      int counted;
      bit irq_before;
      realtime late_error_at = -1;
      realtime release_edge;
      clear_status();
      write_register(REG_IRQ_EN, 32'h1);
      new_stream();
      add_rectangle(100000 + 200 * trial, 100, 30, 30, 0);
      add_count_error(100100 + 200 * trial, 200);
      add_rectangle(100000 + 200 * trial, 300, 30, 30, 0);
      add_polygon('{100000 + 200 * trial, 100008 + 200 * trial, 100008 + 200 * trial, 100000 + 200 * trial},
                  '{400, 400, 408, 408}, 0, 200, -1, 6);
      add_rectangle(100000 + 200 * trial, 500, 30, 30, 1);
      counted = count_errors;
      irq_high_at = -1;
      irq_watch = 1;
      monitor_hold = 1;
      fork
        play_stream($sformatf("error over a fabric reset, trial %0d", trial), QUIET_SHORT);
        begin
          wait (count_errors > counted);
          repeat (trial % 16) @(posedge clk_core);
          #(0.3 * core_period);
          irq_before = irq_high_at >= 0;
          pulse_fabric_reset(0, REG_ID, 0, data);
          release_edge = fabric_high_edge;
          irq_watch = 0;
          wait (frame_errors > errors_cleared[1]);
          late_error_at = $realtime;
        end
      join
      read_counters_at_done($sformatf("error over a fabric reset, trial %0d", trial), status);
      monitor_hold = 0;
      if (late_error_at <= release_edge) fail($sformatf("error over a fabric reset, trial %0d: the late error came before H", trial));
      if (!status[1])
        fail($sformatf("error over a fabric reset, trial %0d: STATUS %08h under DONE misses an error taken after H", trial,
                       status));
      if (status[4] && status[0]) set_under_done++;
      if (status[4] && !status[0] && !irq_before) clear_under_done++;
      wait_control_settled("error over a fabric reset");
    end
    $display("idle resets: an error before H left its bit clear under DONE in %0d of %0d trials and set in %0d",
             clear_under_done, ERROR_RESET_TRIALS, set_under_done);
    if (clear_under_done == 0) fail("no error over a fabric reset travelled in a skipped copy");
  endtask

  // A core reset that outlasts ahb_hresetn. The core's toggle stays at zero until the reset
  // ends, so the two copies whose notices are dropped are the first two after it, and the
  // bounds of the fabric release also count from the rise of rst_core_n. Each trial is either
  // a rectangle, whose last beat comes long after both bounds, or a rejected polygon taken
  // from just after the core reset on, whose notice is dropped or kept below the bound for a
  // vertex beat and must be kept from it.
  task automatic check_core_reset_after_fabric_reset();
    int kept = 0;
    int dropped = 0;
    int dropped_past_h = 0;
    int bound_edges = int'($ceil(late_core_beat_keep / core_period));
    for (int trial = 0; trial < LATE_CORE_TRIALS; trial++) begin
      logic [31:0] data;
      realtime release_edge;
      realtime rise;
      realtime taken_at = -1;
      realtime end_at = -1;
      bit rejected = trial % 4 != 3;
      int delay = rejected ? trial % (bound_edges + 6) : 0;
      int ends_before = work_ends;
      int counted;
      bit must_set;
      clear_status();
      new_stream();
      if (rejected) add_count_error(140000 + 100 * trial, 100);
      else add_rectangle(140000 + 100 * trial, 300, 20, 20, 1);
      monitor_hold = 1;
      @(negedge clk_core);
      rst_core_n = 0;
      pulse_fabric_reset(0, REG_ID, 0, data);
      release_edge = fabric_high_edge;
      #(core_reset_low + (3 * (trial % 5) + $urandom_range(0, 999) / 1000.0) * core_period);
      rst_core_n = 1;
      rise = $realtime;
      counted = count_errors;
      fork
        begin
          repeat (delay) @(posedge clk_core);
          play_stream($sformatf("core reset past the fabric reset, trial %0d", trial), QUIET_SHORT);
        end
        begin
          if (rejected) begin
            wait (count_errors > counted);
            taken_at = $realtime;
          end else begin
            wait (work_ends > ends_before);
            end_at = last_end_time;
          end
        end
      join
      repeat (60) @(posedge clk_fabric);
      read_register(REG_STATUS, data);
      monitor_hold = 0;
      wait_control_settled("core reset past the fabric reset");

      // The bounds of the reset rows, from H and from the rise of rst_core_n
      if (rejected)
        must_set = taken_at - release_edge >= fabric_beat_keep && taken_at - rise >= late_core_beat_keep;
      else
        must_set = end_at - release_edge >= fabric_keep_first && end_at - rise >= late_core_keep;
      if (must_set && !data[4])
        fail($sformatf("core reset past the fabric reset, trial %0d: DONE clear for a %s %0.2f core cycles after rst_core_n rose and %0.2f after H",
                       trial, rejected ? "rejected polygon taken" : "last beat", ((rejected ? taken_at : end_at) - rise) / core_period,
                       ((rejected ? taken_at : end_at) - release_edge) / core_period));
      if (data[4]) kept++;
      else dropped++;
      if (!data[4] && rejected && taken_at - release_edge >= fabric_beat_keep) dropped_past_h++;
      if (rejected)
        $display("idle resets: core reset past the fabric reset, rejected polygon taken %0.2f core cycles after rst_core_n rose and %0.2f after H, DONE %b",
                 (taken_at - rise) / core_period, (taken_at - release_edge) / core_period, data[4]);
    end
    $display("idle resets: core reset past the fabric reset, %0d notices kept and %0d dropped, %0d of them from polygons taken after the bound from H",
             kept, dropped, dropped_past_h);
    if (kept == 0 || dropped_past_h == 0)
      fail("the core reset past the fabric reset did not reach both a kept notice and one dropped after the bound from H");
  endtask

  // A core reset can make the fabric side take the last copy again. Software clears DONE and the
  // error bit of a rejected polygon, then the core reset comes. The copy taken again may set
  // the error bit once more, as in release 1.0, but never DONE, and the interrupt on DONE shows
  // whether the clearing write came after the set.
  task automatic check_core_reset_retake();
    int cleared_first = 0;
    int taken_again = 0;
    write_register(REG_IRQ_EN, STATUS_DONE);
    for (int trial = 0; trial < RETAKE_TRIALS; trial++) begin
      logic [31:0] data;
      realtime write_at;
      realtime set_edge;
      realtime accepted_at;
      int counted;
      int delay = RETAKE_FIRST + trial % (RETAKE_LAST - RETAKE_FIRST + 1);
      clear_status();
      new_stream();
      add_polygon('{120000 + 100 * trial, 120005 + 100 * trial}, '{100, 100}, 0, (5 * trial) % 11, -1, 2);
      counted = count_errors;
      irq_high_at = -1;
      irq_rises = 0;
      irq_watch = 1;
      monitor_hold = 1;
      fork
        play_stream($sformatf("core reset after a clear of DONE, trial %0d", trial), QUIET_SHORT);
        begin
          wait (count_errors > counted);
          accepted_at = $realtime;
          repeat (delay) @(posedge clk_core);
          #(0.3 * core_period);
          fork
            pulse_core_reset();
            begin
              write_register(REG_STATUS, 32'h1F);
              write_at = data_phase_end;
            end
          join
        end
      join
      wait_control_settled("core reset after a clear of DONE");
      repeat (40) @(posedge clk_fabric);
      irq_watch = 0;
      read_register(REG_STATUS, data);
      monitor_hold = 0;

      // The interrupt rises one fabric cycle after DONE sets and is seen one edge later
      set_edge = irq_high_at - 2 * fabric_period;
      if (irq_high_at < 0) begin
        if (data[4]) fail($sformatf("retake trial %0d: DONE set with no rise of the interrupt", trial));
      end else if (write_at > set_edge) begin
        cleared_first++;
        if (data[4] || irq_rises > 1)
          fail($sformatf("retake trial %0d: DONE set again after a write of 1 %0.1f fabric cycles after it set (STATUS %08h, %0d rises)",
                         trial, (write_at - set_edge) / fabric_period, data, irq_rises));
        if (data[0]) taken_again++;
      end else if (!data[4]) begin
        fail($sformatf("retake trial %0d: DONE clear after it set %0.1f fabric cycles after the write of 1", trial,
                       (set_edge - write_at) / fabric_period));
      end
      if (trial < RETAKE_LAST - RETAKE_FIRST + 1 || data[0])
        $display("idle resets: retake trial %0d, reset %0d cycles after the error, DONE set %0.1f ns after it, clear %0.1f ns after it, STATUS %08h",
                 trial, delay, irq_high_at < 0 ? -1.0 : set_edge - accepted_at, write_at - accepted_at, data);
    end
    write_register(REG_IRQ_EN, 0);
    $display("idle resets: %0d core resets followed a clear of DONE, and %0d of them set the error bit again without DONE",
             cleared_first, taken_again);
    if (taken_again == 0) fail("no core reset made the fabric side take the last copy again");
  endtask

  // Release phases. Every event of the window lies on an edge of one of the two clocks, so for a
  // given number of core edges from H to E the outcome can change only where a fabric edge of
  // the window crosses a core edge. The fabric edges that matter run from the assertion of the
  // reset to the load of the second copy after H, at most 7 Tf + 4 Tc later, and fabric edge
  // H + j Tf meets a core edge when the phase of H is -j Tf modulo Tc. Those points cut the
  // core period into arcs, and a release in the middle of every arc meets every order of edges
  // that the two clocks can make. Arcs below 2 ps cannot be hit at the 1 ps resolution. Arcs
  // wider than a quarter of the core period are split, because near a 2:1 ratio the points
  // bunch together and would otherwise leave one arc for most of the period.
  int release_phases[$];

  function automatic void set_release_phases();
    int cuts[$];
    int first = -(fabric_reset_cycles + 2);
    int last = int'($ceil((7 * fabric_period + 4 * core_period) / fabric_period)) + 1;
    string listed = "";
    release_phases.delete();
    for (int j = first; j <= last; j++) begin
      longint cut = (-longint'(j) * fabric_period_ps) % core_period_ps;
      if (cut < 0) cut += core_period_ps;
      if (!(int'(cut) inside {cuts})) cuts.push_back(int'(cut));
    end
    cuts.sort();
    foreach (cuts[i]) begin
      int from = cuts[i];
      int to = i + 1 < cuts.size() ? cuts[i + 1] : cuts[0] + core_period_ps;
      int parts = (4 * (to - from) + core_period_ps - 1) / core_period_ps;
      if (to - from < 2) continue;
      for (int part = 0; part < parts; part++)
        release_phases.push_back((from + (to - from) * (2 * part + 1) / (2 * parts)) % core_period_ps);
    end
    foreach (release_phases[i]) listed = {listed, $sformatf(" %0d", release_phases[i])};
    $display("idle resets: %0d crossings of fabric edges %0d to %0d with the core edges leave %0d release phases, at%s ps",
             cuts.size(), first, last, release_phases.size(), listed);
  endfunction

  // Time in whole ps, rounded by the cast. Verilator gives $realtime * 1000.0 as whole ns
  // times 1000, so the time is passed in as a value first.
  function automatic longint time_ps(realtime at);
    return longint'(at * 1000.0);
  endfunction

  // Phase of a time in the core period, in ps from the last rising core edge
  function automatic int core_phase(longint at_ps);
    longint phase = (at_ps - core_origin_ps) % core_period_ps;
    return int'(phase < 0 ? phase + core_period_ps : phase);
  endfunction

  // One trial: a fabric reset of minimum length whose release edge H has the given phase in the
  // core period, and the last beat E on the k-th core edge after H. The low phase of clk_fabric
  // after the assertion is stretched to set the phase, which lengthens the reset by less than
  // a core period. Returns the offset of E from H as measured at the ports, or a negative zone.
  task automatic fabric_release_trial(input int k, input int phase, input int lane, output int zone,
                                      output realtime offset, output bit shown);
    logic [31:0] first;
    logic [31:0] data;
    realtime release_edge;
    realtime planned;
    int ends_before;
    clear_status();
    new_stream();
    add_rectangle(95000 + 100 * (k % 40), 200 + 300 * (lane % 8), 20, 20, 1);
    ready_forced = 1;
    trap_ready = 0;
    monitor_hold = 1;
    ends_before = work_ends;
    zone = -1;
    fork
      play_stream($sformatf("fabric release %0d cycles before the last beat", k), QUIET_SHORT);
      begin
        longint asserted_ps;
        int stretch;
        do @(negedge clk_core); while (!trap_valid);
        // Drive the reset 100 ps after the fabric edge. Driven at the edge itself, the
        // release was seen one edge earlier by Verilator than by the other simulator.
        @(posedge clk_fabric);
        asserted_ps = time_ps($realtime);
        #0.1;
        ahb_hresetn = 0;
        stretch = phase - core_phase(asserted_ps + (fabric_reset_cycles + 1) * fabric_period_ps);
        if (stretch < 0) stretch += core_period_ps;
        fabric_stretch_ps = stretch;
        planned = (asserted_ps + (fabric_reset_cycles + 1) * fabric_period_ps + stretch) / 1000.0;
        fork
          begin
            bit error;
            repeat (fabric_reset_cycles) @(posedge clk_fabric);
            #0.1;
            ahb_hresetn = 1;
            ahb_access(0, REG_STATUS, 0, 3'd2, first, error, 1);
            release_edge = address_phase_end;
            reset_end_fabric = fabric_cycles;
            if (error) fail("ERROR response to STATUS in the first cycle after the fabric reset");
          end
          begin
            #(planned + (core_period_ps - phase) / 1000.0 + (k - 1) * core_period - core_period / 2 - $realtime);
            trap_ready = 1;
          end
        join
      end
    join
    ready_forced = 0;
    repeat (8) @(posedge clk_fabric);
    read_register(REG_STATUS, data);
    monitor_hold = 0;
    shown = data[4];
    wait_control_settled("fabric release near the end of work");

    // Judge the trial by the measured offset alone
    if (work_ends != ends_before + 1) begin
      fail($sformatf("fabric release trial %0d: %0d ends of work seen, expected one", k, work_ends - ends_before));
      return;
    end
    if (fabric_high_edge != release_edge || release_edge != planned)
      fail($sformatf("fabric release trial %0d: first edge with ahb_hresetn high at %0.3f ns, the first access ended at %0.3f ns, planned %0.3f ns",
                     k, fabric_high_edge, release_edge, planned));
    if (core_phase(time_ps(release_edge)) != phase)
      fail($sformatf("fabric release trial %0d: H has phase %0d ps, planned %0d ps", k,
                     core_phase(time_ps(release_edge)), phase));
    offset = last_end_time - fabric_high_edge;
    zone = offset <= fabric_drop_last ? 0 : (offset >= fabric_keep_first ? 2 : 1);
    if (first[4:0] !== 0) fail($sformatf("STATUS %08h in the first cycle after the fabric reset", first));
    if (zone == 0 && shown)
      fail($sformatf("fabric release trial %0d: DONE set for a last beat %0.2f core cycles after H", k, offset / core_period));
    if (zone == 2 && !shown)
      fail($sformatf("fabric release trial %0d: DONE clear for a last beat %0.2f core cycles after H", k, offset / core_period));
  endtask

  // Sweep the release of a fabric reset of minimum length over the last beat of a batch: a
  // coarse sweep of E from before H to past the window, then every release phase for each
  // whole number of core cycles near the two bounds
  task automatic check_fabric_release_sweep();
    int zone_count[3];
    int middle_set = 0;
    int trials = 0;
    int fine_first = int'($floor(fabric_drop_last / core_period));
    int fine_last = int'($ceil(fabric_keep_first / core_period)) + FABRIC_FINE_MARGIN;
    realtime latest_clear = -1.0e9;
    realtime earliest_set = 1.0e9;
    realtime lowest = 1.0e9;
    realtime highest = -1.0e9;
    set_release_phases();
    for (int k = FABRIC_SWEEP_FIRST; k <= (fine_last > FABRIC_SWEEP_LAST ? fine_last : FABRIC_SWEEP_LAST); k++) begin
      bit fine = k >= fine_first && k <= fine_last;
      for (int p = 0; p < (fine ? release_phases.size() : 1); p++) begin
        int zone;
        realtime offset;
        bit shown;
        int phase = release_phases[fine ? p : (k - FABRIC_SWEEP_FIRST) % release_phases.size()];
        fabric_release_trial(k, phase, trials, zone, offset, shown);
        trials++;
        if (zone < 0) continue;
        zone_count[zone]++;
        if (zone == 1) middle_set += shown;
        if (offset < lowest) lowest = offset;
        if (offset > highest) highest = offset;
        if (shown && offset < earliest_set) earliest_set = offset;
        if (!shown && offset > latest_clear) latest_clear = offset;
      end
    end
    $display("idle resets: fabric release sweep of %0d trials, %0d phases for E from H + %0d to H + %0d core cycles, last beat %0.1f to %0.1f core cycles after H",
             trials, release_phases.size(), fine_first, fine_last, lowest / core_period, highest / core_period);
    $display("idle resets: %0d trials below H + %0.2f core cycles, %0d between, %0d from H + %0.2f (DONE set in %0d of those between)",
             zone_count[0], fabric_drop_last / core_period, zone_count[1], zone_count[2], fabric_keep_first / core_period,
             middle_set);
    $display("idle resets: DONE clear up to %0.2f and set from %0.2f core cycles after H", latest_clear / core_period,
             earliest_set / core_period);
    if (zone_count[0] == 0 || zone_count[1] == 0 || zone_count[2] == 0)
      fail("the fabric release sweep did not reach all three zones");
  endtask

  `include "mcd_tb_reset_wrap.svh"

  // Tests, one process each. Verilator puts the tasks that a process calls inline into its
  // coroutine, and the C++ compiler took over half an hour on one coroutine that held every
  // test.
  bit test_started;
  bit test_finished;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      run_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name inside {"random", "directed", "errors"}) begin
      run_trace_case(test_name == "random" ? $sformatf("random_%0d", seed) : test_name);
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "batches") begin
      run_trace_case("batch_end");
      run_trace_case("batch_timeout");
      run_trace_case("batch_limit");
      run_trace_case("batch_heads");
      run_flush();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      run_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "crossing") begin
      run_crossing();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      run_registers();
      run_reset_pending();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      run_idle();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle_resets") begin
      run_idle_resets();
      check_core_reset_wrap();
      test_finished = 1;
    end
  end

  `include "mcd_tb_flush.svh"

  // Watchdog on simulated time
  initial begin
    #(1_500_000.0);
    $display("BENCH FAIL: watchdog, the run took over 1500 us of simulated time");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.1765;
    // Keep each half period on the 1 ps grid, as the simulator would, so that the edges fall
    // where the phase arithmetic puts them
    core_period_ps = 2 * int'($floor(core_period * 500.0 + 0.5));
    core_period = core_period_ps / 1000.0;
    core_origin_ps = core_period_ps / 2;
    // Run the fabric clock 0.05% slow. At 1 ps resolution 2.3529 ns is exactly twice the core
    // period, which would lock the phase between the clocks for the whole run.
    fabric_period = 2.354;
    fabric_period_ps = 2354;
    fabric_stretch_ps = 0;
    void'($urandom(seed));
    fabric_phase = $urandom_range(0, 999) * fabric_period / 1000.0;
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_fabric %0.4f ns with phase %0.3f ns",
             test_name, seed, core_period, fabric_period, fabric_phase);
    set_windows();

    // Idle inputs
    clk_core = 0;
    clk_fabric = 0;
    rst_core_n = 0;
    ahb_hresetn = 0;
    vtx_valid = 0;
    vtx_data = '0;
    trap_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    errors = 0;
    test_started = 0;
    test_finished = 0;
    fabric_reset_edges = 0;
    fabric_cycles = 0;
    reset_end_fabric = 0;
    irq_enables = 0;
    irq_enables_written = 0;
    running = 0;
    stream_enable = 0;
    stream_repeat = 0;
    core_cycles = 0;
    cycle = 0;
    flush_written = -1;
    vlimit_now = 512;
    timeout_now = 256;
    highest_batch = -1;
    trapezoid_beats = 0;
    abort_beats = 0;
    groups_seen = 0;
    manual_offer = 0;
    irq_watch = 0;
    irq_high_at = -1;
    irq_must_stay_low = 0;
    polygons_parsed = 0;
    gap_released = -1;
    gap_achieved = -1;
    outstanding_from = -1;
    end_candidate = 0;
    last_end_time = -1;
    work_ends = 0;
    ready_forced = 0;
    done_model_on = 0;
    done_expect = 0;
    done_pending = -1;
    done_judged = 0;
    done_required = 0;
    done_wrap = 0;
    bus_taken = 0;
    monitor_allowed = 0;
    monitor_hold = 0;
    fabric_resets = 0;
    fabric_release_at = 0;
    fabric_high_edge = -1;
    fabric_seen_low = 0;
    busy_reads = 0;
    busy_inside = 0;
    monitor_reads = 0;
    last_masked = 0;
    last_masked_at = -1000;
    last_batch_end = 0;
    core_resets = 0;
    quiet_min = 1.0e9;
    quiet_max = 0;
    quiet_ends = 0;
    geometry = new;

    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2) clk_fabric = ~clk_fabric;
          if (!clk_fabric && fabric_stretch_ps > 0) begin
            #(fabric_stretch_ps / 1000.0);
            fabric_stretch_ps = 0;
          end
        end
      end
    join_none

    if (!(test_name inside {"workload", "random", "directed", "errors", "batches", "resets", "crossing", "registers",
                            "idle", "idle_resets"}))
      fail($sformatf("unknown test %s", test_name));
    else begin
      test_started = 1;
      wait (test_finished);
    end

    // Show that the BUSY check ran on reads inside work
    $display("busy check: %0d STATUS reads (%0d in the background), %0d inside work", busy_reads, monitor_reads,
             busy_inside);
    if (busy_inside == 0) fail("no read of STATUS fell inside work, so BUSY went unchecked");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
