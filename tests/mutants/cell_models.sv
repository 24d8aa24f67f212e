// ------------------------------------------------------------------
// cell_models.sv    Formal models of the kit cells in the RTL
// ------------------------------------------------------------------

// latch_posedge_precontrol: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
