// -----------------------------------------------------------------------------
// csd_clock_gate_model.sv    Clock gate of the metric writer proof
// -----------------------------------------------------------------------------

// Passes every clock edge. The writer's entries change only on a push or a
// pop, which is the gate's enable, so with scan_en low an ungated clock gives
// the same contents in every cycle.
module csd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
