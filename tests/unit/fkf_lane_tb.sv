// ============================================================================
// fkf_lane_tb.sv: lane and register file unit testbench
// ============================================================================

`timescale 1ns / 1ps

module fkf_lane_tb;

  localparam int MAX_WORDS = 8192;

  logic [31:0] vectors [MAX_WORDS];

  localparam real PERIOD_NS = 7.52;
  int  issue_gap = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  // Lane issue port
  logic        issue_valid = 1'b0;
  logic [5:0]  issue_top = '0;
  logic [5:0]  issue_bottom = '0;
  logic [4:0]  issue_twiddle = '0;
  logic        issue_dif = 1'b0;
  logic        issue_inverse = 1'b0;
  logic        issue_stage_first = 1'b0;
  logic        issue_transform_first = 1'b0;
  logic        issue_transform_last = 1'b0;
  logic        issue_first_halve = 1'b0;

  logic [11:0] lane_read_addr;
  logic [63:0] lane_read_data;
  logic [1:0]  lane_write_enable;
  logic [11:0] lane_write_addr;
  logic [63:0] lane_write_data;
  logic        exponent_valid;
  logic [3:0]  exponent;
  logic        saturation;
  logic        busy;

  // Load and store side of the register file
  logic [11:0] side_read_addr = '0;
  logic [63:0] side_read_data;
  logic [1:0]  side_write_enable = '0;
  logic [11:0] side_write_addr = '0;
  logic [63:0] side_write_data = '0;

  logic [127:0] read_data;

  fkf_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_addr    ({side_read_addr, lane_read_addr}),
    .read_data    (read_data),
    .write_enable ({side_write_enable, lane_write_enable}),
    .write_addr   ({side_write_addr, lane_write_addr}),
    .write_data   ({side_write_data, lane_write_data})
  );

  assign lane_read_data = read_data[63:0];
  assign side_read_data = read_data[127:64];

  fkf_lane dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .issue_valid           (issue_valid),
    .issue_top             (issue_top),
    .issue_bottom          (issue_bottom),
    .issue_twiddle         (issue_twiddle),
    .issue_dif             (issue_dif),
    .issue_inverse         (issue_inverse),
    .issue_stage_first     (issue_stage_first),
    .issue_transform_first (issue_transform_first),
    .issue_transform_last  (issue_transform_last),
    .issue_first_halve     (issue_first_halve),
    .read_addr             (lane_read_addr),
    .read_data             (lane_read_data),
    .write_enable          (lane_write_enable),
    .write_addr            (lane_write_addr),
    .write_data            (lane_write_data),
    .exponent_valid        (exponent_valid),
    .exponent              (exponent),
    .saturation            (saturation),
    .busy                  (busy)
  );

  // ==========================================================================
  // Clock, cycle count and monitors
  // ==========================================================================

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int saturation_count = 0;
  int exponent_count = 0;
  logic [3:0] exponents [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if ($isunknown({lane_read_addr, lane_write_enable, lane_write_addr, lane_write_data,
                      exponent_valid, exponent, saturation, busy})) begin
        $display("BENCH FAIL: unknown lane output in cycle %0d", cycle);
        errors++;
      end
      if (saturation) begin
        saturation_count++;
      end
      if (exponent_valid) begin
        if (exponent_count < 4) begin
          exponents[exponent_count] = exponent;
        end
        exponent_count++;
      end
    end
  end

  initial begin
    #(PERIOD_NS * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Register file access from the side ports
  // ==========================================================================

  task automatic load_image(input int offset);
    for (int e = 0; e < 64; e += 2) begin
      @(negedge clk);
      side_write_enable = 2'b11;
      side_write_addr   = {6'(e + 1), 6'(e)};
      side_write_data   = {vectors[offset + e + 1], vectors[offset + e]};
    end
    @(negedge clk);
    side_write_enable = 2'b00;
  endtask

  task automatic check_image(input int offset, input int case_index);
    for (int e = 0; e < 64; e += 2) begin
      @(negedge clk);
      side_read_addr = {6'(e + 1), 6'(e)};
      #(PERIOD_NS / 4.0);
      for (int i = 0; i < 2; i++) begin
        if (side_read_data[32*i +: 32] !== vectors[offset + e + i]) begin
          $display("BENCH FAIL: case %0d entry %0d is %08x, expected %08x", case_index, e + i,
                   side_read_data[32*i +: 32], vectors[offset + e + i]);
          errors++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Issue sequence
  // ==========================================================================

  int ready [64];

  function automatic int bit_reverse(input int value, input int bits);
    int result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // Butterflies of a stage go in the order of the model, reversed on odd
  // stages so that the first butterflies of a stage need the last results of
  // the stage before. Each waits until both of its entries were written at
  // least issue_gap cycles after their producer.
  task automatic run_transform(input logic [31:0] descriptor);
    int size;
    int bits;
    int base;
    int span;
    int count;
    bit dif;
    bit first;
    size  = descriptor[3] ? 64 : 32;
    bits  = descriptor[3] ? 6 : 5;
    base  = descriptor[4] ? 32 : 0;
    dif   = descriptor[0];
    first = 1'b1;

    // One stage of 32 butterflies on entries (2m, 2m + 1) with twiddle m
    if (descriptor[5]) begin
      for (int m = 0; m < 32; m++) begin
        @(negedge clk);
        issue_valid           = 1'b1;
        issue_top             = 6'(2 * m);
        issue_bottom          = 6'(2 * m + 1);
        issue_twiddle         = 5'(m);
        issue_dif             = dif;
        issue_inverse         = descriptor[1];
        issue_first_halve     = descriptor[2];
        issue_stage_first     = (m == 0);
        issue_transform_first = (m == 0);
        issue_transform_last  = (m == 31);
      end
      bits = 0;
    end

    for (int stage = 0; stage < bits; stage++) begin
      span = dif ? size >> (stage + 1) : 1 << stage;
      for (int index = 0; index < size / 2; index++) begin
        int butterfly;
        int group;
        int j;
        int top;
        int bottom;
        butterfly = (stage % 2 != 0) ? size / 2 - 1 - index : index;
        group     = (butterfly / span) * 2 * span;
        j         = butterfly % span;
        top       = base + group + j;
        bottom    = top + span;
        @(negedge clk);
        while (ready[top] > cycle || ready[bottom] > cycle) begin
          issue_valid = 1'b0;
          @(negedge clk);
        end
        issue_valid           = 1'b1;
        issue_top             = 6'(top);
        issue_bottom          = 6'(bottom);
        issue_twiddle         = 5'(j * (size / (2 * span)) * (64 / size));
        issue_dif             = dif;
        issue_inverse         = descriptor[1];
        issue_first_halve     = descriptor[2];
        issue_stage_first     = (index == 0);
        issue_transform_first = first;
        issue_transform_last  = (stage == bits - 1 && index == size / 2 - 1);
        ready[top]            = cycle + issue_gap;
        ready[bottom]         = cycle + issue_gap;
        first                 = 1'b0;
      end
    end
    @(negedge clk);
    issue_valid           = 1'b0;
    issue_stage_first     = 1'b0;
    issue_transform_first = 1'b0;
    issue_transform_last  = 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    string vector_file;
    int cases;
    int offset;
    int last_issue;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/unit_lane.mem";
    end
    void'($value$plusargs("issue_gap=%d", issue_gap));
    $readmemh(vector_file, vectors);
    foreach (ready[e]) begin
      ready[e] = 0;
    end

    // Reset with an edge, so that registers on idle gated clocks see it
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    cases  = vectors[0];
    offset = 1;
    for (int c = 0; c < cases; c++) begin
      int transforms;
      int image;
      int expected_saturations;
      transforms = vectors[offset];
      image      = offset + 1 + transforms;
      load_image(image);
      saturation_count     = 0;
      exponent_count       = 0;
      expected_saturations = 0;
      for (int t = 0; t < transforms; t++) begin
        run_transform(vectors[offset + 1 + t]);
        expected_saturations += int'(vectors[offset + 1 + t][23:16]);
      end
      last_issue = cycle;
      while (busy) begin
        @(negedge clk);
      end
      if (cycle - last_issue > 6) begin
        $display("BENCH FAIL: case %0d busy for %0d cycles after the last issue", c, cycle - last_issue);
        errors++;
      end
      if (exponent_count != transforms) begin
        $display("BENCH FAIL: case %0d has %0d exponents, expected %0d", c, exponent_count, transforms);
        errors++;
      end
      for (int t = 0; t < transforms && t < exponent_count; t++) begin
        if (exponents[t] != vectors[offset + 1 + t][11:8]) begin
          $display("BENCH FAIL: case %0d transform %0d exponent %0d, expected %0d", c, t,
                   exponents[t], vectors[offset + 1 + t][11:8]);
          errors++;
        end
      end
      if (saturation_count != expected_saturations) begin
        $display("BENCH FAIL: case %0d has %0d saturating butterflies, expected %0d", c,
                 saturation_count, expected_saturations);
        errors++;
      end
      check_image(image + 64, c);
      offset = image + 128;
    end

    $display("lane cases run: %0d, cycles: %0d, errors: %0d", cases, cycle, errors);
    if (errors == 0 && cases > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
