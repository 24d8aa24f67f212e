// ------------------------------------------------------------------
// outer_binner.sv    Outer-plane hit banks and seed pass compare
// ------------------------------------------------------------------

module outer_binner (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // planes 0 and 3, cycle c+1
    input  logic              hit0_valid,
    input  logic [31:0]       hit0_data,
    input  logic              hit3_valid,
    input  logic [31:0]       hit3_data,
    input  logic              frame_end,

    // seed cuts of the open frame
    input  logic [9:0]        seed_dcol,
    input  logic [9:0]        seed_drow,
    input  logic [7:0]        seed_dtime,

    // pass matrix writes, cycle c+3
    output logic              row_valid,
    output logic [3:0]        row_index,
    output logic [15:0]       row_vector,
    output logic              column_valid,
    output logic [3:0]        column_index,
    output logic [15:0]       column_vector,
    output logic              first_pair_pass,

    // read banks
    output logic [15:0][31:0] read_hits0,
    output logic [15:0][31:0] read_hits3,

    // counter events
    output logic              overflow0,
    output logic              overflow3
);

    // side 0 is plane 0, side 1 is plane 3
    logic [1:0]             link_valid;
    logic [1:0][31:0]       link_hit;

    assign link_valid = {hit3_valid, hit0_valid};
    assign link_hit   = {hit3_data, hit0_data};

    // ------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------

    logic [1:0]             stage1_valid;
    logic [1:0][31:0]       stage1_hit;
    logic                   stage1_end;
    logic [1:0]             stage2_valid;
    logic [1:0][31:0]       stage2_hit;
    logic                   stage2_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 2'b00;
            stage1_end   <= 1'b0;
            stage2_valid <= 2'b00;
            stage2_end   <= 1'b0;
        end else begin
            stage1_valid <= link_valid;
            stage1_end   <= frame_end;
            stage2_valid <= stage1_valid;
            stage2_end   <= stage1_end;
        end
    end

    always_ff @(posedge clk) begin
        stage1_hit <= link_hit;
        stage2_hit <= stage1_hit;
    end

    // ------------------------------------------------------------------
    // Seed windows of the incoming hits
    // ------------------------------------------------------------------

    // Each window is registered one edge ahead of its compare, under the
    // cuts of that earlier cycle. The cuts change only at the edge that
    // ends stage2_end, where the held count restarts at zero, so a stale
    // window never meets a held hit. The incoming and same-edge pairs can
    // meet one, so they register their distances instead and compare them
    // with the cuts of their own cycle.
    function automatic logic [9:0] lower(input logic [9:0] centre, input logic [9:0] limit);
        logic [10:0] difference;
        difference = {1'b0, centre} - {1'b0, limit};
        return difference[10] ? 10'd0 : difference[9:0];
    endfunction

    function automatic logic [9:0] upper(input logic [9:0] centre, input logic [9:0] limit,
                                         input logic [9:0] top);
        logic [10:0] total;
        total = {1'b0, centre} + {1'b0, limit};
        return (total > {1'b0, top}) ? top : total[9:0];
    endfunction

    logic [1:0][9:0]        column_low;
    logic [1:0][9:0]        column_high;
    logic [1:0][9:0]        row_low;
    logic [1:0][9:0]        row_high;
    logic [1:0][7:0]        time_low;
    logic [1:0][7:0]        time_high;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            column_low[s]  <= lower(link_hit[s][31:22], seed_dcol);
            column_high[s] <= upper(link_hit[s][31:22], seed_dcol, 10'd1023);
            row_low[s]     <= lower(link_hit[s][21:12], seed_drow);
            row_high[s]    <= upper(link_hit[s][21:12], seed_drow, 10'd1023);
            time_low[s]    <= 8'(lower({2'b00, link_hit[s][11:4]}, {2'b00, seed_dtime}));
            time_high[s]   <= 8'(upper({2'b00, link_hit[s][11:4]}, {2'b00, seed_dtime}, 10'd255));
        end
    end

    // ------------------------------------------------------------------
    // Distances of the incoming and same-edge pairs
    // ------------------------------------------------------------------

    function automatic logic [9:0] distance(input logic [9:0] first, input logic [9:0] second);
        return (first >= second) ? first - second : second - first;
    endfunction

    // side s against the other side's next stage 2 hit, and the two
    // hits entering stage 1 together
    logic [1:0][9:0]        incoming_column;
    logic [1:0][9:0]        incoming_row;
    logic [1:0][7:0]        incoming_time;
    logic [9:0]             same_column;
    logic [9:0]             same_row;
    logic [7:0]             same_time;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            incoming_column[s] <= distance(link_hit[s][31:22], stage1_hit[1-s][31:22]);
            incoming_row[s]    <= distance(link_hit[s][21:12], stage1_hit[1-s][21:12]);
            incoming_time[s]   <= 8'(distance({2'b00, link_hit[s][11:4]}, {2'b00, stage1_hit[1-s][11:4]}));
        end
        same_column <= distance(link_hit[0][31:22], link_hit[1][31:22]);
        same_row    <= distance(link_hit[0][21:12], link_hit[1][21:12]);
        same_time   <= 8'(distance({2'b00, link_hit[0][11:4]}, {2'b00, link_hit[1][11:4]}));
    end

    // ------------------------------------------------------------------
    // Seed compare
    // ------------------------------------------------------------------

    // each side of the window is one three-operand sum and one carry chain
    function automatic logic near(input logic [9:0] a, input logic [9:0] b, input logic [9:0] limit);
        logic [11:0] above;
        logic [11:0] below;
        above = {2'b00, b} + {2'b00, limit} - {2'b00, a};
        below = {2'b00, a} + {2'b00, limit} - {2'b00, b};
        return ~above[11] & ~below[11];
    endfunction

    function automatic logic seed_match(input logic [31:4] first, input logic [31:4] second,
                                        input logic [9:0] dcol, input logic [9:0] drow,
                                        input logic [7:0] dtime);
        logic column_ok;
        logic row_ok;
        logic time_ok;
        column_ok = near(first[31:22], second[31:22], dcol);
        row_ok    = near(first[21:12], second[21:12], drow);
        time_ok   = near({2'b00, first[11:4]}, {2'b00, second[11:4]}, {2'b00, dtime});
        return column_ok & row_ok & time_ok;
    endfunction

    function automatic logic in_window(input logic [31:4] word,
                                       input logic [9:0] column_min, input logic [9:0] column_max,
                                       input logic [9:0] row_min, input logic [9:0] row_max,
                                       input logic [7:0] time_min, input logic [7:0] time_max);
        return (word[31:22] >= column_min) & (word[31:22] <= column_max)
             & (word[21:12] >= row_min) & (word[21:12] <= row_max)
             & (word[11:4] >= time_min) & (word[11:4] <= time_max);
    endfunction

    // ------------------------------------------------------------------
    // Read bank gate
    // ------------------------------------------------------------------

    // Both read banks load only at stage2_end, so they share one gate
    // in place of an enable mux on every bit.
    logic                  read_clk;

    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (stage2_end),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    // ------------------------------------------------------------------
    // Banks and compare of each side
    // ------------------------------------------------------------------

    wire [1:0][4:0]        held_count;
    wire [1:0][4:0]        next_count;
    wire [1:0]             keep;
    wire [1:0][15:0][31:0] held_hits;
    wire [1:0][15:0][31:0] read_hits;
    wire [1:0][15:0]       pass_vector;
    wire [1:0]             overflow;
    logic                  same_pass;
    logic [15:0]           same_vector;

    for (genvar s = 0; s < 2; s++) begin : g_side
        localparam int OTHER = 1 - s;

        logic [4:0]        count;
        logic [4:0]        count_next;
        logic [15:0][31:0] bank;
        logic [15:0][31:0] bank_next;
        logic [15:0][31:0] bank_read;
        logic [15:0]       held_pass;
        logic              incoming_pass;
        logic [15:0]       incoming_vector;
        logic [15:0]       vector_next;
        logic [15:0]       vector;
        logic              dropped;

        // the closing frame's last hit is written before the count restarts
        assign keep[s]    = stage2_valid[s] & ~count[4];
        assign count_next = stage2_end ? 5'd0 : count + 5'(keep[s]);

        always_comb begin
            bank_next = bank;
            if (keep[s]) begin
                bank_next[count[3:0]] = stage2_hit[s];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count   <= 5'd0;
                dropped <= 1'b0;
            end else begin
                count   <= count_next;
                dropped <= stage2_valid[s] & count[4];
            end
        end

        // each entry loads once a frame, behind a gate of its own
        for (genvar k = 0; k < 16; k++) begin : g_entry
            logic entry_load;
            logic entry_clk;

            assign entry_load = keep[s] & (count[3:0] == 4'(k));

            clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (entry_load),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                bank[k] <= stage2_hit[s];
            end
        end

        always_ff @(posedge read_clk) begin
            bank_read <= bank_next;
        end

        // Each hit is compared one stage early, against the other side's
        // bank as it will stand after the next edge. The register that
        // follows keeps the compare out of the pass matrix write path.
        for (genvar k = 0; k < 16; k++) begin : g_held
            assign held_pass[k] = (held_count[OTHER] > 5'(k)) & ~stage2_end
                                & in_window(held_hits[OTHER][k][31:4],
                                            column_low[s], column_high[s],
                                            row_low[s], row_high[s],
                                            time_low[s], time_high[s]);
        end

        assign incoming_pass   = keep[OTHER] & ~stage2_end
                               & (incoming_column[s] <= seed_dcol)
                               & (incoming_row[s] <= seed_drow)
                               & (incoming_time[s] <= seed_dtime);
        assign incoming_vector = 16'(incoming_pass) << held_count[OTHER][3:0];

        if (s == 0) begin : g_same
            assign vector_next = held_pass | incoming_vector | same_vector;
        end else begin : g_held_only
            assign vector_next = held_pass | incoming_vector;
        end

        always_ff @(posedge clk) begin
            vector <= vector_next;
        end

        assign held_count[s]  = count;
        assign next_count[s]  = count_next;
        assign pass_vector[s] = vector;
        assign held_hits[s]   = bank;
        assign read_hits[s]   = bank_read;
        assign overflow[s]    = dropped;
    end

    // The pair that meets in stage 1 right after a marker is still under
    // the closing frame's cuts, so it is masked here and judged again below.
    logic partner_keep;

    assign partner_keep  = stage1_valid[1] & ~next_count[1][4];
    assign same_pass     = partner_keep & ~stage2_end
                         & (same_column <= seed_dcol)
                         & (same_row <= seed_drow)
                         & (same_time <= seed_dtime);
    assign same_vector   = 16'(same_pass) << next_count[1][3:0];

    assign row_valid     = keep[0];
    assign row_index     = held_count[0][3:0];
    assign row_vector    = pass_vector[0];
    assign column_valid  = keep[1];
    assign column_index  = held_count[1][3:0];
    assign column_vector = pass_vector[1];
    assign read_hits0    = read_hits[0];
    assign read_hits3    = read_hits[1];
    assign overflow0     = overflow[0];
    assign overflow3     = overflow[1];

    // ------------------------------------------------------------------
    // First pair of a frame
    // ------------------------------------------------------------------

    // Both hits sampled one edge after the marker hold index 0. Their pass
    // bit is set one edge late, which is harmless because the frame's
    // matrix is not read before its closing marker.
    logic stage2_opening;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_opening  <= 1'b0;
            first_pair_pass <= 1'b0;
        end else begin
            stage2_opening  <= stage2_end & stage1_valid[0] & stage1_valid[1];
            first_pair_pass <= stage2_opening
                             & seed_match(stage2_hit[0][31:4], stage2_hit[1][31:4],
                                          seed_dcol, seed_drow, seed_dtime);
        end
    end

endmodule
