// ============================================================================
// fkf_lane.sv: radix-2 butterfly lane with block scaling
// ============================================================================

module fkf_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [5:0]  issue_top,
  input  logic [5:0]  issue_bottom,
  input  logic [4:0]  issue_twiddle,
  input  logic        issue_dif,
  input  logic        issue_inverse,
  input  logic        issue_stage_first,
  input  logic        issue_transform_first,
  input  logic        issue_transform_last,
  input  logic        issue_first_halve,
  output logic [11:0] read_addr,
  input  logic [63:0] read_data,
  output logic [1:0]  write_enable,
  output logic [11:0] write_addr,
  output logic [63:0] write_data,
  output logic        exponent_valid,
  output logic [3:0]  exponent,
  output logic        saturation,
  output logic        busy
);

  typedef struct packed {
    logic [5:0] top;
    logic [5:0] bottom;
    logic       stage_first;
    logic       transform_first;
    logic       transform_last;
    logic       first_halve;
  } butterfly_t;

  // Half an output LSB ahead of the shift by 15
  localparam logic [14:0] ROUND_HALF = 15'h4000;

  function automatic logic [16:0] clip(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return {1'b1, 16'h7fff};
    end
    if (value < -19'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, value[15:0]};
  endfunction

  // Radix-4 Booth digits of a twiddle, each {negative, double, single}.
  // Digits 0 to 3 weigh the signed low byte and digits 4 to 7 the high byte
  // plus bit 7, so the two slices still sum to the twiddle.
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [2:0]  group;
    logic [23:0] digits;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      group           = bits[2*k +: 3];
      digits[3*k + 2] = group[2];
      digits[3*k + 1] = (group == 3'b011) || (group == 3'b100);
      digits[3*k]     = group[1] ^ group[0];
    end
    return digits;
  endfunction

  // A negative row is the complement of its multiple, and the missing ones
  // enter as one more term
  function automatic logic [24:0] booth_slice(input logic signed [16:0] value, input logic [11:0] digits);
    logic signed [18:0] row [4];
    logic [6:0]         negative;
    for (int k = 0; k < 4; k++) begin
      if (digits[3*k + 1]) begin
        row[k] = 19'(value) <<< 1;
      end else if (digits[3*k]) begin
        row[k] = 19'(value);
      end else begin
        row[k] = 19'sd0;
      end
      if (digits[3*k + 2]) begin
        row[k] = ~row[k];
      end
    end
    negative = {digits[11], 1'b0, digits[8], 1'b0, digits[5], 1'b0, digits[2]};
    return 25'(row[0]) + (25'(row[1]) << 2) + (25'(row[2]) << 4) + (25'(row[3]) << 6) + 25'(negative);
  endfunction

  function automatic logic is_large(input logic [31:0] point);
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;
    logic [16:0]        real_magnitude;
    logic [16:0]        imag_magnitude;
    real_part      = point[31:16];
    imag_part      = point[15:0];
    real_magnitude = real_part[15] ? 17'(-18'(real_part)) : 17'(real_part);
    imag_magnitude = imag_part[15] ? 17'(-18'(imag_part)) : 17'(imag_part);
    return (18'(real_magnitude) + 18'(imag_magnitude)) >= 18'd16384;
  endfunction

  logic [5:1] valid;
  butterfly_t issue_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], issue_valid};
    end
  end

  assign busy = |valid;

  assign issue_tag.top             = issue_top;
  assign issue_tag.bottom          = issue_bottom;
  assign issue_tag.stage_first     = issue_stage_first | issue_transform_first;
  assign issue_tag.transform_first = issue_transform_first;
  assign issue_tag.transform_last  = issue_transform_last;
  assign issue_tag.first_halve     = issue_first_halve;

  // --------------------------------------------------------------------------
  // Stage 0: operand read
  // --------------------------------------------------------------------------

  logic              operand_clk;
  logic [31:0]       operand_top;
  logic [31:0]       operand_bottom;
  logic [4:0]        operand_twiddle;
  logic              operand_inverse;
  logic              operand_dif;
  butterfly_t        operand_tag;

  assign read_addr = {issue_bottom, issue_top};

  fkf_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_top     <= read_data[31:0];
    operand_bottom  <= read_data[63:32];
    operand_twiddle <= issue_twiddle;
    operand_inverse <= issue_inverse;
    operand_dif     <= issue_dif;
    operand_tag     <= issue_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 1: twiddle and DIF sum and difference
  // --------------------------------------------------------------------------

  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;
  logic signed [15:0] top_real;
  logic signed [15:0] top_imag;
  logic signed [15:0] bottom_real;
  logic signed [15:0] bottom_imag;

  fkf_twiddle_rom u_twiddle (
    .inverse      (operand_inverse),
    .index        (operand_twiddle),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  assign top_real    = operand_top[31:16];
  assign top_imag    = operand_top[15:0];
  assign bottom_real = operand_bottom[31:16];
  assign bottom_imag = operand_bottom[15:0];

  logic               factor_clk;
  logic signed [16:0] factor_multiplicand_real;
  logic signed [16:0] factor_multiplicand_imag;
  logic signed [16:0] factor_addend_real;
  logic signed [16:0] factor_addend_imag;
  logic [23:0]        factor_digits_real;
  logic [23:0]        factor_digits_imag;
  logic               factor_dif;
  butterfly_t         factor_tag;

  fkf_clock_gate u_gate_factor (
    .clk       (clk),
    .enable    (valid[1]),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  // DIT multiplies the bottom operand, DIF the difference. The twiddle is
  // recoded here to shorten the partial products.
  always_ff @(posedge factor_clk) begin
    if (operand_dif) begin
      factor_multiplicand_real <= 17'(top_real) - 17'(bottom_real);
      factor_multiplicand_imag <= 17'(top_imag) - 17'(bottom_imag);
      factor_addend_real       <= 17'(top_real) + 17'(bottom_real);
      factor_addend_imag       <= 17'(top_imag) + 17'(bottom_imag);
    end else begin
      factor_multiplicand_real <= 17'(bottom_real);
      factor_multiplicand_imag <= 17'(bottom_imag);
      factor_addend_real       <= 17'(top_real);
      factor_addend_imag       <= 17'(top_imag);
    end
    factor_digits_real <= booth_digits(twiddle_real);
    factor_digits_imag <= booth_digits(twiddle_imag);
    factor_dif         <= operand_dif;
    factor_tag         <= operand_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products
  // --------------------------------------------------------------------------

  // Products are split at bit 8 of the twiddle to fit one cycle each. Index
  // 0 to 3 is real x real, imag x imag, real x imag and imag x real.
  logic signed [16:0] multiplicand [4];
  logic [23:0]        factor       [4];

  assign multiplicand[0] = factor_multiplicand_real;
  assign multiplicand[1] = factor_multiplicand_imag;
  assign multiplicand[2] = factor_multiplicand_real;
  assign multiplicand[3] = factor_multiplicand_imag;
  assign factor[0]       = factor_digits_real;
  assign factor[1]       = factor_digits_imag;
  assign factor[2]       = factor_digits_imag;
  assign factor[3]       = factor_digits_real;

  logic               partial_clk;
  logic signed [24:0] partial_low  [4];
  logic signed [24:0] partial_high [4];
  logic signed [16:0] partial_addend_real;
  logic signed [16:0] partial_addend_imag;
  logic               partial_dif;
  butterfly_t         partial_tag;

  fkf_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (valid[2]),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int i = 0; i < 4; i++) begin
      partial_low[i]  <= booth_slice(multiplicand[i], factor[i][11:0]);
      partial_high[i] <= booth_slice(multiplicand[i], factor[i][23:12]);
    end
    partial_addend_real <= factor_addend_real;
    partial_addend_imag <= factor_addend_imag;
    partial_dif         <= factor_dif;
    partial_tag         <= factor_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 3: complex product
  // --------------------------------------------------------------------------

  logic               product_clk;
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;
  logic signed [16:0] product_addend_real;
  logic signed [16:0] product_addend_imag;
  logic               product_dif;
  butterfly_t         product_tag;

  fkf_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (valid[3]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_real        <= ((34'(partial_high[0]) - 34'(partial_high[1])) <<< 8)
                         + (34'(partial_low[0]) - 34'(partial_low[1]));
    product_imag        <= ((34'(partial_high[2]) + 34'(partial_high[3])) <<< 8)
                         + (34'(partial_low[2]) + 34'(partial_low[3]));
    product_addend_real <= partial_addend_real;
    product_addend_imag <= partial_addend_imag;
    product_dif         <= partial_dif;
    product_tag         <= partial_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 4: sums, rounding and saturation of both candidates
  // --------------------------------------------------------------------------

  logic signed [33:0] shifted_real;
  logic signed [33:0] shifted_imag;
  logic signed [33:0] sum [4];

  assign shifted_real = 34'($signed({product_addend_real, 1'b1, 14'b0}));
  assign shifted_imag = 34'($signed({product_addend_imag, 1'b1, 14'b0}));

  // Index 0 and 1 are the upper real and imaginary parts, 2 and 3 the lower.
  // DIT: upper = top + product, lower = top - product. DIF: upper = sum,
  // lower = product. The constant 2^14 rounds the shift by 15 half up.
  always_comb begin
    if (product_dif) begin
      sum[0] = shifted_real;
      sum[1] = shifted_imag;
      sum[2] = product_real + 34'(ROUND_HALF);
      sum[3] = product_imag + 34'(ROUND_HALF);
    end else begin
      sum[0] = shifted_real + product_real;
      sum[1] = shifted_imag + product_imag;
      sum[2] = shifted_real - product_real;
      sum[3] = shifted_imag - product_imag;
    end
  end

  logic [16:0] kept   [4];
  logic [16:0] halved [4];

  // The shift by 16 rounds from the sum that already holds 2^14
  for (genvar i = 0; i < 4; i++) begin : g_round
    assign kept[i]   = clip(sum[i][33:15]);
    assign halved[i] = clip(19'($signed(sum[i][33:16])) + 19'(sum[i][15] & sum[i][14]));
  end

  logic        result_clk;
  logic [31:0] result_upper_kept;
  logic [31:0] result_lower_kept;
  logic [31:0] result_upper_halved;
  logic [31:0] result_lower_halved;
  logic        result_clip_kept;
  logic        result_clip_halved;
  butterfly_t  result_tag;

  fkf_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (valid[4]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // Reset keeps the write data defined before the first butterfly
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_upper_kept   <= '0;
      result_lower_kept   <= '0;
      result_upper_halved <= '0;
      result_lower_halved <= '0;
      result_clip_kept    <= 1'b0;
      result_clip_halved  <= 1'b0;
      result_tag          <= '0;
    end else begin
      result_upper_kept   <= {kept[0][15:0], kept[1][15:0]};
      result_lower_kept   <= {kept[2][15:0], kept[3][15:0]};
      result_upper_halved <= {halved[0][15:0], halved[1][15:0]};
      result_lower_halved <= {halved[2][15:0], halved[3][15:0]};
      result_clip_kept    <= kept[0][16] | kept[1][16] | kept[2][16] | kept[3][16];
      result_clip_halved  <= halved[0][16] | halved[1][16] | halved[2][16] | halved[3][16];
      result_tag          <= product_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: scaling decision and write-back
  // --------------------------------------------------------------------------

  logic       stage_large;
  logic       stage_halve;
  logic [3:0] exponent_count;
  logic       halve;
  logic       result_large;
  logic [3:0] exponent_base;

  // Results arrive in issue order, so the flag of the previous stage is
  // complete when the first result of the next stage writes back.
  always_comb begin
    if (!result_tag.stage_first) begin
      halve = stage_halve;
    end else if (result_tag.transform_first) begin
      halve = result_tag.first_halve;
    end else begin
      halve = stage_large;
    end
  end

  assign result_large = halve ? (is_large(result_upper_halved) | is_large(result_lower_halved))
                              : (is_large(result_upper_kept) | is_large(result_lower_kept));

  assign exponent_base = result_tag.transform_first ? 4'd0 : exponent_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_large    <= 1'b0;
      stage_halve    <= 1'b0;
      exponent_count <= '0;
    end else if (valid[5]) begin
      stage_large    <= result_large | (stage_large & !result_tag.stage_first);
      stage_halve    <= halve;
      if (result_tag.stage_first) begin
        exponent_count <= exponent_base + 4'(halve);
      end
    end
  end

  assign write_enable   = {valid[5], valid[5]};
  assign write_addr     = {result_tag.bottom, result_tag.top};
  assign write_data     = halve ? {result_lower_halved, result_upper_halved}
                                : {result_lower_kept, result_upper_kept};
  assign exponent_valid = valid[5] & result_tag.transform_last;
  assign exponent       = exponent_count;
  assign saturation     = valid[5] & (halve ? result_clip_halved : result_clip_kept);

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

  butterfly_t flight_tag [5];

  assign flight_tag[0] = operand_tag;
  assign flight_tag[1] = factor_tag;
  assign flight_tag[2] = partial_tag;
  assign flight_tag[3] = product_tag;
  assign flight_tag[4] = result_tag;

  always_ff @(posedge clk) begin
    if (rst_n && issue_valid) begin
      assert (issue_top != issue_bottom)
        else $error("fkf_lane: butterfly on one entry %0d", issue_top);
      assert (!(issue_transform_last && (issue_stage_first || issue_transform_first)))
        else $error("fkf_lane: last butterfly of a transform starts a stage");
      for (int k = 0; k < 5; k++) begin
        assert (!(valid[k+1] && (issue_top == flight_tag[k].top || issue_top == flight_tag[k].bottom
                              || issue_bottom == flight_tag[k].top || issue_bottom == flight_tag[k].bottom)))
          else $error("fkf_lane: entry %0d or %0d read before its write-back", issue_top, issue_bottom);
      end
    end
  end

endmodule
