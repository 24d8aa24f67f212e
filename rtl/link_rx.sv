// ------------------------------------------------------------------
// link_rx.sv    Hit link receiver with end-of-frame rules
// ------------------------------------------------------------------

module link_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_valid,
    input  logic [31:0] link_data,
    input  logic        link_eof,
    output logic        link_ready,
    input  logic        mark_accept,
    input  logic        drain,
    output logic        hit_valid,
    output logic [31:0] hit_data,
    output logic        hit_joined,
    output logic        hit_late,
    output logic        eof_late,
    output logic        discarded
);

    logic        waiting;
    logic        late;
    logic        waiting_next;
    logic        late_next;
    logic        valid_pin;
    logic        eof_pin;
    logic [31:0] data_pin;
    logic        ready_seen;
    logic        transfer;
    logic        hit;
    logic        eof;
    logic        drain_next;
    logic        eof_offered;
    logic        ready_next;

    // ------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------

    // ready_seen keeps the ready level that the sender saw at the edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pin  <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            valid_pin  <= link_valid;
            ready_seen <= link_ready;
        end
    end

    always_ff @(posedge clk) begin
        eof_pin  <= link_eof;
        data_pin <= link_data;
    end

    assign transfer = valid_pin & ready_seen;
    assign hit      = transfer & ~eof_pin;
    assign eof      = transfer & eof_pin;

    // ------------------------------------------------------------------
    // End-of-frame state
    // ------------------------------------------------------------------

    // Open is neither waiting nor late. Wait holds ready low until the
    // marker, and Late drops hits until the owed end-of-frame.
    always_comb begin
        waiting_next = waiting;
        late_next    = late;
        hit_joined   = 1'b0;
        hit_late     = 1'b0;
        eof_late     = 1'b0;
        discarded    = 1'b0;
        if (drain) begin
            waiting_next = 1'b0;
            late_next    = 1'b0;
            discarded    = transfer;
        end else if (waiting) begin
            if (mark_accept) begin
                waiting_next = 1'b0;
            end
        end else if (late) begin
            hit_late = hit;
            eof_late = eof;
            if (eof && !mark_accept) begin
                late_next = 1'b0;
            end
        end else begin
            hit_joined = hit;
            if (eof && !mark_accept) begin
                waiting_next = 1'b1;
            end else if (!eof && mark_accept) begin
                late_next = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            late    <= 1'b0;
        end else begin
            waiting <= waiting_next;
            late    <= late_next;
        end
    end

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    // Ready drops for the cycle that follows an end-of-frame transfer, so
    // the offered end-of-frame is decoded from the pins ahead of the
    // register. The drain never stalls.
    assign drain_next  = drain & ~mark_accept;
    assign eof_offered = link_valid & link_eof & link_ready;
    assign ready_next  = drain_next | (~eof_offered & ~waiting_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_ready <= 1'b0;
        end else begin
            link_ready <= ready_next;
        end
    end

    // ------------------------------------------------------------------
    // Hit output
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
        end else begin
            hit_valid <= hit_joined;
        end
    end

    always_ff @(posedge clk) begin
        if (hit_joined) begin
            hit_data <= data_pin;
        end
    end

endmodule
