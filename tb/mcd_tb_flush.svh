// FLUSH of polygons in progress and PENDING in a core reset

  localparam int REGION_WIDTH = 10000;
  localparam int FLUSH_STALL_CYCLES = 2000;
  localparam int FLUSH_DELAY_CYCLES = 130;
  localparam int RESET_PENDING_TRIALS = 6;
  localparam int RESET_PENDING_READS = 80;

  // Output beats of the current stream, and the batch of the last one checked
  bit key_log_on;
  int last_key_batch;
  logic [255:0] key_beats[$];
  longint key_cycles[$];

  always @(posedge clk_core) begin
    if (key_log_on && running && trap_valid === 1 && trap_ready === 1) begin
      key_beats.push_back(trap_data);
      key_cycles.push_back(cycle);
    end
  end

  function automatic void new_key_stream();
    new_stream();
    key_beats.delete();
    key_cycles.delete();
    key_log_on = 1;
  endfunction

  // Polygon k of a stream lies at x from (k + 1) * REGION_WIDTH, so x_left names its polygon
  function automatic int region_of(logic [255:0] beat);
    return int'(beat[19:0]) / REGION_WIDTH - 1;
  endfunction

  function automatic int region_x(int region);
    return (region + 1) * REGION_WIDTH;
  endfunction

  function automatic bit region_seen(int region);
    foreach (key_beats[i]) if (!key_beats[i][216] && region_of(key_beats[i]) == region) return 1;
    return 0;
  endfunction

  function automatic longint region_first_cycle(int region);
    foreach (key_beats[i]) if (!key_beats[i][216] && region_of(key_beats[i]) == region) return key_cycles[i];
    return -1;
  endfunction

  // Band of two chains, a zigzag below and one above
  function automatic void add_band(int x, int y, int vertices, bit batch_end);
    int xs[$];
    int ys[$];
    for (int k = 0; k < vertices / 2; k++) begin
      xs.push_back(x + 10 * k);
      ys.push_back(y + 3 * (k % 2));
    end
    for (int k = vertices / 2 - 1; k >= 0; k--) begin
      xs.push_back(x + 10 * k);
      ys.push_back(y + 40 + 3 * (k % 2));
    end
    add_polygon(xs, ys, batch_end);
  endfunction

  // Manhattan staircase of teeth pointing right, each 10 units right of the one below, so that
  // at most four teeth share an x. Each tooth tip ends a chain pair and each gap between teeth
  // starts one, and even teeth carry a notch on top that adds vertices but no chain.
  function automatic void add_staircase(int x, int y, int teeth, bit batch_end);
    int xs[$];
    int ys[$];
    xs.push_back(x);
    ys.push_back(y);
    for (int i = 0; i < teeth; i++) begin
      int left = x + 10 * i;
      int top = y + 20 * i + 10;
      xs.push_back(left + 30);
      ys.push_back(top - 10);
      xs.push_back(left + 30);
      ys.push_back(top);
      if (i % 2 == 0) begin
        xs = {xs, left + 25, left + 25, left + 20, left + 20};
        ys = {ys, top, top - 3, top - 3, top};
      end
      if (i < teeth - 1) begin
        xs = {xs, left + 15, left + 15};
        ys = {ys, top, top + 10};
      end
    end
    for (int i = teeth - 1; i >= 1; i--) begin
      xs = {xs, x + 10 * i, x + 10 * i};
      ys = {ys, y + 20 * i + 10, y + 20 * i - 10};
    end
    xs.push_back(x);
    ys.push_back(y + 10);
    add_polygon(xs, ys, batch_end);
  endfunction

  // Check batch, tag and order of every polygon of the stream at the port. Polygon k must come
  // out whole after polygon k - 1, and a batch of -1 marks a rejected polygon.
  function automatic void check_keys(string what, string names[$], int batches[$], int tags[$], string rule);
    int counts[$];
    bit reported[$];
    int latest = -1;
    bit order_reported = 0;
    string summary = "";
    foreach (names[k]) begin
      counts.push_back(0);
      reported.push_back(0);
    end
    foreach (key_beats[i]) begin
      logic [255:0] beat = key_beats[i];
      int region = region_of(beat);
      if (beat[216]) begin
        fail($sformatf("%s: abort beat for batch %0d tag %0d in cycle %0d", what, beat[215:208], beat[207:200],
                       key_cycles[i]));
        continue;
      end
      if (region < 0 || region >= names.size()) begin
        fail($sformatf("%s: trapezoid at x %0d belongs to no polygon of the stream", what, beat[19:0]));
        continue;
      end
      counts[region]++;
      if (region < latest && !order_reported) begin
        fail($sformatf("%s: a trapezoid of %s moved in cycle %0d, after one of %s", what, names[region], key_cycles[i],
                       names[latest]));
        order_reported = 1;
      end
      if (region > latest) latest = region;
      last_key_batch = beat[215:208];
      if (reported[region]) continue;
      if (batches[region] < 0) begin
        fail($sformatf("%s: rejected polygon %s sent a trapezoid in batch %0d tag %0d", what, names[region],
                       beat[215:208], beat[207:200]));
        reported[region] = 1;
      end else if (beat[215:208] != 8'(batches[region]) || beat[207:200] != 8'(tags[region])) begin
        fail($sformatf("%s: %s came out in batch %0d tag %0d, expected batch %0d tag %0d (%s)", what, names[region],
                       beat[215:208], beat[207:200], batches[region], tags[region], rule));
        reported[region] = 1;
      end
    end
    foreach (names[k]) begin
      if (batches[k] >= 0 && counts[k] == 0) fail($sformatf("%s: no trapezoid of %s came out (%s)", what, names[k], rule));
      if (batches[k] < 0) summary = {summary, $sformatf(" %s none,", names[k])};
      else summary = {summary, $sformatf(" %s batch %0d tag %0d (%0d beats),", names[k], batches[k], tags[k],
                                         counts[k])};
    end
    $display("%s: expected%s checked", what, summary);
  endfunction

  // Wait for the first trapezoid of a polygon. When the ports stay quiet without it, report
  // the stall and write FLUSH again, so that the stream drains and the test goes on.
  task automatic await_polygon(string what, string name, int region, string rule);
    logic [31:0] status;
    forever begin
      @(posedge clk_core);
      if (region_seen(region)) return;
      if (beat_next >= beat_count && cycle - last_progress > FLUSH_STALL_CYCLES) break;
    end
    read_register(REG_STATUS, status);
    fail($sformatf("%s: no trapezoid of %s %0d core cycles after the last beat at the ports, STATUS %08h (%s)", what,
                   name, FLUSH_STALL_CYCLES, status, rule));
    write_register(REG_CMD, 32'h1);
    $display("%s: a second FLUSH written in cycle %0d to release %s", what, cycle, name);
  endtask

  task automatic flush_and_settle(string what, output longint written, output longint applied);
    write_register(REG_CMD, 32'h1);
    written = cycle;
    wait_control_settled(what);
    applied = cycle;
  endtask

  task automatic expect_idle(string what, int batches, string rule);
    logic [31:0] status;
    core_wait(64);
    read_register(REG_STATUS, status);
    if (status[8]) fail($sformatf("%s: STATUS %08h stays BUSY once every trapezoid is out (%s)", what, status, rule));
    expect_register(REG_BATCHES, batches, '1, $sformatf("%s: BATCHES (%s)", what, rule));
  endtask

  // Case A: P2 is taken whole behind a closed batch while the sorter still holds P1, and FLUSH
  // is applied before ingest can admit P2
  task automatic flush_behind_closed_batch();
    string what = "flush A";
    string rule = "FLUSH closes the batch after the last polygon taken before it";
    longint base;
    longint written;
    longint applied;
    longint first_output;
    reset_both(32'h0000_0200);
    new_key_stream();
    start_traffic(0);
    add_staircase(region_x(0), 1000, 61, 1);
    add_rectangle(region_x(1), 1000, 40, 30, 0);
    $display("%s: P1 of %0d beats with batch_end, then rectangle P2", what, beat_count - 2);
    base = accepted_beats;
    fork
      play_stream(what);
      begin
        wait (accepted_beats - base >= beat_count);
        flush_and_settle("FLUSH behind P2", written, applied);
        $display("%s: P2 taken by cycle %0d, FLUSH written in cycle %0d, PENDING read clear in cycle %0d", what,
                 last_progress, written, applied);
        await_polygon(what, "P2", 1, rule);
      end
    join
    first_output = region_first_cycle(0);
    $display("%s: first trapezoid of P1 in cycle %0d, of P2 in cycle %0d", what, first_output, region_first_cycle(1));
    if (first_output >= 0 && first_output < applied)
      fail($sformatf("%s: P1's first trapezoid moved in cycle %0d, before PENDING read clear in cycle %0d, %s", what,
                     first_output, applied, "so the case missed its window"));
    check_keys(what, '{"P1", "P2"}, '{0, 1}, '{0, 0}, rule);
    expect_idle(what, 2, rule);
  endtask

  // Case B: P waits in stage 2 for the half that batch A still holds when FLUSH is applied
  task automatic flush_polygon_waiting();
    string what = "flush B";
    string rule = "FLUSH closes the batch after the polygon in progress";
    int lead_beats = 450;
    int taken;
    longint base;
    longint written;
    longint applied;
    reset_both(32'h0000_0400);
    new_key_stream();
    start_traffic(0);
    add_band(region_x(0), 1000, 200, 0);
    add_band(region_x(1), 1000, 200, 1);
    add_band(region_x(2), 1000, 250, 0);
    add_band(region_x(3), 1000, 250, 0);
    add_band(region_x(4), 1000, 30, 0);
    if (beat_count != lead_beats + 15)
      fail($sformatf("%s: stream of %0d beats, planned %0d", what, beat_count, lead_beats + 15));
    base = accepted_beats;
    fork
      play_stream(what);
      begin
        wait (accepted_beats - base > lead_beats);
        $display("%s: first beat of P taken in cycle %0d", what, cycle);
        core_wait(FLUSH_DELAY_CYCLES);
        flush_and_settle("FLUSH while P waits", written, applied);
        taken = int'(accepted_beats - base) - lead_beats;
        $display("%s: FLUSH written in cycle %0d, PENDING read clear in cycle %0d with %0d of P's 15 beats taken", what,
                 written, applied, taken);
        if (taken >= 15)
          fail($sformatf("%s: P was taken whole before the FLUSH was applied, so the case missed its window", what));
        await_polygon(what, "P", 4, rule);
      end
    join
    check_keys(what, '{"A1", "A2", "B1", "B2", "P"}, '{0, 0, 1, 1, 1}, '{0, 1, 0, 1, 2}, rule);
    expect_idle(what, 2, rule);
  endtask

  // FLUSH that must change nothing, once with nothing taken since the last close, once with only
  // rejected polygons, and twice on a polygon with batch_end. One that meets a polygon in
  // progress with the batch still to open must close after it.
  task automatic flush_without_effect();
    string what = "flush quiet";
    string rule = "FLUSH with no polygon taken since the last close does nothing";
    string single = "FLUSH and batch_end on one polygon close its batch once";
    longint base;
    longint written;
    longint applied;
    int origin;
    reset_both(32'h0000_0400);
    new_key_stream();
    start_traffic(0);

    // Closed batch drained, then FLUSH
    add_band(region_x(0), 1000, 40, 1);
    play_stream("Q0 with batch_end");
    check_keys(what, '{"Q0"}, '{0}, '{0}, rule);
    origin = last_key_batch;
    flush_and_settle("FLUSH after a drained batch", written, applied);
    core_wait(50);
    new_key_stream();
    add_band(region_x(0), 1000, 20, 0);
    add_band(region_x(1), 1000, 20, 0);
    add_band(region_x(2), 1000, 20, 1);
    play_stream("R1 to R3 after FLUSH");
    check_keys({what, ", after a drained batch"}, '{"R1", "R2", "R3"}, '{origin + 1, origin + 1, origin + 1},
               '{0, 1, 2}, rule);
    origin = last_key_batch;

    // Rejected polygons alone, then FLUSH
    new_key_stream();
    add_count_error(region_x(0), 1000);
    add_frame_error(region_x(1), 1000);
    play_stream("count and frame error");
    check_keys(what, '{"count error", "frame error"}, '{-1, -1}, '{0, 0}, rule);
    flush_and_settle("FLUSH after rejected polygons", written, applied);
    core_wait(50);
    new_key_stream();
    add_band(region_x(0), 1000, 20, 0);
    add_band(region_x(1), 1000, 20, 1);
    play_stream("R4 and R5 after FLUSH");
    check_keys({what, ", after rejected polygons"}, '{"R4", "R5"}, '{origin + 1, origin + 1}, '{0, 1}, rule);
    origin = last_key_batch;

    // FLUSH while a polygon with batch_end is in progress
    new_key_stream();
    add_band(region_x(0), 1000, 400, 1);
    base = accepted_beats;
    fork
      play_stream("S with batch_end");
      begin
        wait (accepted_beats > base);
        flush_and_settle("FLUSH during S", written, applied);
        $display("%s: FLUSH during S applied by cycle %0d with %0d of its 200 beats taken", what, applied,
                 accepted_beats - base);
        if (accepted_beats - base >= 200) fail($sformatf("%s: S was taken whole before the FLUSH was applied", what));
      end
    join
    new_stream();
    add_band(region_x(1), 1000, 20, 0);
    add_band(region_x(2), 1000, 20, 1);
    play_stream("T1 and T2 after S");
    check_keys({what, ", FLUSH during S"}, '{"S", "T1", "T2"}, '{origin + 1, origin + 2, origin + 2}, '{0, 0, 1},
               single);
    origin = last_key_batch;

    // FLUSH as soon as the last beat of a polygon with batch_end is taken
    new_key_stream();
    add_band(region_x(0), 1000, 40, 1);
    base = accepted_beats;
    fork
      play_stream("U with batch_end");
      begin
        wait (accepted_beats - base >= beat_count);
        flush_and_settle("FLUSH behind U", written, applied);
      end
    join
    new_stream();
    add_band(region_x(1), 1000, 20, 0);
    add_band(region_x(2), 1000, 20, 1);
    play_stream("V1 and V2 after U");
    check_keys({what, ", FLUSH behind U"}, '{"U", "V1", "V2"}, '{origin + 1, origin + 2, origin + 2}, '{0, 0, 1},
               single);
    origin = last_key_batch;

    // FLUSH while the first polygon of a batch is in progress, batch_end clear
    new_key_stream();
    add_band(region_x(0), 1000, 400, 0);
    base = accepted_beats;
    fork
      play_stream("W without batch_end");
      begin
        wait (accepted_beats > base);
        flush_and_settle("FLUSH during W", written, applied);

        // Let the scoreboard take X1 into a new batch, which check_keys then demands
        flush_written = written;
        if (accepted_beats - base >= 200) fail($sformatf("%s: W was taken whole before the FLUSH was applied", what));
      end
    join
    new_stream();
    add_band(region_x(1), 1000, 20, 0);
    add_band(region_x(2), 1000, 20, 1);
    play_stream("X1 and X2 after W");
    check_keys({what, ", FLUSH during W"}, '{"W", "X1", "X2"}, '{origin + 1, origin + 2, origin + 2}, '{0, 0, 1},
               "FLUSH closes the batch after the polygon in progress");
    flush_written = -1;
    expect_idle(what, 9, single);
  endtask

  task automatic run_flush();
    flush_behind_closed_batch();
    flush_polygon_waiting();
    flush_without_effect();
    key_log_on = 0;
  endtask

  // Read STATUS with an address phase in every fabric cycle while rst_core_n is pulsed for its
  // minimum length. Every read that shows CORE_RESET must show PENDING too. The reads go on
  // until one after the release shows PENDING clear.
  realtime pending_fall_at;
  realtime pending_rise_at;
  bit pending_pulsed;

  task automatic reset_pending_trial(input int trial, input realtime phase, output realtime clear_after);
    logic [31:0] status;
    realtime address_at;
    int shown = 0;
    int reads = 0;
    bit clear_seen = 0;
    string what = $sformatf("reset pending %0d", trial);
    clear_after = -1;
    pending_fall_at = -1;
    pending_rise_at = -1;
    pending_pulsed = 0;
    while (bus_taken) @(posedge clk_fabric);
    bus_taken = 1;
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel <= 1;
    ahb_haddr <= REG_STATUS;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 0;
    ahb_hsize <= 3'd2;
    ahb_hwdata <= '0;
    @(posedge clk_fabric);
    address_at = $realtime;
    fork
      begin
        repeat (2) @(posedge clk_fabric);
        #(phase);
        pending_fall_at = $realtime;
        pulse_core_reset();
        pending_rise_at = core_release_at;
        pending_pulsed = 1;
      end
      begin
        while (reads < RESET_PENDING_READS && !clear_seen) begin
          @(posedge clk_fabric);
          status = ahb_hrdata;
          reads++;
          if (ahb_hresp !== 0 || $isunknown(status))
            fail($sformatf("%s: STATUS read %h with hresp %b", what, status, ahb_hresp));
          if (pending_fall_at < 0 || address_at < pending_fall_at) begin
            if (status[10:9] != 2'b00) fail($sformatf("%s: STATUS %08h before the core reset", what, status));
          end else begin
            if (status[9]) shown++;
            if (status[9] && !status[10])
              fail($sformatf("%s: STATUS %08h in a read %0.3f ns after rst_core_n fell shows CORE_RESET with PENDING clear",
                             what, status, address_at - pending_fall_at));
            if (pending_pulsed && address_at > pending_rise_at && !status[10]) begin
              clear_seen = 1;
              clear_after = address_at - pending_rise_at;
            end
          end
          address_at = $realtime;
        end
      end
    join
    #0.1;
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    @(posedge clk_fabric);
    bus_taken = 0;
    if (shown == 0) fail($sformatf("%s: no read during the core reset showed CORE_RESET", what));
    if (!clear_seen) fail($sformatf("%s: PENDING still set %0d reads after rst_core_n fell", what, reads));
    else if (clear_after > 33 * fabric_period)
      fail($sformatf("%s: first read with PENDING clear %0.3f ns after rst_core_n rose, later than 32 fabric cycles", what,
                     clear_after));
    $display("%s: rst_core_n low %0.3f ns from %0.3f ns into a fabric cycle, %0d reads, %0d with CORE_RESET, %s %0.1f fabric cycles after the release",
             what, pending_rise_at - pending_fall_at, phase, reads, shown, "PENDING read clear", clear_after / fabric_period);
  endtask

  // PENDING clear after a core reset means the core holds CTRL again. With VLIMIT 200 two polygons
  // of 150 vertices sent right after that read go to two batches, where the reset value 512 would
  // put them in one.
  task automatic run_reset_pending();
    realtime clear_after;
    reset_both(32'h0040_00C8);
    wait_control_settled("CTRL with VLIMIT 200");
    new_key_stream();
    start_traffic(0);
    for (int trial = 0; trial < RESET_PENDING_TRIALS; trial++) begin
      realtime phase;
      phase = 0.05 + trial * fabric_period / RESET_PENDING_TRIALS;
      reset_pending_trial(trial, phase, clear_after);
      new_key_stream();
      add_band(region_x(0), 1000, 150, 0);
      add_band(region_x(1), 1000, 150, 1);
      play_stream($sformatf("probe after reset %0d", trial));
      check_keys($sformatf("reset pending %0d", trial), '{"first probe", "second probe"}, '{0, 1}, '{0, 0},
                 "PENDING reads clear only once the core holds CTRL, VLIMIT 200");
      wait_control_settled("probe after the core reset");
    end
    key_log_on = 0;
  endtask
