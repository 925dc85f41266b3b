// Transmit framer on the tx clock. Every block is four words on all lanes:
// a data block of four flits, a SKP ordered set, or an LRST_REQ set while the
// core asks for a link reset. A SKP set goes out after every 31 other blocks,
// first after reset and right after the last LRST_REQ set. One cycle in 65
// carries no word.
module transmit_framer
    import link_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    // levels from the core clock
    input  logic         tx_send_lrst,
    input  logic         lrst_round,

    // transmit FIFO read register
    input  logic [255:0] read_flit,
    input  logic         read_flit_valid,
    output logic         flit_take,

    // PIPE transmit
    output logic [255:0] pipe_tx_data,
    output logic         pipe_tx_data_valid,
    output logic         pipe_tx_start_block,
    output logic [1:0]   pipe_tx_sync_header
);

    typedef enum logic [1:0] {
        BLOCK_DATA,
        BLOCK_SKP,
        BLOCK_LRST
    } block_kind_t;

    logic [6:0]   gap_count_q;
    logic [1:0]   word_index_q;
    block_kind_t  block_kind_q;
    logic [4:0]   blocks_since_skp_q;
    logic         skp_request_q;
    logic [255:0] data_q;
    logic         data_valid_q;
    logic         start_block_q;
    logic [1:0]   sync_header_q;

    logic         send_lrst;
    logic         round;
    logic         run_round_q;
    logic         gap;
    logic         block_start;
    block_kind_t  next_kind;
    block_kind_t  kind;
    logic [255:0] flit;
    logic [255:0] striped;
    logic [31:0]  set_word;

    sync_cell #(
        .WIDTH(1)
    ) u_lrst_sync (
        .clk     (clk),
        .clear   (rst),
        .async_in(tx_send_lrst),
        .sync_out(send_lrst)
    );

    // The round can change on the core edge where tx_send_lrst falls, and the
    // two synchronizers may resolve a cycle apart, so the round is held from
    // before tx_send_lrst rises until the last LRST_REQ set of the run ends.
    sync_cell #(
        .WIDTH(1)
    ) u_round_sync (
        .clk     (clk),
        .clear   (rst),
        .async_in(lrst_round),
        .sync_out(round)
    );

    // word slots
    assign gap         = (gap_count_q == 7'd64);
    assign block_start = (word_index_q == 2'd0);

    always_ff @(posedge clk) begin
        if (rst | gap) begin
            gap_count_q <= 7'd0;
        end else begin
            gap_count_q <= gap_count_q + 1'b1;
        end
    end

    // block choice
    always_comb begin
        if (skp_request_q | (blocks_since_skp_q == 5'd31) | ((block_kind_q == BLOCK_LRST) & ~send_lrst)) begin
            next_kind = BLOCK_SKP;
        end else if (send_lrst) begin
            next_kind = BLOCK_LRST;
        end else begin
            next_kind = BLOCK_DATA;
        end
    end

    assign kind = block_start ? next_kind : block_kind_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            word_index_q       <= 2'd0;
            block_kind_q       <= BLOCK_SKP;
            blocks_since_skp_q <= 5'd0;
        end else if (~gap) begin
            word_index_q <= word_index_q + 1'b1;
            if (block_start) begin
                block_kind_q       <= next_kind;
                blocks_since_skp_q <= (next_kind == BLOCK_SKP) ? 5'd0 : blocks_since_skp_q + 1'b1;
            end
        end
    end

    // first block after reset
    always_ff @(posedge clk) begin
        if (rst) begin
            skp_request_q <= 1'b1;
        end else if (~gap & block_start) begin
            skp_request_q <= 1'b0;
        end
    end

    // round of the LRST_REQ run
    always_ff @(posedge clk) begin
        if (rst) begin
            run_round_q <= 1'b0;
        end else if (~send_lrst & (kind != BLOCK_LRST)) begin
            run_round_q <= round;
        end
    end

    // flit or idle, striped: byte b of lane n is stream byte 8b+n
    assign flit_take = ~gap & (kind == BLOCK_DATA) & read_flit_valid;
    assign flit      = read_flit_valid ? read_flit : '0;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                striped[32*lane + 8*lane_byte +: 8] = flit[8*(8*lane_byte + lane) +: 8];
            end
        end
    end

    always_comb begin
        if (kind == BLOCK_LRST) begin
            set_word = {LRST_REQ_WORD[31:1], run_round_q};
        end else if (word_index_q == 2'd3) begin
            set_word = SKP_END_WORD;
        end else begin
            set_word = SKP_WORD;
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (rst) begin
            data_valid_q  <= 1'b0;
            start_block_q <= 1'b0;
            sync_header_q <= 2'b00;
        end else begin
            data_valid_q  <= ~gap;
            start_block_q <= ~gap & block_start;
            sync_header_q <= (~gap & block_start) ? ((kind == BLOCK_DATA) ? DATA_HEADER : OS_HEADER) : 2'b00;
        end
    end

    // The word register loads in the gap cycle too. The word it takes there is
    // never sent, because pipe_tx_data_valid is low in the cycle that shows it,
    // and the block state holds through the gap, so the next load is the word
    // that the gap held back.
    always_ff @(posedge clk) begin
        data_q <= (kind == BLOCK_DATA) ? striped : {LANES{set_word}};
    end

    assign pipe_tx_data        = data_q;
    assign pipe_tx_data_valid  = data_valid_q;
    assign pipe_tx_start_block = start_block_q;
    assign pipe_tx_sync_header = sync_header_q;

endmodule
