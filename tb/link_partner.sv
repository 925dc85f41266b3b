// Remote end of the link for the testbench
module link_partner
    import link_tracker_ref_pkg::*;
(
    output logic         lane_clk [8],
    output logic [31:0]  lane_data [8],
    output logic         lane_valid [8],
    output logic         lane_start [8],
    output logic [1:0]   lane_sync [8],

    input  logic         tx_clk,
    input  logic         tx_rst_n,
    input  logic [255:0] tx_data,
    input  logic         tx_valid,
    input  logic         tx_start,
    input  logic [1:0]   tx_sync
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam bit [31:0] SKP_WORD = 32'hAAAA_AAAA;
    localparam bit [31:0] SKP_END_WORD = 32'h0000_00E1;
    // bit 0 of both link-reset words carries the block's round
    localparam bit [31:0] LRST_REQ_WORD = 32'h2D2D_2D2C;
    localparam bit [31:0] LRST_ACK_WORD = 32'h1E1E_1E1E;
    localparam bit [31:0] OTHER_OS_WORD = 32'h3C3C_3C3C;
    localparam int RING = 64;

    typedef enum int {
        PARTNER_DOWN,
        PARTNER_STALE,
        PARTNER_ACK,
        PARTNER_UP_START,
        PARTNER_UP
    } partner_state_e;

    typedef enum int {
        BLOCK_DATA,
        BLOCK_SKP,
        BLOCK_ACK,
        BLOCK_LRST,
        BLOCK_OTHER
    } block_kind_e;

    typedef enum int {
        PART_RESPONSE,
        PART_DATA,
        PART_RETRY
    } part_kind_e;

    typedef enum int {
        SHAPE_PLAIN,
        SHAPE_RESPONSE_PAIR,
        SHAPE_RETRY_FIRST,
        SHAPE_RETRY_LAST,
        SHAPE_DATA_RETRY
    } part_shape_e;

    typedef struct {
        bit [31:0] value;
        int        request;
        int        event_kind;
        bit        payload_start;
        int        position;
    } slot_t;

    typedef struct {
        real        due_ns;
        int         request;
        int         id;
        part_kind_e kind;
        int         status;
        bit [511:0] data;
        int         position;
        part_shape_e shape;
        int         gap;
    } part_t;

    typedef struct {
        bit         valid;
        bit         start;
        bit [1:0]   sync;
        bit [255:0] data;
        int         swap_lane;
        bit [1:0]   swap_sync;
        bit [31:0]  swap_word;
    } column_t;

    partner_state_e state = PARTNER_DOWN;
    logic           clocks_running = 0;

    // transmit stream state
    column_t        columns [RING];
    int             column_number [RING];
    int             generated = 0;
    int             valid_phase = 0;
    block_kind_e    block_kind = BLOCK_DATA;
    int             block_word = 4;
    bit             block_ack_round = 0;
    int             blocks_since_skp = 0;
    int             skp_gap = 30;
    slot_t          slot_queue[$];
    part_t          pending[$];
    int             held[$];

    // per request progress of its answer
    int             parts_left [MAX_REQUESTS];
    int             final_status [MAX_REQUESTS];
    bit [511:0]     final_data [MAX_REQUESTS];
    int             id_request [ID_COUNT];
    bit             id_write_open [ID_COUNT];
    bit             id_data_sent [ID_COUNT];

    // staging credits
    int             credits_available = 0;
    int             credits_consumed = 0;
    bit             grant_pending = 0;
    int             data_credits_applied = 64;

    // lane offsets for injected slips
    int             lane_slip [8];

    // one lane sends the data block after a SKP ordered set ahead of that set
    int             swap_blocks_left = 0;
    int             swap_lane = -1;
    bit [255:0]     swap_flits [4];

    // slot positions at which each ID has seen each receive message
    bit [7:0]       response_positions [ID_COUNT];
    bit [7:0]       error_positions [ID_COUNT];
    bit [7:0]       data_positions [ID_COUNT];
    bit [7:0]       retry_positions [ID_COUNT];

    initial begin
        for (int i = 0; i < ID_COUNT; i++) begin
            id_request[i] = -1;
            id_write_open[i] = 0;
            id_data_sent[i] = 0;
            response_positions[i] = '0;
            error_positions[i] = '0;
            data_positions[i] = '0;
            retry_positions[i] = '0;
        end
        for (int i = 0; i < MAX_REQUESTS; i++) begin
            parts_left[i] = 0;
            final_status[i] = 0;
            final_data[i] = '0;
        end
        for (int i = 0; i < RING; i++) begin
            column_number[i] = -1;
        end
        clocks_running = 0;
    end

    // stream of the remote transmitter

    // position, when not negative, is the flit slot at which the entry must leave; idle slots fill the way
    function automatic void push_slot(bit [31:0] value, int request, int event_kind, bit first_payload = 0,
                                      int position = -1);
        slot_t entry;
        entry.value = value;
        entry.request = request;
        entry.event_kind = event_kind;
        entry.payload_start = first_payload;
        entry.position = position;
        slot_queue.push_back(entry);
    endfunction

    function automatic void drop_link_state();
        slot_queue.delete();
        pending.delete();
        held.delete();
        for (int i = 0; i < ID_COUNT; i++) begin
            id_request[i] = -1;
            id_write_open[i] = 0;
            id_data_sent[i] = 0;
        end
        credits_available = 0;
        credits_consumed = 0;
        partner_ignored_since_grant = 0;
        partner_data_without_credit = 0;
        partner_blind_data = 0;
        partner_config_before_grant = 0;
        grant_pending = 0;
        partner_up = 0;
        partner_held_count = 0;
    endfunction

    function automatic void queue_stale_slots();
        for (int id = 0; id < ID_COUNT; id++) begin
            if (id_request[id] >= 0) begin
                push_slot({4'h4, 2'b0, 7'(id), 19'(random_word() & 32'h1)}, -1, 0);
                push_slot({4'h5, 2'b0, 7'(id), 19'b0}, -1, 0);
                for (int i = 0; i < 16; i++) begin
                    push_slot(random_word(), -1, 0, i == 0);
                end
                partner_stale_slots_sent += 18;
            end
            id_request[id] = -1;
        end
    endfunction

    // an answer part reaches the stream
    function automatic void queue_part(part_t part);
        if (partner_idle_percent > 0 && random_chance(partner_idle_percent)) begin
            for (int i = random_below(3); i >= 0; i--) begin
                push_slot(32'h0, -1, 0);
            end
        end
        case (part.shape)
            SHAPE_RESPONSE_PAIR: begin
                // the first RESPONSE decides; the second, in the same flit, carries the other status
                push_slot({4'h4, 2'b0, 7'(part.id), 19'(part.status)}, part.request, 1, 0, part.position);
                for (int i = 0; i < part.gap; i++) begin
                    push_slot(32'h0, -1, 0);
                end
                push_slot({4'h4, 2'b0, 7'(part.id), 19'(part.status ^ 1)}, -1, 0, 0, part.position + part.gap + 1);
                return;
            end
            SHAPE_RETRY_FIRST: begin
                push_slot({4'h6, 2'b0, 7'(part.id), 19'b0}, part.request, 2, 0, part.position);
                push_slot({4'h4, 2'b0, 7'(part.id), 19'(part.status)}, -1, 0, 0, part.position + 1);
                return;
            end
            SHAPE_RETRY_LAST: begin
                push_slot({4'h4, 2'b0, 7'(part.id), 19'(part.status)}, -1, 0, 0, part.position);
                push_slot({4'h6, 2'b0, 7'(part.id), 19'b0}, part.request, 2, 0, part.position + 1);
                return;
            end
            SHAPE_DATA_RETRY: begin
                // the payload's last slot lands at the DATA slot's own position, two flits on
                credits_available--;
                credits_consumed++;
                id_data_sent[part.id] = 1;
                push_slot({4'h5, 2'b0, 7'(part.id), 19'b0}, -1, 3, 0, part.position);
                for (int i = 0; i < 16; i++) begin
                    push_slot(part.data[32*i +: 32], -1, 0, i == 0);
                end
                push_slot({4'h6, 2'b0, 7'(part.id), 19'b0}, part.request, 2, 0, part.position + 1);
                return;
            end
            default: ;
        endcase
        case (part.kind)
            PART_RESPONSE: begin
                push_slot({4'h4, 2'b0, 7'(part.id), 19'(part.status)}, part.request, 1, 0, part.position);
                if (part.status == 0 && requests[part.request].opcode == 2'b01 && parts_left[part.request] > 1 &&
                    partner_duplicate_response_percent > 0 && random_chance(partner_duplicate_response_percent)) begin
                    push_slot({4'h4, 2'b0, 7'(part.id), 19'(random_word() & 32'h1)}, -1, 0);
                end
            end
            PART_DATA: begin
                credits_available--;
                credits_consumed++;
                id_data_sent[part.id] = 1;
                push_slot({4'h5, 2'b0, 7'(part.id), 19'b0}, -1, 3, 0, part.position);
                for (int i = 0; i < 16; i++) begin
                    push_slot(part.data[32*i +: 32], (i == 15 && part.status >= 0) ? part.request : -1,
                              (i == 15 && part.status >= 0) ? 4 : 0, i == 0);
                end
            end
            PART_RETRY: begin
                push_slot({4'h6, 2'b0, 7'(part.id), 19'b0}, part.request, 2, 0, part.position);
            end
        endcase
    endfunction

    // A DATA that the block must ignore; its payload looks like error RESPONSE slots of open IDs. Kind 3, for a
    // read held here with no answer yet, is sent only without a credit. A blind one is sent without a credit while
    // the link-up grant is on its way.
    function automatic bit queue_ignored_data(int kind, bit spend = 1, bit blind = 0);
        int id = -1;
        bit [511:0] payload;
        if (spend && credits_available <= 0) begin
            return 0;
        end
        for (int n = 0, i = random_below(ID_COUNT); n < ID_COUNT; n++, i = (i + 1) % ID_COUNT) begin
            if (kind == 0 && id_request[i] >= 0 && id_write_open[i]) begin
                id = i;
            end else if (kind == 1 && id_request[i] < 0 && i >= 120) begin
                id = i;
            end else if (kind == 2 && id_request[i] >= 0 && !id_write_open[i] && id_data_sent[i] &&
                         parts_left[id_request[i]] > 0) begin
                id = i;
            end else if (kind == 3 && id_request[i] >= 0 && !id_write_open[i] && !id_data_sent[i] &&
                         parts_left[id_request[i]] == 0 && !spend) begin
                id = i;
            end
            if (id >= 0) begin
                break;
            end
        end
        if (id < 0) begin
            return 0;
        end
        for (int i = 0, other = id; i < 16; i++) begin
            for (int k = 0; k < ID_COUNT; k++) begin
                other = (other + 1) % ID_COUNT;
                if (id_request[other] >= 0) begin
                    break;
                end
            end
            payload[32*i +: 32] = {4'h4, 2'b0, 7'(other), 19'h1};
        end
        partner_ignored_data_sent++;
        partner_ignored_since_grant++;
        if (spend) begin
            credits_available--;
            credits_consumed++;
        end else begin
            partner_data_without_credit++;
        end
        if (kind == 3) begin
            id_data_sent[id] = 1;
        end
        push_slot({4'h5, 2'b0, 7'(id), 19'b0}, -1, blind ? 6 : 5);
        for (int i = 0; i < 16; i++) begin
            push_slot(payload[32*i +: 32], -1, 0, i == 0);
        end
        return 1;
    endfunction

    // requests held here, handed to the run, which answers them itself
    function automatic void take_held(output int taken[$]);
        taken = held;
        held.delete();
        partner_held_count = 0;
    endfunction

    // DATA of a read with no answer event, so that a later RETRY or send_response decides the read
    function automatic void send_data(int index, bit [511:0] data);
        part_t part;
        final_data[index] = data;
        part.request = index;
        part.id = requests[index].id;
        part.due_ns = $realtime;
        part.kind = PART_DATA;
        part.status = -1;
        part.data = data;
        part.position = -1;
        part.shape = SHAPE_PLAIN;
        part.gap = 0;
        pending.push_back(part);
    endfunction

    // the RESPONSE that ends a read whose DATA send_data has sent
    function automatic void send_response(int index);
        part_t part;
        parts_left[index] = 1;
        final_status[index] = 0;
        part.request = index;
        part.id = requests[index].id;
        part.due_ns = $realtime;
        part.kind = PART_RESPONSE;
        part.status = 0;
        part.data = '0;
        part.position = -1;
        part.shape = SHAPE_PLAIN;
        part.gap = 0;
        pending.push_back(part);
    endfunction

    // a RESPONSE of status 0 at a chosen slot of its flit, which ends a write or a read whose DATA send_data has sent
    function automatic void send_response_at(int index, int position);
        part_t part;
        parts_left[index] = 1;
        final_status[index] = 0;
        part.request = index;
        part.id = requests[index].id;
        part.due_ns = $realtime;
        part.kind = PART_RESPONSE;
        part.status = 0;
        part.data = '0;
        part.position = position;
        part.shape = SHAPE_PLAIN;
        part.gap = 0;
        pending.push_back(part);
    endfunction

    // DATA with a credit for an ID that the partner does not hold
    function automatic bit queue_data_for_id(int id, bit [511:0] payload);
        if (credits_available <= 0) begin
            return 0;
        end
        credits_available--;
        credits_consumed++;
        push_slot({4'h5, 2'b0, 7'(id), 19'b0}, -1, 5);
        for (int i = 0; i < 16; i++) begin
            push_slot(payload[32*i +: 32], -1, 0, i == 0);
        end
        return 1;
    endfunction

    // RETRY for a read, gap idle slots, then a stray DATA for an ID that is not in use
    function automatic void send_retry_then_stray(int index, int gap);
        push_slot({4'h6, 2'b0, 7'(requests[index].id), 19'b0}, index, 2);
        for (int i = 0; i < gap; i++) begin
            push_slot(32'h0, -1, 0);
        end
        if (!queue_ignored_data(1)) begin
            bench_error("no credit left for a stray DATA");
        end
    endfunction

    function automatic void queue_junk();
        int choice = random_below(3);
        if (choice == 0 && partner_write_data_junk_count > 0 && credits_available > 0) begin
            for (int id = random_below(ID_COUNT), n = 0; n < ID_COUNT; n++, id = (id + 1) % ID_COUNT) begin
                if (id_request[id] >= 0 && id_write_open[id]) begin
                    // DATA for a write must be skipped whole; its payload looks like RESPONSE slots
                    partner_write_data_junk_count--;
                    partner_ignored_data_sent++;
                    partner_ignored_since_grant++;
                    credits_available--;
                    credits_consumed++;
                    push_slot({4'h5, 2'b0, 7'(id), 19'b0}, -1, 0);
                    for (int i = 0, other = id; i < 16; i++) begin
                        for (int k = 0; k < ID_COUNT; k++) begin
                            other = (other + 1) % ID_COUNT;
                            if (id_request[other] >= 0) begin
                                break;
                            end
                        end
                        push_slot({4'h4, 2'b0, 7'(other), 19'h1}, -1, 0, i == 0);
                    end
                    return;
                end
            end
        end
        if (choice == 1) begin
            push_slot({4'(1 + random_below(3)), 28'(random_word())}, -1, 0);
        end else begin
            push_slot({4'(8 + random_below(8)), 28'(random_word())}, -1, 0);
        end
    endfunction

    // a slot has left in column number column
    function automatic void slot_sent(slot_t entry, int column);
        int index = entry.request;
        if (index < 0 || entry.event_kind == 0) begin
            return;
        end
        if (entry.event_kind == 2) begin
            // a RETRY ends the request once the replays allowed are used up
            if (requests[index].sends - 1 >= retry_limit) begin
                partner_answer(index, 2, '0, column);
                if (requests[index].id >= 0 && id_request[requests[index].id] == index) begin
                    id_request[requests[index].id] = -1;
                end
            end else begin
                partner_retry(index);
            end
            return;
        end
        parts_left[index]--;
        if (parts_left[index] == 0) begin
            partner_answer(index, final_status[index], final_data[index], column);
            if (requests[index].id >= 0 && id_request[requests[index].id] == index) begin
                id_request[requests[index].id] = -1;
                id_write_open[requests[index].id] = 0;
            end
        end
    endfunction

    // plan the answer to one request
    function automatic void plan_answer(int index, real due);
        part_t part;
        int    id = requests[index].id;
        bit    read = requests[index].opcode == 2'b01;
        real   second_due = due;

        part.request = index;
        part.id = id;
        part.due_ns = due;
        part.status = 0;
        part.data = '0;
        part.position = -1;
        part.shape = SHAPE_PLAIN;
        part.gap = 0;

        if (partner_sweep != SWEEP_OFF) begin
            plan_sweep(part, read);
            return;
        end

        if (partner_retry_percent > 0 && random_chance(partner_retry_percent)) begin
            if (read && random_chance(30) && credits_available > 0) begin
                part.kind = PART_DATA;
                part.data = random_line();
                part.status = -1;
                pending.push_back(part);
                part.status = 0;
                part.due_ns = due + 20.0;
            end
            part.kind = PART_RETRY;
            pending.push_back(part);
            return;
        end

        if (partner_error_percent > 0 && random_chance(partner_error_percent)) begin
            parts_left[index] = 1;
            final_status[index] = 1;
            final_data[index] = '0;
            part.kind = PART_RESPONSE;
            part.status = 1;
            pending.push_back(part);
            return;
        end

        if (!read) begin
            parts_left[index] = 1;
            final_status[index] = 0;
            final_data[index] = '0;
            part.kind = PART_RESPONSE;
            pending.push_back(part);
            return;
        end

        parts_left[index] = 2;
        final_status[index] = 0;
        final_data[index] = random_line();
        if (partner_split_fixed_ns > 0.0) begin
            second_due = due + partner_split_fixed_ns;
        end else if (partner_split_percent > 0 && random_chance(partner_split_percent)) begin
            second_due = due + real'(random_below(80));
        end
        if (random_chance(partner_data_first_percent)) begin
            part.kind = PART_DATA;
            part.data = final_data[index];
            pending.push_back(part);
            part.kind = PART_RESPONSE;
            part.due_ns = second_due;
            pending.push_back(part);
        end else begin
            part.kind = PART_RESPONSE;
            pending.push_back(part);
            part.kind = PART_DATA;
            part.data = final_data[index];
            part.due_ns = second_due;
            pending.push_back(part);
        end
    endfunction

    // the plain answer of a sweep, RESPONSE and DATA at the positions that the round gives
    function automatic void plan_sweep_join(part_t part, bit read, int id, int round);
        int index = part.request;
        final_status[index] = 0;
        final_data[index] = '0;
        part.position = (id + round) % 8;
        if (!read) begin
            parts_left[index] = 1;
            part.kind = PART_RESPONSE;
            pending.push_back(part);
            return;
        end
        parts_left[index] = 2;
        final_data[index] = random_line();
        part.data = final_data[index];
        if ((id / 8 + round) % 2 == 1) begin
            part.kind = PART_DATA;
            part.position = (id + 3 * round + 1) % 8;
            pending.push_back(part);
            part.kind = PART_RESPONSE;
            part.position = (id + round) % 8;
        end else begin
            part.kind = PART_RESPONSE;
            pending.push_back(part);
            part.kind = PART_DATA;
            part.position = (id + 3 * round + 1) % 8;
        end
        if ((id + round) % 3 == 0) begin
            part.due_ns += 40.0;
        end
        pending.push_back(part);
    endfunction

    function automatic void plan_sweep(part_t part, bit read);
        int index = part.request;
        int id = part.id;
        int round = partner_sweep_round;
        int replays = requests[index].sends - 1;
        int wanted;

        case (partner_sweep)
            SWEEP_JOIN: plan_sweep_join(part, read, id, round);
            SWEEP_ERROR: begin
                parts_left[index] = 1;
                final_status[index] = 1;
                final_data[index] = '0;
                part.kind = PART_RESPONSE;
                part.status = 1;
                part.position = (id + round) % 8;
                pending.push_back(part);
            end
            SWEEP_RETRY_OVER, SWEEP_RETRY_AT: begin
                wanted = retry_limit + ((partner_sweep == SWEEP_RETRY_OVER) ? 1 : 0);
                if (replays >= wanted) begin
                    plan_sweep_join(part, read, id, round);
                    return;
                end
                part.kind = PART_RETRY;
                part.position = (id + 4 * (round % 2) + replays) % 8;
                if (read && replays == 0 && id % 4 == 1) begin
                    // staged data that the RETRY must drop
                    part.kind = PART_DATA;
                    part.data = random_line();
                    part.status = -1;
                    pending.push_back(part);
                    part.kind = PART_RETRY;
                    part.status = 0;
                    part.due_ns += 30.0;
                end else if (read && replays == 1 && id % 4 == 3 && part.position > 0) begin
                    part.shape = SHAPE_DATA_RETRY;
                    part.position--;
                    part.data = random_line();
                end
                pending.push_back(part);
            end
            SWEEP_MEET_PAIR: begin
                // two RESPONSE slots for one ID in one flit, the second with the other status
                part.kind = PART_RESPONSE;
                part.shape = SHAPE_RESPONSE_PAIR;
                part.status = (id + round) % 2;
                part.gap = id % 3;
                part.position = (id / 3) % (7 - part.gap);
                final_status[index] = part.status;
                final_data[index] = '0;
                parts_left[index] = 1;
                if (read && part.status == 0) begin
                    part_t data_part = part;
                    parts_left[index] = 2;
                    final_data[index] = random_line();
                    data_part.kind = PART_DATA;
                    data_part.shape = SHAPE_PLAIN;
                    data_part.position = -1;
                    data_part.data = final_data[index];
                    data_part.status = 0;
                    if (id % 2 == 0) begin
                        pending.push_back(data_part);
                        part.due_ns += 20.0;
                    end else begin
                        data_part.due_ns += 20.0;
                        pending.push_back(data_part);
                    end
                end
                pending.push_back(part);
            end
            SWEEP_MEET_RETRY: begin
                // RETRY and a RESPONSE or the end of a DATA for one ID in one flit: the RETRY wins
                if (replays >= 1) begin
                    plan_sweep_join(part, read, id, round);
                    return;
                end
                part.kind = PART_RETRY;
                part.status = id % 2;
                part.position = (id + round) % 7;
                case ((id + round) % 4)
                    0: part.shape = SHAPE_RETRY_FIRST;
                    1: part.shape = SHAPE_RETRY_LAST;
                    2: begin
                        part.shape = read ? SHAPE_DATA_RETRY : SHAPE_RETRY_FIRST;
                        part.data = random_line();
                    end
                    default: begin
                        part.shape = SHAPE_RETRY_LAST;
                        part.status = 0;
                        if (read) begin
                            // the DATA is staged first, then RESPONSE and RETRY share a flit
                            part_t data_part = part;
                            data_part.kind = PART_DATA;
                            data_part.shape = SHAPE_PLAIN;
                            data_part.position = -1;
                            data_part.data = random_line();
                            data_part.status = -1;
                            pending.push_back(data_part);
                            part.due_ns += 30.0;
                        end
                    end
                endcase
                pending.push_back(part);
            end
            default: bench_error($sformatf("unknown sweep %0d", partner_sweep));
        endcase
    endfunction

    function automatic real answer_due(int index);
        real now = $realtime;
        real due;
        if (partner_round_trip_mode) begin
            due = requests[index].accept_ns + partner_round_trip_ns - partner_receive_path_ns;
            return (due > now) ? due : now;
        end
        due = now + partner_delay_ns;
        if (partner_delay_spread_ns > 0.0) begin
            due += real'(random_below(int'(partner_delay_spread_ns) + 1));
        end
        return due;
    endfunction

    // the model takes DATA_CREDITS and ID_LIMIT when their flit leaves, each from its own last slot there
    function automatic void push_config(bit [19:0] entry, int position);
        if (grant_pending) begin
            partner_config_before_grant++;
        end
        push_slot({4'h7, entry[19:16], 8'h00, entry[15:0]}, -1, (entry[19:16] == 4'd2 || entry[19:16] == 4'd3) ? 7 : 0,
                  0, position);
        case (entry[19:16])
            4'd0: order_config_sent(entry[15:0], $realtime);
            4'd1: retry_limit = int'(entry[3:0]);
            default: ;
        endcase
    endfunction

    // CONFIG slots that must share one flit, at slots 1, 3, 5 and so on
    function automatic void queue_config_flit(bit [19:0] entries[$]);
        foreach (entries[i]) begin
            push_config(entries[i], 2 * i + 1);
        end
    endfunction

    function automatic void send_retry(int index);
        part_t part;
        part.request = index;
        part.id = requests[index].id;
        part.due_ns = $realtime;
        part.kind = PART_RETRY;
        part.status = 0;
        part.data = '0;
        part.position = -1;
        part.shape = SHAPE_PLAIN;
        part.gap = 0;
        pending.push_back(part);
    endfunction

    // move due parts into the slot stream
    function automatic void release_parts();
        real now = $realtime;
        int  kept[$];

        if (partner_release) begin
            partner_release = 0;
            foreach (held[i]) begin
                if (is_outstanding(held[i]) && !requests[held[i]].must_link_reset) begin
                    plan_answer(held[i], now);
                end
            end
            held.delete();
            partner_held_count = 0;
        end

        for (int i = 0; i < pending.size(); i++) begin
            if (pending[i].due_ns <= now) begin
                if (pending[i].kind == PART_DATA && credits_available <= 0) begin
                    kept.push_back(i);
                end else begin
                    queue_part(pending[i]);
                end
            end else begin
                kept.push_back(i);
            end
        end
        if (kept.size() != pending.size()) begin
            part_t rest[$];
            foreach (kept[i]) begin
                rest.push_back(pending[kept[i]]);
            end
            pending = rest;
        end

        if (state == PARTNER_UP && grant_pending && partner_blind_gap >= 0) begin
            for (int i = 0; i < partner_blind_gap; i++) begin
                push_slot(32'h0, -1, 0);
            end
            partner_blind_gap = -1;
            void'(queue_ignored_data(1, 0, 1));
        end

        if (state == PARTNER_UP && config_queue.size() > 0) begin
            push_config(config_queue.pop_front(), config_position);
        end

        if (state == PARTNER_UP && partner_junk_percent > 0 && random_chance(partner_junk_percent)) begin
            queue_junk();
        end

        if (state == PARTNER_UP && partner_ignored_data_queue.size() > 0) begin
            if (queue_ignored_data(partner_ignored_data_queue[0])) begin
                void'(partner_ignored_data_queue.pop_front());
            end
        end
    endfunction

    function automatic void note_position(bit [31:0] value, int s);
        int id = int'(value[25:19]);
        case (value[31:28])
            4'h4: begin
                if (value[0]) begin
                    error_positions[id][s] = 1;
                end else begin
                    response_positions[id][s] = 1;
                end
            end
            4'h5: data_positions[id][s] = 1;
            4'h6: retry_positions[id][s] = 1;
            default: ;
        endcase
    endfunction

    function automatic bit [255:0] next_flit(int column);
        bit [255:0] slots;
        bit credits_written = 0;
        int credits_value = 0;
        bit limit_written = 0;
        int limit_written_value = 0;
        for (int s = 0; s < 8; s++) begin
            if (slot_queue.size() > 0 && slot_queue[0].position >= 0 && slot_queue[0].position != s) begin
                slots[32*s +: 32] = '0;
            end else if (slot_queue.size() > 0) begin
                slot_t entry = slot_queue.pop_front();
                slots[32*s +: 32] = entry.value;
                if (entry.payload_start) begin
                    receive_payload_starts[s] = 1;
                end
                if (entry.event_kind >= 1 && entry.event_kind <= 3) begin
                    note_position(entry.value, s);
                end
                // events 5 and 6 mark a stray DATA, whose column the runs time their events from; 6 must leave
                // while the link-up grant is on its way
                if (entry.event_kind == 5 || entry.event_kind == 6) begin
                    partner_stray_column = column;
                end
                if (entry.event_kind == 6) begin
                    if (grant_pending) begin
                        partner_blind_data++;
                    end else begin
                        bench_error("a DATA meant to meet the grant on its way left after the grant arrived");
                    end
                end
                if (entry.event_kind == 7) begin
                    if (entry.value[27:24] == 4'd3) begin
                        limit_written = 1;
                        limit_written_value = int'(entry.value[6:0]);
                    end else begin
                        credits_written = 1;
                        credits_value = int'(entry.value[6:0]);
                    end
                    partner_config_column = column;
                end
                slot_sent(entry, column);
            end else if (partner_idle_junk_percent > 0 && state == PARTNER_UP &&
                         random_chance(partner_idle_junk_percent)) begin
                slots[32*s +: 32] = {4'(8 + random_below(8)), 28'(random_word())};
            end else begin
                slots[32*s +: 32] = '0;
            end
        end
        if (credits_written || limit_written) begin
            config_flit_written(credits_written, credits_value, limit_written, limit_written_value, column);
        end
        return slots;
    endfunction

    // LRST_REQ runs at the block's pins, and the ACKs that answer them
    typedef struct {
        real time_ns;
        bit  request;
        bit  round;
    } lrst_event_t;

    lrst_event_t lrst_events[$];
    real         lrst_last_ns = -1.0;
    real         lrst_run_start_ns = -1.0;
    real         lrst_run_end_ns = -1.0;
    bit          lrst_run_round = 0;
    real         traffic_ns = -1.0;
    real         newest_answer_ns = -1.0;

    // the remote as it sees the block's stream, partner_react_ns late
    bit          react_request = 0;
    bit          react_round = 0;
    real         react_answer_ns = -1.0;
    bit          react_skp_first = 0;

    function automatic void lrst_note_block(block_kind_e kind);
        if (kind == BLOCK_LRST) begin
            if (!tx_lrst_seen) begin
                lrst_run_start_ns = $realtime;
                lrst_run_round = tx_round;
            end
            lrst_last_ns = $realtime;
            if (partner_react_ns > 0.0) begin
                lrst_events.push_back('{$realtime, 1'b1, tx_round});
            end
        end else if (kind == BLOCK_DATA && tx_lrst_seen) begin
            lrst_run_end_ns = $realtime;
            if (partner_react_ns > 0.0) begin
                lrst_events.push_back('{$realtime, 1'b0, 1'b0});
            end
        end
    endfunction

    function automatic void answer_sent(real request_ns);
        if (request_ns > newest_answer_ns) begin
            newest_answer_ns = request_ns;
        end
    endfunction

    // The block may come up only on an LRST_ACK that answers an LRST_REQ sent after the last slot of its
    // previous link
    function automatic bit fresh_answer_sent();
        return newest_answer_ns > traffic_ns;
    endfunction

    // block choice of a remote that reacts late: it acknowledges the LRST_REQ it saw partner_react_ns ago, sends a
    // SKP ordered set once that run has ended, and idle data blocks while it waits for the next run
    function automatic bit react_block(output block_kind_e kind);
        while (lrst_events.size() > 0 && lrst_events[0].time_ns <= $realtime - partner_react_ns) begin
            lrst_event_t event_seen = lrst_events.pop_front();
            if (event_seen.request) begin
                if (!react_request) begin
                    react_skp_first = partner_skp_before_ack;
                end
                react_request = 1;
                react_round = event_seen.round;
                react_answer_ns = event_seen.time_ns;
            end else begin
                react_request = 0;
                react_skp_first = 1;
            end
        end
        kind = BLOCK_DATA;
        if (react_request) begin
            if (react_skp_first || blocks_since_skp >= skp_gap) begin
                kind = BLOCK_SKP;
                react_skp_first = 0;
            end else begin
                kind = BLOCK_ACK;
                block_ack_round = react_round;
                answer_sent(react_answer_ns);
            end
            return 1;
        end
        if (state == PARTNER_UP_START) begin
            react_skp_first = 0;
            return 0;
        end
        if (state == PARTNER_ACK || state == PARTNER_STALE) begin
            if (react_skp_first || blocks_since_skp >= skp_gap) begin
                kind = BLOCK_SKP;
                react_skp_first = 0;
            end
            return 1;
        end
        return 0;
    endfunction

    function automatic void choose_block();
        block_kind_e react_kind;
        block_word = 0;
        if (swap_blocks_left > 0) begin
            swap_blocks_left--;
        end
        if (swap_blocks_left == 1) begin
            block_kind = BLOCK_DATA;
            blocks_since_skp++;
            return;
        end
        if (partner_react_ns > 0.0 && react_block(react_kind)) begin
            block_kind = react_kind;
        end else if (state == PARTNER_UP_START) begin
            block_kind = BLOCK_SKP;
            state = PARTNER_UP;
            partner_up = 1;
        end else if (blocks_since_skp >= skp_gap) begin
            block_kind = BLOCK_SKP;
        end else if (state == PARTNER_STALE && slot_queue.size() == 0) begin
            state = PARTNER_ACK;
            block_kind = BLOCK_ACK;
        end else if (state == PARTNER_ACK) begin
            block_kind = BLOCK_ACK;
        end else if (state == PARTNER_UP && partner_junk_ordered_set_percent > 0 && blocks_since_skp > 0 &&
                     random_chance(partner_junk_ordered_set_percent)) begin
            block_kind = BLOCK_OTHER;
        end else begin
            block_kind = BLOCK_DATA;
        end
        if (block_kind == BLOCK_ACK && partner_react_ns <= 0.0) begin
            block_ack_round = ack_round;
            answer_sent(lrst_last_ns);
        end
        if (block_kind == BLOCK_SKP && state == PARTNER_UP && partner_mark_swap_lane >= 0 && swap_blocks_left == 0) begin
            swap_lane = partner_mark_swap_lane;
            partner_mark_swap_lane = -1;
            swap_blocks_left = 2;
            for (int w = 0; w < 4; w++) begin
                release_parts();
                swap_flits[w] = slots_to_lanes(next_flit(generated + w));
            end
        end
        if (block_kind == BLOCK_SKP) begin
            blocks_since_skp = 0;
            skp_gap = partner_skp_gap_min + random_below(partner_skp_gap_max - partner_skp_gap_min + 1);
        end else begin
            blocks_since_skp++;
        end
    endfunction

    function automatic void generate_column();
        int      number = generated;
        int      ring = number % RING;
        column_t column;

        column.valid = ((number + valid_phase) % 65) != 64;
        column.start = 0;
        column.swap_lane = -1;
        column.swap_sync = 2'b00;
        column.swap_word = '0;
        column.sync = 2'(random_below(4));
        column.data = {random_word(), random_word(), random_word(), random_word(),
                       random_word(), random_word(), random_word(), random_word()};
        if (column.valid) begin
            if (block_word >= 4) begin
                choose_block();
            end
            column.start = block_word == 0;
            column.sync = (block_kind == BLOCK_DATA) ? 2'b10 : 2'b01;
            case (block_kind)
                BLOCK_SKP: begin
                    column.data = {8{(block_word == 3) ? SKP_END_WORD : SKP_WORD}};
                    if (swap_blocks_left == 2) begin
                        column.swap_lane = swap_lane;
                        column.swap_sync = 2'b10;
                        column.swap_word = swap_flits[block_word][32*swap_lane +: 32];
                    end
                end
                BLOCK_ACK: column.data = {8{LRST_ACK_WORD | 32'(block_ack_round)}};
                BLOCK_OTHER: column.data = {8{OTHER_OS_WORD}};
                default: begin
                    if (swap_blocks_left == 1) begin
                        column.data = swap_flits[block_word];
                        column.swap_lane = swap_lane;
                        column.swap_sync = 2'b01;
                        column.swap_word = (block_word == 3) ? SKP_END_WORD : SKP_WORD;
                    end else if (state == PARTNER_UP || state == PARTNER_STALE) begin
                        release_parts();
                        column.data = slots_to_lanes(next_flit(number));
                    end else begin
                        column.data = '0;
                    end
                end
            endcase
            block_word++;
        end
        columns[ring] = column;
        column_number[ring] = number;
        generated++;
    endfunction

    function automatic column_t column_at(int number);
        while (generated <= number) begin
            generate_column();
        end
        if (column_number[number % RING] != number) begin
            bench_error($sformatf("partner column %0d requested after it left the ring", number));
        end
        return columns[number % RING];
    endfunction

    // lane clocks and words

    // a new period and new skews take effect at a common restart, with every lane held in reset
    int  clock_epoch = 0;
    real clock_restart_ns = 0.0;
    int  clock_restart_column = 0;

    function automatic void restart_clocks();
        clock_restart_ns = $realtime + 12.0;
        clock_restart_column = generated + 8;
        clock_epoch++;
    endfunction

    for (genvar n = 0; n < 8; n++) begin : g_lane
        initial begin
            real     period;
            real     first_edge;
            real     edge_ns;
            int      count;
            int      epoch;
            int      column_base;
            column_t column;

            lane_clk[n] = 0;
            lane_data[n] = '0;
            lane_valid[n] = 0;
            lane_start[n] = 0;
            lane_sync[n] = 2'b00;
            lane_slip[n] = 0;
            wait (clocks_running === 1'b1);
            period = 2.0 * (1.0 + partner_ppm * 1.0e-6);
            first_edge = $realtime + 1.0 + partner_skew_ns[n];
            count = 0;
            epoch = clock_epoch;
            column_base = 0;
            forever begin
                // the clock stays low from its last edge until the restart
                if (epoch != clock_epoch) begin
                    epoch = clock_epoch;
                    period = 2.0 * (1.0 + partner_ppm * 1.0e-6);
                    first_edge = clock_restart_ns + 1.0 + partner_skew_ns[n];
                    column_base = clock_restart_column;
                    lane_slip[n] = 0;
                    count = 0;
                end
                edge_ns = first_edge + real'(count) * period;
                #(edge_ns - $realtime);
                if (!partner_lane_stop[n]) begin
                    lane_clk[n] = 1;
                end
                #(0.6);
                if (partner_slip_lane == n) begin
                    partner_slip_lane = -1;
                    lane_slip[n]++;
                end
                column = column_at(column_base + count + 1 + lane_slip[n]);
                lane_data[n] = (column.swap_lane == n) ? column.swap_word : column.data[32*n +: 32];
                lane_valid[n] = column.valid;
                lane_start[n] = column.start;
                lane_sync[n] = (column.swap_lane == n) ? column.swap_sync : column.sync;
                if (!partner_lane_stop[n]) begin
                    note_column(column_base + count + 1 + lane_slip[n], $realtime);
                end
                #(edge_ns + period / 2.0 - $realtime);
                lane_clk[n] = 0;
                count++;
            end
        end
    end

    function automatic void start_clocks(int seed);
        valid_phase = seed % 65;
        clocks_running = 1;
    endfunction

    // decoder of the block's transmit bus

    int          tx_edges_since_fall = 0;
    int          tx_edges_since_rise = 0;
    bit          tx_was_reset = 0;
    bit          tx_reset_done = 0;
    bit          tx_started = 0;
    bit          tx_last_invalid = 0;
    int          tx_valid_run = 0;
    bit          tx_gap_seen = 0;
    bit          tx_in_block = 0;
    block_kind_e tx_block_kind = BLOCK_DATA;
    int          tx_block_word = 0;
    int          tx_blocks_since_skp = 0;
    bit          tx_skp_counting = 0;
    bit          tx_last_block_skp = 0;
    bit          tx_lrst_seen = 0;
    bit          tx_aligned = 0;
    bit          tx_round = 0;
    bit          ack_round = 0;

    // slot decoder
    int          decode_payload_left = 0;
    bit          decode_second = 0;
    bit [31:0]   decode_first_slot = '0;
    bit [45:0]   decode_address = '0;
    bit [511:0]  decode_payload = '0;

    function automatic void finish_request(bit [31:0] first, bit [45:0] address, bit [511:0] payload);
        int index;
        int id = int'(first[25:19]);
        bit [1:0] opcode = (first[31:28] == 4'h1) ? 2'b01 : 2'b10;

        if (link_dying) begin
            late_request(opcode, first[27:26], id, address, payload);
        end
        index = link_request(opcode, first[27:26], id, address, payload);
        if (index < 0) begin
            return;
        end
        partner_requests_seen++;
        if (requests[index].must_link_reset) begin
            return;
        end
        id_request[id] = index;
        id_write_open[id] = opcode == 2'b10;
        if (partner_hold) begin
            held.push_back(index);
            partner_held_count++;
        end else begin
            plan_answer(index, answer_due(index));
        end
    endfunction

    function automatic void decode_error(string text);
        if (!link_dying) begin
            bench_error(text);
        end
    endfunction

    function automatic void decode_slot(bit [31:0] slot, int position);
        if (slot != 0) begin
            traffic_ns = $realtime;
        end
        if (partner_debug && slot != 0) $display("partner %0t: slot %h", $realtime, slot);
        if (decode_payload_left > 0) begin
            if (decode_payload_left == 16) begin
                transmit_payload_starts[position] = 1;
            end
            decode_payload[32*(16 - decode_payload_left) +: 32] = slot;
            decode_payload_left--;
            if (decode_payload_left == 0) begin
                finish_request(decode_first_slot, decode_address, decode_payload);
            end
            return;
        end
        if (decode_second) begin
            decode_second = 0;
            decode_address = {decode_first_slot[18:0], slot[31:5]};
            if (slot[4:0] != 0) begin
                decode_error($sformatf("request second slot %h has non-zero low bits", slot));
            end
            if (decode_first_slot[31:28] == 4'h2) begin
                decode_payload_left = 16;
            end else begin
                finish_request(decode_first_slot, decode_address, '0);
            end
            return;
        end
        case (slot[31:28])
            4'h0: begin
                if (slot != 0) begin
                    decode_error($sformatf("idle slot %h is not all zero", slot));
                end
            end
            4'h1, 4'h2: begin
                decode_first_slot = slot;
                decode_second = 1;
            end
            4'h3: begin
                int value = int'(slot[6:0]);
                if (slot[27:7] != 0 || value < 1 || value > 64) begin
                    decode_error($sformatf("malformed CREDIT slot %h", slot));
                end else if (grant_pending) begin
                    int expected = (data_credits_applied == 0 || data_credits_applied > 64) ? 64 :
                                   data_credits_applied;
                    // a slot held at the port through the link reset is not granted; the grant is read
                    // some 40 ns after the block decided it, so a slot freed in that time may count either way
                    bit recent = $realtime - port_slot_free_ns < 40.0;
                    grant_pending = 0;
                    partner_ignored_since_grant = 0;
                    if (value != expected - port_slots_held && !(recent && value == expected - 1)) begin
                        decode_error($sformatf("link-up CREDIT grants %0d, DATA_CREDITS gives %0d and the port holds %0d slots",
                                               value, expected, port_slots_held));
                    end
                    // a blind DATA spent one of the granted credits before they arrived
                    credits_available = value;
                    credits_consumed = expected - value + partner_blind_data;
                    partner_credits_peak = value;
                end else begin
                    // a DATA sent without a credit spends none, so its return would show here as a surplus
                    partner_credit_slots++;
                    credits_consumed -= value;
                    credits_available += value;
                    if (credits_available > partner_credits_peak) begin
                        partner_credits_peak = credits_available;
                    end
                    if (credits_consumed < 0) begin
                        decode_error($sformatf("CREDIT returns %0d, more than the credits spent (%0d DATA sent without one)",
                                               value, partner_data_without_credit));
                        credits_consumed = 0;
                    end
                end
            end
            default: decode_error($sformatf("transmit slot %h has an unknown type", slot));
        endcase
    endfunction

    function automatic void transmit_block_start(block_kind_e kind);
        lrst_note_block(kind);
        if (kind == BLOCK_SKP) begin
            tx_blocks_since_skp = 0;
            tx_skp_counting = 1;
        end else begin
            tx_blocks_since_skp++;
            if (tx_skp_counting && tx_blocks_since_skp > 36) begin
                bench_error($sformatf("%0d blocks without a SKP ordered set", tx_blocks_since_skp));
                tx_skp_counting = 0;
            end
        end

        if (kind == BLOCK_LRST) begin
            // LRST_REQ: the remote drops the old link and acknowledges
            if (state != PARTNER_ACK && state != PARTNER_STALE) begin
                partner_link_resets_seen++;
                partner_link_reset();
                if (partner_inject_stale) begin
                    drop_link_state_keep_ids();
                    queue_stale_slots();
                    state = PARTNER_STALE;
                end else begin
                    drop_link_state();
                    state = PARTNER_ACK;
                end
            end
            tx_lrst_seen = 1;
            tx_aligned = 0;
            ack_round = tx_round;
            if (partner_debug) $display("partner %0t: LRST_REQ, state %s", $realtime, state.name());
        end else if (kind == BLOCK_DATA) begin
            if (tx_lrst_seen) begin
                if (!tx_last_block_skp) begin
                    bench_error("data block follows LRST_REQ without a SKP ordered set");
                end
                tx_lrst_seen = 0;
                tx_aligned = 1;
                if (partner_debug) $display("partner %0t: aligned on the block's stream, state %s", $realtime, state.name());
                decode_payload_left = 0;
                decode_second = 0;
                grant_pending = 1;

                // The grant was set before any slot that the partner sends from here can reach the block, so a
                // DATA_CREDITS write sent after this point applies at the next link up.
                data_credits_applied = data_credits_register;
                if (state == PARTNER_ACK || state == PARTNER_STALE) begin
                    slot_queue.delete();
                    state = PARTNER_UP_START;
                end
            end
        end else if (tx_aligned && tx_last_block_skp && kind != BLOCK_SKP) begin
            bench_error("the block after a SKP ordered set is neither data nor LRST_REQ");
        end
        tx_last_block_skp = kind == BLOCK_SKP;
    endfunction

    function automatic void drop_link_state_keep_ids();
        int keep [ID_COUNT];
        for (int i = 0; i < ID_COUNT; i++) begin
            keep[i] = id_request[i];
        end
        drop_link_state();
        for (int i = 0; i < ID_COUNT; i++) begin
            id_request[i] = keep[i];
        end
    endfunction

    always @(posedge tx_clk) begin
        // reset window of the transmit domain
        if (!tx_rst_n) begin
            tx_edges_since_fall++;
            tx_edges_since_rise = 0;
            tx_was_reset = 1;
        end else begin
            tx_edges_since_rise++;
            if (tx_was_reset && tx_edges_since_rise > 3) begin
                tx_was_reset = 0;
            end
            if (!tx_was_reset) begin
                tx_edges_since_fall = 0;
            end
        end
        if (tx_was_reset && tx_edges_since_fall >= 4 && tx_valid !== 1'b0) begin
            bench_error("pipe_tx_data_valid is not low during a transmit reset");
        end
        if (tx_was_reset && tx_edges_since_fall >= 4) begin
            tx_reset_done = 1;
        end
        if (tx_reset_done && !tx_was_reset && ($isunknown(tx_valid) ||
            (tx_valid === 1'b1 && $isunknown({tx_start, tx_sync, tx_data})))) begin
            bench_error("a transmit output is unknown after reset");
        end
        if (tx_was_reset) begin
            tx_aligned = 0;
            tx_started = 0;
            tx_gap_seen = 0;
            tx_in_block = 0;
            tx_skp_counting = 0;
        end

        if (!tx_was_reset && tx_valid !== 1'b1) begin
            if (tx_started) begin
                if (tx_last_invalid) begin
                    bench_error("pipe_tx_data_valid low for two cycles in a row");
                end
                if (tx_gap_seen && tx_valid_run != 64) begin
                    bench_error($sformatf("%0d valid words between two idle cycles, expected 64", tx_valid_run));
                end
                tx_gap_seen = 1;
            end
            tx_valid_run = 0;
            tx_last_invalid = 1;
        end else if (!tx_was_reset) begin
            tx_last_invalid = 0;
            tx_valid_run++;
            tx_started = 1;
            if (tx_start) begin
                block_kind_e kind;
                if (tx_in_block && tx_block_word != 4) begin
                    bench_error($sformatf("transmit block cut after %0d words", tx_block_word));
                end
                kind = BLOCK_DATA;
                if (tx_sync == 2'b01) begin
                    if (tx_data == {8{SKP_WORD}}) begin
                        kind = BLOCK_SKP;
                    end else if (tx_data == {8{LRST_REQ_WORD}} || tx_data == {8{LRST_REQ_WORD | 32'h1}}) begin
                        kind = BLOCK_LRST;
                        tx_round = tx_data[0];
                    end else begin
                        bench_error($sformatf("unexpected ordered set word %h", tx_data[31:0]));
                        kind = BLOCK_OTHER;
                    end
                end else if (tx_sync != 2'b10) begin
                    bench_error($sformatf("transmit sync header %b", tx_sync));
                end
                tx_in_block = 1;
                tx_block_word = 0;
                tx_block_kind = kind;
                transmit_block_start(kind);
            end else if (!tx_in_block || tx_block_word >= 4) begin
                bench_error("transmit word outside a block");
                tx_in_block = 0;
            end
            if (tx_in_block) begin
                case (tx_block_kind)
                    BLOCK_SKP: begin
                        if (tx_data != {8{(tx_block_word == 3) ? SKP_END_WORD : SKP_WORD}}) begin
                            bench_error($sformatf("SKP ordered set word %0d is %h", tx_block_word, tx_data[31:0]));
                        end
                    end
                    BLOCK_LRST: begin
                        if (tx_data != {8{LRST_REQ_WORD | 32'(tx_round)}}) begin
                            bench_error($sformatf("LRST_REQ word %0d is %h", tx_block_word, tx_data[31:0]));
                        end
                    end
                    BLOCK_DATA: begin
                        if (tx_aligned) begin
                            bit [255:0] slots;
                            slots = lanes_to_slots(tx_data);
                            for (int s = 0; s < 8; s++) begin
                                decode_slot(slots[32*s +: 32], s);
                            end
                        end
                    end
                    default: ;
                endcase
                tx_block_word++;
            end
        end
    end

    function automatic bit link_aligned();
        return tx_aligned;
    endfunction

    function automatic int credits_in_use();
        return credits_consumed;
    endfunction

    function automatic int pending_parts();
        return pending.size() + slot_queue.size() + held.size();
    endfunction

endmodule
