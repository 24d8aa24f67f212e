// ------------------------------------------------------------------
// fit_unit.sv    Four-plane line fit and chi-square, 8 stages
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
    // The slope dividend carries an offset of 512 * 20 + 10, so it stays
    // positive and the quotient is the slope with bit 9 inverted.
    localparam logic [13:0] SLOPE_OFFSET = 14'd10250;
    localparam logic [18:0] CHI_LIMIT    = 19'd81920;
    localparam logic [11:0] CHI_MAX      = 12'hfff;

    // ------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------
    // A seed arrives at most once every four cycles. The column view
    // passes each stage one cycle ahead of the row view, and the divider
    // takes the column slope, the row slope and the chi-square in three
    // different cycles of the four.
    logic [7:1] stage_valid;
    logic       chi_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= '0;
            cand_valid   <= 1'b0;
            chi_rejected <= 1'b0;
        end else begin
            stage_valid  <= {stage_valid[6:1], fit_valid};
            cand_valid   <= stage_valid[7] & chi_pass;
            chi_rejected <= stage_valid[7] & ~chi_pass;
        end
    end

    assign busy      = fit_valid | (|stage_valid);
    assign candidate = cand_valid;

    seed_spacing : assert property (
        @(posedge clk)
        !(rst_n && fit_valid && (|stage_valid[3:1]))
    );

    // ------------------------------------------------------------------
    // Seed tag
    // ------------------------------------------------------------------
    logic [3:0] flags_in;
    logic [3:0] tag_frame;
    logic [3:0] tag_flags;
    logic [3:0] tag_id0;
    logic [3:0] tag_id3;
    logic [7:0] tag_id1;
    logic [7:0] tag_id2;

    assign flags_in = fit_hits[0][3:0] | fit_hits[1][3:0] | fit_hits[2][3:0] | fit_hits[3][3:0];

    always_ff @(posedge gclk) begin
        if (fit_valid) begin
            tag_frame <= fit_frame;
            tag_flags <= flags_in;
            tag_id0   <= fit_id0;
            tag_id3   <= fit_id3;
            tag_id1   <= fit_id1;
            tag_id2   <= fit_id2;
        end
    end

    // ------------------------------------------------------------------
    // Stage 1, pair sums and differences
    // ------------------------------------------------------------------
    // The columns are taken from the inputs and the rows one cycle later
    // from the held copy.
    logic [3:0][9:0]  row_held;
    logic [3:0][9:0]  position;
    logic [10:0]      outer_sum;
    logic [10:0]      inner_sum;
    logic [10:0]      outer_diff;
    logic [10:0]      inner_diff;

    always_comb begin
        for (int plane = 0; plane < 4; plane++) begin
            position[plane] = stage_valid[1] ? row_held[plane] : fit_hits[plane][31:22];
        end
    end

    always_ff @(posedge gclk) begin
        for (int plane = 0; plane < 4; plane++) begin
            row_held[plane] <= fit_hits[plane][21:12];
        end
        outer_sum  <= 11'(position[0]) + 11'(position[3]);
        inner_sum  <= 11'(position[1]) + 11'(position[2]);
        outer_diff <= 11'(position[3]) - 11'(position[0]);
        inner_diff <= 11'(position[2]) - 11'(position[1]);
    end

    // ------------------------------------------------------------------
    // Stage 2, intercept, residuals and slope dividend
    // ------------------------------------------------------------------
    logic [13:0] outer_wide;
    logic [13:0] inner_wide;
    logic [11:0] intercept;
    logic [13:0] slope_shifted;
    logic [11:0] quad;
    logic [12:0] cubic;
    logic [11:0] slope_dividend;
    logic [11:0] intercept_column;
    logic [11:0] intercept_row;

    assign outer_wide    = {{3{outer_diff[10]}}, outer_diff};
    assign inner_wide    = {{3{inner_diff[10]}}, inner_diff};
    assign intercept     = 12'(outer_sum) + 12'(inner_sum);
    assign slope_shifted = outer_wide + {outer_wide[12:0], 1'b0} + inner_wide + SLOPE_OFFSET;

    always_ff @(posedge gclk) begin
        quad           <= 12'(outer_sum) - 12'(inner_sum);
        cubic          <= 13'(outer_wide - inner_wide - {inner_wide[12:0], 1'b0});
        slope_dividend <= slope_shifted[13:2];
        if (stage_valid[1]) begin
            intercept_column <= intercept;
        end
        if (stage_valid[2]) begin
            intercept_row <= intercept;
        end
    end

    // ------------------------------------------------------------------
    // Stage 3, magnitudes
    // ------------------------------------------------------------------
    // A residual beyond 127 (quad) or 511 (cubic) saturates the
    // chi-square, so only the low bits of the magnitudes go on.
    logic [10:0] quad_abs;
    logic [11:0] cubic_abs;
    logic [6:0]  quad_magnitude;
    logic [8:0]  cubic_magnitude;
    logic        magnitude_over;
    logic [11:0] slope_late;

    assign quad_abs  = quad[11] ? 11'(-quad) : quad[10:0];
    assign cubic_abs = cubic[12] ? 12'(-cubic) : cubic[11:0];

    always_ff @(posedge gclk) begin
        quad_magnitude  <= quad_abs[6:0];
        cubic_magnitude <= cubic_abs[8:0];
        magnitude_over  <= (|quad_abs[10:7]) | (|cubic_abs[11:9]);
        slope_late      <= slope_dividend;
    end

    // ------------------------------------------------------------------
    // Stage 4, squares
    // ------------------------------------------------------------------
    logic [13:0] quad_square;
    logic [17:0] cubic_square;
    logic        square_over;

    always_ff @(posedge gclk) begin
        quad_square  <= 14'(quad_magnitude) * 14'(quad_magnitude);
        cubic_square <= 18'(cubic_magnitude) * 18'(cubic_magnitude);
        square_over  <= magnitude_over;
    end

    // ------------------------------------------------------------------
    // Stage 5, chi-square numerator
    // ------------------------------------------------------------------
    // The column view starts the sum and the row view adds to it.
    logic [18:0] numerator_base;
    logic [18:0] numerator_next;
    logic [16:0] numerator;
    logic        numerator_over;

    assign numerator_base = stage_valid[5] ? 19'(numerator) : 19'd0;
    assign numerator_next = numerator_base + 19'(quad_square) + 19'({quad_square, 2'b00}) + 19'(cubic_square);

    always_ff @(posedge gclk) begin
        numerator      <= numerator_next[16:0];
        numerator_over <= (stage_valid[5] & numerator_over) | square_over | (numerator_next >= CHI_LIMIT);
    end

    // ------------------------------------------------------------------
    // Stage 6, chi-square cut
    // ------------------------------------------------------------------
    // The cut is applied to the numerator, floor(n / 20) <= cut being
    // floor(n / 4) <= 5 cut + 4, so that it does not wait for the divider.
    // The limit is formed with the candidate register's first fields.
    logic [11:0] cut;
    logic [14:0] cut_limit;
    logic        cut_open;
    logic        chi_over;

    assign cut = chi_cut[tag_frame[0]];

    always_ff @(posedge gclk) begin
        if (stage_valid[4]) begin
            cut_limit <= 15'(cut) + 15'({cut, 2'b00}) + 15'd4;
            cut_open  <= &cut;
        end
    end

    always_ff @(posedge gclk) begin
        chi_over <= numerator_over;
        chi_pass <= numerator_over ? cut_open : (numerator[16:2] <= cut_limit);
    end

    // ------------------------------------------------------------------
    // Divider by 20, two stages of six quotient bits
    // ------------------------------------------------------------------
    // Both dividends are already divided by 4. Every quotient fits in
    // twelve bits, so the top three dividend bits start the remainder.
    logic [14:0] dividend;
    logic [2:0]  remainder_high;
    logic [3:0]  partial_high;
    logic [5:0]  quotient_high_next;
    logic [5:0]  quotient_high;
    logic [2:0]  remainder_middle;
    logic [5:0]  dividend_low;
    logic [2:0]  remainder_low;
    logic [3:0]  partial_low;
    logic [11:0] quotient;

    assign dividend = stage_valid[6] ? numerator[16:2] : {3'b000, slope_late};

    always_comb begin
        remainder_high = dividend[14:12];
        for (int step = 5; step >= 0; step--) begin
            partial_high             = {remainder_high, dividend[step + 6]};
            quotient_high_next[step] = partial_high >= 4'd5;
            remainder_high           = quotient_high_next[step] ? 3'(partial_high - 4'd5) : partial_high[2:0];
        end
    end

    always_ff @(posedge gclk) begin
        quotient_high    <= quotient_high_next;
        remainder_middle <= remainder_high;
        dividend_low     <= dividend[5:0];
    end

    always_comb begin
        remainder_low  = remainder_middle;
        quotient[11:6] = quotient_high;
        for (int step = 5; step >= 0; step--) begin
            partial_low    = {remainder_low, dividend_low[step]};
            quotient[step] = partial_low >= 4'd5;
            remainder_low  = quotient[step] ? 3'(partial_low - 4'd5) : partial_low[2:0];
        end
    end

    // ------------------------------------------------------------------
    // Candidate register
    // ------------------------------------------------------------------
    // Each field loads once per seed, no earlier than three edges before
    // cand_valid, so the next seed cannot overwrite it while it is shown.
    logic [3:0]  track_frame;
    logic [11:0] track_intercept_column;
    logic [9:0]  track_slope_column;
    logic [11:0] track_intercept_row;
    logic [9:0]  track_slope_row;
    logic [11:0] track_chi;
    logic [3:0]  track_flags;

    always_ff @(posedge gclk) begin
        if (stage_valid[4]) begin
            track_frame            <= tag_frame;
            track_flags            <= tag_flags;
            track_intercept_column <= intercept_column;
            track_intercept_row    <= intercept_row;
            track_slope_column     <= {~quotient[9], quotient[8:0]};
            cand_id0               <= tag_id0;
            cand_id3               <= tag_id3;
            cand_id1               <= tag_id1;
            cand_id2               <= tag_id2;
        end
        if (stage_valid[5]) begin
            track_slope_row <= {~quotient[9], quotient[8:0]};
        end
        if (stage_valid[7]) begin
            track_chi <= chi_over ? CHI_MAX : quotient;
        end
    end

    assign cand_track = {track_frame, track_intercept_column, track_slope_column, track_intercept_row, track_slope_row, track_chi, track_flags};
    assign cand_chi   = track_chi;

endmodule
