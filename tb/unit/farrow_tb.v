// ===========================================================================
// farrow_tb.v  unit testbench of the Farrow resampler
// ===========================================================================

`timescale 1ps/1ps

module farrow_tb;

    parameter VECTORS = "farrow";

    // ------------------------------------------------------------------------
    // Clock, reset and vectors
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #1882 clk = ~clk;

    reg [31:0]  config_words [0:1];
    reg [38:0]  samples      [0:2047];
    reg [115:0] steps        [0:2047];
    reg [31:0]  expected_y   [0:2047];

    initial begin
        $readmemh({VECTORS, "/config.hex"}, config_words);
        $readmemh({VECTORS, "/samples.hex"}, samples);
        $readmemh({VECTORS, "/steps.hex"}, steps);
        $readmemh({VECTORS, "/y.hex"}, expected_y);
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    reg          w_valid    = 1'b0;
    reg  [17:0]  w_i        = 18'd0;
    reg  [17:0]  w_q        = 18'd0;
    reg  [1:0]   w_tag      = 2'd0;
    reg  [115:0] epoch_step = 116'd0;
    wire         y_valid;
    wire [31:0]  y_word;
    wire [1:0]   running_tag;

    farrow u_farrow (
        .clk         (clk),
        .rst         (rst),
        .run         (1'b1),
        .w_valid     (w_valid),
        .w_i         (w_i),
        .w_q         (w_q),
        .w_tag       (w_tag),
        .epoch_step  (epoch_step),
        .y_valid     (y_valid),
        .y_word      (y_word),
        .running_tag (running_tag)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors      = 0;
    integer y_count     = 0;
    integer cycle       = 0;
    integer w_time      = 0;
    integer latency     = -1;
    integer first_cycle = -1;
    integer last_cycle  = -1;
    integer nominal     = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (w_valid) begin
            w_time <= cycle;
        end
    end

    always @(posedge clk) begin
        if (!rst && y_valid) begin
            latency = cycle - w_time;
            if (y_word !== expected_y[y_count]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("farrow output %0d: %h, expected %h", y_count, y_word, expected_y[y_count]);
                end
            end
            if (running_tag == 2'd0 && y_count < 90) begin
                if (first_cycle < 0) begin
                    first_cycle = cycle;
                end
                last_cycle = cycle;
                nominal    = nominal + 1;
            end
            y_count = y_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Samples outside the idle stretches arrive every eighth cycle, the others
    // change only the tag, as lms passes them on while run is clear.
    integer n;

    initial begin
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        for (n = 0; n < config_words[0]; n = n + 1) begin
            @(negedge clk);
            w_valid    = samples[n][38];
            w_tag      = samples[n][37:36];
            w_i        = samples[n][35:18];
            w_q        = samples[n][17:0];
            epoch_step = steps[n];
            @(negedge clk);
            w_valid = 1'b0;
            repeat (6) @(negedge clk);
        end
        repeat (20) @(negedge clk);

        if (y_count != config_words[1]) begin
            errors = errors + 1;
            $display("%0d outputs, expected %0d", y_count, config_words[1]);
        end
        $display("latency w_valid to y_valid %0d cycles, %0d nominal-step outputs every %0d/%0d cycles",
                 latency, nominal, last_cycle - first_cycle, nominal - 1);
        if (errors == 0) begin
            $display("PASS farrow_tb: %0d outputs", y_count);
        end else begin
            $display("FAIL farrow_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
