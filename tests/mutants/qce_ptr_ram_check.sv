// ============================================================================
// qce_ptr_ram_check.sv -- pointer memory, original against mutant
// ============================================================================

module qce_ptr_ram_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_index,
  input  logic        write_enable,
  input  logic [7:0]  write_index,
  input  logic [63:0] write_data
);

  logic [63:0] original_data;
  logic [63:0] mutant_data;

  // Both copies on the same inputs
  qce_ptr_ram original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data),
    .read_data    (original_data)
  );

  qce_ptr_ram_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data),
    .read_data    (mutant_data)
  );

  // Start from reset
  // rst_n is low at the first two clock edges and free afterwards, so it may
  // come back at any edge.
  logic [1:0] reset_edges = 2'd0;
  logic       power_up    = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges != 2'd2) begin
      assume (!rst_n);
    end
  end

  // Symbolic word
  // Every property below is proved for any word, which covers them all
  // without one invariant per word of the 2 x 128 x 64 bits.
  // It powers up free and holds its value.
  logic [6:0] word;

  always_ff @(posedge clk) begin
    word <= word;
  end

  // Address behind each bank output, in each copy
  logic [1:0] original_loaded;
  logic [1:0] mutant_loaded;
  logic [6:0] original_address [2];
  logic [6:0] mutant_address [2];

  initial begin
    original_loaded = 2'b00;
    mutant_loaded   = 2'b00;
  end

  for (genvar b = 0; b < 2; b++) begin : g_track
    always_ff @(posedge clk) begin
      if (original.bank_read[b]) begin
        original_loaded[b]  <= 1'b1;
        original_address[b] <= read_index[7:1];
      end
      if (mutant.bank_read[b]) begin
        mutant_loaded[b]  <= 1'b1;
        mutant_address[b] <= read_index[7:1];
      end
    end
  end

  // Last read taken outside reset
  logic       read_done = 1'b0;
  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    read_done <= read_enable && rst_n;
    if (read_enable) begin
      read_address <= read_index[7:1];
    end
  end

  // Power-up state
  // The macros and their output registers have no reset, so both copies
  // power up alike.
  always_comb begin
    if (power_up) begin
      assume (mutant.g_bank[0].u_macro.mem[word] == original.g_bank[0].u_macro.mem[word]);
      assume (mutant.g_bank[1].u_macro.mem[word] == original.g_bank[1].u_macro.mem[word]);
      assume (mutant.bank_data[0] == original.bank_data[0]);
      assume (mutant.bank_data[1] == original.bank_data[1]);
    end
  end

  // Memory words and bank outputs
  logic [1:0] same_word;

  assign same_word[0] = original_loaded[0] && mutant_loaded[0] && original_address[0] == word && mutant_address[0] == word;
  assign same_word[1] = original_loaded[1] && mutant_loaded[1] && original_address[1] == word && mutant_address[1] == word;

  always_comb begin
    assert (mutant.g_bank[0].u_macro.mem[word] == original.g_bank[0].u_macro.mem[word]);
    assert (mutant.g_bank[1].u_macro.mem[word] == original.g_bank[1].u_macro.mem[word]);
    if (reset_edges == 2'd2) begin
      assert (mutant.read_bank_q == original.read_bank_q);
    end
  end

  // Bank outputs loaded by the same reads
  // Not true of a mutant that reads a bank on other indexes, which is then
  // compared only after a read.
`ifndef PORT_AFTER_READ
  for (genvar b = 0; b < 2; b++) begin : g_same
    always_comb begin
      assert (mutant_loaded[b] == original_loaded[b]);
      if (original_loaded[b]) begin
        assert (mutant_address[b] == original_address[b]);
      end
      if (same_word[b] || !original_loaded[b]) begin
        assert (mutant.bank_data[b] == original.bank_data[b]);
      end
    end
  end
`endif

  // Read data at the port
  // PORT_AFTER_READ limits the comparison to the cycles after a read taken
  // outside reset, in which read_data holds a read result. Otherwise it is
  // compared in every cycle after the first reset.
  logic selected;

  assign selected = original.read_bank_q;

  always_comb begin
    if (reset_edges == 2'd2) begin
`ifdef PORT_AFTER_READ
      if (read_done && read_address == word) begin
        assert (mutant_data == original_data);
      end
`else
      if (same_word[selected] || !original_loaded[selected]) begin
        assert (mutant_data == original_data);
      end
`endif
    end
  end

endmodule
