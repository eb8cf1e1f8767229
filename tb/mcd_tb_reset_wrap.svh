// Core reset after a wrap of TRAPEZOIDS

  // Send work whose one trapezoid takes the low half of TRAPEZOIDS from 0xFFFF to zero, hold
  // it in the emitter for ten cycles, and assert rst_core_n so that its first low edge S is the
  // given number of core edges after the edge E at which the beat moves. Returns STATUS in the
  // first cycle after the reset and once the reset has settled.
  task automatic core_reset_after_wrap(input int edges, output logic [31:0] first, output logic [31:0] settled,
                                       output bit wrapped);
    longint next_wrap;
    longint last_edge;
    longint low_edge;
    bit moved;

    // Fill to one short of the wrap, with a lone rectangle first for an odd remainder
    clear_status();
    next_wrap = (expected_count(2) / 32'h10000 + 1) * 32'h10000;
    if ((next_wrap - 1 - expected_count(2)) % 2 != 0) begin
      new_stream();
      add_rectangle(230000, 100, 20, 20, 1);
      play_stream("rectangle before the wrap fill", QUIET_SHORT);
    end
    $display("reset wrap: TRAPEZOIDS at %0d, filling to %0d", expected_count(2), next_wrap - 1);
    fill_trapezoids(next_wrap - 1);
    clear_status();

    // Last beat held, then released at E, with the reset's first low edge at E + edges
    new_stream();
    add_rectangle(240000 + 100 * edges, 500, 20, 20, 1);
    ready_forced = 1;
    trap_ready = 0;
    monitor_hold = 1;
    fork
      play_stream($sformatf("wrapping last beat, core reset %0d edges after it", edges));
      begin
        do @(negedge clk_core); while (!trap_valid);
        last_edge = cycle + 10;
        fork
          begin
            repeat (10) @(negedge clk_core);
            trap_ready = 1;
          end
          begin
            repeat (9 + edges) @(negedge clk_core);
            moved = outputs_seen > 0 && last_output == last_edge;
            wrapped = moved && expected_count(2) == next_wrap;
            #((0.6 + 0.8 * $urandom_range(0, 999) / 1000.0) * core_period);
            low_edge = cycle;
            pulse_core_reset_read(first);
          end
        join
      end
    join
    ready_forced = 0;
    if (!moved) fail($sformatf("reset wrap: the last beat did not move at E, %0d edges before S", edges));
    if (low_edge - last_edge != edges)
      fail($sformatf("reset wrap: first low edge %0d core edges after E, planned %0d", low_edge - last_edge, edges));
    if (!wrapped)
      fail($sformatf("reset wrap: TRAPEZOIDS at %0d after the last beat, planned %0d", expected_count(2), next_wrap));
    wait_control_settled("core reset after a wrapping last beat");
    repeat (60) @(posedge clk_fabric);
    read_register(REG_STATUS, settled);
  endtask

  // With the wrap, DONE never sets for S up to E + 2, whether the core reset rises at S + 1 or at
  // S + 2 after a metastable first flop. The simulation has no metastable flop, so S at E + 3 is
  // run as the late case of E + 2 and must leave DONE clear too.
  task automatic check_core_reset_wrap();
    logic [31:0] first;
    logic [31:0] settled;
    logic [31:0] count;
    bit wrapped;
    for (int edges = 2; edges <= 3; edges++) begin
      core_reset_after_wrap(edges, first, settled, wrapped);
      for (int c = 0; c < 8; c++) begin
        read_next(REG_POLYGONS + 12'(4 * c), count);
        if (count !== 0)
          fail($sformatf("reset wrap: counter %03h reads %0d after a core reset at E + %0d", REG_POLYGONS + 12'(4 * c),
                         count, edges));
      end
      monitor_hold = 0;
      if (first[4] || settled[4])
        fail($sformatf("core reset at E + %0d after a wrapping last beat: DONE reads %b, then %b", edges, first[4],
                       settled[4]));
      $display("reset wrap: core reset at E + %0d after a wrap (%b), DONE %b in the first read after it and %b once settled",
               edges, wrapped, first[4], settled[4]);
    end
  endtask
