// Receive slot decoder. Each flit is split into message slots and payload
// slots, with the payload position carried over from the previous flit, and
// the slot events of the flit leave together from one register. A DATA
// payload keeps one slot offset for all its 16 slots, so each 8-slot beat is
// cut from the current and the previous flit by one rotation.
module flit_decoder (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         rx_flit_valid,
    input  logic [255:0] rx_flit,

    // message slots
    output logic [7:0]   response_valid,
    output logic [7:0]   response_error,
    output logic [7:0]   retry_valid,
    output logic [55:0]  slot_id,
    output logic         data_valid,
    output logic [6:0]   data_id,

    // payload beats
    output logic         beat_valid,
    output logic         beat_last,
    output logic [255:0] beat_data,

    // register writes
    output logic         order_write,
    output logic [15:0]  order_value,
    output logic         limit_write,
    output logic [3:0]   limit_value,
    output logic         credits_write,
    output logic [6:0]   credits_value,
    output logic         id_limit_write,
    output logic [6:0]   id_limit_value
);

    localparam logic [3:0] TYPE_RESPONSE = 4'h4;
    localparam logic [3:0] TYPE_DATA     = 4'h5;
    localparam logic [3:0] TYPE_RETRY    = 4'h6;
    localparam logic [3:0] TYPE_CONFIG   = 4'h7;

    // payload state: 0 none, 1 first beat ends in the next flit, 2 second beat
    logic [1:0]   payload_q;
    logic [2:0]   offset_q;
    logic [255:0] previous_q;
    logic         take;
    logic [3:0]   message_start;
    logic [7:0]   in_message_area;
    logic [7:0]   is_data;
    logic [7:0]   data_before;
    logic [7:0]   message;
    logic [7:0]   config_slot;
    logic         data_found;
    logic [2:0]   data_slot;
    logic [511:0] window;
    logic [3:0]   rotate_start;
    logic [8:0]   rotate_bit;
    logic [255:0] rotated;
    logic         flit_clk;
    logic         beat_clk;

    assign take = rx_flit_valid & enable;

    // first slot that can hold a message
    always_comb begin
        case (payload_q)
            2'd1:    message_start = 4'd8;
            2'd2:    message_start = {1'b0, offset_q} + 4'd1;
            default: message_start = 4'd0;
        endcase
    end

    // everything after the first DATA of the flit is its payload
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            in_message_area[k] = 4'(k) >= message_start;
            is_data[k] = in_message_area[k] & (rx_flit[32*k+28 +: 4] == TYPE_DATA);
        end
    end

    assign data_before[0] = 1'b0;
    for (genvar k = 1; k < 8; k++) begin : g_before
        assign data_before[k] = |is_data[k-1:0];
    end

    assign message = in_message_area & ~data_before;

    for (genvar k = 0; k < 8; k++) begin : g_config
        assign config_slot[k] = take & message[k] & (rx_flit[32*k+28 +: 4] == TYPE_CONFIG);
    end

    always_comb begin
        data_found = 1'b0;
        data_slot = 3'd0;
        for (int k = 7; k >= 0; k--) begin
            if (message[k] && is_data[k]) begin
                data_found = 1'b1;
                data_slot = 3'(k);
            end
        end
    end

    // payload position
    always_ff @(posedge clk) begin
        if (rst || !enable) begin
            payload_q <= 2'd0;
        end else if (take) begin
            if (data_found) begin
                payload_q <= 2'd1;
            end else if (payload_q == 2'd1) begin
                payload_q <= 2'd2;
            end else begin
                payload_q <= 2'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take && data_found) begin
            offset_q <= data_slot;
        end
    end

    // previous flit for the rotator
    clock_gate u_flit_gate (
        .clk        (clk),
        .enable     (take),
        .test_enable(scan_en),
        .gated_clk  (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
        previous_q <= rx_flit;
    end

    // payload slot i sits at window slot offset + 1 + i
    assign window = {rx_flit, previous_q};
    assign rotate_start = {1'b0, offset_q} + 4'd1;
    assign rotate_bit = {rotate_start, 5'd0};
    assign rotated = window[rotate_bit +: 256];

    // message events
    always_ff @(posedge clk) begin
        if (rst) begin
            response_valid <= 8'd0;
            retry_valid <= 8'd0;
            data_valid <= 1'b0;
            beat_valid <= 1'b0;
            order_write <= 1'b0;
            limit_write <= 1'b0;
            credits_write <= 1'b0;
            id_limit_write <= 1'b0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                response_valid[k] <= take & message[k] & (rx_flit[32*k+28 +: 4] == TYPE_RESPONSE);
                retry_valid[k] <= take & message[k] & (rx_flit[32*k+28 +: 4] == TYPE_RETRY);
            end
            data_valid <= take & data_found;
            beat_valid <= take & (payload_q != 2'd0);

            // the last CONFIG slot of a flit for each register wins, and
            // every register written in the flit takes its value
            order_write <= 1'b0;
            limit_write <= 1'b0;
            credits_write <= 1'b0;
            id_limit_write <= 1'b0;
            for (int k = 0; k < 8; k++) begin
                if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd0) begin
                    order_write <= 1'b1;
                end
                if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd1) begin
                    limit_write <= 1'b1;
                end
                if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd2) begin
                    credits_write <= 1'b1;
                end
                if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd3) begin
                    id_limit_write <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            slot_id[7*k +: 7] <= rx_flit[32*k+19 +: 7];
            response_error[k] <= rx_flit[32*k];
        end
        data_id <= rx_flit[32*data_slot+19 +: 7];
        beat_last <= payload_q == 2'd2;
        for (int k = 0; k < 8; k++) begin
            if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd0) begin
                order_value <= rx_flit[32*k +: 16];
            end
            if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd1) begin
                limit_value <= rx_flit[32*k +: 4];
            end
            if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd2) begin
                credits_value <= rx_flit[32*k +: 7];
            end
            if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd3) begin
                id_limit_value <= rx_flit[32*k +: 7];
            end
        end
    end

    // payload beat register
    clock_gate u_beat_gate (
        .clk        (clk),
        .enable     (take && payload_q != 2'd0),
        .test_enable(scan_en),
        .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= rotated;
    end

endmodule
