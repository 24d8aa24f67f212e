// ------------------------------------------------------------------
// hit_choice.sv    Nearest passing word of one inner plane
// ------------------------------------------------------------------

module hit_choice (
    input  logic [3:0]      pass,
    input  logic [3:0][8:0] distance,
    input  logic            low_odd,
    output logic            found,
    output logic [3:0]      select
);

    // Candidate c is bin {c[0]} (0 even, 1 odd) and slot c[1]. On equal
    // distance the lower bin wins, then slot 0.
    logic [3:0][1:0] rank;
    logic [3:0][3:0] beats;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            rank[c] = {c[0] ^ low_odd, c[1]};
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int other = 0; other < 4; other++) begin
                if (other == c) begin
                    beats[c][other] = 1'b1;
                end else if (distance[c] == distance[other]) begin
                    beats[c][other] = !pass[other] || rank[c] < rank[other];
                end else begin
                    beats[c][other] = !pass[other] || distance[c] < distance[other];
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            select[c] = pass[c] && (&beats[c]);
        end
    end

    assign found = |pass;

endmodule
