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
    logic [6:0] high_bin;

    assign bin = column[9:3];

    // nearer neighbour, clamped at the edges
    always_comb begin
        if (column[2]) begin
            low_bin = (bin == 7'd127) ? 7'd126 : bin;
        end else begin
            low_bin = (bin == 7'd0) ? 7'd0 : bin - 7'd1;
        end
    end

    assign high_bin = low_bin + 7'd1;

    // one bin of the pair is even, the other odd
    assign low_odd  = low_bin[0];
    assign bin_even = low_odd ? high_bin : low_bin;
    assign bin_odd  = low_odd ? low_bin : high_bin;

endmodule
