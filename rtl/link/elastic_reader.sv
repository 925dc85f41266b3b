// Core side of one lane's elastic buffer. The write pointer is synchronized,
// and a word is read into read_word_q as soon as it shows and the deskew
// buffer has room. Overflow from the lane and a read pointer found past the
// write pointer are reported as a one-cycle lane_fault.
module elastic_reader
    import link_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    // elastic buffer in the lane's domain
    input  logic [7:0][ENTRY_WIDTH-1:0] buffer_words,
    input  logic [POINTER_WIDTH-1:0]    wr_ptr_gray,
    input  logic                        overflow_flag,

    // pointer handshake
    input  logic                        writer_down_flag,
    input  logic                        writer_ack_flag,
    output logic [POINTER_WIDTH-1:0]    rd_ptr_gray,
    output logic                        down_flag,
    output logic                        ack_flag,

    // to the deskew framer
    input  logic                        read_ready,
    output logic [ENTRY_WIDTH-1:0]      read_word,
    output logic                        read_valid,
    output logic                        lane_up,
    output logic                        lane_fault
);

    logic [POINTER_WIDTH-1:0] rd_ptr_q;
    logic [POINTER_WIDTH-1:0] rd_ptr_gray_q;
    logic [POINTER_WIDTH-1:0] wr_ptr_seen;
    logic [POINTER_WIDTH-1:0] fill;
    logic [ENTRY_WIDTH-1:0]   read_word_q;
    logic                     read_valid_q;
    logic                     lane_up_q;
    logic                     lane_fault_q;
    logic                     overflow_seen;
    logic                     overflow_seen_q;
    logic                     underflow_q;

    logic                     handshake_clear;
    logic                     handshake_up;
    logic                     underflow;
    logic                     read;

    sync_cell #(
        .WIDTH(POINTER_WIDTH)
    ) u_wr_ptr_sync (
        .clk     (clk),
        .clear   (handshake_clear),
        .async_in(wr_ptr_gray),
        .sync_out(wr_ptr_seen)
    );

    sync_cell #(
        .WIDTH(1)
    ) u_overflow_sync (
        .clk     (clk),
        .clear   (handshake_clear),
        .async_in(overflow_flag),
        .sync_out(overflow_seen)
    );

    // fill level and read
    assign fill      = gray_decode(wr_ptr_seen) - rd_ptr_q;
    assign underflow = fill[POINTER_WIDTH-1] & (fill[POINTER_WIDTH-2:0] != '0);
    assign read      = handshake_up & read_ready & (fill != '0) & ~underflow;

    always_ff @(posedge clk) begin
        if (handshake_clear) begin
            rd_ptr_q      <= '0;
            rd_ptr_gray_q <= '0;
        end else if (read) begin
            rd_ptr_q      <= rd_ptr_q + 1'b1;
            rd_ptr_gray_q <= gray_encode(rd_ptr_q + 1'b1);
        end
    end

    // read register, the first core register on the buffer words
    logic read_clk;

    clock_gate u_read_gate (
        .clk        (clk),
        .enable     (read),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_word_q <= buffer_words[rd_ptr_q[2:0]];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= read;
        end
    end

    // lane status
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_up_q       <= 1'b0;
            lane_fault_q    <= 1'b0;
            overflow_seen_q <= 1'b0;
            underflow_q     <= 1'b0;
        end else begin
            lane_up_q       <= handshake_up;
            lane_fault_q    <= handshake_up & ((overflow_seen & ~overflow_seen_q) | (underflow & ~underflow_q));
            overflow_seen_q <= overflow_seen;
            underflow_q     <= underflow;
        end
    end

    pointer_handshake u_handshake (
        .clk          (clk),
        .rst          (rst),
        .far_down_flag(writer_down_flag),
        .far_ack_flag (writer_ack_flag),
        .down_flag    (down_flag),
        .ack_flag     (ack_flag),
        .clear        (handshake_clear),
        .up           (handshake_up)
    );

    assign rd_ptr_gray = rd_ptr_gray_q;
    assign read_word   = read_word_q;
    assign read_valid  = read_valid_q;
    assign lane_up     = lane_up_q;
    assign lane_fault  = lane_fault_q;

endmodule
