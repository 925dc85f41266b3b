// One side of the reset handshake on a Gray-pointer crossing. Instantiated on
// both sides: the side in reset holds its pointer and raises down_flag, the
// far side clears its pointer and its synchronizer of ours and raises
// ack_flag, and we clear ours when that acknowledge arrives. Our reset alone
// never clears a pointer, so the far side can never sample a torn one.
module pointer_handshake (
    input  logic clk,
    input  logic rst,

    // flags from the far side, asynchronous
    input  logic far_down_flag,
    input  logic far_ack_flag,

    // flags to the far side
    output logic down_flag,
    output logic ack_flag,

    // clear our pointer and our synchronizer of the far pointer
    output logic clear,
    // transfers may run on this side
    output logic up
);

    logic down_flag_q;
    logic ack_flag_q;
    logic far_down_seen;
    logic far_ack_seen;

    // The flag synchronizers are never cleared, because they must follow the
    // far side through our own reset as well.
    sync_cell #(
        .WIDTH(2)
    ) u_flag_sync (
        .clk     (clk),
        .clear   (1'b0),
        .async_in({far_ack_flag, far_down_flag}),
        .sync_out({far_ack_seen, far_down_seen})
    );

    // down flag, dropped once our reset has ended and the far side has cleared
    always_ff @(posedge clk) begin
        if (rst) begin
            down_flag_q <= 1'b1;
        end else if (far_ack_seen) begin
            down_flag_q <= 1'b0;
        end
    end

    // acknowledge follows the far down flag, in reset too
    always_ff @(posedge clk) begin
        ack_flag_q <= far_down_seen;
    end

    assign clear = far_down_seen | (down_flag_q & far_ack_seen);

    assign up = ~rst & ~down_flag_q & ~far_down_seen & ~far_ack_seen;

    assign down_flag = down_flag_q;
    assign ack_flag  = ack_flag_q;

endmodule
