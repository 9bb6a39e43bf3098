// ============================================================================
// lane_seq.sv : fixed-schedule sequencer of the lane
// ============================================================================

module lane_seq #(
  parameter int READ_LATENCY = 3,
  parameter int WORD_BITS    = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   bank_full,
  input  logic [5:0]   bank0_point,
  input  logic [5:0]   bank1_point,
  output logic         bank_release,

  output logic         seq_bank,
  output logic         value_read,
  output logic         value_write,
  output logic [5:0]   value_addr,
  output logic [255:0] value_wdata,
  input  logic [255:0] value_rdata,
  output logic         const_read,
  output logic [5:0]   const_addr,
  input  logic [255:0] const_rdata,

  output logic [2:0]   read0_addr,
  input  logic [255:0] read0_data,
  output logic [2:0]   read1_addr,
  input  logic [255:0] read1_data,
  output logic         mul_we,
  output logic [2:0]   mul_addr,
  output logic         add_we,
  output logic [2:0]   add_addr,

  output logic         mul_load,
  output logic [255:0] mul_a,
  output logic [255:0] mul_b,
  input  logic         mul_load_ready,
  input  logic         mul_done,

  output logic         add_valid,
  output logic         add_sub,
  output logic         add_b_one,
  output logic [255:0] add_a,
  output logic [255:0] add_b,
  input  logic         add_out_valid,

  output logic         own_valid,
  output logic [5:0]   own_point,
  input  logic         own_ready
);

  // --------------------------------------------------------------------------
  // Schedule shape (model/schedule.py)
  // --------------------------------------------------------------------------

  localparam int SLOTS       = 26;
  localparam int STEPS       = 8;

  // A step is one eighth of the product slot, 2s^2 + 2s cycles with s words
  // of WORD_BITS bits: 18 cycles at WORD_BITS = 32, 68 at WORD_BITS = 16
  localparam int WORDS       = 256 / WORD_BITS;
  localparam int SLOT_CYCLES = 2 * WORDS * WORDS + 2 * WORDS;
  localparam int STEP_CYCLES = SLOT_CYCLES / STEPS;
  localparam int WAIT_BITS   = $clog2(STEP_CYCLES);

  localparam logic [1:0] KIND_PRODUCT = 2'd1;
  localparam logic [1:0] KIND_ADDER   = 2'd2;
  localparam logic [1:0] KIND_SPILL   = 2'd3;

  localparam logic [1:0] ALU_SUB      = 2'd1;
  localparam logic [1:0] ALU_SUB_ONE  = 2'd2;

  localparam logic [1:0] B_REG        = 2'd0;
  localparam logic [1:0] B_CONST      = 2'd1;
  localparam logic [1:0] B_FOLD       = 2'd2;
  localparam logic [1:0] B_NONE       = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic       tail;
    logic [1:0] alu;
    logic       a_mem;
    logic [2:0] a_reg;
    logic [5:0] a_addr;
    logic [1:0] b_sel;
    logic [2:0] b_reg;
    logic [5:0] b_addr;
    logic [2:0] dest;
    logic       wait_emit;
    logic       emit;
    logic       release_bank;
  } micro_op_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [1:0] alu;
    logic       a_mem;
    logic [2:0] a_reg;
    logic [5:0] a_addr;
    logic [1:0] b_sel;
    logic [2:0] b_reg;
    logic [2:0] dest;
    logic       emit;
  } issue_t;

  // --------------------------------------------------------------------------
  // Position counters
  // --------------------------------------------------------------------------

  logic       running;
  logic       head_enable;
  logic       tail_enable;
  logic       next_bank;
  logic [4:0] slot;
  logic [2:0] step;
  logic [WAIT_BITS-1:0] wait_count;

  logic       request_cycle;
  logic       step_end;
  logic       period_end;
  logic       drain_end;
  logic       next_full;
  logic       advance;
  logic       stall;

  micro_op_t  op;
  logic       op_enable;
  logic       request;

  lane_sched_rom u_rom (
    .index ({slot, step}),
    .word  (op)
  );

  assign request_cycle = running && wait_count == '0;
  assign op_enable     = op.kind != '0 && (op.tail ? tail_enable : head_enable);
  assign stall         = request_cycle && op_enable && op.wait_emit && own_valid;
  assign request       = request_cycle && op_enable && !stall;
  assign advance       = running && !stall;

  assign step_end      = wait_count == WAIT_BITS'(STEP_CYCLES - 1);
  assign period_end    = step_end && step == 3'(STEPS - 1) && slot == 5'(SLOTS - 1);
  // The quotient add is the last micro-op of a tail, so a drain pass ends there
  assign drain_end     = request && !head_enable && op.emit;
  assign next_full     = bank_full[next_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot       <= '0;
      step       <= '0;
      wait_count <= '0;
    end else if (drain_end) begin
      slot       <= '0;
      step       <= '0;
      wait_count <= '0;
    end else if (advance) begin
      if (step_end) begin
        wait_count <= '0;
        step       <= step + 1'b1;
        if (step == 3'(STEPS - 1))
          slot <= period_end ? '0 : slot + 1'b1;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Period start: next point, drain pass or idle
  // --------------------------------------------------------------------------

  // Every period that reaches its end ran a head, since a drain pass stops
  // at its quotient add, so the ending head becomes the next tail

  logic       start_head;
  logic       start_drain;
  logic [5:0] current_point;
  logic [5:0] tail_point;
  logic [5:0] fold_base;
  logic [5:0] next_point;

  assign start_head  = next_full && (!running || (advance && period_end));
  assign start_drain = !next_full && advance && period_end;
  assign next_point  = next_bank ? bank1_point : bank0_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      head_enable <= 1'b0;
      tail_enable <= 1'b0;
      next_bank   <= 1'b0;
      seq_bank    <= 1'b0;
    end else if (start_head) begin
      running     <= 1'b1;
      head_enable <= 1'b1;
      tail_enable <= running;
      next_bank   <= !next_bank;
      seq_bank    <= next_bank;
    end else if (start_drain) begin
      head_enable <= 1'b0;
      tail_enable <= 1'b1;
    end else if (drain_end) begin
      running     <= 1'b0;
      tail_enable <= 1'b0;
    end
  end

  // Residue j of the point selects fold constants 4 + 5j to 4 + 5j + 4
  always_ff @(posedge clk) begin
    if (start_head || start_drain)
      tail_point <= current_point;
    if (start_head) begin
      current_point <= next_point;
      fold_base     <= 6'd4 + {1'b0, next_point[2:0], 2'b00} + {3'b000, next_point[2:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Macro requests
  // --------------------------------------------------------------------------

  issue_t [READ_LATENCY-1:0] stage;
  issue_t                    issue;

  assign issue = stage[READ_LATENCY-1];

  assign value_read   = request && op.a_mem;
  assign value_write  = issue.valid && issue.kind == KIND_SPILL;
  assign value_addr   = value_write ? issue.a_addr : op.a_addr;
  assign value_wdata  = read0_data;
  assign const_read   = request && (op.b_sel == B_CONST || op.b_sel == B_FOLD);
  assign const_addr   = op.b_sel == B_FOLD ? fold_base + op.b_addr : op.b_addr;
  assign bank_release = request && op.release_bank;

  issue_t requested;

  always_comb begin
    requested.valid  = request;
    requested.kind   = op.kind;
    requested.alu    = op.alu;
    requested.a_mem  = op.a_mem;
    requested.a_reg  = op.a_reg;
    requested.a_addr = op.a_addr;
    requested.b_sel  = op.b_sel;
    requested.b_reg  = op.b_reg;
    requested.dest   = op.dest;
    requested.emit   = op.emit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[READ_LATENCY-2:0], requested};
  end

  // --------------------------------------------------------------------------
  // Issue: operands and multiplier load
  // --------------------------------------------------------------------------

  logic [255:0] operand_a;
  logic [255:0] operand_b;

  assign read0_addr = issue.a_reg;
  assign read1_addr = issue.b_reg;
  assign operand_a  = issue.a_mem ? value_rdata : read0_data;
  assign operand_b  = issue.b_sel == B_REG ? read1_data : const_rdata;

  assign mul_load = issue.valid && issue.kind == KIND_PRODUCT;
  assign mul_a    = operand_a;
  assign mul_b    = operand_b;

  // Product destinations wait here in load order until each done strobe.
  // Loads are at least one slot apart, so at most one product is still
  // running when the next is loaded.
  logic [2:0] mul_dest [2];
  logic [1:0] mul_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_count <= '0;
    end else if (mul_load && !mul_done) begin
      mul_count <= mul_count + 1'b1;
    end else if (mul_done && !mul_load) begin
      mul_count <= mul_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_done)
      mul_dest[0] <= mul_dest[1];
    if (mul_load && (mul_count == 2'd0 || mul_done))
      mul_dest[0] <= issue.dest;
    else if (mul_load)
      mul_dest[1] <= issue.dest;
  end

  assign mul_we   = mul_done;
  assign mul_addr = mul_dest[0];

  // --------------------------------------------------------------------------
  // Adder operand registers
  // --------------------------------------------------------------------------

  logic       adder_issue;
  logic       operand_clk;
  logic [2:0] add_dest [3];
  logic [2:0] add_emit;

  assign adder_issue = issue.valid && issue.kind == KIND_ADDER;

  cell_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (adder_issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // A pass adds zero, so side B is cleared
  always_ff @(posedge operand_clk) begin
    add_a <= operand_a;
    add_b <= issue.b_sel == B_NONE ? '0 : operand_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_emit  <= '0;
    end else begin
      add_valid <= adder_issue;
      add_emit  <= {add_emit[1:0], adder_issue && issue.emit};
    end
  end

  always_ff @(posedge clk) begin
    if (adder_issue) begin
      add_sub   <= issue.alu == ALU_SUB || issue.alu == ALU_SUB_ONE;
      add_b_one <= issue.alu == ALU_SUB_ONE;
    end
    add_dest[0] <= issue.dest;
    add_dest[1] <= add_dest[0];
    add_dest[2] <= add_dest[1];
  end

  assign add_we   = add_out_valid;
  assign add_addr = add_dest[2];

  // --------------------------------------------------------------------------
  // Quotient handshake
  // --------------------------------------------------------------------------

  // The quotient stays in its register file entry until the link takes it
  always_ff @(posedge clk) begin
    if (!rst_n)
      own_valid <= 1'b0;
    else if (add_out_valid && add_emit[2])
      own_valid <= 1'b1;
    else if (own_ready)
      own_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (add_out_valid && add_emit[2])
      own_point <= tail_point;
  end

  // --------------------------------------------------------------------------
  // Schedule invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!mul_load || mul_load_ready)
        else $error("lane_seq: product loaded while the waiting buffer is full");
      assert (!(mul_load && mul_count == 2'd2))
        else $error("lane_seq: product loaded with two products in flight");
      assert (!(value_read && value_write))
        else $error("lane_seq: scratch write meets a value read");
      assert (!(mul_we && add_we && mul_addr == add_addr))
        else $error("lane_seq: both register-file write ports address entry %0d", mul_addr);
    end
  end

endmodule
