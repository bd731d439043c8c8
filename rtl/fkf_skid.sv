// ============================================================================
// fkf_skid.sv: two-entry skid buffer, registered both ways
// ============================================================================

module fkf_skid #(
  parameter int WIDTH      = 65,
  parameter bit READY_LATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  // verilator lint_off MULTIDRIVEN
  output logic [WIDTH-1:0] out_data
  // verilator lint_on MULTIDRIVEN
);

  localparam int NIBBLES = (WIDTH + 3) / 4;

  logic             accept;
  logic             output_open;
  logic             spare_valid;
  logic             spare_next;
  logic [WIDTH-1:0] load_data;
  // verilator lint_off MULTIDRIVEN
  logic [WIDTH-1:0] spare_data;
  // verilator lint_on MULTIDRIVEN

  assign accept      = in_valid & in_ready;
  assign output_open = ~out_valid | out_ready;

  // A beat stays in the spare entry only while the output entry is held.
  assign spare_next  = ~output_open & (spare_valid | accept);

  // --------------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      out_valid   <= spare_valid | accept | ~output_open;
      spare_valid <= spare_next;
      in_ready    <= ~spare_next;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entries are reset too, so that the port's data and last are known from
  // reset on and never read as unknown while valid is low. They change in
  // few cycles, so each nibble is clocked only when its value changes. The
  // gates stay open during reset, so that a reset held from power-up
  // reaches the entries in simulation.
  assign load_data = spare_valid ? spare_data : in_data;

  for (genvar nibble = 0; nibble < NIBBLES; nibble++) begin : g_entry
    localparam int LOW  = 4 * nibble;
    localparam int BITS = (WIDTH - LOW < 4) ? WIDTH - LOW : 4;

    logic out_differs;
    logic out_load;
    logic out_clk;
    logic spare_load;
    logic spare_clk;

    assign out_differs = load_data[LOW +: BITS] != out_data[LOW +: BITS];
    assign spare_load  = in_ready & (in_data[LOW +: BITS] != spare_data[LOW +: BITS]);

    fkf_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    fkf_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (spare_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    // A ready from a port arrives too late for the gate. It then stays on
    // the hold select of the output entry, and the gate opens on any
    // difference, also while the output is held.
    if (READY_LATE) begin : g_ready_late
      assign out_load = out_differs;

      always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
          out_data[LOW +: BITS] <= '0;
        end else if (output_open) begin
          out_data[LOW +: BITS] <= load_data[LOW +: BITS];
        end
      end
    end else begin : g_ready_early
      assign out_load = output_open & out_differs;

      always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
          out_data[LOW +: BITS] <= '0;
        end else begin
          out_data[LOW +: BITS] <= load_data[LOW +: BITS];
        end
      end
    end

    always_ff @(posedge spare_clk or negedge rst_n) begin
      if (!rst_n) begin
        spare_data[LOW +: BITS] <= '0;
      end else begin
        spare_data[LOW +: BITS] <= in_data[LOW +: BITS];
      end
    end
  end

endmodule
