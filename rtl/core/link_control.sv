// Link bring-up and link reset. After a reset or a fault the link is taken
// down, every valid entry is flushed with a status-3 completion, LRST_REQ is
// sent until every lane has seen LRST_ACK of the current round, the receiver
// realigns, and the first CREDIT slot is queued before fab_req opens. The
// round bit flips each time LRST_ACK is taken and no reset clears it.
module link_control (
    input  logic clk,
    input  logic rst,
    input  logic lanes_up,
    input  logic tx_up,
    input  logic rx_aligned,
    input  logic rx_ack_seen,
    input  logic rx_fault,
    input  logic table_empty,
    input  logic credit_taken,
    input  logic credit_none,
    output logic rx_restart,
    output logic tx_send_lrst,
    output logic lrst_round,
    output logic fab_link_up,
    output logic link_up,
    output logic link_up_next,
    output logic flush,
    output logic decode_enable,
    output logic credit_init,
    output logic credit_enable
);

    typedef enum logic [2:0] {
        DOWN,
        FLUSH,
        REQUEST,
        ALIGN,
        CREDIT,
        UP
    } state_t;

    state_t     state_q;
    state_t     state_next;
    logic [4:0] wait_q;
    logic       ports_up;
    logic       fault;
    logic       settled;

    assign ports_up = lanes_up & tx_up;
    assign fault = !ports_up | rx_fault | !rx_aligned;
    assign settled = wait_q >= 5'd8;

    // DOWN lasts 32 cycles so that flits already in the transmit FIFO leave
    // before LRST_REQ, and so that the receive status seen in REQUEST and
    // ALIGN is newer than the rx_restart pulse.
    always_comb begin
        state_next = state_q;
        case (state_q)
            DOWN: begin
                if (wait_q == 5'd31) begin
                    state_next = FLUSH;
                end
            end
            FLUSH: begin
                if (table_empty && ports_up) begin
                    state_next = REQUEST;
                end
            end
            REQUEST: begin
                if (!ports_up) begin
                    state_next = DOWN;
                end else if (rx_ack_seen) begin
                    state_next = ALIGN;
                end
            end
            ALIGN: begin
                if (!ports_up) begin
                    state_next = DOWN;
                end else if (rx_aligned && settled) begin
                    state_next = CREDIT;
                end
            end
            CREDIT: begin
                if (fault) begin
                    state_next = DOWN;
                end else if (credit_taken || credit_none) begin
                    state_next = UP;
                end
            end
            UP: begin
                if (fault) begin
                    state_next = DOWN;
                end
            end
            default: begin
                state_next = DOWN;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= DOWN;
            wait_q <= 5'd0;
            rx_restart <= 1'b0;
            tx_send_lrst <= 1'b0;
            fab_link_up <= 1'b0;
        end else begin
            state_q <= state_next;
            wait_q <= (state_next == state_q) ? wait_q + {4'd0, wait_q != 5'd31} : 5'd0;

            // restart once on the way down, and again when LRST_REQ stops so
            // that the receiver aligns on the remote's new data blocks only
            rx_restart <= ((state_q == DOWN) & (wait_q == 5'd0)) | ((state_q == REQUEST) & (state_next == ALIGN));
            tx_send_lrst <= state_next == REQUEST;
            fab_link_up <= link_up_next;
        end
    end

    // The round flips on the edge where tx_send_lrst falls, before anything
    // else is sent, so every later LRST_REQ asks for LRST_ACK of the other
    // round and late answers to this run never count, even after a reset. The
    // framer keeps the round of a run until the run has ended.
    link_round u_round (
        .clk  (clk),
        .flip (~rst & (state_q == REQUEST) & (state_next == ALIGN)),
        .round(lrst_round)
    );

    assign link_up = state_q == UP;
    assign link_up_next = state_next == UP;
    assign flush = state_q != UP;
    assign decode_enable = rx_aligned & (((state_q == ALIGN) & settled) | (state_q == CREDIT) | (state_q == UP));
    assign credit_init = (state_q == ALIGN) & (state_next == CREDIT);
    assign credit_enable = (state_q == CREDIT) | (state_q == UP);

endmodule
