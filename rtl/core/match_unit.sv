// Match unit. DATA payloads are written to a staging slot as their beats
// arrive, and the table marks an ID finished once its RESPONSE and data are
// both in, in either order. Finished IDs are selected one at a time into a
// two-entry queue, the header and first staged beat of the head are read
// together, and the completion waits in the stage until the port can take it.
// A staging slot is released once its second row has been read, but its
// credit goes back to the remote only when the data beat is taken at the
// port, or when the data is dropped. From release 1.2, a DATA that the table
// ignores returns the credit that the remote spent on it.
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
    logic         data_spent;
    logic         stray_return;
    logic [6:0]   pending_kept;
    logic [6:0]   pending_kept_next;
    logic [6:0]   pending_freed;
    logic [6:0]   pending_stray;
    logic         keep_freed;
    logic         keep_stray;
    logic [6:0]   pending_next;
    logic [6:0]   remote_kept;
    logic [6:0]   remote_next;
    logic [6:0]   initial_credits;
    logic [6:0]   slots_used_q;
    logic [6:0]   used_after;
    logic [6:0]   grant;
    logic         stage_drop;
    logic         port_release;
    logic         output_credit_q;

    logic         current_valid_q;
    logic [6:0]   current_id_q;
    logic [5:0]   current_slot_q;

    logic         select_valid_q;
    logic [6:0]   select_id_q;
    logic         next_valid_q;
    logic [6:0]   next_id_q;
    logic         finished_found;
    logic [ENTRIES-1:0] finished_onehot;
    logic [6:0]   finished_index;

    logic [1:0]   launch_status;
    logic         launch_data;
    logic         stage_valid_q;
    logic         stage_load;
    logic         stage_wait_q;
    logic         reread_q;
    logic         launch_now;
    logic         launch_behind_write;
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
        if (stage_load && stage_slot_valid_q) begin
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

    // Credits come back when a replay drops staged data, when a completion
    // leaves the stage without its data, or when a read's data beat is taken
    // at the port. All three can fall in one cycle, because the stage moves to
    // the port in the cycle that its last beat is taken.
    assign stage_drop = stage_load & stage_slot_valid_q & !stage_data;
    assign port_release = taken & fab_cpl_last & output_credit_q;
    assign freed_count = {1'b0, stage_drop} + {1'b0, port_release} + {1'b0, replay_free};
    assign credit_pending = pending_q;

    // A DATA spends one of the remote's credits when our count of them is not
    // zero and a staging slot is free. One that the table ignores (its ID is
    // not outstanding, has its data already, or is a write) is not staged, and
    // its credit is gathered for return with the freed slots of the same
    // cycle, at most four in one cycle. A DATA that finds the count at zero
    // returns none. One sent while a CREDIT slot is still on its way spends
    // that credit, and gets it back if the table ignores it.
    assign data_spent = data_valid & slot_found & (remote_credit_q != 7'd0);
    assign stray_return = data_spent & !data_accept;


    // The freed slots and the table's answer come late in the cycle, so the
    // gathered count is formed with and without the returned credit, each by
    // its own adder after the freed slots, and one AND-OR level picks the
    // sum or the link-up grant.
    assign pending_kept = credit_taken ? 7'd0 : pending_q;
    assign pending_kept_next = credit_taken ? 7'd1 : pending_q + 7'd1;
    assign pending_freed = pending_kept + {5'd0, freed_count};
    assign pending_stray = pending_kept_next + {5'd0, freed_count};
    assign keep_freed = credit_enable & !credit_init & !stray_return;
    assign keep_stray = credit_enable & !credit_init & stray_return;
    assign pending_next = ({7{keep_freed}} & pending_freed) | ({7{keep_stray}} & pending_stray)
                        | ({7{credit_init}} & grant);

    // The remote's count is formed with and without the spent credit in the
    // same way, since a staging slot is found late in the cycle.
    assign remote_kept = remote_credit_q + (credit_taken ? pending_q : 7'd0);
    assign remote_next = ({7{credit_enable & !credit_init & !data_spent}} & remote_kept)
                       | ({7{credit_enable & !credit_init & data_spent}} & (remote_kept - 7'd1));

    always_ff @(posedge clk) begin
        if (rst) begin
            slots_used_q <= 7'd0;
        end else begin
            slots_used_q <= slots_used_q + {6'd0, data_accept} - {5'd0, freed_count};
        end
    end

    // link-up grant: values above 64 and zero stand for all 64 slots, less
    // the slots whose credit has not come back yet
    assign initial_credits = (data_credits == 7'd0 || data_credits > 7'd64) ? 7'd64 : data_credits;
    assign used_after = slots_used_q - {5'd0, freed_count};
    assign grant = (initial_credits > used_after) ? initial_credits - used_after : 7'd0;

    // gathered credits are dropped while the link is down
    always_ff @(posedge clk) begin
        if (rst) begin
            pending_q <= 7'd0;
        end else begin
            pending_q <= pending_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            remote_credit_q <= 7'd0;
        end else begin
            remote_credit_q <= remote_next;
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

    assign pick = !next_valid_q & finished_found;
    assign pick_id = finished_index;

    // The stage moves to the port once the port's last beat is taken, and
    // the head of the queue is launched into an empty stage, or beside a
    // write that moves on, since a write needs no second row.
    assign taken = fab_cpl_valid & fab_cpl_ready;
    assign output_free = !fab_cpl_valid | (fab_cpl_last & fab_cpl_ready);
    assign stage_load = stage_valid_q & !reread_q & output_free;
    assign launch_now = select_valid_q & !stage_valid_q;
    assign launch_behind_write = select_valid_q & stage_valid_q & stage_write_q & !reread_q;
    assign launch = launch_now | (launch_behind_write & output_free);
    assign completion_id = select_id_q;
    assign launch_status = link_up ? completion_status : 2'd3;
    assign launch_data = !completion_write & (launch_status == 2'd0) & completion_slot_valid;

    // The replay unit may read the header store in a cycle in which we cannot
    // launch. A stage that does not move on then reads its header again in
    // the next cycle, because the store holds only the last word read, and it
    // keeps the port until it moves, so that it reads again at most once.
    assign header_port_free = !stage_wait_q & !(select_valid_q & (!stage_valid_q | stage_write_q));
    assign header_read = launch | reread_q;
    assign header_read_id = reread_q ? stage_id_q : select_id_q;

    // A completion still on its way to the port when the link goes down ends
    // with status 3 and zero data, like every entry that has not reached it.
    assign stage_status = link_up ? stage_status_q : 2'd3;
    assign stage_data = stage_data_q & link_up;

    // A read in the stage blocks a launch, so the address can follow the
    // stage alone. The staging store is read by nobody else, and its output
    // holds the first beat while the stage waits.
    assign staging_read = (launch & launch_data) | (stage_load & stage_data & !stage_write_q);
    assign staging_read_address = (stage_valid_q & !stage_write_q) ? {stage_slot_q, 1'b1}
                                                                   : {completion_slot, 1'b0};

    // selection queue
    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid_q <= 1'b0;
            next_valid_q <= 1'b0;
        end else if (launch || !select_valid_q) begin
            select_valid_q <= next_valid_q | pick;
            next_valid_q <= 1'b0;
        end else if (pick) begin
            next_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (launch || !select_valid_q) begin
            select_id_q <= next_valid_q ? next_id_q : finished_index;
        end
        if (pick) begin
            next_id_q <= finished_index;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid_q <= 1'b0;
            stage_wait_q <= 1'b0;
            reread_q <= 1'b0;
            second_due_q <= 1'b0;
        end else begin
            stage_valid_q <= launch | (stage_valid_q & !stage_load);
            stage_wait_q <= stage_valid_q & !stage_load;
            reread_q <= stage_valid_q & !stage_load & header_port_free;
            second_due_q <= stage_load & !stage_write_q;
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            stage_write_q <= completion_write;
            stage_data_q <= launch_data;
            stage_status_q <= launch_status;
            stage_id_q <= select_id_q;
            stage_slot_valid_q <= completion_slot_valid;
            stage_slot_q <= completion_slot;
        end
        if (stage_load) begin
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
    assign data_load = stage_load | ((second_due_q | hold_valid_q) & taken);

    clock_gate u_header_gate (
        .clk        (clk),
        .enable     (stage_load),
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

    // A first beat is on the port whenever the second is due or held, so the
    // stage cannot move in then.
    always_ff @(posedge data_clk) begin
        if (second_due_q) begin
            fab_cpl_data <= second_beat;
        end else if (hold_valid_q) begin
            fab_cpl_data <= hold_q;
        end else begin
            fab_cpl_data <= stage_data ? staging_read_data : 256'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fab_cpl_valid <= 1'b0;
            fab_cpl_last <= 1'b0;
            output_first_q <= 1'b0;
            output_credit_q <= 1'b0;
            hold_valid_q <= 1'b0;
        end else begin
            if (stage_load) begin
                fab_cpl_valid <= 1'b1;
                fab_cpl_last <= stage_write_q;
                output_first_q <= 1'b1;
                output_credit_q <= stage_data;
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
