// Check of the testbench decomposition
`timescale 1ns/1ps

module mcd_decompose_tb;
  import mcd_tb_pkg::*;

  localparam int MAX_BEATS = 8192;

  decomposer geometry;
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH: %s", message);
  endfunction

  function automatic trapezoid_t trapezoid(int left, int right, int lower[4], int upper[4]);
    trapezoid_t t;
    t[19:0] = left[19:0];
    t[39:20] = right[19:0];
    t[59:40] = lower[0][19:0];
    t[79:60] = lower[1][19:0];
    t[99:80] = lower[2][19:0];
    t[119:100] = lower[3][19:0];
    t[139:120] = upper[0][19:0];
    t[159:140] = upper[1][19:0];
    t[179:160] = upper[2][19:0];
    t[199:180] = upper[3][19:0];
    return t;
  endfunction

  // Compare one decomposition with a list of trapezoids worked by hand
  function automatic void expect_shape(string name, int xs[$], int ys[$], trapezoid_t wanted[$]);
    polygon_record record = geometry.run(xs, ys);
    if (record.fault != "") fail({name, ": ", record.fault});
    if (record.trapezoids.size() != wanted.size())
      fail($sformatf("%s: %0d trapezoids, expected %0d", name, record.trapezoids.size(), wanted.size()));
    foreach (wanted[k]) begin
      bit found = 0;
      foreach (record.trapezoids[m]) if (record.trapezoids[m] == wanted[k]) found = 1;
      if (!found) fail($sformatf("%s: missing %s", name, describe(wanted[k])));
    end
    $display("%s: %0d trapezoids, %0d heads, widest slab %0d", name, record.trapezoids.size(), record.heads,
             record.widest_slab);
  endfunction

  function automatic polygon_record shape(int xs[$], int ys[$]);
    return geometry.run(xs, ys);
  endfunction

  // Decompose every legal polygon of a case and check its area
  task automatic check_case(string name);
    logic [31:0] config_words [0:3];
    logic [135:0] beats [0:MAX_BEATS - 1];
    int xs[$];
    int ys[$];
    int count = 0;
    int index = 0;
    int polygons = 0;
    int trapezoids = 0;
    bit bad = 0;
    for (int i = 0; i < 4; i++) config_words[i] = '1;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, config_words);
    if (config_words[1] === '1 || config_words[1] > MAX_BEATS) begin
      fail($sformatf("case %s has no beat file", name));
      return;
    end
    $readmemh({"tests/cases/", name, ".vtx.hex"}, beats);
    for (int k = 0; k < config_words[1]; k++) begin
      logic [127:0] beat = beats[k][127:0];
      if (index == 0) begin
        count = beat[90:80];
        bad = count < 3 || count > 1024;
        xs.delete();
        ys.delete();
      end
      if (!bad) begin
        xs.push_back(beat[19:0]);
        ys.push_back(beat[39:20]);
        if (2 * index + 1 < count) begin
          xs.push_back(beat[59:40]);
          ys.push_back(beat[79:60]);
        end
        if (beat[91] != (index == (count + 1) / 2 - 1)) bad = 1;
      end
      index++;
      if (beat[91]) begin
        if (!bad) begin
          polygon_record record = geometry.run(xs, ys);
          if (record.fault != "") fail($sformatf("%s polygon %0d: %s", name, polygons, record.fault));
          polygons++;
          trapezoids += record.trapezoids.size();
        end
        index = 0;
      end
    end
    $display("case %s: %0d polygons decomposed into %0d trapezoids", name, polygons, trapezoids);
  endtask

  initial begin
    string cases[$] = '{"workload", "random_1", "random_2", "directed", "errors", "batch_end", "batch_timeout",
                        "batch_limit", "batch_heads", "traffic", "limit_probe", "flush_probe"};
    polygon_record record;
    errors = 0;
    geometry = new;

    expect_shape("rectangle", '{0, 10, 10, 0}, '{0, 0, 5, 5},
                 '{trapezoid(0, 10, '{0, 0, 10, 0}, '{0, 5, 10, 5})});
    expect_shape("L-shape", '{0, 10, 10, 5, 5, 0}, '{0, 0, 5, 5, 10, 10},
                 '{trapezoid(0, 5, '{0, 0, 10, 0}, '{0, 10, 5, 10}),
                   trapezoid(5, 10, '{0, 0, 10, 0}, '{5, 5, 10, 5})});
    expect_shape("L-shape reversed", '{0, 5, 5, 10, 10, 0}, '{10, 10, 5, 5, 0, 0},
                 '{trapezoid(0, 5, '{0, 0, 10, 0}, '{0, 10, 5, 10}),
                   trapezoid(5, 10, '{0, 0, 10, 0}, '{5, 5, 10, 5})});
    expect_shape("split at (40,90)", '{0, 100, 40, 100, 0}, '{0, 100, 90, 120, 130},
                 '{trapezoid(0, 40, '{0, 0, 100, 100}, '{0, 130, 100, 120}),
                   trapezoid(40, 100, '{0, 0, 100, 100}, '{40, 90, 100, 100}),
                   trapezoid(40, 100, '{40, 90, 100, 120}, '{0, 130, 100, 120})});
    expect_shape("diamond", '{10, 20, 10, 0}, '{0, 10, 20, 10},
                 '{trapezoid(0, 10, '{0, 10, 10, 0}, '{0, 10, 10, 20}),
                   trapezoid(10, 20, '{10, 0, 20, 10}, '{10, 20, 20, 10})});
    expect_shape("collinear side", '{0, 5, 10, 10, 0}, '{0, 0, 0, 8, 8},
                 '{trapezoid(0, 5, '{0, 0, 5, 0}, '{0, 8, 10, 8}),
                   trapezoid(5, 10, '{5, 0, 10, 0}, '{0, 8, 10, 8})});
    expect_shape("merge", '{0, 20, 20, 0, 10}, '{0, 0, 10, 10, 5},
                 '{trapezoid(0, 10, '{0, 0, 20, 0}, '{0, 0, 10, 5}),
                   trapezoid(0, 10, '{0, 10, 10, 5}, '{0, 10, 20, 10}),
                   trapezoid(10, 20, '{0, 0, 20, 0}, '{0, 10, 20, 10})});

    // Table width of combs with 16 and 17 teeth
    record = shape('{0, 60, 60, 10, 10, 60, 60, 0}, '{0, 0, 4, 4, 8, 8, 12, 12});
    if (record.heads != 4 || record.widest_slab != 4) fail($sformatf("two-tooth comb: %0d heads, %0d wide",
                                                                    record.heads, record.widest_slab));

    foreach (cases[k]) check_case(cases[k]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
