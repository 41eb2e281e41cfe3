// ============================================================================
// qce_pll.sv -- behavioural model of the core clock PLL
// ============================================================================

// Output range 100 to 900 MHz (fb_div 1 to 9 from the 100 MHz reference).
// The model runs at any nonzero divider and does not check the range.
module qce_pll #(
  parameter int unsigned LOCK_CYCLES = 20
) (
  input  logic       ref_clk,
  output logic       clk_out,
  output logic       lock,
  input  logic [5:0] fb_div,
  input  logic       bypass,
  input  logic       reset
);

  realtime     ref_edge;
  realtime     ref_period;
  logic        running;
  logic        vco;
  logic [5:0]  applied_div;
  int unsigned settle;
  logic        decided;
  logic        heading;
  int unsigned generation;

  initial begin
    ref_edge    = 0.0;
    ref_period  = 0.0;
    running     = 1'b0;
    vco         = 1'b0;
    applied_div = '0;
    settle      = LOCK_CYCLES;
    lock        = 1'b0;
    decided     = 1'b0;
    heading     = 1'b0;
    generation  = 0;
  end

  function automatic logic divider_ok(logic [5:0] value);
    return !$isunknown(value) && value != 6'd0;
  endfunction

  assign clk_out = bypass ? ref_clk : vco & running;

  // Lock and reference period
  // Lock falls at once on reset or a divider change, so the process also
  // wakes on those, and tells a reference edge from them by the values.
  initial begin
    forever begin
      @(posedge ref_clk or reset or fb_div);
      if (reset !== 1'b0) begin
        running     = 1'b0;
        lock        = 1'b0;
        heading     = 1'b0;
        settle      = LOCK_CYCLES;
        applied_div = fb_div;
        generation++;
      end else if (!running || fb_div !== applied_div) begin
        running     = 1'b1;
        lock        = 1'b0;
        heading     = 1'b0;
        settle      = LOCK_CYCLES;
        applied_div = fb_div;
        generation++;
      end else if (ref_clk === 1'b1) begin
        if (ref_edge > 0.0) begin
          ref_period = $realtime - ref_edge;
        end
        ref_edge = $realtime;
        if (settle != 0) begin
          settle = settle - 1;
        end
        if (qce_pll_test_pkg::lock_loss_cycles != 0) begin
          qce_pll_test_pkg::lock_loss_cycles = qce_pll_test_pkg::lock_loss_cycles - 1;
          decided = 1'b0;
        end else begin
          decided = settle == 0 && divider_ok(applied_div);
        end

        // A lock phase request applies each change one reference period
        // later, moved by lock_phase_ns, so that a negative phase lands just
        // ahead of the edge that it is timed from. A reset or divider change
        // in between cancels it.
        if (!qce_pll_test_pkg::lock_phase_on) begin
          lock    = decided;
          heading = decided;
        end else if (decided !== heading) begin
          heading = decided;
          qce_pll_test_pkg::lock_edge_ns = $realtime + ref_period;
          qce_pll_test_pkg::lock_rising  = decided;
          qce_pll_test_pkg::lock_moves++;
          fork
            automatic logic        target  = decided;
            automatic int unsigned started = generation;
            automatic realtime     delay   = ref_period + qce_pll_test_pkg::lock_phase_ns;
            begin
              #(delay);
              if (started == generation) begin
                lock = target;
              end
            end
          join_none
        end
      end
    end
  end

  // Oscillator
  // Each reference edge starts fb_div output periods, placed by absolute
  // time so that rounding to the time precision cannot accumulate.
  initial begin
    realtime start;
    realtime half;
    forever begin
      @(posedge ref_clk);
      if (running && ref_period > 0.0 && divider_ok(applied_div)) begin
        start = $realtime;
        half  = ref_period / (2.0 * applied_div);
        vco   = 1'b1;
        for (int unsigned step = 1; step < 2 * applied_div; step++) begin
          // verilator lint_off ZERODLY
          #(start + step * half - $realtime);
          // verilator lint_on ZERODLY
          if (!running) begin
            break;
          end
          vco = ~vco;
        end
        vco = 1'b0;
      end
    end
  end

endmodule
