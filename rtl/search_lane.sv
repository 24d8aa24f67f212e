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

    output logic            p1_chain_valid,
    output logic            p1_chain_odd,
    output logic [7:0]      p1_chain_address,
    output logic [31:0]     p1_chain_data,
    output logic            p2_chain_valid,
    output logic            p2_chain_odd,
    output logic [7:0]      p2_chain_address,
    output logic [31:0]     p2_chain_data,

    output logic            occ_request,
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
    // A hit is carried as {column, row, flags}, since nothing after the
    // fine cuts uses its time.

    // Reads of one frame run from seed slot 0 (first read at edge
    // 8 + LANE after its marker) to seed slot 31 (last read at edge
    // 133 + LANE), so 125 edges follow the first read.
    localparam int READ_SPAN = 125;

    // ------------------------------------------------------------------
    // Write-bus delay, free-running clock
    // ------------------------------------------------------------------

    // Each lane adds one register to the bus chain, so lane l writes
    // its macros l + 1 edges after the binner's bus register.
    (* keep *) logic [1:0]       chain_valid;
    (* keep *) logic [1:0]       chain_odd;
    (* keep *) logic [1:0][7:0]  chain_address;
    (* keep *) logic [1:0][31:0] chain_data;

    // Keep is set on the processes as well, because the attribute on the
    // nets alone does not stop the flops of two lanes from being merged.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_valid <= '0;
        end else begin
            chain_valid <= {p2_wr_valid, p1_wr_valid};
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        chain_odd     <= {p2_wr_odd, p1_wr_odd};
        chain_address <= {p2_wr_address, p1_wr_address};
        chain_data    <= {p2_wr_data, p1_wr_data};
    end

    assign p1_chain_valid   = chain_valid[0];
    assign p1_chain_odd     = chain_odd[0];
    assign p1_chain_address = chain_address[0];
    assign p1_chain_data    = chain_data[0];
    assign p2_chain_valid   = chain_valid[1];
    assign p2_chain_odd     = chain_odd[1];
    assign p2_chain_address = chain_address[1];
    assign p2_chain_data    = chain_data[1];

    logic [3:0]       write_enable;
    logic [3:0][7:0]  write_address;
    logic [3:0][31:0] write_data;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            write_enable[m]  = chain_valid[m/2] && (chain_odd[m/2] == m[0]);
            write_address[m] = chain_address[m/2];
            write_data[m]    = chain_data[m/2];
        end
    end

    // ------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------

    // stage_valid[k] is high in cycle t + k for a seed presented in cycle t
    logic [6:1] stage_valid;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[5:1], seed_valid};
        end
    end

    // ------------------------------------------------------------------
    // Seed capture and spans, edge t+1
    // ------------------------------------------------------------------

    // span = c3 - c0 + 1024, never zero or negative
    logic [1:0][10:0] span_next;
    logic [8:0]       time_sum;

    assign span_next[0] = {1'b0, seed_hit3[31:22]} + {1'b0, ~seed_hit0[31:22]} + 11'd1;
    assign span_next[1] = {1'b0, seed_hit3[21:12]} + {1'b0, ~seed_hit0[21:12]} + 11'd1;
    assign time_sum     = {1'b0, seed_hit0[11:4]} + {1'b0, seed_hit3[11:4]};

    logic [23:0]      head_hit0;
    logic [23:0]      head_hit3;
    logic [3:0]       head_index0;
    logic [3:0]       head_index3;
    logic [3:0]       head_frame;
    logic [1:0]       head_bank3;
    logic [1:0][10:0] head_span;
    logic [7:0]       head_time;

    always_ff @(posedge gclk) begin
        if (seed_valid) begin
            head_hit0   <= {seed_hit0[31:12], seed_hit0[3:0]};
            head_hit3   <= {seed_hit3[31:12], seed_hit3[3:0]};
            head_index0 <= seed_index0;
            head_index3 <= seed_index3;
            head_frame  <= seed_frame;
            head_bank3  <= seed_bank3;
            head_span   <= span_next;
            head_time   <= time_sum[8:1];
        end
    end

    // ------------------------------------------------------------------
    // Thirds, edge t+2
    // ------------------------------------------------------------------

    // pc1 = c0 + floor(span / 3) - 341 and pc2 = c3 - floor(span / 3) + 341
    // are the two predictions of one view, so one division serves both
    logic [1:0][9:0] third_next;

    for (genvar view = 0; view < 2; view++) begin : g_divide
        divide_by_three u_divide (
            .value    (head_span[view]),
            .quotient (third_next[view])
        );
    end

    logic [1:0][9:0] third;

    always_ff @(posedge gclk) begin
        if (stage_valid[1]) begin
            third <= third_next;
        end
    end

    // ------------------------------------------------------------------
    // Prediction and slot 0 read, edge t+3
    // ------------------------------------------------------------------

    logic [3:0][9:0] predict_next;

    assign predict_next[0] = head_hit0[23:14] + third[0] + 10'd683;
    assign predict_next[1] = head_hit0[13:4]  + third[1] + 10'd683;
    assign predict_next[2] = head_hit3[23:14] + ~third[0] + 10'd342;
    assign predict_next[3] = head_hit3[13:4]  + ~third[1] + 10'd342;

    logic [3:0][9:0] predict;
    logic [7:0]      predict_time;
    logic [7:0]      cut_col;
    logic [7:0]      cut_row;
    logic [7:0]      cut_time;

    // A lane set changes only at edge 4 of a marker of its parity, two
    // frames apart, so the seed's cuts can be taken here for its stay.
    always_ff @(posedge gclk) begin
        if (stage_valid[2]) begin
            predict        <= predict_next;
            predict_time   <= head_time;
            cut_col        <= fine_dcol[head_frame[0]];
            cut_row        <= fine_drow[head_frame[0]];
            cut_time       <= fine_dtime[head_frame[0]];
        end
    end

    // The window is registered beside the prediction, so the slot 1
    // address and the occupancy request start from flops.
    logic [3:0][6:0] first_bin;
    logic [1:0]      first_low_odd;

    for (genvar plane = 0; plane < 2; plane++) begin : g_window
        window_select u_first (
            .column   (predict_next[2*plane]),
            .bin_even (first_bin[2*plane]),
            .bin_odd  (first_bin[2*plane+1]),
            .low_odd  (first_low_odd[plane])
        );
    end

    logic [3:0][6:0] window_bin;
    logic [1:0]      window_low_odd;

    always_ff @(posedge gclk) begin
        if (stage_valid[2]) begin
            window_bin     <= first_bin;
            window_low_odd <= first_low_odd;
        end
    end

    // The slot 0 read skips the window select. The lower bin of the window
    // is (pc - 4) / 8 and the upper one (pc + 4) / 8, so each macro's pair
    // index comes from a sum of its own, clamped where it wraps at the
    // plane's edges.
    logic [1:0][9:0] below_next;
    logic [1:0][9:0] above_next;
    logic [3:0][5:0] first_pair;

    assign below_next[0] = head_hit0[23:14] + third[0] + 10'd679;
    assign above_next[0] = head_hit0[23:14] + third[0] + 10'd687;
    assign below_next[1] = head_hit3[23:14] + ~third[0] + 10'd338;
    assign above_next[1] = head_hit3[23:14] + ~third[0] + 10'd346;

    for (genvar plane = 0; plane < 2; plane++) begin : g_pair
        assign first_pair[2*plane]   = (above_next[plane][9:2] == 8'd0) ? 6'd63 : above_next[plane][9:4];
        assign first_pair[2*plane+1] = (&below_next[plane][9:2]) ? 6'd0 : below_next[plane][9:4];
    end

    // slot 1 is read at edge t+4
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
                read_address[m] = {read_half, first_pair[m], 1'b0};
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
    // Occupancy lookup, edges t+4 and t+5
    // ------------------------------------------------------------------

    assign occ_request     = stage_valid[3];
    assign occ_bank        = head_bank3;
    assign p1_occ_bin_even = window_bin[0];
    assign p1_occ_bin_odd  = window_bin[1];
    assign p2_occ_bin_even = window_bin[2];
    assign p2_occ_bin_odd  = window_bin[3];

    // The inner binners register the request at edge t+4 and the answer
    // at edge t+5, so the wire each way and the bank select each get a
    // cycle. The answer therefore joins at the choice, not at the cuts.
    // Bit 2m + s is macro m, slot s.
    logic [7:0] occupied;

    assign occupied = {p2_occ, p1_occ};

    // ------------------------------------------------------------------
    // Read data capture, edges t+4 (slot 0) and t+5 (slot 1)
    // ------------------------------------------------------------------

    // DOUT arrives 5.3 ns after the read edge, so it feeds the flops directly
    logic [3:0][31:0] slot_word;

    always_ff @(posedge gclk) begin
        slot_word <= read_data;
    end

    // ------------------------------------------------------------------
    // Fine cuts and distance, edges t+5 (slot 0) and t+6 (slot 1)
    // ------------------------------------------------------------------

    // One subtract per field. The magnitude is kept in ones' complement
    // with its sign, and the sign is added back in the compare and in
    // the distance sum. A passing residual is below 256, so the distance
    // takes its sign from bit 8, which settles before the top bits.
    logic [3:0][10:0] delta_col;
    logic [3:0][10:0] delta_row;
    logic [3:0][8:0]  delta_time;
    logic [3:0][9:0]  size_col;
    logic [3:0][9:0]  size_row;
    logic [3:0][7:0]  size_time;
    logic [3:0]       pass_next;
    logic [3:0][8:0]  distance_next;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            delta_col[m]     = {1'b0, slot_word[m][31:22]} - {1'b0, predict[2*(m/2)]};
            delta_row[m]     = {1'b0, slot_word[m][21:12]} - {1'b0, predict[2*(m/2)+1]};
            delta_time[m]    = {1'b0, slot_word[m][11:4]} - {1'b0, predict_time};
            size_col[m]      = delta_col[m][9:0] ^ {10{delta_col[m][10]}};
            size_row[m]      = delta_row[m][9:0] ^ {10{delta_row[m][10]}};
            size_time[m]     = delta_time[m][7:0] ^ {8{delta_time[m][8]}};
            pass_next[m]     = {size_col[m], delta_col[m][10]} <= {2'b00, cut_col, 1'b0}
                               && {size_row[m], delta_row[m][10]} <= {2'b00, cut_row, 1'b0}
                               && {size_time[m], delta_time[m][8]} <= {cut_time, 1'b0};
            distance_next[m] = {1'b0, delta_col[m][7:0] ^ {8{delta_col[m][8]}}}
                               + {1'b0, delta_row[m][7:0] ^ {8{delta_row[m][8]}}}
                               + {8'd0, delta_col[m][8]} + {8'd0, delta_row[m][8]};
        end
    end

    logic [3:0]       score_pass;
    logic [3:0][8:0]  score_distance;
    logic [3:0][23:0] score_hit;

    always_ff @(posedge gclk) begin
        score_pass     <= pass_next;
        score_distance <= distance_next;
        for (int m = 0; m < 4; m++) begin
            score_hit[m] <= {slot_word[m][31:12], slot_word[m][3:0]};
        end
    end

    // ------------------------------------------------------------------
    // Choice, edges t+6 (slot 0) and t+7 (slot 1)
    // ------------------------------------------------------------------

    // Each plane keeps its best word so far. Slot 0 meets an empty
    // entry, and slot 1 meets the winner of slot 0.
    logic                  choose_slot;
    logic [1:0]            best_valid;
    logic [1:0][8:0]       best_distance;
    logic [1:0][23:0]      best_hit;
    logic [1:0][7:0]       best_id;

    assign choose_slot = stage_valid[6];

    logic [1:0]            found;
    logic [1:0][2:0]       select;
    logic [1:0][2:0]       candidate_pass;
    logic [1:0][2:0][10:0] candidate_key;
    logic [1:0][2:0][23:0] candidate_hit;
    logic [1:0][2:0][7:0]  candidate_id;
    logic [1:0][2:0][8:0]  candidate_distance;

    always_comb begin
        for (int plane = 0; plane < 2; plane++) begin
            for (int c = 0; c < 2; c++) begin
                candidate_pass[plane][c]     = score_pass[2*plane+c] && occupied[2*(2*plane+c) + int'(choose_slot)];
                candidate_distance[plane][c] = score_distance[2*plane+c];
                candidate_hit[plane][c]      = score_hit[2*plane+c];
                candidate_id[plane][c]       = {window_bin[2*plane+c], choose_slot};
                candidate_key[plane][c]      = {score_distance[2*plane+c],
                                                window_low_odd[plane] ^ c[0],
                                                choose_slot};
            end
            candidate_pass[plane][2]     = best_valid[plane] && choose_slot;
            candidate_distance[plane][2] = best_distance[plane];
            candidate_hit[plane][2]      = best_hit[plane];
            candidate_id[plane][2]       = best_id[plane];
            candidate_key[plane][2]      = {best_distance[plane],
                                            window_low_odd[plane] ^ best_id[plane][1],
                                            1'b0};
        end
    end

    for (genvar plane = 0; plane < 2; plane++) begin : g_choice
        hit_choice u_choice (
            .pass   (candidate_pass[plane]),
            .key    (candidate_key[plane]),
            .found  (found[plane]),
            .select (select[plane])
        );
    end

    // one-hot select, so the fields are OR-ed
    logic [1:0][8:0]  chosen_distance;
    logic [1:0][23:0] chosen_hit;
    logic [1:0][7:0]  chosen_id;

    always_comb begin
        for (int plane = 0; plane < 2; plane++) begin
            chosen_distance[plane] = '0;
            chosen_hit[plane]      = '0;
            chosen_id[plane]       = '0;
            for (int c = 0; c < 3; c++) begin
                chosen_distance[plane] = chosen_distance[plane] | ({9{select[plane][c]}} & candidate_distance[plane][c]);
                chosen_hit[plane]      = chosen_hit[plane] | ({24{select[plane][c]}} & candidate_hit[plane][c]);
                chosen_id[plane]       = chosen_id[plane] | ({8{select[plane][c]}} & candidate_id[plane][c]);
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (stage_valid[5] || stage_valid[6]) begin
            best_valid    <= found;
            best_distance <= chosen_distance;
            best_hit      <= chosen_hit;
            best_id       <= chosen_id;
        end
    end

    // ------------------------------------------------------------------
    // Output to the fit unit
    // ------------------------------------------------------------------

    // the outer hits move here at edge t+5, before the next seed's
    // capture overwrites them
    logic [23:0] tail_hit0;
    logic [23:0] tail_hit3;

    always_ff @(posedge gclk) begin
        if (stage_valid[4]) begin
            tail_hit0 <= head_hit0;
            tail_hit3 <= head_hit3;
            fit_id0   <= head_index0;
            fit_id3   <= head_index3;
            fit_frame <= head_frame;
        end
    end

    // a seed without a passing word on both inner planes is dropped here
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fit_valid <= 1'b0;
        end else begin
            fit_valid <= stage_valid[6] && (&found);
        end
    end

    assign fit_hit0 = {tail_hit0[23:4], 8'h00, tail_hit0[3:0]};
    assign fit_hit1 = {best_hit[0][23:4], 8'h00, best_hit[0][3:0]};
    assign fit_hit2 = {best_hit[1][23:4], 8'h00, best_hit[1][3:0]};
    assign fit_hit3 = {tail_hit3[23:4], 8'h00, tail_hit3[3:0]};
    assign fit_id1  = best_id[0];
    assign fit_id2  = best_id[1];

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
