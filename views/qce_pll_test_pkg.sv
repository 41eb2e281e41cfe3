// ============================================================================
// qce_pll_test_pkg.sv -- testbench controls of the PLL model
// ============================================================================

package qce_pll_test_pkg;

  // Lock loss request, in reference clock cycles. A testbench sets it to N
  // and the model holds lock low for the next N reference cycles, counting
  // the variable down to 0 as it goes.
  int unsigned lock_loss_cycles = 0;

  // Lock phase request. While lock_phase_on is set, the model applies each
  // lock change at the reference edge that follows its decision, moved by
  // lock_phase_ns (negative: ahead of the edge). It records that edge, the
  // new level and a count of the changes.
  bit          lock_phase_on = 1'b0;
  realtime     lock_phase_ns = 0.0;
  realtime     lock_edge_ns  = 0.0;
  bit          lock_rising   = 1'b0;
  int unsigned lock_moves    = 0;

endpackage
