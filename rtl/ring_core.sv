// ------------------------------------------------------------------
// ring_core.sv    Core side of the ring: counters and cut sets
// ------------------------------------------------------------------

module ring_core (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [15:0][2:0] count_inc,
    input  logic             drain,
    input  logic             ev_open,
    input  logic             ev_swap,
    input  logic             ev_parity,
    output logic             core_active,
    input  logic             cut_req,
    output logic             cut_ack,
    input  logic [63:0]      cut_hold,
    output logic             snap_req,
    input  logic             snap_ack,
    output logic [256:0]     snap_hold,
    output logic [9:0]       seed_dcol,
    output logic [9:0]       seed_drow,
    output logic [7:0]       seed_dtime,
    output logic [1:0][7:0]  fine_dcol,
    output logic [1:0][7:0]  fine_drow,
    output logic [1:0][7:0]  fine_dtime,
    output logic [1:0][11:0] chi_cut
);

    // ------------------------------------------------------------------
    // Cut reset values
    // ------------------------------------------------------------------

    // field order as in the holding register: chi, fine, seed
    localparam logic [63:0] CUT_RESET = {12'd200, 8'd3, 8'd6, 8'd6, 8'd6, 10'd48, 10'd48};
    localparam logic [35:0] LANE_RESET = CUT_RESET[63:28];

    logic                   cut_req_sync;
    logic                   snap_ack_sync;
    logic [63:0]            cut_copy;
    logic [63:0]            open_set;
    logic [15:0][2:0]       inc_reg;
    logic [15:0][15:0]      counter;
    logic                   snap_start;
    logic                   core_reset;
    logic                   copy_load;
    logic                   copy_clk;
    logic                   open_clk;
    logic                   hold_clk;

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------

    sync_2ff u_cut_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cut_req),
        .q     (cut_req_sync)
    );

    sync_2ff u_snap_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snap_ack),
        .q     (snap_ack_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_active <= 1'b0;
        end else begin
            core_active <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Cut copy
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_ack <= 1'b0;
        end else begin
            cut_ack <= cut_req_sync;
        end
    end

    // Registers that load only on an event sit behind a clock gate, which
    // saves the enable mux of every bit. The gates of the registers with
    // a reset value also open during reset, so that a simulation whose
    // reset is low from time zero still loads them.
    assign core_reset = ~rst_n;
    assign copy_load  = cut_req_sync & ~cut_ack;

    clock_gate u_copy_gate (
        .clk     (clk),
        .enable  (copy_load | core_reset),
        .scan_en (scan_en),
        .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_copy <= CUT_RESET;
        end else begin
            cut_copy <= cut_hold;
        end
    end

    // ------------------------------------------------------------------
    // Frame cut sets
    // ------------------------------------------------------------------

    // At edge 4 of a marker the open set passes to the closing frame's
    // lane set and the copy becomes the new frame's set.
    clock_gate u_open_gate (
        .clk     (clk),
        .enable  (ev_open | core_reset),
        .scan_en (scan_en),
        .gclk    (open_clk)
    );

    always_ff @(posedge open_clk or negedge rst_n) begin
        if (!rst_n) begin
            open_set <= CUT_RESET;
        end else begin
            open_set <= cut_copy;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_lane_set
        logic        lane_load;
        logic        lane_clk;
        logic [35:0] lane_set;

        assign lane_load = ev_swap & (ev_parity == p[0]);

        clock_gate u_lane_gate (
            .clk     (clk),
            .enable  (lane_load | core_reset),
            .scan_en (scan_en),
            .gclk    (lane_clk)
        );

        always_ff @(posedge lane_clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_set <= LANE_RESET;
            end else begin
                lane_set <= open_set[63:28];
            end
        end

        assign fine_dcol[p]  = lane_set[7:0];
        assign fine_drow[p]  = lane_set[15:8];
        assign fine_dtime[p] = lane_set[23:16];
        assign chi_cut[p]    = lane_set[35:24];
    end

    assign seed_dcol  = open_set[9:0];
    assign seed_drow  = open_set[19:10];
    assign seed_dtime = open_set[27:20];

    // ------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------

    // increments are registered first to keep the unit logic out of the
    // adder stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inc_reg <= '0;
            counter <= '0;
        end else begin
            inc_reg <= count_inc;
            for (int i = 0; i < 16; i++) begin
                counter[i] <= counter[i] + 16'(inc_reg[i]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Counter snapshot to the ring
    // ------------------------------------------------------------------

    // core_active keeps the snapshot idle during reset, so the holding
    // register never changes under a ring load that is still running
    assign snap_start = core_active & ~snap_req & ~snap_ack_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_req <= 1'b0;
        end else if (snap_start) begin
            snap_req <= 1'b1;
        end else if (snap_ack_sync) begin
            snap_req <= 1'b0;
        end
    end

    clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (snap_start),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        snap_hold <= {drain, counter};
    end

endmodule
