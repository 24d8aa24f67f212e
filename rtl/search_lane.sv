// ------------------------------------------------------------------
// search_lane.sv    Inner-plane window search for one lane
// ------------------------------------------------------------------

module search_lane #(
    parameter int LANE = 0
) (
    input  logic            clk,
    input  logic            gclk,
    input  logic            rst_n,

    input  logic            seed_valid,
    input  logic [31:0]     seed_hit0,
    input  logic [31:0]     seed_hit3,
    input  logic [3:0]      seed_index0,
    input  logic [3:0]      seed_index3,
    input  logic [3:0]      seed_frame,
    input  logic [1:0]      seed_bank3,

    input  logic [1:0][7:0] fine_dcol,
    input  logic [1:0][7:0] fine_drow,
    input  logic [1:0][7:0] fine_dtime,

    input  logic            p1_wr_valid,
    input  logic            p1_wr_odd,
    input  logic [7:0]      p1_wr_address,
    input  logic [31:0]     p1_wr_data,
    input  logic            p2_wr_valid,
    input  logic            p2_wr_odd,
    input  logic [7:0]      p2_wr_address,
    input  logic [31:0]     p2_wr_data,

    output logic [1:0]      occ_bank,
    output logic [6:0]      p1_occ_bin_even,
    output logic [6:0]      p1_occ_bin_odd,
    input  logic [3:0]      p1_occ,
    output logic [6:0]      p2_occ_bin_even,
    output logic [6:0]      p2_occ_bin_odd,
    input  logic [3:0]      p2_occ,

    output logic            fit_valid,
    output logic [31:0]     fit_hit0,
    output logic [31:0]     fit_hit1,
    output logic [31:0]     fit_hit2,
    output logic [31:0]     fit_hit3,
    output logic [3:0]      fit_id0,
    output logic [3:0]      fit_id3,
    output logic [7:0]      fit_id1,
    output logic [7:0]      fit_id2,
    output logic [3:0]      fit_frame,
    output logic            busy
);

    // Macro m holds inner plane m[1] + 1, odd bins when m[0] is set
    // (0 mem_p1_even, 1 mem_p1_odd, 2 mem_p2_even, 3 mem_p2_odd).
    // Prediction q is 0 column p1, 1 row p1, 2 column p2, 3 row p2.

    localparam int DELAY = LANE + 1;

    // Reads of one frame run from seed slot 0 (first read at edge
    // 8 + LANE after its marker) to seed slot 31 (last read at edge
    // 133 + LANE), so 125 edges follow the first read.
    localparam int READ_SPAN = 125;

    // ------------------------------------------------------------------
    // Write-bus delay, free-running clock
    // ------------------------------------------------------------------

    (* keep *) logic [DELAY-1:0][1:0]       delay_valid;
    (* keep *) logic [DELAY-1:0][1:0]       delay_odd;
    (* keep *) logic [DELAY-1:0][1:0][7:0]  delay_address;
    (* keep *) logic [DELAY-1:0][1:0][31:0] delay_data;

    // Keep is set on the processes as well, because the attribute on the
    // nets alone does not stop the flops of two lanes from being merged.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else begin
            delay_valid[0] <= {p2_wr_valid, p1_wr_valid};
            for (int stage = 1; stage < DELAY; stage++) begin
                delay_valid[stage] <= delay_valid[stage - 1];
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        delay_odd[0]     <= {p2_wr_odd, p1_wr_odd};
        delay_address[0] <= {p2_wr_address, p1_wr_address};
        delay_data[0]    <= {p2_wr_data, p1_wr_data};
        for (int stage = 1; stage < DELAY; stage++) begin
            delay_odd[stage]     <= delay_odd[stage - 1];
            delay_address[stage] <= delay_address[stage - 1];
            delay_data[stage]    <= delay_data[stage - 1];
        end
    end

    logic [3:0]       write_enable;
    logic [3:0][7:0]  write_address;
    logic [3:0][31:0] write_data;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            write_enable[m]  = delay_valid[DELAY-1][m/2] && (delay_odd[DELAY-1][m/2] == m[0]);
            write_address[m] = delay_address[DELAY-1][m/2];
            write_data[m]    = delay_data[DELAY-1][m/2];
        end
    end

    // ------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------

    // stage_valid[k] is high in cycle t + k for a seed presented in cycle t
    logic [7:1] stage_valid;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[6:1], seed_valid};
        end
    end

    // ------------------------------------------------------------------
    // Prediction sums, edge t+1
    // ------------------------------------------------------------------

    logic [9:0]       seed_col0;
    logic [9:0]       seed_row0;
    logic [7:0]       seed_time0;
    logic [9:0]       seed_col3;
    logic [9:0]       seed_row3;
    logic [7:0]       seed_time3;
    logic [3:0][11:0] sum_next;
    logic [8:0]       time_sum;

    assign seed_col0  = seed_hit0[31:22];
    assign seed_row0  = seed_hit0[21:12];
    assign seed_time0 = seed_hit0[11:4];
    assign seed_col3  = seed_hit3[31:22];
    assign seed_row3  = seed_hit3[21:12];
    assign seed_time3 = seed_hit3[11:4];

    assign sum_next[0] = {1'b0, seed_col0, 1'b0} + {2'b00, seed_col3} + 12'd1;
    assign sum_next[1] = {1'b0, seed_row0, 1'b0} + {2'b00, seed_row3} + 12'd1;
    assign sum_next[2] = {2'b00, seed_col0} + {1'b0, seed_col3, 1'b0} + 12'd1;
    assign sum_next[3] = {2'b00, seed_row0} + {1'b0, seed_row3, 1'b0} + 12'd1;
    assign time_sum    = {1'b0, seed_time0} + {1'b0, seed_time3};

    logic [3:0][11:0] sum;
    logic [7:0]       sum_time;
    logic [31:0]      head_hit0;
    logic [31:0]      head_hit3;
    logic [3:0]       head_index0;
    logic [3:0]       head_index3;
    logic [3:0]       head_frame;
    logic [1:0]       head_bank3;

    always_ff @(posedge gclk) begin
        if (seed_valid) begin
            sum         <= sum_next;
            sum_time    <= time_sum[8:1];
            head_hit0   <= seed_hit0;
            head_hit3   <= seed_hit3;
            head_index0 <= seed_index0;
            head_index3 <= seed_index3;
            head_frame  <= seed_frame;
            head_bank3  <= seed_bank3;
        end
    end

    // ------------------------------------------------------------------
    // Prediction, edge t+2
    // ------------------------------------------------------------------

    logic [3:0][9:0] quotient;

    for (genvar q = 0; q < 4; q++) begin : g_divide
        divide_by_three u_divide (
            .value    (sum[q]),
            .quotient (quotient[q])
        );
    end

    logic [3:0][9:0] predict;
    logic [7:0]      predict_time;

    always_ff @(posedge gclk) begin
        if (stage_valid[1]) begin
            predict      <= quotient;
            predict_time <= sum_time;
        end
    end

    // ------------------------------------------------------------------
    // Window and macro reads, edges t+3 and t+4
    // ------------------------------------------------------------------

    logic [3:0][6:0] bin_next;
    logic [1:0]      low_odd_next;

    for (genvar plane = 0; plane < 2; plane++) begin : g_window
        window_select u_window (
            .column   (predict[2*plane]),
            .bin_even (bin_next[2*plane]),
            .bin_odd  (bin_next[2*plane+1]),
            .low_odd  (low_odd_next[plane])
        );
    end

    logic [3:0][6:0] window_bin;
    logic [1:0]      window_low_odd;

    always_ff @(posedge gclk) begin
        if (stage_valid[2]) begin
            window_bin     <= bin_next;
            window_low_odd <= low_odd_next;
        end
    end

    // slot 0 straight from the window logic, slot 1 from its register
    logic            read_enable;
    logic            read_half;
    logic [3:0][7:0] read_address;

    assign read_enable = stage_valid[2] || stage_valid[3];
    assign read_half   = head_frame[0];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            if (stage_valid[3]) begin
                read_address[m] = {read_half, window_bin[m][6:1], 1'b1};
            end else begin
                read_address[m] = {read_half, bin_next[m][6:1], 1'b0};
            end
        end
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    logic [3:0][31:0] read_data;

    sram_2p_256x32 mem_p1_even (
        .clk_write     (clk),
        .write_enable  (write_enable[0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .clk_read      (clk),
        .read_enable   (read_enable),
        .read_address  (read_address[0]),
        .read_data     (read_data[0])
    );

    sram_2p_256x32 mem_p1_odd (
        .clk_write     (clk),
        .write_enable  (write_enable[1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .clk_read      (clk),
        .read_enable   (read_enable),
        .read_address  (read_address[1]),
        .read_data     (read_data[1])
    );

    sram_2p_256x32 mem_p2_even (
        .clk_write     (clk),
        .write_enable  (write_enable[2]),
        .write_address (write_address[2]),
        .write_data    (write_data[2]),
        .clk_read      (clk),
        .read_enable   (read_enable),
        .read_address  (read_address[2]),
        .read_data     (read_data[2])
    );

    sram_2p_256x32 mem_p2_odd (
        .clk_write     (clk),
        .write_enable  (write_enable[3]),
        .write_address (write_address[3]),
        .write_data    (write_data[3]),
        .clk_read      (clk),
        .read_enable   (read_enable),
        .read_address  (read_address[3]),
        .read_data     (read_data[3])
    );

    // ------------------------------------------------------------------
    // Occupancy lookup, edge t+4
    // ------------------------------------------------------------------

    assign occ_bank        = head_bank3;
    assign p1_occ_bin_even = window_bin[0];
    assign p1_occ_bin_odd  = window_bin[1];
    assign p2_occ_bin_even = window_bin[2];
    assign p2_occ_bin_odd  = window_bin[3];

    // bit 2m + s is macro m, slot s
    logic [7:0] occupied;

    always_ff @(posedge gclk) begin
        if (stage_valid[3]) begin
            occupied <= {p2_occ, p1_occ};
        end
    end

    // ------------------------------------------------------------------
    // Read data capture, edges t+4 (slot 0) and t+5 (slot 1)
    // ------------------------------------------------------------------

    // DOUT arrives 5.3 ns after the read edge, so it feeds the flops directly
    logic [3:0][31:0] slot_word;

    always_ff @(posedge gclk) begin
        slot_word <= read_data;
    end

    logic [3:0][31:0] slot0_word;
    logic [3:0][31:0] slot1_word;

    always_ff @(posedge gclk) begin
        if (stage_valid[4]) begin
            slot0_word <= slot_word;
        end
        if (stage_valid[5]) begin
            slot1_word <= slot_word;
        end
    end

    // ------------------------------------------------------------------
    // Residuals, edges t+5 (slot 0) and t+6 (slot 1)
    // ------------------------------------------------------------------

    logic [3:0][9:0] residual_col;
    logic [3:0][9:0] residual_row;
    logic [3:0][7:0] residual_time;

    always_ff @(posedge gclk) begin
        for (int m = 0; m < 4; m++) begin
            if (slot_word[m][31:22] >= predict[2*(m/2)]) begin
                residual_col[m] <= slot_word[m][31:22] - predict[2*(m/2)];
            end else begin
                residual_col[m] <= predict[2*(m/2)] - slot_word[m][31:22];
            end
            if (slot_word[m][21:12] >= predict[2*(m/2)+1]) begin
                residual_row[m] <= slot_word[m][21:12] - predict[2*(m/2)+1];
            end else begin
                residual_row[m] <= predict[2*(m/2)+1] - slot_word[m][21:12];
            end
            if (slot_word[m][11:4] >= predict_time) begin
                residual_time[m] <= slot_word[m][11:4] - predict_time;
            end else begin
                residual_time[m] <= predict_time - slot_word[m][11:4];
            end
        end
    end

    // ------------------------------------------------------------------
    // Seed tail, edge t+5
    // ------------------------------------------------------------------

    logic [31:0]     tail_hit0;
    logic [31:0]     tail_hit3;
    logic [3:0]      tail_index0;
    logic [3:0]      tail_index3;
    logic [3:0]      tail_frame;
    logic [3:0][6:0] tail_bin;
    logic [1:0]      tail_low_odd;

    always_ff @(posedge gclk) begin
        if (stage_valid[4]) begin
            tail_hit0    <= head_hit0;
            tail_hit3    <= head_hit3;
            tail_index0  <= head_index0;
            tail_index3  <= head_index3;
            tail_frame   <= head_frame;
            tail_bin     <= window_bin;
            tail_low_odd <= window_low_odd;
        end
    end

    // ------------------------------------------------------------------
    // Fine cuts and distance, edges t+6 (slot 0) and t+7 (slot 1)
    // ------------------------------------------------------------------

    logic [7:0] cut_col;
    logic [7:0] cut_row;
    logic [7:0] cut_time;

    assign cut_col  = fine_dcol[tail_frame[0]];
    assign cut_row  = fine_drow[tail_frame[0]];
    assign cut_time = fine_dtime[tail_frame[0]];

    // a passing residual is below 256, so eight bits give the distance
    logic [3:0]      score_pass;
    logic [3:0][8:0] score_distance;
    logic [3:0]      held_pass;
    logic [3:0][8:0] held_distance;

    always_ff @(posedge gclk) begin
        for (int m = 0; m < 4; m++) begin
            score_pass[m]     <= residual_col[m] <= {2'b00, cut_col}
                                 && residual_row[m] <= {2'b00, cut_row}
                                 && residual_time[m] <= cut_time;
            score_distance[m] <= {1'b0, residual_col[m][7:0]} + {1'b0, residual_row[m][7:0]};
        end
        held_pass     <= score_pass;
        held_distance <= score_distance;
    end

    // ------------------------------------------------------------------
    // Choice, edge t+8
    // ------------------------------------------------------------------

    // candidate c of a plane is macro 2 * plane + c[0], slot c[1]
    logic [1:0]            found;
    logic [1:0][3:0]       select;
    logic [1:0][3:0]       candidate_pass;
    logic [1:0][3:0][8:0]  candidate_distance;
    logic [1:0][3:0][31:0] candidate_word;

    always_comb begin
        for (int plane = 0; plane < 2; plane++) begin
            for (int c = 0; c < 2; c++) begin
                candidate_pass[plane][c]       = held_pass[2*plane+c] && occupied[2*(2*plane+c)];
                candidate_pass[plane][c+2]     = score_pass[2*plane+c] && occupied[2*(2*plane+c)+1];
                candidate_distance[plane][c]   = held_distance[2*plane+c];
                candidate_distance[plane][c+2] = score_distance[2*plane+c];
                candidate_word[plane][c]       = slot0_word[2*plane+c];
                candidate_word[plane][c+2]     = slot1_word[2*plane+c];
            end
        end
    end

    for (genvar plane = 0; plane < 2; plane++) begin : g_choice
        hit_choice u_choice (
            .pass     (candidate_pass[plane]),
            .distance (candidate_distance[plane]),
            .low_odd  (tail_low_odd[plane]),
            .found    (found[plane]),
            .select   (select[plane])
        );
    end

    // one-hot select, so the words and identities are OR-ed
    logic [1:0][31:0] chosen_word;
    logic [1:0][7:0]  chosen_id;

    always_comb begin
        for (int plane = 0; plane < 2; plane++) begin
            chosen_word[plane] = '0;
            chosen_id[plane]   = '0;
            for (int c = 0; c < 4; c++) begin
                if (select[plane][c]) begin
                    chosen_word[plane] = chosen_word[plane] | candidate_word[plane][c];
                    chosen_id[plane]   = chosen_id[plane] | {tail_bin[2*plane+c%2], c[1]};
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Output to the fit unit
    // ------------------------------------------------------------------

    // a seed without a passing word on both inner planes is dropped here
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fit_valid <= 1'b0;
        end else begin
            fit_valid <= stage_valid[7] && (&found);
        end
    end

    always_ff @(posedge gclk) begin
        if (stage_valid[7]) begin
            fit_hit0  <= tail_hit0;
            fit_hit1  <= chosen_word[0];
            fit_hit2  <= chosen_word[1];
            fit_hit3  <= tail_hit3;
            fit_id0   <= tail_index0;
            fit_id3   <= tail_index3;
            fit_id1   <= chosen_id[0];
            fit_id2   <= chosen_id[1];
            fit_frame <= tail_frame;
        end
    end

    assign busy = seed_valid || (|stage_valid) || fit_valid;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Track the read window of each frame-parity half on the free clock.
    // A window opens at the lane's first read of a frame and covers the
    // READ_SPAN edges after it, the last at which that frame can be read.
    logic [1:0]      reading;
    logic [1:0]      writing;
    logic [1:0]      window_open;
    logic [1:0][3:0] window_frame;
    logic [1:0][6:0] window_left;

    always_comb begin
        for (int half = 0; half < 2; half++) begin
            reading[half] = read_enable && (read_half == half[0]);
            writing[half] = 1'b0;
            for (int m = 0; m < 4; m++) begin
                writing[half] = writing[half] || (write_enable[m] && write_address[m][7] == half[0]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open  <= '0;
            window_frame <= '0;
            window_left  <= '0;
        end else begin
            for (int half = 0; half < 2; half++) begin
                if (reading[half] && !(window_open[half] && window_frame[half] == head_frame)) begin
                    window_open[half]  <= 1'b1;
                    window_frame[half] <= head_frame;
                    window_left[half]  <= 7'(READ_SPAN);
                end else if (window_open[half]) begin
                    window_open[half] <= window_left[half] != 7'd1;
                    window_left[half] <= window_left[half] - 7'd1;
                end
            end
        end
    end

    for (genvar half = 0; half < 2; half++) begin : g_window_check
        write_outside_read_window : assert property (
            @(posedge clk)
            !(rst_n && writing[half] && (reading[half] || window_open[half]))
        );
    end

    // the issue slots of one lane are four edges apart
    seed_spacing : assert property (
        @(posedge clk)
        !(rst_n && seed_valid && (|stage_valid[3:1]))
    );

endmodule
