// ============================================================================
// ctrl_ahb_tb.sv : unit bench of the AHB-Lite slave and bridge
// ============================================================================

`timescale 1ns/1ps

module ctrl_ahb_tb;

  localparam realtime CLK_HALF  = 0.588ns;
  localparam realtime HCLK_HALF = 1.0ns;
  localparam realtime RESET_LOW = 40ns;
  localparam int      WORDS     = 16;
  localparam int      HANG_CYCLES = 1000;

  // ==========================================================================
  // Clocks, resets and the units under test
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic mbist_mode = 1'b0;

  always #CLK_HALF  clk  = !clk;
  always #HCLK_HALF hclk = !hclk;

  logic        bist_rst_n;
  logic        core_rst_n;
  logic        lane_rst_n;
  logic        fabric_rst_n;
  logic        core_available;
  logic        fabric_available;

  logic        hsel     = 1'b0;
  logic [11:0] haddr    = '0;
  logic        transfer = 1'b0;
  logic        hwrite   = 1'b0;
  logic [2:0]  hsize    = 3'd2;
  logic [31:0] hwdata   = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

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
  logic        core_rsp_valid = 1'b0;
  logic        core_rsp_error = 1'b0;
  logic [31:0] core_rsp_rdata = '0;

  clu_resets u_resets (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .test_mode        (1'b0),
    .mbist_request    (mbist_mode),
    .mbist_mode       (mbist_mode),
    .bist_rst_n       (bist_rst_n),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .core_available   (core_available),
    .fabric_available (fabric_available)
  );

  clu_ahb u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .transfer     (transfer),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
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
    .hclk             (hclk),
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
    .clk              (clk),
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
  // Register responder in place of clu_regs
  // ==========================================================================

  // Registers the request on the strobe, as clu_regs does, and answers once
  // after 1 to 16 cycles. Word addresses 0 to 15 are mapped.
  logic [31:0] memory [WORDS];
  logic        busy = 1'b0;
  int          delay;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] performed [$];
  realtime     performed_time [$];
  int          requests = 0;
  int          errors   = 0;

  always @(posedge clk) begin
    core_rsp_valid <= 1'b0;
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (core_req_valid) begin
      if (busy) begin
        $display("BENCH FAIL request while the responder is busy");
        errors++;
      end
      busy       <= 1'b1;
      delay      <= $urandom_range(0, 15);
      held_write <= core_req_write;
      held_addr  <= core_req_addr;
      held_wdata <= core_req_wdata;
      requests++;
    end else if (busy) begin
      if (delay == 0) begin
        busy           <= 1'b0;
        core_rsp_valid <= 1'b1;
        core_rsp_error <= (held_addr >= 10'(WORDS));
        core_rsp_rdata <= $urandom;
        if (held_addr < 10'(WORDS)) begin
          if (held_write) begin
            memory[held_addr[5:2]] <= held_wdata;
            performed.push_back(held_wdata);
            performed_time.push_back($realtime);
          end else begin
            core_rsp_rdata <= memory[held_addr[5:2]];
          end
        end
      end else begin
        delay <= delay - 1;
      end
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  logic        last_error;
  logic [31:0] last_rdata;
  int          last_cycles;
  logic        last_aborted;
  realtime     last_end = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $realtime);
    errors++;
  endfunction

  // One transfer: inputs change at the falling edge, so each falling edge
  // sees what the next rising edge samples. A transfer that follows another
  // at once puts its address phase into the last cycle of the one before.
  // A fabric reset abandons it, and so does a slave that has not answered
  // after HANG_CYCLES.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size = 3'd2);
    logic error_first;
    last_aborted = 1'b0;
    error_first  = 1'b0;
    if ($realtime != last_end) begin
      @(negedge hclk);
    end
    hsel     = 1'b1;
    transfer = 1'b1;
    hwrite   = write;
    haddr    = addr;
    hsize    = size;
    last_cycles = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      last_cycles++;
      if (last_cycles > HANG_CYCLES) begin
        fail($sformatf("address phase of %h held for %0d hclk cycles", addr, HANG_CYCLES));
        hsel         = 1'b0;
        transfer     = 1'b0;
        last_aborted = 1'b1;
        return;
      end
    end
    @(negedge hclk);
    hsel     = 1'b0;
    transfer = 1'b0;
    hwdata   = wdata;
    last_cycles = 1;
    while (!hreadyout) begin
      if (!hresetn) begin
        last_aborted = 1'b1;
        return;
      end
      if (last_cycles > HANG_CYCLES) begin
        fail($sformatf("access to %h not answered after %0d hclk cycles", addr, HANG_CYCLES));
        last_aborted = 1'b1;
        return;
      end
      error_first = hresp;
      @(negedge hclk);
      last_cycles++;
    end
    if (!hresetn) begin
      last_aborted = 1'b1;
      return;
    end
    last_error = hresp;
    last_rdata = hrdata;
    last_end   = $realtime;
    if (hresp && !error_first) begin
      fail("ERROR response without its first cycle");
    end
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] wdata);
    access(1'b1, addr, wdata);
    if (last_error) fail($sformatf("write to %h answered ERROR", addr));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    access(1'b0, addr, '0);
    if (last_error) fail($sformatf("read of %h answered ERROR", addr));
    else if (last_rdata !== expected) fail($sformatf("read of %h gave %h, expected %h", addr, last_rdata, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input int max_cycles, input string what);
    int requests_before;
    requests_before = requests;
    access(write, addr, 32'hdead_0000, size);
    if (!last_error) fail($sformatf("%s answered OKAY", what));
    if (last_cycles > max_cycles) fail($sformatf("%s took %0d data-phase cycles", what, last_cycles));
    if (max_cycles <= 5 && requests != requests_before) fail($sformatf("%s reached the core", what));
  endtask

  // A write answered ERROR because of a core reset must not be performed
  // once the core has left that reset
  realtime core_release_time;

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  function automatic void check_not_after(input logic [31:0] value, input realtime reset_time);
    foreach (performed[i]) begin
      if (performed[i] == value && performed_time[i] >= reset_time) begin
        fail($sformatf("write %h answered ERROR but performed after the core reset", value));
      end
    end
  endfunction

  function automatic int performed_count(input logic [31:0] value);
    int count = 0;
    foreach (performed[i]) begin
      if (performed[i] == value) count++;
    end
    return count;
  endfunction

  // Releases are aligned to the falling edge of their own clock, as a
  // synchronous reset controller would drive them.
  task automatic release_fabric();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Flops that take a change inside their window
  // ==========================================================================

  // Zero-delay simulation gives every flop of one edge the same side of a
  // change that comes within its setup or hold window. In silicon each flop
  // can take either side. A handshake copy that changes off its own clock's
  // edges, within WINDOW after one, is answered here by one flop of its load
  // taking the other side at that edge, until the next edge. Copies that
  // change only on their clock's edges never start this.
  localparam realtime WINDOW = 0.05ns;

  typedef enum int {SPLIT_NONE, SPLIT_REQUEST, SPLIT_HRESP, SPLIT_HRDATA} split_t;

  split_t      split_mode = SPLIT_NONE;
  int          splits     = 0;
  realtime     clk_edge   = 0;
  realtime     hclk_edge  = 0;
  logic [31:0] hrdata_before;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge hclk) hclk_edge = $realtime;
  always @(negedge hclk) hrdata_before = hrdata;

  // CORE_IDLE to CORE_WAIT taken, the request strobe lost
  always @(u_bridge.present) begin
    if (split_mode == SPLIT_REQUEST && $realtime != clk_edge && $realtime - clk_edge <= WINDOW
        && u_bridge.core_state == 2'd2 && core_req_valid) begin
      splits++;
      force u_bridge.core_req_valid = 1'b0;
      @(posedge clk);
      release u_bridge.core_req_valid;
    end
  end

  // OKAY completion taken, with hresp or the read data from the other side
  always @(core_available or u_bridge.acknowledge_sync) begin
    if ((split_mode == SPLIT_HRESP || split_mode == SPLIT_HRDATA) && $realtime != hclk_edge
        && $realtime - hclk_edge <= WINDOW && u_ahb.complete && !hresp) begin
      splits++;
      if (split_mode == SPLIT_HRESP) begin
        force u_ahb.hresp = 1'b1;
        @(posedge hclk);
        release u_ahb.hresp;
      end else begin
        force u_ahb.hrdata = hrdata_before;
        @(posedge hclk);
        release u_ahb.hrdata;
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] model [WORDS];
  logic [31:0] value = 32'h1000_0000;

  task automatic check_all_registers();
    for (int i = 0; i < WORDS; i++) begin
      read_check(12'(4 * i), model[i]);
    end
  endtask

  // First transfer on the first cycle after hresetn rises
  int first_word;

  task automatic first_cycle_transfer();
    int word;
    word = $urandom_range(0, WORDS - 1);
    first_word = word;
    value++;
    access(1'b1, 12'(4 * word), value);
    if (last_error) fail("first transfer after hresetn answered ERROR");
    if (performed_count(value) != 1) fail("first transfer after hresetn not performed exactly once");
    model[word] = value;
    read_check(12'(4 * word), value);
  endtask

  initial begin
    int          word;
    logic [31:0] old_value;
    logic        pulse_over;

    // Power-on: all resets together
    #(3 * RESET_LOW);
    release_core();
    release_fabric();
    repeat (8) @(negedge hclk);

    // Reads and writes
    for (int i = 0; i < WORDS; i++) begin
      value++;
      model[i] = value;
      write_okay(12'(4 * i), value);
    end
    check_all_registers();
    for (int i = 0; i < 64; i++) begin
      word = $urandom_range(0, WORDS - 1);
      if ($urandom_range(0, 1) == 1) begin
        value++;
        model[word] = value;
        write_okay(12'(4 * word), value);
      end else begin
        read_check(12'(4 * word), model[word]);
      end
    end
    $display("read and write: done, last data phase %0d cycles", last_cycles);

    // ERROR cases
    expect_error(1'b0, 12'h040, 3'd2, 40, "unmapped read");
    expect_error(1'b1, 12'h800, 3'd2, 40, "unmapped write");
    expect_error(1'b1, 12'h004, 3'd1, 3, "halfword write");
    expect_error(1'b0, 12'h004, 3'd0, 3, "byte read");
    expect_error(1'b0, 12'h004, 3'd3, 3, "doubleword read");
    expect_error(1'b1, 12'h006, 3'd2, 3, "misaligned write");
    expect_error(1'b0, 12'h001, 3'd2, 3, "misaligned read");
    check_all_registers();
    $display("error responses: done");

    // Core reset and MBIST, the first with the reset falling in the
    // address phase, which reaches the slave through the two stages of the
    // core state copy
    fork
      expect_error(1'b0, 12'h000, 3'd2, 5, "read with the core reset in its address phase");
      begin
        @(negedge hclk);
        rst_n = 1'b0;
      end
    join
    expect_error(1'b0, 12'h000, 3'd2, 3, "read during core reset");
    expect_error(1'b1, 12'h000, 3'd2, 3, "write during core reset");
    #(RESET_LOW);
    release_core();
    expect_error(1'b0, 12'h000, 3'd2, 3, "read in the first cycle after core reset");
    repeat (8) @(negedge hclk);
    check_all_registers();
    mbist_mode = 1'b1;
    repeat (8) @(negedge clk);
    expect_error(1'b0, 12'h004, 3'd2, 3, "read during MBIST");
    expect_error(1'b1, 12'h004, 3'd2, 3, "write during MBIST");
    mbist_mode = 1'b0;
    repeat (8) @(negedge hclk);
    check_all_registers();
    $display("core reset and MBIST: done");

    // Core reset in each cycle of a crossing
    for (int step = 0; step < 160; step++) begin
      word = $urandom_range(0, WORDS - 1);
      value++;
      fork
        begin
          #(0.25ns * step + 1ns);
          rst_n = 1'b0;
        end
      join_none
      access(1'b1, 12'(4 * word), value);
      wait (!rst_n);
      if (performed_count(value) > 1) fail("write performed twice across a core reset");
      if (!last_error && performed_count(value) != 1) fail("write answered OKAY but not performed");
      if (last_error && last_cycles > 50) fail("core reset left the access waiting");
      if (performed_count(value) == 1) model[word] = value;
      wait (!rst_n);
      #(RESET_LOW);
      release_core();
      repeat (6) @(negedge hclk);
      if (last_error) check_not_after(value, core_release_time);
      value++;
      model[word] = value;
      write_okay(12'(4 * word), value);
      read_check(12'(4 * word), value);
    end
    check_all_registers();
    $display("core reset across crossings: done");

    // Fabric reset in each cycle of a crossing, then a transfer on the
    // first cycle after hresetn rises
    for (int step = 0; step < 160; step++) begin
      word = $urandom_range(0, WORDS - 1);
      value++;
      fork
        begin
          #(0.25ns * step + 1ns);
          hresetn = 1'b0;
        end
      join_none
      access(1'b1, 12'(4 * word), value);
      wait (!hresetn);
      hsel     = 1'b0;
      transfer = 1'b0;
      if (performed_count(value) > 1) fail("write performed twice across a fabric reset");
      if (!last_aborted && !last_error && performed_count(value) != 1) fail("write answered OKAY but not performed");
      #(RESET_LOW);
      if (performed_count(value) == 1) model[word] = value;
      release_fabric();
      first_cycle_transfer();
    end
    check_all_registers();
    $display("fabric reset across crossings: done");

    // Resets far below their minimum length still leave the handshake
    // consistent, which shows how much margin the minimum holds. A core
    // reset must still last about one hclk period: a shorter one can end
    // before its copy in hclk has told the slave, which then issues a
    // request that the core performs and answers it with ERROR.
    for (int step = 0; step < 200; step++) begin
      word = $urandom_range(0, WORDS - 1);
      value++;
      old_value = value;
      fork
        begin
          #(0.25ns * step + 1ns);
          hresetn = 1'b0;
        end
      join_none
      access(1'b1, 12'(4 * word), value);
      wait (!hresetn);
      hsel     = 1'b0;
      transfer = 1'b0;
      repeat (1 + step % 3) @(posedge hclk);
      release_fabric();
      first_cycle_transfer();
      if (performed_count(old_value) > 1) fail("write performed twice across a short fabric reset");
      if (performed_count(old_value) == 1 && word != first_word) model[word] = old_value;
    end
    check_all_registers();
    for (int step = 0; step < 200; step++) begin
      word = $urandom_range(0, WORDS - 1);
      value++;
      pulse_over = 1'b0;
      fork
        begin
          #(0.25ns * step + 1ns);
          rst_n = 1'b0;
          #(2.0ns + 0.4ns * (step % 4));
          rst_n = 1'b1;
          pulse_over = 1'b1;
        end
      join_none
      access(1'b1, 12'(4 * word), value);
      wait (pulse_over);
      repeat (6) @(negedge hclk);
      if (last_error) check_not_after(value, core_release_time);
      if (performed_count(value) > 1) fail("write performed twice across a short core reset");
      if (!last_error && performed_count(value) != 1) fail("write answered OKAY but not performed");
      if (performed_count(value) == 1) model[word] = value;
      value++;
      model[word] = value;
      write_okay(12'(4 * word), value);
      read_check(12'(4 * word), value);
    end
    check_all_registers();
    $display("short resets: done");

    // Both resets together
    for (int step = 0; step < 40; step++) begin
      word = $urandom_range(0, WORDS - 1);
      value++;
      fork
        begin
          #(0.5ns * step + 1ns);
          rst_n   = 1'b0;
          hresetn = 1'b0;
        end
      join_none
      access(1'b1, 12'(4 * word), value);
      wait (!hresetn);
      hsel     = 1'b0;
      transfer = 1'b0;
      #(RESET_LOW);
      if (performed_count(value) > 1) fail("write performed twice across both resets");
      if (performed_count(value) == 1) model[word] = value;
      fork
        release_core();
        release_fabric();
      join
      repeat (8) @(negedge hclk);
      check_all_registers();
    end
    $display("both resets: done");

    // rst_n alone 1 ps after the hclk edge at which the acknowledge
    // completes a read: OKAY with the register's value, or ERROR in two
    // cycles
    for (int trial = 0; trial < 16; trial++) begin
      int other;
      split_mode = (trial % 2 == 0) ? SPLIT_HRESP : SPLIT_HRDATA;
      word  = $urandom_range(0, WORDS - 1);
      other = (word + $urandom_range(1, WORDS - 1)) % WORDS;
      read_check(12'(4 * other), model[other]);
      fork
        access(1'b0, 12'(4 * word), '0);
        begin
          do @(negedge hclk); while (!((u_ahb.start || u_ahb.waiting) && bus_done && !bus_error));
          @(posedge hclk);
          #1ps;
          rst_n = 1'b0;
        end
      join
      if (!last_aborted && !last_error && last_rdata !== model[word]) begin
        fail($sformatf("read of %h cut by rst_n answered OKAY with %h, expected %h",
                       12'(4 * word), last_rdata, model[word]));
      end
      split_mode = SPLIT_NONE;
      #(RESET_LOW);
      release_core();
      repeat (6) @(negedge hclk);
    end
    check_all_registers();
    $display("rst_n at the edge that completes a read: done, %0d flops split", splits);

    // hresetn alone 1 ps after the clk edge at which the core side takes a
    // read, then the first transfer after the release and every register
    split_mode = SPLIT_REQUEST;
    for (int trial = 0; trial < 8; trial++) begin
      word = $urandom_range(0, WORDS - 1);
      fork
        access(1'b0, 12'(4 * word), '0);
        begin
          do @(negedge clk); while (!(u_bridge.present && u_bridge.core_state == 2'd1));
          @(posedge clk);
          #1ps;
          hresetn = 1'b0;
        end
      join
      hsel     = 1'b0;
      transfer = 1'b0;
      #(RESET_LOW);
      release_fabric();
      first_cycle_transfer();
    end
    split_mode = SPLIT_NONE;
    check_all_registers();
    $display("hresetn at the edge that takes a request: done, %0d flops split in all", splits);

    if (errors == 0 && requests > 0) begin
      $display("requests to the core %0d", requests);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
