// ============================================================================
// fkf_store_path.sv: register-file reads to memory and egress
// ============================================================================

module fkf_store_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic [5:0]   index,
  input  logic         half,
  input  logic         allowed,
  output logic         busy,
  output logic [5:0]   read_count,
  output logic         read_request,
  output logic [11:0]  read_addr,
  input  logic [63:0]  read_data,
  output logic [1:0]   wm_write_enable,
  output logic [3:0]   wm_write_bank,
  output logic [15:0]  wm_write_address,
  output logic [127:0] wm_write_data,
  output logic [3:0]   wm_write_mask,
  output logic         sample_valid,
  input  logic         sample_ready,
  output logic [4:0]   sample_channel,
  output logic         sample_is_tail,
  output logic [3:0]   sample_pair,
  output logic [31:0]  sample_data
);

  // Job modes, shared with the load path
  localparam logic [1:0] MODE_TIME    = 2'd0;
  localparam logic [1:0] MODE_CHANNEL = 2'd1;
  localparam logic [1:0] MODE_INVERSE = 2'd2;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic        active;
  logic        job_clk;
  logic [1:0]  job_mode;
  logic [5:0]  job_index;
  logic        job_half;
  logic [4:0]  position;
  logic        position_last;
  logic        step;
  logic        output_free;
  logic [4:0]  channel_even;
  logic [4:0]  channel_odd;
  logic [1:0]  bank_even;
  logic [1:0]  bank_odd;
  logic [1:0]  bank_row;
  logic [1:0]  address_mode;
  logic        address_half;
  logic [4:0]  address_position;

  logic        write_valid;
  logic        write_column;
  logic [1:0]  bank_0;
  logic [1:0]  bank_1;
  logic [7:0]  address_0;
  logic [7:0]  address_1;
  logic [1:0]  half_mask;
  logic [63:0] stored_word;
  logic        gated_clk;

  // --------------------------------------------------------------------------
  // Job counter
  // --------------------------------------------------------------------------

  assign position_last = (job_mode == MODE_CHANNEL) ? (position == 5'd15) : (position == 5'd31);
  assign output_free   = (job_mode != MODE_INVERSE) || !sample_valid || sample_ready;
  assign step          = active && allowed && output_free;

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
      job_mode  <= MODE_TIME;
      job_index <= 6'd0;
      job_half  <= 1'b0;
    end else begin
      job_mode  <= mode;
      job_index <= index;
      job_half  <= half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      position   <= 5'd0;
      read_count <= 6'd0;
    end else if (start) begin
      active     <= 1'b1;
      position   <= 5'd0;
      read_count <= 6'd0;
    end else if (step) begin
      position   <= position + 5'd1;
      read_count <= read_count + 6'd1;
      if (position_last) begin
        active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register-file read
  // --------------------------------------------------------------------------

  assign channel_even = {position[3:0], 1'b0};
  assign channel_odd  = {position[3:0], 1'b1};
  assign bank_even    = channel_even[1:0] + job_index[1:0];
  assign bank_odd     = channel_odd[1:0] + job_index[1:0];
  assign bank_row     = job_index[1:0] + position[1:0];

  // The next position is requested a cycle ahead, since the address is
  // registered at the register file and its word is read in the step after
  assign address_mode     = start ? mode : job_mode;
  assign address_half     = start ? half : job_half;
  assign address_position = start ? 5'd0 : position + 5'd1;
  assign read_request     = start || step;

  always_comb begin
    case (address_mode)
      MODE_TIME:    read_addr = {1'b1, address_position, 1'b0, address_position};
      MODE_CHANNEL: read_addr = {address_half, address_position[3:0], 1'b1, address_half, address_position[3:0], 1'b0};
      default:      read_addr = {address_position, 1'b1, address_position, 1'b0};
    endcase
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      write_valid <= step && (job_mode != MODE_INVERSE);
      if (step && job_mode == MODE_INVERSE) begin
        sample_valid <= 1'b1;
      end else if (sample_ready) begin
        sample_valid <= 1'b0;
      end
    end
  end

  assign busy = active | write_valid | sample_valid;

  fkf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stored_word    <= read_data;
    write_column   <= (job_mode == MODE_CHANNEL);
    bank_0         <= (job_mode == MODE_CHANNEL) ? bank_even : bank_row;
    bank_1         <= bank_odd;
    address_0      <= (job_mode == MODE_CHANNEL) ? {channel_even, job_index[4:2]} : {job_index[4:0], position[4:2]};
    address_1      <= {channel_odd, job_index[4:2]};
    half_mask      <= (job_mode == MODE_CHANNEL) ? {job_index[5], ~job_index[5]} : 2'b11;
    sample_channel <= job_index[4:0];
    sample_is_tail <= position[4];
    sample_pair    <= position[3:0];
  end

  // --------------------------------------------------------------------------
  // Working-memory and egress requests
  // --------------------------------------------------------------------------

  // A column write places each point in the half that its frequency selects
  assign wm_write_enable  = {write_valid && write_column, write_valid};
  assign wm_write_bank    = {bank_1, bank_0};
  assign wm_write_address = {address_1, address_0};
  assign wm_write_data    = {{2{stored_word[63:32]}}, write_column ? {2{stored_word[31:0]}} : stored_word};
  assign wm_write_mask    = {half_mask, half_mask};

  assign sample_data = {stored_word[63:48], stored_word[31:16]};

endmodule
