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

  // Compare every entry with the new key, x and y side by side to keep the path short
  logic [Depth+1:0] not_greater;

  always_comb begin
    not_greater = '0;
    for (int i = 0; i < Depth; i++) begin
      logic x_less;
      logic x_equal;
      logic y_not_greater;
      x_less = entry[i][19:0] < insert_entry[19:0];
      x_equal = entry[i][19:0] == insert_entry[19:0];
      y_not_greater = entry[i][39:20] <= insert_entry[39:20];
      not_greater[i] = valid[i] && (x_less || (x_equal && y_not_greater));
    end
  end

  // Drop the popped entries
  logic [44:0]      padded_entry [Depth+2];
  logic [Depth+1:0] padded_valid;
  logic [44:0]      kept_entry [Depth];
  logic [Depth:0]   kept_valid;
  logic [Depth:0]   kept_not_greater;

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      padded_entry[i] = entry[i];
    end
    padded_entry[Depth] = '0;
    padded_entry[Depth+1] = '0;
    padded_valid = {2'b00, valid};
    kept_valid = '0;
    kept_not_greater = '0;
    for (int i = 0; i < Depth; i++) begin
      case (pop_count)
        2'd1: begin
          kept_entry[i] = padded_entry[i + 1];
          kept_valid[i] = padded_valid[i + 1];
          kept_not_greater[i] = not_greater[i + 1];
        end
        2'd2: begin
          kept_entry[i] = padded_entry[i + 2];
          kept_valid[i] = padded_valid[i + 2];
          kept_not_greater[i] = not_greater[i + 2];
        end
        default: begin
          kept_entry[i] = padded_entry[i];
          kept_valid[i] = padded_valid[i];
          kept_not_greater[i] = not_greater[i];
        end
      endcase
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
