// ------------------------------------------------------------------
// seed_issuer.sv    Pass matrix banks and seed walk to the lanes
// ------------------------------------------------------------------

module seed_issuer #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,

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

    function automatic logic [15:0] lowest(input logic [15:0] bits);
        logic [15:0] below;
        below[0] = 1'b0;
        for (int k = 1; k < 16; k++) begin
            below[k] = below[k-1] | bits[k-1];
        end
        return bits & ~below;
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
    // Pass matrix banks
    // ------------------------------------------------------------------

    // row i is plane 0 hit i, bit j is plane 3 hit j
    logic [15:0][15:0] write_bank;
    logic [15:0][15:0] write_next;
    logic [15:0]       write_rows;
    logic [15:0][15:0] walk_bank;
    logic [15:0][15:0] walk_next;
    logic [15:0]       rows_left;
    logic [15:0]       rows_left_next;
    logic [15:0]       seed_row;

    for (genvar i = 0; i < 16; i++) begin : g_row
        for (genvar j = 0; j < 16; j++) begin : g_bit
            assign write_next[i][j] = write_bank[i][j]
                                    | (row_valid & (row_index == 4'(i)) & row_vector[j])
                                    | (column_valid & (column_index == 4'(j)) & column_vector[i])
                                    | (first_pair_pass & (i == 0) & (j == 0));
        end
        assign write_rows[i] = |write_next[i];
    end

    // The walk clears each bit it issues, and the copy at the swap edge
    // overrides the last clear of the previous frame's window. The first
    // live row is kept in its own register so that the seed path starts
    // from a flop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= '0;
            walk_bank  <= '0;
            rows_left  <= 16'd0;
            seed_row   <= 16'd0;
        end else if (ev_swap) begin
            write_bank <= '0;
            walk_bank  <= write_next;
            rows_left  <= write_rows;
            seed_row   <= lowest(write_rows);
        end else begin
            write_bank <= write_next;
            walk_bank  <= walk_next;
            rows_left  <= rows_left_next;
            seed_row   <= lowest(rows_left_next);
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
            frame_number  <= 4'd0;
            frame_bank3   <= 2'd0;
        end else if (ev_swap) begin
            window_active <= 1'b1;
            window_count  <= 7'd0;
            frame_number  <= ev_frame;
            frame_bank3   <= ev_bank3;
        end else if (window_active) begin
            window_active <= (window_count != 7'd127);
            window_count  <= window_count + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Walk
    // ------------------------------------------------------------------

    logic [15:0][15:0] row_first;
    logic [15:0]       row_more;
    logic [15:0]       seed_column;
    logic [31:0]       seed_word0;
    logic [31:0]       seed_word3;
    logic              found;
    logic              take;

    // every row's first bit is found in parallel with the row choice
    for (genvar i = 0; i < 16; i++) begin : g_first
        assign row_first[i] = lowest(walk_bank[i]);
        assign row_more[i]  = |(walk_bank[i] & ~row_first[i]);
    end

    assign found = |rows_left;
    assign take  = issue & found;

    always_comb begin
        seed_column = 16'd0;
        seed_word0  = 32'd0;
        for (int i = 0; i < 16; i++) begin
            seed_column = seed_column | ({16{seed_row[i]}} & row_first[i]);
            seed_word0  = seed_word0 | ({32{seed_row[i]}} & hits0[i]);
        end
        seed_word3 = 32'd0;
        for (int j = 0; j < 16; j++) begin
            seed_word3 = seed_word3 | ({32{seed_column[j]}} & hits3[j]);
        end
    end

    always_comb begin
        walk_next      = walk_bank;
        rows_left_next = rows_left;
        for (int i = 0; i < 16; i++) begin
            if (take & seed_row[i]) begin
                walk_next[i]      = walk_bank[i] & ~row_first[i];
                rows_left_next[i] = row_more[i];
            end
        end
    end

    // ------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------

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
            seed_overflow <= window_active & (window_count == 7'd127) & (|rows_left_next);
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (take && slot == 2'(l)) begin
                seed_hit0[l]   <= seed_word0;
                seed_hit3[l]   <= seed_word3;
                seed_index0[l] <= encode(seed_row);
                seed_index3[l] <= encode(seed_column);
                seed_frame[l]  <= frame_number;
                seed_bank3[l]  <= frame_bank3;
            end
        end
    end

endmodule
