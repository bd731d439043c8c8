// ============================================================================
// fkf_control.sv: AHB-Lite registers, commit and status crossing
// ============================================================================

module fkf_control (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         cfg_apply,
  output logic [15:0]  cfg_vel_lo,
  output logic [15:0]  cfg_vel_hi,
  output logic [3:0]   cfg_smooth_shift,
  output logic [31:0]  cfg_threshold,
  output logic [7:0]   cfg_notch_enable,
  output logic [47:0]  cfg_notch_f,
  output logic [39:0]  cfg_notch_k,
  input  logic         event_win_framing,
  input  logic         event_tail_framing,
  input  logic         event_xform_sat,
  input  logic         event_output_sat,
  input  logic         block_done,
  input  logic [11:0]  sat_count,
  input  logic [255:0] notch_power,
  input  logic [7:0]   notch_active
);

  // Register word indices
  localparam logic [4:0]  INDEX_ID          = 5'd0;
  localparam logic [4:0]  INDEX_COMMIT      = 5'd1;
  localparam logic [4:0]  INDEX_STATUS      = 5'd2;
  localparam logic [4:0]  INDEX_BLOCK_COUNT = 5'd3;
  localparam logic [4:0]  INDEX_VEL_LO      = 5'd4;
  localparam logic [4:0]  INDEX_VEL_HI      = 5'd5;
  localparam logic [4:0]  INDEX_NOTCH_CTRL  = 5'd6;
  localparam logic [4:0]  INDEX_THRESHOLD   = 5'd7;

  // Groups of eight words
  localparam logic [1:0]  GROUP_CONTROL     = 2'd0;
  localparam logic [1:0]  GROUP_BIN         = 2'd1;
  localparam logic [1:0]  GROUP_POWER       = 2'd2;
  localparam logic [1:0]  GROUP_ACTIVE      = 2'd3;

  // Constants
  localparam logic [31:0] ID_VALUE          = 32'h464B_0003;
  localparam logic [2:0]  SIZE_WORD         = 3'b010;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Fabric side
  logic         transfer;
  logic [4:0]   address_index;
  logic         address_mapped;
  logic         address_read_only;
  logic         transfer_error;
  logic         data_write;
  logic [4:0]   data_index;
  logic         write_done;
  logic         write_commit;
  logic         write_status;
  logic         write_vel_lo;
  logic         write_vel_hi;
  logic         write_notch_ctrl;
  logic         write_threshold;
  logic [7:0]   write_bin;
  logic         error_first;
  logic         commit_wait;

  logic [15:0]  fabric_vel_lo;
  logic [15:0]  fabric_vel_hi;
  logic [3:0]   fabric_smooth_shift;
  logic [31:0]  fabric_threshold;
  // verilator lint_off MULTIDRIVEN
  logic [7:0]   fabric_notch_enable;
  logic [47:0]  fabric_notch_f;
  logic [39:0]  fabric_notch_k;
  // verilator lint_on MULTIDRIVEN
  logic [15:0]  vel_lo_next;
  logic [15:0]  vel_hi_next;
  logic [3:0]   smooth_shift_next;
  logic [31:0]  threshold_next;
  logic [7:0]   notch_enable_next;
  logic [47:0]  notch_f_next;
  logic [39:0]  notch_k_next;

  logic         commit_pending;
  logic         commit_pending_next;
  logic         commit_waiting;
  logic         commit_set;
  logic         request_seen;
  logic         acknowledge;
  logic         acknowledge_next;
  logic         handshake_rst_n;
  logic         handshake_start;
  logic [1:0]   handshake_age;
  logic         handshake_void;
  logic         take;
  logic         compute_alive_seen;

  logic [3:0]   status_sticky;
  logic [3:0]   status_sticky_next;
  logic [3:0]   status_clear;
  logic         block_count_seen;
  logic         block_step;
  logic         block_done_clear;
  logic         block_done_flag;
  logic         block_done_next;
  logic         report_fresh;
  logic [3:0]   fabric_events;
  logic [15:0]  fabric_block_count;
  logic [11:0]  fabric_sat_count;
  logic [255:0] fabric_notch_power;
  logic [7:0]   fabric_notch_active;

  logic         hclk_vel_lo;
  logic         hclk_vel_hi;
  logic         hclk_notch_ctrl;
  logic         hclk_threshold;
  logic         hclk_capture;
  logic         hclk_read;

  logic [31:0]  read_control;
  logic [31:0]  read_bin;
  logic [31:0]  read_value;
  logic [2:0]   read_slot;

  logic         hclk_held;
  logic [15:0]  held_vel_lo;
  logic [15:0]  held_vel_hi;
  logic [3:0]   held_smooth_shift;
  logic [31:0]  held_threshold;
  logic [7:0]   held_notch_enable;
  logic [47:0]  held_notch_f;
  logic [39:0]  held_notch_k;

  // Compute side
  logic         acknowledge_seen;
  logic         request;
  logic         report_load;
  logic         take_load;
  logic         take_sampled;
  logic         take_captured;
  logic         request_drop;
  logic         staged_load;
  logic         staged_valid;
  logic         working_load;
  logic         compute_alive;
  logic [3:0]   settle_count;
  logic         compute_settled;

  logic [3:0]   compute_events;
  logic [3:0]   event_accum;
  logic [3:0]   event_gathered;
  logic [15:0]  block_count;
  logic [11:0]  last_sat_count;
  logic [255:0] last_notch_power;
  logic [7:0]   last_notch_active;
  logic [3:0]   report_events;
  logic [15:0]  report_block_count;
  logic [11:0]  report_sat_count;
  logic [255:0] report_notch_power;
  logic [7:0]   report_notch_active;

  logic         clk_report;
  logic         clk_staged;
  logic         clk_working;
  logic         clk_result;
  logic [15:0]  staged_vel_lo;
  logic [15:0]  staged_vel_hi;
  logic [3:0]   staged_smooth_shift;
  logic [31:0]  staged_threshold;
  logic [7:0]   staged_notch_enable;
  logic [47:0]  staged_notch_f;
  logic [39:0]  staged_notch_k;
  logic [47:0]  canonical_f;
  logic [39:0]  canonical_k;

  // --------------------------------------------------------------------------
  // AHB-Lite address phase
  // --------------------------------------------------------------------------

  assign transfer = hsel & hready & htrans[1];
  assign address_index = haddr[6:2];

  // Map decode
  assign address_mapped = (haddr[11:7] == 5'd0) & ((address_index[4:3] != GROUP_ACTIVE) | (address_index[2:1] == 2'd0));
  assign address_read_only = (address_index == INDEX_ID) | (address_index == INDEX_BLOCK_COUNT) | (address_index[4:3] == GROUP_POWER) | (address_index[4:3] == GROUP_ACTIVE);
  assign transfer_error = (hsize != SIZE_WORD) | (haddr[1:0] != 2'b00) | ~address_mapped | (hwrite & address_read_only);

  // Response state
  assign error_first = hresp & ~hreadyout;
  assign commit_wait = data_write & ~hreadyout;

  // A COMMIT write waits while the handshake holds the held set. The wait
  // decision uses the next acknowledge value, so hreadyout stays a flop.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      data_write <= 1'b0;
      data_index <= INDEX_ID;
    end else if (error_first) begin
      hreadyout  <= 1'b1;
    end else if (commit_wait) begin
      hreadyout  <= ~acknowledge_next;
    end else if (transfer && transfer_error) begin
      hreadyout  <= 1'b0;
      hresp      <= 1'b1;
      data_write <= 1'b0;
    end else if (transfer) begin
      hreadyout  <= ~(hwrite & (address_index == INDEX_COMMIT) & acknowledge_next);
      hresp      <= 1'b0;
      data_write <= hwrite;
      data_index <= address_index;
    end else begin
      hresp      <= 1'b0;
      data_write <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite data phase writes
  // --------------------------------------------------------------------------

  assign write_done = data_write & hreadyout;
  assign write_commit = write_done & (data_index == INDEX_COMMIT);
  assign write_status = write_done & (data_index == INDEX_STATUS);
  assign write_vel_lo = write_done & (data_index == INDEX_VEL_LO);
  assign write_vel_hi = write_done & (data_index == INDEX_VEL_HI);
  assign write_notch_ctrl = write_done & (data_index == INDEX_NOTCH_CTRL);
  assign write_threshold = write_done & (data_index == INDEX_THRESHOLD);

  // Next values, also read back in the same cycle
  assign vel_lo_next = write_vel_lo ? hwdata[15:0] : fabric_vel_lo;
  assign vel_hi_next = write_vel_hi ? hwdata[15:0] : fabric_vel_hi;
  assign smooth_shift_next = write_notch_ctrl ? hwdata[3:0] : fabric_smooth_shift;
  assign threshold_next = write_threshold ? hwdata : fabric_threshold;

  for (genvar slot = 0; slot < 8; slot++) begin : g_bin
    assign write_bin[slot] = write_done & (data_index == {GROUP_BIN, 3'(slot)});
    assign notch_enable_next[slot] = write_bin[slot] ? hwdata[31] : fabric_notch_enable[slot];
    assign notch_f_next[6*slot +: 6] = write_bin[slot] ? hwdata[5:0] : fabric_notch_f[6*slot +: 6];
    assign notch_k_next[5*slot +: 5] = write_bin[slot] ? hwdata[12:8] : fabric_notch_k[5*slot +: 5];
  end

  // Configuration registers, each clocked by its own write. The gate of a
  // bank with a reset also opens while that reset is asserted, so that a
  // reset held from power-up reaches the bank in simulation as it did on
  // the free-running clock. The reset holds the bank, so the extra edges
  // change nothing.
  fkf_clock_gate u_vel_lo_gate (
    .clk       (hclk),
    .enable    (write_vel_lo | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (hclk_vel_lo)
  );

  always_ff @(posedge hclk_vel_lo or negedge hresetn) begin
    if (!hresetn) begin
      fabric_vel_lo <= 16'h0000;
    end else begin
      fabric_vel_lo <= hwdata[15:0];
    end
  end

  fkf_clock_gate u_vel_hi_gate (
    .clk       (hclk),
    .enable    (write_vel_hi | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (hclk_vel_hi)
  );

  always_ff @(posedge hclk_vel_hi or negedge hresetn) begin
    if (!hresetn) begin
      fabric_vel_hi <= 16'hFFFF;
    end else begin
      fabric_vel_hi <= hwdata[15:0];
    end
  end

  fkf_clock_gate u_notch_ctrl_gate (
    .clk       (hclk),
    .enable    (write_notch_ctrl | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (hclk_notch_ctrl)
  );

  always_ff @(posedge hclk_notch_ctrl or negedge hresetn) begin
    if (!hresetn) begin
      fabric_smooth_shift <= 4'd0;
    end else begin
      fabric_smooth_shift <= hwdata[3:0];
    end
  end

  fkf_clock_gate u_threshold_gate (
    .clk       (hclk),
    .enable    (write_threshold | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (hclk_threshold)
  );

  always_ff @(posedge hclk_threshold or negedge hresetn) begin
    if (!hresetn) begin
      fabric_threshold <= 32'hFFFF_FFFF;
    end else begin
      fabric_threshold <= hwdata;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic hclk_bin;

    fkf_clock_gate u_bin_gate (
      .clk       (hclk),
      .enable    (write_bin[slot] | ~hresetn),
      .scan_en   (scan_en),
      .gated_clk (hclk_bin)
    );

    always_ff @(posedge hclk_bin or negedge hresetn) begin
      if (!hresetn) begin
        fabric_notch_enable[slot]   <= 1'b0;
        fabric_notch_f[6*slot +: 6] <= 6'd0;
        fabric_notch_k[5*slot +: 5] <= 5'd0;
      end else begin
        fabric_notch_enable[slot]   <= hwdata[31];
        fabric_notch_f[6*slot +: 6] <= hwdata[5:0];
        fabric_notch_k[5*slot +: 5] <= hwdata[12:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit and handshake, fabric side
  // --------------------------------------------------------------------------

  // The fabric side's half of the handshake is reset only while both
  // resets are asserted, so that hresetn alone never cuts a handshake: one
  // that runs when hresetn falls runs to its end, and the two sides stay in
  // step whatever clk does and however long the pulse is. The join is a
  // library cell, so that it stays one glitch-free gate.
  sg13g2_or2_1 u_handshake_reset (
    .X (handshake_rst_n),
    .A (hresetn),
    .B (rst_sync_n)
  );

  fkf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign handshake_start = request_seen & ~acknowledge;
  assign acknowledge_next = handshake_start | (acknowledge & request_seen);

  // A COMMIT write that completes on the edge raising acknowledge is taken by
  // that handshake. Its held set settles a full clk period before the compute
  // side samples it, and deferring the handshake instead would let
  // back-to-back COMMIT writes hold it off.
  assign commit_set = write_commit & hwdata[0];
  assign commit_waiting = commit_pending | commit_set;

  // The compute side holds its request until it has seen the acknowledge,
  // which keeps request_seen high for at least two cycles after the start.
  // A request that falls sooner was raised before a compute reset that this
  // side had not yet seen, and the compute side does not take its set. The
  // commit still read as pending when rst_n fell, so it is pending again.
  assign handshake_void = acknowledge & ~request_seen & (|handshake_age);
  assign commit_pending_next = (commit_waiting & ~handshake_start) | (handshake_void & take);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_pending_next;
    end
  end

  // While hresetn is low, an acknowledge stays until its request falls, and
  // no new one rises, so a request waits for the release. handshake_start
  // then loads only registers that hresetn holds, and take, which the
  // compute side reads only under an acknowledge.
  always_ff @(posedge hclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      acknowledge   <= 1'b0;
      handshake_age <= 2'b00;
    end else begin
      acknowledge   <= acknowledge_next & (hresetn | acknowledge);
      handshake_age <= {handshake_age[0], handshake_start};
    end
  end

  // Take flag crosses as held data, without reset
  always_ff @(posedge hclk) begin
    if (handshake_start) begin
      take <= commit_waiting;
    end
  end

  // Held set, without reset
  fkf_clock_gate u_held_gate (
    .clk       (hclk),
    .enable    (commit_set),
    .scan_en   (scan_en),
    .gated_clk (hclk_held)
  );

  always_ff @(posedge hclk_held) begin
    held_vel_lo       <= fabric_vel_lo;
    held_vel_hi       <= fabric_vel_hi;
    held_smooth_shift <= fabric_smooth_shift;
    held_threshold    <= fabric_threshold;
    held_notch_enable <= fabric_notch_enable;
    held_notch_f      <= fabric_notch_f;
    held_notch_k      <= fabric_notch_k;
  end

  // --------------------------------------------------------------------------
  // Status and results, fabric side
  // --------------------------------------------------------------------------

  fkf_sync #(
    .WIDTH (1)
  ) u_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (compute_alive),
    .q     (compute_alive_seen)
  );

  // Report capture
  fkf_clock_gate u_capture_gate (
    .clk       (hclk),
    .enable    (handshake_start | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (hclk_capture)
  );

  always_ff @(posedge hclk_capture or negedge hresetn) begin
    if (!hresetn) begin
      fabric_events       <= 4'd0;
      fabric_block_count  <= 16'd0;
      fabric_sat_count    <= 12'd0;
      fabric_notch_power  <= 256'd0;
      fabric_notch_active <= 8'd0;
    end else begin
      fabric_events       <= report_events;
      fabric_block_count  <= report_block_count;
      fabric_sat_count    <= report_sat_count;
      fabric_notch_power  <= report_notch_power;
      fabric_notch_active <= report_notch_active;
    end
  end

  // Sticky status, set one cycle after capture
  assign status_clear = {4{write_status}} & hwdata[5:2];
  assign status_sticky_next = (status_sticky & ~status_clear) | ({4{report_fresh}} & fabric_events);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      report_fresh  <= 1'b0;
      status_sticky <= 4'd0;
    end else begin
      report_fresh  <= handshake_start;
      status_sticky <= status_sticky_next;
    end
  end

  // Block done, set one cycle after a capture that steps BLOCK_COUNT. A
  // status report moves the count by at most one between two captures, so
  // a step always changes bit 0.
  assign block_step = fabric_block_count[0] ^ block_count_seen;
  assign block_done_clear = write_status & hwdata[6];
  assign block_done_next = block_step | (block_done_flag & ~block_done_clear);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      block_count_seen <= 1'b0;
      block_done_flag  <= 1'b0;
    end else begin
      block_count_seen <= fabric_block_count[0];
      block_done_flag  <= block_done_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  assign read_slot = address_index[2:0];

  always_comb begin
    case (read_slot)
      3'd0: read_control = ID_VALUE;
      3'd1: read_control = {31'd0, commit_waiting};
      3'd2: read_control = {25'd0, block_done_next, status_sticky_next, commit_waiting, ~compute_alive_seen};
      3'd3: read_control = {16'd0, fabric_block_count};
      3'd4: read_control = {16'd0, vel_lo_next};
      3'd5: read_control = {16'd0, vel_hi_next};
      3'd6: read_control = {28'd0, smooth_shift_next};
      3'd7: read_control = threshold_next;
    endcase
  end

  assign read_bin = {notch_enable_next[read_slot], 18'd0, notch_k_next[5*read_slot +: 5], 2'd0, notch_f_next[6*read_slot +: 6]};

  // Offsets past SAT_COUNT end in ERROR, so their data is free
  always_comb begin
    case (address_index[4:3])
      GROUP_CONTROL: read_value = read_control;
      GROUP_BIN:     read_value = read_bin;
      GROUP_POWER:   read_value = fabric_notch_power[32*read_slot +: 32];
      GROUP_ACTIVE:  read_value = read_slot[0] ? {20'd0, fabric_sat_count} : {24'd0, fabric_notch_active};
    endcase
  end

  fkf_clock_gate u_read_gate (
    .clk       (hclk),
    .enable    ((transfer & ~hwrite) | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (hclk_read)
  );

  always_ff @(posedge hclk_read or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake, compute side
  // --------------------------------------------------------------------------

  fkf_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Raise, take, stage and drop. After a reset compute_alive, and with it
  // the first request, waits 16 clk cycles. acknowledge_seen holds its
  // reset value, not the fabric's acknowledge, for two of them, and a
  // request raised just before rst_n can still start a handshake on the
  // fabric side up to two hclk cycles after it. That acknowledge is seen,
  // and waited for, before a new request rises, which keeps the two sides
  // in step while hclk runs at least 1/7 as fast as clk. The report must
  // not change while the fabric side may still capture it.
  assign compute_settled = &settle_count;
  assign report_load = compute_alive & ~request & ~acknowledge_seen;
  assign take_load = request & acknowledge_seen & ~take_sampled;
  assign request_drop = request & acknowledge_seen & take_sampled;
  assign staged_load = request_drop & take_captured;
  assign working_load = cfg_apply & staged_valid;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      request       <= 1'b0;
      take_sampled  <= 1'b0;
      compute_alive <= 1'b0;
      settle_count  <= 4'd0;
    end else begin
      request       <= report_load | (request & ~request_drop);
      take_sampled  <= take_load;
      compute_alive <= compute_alive | compute_settled;
      settle_count  <= settle_count + {3'd0, ~compute_settled};
    end
  end

  // The take flag is sampled one cycle before it is used, so that only a
  // synchronizer output qualifies each captured crossing signal.
  always_ff @(posedge clk) begin
    if (take_load) begin
      take_captured <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      staged_valid <= 1'b0;
    end else if (staged_load) begin
      staged_valid <= 1'b1;
    end else if (cfg_apply) begin
      staged_valid <= 1'b0;
    end
  end

  // Staged set, without reset
  fkf_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (staged_load),
    .scan_en   (scan_en),
    .gated_clk (clk_staged)
  );

  always_ff @(posedge clk_staged) begin
    staged_vel_lo       <= held_vel_lo;
    staged_vel_hi       <= held_vel_hi;
    staged_smooth_shift <= held_smooth_shift;
    staged_threshold    <= held_threshold;
    staged_notch_enable <= held_notch_enable;
    staged_notch_f      <= held_notch_f;
    staged_notch_k      <= held_notch_k;
  end

  // --------------------------------------------------------------------------
  // Working set
  // --------------------------------------------------------------------------

  // Canonical bin of each slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_canonical
    logic [5:0] frequency;
    logic [4:0] wavenumber;
    logic       direct;

    assign frequency = staged_notch_f[6*slot +: 6];
    assign wavenumber = staged_notch_k[5*slot +: 5];
    assign direct = ((frequency[4:0] != 5'd0) & ~frequency[5]) | ((frequency[4:0] == 5'd0) & (wavenumber <= 5'd16));
    assign canonical_f[6*slot +: 6] = direct ? frequency : 6'd0 - frequency;
    assign canonical_k[5*slot +: 5] = direct ? wavenumber : 5'd0 - wavenumber;
  end

  // Gates of the compute banks with a reset stay open during rst_sync_n,
  // as those of the fabric side do during hresetn
  fkf_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (working_load | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (clk_working)
  );

  always_ff @(posedge clk_working or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cfg_vel_lo       <= 16'h0000;
      cfg_vel_hi       <= 16'hFFFF;
      cfg_smooth_shift <= 4'd0;
      cfg_threshold    <= 32'hFFFF_FFFF;
      cfg_notch_enable <= 8'd0;
      cfg_notch_f      <= 48'd0;
      cfg_notch_k      <= 40'd0;
    end else begin
      cfg_vel_lo       <= staged_vel_lo;
      cfg_vel_hi       <= staged_vel_hi;
      cfg_smooth_shift <= staged_smooth_shift;
      cfg_threshold    <= staged_threshold;
      cfg_notch_enable <= staged_notch_enable;
      cfg_notch_f      <= canonical_f;
      cfg_notch_k      <= canonical_k;
    end
  end

  // --------------------------------------------------------------------------
  // Events and results, compute side
  // --------------------------------------------------------------------------

  assign compute_events = {event_output_sat, event_xform_sat, event_tail_framing, event_win_framing};
  assign event_gathered = event_accum | compute_events;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      event_accum <= 4'd0;
    end else begin
      event_accum <= {4{~report_load}} & event_gathered;
    end
  end

  fkf_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (block_done | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      block_count       <= 16'd0;
      last_sat_count    <= 12'd0;
      last_notch_power  <= 256'd0;
      last_notch_active <= 8'd0;
    end else begin
      block_count       <= block_count + 16'd1;
      last_sat_count    <= sat_count;
      last_notch_power  <= notch_power;
      last_notch_active <= notch_active;
    end
  end

  // Report snapshot, without reset, taken as the request rises
  fkf_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (report_load),
    .scan_en   (scan_en),
    .gated_clk (clk_report)
  );

  always_ff @(posedge clk_report) begin
    report_events       <= event_gathered;
    report_block_count  <= block_count;
    report_sat_count    <= last_sat_count;
    report_notch_power  <= last_notch_power;
    report_notch_active <= last_notch_active;
  end

endmodule
