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

  function automatic real abs_real(input real a);
    return (a < 0.0) ? -a : a;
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

  // hresetn inside a commit handshake, +cut
  typedef struct {
    bit  running;
    bit  taken;
    int  stop_edge;
    real stop_fraction;
    real fall_delay;
    int  width;
    int  restart;
    real phase;
    int  position;
    int  first_edge;
  } round_t;

  typedef struct {
    real offset;
    int  delay;
    int  write_delay;
    real width;
  } compute_round_t;

  bit  cut_run;
  bit  clk_stop;
  bit  commit_feed;
  real clk_rise;
  real clk_rise_before;
  int  cut_rounds;
  int  cut_planned;
  int  cut_stopped;
  int  cut_taken;
  int  cut_running;
  int  cut_compute;
  int  compute_releases;
  bit  fast_clk;

  // Release of the handshake half through rst_sync_n
  int  half_releases;
  real request_rise;
  real hclk_rise;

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
      // A stopped clk is held low and restarts with a rising edge
      if (clk_stop && !clk) wait (!clk_stop);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    clk_rise_before = clk_rise;
    clk_rise = $realtime;
  end

  always @(posedge hclk) begin
    hclk_rise = $realtime;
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

  // Release of the handshake half
  always @(posedge dut.request) begin
    request_rise = $realtime;
  end

  task automatic half_at_release(input string name, input logic value, input real release_time);
    checks++;
    if (value !== 1'b0) fail($sformatf("%s is %b at the release of handshake_rst_n at %0.3f ns, expected 0", name, value, release_time));
  endtask

  // A unit whose half is reset by hresetn alone has no handshake_rst_n.
  // Build such a unit with +define+NO_HANDSHAKE_RESET, which leaves this
  // check out, so that the +cut runs fail on the release count.
`ifndef NO_HANDSHAKE_RESET
  always @(posedge dut.handshake_rst_n) begin
    real release_time;
    real second_edge;
    int  edges;
    if (hresetn === 1'b0) begin
      release_time = $realtime;
      half_releases++;
      half_at_release("dut.request", dut.request, release_time);
      half_at_release("dut.u_request_sync.stage", dut.u_request_sync.stage[0], release_time);
      half_at_release("dut.u_request_sync.q", dut.u_request_sync.q[0], release_time);
      half_at_release("dut.acknowledge", dut.acknowledge, release_time);
      half_at_release("dut.handshake_age[0]", dut.handshake_age[0], release_time);
      half_at_release("dut.handshake_age[1]", dut.handshake_age[1], release_time);

      // An hclk edge that meets the release is not counted
      if (dut.request === 1'b0) begin
        edges = 0;
        while (edges < 2) begin
          @(posedge hclk);
          if ($realtime > release_time) edges++;
        end
        second_edge = $realtime;
        #0.001;
        checks++;
        if (request_rise >= release_time && request_rise <= second_edge) begin
          fail($sformatf("dut.request rose at %0.3f ns, %0.3f ns after the release of handshake_rst_n at %0.3f ns, by the second hclk edge at %0.3f ns",
                         request_rise, request_rise - release_time, release_time, second_edge));
        end
      end
    end
  end
`endif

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

  task automatic assert_hresetn();
    hresetn = 1'b0;
    hreset_assert_time = $realtime;
    // A commit still pending is withdrawn and must never be applied
    if (dut.commit_pending === 1'b1) begin
      commit_cancelled[commit_cancelled.size() - 1] = 1'b1;
      cancelled_commits++;
    end
    fabric_model = RESET_CONFIG;
    commit_seen = 1'b0;
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #2;
    assert_hresetn();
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
  // hresetn inside a commit handshake
  // --------------------------------------------------------------------------

  // Back-to-back COMMIT writes with bit 0 clear while commit_feed is set
  always @(posedge hclk) begin
    if (commit_feed && request_queue.size() < 2) write(ADDR_COMMIT, 32'hFFFF_FFFE);
  end

  function automatic config_t working_set();
    return {cfg_vel_lo, cfg_vel_hi, cfg_smooth_shift, cfg_threshold, cfg_notch_enable, cfg_notch_f, cfg_notch_k};
  endfunction

  // Time of t after the last hclk edge, counted from a known edge
  function automatic real hclk_phase(input real t, input real edge_time);
    return t - edge_time - hclk_period * $floor((t - edge_time) / hclk_period);
  endfunction

  // First rising clk edge after a time, which may have passed already
  task automatic first_clk_edge(input real after, output real edge_time, output bit missed);
    missed = clk_rise_before > after;
    if (clk_rise > after) begin
      edge_time = clk_rise;
    end else begin
      @(posedge clk);
      edge_time = $realtime;
    end
  endtask

  task automatic plan_miss(input int number, input string message, inout bit planned);
    fail($sformatf("hresetn round %0d not run as planned: %s", number, message));
    planned = 1'b0;
  endtask

  // Lift the hold for exactly one cfg_apply and return the set it loads
  task automatic apply_once(output config_t applied, output bit seen);
    seen = 1'b0;
    apply_hold = 1'b0;
    for (int n = 0; n < 200 && !seen; n++) begin
      @(negedge clk);
      seen = (cfg_apply === 1'b1);
    end
    apply_hold = 1'b1;
    @(negedge clk);
    applied = working_set();
  endtask

  // Commit C after a release. COMMIT reads 0 from the release to the
  // write, then 1 until it first reads 0, within 32 hclk cycles, and 0
  // from then on. C is the working set after the first cfg_apply let
  // through 16 hclk cycles after the take edge. read_slack is the number of
  // hclk cycles after the write by which the first COMMIT read may come.
  task automatic check_commit_reads(input int number, input real release_time, input real write_time, input config_t later_set,
                                    input int read_slack, inout bit planned, output real taken_cycles);
    config_t applied;
    bit      seen;
    int      clear;
    int      early_ones;
    int      ones_after;
    int      gaps;
    real     take_time;
    real     first_read;
    real     last_read;
    real     first_one;
    real     previous;
    string   trace;

    // First read of 0 after the write, then the next cfg_apply
    clear = -1;
    for (int n = 0; n < 200 && clear < 0; n++) begin
      @(negedge hclk);
      foreach (take_reads[r]) begin
        if (clear < 0 && take_reads[r].time_ns > write_time - 0.01 && !take_reads[r].pending) clear = r;
      end
    end
    if (clear >= 0) begin
      take_time = take_reads[clear].time_ns - hclk_period;
      if ($realtime < take_time + 16.0 * hclk_period) #(take_time + 16.0 * hclk_period - $realtime);
      apply_once(applied, seen);
      checks++;
      if (!seen) begin
        plan_miss(number, "no cfg_apply after the take", planned);
      end else if (applied != later_set) begin
        fail($sformatf("hresetn round %0d: the commit written at %0.1f ns is not in the working set after the first cfg_apply from its take: threshold %h, expected %h",
                       number, write_time, applied.threshold, later_set.threshold));
      end
    end
    if ($realtime < write_time + 210.0 * hclk_period) #(write_time + 210.0 * hclk_period - $realtime);
    take_feed = 1'b0;
    drain();
    take_watch = 1'b0;

    // COMMIT reads from the release on
    clear = -1;
    early_ones = 0;
    ones_after = 0;
    gaps = 0;
    first_read = -1.0;
    last_read = -1.0;
    first_one = 0.0;
    previous = -1.0;
    trace = "";
    foreach (take_reads[n]) begin
      if (take_reads[n].time_ns < release_time) continue;
      if (take_reads[n].time_ns < write_time - 0.01) begin
        if (take_reads[n].pending) early_ones++;
        continue;
      end
      if (first_read < 0.0) first_read = take_reads[n].time_ns;
      if (previous >= 0.0 && (take_reads[n].time_ns - previous > hclk_period + 0.01)) gaps++;
      previous = take_reads[n].time_ns;
      last_read = previous;
      if (trace.len() < 48) trace = {trace, take_reads[n].pending ? " 1" : " 0"};
      if (!take_reads[n].pending && clear < 0) clear = n;
      if (take_reads[n].pending && clear >= 0) begin
        if (ones_after == 0) first_one = take_reads[n].time_ns;
        ones_after++;
      end
    end
    checks += 4;
    if (early_ones > 0) fail($sformatf("hresetn round %0d: COMMIT read 1 %0d times between the release and the commit", number, early_ones));
    if (first_read < 0.0 || first_read > write_time + read_slack * hclk_period + 0.01 || gaps > 0) plan_miss(number, "COMMIT was not read in every hclk cycle from the commit", planned);
    if (last_read < write_time + 200.0 * hclk_period) plan_miss(number, "COMMIT was read for less than 200 hclk cycles", planned);
    if (clear < 0) begin
      fail($sformatf("hresetn round %0d: the commit written at %0.1f ns never read as taken, COMMIT read%s", number, write_time, trace));
    end else if (take_reads[clear].time_ns > write_time + 32.0 * hclk_period + 0.01) begin
      fail($sformatf("hresetn round %0d: the commit written at %0.1f ns read as taken %0.0f hclk cycles later, over 32",
                     number, write_time, (take_reads[clear].time_ns - write_time) / hclk_period));
    end
    if (ones_after > 0) begin
      fail($sformatf("hresetn round %0d: COMMIT read 1 %0d times after it read 0 at %0.1f ns, first at %0.1f ns, COMMIT read%s",
                     number, ones_after, take_reads[clear].time_ns, first_one, trace));
    end
    taken_cycles = (clear >= 0) ? (take_reads[clear].time_ns - write_time) / hclk_period : -1.0;
  endtask

  // One round. H is the hclk edge that raises acknowledge, found from the
  // first COMMIT write held in its first data cycle, or from the unit's
  // acknowledge when a commit is to be taken on H. clk stops after rising
  // edge stop_edge from H, or keeps running, and hresetn falls fall_delay
  // ns later. A commit C is written after the release and COMMIT is read in
  // every hclk cycle. cfg_apply is held off except when a set is checked.
  task automatic hresetn_round(input int number, input round_t plan);
    logic [31:0] data;
    config_t     applied;
    config_t     held_set;
    config_t     later_set;
    bit          planned;
    bit          seen;
    bit          held;
    bit          address_commit;
    logic        acknowledge_before;
    bit          acknowledge_rose;
    bit          chosen;
    bit          missed;
    int          unheld;
    int          first;
    int          later;
    int          edges;
    int          other;
    int          clear;
    real         hold_edge;
    real         edge_time;
    real         clk_edge;
    real         stop_edge_time;
    real         stop_time;
    real         fall_time;
    real         release_time;
    real         restart_time;
    real         write_time;
    real         taken_cycles;
    string       trace;
    string       kind;
    string       note;

    planned = 1'b1;
    stop_time = 0.0;
    restart_time = 0.0;

    // Compute reset, then a first set committed and applied
    drain();
    rst_n = 1'b0;
    hclk_cycles(4);
    #0.3;
    rst_n = 1'b1;
    repeat (int'(START_EDGE) + 4) @(posedge clk);
    write_random_config(3);
    write(ADDR_COMMIT, 32'h1);
    drain();
    hclk_cycles(40);
    apply_once(applied, seen);
    if (!seen || applied != canonical(commit_sets[commit_sets.size() - 1])) plan_miss(number, "the first set was not applied", planned);
    hclk_cycles(200);
    read_now(ADDR_COMMIT, data);
    if (data[0] !== 1'b0) plan_miss(number, "a commit is pending before the handshake", planned);
    if (plan.taken) begin
      write_random_config(3);
      drain();
    end

    // Edge H
    first = commit_sets.size();
    take_reads.delete();
    take_watch = 1'b1;
    held = 1'b0;
    if (plan.taken) begin
      for (int n = 0; n < 400 && dut.acknowledge !== 1'b1; n++) @(negedge hclk);
      for (int n = 0; n < 400 && dut.acknowledge !== 1'b0; n++) @(negedge hclk);
      if (dut.acknowledge !== 1'b0) plan_miss(number, "no handshake ended before the commit", planned);
      write(ADDR_COMMIT, 32'h1);
      take_feed = 1'b1;
      for (int n = 0; n < 400 && !held; n++) begin
        @(negedge hclk);
        held = (dut.acknowledge === 1'b1);
      end
      hold_edge = $realtime - hclk_period / 2.0;
      if (!held) plan_miss(number, "no handshake followed the commit", planned);
      if (commit_sets.size() != first + 1 || commit_times[first] > hold_edge - 0.01) plan_miss(number, "the commit did not complete before H", planned);
    end else begin
      // The first held write whose c1 lies in the planned half of a clk
      // period from H. The choice is made only with clk slower than hclk,
      // the case these rounds are for, because at 7.52 ns no handshake of
      // the stream was seen with a late c1.
      commit_feed = 1'b1;
      chosen = 1'b0;
      for (int attempt = 0; attempt < 16 && !chosen; attempt++) begin
        held = 1'b0;
        unheld = 0;
        address_commit = 1'b0;
        acknowledge_before = 1'bx;
        for (int n = 0; n < 400 && !held; n++) begin
          @(negedge hclk);
          if (address_commit && hreadyout === 1'b0 && unheld > 0) begin
            held = 1'b1;
          end else begin
            if (address_commit && hreadyout === 1'b1) unheld++;
            address_commit = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && haddr == ADDR_COMMIT && hready === 1'b1;
            acknowledge_before = dut.acknowledge;
          end
        end
        hold_edge = $realtime - hclk_period / 2.0;
        acknowledge_rose = (acknowledge_before === 1'b0 && dut.acknowledge === 1'b1);
        if (!held) break;
        first_clk_edge(hold_edge, clk_edge, missed);
        chosen = plan.first_edge == 0 || clk_period <= hclk_period || (plan.first_edge == 2) == (clk_edge - hold_edge > clk_period / 2.0);
      end
      if (!held) plan_miss(number, "no COMMIT write was held", planned);
      else if (!chosen) plan_miss(number, "c1 never came in the planned half of a clk period", planned);
      else if (!acknowledge_rose) plan_miss(number, "acknowledge did not rise on the edge that held the COMMIT write", planned);
    end
    if (plan.taken) first_clk_edge(hold_edge, clk_edge, missed);
    if (missed) plan_miss(number, "two clk edges passed before H was seen", planned);

    // Rising clk edges from H
    edges = 1;
    edge_time = clk_edge;
    while (edges < plan.stop_edge) begin
      @(posedge clk);
      edges++;
      edge_time = $realtime;
    end
    stop_edge_time = edge_time;

    // Stop and fall. The fall is kept 0.6 ns or more after a rising hclk
    // edge and 0.3 ns or more before one, so that a pulse of width extra
    // cycles is low for less than width + 1 hclk cycles, and 0.3 ns or more
    // from a falling edge, where the master checks hreadyout during hresetn.
    // With a taken commit the fall waits for the read that shows the take.
    if (plan.running) begin
      fall_time = edge_time + plan.fall_delay;
    end else begin
      stop_time = edge_time + plan.stop_fraction * clk_period;
      fall_time = stop_time + plan.fall_delay;
      if (plan.taken) fall_time = max_real(fall_time, hold_edge + 2.0 * hclk_period + plan.fall_delay);
      if (stop_time <= $realtime) plan_miss(number, "the stop point passed before it was reached", planned);
      else #(stop_time - $realtime);
      clk_stop = 1'b1;
    end
    if (hclk_phase(fall_time, hold_edge) < 0.6) fall_time += 0.6;
    else if (hclk_phase(fall_time, hold_edge) > hclk_period - 0.3) fall_time += 0.9;
    else if (abs_real(hclk_phase(fall_time, hold_edge) - hclk_period / 2.0) < 0.3) fall_time += 0.6;
    #(fall_time - $realtime);
    if (plan.taken) begin
      clear = -1;
      foreach (take_reads[n]) begin
        if (clear < 0 && !take_reads[n].pending) clear = n;
      end
      if (clear < 1 || take_reads[clear - 1].time_ns < hold_edge - 0.01 || take_reads[clear].time_ns > hold_edge + hclk_period + 0.01) begin
        plan_miss(number, "COMMIT did not read 0 from edge H before hresetn fell", planned);
      end
      held_set = canonical(commit_sets[first]);
    end
    assert_hresetn();
    commit_feed = 1'b0;
    take_feed = 1'b0;
    outstanding -= request_queue.size();
    request_queue.delete();
    take_reads.delete();

    // Transfers after the release, then COMMIT reads
    if (plan.running) begin
      other = 0;
      for (int slot = 1; slot <= 3; slot++) begin
        if (slot == plan.position) begin
          write(ADDR_COMMIT, 32'h1);
        end else begin
          read((other == 0) ? ADDR_ID : ADDR_STATUS);
          other++;
        end
      end
    end else begin
      read(ADDR_ID);
      read(ADDR_STATUS);
      write_random_config(3);
    end
    take_feed = 1'b1;

    // Release after edge R
    @(posedge hclk);
    repeat (plan.width) @(posedge hclk);
    edge_time = $realtime;
    #0.5;
    hresetn = 1'b1;
    hreset_release_time = $realtime;
    release_time = $realtime;
    if (release_time - fall_time < plan.width * hclk_period || release_time - fall_time > (plan.width + 1) * hclk_period) begin
      plan_miss(number, $sformatf("hresetn was low for %0.2f ns", release_time - fall_time), planned);
    end

    // Restart, and the set taken before the fall
    if (!plan.running) begin
      // The seed moves the restart by up to 0.4 ns, and with it the clk
      // phase of the rounds that follow
      restart_time = edge_time + (plan.restart + plan.phase) * hclk_period + 0.1 * ((seed + number) % 5);
      #(restart_time - $realtime);
      if (clk_rise > stop_time) plan_miss(number, "clk rose while stopped", planned);
      clk_stop = 1'b0;
    end
    if (plan.taken) begin
      repeat (16) @(posedge clk);
      hclk_cycles(12);
      apply_once(applied, seen);
      checks++;
      if (!seen) begin
        plan_miss(number, "no cfg_apply after the restart", planned);
      end else if (applied != held_set) begin
        fail($sformatf("hresetn round %0d: the commit taken on H was not applied after the restart: working set threshold %h, expected %h",
                       number, applied.threshold, held_set.threshold));
      end
    end

    // Commit C
    later = plan.taken ? first + 1 : first;
    if (!plan.running) begin
      if ($realtime < release_time + 60.0 * hclk_period) #(release_time + 60.0 * hclk_period - $realtime);
      write(ADDR_COMMIT, 32'h1);
    end
    for (int n = 0; n < 100 && commit_sets.size() <= later; n++) @(posedge hclk);
    if (commit_sets.size() <= later) begin
      fail($sformatf("hresetn round %0d: the COMMIT write after the release did not complete", number));
      plan_miss(number, "no commit after the release", planned);
      take_feed = 1'b0;
      drain();
      take_watch = 1'b0;
      cut_rounds++;
      return;
    end
    write_time = commit_times[later];
    later_set = canonical(commit_sets[later]);

    check_commit_reads(number, release_time, write_time, later_set, plan.running ? 3 - plan.position : 0, planned, taken_cycles);

    // Round record, times from H
    trace = $sformatf("c1 %0.2f, c%0d %0.2f", clk_edge - hold_edge, plan.stop_edge, stop_edge_time - hold_edge);
    if (plan.running) begin
      trace = $sformatf("%s, fall %0.2f, release %0.2f, C written in transfer %0d", trace, fall_time - hold_edge,
                        release_time - hold_edge, plan.position);
    end else begin
      trace = $sformatf("%s, stop %0.2f, fall %0.2f, release %0.2f, restart %0.2f", trace, stop_time - hold_edge,
                        fall_time - hold_edge, release_time - hold_edge, restart_time - hold_edge);
    end
    kind = plan.running ? "clk running" : (plan.taken ? "clk stopped, a commit taken on H" : "clk stopped");
    note = planned ? "" : ", not as planned";
    $display("fkf_control_tb: hresetn round %0d: H %0.2f ns, %s, %s ns from H, C read as taken %0.0f hclk cycles after its write%s",
             number, hold_edge, kind, trace, taken_cycles, note);
    cut_rounds++;
    if (planned) cut_planned++;
    if (plan.running) cut_running++;
    else cut_stopped++;
    if (plan.taken) cut_taken++;
  endtask

  // --------------------------------------------------------------------------
  // rst_n inside hresetn
  // --------------------------------------------------------------------------

  // One round. hresetn falls with no commit pending, and rst_n pulses once
  // a request waits for its acknowledge. rst_n rises so that rst_sync_n
  // rises offset ns from the nearest rising hclk edge. The pulse is width
  // ns wide, or at least two hclk cycles where width is 0. hresetn is
  // released 0.5 ns after the delay-th hclk edge from the rise, and commit
  // C is written write_delay hclk cycles after the release.
  task automatic compute_release_round(input int number, input compute_round_t plan);
    logic [31:0] data;
    config_t     later_set;
    bit          planned;
    int          first;
    int          edges;
    int          releases;
    real         edge_time;
    real         rise_target;
    real         rise_time;
    real         rise_phase;
    real         fall_time;
    real         release_time;
    real         write_time;
    real         taken_cycles;
    real         phase;
    string       note;

    planned = 1'b1;
    releases = half_releases;

    // Quiet start
    drain();
    hclk_cycles(40);
    read_now(ADDR_COMMIT, data);
    if (data[0] !== 1'b0) plan_miss(number, "a commit is pending before hresetn", planned);

    // hresetn, then a request left without its acknowledge
    @(posedge hclk);
    #2;
    assert_hresetn();
    for (int n = 0; n < 400 && !(dut.request === 1'b1 && dut.acknowledge === 1'b0 && dut.acknowledge_seen === 1'b0); n++) @(posedge clk);
    hclk_cycles(2);

    // rst_n pulse. With clk slower than hclk, clk is set to 0.713 hclk
    // periods while rst_n is low, so that these rounds run with clk faster
    // than hclk in every run, and the bench keeps that period to its end.
    // At hclk 10 ns the ratio puts clk edges at every phase of hclk, 10 ps
    // apart.
    #0.7;
    if (plan.width == 0.0) begin
      if (!(dut.request === 1'b1 && dut.acknowledge === 1'b0)) plan_miss(number, "no request waited for its acknowledge at the fall of rst_n", planned);
      rst_n = 1'b0;
      fall_time = $realtime;
      if (clk_period >= hclk_period) begin
        clk_period = 0.713 * hclk_period;
        fast_clk = 1'b1;
      end
      hclk_cycles(2);
    end
    repeat (2) @(posedge clk);
    edge_time = $realtime;

    // First clk edge within 0.05 ns of the planned phase, which releases
    // rst_sync_n if rst_n rises 1.4 clk periods before it
    rise_target = -1.0;
    for (int k = 3; k < 4000 && rise_target < 0.0; k++) begin
      phase = hclk_phase(edge_time + k * clk_period, hclk_rise);
      if (phase > hclk_period / 2.0) phase -= hclk_period;
      if (abs_real(phase - plan.offset) < 0.05) rise_target = edge_time + k * clk_period;
    end
    if (rise_target < 0.0) begin
      plan_miss(number, "no clk edge came at the planned phase", planned);
      rise_target = edge_time + 3.0 * clk_period;
    end
    if (plan.width > 0.0) begin
      #(rise_target - 1.4 * clk_period - plan.width - $realtime);
      if (!(dut.request === 1'b1 && dut.acknowledge === 1'b0)) plan_miss(number, "no request waited for its acknowledge at the fall of rst_n", planned);
      rst_n = 1'b0;
      fall_time = $realtime;
    end
    #(rise_target - 1.4 * clk_period - $realtime);
    rst_n = 1'b1;
    wait (rst_sync_n === 1'b1);
    rise_time = $realtime;
    rise_phase = hclk_phase(rise_time, hclk_rise);
    if (rise_phase > hclk_period / 2.0) rise_phase -= hclk_period;
    if (abs_real(rise_time - rise_target) > 0.002) plan_miss(number, $sformatf("rst_sync_n rose at %0.3f ns, planned %0.3f ns", rise_time, rise_target), planned);
    if (hresetn !== 1'b0) plan_miss(number, "hresetn was high when rst_sync_n rose", planned);
    else compute_releases++;
    if (clk_period >= hclk_period) plan_miss(number, "clk was not faster than hclk", planned);

    // Transfers after the release, then COMMIT reads
    first = commit_sets.size();
    take_reads.delete();
    take_watch = 1'b1;
    read(ADDR_ID);
    read(ADDR_STATUS);
    write_random_config(2);
    take_feed = 1'b1;

    // Release of hresetn
    edges = 0;
    while (edges < plan.delay) begin
      @(posedge hclk);
      if ($realtime > rise_time) edges++;
    end
    #0.5;
    hresetn = 1'b1;
    hreset_release_time = $realtime;
    release_time = $realtime;

    // Commit C
    hclk_cycles(plan.write_delay);
    write(ADDR_COMMIT, 32'h1);
    for (int n = 0; n < 100 && commit_sets.size() <= first; n++) @(posedge hclk);
    if (commit_sets.size() <= first) begin
      fail($sformatf("hresetn round %0d: the COMMIT write after the release did not complete", number));
      plan_miss(number, "no commit after the release", planned);
      take_feed = 1'b0;
      drain();
      take_watch = 1'b0;
      cut_rounds++;
      return;
    end
    write_time = commit_times[first];
    later_set = canonical(commit_sets[first]);
    check_commit_reads(number, release_time, write_time, later_set, 0, planned, taken_cycles);

    // Round record, times from the rise of rst_sync_n
`ifndef NO_HANDSHAKE_RESET
    checks++;
    if (half_releases != releases + 1) plan_miss(number, $sformatf("%0d releases of handshake_rst_n were checked", half_releases - releases), planned);
`endif
    note = planned ? "" : ", not as planned";
    $display("fkf_control_tb: hresetn round %0d: rst_n inside hresetn, clk %0.3f ns, rst_sync_n rose %0.3f ns from an hclk edge at %0.3f ns, rst_n fell %0.2f ns before, hresetn released %0.2f ns after, C written %0.2f ns after and read as taken %0.0f hclk cycles after its write%s",
             number, clk_period, rise_phase, rise_time, rise_time - fall_time, release_time - rise_time, write_time - rise_time, taken_cycles, note);
    cut_rounds++;
    cut_compute++;
    if (planned) cut_planned++;
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin : main
    logic [31:0] data;
    int edges;
    int id;
    real widths[8];
    round_t rounds[18];
    compute_round_t compute_rounds[8];

    void'($urandom(seed));
    cut_run = $test$plusargs("cut");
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

    // +cut runs the hresetn rounds alone. $finish lets this process run on
    // to its next wait, so the block is left at once.
    if (cut_run) begin
      section("hresetn inside a commit handshake");
      apply_min = 20;
      apply_max = 60;
      apply_hold = 1'b1;
      //          running  taken  edge  fraction  fall  width  restart  phase  position  c1
      rounds = '{'{1'b0,   1'b0,  2,    0.45,     1.6,  0,     1,       0.75,  0,        0},
                 '{1'b0,   1'b0,  2,    0.15,     1.6,  1,     1,       0.55,  0,        0},
                 '{1'b0,   1'b1,  2,    0.60,     1.6,  0,     1,       0.10,  0,        0},
                 '{1'b0,   1'b0,  2,    0.85,     0.8,  2,     2,       0.05,  0,        0},
                 '{1'b0,   1'b0,  2,    0.30,     2.5,  3,     6,       0.40,  0,        0},
                 '{1'b0,   1'b1,  2,    0.20,     1.6,  1,     4,       0.80,  0,        0},
                 '{1'b0,   1'b0,  2,    0.70,     1.6,  0,     5,       0.20,  0,        0},
                 '{1'b0,   1'b0,  1,    0.90,     1.6,  1,     1,       0.90,  0,        0},
                 '{1'b0,   1'b1,  2,    0.90,     0.8,  3,     2,       0.30,  0,        0},
                 '{1'b0,   1'b0,  3,    0.40,     1.6,  0,     1,       0.80,  0,        0},
                 '{1'b0,   1'b1,  1,    0.85,     2.5,  2,     6,       0.60,  0,        0},
                 '{1'b0,   1'b1,  3,    0.50,     1.6,  0,     3,       0.95,  0,        0},
                 '{1'b1,   1'b0,  2,    0.0,      5.5,  0,     0,       0.0,   3,        2},
                 '{1'b1,   1'b0,  2,    0.0,      1.5,  0,     0,       0.0,   3,        1},
                 '{1'b1,   1'b0,  2,    0.0,      3.0,  0,     0,       0.0,   3,        2},
                 '{1'b1,   1'b0,  2,    0.0,      9.5,  0,     0,       0.0,   3,        2},
                 '{1'b1,   1'b0,  2,    0.0,      8.5,  0,     0,       0.0,   1,        0},
                 '{1'b1,   1'b0,  2,    0.0,      2.5,  0,     0,       0.0,   2,        0}};
      foreach (rounds[n]) hresetn_round(n, rounds[n]);

      // rst_n inside hresetn, rst_sync_n at eight phases from hclk
      //                 offset  delay  write  width
      compute_rounds = '{'{ 0.1,   1,     4,     0.0},
                         '{-0.1,   2,     4,     0.0},
                         '{ 0.4,   3,     30,    0.0},
                         '{-0.4,   6,     4,     0.0},
                         '{ 2.5,   20,    4,     0.0},
                         '{-2.5,   40,    30,    0.0},
                         '{ 0.2,   1,     4,     0.5},
                         '{-0.2,   3,     30,    0.5}};
      foreach (compute_rounds[n]) begin
        compute_release_round($size(rounds) + n, compute_rounds[n]);
      end
      $display("fkf_control_tb: hresetn in a handshake: %0d rounds, %0d as planned, %0d with clk stopped (%0d with a commit taken on H), %0d with clk running, %0d with rst_n inside hresetn%s",
               cut_rounds, cut_planned, cut_stopped, cut_taken, cut_running, cut_compute, fast_clk ? $sformatf(" at clk %0.3f ns", clk_period) : "");
      checks++;
      if (cut_rounds != $size(rounds) + $size(compute_rounds) || cut_planned != cut_rounds) begin
        fail($sformatf("hresetn in a handshake: %0d of %0d rounds ran as planned", cut_planned, $size(rounds) + $size(compute_rounds)));
      end
      $display("fkf_control_tb: %0d releases of handshake_rst_n with hresetn low checked, of %0d rises of rst_sync_n with hresetn low", half_releases, compute_releases);
      checks++;
      if (half_releases == 0 || half_releases != compute_releases) fail($sformatf("%0d releases of handshake_rst_n with hresetn low checked, expected %0d", half_releases, compute_releases));
      $display("fkf_control_tb: seed %0d, %0d checks, %0d errors", seed, checks, errors);
      if (errors != 0) begin
        $display("BENCH FAIL");
        $fatal(1, "fkf_control_tb: %0d errors", errors);
      end
      $display("BENCH PASS");
      $finish;
      disable main;
    end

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
    $display("fkf_control_tb: %0d releases of handshake_rst_n with hresetn low checked", half_releases);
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
