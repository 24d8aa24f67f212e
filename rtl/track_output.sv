// ------------------------------------------------------------------
// track_output.sv    Closed frame buffer and track port registers
// ------------------------------------------------------------------

module track_output (
    input  logic              clk,
    input  logic              rst_n,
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

    always_ff @(posedge clk) begin
        if (closed_valid) begin
            buffer_frame <= closed_tracks[0][63:60];
            for (int entry = 0; entry < 16; entry++) begin
                buffer[entry] <= closed_tracks[entry][59:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Send in entry order
    // ------------------------------------------------------------------
    logic [3:0]  next_index;
    logic [15:0] next;
    logic [59:0] next_track;
    logic        launch;

    always_comb begin
        next_index = '0;
        for (int entry = 15; entry >= 0; entry--) begin
            if (pending[entry]) begin
                next_index = 4'(entry);
            end
        end
    end

    assign next       = pending & (~pending + 1'b1);
    assign launch     = (ev_send | sending) & (|pending);
    assign next_track = buffer[next_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= '0;
            sending     <= 1'b0;
            track_valid <= 1'b0;
            track_data  <= '0;
        end else begin
            if (closed_valid) begin
                pending <= closed_mask;
            end else if (launch) begin
                pending <= pending & ~next;
            end
            sending     <= launch & ~closed_valid;
            track_valid <= launch;
            track_data  <= launch ? {buffer_frame, next_track} : '0;
        end
    end

    assign sent = track_valid;

endmodule
