// ============================================================================
// clu_mbist.sv : March C- controller for the 20 macros
// ============================================================================

module clu_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_run,

  output logic        mbist_request,
  output logic        mbist_mode,
  output logic        lane_bist_clear,

  output logic        m64_ce,
  output logic        m64_we,
  output logic [5:0]  m64_addr,
  output logic        m64_data,
  output logic        m64_checker,
  output logic        m64_cmp,

  output logic        m256_ce,
  output logic        m256_we,
  output logic [7:0]  m256_addr,
  output logic        m256_data,
  output logic        m256_checker,
  output logic        m256_cmp,

  input  logic        stage_lo_error,
  input  logic        stage_hi_error,
  input  logic        const_error,
  input  logic        collect_error,
  input  logic [15:0] lane_fail,

  output logic        mbist_running,
  output logic        mbist_done,
  output logic [19:0] mbist_fail
);

  // Cycles from the last command to stable flags: two command stages here,
  // two in a lane collar, the wrapper's four and the collar's flag, with
  // margin for the long routes.
  localparam int DRAIN_CYCLES = 24;

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic run_sync;
  logic start;

  // Cleared by the core clock's own reset, so trst_n stops a run only
  // through the two stages, after it has cleared MBIST_RUN
  cell_sync2 u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_run),
    .q     (run_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_mode <= 1'b0;
    end else begin
      mbist_mode <= run_sync;
    end
  end

  assign start         = run_sync & ~mbist_mode;
  assign mbist_request = run_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_bist_clear <= 1'b0;
    end else begin
      lane_bist_clear <= start;
    end
  end

  // ==========================================================================
  // Address streams
  // ==========================================================================

  logic [1:0] stream_active;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    localparam int                 ADDR_BITS = (s == 0) ? 6 : 8;
    localparam logic [ADDR_BITS-1:0] LAST    = '1;

    logic                 active;
    logic                 background;
    logic [2:0]           element;
    logic [ADDR_BITS-1:0] address;
    logic                 second;

    logic                 paired;
    logic                 descending;
    logic                 at_end;
    logic                 op_write;
    logic                 op_value;

    // March C- elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
    // down(r1,w0) up(r0)
    assign paired     = (element != 3'd0) & (element != 3'd5);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign at_end     = descending ? (address == '0) : (address == LAST);
    assign op_write   = (element == 3'd0) | second;
    assign op_value   = second ? element[0] : ((element == 3'd2) | (element == 3'd4));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
      end else if (~run_sync) begin
        active <= 1'b0;
      end else if (active & ~(paired & ~second) & at_end & (element == 3'd5) & background) begin
        active <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        background <= 1'b0;
        element    <= 3'd0;
        address    <= '0;
        second     <= 1'b0;
      end else if (active) begin
        if (paired & ~second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!at_end) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element == 3'd5) begin
            background <= 1'b1;
            element    <= 3'd0;
            address    <= '0;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? LAST : '0;
          end
        end
      end
    end

    // Command registers, two stages on the way to the far wrappers
    logic                 cmd_ce;
    logic                 cmd_we;
    logic                 cmd_cmp;
    logic                 cmd_data;
    logic                 cmd_checker;
    logic [ADDR_BITS-1:0] cmd_addr;
    logic                 out_ce;
    logic                 out_we;
    logic                 out_cmp;
    logic                 out_data;
    logic                 out_checker;
    logic [ADDR_BITS-1:0] out_addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_ce  <= 1'b0;
        cmd_we  <= 1'b0;
        cmd_cmp <= 1'b0;
        out_ce  <= 1'b0;
        out_we  <= 1'b0;
        out_cmp <= 1'b0;
      end else begin
        cmd_ce  <= active;
        cmd_we  <= active & op_write;
        cmd_cmp <= active & ~op_write;
        out_ce  <= cmd_ce;
        out_we  <= cmd_we;
        out_cmp <= cmd_cmp;
      end
    end

    always_ff @(posedge clk) begin
      cmd_data    <= op_value;
      cmd_checker <= background;
      cmd_addr    <= address;
      out_data    <= cmd_data;
      out_checker <= cmd_checker;
      out_addr    <= cmd_addr;
    end

    assign stream_active[s] = active;
  end

  assign m64_ce       = g_stream[0].out_ce;
  assign m64_we       = g_stream[0].out_we;
  assign m64_addr     = g_stream[0].out_addr;
  assign m64_data     = g_stream[0].out_data;
  assign m64_checker  = g_stream[0].out_checker;
  assign m64_cmp      = g_stream[0].out_cmp;

  assign m256_ce      = g_stream[1].out_ce;
  assign m256_we      = g_stream[1].out_we;
  assign m256_addr    = g_stream[1].out_addr;
  assign m256_data    = g_stream[1].out_data;
  assign m256_checker = g_stream[1].out_checker;
  assign m256_cmp     = g_stream[1].out_cmp;

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic [4:0] drain;
  logic       finish;

  assign finish = mbist_running & (stream_active == 2'b00) & (drain == 5'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_running <= 1'b0;
      mbist_done    <= 1'b0;
      drain         <= 5'd0;
    end else if (~run_sync) begin
      mbist_running <= 1'b0;
      mbist_done    <= 1'b0;
      drain         <= 5'd0;
    end else if (start) begin
      mbist_running <= 1'b1;
      mbist_done    <= 1'b0;
      drain         <= 5'd0;
    end else if (finish) begin
      mbist_running <= 1'b0;
      mbist_done    <= 1'b1;
    end else if (mbist_running & (stream_active == 2'b00)) begin
      drain <= drain + 5'd1;
    end
  end

  // ==========================================================================
  // Fail flags
  // ==========================================================================

  logic [3:0] top_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_error <= 4'd0;
    end else begin
      top_error <= {collect_error, const_error, stage_hi_error, stage_lo_error};
    end
  end

  // Lane flags are sticky in the collars and taken once they have settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= 20'd0;
    end else if (start) begin
      mbist_fail <= 20'd0;
    end else begin
      mbist_fail[19:16] <= mbist_fail[19:16] | top_error;
      if (finish) begin
        mbist_fail[15:0] <= lane_fail;
      end
    end
  end

endmodule
