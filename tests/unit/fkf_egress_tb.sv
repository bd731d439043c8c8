// ============================================================================
// fkf_egress_tb.sv: tail port, egress and result port testbench
// ============================================================================

`timescale 1ns / 1ps

module fkf_egress_tb;

  localparam string VECTORS      = "tests/cases/unit_stream_egress.mem";
  localparam int    VECTOR_WORDS = 24576;
  localparam int    FAULTY       = 16;
  localparam int    ABORT        = 17;
  localparam int    GROUP_END    = 18;
  localparam int    RESULT_BEATS = 518;
  localparam int    WATCHDOG     = 400000;

  // Random streams
  localparam int SOURCE    = 0;
  localparam int SINK      = 1;
  localparam int SEQUENCER = 2;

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
      $display("fkf_egress_tb: watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "fkf_egress_tb: timed out");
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

  logic               tail_valid;
  logic               tail_ready;
  logic [63:0]        tail_data;
  logic               tail_last;
  logic               tail_port_valid;
  logic               tail_port_ready;
  logic [64:0]        tail_port_data;
  logic               egress_valid;
  logic               egress_ready;
  logic [63:0]        egress_data;
  logic               egress_last;
  logic               res_valid;
  logic               res_ready;
  logic [64:0]        res_port_data;
  logic               header_valid;
  logic [255:0]       header_power;
  logic [127:0]       header_tag;
  logic               header_release;
  logic               result_start;
  logic [255:0]       result_power;
  logic [127:0]       result_tag;
  logic               sample_valid;
  logic               sample_ready;
  logic [4:0]         sample_channel;
  logic               sample_is_tail;
  logic [3:0]         sample_pair;
  logic [31:0]        sample_data;
  logic signed [4:0]  sample_scale;
  logic               result_taken;
  logic               block_done;
  logic               event_tail_framing;
  logic               event_output_sat;
  logic [11:0]        sat_count;

  fkf_skid #(
    .WIDTH (65)
  ) u_tail_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (tail_valid),
    .in_ready  (tail_ready),
    .in_data   ({tail_last, tail_data}),
    .out_valid (tail_port_valid),
    .out_ready (tail_port_ready),
    .out_data  (tail_port_data)
  );

  fkf_egress dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .tail_valid         (tail_port_valid),
    .tail_ready         (tail_port_ready),
    .tail_data          (tail_port_data[63:0]),
    .tail_last          (tail_port_data[64]),
    .res_valid          (egress_valid),
    .res_ready          (egress_ready),
    .res_data           (egress_data),
    .res_last           (egress_last),
    .header_valid       (header_valid),
    .header_power       (header_power),
    .header_tag         (header_tag),
    .header_release     (header_release),
    .result_start       (result_start),
    .result_power       (result_power),
    .result_tag         (result_tag),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready),
    .sample_channel     (sample_channel),
    .sample_is_tail     (sample_is_tail),
    .sample_pair        (sample_pair),
    .sample_data        (sample_data),
    .sample_scale       (sample_scale),
    .result_taken       (result_taken),
    .block_done         (block_done),
    .event_tail_framing (event_tail_framing),
    .event_output_sat   (event_output_sat),
    .sat_count          (sat_count)
  );

  fkf_skid #(
    .WIDTH      (65),
    .READY_LATE (1'b1)
  ) u_res_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (egress_valid),
    .in_ready  (egress_ready),
    .in_data   ({egress_last, egress_data}),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_port_data)
  );

  // Last beat taken at the port, as the top level drives it
  assign result_taken = res_valid & res_ready & res_port_data[64];

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [63:0] vectors [VECTOR_WORDS];
  int          record_start [64];
  int          record_count;

  function automatic int tail_sent(int record);
    return int'(vectors[record_start[record]][15:0]);
  endfunction

  function automatic int pairs_sent(int record);
    return int'(vectors[record_start[record]][30:20]);
  endfunction

  function automatic int saturating_pairs(int record);
    return int'(vectors[record_start[record]][47:32]);
  endfunction

  function automatic int saturating_samples(int record);
    return int'(vectors[record_start[record]][59:48]);
  endfunction

  function automatic bit record_bit(int record, int position);
    return vectors[record_start[record]][position];
  endfunction

  // Offsets inside a record
  function automatic int tail_base(int record);
    return record_start[record] + 7;
  endfunction

  function automatic int scale_base(int record);
    return tail_base(record) + tail_sent(record);
  endfunction

  function automatic int raw_base(int record);
    return scale_base(record) + 32;
  endfunction

  function automatic int header_base(int record);
    return raw_base(record) + 512;
  endfunction

  function automatic int result_base(int record);
    return header_base(record) + 6;
  endfunction

  task automatic index_records();
    int position;
    position     = 1;
    record_count = int'(vectors[0]);
    for (int record = 0; record < record_count; record++) begin
      record_start[record] = position;
      position = result_base(record) + RESULT_BEATS;
    end
  endtask

  // --------------------------------------------------------------------------
  // Tail source
  // --------------------------------------------------------------------------

  // An aborted tail is cut short by the reset, which the egress may reach
  // before it has taken every beat.
  bit abort_now = 1'b0;

  task automatic send_tail(int record);
    int count;
    count = tail_sent(record);
    for (int beat = 0; beat < count && !abort_now; beat++) begin
      repeat (random_wait(SOURCE, 12)) @(posedge clk);
      // Gaps between the beats that follow a missing last
      if (stall != 0 && beat >= 262) begin
        repeat (1 + random_next(SOURCE) % 8) @(posedge clk);
      end
      tail_valid <= 1'b1;
      tail_data  <= vectors[tail_base(record) + beat];
      tail_last  <= (beat == count - 1) && !record_bit(record, ABORT);
      do begin
        @(negedge clk);
      end while (!tail_ready && !abort_now);
      @(posedge clk);
      // Idle cycles carry random data and last, which must be ignored.
      tail_valid <= 1'b0;
      tail_data  <= {random_next(SOURCE), random_next(SOURCE)};
      tail_last  <= random_next(SOURCE) % 2 == 0;
    end
  endtask

  task automatic send_tails(int first, int last);
    for (int record = first; record <= last; record++) begin
      send_tail(record);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequencer side
  // --------------------------------------------------------------------------

  task automatic check_header(int record, string when);
    logic [383:0] expected;
    for (int word = 0; word < 6; word++) begin
      expected[64*word +: 64] = vectors[header_base(record) + word];
    end
    if ({header_tag, header_power} !== expected) begin
      $display("fkf_egress_tb: block %0d header %s is %h, expected %h", record, when, {header_tag, header_power}, expected);
      errors++;
    end
  endtask

  task automatic send_samples(int record);
    int          count;
    int          index;
    logic [63:0] word;
    count = pairs_sent(record);
    for (int pair = 0; pair < count; pair++) begin
      repeat (random_wait(SEQUENCER, 5)) @(posedge clk);
      index          = pair % 32;
      word           = vectors[raw_base(record) + pair / 2];
      sample_valid   <= 1'b1;
      sample_channel <= 5'(pair / 32);
      sample_is_tail <= index >= 16;
      sample_pair    <= 4'(index % 16);
      sample_data    <= word[32*(pair % 2) +: 32];
      sample_scale   <= vectors[scale_base(record) + pair / 32][4:0];
      do begin
        @(negedge clk);
      end while (!sample_ready);
      @(posedge clk);
      sample_valid   <= 1'b0;
      sample_data    <= random_next(SEQUENCER);
      sample_channel <= 5'(random_next(SEQUENCER));
      sample_is_tail <= random_next(SEQUENCER) % 2 == 0;
      sample_pair    <= 4'(random_next(SEQUENCER));
      sample_scale   <= 5'(random_next(SEQUENCER));
    end
  endtask

  task automatic run_block(int record);
    if (record_bit(record, ABORT) && pairs_sent(record) == 0) begin
      return;
    end
    do begin
      @(negedge clk);
    end while (!header_valid);
    check_header(record, "when valid");
    repeat (random_wait(SEQUENCER, 40)) @(negedge clk);
    if (!header_valid) begin
      $display("fkf_egress_tb: block %0d header dropped before its release", record);
      errors++;
    end
    check_header(record, "at release");
    // The channel pass of a block waits for the completion of the one before
    while (done_record < record) @(negedge clk);
    @(posedge clk);
    header_release <= 1'b1;
    @(posedge clk);
    header_release <= 1'b0;
    repeat (random_wait(SEQUENCER, 3)) @(posedge clk);
    for (int word = 0; word < 4; word++) begin
      result_power[64*word +: 64] <= vectors[record_start[record] + 1 + word];
    end
    result_tag[63:0]   <= vectors[record_start[record] + 5];
    result_tag[127:64] <= vectors[record_start[record] + 6];
    result_start       <= 1'b1;
    start_cycle        = cycle;
    @(posedge clk);
    result_start <= 1'b0;
    repeat (random_wait(SEQUENCER, 20)) @(posedge clk);
    send_samples(record);
  endtask

  task automatic run_blocks(int first, int last);
    for (int record = first; record <= last; record++) begin
      run_block(record);
    end
  endtask

  // --------------------------------------------------------------------------
  // Result sink and event counters
  // --------------------------------------------------------------------------

  int start_cycle   = 0;
  int result_record = 0;
  int result_beat   = 0;
  int results_done  = 0;
  int done_pulses   = 0;
  bit done_expected = 1'b0;
  int sat_pulses    = 0;
  int done_record   = 0;
  int tail_events   = 0;
  bit sink_stall    = 1'b0;

  always @(posedge clk) begin
    if (stall != 0) begin
      sink_stall <= (random_next(SINK) % 5) == 0 ? ~sink_stall : sink_stall;
    end
  end

  assign res_ready = rst_n & ~sink_stall;

  always @(posedge clk) begin
    done_expected <= rst_n & result_taken;
    if (rst_n) begin
      // One block_done, in the cycle after the last beat is taken at the port
      if (block_done !== done_expected) begin
        $display("fkf_egress_tb: block_done is %b in cycle %0d, expected %b", block_done, cycle, done_expected);
        errors++;
      end
      if (block_done) begin
        done_pulses <= done_pulses + 1;
        if (done_pulses + 1 != results_done) begin
          $display("fkf_egress_tb: block_done pulse %0d after %0d results", done_pulses + 1, results_done);
          errors++;
        end
        done_record <= done_record + 1;
        // The count of the block is held in its block_done cycle
        if (sat_count !== 12'(saturating_samples(done_record))) begin
          $display("fkf_egress_tb: block %0d ended with sat_count %0d, expected %0d", done_record, sat_count,
                   saturating_samples(done_record));
          errors++;
        end
      end
      if (event_tail_framing) begin
        tail_events <= tail_events + 1;
      end
      if (event_output_sat) begin
        sat_pulses <= sat_pulses + 1;
      end
      if (res_valid && res_ready) begin
        if (res_port_data[63:0] !== vectors[result_base(result_record) + result_beat]) begin
          $display("fkf_egress_tb: block %0d beat %0d is %h, expected %h", result_record, result_beat,
                   res_port_data[63:0], vectors[result_base(result_record) + result_beat]);
          errors++;
        end
        if (res_port_data[64] !== (result_beat == RESULT_BEATS - 1)) begin
          $display("fkf_egress_tb: block %0d beat %0d has res_last %b", result_record, result_beat, res_port_data[64]);
          errors++;
        end
        if (result_beat == RESULT_BEATS - 1) begin
          if (sat_pulses + event_output_sat != saturating_pairs(result_record)) begin
            $display("fkf_egress_tb: block %0d had %0d saturation pulses, expected %0d", result_record,
                     sat_pulses + event_output_sat, saturating_pairs(result_record));
            errors++;
          end
          // One pair a cycle when nothing stalls
          if (stall == 0 && cycle - start_cycle > 1024 + 24) begin
            $display("fkf_egress_tb: block %0d took %0d cycles from result_start without stalls", result_record,
                     cycle - start_cycle);
            errors++;
          end
          sat_pulses    <= 0;
          results_done  <= results_done + 1;
          result_record <= result_record + 1;
          result_beat   <= 0;
        end else begin
          result_beat <= result_beat + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset in mid-frame
  // --------------------------------------------------------------------------

  // A tail beat is offered all through the reset and must not be taken.
  task automatic reset_pulse(int next_record);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    tail_valid <= 1'b1;
    tail_data  <= 64'h0123_4567_89AB_CDEF;
    tail_last  <= 1'b1;
    repeat (5) begin
      @(posedge clk);
      if (tail_ready || tail_port_valid || egress_valid || res_valid || header_valid || sample_ready) begin
        $display("fkf_egress_tb: stream state active in reset");
        errors++;
      end
    end
    result_record = next_record;
    done_record   = next_record;
    result_beat   = 0;
    sat_pulses    = 0;
    done_pulses   = results_done;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    tail_valid <= 1'b0;
    tail_last  <= 1'b0;
    @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int first;
    int expected_events;
    int expected_results;
    int limit;
    tail_valid     = 1'b0;
    tail_data      = '0;
    tail_last      = 1'b0;
    header_release = 1'b0;
    result_start   = 1'b0;
    result_power   = '0;
    result_tag     = '0;
    sample_valid   = 1'b0;
    sample_channel = '0;
    sample_is_tail = 1'b0;
    sample_pair    = '0;
    sample_data    = '0;
    sample_scale   = '0;
    $readmemh(VECTORS, vectors);
    index_records();
    if (record_count < 1 || record_count > 64 || vectors[record_start[record_count - 1]] === 'x) begin
      $display("fkf_egress_tb: %s does not hold the records it announces", VECTORS);
      errors++;
    end

    reset_pulse(0);

    first            = 0;
    expected_results = 0;
    for (int record = 0; record < record_count; record++) begin
      if (record_bit(record, GROUP_END)) begin
        tail_events     = 0;
        expected_events = 0;
        for (int member = first; member <= record; member++) begin
          expected_events += record_bit(member, FAULTY);
          expected_results += !record_bit(member, ABORT);
        end
        fork
          send_tails(first, record);
          begin
            run_blocks(first, record);
            if (record_bit(record, ABORT)) begin
              repeat (200) @(posedge clk);
              abort_now = 1'b1;
            end
          end
        join
        limit = cycle + 4000;
        while (results_done < expected_results && cycle < limit) begin
          @(negedge clk);
        end
        repeat (8) @(posedge clk);
        if (done_pulses != results_done) begin
          $display("fkf_egress_tb: %0d block_done pulses for %0d results after blocks %0d to %0d", done_pulses,
                   results_done, first, record);
          errors++;
        end
        if (results_done != expected_results) begin
          $display("fkf_egress_tb: %0d results after blocks %0d to %0d, expected %0d", results_done, first, record, expected_results);
          errors++;
        end
        if (tail_events != expected_events) begin
          $display("fkf_egress_tb: %0d tail framing events in blocks %0d to %0d, expected %0d",
                   tail_events, first, record, expected_events);
          errors++;
        end
        if (record_bit(record, ABORT)) begin
          reset_pulse(record + 1);
          abort_now = 1'b0;
        end
        first = record + 1;
      end
    end

    $display("fkf_egress_tb: %0d blocks, %0d results in %0d cycles, %0d errors", record_count, results_done, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "fkf_egress_tb: %0d errors", errors);
    end
  end

endmodule
