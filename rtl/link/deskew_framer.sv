// Lane deskew and flit framing. Each lane's data words enter a small deskew
// buffer that holds the early lanes, while the latest lane passes straight
// through, and a flit leaves in the cycle that every lane has a word. Ordered
// sets are dropped per lane. We align on the first data block after a SKP
// ordered set (the marked block) on every lane, and from then on every flit
// must show a block start and the SKP marker on all lanes or on none.
module deskew_framer
    import link_pkg::*;
#(
    parameter int DEPTH      = 5,
    parameter int HUNT_LIMIT = 10
) (
    input  logic                              clk,
    input  logic                              rst,
    input  logic                              scan_en,

    // from the elastic readers
    input  logic [LANES-1:0][ENTRY_WIDTH-1:0] lane_word,
    input  logic [LANES-1:0]                  lane_word_valid,
    input  logic [LANES-1:0]                  lane_up,
    input  logic [LANES-1:0]                  lane_fault,
    output logic [LANES-1:0]                  lane_ready,

    // transaction core
    input  logic                              rx_restart,
    input  logic                              lrst_round,
    output logic                              rx_flit_valid,
    output logic [255:0]                      rx_flit,
    output logic                              rx_aligned,
    output logic                              rx_ack_seen,
    output logic                              rx_fault
);

    localparam int STORED_WIDTH = 34;
    localparam int INDEX_WIDTH  = $clog2(DEPTH);
    localparam int COUNT_WIDTH  = $clog2(DEPTH + 1);
    localparam int TIMER_WIDTH  = $clog2(HUNT_LIMIT + 1);

    logic                               aligned_q;
    logic [LANES-1:0]                   searching_q;
    logic [TIMER_WIDTH-1:0]             hunt_timer_q;
    logic [LANES-1:0]                   lrst_ack_q;
    logic                               rx_flit_valid_q;
    logic [255:0]                       rx_flit_q;
    logic                               rx_ack_seen_q;
    logic                               rx_fault_q;

    logic [LANES-1:0]                   accept;
    logic [LANES-1:0]                   marked_start;
    logic [LANES-1:0]                   marked_os;
    logic [LANES-1:0]                   ack_start;
    logic [LANES-1:0]                   head_valid;
    logic [LANES-1:0]                   has_word;
    logic [LANES-1:0][STORED_WIDTH-1:0] word_out;
    logic [LANES-1:0]                   start_out;
    logic [LANES-1:0]                   marker_out;

    logic                               emit;
    logic                               mismatch;
    logic                               check_fail;
    logic                               hunt_timeout;
    logic                               flush;
    logic [31:0]                        ack_word;

    // an LRST_ACK of the other round answers an older LRST_REQ
    assign ack_word = {LRST_ACK_WORD[31:1], lrst_round};

    // per-lane deskew buffers
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [31:0]             incoming_data;
        logic                    incoming_start;
        logic [1:0]              incoming_type;
        logic                    incoming_marker;
        logic                    data_word;
        logic                    push;
        logic                    pop;
        logic [COUNT_WIDTH-1:0]  count_q;
        logic [COUNT_WIDTH-1:0]  count_next;
        logic [INDEX_WIDTH-1:0]  wr_index_q;
        logic [INDEX_WIDTH-1:0]  rd_index_q;
        logic [DEPTH-1:0][STORED_WIDTH-1:0] entries;
        logic [STORED_WIDTH-1:0] head_word;

        assign incoming_data   = lane_word[lane][31:0];
        assign incoming_start  = lane_word[lane][BIT_START];
        assign incoming_type   = lane_word[lane][BIT_TYPE +: 2];
        assign incoming_marker = lane_word[lane][BIT_MARKER];

        // word classes
        assign data_word          = lane_word_valid[lane] & (incoming_type == DATA_HEADER);
        assign marked_start[lane] = data_word & incoming_start & incoming_marker;
        assign accept[lane]       = data_word & (~searching_q[lane] | incoming_start & incoming_marker);
        assign ack_start[lane]    = lane_word_valid[lane] & incoming_start & (incoming_type == OS_HEADER) & (incoming_data == ack_word);
        assign marked_os[lane]    = lane_word_valid[lane] & incoming_start & (incoming_type == OS_HEADER) & incoming_marker;

        // The read index never passes DEPTH - 1, and the unused codes select
        // entry 0 so that no read falls outside the buffer.
        always_comb begin
            head_word = entries[0];
            for (int entry = 1; entry < DEPTH; entry++) begin
                if (rd_index_q == INDEX_WIDTH'(entry)) begin
                    head_word = entries[entry];
                end
            end
        end

        // head of the buffer, or the incoming word when the buffer is empty
        assign head_valid[lane] = (count_q != '0);
        assign has_word[lane]   = head_valid[lane] | accept[lane];
        assign word_out[lane]   = head_valid[lane] ? head_word : {incoming_marker, incoming_start, incoming_data};
        assign start_out[lane]  = word_out[lane][32];
        assign marker_out[lane] = word_out[lane][33];

        assign pop  = emit & head_valid[lane];
        assign push = accept[lane] & ~(emit & ~head_valid[lane]);

        for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
            logic                    entry_clk;
            logic [STORED_WIDTH-1:0] deskew_q;

            clock_gate u_gate (
                .clk        (clk),
                .enable     (push & (wr_index_q == INDEX_WIDTH'(entry))),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                deskew_q <= {incoming_marker, incoming_start, incoming_data};
            end

            assign entries[entry] = deskew_q;
        end

        assign count_next = count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

        always_ff @(posedge clk) begin
            if (rst | flush) begin
                count_q    <= '0;
                wr_index_q <= '0;
                rd_index_q <= '0;
            end else begin
                count_q <= count_next;
                if (push) begin
                    wr_index_q <= (wr_index_q == INDEX_WIDTH'(DEPTH - 1)) ? '0 : wr_index_q + 1'b1;
                end
                if (pop) begin
                    rd_index_q <= (rd_index_q == INDEX_WIDTH'(DEPTH - 1)) ? '0 : rd_index_q + 1'b1;
                end
            end
        end

        // The word in the read register is counted as already pushed, so the
        // reader never fetches one that could not be stored.
        assign lane_ready[lane] = (count_q + COUNT_WIDTH'(lane_word_valid[lane]) <= COUNT_WIDTH'(DEPTH - 1));
    end

    // flit and alignment check
    assign emit     = &has_word;
    assign mismatch = ~((&start_out) | ~(|start_out)) | ~((&marker_out) | ~(|marker_out));

    assign check_fail   = aligned_q & ((emit & mismatch) | (|marked_os));
    assign hunt_timeout = (hunt_timer_q == TIMER_WIDTH'(HUNT_LIMIT));
    assign flush        = rx_restart | (|lane_fault) | check_fail | ~(&lane_up) | hunt_timeout;

    // alignment state
    always_ff @(posedge clk) begin
        if (rst | flush) begin
            aligned_q   <= 1'b0;
            searching_q <= '1;
        end else begin
            aligned_q   <= aligned_q | emit;
            searching_q <= searching_q & ~marked_start;
        end
    end

    // A lane that found its marked block waits at most HUNT_LIMIT cycles for
    // the others, after which every lane searches again. This catches lanes
    // that picked marked blocks of different SKP sets.
    always_ff @(posedge clk) begin
        if (rst | flush | aligned_q | (&searching_q)) begin
            hunt_timer_q <= '0;
        end else begin
            hunt_timer_q <= hunt_timer_q + 1'b1;
        end
    end

    // LRST_ACK seen per lane
    always_ff @(posedge clk) begin
        if (rst | rx_restart) begin
            lrst_ack_q    <= '0;
            rx_ack_seen_q <= 1'b0;
        end else begin
            lrst_ack_q    <= lrst_ack_q | ack_start;
            rx_ack_seen_q <= &lrst_ack_q;
        end
    end

    // flit register, striping undone: stream byte k is byte k/8 of lane k%8
    logic flit_clk;

    clock_gate u_flit_gate (
        .clk        (clk),
        .enable     (emit),
        .test_enable(scan_en),
        .gated_clk  (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
        for (int stream_byte = 0; stream_byte < 32; stream_byte++) begin
            rx_flit_q[8*stream_byte +: 8] <= word_out[stream_byte % 8][8*(stream_byte / 8) +: 8];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rx_flit_valid_q <= 1'b0;
            rx_fault_q      <= 1'b0;
        end else begin
            rx_flit_valid_q <= emit & ~flush;
            rx_fault_q      <= (|lane_fault) | check_fail;
        end
    end

    assign rx_flit_valid = rx_flit_valid_q;
    assign rx_flit       = rx_flit_q;
    assign rx_aligned    = aligned_q;
    assign rx_ack_seen   = rx_ack_seen_q;
    assign rx_fault      = rx_fault_q;

endmodule
