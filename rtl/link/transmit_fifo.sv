// Transmit flit FIFO from the core clock to the tx clock: eight flop entries
// written in the core domain, Gray pointers both ways, and a tx-side read
// register that always holds the next flit when there is one. The tx side
// follows the slot stream and sends a flit that leaves a new message open only
// once the flits that close it are in the FIFO. Otherwise it sends the flit up
// to that message and the rest later, so a message once started is never cut,
// and after a core reset it finishes the message on the wire before it
// acknowledges the handshake.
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
    logic                     core_down_seen;
    logic                     core_down_taken_q;

    // slot stream on the tx side
    logic [255:0]             next_flit;
    logic [4:0]               next_open;
    logic [2:0]               next_start;
    logic                     next_fresh;
    logic [4:0]               open_q;
    logic [2:0]               start_q;
    logic                     fresh_q;
    logic [2:0]               from_q;
    logic                     wire_open_q;
    logic [POINTER_WIDTH-1:0] behind;
    logic [1:0]               needed;
    logic                     whole;
    logic                     part;
    logic                     consume;
    logic [7:0]               slot_sent;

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

    assign load = tx_side_up & (gray_decode(wr_ptr_seen) != rd_ptr_q) & (~read_flit_valid_q | consume);

    always_ff @(posedge tx_clk) begin
        if (tx_clear) begin
            rd_ptr_q      <= '0;
            rd_ptr_gray_q <= '0;
        end else if (load) begin
            rd_ptr_q      <= rd_ptr_q + 1'b1;
            rd_ptr_gray_q <= gray_encode(rd_ptr_q + 1'b1);
        end
    end

    logic read_clk;

    clock_gate u_read_gate (
        .clk        (tx_clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_flit_q <= next_flit;
    end

    // Message bounds of the flit being loaded, from the slot types and the
    // slots still due after the flit before it
    assign next_flit = entries[rd_ptr_q[2:0]];

    always_comb begin
        logic [4:0] left;
        logic       started;
        left = open_q;
        started = 1'b0;
        next_start = 3'd0;
        for (int slot = 0; slot < 8; slot++) begin
            if (left != 5'd0) begin
                left = left - 5'd1;
            end else if (next_flit[32*slot+28 +: 4] == 4'h1) begin
                left = 5'd1;
                started = 1'b1;
                next_start = 3'(slot);
            end else if (next_flit[32*slot+28 +: 4] == 4'h2) begin
                left = 5'd17;
                started = 1'b1;
                next_start = 3'(slot);
            end
        end
        next_open = left;
        next_fresh = started & (left != 5'd0);
    end

    always_ff @(posedge tx_clk) begin
        if (tx_rst | tx_clear) begin
            open_q  <= 5'd0;
            start_q <= 3'd0;
            fresh_q <= 1'b0;
        end else if (load) begin
            open_q  <= next_open;
            start_q <= next_start;
            fresh_q <= next_fresh;
        end
    end

    // A flit that opens a message goes whole once the one to three flits that
    // close it are visible. Until then only the slots in front of that message
    // are sent, and the framer fills the rest of the flit and any flit
    // position after it with idle slots. Once the core is seen going down, no
    // new message is started.
    assign behind = gray_decode(wr_ptr_seen) - rd_ptr_q;
    assign needed = 2'((open_q + 5'd7) >> 3);
    assign whole = ~fresh_q | (~core_down_seen & (behind >= POINTER_WIDTH'(needed)));
    assign part = ~whole & (from_q != start_q);
    assign consume = flit_take & whole;

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_sent[slot] = (3'(slot) >= from_q) & (whole | (3'(slot) < start_q));
        end
    end

    always_ff @(posedge tx_clk) begin
        if (tx_rst | tx_clear) begin
            from_q      <= 3'd0;
            wire_open_q <= 1'b0;
        end else if (consume) begin
            from_q      <= 3'd0;
            wire_open_q <= open_q != 5'd0;
        end else if (flit_take) begin
            from_q      <= start_q;
            wire_open_q <= 1'b0;
        end
    end

    // The core's down flag reaches the handshake only while no message is
    // open on the wire. The entries and the core's pointer stay as they are
    // until the acknowledge, so the message is finished from the FIFO.
    sync_cell #(
        .WIDTH(1)
    ) u_core_down_sync (
        .clk     (tx_clk),
        .clear   (1'b0),
        .async_in(core_down_flag),
        .sync_out(core_down_seen)
    );

    always_ff @(posedge tx_clk) begin
        core_down_taken_q <= core_down_seen & (core_down_taken_q | ~wire_open_q);
    end

    always_ff @(posedge tx_clk) begin
        if (tx_rst | tx_clear) begin
            read_flit_valid_q <= 1'b0;
        end else if (load) begin
            read_flit_valid_q <= 1'b1;
        end else if (consume) begin
            read_flit_valid_q <= 1'b0;
        end
    end

    pointer_handshake u_tx_handshake (
        .clk          (tx_clk),
        .rst          (tx_rst),
        .far_down_flag(core_down_taken_q),
        .far_ack_flag (core_ack_flag),
        .down_flag    (tx_down_flag),
        .ack_flag     (tx_ack_flag),
        .clear        (tx_clear),
        .up           (tx_side_up)
    );

    // While the handshake runs, a flit is taken and dropped, so the packer
    // can finish a message that the far side's reset has cut and clear its
    // window before the link comes back.
    assign tx_flit_ready   = core_up ? tx_flit_ready_q : ~core_rst;
    assign tx_up           = tx_up_q;
    assign read_flit_valid = read_flit_valid_q & (whole | part);

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            read_flit[32*slot +: 32] = slot_sent[slot] ? read_flit_q[32*slot +: 32] : 32'd0;
        end
    end

endmodule
