// ------------------------------------------------------------------
// outer_binner.sv    Outer-plane hit banks and seed pass compare
// ------------------------------------------------------------------

module outer_binner (
    input  logic              clk,
    input  logic              rst_n,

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

        always_ff @(posedge clk) begin
            bank <= bank_next;
        end

        always_ff @(posedge clk) begin
            if (stage2_end) begin
                bank_read <= bank_next;
            end
        end

        // Each hit is compared one stage early, against the other side's
        // bank as it will stand after the next edge. The register that
        // follows keeps the compare out of the pass matrix write path.
        for (genvar k = 0; k < 16; k++) begin : g_held
            assign held_pass[k] = (held_count[OTHER] > 5'(k)) & ~stage2_end
                                & seed_match(stage1_hit[s][31:4], held_hits[OTHER][k][31:4],
                                             seed_dcol, seed_drow, seed_dtime);
        end

        assign incoming_pass   = keep[OTHER] & ~stage2_end
                               & seed_match(stage1_hit[s][31:4], stage2_hit[OTHER][31:4],
                                            seed_dcol, seed_drow, seed_dtime);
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
                         & seed_match(stage1_hit[0][31:4], stage1_hit[1][31:4],
                                      seed_dcol, seed_drow, seed_dtime);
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
