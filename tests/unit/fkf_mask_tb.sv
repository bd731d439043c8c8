// ============================================================================
// fkf_mask_tb.sv: mask and notch unit testbench
// ============================================================================

`timescale 1ns / 1ps

module fkf_mask_tb;

  localparam int MAX_WORDS = 80000;

  logic [31:0] vectors [MAX_WORDS];

  localparam real PERIOD_NS = 7.52;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  // Mask inputs
  logic         block_start = 1'b0;
  logic         start = 1'b0;
  logic [5:0]   frequency = '0;
  logic [3:0]   bin_exponent = '0;
  logic [5:0]   base = '0;
  logic [15:0]  vel_lo = '0;
  logic [15:0]  vel_hi = '0;
  logic [3:0]   smooth_shift = '0;
  logic [31:0]  threshold = '0;
  logic [7:0]   notch_enable = '0;
  logic [47:0]  notch_f = '0;
  logic [39:0]  notch_k = '0;
  logic [255:0] header_power = '0;
  logic [127:0] header_tag = '0;

  logic         mask_read_request;
  logic [11:0]  mask_read_addr;
  logic [63:0]  mask_read_data;
  logic [1:0]   mask_write_enable;
  logic [11:0]  mask_write_addr;
  logic [63:0]  mask_write_data;
  logic         done;
  logic         first_halve;
  logic [255:0] new_power;
  logic [127:0] new_tag;
  logic [7:0]   active;

  // Bench side of the register file
  logic [11:0]  side_read_addr = '0;
  logic [63:0]  side_read_data;
  logic [1:0]   side_write_enable = '0;
  logic [11:0]  side_write_addr = '0;
  logic [63:0]  side_write_data = '0;

  logic [127:0] read_data;

  // The mask's ports pass the registers that the top level puts at the file
  logic [11:0]  file_read_addr;
  logic [1:0]   file_write_enable;
  logic [11:0]  file_write_addr;
  logic [63:0]  file_write_data;

  fkf_regfile_port u_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_request       (mask_read_request),
    .read_request_addr  (mask_read_addr),
    .read_addr          (file_read_addr),
    .write_request      (mask_write_enable),
    .write_request_addr (mask_write_addr),
    .write_request_data (mask_write_data),
    .write_enable       (file_write_enable),
    .write_addr         (file_write_addr),
    .write_data         (file_write_data)
  );

  fkf_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_addr    ({file_read_addr, side_read_addr}),
    .read_data    (read_data),
    .write_enable ({file_write_enable, side_write_enable}),
    .write_addr   ({file_write_addr, side_write_addr}),
    .write_data   ({file_write_data, side_write_data})
  );

  assign side_read_data = read_data[63:0];
  assign mask_read_data = read_data[127:64];

  fkf_mask dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .block_start  (block_start),
    .start        (start),
    .frequency    (frequency),
    .bin_exponent (bin_exponent),
    .base         (base),
    .vel_lo       (vel_lo),
    .vel_hi       (vel_hi),
    .smooth_shift (smooth_shift),
    .threshold    (threshold),
    .notch_enable (notch_enable),
    .notch_f      (notch_f),
    .notch_k      (notch_k),
    .header_power (header_power),
    .header_tag   (header_tag),
    .read_request (mask_read_request),
    .read_addr    (mask_read_addr),
    .read_data    (mask_read_data),
    .write_enable (mask_write_enable),
    .write_addr   (mask_write_addr),
    .write_data   (mask_write_data),
    .done         (done),
    .first_halve  (first_halve),
    .new_power    (new_power),
    .new_tag      (new_tag),
    .active       (active)
  );

  // ==========================================================================
  // Clock and monitors
  // ==========================================================================

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int done_count = 0;
  bit done_halve;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if ($isunknown({mask_read_request, mask_read_addr, mask_write_enable, mask_write_addr, mask_write_data, done,
                      first_halve, new_power, new_tag, active})) begin
        $display("BENCH FAIL: unknown mask output in cycle %0d", cycle);
        errors++;
      end
      if (done) begin
        done_count++;
        done_halve = first_halve;
      end
    end
  end

  initial begin
    #(PERIOD_NS * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Register file access from the bench ports
  // ==========================================================================

  logic [31:0] expected [64];
  bit          known [64];

  task automatic load_half(input int offset, input int half);
    for (int p = 0; p < 32; p += 2) begin
      @(negedge clk);
      side_write_enable = 2'b11;
      side_write_addr   = {6'(half + p + 1), 6'(half + p)};
      side_write_data   = {vectors[offset + p + 1], vectors[offset + p]};
    end
    @(negedge clk);
    side_write_enable = 2'b00;
  endtask

  task automatic check_entries(input int block, input int f);
    for (int e = 0; e < 64; e += 2) begin
      @(negedge clk);
      side_read_addr = {6'(e + 1), 6'(e)};
      #(PERIOD_NS / 4.0);
      for (int i = 0; i < 2; i++) begin
        if (known[e + i] && side_read_data[32*i +: 32] !== expected[e + i]) begin
          $display("BENCH FAIL: block %0d f %0d entry %0d is %08x, expected %08x", block, f, e + i,
                   side_read_data[32*i +: 32], expected[e + i]);
          errors++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Blocks
  // ==========================================================================

  initial begin
    string vector_file;
    int blocks;
    int offset;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/unit_mask.mem";
    end
    $readmemh(vector_file, vectors);
    foreach (known[e]) begin
      known[e] = 1'b0;
    end

    // Reset with an edge, so that registers on idle gated clocks see it
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    blocks = vectors[0];
    offset = 1;
    for (int b = 0; b < blocks; b++) begin
      @(negedge clk);
      vel_lo       = vectors[offset][15:0];
      vel_hi       = vectors[offset][31:16];
      smooth_shift = vectors[offset + 1][3:0];
      threshold    = vectors[offset + 2];
      for (int s = 0; s < 8; s++) begin
        notch_enable[s]         = vectors[offset + 3 + s][31];
        notch_f[6*s +: 6]       = vectors[offset + 3 + s][5:0];
        notch_k[5*s +: 5]       = vectors[offset + 3 + s][12:8];
        header_power[32*s +: 32] = vectors[offset + 11 + s];
        header_tag[16*s +: 16]   = vectors[offset + 19 + s][15:0];
      end
      block_start = 1'b1;
      @(negedge clk);
      block_start = 1'b0;
      if (new_power !== '0 || new_tag !== '0 || active !== '0) begin
        $display("BENCH FAIL: block %0d results not cleared by block_start", b);
        errors++;
      end
      offset += 27;

      for (int f = 0; f < 64; f++) begin
        int half;
        int wait_cycles;
        half = int'(vectors[offset][13:8]);
        load_half(offset + 1, half);

        // Back to back on odd frequencies, one idle cycle on even ones
        if (f % 2 == 0) begin
          @(negedge clk);
        end
        frequency    = 6'(f);
        bin_exponent = vectors[offset][3:0];
        base         = 6'(half);
        start        = 1'b1;
        done_count   = 0;
        @(negedge clk);
        start        = 1'b0;
        frequency    = 6'(f + 17);
        bin_exponent = 4'(f + 5);
        base         = 6'(32 - half);
        wait_cycles  = 0;
        while (done_count == 0 && wait_cycles < 1000) begin
          @(negedge clk);
          wait_cycles++;
        end
        @(negedge clk);
        if (done_count != 1) begin
          $display("BENCH FAIL: block %0d f %0d done seen %0d times", b, f, done_count);
          errors++;
        end else if (done_halve != vectors[offset][16]) begin
          $display("BENCH FAIL: block %0d f %0d first_halve %0d, expected %0d", b, f, done_halve,
                   vectors[offset][16]);
          errors++;
        end
        for (int p = 0; p < 32; p++) begin
          expected[half + p] = vectors[offset + 33 + p];
          known[half + p]    = 1'b1;
        end
        check_entries(b, f);
        offset += 65;
      end

      for (int s = 0; s < 8; s++) begin
        if (new_power[32*s +: 32] !== vectors[offset + s]) begin
          $display("BENCH FAIL: block %0d slot %0d power %08x, expected %08x", b, s,
                   new_power[32*s +: 32], vectors[offset + s]);
          errors++;
        end
        if (new_tag[16*s +: 16] !== vectors[offset + 8 + s][15:0]) begin
          $display("BENCH FAIL: block %0d slot %0d tag %04x, expected %04x", b, s,
                   new_tag[16*s +: 16], vectors[offset + 8 + s][15:0]);
          errors++;
        end
      end
      if (active !== vectors[offset + 16][7:0]) begin
        $display("BENCH FAIL: block %0d active %02x, expected %02x", b, active, vectors[offset + 16][7:0]);
        errors++;
      end
      offset += 17;
    end

    $display("mask blocks run: %0d, cycles: %0d, errors: %0d", blocks, cycle, errors);
    if (errors == 0 && blocks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
