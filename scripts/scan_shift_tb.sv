// ------------------------------------------------------------------
// scan_shift_tb.sv    Flush test of the nine scan chains
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS     = 9;
    localparam int MAX_LENGTH = 4096;
    localparam int EXTRA      = 64;

    logic        clk      = 1'b1;
    logic        ring_clk = 1'b1;
    logic [8:0]  scan_in  = '0;
    wire  [8:0]  scan_out;

    // shift mode, both clocks at 40 ns
    always #20 clk      = ~clk;
    always #20 ring_clk = ~ring_clk;

    longbill_tf dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .ring_clk     (ring_clk),
        .ring_rst_n   (1'b1),
        .link0_valid  (1'b0),
        .link0_data   (32'd0),
        .link0_eof    (1'b0),
        .link0_ready  (),
        .link1_valid  (1'b0),
        .link1_data   (32'd0),
        .link1_eof    (1'b0),
        .link1_ready  (),
        .link2_valid  (1'b0),
        .link2_data   (32'd0),
        .link2_eof    (1'b0),
        .link2_ready  (),
        .link3_valid  (1'b0),
        .link3_data   (32'd0),
        .link3_eof    (1'b0),
        .link3_ready  (),
        .frame_mark   (1'b0),
        .track_valid  (),
        .track_data   (),
        .ring_si      (1'b0),
        .ring_so      (),
        .ring_shift   (1'b0),
        .ring_capture (1'b0),
        .ring_update  (1'b0),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------

    int          length   [CHAINS];
    int          bits     [CHAINS];
    int          errors   [CHAINS];
    int          checked  [CHAINS];
    logic        sent     [CHAINS][2 * MAX_LENGTH];
    logic [31:0] state    [CHAINS];
    int          cycles;

    initial begin
        cycles = 0;
        for (int k = 0; k < CHAINS; k++) begin
            string name;
            int    value;
            name = $sformatf("length%0d=%%d", k);
            if (!$value$plusargs(name, value) || value < 1 || value > MAX_LENGTH) begin
                $display("FAIL chain %0d: no usable +length%0d", k, k);
                $finish;
            end
            length[k]  = value;
            bits[k]    = length[k] + EXTRA;
            errors[k]  = 0;
            checked[k] = 0;
            state[k]   = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
            for (int t = 0; t < bits[k]; t++) begin
                state[k] = state[k] ^ (state[k] << 13);
                state[k] = state[k] ^ (state[k] >> 17);
                state[k] = state[k] ^ (state[k] << 5);
                sent[k][t] = state[k][0];
            end
            if (length[k] + bits[k] > cycles)
                cycles = length[k] + bits[k];
        end
    end

    // ------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------

    // At each falling edge, after rising edge t, scan_out shows the bit
    // sent before rising edge t - length + 1.
    int edges = 0;

    always @(posedge clk)
        edges <= edges + 1;

    always @(negedge clk) begin
        for (int k = 0; k < CHAINS; k++) begin
            int t;
            t = edges - length[k];
            if (t >= 0 && t < bits[k]) begin
                checked[k]++;
                if (scan_out[k] !== sent[k][t]) begin
                    if (errors[k] < 3)
                        $display("chain %0d: bit %0d came out as %b, sent %b", k, t, scan_out[k], sent[k][t]);
                    errors[k]++;
                end
            end
            scan_in[k] <= (edges < bits[k]) ? sent[k][edges] : 1'b0;
        end
        if (edges == cycles + 1) begin
            int failed;
            failed = 0;
            for (int k = 0; k < CHAINS; k++) begin
                $display("chain %0d length %0d: %0d bits checked, %0d wrong", k, length[k], checked[k], errors[k]);
                if (errors[k] > 0 || checked[k] != bits[k])
                    failed++;
            end
            if (failed > 0)
                $display("SCAN_SHIFT FAIL %0d chains", failed);
            else
                $display("SCAN_SHIFT PASS");
            $finish;
        end
    end

endmodule
