// ============================================================================
// fkf_regfile_port.sv: register-file registers of ports 2 and 3
// ============================================================================

module fkf_regfile_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_request,
  input  logic [11:0] read_request_addr,
  output logic [11:0] read_addr,
  input  logic [1:0]  write_request,
  input  logic [11:0] write_request_addr,
  input  logic [63:0] write_request_data,
  output logic [1:0]  write_enable,
  output logic [11:0] write_addr,
  output logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------

  // The address holds between requests, so the read data of the last
  // request stays on the port while its owner stalls. The gate stays open
  // during reset, so that a reset held from power-up reaches the address
  // in simulation.
  fkf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_request | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 12'd0;
    end else begin
      read_addr <= read_request_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable <= write_request;
    end
  end

  fkf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (|write_request),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= write_request_addr;
    write_data <= write_request_data;
  end

endmodule
