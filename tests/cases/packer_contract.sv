// Transmit packer behind sources that keep to its append contract
//
// Inside the transaction core the packer's sources append message pieces of
// two lengths only, and only where the packer has made room for them:
//   - the intake's two request slots only in the cycle of intake_grant;
//   - the replay unit's two request slots in the cycle after replay_grant,
//     when the grant cycle appended nothing and left the window empty, so
//     room_now is high;
//   - eight-slot payload beats, of either source, only while room_now.
// Here every input is free but the chunk valids, which pass only under those
// conditions, and the lengths, which are two or eight. Any input sequence of
// the real sources is therefore one of this wrapper's input sequences.
module packer_contract (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         enable,

    input  logic         tx_flit_ready,
    output logic         tx_flit_valid,
    output logic [255:0] tx_flit,

    input  logic         intake_want,
    input  logic         intake_write,
    input  logic         intake_busy,
    input  logic         intake_chunk_valid,
    input  logic         intake_chunk_beat,
    input  logic [255:0] intake_chunk_slots,
    output logic         intake_grant,
    output logic         room_now,

    input  logic         replay_want,
    input  logic         replay_busy,
    input  logic         replay_chunk_valid,
    input  logic         replay_chunk_beat,
    input  logic [255:0] replay_chunk_slots,
    output logic         replay_grant,

    input  logic [6:0]   credit_pending,
    output logic         credit_taken
);

    logic       intake_valid;
    logic       replay_valid;
    logic [3:0] intake_length;
    logic [3:0] replay_length;

    assign intake_length = intake_chunk_beat ? 4'd8 : 4'd2;
    assign replay_length = replay_chunk_beat ? 4'd8 : 4'd2;
    assign intake_valid = intake_chunk_valid & (intake_chunk_beat ? room_now : intake_grant);
    assign replay_valid = replay_chunk_valid & room_now;

    transmit_packer u_packer (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .enable             (enable),
        .tx_flit_ready      (tx_flit_ready),
        .tx_flit_valid      (tx_flit_valid),
        .tx_flit            (tx_flit),
        .intake_want        (intake_want),
        .intake_write       (intake_write),
        .intake_busy        (intake_busy),
        .intake_chunk_valid (intake_valid),
        .intake_chunk_length(intake_length),
        .intake_chunk_slots (intake_chunk_slots),
        .intake_grant       (intake_grant),
        .room_now           (room_now),
        .replay_want        (replay_want),
        .replay_busy        (replay_busy),
        .replay_chunk_valid (replay_valid),
        .replay_chunk_length(replay_length),
        .replay_chunk_slots (replay_chunk_slots),
        .replay_grant       (replay_grant),
        .credit_pending     (credit_pending),
        .credit_taken       (credit_taken)
    );

endmodule
