// ============================================================================
// fkf_sram.sv: registered wrapper of the 256x64 SRAM macro
// ============================================================================

module fkf_sram #(
  parameter int MASK_GROUPS = 2
) (
  input  logic                   clk,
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
  logic [7:0]             address_register;
  logic [63:0]            data_register;
  logic [MASK_GROUPS-1:0] mask_register;
  logic [63:0]            bit_mask;
  logic                   macro_enable;
  logic [63:0]            macro_output;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    enable_register  <= enable;
    write_register   <= write;
    address_register <= address;
    data_register    <= write_data;
    mask_register    <= write_mask;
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

  always_ff @(posedge clk) begin
    read_data <= macro_output;
  end

endmodule
