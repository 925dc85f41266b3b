// Two copies of one scan cell, fed alike except on the input the scan enable deselects
module scan_cell_select #(
    parameter bit SCAN_ENABLE = 1'b0
) (
    input logic clock,
    input logic data_a,
    input logic data_b,
    input logic scan_in_a,
    input logic scan_in_b
);

    logic state_a;
    logic state_b;

    `SCAN_CELL u_cell_a (
        .CLK(clock),
        .D  (data_a),
        .SE (SCAN_ENABLE),
        .SI (scan_in_a),
        .`SCAN_OUTPUT(state_a)
    );

    `SCAN_CELL u_cell_b (
        .CLK(clock),
        .D  (data_b),
        .SE (SCAN_ENABLE),
        .SI (scan_in_b),
        .`SCAN_OUTPUT(state_b)
    );

    // selected input shared
    always_comb begin
        if (SCAN_ENABLE) assume (scan_in_a == scan_in_b);
        else assume (data_a == data_b);
    end

    // Both copies start from any state, so they are compared only after the first clock.
    logic clocked = 1'b0;
    always_ff @(posedge clock) clocked <= 1'b1;

    always_comb begin
        if (clocked) assert (state_a == state_b);
    end

endmodule
