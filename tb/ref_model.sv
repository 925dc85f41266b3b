// Transaction-level reference model of link_tracker, with the state the bench shares with its link partner
package link_tracker_ref_pkg;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_REQUESTS = 32768;
    localparam int ID_COUNT = 128;
    localparam int COLUMN_RING = 16384;
    localparam int ENTRIES_PLANNED = 124;

    typedef enum int {
        REQUEST_QUEUED,
        REQUEST_ACCEPTED,
        REQUEST_HEADER_TAKEN,
        REQUEST_DONE,
        REQUEST_DROPPED
    } request_state_e;

    typedef struct {
        request_state_e state;
        bit [1:0]   opcode;
        bit [1:0]   channel;
        bit [45:0]  address;
        bit [43:0]  tag;
        bit [14:0]  hash;
        bit [511:0] write_data;
        int         accept_order;
        real        accept_ns;
        bit         sent;
        int         sent_epoch;
        int         id;
        int         sends;
        bit         retry_pending;
        bit         answered;
        int         answer_status;
        bit [511:0] answer_data;
        int         final_column;
        bit         must_link_reset;
        bit         may_link_reset;
        int         down_epoch;
        int         completion_status;
        real        header_ns;
        real        sent_ns;
    } request_t;

    // error reporting
    int  error_count = 0;
    int  error_limit = 20;
    bit  stop_requested = 0;

    function automatic void bench_error(string text);
        error_count++;
        $display("BENCH ERROR %0t: %s", $realtime, text);
        if (error_count >= error_limit) begin
            stop_requested = 1;
        end
    endfunction

    // random numbers, own generator so both simulators draw the same sequence
    bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic void random_seed(int unsigned seed);
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        if (random_state == 0) begin
            random_state = 1;
        end
    endfunction

    function automatic bit [31:0] random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'(random_word() % 32'(limit));
    endfunction

    function automatic bit random_chance(int percent);
        return random_below(100) < percent;
    endfunction

    function automatic bit [511:0] random_line();
        bit [511:0] line;
        for (int i = 0; i < 16; i++) begin
            line[32*i +: 32] = random_word();
        end
        return line;
    endfunction

    // link format helpers
    function automatic bit [14:0] line_hash(bit [45:0] address);
        return address[14:0] ^ address[29:15] ^ address[44:30] ^ {14'b0, address[45]};
    endfunction

    // stream byte k is byte k div 8 of lane k mod 8; the slot vector is the stream in byte order
    function automatic bit [255:0] slots_to_lanes(bit [255:0] slots);
        bit [255:0] lanes;
        for (int k = 0; k < 32; k++) begin
            lanes[32*(k % 8) + 8*(k / 8) +: 8] = slots[8*k +: 8];
        end
        return lanes;
    endfunction

    function automatic bit [255:0] lanes_to_slots(bit [255:0] lanes);
        bit [255:0] slots;
        for (int k = 0; k < 32; k++) begin
            slots[8*k +: 8] = lanes[32*(k % 8) + 8*(k / 8) +: 8];
        end
        return slots;
    endfunction

    // times at which each column of the partner's stream reached the pins on its latest lane
    real column_ns [COLUMN_RING];
    real column_first_ns [COLUMN_RING];
    int  column_tag [COLUMN_RING];

    function automatic void note_column(int column, real now);
        int slot = column % COLUMN_RING;
        if (column_tag[slot] != column) begin
            column_tag[slot] = column;
            column_ns[slot] = now;
            column_first_ns[slot] = now;
        end else if (now > column_ns[slot]) begin
            column_ns[slot] = now;
        end
    endfunction

    function automatic real column_time(int column);
        int slot = column % COLUMN_RING;
        if (column < 0 || column_tag[slot] != column) begin
            return -1.0;
        end
        return column_ns[slot];
    endfunction

    // the time at which the earliest lane showed the column
    function automatic real column_first_time(int column);
        int slot = column % COLUMN_RING;
        if (column < 0 || column_tag[slot] != column) begin
            return -1.0;
        end
        return column_first_ns[slot];
    endfunction

    // knobs set by the test and read by the link partner
    real partner_delay_ns = 100.0;
    real partner_delay_spread_ns = 0.0;
    bit  partner_round_trip_mode = 0;
    real partner_round_trip_ns = 620.0;
    real partner_receive_path_ns = 30.0;
    int  partner_error_percent = 0;
    int  partner_retry_percent = 0;
    int  partner_data_first_percent = 50;
    int  partner_split_percent = 30;
    real partner_split_fixed_ns = 0.0;
    int  partner_idle_percent = 0;
    int  partner_junk_percent = 0;
    int  partner_idle_junk_percent = 0;
    int  partner_write_data_junk_count = 0;
    int  partner_duplicate_response_percent = 0;
    int  partner_junk_ordered_set_percent = 0;
    int  partner_skp_gap_min = 20;
    int  partner_skp_gap_max = 36;
    bit  partner_hold = 0;
    bit  partner_release = 0;
    bit  partner_inject_stale = 0;
    real partner_react_ns = 0.0;
    bit  partner_skp_before_ack = 0;
    int  partner_stale_slots_sent = 0;
    int  partner_slip_lane = -1;
    real partner_ppm = 0.0;
    real partner_skew_ns [8];
    bit  partner_lane_stop [8];
    int  partner_held_count = 0;
    int  partner_requests_seen = 0;
    int  partner_link_resets_seen = 0;
    bit  partner_up = 0;
    int  partner_ignored_data_sent = 0;
    int  partner_ignored_since_grant = 0;
    int  partner_ignored_data_queue[$];
    int  partner_data_without_credit = 0;
    int  partner_stray_column = -1;
    int  partner_config_column = -1;
    int  partner_credit_slots = 0;
    int  partner_credits_peak = 0;
    int  partner_blind_gap = -1;
    int  partner_blind_data = 0;
    int  partner_config_before_grant = 0;
    int  partner_mark_swap_lane = -1;

    // answer plans that place every message at a chosen slot position
    localparam int SWEEP_OFF = 0;
    localparam int SWEEP_JOIN = 1;
    localparam int SWEEP_ERROR = 2;
    localparam int SWEEP_RETRY_OVER = 3;
    localparam int SWEEP_RETRY_AT = 4;
    localparam int SWEEP_MEET_PAIR = 5;
    localparam int SWEEP_MEET_RETRY = 6;
    int  partner_sweep = SWEEP_OFF;
    int  partner_sweep_round = 0;

    // staging slots that a read completion at the fabric port still holds, for the link-up grant
    int  port_slots_held = 0;
    real port_slot_free_ns = -1000.0;

    // configuration slots waiting to be sent, {register, value}, at a chosen flit slot when not negative
    bit [19:0] config_queue[$];
    int        config_position = -1;

    // registers as the remote knows them
    int  retry_limit = 3;
    int  data_credits_register = 64;

    // coverage of payload start slots, receive and transmit directions
    bit [7:0] receive_payload_starts = '0;
    bit [7:0] transmit_payload_starts = '0;

    // ORDER as the model applies it, with a window while a new value may or may not apply
    bit [15:0] order_value = '0;
    bit [15:0] order_previous = '0;
    bit        order_window = 0;
    real       order_sent_ns = 0.0;

    function automatic bit order_blocks(bit [1:0] new_channel, bit [1:0] old_channel);
        int bit_index = 4 * new_channel + old_channel;
        if (order_window) begin
            return order_value[bit_index] && order_previous[bit_index];
        end
        return order_value[bit_index];
    endfunction

    function automatic void order_config_sent(bit [15:0] value, real now);
        order_previous = order_window ? (order_previous & order_value) : order_value;
        order_value = value;
        order_window = 1;
        order_sent_ns = now;
    endfunction

    bit partner_debug = 0;

    // replay store accesses seen by the read data check, when it is bound in
    bit replay_store_checked = 0;
    int replay_store_reads = 0;
    int replay_store_writes = 0;
    int replay_store_longest_hold = 0;

    // requests and their state
    request_t  requests [MAX_REQUESTS];
    int        request_count = 0;
    int        accept_count = 0;
    int        last_first_send_order = -1;
    int        outstanding[$];
    int        id_owner [ID_COUNT];
    int        partner_epoch = 0;
    bit        link_dying = 0;
    int        completion_count = 0;
    int        link_reset_completions = 0;
    bit [19:0] tag_prefix = 20'h5A3C1;

    // ID_LIMIT writes, each placed by the column of its flit. Cycle d starts 1.0 ns to one lane cycle after the
    // flit's word is at the latest lane's pins, plus one lane cycle and 3 to 5 core cycles (Interface of
    // link_tracker, section Configuration registers), and the limit applies from d + 3. So a write applies
    // between limit_first_ns and limit_last_ns after that word, 10.5 and 14.0 ns at 500 MHz and 800 MHz.
    localparam int  LATENCY_BOUND = 15;
    localparam real LIMIT_PIN_NS = 1.0;
    localparam int  LIMIT_FIRST_CYCLES = 6;
    localparam int  LIMIT_LAST_CYCLES = 8;
    real model_core_period_ns = 1.25;
    int  id_limit_register = 0;
    int  limit_value[$];
    int  limit_column[$];
    bit  limit_maybe_lost[$];
    real limit_from_ns[$];
    real limit_until_ns[$];
    real id_free_ns [ID_COUNT];

    // a CONFIG flit that wrote DATA_CREDITS or ID_LIMIT: each takes the value of its own last slot in the flit
    function automatic void config_flit_written(bit credits_written, int credits_value, bit limit_written,
                                                int limit_written_value, int column);
        if (credits_written) begin
            data_credits_register = credits_value;
        end
        if (!limit_written) begin
            return;
        end
        id_limit_register = limit_written_value;
        limit_value.push_back(limit_written_value);
        limit_column.push_back(column);
        // the block drops the slots of a link that is going down, so such a write may never apply
        limit_maybe_lost.push_back(link_dying);
        limit_from_ns.push_back(1.0e18);
        limit_until_ns.push_back(1.0e18);
    endfunction

    function automatic real lane_period();
        return 2.0 * (1.0 + partner_ppm * 1.0e-6);
    endfunction

    // the earliest and latest time after the latest lane's word at which a write can take effect
    function automatic real limit_first_ns();
        return LIMIT_PIN_NS + lane_period() + real'(LIMIT_FIRST_CYCLES) * model_core_period_ns;
    endfunction

    function automatic real limit_last_ns();
        return 2.0 * lane_period() + real'(LIMIT_LAST_CYCLES) * model_core_period_ns;
    endfunction

    // place the writes whose columns have reached the pins
    function automatic void limit_resolve();
        for (int k = limit_value.size() - 1; k >= 0; k--) begin
            real first;
            real spread;
            if (limit_from_ns[k] < 1.0e17) begin
                break;
            end
            first = column_first_time(limit_column[k]);
            if (first < 0.0) begin
                continue;
            end
            spread = 0.0;
            for (int n = 0; n < 8; n++) begin
                for (int m = 0; m < 8; m++) begin
                    if (partner_skew_ns[n] - partner_skew_ns[m] > spread) begin
                        spread = partner_skew_ns[n] - partner_skew_ns[m];
                    end
                end
            end
            limit_from_ns[k] = first + spread + limit_first_ns();
            limit_until_ns[k] = first + spread + limit_last_ns();
        end
    endfunction

    function automatic int limit_bound(int value);
        return (value == 0 || value >= ENTRIES_PLANNED) ? ID_COUNT : value;
    endfunction

    // the highest bound on IDs that the limit can have had at some time from from_ns to to_ns
    function automatic int limit_allowed(real from_ns, real to_ns);
        int best = 0;
        for (int k = -1; k < limit_value.size(); k++) begin
            int  value = (k < 0) ? 0 : limit_value[k];
            real start = (k < 0) ? -1.0e18 : limit_from_ns[k];
            real stop = 1.0e18;
            for (int j = k + 1; j < limit_value.size(); j++) begin
                if (!limit_maybe_lost[j]) begin
                    stop = limit_until_ns[j];
                    break;
                end
            end
            if (start <= to_ns && stop >= from_ns && limit_bound(value) > best) begin
                best = limit_bound(value);
            end
        end
        return best;
    endfunction

    // the limit once every write has surely applied; returns 0 while one may still be on its way
    function automatic bit limit_settled(real now, output int value);
        int last = limit_value.size() - 1;
        value = 0;
        if (last < 0) begin
            return 1;
        end
        if (limit_maybe_lost[last] || limit_until_ns[last] > now) begin
            return 0;
        end
        value = limit_value[last];
        return 1;
    endfunction

    function automatic void limit_clear();
        id_limit_register = 0;
        limit_value.delete();
        limit_column.delete();
        limit_maybe_lost.delete();
        limit_from_ns.delete();
        limit_until_ns.delete();
    endfunction


    function automatic void model_reset();
        request_count = 0;
        accept_count = 0;
        last_first_send_order = -1;
        outstanding.delete();
        for (int i = 0; i < ID_COUNT; i++) begin
            id_owner[i] = -1;
            id_free_ns[i] = 0.0;
        end
        for (int i = 0; i < COLUMN_RING; i++) begin
            column_tag[i] = -1;
            column_ns[i] = 0.0;
        end
        for (int n = 0; n < 8; n++) begin
            partner_skew_ns[n] = 0.0;
            partner_lane_stop[n] = 0;
        end
    endfunction

    function automatic int create_request(bit [1:0] opcode, bit [1:0] channel, bit [45:0] address, bit [511:0] write_data);
        int index = request_count;
        if (index >= MAX_REQUESTS) begin
            bench_error("request table of the bench is full");
            return 0;
        end
        request_count++;
        requests[index].state = REQUEST_QUEUED;
        requests[index].accept_order = 0;
        requests[index].accept_ns = 0.0;
        requests[index].sent = 0;
        requests[index].sent_epoch = 0;
        requests[index].sends = 0;
        requests[index].retry_pending = 0;
        requests[index].answered = 0;
        requests[index].answer_status = 0;
        requests[index].answer_data = '0;
        requests[index].must_link_reset = 0;
        requests[index].may_link_reset = 0;
        requests[index].down_epoch = 0;
        requests[index].header_ns = 0.0;
        requests[index].sent_ns = 0.0;
        requests[index].opcode = opcode;
        requests[index].channel = channel;
        requests[index].address = address;
        requests[index].tag = {tag_prefix, 24'(index)};
        requests[index].hash = line_hash(address);
        requests[index].write_data = (opcode == 2'b10) ? write_data : '0;
        requests[index].id = -1;
        requests[index].final_column = -1;
        requests[index].completion_status = -1;
        return index;
    endfunction

    function automatic void request_accepted(int index, real now);
        requests[index].state = REQUEST_ACCEPTED;
        requests[index].accept_order = accept_count;
        requests[index].accept_ns = now;
        accept_count++;
        outstanding.push_back(index);
    endfunction

    function automatic bit is_outstanding(int index);
        return requests[index].state == REQUEST_ACCEPTED;
    endfunction

    function automatic void remove_outstanding(int index);
        foreach (outstanding[i]) begin
            if (outstanding[i] == index) begin
                outstanding.delete(i);
                return;
            end
        end
    endfunction

    // a READ or WRITE decoded from the block's transmit stream; returns the request or -1
    function automatic int link_request(bit [1:0] opcode, bit [1:0] channel, int id, bit [45:0] address,
                                        bit [511:0] payload);
        int first = -1;
        int second = -1;
        int index;
        bit replay;

        foreach (outstanding[i]) begin
            int o = outstanding[i];
            if (requests[o].address == address) begin
                if (first < 0 || requests[o].accept_order < requests[first].accept_order) begin
                    second = first;
                    first = o;
                end else if (second < 0 || requests[o].accept_order < requests[second].accept_order) begin
                    second = o;
                end
            end
        end
        if (first < 0) begin
            if (!link_dying) begin
                bench_error($sformatf("link request ID %0d address %h matches no outstanding request", id, address));
            end
            return -1;
        end
        if (link_dying) begin
            // the old link's last flits: the remote drops them at LRST_REQ and the entry ends with status 3
            if (is_outstanding(first) && !(requests[first].sent && requests[first].sent_epoch == partner_epoch)) begin
                requests[first].must_link_reset = 1;
            end
            return -1;
        end

        index = first;
        replay = 0;
        if (requests[first].sent && requests[first].sent_epoch == partner_epoch) begin
            if (requests[first].retry_pending) begin
                replay = 1;
            end else if (second >= 0) begin
                bench_error($sformatf("request %0d to line %h sent while request %0d to the same line is outstanding",
                                      second, address, first));
                index = second;
            end else begin
                bench_error($sformatf("request %0d sent twice on the link without a RETRY", first));
                return -1;
            end
        end

        if (requests[index].opcode != opcode || requests[index].channel != channel) begin
            bench_error($sformatf("request %0d went out with opcode %0d channel %0d, expected %0d %0d", index,
                                  opcode, channel, requests[index].opcode, requests[index].channel));
        end
        if (opcode == 2'b10 && payload != requests[index].write_data) begin
            bench_error($sformatf("write payload of request %0d differs on the link", index));
        end

        if (replay) begin
            if (id != requests[index].id) begin
                bench_error($sformatf("replay of request %0d uses ID %0d, first sent with ID %0d", index, id,
                                      requests[index].id));
            end
            requests[index].retry_pending = 0;
            requests[index].sends++;
        end else begin
            if (requests[index].sent) begin
                if (requests[index].must_link_reset || requests[index].down_epoch == partner_epoch) begin
                    bench_error($sformatf("request %0d sent again after the link went down", index));
                end
            end
            if (requests[index].may_link_reset) begin
                if (requests[index].down_epoch == partner_epoch) begin
                    // still the old link: the block flushes this entry
                    requests[index].must_link_reset = 1;
                end else begin
                    requests[index].may_link_reset = 0;
                end
            end
            if (requests[index].accept_order <= last_first_send_order) begin
                bench_error($sformatf("request %0d sent out of acceptance order", index));
            end else begin
                last_first_send_order = requests[index].accept_order;
            end
            if (id < 0 || id >= ID_COUNT) begin
                bench_error($sformatf("request %0d sent with ID %0d out of range", index, id));
                return -1;
            end
            if (id_owner[id] >= 0 && id_owner[id] != index) begin
                bench_error($sformatf("ID %0d reused by request %0d while request %0d holds it", id, index,
                                      id_owner[id]));
            end

            // allocated after its acceptance and after the ID's last owner left the port
            begin
                real allocated_from = (id_free_ns[id] > requests[index].accept_ns) ? id_free_ns[id] :
                                      requests[index].accept_ns;
                int  allowed = limit_allowed(allocated_from, $realtime);
                if (id >= allowed) begin
                    bench_error($sformatf("ID_LIMIT: request %0d took ID %0d, the limit allowed IDs below %0d from %0.1f ns",
                                          index, id, allowed, allocated_from));
                end
            end
            id_owner[id] = index;
            requests[index].id = id;
            requests[index].sent = 1;
            requests[index].sent_epoch = partner_epoch;
            requests[index].sends = 1;
            requests[index].sent_ns = $realtime;
        end

        // ordering against older entries that are still outstanding
        foreach (outstanding[i]) begin
            int o = outstanding[i];
            if (o != index && requests[o].accept_order < requests[index].accept_order) begin
                if (requests[o].hash == requests[index].hash) begin
                    bench_error($sformatf("request %0d (hash %h) sent while older request %0d with that hash is outstanding",
                                          index, requests[index].hash, o));
                end else if (order_blocks(requests[index].channel, requests[o].channel)) begin
                    bench_error($sformatf("request %0d on channel %0d sent while older request %0d on channel %0d is outstanding",
                                          index, requests[index].channel, o, requests[o].channel));
                end
            end
        end
        return index;
    endfunction

    // the partner has sent the last message that ends this request
    function automatic void partner_answer(int index, int status, bit [511:0] data, int column);
        if (!is_outstanding(index) || requests[index].must_link_reset) begin
            return;
        end
        requests[index].answered = 1;
        requests[index].answer_status = status;
        requests[index].answer_data = data;
        requests[index].final_column = column;
    endfunction

    function automatic void partner_retry(int index);
        if (is_outstanding(index)) begin
            requests[index].retry_pending = 1;
        end
    endfunction

    // the bench saw fab_link_up fall; the request at the port, if any, is exempt
    function automatic void link_went_down(int exempt);
        foreach (outstanding[i]) begin
            int o = outstanding[i];
            if (o == exempt) begin
                continue;
            end
            if (requests[o].sent && requests[o].sent_epoch == partner_epoch) begin
                requests[o].must_link_reset = 1;
            end else begin
                requests[o].may_link_reset = 1;
            end
            requests[o].down_epoch = partner_epoch;
        end
        link_dying = 1;
    endfunction

    // A request that reaches the partner after fab_link_up fell, or after a core reset, is not matched
    // against the outstanding ones, but it must still be whole: some accepted request carries its opcode,
    // channel, address and, for a write, its payload
    int  partner_late_requests = 0;

    function automatic void late_request(bit [1:0] opcode, bit [1:0] channel, int id, bit [45:0] address,
                                         bit [511:0] payload);
        partner_late_requests++;
        for (int i = 0; i < request_count; i++) begin
            if (requests[i].address == address && requests[i].opcode == opcode && requests[i].channel == channel &&
                (opcode == 2'b01 || requests[i].write_data == payload)) begin
                return;
            end
        end
        bench_error($sformatf("%s ID %0d address %h after the link fell is not whole: no accepted request has its fields%s",
                              (opcode == 2'b01) ? "READ" : "WRITE", id, address,
                              (opcode == 2'b10) ? " and payload" : ""));
    endfunction

    // the partner saw LRST_REQ and dropped the old link
    function automatic void partner_link_reset();
        partner_epoch++;
        link_dying = 0;
    endfunction

    // the core reset has taken effect: entries are dropped without completions
    function automatic void core_reset_applied();
        foreach (outstanding[i]) begin
            requests[outstanding[i]].state = REQUEST_DROPPED;
        end
        for (int i = 0; i < request_count; i++) begin
            if (requests[i].state == REQUEST_HEADER_TAKEN) begin
                requests[i].state = REQUEST_DROPPED;
            end
        end
        outstanding.delete();
        for (int i = 0; i < ID_COUNT; i++) begin
            id_owner[i] = -1;
        end
        link_dying = 1;
        order_value = 0;
        order_previous = 0;
        order_window = 0;
        retry_limit = 3;
        data_credits_register = 64;
        limit_clear();
        for (int i = 0; i < ID_COUNT; i++) begin
            id_free_ns[i] = $realtime;
        end
    endfunction

    // completion header beat taken at the port; returns the request or -1
    function automatic int completion_header(bit [95:0] header, real now);
        bit [1:0]  opcode = header[1:0];
        bit [1:0]  status = header[3:2];
        bit [1:0]  channel = header[5:4];
        bit [45:0] address = header[51:6];
        bit [43:0] tag = header[95:52];
        int index = int'(tag[23:0]);
        int expected;

        if (tag[43:24] != tag_prefix || index >= request_count) begin
            bench_error($sformatf("completion header %h carries an unknown tag", header));
            return -1;
        end
        if (requests[index].state != REQUEST_ACCEPTED) begin
            bench_error($sformatf("completion for request %0d, which is not outstanding (state %0d)", index,
                                  requests[index].state));
            return -1;
        end
        if (opcode != requests[index].opcode || channel != requests[index].channel ||
            address != requests[index].address) begin
            bench_error($sformatf("completion header %h does not match request %0d (opcode %0d channel %0d address %h)",
                                  header, index, requests[index].opcode, requests[index].channel,
                                  requests[index].address));
        end

        if (requests[index].must_link_reset) begin
            expected = 3;
        end else if (status == 3 && requests[index].may_link_reset) begin
            expected = 3;
        end else if (requests[index].answered) begin
            expected = requests[index].answer_status;
        end else begin
            expected = -1;
        end
        if (int'(status) != expected) begin
            bench_error($sformatf("request %0d completed with status %0d, expected %0d (sent %0d, answered %0d)",
                                  index, status, expected, requests[index].sent, requests[index].answered));
        end

        requests[index].completion_status = status;
        requests[index].header_ns = now;
        requests[index].state = (opcode == 2'b01) ? REQUEST_HEADER_TAKEN : REQUEST_DONE;
        remove_outstanding(index);
        if (requests[index].id >= 0 && id_owner[requests[index].id] == index) begin
            id_owner[requests[index].id] = -1;
            id_free_ns[requests[index].id] = now;
        end
        completion_count++;
        if (status == 3) begin
            link_reset_completions++;
        end
        return index;
    endfunction

    function automatic bit [255:0] expected_read_beat(int index, int beat);
        if (requests[index].completion_status != 0) begin
            return '0;
        end
        return requests[index].answer_data[256*beat +: 256];
    endfunction

    function automatic void read_finished(int index);
        if (requests[index].state == REQUEST_HEADER_TAKEN) begin
            requests[index].state = REQUEST_DONE;
        end
    endfunction

    function automatic int count_state(request_state_e state);
        int count = 0;
        for (int i = 0; i < request_count; i++) begin
            if (requests[i].state == state) begin
                count++;
            end
        end
        return count;
    endfunction

endpackage
