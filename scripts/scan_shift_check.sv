// ============================================================================
// scan_shift_check.sv -- shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_check;

`ifdef TOP_LEVEL
  localparam int PORTS = 74;
`else
  localparam int PORTS = 8;
`endif
  localparam int PERIOD = 10;

  logic             clk     = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

`ifdef TOP_LEVEL
  logic apb_clk = 1'b0;

  // In shift mode test_mode bypasses the PLL, so that ref_clk clocks the
  // core and the slices, and holds the reset synchronizers released.
  // apb_pclk shifts the APB chain. Functional inputs rest at 0 and the
  // outputs are not read.
  qce_top dut (
    .ref_clk      (clk),
    .rst_n        (1'b1),
    .core_clk_out (),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .db_valid     (1'b0),
    .db_ready     (),
    .db_data      ('0),
    .fd_valid     (1'b0),
    .fd_ready     (),
    .fd_data      ('0),
    .fetch_valid  (),
    .fetch_ready  (1'b0),
    .fetch_data   (),
    .cqe_valid    (),
    .cqe_ready    (1'b0),
    .cqe_data     (),
    .msix_valid   (),
    .msix_ready   (1'b0),
    .msix_data    (),
    .cpl_valid    (1'b0),
    .cpl_ready    (),
    .cpl_data     ('0),
    .apb_pclk     (apb_clk),
    .apb_presetn  (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .apb_irq      ()
  );

  // The APB clock lags the scan clock by a quarter period. A chain that
  // passes from a scan clock flop to an APB clock flop then loses a bit at
  // that step and fails on its length.
  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) apb_clk = ~apb_clk;
  end
`else
  // Functional inputs rest at 0; the outputs are not read
  qce_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .db_valid    (1'b0),
    .db_data     ('0),
    .fd_valid    (1'b0),
    .fd_data     ('0),
    .cpl_valid   (1'b0),
    .cpl_data    ('0),
    .cmd_valid   (1'b0),
    .cmd_data    ('0),
    .fetch_ready (1'b0),
    .cqe_ready   (1'b0),
    .msix_ready  (1'b0)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  int chains;
  int length [PORTS];
  string name [PORTS];
  int longest;
  bit pattern [PORTS][$];
  int errors [PORTS];
  int unknown [PORTS];
  int checked [PORTS];
  int failed;

  // Each chain gets its own pseudo-random stream, so that a chain joined to
  // the wrong port or cut short is seen
  function automatic bit next_bit(ref logic [15:0] state);
    state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  initial begin
    logic [15:0] state [PORTS];
    string       label;

    if (!$value$plusargs("chains=%d", chains) || chains != PORTS) begin
      $fatal(1, "scan_shift_check: +chains=%0d is missing, a chain for every scan port", PORTS);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift_check: +length%0d=N is missing", chain);
      end
      name[chain] = $sformatf("scan chain %0d", chain);
      if ($value$plusargs($sformatf("label%0d=%%s", chain), label)) begin
        name[chain] = {name[chain], " (", label, ")"};
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 16'hace1 + 16'(chain * 4099);
    end

    // Shift for the longest chain and 200 cycles more. At each falling edge
    // the outputs are read, then the next bits are driven. After n rising
    // edges a chain of length L shows the bit driven L edges before,
    // inverted once for each SDFH stage, whose only output is QN.
    for (int cycle = 0; cycle < longest + 200; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
        end
        pattern[chain].push_back(next_bit(state[chain]));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (errors[chain] == 0 && unknown[chain] == 0 && checked[chain] > 0) begin
        $display("%s: %0d flops, %0d bits shifted through: pass", name[chain], length[chain], checked[chain]);
      end else begin
        $display("%s: %0d flops, %0d bits wrong and %0d unknown of %0d: FAIL",
                 name[chain], length[chain], errors[chain], unknown[chain], checked[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan_shift_check: %0d of %0d chains failed", failed, chains);
    end else begin
      $display("scan_shift_check: all %0d chains pass", chains);
    end
    $finish;
  end

endmodule
