// ============================================================================
// fkf_egress.sv: tail stream, overlap-add and result stream
// ============================================================================

module fkf_egress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tail_valid,
  output logic               tail_ready,
  input  logic [63:0]        tail_data,
  input  logic               tail_last,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,
  output logic               res_last,
  output logic               header_valid,
  output logic [255:0]       header_power,
  output logic [127:0]       header_tag,
  input  logic               header_release,
  input  logic               result_start,
  input  logic [255:0]       result_power,
  input  logic [127:0]       result_tag,
  input  logic               sample_valid,
  output logic               sample_ready,
  input  logic [4:0]         sample_channel,
  input  logic               sample_is_tail,
  input  logic [3:0]         sample_pair,
  input  logic [31:0]        sample_data,
  input  logic signed [4:0]  sample_scale,
  input  logic               result_taken,
  output logic               block_done,
  output logic               event_tail_framing,
  output logic               event_output_sat,
  output logic [11:0]        sat_count
);

  localparam int          HEADER_BEATS = 6;
  localparam logic [8:0]  FINAL_BEAT   = 9'd261;
  localparam logic [8:0]  FIRST_SAMPLE = 9'd6;
  localparam logic [2:0]  LAST_HEADER  = 3'd5;
  localparam int          ENTRY_WIDTH  = 40;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Tail frame
  logic [8:0]                tail_position;
  logic                      tail_cut;
  logic                      tail_drop;
  logic                      tail_final;
  logic                      tail_present;
  logic                      tail_in_header;
  logic [63:0]               tail_word;
  logic                      header_take;
  logic                      sample_take;
  logic                      tail_advance;
  logic                      tail_real;
  logic                      position_clk;
  logic [HEADER_BEATS-1:0]   header_load;
  logic [64*HEADER_BEATS-1:0] header_words;

  // Sample entry
  logic                      sample_final;
  logic [ENTRY_WIDTH-1:0]    entry_in;
  logic [ENTRY_WIDTH-1:0]    entry_out;
  logic                      entry_valid;
  logic                      entry_ready;
  logic                      entry_final;
  logic                      entry_is_tail;
  logic                      entry_odd;
  logic signed [4:0]         entry_scale;
  logic [31:0]               entry_data;
  logic [4:0]                shift_amount;
  logic signed [27:0]        widened [2];
  logic signed [27:0]        shifted [2];
  logic signed [17:0]        clamped [2];

  // Scaled stage
  logic                      scaled_clk;
  logic                      scaled_load;
  logic                      scaled_valid;
  logic                      scaled_final;
  logic                      scaled_is_tail;
  logic                      scaled_odd;
  logic signed [17:0]        scaled_value [2];

  // Sum stage
  logic                      sum_fire;
  logic                      tail_ok;
  logic                      output_ok;
  logic [31:0]               tail_pair;
  logic signed [16:0]        tail_addend [2];
  logic signed [18:0]        sum_total [2];
  logic signed [17:0]        sum_value [2];
  logic [15:0]               sum_sample [2];
  logic [1:0]                sum_clipped;
  logic [1:0]                clipped_pair;
  logic [11:0]               sat_running;
  logic                      count_load;
  logic                      count_clk;
  logic                      half_clk;
  logic                      half_load;
  logic [31:0]               half_beat;

  // Result stream
  logic                      output_open;
  logic                      output_clk;
  logic                      output_load;
  logic                      header_request;
  logic                      header_sending;
  logic [2:0]                header_beat;
  logic                      header_load_out;
  logic                      sample_load_out;
  logic                      samples_open;
  logic [63:0]               result_word;

  // --------------------------------------------------------------------------
  // Tail frame
  // --------------------------------------------------------------------------

  // The frame position runs over header and samples. After an early last it
  // keeps running on zero words without taking beats, so the next frame
  // starts on the beat after the last.
  assign tail_final     = (tail_position == FINAL_BEAT);
  assign tail_in_header = (tail_position < FIRST_SAMPLE);
  assign tail_present   = ~tail_drop & (tail_cut | tail_valid);
  assign tail_word      = tail_cut ? 64'd0 : tail_data;
  assign header_take    = tail_in_header & ~header_valid & tail_present;
  assign sample_take    = sum_fire & ~scaled_is_tail & scaled_odd;
  assign tail_advance   = header_take | sample_take;
  assign tail_real      = tail_advance & ~tail_cut;
  assign tail_ready     = tail_drop | tail_real;

  // Gates of banks with a reset stay open during reset, so that a reset
  // held from power-up reaches them in simulation
  fkf_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (tail_advance | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_position <= '0;
    end else begin
      tail_position <= tail_final ? 9'd0 : tail_position + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_cut           <= 1'b0;
      tail_drop          <= 1'b0;
      header_valid       <= 1'b0;
      event_tail_framing <= 1'b0;
    end else begin
      if (tail_advance & tail_final) begin
        tail_cut <= 1'b0;
      end else if (tail_real & tail_last) begin
        tail_cut <= 1'b1;
      end
      if (tail_real & tail_final) begin
        tail_drop <= ~tail_last;
      end else if (tail_drop & tail_valid & tail_last) begin
        tail_drop <= 1'b0;
      end
      if (header_take & (tail_position == 9'(LAST_HEADER))) begin
        header_valid <= 1'b1;
      end else if (header_release) begin
        header_valid <= 1'b0;
      end
      event_tail_framing <= tail_real & (tail_last ^ tail_final);
    end
  end

  // Header words, each behind its own clock gate
  for (genvar word = 0; word < HEADER_BEATS; word++) begin : g_header
    logic        word_clk;
    logic [63:0] word_value;

    assign header_load[word] = header_take & (tail_position == 9'(word));

    fkf_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (header_load[word]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= tail_word;
    end

    assign header_words[64*word +: 64] = word_value;
  end

  assign header_power = header_words[255:0];
  assign header_tag   = header_words[383:256];

  // --------------------------------------------------------------------------
  // Sample entry
  // --------------------------------------------------------------------------

  // Two entries at the input give a registered sample_ready towards the
  // store path.
  assign sample_final = (sample_channel == 5'd31) & sample_is_tail & (sample_pair == 4'd15);
  assign entry_in     = {sample_final, sample_is_tail, sample_pair[0], sample_scale, sample_data};

  fkf_skid #(
    .WIDTH (ENTRY_WIDTH)
  ) u_sample_entry (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .in_ready  (sample_ready),
    .in_data   (entry_in),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  (entry_out)
  );

  assign {entry_final, entry_is_tail, entry_odd, entry_scale, entry_data} = entry_out;

  // Scale by 2^scale with round half up. The sample is taken as raw * 2^12
  // and shifted right by 11 - scale, which leaves one bit below the result
  // for the rounding in the sum stage.
  assign shift_amount = 5'd11 - entry_scale;

  // Clamp to 18 bits. Its ends still saturate alone or with any tail sample
  // added, so the clamp never changes a result.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      widened[lane] = {entry_data[16*lane +: 16], 12'd0};
      shifted[lane] = widened[lane] >>> shift_amount;
      if (shifted[lane][27:17] == {11{shifted[lane][17]}}) begin
        clamped[lane] = shifted[lane][17:0];
      end else if (shifted[lane][27]) begin
        clamped[lane] = {1'b1, 17'd0};
      end else begin
        clamped[lane] = {1'b0, {17{1'b1}}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scaled stage
  // --------------------------------------------------------------------------

  assign entry_ready = ~scaled_valid | sum_fire;
  assign scaled_load = entry_valid & entry_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (entry_ready) begin
      scaled_valid <= entry_valid;
    end
  end

  fkf_clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (scaled_load),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_value[0] <= clamped[0];
    scaled_value[1] <= clamped[1];
    scaled_final    <= entry_final;
    scaled_is_tail  <= entry_is_tail;
    scaled_odd      <= entry_odd;
  end

  // --------------------------------------------------------------------------
  // Sum stage
  // --------------------------------------------------------------------------

  // A hop pair waits for its tail beat, and the second pair of a beat waits
  // for the output register.
  assign tail_ok   = scaled_is_tail | (~tail_in_header & tail_present);
  assign output_ok = ~scaled_odd | output_open;
  assign sum_fire  = scaled_valid & samples_open & tail_ok & output_ok;

  assign tail_pair = (scaled_is_tail | tail_cut) ? 32'd0 : tail_data[32*scaled_odd +: 32];

  // The sum adds 2 * tail + 1 and drops the last bit, which rounds the
  // scaled value half up and adds the tail sample in one carry chain.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      tail_addend[lane] = {tail_pair[16*lane +: 16], 1'b1};
      sum_total[lane]   = 19'(scaled_value[lane]) + 19'(tail_addend[lane]);
      sum_value[lane]   = sum_total[lane][18:1];
      if (sum_value[lane][17:15] == {3{sum_value[lane][15]}}) begin
        sum_sample[lane]  = sum_value[lane][15:0];
        sum_clipped[lane] = 1'b0;
      end else if (sum_value[lane][17]) begin
        sum_sample[lane]  = 16'h8000;
        sum_clipped[lane] = 1'b1;
      end else begin
        sum_sample[lane]  = 16'h7FFF;
        sum_clipped[lane] = 1'b1;
      end
    end
  end

  assign half_load = sum_fire & ~scaled_odd;

  fkf_clock_gate u_half_gate (
    .clk       (clk),
    .enable    (half_load),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_beat <= {sum_sample[1], sum_sample[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_output_sat <= 1'b0;
    end else begin
      event_output_sat <= sum_fire & (|sum_clipped);
    end
  end

  // A block is completed when the result port hands its last beat on
  // (result_taken), not when this unit hands it to the port. res_ready
  // arrives late in the cycle, so the completion is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= result_taken;
    end
  end

  // Saturated samples of the block on the output. Every pair of the block
  // has been counted by its block_done. No pair of the next block fires
  // before it, because that block's channel pass waits for block_done and
  // its header goes first, so clearing on block_done loses none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped_pair <= 2'b00;
    end else begin
      clipped_pair <= {2{sum_fire}} & sum_clipped;
    end
  end

  // The running count moves only on a clipped pair or at the block end
  assign count_load = block_done | (|clipped_pair);

  fkf_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_running  <= 12'd0;
    end else begin
      sat_running  <= block_done ? 12'd0 : sat_count;
    end
  end

  assign sat_count = sat_running + 12'(clipped_pair[0]) + 12'(clipped_pair[1]);

  // --------------------------------------------------------------------------
  // Result stream
  // --------------------------------------------------------------------------

  // A result_start that comes while the previous block's last beats are
  // still held waits in header_request until they have gone.
  assign output_open     = ~res_valid | res_ready;
  assign header_sending  = header_request & ~samples_open;
  assign header_load_out = header_sending & output_open;
  assign sample_load_out = sum_fire & scaled_odd;
  assign output_load     = header_load_out | sample_load_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid      <= 1'b0;
      header_request <= 1'b0;
      header_beat    <= '0;
      samples_open   <= 1'b0;
    end else begin
      res_valid <= output_load | ~output_open;
      if (result_start) begin
        header_request <= 1'b1;
      end else if (header_load_out & (header_beat == LAST_HEADER)) begin
        header_request <= 1'b0;
      end
      if (header_load_out) begin
        header_beat <= (header_beat == LAST_HEADER) ? 3'd0 : header_beat + 3'd1;
      end
      if (header_load_out & (header_beat == LAST_HEADER)) begin
        samples_open <= 1'b1;
      end else if (sample_load_out & scaled_final) begin
        samples_open <= 1'b0;
      end
    end
  end

  always_comb begin
    case (header_beat)
      3'd0:    result_word = result_power[63:0];
      3'd1:    result_word = result_power[127:64];
      3'd2:    result_word = result_power[191:128];
      3'd3:    result_word = result_power[255:192];
      3'd4:    result_word = result_tag[63:0];
      default: result_word = result_tag[127:64];
    endcase
  end

  fkf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= header_sending ? result_word : {sum_sample[1], sum_sample[0], half_beat};
  end

  // The last flag is reset and clocked ungated, so it is known from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end else if (output_load) begin
      res_last <= ~header_sending & scaled_final;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n & sample_valid) begin
      assert ((sample_scale >= -5'sd11) & (sample_scale <= 5'sd11))
        else $error("fkf_egress: sample_scale out of range");
    end
    if (rst_n & header_release) begin
      assert (header_valid)
        else $error("fkf_egress: header_release without a held header");
    end
    if (rst_n & result_start) begin
      assert (!header_request)
        else $error("fkf_egress: result_start while a result header is waiting");
    end
    if (rst_n & block_done) begin
      assert (!sum_fire)
        else $error("fkf_egress: a sample pair fired as the last beat was taken");
    end
  end

endmodule
