// ============================================================================
// qev_cluster.sv : QEV cluster top with four lanes and strip units
// ============================================================================

module qev_cluster #(
  parameter logic [31:0] IDCODE = 32'h1051E001
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         col_valid,
  output logic         col_ready,
  input  logic [255:0] col_data,
  input  logic         col_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,

  input  logic         hclk,
  /* verilator lint_off SYNCASYNCNET */
  // hresetn clears its reset synchronizer and the fabric-side copies of the
  // core state and the bridge acknowledge asynchronously and the AHB-Lite
  // address-phase register synchronously, and holds hreadyout high
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only haddr[11:0] and htrans[1] are decoded, burst and protection are ignored
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic fabric_clk;
  logic test_mode;
  logic mbist_request;
  logic mbist_mode;
  logic bist_rst_n;
  logic core_rst_n;
  logic lane_rst_n;
  logic fabric_rst_n;
  logic core_available;
  logic fabric_available;

  clu_clocks u_clocks (
    .clk        (clk),
    .hclk       (hclk),
    .tck        (tck),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .fabric_clk (fabric_clk)
  );

  clu_resets u_resets (
    .clk              (core_clk),
    .hclk             (fabric_clk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .mbist_request    (mbist_request),
    .mbist_mode       (mbist_mode),
    .bist_rst_n       (bist_rst_n),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .core_available   (core_available),
    .fabric_available (fabric_available)
  );

  // ==========================================================================
  // AHB-Lite slave and bridge
  // ==========================================================================

  logic        bus_request;
  logic        bus_write;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        core_req_valid;
  logic        core_req_write;
  logic [11:2] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_rsp_valid;
  logic        core_rsp_error;
  logic [31:0] core_rsp_rdata;

  clu_ahb u_ahb (
    .hclk         (fabric_clk),
    .hresetn      (hresetn),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr[11:0]),
    .transfer     (htrans[1]),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .bus_request  (bus_request),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_done     (bus_done),
    .bus_error    (bus_error),
    .bus_rdata    (bus_rdata)
  );

  clu_bridge u_bridge (
    .hclk             (fabric_clk),
    .hresetn          (hresetn),
    .fabric_rst_n     (fabric_rst_n),
    .core_available   (core_available),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_error        (bus_error),
    .bus_rdata        (bus_rdata),
    .clk              (core_clk),
    .bist_rst_n       (bist_rst_n),
    .core_rst_n       (core_rst_n),
    .fabric_available (fabric_available),
    .core_req_valid   (core_req_valid),
    .core_req_write   (core_req_write),
    .core_req_addr    (core_req_addr),
    .core_req_wdata   (core_req_wdata),
    .core_rsp_valid   (core_rsp_valid),
    .core_rsp_error   (core_rsp_error),
    .core_rsp_rdata   (core_rsp_rdata)
  );

  // ==========================================================================
  // Registers and job control
  // ==========================================================================

  logic        job_start;
  logic        job_busy;
  logic [15:0] job_points;
  logic        result_sent;
  logic        job_done;
  logic [3:0]  mul_done;
  logic        const_write;
  logic        const_read;
  logic [5:0]  const_index;
  logic [2:0]  const_slice;
  logic [31:0] const_wdata;
  logic        const_rdata_valid;
  logic [31:0] const_rdata;

  clu_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .core_req_valid    (core_req_valid),
    .core_req_write    (core_req_write),
    .core_req_addr     (core_req_addr),
    .core_req_wdata    (core_req_wdata),
    .core_rsp_valid    (core_rsp_valid),
    .core_rsp_error    (core_rsp_error),
    .core_rsp_rdata    (core_rsp_rdata),
    .job_start         (job_start),
    .job_busy          (job_busy),
    .job_points        (job_points),
    .result_sent       (result_sent),
    .job_done          (job_done),
    .mul_done          (mul_done),
    .const_write       (const_write),
    .const_read        (const_read),
    .const_index       (const_index),
    .const_slice       (const_slice),
    .const_wdata       (const_wdata),
    .const_rdata_valid (const_rdata_valid),
    .const_rdata       (const_rdata)
  );

  // ==========================================================================
  // MBIST and TAP
  // ==========================================================================

  logic        mbist_run;
  logic        lane_bist_clear;
  logic        m64_ce;
  logic        m64_we;
  logic [5:0]  m64_addr;
  logic        m64_data;
  logic        m64_checker;
  logic        m64_cmp;
  logic        m256_ce;
  logic        m256_we;
  logic [7:0]  m256_addr;
  logic        m256_data;
  logic        m256_checker;
  logic        m256_cmp;
  logic        stage_lo_error;
  logic        stage_hi_error;
  logic        const_error;
  logic        collect_error;
  logic [15:0] lane_fail;
  logic        mbist_running;
  logic        mbist_done;
  logic [19:0] mbist_fail;

  clu_mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (bist_rst_n),
    .mbist_run       (mbist_run),
    .mbist_request   (mbist_request),
    .mbist_mode      (mbist_mode),
    .lane_bist_clear (lane_bist_clear),
    .m64_ce          (m64_ce),
    .m64_we          (m64_we),
    .m64_addr        (m64_addr),
    .m64_data        (m64_data),
    .m64_checker     (m64_checker),
    .m64_cmp         (m64_cmp),
    .m256_ce         (m256_ce),
    .m256_we         (m256_we),
    .m256_addr       (m256_addr),
    .m256_data       (m256_data),
    .m256_checker    (m256_checker),
    .m256_cmp        (m256_cmp),
    .stage_lo_error  (stage_lo_error),
    .stage_hi_error  (stage_hi_error),
    .const_error     (const_error),
    .collect_error   (collect_error),
    .lane_fail       (lane_fail),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  clu_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .mbist_run     (mbist_run),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  assign scan_out = 8'd0;

  // ==========================================================================
  // West strip: column input, staging, constants, dispatch
  // ==========================================================================

  logic         const_loaded;
  logic         stage_write;
  logic [7:0]   stage_write_addr;
  logic [255:0] stage_write_data;
  logic         stage_read;
  logic [7:0]   stage_read_addr;
  logic [255:0] stage_read_data;
  logic [7:0]   slot_full;
  logic [39:0]  slot_last_word;
  logic         slot_release;
  logic [2:0]   slot_release_index;
  logic         copy_read;
  logic [5:0]   copy_addr;
  logic [255:0] copy_data;
  logic [3:0]   credit_return;

  clu_colin u_colin (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (rst_n),
    .job_start          (job_start),
    .job_run            (job_busy & const_loaded),
    .job_points         (job_points),
    .col_valid          (col_valid),
    .col_ready          (col_ready),
    .col_data           (col_data),
    .col_last           (col_last),
    .stage_write        (stage_write),
    .stage_addr         (stage_write_addr),
    .stage_wdata        (stage_write_data),
    .slot_full          (slot_full),
    .slot_last_word     (slot_last_word),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index)
  );

  clu_stage u_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write         (stage_write),
    .write_addr    (stage_write_addr),
    .write_data    (stage_write_data),
    .read          (stage_read),
    .read_addr     (stage_read_addr),
    .read_data     (stage_read_data),
    .bist_en       (mbist_mode),
    .bist_ce       (m256_ce),
    .bist_we       (m256_we),
    .bist_addr     (m256_addr),
    .bist_data     (m256_data),
    .bist_checker  (m256_checker),
    .bist_cmp      (m256_cmp),
    .bist_error_lo (stage_lo_error),
    .bist_error_hi (stage_hi_error)
  );

  clu_const u_const (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .reg_write       (const_write),
    .reg_read        (const_read),
    .reg_index       (const_index),
    .reg_slice       (const_slice),
    .reg_wdata       (const_wdata),
    .reg_rdata_valid (const_rdata_valid),
    .reg_rdata       (const_rdata),
    .copy_read       (copy_read),
    .copy_addr       (copy_addr),
    .rdata           (copy_data),
    .bist_en         (mbist_mode),
    .bist_ce         (m64_ce),
    .bist_we         (m64_we),
    .bist_addr       (m64_addr),
    .bist_data       (m64_data),
    .bist_checker    (m64_checker),
    .bist_cmp        (m64_cmp),
    .bist_error      (const_error)
  );

  // Dispatch row buses, row 0 to the south lanes and row 1 to the north lanes
  logic         row_dsp_valid [2];
  logic [1:0]   row_dsp_lane  [2];
  logic [6:0]   row_dsp_index [2];
  logic [5:0]   row_dsp_point [2];
  logic         row_dsp_last  [2];
  logic [255:0] row_dsp_data  [2];

  clu_dispatch u_dispatch (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .job_start          (job_start),
    .job_points         (job_points),
    .const_loaded       (const_loaded),
    .const_read         (copy_read),
    .const_addr         (copy_addr),
    .const_rdata        (copy_data),
    .slot_full          (slot_full),
    .slot_last_word     (slot_last_word),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .stage_busy         (stage_write),
    .stage_read         (stage_read),
    .stage_addr         (stage_read_addr),
    .stage_rdata        (stage_read_data),
    .credit_return      (credit_return),
    .result_sent        (result_sent),
    .row0_valid         (row_dsp_valid[0]),
    .row0_lane          (row_dsp_lane[0]),
    .row0_index         (row_dsp_index[0]),
    .row0_point         (row_dsp_point[0]),
    .row0_last          (row_dsp_last[0]),
    .row0_data          (row_dsp_data[0]),
    .row1_valid         (row_dsp_valid[1]),
    .row1_lane          (row_dsp_lane[1]),
    .row1_index         (row_dsp_index[1]),
    .row1_point         (row_dsp_point[1]),
    .row1_last          (row_dsp_last[1]),
    .row1_data          (row_dsp_data[1])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The east lane of a row takes the west lane's dispatch copy and results
  /* verilator lint_off UNUSEDSIGNAL */
  // East dispatch copies and west result-input ready are unloaded
  logic         dsp_out_valid [4];
  logic [1:0]   dsp_out_lane  [4];
  logic [6:0]   dsp_out_index [4];
  logic [5:0]   dsp_out_point [4];
  logic         dsp_out_last  [4];
  logic [255:0] dsp_out_data  [4];
  logic         res_out_valid [4];
  logic         res_out_ready [4];
  logic [1:0]   res_out_lane  [4];
  logic [5:0]   res_out_point [4];
  logic [255:0] res_out_data  [4];
  logic         west_res_in_ready [2];
  logic [7:0]   lane_scan_out [4];
  /* verilator lint_on UNUSEDSIGNAL */

  // South-west lane, row 0 west
  qev_lane u_lane0 (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .lane_id       (2'd0),
    .dsp_in_valid  (row_dsp_valid[0]),
    .dsp_in_lane   (row_dsp_lane[0]),
    .dsp_in_index  (row_dsp_index[0]),
    .dsp_in_point  (row_dsp_point[0]),
    .dsp_in_last   (row_dsp_last[0]),
    .dsp_in_data   (row_dsp_data[0]),
    .dsp_out_valid (dsp_out_valid[0]),
    .dsp_out_lane  (dsp_out_lane[0]),
    .dsp_out_index (dsp_out_index[0]),
    .dsp_out_point (dsp_out_point[0]),
    .dsp_out_last  (dsp_out_last[0]),
    .dsp_out_data  (dsp_out_data[0]),
    .res_in_valid  (1'b0),
    .res_in_ready  (west_res_in_ready[0]),
    .res_in_lane   (2'd0),
    .res_in_point  (6'd0),
    .res_in_data   (256'd0),
    .res_out_valid (res_out_valid[0]),
    .res_out_ready (res_out_ready[0]),
    .res_out_lane  (res_out_lane[0]),
    .res_out_point (res_out_point[0]),
    .res_out_data  (res_out_data[0]),
    .mul_done      (mul_done[0]),
    .bist_en       (mbist_mode),
    .bist_clear    (lane_bist_clear),
    .bist_ce       (m64_ce),
    .bist_we       (m64_we),
    .bist_addr     (m64_addr),
    .bist_data     (m64_data),
    .bist_checker  (m64_checker),
    .bist_cmp      (m64_cmp),
    .bist_fail     (lane_fail[3:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (lane_scan_out[0])
  );

  // South-east lane, row 0 east
  qev_lane u_lane1 (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .lane_id       (2'd1),
    .dsp_in_valid  (dsp_out_valid[0]),
    .dsp_in_lane   (dsp_out_lane[0]),
    .dsp_in_index  (dsp_out_index[0]),
    .dsp_in_point  (dsp_out_point[0]),
    .dsp_in_last   (dsp_out_last[0]),
    .dsp_in_data   (dsp_out_data[0]),
    .dsp_out_valid (dsp_out_valid[1]),
    .dsp_out_lane  (dsp_out_lane[1]),
    .dsp_out_index (dsp_out_index[1]),
    .dsp_out_point (dsp_out_point[1]),
    .dsp_out_last  (dsp_out_last[1]),
    .dsp_out_data  (dsp_out_data[1]),
    .res_in_valid  (res_out_valid[0]),
    .res_in_ready  (res_out_ready[0]),
    .res_in_lane   (res_out_lane[0]),
    .res_in_point  (res_out_point[0]),
    .res_in_data   (res_out_data[0]),
    .res_out_valid (res_out_valid[1]),
    .res_out_ready (res_out_ready[1]),
    .res_out_lane  (res_out_lane[1]),
    .res_out_point (res_out_point[1]),
    .res_out_data  (res_out_data[1]),
    .mul_done      (mul_done[1]),
    .bist_en       (mbist_mode),
    .bist_clear    (lane_bist_clear),
    .bist_ce       (m64_ce),
    .bist_we       (m64_we),
    .bist_addr     (m64_addr),
    .bist_data     (m64_data),
    .bist_checker  (m64_checker),
    .bist_cmp      (m64_cmp),
    .bist_fail     (lane_fail[7:4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (lane_scan_out[1])
  );

  // North-west lane, row 1 west
  qev_lane u_lane2 (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .lane_id       (2'd2),
    .dsp_in_valid  (row_dsp_valid[1]),
    .dsp_in_lane   (row_dsp_lane[1]),
    .dsp_in_index  (row_dsp_index[1]),
    .dsp_in_point  (row_dsp_point[1]),
    .dsp_in_last   (row_dsp_last[1]),
    .dsp_in_data   (row_dsp_data[1]),
    .dsp_out_valid (dsp_out_valid[2]),
    .dsp_out_lane  (dsp_out_lane[2]),
    .dsp_out_index (dsp_out_index[2]),
    .dsp_out_point (dsp_out_point[2]),
    .dsp_out_last  (dsp_out_last[2]),
    .dsp_out_data  (dsp_out_data[2]),
    .res_in_valid  (1'b0),
    .res_in_ready  (west_res_in_ready[1]),
    .res_in_lane   (2'd0),
    .res_in_point  (6'd0),
    .res_in_data   (256'd0),
    .res_out_valid (res_out_valid[2]),
    .res_out_ready (res_out_ready[2]),
    .res_out_lane  (res_out_lane[2]),
    .res_out_point (res_out_point[2]),
    .res_out_data  (res_out_data[2]),
    .mul_done      (mul_done[2]),
    .bist_en       (mbist_mode),
    .bist_clear    (lane_bist_clear),
    .bist_ce       (m64_ce),
    .bist_we       (m64_we),
    .bist_addr     (m64_addr),
    .bist_data     (m64_data),
    .bist_checker  (m64_checker),
    .bist_cmp      (m64_cmp),
    .bist_fail     (lane_fail[11:8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (lane_scan_out[2])
  );

  // North-east lane, row 1 east
  qev_lane u_lane3 (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .lane_id       (2'd3),
    .dsp_in_valid  (dsp_out_valid[2]),
    .dsp_in_lane   (dsp_out_lane[2]),
    .dsp_in_index  (dsp_out_index[2]),
    .dsp_in_point  (dsp_out_point[2]),
    .dsp_in_last   (dsp_out_last[2]),
    .dsp_in_data   (dsp_out_data[2]),
    .dsp_out_valid (dsp_out_valid[3]),
    .dsp_out_lane  (dsp_out_lane[3]),
    .dsp_out_index (dsp_out_index[3]),
    .dsp_out_point (dsp_out_point[3]),
    .dsp_out_last  (dsp_out_last[3]),
    .dsp_out_data  (dsp_out_data[3]),
    .res_in_valid  (res_out_valid[2]),
    .res_in_ready  (res_out_ready[2]),
    .res_in_lane   (res_out_lane[2]),
    .res_in_point  (res_out_point[2]),
    .res_in_data   (res_out_data[2]),
    .res_out_valid (res_out_valid[3]),
    .res_out_ready (res_out_ready[3]),
    .res_out_lane  (res_out_lane[3]),
    .res_out_point (res_out_point[3]),
    .res_out_data  (res_out_data[3]),
    .mul_done      (mul_done[3]),
    .bist_en       (mbist_mode),
    .bist_clear    (lane_bist_clear),
    .bist_ce       (m64_ce),
    .bist_we       (m64_we),
    .bist_addr     (m64_addr),
    .bist_data     (m64_data),
    .bist_checker  (m64_checker),
    .bist_cmp      (m64_cmp),
    .bist_fail     (lane_fail[15:12]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (lane_scan_out[3])
  );

  // ==========================================================================
  // East strip: collector
  // ==========================================================================

  clu_collect u_collect (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .job_start     (job_start),
    .job_points    (job_points),
    .row0_valid    (res_out_valid[1]),
    .row0_ready    (res_out_ready[1]),
    .row0_lane     (res_out_lane[1]),
    .row0_point    (res_out_point[1]),
    .row0_data     (res_out_data[1]),
    .row1_valid    (res_out_valid[3]),
    .row1_ready    (res_out_ready[3]),
    .row1_lane     (res_out_lane[3]),
    .row1_point    (res_out_point[3]),
    .row1_data     (res_out_data[3]),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .credit_return (credit_return),
    .result_sent   (result_sent),
    .job_done      (job_done),
    .bist_en       (mbist_mode),
    .bist_ce       (m64_ce),
    .bist_we       (m64_we),
    .bist_addr     (m64_addr),
    .bist_data     (m64_data),
    .bist_checker  (m64_checker),
    .bist_cmp      (m64_cmp),
    .bist_error    (collect_error)
  );

endmodule
