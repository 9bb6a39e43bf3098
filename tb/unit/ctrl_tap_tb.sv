// ============================================================================
// ctrl_tap_tb.sv : unit bench of the TAP
// ============================================================================

`timescale 1ns/1ps

module ctrl_tap_tb;

  localparam logic [31:0] IDCODE = 32'h1051E001;

  logic        tck    = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms    = 1'b1;
  logic        tdi    = 1'b0;
  logic        tdo;
  logic        test_mode;
  logic        mbist_run;
  logic        mbist_running = 1'b0;
  logic        mbist_done    = 1'b0;
  logic [19:0] mbist_fail    = '0;

  int errors = 0;

  always #10ns tck = !tck;

  clu_tap #(
    .IDCODE (IDCODE)
  ) dut (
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

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $realtime);
    errors++;
  endfunction

  // ==========================================================================
  // Port driver
  // ==========================================================================

  // tms and tdi change at the falling edge; tdo is read at the rising edge,
  // and must not move there
  logic sampled;

  task automatic step(input logic tms_value, input logic tdi_value);
    logic before_edge;
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    before_edge = tdo;
    sampled = tdo;
    #1ns;
    if (tdo !== before_edge) fail("tdo changed on the rising edge");
  endtask

  task automatic shift(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i]);
      data_out[i] = sampled;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle, back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] out;
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    shift(32'(instruction), 4, out);
    captured = out[3:0];
  endtask

  task automatic scan_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    shift(data_in, length, data_out);
  endtask

  task automatic test_logic_reset();
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    logic [31:0] out;
    logic [3:0]  captured;
    logic [3:0]  bypass_codes [4] = '{4'b1111, 4'b0000, 4'b0101, 4'b1000};

    // IDCODE from the first tck edge after trst_n rises, tms high during
    // the release and then 0, 1, 0, 0
    #35ns;
    @(posedge tck);
    #3ns;
    trst_n = 1'b1;
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    shift(32'h0, 32, out);
    if (out !== IDCODE) fail($sformatf("IDCODE after trst_n read %h", out));
    if (test_mode !== 1'b0 || mbist_run !== 1'b0) fail("test registers set after trst_n");

    // Instruction capture and IDCODE again
    scan_ir(4'b0001, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b", captured));
    scan_dr(32'h0, 32, out);
    if (out !== IDCODE) fail($sformatf("IDCODE read %h", out));

    // BYPASS by its code and by unused codes
    foreach (bypass_codes[k]) begin
      scan_ir(bypass_codes[k], captured);
      scan_dr(32'h0000_b5a3, 17, out);
      if (out[16:0] !== {16'hb5a3, 1'b0}) fail($sformatf("BYPASS with code %b shifted %h", bypass_codes[k], out[16:0]));
    end

    // SCAN_MODE write and read
    scan_ir(4'b0010, captured);
    scan_dr(32'h1, 1, out);
    if (out[0] !== 1'b0) fail("SCAN_MODE captured 1 before the write");
    if (test_mode !== 1'b1) fail("SCAN_MODE write 1 did not set test_mode");
    scan_dr(32'h0, 1, out);
    if (out[0] !== 1'b1) fail("SCAN_MODE read back 0");
    if (test_mode !== 1'b0) fail("SCAN_MODE write 0 did not clear test_mode");
    scan_dr(32'h1, 1, out);
    if (test_mode !== 1'b1) fail("SCAN_MODE write 1 did not set test_mode");

    // MBIST_RUN write and read
    scan_ir(4'b0011, captured);
    scan_dr(32'h1, 1, out);
    if (mbist_run !== 1'b1) fail("MBIST_RUN write 1 did not set mbist_run");
    scan_dr(32'h1, 1, out);
    if (out[0] !== 1'b1) fail("MBIST_RUN read back 0");
    if (test_mode !== 1'b1) fail("MBIST_RUN scan changed test_mode");

    // Test-Logic-Reset clears both and selects IDCODE
    test_logic_reset();
    if (test_mode !== 1'b0 || mbist_run !== 1'b0) fail("Test-Logic-Reset left a test register set");
    scan_dr(32'h0, 32, out);
    if (out !== IDCODE) fail($sformatf("IDCODE after Test-Logic-Reset read %h", out));

    // trst_n alone clears both
    scan_ir(4'b0011, captured);
    scan_dr(32'h1, 1, out);
    scan_ir(4'b0010, captured);
    scan_dr(32'h1, 1, out);
    if (test_mode !== 1'b1 || mbist_run !== 1'b1) fail("test registers not set");
    #3ns;
    trst_n = 1'b0;
    tms    = 1'b1;
    #1ns;
    if (test_mode !== 1'b0 || mbist_run !== 1'b0) fail("trst_n did not clear the test registers at once");
    #40ns;
    trst_n = 1'b1;
    step(1'b0, 1'b0);

    // MBIST_STATUS: flags hidden until done, then running, done and flags
    mbist_running = 1'b1;
    mbist_fail    = 20'h5_a5c3;
    scan_ir(4'b0100, captured);
    scan_dr(32'h0, 22, out);
    if (out[21:0] !== {1'b1, 1'b0, 20'h0}) fail($sformatf("MBIST_STATUS while running read %h", out[21:0]));
    mbist_running = 1'b0;
    mbist_done    = 1'b1;
    repeat (3) step(1'b0, 1'b0);
    scan_dr(32'h0, 22, out);
    if (out[21:0] !== {1'b0, 1'b1, 20'h5_a5c3}) fail($sformatf("MBIST_STATUS when done read %h", out[21:0]));
    mbist_fail = 20'h8_0001;
    scan_dr(32'h0, 22, out);
    if (out[21:0] !== {1'b0, 1'b1, 20'h8_0001}) fail($sformatf("MBIST_STATUS when done read %h", out[21:0]));
    // A core reset clears running and done in the core clock, and the
    // status follows through the two stages before the next capture
    mbist_done = 1'b0;
    scan_dr(32'h0, 22, out);
    if (out[21:0] !== 22'd0) fail($sformatf("MBIST_STATUS during core reset read %h", out[21:0]));

    // trst_n clears the copies, which read 0 until two tck edges after
    // its release
    mbist_running = 1'b1;
    repeat (3) step(1'b0, 1'b0);
    #3ns;
    trst_n = 1'b0;
    tms    = 1'b1;
    #1ns;
    if (dut.running_sync !== 1'b0) fail("trst_n did not clear the running copy at once");
    #40ns;
    trst_n = 1'b1;
    step(1'b0, 1'b0);
    scan_ir(4'b0100, captured);
    scan_dr(32'h0, 22, out);
    if (out[21:0] !== {1'b1, 1'b0, 20'h0}) fail($sformatf("MBIST_STATUS after trst_n read %h", out[21:0]));
    mbist_running = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
