// =============================================================================
// btrx_tb.sv  self-checking top-level testbench of btrx
// =============================================================================
`timescale 1ps/1ps

module btrx_tb;

  // ===========================================================================
  // Clock plan and register map
  // ===========================================================================

  localparam longint ADC_T0 = 470;
  localparam longint ADC_P  = 941;
  localparam longint CFG_T0 = 700;
  localparam longint CFG_P  = 1882;
  localparam longint BT_T0  = 2000;
  localparam longint BT_P   = 7812;
  localparam longint D4_P   = 4 * ADC_P;
  localparam longint LCM_P  = 7351092;
  localparam longint REL0   = 94100;

  // The derivative btrx40 gives its slice count to the RTL and the bench as a
  // define, since the bench may not override the design's parameters.
`ifdef BTRX_CF_MACS
  localparam int     CF_MACS  = `BTRX_CF_MACS;
`else
  localparam int     CF_MACS  = 4;
`endif
  localparam int     LAST_SEL = 4 + CF_MACS;

  localparam longint ADC_MIN = 4 * ADC_P;
  localparam longint BT_MIN  = 4 * BT_P;
  localparam longint CFG_MIN = 4 * CFG_P;

  localparam logic [11:0] A_ID            = 12'h000;
  localparam logic [11:0] A_STATUS        = 12'h004;
  localparam logic [11:0] A_CTRL          = 12'h010;
  localparam logic [11:0] A_HOP_STATUS    = 12'h014;
  localparam logic [11:0] A_LAND_STAMP    = 12'h018;
  localparam logic [11:0] A_INVALID_COUNT = 12'h01C;
  localparam logic [11:0] A_BK_POWER      = 12'h020;
  localparam logic [11:0] A_BK_OFFSET     = 12'h024;
  localparam logic [11:0] A_BK_THRESH     = 12'h028;
  localparam logic [11:0] A_BK_WINDOW     = 12'h02C;
  localparam logic [11:0] A_LMS_STEP      = 12'h030;
  localparam logic [11:0] A_FIFO_DROPS    = 12'h034;
  localparam logic [11:0] A_TBL_SEL       = 12'h040;
  localparam logic [11:0] A_TBL_INDEX     = 12'h044;
  localparam logic [11:0] A_TBL_DATA0     = 12'h048;
  localparam logic [11:0] A_TBL_DATA1     = 12'h04C;
  localparam logic [11:0] A_TBL_CMD       = 12'h050;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE     = 32'h42545258;
  localparam logic [28:0] STEP_NOMINAL = 29'd278528000;
  localparam logic [31:0] THRESH_NEVER = 32'hFFFF_FFFF;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        clk_adc     = 1'b0;
  logic        rst_adc_n   = 1'b0;
  logic [11:0] adc_i       = '0;
  logic [11:0] adc_q       = '0;
  logic        adc_valid   = 1'b1;
  logic        clk_bt      = 1'b0;
  logic        rst_bt_n    = 1'b0;
  logic        hop_strobe  = 1'b0;
  logic [6:0]  hop_channel = '0;
  wire         mdm_valid;
  wire  [15:0] mdm_i;
  wire  [15:0] mdm_q;
  logic        clk_cfg     = 1'b0;
  logic        rst_cfg_n   = 1'b0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [11:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  wire         axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  wire         axi_bvalid;
  logic        axi_bready  = 1'b0;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  logic [11:0] axi_araddr  = '0;
  wire         axi_rvalid;
  logic        axi_rready  = 1'b0;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = '0;
  wire  [7:0]  scan_out;

  btrx dut (
    .clk_adc     (clk_adc),
    .rst_adc_n   (rst_adc_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .adc_valid   (adc_valid),
    .clk_bt      (clk_bt),
    .rst_bt_n    (rst_bt_n),
    .hop_strobe  (hop_strobe),
    .hop_channel (hop_channel),
    .mdm_valid   (mdm_valid),
    .mdm_i       (mdm_i),
    .mdm_q       (mdm_q),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    #(ADC_T0);
    forever begin
      clk_adc = 1'b1;
      #470;
      clk_adc = 1'b0;
      #471;
    end
  end

  initial begin
    #(CFG_T0);
    forever begin
      clk_cfg = 1'b1;
      #941;
      clk_cfg = 1'b0;
      #941;
    end
  end

  initial begin
    #(BT_T0);
    forever begin
      clk_bt = 1'b1;
      #3906;
      clk_bt = 1'b0;
      #3906;
    end
  end

  // Outputs are sampled 100 ps ahead of each clk_cfg and clk_bt rising edge,
  // after the bench's own inputs have settled at the falling edge.
  logic cfg_tick = 1'b0;
  logic bt_tick  = 1'b0;

  initial begin
    #(CFG_T0 - 100);
    forever begin
      cfg_tick = 1'b1;
      #50;
      cfg_tick = 1'b0;
      #(CFG_P - 50);
    end
  end

  initial begin
    #(BT_T0 - 100);
    forever begin
      bt_tick = 1'b1;
      #50;
      bt_tick = 1'b0;
      #(BT_P - 50);
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int          errors = 0;
  int unsigned passes [string];
  string       required [$];
  string       test_name = "workload";
  bit          verbose = 1'b0;

  function automatic void fail(input string check, input string msg);
    errors++;
    $display("ERROR  %0t ps  %s: %s", $time, check, msg);
    if (errors >= 40) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void pass(input string check);
    if (passes.exists(check))
      passes[check]++;
    else
      passes[check] = 1;
  endfunction

  // checks that a test must decide; one that never did fails the run
  function automatic void need(input string checks[$]);
    foreach (checks[i])
      required.push_back(checks[i]);
  endfunction

  function automatic void note(input string msg);
    $display("NOTE   %0t ps  %s", $time, msg);
  endfunction

  function automatic void expect_eq(input string check, input logic [63:0] got, input logic [63:0] exp,
                                    input string what);
    if (got !== exp)
      fail(check, $sformatf("%s: expected 0x%0h, got 0x%0h", what, exp, got));
    else
      pass(check);
  endfunction

  function automatic void expect_true(input string check, input bit cond, input string msg);
    if (!cond)
      fail(check, msg);
    else
      pass(check);
  endfunction

  // watchdog
  longint watchdog_ps = 64'd4_000_000_000;

  initial begin
    forever begin
      #1000000;
      if ($time > watchdog_ps) begin
        $display("ERROR  %0t ps  watchdog: test %s did not finish within %0d ns", $time, test_name,
                 watchdog_ps / 1000);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Own generators, so that a run repeats exactly whatever $urandom is seeded with.
  logic [63:0] rng     = 64'h243F_6A88_85A3_08D3;
  logic [63:0] adc_rng = 64'h1319_8A2E_0370_7344;
  logic [63:0] hop_rng = 64'hA409_3822_299F_31D0;

  function automatic logic [63:0] step_rng(input logic [63:0] s);
    logic [63:0] x;
    x = s;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [63:0] rand64();
    rng = step_rng(rng);
    return rng;
  endfunction

  function automatic int urange(input int lo, input int hi);
    return lo + int'(rand64() % 64'(hi - lo + 1));
  endfunction

  // ===========================================================================
  // Time helpers
  // ===========================================================================

  function automatic longint now();
    return longint'($time);
  endfunction

  function automatic longint adc_time(input longint k);
    return ADC_T0 + ADC_P * k;
  endfunction

  function automatic longint bt_time(input longint j);
    return BT_T0 + BT_P * j;
  endfunction

  // first rising edge strictly after t
  function automatic longint adc_next(input longint t);
    return (t < ADC_T0) ? 0 : (t - ADC_T0) / ADC_P + 1;
  endfunction

  function automatic longint bt_next(input longint t);
    return (t < BT_T0) ? 0 : (t - BT_T0) / BT_P + 1;
  endfunction

  function automatic longint cfg_next(input longint t);
    return (t < CFG_T0) ? 0 : (t - CFG_T0) / CFG_P + 1;
  endfunction

  // clk_cfg rising edges in (t0, t1]
  function automatic longint cfg_edges(input longint t0, input longint t1);
    return cfg_next(t1) - cfg_next(t0);
  endfunction

  task automatic wait_until(input longint t);
    if (t > now())
      #(t - now());
  endtask

  function automatic bit near(input longint t, input longint t0, input longint period);
    longint x;
    x = (t - t0) % period;
    if (x < 0)
      x = x + period;
    return (x < 80) || (x > period - 80);
  endfunction

  // moves t away from every clock edge and sample point
  function automatic longint offedge(input longint t);
    longint x;
    x = t;
    while (near(x, ADC_T0, ADC_P) || near(x, ADC_T0 + 470, ADC_P) || near(x, CFG_T0, 941) ||
           near(x, CFG_T0 - 100, CFG_P) || near(x, BT_T0, 3906) || near(x, BT_T0 - 100, BT_P))
      x = x + 37;
    return x;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  longint e1_k          = 100;
  longint k0            = 167;
  bit     adc_in_reset  = 1'b1;
  bit     bt_in_reset   = 1'b1;
  bit     cfg_in_reset  = 1'b1;
  longint adc_assert_t  = 0;
  longint adc_release_t = 0;
  longint bt_assert_t   = 0;
  longint bt_release_t  = 0;
  longint cfg_assert_t  = 0;
  longint cfg_release_t = 0;
  int     adc_resets    = 0;
  int     bt_resets     = 0;
  int     cfg_resets    = 0;
  bit     started       = 1'b0;

  // hop bookkeeping kept by the tests
  longint issue_prev_k  = -1000;
  int     hs_count      = 0;
  int     hs_drops      = 0;
  int     hs_channel    = 0;
  bit     hs_loaded     = 1'b0;
  longint land_last     = 0;

  // modem checks that reset state changes
  bit     cmp_on        = 1'b0;
  bit     cmp_gap_ok    = 1'b0;
  bit     fifo_quiet    = 1'b0;
  longint fifo_quiet_from = 0;

  int     sel_cache     = -1;
  int     idx_cache     = -1;
  bit     run_shadow    = 1'b0;

  function automatic void set_adc_reset(input bit level);
    if (!level) begin
      rst_adc_n    = 1'b0;
      adc_in_reset = 1'b1;
      adc_assert_t = now();
      adc_resets++;
      slots_clear(1'b0);
      land_hist.delete();
      hs_count     = 0;
      hs_drops     = 0;
      hs_channel   = 0;
      hs_loaded    = 1'b0;
      land_last    = 0;
      sel_cache    = -1;
      idx_cache    = -1;
      run_shadow   = 1'b0;
      fifo_quiet      = 1'b1;
      fifo_quiet_from = now() + 4 * BT_P;
    end else begin
      rst_adc_n     = 1'b1;
      adc_in_reset  = 1'b0;
      adc_release_t = now();
      e1_k          = adc_next(now());
      k0            = e1_k + 67;
    end
  endfunction

  function automatic void set_bt_reset(input bit level);
    if (!level) begin
      rst_bt_n    = 1'b0;
      bt_in_reset = 1'b1;
      bt_assert_t = now();
      bt_resets++;
      slots_clear(1'b1);
      if (cmp_on)
        cmp_gap_ok = 1'b1;
    end else begin
      rst_bt_n     = 1'b1;
      bt_in_reset  = 1'b0;
      bt_release_t = now();
    end
  endfunction

  function automatic void set_cfg_reset(input bit level);
    if (!level) begin
      rst_cfg_n    = 1'b0;
      cfg_in_reset = 1'b1;
      cfg_assert_t = now();
      cfg_resets++;
      sel_cache    = -1;
      idx_cache    = -1;
    end else begin
      rst_cfg_n     = 1'b1;
      cfg_in_reset  = 1'b0;
      cfg_release_t = now();
    end
  endfunction

  localparam int R_ADC = 0;
  localparam int R_BT  = 1;
  localparam int R_CFG = 2;

  function automatic void set_reset(input int which, input bit level);
    if (verbose)
      note($sformatf("%s %s", which == R_ADC ? "rst_adc_n" : which == R_BT ? "rst_bt_n" : "rst_cfg_n",
                     level ? "released" : "asserted"));
    case (which)
      R_ADC:   set_adc_reset(level);
      R_BT:    set_bt_reset(level);
      default: set_cfg_reset(level);
    endcase
  endfunction

  // one reset pulse, run in the background
  task automatic pulse(input int which, input longint t_on, input longint t_off);
    fork
      begin
        automatic int     w   = which;
        automatic longint on  = t_on;
        automatic longint off = t_off;
        wait_until(on);
        set_reset(w, 1'b0);
        wait_until(off);
        set_reset(w, 1'b1);
      end
    join_none
  endtask

  // ===========================================================================
  // Converter stimulus
  // ===========================================================================

  localparam int ADC_ZERO   = 0;
  localparam int ADC_CASE   = 1;
  localparam int ADC_RANDOM = 2;

  localparam int ADC_MAX = 1 << 20;
  localparam int EXP_MAX = 1 << 18;
  localparam int CFG_MAX = 4096;
  localparam int HOP_MAX = 1024;

  logic [31:0] meta_mem [0:HOP_MAX + 15];
  logic [43:0] cfg_mem  [0:CFG_MAX - 1];
  logic [24:0] adc_mem  [0:ADC_MAX - 1];
  logic [39:0] hop_mem  [0:HOP_MAX - 1];
  logic [31:0] exp_mem  [0:EXP_MAX - 1];

  int     meta_c  = 0;
  int     meta_n  = 1;
  longint meta_s0 = 0;
  longint meta_ns = 0;
  int     meta_h  = 0;
  int     meta_e  = 0;
  logic [31:0] meta_invalid = '0;
  string  case_name = "workload";

  int     adc_mode       = ADC_ZERO;
  bit     adc_pre_random = 1'b0;
  bit     adc_loop       = 1'b0;
  int     adc_invalid_16 = 0;
  bit     adc_invalid_at [longint];

  function automatic logic [24:0] adc_word(input longint k);
    longint n;
    bit     pre;
    n = k - k0;
    pre = adc_in_reset || n < 0;
    if (adc_mode == ADC_RANDOM || (adc_mode == ADC_CASE && adc_pre_random && pre)) begin
      adc_rng = step_rng(adc_rng);
      return {adc_rng[51:48] >= 4'(adc_invalid_16), adc_rng[23:0]};
    end
    if (adc_mode == ADC_CASE && !pre) begin
      if (n < meta_s0)
        return {1'b1, 24'h0};
      if (n < meta_s0 + meta_ns || adc_loop)
        return adc_mem[(n - meta_s0) % longint'(meta_n)];
      return {1'b1, 24'h0};
    end
    if (!pre && adc_invalid_at.exists(n)) begin
      adc_rng = step_rng(adc_rng);
      return {1'b0, adc_rng[23:0] | 24'h800800};
    end
    return {1'b1, 24'h0};
  endfunction

  always @(negedge clk_adc) begin
    logic [24:0] w;
    w = adc_word(adc_next(now()));
    adc_valid <= w[24];
    adc_i     <= w[23:12];
    adc_q     <= w[11:0];
  end

  // ===========================================================================
  // Hop strobes
  // ===========================================================================

  logic [6:0] hop_plan [longint];

  task automatic hop_at(input longint j, input int ch);
    if (now() >= bt_time(j) - 3906)
      fail("bench.hop_schedule", $sformatf("strobe at clk_bt edge %0d is already past", j));
    else if (hop_plan.exists(j))
      fail("bench.hop_schedule", $sformatf("two strobes at clk_bt edge %0d", j));
    else
      hop_plan[j] = 7'(ch);
  endtask

  always @(negedge clk_bt) begin
    longint j;
    j = bt_next(now());
    if (hop_plan.exists(j)) begin
      hop_strobe  <= 1'b1;
      hop_channel <= hop_plan[j];
      hop_plan.delete(j);
    end else begin
      hop_rng = step_rng(hop_rng);
      hop_strobe  <= 1'b0;
      hop_channel <= hop_rng[6:0];
    end
  end

  // first clk_d4 rising edge strictly after t, with the phase of the last rst_adc_n release
  function automatic longint d4_after(input longint t);
    longint k;
    k = adc_next(t);
    if (k < e1_k + 7)
      k = e1_k + 7;
    while ((k - e1_k - 7) % 4 != 0)
      k++;
    return k;
  endfunction

  function automatic bit bt_on_d4(input longint j);
    longint t;
    t = bt_time(j);
    return ((t - ADC_T0) % ADC_P == 0) && (((t - ADC_T0) / ADC_P - e1_k - 7) % 4 == 0);
  endfunction

  // Hop capture as the specification gives it (6.1, 6.2). A strobe takes the next of two
  // slots if that slot's acknowledge, toggled at D3 and synchronized by two clk_bt stages,
  // has returned. The tuning read is issued at D2, or one clk_d4 cycle after the previous
  // request's read. Returns the landing clk_adc edge, or -1 for a dropped strobe.
  longint slot_free [2] = '{-1000, -1000};
  int     slot_next     = 0;

  function automatic longint strobe_model(input longint j);
    longint issue;
    if (j <= slot_free[slot_next])
      return -1;
    issue = d4_after(bt_time(j)) + 4;
    if (issue < issue_prev_k + 4)
      issue = issue_prev_k + 4;
    issue_prev_k = issue;
    slot_free[slot_next] = bt_next(adc_time(issue + 4)) + 1;
    slot_next = 1 - slot_next;
    return issue + 9;
  endfunction

  function automatic void slots_clear(input bit pointer);
    slot_free[0] = -1000;
    slot_free[1] = -1000;
    issue_prev_k = -1000;
    if (pointer)
      slot_next = 0;
  endfunction

  // ===========================================================================
  // Modem output
  // ===========================================================================

  int     cmp_idx      = 0;
  int     cmp_len      = 0;
  int     cmp_gaps     = 0;
  int     cmp_lost     = 0;
  int     cmp_skipped  = 0;
  int     cmp_bad      = 0;
  bit     cmp_started  = 1'b0;
  longint cmp_t_first  = 0;
  longint cmp_t_last   = 0;
  string  cmp_check    = "workload.words";
  longint mdm_prev_j   = -10;
  int     mdm_words    = 0;

  function automatic void compare_word(input logic [31:0] w);
    int m;
    int lim;
    if (cmp_idx >= cmp_len)
      return;
    if (!cmp_started && w == 32'h0) begin
      cmp_skipped++;
      return;
    end
    if (w == exp_mem[cmp_idx]) begin
      if (!cmp_started)
        cmp_t_first = now();
      cmp_started = 1'b1;
      if (!bt_in_reset && now() > bt_release_t + 16 * BT_P)
        cmp_gap_ok = 1'b0;
      if (cmp_idx == cmp_len - 1)
        cmp_t_last = now();
      cmp_idx++;
      pass(cmp_check);
      return;
    end
    if (cmp_gap_ok && cmp_started) begin
      lim = (cmp_idx + 64 < cmp_len) ? cmp_idx + 64 : cmp_len;
      for (m = cmp_idx + 1; m < lim; m++) begin
        if (exp_mem[m] == w) begin
          cmp_gaps++;
          cmp_lost   += m - cmp_idx;
          cmp_idx     = m + 1;
          cmp_gap_ok  = 1'b0;
          if (m == cmp_len - 1)
            cmp_t_last = now();
          pass("reset.stream_resumes");
          return;
        end
      end
    end
    cmp_bad++;
    if (cmp_bad <= 6)
      fail(cmp_check, $sformatf("word %0d of %s: expected %08h, got %08h", cmp_idx, case_name,
                                exp_mem[cmp_idx], w));
    if (!cmp_started) begin
      cmp_started = 1'b1;
      cmp_t_first = now();
    end
    cmp_idx++;
  endfunction

  always @(posedge bt_tick) begin
    longint j;
    logic [31:0] w;
    j = bt_next(now());
    if (started) begin
      if ($isunknown(mdm_valid)) begin
        fail("modem.valid_known", "mdm_valid is X or Z");
      end else if (mdm_valid) begin
        w = {mdm_i, mdm_q};
        if (bt_in_reset && now() > bt_time(bt_next(bt_assert_t) + 2))
          fail("modem.quiet_in_bt_reset", "mdm_valid high while rst_bt_n is asserted");
        else if (!bt_in_reset && bt_release_t > 0 && now() < bt_release_t + 16 * BT_P)
          fail("modem.quiet_in_bt_reset", "mdm_valid high in the 16 clk_bt cycles after rst_bt_n");
        if (mdm_prev_j == j - 1)
          fail("modem.cadence", "mdm_valid high in two successive clk_bt cycles");
        else
          pass("modem.cadence");
        if (fifo_quiet && now() > fifo_quiet_from)
          fail("modem.no_stale_word", $sformatf("word %08h sent after rst_adc_n before RUN was set again", w));
        mdm_prev_j = j;
        mdm_words++;
        if (cmp_on)
          compare_word(w);
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite monitor
  // ===========================================================================

  bit          mon_w_out   = 1'b0;
  bit          mon_r_out   = 1'b0;
  logic        prev_bvalid = 1'b0;
  logic [1:0]  prev_bresp  = '0;
  logic        prev_rvalid = 1'b0;
  logic [1:0]  prev_rresp  = '0;
  logic [31:0] prev_rdata  = '0;
  int          cfg_rst_edges = 0;
  event        ev_aw_hs;
  event        ev_ar_hs;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n)
      cfg_rst_edges <= cfg_rst_edges + 1;
    else
      cfg_rst_edges <= 0;
  end

  always @(posedge cfg_tick) begin
    bit hs_w;
    bit hs_r;
    if (started) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}) ||
          (axi_bvalid && $isunknown(axi_bresp)) || (axi_rvalid && $isunknown({axi_rresp, axi_rdata})))
        fail("axi.known", "an AXI output is X or Z");
      if (!rst_cfg_n) begin
        if (cfg_rst_edges >= 1 && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
          fail("axi.quiet_in_reset", $sformatf("%0d clk_cfg edges into rst_cfg_n: awready %b wready %b bvalid %b arready %b rvalid %b",
                                               cfg_rst_edges, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
        else if (cfg_rst_edges >= 1)
          pass("axi.quiet_in_reset");
        mon_w_out = 1'b0;
        mon_r_out = 1'b0;
        prev_bvalid = 1'b0;
        prev_rvalid = 1'b0;
      end else begin
        if (axi_awready !== axi_wready)
          fail("axi.aw_w_together", "axi_awready and axi_wready differ");
        hs_w = axi_awvalid && axi_wvalid && axi_awready && axi_wready;
        hs_r = axi_arvalid && axi_arready;
        if (hs_w && hs_r)
          fail("axi.one_at_a_time", "a read and a write accepted in the same cycle");
        if ((hs_w || hs_r) && (mon_w_out || mon_r_out))
          fail("axi.one_at_a_time", "a transaction accepted while another one is open");
        if (axi_bvalid && !mon_w_out)
          fail("axi.no_stray_response", "axi_bvalid with no write open");
        if (axi_rvalid && !mon_r_out)
          fail("axi.no_stray_response", "axi_rvalid with no read open");
        if (prev_bvalid && (!axi_bvalid || axi_bresp !== prev_bresp))
          fail("axi.response_stable", "write response dropped or changed before axi_bready");
        if (prev_rvalid && (!axi_rvalid || axi_rresp !== prev_rresp || axi_rdata !== prev_rdata))
          fail("axi.response_stable", "read response dropped or changed before axi_rready");
        if (axi_rvalid && axi_rresp[1] && axi_rdata != 32'h0)
          fail("axi.error_data_zero", $sformatf("read error response with data %08h", axi_rdata));
        if (axi_bvalid && axi_bready)
          mon_w_out = 1'b0;
        if (axi_rvalid && axi_rready)
          mon_r_out = 1'b0;
        if (hs_w) begin
          mon_w_out = 1'b1;
          -> ev_aw_hs;
        end
        if (hs_r) begin
          mon_r_out = 1'b1;
          -> ev_ar_hs;
        end
        prev_bvalid = axi_bvalid && !axi_bready;
        prev_bresp  = axi_bresp;
        prev_rvalid = axi_rvalid && !axi_rready;
        prev_rresp  = axi_rresp;
        prev_rdata  = axi_rdata;
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  typedef struct {
    logic [1:0]  resp;
    logic [31:0] data;
    bit          done;
    longint      t_accept;
    longint      t_resp;
  } axi_res_t;

  bit axi_lock      = 1'b0;
  int axi_limit     = 400;
  int ready_delay   = 0;

  task automatic axi_acquire();
    while (axi_lock)
      @(negedge clk_cfg);
    axi_lock = 1'b1;
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  task automatic ready_wait();
    int d;
    d = (ready_delay > 0) ? urange(0, ready_delay) : 0;
    repeat (d)
      @(negedge clk_cfg);
  endtask

  // One process drives the bus, so the bus code is generated once however many places
  // call it. An access offered while rst_cfg_n is low waits for the slave; a clk_cfg reset
  // asserted after the offer abandons it, as a bus master in the same domain would.
  int          req_kind = 0;
  logic [11:0] req_addr = '0;
  logic [31:0] req_data = '0;
  logic [3:0]  req_strb = '0;
  bit          req_go   = 1'b0;
  bit          req_done = 1'b0;
  axi_res_t    req_res;

  task automatic server_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output axi_res_t res);
    int evt;
    int n;
    bit abandon;
    res.resp = 2'b00;
    res.data = '0;
    res.done = 1'b0;
    res.t_accept = 0;
    res.t_resp = 0;
    abandon = 1'b0;
    @(negedge clk_cfg);
    evt = cfg_resets;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = addr;
    axi_wdata   = data;
    axi_wstrb   = strb;
    n = 0;
    forever begin
      @(posedge cfg_tick);
      if (cfg_resets != evt) begin
        abandon = 1'b1;
        break;
      end
      if (axi_awready && axi_wready)
        break;
      n++;
      if (n > axi_limit) begin
        fail("axi.accept", $sformatf("write to %03h not accepted in %0d clk_cfg cycles", addr, axi_limit));
        abandon = 1'b1;
        break;
      end
    end
    if (!abandon)
      res.t_accept = now() + 100;
    @(negedge clk_cfg);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_wdata   = 32'hDEAD_BEEF;
    if (!abandon) begin
      ready_wait();
      axi_bready = 1'b1;
      n = 0;
      forever begin
        @(posedge cfg_tick);
        if (cfg_resets != evt) begin
          abandon = 1'b1;
          break;
        end
        if (axi_bvalid)
          break;
        n++;
        if (n > axi_limit) begin
          fail("axi.response", $sformatf("no write response from %03h in %0d clk_cfg cycles", addr, axi_limit));
          abandon = 1'b1;
          break;
        end
      end
      if (!abandon) begin
        res.resp   = axi_bresp;
        res.done   = 1'b1;
        res.t_resp = now() + 100;
      end
      @(negedge clk_cfg);
      axi_bready = 1'b0;
    end
    if (abandon) begin
      sel_cache = -1;
      idx_cache = -1;
    end
  endtask

  task automatic server_read(input logic [11:0] addr, output axi_res_t res);
    int evt;
    int n;
    bit abandon;
    res.resp = 2'b00;
    res.data = '0;
    res.done = 1'b0;
    res.t_accept = 0;
    res.t_resp = 0;
    abandon = 1'b0;
    @(negedge clk_cfg);
    evt = cfg_resets;
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    n = 0;
    forever begin
      @(posedge cfg_tick);
      if (cfg_resets != evt) begin
        abandon = 1'b1;
        break;
      end
      if (axi_arready)
        break;
      n++;
      if (n > axi_limit) begin
        fail("axi.accept", $sformatf("read of %03h not accepted in %0d clk_cfg cycles", addr, axi_limit));
        abandon = 1'b1;
        break;
      end
    end
    if (!abandon)
      res.t_accept = now() + 100;
    @(negedge clk_cfg);
    axi_arvalid = 1'b0;
    if (!abandon) begin
      ready_wait();
      axi_rready = 1'b1;
      n = 0;
      forever begin
        @(posedge cfg_tick);
        if (cfg_resets != evt) begin
          abandon = 1'b1;
          break;
        end
        if (axi_rvalid)
          break;
        n++;
        if (n > axi_limit) begin
          fail("axi.response", $sformatf("no read response from %03h in %0d clk_cfg cycles", addr, axi_limit));
          abandon = 1'b1;
          break;
        end
      end
      if (!abandon) begin
        res.resp   = axi_rresp;
        res.data   = axi_rdata;
        res.done   = 1'b1;
        res.t_resp = now() + 100;
      end
      @(negedge clk_cfg);
      axi_rready = 1'b0;
    end
  endtask

  initial begin
    axi_res_t res;
    forever begin
      wait (req_go);
      if (req_kind == 1)
        server_write(req_addr, req_data, req_strb, res);
      else
        server_read(req_addr, res);
      if (verbose)
        note($sformatf("%s %03h: %s response %0d data %08h, accepted %0d ps", req_kind == 1 ? "write" : "read",
                       req_addr, res.done ? "" : "no", res.resp, req_kind == 1 ? req_data : res.data, res.t_accept));
      req_res  = res;
      req_go   = 1'b0;
      req_done = 1'b1;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output axi_res_t res);
    axi_acquire();
    req_kind = 1;
    req_addr = addr;
    req_data = data;
    req_strb = strb;
    req_done = 1'b0;
    req_go   = 1'b1;
    wait (req_done);
    res = req_res;
    axi_release();
  endtask

  task automatic axi_read(input logic [11:0] addr, output axi_res_t res);
    axi_acquire();
    req_kind = 2;
    req_addr = addr;
    req_done = 1'b0;
    req_go   = 1'b1;
    wait (req_done);
    res = req_res;
    axi_release();
  endtask

  // ===========================================================================
  // Register helpers
  // ===========================================================================

  task automatic wr_impl(input string check, input logic [11:0] addr, input logic [31:0] data,
                         input logic [1:0] exp_resp = OKAY);
    axi_res_t res;
    axi_write(addr, data, 4'hF, res);
    if (!res.done)
      fail(check, $sformatf("write of %08h to %03h got no response", data, addr));
    else
      expect_eq(check, 64'(res.resp), 64'(exp_resp), $sformatf("response to a write of %08h to %03h", data, addr));
    if (res.done && res.resp == OKAY && addr[11:2] == A_CTRL[11:2])
      run_shadow = data[0];
    if (res.done && res.resp == OKAY && addr[11:2] == A_CTRL[11:2] && data[0])
      fifo_quiet = 1'b0;
  endtask

  task automatic rd_impl(input string check, input logic [11:0] addr, output logic [31:0] data,
                         input logic [1:0] exp_resp = OKAY);
    axi_res_t res;
    axi_read(addr, res);
    data = res.data;
    if (!res.done)
      fail(check, $sformatf("read of %03h got no response", addr));
    else
      expect_eq(check, 64'(res.resp), 64'(exp_resp), $sformatf("response to a read of %03h", addr));
  endtask

  task automatic rd_expect_impl(input string check, input logic [11:0] addr, input logic [31:0] exp,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] exp_resp = OKAY);
    axi_res_t res;
    axi_read(addr, res);
    if (!res.done) begin
      fail(check, $sformatf("read of %03h got no response", addr));
    end else if (res.resp !== exp_resp) begin
      fail(check, $sformatf("read of %03h: response %0d, expected %0d", addr, res.resp, exp_resp));
    end else if ((res.data & mask) !== (exp & mask)) begin
      fail(check, $sformatf("read of %03h: expected %08h, got %08h (mask %08h)", addr, exp & mask,
                            res.data & mask, mask));
    end else begin
      pass(check);
    end
  endtask

  // hop status as the bench's bookkeeping says it must read
  task automatic check_hop_status_impl(input string check);
    logic [31:0] exp;
    exp = {6'd0, 2'(hs_count), 8'(hs_drops), 8'(hs_count), hs_loaded, 7'(hs_channel)};
    rd_expect_impl(check, A_HOP_STATUS, exp);
  endtask

  // ===========================================================================
  // Table window
  // ===========================================================================

  logic [63:0] tbl_shadow [int];
  bit          tbl_volatile [int];

  function automatic int tkey(input int sel, input int idx);
    return sel * 128 + idx;
  endfunction

  function automatic logic [63:0] tmask(input int sel);
    return (sel >= 5) ? 64'h1F_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic logic [63:0] pattern(input int sel, input int idx, input int salt);
    logic [63:0] x;
    x = 64'h9E37_79B9_7F4A_7C15 ^ (64'(sel) << 56) ^ (64'(idx) << 40) ^ (64'(salt) << 8) ^ 64'(idx * 977 + sel);
    x = step_rng(step_rng(x));
    return x & tmask(sel);
  endfunction

  task automatic tbl_select_impl(input string check, input int sel, input int idx);
    if (sel != sel_cache) begin
      wr_impl(check, A_TBL_SEL, 32'(sel));
      sel_cache = sel;
    end
    if (idx != idx_cache) begin
      wr_impl(check, A_TBL_INDEX, 32'(idx));
      idx_cache = idx;
    end
  endtask

  task automatic tbl_write_impl(input string check, input int sel, input int idx, input logic [63:0] w,
                                input logic [1:0] exp_resp = OKAY);
    tbl_select_impl(check, sel, idx);
    wr_impl(check, A_TBL_DATA0, w[31:0]);
    wr_impl(check, A_TBL_DATA1, w[63:32]);
    wr_impl(check, A_TBL_CMD, 32'd2, exp_resp);
    if (exp_resp == OKAY)
      tbl_shadow[tkey(sel, idx)] = w & tmask(sel);
  endtask

  task automatic tbl_read_impl(input string check, input int sel, input int idx, output logic [63:0] w,
                               input logic [1:0] exp_resp = OKAY);
    logic [31:0] d0;
    logic [31:0] d1;
    tbl_select_impl(check, sel, idx);
    wr_impl(check, A_TBL_CMD, 32'd1, exp_resp);
    rd_impl(check, A_TBL_DATA0, d0);
    rd_impl(check, A_TBL_DATA1, d1);
    w = {d1, d0};
  endtask

  // reads back every listed entry that the design must not have changed
  task automatic tbl_verify_impl(input string check, input int keys[$]);
    logic [63:0] w;
    int k;
    bit run_was;
    run_was = run_shadow;
    foreach (keys[i]) begin
      k = keys[i];
      if (!tbl_shadow.exists(k) || (tbl_volatile.exists(k) && tbl_volatile[k]))
        continue;
      if (k / 128 >= 5 && run_shadow)
        wr_impl(check, A_CTRL, 32'd0);
      tbl_read_impl(check, k / 128, k % 128, w);
      if (w !== tbl_shadow[k])
        fail(check, $sformatf("table %0d word %0d: expected %016h, got %016h", k / 128, k % 128, tbl_shadow[k], w));
      else
        pass(check);
    end
    if (run_was && !run_shadow)
      wr_impl(check, A_CTRL, 32'd1);
  endtask

  // ===========================================================================
  // Helper server
  // ===========================================================================

  // The helpers above run in this one process, and every call site only hands over its
  // arguments, which keeps the generated simulator small.
  localparam int OP_WR  = 1;
  localparam int OP_RD  = 2;
  localparam int OP_RDX = 3;
  localparam int OP_HS  = 4;
  localparam int OP_TS  = 5;
  localparam int OP_TW  = 6;
  localparam int OP_TR  = 7;
  localparam int OP_TV  = 8;

  int          op_kind  = 0;
  string       op_check = "";
  logic [11:0] op_addr  = '0;
  logic [63:0] op_data  = '0;
  logic [31:0] op_mask  = '0;
  logic [1:0]  op_resp  = '0;
  int          op_sel   = 0;
  int          op_idx   = 0;
  int          op_keys [$];
  logic [63:0] op_out   = '0;
  bit          op_go    = 1'b0;
  bit          op_done  = 1'b0;
  bit          op_lock  = 1'b0;

  initial begin
    logic [31:0] d;
    logic [63:0] w;
    forever begin
      wait (op_go);
      case (op_kind)
        OP_WR:   wr_impl(op_check, op_addr, op_data[31:0], op_resp);
        OP_RD: begin
          rd_impl(op_check, op_addr, d, op_resp);
          op_out = 64'(d);
        end
        OP_RDX:  rd_expect_impl(op_check, op_addr, op_data[31:0], op_mask, op_resp);
        OP_HS:   check_hop_status_impl(op_check);
        OP_TS:   tbl_select_impl(op_check, op_sel, op_idx);
        OP_TW:   tbl_write_impl(op_check, op_sel, op_idx, op_data, op_resp);
        OP_TR: begin
          tbl_read_impl(op_check, op_sel, op_idx, w, op_resp);
          op_out = w;
        end
        default: tbl_verify_impl(op_check, op_keys);
      endcase
      op_go   = 1'b0;
      op_done = 1'b1;
    end
  end

  task automatic op_run(input int kind);
    op_kind = kind;
    op_done = 1'b0;
    op_go   = 1'b1;
    wait (op_done);
    op_lock = 1'b0;
  endtask

  task automatic op_acquire();
    while (op_lock)
      @(negedge clk_cfg);
    op_lock = 1'b1;
  endtask

  task automatic wr(input string check, input logic [11:0] addr, input logic [31:0] data,
                    input logic [1:0] exp_resp = OKAY);
    op_acquire();
    op_check = check;
    op_addr  = addr;
    op_data  = 64'(data);
    op_resp  = exp_resp;
    op_run(OP_WR);
  endtask

  task automatic rd(input string check, input logic [11:0] addr, output logic [31:0] data,
                    input logic [1:0] exp_resp = OKAY);
    op_acquire();
    op_check = check;
    op_addr  = addr;
    op_resp  = exp_resp;
    op_run(OP_RD);
    data = op_out[31:0];
  endtask

  task automatic rd_expect(input string check, input logic [11:0] addr, input logic [31:0] exp,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] exp_resp = OKAY);
    op_acquire();
    op_check = check;
    op_addr  = addr;
    op_data  = 64'(exp);
    op_mask  = mask;
    op_resp  = exp_resp;
    op_run(OP_RDX);
  endtask

  task automatic check_hop_status(input string check);
    op_acquire();
    op_check = check;
    op_run(OP_HS);
  endtask

  task automatic tbl_select(input string check, input int sel, input int idx);
    op_acquire();
    op_check = check;
    op_sel   = sel;
    op_idx   = idx;
    op_run(OP_TS);
  endtask

  task automatic tbl_write(input string check, input int sel, input int idx, input logic [63:0] w,
                           input logic [1:0] exp_resp = OKAY);
    op_acquire();
    op_check = check;
    op_sel   = sel;
    op_idx   = idx;
    op_data  = w;
    op_resp  = exp_resp;
    op_run(OP_TW);
  endtask

  task automatic tbl_read(input string check, input int sel, input int idx, output logic [63:0] w,
                          input logic [1:0] exp_resp = OKAY);
    op_acquire();
    op_check = check;
    op_sel   = sel;
    op_idx   = idx;
    op_resp  = exp_resp;
    op_run(OP_TR);
    w = op_out;
  endtask

  task automatic tbl_verify(input string check, input int keys[$]);
    op_acquire();
    op_check = check;
    op_keys  = keys;
    op_run(OP_TV);
  endtask

  function automatic logic [63:0] tuning_word(input int ch, input logic [28:0] step);
    logic [31:0] inc;
    inc = 32'(ch) * 32'h0123_4567 + 32'h0040_0000;
    return {step, 3'(ch % 8), inc};
  endfunction

  // ===========================================================================
  // Cases from the reference model
  // ===========================================================================

  logic [63:0] case_tbl [int];
  bit case_taken [HOP_MAX];
  int case_ch [$];

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    string files [5];
    logic [11:0] a;
    logic [31:0] d;
    int sel;
    int idx;
    logic [31:0] d0;
    logic [31:0] d1;
    case_name = name;
    case (CF_MACS)
      4: dir = {"tests/cases/", name, "/"};
      5: dir = {"tests/cases/btrx40/", name, "/"};
      default: begin
        fail("case.files", $sformatf("no cases for %0d channel-filter slices", CF_MACS));
        $display("BENCH FAIL");
        $finish;
        return;
      end
    endcase
    files = '{"meta.hex", "cfg.hex", "adc.hex", "hops.hex", "expect.hex"};
    foreach (files[i]) begin
      if (!file_exists({dir, files[i]})) begin
        fail("case.files", {"missing ", dir, files[i]});
        $display("BENCH FAIL");
        $finish;
        return;
      end
    end
    $readmemh({dir, "meta.hex"}, meta_mem);
    meta_c       = int'(meta_mem[0]);
    meta_n       = int'(meta_mem[1]);
    meta_s0      = longint'(meta_mem[2]);
    meta_ns      = longint'(meta_mem[3]);
    meta_h       = int'(meta_mem[4]);
    meta_e       = int'(meta_mem[5]);
    meta_invalid = meta_mem[6];
    if (meta_c > CFG_MAX || meta_n > ADC_MAX || meta_n < 1 || meta_h > HOP_MAX || meta_e > EXP_MAX || meta_e < 2) begin
      fail("case.files", $sformatf("%s: sizes out of range in meta.hex", name));
      $display("BENCH FAIL");
      $finish;
      return;
    end
    $readmemh({dir, "cfg.hex"}, cfg_mem, 0, meta_c - 1);
    $readmemh({dir, "adc.hex"}, adc_mem, 0, meta_n - 1);
    if (meta_h > 0)
      $readmemh({dir, "hops.hex"}, hop_mem, 0, meta_h - 1);
    $readmemh({dir, "expect.hex"}, exp_mem, 0, meta_e - 1);
    if (exp_mem[meta_e - 1] == 32'h0)
      fail("case.files", "the last word of expect.hex is zero");

    // tables that the configuration writes
    sel = 0;
    idx = 0;
    d0 = '0;
    d1 = '0;
    for (int i = 0; i < meta_c; i++) begin
      a = cfg_mem[i][43:32];
      d = cfg_mem[i][31:0];
      case ({a[11:2], 2'b00})
        A_TBL_SEL:   sel = int'(d[3:0]);
        A_TBL_INDEX: idx = int'(d[6:0]);
        A_TBL_DATA0: d0 = d;
        A_TBL_DATA1: d1 = d;
        A_TBL_CMD: begin
          if (d == 32'd2 && sel <= LAST_SEL)
            case_tbl[tkey(sel, idx)] = {d1, d0} & tmask(sel);
        end
        default: ;
      endcase
    end
    case_ch.delete();
    for (int i = 0; i < meta_h; i++) begin
      int c;
      bit seen;
      c = int'(hop_mem[i][6:0]);
      seen = 1'b0;
      foreach (case_ch[m])
        if (case_ch[m] == c)
          seen = 1'b1;
      if (!seen)
        case_ch.push_back(c);
    end
    note($sformatf("case %s: %0d writes, %0d samples from %0d, %0d hops, %0d words", name, meta_c, meta_ns,
                   meta_s0, meta_h, meta_e));
  endtask

  // ===========================================================================
  // Start and reset end
  // ===========================================================================

  // The first access after a clk_cfg reset is offered while the reset is still asserted and
  // must be taken in the first cycle after the 32-cycle internal reset (specification 3.4).
  task automatic cfg_first_access(input string check);
    axi_res_t res;
    longint n;
    longint t_asserted;
    t_asserted = cfg_assert_t;
    axi_read(A_ID, res);
    if (!res.done) begin
      fail(check, "no response to the first access after rst_cfg_n");
      return;
    end
    n = cfg_edges(cfg_release_t, res.t_accept);
    if (res.t_accept > t_asserted && (cfg_release_t < t_asserted || res.t_accept < cfg_release_t))
      fail(check, $sformatf("read of ID accepted %0d clk_cfg edges after rst_cfg_n was asserted, before its release",
                            cfg_edges(t_asserted, res.t_accept)));
    else if (res.resp !== OKAY || res.data !== ID_VALUE)
      fail(check, $sformatf("first read of ID after rst_cfg_n returned %08h, response %0d", res.data, res.resp));
    else if (n < 32 || n > 38)
      fail(check, $sformatf("first access after rst_cfg_n accepted at clk_cfg edge %0d after release, expected 32 to 38", n));
    else
      pass(check);
    if (verbose)
      note($sformatf("first access taken at clk_cfg edge %0d after rst_cfg_n", n));
  endtask

  // Polls STATUS until CORE_RESET is clear. After an rst_adc_n release, CORE_RESET must be
  // set while the clk_d4 reset lasts (up to E72) and clear within 3 clk_cfg cycles of it.
  task automatic wait_core_ready(input string check, input bit after_release);
    axi_res_t res;
    longint t_e72;
    int n;
    t_e72 = adc_time(e1_k + 71);
    if (after_release)
      wait_until(adc_assert_t + 2 * D4_P + 4 * CFG_P);
    n = 0;
    forever begin
      axi_read(A_STATUS, res);
      if (!res.done || res.resp !== OKAY) begin
        fail(check, "STATUS read failed");
        return;
      end
      if (res.data[1] && !res.data[0])
        fail("axi.busy_idle", "STATUS.BUSY set with CORE_RESET clear and no other access open");
      if (after_release && !res.data[0] && res.t_resp <= t_e72)
        fail("reset.core_reset_fall", $sformatf("CORE_RESET clear %0d ps before E72", t_e72 - res.t_resp));
      else if (after_release && res.data[0] && res.t_accept > t_e72 + 3 * CFG_P)
        fail("reset.core_reset_fall", $sformatf("CORE_RESET still set %0d clk_cfg edges after E72",
                                                cfg_edges(t_e72, res.t_accept)));
      else if (after_release)
        pass("reset.core_reset_fall");
      if (!res.data[0])
        break;
      n++;
      if (n > 300) begin
        fail(check, "CORE_RESET never cleared");
        return;
      end
    end
    // first clk_d4 access after the reset ends
    rd_expect(after_release ? "reset.first_access" : check, A_CTRL, {31'd0, run_shadow});
  endtask

  task automatic standard_start();
    fork
      begin
        wait_until(20000);
        started = 1'b1;
        wait_until(REL0);
        set_adc_reset(1'b1);
        set_bt_reset(1'b1);
        set_cfg_reset(1'b1);
      end
    join_none
    wait_until(REL0 - 2 * CFG_P);
    cfg_first_access("reset.first_access_cfg");
    wait_core_ready("reset.core_ready", 1'b1);
  endtask

  // ===========================================================================
  // Case run
  // ===========================================================================

  // Injections into a case run: a clk_cfg reset during the LAND_STAMP read of one hop and
  // a clk_bt reset with a strobe inside it after one hop's landing.
  int inj_cfg_hop = -1;
  int inj_bt_hop  = -1;
  int inj_bt_hop2 = -1;
  int bt_sweep    = 0;
  int running     = 0;

  task automatic cfg_pulse_on_read();
    longint t;
    @(ev_ar_hs);
    t = offedge(now() + 2 * CFG_P + 300);
    pulse(R_CFG, t, t + CFG_MIN);
  endtask

  task automatic bt_lone_reset(input int hops_done, input int ch_last, input longint t_limit);
    longint t;
    longint jr;
    t = offedge(now() + 20000);
    jr = bt_next(t) + 1;
    // a strobe inside the reset would retune and break the stream if it were taken
    hop_at(jr, (ch_last + 11) % 79);
    pulse(R_BT, t, t + BT_MIN);
    wait_until(t + BT_MIN + 40 * BT_P);
    hs_count   = hops_done;
    check_hop_status("reset.no_false_retune");
    if (now() > t_limit)
      fail("reset.no_false_retune", "HOP_STATUS read could not finish before the next landing");
  endtask

  task automatic land_checker(input int r);
    axi_res_t res;
    longint   t_land;
    longint   t_next;
    logic [31:0] stamp;
    for (int i = 0; i < meta_h; i++) begin
      stamp  = meta_mem[7 + i];
      t_land = adc_time(k0 + longint'(stamp));
      t_next = (i + 1 < meta_h) ? adc_time(k0 + longint'(meta_mem[8 + i])) : 64'h3FFF_FFFF_FFFF_FFFF;
      if (i + 1 < meta_h && bt_time(longint'(hop_mem[i + 1][39:8]) + 941 * r) + 2 * BT_P < t_next)
        t_next = bt_time(longint'(hop_mem[i + 1][39:8]) + 941 * r) + 2 * BT_P;
      wait_until(t_land + 2 * D4_P);
      if (t_next - now() < 150000)
        continue;
      if (i == inj_cfg_hop) begin
        fork
          cfg_pulse_on_read();
        join_none
        axi_read(A_LAND_STAMP, res);
        expect_true("reset.cfg_abandons", !res.done, "a read answered although rst_cfg_n came before the response");
        wait_until(cfg_assert_t + 2 * CFG_P);
        cfg_first_access("reset.first_access_cfg");
      end
      axi_read(A_LAND_STAMP, res);
      if (!res.done || res.t_resp > t_next)
        fail({case_name, ".land_stamp"}, $sformatf("LAND_STAMP read after hop %0d did not finish before the next landing", i));
      else
        expect_eq({case_name, ".land_stamp"}, 64'(res.data), 64'(stamp), $sformatf("LAND_STAMP after hop %0d", i));
      if (i == inj_bt_hop || i == inj_bt_hop2) begin
        int done_hops;
        done_hops = 0;
        hs_drops  = 0;
        for (int m = 0; m <= i; m++) begin
          if (case_taken[m]) begin
            done_hops++;
            hs_channel = int'(hop_mem[m][6:0]);
          end else begin
            hs_drops++;
          end
        end
        hs_loaded = 1'b1;
        bt_lone_reset(done_hops, hs_channel, t_next);
      end
    end
    running--;
  endtask

  task automatic invalid_checker();
    wait_until(adc_time(k0 + meta_s0 + meta_ns) + 10 * D4_P);
    rd_expect({case_name, ".invalid_count"}, A_INVALID_COUNT, meta_invalid);
    running--;
  endtask

  // clk_bt resets between hops, swept over the interval between two modem words
  task automatic bt_fifo_sweep(input int r, input int count);
    longint t;
    longint j_hop;
    longint t_hop;
    int o;
    int w0;
    bit clear;
    o = 0;
    while (o < count && cmp_idx < cmp_len - 24 && now() < adc_time(k0 + meta_s0 + meta_ns)) begin
      w0 = mdm_words;
      while (mdm_words == w0)
        #(BT_P);
      t = offedge(now() + longint'(o) * (BT_P + 300) + 300);
      clear = cmp_started;
      for (int i = 0; i < meta_h; i++) begin
        j_hop = longint'(hop_mem[i][39:8]) + 941 * r;
        t_hop = adc_time(k0 + longint'(meta_mem[7 + i]));
        if (bt_time(j_hop) > t - 300000 && bt_time(j_hop) < t + 60 * BT_P)
          clear = 1'b0;
        if (t_hop > t - 300000 && t_hop < t + 60 * BT_P)
          clear = 1'b0;
      end
      if (clear) begin
        pulse(R_BT, t, t + BT_MIN);
        wait_until(t + BT_MIN + 24 * BT_P);
        o++;
      end
      wait_until(now() + 1500000);
    end
    if (o < count)
      fail("reset.bt_fifo_sweep", $sformatf("only %0d of %0d clk_bt resets placed in the stream", o, count));
    running--;
  endtask

  task automatic run_case(input int r, input bit figure);
    longint t_rel;
    longint j;
    longint k;
    longint deadline;
    longint j_first;
    int     taken;
    int     last_ch;

    t_rel = REL0 + LCM_P * longint'(r);
    wait_until(t_rel + 10);
    if (e1_k != 100 + 7812 * longint'(r))
      fail("bench.alignment", $sformatf("rst_adc_n released at %0d ps, not at the aligned time %0d ps", adc_release_t, t_rel));

    // hops and their landings by the specification's rule
    slots_clear(1'b0);
    taken = 0;
    last_ch = 0;
    j_first = 0;
    for (int i = 0; i < meta_h; i++) begin
      j = longint'(hop_mem[i][39:8]) + 941 * longint'(r);
      if (i == 0)
        j_first = j;
      hop_at(j, int'(hop_mem[i][6:0]));
      k = strobe_model(j);
      case_taken[i] = (k >= 0);
      if (k >= 0) begin
        taken++;
        last_ch = int'(hop_mem[i][6:0]);
        if (k - k0 != longint'(meta_mem[7 + i]))
          fail("case.stamp_rule", $sformatf("hop %0d of %s: meta.hex gives %0d, the landing rule %0d", i, case_name,
                                            meta_mem[7 + i], k - k0));
        else
          pass("case.stamp_rule");
      end
    end

    cmp_idx     = 0;
    cmp_len     = meta_e;
    cmp_gaps    = 0;
    cmp_lost    = 0;
    cmp_skipped = 0;
    cmp_bad     = 0;
    cmp_started = 1'b0;
    cmp_gap_ok  = 1'b0;
    cmp_check   = {case_name, ".words"};
    cmp_on      = 1'b1;

    running = 2;
    fork
      land_checker(r);
      invalid_checker();
    join_none
    if (bt_sweep > 0) begin
      running++;
      fork
        bt_fifo_sweep(r, bt_sweep);
      join_none
    end

    // configuration
    wait_core_ready("reset.core_ready", 1'b1);
    for (int i = 0; i < meta_c; i++) begin
      wr({case_name, ".cfg_okay"}, cfg_mem[i][43:32], cfg_mem[i][31:0]);
    end
    sel_cache = -1;
    idx_cache = -1;
    foreach (case_tbl[key]) begin
      tbl_shadow[key]   = case_tbl[key];
      tbl_volatile[key] = (key / 128 >= 1 && key / 128 <= 4);
    end
    if (meta_h > 0)
      expect_true({case_name, ".cfg_before_hop"}, now() < bt_time(j_first) - BT_P,
                  $sformatf("configuration writes ended %0d ns after the first hop's edge",
                            (now() - bt_time(j_first)) / 1000));
    if (verbose)
      note($sformatf("configuration done, %0d ns before the first hop", (bt_time(j_first) - now()) / 1000));

    // words
    deadline = adc_time(k0 + meta_s0 + meta_ns) + 40000000;
    while (cmp_idx < cmp_len && now() < deadline)
      #(BT_P * 8);
    if (cmp_idx < cmp_len)
      fail(cmp_check, $sformatf("%0d of %0d words received by the deadline", cmp_idx, cmp_len));
    while (running > 0)
      #(BT_P * 8);
    cmp_on = 1'b0;

    // hop status at the end
    hs_count   = taken;
    hs_drops   = meta_h - taken;
    hs_channel = last_ch;
    hs_loaded  = (taken > 0);
    check_hop_status({case_name, ".hop_status"});
    if (cmp_gaps > 0)
      note($sformatf("%s: %0d words received, %0d gaps after clk_bt resets losing %0d words", case_name, cmp_idx,
                     cmp_gaps, cmp_lost));
    else
      note($sformatf("%s: %0d words compared after %0d leading zero words", case_name, cmp_idx, cmp_skipped));
    if (figure) begin
      if (cmp_bad == 0 && cmp_gaps == 0 && cmp_t_last > cmp_t_first)
        $display("FIGURE d4_cycles_per_output %0.4f",
                 real'(cmp_t_last - cmp_t_first) / real'(D4_P) / real'(cmp_len - 1));
      else
        fail("workload.figure", "no clean run of words to measure the output rate");
    end
  endtask

  // ===========================================================================
  // Bench tables and background traffic
  // ===========================================================================

  int own_ch [$]   = '{43, 5, 60, 78, 21, 30};
  int sentinel [$] = '{0, 1, 2, 3, 11, 35, 41, 42, 59, 107, 127};
  int sentinels_used [$];

  function automatic bit in_list(input int x, input int list[$]);
    foreach (list[i])
      if (list[i] == x)
        return 1'b1;
    return 1'b0;
  endfunction

  // own tuning words, and weight patterns for own channels and sentinels that no case uses
  task automatic bench_tables(input string check);
    int ch;
    sentinels_used.delete();
    foreach (sentinel[i])
      if (!in_list(sentinel[i], case_ch) && !in_list(sentinel[i], own_ch))
        sentinels_used.push_back(sentinel[i]);
    // A case channel keeps the words that its configuration wrote. One that it
    // only strobes (a dropped strobe) has none, and gets the bench's own.
    foreach (own_ch[i])
      if (!case_tbl.exists(tkey(0, own_ch[i])))
        tbl_write(check, 0, own_ch[i], tuning_word(own_ch[i], STEP_NOMINAL));
    for (int m = 1; m <= 4; m++) begin
      foreach (own_ch[i]) begin
        ch = own_ch[i];
        if (!case_tbl.exists(tkey(m, ch))) begin
          tbl_write(check, m, ch, pattern(m, ch, 0) & 64'h0FFF_0FFF_0FFF_0FFF);
          tbl_volatile[tkey(m, ch)] = 1'b0;
        end
      end
      foreach (sentinels_used[i])
        tbl_write(check, m, sentinels_used[i], pattern(m, sentinels_used[i], 1));
    end
    foreach (sentinels_used[i])
      tbl_write(check, 0, sentinels_used[i], pattern(0, sentinels_used[i], 1));
  endtask

  // sentinel words that the design itself never writes
  task automatic sentinel_keys(output int keys[$]);
    keys.delete();
    foreach (sentinels_used[i])
      for (int m = 0; m <= 4; m++)
        keys.push_back(tkey(m, sentinels_used[i]));
  endtask

  // weight words of the given channels
  task automatic weight_keys(input int chs[$], output int keys[$]);
    keys.delete();
    foreach (chs[i])
      for (int m = 1; m <= 4; m++)
        keys.push_back(tkey(m, chs[i]));
  endtask

  // Freezes adaptation: with BK_THRESH above any blocker power, D is zero, so every save
  // writes back what was loaded and the weight tables must stay as they are.
  task automatic freeze_weights(input string check);
    wr(check, A_CTRL, 32'd1);
    wr(check, A_BK_THRESH, THRESH_NEVER);
  endtask

  // reads back weight words after the channels in use have been saved with frozen weights
  task automatic snapshot_weights(input string check, input int chs[$]);
    logic [63:0] w;
    foreach (chs[i]) begin
      for (int m = 1; m <= 4; m++) begin
        tbl_read(check, m, chs[i], w);
        tbl_shadow[tkey(m, chs[i])]   = w;
        tbl_volatile[tkey(m, chs[i])] = 1'b0;
      end
    end
  endtask

  function automatic void state_save(output longint s[4]);
    s[0] = issue_prev_k;
    s[1] = slot_free[0];
    s[2] = slot_free[1];
    s[3] = longint'(slot_next);
  endfunction

  function automatic void state_load(input longint s[4]);
    issue_prev_k = s[0];
    slot_free[0] = s[1];
    slot_free[1] = s[2];
    slot_next    = int'(s[3]);
  endfunction

  // clk_bt edge at or after j_from whose time after the preceding clk_d4 edge falls in bin
  function automatic longint j_phase(input longint j_from, input int bin, input int nbin);
    longint j;
    longint ph;
    j = j_from;
    for (int n = 0; n < 4000; n++) begin
      ph = (bt_time(j) - adc_time(e1_k + 7)) % D4_P;
      if (int'(ph * nbin / D4_P) == bin && !bt_on_d4(j) && !bt_on_d4(j + 1) && !bt_on_d4(j + 2))
        return j;
      j++;
    end
    return j;
  endfunction

  // A fourth landing while three tags are still in flight waits for farrow (specification
  // 6.3), which the landing rule leaves out, so the bench keeps its own strobes apart.
  longint land_hist [$];
  bit     allow_fourth = 1'b0;

  // strobe with bookkeeping; returns the landing stamp, or -1 when dropped
  task automatic strobe(input longint j, input int ch, output longint stamp);
    longint k;
    hop_at(j, ch);
    k = strobe_model(j);
    if (k >= 0) begin
      if (!allow_fourth && land_hist.size() >= 3 && adc_time(k) - land_hist[land_hist.size() - 3] < 520000)
        fail("bench.spacing", $sformatf("strobe at clk_bt edge %0d would be a fourth landing within 520 ns", j));
      land_hist.push_back(adc_time(k));
      if (land_hist.size() > 3)
        void'(land_hist.pop_front());
    end
    if (verbose)
      note($sformatf("strobe at clk_bt edge %0d (%0d ps) channel %0d: landing stamp %0d", j, bt_time(j), ch,
                     k < 0 ? -1 : k - k0));
    if (k < 0) begin
      hs_drops++;
      stamp = -1;
    end else begin
      hs_count++;
      hs_channel = ch;
      hs_loaded  = 1'b1;
      land_last  = k - k0;
      stamp      = k - k0;
    end
  endtask

  task automatic check_landing(input string check, input longint settle);
    wait_until(adc_time(k0 + land_last) + settle);
    rd_expect(check, A_LAND_STAMP, 32'(land_last));
    check_hop_status(check);
  endtask

  // single hop to ch, checked
  task automatic hop_to(input string check, input int ch);
    longint j;
    longint stamp;
    j = bt_next(now()) + 3;
    if (land_hist.size() >= 3 && bt_time(j) < land_hist[land_hist.size() - 3] + 540000)
      j = bt_next(land_hist[land_hist.size() - 3] + 540000);
    while (bt_on_d4(j))
      j++;
    strobe(j, ch, stamp);
    check_landing(check, 4 * D4_P);
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload(input string name);
    need('{"case.stamp_rule", "modem.cadence", "axi.quiet_in_reset"});
    load_case(name);
    adc_mode = ADC_CASE;
    watchdog_ps = 150_000_000 + adc_time(k0 + meta_s0 + meta_ns);
    standard_start();
    need('{{name, ".words"}, {name, ".cfg_okay"}, {name, ".land_stamp"},
           {name, ".invalid_count"}});
    run_case(0, name == "workload");
  endtask

  // ===========================================================================
  // Test: hops
  // ===========================================================================

  task automatic test_hops();
    longint j;
    longint jb;
    longint s1;
    longint s2;
    longint s3;
    longint s4;
    longint st [4];
    longint t;
    longint lb;
    longint lc;
    int keys [$];
    int chs [$];
    logic [63:0] w;
    logic [63:0] w2;
    int a_ch;
    int b_ch;
    int c_ch;
    bit changed;
    bit reach;
    need('{"hops.words", "hops.land_stamp", "hops.invalid_count", "hops.stamp_phase", "hops.queued_stamp",
           "hops.third_dropped", "hops.strobe_in_adc_reset", "hops.table_during_retune",
           "hops.table_during_swap", "hops.write_in_use", "hops.save_overwrites", "hops.unreached_channel_kept",
           "hops.adaptation_seen", "hops.fourth_landing", "hops.weights_kept"});

    load_case("hops");
    adc_mode = ADC_CASE;
    watchdog_ps = 400_000_000 + adc_time(k0 + meta_s0 + meta_ns);
    standard_start();
    run_case(0, 1'b0);

    // own traffic with frozen weights
    adc_mode = ADC_RANDOM;
    adc_invalid_16 = 0;
    freeze_weights("hops.setup");
    bench_tables("hops.setup");
    hop_to("hops.land_stamp", 43);
    wait_until(now() + 2000000);
    chs = case_ch;
    snapshot_weights("hops.setup", chs);

    // lone strobes over the clk_bt to clk_d4 phase
    j = bt_next(now()) + 4;
    for (int p = 0; p < 16; p++) begin
      j = j_phase(j + 40, p % 8, 8);
      strobe(j, own_ch[p % own_ch.size()], s1);
      check_landing("hops.land_stamp", 2 * D4_P);
      expect_true("hops.stamp_phase", s1 % 4 == 1, $sformatf("landing stamp %0d is not 1 mod 4", s1));
    end

    // queued second strobe 1 to 3 clk_bt after the first
    for (int g = 1; g <= 3; g++) begin
      for (int b = 0; b < 8; b += 2) begin
        j = j_phase(bt_next(now()) + 70, b, 8);
        strobe(j, own_ch[g], s1);
        strobe(j + g, own_ch[g + 1], s2);
        if (s1 < 0 || s2 < 0)
          fail("hops.queued_stamp", "bench: a queued strobe was dropped by the rule");
        check_landing("hops.queued_stamp", 2 * D4_P);
      end
    end

    // a third strobe at the next edge finds its slot pending
    for (int b = 0; b < 8; b += 3) begin
      j = j_phase(bt_next(now()) + 70, b, 8);
      strobe(j, own_ch[0], s1);
      strobe(j + 1, own_ch[1], s2);
      strobe(j + 2, own_ch[2], s3);
      expect_true("hops.third_dropped", s3 < 0, "bench: the third strobe is not dropped by the rule");
      check_landing("hops.third_dropped", 2 * D4_P);
    end

    // strobe while the clk_d4 side is in reset
    t = offedge(now() + 10000);
    pulse(R_ADC, t, t + 30 * BT_P);
    jb = bt_next(t) + 12;
    hop_at(jb, own_ch[3]);
    wait_until(t + 30 * BT_P + 1000);
    wait_core_ready("reset.core_ready", 1'b1);
    wait_until(now() + 1000000);
    rd_expect("hops.strobe_in_adc_reset", A_LAND_STAMP, 32'd0);
    check_hop_status("hops.strobe_in_adc_reset");
    freeze_weights("hops.setup");
    j = j_phase(bt_next(now()) + 10, 5, 8);
    strobe(j, own_ch[0], s1);
    strobe(j + 1, own_ch[1], s2);
    strobe(j + 2, own_ch[2], s3);
    check_landing("hops.strobe_in_adc_reset", 2 * D4_P);
    wait_until(now() + 2000000);
    weight_keys(own_ch, keys);
    tbl_verify("hops.weights_kept", keys);

    // table access while one or two retunes read the tuning macro
    for (int o = -4; o < 12; o++) begin
      j = j_phase(bt_next(now()) + 70, (o + 8) % 8, 8);
      expect_true("hops.table_during_retune", tbl_shadow.exists(tkey(0, own_ch[(o + 8) % 6])),
                  $sformatf("tuning word of channel %0d was never written", own_ch[(o + 8) % 6]));
      tbl_select("hops.table_during_retune", 0, own_ch[(o + 8) % 6]);
      strobe(j, own_ch[(o + 9) % 6], s1);
      if (o % 2 != 0)
        strobe(j + 1, own_ch[(o + 10) % 6], s2);
      wait_until(bt_time(j) + longint'(o) * CFG_P - 2 * CFG_P);
      wr("hops.table_during_retune", A_TBL_CMD, 32'd1);
      rd_expect("hops.table_during_retune", A_TBL_DATA0, tbl_shadow[tkey(0, own_ch[(o + 8) % 6])][31:0]);
      rd_expect("hops.table_during_retune", A_TBL_DATA1, tbl_shadow[tkey(0, own_ch[(o + 8) % 6])][63:32]);
      check_landing("hops.land_stamp", 2 * D4_P);
    end

    // weight reads and writes while lms swaps
    a_ch = hs_channel;
    j = bt_next(now()) + 4;
    strobe(j, (a_ch == own_ch[2]) ? own_ch[3] : own_ch[2], s1);
    t = now() + 3000000;
    while (now() < t) begin
      tbl_read("hops.table_during_swap", 1 + urange(0, 3), a_ch, w);
      if (w !== tbl_shadow[tkey(sel_cache, a_ch)])
        fail("hops.table_during_swap", $sformatf("weight word of channel %0d read %016h during the swap, expected %016h",
                                                 a_ch, w, tbl_shadow[tkey(sel_cache, a_ch)]));
      else
        pass("hops.table_during_swap");
      tbl_write("hops.table_during_swap", 1 + urange(0, 3), sentinels_used[urange(0, sentinels_used.size() - 1)],
                pattern(2, urange(0, 127), urange(0, 1000)));
    end
    check_landing("hops.land_stamp", 2 * D4_P);
    sentinel_keys(keys);
    tbl_verify("hops.table_during_swap", keys);

    // a write to the channel in use goes to the macro, and the next save overwrites it
    a_ch = hs_channel;
    w = tbl_shadow[tkey(2, a_ch)];
    tbl_write("hops.write_in_use", 2, a_ch, ~w);
    tbl_read("hops.write_in_use", 2, a_ch, w2);
    expect_eq("hops.write_in_use", w2, ~w, "weight word of the channel in use after a write");
    tbl_shadow[tkey(2, a_ch)] = w;
    hop_to("hops.land_stamp", a_ch == own_ch[0] ? own_ch[1] : own_ch[0]);
    wait_until(now() + 2000000);
    tbl_read("hops.save_overwrites", 2, a_ch, w2);
    expect_eq("hops.save_overwrites", w2, w, "weight word after the hop away from the channel");

    // a tuning word written while its channel is in use is taken, and the next hop to it lands
    a_ch = hs_channel;
    w = tbl_shadow[tkey(0, a_ch)] ^ 64'h0000_0000_0001_0000;
    tbl_write("hops.write_in_use", 0, a_ch, w);
    tbl_read("hops.write_in_use", 0, a_ch, w2);
    expect_eq("hops.write_in_use", w2, w, "tuning word of the channel in use after a write");
    hop_to("hops.land_stamp", a_ch == own_ch[0] ? own_ch[1] : own_ch[0]);
    hop_to("hops.land_stamp", a_ch);

    // overlapping retunes with adaptation on: a channel whose tag never reaches lms keeps its words
    for (int pass_no = 0; pass_no < 2; pass_no++) begin
      a_ch = own_ch[0];
      b_ch = own_ch[1 + pass_no];
      c_ch = own_ch[3 + pass_no];
      if (hs_channel == a_ch)
        hop_to("hops.land_stamp", own_ch[5]);
      wr("hops.setup", A_BK_THRESH, 32'd0);
      wr("hops.setup", A_BK_WINDOW, 32'h1FFFF);
      wr("hops.setup", A_LMS_STEP, 32'd0);
      hop_to("hops.land_stamp", a_ch);
      wait_until(now() + 4000000);
      // pass 0: B's span holds no sample 32m + 31; pass 1: it holds one
      j = bt_next(now()) + 8;
      for (int n = 0; n < 4000; n++) begin
        state_save(st);
        lb = strobe_model(j);
        lc = strobe_model(j + 1);
        state_load(st);
        reach = 1'b0;
        for (longint m = lb - k0; m < lc - k0; m++)
          if (m % 32 == 31)
            reach = 1'b1;
        if (lb >= 0 && lc >= 0 && reach == pass_no[0] && !bt_on_d4(j) && !bt_on_d4(j + 1))
          break;
        j++;
      end
      strobe(j, b_ch, s1);
      strobe(j + 1, c_ch, s2);
      check_landing("hops.land_stamp", 2 * D4_P);
      wait_until(now() + 3000000);
      wr("hops.setup", A_BK_THRESH, THRESH_NEVER);
      hop_to("hops.land_stamp", own_ch[5]);
      wait_until(now() + 2000000);
      chs.delete();
      chs.push_back(b_ch);
      weight_keys(chs, keys);
      tbl_verify("hops.unreached_channel_kept", keys);
      changed = 1'b0;
      for (int m = 1; m <= 4; m++) begin
        tbl_read("hops.adaptation_seen", m, a_ch, w);
        if (w !== tbl_shadow[tkey(m, a_ch)])
          changed = 1'b1;
      end
      expect_true("hops.adaptation_seen", changed, "channel A's weights did not adapt, so the check above decides nothing");
      chs.delete();
      chs.push_back(a_ch);
      chs.push_back(c_ch);
      snapshot_weights("hops.setup", chs);
    end
    wr("hops.setup", A_BK_WINDOW, 32'h8000);
    wr("hops.setup", A_LMS_STEP, 32'd6);

    // a fourth landing waits while its tag is still in use at farrow
    wait_until(now() + 600000);
    j = j_phase(bt_next(now()) + 30, 2, 8);
    allow_fourth = 1'b1;
    strobe(j, own_ch[1], s1);
    strobe(j + 1, own_ch[2], s2);
    strobe(j + 9, own_ch[3], s3);
    strobe(j + 10, own_ch[4], s4);
    allow_fourth = 1'b0;
    if (s1 < 0 || s2 < 0 || s3 < 0 || s4 < 0)
      fail("hops.fourth_landing", "bench: a strobe of the group of four was dropped by the rule");
    wait_until(now() + 3000000);
    begin
      axi_res_t res;
      axi_read(A_LAND_STAMP, res);
      expect_true("hops.fourth_landing", res.done && res.resp == OKAY && longint'(res.data) >= s4 && res.data % 4 == 1,
                  $sformatf("LAND_STAMP %0d after four quick hops, expected at least %0d and 1 mod 4", res.data, s4));
      issue_prev_k = k0 + longint'(res.data) - 9;
    end
    check_hop_status("hops.fourth_landing");
    sentinel_keys(keys);
    tbl_verify("hops.weights_kept", keys);
  endtask

  // ===========================================================================
  // Test: axi
  // ===========================================================================

  // write and read offered in the same cycle
  task automatic axi_write_read(input logic [11:0] waddr, input logic [31:0] wdata, input logic [11:0] raddr,
                                output axi_res_t wres, output axi_res_t rres);
    bit w_open;
    bit r_open;
    int n;
    wres.done = 1'b0;
    rres.done = 1'b0;
    wres.t_accept = 0;
    rres.t_accept = 0;
    wres.resp = '0;
    rres.resp = '0;
    wres.data = '0;
    rres.data = '0;
    axi_acquire();
    @(negedge clk_cfg);
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = waddr;
    axi_wdata   = wdata;
    axi_wstrb   = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr  = raddr;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    w_open = 1'b1;
    r_open = 1'b1;
    n = 0;
    while ((w_open || r_open) && n < axi_limit) begin
      @(posedge cfg_tick);
      if (axi_awvalid && axi_awready && axi_wready)
        wres.t_accept = now() + 100;
      if (axi_arvalid && axi_arready)
        rres.t_accept = now() + 100;
      if (axi_bvalid) begin
        wres.done = 1'b1;
        wres.resp = axi_bresp;
        w_open = 1'b0;
      end
      if (axi_rvalid) begin
        rres.done = 1'b1;
        rres.resp = axi_rresp;
        rres.data = axi_rdata;
        r_open = 1'b0;
      end
      @(negedge clk_cfg);
      if (wres.t_accept != 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
      end
      if (rres.t_accept != 0)
        axi_arvalid = 1'b0;
      n++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    axi_release();
    if (w_open || r_open)
      fail("axi.write_first", "write and read offered together did not both complete");
  endtask

  task automatic axi_write_strb(input string check, input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb, input logic [1:0] exp_resp);
    axi_res_t res;
    axi_write(addr, data, strb, res);
    if (!res.done)
      fail(check, $sformatf("write to %03h with strobes %b got no response", addr, strb));
    else
      expect_eq(check, 64'(res.resp), 64'(exp_resp), $sformatf("response to a write to %03h with strobes %b", addr, strb));
  endtask

  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] reset;
  } rw_t;

  task automatic test_axi();
    rw_t rw [8];
    logic [11:0] ro [8];
    logic [31:0] ro_val [8];
    logic [11:0] holes [$];
    logic [31:0] v;
    logic [63:0] w;
    axi_res_t wres;
    axi_res_t rres;
    int keys [$];
    need('{"axi.reset_value", "axi.rw", "axi.addr_low_bits", "axi.slverr_read_only", "axi.bk_offset_zero_input",
           "axi.slverr_strobe", "axi.decerr", "axi.decerr_no_change", "axi.table_window", "axi.slverr_table",
           "axi.last_slice", "axi.slverr_past_last", "axi.coef_run", "axi.write_first", "axi.ready_delay", "axi.invalid_count", "axi.core_reset",
           "axi.slverr_core_reset", "axi.table_kept_in_reset"});

    watchdog_ps = 300_000_000;
    adc_mode = ADC_ZERO;
    standard_start();

    // reset values
    rw[0] = '{A_CTRL,      32'h1,       32'h0};
    rw[1] = '{A_BK_THRESH, 32'hFFFFFFFF, 32'h1000};
    rw[2] = '{A_BK_WINDOW, 32'h1FFFF,   32'h8000};
    rw[3] = '{A_LMS_STEP,  32'hF,       32'h6};
    rw[4] = '{A_TBL_SEL,   32'hF,       32'h0};
    rw[5] = '{A_TBL_INDEX, 32'h7F,      32'h0};
    rw[6] = '{A_TBL_DATA0, 32'hFFFFFFFF, 32'h0};
    rw[7] = '{A_TBL_DATA1, 32'hFFFFFFFF, 32'h0};
    rd_expect("axi.reset_value", A_ID, ID_VALUE);
    rd_expect("axi.reset_value", A_STATUS, 32'h0);
    foreach (rw[i])
      rd_expect("axi.reset_value", rw[i].addr, rw[i].reset);
    rd_expect("axi.reset_value", A_HOP_STATUS, 32'h0);
    rd_expect("axi.reset_value", A_LAND_STAMP, 32'h0);
    rd_expect("axi.reset_value", A_INVALID_COUNT, 32'h0);
    rd_expect("axi.reset_value", A_BK_POWER, 32'h0);
    rd_expect("axi.reset_value", A_FIFO_DROPS, 32'h0);
    rd_expect("axi.reset_value", A_TBL_CMD, 32'h0);
    rd("axi.reset_value", A_BK_OFFSET, v);
    expect_true("axi.reset_value", v == 32'h0 || v == 32'h4705,
                $sformatf("BK_OFFSET %08h after reset with zero input, expected 0 or the CORDIC's 0x4705", v));

    // read and write of every RW register
    foreach (rw[i]) begin
      for (int p = 0; p < 4; p++) begin
        case (p)
          0: v = 32'hFFFF_FFFF;
          1: v = 32'h0;
          2: v = 32'hA5A5_5A5A;
          default: v = 32'(rand64());
        endcase
        wr("axi.rw", rw[i].addr, v);
        rd_expect("axi.rw", rw[i].addr, v & rw[i].mask);
      end
      wr("axi.rw", rw[i].addr, rw[i].reset);
    end
    run_shadow = 1'b0;
    sel_cache = -1;
    idx_cache = -1;

    // address bits 1:0 are ignored
    rd_expect("axi.addr_low_bits", 12'h001, ID_VALUE);
    rd_expect("axi.addr_low_bits", 12'h002, ID_VALUE);
    rd_expect("axi.addr_low_bits", 12'h003, ID_VALUE);
    wr("axi.addr_low_bits", A_BK_WINDOW | 12'h3, 32'h1234);
    rd_expect("axi.addr_low_bits", A_BK_WINDOW | 12'h1, 32'h1234);
    wr("axi.addr_low_bits", A_BK_WINDOW, 32'h8000);

    // read-only registers refuse writes and keep their value
    ro = '{A_ID, A_STATUS, A_HOP_STATUS, A_LAND_STAMP, A_INVALID_COUNT, A_BK_POWER, A_BK_OFFSET, A_FIFO_DROPS};
    wait_until(now() + 3000000);
    foreach (ro[i])
      rd("axi.setup", ro[i], ro_val[i]);
    rd_expect("axi.bk_offset_zero_input", A_BK_OFFSET, 32'h4705);
    foreach (ro[i]) begin
      wr("axi.slverr_read_only", ro[i], ~ro_val[i], SLVERR);
      rd_expect("axi.slverr_read_only", ro[i], ro_val[i]);
    end

    // partial strobes are refused
    wr("axi.setup", A_BK_THRESH, 32'h0000_2000);
    wr("axi.setup", A_TBL_DATA0, 32'h0000_0000);
    foreach (rw[i]) begin
      logic [3:0] strobes [6];
      strobes = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1000, 4'b0011};
      if (rw[i].addr == A_CTRL)
        continue;
      rd("axi.setup", rw[i].addr, v);
      foreach (strobes[s])
        axi_write_strb("axi.slverr_strobe", rw[i].addr, 32'h5555_5555, strobes[s], SLVERR);
      rd_expect("axi.slverr_strobe", rw[i].addr, v);
    end
    axi_write_strb("axi.slverr_strobe", A_CTRL, 32'h1, 4'b0001, SLVERR);
    rd_expect("axi.slverr_strobe", A_CTRL, 32'h0);
    wr("axi.setup", A_BK_THRESH, 32'h1000);

    // addresses outside the map
    holes = '{12'h008, 12'h00C, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h080, 12'h0FC,
              12'h100, 12'h400, 12'h7FC, 12'h800, 12'hF00, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      v = 32'(rand64()) & 32'hFFC;
      if (v > 32'h054)
        holes.push_back(v[11:0]);
    end
    foreach (holes[i]) begin
      rd_expect("axi.decerr", holes[i], 32'h0, 32'hFFFF_FFFF, DECERR);
      wr("axi.decerr", holes[i], 32'hFFFF_FFFF, DECERR);
    end
    foreach (rw[i])
      rd_expect("axi.decerr_no_change", rw[i].addr, rw[i].reset);

    // the table window on every select
    for (int sel = 0; sel <= LAST_SEL; sel++) begin
      int indices [4];
      indices = '{0, 1, (sel >= 5) ? 63 : 127, (sel >= 5) ? 37 : 78};
      foreach (indices[i]) begin
        w = pattern(sel, indices[i], 7) | ~tmask(sel) & 64'hFFFF_FFFF_FFE0_0000;
        tbl_write("axi.table_window", sel, indices[i], w);
      end
    end
    for (int sel = 0; sel <= LAST_SEL; sel++) begin
      int indices [4];
      indices = '{0, 1, (sel >= 5) ? 63 : 127, (sel >= 5) ? 37 : 78};
      foreach (indices[i]) begin
        tbl_read("axi.table_window", sel, indices[i], w);
        expect_eq("axi.table_window", w, tbl_shadow[tkey(sel, indices[i])],
                  $sformatf("table %0d word %0d read back", sel, indices[i]));
      end
    end

    // refused table commands change nothing
    tbl_read("axi.setup", 2, 1, w);
    for (int sel = LAST_SEL + 1; sel <= 15; sel++) begin
      wr("axi.slverr_table", A_TBL_SEL, 32'(sel));
      wr("axi.slverr_table", A_TBL_INDEX, 32'd1);
      wr("axi.slverr_table", A_TBL_DATA0, 32'h1357_9BDF);
      wr("axi.slverr_table", A_TBL_DATA1, 32'h2468_ACE0);
      wr("axi.slverr_table", A_TBL_CMD, 32'd2, SLVERR);
      wr("axi.slverr_table", A_TBL_CMD, 32'd1, SLVERR);
      rd_expect("axi.slverr_table", A_TBL_DATA0, 32'h1357_9BDF);
      rd_expect("axi.slverr_table", A_TBL_DATA1, 32'h2468_ACE0);
    end
    sel_cache = -1;
    idx_cache = -1;
    for (int sel = 5; sel <= LAST_SEL; sel++) begin
      tbl_select("axi.slverr_table", sel, 64 + sel);
      wr("axi.slverr_table", A_TBL_DATA0, 32'h0001_1111);
      wr("axi.slverr_table", A_TBL_CMD, 32'd2, SLVERR);
      wr("axi.slverr_table", A_TBL_CMD, 32'd1, SLVERR);
      rd_expect("axi.slverr_table", A_TBL_DATA0, 32'h0001_1111);
    end
    begin
      logic [31:0] cmds [6];
      cmds = '{32'd0, 32'd3, 32'd4, 32'h0000_0101, 32'h8000_0001, 32'hFFFF_FFFF};
      tbl_select("axi.slverr_table", 3, 1);
      wr("axi.slverr_table", A_TBL_DATA0, 32'h0BAD_0BAD);
      foreach (cmds[i])
        wr("axi.slverr_table", A_TBL_CMD, cmds[i], SLVERR);
      rd_expect("axi.slverr_table", A_TBL_DATA0, 32'h0BAD_0BAD);
    end
    for (int sel = 0; sel <= LAST_SEL; sel++) begin
      keys.push_back(tkey(sel, 1));
      keys.push_back(tkey(sel, 37));
    end
    tbl_verify("axi.slverr_table", keys);

    // every coefficient set of the last slice
    for (int i = 0; i < 64; i++)
      tbl_write("axi.last_slice", LAST_SEL, i, pattern(LAST_SEL, i, 11));
    for (int i = 0; i < 64; i++) begin
      tbl_read("axi.last_slice", LAST_SEL, i, w);
      expect_eq("axi.last_slice", w, tbl_shadow[tkey(LAST_SEL, i)],
                $sformatf("set %0d tap %0d of slice %0d read back", i / 8, i % 8, CF_MACS - 1));
    end

    // Every select past the last slice is refused. The word at the same index of the last
    // slice is read back after each one, since a short select decode would land there.
    begin
      int probes [4];
      logic [63:0] other;
      probes = '{0, 1, 37, 63};
      for (int sel = LAST_SEL + 1; sel <= 15; sel++) begin
        foreach (probes[i]) begin
          other = ~tbl_shadow[tkey(LAST_SEL, probes[i])];
          tbl_write("axi.slverr_past_last", sel, probes[i], other, SLVERR);
          tbl_read("axi.slverr_past_last", sel, probes[i], w, SLVERR);
          expect_eq("axi.slverr_past_last", w, other, $sformatf("table window after a refused read of select %0d", sel));
          tbl_read("axi.slverr_past_last", LAST_SEL, probes[i], w);
          expect_eq("axi.slverr_past_last", w, tbl_shadow[tkey(LAST_SEL, probes[i])],
                    $sformatf("slice %0d word %0d after a refused write to select %0d", CF_MACS - 1, probes[i], sel));
        end
      end
      keys.delete();
      for (int sel = 0; sel <= LAST_SEL; sel++)
        foreach (probes[i])
          keys.push_back(tkey(sel, probes[i]));
      for (int i = 0; i < 64; i++)
        keys.push_back(tkey(LAST_SEL, i));
      tbl_verify("axi.slverr_past_last", keys);
    end

    // coefficient tables with RUN set and clear
    wr("axi.coef_run", A_CTRL, 32'd1);
    for (int sel = 5; sel <= LAST_SEL; sel++) begin
      tbl_select("axi.coef_run", sel, 1);
      wr("axi.coef_run", A_TBL_DATA0, 32'h000A_AAAA);
      wr("axi.coef_run", A_TBL_CMD, 32'd2, SLVERR);
      wr("axi.coef_run", A_TBL_CMD, 32'd1, SLVERR);
      rd_expect("axi.coef_run", A_TBL_DATA0, 32'h000A_AAAA);
    end
    tbl_read("axi.coef_run", 0, 1, w);
    expect_eq("axi.coef_run", w, tbl_shadow[tkey(0, 1)], "tuning word read with RUN set");
    tbl_write("axi.coef_run", 3, 1, 64'h0123_4567_89AB_CDEF);
    wr("axi.coef_run", A_CTRL, 32'd0);
    keys.delete();
    for (int sel = 5; sel <= LAST_SEL; sel++)
      keys.push_back(tkey(sel, 1));
    tbl_verify("axi.coef_run", keys);
    tbl_write("axi.coef_run", 7, 1, 64'h0000_0000_0015_5555);
    tbl_read("axi.coef_run", 7, 1, w);
    expect_eq("axi.coef_run", w, 64'h15_5555, "coefficient word with RUN clear");

    // write and read offered together: the write is taken first
    for (int i = 0; i < 4; i++) begin
      v = 32'(rand64());
      axi_write_read(A_BK_THRESH, v, A_BK_THRESH, wres, rres);
      expect_true("axi.write_first", wres.done && rres.done && wres.resp == OKAY && rres.resp == OKAY &&
                  rres.data == v && wres.t_accept < rres.t_accept,
                  $sformatf("write %08h and read together: read %08h, accepted at %0d and %0d", v, rres.data,
                            wres.t_accept, rres.t_accept));
    end
    axi_write_read(A_ID, 32'h0, A_ID, wres, rres);
    expect_true("axi.write_first", wres.done && rres.done && wres.resp == SLVERR && rres.data == ID_VALUE &&
                wres.t_accept < rres.t_accept, "write to ID and read of ID together");
    wr("axi.setup", A_BK_THRESH, 32'h1000);

    // slow ready on the response channels
    ready_delay = 5;
    for (int i = 0; i < 24; i++) begin
      v = 32'(rand64());
      wr("axi.ready_delay", (i % 2) ? A_TBL_DATA0 : A_TBL_DATA1, v);
      rd_expect("axi.ready_delay", (i % 2) ? A_TBL_DATA0 : A_TBL_DATA1, v);
      rd_expect("axi.ready_delay", A_ID, ID_VALUE);
    end
    ready_delay = 0;

    // samples with adc_valid low are counted
    begin
      longint n0;
      rd("axi.setup", A_INVALID_COUNT, v);
      n0 = adc_next(now()) + 400 - k0;
      for (int i = 0; i < 37; i++)
        adc_invalid_at[n0 + longint'(i) * 7 + longint'(i % 3)] = 1'b1;
      wait_until(adc_time(k0 + n0 + 300) + 20 * D4_P);
      rd_expect("axi.invalid_count", A_INVALID_COUNT, v + 32'd37);
    end

    // accesses while the clk_d4 side is in reset
    begin
      longint t;
      axi_res_t res;
      t = offedge(now() + 5000);
      pulse(R_ADC, t, t + 200000);
      wait_until(t + 2 * D4_P + 4 * CFG_P);
      rd_expect("axi.core_reset", A_STATUS, 32'h1);
      rd_expect("axi.core_reset", A_ID, ID_VALUE);
      axi_read(A_BK_WINDOW, res);
      expect_true("axi.slverr_core_reset", res.done && res.resp == SLVERR && res.data == 0 &&
                  cfg_edges(res.t_accept, res.t_resp) <= 4,
                  $sformatf("read during rst_adc_n: response %0d after %0d clk_cfg cycles", res.resp,
                            cfg_edges(res.t_accept, res.t_resp)));
      axi_write(A_TBL_CMD, 32'd2, 4'hF, res);
      expect_true("axi.slverr_core_reset", res.done && res.resp == SLVERR && cfg_edges(res.t_accept, res.t_resp) <= 4,
                  "table command during rst_adc_n");
      wait_until(t + 200000 + 1000);
      wait_core_ready("reset.core_ready", 1'b1);
      keys.delete();
      for (int sel = 0; sel <= LAST_SEL; sel++)
        keys.push_back(tkey(sel, 0));
      tbl_verify("axi.table_kept_in_reset", keys);
    end
  endtask

  // ===========================================================================
  // Reset helpers
  // ===========================================================================

  // next release time on the 7,351,092 ps grid at least `ahead` from now
  function automatic int next_grid(input longint ahead);
    return int'((now() + ahead - REL0) / LCM_P) + 1;
  endfunction

  // minimum rst_adc_n pulse ending on the grid, then the case again
  task automatic restart_case(input int r);
    longint t_rel;
    t_rel = REL0 + LCM_P * longint'(r);
    adc_mode       = ADC_CASE;
    adc_pre_random = 1'b1;
    adc_loop       = 1'b0;
    pulse(R_ADC, t_rel - ADC_MIN, t_rel);
    run_case(r, 1'b0);
  endtask

  // background traffic for the lone resets: the case's signal keeps playing, weights frozen
  task automatic background_setup(input string check);
    int chs [$];
    adc_mode = ADC_CASE;
    adc_loop = 1'b1;
    freeze_weights(check);
    bench_tables(check);
    hop_to("reset.land_stamp", own_ch[0]);
    wait_until(now() + 2000000);
    chs = case_ch;
    snapshot_weights(check, chs);
  endtask

  task automatic all_table_keys(output int keys[$]);
    int k2 [$];
    int chs [$];
    sentinel_keys(keys);
    chs = case_ch;
    foreach (own_ch[i])
      chs.push_back(own_ch[i]);
    weight_keys(chs, k2);
    foreach (k2[i])
      keys.push_back(k2[i]);
    foreach (own_ch[i])
      keys.push_back(tkey(0, own_ch[i]));
    foreach (case_ch[i])
      keys.push_back(tkey(0, case_ch[i]));
    for (int s = 5; s <= LAST_SEL; s++)
      for (int t = 0; t < 16; t += 5)
        keys.push_back(tkey(s, t));
  endtask

  // three strobes at successive edges: two land, one is dropped
  task automatic slots_sane(input string check);
    longint j;
    longint s1;
    longint s2;
    longint s3;
    j = j_phase(bt_next(now()) + 8, urange(0, 7), 8);
    strobe(j, own_ch[1], s1);
    strobe(j + 1, own_ch[2], s2);
    strobe(j + 2, own_ch[3], s3);
    check_landing(check, 2 * D4_P);
    wait_until(now() + 600000);
  endtask

  // CORE_RESET must be set from 2 clk_d4 + 3 clk_cfg after the assertion, and clk_d4
  // registers answer SLVERR at once without reaching clk_d4
  task automatic core_reset_seen(input string check, input longint t_assert);
    axi_res_t res;
    wait_until(t_assert + 2 * D4_P + 3 * CFG_P + 200);
    axi_read(A_STATUS, res);
    expect_true("reset.core_reset_rise", res.done && res.resp == OKAY && res.data[0],
                $sformatf("STATUS %08h %0d ps after rst_adc_n", res.data, now() - t_assert));
    axi_read(A_LAND_STAMP, res);
    expect_true("reset.slverr_in_reset", res.done && res.resp == SLVERR && res.data == 0 &&
                cfg_edges(res.t_accept, res.t_resp) <= 4,
                $sformatf("clk_d4 register read during rst_adc_n: response %0d after %0d clk_cfg edges",
                          res.resp, cfg_edges(res.t_accept, res.t_resp)));
  endtask

  task automatic adc_lone(input string check);
    longint t;
    longint jr;
    int keys [$];
    int w0;
    w0 = mdm_words;
    while (mdm_words == w0)
      #(BT_P);
    t = offedge(now() + 30000);
    pulse(R_ADC, t, t + ADC_MIN);
    jr = bt_next(t + 45000);
    hop_at(jr, own_ch[4]);
    core_reset_seen(check, t);
    wait_until(t + ADC_MIN + 1000);
    wait_core_ready("reset.core_ready", 1'b1);
    wait_until(now() + 500000);
    rd_expect("reset.no_false_retune", A_LAND_STAMP, 32'd0);
    check_hop_status("reset.no_false_retune");
    all_table_keys(keys);
    tbl_verify("reset.tables_kept", keys);
    freeze_weights(check);
    slots_sane("reset.slots_after_reset");
  endtask

  task automatic bt_lone(input string check);
    longint t;
    longint jr;
    t = offedge(now() + 30000);
    pulse(R_BT, t, t + BT_MIN);
    jr = bt_next(t) + 1;
    hop_at(jr, own_ch[4]);
    wait_until(t + BT_MIN + 30 * BT_P);
    check_hop_status("reset.no_false_retune");
    rd_expect("reset.no_false_retune", A_LAND_STAMP, 32'(land_last));
    slots_sane("reset.slots_after_reset");
  endtask

  task automatic cfg_lone(input string check);
    int keys [$];
    int s;
    longint t;
    logic [63:0] w;
    axi_res_t res;
    s = sentinels_used[0];
    w = pattern(3, s, 55);
    tbl_select(check, 3, s);
    wr(check, A_TBL_DATA0, w[31:0]);
    wr(check, A_TBL_DATA1, w[63:32]);
    fork
      cfg_pulse_on_write();
    join_none
    axi_write(A_TBL_CMD, 32'd2, 4'hF, res);
    expect_true("reset.cfg_abandons", !res.done, "a write answered although rst_cfg_n came before the response");
    cfg_first_access("reset.first_access_cfg");
    tbl_read(check, 3, s, w);
    expect_true("reset.table_write_atomic", w === tbl_shadow[tkey(3, s)] || w === pattern(3, s, 55),
                $sformatf("word after an abandoned write is %016h", w));
    tbl_shadow[tkey(3, s)] = w;
    sentinel_keys(keys);
    tbl_verify("reset.tables_kept", keys);

    // an idle slave takes nothing while rst_cfg_n is asserted
    for (int p = 0; p < 4; p++) begin
      while (cfg_in_reset)
        #(CFG_P);
      t = offedge(now() + 60000 + longint'(p) * 470);
      pulse(R_CFG, t, t + CFG_MIN);
      wait_until(t + 1);
      cfg_first_access("reset.first_access_cfg");
    end
  endtask

  task automatic cfg_pulse_on_write();
    longint t;
    @(ev_aw_hs);
    t = offedge(now() + 2 * CFG_P + 300);
    pulse(R_CFG, t, t + CFG_MIN);
  endtask

  // ===========================================================================
  // Test: each reset alone
  // ===========================================================================

  task automatic test_reset_alone();
    int r;
    need('{"workload.words", "reset.stream_resumes", "reset.no_false_retune", "reset.cfg_abandons",
           "reset.first_access_cfg", "reset.core_reset_rise", "reset.core_reset_fall", "reset.first_access",
           "reset.slverr_in_reset", "reset.tables_kept", "reset.slots_after_reset",
           "reset.table_write_atomic"});
    load_case("workload");
    adc_mode = ADC_CASE;
    watchdog_ps = 12 * LCM_P + 4 * adc_time(k0 + meta_s0 + meta_ns);
    standard_start();

    // lone clk_cfg reset during a LAND_STAMP read, lone clk_bt resets after one and two hops
    inj_cfg_hop = 0;
    inj_bt_hop  = 0;
    inj_bt_hop2 = 1;
    run_case(0, 1'b0);
    inj_cfg_hop = -1;
    inj_bt_hop  = -1;
    inj_bt_hop2 = -1;

    // lone resets in background traffic, after one to four hops
    background_setup("reset.setup");
    for (int n = 1; n <= 4; n++) begin
      for (int h = 1; h < n; h++)
        hop_to("reset.land_stamp", own_ch[h % 4]);
      adc_lone("reset.adc_alone");
    end
    for (int n = 1; n <= 4; n++) begin
      for (int h = 0; h < n; h++)
        hop_to("reset.land_stamp", own_ch[h % 4]);
      bt_lone("reset.bt_alone");
    end
    cfg_lone("reset.cfg_alone");

    // the case again after a minimum rst_adc_n pulse, with clk_bt resets across modem words
    r = next_grid(2000000);
    bt_sweep = 16;
    restart_case(r);
    bt_sweep = 0;
  endtask

  // ===========================================================================
  // Test: resets across register and table accesses
  // ===========================================================================

  task automatic test_reset_sweep_axi();
    int keys [$];
    int s;
    int m;
    logic [63:0] old_w;
    logic [63:0] new_w;
    logic [63:0] w;
    longint t;
    int n0;
    axi_res_t res;
    need('{"workload.words", "reset.axi_across_adc", "reset.axi_across_cfg", "reset.axi_across_bt",
           "reset.table_write_atomic", "reset.cfg_keeps_d4", "reset.tables_kept", "reset.first_access_cfg"});

    load_case("workload");
    adc_mode = ADC_RANDOM;
    watchdog_ps = 20 * LCM_P + 2 * adc_time(k0 + meta_s0 + meta_ns);
    standard_start();
    freeze_weights("reset.setup");
    bench_tables("reset.setup");

    // rst_adc_n at each clk_adc cycle of a table write
    for (int o = 0; o < 32; o++) begin
      s = sentinels_used[o % sentinels_used.size()];
      m = 1 + o % 4;
      old_w = tbl_shadow[tkey(m, s)];
      new_w = pattern(m, s, 100 + o);
      tbl_select("reset.setup", m, s);
      wr("reset.setup", A_TBL_DATA0, new_w[31:0]);
      wr("reset.setup", A_TBL_DATA1, new_w[63:32]);
      fork
        begin
          automatic longint tt;
          automatic int oo = o;
          @(ev_aw_hs);
          tt = offedge(now() + 100 + longint'(oo) * ADC_P + 200);
          pulse(R_ADC, tt, tt + ADC_MIN);
        end
      join_none
      n0 = adc_resets;
      axi_write(A_TBL_CMD, 32'd2, 4'hF, res);
      while (adc_resets == n0)
        #(ADC_P);
      if (!res.done)
        fail("reset.axi_across_adc", $sformatf("offset %0d: no response to a table write", o));
      else if (res.resp == SLVERR)
        expect_true("reset.axi_across_adc", res.t_resp <= adc_assert_t + 3 * D4_P + 6 * CFG_P,
                    $sformatf("offset %0d: SLVERR %0d ps after rst_adc_n", o, res.t_resp - adc_assert_t));
      else
        expect_eq("reset.axi_across_adc", 64'(res.resp), 64'(OKAY), $sformatf("offset %0d: response", o));
      wait_until(adc_assert_t + ADC_MIN + 1000);
      wait_core_ready("reset.core_ready", 1'b1);
      tbl_read("reset.table_write_atomic", m, s, w);
      if (res.done && res.resp == OKAY)
        expect_eq("reset.table_write_atomic", w, new_w, $sformatf("offset %0d: word after an OKAY write", o));
      else
        expect_true("reset.table_write_atomic", w === old_w || w === new_w,
                    $sformatf("offset %0d: word %016h is neither the old nor the new", o, w));
      tbl_shadow[tkey(m, s)] = w;
      keys.delete();
      for (int mm = 0; mm <= 4; mm++)
        keys.push_back(tkey(mm, s));
      foreach (sentinels_used[i])
        keys.push_back(tkey(m, sentinels_used[i]));
      if (o % 8 == 7)
        all_table_keys(keys);
      tbl_verify("reset.tables_kept", keys);
      freeze_weights("reset.setup");
    end

    // rst_adc_n at each clk_adc cycle of a clk_d4 register read
    for (int o = 0; o < 24; o++) begin
      fork
        begin
          automatic longint tt;
          automatic int oo = o;
          @(ev_ar_hs);
          tt = offedge(now() + 100 + longint'(oo) * ADC_P + 200);
          pulse(R_ADC, tt, tt + ADC_MIN);
        end
      join_none
      n0 = adc_resets;
      axi_read(A_BK_THRESH, res);
      while (adc_resets == n0)
        #(ADC_P);
      expect_true("reset.axi_across_adc", res.done && (res.resp == SLVERR && res.data == 0 ||
                  res.resp == OKAY && res.data == THRESH_NEVER),
                  $sformatf("offset %0d: read response %0d data %08h", o, res.resp, res.data));
      wait_until(adc_assert_t + ADC_MIN + 1000);
      wait_core_ready("reset.core_ready", 1'b1);
      freeze_weights("reset.setup");
    end

    // rst_cfg_n at each clk_cfg cycle of a table write
    for (int o = 0; o < 16; o++) begin
      s = sentinels_used[(o + 3) % sentinels_used.size()];
      m = 1 + o % 4;
      old_w = tbl_shadow[tkey(m, s)];
      new_w = pattern(m, s, 200 + o);
      tbl_select("reset.setup", m, s);
      wr("reset.setup", A_TBL_DATA0, new_w[31:0]);
      wr("reset.setup", A_TBL_DATA1, new_w[63:32]);
      fork
        begin
          automatic longint tt;
          automatic int oo = o;
          @(ev_aw_hs);
          tt = offedge(now() + 100 + longint'(oo) * CFG_P + 300);
          pulse(R_CFG, tt, tt + CFG_MIN);
        end
      join_none
      n0 = cfg_resets;
      axi_write(A_TBL_CMD, 32'd2, 4'hF, res);
      while (cfg_resets == n0)
        #(CFG_P);
      if (res.done)
        expect_eq("reset.axi_across_cfg", 64'(res.resp), 64'(OKAY), $sformatf("offset %0d: response", o));
      wait_until(cfg_assert_t + 2 * CFG_P);
      cfg_first_access("reset.first_access_cfg");
      rd_expect("reset.cfg_keeps_d4", A_TBL_DATA0, new_w[31:0]);
      tbl_read("reset.table_write_atomic", m, s, w);
      if (res.done)
        expect_eq("reset.table_write_atomic", w, new_w, $sformatf("offset %0d: word after an OKAY write", o));
      else
        expect_true("reset.table_write_atomic", w === old_w || w === new_w,
                    $sformatf("offset %0d: word %016h is neither the old nor the new", o, w));
      tbl_shadow[tkey(m, s)] = w;
      keys.delete();
      for (int mm = 0; mm <= 4; mm++)
        keys.push_back(tkey(mm, s));
      tbl_verify("reset.tables_kept", keys);
      rd_expect("reset.cfg_keeps_d4", A_BK_THRESH, THRESH_NEVER);
    end

    // rst_bt_n during register accesses changes nothing
    for (int o = 0; o < 8; o++) begin
      t = offedge(now() + 5000 + longint'(o) * 977);
      pulse(R_BT, t, t + BT_MIN);
      wr("reset.axi_across_bt", A_BK_WINDOW, 32'(o));
      rd_expect("reset.axi_across_bt", A_BK_WINDOW, 32'(o));
      wait_until(t + BT_MIN + 20 * BT_P);
    end
    wr("reset.setup", A_BK_WINDOW, 32'h8000);

    all_table_keys(keys);
    tbl_verify("reset.tables_kept", keys);
    restart_case(next_grid(2000000));
    sentinel_keys(keys);
    tbl_verify("reset.tables_kept", keys);
  endtask

  // ===========================================================================
  // Test: resets across the hop crossing
  // ===========================================================================

  task automatic test_reset_sweep_hop();
    int keys [$];
    int chs [$];
    int ch;
    longint j;
    longint t;
    longint k;
    longint st [4];
    longint first_taken;
    bit taken;
    bit monotonic;
    axi_res_t res;
    need('{"workload.words", "reset.hop_across_bt", "reset.strobe_in_reset_ignored",
           "reset.strobe_after_bt_reset", "reset.strobe_after_adc_reset", "reset.no_false_retune",
           "reset.slots_after_reset", "reset.tables_kept"});

    load_case("workload");
    adc_mode = ADC_RANDOM;
    watchdog_ps = 40 * LCM_P;
    standard_start();
    freeze_weights("reset.setup");
    bench_tables("reset.setup");
    hop_to("reset.land_stamp", own_ch[0]);

    // rst_bt_n at each clk_adc cycle around a strobe. The reset may take effect up to the
    // third clk_bt edge after its assertion, so a strobe from the third edge on must be ignored.
    for (int o = -20; o < 34; o++) begin
      ch = own_ch[(o + 21) % 5 + 1];
      if (ch == hs_channel)
        ch = own_ch[0];
      j = j_phase(bt_next(now()) + 12, (o + 20) % 8, 8);
      hop_at(j, ch);
      state_save(st);
      k = strobe_model(j);
      state_load(st);
      t = offedge(bt_time(j) + longint'(o) * ADC_P + 200);
      pulse(R_BT, t, t + BT_MIN);
      wait_until(t + BT_MIN + 24 * BT_P);
      axi_read(A_HOP_STATUS, res);
      taken = res.data[15:8] == 8'(hs_count + 1);
      if (t < bt_time(j) && j - bt_next(t) >= 2)
        expect_true("reset.strobe_in_reset_ignored", !taken,
                    $sformatf("offset %0d: strobe at the clk_bt edge %0d after rst_bt_n landed", o, j - bt_next(t) + 1));
      if (taken) begin
        hs_count++;
        hs_channel = ch;
        land_last  = k - k0;
        issue_prev_k = k - 9;
      end
      expect_eq("reset.hop_across_bt", 64'(res.data), 64'({6'd0, 2'(hs_count), 8'(hs_drops), 8'(hs_count), 1'b1,
                7'(hs_channel)}), $sformatf("offset %0d: HOP_STATUS", o));
      rd_expect("reset.hop_across_bt", A_LAND_STAMP, 32'(land_last));
      if (o % 4 == 0)
        slots_sane("reset.slots_after_reset");
    end

    // rst_adc_n at each clk_adc cycle around a strobe
    for (int o = -6; o < 34; o++) begin
      ch = own_ch[(o + 7) % 5 + 1];
      if (ch == hs_channel)
        ch = own_ch[0];
      chs.delete();
      chs.push_back(ch);
      chs.push_back(hs_channel);
      j = j_phase(bt_next(now()) + 12, (o + 6) % 8, 8);
      hop_at(j, ch);
      t = offedge(bt_time(j) + longint'(o) * ADC_P + 200);
      pulse(R_ADC, t, t + ADC_MIN);
      wait_until(t + ADC_MIN + 1000);
      wait_core_ready("reset.core_ready", 1'b1);
      wait_until(now() + 300000);
      rd_expect("reset.no_false_retune", A_LAND_STAMP, 32'd0);
      check_hop_status("reset.no_false_retune");
      freeze_weights("reset.setup");
      if (o % 4 == 0) begin
        slots_sane("reset.slots_after_reset");
        wait_until(now() + 1000000);
        weight_keys(chs, keys);
        tbl_verify("reset.tables_kept", keys);
      end
    end

    // a strobe near the end of rst_bt_n is either ignored or lands, with one threshold
    first_taken = -1;
    monotonic = 1'b1;
    for (int m = 10; m <= 24; m++) begin
      ch = own_ch[m % 5 + 1];
      if (ch == hs_channel)
        ch = own_ch[0];
      t = offedge(now() + 20000 + longint'(m) * 311);
      pulse(R_BT, t, t + BT_MIN);
      j = bt_next(t + BT_MIN) + longint'(m) - 1;
      hop_at(j, ch);
      wait_until(bt_time(j) + 10 * BT_P);
      axi_read(A_HOP_STATUS, res);
      taken = res.data[15:8] == 8'(hs_count + 1);
      if (taken) begin
        slots_clear(1'b1);
        k = strobe_model(j);
        hs_count++;
        hs_loaded  = 1'b1;
        hs_channel = ch;
        land_last  = k - k0;
        if (first_taken < 0)
          first_taken = m;
        rd_expect("reset.strobe_after_bt_reset", A_LAND_STAMP, 32'(land_last));
      end else if (first_taken >= 0) begin
        monotonic = 1'b0;
      end
      check_hop_status("reset.strobe_after_bt_reset");
    end
    expect_true("reset.strobe_after_bt_reset", monotonic && first_taken >= 17 && first_taken <= 21,
                $sformatf("first strobe taken at clk_bt edge %0d after rst_bt_n (monotonic %0d), expected 17 to 21",
                          first_taken, monotonic));

    // a strobe near the end of rst_adc_n
    first_taken = -100;
    monotonic = 1'b1;
    for (int m = -4; m <= 6; m++) begin
      ch = own_ch[(m + 5) % 5 + 1];
      t = offedge(now() + 20000);
      pulse(R_ADC, t, t + ADC_MIN);
      j = bt_next(adc_time(adc_next(t + ADC_MIN) + 75)) + longint'(m);
      hop_at(j, ch);
      wait_until(bt_time(j) + 4 * BT_P);
      wait_core_ready("reset.core_ready", 1'b1);
      wait_until(bt_time(j) + 12 * BT_P);
      axi_read(A_HOP_STATUS, res);
      taken = res.data[15:8] == 8'd1;
      if (taken) begin
        k = strobe_model(j);
        hs_count   = 1;
        hs_channel = ch;
        hs_loaded  = 1'b1;
        land_last  = k - k0;
        if (first_taken == -100)
          first_taken = m;
        rd_expect("reset.strobe_after_adc_reset", A_LAND_STAMP, 32'(land_last));
      end else if (first_taken != -100) begin
        monotonic = 1'b0;
      end
      check_hop_status("reset.strobe_after_adc_reset");
      freeze_weights("reset.setup");
    end
    expect_true("reset.strobe_after_adc_reset", monotonic && first_taken >= -3 && first_taken <= 4,
                $sformatf("first strobe taken at clk_bt edge %0d from E76 (monotonic %0d), expected -3 to 4",
                          first_taken, monotonic));

    all_table_keys(keys);
    tbl_verify("reset.tables_kept", keys);
    restart_case(next_grid(2000000));
  endtask

  // ===========================================================================
  // Test: all resets together from a random state
  // ===========================================================================

  bit traffic_on = 1'b0;

  task automatic random_hops(input longint j_stop);
    longint j;
    int chs [$];
    chs = case_ch;
    foreach (own_ch[i])
      chs.push_back(own_ch[i]);
    j = bt_next(now()) + 4;
    while (traffic_on) begin
      j = j + longint'(urange(1, 3) == 1 ? urange(1, 3) : urange(4, 90));
      if (j >= j_stop)
        break;
      hop_at(j, chs[urange(0, chs.size() - 1)]);
      wait_until(bt_time(j) - 4 * BT_P);
    end
    running--;
  endtask

  task automatic random_axi(input longint t_tables_end);
    axi_res_t res;
    logic [11:0] regs [6];
    int s;
    int m;
    logic [63:0] w;
    regs = '{A_CTRL, A_BK_THRESH, A_BK_WINDOW, A_LMS_STEP, A_TBL_DATA0, A_TBL_DATA1};
    while (traffic_on) begin
      case (urange(0, 5))
        0, 1: axi_write(regs[urange(0, 5)], 32'(rand64()), 4'hF, res);
        2: axi_read(12'(urange(0, 21) * 4), res);
        3: axi_write(12'(urange(0, 1023) * 4), 32'(rand64()), 4'(urange(0, 15)), res);
        default: begin
          if (now() < t_tables_end) begin
            s = sentinels_used[urange(0, sentinels_used.size() - 1)];
            m = urange(0, 4);
            w = pattern(m, s, urange(0, 100000));
            wr("reset.setup", A_CTRL, 32'd0);
            tbl_write("reset.setup", m, s, w);
            tbl_read("reset.setup", m, s, w);
            expect_eq("reset.random_table", w, tbl_shadow[tkey(m, s)], "table word in random traffic");
          end
        end
      endcase
      sel_cache = -1;
      idx_cache = -1;
    end
    running--;
  endtask

  task automatic test_reset_all();
    int r;
    int keys [$];
    int chs [$];
    longint t_rel;
    longint t_first;
    longint on [3];
    longint off [3];
    need('{"workload.words", "reset.tables_kept", "reset.random_table", "reset.core_reset_fall"});

    load_case("workload");
    adc_mode = ADC_CASE;
    watchdog_ps = 40 * LCM_P;
    standard_start();
    bench_tables("reset.setup");
    chs = case_ch;
    foreach (own_ch[i])
      chs.push_back(own_ch[i]);
    weight_keys(chs, keys);
    foreach (keys[i])
      tbl_volatile[keys[i]] = 1'b1;

    for (int round = 0; round < 2; round++) begin
      // random traffic, then the three resets in random order and overlap
      adc_mode = ADC_RANDOM;
      adc_invalid_16 = urange(0, 4);
      r = next_grid(longint'(urange(3000, 9000)) * 1000);
      t_rel = REL0 + LCM_P * longint'(r);
      off[R_ADC] = t_rel;
      on[R_ADC]  = t_rel - ADC_MIN - longint'(urange(0, 300)) * 1000;
      off[R_BT]  = offedge(t_rel - longint'(urange(0, 500)) * 1000);
      on[R_BT]   = offedge(off[R_BT] - BT_MIN - longint'(urange(0, 300)) * 1000);
      off[R_CFG] = offedge(t_rel - longint'(urange(0, 500)) * 1000);
      on[R_CFG]  = offedge(off[R_CFG] - CFG_MIN - longint'(urange(0, 300)) * 1000);
      t_first = on[R_ADC];
      if (on[R_BT] < t_first)
        t_first = on[R_BT];
      if (on[R_CFG] < t_first)
        t_first = on[R_CFG];
      note($sformatf("round %0d: rst_adc_n %0d..%0d, rst_bt_n %0d..%0d, rst_cfg_n %0d..%0d ns", round,
                     on[R_ADC] / 1000, off[R_ADC] / 1000, on[R_BT] / 1000, off[R_BT] / 1000,
                     on[R_CFG] / 1000, off[R_CFG] / 1000));
      traffic_on = 1'b1;
      running = 2;
      fork
        random_hops(bt_next(t_first + 200000));
        random_axi(t_first - 2000000);
      join_none
      pulse(R_ADC, on[R_ADC], off[R_ADC]);
      pulse(R_BT, on[R_BT], off[R_BT]);
      pulse(R_CFG, on[R_CFG], off[R_CFG]);
      wait_until(t_first + 300000);
      traffic_on = 1'b0;
      adc_mode = ADC_CASE;
      adc_pre_random = 1'b1;
      adc_loop = 1'b0;
      while (running > 0)
        #(CFG_P);
      if (cfg_in_reset)
        cfg_first_access("reset.first_access_cfg");
      wait_until(t_rel - 1000);
      run_case(r, 1'b0);
      sentinel_keys(keys);
      tbl_verify("reset.tables_kept", keys);
    end
  endtask

  // ===========================================================================
  // Test: refused hop channels
  // ===========================================================================

  int legal_ch [$] = '{43, 5, 60, 21, 30};

  // a strobe for a channel above 78: no slot, no landing, counted with the drops
  task automatic refuse(input longint j, input int ch);
    hop_at(j, ch);
    hs_drops++;
    if (verbose)
      note($sformatf("strobe at clk_bt edge %0d (%0d ps) channel %0d: refused", j, bt_time(j), ch));
  endtask

  // landing and hop status once every strobe up to clk_bt edge j_last could have landed
  task automatic check_settled(input string check, input longint j_last);
    longint t;
    t = bt_time(j_last) + 2 * BT_P + 8 * D4_P;
    if (t < adc_time(k0 + land_last) + 2 * D4_P)
      t = adc_time(k0 + land_last) + 2 * D4_P;
    wait_until(t);
    rd_expect(check, A_LAND_STAMP, 32'(land_last));
    check_hop_status(check);
  endtask

  // A refused and a legal strobe on successive edges around the end of a reset. The clk_bt side
  // sees the end at one edge, so the refused strobe may be counted only if the legal one after it
  // is taken, and must be counted if the legal one before it was taken.
  task automatic reset_pair(input string check, input longint j, input int m, input bit refused_first,
                            input int m_ignored, input int m_taken, input bit core);
    axi_res_t res;
    longint j_legal;
    longint k;
    int ch;
    bit taken;
    bit counted;
    ch = legal_ch[(m + 20) % legal_ch.size()];
    j_legal = refused_first ? j + 1 : j;
    hop_at(j, refused_first ? (m % 2 == 0 ? 79 : 127) : ch);
    hop_at(j + 1, refused_first ? ch : (m % 2 == 0 ? 127 : 79));
    wait_until(bt_time(j + 1) + 1000);
    if (core)
      wait_core_ready("reset.core_ready", 1'b1);
    wait_until(bt_time(j + 1) + 2 * BT_P + 8 * D4_P);
    axi_read(A_HOP_STATUS, res);
    taken   = res.data[15:8] != 8'(hs_count);
    counted = res.data[23:16] != 8'(hs_drops);
    if (verbose)
      note($sformatf("%s edges %0d and %0d, %s first: taken %0d, counted %0d", check, m, m + 1,
                     refused_first ? "refused" : "legal", taken, counted));
    if (m + 1 <= m_ignored)
      expect_true(check, !taken && !counted, $sformatf("edges %0d and %0d in reset: taken %0d, counted %0d",
                                                       m, m + 1, taken, counted));
    else if (m >= m_taken)
      expect_true(check, taken && counted, $sformatf("edges %0d and %0d after reset: taken %0d, counted %0d",
                                                     m, m + 1, taken, counted));
    else if (refused_first)
      expect_true(check, taken || !counted, $sformatf("refused strobe at edge %0d counted, legal one at %0d ignored",
                                                      m, m + 1));
    else
      expect_true(check, counted || !taken, $sformatf("legal strobe at edge %0d taken, refused one at %0d ignored",
                                                      m, m + 1));
    if (taken) begin
      k = strobe_model(j_legal);
      hs_count++;
      hs_channel = ch;
      hs_loaded  = 1'b1;
      land_last  = k - k0;
    end
    if (counted)
      hs_drops++;
    check_settled(check, j + 1);
  endtask

  task automatic test_refused_hops();
    longint j;
    longint j_rel;
    longint t;
    longint s1;
    longint s2;
    longint s3;
    int ch;
    int first_ch [3] = '{78, 79, 127};
    need('{"refused.alone", "refused.channel_78", "refused.every_channel", "refused.before_legal",
           "refused.after_legal", "refused.between_legal", "refused.both_pending", "refused.bt_reset",
           "refused.adc_reset", "refused.bt_reset_end", "refused.adc_reset_end", "refused.idle"});

    adc_mode = ADC_RANDOM;
    watchdog_ps = 150_000_000;
    standard_start();
    foreach (own_ch[i])
      tbl_write("refused.setup", 0, own_ch[i], tuning_word(own_ch[i], STEP_NOMINAL));

    // lone strobes over the clk_d4 phase
    for (int p = 0; p < 8; p++) begin
      j = j_phase(bt_next(now()) + 70, p, 8);
      strobe(j, 78, s1);
      check_settled("refused.channel_78", j);
      j = j_phase(bt_next(now()) + 70, (p + 3) % 8, 8);
      refuse(j, p % 2 == 0 ? 79 : 127);
      check_settled("refused.alone", j);
    end

    // every channel above 78 on successive edges, then a legal one
    j = j_phase(bt_next(now()) + 70, 3, 8);
    for (int c = 79; c <= 127; c++)
      refuse(j + c - 79, c);
    strobe(j + 49, legal_ch[0], s1);
    check_settled("refused.every_channel", j + 49);

    // refused and legal strobes on successive edges
    for (int b = 0; b < 8; b++) begin
      ch = legal_ch[b % legal_ch.size()];
      j = j_phase(bt_next(now()) + 70, b, 8);
      refuse(j, b % 2 == 0 ? 127 : 79);
      strobe(j + 1, ch, s1);
      check_settled("refused.before_legal", j + 1);

      j = j_phase(bt_next(now()) + 70, b, 8);
      strobe(j, ch, s1);
      refuse(j + 1, b % 2 == 0 ? 79 : 127);
      check_settled("refused.after_legal", j + 1);

      // the strobe after the refused one must take the second slot
      j = j_phase(bt_next(now()) + 70, b, 8);
      strobe(j, ch, s1);
      refuse(j + 1, 127);
      strobe(j + 2, 78, s2);
      if (s1 < 0 || s2 < 0)
        fail("refused.between_legal", "bench: a legal strobe beside the refused one was dropped by the rule");
      check_settled("refused.between_legal", j + 2);
    end

    // both slots pending: refused and busy strobes, each counted once
    for (int b = 0; b < 8; b++) begin
      j = j_phase(bt_next(now()) + 70, b, 8);
      strobe(j, legal_ch[b % legal_ch.size()], s1);
      strobe(j + 1, 78, s2);
      if (b % 2 == 0) begin
        refuse(j + 2, 79);
        strobe(j + 3, legal_ch[(b + 1) % legal_ch.size()], s3);
      end else begin
        strobe(j + 2, legal_ch[(b + 1) % legal_ch.size()], s3);
        refuse(j + 3, 127);
        if (s3 >= 0)
          fail("refused.both_pending", "bench: the third strobe is not dropped by the rule");
      end
      check_settled("refused.both_pending", j + 3);
    end

    // rst_bt_n: a refused strobe at its first edge is counted (interface specification, section 3),
    // and strobes at every edge from its third on are ignored
    foreach (first_ch[n]) begin
      t = offedge(now() + 20000);
      j_rel = bt_next(t + BT_MIN);
      refuse(bt_next(t), n == 1 ? 127 : 79);
      // rst_bt_n is stretched 16 clk_bt cycles past its release (specification 3.4), so a strobe
      // at the first edge after the release is still in reset and is neither taken nor counted.
      for (j = bt_next(t) + 2; j < j_rel + 16; j++)
        hop_at(j, j == j_rel ? first_ch[n] : 79 + int'(j % 49));
      pulse(R_BT, t, t + BT_MIN);
      wait_until(t + BT_MIN + 1000);
      refuse(j_rel + 20, 127);
      refuse(j_rel + 21, 79);
      strobe(j_rel + 22, legal_ch[n], s1);
      check_settled("refused.bt_reset", j_rel + 22);
    end

    // refused and legal strobes around the end of rst_bt_n, edges counted from its release
    for (int m = 15; m <= 21; m++) begin
      for (int order = 0; order < 2; order++) begin
        t = offedge(now() + 20000 + longint'(m) * 311);
        pulse(R_BT, t, t + BT_MIN);
        reset_pair("refused.bt_reset_end", bt_next(t + BT_MIN) + longint'(m) - 1, m, order == 0, 16, 21,
                   1'b0);
      end
    end

    // the same around the end of rst_adc_n, edges counted from the first clk_bt edge after E76
    for (int m = -5; m <= 4; m++) begin
      for (int order = 0; order < 2; order++) begin
        t = offedge(now() + 20000 + longint'(m + 5) * 311);
        pulse(R_ADC, t, t + ADC_MIN);
        reset_pair("refused.adc_reset_end", bt_next(adc_time(adc_next(t + ADC_MIN) + 75)) + longint'(m), m,
                   order == 0, -4, 4, 1'b1);
      end
    end

    // refused strobes through rst_adc_n, counted again from the fourth edge after E76
    t = offedge(now() + 20000);
    j_rel = bt_next(adc_time(adc_next(t + ADC_MIN) + 75));
    for (j = bt_next(t); j <= j_rel - 4; j++)
      hop_at(j, 79 + int'(j % 49));
    pulse(R_ADC, t, t + ADC_MIN);
    wait_until(t + ADC_MIN + 1000);
    refuse(j_rel + 4, 127);
    refuse(j_rel + 5, 79);
    strobe(j_rel + 6, 78, s1);
    wait_core_ready("reset.core_ready", 1'b1);
    check_settled("refused.adc_reset", j_rel + 6);

    // nothing lands later
    wait_until(now() + 2000000);
    check_settled("refused.idle", bt_next(now()));
  endtask

  // ===========================================================================
  // Test: hop requests kept across a clk_bt reset
  // ===========================================================================

  // Strobes two clk_bt cycles apart: three requests are issued, and the next one or two wait
  // while their tag is farrow's running tag. In the spread pattern the first two landings are
  // 32 samples or more apart, so the two waiting requests land at least a u5 sample apart.
  localparam int KEPT_TIGHT  = 0;
  localparam int KEPT_SPREAD = 1;
  localparam int KEPT_SINGLE = 2;

  localparam longint SLOT_HELD = 64'h3FFF_FFFF_FFFF_FFFF;

  int          kept_ch [$]     = '{10, 20, 30, 40, 50, 60, 70, 0};
  logic [31:0] kept_poll_ref [$];
  int          kept_count_ref  = 0;
  longint      kept_offset_ref = 0;
  longint      kept_land_ref [3];

  // clk_bt edges of a pattern from its first strobe
  function automatic void kept_edges(input int shape, output int at[$]);
    int g;
    g = (shape == KEPT_SPREAD) ? 4 : 2;
    at = '{0, g, g + 2, g + 4};
    if (shape != KEPT_SINGLE)
      at.push_back(g + 6);
    for (int d = 0; d < (shape == KEPT_TIGHT ? 2 : shape == KEPT_SPREAD ? 1 : 0); d++)
      at.push_back(g + 7 + d);
  endfunction

  // landings of the three issued requests by the landing rule, bench state unchanged
  function automatic void kept_lands(input longint j, input int at[$], output longint land[3]);
    longint st [4];
    state_save(st);
    for (int i = 0; i < 3; i++)
      land[i] = strobe_model(j + at[i]);
    state_load(st);
  endfunction

  function automatic bit kept_edges_clear(input longint j, input int at[$]);
    foreach (at[i])
      if (bt_on_d4(j + at[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint kept_j_phase(input longint j_from, input int bin, input int at[$]);
    longint j;
    j = j_phase(j_from, bin, 8);
    while (!kept_edges_clear(j, at))
      j = j_phase(j + 1, bin, 8);
    return j;
  endfunction

  // First start whose issued requests land as in the reference, shifted by whole u5 frames of
  // 32 samples, so that farrow leaves each tag at the same sample and the clk_d4 and clk_cfg
  // phases repeat.
  function automatic longint kept_j_aligned(input longint j_from, input int at[$]);
    longint land [3];
    for (longint j = j_from; j < j_from + 8000; j++) begin
      kept_lands(j, at, land);
      if (land[0] >= 0 && (land[0] - kept_land_ref[0]) % 32 == 0 &&
          land[1] - land[0] == kept_land_ref[1] - kept_land_ref[0] &&
          land[2] - land[0] == kept_land_ref[2] - kept_land_ref[0] && kept_edges_clear(j, at))
        return j;
    end
    return -1;
  endfunction

  // One pattern, either as the reference or with a minimum rst_bt_n while the requests wait.
  // A lone reset neither invents nor drops a retune, and a request seen before the notice waits
  // only for farrow (specification, sections 3.3 and 6.3), so both runs must land alike.
  task automatic kept_run(input bit with_reset, input longint j, input int shape, input int offset,
                          input int base_ch);
    int          at [$];
    int          ch [$];
    int          slot [$];
    int          waiting;
    int          count0;
    int          n;
    int          n_prev;
    int          bad;
    longint      s;
    longint      land [3];
    longint      t_reset;
    longint      t_end;
    longint      stamp;
    longint      got;
    longint      want;
    longint      later [$];
    logic [11:0] poll_addr;
    logic [31:0] poll [$];
    longint      t_poll [$];
    logic [31:0] exp;
    bit          across;
    string       c_lands;
    string       c_channel;
    string       c_stamp;
    string       c_busy;
    axi_res_t    res;

    kept_edges(shape, at);
    waiting = (shape == KEPT_SINGLE) ? 1 : 2;
    foreach (at[i])
      ch.push_back(kept_ch[(base_ch + i) % kept_ch.size()]);
    c_lands   = with_reset ? "reset.kept_request_lands" : "reset.kept_reference";
    c_channel = with_reset ? "reset.kept_channel" : "reset.kept_reference";
    c_stamp   = with_reset ? "reset.kept_stamp" : "reset.kept_reference";
    c_busy    = with_reset ? "reset.kept_slot_busy" : "reset.kept_reference";
    count0 = hs_count;
    kept_lands(j, at, land);
    if (!with_reset)
      kept_land_ref = land;

    // issued requests
    for (int i = 0; i < 3; i++) begin
      strobe(j + at[i], ch[i], s);
      if (s < 0)
        fail("bench.kept_pattern", $sformatf("strobe at clk_bt edge %0d is dropped by the rule", j + at[i]));
    end

    // waiting requests, then strobes that find both slots pending
    for (int i = 3; i < at.size(); i++) begin
      hop_at(j + at[i], ch[i]);
      if (j + at[i] <= slot_free[slot_next]) begin
        if (i < 3 + waiting)
          fail("bench.kept_pattern", $sformatf("strobe at clk_bt edge %0d is dropped by the rule", j + at[i]));
        hs_drops++;
      end else begin
        if (i >= 3 + waiting)
          fail("bench.kept_pattern", $sformatf("strobe at clk_bt edge %0d finds a free slot", j + at[i]));
        slot.push_back(slot_next);
        slot_free[slot_next] = SLOT_HELD;
        slot_next  = 1 - slot_next;
        hs_count++;
        hs_channel = ch[i];
      end
    end

    // rst_bt_n 18 to 32 ns after the last strobe
    t_reset = 0;
    if (with_reset) begin
      t_reset = offedge(bt_time(j + at[at.size() - 1]) + 18000 + longint'(offset) * 4700);
      pulse(R_BT, t_reset, t_reset + BT_MIN);
    end
    if (verbose)
      note($sformatf("%s, pattern %0d from clk_bt edge %0d, landings %0d %0d %0d, rst_bt_n at %0d ps",
                     with_reset ? "reset" : "reference", shape, j, land[0] - k0, land[1] - k0, land[2] - k0,
                     t_reset));

    // Reads back to back from 48 samples after the first landing. One read takes 6 clk_d4
    // cycles, fewer than the 8 between the spread pattern's waiting requests.
    poll_addr = (shape == KEPT_SPREAD) ? A_LAND_STAMP : A_HOP_STATUS;
    wait_until(adc_time(land[0] + 48));
    t_end = adc_time(land[0] + 48 + 768);
    while (now() < t_end) begin
      axi_read(poll_addr, res);
      poll.push_back(res.data);
      t_poll.push_back(res.t_accept);
    end

    // every request landed, and the strobes after them were dropped and counted
    axi_read(A_HOP_STATUS, res);
    exp = {6'd0, 2'(hs_count), 8'(hs_drops), 8'(hs_count), 1'b1, 7'(hs_channel)};
    expect_eq(c_lands, 64'(res.data & 32'h0300_FF80), 64'(exp & 32'h0300_FF80), "HOP_STATUS landings and tag");
    expect_eq(c_channel, 64'(res.data[6:0]), 64'(exp[6:0]), "HOP_STATUS channel");
    expect_eq(c_busy, 64'(res.data[23:16]), 64'(exp[23:16]), "HOP_STATUS drops");
    if (with_reset) begin
      land_last = kept_offset_ref + land[0] - k0;
      rd_expect(c_stamp, A_LAND_STAMP, 32'(land_last));
    end else begin
      axi_read(A_LAND_STAMP, res);
      expect_true(c_stamp, res.done && res.resp == OKAY && longint'(res.data) > land[2] - k0 && res.data % 4 == 1,
                  $sformatf("LAND_STAMP %0d, expected above %0d and 1 mod 4", res.data, land[2] - k0));
      land_last = longint'(res.data);
      kept_offset_ref = land_last - (land[0] - k0);
    end

    // landings in order, each with its channel or stamp
    n_prev = 0;
    bad    = -1;
    across = 1'b0;
    foreach (poll[i]) begin
      if (poll_addr == A_HOP_STATUS) begin
        n = int'(poll[i][15:8] - 8'(count0));
        if (bad < 0 && (n < n_prev || n < 1 || n > 3 + waiting || poll[i][6:0] != 7'(ch[n - 1]) ||
                        poll[i][25:24] != 2'(count0 + n)))
          bad = i;
      end else begin
        stamp = longint'(poll[i]);
        if (stamp > land[2] - k0 && (later.size() == 0 || stamp > later[later.size() - 1]))
          later.push_back(stamp);
        n = (stamp == land[0] - k0) ? 1 : (stamp == land[1] - k0) ? 2 : (stamp == land[2] - k0) ? 3 :
            (later.size() > 0 && stamp == later[later.size() - 1]) ? 3 + later.size() : 0;
        if (bad < 0 && (n < n_prev || n < 1 || n > 3 + waiting || (n > 3 && stamp % 4 != 1)))
          bad = i;
      end
      if (with_reset && n == 3 && t_poll[i] > t_reset + 6 * D4_P)
        across = 1'b1;
      n_prev = n;
    end
    expect_true(poll_addr == A_HOP_STATUS ? c_channel : c_stamp, bad < 0,
                $sformatf("read %0d of %0d: %s %08h out of order", bad, poll.size(),
                          poll_addr == A_HOP_STATUS ? "HOP_STATUS" : "LAND_STAMP", bad < 0 ? 0 : poll[bad]));
    if (shape == KEPT_SPREAD)
      expect_true(c_stamp, later.size() == 2 && later[1] == land_last,
                  $sformatf("%0d distinct stamps of waiting requests read, expected 2", later.size()));
    if (with_reset && !across)
      fail("bench.kept_pattern", "no read after the reset notice found the requests still waiting");

    // the same landings at the same reads as without the reset
    if (with_reset) begin
      bad = -1;
      for (int i = 0; i < poll.size() && i < kept_poll_ref.size() && bad < 0; i++) begin
        got    = (poll_addr == A_HOP_STATUS) ? longint'(poll[i][15:8] - 8'(count0)) :
                                               longint'(poll[i]) - (land[0] - k0);
        want   = (poll_addr == A_HOP_STATUS) ? longint'(kept_poll_ref[i][15:8] - 8'(kept_count_ref)) :
                                               longint'(kept_poll_ref[i]) - (kept_land_ref[0] - k0);
        if (got != want)
          bad = i;
      end
      expect_true(c_stamp, poll.size() == kept_poll_ref.size(),
                  $sformatf("%0d reads, %0d in the reference", poll.size(), kept_poll_ref.size()));
      expect_true(c_stamp, bad < 0,
                  $sformatf("read %0d: %0d %s, %0d in the reference", bad, got,
                            poll_addr == A_HOP_STATUS ? "landings of the pattern" :
                            "samples from the first landing to LAND_STAMP", want));
    end else begin
      kept_poll_ref  = poll;
      kept_count_ref = count0;
    end

    // the waiting requests' slots are free again from their landing on
    issue_prev_k = k0 + land_last - 9;
    foreach (slot[i]) begin
      slot_free[slot[i]] = bt_next(adc_time(k0 + land_last - 5)) + 1;
      land_hist.push_back(adc_time(k0 + land_last));
    end
    while (land_hist.size() > 3)
      void'(land_hist.pop_front());
  endtask

  task automatic test_reset_hop_wait();
    longint j;
    longint s1;
    longint s2;
    int     at [$];
    int     shape;
    int     a_slot;
    need('{"reset.kept_reference", "reset.kept_request_lands", "reset.kept_channel", "reset.kept_stamp",
           "reset.kept_slot_busy", "reset.after_kept"});

    adc_mode = ADC_RANDOM;
    watchdog_ps = 200_000_000;
    standard_start();
    foreach (kept_ch[i])
      tbl_write("reset.setup", 0, kept_ch[i], tuning_word(kept_ch[i], STEP_NOMINAL));

    // RUN at 0, then at 1; each pattern from either slot
    for (int c = 0; c < 12; c++) begin
      shape  = c % 3;
      a_slot = (c / 3) % 2;
      if (c % 6 == 0)
        wr("reset.setup", A_CTRL, 32'(c / 6));
      kept_edges(shape, at);

      // reference
      if (slot_next != a_slot)
        hop_to("reset.land_stamp", 0);
      wait_until(now() + 1000000);
      j = kept_j_phase(bt_next(now()) + 70, (c * 5) % 8, at);
      kept_run(1'b0, j, shape, c % 4, c);

      // rst_bt_n while the requests wait
      wait_until(now() + 1000000);
      if (slot_next != a_slot)
        hop_to("reset.land_stamp", 0);
      wait_until(now() + 1000000);
      j = kept_j_aligned(bt_next(now()) + 70, at);
      if (j < 0) begin
        fail("bench.kept_pattern", "no start found that lands like the reference");
        continue;
      end
      kept_run(1'b1, j, shape, c % 4, c);

      // both slots free after the reset, from slot 0
      j = bt_next(land_hist[land_hist.size() - 3] + 540000);
      if (j < bt_next(now()) + 3)
        j = bt_next(now()) + 3;
      while (bt_on_d4(j) || bt_on_d4(j + 1))
        j++;
      strobe(j, kept_ch[(c + 6) % kept_ch.size()], s1);
      strobe(j + 1, kept_ch[(c + 7) % kept_ch.size()], s2);
      if (s1 < 0 || s2 < 0)
        fail("bench.kept_pattern", "a strobe after the reset is dropped by the rule");
      check_settled("reset.after_kept", j + 1);

      // nothing else lands
      wait_until(now() + 1000000);
      check_settled("reset.after_kept", bt_next(now()));
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  // Each test runs in its own process, which keeps every generated function small.
  int    test_id   = 0;
  bit    test_done = 1'b0;
  string case_arg  = "workload";

  initial begin
    wait (test_id == 1);
    test_workload(case_arg);
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 2);
    test_hops();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 3);
    test_axi();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 4);
    test_reset_alone();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 5);
    test_reset_sweep_axi();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 6);
    test_reset_sweep_hop();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 7);
    test_reset_all();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 8);
    test_refused_hops();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 9);
    test_reset_hop_wait();
    test_done = 1'b1;
  end

  initial begin
    int seed;
    string name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    if ($value$plusargs("case=%s", name))
      case_arg = name;
    $display("NOTE   test %s", test_name);

    case (test_name)
      "workload":        test_id = 1;
      "hops":            test_id = 2;
      "axi":             test_id = 3;
      "reset_alone":     test_id = 4;
      "reset_sweep_axi": test_id = 5;
      "reset_sweep_hop": test_id = 6;
      "reset_all":       test_id = 7;
      "refused_hops":    test_id = 8;
      "reset_hop_wait":  test_id = 9;
      default:           fail("bench", {"unknown test ", test_name});
    endcase
    if (test_id > 0)
      wait (test_done);

    foreach (passes[c])
      $display("CHECK  %-34s %0d passed", c, passes[c]);
    if (passes.size() == 0)
      fail("bench", "no check was decided");
    foreach (required[i])
      if (!passes.exists(required[i]))
        fail("bench", {"check ", required[i], " was never decided"});
    $display("NOTE   test %s ended at %0d ns, %0d modem words", test_name, $time / 1000, mdm_words);
    if (errors > 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
