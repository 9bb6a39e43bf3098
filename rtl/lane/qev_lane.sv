// ============================================================================
// qev_lane.sv : quotient evaluation lane, hardened block
// ============================================================================

module qev_lane #(
  parameter int WORD_BITS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,

  input  logic         dsp_in_valid,
  input  logic [1:0]   dsp_in_lane,
  input  logic [6:0]   dsp_in_index,
  input  logic [5:0]   dsp_in_point,
  input  logic         dsp_in_last,
  input  logic [255:0] dsp_in_data,
  output logic         dsp_out_valid,
  output logic [1:0]   dsp_out_lane,
  output logic [6:0]   dsp_out_index,
  output logic [5:0]   dsp_out_point,
  output logic         dsp_out_last,
  output logic [255:0] dsp_out_data,

  input  logic         res_in_valid,
  output logic         res_in_ready,
  input  logic [1:0]   res_in_lane,
  input  logic [5:0]   res_in_point,
  input  logic [255:0] res_in_data,
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [1:0]   res_out_lane,
  output logic [5:0]   res_out_point,
  output logic [255:0] res_out_data,

  output logic         mul_done,

  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_checker,
  input  logic         bist_cmp,
  output logic [3:0]   bist_fail,

  input  logic         scan_en,
  // Read only by the scan chains that are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int READ_LATENCY = 3;

  // --------------------------------------------------------------------------
  // MBIST collar and functional reset
  // --------------------------------------------------------------------------

  logic       bist_mode;
  logic       ram_ce;
  logic       ram_we;
  logic [5:0] ram_addr;
  logic       ram_data;
  logic       ram_checker;
  logic       ram_cmp;
  logic [3:0] ram_error;
  logic       func_rst_n;

  lane_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .mode         (bist_mode),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_data     (ram_data),
    .ram_checker  (ram_checker),
    .ram_cmp      (ram_cmp),
    .ram_error    (ram_error),
    .bist_fail    (bist_fail)
  );

  // MBIST mode holds the functional units in reset; the collar, its flags
  // and the SRAM wrappers stay on the lane reset
  assign func_rst_n = rst_n && !bist_mode;

  // --------------------------------------------------------------------------
  // Dispatch and result link
  // --------------------------------------------------------------------------

  logic         wr_valid;
  logic [6:0]   wr_index;
  logic [5:0]   wr_point;
  logic         wr_last;
  logic [255:0] wr_data;
  logic         own_valid;
  logic         own_ready;
  logic [5:0]   own_point;
  logic [255:0] quotient;

  lane_link u_link (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .lane_id       (lane_id),
    .dsp_in_valid  (dsp_in_valid),
    .dsp_in_lane   (dsp_in_lane),
    .dsp_in_index  (dsp_in_index),
    .dsp_in_point  (dsp_in_point),
    .dsp_in_last   (dsp_in_last),
    .dsp_in_data   (dsp_in_data),
    .dsp_out_valid (dsp_out_valid),
    .dsp_out_lane  (dsp_out_lane),
    .dsp_out_index (dsp_out_index),
    .dsp_out_point (dsp_out_point),
    .dsp_out_last  (dsp_out_last),
    .dsp_out_data  (dsp_out_data),
    .wr_valid      (wr_valid),
    .wr_index      (wr_index),
    .wr_point      (wr_point),
    .wr_last       (wr_last),
    .wr_data       (wr_data),
    .res_in_valid  (res_in_valid),
    .res_in_ready  (res_in_ready),
    .res_in_lane   (res_in_lane),
    .res_in_point  (res_in_point),
    .res_in_data   (res_in_data),
    .own_valid     (own_valid),
    .own_ready     (own_ready),
    .own_point     (own_point),
    .own_data      (quotient),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_lane  (res_out_lane),
    .res_out_point (res_out_point),
    .res_out_data  (res_out_data)
  );

  // --------------------------------------------------------------------------
  // Column buffer
  // --------------------------------------------------------------------------

  logic [1:0]   bank_full;
  logic [5:0]   bank0_point;
  logic [5:0]   bank1_point;
  logic         bank_release;
  logic         seq_bank;
  logic         value_read;
  logic         value_write;
  logic [5:0]   value_addr;
  logic [255:0] value_wdata;
  logic [255:0] value_rdata;
  logic         const_read;
  logic [5:0]   const_addr;
  logic [255:0] const_rdata;

  lane_colbuf #(
    .READ_LATENCY (READ_LATENCY)
  ) u_colbuf (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_point     (wr_point),
    .wr_last      (wr_last),
    .wr_data      (wr_data),
    .bank_full    (bank_full),
    .bank0_point  (bank0_point),
    .bank1_point  (bank1_point),
    .bank_release (bank_release),
    .seq_bank     (seq_bank),
    .value_read   (value_read),
    .value_write  (value_write),
    .value_addr   (value_addr),
    .value_wdata  (value_wdata),
    .value_rdata  (value_rdata),
    .const_read   (const_read),
    .const_addr   (const_addr),
    .const_rdata  (const_rdata),
    .bist_mode    (bist_mode),
    .bist_ce      (ram_ce),
    .bist_we      (ram_we),
    .bist_addr    (ram_addr),
    .bist_data    (ram_data),
    .bist_checker (ram_checker),
    .bist_cmp     (ram_cmp),
    .bist_error   (ram_error)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [2:0]   read0_addr;
  logic [255:0] read0_data;
  logic [2:0]   read1_addr;
  logic [255:0] read1_data;
  logic         mul_we;
  logic [2:0]   mul_addr;
  logic         add_we;
  logic [2:0]   add_addr;
  logic         mul_load;
  logic [255:0] mul_a;
  logic [255:0] mul_b;
  logic         mul_load_ready;
  logic         product_done;
  logic [255:0] product;
  logic         add_valid;
  logic         add_sub;
  logic         add_b_one;
  logic [255:0] add_a;
  logic [255:0] add_b;
  logic         add_out_valid;
  logic [255:0] sum;

  lane_seq #(
    .READ_LATENCY (READ_LATENCY),
    .WORD_BITS    (WORD_BITS)
  ) u_seq (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .scan_en        (scan_en),
    .bank_full      (bank_full),
    .bank0_point    (bank0_point),
    .bank1_point    (bank1_point),
    .bank_release   (bank_release),
    .seq_bank       (seq_bank),
    .value_read     (value_read),
    .value_write    (value_write),
    .value_addr     (value_addr),
    .value_wdata    (value_wdata),
    .value_rdata    (value_rdata),
    .const_read     (const_read),
    .const_addr     (const_addr),
    .const_rdata    (const_rdata),
    .read0_addr     (read0_addr),
    .read0_data     (read0_data),
    .read1_addr     (read1_addr),
    .read1_data     (read1_data),
    .mul_we         (mul_we),
    .mul_addr       (mul_addr),
    .add_we         (add_we),
    .add_addr       (add_addr),
    .mul_load       (mul_load),
    .mul_a          (mul_a),
    .mul_b          (mul_b),
    .mul_load_ready (mul_load_ready),
    .mul_done       (product_done),
    .add_valid      (add_valid),
    .add_sub        (add_sub),
    .add_b_one      (add_b_one),
    .add_a          (add_a),
    .add_b          (add_b),
    .add_out_valid  (add_out_valid),
    .own_valid      (own_valid),
    .own_point      (own_point),
    .own_ready      (own_ready)
  );

  // --------------------------------------------------------------------------
  // Register file and arithmetic
  // --------------------------------------------------------------------------

  lane_regfile u_regfile (
    .clk        (clk),
    .scan_en    (scan_en),
    .read0_addr (read0_addr),
    .read0_data (read0_data),
    .read1_addr (read1_addr),
    .read1_data (read1_data),
    .mul_we     (mul_we),
    .mul_addr   (mul_addr),
    .mul_data   (product),
    .add_we     (add_we),
    .add_addr   (add_addr),
    .add_data   (sum),
    .quotient   (quotient)
  );

  lane_mont #(
    .WORD_BITS (WORD_BITS)
  ) u_mont (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .load       (mul_load),
    .a          (mul_a),
    .b          (mul_b),
    .load_ready (mul_load_ready),
    .done       (product_done),
    .result     (product)
  );

  lane_modadd u_modadd (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .valid     (add_valid),
    .sub       (add_sub),
    .b_one     (add_b_one),
    .a         (add_a),
    .b         (add_b),
    .out_valid (add_out_valid),
    .sum       (sum)
  );

  // --------------------------------------------------------------------------
  // Product strobe port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!func_rst_n)
      mul_done <= 1'b0;
    else
      mul_done <= product_done;
  end

  assign scan_out = '0;

endmodule
