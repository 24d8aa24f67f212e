// ------------------------------------------------------------------
// ring_chain.sv    Register ring chain and its crossings
// ------------------------------------------------------------------

module ring_chain #(
    parameter int LANES = 3
) (
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic         ring_si,
    output logic         ring_so,
    input  logic         ring_shift,
    input  logic         ring_capture,
    input  logic         ring_update,
    input  logic         core_active,
    output logic         cut_req,
    input  logic         cut_ack,
    output logic [63:0]  cut_hold,
    input  logic         snap_req,
    output logic         snap_ack,
    input  logic [256:0] snap_hold
);

    // ------------------------------------------------------------------
    // Reset values and status constants
    // ------------------------------------------------------------------

    localparam logic [31:0] SEED_RESET = {4'd0, 8'd6, 10'd48, 10'd48};
    localparam logic [31:0] FINE_RESET = {8'd0, 8'd3, 8'd6, 8'd6};
    localparam logic [31:0] CHI_RESET  = {20'd0, 12'd200};
    localparam logic [3:0]  REVISION   = 4'hA;
    localparam logic [2:0]  LANE_COUNT = 3'(LANES);

    logic [383:0] chain;
    logic [31:0]  cut_seed;
    logic [31:0]  cut_fine;
    logic [31:0]  cut_chi;
    logic [31:0]  status;
    logic [255:0] count_image;
    logic         drain_image;
    logic         active_sync;
    logic         active_seen;
    logic         cut_ack_sync;
    logic         snap_req_sync;
    logic         started;
    logic         cut_pending;
    logic         cut_start;
    logic         cut_busy;
    logic         snap_load;
    logic         chain_step;
    logic         cut_write;
    logic         ring_reset;
    logic         chain_clk;
    logic         cut_clk;
    logic         hold_clk;
    logic         image_clk;

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------

    sync_2ff u_active_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_active),
        .q     (active_sync)
    );

    sync_2ff u_cut_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cut_ack),
        .q     (cut_ack_sync)
    );

    sync_2ff u_snap_req_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (snap_req),
        .q     (snap_req_sync)
    );

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    // The wide ring registers load through clock gates rather than
    // enable muxes, which would cost two cells per bit. The gates of the
    // registers with a reset value also open during reset, so that a
    // simulation whose reset is low from time zero still loads them.
    assign chain_step = ring_capture | (ring_shift & ~ring_update);
    assign cut_write  = ring_update & ~ring_capture;
    assign ring_reset = ~ring_rst_n;

    clock_gate u_chain_gate (
        .clk     (ring_clk),
        .enable  (chain_step | ring_reset),
        .scan_en (scan_en),
        .gclk    (chain_clk)
    );

    clock_gate u_cut_gate (
        .clk     (ring_clk),
        .enable  (cut_write | ring_reset),
        .scan_en (scan_en),
        .gclk    (cut_clk)
    );

    clock_gate u_hold_gate (
        .clk     (ring_clk),
        .enable  (cut_start),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    clock_gate u_image_gate (
        .clk     (ring_clk),
        .enable  (snap_load | ring_reset),
        .scan_en (scan_en),
        .gclk    (image_clk)
    );

    // ------------------------------------------------------------------
    // Status word
    // ------------------------------------------------------------------

    assign status = {20'd0, REVISION, 1'b0, LANE_COUNT, 1'b0, cut_busy, drain_image, active_sync};

    // ------------------------------------------------------------------
    // Chain and cut registers
    // ------------------------------------------------------------------

    always_ff @(posedge chain_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            chain <= '0;
        end else if (ring_capture) begin
            chain <= {count_image, status, cut_chi, cut_fine, cut_seed};
        end else begin
            chain <= {ring_si, chain[383:1]};
        end
    end

    always_ff @(posedge cut_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cut_seed <= SEED_RESET;
            cut_fine <= FINE_RESET;
            cut_chi  <= CHI_RESET;
        end else begin
            cut_seed <= chain[31:0];
            cut_fine <= chain[63:32];
            cut_chi  <= chain[95:64];
        end
    end

    assign ring_so = chain[0];

    // ------------------------------------------------------------------
    // Cut transfer to the core
    // ------------------------------------------------------------------

    // A transfer is owed after the ring leaves reset, after an update and
    // when the core comes out of reset. The owed transfer waits until the
    // previous handshake is back to idle.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            started     <= 1'b0;
            active_seen <= 1'b0;
        end else begin
            started     <= 1'b1;
            active_seen <= active_sync;
        end
    end

    assign cut_start = cut_pending & ~cut_req & ~cut_ack_sync;
    assign cut_busy  = cut_pending | cut_req | cut_ack_sync;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cut_pending <= 1'b0;
        end else if (cut_write || !started || (active_sync && !active_seen)) begin
            cut_pending <= 1'b1;
        end else if (cut_start) begin
            cut_pending <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cut_req <= 1'b0;
        end else if (cut_start) begin
            cut_req <= 1'b1;
        end else if (cut_ack_sync) begin
            cut_req <= 1'b0;
        end
    end

    // holding register, no reset, stable while the request is high
    always_ff @(posedge hold_clk) begin
        cut_hold <= {cut_chi[11:0], cut_fine[23:0], cut_seed[27:0]};
    end

    // ------------------------------------------------------------------
    // Counter snapshot from the core
    // ------------------------------------------------------------------

    assign snap_load = snap_req_sync & ~snap_ack;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            snap_ack <= 1'b0;
        end else begin
            snap_ack <= snap_req_sync;
        end
    end

    always_ff @(posedge image_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            count_image <= '0;
            drain_image <= 1'b0;
        end else begin
            count_image <= snap_hold[255:0];
            drain_image <= snap_hold[256];
        end
    end

endmodule
