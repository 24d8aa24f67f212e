// ------------------------------------------------------------------
// longbill_tf.sv    Four-plane track finder, top level
// ------------------------------------------------------------------

module longbill_tf #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        link0_valid,
    input  logic [31:0] link0_data,
    input  logic        link0_eof,
    output logic        link0_ready,
    input  logic        link1_valid,
    input  logic [31:0] link1_data,
    input  logic        link1_eof,
    output logic        link1_ready,
    input  logic        link2_valid,
    input  logic [31:0] link2_data,
    input  logic        link2_eof,
    output logic        link2_ready,
    input  logic        link3_valid,
    input  logic [31:0] link3_data,
    input  logic        link3_eof,
    output logic        link3_ready,
    input  logic        frame_mark,

    output logic        track_valid,
    output logic [63:0] track_data,

    input  logic        ring_si,
    output logic        ring_so,
    input  logic        ring_shift,
    input  logic        ring_capture,
    input  logic        ring_update,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // ------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------

    // L counts the edges from a seed's issue to its table write: lane
    // (issue to fit input), fit unit, and arbiter (fit output to table
    // write). A frame's table closes at edge S + 129 + L of the marker
    // that ends it, one edge after the decision of the last seed that the
    // issue window allows, with S = 4.
    localparam int LANE_LATENCY    = 7;
    localparam int FIT_LATENCY     = 8;
    localparam int ARBITER_LATENCY = 3;
    localparam int SEARCH_LATENCY  = LANE_LATENCY + FIT_LATENCY + ARBITER_LATENCY;
    localparam int CLOSE_EDGE      = 4 + 129 + SEARCH_LATENCY;

    // ------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------

    logic                   core_reset_n;
    logic                   ring_reset_n;

    logic [3:0]             link_valid;
    logic [3:0][31:0]       link_data;
    logic [3:0]             link_eof;
    logic [3:0]             link_ready;
    logic [3:0]             hit_valid;
    logic [3:0][31:0]       hit_data;
    logic [3:0]             hit_joined;
    logic [3:0]             hit_late;
    logic [3:0]             eof_late;
    logic [3:0]             discarded;

    logic                   mark_accept;
    logic                   drain;
    logic                   frame_end;
    logic [1:0]             in_bank3;
    logic                   in_parity;
    logic                   ev_open;
    logic                   ev_swap;
    logic [3:0]             ev_frame;
    logic [1:0]             ev_bank3;
    logic                   ev_close_ahead;
    logic                   ev_send;
    logic                   frame_closed;
    logic                   marker_ignored;

    logic [9:0]             seed_dcol;
    logic [9:0]             seed_drow;
    logic [7:0]             seed_dtime;
    logic [1:0][7:0]        fine_dcol;
    logic [1:0][7:0]        fine_drow;
    logic [1:0][7:0]        fine_dtime;
    logic [1:0][11:0]       chi_cut;

    logic                   row_valid;
    logic [3:0]             row_index;
    logic [15:0]            row_vector;
    logic                   column_valid;
    logic [3:0]             column_index;
    logic [15:0]            column_vector;
    logic                   first_pair_pass;
    logic [15:0][31:0]      read_hits0;
    logic [15:0][31:0]      read_hits3;
    logic                   outer_overflow0;
    logic                   outer_overflow3;

    logic [LANES-1:0]       occ_request;
    logic [LANES-1:0][1:0]  occ_bank;
    logic [LANES-1:0][6:0]  p1_occ_bin_even;
    logic [LANES-1:0][6:0]  p1_occ_bin_odd;
    logic [LANES-1:0][3:0]  p1_occ;
    logic [LANES-1:0][6:0]  p2_occ_bin_even;
    logic [LANES-1:0][6:0]  p2_occ_bin_odd;
    logic [LANES-1:0][3:0]  p2_occ;
    logic [LANES:0]         p1_bus_valid;
    logic [LANES:0]         p1_bus_odd;
    logic [LANES:0][7:0]    p1_bus_address;
    logic [LANES:0][31:0]   p1_bus_data;
    logic [LANES:0]         p2_bus_valid;
    logic [LANES:0]         p2_bus_odd;
    logic [LANES:0][7:0]    p2_bus_address;
    logic [LANES:0][31:0]   p2_bus_data;
    logic                   bin_overflow1;
    logic                   bin_overflow2;

    logic [LANES-1:0]       seed_valid;
    logic [LANES-1:0][31:0] seed_hit0;
    logic [LANES-1:0][31:0] seed_hit3;
    logic [LANES-1:0][3:0]  seed_index0;
    logic [LANES-1:0][3:0]  seed_index3;
    logic [LANES-1:0][3:0]  seed_frame;
    logic [LANES-1:0][1:0]  seed_bank3;
    logic                   seed_issued;
    logic                   seed_overflow;

    logic [LANES-1:0]       cand_valid;
    logic [LANES-1:0][63:0] cand_track;
    logic [LANES-1:0][3:0]  cand_id0;
    logic [LANES-1:0][3:0]  cand_id3;
    logic [LANES-1:0][7:0]  cand_id1;
    logic [LANES-1:0][7:0]  cand_id2;
    logic [LANES-1:0][11:0] cand_chi;
    logic [LANES-1:0]       candidate;

    logic                   closed_valid;
    logic [15:0][63:0]      closed_tracks;
    logic [15:0]            closed_mask;
    logic [LANES-1:0]       chi_rejected;
    logic                   tracks_lost;
    logic                   tracks_replaced;
    logic                   sent;

    logic [15:0][2:0]       count_inc;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_n)
    );

    // ------------------------------------------------------------------
    // Links and frame timer
    // ------------------------------------------------------------------

    assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
    assign link_data  = {link3_data, link2_data, link1_data, link0_data};
    assign link_eof   = {link3_eof, link2_eof, link1_eof, link0_eof};

    assign link0_ready = link_ready[0];
    assign link1_ready = link_ready[1];
    assign link2_ready = link_ready[2];
    assign link3_ready = link_ready[3];

    for (genvar n = 0; n < 4; n++) begin : g_link
        link_rx u_link (
            .clk         (clk),
            .rst_n       (core_reset_n),
            .link_valid  (link_valid[n]),
            .link_data   (link_data[n]),
            .link_eof    (link_eof[n]),
            .link_ready  (link_ready[n]),
            .mark_accept (mark_accept),
            .drain       (drain),
            .hit_valid   (hit_valid[n]),
            .hit_data    (hit_data[n]),
            .hit_joined  (hit_joined[n]),
            .hit_late    (hit_late[n]),
            .eof_late    (eof_late[n]),
            .discarded   (discarded[n])
        );
    end

    frame_timer #(
        .CLOSE_EDGE (CLOSE_EDGE)
    ) u_frame_timer (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .frame_mark     (frame_mark),
        .mark_accept    (mark_accept),
        .drain          (drain),
        .frame_end      (frame_end),
        .in_bank3       (in_bank3),
        .in_parity      (in_parity),
        .ev_open        (ev_open),
        .ev_swap        (ev_swap),
        .ev_frame       (ev_frame),
        .ev_bank3       (ev_bank3),
        .ev_close_ahead (ev_close_ahead),
        .ev_send        (ev_send),
        .frame_closed   (frame_closed),
        .marker_ignored (marker_ignored)
    );

    // ------------------------------------------------------------------
    // Outer binner, planes 0 and 3
    // ------------------------------------------------------------------

    outer_binner u_outer (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .hit0_valid      (hit_valid[0]),
        .hit0_data       (hit_data[0]),
        .hit3_valid      (hit_valid[3]),
        .hit3_data       (hit_data[3]),
        .frame_end       (frame_end),
        .seed_dcol       (seed_dcol),
        .seed_drow       (seed_drow),
        .seed_dtime      (seed_dtime),
        .row_valid       (row_valid),
        .row_index       (row_index),
        .row_vector      (row_vector),
        .column_valid    (column_valid),
        .column_index    (column_index),
        .column_vector   (column_vector),
        .first_pair_pass (first_pair_pass),
        .read_hits0      (read_hits0),
        .read_hits3      (read_hits3),
        .overflow0       (outer_overflow0),
        .overflow3       (outer_overflow3)
    );

    // ------------------------------------------------------------------
    // Inner binners
    // ------------------------------------------------------------------

    inner_binner #(
        .LANES (LANES)
    ) u_inner1 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .hit_valid    (hit_valid[1]),
        .hit_data     (hit_data[1]),
        .in_bank3     (in_bank3),
        .in_parity    (in_parity),
        .ev_open      (ev_open),
        .occ_request  (occ_request),
        .occ_bank     (occ_bank),
        .occ_bin_even (p1_occ_bin_even),
        .occ_bin_odd  (p1_occ_bin_odd),
        .occ_bits     (p1_occ),
        .wr_valid     (p1_bus_valid[0]),
        .wr_odd       (p1_bus_odd[0]),
        .wr_address   (p1_bus_address[0]),
        .wr_data      (p1_bus_data[0]),
        .overflow     (bin_overflow1)
    );

    inner_binner #(
        .LANES (LANES)
    ) u_inner2 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .hit_valid    (hit_valid[2]),
        .hit_data     (hit_data[2]),
        .in_bank3     (in_bank3),
        .in_parity    (in_parity),
        .ev_open      (ev_open),
        .occ_request  (occ_request),
        .occ_bank     (occ_bank),
        .occ_bin_even (p2_occ_bin_even),
        .occ_bin_odd  (p2_occ_bin_odd),
        .occ_bits     (p2_occ),
        .wr_valid     (p2_bus_valid[0]),
        .wr_odd       (p2_bus_odd[0]),
        .wr_address   (p2_bus_address[0]),
        .wr_data      (p2_bus_data[0]),
        .overflow     (bin_overflow2)
    );

    // ------------------------------------------------------------------
    // Seed issuer
    // ------------------------------------------------------------------

    seed_issuer #(
        .LANES (LANES)
    ) u_issuer (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .row_valid       (row_valid),
        .row_index       (row_index),
        .row_vector      (row_vector),
        .column_valid    (column_valid),
        .column_index    (column_index),
        .column_vector   (column_vector),
        .first_pair_pass (first_pair_pass),
        .ev_swap         (ev_swap),
        .ev_frame        (ev_frame),
        .ev_bank3        (ev_bank3),
        .hits0           (read_hits0),
        .hits3           (read_hits3),
        .seed_valid      (seed_valid),
        .seed_hit0       (seed_hit0),
        .seed_hit3       (seed_hit3),
        .seed_index0     (seed_index0),
        .seed_index3     (seed_index3),
        .seed_frame      (seed_frame),
        .seed_bank3      (seed_bank3),
        .seed_issued     (seed_issued),
        .seed_overflow   (seed_overflow)
    );

    // ------------------------------------------------------------------
    // Search lanes and fit units
    // ------------------------------------------------------------------

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic             lane_gclk;
        logic             lane_busy;
        logic             fit_gclk;
        logic             fit_busy;
        logic             fit_valid;
        logic [3:0][31:0] fit_hits;
        logic [3:0]       fit_id0;
        logic [3:0]       fit_id3;
        logic [7:0]       fit_id1;
        logic [7:0]       fit_id2;
        logic [3:0]       fit_frame;

        clock_gate u_lane_gate (
            .clk     (clk),
            .enable  (lane_busy),
            .scan_en (scan_en),
            .gclk    (lane_gclk)
        );

        search_lane #(
            .LANE (l)
        ) u_lane (
            .clk              (clk),
            .gclk             (lane_gclk),
            .rst_n            (core_reset_n),
            .seed_valid       (seed_valid[l]),
            .seed_hit0        (seed_hit0[l]),
            .seed_hit3        (seed_hit3[l]),
            .seed_index0      (seed_index0[l]),
            .seed_index3      (seed_index3[l]),
            .seed_frame       (seed_frame[l]),
            .seed_bank3       (seed_bank3[l]),
            .fine_dcol        (fine_dcol),
            .fine_drow        (fine_drow),
            .fine_dtime       (fine_dtime),
            .p1_wr_valid      (p1_bus_valid[l]),
            .p1_wr_odd        (p1_bus_odd[l]),
            .p1_wr_address    (p1_bus_address[l]),
            .p1_wr_data       (p1_bus_data[l]),
            .p2_wr_valid      (p2_bus_valid[l]),
            .p2_wr_odd        (p2_bus_odd[l]),
            .p2_wr_address    (p2_bus_address[l]),
            .p2_wr_data       (p2_bus_data[l]),
            .p1_chain_valid   (p1_bus_valid[l+1]),
            .p1_chain_odd     (p1_bus_odd[l+1]),
            .p1_chain_address (p1_bus_address[l+1]),
            .p1_chain_data    (p1_bus_data[l+1]),
            .p2_chain_valid   (p2_bus_valid[l+1]),
            .p2_chain_odd     (p2_bus_odd[l+1]),
            .p2_chain_address (p2_bus_address[l+1]),
            .p2_chain_data    (p2_bus_data[l+1]),
            .occ_request      (occ_request[l]),
            .occ_bank         (occ_bank[l]),
            .p1_occ_bin_even  (p1_occ_bin_even[l]),
            .p1_occ_bin_odd   (p1_occ_bin_odd[l]),
            .p1_occ           (p1_occ[l]),
            .p2_occ_bin_even  (p2_occ_bin_even[l]),
            .p2_occ_bin_odd   (p2_occ_bin_odd[l]),
            .p2_occ           (p2_occ[l]),
            .fit_valid        (fit_valid),
            .fit_hit0         (fit_hits[0]),
            .fit_hit1         (fit_hits[1]),
            .fit_hit2         (fit_hits[2]),
            .fit_hit3         (fit_hits[3]),
            .fit_id0          (fit_id0),
            .fit_id3          (fit_id3),
            .fit_id1          (fit_id1),
            .fit_id2          (fit_id2),
            .fit_frame        (fit_frame),
            .busy             (lane_busy)
        );

        clock_gate u_fit_gate (
            .clk     (clk),
            .enable  (fit_busy),
            .scan_en (scan_en),
            .gclk    (fit_gclk)
        );

        fit_unit u_fit (
            .clk          (clk),
            .gclk         (fit_gclk),
            .rst_n        (core_reset_n),
            .fit_valid    (fit_valid),
            .fit_hits     (fit_hits),
            .fit_id0      (fit_id0),
            .fit_id3      (fit_id3),
            .fit_id1      (fit_id1),
            .fit_id2      (fit_id2),
            .fit_frame    (fit_frame),
            .chi_cut      (chi_cut),
            .cand_valid   (cand_valid[l]),
            .cand_track   (cand_track[l]),
            .cand_id0     (cand_id0[l]),
            .cand_id3     (cand_id3[l]),
            .cand_id1     (cand_id1[l]),
            .cand_id2     (cand_id2[l]),
            .cand_chi     (cand_chi[l]),
            .busy         (fit_busy),
            .candidate    (candidate[l]),
            .chi_rejected (chi_rejected[l])
        );
    end

    // ------------------------------------------------------------------
    // Arbiter and output buffer
    // ------------------------------------------------------------------

    track_arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .cand_valid      (cand_valid),
        .cand_track      (cand_track),
        .cand_id0        (cand_id0),
        .cand_id3        (cand_id3),
        .cand_id1        (cand_id1),
        .cand_id2        (cand_id2),
        .cand_chi        (cand_chi),
        .ev_close_ahead  (ev_close_ahead),
        .closed_valid    (closed_valid),
        .closed_tracks   (closed_tracks),
        .closed_mask     (closed_mask),
        .tracks_lost     (tracks_lost),
        .tracks_replaced (tracks_replaced)
    );

    track_output u_output (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .closed_valid  (closed_valid),
        .closed_tracks (closed_tracks),
        .closed_mask   (closed_mask),
        .ev_send       (ev_send),
        .track_valid   (track_valid),
        .track_data    (track_data),
        .sent          (sent)
    );

    // ------------------------------------------------------------------
    // Counter increments
    // ------------------------------------------------------------------

    always_comb begin
        count_inc     = '0;
        count_inc[0]  = 3'(frame_closed);
        count_inc[1]  = 3'(marker_ignored);
        for (int n = 0; n < 4; n++) begin
            count_inc[2] = count_inc[2] + 3'(hit_joined[n]);
            count_inc[3] = count_inc[3] + 3'(hit_late[n]);
            count_inc[4] = count_inc[4] + 3'(eof_late[n]);
            count_inc[5] = count_inc[5] + 3'(discarded[n]);
        end
        count_inc[6]  = 3'(outer_overflow0) + 3'(outer_overflow3);
        count_inc[7]  = 3'(bin_overflow1);
        count_inc[8]  = 3'(bin_overflow2);
        count_inc[9]  = 3'(seed_overflow);
        count_inc[10] = 3'(seed_issued);
        for (int l = 0; l < LANES; l++) begin
            count_inc[11] = count_inc[11] + 3'(candidate[l]);
            count_inc[12] = count_inc[12] + 3'(chi_rejected[l]);
        end
        count_inc[13] = 3'(tracks_lost);
        count_inc[14] = 3'(tracks_replaced);
        count_inc[15] = 3'(sent);
    end

    // ------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------

    register_ring #(
        .LANES (LANES)
    ) u_ring (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_reset_n),
        .scan_en      (scan_en),
        .ring_si      (ring_si),
        .ring_so      (ring_so),
        .ring_shift   (ring_shift),
        .ring_capture (ring_capture),
        .ring_update  (ring_update),
        .clk          (clk),
        .rst_n        (core_reset_n),
        .count_inc    (count_inc),
        .drain        (drain),
        .ev_open      (ev_open),
        .ev_swap      (ev_swap),
        .ev_parity    (ev_frame[0]),
        .seed_dcol    (seed_dcol),
        .seed_drow    (seed_drow),
        .seed_dtime   (seed_dtime),
        .fine_dcol    (fine_dcol),
        .fine_drow    (fine_drow),
        .fine_dtime   (fine_dtime),
        .chi_cut      (chi_cut)
    );

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    // scan_in stays unread until the flow stitches the chains
    assign scan_out = '0;

endmodule
