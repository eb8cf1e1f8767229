// Testbench decomposition and polygon records
`timescale 1ns/1ps

package mcd_tb_pkg;

  localparam int TABLE_ENTRIES = 32;
  localparam int MAX_HEADS = 512;

  typedef logic [199:0] trapezoid_t;

  // Expected output of one accepted polygon
  class polygon_record;
    int index;
    int parsed;
    int vertices;
    int heads;
    int widest_slab;
    int widest_bound;
    bit batch_end;
    trapezoid_t trapezoids[$];
    int vlimit;
    int batch_rule;
    string fault;

    function bit must_abort();
      return widest_slab > TABLE_ENTRIES;
    endfunction

    function bit may_abort();
      return widest_bound > TABLE_ENTRIES;
    endfunction
  endclass

  function automatic string describe(trapezoid_t t);
    return $sformatf("x %0d..%0d lower (%0d,%0d)-(%0d,%0d) upper (%0d,%0d)-(%0d,%0d)",
                     t[19:0], t[39:20], t[59:40], t[79:60], t[99:80], t[119:100],
                     t[139:120], t[159:140], t[179:160], t[199:180]);
  endfunction

  // Edge records, each with x growing from the first to the second point
  class decomposer;
    int x[$];
    int y[$];
    int edge_x0[$];
    int edge_y0[$];
    int edge_x1[$];
    int edge_y1[$];

    function automatic longint height_key(int index, int left, int right);
      longint dx = edge_x1[index] - edge_x0[index];
      longint dy = edge_y1[index] - edge_y0[index];
      return 2 * longint'(edge_y0[index]) * dx + dy * (longint'(left) + longint'(right) - 2 * longint'(edge_x0[index]));
    endfunction

    // True when edge a lies below edge b in the middle of slab left..right
    function automatic bit below(int a, int b, int left, int right);
      longint ka = height_key(a, left, right);
      longint kb = height_key(b, left, right);
      return ka * longint'(edge_x1[b] - edge_x0[b]) < kb * longint'(edge_x1[a] - edge_x0[a]);
    endfunction

    function automatic trapezoid_t pack(int left, int right, int lower, int upper);
      trapezoid_t result;
      result[19:0] = left[19:0];
      result[39:20] = right[19:0];
      result[59:40] = edge_x0[lower][19:0];
      result[79:60] = edge_y0[lower][19:0];
      result[99:80] = edge_x1[lower][19:0];
      result[119:100] = edge_y1[lower][19:0];
      result[139:120] = edge_x0[upper][19:0];
      result[159:140] = edge_y0[upper][19:0];
      result[179:160] = edge_x1[upper][19:0];
      result[199:180] = edge_y1[upper][19:0];
      return result;
    endfunction

    // Count chains and find the widest point of the table
    function automatic void count_chains(polygon_record record, ref int start_x[$]);
      int n = x.size();
      int direction[$];
      int first;
      int runs = 0;
      for (int i = 0; i < n; i++) begin
        int dx = x[(i + 1) % n] - x[i];
        direction.push_back(dx > 0 ? 1 : (dx < 0 ? -1 : 0));
      end
      for (int i = 0; i < n; i++) begin
        if (direction[i] == 0) begin
          int left_side = direction[(i + n - 1) % n];
          int right_side = direction[(i + 1) % n];
          direction[i] = (left_side == right_side) ? left_side : 2;
        end
      end

      // start the walk at the first edge of a run
      first = -1;
      for (int i = 0; i < n; i++) begin
        int previous = direction[(i + n - 1) % n];
        if (direction[i] != 2 && direction[i] != previous) begin
          first = i;
          break;
        end
      end
      if (first < 0) begin
        record.fault = "polygon has no chain";
        return;
      end
      for (int step = 0; step < n; step++) begin
        int i = (first + step) % n;
        int previous = direction[(i + n - 1) % n];
        int next = direction[(i + 1) % n];
        if (direction[i] == 2) continue;
        if (direction[i] == 1 && previous != 1) start_x.push_back(x[i]);
        if (direction[i] == -1 && next != -1) start_x.push_back(x[(i + 1) % n]);
        if (direction[i] != previous) runs++;
      end
      record.heads = runs;
    endfunction

    function automatic polygon_record run(int vertex_x[$], int vertex_y[$]);
      polygon_record record = new;
      int n = vertex_x.size();
      int columns[$];
      longint order[$];
      int start_x[$];
      int active[$];
      int open_lower[$];
      int open_upper[$];
      int open_left[$];
      int next_edge = 0;
      x = vertex_x;
      y = vertex_y;
      record.vertices = n;
      record.fault = "";
      edge_x0.delete();
      edge_y0.delete();
      edge_x1.delete();
      edge_y1.delete();

      // orient the edges and sort them by left end
      for (int i = 0; i < n; i++) begin
        int j = (i + 1) % n;
        if (x[i] == x[j]) continue;
        if (x[i] < x[j]) begin
          edge_x0.push_back(x[i]);
          edge_y0.push_back(y[i]);
          edge_x1.push_back(x[j]);
          edge_y1.push_back(y[j]);
        end else begin
          edge_x0.push_back(x[j]);
          edge_y0.push_back(y[j]);
          edge_x1.push_back(x[i]);
          edge_y1.push_back(y[i]);
        end
        order.push_back((longint'(edge_x0[$]) << 24) | longint'(edge_x0.size() - 1));
      end
      order.sort();

      // list the distinct vertex columns
      columns = x;
      columns.sort();
      for (int i = columns.size() - 1; i > 0; i--) begin
        if (columns[i] == columns[i - 1]) columns.delete(i);
      end

      count_chains(record, start_x);
      start_x.sort();

      // sweep the slabs, joining spans with the same two edges
      for (int column = 0; column + 1 < columns.size(); column++) begin
        int left = columns[column];
        int right = columns[column + 1];
        int lower[$];
        int upper[$];
        int open_count;
        int starting = 0;
        for (int k = active.size() - 1; k >= 0; k--) begin
          if (edge_x1[active[k]] <= left) active.delete(k);
        end
        while (next_edge < order.size() && int'(order[next_edge] >> 24) <= left) begin
          active.push_back(int'(order[next_edge] & 24'hFFFFFF));
          next_edge++;
        end
        for (int k = 1; k < active.size(); k++) begin
          int item = active[k];
          int m = k - 1;
          while (m >= 0 && below(item, active[m], left, right)) begin
            active[m + 1] = active[m];
            m--;
          end
          active[m + 1] = item;
        end
        if (active.size() % 2 != 0 && record.fault == "") record.fault = $sformatf("odd edge count at x %0d", left);
        foreach (start_x[k]) if (start_x[k] == left) starting++;
        if (active.size() > record.widest_slab) record.widest_slab = active.size();
        if (open_lower.size() * 2 + starting > record.widest_bound) record.widest_bound = open_lower.size() * 2 + starting;
        for (int k = 0; k + 1 < active.size(); k += 2) begin
          lower.push_back(active[k]);
          upper.push_back(active[k + 1]);
        end

        // close spans whose edges do not continue
        open_count = open_lower.size();
        for (int k = open_count - 1; k >= 0; k--) begin
          bit kept = 0;
          foreach (lower[m]) if (lower[m] == open_lower[k] && upper[m] == open_upper[k]) kept = 1;
          if (!kept) begin
            record.trapezoids.push_back(pack(open_left[k], left, open_lower[k], open_upper[k]));
            open_lower.delete(k);
            open_upper.delete(k);
            open_left.delete(k);
          end
        end
        foreach (lower[m]) begin
          bit found = 0;
          foreach (open_lower[k]) if (open_lower[k] == lower[m] && open_upper[k] == upper[m]) found = 1;
          if (!found) begin
            open_lower.push_back(lower[m]);
            open_upper.push_back(upper[m]);
            open_left.push_back(left);
          end
        end
      end
      foreach (open_lower[k]) begin
        record.trapezoids.push_back(pack(open_left[k], columns[$], open_lower[k], open_upper[k]));
      end
      if (record.widest_bound < record.widest_slab) record.widest_bound = record.widest_slab;
      check_area(record);
      return record;
    endfunction

    function automatic real edge_height(int x0, int y0, int x1, int y1, int at);
      return real'(y0) + real'(y1 - y0) * real'(at - x0) / real'(x1 - x0);
    endfunction

    // Check that the trapezoids cover exactly the area of the polygon
    function automatic void check_area(polygon_record record);
      int n = x.size();
      real polygon_area = 0.0;
      real covered = 0.0;
      for (int i = 0; i < n; i++) begin
        int j = (i + 1) % n;
        polygon_area += real'(x[i]) * real'(y[j]) - real'(x[j]) * real'(y[i]);
      end
      if (polygon_area < 0) polygon_area = -polygon_area;
      foreach (record.trapezoids[k]) begin
        trapezoid_t t = record.trapezoids[k];
        int left = int'(t[19:0]);
        int right = int'(t[39:20]);
        real upper = edge_height(int'(t[139:120]), int'(t[159:140]), int'(t[179:160]), int'(t[199:180]), left)
                   + edge_height(int'(t[139:120]), int'(t[159:140]), int'(t[179:160]), int'(t[199:180]), right);
        real lower = edge_height(int'(t[59:40]), int'(t[79:60]), int'(t[99:80]), int'(t[119:100]), left)
                   + edge_height(int'(t[59:40]), int'(t[79:60]), int'(t[99:80]), int'(t[119:100]), right);
        if (upper <= lower && record.fault == "") record.fault = $sformatf("trapezoid upside down: %s", describe(t));
        covered += real'(right - left) * (upper - lower);
      end
      if ((covered - polygon_area) > 1.0 + polygon_area * 1.0e-9 || (polygon_area - covered) > 1.0 + polygon_area * 1.0e-9)
        if (record.fault == "") record.fault = $sformatf("trapezoids cover %0.1f, polygon has %0.1f", covered / 2, polygon_area / 2);
    endfunction
  endclass


endpackage
