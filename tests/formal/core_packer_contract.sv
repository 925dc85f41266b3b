// The transaction core's sources keep to the transmit packer's append
// contract (tests/cases/packer_contract.sv) once a reset has been seen, from
// any power-up, with every input of the core free and its memories left as
// black boxes whose outputs are free:
//   - an intake chunk is either the two request slots in a cycle of
//     intake_grant, or an eight-slot beat while room_now;
//   - a replay chunk is two or eight slots long, and comes while room_now.
module core_packer_contract #(
    parameter int ENTRIES = 124
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         fab_req_valid,
    output logic         fab_req_ready,
    input  logic [95:0]  fab_req_header,
    input  logic [255:0] fab_req_data,
    input  logic         fab_req_last,
    output logic         fab_cpl_valid,
    input  logic         fab_cpl_ready,
    output logic [95:0]  fab_cpl_header,
    output logic [255:0] fab_cpl_data,
    output logic         fab_cpl_last,
    output logic         fab_link_up,
    input  logic         rx_flit_valid,
    input  logic [255:0] rx_flit,
    input  logic         rx_aligned,
    input  logic         rx_ack_seen,
    input  logic         rx_fault,
    input  logic         lanes_up,
    input  logic         tx_up,
    input  logic         tx_flit_ready,
    output logic         rx_restart,
    output logic         tx_flit_valid,
    output logic [255:0] tx_flit,
    output logic         tx_send_lrst,
    output logic         lrst_round
);

    logic reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    transaction_core #(
        .ENTRIES(ENTRIES)
    ) u_core (
        .*
    );

    logic       intake_valid;
    logic [3:0] intake_length;
    logic       intake_grant;
    logic       replay_valid;
    logic [3:0] replay_length;
    logic       room_now;

    assign intake_valid = u_core.u_transmit_packer.intake_chunk_valid;
    assign intake_length = u_core.u_transmit_packer.intake_chunk_length;
    assign intake_grant = u_core.u_transmit_packer.intake_grant;
    assign replay_valid = u_core.u_transmit_packer.replay_chunk_valid;
    assign replay_length = u_core.u_transmit_packer.replay_chunk_length;
    assign room_now = u_core.u_transmit_packer.room_now;

    always_comb begin
        if (reset_seen) begin
            if (intake_valid) begin
                assert (((intake_length == 4'd2) && intake_grant) || ((intake_length == 4'd8) && room_now));
            end
            if (replay_valid) begin
                assert ((replay_length == 4'd2) || (replay_length == 4'd8));
                assert (room_now);
            end
        end
    end

endmodule
