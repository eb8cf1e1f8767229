// Merge sorter for chain heads
module mcd_merge_sorter #(
  parameter int MERGE_WAYS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         batch_close_valid,
  input  logic         batch_close_side,
  input  logic [9:0]   batch_close_heads,
  input  logic [7:0]   batch_close_number,
  output logic [1:0]   side_free,

  output logic         sort_read_enable,
  output logic         sort_read_side,
  output logic [7:0]   sort_read_address,
  input  logic [127:0] sort_read_data,

  output logic         sort_write_enable,
  output logic         sort_write_side,
  output logic [7:0]   sort_write_address,
  output logic [127:0] sort_write_data,

  output logic         head_valid,
  input  logic         head_ready,
  output logic [63:0]  head_data,
  output logic         head_batch_end
);

  localparam int WAYS       = MERGE_WAYS;
  localparam int WAY_BITS   = $clog2(WAYS);
  localparam int FIFOS      = 2 * WAYS;
  localparam int LEAF_DEPTH = 4;
  localparam int NODE_DEPTH = 2;
  localparam int PASS_LEVELS = (9 + WAY_BITS - 1) / WAY_BITS;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PASS = 2'd1;
  localparam logic [1:0] GAP  = 2'd2;

  localparam logic [1:0] ORDER_FIRST = 2'd0;
  localparam logic [1:0] ORDER_ENDS  = 2'd1;
  localparam logic [1:0] ORDER_PAIR  = 2'd2;
  localparam logic [1:0] ORDER_END   = 2'd3;

  // Queue of closed batches
  logic       queue_side [2];
  logic [9:0] queue_heads [2];
  logic [7:0] queue_number [2];
  logic [1:0] queue_count;
  logic [9:0] heads;

  // Pass state
  logic [1:0]  state;
  logic        source;
  logic [3:0]  level;
  logic        final_pass;
  logic [9:0]  groups;
  logic [9:0]  group;
  logic [WAY_BITS-2:0] slot;
  logic [9:0]  ends_seen;
  logic [9:0]  read_pointer [WAYS];
  logic [9:0]  read_end [WAYS];
  logic [WAYS-1:0] end_sent;
  logic [2:0]  credit [WAYS];

  // Read pipeline
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [7:0]  issue_pair;
  logic [WAY_BITS-1:0] issue_leaf;
  logic        fetch_valid;
  logic [1:0]  fetch_kind;
  logic [WAY_BITS-1:0] fetch_leaf;

  // Pair writer
  logic [63:0] held;
  logic        held_valid;
  logic [7:0]  write_pointer;

  // Node and leaf FIFOs: index 1 is the root, WAYS to 2*WAYS-1 the leaves
  logic [64:0] fifo_front [FIFOS];
  logic [2:0]  fifo_count [FIFOS];
  logic [FIFOS-1:0] fifo_pop;
  logic [WAYS-1:1] node_push;
  logic [64:0] node_item [1:WAYS-1];

  assign heads = queue_heads[0];
  assign sort_read_enable  = issue_valid && (issue_kind == ORDER_FIRST || issue_kind == ORDER_PAIR);
  assign sort_read_side    = source;
  assign sort_read_address = issue_pair;

  // Decide the merge nodes on the counts at the start of the cycle
  for (genvar node = 1; node < WAYS; node++) begin : g_decide
    logic [64:0] item_a;
    logic [64:0] item_b;
    logic        move;

    assign item_a = fifo_front[2 * node];
    assign item_b = fifo_front[2 * node + 1];
    assign move   = fifo_count[node] < 3'(NODE_DEPTH)
                    && fifo_count[2 * node] != 3'd0 && fifo_count[2 * node + 1] != 3'd0;

    always_comb begin
      node_push[node]          = move;
      node_item[node]          = item_a;
      fifo_pop[2 * node]       = 1'b0;
      fifo_pop[2 * node + 1]   = 1'b0;
      if (move) begin
        if (item_a[64] && item_b[64]) begin
          fifo_pop[2 * node]     = 1'b1;
          fifo_pop[2 * node + 1] = 1'b1;
        end else if (item_a[64]) begin
          node_item[node]        = item_b;
          fifo_pop[2 * node + 1] = 1'b1;
        end else if (item_b[64] || item_a[63:16] <= item_b[63:16]) begin
          fifo_pop[2 * node]     = 1'b1;
        end else begin
          node_item[node]        = item_b;
          fifo_pop[2 * node + 1] = 1'b1;
        end
      end
    end
  end

  // Take the root into the pair writer or the head register
  logic output_open;
  logic take_root;
  logic root_end;
  logic finished_batch;
  logic pass_done;

  assign output_open    = !head_valid || head_ready;
  assign take_root      = state == PASS && fifo_count[1] != 3'd0 && (!final_pass || output_open);
  assign root_end       = fifo_front[1][64];
  assign finished_batch = take_root && final_pass && root_end;
  assign pass_done      = take_root && !final_pass && root_end && ends_seen + 10'd1 == groups;
  assign fifo_pop[1]    = take_root;
  assign fifo_pop[0]    = 1'b0;

  // Node output FIFOs
  for (genvar node = 1; node < WAYS; node++) begin : g_node
    logic [64:0] entry [NODE_DEPTH];
    logic        gated_clock;
    logic [2:0]  after_pop;

    assign fifo_front[node] = entry[0];
    assign after_pop        = fifo_count[node] - 3'(fifo_pop[node]);

    mcd_clock_gate u_gate (
      .clk         (clk),
      .enable      (node_push[node] | fifo_pop[node]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (fifo_pop[node]) begin
        entry[0] <= entry[1];
      end
      if (node_push[node]) begin
        entry[after_pop[0]] <= node_item[node];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        fifo_count[node] <= 3'd0;
      end else begin
        fifo_count[node] <= after_pop + 3'(node_push[node]);
      end
    end
  end

  assign fifo_front[0] = 65'd0;
  assign fifo_count[0] = 3'd0;

  // Leaf FIFOs, filled from the read pipeline
  for (genvar leaf = 0; leaf < WAYS; leaf++) begin : g_leaf
    localparam int INDEX = WAYS + leaf;
    logic [64:0] entry [LEAF_DEPTH];
    logic [64:0] first_item;
    logic [64:0] second_item;
    logic [1:0]  pushes;
    logic        gated_clock;
    logic [2:0]  after_pop;
    logic        own;
    logic        pair_left;
    logic [63:0] lane_data;

    assign fifo_front[INDEX] = entry[0];
    assign after_pop = fifo_count[INDEX] - 3'(fifo_pop[INDEX]);
    assign own       = fetch_leaf == WAY_BITS'(leaf);
    assign pair_left = fetch_leaf == WAY_BITS'(leaf & ~1);
    assign lane_data = (leaf % 2 == 0) ? sort_read_data[63:0] : sort_read_data[127:64];

    always_comb begin
      pushes      = 2'd0;
      first_item  = {1'b1, 64'd0};
      second_item = {1'b1, 64'd0};
      if (fetch_valid) begin
        case (fetch_kind)
          ORDER_FIRST: begin
            if (pair_left) begin
              pushes     = 2'd2;
              first_item = {1'b0, lane_data};
            end
          end
          ORDER_ENDS: begin
            if (pair_left) begin
              pushes = 2'd1;
            end
          end
          ORDER_PAIR: begin
            if (own) begin
              pushes      = 2'd2;
              first_item  = {1'b0, sort_read_data[63:0]};
              second_item = {1'b0, sort_read_data[127:64]};
            end
          end
          default: begin
            if (own) begin
              pushes = 2'd1;
            end
          end
        endcase
      end
    end

    mcd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pushes != 2'd0) | fifo_pop[INDEX]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      for (int position = 0; position < LEAF_DEPTH; position++) begin
        logic [64:0] value;
        value = entry[position];
        if (fifo_pop[INDEX]) begin
          value = (position + 1 < LEAF_DEPTH) ? entry[position + 1] : entry[position];
        end
        if (pushes != 2'd0 && 3'(position) == after_pop) begin
          value = first_item;
        end
        if (pushes == 2'd2 && 3'(position) == after_pop + 3'd1) begin
          value = second_item;
        end
        entry[position] <= value;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        fifo_count[INDEX] <= 3'd0;
      end else begin
        fifo_count[INDEX] <= after_pop + 3'(pushes);
      end
    end
  end

  // Schedule one pair read or end-of-run token a cycle
  logic [9:0]  first_index;
  logic [7:0]  first_pair;
  logic        first_both_free;
  logic        group_done;
  logic        order_valid;
  logic [1:0]  order_kind;
  logic [7:0]  order_pair;
  logic [WAY_BITS-1:0] order_leaf;
  logic [WAY_BITS-1:0] chosen_leaf;
  logic        chosen_found;
  logic [WAY_BITS-1:0] left_leaf;

  assign first_index     = 10'(group * 10'(WAYS / 2)) + 10'(slot);
  assign first_pair      = first_index[7:0];
  assign left_leaf       = {slot, 1'b0};
  assign first_both_free = credit[left_leaf] >= 3'd2
                           && credit[left_leaf + 1'b1] >= 3'd2;
  assign group_done      = &end_sent;

  // Pick the lowest leaf that still owes its run and has room for a pair
  logic [WAYS-1:0] eligible;
  logic [WAYS-1:0] chosen;
  logic [WAYS-1:0] has_heads;
  logic [WAYS-1:0] take_pair;
  logic [WAYS-1:0] take_end;
  logic            later_pass;

  for (genvar leaf = 0; leaf < WAYS; leaf++) begin : g_choose
    assign eligible[leaf]  = !end_sent[leaf] && credit[leaf] >= 3'd2;
    assign has_heads[leaf] = read_pointer[leaf] < read_end[leaf];
  end

  assign chosen       = eligible & ~(eligible - 1'b1);
  assign chosen_found = eligible != '0;
  assign later_pass   = state == PASS && group < groups && level != 4'd0 && !group_done;
  assign take_pair    = later_pass ? (chosen & has_heads) : '0;
  assign take_end     = later_pass ? (chosen & ~has_heads) : '0;

  always_comb begin
    chosen_leaf = '0;
    for (int leaf = 0; leaf < WAYS; leaf++) begin
      if (chosen[leaf]) begin
        chosen_leaf = WAY_BITS'(leaf);
      end
    end
  end

  always_comb begin
    order_valid = 1'b0;
    order_kind  = ORDER_END;
    order_pair  = 8'd0;
    order_leaf  = chosen_leaf;
    if (state == PASS && group < groups) begin
      if (level == 4'd0) begin
        if (first_both_free) begin
          order_valid = 1'b1;
          order_leaf  = left_leaf;
          order_pair  = first_pair;
          order_kind  = ({first_index, 1'b0} < {1'b0, heads}) ? ORDER_FIRST : ORDER_ENDS;
        end
      end else if (!group_done && chosen_found) begin
        order_valid = 1'b1;
        order_kind  = (take_pair != '0) ? ORDER_PAIR : ORDER_END;
        for (int leaf = 0; leaf < WAYS; leaf++) begin
          if (take_pair[leaf]) begin
            order_pair = read_pointer[leaf][8:1];
          end
        end
      end
    end
  end

  // Parameters of the pass that starts this cycle
  logic [3:0]  start_level;
  logic [9:0]  start_groups;
  logic        start_final;
  logic [9:0]  start_heads;

  assign start_level = (state == GAP) ? level + 4'd1 : 4'd0;
  assign start_heads = queue_heads[0];

  // Count the groups of each possible pass with fixed shifts, then pick one
  always_comb begin
    start_groups = 10'd0;
    start_final  = 1'b0;
    for (int pass_level = 0; pass_level < PASS_LEVELS; pass_level++) begin
      if (start_level == 4'(pass_level)) begin
        start_groups = 10'(start_heads >> (WAY_BITS * (pass_level + 1)))
                       + 10'((start_heads & 10'((1 << (WAY_BITS * (pass_level + 1))) - 1)) != 10'd0);
        start_final  = (32'(start_heads) <= (1 << (WAY_BITS * (pass_level + 1))));
      end
    end
  end

  logic start_pass;
  assign start_pass = !finished_batch && !pass_done
                      && (state == GAP || (state == IDLE && queue_count != 2'd0));

  // Run bounds of each leaf for the next group, kept unclamped and one group span ahead
  logic [13:0] run_first [WAYS];
  logic [13:0] run_last [WAYS];
  logic [13:0] start_first [WAYS];
  logic [13:0] start_last [WAYS];
  logic [13:0] group_span;
  logic [13:0] start_span;
  logic [4:0]  run_shift;
  logic [4:0]  start_run_shift;

  assign run_shift       = 5'(32'(level) * WAY_BITS);
  assign start_run_shift = 5'(32'(start_level) * WAY_BITS);
  assign group_span      = 14'd1 << (run_shift + 5'(WAY_BITS));
  assign start_span      = 14'd1 << (start_run_shift + 5'(WAY_BITS));

  for (genvar leaf = 0; leaf < WAYS; leaf++) begin : g_bounds
    assign start_first[leaf] = 14'(leaf) << start_run_shift;
    assign start_last[leaf]  = 14'(leaf + 1) << start_run_shift;
  end

  // Sequencer, scheduler and writer registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      source         <= 1'b0;
      level          <= 4'd0;
      final_pass     <= 1'b0;
      groups         <= 10'd0;
      group          <= 10'd0;
      slot           <= '0;
      ends_seen      <= 10'd0;
      end_sent       <= '1;
      queue_count    <= 2'd0;
      issue_valid    <= 1'b0;
      fetch_valid    <= 1'b0;
      held_valid     <= 1'b0;
      write_pointer  <= 8'd0;
      sort_write_enable <= 1'b0;
      head_valid     <= 1'b0;
      head_batch_end <= 1'b0;
      side_free      <= 2'b11;
      for (int leaf = 0; leaf < WAYS; leaf++) begin
        credit[leaf]       <= 3'(LEAF_DEPTH);
        read_pointer[leaf] <= 10'd0;
        read_end[leaf]     <= 10'd0;
        run_first[leaf]    <= 14'd0;
        run_last[leaf]     <= 14'd0;
      end
    end else begin
      logic [1:0] count_left;
      count_left = queue_count;

      // Free sides as seen at the start of the cycle
      if (queue_count == 2'd0) begin
        side_free <= 2'b11;
      end else if (queue_count == 2'd1 && (state == PASS || state == GAP) && final_pass) begin
        side_free <= source ? 2'b01 : 2'b10;
      end else begin
        side_free <= 2'b00;
      end

      // Root to the head register or the pair writer
      sort_write_enable <= 1'b0;
      if (head_valid && head_ready) begin
        head_valid <= 1'b0;
      end
      if (take_root) begin
        if (final_pass) begin
          head_valid     <= 1'b1;
          head_batch_end <= root_end;
        end else if (root_end) begin
          ends_seen <= ends_seen + 10'd1;
        end else if (!held_valid) begin
          held_valid <= 1'b1;
        end else begin
          sort_write_enable <= 1'b1;
          write_pointer     <= write_pointer + 8'd1;
          held_valid        <= 1'b0;
        end
      end

      // Leaf credits: taken at issue, returned at each pop
      for (int leaf = 0; leaf < WAYS; leaf++) begin
        logic [2:0] taken;
        taken = 3'd0;
        if (order_valid) begin
          if (order_kind == ORDER_FIRST && (leaf >> 1) == int'(slot)) begin
            taken = 3'd2;
          end else if (order_kind == ORDER_ENDS && (leaf >> 1) == int'(slot)) begin
            taken = 3'd1;
          end else if (take_pair[leaf]) begin
            taken = 3'd2;
          end else if (take_end[leaf]) begin
            taken = 3'd1;
          end
        end
        credit[leaf] <= credit[leaf] - taken + 3'(fifo_pop[WAYS + leaf]);
      end

      // Scheduler position
      if (state == PASS && group < groups) begin
        if (level == 4'd0) begin
          if (order_valid) begin
            slot <= slot + 1'b1;
            if (slot == '1) begin
              group <= group + 10'd1;
            end
          end
        end else if (group_done) begin
          group <= group + 10'd1;
          if (group + 10'd1 < groups) begin
            for (int leaf = 0; leaf < WAYS; leaf++) begin
              run_first[leaf]    <= run_first[leaf] + group_span;
              run_last[leaf]     <= run_last[leaf] + group_span;
              read_pointer[leaf] <= (run_first[leaf] > 14'(heads)) ? heads : run_first[leaf][9:0];
              read_end[leaf]     <= (run_last[leaf] > 14'(heads)) ? heads : run_last[leaf][9:0];
            end
            end_sent <= '0;
          end
        end else begin
          for (int leaf = 0; leaf < WAYS; leaf++) begin
            if (take_pair[leaf]) begin
              read_pointer[leaf] <= read_pointer[leaf] + 10'd2;
            end
            if (take_end[leaf]) begin
              end_sent[leaf] <= 1'b1;
            end
          end
        end
      end

      // Read pipeline
      issue_valid <= order_valid;
      fetch_valid <= issue_valid;

      // Pass and batch sequencing
      if (finished_batch) begin
        state      <= IDLE;
        count_left = count_left - 2'd1;
      end else if (pass_done) begin
        state <= GAP;
      end else if (start_pass) begin
        state         <= PASS;
        level         <= start_level;
        final_pass    <= start_final;
        groups        <= start_groups;
        group         <= 10'd0;
        slot          <= '0;
        ends_seen     <= 10'd0;
        write_pointer <= 8'd0;
        end_sent      <= '0;
        source        <= (state == GAP) ? ~source : queue_side[0];
        for (int leaf = 0; leaf < WAYS; leaf++) begin
          run_first[leaf]    <= start_first[leaf] + start_span;
          run_last[leaf]     <= start_last[leaf] + start_span;
          read_pointer[leaf] <= (start_first[leaf] > 14'(start_heads)) ? start_heads
                                                                        : start_first[leaf][9:0];
          read_end[leaf]     <= (start_last[leaf] > 14'(start_heads)) ? start_heads
                                                                       : start_last[leaf][9:0];
        end
      end
      if (batch_close_valid) begin
        count_left = count_left + 2'd1;
      end
      queue_count <= count_left;
    end
  end

  // Data registers of the queue, the read pipeline and the outputs
  always_ff @(posedge clk) begin
    if (finished_batch) begin
      queue_side[0]   <= queue_side[1];
      queue_heads[0]  <= queue_heads[1];
      queue_number[0] <= queue_number[1];
    end
    if (batch_close_valid) begin
      queue_side[(queue_count - 2'(finished_batch)) == 2'd0 ? 0 : 1]   <= batch_close_side;
      queue_heads[(queue_count - 2'(finished_batch)) == 2'd0 ? 0 : 1]  <= batch_close_heads;
      queue_number[(queue_count - 2'(finished_batch)) == 2'd0 ? 0 : 1] <= batch_close_number;
    end
    if (order_valid) begin
      issue_kind <= order_kind;
      issue_pair <= order_pair;
      issue_leaf <= order_leaf;
    end
    if (issue_valid) begin
      fetch_kind <= issue_kind;
      fetch_leaf <= issue_leaf;
    end
    if (take_root && final_pass) begin
      head_data <= root_end ? {56'd0, queue_number[0]} : fifo_front[1][63:0];
    end
    if (take_root && !final_pass && !root_end) begin
      if (!held_valid) begin
        held <= fifo_front[1][63:0];
      end else begin
        sort_write_side    <= ~source;
        sort_write_address <= write_pointer;
        sort_write_data    <= {fifo_front[1][63:0], held};
      end
    end
  end

endmodule
