// Transaction table. Every ID has a CAM entry (valid, line hash, channel)
// and a set of flags that follow the request from allocation to the moment
// its completion header is taken. The head request of the intake is compared
// with every valid entry in one cycle, and if nothing conflicts it gets the
// lowest free ID at the same clock edge, so the next compare already sees it.
// Up to eight RESPONSE and RETRY slots of one flit are applied in one cycle.
module transaction_table #(
    parameter int ENTRIES = 128
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    // allocation
    input  logic               alloc_request,
    input  logic [14:0]        request_hash,
    input  logic [1:0]         request_channel,
    input  logic               request_write,
    input  logic [15:0]        order,
    input  logic [6:0]         id_limit,
    output logic               cam_hit,
    output logic               alloc,
    output logic [6:0]         alloc_id,
    output logic               ids_full,
    output logic               table_empty,

    // received slots
    input  logic [7:0]         response_valid,
    input  logic [7:0]         response_error,
    input  logic [7:0]         retry_valid,
    input  logic [55:0]        slot_id,
    input  logic [3:0]         retry_limit,
    input  logic               flush,

    // read data
    input  logic [6:0]         data_lookup_id,
    output logic               data_lookup_ok,
    input  logic               data_accept,
    input  logic [6:0]         data_accept_id,
    input  logic [5:0]         data_accept_slot,
    input  logic               data_complete,
    input  logic [6:0]         data_complete_id,

    // completion
    output logic [ENTRIES-1:0] finished,
    input  logic               pick,
    input  logic [6:0]         pick_id,
    input  logic [6:0]         completion_id,
    output logic               completion_write,
    output logic [1:0]         completion_status,
    output logic               completion_slot_valid,
    output logic [5:0]         completion_slot,
    input  logic               launch,
    input  logic               retire,
    input  logic [6:0]         retire_id,

    // replay
    output logic [ENTRIES-1:0] resend_pending,
    input  logic [6:0]         replay_id,
    output logic               replay_write,
    output logic               replay_slot_valid,
    output logic [5:0]         replay_slot,
    input  logic               replay_issue
);

    logic [ENTRIES-1:0] valid;
    logic [ENTRIES-1:0] write;
    logic [ENTRIES-1:0] conflict;
    logic [ENTRIES-1:0] data_ready;
    logic [ENTRIES-1:0] slot_valid;
    logic [1:0]         status [ENTRIES];
    logic [5:0]         slot [ENTRIES];
    logic [3:0]         order_row;
    logic               free_found;
    logic [ENTRIES-1:0] free_onehot;
    logic               limit_hold_q;

    // ordering row of the request's channel
    assign order_row = order[4*request_channel +: 4];

    // free ID and stall decision
    lowest_select #(
        .WIDTH      (ENTRIES),
        .INDEX_WIDTH(7)
    ) u_free_select (
        .request(~valid),
        .found  (free_found),
        .onehot (free_onehot),
        .index  (alloc_id)
    );

    // ID limit, decided on the previous cycle's free IDs and limit. An ID
    // that frees up below the limit is seen one cycle late. Two allocations
    // are always at least two cycles apart, so none can pass the limit.
    always_ff @(posedge clk) begin
        if (rst) begin
            limit_hold_q <= 1'b0;
        end else begin
            limit_hold_q <= (id_limit != 7'd0) & (!free_found | (alloc_id >= id_limit));
        end
    end

    assign cam_hit = |conflict;
    assign alloc = alloc_request & !cam_hit & free_found & !limit_hold_q;
    assign ids_full = !free_found | limit_hold_q;
    assign table_empty = !(|valid);

    // per-ID lookups
    assign data_lookup_ok = (32'(data_lookup_id) < ENTRIES) && data_ready[data_lookup_id];
    assign completion_write = write[completion_id];
    assign completion_status = status[completion_id];
    assign completion_slot_valid = slot_valid[completion_id];
    assign completion_slot = slot[completion_id];
    assign replay_write = write[replay_id];
    assign replay_slot_valid = slot_valid[replay_id];
    assign replay_slot = slot[replay_id];

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        entry_clk;
        logic        allocate;
        logic [14:0] hash_q;
        logic [1:0]  channel_q;
        logic        write_q;
        logic        valid_q;
        logic        response_q;
        logic        error_q;
        logic        data_q;
        logic        done_q;
        logic        picked_q;
        logic        resend_q;
        logic        slot_valid_q;
        logic [5:0]  slot_q;
        logic [1:0]  status_q;
        logic [3:0]  retry_count_q;
        logic        response_hit;
        logic        error_hit;
        logic        retry_hit;
        logic        outstanding;
        logic        take_retry;
        logic        take_response;
        logic        take_data;
        logic        response_seen;
        logic        error_seen;
        logic        data_seen;
        logic        finish;
        logic        limit_reached;

        assign allocate = alloc & free_onehot[i];

        // CAM entry, written only at allocation
        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (allocate),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            hash_q <= request_hash;
            channel_q <= request_channel;
            write_q <= request_write;
        end

        assign conflict[i] = valid_q & ((hash_q == request_hash) | order_row[channel_q]);

        // Slots of this flit that name the entry. The status comes from the
        // first RESPONSE in slot order, since a second one is ignored.
        always_comb begin
            response_hit = 1'b0;
            error_hit = 1'b0;
            retry_hit = 1'b0;
            for (int k = 7; k >= 0; k--) begin
                if (slot_id[7*k +: 7] == 7'(i)) begin
                    response_hit = response_hit | response_valid[k];
                    retry_hit = retry_hit | retry_valid[k];
                    if (response_valid[k]) begin
                        error_hit = response_error[k];
                    end
                end
            end
        end

        // A RETRY in the same flit as a RESPONSE or the last data beat wins,
        // because the request is sent again and the other slot is stale.
        assign outstanding = valid_q & !done_q & !resend_q;
        assign take_retry = outstanding & retry_hit;
        assign take_response = outstanding & response_hit & !response_q & !retry_hit;
        assign take_data = outstanding & data_complete & (data_complete_id == 7'(i)) & slot_valid_q & !retry_hit;
        assign response_seen = response_q | take_response;
        assign error_seen = (response_q & error_q) | (take_response & error_hit);
        assign data_seen = data_q | take_data;
        assign limit_reached = retry_count_q >= retry_limit;
        assign finish = (take_response | take_data) & response_seen & (write_q | error_seen | data_seen);

        // control flags
        always_ff @(posedge clk) begin
            if (rst) begin
                valid_q <= 1'b0;
                response_q <= 1'b0;
                data_q <= 1'b0;
                done_q <= 1'b0;
                picked_q <= 1'b0;
                resend_q <= 1'b0;
                slot_valid_q <= 1'b0;
            end else if (allocate) begin
                valid_q <= 1'b1;
                response_q <= 1'b0;
                data_q <= 1'b0;
                done_q <= 1'b0;
                picked_q <= 1'b0;
                resend_q <= 1'b0;
                slot_valid_q <= 1'b0;
            end else begin
                if (retire && retire_id == 7'(i)) begin
                    valid_q <= 1'b0;
                end

                if (pick && pick_id == 7'(i)) begin
                    picked_q <= 1'b1;
                end

                // end of the request
                if (flush && valid_q && !done_q) begin
                    done_q <= 1'b1;
                end else if (take_retry && limit_reached) begin
                    done_q <= 1'b1;
                end else if (take_retry) begin
                    resend_q <= 1'b1;
                end else if (finish) begin
                    done_q <= 1'b1;
                end

                if (take_response) begin
                    response_q <= 1'b1;
                end

                if (take_data) begin
                    data_q <= 1'b1;
                end

                // staging slot
                if (data_accept && data_accept_id == 7'(i)) begin
                    slot_valid_q <= 1'b1;
                end

                if (launch && completion_id == 7'(i)) begin
                    slot_valid_q <= 1'b0;
                end

                // resend clears what the dropped attempt left behind
                if (replay_issue && replay_id == 7'(i)) begin
                    resend_q <= 1'b0;
                    response_q <= 1'b0;
                    data_q <= 1'b0;
                    slot_valid_q <= 1'b0;
                end
            end
        end

        // retry count and slot number, each behind a gate of its own
        logic retry_clk;
        logic slot_clk;

        clock_gate u_retry_gate (
            .clk        (clk),
            .enable     (allocate | (take_retry & !limit_reached)),
            .test_enable(scan_en),
            .gated_clk  (retry_clk)
        );

        always_ff @(posedge retry_clk) begin
            retry_count_q <= allocate ? 4'd0 : retry_count_q + 4'd1;
        end

        clock_gate u_slot_gate (
            .clk        (clk),
            .enable     (data_accept && data_accept_id == 7'(i)),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_q <= data_accept_slot;
        end

        // status and error, meaningful only with their flags
        always_ff @(posedge clk) begin
            if (flush && valid_q && !done_q) begin
                status_q <= 2'd3;
            end else if (take_retry && limit_reached) begin
                status_q <= 2'd2;
            end else if (finish) begin
                status_q <= {1'b0, error_seen};
            end

            if (take_response) begin
                error_q <= error_hit;
            end
        end

        assign valid[i] = valid_q;
        assign write[i] = write_q;
        assign slot_valid[i] = slot_valid_q;
        assign status[i] = status_q;
        assign slot[i] = slot_q;
        assign finished[i] = valid_q & done_q & !picked_q;
        assign resend_pending[i] = valid_q & resend_q & !done_q;
        assign data_ready[i] = outstanding & !write_q & !slot_valid_q & !data_q;
    end

endmodule
