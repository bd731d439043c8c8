// ============================================================================
// fkf_sequencer.sv: pass schedule, job dispatch and exponents
// ============================================================================

module fkf_sequencer #(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Ingress
  input  logic [1:0]            window_full,
  input  logic [1:0]            window_faulty,
  input  logic [63:0]           window_flags,
  output logic [1:0]            window_release,

  // Egress
  input  logic                  header_valid,
  output logic                  header_release,
  output logic                  result_start,
  input  logic                  block_done,
  output logic                  sample_valid,
  input  logic                  sample_ready,
  output logic [4:0]            sample_channel,
  output logic                  sample_is_tail,
  output logic [3:0]            sample_pair,
  output logic [31:0]           sample_data,
  output logic [4:0]            sample_scale,

  // Control
  output logic                  cfg_apply,

  // Lanes, lane i in slice i
  output logic [LANES-1:0]      issue_valid,
  output logic [6*LANES-1:0]    issue_top,
  output logic [6*LANES-1:0]    issue_bottom,
  output logic [5*LANES-1:0]    issue_twiddle,
  output logic [LANES-1:0]      issue_dif,
  output logic [LANES-1:0]      issue_inverse,
  output logic [LANES-1:0]      issue_stage_first,
  output logic [LANES-1:0]      issue_transform_first,
  output logic [LANES-1:0]      issue_transform_last,
  output logic [LANES-1:0]      issue_first_halve,
  input  logic [LANES-1:0]      lane_write_back,
  input  logic [LANES-1:0]      exponent_valid,
  input  logic [4*LANES-1:0]    exponent,

  // Mask
  output logic                  mask_block_start,
  output logic                  mask_start,
  output logic [5:0]            mask_frequency,
  output logic [3:0]            mask_bin_exponent,
  output logic [5:0]            mask_base,
  input  logic                  mask_done,
  input  logic                  mask_first_halve,
  input  logic                  mask_read_request,
  input  logic [11:0]           mask_read_addr,
  output logic [63:0]           mask_read_data,
  input  logic [1:0]            mask_write_enable,
  input  logic [11:0]           mask_write_addr,
  input  logic [63:0]           mask_write_data,

  // Register-file ports 2 and 3 of each lane, registered at the file
  output logic [LANES-1:0]      port_read_request,
  output logic [12*LANES-1:0]   port_read_addr,
  input  logic [64*LANES-1:0]   port_read_data,
  output logic [2*LANES-1:0]    port_write_enable,
  output logic [12*LANES-1:0]   port_write_addr,
  output logic [64*LANES-1:0]   port_write_data,

  // Input buffer
  output logic                  ib_read_enable,
  output logic                  ib_read_buffer,
  output logic [7:0]            ib_read_address,
  input  logic [255:0]          ib_read_data,

  // Working memory
  output logic [1:0]            wm_read_enable,
  output logic [3:0]            wm_read_bank,
  output logic [15:0]           wm_read_address,
  input  logic [255:0]          wm_read_data,
  output logic [1:0]            wm_write_enable,
  output logic [3:0]            wm_write_bank,
  output logic [15:0]           wm_write_address,
  output logic [127:0]          wm_write_data,
  output logic [3:0]            wm_write_mask
);

  // Passes
  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_TIME,
    PASS_HEADER,
    PASS_CHANNEL,
    PASS_INVERSE
  } pass_t;

  // Load and store path jobs
  localparam logic [1:0] MODE_TIME    = 2'd0;
  localparam logic [1:0] MODE_CHANNEL = 2'd1;
  localparam logic [1:0] MODE_INVERSE = 2'd2;
  localparam logic [1:0] MODE_SCAN    = 2'd3;

  // Transform t runs on lane t mod LANES
  localparam int LANE_BITS = (LANES > 1) ? 1 : 0;

  // The next time-pass load into a register file may start once the store
  // has read this many words of its previous transform. Load pair p lands
  // p + 8 cycles after the start and replaces entries that the store reads
  // as word p + 19 at the latest, which leaves five cycles of margin.
  localparam logic [5:0] TIME_LOAD_LEAD = 6'd16;

  // Last-stage write-backs follow 160 others in a 64-point transform
  localparam logic [7:0] TIME_LAST_STAGE = 8'd160;

  // A column load runs beside the store of the frequency 2 * LANES below it
  // in the same half. It starts one cycle after the store with one lane and
  // two cycles after it with two, so its banks are always two apart from
  // the store's and the two never meet on a bank.
  localparam logic [6:0] PARTNER_DISTANCE = 7'(2 * LANES);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Pass state
  pass_t       pass;
  logic        buffer;
  logic        result_pending;
  logic [6:0]  load_counter;
  logic [6:0]  loads_done;
  logic [5:0]  scan_counter;
  logic [6:0]  store_counter;
  logic [6:0]  mask_counter;
  logic        mask_running;
  logic        mask_running_next;
  logic        load_pending;
  logic        partner_ready;
  logic        load_lane;
  logic        load_job_scan;
  logic        load_finished;
  logic        load_clear;
  logic        load_clear_next;
  logic        store_lane;
  logic        mask_lane;

  // Events
  logic        time_start;
  logic        channel_start;
  logic        pass_drained;
  logic        pass_end;
  logic        load_go;
  logic [1:0]  load_mode;
  logic        scan_go;
  logic        store_go;
  logic [1:0]  store_mode;
  logic        store_allowed;
  logic        store_partner;
  logic        mask_go;
  logic        mask_ports_free;
  logic [6:0]  store_job;

  // Load path
  logic        load_start;
  logic        load_busy;
  logic        load_done;
  logic        load_large;
  logic [4:0]  lookup_position;
  logic [7:0]  lookup_shift;
  logic [1:0]  load_write_enable;
  logic [11:0] load_write_addr;
  logic [63:0] load_write_data;

  // Store path
  logic        store_busy;
  logic [5:0]  store_read_count;
  logic        store_read_request;
  logic [11:0] store_read_addr;
  logic [63:0] store_read_data;

  // Lanes
  logic [LANES-1:0]      lane_go;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0]      lane_halve;
  logic [LANES-1:0]      lane_forward;
  logic [LANES-1:0][7:0] issue_index;
  logic [LANES-1:0][7:0] retire_index;
  logic [LANES-1:0][7:0] writeback_count;
  logic [LANES-1:0][5:0] written_count;
  logic [LANES-1:0]      forward_flag;
  logic [LANES-1:0]      scan_flag;
  logic [LANES-1:0]      mask_flag;
  logic [LANES-1:0][3:0] forward_exponent;
  logic [LANES-1:0][4:0] lane_scale;
  logic [LANES-1:0]      completion_valid;
  logic [LANES-1:0][3:0] completion_exponent;
  logic [LANES-1:0][3:0] completion_sum;

  // Exponents
  logic [2:0]  time_exponent [32];
  logic [3:0]  channel_exponent [64];
  logic [3:0]  time_maximum;
  logic [3:0]  channel_maximum;
  logic [3:0]  time_maximum_next;
  logic [3:0]  channel_maximum_next;
  logic        table_clk;

  // --------------------------------------------------------------------------
  // Index helpers
  // --------------------------------------------------------------------------

  function automatic logic lane_of(input logic [7:0] index);
    return (LANES > 1) ? index[0] : 1'b0;
  endfunction

  function automatic logic [7:0] local_of(input logic [7:0] index);
    return index >> LANE_BITS;
  endfunction

  // Lane registers index lane arrays, which have one entry with one lane
  function automatic logic slot(input logic lane);
    return (LANES > 1) ? lane : 1'b0;
  endfunction

  // Each lane alternates the two halves of its register file
  function automatic logic half_of(input logic [6:0] frequency);
    return frequency[LANE_BITS];
  endfunction

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  assign time_start    = (pass == PASS_IDLE) && window_full[buffer];
  assign channel_start = (pass == PASS_HEADER) && header_valid && !result_pending;

  // A pass ends one cycle after its last store has drained. The end is
  // registered because it clears every counter, and it is held off in the
  // next cycle, in which the counters still read complete.
  always_comb begin
    case (pass)
      PASS_TIME:    pass_drained = (store_counter == 7'd32) && !store_busy;
      PASS_CHANNEL: pass_drained = (store_counter == 7'd64) && !store_busy;
      PASS_INVERSE: pass_drained = (store_counter == 7'd32) && !store_busy;
      default:      pass_drained = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= pass_drained && !pass_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass   <= PASS_IDLE;
      buffer <= 1'b0;
    end else begin
      case (pass)
        PASS_IDLE: begin
          if (time_start) begin
            pass <= PASS_TIME;
          end
        end
        PASS_TIME: begin
          if (pass_end) begin
            pass <= PASS_HEADER;
          end
        end
        PASS_HEADER: begin
          if (channel_start) begin
            pass <= PASS_CHANNEL;
          end
        end
        PASS_CHANNEL: begin
          if (pass_end) begin
            pass <= PASS_INVERSE;
          end
        end
        PASS_INVERSE: begin
          if (pass_end) begin
            pass   <= PASS_IDLE;
            buffer <= ~buffer;
          end
        end
        default: begin
          pass <= PASS_IDLE;
        end
      endcase
    end
  end

  // The window is free once its last word is in a register file
  assign window_release = {2{(pass == PASS_TIME) && load_done && (load_counter == 7'd32)}} & {buffer, ~buffer};

  assign cfg_apply        = channel_start;
  assign mask_block_start = channel_start;
  assign header_release   = (pass == PASS_CHANNEL) && pass_end;
  assign result_start     = (pass == PASS_CHANNEL) && pass_end;

  // The mask holds the result header until the egress has sent the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (result_start) begin
      result_pending <= 1'b1;
    end else if (block_done) begin
      result_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Shared jobs
  // --------------------------------------------------------------------------

  assign store_job     = store_counter - 7'd1;
  assign store_partner = (store_counter + PARTNER_DISTANCE) < 7'd64;

  // Ports 2 and 3 of the mask's lane are free of loads and stores
  assign mask_ports_free = !(load_busy && load_lane == mask_lane)
                           && !(store_busy && store_lane == mask_lane)
                           && !load_pending
                           && !(store_go && lane_of(8'(store_counter)) == mask_lane)
                           && !(load_go && lane_of(8'(load_counter)) == mask_lane);

  always_comb begin
    load_go       = 1'b0;
    load_mode     = MODE_TIME;
    scan_go       = 1'b0;
    store_go      = 1'b0;
    store_mode    = MODE_TIME;
    store_allowed = 1'b1;
    case (pass)
      PASS_TIME: begin
        load_go       = !load_busy && (load_counter < 7'd32) && load_clear;
        store_go      = !store_busy && (store_counter < 7'd32)
                        && (issue_index[lane_of(8'(store_counter))] > local_of(8'(store_counter)));
        store_allowed = (retire_index[lane_of(8'(store_job))] > local_of(8'(store_job)))
                        || ((retire_index[lane_of(8'(store_job))] == local_of(8'(store_job)))
                            && (writeback_count[lane_of(8'(store_job))] > TIME_LAST_STAGE + 8'(store_read_count)));
      end
      PASS_CHANNEL: begin
        load_mode  = MODE_CHANNEL;
        store_mode = MODE_CHANNEL;
        store_go   = !store_busy && !load_busy && !load_pending
                     && !(mask_running && mask_lane == lane_of(8'(store_counter)))
                     && (store_counter < 7'd64)
                     && (retire_index[lane_of(8'(store_counter))] > 8'({local_of(8'(store_counter)), 1'b1}));
        load_go    = !load_busy && (load_counter < 7'd64)
                     && ((load_counter < PARTNER_DISTANCE)
                         || (load_pending && partner_ready));
      end
      PASS_INVERSE: begin
        scan_go    = !load_busy && (scan_counter < 6'd32) && (7'(scan_counter) == load_counter);
        load_mode  = scan_go ? MODE_SCAN : MODE_INVERSE;
        load_go    = !load_busy && (load_counter < 7'd32) && (7'(scan_counter) > load_counter) && load_clear;
        store_mode = MODE_INVERSE;
        store_go   = !store_busy && (store_counter < 7'd32)
                     && (retire_index[lane_of(8'(store_counter))] > local_of(8'(store_counter)));
      end
      default: begin
      end
    endcase
  end

  assign load_start = load_go || scan_go;

  // With two lanes the column load waits one more cycle
  if (LANES > 1) begin : g_partner_wait
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partner_ready <= 1'b0;
      end else begin
        partner_ready <= load_pending && !load_go;
      end
    end
  end else begin : g_partner_now
    assign partner_ready = 1'b1;
  end

  // The mask of a frequency follows its forward transform
  assign mask_go = (pass == PASS_CHANNEL) && !mask_running && (mask_counter < 7'd64) && mask_ports_free
                   && (retire_index[mask_lane] > 8'({local_of(8'(mask_counter)), 1'b0}));

  // The time passes load a register file again once the store has drained
  // enough of its previous transform. The test is registered for timing and
  // dropped for a cycle after each load start, while the counters settle.
  assign load_clear_next = (load_counter < 7'(LANES))
                           || (store_counter > load_counter - 7'(LANES) + 7'd1)
                           || ((store_counter == load_counter - 7'(LANES) + 7'd1)
                               && ((pass == PASS_TIME) ? (store_read_count >= TIME_LOAD_LEAD) : !store_busy));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_clear <= 1'b0;
    end else begin
      load_clear <= load_clear_next && !load_go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_counter  <= 7'd0;
      loads_done    <= 7'd0;
      scan_counter  <= 6'd0;
      store_counter <= 7'd0;
      mask_counter  <= 7'd0;
      load_pending  <= 1'b0;
      load_lane     <= 1'b0;
      load_job_scan <= 1'b0;
      load_finished <= 1'b0;
      store_lane    <= 1'b0;
    end else if (time_start || channel_start || pass_end) begin
      load_counter  <= 7'd0;
      loads_done    <= 7'd0;
      scan_counter  <= 6'd0;
      store_counter <= 7'd0;
      mask_counter  <= 7'd0;
      load_pending  <= 1'b0;
      load_finished <= 1'b0;
    end else begin
      load_finished <= load_done;
      if (load_start) begin
        load_lane     <= lane_of(8'(load_counter));
        load_job_scan <= scan_go;
      end
      if (scan_go) begin
        scan_counter <= scan_counter + 6'd1;
      end else if (load_go) begin
        load_counter <= load_counter + 7'd1;
      end
      if (load_finished && !load_job_scan) begin
        loads_done <= loads_done + 7'd1;
      end
      if (store_go) begin
        store_counter <= store_counter + 7'd1;
        store_lane    <= lane_of(8'(store_counter));
      end

      if (store_go && pass == PASS_CHANNEL && store_partner) begin
        load_pending <= 1'b1;
      end else if (load_go) begin
        load_pending <= 1'b0;
      end

      if (mask_done) begin
        mask_counter <= mask_counter + 7'd1;
      end
    end
  end

  // A mask never starts in the cycle in which the previous one is done. The
  // counters are cleared only while no mask runs, so the mask's lane holds
  // whenever it runs in the next cycle.
  assign mask_running_next = mask_go || (mask_running && !mask_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_running <= 1'b0;
    end else begin
      mask_running <= mask_running_next;
    end
  end

  assign mask_lane         = lane_of(8'(mask_counter));
  assign mask_start        = mask_go;
  assign mask_frequency    = mask_counter[5:0];
  assign mask_base         = {half_of(mask_counter), 5'd0};
  assign mask_bin_exponent = time_maximum + forward_exponent[mask_lane];

  // A column load always pairs with the store 2 * LANES frequencies below
  always_ff @(posedge clk) begin
    if (rst_n && pass == PASS_CHANNEL && load_go && load_counter >= PARTNER_DISTANCE) begin
      assert (load_counter == store_counter + PARTNER_DISTANCE - 7'd1)
        else $error("sequencer: column load %0d out of step with the store", load_counter);
    end
  end

  // --------------------------------------------------------------------------
  // Load and store paths
  // --------------------------------------------------------------------------

  always_comb begin
    if (pass == PASS_CHANNEL) begin
      lookup_shift = {time_maximum - {1'b0, time_exponent[{lookup_position[3:0], 1'b1}]},
                      time_maximum - {1'b0, time_exponent[{lookup_position[3:0], 1'b0}]}};
    end else begin
      lookup_shift = {channel_maximum - channel_exponent[{1'b1, lookup_position}],
                      channel_maximum - channel_exponent[{1'b0, lookup_position}]};
    end
  end

  fkf_load_path u_load_path (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (load_start),
    .mode            (load_mode),
    .index           (load_counter[5:0]),
    .half            (half_of(load_counter)),
    .buffer          (buffer),
    .zero            ((pass == PASS_TIME) && window_faulty[buffer]),
    .busy            (load_busy),
    .done            (load_done),
    .first_halve     (load_large),
    .lookup_position (lookup_position),
    .lookup_shift    (lookup_shift),
    .ib_read_enable  (ib_read_enable),
    .ib_read_buffer  (ib_read_buffer),
    .ib_read_address (ib_read_address),
    .ib_read_data    (ib_read_data),
    .wm_read_enable  (wm_read_enable),
    .wm_read_bank    (wm_read_bank),
    .wm_read_address (wm_read_address),
    .wm_read_data    (wm_read_data),
    .write_enable    (load_write_enable),
    .write_addr      (load_write_addr),
    .write_data      (load_write_data)
  );

  fkf_store_path u_store_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (store_go),
    .mode             (store_mode),
    .index            (store_counter[5:0]),
    .half             (half_of(store_counter)),
    .allowed          (store_allowed),
    .busy             (store_busy),
    .read_count       (store_read_count),
    .read_request     (store_read_request),
    .read_addr        (store_read_addr),
    .read_data        (store_read_data),
    .wm_write_enable  (wm_write_enable),
    .wm_write_bank    (wm_write_bank),
    .wm_write_address (wm_write_address),
    .wm_write_data    (wm_write_data),
    .wm_write_mask    (wm_write_mask),
    .sample_valid     (sample_valid),
    .sample_ready     (sample_ready),
    .sample_channel   (sample_channel),
    .sample_is_tail   (sample_is_tail),
    .sample_pair      (sample_pair),
    .sample_data      (sample_data)
  );

  assign sample_scale = lane_scale[slot(store_lane)];

  // --------------------------------------------------------------------------
  // Register-file ports 2 and 3
  // --------------------------------------------------------------------------

  // The mask owns the ports of its lane while it runs
  assign store_read_data = port_read_data[64*slot(store_lane) +: 64];
  assign mask_read_data  = port_read_data[64*mask_lane +: 64];

  // A read request sets the address for the next cycle, so it comes from
  // the owner of that cycle. Writes land one cycle after their request.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask_running_next && mask_lane == 1'(lane)) begin
        port_read_request[lane]       = mask_read_request;
        port_read_addr[12*lane +: 12] = mask_read_addr;
      end else begin
        port_read_request[lane]       = store_read_request;
        port_read_addr[12*lane +: 12] = store_read_addr;
      end
      if (mask_running && mask_lane == 1'(lane)) begin
        port_write_enable[2*lane +: 2] = mask_write_enable;
        port_write_addr[12*lane +: 12] = mask_write_addr;
        port_write_data[64*lane +: 64] = mask_write_data;
      end else begin
        port_write_enable[2*lane +: 2] = (load_lane == 1'(lane)) ? load_write_enable : 2'b00;
        port_write_addr[12*lane +: 12] = load_write_addr;
        port_write_data[64*lane +: 64] = load_write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && mask_running) begin
      assert (!(load_busy && load_lane == mask_lane) && !(store_busy && store_lane == mask_lane))
        else $error("sequencer: load or store on the lane of the mask");
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] transform;
    logic [6:0] frequency;
    logic       kind_inverse;

    // Next transform of this lane, a time transform or a frequency
    assign transform    = 8'(issue_index[lane] << LANE_BITS) | 8'(lane);
    assign frequency    = 7'((issue_index[lane] >> 1) << LANE_BITS) | 7'(lane);
    assign kind_inverse = issue_index[lane][0];

    always_comb begin
      lane_go[lane]      = 1'b0;
      lane_halve[lane]   = 1'b0;
      lane_forward[lane] = 1'b0;
      case (pass)
        PASS_TIME: begin
          lane_go[lane]    = !lane_active[lane] && (transform < 8'd32) && (8'(load_counter) > transform);
          lane_halve[lane] = window_flags[{buffer, transform[4:0]}] && !window_faulty[buffer];
        end
        PASS_CHANNEL: begin
          lane_forward[lane] = !kind_inverse;
          if (kind_inverse) begin
            lane_go[lane]    = !lane_active[lane] && (mask_counter > frequency);
            lane_halve[lane] = mask_flag[lane];
          end else begin
            lane_go[lane]    = !lane_active[lane] && (frequency < 7'd64) && (loads_done > frequency);
            lane_halve[lane] = forward_flag[lane];
          end
        end
        PASS_INVERSE: begin
          lane_go[lane]    = !lane_active[lane] && (transform < 8'd32) && (8'(load_counter) > transform);
          lane_halve[lane] = scan_flag[lane];
        end
        default: begin
        end
      endcase
    end

    fkf_issue u_issue (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .start                 (lane_go[lane]),
      .size64                (pass != PASS_CHANNEL),
      .dif                   (lane_forward[lane]),
      .inverse               ((pass == PASS_INVERSE) || ((pass == PASS_CHANNEL) && kind_inverse)),
      .base                  ((pass == PASS_CHANNEL) && half_of(frequency)),
      .first_halve           (lane_halve[lane]),
      .written_count         (written_count[lane]),
      .active                (lane_active[lane]),
      .issue_valid           (issue_valid[lane]),
      .issue_top             (issue_top[6*lane +: 6]),
      .issue_bottom          (issue_bottom[6*lane +: 6]),
      .issue_twiddle         (issue_twiddle[5*lane +: 5]),
      .issue_dif             (issue_dif[lane]),
      .issue_inverse         (issue_inverse[lane]),
      .issue_stage_first     (issue_stage_first[lane]),
      .issue_transform_first (issue_transform_first[lane]),
      .issue_transform_last  (issue_transform_last[lane]),
      .issue_first_halve     (issue_first_halve[lane])
    );

    // Progress of this lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_index[lane]     <= 8'd0;
        retire_index[lane]    <= 8'd0;
        writeback_count[lane] <= 8'd0;
        written_count[lane]   <= 6'd0;
        forward_flag[lane]    <= 1'b0;
        scan_flag[lane]       <= 1'b0;
        mask_flag[lane]       <= 1'b0;
      end else if (time_start || channel_start || pass_end) begin
        issue_index[lane]     <= 8'd0;
        retire_index[lane]    <= 8'd0;
        writeback_count[lane] <= 8'd0;
      end else begin
        if (lane_go[lane]) begin
          issue_index[lane] <= issue_index[lane] + 8'd1;
        end
        if (completion_valid[lane]) begin
          retire_index[lane]    <= retire_index[lane] + 8'd1;
          writeback_count[lane] <= 8'(lane_write_back[lane]);
        end else if (lane_write_back[lane]) begin
          writeback_count[lane] <= writeback_count[lane] + 8'd1;
        end

        // Pairs loaded for the first stage of the lane's 64-point transform
        if (load_go && lane_of(8'(load_counter)) == 1'(lane)) begin
          written_count[lane] <= 6'd0;
        end else if (load_lane == 1'(lane) && load_write_enable[0]) begin
          written_count[lane] <= written_count[lane] + 6'd1;
        end

        // First-stage flags wait in the lane until its transform starts
        if (load_finished && load_lane == 1'(lane)) begin
          if (load_job_scan) begin
            scan_flag[lane] <= load_large;
          end else begin
            forward_flag[lane] <= load_large;
          end
        end
        if (mask_done && mask_lane == 1'(lane)) begin
          mask_flag[lane] <= mask_first_halve;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Exponents
  // --------------------------------------------------------------------------

  // A lane's exponent is registered before it reaches the tables, so each
  // transform completes here one cycle after its last write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= exponent_valid;
    end
  end

  // The channel sum is formed here as well, since the forward exponent of
  // a frequency is settled long before its inverse transform completes
  always_ff @(posedge clk) begin
    completion_exponent <= exponent;
    for (int lane = 0; lane < LANES; lane++) begin
      completion_sum[lane] <= forward_exponent[lane] + exponent[4*lane +: 4];
    end
  end

  // Several lanes may complete in one cycle
  always_comb begin
    time_maximum_next    = time_maximum;
    channel_maximum_next = channel_maximum;
    for (int lane = 0; lane < LANES; lane++) begin
      if (completion_valid[lane] && pass == PASS_TIME && completion_exponent[lane] > time_maximum_next) begin
        time_maximum_next = completion_exponent[lane];
      end
      if (completion_valid[lane] && pass == PASS_CHANNEL && retire_index[lane][0] && completion_sum[lane] > channel_maximum_next) begin
        channel_maximum_next = completion_sum[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_maximum     <= 4'd0;
      channel_maximum  <= 4'd0;
      forward_exponent <= '0;
    end else if (time_start) begin
      time_maximum <= 4'd0;
    end else if (channel_start) begin
      channel_maximum <= 4'd0;
    end else begin
      time_maximum    <= time_maximum_next;
      channel_maximum <= channel_maximum_next;
      for (int lane = 0; lane < LANES; lane++) begin
        if (completion_valid[lane] && pass == PASS_CHANNEL && !retire_index[lane][0]) begin
          forward_exponent[lane] <= completion_exponent[lane];
        end
      end
    end
  end

  fkf_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (|completion_valid),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (completion_valid[lane]) begin
        if (pass == PASS_TIME) begin
          time_exponent[5'((retire_index[lane] << LANE_BITS) | 8'(lane))] <= completion_exponent[lane][2:0];
        end
        if (pass == PASS_CHANNEL && retire_index[lane][0]) begin
          channel_exponent[6'(((retire_index[lane] >> 1) << LANE_BITS) | 8'(lane))] <= completion_sum[lane];
        end
        if (pass == PASS_INVERSE) begin
          lane_scale[lane] <= 5'(time_maximum) + 5'(channel_maximum) + 5'(completion_exponent[lane]) - 5'd11;
        end
      end
    end
  end

endmodule
