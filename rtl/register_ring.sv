// ------------------------------------------------------------------
// register_ring.sv    Register ring, ring and core sides
// ------------------------------------------------------------------

module register_ring #(
    parameter int LANES = 3
) (
    input  logic             ring_clk,
    input  logic             ring_rst_n,
    input  logic             scan_en,
    input  logic             ring_si,
    output logic             ring_so,
    input  logic             ring_shift,
    input  logic             ring_capture,
    input  logic             ring_update,
    input  logic             clk,
    input  logic             rst_n,
    input  logic [15:0][2:0] count_inc,
    input  logic             drain,
    input  logic             ev_open,
    input  logic             ev_swap,
    input  logic             ev_parity,
    output logic [9:0]       seed_dcol,
    output logic [9:0]       seed_drow,
    output logic [7:0]       seed_dtime,
    output logic [1:0][7:0]  fine_dcol,
    output logic [1:0][7:0]  fine_drow,
    output logic [1:0][7:0]  fine_dtime,
    output logic [1:0][11:0] chi_cut
);

    logic         core_active;
    logic         cut_req;
    logic         cut_ack;
    logic [63:0]  cut_hold;
    logic         snap_req;
    logic         snap_ack;
    logic [256:0] snap_hold;

    ring_chain #(
        .LANES (LANES)
    ) u_chain (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .scan_en      (scan_en),
        .ring_si      (ring_si),
        .ring_so      (ring_so),
        .ring_shift   (ring_shift),
        .ring_capture (ring_capture),
        .ring_update  (ring_update),
        .core_active  (core_active),
        .cut_req      (cut_req),
        .cut_ack      (cut_ack),
        .cut_hold     (cut_hold),
        .snap_req     (snap_req),
        .snap_ack     (snap_ack),
        .snap_hold    (snap_hold)
    );

    ring_core u_core (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .count_inc    (count_inc),
        .drain        (drain),
        .ev_open      (ev_open),
        .ev_swap      (ev_swap),
        .ev_parity    (ev_parity),
        .core_active  (core_active),
        .cut_req      (cut_req),
        .cut_ack      (cut_ack),
        .cut_hold     (cut_hold),
        .snap_req     (snap_req),
        .snap_ack     (snap_ack),
        .snap_hold    (snap_hold),
        .seed_dcol    (seed_dcol),
        .seed_drow    (seed_drow),
        .seed_dtime   (seed_dtime),
        .fine_dcol    (fine_dcol),
        .fine_drow    (fine_drow),
        .fine_dtime   (fine_dtime),
        .chi_cut      (chi_cut)
    );

endmodule
