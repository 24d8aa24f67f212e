// ------------------------------------------------------------------
// fit_unit.sv    Four-plane line fit and chi-square, 12 stages
// ------------------------------------------------------------------

module fit_unit (
    input  logic             clk,
    input  logic             gclk,
    input  logic             rst_n,
    input  logic             fit_valid,
    input  logic [3:0][31:0] fit_hits,
    input  logic [3:0]       fit_id0,
    input  logic [3:0]       fit_id3,
    input  logic [7:0]       fit_id1,
    input  logic [7:0]       fit_id2,
    input  logic [3:0]       fit_frame,
    input  logic [1:0][11:0] chi_cut,
    output logic             cand_valid,
    output logic [63:0]      cand_track,
    output logic [3:0]       cand_id0,
    output logic [3:0]       cand_id3,
    output logic [7:0]       cand_id1,
    output logic [7:0]       cand_id2,
    output logic [11:0]      cand_chi,
    output logic             busy,
    output logic             candidate,
    output logic             chi_rejected
);

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------
    // The slope adds 4114 = 10 + 4 * 1026 before the shift by two, so the
    // quotient stays positive and carries the +1 that the reciprocal
    // 13107 / 65536 needs to divide exactly by 5. The final add of
    // 819 << 16 removes the offset of 205 in ten-bit two's complement.
    localparam logic [13:0] SLOPE_OFFSET   = 14'd4114;
    localparam logic [25:0] SLOPE_UNOFFSET = 26'(819) << 16;
    localparam logic [19:0] CHI_LIMIT      = 20'd81920;
    localparam logic [11:0] CHI_MAX        = 12'hfff;

    // ------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------
    // The valid bits run on the free clock with a reset, so the last one
    // clears after the clock gate has closed. Data runs on gclk.
    logic [11:1] stage_valid;
    logic        chi_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= '0;
            cand_valid   <= 1'b0;
            chi_rejected <= 1'b0;
        end else begin
            stage_valid  <= {stage_valid[10:1], fit_valid};
            cand_valid   <= stage_valid[11] & chi_pass;
            chi_rejected <= stage_valid[11] & ~chi_pass;
        end
    end

    assign busy      = fit_valid | (|stage_valid);
    assign candidate = cand_valid;

    // ------------------------------------------------------------------
    // Seed tag
    // ------------------------------------------------------------------
    // {frame, id0, id3, id1, id2, flags}
    logic [31:0]       tag_in;
    logic [11:1][31:0] tag;
    logic [3:0]        flags_in;

    assign flags_in = fit_hits[0][3:0] | fit_hits[1][3:0] | fit_hits[2][3:0] | fit_hits[3][3:0];
    assign tag_in   = {fit_frame, fit_id0, fit_id3, fit_id1, fit_id2, flags_in};

    always_ff @(posedge gclk) begin
        tag <= {tag[10:1], tag_in};
    end

    // ------------------------------------------------------------------
    // Stage 1, pair sums and differences
    // ------------------------------------------------------------------
    // View 0 is the column, view 1 the row.
    logic [1:0][3:0][9:0]  position;
    logic [1:0][10:0]      outer_sum;
    logic [1:0][10:0]      inner_sum;
    logic [1:0][10:0]      outer_diff;
    logic [1:0][10:0]      inner_diff;

    always_comb begin
        for (int plane = 0; plane < 4; plane++) begin
            position[0][plane] = fit_hits[plane][31:22];
            position[1][plane] = fit_hits[plane][21:12];
        end
    end

    always_ff @(posedge gclk) begin
        for (int view = 0; view < 2; view++) begin
            outer_sum[view]  <= 11'(position[view][0]) + 11'(position[view][3]);
            inner_sum[view]  <= 11'(position[view][1]) + 11'(position[view][2]);
            outer_diff[view] <= 11'(position[view][3]) - 11'(position[view][0]);
            inner_diff[view] <= 11'(position[view][2]) - 11'(position[view][1]);
        end
    end

    // ------------------------------------------------------------------
    // Stage 2, intercept, slope sum and residuals
    // ------------------------------------------------------------------
    logic [1:0][11:0] intercept2;
    logic [1:0][12:0] slope_sum;
    logic [1:0][11:0] quad;
    logic [1:0][12:0] cubic;
    logic [1:0][12:0] outer_wide;
    logic [1:0][12:0] inner_wide;

    always_comb begin
        for (int view = 0; view < 2; view++) begin
            outer_wide[view] = {{2{outer_diff[view][10]}}, outer_diff[view]};
            inner_wide[view] = {{2{inner_diff[view][10]}}, inner_diff[view]};
        end
    end

    always_ff @(posedge gclk) begin
        for (int view = 0; view < 2; view++) begin
            intercept2[view] <= 12'(outer_sum[view]) + 12'(inner_sum[view]);
            slope_sum[view]  <= outer_wide[view] + (outer_wide[view] << 1) + inner_wide[view];
            quad[view]       <= 12'(outer_sum[view]) - 12'(inner_sum[view]);
            cubic[view]      <= outer_wide[view] - inner_wide[view] - (inner_wide[view] << 1);
        end
    end

    // ------------------------------------------------------------------
    // Stage 3, magnitudes and slope index
    // ------------------------------------------------------------------
    logic [1:0][10:0] quad_abs;
    logic [1:0][11:0] cubic_abs;
    logic [1:0][11:0] intercept3;
    logic [1:0][6:0]  quad_mag;
    logic [1:0][8:0]  cubic_mag;
    logic [1:0]       quad_over;
    logic [1:0]       cubic_over;
    logic [1:0][11:0] slope_index;

    always_comb begin
        for (int view = 0; view < 2; view++) begin
            quad_abs[view]  = quad[view][11]  ? 11'(-quad[view])  : quad[view][10:0];
            cubic_abs[view] = cubic[view][12] ? 12'(-cubic[view]) : cubic[view][11:0];
        end
    end

    always_ff @(posedge gclk) begin
        intercept3 <= intercept2;
        for (int view = 0; view < 2; view++) begin
            quad_mag[view]    <= quad_abs[view][6:0];
            quad_over[view]   <= |quad_abs[view][10:7];
            cubic_mag[view]   <= cubic_abs[view][8:0];
            cubic_over[view]  <= |cubic_abs[view][11:9];
            slope_index[view] <= 12'(({slope_sum[view][12], slope_sum[view]} + SLOPE_OFFSET) >> 2);
        end
    end

    // ------------------------------------------------------------------
    // Stage 4, partial squares and slope times 3
    // ------------------------------------------------------------------
    // Each square is split into high and low digits so that no stage holds
    // more than a 4 by 5 product.
    logic [1:0][11:0] intercept4;
    logic [1:0][7:0]  quad_high_square;
    logic [1:0][6:0]  quad_cross;
    logic [1:0][5:0]  quad_low_square;
    logic [1:0][7:0]  cubic_high_square;
    logic [1:0][8:0]  cubic_cross;
    logic [1:0][9:0]  cubic_low_square;
    logic             over4;
    logic [1:0][12:0] slope_times3;

    always_ff @(posedge gclk) begin
        intercept4 <= intercept3;
        over4      <= (|quad_over) | (|cubic_over);
        for (int view = 0; view < 2; view++) begin
            quad_high_square[view]  <= 8'(quad_mag[view][6:3]) * 8'(quad_mag[view][6:3]);
            quad_cross[view]        <= 7'(quad_mag[view][6:3]) * 7'(quad_mag[view][2:0]);
            quad_low_square[view]   <= 6'(quad_mag[view][2:0]) * 6'(quad_mag[view][2:0]);
            cubic_high_square[view] <= 8'(cubic_mag[view][8:5]) * 8'(cubic_mag[view][8:5]);
            cubic_cross[view]       <= 9'(cubic_mag[view][8:5]) * 9'(cubic_mag[view][4:0]);
            cubic_low_square[view]  <= 10'(cubic_mag[view][4:0]) * 10'(cubic_mag[view][4:0]);
            slope_times3[view]      <= 13'(slope_index[view]) + 13'({slope_index[view], 1'b0});
        end
    end

    // ------------------------------------------------------------------
    // Stage 5, squares and slope times 51
    // ------------------------------------------------------------------
    logic [1:0][11:0] intercept5;
    logic [1:0][13:0] quad_square;
    logic [1:0][17:0] cubic_square;
    logic             over5;
    logic [1:0][16:0] slope_times51;

    always_ff @(posedge gclk) begin
        intercept5 <= intercept4;
        over5      <= over4;
        for (int view = 0; view < 2; view++) begin
            quad_square[view]   <= {quad_high_square[view], quad_low_square[view]} + (14'(quad_cross[view]) << 4);
            cubic_square[view]  <= {cubic_high_square[view], cubic_low_square[view]} + (18'(cubic_cross[view]) << 6);
            slope_times51[view] <= 17'(slope_times3[view]) + (17'(slope_times3[view]) << 4);
        end
    end

    // ------------------------------------------------------------------
    // Stage 6, view totals and rounded slope
    // ------------------------------------------------------------------
    logic [1:0][11:0] intercept6;
    logic [14:0]      quad_total;
    logic [18:0]      cubic_total;
    logic             over6;
    logic [1:0][25:0] slope_product;
    logic [1:0][9:0]  slope6;

    always_comb begin
        for (int view = 0; view < 2; view++) begin
            slope_product[view] = 26'(slope_times51[view]) + (26'(slope_times51[view]) << 8) + SLOPE_UNOFFSET;
        end
    end

    always_ff @(posedge gclk) begin
        intercept6  <= intercept5;
        quad_total  <= 15'(quad_square[0]) + 15'(quad_square[1]);
        cubic_total <= 19'(cubic_square[0]) + 19'(cubic_square[1]);
        over6       <= over5;
        for (int view = 0; view < 2; view++) begin
            slope6[view] <= slope_product[view][25:16];
        end
    end

    // ------------------------------------------------------------------
    // Stage 7, chi-square numerator
    // ------------------------------------------------------------------
    logic [1:0][11:0] intercept7;
    logic [1:0][9:0]  slope7;
    logic [19:0]      numerator;
    logic             over7;

    always_ff @(posedge gclk) begin
        intercept7 <= intercept6;
        slope7     <= slope6;
        numerator  <= (20'(quad_total) << 2) + 20'(quad_total) + 20'(cubic_total);
        over7      <= over6;
    end

    // ------------------------------------------------------------------
    // Stages 8 to 10, divide by 20 and saturate
    // ------------------------------------------------------------------
    // Below the limit, numerator[16:2] + 1 stays under 65536, where
    // (value + 1) * 13107 >> 16 equals value / 5 rounded down.
    logic [1:0][11:0] intercept8;
    logic [1:0][9:0]  slope8;
    logic [16:0]      chi_times3;
    logic             over8;
    logic [1:0][11:0] intercept9;
    logic [1:0][9:0]  slope9;
    logic [20:0]      chi_times51;
    logic             over9;
    logic [27:0]      chi_product;
    logic [1:0][11:0] intercept10;
    logic [1:0][9:0]  slope10;
    logic [11:0]      chi10;

    assign chi_product = 28'(chi_times51) + (28'(chi_times51) << 8);

    always_ff @(posedge gclk) begin
        intercept8  <= intercept7;
        slope8      <= slope7;
        chi_times3  <= 17'(numerator[16:2]) + 17'({numerator[16:2], 1'b0}) + 17'd3;
        over8       <= over7 | (numerator >= CHI_LIMIT);
        intercept9  <= intercept8;
        slope9      <= slope8;
        chi_times51 <= 21'(chi_times3) + (21'(chi_times3) << 4);
        over9       <= over8;
        intercept10 <= intercept9;
        slope10     <= slope9;
        chi10       <= over9 ? CHI_MAX : chi_product[27:16];
    end

    // ------------------------------------------------------------------
    // Stage 11, chi-square cut
    // ------------------------------------------------------------------
    logic [1:0][11:0] intercept11;
    logic [1:0][9:0]  slope11;
    logic [11:0]      chi11;

    always_ff @(posedge gclk) begin
        intercept11 <= intercept10;
        slope11     <= slope10;
        chi11       <= chi10;
        chi_pass    <= (chi10 <= chi_cut[tag[10][28]]);
    end

    // ------------------------------------------------------------------
    // Stage 12, candidate register
    // ------------------------------------------------------------------
    always_ff @(posedge gclk) begin
        cand_track <= {tag[11][31:28], intercept11[0], slope11[0], intercept11[1], slope11[1], chi11, tag[11][3:0]};
        cand_id0   <= tag[11][27:24];
        cand_id3   <= tag[11][23:20];
        cand_id1   <= tag[11][19:12];
        cand_id2   <= tag[11][11:4];
    end

    assign cand_chi = cand_track[15:4];

endmodule
