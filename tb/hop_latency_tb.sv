// =============================================================================
// hop_latency_tb.sv  hop strobe to mixer increment latency
// =============================================================================
`timescale 1ps/1ps

module hop_latency_tb;

  localparam longint ADC_T0 = 470;
  localparam longint ADC_P  = 941;
  localparam longint CFG_T0 = 700;
  localparam longint CFG_P  = 1882;
  localparam longint BT_T0  = 2000;
  localparam longint BT_P   = 7812;
  localparam longint D4_P   = 4 * ADC_P;
  localparam longint REL0   = 94100;
  localparam longint D4_REF = ADC_T0 + 107 * ADC_P;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic        clk_adc     = 1'b0;
  logic        rst_adc_n   = 1'b0;
  logic        clk_bt      = 1'b0;
  logic        rst_bt_n    = 1'b0;
  logic        hop_strobe  = 1'b0;
  logic [6:0]  hop_channel = '0;
  logic        clk_cfg     = 1'b0;
  logic        rst_cfg_n   = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  logic [31:0] axi_wdata   = '0;
  logic        axi_bready  = 1'b0;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr  = '0;
  logic        axi_rready  = 1'b0;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         mdm_valid;
  wire  [15:0] mdm_i;
  wire  [15:0] mdm_q;
  wire  [7:0]  scan_out;

  btrx dut (
    .clk_adc     (clk_adc),
    .rst_adc_n   (rst_adc_n),
    .adc_i       (12'd0),
    .adc_q       (12'd0),
    .adc_valid   (1'b1),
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
    .axi_wstrb   (4'hF),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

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

  initial begin
    #(REL0);
    rst_adc_n = 1'b1;
    rst_bt_n  = 1'b1;
    rst_cfg_n = 1'b1;
  end

  initial begin
    #400_000_000;
    $display("FAIL hop_latency: time-out");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Increment probe
  // ---------------------------------------------------------------------------

  longint changes = 0;
  longint change_t [$];

  always @(dut.u_mixer.increment) begin
    if ($time > REL0) begin
      changes++;
      change_t.push_back(longint'($time));
    end
  end

  // ---------------------------------------------------------------------------
  // Bus
  // ---------------------------------------------------------------------------

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk_cfg);
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = addr;
    axi_wdata   = data;
    do
      @(posedge clk_cfg);
    while (!(axi_awready && axi_wready));
    @(negedge clk_cfg);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    do
      @(posedge clk_cfg);
    while (!axi_bvalid);
    if (axi_bresp != 2'b00) begin
      $display("FAIL hop_latency: write of %08h to %03h answered %0d", data, addr, axi_bresp);
      $finish;
    end
    @(negedge clk_cfg);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge clk_cfg);
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    do
      @(posedge clk_cfg);
    while (!axi_arready);
    @(negedge clk_cfg);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do
      @(posedge clk_cfg);
    while (!axi_rvalid);
    data = axi_rdata;
    @(negedge clk_cfg);
    axi_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------

  function automatic longint bt_time(input longint j);
    return BT_T0 + BT_P * j;
  endfunction

  // clk_bt edge j samples the strobe; the modem raises it at edge j - 1
  task automatic raise(input longint j, input int ch);
    #(bt_time(j - 1) + 100 - longint'($time));
    hop_strobe  = 1'b1;
    hop_channel = 7'(ch);
    #(BT_P);
    hop_strobe  = 1'b0;
    hop_channel = 7'h55;
  endtask

  // first clk_bt edge from j on whose time after the last clk_d4 edge falls in the bin
  function automatic longint edge_in_bin(input longint j_from, input int bin, input int nbin);
    longint j;
    j = j_from;
    while (int'(((bt_time(j) - D4_REF) % D4_P) * nbin / D4_P) != bin)
      j++;
    return j;
  endfunction

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] status;
    longint limit;
    longint worst_lone;
    longint worst_queued;
    longint worst_lone_phase;
    longint worst_queued_phase;
    longint j;
    longint lat;
    longint lat2;
    longint base;
    int     ch;
    int     fails;

    limit = BT_P + 7 * D4_P;
    if ($value$plusargs("limit_ps=%d", limit))
      $display("NOTE hop_latency: limit set to %0d ps", limit);
    worst_lone = 0;
    worst_queued = 0;
    worst_lone_phase = 0;
    worst_queued_phase = 0;
    fails = 0;

    // standard start, then one tuning word per channel with its own increment
    #(REL0 + 40 * CFG_P);
    do
      axi_read(12'h004, status);
    while (status[0]);
    axi_write(12'h040, 32'd0);
    for (int c = 0; c < 16; c++) begin
      axi_write(12'h044, 32'(c));
      axi_write(12'h048, 32'h0100_0000 * 32'(c + 1) + 32'h1357);
      axi_write(12'h04C, 32'h109A_0000 >> 3 << 3);
      axi_write(12'h050, 32'd2);
    end

    // lone strobes over 64 phase bins of the clk_d4 period
    ch = 0;
    j = (longint'($time) - BT_T0) / BT_P + 4;
    for (int bin = 0; bin < 64; bin++) begin
      j = edge_in_bin(j + 80, bin, 64);
      ch = (ch + 1) % 16;
      base = changes;
      raise(j, ch);
      #(bt_time(j) + 60000 - longint'($time));
      if (changes != base + 1) begin
        $display("FAIL hop_latency: lone strobe at clk_bt edge %0d changed the increment %0d times", j, changes - base);
        fails++;
      end else begin
        lat = change_t[change_t.size() - 1] - bt_time(j - 1);
        if (lat > worst_lone) begin
          worst_lone = lat;
          worst_lone_phase = (bt_time(j) - D4_REF) % D4_P;
        end
        if (lat > limit) begin
          $display("FAIL hop_latency: lone strobe at clk_bt edge %0d took %0d ps, limit %0d ps", j, lat, limit);
          fails++;
        end
      end
    end

    // a second strobe at the next clk_bt edge, queued behind the first
    for (int bin = 0; bin < 64; bin++) begin
      j = edge_in_bin(j + 80, bin, 64);
      base = changes;
      fork
        begin
          ch = (ch + 1) % 16;
          raise(j, ch);
          ch = (ch + 1) % 16;
          raise(j + 1, ch);
        end
      join
      #(bt_time(j) + 60000 - longint'($time));
      if (changes != base + 2) begin
        $display("FAIL hop_latency: queued strobes at clk_bt edge %0d changed the increment %0d times", j, changes - base);
        fails++;
      end else begin
        lat  = change_t[change_t.size() - 2] - bt_time(j - 1);
        lat2 = change_t[change_t.size() - 1] - bt_time(j);
        if (lat2 > worst_queued) begin
          worst_queued = lat2;
          worst_queued_phase = (bt_time(j + 1) - D4_REF) % D4_P;
        end
        if (lat > limit || lat2 > limit) begin
          $display("FAIL hop_latency: queued strobes at clk_bt edge %0d took %0d and %0d ps, limit %0d ps", j, lat, lat2,
                   limit);
          fails++;
        end
      end
    end

    $display("FIGURE hop_latency_lone_ps %0d (clk_bt edge %0d ps after a clk_d4 edge)", worst_lone, worst_lone_phase);
    $display("FIGURE hop_latency_queued_ps %0d (clk_bt edge %0d ps after a clk_d4 edge)", worst_queued,
             worst_queued_phase);
    $display("NOTE hop_latency: limit %0d ps, target 1 clk_bt + 7 clk_d4; specification 6.2 gives %0d ps lone, %0d ps queued",
             limit, BT_P + 17 * ADC_P, BT_P + 21 * ADC_P);
    if (fails == 0)
      $display("PASS hop_latency: 128 strobes, worst %0d ps against %0d ps", worst_queued > worst_lone ?
               worst_queued : worst_lone, limit);
    else
      $display("FAIL hop_latency: %0d strobes over the limit or without a landing", fails);
    $finish;
  end

endmodule
