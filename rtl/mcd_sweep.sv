// Sweep sequencer
module mcd_sweep (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // head stream
  input  logic         head_valid,
  output logic         head_ready,
  input  logic [63:0]  head_data,
  input  logic         head_batch_end,

  // chain store read
  output logic         store_read_enable,
  output logic [9:0]   store_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  store_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // trapezoid stream
  output logic         trap_valid,
  input  logic         trap_ready,
  output logic [255:0] trap_data,

  // status
  output logic         batch_done,
  output logic         event_table_error,
  output logic         event_trapezoid,
  output logic         sweep_busy
);

  typedef enum logic [3:0] {
    Idle,
    Advance2,
    Advance3,
    Remove2,
    Remove3,
    Insert2,
    Insert3,
    Insert4,
    Insert5,
    Insert6,
    Insert7,
    Abort2
  } phase_t;

  phase_t phase;

  // Head queue: entry 0 is the front, each entry is {token, record}
  localparam int HeadDepth = 4;

  logic [64:0] head_entry [HeadDepth];
  logic [2:0]  head_count;
  logic [1:0]  head_pops;
  logic        head_push;
  logic        front_change;

  logic        front_is_head;
  logic        second_is_head;
  logic        front_is_token;
  logic [19:0] front_x;
  logic [19:0] front_y;
  logic [9:0]  front_next;
  logic [7:0]  front_tag;

  assign head_push = head_valid && head_ready;
  assign front_is_head = head_count != 3'd0 && !head_entry[0][64];
  assign front_is_token = head_count != 3'd0 && head_entry[0][64];
  assign second_is_head = head_count >= 3'd2 && !head_entry[1][64];
  assign front_next = head_entry[0][15:6];
  assign front_y = head_entry[0][35:16];
  assign front_x = head_entry[0][55:36];
  assign front_tag = head_entry[0][63:56];
  assign front_change = head_pops != 2'd0 || (head_count == 3'd0 && head_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_count <= 3'd0;
      head_ready <= 1'b1;
    end else begin
      head_count <= head_count - {1'b0, head_pops} + {2'd0, head_push};
      head_ready <= head_count - {1'b0, head_pops} + {2'd0, head_push} < 3'(HeadDepth);
    end
  end

  // Shift out the popped heads and append the pushed one behind the rest
  logic [64:0] head_shifted [HeadDepth];
  logic [2:0]  head_kept;

  assign head_kept = head_count - {1'b0, head_pops};

  always_comb begin
    for (int i = 0; i < HeadDepth; i++) begin
      case (head_pops)
        2'd1: head_shifted[i] = i + 1 < HeadDepth ? head_entry[(i + 1) % HeadDepth] : head_entry[i];
        2'd2: head_shifted[i] = i + 2 < HeadDepth ? head_entry[(i + 2) % HeadDepth] : head_entry[i];
        default: head_shifted[i] = head_entry[i];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HeadDepth; i++) begin
      if (3'(i) < head_kept) begin
        head_entry[i] <= head_shifted[i];
      end else if (head_push && 3'(i) == head_kept) begin
        head_entry[i] <= {head_batch_end, head_data};
      end
    end
  end

  // Units
  logic        queue_head_valid;
  logic [44:0] queue_head;
  logic [4:0]  queue_second_tag;
  logic        queue_clear;
  logic [1:0]  queue_pops;
  logic        queue_insert;
  logic [44:0] queue_entry;

  mcd_event_queue u_event_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear         (queue_clear),
    .pop_count     (queue_pops),
    .insert_enable (queue_insert),
    .insert_entry  (queue_entry),
    .head_valid    (queue_head_valid),
    .head_entry    (queue_head),
    .second_tag    (queue_second_tag)
  );

  logic [31:0] event_match;
  logic [31:0] partner_match;
  logic [9:0]  event_next;
  logic        event_end;
  logic        table_empty;
  logic        table_full;
  logic        relation_ready;
  logic [31:0] relation_below;
  logic [15:0] span_select;
  logic [79:0] span_lower;
  logic [79:0] span_upper;
  logic [19:0] span_left;
  logic        issue_take;
  logic        issue_valid;
  logic [4:0]  issue_tag;
  logic [79:0] issue_edge;
  logic        result_valid;
  logic        table_clear;
  logic [19:0] span_x;
  logic        advance_enable;
  logic        remove_enable;
  logic        insert_enable;
  logic [95:0] insert_low;
  logic [95:0] insert_high;
  logic        compare_above;
  logic [2:0]  compare_live;
  logic [2:0]  compare_order;
  logic [4:0]  compare_tag [3];
  logic        emitter_busy;

  // Step registers
  logic [31:0] step_position;
  logic [19:0] step_x;
  logic [4:0]  step_tag;
  logic [4:0]  step_partner;
  logic [39:0] first_start;
  logic [39:0] second_start;
  logic [9:0]  second_next;
  logic        shared_start;
  logic [4:0]  tag_low;
  logic [4:0]  tag_high;
  logic [50:0] first_vertex;
  logic [50:0] second_vertex;
  logic        high_is_second;

  mcd_active_table u_active_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .front_valid    (front_is_head),
    .front_y        (front_y),
    .front_change   (front_change),
    .event_tag      (queue_head[44:40]),
    .partner_tag    (queue_second_tag),
    .event_match    (event_match),
    .partner_match  (partner_match),
    .event_next     (event_next),
    .event_end      (event_end),
    .table_empty    (table_empty),
    .table_full     (table_full),
    .relation_ready (relation_ready),
    .relation_below (relation_below),
    .span_select    (span_select),
    .span_lower     (span_lower),
    .span_upper     (span_upper),
    .span_left      (span_left),
    .issue_take     (issue_take),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .issue_edge     (issue_edge),
    .result_valid   (result_valid),
    .result_tag     (compare_tag[2]),
    .result_above   (compare_above),
    .clear          (table_clear),
    .position       (step_position),
    .span_x         (span_x),
    .advance_enable (advance_enable),
    .advance_vertex (store_read_data[50:0]),
    .remove_enable  (remove_enable),
    .insert_enable  (insert_enable),
    .insert_low     (insert_low),
    .insert_high    (insert_high)
  );

  // Choose the event at E1
  logic        emitter_room;
  logic        may_start;
  logic        insert_candidate;
  logic        front_first;
  logic        take_event;
  logic        insert_possible;
  logic        start_advance;
  logic        start_remove;
  logic        start_insert;
  logic        start_abort;
  logic        start_token;
  logic        drop_active;
  logic [7:0]  drop_tag;
  logic [7:0]  polygon_tag;
  logic [7:0]  batch;

  assign may_start = phase == Idle && !drop_active && emitter_room;
  assign insert_candidate = front_is_head && (table_empty || front_tag == polygon_tag);
  assign front_first = {front_x, front_y} < {queue_head[19:0], queue_head[39:20]};
  // An event waits for the head queue front, because a head of this polygon may still come
  // with a smaller key
  assign take_event = queue_head_valid && head_count != 3'd0 && !(insert_candidate && front_first);
  assign insert_possible = may_start && !take_event && insert_candidate && second_is_head && relation_ready;
  assign start_advance = may_start && take_event && !event_end;
  assign start_remove = may_start && take_event && event_end;
  assign start_insert = insert_possible && !table_full;
  assign start_abort = insert_possible && table_full;
  assign start_token = may_start && !queue_head_valid && !insert_candidate && front_is_token && table_empty;

  // Chain store read in E1 and in cycle 2 of an insert
  assign store_read_enable = start_advance || start_insert || phase == Insert2;
  assign store_read_address = phase == Insert2 ? second_next : (take_event ? event_next : front_next);

  // Insert position and remove position
  logic [31:0] insert_position;
  logic [31:0] remove_pair;
  logic [31:0] remove_position;

  assign insert_position = ~relation_below & {relation_below[30:0], 1'b1};
  assign remove_pair = event_match | partner_match;
  assign remove_position = remove_pair & ~{remove_pair[30:0], 1'b0};

  // Two lowest free chain tags
  logic [31:0] free_tags;
  logic [31:0] free_low;
  logic [31:0] free_high;
  logic [4:0]  free_low_tag;
  logic [4:0]  free_high_tag;

  assign free_low = free_tags & (~free_tags + 32'd1);
  assign free_high = (free_tags & ~free_low) & (~(free_tags & ~free_low) + 32'd1);

  always_comb begin
    free_low_tag = '0;
    free_high_tag = '0;
    for (int i = 0; i < 32; i++) begin
      free_low_tag = free_low_tag | ({5{free_low[i]}} & 5'(i));
      free_high_tag = free_high_tag | ({5{free_high[i]}} & 5'(i));
    end
  end

  // Sequencer
  logic        drop_pop;
  logic        drop_stop;

  assign drop_pop = drop_active && front_is_head && front_tag == drop_tag;
  assign drop_stop = drop_active && head_count != 3'd0 && !drop_pop;

  always_comb begin
    head_pops = 2'd0;
    if (drop_pop || start_token) begin
      head_pops = 2'd1;
    end else if (start_insert) begin
      head_pops = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= Idle;
      drop_active <= 1'b0;
      batch <= 8'd0;
      polygon_tag <= 8'd0;
      free_tags <= '1;
      batch_done <= 1'b0;
      event_table_error <= 1'b0;
      sweep_busy <= 1'b0;
    end else begin
      batch_done <= start_token;
      event_table_error <= phase == Abort2;
      sweep_busy <= phase != Idle || !table_empty || head_count != 3'd0 || drop_active || emitter_busy;
      if (drop_stop) begin
        drop_active <= 1'b0;
      end
      if (start_token) begin
        batch <= head_entry[0][7:0] + 8'd1;
      end
      case (phase)
        Idle: begin
          if (start_advance) begin
            phase <= Advance2;
          end else if (start_remove) begin
            phase <= Remove2;
          end else if (start_insert) begin
            phase <= Insert2;
            polygon_tag <= front_tag;
            free_tags <= free_tags & ~free_low & ~free_high;
          end else if (start_abort) begin
            phase <= Abort2;
            drop_active <= 1'b1;
            free_tags <= '1;
          end
        end
        Advance2: phase <= Advance3;
        Advance3: phase <= Idle;
        Remove2: phase <= Remove3;
        Remove3: begin
          phase <= Idle;
          free_tags <= free_tags | (32'd1 << step_tag) | (32'd1 << step_partner);
        end
        Insert2: phase <= Insert3;
        Insert3: phase <= Insert4;
        Insert4: phase <= shared_start ? Insert5 : Idle;
        Insert5: phase <= Insert6;
        Insert6: phase <= Insert7;
        Insert7: phase <= Idle;
        Abort2: phase <= Idle;
        default: phase <= Idle;
      endcase
    end
  end

  // Capture the step at E1
  always_ff @(posedge clk) begin
    if (phase == Idle) begin
      step_x <= take_event ? queue_head[19:0] : front_x;
      step_tag <= queue_head[44:40];
      step_partner <= queue_second_tag;
      step_position <= take_event ? (event_end ? remove_position : event_match) : insert_position;
      first_start <= head_entry[0][55:16];
      second_start <= head_entry[1][55:16];
      second_next <= head_entry[1][15:6];
      tag_low <= free_low_tag;
      tag_high <= free_high_tag;
    end
    if (phase == Idle && start_abort) begin
      drop_tag <= front_tag;
    end
    if (phase == Insert3) begin
      first_vertex <= store_read_data[50:0];
    end
    if (phase == Insert4) begin
      second_vertex <= store_read_data[50:0];
    end
  end

  // Shared start: the two chains leave one vertex
  assign shared_start = first_start == second_start;

  // Spans closed by the step
  logic [15:0] step_span;
  logic        step_odd;

  always_comb begin
    step_odd = 1'b0;
    for (int k = 0; k < 16; k++) begin
      step_span[k] = step_position[2 * k] | step_position[2 * k + 1];
      step_odd = step_odd | step_position[2 * k + 1];
    end
  end

  assign span_select = phase == Remove3 ? {step_span[14:0], 1'b0} : step_span;

  // Trapezoid writes
  logic        write_enable;
  logic [19:0] write_x_right;
  logic        write_abort;

  assign write_x_right = (phase == Insert2) ? first_start[39:20] : step_x;
  assign write_abort = phase == Abort2;
  assign write_enable = write_abort
                     || ((phase == Advance2 || phase == Remove2 || (phase == Remove3 && step_odd)
                          || (phase == Insert2 && step_odd)) && span_left != write_x_right);

  mcd_emitter u_emitter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_enable    (write_enable),
    .write_x_left    (write_abort ? 20'd0 : span_left),
    .write_x_right   (write_abort ? 20'd0 : write_x_right),
    .write_lower     (write_abort ? 80'd0 : span_lower),
    .write_upper     (write_abort ? 80'd0 : span_upper),
    .write_tag       (write_abort ? drop_tag : polygon_tag),
    .write_batch     (batch),
    .write_abort     (write_abort),
    .room            (emitter_room),
    .busy            (emitter_busy),
    .trap_valid      (trap_valid),
    .trap_ready      (trap_ready),
    .trap_data       (trap_data),
    .event_trapezoid (event_trapezoid)
  );

  // Table and queue updates
  logic [95:0] first_chain;
  logic [95:0] second_chain;
  logic [50:0] last_vertex;
  logic        order_issue;

  assign last_vertex = phase == Insert4 ? store_read_data[50:0] : second_vertex;
  assign first_chain = {first_vertex[50], tag_low, first_vertex[49:40], first_vertex[39:0], first_start[19:0],
                        first_start[39:20]};
  assign second_chain = {last_vertex[50], tag_high, last_vertex[49:40], last_vertex[39:0], second_start[19:0],
                         second_start[39:20]};
  assign order_issue = phase == Insert4 && shared_start;

  always_comb begin
    high_is_second = 1'b1;
    if (phase == Insert7) begin
      high_is_second = compare_above;
    end
  end

  assign insert_low = high_is_second ? first_chain : second_chain;
  assign insert_high = high_is_second ? second_chain : first_chain;
  assign insert_enable = (phase == Insert4 && !shared_start) || phase == Insert7;
  assign advance_enable = phase == Advance3;
  assign remove_enable = phase == Remove3;
  assign table_clear = start_abort;
  assign span_x = insert_enable ? first_start[39:20] : step_x;

  assign queue_clear = start_abort;
  assign queue_pops = phase == Advance3 ? 2'd1 : (phase == Remove3 ? 2'd2 : 2'd0);
  assign queue_insert = phase == Advance3 || phase == Insert3 || phase == Insert4;

  always_comb begin
    queue_entry = {step_tag, store_read_data[39:0]};
    if (phase == Insert3) begin
      queue_entry = {tag_low, store_read_data[39:0]};
    end else if (phase == Insert4) begin
      queue_entry = {tag_high, store_read_data[39:0]};
    end
  end

  // Comparator: the order compare of a shared start takes the slot from background compares
  logic        kill_all;
  logic        kill_first;
  logic        kill_second;
  logic [79:0] compare_edge;
  logic [39:0] compare_point;

  function automatic logic killed(input logic [4:0] tag, input logic all, input logic first,
                                  input logic [4:0] first_tag, input logic second, input logic [4:0] second_tag);
    return all || (first && tag == first_tag) || (second && tag == second_tag);
  endfunction

  assign kill_all = front_change || start_abort;
  assign kill_first = phase == Advance3 || phase == Remove3;
  assign kill_second = phase == Remove3;
  assign issue_take = !order_issue && front_is_head && issue_valid;
  assign result_valid = compare_live[2] && !compare_order[2]
                     && !killed(compare_tag[2], kill_all, kill_first, step_tag, kill_second, step_partner);
  assign compare_edge = order_issue ? first_chain[79:0] : issue_edge;
  assign compare_point = order_issue ? store_read_data[39:0] : {front_y, front_x};

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_live <= '0;
      compare_order <= '0;
    end else begin
      compare_live[0] <= order_issue
                      || (issue_take && !killed(issue_tag, kill_all, kill_first, step_tag, kill_second, step_partner));
      compare_order[0] <= order_issue;
      for (int i = 1; i < 3; i++) begin
        compare_live[i] <= compare_live[i - 1]
                        && (compare_order[i - 1]
                            || !killed(compare_tag[i - 1], kill_all, kill_first, step_tag, kill_second, step_partner));
        compare_order[i] <= compare_order[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_tag[0] <= issue_tag;
    compare_tag[1] <= compare_tag[0];
    compare_tag[2] <= compare_tag[1];
  end

  mcd_cross_compare u_cross_compare (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (order_issue || issue_take),
    .in_edge   (compare_edge),
    .in_point  (compare_point),
    .out_above (compare_above)
  );

endmodule
