// ============================================================================
// fkf_mask.sv: velocity fan and notch slots of one frequency
// ============================================================================

module fkf_mask (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         block_start,
  input  logic         start,
  input  logic [5:0]   frequency,
  input  logic [3:0]   bin_exponent,
  input  logic [5:0]   base,
  input  logic [15:0]  vel_lo,
  input  logic [15:0]  vel_hi,
  input  logic [3:0]   smooth_shift,
  input  logic [31:0]  threshold,
  input  logic [7:0]   notch_enable,
  input  logic [47:0]  notch_f,
  input  logic [39:0]  notch_k,
  input  logic [255:0] header_power,
  input  logic [127:0] header_tag,
  output logic         read_request,
  output logic [11:0]  read_addr,
  input  logic [63:0]  read_data,
  output logic [1:0]   write_enable,
  output logic [11:0]  write_addr,
  output logic [63:0]  write_data,
  output logic         done,
  output logic         first_halve,
  output logic [255:0] new_power,
  output logic [127:0] new_tag,
  output logic [7:0]   active
);

  localparam int SLOTS = 8;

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

  function automatic logic [15:0] halve_point(input logic [15:0] value);
    logic [16:0] rounded;
    rounded = 17'($signed(value)) + 17'd1;
    return rounded[16:1];
  endfunction

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // ==========================================================================
  // Slot bins
  // ==========================================================================

  // Slot bins arrive in canonical form (f <= 32), where the power is
  // measured. The notch also acts on the mirror bin.
  logic [5:0]  canonical_f [SLOTS];
  logic [4:0]  canonical_k [SLOTS];
  logic [5:0]  mirror_f    [SLOTS];
  logic [4:0]  mirror_k    [SLOTS];
  logic [11:0] slot_tag    [SLOTS];
  logic [31:0] old_power   [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_bin
    assign canonical_f[s] = notch_f[6*s +: 6];
    assign canonical_k[s] = notch_k[5*s +: 5];
    assign mirror_f[s]    = 6'd0 - canonical_f[s];
    assign mirror_k[s]    = 5'd0 - canonical_k[s];
    assign slot_tag[s]    = {1'b1, canonical_f[s], canonical_k[s]};

    // The tail power belongs to the slot only under the same tag
    assign old_power[s] = (header_tag[16*s +: 16] == {slot_tag[s][11], 4'b0000, slot_tag[s][10:0]})
                        ? header_power[32*s +: 32] : 32'd0;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    MEASURE,
    SWEEP,
    FLUSH
  } phase_t;

  // Steps of the serial power measurement of one slot
  typedef enum logic [3:0] {
    ADDRESS,
    LOAD,
    MAGNITUDE,
    SQUARE_REAL,
    SQUARE_IMAG,
    SCALE,
    ROUND,
    DIFFERENCE,
    SMOOTH,
    ACCUMULATE,
    UPDATE
  } step_t;

  phase_t      phase;
  step_t       step;
  logic [7:0]  pending;
  logic [2:0]  power_slot;
  logic        sweep_valid;
  logic [3:0]  sweep_rank;
  logic        bin_valid;
  logic        write_valid;
  logic        write_last;
  logic        sweep_load;
  logic        measure_last;
  logic [2:0]  next_slot;
  logic [7:0]  at_canonical_next;
  logic        accept;
  logic        capture_base;
  logic [3:0]  bin_rank;
  logic [3:0]  write_rank;
  logic [4:0]  count;

  assign accept = start && phase == IDLE;

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign at_canonical_next[s] = notch_enable[s] && canonical_f[s] == frequency;
  end

  always_comb begin
    next_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        next_slot = 3'(s);
      end
    end
  end

  // The sweep waits for every decision of this frequency, so a notch on a
  // bin and on its mirror in row 0 or 32 is applied before either is written.
  assign measure_last = phase == MEASURE && step == UPDATE && pending == 8'd0;
  assign sweep_load   = (accept && at_canonical_next == 8'd0) || measure_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      step         <= ADDRESS;
      pending      <= '0;
      power_slot   <= '0;
      sweep_valid  <= 1'b0;
      sweep_rank   <= '0;
      bin_valid    <= 1'b0;
      write_valid  <= 1'b0;
      write_last   <= 1'b0;
      done         <= 1'b0;
    end else begin
      bin_valid   <= sweep_valid;
      write_valid <= bin_valid;
      write_last  <= bin_valid && bin_rank == 4'd15;
      done        <= write_valid && write_last;

      case (phase)
        IDLE: begin
          if (accept) begin
            pending <= at_canonical_next;
            step    <= ADDRESS;
            phase   <= at_canonical_next != 8'd0 ? MEASURE : SWEEP;
          end
        end
        MEASURE: begin
          case (step)
            ADDRESS: begin
              pending    <= pending & ~(8'd1 << next_slot);
              power_slot <= next_slot;
              step       <= LOAD;
            end
            LOAD: begin
              step <= MAGNITUDE;
            end
            MAGNITUDE: begin
              step <= SQUARE_REAL;
            end
            SQUARE_REAL: begin
              if (count == 5'd0) begin
                step <= SQUARE_IMAG;
              end
            end
            SQUARE_IMAG: begin
              if (count == 5'd0) begin
                step <= SCALE;
              end
            end
            SCALE: begin
              if (count == 5'd0) begin
                step <= ROUND;
              end
            end
            ROUND: begin
              step <= DIFFERENCE;
            end
            DIFFERENCE: begin
              step <= smooth_shift == 4'd0 ? ACCUMULATE : SMOOTH;
            end
            SMOOTH: begin
              if (count == 5'd0) begin
                step <= ACCUMULATE;
              end
            end
            ACCUMULATE: begin
              step <= UPDATE;
            end
            default: begin
              step <= ADDRESS;
              if (pending == 8'd0) begin
                phase <= SWEEP;
              end
            end
          endcase
        end
        SWEEP: begin
          if (sweep_valid && sweep_rank == 4'd15) begin
            phase <= FLUSH;
          end
        end
        default: begin
          if (write_valid && write_last) begin
            phase <= IDLE;
          end
        end
      endcase

      if (sweep_load) begin
        sweep_valid <= 1'b1;
        sweep_rank  <= 4'd0;
      end else if (sweep_valid) begin
        sweep_valid <= sweep_rank != 4'd15;
        sweep_rank  <= sweep_rank + 4'd1;
      end
    end
  end

  // Read requests, registered at the register file: the slot's bin, then
  // the pairs of the sweep
  always_comb begin
    read_request = 1'b1;
    if (sweep_load) begin
      read_addr = {accept ? base[5] : capture_base, 5'b00001, accept ? base[5] : capture_base, 5'b00000};
    end else if (sweep_valid) begin
      read_addr = {capture_base, reverse4(sweep_rank + 4'd1), 1'b1, capture_base, reverse4(sweep_rank + 4'd1), 1'b0};
    end else begin
      read_request = phase == MEASURE && step == ADDRESS;
      read_addr    = {6'd0, capture_base, reverse5(canonical_k[next_slot])};
    end
  end

  // ==========================================================================
  // Frequency setup
  // ==========================================================================

  logic       frequency_clk;
  logic [3:0] capture_exponent;
  logic [5:0] fold;
  logic [7:0] at_canonical;
  logic [7:0] at_mirror;

  fkf_clock_gate u_gate_frequency (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (frequency_clk)
  );

  // The half is reset because it also forms the write address
  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_base <= 1'b0;
    end else begin
      capture_base <= base[5];
    end
  end

  always_ff @(posedge frequency_clk) begin
    capture_exponent <= bin_exponent;
    fold             <= frequency[5] && frequency != 6'd32 ? 6'd0 - frequency : frequency;
    at_canonical     <= at_canonical_next;
    for (int s = 0; s < SLOTS; s++) begin
      at_mirror[s] <= notch_enable[s] && mirror_f[s] == frequency;
    end
  end

  // ==========================================================================
  // Power measurement
  // ==========================================================================

  // One adder serves every step: the squares by shift and add, the round
  // bit of the scaling, the difference to the old power and the smoothed sum.
  logic        measure_clk;
  logic [32:0] accumulator;
  logic [32:0] operand;
  logic [15:0] multiplier;
  logic [15:0] imag_magnitude;
  logic        round_bit;
  logic        overflow;
  logic [32:0] addend;
  logic        carry;
  logic [32:0] sum;
  logic        scale_right;
  logic [4:0]  scale_count;
  logic [15:0] real_magnitude;
  logic [15:0] bin_imag_magnitude;

  fkf_clock_gate u_gate_measure (
    .clk       (clk),
    .enable    (phase == MEASURE),
    .scan_en   (scan_en),
    .gated_clk (measure_clk)
  );

  // The bin is captured as read and its magnitudes are taken a step later,
  // so the register-file read ends at a register
  assign real_magnitude     = multiplier[15] ? 16'd0 - multiplier : multiplier;
  assign bin_imag_magnitude = imag_magnitude[15] ? 16'd0 - imag_magnitude : imag_magnitude;

  // Power is the square shifted right by 19 - 2E with round half up, or
  // shifted left and saturated when E is 10 or more. The square is at most
  // 2^31, so the round bit never carries past 32 bits.
  assign scale_right = capture_exponent <= 4'd9;
  assign scale_count = scale_right ? 5'd18 - {capture_exponent, 1'b0} : {capture_exponent, 1'b0} - 5'd20;

  always_comb begin
    case (step)
      SQUARE_REAL,
      SQUARE_IMAG: begin
        addend = multiplier[0] ? operand : 33'd0;
        carry  = 1'b0;
      end
      ROUND: begin
        addend = 33'd0;
        carry  = round_bit;
      end
      DIFFERENCE: begin
        addend = ~operand;
        carry  = 1'b1;
      end
      default: begin
        addend = operand;
        carry  = round_bit;
      end
    endcase
  end

  assign sum = accumulator + addend + 33'(carry);

  always_ff @(posedge measure_clk) begin
    case (step)
      LOAD: begin
        multiplier     <= read_data[31:16];
        imag_magnitude <= read_data[15:0];
      end
      MAGNITUDE: begin
        accumulator    <= '0;
        operand        <= 33'(real_magnitude);
        multiplier     <= real_magnitude;
        imag_magnitude <= bin_imag_magnitude;
        count          <= 5'd15;
      end
      SQUARE_REAL,
      SQUARE_IMAG: begin
        accumulator <= sum;
        if (step == SQUARE_REAL && count == 5'd0) begin
          operand    <= 33'(imag_magnitude);
          multiplier <= imag_magnitude;
          count      <= 5'd15;
        end else begin
          operand    <= operand << 1;
          multiplier <= multiplier >> 1;
          count      <= count == 5'd0 ? scale_count : count - 5'd1;
        end
        round_bit <= 1'b0;
        overflow  <= 1'b0;
      end
      SCALE: begin
        if (scale_right) begin
          accumulator <= accumulator >> 1;
          round_bit   <= accumulator[0];
        end else begin
          accumulator <= {1'b0, accumulator[30:0], 1'b0};
          overflow    <= overflow | accumulator[31];
        end
        count <= count - 5'd1;
      end
      ROUND: begin
        accumulator <= overflow ? 33'h0_ffff_ffff : sum;
        operand     <= 33'(old_power[power_slot]);
      end
      DIFFERENCE: begin
        accumulator <= sum;
        round_bit   <= 1'b0;
        count       <= 5'(smooth_shift) - 5'd1;
      end
      SMOOTH: begin
        accumulator <= {accumulator[32], accumulator[32:1]};
        round_bit   <= accumulator[0];
        count       <= count - 5'd1;
      end
      ACCUMULATE: begin
        accumulator <= sum;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Slot results
  // ==========================================================================

  logic [7:0] active_register;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_state
    logic        slot_clk;
    logic        slot_write;
    logic [31:0] power_register;
    logic [11:0] tag_register;
    logic        active_bit;

    assign slot_write = phase == MEASURE && step == UPDATE && power_slot == 3'(s);

    fkf_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (block_start | slot_write),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_register <= '0;
        tag_register   <= '0;
        active_bit     <= 1'b0;
      end else if (block_start) begin
        power_register <= '0;
        tag_register   <= '0;
        active_bit     <= 1'b0;
      end else begin
        power_register <= accumulator[31:0];
        tag_register   <= slot_tag[s];
        active_bit     <= accumulator[31:0] > threshold;
      end
    end

    assign new_power[32*s +: 32] = power_register;
    assign new_tag[16*s +: 16]   = {tag_register[11], 4'b0000, tag_register[10:0]};
    assign active_register[s]    = active_bit;
  end

  assign active = active_register;

  // ==========================================================================
  // Bin sweep
  // ==========================================================================

  // Entries 2i and 2i+1 of the half hold bins r and 16 + r with r the bit
  // reverse of i, so the folded wavenumbers are r and 16 - r. Their products
  // with the fan bounds are kept as running sums.
  logic        sweep_clk;
  logic [19:0] low_product  [2];
  logic [19:0] high_product [2];
  logic        unbounded;

  assign unbounded = vel_hi == 16'hffff;

  fkf_clock_gate u_gate_sweep (
    .clk       (clk),
    .enable    (sweep_load | sweep_valid),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (sweep_load) begin
      low_product[0]  <= '0;
      high_product[0] <= '0;
      low_product[1]  <= {vel_lo, 4'd0};
      high_product[1] <= {vel_hi, 4'd0};
    end else begin
      low_product[0]  <= low_product[0] + 20'(vel_lo);
      high_product[0] <= high_product[0] + 20'(vel_hi);
      low_product[1]  <= low_product[1] - 20'(vel_lo);
      high_product[1] <= high_product[1] - 20'(vel_hi);
    end
  end

  logic [19:0] fold_scaled;
  logic [19:0] fold_below;
  logic [19:0] fold_above;
  logic [1:0]  bin_zero;
  logic [1:0]  bin_edge;
  logic [1:0]  bin_notch;

  assign fold_scaled = {6'd0, fold, 8'd0};
  assign fold_below  = {6'd0, fold - 6'd1, 8'd0};
  assign fold_above  = {6'd0, fold + 6'd1, 8'd0};

  for (genvar j = 0; j < 2; j++) begin : g_gain
    logic       lower_ok;
    logic       upper_ok;
    logic       lower_edge;
    logic       upper_edge;
    logic [4:0] wavenumber;
    logic [7:0] slot_hit;

    assign lower_ok   = fold_scaled >= low_product[j];
    assign upper_ok   = unbounded || fold_scaled <= high_product[j];
    // At fold 0 the lower step wraps to 63, above any product that passes
    assign lower_edge = fold_below < low_product[j];
    assign upper_edge = !unbounded && fold != 6'd32 && fold_above > high_product[j];

    assign bin_zero[j] = !(lower_ok && upper_ok);
    assign bin_edge[j] = lower_edge || upper_edge;

    assign wavenumber = {1'(j), sweep_rank};

    for (genvar s = 0; s < SLOTS; s++) begin : g_hit
      assign slot_hit[s] = active_register[s]
                        && ((at_canonical[s] && canonical_k[s] == wavenumber)
                         || (at_mirror[s] && mirror_k[s] == wavenumber));
    end

    assign bin_notch[j] = |slot_hit;
  end

  // ==========================================================================
  // Masking and write-back
  // ==========================================================================

  logic        bin_clk;
  logic [31:0] bin_point [2];
  logic [1:0]  bin_cleared;
  logic [1:0]  bin_halved;

  fkf_clock_gate u_gate_bin (
    .clk       (clk),
    .enable    (sweep_valid),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_point[0] <= read_data[31:0];
    bin_point[1] <= read_data[63:32];
    bin_cleared  <= bin_zero | bin_notch;
    bin_halved   <= bin_edge;
    bin_rank     <= sweep_rank;
  end

  logic        write_clk;
  logic [31:0] write_point [2];
  logic        halve_flag;

  fkf_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (bin_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Reset keeps the write data defined before the first frequency
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_point[0] <= '0;
      write_point[1] <= '0;
      write_rank     <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (bin_cleared[j]) begin
          write_point[j] <= '0;
        end else if (bin_halved[j]) begin
          write_point[j] <= {halve_point(bin_point[j][31:16]), halve_point(bin_point[j][15:0])};
        end else begin
          write_point[j] <= bin_point[j];
        end
      end
      write_rank <= bin_rank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halve_flag <= 1'b0;
    end else if (accept) begin
      halve_flag <= 1'b0;
    end else if (write_valid) begin
      halve_flag <= halve_flag | is_large(write_point[0]) | is_large(write_point[1]);
    end
  end

  assign write_enable = {write_valid, write_valid};
  assign write_addr   = {capture_base, reverse4(write_rank), 1'b1, capture_base, reverse4(write_rank), 1'b0};
  assign write_data   = {write_point[1], write_point[0]};
  assign first_halve  = halve_flag;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (phase == IDLE)
        else $error("fkf_mask: start while frequency %0d is in progress", frequency);
    end
  end

endmodule
