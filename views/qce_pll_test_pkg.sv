// ============================================================================
// qce_pll_test_pkg.sv -- testbench controls of the PLL model
// ============================================================================

package qce_pll_test_pkg;

  // Lock loss request, in reference clock cycles. A testbench sets it to N
  // and the model holds lock low for the next N reference cycles, counting
  // the variable down to 0 as it goes.
  int unsigned lock_loss_cycles = 0;

endpackage
