// ------------------------------------------------------------------
// top_invariants.sv    Issue-order invariants behind mutants 16, predict_time
// ------------------------------------------------------------------

module top_invariants #(
    parameter int LANES = 3
) (
    input  logic             clk,
    input  logic             core_reset_n,
    input  logic [LANES-1:0] seed_valid,
    input  logic [LANES-1:0] candidate
);

    // seeds seen in the three edges before, as a lane's stage_valid[3:1]
    logic [LANES-1:0][3:1] recent;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            recent <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                recent[l] <= {recent[l][2:1], seed_valid[l]};
            end
        end
    end

    logic [LANES-1:0] too_close;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign too_close[l] = seed_valid[l] && (|recent[l]);
    end

    always_comb begin
        one_candidate : assert ((candidate & (candidate - 1'b1)) == '0);
        seed_spacing  : assert (too_close == '0);
    end

endmodule

bind longbill_tf top_invariants #(.LANES(LANES)) u_invariants (.*);
