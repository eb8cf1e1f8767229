// Core reset synchronizer
module mcd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset
);

  logic request;

  // Sample the reset input
  always_ff @(posedge clk) begin
    request <= ~rst_n;
  end

  // Register the core reset
  // Assertion passes through both flops like release does, so the core reset and the port
  // gates that use it change only on clock edges. Test mode takes the input past the first flop.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      core_reset <= ~rst_n;
    end else begin
      core_reset <= request;
    end
  end

endmodule
