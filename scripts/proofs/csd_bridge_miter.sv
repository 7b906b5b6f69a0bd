// -----------------------------------------------------------------------------
// csd_bridge_miter.sv    Ring node and bridge against a mutated bridge
// -----------------------------------------------------------------------------

module csd_bridge_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic main_rst_n;
  logic ring_side_rst_n;

  csd_reset_sync u_main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (main_rst_n)
  );

  csd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_side_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Original pair
  // ---------------------------------------------------------------------------

  logic        original_out_valid;
  logic [7:0]  original_out_data;
  logic        original_access_valid;
  logic        original_access_write;
  logic [7:0]  original_access_addr;
  logic [31:0] original_access_wdata;
  logic        original_access_done;
  logic        original_access_error;
  logic [31:0] original_access_rdata;
  logic        original_reg_valid;
  logic        original_reg_write;
  logic [7:0]  original_reg_addr;
  logic [31:0] original_reg_wdata;

  csd_ring_node u_ring_original (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (original_out_valid),
    .ring_out_data  (original_out_data),
    .access_valid   (original_access_valid),
    .access_write   (original_access_write),
    .access_addr    (original_access_addr),
    .access_wdata   (original_access_wdata),
    .access_done    (original_access_done),
    .access_error   (original_access_error),
    .access_rdata   (original_access_rdata)
  );

  csd_reg_bridge u_bridge_original (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_side_rst_n),
    .access_valid (original_access_valid),
    .access_write (original_access_write),
    .access_addr  (original_access_addr),
    .access_wdata (original_access_wdata),
    .access_done  (original_access_done),
    .access_error (original_access_error),
    .access_rdata (original_access_rdata),
    .clk          (clk),
    .rst_n        (main_rst_n),
    .reg_valid    (original_reg_valid),
    .reg_write    (original_reg_write),
    .reg_addr     (original_reg_addr),
    .reg_wdata    (original_reg_wdata),
    .reg_done     (reg_done),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Mutated pair
  // ---------------------------------------------------------------------------

  logic        mutant_out_valid;
  logic [7:0]  mutant_out_data;
  logic        mutant_access_valid;
  logic        mutant_access_write;
  logic [7:0]  mutant_access_addr;
  logic [31:0] mutant_access_wdata;
  logic        mutant_access_done;
  logic        mutant_access_error;
  logic [31:0] mutant_access_rdata;
  logic        mutant_reg_valid;
  logic        mutant_reg_write;
  logic [7:0]  mutant_reg_addr;
  logic [31:0] mutant_reg_wdata;

  csd_ring_node u_ring_mutant (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (mutant_out_valid),
    .ring_out_data  (mutant_out_data),
    .access_valid   (mutant_access_valid),
    .access_write   (mutant_access_write),
    .access_addr    (mutant_access_addr),
    .access_wdata   (mutant_access_wdata),
    .access_done    (mutant_access_done),
    .access_error   (mutant_access_error),
    .access_rdata   (mutant_access_rdata)
  );

  csd_reg_bridge_mutant u_bridge_mutant (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_side_rst_n),
    .access_valid (mutant_access_valid),
    .access_write (mutant_access_write),
    .access_addr  (mutant_access_addr),
    .access_wdata (mutant_access_wdata),
    .access_done  (mutant_access_done),
    .access_error (mutant_access_error),
    .access_rdata (mutant_access_rdata),
    .clk          (clk),
    .rst_n        (main_rst_n),
    .reg_valid    (mutant_reg_valid),
    .reg_write    (mutant_reg_write),
    .reg_addr     (mutant_reg_addr),
    .reg_wdata    (mutant_reg_wdata),
    .reg_done     (reg_done),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Environment
  // ---------------------------------------------------------------------------

  logic first;
  logic ring_edge_early;

  csd_proof_clocks u_clocks (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .first           (first),
    .ring_edge_early (ring_edge_early)
  );

  // Both resets are asserted at power-up.
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (!ring_rst_n);
    end
  end

  // The registers without reset power up with unknown contents. Both copies
  // start from the same contents, because the mutation changes only what the
  // bridge loads later. The runner sets them to zero unless told otherwise.
  always_comb begin
    if (first) begin
      assume (u_ring_original.buffer_write == u_ring_mutant.buffer_write);
      assume (u_ring_original.buffer_addr == u_ring_mutant.buffer_addr);
      assume (u_ring_original.buffer_data == u_ring_mutant.buffer_data);
      assume (u_bridge_original.reg_write == u_bridge_mutant.reg_write);
      assume (u_bridge_original.reg_addr == u_bridge_mutant.reg_addr);
      assume (u_bridge_original.reg_wdata == u_bridge_mutant.reg_wdata);
      assume (u_bridge_original.capture_sequence == u_bridge_mutant.capture_sequence);
      assume (u_bridge_original.reply_sequence == u_bridge_mutant.reply_sequence);
      assume (u_bridge_original.reply_error == u_bridge_mutant.reply_error);
      assume (u_bridge_original.reply_rdata == u_bridge_mutant.reply_rdata);
    end
  end

  // Every ring_clk period must hold at least one clk edge (CLK_EDGES), since
  // the periods of 33.333 ns and 8.138 ns give four. Without it a ring reset and a new
  // request can refill the node's buffer while reg_valid is still high.
  always_comb begin
    assume (!ring_edge_early);
  end

  // ---------------------------------------------------------------------------
  // Equal ports
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (original_out_valid == mutant_out_valid);
    assert (original_out_data == mutant_out_data);
    assert (original_reg_valid == mutant_reg_valid);
    assert (original_reg_write == mutant_reg_write);
    assert (original_reg_addr == mutant_reg_addr);
    if (original_reg_valid) begin
      assert (original_reg_wdata == mutant_reg_wdata);
    end
  end

endmodule
