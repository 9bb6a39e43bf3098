// ============================================================================
// clu_bridge.sv : four-phase request handshake from hclk to clk
// ============================================================================

module clu_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,
  input  logic        core_available,
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [11:2] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_rdata,

  input  logic        clk,
  input  logic        bist_rst_n,
  input  logic        core_rst_n,
  input  logic        fabric_available,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [11:2] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_rsp_valid,
  input  logic        core_rsp_error,
  input  logic [31:0] core_rsp_rdata
);

  logic        request;
  logic        request_sync;
  logic        withdrawn_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        released_sync;
  logic        core_rsp_error_held;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic issue;

  assign issue = ~request & bus_request & core_available & ~acknowledge_sync;

  // A new request waits until the acknowledge of the previous one has
  // fallen, which also covers an acknowledge still open from before a
  // fabric reset.
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (acknowledge_sync | ~core_available) begin
      request <= 1'b0;
    end
  end

  // Held from the rise of request until the next request and never reset.
  // They reach clu_regs unregistered in clk and are taken there only on
  // core_req_valid, which follows the request synchronizer.
  always_ff @(posedge hclk) begin
    if (issue) begin
      core_req_write <= bus_write;
      core_req_addr  <= bus_addr;
      core_req_wdata <= bus_wdata;
    end
  end

  // A core in reset or in MBIST answers at once, whatever the handshake
  assign bus_done  = bus_request & (~core_available | (request & acknowledge_sync));
  assign bus_error = ~core_available | core_rsp_error_held;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // Each is cleared by a reset of the domain it is clocked in, so a reset
  // of the other domain reaches it only through its two stages. Both carry
  // the inverted handshake, so a cleared copy reads as a request or an
  // acknowledge still open and the side that left reset waits for the other
  // side's true level before it acts on the handshake. The acknowledge copy
  // is cleared by the hresetn pin, which is released synchronously to hclk
  // two cycles before fabric_rst_n, so it holds the true level when the
  // fabric side leaves reset.
  cell_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (bist_rst_n),
    .d     (~request),
    .q     (withdrawn_sync)
  );

  assign request_sync = ~withdrawn_sync;

  cell_sync2 u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (~acknowledge),
    .q     (released_sync)
  );

  assign acknowledge_sync = ~released_sync;

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_RELEASE,
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        abandoned;
  logic        present;

  assign present = request_sync & fabric_available;

  // After a core reset the side first waits for request low, because the
  // fabric answers a request that was open with ERROR. A request that the
  // fabric withdraws while the core works on it is completed here without
  // an acknowledge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state     <= CORE_RELEASE;
      core_req_valid <= 1'b0;
      acknowledge    <= 1'b0;
      abandoned      <= 1'b0;
    end else begin
      core_req_valid <= 1'b0;
      case (core_state)
        CORE_RELEASE: begin
          if (~request_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (present) begin
            core_state     <= CORE_WAIT;
            core_req_valid <= 1'b1;
          end
        end
        CORE_WAIT: begin
          abandoned <= abandoned | ~present;
          if (core_rsp_valid) begin
            if (abandoned | ~present) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state  <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (~request_sync) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state == CORE_WAIT) & core_rsp_valid) begin
      core_rsp_error_held <= core_rsp_error;
      bus_rdata           <= core_rsp_rdata;
    end
  end

endmodule
