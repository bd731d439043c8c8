// ============================================================================
// fkf_regfile.sv: 64-entry register file, four ports
// ============================================================================

module fkf_regfile (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [23:0]  read_addr,
  output logic [127:0] read_data,
  input  logic [3:0]   write_enable,
  input  logic [23:0]  write_addr,
  input  logic [127:0] write_data
);

  logic [31:0] entry [64];

  // --------------------------------------------------------------------------
  // Write: port select and gated entry clock
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic [3:0]  hit;
    logic [1:0]  select;
    logic        entry_write;
    logic        entry_clk;
    logic [31:0] entry_data;
    logic [31:0] value;

    for (genvar p = 0; p < 4; p++) begin : g_hit
      assign hit[p] = write_enable[p] & (write_addr[6*p +: 6] == 6'(e));
    end

    // At most one port hits an entry, so the select is a plain encoder.
    // Port 0 passes only on its own hit, so that an entry's data pins stay
    // at 0 between its writes instead of following port 0.
    assign select      = {hit[3] | hit[2], hit[3] | hit[1]};
    assign entry_write = |hit;

    always_comb begin
      case (select)
        2'd0:    entry_data = write_data[31:0] & {32{hit[0]}};
        2'd1:    entry_data = write_data[63:32];
        2'd2:    entry_data = write_data[95:64];
        default: entry_data = write_data[127:96];
      endcase
    end

    fkf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_data;
    end

    assign entry[e] = value;
  end

  // --------------------------------------------------------------------------
  // Read: three levels of 4:1 selects per port
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_read
    logic [5:0]  address;
    logic [31:0] first_level  [16];
    logic [31:0] second_level [4];

    assign address = read_addr[6*p +: 6];

    for (genvar g = 0; g < 16; g++) begin : g_first
      assign first_level[g] = entry[{4'(g), address[1:0]}];
    end

    for (genvar g = 0; g < 4; g++) begin : g_second
      assign second_level[g] = first_level[{2'(g), address[3:2]}];
    end

    assign read_data[32*p +: 32] = second_level[address[5:4]];
  end

  // --------------------------------------------------------------------------
  // Write-port collision check
  // --------------------------------------------------------------------------

  // Case equality keeps unknown enables before reset from failing the check
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        assert (!(write_enable[i] === 1'b1 && write_enable[j] === 1'b1
                  && write_addr[6*i +: 6] === write_addr[6*j +: 6]))
          else $error("fkf_regfile: ports %0d and %0d write entry %0d in one cycle", i, j, write_addr[6*i +: 6]);
      end
    end
  end

endmodule
