// ============================================================================
// fkf_work_memory.sv: four-bank working memory with crossbar
// ============================================================================

module fkf_work_memory (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   read_enable,
  input  logic [3:0]   read_bank,
  input  logic [15:0]  read_address,
  input  logic [1:0]   write_enable,
  input  logic [3:0]   write_bank,
  input  logic [15:0]  write_address,
  input  logic [127:0] write_data,
  input  logic [3:0]   write_mask,
  output logic [255:0] read_data
);

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_data;
  logic [3:0][1:0]  bank_mask;
  logic [3:0][2:0]  request_count;

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank]   = 1'b0;
      bank_write[bank]    = 1'b0;
      bank_address[bank]  = 8'd0;
      bank_data[bank]     = 64'd0;
      bank_mask[bank]     = 2'b00;
      request_count[bank] = 3'd0;
      for (int port = 0; port < 2; port++) begin
        if (read_enable[port] && read_bank[2*port +: 2] == 2'(bank)) begin
          bank_enable[bank]   = 1'b1;
          bank_address[bank]  = read_address[8*port +: 8];
          request_count[bank] = request_count[bank] + 3'd1;
        end
        if (write_enable[port] && write_bank[2*port +: 2] == 2'(bank)) begin
          bank_enable[bank]   = 1'b1;
          bank_write[bank]    = 1'b1;
          bank_address[bank]  = write_address[8*port +: 8];
          bank_data[bank]     = write_data[64*port +: 64];
          bank_mask[bank]     = write_mask[2*port +: 2];
          request_count[bank] = request_count[bank] + 3'd1;
        end
      end
    end
  end

  // The schedule gives loads and stores disjoint banks in every cycle. The
  // case equality passes the unknown requests before the first reset edge.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      assert ((request_count[bank] > 3'd1) !== 1'b1)
        else $error("work memory: %0d requests on bank %0d", request_count[bank], bank);
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  fkf_sram #(.MASK_GROUPS(2)) u_wm0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0]),
    .write_mask (bank_mask[0]),
    .read_data  (read_data[63:0])
  );

  fkf_sram #(.MASK_GROUPS(2)) u_wm1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1]),
    .write_mask (bank_mask[1]),
    .read_data  (read_data[127:64])
  );

  fkf_sram #(.MASK_GROUPS(2)) u_wm2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_data[2]),
    .write_mask (bank_mask[2]),
    .read_data  (read_data[191:128])
  );

  fkf_sram #(.MASK_GROUPS(2)) u_wm3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_data[3]),
    .write_mask (bank_mask[3]),
    .read_data  (read_data[255:192])
  );

endmodule
