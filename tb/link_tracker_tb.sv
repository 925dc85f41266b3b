// Top-level testbench of link_tracker
module link_tracker_tb;
    timeunit 1ns;
    timeprecision 1ps;
    import link_tracker_ref_pkg::*;

    localparam int LATENCY_BOUND = 15;
    localparam int ENTRIES_PLANNED = 124;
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
        if (domain == CORE) begin
            core_rst_n = value;
        end else if (domain == TX) begin
            tx_rst_n = value;
        end else begin
            rx_rst_n[domain] = value;
        end
    endtask

    // one reset pulse of the given length; domain 10 resets every domain at once, each for its own minimum
    task automatic pulse_reset(int domain, real length_ns);
        if (domain == 10) begin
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

    // idle link: every staging credit must come back
    task automatic finish_checks();
        drain(40000.0);
        #(600.0);
        // only the credits of ignored DATA messages stay out, until the next link up
        if (partner.credits_in_use() != partner_ignored_since_grant) begin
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

    int retry_plan[3] = '{1, 0, 5};
    int credit_plan[2] = '{0, 100};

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

        // a core reset brings every register back: ORDER 0 lets channel 1 pass channel 0
        $display("%0.1f ns: a core reset brings every register back", $realtime);
        config_queue.push_back({4'd0, 16'h0010});
        config_queue.push_back({4'd1, 16'd7});
        config_queue.push_back({4'd2, 16'd12});
        #(400.0);
        pulse_reset(CORE, reset_length_ns(CORE));
        wait_link_up(20000.0);
        partner_hold = 1;
        void'(queue_request(2'b01, 2'd0, unique_address()));
        void'(queue_request(2'b01, 2'd1, unique_address()));
        wait_held(2, 3000.0, 1);
        if (partner_held_count != 2) begin
            bench_error("channel 1 held behind channel 0 after a core reset, ORDER did not return to 0");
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
        finish_checks();
    endtask

    task automatic run_reset_alone();
        int order[10] = '{CORE, 0, 1, 2, 3, 4, 5, 6, 7, TX};
        partner_error_percent = 3;
        partner_retry_percent = 3;
        partner_delay_ns = 80.0;
        partner_delay_spread_ns = 200.0;
        traffic_collide_percent = 10;
        cpl_ready_percent = 60;
        start_bench(300.0, 6.0);
        traffic_on = 1;
        foreach (order[i]) begin
            real phase = real'(random_below(2000)) / 1000.0;
            #(400.0 + real'(random_below(400)) + phase);
            $display("reset of %s at %0.3f ns, %0d outstanding", domain_name(order[i]), $realtime, outstanding.size());
            pulse_reset(order[i], reset_length_ns(order[i]));
            wait_link_up(20000.0);
        end
        #(500.0);
        traffic_on = 0;
        finish_checks();
        if (link_reset_completions == 0) begin
            bench_error("no request ended with status 3 across the resets");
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

    task automatic run_meeting();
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
        if (partner.credits_in_use() != 5) begin
            bench_error($sformatf("%0d credits out after 5 ignored DATA messages", partner.credits_in_use()));
        end
        partner_data_first_percent = 50;
        partner_split_fixed_ns = 0.0;

        // after the next link up all 64 staging slots must be free again
        pulse_reset(TX, reset_length_ns(TX));
        wait_link_up(20000.0);
        partner_hold = 1;
        for (int k = 0; k < 64; k++) begin
            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
        end
        wait_held(64, 5000.0);
        partner_hold = 0;
        partner_release = 1;
        drain(20000.0);
        finish_checks();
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
        // skews take effect from the lane clocks' start, so restart alignment on them with a reset of every lane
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
            "lane3_reset": run_lane3_reset();
            "core_reset_edge": run_core_reset_edge();
            "response_burst": run_response_burst();
            "skew_align": run_skew_align();
            "meeting": run_meeting();
            "model_cases": run_model_cases();
            default: bench_error($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

endmodule
