// ============================================================================
// fkf_load_path.sv: memory reads, alignment and register-file writes
// ============================================================================

module fkf_load_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic [5:0]   index,
  input  logic         half,
  input  logic         buffer,
  input  logic         zero,
  output logic         busy,
  output logic         done,
  output logic         first_halve,
  output logic [4:0]   lookup_position,
  input  logic [7:0]   lookup_shift,
  output logic         ib_read_enable,
  output logic         ib_read_buffer,
  output logic [7:0]   ib_read_address,
  input  logic [255:0] ib_read_data,
  output logic [1:0]   wm_read_enable,
  output logic [3:0]   wm_read_bank,
  output logic [15:0]  wm_read_address,
  input  logic [255:0] wm_read_data,
  output logic [1:0]   write_enable,
  output logic [11:0]  write_addr,
  output logic [63:0]  write_data
);

  // Job modes
  localparam logic [1:0] MODE_TIME    = 2'd0;
  localparam logic [1:0] MODE_CHANNEL = 2'd1;
  localparam logic [1:0] MODE_SCAN    = 2'd3;

  // Memory read to data in the wrapper's output register
  localparam int MEMORY_LATENCY = 3;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Job
  logic        active;
  logic        job_clk;
  logic [1:0]  job_mode;
  logic [5:0]  job_index;
  logic        job_half;
  logic        job_buffer;
  logic        job_zero;
  logic [4:0]  position;
  logic        position_last;

  // Request
  logic [4:0]  reversed;
  logic [4:0]  channel_even;
  logic [4:0]  channel_odd;
  logic [1:0]  bank_even;
  logic [1:0]  bank_odd;
  logic [1:0]  bank_row;
  logic [5:0]  entry_even;
  logic [5:0]  entry_odd;

  // Tags along the memory latency
  typedef struct packed {
    logic       write;
    logic       time_source;
    logic       zero;
    logic       count_any;
    logic       count_near;
    logic [1:0] lane;
    logic       buffer;
    logic [1:0] bank_0;
    logic [1:0] bank_1;
    logic       half_0;
    logic       half_1;
    logic [3:0] shift_0;
    logic [3:0] shift_1;
    logic [5:0] entry_0;
    logic [5:0] entry_1;
  } load_tag_t;

  // Tags once the points are selected
  typedef struct packed {
    logic       write;
    logic [1:0] count;
    logic [5:0] entry_0;
    logic [5:0] entry_1;
  } point_tag_t;

  load_tag_t                          request_tag;
  logic      [MEMORY_LATENCY-1:0]     tag_valid;
  logic      [MEMORY_LATENCY-1:0]     tag_last;
  load_tag_t [MEMORY_LATENCY-1:0]     tag;

  // Select, shift, round and write
  logic                               raw_valid;
  logic                               raw_last;
  point_tag_t                         raw_tag;
  point_tag_t                         selected_tag;
  logic      [1:0][3:0]               raw_shift;
  logic      [1:0][31:0]              raw_point;
  logic      [1:0][31:0]              selected_point;
  logic                               shifted_valid;
  logic                               shifted_last;
  point_tag_t                         shifted_tag;
  logic      [1:0][31:0]              shifted_point;
  logic      [1:0][1:0]               shifted_round;
  logic      [1:0][31:0]              shift_result;
  logic      [1:0][1:0]               round_result;
  logic                               aligned_valid;
  logic                               aligned_last;
  point_tag_t                         aligned_tag;
  logic      [1:0][31:0]              aligned_point;
  logic      [1:0]                    point_large;
  logic                               gated_clk;

  // --------------------------------------------------------------------------
  // Job counter
  // --------------------------------------------------------------------------

  assign position_last = (job_mode == MODE_CHANNEL) ? (position == 5'd15) : (position == 5'd31);

  // The job is taken at its start. The gate stays open during reset, so
  // that a reset held from power-up reaches the job in simulation.
  fkf_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_mode   <= MODE_TIME;
      job_index  <= 6'd0;
      job_half   <= 1'b0;
      job_buffer <= 1'b0;
      job_zero   <= 1'b0;
    end else begin
      job_mode   <= mode;
      job_index  <= index;
      job_half   <= half;
      job_buffer <= buffer;
      job_zero   <= zero;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      position <= 5'd0;
    end else if (start) begin
      active   <= 1'b1;
      position <= 5'd0;
    end else if (active) begin
      position <= position + 5'd1;
      if (position_last) begin
        active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  assign reversed = {position[0], position[1], position[2], position[3], position[4]};

  // Channel pass: channels 2k and 2k+1 at frequency job_index
  assign channel_even = {position[3:0], 1'b0};
  assign channel_odd  = {position[3:0], 1'b1};
  assign bank_even    = channel_even[1:0] + job_index[1:0];
  assign bank_odd     = channel_odd[1:0] + job_index[1:0];

  // Time passes: row of channel job_index, column position
  assign bank_row = job_index[1:0] + position[1:0];

  assign entry_even = (job_mode == MODE_CHANNEL) ? {job_half, channel_even} : {reversed, 1'b0};
  assign entry_odd  = (job_mode == MODE_CHANNEL) ? {job_half, channel_odd} : {reversed, 1'b1};

  assign lookup_position = position;

  assign ib_read_enable  = active && (job_mode == MODE_TIME) && (position[1:0] == 2'd0);
  assign ib_read_buffer  = job_buffer;
  assign ib_read_address = {job_index[4:0], position[4:2]};

  always_comb begin
    wm_read_enable  = 2'b00;
    wm_read_bank    = 4'd0;
    wm_read_address = 16'd0;
    if (active && job_mode == MODE_CHANNEL) begin
      wm_read_enable  = 2'b11;
      wm_read_bank    = {bank_odd, bank_even};
      wm_read_address = {channel_odd, job_index[4:2], channel_even, job_index[4:2]};
    end else if (active && job_mode != MODE_TIME) begin
      wm_read_enable  = 2'b01;
      wm_read_bank    = {2'd0, bank_row};
      wm_read_address = {8'd0, job_index[4:0], position[4:2]};
    end
  end

  always_comb begin
    request_tag.write       = (job_mode != MODE_SCAN);
    request_tag.time_source = (job_mode == MODE_TIME);
    request_tag.zero        = job_zero;
    request_tag.count_any   = (job_mode == MODE_CHANNEL);
    request_tag.count_near  = (job_mode == MODE_SCAN);
    request_tag.lane        = position[1:0];
    request_tag.buffer      = job_buffer;
    request_tag.bank_0      = (job_mode == MODE_CHANNEL) ? bank_even : bank_row;
    request_tag.bank_1      = (job_mode == MODE_CHANNEL) ? bank_odd : bank_row;
    request_tag.half_0      = (job_mode == MODE_CHANNEL) ? job_index[5] : 1'b0;
    request_tag.half_1      = (job_mode == MODE_CHANNEL) ? job_index[5] : 1'b1;
    request_tag.shift_0     = (job_mode == MODE_TIME) ? 4'd0 : lookup_shift[3:0];
    request_tag.shift_1     = (job_mode == MODE_TIME) ? 4'd0 : lookup_shift[7:4];
    request_tag.entry_0     = entry_even;
    request_tag.entry_1     = entry_odd;
  end

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= '0;
      tag_last      <= '0;
      raw_valid     <= 1'b0;
      raw_last      <= 1'b0;
      shifted_valid <= 1'b0;
      shifted_last  <= 1'b0;
      aligned_valid <= 1'b0;
      aligned_last  <= 1'b0;
    end else begin
      tag_valid     <= {tag_valid[MEMORY_LATENCY-2:0], active};
      tag_last      <= {tag_last[MEMORY_LATENCY-2:0], active && position_last};
      raw_valid     <= tag_valid[MEMORY_LATENCY-1];
      raw_last      <= tag_last[MEMORY_LATENCY-1];
      shifted_valid <= raw_valid;
      shifted_last  <= raw_last;
      aligned_valid <= shifted_valid;
      aligned_last  <= shifted_last;
    end
  end

  assign busy = active | (|tag_valid) | raw_valid | shifted_valid | aligned_valid;

  fkf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    tag <= {tag[MEMORY_LATENCY-2:0], request_tag};
  end

  // --------------------------------------------------------------------------
  // Source select
  // --------------------------------------------------------------------------

  // tag[MEMORY_LATENCY-1] belongs to the data now in the output registers
  always_comb begin
    for (int point = 0; point < 2; point++) begin
      logic [1:0]  bank;
      logic        point_half;
      logic [63:0] word;
      logic [63:0] sample_word;
      bank        = (point == 1) ? tag[MEMORY_LATENCY-1].bank_1 : tag[MEMORY_LATENCY-1].bank_0;
      point_half  = (point == 1) ? tag[MEMORY_LATENCY-1].half_1 : tag[MEMORY_LATENCY-1].half_0;
      word        = wm_read_data[64*bank +: 64];
      sample_word = ib_read_data[128*tag[MEMORY_LATENCY-1].buffer + 64*point +: 64];
      if (tag[MEMORY_LATENCY-1].zero) begin
        selected_point[point] = 32'd0;
      end else if (tag[MEMORY_LATENCY-1].time_source) begin
        selected_point[point] = {sample_word[16*tag[MEMORY_LATENCY-1].lane +: 16], 16'd0};
      end else begin
        selected_point[point] = word[32*point_half +: 32];
      end
    end
  end

  // Inverse time pass: a point aligned by two or more never counts
  always_comb begin
    selected_tag.write   = tag[MEMORY_LATENCY-1].write;
    selected_tag.entry_0 = tag[MEMORY_LATENCY-1].entry_0;
    selected_tag.entry_1 = tag[MEMORY_LATENCY-1].entry_1;
    selected_tag.count[0] = tag[MEMORY_LATENCY-1].count_any
                            || (tag[MEMORY_LATENCY-1].count_near && tag[MEMORY_LATENCY-1].shift_0 <= 4'd1);
    selected_tag.count[1] = tag[MEMORY_LATENCY-1].count_any
                            || (tag[MEMORY_LATENCY-1].count_near && tag[MEMORY_LATENCY-1].shift_1 <= 4'd1);
  end

  always_ff @(posedge gated_clk) begin
    raw_point <= selected_point;
    raw_shift <= {tag[MEMORY_LATENCY-1].shift_1, tag[MEMORY_LATENCY-1].shift_0};
    raw_tag   <= selected_tag;
  end

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  // The model's align is an arithmetic right shift with round half up,
  // which equals the shifted value plus the last bit shifted out. The
  // increment takes a cycle of its own after the shifter.
  always_comb begin
    for (int point = 0; point < 2; point++) begin
      for (int part = 0; part < 2; part++) begin
        logic [15:0] value;
        value = raw_point[point][16*part +: 16];
        shift_result[point][16*part +: 16] = signed'(value) >>> raw_shift[point];
        round_result[point][part] = (raw_shift[point] != 4'd0) && value[raw_shift[point] - 4'd1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    shifted_point <= shift_result;
    shifted_round <= round_result;
    shifted_tag   <= raw_tag;
  end

  always_ff @(posedge gated_clk) begin
    for (int point = 0; point < 2; point++) begin
      for (int part = 0; part < 2; part++) begin
        aligned_point[point][16*part +: 16] <= shifted_point[point][16*part +: 16] + 16'(shifted_round[point][part]);
      end
    end
    aligned_tag <= shifted_tag;
  end

  // --------------------------------------------------------------------------
  // Register-file write and flag
  // --------------------------------------------------------------------------

  assign write_enable = {2{aligned_valid && aligned_tag.write}};
  assign write_addr   = {aligned_tag.entry_1, aligned_tag.entry_0};
  assign write_data   = {aligned_point[1], aligned_point[0]};

  function automatic logic l1_large(input logic [31:0] point);
    logic [16:0] magnitude_real;
    logic [16:0] magnitude_imag;
    logic [17:0] sum;
    magnitude_real = point[31] ? ({1'b0, ~point[31:16]} + 17'd1) : {1'b0, point[31:16]};
    magnitude_imag = point[15] ? ({1'b0, ~point[15:0]} + 17'd1) : {1'b0, point[15:0]};
    sum = {1'b0, magnitude_real} + {1'b0, magnitude_imag};
    return sum >= 18'd16384;
  endfunction

  always_comb begin
    for (int point = 0; point < 2; point++) begin
      point_large[point] = l1_large(aligned_point[point]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_halve <= 1'b0;
    end else if (start) begin
      first_halve <= 1'b0;
    end else if (aligned_valid && (|(point_large & aligned_tag.count))) begin
      first_halve <= 1'b1;
    end
  end

  assign done = aligned_valid && aligned_last;

  // A new job starts only once the previous one has drained
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (!busy)
        else $error("load path: start while busy");
    end
  end

endmodule
