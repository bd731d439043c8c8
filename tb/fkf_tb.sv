// ==========================================================================
// fkf_tb.sv: self-checking top-level testbench of fkf
// ==========================================================================

`timescale 1ns / 1ps

module fkf_tb;

    // ======================================================================
    // Vector layout
    // ======================================================================

    localparam int MaxRecords   = 16;
    localparam int RecordWords  = 1305;
    localparam int VectorWords  = 1 + MaxRecords * RecordWords;
    localparam int WindowBeats  = 512;
    localparam int TailBeats    = 262;
    localparam int ResultBeats  = 518;
    localparam int HeaderBeats  = 6;

    localparam int FlagsWord    = 0;
    localparam int VelocityWord = 1;
    localparam int ControlWord  = 2;
    localparam int LimitWord    = 3;
    localparam int BinWord      = 4;
    localparam int ExpectWord   = 12;
    localparam int WindowWord   = 13;
    localparam int TailWord     = 525;
    localparam int ResultWord   = 787;

    localparam int FlagCommit    = 0;
    localparam int FlagWinEarly  = 1;
    localparam int FlagWinLate   = 2;
    localparam int FlagTailEarly = 3;
    localparam int FlagTailLate  = 4;
    localparam int FlagDiscard   = 5;

    localparam logic [63:0] Unloaded = 64'hA5C3_0F1E_96B4_7D28;

    // Block period of the workload run with LANES = 1 and LANES = 2. The
    // schedule does not depend on the clock ratio or the seed, so the run
    // must show one of these exactly. A schedule change or new workload
    // vectors must measure them again.
    localparam int PeriodOneLane  = 26174;
    localparam int PeriodTwoLanes = 13306;

    // ======================================================================
    // Register map
    // ======================================================================

    localparam logic [11:0] IdAddr         = 12'h000;
    localparam logic [11:0] CommitAddr     = 12'h004;
    localparam logic [11:0] StatusAddr     = 12'h008;
    localparam logic [11:0] BlockCountAddr = 12'h00C;
    localparam logic [11:0] VelLoAddr      = 12'h010;
    localparam logic [11:0] VelHiAddr      = 12'h014;
    localparam logic [11:0] NotchCtrlAddr  = 12'h018;
    localparam logic [11:0] ThresholdAddr  = 12'h01C;
    localparam logic [11:0] BinAddr        = 12'h020;
    localparam logic [11:0] PowerAddr      = 12'h040;
    localparam logic [11:0] ActiveAddr     = 12'h060;
    localparam logic [11:0] SatCountAddr   = 12'h064;
    localparam logic [11:0] FirstUnmapped  = 12'h068;

    localparam logic [31:0] BinMask        = 32'h8000_1F3F;

    localparam int StatusComputeReset = 0;
    localparam int StatusCommitPending = 1;
    localparam int StatusBlockDone = 6;

    // Model's BLOCK_DONE in the expected word, a bit for each case
    localparam int DoneStep         = 10;
    localparam int DoneFabricOne    = 11;
    localparam int DoneFabricTwo    = 12;
    localparam int DoneMeet         = 13;
    localparam int DoneFabricBefore = 14;
    localparam int DoneBurst        = 15;

    // Two block ends must be more than CompletionGap hclk periods apart: a
    // report follows the previous one within 32 cycles, and 8 more cover
    // the crossing of the request and its capture. hresetn stays
    // ResetClearance cycles from every block end, so that the first report
    // after its release brings the count of the blocks completed before it.
    localparam int CompletionGap  = 40;
    localparam int ResetClearance = 64;
    localparam int BurstCycles    = 80;
    localparam int PlanSize       = 128;

    // ======================================================================
    // Ports
    // ======================================================================

    logic        clk;
    logic        rst_n   = 1'b1;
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
    logic        hclk;
    logic        hresetn = 1'b1;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [2:0]  hburst;
    logic [3:0]  hprot;
    logic        hmastlock;
    logic [31:0] hwdata;
    logic        hready;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    fkf dut (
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
        .hburst     (hburst),
        .hprot      (hprot),
        .hmastlock  (hmastlock),
        .hwdata     (hwdata),
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hrdata     (hrdata),
        .hresp      (hresp),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    fkf_stream_source u_window (
        .clk   (clk),
        .rst_n (rst_n),
        .ready (win_ready),
        .valid (win_valid),
        .data  (win_data),
        .last  (win_last)
    );

    fkf_stream_source u_tail (
        .clk   (clk),
        .rst_n (rst_n),
        .ready (tail_ready),
        .valid (tail_valid),
        .data  (tail_data),
        .last  (tail_last)
    );

    fkf_ahb_master u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hburst    (hburst),
        .hprot     (hprot),
        .hmastlock (hmastlock),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hrdata    (hrdata),
        .hresp     (hresp)
    );

    assign scan_en   = 1'b0;
    assign test_mode = 1'b0;
    assign scan_in   = 8'h00;

    // ======================================================================
    // Run settings
    // ======================================================================

    string test_name;
    string vector_file;
    int    seed;
    real   clk_period  = 7.52;
    real   hclk_period = 10.0;
    real   hclk_phase  = 3.17;
    real   skew        = 1.0;

    bit    run_workload;
    bit    run_stalls;
    bit    run_ahb;
    bit    run_commit;
    bit    run_rstn;
    bit    run_hresetn;
    bit    run_tail_behind;
    bit    run_framing;
    bit    run_count_poll;
    bit    run_meet;
    int    stall_percent;

    task automatic fail(input string message);
        $display("BENCH FAIL %s: %s (time %0t)", test_name, message, $time);
        $error("%s", message);
        $finish;
    endtask

    // ======================================================================
    // Clocks
    // ======================================================================

    initial begin
        if ($value$plusargs("period_ns=%f", clk_period))
            $display("clk period %0.3f ns", clk_period);
        clk = 1'b0;
        #(clk_period);
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // The fabric clock starts at an odd phase so that its edges drift
    // against clk through the run.
    initial begin
        if ($value$plusargs("hclk_period_ns=%f", hclk_period))
            $display("hclk period %0.3f ns", hclk_period);
        hclk = 1'b0;
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic align_clk();
        @(posedge clk);
        #(skew);
    endtask

    task automatic align_hclk();
        @(posedge hclk);
        #(skew);
    endtask

    // ======================================================================
    // Vectors
    // ======================================================================

    logic [63:0] vectors [VectorWords];
    int          records;
    logic [63:0] flags   [MaxRecords];
    bit          commits [MaxRecords];
    bit          discards[MaxRecords];
    logic [3:0]  events  [MaxRecords];
    logic [31:0] model_id;

    function automatic logic [63:0] record_word(input int record, input int offset);
        return vectors[1 + record * RecordWords + offset];
    endfunction

    // Configuration register i of a record: VEL_LO, VEL_HI, NOTCH_CTRL,
    // NOTCH_THRESHOLD, NOTCH_BIN0 to NOTCH_BIN7
    function automatic logic [31:0] record_config(input int record, input int index);
        logic [63:0] velocity;
        velocity = record_word(record, VelocityWord);
        case (index)
            0:       return {16'h0, velocity[15:0]};
            1:       return {16'h0, velocity[31:16]};
            2:       return record_word(record, ControlWord) & 32'hF;
            3:       return record_word(record, LimitWord);
            default: return record_word(record, BinWord + index - 4) & BinMask;
        endcase
    endfunction

    function automatic logic record_done(input int record, input int field);
        logic [63:0] outcome;
        outcome = record_word(record, ExpectWord);
        return outcome[field];
    endfunction

    // Saturated hop and new tail samples of a record's block, 0 to 2,048
    function automatic logic [31:0] record_sat_count(input int record);
        logic [63:0] outcome;
        outcome = record_word(record, ExpectWord);
        return {20'h0, outcome[27:16]};
    endfunction

    function automatic logic [11:0] config_addr(input int index);
        return VelLoAddr + 12'(4 * index);
    endfunction

    function automatic logic [31:0] config_mask(input int index);
        case (index)
            0, 1:    return 32'h0000_FFFF;
            2:       return 32'h0000_000F;
            3:       return 32'hFFFF_FFFF;
            default: return BinMask;
        endcase
    endfunction

    function automatic logic [31:0] config_reset(input int index);
        case (index)
            1:       return 32'h0000_FFFF;
            3:       return 32'hFFFF_FFFF;
            default: return 32'h0;
        endcase
    endfunction

    function automatic int next_block(input int record);
        int r;
        r = record;
        while (r < records && discards[r]) r++;
        return r;
    endfunction

    // The cases are read from the tree that holds this file, so that a
    // patched copy of the sources reads its own when run from the root.
    task automatic find_vectors();
        string path;
        int    cut;
        if ($value$plusargs("vectors=%s", vector_file)) return;
        path = `__FILE__;
        cut  = path.len() - 12;
        if (cut < 0 || path.substr(cut, path.len() - 1) != "tb/fkf_tb.sv")
            fail($sformatf("cannot place tests/cases beside %s", path));
        vector_file = {path.substr(0, cut - 1), "tests/cases/", test_name, ".mem"};
    endtask

    task automatic load_vectors();
        logic [63:0] word;
        logic [63:0] outcome;
        int          span;

        for (int i = 0; i < VectorWords; i++) vectors[i] = Unloaded;
        $readmemh(vector_file, vectors);

        if (vectors[0] === Unloaded || $isunknown(vectors[0]))
            fail($sformatf("no vectors read from %s", vector_file));
        if (vectors[0] < 1 || vectors[0] > MaxRecords)
            fail($sformatf("%s holds %0d blocks, 1 to %0d supported", vector_file,
                           vectors[0], MaxRecords));
        records = int'(vectors[0]);
        span = 1 + records * RecordWords;
        if (vectors[span - 1] === Unloaded)
            fail($sformatf("%s is shorter than its %0d blocks", vector_file, records));
        if (span < VectorWords && vectors[span] !== Unloaded)
            fail($sformatf("%s is longer than its %0d blocks", vector_file, records));
        for (int i = 0; i < span; i++)
            if ($isunknown(vectors[i])) fail($sformatf("unknown word %0d in %s", i, vector_file));

        for (int r = 0; r < records; r++) begin
            word        = record_word(r, FlagsWord);
            flags[r]    = word;
            commits[r]  = word[FlagCommit];
            discards[r] = word[FlagDiscard];
            if (word[15:6] != 0 || (word[FlagWinEarly] && word[FlagWinLate])
                    || (word[FlagTailEarly] && word[FlagTailLate]))
                fail($sformatf("block %0d has bad flags 0x%016h", r, word));
            if ((word[FlagWinEarly] && word[31:16] >= WindowBeats - 1)
                    || (word[FlagWinLate] && word[31:16] == 0)
                    || (word[FlagTailEarly] && word[47:32] >= TailBeats - 1)
                    || (word[FlagTailLate] && word[47:32] == 0))
                fail($sformatf("block %0d has a bad frame length in 0x%016h", r, word));
            outcome     = record_word(r, ExpectWord);
            events[r]   = {outcome[9:8], word[FlagTailEarly] | word[FlagTailLate],
                           word[FlagWinEarly] | word[FlagWinLate]};
            if (outcome[27:16] > 2048 || outcome[9] != (outcome[27:16] != 0))
                fail($sformatf("block %0d has a bad saturation count in 0x%016h", r, outcome));
            if (r == 0) model_id = outcome[63:32];
            if (outcome[63:32] !== model_id || outcome[31:28] !== 4'h0)
                fail($sformatf("block %0d has a bad ID or BLOCK_DONE field in 0x%016h", r, outcome));
        end
        if (next_block(0) == records) fail("every block is discarded");
        $display("%s: %0d blocks from %s", test_name, records, vector_file);
    endtask

    // ======================================================================
    // Progress
    // ======================================================================

    logic [MaxRecords-1:0] commit_done    = '0;
    logic [MaxRecords-1:0] window_started = '0;
    logic [MaxRecords-1:0] window_done    = '0;
    logic [MaxRecords-1:0] tail_done      = '0;
    logic [MaxRecords-1:0] result_first   = '0;
    logic [MaxRecords-1:0] result_header  = '0;
    logic [MaxRecords-1:0] result_done    = '0;
    logic [MaxRecords-1:0] checked        = '0;
    logic [MaxRecords-1:0] discard_done   = '0;

    int      window_record        = -1;
    int      window_beat          = 0;
    int      result_record        = 0;
    int      result_beat          = 0;
    int      blocks_since_reset   = 0;
    int      blocks_completed     = 0;
    int      mismatches           = 0;
    longint  done_cycle [MaxRecords];
    realtime done_time  [MaxRecords];
    int      last_done_record     = -1;
    realtime last_done_time       = 0;
    realtime closest_gap          = 0;
    longint  last_progress        = 0;
    bit      running              = 0;
    realtime hresetn_release_time = 0;
    realtime rst_n_release_time   = 0;

    // ======================================================================
    // Protocol monitors
    // ======================================================================

    int          edges_since_release = 0;
    logic        held_valid          = 1'b0;
    logic [63:0] held_data           = '0;
    logic        held_last           = 1'b0;

    // Ready and result valid stay low in reset and for the two edges that
    // the reset synchronizer takes after rst_n rises.
    always @(posedge clk) begin
        if (running) begin
            if ($isunknown({win_ready, tail_ready, res_valid}))
                fail("win_ready, tail_ready or res_valid unknown");
            if ((!rst_n || edges_since_release < 2) && (win_ready || tail_ready || res_valid))
                fail($sformatf("stream active in compute reset (edge %0d after release)",
                               edges_since_release));
            if (res_valid && $isunknown({res_data, res_last}))
                fail("res_data or res_last unknown with res_valid");
            if (held_valid && rst_n && edges_since_release >= 2
                    && !(res_valid && res_data === held_data && res_last === held_last))
                fail("result beat changed or withdrawn before it was taken");
            if ((win_valid && win_ready) || (tail_valid && tail_ready) || (res_valid && res_ready))
                last_progress <= cycle;
        end
        held_valid <= res_valid && !res_ready && rst_n;
        held_data  <= res_data;
        held_last  <= res_last;
        if (!rst_n) edges_since_release <= 0;
        else if (edges_since_release < 2) edges_since_release <= edges_since_release + 1;
    end

    always @(posedge hclk) begin
        if (running && !hresetn && !(hreadyout === 1'b1 && hresp === 1'b0))
            fail("hreadyout low or hresp high while hresetn is asserted");
        if (running && hresetn && $isunknown({hreadyout, hresp}))
            fail("hreadyout or hresp unknown");
    end

    // ======================================================================
    // BLOCK_DONE clears
    // ======================================================================

    bit          status_write_phase = 0;
    bit          reset_since_clear  = 0;
    logic [15:0] fabric_reset_count = '0;
    int          done_clears        = 0;

    // A W1C write of BLOCK_DONE, seen in its data phase
    always @(posedge hclk) begin
        if (!hresetn) begin
            status_write_phase = 0;
            reset_since_clear  = 1;
        end else begin
            if (status_write_phase && hreadyout === 1'b1 && hwdata[StatusBlockDone] === 1'b1) begin
                done_clears++;
                reset_since_clear = 0;
            end
            status_write_phase = hready === 1'b1 && hsel && htrans[1] && hwrite && hsize == 3'b010
                                 && haddr == StatusAddr;
        end
    end

    // ======================================================================
    // Watchdog
    // ======================================================================

    initial begin
        wait (running);
        forever begin
            repeat (1000) @(posedge clk);
            if (cycle - last_progress > 80000)
                fail($sformatf("watchdog, no stream beat for %0d cycles", cycle - last_progress));
            if (cycle > longint'(records + 2) * 90000)
                fail($sformatf("watchdog, run exceeds %0d cycles", (records + 2) * 90000));
        end
    end

    // ======================================================================
    // Result checker
    // ======================================================================

    function automatic string beat_name(input int beat);
        int channel;
        int part;
        if (beat < HeaderBeats) return $sformatf("header beat %0d", beat);
        channel = (beat - HeaderBeats) / 16;
        part    = (beat - HeaderBeats) % 16;
        if (part < 8)
            return $sformatf("channel %0d hop samples %0d..%0d", channel, 4 * part, 4 * part + 3);
        return $sformatf("channel %0d tail samples %0d..%0d", channel, 4 * (part - 8),
                         4 * (part - 8) + 3);
    endfunction

    task automatic take_result_beat();
        logic [63:0] expected;
        logic        expected_last;
        int          record;

        record = result_record;
        if (record >= records)
            fail($sformatf("result beat 0x%016h after the last block", res_data));
        expected      = record_word(record, ResultWord + result_beat);
        expected_last = (result_beat == ResultBeats - 1);
        if (res_data !== expected || res_last !== expected_last) begin
            mismatches++;
            $display("MISMATCH block %0d beat %0d (%s): res_data 0x%016h res_last %b, expected 0x%016h res_last %b",
                     record, result_beat, beat_name(result_beat), res_data, res_last,
                     expected, expected_last);
            if (mismatches >= 8) fail("result mismatches");
        end

        if (result_beat == 0) result_first[record] = 1'b1;
        if (result_beat == HeaderBeats - 1) result_header[record] = 1'b1;
        if (result_beat == ResultBeats - 1) begin
            if (mismatches > 0) fail($sformatf("block %0d result mismatches", record));

            // Block end spacing
            if (last_done_record >= 0) begin
                if ($realtime - last_done_time <= CompletionGap * hclk_period)
                    fail($sformatf("block %0d completed %0.1f hclk periods after block %0d, more than %0d required",
                                   record, ($realtime - last_done_time) / hclk_period, last_done_record,
                                   CompletionGap));
                if (closest_gap == 0 || $realtime - last_done_time < closest_gap)
                    closest_gap = $realtime - last_done_time;
            end
            last_done_record = record;
            last_done_time   = $realtime;

            done_cycle[record] = cycle;
            done_time[record]  = $realtime;
            blocks_since_reset++;
            blocks_completed++;
            result_done[record] = 1'b1;
            $display("block %0d (section %0d) done at cycle %0d, SAT_COUNT %0d expected", record,
                     flags[record][63:48], cycle, record_sat_count(record));
            result_record = next_block(record + 1);
            result_beat   = 0;
        end else begin
            result_beat++;
        end
    endtask

    // In the stalls run res_ready also drops for bursts of up to 400
    // cycles, long enough to back the inverse time pass up into the lane.
    initial begin
        int burst;
        burst     = 0;
        res_ready = 1'b0;
        wait (running);
        forever begin
            @(posedge clk);
            if (res_valid === 1'b1 && res_ready) take_result_beat();
            #(skew);
            if (stall_percent == 0) begin
                res_ready = 1'b1;
            end else if (burst > 0) begin
                res_ready = 1'b0;
                burst--;
            end else begin
                res_ready = ($urandom_range(99) >= stall_percent);
                if ($urandom_range(999) < 3) burst = $urandom_range(400, 20);
            end
        end
    end

    // ======================================================================
    // Register access
    // ======================================================================

    // Expected outcome of each listed transfer, by list index
    bit          plan_error [PlanSize];
    bit          plan_check [PlanSize];
    bit          plan_nowait[PlanSize];
    logic [31:0] plan_value [PlanSize];
    logic [31:0] plan_mask  [PlanSize];

    logic [31:0] fabric_config [12];

    task automatic plan_clear();
        u_ahb.clear();
        for (int i = 0; i < PlanSize; i++) begin
            plan_error[i]  = 0;
            plan_check[i]  = 0;
            plan_nowait[i] = 0;
        end
    endtask

    task automatic plan_read(input logic [11:0] addr, input logic [31:0] value,
                             input logic [31:0] mask);
        u_ahb.push_read(addr);
        plan_check[u_ahb.list_count - 1] = 1;
        plan_value[u_ahb.list_count - 1] = value;
        plan_mask[u_ahb.list_count - 1]  = mask;
    endtask

    // A read placed in the cycle after the previous transfer, with no filler
    task automatic plan_read_next(input logic [11:0] addr, input logic [31:0] value,
                                  input logic [31:0] mask);
        u_ahb.push(1'b1, 2'b10, 1'b0, 3'b010, addr, $urandom, 0);
        plan_check[u_ahb.list_count - 1] = 1;
        plan_value[u_ahb.list_count - 1] = value;
        plan_mask[u_ahb.list_count - 1]  = mask;
    endtask

    task automatic plan_write(input logic [11:0] addr, input logic [31:0] data);
        u_ahb.push_write(addr, data);
    endtask

    task automatic plan_error_transfer(input logic write, input logic [2:0] size,
                                       input logic [11:0] addr, input logic [31:0] data);
        u_ahb.push(1'b1, 2'b10, write, size, addr, data, 0);
        plan_error[u_ahb.list_count - 1] = 1;
    endtask

    task automatic plan_quiet(input logic [1:0] trans, input logic write,
                              input logic [11:0] addr, input logic [31:0] data);
        u_ahb.push(1'b1, trans, write, 3'b010, addr, data, 0);
        plan_nowait[u_ahb.list_count - 1] = 1;
    endtask

    task automatic plan_other(input int waits);
        u_ahb.push(1'b0, 2'b10, 1'($urandom), 3'b010, 12'($urandom), $urandom, waits);
    endtask

    task automatic plan_run(input string name);
        u_ahb.execute();
        if (u_ahb.aborted) fail($sformatf("%s cut by hresetn", name));
        for (int i = 0; i < u_ahb.list_count; i++) begin
            if (!u_ahb.list[i].select) continue;
            if (u_ahb.response[i] !== plan_error[i])
                fail($sformatf("%s: transfer %0d at 0x%03h answered %s, expected %s", name, i,
                               u_ahb.list[i].addr, u_ahb.response[i] ? "ERROR" : "OKAY",
                               plan_error[i] ? "ERROR" : "OKAY"));
            if (plan_nowait[i] && u_ahb.waits[i] != 0)
                fail($sformatf("%s: idle or busy transfer %0d had %0d wait states", name, i,
                               u_ahb.waits[i]));
            if (plan_check[i] && (u_ahb.read_data[i] & plan_mask[i]) !== (plan_value[i] & plan_mask[i]))
                fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                               name, u_ahb.list[i].addr, u_ahb.read_data[i], plan_value[i],
                               plan_mask[i]));
        end
    endtask

    task automatic write_config(input logic [31:0] values [12]);
        plan_clear();
        for (int i = 0; i < 12; i++) plan_write(config_addr(i), values[i]);
        plan_run("configuration write");
        for (int i = 0; i < 12; i++) fabric_config[i] = values[i] & config_mask(i);
    endtask

    task automatic check_config();
        plan_clear();
        for (int i = 0; i < 12; i++) plan_read(config_addr(i), fabric_config[i], 32'hFFFF_FFFF);
        plan_run("configuration read-back");
    endtask

    // Polls COMMIT until the compute domain has taken the pending set
    task automatic await_commit_taken(input string name);
        logic [31:0] value;
        for (int i = 0; i < 64; i++) begin
            u_ahb.read(CommitAddr, value);
            if (value[0] === 1'b0) return;
            repeat (2) align_hclk();
        end
        fail($sformatf("%s: COMMIT still pending after 64 polls", name));
    endtask

    task automatic await_compute_report(input string name);
        logic [31:0] value;
        for (int i = 0; i < 64; i++) begin
            u_ahb.read(StatusAddr, value);
            if (value[StatusComputeReset] === 1'b0) return;
            repeat (2) align_hclk();
        end
        fail($sformatf("%s: STATUS.COMPUTE_RESET still set after 64 polls", name));
    endtask

    // ======================================================================
    // Commit
    // ======================================================================

    int commits_held  = 0;
    int commit_trials = 0;
    int split_updates = 0;

    task automatic commit_record(input int record);
        logic [31:0] values [12];
        for (int i = 0; i < 12; i++) values[i] = record_config(record, i);
        u_ahb.lock();
        write_config(values);
        u_ahb.write(CommitAddr, 32'h1);
        await_commit_taken($sformatf("commit of block %0d", record));
        check_config();
        u_ahb.unlock();
    endtask

    // A first set with both velocity bounds moved is committed, and the
    // record's bounds follow with a second commit a few cycles later, so
    // that the second COMMIT write meets the handshake that takes the first.
    task automatic commit_record_twice(input int record);
        logic [31:0] values [12];
        int          second;
        bit          held;

        held = 0;
        for (int trial = 0; trial < 16 && !(held && trial >= 2); trial++) begin
            for (int i = 0; i < 12; i++) values[i] = record_config(record, i);
            values[0] = values[0] ^ 32'h0000_0180;
            values[1] = values[1] ^ 32'h0000_0300;
            u_ahb.lock();
            write_config(values);

            plan_clear();
            plan_write(CommitAddr, 32'h1);
            for (int gap = 0; gap < trial % 5; gap++) plan_other(0);
            plan_write(VelLoAddr, record_config(record, 0));
            plan_write(VelHiAddr, record_config(record, 1));
            plan_write(CommitAddr, 32'h1);
            second = u_ahb.list_count - 1;
            plan_read_next(CommitAddr, 32'h1, 32'h1);
            plan_run("double commit");
            fabric_config[0] = record_config(record, 0);
            fabric_config[1] = record_config(record, 1);

            commit_trials++;
            if (u_ahb.waits[second] > 12)
                fail($sformatf("second COMMIT held for %0d cycles", u_ahb.waits[second]));
            if (u_ahb.waits[second] > 0) begin
                held = 1;
                commits_held++;
            end
            await_commit_taken($sformatf("double commit of block %0d", record));
            check_config();
            u_ahb.unlock();
        end
    endtask

    // ======================================================================
    // Block registers
    // ======================================================================

    logic [3:0] seen_early [MaxRecords] = '{default: '0};
    bit         burst_run  [MaxRecords] = '{default: 0};
    logic [3:0] carried_events          = '0;
    int         relax_below             = 0;

    // Framing and transform events of the next two blocks can precede the
    // check of this one, because their windows and forward time passes
    // overlap it. An output saturation only arises in a block's own
    // inverse time pass, so it is never allowed early.
    function automatic logic [3:0] later_events(input int record);
        logic [3:0] mask;
        mask = '0;
        if (run_framing) return mask;
        for (int r = record + 1; r <= record + 2 && r < records; r++) mask |= events[r];
        return mask & 4'b0111;
    endfunction

    // BLOCK_DONE as the model gives it for the count of a record's block.
    // After a hresetn release with no clear since, the count at the release
    // tells whether the new count came alone or after the old one.
    task automatic expected_done(input int record, input string name, output logic value);
        logic [15:0] count;
        count = 16'(blocks_since_reset % 65536);
        if (!reset_since_clear)
            value = record_done(record, burst_run[record] ? DoneBurst : DoneStep);
        else if (fabric_reset_count == count)
            value = record_done(record, DoneFabricOne);
        else if (fabric_reset_count == count - 16'd1)
            value = record_done(record, DoneFabricTwo);
        else
            fail($sformatf("%s: hresetn rose at BLOCK_COUNT %0d, BLOCK_COUNT is %0d", name,
                           fabric_reset_count, count));
    endtask

    // The sticky bits are read once per block, 40 hclk cycles after its
    // last result beat. Early events of later blocks are allowed but not
    // required. BLOCK_DONE is then left by a write of 0 and cleared by a
    // write of 1.
    task automatic check_block_registers(input int record);
        logic        done;
        int          completed;
        logic [63:0] header;
        logic [31:0] status;
        logic [3:0]  sticky;
        logic [3:0]  required;
        logic [3:0]  allowed;
        logic [3:0]  upcoming;
        int          base;

        plan_clear();
        for (int slot = 0; slot < 8; slot++) begin
            header = record_word(record, ResultWord + slot / 2);
            plan_read(PowerAddr + 12'(4 * slot), header[32 * (slot % 2) +: 32], 32'hFFFF_FFFF);
        end
        plan_read(ActiveAddr, 32'(record_word(record, ExpectWord) & 64'hFF), 32'hFFFF_FFFF);
        plan_read(BlockCountAddr, 32'(blocks_since_reset % 65536), 32'hFFFF_FFFF);
        plan_read(SatCountAddr, record_sat_count(record), 32'hFFFF_FFFF);
        u_ahb.push_read(StatusAddr);
        base = u_ahb.list_count - 1;
        plan_error_transfer(1'b1, 3'b010, SatCountAddr, ~record_sat_count(record));
        plan_read(SatCountAddr, record_sat_count(record), 32'hFFFF_FFFF);
        plan_read(BlockCountAddr, 32'(blocks_since_reset % 65536), 32'hFFFF_FFFF);
        plan_read(IdAddr, 32'(record_word(record, ExpectWord) >> 32), 32'hFFFF_FFFF);
        plan_run($sformatf("registers after block %0d", record));

        expected_done(record, $sformatf("BLOCK_DONE after block %0d", record), done);
        status   = u_ahb.read_data[base];
        sticky   = status[5:2];
        upcoming = later_events(record);
        required = (record < relax_below) ? 4'b0 : events[record] & ~seen_early[record];
        allowed  = events[record] | upcoming | carried_events;
        if (status[31:7] !== 0 || status[StatusComputeReset] !== 1'b0)
            fail($sformatf("STATUS 0x%08h after block %0d", status, record));
        if (status[StatusBlockDone] !== done)
            fail($sformatf("STATUS 0x%08h after block %0d, BLOCK_DONE %0d expected", status, record, done));
        if ((required & ~sticky) != 0)
            fail($sformatf("STATUS 0x%08h after block %0d misses event bits 0x%0h", status,
                           record, {required & ~sticky, 2'b00}));
        if ((sticky & ~allowed) != 0)
            fail($sformatf("STATUS 0x%08h after block %0d sets unexpected bits 0x%0h", status,
                           record, {sticky & ~allowed, 2'b00}));
        for (int r = record + 1; r <= record + 2 && r < records; r++)
            seen_early[r] |= sticky & events[r];
        carried_events = '0;

        completed = blocks_completed;
        plan_clear();
        plan_write(StatusAddr, 32'h0);
        plan_read_next(StatusAddr, 32'(done) << StatusBlockDone, 32'h0000_0040);
        plan_write(StatusAddr, {25'h0, 1'b1, sticky, 2'b00});
        plan_read_next(StatusAddr, 32'h0, 32'h0);
        base = u_ahb.list_count - 1;
        plan_run("STATUS clear");
        if ((u_ahb.read_data[base][5:2] & sticky & ~upcoming) != 0)
            fail($sformatf("STATUS 0x%08h in the cycle after clearing 0x%0h",
                           u_ahb.read_data[base], {1'b1, sticky, 2'b00}));
        if (blocks_completed != completed)
            fail($sformatf("a block completed in the register check of block %0d", record));
        if (u_ahb.read_data[base][StatusBlockDone] !== 1'b0)
            fail($sformatf("STATUS 0x%08h in the cycle after clearing BLOCK_DONE", u_ahb.read_data[base]));
    endtask

    task automatic check_process();
        for (int r = next_block(0); r < records; r = next_block(r + 1)) begin
            wait (result_done[r]);
            if (run_meet) wait (burst_run[r]);
            repeat (40) @(posedge hclk);
            #(skew);
            u_ahb.lock();
            while ($realtime - hresetn_release_time < 40 * hclk_period) align_hclk();
            if (blocks_completed != completed_through(r))
                fail($sformatf("register check of block %0d ran after a later block", r));
            check_block_registers(r);
            u_ahb.unlock();
            checked[r] = 1'b1;
        end
    endtask

    function automatic int completed_through(input int record);
        int count;
        count = 0;
        for (int r = 0; r <= record; r++) if (!discards[r]) count++;
        return count;
    endfunction

    // ======================================================================
    // Count pairing
    // ======================================================================

    // In the extremes run BLOCK_COUNT, SAT_COUNT and BLOCK_COUNT are read
    // in three consecutive cycles, over and over, from 16 result beats
    // before the end of each block until 40 cycles after it. Wherever both
    // BLOCK_COUNT reads agree, SAT_COUNT must be the count of that block,
    // and the old pair and then the new one must each be seen.
    task automatic poll_counts(input int record);
        logic [31:0] blocks_before;
        logic [31:0] count;
        logic [31:0] blocks_after;
        logic [31:0] old_count;
        int          old_blocks;
        int          first;
        int          previous;
        int          old_pairs;
        int          new_pairs;

        old_blocks = completed_through(record) - 1;
        previous   = -1;
        for (int r = 0; r < record; r++) if (!discards[r]) previous = r;
        old_count  = (previous < 0) ? 32'h0 : record_sat_count(previous);
        old_pairs  = 0;
        new_pairs  = 0;

        while (!(result_done[record] && $realtime - done_time[record] > 40 * hclk_period)) begin
            plan_clear();
            plan_read(BlockCountAddr, 32'h0, 32'h0);
            first = u_ahb.list_count - 1;
            plan_read_next(SatCountAddr, 32'h0, 32'h0);
            plan_read_next(BlockCountAddr, 32'h0, 32'h0);
            plan_run($sformatf("count pairing of block %0d", record));
            blocks_before = u_ahb.read_data[first];
            count         = u_ahb.read_data[first + 1];
            blocks_after  = u_ahb.read_data[first + 2];
            if (blocks_before != blocks_after) continue;
            if (blocks_before == 32'(old_blocks)) begin
                if (count !== old_count)
                    fail($sformatf("SAT_COUNT %0d with BLOCK_COUNT %0d before block %0d, expected %0d",
                                   count, blocks_before, record, old_count));
                if (new_pairs > 0)
                    fail($sformatf("BLOCK_COUNT went back to %0d after block %0d", blocks_before, record));
                old_pairs++;
            end else if (blocks_before == 32'(old_blocks + 1)) begin
                if (count !== record_sat_count(record))
                    fail($sformatf("SAT_COUNT %0d with BLOCK_COUNT %0d after block %0d, expected %0d",
                                   count, blocks_before, record, record_sat_count(record)));
                new_pairs++;
            end else begin
                fail($sformatf("BLOCK_COUNT %0d around block %0d, expected %0d or %0d", blocks_before,
                               record, old_blocks, old_blocks + 1));
            end
        end
        if (old_pairs == 0 || new_pairs == 0)
            fail($sformatf("count pairing of block %0d saw the old pair %0d times and the new pair %0d times",
                           record, old_pairs, new_pairs));
        $display("block %0d count pairing: %0d old and %0d new pairs, SAT_COUNT %0d", record, old_pairs,
                 new_pairs, record_sat_count(record));
    endtask

    task automatic count_poll_process();
        if (!run_count_poll) return;
        for (int r = next_block(0); r < records; r = next_block(r + 1)) begin
            wait (result_record > r || (result_record == r && result_beat >= ResultBeats - 16));
            if (result_done[r]) fail($sformatf("count pairing of block %0d started too late", r));
            align_hclk();
            u_ahb.lock();
            poll_counts(r);
            u_ahb.unlock();
        end
    endtask

    // ======================================================================
    // Clear meets set
    // ======================================================================

    int bursts_run  = 0;
    int burst_meets = 0;

    // In the ahb and stalls runs each block end is followed by a burst that
    // alternates a W1C write of BLOCK_DONE with a read of STATUS, from the
    // last result beat for BurstCycles hclk cycles. The address phase of
    // each read is the data phase of the write before it, so every read
    // sees a clear in its own cycle and returns 1 only where the report
    // sets BLOCK_DONE in that cycle. Every other burst, the first one
    // included, starts one cycle later, so that a report in either parity
    // of cycle can meet a clear. The parity of the report cycle cannot be
    // seen at the ports, so a burst meets the set or not by the clock phases
    // of its run, and a run needs at least one meet.
    task automatic burst_block_done(input int record);
        logic [31:0] status;
        int          first;
        int          phase;
        int          ones;

        phase = (bursts_run + 1) % 2;
        plan_clear();
        if (phase == 1) plan_quiet(2'b00, 1'b0, StatusAddr, 32'h0);
        first = u_ahb.list_count;
        for (int pair = 0; pair < BurstCycles / 2; pair++) begin
            u_ahb.push(1'b1, 2'b10, 1'b1, 3'b010, StatusAddr, 32'h0000_0040, 0);
            plan_read_next(StatusAddr, 32'h0, 32'h0);
        end
        plan_run($sformatf("BLOCK_DONE burst after block %0d", record));
        bursts_run++;

        ones = 0;
        for (int i = first + 1; i < u_ahb.list_count; i += 2) begin
            status = u_ahb.read_data[i];
            if ($isunknown(status) || status[31:7] !== 0 || status[StatusComputeReset] !== 1'b0)
                fail($sformatf("STATUS 0x%08h in the BLOCK_DONE burst after block %0d", status, record));
            if (status[StatusBlockDone]) begin
                ones++;
                if (!record_done(record, DoneMeet))
                    fail($sformatf("STATUS 0x%08h when a clear met the report of block %0d", status, record));
            end
        end
        if (ones > 1)
            fail($sformatf("BLOCK_DONE read 1 %0d times in the burst after block %0d", ones, record));
        if (ones == 1) burst_meets++;
        $display("block %0d: BLOCK_DONE burst in phase %0d, %0d reads of 1", record, phase, ones);
    endtask

    task automatic meet_process();
        if (!run_meet) return;
        for (int r = next_block(0); r < records; r = next_block(r + 1)) begin
            wait (result_record > r || (result_record == r && result_beat >= ResultBeats - 16));
            align_hclk();
            u_ahb.lock();
            if (result_done[r]) fail($sformatf("BLOCK_DONE burst of block %0d started too late", r));
            wait (result_done[r]);
            align_hclk();
            burst_block_done(r);
            burst_run[r] = 1;
            u_ahb.unlock();
        end
    endtask

    // ======================================================================
    // Streams
    // ======================================================================

    task automatic send_window(input int record, output bit aborted);
        logic [63:0] word;
        int          extra;
        bit          early;
        bit          late;

        word   = flags[record];
        early  = word[FlagWinEarly];
        late   = word[FlagWinLate];
        extra  = int'(word[31:16]);
        window_record = record;
        window_beat   = 0;
        window_started[record] = 1'b1;

        for (int beat = 0; beat < WindowBeats; beat++) begin
            u_window.send(record_word(record, WindowWord + beat),
                          early ? (beat == extra) : (beat == WindowBeats - 1 && !late), aborted);
            if (aborted) return;
            window_beat++;
            if (early && beat == extra) break;
        end
        if (late)
            for (int beat = 1; beat <= extra; beat++) begin
                u_window.send({$urandom, $urandom}, beat == extra, aborted);
                if (aborted) return;
            end
        window_done[record] = 1'b1;
    endtask

    task automatic send_tail(input int record, output bit aborted);
        logic [63:0] word;
        int          extra;
        bit          early;
        bit          late;

        word  = flags[record];
        early = word[FlagTailEarly];
        late  = word[FlagTailLate];
        extra = int'(word[47:32]);

        for (int beat = 0; beat < TailBeats; beat++) begin
            u_tail.send(record_word(record, TailWord + beat),
                        early ? (beat == extra) : (beat == TailBeats - 1 && !late), aborted);
            if (aborted) return;
            if (early && beat == extra) break;
        end
        if (late)
            for (int beat = 1; beat <= extra; beat++) begin
                u_tail.send({$urandom, $urandom}, beat == extra, aborted);
                if (aborted) return;
            end
        tail_done[record] = 1'b1;
    endtask

    // Window n + 1 waits for the commit of block n, which is made only
    // after block n - 1 has started its result. In the framing run each
    // window also waits until the previous block has been checked, so that
    // every framing error shows in the STATUS read of its own block.
    task automatic window_process();
        bit aborted;
        bit from_reset;

        from_reset = 0;
        for (int r = 0; r < records; r++) begin
            if (discards[r]) begin
                u_window.drop();
                run_discard(r);
                from_reset = 1;
                continue;
            end
            if (!from_reset && r > 0 && !commit_done[r - 1]) begin
                u_window.drop();
                wait (commit_done[r - 1]);
                align_clk();
            end
            if (r == 0 && !commit_done[0]) begin
                wait (commit_done[0]);
                align_clk();
            end
            if (run_framing && r > 0 && !checked[r - 1]) begin
                u_window.drop();
                wait (checked[r - 1]);
                align_clk();
            end
            from_reset = 0;
            send_window(r, aborted);
            if (aborted) fail($sformatf("window %0d cut by a reset", r));
        end
        u_window.drop();
    endtask

    task automatic tail_process();
        bit aborted;
        int following;

        for (int r = 0; r < records; r++) begin
            if (discards[r]) begin
                u_tail.drop();
                wait (discard_done[r]);
                continue;
            end
            if (r == 0 && !commit_done[0]) begin
                wait (commit_done[0]);
                align_clk();
            end
            if (r > 0 && !discards[r - 1] && !result_header[r - 1]) begin
                u_tail.drop();
                wait (result_header[r - 1]);
                align_clk();
            end
            if (run_tail_behind) begin
                following = next_block(r + 1);
                u_tail.drop();
                if (following < records) wait (window_started[following]);
                else wait (window_done[r]);
                repeat ($urandom_range(64, 1)) @(posedge clk);
                #(skew);
            end
            send_tail(r, aborted);
            if (aborted) fail($sformatf("tail %0d cut by a reset", r));
        end
        u_tail.drop();
    endtask

    // ======================================================================
    // Configuration
    // ======================================================================

    // In the ahb run every block also sees an uncommitted two-register
    // update that straddles its channel pass: VEL_LO is written after the
    // block's commit and VEL_HI once its result has started.
    task automatic config_process();
        bit split_open;

        split_open = 0;
        for (int r = 0; r < records; r++) begin
            if (!commits[r] && !run_ahb) begin
                commit_done[r] = 1'b1;
                continue;
            end
            if (r > 0) begin
                if (discards[r - 1]) wait (discard_done[r - 1]);
                else wait (result_first[r - 1]);
                align_hclk();
            end
            if (split_open) begin
                u_ahb.lock();
                u_ahb.write(VelHiAddr, fabric_config[1] ^ 32'h0000_5A5A);
                fabric_config[1] = fabric_config[1] ^ 32'h0000_5A5A;
                u_ahb.unlock();
                split_open = 0;
                split_updates++;
            end
            if (commits[r]) begin
                if (run_commit) commit_record_twice(r);
                else commit_record(r);
            end
            commit_done[r] = 1'b1;
            if (run_ahb && !discards[r]) begin
                u_ahb.lock();
                u_ahb.write(VelLoAddr, fabric_config[0] ^ 32'h0000_0F0F);
                fabric_config[0] = fabric_config[0] ^ 32'h0000_0F0F;
                u_ahb.unlock();
                split_open = 1;
            end
        end
        if (split_open) begin
            wait (result_first[records - 1] || discards[records - 1]);
            align_hclk();
            u_ahb.lock();
            u_ahb.write(VelHiAddr, fabric_config[1] ^ 32'h0000_5A5A);
            fabric_config[1] = fabric_config[1] ^ 32'h0000_5A5A;
            u_ahb.unlock();
            split_updates++;
        end
    endtask

    // ======================================================================
    // Compute reset
    // ======================================================================

    int discards_run = 0;

    // A discarded block is reset in the middle of a window beat handover
    // just after a COMMIT write, in its forward time pass, or in its result
    // stream after 200 beats. Every earlier block has been checked before
    // it starts.
    task automatic run_discard(input int record);
        int          kind;
        int          cut_beat;
        logic [31:0] value;
        logic [31:0] values [12];
        bit          window_aborted;
        bit          tail_aborted;
        logic        done;

        kind = discards_run % 3;
        discards_run++;
        for (int r = 0; r < record; r++)
            if (!discards[r]) begin
                wait (checked[r]);
                wait (tail_done[r]);
            end
        wait (commit_done[record]);
        align_clk();
        cut_beat = 96 + $urandom_range(256);
        if (kind == 0) $display("compute reset in block %0d, on a window beat after COMMIT", record);
        else if (kind == 1) $display("compute reset in block %0d, in the forward time pass", record);
        else $display("compute reset in block %0d, in its result stream", record);

        // Its result beats are checked against its own record until the reset
        if (kind == 2) result_record = record;

        fork
            begin
                send_window(record, window_aborted);
                u_window.drop();
            end
            begin
                send_tail(record, tail_aborted);
                u_tail.drop();
            end
            begin
                if (kind == 0) begin
                    // A set still pending at the reset is taken after the
                    // release, so it is the next block's own set. Where the
                    // next block runs on the reset values, a different set
                    // is committed and taken first, and must not survive
                    // the reset.
                    wait (window_beat >= cut_beat);
                    align_hclk();
                    u_ahb.lock();
                    if (record + 1 < records && commits[record + 1]) begin
                        for (int i = 0; i < 12; i++) values[i] = record_config(record + 1, i);
                        write_config(values);
                        u_ahb.write(CommitAddr, 32'h1);
                    end else begin
                        for (int i = 0; i < 12; i++) values[i] = config_reset(i) ^ config_mask(i);
                        write_config(values);
                        u_ahb.write(CommitAddr, 32'h1);
                        await_commit_taken("set taken before a compute reset");
                    end
                    do align_clk(); while (!(win_valid && win_ready));
                    #(clk_period * 0.47);
                end else if (kind == 1) begin
                    wait (window_done[record]);
                    repeat (3000) @(posedge clk);
                    #(clk_period * 0.61);
                end else begin
                    wait (result_record == record && result_beat >= 200);
                    #(clk_period * 0.53);
                end
                if (last_done_record >= 0 && $realtime - last_done_time < ResetClearance * hclk_period)
                    fail($sformatf("rst_n %0.1f hclk periods after the end of block %0d, %0d required",
                                   ($realtime - last_done_time) / hclk_period, last_done_record,
                                   ResetClearance));
                rst_n = 1'b0;
            end
        join

        if (kind == 2) begin
            result_record = next_block(record + 1);
            result_beat   = 0;
        end

        if (kind != 0) begin
            align_hclk();
            u_ahb.lock();
        end
        repeat (10) align_hclk();
        u_ahb.read(StatusAddr, value);
        if (value[StatusComputeReset] !== 1'b1)
            fail($sformatf("STATUS 0x%08h in compute reset", value));
        repeat (8) align_clk();

        blocks_since_reset = 0;
        carried_events |= events[record];
        #(clk_period * 0.37);
        rst_n = 1'b1;
        rst_n_release_time   = $realtime;
        discard_done[record] = 1'b1;
        commit_done[record]  = 1'b1;

        // Read here, since record read in the branch below stops the
        // simulator on the waits of the fork above
        done = record_done(record, DoneStep);

        fork
            begin
                align_hclk();
                u_ahb.read(VelLoAddr, value);
                if (value !== fabric_config[0])
                    fail($sformatf("VEL_LO 0x%08h after compute reset", value));
                await_compute_report("compute reset release");
                await_commit_taken("commit across compute reset");
                while ($realtime - rst_n_release_time < 40 * hclk_period) align_hclk();
                plan_clear();
                for (int slot = 0; slot < 8; slot++)
                    plan_read(PowerAddr + 12'(4 * slot), 32'h0, 32'hFFFF_FFFF);
                plan_read(ActiveAddr, 32'h0, 32'hFFFF_FFFF);
                plan_read(BlockCountAddr, 32'h0, 32'hFFFF_FFFF);
                plan_read(SatCountAddr, 32'h0, 32'hFFFF_FFFF);
                plan_read(StatusAddr, 32'(done) << StatusBlockDone, 32'h0000_0040);
                plan_write(StatusAddr, 32'h0000_0040);
                plan_read_next(StatusAddr, 32'h0, 32'h0000_0040);
                plan_run("result registers after compute reset");
                u_ahb.unlock();
            end
        join_none
    endtask

    // ======================================================================
    // Fabric reset
    // ======================================================================

    int pulses_run = 0;

    // Waits until the last block end lies ResetClearance hclk cycles back
    // and the next one, at one result beat a clk cycle, at least
    // ResetClearance cycles past a pulse of the given length
    task automatic await_clearance(input int span);
        realtime next_end;
        for (int cycles = 0; cycles < 100000; cycles++) begin
            next_end = $realtime + (ResultBeats - result_beat) * clk_period;
            if ((last_done_record < 0 || $realtime - last_done_time >= ResetClearance * hclk_period)
                    && next_end - $realtime > (ResetClearance + span) * hclk_period)
                return;
            align_hclk();
        end
        fail("no room for hresetn between block ends in 100,000 hclk cycles");
    endtask

    // Kind 0 asserts hresetn between transfers, kind 1 cuts a list of
    // reads, and kind 2 holds it over more than one report interval after
    // the end of the given block.
    task automatic hresetn_pulse(input int kind, input int record);
        logic [31:0] value;
        logic [31:0] count_now;
        logic [31:0] blocks_now;
        realtime     asserted;
        int          completed;
        int          newest;
        int          last_block;
        logic        done;

        u_ahb.lock();
        await_clearance(kind == 2 ? 50 : 16);
        completed = blocks_completed;
        if (kind == 1) begin
            fork
                begin
                    u_ahb.clear();
                    for (int i = 0; i < 24; i++) u_ahb.push_read(IdAddr + 12'(4 * (i % 16)));
                    u_ahb.execute();
                end
                begin
                    repeat ($urandom_range(8, 3)) @(posedge hclk);
                    #(hclk_period * ($urandom_range(95, 5) / 100.0));
                    hresetn = 1'b0;
                end
            join
            if (!u_ahb.aborted) fail("register reads were not cut by hresetn");
        end else begin
            #(hclk_period * ($urandom_range(90, 10) / 100.0));
            hresetn = 1'b0;
        end
        asserted = $realtime;

        newest = 0;
        for (int r = 0; r < records; r++) if (window_started[r]) newest = r;
        relax_below = newest + 1;
        if (kind == 2) repeat (48) @(posedge hclk);
        else repeat ($urandom_range(6, 2)) @(posedge hclk);
        #(skew);
        hresetn = 1'b1;
        hresetn_release_time = $realtime;
        fabric_reset_count   = 16'(blocks_since_reset % 65536);
        pulses_run++;

        // First cycle after the release. SAT_COUNT and BLOCK_COUNT read
        // their reset values until the next report.
        last_block = -1;
        for (int r = 0; r < records; r++) if (result_done[r]) last_block = r;
        count_now  = (last_block < 0 || blocks_since_reset == 0) ? 32'h0 : record_sat_count(last_block);
        blocks_now = 32'(blocks_since_reset % 65536);
        plan_clear();
        if (kind == 1) begin
            plan_read(StatusAddr, 32'h1, 32'hFFFF_FFFF);
            plan_write(ThresholdAddr, 32'h0BAD_F00D);
            plan_read(ThresholdAddr, 32'h0BAD_F00D, 32'hFFFF_FFFF);
        end else begin
            plan_write(VelLoAddr, 32'h0000_1357);
            plan_read(VelLoAddr, 32'h0000_1357, 32'hFFFF_FFFF);
        end
        plan_read_next(SatCountAddr, 32'h0, 32'h0);
        plan_read_next(BlockCountAddr, 32'h0, 32'h0);
        plan_run("first transfers after hresetn");
        value = u_ahb.read_data[u_ahb.list_count - 2];
        if (value !== 32'h0 && value !== count_now)
            fail($sformatf("SAT_COUNT 0x%08h just after hresetn, expected 0 or 0x%08h", value, count_now));
        value = u_ahb.read_data[u_ahb.list_count - 1];
        if (value !== 32'h0 && value !== blocks_now)
            fail($sformatf("BLOCK_COUNT 0x%08h just after hresetn, expected 0 or 0x%08h", value, blocks_now));

        for (int i = 0; i < 12; i++) fabric_config[i] = config_reset(i);
        if (kind == 1) fabric_config[3] = 32'h0BAD_F00D;
        else fabric_config[0] = 32'h0000_1357;
        plan_clear();
        plan_read(IdAddr, model_id, 32'hFFFF_FFFF);
        plan_read(CommitAddr, 32'h0, 32'hFFFF_FFFF);
        plan_read(StatusAddr, 32'h0, 32'hFFFF_FF82);
        plan_run("registers after hresetn");
        check_config();

        // The result registers follow the compute domain again. No block
        // may have ended within ResetClearance cycles of the pulse.
        while ($realtime - hresetn_release_time < ResetClearance * hclk_period) align_hclk();
        if (blocks_completed != completed
                || (last_done_record >= 0 && asserted - last_done_time < ResetClearance * hclk_period))
            fail($sformatf("block %0d ended %0.1f hclk periods from a hresetn pulse, %0d required",
                           last_done_record, (last_done_time - asserted) / hclk_period, ResetClearance));
        plan_clear();
        for (int slot = 0; slot < 8; slot++)
            plan_read(PowerAddr + 12'(4 * slot), (last_block < 0 || blocks_since_reset == 0) ? 32'h0
                      : 32'(record_word(last_block, ResultWord + slot / 2) >> (32 * (slot % 2))),
                      32'hFFFF_FFFF);
        plan_read(ActiveAddr, (last_block < 0 || blocks_since_reset == 0) ? 32'h0
                  : 32'(record_word(last_block, ExpectWord) & 64'hFF), 32'hFFFF_FFFF);
        plan_read(BlockCountAddr, 32'(blocks_since_reset % 65536), 32'hFFFF_FFFF);
        plan_read(SatCountAddr, (last_block < 0 || blocks_since_reset == 0) ? 32'h0
                  : record_sat_count(last_block), 32'hFFFF_FFFF);
        if (last_block >= 0) expected_done(last_block, "BLOCK_DONE after hresetn", done);
        else done = record_done(next_block(0), DoneFabricBefore);
        plan_read(StatusAddr, 32'(done) << StatusBlockDone, 32'h0000_0043);
        plan_run("result registers after hresetn");
        u_ahb.unlock();
    endtask

    task automatic hresetn_process();
        if (!run_hresetn) return;
        for (int r = next_block(0); r < records; r = next_block(r + 1)) begin
            wait ((window_record == r && window_beat >= 200) || window_record > r || window_done[r]);
            align_hclk();
            hresetn_pulse(0, r);
            wait (result_record > r || (result_record == r && result_beat >= 300));
            align_hclk();
            hresetn_pulse(1, r);
            wait (result_done[r]);
            align_hclk();
            hresetn_pulse(2, r);
        end
    endtask

    // ======================================================================
    // Register access cases
    // ======================================================================

    task automatic ahb_register_cases();
        logic [31:0] pattern;

        // Reset values
        plan_clear();
        plan_read(IdAddr, model_id, 32'hFFFF_FFFF);
        plan_read(CommitAddr, 32'h0, 32'hFFFF_FFFF);
        plan_read(StatusAddr, 32'h0, 32'hFFFF_FFFF);
        plan_read(BlockCountAddr, 32'h0, 32'hFFFF_FFFF);
        for (int i = 0; i < 12; i++) plan_read(config_addr(i), config_reset(i), 32'hFFFF_FFFF);
        for (int slot = 0; slot < 8; slot++) plan_read(PowerAddr + 12'(4 * slot), 32'h0, 32'hFFFF_FFFF);
        plan_read(ActiveAddr, 32'h0, 32'hFFFF_FFFF);
        plan_read(SatCountAddr, 32'h0, 32'hFFFF_FFFF);
        plan_run("reset values");

        // Write then read in the next cycle, unused bits read 0
        for (int i = 0; i < 12; i++) begin
            pattern = $urandom;
            plan_clear();
            plan_write(config_addr(i), 32'hFFFF_FFFF);
            plan_read_next(config_addr(i), config_mask(i), 32'hFFFF_FFFF);
            plan_write(config_addr(i), pattern);
            plan_read_next(config_addr(i), pattern & config_mask(i), 32'hFFFF_FFFF);
            plan_write(config_addr(i), 32'h0);
            plan_read_next(config_addr(i), 32'h0, 32'hFFFF_FFFF);
            plan_write(config_addr(i), ~pattern);
            plan_run($sformatf("read after write of register %0d", i));
            fabric_config[i] = ~pattern & config_mask(i);
        end
        check_config();

        // Bad size, unaligned, unmapped and read-only writes
        plan_clear();
        plan_error_transfer(1'b1, 3'b000, VelLoAddr, 32'h0000_1111);
        plan_read(VelLoAddr, fabric_config[0], 32'hFFFF_FFFF);
        plan_error_transfer(1'b1, 3'b001, VelHiAddr, 32'h0000_2222);
        plan_error_transfer(1'b0, 3'b011, IdAddr, 32'h0);
        plan_read(VelHiAddr, fabric_config[1], 32'hFFFF_FFFF);
        plan_error_transfer(1'b1, 3'b100, ThresholdAddr, 32'h0000_3333);
        plan_error_transfer(1'b0, 3'b000, IdAddr, 32'h0);
        plan_read(ThresholdAddr, fabric_config[3], 32'hFFFF_FFFF);
        plan_error_transfer(1'b0, 3'b000, SatCountAddr, 32'h0);
        plan_error_transfer(1'b0, 3'b001, SatCountAddr, 32'h0);
        plan_error_transfer(1'b1, 3'b000, SatCountAddr, 32'h0000_00FF);
        plan_read(SatCountAddr, 32'h0, 32'hFFFF_FFFF);
        plan_run("bad size");

        plan_clear();
        for (int offset = 1; offset < 4; offset++) begin
            plan_error_transfer(1'b1, 3'b010, VelLoAddr + 12'(offset), 32'h0000_4444);
            plan_error_transfer(1'b0, 3'b010, IdAddr + 12'(offset), 32'h0);
            plan_error_transfer(1'b0, 3'b010, SatCountAddr + 12'(offset), 32'h0);
        end
        plan_error_transfer(1'b1, 3'b010, CommitAddr + 12'd2, 32'h1);
        plan_read(VelLoAddr, fabric_config[0], 32'hFFFF_FFFF);
        plan_read(CommitAddr, 32'h0, 32'hFFFF_FFFF);
        plan_run("unaligned");

        plan_clear();
        plan_error_transfer(1'b0, 3'b010, FirstUnmapped, 32'h0);
        plan_error_transfer(1'b1, 3'b010, FirstUnmapped, 32'h5555_5555);
        plan_error_transfer(1'b0, 3'b010, FirstUnmapped + 12'h004, 32'h0);
        plan_error_transfer(1'b0, 3'b010, 12'h080, 32'h0);
        plan_error_transfer(1'b0, 3'b010, 12'h100, 32'h0);
        plan_error_transfer(1'b1, 3'b010, 12'h810, 32'h6666_6666);
        plan_error_transfer(1'b0, 3'b010, 12'hFFC, 32'h0);
        plan_read(VelLoAddr, fabric_config[0], 32'hFFFF_FFFF);
        plan_run("unmapped");

        plan_clear();
        plan_error_transfer(1'b1, 3'b010, IdAddr, 32'h0);
        plan_error_transfer(1'b1, 3'b010, BlockCountAddr, 32'h0000_FFFF);
        for (int slot = 0; slot < 8; slot++)
            plan_error_transfer(1'b1, 3'b010, PowerAddr + 12'(4 * slot), 32'hFFFF_FFFF);
        plan_error_transfer(1'b1, 3'b010, ActiveAddr, 32'h0000_00FF);
        plan_error_transfer(1'b1, 3'b010, SatCountAddr, 32'h0000_0FFF);
        plan_read_next(SatCountAddr, 32'h0, 32'hFFFF_FFFF);
        plan_error_transfer(1'b1, 3'b010, SatCountAddr, 32'hFFFF_FFFF);
        plan_read(IdAddr, model_id, 32'hFFFF_FFFF);
        plan_read(BlockCountAddr, 32'h0, 32'hFFFF_FFFF);
        for (int slot = 0; slot < 8; slot++) plan_read(PowerAddr + 12'(4 * slot), 32'h0, 32'hFFFF_FFFF);
        plan_read(ActiveAddr, 32'h0, 32'hFFFF_FFFF);
        plan_read(SatCountAddr, 32'h0, 32'hFFFF_FFFF);
        plan_run("read-only writes");

        // Another slave holds hready low while this slave's transfer waits
        plan_clear();
        plan_other(3);
        plan_write(VelLoAddr, 32'h0000_2468);
        plan_other(2);
        plan_read_next(VelLoAddr, 32'h0000_2468, 32'hFFFF_FFFF);
        plan_other(4);
        plan_write(NotchCtrlAddr, 32'h0000_0005);
        plan_read_next(NotchCtrlAddr, 32'h0000_0005, 32'hFFFF_FFFF);
        plan_other(1);
        plan_other(0);
        plan_read(VelLoAddr, 32'h0000_2468, 32'hFFFF_FFFF);
        plan_run("hready low");
        fabric_config[0] = 32'h0000_2468;
        fabric_config[2] = 32'h0000_0005;

        // Idle and busy transfers have no effect
        plan_clear();
        plan_write(VelLoAddr, 32'h0000_00A0);
        plan_quiet(2'b01, 1'b1, NotchCtrlAddr, 32'h0000_000F);
        u_ahb.push(1'b1, 2'b11, 1'b1, 3'b010, VelHiAddr, 32'h0000_0B0B, 0);
        plan_quiet(2'b00, 1'b1, VelLoAddr, 32'h0000_7777);
        plan_quiet(2'b01, 1'b1, ThresholdAddr, 32'h0000_0000);
        plan_quiet(2'b01, 1'b0, StatusAddr, 32'h0);
        plan_quiet(2'b00, 1'b1, CommitAddr, 32'h1);
        plan_read(VelLoAddr, 32'h0000_00A0, 32'hFFFF_FFFF);
        plan_read(VelHiAddr, 32'h0000_0B0B, 32'hFFFF_FFFF);
        plan_read(NotchCtrlAddr, fabric_config[2], 32'hFFFF_FFFF);
        plan_read(ThresholdAddr, fabric_config[3], 32'hFFFF_FFFF);
        plan_read(CommitAddr, 32'h0, 32'hFFFF_FFFF);
        plan_run("idle and busy");
        fabric_config[0] = 32'h0000_00A0;
        fabric_config[1] = 32'h0000_0B0B;

        // Error followed at once by a write and a read
        plan_clear();
        plan_error_transfer(1'b1, 3'b010, 12'h070, 32'h0);
        plan_write(ThresholdAddr, 32'h8765_4321);
        plan_error_transfer(1'b0, 3'b001, ThresholdAddr, 32'h0);
        plan_read(ThresholdAddr, 32'h8765_4321, 32'hFFFF_FFFF);
        plan_run("error then access");
        fabric_config[3] = 32'h8765_4321;

        // Write 1 to clear with no event, and a read in the next cycle
        plan_clear();
        plan_write(StatusAddr, 32'hFFFF_FFFF);
        plan_read_next(StatusAddr, 32'h0, 32'hFFFF_FFFF);
        plan_run("STATUS write");

        // A commit of the reset values, so that the compute domain still
        // runs on them, with a read of COMMIT in the next cycle
        for (int i = 0; i < 12; i++) fabric_config[i] = config_reset(i);
        plan_clear();
        for (int i = 0; i < 12; i++) plan_write(config_addr(i), fabric_config[i]);
        plan_write(CommitAddr, 32'h0);
        plan_read_next(CommitAddr, 32'h0, 32'hFFFF_FFFF);
        plan_write(CommitAddr, 32'hFFFF_FFFE);
        plan_read_next(CommitAddr, 32'h0, 32'hFFFF_FFFF);
        plan_write(CommitAddr, 32'h1);
        plan_read_next(CommitAddr, 32'h1, 32'hFFFF_FFFF);
        plan_run("commit of reset values");
        await_commit_taken("commit of reset values");
        check_config();
    endtask

    // ======================================================================
    // Run
    // ======================================================================

    bit         blocks_start    = 0;
    logic [6:0] blocks_finished = '0;

    initial begin
        wait (blocks_start);
        window_process();
        blocks_finished[0] = 1'b1;
    end

    initial begin
        wait (blocks_start);
        tail_process();
        blocks_finished[1] = 1'b1;
    end

    initial begin
        wait (blocks_start);
        config_process();
        blocks_finished[2] = 1'b1;
    end

    initial begin
        wait (blocks_start);
        check_process();
        blocks_finished[3] = 1'b1;
    end

    initial begin
        wait (blocks_start);
        hresetn_process();
        blocks_finished[4] = 1'b1;
    end

    initial begin
        wait (blocks_start);
        count_poll_process();
        blocks_finished[5] = 1'b1;
    end

    initial begin
        wait (blocks_start);
        meet_process();
        blocks_finished[6] = 1'b1;
    end

    initial begin
        for (int i = 0; i < 12; i++) fabric_config[i] = config_reset(i);

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        find_vectors();

        run_workload    = (test_name == "workload");
        run_stalls      = (test_name == "stalls");
        run_ahb         = (test_name == "ahb");
        run_commit      = (test_name == "commit");
        run_rstn        = (test_name == "rstn");
        run_hresetn     = (test_name == "hresetn");
        run_tail_behind = (test_name == "taildelay");
        run_framing     = (test_name == "framing");
        run_count_poll  = (test_name == "extremes");
        run_meet        = run_ahb || run_stalls;
        case (test_name)
            "workload", "stalls", "extremes", "fan", "sections", "notchmove", "ahb", "commit",
            "rstn", "hresetn", "framing", "taildelay": ;
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        stall_percent = run_stalls ? 35 : 0;
        if (run_stalls) begin
            u_window.idle_percent = 30;
            u_window.long_percent = 2;
            u_tail.idle_percent   = 30;
            u_tail.long_percent   = 2;
            u_ahb.random_percent  = 30;
        end
        if (run_ahb) u_ahb.random_percent = 40;
        u_window.skew = skew;
        u_tail.skew   = skew;
        u_ahb.skew    = skew;

        #(0.5);
        if (clk_period < 4.0 * skew) fail($sformatf("clk period %0.3f ns too short", clk_period));
        load_vectors();

        // Power-on reset of both domains
        rst_n   = 1'b0;
        hresetn = 1'b0;
        repeat (6) @(posedge hclk);
        #(skew);
        hresetn = 1'b1;
        if (run_ahb) begin
            // No report crosses while the compute domain is in reset
            plan_clear();
            plan_read(StatusAddr, 32'h1, 32'h0000_0001);
            plan_read_next(SatCountAddr, 32'h0, 32'hFFFF_FFFF);
            plan_read_next(BlockCountAddr, 32'h0, 32'hFFFF_FFFF);
            plan_run("result registers before the compute reset release");
        end
        repeat (12) @(posedge clk);
        #(clk_period * 0.29);
        rst_n = 1'b1;
        running = 1;
        last_progress = cycle;

        align_hclk();
        u_ahb.lock();
        await_compute_report("power-on");
        if (run_ahb) ahb_register_cases();
        u_ahb.unlock();
        align_clk();

        blocks_start = 1;
        wait (&blocks_finished);

        wait (!u_ahb.locked);
        align_hclk();
        if (run_commit && commits_held == 0)
            fail($sformatf("no second COMMIT met a handshake in %0d trials", commit_trials));
        if (run_commit) $display("second COMMIT held in %0d of %0d trials", commits_held, commit_trials);
        if (run_rstn) $display("%0d blocks discarded by a compute reset", discards_run);
        if (run_hresetn) $display("%0d hresetn pulses", pulses_run);
        if (run_ahb) $display("%0d two-register updates across a block start", split_updates);
        if (run_ahb && split_updates == 0) fail("no two-register update straddled a block");
        if (run_rstn && discards_run == 0) fail("no block was discarded by a compute reset");
        if (run_hresetn && pulses_run == 0) fail("no hresetn pulse was applied");
        if (u_window.valid || u_tail.valid) fail("a stream beat is still offered at the end");
        $display("BLOCK_DONE cleared by %0d writes, %0d of %0d bursts met a set", done_clears, burst_meets,
                 bursts_run);
        if (run_meet && burst_meets == 0) fail($sformatf("no BLOCK_DONE clear met a set in %0d bursts", bursts_run));
        if (closest_gap > 0)
            $display("closest block ends %0.1f hclk periods apart", closest_gap / hclk_period);

        if (run_workload) begin
            int     last_block;
            int     previous_block;
            longint period;
            last_block     = -1;
            previous_block = -1;
            for (int r = 0; r < records; r++)
                if (!discards[r]) begin
                    previous_block = last_block;
                    last_block     = r;
                end
            if (previous_block < 0) fail("the workload needs at least two blocks");
            period = done_cycle[last_block] - done_cycle[previous_block];
            $display("FIGURE cycles_per_block %0d", period);

            // Schedule
            previous_block = -1;
            for (int r = 0; r < records; r++) begin
                if (discards[r]) continue;
                if (previous_block >= 0 && done_cycle[r] - done_cycle[previous_block] != period)
                    fail($sformatf("block %0d took %0d cycles after block %0d, block %0d took %0d",
                                   r, done_cycle[r] - done_cycle[previous_block], previous_block,
                                   last_block, period));
                previous_block = r;
            end
            if (period != PeriodOneLane && period != PeriodTwoLanes)
                fail($sformatf("block period %0d cycles, the schedule gives %0d (one lane) or %0d (two lanes)",
                               period, PeriodOneLane, PeriodTwoLanes));
        end

        $display("%s: %0d blocks checked, %0d register transfers, %0d ERROR responses, longest hold %0d cycles",
                 test_name, blocks_completed, u_ahb.transfer_count, u_ahb.error_count, u_ahb.max_waits);
        $display("BENCH PASS");
        $finish;
    end

endmodule
