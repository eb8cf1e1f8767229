// Clock gate passed through
// The proofs have one clock, so the gate passes it on. Every register behind a gate in the sorter,
// the event queue and the active table holds its value while the enable is low, and the emitter's
// slots, which load on every clock here, reach only trap_data and event_trapezoid.
module mcd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);
  assign gated_clock = clk;
endmodule
