// Transaction side of the link: request intake, transaction table, slot
// decode and match, replay, transmit packing, configuration and link control,
// with the header, staging and replay stores.
module transaction_core #(
    parameter int ENTRIES = 128
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // fabric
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

    // link side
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

    // link state
    logic         link_up;
    logic         link_up_next;
    logic         flush;
    logic         decode_enable;
    logic         credit_init;
    logic         credit_enable;
    logic         table_empty;

    // configuration
    logic [15:0]  order;
    logic         order_hold;
    logic [3:0]   retry_limit;
    logic [6:0]   data_credits;

    // decoded slots
    logic [7:0]   response_valid;
    logic [7:0]   response_error;
    logic [7:0]   retry_valid;
    logic [55:0]  slot_id;
    logic         data_valid;
    logic [6:0]   data_id;
    logic         beat_valid;
    logic         beat_last;
    logic [255:0] beat_data;
    logic         order_write;
    logic [15:0]  order_value;
    logic         limit_write;
    logic [3:0]   limit_value;
    logic         credits_write;
    logic [6:0]   credits_value;
    logic         id_limit_write;
    logic [6:0]   id_limit_value;
    logic [6:0]   id_limit;

    // allocation
    logic         alloc_request;
    logic [14:0]  request_hash;
    logic [1:0]   request_channel;
    logic         request_write;
    logic         cam_hit;
    logic         alloc;
    logic [6:0]   alloc_id;
    logic         ids_full;

    // match and completion
    logic [6:0]   data_lookup_id;
    logic         data_lookup_ok;
    logic         data_accept;
    logic [6:0]   data_accept_id;
    logic [5:0]   data_accept_slot;
    logic         data_complete;
    logic [6:0]   data_complete_id;
    logic [ENTRIES-1:0] finished;
    logic         pick;
    logic [6:0]   pick_id;
    logic [6:0]   completion_id;
    logic         completion_write;
    logic [1:0]   completion_status;
    logic         completion_slot_valid;
    logic [5:0]   completion_slot;
    logic         launch;
    logic         retire;
    logic [6:0]   retire_id;

    // replay
    logic [ENTRIES-1:0] resend_pending;
    logic [6:0]   replay_id;
    logic         replay_write;
    logic         replay_slot_valid;
    logic [5:0]   replay_slot;
    logic         replay_issue;
    logic         replay_free;
    logic [5:0]   replay_free_slot;

    // packer
    logic         intake_want;
    logic         intake_busy;
    logic         intake_chunk_valid;
    logic [3:0]   intake_chunk_length;
    logic [255:0] intake_chunk_slots;
    logic         intake_grant;
    logic         room_now;
    logic         replay_want;
    logic         replay_busy;
    logic         replay_chunk_valid;
    logic [3:0]   replay_chunk_length;
    logic [255:0] replay_chunk_slots;
    logic         replay_grant;
    logic [6:0]   credit_pending;
    logic         credit_taken;

    // stores
    logic         header_write;
    logic [6:0]   header_write_id;
    logic [127:0] header_write_data;
    logic         match_header_read;
    logic [6:0]   match_header_id;
    logic         replay_header_read;
    logic [6:0]   replay_header_id;
    logic         header_port_free;
    logic [127:0] header_read_data;
    logic         staging_write;
    logic [6:0]   staging_write_address;
    logic [255:0] staging_write_data;
    logic         staging_read;
    logic [6:0]   staging_read_address;
    logic [255:0] staging_read_data;
    logic         payload_write;
    logic [7:0]   payload_write_address;
    logic [255:0] payload_write_data;
    logic         payload_read;
    logic [7:0]   payload_read_address;
    logic [255:0] payload_read_data;

    link_control u_link_control (
        .clk          (clk),
        .rst          (rst),
        .lanes_up     (lanes_up),
        .tx_up        (tx_up),
        .rx_aligned   (rx_aligned),
        .rx_ack_seen  (rx_ack_seen),
        .rx_fault     (rx_fault),
        .table_empty  (table_empty),
        .credit_taken (credit_taken),
        .credit_none  (credit_pending == 7'd0),
        .rx_restart   (rx_restart),
        .tx_send_lrst (tx_send_lrst),
        .lrst_round   (lrst_round),
        .fab_link_up  (fab_link_up),
        .link_up      (link_up),
        .link_up_next (link_up_next),
        .flush        (flush),
        .decode_enable(decode_enable),
        .credit_init  (credit_init),
        .credit_enable(credit_enable)
    );

    config_registers u_config_registers (
        .clk          (clk),
        .rst          (rst),
        .order_write  (order_write),
        .order_value  (order_value),
        .limit_write  (limit_write),
        .limit_value  (limit_value),
        .credits_write(credits_write),
        .credits_value(credits_value),
        .id_limit_write(id_limit_write),
        .id_limit_value(id_limit_value),
        .table_empty  (table_empty),
        .order        (order),
        .order_hold   (order_hold),
        .retry_limit  (retry_limit),
        .data_credits (data_credits),
        .id_limit     (id_limit)
    );

    flit_decoder u_flit_decoder (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .enable        (decode_enable),
        .rx_flit_valid (rx_flit_valid),
        .rx_flit       (rx_flit),
        .response_valid(response_valid),
        .response_error(response_error),
        .retry_valid   (retry_valid),
        .slot_id       (slot_id),
        .data_valid    (data_valid),
        .data_id       (data_id),
        .beat_valid    (beat_valid),
        .beat_last     (beat_last),
        .beat_data     (beat_data),
        .order_write   (order_write),
        .order_value   (order_value),
        .limit_write   (limit_write),
        .limit_value   (limit_value),
        .credits_write (credits_write),
        .credits_value (credits_value),
        .id_limit_write(id_limit_write),
        .id_limit_value(id_limit_value)
    );

    request_intake u_request_intake (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .fab_req_valid    (fab_req_valid),
        .fab_req_ready    (fab_req_ready),
        .fab_req_header   (fab_req_header),
        .fab_req_data     (fab_req_data),
        .fab_req_last     (fab_req_last),
        .link_up          (link_up),
        .link_up_next     (link_up_next),
        .order_hold       (order_hold),
        .alloc_request    (alloc_request),
        .request_hash     (request_hash),
        .request_channel  (request_channel),
        .request_write    (request_write),
        .alloc            (alloc),
        .alloc_id         (alloc_id),
        .cam_hit          (cam_hit),
        .ids_full         (ids_full),
        .packer_grant     (intake_grant),
        .packer_room      (room_now),
        .intake_want      (intake_want),
        .intake_busy      (intake_busy),
        .chunk_valid      (intake_chunk_valid),
        .chunk_length     (intake_chunk_length),
        .chunk_slots      (intake_chunk_slots),
        .header_write     (header_write),
        .header_write_id  (header_write_id),
        .header_write_data(header_write_data),
        .payload_write    (payload_write),
        .payload_address  (payload_write_address),
        .payload_data     (payload_write_data)
    );

    transaction_table #(
        .ENTRIES(ENTRIES)
    ) u_transaction_table (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .alloc_request        (alloc_request),
        .request_hash         (request_hash),
        .request_channel      (request_channel),
        .request_write        (request_write),
        .order                (order),
        .id_limit             (id_limit),
        .cam_hit              (cam_hit),
        .alloc                (alloc),
        .alloc_id             (alloc_id),
        .ids_full             (ids_full),
        .table_empty          (table_empty),
        .response_valid       (response_valid),
        .response_error       (response_error),
        .retry_valid          (retry_valid),
        .slot_id              (slot_id),
        .retry_limit          (retry_limit),
        .flush                (flush),
        .data_lookup_id       (data_lookup_id),
        .data_lookup_ok       (data_lookup_ok),
        .data_accept          (data_accept),
        .data_accept_id       (data_accept_id),
        .data_accept_slot     (data_accept_slot),
        .data_complete        (data_complete),
        .data_complete_id     (data_complete_id),
        .finished             (finished),
        .pick                 (pick),
        .pick_id              (pick_id),
        .completion_id        (completion_id),
        .completion_write     (completion_write),
        .completion_status    (completion_status),
        .completion_slot_valid(completion_slot_valid),
        .completion_slot      (completion_slot),
        .launch               (launch),
        .retire               (retire),
        .retire_id            (retire_id),
        .resend_pending       (resend_pending),
        .replay_id            (replay_id),
        .replay_write         (replay_write),
        .replay_slot_valid    (replay_slot_valid),
        .replay_slot          (replay_slot),
        .replay_issue         (replay_issue)
    );

    match_unit #(
        .ENTRIES(ENTRIES)
    ) u_match_unit (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .link_up              (link_up),
        .credit_enable        (credit_enable),
        .credit_init          (credit_init),
        .data_credits         (data_credits),
        .data_valid           (data_valid),
        .data_id              (data_id),
        .beat_valid           (beat_valid),
        .beat_last            (beat_last),
        .beat_data            (beat_data),
        .data_lookup_id       (data_lookup_id),
        .data_lookup_ok       (data_lookup_ok),
        .data_accept          (data_accept),
        .data_accept_id       (data_accept_id),
        .data_accept_slot     (data_accept_slot),
        .data_complete        (data_complete),
        .data_complete_id     (data_complete_id),
        .finished             (finished),
        .pick                 (pick),
        .pick_id              (pick_id),
        .completion_id        (completion_id),
        .completion_write     (completion_write),
        .completion_status    (completion_status),
        .completion_slot_valid(completion_slot_valid),
        .completion_slot      (completion_slot),
        .launch               (launch),
        .retire               (retire),
        .retire_id            (retire_id),
        .replay_free          (replay_free),
        .replay_free_slot     (replay_free_slot),
        .staging_write        (staging_write),
        .staging_write_address(staging_write_address),
        .staging_write_data   (staging_write_data),
        .staging_read         (staging_read),
        .staging_read_address (staging_read_address),
        .staging_read_data    (staging_read_data),
        .header_read          (match_header_read),
        .header_read_id       (match_header_id),
        .header_read_data     (header_read_data),
        .header_port_free     (header_port_free),
        .credit_pending       (credit_pending),
        .credit_taken         (credit_taken),
        .fab_cpl_valid        (fab_cpl_valid),
        .fab_cpl_ready        (fab_cpl_ready),
        .fab_cpl_header       (fab_cpl_header),
        .fab_cpl_data         (fab_cpl_data),
        .fab_cpl_last         (fab_cpl_last)
    );

    replay_unit #(
        .ENTRIES(ENTRIES)
    ) u_replay_unit (
        .clk              (clk),
        .rst              (rst),
        .link_up          (link_up),
        .resend_pending   (resend_pending),
        .replay_id        (replay_id),
        .replay_write     (replay_write),
        .replay_slot_valid(replay_slot_valid),
        .replay_slot      (replay_slot),
        .replay_issue     (replay_issue),
        .slot_free        (replay_free),
        .slot_free_index  (replay_free_slot),
        .header_port_free (header_port_free),
        .header_read      (replay_header_read),
        .header_read_id   (replay_header_id),
        .header_read_data (header_read_data),
        .payload_port_busy(payload_write),
        .payload_read     (payload_read),
        .payload_address  (payload_read_address),
        .payload_read_data(payload_read_data),
        .replay_want      (replay_want),
        .replay_grant     (replay_grant),
        .replay_busy      (replay_busy),
        .packer_room      (room_now),
        .chunk_valid      (replay_chunk_valid),
        .chunk_length     (replay_chunk_length),
        .chunk_slots      (replay_chunk_slots)
    );

    transmit_packer u_transmit_packer (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .enable             (credit_enable),
        .tx_flit_ready      (tx_flit_ready),
        .tx_flit_valid      (tx_flit_valid),
        .tx_flit            (tx_flit),
        .intake_want        (intake_want),
        .intake_write       (request_write),
        .intake_busy        (intake_busy),
        .intake_chunk_valid (intake_chunk_valid),
        .intake_chunk_length(intake_chunk_length),
        .intake_chunk_slots (intake_chunk_slots),
        .intake_grant       (intake_grant),
        .room_now           (room_now),
        .replay_want        (replay_want),
        .replay_busy        (replay_busy),
        .replay_chunk_valid (replay_chunk_valid),
        .replay_chunk_length(replay_chunk_length),
        .replay_chunk_slots (replay_chunk_slots),
        .replay_grant       (replay_grant),
        .credit_pending     (credit_pending),
        .credit_taken       (credit_taken)
    );

    // header store: the match unit reads first, the replay unit only when
    // no completion is selected
    header_store u_header_store (
        .clk    (clk),
        .scan_en(scan_en),
        .wr_en  (header_write),
        .wr_addr(header_write_id),
        .wr_data(header_write_data),
        .rd_en  (match_header_read | replay_header_read),
        .rd_addr(match_header_read ? match_header_id : replay_header_id),
        .rd_data(header_read_data)
    );

    staging_store u_staging_store (
        .clk    (clk),
        .scan_en(scan_en),
        .wr_en  (staging_write),
        .wr_addr(staging_write_address),
        .wr_data(staging_write_data),
        .rd_en  (staging_read),
        .rd_addr(staging_read_address),
        .rd_data(staging_read_data)
    );

    // replay store: an intake write goes first
    replay_store u_replay_store (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (payload_write | payload_read),
        .write  (payload_write),
        .addr   (payload_write ? payload_write_address : payload_read_address),
        .wr_data(payload_write_data),
        .rd_data(payload_read_data)
    );

endmodule
