// ============================================================================
// fkf_top_smoke_tb.sv: two-block smoke test of the fkf top level
// ============================================================================

`timescale 1ns / 1ps

module fkf_top_smoke_tb #(
  parameter int LANES = 1
);

  // Vector layout: 12 register values, the window lengths, the expected
  // STATUS bits 5:2 and NOTCH_ACTIVE, then window, tail and result beats
  // of each block. The +hold vectors add SAT_COUNT and NOTCH_ACTIVE after
  // each block.
  localparam int BLOCKS        = 2;
  localparam int LENGTH_WORD   = 12;
  localparam int STATUS_WORD   = LENGTH_WORD + BLOCKS;
  localparam int ACTIVE_WORD   = STATUS_WORD + 1;
  localparam int CONFIG_WORDS  = ACTIVE_WORD + 1;
  localparam int WINDOW_BEATS  = 512;
  localparam int TAIL_BEATS    = 262;
  localparam int RESULT_BEATS  = 518;
  localparam int BLOCK_WORDS   = WINDOW_BEATS + TAIL_BEATS + RESULT_BEATS;
  localparam int TOTAL_WORDS   = CONFIG_WORDS + BLOCKS * BLOCK_WORDS;
  localparam int HOLD_WORDS    = TOTAL_WORDS + 2 * BLOCKS;
  localparam int WATCHDOG      = 400000;
  localparam real HCLK_PERIOD  = 10.0;
  localparam int HOLD_CYCLES   = 3000;
  localparam int REPORT_CYCLES = 32;

  logic [63:0] vectors [HOLD_WORDS];

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #3.76 clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  logic        win_valid;
  logic        win_ready;
  logic [63:0] win_data;
  logic        win_last;
  logic        tail_valid;
  logic        tail_ready;
  logic [63:0] tail_data;
  logic        tail_last;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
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
    .tail_data  (tail_data),
    .tail_last  (tail_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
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
  // Stream drivers
  // --------------------------------------------------------------------------

  int window_count = 0;
  int tail_count = 0;
  int result_count = 0;
  int errors = 0;
  int cycle = 0;
  int last_beat_cycle [BLOCKS];
  real last_beat_time [BLOCKS];
  bit block_finished [BLOCKS];

  // Window beats are counted per block, since a window may end early
  int window_block = 0;
  int window_total = 0;

  function automatic int window_word(int block, int beat);
    return CONFIG_WORDS + block * BLOCK_WORDS + beat;
  endfunction

  function automatic int window_length(int block);
    return int'(vectors[LENGTH_WORD + block]);
  endfunction

  function automatic int tail_word(int beat);
    return CONFIG_WORDS + (beat / TAIL_BEATS) * BLOCK_WORDS + WINDOW_BEATS + (beat % TAIL_BEATS);
  endfunction

  function automatic int result_word(int beat);
    return CONFIG_WORDS + (beat / RESULT_BEATS) * BLOCK_WORDS + WINDOW_BEATS + TAIL_BEATS + (beat % RESULT_BEATS);
  endfunction

  logic streams_on = 1'b0;
  int   stalls = 0;
  logic window_offer = 1'b0;
  logic tail_offer = 1'b0;

  // With +hold, res_ready falls once 516 beats of a result are taken
  bit   hold = 1'b0;
  int   hold_left = 0;
  logic hold_start;

  assign hold_start = hold && res_valid && res_ready && (result_count % RESULT_BEATS == RESULT_BEATS - 3);

  // With +stalls=1 each stream idles at random, and +stalls=2 throttles
  // the tail and result streams until they hold up the sequencer
  always @(posedge clk) begin
    hold_left <= hold_start ? HOLD_CYCLES : ((hold_left > 0) ? hold_left - 1 : 0);
    if (!window_offer || (win_valid && win_ready)) begin
      window_offer <= (stalls == 0) || ($urandom_range(3) != 0);
    end
    if (!tail_offer || (tail_valid && tail_ready)) begin
      tail_offer <= (stalls == 0) || ((stalls == 1) ? ($urandom_range(3) != 0) : ($urandom_range(15) == 0));
    end
    res_ready <= !hold_start && hold_left <= 1 &&
                 ((stalls == 0) || ((stalls == 1) ? ($urandom_range(1) != 0) : ($urandom_range(31) == 0)));
  end

  assign win_valid  = streams_on && window_offer && (window_block < BLOCKS);
  assign win_data   = vectors[window_word(window_block, window_count)];
  assign win_last   = (window_count == window_length(window_block) - 1);
  assign tail_valid = streams_on && tail_offer && (tail_count < BLOCKS * TAIL_BEATS);
  assign tail_data  = vectors[tail_word(tail_count)];
  assign tail_last  = (tail_count % TAIL_BEATS) == TAIL_BEATS - 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (win_valid && win_ready) begin
      window_total <= window_total + 1;
      if (win_last) begin
        window_block <= window_block + 1;
        window_count <= 0;
      end else begin
        window_count <= window_count + 1;
      end
    end
    if (tail_valid && tail_ready) begin
      tail_count <= tail_count + 1;
    end
    if (res_valid && res_ready) begin
      if (result_count >= BLOCKS * RESULT_BEATS) begin
        $display("BENCH FAIL: extra result beat %016x", res_data);
        errors <= errors + 1;
      end else begin
        if (res_data !== vectors[result_word(result_count)]) begin
          if (errors < 20) begin
            $display("mismatch: block %0d beat %0d got %016x expected %016x", result_count / RESULT_BEATS,
                     result_count % RESULT_BEATS, res_data, vectors[result_word(result_count)]);
          end
          errors <= errors + 1;
        end
        if (res_last !== ((result_count % RESULT_BEATS) == RESULT_BEATS - 1)) begin
          $display("mismatch: res_last %0b on beat %0d", res_last, result_count);
          errors <= errors + 1;
        end
        if ((result_count % RESULT_BEATS) == RESULT_BEATS - 1) begin
          last_beat_cycle[result_count / RESULT_BEATS] <= cycle;
          last_beat_time[result_count / RESULT_BEATS] <= $realtime;
          block_finished[result_count / RESULT_BEATS] <= 1'b1;
          $display("block %0d: last result beat in cycle %0d", result_count / RESULT_BEATS, cycle);
        end
      end
      result_count <= result_count + 1;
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

  // --------------------------------------------------------------------------
  // Registers around a held last beat
  // --------------------------------------------------------------------------

  localparam logic [11:0] WATCHED [5] = '{12'h00C, 12'h064, 12'h008, 12'h040, 12'h060};
  localparam string       WATCHED_NAME [5] = '{"BLOCK_COUNT", "SAT_COUNT", "STATUS.BLOCK_DONE", "NOTCH_POWER0", "NOTCH_ACTIVE"};

  int hold_reads [BLOCKS];

  // Value of a watched register once a number of blocks have completed.
  // BLOCK_DONE is cleared before each block, so it is 1 only once the
  // watched block has completed.
  function automatic logic [31:0] watched_value(int field, int block, int completed);
    if (field == 0) return 32'(completed);
    if (field == 2) return 32'(completed > block);
    if (completed == 0) return 32'd0;
    if (field == 1) return vectors[TOTAL_WORDS + 2 * (completed - 1)][31:0];
    if (field == 3) return vectors[result_word((completed - 1) * RESULT_BEATS)][31:0];
    return vectors[TOTAL_WORDS + 2 * (completed - 1) + 1][31:0];
  endfunction

  // Reads one watched register every five hclk cycles. Each must keep the
  // previous block's value until beat 517 is taken, and show the new one
  // from 32 hclk cycles after it.
  task automatic watch_block(int block);
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] moved;
    real         sampled;
    real         first_new;
    bit          late [5];
    int          field;
    ahb_write(12'h008, 32'h0000_0040);
    field = 0;
    first_new = 0.0;
    late = '{default: 1'b0};
    while (!(late[0] && late[1] && late[2] && late[3] && late[4])) begin
      ahb_read(WATCHED[field], value);
      // The address was sampled on the rising edge half a cycle back
      sampled = $realtime - HCLK_PERIOD / 2.0;
      if (field == 2) value = 32'(value[6]);
      held = watched_value(field, block, block);
      moved = watched_value(field, block, block + 1);
      if (hold_left > 0) hold_reads[block]++;
      if (!block_finished[block] || sampled < last_beat_time[block]) begin
        if (value != held) begin
          if (errors < 20) begin
            $display("mismatch: %s read %0h at %0.1f ns with beat %0d of block %0d next, expected %0h", WATCHED_NAME[field], value,
                     sampled, result_count % RESULT_BEATS, block, held);
          end
          errors++;
        end
      end else if (sampled >= last_beat_time[block] + REPORT_CYCLES * HCLK_PERIOD) begin
        late[field] = 1'b1;
        if (value != moved) begin
          if (errors < 20) begin
            $display("mismatch: %s read %0h %0.1f ns after the last beat of block %0d, expected %0h", WATCHED_NAME[field], value,
                     sampled - last_beat_time[block], block, moved);
          end
          errors++;
        end
      end else if (value != held && value != moved) begin
        $display("mismatch: %s read %0h after the last beat of block %0d, expected %0h or %0h", WATCHED_NAME[field], value, block,
                 held, moved);
        errors++;
      end
      if (block_finished[block] && sampled >= last_beat_time[block] && value == moved && first_new == 0.0) first_new = sampled;
      field = (field + 1) % 5;
      repeat (3) @(negedge hclk);
    end
    $display("block %0d: %0d register reads while res_ready was held, first new value %0.1f ns after the last beat", block,
             hold_reads[block], first_new - last_beat_time[block]);
    if (hold_reads[block] < HOLD_CYCLES / 100) begin
      $display("mismatch: block %0d had %0d reads in the hold", block, hold_reads[block]);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          expected_power;
    hold = $test$plusargs("hold");
    if ($test$plusargs("faulty")) begin
      $readmemh("tests/cases/unit_top_faulty.mem", vectors);
    end else if (hold) begin
      $readmemh("tests/cases/unit_top_hold.mem", vectors);
    end else begin
      $readmemh("tests/cases/unit_top.mem", vectors);
    end
    if (!$value$plusargs("stalls=%d", stalls)) begin
      stalls = 0;
    end

    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    ahb_write(12'h010, vectors[0][31:0]);
    ahb_write(12'h014, vectors[1][31:0]);
    ahb_write(12'h018, vectors[2][31:0]);
    ahb_write(12'h01C, vectors[3][31:0]);
    for (int slot = 0; slot < 8; slot++) begin
      ahb_write(12'h020 + 12'(4 * slot), vectors[4 + slot][31:0]);
    end
    ahb_write(12'h004, 32'd1);
    @(negedge clk);
    streams_on = 1'b1;

    fork
      begin
        if (hold) begin
          for (int block = 0; block < BLOCKS; block++) watch_block(block);
        end
        wait (result_count == BLOCKS * RESULT_BEATS);
      end
      begin
        repeat (WATCHDOG) @(posedge clk);
        $display("BENCH FAIL: watchdog, %0d window, %0d tail and %0d result beats", window_total, tail_count, result_count);
        $finish;
      end
    join_any

    // Registers follow the compute domain within 32 hclk cycles
    repeat (40) @(posedge hclk);
    ahb_read(12'h00C, value);
    if (value != BLOCKS) begin
      $display("mismatch: BLOCK_COUNT %0d", value);
      errors++;
    end
    ahb_read(12'h008, value);
    if (value[5:2] != vectors[STATUS_WORD][3:0]) begin
      $display("mismatch: STATUS %08x", value);
      errors++;
    end
    ahb_read(12'h060, value);
    if (value != vectors[ACTIVE_WORD][31:0]) begin
      $display("mismatch: NOTCH_ACTIVE %02x expected %02x", value, vectors[ACTIVE_WORD][7:0]);
      errors++;
    end
    for (int slot = 0; slot < 8; slot++) begin
      ahb_read(12'h040 + 12'(4 * slot), value);
      expected_power = int'(vectors[result_word((BLOCKS - 1) * RESULT_BEATS + slot / 2)] >> (32 * (slot % 2)));
      if (value != 32'(expected_power)) begin
        $display("mismatch: NOTCH_POWER%0d %08x expected %08x", slot, value, 32'(expected_power));
        errors++;
      end
    end

    $display("cycles per block %0d", last_beat_cycle[1] - last_beat_cycle[0]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
