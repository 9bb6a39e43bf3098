// ============================================================================
// qev_cluster_gate_tb.sv : TAP sequence replay on the cluster netlist
// ============================================================================

module qev_cluster_gate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real HCLK_PERIOD_NS    = 2.000;
  localparam real TCK_PERIOD_NS     = 20.000;
  localparam real RESET_NS          = 100.000;
  localparam int  MBIST_CYCLE_LIMIT = 20000;
  localparam int  MARCH_OPERATIONS  = 20;

  localparam logic [31:0] IDCODE_VALUE = 32'h1051_E001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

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

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         col_valid;
  wire          col_ready;
  logic [255:0] col_data;
  logic         col_last;
  wire          res_valid;
  logic         res_ready;
  wire  [255:0] res_data;
  wire          res_last;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         scan_en;
  logic [7:0]   scan_in;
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

  // One slave on the bus
  assign hready = hreadyout;

  // Lane pins driven by the TAP registers
  wire [3:0] lane_test_mode = {dut.u_lane3.test_mode, dut.u_lane2.test_mode,
                               dut.u_lane1.test_mode, dut.u_lane0.test_mode};
  wire [3:0] lane_bist_en   = {dut.u_lane3.bist_en, dut.u_lane2.bist_en,
                               dut.u_lane1.bist_en, dut.u_lane0.bist_en};

  // Macro enables in fail-flag order
  wire [19:0] macro_ce = {
    dut.\u_collect.u_ram.u_macro .ce_in,
    dut.\u_const.u_ram.u_macro .ce_in,
    dut.\u_stage.u_ram_hi.u_macro .ce_in,
    dut.\u_stage.u_ram_lo.u_macro .ce_in,
    dut.u_lane3.\u_colbuf.u_ram3.u_macro .ce_in,
    dut.u_lane3.\u_colbuf.u_ram2.u_macro .ce_in,
    dut.u_lane3.\u_colbuf.u_ram1.u_macro .ce_in,
    dut.u_lane3.\u_colbuf.u_ram0.u_macro .ce_in,
    dut.u_lane2.\u_colbuf.u_ram3.u_macro .ce_in,
    dut.u_lane2.\u_colbuf.u_ram2.u_macro .ce_in,
    dut.u_lane2.\u_colbuf.u_ram1.u_macro .ce_in,
    dut.u_lane2.\u_colbuf.u_ram0.u_macro .ce_in,
    dut.u_lane1.\u_colbuf.u_ram3.u_macro .ce_in,
    dut.u_lane1.\u_colbuf.u_ram2.u_macro .ce_in,
    dut.u_lane1.\u_colbuf.u_ram1.u_macro .ce_in,
    dut.u_lane1.\u_colbuf.u_ram0.u_macro .ce_in,
    dut.u_lane0.\u_colbuf.u_ram3.u_macro .ce_in,
    dut.u_lane0.\u_colbuf.u_ram2.u_macro .ce_in,
    dut.u_lane0.\u_colbuf.u_ram1.u_macro .ce_in,
    dut.u_lane0.\u_colbuf.u_ram0.u_macro .ce_in
  };

  // ==========================================================================
  // Run control
  // ==========================================================================

  string sequence_list;
  string stuck_suffix;
  bit    stuck;
  bit    hold_core_reset;
  real   clk_period_ns   = 1.176;
  real   timeout_us      = 200.0;
  int    error_count     = 0;
  int    clk_cycle       = 0;

  // Bad inputs of the bench's own checks: a late first line, a tighter start spread
  real   replay_delay_ns = 0.0;
  int    start_spread    = 8;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    string core_reset;
    if (!$value$plusargs("seq=%s", sequence_list))
      sequence_list = "";
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("replay_delay_ns=%f", replay_delay_ns));
    void'($value$plusargs("start_spread=%d", start_spread));
    hold_core_reset = $value$plusargs("core_reset=%s", core_reset) && core_reset == "hold";
    stuck = $value$plusargs("sram_stuck=%s", stuck_suffix);
  end

  initial begin
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us", timeout_us));
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Start phases chosen so that no two clocks share an edge
  initial begin
    clk = 1'b0;
    #0.31;
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    #0.77;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    tck = 1'b0;
    #3.3;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  realtime release_time;
  always @(posedge trst_n)
    release_time = $realtime;

  // Idle functional ports
  initial begin
    col_valid = 1'b0;
    col_data  = '0;
    col_last  = 1'b0;
    res_ready = 1'b1;
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    hburst    = 3'b000;
    hprot     = 4'b0011;
    hwdata    = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    tms       = 1'b1;
    tdi       = 1'b0;
  end

  // All three resets together, tms high while trst_n rises, hresetn released with hclk
  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    #(RESET_NS);
    trst_n = 1'b1;
    if (!hold_core_reset) begin
      @(posedge hclk);
      #0.2;
      hresetn = 1'b1;
      @(posedge clk);
      #0.2;
      rst_n = 1'b1;
    end
  end

  // ==========================================================================
  // Fail flags
  // ==========================================================================

  function automatic string flag_macro(input int flag);
    case (flag)
      16:      return "u_stage.u_ram_lo.u_macro";
      17:      return "u_stage.u_ram_hi.u_macro";
      18:      return "u_const.u_ram.u_macro";
      19:      return "u_collect.u_ram.u_macro";
      default: return $sformatf("u_lane%0d.u_colbuf.u_ram%0d.u_macro", flag / 4, flag % 4);
    endcase
  endfunction

  function automatic int flag_words(input int flag);
    return (flag == 16 || flag == 17) ? 256 : 64;
  endfunction

  // The models plant the fault in every macro whose path ends with the suffix
  function automatic logic [19:0] stuck_flags(input string suffix);
    logic [19:0] flags;
    string path;
    flags = '0;
    for (int flag = 0; flag < 20; flag++) begin
      path = {"dut.", flag_macro(flag)};
      if (suffix.len() > 0 && path.len() >= suffix.len() &&
          path.substr(path.len() - suffix.len(), path.len() - 1) == suffix)
        flags[flag] = 1'b1;
    end
    return flags;
  endfunction

  function automatic string flag_list(input logic [19:0] flags);
    string names;
    names = "";
    for (int flag = 0; flag < 20; flag++)
      if (flags[flag])
        names = {names, (names.len() > 0) ? ", " : "", flag_macro(flag)};
    return (names.len() > 0) ? names : "none";
  endfunction

  // ==========================================================================
  // TAP model
  // ==========================================================================

  function automatic logic [3:0] next_state(input logic [3:0] state, input logic tms_value);
    case (state)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms_value ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        return tms_value ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       return tms_value ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         return tms_value ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         return tms_value ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         return tms_value ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         return tms_value ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        return tms_value ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms_value ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         return tms_value ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         return tms_value ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         return tms_value ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         return tms_value ? UPDATE_IR        : SHIFT_IR;
      default:          return tms_value ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  endfunction

  function automatic string state_name(input logic [3:0] state);
    case (state)
      TEST_LOGIC_RESET: return "Test-Logic-Reset";
      RUN_TEST_IDLE:    return "Run-Test/Idle";
      SHIFT_DR:         return "Shift-DR";
      SHIFT_IR:         return "Shift-IR";
      PAUSE_DR:         return "Pause-DR";
      PAUSE_IR:         return "Pause-IR";
      default:          return $sformatf("state %0d", state);
    endcase
  endfunction

  function automatic string instruction_name(input logic [3:0] code);
    case (code)
      IR_IDCODE:       return "IDCODE";
      IR_SCAN_MODE:    return "SCAN_MODE";
      IR_MBIST_RUN:    return "MBIST_RUN";
      IR_MBIST_STATUS: return "MBIST_STATUS";
      default:         return $sformatf("BYPASS (%4b)", code);
    endcase
  endfunction

  logic [3:0]  tap_state   = TEST_LOGIC_RESET;
  logic [3:0]  ir_model    = IR_IDCODE;
  logic [3:0]  instruction = IR_IDCODE;
  logic [63:0] dr_out;
  logic [63:0] dr_in;
  int          dr_count;
  int          capture_cycle;
  int          replayed_cycles = 0;

  // MBIST run seen through the status register
  logic [19:0] expected_flags = '0;
  bit          mbist_started  = 0;
  bit          mbist_done     = 0;
  int          start_cycle;
  int          running_reads;

  // Macro accesses while the run is open, counted from its start
  int          access_count [20];
  int          first_access [20];
  int          last_access  [20];

  always @(posedge clk)
    if (mbist_started && !mbist_done)
      for (int flag = 0; flag < 20; flag++)
        if (macro_ce[flag] === 1'b1) begin
          if (access_count[flag] == 0)
            first_access[flag] = clk_cycle - start_cycle;
          last_access[flag] = clk_cycle - start_cycle;
          access_count[flag]++;
        end

  // SCAN_MODE value to be seen at the lane pins after an update
  bit          test_mode_pending = 0;
  logic        test_mode_loaded;

  // ==========================================================================
  // Data register results
  // ==========================================================================

  task automatic report_idcode();
    if (dr_count < 32) begin
      $display("IDCODE: %0d bits shifted", dr_count);
      return;
    end
    $display("IDCODE: read %08h", dr_out[31:0]);
    if (dr_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %08h, expected %08h", dr_out[31:0], IDCODE_VALUE));
  endtask

  task automatic report_scan_mode();
    test_mode_loaded  = dr_in[dr_count - 1];
    test_mode_pending = 1;
    $display("SCAN_MODE: captured %b, loaded %b", dr_out[0], test_mode_loaded);
  endtask

  task automatic report_mbist_run();
    logic loaded;
    loaded = dr_in[dr_count - 1];
    $display("MBIST_RUN: captured %b, loaded %b at clk cycle %0d", dr_out[0], loaded, clk_cycle);
    if (loaded && !dr_out[0]) begin
      mbist_started = 1;
      mbist_done    = 0;
      running_reads = 0;
      start_cycle   = clk_cycle;
      for (int flag = 0; flag < 20; flag++) begin
        access_count[flag] = 0;
        first_access[flag] = -1;
        last_access[flag]  = -1;
      end
    end
  endtask

  task automatic report_status();
    logic        running;
    logic        done;
    logic [19:0] flags;
    int          cycles;
    running = dr_out[21];
    done    = dr_out[20];
    flags   = dr_out[19:0];
    cycles  = capture_cycle - start_cycle;
    if (!mbist_started) begin
      $display("MBIST_STATUS: running %b done %b fail %05h before a run", running, done, flags);
      return;
    end
    $display("MBIST_STATUS: running %b done %b fail %05h, captured %0d clk cycles after the start",
             running, done, flags, cycles);
    if (running) begin
      running_reads++;
      if (lane_bist_en !== 4'hF)
        fail($sformatf("lane bist_en pins %4b while the run is running", lane_bist_en));
    end
    if (done && !mbist_done) begin
      mbist_done = 1;
      $display("FIGURE mbist_done_cycles %0d", cycles);
      $display("MBIST: done first read %0d clk cycles after the start, failing macros: %s", cycles,
               flag_list(flags));
      if (cycles > MBIST_CYCLE_LIMIT)
        fail($sformatf("MBIST done first read %0d clk cycles after the start, limit %0d", cycles,
                       MBIST_CYCLE_LIMIT));
      if (running)
        fail("MBIST_STATUS has done and running both set");
      if (flags !== expected_flags)
        fail($sformatf("MBIST fail flags %05h (%s), expected %05h (%s)", flags, flag_list(flags),
                       expected_flags, flag_list(expected_flags)));
      report_parallel();
    end
  endtask

  // Every macro must start within a few cycles of the others and see each March operation on
  // each of its words, so the 20 runs overlap and none is skipped.
  task automatic report_parallel();
    int earliest;
    int latest_start;
    int latest_end;
    earliest     = MBIST_CYCLE_LIMIT;
    latest_start = 0;
    latest_end   = 0;
    for (int flag = 0; flag < 20; flag++) begin
      if (access_count[flag] < MARCH_OPERATIONS * flag_words(flag))
        fail($sformatf("%s: %0d accesses in the run, at least %0d expected", flag_macro(flag),
                       access_count[flag], MARCH_OPERATIONS * flag_words(flag)));
      if (access_count[flag] > 0) begin
        earliest     = (first_access[flag] < earliest) ? first_access[flag] : earliest;
        latest_start = (first_access[flag] > latest_start) ? first_access[flag] : latest_start;
        latest_end   = (last_access[flag] > latest_end) ? last_access[flag] : latest_end;
      end
    end
    $display("MBIST: 20 macros start %0d to %0d clk cycles after the start, last access at cycle %0d",
             earliest, latest_start, latest_end);
    if (latest_start - earliest > start_spread)
      fail($sformatf("MBIST macros start %0d clk cycles apart, at most %0d expected", latest_start - earliest,
                     start_spread));
    for (int flag = 0; flag < 20; flag++)
      $display("  macro %-34s %5d accesses, cycles %0d to %0d", flag_macro(flag), access_count[flag],
               first_access[flag], last_access[flag]);
  endtask

  task automatic report_data_register();
    case (instruction)
      IR_IDCODE:       report_idcode();
      IR_SCAN_MODE:    report_scan_mode();
      IR_MBIST_RUN:    report_mbist_run();
      IR_MBIST_STATUS: report_status();
      default:         $display("%s: %0d bits shifted", instruction_name(instruction), dr_count);
    endcase
  endtask

  // ==========================================================================
  // Sequence replay
  // ==========================================================================

  // One tck cycle: tms and tdi change on the falling edge, tdo is read before the rising edge
  task automatic tap_cycle(input string where, input logic tms_value, input logic tdi_value,
                           input byte expected, inout int compared);
    logic tdo_value;
    bit   overlaid;

    // The first line is applied just after trst_n rises and is taken by the next rising edge
    if (replayed_cycles > 0)
      @(negedge tck);
    if (test_mode_pending) begin
      test_mode_pending = 0;
      if (lane_test_mode !== {4{test_mode_loaded}})
        fail($sformatf("lane test_mode pins %4b after SCAN_MODE loaded %b", lane_test_mode, test_mode_loaded));
    end
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (replayed_cycles == 0) begin
      $display("TAP: first line taken %0.1f ns after trst_n rose", $realtime - release_time);
      if ($realtime - release_time > TCK_PERIOD_NS)
        fail("the first line was not taken by the first rising tck edge after trst_n rose");
    end
    replayed_cycles++;

    // A planted fault sets its macro's flag, which report_status checks exactly once done is read
    overlaid = tap_state == SHIFT_DR && instruction == IR_MBIST_STATUS && dr_count < 20 &&
               expected_flags[dr_count];
    if (expected != "x" && expected != "X" && !overlaid) begin
      compared++;
      if (tdo_value !== (expected == "1"))
        fail($sformatf("%s: tdo %b, expected %c in %s, instruction %s", where, tdo_value, expected,
                       state_name(tap_state), instruction_name(instruction)));
    end

    case (tap_state)
      TEST_LOGIC_RESET: instruction = IR_IDCODE;
      CAPTURE_IR:       ir_model = 4'b0001;
      SHIFT_IR:         ir_model = {tdi_value, ir_model[3:1]};
      UPDATE_IR:        instruction = ir_model;
      CAPTURE_DR: begin
        dr_out        = '0;
        dr_in         = '0;
        dr_count      = 0;
        capture_cycle = clk_cycle;
      end
      SHIFT_DR: begin
        if (dr_count < 64) begin
          dr_out[dr_count] = tdo_value;
          dr_in[dr_count]  = tdi_value;
        end
        dr_count++;
      end
      UPDATE_DR:        report_data_register();
      default:          ;
    endcase
    tap_state = next_state(tap_state, tms_value);
  endtask

  task automatic replay(input string path);
    int    file;
    int    line_number;
    int    cycles;
    int    compared;
    int    errors_before;
    string line;
    string fields [$];
    string field;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open sequence %s", path));
      return;
    end
    line_number   = 0;
    cycles        = 0;
    compared      = 0;
    errors_before = error_count;
    while ($fgets(line, file) > 0) begin
      line_number++;
      fields.delete();
      field = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#")
          break;
        if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
          if (field.len() > 0)
            fields.push_back(field);
          field = "";
        end else begin
          field = {field, line.substr(i, i)};
        end
      end
      if (field.len() > 0)
        fields.push_back(field);
      if (fields.size() == 0)
        continue;
      if (fields.size() != 3 || !(fields[0] inside {"0", "1"}) || !(fields[1] inside {"0", "1"}) ||
          !(fields[2] inside {"0", "1", "x", "X"})) begin
        fail($sformatf("%s line %0d: expected TMS TDI TDO, read '%s'", path, line_number, line));
        continue;
      end
      tap_cycle($sformatf("%s line %0d", path, line_number), fields[0] == "1", fields[1] == "1",
                fields[2][0], compared);
      cycles++;
    end
    $fclose(file);
    $display("%s: %0d tck cycles, %0d tdo bits compared, %0d errors, ends in %s", path, cycles,
             compared, error_count - errors_before, state_name(tap_state));
    if (cycles == 0)
      fail($sformatf("sequence %s holds no tck cycle", path));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string paths [$];
    string path;

    #0.01;
    if (stuck) begin
      expected_flags = stuck_flags(stuck_suffix);
      if (expected_flags == 0)
        fail($sformatf("+sram_stuck=%s names no macro of the cluster", stuck_suffix));
      $display("stuck bit planted in %s, flags %05h expected", flag_list(expected_flags), expected_flags);
    end

    path = "";
    for (int i = 0; i < sequence_list.len(); i++) begin
      if (sequence_list[i] == ",") begin
        paths.push_back(path);
        path = "";
      end else begin
        path = {path, sequence_list.substr(i, i)};
      end
    end
    if (path.len() > 0)
      paths.push_back(path);
    if (paths.size() == 0)
      fail("no sequence given (+seq=FILE,FILE)");

    if (hold_core_reset)
      $display("clk %0.3f ns, core and fabric resets held", clk_period_ns);
    else
      $display("clk %0.3f ns, core and fabric resets released", clk_period_ns);
    wait (trst_n === 1'b1);
    #(0.1 + replay_delay_ns);
    foreach (paths[i])
      replay(paths[i]);

    if (stuck && !mbist_done)
      fail("a fault was planted but no MBIST run reported done");
    if (mbist_started && !mbist_done)
      fail("MBIST was started but never read done");
    if (mbist_started && running_reads == 0)
      fail("MBIST was started but never read running");

    $display("%0d errors, %0d clk cycles", error_count, clk_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
