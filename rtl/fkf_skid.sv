// ============================================================================
// fkf_skid.sv: two-entry skid buffer, registered both ways
// ============================================================================

module fkf_skid #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             accept;
  logic             output_open;
  logic             spare_valid;
  logic             spare_next;
  logic [WIDTH-1:0] spare_data;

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
  // reset on and never read as unknown while valid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data   <= '0;
      spare_data <= '0;
    end else begin
      if (output_open) begin
        out_data <= spare_valid ? spare_data : in_data;
      end
      if (in_ready) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
