// ============================================================================
// ctrl_mbist_tb.sv : unit bench of the MBIST controller and resets
// ============================================================================

`timescale 1ns/1ps

module ctrl_mbist_tb;

  localparam int CYCLE_LIMIT = 20000;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic mbist_run = 1'b0;

  always #0.588ns clk  = !clk;
  always #1.0ns   hclk = !hclk;

  logic        mbist_request;
  logic        mbist_mode;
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
  logic        stage_lo_error = 1'b0;
  logic        stage_hi_error = 1'b0;
  logic        const_error    = 1'b0;
  logic        collect_error  = 1'b0;
  logic [15:0] lane_fail      = '0;
  logic        mbist_running;
  logic        mbist_done;
  logic [19:0] mbist_fail;

  logic        bist_rst_n;
  logic        core_rst_n;
  logic        lane_rst_n;
  logic        fabric_rst_n;
  logic        core_available;
  logic        fabric_available;

  clu_resets u_resets (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .test_mode        (1'b0),
    .mbist_request    (mbist_request),
    .mbist_mode       (mbist_mode),
    .bist_rst_n       (bist_rst_n),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .core_available   (core_available),
    .fabric_available (fabric_available)
  );

  clu_mbist dut (
    .clk             (clk),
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

  int errors = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $realtime);
    errors++;
  endfunction

  // ==========================================================================
  // March C- model
  // ==========================================================================

  // One command: {write, compare, data, checkerboard, address}
  typedef struct packed {
    logic       write;
    logic       compare;
    logic       data;
    logic       checkerboard;
    logic [7:0] address;
  } command_t;

  function automatic void build_march(input int words, ref command_t commands[$]);
    // per element: direction, then first and second operation (write, value)
    int       down   [6] = '{0, 0, 0, 1, 1, 0};
    int       count  [6] = '{1, 2, 2, 2, 2, 1};
    logic     first  [6] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    logic     second [6] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    commands.delete();
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int i = 0; i < words; i++) begin
          int address;
          address = down[element] ? words - 1 - i : i;
          commands.push_back('{element == 0, element != 0, first[element], background[0], 8'(address)});
          if (count[element] == 2) begin
            commands.push_back('{1'b1, 1'b0, second[element], background[0], 8'(address)});
          end
        end
      end
    end
  endfunction

  command_t expected64  [$];
  command_t expected256 [$];
  int       index64;
  int       index256;
  logic     memory64  [64];
  logic     memory256 [256];

  // Every command in order, and every compared read expects what the last
  // write to its address left there
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (m64_ce && checking) begin
      if (index64 >= expected64.size()) begin
        fail("extra command on the 64-word stream");
      end else if ({m64_we, m64_cmp, m64_data, m64_checker, 2'b00, m64_addr} !== expected64[index64]) begin
        fail($sformatf("64-word command %0d differs", index64));
      end
      if (m64_we) memory64[m64_addr] <= m64_data;
      else if (m64_cmp && memory64[m64_addr] !== m64_data) fail("64-word read expects a value never written");
      index64++;
    end
    if (m256_ce && checking) begin
      if (index256 >= expected256.size()) begin
        fail("extra command on the 256-word stream");
      end else if ({m256_we, m256_cmp, m256_data, m256_checker, m256_addr} !== expected256[index256]) begin
        fail($sformatf("256-word command %0d differs", index256));
      end
      if (m256_we) memory256[m256_addr] <= m256_data;
      else if (m256_cmp && memory256[m256_addr] !== m256_data) fail("256-word read expects a value never written");
      index256++;
    end
  end

  // One operation per cycle on both streams from the first command
  int gaps = 0;
  always @(posedge clk) begin
    if (index256 > 0 && index256 < expected256.size() && !m256_ce) gaps++;
  end

  // Lane reset stays released while the core is held, one cycle after
  // the mode is set
  logic mode_held = 1'b0;

  always @(posedge clk) begin
    mode_held <= mbist_mode;
    if (mbist_mode && !lane_rst_n && bist_rst_n) fail("lane reset asserted during MBIST");
    if (mode_held && mbist_mode && core_rst_n) fail("core logic released during MBIST");
  end

  int clears = 0;
  always @(posedge clk) begin
    if (lane_bist_clear) clears++;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run(input string name, output int cycles);
    index64  = 0;
    index256 = 0;
    gaps     = 0;
    clears   = 0;
    cycles   = 0;
    checking = 1'b1;
    #3.3ns;
    mbist_run = 1'b1;
    while (!mbist_done && cycles < CYCLE_LIMIT + 100) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= CYCLE_LIMIT) fail($sformatf("%s took %0d cycles", name, cycles));
    if (index64 != expected64.size()) fail($sformatf("%s: %0d commands on the 64-word stream", name, index64));
    if (index256 != expected256.size()) fail($sformatf("%s: %0d commands on the 256-word stream", name, index256));
    if (gaps != 0) fail($sformatf("%s: %0d idle cycles in the 256-word stream", name, gaps));
    if (clears != 1) fail($sformatf("%s: %0d flag clears", name, clears));
    if (mbist_running) fail("running still set with done");
    checking = 1'b0;
    $display("%s: %0d cycles from MBIST_RUN to done", name, cycles);
  endtask

  // A core reset with MBIST_RUN at 1 ends in a new run, and the core stays
  // held from the reset on
  task automatic core_reset_in_run(input string name, input bit finished);
    int released = 0;
    int waited   = 0;
    #2.1ns;
    mbist_run = 1'b1;
    if (finished) begin
      while (!mbist_done && waited < CYCLE_LIMIT) begin
        @(posedge clk);
        waited++;
      end
    end else begin
      repeat (1000) @(posedge clk);
    end
    #0.2ns;
    rst_n = 1'b0;
    #40ns;
    rst_n = 1'b1;
    repeat (40) begin
      @(posedge clk);
      if (core_rst_n) released++;
    end
    if (released != 0) fail($sformatf("%s: core released for %0d cycles", name, released));
    if (!mbist_mode || !mbist_running) fail($sformatf("%s: no new run", name));
    #2.1ns;
    mbist_run = 1'b0;
    repeat (10) @(posedge clk);
    if (!core_rst_n || mbist_mode) fail($sformatf("%s: core not released after MBIST_RUN fell", name));
  endtask

  task automatic stop();
    repeat (50) @(posedge clk);
    if (!mbist_done) fail("done not held while MBIST_RUN is 1");
    #2.1ns;
    mbist_run = 1'b0;
    repeat (6) @(posedge clk);
    if (mbist_done || mbist_mode) fail("done or mode held after MBIST_RUN fell");
    repeat (4) @(posedge clk);
    if (!core_rst_n) fail("core not released after MBIST");
  endtask

  initial begin
    int cycles;

    build_march(64, expected64);
    build_march(256, expected256);
    if (expected256.size() != 5120 || expected64.size() != 1280) fail("model size");

    #40ns;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge clk);
    if (mbist_mode || mbist_running || mbist_done || !core_rst_n || !lane_rst_n) fail("state after reset");

    // Clean run
    run("clean run", cycles);
    if (mbist_fail !== 20'd0) fail($sformatf("clean run flags %h", mbist_fail));
    stop();

    // Faults in every flag source
    fork
      run("faulty run", cycles);
      begin
        repeat (700) @(posedge clk);
        @(negedge clk);
        stage_lo_error = 1'b1;
        @(negedge clk);
        stage_lo_error = 1'b0;
        repeat (900) @(posedge clk);
        @(negedge clk);
        collect_error = 1'b1;
        @(negedge clk);
        collect_error = 1'b0;
        lane_fail = 16'h8421;
      end
    join
    if (mbist_fail !== {4'b1001, 16'h8421}) fail($sformatf("faulty run flags %h", mbist_fail));
    stop();

    // The next run clears the flags when it starts
    fork
      run("rerun", cycles);
      begin
        wait (lane_bist_clear);
        @(negedge clk);
        if (mbist_fail !== 20'd0) fail("flags not cleared at the start");
        repeat (3) @(negedge clk);
        lane_fail = 16'h0;
      end
    join
    if (mbist_fail !== 20'd0) fail($sformatf("rerun flags %h", mbist_fail));
    stop();

    // MBIST_RUN falling in mid-run stops the run
    #2.1ns;
    mbist_run = 1'b1;
    repeat (1000) @(posedge clk);
    mbist_run = 1'b0;
    repeat (6) @(posedge clk);
    if (mbist_running || mbist_mode || m64_ce || m256_ce) fail("run went on after MBIST_RUN fell");

    // trst_n alone stops a run: it clears MBIST_RUN in the TAP at once,
    // between clk edges, and the run stops through the two stages
    #2.1ns;
    mbist_run = 1'b1;
    repeat (1000) @(posedge clk);
    #0.3ns;
    mbist_run = 1'b0;
    repeat (6) @(posedge clk);
    if (mbist_running || mbist_mode) fail("run went on after trst_n");

    // Core resets with MBIST_RUN at 1, in a run and after it has finished
    core_reset_in_run("core reset in a run", 1'b0);
    core_reset_in_run("core reset after a run", 1'b1);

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
