// ------------------------------------------------------------------
// link_path.sv    Link 1 receiver and its inner binner, both copies
// ------------------------------------------------------------------

// In the top, link 1's hit_data feeds only the plane 1 binner, so the
// pair is compared at the binner's outputs.
`define LINK_PATH(NAME, RECEIVER) \
module NAME #(parameter int LANES = 3) ( \
    input  logic                  clk, \
    input  logic                  rst_n, \
    input  logic                  scan_en, \
    input  logic                  link_valid, \
    input  logic [31:0]           link_data, \
    input  logic                  link_eof, \
    output logic                  link_ready, \
    input  logic                  mark_accept, \
    input  logic                  drain, \
    output logic                  hit_joined, \
    output logic                  hit_late, \
    output logic                  eof_late, \
    output logic                  discarded, \
    input  logic [1:0]            in_bank3, \
    input  logic                  in_parity, \
    input  logic                  ev_open, \
    input  logic [LANES-1:0]      occ_request, \
    input  logic [LANES-1:0][1:0] occ_bank, \
    input  logic [LANES-1:0][6:0] occ_bin_even, \
    input  logic [LANES-1:0][6:0] occ_bin_odd, \
    output logic [LANES-1:0][3:0] occ_bits, \
    output logic                  wr_valid, \
    output logic                  wr_odd, \
    output logic [7:0]            wr_address, \
    output logic [31:0]           wr_data, \
    output logic                  overflow \
); \
    logic        hit_valid; \
    logic [31:0] hit_data; \
    RECEIVER u_link (.*); \
    inner_binner #(.LANES(LANES)) u_inner (.*); \
endmodule

`LINK_PATH(link_path, link_rx)
`LINK_PATH(link_path_mutant, link_rx_mutant)
