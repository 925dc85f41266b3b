// Receive lane, write side of the elastic buffer. Words are registered at the
// pins and written one cycle later into eight flop entries. SKP words are
// dropped when the fill level seen from here reaches DROP_LEVEL, and the block
// after a SKP ordered set is marked so that the core still finds it when every
// SKP word of the set has gone. A word that meets a full buffer is lost and
// raises overflow_flag, which makes the core realign the link.
module lane_receiver
    import link_pkg::*;
#(
    parameter int DROP_LEVEL = 5
) (
    input  logic                                  clk,
    input  logic                                  rst,
    input  logic                                  scan_en,

    // PIPE receive lane
    input  logic [31:0]                           pipe_data,
    input  logic                                  pipe_data_valid,
    input  logic                                  pipe_start_block,
    input  logic [1:0]                            pipe_sync_header,

    // elastic buffer, read by the core as qualified data
    output logic [7:0][ENTRY_WIDTH-1:0]           buffer_words,
    output logic [POINTER_WIDTH-1:0]              wr_ptr_gray,
    output logic                                  overflow_flag,

    // pointer handshake
    input  logic [POINTER_WIDTH-1:0]              rd_ptr_gray,
    input  logic                                  reader_down_flag,
    input  logic                                  reader_ack_flag,
    output logic                                  down_flag,
    output logic                                  ack_flag
);

    logic [31:0]              input_data_q;
    logic                     input_valid_q;
    logic                     input_start_q;
    logic [1:0]               input_header_q;

    logic [1:0]               block_type_q;
    logic                     skp_set_q;
    logic                     skp_pending_q;

    logic [POINTER_WIDTH-1:0] wr_ptr_q;
    logic [POINTER_WIDTH-1:0] wr_ptr_gray_q;
    logic [POINTER_WIDTH-1:0] rd_ptr_seen;
    logic [POINTER_WIDTH-1:0] fill;

    logic                     overflow_flag_q;
    logic [1:0]               overflow_hold_q;

    logic                     handshake_clear;
    logic                     handshake_up;

    logic                     skp_word;
    logic                     skp_start;
    logic                     in_skp_set;
    logic [1:0]               block_type;
    logic                     marker;
    logic                     drop;
    logic                     full;
    logic                     write;
    logic                     overflow;
    logic [ENTRY_WIDTH-1:0]   write_word;

    // input register
    always_ff @(posedge clk) begin
        input_data_q   <= pipe_data;
        input_start_q  <= pipe_start_block;
        input_header_q <= pipe_sync_header;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid_q <= 1'b0;
        end else begin
            input_valid_q <= pipe_data_valid;
        end
    end

    // block tracking
    assign skp_word   = (input_data_q == SKP_WORD);
    assign skp_start  = input_start_q & (input_header_q == OS_HEADER) & skp_word;
    assign in_skp_set = input_start_q ? skp_start : skp_set_q;
    assign block_type = input_start_q ? input_header_q : block_type_q;
    assign marker     = input_start_q & ~skp_start & skp_pending_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            block_type_q  <= 2'b00;
            skp_set_q     <= 1'b0;
            skp_pending_q <= 1'b0;
        end else if (input_valid_q & input_start_q) begin
            block_type_q  <= input_header_q;
            skp_set_q     <= skp_start;
            skp_pending_q <= skp_start;
        end
    end

    // fill level against the returned read pointer
    sync_cell #(
        .WIDTH(POINTER_WIDTH)
    ) u_rd_ptr_sync (
        .clk     (clk),
        .clear   (handshake_clear),
        .async_in(rd_ptr_gray),
        .sync_out(rd_ptr_seen)
    );

    assign fill = wr_ptr_q - gray_decode(rd_ptr_seen);
    assign full = fill[POINTER_WIDTH-1];

    // SKP drop and overflow
    assign drop       = in_skp_set & skp_word & (fill >= POINTER_WIDTH'(DROP_LEVEL));
    assign write      = handshake_up & input_valid_q & ~drop & ~full;
    assign overflow   = handshake_up & input_valid_q & ~drop & full;
    assign write_word = {marker, block_type, input_start_q, input_data_q};

    // buffer entries
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        logic                   entry_clk;
        logic [ENTRY_WIDTH-1:0] buffer_q;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (write & (wr_ptr_q[2:0] == 3'(entry))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            buffer_q <= write_word;
        end

        assign buffer_words[entry] = buffer_q;
    end

    // write pointer, held through our own reset until the core has cleared
    always_ff @(posedge clk) begin
        if (handshake_clear) begin
            wr_ptr_q      <= '0;
            wr_ptr_gray_q <= '0;
        end else if (write) begin
            wr_ptr_q      <= wr_ptr_q + 1'b1;
            wr_ptr_gray_q <= gray_encode(wr_ptr_q + 1'b1);
        end
    end

    // Overflow is held for four cycles so that the core samples it as a level.
    always_ff @(posedge clk) begin
        if (rst) begin
            overflow_hold_q <= 2'd0;
            overflow_flag_q <= 1'b0;
        end else if (overflow) begin
            overflow_hold_q <= 2'd3;
            overflow_flag_q <= 1'b1;
        end else begin
            overflow_hold_q <= overflow_hold_q - (overflow_hold_q != 2'd0);
            overflow_flag_q <= (overflow_hold_q != 2'd0);
        end
    end

    pointer_handshake u_handshake (
        .clk          (clk),
        .rst          (rst),
        .far_down_flag(reader_down_flag),
        .far_ack_flag (reader_ack_flag),
        .down_flag    (down_flag),
        .ack_flag     (ack_flag),
        .clear        (handshake_clear),
        .up           (handshake_up)
    );

    assign wr_ptr_gray   = wr_ptr_gray_q;
    assign overflow_flag = overflow_flag_q;

endmodule
