// Registers written by CONFIG slots. A new ORDER value waits for an empty
// table, with the intake held, because it changes how valid entries block.
// Each register takes its value from the decoder's value register of its own,
// so a flit that writes several registers sets each of them.
module config_registers (
    input  logic        clk,
    input  logic        rst,
    input  logic        order_write,
    input  logic [15:0] order_value,
    input  logic        limit_write,
    input  logic [3:0]  limit_value,
    input  logic        credits_write,
    input  logic [6:0]  credits_value,
    input  logic        id_limit_write,
    input  logic [6:0]  id_limit_value,
    input  logic        table_empty,
    output logic [15:0] order,
    output logic        order_hold,
    output logic [3:0]  retry_limit,
    output logic [6:0]  data_credits,
    output logic [6:0]  id_limit
);

    logic [15:0] order_next_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            order <= 16'd0;
            order_hold <= 1'b0;
            retry_limit <= 4'd3;
            data_credits <= 7'd64;
            id_limit <= 7'd0;
        end else begin
            if (order_write) begin
                order_hold <= 1'b1;
            end else if (order_hold && table_empty) begin
                order <= order_next_q;
                order_hold <= 1'b0;
            end

            if (limit_write) begin
                retry_limit <= limit_value;
            end

            if (credits_write) begin
                data_credits <= credits_value;
            end

            if (id_limit_write) begin
                id_limit <= id_limit_value;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (order_write) begin
            order_next_q <= order_value;
        end
    end

endmodule
