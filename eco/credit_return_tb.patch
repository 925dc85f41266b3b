--- a/tb/link_partner.sv
+++ b/tb/link_partner.sv
@@ -114,6 +114,7 @@
     int             credits_available = 0;
     int             credits_consumed = 0;
     bit             grant_pending = 0;
+    int             data_credits_applied = 64;
 
     // lane offsets for injected slips
     int             lane_slip [8];
@@ -176,6 +177,9 @@
         credits_available = 0;
         credits_consumed = 0;
         partner_ignored_since_grant = 0;
+        partner_data_without_credit = 0;
+        partner_blind_data = 0;
+        partner_config_before_grant = 0;
         grant_pending = 0;
         partner_up = 0;
         partner_held_count = 0;
@@ -260,11 +264,13 @@
         endcase
     endfunction
 
-    // a DATA that the block must ignore; its payload looks like error RESPONSE slots of open IDs
-    function automatic bit queue_ignored_data(int kind);
+    // A DATA that the block must ignore; its payload looks like error RESPONSE slots of open IDs. Kind 3, for a
+    // read held here with no answer yet, is sent only without a credit. A blind one is sent without a credit while
+    // the link-up grant is on its way.
+    function automatic bit queue_ignored_data(int kind, bit spend = 1, bit blind = 0);
         int id = -1;
         bit [511:0] payload;
-        if (credits_available <= 0) begin
+        if (spend && credits_available <= 0) begin
             return 0;
         end
         for (int n = 0, i = random_below(ID_COUNT); n < ID_COUNT; n++, i = (i + 1) % ID_COUNT) begin
@@ -275,6 +281,9 @@
             end else if (kind == 2 && id_request[i] >= 0 && !id_write_open[i] && id_data_sent[i] &&
                          parts_left[id_request[i]] > 0) begin
                 id = i;
+            end else if (kind == 3 && id_request[i] >= 0 && !id_write_open[i] && !id_data_sent[i] &&
+                         parts_left[id_request[i]] == 0 && !spend) begin
+                id = i;
             end
             if (id >= 0) begin
                 break;
@@ -294,15 +303,87 @@
         end
         partner_ignored_data_sent++;
         partner_ignored_since_grant++;
+        if (spend) begin
+            credits_available--;
+            credits_consumed++;
+        end else begin
+            partner_data_without_credit++;
+        end
+        if (kind == 3) begin
+            id_data_sent[id] = 1;
+        end
+        push_slot({4'h5, 2'b0, 7'(id), 19'b0}, -1, blind ? 6 : 5);
+        for (int i = 0; i < 16; i++) begin
+            push_slot(payload[32*i +: 32], -1, 0, i == 0);
+        end
+        return 1;
+    endfunction
+
+    // requests held here, handed to the run, which answers them itself
+    function automatic void take_held(output int taken[$]);
+        taken = held;
+        held.delete();
+        partner_held_count = 0;
+    endfunction
+
+    // DATA of a read with no answer event, so that a later RETRY or send_response decides the read
+    function automatic void send_data(int index, bit [511:0] data);
+        part_t part;
+        final_data[index] = data;
+        part.request = index;
+        part.id = requests[index].id;
+        part.due_ns = $realtime;
+        part.kind = PART_DATA;
+        part.status = -1;
+        part.data = data;
+        part.position = -1;
+        part.shape = SHAPE_PLAIN;
+        part.gap = 0;
+        pending.push_back(part);
+    endfunction
+
+    // the RESPONSE that ends a read whose DATA send_data has sent
+    function automatic void send_response(int index);
+        part_t part;
+        parts_left[index] = 1;
+        final_status[index] = 0;
+        part.request = index;
+        part.id = requests[index].id;
+        part.due_ns = $realtime;
+        part.kind = PART_RESPONSE;
+        part.status = 0;
+        part.data = '0;
+        part.position = -1;
+        part.shape = SHAPE_PLAIN;
+        part.gap = 0;
+        pending.push_back(part);
+    endfunction
+
+    // DATA with a credit for an ID that the partner does not hold
+    function automatic bit queue_data_for_id(int id, bit [511:0] payload);
+        if (credits_available <= 0) begin
+            return 0;
+        end
         credits_available--;
         credits_consumed++;
-        push_slot({4'h5, 2'b0, 7'(id), 19'b0}, -1, 0);
+        push_slot({4'h5, 2'b0, 7'(id), 19'b0}, -1, 5);
         for (int i = 0; i < 16; i++) begin
             push_slot(payload[32*i +: 32], -1, 0, i == 0);
         end
         return 1;
     endfunction
 
+    // RETRY for a read, gap idle slots, then a stray DATA for an ID that is not in use
+    function automatic void send_retry_then_stray(int index, int gap);
+        push_slot({4'h6, 2'b0, 7'(requests[index].id), 19'b0}, index, 2);
+        for (int i = 0; i < gap; i++) begin
+            push_slot(32'h0, -1, 0);
+        end
+        if (!queue_ignored_data(1)) begin
+            bench_error("no credit left for a stray DATA");
+        end
+    endfunction
+
     function automatic void queue_junk();
         int choice = random_below(3);
         if (choice == 0 && partner_write_data_junk_count > 0 && credits_available > 0) begin
@@ -633,8 +714,19 @@
             pending = rest;
         end
 
+        if (state == PARTNER_UP && grant_pending && partner_blind_gap >= 0) begin
+            for (int i = 0; i < partner_blind_gap; i++) begin
+                push_slot(32'h0, -1, 0);
+            end
+            partner_blind_gap = -1;
+            void'(queue_ignored_data(1, 0, 1));
+        end
+
         if (state == PARTNER_UP && config_queue.size() > 0) begin
             bit [19:0] entry = config_queue.pop_front();
+            if (grant_pending) begin
+                partner_config_before_grant++;
+            end
             push_slot({4'h7, entry[19:16], 8'h00, entry[15:0]}, -1, 0, 0, config_position);
             case (entry[19:16])
                 4'd0: order_config_sent(entry[15:0], now);
@@ -685,6 +777,18 @@
                 if (entry.event_kind >= 1 && entry.event_kind <= 3) begin
                     note_position(entry.value, s);
                 end
+                // events 5 and 6 mark a stray DATA, whose column the runs time their events from; 6 must leave
+                // while the link-up grant is on its way
+                if (entry.event_kind == 5 || entry.event_kind == 6) begin
+                    partner_stray_column = column;
+                end
+                if (entry.event_kind == 6) begin
+                    if (grant_pending) begin
+                        partner_blind_data++;
+                    end else begin
+                        bench_error("a DATA meant to meet the grant on its way left after the grant arrived");
+                    end
+                end
                 slot_sent(entry, column);
             end else if (partner_idle_junk_percent > 0 && state == PARTNER_UP &&
                          random_chance(partner_idle_junk_percent)) begin
@@ -974,8 +1078,8 @@
                 if (slot[27:7] != 0 || value < 1 || value > 64) begin
                     decode_error($sformatf("malformed CREDIT slot %h", slot));
                 end else if (grant_pending) begin
-                    int expected = (data_credits_register == 0 || data_credits_register > 64) ? 64 :
-                                   data_credits_register;
+                    int expected = (data_credits_applied == 0 || data_credits_applied > 64) ? 64 :
+                                   data_credits_applied;
                     // a slot held at the port through the link reset is not granted; the grant is read
                     // some 40 ns after the block decided it, so a slot freed in that time may count either way
                     bit recent = $realtime - port_slot_free_ns < 40.0;
@@ -985,13 +1089,21 @@
                         decode_error($sformatf("link-up CREDIT grants %0d, DATA_CREDITS gives %0d and the port holds %0d slots",
                                                value, expected, port_slots_held));
                     end
+                    // a blind DATA spent one of the granted credits before they arrived
                     credits_available = value;
-                    credits_consumed = expected - value;
+                    credits_consumed = expected - value + partner_blind_data;
+                    partner_credits_peak = value;
                 end else begin
+                    // a DATA sent without a credit spends none, so its return would show here as a surplus
+                    partner_credit_slots++;
                     credits_consumed -= value;
                     credits_available += value;
+                    if (credits_available > partner_credits_peak) begin
+                        partner_credits_peak = credits_available;
+                    end
                     if (credits_consumed < 0) begin
-                        decode_error($sformatf("CREDIT returns %0d, more than the DATA messages sent", value));
+                        decode_error($sformatf("CREDIT returns %0d, more than the credits spent (%0d DATA sent without one)",
+                                               value, partner_data_without_credit));
                         credits_consumed = 0;
                     end
                 end
@@ -1041,6 +1153,10 @@
                 decode_payload_left = 0;
                 decode_second = 0;
                 grant_pending = 1;
+
+                // The grant was set before any slot that the partner sends from here can reach the block, so a
+                // DATA_CREDITS write sent after this point applies at the next link up.
+                data_credits_applied = data_credits_register;
                 if (state == PARTNER_ACK || state == PARTNER_STALE) begin
                     slot_queue.delete();
                     state = PARTNER_UP_START;
--- a/tb/link_tracker_tb.sv
+++ b/tb/link_tracker_tb.sv
@@ -668,6 +668,10 @@
     endfunction
 
     task automatic set_reset_pin(int domain, logic value);
+        // the fall is noted here too, since the reset window check may run first in this time step
+        if (value == 0 && domain <= CORE) begin
+            domain_fall_ns[domain] = $realtime;
+        end
         if (domain == CORE) begin
             core_rst_n = value;
         end else if (domain == TX) begin
@@ -766,8 +770,8 @@
     task automatic finish_checks();
         drain(40000.0);
         #(600.0);
-        // only the credits of ignored DATA messages stay out, until the next link up
-        if (partner.credits_in_use() != partner_ignored_since_grant) begin
+        // the credits of ignored DATA messages come back too
+        if (partner.credits_in_use() != 0) begin
             bench_error($sformatf("%0d staging credits out with the link idle, %0d DATA ignored since link up",
                                   partner.credits_in_use(), partner_ignored_since_grant));
         end
@@ -779,6 +783,137 @@
                  worst_latency_cycles);
     endtask
 
+    // the stray DATA sent last has reached the pins of the earliest lane; returns the time at which the latest lane
+    // shows it, which can still be ahead
+    task automatic wait_stray_at_pins(output real pins_ns);
+        real limit = $realtime + 2000.0;
+        pins_ns = -1.0;
+        while (partner_stray_column < 0 || column_time(partner_stray_column) < 0.0) begin
+            if ($realtime > limit) begin
+                bench_error("a stray DATA did not reach the pins within 2 us");
+                return;
+            end
+            @(posedge core_clk);
+        end
+        pins_ns = column_first_time(partner_stray_column);
+        for (int n = 0; n < 8; n++) begin
+            for (int m = 0; m < 8; m++) begin
+                if (column_first_time(partner_stray_column) + partner_skew_ns[n] - partner_skew_ns[m] > pins_ns) begin
+                    pins_ns = column_first_time(partner_stray_column) + partner_skew_ns[n] - partner_skew_ns[m];
+                end
+            end
+        end
+    endtask
+
+    // one stray DATA of the given kind while nothing else moves a credit: its credit must be back promptly
+    task automatic stray_comes_back(int kind, string what);
+        int  held_before = partner.credits_available;
+        real limit = $realtime + 2000.0;
+        partner_ignored_data_queue.push_back(kind);
+        while (partner_ignored_data_queue.size() != 0) begin
+            if ($realtime > limit) begin
+                bench_error($sformatf("%s: the partner found no ID or credit for the stray DATA", what));
+                partner_ignored_data_queue.delete();
+                return;
+            end
+            #(5.0);
+        end
+        limit = $realtime + 200.0;
+        while (partner.credits_available != held_before && $realtime < limit) begin
+            @(posedge core_clk);
+        end
+        if (partner.credits_available != held_before) begin
+            bench_error($sformatf("%s: %0d credits held 200 ns after a stray DATA, %0d before it", what,
+                                  partner.credits_available, held_before));
+        end
+    endtask
+
+    // 64 reads held at the partner and answered at once; returns the time from the release to the last header
+    task automatic read_burst(output real burst_ns);
+        int  first = request_count;
+        real released;
+        partner_hold = 1;
+        for (int k = 0; k < 64; k++) begin
+            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
+        end
+        wait_held(64, 5000.0);
+        partner_hold = 0;
+        partner_release = 1;
+        released = $realtime;
+        drain(20000.0);
+        burst_ns = 0.0;
+        for (int i = first; i < request_count; i++) begin
+            if (requests[i].header_ns - released > burst_ns) begin
+                burst_ns = requests[i].header_ns - released;
+            end
+        end
+    endtask
+
+    // a stray DATA, optionally with a DATA_CREDITS write in the slot before it, and a tx reset delay_ns after the
+    // DATA reaches the pins, so that the link falls around the cycle in which its credit is gathered
+    task automatic stray_then_link_reset(real delay_ns, int credits_value);
+        real pins_ns;
+        partner_stray_column = -1;
+        if (credits_value >= 0) begin
+            config_queue.push_back({4'd2, 16'(credits_value)});
+        end
+        partner_ignored_data_queue.push_back(1);
+        wait_stray_at_pins(pins_ns);
+        if (pins_ns + delay_ns > $realtime) begin
+            #(pins_ns + delay_ns - $realtime);
+        end
+        $display("%0.1f ns: tx reset %0.2f ns after a stray DATA reached the pins", $realtime, $realtime - pins_ns);
+        pulse_reset(TX, reset_length_ns(TX));
+        wait_link_up(20000.0);
+        #(200.0);
+        if (partner.credits_in_use() != 0) begin
+            bench_error($sformatf("%0d credits out after the link-up grant, tx reset %0.2f ns after a stray DATA",
+                                  partner.credits_in_use(), delay_ns));
+        end
+    endtask
+
+    // A read's completion waits at the port with the only credit in its staging slot, and the partner then sends a
+    // stray DATA without a credit. No CREDIT may come until the fabric takes the data beat, and then one of 1.
+    task automatic stray_beside_held_slot(string name);
+        int  taken[$];
+        int  returns;
+        real limit;
+        if (partner.credits_available != 1) begin
+            bench_error($sformatf("%s: the partner holds %0d credits, 1 expected", name, partner.credits_available));
+            return;
+        end
+        partner_hold = 1;
+        void'(queue_request(2'b01, 2'd0, unique_address()));
+        wait_held(1, 5000.0);
+        partner.take_held(taken);
+        partner_hold = 0;
+        cpl_ready_forced_low = 1;
+        partner.plan_answer(taken[0], $realtime);
+        limit = $realtime + 2000.0;
+        while (fab_cpl_valid !== 1'b1 && $realtime < limit) begin
+            @(posedge core_clk);
+        end
+        if (fab_cpl_valid !== 1'b1) begin
+            bench_error($sformatf("%s: no completion offered within 2 us", name));
+        end
+        returns = partner_credit_slots;
+        if (!partner.queue_ignored_data(1, 0)) begin
+            bench_error($sformatf("%s: no ID free for a stray DATA", name));
+        end
+        #(400.0);
+        if (partner_credit_slots != returns) begin
+            bench_error($sformatf("%s: %0d CREDIT slots while the only staging slot waited at the port", name,
+                                  partner_credit_slots - returns));
+        end
+        cpl_ready_forced_low = 0;
+        drain(5000.0);
+        #(200.0);
+        if (partner_credit_slots != returns + 1 || partner.credits_available != 1) begin
+            bench_error($sformatf("%s: %0d CREDIT slots after the data beat was taken, partner at %0d credits", name,
+                                  partner_credit_slots - returns, partner.credits_available));
+        end
+    endtask
+
     function automatic void require_payload_starts();
         if (receive_payload_starts != 8'hFF || transmit_payload_starts != 8'hFF) begin
             bench_error($sformatf("payload start slots covered: receive %b, transmit %b", receive_payload_starts,
@@ -939,6 +1074,8 @@
 
     int retry_plan[3] = '{1, 0, 5};
     int credit_plan[2] = '{0, 100};
+    int stray_credit_plan[4] = '{8, 20, 2, 0};
+    real stray_reset_delay_ns[4] = '{0.0, 0.5, 1.0, 1.5};
 
     task automatic run_config();
         int probe;
@@ -1030,6 +1167,17 @@
             drain(20000.0);
         end
 
+        // DATA_CREDITS written in the slot before a stray DATA, and the link reset while that DATA's credit may
+        // still be gathered: the next grant is the new value, with the stray credit inside it
+        $display("%0.1f ns: DATA_CREDITS written beside a stray DATA", $realtime);
+        foreach (stray_credit_plan[i]) begin
+            stray_then_link_reset(stray_reset_delay_ns[i], stray_credit_plan[i]);
+            for (int k = 0; k < 8; k++) begin
+                void'(queue_request(2'b01, 2'd0, unique_address()));
+            end
+            drain(20000.0);
+        end
+
         // a core reset brings every register back: ORDER 0 lets channel 1 pass channel 0
         $display("%0.1f ns: a core reset brings every register back", $realtime);
         config_queue.push_back({4'd0, 16'h0010});
@@ -1303,7 +1451,16 @@
         partner_sweep = SWEEP_OFF;
     endtask
 
+    localparam int STRAY_STEPS = 24;
+    localparam real REUSE_OFFER_NS = 0.0;
+    localparam int BLIND_GAP_SLOTS = 24;
+    localparam int STRAY_FIRST_CYCLE = 4;
+
     task automatic run_meeting();
+        int  taken[$];
+        real burst_before;
+        real burst_after;
+        int  credits_lost;
         partner_delay_ns = 40.0;
         partner_split_percent = 0;
         start_bench(300.0, 6.0);
@@ -1404,8 +1561,9 @@
         if (partner_ignored_data_queue.size() != 0 || partner_ignored_since_grant != 5) begin
             bench_error($sformatf("%0d ignored DATA messages sent, 5 planned", partner_ignored_since_grant));
         end
-        if (partner.credits_in_use() != 5) begin
-            bench_error($sformatf("%0d credits out after 5 ignored DATA messages", partner.credits_in_use()));
+        if (partner.credits_in_use() != 0) begin
+            bench_error($sformatf("%0d credits out after 5 ignored DATA messages, all must be back",
+                                  partner.credits_in_use()));
         end
         partner_data_first_percent = 50;
         partner_split_fixed_ns = 0.0;
@@ -1413,14 +1571,104 @@
         // after the next link up all 64 staging slots must be free again
         pulse_reset(TX, reset_length_ns(TX));
         wait_link_up(20000.0);
-        partner_hold = 1;
-        for (int k = 0; k < 64; k++) begin
-            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
+        read_burst(burst_before);
+
+        // stray DATA with all 64 credits at the partner: an ID not in use, DATA for an open write, and a second
+        // DATA for a read whose first is staged
+        #(300.0);
+        if (partner.credits_available != 64) begin
+            bench_error($sformatf("%0d credits at the partner on an idle link, 64 expected", partner.credits_available));
         end
-        wait_held(64, 5000.0);
+        stray_comes_back(1, "ID not in use");
+        partner_hold = 1;
+        void'(queue_request(2'b10, 2'(random_below(4)), unique_address()));
+        void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
+        wait_held(2, 5000.0);
+        partner.take_held(taken);
         partner_hold = 0;
-        partner_release = 1;
-        drain(20000.0);
+        stray_comes_back(0, "DATA for a write");
+        partner_data_first_percent = 100;
+        partner_split_fixed_ns = 600.0;
+        partner.plan_answer(taken[1], $realtime);
+        #(100.0);
+        stray_comes_back(2, "second DATA for a read");
+        partner.plan_answer(taken[0], $realtime);
+        drain(5000.0);
+        partner_data_first_percent = 50;
+        partner_split_fixed_ns = 0.0;
+
+        // a hundred stray DATA in a row: every credit comes back, so the read rate holds
+        for (int k = 0; k < 100; k++) begin
+            partner_ignored_data_queue.push_back(1);
+        end
+        begin
+            real limit = $realtime + 5000.0;
+            while (partner_ignored_data_queue.size() != 0 && $realtime < limit) begin
+                #(20.0);
+            end
+        end
+        if (partner_ignored_data_queue.size() != 0) begin
+            bench_error($sformatf("%0d of 100 stray DATA not sent for want of credits", partner_ignored_data_queue.size()));
+            partner_ignored_data_queue.delete();
+        end
+        #(300.0);
+        if (partner.credits_available != 64) begin
+            bench_error($sformatf("%0d credits at the partner after 100 stray DATA, 64 expected", partner.credits_available));
+        end
+        read_burst(burst_after);
+        $display("64 reads answered at once: %0.1f ns before the stray DATA, %0.1f ns after", burst_before, burst_after);
+        if (burst_after > 1.1 * burst_before + 20.0) begin
+            bench_error($sformatf("64 reads took %0.1f ns after 100 stray DATA, %0.1f ns before", burst_after, burst_before));
+        end
+
+        // a stray DATA in the cycle in which a read's data beat is taken at the port, and with a RETRY that drops
+        // staged data ahead of it, so that two or three credits are gathered in one cycle
+        credits_lost = 0;
+        for (int step = 0; step < STRAY_STEPS; step++) begin
+            real pins_ns;
+            int  retry_gap = (step % 4 == 0) ? -1 : 8 + 2 * (step % 4);
+            partner_hold = 1;
+            void'(queue_request(2'b01, 2'd0, unique_address()));
+            void'(queue_request(2'b01, 2'd1, unique_address()));
+            wait_held(2, 5000.0);
+            partner.take_held(taken);
+            partner_hold = 0;
+            cpl_stall_after_header = 1;
+            partner.plan_answer(taken[0], $realtime);
+            if (retry_gap >= 0) begin
+                partner.send_data(taken[1], random_line());
+            end
+            while (port_slots_held != 1) begin
+                @(posedge core_clk);
+            end
+            #(60.0);
+            partner_stray_column = -1;
+            if (retry_gap >= 0) begin
+                partner.send_retry_then_stray(taken[1], retry_gap);
+            end else begin
+                partner_ignored_data_queue.push_back(1);
+            end
+            wait_stray_at_pins(pins_ns);
+            @(posedge core_clk);
+            while ($realtime < pins_ns + real'(STRAY_FIRST_CYCLE + step / 4) * core_period_ns) begin
+                @(posedge core_clk);
+            end
+            #(0.1);
+            $display("%0.1f ns: data beat released %0.2f ns after a stray DATA reached the pins", $realtime,
+                     $realtime - pins_ns);
+            cpl_stall_after_header = 0;
+            cpl_ready_forced_low = 0;
+            if (retry_gap < 0) begin
+                partner.plan_answer(taken[1], $realtime);
+            end
+            drain(5000.0);
+            #(100.0);
+            if (partner.credits_in_use() != credits_lost) begin
+                bench_error($sformatf("step %0d: %0d credits lost with a stray DATA beside a freed slot", step,
+                                      partner.credits_in_use() - credits_lost));
+                credits_lost = partner.credits_in_use();
+            end
+        end
         finish_checks();
     endtask
 
@@ -1483,6 +1731,12 @@
         partner_data_first_percent = 50;
         partner_split_fixed_ns = 0.0;
 
+        // stray_credit_dropped: the link falls around the cycle in which a stray DATA's credit is gathered, so
+        // the credit is gathered and dropped, or sent on the old link; the grant covers it either way
+        for (int step = 0; step < 13; step++) begin
+            stray_then_link_reset(-1.0 + 0.25 * real'(step), -1);
+        end
+
         // credit_held_slot: a read's data beat, then a whole read, held at the port through a link reset
         for (int plan = 0; plan < 2; plan++) begin
             partner_hold = 1;
@@ -1558,8 +1812,167 @@
             void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
         end
         drain(10000.0);
+
+        // credit_rule_broken: at DATA_CREDITS 4 the partner spends every credit on four staged reads, then sends
+        // DATA for four more reads and two stray DATA with no credit. None may be staged or return a credit
+        config_queue.push_back({4'd2, 16'd4});
+        #(300.0);
+        pulse_reset(TX, reset_length_ns(TX));
+        wait_link_up(20000.0);
+        #(300.0);
+        begin
+            int taken[$];
+            int returns;
+            partner_hold = 1;
+            for (int k = 0; k < 8; k++) begin
+                void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
+            end
+            wait_held(8, 5000.0);
+            partner.take_held(taken);
+            partner_hold = 0;
+            for (int k = 0; k < 4; k++) begin
+                partner.send_data(taken[k], random_line());
+            end
+            #(200.0);
+            if (partner.credits_available != 0) begin
+                bench_error($sformatf("%0d credits left after four staged reads at DATA_CREDITS 4",
+                                      partner.credits_available));
+            end
+            returns = partner_credit_slots;
+            for (int k = 0; k < 6; k++) begin
+                if (!partner.queue_ignored_data((k < 4) ? 3 : 1, 0)) begin
+                    bench_error("no read left for a DATA sent without a credit");
+                end
+            end
+            #(400.0);
+            if (partner_credit_slots != returns) begin
+                bench_error($sformatf("%0d CREDIT slots after DATA sent without a credit", partner_credit_slots - returns));
+            end
+
+            // the staged reads end, their credits let the other four be answered, and those complete with
+            // their own data, since none of the DATA sent without a credit was staged
+            for (int k = 0; k < 4; k++) begin
+                partner.send_response(taken[k]);
+            end
+            #(200.0);
+            for (int k = 4; k < 8; k++) begin
+                partner.plan_answer(taken[k], $realtime);
+            end
+            drain(10000.0);
+        end
         config_queue.push_back({4'd2, 16'd0});
         #(300.0);
+        pulse_reset(TX, reset_length_ns(TX));
+        wait_link_up(20000.0);
+        #(300.0);
+
+        // credits_reuse: a DATA for ID 0, which the partner does not hold, reaches the pins as a read that takes
+        // ID 0 is offered. The read must complete with that DATA's payload, and its own DATA must return its credit
+        begin
+            int         taken[$];
+            int         index;
+            real        pins_ns;
+            bit [511:0] payload = random_line();
+            partner_hold = 1;
+            partner_stray_column = -1;
+            if (!partner.queue_data_for_id(0, payload)) begin
+                bench_error("credits_reuse: no credit for the DATA of ID 0");
+            end
+            wait_stray_at_pins(pins_ns);
+            while ($realtime < pins_ns + REUSE_OFFER_NS) begin
+                @(posedge core_clk);
+            end
+            index = queue_request(2'b01, 2'd0, unique_address());
+            wait_held(1, 5000.0);
+            partner.take_held(taken);
+            partner_hold = 0;
+            $display("credits_reuse: READ of ID %0d at the partner %0.1f ns after its DATA reached the pins",
+                     requests[index].id, requests[index].sent_ns - pins_ns);
+            if (requests[index].id != 0) begin
+                bench_error($sformatf("credits_reuse: the read took ID %0d, 0 expected", requests[index].id));
+            end
+            partner.send_data(index, random_line());
+            partner.final_data[index] = payload;
+            partner.send_response(index);
+            drain(5000.0);
+            #(200.0);
+            if (requests[index].completion_status != 0 || partner.credits_in_use() != 0) begin
+                bench_error($sformatf("credits_reuse: read ended with status %0d, %0d credits out",
+                                      requests[index].completion_status, partner.credits_in_use()));
+            end
+        end
+
+        // credits_rewrite: DATA_CREDITS 1 written in the partner's first data block after link up. The first
+        // CREDIT must still grant 64, the next link up 1, and the partner may then hold no more than one credit
+        pulse_reset(TX, reset_length_ns(TX));
+        while (partner_up) begin
+            @(posedge core_clk);
+        end
+        config_queue.push_back({4'd2, 16'd1});
+        wait_link_up(20000.0);
+        #(300.0);
+        if (partner_config_before_grant != 1 || partner.credits_available != 64) begin
+            bench_error($sformatf("credits_rewrite: %0d DATA_CREDITS writes before the grant, partner at %0d credits",
+                                  partner_config_before_grant, partner.credits_available));
+        end
+        pulse_reset(TX, reset_length_ns(TX));
+        wait_link_up(20000.0);
+        #(300.0);
+
+        // credits_uncredited and credits_unspent at DATA_CREDITS 1, the second after a stray DATA's credit has
+        // come back
+        stray_beside_held_slot("credits_uncredited");
+        stray_comes_back(1, "credits_unspent");
+        stray_beside_held_slot("credits_unspent");
+        if (partner_credits_peak != 1) begin
+            bench_error($sformatf("credits_rewrite: the partner held up to %0d credits at DATA_CREDITS 1",
+                                  partner_credits_peak));
+        end
+
+        // credits_blind: at DATA_CREDITS 1 the partner sends a stray DATA without a credit while the grant is on
+        // its way. Its credit comes back, so the partner holds 2 and the block counts 1. Of two reads' DATA the
+        // second is then ignored, and that read ends only at the next link reset, with status 3
+        partner_blind_gap = BLIND_GAP_SLOTS;
+        pulse_reset(TX, reset_length_ns(TX));
+        wait_link_up(20000.0);
+        #(300.0);
+        begin
+            int taken[$];
+            if (partner_blind_data != 1 || partner.credits_available != 2) begin
+                bench_error($sformatf("credits_blind: %0d DATA sent while the grant was on its way, partner at %0d credits, 2 expected",
+                                      partner_blind_data, partner.credits_available));
+            end
+            partner_hold = 1;
+            for (int k = 0; k < 2; k++) begin
+                void'(queue_request(2'b01, 2'd0, unique_address()));
+            end
+            wait_held(2, 5000.0);
+            partner.take_held(taken);
+            partner_hold = 0;
+            for (int k = 0; k < 2; k++) begin
+                partner.send_data(taken[k], random_line());
+            end
+            #(100.0);
+            for (int k = 0; k < 2; k++) begin
+                partner.send_response(taken[k]);
+            end
+            #(400.0);
+            if (requests[taken[0]].state != REQUEST_DONE || requests[taken[1]].state != REQUEST_ACCEPTED ||
+                partner.credits_in_use() != 1) begin
+                bench_error($sformatf("credits_blind: reads in states %0d and %0d, %0d credits out, expected the first done, the second open and 1 out",
+                                      requests[taken[0]].state, requests[taken[1]].state, partner.credits_in_use()));
+            end
+            config_queue.push_back({4'd2, 16'd0});
+            #(300.0);
+            pulse_reset(TX, reset_length_ns(TX));
+            drain(5000.0);
+            wait_link_up(20000.0);
+            if (requests[taken[1]].completion_status != 3) begin
+                bench_error($sformatf("credits_blind: the read whose DATA was ignored ended with status %0d",
+                                      requests[taken[1]].completion_status));
+            end
+        end
+        #(300.0);
 
         // lrst_ack_round: the link falls again in each cycle after the block has stopped LRST_REQ
         for (int step = 0; step < 16; step++) begin
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -115,6 +115,7 @@
 
     // times at which each column of the partner's stream reached the pins on its latest lane
     real column_ns [COLUMN_RING];
+    real column_first_ns [COLUMN_RING];
     int  column_tag [COLUMN_RING];
 
     function automatic void note_column(int column, real now);
@@ -122,6 +123,7 @@
         if (column_tag[slot] != column) begin
             column_tag[slot] = column;
             column_ns[slot] = now;
+            column_first_ns[slot] = now;
         end else if (now > column_ns[slot]) begin
             column_ns[slot] = now;
         end
@@ -135,6 +137,15 @@
         return column_ns[slot];
     endfunction
 
+    // the time at which the earliest lane showed the column
+    function automatic real column_first_time(int column);
+        int slot = column % COLUMN_RING;
+        if (column < 0 || column_tag[slot] != column) begin
+            return -1.0;
+        end
+        return column_first_ns[slot];
+    endfunction
+
     // knobs set by the test and read by the link partner
     real partner_delay_ns = 100.0;
     real partner_delay_spread_ns = 0.0;
@@ -169,6 +180,13 @@
     int  partner_ignored_data_sent = 0;
     int  partner_ignored_since_grant = 0;
     int  partner_ignored_data_queue[$];
+    int  partner_data_without_credit = 0;
+    int  partner_stray_column = -1;
+    int  partner_credit_slots = 0;
+    int  partner_credits_peak = 0;
+    int  partner_blind_gap = -1;
+    int  partner_blind_data = 0;
+    int  partner_config_before_grant = 0;
     int  partner_mark_swap_lane = -1;
 
     // answer plans that place every message at a chosen slot position
