// -----------------------------------------------------------------------------
// csd_writer_miter.sv    Metric writer against a mutated metric writer
// -----------------------------------------------------------------------------

// Both copies share every input, and scan_en is low as in func. The outputs
// that the decoder reads at any time (full, pending, mw_valid) must be equal
// in every step after reset, and the write port's address, lane and data
// whenever mw_valid is high.
module csd_writer_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic        push_half,
  input  logic [10:0] push_index,
  input  logic [7:0]  push_data,
  input  logic        mw_ready
);

  logic first;
  logic ring_edge_early;

  csd_proof_clocks u_clocks (
    .clk             (clk),
    .ring_clk        (1'b0),
    .first           (first),
    .ring_edge_early (ring_edge_early)
  );

  logic       original_full,     mutant_full;
  logic [1:0] original_pending,  mutant_pending;
  logic       original_valid,    mutant_valid;
  logic [7:0] original_addr,     mutant_addr;
  logic [3:0] original_lane,     mutant_lane;
  logic [7:0] original_data,     mutant_data;

  csd_metric_writer u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_half  (push_half),
    .push_index (push_index),
    .push_data  (push_data),
    .full       (original_full),
    .pending    (original_pending),
    .mw_valid   (original_valid),
    .mw_addr    (original_addr),
    .mw_lane    (original_lane),
    .mw_data    (original_data),
    .mw_ready   (mw_ready)
  );

  csd_metric_writer_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_half  (push_half),
    .push_index (push_index),
    .push_data  (push_data),
    .full       (mutant_full),
    .pending    (mutant_pending),
    .mw_valid   (mutant_valid),
    .mw_addr    (mutant_addr),
    .mw_lane    (mutant_lane),
    .mw_data    (mutant_data),
    .mw_ready   (mw_ready)
  );

  // Reset is asserted in the first step and may be asserted again at any time.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // The writer's own assertion push_when_full bars a push into a full queue,
  // and the bench checks it; the proof assumes it of the inputs.
  always_comb begin
    assume (!(push && original_full));
  end

  // Reset has been seen once the first step is over.
  always_ff @(posedge clk) begin
    if (!first && rst_n) begin
      assert (original_full == mutant_full);
      assert (original_pending == mutant_pending);
      assert (original_valid == mutant_valid);
      if (original_valid) begin
        assert (original_addr == mutant_addr);
        assert (original_lane == mutant_lane);
        assert (original_data == mutant_data);
      end
    end
  end

endmodule
