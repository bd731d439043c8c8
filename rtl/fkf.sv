// ============================================================================
// fkf.sv: Mahimahi-FKF top level
// ============================================================================

module fkf #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Window stream
  input  logic        win_valid,
  output logic        win_ready,
  input  logic [63:0] win_data,
  input  logic        win_last,

  // Tail stream
  input  logic        tail_valid,
  output logic        tail_ready,
  input  logic [63:0] tail_data,
  input  logic        tail_last,

  // Result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic         rst_sync_n;

  // Configuration and status
  logic         cfg_apply;
  logic [15:0]  cfg_vel_lo;
  logic [15:0]  cfg_vel_hi;
  logic [3:0]   cfg_smooth_shift;
  logic [31:0]  cfg_threshold;
  logic [7:0]   cfg_notch_enable;
  logic [47:0]  cfg_notch_f;
  logic [39:0]  cfg_notch_k;
  logic         event_win_framing;
  logic         event_tail_framing;
  logic         event_xform_sat;
  logic         event_output_sat;
  logic         block_done;
  logic [11:0]  sat_count;

  // Port buffers
  logic         window_valid;
  logic         window_ready;
  logic [64:0]  window_beat;
  logic         tail_beat_valid;
  logic         tail_beat_ready;
  logic [64:0]  tail_beat;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_data;
  logic         result_last;

  // Ingress and input buffer
  logic         ib_write_enable;
  logic         ib_write_buffer;
  logic         ib_write_half;
  logic [7:0]   ib_write_address;
  logic [1:0]   ib_write_lane;
  logic [15:0]  ib_write_sample;
  logic [1:0]   window_full;
  logic [1:0]   window_faulty;
  logic [63:0]  window_flags;
  logic [1:0]   window_release;
  logic         ib_read_enable;
  logic         ib_read_buffer;
  logic [7:0]   ib_read_address;
  logic [255:0] ib_read_data;

  // Egress
  logic         header_valid;
  logic [255:0] header_power;
  logic [127:0] header_tag;
  logic         header_release;
  logic         result_start;
  logic         sample_valid;
  logic         sample_ready;
  logic [4:0]   sample_channel;
  logic         sample_is_tail;
  logic [3:0]   sample_pair;
  logic [31:0]  sample_data;
  logic [4:0]   sample_scale;

  // Working memory
  logic [1:0]   wm_read_enable;
  logic [3:0]   wm_read_bank;
  logic [15:0]  wm_read_address;
  logic [255:0] wm_read_data;
  logic [1:0]   wm_write_enable;
  logic [3:0]   wm_write_bank;
  logic [15:0]  wm_write_address;
  logic [127:0] wm_write_data;
  logic [3:0]   wm_write_mask;

  // Lanes, lane i in slice i
  logic [LANES-1:0]     issue_valid;
  logic [6*LANES-1:0]   issue_top;
  logic [6*LANES-1:0]   issue_bottom;
  logic [5*LANES-1:0]   issue_twiddle;
  logic [LANES-1:0]     issue_dif;
  logic [LANES-1:0]     issue_inverse;
  logic [LANES-1:0]     issue_stage_first;
  logic [LANES-1:0]     issue_transform_first;
  logic [LANES-1:0]     issue_transform_last;
  logic [LANES-1:0]     issue_first_halve;
  logic [2*LANES-1:0]   lane_write_enable;
  logic [LANES-1:0]     lane_write_back;
  logic [LANES-1:0]     exponent_valid;
  logic [4*LANES-1:0]   exponent;
  logic [LANES-1:0]     lane_saturation;
  logic [12*LANES-1:0]  lane_read_addr;
  logic [64*LANES-1:0]  lane_read_data;
  logic [12*LANES-1:0]  lane_write_addr;
  logic [64*LANES-1:0]  lane_write_data;

  // Register-file ports 2 and 3 of each lane, requests and registers
  logic [LANES-1:0]     port_read_request;
  logic [12*LANES-1:0]  port_read_addr;
  logic [64*LANES-1:0]  port_read_data;
  logic [2*LANES-1:0]   port_write_enable;
  logic [12*LANES-1:0]  port_write_addr;
  logic [64*LANES-1:0]  port_write_data;
  logic [12*LANES-1:0]  file_read_addr;
  logic [2*LANES-1:0]   file_write_enable;
  logic [12*LANES-1:0]  file_write_addr;
  logic [64*LANES-1:0]  file_write_data;

  // Mask
  logic         mask_block_start;
  logic         mask_start;
  logic [5:0]   mask_frequency;
  logic [3:0]   mask_bin_exponent;
  logic [5:0]   mask_base;
  logic         mask_read_request;
  logic [11:0]  mask_read_addr;
  logic [63:0]  mask_read_data;
  logic [1:0]   mask_write_enable;
  logic [11:0]  mask_write_addr;
  logic [63:0]  mask_write_data;
  logic         mask_done;
  logic         mask_first_halve;
  logic [255:0] new_power;
  logic [127:0] new_tag;
  logic [7:0]   notch_active;

  // Chains are stitched in after synthesis
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Reset and control
  // --------------------------------------------------------------------------

  fkf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  fkf_control u_control (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .cfg_apply          (cfg_apply),
    .cfg_vel_lo         (cfg_vel_lo),
    .cfg_vel_hi         (cfg_vel_hi),
    .cfg_smooth_shift   (cfg_smooth_shift),
    .cfg_threshold      (cfg_threshold),
    .cfg_notch_enable   (cfg_notch_enable),
    .cfg_notch_f        (cfg_notch_f),
    .cfg_notch_k        (cfg_notch_k),
    .event_win_framing  (event_win_framing),
    .event_tail_framing (event_tail_framing),
    .event_xform_sat    (event_xform_sat),
    .event_output_sat   (event_output_sat),
    .block_done         (block_done),
    .sat_count          (sat_count),
    .notch_power        (new_power),
    .notch_active       (notch_active)
  );

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  fkf_skid #(.WIDTH(65)) u_win_port (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (win_valid),
    .in_ready  (win_ready),
    .in_data   ({win_last, win_data}),
    .out_valid (window_valid),
    .out_ready (window_ready),
    .out_data  (window_beat)
  );

  fkf_skid #(.WIDTH(65)) u_tail_port (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (tail_valid),
    .in_ready  (tail_ready),
    .in_data   ({tail_last, tail_data}),
    .out_valid (tail_beat_valid),
    .out_ready (tail_beat_ready),
    .out_data  (tail_beat)
  );

  // res_ready arrives 3.8 ns into the cycle, so it stays off the gates
  fkf_skid #(.WIDTH(65), .READY_LATE(1'b1)) u_res_port (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   ({result_last, result_data}),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  ({res_last, res_data})
  );

  fkf_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .win_valid         (window_valid),
    .win_ready         (window_ready),
    .win_data          (window_beat[63:0]),
    .win_last          (window_beat[64]),
    .ib_write_enable   (ib_write_enable),
    .ib_write_buffer   (ib_write_buffer),
    .ib_write_half     (ib_write_half),
    .ib_write_address  (ib_write_address),
    .ib_write_lane     (ib_write_lane),
    .ib_write_sample   (ib_write_sample),
    .window_full       (window_full),
    .window_faulty     (window_faulty),
    .window_flags      (window_flags),
    .window_release    (window_release),
    .event_win_framing (event_win_framing)
  );

  fkf_egress u_egress (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .tail_valid         (tail_beat_valid),
    .tail_ready         (tail_beat_ready),
    .tail_data          (tail_beat[63:0]),
    .tail_last          (tail_beat[64]),
    .res_valid          (result_valid),
    .res_ready          (result_ready),
    .res_data           (result_data),
    .res_last           (result_last),
    .header_valid       (header_valid),
    .header_power       (header_power),
    .header_tag         (header_tag),
    .header_release     (header_release),
    .result_start       (result_start),
    .result_power       (new_power),
    .result_tag         (new_tag),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready),
    .sample_channel     (sample_channel),
    .sample_is_tail     (sample_is_tail),
    .sample_pair        (sample_pair),
    .sample_data        (sample_data),
    .sample_scale       (sample_scale),
    .result_taken       (res_valid & res_ready & res_last),
    .block_done         (block_done),
    .event_tail_framing (event_tail_framing),
    .event_output_sat   (event_output_sat),
    .sat_count          (sat_count)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  fkf_input_buffer u_input_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write_enable  (ib_write_enable),
    .write_buffer  (ib_write_buffer),
    .write_half    (ib_write_half),
    .write_address (ib_write_address),
    .write_lane    (ib_write_lane),
    .write_sample  (ib_write_sample),
    .read_enable   (ib_read_enable),
    .read_buffer   (ib_read_buffer),
    .read_address  (ib_read_address),
    .read_data     (ib_read_data)
  );

  fkf_work_memory u_work_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (wm_read_enable),
    .read_bank     (wm_read_bank),
    .read_address  (wm_read_address),
    .write_enable  (wm_write_enable),
    .write_bank    (wm_write_bank),
    .write_address (wm_write_address),
    .write_data    (wm_write_data),
    .write_mask    (wm_write_mask),
    .read_data     (wm_read_data)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  fkf_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .scan_en               (scan_en),
    .window_full           (window_full),
    .window_faulty         (window_faulty),
    .window_flags          (window_flags),
    .window_release        (window_release),
    .header_valid          (header_valid),
    .header_release        (header_release),
    .result_start          (result_start),
    .block_done            (block_done),
    .sample_valid          (sample_valid),
    .sample_ready          (sample_ready),
    .sample_channel        (sample_channel),
    .sample_is_tail        (sample_is_tail),
    .sample_pair           (sample_pair),
    .sample_data           (sample_data),
    .sample_scale          (sample_scale),
    .cfg_apply             (cfg_apply),
    .issue_valid           (issue_valid),
    .issue_top             (issue_top),
    .issue_bottom          (issue_bottom),
    .issue_twiddle         (issue_twiddle),
    .issue_dif             (issue_dif),
    .issue_inverse         (issue_inverse),
    .issue_stage_first     (issue_stage_first),
    .issue_transform_first (issue_transform_first),
    .issue_transform_last  (issue_transform_last),
    .issue_first_halve     (issue_first_halve),
    .lane_write_back       (lane_write_back),
    .exponent_valid        (exponent_valid),
    .exponent              (exponent),
    .mask_block_start      (mask_block_start),
    .mask_start            (mask_start),
    .mask_frequency        (mask_frequency),
    .mask_bin_exponent     (mask_bin_exponent),
    .mask_base             (mask_base),
    .mask_done             (mask_done),
    .mask_first_halve      (mask_first_halve),
    .mask_read_request     (mask_read_request),
    .mask_read_addr        (mask_read_addr),
    .mask_read_data        (mask_read_data),
    .mask_write_enable     (mask_write_enable),
    .mask_write_addr       (mask_write_addr),
    .mask_write_data       (mask_write_data),
    .port_read_request     (port_read_request),
    .port_read_addr        (port_read_addr),
    .port_read_data        (port_read_data),
    .port_write_enable     (port_write_enable),
    .port_write_addr       (port_write_addr),
    .port_write_data       (port_write_data),
    .ib_read_enable        (ib_read_enable),
    .ib_read_buffer        (ib_read_buffer),
    .ib_read_address       (ib_read_address),
    .ib_read_data          (ib_read_data),
    .wm_read_enable        (wm_read_enable),
    .wm_read_bank          (wm_read_bank),
    .wm_read_address       (wm_read_address),
    .wm_read_data          (wm_read_data),
    .wm_write_enable       (wm_write_enable),
    .wm_write_bank         (wm_write_bank),
    .wm_write_address      (wm_write_address),
    .wm_write_data         (wm_write_data),
    .wm_write_mask         (wm_write_mask)
  );

  // --------------------------------------------------------------------------
  // Lane, register file and mask
  // --------------------------------------------------------------------------

  fkf_regfile_port u_regfile_port (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .read_request       (port_read_request[0]),
    .read_request_addr  (port_read_addr[11:0]),
    .read_addr          (file_read_addr[11:0]),
    .write_request      (port_write_enable[1:0]),
    .write_request_addr (port_write_addr[11:0]),
    .write_request_data (port_write_data[63:0]),
    .write_enable       (file_write_enable[1:0]),
    .write_addr         (file_write_addr[11:0]),
    .write_data         (file_write_data[63:0])
  );

  fkf_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_addr    ({file_read_addr[11:0], lane_read_addr[11:0]}),
    .read_data    ({port_read_data[63:0], lane_read_data[63:0]}),
    .write_enable ({file_write_enable[1:0], lane_write_enable[1:0]}),
    .write_addr   ({file_write_addr[11:0], lane_write_addr[11:0]}),
    .write_data   ({file_write_data[63:0], lane_write_data[63:0]})
  );

  fkf_lane u_lane (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .scan_en               (scan_en),
    .issue_valid           (issue_valid[0]),
    .issue_top             (issue_top[5:0]),
    .issue_bottom          (issue_bottom[5:0]),
    .issue_twiddle         (issue_twiddle[4:0]),
    .issue_dif             (issue_dif[0]),
    .issue_inverse         (issue_inverse[0]),
    .issue_stage_first     (issue_stage_first[0]),
    .issue_transform_first (issue_transform_first[0]),
    .issue_transform_last  (issue_transform_last[0]),
    .issue_first_halve     (issue_first_halve[0]),
    .read_addr             (lane_read_addr[11:0]),
    .read_data             (lane_read_data[63:0]),
    .write_enable          (lane_write_enable[1:0]),
    .write_addr            (lane_write_addr[11:0]),
    .write_data            (lane_write_data[63:0]),
    .exponent_valid        (exponent_valid[0]),
    .exponent              (exponent[3:0]),
    .saturation            (lane_saturation[0]),
    .busy                  ()
  );

  // The second lane replicates the first with its own register file
  if (LANES > 1) begin : g_lane_1
    fkf_regfile_port u_regfile_port_1 (
      .clk                (clk),
      .rst_n              (rst_sync_n),
      .scan_en            (scan_en),
      .read_request       (port_read_request[1]),
      .read_request_addr  (port_read_addr[23:12]),
      .read_addr          (file_read_addr[23:12]),
      .write_request      (port_write_enable[3:2]),
      .write_request_addr (port_write_addr[23:12]),
      .write_request_data (port_write_data[127:64]),
      .write_enable       (file_write_enable[3:2]),
      .write_addr         (file_write_addr[23:12]),
      .write_data         (file_write_data[127:64])
    );

    fkf_regfile u_regfile_1 (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_addr    ({file_read_addr[23:12], lane_read_addr[23:12]}),
      .read_data    ({port_read_data[127:64], lane_read_data[127:64]}),
      .write_enable ({file_write_enable[3:2], lane_write_enable[3:2]}),
      .write_addr   ({file_write_addr[23:12], lane_write_addr[23:12]}),
      .write_data   ({file_write_data[127:64], lane_write_data[127:64]})
    );

    fkf_lane u_lane_1 (
      .clk                   (clk),
      .rst_n                 (rst_sync_n),
      .scan_en               (scan_en),
      .issue_valid           (issue_valid[1]),
      .issue_top             (issue_top[11:6]),
      .issue_bottom          (issue_bottom[11:6]),
      .issue_twiddle         (issue_twiddle[9:5]),
      .issue_dif             (issue_dif[1]),
      .issue_inverse         (issue_inverse[1]),
      .issue_stage_first     (issue_stage_first[1]),
      .issue_transform_first (issue_transform_first[1]),
      .issue_transform_last  (issue_transform_last[1]),
      .issue_first_halve     (issue_first_halve[1]),
      .read_addr             (lane_read_addr[23:12]),
      .read_data             (lane_read_data[127:64]),
      .write_enable          (lane_write_enable[3:2]),
      .write_addr            (lane_write_addr[23:12]),
      .write_data            (lane_write_data[127:64]),
      .exponent_valid        (exponent_valid[1]),
      .exponent              (exponent[7:4]),
      .saturation            (lane_saturation[1]),
      .busy                  ()
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_back
    assign lane_write_back[lane] = lane_write_enable[2*lane];
  end

  assign event_xform_sat = |lane_saturation;

  fkf_mask u_mask (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .block_start   (mask_block_start),
    .start         (mask_start),
    .frequency     (mask_frequency),
    .bin_exponent  (mask_bin_exponent),
    .base          (mask_base),
    .vel_lo        (cfg_vel_lo),
    .vel_hi        (cfg_vel_hi),
    .smooth_shift  (cfg_smooth_shift),
    .threshold     (cfg_threshold),
    .notch_enable  (cfg_notch_enable),
    .notch_f       (cfg_notch_f),
    .notch_k       (cfg_notch_k),
    .header_power  (header_power),
    .header_tag    (header_tag),
    .read_request  (mask_read_request),
    .read_addr     (mask_read_addr),
    .read_data     (mask_read_data),
    .write_enable  (mask_write_enable),
    .write_addr    (mask_write_addr),
    .write_data    (mask_write_data),
    .done          (mask_done),
    .first_halve   (mask_first_halve),
    .new_power     (new_power),
    .new_tag       (new_tag),
    .active        (notch_active)
  );

endmodule
