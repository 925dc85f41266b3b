// Match unit. DATA payloads are written to a staging slot as their beats
// arrive, and the table marks an ID finished once its RESPONSE and data are
// both in, in either order. One finished ID at a time is selected, its header
// and first staged beat are read together, and the completion is presented
// on fab_cpl. Freed staging slots are counted as credits for the remote.
module match_unit #(
    parameter int ENTRIES = 128
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               link_up,
    input  logic               credit_enable,
    input  logic               credit_init,
    input  logic [6:0]         data_credits,

    // decoded DATA and payload beats
    input  logic               data_valid,
    input  logic [6:0]         data_id,
    input  logic               beat_valid,
    input  logic               beat_last,
    input  logic [255:0]       beat_data,

    // transaction table
    output logic [6:0]         data_lookup_id,
    input  logic               data_lookup_ok,
    output logic               data_accept,
    output logic [6:0]         data_accept_id,
    output logic [5:0]         data_accept_slot,
    output logic               data_complete,
    output logic [6:0]         data_complete_id,
    input  logic [ENTRIES-1:0] finished,
    output logic               pick,
    output logic [6:0]         pick_id,
    output logic [6:0]         completion_id,
    input  logic               completion_write,
    input  logic [1:0]         completion_status,
    input  logic               completion_slot_valid,
    input  logic [5:0]         completion_slot,
    output logic               launch,
    output logic               retire,
    output logic [6:0]         retire_id,

    // slot dropped by a replay
    input  logic               replay_free,
    input  logic [5:0]         replay_free_slot,

    // staging store
    output logic               staging_write,
    output logic [6:0]         staging_write_address,
    output logic [255:0]       staging_write_data,
    output logic               staging_read,
    output logic [6:0]         staging_read_address,
    input  logic [255:0]       staging_read_data,

    // header store read port, shared with the replay unit
    output logic               header_read,
    output logic [6:0]         header_read_id,
    input  logic [127:0]       header_read_data,
    output logic               header_port_free,

    // credits to return
    output logic [6:0]         credit_pending,
    input  logic               credit_taken,

    // fabric completion channel
    output logic               fab_cpl_valid,
    input  logic               fab_cpl_ready,
    output logic [95:0]        fab_cpl_header,
    output logic [255:0]       fab_cpl_data,
    output logic               fab_cpl_last
);

    logic [63:0]  slot_free_q;
    logic         slot_found;
    logic [63:0]  slot_onehot;
    logic [5:0]   slot_index;
    logic [63:0]  slot_release;
    logic [6:0]   remote_credit_q;
    logic [6:0]   pending_q;
    logic [1:0]   freed_count;
    logic [6:0]   initial_credits;

    logic         current_valid_q;
    logic [6:0]   current_id_q;
    logic [5:0]   current_slot_q;

    logic         select_valid_q;
    logic [6:0]   select_id_q;
    logic         finished_found;
    logic [ENTRIES-1:0] finished_onehot;
    logic [6:0]   finished_index;

    logic [1:0]   launch_status;
    logic         launch_data;
    logic         stage_valid_q;
    logic         stage_write_q;
    logic         stage_data_q;
    logic [1:0]   stage_status_q;
    logic [6:0]   stage_id_q;
    logic [1:0]   stage_status;
    logic         stage_data;
    logic         stage_slot_valid_q;
    logic [5:0]   stage_slot_q;
    logic         second_due_q;
    logic         second_data_q;
    logic [255:0] second_beat;
    logic         hold_valid_q;
    logic [255:0] hold_q;
    logic         output_first_q;
    logic [6:0]   output_id_q;
    logic         taken;
    logic         output_free;
    logic         hold_clk;
    logic         header_clk;
    logic         data_clk;
    logic         data_load;

    // DATA acceptance: the ID must wait for its data and the remote must
    // hold a credit, which also guarantees a free staging slot
    lowest_select #(
        .WIDTH      (64),
        .INDEX_WIDTH(6)
    ) u_slot_select (
        .request(slot_free_q),
        .found  (slot_found),
        .onehot (slot_onehot),
        .index  (slot_index)
    );

    assign data_lookup_id = data_id;
    assign data_accept = data_valid & data_lookup_ok & slot_found & (remote_credit_q != 7'd0);
    assign data_accept_id = data_id;
    assign data_accept_slot = slot_index;

    always_ff @(posedge clk) begin
        if (rst) begin
            current_valid_q <= 1'b0;
        end else if (data_valid) begin
            current_valid_q <= data_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (data_valid) begin
            current_id_q <= data_id;
            current_slot_q <= slot_index;
        end
    end

    // staging writes, two rows per slot
    assign staging_write = beat_valid & current_valid_q;
    assign staging_write_address = {current_slot_q, beat_last};
    assign staging_write_data = beat_data;
    assign data_complete = staging_write & beat_last;
    assign data_complete_id = current_id_q;

    // staging slot map
    always_comb begin
        slot_release = 64'd0;
        if (stage_valid_q && stage_slot_valid_q) begin
            slot_release[stage_slot_q] = 1'b1;
        end
        if (replay_free) begin
            slot_release[replay_free_slot] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_free_q <= {64{1'b1}};
        end else begin
            slot_free_q <= (slot_free_q & ~(data_accept ? slot_onehot : 64'd0)) | slot_release;
        end
    end

    // credits: values above 64 and zero grant all 64 slots
    assign initial_credits = (data_credits == 7'd0 || data_credits > 7'd64) ? 7'd64 : data_credits;
    assign freed_count = {1'b0, stage_valid_q & stage_slot_valid_q} + {1'b0, replay_free};
    assign credit_pending = pending_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_q <= 7'd0;
            remote_credit_q <= 7'd0;
        end else if (credit_init) begin
            pending_q <= initial_credits;
            remote_credit_q <= 7'd0;
        end else if (!credit_enable) begin
            pending_q <= 7'd0;
            remote_credit_q <= 7'd0;
        end else begin
            pending_q <= (credit_taken ? 7'd0 : pending_q) + {5'd0, freed_count};
            remote_credit_q <= remote_credit_q + (credit_taken ? pending_q : 7'd0) - {6'd0, data_accept};
        end
    end

    // selection of one finished ID
    lowest_select #(
        .WIDTH      (ENTRIES),
        .INDEX_WIDTH(7)
    ) u_finished_select (
        .request(finished),
        .found  (finished_found),
        .onehot (finished_onehot),
        .index  (finished_index)
    );

    assign pick = !select_valid_q & finished_found;
    assign pick_id = finished_index;
    assign header_port_free = !select_valid_q;

    // launch: header and first beat are read together, once the port will
    // be free when they arrive
    assign taken = fab_cpl_valid & fab_cpl_ready;
    assign output_free = !fab_cpl_valid | (fab_cpl_last & fab_cpl_ready);
    assign launch = select_valid_q & !stage_valid_q & !second_due_q & !hold_valid_q & output_free;
    assign completion_id = select_id_q;
    assign launch_status = link_up ? completion_status : 2'd3;
    assign launch_data = !completion_write & (launch_status == 2'd0) & completion_slot_valid;
    assign header_read = launch;
    assign header_read_id = select_id_q;

    // A completion still on its way to the port when the link goes down ends
    // with status 3 and zero data, like every entry that has not reached it.
    assign stage_status = link_up ? stage_status_q : 2'd3;
    assign stage_data = stage_data_q & link_up;

    always_comb begin
        staging_read = 1'b0;
        staging_read_address = {completion_slot, 1'b0};
        if (launch) begin
            staging_read = launch_data;
        end else if (stage_valid_q) begin
            staging_read = stage_data & !stage_write_q;
            staging_read_address = {stage_slot_q, 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid_q <= 1'b0;
            stage_valid_q <= 1'b0;
            second_due_q <= 1'b0;
        end else begin
            if (pick) begin
                select_valid_q <= 1'b1;
            end else if (launch) begin
                select_valid_q <= 1'b0;
            end
            stage_valid_q <= launch;
            second_due_q <= stage_valid_q & !stage_write_q;
        end
    end

    always_ff @(posedge clk) begin
        if (pick) begin
            select_id_q <= finished_index;
        end
        if (launch) begin
            stage_write_q <= completion_write;
            stage_data_q <= launch_data;
            stage_status_q <= launch_status;
            stage_id_q <= select_id_q;
            stage_slot_valid_q <= completion_slot_valid;
            stage_slot_q <= completion_slot;
        end
        if (stage_valid_q) begin
            second_data_q <= stage_data;
        end
    end

    // second beat, zero unless the read ended with status 0
    assign second_beat = second_data_q ? staging_read_data : 256'd0;

    clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (second_due_q & !taken),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_q <= second_beat;
    end

    // completion output registers
    assign data_load = stage_valid_q | ((second_due_q | hold_valid_q) & taken);

    clock_gate u_header_gate (
        .clk        (clk),
        .enable     (stage_valid_q),
        .test_enable(scan_en),
        .gated_clk  (header_clk)
    );

    clock_gate u_data_gate (
        .clk        (clk),
        .enable     (data_load),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    always_ff @(posedge header_clk) begin
        fab_cpl_header <= {header_read_data[95:4], stage_status, header_read_data[1:0]};
        output_id_q <= stage_id_q;
    end

    always_ff @(posedge data_clk) begin
        if (stage_valid_q) begin
            fab_cpl_data <= stage_data ? staging_read_data : 256'd0;
        end else if (second_due_q) begin
            fab_cpl_data <= second_beat;
        end else begin
            fab_cpl_data <= hold_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fab_cpl_valid <= 1'b0;
            fab_cpl_last <= 1'b0;
            output_first_q <= 1'b0;
            hold_valid_q <= 1'b0;
        end else begin
            if (stage_valid_q) begin
                fab_cpl_valid <= 1'b1;
                fab_cpl_last <= stage_write_q;
                output_first_q <= 1'b1;
            end else if ((second_due_q | hold_valid_q) & taken) begin
                fab_cpl_last <= 1'b1;
                output_first_q <= 1'b0;
            end else if (taken) begin
                fab_cpl_valid <= 1'b0;
            end

            if (second_due_q & !taken) begin
                hold_valid_q <= 1'b1;
            end else if (taken) begin
                hold_valid_q <= 1'b0;
            end
        end
    end

    // the ID is free once the header beat is taken
    assign retire = taken & output_first_q;
    assign retire_id = output_id_q;

endmodule
