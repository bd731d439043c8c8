// ============================================================================
// fkf_scan_tb.sv: scan shift through the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module fkf_scan_tb;

  localparam int  CHAINS     = 8;
  localparam int  SRAMS      = 8;
  localparam int  WORDS      = 256;
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD_NS  = 40.0;

  logic        clk  = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         win_ready;
  wire         tail_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  int          length [CHAINS];
  int          cycles;
  logic [CHAINS-1:0] shifted_in  [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];
  int          enable_hits [SRAMS];
  string       sram_name [SRAMS] = '{"u_ib_a0", "u_ib_a1", "u_ib_b0", "u_ib_b1", "u_wm0", "u_wm1", "u_wm2", "u_wm3"};

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  always #(PERIOD_NS / 2) clk  = ~clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  fkf dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .win_valid  (1'b0),
    .win_ready  (win_ready),
    .win_data   (64'd0),
    .win_last   (1'b0),
    .tail_valid (1'b0),
    .tail_ready (tail_ready),
    .tail_data  (64'd0),
    .tail_last  (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .res_last   (res_last),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hmastlock  (1'b0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // SRAM arrays
  // --------------------------------------------------------------------------

  function automatic logic [63:0] preload(int sram, int address);
    return {sram[7:0], address[7:0], 16'hA5C3, 32'(address * 32'h9E3779B1) ^ 32'(sram * 32'h85EBCA6B)};
  endfunction

  task automatic write_word(int sram, int address, logic [63:0] word);
    case (sram)
      0: dut.\u_input_buffer.u_ib_a0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      1: dut.\u_input_buffer.u_ib_a1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      2: dut.\u_input_buffer.u_ib_b0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      3: dut.\u_input_buffer.u_ib_b1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      4: dut.\u_work_memory.u_wm0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      5: dut.\u_work_memory.u_wm1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      6: dut.\u_work_memory.u_wm2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      7: dut.\u_work_memory.u_wm3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
    endcase
  endtask

  function automatic logic [63:0] read_word(int sram, int address);
    case (sram)
      0: return dut.\u_input_buffer.u_ib_a0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.\u_input_buffer.u_ib_a1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.\u_input_buffer.u_ib_b0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return dut.\u_input_buffer.u_ib_b1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return dut.\u_work_memory.u_wm0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      5: return dut.\u_work_memory.u_wm1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      6: return dut.\u_work_memory.u_wm2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      7: return dut.\u_work_memory.u_wm3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
    return 'x;
  endfunction

  // An unknown enable is counted too, because the kit's model skips a write
  // when A_MEN is X and the array compare alone would miss it.
  always @(posedge dut.\u_input_buffer.u_ib_a0.u_macro .A_CLK)
    if (dut.\u_input_buffer.u_ib_a0.u_macro .A_MEN !== 1'b0) enable_hits[0]++;
  always @(posedge dut.\u_input_buffer.u_ib_a1.u_macro .A_CLK)
    if (dut.\u_input_buffer.u_ib_a1.u_macro .A_MEN !== 1'b0) enable_hits[1]++;
  always @(posedge dut.\u_input_buffer.u_ib_b0.u_macro .A_CLK)
    if (dut.\u_input_buffer.u_ib_b0.u_macro .A_MEN !== 1'b0) enable_hits[2]++;
  always @(posedge dut.\u_input_buffer.u_ib_b1.u_macro .A_CLK)
    if (dut.\u_input_buffer.u_ib_b1.u_macro .A_MEN !== 1'b0) enable_hits[3]++;
  always @(posedge dut.\u_work_memory.u_wm0.u_macro .A_CLK)
    if (dut.\u_work_memory.u_wm0.u_macro .A_MEN !== 1'b0) enable_hits[4]++;
  always @(posedge dut.\u_work_memory.u_wm1.u_macro .A_CLK)
    if (dut.\u_work_memory.u_wm1.u_macro .A_MEN !== 1'b0) enable_hits[5]++;
  always @(posedge dut.\u_work_memory.u_wm2.u_macro .A_CLK)
    if (dut.\u_work_memory.u_wm2.u_macro .A_MEN !== 1'b0) enable_hits[6]++;
  always @(posedge dut.\u_work_memory.u_wm3.u_macro .A_CLK)
    if (dut.\u_work_memory.u_wm3.u_macro .A_MEN !== 1'b0) enable_hits[7]++;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  initial begin : shift
    int unsigned state [CHAINS];
    int longest;
    int failures;
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h1234_5678 ^ (chain * 32'h2545_F491) | 1;
      enable_hits[chain] = 0;
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int sram = 0; sram < SRAMS; sram++)
      for (int address = 0; address < WORDS; address++)
        write_word(sram, address, preload(sram, address));

    // Inputs change and outputs are read at the falling edge, so bit n
    // leaves scan_out at falling edge n + length.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      shifted_out[n] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        shifted_in[n][chain] = state[chain][0];
      end
      scan_in = shifted_in[n];
    end

    failures = 0;

    // Chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int mismatches;
      int unknown;
      compared   = 0;
      mismatches = 0;
      unknown    = 0;
      for (int n = length[chain]; n < cycles; n++) begin
        compared++;
        if (shifted_out[n][chain] !== 1'b0 && shifted_out[n][chain] !== 1'b1) unknown++;
        if (shifted_out[n][chain] !== shifted_in[n - length[chain]][chain]) mismatches++;
      end
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], compared, mismatches, unknown);
      if (mismatches > 0 || unknown > 0) begin
        $display("SCAN SHIFT FAIL: chain %0d does not return its pattern after %0d cycles", chain, length[chain]);
        failures++;
      end
    end

    // Streams for the driver, which finds the delay that each chain shows
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("STREAM %0d in  ", chain);
      for (int n = 0; n < cycles; n++) $write("%b", shifted_in[n][chain]);
      $write("\nSTREAM %0d out ", chain);
      for (int n = 0; n < cycles; n++) $write("%b", shifted_out[n][chain]);
      $write("\n");
    end

    // Arrays
    for (int sram = 0; sram < SRAMS; sram++) begin
      int changed;
      changed = 0;
      for (int address = 0; address < WORDS; address++)
        if (read_word(sram, address) !== preload(sram, address)) changed++;
      $display("%s: %0d of %0d words changed, A_MEN not low at %0d clock edges",
               sram_name[sram], changed, WORDS, enable_hits[sram]);
      if (changed > 0 || enable_hits[sram] > 0) begin
        $display("SCAN SHIFT FAIL: %s was enabled during shift", sram_name[sram]);
        failures++;
      end
    end

    $display("shifted %0d cycles of %0.1f ns", cycles, PERIOD_NS);
    if (failures == 0) $display("SCAN SHIFT PASS");
    else               $display("SCAN SHIFT FAIL: %0d failures", failures);
    $finish;
  end

endmodule
