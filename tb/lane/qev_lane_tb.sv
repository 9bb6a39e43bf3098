// ============================================================================
// qev_lane_tb.sv : self-checking testbench of the hardened lane
// ============================================================================

module qev_lane_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  // The lane is built at its planned word width unless the bench build
  // defines LANE_WORD_BITS, as the run at the accepted width of 16 does
`ifdef LANE_WORD_BITS
  localparam int WORD_BITS       = `LANE_WORD_BITS;
`else
  localparam int WORD_BITS       = 32;
`endif
  localparam int WORDS           = 256 / WORD_BITS;

  localparam int POINT_WORDS     = 24;
  localparam int USED_WORDS      = 21;
  localparam int CONSTANT_WORDS  = 64;
  localparam int USED_CONSTANTS  = 44;
  localparam int PRODUCTS        = 26;
  localparam int PRODUCT_CYCLES  = 2 * WORDS * WORDS + 2 * WORDS;
  localparam int IDLE_START      = PRODUCT_CYCLES + 14;         // last word into an idle lane to first product strobe
  localparam int QUOTIENT_DELAY  = WORD_BITS == 16 ? 65 : 40;   // last product strobe to quotient, at most
  localparam int POINTS_A        = 64;
  localparam int POINTS_B        = 16;
  localparam int POINTS_C        = 8;
  localparam int RESET_CYCLES    = 12;
  localparam int ERROR_LINES     = 60;
  localparam int RESULT_WAIT     = 300;   // last product to quotient at the link, with margin
  localparam int FAIR_TRANSFERS  = 4;     // other-source results while one source waits
  localparam int BUFFER_ENTRIES  = 2;
  localparam int WEST_WAIT       = 8;     // res_out_ready cycles before a res_in word is taken, with margin
  localparam int FLAG_WAIT       = 16;
  localparam int QUIET_WAIT      = 6;

  localparam int JOB_A           = 0;
  localparam int JOB_B           = 1;
  localparam int JOB_C           = 2;   // corner values with job a constants

  localparam int ORDER_UP        = 0;
  localparam int ORDER_DOWN      = 1;
  localparam int ORDER_RANDOM    = 2;

  localparam int READY_LOW       = 0;
  localparam int READY_HIGH      = 1;
  localparam int READY_RANDOM    = 2;

  // ==========================================================================
  // Clock, run options and verdict
  // ==========================================================================
  real         period_ns;
  string       test;
  string       stuck_macro;
  int          seed;
  int          points;
  int          stuck_ram;
  int unsigned cycle;
  int unsigned cycle_limit;
  int          errors;
  logic        clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("ERROR test=%s cycle %0d: %s", test, cycle, message);
  endfunction

  task automatic finish_run();
    $display("test=%s: %0d point words written to one bank while the other held a point", test, overlap_words);
    $display("test=%s: %0d cycles, %0d check failures", test, cycle, errors);
    if (errors > ERROR_LINES)
      $display("ERROR test=%s: %0d check failures, %0d printed", test, errors, ERROR_LINES);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_n;
  logic [1:0]   lane_id;

  logic         dsp_in_valid;
  logic [1:0]   dsp_in_lane;
  logic [6:0]   dsp_in_index;
  logic [5:0]   dsp_in_point;
  logic         dsp_in_last;
  logic [255:0] dsp_in_data;
  logic         dsp_out_valid;
  logic [1:0]   dsp_out_lane;
  logic [6:0]   dsp_out_index;
  logic [5:0]   dsp_out_point;
  logic         dsp_out_last;
  logic [255:0] dsp_out_data;

  logic         res_in_valid;
  logic         res_in_ready;
  logic [1:0]   res_in_lane;
  logic [5:0]   res_in_point;
  logic [255:0] res_in_data;
  logic         res_out_valid;
  logic         res_out_ready;
  logic [1:0]   res_out_lane;
  logic [5:0]   res_out_point;
  logic [255:0] res_out_data;

  logic         mul_done;

  logic         bist_en;
  logic         bist_clear;
  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_addr;
  logic         bist_data;
  logic         bist_checker;
  logic         bist_cmp;
  logic [3:0]   bist_fail;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

`ifdef LANE_WORD_BITS
  qev_lane #(
    .WORD_BITS (WORD_BITS)
  ) dut (
`else
  qev_lane dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_id       (lane_id),
    .dsp_in_valid  (dsp_in_valid),
    .dsp_in_lane   (dsp_in_lane),
    .dsp_in_index  (dsp_in_index),
    .dsp_in_point  (dsp_in_point),
    .dsp_in_last   (dsp_in_last),
    .dsp_in_data   (dsp_in_data),
    .dsp_out_valid (dsp_out_valid),
    .dsp_out_lane  (dsp_out_lane),
    .dsp_out_index (dsp_out_index),
    .dsp_out_point (dsp_out_point),
    .dsp_out_last  (dsp_out_last),
    .dsp_out_data  (dsp_out_data),
    .res_in_valid  (res_in_valid),
    .res_in_ready  (res_in_ready),
    .res_in_lane   (res_in_lane),
    .res_in_point  (res_in_point),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_lane  (res_out_lane),
    .res_out_point (res_out_point),
    .res_out_data  (res_out_data),
    .mul_done      (mul_done),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_checker  (bist_checker),
    .bist_cmp      (bist_cmp),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Field reference
  // ==========================================================================
  localparam logic [255:0] MODULUS  = 256'h73eda753299d7d483339d80809a1d80553bda402fffe5bfeffffffff00000001;
  localparam logic [255:0] ONE_MONT = 256'h1824b159acc5056f998c4fefecbc4ff55884b7fa0003480200000001fffffffe;

  localparam int V_A      = 0;
  localparam int V_B      = 1;
  localparam int V_C      = 2;
  localparam int V_QM     = 3;
  localparam int V_QL     = 4;
  localparam int V_QR     = 5;
  localparam int V_QO     = 6;
  localparam int V_QC     = 7;
  localparam int V_PI     = 8;
  localparam int V_SIGMA1 = 9;
  localparam int V_SIGMA2 = 10;
  localparam int V_SIGMA3 = 11;
  localparam int V_Z      = 12;
  localparam int V_ZW     = 13;
  localparam int V_L1     = 14;
  localparam int V_X      = 15;
  localparam int V_F      = 16;
  localparam int V_T      = 17;
  localparam int V_M      = 18;
  localparam int V_PHI    = 19;
  localparam int V_PHIW   = 20;

  localparam int C_BETA   = 0;
  localparam int C_GAMMA  = 1;
  localparam int C_BETAK1 = 2;
  localparam int C_BETAK2 = 3;

  function automatic logic [255:0] field_add(logic [255:0] x, logic [255:0] y);
    logic [256:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    if (sum >= {1'b0, MODULUS})
      sum = sum - {1'b0, MODULUS};
    return sum[255:0];
  endfunction

  function automatic logic [255:0] field_sub(logic [255:0] x, logic [255:0] y);
    if (x >= y)
      return x - y;
    return x + (MODULUS - y);
  endfunction

  // x * y * 2^-256 mod r, halving once for each bit of R
  function automatic logic [255:0] field_mul(logic [255:0] x, logic [255:0] y);
    logic [511:0] product;
    logic [256:0] value;
    product = {256'b0, x} * {256'b0, y};
    value   = {1'b0, 256'(product % {256'b0, MODULUS})};
    repeat (256)
      value = value[0] ? (value + {1'b0, MODULUS}) >> 1 : value >> 1;
    return value[255:0];
  endfunction

  // Quotient of one point from its values and the job constants
  function automatic logic [255:0] reference_quotient(int job, int vector, int point);
    logic [255:0] v [USED_WORDS];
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
      v[k] = value_word(job, vector, k);
    beta  = constant_word(job, C_BETA);
    gamma = constant_word(job, C_GAMMA);

    // Gate
    term[0] = field_mul(v[V_A], field_add(field_mul(v[V_QM], v[V_B]), v[V_QL]));
    term[0] = field_add(term[0], field_mul(v[V_QR], v[V_B]));
    term[0] = field_add(term[0], field_mul(v[V_QO], v[V_C]));
    term[0] = field_add(field_add(term[0], v[V_QC]), v[V_PI]);

    // Permutation
    left  = field_mul(v[V_Z], field_add(field_add(v[V_A], field_mul(beta, v[V_X])), gamma));
    left  = field_mul(left, field_add(field_add(v[V_B], field_mul(constant_word(job, C_BETAK1), v[V_X])), gamma));
    left  = field_mul(left, field_add(field_add(v[V_C], field_mul(constant_word(job, C_BETAK2), v[V_X])), gamma));
    right = field_mul(v[V_ZW], field_add(field_add(v[V_A], field_mul(beta, v[V_SIGMA1])), gamma));
    right = field_mul(right, field_add(field_add(v[V_B], field_mul(beta, v[V_SIGMA2])), gamma));
    right = field_mul(right, field_add(field_add(v[V_C], field_mul(beta, v[V_SIGMA3])), gamma));
    term[1] = field_sub(left, right);

    // First Lagrange term
    term[2] = field_mul(v[V_L1], field_sub(v[V_Z], ONE_MONT));

    // Lookup
    beta_f  = field_add(beta, v[V_F]);
    beta_t  = field_add(beta, v[V_T]);
    term[3] = field_mul(field_mul(field_sub(v[V_PHIW], v[V_PHI]), beta_f), beta_t);
    term[3] = field_add(field_sub(term[3], beta_t), field_mul(v[V_M], beta_f));
    term[4] = field_mul(v[V_L1], v[V_PHI]);

    // Fold with the residue's constants
    base = 4 + 5 * (point % 8);
    sum  = '0;
    foreach (term[k])
      sum = field_add(sum, field_mul(term[k], constant_word(job, base + k)));
    return sum;
  endfunction

  // ==========================================================================
  // Test vectors
  // ==========================================================================
  logic [255:0] constants_a [CONSTANT_WORDS];
  logic [255:0] points_a    [POINTS_A * POINT_WORDS];
  logic [255:0] expected_a  [POINTS_A];
  logic [255:0] constants_b [CONSTANT_WORDS];
  logic [255:0] points_b    [POINTS_B * POINT_WORDS];
  logic [255:0] expected_b  [POINTS_B];
  logic [255:0] points_c    [POINTS_C * POINT_WORDS];
  logic [255:0] expected_c  [POINTS_C];

  task automatic load_vectors();
    $readmemh("tests/cases/constants_a.memh", constants_a);
    $readmemh("tests/cases/points_a.memh", points_a);
    $readmemh("tests/cases/expected_a.memh", expected_a);
    $readmemh("tests/cases/constants_b.memh", constants_b);
    $readmemh("tests/cases/points_b.memh", points_b);
    $readmemh("tests/cases/expected_b.memh", expected_b);

    // An unread file leaves zeros, and no quotient of the sets is zero
    if (expected_a[0] == 0 || expected_a[POINTS_A - 1] == 0 || constants_a[0] == 0)
      fail("job a vectors not read from tests/cases");
    if (expected_b[0] == 0 || expected_b[POINTS_B - 1] == 0 || constants_b[0] == 0)
      fail("job b vectors not read from tests/cases");
  endtask

  // The bench's own quotients must agree with the vector files
  task automatic check_reference();
    for (int p = 0; p < POINTS_A; p++)
      if (reference_quotient(JOB_A, p, p) != expected_a[p])
        fail($sformatf("field reference gives %h for job a vector %0d, file has %h",
                       reference_quotient(JOB_A, p, p), p, expected_a[p]));
    for (int p = 0; p < POINTS_B; p++)
      if (reference_quotient(JOB_B, p, p) != expected_b[p])
        fail($sformatf("field reference gives %h for job b vector %0d, file has %h",
                       reference_quotient(JOB_B, p, p), p, expected_b[p]));
  endtask

  // Words of 0, all ones, one set bit or one clear bit, then reduced below r
  function automatic logic [255:0] corner_value();
    logic [255:0] value;
    logic [31:0]  word;
    for (int w = 0; w < 8; w++) begin
      case ($urandom_range(6))
        0:       word = '0;
        1:       word = '1;
        2:       word = 32'd1;
        3:       word = 32'h8000_0000;
        4:       word = 32'd1 << $urandom_range(31);
        5:       word = ~(32'd1 << $urandom_range(31));
        default: word = $urandom;
      endcase
      value[32*w +: 32] = word;
    end
    value[255] = 1'b0;
    if (value >= MODULUS)
      value = value - MODULUS;
    return value;
  endfunction

  // Corner points use job a constants; vector v goes out as point v
  task automatic build_corner_points();
    logic [255:0] low_odd;
    for (int v = 0; v < POINTS_C; v++)
      for (int index = 0; index < POINT_WORDS; index++)
        points_c[v * POINT_WORDS + index] = index < USED_WORDS ? corner_value() : random_word();

    // phi(wx) - phi(x) borrows nothing, and its carry runs from bit 208 into
    // bit 216 and stops there
    points_c[0 * POINT_WORDS + V_PHIW] = 256'd1 << 240;
    points_c[0 * POINT_WORDS + V_PHI]  = 256'd1 << 216;

    // Low words of 2^13 and 3 * 2^13 against odd low words: the first
    // reduction factor of these products comes from a word whose low 13 bits
    // are zero, so its negation carries through them
    low_odd = 256'd1 << 200 | 256'h1234_5679;
    points_c[1 * POINT_WORDS + V_QM]  = 256'd7 << 230 | 256'h0000_2000;
    points_c[1 * POINT_WORDS + V_B]   = low_odd;
    points_c[1 * POINT_WORDS + V_X]   = 256'd5 << 220 | 256'h0000_2000;
    points_c[1 * POINT_WORDS + V_L1]  = 256'd3 << 240 | 256'h0000_6000;
    points_c[1 * POINT_WORDS + V_PHI] = low_odd << 1 | 256'd1;

    for (int v = 0; v < POINTS_C; v++)
      expected_c[v] = reference_quotient(JOB_C, v, v);
  endtask

  function automatic logic [255:0] value_word(int job, int vector, int index);
    if (job == JOB_A)
      return points_a[vector * POINT_WORDS + index];
    if (job == JOB_C)
      return points_c[vector * POINT_WORDS + index];
    return points_b[vector * POINT_WORDS + index];
  endfunction

  function automatic logic [255:0] constant_word(int job, int address);
    if (job == JOB_B)
      return constants_b[address];
    return constants_a[address];
  endfunction

  function automatic logic [255:0] quotient(int job, int vector);
    if (job == JOB_A)
      return expected_a[vector];
    if (job == JOB_C)
      return expected_c[vector];
    return expected_b[vector];
  endfunction

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic string job_name(int job);
    if (job == JOB_C)
      return "c";
    return job == JOB_A ? "a" : "b";
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  typedef struct {
    logic [5:0]   point;
    logic [255:0] data;
    int           job;
    int           vector;
  } own_result_t;

  typedef struct {
    logic [1:0]   lane;
    logic [5:0]   point;
    logic [255:0] data;
  } west_word_t;

  own_result_t own_queue  [$];
  west_word_t  west_queue [$];
  int unsigned strobe_cycles [$];

  bit          armed;
  bit          quiet;
  bit          judge_links;
  logic [3:0]  flags_allowed;
  bit          flags_reported;
  int          credits;
  int          phase_points;
  int          phase_strobes;
  int          phase_results;
  int          own_results;
  int          west_results;
  int          west_sent;
  int          west_out_of_order;
  int          west_wait_transfers;
  int          west_taken_low;
  int          west_ready_wait;
  int          own_wait_transfers;
  bit          own_wait_reported;
  bit          west_taken;
  int unsigned reset_age;
  int unsigned last_word_cycle;
  int unsigned own_result_cycle;
  int          word_spacing;

  // Bank model of the dispatch rules: from reset the points fill bank 0 and
  // bank 1 in turn, and a bank is free again once its quotient has left
  int          model_fill;
  bit          model_filling [2];
  bit          model_held    [2];
  logic [5:0]  model_point   [2];
  int          model_order   [$];
  int          overlap_words;

  // First product strobe of a point sent to an idle lane
  int          idle_strobe;
  int unsigned idle_word_cycle;
  logic [5:0]  idle_point;
  int          idle_starts;

  logic         last_rst_n;
  logic         last_dsp_valid;
  logic [1:0]   last_dsp_lane;
  logic [6:0]   last_dsp_index;
  logic [5:0]   last_dsp_point;
  logic         last_dsp_last;
  logic [255:0] last_dsp_data;
  logic         last_res_valid;
  logic         last_res_held;
  logic [1:0]   last_res_lane;
  logic [5:0]   last_res_point;
  logic [255:0] last_res_data;

  task automatic clear_scoreboard();
    own_queue.delete();
    west_queue.delete();
    credits             = 2;
    phase_points        = 0;
    phase_strobes       = strobe_cycles.size();
    phase_results       = 0;
    west_wait_transfers = 0;
    own_wait_transfers  = 0;
    own_wait_reported   = 0;
    idle_strobe         = -1;
  endtask

  function automatic void model_reset();
    model_fill       = 0;
    model_filling    = '{0, 0};
    model_held       = '{0, 0};
    model_order.delete();
  endfunction

  function automatic bit model_idle();
    return !model_filling[0] && !model_filling[1] && !model_held[0] && !model_held[1];
  endfunction

  // The word on dsp_in, checked before the quotients of the same edge free a bank
  function automatic void model_dispatch();
    int bank;
    bank = model_fill;
    if (dsp_in_index[6]) begin
      if (!model_idle())
        fail($sformatf("constant %0d sent while the lane holds a point", dsp_in_index - 7'd64));
      return;
    end
    if (model_held[bank])
      fail($sformatf("dispatch wrote index %0d of bank %0d, which holds point %0d whose quotient has not left",
                     dsp_in_index, bank, model_point[bank]));
    if (model_held[1 - bank])
      overlap_words++;
    model_filling[bank] = 1;
    if (dsp_in_last) begin
      model_filling[bank] = 0;
      model_held[bank]    = 1;
      model_point[bank]   = dsp_in_point;
      model_order.push_back(bank);
      model_fill = 1 - bank;
    end
  endfunction

  function automatic void model_release();
    int bank;
    if (model_order.size() == 0)
      return;
    bank = model_order.pop_front();
    model_held[bank] = 0;
  endfunction

  // Cycle of the n-th product strobe of the phase, or its forecast from the last one seen
  function automatic int unsigned strobe_forecast(int number);
    int index;
    int seen;
    index = phase_strobes + number;
    seen  = strobe_cycles.size();
    if (index < seen)
      return strobe_cycles[index];
    if (seen > phase_strobes)
      return strobe_cycles[seen - 1] + PRODUCT_CYCLES * (index - seen + 1);
    return 32'hffff_ffff;
  endfunction

  // Last word of a timed point is due in the next cycle
  function automatic bit last_word_due(int reference, int offset);
    int unsigned forecast;
    forecast = strobe_forecast(PRODUCTS * (reference + 1) - 1);
    if (forecast == 32'hffff_ffff)
      return 0;
    return longint'(cycle) + 1 >= longint'(forecast) + offset;
  endfunction

  // Own quotient at the head of the queue, done and waiting for the link
  function automatic bit own_pending();
    int last_product;
    if (own_queue.size() == 0)
      return 0;
    last_product = phase_strobes + PRODUCTS * (phase_results + 1) - 1;
    if (last_product >= strobe_cycles.size())
      return 0;
    return cycle > strobe_cycles[last_product] + RESULT_WAIT;
  endfunction

  // ==========================================================================
  // Result scoreboard
  // ==========================================================================
  function automatic void take_result();
    int found;
    bit own_match;
    own_match = own_queue.size() > 0 && res_out_lane == lane_id &&
                res_out_point == own_queue[0].point && res_out_data == own_queue[0].data;
    found = -1;
    if (!own_match) begin
      foreach (west_queue[k]) begin
        if (found < 0 && west_queue[k].lane == res_out_lane && west_queue[k].point == res_out_point &&
            west_queue[k].data == res_out_data)
          found = k;
      end
    end

    if (own_match) begin
      own_result_cycle = cycle;
      void'(own_queue.pop_front());
      model_release();
      credits++;
      phase_results++;
      own_results++;
      own_wait_transfers = 0;
      own_wait_reported  = 0;
    end else if (found >= 0) begin
      if (found != 0)
        west_out_of_order++;
      west_queue.delete(found);
      west_results++;
      if (own_pending()) begin
        own_wait_transfers++;
        if (own_wait_transfers > FAIR_TRANSFERS && !own_wait_reported) begin
          fail($sformatf("own quotient of point %0d starved: %0d res_in words sent while it waited",
                         own_queue[0].point, own_wait_transfers));
          own_wait_reported = 1;
        end
      end
    end else if (res_out_lane == lane_id && own_queue.size() > 0) begin
      fail($sformatf("quotient of job %s vector %0d: expected lane %0d point %0d data %h, got point %0d data %h",
                     job_name(own_queue[0].job), own_queue[0].vector, lane_id, own_queue[0].point,
                     own_queue[0].data, res_out_point, res_out_data));
      void'(own_queue.pop_front());
      model_release();
      credits++;
      phase_results++;
      own_results++;
    end else begin
      fail($sformatf("unexpected result lane %0d point %0d data %h (%0d own quotients and %0d res_in words outstanding)",
                     res_out_lane, res_out_point, res_out_data, own_queue.size(), west_queue.size()));
    end
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Outputs are sampled at the falling edge, where inputs driven after the
  // rising edge and registered outputs are both settled.
  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles, %0d own quotients and %0d res_in words outstanding, %0d free banks, %0d product strobes for %0d points in this phase",
                     cycle_limit, own_queue.size(), west_queue.size(), credits, strobe_cycles.size() - phase_strobes, phase_points));
      finish_run();
    end

    if (rst_n)
      reset_age = 0;
    else
      reset_age++;

    if (armed) begin

      // Reset values
      if (reset_age >= 2) begin
        if (res_out_valid)
          fail("res_out_valid high in reset");
        if (mul_done)
          fail("mul_done high in reset");
        if (res_in_ready)
          fail("res_in_ready high in reset");
      end
      if (reset_age >= 3 && bist_fail != 0)
        fail($sformatf("bist_fail %b in reset", bist_fail));

      // Dispatch forwarding
      if (last_rst_n && judge_links) begin
        if (dsp_out_valid !== last_dsp_valid)
          fail($sformatf("dsp_out_valid %b, expected %b one cycle after dsp_in", dsp_out_valid, last_dsp_valid));
        else if (last_dsp_valid && (dsp_out_lane !== last_dsp_lane || dsp_out_index !== last_dsp_index ||
                 dsp_out_point !== last_dsp_point || dsp_out_last !== last_dsp_last || dsp_out_data !== last_dsp_data))
          fail($sformatf("dsp_out lane %0d index %0d point %0d last %b data %h, expected lane %0d index %0d point %0d last %b data %h",
                         dsp_out_lane, dsp_out_index, dsp_out_point, dsp_out_last, dsp_out_data,
                         last_dsp_lane, last_dsp_index, last_dsp_point, last_dsp_last, last_dsp_data));
      end

      // Dispatch rules (DR-01)
      if (!rst_n || bist_en)
        model_reset();
      else if (dsp_in_valid && dsp_in_lane == lane_id)
        model_dispatch();

      // Product strobes
      if (mul_done && rst_n) begin
        if (quiet)
          fail("mul_done while the functional units are held");
        strobe_cycles.push_back(cycle);
        if (strobe_cycles.size() == idle_strobe + 1) begin
          idle_starts++;
          if (cycle - idle_word_cycle != IDLE_START)
            fail($sformatf("first product strobe %0d cycles after the last word of point %0d into an idle lane, not %0d",
                           cycle - idle_word_cycle, idle_point, IDLE_START));
          idle_strobe = -1;
        end
        if (judge_links && strobe_cycles.size() - phase_strobes > PRODUCTS * phase_points)
          fail($sformatf("product strobe %0d of the phase with only %0d points dispatched",
                         strobe_cycles.size() - phase_strobes, phase_points));
      end

      // Result hold
      if (last_res_held && rst_n && last_rst_n && judge_links) begin
        if (!res_out_valid || res_out_lane != last_res_lane || res_out_point != last_res_point ||
            res_out_data != last_res_data)
          fail($sformatf("res_out changed while held: valid %b lane %0d point %0d data %h, held lane %0d point %0d data %h",
                         res_out_valid, res_out_lane, res_out_point, res_out_data,
                         last_res_lane, last_res_point, last_res_data));
      end
      if (quiet && res_out_valid)
        fail("res_out_valid while the functional units are held");
      if (quiet && bist_en && res_in_ready)
        fail("res_in_ready while the functional units are held");

      // Result transfers
      if (rst_n && res_out_valid && res_out_ready)
        take_result();

      // West results
      if (!res_out_ready && rst_n) begin
        if (res_in_valid && res_in_ready) begin
          west_taken_low++;
          if (west_taken_low == BUFFER_ENTRIES + 1)
            fail($sformatf("res_in word %0d taken while res_out_ready has been low, beyond the %0d-entry buffer",
                           west_taken_low, BUFFER_ENTRIES));
        end
      end else begin
        west_taken_low = 0;
      end

      // The buffer drains while res_out_ready is high, so a res_in word is
      // taken after its two entries and at most one own quotient
      if (rst_n && !quiet && res_in_valid && !res_in_ready && res_out_ready) begin
        west_ready_wait++;
        if (west_ready_wait == WEST_WAIT + 1)
          fail($sformatf("res_in word lane %0d point %0d not taken in %0d cycles with res_out_ready high",
                         res_in_lane, res_in_point, WEST_WAIT));
      end else if (!rst_n || !res_in_valid || res_in_ready) begin
        west_ready_wait = 0;
      end

      if (rst_n && res_in_valid && res_in_ready) begin
        west_queue.push_back('{lane: res_in_lane, point: res_in_point, data: res_in_data});
        west_sent++;
        west_taken          = 1;
        west_wait_transfers = 0;
      end else if (rst_n && res_in_valid && res_out_valid && res_out_ready) begin
        west_wait_transfers++;
        if (west_wait_transfers == FAIR_TRANSFERS + 1)
          fail($sformatf("res_in word lane %0d point %0d starved: %0d results sent while it waited",
                         res_in_lane, res_in_point, west_wait_transfers));
      end

      // Fail flags
      if ((bist_fail & ~flags_allowed) != 0 && reset_age < 3) begin
        if (!flags_reported)
          fail($sformatf("bist_fail %b, allowed %b", bist_fail, flags_allowed));
        flags_reported = 1;
      end
    end

    last_rst_n     = rst_n;
    last_dsp_valid = dsp_in_valid;
    last_dsp_lane  = dsp_in_lane;
    last_dsp_index = dsp_in_index;
    last_dsp_point = dsp_in_point;
    last_dsp_last  = dsp_in_last;
    last_dsp_data  = dsp_in_data;
    last_res_valid = res_out_valid;
    last_res_held  = res_out_valid && !res_out_ready;
    last_res_lane  = res_out_lane;
    last_res_point = res_out_point;
    last_res_data  = res_out_data;
  end

  // ==========================================================================
  // Result sinks and west source
  // ==========================================================================
  int ready_mode;
  int ready_percent;
  bit west_enable;
  int west_percent;

  always @(posedge clk) begin
    case (ready_mode)
      READY_LOW:  res_out_ready <= 1'b0;
      READY_HIGH: res_out_ready <= 1'b1;
      default:    res_out_ready <= $urandom_range(99) < ready_percent;
    endcase
  end

  // A west word holds until taken; its fields are random while invalid
  always @(posedge clk) begin
    if (res_in_valid && !west_taken) begin
      res_in_valid <= 1'b1;
    end else if (west_enable && $urandom_range(99) < west_percent) begin
      res_in_valid <= 1'b1;
      res_in_lane  <= 2'($urandom_range(3));
      res_in_point <= 6'($urandom_range(63));
      res_in_data  <= (random_word() << 32) | 256'(west_sent + 1);
    end else begin
      res_in_valid <= 1'b0;
      res_in_lane  <= 2'($urandom_range(3));
      res_in_point <= 6'($urandom_range(63));
      res_in_data  <= random_word();
    end
    west_taken = 0;
  end

  // ==========================================================================
  // Dispatch driver
  // ==========================================================================
  // The driving thread always stands 10 ps after a rising edge; each task
  // below sets the inputs for one cycle and waits for the next edge. The
  // offset keeps the design's sampling edge apart from the bench's writes.
  localparam real DRIVE_DELAY_NS = 0.01;

  int foreign_percent;
  int gap_percent;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic drive_cycle(logic valid, logic [1:0] lane, logic [6:0] index, logic [5:0] point, logic last,
                             logic [255:0] data);
    dsp_in_valid = valid;
    dsp_in_lane  = lane;
    dsp_in_index = index;
    dsp_in_point = point;
    dsp_in_last  = last;
    dsp_in_data  = data;
    bist_ce      = 1'b0;
    bist_we      = 1'b0;
    bist_cmp     = 1'b0;
    bist_clear   = 1'b0;
    next_cycle();
  endtask

  // Word for another lane, any index, point or last flag
  task automatic foreign_word();
    logic [1:0] lane;
    logic [6:0] index;
    lane  = 2'(lane_id + 2'($urandom_range(1, 3)));
    index = $urandom_range(1) ? 7'($urandom_range(POINT_WORDS - 1)) : 7'($urandom_range(64, 127));
    drive_cycle(1'b1, lane, index, 6'($urandom_range(63)), 1'($urandom_range(1)), random_word());
  endtask

  task automatic idle_cycle();
    if ($urandom_range(99) < foreign_percent)
      foreign_word();
    else
      drive_cycle(1'b0, 2'($urandom_range(3)), 7'($urandom_range(127)), 6'($urandom_range(63)),
                  1'($urandom_range(1)), random_word());
  endtask

  task automatic idle_cycles(int count);
    repeat (count) idle_cycle();
  endtask

  task automatic gap();
    while ($urandom_range(99) < gap_percent)
      idle_cycle();
  endtask

  task automatic send_constants(int job, int order, bit garbage);
    int address [CONSTANT_WORDS];
    logic [255:0] data;
    foreach (address[k])
      address[k] = order == ORDER_DOWN ? CONSTANT_WORDS - 1 - k : k;
    if (order == ORDER_RANDOM)
      address.shuffle();
    foreach (address[k]) begin
      if (k > 0)
        gap();
      data = garbage && address[k] >= USED_CONSTANTS ? random_word() : constant_word(job, address[k]);
      drive_cycle(1'b1, lane_id, 7'(64 + address[k]), 6'($urandom_range(63)), 1'b0, data);
    end
  endtask

  // One point to the lane; first word as soon as a bank is free. With
  // reference >= 0 the last word arrives in the cycle of the reference
  // point's last product strobe plus offset.
  task automatic send_point(int job, int vector, int point, int words, bit garbage, int reference, int offset);
    logic [255:0] data;
    bit           idle;
    while (credits == 0)
      idle_cycle();
    credits--;

    for (int index = 0; index < words; index++) begin
      if (index > 0) begin
        gap();
        idle_cycles(word_spacing);
      end
      if (index == words - 1 && reference >= 0) begin
        while (!last_word_due(reference, offset))
          idle_cycle();
      end
      data = garbage && index >= USED_WORDS ? random_word() : value_word(job, vector, index);
      idle = own_queue.size() == 0 && index == words - 1;
      drive_cycle(1'b1, lane_id, 7'(index), 6'(point), index == words - 1, data);
    end

    // Every earlier quotient has left, so the lane is idle and the start is timed
    last_word_cycle = cycle;
    if (idle) begin
      idle_strobe     = strobe_cycles.size();
      idle_word_cycle = cycle;
      idle_point      = 6'(point);
    end
    own_queue.push_back('{point: 6'(point), data: quotient(job, vector), job: job, vector: vector});
    phase_points++;
  endtask

  // ==========================================================================
  // Waits and phase checks
  // ==========================================================================
  task automatic wait_strobes(int count, int limit);
    int unsigned start;
    start = cycle;
    while (strobe_cycles.size() - phase_strobes < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("product strobe %0d of the phase missing after %0d cycles (%0d seen)",
                       count, limit, strobe_cycles.size() - phase_strobes));
        return;
      end
      idle_cycle();
    end
  endtask

  task automatic wait_drain(int limit);
    int unsigned start;
    start = cycle;
    while (own_queue.size() > 0 || west_queue.size() > 0 || res_in_valid) begin
      if (cycle - start > limit) begin
        if (own_queue.size() > 0)
          fail($sformatf("no quotient for point %0d (job %s vector %0d) after %0d cycles, %0d own quotients missing",
                         own_queue[0].point, job_name(own_queue[0].job), own_queue[0].vector, limit, own_queue.size()));
        if (west_queue.size() > 0)
          fail($sformatf("res_in word lane %0d point %0d data %h never left, %0d missing",
                         west_queue[0].lane, west_queue[0].point, west_queue[0].data, west_queue.size()));
        if (res_in_valid)
          fail("res_in word never taken");
        return;
      end
      idle_cycle();
    end
  endtask

  // Drained lane: every product counted, and nothing more follows
  task automatic check_phase_end(string phase);
    idle_cycles(3 * PRODUCT_CYCLES);
    if (strobe_cycles.size() - phase_strobes != PRODUCTS * phase_points)
      fail($sformatf("%s: %0d product strobes for %0d points, expected %0d", phase,
                     strobe_cycles.size() - phase_strobes, phase_points, PRODUCTS * phase_points));
    if (phase_results != phase_points)
      fail($sformatf("%s: %0d quotients for %0d points", phase, phase_results, phase_points));
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Ends with rst_n driven high for the next cycle, so the caller's next
  // word arrives in the first cycle after the reset.
  task automatic apply_reset(int length);
    rst_n = 1'b0;
    clear_scoreboard();
    repeat (length)
      drive_cycle(1'b0, 2'($urandom_range(3)), 7'($urandom_range(127)), 6'($urandom_range(63)),
                  1'($urandom_range(1)), random_word());
    clear_scoreboard();
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // MBIST commands
  // ==========================================================================
  task automatic bist_cycle(logic enable, logic write, logic [5:0] address, logic data, logic background,
                            logic compare);
    dsp_in_valid = 1'b0;
    bist_ce      = enable;
    bist_we      = write;
    bist_addr    = address;
    bist_data    = data;
    bist_checker = background;
    bist_cmp     = compare;
    bist_clear   = 1'b0;
    next_cycle();
  endtask

  task automatic bist_write(int address, logic data, logic background);
    bist_cycle(1'b1, 1'b1, 6'(address), data, background, 1'b0);
  endtask

  task automatic bist_read(int address, logic data, logic background);
    bist_cycle(1'b1, 1'b0, 6'(address), data, background, 1'b1);
  endtask

  // March C- over the 64 words with one background
  task automatic march(logic background);
    for (int a = 0; a < CONSTANT_WORDS; a++)
      bist_write(a, 1'b0, background);
    for (int a = 0; a < CONSTANT_WORDS; a++) begin
      bist_read(a, 1'b0, background);
      bist_write(a, 1'b1, background);
    end
    for (int a = 0; a < CONSTANT_WORDS; a++) begin
      bist_read(a, 1'b1, background);
      bist_write(a, 1'b0, background);
    end
    for (int a = CONSTANT_WORDS - 1; a >= 0; a--) begin
      bist_read(a, 1'b0, background);
      bist_write(a, 1'b1, background);
    end
    for (int a = CONSTANT_WORDS - 1; a >= 0; a--) begin
      bist_read(a, 1'b1, background);
      bist_write(a, 1'b0, background);
    end
    for (int a = 0; a < CONSTANT_WORDS; a++)
      bist_read(a, 1'b0, background);
  endtask

  task automatic bist_clear_pulse();
    dsp_in_valid = 1'b0;
    bist_ce      = 1'b0;
    bist_we      = 1'b0;
    bist_cmp     = 1'b0;
    bist_clear   = 1'b1;
    next_cycle();
  endtask

  task automatic expect_flags(logic [3:0] expected, string step);
    if (bist_fail !== expected)
      fail($sformatf("%s: bist_fail %b, expected %b", step, bist_fail, expected));
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  task automatic run_workload();
    real spacing;
    int  count;
    send_constants(JOB_A, ORDER_UP, 1'b0);
    for (int p = 0; p < points; p++)
      send_point(JOB_A, p % POINTS_A, p % 64, POINT_WORDS, 1'b0, -1, 0);
    wait_drain(2 * PRODUCTS * PRODUCT_CYCLES + 2000);
    check_phase_end("workload");

    count = strobe_cycles.size();
    if (count < 2) begin
      fail("fewer than two product strobes");
    end else begin
      spacing = real'(strobe_cycles[count - 1] - strobe_cycles[0]) / real'(count - 1);
      $display("FIGURE cycles_per_product %0.1f", spacing);
      $display("workload: %0d points, %0d product strobes, first at cycle %0d, last at cycle %0d",
               points, count, strobe_cycles[0], strobe_cycles[count - 1]);
      if (spacing > real'(PRODUCT_CYCLES) + 0.05)
        fail($sformatf("mean product spacing %0.2f cycles, above %0d", spacing, PRODUCT_CYCLES));
    end
  endtask

  // ==========================================================================
  // Test: bank swap and read latency
  // ==========================================================================
  task automatic run_banks();
    int unsigned first_latency;
    int          boundary;
    int          offsets [$];
    int          vector;

    // Job a with unread words and constants filled with noise
    foreign_percent = 20;
    gap_percent     = 30;
    send_constants(JOB_A, ORDER_DOWN, 1'b1);

    // One point alone: start latency, and the empty bank stays unused
    send_point(JOB_A, 40, 56, POINT_WORDS, 1'b1, -1, 0);
    wait_strobes(1, 2000);
    first_latency = strobe_forecast(0) - last_word_cycle;
    $display("banks: first product strobe %0d cycles after the last word", first_latency);
    if (first_latency != IDLE_START)
      fail($sformatf("first product strobe %0d cycles after the last word of a point into an idle lane, not %0d",
                     first_latency, IDLE_START));
    wait_drain(2 * PRODUCTS * PRODUCT_CYCLES);
    check_phase_end("banks single point");
    send_point(JOB_A, 41, 57, POINT_WORDS, 1'b1, -1, 0);

    // Last word of each next point placed around the previous point's last
    // product, where the lane decides between a seamless and a late start
    boundary = PRODUCT_CYCLES - int'(first_latency);
    offsets  = '{boundary - 100, boundary - 2, boundary - 1, boundary, boundary + 1, boundary + 2, 0, 40};
    foreach (offsets[k]) begin
      vector = 42 + k;
      send_point(JOB_A, vector, (vector + 16) % 64, k % 3 == 1 ? USED_WORDS : POINT_WORDS, 1'b1, k + 1, offsets[k]);
    end
    wait_drain(3 * PRODUCTS * PRODUCT_CYCLES);
    check_phase_end("banks job a");
    foreach (offsets[k])
      $display("banks: last word at %0d cycles from the previous point's last product, first product %0d cycles after it",
               offsets[k], strobe_forecast(PRODUCTS * (k + 2)) - strobe_forecast(PRODUCTS * (k + 2) - 1));

    // Dispatch fills the idle bank across the whole period of the point in
    // the other bank, one word every 100 to 150 cycles, so its writes meet the
    // sequencer's reads of every index of the active bank (DR-01)
    for (int k = 0; k < 4; k++) begin
      word_spacing = 100 + 25 * (k % 3);
      send_point(JOB_A, 50 + k, 50 + k, POINT_WORDS, 1'b1, -1, 0);
    end
    word_spacing = 0;
    wait_drain(3 * PRODUCTS * PRODUCT_CYCLES);
    check_phase_end("banks spread words");
    if (overlap_words < 3 * POINT_WORDS)
      fail($sformatf("only %0d point words written to one bank while the other held a point", overlap_words));

    // Single points into the idle lane after gaps of 1 to 4 cycles, so the
    // last word meets the lane at both cycle parities and in both banks
    idle_starts = 0;
    for (int k = 0; k < 4; k++) begin
      idle_cycles(k + 1);
      send_point(JOB_A, 56 + k, 56 + k, k % 2 == 0 ? POINT_WORDS : USED_WORDS, 1'b1, -1, 0);
      wait_drain(2 * PRODUCTS * PRODUCT_CYCLES);
    end
    check_phase_end("banks idle starts");
    $display("banks: %0d starts into an idle lane timed", idle_starts);
    if (idle_starts != 4)
      fail($sformatf("%0d of 4 single points timed as starts into an idle lane", idle_starts));

    // Job b after a reset, words with gaps, first word after the reset ends
    gap_percent = 50;
    apply_reset(RESET_CYCLES);
    send_constants(JOB_B, ORDER_RANDOM, 1'b1);
    for (int p = 0; p < 4; p++)
      send_point(JOB_B, p, p, POINT_WORDS, 1'b1, -1, 0);
    wait_drain(3 * PRODUCTS * PRODUCT_CYCLES);
    check_phase_end("banks job b");
  endtask

  // ==========================================================================
  // Test: result back-pressure and merging
  // ==========================================================================
  task automatic pattern(int mode, int percent, int west, int cycles);
    ready_mode    = mode;
    ready_percent = percent;
    west_percent  = west;
    repeat (cycles)
      next_cycle();
  endtask

  task automatic run_backpressure();
    bit sent;
    send_constants(JOB_A, ORDER_UP, 1'b0);
    west_enable = 1;
    sent        = 0;
    fork
      begin
        for (int p = 50; p < POINTS_A; p++)
          send_point(JOB_A, p, p, POINT_WORDS, 1'b0, -1, 0);
        sent = 1;
        while (own_queue.size() > 0)
          idle_cycle();
      end
      begin
        pattern(READY_LOW, 0, 50, 8000);
        pattern(READY_RANDOM, 10, 50, 2000);
        pattern(READY_RANDOM, 50, 30, 2000);
        pattern(READY_RANDOM, 90, 80, 2000);
        pattern(READY_HIGH, 100, 100, 6000);
        pattern(READY_LOW, 0, 100, 3000);
        pattern(READY_RANDOM, 30, 60, 3000);
        while (!sent)
          pattern(READY_RANDOM, 70, 50, 500);
        pattern(READY_HIGH, 100, 0, 1);
      end
    join
    west_enable = 0;
    wait_drain(2000);
    check_phase_end("backpressure");
    $display("backpressure: %0d own quotients and %0d res_in words sent, %0d res_in words left out of order",
             own_results, west_results, west_out_of_order);
    if (west_results != west_sent)
      fail($sformatf("%0d res_in words taken, %0d left", west_sent, west_results));
  endtask

  // ==========================================================================
  // Test: MBIST collar
  // ==========================================================================
  task automatic enter_bist();
    ready_mode = READY_LOW;
    idle_cycles(2);
    bist_en = 1'b1;
    clear_scoreboard();
    judge_links = 0;
    idle_cycles(QUIET_WAIT);
    quiet = 1;
    idle_cycles(4);
  endtask

  task automatic run_bist();
    logic [3:0] fault;
    fault = stuck_ram >= 0 ? 4'(1 << stuck_ram) : 4'b0000;
    foreign_percent = 0;

    // A job running when MBIST starts is lost
    if (stuck_ram < 0) begin
      send_constants(JOB_A, ORDER_UP, 1'b0);
      send_point(JOB_A, 32, 32, POINT_WORDS, 1'b0, -1, 0);
      send_point(JOB_A, 33, 33, POINT_WORDS, 1'b0, -1, 0);
      wait_strobes(5, 2000);
    end
    enter_bist();

    // March C-, solid then checkerboard background
    flags_allowed = fault;
    march(1'b0);
    march(1'b1);
    idle_cycles(FLAG_WAIT);
    expect_flags(fault, "after March C-");
    idle_cycles(20);
    expect_flags(fault, "flags held after March C-");

    // Clear
    bist_clear_pulse();
    idle_cycles(FLAG_WAIT);
    flags_allowed = 4'b0000;
    flags_reported = 0;
    expect_flags(4'b0000, "after bist_clear");

    // Compare enable and both backgrounds reach every macro
    bist_write(9, 1'b0, 1'b0);
    bist_write(10, 1'b0, 1'b1);
    bist_write(11, 1'b1, 1'b0);
    bist_cycle(1'b1, 1'b0, 6'd9, 1'b1, 1'b0, 1'b0);
    bist_cycle(1'b1, 1'b0, 6'd10, 1'b0, 1'b0, 1'b0);
    idle_cycles(FLAG_WAIT);
    expect_flags(4'b0000, "mismatching reads without bist_cmp");
    bist_cycle(1'b0, 1'b0, 6'd9, 1'b1, 1'b0, 1'b1);
    bist_cycle(1'b0, 1'b1, 6'd10, 1'b0, 1'b0, 1'b1);
    bist_cycle(1'b1, 1'b1, 6'd11, 1'b1, 1'b0, 1'b1);
    bist_cycle(1'b0, 1'b0, 6'd9, 1'b1, 1'b0, 1'b1);
    idle_cycles(FLAG_WAIT);
    expect_flags(4'b0000, "bist_cmp without a read");
    flags_allowed = fault;
    bist_read(11, 1'b1, 1'b0);
    bist_read(9, 1'b0, 1'b0);
    idle_cycles(FLAG_WAIT);
    expect_flags(fault, "reads of ones and zeros after writes with bist_cmp");

    flags_allowed = 4'b1111;
    bist_read(9, 1'b1, 1'b0);
    idle_cycles(FLAG_WAIT);
    expect_flags(4'b1111, "solid mismatch");
    bist_clear_pulse();
    idle_cycles(FLAG_WAIT);
    expect_flags(4'b0000, "after the second bist_clear");
    bist_read(10, 1'b0, 1'b0);
    idle_cycles(FLAG_WAIT);
    expect_flags(4'b1111, "checkerboard read as solid");

    // Leaving MBIST without a reset keeps the flags
    bist_en = 1'b0;
    idle_cycles(40);
    expect_flags(4'b1111, "flags after bist_en falls");

    // The reset clears them, and the lane works again after new constants
    apply_reset(RESET_CYCLES);
    quiet          = 0;
    flags_allowed  = 4'b0000;
    flags_reported = 0;
    judge_links = 1;
    ready_mode     = READY_HIGH;
    idle_cycle();
    expect_flags(4'b0000, "after rst_n");
    if (stuck_ram < 0) begin
      send_constants(JOB_A, ORDER_UP, 1'b0);
      send_point(JOB_A, 34, 34, POINT_WORDS, 1'b0, -1, 0);
      send_point(JOB_A, 35, 35, POINT_WORDS, 1'b0, -1, 0);
      wait_drain(3 * PRODUCTS * PRODUCT_CYCLES);
      check_phase_end("job after MBIST");
    end
  endtask

  // ==========================================================================
  // Test: reset in mid-point
  // ==========================================================================
  task automatic run_reset();
    foreign_percent = 10;
    gap_percent     = 10;

    // Reset while one point computes and the next is half dispatched
    send_constants(JOB_A, ORDER_UP, 1'b0);
    send_point(JOB_A, 24, 24, POINT_WORDS, 1'b0, -1, 0);
    wait_strobes(10, 3000);
    credits--;
    for (int index = 0; index < 12; index++)
      drive_cycle(1'b1, lane_id, 7'(index), 6'd25, 1'b0, value_word(JOB_A, 25, index));
    rst_n = 1'b0;
    drive_cycle(1'b1, lane_id, 7'd12, 6'd25, 1'b0, value_word(JOB_A, 25, 12));
    apply_reset(RESET_CYCLES);

    // Reset while a quotient waits on res_out and the next point computes
    send_constants(JOB_B, ORDER_UP, 1'b0);
    ready_mode = READY_LOW;
    send_point(JOB_B, 0, 0, POINT_WORDS, 1'b0, -1, 0);
    send_point(JOB_B, 1, 1, POINT_WORDS, 1'b0, -1, 0);
    wait_strobes(PRODUCTS + 5, 2 * PRODUCTS * PRODUCT_CYCLES);
    if (!last_res_valid)
      fail("no quotient waiting on res_out before the second reset");
    apply_reset(RESET_CYCLES);
    ready_mode = READY_HIGH;

    // New job: only its own quotients and products follow
    send_constants(JOB_A, ORDER_UP, 1'b0);
    for (int p = 36; p < 40; p++)
      send_point(JOB_A, p, p, POINT_WORDS, 1'b0, -1, 0);
    wait_drain(3 * PRODUCTS * PRODUCT_CYCLES);
    check_phase_end("job after reset");
  endtask

  // ==========================================================================
  // Test: corner values
  // ==========================================================================
  task automatic run_corners();
    check_reference();
    build_corner_points();
    foreign_percent = 10;
    gap_percent     = 10;
    send_constants(JOB_A, ORDER_UP, 1'b0);
    for (int v = 0; v < POINTS_C; v++)
      send_point(JOB_C, v, v, POINT_WORDS, 1'b0, -1, 0);
    wait_drain(3 * PRODUCTS * PRODUCT_CYCLES);
    check_phase_end("corners");
  endtask

  // ==========================================================================
  // Test: one point into an idle lane, timed
  // ==========================================================================
  task automatic run_single();
    int unsigned first;
    int unsigned last;
    int          count;
    send_constants(JOB_A, ORDER_UP, 1'b0);
    send_point(JOB_A, 0, 0, USED_WORDS, 1'b0, -1, 0);
    wait_drain(2 * PRODUCTS * PRODUCT_CYCLES);
    check_phase_end("single");

    if (idle_starts != 1)
      fail("the point was not timed as a start into an idle lane");

    // Every product one period after the one before
    count = strobe_cycles.size() - phase_strobes;
    if (count != PRODUCTS || phase_results != 1)
      return;
    first = strobe_cycles[phase_strobes];
    last  = strobe_cycles[phase_strobes + PRODUCTS - 1];
    for (int k = 1; k < PRODUCTS; k++)
      if (strobe_cycles[phase_strobes + k] - strobe_cycles[phase_strobes + k - 1] != PRODUCT_CYCLES)
        fail($sformatf("product strobe %0d comes %0d cycles after strobe %0d, not %0d", k + 1,
                       strobe_cycles[phase_strobes + k] - strobe_cycles[phase_strobes + k - 1], k, PRODUCT_CYCLES));
    if (own_result_cycle - last > QUOTIENT_DELAY)
      fail($sformatf("quotient %0d cycles after the last product strobe, above %0d", own_result_cycle - last,
                     QUOTIENT_DELAY));

    $display("single: WORD_BITS %0d, %0d product strobes, %0d cycles apart on average, %0d cycles per point",
             WORD_BITS, count, (last - first) / (PRODUCTS - 1), PRODUCTS * ((last - first) / (PRODUCTS - 1)));
    $display("single: first product strobe %0d cycles after the last word, quotient %0d cycles after the last strobe and %0d after the last word",
             first - last_word_cycle, own_result_cycle - last, own_result_cycle - last_word_cycle);
    $display("single: quotient %h", expected_a[0]);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    int position;
    int power_on_cycles;

    // Options
    period_ns   = 1.176;
    test        = "workload";
    seed        = 1;
    points      = 32;
    stuck_ram   = -1;
    stuck_macro = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("points=%d", points));
    if ($value$plusargs("sram_stuck=%s", stuck_macro)) begin
      position = -1;
      for (int k = 0; k + 5 < stuck_macro.len(); k++)
        if (position < 0 && stuck_macro.substr(k, k + 4) == "u_ram")
          position = k + 5;
      if (position >= 0 && stuck_macro[position] >= 8'h30 && stuck_macro[position] <= 8'h33)
        stuck_ram = stuck_macro[position] - 8'h30;
    end
    void'($urandom(seed));

    // Bench state
    cycle             = 0;
    errors            = 0;
    armed             = 0;
    quiet             = 0;
    judge_links    = 1;
    flags_allowed     = 4'b0000;
    flags_reported    = 0;
    own_results       = 0;
    west_results      = 0;
    west_sent         = 0;
    west_out_of_order = 0;
    west_taken        = 0;
    west_taken_low    = 0;
    west_ready_wait   = 0;
    reset_age         = 0;
    last_word_cycle   = 0;
    own_result_cycle  = 0;
    word_spacing      = 0;
    idle_starts       = 0;
    overlap_words     = 0;
    model_reset();
    last_rst_n        = 0;
    last_res_valid    = 0;
    last_res_held     = 0;
    foreign_percent   = 0;
    gap_percent       = 0;
    ready_mode        = READY_HIGH;
    ready_percent     = 100;
    west_enable       = 0;
    west_percent      = 0;
    clear_scoreboard();

    power_on_cycles = 2 * RESET_CYCLES + 3;
    case (test)
      "workload":     begin lane_id = 2'd1; cycle_limit = 10000 + points * 5000; end
      "single":       begin lane_id = 2'd3; cycle_limit = 4 * PRODUCTS * PRODUCT_CYCLES; power_on_cycles = 8; end
      "banks":        begin lane_id = 2'd2; cycle_limit = 160000; end
      "backpressure": begin lane_id = 2'd3; cycle_limit = 110000; end
      "bist":         begin lane_id = 2'd2; cycle_limit = 30000; end
      "reset":        begin lane_id = 2'd0; cycle_limit = 50000; end
      "corners":      begin lane_id = 2'd1; cycle_limit = 50000; end
      default:        begin lane_id = 2'd0; cycle_limit = 1000; end
    endcase
    if (stuck_macro != "" && stuck_ram < 0)
      fail($sformatf("+sram_stuck=%s names no column-buffer macro u_ram0 to u_ram3", stuck_macro));
    if (stuck_macro != "" && test != "bist")
      fail("+sram_stuck is only for test=bist");
    if (points < 1 || points > POINTS_A)
      fail($sformatf("+points=%0d outside 1 to %0d", points, POINTS_A));

    // Inputs at rest
    rst_n         = 1'b0;
    dsp_in_valid  = 1'b0;
    dsp_in_lane   = 2'd0;
    dsp_in_index  = 7'd0;
    dsp_in_point  = 6'd0;
    dsp_in_last   = 1'b0;
    dsp_in_data   = '0;
    res_in_valid  = 1'b0;
    res_in_lane   = 2'd0;
    res_in_point  = 6'd0;
    res_in_data   = '0;
    res_out_ready = 1'b1;
    bist_en       = 1'b0;
    bist_clear    = 1'b0;
    bist_ce       = 1'b0;
    bist_we       = 1'b0;
    bist_addr     = 6'd0;
    bist_data     = 1'b0;
    bist_checker  = 1'b0;
    bist_cmp      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'd0;
    load_vectors();

    // Clock
    clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Power-on reset with the clock running; outputs judged from its third cycle
    next_cycle();
    drive_cycle(1'b0, 2'd0, 7'd0, 6'd0, 1'b0, '0);
    drive_cycle(1'b0, 2'd0, 7'd0, 6'd0, 1'b0, '0);
    armed = 1;
    apply_reset(power_on_cycles - 3);

    $display("test=%s lane_id %0d WORD_BITS %0d period %0.3f ns", test, lane_id, WORD_BITS, period_ns);
    case (test)
      "workload":     run_workload();
      "banks":        run_banks();
      "backpressure": run_backpressure();
      "bist":         run_bist();
      "reset":        run_reset();
      "corners":      run_corners();
      "single":       run_single();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
