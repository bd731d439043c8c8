// ============================================================================
// fkf_ingress_tb.sv: window port and ingress testbench
// ============================================================================

`timescale 1ns / 1ps

module fkf_ingress_tb;

  localparam string VECTORS      = "tests/cases/unit_stream_ingress.mem";
  localparam int    VECTOR_WORDS = 16384;
  localparam int    FAULTY       = 16;
  localparam int    ABORT        = 17;
  localparam int    GROUP_END    = 18;
  localparam int    WATCHDOG     = 400000;

  // Random streams
  localparam int SOURCE  = 0;
  localparam int READER  = 1;
  localparam int CONTROL = 2;

  // --------------------------------------------------------------------------
  // Clock, reset and settings
  // --------------------------------------------------------------------------

  real         period_ns = 7.52;
  int unsigned seed      = 1;
  int          stall     = 1;
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  int          cycle     = 0;
  int          errors    = 0;
  int unsigned random_state [3];

  // +seed=N draws another stall pattern, +stall=0 runs without stalls and
  // checks the throughput.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = (32'h9E37_79B9 * (seed + 1) + 32'(stream) * 32'h85EB_CA6B) | 32'd1;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("fkf_ingress_tb: watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "fkf_ingress_tb: timed out");
    end
  end

  // xorshift32, one stream for each process, so that runs repeat on any
  // simulator whatever order it runs the processes in
  function automatic int unsigned random_next(int stream);
    int unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  // A wait of 0 to limit cycles, often 0
  function automatic int random_wait(int stream, int limit);
    int unsigned value;
    value = random_next(stream);
    if (stall == 0 || value[1:0] != 2'd0) begin
      return 0;
    end
    return int'((value >> 8) % (limit + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        win_valid;
  logic        win_ready;
  logic [63:0] win_data;
  logic        win_last;
  logic        port_valid;
  logic        port_ready;
  logic [64:0] port_data;
  logic        ib_write_enable;
  logic        ib_write_buffer;
  logic        ib_write_half;
  logic [7:0]  ib_write_address;
  logic [1:0]  ib_write_lane;
  logic [15:0] ib_write_sample;
  logic [1:0]  window_full;
  logic [1:0]  window_faulty;
  logic [63:0] window_flags;
  logic [1:0]  window_release;
  logic        event_win_framing;

  fkf_skid #(
    .WIDTH (65)
  ) u_win_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (win_valid),
    .in_ready  (win_ready),
    .in_data   ({win_last, win_data}),
    .out_valid (port_valid),
    .out_ready (port_ready),
    .out_data  (port_data)
  );

  fkf_ingress dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .win_valid         (port_valid),
    .win_ready         (port_ready),
    .win_data          (port_data[63:0]),
    .win_last          (port_data[64]),
    .ib_write_enable   (ib_write_enable),
    .ib_write_buffer   (ib_write_buffer),
    .ib_write_half     (ib_write_half),
    .ib_write_address  (ib_write_address),
    .ib_write_lane     (ib_write_lane),
    .ib_write_sample   (ib_write_sample),
    .window_full       (window_full),
    .window_faulty     (window_faulty),
    .window_flags      (window_flags),
    .window_release    (window_release),
    .event_win_framing (event_win_framing)
  );

  // --------------------------------------------------------------------------
  // Input buffer model
  // --------------------------------------------------------------------------

  logic [63:0] buffer_memory [2][512];
  int          framing_events = 0;

  always @(posedge clk) begin
    if (rst_n && ib_write_enable) begin
      buffer_memory[ib_write_buffer][{ib_write_half, ib_write_address}][16*ib_write_lane +: 16] <= ib_write_sample;
    end
    if (rst_n && event_win_framing) begin
      framing_events <= framing_events + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [63:0] vectors [VECTOR_WORDS];
  int          record_start [64];
  int          record_count;

  function automatic int beats_sent(int record);
    return int'(vectors[record_start[record]][15:0]);
  endfunction

  function automatic bit record_bit(int record, int position);
    return vectors[record_start[record]][position];
  endfunction

  task automatic index_records();
    int position;
    position     = 1;
    record_count = int'(vectors[0]);
    for (int record = 0; record < record_count; record++) begin
      record_start[record] = position;
      position += 2 + beats_sent(record);
      if (!record_bit(record, ABORT)) begin
        position += 512;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Window source
  // --------------------------------------------------------------------------

  int window_cycles;

  task automatic send_window(int record);
    int base;
    int count;
    int start;
    base  = record_start[record];
    count = beats_sent(record);
    start = cycle;
    for (int beat = 0; beat < count; beat++) begin
      repeat (random_wait(SOURCE, 6)) @(posedge clk);
      // Gaps between the beats that follow a missing last
      if (stall != 0 && beat >= 512) begin
        repeat (1 + random_next(SOURCE) % 8) @(posedge clk);
      end
      win_valid <= 1'b1;
      win_data  <= vectors[base + 2 + beat];
      win_last  <= (beat == count - 1) && !record_bit(record, ABORT);
      do begin
        @(negedge clk);
      end while (!win_ready);
      @(posedge clk);
      // Idle cycles carry random data and last, which must be ignored.
      win_valid <= 1'b0;
      win_data  <= {random_next(SOURCE), random_next(SOURCE)};
      win_last  <= random_next(SOURCE) % 2 == 0;
    end
    window_cycles = cycle - start;
  endtask

  // Without stalls a written beat takes four cycles and a dropped beat one.
  // The allowances cover the two beats that the port holds and the pipeline.
  task automatic send_group(int first, int last);
    int count;
    int expected;
    for (int record = first; record <= last; record++) begin
      send_window(record);
      count    = beats_sent(record);
      expected = count > 512 ? 2054 + count - 512 : 4 * count + 4;
      if (stall == 0 && window_cycles > expected) begin
        $display("fkf_ingress_tb: window %0d took %0d cycles without stalls, expected %0d", record, window_cycles, expected);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Buffer reader
  // --------------------------------------------------------------------------

  // Flags, faulty mark and contents while the buffer is held
  task automatic compare_window(int record, int buffer, string when);
    int base;
    int mismatches;
    bit faulty;
    base   = record_start[record];
    faulty = record_bit(record, FAULTY);
    if (window_faulty[buffer] !== faulty) begin
      $display("fkf_ingress_tb: window %0d in buffer %0d faulty %b %s, expected %b", record, buffer,
               window_faulty[buffer], when, faulty);
      errors++;
    end
    if (!faulty) begin
      if (window_flags[32*buffer +: 32] !== vectors[base + 1][31:0]) begin
        $display("fkf_ingress_tb: window %0d flags %h %s, expected %h", record, window_flags[32*buffer +: 32],
                 when, vectors[base + 1][31:0]);
        errors++;
      end
      mismatches = 0;
      for (int word = 0; word < 512; word++) begin
        if (buffer_memory[buffer][word] !== vectors[base + 2 + beats_sent(record) + word]) begin
          if (mismatches < 4) begin
            $display("fkf_ingress_tb: window %0d word %0d is %h %s, expected %h", record, word,
                     buffer_memory[buffer][word], when, vectors[base + 2 + beats_sent(record) + word]);
          end
          mismatches++;
        end
      end
      errors += mismatches;
    end
  endtask

  // Some holds outlast a whole window, so the stream must wait for a buffer.
  task automatic check_window(int record, int buffer);
    do begin
      @(negedge clk);
    end while (!window_full[buffer]);
    compare_window(record, buffer, "when full");
    if (stall != 0 && random_next(READER) % 3 == 0) begin
      repeat (2000 + random_next(READER) % 4000) @(posedge clk);
    end else begin
      repeat (random_wait(READER, 400)) @(posedge clk);
    end
    @(negedge clk);
    compare_window(record, buffer, "at release");
    @(posedge clk);
    window_release[buffer] <= 1'b1;
    @(posedge clk);
    window_release[buffer] <= 1'b0;
    @(negedge clk);
    if (window_full[buffer]) begin
      $display("fkf_ingress_tb: buffer %0d still full after its release", buffer);
      errors++;
    end
  endtask

  // Buffers fill A, B, A, ... from reset on
  int next_buffer = 0;

  task automatic read_group(int first, int last);
    for (int record = first; record <= last; record++) begin
      if (!record_bit(record, ABORT)) begin
        check_window(record, next_buffer);
        next_buffer = 1 - next_buffer;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset in mid-frame
  // --------------------------------------------------------------------------

  // A beat is offered all through the reset and must not be taken.
  task automatic reset_pulse();
    @(negedge clk);
    rst_n       = 1'b0;
    next_buffer = 0;
    @(posedge clk);
    win_valid <= 1'b1;
    win_data  <= 64'h0123_4567_89AB_CDEF;
    win_last  <= 1'b1;
    repeat (5) begin
      @(posedge clk);
      if (win_ready || port_valid || ib_write_enable || window_full != 2'b00 || window_flags != 64'd0) begin
        $display("fkf_ingress_tb: stream or buffer state active in reset");
        errors++;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    win_valid <= 1'b0;
    win_last  <= 1'b0;
    @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int first;
    int expected_events;
    win_valid      = 1'b0;
    win_data       = '0;
    win_last       = 1'b0;
    window_release = 2'b00;
    $readmemh(VECTORS, vectors);
    index_records();
    if (record_count < 1 || record_count > 64 || vectors[record_start[record_count - 1]] === 'x) begin
      $display("fkf_ingress_tb: %s does not hold the records it announces", VECTORS);
      errors++;
    end

    reset_pulse();

    first = 0;
    for (int record = 0; record < record_count; record++) begin
      if (record_bit(record, GROUP_END)) begin
        framing_events  = 0;
        expected_events = 0;
        for (int member = first; member <= record; member++) begin
          expected_events += record_bit(member, FAULTY);
        end
        fork
          send_group(first, record);
          read_group(first, record);
        join
        repeat (8) @(posedge clk);
        if (record_bit(record, ABORT)) begin
          repeat (random_wait(CONTROL, 3)) @(posedge clk);
          reset_pulse();
        end
        if (framing_events != expected_events) begin
          $display("fkf_ingress_tb: %0d framing events in windows %0d to %0d, expected %0d",
                   framing_events, first, record, expected_events);
          errors++;
        end
        if (window_full != 2'b00) begin
          $display("fkf_ingress_tb: a buffer is full after windows %0d to %0d", first, record);
          errors++;
        end
        first = record + 1;
      end
    end

    $display("fkf_ingress_tb: %0d windows in %0d cycles, %0d errors", record_count, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "fkf_ingress_tb: %0d errors", errors);
    end
  end

endmodule
