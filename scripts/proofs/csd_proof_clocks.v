// -----------------------------------------------------------------------------
// csd_proof_clocks.v    First step and clock ratio monitor
// -----------------------------------------------------------------------------

// Plain Verilog for the formal reader, which has $initstate and the global
// clock. The SystemVerilog reader has neither.
module csd_proof_clocks #(
  parameter CLK_EDGES = 1
) (
  input  clk,
  input  ring_clk,
  output first,
  output ring_edge_early
);

  assign first = $initstate;

  // Edges in this step
  reg clk_last;
  reg ring_last;

  wire clk_rise  = clk & ~clk_last;
  wire ring_rise = ring_clk & ~ring_last;

  // The count starts full, so the first ring_clk edge is never early.
  reg [2:0] clk_count = 3'd7;

  wire [3:0] clk_seen = clk_count + clk_rise;

  always @($global_clock) begin
    clk_last  <= clk;
    ring_last <= ring_clk;
    if (ring_rise) begin
      clk_count <= 3'd0;
    end else if (clk_rise && clk_count != 3'd7) begin
      clk_count <= clk_count + 3'd1;
    end
  end

  assign ring_edge_early = ring_rise && (clk_seen < CLK_EDGES);

endmodule
