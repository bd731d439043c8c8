// ============================================================================
// fkf_xcheck_tb.sv: control outputs known after reset from an X start
// ============================================================================

`timescale 1ns/1ps

module fkf_xcheck_tb;

  localparam real CLK_NS       = 7.52;
  localparam real HCLK_NS      = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 600;

  logic        clk     = 1'b0;
  logic        hclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        checking_clk  = 1'b0;
  logic        checking_hclk = 1'b0;

  wire         win_ready;
  wire         tail_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [7:0]  scan_out;

  localparam int OUTPUTS = 7;
  string       output_name [OUTPUTS] = '{"win_ready", "tail_ready", "res_valid", "res_last", "scan_out",
                                         "hreadyout", "hresp"};
  int          unknown [OUTPUTS];
  int          samples [OUTPUTS];

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  // Every input other than the resets and hready stays at 0, so the block
  // sits idle in functional mode.
  fkf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .win_valid  (1'b0),
    .win_ready  (win_ready),
    .win_data   (64'd0),
    .win_last   (1'b0),
    .tail_valid (1'b0),
    .tail_ready (tail_ready),
    .tail_data  (64'd0),
    .tail_last  (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .res_last   (res_last),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hmastlock  (1'b0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // rst_n is released away from the clock edge. hresetn is released 1 ns
  // after an hclk edge, as the system releases it in step with hclk.
  initial begin
    $timeformat(-9, 2, " ns", 10);
    repeat (RESET_CYCLES) @(posedge clk);
    #2.0 rst_n = 1'b1;
    @(posedge clk);
    checking_clk = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    #1.0 hresetn = 1'b1;
    @(posedge hclk);
    checking_hclk = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic sample(int index, logic [7:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= 4)
        $error("%0t: %s is unknown (%b) after reset", $realtime, output_name[index], value);
    end
  endtask

  // Outputs are read at every rising edge of their clock.
  always @(posedge clk) begin
    if (checking_clk) begin
      sample(0, win_ready);
      sample(1, tail_ready);
      sample(2, res_valid);
      sample(3, res_last);
      sample(4, scan_out);
    end
  end

  always @(posedge hclk) begin
    if (checking_hclk) begin
      sample(5, hreadyout);
      sample(6, hresp);
    end
  end

  initial begin
    int failures;
    wait (checking_clk && checking_hclk);
    repeat (CHECK_CYCLES) @(posedge clk);
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s: %0d samples after reset, %0d unknown", output_name[index], samples[index], unknown[index]);
      if (unknown[index] > 0) failures++;
    end
    if (failures == 0) $display("XCHECK PASS");
    else               $display("XCHECK FAIL: %0d outputs unknown after reset", failures);
    $finish;
  end

endmodule
