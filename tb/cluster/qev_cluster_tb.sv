// ============================================================================
// qev_cluster_tb.sv : self-checking top-level testbench of the QEV cluster
// ============================================================================

module qev_cluster_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real HCLK_PERIOD_NS = 2.000;
  localparam real TCK_PERIOD_NS  = 20.000;
  localparam real RESET_MIN_NS   = 100.000;

  localparam logic [31:0] ID_VALUE     = 32'h5145_5601;
  localparam logic [31:0] IDCODE_VALUE = 32'h1051_E001;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_POINTS   = 12'h00C;
  localparam logic [11:0] ADDR_CYCLES   = 12'h010;
  localparam logic [11:0] ADDR_PRODUCTS = 12'h014;
  localparam logic [11:0] ADDR_RESULTS  = 12'h018;
  localparam logic [11:0] ADDR_CONST    = 12'h800;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam int SET_A              = 0;
  localparam int SET_B              = 1;
  localparam int SET_C              = 2;   // corner points built by the bench, with set B's constants
  localparam int POINTS_A           = 64;
  localparam int POINTS_B           = 16;
  localparam int POINTS_C           = 4;
  localparam int POINTS_LONG        = 66;
  localparam int POINT_STRIDE       = 24;
  localparam int SENT_WORDS         = 21;
  localparam int PRODUCTS_PER_POINT = 26;
  // 56 points dispatched and eight more held in the staging buffer
  localparam int MAX_IN_FLIGHT      = 64;
  localparam int MBIST_CYCLE_LIMIT  = 20000;
  localparam int AHB_HANG_CYCLES    = 400;
  localparam int RESET_ERROR_CYCLES = 4;

  localparam logic [255:0] MODULUS =
    256'h73eda753299d7d483339d80809a1d80553bda402fffe5bfeffffffff00000001;
  localparam logic [255:0] ONE_MONT =
    256'h1824b159acc5056f998c4fefecbc4ff55884b7fa0003480200000001fffffffe;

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

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_list;
  int    seed           = 1;
  int    max_errors     = 1;
  int    error_count    = 0;
  bit    configured     = 0;
  bit    checks_enabled = 0;
  real   clk_period_ns;
  real   clk_drive_ns;
  real   clk_phase_ns;
  real   hclk_phase_ns;
  real   tck_phase_ns;
  real   watchdog_us;

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("%t  CHECK FAILED  %s", $realtime, message);
    if (error_count >= max_errors)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("%t  %s", $realtime, message);
  endtask

  function automatic bit test_selected(input string name);
    int start;
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        if (test_list.substr(start, i - 1) == name)
          return 1;
        start = i + 1;
      end
    end
    return 0;
  endfunction

  // Seeded generator, independent of the simulator's own
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  function automatic real fraction(input real value);
    return value - $floor(value);
  endfunction

  initial begin : configure
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h2545_F491;
    repeat (4) void'(random32());
    clk_drive_ns  = clk_period_ns * 0.25;
    clk_phase_ns  = clk_period_ns * fraction(0.41421356 + 0.61803399 * seed);
    hclk_phase_ns = HCLK_PERIOD_NS * fraction(0.73205081 + 0.38196601 * seed);
    tck_phase_ns  = TCK_PERIOD_NS * fraction(0.23606798 + 0.14159265 * seed);
    watchdog_us   = 400.0;
    $timeformat(-9, 3, " ns", 14);
    $display("test=%s seed=%0d clk %0.3f ns, phases clk %0.3f hclk %0.3f tck %0.3f ns",
             test_list, seed, clk_period_ns, clk_phase_ns, hclk_phase_ns, tck_phase_ns);
    configured = 1;
  end

  initial begin : watchdog
    wait (configured);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
    finish_run();
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [7:0]   job;
    logic [15:0]  point;
    logic [7:0]   index;
  } column_word_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [15:0]  point;
  } result_t;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  // Column source
  column_word_t column_queue[$];
  int  column_valid_percent = 100;   // chance of offering a queued word in a cycle
  bit  column_offer_junk    = 0;     // keep col_valid high with a word of no job while nothing is queued
  bit  column_offer_queued  = 0;     // the word on col_data is the queue head
  bit  column_window_open   = 0;     // a job may take column words
  int  column_window_job    = 0;
  int  column_window_points = 0;
  int  points_started       = 0;     // of the open job
  int  points_accepted      = 0;
  int  first_accept_cycle   = -1;
  int  words_accepted_total = 0;

  // Result sink
  result_t      result_queue[$];
  ready_mode_t  ready_mode          = READY_HIGH;
  int           ready_percent       = 50;
  int           results_received    = 0;
  int           last_result_cycle   = 0;
  bit           result_hold_exempt  = 0;   // core being held in reset by MBIST
  bit           result_stalled      = 0;
  logic [255:0] stalled_data        = '0;
  logic         stalled_last        = 1'b0;
  bit           unexpected_reported = 0;

  // Jobs
  int job_tag           = 0;
  int start_issue_cycle = 0;
  int start_done_cycle  = 0;

  // TAP
  bit tap_force_tms_high = 0;   // a reset of the TAP is under way
  int tap_capture_cycle  = 0;   // clk count at the last Capture-DR edge
  int tap_update_cycle   = 0;   // clk count at the last Update-DR edge

  // Clock counts, read at an edge they give the count before that edge
  int clk_cycle  = 0;
  int hclk_cycle = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    wait (configured);
    #(clk_phase_ns);
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    wait (configured);
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    tck = 1'b0;
    wait (configured);
    #(tck_phase_ns);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [255:0] constants_a [64];
  logic [255:0] constants_b [64];
  logic [255:0] points_a    [POINTS_A * POINT_STRIDE];
  logic [255:0] points_b    [POINTS_B * POINT_STRIDE];
  logic [255:0] expected_a  [POINTS_A];
  logic [255:0] expected_b  [POINTS_B];
  logic [255:0] points_c    [POINTS_C * POINT_STRIDE];
  logic [255:0] expected_c  [POINTS_C];

  function automatic logic [255:0] constant_value(input int set, input int address);
    return (set == SET_A) ? constants_a[address] : constants_b[address];
  endfunction

  // A job longer than the set repeats it; the residue p mod 8 is kept because both sizes are multiples of 8
  function automatic logic [255:0] point_value(input int set, input int point, input int index);
    if (set == SET_A)
      return points_a[POINT_STRIDE * (point % POINTS_A) + index];
    if (set == SET_C)
      return points_c[POINT_STRIDE * (point % POINTS_C) + index];
    return points_b[POINT_STRIDE * (point % POINTS_B) + index];
  endfunction

  function automatic logic [255:0] expected_value(input int set, input int point);
    if (set == SET_A)
      return expected_a[point % POINTS_A];
    if (set == SET_C)
      return expected_c[point % POINTS_C];
    return expected_b[point % POINTS_B];
  endfunction

  function automatic int set_points(input int set);
    if (set == SET_C)
      return POINTS_C;
    return (set == SET_A) ? POINTS_A : POINTS_B;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s cannot be opened (run from the project root)", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  // Words are preset above r, so a short file leaves a word that fails the range check
  task automatic load_vectors();
    for (int i = 0; i < 64; i++) begin
      constants_a[i] = '1;
      constants_b[i] = '1;
      expected_a[i]  = '1;
    end
    for (int i = 0; i < POINTS_B; i++)
      expected_b[i] = '1;
    for (int i = 0; i < POINTS_A * POINT_STRIDE; i++)
      points_a[i] = '1;
    for (int i = 0; i < POINTS_B * POINT_STRIDE; i++)
      points_b[i] = '1;

    require_file("tests/cases/constants_a.memh");
    require_file("tests/cases/points_a.memh");
    require_file("tests/cases/expected_a.memh");
    require_file("tests/cases/constants_b.memh");
    require_file("tests/cases/points_b.memh");
    require_file("tests/cases/expected_b.memh");
    $readmemh("tests/cases/constants_a.memh", constants_a);
    $readmemh("tests/cases/points_a.memh", points_a);
    $readmemh("tests/cases/expected_a.memh", expected_a);
    $readmemh("tests/cases/constants_b.memh", constants_b);
    $readmemh("tests/cases/points_b.memh", points_b);
    $readmemh("tests/cases/expected_b.memh", expected_b);

    for (int set = SET_A; set <= SET_B; set++) begin
      for (int c = 0; c < 64; c++)
        if (constant_value(set, c) >= MODULUS)
          fail($sformatf("vector set %0d constant %0d missing or not reduced", set, c));
      for (int p = 0; p < set_points(set); p++) begin
        if (expected_value(set, p) >= MODULUS)
          fail($sformatf("vector set %0d quotient %0d missing or not reduced", set, p));
        for (int i = 0; i < SENT_WORDS; i++)
          if (point_value(set, p, i) >= MODULUS)
            fail($sformatf("vector set %0d point %0d word %0d missing or not reduced", set, p, i));
      end
    end
  endtask

  // ==========================================================================
  // Field reference
  // ==========================================================================

  function automatic logic [255:0] field_add(input logic [255:0] x, input logic [255:0] y);
    logic [256:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    if (sum >= {1'b0, MODULUS})
      sum = sum - {1'b0, MODULUS};
    return sum[255:0];
  endfunction

  function automatic logic [255:0] field_sub(input logic [255:0] x, input logic [255:0] y);
    if (x >= y)
      return x - y;
    return x + (MODULUS - y);
  endfunction

  // x * y * 2^-256 mod r, halving once for each bit of R
  function automatic logic [255:0] field_mul(input logic [255:0] x, input logic [255:0] y);
    logic [511:0] product;
    logic [256:0] value;
    product = {256'b0, x} * {256'b0, y};
    value   = {1'b0, 256'(product % {256'b0, MODULUS})};
    repeat (256)
      value = value[0] ? (value + {1'b0, MODULUS}) >> 1 : value >> 1;
    return value[255:0];
  endfunction

  // Quotient of one point from the interface's formula, with the residue's fold constants
  function automatic logic [255:0] reference_quotient(input int set, input int point);
    logic [255:0] v [SENT_WORDS];
    logic [255:0] beta;
    logic [255:0] gamma;
    logic [255:0] term [5];
    logic [255:0] left;
    logic [255:0] right;
    logic [255:0] beta_f;
    logic [255:0] beta_t;
    logic [255:0] sum;
    int           base;

    foreach (v[k])
      v[k] = point_value(set, point, k);
    beta  = constant_value(set, 0);
    gamma = constant_value(set, 1);

    // Gate
    term[0] = field_mul(v[0], field_add(field_mul(v[3], v[1]), v[4]));
    term[0] = field_add(term[0], field_mul(v[5], v[1]));
    term[0] = field_add(term[0], field_mul(v[6], v[2]));
    term[0] = field_add(field_add(term[0], v[7]), v[8]);

    // Permutation
    left  = field_mul(v[12], field_add(field_add(v[0], field_mul(beta, v[15])), gamma));
    left  = field_mul(left, field_add(field_add(v[1], field_mul(constant_value(set, 2), v[15])), gamma));
    left  = field_mul(left, field_add(field_add(v[2], field_mul(constant_value(set, 3), v[15])), gamma));
    right = field_mul(v[13], field_add(field_add(v[0], field_mul(beta, v[9])), gamma));
    right = field_mul(right, field_add(field_add(v[1], field_mul(beta, v[10])), gamma));
    right = field_mul(right, field_add(field_add(v[2], field_mul(beta, v[11])), gamma));
    term[1] = field_sub(left, right);

    // First Lagrange term
    term[2] = field_mul(v[14], field_sub(v[12], ONE_MONT));

    // Lookup
    beta_f  = field_add(beta, v[16]);
    beta_t  = field_add(beta, v[17]);
    term[3] = field_mul(field_mul(field_sub(v[20], v[19]), beta_f), beta_t);
    term[3] = field_add(field_sub(term[3], beta_t), field_mul(v[18], beta_f));
    term[4] = field_mul(v[14], v[19]);

    // Fold
    base = 4 + 5 * (point % 8);
    sum  = '0;
    foreach (term[k])
      sum = field_add(sum, field_mul(term[k], constant_value(set, base + k)));
    return sum;
  endfunction

  // Words of 0, all ones, one set or one clear bit, or random, then reduced below r
  function automatic logic [255:0] corner_value();
    logic [255:0] value;
    logic [31:0]  word;
    for (int w = 0; w < 8; w++) begin
      case (random_range(0, 6))
        0:       word = '0;
        1:       word = '1;
        2:       word = 32'd1;
        3:       word = 32'h8000_0000;
        4:       word = 32'd1 << random_range(0, 31);
        5:       word = ~(32'd1 << random_range(0, 31));
        default: word = random32();
      endcase
      value[32 * w +: 32] = word;
    end
    value[255] = 1'b0;
    if (value >= MODULUS)
      value = value - MODULUS;
    return value;
  endfunction

  // One point per lane. In each, z(x) and R mod r, and phi(wx) and phi(x),
  // agree in bits 248 to 255 and first differ in bits 240 to 247, so whether
  // the subtraction borrows is decided by a carry from that byte through the
  // top one.
  task automatic build_corner_points();
    logic [255:0] phi;
    for (int p = 0; p < POINTS_C; p++) begin
      for (int i = 0; i < POINT_STRIDE; i++)
        points_c[POINT_STRIDE * p + i] = i < SENT_WORDS ? corner_value() : '0;
      phi = corner_value() & ~(256'hFF << 240);
      points_c[POINT_STRIDE * p + 12] = ONE_MONT + (256'd1 << (240 + 2 * p));
      points_c[POINT_STRIDE * p + 19] = phi;
      points_c[POINT_STRIDE * p + 20] = phi + (256'd1 << (241 + 2 * p));
      if (points_c[POINT_STRIDE * p + 14] == 0)
        points_c[POINT_STRIDE * p + 14] = ONE_MONT;
    end
    for (int p = 0; p < POINTS_C; p++)
      expected_c[p] = reference_quotient(SET_C, p);
  endtask

  // The bench's own quotients must agree with the vector files
  task automatic check_reference(input int set, input int points);
    for (int p = 0; p < points; p++)
      if (reference_quotient(set, p) !== expected_value(set, p))
        fail($sformatf("field reference gives %h for vector set %0d point %0d, the file has %h",
                       reference_quotient(set, p), set, p, expected_value(set, p)));
  endtask

  // ==========================================================================
  // Static inputs
  // ==========================================================================

  initial begin
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  // ==========================================================================
  // Column source
  // ==========================================================================


  task automatic column_accept();
    column_word_t word;
    words_accepted_total++;
    if (!column_offer_queued) begin
      fail("a column word of no job was accepted");
      return;
    end
    word = column_queue.pop_front();
    column_offer_queued = 0;
    if (!column_window_open) begin
      fail($sformatf("column word (job %0d point %0d index %0d) accepted while no job may take one",
                     word.job, word.point, word.index));
      return;
    end
    if (int'(word.job) != column_window_job) begin
      fail($sformatf("column word of job %0d accepted during job %0d", word.job, column_window_job));
      return;
    end
    if (word.index == 0) begin
      points_started++;
      if (first_accept_cycle < 0)
        first_accept_cycle = clk_cycle;
    end
    if (word.last) begin
      points_accepted++;
      if (points_accepted == column_window_points)
        column_window_open = 0;
    end
  endtask

  initial begin : column_source
    bit taken;
    col_valid = 1'b0;
    col_data  = '0;
    col_last  = 1'b0;
    wait (configured);
    forever begin
      @(posedge clk);
      if (checks_enabled && col_ready && !column_window_open)
        fail($sformatf("col_ready high while no job may take a column word (job %0d, %0d of %0d points taken)",
                       column_window_job, points_accepted, column_window_points));
      taken = col_valid && col_ready;
      if (checks_enabled && taken)
        column_accept();
      #(clk_drive_ns);
      if (col_valid && !taken && (column_offer_queued || column_offer_junk)) begin
        // a word not taken stays on the port
      end else if (column_queue.size() > 0 && random_range(1, 100) <= column_valid_percent) begin
        col_valid = 1'b1;
        col_data  = column_queue[0].data;
        col_last  = column_queue[0].last;
        column_offer_queued = 1;
      end else if (column_queue.size() == 0 && column_offer_junk) begin
        col_valid = 1'b1;
        col_data  = random256();
        col_last  = random32() % 2 == 0;
        column_offer_queued = 0;
      end else begin
        col_valid = 1'b0;
        col_data  = random256();
        col_last  = random32() % 2 == 0;
        column_offer_queued = 0;
      end
    end
  end

  // Drop every queued word; a word on the port stays offered as a word of no job
  task automatic column_abandon();
    column_queue.delete();
    column_offer_queued = 0;
    column_window_open = 0;
  endtask

  task automatic column_stop_junk();
    column_offer_junk = 0;
    @(posedge clk);
    #(clk_drive_ns);
    if (col_valid && !column_offer_queued)
      col_valid = 1'b0;
  endtask

  // ==========================================================================
  // Result sink
  // ==========================================================================

  initial begin : result_sink
    res_ready = 1'b0;
    wait (configured);
    forever begin
      @(posedge clk);
      if (checks_enabled) begin
        if (result_stalled && rst_n && !result_hold_exempt) begin
          if (!res_valid)
            fail("res_valid fell while res_ready was low");
          else if (res_data !== stalled_data || res_last !== stalled_last)
            fail("res_data or res_last changed while res_ready was low");
        end
        if (res_valid && rst_n) begin
          if (result_queue.size() == 0) begin
            if (!unexpected_reported && !result_hold_exempt)
              fail("res_valid high with no quotient outstanding");
            unexpected_reported = 1;
          end else if (res_ready) begin
            result_check(result_queue.pop_front());
          end
        end
        result_stalled = res_valid && !res_ready && rst_n;
        stalled_data = res_data;
        stalled_last = res_last;
      end
      #(clk_drive_ns);
      case (ready_mode)
        READY_HIGH: res_ready = 1'b1;
        READY_LOW:  res_ready = 1'b0;
        default:    res_ready = random_range(1, 100) <= ready_percent;
      endcase
    end
  end

  task automatic result_check(input result_t expected);
    if (res_data !== expected.data)
      fail($sformatf("quotient of point %0d: expected %h, got %h", expected.point, expected.data, res_data));
    if (res_last !== expected.last)
      fail($sformatf("res_last of point %0d: expected %0d, got %0d", expected.point, expected.last, res_last));
    results_received++;
    last_result_cycle = clk_cycle;
  endtask

  task automatic result_abandon();
    result_queue.delete();
    result_stalled = 0;
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  always @(posedge clk) begin
    if (checks_enabled) begin
      if (!rst_n && (col_ready || res_valid))
        fail($sformatf("rst_n low at a clk edge with col_ready %0d res_valid %0d", col_ready, res_valid));
    end
  end

  // Both handshakes of an edge are counted by then
  always @(posedge clk) begin
    #0.001;
    if (checks_enabled && column_window_job == job_tag && points_started - results_received > MAX_IN_FLIGHT)
      fail($sformatf("%0d points in flight, more than %0d", points_started - results_received, MAX_IN_FLIGHT));
  end

  // rst_n forces both handshakes low at once, even between clock edges
  always @(negedge rst_n) begin
    if (checks_enabled) begin
      #0.001;
      if (col_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("1 ps after rst_n fell: col_ready %b res_valid %b", col_ready, res_valid));
    end
  end

  // A slave in reset drives hreadyout high, from the fall of hresetn on
  always @(posedge hclk) begin
    if (checks_enabled && !hresetn && hreadyout !== 1'b1)
      fail($sformatf("hresetn low at an hclk edge with hreadyout %b", hreadyout));
  end

  always @(negedge hresetn) begin
    if (checks_enabled) begin
      #0.001;
      if (hreadyout !== 1'b1)
        fail($sformatf("1 ps after hresetn fell: hreadyout %b", hreadyout));
    end
  end

  // ==========================================================================
  // AHB-Lite master and bus
  // ==========================================================================

  typedef enum int {TARGET_NONE, TARGET_DUT, TARGET_OTHER} ahb_target_t;

  typedef struct {
    logic [1:0]  trans;
    ahb_target_t target;
    logic        write;
    logic [31:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
  } ahb_beat_t;

  localparam int AHB_BEATS = 64;
  localparam real AHB_DRIVE_NS = 0.3;

  ahb_beat_t   ahb_beat      [AHB_BEATS];
  logic [31:0] ahb_rdata     [AHB_BEATS];
  logic        ahb_error     [AHB_BEATS];
  bit          ahb_completed [AHB_BEATS];
  int          ahb_cycles    [AHB_BEATS];   // hclk edges from the address phase to completion
  int          ahb_address_cycle [AHB_BEATS];
  bit          ahb_aborted      = 0;
  ahb_target_t data_owner       = TARGET_NONE;
  int          other_waits_left = 0;

  assign hready = (data_owner == TARGET_DUT)   ? hreadyout :
                  (data_owner == TARGET_OTHER) ? (other_waits_left == 0) : 1'b1;

  initial begin
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hburst     = 3'd0;
    hprot      = 4'd3;
    hwdata     = '0;
  end

  function automatic logic [31:0] bus_address(input logic [11:0] offset);
    logic [31:0] upper;
    upper = random32();
    return {upper[31:12], offset};
  endfunction

  function automatic ahb_beat_t make_beat(input logic write, input logic [11:0] offset,
                                          input logic [31:0] wdata);
    ahb_beat_t beat;
    beat.trans       = 2'b10;
    beat.target      = TARGET_DUT;
    beat.write       = write;
    beat.addr        = bus_address(offset);
    beat.size        = 3'd2;
    beat.wdata       = wdata;
    beat.other_waits = 0;
    return beat;
  endfunction

  task automatic ahb_drive_address(input int beat);
    if (beat < 0) begin
      hsel   = 1'b0;
      htrans = 2'b00;
      haddr  = random32();
      hwrite = random32() % 2 == 0;
      hsize  = 3'd2;
    end else begin
      hsel   = ahb_beat[beat].target == TARGET_DUT;
      htrans = ahb_beat[beat].trans;
      haddr  = ahb_beat[beat].addr;
      hwrite = ahb_beat[beat].write;
      hsize  = ahb_beat[beat].size;
      hburst = 3'(random32());
      hprot  = 4'(random32());
    end
  endtask

  // Runs beats 0..count-1 back to back, address and data phases overlapped.
  // With aligned set, the caller is already at the drive point of a cycle.
  task automatic ahb_run(input int count, input bit aligned);
    int  address_beat;
    int  data_beat;
    int  data_cycles;
    bit  bus_ready;
    bit  error_first;
    ahb_aborted = 0;
    for (int i = 0; i < count; i++)
      ahb_completed[i] = 0;
    if (!aligned) begin
      @(posedge hclk);
      #(AHB_DRIVE_NS);
    end
    address_beat = 0;
    data_beat = -1;
    data_cycles = 0;
    error_first = 0;
    ahb_drive_address(count > 0 ? 0 : -1);
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1;
        break;
      end
      bus_ready = hready;
      if (data_beat >= 0) begin
        data_cycles++;
        if (data_owner == TARGET_DUT) begin
          if (error_first && !(hresp && hreadyout))
            fail($sformatf("ERROR response of %h: second cycle has hresp %b hreadyout %b",
                           ahb_beat[data_beat].addr, hresp, hreadyout));
          if (hresp && hreadyout && !error_first)
            fail($sformatf("ERROR response of %h without its first cycle", ahb_beat[data_beat].addr));
          error_first = hresp && !hreadyout;
          if (data_cycles > AHB_HANG_CYCLES) begin
            fail($sformatf("AHB transfer to %h not answered after %0d hclk cycles",
                           ahb_beat[data_beat].addr, data_cycles));
            break;
          end
        end
      end
      if (bus_ready) begin
        if (data_beat >= 0) begin
          ahb_rdata[data_beat]     = hrdata;
          ahb_error[data_beat]     = (data_owner == TARGET_DUT) ? hresp : 1'b0;
          ahb_cycles[data_beat]    = data_cycles;
          ahb_completed[data_beat] = 1;
        end
        if (address_beat < count) begin
          data_beat = address_beat;
          ahb_address_cycle[data_beat] = hclk_cycle;
          address_beat++;
        end else begin
          data_beat = -1;
        end
        data_cycles = 0;
        error_first = 0;
      end
      #(AHB_DRIVE_NS);
      if (bus_ready) begin
        data_owner = (data_beat < 0) ? TARGET_NONE :
                     (ahb_beat[data_beat].target == TARGET_DUT) ? TARGET_DUT :
                     (ahb_beat[data_beat].target == TARGET_OTHER && ahb_beat[data_beat].trans[1]) ? TARGET_OTHER :
                     TARGET_NONE;
        other_waits_left = (data_owner == TARGET_OTHER) ? ahb_beat[data_beat].other_waits : 0;
        hwdata = (data_beat >= 0) ? ahb_beat[data_beat].wdata : random32();
        ahb_drive_address(address_beat < count ? address_beat : -1);
        if (data_beat < 0)
          break;
      end else if (other_waits_left > 0) begin
        other_waits_left--;
      end
    end
    if (ahb_aborted) begin
      #(AHB_DRIVE_NS);
      ahb_drive_address(-1);
      data_owner = TARGET_NONE;
      other_waits_left = 0;
    end
  endtask

  task automatic ahb_single(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error,
                            output int cycles, output bit completed);
    ahb_beat[0] = make_beat(write, addr[11:0], wdata);
    ahb_beat[0].addr = addr;
    ahb_beat[0].size = size;
    ahb_run(1, 0);
    rdata = ahb_rdata[0];
    error = ahb_error[0];
    cycles = ahb_cycles[0];
    completed = ahb_completed[0];
  endtask

  function automatic string register_name(input logic [11:0] offset);
    case (offset)
      ADDR_ID:       return "ID";
      ADDR_CTRL:     return "CTRL";
      ADDR_STATUS:   return "STATUS";
      ADDR_POINTS:   return "POINTS";
      ADDR_CYCLES:   return "CYCLES";
      ADDR_PRODUCTS: return "PRODUCTS";
      ADDR_RESULTS:  return "RESULTS";
      default:
        if (offset >= ADDR_CONST)
          return $sformatf("CONST[%0d] slice %0d", (offset - ADDR_CONST) / 32, ((offset - ADDR_CONST) % 32) / 4);
        else
          return $sformatf("offset %h", offset);
    endcase
  endfunction

  function automatic string response_name(input logic error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic reg_read(input logic [11:0] offset, output logic [31:0] data);
    logic error;
    int   cycles;
    bit   completed;
    ahb_single(0, bus_address(offset), 32'h0, 3'd2, data, error, cycles, completed);
    if (!completed)
      fail($sformatf("read of %s abandoned", register_name(offset)));
    else if (error)
      fail($sformatf("read of %s answered ERROR", register_name(offset)));
  endtask

  task automatic reg_expect(input logic [11:0] offset, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(offset, data);
    if (data !== expected)
      fail($sformatf("%s read %h, expected %h", register_name(offset), data, expected));
  endtask

  task automatic reg_write(input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    int   cycles;
    bit   completed;
    ahb_single(1, bus_address(offset), data, 3'd2, rdata, error, cycles, completed);
    if (!completed)
      fail($sformatf("write of %s abandoned", register_name(offset)));
    else if (error)
      fail($sformatf("write of %h to %s answered ERROR", data, register_name(offset)));
  endtask

  // An access that must end with ERROR; max_cycles > 0 also bounds its length
  task automatic reg_expect_error(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                                  input logic [2:0] size, input int max_cycles, input string what);
    logic [31:0] rdata;
    logic error;
    int   cycles;
    bit   completed;
    ahb_single(write, addr, wdata, size, rdata, error, cycles, completed);
    if (!completed)
      fail($sformatf("%s: abandoned", what));
    else if (!error)
      fail($sformatf("%s: answered OKAY, expected ERROR", what));
    else if (max_cycles > 0 && cycles > max_cycles)
      fail($sformatf("%s: ERROR after %0d hclk cycles, at most %0d allowed", what, cycles, max_cycles));
  endtask

  function automatic logic [11:0] const_offset(input int address, input int slice);
    return ADDR_CONST + 12'(32 * address + 4 * slice);
  endfunction

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tap_force_tms_high ? 1'b1 : tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    logic unused;
    repeat (6)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_dr_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_capture_cycle = clk_cycle;
    tap_dr_shift(length, data_in, data_out);
    tap_step(1'b1, 1'b0, unused);
    tap_update_cycle = clk_cycle;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_check_idcode(input logic [63:0] data_out, input string when);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s read %h, expected %h", when, data_out[31:0], IDCODE_VALUE));
  endtask

  // Releases trst_n with tms high and reads IDCODE with tms 0, 1, 0, 0 from the first tck edge
  task automatic tap_release_and_read_idcode();
    logic unused;
    logic [63:0] data_out;
    @(posedge tck);
    #(0.5 + 16.0 * (random_range(0, 999) / 1000.0));
    trst_n = 1'b1;
    #0.5;
    tap_force_tms_high = 0;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_dr_shift(32, 64'(random32()), data_out);
    tap_check_idcode(data_out, "from the first tck edge after trst_n");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_read_idcode(input string when);
    logic [63:0] data_out;
    tap_instruction(IR_IDCODE);
    tap_dr(32, 64'(random32()), data_out);
    tap_check_idcode(data_out, when);
  endtask

  task automatic tap_write_one_bit(input logic [3:0] code, input logic value, output logic previous);
    logic [63:0] data_out;
    tap_instruction(code);
    tap_dr(1, 64'(value), data_out);
    previous = data_out[0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
  end

  // All three resets together with the clocks running, tms high while trst_n rises
  task automatic power_on_reset(input real length_ns, input bit release_tap);
    checks_enabled = 0;
    tms = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    column_abandon();
    result_abandon();
    #0.001;
    if (hreadyout !== 1'b1)
      fail($sformatf("1 ps into the power-on reset: hreadyout %b", hreadyout));
    #(length_ns);
    if (release_tap)
      trst_n = 1'b1;
    #(random_range(0, 1500) / 1000.0);
    hresetn = 1'b1;
    #(random_range(0, 1500) / 1000.0);
    rst_n = 1'b1;
    repeat (8)
      @(posedge hclk);
    checks_enabled = 1;
  endtask

  // Core reset asserted between clk edges
  task automatic core_reset_assert();
    real offset;
    offset = clk_period_ns * (0.05 + 0.9 * (random_range(0, 999) / 1000.0));
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    column_abandon();
    result_abandon();
  endtask

  task automatic core_reset(input real length_ns);
    core_reset_assert();
    #(length_ns);
    rst_n = 1'b1;
    repeat (6)
      @(posedge clk);
  endtask

  task automatic fabric_reset(input real length_ns);
    @(posedge hclk);
    #(0.1 + 1.8 * (random_range(0, 999) / 1000.0));
    hresetn = 1'b0;
    #(length_ns);
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  task automatic queue_columns(input int set, input int points, input int job);
    column_word_t word;
    for (int p = 0; p < points; p++) begin
      for (int i = 0; i < SENT_WORDS; i++) begin
        word.data  = point_value(set, p, i);
        word.last  = (i == SENT_WORDS - 1);
        word.job   = 8'(job);
        word.point = 16'(p);
        word.index = 8'(i);
        column_queue.push_back(word);
      end
    end
  endtask

  task automatic queue_results(input int set, input int points);
    result_t result;
    for (int p = 0; p < points; p++) begin
      result.data  = expected_value(set, p);
      result.last  = (p == points - 1);
      result.point = 16'(p);
      result_queue.push_back(result);
    end
  endtask

  task automatic open_column_window(input int points, input int job);
    column_window_job = job;
    column_window_points = points;
    points_started = 0;
    points_accepted = 0;
    results_received = 0;
    first_accept_cycle = -1;
    unexpected_reported = 0;
    column_window_open = 1;
  endtask

  // POINTS, then START; the columns of the job must already be queued
  task automatic start_job(input int points, input int job);
    reg_write(ADDR_POINTS, 32'(points));
    open_column_window(points, job);
    start_issue_cycle = clk_cycle;
    reg_write(ADDR_CTRL, 32'h1);
    start_done_cycle = clk_cycle;
  endtask

  task automatic queue_and_start(input int set, input int points);
    job_tag++;
    queue_columns(set, points, job_tag);
    queue_results(set, points);
    start_job(points, job_tag);
  endtask

  task automatic wait_results(input int limit_cycles, input string what);
    int start;
    start = clk_cycle;
    while (result_queue.size() != 0) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d quotients received, %0d still outstanding after %0d cycles (%0d points accepted)",
                       what, results_received, result_queue.size(), limit_cycles, points_accepted));
        return;
      end
    end
  endtask

  // Counters and status of a finished job
  task automatic check_job_registers(input int points);
    logic [31:0] cycles;
    int low;
    int high;
    reg_expect(ADDR_STATUS, STATUS_DONE);
    reg_expect(ADDR_POINTS, 32'(points));
    reg_expect(ADDR_PRODUCTS, 32'(PRODUCTS_PER_POINT * points));
    reg_expect(ADDR_RESULTS, 32'(points));
    reg_read(ADDR_CYCLES, cycles);
    low  = last_result_cycle - start_done_cycle - 4;
    high = last_result_cycle - start_issue_cycle + 4;
    if (int'(cycles) < low || int'(cycles) > high)
      fail($sformatf("CYCLES read %0d, expected %0d to %0d", cycles, low, high));
  endtask

  task automatic run_job(input int set, input int points, input string what);
    queue_and_start(set, points);
    wait_results(points * 1400 + 12000, what);
    check_job_registers(points);
  endtask

  // Eight slice writes per constant, slice 7 last; slices 0 to 6 shuffled if asked
  task automatic load_constants(input int set, input int count, input bit shuffle);
    int order [7];
    int swap;
    int other;
    logic [255:0] value;
    for (int c = 0; c < count; c++) begin
      for (int s = 0; s < 7; s++)
        order[s] = s;
      if (shuffle) begin
        for (int s = 6; s > 0; s--) begin
          other = random_range(0, s);
          swap = order[s];
          order[s] = order[other];
          order[other] = swap;
        end
      end
      value = constant_value(set, c);
      for (int s = 0; s < 7; s++)
        reg_write(const_offset(c, order[s]), value[32 * order[s] +: 32]);
      reg_write(const_offset(c, 7), value[255:224]);
    end
  endtask

  task automatic check_constant(input int address, input logic [255:0] expected);
    logic [31:0] data;
    for (int s = 0; s < 8; s++) begin
      reg_read(const_offset(address, s), data);
      if (data !== expected[32 * s +: 32])
        fail($sformatf("CONST[%0d] slice %0d read %h, expected %h", address, s, data, expected[32 * s +: 32]));
    end
  endtask

  task automatic check_constants(input int set, input int count);
    for (int c = 0; c < count; c++)
      check_constant(c, constant_value(set, c));
  endtask

  // ==========================================================================
  // MBIST through the TAP
  // ==========================================================================

  task automatic mbist_read_status(output logic [21:0] status);
    logic [63:0] data_out;
    tap_dr(22, 64'h0, data_out);
    status = data_out[21:0];
  endtask

  task automatic mbist_start();
    logic previous;
    tap_write_one_bit(IR_MBIST_RUN, 1'b1, previous);
    if (previous !== 1'b0)
      fail("MBIST_RUN captured 1 before the run was started");
  endtask

  task automatic mbist_stop();
    logic previous;
    tap_write_one_bit(IR_MBIST_RUN, 1'b0, previous);
    if (previous !== 1'b1)
      fail("MBIST_RUN captured 0 while a run was enabled");
  endtask

  // Polls MBIST_STATUS until done; the run started at tap_update_cycle
  task automatic mbist_wait(output logic [19:0] flags);
    logic [21:0] status;
    int start;
    int polls;
    start = tap_update_cycle;
    polls = 0;
    tap_instruction(IR_MBIST_STATUS);
    forever begin
      tap_idle(random_range(4, 12));
      mbist_read_status(status);
      polls++;
      if (status[20]) begin
        if (status[21])
          fail("MBIST_STATUS has done and running both set");
        if (tap_capture_cycle - start > MBIST_CYCLE_LIMIT)
          fail($sformatf("MBIST done first seen %0d clk cycles after the start, limit %0d",
                         tap_capture_cycle - start, MBIST_CYCLE_LIMIT));
        note($sformatf("MBIST done within %0d clk cycles, flags %05h", tap_capture_cycle - start, status[19:0]));
        flags = status[19:0];
        return;
      end
      if (polls == 1 && !status[21])
        fail($sformatf("MBIST_STATUS %06h at the first poll: running not set", status));
      if (tap_capture_cycle - start > MBIST_CYCLE_LIMIT) begin
        fail($sformatf("MBIST not done %0d clk cycles after the start (status %06h)",
                       tap_capture_cycle - start, status));
        flags = status[19:0];
        return;
      end
    end
  endtask

  // Path of the macro behind each fail flag
  function automatic string flag_macro(input int flag);
    case (flag)
      16:      return "u_stage.u_ram_lo.u_macro";
      17:      return "u_stage.u_ram_hi.u_macro";
      18:      return "u_const.u_ram.u_macro";
      19:      return "u_collect.u_ram.u_macro";
      default: return $sformatf("u_lane%0d.u_colbuf.u_ram%0d.u_macro", flag / 4, flag % 4);
    endcase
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

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int cycles_per_point;
    note("workload: constants of job A, 64 points, source always valid, res_ready high");
    tap_read_idcode("after power-on");
    load_constants(SET_A, 64, 0);
    column_valid_percent = 100;
    ready_mode = READY_HIGH;
    job_tag++;
    queue_columns(SET_A, POINTS_A, job_tag);
    queue_results(SET_A, POINTS_A);
    repeat (20)
      @(posedge clk);
    start_job(POINTS_A, job_tag);
    reg_expect(ADDR_STATUS, STATUS_BUSY);
    wait_results(POINTS_A * 1400 + 12000, "workload");
    cycles_per_point = (last_result_cycle - first_accept_cycle + POINTS_A - 1) / POINTS_A;
    $display("FIGURE cycles_per_point %0d", cycles_per_point);
    note($sformatf("first column word at cycle %0d, last quotient at cycle %0d",
                   first_accept_cycle, last_result_cycle));
    check_job_registers(POINTS_A);
    reg_expect(ADDR_ID, ID_VALUE);
  endtask

  // ==========================================================================
  // Test: jobs
  // ==========================================================================

  task automatic test_jobs();
    int POINTS_FIRST;
    int POINTS_SECOND;
    int address;
    logic [31:0] data;
    logic [255:0] holding;
    int job_a;
    int job_b;

    // One point per lane in each job: residues 0 to 3 read constants 0 to 23
    POINTS_FIRST = 4;
    POINTS_SECOND = 4;
    note("jobs: START with POINTS = 0");
    load_constants(SET_A, 24, 0);
    reg_expect(ADDR_POINTS, 32'h0);
    reg_expect_error(1, bus_address(ADDR_CTRL), 32'h1, 3'd2, 0, "START with POINTS = 0");
    reg_expect(ADDR_STATUS, 32'h0);

    note("jobs: job A, with job B's columns queued behind it");
    column_valid_percent = 100;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    job_a = ++job_tag;
    job_b = ++job_tag;
    queue_columns(SET_A, POINTS_FIRST, job_a);
    queue_columns(SET_B, POINTS_SECOND, job_b);
    queue_results(SET_A, POINTS_FIRST);
    start_job(POINTS_FIRST, job_a);

    note("jobs: requests while busy");
    reg_expect(ADDR_STATUS, STATUS_BUSY);
    reg_expect_error(1, bus_address(ADDR_CTRL), 32'h1, 3'd2, 0, "START while busy");
    reg_expect_error(1, bus_address(ADDR_POINTS), 32'd5, 3'd2, 0, "POINTS write while busy");
    reg_expect(ADDR_POINTS, 32'(POINTS_FIRST));
    reg_expect_error(1, bus_address(const_offset(5, 0)), 32'hDEAD_BEEF, 3'd2, 0, "CONST slice 0 write while busy");
    reg_expect_error(1, bus_address(const_offset(5, 7)), 32'hDEAD_BEEF, 3'd2, 0, "CONST slice 7 write while busy");
    reg_expect_error(0, bus_address(const_offset(5, 3)), 32'h0, 3'd2, 0, "CONST read while busy");
    reg_expect(ADDR_STATUS, STATUS_BUSY);
    reg_expect(ADDR_ID, ID_VALUE);
    wait_results(POINTS_FIRST * 1400 + 12000, "job A");
    check_job_registers(POINTS_FIRST);

    // The refused slice writes must not have reached the holding register, which
    // still holds constant 23 of job A from its last commit.
    note("jobs: a lone slice 7 write commits the holding register");
    reg_write(const_offset(40, 7), 32'h1234_5678);
    holding = constants_a[23];
    holding[255:224] = 32'h1234_5678;
    check_constant(40, holding);
    check_constant(5, constants_a[5]);

    note("jobs: constants of job B, slices 0 to 6 shuffled, some read back");
    load_constants(SET_B, 64, 1);
    for (int i = 0; i < 12; i++) begin
      address = random_range(0, 63);
      check_constant(address, constants_b[address]);
    end
    check_constant(40, constants_b[40]);
    reg_expect(ADDR_STATUS, STATUS_DONE);

    note("jobs: job B");
    queue_results(SET_B, POINTS_SECOND);
    start_job(POINTS_SECOND, job_b);
    reg_expect(ADDR_STATUS, STATUS_BUSY);
    wait_results(POINTS_SECOND * 1400 + 12000, "job B");
    check_job_registers(POINTS_SECOND);

    // Quotients of corner points come from the bench's own field reference,
    // which must first agree with the vector files
    note("jobs: corner points on job B's constants, one per lane");
    check_reference(SET_A, POINTS_A);
    check_reference(SET_B, POINTS_B);
    build_corner_points();
    run_job(SET_C, POINTS_C, "corner job");
  endtask

  // ==========================================================================
  // Test: ahb
  // ==========================================================================

  logic [11:0] unmapped_offsets  [8] = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'h7E0, 12'h024};
  logic [11:0] read_only_offsets [5] = '{ADDR_ID, ADDR_STATUS, ADDR_CYCLES, ADDR_PRODUCTS, ADDR_RESULTS};

  // Expected outcome of one beat in an idle cluster whose POINTS, CONST[9] and holding register are modelled
  logic [31:0]  model_points  = '0;
  logic [255:0] model_const9  = '0;
  logic [255:0] model_holding = '0;

  task automatic test_ahb();
    logic [31:0] data;
    logic [255:0] value;
    int count;
    int points_value;

    note("ahb: ID with upper address bits set");
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_POINTS, 32'h0);
    reg_expect(ADDR_CYCLES, 32'h0);
    reg_expect(ADDR_PRODUCTS, 32'h0);
    reg_expect(ADDR_RESULTS, 32'h0);

    note("ahb: POINTS and CONST read back");
    reg_write(ADDR_POINTS, 32'h0000_1234);
    reg_expect(ADDR_POINTS, 32'h0000_1234);
    reg_write(ADDR_POINTS, 32'hABCD_5678);
    reg_read(ADDR_POINTS, data);
    if (data[15:0] !== 16'h5678)
      fail($sformatf("POINTS read %h after writing abcd5678", data));
    if (data[31:16] !== 16'h0)
      note($sformatf("POINTS bits 31:16 read back as %h", data[31:16]));
    points_value = 16'h5678;
    value = random256();
    for (int s = 0; s < 8; s++)
      reg_write(const_offset(3, s), value[32 * s +: 32]);
    check_constant(3, value);

    note("ahb: transfer size and alignment");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_expect_error(0, bus_address(ADDR_ID), 32'h0, 3'(size), 0, $sformatf("read of ID with hsize %0d", size));
      reg_expect_error(1, bus_address(ADDR_POINTS), 32'h11, 3'(size), 0, $sformatf("write of POINTS with hsize %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_expect_error(0, bus_address(ADDR_ID + 12'(offset)), 32'h0, 3'd2, 0, $sformatf("read of ID + %0d", offset));
      reg_expect_error(1, bus_address(ADDR_POINTS + 12'(offset)), 32'h22, 3'd2, 0, $sformatf("write of POINTS + %0d", offset));
      reg_expect_error(1, bus_address(const_offset(3, 1) + 12'(offset)), 32'h33, 3'd2, 0, "write of CONST + offset");
    end
    reg_expect(ADDR_POINTS, 32'(points_value));
    check_constant(3, value);

    note("ahb: unmapped offsets");
    foreach (unmapped_offsets[i]) begin
      reg_expect_error(0, bus_address(unmapped_offsets[i]), 32'h0, 3'd2, 0,
                       $sformatf("read of unmapped %h", unmapped_offsets[i]));
      reg_expect_error(1, bus_address(unmapped_offsets[i]), 32'h44, 3'd2, 0,
                       $sformatf("write of unmapped %h", unmapped_offsets[i]));
    end

    note("ahb: read-only registers");
    foreach (read_only_offsets[i])
      reg_expect_error(1, bus_address(read_only_offsets[i]), 32'hFFFF_FFFF, 3'd2, 0,
                       $sformatf("write of %s", register_name(read_only_offsets[i])));
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_CYCLES, 32'h0);
    reg_expect(ADDR_PRODUCTS, 32'h0);
    reg_expect(ADDR_RESULTS, 32'h0);
    reg_expect(ADDR_POINTS, 32'(points_value));

    note("ahb: back-to-back transfers with ERRORs, idle and busy cycles between them");
    ahb_back_to_back();

    note("ahb: hready low from another slave");
    ahb_other_slave();

    note("ahb: random mixes");
    for (int round = 0; round < 6; round++)
      ahb_random_mix();
  endtask

  task automatic beat_outcome(input int index, output bit expect_error, output bit check_data,
                              output logic [31:0] expected);
    ahb_beat_t beat;
    logic [11:0] offset;
    int slice;
    beat = ahb_beat[index];
    offset = beat.addr[11:0];
    expect_error = 0;
    check_data = 0;
    expected = '0;
    if (beat.target != TARGET_DUT || !beat.trans[1])
      return;
    if (beat.size != 3'd2 || offset[1:0] != 2'b00) begin
      expect_error = 1;
      return;
    end
    if (offset >= ADDR_CONST) begin
      if ((offset - ADDR_CONST) / 32 != 9) begin
        expect_error = 0;
        return;
      end
      slice = int'(((offset - ADDR_CONST) % 32) / 4);
      if (beat.write) begin
        model_holding[32 * slice +: 32] = beat.wdata;
        if (slice == 7)
          model_const9 = model_holding;
      end else begin
        check_data = 1;
        expected = model_const9[32 * slice +: 32];
      end
      return;
    end
    case (offset)
      ADDR_ID: begin
        expect_error = beat.write;
        check_data = !beat.write;
        expected = ID_VALUE;
      end
      ADDR_CTRL: begin
        check_data = !beat.write;
        expected = 32'h0;
      end
      ADDR_POINTS: begin
        if (beat.write)
          model_points = {16'h0, beat.wdata[15:0]};
        else begin
          check_data = 1;
          expected = model_points;
        end
      end
      ADDR_STATUS, ADDR_CYCLES, ADDR_PRODUCTS, ADDR_RESULTS: begin
        expect_error = beat.write;
        check_data = !beat.write;
        expected = 32'h0;
      end
      default:
        expect_error = 1;
    endcase
  endtask

  task automatic check_beats(input int count, input string what);
    bit expect_error;
    bit check_data;
    logic [31:0] expected;
    for (int i = 0; i < count; i++) begin
      beat_outcome(i, expect_error, check_data, expected);
      if (!ahb_completed[i]) begin
        fail($sformatf("%s beat %0d not completed", what, i));
        continue;
      end
      if (ahb_beat[i].target != TARGET_DUT)
        continue;
      if (!ahb_beat[i].trans[1]) begin
        if (ahb_error[i] || ahb_cycles[i] != 1)
          fail($sformatf("%s beat %0d: htrans %b with hsel answered error %0d after %0d cycles, expected OKAY with no wait",
                         what, i, ahb_beat[i].trans, ahb_error[i], ahb_cycles[i]));
        continue;
      end
      if (ahb_error[i] !== expect_error)
        fail($sformatf("%s beat %0d (%s %s, hsize %0d): response %s, expected %s", what, i,
                       ahb_beat[i].write ? "write" : "read ", register_name(ahb_beat[i].addr[11:0]),
                       ahb_beat[i].size, response_name(ahb_error[i]), response_name(expect_error)));
      else if (check_data && !expect_error && !ahb_beat[i].write && ahb_rdata[i] !== expected)
        fail($sformatf("%s beat %0d: read of %s gave %h, expected %h", what, i,
                       register_name(ahb_beat[i].addr[11:0]), ahb_rdata[i], expected));
    end
  endtask

  task automatic model_sync();
    logic [31:0] data;
    reg_read(ADDR_POINTS, data);
    model_points = data;
    for (int s = 0; s < 8; s++) begin
      reg_read(const_offset(9, s), data);
      model_const9[32 * s +: 32] = data;
    end
  endtask

  task automatic ahb_back_to_back();
    int count;
    ahb_beat_t idle_beat;

    // Fill the holding register with constant 9 so that the model knows it
    model_const9 = random256();
    for (int s = 0; s < 8; s++)
      reg_write(const_offset(9, s), model_const9[32 * s +: 32]);
    model_holding = model_const9;
    model_sync();

    count = 0;
    ahb_beat[count++] = make_beat(1, ADDR_POINTS, 32'h0000_0021);
    ahb_beat[count++] = make_beat(0, ADDR_POINTS, 32'h0);
    ahb_beat[count++] = make_beat(1, 12'h01C, 32'h5555_5555);
    ahb_beat[count++] = make_beat(0, ADDR_ID, 32'h0);
    ahb_beat[count++] = make_beat(1, ADDR_ID, 32'h0);
    ahb_beat[count++] = make_beat(1, ADDR_POINTS, 32'h0000_0042);
    ahb_beat[count]   = make_beat(0, ADDR_ID, 32'h0);
    ahb_beat[count++].size = 3'd1;
    ahb_beat[count++] = make_beat(0, ADDR_POINTS, 32'h0);
    idle_beat = make_beat(0, ADDR_POINTS, 32'h0);
    idle_beat.trans = 2'b00;
    ahb_beat[count++] = idle_beat;
    ahb_beat[count++] = make_beat(1, const_offset(9, 2), 32'hCAFE_0002);
    idle_beat.trans = 2'b01;
    ahb_beat[count++] = idle_beat;
    ahb_beat[count++] = make_beat(1, const_offset(9, 7), 32'hCAFE_0007);
    for (int s = 0; s < 4; s++) begin
      ahb_beat[count] = make_beat(0, const_offset(9, s), 32'h0);
      if (s > 0) begin
        ahb_beat[count].trans = 2'b11;
        ahb_beat[count].addr = ahb_beat[count - 1].addr + 4;
      end
      count++;
    end
    ahb_beat[count++] = make_beat(0, const_offset(9, 7), 32'h0);
    ahb_beat[count++] = make_beat(0, ADDR_STATUS, 32'h0);
    ahb_run(count, 0);
    check_beats(count, "back-to-back");
  endtask

  // Another slave holds hready low while this slave's address phase waits. The
  // other slave's write data is on hwdata meanwhile, so a slave that started
  // early would write it.
  task automatic ahb_other_slave();
    int count;
    model_sync();
    count = 0;
    ahb_beat[count] = make_beat(1, 12'h000, 32'hBAD0_BAD0);
    ahb_beat[count].target = TARGET_OTHER;
    ahb_beat[count++].other_waits = 5;
    ahb_beat[count++] = make_beat(1, ADDR_POINTS, 32'h0000_0777);
    ahb_beat[count] = make_beat(0, 12'h000, 32'hBAD1_BAD1);
    ahb_beat[count].target = TARGET_OTHER;
    ahb_beat[count++].other_waits = 3;
    ahb_beat[count++] = make_beat(0, ADDR_POINTS, 32'h0);
    ahb_beat[count] = make_beat(1, 12'h000, 32'hBAD2_BAD2);
    ahb_beat[count].target = TARGET_OTHER;
    ahb_beat[count++].other_waits = 7;
    ahb_beat[count++] = make_beat(1, const_offset(9, 7), 32'h7777_0007);
    ahb_beat[count] = make_beat(1, 12'h000, 32'hBAD3_BAD3);
    ahb_beat[count].target = TARGET_OTHER;
    ahb_beat[count++].other_waits = 2;
    ahb_beat[count++] = make_beat(1, 12'h01C, 32'h0);
    ahb_beat[count] = make_beat(1, 12'h000, 32'hBAD4_BAD4);
    ahb_beat[count].target = TARGET_OTHER;
    ahb_beat[count++].other_waits = 4;
    ahb_beat[count++] = make_beat(0, const_offset(9, 7), 32'h0);
    ahb_run(count, 0);
    check_beats(count, "other slave");
    reg_expect(ADDR_POINTS, 32'h0000_0777);
  endtask

  task automatic ahb_random_mix();
    int count;
    int choice;
    logic [11:0] offset;
    model_sync();
    count = random_range(6, 24);
    for (int i = 0; i < count; i++) begin
      choice = random_range(0, 99);
      if (choice < 10)
        offset = unmapped_offsets[random_range(0, 7)];
      else if (choice < 40)
        offset = ADDR_POINTS;
      else if (choice < 75)
        offset = const_offset(9, random_range(0, 7));
      else
        offset = read_only_offsets[random_range(0, 4)];
      ahb_beat[i] = make_beat(random_range(0, 1) == 1, offset, random32());
      if (offset == ADDR_POINTS && ahb_beat[i].write)
        ahb_beat[i].wdata[31:16] = 16'h0;
      choice = random_range(0, 99);
      if (choice < 8)
        ahb_beat[i].size = 3'(random_range(0, 1));
      else if (choice < 14)
        ahb_beat[i].addr[1:0] = 2'(random_range(1, 3));
      else if (choice < 24)
        ahb_beat[i].trans = 2'b00;
      else if (choice < 34) begin
        ahb_beat[i].target = TARGET_OTHER;
        ahb_beat[i].other_waits = random_range(0, 5);
      end else if (choice < 40) begin
        ahb_beat[i].target = TARGET_NONE;
        ahb_beat[i].trans = 2'b00;
      end
    end
    ahb_run(count, 0);
    check_beats(count, "random mix");
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    int stall_start;
    int words_before;
    logic [31:0] data;

    // More than 64 points, so that point numbers wrap in the reorder buffer
    note($sformatf("backpressure: %0d points with res_ready low until %0d points are in flight", POINTS_LONG, MAX_IN_FLIGHT));
    load_constants(SET_A, 44, 0);
    column_valid_percent = 100;
    ready_mode = READY_LOW;
    job_tag++;
    queue_columns(SET_A, POINTS_LONG, job_tag);
    queue_results(SET_A, POINTS_LONG);
    start_job(POINTS_LONG, job_tag);

    stall_start = clk_cycle;
    while (points_accepted < MAX_IN_FLIGHT) begin
      @(posedge clk);
      if (clk_cycle - stall_start > MAX_IN_FLIGHT * 1200 + 20000) begin
        fail($sformatf("with res_ready low, only %0d points were taken", points_accepted));
        return;
      end
    end
    note($sformatf("%0d points taken after %0d cycles", MAX_IN_FLIGHT, clk_cycle - stall_start));

    // Lanes keep finishing behind the held quotient; nothing more is taken meanwhile
    words_before = words_accepted_total;
    repeat (4000)
      @(posedge clk);
    if (words_accepted_total != words_before)
      fail($sformatf("%0d column words taken with %0d points in flight", words_accepted_total - words_before, MAX_IN_FLIGHT));
    if (!res_valid)
      fail("res_valid low after 4,000 stalled cycles");
    if (results_received != 0)
      fail("a quotient left while res_ready was low");
    reg_read(ADDR_STATUS, data);
    if (data !== STATUS_BUSY)
      fail($sformatf("STATUS read %h while stalled", data));

    note("backpressure: random source and res_ready, then another long stall");
    column_valid_percent = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    repeat (1500)
      @(posedge clk);
    ready_mode = READY_LOW;
    repeat (2500)
      @(posedge clk);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_results(40000, "backpressure job");
    check_job_registers(POINTS_LONG);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] rdata;
    logic error;
    int cycles;
    bit completed;
    logic [255:0] junk;
    bit core_down;
    real offset;
    int reset_fall_hclk;

    // hreadyout rises with hresetn while a read waits on the core, before
    // any hclk edge, and stays high while hresetn is low (port monitors)
    note("resets: hresetn 500 ps after an hclk edge while a STATUS read waits");
    fork
      begin
        ahb_single(0, bus_address(ADDR_STATUS), 32'h0, 3'd2, rdata, error, cycles, completed);
        if (!ahb_aborted)
          fail("STATUS read not cut by hresetn");
      end
      begin
        do
          @(posedge hclk);
        while (!(data_owner == TARGET_DUT && !hreadyout));
        #0.5;
        hresetn = 1'b0;
      end
    join
    #(RESET_MIN_NS);
    fabric_first_access();

    // Jobs of one point per lane read constants 0 to 23
    load_constants(SET_A, 24, 0);

    // rst_n mid-job between clk edges, while col_valid, col_ready and res_valid
    // are all high and STATUS reads keep crossing
    note("resets: rst_n mid-job with col_valid, col_ready and res_valid high");
    column_valid_percent = 100;
    column_offer_junk = 1;
    ready_mode = READY_HIGH;
    queue_and_start(SET_A, POINTS_A);
    wait_count(2);
    ready_mode = READY_LOW;
    core_down = 0;
    fork
      begin
        while (!core_down) begin
          ahb_single(0, bus_address(ADDR_STATUS), 32'h0, 3'd2, rdata, error, cycles, completed);
          if (!completed)
            fail("STATUS read abandoned with hresetn high");
          else if (error && !core_down)
            fail("STATUS read answered ERROR before rst_n fell");
          else if (!error && rdata !== STATUS_BUSY)
            fail($sformatf("STATUS read answered OKAY with %h around rst_n", rdata));
        end
        note($sformatf("access crossing when rst_n fell: %s after %0d hclk cycles",
                       response_name(error), cycles));
        // edges from the fall of rst_n up to and including the completing one
        if (error && ahb_address_cycle[0] + cycles - reset_fall_hclk + 1 > RESET_ERROR_CYCLES + 1)
          fail($sformatf("access waiting on the core ended on the %0dth hclk edge after rst_n fell, at most %0d allowed",
                         ahb_address_cycle[0] + cycles - reset_fall_hclk + 1, RESET_ERROR_CYCLES + 1));
      end
      begin
        repeat (random_range(20, 200))
          @(posedge clk);
        offset = clk_period_ns * (0.05 + 0.9 * (random_range(0, 999) / 1000.0));
        forever begin
          @(posedge clk);
          #(offset);
          if (col_valid && col_ready && res_valid)
            break;
        end
        rst_n = 1'b0;
        reset_fall_hclk = hclk_cycle;
        core_down = 1;
        column_abandon();
        result_abandon();
      end
    join
    if (!col_valid)
      fail("bench: col_valid not held through the reset");

    repeat (10)
      @(posedge hclk);
    reg_expect_error(0, bus_address(ADDR_ID), 32'h0, 3'd2, RESET_ERROR_CYCLES, "read of ID while rst_n is low");
    reg_expect_error(1, bus_address(ADDR_POINTS), 32'h3, 3'd2, RESET_ERROR_CYCLES, "write of POINTS while rst_n is low");
    note("resets: hresetn alone while rst_n is low, accesses in the first four hclk cycles after its release");
    fabric_release_refusals("rst_n low");
    #(RESET_MIN_NS);

    // An access in the first hclk cycle after the release; OKAY means it was performed
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    rst_n = 1'b1;
    ahb_beat[0] = make_beat(1, ADDR_POINTS, 32'h0000_0009);
    ahb_run(1, 1);
    if (!ahb_completed[0])
      fail("write in the first hclk cycle after rst_n rose was abandoned");
    note($sformatf("write in the first hclk cycle after rst_n rose: %s", response_name(ahb_error[0])));
    reg_expect(ADDR_POINTS, ahb_error[0] ? 32'h0 : 32'h9);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_CYCLES, 32'h0);
    reg_expect(ADDR_PRODUCTS, 32'h0);
    reg_expect(ADDR_RESULTS, 32'h0);
    column_stop_junk();

    note("resets: the holding register is cleared by rst_n");
    junk = random256();
    for (int s = 0; s < 7; s++)
      reg_write(const_offset(50, s), junk[32 * s +: 32]);
    core_reset(RESET_MIN_NS + 10.0);
    repeat (10)
      @(posedge hclk);
    reg_write(const_offset(50, 7), 32'hA5A5_0050);
    check_constant(50, {32'hA5A5_0050, 224'h0});

    // This job also shows the cluster working after rst_n
    note("resets: a new job on the constants kept in the store, with hresetn mid-transfer and then trst_n alone");
    check_constant(0, constants_a[0]);
    column_valid_percent = 100;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    queue_and_start(SET_A, 4);
    fork
      begin
        while (!ahb_aborted) begin
          ahb_single(0, bus_address(ADDR_STATUS), 32'h0, 3'd2, rdata, error, cycles, completed);
          if (completed && (error || rdata !== STATUS_BUSY))
            fail($sformatf("STATUS during the job: error %0d data %h", error, rdata));
        end
      end
      begin
        repeat (random_range(40, 400))
          @(posedge hclk);
        #(random_range(0, 1999) / 1000.0);
        hresetn = 1'b0;
      end
    join
    #(RESET_MIN_NS);
    fabric_first_access();

    // trst_n alone while the TAP shifts and the job runs
    fork
      begin
        logic [63:0] data_out;
        logic [3:0] captured;
        tap_logic_reset();
        tap_ir(IR_BYPASS, captured);
        tap_dr(40, {random32(), random32()}, data_out);
      end
      begin
        repeat (random_range(3, 30))
          @(posedge tck);
        #(random_range(0, 19000) / 1000.0);
        tap_force_tms_high = 1;
        tms = 1'b1;
        trst_n = 1'b0;
        #(RESET_MIN_NS);
      end
    join
    tap_release_and_read_idcode();
    reg_expect(ADDR_ID, ID_VALUE);
    wait_results(4 * 1400 + 12000, "job during hresetn and trst_n");
    check_job_registers(4);

    // hresetn during a POINTS write while idle: performed at most once
    note("resets: hresetn during a POINTS write while idle");
    fork
      begin
        ahb_single(1, bus_address(ADDR_POINTS), 32'h0000_0033, 3'd2, rdata, error, cycles, completed);
      end
      begin
        repeat (random_range(1, 4))
          @(posedge hclk);
        #(random_range(0, 1999) / 1000.0);
        hresetn = 1'b0;
      end
    join
    #(RESET_MIN_NS);
    fabric_first_access();
    reg_read(ADDR_POINTS, data);
    if (data !== 32'h4 && data !== 32'h33)
      fail($sformatf("POINTS read %h after hresetn during its write", data));
    note($sformatf("POINTS write cut by hresetn: %s", (data == 32'h33) ? "performed    " : "not performed"));
  endtask

  // Releases hresetn and serves a NONSEQ read of ID sampled at the first hclk edge after it
  task automatic fabric_first_access();
    @(posedge hclk);
    #(0.1 + 1.7 * (random_range(0, 999) / 1000.0));
    hresetn = 1'b1;
    ahb_beat[0] = make_beat(0, ADDR_ID, 32'h0);
    ahb_run(1, 1);
    if (!ahb_completed[0])
      fail("read of ID in the first hclk cycle after hresetn rose was abandoned");
    else if (ahb_error[0] || ahb_rdata[0] !== ID_VALUE)
      fail($sformatf("read of ID in the first hclk cycle after hresetn rose: error %0d data %h",
                     ahb_error[0], ahb_rdata[0]));
    else
      note($sformatf("read of ID in the first hclk cycle after hresetn rose: OKAY after %0d hclk cycles",
                     ahb_cycles[0]));
  endtask

  // hresetn alone while the core cannot answer (rst_n low or the core held
  // by MBIST): held low from a random phase for the minimum length and
  // released just after an hclk edge. A read of ID and a write of POINTS
  // are each sampled at the first, second, third and fourth hclk edge after
  // the release; each must complete with ERROR at most RESET_ERROR_CYCLES
  // hclk cycles after the edge that samples its address phase.
  task automatic fabric_release_refusals(input string held);
    for (int edge_after = 1; edge_after <= 4; edge_after++) begin
      for (int write = 0; write < 2; write++) begin
        fabric_reset(RESET_MIN_NS);
        repeat (edge_after - 1)
          @(posedge hclk);
        if (edge_after > 1)
          #(AHB_DRIVE_NS);
        ahb_beat[0] = write ? make_beat(1, ADDR_POINTS, 32'h0000_0005) : make_beat(0, ADDR_ID, 32'h0);
        ahb_run(1, 1);
        if (!ahb_completed[0])
          fail($sformatf("%s: %s sampled at hclk edge %0d after hresetn rose was abandoned",
                         held, write ? "write of POINTS" : "read of ID", edge_after));
        else if (!ahb_error[0])
          fail($sformatf("%s: %s sampled at hclk edge %0d after hresetn rose answered OKAY, expected ERROR",
                         held, write ? "write of POINTS" : "read of ID", edge_after));
        else if (ahb_cycles[0] > RESET_ERROR_CYCLES)
          fail($sformatf("%s: %s sampled at hclk edge %0d after hresetn rose: ERROR after %0d hclk cycles, at most %0d allowed",
                         held, write ? "write of POINTS" : "read of ID", edge_after, ahb_cycles[0], RESET_ERROR_CYCLES));
        else
          note($sformatf("%s: %s sampled at hclk edge %0d after hresetn rose: ERROR after %0d hclk cycles",
                         held, write ? "write of POINTS" : "read of ID", edge_after, ahb_cycles[0]));
      end
    end
  endtask

  task automatic wait_count(input int results);
    int start;
    start = clk_cycle;
    while (results_received < results) begin
      @(posedge clk);
      if (clk_cycle - start > 40000) begin
        fail($sformatf("waiting for %0d quotients, %0d received", results, results_received));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Test: reset_min
  // ==========================================================================

  typedef enum int {KIND_CORE, KIND_FABRIC, KIND_TAP, KIND_ALL} reset_kind_t;

  function automatic string kind_name(input reset_kind_t kind);
    case (kind)
      KIND_CORE:   return "rst_n";
      KIND_FABRIC: return "hresetn";
      KIND_TAP:    return "trst_n";
      default:     return "all three resets";
    endcase
  endfunction

  // Asserts the chosen resets for exactly the minimum length
  task automatic reset_pulse(input reset_kind_t kind);
    bit core;
    bit fabric;
    bit tap;
    core   = kind == KIND_CORE || kind == KIND_ALL;
    fabric = kind == KIND_FABRIC || kind == KIND_ALL;
    tap    = kind == KIND_TAP || kind == KIND_ALL;
    if (tap) begin
      tap_force_tms_high = 1;
      tms = 1'b1;
    end
    if (core) begin
      rst_n = 1'b0;
      column_abandon();
      result_abandon();
    end
    if (fabric)
      hresetn = 1'b0;
    if (tap)
      trst_n = 1'b0;
    #(RESET_MIN_NS);
    if (core)
      rst_n = 1'b1;
    if (fabric)
      hresetn = 1'b1;
    if (tap)
      trst_n = 1'b1;
  endtask

  task automatic cluster_works(input int points, input string what);
    reg_expect(ADDR_ID, ID_VALUE);
    column_valid_percent = 100;
    ready_mode = READY_HIGH;
    run_job(SET_B, points, what);
  endtask

  task automatic test_reset_min();
    reset_kind_t kind;
    int duration;
    int offset_steps;
    logic [31:0] data;
    logic [31:0] rdata;
    logic error;
    int cycles;
    bit completed;
    bit core_hit;
    bit pulse_done;

    load_constants(SET_B, 24, 0);

    // Random state first: a job partly run, an access crossing, the TAP
    // mid-shift. rst_n alone and all three resets end their job. hresetn and
    // then trst_n meet one job, which must finish, and which also shows the
    // cluster working after rst_n alone.
    for (int k = 0; k < 4; k++) begin
      kind = reset_kind_t'(k);
      note($sformatf("reset_min: %s for %0.0f ns from a random state", kind_name(kind), RESET_MIN_NS));
      if (kind != KIND_TAP) begin
        column_valid_percent = random_range(30, 100);
        ready_mode = READY_RANDOM;
        ready_percent = random_range(20, 90);
        queue_and_start(SET_B, 4);
      end
      core_hit = kind == KIND_CORE || kind == KIND_ALL;
      pulse_done = 0;
      fork
        begin
          repeat (kind == KIND_TAP ? random_range(10, 600) : random_range(10, 2000))
            @(posedge clk);
          #(random_range(0, 19999) / 1000.0);
          reset_pulse(kind);
          pulse_done = 1;
        end
        begin
          logic [63:0] data_out;
          logic [3:0] captured;
          while (!pulse_done) begin
            tap_ir(IR_BYPASS, captured);
            tap_dr(random_range(1, 40), {random32(), random32()}, data_out);
          end
        end
        begin
          while (!pulse_done) begin
            if (rst_n && hresetn)
              ahb_single(0, bus_address(ADDR_STATUS), 32'h0, 3'd2, rdata, error, cycles, completed);
            else
              @(posedge hclk);
          end
        end
      join
      tap_force_tms_high = 0;
      repeat (10)
        @(posedge hclk);
      tap_logic_reset();
      tap_read_idcode($sformatf("after %s", kind_name(kind)));
      reg_expect(ADDR_ID, ID_VALUE);
      if (core_hit) begin
        reg_expect(ADDR_STATUS, 32'h0);
        reg_expect(ADDR_POINTS, 32'h0);
        column_stop_junk();
      end else if (kind == KIND_TAP) begin
        wait_results(4 * 1400 + 12000, "job through hresetn and trst_n");
        check_job_registers(4);
      end
    end

    // Sweep the assertion across every clk cycle of a crossing
    ahb_single(0, bus_address(ADDR_ID), 32'h0, 3'd2, rdata, error, cycles, completed);
    duration = int'($ceil((cycles + 2) * HCLK_PERIOD_NS / clk_period_ns));
    offset_steps = duration + 4;
    note($sformatf("reset_min: a read of ID takes %0d hclk cycles; sweeping %0d clk offsets", cycles, offset_steps));
    for (int k = 0; k < 4; k++) begin
      kind = reset_kind_t'(k);
      if (kind == KIND_TAP)
        continue;
      note($sformatf("reset_min: %s across a POINTS write", kind_name(kind)));
      for (int step = 0; step < offset_steps; step++) begin
        reg_write(ADDR_POINTS, 32'h0000_0100);
        fork
          begin
            ahb_single(1, bus_address(ADDR_POINTS), 32'h0000_0200 + 32'(step), 3'd2, rdata, error, cycles, completed);
          end
          begin
            @(posedge hclk);
            #(AHB_DRIVE_NS + step * clk_period_ns + random_range(0, 999) / 1000.0 * clk_period_ns);
            reset_pulse(kind);
          end
        join
        tap_force_tms_high = 0;
        if (!hresetn || !rst_n)
          fail("bench: reset still asserted after the pulse");
        repeat (random_range(10, 13))
          @(posedge hclk);
        reg_expect(ADDR_ID, ID_VALUE);
        reg_read(ADDR_POINTS, data);
        if (kind == KIND_FABRIC) begin
          if (data !== 32'h100 && data !== 32'h200 + 32'(step))
            fail($sformatf("step %0d: POINTS read %h after hresetn cut its write", step, data));
          if (completed && !error && data !== 32'h200 + 32'(step))
            fail($sformatf("step %0d: write answered OKAY but POINTS reads %h", step, data));
        end else if (data !== 32'h0) begin
          fail($sformatf("step %0d: POINTS read %h after %s, expected 0", step, data, kind_name(kind)));
        end
        if (kind == KIND_CORE && !completed)
          fail($sformatf("step %0d: write abandoned by %s alone", step, kind_name(kind)));
      end
    end
    cluster_works(4, "job after the sweeps");
  endtask

  // ==========================================================================
  // Test: tap
  // ==========================================================================

  task automatic test_tap();
    logic [63:0] data_in;
    logic [63:0] data_out;
    logic [3:0] captured;
    logic previous;
    logic [21:0] status;
    logic [3:0] unknown_codes [3] = '{4'b0000, 4'b0110, 4'b1000};

    note("tap: IDCODE from the first tck edge after power-on");
    tap_release_and_read_idcode();

    note("tap: IDCODE instruction, instruction capture");
    tap_read_idcode("after selecting IDCODE");

    note("tap: BYPASS and unlisted codes");
    tap_instruction(IR_BYPASS);
    tap_bypass_check("BYPASS");
    foreach (unknown_codes[i]) begin
      tap_instruction(unknown_codes[i]);
      tap_bypass_check($sformatf("code %b", unknown_codes[i]));
    end

    note("tap: IDCODE selected and read through the pause states");
    tap_paused_idcode();

    note("tap: MBIST_RUN and MBIST_STATUS after reset");
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(22, 64'h3F_FFFF, data_out);
    if (data_out[21:20] !== 2'b00)
      fail($sformatf("MBIST_STATUS read %06h after reset, running and done must be 0", data_out[21:0]));
    tap_instruction(IR_MBIST_RUN);
    tap_dr(1, 64'h0, data_out);
    if (data_out[0] !== 1'b0)
      fail("MBIST_RUN captured 1 after reset");

    // The clock multiplexers switch with SCAN_MODE, so the ports are not judged until the resets below
    note("tap: SCAN_MODE write and read back");
    checks_enabled = 0;
    tap_write_one_bit(IR_SCAN_MODE, 1'b1, previous);
    if (previous !== 1'b0)
      fail("SCAN_MODE captured 1 after reset");
    tap_write_one_bit(IR_SCAN_MODE, 1'b0, previous);
    if (previous !== 1'b1)
      fail("SCAN_MODE captured 0 after 1 was written");
    tap_write_one_bit(IR_SCAN_MODE, 1'b0, previous);
    if (previous !== 1'b0)
      fail("SCAN_MODE captured 1 after 0 was written");

    note("tap: Test-Logic-Reset clears SCAN_MODE");
    tap_write_one_bit(IR_SCAN_MODE, 1'b1, previous);
    tap_logic_reset();
    tap_dr(32, 64'h0, data_out);
    tap_check_idcode(data_out, "after Test-Logic-Reset");
    tap_write_one_bit(IR_SCAN_MODE, 1'b0, previous);
    if (previous !== 1'b0)
      fail("SCAN_MODE still 1 after Test-Logic-Reset");

    note("tap: trst_n clears SCAN_MODE");
    tap_write_one_bit(IR_SCAN_MODE, 1'b1, previous);
    tms = 1'b1;
    trst_n = 1'b0;
    #(RESET_MIN_NS);
    tap_release_and_read_idcode();
    tap_write_one_bit(IR_SCAN_MODE, 1'b0, previous);
    if (previous !== 1'b0)
      fail("SCAN_MODE still 1 after trst_n");

    // The clock multiplexers switched, so the core and fabric are reset before use
    note("tap: functional again after scan mode");
    rst_n = 1'b0;
    hresetn = 1'b0;
    column_abandon();
    result_abandon();
    #(RESET_MIN_NS + 5.0);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8)
      @(posedge hclk);
    checks_enabled = 1;
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_POINTS, 32'h0000_0055);
    reg_expect(ADDR_POINTS, 32'h0000_0055);
    tap_read_idcode("at the end");
  endtask

  // IDCODE selected and read with both shifts interrupted in the pause states
  task automatic tap_paused_idcode();
    logic unused;
    logic [3:0] code;
    logic [3:0] captured;
    logic [63:0] low_half;
    logic [63:0] high_half;
    logic bit_out;
    code = IR_IDCODE;

    // Capture-IR, Exit1-IR, Pause-IR twice, Exit2-IR, Shift-IR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], bit_out);
      captured[i] = bit_out;
      if (i == 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b through the pause states, expected 0001", captured));

    // Capture-DR, Shift-DR, pause after 16 bits, Exit2-DR back to Shift-DR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_dr_shift(16, 64'h0, low_half);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_dr_shift(16, 64'h0, high_half);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_check_idcode({high_half[15:0], low_half[15:0]}, "through Pause-DR");
  endtask

  task automatic tap_bypass_check(input string what);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {random32(), random32()};
    tap_dr(24, data_in, data_out);
    if (data_out[0] !== 1'b0 || data_out[23:1] !== data_in[22:0])
      fail($sformatf("%s: shifted %06h, got %06h, expected a one-bit delay after a captured 0",
                     what, data_in[23:0], data_out[23:0]));
  endtask

  // ==========================================================================
  // Test: mbist
  // ==========================================================================

  task automatic test_mbist();
    string stuck_path;
    logic [19:0] flags;
    logic [19:0] expected_flags;
    logic [21:0] status;
    bit stuck;

    stuck = $value$plusargs("sram_stuck=%s", stuck_path);
    expected_flags = '0;
    if (stuck) begin
      expected_flags = stuck_flags(stuck_path);
      if (expected_flags == 0) begin
        fail($sformatf("+sram_stuck=%s names no macro of the cluster", stuck_path));
        return;
      end
      note($sformatf("mbist: stuck bit in every macro ending %s, flags %05h expected", stuck_path, expected_flags));
    end

    if (stuck) begin
      note("mbist: run on an idle cluster");
      reg_expect(ADDR_ID, ID_VALUE);
      mbist_start();
      mbist_during_run_checks();
      mbist_wait(flags);
      mbist_finish(flags, expected_flags);
      return;
    end

    // MBIST entered mid-job, then a core reset, new constants and a clean job
    // Only the first quotient of each lane is taken before the run starts,
    // and the job after it has one point per lane, so constants 0 to 23 serve
    note("mbist: run started mid-job");
    load_constants(SET_B, 24, 0);
    column_valid_percent = 100;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    queue_and_start(SET_B, POINTS_B);
    wait_count(1);
    result_hold_exempt = 1;
    column_offer_junk = 1;
    mbist_start();
    repeat (60)
      @(posedge clk);
    column_abandon();
    result_abandon();
    repeat (4)
      @(posedge clk);
    result_hold_exempt = 0;
    unexpected_reported = 0;
    fork
      begin
        mbist_wait(flags);
      end
      begin
        mbist_during_run_checks();
      end
    join
    note("mbist: hresetn alone after the run, MBIST_RUN still 1, accesses in the first four hclk cycles after its release");
    fabric_release_refusals("core held by MBIST");
    mbist_finish(flags, 20'h0);
    column_stop_junk();
    core_reset(RESET_MIN_NS + 5.0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_POINTS, 32'h0);
    load_constants(SET_B, 24, 0);
    column_valid_percent = 100;
    ready_mode = READY_HIGH;
    run_job(SET_B, 4, "job after MBIST");

    // trst_n stops a run and releases the core
    note("mbist: trst_n during a run");
    mbist_start();
    repeat (random_range(200, 3000))
      @(posedge clk);
    tms = 1'b1;
    trst_n = 1'b0;
    #(RESET_MIN_NS);
    tap_release_and_read_idcode();
    repeat (40)
      @(posedge hclk);
    tap_instruction(IR_MBIST_STATUS);
    mbist_read_status(status);
    if (status[21] !== 1'b0)
      fail($sformatf("MBIST_STATUS read %06h after trst_n, running still set", status));
    reg_expect(ADDR_ID, ID_VALUE);
  endtask

  // Flags and done hold until MBIST_RUN is written 0, which releases the core
  task automatic mbist_finish(input logic [19:0] flags, input logic [19:0] expected_flags);
    logic [21:0] status;
    if (flags !== expected_flags)
      fail($sformatf("MBIST flags %05h, expected %05h", flags, expected_flags));
    mbist_read_status(status);
    if (status !== {2'b01, flags})
      fail($sformatf("MBIST_STATUS read %06h after done, expected it to hold %06h", status, {2'b01, flags}));
    reg_expect_error(0, bus_address(ADDR_ID), 32'h0, 3'd2, RESET_ERROR_CYCLES, "read of ID after the run, MBIST_RUN still 1");
    mbist_stop();
    repeat (40)
      @(posedge hclk);
    reg_expect(ADDR_ID, ID_VALUE);
  endtask

  // The core is held: no handshake offered, and every access ends with ERROR quickly
  task automatic mbist_during_run_checks();
    repeat (30)
      @(posedge hclk);
    if (col_ready || res_valid)
      fail($sformatf("during MBIST: col_ready %0d res_valid %0d", col_ready, res_valid));
    reg_expect_error(0, bus_address(ADDR_ID), 32'h0, 3'd2, RESET_ERROR_CYCLES, "read of ID during MBIST");
    reg_expect_error(0, bus_address(ADDR_STATUS), 32'h0, 3'd2, RESET_ERROR_CYCLES, "read of STATUS during MBIST");
    reg_expect_error(1, bus_address(ADDR_POINTS), 32'h7, 3'd2, RESET_ERROR_CYCLES, "write of POINTS during MBIST");
    reg_expect_error(1, bus_address(const_offset(2, 7)), 32'h7, 3'd2, RESET_ERROR_CYCLES, "write of CONST during MBIST");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    bit ran;
    wait (configured);
    load_vectors();
    ran = 0;
    if (test_selected("tap")) begin
      power_on_reset(RESET_MIN_NS + random_range(0, 20000) / 1000.0, 0);
      test_tap();
      ran = 1;
    end else begin
      power_on_reset(test_selected("reset_min") ? RESET_MIN_NS : RESET_MIN_NS + random_range(0, 20000) / 1000.0, 1);
      tap_logic_reset();
    end
    if (test_selected("workload")) begin
      test_workload();
      ran = 1;
    end
    if (test_selected("jobs")) begin
      test_jobs();
      ran = 1;
    end
    if (test_selected("ahb")) begin
      test_ahb();
      ran = 1;
    end
    if (test_selected("backpressure")) begin
      test_backpressure();
      ran = 1;
    end
    if (test_selected("resets")) begin
      test_resets();
      ran = 1;
    end
    if (test_selected("reset_min")) begin
      test_reset_min();
      ran = 1;
    end
    if (test_selected("mbist")) begin
      test_mbist();
      ran = 1;
    end
    if (!ran)
      fail($sformatf("no test named in +test=%s", test_list));
    repeat (20)
      @(posedge clk);
    finish_run();
  end

endmodule
