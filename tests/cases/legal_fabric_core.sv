// Transaction core behind a fabric that keeps to the request channel's rules
module legal_fabric_core #(
    parameter int ENTRIES = 124
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         fab_req_valid,
    output logic         fab_req_ready,
    input  logic [95:0]  fab_req_header,
    input  logic [255:0] fab_req_data,
    output logic         fab_cpl_valid,
    input  logic         fab_cpl_ready,
    output logic [95:0]  fab_cpl_header,
    output logic [255:0] fab_cpl_data,
    output logic         fab_cpl_last,
    output logic         fab_link_up,
    input  logic         rx_flit_valid,
    input  logic [255:0] rx_flit,
    input  logic         rx_aligned,
    input  logic         rx_ack_seen,
    input  logic         rx_fault,
    input  logic         lanes_up,
    input  logic         tx_up,
    input  logic         tx_flit_ready,
    output logic         rx_restart,
    output logic         tx_flit_valid,
    output logic [255:0] tx_flit,
    output logic         tx_send_lrst,
    output logic         lrst_round
);

    // opcode read or write, reserved bits zero, and last on a read and on a write's second beat
    logic        second_beat_q;
    logic        write;
    logic        last;
    logic [95:0] header;

    assign write = fab_req_header[1];
    assign last = second_beat_q | !write;
    assign header = {fab_req_header[95:4], 2'b00, write ? 2'b10 : 2'b01};

    always_ff @(posedge clk) begin
        if (rst) begin
            second_beat_q <= 1'b0;
        end else if (fab_req_valid && fab_req_ready) begin
            second_beat_q <= !last;
        end
    end

    transaction_core #(
        .ENTRIES(ENTRIES)
    ) u_core (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .fab_req_valid (fab_req_valid),
        .fab_req_ready (fab_req_ready),
        .fab_req_header(header),
        .fab_req_data  (fab_req_data),
        .fab_req_last  (last),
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
        .lrst_round    (lrst_round)
    );

endmodule
