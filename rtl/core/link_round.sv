// Round bit of the link reset handshake. It has no reset on purpose: the
// remote's LRST_ACKs for an older LRST_REQ can arrive for any time, so after
// any reset the block must still ask for the round after the last one it took.
// Its value at power-up is either round, since no LRST_ACK is in flight then.
module link_round (
    input  logic clk,
    input  logic flip,
    output logic round
);

    always_ff @(posedge clk) begin
        if (flip) begin
            round <= ~round;
        end
    end

endmodule
