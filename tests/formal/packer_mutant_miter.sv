// Equivalence of the transmit packer and a mutant of it, both behind sources
// that keep to the packer's append contract (tests/cases/packer_contract.sv).
// The mutant, packer_contract_mutant around transmit_packer_mutant, is made
// from the RTL by the make target that runs this check. The two power up each
// in a state of its own; once a reset has been seen, every output must agree
// in every cycle, the flit whenever it is valid. The clock input is held low
// in every step of the checker, which opens each clock gate's latch before
// the clock edge, as the gate does in the real clock's low phase.
module packer_mutant_miter (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         tx_flit_ready,
    input  logic         intake_want,
    input  logic         intake_write,
    input  logic         intake_busy,
    input  logic         intake_chunk_valid,
    input  logic         intake_chunk_beat,
    input  logic [255:0] intake_chunk_slots,
    input  logic         replay_want,
    input  logic         replay_busy,
    input  logic         replay_chunk_valid,
    input  logic         replay_chunk_beat,
    input  logic [255:0] replay_chunk_slots,
    input  logic [6:0]   credit_pending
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

    logic         original_flit_valid;
    logic [255:0] original_flit;
    logic         original_intake_grant;
    logic         original_room_now;
    logic         original_replay_grant;
    logic         original_credit_taken;
    logic         mutant_flit_valid;
    logic [255:0] mutant_flit;
    logic         mutant_intake_grant;
    logic         mutant_room_now;
    logic         mutant_replay_grant;
    logic         mutant_credit_taken;

    packer_contract u_original (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .enable            (enable),
        .tx_flit_ready     (tx_flit_ready),
        .tx_flit_valid     (original_flit_valid),
        .tx_flit           (original_flit),
        .intake_want       (intake_want),
        .intake_write      (intake_write),
        .intake_busy       (intake_busy),
        .intake_chunk_valid(intake_chunk_valid),
        .intake_chunk_beat (intake_chunk_beat),
        .intake_chunk_slots(intake_chunk_slots),
        .intake_grant      (original_intake_grant),
        .room_now          (original_room_now),
        .replay_want       (replay_want),
        .replay_busy       (replay_busy),
        .replay_chunk_valid(replay_chunk_valid),
        .replay_chunk_beat (replay_chunk_beat),
        .replay_chunk_slots(replay_chunk_slots),
        .replay_grant      (original_replay_grant),
        .credit_pending    (credit_pending),
        .credit_taken      (original_credit_taken)
    );

    packer_contract_mutant u_mutant (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .enable            (enable),
        .tx_flit_ready     (tx_flit_ready),
        .tx_flit_valid     (mutant_flit_valid),
        .tx_flit           (mutant_flit),
        .intake_want       (intake_want),
        .intake_write      (intake_write),
        .intake_busy       (intake_busy),
        .intake_chunk_valid(intake_chunk_valid),
        .intake_chunk_beat (intake_chunk_beat),
        .intake_chunk_slots(intake_chunk_slots),
        .intake_grant      (mutant_intake_grant),
        .room_now          (mutant_room_now),
        .replay_want       (replay_want),
        .replay_busy       (replay_busy),
        .replay_chunk_valid(replay_chunk_valid),
        .replay_chunk_beat (replay_chunk_beat),
        .replay_chunk_slots(replay_chunk_slots),
        .replay_grant      (mutant_replay_grant),
        .credit_pending    (credit_pending),
        .credit_taken      (mutant_credit_taken)
    );

    always_comb begin
        assume (!clk);
    end

    // The outputs agree (the claim). The control registers agree, so do the
    // window slots below the fill level and the flit register while it holds
    // a flit, and the original never holds the flag of a cut message with an
    // empty window nor more than 16 slots; these make the claim provable one
    // step at a time.
    always_comb begin
        if (reset_seen) begin
            assert (u_original.u_packer.count_q == u_mutant.u_packer.count_q);
            assert (u_original.u_packer.idle_q == u_mutant.u_packer.idle_q);
            assert (u_original.u_packer.split_q == u_mutant.u_packer.split_q);
            assert (u_original.u_packer.emitted_q == u_mutant.u_packer.emitted_q);
            assert (u_original.u_packer.output_valid_q == u_mutant.u_packer.output_valid_q);
            if (u_original.u_packer.output_valid_q) begin
                assert (u_original.u_packer.tx_flit == u_mutant.u_packer.tx_flit);
            end
            for (int j = 0; j < 16; j++) begin
                if (5'(j) < u_original.u_packer.count_q) begin
                    assert (u_original.u_packer.window_q[j] == u_mutant.u_packer.window_q[j]);
                end
            end
            assert (!(u_original.u_packer.split_q && (u_original.u_packer.count_q == 5'd0)));
            assert (u_original.u_packer.count_q <= 5'd16);
            assert (original_flit_valid == mutant_flit_valid);
            if (original_flit_valid) begin
                assert (original_flit == mutant_flit);
            end
            assert (original_intake_grant == mutant_intake_grant);
            assert (original_room_now == mutant_room_now);
            assert (original_replay_grant == mutant_replay_grant);
            assert (original_credit_taken == mutant_credit_taken);
        end
    end

endmodule
