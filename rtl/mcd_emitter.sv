// Trapezoid emitter
module mcd_emitter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [19:0]  write_x_left,
  input  logic [19:0]  write_x_right,
  input  logic [79:0]  write_lower,
  input  logic [79:0]  write_upper,
  input  logic [7:0]   write_tag,
  input  logic [7:0]   write_batch,
  input  logic         write_abort,
  output logic         room,
  output logic         busy,
  output logic         trap_valid,
  input  logic         trap_ready,
  output logic [255:0] trap_data,
  output logic         event_trapezoid
);

  localparam int Depth = 4;
  localparam int BeatWidth = 217;

  // Assemble the beat
  logic [BeatWidth-1:0] write_beat;

  assign write_beat = {write_abort, write_batch, write_tag, write_upper, write_lower, write_x_right, write_x_left};

  // FIFO with one gated register per entry
  logic [BeatWidth-1:0] fifo [Depth];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic                 pop;
  logic                 out_valid;
  logic [BeatWidth-1:0] out_beat;
  logic                 skid_valid;
  logic [BeatWidth-1:0] skid_beat;
  logic                 load_out;

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic                 gated_clock;
    logic [BeatWidth-1:0] stored;

    mcd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= write_beat;
    end

    assign fifo[i] = stored;
  end

  // Pop only into an empty skid register, so that trap_ready steers the output stage alone
  assign pop = (count != 3'd0) && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, write_enable} - {2'd0, pop};
    end
  end

  // Output and skid registers
  assign load_out = !out_valid || trap_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      event_trapezoid <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_valid || pop;
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
      event_trapezoid <= out_valid && trap_ready && !out_beat[BeatWidth-1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_out && (skid_valid || pop)) begin
      out_beat <= skid_valid ? skid_beat : fifo[read_pointer];
    end
    if (!load_out && pop) begin
      skid_beat <= fifo[read_pointer];
    end
  end

  assign room = count <= 3'd2;
  assign busy = (count != 3'd0) || out_valid || skid_valid;
  assign trap_valid = out_valid;
  assign trap_data = {{(256 - BeatWidth){1'b0}}, out_beat};

endmodule
