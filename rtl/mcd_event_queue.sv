// Event queue
module mcd_event_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  pop_count,
  input  logic        insert_enable,
  input  logic [44:0] insert_entry,
  output logic        head_valid,
  output logic [44:0] head_entry,
  output logic [4:0]  second_tag
);

  localparam int Depth = 32;

  // Entries are {tag, y, x}, sorted by x and then y from entry 0
  logic [44:0]      entry [Depth];
  logic [Depth-1:0] valid;

  function automatic logic [39:0] sort_key(input logic [39:0] value);
    return {value[19:0], value[39:20]};
  endfunction

  // Compare every entry with the new key
  logic [Depth+1:0] not_greater;

  always_comb begin
    not_greater = '0;
    for (int i = 0; i < Depth; i++) begin
      not_greater[i] = valid[i] && (sort_key(entry[i][39:0]) <= sort_key(insert_entry[39:0]));
    end
  end

  // Drop the popped entries
  logic [44:0]    kept_entry [Depth];
  logic [Depth:0] kept_valid;
  logic [Depth:0] kept_not_greater;

  always_comb begin
    kept_valid = '0;
    kept_not_greater = '0;
    for (int i = 0; i < Depth; i++) begin
      kept_entry[i] = entry[i];
      if (i + int'(pop_count) < Depth) begin
        kept_entry[i] = entry[i + int'(pop_count)];
        kept_valid[i] = valid[i + int'(pop_count)];
      end
      kept_not_greater[i] = not_greater[i + int'(pop_count)];
    end
  end

  // Insert behind every key that is not greater
  logic [44:0]      next_entry [Depth];
  logic [Depth-1:0] next_valid;
  logic [Depth-1:0] entry_enable;

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      next_entry[i] = kept_entry[i];
      next_valid[i] = kept_valid[i];
      if (insert_enable && !kept_not_greater[i]) begin
        if (i == 0 || kept_not_greater[i - 1]) begin
          next_entry[i] = insert_entry;
          next_valid[i] = 1'b1;
        end else begin
          next_entry[i] = kept_entry[i - 1];
          next_valid[i] = kept_valid[i - 1];
        end
      end
      entry_enable[i] = (pop_count != 2'd0) || (insert_enable && !kept_not_greater[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid <= '0;
    end else begin
      valid <= next_valid;
    end
  end

  // Gate each entry's clock
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic        gated_clock;
    logic [44:0] stored;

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

  assign head_valid = valid[0];
  assign head_entry = entry[0];
  assign second_tag = entry[1][44:40];

endmodule
