// Transmit flit FIFO from the core clock to the tx clock: eight flop entries
// written in the core domain, Gray pointers both ways, and a tx-side read
// register that always holds the next flit when there is one.
module transmit_fifo
    import link_pkg::*;
(
    // core side
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         scan_en,
    input  logic         tx_flit_valid,
    input  logic [255:0] tx_flit,
    output logic         tx_flit_ready,
    output logic         tx_up,

    // tx side
    input  logic         tx_clk,
    input  logic         tx_rst,
    input  logic         flit_take,
    output logic [255:0] read_flit,
    output logic         read_flit_valid
);

    // core side
    logic [POINTER_WIDTH-1:0] wr_ptr_q;
    logic [POINTER_WIDTH-1:0] wr_ptr_gray_q;
    logic [POINTER_WIDTH-1:0] wr_ptr_next;
    logic [POINTER_WIDTH-1:0] rd_ptr_seen;
    logic [POINTER_WIDTH-1:0] fill_next;
    logic                     tx_flit_ready_q;
    logic                     tx_up_q;
    logic                     push;
    logic                     core_clear;
    logic                     core_up;
    logic                     core_down_flag;
    logic                     core_ack_flag;
    logic [7:0][255:0]        entries;

    // tx side
    logic [POINTER_WIDTH-1:0] rd_ptr_q;
    logic [POINTER_WIDTH-1:0] rd_ptr_gray_q;
    logic [POINTER_WIDTH-1:0] wr_ptr_seen;
    logic [255:0]             read_flit_q;
    logic                     read_flit_valid_q;
    logic                     load;
    logic                     tx_clear;
    logic                     tx_side_up;
    logic                     tx_down_flag;
    logic                     tx_ack_flag;

    // write side
    assign push        = tx_flit_valid & tx_flit_ready_q & core_up;
    assign wr_ptr_next = wr_ptr_q + POINTER_WIDTH'(push);
    assign fill_next   = wr_ptr_next - gray_decode(rd_ptr_seen);

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        logic         entry_clk;
        logic [255:0] fifo_q;

        clock_gate u_gate (
            .clk        (core_clk),
            .enable     (push & (wr_ptr_q[2:0] == 3'(entry))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            fifo_q <= tx_flit;
        end

        assign entries[entry] = fifo_q;
    end

    always_ff @(posedge core_clk) begin
        if (core_clear) begin
            wr_ptr_q      <= '0;
            wr_ptr_gray_q <= '0;
        end else if (push) begin
            wr_ptr_q      <= wr_ptr_next;
            wr_ptr_gray_q <= gray_encode(wr_ptr_next);
        end
    end

    sync_cell #(
        .WIDTH(POINTER_WIDTH)
    ) u_rd_ptr_sync (
        .clk     (core_clk),
        .clear   (core_clear),
        .async_in(rd_ptr_gray_q),
        .sync_out(rd_ptr_seen)
    );

    // Ready is taken from the fill after this cycle's push, against a read
    // pointer that can only have moved on since, so it is never optimistic.
    // It is also masked with core_up, so no flit is taken in the first cycle
    // of a reset or of the far side's handshake.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            tx_flit_ready_q <= 1'b0;
            tx_up_q         <= 1'b0;
        end else begin
            tx_flit_ready_q <= core_up & ~core_clear & ~fill_next[POINTER_WIDTH-1];
            tx_up_q         <= core_up;
        end
    end

    pointer_handshake u_core_handshake (
        .clk          (core_clk),
        .rst          (core_rst),
        .far_down_flag(tx_down_flag),
        .far_ack_flag (tx_ack_flag),
        .down_flag    (core_down_flag),
        .ack_flag     (core_ack_flag),
        .clear        (core_clear),
        .up           (core_up)
    );

    // read side
    sync_cell #(
        .WIDTH(POINTER_WIDTH)
    ) u_wr_ptr_sync (
        .clk     (tx_clk),
        .clear   (tx_clear),
        .async_in(wr_ptr_gray_q),
        .sync_out(wr_ptr_seen)
    );

    assign load = tx_side_up & (gray_decode(wr_ptr_seen) != rd_ptr_q) & (~read_flit_valid_q | flit_take);

    always_ff @(posedge tx_clk) begin
        if (tx_clear) begin
            rd_ptr_q      <= '0;
            rd_ptr_gray_q <= '0;
        end else if (load) begin
            rd_ptr_q      <= rd_ptr_q + 1'b1;
            rd_ptr_gray_q <= gray_encode(rd_ptr_q + 1'b1);
        end
    end

    always_ff @(posedge tx_clk) begin
        if (load) begin
            read_flit_q <= entries[rd_ptr_q[2:0]];
        end
    end

    always_ff @(posedge tx_clk) begin
        if (tx_rst | tx_clear) begin
            read_flit_valid_q <= 1'b0;
        end else if (load) begin
            read_flit_valid_q <= 1'b1;
        end else if (flit_take) begin
            read_flit_valid_q <= 1'b0;
        end
    end

    pointer_handshake u_tx_handshake (
        .clk          (tx_clk),
        .rst          (tx_rst),
        .far_down_flag(core_down_flag),
        .far_ack_flag (core_ack_flag),
        .down_flag    (tx_down_flag),
        .ack_flag     (tx_ack_flag),
        .clear        (tx_clear),
        .up           (tx_side_up)
    );

    assign tx_flit_ready   = tx_flit_ready_q & core_up;
    assign tx_up           = tx_up_q;
    assign read_flit       = read_flit_q;
    assign read_flit_valid = read_flit_valid_q;

endmodule
