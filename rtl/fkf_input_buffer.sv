// ============================================================================
// fkf_input_buffer.sv: two window buffers of two SRAM halves
// ============================================================================

module fkf_input_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic         write_half,
  input  logic [7:0]   write_address,
  input  logic [1:0]   write_lane,
  input  logic [15:0]  write_sample,
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  logic [3:0]  write_select;
  logic [3:0]  read_select;
  logic [3:0]  macro_enable;
  logic [3:0][7:0] macro_address;
  logic [3:0]  lane_mask;
  logic [63:0] lane_data;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  // Macro index is 2 * buffer + half: a0, a1, b0, b1
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      write_select[macro] = write_enable && ({write_buffer, write_half} == 2'(macro));
      read_select[macro]  = read_enable && (read_buffer == macro[1]);
      macro_enable[macro] = write_select[macro] | read_select[macro];
      macro_address[macro] = write_select[macro] ? write_address : read_address;
    end
  end

  always_comb begin
    lane_mask = 4'b0000;
    lane_mask[write_lane] = 1'b1;
  end

  assign lane_data = {4{write_sample}};

  // The ingress fills only a free buffer and the sequencer reads only a
  // full one, so a macro never sees a read and a write together. The case
  // equality passes the unknown requests before the first reset edge.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      assert ((write_select[macro] && read_select[macro]) !== 1'b1)
        else $error("input buffer: read and write on macro %0d", macro);
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  fkf_sram #(.MASK_GROUPS(4)) u_ib_a0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (macro_enable[0]),
    .write      (write_select[0]),
    .address    (macro_address[0]),
    .write_data (lane_data),
    .write_mask (lane_mask),
    .read_data  (read_data[63:0])
  );

  fkf_sram #(.MASK_GROUPS(4)) u_ib_a1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (macro_enable[1]),
    .write      (write_select[1]),
    .address    (macro_address[1]),
    .write_data (lane_data),
    .write_mask (lane_mask),
    .read_data  (read_data[127:64])
  );

  fkf_sram #(.MASK_GROUPS(4)) u_ib_b0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (macro_enable[2]),
    .write      (write_select[2]),
    .address    (macro_address[2]),
    .write_data (lane_data),
    .write_mask (lane_mask),
    .read_data  (read_data[191:128])
  );

  fkf_sram #(.MASK_GROUPS(4)) u_ib_b1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (macro_enable[3]),
    .write      (write_select[3]),
    .address    (macro_address[3]),
    .write_data (lane_data),
    .write_mask (lane_mask),
    .read_data  (read_data[255:192])
  );

endmodule
