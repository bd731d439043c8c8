// ============================================================================
// fkf_issue.sv: butterfly order of one lane's transforms
// ============================================================================

module fkf_issue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       size64,
  input  logic       dif,
  input  logic       inverse,
  input  logic       base,
  input  logic       first_halve,
  input  logic [5:0] written_count,
  output logic       active,
  output logic       issue_valid,
  output logic [5:0] issue_top,
  output logic [5:0] issue_bottom,
  output logic [4:0] issue_twiddle,
  output logic       issue_dif,
  output logic       issue_inverse,
  output logic       issue_stage_first,
  output logic       issue_transform_first,
  output logic       issue_transform_last,
  output logic       issue_first_halve
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic       transform_clk;
  logic       transform_size64;
  logic       transform_dif;
  logic       transform_inverse;
  logic       transform_base;
  logic       transform_halve;
  logic [2:0] stage;
  logic [4:0] position;
  logic [2:0] span_log;
  logic       stage_last;
  logic       position_last;
  logic       step;
  logic [5:0] next_top;
  logic [5:0] next_bottom;
  logic [4:0] next_twiddle;

  // --------------------------------------------------------------------------
  // Stage and position
  // --------------------------------------------------------------------------

  // Span 2^span_log: DIT spans grow from 1, DIF spans shrink from 16
  assign span_log      = transform_dif ? (3'd4 - stage) : stage;
  assign stage_last    = transform_size64 ? (stage == 3'd5) : (stage == 3'd4);
  assign position_last = transform_size64 ? (position == 5'd31) : (position == 5'd15);

  // A 64-point transform is loaded while its first stage runs, one pair
  // per cycle, so each first-stage butterfly waits for its pair.
  assign step = active && !(transform_size64 && stage == 3'd0 && written_count <= {1'b0, position});

  // The transform is taken at its start. The gate stays open during reset,
  // so that a reset held from power-up reaches it in simulation.
  fkf_clock_gate u_transform_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (transform_clk)
  );

  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_size64  <= 1'b0;
      transform_dif     <= 1'b0;
      transform_inverse <= 1'b0;
      transform_base    <= 1'b0;
      transform_halve   <= 1'b0;
    end else begin
      transform_size64  <= size64;
      transform_dif     <= dif;
      transform_inverse <= inverse;
      transform_base    <= base;
      transform_halve   <= first_halve;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      stage    <= 3'd0;
      position <= 5'd0;
    end else if (start) begin
      active   <= 1'b1;
      stage    <= 3'd0;
      position <= 5'd0;
    end else if (step) begin
      position <= position + 5'd1;
      if (position_last) begin
        position <= 5'd0;
        stage    <= stage + 3'd1;
        if (stage_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  // The first stage of a 64-point transform follows the load order, in
  // which pair t lands in entries 2 * bitrev5(t) and 2 * bitrev5(t) + 1
  always_comb begin
    next_top     = 6'd0;
    next_twiddle = 5'd0;
    if (transform_size64 && stage == 3'd0) begin
      next_top = {position[0], position[1], position[2], position[3], position[4], 1'b0};
    end else begin
      case (span_log)
        3'd0: begin
          next_top     = {position, 1'b0};
          next_twiddle = 5'd0;
        end
        3'd1: begin
          next_top     = {position[4:1], 1'b0, position[0]};
          next_twiddle = {position[0], 4'd0};
        end
        3'd2: begin
          next_top     = {position[4:2], 1'b0, position[1:0]};
          next_twiddle = {position[1:0], 3'd0};
        end
        3'd3: begin
          next_top     = {position[4:3], 1'b0, position[2:0]};
          next_twiddle = {position[2:0], 2'd0};
        end
        3'd4: begin
          next_top     = {position[4], 1'b0, position[3:0]};
          next_twiddle = {position[3:0], 1'b0};
        end
        default: begin
          next_top     = {1'b0, position};
          next_twiddle = position;
        end
      endcase
      next_top[5] = next_top[5] | transform_base;
    end
    next_bottom = next_top | (6'd1 << span_log);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      issue_top             <= next_top;
      issue_bottom          <= next_bottom;
      issue_twiddle         <= next_twiddle;
      issue_dif             <= transform_dif;
      issue_inverse         <= transform_inverse;
      issue_stage_first     <= (position == 5'd0);
      issue_transform_first <= (position == 5'd0) && (stage == 3'd0);
      issue_transform_last  <= position_last && stage_last;
      issue_first_halve     <= transform_halve;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule check
  // --------------------------------------------------------------------------

  // A butterfly never reads an entry that one of the five before it writes
  logic [4:0]       history_valid;
  logic [4:0][11:0] history_entries;

  always_ff @(posedge clk) begin
    history_valid   <= {history_valid[3:0], issue_valid && rst_n};
    history_entries <= {history_entries[3:0], issue_bottom, issue_top};
  end

  always_ff @(posedge clk) begin
    if (rst_n && issue_valid) begin
      for (int age = 0; age < 5; age++) begin
        assert (!history_valid[age]
                || (issue_top != history_entries[age][5:0] && issue_top != history_entries[age][11:6]
                    && issue_bottom != history_entries[age][5:0] && issue_bottom != history_entries[age][11:6]))
          else $error("issue: butterfly reads a result %0d cycles old", age + 1);
      end
    end
  end

endmodule
