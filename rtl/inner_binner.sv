// ------------------------------------------------------------------
// inner_binner.sv    Inner-plane bin slots, occupancy, SRAM write bus
// ------------------------------------------------------------------

module inner_binner #(
    parameter int LANES = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // link side, cycle c+1
    input  logic                  hit_valid,
    input  logic [31:0]           hit_data,
    input  logic [1:0]            in_bank3,
    input  logic                  in_parity,

    // occupancy clear of the opening frame
    input  logic                  ev_open,

    // lane occupancy reads, {odd slot 1, odd slot 0, even slot 1, even slot 0}
    input  logic [LANES-1:0]      occ_request,
    input  logic [LANES-1:0][1:0] occ_bank,
    input  logic [LANES-1:0][6:0] occ_bin_even,
    input  logic [LANES-1:0][6:0] occ_bin_odd,
    output logic [LANES-1:0][3:0] occ_bits,

    // SRAM write bus, loaded at edge c+4
    output logic                  wr_valid,
    output logic                  wr_odd,
    output logic [7:0]            wr_address,
    output logic [31:0]           wr_data,

    // counter event
    output logic                  overflow
);

    // ------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------

    logic         stage1_valid;
    logic [1:0]   stage1_bank3;
    logic         stage1_parity;
    logic [31:0]  stage1_hit;
    logic         stage2_valid;
    logic [1:0]   stage2_bank3;
    logic [2:0]   stage2_bank;
    logic         stage2_parity;
    logic [31:0]  stage2_hit;
    logic [127:0] stage2_bin;
    logic [1:0]   stage2_looked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= hit_valid;
            stage2_valid <= stage1_valid;
        end
    end

    // ------------------------------------------------------------------
    // Occupancy banks
    // ------------------------------------------------------------------

    logic [2:0][127:0][1:0] occupancy;
    logic [2:0][127:0][1:0] occupancy_set;
    logic [2:0][127:0][1:0] occupancy_keep;
    logic [6:0]             bin;
    logic [1:0]             looked;
    logic                   follows;
    logic [1:0]             bin_occupied;
    logic                   slot;
    logic                   accept;
    logic                   cleared;

    // The slot pair is read a stage early, from the bank as it stands
    // before the hit ahead writes it. When that hit goes into the same
    // bin of the same bank, its slot is added here, and a bank cleared at
    // the same edge reads empty.
    assign looked  = occupancy[stage1_bank3][stage1_hit[31:25]];
    assign follows = accept & (stage2_bank3 == stage1_bank3) & (stage2_hit[31:25] == stage1_hit[31:25]);
    assign cleared = ev_open & (in_bank3 == stage1_bank3);

    always_ff @(posedge clk) begin
        stage1_bank3  <= in_bank3;
        stage1_parity <= in_parity;
        stage1_hit    <= hit_data;
        stage2_bank3  <= stage1_bank3;
        stage2_bank   <= 3'(1) << stage1_bank3;
        stage2_bin    <= 128'(1) << stage1_hit[31:25];
        stage2_parity <= stage1_parity;
        stage2_hit    <= stage1_hit;
        stage2_looked <= cleared ? 2'b00 : looked | (follows ? {slot, ~slot} : 2'b00);
    end

    assign bin          = stage2_hit[31:25];
    assign bin_occupied = stage2_looked;
    assign slot         = bin_occupied[0];
    assign accept       = stage2_valid & ~(&bin_occupied);

    // A bank changes only when a hit goes into it or it is cleared, so
    // each holds behind a gate of its own. The gate stays shut in reset,
    // since the asynchronous reset clears the bank without an edge.
    // the cleared bank never holds the hit written at the same edge
    for (genvar b = 0; b < 3; b++) begin : g_bank
        logic bank_write;
        logic bank_clear;
        logic bank_clk;

        assign bank_write = accept & stage2_bank[b];
        assign bank_clear = ev_open & (in_bank3 == 2'(b));

        for (genvar n = 0; n < 128; n++) begin : g_bin
            assign occupancy_set[b][n][0] = bank_write & stage2_bin[n] & ~slot;
            assign occupancy_set[b][n][1] = bank_write & stage2_bin[n] & slot;
        end
        assign occupancy_keep[b] = {256{~bank_clear}};

        clock_gate u_bank_gate (
            .clk     (clk),
            .enable  (bank_write | bank_clear),
            .scan_en (scan_en),
            .gclk    (bank_clk)
        );

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                occupancy[b] <= '0;
            end else begin
                occupancy[b] <= (occupancy[b] | occupancy_set[b]) & occupancy_keep[b];
            end
        end
    end

    // The request is registered here at edge t+4, after its cycle of wire
    // from the lane band, and the answer at edge t+5. Each answer is held
    // until the lane's next request.
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic              request;
        logic [1:0]        request_bank;
        logic [5:0]        request_pair_even;
        logic [5:0]        request_pair_odd;
        logic [2:0][1:0]   even_bits;
        logic [2:0][1:0]   odd_bits;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                request <= 1'b0;
            end else begin
                request <= occ_request[l];
            end
        end

        always_ff @(posedge clk) begin
            if (occ_request[l]) begin
                request_bank      <= occ_bank[l];
                request_pair_even <= occ_bin_even[l][6:1];
                request_pair_odd  <= occ_bin_odd[l][6:1];
            end
        end

        // the pairs are selected in every bank, and the bank last
        for (genvar b = 0; b < 3; b++) begin : g_bank_pair
            assign even_bits[b] = occupancy[b][{request_pair_even, 1'b0}];
            assign odd_bits[b]  = occupancy[b][{request_pair_odd, 1'b1}];
        end

        always_ff @(posedge clk) begin
            if (request) begin
                occ_bits[l][1:0] <= even_bits[request_bank];
                occ_bits[l][3:2] <= odd_bits[request_bank];
            end
        end
    end

    // ------------------------------------------------------------------
    // Write bus
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            overflow <= 1'b0;
        end else begin
            wr_valid <= accept;
            overflow <= stage2_valid & (&bin_occupied);
        end
    end

    always_ff @(posedge clk) begin
        wr_odd     <= bin[0];
        wr_address <= {stage2_parity, bin[6:1], slot};
        wr_data    <= stage2_hit;
    end

endmodule
