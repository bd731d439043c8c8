// ============================================================================
// fkf_sram.sv: registered wrapper of the 256x64 SRAM macro
// ============================================================================

module fkf_sram #(
  parameter int MASK_GROUPS = 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   enable,
  input  logic                   write,
  input  logic [7:0]             address,
  input  logic [63:0]            write_data,
  input  logic [MASK_GROUPS-1:0] write_mask,
  output logic [63:0]            read_data
);

  localparam int GROUP_BITS = 64 / MASK_GROUPS;

  logic                   enable_register;
  logic                   write_register;
  // verilator lint_off MULTIDRIVEN
  logic [7:0]             address_register;
  logic [63:0]            data_register;
  // verilator lint_on MULTIDRIVEN
  logic [MASK_GROUPS-1:0] mask_register;
  logic                   mask_clk;
  logic [63:0]            bit_mask;
  logic                   macro_enable;
  logic [63:0]            macro_output;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    enable_register <= enable;
    write_register  <= write;
  end

  // The other inputs are loaded in every cycle but rarely change. Each
  // nibble is clocked only when its new value differs from the one held,
  // so every register still follows its input cycle by cycle.
  for (genvar nibble = 0; nibble < 2; nibble++) begin : g_address
    logic nibble_clk;

    fkf_clock_gate u_gate (
      .clk       (clk),
      .enable    (address[4*nibble +: 4] != address_register[4*nibble +: 4]),
      .scan_en   (scan_en),
      .gated_clk (nibble_clk)
    );

    always_ff @(posedge nibble_clk) begin
      address_register[4*nibble +: 4] <= address[4*nibble +: 4];
    end
  end

  fkf_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (write_mask != mask_register),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_register <= write_mask;
  end

  for (genvar nibble = 0; nibble < 16; nibble++) begin : g_data
    logic nibble_clk;

    fkf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_data[4*nibble +: 4] != data_register[4*nibble +: 4]),
      .scan_en   (scan_en),
      .gated_clk (nibble_clk)
    );

    always_ff @(posedge nibble_clk) begin
      data_register[4*nibble +: 4] <= write_data[4*nibble +: 4];
    end
  end

  always_comb begin
    for (int group = 0; group < MASK_GROUPS; group++) begin
      bit_mask[group*GROUP_BITS +: GROUP_BITS] = {GROUP_BITS{mask_register[group]}};
    end
  end

  // Test mode keeps the array quiet during scan
  assign macro_enable = enable_register & ~test_mode;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_register),
    .A_REN       (~write_register),
    .A_ADDR      (address_register),
    .A_DIN       (data_register),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_output),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The macro's read data arrives late in the cycle, so the output register
  // keeps the free-running clock.
  always_ff @(posedge clk) begin
    read_data <= macro_output;
  end

endmodule
