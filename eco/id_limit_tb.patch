diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -163,13 +163,13 @@
      - 12,951
      - 2.2 s
    * - +test=config
-     - CONFIG writes of ORDER, RETRY_LIMIT and DATA_CREDITS with entries outstanding, an ignored register number, a core reset that restores every register, then ORDER written from slot 3 of a flit
-     - 11,557
-     - 2.8 s
+     - CONFIG writes of ORDER, RETRY_LIMIT and DATA_CREDITS with entries outstanding, an ignored register number, ID_LIMIT and DATA_CREDITS in one flit, a stream of reads under ID_LIMIT 8, a core reset that restores every register, then ORDER written from slot 3 of a flit
+     - 18,221
+     - 4.3 s
    * - +test=reset_alone
-     - minimum-length reset of core, each lane and tx in turn, in mid-traffic, with a request offered in the first cycle after each
-     - 7,669
-     - 1.5 s
+     - minimum-length reset of core, each lane and tx in turn, in mid-traffic under ID_LIMIT, with a request offered in the first cycle after each and a register written in the partner's first slot
+     - 7,325
+     - 1.8 s
    * - +test=reset_sweep
      - 24 minimum-length resets of a lane, tx, core or all together, placed 0 to 3.4 ns after a core edge in 0.31 ns steps
      - 10,137
@@ -191,9 +191,9 @@
      - 24,396
      - 4.0 s
    * - +test=meeting
-     - the cases of Where requests meet that other runs leave out (see below)
-     - 8,276
-     - 1.6 s
+     - the cases of Where requests meet that other runs leave out (see below), ID_LIMIT among them
+     - 20,214
+     - 5.2 s
    * - +test=model_cases
      - the counterexamples of the protocol models (see below)
      - 17,806
@@ -793,6 +793,145 @@
    * - release 1.2 whose grant is set four cycles into the CREDIT state instead of on entry
      - model_cases fails with 6 errors, the first ``link-up CREDIT grants 1, DATA_CREDITS gives 64 and the port holds 0 slots`` at credits_rewrite's first link up, then ``credits_rewrite: 1 DATA_CREDITS writes before the grant, partner at 1 credits`` and errors in credits_blind, whose early DATA returned no credit
 
+Release 1.4 bench
+-----------------
+
+Release 1.4 adds ID_LIMIT, register 3, which keeps new requests to the IDs
+below its value (*Interface of link_tracker*, sections Configuration registers
+and Ordering). The release 1.4 RTL is a patch on release 1.3, and so is its
+bench. ``eco/id_limit_tb.patch`` holds the changes to tb/, and ``make
+eco-sources`` applies both patches to copies under build/eco/src, which the
+sign-off configuration ``signoff/link_tracker_eco.toml`` runs. The bench keeps
+every check and run of release 1.3 and adds no run.
+
+The model follows ID_LIMIT as the partner writes it. DATA_CREDITS and ID_LIMIT
+share one value register, so the partner takes the value when the flit leaves.
+Of the CONFIG slots of one flit that write register 2 or 3, the last gives the
+value, and it goes to ID_LIMIT if any of them writes register 3. Register
+numbers 4 to 15 change nothing. A core reset sets ID_LIMIT to 0, and a link
+reset leaves it as it is.
+
+The bench cannot see the cycle d in which the block decodes a flit, nor the
+cycle in which it allocates an ID, so we bound both from what it does see:
+
+- The receive path brings a completion's last slot from the latest lane's pins
+  to the port within 15 core cycles, and the decode comes first. So d is at
+  most 15 cycles after the write's flit reaches the latest lane's pins, and the
+  value is in use by d + 3. A write may therefore apply from the time its flit
+  reaches the earliest lane's pins, and it has surely applied 18 core cycles
+  after the flit reaches the latest lane's pins.
+- A request is allocated after it is accepted and after the completion header
+  of its ID's last owner has been taken, and before its READ or WRITE reaches
+  the partner.
+
+Two checks follow in every run:
+
+- A request sent for the first time must have an ID below the highest limit
+  that can have applied at some time between those bounds. 0 and values of 124
+  and above allow every ID. A replay must keep its ID, as before.
+- With a limit L that has surely applied, and IDs 0 to L-1 all in use in two
+  cycles in a row, fab_req_ready must be low two cycles later. The bench counts
+  an ID as in use from the time its request reaches the partner to the cycle
+  its completion header is taken. The block allocates it earlier, so the check
+  can only miss a hold, never see one that is not there.
+
+An ID's life T starts at its allocation, which the bench cannot see. When the
+limit binds and a read always waits at the head of the intake, the
+specification has each ID taken again two cycles after its last completion
+header. For the read rate at a binding limit we therefore count T from two
+cycles after the previous owner's completion header to the new owner's.
+
+The cases below are added to existing runs.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Run
+     - How it is driven and checked
+   * - ID_LIMIT and DATA_CREDITS in one flit
+     - config
+     - three flits with two CONFIG slots each: DATA_CREDITS 20 then ID_LIMIT 3, ID_LIMIT 5 then DATA_CREDITS 2, and ID_LIMIT 16'h0106 then register 11. Each time exactly as many reads held at the partner as the new limit (3, 2 and 6) must reach it out of two more. A tx reset follows, and its grant must still be DATA_CREDITS as before the flits. After it, and after a DATA_CREDITS write alone, 6 of 8 held reads must reach the partner
+   * - ID_LIMIT 8 under a stream of reads
+     - config
+     - reads on channel 0 with distinct hashes, always one offered, answered 260 ns after they reach the partner, so that an ID lives about 300 ns. ID_LIMIT 8 is written with about 120 IDs in flight. Once the IDs of 8 and above have finished, no more than 8 may be in flight and the peak must be 8. Over the next 40 reads the mean interval between READs at the partner must be within 2% plus one cycle of max(4, T / (8 x 1.25 ns)). The mean time from a completion header to the READ that takes its ID again may exceed the acceptance-to-READ time of a single read on an idle link by no more than 6 cycles
+   * - core reset with ID_LIMIT 3
+     - config
+     - ID_LIMIT 3 joins the ORDER, RETRY_LIMIT and DATA_CREDITS writes before the core reset, and after it all 6 reads held at the partner must reach it (1 would mean ORDER kept its value, 3 ID_LIMIT)
+   * - ID_LIMIT 4 under 100 reads
+     - meeting
+     - 100 reads held at the partner, then ID_LIMIT 4 and 12 more reads. None of the 12 may reach the partner in the next 200 ns. Then all are answered, the 100 must end with status 0 and the 12 take IDs 0 to 3
+   * - ID_LIMIT meets an allocation
+     - meeting
+     - ID 0 held at the partner, ID_LIMIT 1 written, and a read offered 5 to 10 core cycles after the write's flit reaches the latest lane's pins, one step each. The read may take ID 1 only while the write can still be on its way. Both outcomes must be seen, and no read may take ID 1 after one has waited
+   * - ID_LIMIT meets a release
+     - meeting
+     - under ID_LIMIT 2 two reads hold IDs 0 and 1 and a third waits. ID 1's completion waits at the port, ID_LIMIT 1 is written, and the fabric takes the completion 3 to 8 cycles after the write's flit reaches the latest lane's pins. The waiting read may take ID 1 only while the write can still be on its way, with the same two rules
+   * - ID_LIMIT beside a held ORDER write and a replay
+     - meeting
+     - six reads held at the partner, a write of ORDER, then ID_LIMIT 1 and four reads. A RETRY for the read with ID 3 must bring its replay with ID 3 while the limit holds. ID 0 is answered first, and 300 ns later no read may have been accepted, since the ORDER write still waits. Then all six are answered, and the four reads must take ID 0 one after another
+   * - resets with ID_LIMIT set
+     - reset_alone
+     - ID_LIMIT 6 is written before the traffic. The partner writes a register in the first slot of its first data block after each reset: ID_LIMIT 6 after the core reset, ID_LIMIT 4, 6 and 5 after the resets of lanes 2 and 5 and of tx, and RETRY_LIMIT 3 after the others, whose links keep the limit. IDs 0 to L-1 must be all in use for at least 1,000 cycles of the run, which shows that the traffic keeps the limit binding
+
+The sustained read rate without a limit is the workload's, which is unchanged:
+one completion every 3.94 cycles at a 622.1 ns round trip.
+
+Results on the release 1.4 RTL (``make eco-sources``, then the sign-off command
+with design, bench and coverage): all twelve runs end in ``BENCH PASS``, and
+coverage reaches 97.2% of lines and 94.3% of branches. Under ID_LIMIT 8 the
+stream measured T = 300.4 ns over 41 lives and a read every 30.40 cycles,
+against 30.04 from the formula. It took 17.6 ns from a completion header to the
+READ that reused its ID, against 14.3 ns from acceptance to the READ of a single
+read on an idle link. In the sweeps a read offered 7.4 cycles after the write's
+flit reached the latest lane's pins took ID 1, and one offered at 8.5 cycles
+waited. A completion header taken 5.5 cycles after the flit let the waiting
+read take ID 1, and one taken at 7.0 cycles did not. Both changes lie well
+inside the 18 cycles that the model allows.
+
+The three faults below were planted by patching the release 1.4 RTL patch
+(*Release 1.4 patches*, section Planted faults) and run through the sign-off
+command's fault check, with all twelve runs:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Fault
+     - Result
+   * - the ID limit compare stuck at no limit
+     - config, reset_alone and meeting fail. The first error of config is ``ID_LIMIT: request 268 took ID 3, the limit allowed IDs below 3``, and that of reset_alone ``ID_LIMIT: fab_req_ready high with IDs 0 to 5 in use for two cycles before``
+   * - the register 3 decode removed
+     - the same three runs fail with the same first errors
+   * - ID_LIMIT not reset by a core reset
+     - config fails with ``ID_LIMIT: 3 of 6 reads reached the partner after a core reset, ID_LIMIT did not return to 0``, and the other runs pass
+
+The cases add 8,700 core cycles to the twelve runs (config from 13,443 to
+18,221, meeting from 15,945 to 20,214, reset_alone from 7,669 to 7,325), about
+5% of the 180,302 before. In sign-off runs on a shared machine the twelve runs
+took 41 s before the change and 43 s after it, and 47 s in a run that also
+measured coverage. The bench is therefore a little over the 40 s that the
+sign-off command advises, as the release 1.3 bench already was on a busy
+machine.
+
+Weaknesses of the release 1.4 cases:
+
+- The model lets a write apply anywhere in an 18-cycle window after its flit
+  reaches the pins, while the RTL applies it about 7 cycles after. A block that
+  applied the limit up to about 10 cycles late would pass the ID check. The
+  sweeps see the change move but judge it only against the same window.
+- The sweeps place the read by the cycle it is offered and the release by the
+  cycle the header is taken. The allocation and the decode cycle are not seen,
+  so "the same cycle" is met only as near as one sweep step.
+- T at the binding limit is counted from two cycles after the previous header,
+  so a slow reuse would lengthen T and the interval together and pass the rate
+  check. The reuse time against the idle link covers this only with an
+  allowance of 4 cycles over the two.
+- The hold check counts an ID from its request at the partner, which is later
+  than the allocation, so a hold that rises a cycle or two late is not seen.
+- A CONFIG write sent as the link goes down may be dropped by the block. The
+  model then allows both values until the next write, and no case writes
+  ID_LIMIT in that window.
+
 Running
 -------
 
diff -ruN a/tb/link_partner.sv b/tb/link_partner.sv
--- a/tb/link_partner.sv
+++ b/tb/link_partner.sv
@@ -679,6 +679,41 @@
         return due;
     endfunction
 
+    // DATA_CREDITS and ID_LIMIT share one value register, so the model takes them when their flit leaves
+    function automatic void push_config(bit [19:0] entry, int position);
+        if (grant_pending) begin
+            partner_config_before_grant++;
+        end
+        push_slot({4'h7, entry[19:16], 8'h00, entry[15:0]}, -1, (entry[19:16] == 4'd2 || entry[19:16] == 4'd3) ? 7 : 0,
+                  0, position);
+        case (entry[19:16])
+            4'd0: order_config_sent(entry[15:0], $realtime);
+            4'd1: retry_limit = int'(entry[3:0]);
+            default: ;
+        endcase
+    endfunction
+
+    // CONFIG slots that must share one flit, at slots 1, 3, 5 and so on
+    function automatic void queue_config_flit(bit [19:0] entries[$]);
+        foreach (entries[i]) begin
+            push_config(entries[i], 2 * i + 1);
+        end
+    endfunction
+
+    function automatic void send_retry(int index);
+        part_t part;
+        part.request = index;
+        part.id = requests[index].id;
+        part.due_ns = $realtime;
+        part.kind = PART_RETRY;
+        part.status = 0;
+        part.data = '0;
+        part.position = -1;
+        part.shape = SHAPE_PLAIN;
+        part.gap = 0;
+        pending.push_back(part);
+    endfunction
+
     // move due parts into the slot stream
     function automatic void release_parts();
         real now = $realtime;
@@ -723,17 +758,7 @@
         end
 
         if (state == PARTNER_UP && config_queue.size() > 0) begin
-            bit [19:0] entry = config_queue.pop_front();
-            if (grant_pending) begin
-                partner_config_before_grant++;
-            end
-            push_slot({4'h7, entry[19:16], 8'h00, entry[15:0]}, -1, 0, 0, config_position);
-            case (entry[19:16])
-                4'd0: order_config_sent(entry[15:0], now);
-                4'd1: retry_limit = int'(entry[3:0]);
-                4'd2: data_credits_register = int'(entry[6:0]);
-                default: ;
-            endcase
+            push_config(config_queue.pop_front(), config_position);
         end
 
         if (state == PARTNER_UP && partner_junk_percent > 0 && random_chance(partner_junk_percent)) begin
@@ -765,6 +790,9 @@
 
     function automatic bit [255:0] next_flit(int column);
         bit [255:0] slots;
+        bit shared_written = 0;
+        bit shared_to_limit = 0;
+        int shared_value = 0;
         for (int s = 0; s < 8; s++) begin
             if (slot_queue.size() > 0 && slot_queue[0].position >= 0 && slot_queue[0].position != s) begin
                 slots[32*s +: 32] = '0;
@@ -789,6 +817,14 @@
                         bench_error("a DATA meant to meet the grant on its way left after the grant arrived");
                     end
                 end
+                if (entry.event_kind == 7) begin
+                    shared_written = 1;
+                    shared_value = int'(entry.value[6:0]);
+                    if (entry.value[27:24] == 4'd3) begin
+                        shared_to_limit = 1;
+                    end
+                    partner_config_column = column;
+                end
                 slot_sent(entry, column);
             end else if (partner_idle_junk_percent > 0 && state == PARTNER_UP &&
                          random_chance(partner_idle_junk_percent)) begin
@@ -797,6 +833,9 @@
                 slots[32*s +: 32] = '0;
             end
         end
+        if (shared_written) begin
+            shared_value_written(shared_to_limit, shared_value, column);
+        end
         return slots;
     endfunction
 
diff -ruN a/tb/link_tracker_tb.sv b/tb/link_tracker_tb.sv
--- a/tb/link_tracker_tb.sv
+++ b/tb/link_tracker_tb.sv
@@ -4,8 +4,6 @@
     timeprecision 1ps;
     import link_tracker_ref_pkg::*;
 
-    localparam int LATENCY_BOUND = 15;
-    localparam int ENTRIES_PLANNED = 124;
     localparam int CORE = 9;
     localparam int TX = 8;
 
@@ -147,6 +145,7 @@
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("period_ns=%f", core_period_ns));
+        model_core_period_ns = core_period_ns;
         partner_debug = $test$plusargs("debug");
         random_seed(seed);
         model_reset();
@@ -296,6 +295,9 @@
     int  cpl_ready_percent = 100;
     bit  cpl_ready_forced_low = 0;
     bit  cpl_stall_after_header = 0;
+    bit [2:0] limit_full_history = '0;
+    int       limit_full_value = 0;
+    int       limit_full_cycles = 0;
 
     function automatic void completion_latency(int index);
         real pin_ns;
@@ -515,6 +517,32 @@
         if (order_window && outstanding.size() == 0 && now > order_sent_ns + 300.0) begin
             order_window = 0;
         end
+
+        // ID limit hold: every ID below a settled limit in use for two cycles keeps fab_req_ready low
+        limit_resolve();
+        begin
+            int limit;
+            bit full;
+            full = 0;
+            if (limit_settled(now, limit) && limit > 0 && limit < ENTRIES_PLANNED) begin
+                full = 1;
+                for (int i = 0; i < limit; i++) begin
+                    if (id_owner[i] < 0) begin
+                        full = 0;
+                        break;
+                    end
+                end
+            end
+            if (outputs_judged && !core_window && limit_full_history[2:1] == 2'b11 && fab_req_ready === 1'b1) begin
+                bench_error($sformatf("ID_LIMIT: fab_req_ready high with IDs 0 to %0d in use for two cycles before",
+                                      limit_full_value - 1));
+            end
+            limit_full_history = {limit_full_history[1:0], full};
+            if (full) begin
+                limit_full_value = limit;
+                limit_full_cycles++;
+            end
+        end
     end
 
     // progress lines for debugging
@@ -932,6 +960,57 @@
         return (times[last] - times[first]) / real'(last - first) / core_period_ns;
     endfunction
 
+    // ID_LIMIT helpers
+
+    function automatic int ids_in_flight();
+        int count = 0;
+        for (int i = 0; i < ID_COUNT; i++) begin
+            if (id_owner[i] >= 0) begin
+                count++;
+            end
+        end
+        return count;
+    endfunction
+
+    // returns once every ID_LIMIT write sent so far has surely applied
+    task automatic wait_limit_settled(int writes_before, string what);
+        real limit_ns = $realtime + 3000.0;
+        int  value;
+        while (limit_value.size() <= writes_before || !limit_settled($realtime, value)) begin
+            if ($realtime > limit_ns) begin
+                bench_error($sformatf("%s: the ID_LIMIT write did not apply within 3 us", what));
+                return;
+            end
+            @(posedge core_clk);
+        end
+    endtask
+
+    task automatic write_limit(int value);
+        int writes = limit_value.size();
+        config_queue.push_back({4'd3, 16'(value)});
+        wait_limit_settled(writes, $sformatf("ID_LIMIT %0d", value));
+    endtask
+
+    // reads held at the partner: exactly as many as the limit allows must reach it
+    task automatic limit_probe(int expected, int count, string what);
+        partner_hold = 1;
+        for (int k = 0; k < count; k++) begin
+            void'(queue_request(2'b01, 2'd0, unique_address()));
+        end
+        if (expected >= count) begin
+            wait_held(count, 2000.0);
+        end else begin
+            #(200.0);
+        end
+        if (partner_held_count != ((expected < count) ? expected : count)) begin
+            bench_error($sformatf("ID_LIMIT: %s: %0d of %0d held reads reached the partner, %0d expected", what,
+                                  partner_held_count, count, (expected < count) ? expected : count));
+        end
+        partner_hold = 0;
+        partner_release = 1;
+        drain(5000.0);
+    endtask
+
     // runs
 
     task automatic run_workload();
@@ -1072,6 +1151,170 @@
         require_payload_starts();
     endtask
 
+    // flits that write the shared value register, and the ID_LIMIT each leaves
+    bit [19:0] shared_flits [3][2] = '{'{{4'd2, 16'd20}, {4'd3, 16'd3}},
+                                       '{{4'd3, 16'd5}, {4'd2, 16'd2}},
+                                       '{{4'd3, 16'h0106}, {4'd11, 16'd1}}};
+    int        shared_limits [3] = '{3, 2, 6};
+
+    task automatic limit_shared_flits();
+        foreach (shared_limits[i]) begin
+            bit [19:0] entries[$];
+            int        writes = limit_value.size();
+            entries.push_back(shared_flits[i][0]);
+            entries.push_back(shared_flits[i][1]);
+            partner.queue_config_flit(entries);
+            wait_limit_settled(writes, $sformatf("shared flit %0d", i));
+            limit_probe(shared_limits[i], shared_limits[i] + 2, $sformatf("shared flit %0d", i));
+        end
+
+        // DATA_CREDITS kept its value through those flits, which the partner checks at the grant. ID_LIMIT
+        // stays over the link reset, and a DATA_CREDITS write alone leaves it
+        pulse_reset(TX, reset_length_ns(TX));
+        wait_link_up(20000.0);
+        config_queue.push_back({4'd2, 16'd30});
+        #(200.0);
+        limit_probe(6, 8, "after a tx reset and a DATA_CREDITS write");
+        config_queue.push_back({4'd2, 16'd0});
+        write_limit(0);
+    endtask
+
+    // ID_LIMIT 8 under a stream of reads that live about 300 ns. Allocation is not visible, so an ID's life T
+    // starts two cycles after its previous owner's completion header, where the limit has a read waiting for it.
+    task automatic limit_stream();
+        localparam int LIMIT = 8;
+        localparam int REUSE_ALLOWANCE = 4;
+        localparam int LIVES = 40;
+        real idle_sum = 0.0;
+        real saved_delay = partner_delay_ns;
+        real saved_spread = partner_delay_spread_ns;
+        int  saved_split = partner_split_percent;
+        real limit_ns;
+        int  flying_before;
+        int  from;
+        int  peak = 0;
+        bit  over = 0;
+
+        // single reads on an idle link, from acceptance to the READ at the partner
+        for (int i = 0; i < 4; i++) begin
+            int index;
+            #(40.0);
+            index = queue_request(2'b01, 2'd0, unique_address());
+            drain(2000.0);
+            idle_sum += requests[index].sent_ns - requests[index].accept_ns;
+        end
+
+        partner_delay_ns = 260.0;
+        partner_delay_spread_ns = 0.0;
+        partner_split_percent = 0;
+        traffic_read_percent = 100;
+        traffic_collide_percent = 0;
+        traffic_channel_percent = '{100, 0, 0, 0};
+        traffic_on = 1;
+        #(400.0);
+        flying_before = ids_in_flight();
+        write_limit(LIMIT);
+
+        // the IDs of 8 and above finish
+        limit_ns = $realtime + 3000.0;
+        forever begin
+            bit high = 0;
+            for (int i = LIMIT; i < ID_COUNT; i++) begin
+                high |= id_owner[i] >= 0;
+            end
+            if (!high) begin
+                break;
+            end
+            if ($realtime > limit_ns) begin
+                bench_error("ID_LIMIT 8: IDs of 8 and above still in flight 3 us after the write");
+                break;
+            end
+            @(posedge core_clk);
+        end
+
+        from = request_count;
+        limit_ns = $realtime + 20000.0;
+        while (request_count < from + LIVES + LIMIT && $realtime < limit_ns) begin
+            int flying = ids_in_flight();
+            peak = (flying > peak) ? flying : peak;
+            if (flying > LIMIT && !over) begin
+                bench_error($sformatf("ID_LIMIT 8: %0d IDs in flight", flying));
+                over = 1;
+            end
+            @(posedge core_clk);
+        end
+        traffic_on = 0;
+        drain(5000.0);
+        partner_delay_ns = saved_delay;
+        partner_delay_spread_ns = saved_spread;
+        partner_split_percent = saved_split;
+        traffic_read_percent = 50;
+        traffic_channel_percent = '{25, 25, 25, 25};
+
+        // lives of the measured reads, each against the previous owner of its ID
+        begin
+            real previous_header [ID_COUNT];
+            real life_sum = 0.0;
+            real reuse_sum = 0.0;
+            int  lives = 0;
+            real first_sent = -1.0;
+            real last_sent = 0.0;
+            int  sent_count = 0;
+            real interval;
+            real life;
+            real expected;
+            for (int i = 0; i < ID_COUNT; i++) begin
+                previous_header[i] = -1.0;
+            end
+            // LIVES intervals, a whole number of rounds of the L IDs
+            for (int i = (from > 400) ? from - 400 : 0; i <= from + LIVES; i++) begin
+                int id = requests[i].id;
+                if (id < 0) begin
+                    continue;
+                end
+                if (i >= from) begin
+                    if (first_sent < 0.0) begin
+                        first_sent = requests[i].sent_ns;
+                    end
+                    last_sent = requests[i].sent_ns;
+                    sent_count++;
+                    if (previous_header[id] >= 0.0) begin
+                        life_sum += requests[i].header_ns - previous_header[id] - 2.0 * core_period_ns;
+                        reuse_sum += requests[i].sent_ns - previous_header[id];
+                        lives++;
+                    end
+                end
+                previous_header[id] = requests[i].header_ns;
+            end
+            if (lives < LIVES / 2 || sent_count <= LIVES) begin
+                bench_error($sformatf("ID_LIMIT 8: only %0d lives measured over %0d reads", lives, sent_count));
+                return;
+            end
+            interval = (last_sent - first_sent) / real'(sent_count - 1) / core_period_ns;
+            life = life_sum / real'(lives);
+            expected = life / (real'(LIMIT) * core_period_ns);
+            expected = (expected > 4.0) ? expected : 4.0;
+            $display("ID_LIMIT 8: %0d IDs in flight before the write, at most %0d after, T %0.1f ns over %0d lives, a read every %0.2f cycles against %0.2f, %0.1f ns from a completion header to the READ that reuses its ID (%0.1f ns from acceptance on an idle link)",
+                     flying_before, peak, life, lives, interval, expected, reuse_sum / real'(lives), idle_sum / 4.0);
+            if (peak != LIMIT) begin
+                bench_error($sformatf("ID_LIMIT 8: at most %0d IDs in flight, so the limit did not bind", peak));
+            end
+            if (interval > 1.02 * expected + 1.0 || interval < 0.98 * expected - 1.0) begin
+                bench_error($sformatf("ID_LIMIT 8: a read every %0.2f cycles, max(4, T / (L x 1.25 ns)) gives %0.2f",
+                                      interval, expected));
+            end
+
+            // The two cycles to reuse hide inside T as measured here, so the reuse is also timed against the
+            // idle link. The allowance over the two cycles is for a CREDIT slot that the freed read's data beat
+            // puts ahead of the READ in the transmit stream.
+            if (reuse_sum / real'(lives) > idle_sum / 4.0 + real'(2 + REUSE_ALLOWANCE) * core_period_ns) begin
+                bench_error($sformatf("ID_LIMIT 8: %0.1f ns from a completion header to the READ that reuses its ID, %0.1f ns on an idle link",
+                                      reuse_sum / real'(lives), idle_sum / 4.0));
+            end
+        end
+        write_limit(0);
+    endtask
+
     int retry_plan[3] = '{1, 0, 5};
     int credit_plan[2] = '{0, 100};
     int stray_credit_plan[4] = '{8, 20, 2, 0};
@@ -1178,20 +1421,34 @@
             drain(20000.0);
         end
 
-        // a core reset brings every register back: ORDER 0 lets channel 1 pass channel 0
+        // ID_LIMIT from flits that also write DATA_CREDITS, then a stream of reads under ID_LIMIT 8
+        $display("%0.1f ns: ID_LIMIT and DATA_CREDITS in one flit", $realtime);
+        limit_shared_flits();
+        $display("%0.1f ns: a stream of reads under ID_LIMIT 8", $realtime);
+        limit_stream();
+
+        // a core reset brings every register back: ORDER 0 lets channel 1 pass channel 0, and ID_LIMIT 0 lets
+        // all six reads reach the partner
         $display("%0.1f ns: a core reset brings every register back", $realtime);
         config_queue.push_back({4'd0, 16'h0010});
         config_queue.push_back({4'd1, 16'd7});
         config_queue.push_back({4'd2, 16'd12});
+        config_queue.push_back({4'd3, 16'd3});
         #(400.0);
         pulse_reset(CORE, reset_length_ns(CORE));
         wait_link_up(20000.0);
         partner_hold = 1;
         void'(queue_request(2'b01, 2'd0, unique_address()));
         void'(queue_request(2'b01, 2'd1, unique_address()));
-        wait_held(2, 3000.0, 1);
-        if (partner_held_count != 2) begin
+        for (int k = 0; k < 4; k++) begin
+            void'(queue_request(2'b01, 2'd0, unique_address()));
+        end
+        wait_held(6, 3000.0, 1);
+        if (partner_held_count == 1) begin
             bench_error("channel 1 held behind channel 0 after a core reset, ORDER did not return to 0");
+        end else if (partner_held_count != 6) begin
+            bench_error($sformatf("ID_LIMIT: %0d of 6 reads reached the partner after a core reset, ID_LIMIT did not return to 0",
+                                  partner_held_count));
         end
         partner_hold = 0;
         partner_release = 1;
@@ -1222,6 +1479,10 @@
         finish_checks();
     endtask
 
+    // registers written in the partner's first slot after each reset: ID_LIMIT after the core reset and after
+    // every third link reset, RETRY_LIMIT at its reset value after the others
+    int reset_limits[10] = '{6, 0, 0, 4, 0, 0, 6, 0, 0, 5};
+
     task automatic run_reset_alone();
         int order[10] = '{CORE, 0, 1, 2, 3, 4, 5, 6, 7, TX};
         partner_error_percent = 3;
@@ -1231,12 +1492,18 @@
         traffic_collide_percent = 10;
         cpl_ready_percent = 60;
         start_bench(300.0, 6.0);
+        write_limit(6);
         traffic_on = 1;
         foreach (order[i]) begin
             real phase = real'(random_below(2000)) / 1000.0;
             #(400.0 + real'(random_below(400)) + phase);
-            $display("reset of %s at %0.3f ns, %0d outstanding", domain_name(order[i]), $realtime, outstanding.size());
+            $display("reset of %s at %0.3f ns, %0d outstanding, ID_LIMIT %0d", domain_name(order[i]), $realtime,
+                     outstanding.size(), id_limit_register);
             pulse_reset(order[i], reset_length_ns(order[i]));
+            while (partner_up) begin
+                @(posedge core_clk);
+            end
+            config_queue.push_back((reset_limits[i] > 0) ? {4'd3, 16'(reset_limits[i])} : {4'd1, 16'd3});
             wait_link_up(20000.0);
         end
         #(500.0);
@@ -1245,6 +1512,12 @@
         if (link_reset_completions == 0) begin
             bench_error("no request ended with status 3 across the resets");
         end
+
+        // the traffic must have kept every ID below the limit in use for a good part of the run
+        $display("ID_LIMIT: IDs below the limit all in use for %0d cycles", limit_full_cycles);
+        if (limit_full_cycles < 1000) begin
+            bench_error($sformatf("ID_LIMIT: IDs below the limit all in use for only %0d cycles", limit_full_cycles));
+        end
     endtask
 
     task automatic run_reset_sweep();
@@ -1451,6 +1724,212 @@
         partner_sweep = SWEEP_OFF;
     endtask
 
+    localparam int LIMIT_STEPS = 6;
+    localparam int ALLOCATE_FIRST_CYCLE = 5;
+    localparam int RELEASE_FIRST_CYCLE = 3;
+
+    // ID_LIMIT 4 written under 100 reads held at the partner: they finish normally, and new reads wait for an ID
+    // below 4
+    task automatic limit_lowered();
+        int first = request_count;
+        int later;
+        partner_hold = 1;
+        for (int k = 0; k < 100; k++) begin
+            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
+        end
+        wait_held(100, 5000.0);
+        write_limit(4);
+        later = request_count;
+        for (int k = 0; k < 12; k++) begin
+            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
+        end
+        #(200.0);
+        if (partner_held_count != 100) begin
+            bench_error($sformatf("ID_LIMIT 4: %0d reads took an ID while IDs 0 to 99 were in use",
+                                  partner_held_count - 100));
+        end
+        partner_hold = 0;
+        partner_release = 1;
+        drain(20000.0);
+        for (int i = first; i < request_count; i++) begin
+            if (requests[i].completion_status != 0) begin
+                bench_error($sformatf("ID_LIMIT 4: read %0d ended with status %0d", i, requests[i].completion_status));
+            end
+            if (i >= later && requests[i].id >= 4) begin
+                bench_error($sformatf("ID_LIMIT 4: read %0d took ID %0d", i, requests[i].id));
+            end
+        end
+        write_limit(0);
+    endtask
+
+    // the time at which a column of the partner's stream reaches the latest lane's pins
+    task automatic wait_column_at_pins(int column, output real pins_ns);
+        real limit = $realtime + 2000.0;
+        pins_ns = -1.0;
+        while (column < 0 || column_first_time(column) < 0.0) begin
+            if ($realtime > limit) begin
+                bench_error("a CONFIG slot did not reach the pins within 2 us");
+                return;
+            end
+            @(posedge core_clk);
+            column = partner_config_column;
+        end
+        pins_ns = column_first_time(column);
+        for (int n = 0; n < 8; n++) begin
+            for (int m = 0; m < 8; m++) begin
+                if (column_first_time(column) + partner_skew_ns[n] - partner_skew_ns[m] > pins_ns) begin
+                    pins_ns = column_first_time(column) + partner_skew_ns[n] - partner_skew_ns[m];
+                end
+            end
+        end
+    endtask
+
+    // ID_LIMIT 1 written while ID 0 is in use, and a read offered a chosen number of cycles after the write's
+    // flit reaches the pins. The read takes ID 1 only if it was allocated before the write applied.
+    task automatic limit_meets_allocation();
+        int waited_from = -1;
+        bit took = 0;
+        for (int step = 0; step < LIMIT_STEPS; step++) begin
+            int  taken[$];
+            int  index;
+            real pins_ns;
+            real offered_ns;
+            partner_hold = 1;
+            void'(queue_request(2'b01, 2'd0, unique_address()));
+            wait_held(1, 2000.0);
+            partner_config_column = -1;
+            config_queue.push_back({4'd3, 16'd1});
+            wait_column_at_pins(-1, pins_ns);
+            while ($realtime < pins_ns + real'(ALLOCATE_FIRST_CYCLE + step) * core_period_ns) begin
+                @(posedge core_clk);
+            end
+            index = queue_request(2'b01, 2'd0, unique_address());
+            offered_ns = $realtime;
+            #(100.0);
+            $display("ID_LIMIT 1 meets an allocation: read offered %0.1f cycles after the write reached the pins, %s",
+                     (offered_ns - pins_ns) / core_period_ns,
+                     requests[index].sent ? $sformatf("took ID %0d", requests[index].id) : "waits");
+            if (requests[index].sent) begin
+                took = 1;
+                if (waited_from >= 0) begin
+                    bench_error($sformatf("ID_LIMIT 1: a read took ID %0d at step %0d, after a read waited at step %0d",
+                                          requests[index].id, step, waited_from));
+                end
+            end else if (waited_from < 0) begin
+                waited_from = step;
+            end
+            write_limit(0);
+            partner_hold = 0;
+            partner_release = 1;
+            drain(5000.0);
+        end
+        if (!took || waited_from < 0) begin
+            bench_error("ID_LIMIT 1: the sweep of reads around the write did not see both outcomes");
+        end
+    endtask
+
+    // ID_LIMIT lowered from 2 to 1 while a read waits for an ID and ID 1's completion waits at the port. The
+    // fabric takes it a chosen number of cycles after the write's flit reaches the pins, and the waiting read
+    // takes ID 1 only if that was before the write applied.
+    task automatic limit_meets_release();
+        int waited_from = -1;
+        bit took = 0;
+        write_limit(2);
+        for (int step = 0; step < LIMIT_STEPS; step++) begin
+            int  taken[$];
+            int  index;
+            real pins_ns;
+            partner_hold = 1;
+            void'(queue_request(2'b01, 2'd0, unique_address()));
+            void'(queue_request(2'b01, 2'd0, unique_address()));
+            wait_held(2, 2000.0);
+            partner.take_held(taken);
+            index = queue_request(2'b01, 2'd0, unique_address());
+            cpl_ready_forced_low = 1;
+            partner.plan_answer(taken[1], $realtime);
+            while (fab_cpl_valid !== 1'b1) begin
+                @(posedge core_clk);
+            end
+            partner_config_column = -1;
+            config_queue.push_back({4'd3, 16'd1});
+            wait_column_at_pins(-1, pins_ns);
+            while ($realtime < pins_ns + real'(RELEASE_FIRST_CYCLE + step) * core_period_ns) begin
+                @(posedge core_clk);
+            end
+            cpl_ready_forced_low = 0;
+            #(100.0);
+            $display("ID_LIMIT 1 meets a release: ID 1 free %0.1f cycles after the write reached the pins, the waiting read %s",
+                     (requests[taken[1]].header_ns - pins_ns) / core_period_ns,
+                     requests[index].sent ? $sformatf("took ID %0d", requests[index].id) : "waits");
+            if (requests[index].sent) begin
+                took = 1;
+                if (waited_from >= 0) begin
+                    bench_error($sformatf("ID_LIMIT 1: a read took ID %0d at step %0d, after a read waited at step %0d",
+                                          requests[index].id, step, waited_from));
+                end
+            end else if (waited_from < 0) begin
+                waited_from = step;
+            end
+            write_limit(2);
+            partner_hold = 0;
+            partner.plan_answer(taken[0], $realtime);
+            partner_release = 1;
+            drain(5000.0);
+        end
+        if (!took || waited_from < 0) begin
+            bench_error("ID_LIMIT 1: the sweep of releases around the write did not see both outcomes");
+        end
+        write_limit(0);
+    endtask
+
+    // ID_LIMIT 1 written while an ORDER write is held and a RETRY asks for a replay of ID 3. The replay keeps its
+    // ID, and the reads behind the ORDER write wait for an empty table and then take ID 0 one at a time.
+    task automatic limit_order_replay();
+        int taken[$];
+        int first;
+        int replayed;
+        partner_hold = 1;
+        for (int k = 0; k < 6; k++) begin
+            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
+        end
+        wait_held(6, 2000.0);
+        partner.take_held(taken);
+        config_queue.push_back({4'd0, 16'h0000});
+        #(100.0);
+        write_limit(1);
+        first = request_count;
+        for (int k = 0; k < 4; k++) begin
+            void'(queue_request(2'b01, 2'(random_below(4)), unique_address()));
+        end
+        replayed = taken[3];
+        partner.send_retry(replayed);
+        wait_held(1, 2000.0);
+        if (requests[replayed].sends != 2) begin
+            bench_error($sformatf("ID_LIMIT 1: no replay of ID %0d while the limit held", requests[replayed].id));
+        end
+
+        // ID 0 finishes first, and the table is still not empty
+        partner_hold = 0;
+        partner.plan_answer(taken[0], $realtime);
+        #(300.0);
+        if (requests[first].state != REQUEST_QUEUED) begin
+            bench_error("ID_LIMIT 1: a read was accepted while a write of ORDER waited for the table to drain");
+        end
+        foreach (taken[k]) begin
+            if (k != 0 && k != 3) begin
+                partner.plan_answer(taken[k], $realtime);
+            end
+        end
+        partner_release = 1;
+        drain(10000.0);
+        for (int i = first; i < request_count; i++) begin
+            if (requests[i].id != 0) begin
+                bench_error($sformatf("ID_LIMIT 1: read %0d took ID %0d", i, requests[i].id));
+            end
+        end
+        write_limit(0);
+    endtask
+
     localparam int STRAY_STEPS = 24;
     localparam real REUSE_OFFER_NS = 0.0;
     localparam int BLIND_GAP_SLOTS = 24;
@@ -1669,6 +2148,17 @@
                 credits_lost = partner.credits_in_use();
             end
         end
+
+        // ID_LIMIT lowered under IDs in use, written as an ID is allocated or released, and beside a held
+        // ORDER write and a replay
+        $display("%0.1f ns: ID_LIMIT 4 under 100 reads", $realtime);
+        limit_lowered();
+        $display("%0.1f ns: ID_LIMIT 1 around an allocation", $realtime);
+        limit_meets_allocation();
+        $display("%0.1f ns: ID_LIMIT 1 around a release", $realtime);
+        limit_meets_release();
+        $display("%0.1f ns: ID_LIMIT 1 beside a held ORDER write and a replay", $realtime);
+        limit_order_replay();
         finish_checks();
     endtask
 
diff -ruN a/tb/ref_model.sv b/tb/ref_model.sv
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -6,6 +6,7 @@
     localparam int MAX_REQUESTS = 32768;
     localparam int ID_COUNT = 128;
     localparam int COLUMN_RING = 16384;
+    localparam int ENTRIES_PLANNED = 124;
 
     typedef enum int {
         REQUEST_QUEUED,
@@ -182,6 +183,7 @@
     int  partner_ignored_data_queue[$];
     int  partner_data_without_credit = 0;
     int  partner_stray_column = -1;
+    int  partner_config_column = -1;
     int  partner_credit_slots = 0;
     int  partner_credits_peak = 0;
     int  partner_blind_gap = -1;
@@ -258,6 +260,110 @@
     int        link_reset_completions = 0;
     bit [19:0] tag_prefix = 20'h5A3C1;
 
+    // ID_LIMIT writes, each placed by the column of its flit. The bench cannot see the decode cycle d. The receive
+    // path brings a completion's last slot from the latest lane's pins to the port within LATENCY_BOUND cycles, so
+    // d is at most that long after the flit's column, and the limit applies by d + 3. A write may therefore apply
+    // from the time its column reaches the earliest lane until LIMIT_SETTLE_CYCLES after it reaches the latest.
+    localparam int LATENCY_BOUND = 15;
+    localparam int LIMIT_SETTLE_CYCLES = LATENCY_BOUND + 3;
+    real model_core_period_ns = 1.25;
+    int  id_limit_register = 0;
+    int  limit_value[$];
+    int  limit_column[$];
+    bit  limit_maybe_lost[$];
+    real limit_from_ns[$];
+    real limit_until_ns[$];
+    real id_free_ns [ID_COUNT];
+
+    // a CONFIG flit that wrote DATA_CREDITS or ID_LIMIT: the last such slot gives the value, and any ID_LIMIT slot
+    // among them sends it to ID_LIMIT
+    function automatic void shared_value_written(bit to_limit, int value, int column);
+        if (!to_limit) begin
+            data_credits_register = value;
+            return;
+        end
+        id_limit_register = value;
+        limit_value.push_back(value);
+        limit_column.push_back(column);
+        // the block drops the slots of a link that is going down, so such a write may never apply
+        limit_maybe_lost.push_back(link_dying);
+        limit_from_ns.push_back(1.0e18);
+        limit_until_ns.push_back(1.0e18);
+    endfunction
+
+    // place the writes whose columns have reached the pins
+    function automatic void limit_resolve();
+        for (int k = limit_value.size() - 1; k >= 0; k--) begin
+            real first;
+            real spread;
+            if (limit_from_ns[k] < 1.0e17) begin
+                break;
+            end
+            first = column_first_time(limit_column[k]);
+            if (first < 0.0) begin
+                continue;
+            end
+            spread = 0.0;
+            for (int n = 0; n < 8; n++) begin
+                for (int m = 0; m < 8; m++) begin
+                    if (partner_skew_ns[n] - partner_skew_ns[m] > spread) begin
+                        spread = partner_skew_ns[n] - partner_skew_ns[m];
+                    end
+                end
+            end
+            limit_from_ns[k] = first;
+            limit_until_ns[k] = first + spread + real'(LIMIT_SETTLE_CYCLES) * model_core_period_ns;
+        end
+    endfunction
+
+    function automatic int limit_bound(int value);
+        return (value == 0 || value >= ENTRIES_PLANNED) ? ID_COUNT : value;
+    endfunction
+
+    // the highest bound on IDs that the limit can have had at some time from from_ns to to_ns
+    function automatic int limit_allowed(real from_ns, real to_ns);
+        int best = 0;
+        for (int k = -1; k < limit_value.size(); k++) begin
+            int  value = (k < 0) ? 0 : limit_value[k];
+            real start = (k < 0) ? -1.0e18 : limit_from_ns[k];
+            real stop = 1.0e18;
+            for (int j = k + 1; j < limit_value.size(); j++) begin
+                if (!limit_maybe_lost[j]) begin
+                    stop = limit_until_ns[j];
+                    break;
+                end
+            end
+            if (start <= to_ns && stop >= from_ns && limit_bound(value) > best) begin
+                best = limit_bound(value);
+            end
+        end
+        return best;
+    endfunction
+
+    // the limit once every write has surely applied; returns 0 while one may still be on its way
+    function automatic bit limit_settled(real now, output int value);
+        int last = limit_value.size() - 1;
+        value = 0;
+        if (last < 0) begin
+            return 1;
+        end
+        if (limit_maybe_lost[last] || limit_until_ns[last] > now) begin
+            return 0;
+        end
+        value = limit_value[last];
+        return 1;
+    endfunction
+
+    function automatic void limit_clear();
+        id_limit_register = 0;
+        limit_value.delete();
+        limit_column.delete();
+        limit_maybe_lost.delete();
+        limit_from_ns.delete();
+        limit_until_ns.delete();
+    endfunction
+
+
     function automatic void model_reset();
         request_count = 0;
         accept_count = 0;
@@ -265,6 +371,7 @@
         outstanding.delete();
         for (int i = 0; i < ID_COUNT; i++) begin
             id_owner[i] = -1;
+            id_free_ns[i] = 0.0;
         end
         for (int i = 0; i < COLUMN_RING; i++) begin
             column_tag[i] = -1;
@@ -421,6 +528,17 @@
                 bench_error($sformatf("ID %0d reused by request %0d while request %0d holds it", id, index,
                                       id_owner[id]));
             end
+
+            // allocated after its acceptance and after the ID's last owner left the port
+            begin
+                real allocated_from = (id_free_ns[id] > requests[index].accept_ns) ? id_free_ns[id] :
+                                      requests[index].accept_ns;
+                int  allowed = limit_allowed(allocated_from, $realtime);
+                if (id >= allowed) begin
+                    bench_error($sformatf("ID_LIMIT: request %0d took ID %0d, the limit allowed IDs below %0d from %0.1f ns",
+                                          index, id, allowed, allocated_from));
+                end
+            end
             id_owner[id] = index;
             requests[index].id = id;
             requests[index].sent = 1;
@@ -505,6 +623,10 @@
         order_window = 0;
         retry_limit = 3;
         data_credits_register = 64;
+        limit_clear();
+        for (int i = 0; i < ID_COUNT; i++) begin
+            id_free_ns[i] = $realtime;
+        end
     endfunction
 
     // completion header beat taken at the port; returns the request or -1
@@ -553,6 +675,7 @@
         remove_outstanding(index);
         if (requests[index].id >= 0 && id_owner[requests[index].id] == index) begin
             id_owner[requests[index].id] = -1;
+            id_free_ns[requests[index].id] = now;
         end
         completion_count++;
         if (status == 3) begin
