// ------------------------------------------------------------------
// track_output.sv    Closed frame buffer and track port registers
// ------------------------------------------------------------------

module track_output (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              closed_valid,
    input  logic [15:0][63:0] closed_tracks,
    input  logic [15:0]       closed_mask,
    input  logic              ev_send,
    output logic              track_valid,
    output logic [63:0]       track_data,
    output logic              sent
);

    // ------------------------------------------------------------------
    // Frame buffer
    // ------------------------------------------------------------------
    // Every track of a closed frame carries the same frame number, so it
    // is held once.
    logic [15:0][59:0] buffer;
    logic [3:0]        buffer_frame;
    logic [15:0]       pending;
    logic              sending;
    logic              buffer_clk;

    clock_gate u_buffer_gate (
        .clk     (clk),
        .enable  (closed_valid),
        .scan_en (scan_en),
        .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer_frame <= closed_tracks[0][63:60];
        for (int entry = 0; entry < 16; entry++) begin
            buffer[entry] <= closed_tracks[entry][59:0];
        end
    end

    // ------------------------------------------------------------------
    // Send in entry order
    // ------------------------------------------------------------------
    // The lowest pending entry is kept one-hot in a register of its own,
    // so the track select is one AND-OR level after flops.
    logic [15:0] next;
    logic [15:0] pending_next;
    logic [59:0] next_track;
    logic        launch;
    logic        send_clk;

    assign launch = (ev_send | sending) & (|pending);

    always_comb begin
        if (closed_valid) begin
            pending_next = closed_mask;
        end else begin
            pending_next = pending & ~next;
        end
    end

    always_comb begin
        next_track = '0;
        for (int entry = 0; entry < 16; entry++) begin
            next_track = next_track | ({60{next[entry]}} & buffer[entry]);
        end
    end

    // pending and next change only at a close or a launch, since next is
    // always the lowest pending bit. Both sit behind a gate that opens
    // only then, so pending_next needs no hold term.

    clock_gate u_send_gate (
        .clk     (clk),
        .enable  (closed_valid | launch),
        .scan_en (scan_en),
        .gclk    (send_clk)
    );

    always_ff @(posedge send_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            next    <= '0;
        end else begin
            pending <= pending_next;
            next    <= pending_next & (~pending_next + 1'b1);
        end
    end

    // the track port registers stay on the free-running clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending     <= 1'b0;
            track_valid <= 1'b0;
            track_data  <= '0;
        end else begin
            sending     <= launch & ~closed_valid;
            track_valid <= launch;
            track_data  <= launch ? {buffer_frame, next_track} : '0;
        end
    end

    assign sent = track_valid;

endmodule
