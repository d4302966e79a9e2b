// =============================================================================
// scan_shift_tb.sv  scan shift of the gate-level netlist
// =============================================================================
`timescale 1ps/1ps

module scan_shift_tb;

  // Unrelated periods, so that a chain holding flops of two clocks fails
  localparam ADC_PERIOD = 10000;
  localparam CFG_PERIOD = 14000;
  localparam BT_PERIOD  = 22000;
  localparam TAPS       = 32'h8020_0003;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  reg         clk_adc   = 1'b0;
  reg         clk_cfg   = 1'b0;
  reg         clk_bt    = 1'b0;
  reg         test_mode = 1'b1;
  reg         scan_en   = 1'b1;
  reg  [7:0]  scan_in   = 8'd0;
  wire [7:0]  scan_out;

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

  btrx dut (
    .clk_adc     (clk_adc),
    .rst_adc_n   (1'b1),
    .adc_i       (12'd0),
    .adc_q       (12'd0),
    .adc_valid   (1'b0),
    .clk_bt      (clk_bt),
    .rst_bt_n    (1'b1),
    .hop_strobe  (1'b0),
    .hop_channel (7'd0),
    .mdm_valid   (mdm_valid),
    .mdm_i       (mdm_i),
    .mdm_q       (mdm_q),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (1'b1),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  integer      cycles;
  reg [7:0]    adc_chains;
  reg [7:0]    cfg_chains;
  reg [7:0]    bt_chains;
  reg [1023:0] log_name;
  integer      log;

  reg [31:0]   lfsr  [0:7];
  integer      count [0:7];
  reg          started  = 1'b0;
  reg          adc_done = 1'b0;
  reg          cfg_done = 1'b0;
  reg          bt_done  = 1'b0;
  integer      chain;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("adc_chains=%h", adc_chains) ||
        !$value$plusargs("cfg_chains=%h", cfg_chains) ||
        !$value$plusargs("bt_chains=%h", bt_chains) ||
        !$value$plusargs("log=%s", log_name)) begin
      $display("FAIL scan_shift: plusargs cycles, adc_chains, cfg_chains, bt_chains and log are needed");
      $finish;
    end
    log = $fopen(log_name, "w");
    if (log == 0) begin
      $display("FAIL scan_shift: cannot open %0s", log_name);
      $finish;
    end

    for (chain = 0; chain < 8; chain = chain + 1) begin
      lfsr[chain]    = (32'h1234_5678 ^ (chain * 32'h9E37_79B9)) | 32'd1;
      count[chain]   = 0;
      scan_in[chain] = lfsr[chain][0];
    end
    started = 1'b1;

    wait (adc_done && cfg_done && bt_done);
    $fdisplay(log, "done");
    $fclose(log);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each chain is sampled and driven at the falling edge of its own clock.
  // The line holds the bit captured at the rising edge just passed and the
  // chain output after that edge.
  task automatic shift(input [7:0] chains);
    integer index;
    begin
      for (index = 0; index < 8; index = index + 1) begin
        if (chains[index]) begin
          count[index] = count[index] + 1;
          $fdisplay(log, "%0d %0d %b %b", index, count[index], scan_in[index], scan_out[index]);
          lfsr[index]    = (lfsr[index] >> 1) ^ (lfsr[index][0] ? TAPS : 32'd0);
          scan_in[index] = lfsr[index][0];
        end
      end
    end
  endtask

  initial begin
    wait (started);
    repeat (cycles) begin
      #(ADC_PERIOD / 2) clk_adc = 1'b1;
      #(ADC_PERIOD / 2) clk_adc = 1'b0;
      shift(adc_chains);
    end
    adc_done = 1'b1;
  end

  initial begin
    wait (started);
    repeat (cycles) begin
      #(CFG_PERIOD / 2) clk_cfg = 1'b1;
      #(CFG_PERIOD / 2) clk_cfg = 1'b0;
      shift(cfg_chains);
    end
    cfg_done = 1'b1;
  end

  initial begin
    wait (started);
    repeat (cycles) begin
      #(BT_PERIOD / 2) clk_bt = 1'b1;
      #(BT_PERIOD / 2) clk_bt = 1'b0;
      shift(bt_chains);
    end
    bt_done = 1'b1;
  end

endmodule
