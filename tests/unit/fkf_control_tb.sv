// ============================================================================
// fkf_control_tb.sv: unit testbench of the control unit
// ============================================================================

`timescale 1ns/1ps

module fkf_control_tb;

  // Limits
  localparam real APPLY_NOTICE      = 2000.0;
  localparam int  COMMIT_WAIT_LIMIT = 12;
  localparam real WATCHDOG_NS       = 3.0e6;
  localparam real TAKE_STEP         = 0.5;
  localparam int  TAKE_SPAN         = 6;
  localparam real TAKE_GUARD        = 0.1;
  localparam real ALIVE_EDGE        = 16.0;
  localparam real START_EDGE        = 17.0;
  localparam real EDGE_GUARD        = 0.1;

  // Register offsets
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_COMMIT      = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_VEL_LO      = 12'h010;
  localparam logic [11:0] ADDR_VEL_HI      = 12'h014;
  localparam logic [11:0] ADDR_NOTCH_CTRL  = 12'h018;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h01C;
  localparam logic [11:0] ADDR_NOTCH_BIN   = 12'h020;
  localparam logic [11:0] ADDR_NOTCH_POWER = 12'h040;
  localparam logic [11:0] ADDR_ACTIVE      = 12'h060;
  localparam logic [11:0] ADDR_SAT_COUNT   = 12'h064;
  localparam logic [31:0] ID_VALUE         = 32'h464B_0003;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] vel_lo;
    logic [15:0] vel_hi;
    logic [3:0]  smooth_shift;
    logic [31:0] threshold;
    logic [7:0]  notch_enable;
    logic [47:0] notch_f;
    logic [39:0] notch_k;
  } config_t;

  typedef enum int {
    KIND_TRANSFER,
    KIND_IDLE,
    KIND_BUSY,
    KIND_UNSELECTED,
    KIND_GHOST
  } kind_e;

  typedef struct {
    kind_e       kind;
    int          id;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          cycles;
    real         address_time;
  } request_t;

  typedef struct {
    real          time_ns;
    logic [15:0]  count;
    logic [255:0] power;
    logic [7:0]   active;
    logic [11:0]  sat;
  } result_entry_t;

  typedef struct {
    real time_ns;
    bit  pending;
  } commit_read_t;

  localparam config_t RESET_CONFIG = '{
    vel_lo:       16'h0000,
    vel_hi:       16'hFFFF,
    smooth_shift: 4'd0,
    threshold:    32'hFFFF_FFFF,
    notch_enable: 8'd0,
    notch_f:      48'd0,
    notch_k:      40'd0
  };

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         rst_sync_n;
  logic         scan_en;
  logic         cfg_apply;
  logic [15:0]  cfg_vel_lo;
  logic [15:0]  cfg_vel_hi;
  logic [3:0]   cfg_smooth_shift;
  logic [31:0]  cfg_threshold;
  logic [7:0]   cfg_notch_enable;
  logic [47:0]  cfg_notch_f;
  logic [39:0]  cfg_notch_k;
  logic [3:0]   events;
  logic         block_done;
  logic [255:0] notch_power;
  logic [7:0]   notch_active;
  logic [11:0]  sat_count;
  logic         other_wait;

  assign hready = hreadyout & ~other_wait;

  fkf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  fkf_control dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .cfg_apply          (cfg_apply),
    .cfg_vel_lo         (cfg_vel_lo),
    .cfg_vel_hi         (cfg_vel_hi),
    .cfg_smooth_shift   (cfg_smooth_shift),
    .cfg_threshold      (cfg_threshold),
    .cfg_notch_enable   (cfg_notch_enable),
    .cfg_notch_f        (cfg_notch_f),
    .cfg_notch_k        (cfg_notch_k),
    .event_win_framing  (events[0]),
    .event_tail_framing (events[1]),
    .event_xform_sat    (events[2]),
    .event_output_sat   (events[3]),
    .block_done         (block_done),
    .notch_power        (notch_power),
    .notch_active       (notch_active),
    .sat_count          (sat_count)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  int  seed;
  int  checks;
  int  errors;

  // Clock periods, +hclk_ns=P and +clk_ns=P
  real hclk_period;
  real clk_period;
  real report_latency;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic section(input string name);
    $display("fkf_control_tb: %0.1f ns: %s", $realtime, name);
  endtask

  function automatic real max_real(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  function automatic real min_real(input real a, input real b);
    return (a < b) ? a : b;
  endfunction

  // Request queue of the master
  request_t    request_queue[$];
  int          next_id;
  int          outstanding;
  logic [31:0] read_data[int];

  // Fabric model
  config_t fabric_model;
  config_t commit_sets[$];
  real     commit_times[$];
  bit      commit_cancelled[$];
  bit      commit_seen;
  real     commit_time;
  real     last_clear[4];
  real     hreset_assert_time;
  real     hreset_release_time;
  real     rst_fall_time;
  real     rst_rise_time;
  int      commit_serial;

  // Compute model
  real           event_times[4][$];
  result_entry_t results[$];
  logic [15:0]   model_block_count;
  bit            compute_enable;
  bit            apply_hold;
  int            event_rate;
  int            apply_min;
  int            apply_max;
  int            block_min;
  int            block_max;

  // Statistics
  int  commit_stalls;
  int  commit_wait_max;
  int  collisions;
  int  applied_commits;
  int  hreset_in_handshake;
  int  cancelled_commits;
  int  rst_in_handshake;

  // rst_n across a take
  commit_read_t take_reads[$];
  config_t      take_sets[$];
  bit           take_watch;
  bit           take_feed;
  bit           take_record;
  int           take_trials;
  int           take_pending[2];
  int           take_taken[2];
  int           take_left_out;
  int           take_window_applied;
  real          take_low[string];
  real          take_high[string];
  int           take_early;
  int           take_misses[string];
  real          take_miss_first[string];
  real          take_miss_last[string];

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Delays that come from plusargs are unknown when the bench is built
  // verilator lint_off ZERODLY

  // Every process that needs a period reads the plusargs itself, because
  // the order of initial blocks at time zero is free.
  task automatic read_clocks();
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 10.0;
    if (!$value$plusargs("clk_ns=%f", clk_period)) clk_period = 7.52;
    report_latency = 32.0 * hclk_period;
  endtask

  initial begin
    read_clocks();
    hclk = 1'b0;
    #(1.3);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    read_clocks();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    clk = 1'b0;
    repeat (seed % 71) #0.1;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The sweep runs 16 trials at each step
  initial begin
    real limit;
    read_clocks();
    limit = WATCHDOG_NS * hclk_period / 10.0;
    limit += TAKE_SPAN * hclk_period / TAKE_STEP * 16.0 * (APPLY_NOTICE + 100.0 * clk_period + 200.0 * hclk_period);
    #(limit);
    fail($sformatf("watchdog expired with %0d requests outstanding", outstanding));
    $display("BENCH FAIL");
    $fatal(1, "fkf_control_tb: watchdog");
  end

  // --------------------------------------------------------------------------
  // Reset bookkeeping
  // --------------------------------------------------------------------------

  always @(negedge rst_sync_n) begin
    rst_fall_time = $realtime;
  end

  always @(posedge rst_sync_n) begin
    result_entry_t entry;
    rst_rise_time = $realtime;
    model_block_count = 16'd0;
    entry.time_ns = $realtime;
    entry.count = 16'd0;
    entry.power = 256'd0;
    entry.active = 8'd0;
    entry.sat = 12'd0;
    results.push_back(entry);
  end

  // Edge of the compute reset flag
  int alive_edges;
  bit alive_failed;

  // The flop is read before the edge, so it shows the result of
  // alive_edges edges. An edge that meets a falling rst_n is left out,
  // because the reset and the edge are ordered at will.
  always @(posedge clk) begin
    if (rst_n !== 1'b1 || test_mode !== 1'b0 || rst_sync_n !== 1'b1) begin
      alive_edges = 0;
      alive_failed = 1'b0;
    end else begin
      if (alive_edges == int'(ALIVE_EDGE)) checks++;
      if (!alive_failed && dut.compute_alive !== (alive_edges >= int'(ALIVE_EDGE))) begin
        fail($sformatf("compute_alive is %0d after %0d clk edges from the release, expected set on edge %0d",
                       dut.compute_alive, alive_edges, int'(ALIVE_EDGE)));
        alive_failed = 1'b1;
      end
      alive_edges++;
    end
  end

  // --------------------------------------------------------------------------
  // Expected values
  // --------------------------------------------------------------------------

  // Independent form of the canonical bin rule
  function automatic logic [10:0] canonical_bin(input logic [5:0] f, input logic [4:0] k);
    logic [5:0] mirror_f;
    logic [4:0] mirror_k;
    mirror_f = 6'((64 - int'(f)) % 64);
    mirror_k = 5'((32 - int'(k)) % 32);
    if (f >= 6'd1 && f <= 6'd31) begin
      return {f, k};
    end
    if (f >= 6'd33) begin
      return {mirror_f, mirror_k};
    end
    if (k <= 5'd16) begin
      return {f, k};
    end
    return {mirror_f, mirror_k};
  endfunction

  function automatic config_t canonical(input config_t c);
    config_t result;
    logic [10:0] bin;
    result = c;
    for (int slot = 0; slot < 8; slot++) begin
      bin = canonical_bin(c.notch_f[6*slot +: 6], c.notch_k[5*slot +: 5]);
      result.notch_f[6*slot +: 6] = bin[10:5];
      result.notch_k[5*slot +: 5] = bin[4:0];
    end
    return result;
  endfunction

  function automatic bit expect_error(input request_t r);
    int index;
    index = int'(r.addr[11:2]);
    if (r.size != 3'd2) return 1'b1;
    if (r.addr[1:0] != 2'd0) return 1'b1;
    if (index > 25) return 1'b1;
    if (r.write && (index == 0 || index == 3 || index >= 16)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_commit_write(input request_t r);
    return r.write && r.addr == ADDR_COMMIT && r.size == 3'd2;
  endfunction

  function automatic bit in_reset_since(input real start);
    return (rst_fall_time > rst_rise_time) && (rst_fall_time <= start);
  endfunction

  function automatic bit running_since(input real start);
    return (rst_rise_time > rst_fall_time) && (rst_rise_time <= start);
  endfunction

  // Pending commit: 1, 0, or -1 where either value is allowed
  function automatic int expected_pending(input real tr);
    if (!commit_seen) return 0;
    if (tr - commit_time < 0.01) return 1;
    if (in_reset_since(commit_time - 4.0 * hclk_period)) return 1;
    if (running_since(tr) && tr > max_real(commit_time, rst_rise_time + START_EDGE * clk_period) + 20.0 * hclk_period) return 0;
    return -1;
  endfunction

  // Compute reset flag: 1, 0, or -1. The flop is set on clk edge
  // ALIVE_EDGE after the release. A read whose address is sampled less
  // than two hclk cycles after that edge still shows it clear, and one
  // sampled three or more cycles after shows it set. EDGE_GUARD leaves out
  // an hclk edge that meets a bound, because the simulator orders the two
  // at will.
  function automatic int expected_compute_reset(input real tr);
    real alive_time;
    alive_time = rst_rise_time + ALIVE_EDGE * clk_period;
    if (tr < hreset_release_time + 2.5 * hclk_period) return 1;
    if (in_reset_since(tr - 3.5 * hclk_period)) return 1;
    if (running_since(tr) && rst_fall_time <= tr - 3.5 * hclk_period && tr < alive_time + 2.0 * hclk_period - EDGE_GUARD) return 1;
    if (running_since(tr) && tr > alive_time + 3.0 * hclk_period + EDGE_GUARD && tr > hreset_release_time + 3.5 * hclk_period) return 0;
    return -1;
  endfunction

  function automatic bit sticky_allowed(input int bit_index, input logic value, input real tr);
    real window_start;
    real live_start;
    real live_end;
    bit  recent;
    bit  overdue;
    window_start = max_real(last_clear[bit_index], hreset_assert_time) - report_latency;
    live_start = max_real(max_real(last_clear[bit_index], hreset_release_time), rst_rise_time);
    live_end = tr - report_latency;
    if (rst_fall_time > rst_rise_time) begin
      live_end = min_real(live_end, rst_fall_time - report_latency);
    end
    recent = 1'b0;
    overdue = 1'b0;
    for (int n = event_times[bit_index].size() - 1; n >= 0; n--) begin
      if (event_times[bit_index][n] <= min_real(window_start, live_start)) break;
      if (event_times[bit_index][n] > window_start && event_times[bit_index][n] < tr) begin
        recent = 1'b1;
      end
      if (event_times[bit_index][n] > live_start && event_times[bit_index][n] < live_end) begin
        overdue = 1'b1;
      end
      if (value ? recent : overdue) break;
    end
    if (value) return recent;
    return !overdue;
  endfunction

  function automatic logic [31:0] result_field(input result_entry_t entry, input int field);
    if (field == 0) return {16'd0, entry.count};
    if (field == 9) return {24'd0, entry.active};
    if (field == 10) return {20'd0, entry.sat};
    return entry.power[32*(field-1) +: 32];
  endfunction

  // Field 0 is BLOCK_COUNT, 1 to 8 are NOTCH_POWER0..7, 9 is NOTCH_ACTIVE,
  // 10 is SAT_COUNT
  function automatic bit result_allowed(input int field, input logic [31:0] value, input real tr);
    real next_time;
    bit  fresh;
    bit  after_hreset;
    bit  reported;
    after_hreset = tr < hreset_release_time + report_latency;
    reported = 1'b0;
    for (int n = results.size() - 1; n >= 0; n--) begin
      if (results[n].time_ns > tr) continue;
      reported = 1'b1;
      next_time = (n + 1 < results.size()) ? results[n+1].time_ns : 1.0e12;
      fresh = next_time > tr - report_latency;
      fresh |= after_hreset && next_time > hreset_assert_time - report_latency;
      fresh |= (rst_fall_time <= tr) && next_time > rst_fall_time - report_latency && (rst_fall_time > rst_rise_time || tr < rst_rise_time + START_EDGE * clk_period + report_latency);
      if (!fresh) break;
      if (result_field(results[n], field) == value) return 1'b1;
    end
    // Until the compute domain first leaves reset, nothing is reported
    return (after_hreset || !reported) && value == 32'd0;
  endfunction

  function automatic logic [31:0] model_read(input int index);
    int slot;
    case (index)
      4: return {16'd0, fabric_model.vel_lo};
      5: return {16'd0, fabric_model.vel_hi};
      6: return {28'd0, fabric_model.smooth_shift};
      7: return fabric_model.threshold;
      default: begin
        slot = index - 8;
        return {fabric_model.notch_enable[slot], 18'd0, fabric_model.notch_k[5*slot +: 5], 2'd0, fabric_model.notch_f[6*slot +: 6]};
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Fabric model updates and read checks
  // --------------------------------------------------------------------------

  task automatic apply_write(input request_t r, input real t);
    int index;
    int slot;
    index = int'(r.addr[6:2]);
    case (index)
      1: begin
        if (r.wdata[0]) begin
          commit_sets.push_back(fabric_model);
          commit_times.push_back(t);
          commit_cancelled.push_back(1'b0);
          commit_seen = 1'b1;
          commit_time = t;
        end
      end
      2: begin
        for (int b = 0; b < 4; b++) begin
          if (r.wdata[2+b]) last_clear[b] = t;
        end
      end
      4: fabric_model.vel_lo = r.wdata[15:0];
      5: fabric_model.vel_hi = r.wdata[15:0];
      6: fabric_model.smooth_shift = r.wdata[3:0];
      7: fabric_model.threshold = r.wdata;
      default: begin
        slot = index - 8;
        fabric_model.notch_enable[slot] = r.wdata[31];
        fabric_model.notch_f[6*slot +: 6] = r.wdata[5:0];
        fabric_model.notch_k[5*slot +: 5] = r.wdata[12:8];
      end
    endcase
  endtask

  task automatic check_read(input request_t r, input logic [31:0] data);
    int index;
    int expected;
    real tr;
    index = int'(r.addr[6:2]);
    tr = r.address_time;
    checks++;
    case (index)
      0: begin
        if (data != ID_VALUE) fail($sformatf("ID read %h", data));
      end
      1: begin
        expected = expected_pending(tr);
        if (data[31:1] != 0) fail($sformatf("COMMIT unused bits %h", data));
        if (expected >= 0 && data[0] != expected[0]) fail($sformatf("COMMIT read %0d, expected %0d", data[0], expected));
        if (take_watch) take_reads.push_back('{time_ns: tr, pending: data[0]});
      end
      2: begin
        if (data[31:7] != 0) fail($sformatf("STATUS unused bits %h", data));
        if (!done_at.exists(time_key(tr))) fail($sformatf("STATUS read at %0.3f ns has no BLOCK_DONE reference", tr));
        else if (data[6] !== done_at[time_key(tr)]) fail($sformatf("BLOCK_DONE read %0d, expected %0d", data[6], done_at[time_key(tr)]));
        expected = expected_compute_reset(tr);
        if (expected >= 0 && data[0] != expected[0]) fail($sformatf("COMPUTE_RESET read %0d, expected %0d", data[0], expected));
        expected = expected_pending(tr);
        if (expected >= 0 && data[1] != expected[0]) fail($sformatf("COMMIT_PENDING read %0d, expected %0d", data[1], expected));
        for (int b = 0; b < 4; b++) begin
          if (!sticky_allowed(b, data[2+b], tr)) fail($sformatf("STATUS bit %0d read %0d against the event record", 2 + b, data[2+b]));
        end
      end
      3: begin
        if (!result_allowed(0, data, tr)) fail($sformatf("BLOCK_COUNT read %h", data));
      end
      24: begin
        if (!result_allowed(9, data, tr)) fail($sformatf("NOTCH_ACTIVE read %h", data));
      end
      25: begin
        if (!result_allowed(10, data, tr)) fail($sformatf("SAT_COUNT read %h", data));
      end
      default: begin
        if (index >= 16) begin
          if (!result_allowed(index - 15, data, tr)) fail($sformatf("NOTCH_POWER%0d read %h", index - 16, data));
        end else if (data != model_read(index)) begin
          fail($sformatf("register %h read %h, expected %h", r.addr, data, model_read(index)));
        end
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  task automatic finish_transfer(input request_t r, input logic [31:0] data, input bit error, input int waits, input real t);
    checks++;
    if (error != expect_error(r)) begin
      fail($sformatf("transfer to %h (write %0d, size %0d) answered error %0d", r.addr, r.write, r.size, error));
    end else if (error) begin
      if (waits != 1) fail($sformatf("ERROR response took %0d wait cycles", waits));
    end else if (is_commit_write(r)) begin
      if (waits > 0) commit_stalls++;
      if (waits > commit_wait_max) commit_wait_max = waits;
      if (waits > COMMIT_WAIT_LIMIT) fail($sformatf("COMMIT write waited %0d cycles", waits));
      apply_write(r, t);
    end else begin
      if (waits != 0) fail($sformatf("transfer to %h took %0d wait cycles", r.addr, waits));
      if (r.write) begin
        apply_write(r, t);
      end else begin
        check_read(r, data);
      end
    end
    mark_done(r.id, data);
  endtask

  // Aborted and unsampled requests are also marked done
  task automatic mark_done(input int id, input logic [31:0] data);
    read_data[id] = data;
    outstanding--;
  endtask

  initial begin : driver
    request_t address_phase;
    request_t data_phase;
    bit       address_active;
    bit       data_active;
    bit       error_first_seen;
    int       data_waits;
    int       ghost_left;
    logic     sampled_ready;
    logic     sampled_readyout;
    logic     sampled_resp;
    logic [31:0] sampled_data;
    bit       reset_at_edge;
    real      edge_time;
    request_t next;

    void'($urandom(seed + 11));
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    other_wait = 1'b0;
    address_active = 1'b0;
    data_active = 1'b0;
    ghost_left = 0;
    data_waits = 0;
    error_first_seen = 1'b0;
    forever begin
      @(negedge hclk);
      sampled_ready = hready;
      sampled_readyout = hreadyout;
      sampled_resp = hresp;
      sampled_data = hrdata;
      if (!hresetn) begin
        checks++;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout or hresp wrong during hresetn");
      end
      @(posedge hclk);
      edge_time = $realtime;
      reset_at_edge = !hresetn;

      if (reset_at_edge) begin
        if (address_active) mark_done(address_phase.id, 32'hx);
        if (data_active) mark_done(data_phase.id, 32'hx);
        if (ghost_left > 0) mark_done(next.id, 32'hx);
        address_active = 1'b0;
        data_active = 1'b0;
        ghost_left = 0;
        other_wait = 1'b0;
      end else begin
        // Data phase
        if (data_active) begin
          if (sampled_readyout) begin
            if (error_first_seen != sampled_resp) fail("ERROR response not in two cycles");
            finish_transfer(data_phase, sampled_data, sampled_resp, data_waits, edge_time);
            data_active = 1'b0;
          end else begin
            data_waits++;
            if (sampled_resp) begin
              if (error_first_seen) fail("ERROR first cycle repeated");
              error_first_seen = 1'b1;
            end else if (!is_commit_write(data_phase)) begin
              fail($sformatf("wait state on transfer to %h", data_phase.addr));
            end
          end
        end else begin
          checks++;
          if (!sampled_readyout || sampled_resp) fail("response without a transfer");
        end

        // Address phase
        if (sampled_ready && address_active) begin
          data_phase = address_phase;
          data_phase.address_time = edge_time;
          data_active = 1'b1;
          data_waits = 0;
          error_first_seen = 1'b0;
          address_active = 1'b0;
        end
      end

      #1;
      if (!hresetn) begin
        hsel = 1'b0;
        htrans = 2'b00;
        continue;
      end
      if (ghost_left > 0) begin
        ghost_left--;
        if (ghost_left == 0) begin
          other_wait = 1'b0;
          mark_done(next.id, 32'hx);
          hsel = 1'b0;
          htrans = 2'b00;
        end
      end else if (reset_at_edge || sampled_ready) begin
        // Write data follows its address phase
        if (data_active && data_waits == 0) begin
          hwdata = data_phase.write ? data_phase.wdata : $urandom;
        end else if (!data_active) begin
          hwdata = $urandom;
        end
        if (request_queue.size() == 0) begin
          hsel = 1'($urandom_range(1));
          htrans = 2'b00;
          haddr = 12'($urandom);
          hwrite = 1'($urandom_range(1));
        end else if (request_queue[0].kind == KIND_GHOST && data_active) begin
          hsel = 1'b0;
          htrans = 2'b00;
        end else begin
          next = request_queue.pop_front();
          case (next.kind)
            KIND_TRANSFER: begin
              hsel = 1'b1;
              htrans = ($urandom_range(1) != 0) ? 2'b10 : 2'b11;
              haddr = next.addr;
              hwrite = next.write;
              hsize = next.size;
              address_phase = next;
              address_active = 1'b1;
            end
            KIND_IDLE: begin
              hsel = 1'($urandom_range(1));
              htrans = 2'b00;
              haddr = 12'($urandom_range(15) * 4);
              hwrite = 1'b1;
              hsize = 3'd2;
              mark_done(next.id, 32'hx);
            end
            KIND_BUSY: begin
              hsel = 1'b1;
              htrans = 2'b01;
              haddr = 12'($urandom_range(15) * 4);
              hwrite = 1'b1;
              hsize = 3'd2;
              mark_done(next.id, 32'hx);
            end
            KIND_UNSELECTED: begin
              hsel = 1'b0;
              htrans = 2'b10;
              haddr = next.addr;
              hwrite = 1'b1;
              hsize = 3'd2;
              mark_done(next.id, 32'hx);
            end
            default: begin
              other_wait = 1'b1;
              ghost_left = next.cycles;
              hsel = 1'b1;
              htrans = 2'b10;
              haddr = next.addr;
              hwrite = 1'b1;
              hsize = 3'd2;
              hwdata = next.wdata;
            end
          endcase
        end
      end
    end
  end

  // Queue helpers
  task automatic push(input kind_e kind, input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata, input int cycles, output int id);
    request_t r;
    next_id++;
    r.kind = kind;
    r.id = next_id;
    r.write = write;
    r.addr = addr;
    r.size = size;
    r.wdata = wdata;
    r.cycles = cycles;
    r.address_time = 0.0;
    request_queue.push_back(r);
    outstanding++;
    id = next_id;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    push(KIND_TRANSFER, 1'b1, addr, 3'd2, data, 0, id);
  endtask

  task automatic read(input logic [11:0] addr);
    int id;
    push(KIND_TRANSFER, 1'b0, addr, 3'd2, 32'd0, 0, id);
  endtask

  task automatic access(input bit write_access, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data);
    int id;
    push(KIND_TRANSFER, write_access, addr, size, data, 0, id);
  endtask

  task automatic gap(input kind_e kind);
    int id;
    push(kind, 1'b0, 12'($urandom_range(15) * 4), 3'd2, $urandom, 0, id);
  endtask

  task automatic drain();
    while (outstanding != 0) @(posedge hclk);
    @(posedge hclk);
  endtask

  task automatic read_now(input logic [11:0] addr, output logic [31:0] data);
    int id;
    push(KIND_TRANSFER, 1'b0, addr, 3'd2, 32'd0, 0, id);
    while (!read_data.exists(id)) @(posedge hclk);
    data = read_data[id];
  endtask

  task automatic hclk_cycles(input int n);
    repeat (n) @(posedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Compute side model
  // --------------------------------------------------------------------------

  initial begin : compute_model
    int apply_left;
    int block_left;
    result_entry_t entry;
    void'($urandom(seed + 23));
    cfg_apply = 1'b0;
    block_done = 1'b0;
    events = 4'd0;
    notch_power = 256'd0;
    notch_active = 8'd0;
    sat_count = 12'd0;
    apply_left = 50;
    block_left = 80;
    forever begin
      @(posedge clk);
      #1;
      cfg_apply = 1'b0;
      block_done = 1'b0;
      events = 4'd0;
      if (rst_sync_n === 1'b1 && compute_enable) begin
        apply_left--;
        if (apply_left <= 0 && !apply_hold) begin
          cfg_apply = 1'b1;
          apply_left = $urandom_range(apply_max, apply_min);
        end
        block_left--;
        if (block_left <= 0) begin
          block_done = 1'b1;
          for (int w = 0; w < 8; w++) notch_power[32*w +: 32] = $urandom;
          notch_active = 8'($urandom);
          sat_count = 12'($urandom_range(2048));
          model_block_count++;
          entry.time_ns = $realtime;
          entry.count = model_block_count;
          entry.power = notch_power;
          entry.active = notch_active;
          entry.sat = sat_count;
          results.push_back(entry);
          block_left = $urandom_range(block_max, block_min);
        end
        for (int b = 0; b < 4; b++) begin
          if ($urandom_range(999) < event_rate) begin
            events[b] = 1'b1;
            event_times[b].push_back($realtime);
          end
        end
      end

      // Result data is valid only with block_done
      if (!block_done) begin
        for (int w = 0; w < 8; w++) notch_power[32*w +: 32] = $urandom;
        notch_active = 8'($urandom);
        sat_count = 12'($urandom);
      end
    end
  end

  // Working set checker
  initial begin : working_checker
    config_t now;
    config_t previous;
    bit      apply_seen;
    bit      reset_seen;
    int      working;
    int      latest;
    int      found;
    real     apply_time;
    real     reset_time;
    previous = RESET_CONFIG;
    apply_seen = 1'b0;
    working = -1;
    forever begin
      @(negedge clk);
      now = {cfg_vel_lo, cfg_vel_hi, cfg_smooth_shift, cfg_threshold, cfg_notch_enable, cfg_notch_f, cfg_notch_k};
      if (rst_sync_n !== 1'b1) begin
        checks++;
        if (now != RESET_CONFIG) fail("working set is not at reset values in compute reset");
        reset_seen = 1'b1;
      end else begin
        if (now != previous) begin
          checks++;
          found = -1;
          for (int n = working + 1; n < commit_sets.size(); n++) begin
            if (found < 0 && !commit_cancelled[n] && canonical(commit_sets[n]) == now) found = n;
          end
          if (!apply_seen && !reset_seen) fail("working set changed without cfg_apply");
          if (found < 0) begin
            fail($sformatf("working set matches no later commit: threshold %h", now.threshold));
          end else begin
            working = found;
            applied_commits++;
          end
        end
        if (apply_seen) begin
          // Every commit made well before a block start must be in use
          reset_time = max_real(hreset_assert_time, rst_fall_time);
          apply_time = $realtime - clk_period / 2.0;
          latest = -1;
          foreach (commit_times[n]) begin
            if (max_real(commit_times[n], rst_rise_time) <= apply_time - APPLY_NOTICE) latest = n;
          end
          checks++;
          if (latest > working && commit_times[latest] > reset_time && canonical(commit_sets[latest]) != now) begin
            fail($sformatf("commit %0d made at %0.1f ns was not applied at %0.1f ns", latest, commit_times[latest], apply_time));
          end
        end
        reset_seen = 1'b0;
      end
      previous = now;
      apply_seen = (cfg_apply === 1'b1);
    end
  end

  // BLOCK_DONE reference. The bit is set in the first cycle of a captured
  // BLOCK_COUNT whose bit 0 has changed, and cleared by a STATUS write of
  // bit 6, the set winning when both fall in one cycle. done_at holds, by
  // the edge that ends each cycle, what a read with its address phase in
  // that cycle returns.
  logic done_at[longint];
  logic done_ref;
  logic done_count_bit;
  bit   done_write_phase;
  int   done_sets;
  int   done_meets;

  function automatic longint time_key(input real t);
    return longint'(t * 1000.0);
  endfunction

  always @(posedge hclk) begin
    logic step;
    logic clear;
    if (!hresetn) begin
      done_ref = 1'b0;
      done_count_bit = 1'b0;
      done_write_phase = 1'b0;
    end else begin
      step = (dut.fabric_block_count[0] !== done_count_bit);
      clear = done_write_phase && hreadyout && hwdata[6];
      if (step) done_sets++;
      if (step && clear) done_meets++;
      done_ref = step || (done_ref && !clear);
      done_at[time_key($realtime)] = done_ref;
      done_count_bit = dut.fabric_block_count[0];
      done_write_phase = hready && hsel && htrans[1] && hwrite && hsize == 3'd2 && haddr == ADDR_STATUS;
    end
  end

  // A W1C clear and a new report in the same cycle must leave the bit set
  initial begin : collision_checker
    logic [3:0] meet;
    meet = 4'd0;
    forever begin
      @(negedge hclk);
      if (meet != 4'd0) begin
        checks++;
        if ((dut.status_sticky & meet) != meet) fail("W1C clear removed a bit reported in the same cycle");
      end
      meet = 4'd0;
      if (hresetn && dut.write_status && dut.report_fresh) begin
        meet = hwdata[5:2] & dut.fabric_events;
        if (meet != 4'd0) collisions++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] random_bin();
    logic [31:0] value;
    value = $urandom;
    // Bins on the rows F = 0 and F = 32 exercise the K rule of the canonical form
    if ($urandom_range(3) == 0) value[4:0] = 5'd0;
    return value;
  endfunction

  task automatic write_random_config(input int count);
    int index;
    for (int n = 0; n < count; n++) begin
      index = $urandom_range(11);
      case (index)
        0: write(ADDR_VEL_LO, $urandom);
        1: write(ADDR_VEL_HI, $urandom);
        2: write(ADDR_NOTCH_CTRL, $urandom);
        3: write(ADDR_THRESHOLD, $urandom);
        default: write(ADDR_NOTCH_BIN + 12'(4 * (index - 4)), random_bin());
      endcase
    end
    commit_serial++;
    write(ADDR_THRESHOLD, {16'(commit_serial), 16'($urandom)});
  endtask

  task automatic random_gaps(input int count);
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(3))
        0: gap(KIND_IDLE);
        1: gap(KIND_BUSY);
        2: gap(KIND_UNSELECTED);
        default: gap(KIND_IDLE);
      endcase
    end
  endtask

  task automatic random_read();
    int index;
    index = $urandom_range(25);
    read(12'(4 * index));
  endtask

  task automatic random_traffic(input int count);
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(9))
        0, 1: write_random_config(1 + $urandom_range(3));
        2: write(ADDR_COMMIT, 32'h1);
        3: random_read();
        4: random_read();
        5: write(ADDR_STATUS, $urandom);
        6: random_gaps(1 + $urandom_range(2));
        7: begin
          write(ADDR_COMMIT, $urandom | 32'h1);
          read(ADDR_COMMIT);
        end
        default: read(ADDR_STATUS);
      endcase
    end
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #2;
    hresetn = 1'b0;
    hreset_assert_time = $realtime;
    // A commit still pending is withdrawn and must never be applied
    if (dut.commit_pending === 1'b1) begin
      commit_cancelled[commit_cancelled.size() - 1] = 1'b1;
      cancelled_commits++;
    end
    fabric_model = RESET_CONFIG;
    commit_seen = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    hreset_release_time = $realtime;
  endtask

  // --------------------------------------------------------------------------
  // rst_n across the take of a commit
  // --------------------------------------------------------------------------

  // Back-to-back COMMIT reads while take_feed is set
  always @(posedge hclk) begin
    if (take_feed && request_queue.size() < 2) read(ADDR_COMMIT);
  end

  // Working sets after the release
  always @(negedge clk) begin
    config_t now;
    if (take_record && rst_sync_n === 1'b1) begin
      now = {cfg_vel_lo, cfg_vel_hi, cfg_smooth_shift, cfg_threshold, cfg_notch_enable, cfg_notch_f, cfg_notch_k};
      if (take_sets.size() == 0 || take_sets[take_sets.size() - 1] != now) take_sets.push_back(now);
    end
  end

  task automatic take_range(input string name, input real value);
    if (!take_low.exists(name)) begin
      take_low[name] = value;
      take_high[name] = value;
    end
    take_low[name] = min_real(take_low[name], value);
    take_high[name] = max_real(take_high[name], value);
  endtask

  // A rule miss is counted for every trial, printed for the first few
  task automatic take_miss(input string rule, input real offset, input real width);
    errors++;
    if (!take_misses.exists(rule)) begin
      take_misses[rule] = 0;
      take_miss_first[rule] = offset;
      take_miss_last[rule] = offset;
    end
    take_misses[rule]++;
    take_miss_first[rule] = min_real(take_miss_first[rule], offset);
    take_miss_last[rule] = max_real(take_miss_last[rule], offset);
    if (take_misses[rule] <= 4) begin
      $display("ERROR %0.3f ns: rst_n %0.2f ns from the take, %0.2f ns wide: %s", $realtime, offset, width, rule);
    end
  endtask

  // One trial. A set with every slot enabled is committed during a
  // handshake, so that the COMMIT write completes as it ends and the next
  // handshake takes it. rst_n falls delay ns after that handshake's request
  // rises. The read of COMMIT whose address phase holds the fall tells
  // whether the commit was pending or taken.
  task automatic reset_across_take(input real delay, input real width, input bit commit_after);
    logic [31:0] data;
    int          first;
    int          covering;
    int          clear;
    int          class_index;
    real         fall_time;
    real         release_time;
    real         take_time;
    real         settle_time;
    real         offset;
    bit          pending;
    bit          decided;
    bit          held_seen;
    bit          later_seen;
    config_t     held;
    config_t     later;
    config_t     last;

    // Quiet start, no commit pending, nothing applied until the release
    drain();
    apply_hold = 1'b1;
    for (int n = 0; n < 20; n++) begin
      read_now(ADDR_COMMIT, data);
      if (data[0] === 1'b0) break;
      hclk_cycles(20);
    end
    commit_serial++;
    write(ADDR_VEL_LO, 32'(16'h0100 + 16'($urandom_range(16'h7E00))));
    write(ADDR_VEL_HI, $urandom);
    write(ADDR_NOTCH_CTRL, $urandom);
    write(ADDR_THRESHOLD, {16'(commit_serial), 16'($urandom)});
    for (int slot = 0; slot < 8; slot++) write(ADDR_NOTCH_BIN + 12'(4 * slot), random_bin() | 32'h8000_0000);
    drain();

    // Commit during a handshake, then rst_n from the next request
    while (dut.acknowledge !== 1'b1) @(negedge hclk);
    first = commit_sets.size();
    take_reads.delete();
    take_sets.delete();
    take_watch = 1'b1;
    write(ADDR_COMMIT, 32'h1);
    take_feed = 1'b1;
    wait (dut.request === 1'b0);
    @(posedge dut.request);
    #(delay);
    rst_n = 1'b0;
    fall_time = $realtime;
    #(width);
    rst_n = 1'b1;
    release_time = $realtime;
    if (commit_after) begin
      write(ADDR_VEL_LO, 32'(fabric_model.vel_lo ^ 16'h8000));
      write(ADDR_COMMIT, 32'h1);
    end
    wait (rst_sync_n === 1'b1);
    take_record = 1'b1;
    apply_hold = 1'b0;
    #(APPLY_NOTICE + apply_max * clk_period + 40.0 * hclk_period);
    take_record = 1'b0;
    take_feed = 1'b0;
    drain();
    take_watch = 1'b0;
    take_trials++;

    // Take edge: the state shown by the first read of 0 is set on the edge
    // one hclk cycle before its address is sampled
    covering = -1;
    clear = -1;
    foreach (take_reads[n]) begin
      if (take_reads[n].time_ns - hclk_period <= fall_time && fall_time < take_reads[n].time_ns) covering = n;
      if (clear < 0 && !take_reads[n].pending) clear = n;
    end
    checks++;
    if (commit_sets.size() != first + 1 + int'(commit_after)) begin
      fail($sformatf("trial made %0d commits", commit_sets.size() - first));
      return;
    end
    if (clear < 1 || take_reads[clear - 1].time_ns < take_reads[clear].time_ns - hclk_period - 0.01) begin
      fail("COMMIT reads around the take are not back to back");
      return;
    end
    take_time = take_reads[clear].time_ns - hclk_period;
    offset = fall_time - take_time;
    if (covering < 0) begin
      if (fall_time < commit_times[first] + hclk_period) begin
        take_early++;
        return;
      end
      fail("no COMMIT read covers the fall of rst_n");
      return;
    end

    // In the cycle after the take edge the read in its address phase shows
    // 0 while the read in its data phase still returns 1, so a fall there
    // decides neither way. The rules that do not rest on it still hold.
    decided = !(fall_time > take_time - TAKE_GUARD && fall_time < take_time + hclk_period + TAKE_GUARD);
    pending = take_reads[covering].pending;
    class_index = int'(commit_after);
    if (!decided) take_left_out++;
    else if (pending) take_pending[class_index]++;
    else take_taken[class_index]++;

    // Working sets after the release
    held = canonical(commit_sets[first]);
    later = commit_after ? canonical(commit_sets[first + 1]) : held;
    last = take_sets[take_sets.size() - 1];
    held_seen = 1'b0;
    later_seen = 1'b0;
    foreach (take_sets[n]) begin
      checks++;
      if (take_sets[n] == later && commit_after) later_seen = 1'b1;
      if (take_sets[n] == held) begin
        if (decided && !pending) take_miss("commit taken before rst_n applied after the release", offset, width);
        else if (later_seen) take_miss("commit pending at rst_n applied after the later commit", offset, width);
        held_seen = 1'b1;
      end else if (take_sets[n] != RESET_CONFIG && !(commit_after && take_sets[n] == later)) begin
        take_miss($sformatf("working set after the release matches no commit: threshold %h", take_sets[n].threshold), offset, width);
      end
    end
    checks++;
    if (commit_after) begin
      if (last != later) take_miss("commit written after the release not applied", offset, width);
    end else if (decided && pending) begin
      if (last != held) take_miss("commit pending at rst_n not applied after the release", offset, width);
    end else if (decided) begin
      if (last != RESET_CONFIG) take_miss("working set left the reset values without a commit", offset, width);
    end
    if (!decided && held_seen) take_window_applied++;

    // Ranges covered, by outcome, and the last read of a pending commit
    settle_time = release_time;
    foreach (take_reads[n]) begin
      if (take_reads[n].pending) settle_time = max_real(settle_time, take_reads[n].time_ns);
    end
    take_range("ns from the release to the last read of COMMIT as 1", settle_time - release_time);
    if (!decided) begin
      take_range("left out, ns after the take edge", offset);
    end else if (pending) begin
      take_range("pending, ns after the request rose", delay);
    end else begin
      take_range("taken, ns after the request rose", delay);
      take_range("taken, ns after the take edge", offset);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin : main
    logic [31:0] data;
    int edges;
    int id;
    real widths[8];

    void'($urandom(seed));
    checks = 0;
    errors = 0;
    next_id = 0;
    outstanding = 0;
    commit_serial = 0;
    done_sets = 0;
    done_meets = 0;
    commit_seen = 1'b0;
    commit_time = 0.0;
    model_block_count = 16'd0;
    compute_enable = 1'b1;
    apply_hold = 1'b0;
    event_rate = 0;
    apply_min = 20;
    apply_max = 200;
    block_min = 40;
    block_max = 300;
    fabric_model = RESET_CONFIG;
    for (int b = 0; b < 4; b++) last_clear[b] = 0.0;
    hreset_assert_time = 0.0;
    hreset_release_time = 1.0e9;
    rst_fall_time = 0.0;
    rst_rise_time = -1.0;
    scan_en = 1'b0;
    hresetn = 1'b0;
    rst_n = 1'b0;

    // Both resets are held from time zero without an edge
    test_mode = 1'b0;

    // First transfers in the first cycle after hresetn
    section("first cycle after hresetn");
    write(ADDR_VEL_LO, 32'h0000_1234);
    read(ADDR_VEL_LO);
    read(ADDR_ID);
    read(ADDR_STATUS);
    hclk_cycles(4);
    #0.5;
    hresetn = 1'b1;
    hreset_release_time = $realtime;
    drain();

    // Reset values with the compute domain in reset
    section("reset values");
    for (int index = 0; index <= 25; index++) read(12'(4 * index));
    drain();
    read_now(ADDR_STATUS, data);
    checks++;
    if (data !== 32'h0000_0001) fail($sformatf("STATUS %h in compute reset", data));

    // Release on the second rising edge
    section("reset release");
    @(negedge clk);
    #1.3;
    rst_n = 1'b1;
    edges = 0;
    while (rst_sync_n !== 1'b1) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
    checks++;
    if (edges != 2) fail($sformatf("reset released on edge %0d", edges));

    // STATUS in every hclk cycle until COMPUTE_RESET must read 0
    repeat (int'(ALIVE_EDGE * clk_period / hclk_period) + 4) read(ADDR_STATUS);
    drain();
    read_now(ADDR_STATUS, data);
    checks++;
    if (data[0] !== 1'b0) fail("COMPUTE_RESET still set after release");

    // Register access, back-to-back read after write
    section("register access");
    for (int pass = 0; pass < 4; pass++) begin
      for (int index = 4; index < 16; index++) begin
        write(12'(4 * index), $urandom);
        read(12'(4 * index));
      end
      for (int index = 4; index < 16; index++) begin
        write(12'(4 * index), $urandom);
        write(12'(4 * (4 + (index + 1) % 12)), $urandom);
        read(12'(4 * index));
        random_gaps(1);
        read(12'(4 * index));
      end
    end
    drain();

    // Error responses, each followed by a read that shows no effect
    section("error responses");
    access(1'b1, ADDR_VEL_HI, 3'd0, $urandom);
    read(ADDR_VEL_HI);
    access(1'b1, ADDR_VEL_HI, 3'd1, $urandom);
    access(1'b0, ADDR_VEL_HI, 3'd3, 32'd0);
    access(1'b0, ADDR_ID, 3'd1, 32'd0);
    read(ADDR_VEL_HI);
    access(1'b1, ADDR_THRESHOLD + 12'd1, 3'd2, $urandom);
    access(1'b1, ADDR_THRESHOLD + 12'd2, 3'd2, $urandom);
    access(1'b0, ADDR_THRESHOLD + 12'd3, 3'd2, 32'd0);
    read(ADDR_THRESHOLD);
    access(1'b1, ADDR_COMMIT, 3'd0, 32'h1);
    access(1'b1, ADDR_STATUS, 3'd1, 32'h3C);
    read(ADDR_COMMIT);
    for (int index = 26; index < 32; index++) begin
      access(1'b0, 12'(4 * index), 3'd2, 32'd0);
      access(1'b1, 12'(4 * index), 3'd2, $urandom);
    end
    access(1'b0, 12'h080, 3'd2, 32'd0);
    access(1'b1, 12'h800, 3'd2, $urandom);
    access(1'b0, 12'hFFC, 3'd2, 32'd0);
    access(1'b1, 12'hFFC, 3'd2, $urandom);
    access(1'b1, ADDR_ID, 3'd2, $urandom);
    read(ADDR_ID);
    access(1'b1, ADDR_BLOCK_COUNT, 3'd2, $urandom);
    access(1'b1, ADDR_ACTIVE, 3'd2, $urandom);
    access(1'b1, ADDR_SAT_COUNT, 3'd2, $urandom);
    read(ADDR_SAT_COUNT);
    access(1'b0, ADDR_SAT_COUNT, 3'd1, 32'd0);
    access(1'b0, ADDR_SAT_COUNT + 12'd2, 3'd2, 32'd0);
    for (int slot = 0; slot < 8; slot++) begin
      access(1'b1, ADDR_NOTCH_POWER + 12'(4 * slot), 3'd2, $urandom);
      read(ADDR_NOTCH_POWER + 12'(4 * slot));
    end
    for (int n = 0; n < 12; n++) begin
      access(1'b1, ADDR_VEL_LO, 3'd0, $urandom);
      write(ADDR_VEL_LO, $urandom);
      read(ADDR_VEL_LO);
    end
    drain();

    // Transfers not sampled: hready low, hsel low, IDLE and BUSY
    section("transfers not sampled");
    for (int n = 0; n < 8; n++) begin
      push(KIND_GHOST, 1'b1, ADDR_VEL_LO + 12'(4 * (n % 4)), 3'd2, $urandom, 1 + n % 3, id);
      read(ADDR_VEL_LO + 12'(4 * (n % 4)));
      push(KIND_UNSELECTED, 1'b1, ADDR_NOTCH_BIN + 12'(4 * n), 3'd2, $urandom, 0, id);
      read(ADDR_NOTCH_BIN + 12'(4 * n));
      gap(KIND_BUSY);
      gap(KIND_IDLE);
      read(ADDR_NOTCH_CTRL);
    end
    drain();

    // Commits, one at a time, then back to back
    section("commits");
    for (int n = 0; n < 40; n++) begin
      write_random_config(3);
      write(ADDR_COMMIT, 32'h1);
      read(ADDR_COMMIT);
      read(ADDR_STATUS);
      drain();
      hclk_cycles($urandom_range(400, 100));
    end
    for (int n = 0; n < 60; n++) begin
      write_random_config(1);
      write(ADDR_COMMIT, 32'hFFFF_FFFF);
      if ($urandom_range(1) != 0) begin
        write_random_config(1);
        write(ADDR_COMMIT, 32'h1);
      end
      read(ADDR_COMMIT);
      random_gaps($urandom_range(2));
      drain();
      hclk_cycles($urandom_range(20));
    end

    // COMMIT writes in every cycle must not hold off the handshake
    section("commit stream");
    event_rate = 20;
    for (int n = 0; n < 4; n++) begin
      write_random_config(2);
      repeat (300) write(ADDR_COMMIT, 32'h1);
      read(ADDR_STATUS);
      read(ADDR_BLOCK_COUNT);
      read(ADDR_SAT_COUNT);
      drain();
    end
    event_rate = 0;
    hclk_cycles(400);

    // A COMMIT write with bit 0 clear does nothing
    section("commit bit clear");
    write_random_config(2);
    write(ADDR_COMMIT, 32'h1);
    drain();
    hclk_cycles(300);
    write_random_config(2);
    write(ADDR_COMMIT, 32'hFFFF_FFFE);
    read(ADDR_COMMIT);
    drain();
    hclk_cycles(600);

    // Status events, clears and reads
    section("status events");
    event_rate = 20;
    for (int n = 0; n < 300; n++) begin
      case ($urandom_range(3))
        0: write(ADDR_STATUS, 32'($urandom_range(15)) << 2);
        1: begin
          write(ADDR_STATUS, 32'h3C);
          read(ADDR_STATUS);
        end
        default: read(ADDR_STATUS);
      endcase
      random_read();
      random_gaps($urandom_range(2));
      if ($urandom_range(9) == 0) event_rate = $urandom_range(100);
      if (n % 20 == 0) drain();
    end
    drain();

    // Events in every cycle against back-to-back clears
    section("clear and report collisions");
    event_rate = 1000;
    for (int n = 0; n < 400; n++) begin
      write(ADDR_STATUS, 32'h3C);
      if (n % 4 == 0) read(ADDR_STATUS);
    end
    drain();
    event_rate = 0;
    hclk_cycles(40);
    write(ADDR_STATUS, 32'h3C);
    read(ADDR_STATUS);
    drain();
    hclk_cycles(40);
    read_now(ADDR_STATUS, data);
    checks++;
    if (data[5:2] !== 4'd0) fail($sformatf("STATUS %h after clear with no events", data));

    // BLOCK_DONE clears against reports that step BLOCK_COUNT, each
    // followed by a read in the next cycle, then writes of 0 that leave it
    section("BLOCK_DONE clear and set collisions");
    block_min = 60;
    block_max = 90;
    for (int n = 0; n < 1000; n++) begin
      write(ADDR_STATUS, 32'h40);
      read(ADDR_STATUS);
      if (n % 50 == 0) drain();
    end
    for (int n = 0; n < 200; n++) begin
      write(ADDR_STATUS, (n % 2 == 0) ? 32'h0 : 32'hFFFF_FFBF);
      read(ADDR_STATUS);
      if (n % 8 == 0) read(ADDR_BLOCK_COUNT);
    end
    drain();
    block_min = 40;
    block_max = 300;

    // hresetn alone, asserted during handshakes
    section("hresetn during handshakes");
    event_rate = 10;
    for (int n = 0; n < 12; n++) begin
      write_random_config(2);
      write(ADDR_COMMIT, 32'h1);
      random_traffic(4);
      while (dut.acknowledge !== 1'b1) @(posedge hclk);
      hclk_cycles(n % 4);
      if (dut.acknowledge === 1'b1) hreset_in_handshake++;
      fabric_reset(1 + $urandom_range(6));
      write(ADDR_VEL_HI, $urandom);
      read(ADDR_VEL_HI);
      for (int index = 0; index <= 25; index++) read(12'(4 * index));
      drain();
      hclk_cycles($urandom_range(300));
    end

    // hresetn withdraws a commit held pending by the compute reset
    section("hresetn with a pending commit");
    for (int n = 0; n < 4; n++) begin
      rst_n = 1'b0;
      write_random_config(3);
      write(ADDR_COMMIT, 32'h1);
      drain();
      hclk_cycles(10);
      fabric_reset(2);
      read(ADDR_COMMIT);
      drain();
      #0.3;
      repeat ($urandom_range(50)) #0.1;
      rst_n = 1'b1;
      hclk_cycles(600);
      write_random_config(1);
      write(ADDR_COMMIT, 32'h1);
      drain();
      hclk_cycles(600);
    end

    // rst_n alone, asserted during handshakes
    section("rst_n during handshakes");
    for (int n = 0; n < 16; n++) begin
      // A set staged but not yet applied is dropped by the reset
      apply_hold = (n % 4 == 2);
      write_random_config(2);
      write(ADDR_COMMIT, 32'h1);
      random_traffic(3);
      drain();
      case (n % 4)
        0: while (dut.take_sampled !== 1'b1) @(posedge clk);
        1: while (!(dut.request === 1'b1 && dut.acknowledge_seen === 1'b0)) @(posedge clk);
        2: while (dut.staged_valid !== 1'b1) @(posedge clk);
        default: hclk_cycles($urandom_range(50));
      endcase
      apply_hold = 1'b0;
      if (dut.request === 1'b1) rst_in_handshake++;
      #0.7;
      repeat ($urandom_range(50)) #0.1;
      rst_n = 1'b0;
      random_traffic(8);
      write_random_config(2);
      write(ADDR_COMMIT, 32'h1);
      read(ADDR_COMMIT);
      drain();
      hclk_cycles(20 + $urandom_range(30));
      read_now(ADDR_COMMIT, data);
      checks++;
      if (data[0] !== 1'b1) fail("commit not pending while the compute domain is in reset");
      read(ADDR_STATUS);
      drain();
      #0.3;
      repeat ($urandom_range(50)) #0.1;
      rst_n = 1'b1;
      hclk_cycles(100);
      read_now(ADDR_COMMIT, data);
      checks++;
      if (data[0] !== 1'b0) fail("commit pending at reset not taken after release");
      read(ADDR_BLOCK_COUNT);
      read(ADDR_SAT_COUNT);
      read(ADDR_STATUS);
      drain();
      hclk_cycles($urandom_range(800, 300));
    end

    // Mixed traffic with both resets
    section("mixed traffic");
    event_rate = 5;
    for (int n = 0; n < 30; n++) begin
      random_traffic(40);
      if (n % 10 == 4) begin
        drain();
        fabric_reset(1 + $urandom_range(3));
      end
      if (n % 10 == 8) begin
        hclk_cycles($urandom_range(20));
        rst_n = 1'b0;
        hclk_cycles($urandom_range(40, 2));
        #0.3;
      repeat ($urandom_range(50)) #0.1;
        rst_n = 1'b1;
      end
      drain();
    end
    event_rate = 0;
    hclk_cycles(400);

    // rst_n swept across the take of a commit, with and without a commit
    // written at once after the release
    section("rst_n across the take of a commit");
    apply_min = 20;
    apply_max = 60;
    widths = '{0.5, 0.7, 1.0, 2.0, 3.0, clk_period, 2.0 * clk_period, 4.0 * clk_period};
    for (int step = 0; step < int'(TAKE_SPAN * hclk_period / TAKE_STEP); step++) begin
      foreach (widths[w]) begin
        reset_across_take(TAKE_STEP * step, widths[w], 1'b0);
        reset_across_take(TAKE_STEP * step, widths[w], 1'b1);
      end
    end
    apply_min = 20;
    apply_max = 200;
    $display("fkf_control_tb: rst_n across the take: %0d trials, %0d and %0d with the commit pending, %0d and %0d taken (without and with a later commit), %0d left out at the take edge, %0d before the commit",
             take_trials, take_pending[0], take_pending[1], take_taken[0], take_taken[1], take_left_out, take_early);
    foreach (take_low[name]) begin
      $display("fkf_control_tb: rst_n across the take: %s: %0.2f to %0.2f", name, take_low[name], take_high[name]);
    end
    $display("fkf_control_tb: rst_n across the take: %0d of the trials left out applied the commit", take_window_applied);
    foreach (take_misses[rule]) begin
      $display("fkf_control_tb: rst_n across the take: %0d trials, rst_n %0.2f to %0.2f ns from the take: %s", take_misses[rule], take_miss_first[rule], take_miss_last[rule], rule);
    end
    checks++;
    if (take_pending[0] == 0 || take_pending[1] == 0 || take_taken[0] == 0 || take_taken[1] == 0) fail("the sweep did not reach both sides of the take");
    hclk_cycles(400);

    // Reset synchronizer bypass in test mode
    section("reset synchronizer bypass");
    compute_enable = 1'b0;
    @(negedge clk);
    #1.1;
    test_mode = 1'b1;
    rst_n = 1'b0;
    #0.1;
    checks++;
    if (rst_sync_n !== 1'b0) fail("test mode: reset not asserted from the port");
    rst_n = 1'b1;
    #0.1;
    checks++;
    if (rst_sync_n !== 1'b1) fail("test mode: reset not released from the port");
    rst_n = 1'b0;
    #0.1;
    checks++;
    if (rst_sync_n !== 1'b0) fail("test mode: reset not asserted again");
    #1.0;
    rst_n = 1'b1;
    #0.1;
    test_mode = 1'b0;
    #0.1;
    checks++;
    if (rst_sync_n !== 1'b0) fail("test mode off: synchronizer output not selected");
    hclk_cycles(40);

    // Summary
    $display("fkf_control_tb: seed %0d, %0d checks, %0d errors", seed, checks, errors);
    $display("fkf_control_tb: %0d commits, %0d working-set changes, %0d stalled COMMIT writes (longest %0d cycles)", commit_sets.size(), applied_commits, commit_stalls, commit_wait_max);
    $display("fkf_control_tb: %0d clear and report collisions, %0d hresetn and %0d rst_n assertions during a handshake, %0d commits withdrawn", collisions, hreset_in_handshake, rst_in_handshake, cancelled_commits);
    $display("fkf_control_tb: BLOCK_DONE set %0d times, %0d in the cycle of a clear", done_sets, done_meets);
    checks++;
    if (commit_stalls == 0) fail("no COMMIT write met a handshake");
    checks++;
    if (collisions == 0) fail("no W1C clear met a report");
    checks++;
    if (done_meets == 0) fail("no BLOCK_DONE clear met a set");
    checks++;
    if (hreset_in_handshake == 0 || rst_in_handshake == 0) fail("no reset met a handshake");
    checks++;
    if (cancelled_commits == 0) fail("no pending commit was withdrawn by hresetn");
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "fkf_control_tb: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
