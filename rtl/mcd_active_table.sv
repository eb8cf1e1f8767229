// Active chain table
module mcd_active_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // front of the head queue
  input  logic        front_valid,
  input  logic [19:0] front_y,
  input  logic        front_change,

  // chain lookup by tag
  input  logic [4:0]  event_tag,
  input  logic [4:0]  partner_tag,
  output logic [31:0] event_match,
  output logic [31:0] partner_match,
  output logic [9:0]  event_next,
  output logic        event_end,
  output logic        table_empty,
  output logic        table_full,

  // insert position
  output logic        relation_ready,
  output logic [31:0] relation_below,

  // span read for the emitter
  input  logic [15:0] span_select,
  output logic [79:0] span_lower,
  output logic [79:0] span_upper,
  output logic [19:0] span_left,

  // background compares
  input  logic        issue_take,
  output logic        issue_valid,
  output logic [4:0]  issue_tag,
  output logic [79:0] issue_edge,
  input  logic        result_valid,
  input  logic [4:0]  result_tag,
  input  logic        result_above,

  // updates at the end of a step
  input  logic        clear,
  input  logic [31:0] position,
  input  logic [19:0] span_x,
  input  logic        advance_enable,
  input  logic [50:0] advance_vertex,
  input  logic        remove_enable,
  input  logic        insert_enable,
  input  logic [95:0] insert_low,
  input  logic [95:0] insert_high
);

  localparam int Entries = 32;
  localparam int Spans = 16;

  // Entry layout: edge {y1, x1, y0, x0} in 79:0, next 89:80, tag 94:90, end 95
  logic [95:0]        entry [Entries];
  logic [Entries-1:0] valid;
  logic [19:0]        span [Spans];

  // Relation state per entry
  logic [Entries-1:0] relation_valid;
  logic [Entries-1:0] relation_above;
  logic [Entries-1:0] relation_need;
  logic [Entries-1:0] relation_pending;

  // Look up chains by tag
  always_comb begin
    event_next = '0;
    event_end = 1'b0;
    for (int i = 0; i < Entries; i++) begin
      event_match[i] = valid[i] && entry[i][94:90] == event_tag;
      partner_match[i] = valid[i] && entry[i][94:90] == partner_tag;
      event_next = event_next | ({10{event_match[i]}} & entry[i][89:80]);
      event_end = event_end | (event_match[i] && entry[i][95]);
    end
  end

  assign table_empty = !valid[0];
  assign table_full = valid[Entries-1];
  assign relation_ready = &(relation_valid | ~valid);
  assign relation_below = valid & relation_valid & relation_above;

  // Read one span and its two edges
  always_comb begin
    span_lower = '0;
    span_upper = '0;
    span_left = '0;
    for (int k = 0; k < Spans; k++) begin
      span_lower = span_lower | ({80{span_select[k]}} & entry[2 * k][79:0]);
      span_upper = span_upper | ({80{span_select[k]}} & entry[2 * k + 1][79:0]);
      span_left = span_left | ({20{span_select[k]}} & span[k]);
    end
  end

  // Pick the lowest entry that waits for the comparator
  logic [Entries-1:0] issue_select;

  assign issue_select = relation_need & (~relation_need + 32'd1);
  assign issue_valid = |relation_need;

  always_comb begin
    issue_tag = '0;
    issue_edge = '0;
    for (int i = 0; i < Entries; i++) begin
      issue_tag = issue_tag | ({5{issue_select[i]}} & entry[i][94:90]);
      issue_edge = issue_edge | ({80{issue_select[i]}} & entry[i][79:0]);
    end
  end

  // Decode the step position
  logic [Entries-1:0] below;
  logic [Spans-1:0]   position_span;
  logic               position_odd;

  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      below[i] = 1'b0;
      for (int j = i + 1; j < Entries; j++) begin
        below[i] = below[i] | position[j];
      end
    end
    position_odd = 1'b0;
    for (int k = 0; k < Spans; k++) begin
      position_span[k] = position[2 * k] | position[2 * k + 1];
      position_odd = position_odd | position[2 * k + 1];
    end
  end

  // Build the advanced edge from the old end and the new vertex
  logic [39:0] old_end;
  logic [79:0] advanced_edge;

  always_comb begin
    old_end = '0;
    for (int i = 0; i < Entries; i++) begin
      old_end = old_end | ({40{position[i]}} & entry[i][79:40]);
    end
  end

  assign advanced_edge = {advance_vertex[39:0], old_end};

  // Prefilter by y range
  function automatic logic [1:0] prefilter(input logic [19:0] start_y, input logic [19:0] end_y,
                                           input logic [19:0] point_y);
    logic over_start;
    logic over_end;
    logic under_start;
    logic under_end;
    over_start = point_y > start_y;
    over_end = point_y > end_y;
    under_start = point_y < start_y;
    under_end = point_y < end_y;
    return {(over_start && over_end) || (under_start && under_end), over_start && over_end};
  endfunction

  // Relation state of a newly written edge: {valid, above, need}
  function automatic logic [2:0] written_relation(input logic [19:0] start_y, input logic [19:0] end_y,
                                                  input logic [19:0] point_y, input logic point_valid);
    logic [1:0] decided;
    decided = prefilter(start_y, end_y, point_y);
    return {point_valid && decided[1], decided[0], point_valid && !decided[1]};
  endfunction

  logic [2:0] advanced_relation;
  logic [2:0] low_relation;
  logic [2:0] high_relation;

  assign advanced_relation = written_relation(advanced_edge[39:20], advanced_edge[79:60], front_y, front_valid);
  assign low_relation = written_relation(insert_low[39:20], insert_low[79:60], front_y, front_valid);
  assign high_relation = written_relation(insert_high[39:20], insert_high[79:60], front_y, front_valid);

  // Relation updates in place: prefilter, issue, result
  logic [Entries-1:0] updated_valid;
  logic [Entries-1:0] updated_above;
  logic [Entries-1:0] updated_need;
  logic [Entries-1:0] updated_pending;

  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      logic [1:0] decided;
      logic       fresh;
      decided = prefilter(entry[i][39:20], entry[i][79:60], front_y);
      fresh = valid[i] && !relation_valid[i] && !relation_need[i] && !relation_pending[i];
      updated_valid[i] = relation_valid[i];
      updated_above[i] = relation_above[i];
      updated_need[i] = relation_need[i];
      updated_pending[i] = relation_pending[i];
      if (front_valid && fresh) begin
        updated_valid[i] = decided[1];
        updated_above[i] = decided[0];
        updated_need[i] = !decided[1];
      end
      if (issue_take && issue_select[i]) begin
        updated_need[i] = 1'b0;
        updated_pending[i] = 1'b1;
      end
      if (result_valid && valid[i] && entry[i][94:90] == result_tag) begin
        updated_valid[i] = 1'b1;
        updated_above[i] = result_above;
        updated_pending[i] = 1'b0;
      end
      if (advance_enable && position[i]) begin
        updated_valid[i] = advanced_relation[2];
        updated_above[i] = advanced_relation[1];
        updated_need[i] = advanced_relation[0];
        updated_pending[i] = 1'b0;
      end
    end
  end

  // Shift for a pair insert or a pair remove
  logic [95:0]        next_entry [Entries];
  logic [Entries-1:0] next_valid;
  logic [Entries-1:0] next_relation_valid;
  logic [Entries-1:0] next_relation_above;
  logic [Entries-1:0] next_relation_need;
  logic [Entries-1:0] next_relation_pending;
  logic [Entries-1:0] entry_enable;

  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      next_entry[i] = entry[i];
      next_valid[i] = valid[i];
      next_relation_valid[i] = updated_valid[i];
      next_relation_above[i] = updated_above[i];
      next_relation_need[i] = updated_need[i];
      next_relation_pending[i] = updated_pending[i];
      if (advance_enable && position[i]) begin
        next_entry[i] = {advance_vertex[50], entry[i][94:90], advance_vertex[49:40], advanced_edge};
      end
      if (insert_enable && !below[i]) begin
        if (position[i]) begin
          next_entry[i] = insert_low;
          next_valid[i] = 1'b1;
          {next_relation_valid[i], next_relation_above[i], next_relation_need[i]} = low_relation;
          next_relation_pending[i] = 1'b0;
        end else if (i >= 1 && position[i - 1]) begin
          next_entry[i] = insert_high;
          next_valid[i] = 1'b1;
          {next_relation_valid[i], next_relation_above[i], next_relation_need[i]} = high_relation;
          next_relation_pending[i] = 1'b0;
        end else if (i >= 2) begin
          next_entry[i] = entry[i - 2];
          next_valid[i] = valid[i - 2];
          next_relation_valid[i] = updated_valid[i - 2];
          next_relation_above[i] = updated_above[i - 2];
          next_relation_need[i] = updated_need[i - 2];
          next_relation_pending[i] = updated_pending[i - 2];
        end
      end
      if (remove_enable && !below[i]) begin
        if (i + 2 < Entries) begin
          next_entry[i] = entry[i + 2];
          next_valid[i] = valid[i + 2];
          next_relation_valid[i] = updated_valid[i + 2];
          next_relation_above[i] = updated_above[i + 2];
          next_relation_need[i] = updated_need[i + 2];
          next_relation_pending[i] = updated_pending[i + 2];
        end else begin
          next_valid[i] = 1'b0;
          next_relation_valid[i] = 1'b0;
          next_relation_need[i] = 1'b0;
          next_relation_pending[i] = 1'b0;
        end
      end
      entry_enable[i] = (advance_enable && position[i]) || ((insert_enable || remove_enable) && !below[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid <= '0;
      relation_valid <= '0;
      relation_above <= '0;
      relation_need <= '0;
      relation_pending <= '0;
    end else begin
      valid <= next_valid;
      relation_above <= next_relation_above;
      if (front_change) begin
        relation_valid <= '0;
        relation_need <= '0;
        relation_pending <= '0;
      end else begin
        relation_valid <= next_relation_valid & next_valid;
        relation_need <= next_relation_need & next_valid;
        relation_pending <= next_relation_pending & next_valid;
      end
    end
  end

  // Gate each entry's clock
  for (genvar i = 0; i < Entries; i++) begin : g_entry
    logic        gated_clock;
    logic [95:0] stored;

    mcd_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= next_entry[i];
    end

    assign entry[i] = stored;
  end

  // Open spans: left bound of the span between entries 2k and 2k+1
  always_ff @(posedge clk) begin
    for (int k = 0; k < Spans; k++) begin
      if (advance_enable && position_span[k]) begin
        span[k] <= span_x;
      end
      if (remove_enable && !below[2 * k + 1]) begin
        if (position_odd && position_span[k]) begin
          span[k] <= span_x;
        end else if (k + 1 < Spans) begin
          span[k] <= span[k + 1];
        end
      end
      if (insert_enable) begin
        if (below[2 * k]) begin
          if (position_odd && position_span[k]) begin
            span[k] <= span_x;
          end
        end else if (k == 0 || below[2 * k - 2]) begin
          span[k] <= span_x;
        end else begin
          span[k] <= span[k - 1];
        end
      end
    end
  end

endmodule
