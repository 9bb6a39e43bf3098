// ============================================================================
// clu_tap.sv : IEEE 1149.1 TAP with test and MBIST registers
// ============================================================================

module clu_tap #(
  parameter logic [31:0] IDCODE = 32'h1051E001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        test_mode,
  output logic        mbist_run,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [19:0] mbist_fail
);

  // ==========================================================================
  // Controller
  // ==========================================================================

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts directly, without a release synchronizer, so the first tck
  // edge after the release already follows tms. tms must be high while
  // trst_n rises.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  logic select_idcode;
  logic select_scan_mode;
  logic select_mbist_run;
  logic select_status;

  assign select_idcode    = (instruction == IR_IDCODE);
  assign select_scan_mode = (instruction == IR_SCAN_MODE);
  assign select_mbist_run = (instruction == IR_MBIST_RUN);
  assign select_status    = (instruction == IR_MBIST_STATUS);

  // ==========================================================================
  // MBIST status from the core clock
  // ==========================================================================

  logic running_sync;
  logic done_sync;

  // Cleared by trst_n, the reset of the test clock, so a core reset reaches
  // the status only through the two stages
  cell_sync2 u_running_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_running),
    .q     (running_sync)
  );

  cell_sync2 u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // The flags are static once done is set, so done_sync qualifies them
  logic [21:0] status;

  assign status = {running_sync, done_sync, mbist_fail & {20{done_sync}}};

  // ==========================================================================
  // Data registers
  // ==========================================================================

  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [4:0]  dr_last;

  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE;
      dr_last    = 5'd31;
    end else if (select_status) begin
      dr_capture = {10'd0, status};
      dr_last    = 5'd21;
    end else if (select_scan_mode) begin
      dr_capture = {31'd0, test_mode};
      dr_last    = 5'd0;
    end else if (select_mbist_run) begin
      dr_capture = {31'd0, mbist_run};
      dr_last    = 5'd0;
    end else begin
      dr_capture = 32'd0;
      dr_last    = 5'd0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 32; i++) begin
        if (i == int'(dr_last)) begin
          dr_shift[i] <= tdi;
        end else if (i < 31) begin
          dr_shift[i] <= dr_shift[i + 1];
        end else begin
          dr_shift[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_scan_mode) begin
        test_mode <= dr_shift[0];
      end
      if (select_mbist_run) begin
        mbist_run <= dr_shift[0];
      end
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
