// Lowest set bit of a request vector, as a one-hot vector and as an index
module lowest_select #(
    parameter int WIDTH       = 128,
    parameter int INDEX_WIDTH = 7
) (
    input  logic [WIDTH-1:0]       request,
    output logic                   found,
    output logic [WIDTH-1:0]       onehot,
    output logic [INDEX_WIDTH-1:0] index
);

    logic [WIDTH-1:0] below;

    // prefix OR of the lower bits, log depth
    always_comb begin
        below = request << 1;
        for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
            below = below | (below << shift);
        end
    end

    assign onehot = request & ~below;
    assign found = |request;

    for (genvar b = 0; b < INDEX_WIDTH; b++) begin : g_index
        logic [WIDTH-1:0] mask;
        for (genvar i = 0; i < WIDTH; i++) begin : g_mask
            assign mask[i] = ((i >> b) & 1) == 1;
        end
        assign index[b] = |(onehot & mask);
    end

endmodule
