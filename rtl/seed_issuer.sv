// ------------------------------------------------------------------
// seed_issuer.sv    Pass matrix banks and seed walk to the lanes
// ------------------------------------------------------------------

module seed_issuer #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // pass writes, plane 0 by row and plane 3 by column
    input  logic                   row_valid,
    input  logic [3:0]             row_index,
    input  logic [15:0]            row_vector,
    input  logic                   column_valid,
    input  logic [3:0]             column_index,
    input  logic [15:0]            column_vector,
    input  logic                   first_pair_pass,

    // closing frame
    input  logic                   ev_swap,
    input  logic [3:0]             ev_frame,
    input  logic [1:0]             ev_bank3,

    // outer read banks
    input  logic [15:0][31:0]      hits0,
    input  logic [15:0][31:0]      hits3,

    // per-lane seed registers
    output logic [LANES-1:0]       seed_valid,
    output logic [LANES-1:0][31:0] seed_hit0,
    output logic [LANES-1:0][31:0] seed_hit3,
    output logic [LANES-1:0][3:0]  seed_index0,
    output logic [LANES-1:0][3:0]  seed_index3,
    output logic [LANES-1:0][3:0]  seed_frame,
    output logic [LANES-1:0][1:0]  seed_bank3,

    // counter events
    output logic                   seed_issued,
    output logic                   seed_overflow
);

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------

    // each bit checks all bits below it at once, to keep the depth low
    function automatic logic [15:0] lowest(input logic [15:0] bits);
        logic [15:0] result;
        for (int k = 0; k < 16; k++) begin
            result[k] = bits[k] & ~(|(bits & ((16'd1 << k) - 16'd1)));
        end
        return result;
    endfunction

    // at least two bits set, from groups of four
    function automatic logic several(input logic [15:0] bits);
        logic [3:0] group_any;
        logic [3:0] group_two;
        for (int g = 0; g < 4; g++) begin
            group_any[g] = |bits[4*g +: 4];
            group_two[g] = (bits[4*g] & (|bits[4*g+1 +: 3]))
                         | (bits[4*g+1] & (|bits[4*g+2 +: 2]))
                         | (bits[4*g+2] & bits[4*g+3]);
        end
        return (|group_two)
             | (group_any[0] & (|group_any[3:1]))
             | (group_any[1] & (|group_any[3:2]))
             | (group_any[2] & group_any[3]);
    endfunction

    function automatic logic [15:0] pick(input logic [15:0] onehot, input logic [15:0][15:0] rows);
        logic [15:0] result;
        result = 16'd0;
        for (int i = 0; i < 16; i++) begin
            result = result | ({16{onehot[i]}} & rows[i]);
        end
        return result;
    endfunction

    function automatic logic [3:0] encode(input logic [15:0] onehot);
        logic [3:0] index;
        index = 4'd0;
        for (int k = 0; k < 16; k++) begin
            index = index | ({4{onehot[k]}} & 4'(k));
        end
        return index;
    endfunction

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    // The banks change only on a pass write or at the swap edge, so they
    // hold behind gates rather than enable muxes. Both gates stay shut in
    // reset, since every register behind them resets asynchronously.
    logic write_load;
    logic write_clk;
    logic read_clk;

    assign write_load = ev_swap | row_valid | column_valid | first_pair_pass;

    clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_load),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (ev_swap),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    // ------------------------------------------------------------------
    // Write bank
    // ------------------------------------------------------------------

    // row i is plane 0 hit i, bit j is plane 3 hit j
    logic [15:0][15:0] write_bank;
    logic [15:0][15:0] write_next;
    logic [15:0]       write_rows;
    logic [15:0]       write_rows_next;
    logic [15:0]       write_first;
    logic              row_any;

    assign row_any = |row_vector;

    // rows are tracked apart from the bits to keep the swap path short
    for (genvar i = 0; i < 16; i++) begin : g_row
        for (genvar j = 0; j < 16; j++) begin : g_bit
            assign write_next[i][j] = write_bank[i][j]
                                    | (row_valid & (row_index == 4'(i)) & row_vector[j])
                                    | (column_valid & (column_index == 4'(j)) & column_vector[i])
                                    | (first_pair_pass & (i == 0) & (j == 0));
        end
        assign write_rows_next[i] = write_rows[i]
                                  | (row_valid & (row_index == 4'(i)) & row_any)
                                  | (column_valid & column_vector[i])
                                  | (first_pair_pass & (i == 0));
    end

    assign write_first = lowest(write_rows_next);

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= '0;
            write_rows <= 16'd0;
        end else if (ev_swap) begin
            write_bank <= '0;
            write_rows <= 16'd0;
        end else begin
            write_bank <= write_next;
            write_rows <= write_rows_next;
        end
    end

    // ------------------------------------------------------------------
    // Issue window
    // ------------------------------------------------------------------

    logic       window_active;
    logic [6:0] window_count;
    logic [1:0] slot;
    logic       issue;
    logic [3:0] frame_number;
    logic [1:0] frame_bank3;

    assign slot  = window_count[1:0];
    assign issue = window_active & ({1'b0, slot} < 3'(LANES));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_active <= 1'b0;
            window_count  <= 7'd0;
        end else if (ev_swap) begin
            window_active <= 1'b1;
            window_count  <= 7'd0;
        end else if (window_active) begin
            window_active <= (window_count != 7'd127);
            window_count  <= window_count + 7'd1;
        end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_number <= 4'd0;
            frame_bank3  <= 2'd0;
        end else begin
            frame_number <= ev_frame;
            frame_bank3  <= ev_bank3;
        end
    end

    // ------------------------------------------------------------------
    // First row of a window
    // ------------------------------------------------------------------

    // The first row's bits are loaded at the swap edge, before the matrix
    // is finished. The swap cycle can only add the newest row (row write)
    // and the newest column (column write), both above every index held,
    // so the first row is the lowest held row, unless the column write
    // reaches a row below it, and the newest column is the only bit the
    // swap cycle can add to a held row.
    logic [15:0] held_first;
    logic [15:0] held_below;
    logic [15:0] column_rows;
    logic [15:0] newest_column;
    logic [15:0] first_bits;

    assign held_first    = lowest(write_rows);
    assign column_rows   = {16{column_valid}} & column_vector;
    assign newest_column = 16'd1 << column_index;

    for (genvar i = 0; i < 16; i++) begin : g_below
        assign held_below[i] = ~(|write_rows[i:0]);
    end

    always_comb begin
        if (|(column_rows & held_below)) begin
            first_bits = newest_column;
        end else if (|write_rows) begin
            first_bits = pick(held_first, write_bank)
                       | ({16{|(column_rows & held_first)}} & newest_column);
        end else begin
            first_bits = {16{row_valid}} & row_vector;
        end
    end

    // ------------------------------------------------------------------
    // Walk
    // ------------------------------------------------------------------

    // The read bank stays whole for the window. row_bits keeps the current
    // row's unissued bits and rows_left the rows still to come, and the
    // next row is fetched as the current one issues its last seed.
    logic [15:0][15:0] read_bank;
    logic [15:0]       rows_left;
    logic [15:0]       rows_left_next;
    logic [15:0]       seed_row;
    logic [15:0]       seed_row_next;
    logic [15:0]       row_bits;
    logic [15:0]       row_bits_next;
    logic [15:0]       seed_column;
    logic [15:0]       next_row;
    logic              pending;
    logic              pending_next;
    logic              row_more;
    logic              take;

    assign seed_column = lowest(row_bits);
    assign row_more    = several(row_bits);
    assign take        = issue & pending;
    assign next_row    = lowest(rows_left);

    always_comb begin
        rows_left_next = rows_left;
        seed_row_next  = seed_row;
        row_bits_next  = row_bits;
        pending_next   = pending;
        if (take && row_more) begin
            row_bits_next  = row_bits & ~seed_column;
        end else if (take) begin
            rows_left_next = rows_left & ~next_row;
            seed_row_next  = next_row;
            row_bits_next  = pick(next_row, read_bank);
            pending_next   = |rows_left;
        end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= '0;
        end else begin
            read_bank <= write_next;
        end
    end

    // the swap edge starts the closing frame's walk and ends the last one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_left <= 16'd0;
            seed_row  <= 16'd0;
            row_bits  <= 16'd0;
            pending   <= 1'b0;
        end else if (ev_swap) begin
            rows_left <= write_rows_next & ~write_first;
            seed_row  <= write_first;
            row_bits  <= first_bits;
            pending   <= |write_rows_next;
        end else begin
            rows_left <= rows_left_next;
            seed_row  <= seed_row_next;
            row_bits  <= row_bits_next;
            pending   <= pending_next;
        end
    end

    // ------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------

    logic [31:0] seed_word0;
    logic [31:0] seed_word3;

    always_comb begin
        seed_word0 = 32'd0;
        seed_word3 = 32'd0;
        for (int k = 0; k < 16; k++) begin
            seed_word0 = seed_word0 | ({32{seed_row[k]}} & hits0[k]);
            seed_word3 = seed_word3 | ({32{seed_column[k]}} & hits3[k]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_valid    <= '0;
            seed_issued   <= 1'b0;
            seed_overflow <= 1'b0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                seed_valid[l] <= take & (slot == 2'(l));
            end
            seed_issued   <= take;
            seed_overflow <= window_active & (window_count == 7'd127) & pending_next;
        end
    end

    // data holds until the lane's next seed, behind the lane's own gate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic seed_load;
        logic seed_clk;

        assign seed_load = take & (slot == 2'(l));

        clock_gate u_seed_gate (
            .clk     (clk),
            .enable  (seed_load),
            .scan_en (scan_en),
            .gclk    (seed_clk)
        );

        always_ff @(posedge seed_clk) begin
            seed_hit0[l]   <= seed_word0;
            seed_hit3[l]   <= seed_word3;
            seed_index0[l] <= encode(seed_row);
            seed_index3[l] <= encode(seed_column);
            seed_frame[l]  <= frame_number;
            seed_bank3[l]  <= frame_bank3;
        end
    end

endmodule
