// ============================================================================
// fkf_ingress.sv: window stream, Hann window, input buffer writes
// ============================================================================

module fkf_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        win_valid,
  output logic        win_ready,
  input  logic [63:0] win_data,
  input  logic        win_last,
  output logic        ib_write_enable,
  output logic        ib_write_buffer,
  output logic        ib_write_half,
  output logic [7:0]  ib_write_address,
  output logic [1:0]  ib_write_lane,
  output logic [15:0] ib_write_sample,
  output logic [1:0]  window_full,
  output logic [1:0]  window_faulty,
  // verilator lint_off MULTIDRIVEN
  output logic [63:0] window_flags,
  // verilator lint_on MULTIDRIVEN
  input  logic [1:0]  window_release,
  output logic        event_win_framing
);

  localparam logic [8:0]         FINAL_BEAT = 9'd511;
  localparam logic signed [15:0] HALF_SCALE = 16'sd16384;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Frame
  logic [8:0]         beat_count;
  logic [1:0]         sample_index;
  logic               fill_buffer;
  logic               dropping;
  logic               buffer_free;
  logic               sample_step;
  logic               beat_done;
  logic               frame_final;
  logic               window_end;
  logic               framing_error;
  logic               beat_clk;

  // Pipeline
  logic               pipeline_clk;
  logic               pipeline_active;
  logic               operand_valid;
  logic               operand_end;
  logic               operand_faulty;
  logic signed [15:0] operand_sample;
  logic [16:0]        operand_weight;
  logic [16:0]        hann_weight;
  logic signed [4:0]  weight_part0;
  logic signed [4:0]  weight_part1;
  logic signed [4:0]  weight_part2;
  logic signed [5:0]  weight_part3;
  logic               product_valid;
  logic               product_end;
  logic               product_faulty;
  logic signed [19:0] product_part0;
  logic signed [19:0] product_part1;
  logic signed [19:0] product_part2;
  logic signed [20:0] product_part3;
  logic signed [31:0] product_sum;
  logic               write_end;
  logic               write_faulty;

  // Write position
  logic               position_clk;
  logic [10:0]        write_position;
  logic [4:0]         write_channel;
  logic signed [15:0] write_value;
  logic               write_large;

  // Buffer state
  logic [1:0]         window_done;
  logic [63:0]        flag_set;
  logic [63:0]        flag_clear;

  // --------------------------------------------------------------------------
  // Frame and acceptance
  // --------------------------------------------------------------------------

  // A beat is written one sample a cycle and taken on its fourth. The buffer
  // being filled never turns full within its window, so a beat that has
  // started always completes. Beats after a missing last are dropped at full
  // rate whatever the buffers hold.
  assign buffer_free   = ~window_full[fill_buffer];
  assign sample_step   = win_valid & ~dropping & buffer_free;
  assign beat_done     = sample_step & (sample_index == 2'd3);
  assign win_ready     = dropping | (sample_index == 2'd3);
  assign frame_final   = (beat_count == FINAL_BEAT);
  assign window_end    = beat_done & (win_last | frame_final);
  assign framing_error = beat_done & (win_last ^ frame_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index      <= '0;
      fill_buffer       <= 1'b0;
      dropping          <= 1'b0;
      event_win_framing <= 1'b0;
    end else begin
      if (sample_step) begin
        sample_index <= sample_index + 2'd1;
      end
      if (window_end) begin
        fill_buffer <= ~fill_buffer;
      end
      if (window_end) begin
        dropping <= ~win_last;
      end else if (dropping & win_valid & win_last) begin
        dropping <= 1'b0;
      end
      event_win_framing <= framing_error;
    end
  end

  // A window ends on a beat, so the beat count moves only with beat_done.
  // Gates of banks with a reset stay open during reset, so that a reset
  // held from power-up reaches them in simulation.
  fkf_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_done | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (window_end) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Hann coefficients, unsigned Q1.16
  // --------------------------------------------------------------------------

  always_comb begin
    case (beat_count[8:3])
      6'd0:    hann_weight = 17'd0;
      6'd1:    hann_weight = 17'd158;
      6'd2:    hann_weight = 17'd630;
      6'd3:    hann_weight = 17'd1411;
      6'd4:    hann_weight = 17'd2494;
      6'd5:    hann_weight = 17'd3869;
      6'd6:    hann_weight = 17'd5522;
      6'd7:    hann_weight = 17'd7438;
      6'd8:    hann_weight = 17'd9598;
      6'd9:    hann_weight = 17'd11980;
      6'd10:   hann_weight = 17'd14563;
      6'd11:   hann_weight = 17'd17321;
      6'd12:   hann_weight = 17'd20228;
      6'd13:   hann_weight = 17'd23256;
      6'd14:   hann_weight = 17'd26375;
      6'd15:   hann_weight = 17'd29556;
      6'd16:   hann_weight = 17'd32768;
      6'd17:   hann_weight = 17'd35980;
      6'd18:   hann_weight = 17'd39161;
      6'd19:   hann_weight = 17'd42280;
      6'd20:   hann_weight = 17'd45308;
      6'd21:   hann_weight = 17'd48215;
      6'd22:   hann_weight = 17'd50973;
      6'd23:   hann_weight = 17'd53556;
      6'd24:   hann_weight = 17'd55938;
      6'd25:   hann_weight = 17'd58098;
      6'd26:   hann_weight = 17'd60014;
      6'd27:   hann_weight = 17'd61667;
      6'd28:   hann_weight = 17'd63042;
      6'd29:   hann_weight = 17'd64125;
      6'd30:   hann_weight = 17'd64906;
      6'd31:   hann_weight = 17'd65378;
      6'd32:   hann_weight = 17'd65536;
      6'd33:   hann_weight = 17'd65378;
      6'd34:   hann_weight = 17'd64906;
      6'd35:   hann_weight = 17'd64125;
      6'd36:   hann_weight = 17'd63042;
      6'd37:   hann_weight = 17'd61667;
      6'd38:   hann_weight = 17'd60014;
      6'd39:   hann_weight = 17'd58098;
      6'd40:   hann_weight = 17'd55938;
      6'd41:   hann_weight = 17'd53556;
      6'd42:   hann_weight = 17'd50973;
      6'd43:   hann_weight = 17'd48215;
      6'd44:   hann_weight = 17'd45308;
      6'd45:   hann_weight = 17'd42280;
      6'd46:   hann_weight = 17'd39161;
      6'd47:   hann_weight = 17'd35980;
      6'd48:   hann_weight = 17'd32768;
      6'd49:   hann_weight = 17'd29556;
      6'd50:   hann_weight = 17'd26375;
      6'd51:   hann_weight = 17'd23256;
      6'd52:   hann_weight = 17'd20228;
      6'd53:   hann_weight = 17'd17321;
      6'd54:   hann_weight = 17'd14563;
      6'd55:   hann_weight = 17'd11980;
      6'd56:   hann_weight = 17'd9598;
      6'd57:   hann_weight = 17'd7438;
      6'd58:   hann_weight = 17'd5522;
      6'd59:   hann_weight = 17'd3869;
      6'd60:   hann_weight = 17'd2494;
      6'd61:   hann_weight = 17'd1411;
      6'd62:   hann_weight = 17'd630;
      default: hann_weight = 17'd158;
    endcase
  end

  // --------------------------------------------------------------------------
  // Multiply pipeline
  // --------------------------------------------------------------------------

  // The datapath registers run only while a sample is in flight.
  assign pipeline_active = sample_step | operand_valid | product_valid;

  fkf_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_active),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid   <= 1'b0;
      product_valid   <= 1'b0;
      ib_write_enable <= 1'b0;
    end else begin
      operand_valid   <= sample_step;
      product_valid   <= operand_valid;
      ib_write_enable <= product_valid;
    end
  end

  // Operands
  always_ff @(posedge pipeline_clk) begin
    operand_sample <= win_data[16*sample_index +: 16];
    operand_weight <= hann_weight;
    operand_end    <= window_end;
    operand_faulty <= framing_error;
  end

  // Four partial products of at most five rows each keep one adder tree per
  // cycle. The top part carries bit 16, which only w[32] = 1.0 sets.
  assign weight_part0 = {1'b0, operand_weight[3:0]};
  assign weight_part1 = {1'b0, operand_weight[7:4]};
  assign weight_part2 = {1'b0, operand_weight[11:8]};
  assign weight_part3 = {1'b0, operand_weight[16:12]};

  always_ff @(posedge pipeline_clk) begin
    product_part0  <= operand_sample * weight_part0;
    product_part1  <= operand_sample * weight_part1;
    product_part2  <= operand_sample * weight_part2;
    product_part3  <= operand_sample * weight_part3;
    product_end    <= operand_end;
    product_faulty <= operand_faulty;
  end

  // Sum and round half up
  assign product_sum = (32'(product_part3) <<< 12)
                     + (32'(product_part2) <<< 8)
                     + (32'(product_part1) <<< 4)
                     + 32'(product_part0)
                     + 32'sd32768;

  always_ff @(posedge pipeline_clk) begin
    ib_write_sample <= product_sum[31:16];
    write_end       <= product_end;
    write_faulty    <= product_faulty;
  end

  // --------------------------------------------------------------------------
  // Write position
  // --------------------------------------------------------------------------

  // The writes of a window leave the pipeline in stream order, so a counter
  // of written samples gives the address of each one directly.
  fkf_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (ib_write_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position  <= '0;
      ib_write_buffer <= 1'b0;
    end else if (write_end) begin
      write_position  <= '0;
      ib_write_buffer <= ~ib_write_buffer;
    end else begin
      write_position <= write_position + 11'd1;
    end
  end

  // Position bits: time [10:5], beat group [4:2], sample in beat [1:0]
  assign write_channel    = write_position[4:0];
  assign ib_write_half    = write_position[10];
  assign ib_write_address = {write_channel, write_position[9:7]};
  assign ib_write_lane    = write_position[6:5];

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------

  assign write_value = ib_write_sample;
  assign write_large = (write_value >= HALF_SCALE) | (write_value <= -HALF_SCALE);

  // A release and a write never meet on one buffer.
  assign window_done = {2{ib_write_enable & write_end}} & {ib_write_buffer, ~ib_write_buffer};
  assign flag_set    = {64{ib_write_enable & write_large}} & (64'd1 << {ib_write_buffer, write_channel});
  assign flag_clear  = {{32{window_release[1]}}, {32{window_release[0]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_full   <= '0;
      window_faulty <= '0;
    end else begin
      window_full <= (window_full & ~window_release) | window_done;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (window_done[buffer]) begin
          window_faulty[buffer] <= write_faulty;
        end
      end
    end
  end

  // The flags of a buffer change only on its release or on a large sample
  // written to it
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_flags
    logic flag_load;
    logic flag_clk;

    assign flag_load = window_release[buffer] | (ib_write_enable & write_large & (ib_write_buffer == 1'(buffer)));

    fkf_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (flag_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_flags[32*buffer +: 32] <= '0;
      end else begin
        window_flags[32*buffer +: 32] <= (window_flags[32*buffer +: 32] & ~flag_clear[32*buffer +: 32]) | flag_set[32*buffer +: 32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n & ib_write_enable) begin
      assert (!window_full[ib_write_buffer])
        else $error("fkf_ingress: write to a full window buffer");
    end
    if (rst_n & window_release[0]) begin
      assert (window_full[0])
        else $error("fkf_ingress: release of window buffer A while it is not full");
    end
    if (rst_n & window_release[1]) begin
      assert (window_full[1])
        else $error("fkf_ingress: release of window buffer B while it is not full");
    end
  end

endmodule
