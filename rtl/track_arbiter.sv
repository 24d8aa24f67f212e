// ------------------------------------------------------------------
// track_arbiter.sv    Shared-hit arbiter, one decision a cycle
// ------------------------------------------------------------------

module track_arbiter #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [LANES-1:0]       cand_valid,
    input  logic [LANES-1:0][63:0] cand_track,
    input  logic [LANES-1:0][3:0]  cand_id0,
    input  logic [LANES-1:0][3:0]  cand_id3,
    input  logic [LANES-1:0][7:0]  cand_id1,
    input  logic [LANES-1:0][7:0]  cand_id2,
    input  logic [LANES-1:0][11:0] cand_chi,
    input  logic                   ev_close_ahead,
    output logic                   closed_valid,
    output logic [15:0][63:0]      closed_tracks,
    output logic [15:0]            closed_mask,
    output logic                   tracks_lost,
    output logic                   tracks_replaced
);

    localparam int ENTRIES = 16;

    // close, registered here one edge after the frame timer's
    logic ev_close;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_close <= 1'b0;
        end else begin
            ev_close <= ev_close_ahead;
        end
    end

    // lowest set bit
    function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
        for (int entry = 0; entry < ENTRIES; entry++) begin
            lowest[entry] = bits[entry] & ~(|(bits & ((ENTRIES'(1) << entry) - 1'b1)));
        end
    endfunction

    // ------------------------------------------------------------------
    // Candidate select
    // ------------------------------------------------------------------
    // The payload is the track word without its frame and chi-square
    // fields. Every entry of the table holds the same frame, so the frame
    // is kept once.
    logic        select_valid;
    logic [47:0] select_payload;
    logic [11:0] select_chi;
    logic [3:0]  select_frame;
    logic [23:0] select_ids;

    always_comb begin
        select_valid   = |cand_valid;
        select_payload = '0;
        select_chi     = '0;
        select_frame   = '0;
        select_ids     = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (cand_valid[lane]) begin
                select_payload = select_payload | {cand_track[lane][59:16], cand_track[lane][3:0]};
                select_chi     = select_chi | cand_chi[lane];
                select_frame   = select_frame | cand_track[lane][63:60];
                select_ids     = select_ids | {cand_id0[lane], cand_id3[lane], cand_id1[lane], cand_id2[lane]};
            end
        end
    end

    logic        compare_valid;
    logic [47:0] compare_payload;
    logic [11:0] compare_chi;
    logic [3:0]  compare_frame;
    logic [23:0] compare_ids;
    logic        loop_valid;
    logic [47:0] loop_payload;
    logic [11:0] loop_chi;
    logic [3:0]  loop_frame;
    logic [23:0] loop_ids;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            loop_valid    <= 1'b0;
        end else begin
            compare_valid <= select_valid;
            loop_valid    <= compare_valid;
        end
    end

    always_ff @(posedge clk) begin
        compare_payload <= select_payload;
        compare_chi     <= select_chi;
        compare_frame   <= select_frame;
        compare_ids     <= select_ids;
        loop_payload    <= compare_payload;
        loop_chi        <= compare_chi;
        loop_frame      <= compare_frame;
        loop_ids        <= compare_ids;
    end

    // ------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------
    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0]       last_write;
    logic [ENTRIES-1:0][47:0] entry_payload;
    logic [ENTRIES-1:0][11:0] entry_chi;
    logic [ENTRIES-1:0][23:0] entry_ids;
    logic [3:0]               table_frame;

    // ------------------------------------------------------------------
    // Compare stage
    // ------------------------------------------------------------------
    // The candidate is compared with every entry as the table stands, and
    // with the candidate in the loop stage, whose write is not yet in the
    // table. The per-plane matches are kept as separate nets for the
    // revision B share rule.
    (* keep *) logic [ENTRIES-1:0] match0;
    (* keep *) logic [ENTRIES-1:0] match1;
    (* keep *) logic [ENTRIES-1:0] match2;
    (* keep *) logic [ENTRIES-1:0] match3;
    (* keep *) logic               prior_match0;
    (* keep *) logic               prior_match1;
    (* keep *) logic               prior_match2;
    (* keep *) logic               prior_match3;

    logic [ENTRIES-1:0] share;
    logic [ENTRIES-1:0] lower;
    logic               prior_share;
    logic               prior_lower;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            match0[entry] = compare_ids[23:20] == entry_ids[entry][23:20];
            match3[entry] = compare_ids[19:16] == entry_ids[entry][19:16];
            match1[entry] = compare_ids[15:8] == entry_ids[entry][15:8];
            match2[entry] = compare_ids[7:0] == entry_ids[entry][7:0];
            lower[entry]  = compare_chi < entry_chi[entry];
        end
        prior_match0 = compare_ids[23:20] == loop_ids[23:20];
        prior_match3 = compare_ids[19:16] == loop_ids[19:16];
        prior_match1 = compare_ids[15:8] == loop_ids[15:8];
        prior_match2 = compare_ids[7:0] == loop_ids[7:0];
        prior_lower  = compare_chi < loop_chi;
    end

    assign share       = match0 | match1 | match2 | match3;
    assign prior_share = prior_match0 | prior_match1 | prior_match2 | prior_match3;

    logic [ENTRIES-1:0] loop_share;
    logic [ENTRIES-1:0] loop_block;
    logic               loop_prior_share;
    logic               loop_prior_block;

    always_ff @(posedge clk) begin
        loop_share       <= share;
        loop_block       <= share & ~lower;
        loop_prior_share <= prior_share;
        loop_prior_block <= prior_share & ~prior_lower;
    end

    // ------------------------------------------------------------------
    // Loop stage
    // ------------------------------------------------------------------
    // An entry written by the previous decision takes the candidate pair
    // result in place of its stale compare.
    logic [ENTRIES-1:0] hit;
    logic [ENTRIES-1:0] stop;
    logic [ENTRIES-1:0] first_free;
    logic [ENTRIES-1:0] first_hit;
    logic               any_hit;
    logic               any_stop;
    logic               place;
    logic               replace;
    logic [ENTRIES-1:0] write;
    logic [ENTRIES-1:0] clear;
    logic [ENTRIES-1:0] kept;
    logic [ENTRIES-1:0] load;
    logic [ENTRIES-1:0] close_write;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            hit[entry]  = entry_valid[entry] & (last_write[entry] ? loop_prior_share : loop_share[entry]);
            stop[entry] = entry_valid[entry] & (last_write[entry] ? loop_prior_block : loop_block[entry]);
        end
    end

    assign first_free = lowest(~entry_valid);
    assign first_hit  = lowest(hit);
    assign any_hit    = |hit;
    assign any_stop   = |stop;
    assign place      = loop_valid & ~any_hit;
    assign replace    = loop_valid & any_hit & ~any_stop;
    assign write      = ({ENTRIES{place}} & first_free) | ({ENTRIES{replace}} & first_hit);
    assign clear      = {ENTRIES{replace}} & hit;
    assign kept       = (entry_valid & ~clear) | write;

    // The lowest free entry takes the candidate data even when the
    // candidate is dropped. A free entry is masked in every decision, and
    // the shorter enable keeps the 84-bit fanout inside the loop budget.
    assign load = {ENTRIES{loop_valid}} & (first_free | ({ENTRIES{~any_stop}} & first_hit));

    // Empty table at ev_close
    // At ev_close the candidate meets an empty table and takes entry 0.
    // The decision above is taken on the table as it stands, and ev_close
    // selects the empty-table result only at the end, because it arrives
    // late through the output buffer's load tree.
    assign close_write = {{(ENTRIES-1){1'b0}}, loop_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid     <= '0;
            last_write      <= '0;
            tracks_lost     <= 1'b0;
            tracks_replaced <= 1'b0;
        end else begin
            entry_valid     <= ev_close ? close_write : kept;
            last_write      <= ev_close ? close_write : write;
            tracks_lost     <= ~ev_close & loop_valid & any_hit & any_stop;
            tracks_replaced <= ~ev_close & replace;
        end
    end

    logic [ENTRIES-1:0] table_load;

    assign table_load = ev_close ? close_write : load;

    // Entry gates
    // An entry's gate opens for a candidate in the loop stage when the
    // entry is the lowest free one, shares a hit with it or is closing,
    // which covers every table_load. The enable is taken ahead of the
    // decision and table_load still selects the data, so the decision
    // stage keeps its endpoints at the entry registers.
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
        logic entry_enable;
        logic entry_clk;

        assign entry_enable = loop_valid & (first_free[k] | hit[k] | ev_close);

        clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (entry_enable),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (table_load[k]) begin
                entry_payload[k] <= loop_payload;
                entry_chi[k]     <= loop_chi;
                entry_ids[k]     <= loop_ids;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (loop_valid) begin
            table_frame <= loop_frame;
        end
    end

    // ------------------------------------------------------------------
    // Close
    // ------------------------------------------------------------------
    // The output buffer loads the table at the edge that ends the ev_close
    // cycle, the same edge at which the table clears.
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            closed_tracks[entry] = {table_frame, entry_payload[entry][47:4], entry_chi[entry], entry_payload[entry][3:0]};
        end
    end

    assign closed_valid = ev_close;
    assign closed_mask  = entry_valid;

endmodule
