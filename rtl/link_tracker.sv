// link_tracker: transaction end of an x8 coherent host link. Eight receive lanes
// on their recovered clocks pass through elastic buffers and deskew into the core
// clock, where a 128-entry ordering and retry tracker serves the fabric channels.
module link_tracker
    import link_pkg::*;
#(
    parameter int ENTRIES = 124
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         pipe_rx0_clk,
    input  logic         pipe_rx0_rst_n,
    input  logic [31:0]  pipe_rx0_data,
    input  logic         pipe_rx0_data_valid,
    input  logic         pipe_rx0_start_block,
    input  logic [1:0]   pipe_rx0_sync_header,
    input  logic         pipe_rx1_clk,
    input  logic         pipe_rx1_rst_n,
    input  logic [31:0]  pipe_rx1_data,
    input  logic         pipe_rx1_data_valid,
    input  logic         pipe_rx1_start_block,
    input  logic [1:0]   pipe_rx1_sync_header,
    input  logic         pipe_rx2_clk,
    input  logic         pipe_rx2_rst_n,
    input  logic [31:0]  pipe_rx2_data,
    input  logic         pipe_rx2_data_valid,
    input  logic         pipe_rx2_start_block,
    input  logic [1:0]   pipe_rx2_sync_header,
    input  logic         pipe_rx3_clk,
    input  logic         pipe_rx3_rst_n,
    input  logic [31:0]  pipe_rx3_data,
    input  logic         pipe_rx3_data_valid,
    input  logic         pipe_rx3_start_block,
    input  logic [1:0]   pipe_rx3_sync_header,
    input  logic         pipe_rx4_clk,
    input  logic         pipe_rx4_rst_n,
    input  logic [31:0]  pipe_rx4_data,
    input  logic         pipe_rx4_data_valid,
    input  logic         pipe_rx4_start_block,
    input  logic [1:0]   pipe_rx4_sync_header,
    input  logic         pipe_rx5_clk,
    input  logic         pipe_rx5_rst_n,
    input  logic [31:0]  pipe_rx5_data,
    input  logic         pipe_rx5_data_valid,
    input  logic         pipe_rx5_start_block,
    input  logic [1:0]   pipe_rx5_sync_header,
    input  logic         pipe_rx6_clk,
    input  logic         pipe_rx6_rst_n,
    input  logic [31:0]  pipe_rx6_data,
    input  logic         pipe_rx6_data_valid,
    input  logic         pipe_rx6_start_block,
    input  logic [1:0]   pipe_rx6_sync_header,
    input  logic         pipe_rx7_clk,
    input  logic         pipe_rx7_rst_n,
    input  logic [31:0]  pipe_rx7_data,
    input  logic         pipe_rx7_data_valid,
    input  logic         pipe_rx7_start_block,
    input  logic [1:0]   pipe_rx7_sync_header,

    input  logic         pipe_tx_clk,
    input  logic         pipe_tx_rst_n,
    output logic [255:0] pipe_tx_data,
    output logic         pipe_tx_data_valid,
    output logic         pipe_tx_start_block,
    output logic [1:0]   pipe_tx_sync_header,

    input  logic         fab_req_valid,
    output logic         fab_req_ready,
    input  logic [95:0]  fab_req_header,
    input  logic [255:0] fab_req_data,
    input  logic         fab_req_last,

    output logic         fab_cpl_valid,
    input  logic         fab_cpl_ready,
    output logic [95:0]  fab_cpl_header,
    output logic [255:0] fab_cpl_data,
    output logic         fab_cpl_last,

    output logic         fab_link_up,

    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

    // lane pins as arrays
    logic [LANES-1:0]        lane_clk_pin;
    logic [LANES-1:0]        lane_rst_n_pin;
    logic [LANES-1:0][31:0]  lane_data_pin;
    logic [LANES-1:0]        lane_data_valid_pin;
    logic [LANES-1:0]        lane_start_block_pin;
    logic [LANES-1:0][1:0]   lane_sync_header_pin;

    assign lane_clk_pin[0]         = pipe_rx0_clk;
    assign lane_rst_n_pin[0]       = pipe_rx0_rst_n;
    assign lane_data_pin[0]        = pipe_rx0_data;
    assign lane_data_valid_pin[0]  = pipe_rx0_data_valid;
    assign lane_start_block_pin[0] = pipe_rx0_start_block;
    assign lane_sync_header_pin[0] = pipe_rx0_sync_header;

    assign lane_clk_pin[1]         = pipe_rx1_clk;
    assign lane_rst_n_pin[1]       = pipe_rx1_rst_n;
    assign lane_data_pin[1]        = pipe_rx1_data;
    assign lane_data_valid_pin[1]  = pipe_rx1_data_valid;
    assign lane_start_block_pin[1] = pipe_rx1_start_block;
    assign lane_sync_header_pin[1] = pipe_rx1_sync_header;

    assign lane_clk_pin[2]         = pipe_rx2_clk;
    assign lane_rst_n_pin[2]       = pipe_rx2_rst_n;
    assign lane_data_pin[2]        = pipe_rx2_data;
    assign lane_data_valid_pin[2]  = pipe_rx2_data_valid;
    assign lane_start_block_pin[2] = pipe_rx2_start_block;
    assign lane_sync_header_pin[2] = pipe_rx2_sync_header;

    assign lane_clk_pin[3]         = pipe_rx3_clk;
    assign lane_rst_n_pin[3]       = pipe_rx3_rst_n;
    assign lane_data_pin[3]        = pipe_rx3_data;
    assign lane_data_valid_pin[3]  = pipe_rx3_data_valid;
    assign lane_start_block_pin[3] = pipe_rx3_start_block;
    assign lane_sync_header_pin[3] = pipe_rx3_sync_header;

    assign lane_clk_pin[4]         = pipe_rx4_clk;
    assign lane_rst_n_pin[4]       = pipe_rx4_rst_n;
    assign lane_data_pin[4]        = pipe_rx4_data;
    assign lane_data_valid_pin[4]  = pipe_rx4_data_valid;
    assign lane_start_block_pin[4] = pipe_rx4_start_block;
    assign lane_sync_header_pin[4] = pipe_rx4_sync_header;

    assign lane_clk_pin[5]         = pipe_rx5_clk;
    assign lane_rst_n_pin[5]       = pipe_rx5_rst_n;
    assign lane_data_pin[5]        = pipe_rx5_data;
    assign lane_data_valid_pin[5]  = pipe_rx5_data_valid;
    assign lane_start_block_pin[5] = pipe_rx5_start_block;
    assign lane_sync_header_pin[5] = pipe_rx5_sync_header;

    assign lane_clk_pin[6]         = pipe_rx6_clk;
    assign lane_rst_n_pin[6]       = pipe_rx6_rst_n;
    assign lane_data_pin[6]        = pipe_rx6_data;
    assign lane_data_valid_pin[6]  = pipe_rx6_data_valid;
    assign lane_start_block_pin[6] = pipe_rx6_start_block;
    assign lane_sync_header_pin[6] = pipe_rx6_sync_header;

    assign lane_clk_pin[7]         = pipe_rx7_clk;
    assign lane_rst_n_pin[7]       = pipe_rx7_rst_n;
    assign lane_data_pin[7]        = pipe_rx7_data;
    assign lane_data_valid_pin[7]  = pipe_rx7_data_valid;
    assign lane_start_block_pin[7] = pipe_rx7_start_block;
    assign lane_sync_header_pin[7] = pipe_rx7_sync_header;

    // clock roots and reset synchronizers
    logic core_clock;
    logic tx_clock;
    logic core_rst;
    logic tx_rst;

    clock_mux u_core_clk_mux (
        .func_clk (core_clk),
        .scan_clk (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (core_clock)
    );

    clock_mux u_tx_clk_mux (
        .func_clk (pipe_tx_clk),
        .scan_clk (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (tx_clock)
    );

    reset_sync u_core_reset_sync (
        .clk        (core_clock),
        .rst_n_async(core_rst_n),
        .rst        (core_rst)
    );

    reset_sync u_tx_reset_sync (
        .clk        (tx_clock),
        .rst_n_async(pipe_tx_rst_n),
        .rst        (tx_rst)
    );

    // receive lanes
    logic [LANES-1:0][ENTRY_WIDTH-1:0] lane_word;
    logic [LANES-1:0]                  lane_word_valid;
    logic [LANES-1:0]                  lane_up;
    logic [LANES-1:0]                  lane_fault;
    logic [LANES-1:0]                  lane_ready;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic                              rx_clock;
        logic                              rx_rst;
        logic [7:0][ENTRY_WIDTH-1:0]       buffer_words;
        logic [POINTER_WIDTH-1:0]          wr_ptr_gray;
        logic [POINTER_WIDTH-1:0]          rd_ptr_gray;
        logic                              overflow_flag;
        logic                              writer_down_flag;
        logic                              writer_ack_flag;
        logic                              reader_down_flag;
        logic                              reader_ack_flag;

        clock_mux u_rx_clk_mux (
            .func_clk (lane_clk_pin[lane]),
            .scan_clk (scan_clk),
            .scan_mode(scan_mode),
            .clk_out  (rx_clock)
        );

        reset_sync u_rx_reset_sync (
            .clk        (rx_clock),
            .rst_n_async(lane_rst_n_pin[lane]),
            .rst        (rx_rst)
        );

        lane_receiver u_lane_receiver (
            .clk             (rx_clock),
            .rst             (rx_rst),
            .scan_en         (scan_en),
            .pipe_data       (lane_data_pin[lane]),
            .pipe_data_valid (lane_data_valid_pin[lane]),
            .pipe_start_block(lane_start_block_pin[lane]),
            .pipe_sync_header(lane_sync_header_pin[lane]),
            .buffer_words    (buffer_words),
            .wr_ptr_gray     (wr_ptr_gray),
            .overflow_flag   (overflow_flag),
            .rd_ptr_gray     (rd_ptr_gray),
            .reader_down_flag(reader_down_flag),
            .reader_ack_flag (reader_ack_flag),
            .down_flag       (writer_down_flag),
            .ack_flag        (writer_ack_flag)
        );

        elastic_reader u_elastic_reader (
            .clk             (core_clock),
            .rst             (core_rst),
            .scan_en         (scan_en),
            .buffer_words    (buffer_words),
            .wr_ptr_gray     (wr_ptr_gray),
            .overflow_flag   (overflow_flag),
            .writer_down_flag(writer_down_flag),
            .writer_ack_flag (writer_ack_flag),
            .rd_ptr_gray     (rd_ptr_gray),
            .down_flag       (reader_down_flag),
            .ack_flag        (reader_ack_flag),
            .read_ready      (lane_ready[lane]),
            .read_word       (lane_word[lane]),
            .read_valid      (lane_word_valid[lane]),
            .lane_up         (lane_up[lane]),
            .lane_fault      (lane_fault[lane])
        );
    end

    // deskew and framing
    logic         rx_restart;
    logic         lrst_round_q;
    logic         rx_flit_valid;
    logic [255:0] rx_flit;
    logic         rx_aligned;
    logic         rx_ack_seen;
    logic         rx_fault;
    logic         lanes_up;

    deskew_framer u_deskew_framer (
        .clk            (core_clock),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .lane_word      (lane_word),
        .lane_word_valid(lane_word_valid),
        .lane_up        (lane_up),
        .lane_fault     (lane_fault),
        .lane_ready     (lane_ready),
        .rx_restart     (rx_restart),
        .lrst_round     (lrst_round_q),
        .rx_flit_valid  (rx_flit_valid),
        .rx_flit        (rx_flit),
        .rx_aligned     (rx_aligned),
        .rx_ack_seen    (rx_ack_seen),
        .rx_fault       (rx_fault)
    );

    assign lanes_up = &lane_up;

    // transaction core
    logic         tx_flit_valid;
    logic [255:0] tx_flit;
    logic         tx_flit_ready;
    logic         tx_send_lrst;
    logic         core_round;
    logic         tx_up;

    transaction_core #(
        .ENTRIES(ENTRIES)
    ) u_transaction_core (
        .clk           (core_clock),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .fab_req_valid (fab_req_valid),
        .fab_req_ready (fab_req_ready),
        .fab_req_header(fab_req_header),
        .fab_req_data  (fab_req_data),
        .fab_req_last  (fab_req_last),
        .fab_cpl_valid (fab_cpl_valid),
        .fab_cpl_ready (fab_cpl_ready),
        .fab_cpl_header(fab_cpl_header),
        .fab_cpl_data  (fab_cpl_data),
        .fab_cpl_last  (fab_cpl_last),
        .fab_link_up   (fab_link_up),
        .rx_flit_valid (rx_flit_valid),
        .rx_flit       (rx_flit),
        .rx_aligned    (rx_aligned),
        .rx_ack_seen   (rx_ack_seen),
        .rx_fault      (rx_fault),
        .lanes_up      (lanes_up),
        .tx_up         (tx_up),
        .tx_flit_ready (tx_flit_ready),
        .rx_restart    (rx_restart),
        .tx_flit_valid (tx_flit_valid),
        .tx_flit       (tx_flit),
        .tx_send_lrst  (tx_send_lrst),
        .lrst_round    (core_round)
    );

    // round for both framers, a register ahead of the tx synchronizer
    always_ff @(posedge core_clock) begin
        lrst_round_q <= core_round;
    end

    // transmit
    logic         flit_take;
    logic [255:0] read_flit;
    logic         read_flit_valid;

    transmit_fifo u_transmit_fifo (
        .core_clk       (core_clock),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .tx_flit_valid  (tx_flit_valid),
        .tx_flit        (tx_flit),
        .tx_flit_ready  (tx_flit_ready),
        .tx_up          (tx_up),
        .tx_clk         (tx_clock),
        .tx_rst         (tx_rst),
        .flit_take      (flit_take),
        .read_flit      (read_flit),
        .read_flit_valid(read_flit_valid)
    );

    transmit_framer u_transmit_framer (
        .clk                (tx_clock),
        .rst                (tx_rst),
        .tx_send_lrst       (tx_send_lrst),
        .lrst_round         (lrst_round_q),
        .read_flit          (read_flit),
        .read_flit_valid    (read_flit_valid),
        .flit_take          (flit_take),
        .pipe_tx_data       (pipe_tx_data),
        .pipe_tx_data_valid (pipe_tx_data_valid),
        .pipe_tx_start_block(pipe_tx_start_block),
        .pipe_tx_sync_header(pipe_tx_sync_header)
    );

    // scan chains are stitched after placement
    assign scan_out = '0;

endmodule
