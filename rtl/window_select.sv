// ------------------------------------------------------------------
// window_select.sv    Two-bin read window around a predicted column
// ------------------------------------------------------------------

module window_select (
    input  logic [9:0] column,
    output logic [6:0] bin_even,
    output logic [6:0] bin_odd,
    output logic       low_odd
);

    logic [6:0] bin;
    logic [6:0] low_bin;

    assign bin = column[9:3];

    // nearer neighbour, clamped at the edges
    always_comb begin
        if (column[2]) begin
            low_bin = (bin == 7'd127) ? 7'd126 : bin;
        end else begin
            low_bin = (bin == 7'd0) ? 7'd0 : bin - 7'd1;
        end
    end

    // the odd bin of the pair shares the lower bin's half, the even bin
    // moves up one half when the lower bin is odd
    assign low_odd  = low_bin[0];
    assign bin_odd  = {low_bin[6:1], 1'b1};
    assign bin_even = {low_bin[6:1] + {5'd0, low_bin[0]}, 1'b0};

endmodule
