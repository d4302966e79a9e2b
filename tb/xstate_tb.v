// =============================================================================
// xstate_tb.v  four-state check of the control outputs
// =============================================================================
`timescale 1ps/1ps

module xstate_tb;

  localparam REL0  = 94100;
  localparam WORDS = 40;

  // The derivative btrx40 gives BTRX_CF_MACS = 5 and has its own cases.
`ifdef BTRX_CF_MACS
`define XSTATE_CASE "tests/cases/btrx40/workload/"
  initial begin
    if (`BTRX_CF_MACS != 5) begin
      $display("FAIL xstate: no cases for %0d channel-filter slices", `BTRX_CF_MACS);
      $finish;
    end
  end
`else
`define XSTATE_CASE "tests/cases/workload/"
`endif

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  reg         clk_adc     = 1'b0;
  reg         rst_adc_n   = 1'b0;
  reg  [11:0] adc_i       = 12'd0;
  reg  [11:0] adc_q       = 12'd0;
  reg         adc_valid   = 1'b1;
  reg         clk_bt      = 1'b0;
  reg         rst_bt_n    = 1'b0;
  reg         hop_strobe  = 1'b0;
  reg  [6:0]  hop_channel = 7'd0;
  reg         clk_cfg     = 1'b0;
  reg         rst_cfg_n   = 1'b0;
  reg         axi_awvalid = 1'b0;
  reg  [11:0] axi_awaddr  = 12'd0;
  reg         axi_wvalid  = 1'b0;
  reg  [31:0] axi_wdata   = 32'd0;
  reg         axi_bready  = 1'b0;
  reg         axi_arvalid = 1'b0;
  reg  [11:0] axi_araddr  = 12'd0;
  reg         axi_rready  = 1'b0;
  wire        mdm_valid;
  wire [15:0] mdm_i;
  wire [15:0] mdm_q;
  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire [1:0]  axi_bresp;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire [7:0]  scan_out;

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
  // Clocks and resets of the bench clock plan
  // ---------------------------------------------------------------------------

  initial begin
    #470;
    forever begin
      clk_adc = 1'b1;
      #470;
      clk_adc = 1'b0;
      #471;
    end
  end

  initial begin
    #700;
    forever begin
      clk_cfg = 1'b1;
      #941;
      clk_cfg = 1'b0;
      #941;
    end
  end

  initial begin
    #2000;
    forever begin
      clk_bt = 1'b1;
      #3906;
      clk_bt = 1'b0;
      #3906;
    end
  end

  initial begin
    #REL0;
    rst_adc_n = 1'b1;
    rst_bt_n  = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Control outputs, from the end of the standard start
  // ---------------------------------------------------------------------------

  integer unknown = 0;

  task report_unknown;
    input [8*24:1] name;
    begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("FAIL xstate: %0s is X or Z at %0t ps", name, $time);
    end
  endtask

  always @(negedge clk_cfg) begin
    if ($time > REL0) begin
      if ((^{axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}) === 1'bx)
        report_unknown("an AXI ready or valid");
      if ((^{axi_bresp, axi_rresp}) === 1'bx)
        report_unknown("axi_bresp or axi_rresp");
      if (axi_rvalid === 1'b1 && (^axi_rdata) === 1'bx)
        report_unknown("axi_rdata with axi_rvalid");
    end
  end

  always @(negedge clk_bt) begin
    if ($time > REL0) begin
      if ((^mdm_valid) === 1'bx)
        report_unknown("mdm_valid");
      if (mdm_valid === 1'b1 && (^{mdm_i, mdm_q}) === 1'bx)
        report_unknown("mdm_i or mdm_q");
    end
  end

  always @(negedge clk_adc) begin
    if ($time > REL0 && (^scan_out) === 1'bx)
      report_unknown("scan_out");
  end

  // ---------------------------------------------------------------------------
  // Workload case
  // ---------------------------------------------------------------------------

  reg  [31:0] meta  [0:8];
  reg  [43:0] cfg   [0:4095];
  reg  [24:0] adc   [0:65535];
  reg  [39:0] hops  [0:1023];
  reg  [31:0] words [0:65535];

  integer      n_words  = 0;
  integer      mismatch = 0;
  reg          seen     = 1'b0;
  integer      sample;
  reg  [24:0]  s;
  reg          x_input;

  initial
    x_input = $test$plusargs("x_input");

  // converter sample n is taken at clk_adc edge 167 + n
  always @(negedge clk_adc) begin
    sample = ($time - 940) / 941 + 1 - 167;
    if (sample >= meta[2] && sample < meta[2] + meta[3]) begin
      s = adc[(sample - meta[2]) % meta[1]];
      adc_valid <= s[24];
      adc_i     <= s[23:12];
      adc_q     <= s[11:0];
      // +x_input makes one converter bit unknown, which must show as a failure
      if (x_input)
        adc_i[0] <= 1'bx;
    end else begin
      adc_valid <= 1'b1;
      adc_i     <= 12'd0;
      adc_q     <= 12'd0;
    end
  end

  // strobe j is sampled at clk_bt edge j
  integer hop_next = 0;
  integer edge_next;

  always @(negedge clk_bt) begin
    edge_next = ($time - 5906) / 7812 + 1;
    hop_strobe <= 1'b0;
    if (hop_next < meta[4] && edge_next == hops[hop_next][39:8]) begin
      hop_strobe  <= 1'b1;
      hop_channel <= hops[hop_next][6:0];
      hop_next = hop_next + 1;
    end
  end

  always @(posedge clk_bt) begin
    if (mdm_valid === 1'b1 && n_words < WORDS) begin
      if (!seen && {mdm_i, mdm_q} === 32'd0) begin
      end else begin
        seen = 1'b1;
        if ({mdm_i, mdm_q} !== words[n_words]) begin
          mismatch = mismatch + 1;
          if (mismatch <= 5)
            $display("FAIL xstate: word %0d expected %08h, got %08h", n_words, words[n_words], {mdm_i, mdm_q});
        end
        n_words = n_words + 1;
      end
    end
  end

  task axi_write;
    input [11:0] addr;
    input [31:0] data;
    begin
      @(negedge clk_cfg);
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
      axi_awaddr  = addr;
      axi_wdata   = data;
      @(posedge clk_cfg);
      while (axi_awready !== 1'b1)
        @(posedge clk_cfg);
      @(negedge clk_cfg);
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_bready  = 1'b1;
      @(posedge clk_cfg);
      while (axi_bvalid !== 1'b1)
        @(posedge clk_cfg);
      if (axi_bresp !== 2'b00)
        $display("FAIL xstate: write of %08h to %03h answered %b", data, addr, axi_bresp);
      @(negedge clk_cfg);
      axi_bready = 1'b0;
    end
  endtask

  task axi_read;
    input  [11:0] addr;
    output [31:0] data;
    begin
      @(negedge clk_cfg);
      axi_arvalid = 1'b1;
      axi_araddr  = addr;
      @(posedge clk_cfg);
      while (axi_arready !== 1'b1)
        @(posedge clk_cfg);
      @(negedge clk_cfg);
      axi_arvalid = 1'b0;
      axi_rready  = 1'b1;
      @(posedge clk_cfg);
      while (axi_rvalid !== 1'b1)
        @(posedge clk_cfg);
      data = axi_rdata;
      @(negedge clk_cfg);
      axi_rready = 1'b0;
    end
  endtask

  integer i;
  reg [31:0] status;

  initial begin
    $readmemh({`XSTATE_CASE, "meta.hex"}, meta);
    $readmemh({`XSTATE_CASE, "cfg.hex"}, cfg, 0, meta[0] - 1);
    $readmemh({`XSTATE_CASE, "adc.hex"}, adc, 0, meta[1] - 1);
    $readmemh({`XSTATE_CASE, "hops.hex"}, hops, 0, meta[4] - 1);
    $readmemh({`XSTATE_CASE, "expect.hex"}, words, 0, meta[5] - 1);

    #(REL0 + 40 * 1882);
    status = 32'd1;
    while (status[0] !== 1'b0)
      axi_read(12'h004, status);
    for (i = 0; i < meta[0]; i = i + 1)
      axi_write(cfg[i][43:32], cfg[i][31:0]);

    while (n_words < WORDS && $time < 80_000_000)
      #100000;

    if (n_words < WORDS)
      $display("FAIL xstate: %0d of %0d words by 80 us", n_words, WORDS);
    if (unknown == 0 && mismatch == 0 && n_words == WORDS)
      $display("PASS xstate: no control output unknown after the standard start, %0d words exact", WORDS);
    else
      $display("FAIL xstate: %0d unknown output samples, %0d mismatching words", unknown, mismatch);
    $finish;
  end

endmodule
