// ------------------------------------------------------------------
// count_check.sv    Counter increments, original against mutant 16
// ------------------------------------------------------------------

`define COUNT_PORTS \
    input  logic             frame_closed, \
    input  logic             marker_ignored, \
    input  logic [3:0]       hit_joined, \
    input  logic [3:0]       hit_late, \
    input  logic [3:0]       eof_late, \
    input  logic [3:0]       discarded, \
    input  logic             outer_overflow0, \
    input  logic             outer_overflow3, \
    input  logic             bin_overflow1, \
    input  logic             bin_overflow2, \
    input  logic             seed_overflow, \
    input  logic             seed_issued, \
    input  logic [LANES-1:0] candidate, \
    input  logic [LANES-1:0] chi_rejected, \
    input  logic             tracks_lost, \
    input  logic             tracks_replaced, \
    input  logic             sent, \
    output logic [15:0][2:0] count_inc

module count_original #(parameter int LANES = 3) (`COUNT_PORTS);
`include "count_original.svh"
endmodule

module count_mutant #(parameter int LANES = 3) (`COUNT_PORTS);
`include "count_mutant.svh"
endmodule

module count_check #(parameter int LANES = 3) (
    input  logic             frame_closed,
    input  logic             marker_ignored,
    input  logic [3:0]       hit_joined,
    input  logic [3:0]       hit_late,
    input  logic [3:0]       eof_late,
    input  logic [3:0]       discarded,
    input  logic             outer_overflow0,
    input  logic             outer_overflow3,
    input  logic             bin_overflow1,
    input  logic             bin_overflow2,
    input  logic             seed_overflow,
    input  logic             seed_issued,
    input  logic [LANES-1:0] candidate,
    input  logic [LANES-1:0] chi_rejected,
    input  logic             tracks_lost,
    input  logic             tracks_replaced,
    input  logic             sent
);

    logic [15:0][2:0] original;
    logic [15:0][2:0] mutant;

    count_original #(.LANES(LANES)) u_original (.count_inc(original), .*);
    count_mutant   #(.LANES(LANES)) u_mutant   (.count_inc(mutant), .*);

    // at most one candidate a cycle, proved on the design in top_invariants
    always_comb begin
`ifndef FREE_CANDIDATES
        one_candidate : assume ((candidate & (candidate - 1'b1)) == '0);
`endif
        increments_equal : assert (original == mutant);
    end

endmodule
