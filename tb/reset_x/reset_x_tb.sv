// ============================================================================
// reset_x_tb.sv : four-state check of the control outputs after reset
// ============================================================================

module reset_x_tb;

  localparam real CLK_PERIOD_NS  = 1.176;
  localparam real HCLK_PERIOD_NS = 2.000;
  localparam real TCK_PERIOD_NS  = 20.000;
  localparam real RESET_NS       = 60.0;
  localparam real WATCH_NS       = 400.0;

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         col_valid = 1'b0;
  wire          col_ready;
  logic [255:0] col_data  = '0;
  logic         col_last  = 1'b0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [255:0] res_data;
  wire          res_last;
  logic         hclk      = 1'b0;
  logic         hresetn   = 1'b0;
  logic         hsel      = 1'b0;
  logic [31:0]  haddr     = '0;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'd2;
  logic [2:0]   hburst    = 3'd0;
  logic [3:0]   hprot     = 4'd3;
  logic [31:0]  hwdata    = '0;
  logic         hready    = 1'b1;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic         tck       = 1'b0;
  logic         trst_n    = 1'b0;
  logic         tms       = 1'b1;
  logic         tdi       = 1'b0;
  wire          tdo;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  wire  [7:0]   scan_out;

  qev_cluster dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .col_valid (col_valid),
    .col_ready (col_ready),
    .col_data  (col_data),
    .col_last  (col_last),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  initial begin
    #0.317;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #0.713;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.141;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Control outputs
  int unknown_count = 0;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown_count < 20)
        $display("%0.3f ns  %s is %b after reset", $realtime, name, value);
      unknown_count++;
    end
  endtask

  task automatic check_outputs();
    check_known("col_ready", col_ready);
    check_known("res_valid", res_valid);
    check_known("res_last", res_last);
    check_known("hreadyout", hreadyout);
    check_known("hresp", hresp);
    check_known("tdo", tdo);
  endtask

  // All three resets together with the clocks running, tms high while trst_n rises
  initial begin
    #(RESET_NS);
    trst_n = 1'b1;
    #0.9;
    hresetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
  end

  // The reset pins drive the handshake outputs before any clock edge
  initial begin
    #0.1;
    if (hreadyout !== 1'b1 || col_ready !== 1'b0 || res_valid !== 1'b0) begin
      $display("%0.3f ns  before the first clock edge hreadyout is %b, col_ready %b, res_valid %b",
               $realtime, hreadyout, col_ready, res_valid);
      unknown_count++;
    end
  end

  // Judged from the release of the last reset on, at every clock edge
  initial begin
    wait (rst_n && hresetn && trst_n);
    fork
      forever @(posedge clk) #0.1 check_outputs();
      forever @(posedge hclk) #0.1 check_outputs();
      forever @(negedge tck) #0.1 check_outputs();
      #(WATCH_NS);
    join_any
    if (unknown_count == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL: %0d unknown control output samples", unknown_count);
    $finish;
  end

endmodule
