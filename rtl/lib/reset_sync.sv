// Reset synchronizer. Both edges of the pin pass through two plain flops, so
// assertion and release are timed against the domain's own clock and every
// register of the domain enters and leaves reset on the same edge.
module reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk) begin
        stage1_q <= rst_n_async;
        stage2_q <= stage1_q;
    end

    assign rst = ~stage2_q;

endmodule
