// Polygon ingest and chain splitter
module mcd_ingest (
  input  logic         clk,
  input  logic         reset,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,

  input  logic [10:0]  ctrl_vlimit,
  input  logic [15:0]  ctrl_timeout,
  input  logic         cmd_flush,
  input  logic [1:0]   side_free,
  input  logic         batch_done,

  output logic [1:0]   store_write_enable,
  output logic [9:0]   store_write_address,
  output logic [127:0] store_write_data,

  output logic         head_write_enable,
  output logic         head_write_side,
  output logic [7:0]   head_write_address,
  output logic [127:0] head_write_data,

  output logic         batch_close_valid,
  output logic         batch_close_side,
  output logic [9:0]   batch_close_heads,
  output logic [7:0]   batch_close_number,

  output logic         event_polygon,
  output logic [10:0]  event_vertices,
  output logic         event_batch,
  output logic         event_count_error,
  output logic         event_frame_error,
  output logic         event_heads_error,
  output logic         ingest_busy
);

  localparam logic [1:0] RAW_VERTICAL = 2'd0;
  localparam logic [1:0] RAW_RIGHT    = 2'd1;
  localparam logic [1:0] RAW_LEFT     = 2'd2;

  localparam logic [1:0] RIGHT   = 2'd0;
  localparam logic [1:0] LEFT    = 2'd1;
  localparam logic [1:0] MINIMUM = 2'd2;
  localparam logic [1:0] MAXIMUM = 2'd3;

  localparam logic [1:0] ACCEPT      = 2'd0;
  localparam logic [1:0] COUNT_ERROR = 2'd1;
  localparam logic [1:0] FRAME_ERROR = 2'd2;
  localparam logic [1:0] DRAIN       = 2'd3;

  localparam logic [1:0] CLOSE_SETTLE = 2'd2;

  function automatic logic [1:0] raw_direction(input logic [19:0] from_x, input logic [19:0] to_x);
    if (to_x > from_x) begin
      return RAW_RIGHT;
    end
    if (to_x < from_x) begin
      return RAW_LEFT;
    end
    return RAW_VERTICAL;
  endfunction

  function automatic logic [1:0] resolve(input logic [1:0] prior_raw, input logic [1:0] edge_raw,
                                         input logic [1:0] next_raw);
    if (edge_raw == RAW_RIGHT) begin
      return RIGHT;
    end
    if (edge_raw == RAW_LEFT) begin
      return LEFT;
    end
    if (prior_raw == RAW_RIGHT && next_raw == RAW_RIGHT) begin
      return RIGHT;
    end
    if (prior_raw == RAW_LEFT && next_raw == RAW_LEFT) begin
      return LEFT;
    end
    if (prior_raw == RAW_LEFT && next_raw == RAW_RIGHT) begin
      return MINIMUM;
    end
    return MAXIMUM;
  endfunction

  // Input buffer and port registers
  logic [92:0] buffer_data [2];
  logic [1:0]  buffer_count;
  logic        vtx_ready_q;
  logic        vtx_valid_seen;
  logic        input_mid;
  logic        accept;
  logic        pop;
  logic [1:0]  buffer_after_pop;
  logic [1:0]  buffer_count_next;

  // Framing at the buffer output
  logic        expect_first;
  logic [9:0]  frame_index;
  logic [10:0] frame_count;
  logic        frame_drain;
  logic [92:0] head_beat;
  logic [10:0] beat_count;
  logic [9:0]  beat_index;
  logic [9:0]  final_index;
  logic [1:0]  beat_kind;

  // Stage 1
  logic        s1_valid;
  logic [81:0] s1_beat;
  logic [1:0]  s1_kind;
  logic [9:0]  s1_index;
  logic [10:0] s1_count;
  logic        s1_moves;
  logic [19:0] previous_x1;
  logic [19:0] first_x0;
  logic        odd_last;
  logic        even_last;
  logic [1:0]  s1_ra;
  logic [1:0]  s1_rb;
  logic [1:0]  s1_rc;

  // Stage 2
  logic        s2_valid;
  logic [81:0] s2_beat;
  logic [1:0]  s2_kind;
  logic [9:0]  s2_index;
  logic [10:0] s2_count;
  logic [1:0]  s2_ra;
  logic [1:0]  s2_rb;
  logic [1:0]  s2_rc;
  logic [1:0]  phase;
  logic        s2_last;
  logic        s2_batch_end;
  logic [39:0] s2_vertex0;
  logic [39:0] s2_vertex1;

  // Previous beat and resolved edges
  logic [39:0] prior_vertex0;
  logic [39:0] prior_vertex1;
  logic [9:0]  prior_address;
  logic [1:0]  prior_ra;
  logic [1:0]  prior_rb;
  logic [1:0]  prior_edge;
  logic [1:0]  last_edge;

  // Polygon in flight
  logic [9:0]  poly_base;
  logic [9:0]  poly_last;
  logic [7:0]  poly_tag;
  logic [10:0] poly_count;
  logic [7:0]  poly_head_base;
  logic [9:0]  poly_pairs;
  logic        poly_alone;
  logic [39:0] first_vertex0;
  logic [39:0] first_vertex1;
  logic [39:0] first_vertex2;
  logic [1:0]  r0;
  logic [1:0]  r1;
  logic [1:0]  edge1;

  // Open batch
  logic        batch_open;
  logic [9:0]  batch_first;
  logic [10:0] batch_vertices;
  logic [9:0]  batch_heads;
  logic [8:0]  batch_tag;
  logic [10:0] batch_vlimit;
  logic [15:0] batch_timeout;
  logic        batch_side;
  logic [1:0]  batch_halves;
  logic [7:0]  batch_number;
  logic        close_request;
  logic        flush_pending;
  logic [2:0]  undecided;
  logic [3:0]  flush_after;
  logic [1:0]  settle;
  logic [15:0] idle_cycles;

  // Halves
  logic        next_half;
  logic [1:0]  half_owned;
  logic [1:0]  done_halves [2];
  logic [1:0]  done_count;

  assign vtx_ready = vtx_ready_q;
  assign accept    = vtx_valid & vtx_ready_q;

  // Frame the beat at the buffer output
  assign head_beat   = buffer_data[0];
  assign beat_count  = expect_first ? head_beat[90:80] : frame_count;
  assign beat_index  = expect_first ? 10'd0 : frame_index + 10'd1;
  assign final_index = 10'(({1'b0, beat_count} + 12'd1) >> 1) - 10'd1;

  always_comb begin
    if (!expect_first && frame_drain) begin
      beat_kind = DRAIN;
    end else if (expect_first && (beat_count < 11'd3 || beat_count > 11'd1024)) begin
      beat_kind = COUNT_ERROR;
    end else if (head_beat[91] != (beat_index == final_index)) begin
      beat_kind = FRAME_ERROR;
    end else begin
      beat_kind = ACCEPT;
    end
  end

  // Find the raw directions of the edges that the stage 1 beat completes
  assign odd_last  = s1_beat[80] & s1_count[0];
  assign even_last = s1_beat[80] & ~s1_count[0];
  assign s1_ra     = raw_direction(previous_x1, s1_beat[19:0]);
  assign s1_rb     = raw_direction(s1_beat[19:0], odd_last ? first_x0 : s1_beat[59:40]);
  assign s1_rc     = even_last ? raw_direction(s1_beat[59:40], first_x0) : RAW_VERTICAL;

  assign s2_last      = s2_beat[80];
  assign s2_batch_end = s2_beat[81];
  assign s2_vertex0   = s2_beat[39:0];
  assign s2_vertex1   = s2_beat[79:40];

  // Stage 2 decisions
  logic        s2_leaves;
  logic        admit;
  logic        open_batch;
  logic        claim_other;
  logic        refuse;
  logic        commit;
  logic        heads_error;
  logic        polygon_end;
  logic        drained_end;
  logic [10:0] vlimit_room;
  logic [10:0] half_room;
  logic [9:0]  heads_room;
  logic        start_half;
  logic [1:0]  open_halves;

  // Emission of one or two vertices
  logic        emit;
  logic        emit_two;
  logic [9:0]  address_here;
  logic [9:0]  address_back;
  logic [9:0]  address_plus1;
  logic [9:0]  address_plus2;
  logic [9:0]  address_plus3;
  logic [39:0] lane_vertex0;
  logic [39:0] lane_vertex1;
  logic [39:0] follower;
  logic [1:0]  edge_in;
  logic [1:0]  edge_mid;
  logic [1:0]  edge_out;
  logic [1:0]  edge_even;
  logic [1:0]  edge_odd;
  logic [1:0]  edge0;
  logic [1:0]  closing_raw;

  always_comb begin
    edge_even   = resolve(prior_ra, prior_rb, s2_ra);
    edge_odd    = resolve(prior_rb, s2_ra, s2_rb);
    closing_raw = poly_count[0] ? s2_rb : s2_rc;
    edge0       = resolve(closing_raw, r0, r1);

    emit          = 1'b0;
    emit_two      = 1'b1;
    address_here  = prior_address;
    address_back  = prior_address - 10'd1;
    address_plus1 = prior_address + 10'd1;
    address_plus2 = prior_address + 10'd2;
    address_plus3 = prior_address + 10'd3;
    lane_vertex0  = prior_vertex0;
    lane_vertex1  = prior_vertex1;
    follower      = s2_vertex0;
    edge_in       = prior_edge;
    edge_mid      = edge_even;
    edge_out      = edge_odd;

    if (s2_valid && s2_kind == ACCEPT) begin
      if (phase == 2'd0 && s2_index >= 10'd2) begin
        emit = 1'b1;
        if (s2_last && poly_count[0]) begin
          address_plus3 = poly_base;
        end
      end else if (phase == 2'd1 && poly_count[0]) begin
        emit          = 1'b1;
        emit_two      = 1'b0;
        address_plus1 = poly_base;
        address_plus2 = poly_base + 10'd1;
        address_plus3 = poly_base + 10'd2;
        lane_vertex0  = s2_vertex0;
        follower      = first_vertex0;
        edge_mid      = resolve(s2_ra, s2_rb, r0);
      end else if (phase == 2'd1) begin
        emit          = 1'b1;
        address_plus2 = poly_base;
        address_plus3 = poly_base + 10'd1;
        lane_vertex0  = s2_vertex0;
        lane_vertex1  = s2_vertex1;
        follower      = first_vertex0;
        edge_mid      = resolve(s2_ra, s2_rb, s2_rc);
        edge_out      = resolve(s2_rb, s2_rc, r0);
      end else if (phase == 2'd2) begin
        emit          = 1'b1;
        address_here  = poly_base;
        address_back  = poly_last;
        address_plus1 = poly_base + 10'd1;
        address_plus2 = poly_base + 10'd2;
        address_plus3 = (poly_count == 11'd3) ? poly_base : poly_base + 10'd3;
        lane_vertex0  = first_vertex0;
        lane_vertex1  = first_vertex1;
        follower      = first_vertex2;
        edge_in       = last_edge;
        edge_mid      = edge0;
        edge_out      = edge1;
      end
    end
  end

  // Classify the emitted vertices into records and at most one head pair
  logic [63:0]  record0;
  logic [63:0]  record1;
  logic         pair_found;
  logic [127:0] pair_data;

  always_comb begin
    logic [9:0] link0;
    logic [9:0] link1;
    logic       end0;
    logic       end1;

    link0 = 10'd0;
    end0  = 1'b0;
    if (edge_in == RIGHT && edge_mid == RIGHT) begin
      link0 = address_plus1;
    end else if (edge_in == LEFT && edge_mid == LEFT) begin
      link0 = address_back;
    end else if ((edge_in == RIGHT && (edge_mid == LEFT || edge_mid == MAXIMUM))
                 || (edge_in == MAXIMUM && edge_mid == LEFT)) begin
      end0 = 1'b1;
    end

    link1 = 10'd0;
    end1  = 1'b0;
    if (edge_mid == RIGHT && edge_out == RIGHT) begin
      link1 = address_plus2;
    end else if (edge_mid == LEFT && edge_out == LEFT) begin
      link1 = address_here;
    end else if ((edge_mid == RIGHT && (edge_out == LEFT || edge_out == MAXIMUM))
                 || (edge_mid == MAXIMUM && edge_out == LEFT)) begin
      end1 = 1'b1;
    end

    record0 = {13'd0, end0, link0, lane_vertex0};
    record1 = {13'd0, end1, link1, lane_vertex1};

    pair_found = 1'b0;
    pair_data  = 128'd0;
    if (edge_in == LEFT && edge_mid == RIGHT) begin
      pair_found = 1'b1;
      pair_data  = {poly_tag, lane_vertex0[19:0], lane_vertex0[39:20], address_plus1, 6'd0,
                    poly_tag, lane_vertex0[19:0], lane_vertex0[39:20], address_back, 6'd0};
    end else if (edge_in == LEFT && edge_mid == MINIMUM) begin
      pair_found = 1'b1;
      if (emit_two) begin
        pair_data = {poly_tag, lane_vertex1[19:0], lane_vertex1[39:20], address_plus2, 6'd0,
                     poly_tag, lane_vertex0[19:0], lane_vertex0[39:20], address_back, 6'd0};
      end else begin
        pair_data = {poly_tag, follower[19:0], follower[39:20], address_plus2, 6'd0,
                     poly_tag, lane_vertex0[19:0], lane_vertex0[39:20], address_back, 6'd0};
      end
    end else if (emit_two && edge_mid == LEFT && edge_out == RIGHT) begin
      pair_found = 1'b1;
      pair_data  = {poly_tag, lane_vertex1[19:0], lane_vertex1[39:20], address_plus2, 6'd0,
                    poly_tag, lane_vertex1[19:0], lane_vertex1[39:20], address_here, 6'd0};
    end else if (emit_two && edge_mid == LEFT && edge_out == MINIMUM) begin
      pair_found = 1'b1;
      pair_data  = {poly_tag, follower[19:0], follower[39:20], address_plus3, 6'd0,
                    poly_tag, lane_vertex1[19:0], lane_vertex1[39:20], address_here, 6'd0};
    end
    pair_found = pair_found & emit;
  end

  // Admission, commit and stage 2 hand-off
  assign start_half     = batch_first[9];
  assign open_halves    = (s2_count > 11'd512) ? 2'b11 : (next_half ? 2'b10 : 2'b01);

  always_comb begin
    s2_leaves   = 1'b0;
    admit       = 1'b0;
    open_batch  = 1'b0;
    claim_other = 1'b0;
    refuse      = 1'b0;
    commit      = 1'b0;
    heads_error = 1'b0;
    polygon_end = 1'b0;
    drained_end = 1'b0;

    if (s2_valid && phase == 2'd0 && s2_kind != ACCEPT) begin
      s2_leaves   = 1'b1;
      polygon_end = (s2_kind == FRAME_ERROR) && (s2_index != 10'd0);
      drained_end = s2_last && s2_batch_end && batch_open;
    end else if (s2_valid && phase == 2'd0 && s2_index == 10'd0) begin
      if (close_request) begin
        admit = 1'b0;
      end else if (batch_open) begin
        if (s2_count > vlimit_room || s2_count > {1'b0, heads_room} || flush_pending) begin
          refuse = 1'b1;
        end else if (s2_count > half_room && !batch_halves[~start_half]) begin
          if (!half_owned[~start_half]) begin
            admit       = 1'b1;
            claim_other = 1'b1;
          end
        end else begin
          admit = 1'b1;
        end
      end else if (settle == 2'd0 && side_free != 2'b00 && (half_owned & open_halves) == 2'b00) begin
        admit      = 1'b1;
        open_batch = 1'b1;
      end
      s2_leaves = admit;
    end else if (s2_valid && phase == 2'd0) begin
      s2_leaves = !s2_last;
    end else if (s2_valid && phase == 2'd2) begin
      s2_leaves   = 1'b1;
      commit      = 1'b1;
      heads_error = (poly_pairs + 10'(pair_found)) > 10'd256;
      polygon_end = 1'b1;
    end
  end

  // Batch close and idle timeout conditions
  logic quiet;
  logic write_busy;
  logic do_close;
  logic batch_empty;
  logic close_last_half;

  assign quiet = batch_open && !close_request && buffer_count == 2'd0 && !s1_valid && !s2_valid
                 && !input_mid && !vtx_valid_seen;
  assign write_busy  = (store_write_enable != 2'd0) || head_write_enable;
  assign do_close    = close_request && batch_open && !write_busy && phase == 2'd0;
  assign batch_empty = batch_tag == 9'd0;
  assign close_last_half = 1'((batch_first + batch_vertices[9:0] - 10'd1) >> 9);

  // Place a flush behind the last polygon taken at the port
  // A polygon counts from its first beat at the port until stage 2 admits or rejects it. The
  // input buffer and the two stages hold at most four beats, so at most four polygons wait,
  // and bit k of flush_after marks a flush that follows the k-th oldest of them.
  logic       first_taken;
  logic       first_decided;
  logic [2:0] undecided_next;
  logic       flush_now;
  logic [3:0] flush_after_next;

  assign first_taken    = accept && !input_mid;
  assign first_decided  = s2_valid && phase == 2'd0 && s2_index == 10'd0 && s2_leaves;
  assign undecided_next = undecided - 3'(first_decided) + 3'(first_taken);
  assign flush_now      = (first_decided && flush_after[0]) || (cmd_flush && undecided_next == 3'd0);

  always_comb begin
    flush_after_next = first_decided ? {1'b0, flush_after[3:1]} : flush_after;
    if (cmd_flush && undecided_next != 3'd0) begin
      flush_after_next[2'(undecided_next - 3'd1)] = 1'b1;
    end
  end

  assign s1_moves         = s1_valid && (s2_leaves || !s2_valid);
  assign pop              = buffer_count != 2'd0 && (!s1_valid || s1_moves);
  assign buffer_after_pop = buffer_count - 2'(pop);
  assign buffer_count_next = buffer_after_pop + 2'(accept);

  // Input buffer and framing registers
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count   <= 2'd0;
      vtx_ready_q    <= 1'b1;
      vtx_valid_seen <= 1'b0;
      input_mid      <= 1'b0;
      expect_first   <= 1'b1;
      frame_index    <= 10'd0;
      frame_count    <= 11'd0;
      frame_drain    <= 1'b0;
    end else begin
      buffer_count   <= buffer_count_next;
      vtx_ready_q    <= buffer_count_next < 2'd2;
      vtx_valid_seen <= vtx_valid;
      if (accept) begin
        input_mid <= ~vtx_data[91];
      end
      if (pop) begin
        expect_first <= head_beat[91];
        frame_index  <= beat_index;
        frame_count  <= beat_count;
        frame_drain  <= beat_kind != ACCEPT && !head_beat[91];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer_data[0] <= buffer_data[1];
    end
    if (accept) begin
      buffer_data[buffer_after_pop[0]] <= vtx_data[92:0];
    end
  end

  // Stage 1 and stage 2 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      previous_x1 <= 20'd0;
      first_x0    <= 20'd0;
    end else begin
      if (s2_leaves || !s2_valid) begin
        s2_valid <= s1_valid;
      end
      if (s1_moves) begin
        previous_x1 <= s1_beat[59:40];
        if (s1_index == 10'd0) begin
          first_x0 <= s1_beat[19:0];
        end
      end
      if (pop) begin
        s1_valid <= 1'b1;
      end else if (s1_moves) begin
        s1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      s1_beat  <= {head_beat[92:91], head_beat[79:0]};
      s1_kind  <= beat_kind;
      s1_index <= beat_index;
      s1_count <= beat_count;
    end
    if (s1_moves) begin
      s2_beat  <= s1_beat;
      s2_kind  <= s1_kind;
      s2_index <= s1_index;
      s2_count <= s1_count;
      s2_ra    <= s1_ra;
      s2_rb    <= s1_rb;
      s2_rc    <= s1_rc;
    end
  end

  // Polygon state in stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      phase         <= 2'd0;
      poly_pairs    <= 10'd0;
      prior_edge    <= RIGHT;
      last_edge     <= RIGHT;
      prior_ra      <= RAW_VERTICAL;
      prior_rb      <= RAW_VERTICAL;
      prior_address <= 10'd0;
      prior_vertex0 <= 40'd0;
      prior_vertex1 <= 40'd0;
    end else begin
      if (pair_found) begin
        poly_pairs <= poly_pairs + 10'd1;
      end
      if (admit) begin
        poly_pairs    <= 10'd0;
        prior_address <= !batch_open ? {next_half, 9'd0} : batch_first + batch_vertices[9:0];
      end
      if (s2_valid && s2_kind == ACCEPT && phase == 2'd0 && s2_index != 10'd0) begin
        prior_vertex0 <= s2_vertex0;
        prior_vertex1 <= s2_vertex1;
        prior_ra      <= s2_ra;
        prior_rb      <= s2_rb;
        prior_edge    <= (s2_index == 10'd1) ? resolve(r0, s2_ra, s2_rb) : edge_odd;
        prior_address <= prior_address + 10'd2;
        if (s2_last) begin
          phase <= 2'd1;
        end
      end
      if (s2_valid && phase == 2'd1) begin
        phase     <= 2'd2;
        last_edge <= edge_mid;
        if (!poly_count[0]) begin
          last_edge <= edge_out;
        end
      end
      if (commit) begin
        phase <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      poly_base      <= !batch_open ? {next_half, 9'd0} : batch_first + batch_vertices[9:0];
      poly_last      <= (!batch_open ? {next_half, 9'd0} : batch_first + batch_vertices[9:0])
                        + s2_count[9:0] - 10'd1;
      poly_tag       <= !batch_open ? 8'd0 : batch_tag[7:0];
      poly_count     <= s2_count;
      poly_head_base <= !batch_open ? 8'd0 : batch_heads[8:1];
      poly_alone     <= !batch_open ? (s2_count > ctrl_vlimit || s2_count > 11'd512)
                                   : (batch_vertices == 11'd0
                                      && (s2_count > batch_vlimit || s2_count > 11'd512));
      first_vertex0  <= s2_vertex0;
      first_vertex1  <= s2_vertex1;
      r0             <= s2_rb;
    end
    if (s2_valid && s2_kind == ACCEPT && phase == 2'd0 && s2_index == 10'd1) begin
      first_vertex2 <= s2_vertex0;
      r1            <= s2_ra;
      edge1         <= resolve(r0, s2_ra, s2_rb);
    end
  end

  // Batch state
  always_ff @(posedge clk) begin
    if (reset) begin
      batch_open     <= 1'b0;
      batch_first    <= 10'd0;
      batch_vertices <= 11'd0;
      batch_heads    <= 10'd0;
      batch_tag      <= 9'd0;
      batch_vlimit   <= 11'd0;
      vlimit_room    <= 11'd0;
      half_room      <= 11'd0;
      heads_room     <= 10'd0;
      batch_timeout  <= 16'd0;
      batch_side     <= 1'b0;
      batch_halves   <= 2'd0;
      batch_number   <= 8'd0;
      close_request  <= 1'b0;
      flush_pending  <= 1'b0;
      undecided      <= 3'd0;
      flush_after    <= 4'd0;
      settle         <= 2'd0;
      idle_cycles    <= 16'd0;
      next_half      <= 1'b0;
      half_owned     <= 2'd0;
      done_count     <= 2'd0;
      done_halves[0] <= 2'd0;
      done_halves[1] <= 2'd0;
    end else begin
      logic [1:0] owned;
      logic [1:0] done_left;
      owned     = half_owned;
      done_left = done_count;

      // Open, admit and commit
      if (open_batch) begin
        batch_open     <= 1'b1;
        batch_first    <= {next_half, 9'd0};
        batch_vertices <= 11'd0;
        batch_heads    <= 10'd0;
        batch_tag      <= 9'd0;
        batch_vlimit   <= ctrl_vlimit;
        vlimit_room    <= ctrl_vlimit;
        half_room      <= 11'd512;
        heads_room     <= 10'd512;
        batch_timeout  <= ctrl_timeout;
        batch_side     <= ~side_free[0];
        batch_halves   <= open_halves;
        owned          = owned | open_halves;
      end
      if (claim_other) begin
        batch_halves[~start_half] <= 1'b1;
        owned[~start_half] = 1'b1;
      end
      if (refuse) begin
        close_request <= 1'b1;
      end
      if (commit && !heads_error) begin
        batch_vertices <= batch_vertices + poly_count;
        batch_heads    <= batch_heads + {poly_pairs[8:0] + 9'(pair_found), 1'b0};
        batch_tag      <= batch_tag + 9'd1;
        vlimit_room    <= (poly_count > vlimit_room) ? 11'd0 : vlimit_room - poly_count;
        half_room      <= (poly_count > half_room) ? 11'd0 : half_room - poly_count;
        heads_room     <= heads_room - {poly_pairs[8:0] + 9'(pair_found), 1'b0};
      end
      if ((polygon_end && (poly_alone || (commit && s2_last && s2_batch_end))) || drained_end) begin
        close_request <= 1'b1;
      end

      // Flush and idle timeout
      if (quiet && flush_pending) begin
        close_request <= 1'b1;
      end else if (quiet && batch_timeout != 16'd0) begin
        if (idle_cycles + 16'd1 >= batch_timeout) begin
          close_request <= 1'b1;
        end
        idle_cycles <= idle_cycles + 16'd1;
      end else begin
        idle_cycles <= 16'd0;
      end
      undecided   <= undecided_next;
      flush_after <= flush_after_next;
      if (flush_now && (batch_open || open_batch)) begin
        flush_pending <= 1'b1;
      end

      // Release the halves of a finished batch
      if (batch_done && done_count != 2'd0) begin
        owned            = owned & ~done_halves[0];
        done_halves[0]  <= done_halves[1];
        done_left        = done_left - 2'd1;
      end

      // Close the batch once its last writes have left
      settle <= (settle == 2'd0) ? 2'd0 : settle - 2'd1;
      if (do_close) begin
        batch_open    <= 1'b0;
        close_request <= 1'b0;
        flush_pending <= 1'b0;
        settle        <= CLOSE_SETTLE;
        idle_cycles   <= 16'd0;
        if (!batch_empty) begin
          batch_number           <= batch_number + 8'd1;
          done_halves[done_left[0]] <= batch_halves;
          done_left              = done_left + 2'd1;
          next_half              <= ~close_last_half;
        end else begin
          owned = owned & ~batch_halves;
        end
      end
      half_owned <= owned;
      done_count <= done_left;
    end
  end

  // Write, hand-over and counter registers
  always_ff @(posedge clk) begin
    if (reset) begin
      store_write_enable <= 2'd0;
      head_write_enable  <= 1'b0;
      batch_close_valid  <= 1'b0;
      event_polygon      <= 1'b0;
      event_vertices     <= 11'd0;
      event_batch        <= 1'b0;
      event_count_error  <= 1'b0;
      event_frame_error  <= 1'b0;
      event_heads_error  <= 1'b0;
      ingest_busy        <= 1'b0;
    end else begin
      store_write_enable <= emit ? {emit_two, 1'b1} : 2'd0;
      head_write_enable  <= pair_found;
      batch_close_valid  <= do_close && !batch_empty;
      event_polygon      <= commit && !heads_error;
      event_vertices     <= (commit && !heads_error) ? poly_count : 11'd0;
      event_batch        <= do_close && !batch_empty;
      event_count_error  <= s2_valid && phase == 2'd0 && s2_kind == COUNT_ERROR;
      event_frame_error  <= s2_valid && phase == 2'd0 && s2_kind == FRAME_ERROR;
      event_heads_error  <= commit && heads_error;
      ingest_busy        <= batch_open || buffer_count != 2'd0 || s1_valid || s2_valid
                            || input_mid || done_count != 2'd0 || close_request || write_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      store_write_address <= address_here;
      store_write_data    <= {emit_two ? record1 : 64'd0, record0};
    end
    if (pair_found) begin
      head_write_side    <= batch_side;
      head_write_address <= poly_head_base + poly_pairs[7:0];
      head_write_data    <= pair_data;
    end
    if (do_close) begin
      batch_close_side   <= batch_side;
      batch_close_heads  <= batch_heads;
      batch_close_number <= batch_number;
    end
  end

endmodule
