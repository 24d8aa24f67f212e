// ------------------------------------------------------------------
// divide_by_three.sv    Exact floor division by three
// ------------------------------------------------------------------

module divide_by_three (
    input  logic [10:0] value,
    output logic [9:0]  quotient
);

    // Long division from the top bit with a two-bit remainder. The
    // quotient of an 11-bit value is below 683, so its top bit is dropped.
    logic [10:0] digit;
    logic [2:0]  partial;
    logic [1:0]  remainder;

    always_comb begin
        remainder = 2'd0;
        for (int bit_index = 10; bit_index >= 0; bit_index--) begin
            partial          = {remainder, value[bit_index]};
            digit[bit_index] = partial >= 3'd3;
            remainder        = digit[bit_index] ? 2'(partial - 3'd3) : partial[1:0];
        end
    end

    assign quotient = digit[9:0];

endmodule
