// ------------------------------------------------------------------
// longbill_tf_tb.sv    Self-checking testbench for longbill_tf
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module longbill_tf_tb;

    // ==================================================================
    // Sizes
    // ==================================================================

    localparam int  LINK_ITEMS     = 16384;
    localparam int  MARK_ITEMS     = 4096;
    localparam int  RESET_ITEMS    = 256;
    localparam int  READY_ITEMS    = 65536;
    localparam int  TRACK_ITEMS    = 8192;
    localparam int  RING_OPS       = 128;
    localparam int  RING_BITS      = 384;
    localparam int  READ_WORDS     = 56;
    localparam int  WATCHDOG       = 4000;
    localparam int  END_OF_LIST    = 32'hFFFF_FFFF;
    localparam real RING_SO_SETTLE = 2.0;

    // ==================================================================
    // Clocks and run options
    // ==================================================================

    real   period_ns;
    string test;
    string cases;
    string folder;

    logic  clk;
    logic  ring_clk;

    // rising edge e at (e - 0.5) periods, mid-cycle e at e periods
    initial begin
        period_ns = 7.0;
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        void'($value$plusargs("period_ns=%f", period_ns));
        folder = {cases, "/", test};
        clk = 1'b0;
        // the period comes from a plusarg, so the delays are not constants
        // verilator lint_off ZERODLY
        forever begin
            #(period_ns / 2.0) clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
        // verilator lint_on ZERODLY
    end

    // ring edges at 25.25 ns + 50 ns r
    initial begin
        ring_clk = 1'b0;
        #0.25;
        forever begin
            #25 ring_clk = 1'b1;
            #25 ring_clk = 1'b0;
        end
    end

    // ==================================================================
    // Device under test
    // ==================================================================

    logic        rst_n;
    logic        ring_rst_n;
    logic        test_mode;
    logic [8:0]  scan_noise;
    logic [3:0]  link_valid;
    logic [31:0] link_data [4];
    logic [3:0]  link_eof;
    logic [3:0]  link_ready;
    logic        frame_mark;
    logic        track_valid;
    logic [63:0] track_data;
    logic        ring_si;
    logic        ring_so;
    logic        ring_shift;
    logic        ring_capture;
    logic        ring_update;
    logic [8:0]  scan_out;

    longbill_tf dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .link0_valid  (link_valid[0]),
        .link0_data   (link_data[0]),
        .link0_eof    (link_eof[0]),
        .link0_ready  (link_ready[0]),
        .link1_valid  (link_valid[1]),
        .link1_data   (link_data[1]),
        .link1_eof    (link_eof[1]),
        .link1_ready  (link_ready[1]),
        .link2_valid  (link_valid[2]),
        .link2_data   (link_data[2]),
        .link2_eof    (link_eof[2]),
        .link2_ready  (link_ready[2]),
        .link3_valid  (link_valid[3]),
        .link3_data   (link_data[3]),
        .link3_eof    (link_eof[3]),
        .link3_ready  (link_ready[3]),
        .frame_mark   (frame_mark),
        .track_valid  (track_valid),
        .track_data   (track_data),
        .ring_si      (ring_si),
        .ring_so      (ring_so),
        .ring_shift   (ring_shift),
        .ring_capture (ring_capture),
        .ring_update  (ring_update),
        .scan_en      (1'b0),
        .test_mode    (test_mode),
        .scan_in      (scan_noise),
        .scan_out     (scan_out)
    );

    // random scan inputs throughout, which scan_en keeps from the function
    initial scan_noise = '0;
    always @(posedge clk) scan_noise <= 9'($urandom);

    // ==================================================================
    // Case files
    // ==================================================================

    logic [71:0]  link0_item [LINK_ITEMS];
    logic [71:0]  link1_item [LINK_ITEMS];
    logic [71:0]  link2_item [LINK_ITEMS];
    logic [71:0]  link3_item [LINK_ITEMS];
    logic [63:0]  mark_item  [MARK_ITEMS];
    logic [71:0]  reset_item [RESET_ITEMS];
    logic [39:0]  ready_item [READY_ITEMS];
    logic [95:0]  track_item [TRACK_ITEMS];
    logic [71:0]  ring_op    [RING_OPS];
    logic [31:0]  ring_write [RING_OPS * 12];
    logic [31:0]  ring_read  [RING_OPS * READ_WORDS];
    logic [31:0]  config_word [4];
    logic [31:0]  figure_mark [MARK_ITEMS];

    int end_cycle;
    int figure_count;
    int figure_read;
    int read_count;
    bit loaded;

    initial begin
        loaded = 1'b0;
        #0.001;
        $readmemh({folder, "/link0.hex"}, link0_item);
        $readmemh({folder, "/link1.hex"}, link1_item);
        $readmemh({folder, "/link2.hex"}, link2_item);
        $readmemh({folder, "/link3.hex"}, link3_item);
        $readmemh({folder, "/marks.hex"}, mark_item);
        $readmemh({folder, "/resets.hex"}, reset_item);
        $readmemh({folder, "/ready.hex"}, ready_item);
        $readmemh({folder, "/tracks.hex"}, track_item);
        $readmemh({folder, "/ring_ops.hex"}, ring_op);
        $readmemh({folder, "/ring_write.hex"}, ring_write);
        $readmemh({folder, "/ring_read.hex"}, ring_read);
        $readmemh({folder, "/config.hex"}, config_word);
        $readmemh({folder, "/figure_marks.hex"}, figure_mark);
        end_cycle    = int'(config_word[0]);
        figure_count = int'(config_word[1]);
        figure_read  = int'(config_word[2]);
        read_count   = int'(config_word[3]);
        if (end_cycle <= 0) begin
            $display("missing or empty case %s", folder);
            $display("BENCH FAIL");
            $finish;
        end
        loaded = 1'b1;
    end

    // ==================================================================
    // Error reporting
    // ==================================================================

    int errors;
    int messages;

    initial begin
        messages = 20;
        void'($value$plusargs("messages=%d", messages));
    end

    task automatic report(input string text);
        errors++;
        if (errors <= messages) begin
            $display("ERROR %s", text);
        end else if (errors == messages + 1) begin
            $display("ERROR further messages suppressed");
        end
    endtask

    // ==================================================================
    // Core side: resets, links, marker, output checks
    // ==================================================================

    int          cycle;
    int          head [4];
    int          mark_index;
    int          ready_index;
    int          track_index;
    logic [3:0]  ready_expect;
    logic [3:0]  ready_seen;
    logic        rst_at_edge;
    bit          core_done;

    // latency of the first track of each figure frame
    int          first_track [MARK_ITEMS];
    int          figure_next;

    function automatic logic [71:0] link_head(input int link);
        case (link)
            0:       return link0_item[head[0]];
            1:       return link1_item[head[1]];
            2:       return link2_item[head[2]];
            default: return link3_item[head[3]];
        endcase
    endfunction

    function automatic bit item_due(input int link, input int edge_number);
        logic [71:0] item;
        item = link_head(link);
        return item[71:40] != END_OF_LIST && int'(item[71:40]) <= edge_number;
    endfunction

    function automatic bit mark_high(input int edge_number);
        for (int k = mark_index; k < MARK_ITEMS; k++) begin
            if (mark_item[k][63:32] == END_OF_LIST) begin
                return 1'b0;
            end
            if (int'(mark_item[k][63:32]) > edge_number) begin
                return 1'b0;
            end
            if (edge_number < int'(mark_item[k][63:32]) + int'(mark_item[k][31:0])) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // kind 1 is rst_n, 2 ring_rst_n, 3 test_mode (raised, then lowered)
    task automatic apply_resets(input int now);
        logic [7:0] kind;

        for (int k = 0; k < RESET_ITEMS; k++) begin
            kind = reset_item[k][71:64];
            if (kind == 8'h00) begin
                break;
            end
            if (int'(reset_item[k][63:32]) == now) begin
                case (kind)
                    8'h01:   rst_n      = 1'b0;
                    8'h02:   ring_rst_n = 1'b0;
                    default: test_mode  = 1'b1;
                endcase
            end
            if (int'(reset_item[k][31:0]) == now) begin
                case (kind)
                    8'h01:   rst_n      = 1'b1;
                    8'h02:   ring_rst_n = 1'b1;
                    default: test_mode  = 1'b0;
                endcase
            end
        end
    endtask

    task automatic drive_links(input int edge_number);
        logic [71:0] item;

        for (int link = 0; link < 4; link++) begin
            if (item_due(link, edge_number)) begin
                item             = link_head(link);
                link_valid[link] = 1'b1;
                link_eof[link]   = item[32];
                link_data[link]  = item[31:0];
            end else begin
                link_valid[link] = 1'b0;
                link_eof[link]   = 1'b0;
                link_data[link]  = 32'h0;
            end
        end
        while (mark_index < MARK_ITEMS - 1 && mark_item[mark_index][63:32] != END_OF_LIST
               && int'(mark_item[mark_index][63:32] + mark_item[mark_index][31:0]) <= edge_number) begin
            mark_index++;
        end
        frame_mark = mark_high(edge_number);
    endtask

    task automatic check_outputs(input int now);
        logic        valid_expect;
        logic [63:0] data_expect;
        string       rule;

        while (ready_index < READY_ITEMS - 2 && ready_item[ready_index + 1][39:8] != END_OF_LIST
               && int'(ready_item[ready_index + 1][39:8]) <= now) begin
            ready_index++;
        end
        ready_expect = ready_item[ready_index][3:0];
        if (link_ready !== ready_expect) begin
            report($sformatf("cycle %0d ready %b, expected %b (specification sections 3.4, 3.5)",
                             now, link_ready, ready_expect));
        end

        valid_expect = 1'b0;
        data_expect  = 64'h0;
        if (track_item[track_index][95:64] != END_OF_LIST
            && int'(track_item[track_index][95:64]) == now) begin
            valid_expect = 1'b1;
            data_expect  = track_item[track_index][63:0];
            track_index++;
        end
        if (track_valid !== valid_expect || track_data !== data_expect) begin
            if (track_valid !== valid_expect) begin
                rule = "output schedule, specification sections 4 and 8.2";
            end else if ((track_data ^ data_expect) >> 60 != 64'h0
                         && (track_data ^ data_expect) << 4 == 64'h0) begin
                rule = "frame number, specification sections 2.2 and 3.3";
            end else begin
                rule = "track arithmetic or arbitration, specification sections 5 to 8";
            end
            report($sformatf("cycle %0d track %b %h, expected %b %h (%s)", now, track_valid,
                             track_data, valid_expect, data_expect, rule));
        end

        // scan_out is not checked: in function mode it shows the last
        // flop of each chain once the chains are stitched

        if (track_valid === 1'b1 && figure_next < figure_count) begin
            for (int k = figure_next; k < figure_count; k++) begin
                if (first_track[k] < 0 && track_data[63:60] == k[3:0]
                    && now > int'(figure_mark[k])) begin
                    first_track[k] = now - int'(figure_mark[k]);
                    figure_next = k + 1;
                    break;
                end
            end
        end
    endtask

    initial begin
        rst_n        = 1'b0;
        ring_rst_n   = 1'b0;
        test_mode    = 1'b0;
        link_valid   = 4'h0;
        link_eof     = 4'h0;
        frame_mark   = 1'b0;
        for (int link = 0; link < 4; link++) begin
            link_data[link] = 32'h0;
            head[link]      = 0;
        end
        cycle        = 0;
        mark_index   = 0;
        ready_index  = 0;
        track_index  = 0;
        ready_seen   = 4'h0;
        rst_at_edge  = 1'b0;
        errors       = 0;
        core_done    = 1'b0;
        figure_next  = 0;
        for (int k = 0; k < MARK_ITEMS; k++) begin
            first_track[k] = -1;
        end
        wait (loaded);
        drive_links(1);

        forever begin
            @(negedge clk);
            cycle++;

            // outputs of this cycle
            check_outputs(cycle);

            // transfers at this cycle's edge
            for (int link = 0; link < 4; link++) begin
                if (link_valid[link] && ready_seen[link] && rst_at_edge) begin
                    head[link]++;
                end
            end
            ready_seen = link_ready;

            // inputs for the next edge
            apply_resets(cycle);
            rst_at_edge = rst_n;
            drive_links(cycle + 1);

            if (cycle >= end_cycle) begin
                core_done = 1'b1;
                break;
            end
        end
    end

    // ==================================================================
    // Ring side: captures, shifts, updates
    // ==================================================================

    int          ring_cycle;
    int          op_index;
    int          reads_done;
    logic [RING_BITS-1:0] shifted;
    int          frames_read;
    int          seeds_read;
    int          lanes_read;

    task automatic check_read(input int index, input logic [RING_BITS-1:0] bits);
        logic [31:0] word;
        logic [31:0] expect_word;
        logic [31:0] mask;
        int          value;
        int          low;
        int          high;
        int          base;

        base = index * READ_WORDS;
        for (int w = 0; w < 12; w++) begin
            word        = bits[32 * w +: 32];
            expect_word = ring_read[base + w];
            mask        = ring_read[base + 12 + w];
            if (((word ^ expect_word) & mask) != 32'h0) begin
                report($sformatf("ring read %0d word %0d %h, expected %h under mask %h %s",
                                 index, w, word, expect_word, mask, "(interface section 4)"));
            end
        end
        for (int counter = 0; counter < 16; counter++) begin
            word  = bits[32 * (4 + counter / 2) +: 32];
            value = int'(word >> (16 * (counter % 2))) & 32'hFFFF;
            low   = int'(ring_read[base + 24 + counter]);
            high  = int'(ring_read[base + 40 + counter]);
            if (value < low || value > high) begin
                report($sformatf("ring read %0d counter %0d is %0d, expected %0d to %0d %s",
                                 index, counter, value, low, high, "(specification section 9.4)"));
            end
        end
        if (index == figure_read) begin
            frames_read = int'(bits[128 +: 16]);
            seeds_read  = int'(bits[32 * 9 +: 16]);
            lanes_read  = int'(bits[96 + 4 +: 3]);
        end
    endtask

    initial begin
        ring_si      = 1'b0;
        ring_shift   = 1'b0;
        ring_capture = 1'b0;
        ring_update  = 1'b0;
        ring_cycle   = 0;
        op_index     = 0;
        reads_done   = 0;
        frames_read  = 0;
        seeds_read   = 0;
        lanes_read   = 0;
        wait (loaded);

        forever begin
            logic [71:0] op;
            int          start;
            int          position;
            bit          capture;
            bit          write;
            int          write_index;
            int          this_read;
            int          bit_number;

            @(negedge ring_clk);
            ring_cycle++;

            // ring_so stays low while the ring is held in reset
            if (ring_rst_n === 1'b0 && ring_so !== 1'b0) begin
                report($sformatf("ring cycle %0d ring_so high during ring reset %s",
                                 ring_cycle, "(specification section 9.1)"));
            end

            ring_si      = 1'b0;
            ring_shift   = 1'b0;
            ring_capture = 1'b0;
            ring_update  = 1'b0;

            op = ring_op[op_index];
            if (op[71:40] == END_OF_LIST) begin
                continue;
            end
            start       = int'(op[71:40]);
            capture     = op[32];
            write       = op[33];
            write_index = int'(op[31:16]);
            this_read   = int'(op[15:0]);
            if (ring_cycle < start) begin
                continue;
            end
            position = ring_cycle - start;
            if (capture && position == 0) begin
                ring_capture = 1'b1;
                ring_update  = op[34];
                ring_shift   = op[35];
                continue;
            end
            bit_number = capture ? position - 1 : position;
            if (bit_number < RING_BITS) begin
                shifted[bit_number] = ring_so;
                ring_shift = 1'b1;
                if (write) begin
                    ring_si = ring_write[write_index * 12 + bit_number / 32][bit_number % 32];
                end else begin
                    ring_si = ring_so;
                end
                if (bit_number == RING_BITS - 1 && this_read != 32'hFFFF) begin
                    check_read(this_read, shifted);
                    reads_done++;
                end
                if (bit_number == RING_BITS - 1 && !write) begin
                    op_index++;
                end
                continue;
            end
            if (write) begin
                ring_update = 1'b1;
                ring_shift  = op[36];
                op_index++;
            end
        end
    end

    // ring reset asserts asynchronously, so ring_so falls without a ring edge
    always @(negedge ring_rst_n) begin
        #(RING_SO_SETTLE);
        if (loaded && ring_rst_n === 1'b0 && ring_so !== 1'b0) begin
            report($sformatf("ring_so high %0.1f ns after ring reset asserted %s",
                             RING_SO_SETTLE, "(specification sections 9.1 and 10)"));
        end
    end

    // ==================================================================
    // Result, figures and watchdog
    // ==================================================================

    task automatic print_figure(input string name, input real value);
        if (value == real'(int'(value))) begin
            $display("FIGURE %s %0d", name, int'(value));
        end else begin
            $display("FIGURE %s %0.3f", name, value);
        end
    endtask

    initial begin
        real frame_cycles;
        real seed_cycles;
        int  latency;

        wait (loaded);
        wait (core_done);
        #1;
        if (track_item[track_index][95:64] != END_OF_LIST) begin
            report($sformatf("expected track words from cycle %0d on not seen",
                             int'(track_item[track_index][95:64])));
        end
        if (reads_done != read_count) begin
            report($sformatf("ring reads done %0d, expected %0d", reads_done, read_count));
        end
        if (figure_count > 1) begin
            latency = first_track[0];
            for (int k = 0; k < figure_count; k++) begin
                if (first_track[k] != latency || latency < 0) begin
                    report($sformatf("frame %0d first track latency %0d, frame 0 %0d",
                                     k, first_track[k], latency));
                end
            end
            if (errors == 0) begin
                frame_cycles = real'(int'(figure_mark[figure_count - 1]) - int'(figure_mark[0]))
                             / real'(figure_count - 1);
                if (seeds_read > 0) begin
                    seed_cycles = frame_cycles * real'(lanes_read) * real'(frames_read)
                                / real'(seeds_read);
                end else begin
                    seed_cycles = 0.0;
                    report("no seeds fitted in the final capture");
                end
                print_figure("frame_cycles", frame_cycles);
                print_figure("seed_cycles", seed_cycles);
                print_figure("latency_cycles", real'(latency));
            end
        end
        $display("test %s: %0d cycles, %0d ring reads, %0d errors",
                 test, cycle, reads_done, errors);
        if (errors == 0 && end_cycle > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        wait (loaded);
        // verilator lint_off ZERODLY
        #((real'(end_cycle) + real'(WATCHDOG)) * period_ns);
        // verilator lint_on ZERODLY
        $display("watchdog: core side stuck at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
