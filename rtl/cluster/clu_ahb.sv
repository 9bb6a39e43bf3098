// ============================================================================
// clu_ahb.sv : AHB-Lite slave on the fabric clock
// ============================================================================

module clu_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        transfer,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        bus_request,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic accept;
  logic phase_valid;
  logic phase_write;
  logic phase_legal;

  // transfer is htrans[1], high for NONSEQ and SEQ
  assign accept = hsel & hready & transfer;

  // Cleared by the reset pin itself and not by fabric_rst_n, so a transfer
  // in the first cycle after hresetn rises is held while the rest of the
  // slave is still in reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else if (hready) begin
      phase_valid <= accept;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_write <= hwrite;
      bus_addr    <= haddr[11:2];
      phase_legal <= (hsize == 3'd2) & (haddr[1:0] == 2'd0);
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  logic waiting;
  logic error_first;
  logic complete;
  logic start;

  assign start = phase_valid & ~waiting & ~error_first & ~complete;

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      waiting     <= 1'b0;
      error_first <= 1'b0;
      complete    <= 1'b0;
      hresp       <= 1'b0;
    end else begin
      waiting     <= 1'b0;
      error_first <= 1'b0;
      complete    <= 1'b0;
      if (start & ~phase_legal) begin
        error_first <= 1'b1;
        hresp       <= 1'b1;
      end else if ((start | waiting) & bus_done) begin
        error_first <= bus_error;
        complete    <= ~bus_error;
        hresp       <= bus_error;
      end else if (start | waiting) begin
        waiting     <= 1'b1;
      end else if (error_first) begin
        complete    <= 1'b1;
      end else begin
        hresp       <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if ((start | waiting) & bus_done & ~bus_error) begin
      hrdata <= bus_rdata;
    end
  end

  // The reset pin itself drives hreadyout high, from the assertion of
  // hresetn on and before any hclk edge, as AHB-Lite asks of a slave in
  // reset. The registers behind it clear only on the edges that follow.
  assign hreadyout = ~phase_valid | complete | ~hresetn;

  // ==========================================================================
  // Bridge request
  // ==========================================================================

  assign bus_request = (start & phase_legal) | waiting;
  assign bus_write   = phase_write;
  assign bus_wdata   = hwdata;

endmodule
