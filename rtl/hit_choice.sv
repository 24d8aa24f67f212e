// ------------------------------------------------------------------
// hit_choice.sv    Nearest passing word of one inner plane
// ------------------------------------------------------------------

module hit_choice (
    input  logic [2:0]       pass,
    input  logic [2:0][10:0] key,
    output logic             found,
    output logic [2:0]       select
);

    // A key is {distance, upper bin, slot}, so the smallest key is the
    // nearest word with ties to the lower bin, then to slot 0. Keys of
    // passing candidates never match.
    logic [2:0][2:0] beats;

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            for (int other = 0; other < 3; other++) begin
                if (other == c) begin
                    beats[c][other] = 1'b1;
                end else begin
                    beats[c][other] = !pass[other] || key[c] < key[other];
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            select[c] = pass[c] && (&beats[c]);
        end
    end

    assign found = |pass;

endmodule
