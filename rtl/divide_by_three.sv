// ------------------------------------------------------------------
// divide_by_three.sv    Exact floor division by three
// ------------------------------------------------------------------

module divide_by_three (
    input  logic [11:0] value,
    output logic [9:0]  quotient
);

    // 2731 = 2^13 / 3 rounded up = 2^11 + 2^9 + 2^7 + 2^5 + 2^3 + 2^1 + 2^0.
    // The product error stays below one third for every value under
    // 8192, so the floor is exact. Values above 3071 would overflow the
    // 10-bit quotient and never occur. The terms are written out because
    // the shift sum maps to a shallower tree than the multiply operator.
    logic [23:0] product;

    assign product = {1'b0, value, 11'b0}
                   + {3'b0, value, 9'b0}
                   + {5'b0, value, 7'b0}
                   + {7'b0, value, 5'b0}
                   + {9'b0, value, 3'b0}
                   + {11'b0, value, 1'b0}
                   + {12'b0, value};

    assign quotient = product[22:13];

endmodule
