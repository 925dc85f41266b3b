Design review of link_tracker
=============================

Before any design work the plan was given, with the requirements, to reviewers
who had no part in it. They worked concrete cases through it, recomputed its
budgets and reported only faults that they could show with a failing case. The
plan was then changed, and the changes are part of *Specification of
link_tracker*. A second review of the changed plan added R12 to R15.

Every finding is covered by a run of the top-level testbench, named by its
plusarg (``+test=<name>``), or by a flow or sign-off run. Every check named
here exists, except those that a finding marks as open. The results of the
runs are kept with the run records, not here.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - A reset of one domain alone tears a Gray pointer. With the transmit FIFO
       empty at pointer 6 (Gray 0101), a tx reset sets the read pointer to 0000
       in one edge. Two bits change at once, the core can sample 0100 or 0001,
       and tx comes out of reset with six flits to send again. On a lane the
       core can see a fill of 10 in an 8-entry buffer for one cycle.
     - high
     - A domain's own reset never clears a pointer or the far side's
       synchronizers. The side in reset holds its pointer and raises a down
       flag, and the far side clears and acknowledges before either pointer
       goes to zero. The minimum reset length is counted from this round trip.
     - ``+test=reset_alone``, each reset alone in mid-traffic, and
       ``+test=reset_sweep``, resets of every domain and of all at once at
       phases spread over three core cycles, both checking that no flit is
       lost, repeated or read stale
   * - R2
     - A reset of tx, of one lane or of the core alone loses link messages, so
       IDs leak or alias. A tx reset drops a flit holding up to four requests,
       whose entries then never end and block every later request to their
       lines. After a core reset, a late response for ID 5 completes the new
       request that has reused ID 5.
     - high
     - Every reset of one domain is a link reset. The remote drops its
       outstanding requests, every valid entry ends with a status-3 completion
       (unless the core itself is in reset) and frees its ID, CAM entry and
       staging slot, and fab_req stays closed until the link is up again.
     - ``+test=reset_alone``: every accepted request ends with exactly one
       completion, some with status 3, and no ID is reused before it ends.
       ``+test=config`` checks that a core reset returns every register to
       its reset value
   * - R3
     - A hash seed written by a CONFIG message while entries are valid makes
       requests to one line miss each other in the CAM. A read of line L,
       hashed with the new seed, misses the outstanding write to L and is sent
       ahead of it.
     - high
     - The hash is a fixed XOR fold with no seed. A configuration field that
       changes the meaning of stored state (ORDER) takes effect only with the
       table empty and the intake held.
     - ``+test=config``: ORDER, RETRY_LIMIT and DATA_CREDITS written with
       entries outstanding, with traffic under the new ORDER checked against
       the reference model
   * - R4
     - Several completions finished by one flit queue at the east port, so not
       all of them can meet 15 cycles. With two staged reads answered in one
       flit the second header leaves at cycle 17, and with eight write
       responses the fourth leaves at cycle 16.
     - high
     - The receive path is planned at 13 cycles, with the header and staging
       SRAMs read together. The bound holds for every completion with at most
       one completion ahead of it at the port, and a longer wait is reported
       separately.
     - the latency check in every run, ``+test=response_burst`` with eight
       write responses and two staged reads in one flit, and the worst
       latency and port wait printed by ``+test=workload``
   * - R5
     - Deskewing inside the 8-entry elastic buffers overflows. With one lane
       6 ns ahead, its writer sees a fill of 8 or 9 because the read pointer
       comes back late, so either normal traffic trips the overflow guard or a
       stalled lane lets the others overwrite unread words.
     - medium
     - Each elastic buffer drains into a deskew buffer of 5 words in the core
       domain, which holds the early lanes while the latest lane passes
       straight through. The writer's overflow flag at 8 entries is a real
       fault and takes the link down.
     - ``+test=skew_align``: lanes up to 6 ns apart at +/-300 ppm, a lane
       clock that stops takes the link down and it aligns again when the
       clock returns
   * - R6
     - With payloads aligned to flits the packer cannot fill its flits. A write
       then takes one slot flit and two data flits, 6.26 ns against 5 ns, and
       fab_req settles at 80% of the target rate.
     - high
     - Messages are a stream of slots that ignores flit boundaries, and a
       payload takes the 16 slots right after its request or DATA slot. Both
       directions realign payloads with a slot rotator over two flits.
     - the write phase of ``+test=workload`` prints
       request_interval_cycles, and ``+test=traffic`` requires payloads at
       every start slot
   * - R7
     - Stalling the whole intake on a CAM hit loses read rate at a 640 ns round
       trip. With 128 random lines outstanding about one request in 256 hits
       and waits out the older entry, about 256 cycles, which costs 8 to 20%
       of the rate.
     - medium
     - None. The one-cycle stall is the mechanism that the requirements ask
       for. The full read rate at 640 ns is stated for traffic without hash
       hits, and the rate for random addresses is reported beside it.
     - the read phase of ``+test=workload`` on lines with distinct hashes,
       and its random-line phase, which prints
       random_completion_interval_cycles
   * - R8
     - Dividing 640 ns by 5 ns takes the link round trip for the life of an ID
       and leaves out the block's own 24 to 28 ns. Measured at the link pins,
       128 IDs keep the full rate only up to about 612 ns.
     - medium
     - The round trip is counted at the fabric port, from acceptance to the
       completion header, which bounds the life of an ID. The figures at the
       link pins, about 612 ns and 452 ns, are given in the specification.
     - the read phase of ``+test=workload`` sets the link partner's delay
       for a 640 ns round trip at the fabric port and prints round_trip_ns
       beside the rate
   * - R9
     - Write and read payloads at once do not fit the link. Transmit would
       carry 2 + 2/8 + 2/8 = 2.5 flits every four cycles against 2.40.
     - medium
     - The throughput target is met per direction, writes in the request
       direction and read completions in the completion direction, each with
       the short messages that it causes on the other side.
     - ``+test=workload`` runs a write phase and a read phase and prints
       request_interval_cycles and completion_interval_cycles
   * - R10
     - The replay SRAMs are 84 um tall, so the west third could not be built
       as drawn. Flush with the north edge of a 133 um core they reach down to
       y = 49 um, and with their halo they cover the bands drawn for lanes 5
       to 7 and the path from the packer to the tx domain.
     - high
     - A west column of about 45 um holds all eight lane bands with their
       readers and the tx domain above them. The replay pair stands east of
       the column, the deskew framer runs under it and the transmit FIFO's bus
       crosses it on M6.
     - the first placed floorplan and its picture, and the CI check of pin
       sides, keep-outs and macro orientation (``make check-floorplan``, run in CI)
   * - R11
     - The plan said that ASAP7 has only single-port placeholder RAMs. The kit
       has fakeregfile_128x64, a two-port macro of 8.36 x 33.6 um with
       separate read and write clocks, which changes the macro area and the
       outline.
     - medium
     - The header and staging SRAMs are fakeregfile_128x64 behind wrappers,
       with the project's own behavioral model because the kit's has the
       wrong ports. The outline is recomputed at about 195 x 130 um.
     - the first synthesis and floorplan, and the sign-off command's macro
       check, which holds the model, LEF and Liberty pins together
   * - R12
     - After a link reset a late answer to an old request completes a new one.
       The link goes down with a read outstanding on ID 5, which ends with
       status 3 and is freed. Once the link is back a new read takes ID 5, and
       the remote's RESPONSE and DATA for the old read, still on their way,
       complete it with the old line's data.
     - high
     - The LRST_REQ and LRST_ACK handshake. The remote drops every message of
       the old link before it answers with LRST_ACK, and the block discards
       every received slot until it has seen LRST_ACK of its own round on all
       lanes. The round bit was added after the protocol models showed a late
       LRST_ACK of an earlier round bringing the link up.
     - ``+test=lane3_reset``: the link partner sends old-link answers after
       a lane reset, and the new reads on the same IDs must end with their own
       answers
   * - R13
     - A reset asserted asynchronously resets only part of a domain. The
       ASAP7 scan flops have no asynchronous reset, so the pin would reach
       the registers' reset logic directly. A low pulse on core_rst_n of a
       fraction of a cycle near a core edge then resets only the registers
       that see it at that edge, for example the CAM valid bits but not the
       free-ID bitmap, and the allocated ID stays marked in use with no entry
       and is never freed.
     - high
     - Both edges of every reset pin pass through a two-flop synchronizer in
       the domain's own clock, every register uses synchronous reset, and the
       pin must stay low for at least 16 cycles of the domain's clock.
     - ``+test=core_reset_edge``, a core reset at 16 phases before a core
       edge with completions in flight, ``+test=reset_sweep``, and the
       four-state simulation in which no control output is unknown after
       reset (``make sim-fourstate``)
   * - R14
     - Eight RESPONSE slots in one flit have nowhere to go. The match unit
       starts one completion a cycle, the next flit can follow 1.6 core cycles
       later and the link has no back-pressure, so without storage responses
       two to eight are lost.
     - high
     - The table keeps a response flag and a status bit per ID, and all eight
       slots of a flit update them in one cycle. The match unit then picks
       finished IDs one at a time.
     - ``+test=response_burst``: every ID held at once and answered by flits of eight
       RESPONSE slots while the fabric takes no completions, and 64 reads
       answered at once
   * - R15
     - Block starts alone fail to align lanes that are 6 ns apart. A data block
       lasts 8 ns, so a lane 6 ns late starts its block 2 ns before an early
       lane's next block starts, is paired with that block, and every flit
       mixes words of two blocks.
     - high
     - The lanes align on the first data block after a SKP ordered set, and
       the alignment is checked at every later one. A failed check raises
       rx_fault and takes the link down.
     - ``+test=skew_align``: lanes spread over 6 ns, lane resets released at
       every word of a block, and a lane that slips one word fails the check
       and the link aligns again

The review also recomputed these budgets with the kit's slow-corner figures and
5% OCV and found that they close: the receive input hold with a 200 ps tree
(about 30 ps of slack), the transmit output path (about 685 ps left), the
fabric output path (about 135 ps from register to pin, with the whole core tree
inside the budget), the CAM loop (about 1.0 ns on LVT against 1.215 ns), the rx
trees (about 140 to 175 ps), the Gray pointer and elastic-buffer bounds with
the readers beside the lanes, the link rate, scan, the SLVT share and the pin
density. The constraints now count the fabric budgets from the core clock at
the block's registers, which leaves the fabric outputs more than that. The
core tree from a pin on the north edge came out at 340 to 355 ps against its
350 ps limit, too close to count either way, so it stays a risk until the
first tree. These are estimates from the review, not results of a run.

Release 1.1 review
------------------

Release 1.1 gates the SRAM port clocks and the widest enabled register banks,
orders the scan chains after the clock tree and lets the outline follow the
synthesized area. Before the RTL was changed, the new text of the clocking and
power sections was given to a reviewer who had no part in it, with four cases
to work through against the release 1.0 RTL, constraints and testbench: an
SRAM read in the first cycle after its clock is enabled, a retry that reads
the replay store while a write is pending, a reset of one domain with a gate
closed, and scan shift through every gated register. The review ran short
simulations of the release 1.0 RTL with the banks held open and one
SymbiYosys proof. Its findings, and the changes they led to, are below.

.. list-table:: Findings of the release 1.1 review
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R16
     - No bench can see a gate's enable held high. With the macros' own
       enables kept, an SRAM gate stuck open behaves as release 1.0, and the
       benches hold scan_en at 0. With read_word_q, rx_flit_q and the framer's
       data_q loaded in every cycle, all twelve bench runs passed. A mutant
       drawn on such an enable survives.
     - medium
     - One net drives each SRAM gate's enable and the macro's enable pin, so a
       fault there is a wrong access. The framer's data_q loads in every cycle
       and has no enable left to fault. The read_word_q and rx_flit_q gates
       save power only, and the specification (Clock trees) gives the reason
       that no output can see them.
     - the sign-off mutants check of the closing run; the SRAM clock power in
       its power figures
   * - R17
     - A smaller die moves every pin. At 190.78 x 127.17 um the lane bands,
       which are sized from the die height, move pipe_rx3_clk from 28.140 um
       to about 27.91 um, and the fabric pins move with the east edge, so the
       LEF no longer matches *PIPE pin order* or the die size and bump rows of
       the integration notes.
     - medium
     - *PIPE pin order* and the integration notes are issued again with the
       outline of each release (Floorplan).
     - ``make pin-order`` and the hand-off read-backs of the closing run
   * - R18
     - The SRAM port gates' test enables are tied low, so a structural check
       that every clock gate's test enable follows scan_en fails on all 14.
     - medium
     - The specification (Scan) names the SRAM port gates as the one class
       with a tied test enable. The check accepts exactly the gates whose
       output drives one macro clock pin and holds every other gate to
       scan_en.
     - ``make scan-proof`` and its self-test
   * - R19
     - The power table added up to 66.5 mW against the 65.3 mW stated, counted
       leakage twice, and gave 31.3 mW for the SRAM clock pins, where 14 pins
       at 1.345 pJ an edge and 800 MHz give 30.1 mW.
     - low
     - The table follows the sign-off power check's groups, with leakage
       inside them, and the text says that the views and the fixed figure both
       count the SRAMs.
     - the power figures in the closing run's record
   * - R20
     - Ordering the chains cannot reach 2,500 hold cells on its own. Of the
       12,697 hold cells of release 1.0, 7,478 fed only scan inputs, and the
       rest sit on paths from input ports (2,808) and on functional paths.
     - low
     - The specification (Scan) says which hold cells the order removes and
       which paths keep the rest. The aim stays.
     - the hold cells by pass and endpoint in the closing run's record
   * - R21
     - replay_store's read data is not held until the next read. A read of
       {5,0} followed by a write of {9,1} shows the old word at {9,1} in the
       cycle after the write, because the macro loads its output on every
       enabled cycle.
     - low
     - The text says the data holds until the next access, and that no unit
       uses it later than the cycle after its own read.
     - ``make store-check`` (tb/run_store_check.sh), part of CI and of make
       signoff: the twelve bench runs with a check bound to replay_store,
       which compares its read data from the cycle after each access until
       the next access with the old word at the accessed address, for reads
       and writes; the reference model compares the payload of every replayed
       write on the link with the fabric's data
   * - R22
     - The rule "every bank of four bits or more under one enable" did not
       match the table, which left out select_id_q, current_id_q, the
       replay unit's and intake's id_q and the decoder's order_value, among
       others. The cost given for a gate was three muxes, where the
       synthesized mux (AO32x1, 0.117 um2) makes it about two.
     - low
     - The table is the rule, and the text says why the other banks stay.
     - a statement of the specification

The four cases hold. A header or staging read in the first cycle after its
gate opens gets its edge, because the gate's latch is open while the clock is
low, and the worst setup slack to an SRAM enable in release 1.0 was 140 ps,
more than the gate's earlier clock costs. A replay read never meets an intake
write: SymbiYosys proved that payload_write and replay_busy are never high
together (28 s), and a packer without that interlock fails in 51 steps. After
a reset of any domain every new gate's enable is low from the first reset
edge, none of the gated banks has a reset, and no unit uses SRAM read data
across a reset. In shift mode the register gates pass the clock through their
test enable, the SRAM gates stay closed, and the shift simulation of the final
netlist follows every chain through lockup latches. Capture (scan_mode high,
scan_en low) is neither timed nor simulated.

Release 1.2 review
------------------

Release 1.2 returns the staging credit of a DATA that the block ignores because
of its ID (an ID that is not outstanding, a second DATA for one ID, DATA for a
write, or an ID at or above ENTRIES). Release 1.1 kept such a credit until the
next link up. The change is one patch to the match unit, and its statement gives
seven rules, which are cited below by number. The statement and the patch were
given to a reviewer who had no part in them, with the release 1.1 RTL, its
documents and its bench, and five cases to work: a stray DATA of each kind with
all 64 credits out, a stray DATA in the cycle that staging slots free, a
DATA_CREDITS write while a return is gathered, a link reset with a return
gathered, and a remote that breaks the credit rule. The reviewer applied the
patch to a copy of the RTL and ran the twelve bench runs of release 1.1 on the
release 1.1 RTL, where all passed, and on the copy, in the simulator with
four-state values. A short harness of the transaction core alone
(ENTRIES = 124), which is not kept in the repository, drove receive flits,
decoded the CREDIT slots and the completions, and compared the match unit's
two credit counters in every cycle with what rules 1 to 3 give. Its fifteen
cases ran on release 1.1 and on the patched copy. The comparison failed on
release 1.1 once for every ignored DATA that found the count above zero, and
never on the patch.

These cases hold on the patch. With all 64 credits at the remote, a DATA for ID
50 (never allocated), a second DATA for an open read, a DATA for an open write
and DATA for IDs 124 and 127 were each ignored. Each credit joined the gathered
credits in the cycle after the DATA slot left the decoder and went out in a
CREDIT slot of 1 three cycles later, and the remote held 64 credits again, where
release 1.1 left it with 59. The payloads of these DATA, made of error RESPONSE
slots for the open reads with one DATA slot among them, were skipped, with no
staging write and no RESPONSE taken. With 63 reads staged, a stray DATA sent
with the remote's last credit got that credit back, and the 64th read's DATA was
staged without waiting for a completion. On release 1.1 it had to wait for one.

A stray DATA in the cycle of a port release and a replay drop, and again in the
cycle of a lookup drop (an error RESPONSE after staged data) and a replay drop,
gathered three credits in that cycle, sent as a CREDIT slot of 3 (2 on release
1.1). A stray DATA decoded in the cycle in which the packer took a port
release's credit was sent in the next CREDIT slot, so each credit came back
once. DATA_CREDITS was written to 8 in the flit of a stray DATA and to 20 while
that credit was held, with the transmit FIFO taking no flits. After a link reset
the grant was 20 and the held credit was never sent. With the link kept, the
credit left in a CREDIT slot of 1 once the FIFO took flits again.

Thirty stray DATA with the transmit FIFO held left 13 credits gathered and 17 in
CREDIT slots still inside the packer, while a read's data beat waited at the
port. None of these credits reached the new link. The grant was 63, and the
beat's credit followed when the fabric took it, which brought the remote to 64.
With the link falling one or two cycles after a stray DATA, no CREDIT slot
carried its credit and the grant was 64. With DATA_CREDITS at 2 and both
credits spent, a stray DATA and a DATA for an open read were ignored with no
credit returned and no staging write, as on release 1.1. During link up a DATA
reaches the match unit only in the CREDIT state, because the decoder starts in
the last cycle of ALIGN. There it found the count at zero and returned nothing.

The counters stay within their width. In every case the gathered credits, the
count of the remote's credits and the slots in use each stayed at most 64, and
their sum did not change between one link up and the next, also under the flood
of R24. Sixty-four stray DATA with the transmit FIFO held gathered exactly 64
credits, which left in one CREDIT slot whose 7-bit count read 64. Rule 4's DATA
that finds no free staging slot while the count is above zero never occurred.
It cannot occur, because the slots in use and the count add up to at most 64.
Nine of the twelve bench runs passed on the patched copy with release 1.1's
figures, for example 3.78 cycles between requests and 3.95 between completions
in ``+test=workload``. The other three are R23. The patch's logic needs no
change, and its comment on a DATA sent without a credit changes with R24.

After the review the patch was written anew for timing, not for function. The
layout ECO of its first form read -99 ps of setup slack on the gathered count
before repair and +9 ps after it, because the returned credit and the freed
slots shared one adder behind the port's late fab_cpl_ready. The final form builds the gathered count and the
remote's count with and without the credit in question, and the late signals
only select, in one AND-OR level. The fifteen harness cases were run again on
the final form and gave logs identical to those of the reviewed form, line for
line. The sign-off equivalence check of release 1.2 compares the layout with
the final form.

.. list-table:: Findings of the release 1.2 review
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R23
     - The release 1.1 bench fails on the patched RTL in three of its twelve
       runs. ``+test=meeting`` stops at "0 credits out after 5 ignored DATA
       messages", and ``+test=traffic`` with seeds 1 and 2 stops at "0 staging
       credits out with the link idle, 3 DATA ignored since link up". The bench
       follows *Interface of link_tracker* (Where requests meet, and Staging
       credits), which still says that an ignored DATA's credit comes back only
       with the grant at the next link up. Sign-off runs the bench, so release
       1.2 cannot sign off as it stands.
     - medium
     - The interface's row for an ignored DATA will say that its credit
       returns in the CREDIT slots when the block's count of the remote's
       credits was above zero, and Staging credits will count it with the
       freed slots. The two bench checks will then expect every credit back.
       Both changes were made for release 1.2.
     - ``+test=meeting`` and ``+test=traffic`` of the release 1.2 bench
   * - R24
     - A DATA sent before a CREDIT slot reaches the remote is counted against
       that credit, and its credit now comes back as well. With DATA_CREDITS
       at 1 and the grant 200 cycles on its way, the remote sent a DATA for ID
       100 before it held a credit. The block's count was 1, so the DATA spent
       it and the credit was returned. The remote then held 2 credits where the
       block counted 1, its DATA for the second of two reads was ignored with
       no credit, and that read had no completion until the next link reset.
       Release 1.1 ignores such a DATA and completes both reads. A hundred such
       DATA against a grant of 64 on its way left the remote with 115 credits
       for 64 slots (15 on release 1.1).
     - low
     - None in the RTL, because the block cannot tell a credit on its way from
       one that the remote holds. Only a remote that breaks the credit rule
       sees it, and the counters stay at most 64. Release 1.1 counts an early
       DATA that the table accepts in the same way, and there the remote ended
       with 2 credits where the block counted 1. Rule 4 and the patch's
       comment will say that a DATA returns no credit when it finds the
       block's count at zero, and that one sent while a CREDIT slot is on its
       way spends that credit. The interface's row for all 64 staging slots in
       use will say the same.
     - credits_blind in ``+test=model_cases`` of the release 1.2 bench, in
       which the link partner sends a DATA ahead of its grant
   * - R25
     - Rule 7 bounds the gathered credits, the remote's credits and the slots
       in use by the grant, and an assertion written from it fails on the
       patch. A read's data beat held at the port through a link reset gave a
       grant of 63, while the sum was 63 + 0 + 1 = 64 from the cycle after the
       grant was set.
     - low
     - Rule 7 will say that the sum equals the DATA_CREDITS value applied at
       link up, with 0 and values above 64 read as 64. At most one slot, that
       of a data beat at the port, is in use at link up, and the value is at
       least 1. The sum equalled DATA_CREDITS at all 24 link ups of the
       harness (64, 20, 2 and 1). The 7-bit counters and the CREDIT slot's
       count field hold 64 either way.
     - the messages model's invariants "credit lost" and "credits beyond
       DATA_CREDITS", with a remote that may send a stray DATA, and the
       release 1.2 bench's check that on an idle link the partner holds
       exactly the DATA_CREDITS value applied at the last link up

Release 1.3 review
------------------

Release 1.3 is a new base layout that carries spare cells in 34 groups (20
core, 6 transmit and 8 lane groups), placed and fixed before the design, so
that a later fix can be made in metal alone (*Specification of link_tracker*,
section Spare cells). The plan and its layout stage were given to a reviewer
who had no part in them. The review was worked on the plan's first layout,
whose core groups held two flops each (1,216 spare cells), with its placed,
routed and final layouts,
the final layout of the release 1.2 ECO with its patch table, and release 1.1's
final layout. Four cases were worked on these layouts with
``scripts/spare_cases.py``, which reads the DEFs and gives each needed cell a
spare of its own (a matching, so that no spare serves two cells). A spare
serves a cell of the same function, whatever its drive and flavor. Distances
are x plus y, from the centre of the needed cell to the centre of the spare,
which is up to about 5 um stricter than the plan's rule (to the group's box).
The script stops with a message and a non-zero exit on an unreadable or
incomplete DEF and on a layout without spares, as it did on release 1.2's final
DEF.

The groups stand as the plan says. Every spare input is tied, the 332 tie nets
drive one to eight pins each, and no spare output has a load. Each of the 66
spare flops traces back through clock buffers to its region's clock mux with no
clock gate on the way. The 46 core_clk flops (two in each core group, one in
each transmit group) are five buffer levels below the core mux, as the other
core_clk registers are (five or six). The twelve tx flops are three levels
below the tx mux (the others three or four), and each lane's flop is two levels
below its lane's mux, at the same depth as the lane's other 356 registers (a
clock gate counted as a level). The own clock tree report at SS in the
functional mode names spare_t4_DFFHQNx1_0 as the earliest tx_clk flop, at 167.3
ps against 173.9 ps for the latest. It names no spare as the earliest or latest
sink of core_clk or of an rx clock, so those spares arrive inside the ranges of
the other flops (290.9 to 327.4 ps on core_clk). The FF and TT reports name no
spare at all. The reports give only the extremes, so the spares' own arrivals
were not read out. The reach holds on the final layout for every standard cell
outside the pin channels and kept-free strips. The farthest is 21.8 um from the
box of a core or transmit group and 19.5 um from its own lane group in a band.
The farthest register from a spare flop of its own clock is 24.1 um away on
core_clk, 23.2 um on an rx clock and 19.3 um on tx_clk. Of the cells outside
the bands, 29% have one full group within 25 um, 47% two and 25% three or more.

The release 1.2 patch was remade from spares alone. Its 109 cells hold no flop
(it changed the D pins of 14 existing flops), and 12 of them are of types
outside the mix (AND4x1, AND5x1, two OR5x1, three OA331x1, three AO331x1, two
AO33x2). The release 1.3 outline is 0.6% larger and the design was placed
afresh, so each patch cell was moved by the median shift of the eight nearest
flops that both layouts hold by name (15,747 flops). The 14 flops whose D pins
the patch changed moved from a median of (94.8, 42.4) um to (101.5, 42.4) um,
and the patch's median point from (87.1, 41.2) um to (94.5, 41.7) um. The case
was worked again with coordinates scaled by the two outlines alone. The patch
did not fit either way (R26). With the same functions alone and no limit on
distance, the farthest spare it needs is 56.1 um away (48.6 um by the outline
scale). Note that the release 1.2 ECO had put 32 of its cells in the channels
and strips, where the plan has no spares (R28).

For a fix of eight new flops on core_clk in the configuration registers and
thirty gates in the transaction table's allocation logic, a programmable cap on
outstanding IDs was taken as the example. Its gates were counted as four INV,
two NAND2, one NOR2, six AND2, two OR2, two AND3, one OR3, two AO21, one OA21,
two AO32, one AO221, two XOR2, two XNOR2 and two FA, placed at the median point
of the allocation logic. That logic was found as the 813 cells between the
entries' valid flops and the enables of their entry gates, with its median at
(147.4, 67.9) um and 80% of it within x = 138.3 to 173.3 um and y = 64.1 to
78.7 um. Three groups lie within 25 um of it. With the same functions, 28 gates
find a spare within 25 um, and two AND2 come from 26.4 um. With a pin tied low
or two pins joined (an AO21 with B low serves as an AND2, for example) all
thirty are found within 18.0 um. The 44 configuration registers are spread
wider, 80% of them within x = 65.0 to 119.1 um and y = 36.0 to 72.0 um, with
their median at (114.7, 67.6) um. The eight flops do not fit there (R27).

A fix of two gates and one flop on the lane clock, inside one lane's band, is
served by every band's group. The farthest cell of a band is 22.5 to 23.5 um
from the lane's spare flop and 23.2 to 24.3 um from the farthest gate type of
the group. Two gates of one type (two AND2) are found within 20.4 um, the
second from another group, since gates need no clock.

.. list-table:: Cost of the spares
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - spare area (flops, gates, ties)
     - none
     - 121.8 um2 (19.2, 88.0, 14.5)
   * - core area
     - 23,377 um2
     - 23,678 um2
   * - utilization of the final layout, cells with taps and SRAMs
     - 61.66% (release 1.1 61.62%)
     - 61.26%, 60.74% without the spares
   * - utilization of the placed layout
     -
     - 59.76%, 59.25% without the spares
   * - hold cells in the final layout
     - 2,427 (release 1.1 2,426)
     - 1,937, none on a spare's net
   * - spare power, own estimate from the typical LVT Liberty
     -
     - 39.7 to 68.1 uW for the clock pins of the 66 flops, 1.2 uW leakage
   * - spare power, sign-off per instance
     -
     - 57.4 uW in the flops, 1.0 uW in the gates
   * - workload power, sign-off (clock, sequential)
     - 37.55 mW (3.48, 5.24)
     - 37.63 mW (3.54, 5.30)
   * - static IR drop, worst rail
     - 1.14%
     - 1.12% (VDD), 1.05% (VSS)
   * - core_clk insertion at SS, latest and margin to 350 ps
     - 317.6 ps, 32.4 ps
     - 333.9 ps, 16.1 ps
   * - smallest rx insertion margin at SS (rx4_clk)
     - 28.0 ps
     - 21.5 ps
   * - clock arrival at SS in the sign-off, core_clk and rx4_clk
     - 266.0 ps, 152.4 ps
     - 283.3 ps, 159.3 ps
   * - worst setup and hold slack, sign-off
     - +64.8 ps, +7.7 ps
     - +85.3 ps, +6.7 ps
   * - routed wire length
     - 567,743 um
     - 579,928 um

The sign-off figures of release 1.3 come from its full sign-off run, which
passed every check but its record, where the excepted endpoints (32,320 against
32,346) and the wire length (579,928 um against 565,850 um) no longer match the
recorded values, so it ended SIGNOFF FAIL. The own estimate takes the clock
pin's internal energy of DFFHQNx1 with D low at a 20 ps slew (0.608 fJ a cycle
in the VDD tables, twice that with the VSS tables as well) and its 0.49 fF pin
at 0.7 V, at 800 MHz on core_clk and 500 MHz on the others. That gives 28.5 uW
of internal power from the VDD tables, 56.9 uW with the VSS tables, and 11.2 uW
for switching the pins. The sign-off books 57.4 uW of internal power to the
spare flops and the pins' switching to the clock buffers, so it counts both
tables, and the spares cost about 0.07 mW. The block's power rose by 0.09 mW
over release 1.2, 0.06 mW of it in the clock group.

The spares add no hold cells, since their inputs are tied and their outputs
open. Release 1.3 has 490 fewer hold cells than release 1.2 (the flow's pass
lists give 1,313 at the clock tree, 244 in the setup repair after it, 213 at
global routing, 105 in its setup repair and 62 in the ECO pass), and where they
went was not looked into. The latest core_clk sink is a staging SRAM's read
clock (the latest flop is at 327.4 ps), and the latest rx register is in lane 4
at 178.5 ps. Both limits hold. How much of the two insertion shifts comes from
the spares cannot be told without a build of release 1.3 without them, which
was not run.

No fix was made from spares on release 1.3, so the timing of such a fix was not
checked. In its own final layout the release 1.2 patch had 14 cells resized and
24 in SLVT after repair, and a spare is an LVT cell of the smallest drive that
a metal fix cannot resize. Also unchecked are the routing of metal-only wires
to spares up to 52 um away and fixes in the transmit region.

.. list-table:: Findings of the release 1.3 review
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R26
     - The release 1.2 patch cannot be remade from spares. Placed by the shift
       of its neighbouring flops, 62 of its 97 cells of mix types find a spare
       of their function within 25 um. AND2 is short by 10, OR2 and INV by 5,
       AO332 and FA by 4, and six more types by 1 or 2. The twelve cells
       outside the mix are built from 16 gates of the mix (for example AND4 as
       AND3 and AND2, AO331 as AO332 with its C pins joined), and with tied or
       joined pins allowed, 80 of the 113 gates then needed find a spare within
       25 um. With no limit the farthest needed spare is 52.1 um away, and the
       patch draws on 14 groups. The patch needs 20 AND2, which is every AND2
       of the ten groups within 25 um of any of its cells, and only two groups
       (c07 and c09) lie within 25 um of its median point. Placed by the
       outline scale, 75 of 97 and 95 of 113 fit, with the farthest at 48.6 um.
     - high
     - The plan states the size of fix that the spares serve, about one
       group's mix and four flops near a point, and that a change of the
       release 1.2 patch's size, 109 cells in one unit, is made as an
       all-layer ECO, as release 1.2 was. The groups keep their mix, because
       three to four times their gates would cost about 200 to 310 um2 more
       with their ties, against the plan's 2% of the cells.
     - ``scripts/spare_cases.py`` on the final DEFs of release 1.3 and of the
       release 1.2 ECO, case (a), with both mappings
   * - R27
     - A fix of eight new core_clk flops in the configuration registers finds
       four spare flops within 25 um of the registers' median point (114.7,
       67.6) um. The nearest eight are at 14.3 to 42.6 um, and from the best
       placed configuration register six are within 25 um and the eighth is at
       37.3 um. A core group holds two flops, so across the 12,360 core_clk
       registers the median sees two within 25 um, 37.1% see four or more and
       0.5% see eight.
     - medium
     - Fixed. Each core group now holds four core_clk flops (40 more flops,
       about 12 um2), so 41 of the 44 configuration registers have eight or more
       spare core_clk flops within 25 um of them and the other three four,
       and 33.3% of all core_clk registers see eight, against 0.5% before
       (run 25's layout). A bank wider than eight
       bits elsewhere still takes flops from farther away, and its wires must
       be timed.
     - ``scripts/spare_cases.py``, case (b)
   * - R28
     - The plan exempts the pin channels and kept-free strips from the reach
       because they hold only buffers and taps, but in release 1.3 they hold
       2,096 standard cells, among them 303 logic gates and 42 registers. Of
       these, 139 gates and 2 registers lie more than 25 um from any group. The
       farthest gate is 37.8 um away (an AO32x1 at x = 65.2 um in the replay
       SRAMs' channel) and the farthest register 41.4 um
       (u_transaction_core.u_request_intake.g_entry[0].entry_data_q[107]). The
       release 1.2 ECO placed 32 of its 109 cells in the channels.
     - medium
     - The plan now says that the legalizer and the repairs put logic in the
       channels. The exemption stays: a trial of the spare stage that reached
       every point of the channels it could from outside them needed 103
       groups (8% of the cells, most at the mouths of the staging channels)
       and still left 570 um2 of the channels out of reach, because the channels
       between SRAMs are walled on three sides, up to 42 um deep. A fix in a channel takes its
       spares from the channel's mouth.
     - ``scripts/spare_cases.py``, the reach of the cells in the channels and
       strips

Release 1.4 review
------------------

Release 1.4 adds ID_LIMIT (register 3), which keeps new requests off the IDs
at and above its value, as a metal-only ECO on the release 1.3 layout
(*Interface of link_tracker*, sections Configuration registers, Ordering and
Where requests meet, and *Specification of link_tracker*, sections Ordering
and Spare cells). The register shares the decoder's DATA_CREDITS value
register, and the table holds a request one cycle ahead when the lowest free
ID was at or above the limit. The fix takes 42 spare cells (nine flops) and
moves 18 pins of existing cells. The specification, the RTL patch applied to
a copy of the RTL, the fix map with its table of spares, the layouts of release
1.3 and of the ECO, and the ECO's first sign-off run were given to one
reviewer who had no part in them.

The cases were run in the simulator on a harness of the patched
config_registers, request_intake and transaction_table (ENTRIES = 124), which
is not kept in the repository. It writes ID_LIMIT as the decoder hands it
over, offers a read to a new line in every cycle, and takes each ID's
completion header a set number of cycles after its allocation. The packer
always grants, so allocations can come two cycles apart, where the link allows
one read every four. The spare and wire figures come from
``scripts/id_limit_cases.py`` on the release 1.3 and ECO final DEFs, and the
timing from the sign-off run of the ECO.

**(a) The rate at L = 8 with IDs that live 300 ns.** T is 240 cycles. Every
ID is taken again two cycles after its completion header. ID 6's header was
taken in cycle 1001, its valid bit was clear in 1002, the decision made in
1002 let the request through, and ID 6 was allocated again in 1003. Without
the limit it would have been taken in 1002. Each ID thus comes round every 242
cycles, and eight of them give one read every 30.25 cycles (37.8 ns). The
bench formula gives 300 / (8 x 1.25) = 30.00 cycles, 0.25 cycles away and
inside its tolerance of 1.60 cycles. At most eight IDs were in flight, the
highest was 7, and no allocation took an ID of 8 or more. In the harness the
eight allocations came in bursts two cycles apart with 228 idle cycles
between. When the header was taken 300 ns after the request's acceptance
instead of its allocation, the interval fell to 22.2 cycles (R31).

**(b) L written from no limit to 4 with 100 IDs in flight.** Reads were taken
every two cycles and lived 200 cycles. The write was handed over in cycle 1021,
L = 4 held from 1022, and the request allocated in 1022 (ID 96) had been
decided without a limit. The hold and fab_req_ready were low from 1023. The
100 requests in flight went on and finished normally. The first new ID was ID
0, taken in 1032, two cycles after its header. IDs 1 to 3 followed as they
finished, and 200 cycles later four IDs were in flight with none above 3. The
first new ID waits for the first of IDs 0 to 3 to finish, up to one ID life.

**(c) A write in the cycle of an allocation and of a release.** With IDs 0 to
5 in flight and no limit, L = 2 held from the cycle in which ID 6 was
allocated. That allocation had been decided on the old value, and the hold
started in the next cycle, as the interface states. With L = 8 binding, ID 6's
header was taken in the cycle in which a write of L = 4 was decoded (cycle
59). The decision of cycle 60 saw ID 6 free against L = 8, and ID 6 was
allocated in cycle 61, when L = 4 already held (R32). ID 2, freed later,
was taken again two cycles after its header.

**(d) L = 1 with an ORDER write held and a replay pending.** ID 0 was in
flight, a RETRY for it set its resend flag and ORDER was written in the same
cycle. The ORDER hold and the limit hold were both high. The replay was
issued while both held, since replays take no ID. ID 0's header was taken in
cycle 41, the table was empty in 42, and in 43 the ORDER hold cleared, the new
ORDER applied and ID 0 was allocated again. fab_req_ready rose in 45.

**(e) Resets.** With L = 8 binding, a link-reset sweep that retired IDs 0 to 7
one a cycle cleared the hold two cycles after ID 0 was free, and L stayed 8.
The intake takes no request while the link is down, so the next link starts
with the limit set and the hold clear. A core reset with eight IDs in flight
gave, within three cycles, ID_LIMIT 0, the hold clear, no valid entry and
fab_req_ready low. In the fix both are reset through gates on the core
reset's buffered nets, since spare flops have no reset pin.

**(f) The mapped fix against the spares.** The fix has three sites:

.. list-table:: Sites of the ID_LIMIT fix
   :header-rows: 1

   * - Site
     - Gates and flops
     - Spares taken
     - Beyond 25 um
   * - decoder (register 3 decode and id_limit_write)
     - NOR2, three AO332 as OR of AND pairs (pins joined), OA21, flop, INV
     - c03, c06, c07, c08
     - slot1 (NOR2 of c08) at 30.4 um, since the NOR2 of c03, c06 and c07 went to the register
   * - register (seven ID_LIMIT bits, DATA_CREDITS hold)
     - seven flops, three AO221 and four AO32 (A2 and A3 joined) selects, three INV and four NOR2, OR2
     - c02, c03, c06, c07
     - limit3_select and limit5_select at 25.5 um, limit6_select (AO32 of c02) at 30.4 um
   * - hold decision (compare, hold flop, free-ID flag)
     - OR2, five AO332 or OA332 as majority gates (pins joined), FAx1 (CON), two AND3, AO32, NOR2, flop, AND2
     - c09, c10, c12, c15
     - carry6 (AO332 of c15) at 25.2 um, since c10 and c12 hold one AO332 and one OA332 each

The fix took every AO332 of c03, c06, c07, c10, c12 and c15, every OA332 of
c10 and c12, the only NOR2 of c02, c03, c06, c07, c08 and c12, the AO221 of
c03, c06 and c07, both AO32 of c03 and the FA, OR2 and AND3 of c10. A second
fix near the table or the decoder finds none of these types within reach.
The table's distances are from the cells' lower-left corners, which can differ
from the centres by about 1 um. The register stands beside the decoder (c02
to c07, x = 37 to 100 um) and the decision beside the table (c10 to c15, x =
126 to 148 um), so every ID_LIMIT bit crosses about 100 um. Their routed
lengths in the ECO are 104.1 to 116.8 um and 169.8 um for bit 6 (R30). The
chain also alternates between c10 and c12, which are 40 um apart, with 44.6,
33.3, 26.9 and 41.9 um on carry3, carry5, carry6 and carry7.

**(g) Timing.** The ECO's sign-off run (setup at SS in the functional mode)
gives -182.8 ps on the hold decision (R29). The lowest free ID, bit 1, reaches
the chain at 1,084.0 ps, and the hold flop's D pin at 1,694.3 ps against a
required 1,511.5 ps:

.. code-block:: text

     3   11.2008    0.1526    0.0955    1.2492 ^ spare_c10_AO332x1_0/Y (AO332x1_ASAP7_75t_L)
     1    8.9572    0.2558    0.1049    1.5879 v spare_c10_FAx1_0/CON (FAx1_ASAP7_75t_L)
     1    1.0230    0.0264    0.0915    1.6793 v spare_c12_AO32x1_1/Y (AO32x1_ASAP7_75t_L)
                                        1.6943   data arrival time
                                        1.5115   data required time
                                       -0.1828   slack (VIOLATED)

The eight spare gates take 610 ps. Even with no wire, 50 ps of slack would
leave 377 ps after the ID arrives, about six gates of this kind. The free-ID
flag's AND2 costs the allocation enables little. Against release 1.3 the
intake's state register went from +355.5 to +337.4 ps and an entry's clock
gate enable from +181.6 to +179.6 ps, while fab_req_ready's register stayed at
+341 ps. The wires that the chain adds to the lowest-free-ID nets cost the
packer window 46.6 ps (+153.6 to +107.0 ps on window_q[1][21]). The other
ends of the fix have slack to spare: +469.2 ps into the id_limit_write flop
and +713.0 ps from it to DATA_CREDITS.

.. list-table:: Findings of the release 1.4 review
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R29
     - The hold decision misses setup by 182.8 ps at SS. The lowest free ID
       leaves the free-ID select at 1,084 ps, so the specification's "settles
       well before the stall" does not hold, and the carry chain of eight LVT
       spares of the smallest drive, four of its hops 27 to 45 um long, adds
       610 ps. Release 1.4 cannot sign off (the sign-off slack check and the
       50 ps goal).
     - high
     - Fixed in the mapping. The compare is now a carry-lookahead tree of
       four gate levels (AO332 and OA332 spares as two-bit generate and
       propagate terms and as majority gates), pulled into c10 and c15 next to
       the free-ID select. The decision flop spare_c10_DFFHQNx1_3 has +109.9 ps
       at SS in run 26c, and the design's worst setup stays on the release 1.3
       path. The specification's Ordering section now gives the index's late
       arrival.
     - the sign-off slack check at SS and the setup goal of the ECO
       configuration (run 26, runs/26-first-metal-fix.rst)
   * - R30
     - The ID_LIMIT bits cross from the register by the decoder to the
       decision by the table on DFFHQNx1 outputs. Bit 6 runs 169.8 um from c02
       and reaches spare_c10_FAx1_0/B with a 434.6 ps slew and
       spare_c12_AO32x1_1/A3 with 429.8 ps, against 320 ps. Four pins are
       over in each mode, and the sign-off electrical check fails.
     - high
     - Fixed with a spare buffer halfway along each limit bit's run (groups
       c05, c07, c09 and c13), placed by the mapping between the bit's flop and
       the decision's group. The register stays by the decoder, whose groups
       hold its selects. No pin is over the slew limit in run 26c.
     - the sign-off electrical check (max slew, both modes), run 26
   * - R31
     - The rate formula holds only for an ID life counted from allocation.
       The bench's read phase answers at a set time after acceptance. With
       L = 8 and 300 ns from acceptance, three reads wait in the intake while
       eight hold IDs, so 11 reads share each 244 cycles and the interval is
       22.2 cycles, 26% under the 30.0 that the check expects. The bench has
       no ID_LIMIT run yet.
     - medium
     - The bench's run with a binding limit must set the link partner's delay
       from the READ slot, not from acceptance, and give T from allocation.
       For example, it can take the READ's send time less the block's fixed
       transmit latency, or read the ID from the slot. The specification
       should say that T excludes the wait in the intake.
     - the bench's config run: T is measured from the cycle in which an ID
       is taken again, two cycles after the last header, and the read stream
       at ID_LIMIT 8 gives a read every 30.40 cycles against the formula's
       30.04 (run 28). The specification's Ordering section now says that T
       leaves out the intake's wait
   * - R32
     - A write that lowers the limit lets one more request through above it.
       With L = 8 binding, ID 6 was freed in the cycle in which L = 4 was
       decoded (cycle d), and ID 6 was allocated in d + 2 with L = 4 held.
       Ordering says that the decision one cycle ahead never lets an ID of L
       or more through.
     - low
     - Ordering and the row of Where requests meet will say that an
       allocation in cycle d + 2 is decided on the old value and can take an
       ID at or above the new one, at most one such request, and that it
       finishes like the IDs already in flight. A check that no allocated ID
       is at or above ID_LIMIT must count the limit from cycle d + 3.
     - the harness case (c), and the bench's meeting run, whose write landing
       on a released ID takes the freed ID in one sweep step and waits in the
       next; the specification's Ordering section and Where requests meet
       state the old value up to d + 2

These points are settled by this work, each by the check named:

.. list-table:: Points settled in the release 1.4 review
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Check
   * - M1 cannot be frozen
     - Every pin access is a VIA12 whose M1 rectangle the DEF records on M1,
       so a moved pin changes M1. The sign-off frozen check holds the base
       layers, clock tree, pins, outline, M8 and M9 (7 of 7 on the ECO), and
       ``make eco-gds-compare`` allows M1 to change only inside the VIA12
       rectangles of changed V1 cuts, with its self-test
   * - the decoder's share of the fix
     - The fix map's simulation of the patched netlist against the wanted
       next state of every changed register (12 functions on 4,096 random
       vectors), and the sign-off equivalence check of the ECO
   * - the ID life in the rate formula
     - T counts from allocation to the header, and an ID comes round every
       T + 2 cycles. Case (a) gives 30.25 cycles against the check's 30.00 at
       L = 8 and 300 ns. The bench's run must set T that way (R31)
   * - planted faults
     - Not settled. The ECO's sign-off configuration lists no fault, so no
       check of the ID limit has been seen to fail on one, for example a hold
       decision with ``>`` for ``>=``
   * - room in CI and the bench
     - The bench's runs took 46 s on the patched RTL, over the 40 s that the
       sign-off advises, and CI took 17.2 of its 20 minutes in release 1.3.
       A binding-limit run of 200 reads at 30 cycles each is about 6,000
       cycles, which fits

The ECO's sign-off run had not finished when this was written. Its slack,
electrical, frozen and crossings results are used above, and its
equivalence, bench, power and goal results are not. The hold check at FF was
not read for the fix's paths. The sharing of the value register was read in
the RTL and not run. A flit that writes ID_LIMIT = 8 and then DATA_CREDITS = 0
leaves ID_LIMIT at 0, so no limit, and DATA_CREDITS unchanged, as the
interface states.

Release 1.5 review
------------------

Release 1.5 adds link_tracker_south, a second layout of the release 1.4 design
for the endpoint whose PHY lanes come up from the chip's south edge
(*Specification of link_tracker*, section Derivative link_tracker_south). Its
outline is link_tracker's turned by 90 degrees, and its SRAM plan, lane bands,
bump points, clock root, spare groups and scan order are derived again for that
outline. The plan, the outline settings of both blocks with the flow scripts
that read them (commit cf0ceec), and the first layout of the derivative were
given to one reviewer who had no part in them. That layout is run 29: its
floorplan, placement and scan stitch, its clock tree stage and its first global
route, which is where the run stopped.

The cases were worked by reading and by measuring run 29's placed DEF.
``scripts/south_cases.py`` prints every layout figure below that is not a log
line of run 29, from that DEF, the logs of the scan stitch and the clock tree
stage, the synthesized netlist and the outline settings. Distances are x plus
y. Figures of link_tracker come from runs 21, 25 and 28 and serve as the base
for estimates, which are marked as such. Nothing here rests on a routed,
extracted or signed-off layout of the derivative.

**(a) Pins per edge.** The south edge holds the 566 PIPE pins and the north
edge the 711 fabric pins, each on 127.44 um, as link_tracker's west and east
edges do. With M5 and M7 alternating, the pins of one layer stand at least
0.384 um apart on the south edge (8 M5 or 6 M7 tracks) and at least 0.192 um
apart on the north edge, where fab_req_valid and fab_cpl_valid meet on M5 at
the middle (4 tracks), 0.35 um on average. Each lane's 38 pins take 7.64 um of
its 7.83 um group (lane 0 from x = 118.61 to 126.25 um). The 67 scan pins share
16.4 um of the east edge on M4, 0.240 um apart (5 tracks). Pin access differs
from link_tracker in two ways. 143 fabric pins face a macro flush with the
north edge (the header pair and the staging stack) and 272 more face the pin
channel of one, so 415 of the 711 reach their logic over an SRAM on M5 to M7,
which the SRAMs leave free, or along the 1.08 um margin. No fabric pin of
link_tracker faces a macro. The first global route of run 29 left 41 gcell
edges over their adjusted capacity by 43 tracks in all, each with free tracks,
and its tightest area was at the top of lane band 1 (106% at x = 111.7 to 114.0
um, y = 35.3 to 37.6 um), not at the north edge. Also, 17 pins on M7 stand on
the track of a supply strap of their own layer that ends 0.52 um (VDD, south
edge) or 0.42 um (VSS, north edge) inside the die, because the outermost M8
straps lie partly in the margin and the M7 straps run on to them (R38).

**(b) Lane bands, rx trees and Gray buses.** A band is 145 sites by 133 rows,
7.83 x 35.91 um or 281.2 um2, against 281.9 um2 in link_tracker. In run 29's
placement the bands held 484 to 508 cells each, 142.0 to 144.6 um2 (50.5 to
51.4%). At the tree stage, with placement parasitics and early and late
arrivals at SS, the latest rx registers were at 151.5 to 175.2 ps, lanes 3 and
4 the latest at 171.3 and 175.2 ps. Lane 4 then has 24.8 ps of margin to 200
ps, 4.8 ps more than the 20 ps that the target asks for (R35). In link_tracker
rx4 was the latest lane too, at 171.3 ps in sign-off (run 28) and at 181.8 ps
in run 24, before the lane tree buffers went back into the bands. The review
has no figure of link_tracker at the tree stage to scale from, so the margin
after routing is not estimated.

The readers of lanes 0 to 3 stand just north of their bands and lane 7's just
west of its band, with Gray pointer wires of 7.9 to 15.9 um from register to
first synchronizer stage. Those of lanes 4 to 6 were placed farther west, in
the transmit row, with Gray wires of 17.1 to 43.3 um, lane 4's the longest at
37.2 to 43.3 um. Buffer words run up to 59.5 um (lane 3) to their read
registers, and transmit FIFO words up to 59.2 um. At placement with ideal
clocks the five lane 4 pointer bits in the timing report arrive at 150.4 to
164.8 ps against 600 ps, and at the tree stage every path under a set_max_delay
bound (pointer bits at 600 ps, buffer words at 1,250 ps, reset inputs) was at
least 202.4 ps inside it at SS. The arrival spread within a bus (100 ps) was
not measured. Within lane 4's read pointer the wires differ by 6.1 um.
link_tracker's closing figures were at most 189.3 ps per bit, 75.0 ps of spread
and 807.5 ps per word (run 21). The Gray bus report measures all three on
extracted parasitics, but it does not run on the derivative yet (R34).

**(c) Macros against the die.** The eight SRAMs stand as planned, R0 or MY, and
the plan's reason for the header pair holds: under a transmit row of 45 um the
request side in line would need 45 + 84 + 33.6 + about 40 = 202.6 um of the
core's 189 um. The regions between the macros and their fill in run 29's
placement are:

.. list-table:: Regions of run 29 (cell area over region area)
   :header-rows: 1

   * - Region
     - Size
     - Fill
   * - transmit row, x 1.08 to 63.72 um, y 1.08 to 46.08 um
     - 62.6 x 45.0 um
     - 11,322 cells, 76.7%
   * - west strip beside replay bank 0
     - 10.0 x 84.0 um
     - 3,199 cells, 63.7%
   * - northwest block at the request pins
     - 38.5 x 60.0 um
     - 10,000 cells, 79.0%
   * - middle column between the replay channels and the staging channel
     - 37.2 x 99.5 um
     - 20,286 cells, 78.4%
   * - completion output, east of header bank 1
     - 13.2 x 53.6 um
     - 3,383 cells, 72.0%
   * - lane bands
     - 62.6 x 35.9 um
     - 4,306 cells, 51.4%

The placer's target density over the area outside macros and channels was 0.78
to 0.82 in run 29's log, and the busiest regions, at 78 to 79%, sit at that
target. The channels are as planned: 10 um east of each replay bank, 16 um west
of each header bank with a 20 um strip below the pair, and one channel of 16 x
134.4 um west of the staging stack, the area of link_tracker's four. The
staging pins face the match unit, whose read registers stand 17 to 27 um west
of the stack, across the channel. The replay pins face channels that run from
the intake above the pair to the packer below it. The stack's foot leaves 18.7
um above the bands, and the scan pins and lane 0's reader fit there.

**(d) Flit, completion and request paths.** Each stream now crosses the core's
189 um height where link_tracker's crossed its width. Between the medians of
the registers, the deskew framer's flit register is 41.2 um from the flit
decoder. The decoder's payload register is 24.9 um from staging bank 0's pins
and 117.3 um from bank 3's, and the read data of bank 0 runs 115.9 um to the
match unit's hold register (bank 3's 27.4 um). The completion register stands
13.5 um further, and at most 47.5 um from its pins. On the request side the
intake's entries are 147.6 um from the packer's window, which is 18.3 um from
the transmit FIFO, and the transmit output registers are at most 18.4 um from
their pins. So the longest single-cycle wires are the staging slices, about 115
um, and the request from the intake to the packer, about 150 um between
medians. At placement with ideal clocks the worst core setup path was a port
path, fab_cpl_ready to u_match_unit.pending_q[2] at +40.6 ps (link_tracker's
worst in run 24 ran from the same port into the same register, at +30.3 ps), so
each of these paths had more. After the tree stage's repair the worst setup
slack was +62.5 ps, and +61.2 ps at the first global route, both at SS with
estimated parasitics. The latency in cycles is the RTL's and cannot change with
the layout, and release 1.4 measured 12.87 cycles against 15 (run 28). A path
that missed 1.25 ns would fail setup in sign-off instead.

**(e) CAM broadcast and retry path.** The intake's head hash register stands at
(18.1, 174.7) um at the request pins. The 1,860 CAM hash bits were placed in a
column 27 um wide and 88 um tall along the west edge (x = 1.2 to 28.2 um, y =
96.9 to 184.9 um), which reaches down into the west strip, and the entries'
valid bits around (63.9, 131.8) um. The broadcast reaches 26.6 um at the
median, 68.8 um at 90% and 94.7 um at most. In link_tracker the CAM stood in
the 40 um table column beside the request pins. The loop is estimated at about
1.0 ns on LVT against 1.215 ns. Its own slack was not reported, but every core
path had at least +40.6 ps at placement and +62.5 ps after the tree stage. The
retry path runs from the decoder to the entry status (95.1 um between medians),
to the replay unit (34.3 um) and to the replay pins (47.9 um to bank 1, 74.6 um
to bank 0). It has no latency bound and is pipelined over two or three cycles.

**(f) Grid, bump points and IR drop.** The grid is link_tracker's, with 11 VDD
and 12 VSS M9 straps on this outline. The 15 pads give 40 VDD feed points, one
strap under each VDD pad, and 70 VSS points, two straps under each VSS pad. The
pad columns end at x = 102.4 um, so the staging stack (8 mW, 11.4 mA at 0.7 V)
and lanes 0 to 2 lie in a strip of 25 um without a pad. Their current runs 17
to 31 um sideways on M8 from the last fed straps (VDD at x = 94.88 um, VSS at
100.28 um). The staging banks' centres are 22.0 to 58.8 um from the nearest
feed point of one net or the other and their corners up to 67.9 um (bank 3,
VSS), while the replay pair's centres are at most 25.7 um and the header pair's
at most 33.3 um from one. No core point lies more than 63.1 um from a VDD feed
or 76.7 um from a VSS feed, the latter at the south-east corner, against 59.7
um and 61.5 um on link_tracker's outline. A breakdown of run 09's drop put 45%
of it at the staging SRAMs on M8, whose current ran up to 31 um sideways along
M8 straps 21.6 um apart for each net. The straps are 10.8 um apart now, and
link_tracker read 1.12% in run 28. The drop of the derivative was not estimated
(R37).

**(g) Core tree.** The root stood at (1.08, 95.85) um, beside core_clk in the
west strip. The far corners of the die are about 222 um from it, as in
link_tracker, and the farthest core register 190.0 um (99% within 180.4 um).
Staging bank 3's pins are up to 210.9 um from the root and header bank 1's up
to 173.3 um. At the tree stage at SS the core registers read 222.4 to 312.3 ps
(early and late arrivals with OCV), with a sampled mean late arrival of 286.0
ps, and the SRAM clock pins 277.1 to 319.7 ps. Staging banks 0 and 1 came out
24 to 34 ps after that mean (310.3 to 319.7 ps). The SRAM taps move a gate only
to a tree net within 40 um and only delay a gate that is early, so the best net
within reach left these two late (R36). In link_tracker the latest core sink
was also a staging SRAM pin, at 338.8 ps in run 25 and 347.0 ps in run 28, 3.0
ps under the limit. The flow's table gives a spread of 89.9 ps, but it takes
the earliest early arrival against the latest late one, and it is not the skew
of the clock tree report, which was not run.

**(h) Spare coverage.** The spare stage placed 33 groups (19 core, 6 transmit,
8 lane) of 1,217 cells. Every standard cell outside the channels and strips
lies within 22.3 um of a core or transmit group, within 20.6 um of a transmit
group in the transmit row and within 19.4 um of its own lane group in a band.
The channels and strips held 1,468 cells, 373 gates and 37 registers among them
besides buffers, inverters and ties. 193 of those gates and 8 registers lie
beyond 25 um of a group, and the farthest cell is 39.0 um away, in the channel
between the replay banks, which is 84 um long and open only at its ends (R39).
The transmit row held 3,471 core_clk flops, among them the FIFO's storage, the
packer's foot and the readers of lanes 4 to 7, besides 540 on tx_clk, and its
six groups hold one core_clk flop each.

**(i) Chains.** Run 29 stitched 15,743 flops (8 lanes of 355, 562 on tx_clk,
12,341 on core_clk) into 32 chains of 491 and 492. Chain 0 starts in lane 0,
and chain 5 runs from lane 6 into the tx domain, as the order from east to west
asks. The stitch placed 9 lockup latches, one at each change of domain, and the
order after the tree 67. The scan pins stand on the east edge, so a chain's
ends lie up to 241.5 um from its scan_in and 255.2 um from its scan_out
(medians 104.5 and 115.8 um, at the stitch). At 100 MHz with 5 ns budgets such
a wire costs well under 1 ns once buffered, which is an estimate. The scan
shift simulation and shift-mode timing of the sign-off run cover the chains.

**(j) Names.** The synthesized netlist holds one module, link_tracker_south,
and 110 cell masters, every one a kit cell or one of the two SRAM macros, as
does the placed layout. The layout defined 17 vias by run 29's placement, named
after their layers and sizes, for example via8_9_3200_1600_14_28_114_114 for
the grid's M8 to M9 via. link_tracker's grid has the same widths and makes the
same vias, so the GDS merge gives the derivative's via cells the prefix
link_tracker_south\_. The hand-off step writes the Liberty views with the cell
name link_tracker, in libraries link_tracker_ss and link_tracker_ff, so as it
stands the derivative's Liberty would clash with link_tracker's in one chip
(R34).

.. list-table:: Findings of the release 1.5 review
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R33
     - The floorplan check cannot run at commit cf0ceec, on either block.
       It reads the aspect, utilization and channel settings from
       flow/floorplan.tcl and flow/macros.tcl, which now take them from the
       outline settings, so it gets "$outline_aspect" and "[dict" and stops
       with "cannot check: ValueError". It did so on run 29's placed DEF, and
       it is a step of CI. Beyond that it holds every layout to
       link_tracker's plan: 3:2, PIPE pins on the west edge on M4 and M6, the
       replay pair flush with the north edge and the transmit region as the
       west column.
     - serious
     - The check must read the outline settings of the layout that it is
       given and hold each block to its own plan (aspect, edges and pin
       layers, bands on the PIPE edge, the transmit region, the SRAM plan and
       its channels), with self-test cases of the derivative, and CI must run
       it on both placements.
     - the floorplan check and its self-test on both layouts. Answered:
       the check reads the outline settings of the layout it is given and
       holds each block to its own plan; on run 29 it passed 65 lines on the
       derivative's placed and final layouts, link_tracker kept every verdict,
       and the self-test's 20 bad copies (a pin on the wrong edge and an SRAM
       turned R90 among them) each failed their own line on both layouts. CI
       runs it on both placements.
   * - R34
     - The project's own checks and the hand-off steps take the name
       link_tracker. The clock tree report and the Gray bus report link
       link_tracker and stop on the derivative's netlist, so neither the rx
       margin of case (b), nor the core tree of case (g), nor the Gray bus
       figures that exit criterion 1 asks for can be measured on it. The
       hand-off step writes the Liberty cell link_tracker (case (j)), the
       read-backs look for the macro and top cell link_tracker, the scan
       shift setup for the module link_tracker, and the pin order generator
       stops when a PIPE pin is off the west edge. The repository holds no sign-off configuration
       of link_tracker_south and no feed file for its bumps, and no check
       compares the names in both blocks' views.
     - serious
     - Each step takes the top and the outline settings from make. The
       derivative gets a sign-off configuration with its locked limits and a
       feed file from ``make south-power-sources``. A check of the names in
       both blocks' views (modules, LEF macro, Liberty libraries and cells,
       GDS cells with the vias) is added, with a self-test that plants a
       shared name.
     - the sign-off run of link_tracker_south with the clock tree report,
       the Gray bus report, the read-backs and the scan shift simulation.
       Answered: every own check and hand-off step takes the top module and
       the outline settings from make (south/checks.mk); on run 29's layout
       the read-backs, the clock tree report at SS, TT and FF in both modes,
       the Gray bus report, scan shift through 32 chains, the four-state
       bench and the proofs passed, the sign-off configuration and feed file
       exist, and the view-name check found 165 names in both blocks' views,
       all the kit's, and failed on views left unrenamed
   * - R35
     - The rx margin is thin. At the tree stage lane 4's latest register
       read 175.2 ps at SS, 24.8 ps under 200 ps, so routing may take only
       4.8 ps before the 20 ps margin is lost. link_tracker's rx4 moved from
       181.8 to 169.1 ps between runs 24 and 25 with the tree buffers in the
       bands, which the derivative's flow already has.
     - medium
     - None in the plan. If the sign-off layout misses the margin, the fix
       is in lane 4's band tree, as in run 25.
     - the clock tree report at SS on the derivative's final layout.
       Run 29: lane 4's latest register 168.9 ps, a margin of 31.1 ps
   * - R36
     - Two staging banks are clocked late. At the tree stage the pins of
       banks 0 and 1 read 310.3 to 319.7 ps at SS against a register mean of
       286.0 ps and a latest register of 312.3 ps. The taps look for a tree
       net only within 40 um and only delay early gates. link_tracker's
       latest core sink, also a staging SRAM pin, came to 347.0 ps in
       sign-off (run 28), while the derivative's stack reaches 210.9 um
       from the root at bank 3.
     - medium
     - None before the sign-off layout. If a staging pin passes 350 ps, the
       taps of the stack search farther for an earlier net or the stack gets
       a branch of its own from the root.
     - the clock tree report at SS on the derivative's final layout.
       Run 29: the latest core_clk pin is staging bank 0's wclk at 317.8 ps,
       the tree 263.4 to 317.8 ps with a skew of 54.4 ps, within 350 ps and
       80 ps
   * - R37
     - The staging stack stands outside the bump array. With pad columns
       ending at x = 102.4 um, its 8 mW run 17 to 31 um sideways on M8, its
       banks' corners lie up to 67.9 um from a feed point of their net, and
       the worst core point is 76.7 um from a VSS feed against 61.5 um in
       link_tracker. The drop was not estimated.
     - medium
     - None before the analysis. If the drop passes 2.5%, the M8 straps over
       the east strip can be made denser, as they were for link_tracker's
       staging SRAMs after run 09.
     - the power grid and IR-drop check of the derivative's sign-off run,
       with its own feed points. Run 29: 1.40% on VDD and 1.98% on VSS, both
       worst at the staging banks, within 2.5%; the M8 straps were left as
       they are
   * - R38
     - 17 PIPE and fabric pins on M7 stand on the track of an M7 supply strap
       that ends 0.42 or 0.52 um inside the die edge, for example
       pipe_rx0_data[11] and fab_req_data[233]. Each must leave its pin
       sideways within that gap. Every other supply strap on a pin layer
       ends at the core edge, 1.06 um or more inside the die.
     - low
     - None before the detailed route. If these pins fail it, the M7 straps
       end at the core edge or the pins skip the strap tracks.
     - the routing and DRC checks of the derivative's sign-off run. Run 29:
       0 routing violations and the DRC check passed
   * - R39
     - More logic in the channels lies beyond the spares' reach than in
       link_tracker: 193 gates and 8 registers beyond 25 um at placement,
       the farthest 39.0 um in the channel between the replay banks, against
       139 gates and 2 registers in link_tracker's final layout (R28).
     - low
     - None. The exemption of R28 stands, and a fix in a channel takes its
       spares from the channel's mouth.
     - ``scripts/south_cases.py``, case (h), again on the final layout
   * - R40
     - The plan called the 10 um strip west of the replay pair free for the
       core clock root, and put the readers beside their bands in the core
       region. In run 29 the strip held 3,199 cells (63.7% of it), CAM bits
       among them, and the readers of lanes 4 to 7 stood in the transmit row.
       The root did stand beside its pin.
     - low
     - The specification now calls the strip one without macros, which
       holds the root and logic, and says where run 29 placed the readers.
     - the specification, section Derivative link_tracker_south, and run
       29's placement picture

Checked and found to hold on the plan and run 29: the die of 24,361 um2 at
52.9% under the ceiling of 24,700 um2; the pin counts and spacings of every
edge; the bands' size and fill; the header pair across the middle with the
region sizes and channel widths of the table above; the spare reach outside the
channels and strips; the chains within 500 flops in the order along the PIPE
edge; every path under a set_max_delay bound at the tree stage; setup at
placement and at the tree stage; and a netlist that holds no name but
link_tracker_south, the kit's cells and the two SRAM macros.

The review worked on run 29's placement. The rest of run 29 (routing, the
sign-off run and the own checks on its final layout, runs/29-south-first-layout.rst)
then settled what the review could not: detailed routing with no violation,
DRC and LVS, hold at FF (+4.5 ps in shift mode, +8.4 ps functional), the clock
trees and Gray buses on extracted parasitics, the IR drop, power (37.54 mW), the
hand-off views and their names, and the testbench on the derivative's copies
(completion latency 12.87 cycles, at most 14.61 over the sweep). R39 was not
measured again on the final layout.

Release 1.6 review
------------------

Release 1.6 builds link_tracker and link_tracker_south again from one RTL, in
which release 1.4's ID_LIMIT change is merged and ID_LIMIT has a value
register of its own in the flit decoder. Every register of a flit then takes
the value of its own last CONFIG slot. Both blocks keep their released
abstracts, and the layouts add spare groups in the channels and strips, aim the
core tree at 335 ps over every register and SRAM clock pin, and route the core
and tx trunks with a rule of double spacing. One reviewer who had no part in
the plan was given the requirements, the plan's paragraphs in *Specification of
link_tracker* (sections Ordering, Clock trees, Spare cells and Derivative
link_tracker_south), *Interface of link_tracker*, the integration notes, the
testbench's README and the release 1.6 RTL and bench as they first stood
(the RTL with the merged change and the new value register, the bench that of
release 1.4).

The function cases were worked by reading the RTL and the bench. The layout
cases were measured on release 1.5's finished layouts (run 31): link_tracker's
release 1.3 layout with release 1.4's netlist, and link_tracker_south.
``scripts/release16_cases.py`` prints every layout and timing figure below from
the placed and final DEFs, the sign-off timing tables at SS, the clock tree
reports and the floorplan logs, and ``scripts/release16_sram_taps.tcl`` prints
the clock path of every SRAM clock pin at SS from a final netlist and its
parasitics, which the first script reads. The clock tree report was also run on
release 1.3's final netlist for the comparison in case (e). Distances are x
plus y. Nothing here rests on a release 1.6 layout, and no testbench run of
the new RTL was made.

**(a) The second value path.** The flit decoder registers each register's
write flag and value at the end of the decode cycle d, and the configuration
registers load them at the end of d + 1, so DATA_CREDITS and ID_LIMIT both
hold the new value from d + 2. The limit's hold register samples it at the end
of d + 2 and the intake uses it from d + 3, as the interface states. A flit
that writes ORDER, DATA_CREDITS and ID_LIMIT raises the ORDER hold from d + 2,
which stops allocation from that cycle, so the one ID that a lowered limit can
still give in d + 2 is not given there. The limit holds from d + 3 through
the ORDER hold, and DATA_CREDITS waits for the next link up. If the link goes
down in cycle d because of a lane or tx fault or an elastic buffer fault, the
decoder is still enabled in d (link_control is in UP), so all three writes
apply. If it goes down because the alignment check failed, the decoder is off
in d and all three are lost together, which the bench's model already allows
for a write sent as the link goes down. The new value register has the same
logic cone as credits_value (the CONFIG slot decode and the register number of
each slot), and the write into ID_LIMIT is a register to register path. In
sign-off at SS the neighbouring paths read:

.. list-table:: Setup slack at SS, functional mode, sign-off of run 31
   :header-rows: 1

   * - Endpoints
     - link_tracker_eco
     - link_tracker_south
   * - decoder credits_value (7)
     - +257.5 ps
     - +234.2 ps
   * - decoder order_value (16)
     - +195.5 ps
     - +205.5 ps
   * - decoder write flags
     - +300.0 ps
     - +219.9 ps
   * - config id_limit, loaded from a value register
     - (spare cells)
     - +902.8 ps
   * - table limit_hold_q
     - (spare cells)
     - +197.9 ps

The new id_limit_value registers should therefore close near +230 ps, well
over the +50 ps goal. They add 7 flops to each layout, and the 15,750 flops
of the derivative make chains of 492 and 493 where run 29 had 491 and 492.

**(b) What the new rule changes.** Firmware cannot read the registers back,
so the outcome of a flit is all that it sees:

.. list-table:: One flit, slots in the order given
   :header-rows: 1

   * - Slots
     - Release 1.3
     - Releases 1.4 and 1.5
     - Release 1.6
   * - ID_LIMIT 8, DATA_CREDITS 64
     - DATA_CREDITS 64, no limit (register 3 ignored)
     - ID_LIMIT 64, DATA_CREDITS unchanged
     - ID_LIMIT 8, DATA_CREDITS 64
   * - DATA_CREDITS 32, ID_LIMIT 8
     - DATA_CREDITS 32, no limit
     - ID_LIMIT 8, DATA_CREDITS unchanged
     - ID_LIMIT 8, DATA_CREDITS 32
   * - ID_LIMIT 8, DATA_CREDITS 0
     - DATA_CREDITS 64, no limit
     - ID_LIMIT 0 (no limit), DATA_CREDITS unchanged
     - ID_LIMIT 8, DATA_CREDITS 64
   * - each register in a flit of its own
     - DATA_CREDITS only
     - both
     - both

Only split writes give the same result on releases 1.4 to 1.6. Since no
register tells firmware which stepping it drives, firmware for a chip that can
carry either keeps splitting them. The third row is the dangerous one on
releases 1.4 and 1.5, where a cap written together with a credit grant of 0
leaves no cap at all.

The bench of the release 1.6 branch is release 1.4's, whose model still sends
the last value of registers 2 and 3 to ID_LIMIT when either slot writes
register 3 and leaves DATA_CREDITS as it was. Its config run holds these
expectations, which the new rule changes:

- The first shared flit (DATA_CREDITS 20, then ID_LIMIT 3) still leaves
  ID_LIMIT at 3, but DATA_CREDITS now becomes 20.
- The second (ID_LIMIT 5, then DATA_CREDITS 2) was expected to leave a limit of
  2, so that 2 of 4 held reads reach the partner. The limit is now 5, all 4
  reach it, and the model's ID check flags every read that takes ID 2 or above.
  DATA_CREDITS becomes 2.
- The third (ID_LIMIT 16'h0106, then register 11) still gives 6.
- The tx reset that follows expects the grant that DATA_CREDITS had before the
  flits (64, from the earlier write of 0). The grant is now 2, and the
  partner's check of the link-up grant fails.
- The two DATA_CREDITS writes after that reset take effect only at a link up,
  and none comes before the stream of reads under ID_LIMIT 8. That stream, which
  is stated for IDs living about 300 ns with about 120 in flight, then runs on
  a grant of 2 staging credits instead of 64.

The other ID_LIMIT cases (the core reset with ID_LIMIT 3, the reset runs and
the meeting cases) write one register per flit and keep their expectations,
and so do every run of release 1.3 and the model's counterexample cases. The
planted fault that removes the register 3 decode was written against the
shared register and must be made again on rtl/.

**(c) Spare groups in the channels and strips.** The floorplan counts the
plan's 34 groups, 3.93 um2 each on average, in a core of 23,677.9 um2, so the
starting utilization is 52.94% on link_tracker and 52.93% on the derivative.
Room up to 53.5% is 34 more groups on either block. Every channel and strip
is a soft placement blockage, and none is too narrow: a group takes 80 sites
and 5 rows (4.32 x 1.35 um), and the narrowest channel is 10 um (185 sites).

.. list-table:: Channels and strips on the final layouts of run 31
   :header-rows: 1

   * - Block, strip
     - Size (um)
     - Cells, fill
     - Gates and registers
     - Beyond 25 um, farthest
     - Groups to reach them
   * - link_tracker, replay channel at x 62.8
     - 10.0 x 84.0
     - 239, 3.1%
     - 143
     - 197 (124 logic), 43.9 um
     - 2
   * - link_tracker, replay channel at x 89.6
     - 10.0 x 84.0
     - 304, 3.4%
     - 137
     - 71 (32 logic), 30.3 um
     - 1
   * - link_tracker, four staging channels
     - 16.0 x 33.6 each
     - 168 to 345, 2.2 to 5.4%
     - 0 to 20
     - 57 to 151, up to 47.5 um
     - 1 each
   * - link_tracker, two header channels
     - 16.0 x 33.6 each
     - 190 and 199, 2.2 and 2.5%
     - 0 and 9
     - 88 and 106, up to 45.2 um
     - 1 each
   * - link_tracker, strip below the header pair
     - 49.0 x 20.0
     - 131, 1.6%
     - 25
     - none, 23.9 um
     - 0
   * - link_tracker_south, channel between the replay banks
     - 10.0 x 84.0
     - 545, 6.2%
     - 229
     - 385 (189 logic), 39.0 um
     - 3
   * - link_tracker_south, channel east of replay bank 1
     - 10.0 x 84.0
     - 254, 2.9%
     - 89
     - 31, 29.8 um
     - 1
   * - link_tracker_south, two header channels
     - 16.0 x 33.6 each
     - 287 and 180, 4.4 and 2.3%
     - 12 and 6
     - 121 and 76, up to 37.7 um
     - 1 each
   * - link_tracker_south, strip below the header pair
     - 49.0 x 20.0
     - 145, 1.6%
     - 67
     - 20 (8 logic), 28.2 um
     - 1
   * - link_tracker_south, staging channel
     - 16.0 x 134.4
     - 876, 2.9%
     - 4
     - 307, 36.1 um
     - 2

The "cells beyond 25 um" count every standard cell, as the new rule does, and
most of them are hold buffers, inverters and tie cells. At placement the
strips were filled 0.8 to 4.3%. Reaching the final cells took 9 groups on each
block (53.09% and 53.08%), and reaching every point of every strip, which the
spare stage has to plan for since it runs before placement, takes 11 on
link_tracker and 10 on the derivative (53.12% and 53.10%), all within the 0.5
points. A group takes 5 of the 124 or 125 rows of a register file channel and
80 of its 296 sites. On link_tracker two channels hold no gate or register at
all (staging bank 2's and header bank 1's), yet 65 and 88 of their cells lie
beyond reach (R45). Outside the strips every core cell lies within 25 um of a
core or transmit group on both layouts. The trial of release 1.3 that covered
the channels with the grid took 103 groups, which would give 54.65%.

The floorplan does not keep the die fixed, though. It derives the die from the
netlist area and the plan's nominal spare area at 53%, rounded to whole rows
and sites. link_tracker keeps its 464 rows for 12,522.4 to 12,576.2 um2 of
netlist and spares (release 1.3 had 12,534.6), and the derivative its 700 rows
for 12,531.4 to 12,567.2 um2 (release 1.5 had 12,533.2), so a release 1.6
netlist 2 um2 smaller than release 1.5's moves the derivative's die by a row,
and with it the bands and every pin (R44).

**(d) Double spacing on the clock layers.** In run 31 the core trunks (the
clock nets that drive no register or SRAM clock pin, 158 of 865 core_clk nets
on link_tracker and 192 of 987 on the derivative) run mostly on M6 and M7:
1,853 and 1,974 um of 4,995 um on link_tracker, 4,070 and 3,785 um of 9,504 um
on the derivative. The tx trunks are 314 and 357 um long. A double-spaced wire
keeps the tracks on both sides free. The pin fields below are as deep as the
port cells of 90% of their pins.

.. list-table:: Trunk segments in the rx bands and pin fields, run 31
   :header-rows: 1

   * - Block, area
     - Pin layers
     - Trunk wire in the area
     - Tracks used by all nets
   * - link_tracker, rx bands
     - M4, M6 (west)
     - core: 5.2 um on M6 and 15.3 um on M7, one segment each
     - M4 33%, M5 22%, M6 24%, M7 16%
   * - link_tracker, fabric pins (east, 11.6 um)
     - M4, M6
     - core: M4 61.3 um, M6 91.0 um along the pins; M5 72.5 um, M7 151.3 um across
     - M4 32%, M5 24%, M6 18%, M7 14%
   * - link_tracker, PIPE pins (west, 3.3 um)
     - M4, M6
     - tx: 1.8 um on M4, 2.0 um on M6, 19.8 um on M5 and M7
     - 9% or less
   * - link_tracker_south, rx bands
     - M5, M7 (south)
     - none
     - M4 22%, M5 35%, M6 12%, M7 26%
   * - link_tracker_south, fabric pins (north, 10.9 um)
     - M5, M7
     - core: M5 9.0 um, M7 46.2 um along the pins; M4 0.6 um, M6 103.3 um across
     - M4 16%, M5 12%, M6 15%, M7 7%
   * - link_tracker_south, PIPE pins (south, 4.7 um)
     - M5, M7
     - tx: M5 8.7 um, M7 2.0 um along the pins; M4 4.5 um, M6 32.4 um across; core: 2.5 um
     - 20% or less

The two extra tracks of each trunk wire along the pins come to a few hundred um
of track in areas where 68 to 98% of the tracks of the pin layers are free.
Pins of one layer stand at least 0.192 um apart (4 M5 tracks, where the
derivative's fabric halves meet), so a double-spaced trunk still fits between
two of them on the middle track. On run 31's routing another net runs
on a neighbouring track of a core trunk for 522.2 um on link_tracker (M6 338.0
um) and 1,350.6 um on the derivative (M6 541.3 um, M7 676.7 um), so the router
must move that much wiring for the rule, and the project check will find those
lengths on release 1.5's final DEFs (R48).

**(e) The core tree against 335 ps.** The clock tree reports at SS give:

.. list-table:: Core tree at SS (clock tree report)
   :header-rows: 1

   * - Layout
     - Registers
     - SRAM pins
     - Latest sink
   * - link_tracker, release 1.3
     - 302.4 to 326.6 ps
     - 302.8 to 338.8 ps
     - staging bank 2 wclk
   * - link_tracker, release 1.4 ECO
     - 307.1 to 333.4 ps
     - 304.0 to 347.0 ps
     - staging bank 2 rclk and wclk
   * - link_tracker_south, release 1.5
     - 263.4 to 304.0 ps
     - 269.1 to 317.8 ps
     - staging bank 0 wclk

Each SRAM pin is one gate (an ICGx5, 44.6 to 51.1 ps) below the tree net that
its tap joins. On link_tracker the root stands at (96.4, 126.2) um. Staging
bank 2's two gates hang on a leaf buffer that drives 22 loads, 20.3 um away
(284.3 ps at its output, 10.7 ps of wire to the gate), and bank 0's on a leaf of
14 loads (273.4 ps, 10.2 ps of wire), which gives 347.0 and 335.4 ps at pins
150.0 and 115.9 um from the root. Bank 3, the farthest at 174.6 um, hangs on a
buffer one level higher with 3 loads (279.7 ps, 2.9 ps of wire) and reads
332.1 ps. The lateness therefore comes from the level of the net each tap
joins and the wire to it, not from the distance to the root. Against release
1.3 the ECO made bank 2's pin 8.3 ps later: the root's output came 0.5 ps
earlier, the cells on the path changed by -1.0 to +0.5 ps, and the wires of its
six nets by +1.0, +1.2, +1.9, +1.2, +2.7 and +0.9 ps. The ECO's wiring doubled the coupling capacitance of
clknet_leaf_0 (2.01 to 4.41 fF) and added 0.78 fF to clknet_0, both trunk nets
that the double-spacing rule would have kept clear. The latest register moved
6.8 ps as well. On the derivative the root stands at (1.5, 96.0) um, and staging
banks 0 and 1 hang on one leaf of 17 loads, 31 to 37 um from their gates (253.1
ps, 8.6 to 10.8 ps of wire), for 315.6 to 317.8 ps at 126 to 140 um from the
root. So the derivative is 17.2 ps under 335 ps as it stands, and link_tracker
starts from 338.8 ps on release 1.3's tree, 3.8 ps over the aim with its
registers 8.4 ps under it (R46).

**(f) The decode cycle against the pins.** The specification's receive stage
plan puts the Gray pointer's change 4.0 ns after the latest lane's word at the
pins, gives the synchronizer up to 3.75 ns including the wait for a core edge,
and then one cycle each for the read register and the flit register, so d
starts 9.0 to 10.25 ns after the pins, 7.2 to 8.2 core cycles. The RTL is one
cycle shorter: the first synchronizer stage takes the pointer at the first core
edge after it changes (at most 5.25 ns), the second stage one edge later,
read_word_q the next and rx_flit_q the next, so d starts 7.75 to 9.0 ns after
the pins, 6.2 to 7.2 cycles, plus the Gray bit's own delay (at most 182.4 ps in
run 29, less the difference of the two trees' insertion). The elastic buffer
adds no wait on the latest lane: its deskew buffer is empty, so its reader is
never stopped, and a word shows at most once per core edge while the reader
can read every edge, so the fill that the reader sees is 0 or 1. The limit
therefore acts from 9.2 to 10.2 cycles after the pins by the RTL and 10.2 to
11.2 by the stage plan, against the 18 cycles that the bench allows today.
Release 1.4's sweep fits the RTL's figure better: a read offered 7.4 cycles
after the flit took the old limit and one at 8.5 cycles waited. The allowance
of the latest d plus three cycles is one cycle looser if taken from the stage
plan, and it bounds only the late side: a block that used the limit one cycle
early (at d + 2, deciding on the new value without the one-cycle-old
decision) passes every check, because the model allows any limit from the time
the flit reaches the earliest lane (R47). The meeting sweeps offer reads 5 to 10
cycles and release IDs 3 to 8 cycles after the flit reaches the pins. With an
allowance near 10 cycles they still see both outcomes, but only just for the
reads.

.. list-table:: Findings of the release 1.6 review
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R42
     - *Interface of link_tracker*, which the bench is written from, still
       states release 1.4's rule. Section Configuration registers says that
       DATA_CREDITS and ID_LIMIT share one value register and that a remote
       sends them in different flits, and section Where requests meet gives a
       flit of both as "ID_LIMIT takes the value of the later of the two
       slots; DATA_CREDITS keeps its value". The plan changed only the
       specification, which refers the write's timing to that section, and
       neither document states the window of d after the pins or the bench's
       allowance. The integration notes still tell software that the two
       registers share a register.
     - serious
     - The interface states the one rule for every register, the outcomes
       of case (b) by release, the earliest and latest d after the latest
       lane's word at the pins and the bench's allowance. The integration
       notes say what firmware sees on each stepping and that split writes
       are the only form that acts alike on releases 1.4 to 1.6.
     - ``+test=config`` with a flit of both registers in each order and
       each beside a held ORDER write, against the interface's table; the
       documents check of the build
   * - R43
     - The release 1.6 bench still models the shared value register. Its
       config run expects a limit of 2 after the flit of ID_LIMIT 5 and
       DATA_CREDITS 2 (the RTL gives 5, so 4 of 4 held reads reach the
       partner and the reads on IDs of 2 and above are flagged), and the grant of
       the following tx reset as before the flits (64, where the RTL gives
       2). The stream of reads under ID_LIMIT 8 then runs on 2 staging
       credits, not on the 64 that its figures assume. The fault that removes
       the register 3 decode is written against the shared register.
     - serious
     - The model keeps a value per register. The shared flits expect limits
       of 3, 5 and 6 and the DATA_CREDITS that each flit writes, the tx reset
       expects a grant of 2, and DATA_CREDITS is written back to 0 with a
       link reset before the stream. The fault is made again on rtl/.
     - ``+test=config`` on the release 1.6 RTL, and ``signoff run --only
       faults`` on both configurations
   * - R44
     - The abstracts must stay as released, but the floorplan derives the
       die from the netlist and nominal spare area at 53%. link_tracker keeps
       464 rows only between 12,522.4 and 12,576.2 um2 of netlist and spares
       (12.3 um2 below and 41.7 um2 above release 1.3's), the derivative 700
       rows only between 12,531.4 and 12,567.2 um2 (1.9 um2 below release
       1.5's). A new synthesis, or channel groups counted in the nominal
       plan, moves the die, the bands and every pin. Release 1.3's DEF
       hashes, which held the abstract so far, retire with release 1.4's
       configuration.
     - serious
     - The outline settings give each block's die and core, the floorplan
       takes them and reports the starting utilization against 53% within
       0.5 points, and a check holds the die, the rows and every pin's name,
       layer and place to the LEFs of releases 1.3 and 1.5.
     - the floorplan check on both blocks in CI, with a self-test of a die
       one row taller and of a moved pin; the LEF read-backs against the
       released LEFs
   * - R45
     - The plan adds groups in the channels and strips "that hold logic",
       but the spare stage runs before placement, and which channels hold
       logic is known only after it. On link_tracker, staging bank 2's and
       header bank 1's channels hold no gate or register in run 31, yet 65
       and 88 of their buffers, inverters and ties lie beyond 25 um (up to
       38.6 and 45.2 um), which the new rule counts.
     - medium
     - Groups are planned from the floorplan: every channel and strip gets
       the groups that reach every point of it, 11 on link_tracker and 10 on
       the derivative (53.12% and 53.10% starting utilization).
     - the floorplan check on both final layouts, with the self-test cases
       of a channel cell beyond reach and a channel left without its group
   * - R46
     - link_tracker's core tree is over 335 ps before any metal change:
       release 1.3's staging bank 2 pins read 338.8 ps, and release 1.4's
       ECO added 8.3 ps, all on the wires of the six nets from the root to
       the pin. The staging taps of banks 0 and 2 join leaf nets of 14 and
       22 loads, 10.2 and 10.7 ps of wire from their gates, while bank 3,
       the farthest from the root, joins a net one level higher and reads
       332.1 ps. The latest register reads 326.6 ps in release 1.3 and moved
       6.8 ps in the ECO.
     - medium
     - The staging gates join a tree net one level above the leaves, or a
       branch of their own, so that the pin lands near the register mean.
       The double-spacing rule covers the coupling that moved the trunk in
       the ECO. If registers pass 335 ps, the tree's upper levels are
       rebalanced.
     - the clock tree report at SS with its 335 ps limit on both blocks,
       with the before-and-after figures of the staging pins in the run
       record
   * - R47
     - The allowance of "the latest d plus three cycles" is not yet derived
       from the RTL. The stage plan puts d 7.2 to 8.2 cycles after the pins,
       the RTL 6.2 to 7.2 cycles, so an allowance from the stage plan passes
       a block that applies the limit one cycle late. The bench bounds only
       the late side, so a block that applies it at d + 2 passes too.
     - medium
     - The interface derives d from the RTL (or the stage plan is corrected)
       and gives both ends of the window. The model lets a write apply no
       earlier than the earliest d + 3 after the latest lane's word at the
       pins, and the meeting sweeps run past the allowance.
     - ``+test=meeting`` and ``+test=model_cases`` with planted faults
       that apply the limit one cycle late and one cycle early, each of
       which must fail
   * - R48
     - The plan does not say which nets are "above the leaf level". Counted
       as the clock nets that drive no register or SRAM clock pin, there are
       158 core trunks on link_tracker and 192 on the derivative, and other
       nets run on a neighbouring track of them for 522.2 and 1,350.6 um in
       run 31, mostly on M6 and M7. The pin fields and bands have the tracks
       (case (d)).
     - low
     - The specification names the nets (every core and tx clock net that
       drives no register, latch or SRAM clock pin, gated subtrees included)
       and the check reads them that way.
     - the clock routing rule check, which must fail on release 1.5's final
       DEFs as well as on its planted case
   * - R49
     - Two figures that the derivation of case (f) and the plan read differ
       from the RTL. The lane receiver drops SKP words at a fill of 5
       (DROP_LEVEL), where section Clock domain crossings says 6, and the
       units table gives config_registers 27 bits, which ID_LIMIT makes 34.
     - low
     - The specification takes the RTL's figures.
     - reading, at the specification's next edition

Checked and found to hold: the second value path keeps the timing of release
1.4 (held from d + 2, used from d + 3), beside a held ORDER write and through
a link reset, and its neighbouring paths have more than +195 ps of setup slack
at SS in sign-off; no channel or strip is too narrow for a group, the strips
are filled at most 6.2% on the final layouts, and the groups that reach all of
them keep the starting utilization within 0.5 points of 53% on both blocks;
the rx bands and pin fields have the tracks that double-spaced trunks take,
with 2 to 35% of each layer used and the same-layer pins 4 tracks or more
apart; the derivative's core tree is 17.2 ps under 335 ps as it stands; and
one-register flits, every release 1.3 run and the model's counterexample cases
keep their expectations under the new rule.

The findings were answered as follows, each in the commit or run named.

- R42: *Interface of link_tracker*, section Configuration registers, states
  the one rule, the outcomes of a flit of both registers on each release and
  the window of d after the latest lane's word at the pins (10.5 to 14.0 ns
  from the pins to the limit's first use, worked out stage by stage). The
  integration notes, section Release 1.6, say what firmware sees on each
  stepping. The config run checks a flit of both registers in each order and
  beside a held ORDER write.
- R43: the reference model and the link partner keep a value per register,
  and the config run's expectations follow. The planted faults are patches of
  rtl/ (tests/faults), with a fourth in which ID_LIMIT takes the DATA_CREDITS
  value. The bench, coverage, mutants and the four faults passed on
  link_tracker's configuration.
- R44: the die, rows and sites of both blocks are the released ones, set in
  the outline settings, and the floorplan check holds the die to them, with a
  self-test case of changed rows. The abstract check holds each LEF's outline
  and every pin shape to a digest of the released LEF, with self-test cases of
  a moved and a removed pin. Run 33 passed both on both blocks.
- R45: the spare stage gives every channel and strip with rows a group of its
  own, whether or not placement later puts logic there, so the plan does not
  depend on placement: 41 groups on each block. Run 33's final layouts hold
  every cell within 22.4 um of a group, the floorplan check's self-test fails
  a channel cell beyond reach and a channel without its group, and the
  starting utilization is 53.1% on both.
- R46: the cause was the taps' reach (run 32): near the staging stack every
  tree net lies four buffers below the root, so a late SRAM gate had no
  earlier net to move to. A late gate now gets a branch of its own from an
  earlier tree net. Release 1.4's 8.2 ps came from extracting a database read
  back from DEF, not from the ECO's wires. In run 33 the staging pins of
  link_tracker read 262.2 to 288.9 ps and the latest core sink, a register,
  317.9 ps, 17.1 ps under 335 ps.
- R47: open in part. The interface now derives the window of d stage by
  stage (5.4 to 8.2 cycles after the pins) and the bench holds the limit's
  effect to the latest d + 3, which a limit applied three cycles late fails.
  An exact check of d + 3 was tried outside the bench: a RESPONSE in the
  ID_LIMIT flit dates d by its completion header, and the release 1.6 RTL, a
  copy with the limit one cycle late and a copy with it one cycle early each
  gave their own figure in 8 rounds of 8. It needs the latency from d to the
  header, which the stage plan under Receive path gives one cycle shorter
  (d + 4) than the RTL has it (d + 5), because the plan counts slot decode and
  table update as one cycle. Until the stage plan is restated, the check
  stays out of the bench and a limit one cycle late or early still passes, as
  the bench's weaknesses list. *Testbench of link_tracker*'s release 1.6
  section gives the trial's figures.
- R48: the specification (section Clock routing rule) and the clock routing
  rule check take every core and tx clock net that drives only clock buffers
  and clock gates, the trees behind the gates included. Run 32's trial A, routed without the rule, had 10,524
  neighbours closer than the rule on link_tracker and the check failed on it.
- R49: fixed in the specification.

Release 1.7 review
------------------

Release 1.7 mends seven faults that testing release 1.6 against *Interface of
link_tracker* found. The packer finishes the message it is packing before it
clears its window, the intake and the replay unit finish a message they have
started, and the tx side of the transmit FIFO follows the slot stream. It
sends a flit that opens a message only once the flits that close it are in the
FIFO, starts no message once it sees the core going down, and finishes the
message on the wire before it acknowledges a core reset. A head that the table
or the link holds back no longer holds gathered credits, the completion port
launches the next completion while the port is busy, the LRST round bit flips
as LRST_ACK is taken and survives a core reset alone, and make signoff measures
the SLVT share of both final layouts. One reviewer who had no part in the
repairs was given the requirements, the specification, *Interface of
link_tracker*, the integration notes, the testbench's README and the release
1.7 RTL, bench and sign-off configurations.

The cases below were worked by reading the RTL cycle by cycle. The replay store
check build of the bench (all twelve runs) was run on the release 1.7 RTL and
passed. Each of the seven planted faults of the release was applied to a copy
of rtl/ and the bench run that its [[fault]] entry names was run on it alone.
A copy of the testbench with two added runs, kept outside the tree, was built
on the release 1.7 RTL as a probe for case (f) and for credits returned during
a stream of writes. No layout, sign-off command, timing analysis, gate-level
run or protocol model was run, so the timing of the new paths (fab_cpl_ready
into the credit adders, the stage move and the SRAM read enables) and the SLVT
check of both final layouts were not checked.

**(a) Resets against a message on its way out.** Take three 64-byte writes
at full rate, the second with its header in slot 7 of a flit, so that it
straddles four flits. A lane reset or a failed alignment check takes the
packer's enable low while the intake is still in HEADER or SECOND_BEAT.
settled stays low until the last beat is appended, so stop stays low, and
then split_q sends the last slot of the write as a partial flit (flush_cut)
before the window is cleared. On the tx side the header flit leaves 17 slots
open, so only its slots in front of the write leave until three flits stand
behind it, and then the rest goes. A READ whose first slot is slot 7 waits for one flit. A core reset
clears the packer and the intake instead. If the header flit has not yet gone
out whole, core_down_seen keeps it from going at all, the slots in front of
the message leave, wire_open_q is low and the handshake clears the FIFO. If it
has gone, wire_open_q holds the acknowledge until the last of the three flits
behind it is taken, and these stay in the FIFO until then because the core
clears its pointer only on the acknowledge. A tx reset during the drain cuts
the wire itself. The core side then takes and drops the packer's flits at one
a cycle, so the rest of a write (at most about six core cycles) is gone long
before the handshake ends, which takes at least the 16 tx cycles of the reset
(about 26 core cycles). No rest of a message therefore enters the cleared FIFO,
whose tx side starts decoding with no message open. All resets together clear
both sides, and the tx reset again cuts the wire.

**(b) The drain against DOWN.** The most that can be on its way when the link
leaves UP is 14 flits: the read register and the eight FIFO entries, the
packer's output register, a full window that ends in a write header at slots
14 and 15 (the intake is granted at a fill level of 14), and that write's 16
payload slots still in the intake. The tx side sends them in 14 cycles, plus
one SKP set and one gap cycle, 19 tx cycles or 38 ns. The core sees each free
entry 3 to 4 core cycles after the read and pushes a flit a cycle, so the
header flit finds its two closing flits in the FIFO when it gets to the read
register. tx_send_lrst rises 33 core cycles (41.25 ns) after the link left UP,
32 in DOWN and one in FLUSH, and the framer sees it two tx edges later at the
earliest (43.25 ns). The last flit therefore leaves about 5 ns, two tx
cycles, before the first LRST_REQ word can. Only a link down with the ports
still up (a failed alignment check or an elastic-buffer fault) comes this
close, since a reset holds FLUSH until the ports are up. No bench run fills
the FIFO when the link falls.

**(c) The tx-side slot decode.** The block sends READ (type 1, 2 slots),
WRITE (type 2, 18 slots), CREDIT (type 3, one slot) and all-zero idle slots.
The packer sends zeros past its fill level and the FIFO zeroes the slots that
it holds back. The decode opens a count of 1 or 17 on types 1 and 2 and skips
that many slots, so a READ's second slot, and payload words whose bits 31:28
read 1 or 2, are never taken as types. CREDIT and idle slots open nothing.
The count restarts from zero only at a tx reset or the handshake's clear, and
case (a) shows that no rest of a message can follow either.

**(d) The round bit.** A core reset alone clears lrst_round in link_control on
its first edge, and on that edge round_base_q takes the old bit, so
lrst_round_q does not change. A core reset on the edge of the flip wins over
the flip, so the block has not taken LRST_ACK and asks again with the same
round, as the interface's table gives. A tx reset alone leaves lrst_round_q as
it is, and the framer's run_round_q reloads from the synchronized round while
tx_send_lrst is low, which lasts at least 33 core cycles. With core_rst_n and
pipe_tx_rst_n low together for two core cycles, both synchronized resets are
high on at least one core edge and the round is 0. The round changes one core
cycle after tx_send_lrst falls and at least 33 cycles before it rises again.
run_round_q loads only while the framer's send_lrst is low and no LRST_REQ
block is in progress, so no block mixes rounds, whichever synchronizer
resolves first. On the receive side rx_restart clears the LRST_ACK flags in
the last cycle of the old round, so no LRST_ACK of the old round counts after
the flip. Release 1.8 takes the reset off the round bit altogether
(*Specification of link_tracker*, section Link bring-up and link reset), so no
reset clears it.

**(e) Completion port and credits.** With fab_cpl_ready high, read A moves to
the port one cycle after its launch and read B launches in the next cycle,
into the empty stage, and moves in the cycle in which A's second beat is
taken, so B's header follows two cycles after A's. Behind a write, B launches
beside the write as it moves and follows one cycle after it. While the port is
held, the stage waits with its words on the SRAM outputs, which hold because
each store's read port has its own clock gate and the staging store has no
other reader. A replay can read the header store only in the stage's first
waiting cycle. The stage then reads its header again (reread_q) and keeps the
port until it moves, and a launch and a replay never read in one cycle. If the
link falls while a read waits in the stage, it moves with status 3 and its
credit returns as a stage drop. Its ID keeps the table from emptying, so the
link cannot come up with it there, and at most one staging slot is in use at
link up, as the interface states. Because the stage moves in the cycle in
which the port's last beat is taken, a stage drop and a port release can fall
together (R57). Four credits can then join in one cycle with a RETRY drop and
an ignored DATA. The gathered count still cannot pass 64 because of the sum
rule, so the 7-bit counters and the two-bit freed_count hold.

**(f) A read packed as the link falls.** The interface, section Link up and
link reset, says that a READ or WRITE that was being sent or packed when the
link went down is finished. The packer clears its window once no message in it
is open and its output register is empty, so a whole READ that sits in the
window, of which nothing has left, is dropped. A READ appended to an empty
window waits two cycles for the idle flush, and a link down in that time takes
it out with the window. In the probe, a single read was offered on an idle
link 4.0 to 13.75 ns after a lane's reset pin fell, in steps of 0.25 ns. At
every step from 4.0 to 6.75 ns, and at 7.5 ns, the read was accepted, ended
with status 3 and never reached the partner. At the other steps it reached
the partner and completed with status 0 (R59).

.. list-table:: Findings of the release 1.7 review
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R50
     - A lane reset while a WRITE or READ is being packed. With three
       64-byte writes at full rate and a lane reset as the second is
       accepted, the packer cleared its window as its enable fell, with the
       WRITE's first flit already in the transmit FIFO. The intake popped the
       rest, and the remote took the idle flits that followed as the payload
       and wrote bytes 16 to 63 as zero. A READ cut after slot 7 read a line
       with address bits 26 to 0 zero.
     - serious
     - The packer finishes and sends the message it is packing before it
       clears its window, the intake appends an allocated write whole, a
       replay that has started runs to its last beat, and the tx side of
       the FIFO sends a flit that opens a message only once the flits that
       close it are in the FIFO.
     - ``+test=reset_sweep`` (its transmit cut sweep, ``+test=transmit_cut``
       alone), which tests/faults/link_down_cuts_message.patch fails with 21
       errors, in the fault tables of both configurations
   * - R51
     - A core reset while a WRITE is being packed. The core reset cleared
       the packer and the intake with the WRITE's first flit in the FIFO,
       and the tx side, not in reset, sent it and then idle flits, so the
       remote executed the write with its payload cut after 4 or 9 slots.
     - serious
     - The tx side starts no message once it sees the core's down flag, and
       it passes the flag to its handshake only when no message is open on
       the wire, so the flits that close a started message are sent from the
       FIFO before it is cleared.
     - ``+test=reset_sweep``, which tests/faults/core_reset_cuts_message.patch
       fails with 9 errors (a WRITE after the link fell is not whole), in the
       fault tables of both configurations
   * - R52
     - Returned credits held behind a waiting head. With DATA_CREDITS 1, read
       B waiting at the head on a CAM hit kept intake_want high, so the
       credit of read C was never sent and A's DATA never came (deadlock).
       The same held for ORDER, a full table and ID_LIMIT.
     - serious
     - The intake registers that its head waits for the table or the link
       (head_waits_q) and then does not ask the packer, so gathered credits
       leave a cycle later at most.
     - ``+test=meeting`` (the credit cases, ``+test=credit_return`` alone),
       which tests/faults/credits_held_behind_head.patch fails with 7
       errors, in the fault tables of both configurations
   * - R53
     - The completion port idled a cycle after every completion. A read's
       header and a second completion's header finished by one flit left 3
       cycles apart, so the second reached 15.0 cycles after the latest
       lane's word and 16 where the write pointer synchronizer takes its
       third edge.
     - medium
     - The match unit keeps a two-entry queue of finished IDs, launches into
       an empty stage or beside a write that moves on, and lets the stage
       wait with its SRAM words until the port's last beat is taken. A header
       store read by the replay unit while the stage waits is read again.
     - ``+test=skew_align`` (the completion pairs,
       ``+test=completion_pair`` alone), which
       tests/faults/completion_port_gap.patch fails with 20 errors, in the
       fault tables of both configurations
   * - R54
     - A core reset during a round-1 request phase sent an LRST_REQ block
       with mixed round bits (2D2D2D2D three times, then 2D2D2D2C), because
       the core reset cleared tx_send_lrst and the round on one edge and
       their synchronizers resolved apart. The crossing entry called the two
       bits ones that never change together.
     - medium
     - The top level keeps the round through a core reset alone, the framer
       holds the round of a request run until its last LRST_REQ block ends,
       and the crossing entry, the comments and the specification's
       crossing table give the true reason.
     - ``+test=lane3_reset`` (a core reset at each word of an LRST_REQ
       block), which tests/faults/lrst_round_per_word.patch fails with 10
       errors, in the fault tables of both configurations
   * - R55
     - Stale LRST_ACKs brought the link up. The round flipped 15 cycles into
       DOWN, after rx_restart had cleared the LRST_ACK flags, so LRST_ACKs of
       the old round still arriving were counted, and after a core reset the
       round restarted at 0. After a tx reset 15 ns after the first data
       block, the block came up again without a new LRST_REQ, so the remote
       held two grants of 64 credits.
     - serious
     - The round flips on the edge where LRST_ACK is taken and LRST_REQ
       stops, is 0 only after a reset of core and tx together, and the
       interface states the rule in a table.
     - ``+test=lane3_reset`` (its Late LRST_ACK cases,
       ``+test=link_reset`` alone), which
       tests/faults/lrst_round_flips_in_down.patch and
       tests/faults/lrst_round_core_reset.patch fail with 2 errors each,
       in the fault tables of both configurations
   * - R56
     - make signoff did not measure the SLVT share of the final layouts.
       The script ran only before the phony synthesis target, never on a
       layout, while the clock tree adds SLVT cells after synthesis.
     - medium
     - The SLVT check reads each block's final DEF after the ECO stage and
       fails above 28%, with a self-test of a lower limit and a cut DEF.
     - ``slvt-final`` and ``slvt-final-selftest`` in make signoff on
       link_tracker, and in the derivative's own checks (not run in this
       review)
   * - R57
     - Two credits now come from the port side in one cycle. Reads A and B
       finish in one flit, B with its DATA staged before an error RESPONSE.
       With fab_cpl_ready high, B leaves the stage without its data (a stage
       drop) in the cycle in which A's second beat is taken (a port
       release). With a replay that drops staged data and an ignored DATA in
       that cycle, four credits join. *Interface of link_tracker* (section
       Staging credits) and the specification (section Completions and
       retry) both give at most three, one from the port or the lookup.
     - low
     - Both documents now give four, a stage drop and a port release among
       them. The counters need no change.
     - none. A check of the per-cycle count needs a probe, since the bench
       checks a credit's return within 200 ns
   * - R58
     - *Testbench of link_tracker* says that
       tests/faults/credits_held_behind_head.patch is not in the fault tables
       of the sign-off configurations, which now list it against meeting. It
       describes the two transmit cut faults and that one, but not
       completion_port_gap.patch or the three round-bit faults, which the
       configurations also list.
     - low
     - The README's section Release 1.7 bench now names each planted fault
       of release 1.7, the case and run that it fails and the first error
       that sign-off run function17 gave.
     - the fault runs of R50 to R55
   * - R59
     - A READ allocated just before the link falls is dropped, although
       *Interface of link_tracker* (section Link up and link reset) says that
       a READ or WRITE being packed when the link goes down is finished. A
       read offered on an idle link 4.0 to 6.75 ns after a lane's reset pin
       falls is accepted, sits whole in the packer's window waiting for the
       idle flush, and is cleared with the window. It ends with status 3 and
       never reaches the remote.
     - low
     - The interface now says that a READ or WRITE of which no slot had
       left the transmit packer when the link went down is not sent and ends
       with status 3, which is what the packer was built to do (it drops only
       messages of which nothing has left). Sending them as well would add
       nothing to the worst drain of case (b), but is a change of function
       that this release does not make.
     - none. The probe of case (f) shows it, and the transmit cut sweep
       checks only that what reaches the partner is whole

Checked and found to hold: a message on its way out is finished through a lane
reset, a failed alignment check, a core reset and a tx reset at every point of
a WRITE or replay that straddles two to four flits, and a core reset while the
tx side holds a flit with only the slots in front of a message sent, or while
the FIFO is full; the worst drain leaves before LRST_REQ, with about 5 ns to
spare at 500 and 800 MHz (case (b)); the tx side decodes every slot type that
the block sends and the idle slot; the round bit through a core reset, a tx
reset, both together and the synchronizers' skew; completions two cycles apart
after a read and one after a write, a replay's header read while a stage
waits, and the 7-bit credit counters with four credits and no more joining in
one cycle. In the probe, a read's credit left 125.0 ns after its data beat
while 400 writes were offered at full rate behind it, the same as without the
writes, so a stream of writes does not hold a credit back. Each of the seven
planted faults fails the run that its [[fault]] entry names, with the error
counts given in the table.

Release 1.8 review
------------------

Release 1.8 mends one fault that testing release 1.7 against *Interface of
link_tracker* found: after a reset of core and tx together the round bit was
0, so the remote's LRST_ACKs of round 0 that answered an LRST_REQ sent before
the last link up could bring the link up again. The round bit now has no reset
(link_round in link_control). One reviewer who had no part in the repair was
given the requirements, the specification, the interface, the integration
notes and the release 1.8 RTL and bench.

The cases below were worked by reading the RTL cycle by cycle. The bench's
lane3_reset run was run in the simulator with link_round starting at a random
value, at two seeds whose first LRST_REQ carried different rounds, and passed
both times. No exact-edge reset was simulated, and no scratch bench was
written; gate-level runs, equivalence and the derivative were left to the
sign-off command.

**(a) The flip against resets.** The flip at core edge e moves link_control to
ALIGN, raises rx_restart and drops tx_send_lrst on that edge. lrst_round_q
changes at e + 1, when rx_restart clears the LRST_ACK flags, so no flag set in
one round counts in the other. A core reset whose rst is high in the cycle of
the flip condition blocks the flip, and the next request phase keeps the round
with nothing else sent in between. An LRST_ACK of the current round that
answers an LRST_REQ older than the last flip reaches each lane before the
LRST_ACK that made that flip, which every lane had to show, so it can't count
later. This holds for runs cut by resets, a one-cycle REQUEST that sends no
LRST_REQ, the remote's late reaction, lane resets, and a reset or fault in
ALIGN, CREDIT or UP.

**(b) The round into the tx domain.** The round holds for at least 33 core
cycles between flips. run_round_q loads only while the framer's send_lrst is
low and no LRST_REQ block is in progress, so no run mixes rounds. A tx reset of
the minimum length clears run_round_q and both synchronizers, and tx_send_lrst
has fallen about five core and two tx cycles after the framer's reset starts.
After the release the round synchronizer is valid from the second tx edge and
run_round_q from the third, while tx_send_lrst can reach the framer at the
fourth at the earliest, so an LRST_REQ after a tx reset never carries an old
round.

.. list-table:: Findings of the release 1.8 review
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R60
     - A reset of core and tx together shortly after a link up that followed
       a cut request phase. The round was 0 after the reset, the remote's
       LRST_ACKs of round 0 that answered the second run of the cut phase
       were still arriving, and the block came up on them. The remote held
       128 credits for 64 staging slots, and no LRST_REQ had cancelled the
       READ sent before the reset.
     - serious
     - The round bit has no reset, so after any reset the block asks for
       the round after the last one it took. The interface's table of
       LRST_ACKs taken after a link down and the integration notes no longer
       limit resets of core and tx together.
     - ``+test=lane3_reset`` (case D of its late LRST_ACK cases), which
       tests/faults/lrst_round_core_tx_reset.patch fails, in the fault
       tables of both configurations
   * - R61
     - Two sentences of the first draft of the documents. The
       specification said that a reset on the edge of the flip keeps the
       round, and the interface's table gave the same round for any reset
       during the request phase. A lane reset reaches link_control only when
       lanes_up falls, 7.75 to 11.0 ns after its pin, and a core reset 2 to
       3 core cycles after its pin, so an LRST_ACK taken in between still
       flips the round.
     - low
     - Both documents now say that a reset keeps the round only if it acts
       before LRST_ACK is taken, and give the edge at which it acts. The
       behaviour is the stricter one, so nothing breaks.
     - none; the documents only
   * - R62
     - A tx reset shorter than the interface's minimum of 16 cycles could
       let the framer load run_round_q from its cleared synchronizer while
       send_lrst is still high, and send one LRST_REQ block of round 0.
     - low
     - None: such a reset is outside the interface, and release 1.7 behaved
       the same.
     - none

Checked and found to hold: the flip and the LRST_ACK flags around a core, tx
or lane reset and a fault in every state of link_control; stale LRST_ACKs of
the current round after any number of cut request phases; the round's crossing
into the tx domain after a tx reset of the minimum length; a random round at
power-up, used alike by both framers through lrst_round_q; no other user of the
removed tx reset synchronizer; every file list names link_round. Not checked:
what a scan test leaves in the round bit while the remote goes on answering
(the interface now says it may hold either round, as at power-up), resets
shorter than the minimum apart from R62, and the bench's case D itself.
