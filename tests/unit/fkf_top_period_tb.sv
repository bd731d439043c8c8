// ============================================================================
// fkf_top_period_tb.sv: block period and channel pass start of fkf
// ============================================================================

`timescale 1ns / 1ps

module fkf_top_period_tb #(
  parameter int LANES = 1
);

  localparam int WINDOW_BEATS = 512;
  localparam int TAIL_BEATS   = 262;
  localparam int PHASES       = 5;
  localparam int MAX_BLOCKS   = 20;
  localparam int WATCHDOG     = 100000;

  // Expected figures, one lane and two
  localparam int NO_SLOT_1     = 26126;
  localparam int NO_SLOT_2     = 13258;
  localparam int LONGEST_1     = 26710;
  localparam int LONGEST_2     = 13842;
  localparam int START_LEAST_1 = 6202;
  localparam int START_LEAST_2 = 3153;
  localparam int SLOT_BASE     = 40;
  localparam int SLOT_MOST     = 73;

  // Phases: no slot, one slot, eight slots on one frequency, eight slots
  // on eight frequencies, and no slot with a gap after every window beat
  localparam int PHASE_NONE   = 0;
  localparam int PHASE_ONE    = 1;
  localparam int PHASE_EIGHT  = 2;
  localparam int PHASE_SPREAD = 3;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #3.33 clk = ~clk;
  always #5.0 hclk = ~hclk;

  logic        win_valid;
  logic        win_ready;
  logic [63:0] win_data;
  logic        win_last;
  logic        tail_valid;
  logic        tail_ready;
  logic        tail_last;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [7:0]  scan_out;

  fkf #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_data   (win_data),
    .win_last   (win_last),
    .tail_valid (tail_valid),
    .tail_ready (tail_ready),
    .tail_data  (64'd0),
    .tail_last  (tail_last),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .res_last   (res_last),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hmastlock  (1'b0),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Phase settings
  // --------------------------------------------------------------------------

  int          phase_blocks [PHASES] = '{3, 6, 3, 3, 2};
  logic [7:0]  phase_enable [PHASES] = '{8'h00, 8'h04, 8'hFF, 8'hFF, 8'h00};
  logic [3:0]  phase_shift  [PHASES] = '{4'd0, 4'd0, 4'd15, 4'd15, 4'd0};
  int          phase_gap    [PHASES] = '{0, 0, 0, 0, 4};
  string       phase_name   [PHASES] = '{"no slot", "one slot", "eight slots, one frequency",
                                         "eight slots, eight frequencies", "no slot, paced window"};

  // Window amplitude of each block of a phase, 0 for a zero window
  int          phase_amplitude [PHASES][6] = '{
    '{8000, 30000, 2000, 0, 0, 0},
    '{0, 300, 1500, 6000, 20000, 32767},
    '{0, 0, 0, 0, 0, 0},
    '{0, 0, 0, 0, 0, 0},
    '{12000, 500, 0, 0, 0, 0}
  };

  function automatic logic [5:0] slot_frequency(int phase, int slot);
    case (phase)
      PHASE_EIGHT:  return 6'd5;
      PHASE_SPREAD: return 6'(1 + 4 * slot);
      default:      return 6'd9;
    endcase
  endfunction

  function automatic logic [4:0] slot_wavenumber(int phase, int slot);
    return (phase == PHASE_ONE) ? 5'd3 : 5'(3 * slot + 1);
  endfunction

  // Mask cycles of one slot measurement at exponent E
  function automatic int slot_cycles(int exponent, int shift);
    return SLOT_BASE + ((exponent <= 9) ? 18 - 2 * exponent : 2 * exponent - 20) + shift;
  endfunction

  // --------------------------------------------------------------------------
  // Window data
  // --------------------------------------------------------------------------

  logic [63:0] windows [MAX_BLOCKS][WINDOW_BEATS];
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [31:0] next_noise(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  task automatic fill_window(int block, int amplitude);
    int sample;
    for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        noise_state = next_noise(noise_state);
        sample = (amplitude == 0) ? 0 : int'(noise_state % (2 * amplitude + 1)) - amplitude;
        windows[block][beat][16*lane +: 16] = 16'(sample);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  // Streams never stall, except that the paced phase idles the window
  // stream after each beat, so that the last beat of a window meets an
  // empty port buffer and reaches the ingress at once
  int block_limit = 0;
  int window_block = 0;
  int window_count = 0;
  int window_idle = 0;
  int tail_count = 0;
  int cycle = 0;
  int current_phase = 0;

  assign win_valid  = (window_block < block_limit) && (window_idle == 0);
  assign win_data   = windows[window_block % MAX_BLOCKS][window_count];
  assign win_last   = window_count == WINDOW_BEATS - 1;
  assign tail_valid = tail_count < block_limit * TAIL_BEATS;
  assign tail_last  = (tail_count % TAIL_BEATS) == TAIL_BEATS - 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (window_idle > 0) begin
      window_idle <= window_idle - 1;
    end
    if (win_valid && win_ready) begin
      window_idle  <= phase_gap[current_phase];
      window_count <= win_last ? 0 : window_count + 1;
      if (win_last) begin
        window_block <= window_block + 1;
      end
    end
    if (tail_valid && tail_ready) begin
      tail_count <= tail_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  int   window_end_cycle [MAX_BLOCKS];
  int   start_cycle      [MAX_BLOCKS];
  int   done_cycle       [MAX_BLOCKS];
  int   block_phase      [MAX_BLOCKS];
  int   mask_cycles      [MAX_BLOCKS];
  int   starts = 0;
  int   completions = 0;
  int   slot_most = 0;
  int   errors = 0;

  // The channel pass start is the sequencer's channel_start, the cycle in
  // which the pass leaves the header wait and the working set is applied.
  // The measured slots are counted where the sequencer starts their
  // frequency's mask, with the bin exponent that it hands to the mask.
  always @(posedge clk) begin
    int cost;
    if (win_valid && win_ready && win_last) begin
      window_end_cycle[window_block] = cycle;
    end
    if (dut.u_sequencer.channel_start) begin
      start_cycle[starts] = cycle;
      block_phase[starts] = current_phase;
      mask_cycles[starts] = 0;
      starts++;
    end
    if (dut.u_sequencer.mask_start) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (phase_enable[current_phase][slot] && slot_frequency(current_phase, slot) == dut.u_sequencer.mask_frequency) begin
          cost = slot_cycles(int'(dut.u_sequencer.mask_bin_exponent), int'(phase_shift[current_phase]));
          mask_cycles[starts - 1] += cost;
          slot_most = (cost > slot_most) ? cost : slot_most;
        end
      end
    end
    if (res_valid && res_last) begin
      done_cycle[completions] = cycle;
      completions++;
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge, away from the clock gates' latches
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    while (!hreadyout) @(negedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) @(negedge hclk);
    value = hrdata;
  endtask

  task automatic fail(input string message);
    $display("error: %s", message);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int no_slot;
  int longest;
  int start_least;

  initial begin
    logic [31:0] value;
    int          first_block;
    int          last_progress;
    int          seen_completions;

    if (!$value$plusargs("no_slot=%d", no_slot)) begin
      no_slot = (LANES == 1) ? NO_SLOT_1 : NO_SLOT_2;
    end
    if (!$value$plusargs("longest=%d", longest)) begin
      longest = (LANES == 1) ? LONGEST_1 : LONGEST_2;
    end
    if (!$value$plusargs("start_least=%d", start_least)) begin
      start_least = (LANES == 1) ? START_LEAST_1 : START_LEAST_2;
    end

    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    first_block = 0;
    for (int phase = 0; phase < PHASES; phase++) begin

      // Configuration, taken while the block is idle
      ahb_write(12'h018, 32'(phase_shift[phase]));
      for (int slot = 0; slot < 8; slot++) begin
        ahb_write(12'h020 + 12'(4 * slot), {phase_enable[phase][slot], 18'd0, slot_wavenumber(phase, slot), 2'd0,
                                            slot_frequency(phase, slot)});
      end
      ahb_write(12'h004, 32'd1);
      do begin
        ahb_read(12'h004, value);
      end while (value[0]);

      for (int block = 0; block < phase_blocks[phase]; block++) begin
        fill_window(first_block + block, phase_amplitude[phase][block]);
      end
      @(negedge clk);
      current_phase = phase;
      block_limit   = first_block + phase_blocks[phase];

      // Results, with a watchdog on the completions
      last_progress    = cycle;
      seen_completions = completions;
      while (completions < block_limit) begin
        @(posedge clk);
        if (completions != seen_completions) begin
          seen_completions = completions;
          last_progress    = cycle;
        end
        if (cycle - last_progress > WATCHDOG) begin
          $display("BENCH FAIL: watchdog in phase %0d, %0d blocks of %0d completed", phase, completions,
                   block_limit);
          $fatal(1);
        end
      end
      first_block = block_limit;

      // A disabled slot reads 0 once the report has come
      if (phase == PHASE_ONE) begin
        repeat (40) @(posedge hclk);
        for (int slot = 0; slot < 8; slot++) begin
          ahb_read(12'h040 + 12'(4 * slot), value);
          if (phase_enable[phase][slot] && value == 32'd0) begin
            fail($sformatf("NOTCH_POWER%0d of the enabled slot reads 0", slot));
          end
          if (!phase_enable[phase][slot] && value != 32'd0) begin
            fail($sformatf("NOTCH_POWER%0d of a disabled slot reads %08x", slot, value));
          end
        end
        ahb_read(12'h060, value);
        if (value != 32'd0) begin
          fail($sformatf("NOTCH_ACTIVE reads %02x with the threshold at its reset value", value[7:0]));
        end
      end
    end

    report();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  // --------------------------------------------------------------------------
  // Figures and checks
  // --------------------------------------------------------------------------

  task automatic report();
    int period;
    int least [PHASES];
    int most  [PHASES];
    int start_gap;
    int start_gap_least;

    if (starts != completions) begin
      fail($sformatf("%0d channel passes for %0d blocks", starts, completions));
    end

    // Block periods, within each phase
    for (int phase = 0; phase < PHASES; phase++) begin
      least[phase] = 0;
      most[phase]  = 0;
    end
    for (int block = 1; block < completions; block++) begin
      if (block_phase[block] != block_phase[block - 1]) begin
        continue;
      end
      period = done_cycle[block] - done_cycle[block - 1];
      $display("block %0d, %s: period %0d, slot measurements %0d cycles", block, phase_name[block_phase[block]],
               period, mask_cycles[block]);
      if (period != no_slot + mask_cycles[block]) begin
        fail($sformatf("block %0d: period %0d, expected %0d with no slot and %0d for the slots", block, period,
                       no_slot, mask_cycles[block]));
      end
      if (least[block_phase[block]] == 0 || period < least[block_phase[block]]) begin
        least[block_phase[block]] = period;
      end
      if (period > most[block_phase[block]]) begin
        most[block_phase[block]] = period;
      end
    end

    $display("FIGURE period_no_slot %0d %0d", least[PHASE_NONE], most[PHASE_NONE]);
    $display("FIGURE period_one_slot %0d %0d", least[PHASE_ONE], most[PHASE_ONE]);
    $display("FIGURE period_eight_slots %0d %0d", least[PHASE_EIGHT], most[PHASE_EIGHT]);
    $display("FIGURE period_eight_spread %0d %0d", least[PHASE_SPREAD], most[PHASE_SPREAD]);
    $display("FIGURE slot_cycles_most %0d", slot_most);

    if (least[PHASE_NONE] != no_slot || most[PHASE_NONE] != no_slot) begin
      fail($sformatf("period with no slot %0d to %0d, expected %0d", least[PHASE_NONE], most[PHASE_NONE],
                     no_slot));
    end
    if (least[PHASE_ONE] == most[PHASE_ONE]) begin
      fail("the one-slot period did not move with the data");
    end
    if (least[PHASE_EIGHT] != longest || most[PHASE_EIGHT] != longest) begin
      fail($sformatf("period with eight slots %0d to %0d, expected the longest, %0d", least[PHASE_EIGHT],
                     most[PHASE_EIGHT], longest));
    end
    if (most[PHASE_SPREAD] > longest) begin
      fail($sformatf("period with eight spread slots %0d, over the longest, %0d", most[PHASE_SPREAD],
                     longest));
    end
    if (slot_most > SLOT_MOST) begin
      fail($sformatf("a slot measurement of %0d cycles, over %0d", slot_most, SLOT_MOST));
    end
    if (longest != no_slot + 8 * SLOT_MOST) begin
      fail($sformatf("longest period %0d is not %0d with no slot and eight slots of %0d", longest, no_slot,
                     SLOT_MOST));
    end

    // Channel pass start after the last window beat
    start_gap_least = 0;
    for (int block = 0; block < starts; block++) begin
      start_gap = start_cycle[block] - window_end_cycle[block];
      $display("block %0d: channel pass %0d cycles after the last window beat", block, start_gap);
      if (start_gap_least == 0 || start_gap < start_gap_least) begin
        start_gap_least = start_gap;
      end
    end
    $display("FIGURE start_after_window_least %0d", start_gap_least);
    if (start_gap_least != start_least) begin
      fail($sformatf("channel pass started %0d cycles after the last window beat at the least, expected %0d",
                     start_gap_least, start_least));
    end
  endtask

endmodule
