// Top-level testbench of link_tracker
module link_tracker_tb;
    timeunit 1ns;
    timeprecision 1ps;
    import link_tracker_ref_pkg::*;

    localparam int CORE = 9;
    localparam int TX = 8;

    // clocks and resets
    logic core_clk = 0;
    logic tx_clk = 0;
    logic scan_clk = 0;
    logic core_rst_n = 0;
    logic tx_rst_n = 0;
    logic rx_rst_n [8];
    real  core_period_ns = 1.25;
    real  tx_period_ns = 2.0;

    // link side
    logic         lane_clk [8];
    logic [31:0]  lane_data [8];
    logic         lane_valid [8];
    logic         lane_start [8];
    logic [1:0]   lane_sync [8];
    logic [255:0] pipe_tx_data;
    logic         pipe_tx_data_valid;
    logic         pipe_tx_start_block;
    logic [1:0]   pipe_tx_sync_header;

    // fabric side
    logic         fab_req_valid = 0;
    logic         fab_req_ready;
    logic [95:0]  fab_req_header = '0;
    logic [255:0] fab_req_data = '0;
    logic         fab_req_last = 0;
    logic         fab_cpl_valid;
    logic         fab_cpl_ready = 1;
    logic [95:0]  fab_cpl_header;
    logic [255:0] fab_cpl_data;
    logic         fab_cpl_last;
    logic         fab_link_up;
    logic         scan_mode = 0;
    logic         scan_en = 0;
    logic [31:0]  scan_in = '0;
    logic [31:0]  scan_out;

    link_tracker dut (
        .core_clk                 (core_clk),
        .core_rst_n               (core_rst_n),
        .pipe_rx0_clk             (lane_clk[0]),
        .pipe_rx0_rst_n           (rx_rst_n[0]),
        .pipe_rx0_data            (lane_data[0]),
        .pipe_rx0_data_valid      (lane_valid[0]),
        .pipe_rx0_start_block     (lane_start[0]),
        .pipe_rx0_sync_header     (lane_sync[0]),
        .pipe_rx1_clk             (lane_clk[1]),
        .pipe_rx1_rst_n           (rx_rst_n[1]),
        .pipe_rx1_data            (lane_data[1]),
        .pipe_rx1_data_valid      (lane_valid[1]),
        .pipe_rx1_start_block     (lane_start[1]),
        .pipe_rx1_sync_header     (lane_sync[1]),
        .pipe_rx2_clk             (lane_clk[2]),
        .pipe_rx2_rst_n           (rx_rst_n[2]),
        .pipe_rx2_data            (lane_data[2]),
        .pipe_rx2_data_valid      (lane_valid[2]),
        .pipe_rx2_start_block     (lane_start[2]),
        .pipe_rx2_sync_header     (lane_sync[2]),
        .pipe_rx3_clk             (lane_clk[3]),
        .pipe_rx3_rst_n           (rx_rst_n[3]),
        .pipe_rx3_data            (lane_data[3]),
        .pipe_rx3_data_valid      (lane_valid[3]),
        .pipe_rx3_start_block     (lane_start[3]),
        .pipe_rx3_sync_header     (lane_sync[3]),
        .pipe_rx4_clk             (lane_clk[4]),
        .pipe_rx4_rst_n           (rx_rst_n[4]),
        .pipe_rx4_data            (lane_data[4]),
        .pipe_rx4_data_valid      (lane_valid[4]),
        .pipe_rx4_start_block     (lane_start[4]),
        .pipe_rx4_sync_header     (lane_sync[4]),
        .pipe_rx5_clk             (lane_clk[5]),
        .pipe_rx5_rst_n           (rx_rst_n[5]),
        .pipe_rx5_data            (lane_data[5]),
        .pipe_rx5_data_valid      (lane_valid[5]),
        .pipe_rx5_start_block     (lane_start[5]),
        .pipe_rx5_sync_header     (lane_sync[5]),
        .pipe_rx6_clk             (lane_clk[6]),
        .pipe_rx6_rst_n           (rx_rst_n[6]),
        .pipe_rx6_data            (lane_data[6]),
        .pipe_rx6_data_valid      (lane_valid[6]),
        .pipe_rx6_start_block     (lane_start[6]),
        .pipe_rx6_sync_header     (lane_sync[6]),
        .pipe_rx7_clk             (lane_clk[7]),
        .pipe_rx7_rst_n           (rx_rst_n[7]),
        .pipe_rx7_data            (lane_data[7]),
        .pipe_rx7_data_valid      (lane_valid[7]),
        .pipe_rx7_start_block     (lane_start[7]),
        .pipe_rx7_sync_header     (lane_sync[7]),
        .pipe_tx_clk              (tx_clk),
        .pipe_tx_rst_n            (tx_rst_n),
        .pipe_tx_data             (pipe_tx_data),
        .pipe_tx_data_valid       (pipe_tx_data_valid),
        .pipe_tx_start_block      (pipe_tx_start_block),
        .pipe_tx_sync_header      (pipe_tx_sync_header),
        .fab_req_valid            (fab_req_valid),
        .fab_req_ready            (fab_req_ready),
        .fab_req_header           (fab_req_header),
        .fab_req_data             (fab_req_data),
        .fab_req_last             (fab_req_last),
        .fab_cpl_valid            (fab_cpl_valid),
        .fab_cpl_ready            (fab_cpl_ready),
        .fab_cpl_header           (fab_cpl_header),
        .fab_cpl_data             (fab_cpl_data),
        .fab_cpl_last             (fab_cpl_last),
        .fab_link_up              (fab_link_up),
        .scan_clk                 (scan_clk),
        .scan_mode                (scan_mode),
        .scan_en                  (scan_en),
        .scan_in                  (scan_in),
        .scan_out                 (scan_out)
    );

    link_partner partner (
        .lane_clk  (lane_clk),
        .lane_data (lane_data),
        .lane_valid(lane_valid),
        .lane_start(lane_start),
        .lane_sync (lane_sync),
        .tx_clk    (tx_clk),
        .tx_rst_n  (tx_rst_n),
        .tx_data   (pipe_tx_data),
        .tx_valid  (pipe_tx_data_valid),
        .tx_start  (pipe_tx_start_block),
        .tx_sync   (pipe_tx_sync_header)
    );

    // run settings
    string test_name = "traffic";
    int    seed = 1;
    real   watchdog_ns = 200000.0;
    bit    clocks_on = 0;

    // clocks
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        model_core_period_ns = core_period_ns;
        partner_debug = $test$plusargs("debug");
        random_seed(seed);
        model_reset();
        for (int n = 0; n < 8; n++) begin
            rx_rst_n[n] = 0;
        end
    end

    initial begin
        wait (clocks_on);
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        wait (clocks_on);
        #(0.37 + 0.013 * real'(seed % 50));
        forever begin
            #(tx_period_ns / 2.0);
            tx_clk = ~tx_clk;
        end
    end

    initial begin
        wait (clocks_on);
        forever begin
            #5.0;
            scan_clk = ~scan_clk;
        end
    end

    // watchdog
    initial begin
        wait (clocks_on);
        #(watchdog_ns);
        bench_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
    end

    always @(posedge stop_requested) begin
        finish_run();
    end

    longint core_cycles = 0;

    function automatic void finish_run();
        if (replay_store_checked) begin
            $display("replay store: %0d reads and %0d writes checked, read data held up to %0d idle cycles",
                     replay_store_reads, replay_store_writes, replay_store_longest_hold);
        end
        $display("FIGURE cycles %0d", core_cycles);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
        end
        $finish;
    endfunction

    // reset windows

    int  core_edges_low = 0;
    int  core_edges_since_rise = 100;
    bit  core_window = 0;
    bit  first_reset_done = 0;
    bit  outputs_judged = 0;
    real domain_fall_ns [10];
    real lane_period_ns = 2.0;

    initial begin
        for (int d = 0; d < 10; d++) begin
            domain_fall_ns[d] = 0.0;
        end
        for (int i = 0; i < 16; i++) begin
            last_beat_ns[i] = 0.0;
        end
    end

    always @(negedge core_rst_n) domain_fall_ns[CORE] = $realtime;
    always @(negedge tx_rst_n) domain_fall_ns[TX] = $realtime;
    for (genvar n = 0; n < 8; n++) begin : g_fall
        always @(negedge rx_rst_n[n]) domain_fall_ns[n] = $realtime;
    end

    function automatic bit link_side_reset_settled();
        real allowance = 3.0 * lane_period_ns + 6.0 * core_period_ns;
        real now = $realtime;
        if (!tx_rst_n && now - domain_fall_ns[TX] >= allowance) begin
            return 1;
        end
        for (int n = 0; n < 8; n++) begin
            if (!rx_rst_n[n] && now - domain_fall_ns[n] >= allowance) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // fabric request driver

    int  fab_queue[$];
    int  fab_current = -1;
    int  fab_beat = 0;
    int  fab_bubble_percent = 0;
    bit  fab_accept_seen = 0;

    function automatic int queue_request(bit [1:0] opcode, bit [1:0] channel, bit [45:0] address);
        int index = create_request(opcode, channel, address, random_line());
        fab_queue.push_back(index);
        return index;
    endfunction

    function automatic void drive_request_beat();
        request_t r = requests[fab_current];
        fab_req_valid <= 1;
        if (fab_beat == 0) begin
            fab_req_header <= {r.tag, r.address, r.channel, 2'b00, r.opcode};
            fab_req_data <= (r.opcode == 2'b10) ? r.write_data[255:0] : {8{random_word()}};
            fab_req_last <= r.opcode == 2'b01;
        end else begin
            fab_req_header <= {random_word(), random_word(), random_word()};
            fab_req_data <= r.write_data[511:256];
            fab_req_last <= 1;
        end
    endfunction

    // completion monitor state
    int  second_beat_request = -1;
    real offer_start_ns = -1.0;
    real last_ready_low_ns = -1.0;
    real last_beat_ns [16];
    int  last_beat_next = 0;
    bit  previous_cpl_valid = 0;
    bit  previous_cpl_ready = 0;
    logic [95:0]  previous_cpl_header = '0;
    logic [255:0] previous_cpl_data = '0;
    logic         previous_cpl_last = 0;
    real worst_latency_cycles = 0.0;
    real worst_wait_cycles = 0.0;
    int  bounded_completions = 0;
    int  waited_completions = 0;
    bit  previous_link_up = 0;
    int  link_up_count = 0;
    int  link_down_count = 0;
    int  cpl_ready_percent = 100;
    bit  cpl_ready_forced_low = 0;
    bit  cpl_stall_after_header = 0;
    bit [2:0] limit_full_history = '0;
    int       limit_full_value = 0;
    int       limit_full_cycles = 0;

    function automatic void completion_latency(int index);
        real pin_ns;
        real latency;
        int  ahead;
        if (!requests[index].answered || requests[index].completion_status == 3 ||
            requests[index].final_column < 0 || offer_start_ns < 0.0) begin
            return;
        end
        pin_ns = column_time(requests[index].final_column);
        if (pin_ns < 0.0) begin
            return;
        end
        latency = (offer_start_ns - pin_ns) / core_period_ns;
        ahead = 0;
        for (int i = 0; i < 16; i++) begin
            if (last_beat_ns[i] > pin_ns) begin
                ahead++;
            end
        end
        if (ahead <= 1 && last_ready_low_ns < pin_ns) begin
            bounded_completions++;
            if (latency > worst_latency_cycles) begin
                worst_latency_cycles = latency;
            end
            if (latency > real'(LATENCY_BOUND)) begin
                bench_error($sformatf("request %0d: %0.2f cycles from its last word at the pins to its completion header",
                                      index, latency));
            end
        end else begin
            waited_completions++;
            if (latency > worst_wait_cycles) begin
                worst_wait_cycles = latency;
            end
        end
    endfunction

    always @(posedge core_clk) begin
        real now;
        now = $realtime;
        core_cycles++;

        // core reset window: outputs reset from the fourth edge after the fall to the third after the rise
        if (!core_rst_n) begin
            core_edges_low++;
            core_edges_since_rise = 0;
        end else begin
            core_edges_since_rise++;
            if (core_edges_since_rise > 3) begin
                core_edges_low = 0;
            end
        end
        core_window = core_edges_low >= 4;
        if (core_rst_n && core_edges_since_rise == 3) begin
            first_reset_done = 1;
        end
        if (!core_rst_n && core_edges_low == 4) begin
            core_reset_applied();
            if (fab_current >= 0) begin
                fab_beat = 0;
            end
            second_beat_request = -1;
            offer_start_ns = -1.0;
        end

        if (core_window) begin
            if (fab_req_ready !== 1'b0 || fab_cpl_valid !== 1'b0 || fab_link_up !== 1'b0) begin
                bench_error($sformatf("core in reset: ready %b cpl_valid %b link_up %b", fab_req_ready,
                                      fab_cpl_valid, fab_link_up));
            end
        end else if (first_reset_done) begin
            if ($isunknown({fab_req_ready, fab_cpl_valid, fab_link_up})) begin
                bench_error("a fabric control output is unknown after reset");
            end else if (fab_cpl_valid && $isunknown({fab_cpl_last, fab_cpl_header})) begin
                bench_error("completion header or last is unknown while valid");
            end
        end
        if (core_window) begin
            outputs_judged = 1;
        end
        if (outputs_judged && link_side_reset_settled() && (fab_req_ready !== 1'b0 || fab_link_up !== 1'b0)) begin
            bench_error($sformatf("a link-side domain is in reset: ready %b link_up %b", fab_req_ready, fab_link_up));
        end
        if (outputs_judged && fab_req_ready === 1'b1 && fab_link_up !== 1'b1) begin
            bench_error("fab_req_ready high while fab_link_up is low");
        end

        // link up and down
        if (outputs_judged && fab_link_up === 1'b1 && !previous_link_up) begin
            link_up_count++;
        end
        if (outputs_judged && fab_link_up !== 1'b1 && previous_link_up) begin
            int exempt;
            exempt = -1;
            link_down_count++;
            if (fab_cpl_valid === 1'b1 && second_beat_request < 0) begin
                exempt = int'(fab_cpl_header[75:52]);
            end
            if (!core_window) begin
                link_went_down(exempt);
            end
        end
        previous_link_up = fab_link_up === 1'b1;

        // completion beats
        if (!fab_cpl_ready) begin
            last_ready_low_ns = now;
        end
        if (first_reset_done && previous_cpl_valid && !previous_cpl_ready && core_edges_low == 0) begin
            if (fab_cpl_valid !== 1'b1 || fab_cpl_data !== previous_cpl_data || fab_cpl_last !== previous_cpl_last ||
                (second_beat_request < 0 && fab_cpl_header !== previous_cpl_header)) begin
                bench_error("completion beat changed before it was taken");
            end
        end
        if (fab_cpl_valid === 1'b1 && second_beat_request < 0 && offer_start_ns < 0.0) begin
            offer_start_ns = now - core_period_ns;
        end
        if (fab_cpl_valid === 1'b1 && fab_cpl_ready && first_reset_done) begin
            if (second_beat_request >= 0) begin
                int index;
                index = second_beat_request;
                if (fab_cpl_last !== 1'b1) begin
                    bench_error($sformatf("second beat of read completion %0d without last", index));
                end
                if (fab_cpl_data !== expected_read_beat(index, 1)) begin
                    bench_error($sformatf("read completion %0d: second beat data differs", index));
                end
                read_finished(index);
                second_beat_request = -1;
                last_beat_ns[last_beat_next] = now;
                last_beat_next = (last_beat_next + 1) % 16;
            end else if (second_beat_request == -2) begin
                second_beat_request = -1;
            end else begin
                int index;
                index = completion_header(fab_cpl_header, now);
                if (index >= 0) begin
                    completion_latency(index);
                    if (requests[index].opcode == 2'b01) begin
                        if (fab_cpl_last !== 1'b0) begin
                            bench_error($sformatf("read completion %0d ends on its first beat", index));
                        end
                        if (fab_cpl_data !== expected_read_beat(index, 0)) begin
                            bench_error($sformatf("read completion %0d: first beat data differs", index));
                        end
                        second_beat_request = index;
                        if (cpl_stall_after_header) begin
                            cpl_ready_forced_low = 1;
                        end
                    end else begin
                        if (fab_cpl_last !== 1'b1) begin
                            bench_error($sformatf("write completion %0d without last", index));
                        end
                        last_beat_ns[last_beat_next] = now;
                        last_beat_next = (last_beat_next + 1) % 16;
                    end
                end else if (fab_cpl_last !== 1'b1) begin
                    second_beat_request = -2;
                end
            end
            offer_start_ns = -1.0;
        end else if (fab_cpl_valid !== 1'b1) begin
            offer_start_ns = -1.0;
        end
        begin
            int held;
            held = 0;
            if (second_beat_request >= 0 && requests[second_beat_request].completion_status == 0) begin
                held = 1;
            end else if (second_beat_request < 0 && fab_cpl_valid === 1'b1 && fab_cpl_header[3:0] == 4'b0001) begin
                held = 1;
            end
            if (held == 0 && port_slots_held > 0) begin
                port_slot_free_ns = now;
            end
            port_slots_held = held;
        end
        previous_cpl_valid = fab_cpl_valid === 1'b1;
        previous_cpl_ready = fab_cpl_ready;
        previous_cpl_header = fab_cpl_header;
        previous_cpl_data = fab_cpl_data;
        previous_cpl_last = fab_cpl_last;

        // request beats
        fab_accept_seen = 0;
        if (fab_req_valid && fab_req_ready === 1'b1 && fab_current >= 0 && first_reset_done) begin
            fab_accept_seen = 1;
            if (fab_req_last) begin
                request_accepted(fab_current, now);
                fab_current = -1;
            end else begin
                fab_beat = 1;
            end
        end
        if (fab_current < 0 && fab_queue.size() > 0 &&
            !(fab_bubble_percent > 0 && random_chance(fab_bubble_percent))) begin
            fab_current = fab_queue.pop_front();
            fab_beat = 0;
        end
        if (fab_current >= 0) begin
            drive_request_beat();
        end else begin
            fab_req_valid <= 0;
            fab_req_header <= {random_word(), random_word(), random_word()};
            fab_req_last <= random_word() & 1;
        end

        // completion ready
        if (cpl_ready_forced_low) begin
            fab_cpl_ready <= 0;
        end else if (cpl_ready_percent >= 100) begin
            fab_cpl_ready <= 1;
        end else begin
            fab_cpl_ready <= random_chance(cpl_ready_percent);
        end

        if (order_window && outstanding.size() == 0 && now > order_sent_ns + 300.0) begin
            order_window = 0;
        end

        // ID limit hold: every ID below a limit that is held (one cycle before it is used) in use for two cycles
        // keeps fab_req_ready low
        limit_resolve();
        begin
            int limit;
            bit full;
            full = 0;
            if (limit_settled(now + core_period_ns, limit) && limit > 0 && limit < ENTRIES_PLANNED) begin
                full = 1;
                for (int i = 0; i < limit; i++) begin
                    if (id_owner[i] < 0) begin
                        full = 0;
                        break;
                    end
                end
            end
            if (outputs_judged && !core_window && limit_full_history[2:1] == 2'b11 && fab_req_ready === 1'b1) begin
                bench_error($sformatf("ID_LIMIT: fab_req_ready high with IDs 0 to %0d in use for two cycles before",
                                      limit_full_value - 1));
            end
            limit_full_history = {limit_full_history[1:0], full};
            if (full) begin
                limit_full_value = limit;
                limit_full_cycles++;
            end
        end
    end

    // progress lines for debugging
    initial begin
        if ($test$plusargs("debug")) begin
            wait (clocks_on);
            forever begin
                #(2000.0);
                $display("progress %0.0f ns: %0d created, %0d outstanding, %0d queued, %0d completed, link %b, partner seen %0d held %0d parts %0d credits %0d/%0d",
                         $realtime, request_count, outstanding.size(), fab_queue.size(), completion_count,
                         fab_link_up, partner_requests_seen, partner_held_count, partner.pending_parts(),
                         partner.credits_available, partner.credits_consumed);
            end
        end
    end

    // test helpers

    bit [45:0] unique_base = '0;
    int        unique_next = 0;
    bit [45:0] line_pool [8];
    bit        traffic_on = 0;
    int        traffic_read_percent = 50;
    int        traffic_collide_percent = 0;

    function automatic bit [45:0] unique_address();
        bit [45:0] address = unique_base + 46'(unique_next);
        unique_next = (unique_next + 1) % 32768;
        return address;
    endfunction

    function automatic bit [45:0] traffic_address();
        int choice = random_below(100);
        if (choice < traffic_collide_percent) begin
            bit [45:0] line = line_pool[random_below(8)];
            if (random_chance(30)) begin
                // another line with the same hash
                bit [14:0] fold = 15'(1 + random_below(32767));
                line[29:15] ^= fold;
                line[14:0] ^= fold;
            end
            return line;
        end
        return unique_address();
    endfunction

    // channel shares for traffic, so that ORDER can hold some channels without stalling the run
    int traffic_channel_percent[4] = '{25, 25, 25, 25};

    function automatic bit [1:0] traffic_channel();
        int choice = random_below(100);
        for (int c = 0; c < 3; c++) begin
            if (choice < traffic_channel_percent[c]) begin
                return 2'(c);
            end
            choice -= traffic_channel_percent[c];
        end
        return 2'd3;
    endfunction

    function automatic int queue_traffic_request();
        bit [1:0] opcode = random_chance(traffic_read_percent) ? 2'b01 : 2'b10;
        return queue_request(opcode, traffic_channel(), traffic_address());
    endfunction

    always @(posedge core_clk) begin
        if (traffic_on && fab_queue.size() < 2) begin
            void'(queue_traffic_request());
        end
    end

    task automatic wait_ns(real time_ns);
        #(time_ns);
    endtask

    task automatic wait_link_up(real timeout_ns);
        real limit = $realtime + timeout_ns;
        while (fab_link_up !== 1'b1) begin
            if ($realtime > limit) begin
                bench_error($sformatf("link not up after %0.0f ns", timeout_ns));
                finish_run();
            end
            @(posedge core_clk);
        end
    endtask

    task automatic wait_link_down(real timeout_ns);
        real limit = $realtime + timeout_ns;
        while (fab_link_up === 1'b1) begin
            if ($realtime > limit) begin
                bench_error($sformatf("link still up %0.0f ns after a fault", timeout_ns));
                return;
            end
            @(posedge core_clk);
        end
    endtask

    function automatic int open_requests();
        int count = 0;
        for (int i = 0; i < request_count; i++) begin
            if (requests[i].state != REQUEST_DONE && requests[i].state != REQUEST_DROPPED) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic drain(real timeout_ns);
        real limit = $realtime + timeout_ns;
        while (open_requests() > 0) begin
            if ($realtime > limit) begin
                bench_error($sformatf("%0d requests still open after %0.0f ns (%0d outstanding, %0d queued, %0d seen by the partner, %0d completed)",
                                      open_requests(), timeout_ns, outstanding.size(), fab_queue.size(),
                                      partner_requests_seen, completion_count));
                finish_run();
            end
            #(50.0);
        end
    endtask

    task automatic wait_held(int count, real timeout_ns, bit partial_ok = 0);
        real limit = $realtime + timeout_ns;
        int  seen = -1;
        real seen_ns = $realtime;
        while (partner_held_count < count) begin
            if (partner_held_count != seen) begin
                seen = partner_held_count;
                seen_ns = $realtime;
            end
            if ($realtime > limit || $realtime - seen_ns > 2000.0) begin
                if (partial_ok) begin
                    $display("note: %0d of %0d requests reached the partner", partner_held_count, count);
                end else begin
                    bench_error($sformatf("only %0d of %0d held requests reached the partner", partner_held_count,
                                          count));
                end
                return;
            end
            #(20.0);
        end
    endtask

    function automatic real reset_length_ns(int domain);
        if (domain == CORE) begin
            return 16.0 * core_period_ns + 0.01;
        end
        if (domain == TX) begin
            return 16.0 * tx_period_ns + 0.01;
        end
        return 16.0 * lane_period_ns + 0.01;
    endfunction

    task automatic set_reset_pin(int domain, logic value);
        // the fall is noted here too, since the reset window check may run first in this time step
        if (value == 0 && domain <= CORE) begin
            domain_fall_ns[domain] = $realtime;
        end
        if (domain == CORE) begin
            core_rst_n = value;
        end else if (domain == TX) begin
            tx_rst_n = value;
        end else begin
            rx_rst_n[domain] = value;
        end
    endtask

    // one reset pulse of the given length; domain 10 resets every domain at once and domain 11 core and tx
    // together, each for its own minimum
    task automatic pulse_reset(int domain, real length_ns);
        if (domain == 11) begin
            set_reset_pin(CORE, 0);
            set_reset_pin(TX, 0);
            fork
                begin
                    #(reset_length_ns(CORE));
                    core_rst_n = 1;
                end
                begin
                    #(reset_length_ns(TX));
                    tx_rst_n = 1;
                end
            join
        end else if (domain == 10) begin
            for (int d = 0; d < 10; d++) begin
                set_reset_pin(d, 0);
            end
            fork
                begin
                    #(reset_length_ns(CORE));
                    core_rst_n = 1;
                end
                begin
                    #(reset_length_ns(TX));
                    tx_rst_n = 1;
                end
                begin
                    #(reset_length_ns(0));
                    for (int n = 0; n < 8; n++) begin
                        rx_rst_n[n] = 1;
                    end
                end
            join
        end else begin
            set_reset_pin(domain, 0);
            #(length_ns);
            set_reset_pin(domain, 1);
        end
    endtask

    function automatic string domain_name(int domain);
        if (domain == CORE) return "core";
        if (domain == TX) return "tx";
        if (domain == 10) return "all";
        if (domain == 11) return "core and tx";
        return $sformatf("rx%0d", domain);
    endfunction

    task automatic start_bench(real ppm, real max_skew_ns);
        lane_period_ns = 2.0 * (1.0 + ppm * 1.0e-6);
        partner_ppm = ppm;
        for (int n = 0; n < 8; n++) begin
            partner_skew_ns[n] = real'(random_below(int'(max_skew_ns * 1000.0) + 1)) / 1000.0;
        end
        unique_base = {14'(random_word()), 17'b0, 15'b0};
        unique_next = 0;
        for (int i = 0; i < 8; i++) begin
            line_pool[i] = {random_word(), 14'(random_word())};
        end
        partner.start_clocks(seed);
        clocks_on = 1;
        #(40.0);
        for (int n = 0; n < 8; n++) begin
            rx_rst_n[n] = 1;
        end
        tx_rst_n = 1;
        core_rst_n = 1;
        wait_link_up(20000.0);
        $display("link up at %0.1f ns, lane skews %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f ns, %0.0f ppm",
                 $realtime, partner_skew_ns[0], partner_skew_ns[1], partner_skew_ns[2], partner_skew_ns[3],
                 partner_skew_ns[4], partner_skew_ns[5], partner_skew_ns[6], partner_skew_ns[7], ppm);
    endtask

    // new lane period and skews (partner_skew_ns), applied while every lane is held in reset
    task automatic change_lane_clocks(real ppm);
        // the fall is noted here too, since the reset window check may run first in this time step
        for (int n = 0; n < 8; n++) begin
            rx_rst_n[n] = 0;
            domain_fall_ns[n] = $realtime;
        end
        wait_link_down(1000.0);
        #(reset_length_ns(0));
        partner_ppm = ppm;
        lane_period_ns = 2.0 * (1.0 + ppm * 1.0e-6);
        partner.restart_clocks();

        // the restart is 12 ns away and the latest lane starts up to 6 ns after it
        #(20.0 + reset_length_ns(0));
        for (int n = 0; n < 8; n++) begin
            rx_rst_n[n] = 1;
        end
        wait_link_up(20000.0);
        $display("lane clocks changed at %0.1f ns, lane skews %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f ns, %0.0f ppm",
                 $realtime, partner_skew_ns[0], partner_skew_ns[1], partner_skew_ns[2], partner_skew_ns[3],
                 partner_skew_ns[4], partner_skew_ns[5], partner_skew_ns[6], partner_skew_ns[7], ppm);
    endtask

    // idle link: every staging credit must come back
    task automatic finish_checks();
        drain(40000.0);
        #(600.0);
        // the credits of ignored DATA messages come back too
        if (partner.credits_in_use() != 0) begin
            bench_error($sformatf("%0d staging credits out with the link idle, %0d DATA ignored since link up",
                                  partner.credits_in_use(), partner_ignored_since_grant));
        end
        if (partner.pending_parts() != 0) begin
            bench_error($sformatf("partner still holds %0d answer parts", partner.pending_parts()));
        end
        $display("%0d requests, %0d completions (%0d with status 3), %0d link downs, %0d bounded completions, worst %0.2f cycles",
                 request_count, completion_count, link_reset_completions, link_down_count, bounded_completions,
                 worst_latency_cycles);
    endtask

    // the stray DATA sent last has reached the pins of the earliest lane; returns the time at which the latest lane
    // shows it, which can still be ahead
    task automatic wait_stray_at_pins(output real pins_ns);
        real limit = $realtime + 2000.0;
        pins_ns = -1.0;
        while (partner_stray_column < 0 || column_time(partner_stray_column) < 0.0) begin
            if ($realtime > limit) begin
                bench_error("a stray DATA did not reach the pins within 2 us");
                return;
            end
            @(posedge core_clk);
        end
        pins_ns = column_first_time(partner_stray_column);
        for (int n = 0; n < 8; n++) begin
            for (int m = 0; m < 8; m++) begin
                if (column_first_time(partner_stray_column) + partner_skew_ns[n] - partner_skew_ns[m] > pins_ns) begin
                    pins_ns = column_first_time(partner_stray_column) + partner_skew_ns[n] - partner_skew_ns[m];
                end
            end
        end
    endtask

    // one stray DATA of the given kind while nothing else moves a credit: its credit must be back promptly
    task automatic stray_comes_back(int kind, string what);
        int  held_before = partner.credits_available;
        real limit = $realtime + 2000.0;
        partner_ignored_data_queue.push_back(kind);
        while (partner_ignored_data_queue.size() != 0) begin
            if ($realtime > limit) begin
                bench_error($sformatf("%s: the partner found no ID or credit for the stray DATA", what));
                partner_ignored_data_queue.delete();
                return;
            end
            #(5.0);
        end
        limit = $realtime + 200.0;
        while (partner.credits_available != held_before && $realtime < limit) begin
            @(posedge core_clk);
        end
        if (partner.credits_available != held_before) begin
            bench_error($sformatf("%s: %0d credits held 200 ns after a stray DATA, %0d before it", what,
                                  partner.credits_available, held_before));
        end
    endtask

    // 64 reads held at the partner and answered at once; returns the time from the release to the last header
    task automatic read_burst(output real burst_ns);
        int  first = request_count;
        real released;
        partner_hold = 1;
        for (int k = 0; k < 64; k++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        wait_held(64, 5000.0);
        partner_hold = 0;
        partner_release = 1;
        released = $realtime;
        drain(20000.0);
        burst_ns = 0.0;
        for (int i = first; i < request_count; i++) begin
            if (requests[i].header_ns - released > burst_ns) begin
                burst_ns = requests[i].header_ns - released;
            end
        end
    endtask

    // a stray DATA, optionally with a DATA_CREDITS write in the slot before it, and a tx reset delay_ns after the
    // DATA reaches the pins, so that the link falls around the cycle in which its credit is gathered
    task automatic stray_then_link_reset(real delay_ns, int credits_value);
        real pins_ns;
        partner_stray_column = -1;
        if (credits_value >= 0) begin
            config_queue.push_back({4'd2, 16'(credits_value)});
        end
        partner_ignored_data_queue.push_back(1);
        wait_stray_at_pins(pins_ns);
        if (pins_ns + delay_ns > $realtime) begin
            #(pins_ns + delay_ns - $realtime);
        end
        $display("%0.1f ns: tx reset %0.2f ns after a stray DATA reached the pins", $realtime, $realtime - pins_ns);
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        #(200.0);
        if (partner.credits_in_use() != 0) begin
            bench_error($sformatf("%0d credits out after the link-up grant, tx reset %0.2f ns after a stray DATA",
                                  partner.credits_in_use(), delay_ns));
        end
    endtask

    // A read's completion waits at the port with the only credit in its staging slot, and the partner then sends a
    // stray DATA without a credit. No CREDIT may come until the fabric takes the data beat, and then one of 1.
    task automatic stray_beside_held_slot(string name);
        int  taken[$];
        int  returns;
        real limit;
        if (partner.credits_available != 1) begin
            bench_error($sformatf("%s: the partner holds %0d credits, 1 expected", name, partner.credits_available));
            return;
        end
        partner_hold = 1;
        void'(queue_request(2'b01, 2'd0, unique_address()));
        wait_held(1, 5000.0);
        partner.take_held(taken);
        partner_hold = 0;
        cpl_ready_forced_low = 1;
        partner.plan_answer(taken[0], $realtime);
        limit = $realtime + 2000.0;
        while (fab_cpl_valid !== 1'b1 && $realtime < limit) begin
            @(posedge core_clk);
        end
        if (fab_cpl_valid !== 1'b1) begin
            bench_error($sformatf("%s: no completion offered within 2 us", name));
        end
        returns = partner_credit_slots;
        if (!partner.queue_ignored_data(1, 0)) begin
            bench_error($sformatf("%s: no ID free for a stray DATA", name));
        end
        #(400.0);
        if (partner_credit_slots != returns) begin
            bench_error($sformatf("%s: %0d CREDIT slots while the only staging slot waited at the port", name,
                                  partner_credit_slots - returns));
        end
        cpl_ready_forced_low = 0;
        drain(5000.0);
        #(200.0);
        if (partner_credit_slots != returns + 1 || partner.credits_available != 1) begin
            bench_error($sformatf("%s: %0d CREDIT slots after the data beat was taken, partner at %0d credits", name,
                                  partner_credit_slots - returns, partner.credits_available));
        end
    endtask

    function automatic void require_payload_starts();
        if (receive_payload_starts != 8'hFF || transmit_payload_starts != 8'hFF) begin
            bench_error($sformatf("payload start slots covered: receive %b, transmit %b", receive_payload_starts,
                                  transmit_payload_starts));
        end
    endfunction

    function automatic real mean_interval(real times[$], int first, int last);
        times.sort();
        if (last >= times.size()) begin
            last = times.size() - 1;
        end
        if (last <= first) begin
            return 0.0;
        end
        return (times[last] - times[first]) / real'(last - first) / core_period_ns;
    endfunction

    // ID_LIMIT helpers

    function automatic int ids_in_flight();
        int count = 0;
        for (int i = 0; i < ID_COUNT; i++) begin
            if (id_owner[i] >= 0) begin
                count++;
            end
        end
        return count;
    endfunction

    // returns once every ID_LIMIT write sent so far has surely applied
    task automatic wait_limit_settled(int writes_before, string what);
        real limit_ns = $realtime + 3000.0;
        int  value;
        while (limit_value.size() <= writes_before || !limit_settled($realtime, value)) begin
            if ($realtime > limit_ns) begin
                bench_error($sformatf("%s: the ID_LIMIT write did not apply within 3 us", what));
                return;
            end
            @(posedge core_clk);
        end
    endtask

    task automatic write_limit(int value);
        int writes = limit_value.size();
        config_queue.push_back({4'd3, 16'(value)});
        wait_limit_settled(writes, $sformatf("ID_LIMIT %0d", value));
    endtask

    // reads held at the partner: exactly as many as the limit allows must reach it
    task automatic limit_probe(int expected, int count, string what);
        partner_hold = 1;
        for (int k = 0; k < count; k++) begin
            void'(queue_request(2'b01, 2'd0, unique_address()));
        end
        if (expected >= count) begin
            wait_held(count, 2000.0);
        end else begin
            #(200.0);
        end
        if (partner_held_count != ((expected < count) ? expected : count)) begin
            bench_error($sformatf("ID_LIMIT: %s: %0d of %0d held reads reached the partner, %0d expected", what,
                                  partner_held_count, count, (expected < count) ? expected : count));
        end
        partner_hold = 0;
        partner_release = 1;
        drain(5000.0);
    endtask

    // runs

    task automatic run_workload();
        real accept_times[$];
        real header_times[$];
        real random_times[$];
        int  first;
        int  write_count = 640;
        int  read_count = 700;
        int  random_count = 300;

        partner_delay_ns = 150.0;
        partner_split_percent = 0;
        start_bench(300.0, 6.0);

        // write phase
        first = request_count;
        for (int i = 0; i < write_count; i++) begin
            void'(queue_request(2'b10, 2'(random_below(4)), unique_address()));
        end
        drain(20000.0);
        for (int i = first; i < request_count; i++) begin
            accept_times.push_back(requests[i].accept_ns);
        end
        $display("FIGURE request_interval_cycles %0.2f", mean_interval(accept_times, 100, write_count - 1));

        // read phase at 620 ns, the specification's fabric-port round trip for ENTRIES = 124 (124 x 5 ns),
        // which the bench can't read from the design. The partner answers early by the time its DATA takes
        // to reach the latest lane's pins plus the worst receive latency seen so far
        partner_round_trip_mode = 1;
        partner_round_trip_ns = 620.0;
        begin
            real skew = 0.0;
            for (int n = 0; n < 8; n++) begin
                skew = (partner_skew_ns[n] > skew) ? partner_skew_ns[n] : skew;
            end
            partner_receive_path_ns = 17.0 / 8.0 * lane_period_ns + skew + 2.6 + worst_latency_cycles * core_period_ns;
        end
        first = request_count;
        for (int i = 0; i < read_count; i++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        drain(20000.0);
        for (int i = first; i < request_count; i++) begin
            header_times.push_back(requests[i].header_ns);
        end
        $display("FIGURE completion_interval_cycles %0.2f", mean_interval(header_times, 150, read_count - 51));
        header_times.sort();
        begin
            real trip_sum = 0.0;
            int  trip_count = 0;
            real trip_mean;
            for (int i = first; i < request_count; i++) begin
                if (requests[i].header_ns >= header_times[150] && requests[i].header_ns <= header_times[read_count - 51]) begin
                    trip_sum += requests[i].header_ns - requests[i].accept_ns;
                    trip_count++;
                end
            end
            trip_mean = trip_sum / real'(trip_count);
            $display("FIGURE round_trip_ns %0.1f", trip_mean);
            // a shorter round trip than asked would flatter the completion rate
            if (trip_mean < partner_round_trip_ns - 2.0) begin
                bench_error($sformatf("read phase round trip %0.1f ns, below the %0.0f ns asked", trip_mean,
                                      partner_round_trip_ns));
            end
        end

        // random lines at the same round trip, hash hits included
        first = request_count;
        for (int i = 0; i < random_count; i++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), {random_word(), 14'(random_word())}));
        end
        drain(20000.0);
        for (int i = first; i < request_count; i++) begin
            random_times.push_back(requests[i].header_ns);
        end
        $display("FIGURE random_completion_interval_cycles %0.2f", mean_interval(random_times, 130, random_count - 21));
        partner_round_trip_mode = 0;

        // single reads on an idle link, from acceptance to the READ's last slot at the transmit pins
        begin
            real latency_sum = 0.0;
            real latency_worst = 0.0;
            for (int i = 0; i < 12; i++) begin
                int  index;
                real latency;
                #(60.0 + real'(random_below(40)));
                index = queue_request(2'b01, 2'(random_below(4)), unique_address());
                drain(2000.0);
                latency = requests[index].sent_ns - requests[index].accept_ns;
                latency_sum += latency;
                latency_worst = (latency > latency_worst) ? latency : latency_worst;
            end
            $display("FIGURE transmit_latency_ns %0.1f", latency_sum / 12.0);
            $display("FIGURE transmit_latency_worst_ns %0.1f", latency_worst);
        end

        finish_checks();
        $display("FIGURE completion_latency_cycles %0.2f", worst_latency_cycles);
        $display("FIGURE completion_wait_cycles %0.2f", worst_wait_cycles);
    endtask

    task automatic run_traffic();
        int total = 600;
        partner_error_percent = 5;
        partner_retry_percent = 6;
        partner_idle_percent = 20;
        partner_junk_percent = 3;
        partner_idle_junk_percent = 20;
        partner_duplicate_response_percent = 20;
        partner_split_percent = 40;
        partner_delay_ns = 40.0;
        partner_delay_spread_ns = 200.0;
        partner_write_data_junk_count = 3;
        partner_junk_ordered_set_percent = 2;
        fab_bubble_percent = 20;
        cpl_ready_percent = 75;
        traffic_collide_percent = 8;
        traffic_channel_percent = '{70, 5, 20, 5};
        start_bench((seed % 2 == 1) ? 300.0 : -300.0, 6.0);

        // channel 1 waits for channel 3, and channel 3 for channel 2
        config_queue.push_back({4'd0, 16'h4080});
        #(400.0);
        for (int i = 0; i < total; i++) begin
            void'(queue_traffic_request());
            if (i % 200 == 100) begin
                // the fabric stops taking completions for a while
                cpl_ready_forced_low = 1;
                #(1500.0);
                cpl_ready_forced_low = 0;
            end
            while (fab_queue.size() > 2) begin
                @(posedge core_clk);
            end
        end
        finish_checks();
        require_payload_starts();
    endtask

    // flits that write DATA_CREDITS and ID_LIMIT in each order, and the two values that each must leave
    bit [19:0] both_flits [5][3] = '{'{{4'd2, 16'd20}, {4'd3, 16'd3}, {4'd15, 16'd0}},
                                     '{{4'd3, 16'd5}, {4'd2, 16'd2}, {4'd15, 16'd0}},
                                     '{{4'd3, 16'd7}, {4'd2, 16'd9}, {4'd3, 16'd2}},
                                     '{{4'd2, 16'd30}, {4'd3, 16'd4}, {4'd2, 16'd12}},
                                     '{{4'd3, 16'h0106}, {4'd11, 16'd1}, {4'd15, 16'd0}}};
    int        both_limits [5] = '{3, 5, 2, 4, 6};
    int        both_credits [5] = '{20, 2, 9, 12, -1};

    // the CONFIG slots of one flit, at slots 1, 3 and 5; register 15 marks an unused place
    task automatic send_config_flit(bit [19:0] slots [3]);
        bit [19:0] entries[$];
        foreach (slots[k]) begin
            if (slots[k][19:16] != 4'd15) begin
                entries.push_back(slots[k]);
            end
        end
        partner.queue_config_flit(entries);
    endtask

    // Each flit sets ID_LIMIT, which exactly that many held reads show, and DATA_CREDITS, which the partner checks
    // against the grant at the link up after a tx reset. The limit stays over the link reset.
    task automatic limit_both_flits();
        int credits_before = data_credits_register;
        foreach (both_limits[i]) begin
            int writes = limit_value.size();
            send_config_flit(both_flits[i]);
            wait_limit_settled(writes, $sformatf("flit %0d", i));
            limit_probe(both_limits[i], both_limits[i] + 2, $sformatf("flit %0d", i));
            if (both_credits[i] >= 0) begin
                if (data_credits_register != both_credits[i]) begin
                    bench_error($sformatf("model: flit %0d left DATA_CREDITS at %0d", i, data_credits_register));
                end
                pulse_reset(TX, reset_length_ns(TX));
                wait_link_up(20000.0);
                #(200.0);
                if (partner.credits_available + partner.credits_in_use() != both_credits[i]) begin
                    bench_error($sformatf("flit %0d: the partner holds %0d credits after link up, DATA_CREDITS %0d written beside ID_LIMIT %0d",
                                          i, partner.credits_available + partner.credits_in_use(), both_credits[i],
                                          both_limits[i]));
                end
                limit_probe(both_limits[i], both_limits[i] + 2, $sformatf("flit %0d after a tx reset", i));
            end
        end

        // a DATA_CREDITS write alone leaves ID_LIMIT as it is
        config_queue.push_back({4'd2, 16'(credits_before)});
        #(200.0);
        limit_probe(6, 8, "after a DATA_CREDITS write alone");
        write_limit(0);
    endtask

    // DATA_CREDITS and ID_LIMIT in the flit of an ORDER write that waits for the table to drain: ID_LIMIT applies
    // as always, and the held reads then show it once ORDER has applied; DATA_CREDITS shows at the next link up
    bit [19:0] order_flits [2][3] = '{'{{4'd0, 16'h0010}, {4'd3, 16'd2}, {4'd2, 16'd16}},
                                      '{{4'd2, 16'd24}, {4'd3, 16'd3}, {4'd0, 16'h0000}}};
    int        order_limits [2] = '{2, 3};
    int        order_credits [2] = '{16, 24};

    task automatic limit_beside_order();
        foreach (order_limits[i]) begin
            int probe;
            int writes;
            write_limit(0);
            writes = limit_value.size();
            partner_hold = 1;
            for (int k = 0; k < 6; k++) begin
                void'(queue_request(2'b01, 2'd0, unique_address()));
            end
            wait_held(6, 5000.0);
            send_config_flit(order_flits[i]);
            wait_limit_settled(writes, $sformatf("ORDER flit %0d", i));
            probe = queue_request(2'b01, 2'd2, unique_address());
            #(300.0);
            if (requests[probe].state != REQUEST_QUEUED) begin
                bench_error($sformatf("ORDER flit %0d: a request was accepted while the ORDER write waited", i));
            end
            partner_hold = 0;
            partner_release = 1;
            drain(5000.0);
            limit_probe(order_limits[i], order_limits[i] + 2, $sformatf("ORDER flit %0d", i));
            pulse_reset(TX, reset_length_ns(TX));
            wait_link_up(20000.0);
            #(200.0);
            if (partner.credits_available + partner.credits_in_use() != order_credits[i]) begin
                bench_error($sformatf("ORDER flit %0d: the partner holds %0d credits after link up, DATA_CREDITS %0d expected",
                                      i, partner.credits_available + partner.credits_in_use(), order_credits[i]));
            end
        end
        config_queue.push_back({4'd2, 16'd0});
        write_limit(0);
    endtask

    // ID_LIMIT 8 under a stream of reads that live about 300 ns. Allocation is not visible, so an ID's life T
    // starts two cycles after its previous owner's completion header, where the limit has a read waiting for it.
    task automatic limit_stream();
        localparam int LIMIT = 8;
        localparam int REUSE_ALLOWANCE = 4;
        localparam int LIVES = 40;
        real idle_sum = 0.0;
        real saved_delay = partner_delay_ns;
        real saved_spread = partner_delay_spread_ns;
        int  saved_split = partner_split_percent;
        real limit_ns;
        int  flying_before;
        int  from;
        int  peak = 0;
        bit  over = 0;

        // single reads on an idle link, from acceptance to the READ at the partner
        for (int i = 0; i < 4; i++) begin
            int index;
            #(40.0);
            index = queue_request(2'b01, 2'd0, unique_address());
            drain(2000.0);
            idle_sum += requests[index].sent_ns - requests[index].accept_ns;
        end

        partner_delay_ns = 260.0;
        partner_delay_spread_ns = 0.0;
        partner_split_percent = 0;
        traffic_read_percent = 100;
        traffic_collide_percent = 0;
        traffic_channel_percent = '{100, 0, 0, 0};
        traffic_on = 1;
        #(400.0);
        flying_before = ids_in_flight();
        write_limit(LIMIT);

        // the IDs of 8 and above finish
        limit_ns = $realtime + 3000.0;
        forever begin
            bit high = 0;
            for (int i = LIMIT; i < ID_COUNT; i++) begin
                high |= id_owner[i] >= 0;
            end
            if (!high) begin
                break;
            end
            if ($realtime > limit_ns) begin
                bench_error("ID_LIMIT 8: IDs of 8 and above still in flight 3 us after the write");
                break;
            end
            @(posedge core_clk);
        end

        from = request_count;
        limit_ns = $realtime + 20000.0;
        while (request_count < from + LIVES + LIMIT && $realtime < limit_ns) begin
            int flying = ids_in_flight();
            peak = (flying > peak) ? flying : peak;
            if (flying > LIMIT && !over) begin
                bench_error($sformatf("ID_LIMIT 8: %0d IDs in flight", flying));
                over = 1;
            end
            @(posedge core_clk);
        end
        traffic_on = 0;
        drain(5000.0);
        partner_delay_ns = saved_delay;
        partner_delay_spread_ns = saved_spread;
        partner_split_percent = saved_split;
        traffic_read_percent = 50;
        traffic_channel_percent = '{25, 25, 25, 25};

        // lives of the measured reads, each against the previous owner of its ID
        begin
            real previous_header [ID_COUNT];
            real life_sum = 0.0;
            real reuse_sum = 0.0;
            int  lives = 0;
            real first_sent = -1.0;
            real last_sent = 0.0;
            int  sent_count = 0;
            real interval;
            real life;
            real expected;
            for (int i = 0; i < ID_COUNT; i++) begin
                previous_header[i] = -1.0;
            end
            // LIVES intervals, a whole number of rounds of the L IDs
            for (int i = (from > 400) ? from - 400 : 0; i <= from + LIVES; i++) begin
                int id = requests[i].id;
                if (id < 0) begin
                    continue;
                end
                if (i >= from) begin
                    if (first_sent < 0.0) begin
                        first_sent = requests[i].sent_ns;
                    end
                    last_sent = requests[i].sent_ns;
                    sent_count++;
                    if (previous_header[id] >= 0.0) begin
                        life_sum += requests[i].header_ns - previous_header[id] - 2.0 * core_period_ns;
                        reuse_sum += requests[i].sent_ns - previous_header[id];
                        lives++;
                    end
                end
                previous_header[id] = requests[i].header_ns;
            end
            if (lives < LIVES / 2 || sent_count <= LIVES) begin
                bench_error($sformatf("ID_LIMIT 8: only %0d lives measured over %0d reads", lives, sent_count));
                return;
            end
            interval = (last_sent - first_sent) / real'(sent_count - 1) / core_period_ns;
            life = life_sum / real'(lives);
            expected = life / (real'(LIMIT) * core_period_ns);
            expected = (expected > 4.0) ? expected : 4.0;
            $display("ID_LIMIT 8: %0d IDs in flight before the write, at most %0d after, T %0.1f ns over %0d lives, a read every %0.2f cycles against %0.2f, %0.1f ns from a completion header to the READ that reuses its ID (%0.1f ns from acceptance on an idle link)",
                     flying_before, peak, life, lives, interval, expected, reuse_sum / real'(lives), idle_sum / 4.0);
            if (peak != LIMIT) begin
                bench_error($sformatf("ID_LIMIT 8: at most %0d IDs in flight, so the limit did not bind", peak));
            end
            if (interval > 1.02 * expected + 1.0 || interval < 0.98 * expected - 1.0) begin
                bench_error($sformatf("ID_LIMIT 8: a read every %0.2f cycles, max(4, T / (L x 1.25 ns)) gives %0.2f",
                                      interval, expected));
            end

            // The two cycles to reuse hide inside T as measured here, so the reuse is also timed against the
            // idle link. The allowance over the two cycles is for a CREDIT slot that the freed read's data beat
            // puts ahead of the READ in the transmit stream.
            if (reuse_sum / real'(lives) > idle_sum / 4.0 + real'(2 + REUSE_ALLOWANCE) * core_period_ns) begin
                bench_error($sformatf("ID_LIMIT 8: %0.1f ns from a completion header to the READ that reuses its ID, %0.1f ns on an idle link",
                                      reuse_sum / real'(lives), idle_sum / 4.0));
            end
        end
        write_limit(0);
    endtask

    int retry_plan[3] = '{1, 0, 5};
    int credit_plan[2] = '{0, 100};
    int stray_credit_plan[4] = '{8, 20, 2, 0};
    real stray_reset_delay_ns[4] = '{0.0, 0.5, 1.0, 1.5};

    task automatic run_config();
        int probe;
        int held;

        partner_delay_ns = 80.0;
        partner_delay_spread_ns = 200.0;
        start_bench(-300.0, 4.0);

        // ORDER with entries outstanding: the intake holds until the table is empty
        partner_hold = 1;
        for (int i = 0; i < 24; i++) begin
            void'(queue_request(2'(1 + random_below(2)), 2'(random_below(4)), unique_address()));
        end
        wait_held(24, 5000.0);
        config_queue.push_back({4'd0, 16'h2410});
        #(300.0);
        probe = queue_request(2'b01, 2'd1, unique_address());
        #(600.0);
        if (requests[probe].state != REQUEST_QUEUED) begin
            bench_error("a request was accepted while a write of ORDER waited for the table to drain");
        end
        partner_hold = 0;
        partner_release = 1;
        wait (outstanding.size() == 0 || requests[probe].state != REQUEST_QUEUED);
        if (requests[probe].state != REQUEST_QUEUED) begin
            bench_error("a request was accepted before the table had drained for ORDER");
        end
        drain(5000.0);

        // traffic under the new ORDER, checked by the model
        $display("%0.1f ns: traffic under the new ORDER", $realtime);
        partner_delay_ns = 30.0;
        partner_delay_spread_ns = 60.0;
        traffic_collide_percent = 10;
        for (int i = 0; i < 120; i++) begin
            void'(queue_traffic_request());
            while (fab_queue.size() > 2) begin
                @(posedge core_clk);
            end
        end
        drain(20000.0);

        // RETRY_LIMIT 1, then 0, then 5, each written with entries outstanding
        // channel 0 from here on, since ORDER holds no request on it
        $display("%0.1f ns: RETRY_LIMIT 1", $realtime);
        foreach (retry_plan[i]) begin
            partner_hold = 1;
            for (int k = 0; k < 8; k++) begin
                void'(queue_request(2'(1 + random_below(2)), 2'd0, unique_address()));
            end
            wait_held(8, 5000.0);
            config_queue.push_back({4'd1, 16'(retry_plan[i])});
            #(300.0);
            partner_retry_percent = (retry_plan[i] == 5) ? 50 : 100;
            partner_hold = 0;
            partner_release = 1;
            drain(20000.0);
            partner_retry_percent = 0;
        end

        // DATA_CREDITS applies at the next link up
        $display("%0.1f ns: DATA_CREDITS applies at the next link up", $realtime);
        partner_hold = 1;
        for (int k = 0; k < 8; k++) begin
            void'(queue_request(2'b01, 2'd0, unique_address()));
        end
        wait_held(8, 5000.0);
        config_queue.push_back({4'd2, 16'd4});
        config_queue.push_back({4'd9, 16'hFFFF});
        #(300.0);
        partner_hold = 0;
        partner_release = 1;
        drain(5000.0);
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        for (int k = 0; k < 24; k++) begin
            void'(queue_request(2'b01, 2'd0, unique_address()));
        end
        drain(40000.0);
        foreach (credit_plan[i]) begin
            config_queue.push_back({4'd2, 16'(credit_plan[i])});
            #(300.0);
            pulse_reset(2 + i, reset_length_ns(2 + i));
            wait_link_up(20000.0);
            for (int k = 0; k < 16; k++) begin
                void'(queue_request(2'b01, 2'd0, unique_address()));
            end
            drain(20000.0);
        end

        // DATA_CREDITS written in the slot before a stray DATA, and the link reset while that DATA's credit may
        // still be gathered: the next grant is the new value, with the stray credit inside it
        $display("%0.1f ns: DATA_CREDITS written beside a stray DATA", $realtime);
        foreach (stray_credit_plan[i]) begin
            stray_then_link_reset(stray_reset_delay_ns[i], stray_credit_plan[i]);
            for (int k = 0; k < 8; k++) begin
                void'(queue_request(2'b01, 2'd0, unique_address()));
            end
            drain(20000.0);
        end

        // ID_LIMIT and DATA_CREDITS in one flit, in each order and beside a held ORDER write, then a stream of
        // reads under ID_LIMIT 8
        $display("%0.1f ns: ID_LIMIT and DATA_CREDITS in one flit", $realtime);
        limit_both_flits();
        $display("%0.1f ns: ID_LIMIT and DATA_CREDITS beside a held ORDER write", $realtime);
        limit_beside_order();
        $display("%0.1f ns: a stream of reads under ID_LIMIT 8", $realtime);
        limit_stream();

        // a core reset brings every register back: ORDER 0 lets channel 1 pass channel 0, and ID_LIMIT 0 lets
        // all six reads reach the partner
        $display("%0.1f ns: a core reset brings every register back", $realtime);
        config_queue.push_back({4'd0, 16'h0010});
        config_queue.push_back({4'd1, 16'd7});
        config_queue.push_back({4'd2, 16'd12});
        config_queue.push_back({4'd3, 16'd3});
        #(400.0);
        pulse_reset(CORE, reset_length_ns(CORE));
        wait_link_up(20000.0);
        partner_hold = 1;
        void'(queue_request(2'b01, 2'd0, unique_address()));
        void'(queue_request(2'b01, 2'd1, unique_address()));
        for (int k = 0; k < 4; k++) begin
            void'(queue_request(2'b01, 2'd0, unique_address()));
        end
        wait_held(6, 3000.0, 1);
        if (partner_held_count == 1) begin
            bench_error("channel 1 held behind channel 0 after a core reset, ORDER did not return to 0");
        end else if (partner_held_count != 6) begin
            bench_error($sformatf("ID_LIMIT: %0d of 6 reads reached the partner after a core reset, ID_LIMIT did not return to 0",
                                  partner_held_count));
        end
        partner_hold = 0;
        partner_release = 1;
        drain(5000.0);
        partner_retry_percent = 100;
        for (int k = 0; k < 4; k++) begin
            void'(queue_request(2'(1 + random_below(2)), 2'(random_below(4)), unique_address()));
        end
        drain(20000.0);
        partner_retry_percent = 0;

        // ORDER from the fourth slot of a flit, with no other CONFIG slot beside it: channel 1 waits for channel 0
        $display("%0.1f ns: ORDER written from slot 3", $realtime);
        config_position = 3;
        config_queue.push_back({4'd0, 16'h0010});
        #(400.0);
        config_position = -1;
        partner_hold = 1;
        void'(queue_request(2'b01, 2'd0, unique_address()));
        void'(queue_request(2'b01, 2'd1, unique_address()));
        wait_held(2, 3000.0, 1);
        if (partner_held_count != 1) begin
            bench_error("channel 1 passed channel 0 after ORDER 16'h0010 arrived in slot 3");
        end
        partner_hold = 0;
        partner_release = 1;
        drain(5000.0);
        finish_checks();
    endtask

    // registers written in the partner's first slot after each reset: ID_LIMIT after the core reset and after
    // every third link reset, RETRY_LIMIT at its reset value after the others
    int reset_limits[10] = '{6, 0, 0, 4, 0, 0, 6, 0, 0, 5};

    task automatic run_reset_alone();
        int order[10] = '{CORE, 0, 1, 2, 3, 4, 5, 6, 7, TX};
        partner_error_percent = 3;
        partner_retry_percent = 3;
        partner_delay_ns = 80.0;
        partner_delay_spread_ns = 200.0;
        traffic_collide_percent = 10;
        cpl_ready_percent = 60;
        start_bench(300.0, 6.0);
        write_limit(6);
        traffic_on = 1;
        foreach (order[i]) begin
            real phase = real'(random_below(2000)) / 1000.0;
            #(400.0 + real'(random_below(400)) + phase);
            $display("reset of %s at %0.3f ns, %0d outstanding, ID_LIMIT %0d", domain_name(order[i]), $realtime,
                     outstanding.size(), id_limit_register);
            pulse_reset(order[i], reset_length_ns(order[i]));
            while (partner_up) begin
                @(posedge core_clk);
            end
            config_queue.push_back((reset_limits[i] > 0) ? {4'd3, 16'(reset_limits[i])} : {4'd1, 16'd3});
            wait_link_up(20000.0);
        end
        #(500.0);
        traffic_on = 0;
        finish_checks();
        if (link_reset_completions == 0) begin
            bench_error("no request ended with status 3 across the resets");
        end

        // the traffic must have kept every ID below the limit in use for a good part of the run
        $display("ID_LIMIT: IDs below the limit all in use for %0d cycles", limit_full_cycles);
        if (limit_full_cycles < 1000) begin
            bench_error($sformatf("ID_LIMIT: IDs below the limit all in use for only %0d cycles", limit_full_cycles));
        end
    endtask

    task automatic run_reset_sweep();
        int steps = 12;
        partner_delay_ns = 60.0;
        partner_delay_spread_ns = 150.0;
        traffic_collide_percent = 10;
        cpl_ready_percent = 70;
        start_bench(-300.0, 6.0);
        traffic_on = 1;
        for (int i = 0; i < 2 * steps; i++) begin
            int  domain;
            real phase = real'(i % steps) * (3.0 * core_period_ns / real'(steps));
            case (i % 4)
                0: domain = (i / 4) % 8;
                1: domain = TX;
                2: domain = CORE;
                default: domain = 10;
            endcase
            #(300.0);
            @(posedge core_clk);
            #(phase);
            $display("reset of %s, %0.3f ns after a core edge", domain_name(domain), phase);
            pulse_reset(domain, reset_length_ns(domain));
            wait_link_up(20000.0);
        end
        #(300.0);
        traffic_on = 0;
        transmit_cut_sweep();
        finish_checks();
    endtask

    // Resets of a lane, the core or tx placed at many moments of a burst of back-to-back writes or full-rate
    // reads. Every READ or WRITE that reaches the partner, before or after the link falls, must be whole
    task automatic transmit_cut_sweep();
        int steps = 36;
        int late_before = partner_late_requests;
        drain(20000.0);
        partner_delay_ns = 20.0;
        partner_delay_spread_ns = 40.0;
        partner_retry_percent = 25;
        cpl_ready_percent = 100;
        for (int i = 0; i < steps; i++) begin
            int       domain;
            int       first;
            bit [1:0] opcode = ((i / 3) % 2 == 0) ? 2'b10 : 2'b01;
            real      offset = 0.07 + 45.0 * real'((i * 11) % steps) / real'(steps);
            case (i % 3)
                0: domain = (i / 3) % 8;
                1: domain = CORE;
                default: domain = TX;
            endcase
            first = request_count;
            for (int r = 0; r < 10; r++) begin
                void'(queue_request(opcode, 2'(random_below(4)), unique_address()));
            end
            while (requests[first].state == REQUEST_QUEUED) begin
                @(posedge core_clk);
            end
            #(offset);
            $display("reset of %s %0.2f ns after the first of ten %s was accepted", domain_name(domain), offset,
                     (opcode == 2'b10) ? "writes" : "reads");
            pulse_reset(domain, reset_length_ns(domain));
            wait_link_up(20000.0);
            drain(20000.0);
        end
        partner_retry_percent = 0;
        $display("transmit cut: %0d requests reached the partner after the link fell", partner_late_requests - late_before);
        if (partner_late_requests == late_before) begin
            bench_error("no request reached the partner after the link fell");
        end
    endtask

    task automatic run_transmit_cut();
        start_bench(300.0, 6.0);
        transmit_cut_sweep();
        finish_checks();
    endtask

    task automatic run_lane3_reset();
        int first;
        partner_delay_ns = 100.0;
        partner_inject_stale = 1;
        start_bench(300.0, 6.0);

        for (int round = 0; round < 2; round++) begin
            partner_held_count = 0;
            partner_hold = 1;
            first = request_count;
            for (int i = 0; i < 40; i++) begin
                void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
            end
            wait_held(40, 5000.0);
            if (partner_held_count != 40) begin
                bench_error($sformatf("only %0d of 40 reads reached the partner", partner_held_count));
            end
            pulse_reset(3, reset_length_ns(3));
            partner_hold = 0;
            drain(20000.0);
            for (int i = first; i < first + 40; i++) begin
                if (requests[i].completion_status != 3) begin
                    bench_error($sformatf("read %0d outstanding at the lane reset ended with status %0d", i,
                                          requests[i].completion_status));
                end
            end
            wait_link_up(20000.0);
            if (partner_stale_slots_sent < 40 * 18 * (round + 1)) begin
                bench_error($sformatf("only %0d old-link slots were injected", partner_stale_slots_sent));
            end

            // new reads take the same IDs and must see only their own answers
            first = request_count;
            for (int i = 0; i < 40; i++) begin
                void'(queue_request(2'(1 + random_below(2)), 2'(random_below(4)), unique_address()));
            end
            drain(20000.0);
            for (int i = first; i < first + 40; i++) begin
                if (requests[i].completion_status != 0) begin
                    bench_error($sformatf("request %0d after the lane reset ended with status %0d", i,
                                          requests[i].completion_status));
                end
            end
        end
        finish_checks();
    endtask

    // every link up must follow an LRST_ACK that answers an LRST_REQ sent after the last slot of the link before
    bit lrst_link_was_up = 0;

    always @(posedge core_clk) begin
        if (first_reset_done && fab_link_up === 1'b1 && !lrst_link_was_up && !partner.fresh_answer_sent()) begin
            bench_error($sformatf("link up with no LRST_ACK sent for an LRST_REQ after the last slot at %0.1f ns",
                                  partner.traffic_ns));
        end
        lrst_link_was_up = fab_link_up === 1'b1;
    end

    // link resets while the remote still answers an earlier LRST_REQ

    task automatic wait_lrst_run(real after_ns, string what);
        real limit = $realtime + 5000.0;
        while (partner.lrst_run_start_ns <= after_ns) begin
            if ($realtime > limit) begin
                bench_error($sformatf("%s: no LRST_REQ within 5 us", what));
                finish_run();
            end
            #(0.5);
        end
    endtask

    task automatic wait_lrst_end(real after_ns, string what);
        real limit = $realtime + 5000.0;
        while (partner.lrst_run_end_ns <= after_ns) begin
            if ($realtime > limit) begin
                bench_error($sformatf("%s: LRST_REQ still sent after 5 us", what));
                finish_run();
            end
            #(0.5);
        end
    endtask

    // after a link down that follows a taken LRST_ACK, the block must request again with the other round
    task automatic expect_round_flipped(real since_ns, bit round_before, string what);
        if (partner.lrst_run_start_ns <= since_ns) begin
            bench_error($sformatf("%s: link up again with no LRST_REQ sent after %0.1f ns", what, since_ns));
        end else if (partner.lrst_run_round == round_before) begin
            bench_error($sformatf("%s: LRST_REQ after %0.1f ns kept round %0d", what, since_ns, round_before));
        end
    endtask

    task automatic lrst_reads(int count);
        for (int i = 0; i < count; i++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
    endtask

    task automatic run_link_reset();
        real since;
        bit  round;
        partner_react_ns = 100.0 + real'(random_below(150));
        partner_delay_ns = 60.0;
        partner_inject_stale = 0;
        $display("link resets with the remote reacting after %0.0f ns", partner_react_ns);

        // a core reset at each word of an LRST_REQ block; every block must keep one round
        for (int step = 0; step < 4; step++) begin
            since = $realtime;
            pulse_reset(step % 8, reset_length_ns(0));
            wait_lrst_run(since, "lane reset");
            @(posedge tx_clk iff (pipe_tx_start_block === 1'b1 && pipe_tx_data_valid === 1'b1));
            #(2.0 * real'(step) + 0.3);
            $display("core reset at word %0d of an LRST_REQ block of round %0d", step, partner.lrst_run_round);
            pulse_reset(CORE, reset_length_ns(CORE));
            wait_link_up(20000.0);
            #(200.0);
        end

        // C: a core reset just after the link came up on the answer to a request phase that a lane reset cut
        since = $realtime;
        pulse_reset(CORE, reset_length_ns(CORE));
        wait_lrst_run(since, "core reset");
        #(4.0);
        pulse_reset(2, reset_length_ns(2));
        wait_link_up(20000.0);
        lrst_reads(1);
        round = partner.lrst_run_round;
        #(4.0);
        since = $realtime;
        $display("core reset at %0.1f ns, after a link up on round %0d", since, round);
        pulse_reset(CORE, reset_length_ns(CORE));
        wait_link_up(20000.0);
        expect_round_flipped(since, round, "core reset after link up");
        #(300.0);

        // D: as C, with core and tx reset together both times, the second just after the first slots of the new
        // link reach the remote, while its answers to the cut phase's second run still arrive
        since = $realtime;
        pulse_reset(11, 0.0);
        wait_lrst_run(since, "core and tx reset");
        #(4.0);
        pulse_reset(4, reset_length_ns(4));
        wait_link_up(20000.0);
        since = $realtime;
        lrst_reads(1);
        round = partner.lrst_run_round;
        while (partner.traffic_ns < since && $realtime < since + 200.0) begin
            #(0.5);
        end
        if (partner.traffic_ns < since) begin
            bench_error("core and tx reset: no slot reached the remote within 200 ns of link up");
        end
        #(1.0);
        since = $realtime;
        $display("core and tx reset at %0.1f ns, after a link up on round %0d", since, round);
        pulse_reset(11, 0.0);
        wait_link_up(20000.0);
        expect_round_flipped(since, round, "core and tx reset after link up");
        #(300.0);

        // A: a tx reset after the first data block that follows LRST_REQ
        since = $realtime;
        pulse_reset(5, reset_length_ns(5));
        wait_lrst_run(since, "lane reset");
        wait_lrst_end(partner.lrst_run_start_ns, "lane reset");
        round = partner.lrst_run_round;
        #(15.0);
        since = $realtime;
        $display("tx reset at %0.1f ns, after LRST_REQ of round %0d stopped", since, round);
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        expect_round_flipped(since, round, "tx reset after LRST_REQ stopped");
        #(300.0);

        // B: the answer to a cut request phase brings the link up, and the answer to the second phase, behind a
        // SKP ordered set, fails the alignment check
        partner_skp_before_ack = 1;
        since = $realtime;
        pulse_reset(1, reset_length_ns(1));
        wait_lrst_run(since, "lane reset");
        #(4.0);
        pulse_reset(6, reset_length_ns(6));
        wait_link_up(20000.0);
        round = partner.lrst_run_round;
        lrst_reads(7);
        since = $realtime + 2000.0;
        while (fab_link_up === 1'b1 && $realtime < since) begin
            @(posedge core_clk);
        end
        if (fab_link_up !== 1'b1) begin
            since = $realtime;
            $display("link down at %0.1f ns, after a link up on round %0d", since, round);
            wait_link_up(20000.0);
            expect_round_flipped(since, round, "alignment fault after link up");
        end else begin
            $display("note: the answer to the second request phase did not take the link down");
        end
        partner_skp_before_ack = 0;

        lrst_reads(16);
        drain(20000.0);
        finish_checks();
    endtask

    task automatic run_core_reset_edge();
        int steps = 16;
        partner_delay_ns = 40.0;
        partner_delay_spread_ns = 40.0;
        traffic_read_percent = 100;
        start_bench(300.0, 6.0);
        traffic_on = 1;
        for (int i = 0; i < steps; i++) begin
            real early = 0.05 + real'(i) * (core_period_ns - 0.1) / real'(steps - 1);
            #(300.0);
            @(posedge core_clk iff fab_cpl_valid === 1'b1);
            repeat (i % 3) @(posedge core_clk);
            #(core_period_ns - early);
            $display("core reset %0.3f ns before a core edge", early);
            pulse_reset(CORE, reset_length_ns(CORE));
            wait_link_up(20000.0);
        end
        #(300.0);
        traffic_on = 0;
        finish_checks();
    endtask

    task automatic run_response_burst();
        int first;
        int count;
        partner_delay_ns = 50.0;
        partner_split_percent = 0;
        start_bench(-300.0, 6.0);

        // 128 writes answered by 16 flits of eight RESPONSE slots, the fabric not taking completions
        partner_hold = 1;
        first = request_count;
        for (int i = 0; i < 128; i++) begin
            void'(queue_request(2'b10, 2'(random_below(4)), unique_address()));
        end
        wait_held(128, 10000.0, 1);
        count = partner_held_count;
        $display("%0d writes outstanding at the partner", count);
        cpl_ready_forced_low = 1;
        partner_hold = 0;
        partner_release = 1;
        #(4000.0);
        if (fab_link_up !== 1'b1) begin
            bench_error("the link went down while completions waited at the port");
        end
        cpl_ready_forced_low = 0;
        drain(20000.0);

        // 64 reads answered at once while the fabric takes every other beat
        partner_hold = 1;
        for (int i = 0; i < 64; i++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        wait_held(64, 10000.0);
        cpl_ready_percent = 50;
        partner_hold = 0;
        partner_release = 1;
        drain(20000.0);
        cpl_ready_percent = 100;

        // eight write responses in one flit, then two staged reads whose RESPONSE slots share a flit
        for (int round = 0; round < 4; round++) begin
            partner_hold = 1;
            for (int i = 0; i < 8; i++) begin
                void'(queue_request(2'b10, 2'(random_below(4)), unique_address()));
            end
            wait_held(8, 5000.0);
            partner_hold = 0;
            partner_release = 1;
            drain(5000.0);

            partner_hold = 1;
            partner_data_first_percent = 100;
            partner_split_fixed_ns = 60.0;
            for (int i = 0; i < 2; i++) begin
                void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
            end
            wait_held(2, 5000.0);
            partner_hold = 0;
            partner_release = 1;
            drain(5000.0);
            partner_data_first_percent = 50;
            partner_split_fixed_ns = 0.0;
        end

        // every ID answered at every slot position: RESPONSE and DATA, error RESPONSE, RETRY over and at the limit
        for (int round = 0; round < 8; round++) begin
            sweep_round(SWEEP_JOIN, round, 0);
        end
        for (int round = 0; round < 8; round++) begin
            sweep_round(SWEEP_ERROR, round, 50);
        end
        for (int round = 0; round < 2; round++) begin
            sweep_round(SWEEP_RETRY_OVER, round, 25);
        end
        for (int round = 0; round < 2; round++) begin
            sweep_round(SWEEP_RETRY_AT, round, 25);
        end
        config_queue.push_back({4'd1, 16'd1});
        #(200.0);
        sweep_round(SWEEP_RETRY_OVER, 2, 25);
        sweep_round(SWEEP_RETRY_AT, 3, 25);
        for (int id = 0; id < ENTRIES_PLANNED; id++) begin
            if (partner.response_positions[id] != 8'hFF || partner.error_positions[id] != 8'hFF ||
                partner.data_positions[id] != 8'hFF || partner.retry_positions[id] != 8'hFF) begin
                bench_error($sformatf("ID %0d saw RESPONSE at %b, error at %b, DATA at %b, RETRY at %b", id,
                                      partner.response_positions[id], partner.error_positions[id],
                                      partner.data_positions[id], partner.retry_positions[id]));
            end
        end
        finish_checks();
    endtask

    // one round of a sweep: every ID in use, then all answered by the round's plan
    task automatic sweep_round(int sweep, int round, int write_percent, int count = ENTRIES_PLANNED);
        partner_hold = 1;
        for (int i = 0; i < count; i++) begin
            void'(queue_request(random_chance(write_percent) ? 2'b10 : 2'b01, 2'(random_below(4)), unique_address()));
        end
        wait_held(count, 10000.0);
        partner_sweep = sweep;
        partner_sweep_round = round;
        partner_hold = 0;
        partner_release = 1;
        drain(20000.0);
        partner_sweep = SWEEP_OFF;
    endtask

    localparam int LIMIT_STEPS = 6;
    localparam int ALLOCATE_FIRST_CYCLE = 5;
    localparam int RELEASE_FIRST_CYCLE = 3;

    // ID_LIMIT 4 written under 100 reads held at the partner: they finish normally, and new reads wait for an ID
    // below 4
    task automatic limit_lowered();
        int first = request_count;
        int later;
        partner_hold = 1;
        for (int k = 0; k < 100; k++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        wait_held(100, 5000.0);
        write_limit(4);
        later = request_count;
        for (int k = 0; k < 12; k++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        #(200.0);
        if (partner_held_count != 100) begin
            bench_error($sformatf("ID_LIMIT 4: %0d reads took an ID while IDs 0 to 99 were in use",
                                  partner_held_count - 100));
        end
        partner_hold = 0;
        partner_release = 1;
        drain(20000.0);
        for (int i = first; i < request_count; i++) begin
            if (requests[i].completion_status != 0) begin
                bench_error($sformatf("ID_LIMIT 4: read %0d ended with status %0d", i, requests[i].completion_status));
            end
            if (i >= later && requests[i].id >= 4) begin
                bench_error($sformatf("ID_LIMIT 4: read %0d took ID %0d", i, requests[i].id));
            end
        end
        write_limit(0);
    endtask

    // the time at which a column of the partner's stream reaches the latest lane's pins
    task automatic wait_column_at_pins(int column, output real pins_ns);
        real limit = $realtime + 2000.0;
        pins_ns = -1.0;
        while (column < 0 || column_first_time(column) < 0.0) begin
            if ($realtime > limit) begin
                bench_error("a CONFIG slot did not reach the pins within 2 us");
                return;
            end
            @(posedge core_clk);
            column = partner_config_column;
        end
        pins_ns = column_first_time(column);
        for (int n = 0; n < 8; n++) begin
            for (int m = 0; m < 8; m++) begin
                if (column_first_time(column) + partner_skew_ns[n] - partner_skew_ns[m] > pins_ns) begin
                    pins_ns = column_first_time(column) + partner_skew_ns[n] - partner_skew_ns[m];
                end
            end
        end
    endtask

    // ID_LIMIT 1 written while ID 0 is in use, and a read offered a chosen number of cycles after the write's
    // flit reaches the pins. The read takes ID 1 only if it was allocated before the write applied.
    task automatic limit_meets_allocation();
        int waited_from = -1;
        bit took = 0;
        for (int step = 0; step < LIMIT_STEPS; step++) begin
            int  taken[$];
            int  index;
            real pins_ns;
            real offered_ns;
            partner_hold = 1;
            void'(queue_request(2'b01, 2'd0, unique_address()));
            wait_held(1, 2000.0);
            partner_config_column = -1;
            config_queue.push_back({4'd3, 16'd1});
            wait_column_at_pins(-1, pins_ns);
            while ($realtime < pins_ns + real'(ALLOCATE_FIRST_CYCLE + step) * core_period_ns) begin
                @(posedge core_clk);
            end
            index = queue_request(2'b01, 2'd0, unique_address());
            offered_ns = $realtime;
            #(100.0);
            $display("ID_LIMIT 1 meets an allocation: read offered %0.1f cycles after the write reached the pins, %s",
                     (offered_ns - pins_ns) / core_period_ns,
                     requests[index].sent ? $sformatf("took ID %0d", requests[index].id) : "waits");
            if (requests[index].sent) begin
                took = 1;
                if (waited_from >= 0) begin
                    bench_error($sformatf("ID_LIMIT 1: a read took ID %0d at step %0d, after a read waited at step %0d",
                                          requests[index].id, step, waited_from));
                end
            end else if (waited_from < 0) begin
                waited_from = step;
            end
            write_limit(0);
            partner_hold = 0;
            partner_release = 1;
            drain(5000.0);
        end
        if (!took || waited_from < 0) begin
            bench_error("ID_LIMIT 1: the sweep of reads around the write did not see both outcomes");
        end
    endtask

    // ID_LIMIT lowered from 2 to 1 while a read waits for an ID and ID 1's completion waits at the port. The
    // fabric takes it a chosen number of cycles after the write's flit reaches the pins, and the waiting read
    // takes ID 1 only if that was before the write applied.
    task automatic limit_meets_release();
        int waited_from = -1;
        bit took = 0;
        write_limit(2);
        for (int step = 0; step < LIMIT_STEPS; step++) begin
            int  taken[$];
            int  index;
            real pins_ns;
            partner_hold = 1;
            void'(queue_request(2'b01, 2'd0, unique_address()));
            void'(queue_request(2'b01, 2'd0, unique_address()));
            wait_held(2, 2000.0);
            partner.take_held(taken);
            index = queue_request(2'b01, 2'd0, unique_address());
            cpl_ready_forced_low = 1;
            partner.plan_answer(taken[1], $realtime);
            while (fab_cpl_valid !== 1'b1) begin
                @(posedge core_clk);
            end
            partner_config_column = -1;
            config_queue.push_back({4'd3, 16'd1});
            wait_column_at_pins(-1, pins_ns);
            while ($realtime < pins_ns + real'(RELEASE_FIRST_CYCLE + step) * core_period_ns) begin
                @(posedge core_clk);
            end
            cpl_ready_forced_low = 0;
            #(100.0);
            $display("ID_LIMIT 1 meets a release: ID 1 free %0.1f cycles after the write reached the pins, the waiting read %s",
                     (requests[taken[1]].header_ns - pins_ns) / core_period_ns,
                     requests[index].sent ? $sformatf("took ID %0d", requests[index].id) : "waits");
            if (requests[index].sent) begin
                took = 1;
                if (waited_from >= 0) begin
                    bench_error($sformatf("ID_LIMIT 1: a read took ID %0d at step %0d, after a read waited at step %0d",
                                          requests[index].id, step, waited_from));
                end
            end else if (waited_from < 0) begin
                waited_from = step;
            end
            write_limit(2);
            partner_hold = 0;
            partner.plan_answer(taken[0], $realtime);
            partner_release = 1;
            drain(5000.0);
        end
        if (!took || waited_from < 0) begin
            bench_error("ID_LIMIT 1: the sweep of releases around the write did not see both outcomes");
        end
        write_limit(0);
    endtask

    // ID_LIMIT 1 written while an ORDER write is held and a RETRY asks for a replay of ID 3. The replay keeps its
    // ID, and the reads behind the ORDER write wait for an empty table and then take ID 0 one at a time.
    task automatic limit_order_replay();
        int taken[$];
        int first;
        int replayed;
        partner_hold = 1;
        for (int k = 0; k < 6; k++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        wait_held(6, 2000.0);
        partner.take_held(taken);
        config_queue.push_back({4'd0, 16'h0000});
        #(100.0);
        write_limit(1);
        first = request_count;
        for (int k = 0; k < 4; k++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        replayed = taken[3];
        partner.send_retry(replayed);
        wait_held(1, 2000.0);
        if (requests[replayed].sends != 2) begin
            bench_error($sformatf("ID_LIMIT 1: no replay of ID %0d while the limit held", requests[replayed].id));
        end

        // ID 0 finishes first, and the table is still not empty
        partner_hold = 0;
        partner.plan_answer(taken[0], $realtime);
        #(300.0);
        if (requests[first].state != REQUEST_QUEUED) begin
            bench_error("ID_LIMIT 1: a read was accepted while a write of ORDER waited for the table to drain");
        end
        foreach (taken[k]) begin
            if (k != 0 && k != 3) begin
                partner.plan_answer(taken[k], $realtime);
            end
        end
        partner_release = 1;
        drain(10000.0);
        for (int i = first; i < request_count; i++) begin
            if (requests[i].id != 0) begin
                bench_error($sformatf("ID_LIMIT 1: read %0d took ID %0d", i, requests[i].id));
            end
        end
        write_limit(0);
    endtask

    // Credits returned while the request at the head of the intake waits for the table. A read's data beat is
    // taken at the port, and its credit must reach the partner within CREDIT_RETURN_NS, while the head still waits
    // on a read held at the partner with its hash, on ORDER 16'h0010, on an ORDER write that waits for the table
    // to drain, on ID_LIMIT 2 or on a table with no free ID.
    localparam real CREDIT_RETURN_NS = 50.0;
    localparam int HEAD_WAITS_HASH = 0;
    localparam int HEAD_WAITS_ORDER = 1;
    localparam int HEAD_WAITS_ORDER_WRITE = 2;
    localparam int HEAD_WAITS_LIMIT = 3;
    localparam int HEAD_WAITS_FULL = 4;
    string head_wait_name [5] = '{"a held read with its hash", "ORDER", "an ORDER write", "ID_LIMIT 2",
                                  "a full table"};

    // returns once the request has left the fabric queue and the intake has taken it
    task automatic wait_accepted(int index, string what);
        real limit_ns = $realtime + 1000.0;
        while (requests[index].state == REQUEST_QUEUED && $realtime < limit_ns) begin
            @(posedge core_clk);
        end
        repeat (8) @(posedge core_clk);
        if (requests[index].state == REQUEST_QUEUED || requests[index].sent) begin
            bench_error($sformatf("%s: request %0d %s, it should wait at the head of the intake", what, index,
                                  requests[index].sent ? "reached the link" : "was not accepted"));
        end
    endtask

    // the read's data beat is taken; returns the time from then to the next CREDIT slot at the partner
    task automatic credit_after_beat(int index, output real delay_ns);
        int  returns = partner_credit_slots;
        real limit_ns = $realtime + 2000.0;
        real taken_ns;
        delay_ns = -1.0;
        while (requests[index].state != REQUEST_DONE && $realtime < limit_ns) begin
            @(posedge core_clk);
        end
        if (requests[index].state != REQUEST_DONE) begin
            return;
        end
        taken_ns = $realtime;
        limit_ns = $realtime + 2000.0;
        while (partner_credit_slots == returns && $realtime < limit_ns) begin
            @(posedge core_clk);
        end
        if (partner_credit_slots != returns) begin
            delay_ns = $realtime - taken_ns;
        end
    endtask

    task automatic credit_behind_head(int cause);
        string     what = $sformatf("credit behind %s", head_wait_name[cause]);
        int        taken[$];
        int        filled[$];
        int        answered;
        int        waiting;
        int        taker = -1;
        int        later[$];
        bit [45:0] line = unique_address();
        bit [45:0] folded = line;
        real       delay_ns;
        real       limit_ns;
        folded[29:15] ^= 15'h0C3A;
        folded[14:0] ^= 15'h0C3A;
        partner_hold = 1;

        if (cause == HEAD_WAITS_ORDER) begin
            config_queue.push_back({4'd0, 16'h0010});
            #(400.0);
        end else if (cause == HEAD_WAITS_LIMIT) begin
            write_limit(2);
        end else if (cause == HEAD_WAITS_FULL) begin
            for (int k = 0; k < ENTRIES_PLANNED - 2; k++) begin
                void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
            end
            wait_held(ENTRIES_PLANNED - 2, 10000.0);
            partner.take_held(filled);
        end

        // the read to be answered and the read that the head waits for reach the partner, the head waits
        case (cause)
            HEAD_WAITS_HASH: begin
                void'(queue_request(2'b01, 2'd0, line));
                answered = queue_request(2'b01, 2'd2, unique_address());
                waiting = queue_request(2'b01, 2'd0, folded);
                wait_held(2, 2000.0);
            end
            HEAD_WAITS_ORDER: begin
                void'(queue_request(2'b01, 2'd0, unique_address()));
                answered = queue_request(2'b01, 2'd2, unique_address());
                waiting = queue_request(2'b01, 2'd1, unique_address());
                wait_held(2, 2000.0);
            end
            HEAD_WAITS_ORDER_WRITE: begin
                void'(queue_request(2'b01, 2'd0, line));
                answered = queue_request(2'b01, 2'd2, unique_address());
                void'(queue_request(2'b01, 2'd3, unique_address()));
                waiting = queue_request(2'b01, 2'd0, folded);
                wait_held(3, 2000.0);
            end
            default: begin
                // the answered read's ID goes to the next read, and the one behind it waits for an ID
                answered = queue_request(2'b01, 2'd0, unique_address());
                void'(queue_request(2'b01, 2'd1, unique_address()));
                taker = queue_request(2'b01, 2'd2, unique_address());
                waiting = queue_request(2'b01, 2'd3, unique_address());
                wait_held(2, 2000.0);
            end
        endcase
        partner.take_held(taken);
        wait_accepted(waiting, what);

        // an ORDER write holds the intake until the table drains, and the first read then ends, so that the
        // head waits on the write alone
        if (cause == HEAD_WAITS_ORDER_WRITE) begin
            config_queue.push_back({4'd0, 16'h0000});
            #(100.0);
            partner.plan_answer(taken[0], $realtime);
            limit_ns = $realtime + 2000.0;
            while (requests[taken[0]].state != REQUEST_DONE && $realtime < limit_ns) begin
                @(posedge core_clk);
            end
            #(100.0);
        end

        // the data beat is held at the port until the head waits again, since a credit may leave in any cycle
        // in which the intake is busy
        cpl_stall_after_header = 1;
        partner.plan_answer(answered, $realtime);
        limit_ns = $realtime + 2000.0;
        while (requests[answered].state != REQUEST_HEADER_TAKEN && $realtime < limit_ns) begin
            @(posedge core_clk);
        end
        if (taker >= 0) begin
            full_table_wait_sent(taker, 1000.0);
            if (!requests[taker].sent || requests[taker].id != requests[answered].id) begin
                bench_error($sformatf("%s: the read behind the answered one did not take its ID %0d", what,
                                      requests[answered].id));
            end
        end
        #(20.0);
        cpl_stall_after_header = 0;
        cpl_ready_forced_low = 0;
        credit_after_beat(answered, delay_ns);
        if (delay_ns >= 0.0) begin
            $display("%s: CREDIT slot %0.1f ns after the data beat was taken", what, delay_ns);
        end
        if (delay_ns < 0.0 || delay_ns > CREDIT_RETURN_NS) begin
            bench_error($sformatf("%s: %s", what, (delay_ns < 0.0) ? "no CREDIT slot within 2 us of the data beat" :
                                  $sformatf("CREDIT slot %0.1f ns after the data beat", delay_ns)));
        end
        if (requests[waiting].sent) begin
            bench_error($sformatf("%s: request %0d at the head reached the link before the credit was due", what,
                                  waiting));
        end

        // the rest finish
        partner.take_held(later);
        partner_hold = 0;
        foreach (taken[k]) begin
            if (taken[k] != answered && requests[taken[k]].state == REQUEST_ACCEPTED) begin
                partner.plan_answer(taken[k], $realtime);
            end
        end
        foreach (filled[k]) begin
            partner.plan_answer(filled[k], $realtime);
        end
        foreach (later[k]) begin
            partner.plan_answer(later[k], $realtime);
        end
        drain(10000.0);
        if (cause == HEAD_WAITS_ORDER) begin
            config_queue.push_back({4'd0, 16'h0000});
            #(400.0);
        end else if (cause == HEAD_WAITS_LIMIT) begin
            write_limit(0);
        end
    endtask

    // DATA_CREDITS 1 with the head of the intake waiting on a held read's hash. The remote spends its one credit
    // on another read, whose credit must come back for the held read's DATA. Then the link is reset with a read
    // waiting at the head, and must come up again with the grant of 1.
    task automatic credits_one_behind_head();
        int        taken[$];
        int        answered;
        int        held;
        int        waiting;
        bit [45:0] line = unique_address();
        bit [45:0] folded = line;
        real       limit_ns;
        folded[29:15] ^= 15'h1B07;
        folded[14:0] ^= 15'h1B07;
        config_queue.push_back({4'd2, 16'd1});
        #(300.0);
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        #(300.0);

        partner_hold = 1;
        answered = queue_request(2'b01, 2'd2, unique_address());
        held = queue_request(2'b01, 2'd0, line);
        waiting = queue_request(2'b01, 2'd0, folded);
        wait_held(2, 2000.0);
        partner.take_held(taken);
        wait_accepted(waiting, "DATA_CREDITS 1");
        partner_hold = 0;
        partner.plan_answer(answered, $realtime);
        partner.plan_answer(held, $realtime);
        limit_ns = $realtime + 3000.0;
        while ((requests[answered].state != REQUEST_DONE || requests[held].state != REQUEST_DONE ||
                requests[waiting].state != REQUEST_DONE) && $realtime < limit_ns) begin
            @(posedge core_clk);
        end
        if (requests[held].state != REQUEST_DONE || requests[waiting].state != REQUEST_DONE) begin
            bench_error($sformatf("DATA_CREDITS 1: reads %0d and %0d not done 3 us after the answers, partner at %0d credits",
                                  held, waiting, partner.credits_available));

            // only a core reset clears the intake, and it sets DATA_CREDITS back to 64
            pulse_reset(CORE, reset_length_ns(CORE));
            wait_link_up(20000.0);
            config_queue.push_back({4'd2, 16'd1});
            #(300.0);
            pulse_reset(TX, reset_length_ns(TX));
            wait_link_up(20000.0);
            #(300.0);
        end

        // a link reset with a read waiting at the head, which the link-up CREDIT slot must not wait for
        partner_hold = 1;
        line = unique_address();
        folded = line;
        folded[29:15] ^= 15'h1B07;
        folded[14:0] ^= 15'h1B07;
        void'(queue_request(2'b01, 2'd0, line));
        wait_held(1, 2000.0);
        partner.take_held(taken);
        partner_hold = 0;
        waiting = queue_request(2'b01, 2'd0, folded);
        wait_accepted(waiting, "DATA_CREDITS 1 at link up");
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(5000.0);
        drain(5000.0);

        config_queue.push_back({4'd2, 16'd0});
        #(300.0);
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        #(300.0);
    endtask

    task automatic credit_return_cases();
        for (int cause = HEAD_WAITS_HASH; cause <= HEAD_WAITS_FULL; cause++) begin
            $display("%0.1f ns: credit behind %s", $realtime, head_wait_name[cause]);
            credit_behind_head(cause);
        end
        $display("%0.1f ns: DATA_CREDITS 1 behind a waiting head", $realtime);
        credits_one_behind_head();
    endtask

    task automatic run_credit_return();
        partner_delay_ns = 40.0;
        partner_split_percent = 0;
        start_bench(300.0, 6.0);
        credit_return_cases();
        finish_checks();
    endtask

    localparam int STRAY_STEPS = 24;
    localparam real REUSE_OFFER_NS = 0.0;
    localparam int BLIND_GAP_SLOTS = 24;
    localparam int STRAY_FIRST_CYCLE = 4;

    task automatic run_meeting();
        int  taken[$];
        real burst_before;
        real burst_after;
        int  credits_lost;
        partner_delay_ns = 40.0;
        partner_split_percent = 0;
        start_bench(300.0, 6.0);

        // two RESPONSE slots for one ID in one flit, then RETRY with a RESPONSE or a DATA's end in one flit
        for (int round = 0; round < 4; round++) begin
            sweep_round(SWEEP_MEET_PAIR, round, 40, 48);
        end
        for (int round = 0; round < 4; round++) begin
            sweep_round(SWEEP_MEET_RETRY, round, 30, 48);
        end

        // replays of writes read the replay SRAM while the intake writes it at full rate
        partner_delay_ns = 10.0;
        partner_retry_percent = 40;
        for (int k = 0; k < 160; k++) begin
            void'(queue_request(2'b10, 2'(random_below(4)), unique_address()));
        end
        drain(20000.0);
        partner_retry_percent = 0;
        partner_delay_ns = 40.0;

        // a completion offered before the link falls keeps its status, and the finished ones behind it get
        // status 3: an error write waiting at the port, a read waiting, a read whose first beat was taken
        for (int plan = 0; plan < 3; plan++) begin
            int offered;
            int others;
            partner_hold = 1;
            partner_error_percent = (plan == 0) ? 100 : 0;
            for (int k = 0; k < 6; k++) begin
                void'(queue_request((plan == 0) ? 2'b10 : 2'b01, 2'(random_below(4)), unique_address()));
            end
            wait_held(6, 5000.0);
            if (plan == 2) begin
                cpl_stall_after_header = 1;
            end else begin
                cpl_ready_forced_low = 1;
            end
            partner_hold = 0;
            partner_release = 1;
            while (partner.pending_parts() != 0) begin
                #(10.0);
            end
            #(200.0);
            offered = -1;
            if (plan == 2) begin
                offered = second_beat_request;
            end else if (fab_cpl_valid === 1'b1) begin
                offered = int'(fab_cpl_header[75:52]);
            end
            if (offered < 0 || offered >= request_count) begin
                bench_error($sformatf("plan %0d: no completion waits at the port before the link falls", plan));
                finish_run();
            end
            $display("%0.1f ns: lane %0d reset with request %0d at the port", $realtime, plan + 1, offered);
            pulse_reset(plan + 1, reset_length_ns(plan + 1));
            wait_link_down(1000.0);
            #(300.0);
            cpl_stall_after_header = 0;
            cpl_ready_forced_low = 0;
            drain(20000.0);
            wait_link_up(20000.0);
            if (requests[offered].completion_status != requests[offered].answer_status) begin
                bench_error($sformatf("request %0d at the port when the link fell ended with status %0d, answered %0d",
                                      offered, requests[offered].completion_status, requests[offered].answer_status));
            end
            others = 0;
            for (int i = request_count - 6; i < request_count; i++) begin
                if (i != offered && requests[i].completion_status == 3) begin
                    others++;
                end
            end
            if (others != 5) begin
                bench_error($sformatf("plan %0d: %0d of the 5 finished requests behind the port ended with status 3",
                                      plan, others));
            end
        end
        partner_error_percent = 0;

        // ignored DATA: for an open write, for IDs not in use, a second DATA for a read; their credits stay out
        // until the next link up
        partner_hold = 1;
        for (int k = 0; k < 6; k++) begin
            void'(queue_request((k < 4) ? 2'b01 : 2'b10, 2'(random_below(4)), unique_address()));
        end
        wait_held(6, 5000.0);
        partner_ignored_data_queue = '{0, 1, 1};
        #(300.0);
        partner_data_first_percent = 100;
        partner_split_fixed_ns = 300.0;
        partner_hold = 0;
        partner_release = 1;
        #(150.0);
        partner_ignored_data_queue.push_back(2);
        partner_ignored_data_queue.push_back(2);
        drain(5000.0);
        #(600.0);
        if (partner_ignored_data_queue.size() != 0 || partner_ignored_since_grant != 5) begin
            bench_error($sformatf("%0d ignored DATA messages sent, 5 planned", partner_ignored_since_grant));
        end
        if (partner.credits_in_use() != 0) begin
            bench_error($sformatf("%0d credits out after 5 ignored DATA messages, all must be back",
                                  partner.credits_in_use()));
        end
        partner_data_first_percent = 50;
        partner_split_fixed_ns = 0.0;

        // after the next link up all 64 staging slots must be free again
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        read_burst(burst_before);

        // stray DATA with all 64 credits at the partner: an ID not in use, DATA for an open write, and a second
        // DATA for a read whose first is staged
        #(300.0);
        if (partner.credits_available != 64) begin
            bench_error($sformatf("%0d credits at the partner on an idle link, 64 expected", partner.credits_available));
        end
        stray_comes_back(1, "ID not in use");
        partner_hold = 1;
        void'(queue_request(2'b10, 2'(random_below(4)), unique_address()));
        void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        wait_held(2, 5000.0);
        partner.take_held(taken);
        partner_hold = 0;
        stray_comes_back(0, "DATA for a write");
        partner_data_first_percent = 100;
        partner_split_fixed_ns = 600.0;
        partner.plan_answer(taken[1], $realtime);
        #(100.0);
        stray_comes_back(2, "second DATA for a read");
        partner.plan_answer(taken[0], $realtime);
        drain(5000.0);
        partner_data_first_percent = 50;
        partner_split_fixed_ns = 0.0;

        // a hundred stray DATA in a row: every credit comes back, so the read rate holds
        for (int k = 0; k < 100; k++) begin
            partner_ignored_data_queue.push_back(1);
        end
        begin
            real limit = $realtime + 5000.0;
            while (partner_ignored_data_queue.size() != 0 && $realtime < limit) begin
                #(20.0);
            end
        end
        if (partner_ignored_data_queue.size() != 0) begin
            bench_error($sformatf("%0d of 100 stray DATA not sent for want of credits", partner_ignored_data_queue.size()));
            partner_ignored_data_queue.delete();
        end
        #(300.0);
        if (partner.credits_available != 64) begin
            bench_error($sformatf("%0d credits at the partner after 100 stray DATA, 64 expected", partner.credits_available));
        end
        read_burst(burst_after);
        $display("64 reads answered at once: %0.1f ns before the stray DATA, %0.1f ns after", burst_before, burst_after);
        if (burst_after > 1.1 * burst_before + 20.0) begin
            bench_error($sformatf("64 reads took %0.1f ns after 100 stray DATA, %0.1f ns before", burst_after, burst_before));
        end

        // a stray DATA in the cycle in which a read's data beat is taken at the port, and with a RETRY that drops
        // staged data ahead of it, so that two or three credits are gathered in one cycle
        credits_lost = 0;
        for (int step = 0; step < STRAY_STEPS; step++) begin
            real pins_ns;
            int  retry_gap = (step % 4 == 0) ? -1 : 8 + 2 * (step % 4);
            partner_hold = 1;
            void'(queue_request(2'b01, 2'd0, unique_address()));
            void'(queue_request(2'b01, 2'd1, unique_address()));
            wait_held(2, 5000.0);
            partner.take_held(taken);
            partner_hold = 0;
            cpl_stall_after_header = 1;
            partner.plan_answer(taken[0], $realtime);
            if (retry_gap >= 0) begin
                partner.send_data(taken[1], random_line());
            end
            while (port_slots_held != 1) begin
                @(posedge core_clk);
            end
            #(60.0);
            partner_stray_column = -1;
            if (retry_gap >= 0) begin
                partner.send_retry_then_stray(taken[1], retry_gap);
            end else begin
                partner_ignored_data_queue.push_back(1);
            end
            wait_stray_at_pins(pins_ns);
            @(posedge core_clk);
            while ($realtime < pins_ns + real'(STRAY_FIRST_CYCLE + step / 4) * core_period_ns) begin
                @(posedge core_clk);
            end
            #(0.1);
            $display("%0.1f ns: data beat released %0.2f ns after a stray DATA reached the pins", $realtime,
                     $realtime - pins_ns);
            cpl_stall_after_header = 0;
            cpl_ready_forced_low = 0;
            if (retry_gap < 0) begin
                partner.plan_answer(taken[1], $realtime);
            end
            drain(5000.0);
            #(100.0);
            if (partner.credits_in_use() != credits_lost) begin
                bench_error($sformatf("step %0d: %0d credits lost with a stray DATA beside a freed slot", step,
                                      partner.credits_in_use() - credits_lost));
                credits_lost = partner.credits_in_use();
            end
        end

        // ID_LIMIT lowered under IDs in use, written as an ID is allocated or released, and beside a held
        // ORDER write and a replay
        $display("%0.1f ns: ID_LIMIT 4 under 100 reads", $realtime);
        limit_lowered();
        $display("%0.1f ns: ID_LIMIT 1 around an allocation", $realtime);
        limit_meets_allocation();
        $display("%0.1f ns: ID_LIMIT 1 around a release", $realtime);
        limit_meets_release();
        $display("%0.1f ns: ID_LIMIT 1 beside a held ORDER write and a replay", $realtime);
        limit_order_replay();
        credit_return_cases();
        finish_checks();
    endtask

    // compare_during_replay: read B waits behind read A, which holds ID 0 and is to be sent again after a RETRY,
    // by ORDER 16'h0002 and an equal hash, by an equal line, and by an equal hash alone under ORDER 0. B must not
    // reach the link before A's completion header, and fab_req_ready stays low while B waits at the head
    bit [15:0] replay_order [3] = '{16'h0002, 16'h0002, 16'h0000};

    task automatic compare_during_replay();
        foreach (replay_order[plan]) begin
            int        taken[$];
            int        first;
            int        second;
            bit [45:0] line = unique_address();
            bit [45:0] other = line;
            bit [1:0]  channel = 2'd0;
            real       limit_ns;
            int        ready_high = 0;
            if (plan != 1 || replay_order[plan] != order_value) begin
                config_queue.push_back({4'd0, replay_order[plan]});
                #(400.0);
            end
            if (plan == 1) begin
                channel = 2'd1;
            end else begin
                other[29:15] ^= 15'h2A5B;
                other[14:0] ^= 15'h2A5B;
            end
            partner_hold = 1;
            first = queue_request(2'b01, 2'd1, line);
            wait_held(1, 2000.0);
            partner.take_held(taken);
            if (requests[first].id != 0) begin
                bench_error($sformatf("compare_during_replay: read A took ID %0d on an empty table", requests[first].id));
            end
            second = queue_request(2'b01, channel, other);
            void'(queue_request(2'b01, 2'd2, unique_address()));
            limit_ns = $realtime + 1000.0;
            while (requests[second].state == REQUEST_QUEUED && $realtime < limit_ns) begin
                @(posedge core_clk);
            end
            repeat (8) @(posedge core_clk);

            // the RETRY arrives while B compares, and ID 0 waits to go out again
            partner.send_retry(first);
            limit_ns = $realtime + 2000.0;
            while (requests[first].sends < 2 && $realtime < limit_ns) begin
                @(posedge core_clk);
                ready_high += (fab_req_ready === 1'b1) ? 1 : 0;
            end
            repeat (40) begin
                @(posedge core_clk);
                ready_high += (fab_req_ready === 1'b1) ? 1 : 0;
            end
            if (requests[first].sends != 2 || requests[second].sent || ready_high != 0) begin
                bench_error($sformatf("compare_during_replay %0d: A sent %0d times, B sent %0d times, fab_req_ready high in %0d cycles while B waited",
                                      plan, requests[first].sends, requests[second].sends, ready_high));
            end
            partner.take_held(taken);
            partner_hold = 0;
            partner.plan_answer(first, $realtime);
            drain(5000.0);
            if (requests[second].sent_ns < requests[first].header_ns) begin
                bench_error($sformatf("compare_during_replay %0d: B reached the link %0.1f ns before A's completion header",
                                      plan, requests[first].header_ns - requests[second].sent_ns));
            end
        end
    endtask

    // sweep_data_beat: the link falls while the data beat of a read waits at the port and a new read holds that
    // read's ID. The beat leaves with its own data, the new read ends once with status 3 after it, and a read after
    // the next link up takes the ID again. The fabric takes the beat before or after the flush has started
    real beat_release_ns [2] = '{40.0, 600.0};

    task automatic sweep_data_beat();
        foreach (beat_release_ns[plan]) begin
            int  taken[$];
            int  first;
            int  second;
            int  third;
            real limit_ns;
            partner_hold = 1;
            first = queue_request(2'b01, 2'd0, unique_address());
            wait_held(1, 2000.0);
            partner.take_held(taken);
            cpl_stall_after_header = 1;
            partner.plan_answer(first, $realtime);
            limit_ns = $realtime + 2000.0;
            while (requests[first].state != REQUEST_HEADER_TAKEN && $realtime < limit_ns) begin
                @(posedge core_clk);
            end
            second = queue_request(2'b01, 2'd0, unique_address());
            wait_held(1, 2000.0);
            partner.take_held(taken);
            if (requests[first].state != REQUEST_HEADER_TAKEN || requests[second].id != requests[first].id) begin
                bench_error($sformatf("sweep_data_beat: read B took ID %0d while read A (ID %0d) waited in state %0d",
                                      requests[second].id, requests[first].id, requests[first].state));
            end
            pulse_reset(6, reset_length_ns(6));
            wait_link_down(1000.0);
            #(beat_release_ns[plan]);
            cpl_stall_after_header = 0;
            cpl_ready_forced_low = 0;
            partner_hold = 0;
            drain(5000.0);
            wait_link_up(20000.0);
            if (requests[first].completion_status != 0 || requests[second].completion_status != 3) begin
                bench_error($sformatf("sweep_data_beat: read A ended with status %0d, read B with %0d, expected 0 and 3",
                                      requests[first].completion_status, requests[second].completion_status));
            end
            third = queue_request(2'b01, 2'd0, unique_address());
            drain(5000.0);
            if (requests[third].id != requests[first].id) begin
                bench_error($sformatf("sweep_data_beat: the read after link up took ID %0d, %0d expected",
                                      requests[third].id, requests[first].id));
            end
        end
    endtask

    // limit_full_table: every ID in use and a read waiting when ID_LIMIT is lowered. No ID at or above the limit
    // may be taken when it frees, also in the cycle after one in which no ID was free, and the waiting read takes
    // the first ID below the limit that frees. In the sweep, ID 123's header is taken about 6 to 15 core cycles after
    // the write of ID_LIMIT 1 reaches the latest lane's pins, across the window in which d + 3 starts
    localparam int FULL_STEPS = 9;
    localparam int FULL_FIRST_CYCLE = 5;

    task automatic full_table_answer(int id);
        if (id_owner[id] < 0) begin
            bench_error($sformatf("limit_full_table: ID %0d is not in use", id));
            return;
        end
        partner.plan_answer(id_owner[id], $realtime);
    endtask

    task automatic full_table_wait_sent(int index, real timeout_ns);
        real limit_ns = $realtime + timeout_ns;
        while (!requests[index].sent && $realtime < limit_ns) begin
            @(posedge core_clk);
        end
    endtask

    task automatic drain_id(int id);
        real limit_ns = $realtime + 2000.0;
        while (id_owner[id] >= 0 && $realtime < limit_ns) begin
            @(posedge core_clk);
        end
    endtask

    task automatic limit_full_table();
        localparam int LAST = ENTRIES_PLANNED - 1;
        int  taken[$];
        int  waiting;
        real took_latest = -1.0;
        real waited_earliest = 1.0e18;

        // every ID in use at the partner, and one more read waiting
        partner_hold = 1;
        for (int k = 0; k < ENTRIES_PLANNED; k++) begin
            void'(queue_request(2'b01, 2'd0, unique_address()));
        end
        wait_held(ENTRIES_PLANNED, 10000.0);
        partner.take_held(taken);
        waiting = queue_request(2'b01, 2'd0, unique_address());
        #(100.0);

        // ID_LIMIT 1: ID 123 frees and stays free, then ID 0 frees and the waiting read takes it
        write_limit(1);
        full_table_answer(LAST);
        #(300.0);
        if (requests[waiting].sent) begin
            bench_error($sformatf("limit_full_table: the waiting read took ID %0d under ID_LIMIT 1", requests[waiting].id));
        end
        full_table_answer(0);
        full_table_wait_sent(waiting, 1000.0);
        if (!requests[waiting].sent || requests[waiting].id != 0) begin
            bench_error($sformatf("limit_full_table: the waiting read %s after ID 0 freed under ID_LIMIT 1",
                                  requests[waiting].sent ? $sformatf("took ID %0d", requests[waiting].id) : "waits"));
        end
        write_limit(0);
        partner.take_held(taken);

        // ID 123's header taken a chosen number of cycles after the write of ID_LIMIT 1 reaches the pins. The read
        // may take ID 123 only while the write can still be on its way. Each step starts with ID 123 free and no
        // limit, and two reads offered back to back, so that the second one waits in the intake
        for (int step = 0; step < FULL_STEPS; step++) begin
            real pins_ns;
            real free_ns;
            int  holder = queue_request(2'b01, 2'd0, unique_address());
            waiting = queue_request(2'b01, 2'd0, unique_address());
            full_table_wait_sent(holder, 1000.0);
            partner.take_held(taken);
            #(100.0);
            cpl_ready_forced_low = 1;
            full_table_answer(LAST);
            while (fab_cpl_valid !== 1'b1) begin
                @(posedge core_clk);
            end
            partner_config_column = -1;
            config_queue.push_back({4'd3, 16'd1});
            wait_column_at_pins(-1, pins_ns);
            while ($realtime < pins_ns + real'(FULL_FIRST_CYCLE + step) * core_period_ns) begin
                @(posedge core_clk);
            end
            cpl_ready_forced_low = 0;
            #(150.0);
            free_ns = requests[holder].header_ns;
            $display("limit_full_table: ID %0d's header taken %0.1f cycles after ID_LIMIT 1 reached the pins, the waiting read %s",
                     LAST, (free_ns - pins_ns) / core_period_ns,
                     requests[waiting].sent ? $sformatf("took ID %0d", requests[waiting].id) : "waits");
            if (requests[waiting].sent) begin
                took_latest = ((free_ns - pins_ns) > took_latest) ? free_ns - pins_ns : took_latest;
            end else begin
                waited_earliest = ((free_ns - pins_ns) < waited_earliest) ? free_ns - pins_ns : waited_earliest;
            end

            // ID 123 free again, with no limit
            write_limit(0);
            full_table_wait_sent(waiting, 1000.0);
            partner.take_held(taken);
            full_table_answer(LAST);
            drain_id(LAST);
        end
        // cycle d moves by up to one cycle against the pins with the phase of the lane clocks, so a read may take
        // ID 123 at a later release than one at which another read waited, but not a cycle later
        if (took_latest < 0.0 || waited_earliest > 1.0e17) begin
            bench_error("limit_full_table: the sweep of ID 123's release around the write did not see both outcomes");
        end else if (took_latest >= waited_earliest + core_period_ns) begin
            bench_error($sformatf("limit_full_table: a read took ID 123 released %0.1f cycles after the write reached the pins, and one waited at %0.1f",
                                  took_latest / core_period_ns, waited_earliest / core_period_ns));
        end

        // ID_LIMIT 64: the IDs from 64 up finish and none is taken, then ID 10 frees and the read takes it
        waiting = queue_request(2'b01, 2'd0, unique_address());
        full_table_wait_sent(waiting, 1000.0);
        partner.take_held(taken);
        waiting = queue_request(2'b01, 2'd0, unique_address());
        #(100.0);
        write_limit(64);
        for (int id = 64; id < ENTRIES_PLANNED; id++) begin
            full_table_answer(id);
        end
        #(600.0);
        if (requests[waiting].sent) begin
            bench_error($sformatf("limit_full_table: the waiting read took ID %0d under ID_LIMIT 64", requests[waiting].id));
        end
        full_table_answer(10);
        full_table_wait_sent(waiting, 1000.0);
        if (!requests[waiting].sent || requests[waiting].id != 10) begin
            bench_error($sformatf("limit_full_table: the waiting read %s after ID 10 freed under ID_LIMIT 64",
                                  requests[waiting].sent ? $sformatf("took ID %0d", requests[waiting].id) : "waits"));
        end

        // the rest finish
        partner.take_held(taken);
        partner_hold = 0;
        for (int id = 0; id < 64; id++) begin
            if (id_owner[id] >= 0) begin
                partner.plan_answer(id_owner[id], $realtime);
            end
        end
        drain(20000.0);
        write_limit(0);
    endtask

    // the protocol models' counterexamples (tests/cases/model_*.txt)
    task automatic run_model_cases();
        int  first;
        bit [45:0] line;
        partner_delay_ns = 40.0;
        partner_split_percent = 0;
        start_bench(-300.0, 6.0);

        // back_to_back_line: a second read of one line, of a line with the same hash, and on a channel that
        // ORDER puts behind the first, offered in the next cycle and again while the first waits at the port
        for (int plan = 0; plan < 6; plan++) begin
            bit [1:0] channel;
            if (plan == 2) begin
                config_queue.push_back({4'd0, 16'h0010});
                #(400.0);
            end
            line = unique_address();
            channel = 2'd0;
            void'(queue_request(2'b01, 2'd0, line));
            if (plan % 3 == 1) begin
                line[29:15] ^= 15'h1234;
                line[14:0] ^= 15'h1234;
            end else if (plan % 3 == 2) begin
                line = unique_address();
                channel = 2'd1;
            end
            if (plan < 3) begin
                void'(queue_request(2'b01, channel, line));
                void'(queue_request(2'b10, 2'd2, unique_address()));
            end else begin
                cpl_ready_forced_low = 1;
                while (fab_cpl_valid !== 1'b1) begin
                    @(posedge core_clk);
                end
                void'(queue_request(2'b01, channel, line));
                #(100.0 + 1.25 * real'(plan));
                cpl_ready_forced_low = 0;
            end
            drain(5000.0);
        end
        config_queue.push_back({4'd0, 16'h0000});
        #(400.0);

        $display("%0.1f ns: compare_during_replay", $realtime);
        compare_during_replay();
        $display("%0.1f ns: sweep_data_beat", $realtime);
        sweep_data_beat();
        $display("%0.1f ns: limit_full_table", $realtime);
        limit_full_table();

        // credit_carry_over: a read's DATA is staged when the link goes down; no credit for it may follow the grant
        partner_hold = 1;
        void'(queue_request(2'b01, 2'd0, unique_address()));
        wait_held(1, 5000.0);
        partner_data_first_percent = 100;
        partner_split_fixed_ns = 3000.0;
        partner_hold = 0;
        partner_release = 1;
        #(150.0);
        pulse_reset(5, reset_length_ns(5));
        drain(5000.0);
        wait_link_up(20000.0);
        #(400.0);
        partner_data_first_percent = 50;
        partner_split_fixed_ns = 0.0;

        // stray_credit_dropped: the link falls around the cycle in which a stray DATA's credit is gathered, so
        // the credit is gathered and dropped, or sent on the old link; the grant covers it either way
        for (int step = 0; step < 13; step++) begin
            stray_then_link_reset(-1.0 + 0.25 * real'(step), -1);
        end

        // credit_held_slot: a read's data beat, then a whole read, held at the port through a link reset
        for (int plan = 0; plan < 2; plan++) begin
            partner_hold = 1;
            first = queue_request(2'b01, 2'd0, unique_address());
            wait_held(1, 5000.0);
            if (plan == 0) begin
                cpl_stall_after_header = 1;
            end else begin
                cpl_ready_forced_low = 1;
            end
            partner_hold = 0;
            partner_release = 1;
            while (port_slots_held != 1) begin
                @(posedge core_clk);
            end
            #(50.0);
            pulse_reset(TX, reset_length_ns(TX));

            // a read still waiting at the port keeps its entry, and the flush waits for the table to empty,
            // so the fabric must take it before the link can come up
            if (plan == 1) begin
                #(300.0);
                cpl_ready_forced_low = 0;
            end
            wait_link_up(20000.0);
            #(300.0);
            cpl_stall_after_header = 0;
            cpl_ready_forced_low = 0;
            drain(5000.0);
            if (requests[first].completion_status != 0) begin
                bench_error($sformatf("read %0d held at the port ended with status %0d", first,
                                      requests[first].completion_status));
            end
            partner_hold = 1;
            for (int k = 0; k < 64; k++) begin
                void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
            end
            wait_held(64, 5000.0);
            partner_hold = 0;
            partner_release = 1;
            drain(20000.0);
        end

        // credit_held_slot at DATA_CREDITS 1: the beat held at the port takes the whole grant, so the link must
        // come up with no CREDIT slot, and the slot's credit follows when the fabric takes the beat
        config_queue.push_back({4'd2, 16'd1});
        #(300.0);
        partner_hold = 1;
        first = queue_request(2'b01, 2'd0, unique_address());
        wait_held(1, 5000.0);
        cpl_stall_after_header = 1;
        partner_hold = 0;
        partner_release = 1;
        while (port_slots_held != 1) begin
            @(posedge core_clk);
        end
        #(50.0);
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(5000.0);
        #(300.0);
        if (partner.credits_available != 0) begin
            bench_error($sformatf("%0d staging credits granted while the port holds the only slot",
                                  partner.credits_available));
        end
        cpl_stall_after_header = 0;
        cpl_ready_forced_low = 0;
        drain(5000.0);
        if (requests[first].completion_status != 0) begin
            bench_error($sformatf("read %0d held at the port ended with status %0d", first,
                                  requests[first].completion_status));
        end
        for (int k = 0; k < 8; k++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        drain(10000.0);

        // credit_rule_broken: at DATA_CREDITS 4 the partner spends every credit on four staged reads, then sends
        // DATA for four more reads and two stray DATA with no credit. None may be staged or return a credit
        config_queue.push_back({4'd2, 16'd4});
        #(300.0);
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        #(300.0);
        begin
            int taken[$];
            int returns;
            partner_hold = 1;
            for (int k = 0; k < 8; k++) begin
                void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
            end
            wait_held(8, 5000.0);
            partner.take_held(taken);
            partner_hold = 0;
            for (int k = 0; k < 4; k++) begin
                partner.send_data(taken[k], random_line());
            end
            #(200.0);
            if (partner.credits_available != 0) begin
                bench_error($sformatf("%0d credits left after four staged reads at DATA_CREDITS 4",
                                      partner.credits_available));
            end
            returns = partner_credit_slots;
            for (int k = 0; k < 6; k++) begin
                if (!partner.queue_ignored_data((k < 4) ? 3 : 1, 0)) begin
                    bench_error("no read left for a DATA sent without a credit");
                end
            end
            #(400.0);
            if (partner_credit_slots != returns) begin
                bench_error($sformatf("%0d CREDIT slots after DATA sent without a credit", partner_credit_slots - returns));
            end

            // the staged reads end, their credits let the other four be answered, and those complete with
            // their own data, since none of the DATA sent without a credit was staged
            for (int k = 0; k < 4; k++) begin
                partner.send_response(taken[k]);
            end
            #(200.0);
            for (int k = 4; k < 8; k++) begin
                partner.plan_answer(taken[k], $realtime);
            end
            drain(10000.0);
        end
        config_queue.push_back({4'd2, 16'd0});
        #(300.0);
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        #(300.0);

        // credits_reuse: a DATA for ID 0, which the partner does not hold, reaches the pins as a read that takes
        // ID 0 is offered. The read must complete with that DATA's payload, and its own DATA must return its credit
        begin
            int         taken[$];
            int         index;
            real        pins_ns;
            bit [511:0] payload = random_line();
            partner_hold = 1;
            partner_stray_column = -1;
            if (!partner.queue_data_for_id(0, payload)) begin
                bench_error("credits_reuse: no credit for the DATA of ID 0");
            end
            wait_stray_at_pins(pins_ns);
            while ($realtime < pins_ns + REUSE_OFFER_NS) begin
                @(posedge core_clk);
            end
            index = queue_request(2'b01, 2'd0, unique_address());
            wait_held(1, 5000.0);
            partner.take_held(taken);
            partner_hold = 0;
            $display("credits_reuse: READ of ID %0d at the partner %0.1f ns after its DATA reached the pins",
                     requests[index].id, requests[index].sent_ns - pins_ns);
            if (requests[index].id != 0) begin
                bench_error($sformatf("credits_reuse: the read took ID %0d, 0 expected", requests[index].id));
            end
            partner.send_data(index, random_line());
            partner.final_data[index] = payload;
            partner.send_response(index);
            drain(5000.0);
            #(200.0);
            if (requests[index].completion_status != 0 || partner.credits_in_use() != 0) begin
                bench_error($sformatf("credits_reuse: read ended with status %0d, %0d credits out",
                                      requests[index].completion_status, partner.credits_in_use()));
            end
        end

        // credits_rewrite: DATA_CREDITS 1 written in the partner's first data block after link up. The first
        // CREDIT must still grant 64, the next link up 1, and the partner may then hold no more than one credit
        pulse_reset(TX, reset_length_ns(TX));
        while (partner_up) begin
            @(posedge core_clk);
        end
        config_queue.push_back({4'd2, 16'd1});
        wait_link_up(20000.0);
        #(300.0);
        if (partner_config_before_grant != 1 || partner.credits_available != 64) begin
            bench_error($sformatf("credits_rewrite: %0d DATA_CREDITS writes before the grant, partner at %0d credits",
                                  partner_config_before_grant, partner.credits_available));
        end
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        #(300.0);

        // credits_uncredited and credits_unspent at DATA_CREDITS 1, the second after a stray DATA's credit has
        // come back
        stray_beside_held_slot("credits_uncredited");
        stray_comes_back(1, "credits_unspent");
        stray_beside_held_slot("credits_unspent");
        if (partner_credits_peak != 1) begin
            bench_error($sformatf("credits_rewrite: the partner held up to %0d credits at DATA_CREDITS 1",
                                  partner_credits_peak));
        end

        // credits_blind: at DATA_CREDITS 1 the partner sends a stray DATA without a credit while the grant is on
        // its way. Its credit comes back, so the partner holds 2 and the block counts 1. Of two reads' DATA the
        // second is then ignored, and that read ends only at the next link reset, with status 3
        partner_blind_gap = BLIND_GAP_SLOTS;
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        #(300.0);
        begin
            int taken[$];
            if (partner_blind_data != 1 || partner.credits_available != 2) begin
                bench_error($sformatf("credits_blind: %0d DATA sent while the grant was on its way, partner at %0d credits, 2 expected",
                                      partner_blind_data, partner.credits_available));
            end
            partner_hold = 1;
            for (int k = 0; k < 2; k++) begin
                void'(queue_request(2'b01, 2'd0, unique_address()));
            end
            wait_held(2, 5000.0);
            partner.take_held(taken);
            partner_hold = 0;
            for (int k = 0; k < 2; k++) begin
                partner.send_data(taken[k], random_line());
            end
            #(100.0);
            for (int k = 0; k < 2; k++) begin
                partner.send_response(taken[k]);
            end
            #(400.0);
            if (requests[taken[0]].state != REQUEST_DONE || requests[taken[1]].state != REQUEST_ACCEPTED ||
                partner.credits_in_use() != 1) begin
                bench_error($sformatf("credits_blind: reads in states %0d and %0d, %0d credits out, expected the first done, the second open and 1 out",
                                      requests[taken[0]].state, requests[taken[1]].state, partner.credits_in_use()));
            end
            config_queue.push_back({4'd2, 16'd0});
            #(300.0);
            pulse_reset(TX, reset_length_ns(TX));
            drain(5000.0);
            wait_link_up(20000.0);
            if (requests[taken[1]].completion_status != 3) begin
                bench_error($sformatf("credits_blind: the read whose DATA was ignored ended with status %0d",
                                      requests[taken[1]].completion_status));
            end
        end
        #(300.0);

        // lrst_ack_round: the link falls again in each cycle after the block has stopped LRST_REQ
        for (int step = 0; step < 16; step++) begin
            int ups;
            pulse_reset(2, reset_length_ns(2));
            while (partner.link_aligned()) begin
                @(posedge tx_clk);
            end
            while (!partner.link_aligned()) begin
                @(posedge tx_clk);
            end
            #(1.25 * real'(step));
            pulse_reset(6, reset_length_ns(6));
            ups = link_up_count;
            wait_link_up(20000.0);
            #(200.0);
            if (fab_link_up !== 1'b1 || link_up_count - ups != 1) begin
                bench_error($sformatf("step %0d: link came up %0d times after the second reset", step,
                                      link_up_count - ups));
            end
            for (int k = 0; k < 4; k++) begin
                void'(queue_request(2'(1 + random_below(2)), 2'(random_below(4)), unique_address()));
            end
            drain(5000.0);
        end

        // sweep_during_replay: the link falls in the cycles around a RETRY's arrival, also one that shares
        // the flit where the read's DATA payload ends
        for (int step = 0; step < 24; step++) begin
            partner_hold = 1;
            void'(queue_request(2'b01, 2'd0, unique_address()));
            void'(queue_request((step % 2 == 0) ? 2'b01 : 2'b10, 2'd1, unique_address()));
            wait_held(2, 5000.0);
            partner_retry_percent = 100;
            partner_hold = 0;
            partner_release = 1;
            #(18.0 + 1.25 * real'(step));
            pulse_reset(2, reset_length_ns(2));
            partner_retry_percent = 0;
            drain(5000.0);
            wait_link_up(20000.0);
        end
        sweep_round(SWEEP_RETRY_OVER, 0, 0, 24);
        finish_checks();
    endtask

    int swap_plan[2] = '{7, 3};

    task automatic run_skew_align();
        partner_delay_ns = 30.0;
        partner_delay_spread_ns = 60.0;
        partner_idle_junk_percent = 40;
        partner_skp_gap_min = 36;
        traffic_collide_percent = 10;
        start_bench(-300.0, 0.0);
        for (int n = 0; n < 8; n++) begin
            partner_skew_ns[n] = 6.0 * real'(n) / 7.0;
        end
        change_lane_clocks(-300.0);
        traffic_on = 1;

        // lane 7 or lane 0 leaves reset at every word of a block
        for (int i = 0; i < 10; i++) begin
            int lane = (i % 2 == 0) ? 7 : 0;
            #(400.0 + real'(random_below(200)));
            $display("lane %0d reset, release moved by %0.1f ns", lane, 1.1 * real'(i));
            pulse_reset(lane, reset_length_ns(lane) + 1.1 * real'(i));
            wait_link_up(20000.0);
        end

        // a stopped lane clock takes the link down, and it realigns when the clock returns
        #(500.0);
        partner_lane_stop[5] = 1;
        wait_link_down(2000.0);
        #(200.0);
        partner_lane_stop[5] = 0;
        wait_link_up(20000.0);

        // a lane that slips one word fails the alignment check; the slip is made with the link idle because
        // the flits between the slip and the next SKP check are mixed and no check in the link format can see that
        #(500.0);
        traffic_on = 0;
        drain(20000.0);
        #(200.0);
        partner_slip_lane = 2;
        wait_link_down(2000.0);
        wait_link_up(20000.0);

        // lanes 7 and then 3 send the data block after a SKP ordered set ahead of the set, so their block starts
        // still line up with the other lanes but their marks fall one block later
        foreach (swap_plan[i]) begin
            #(300.0);
            partner_mark_swap_lane = swap_plan[i];
            wait_link_down(3000.0);
            wait_link_up(20000.0);
        end
        traffic_on = 1;
        #(1000.0);
        traffic_on = 0;
        drain(20000.0);

        latency_sweep();
        completion_pair_sweep();
        finish_checks();
        $display("FIGURE completion_latency_cycles %0.2f", worst_latency_cycles);
    endtask

    // the latency bound with the latest lane at several positions, at 0 and 6 ns of skew and at both ppm limits
    int  sweep_late_lane[8] = '{0, 0, 0, 0, 3, 3, 7, 7};
    real sweep_skew_ns[8] = '{0.0, 0.0, 6.0, 6.0, 6.0, 6.0, 6.0, 6.0};
    real sweep_ppm[8] = '{300.0, -300.0, 300.0, -300.0, 300.0, -300.0, 300.0, -300.0};

    task automatic latency_sweep();
        real run_worst = worst_latency_cycles;
        int  run_bounded = bounded_completions;

        partner_delay_ns = 40.0;
        partner_delay_spread_ns = 200.0;
        partner_idle_percent = 20;
        partner_split_percent = 30;
        fab_bubble_percent = 85;
        foreach (sweep_ppm[i]) begin
            for (int n = 0; n < 8; n++) begin
                partner_skew_ns[n] = sweep_skew_ns[i] * real'((n - sweep_late_lane[i] + 7) % 8) / 7.0;
            end
            change_lane_clocks(sweep_ppm[i]);
            worst_latency_cycles = 0.0;
            bounded_completions = 0;
            for (int k = 0; k < 160; k++) begin
                void'(queue_traffic_request());
                while (fab_queue.size() > 2) begin
                    @(posedge core_clk);
                end
            end
            drain(20000.0);

            // a setting that sees few completions under the bound has not shown it
            if (bounded_completions < 60) begin
                bench_error($sformatf("only %0d completions under the latency bound at setting %0d", bounded_completions, i));
            end
            begin
                string lanes = "lanes in step";
                string offset = $sformatf("%0.0f", sweep_ppm[i]);
                if (sweep_skew_ns[i] > 0.0) begin
                    lanes = $sformatf("latest lane %0d", sweep_late_lane[i]);
                end
                if (sweep_ppm[i] > 0.0) begin
                    offset = {"+", offset};
                end
                $display("latency: %s, skew %0.1f ns, %s ppm: worst %0.2f cycles over %0d completions", lanes,
                         sweep_skew_ns[i], offset, worst_latency_cycles, bounded_completions);
            end
            run_worst = (worst_latency_cycles > run_worst) ? worst_latency_cycles : run_worst;
            run_bounded += bounded_completions;
        end
        worst_latency_cycles = run_worst;
        bounded_completions = run_bounded;
        fab_bubble_percent = 0;
    endtask

    task automatic run_latency();
        partner_idle_junk_percent = 40;
        traffic_collide_percent = 10;
        start_bench(300.0, 0.0);
        latency_sweep();
        finish_checks();
        $display("FIGURE completion_latency_cycles %0.2f", worst_latency_cycles);
    endtask

    // Two completions finished by one flit, one of them a read whose DATA was staged earlier. At the port the
    // second header follows the first by two cycles after a read and by one after a write, and it stays within
    // the latency bound at every skew and ppm setting.
    int  pair_late_lane[4] = '{7, 0, 3, 0};
    real pair_skew_ns[4] = '{6.0, 6.0, 6.0, 0.0};
    real pair_ppm[4] = '{300.0, -300.0, 300.0, -300.0};
    int  pair_count = 0;
    int  pair_write_first = 0;
    int  pair_write_second = 0;
    real pair_worst_cycles = 0.0;

    task automatic completion_pair(int kind, int position);
        bit [1:0] opcodes[2];
        int       index[2];
        int       taken[$];
        int       counted;
        int       first;
        int       second;
        real      spacing;
        real      expected;
        real      latency;
        string    names[2];

        // kind 0: two reads; kind 1: a read, then a write; kind 2: a write, then a read
        opcodes[0] = (kind == 2) ? 2'b10 : 2'b01;
        opcodes[1] = (kind == 1) ? 2'b10 : 2'b01;
        partner_hold = 1;
        for (int k = 0; k < 2; k++) begin
            index[k] = queue_request(opcodes[k], 2'(random_below(4)), unique_address());
        end
        for (int cycle = 0; partner_held_count < 2 && cycle < 4000; cycle++) begin
            @(posedge core_clk);
        end
        partner.take_held(taken);
        partner_hold = 0;
        if (taken.size() != 2) begin
            bench_error($sformatf("completion pair: %0d requests held at the partner, 2 expected", taken.size()));
            return;
        end

        // stage the read data, then answer both in one flit from a random phase of the lane clocks
        for (int k = 0; k < 2; k++) begin
            if (opcodes[k] == 2'b01) begin
                partner.send_data(index[k], random_line());
            end
        end
        #(10.0 + real'(random_below(10000)) / 1000.0);
        counted = bounded_completions;
        partner.send_response_at(index[0], position);
        partner.send_response_at(index[1], position + 1);
        for (int cycle = 0; requests[index[0]].state != REQUEST_DONE || requests[index[1]].state != REQUEST_DONE;
             cycle++) begin
            if (cycle == 2000) begin
                bench_error("completion pair: no completions 2000 cycles after the RESPONSE slots");
                return;
            end
            @(posedge core_clk);
        end

        if (requests[index[0]].final_column != requests[index[1]].final_column) begin
            bench_error($sformatf("completion pair: RESPONSE slots in columns %0d and %0d",
                                  requests[index[0]].final_column, requests[index[1]].final_column));
            return;
        end
        first = (requests[index[0]].header_ns <= requests[index[1]].header_ns) ? index[0] : index[1];
        second = (first == index[0]) ? index[1] : index[0];
        spacing = (requests[second].header_ns - requests[first].header_ns) / core_period_ns;
        latency = (requests[second].header_ns - core_period_ns - column_time(requests[second].final_column)) /
                  core_period_ns;
        expected = (requests[first].opcode == 2'b01) ? 2.0 : 1.0;
        pair_count++;
        if (requests[first].opcode == 2'b10) begin
            pair_write_first++;
        end else if (requests[second].opcode == 2'b10) begin
            pair_write_second++;
        end
        pair_worst_cycles = (latency > pair_worst_cycles) ? latency : pair_worst_cycles;
        if (spacing > expected + 0.01 || spacing < expected - 0.01) begin
            names[0] = (requests[first].opcode == 2'b01) ? "read" : "write";
            names[1] = (requests[second].opcode == 2'b01) ? "read" : "write";
            bench_error($sformatf("completion pair: %s header %0.2f cycles after the %s header, %0.0f expected",
                                  names[1], spacing, names[0], expected));
        end
        if (latency > real'(LATENCY_BOUND)) begin
            bench_error($sformatf("completion pair: second header %0.2f cycles after its word at the pins", latency));
        end
        if (bounded_completions - counted != 2) begin
            bench_error($sformatf("completion pair: %0d of the two completions counted under the latency bound",
                                  bounded_completions - counted));
        end
    endtask

    task automatic completion_pair_sweep();
        partner_idle_percent = 0;
        partner_junk_percent = 0;
        cpl_ready_percent = 100;
        foreach (pair_ppm[i]) begin
            for (int n = 0; n < 8; n++) begin
                partner_skew_ns[n] = pair_skew_ns[i] * real'((n - pair_late_lane[i] + 7) % 8) / 7.0;
            end
            change_lane_clocks(pair_ppm[i]);
            for (int round = 0; round < 15; round++) begin
                completion_pair(round % 3, random_below(7));
            end
        end
        $display("completion pairs: %0d, the write first in %0d and second in %0d, second header at worst %0.2f cycles",
                 pair_count, pair_write_first, pair_write_second, pair_worst_cycles);
        if (pair_write_first == 0 || pair_write_second == 0) begin
            bench_error("completion pairs: the write did not lead in some pairs and follow in others");
        end
    endtask

    task automatic run_completion_pair();
        partner_idle_junk_percent = 40;
        start_bench(300.0, 0.0);
        completion_pair_sweep();
        finish_checks();
    endtask

    // run selection
    initial begin
        #0;
        case (test_name)
            "workload": watchdog_ns = 60000.0;
            "traffic": watchdog_ns = 80000.0;
            default: watchdog_ns = 150000.0;
        endcase
        case (test_name)
            "workload": run_workload();
            "traffic": run_traffic();
            "config": run_config();
            "reset_alone": run_reset_alone();
            "reset_sweep": run_reset_sweep();
            "lane3_reset": begin
                run_lane3_reset();
                run_link_reset();
            end
            "link_reset": begin
                start_bench(300.0, 6.0);
                run_link_reset();
            end
            "transmit_cut": run_transmit_cut();
            "core_reset_edge": run_core_reset_edge();
            "response_burst": run_response_burst();
            "skew_align": run_skew_align();
            "latency": run_latency();
            "meeting": run_meeting();
            "model_cases": run_model_cases();
            "credit_return": run_credit_return();
            "completion_pair": run_completion_pair();
            default: bench_error($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

endmodule
