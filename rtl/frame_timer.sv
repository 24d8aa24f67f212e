// ------------------------------------------------------------------
// frame_timer.sv    Marker acceptance, drain and frame schedule
// ------------------------------------------------------------------

module frame_timer #(
    parameter int CLOSE_EDGE = 157
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       frame_mark,
    output logic       mark_accept,
    output logic       drain,
    output logic       frame_end,
    output logic [1:0] in_bank3,
    output logic       in_parity,
    output logic       ev_open,
    output logic       ev_swap,
    output logic [3:0] ev_frame,
    output logic [1:0] ev_bank3,
    output logic       ev_close_ahead,
    output logic       ev_send,
    output logic       frame_closed,
    output logic       marker_ignored
);

    // ------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------

    // The timers count 1 in cycle 1 of a closing marker, and each event
    // is registered once more before it loads at its edge. The close goes
    // out one edge early, because the arbiter in the east strip registers
    // it again beside its table.
    localparam logic [7:0] CLOSE_TICK = 8'(CLOSE_EDGE - 3);
    localparam logic [7:0] SEND_TICK  = 8'd174;

    logic       mark_pin;
    logic [3:0] open_frame;
    logic [7:0] since_mark;
    logic       armed;
    logic       closing;
    logic       accept_1;
    logic       accept_2;
    logic       close_1;
    logic       close_2;
    logic [1:0] slot_active;
    logic [7:0] slot_count [2];
    logic       slot_next;
    logic       close_tick;
    logic       send_tick;

    // ------------------------------------------------------------------
    // Marker pin and spacing
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_pin <= 1'b0;
        end else begin
            mark_pin <= frame_mark;
        end
    end

    // since_mark counts edges from the last accepted marker, or from
    // the edge at which the core left reset, and stops at 128
    assign armed = since_mark[7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_mark <= 8'd0;
        end else if (mark_accept) begin
            since_mark <= 8'd1;
        end else if (!armed) begin
            since_mark <= since_mark + 8'd1;
        end
    end

    assign mark_accept    = mark_pin & armed;
    assign marker_ignored = mark_pin & ~armed;
    assign closing        = mark_accept & ~drain;
    assign frame_closed   = closing;

    // ------------------------------------------------------------------
    // Drain after core reset
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= 1'b1;
        end else if (mark_accept) begin
            drain <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Marker events, cycles 1 to 3
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_1 <= 1'b0;
            accept_2 <= 1'b0;
            ev_open  <= 1'b0;
            close_1  <= 1'b0;
            close_2  <= 1'b0;
            ev_swap  <= 1'b0;
        end else begin
            accept_1 <= mark_accept;
            accept_2 <= accept_1;
            ev_open  <= accept_2;
            close_1  <= closing;
            close_2  <= close_1;
            ev_swap  <= close_2;
        end
    end

    assign frame_end = accept_1;

    // ------------------------------------------------------------------
    // Frame numbers
    // ------------------------------------------------------------------

    // the open frame's number steps at edge 2, after the closing frame's
    // last hit has left the link receivers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_frame <= 4'd0;
            in_bank3 <= 2'd0;
            ev_frame <= 4'd0;
            ev_bank3 <= 2'd0;
        end else if (close_1) begin
            open_frame <= open_frame + 4'd1;
            in_bank3 <= (in_bank3 == 2'd2) ? 2'd0 : in_bank3 + 2'd1;
            ev_frame <= open_frame;
            ev_bank3 <= in_bank3;
        end
    end

    assign in_parity = open_frame[0];

    // ------------------------------------------------------------------
    // Close and send timers
    // ------------------------------------------------------------------

    // Two timers alternate because the events of one closing marker run
    // to edge 176, past the earliest next marker at edge 128.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_next <= 1'b0;
        end else if (closing) begin
            slot_next <= ~slot_next;
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_active[s] <= 1'b0;
                slot_count[s]  <= 8'd0;
            end else if (closing && slot_next == s[0]) begin
                slot_active[s] <= 1'b1;
                slot_count[s]  <= 8'd1;
            end else if (slot_active[s]) begin
                slot_active[s] <= slot_count[s] != SEND_TICK;
                slot_count[s]  <= slot_count[s] + 8'd1;
            end
        end
    end

    assign close_tick = (slot_active[0] && slot_count[0] == CLOSE_TICK) ||
                        (slot_active[1] && slot_count[1] == CLOSE_TICK);
    assign send_tick  = (slot_active[0] && slot_count[0] == SEND_TICK) ||
                        (slot_active[1] && slot_count[1] == SEND_TICK);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_close_ahead <= 1'b0;
            ev_send        <= 1'b0;
        end else begin
            ev_close_ahead <= close_tick;
            ev_send        <= send_tick;
        end
    end

endmodule
