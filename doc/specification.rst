Specification of link_tracker
=============================

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link.
It is built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). Our
accelerator splits its x16 host link into two x8 endpoints, and each of them is
one instance of this design. The endpoint whose PHY lanes come up from the
chip's south edge takes a second layout of it, link_tracker_south (section
Derivative link_tracker_south). The west edge faces the PHY, with eight PIPE
receive lanes on their own recovered clocks and one 256-bit transmit bus. The
east edge faces the on-chip fabric, with a request channel coming in and a
completion channel going out, both valid/ready with a 96-bit header and 256-bit
data.

The block follows every fabric request from the beat that is accepted to the
completion that ends it. It gives the request a transaction ID, holds it back
while an older request to the same line, or on a channel that it is ordered
behind, is still open, sends it over the link, joins the remote's split answer
back together and resends the request when the remote asks for a retry. It has
about 50,000 standard cells and eight SRAM macros and is signed off flat as one
level, ``link_tracker``.

A read shows the normal flow. The fabric offers one beat with the header. The
intake hashes the line address, and the table compares that hash with every
valid entry in one cycle. If nothing older is in the way, the request takes the
lowest free ID, its header is written into the header SRAM and the packer puts
a two-slot READ message into the transmit slot stream. The remote answers with
a one-slot RESPONSE and a DATA slot followed by 16 payload slots, in either
order. The payload is kept in the staging SRAM, and once both parts are in, the
match unit reads the header and the data together and sends a two-beat
completion. The ID is free again when the completion's header beat has been
taken.

What the ports show, the message encodings and the configuration registers are
given in *Interface of link_tracker*. This document covers how the block is
built and why it is sized as it is.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Frequency
     - Period in timing
     - Setup / hold uncertainty
   * - core_clk
     - core_clk
     - 800 MHz, from the chip PLL
     - 1.25 ns
     - 35 ps / 8 ps
   * - rx0_clk to rx7_clk
     - pipe_rx<n>_clk
     - 500 MHz +/- 300 ppm, recovered per lane
     - 1.999 ns
     - 60 ps / 8 ps
   * - tx_clk
     - pipe_tx_clk
     - 500 MHz, from the PHY transmit PLL
     - 2.0 ns
     - 60 ps / 8 ps
   * - scan_clk
     - scan_clk
     - 100 MHz, test pin
     - 10 ns
     - 60 ps / 8 ps

The link runs with separate reference clocks at the two ends (SRIS). Every rx
lane clock can therefore be up to 300 ppm away from our own 500 MHz, and timing
uses the fastest legal lane period. All eight lanes carry the same remote
transmitter's data and have equal average rates, but their phases are
independent and the lanes can arrive up to 6 ns apart. The rx clocks are
asynchronous to core_clk, to tx_clk and to each other, and tx_clk is
asynchronous to core_clk. No path between two functional clocks is timed as a
synchronous path. Every crossing goes through one of the structures described
under Clock domain crossings.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks at the roots
   * - func
     - 0
     - 0
     - core_clk, rx0_clk to rx7_clk, tx_clk
   * - shift
     - 1
     - 1
     - scan_clk at every root

scan_mode is static within a mode. It switches the clock mux at every root, so
in shift mode the ten trees all carry scan_clk.

Link format and rates
---------------------

Each lane carries 32-bit words at 500 MHz through the PIPE interface. The line
code is 128b/130b, in which a block of 128 bits, four words, carries two sync
header bits on the wire. At 16 GT/s a lane therefore delivers 16 G / 130 =
123.1 M blocks/s, which is 492.3 M words/s. The PIPE clock offers 500 M word
cycles a second, and one cycle in 65 carries no word (data_valid low, 492.3 /
500 = 64/65).

A flit is one word from each of the eight lanes, 256 bits, with the stream's
bytes striped across the lanes. It holds eight 32-bit slots, and a data block
is four flits. Messages are a stream of slots that runs across flit and block
boundaries, and a 64-byte payload can start at any slot. Ordered set blocks
(SKP and the two link reset sets) never carry slots. The encodings are given in
*Interface of link_tracker*, section Link format.

With SRIS the remote sends a SKP ordered set at least once every 37 blocks, and
we count one block in 38 of the receive stream as a SKP ordered set. A remote
that sends them more often leaves less room. Our transmit framer sends one at
least every 32 blocks, which we count as one block in 32. The usable flit rates
follow.

.. list-table:: Flit rates
   :header-rows: 1

   * - Direction
     - Flits per second
     - Flits every four core cycles (5 ns)
     - Slots every four core cycles
   * - receive
     - 500 M x 64/65 x 37/38 = 479.4 M
     - 2.397
     - 19.2
   * - transmit
     - 500 M x 64/65 x 31/32 = 476.9 M
     - 2.385
     - 19.1

The target is one header and one 64-byte payload every four core cycles in each
direction. A write request is two header slots plus 16 payload slots, 18 slots
or 2.25 flits, and a read completion arrives as one RESPONSE slot plus one DATA
slot and 16 payload slots, again 18 slots. Each of them also causes a few short
messages in the other direction.

.. list-table:: Slot budget every four core cycles
   :header-rows: 1

   * - Traffic
     - Transmit slots
     - Receive slots
     - Result
   * - one 64-byte write
     - 18 (WRITE and payload)
     - 1 (RESPONSE)
     - fits, transmit has 6% to spare
   * - one 64-byte read
     - 2 (READ), plus a CREDIT slot for up to 64 freed staging slots
     - 18 (RESPONSE, DATA and payload)
     - fits, receive has 6.5% to spare
   * - one write and one read
     - 20
     - 19
     - does not fit, transmit is 5% short

The write-and-read case does not fit any format that has to carry a 46-bit line
address. A request needs the address, a 7-bit ID, a 2-bit channel and a type,
59 bits or more, which takes more than one 32-bit slot. Even packed bit by bit
with no slot boundaries, a write and a read every 5 ns need at least 512 + 2 x
59 = 630 bits, and the transmit side carries 2.385 x 256 = 610 bits in that
time. The throughput target is therefore met per direction, with writes at full
rate in the request direction, read completions at full rate in the completion
direction, each with the short messages that it causes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
     - Storage
   * - g_lane[n].u_lane_receiver
     - lane_receiver
     - rx<n>_clk
     - input register, SKP drop, elastic-buffer write side, Gray write pointer, overflow flag
     - 8 entries x 36 bits in flops (buffer_q)
   * - g_lane[n].u_elastic_reader
     - elastic_reader
     - core_clk
     - write pointer synchronizer, read register, underflow check, lane_up
     - read_word_q, Gray read pointer
   * - u_deskew_framer
     - deskew_framer
     - core_clk
     - deskew buffers for the early lanes, alignment after SKP, flit register
     - 5 words x 34 bits per lane
   * - u_transaction_core
     - (grouping)
     - core_clk
     - holds the eight units below and the three SRAM wrappers
     -
   * - inside u_transaction_core
     - flit_decoder
     - core_clk
     - receive slot decode, payload rotator
     - two-flit window
   * - inside u_transaction_core
     - request_intake
     - core_clk
     - three-beat buffer on fab_req, line-address hash, ID allocation
     - free-ID bitmap
   * - inside u_transaction_core
     - transaction_table
     - core_clk
     - per-ID state, CAM of hash, valid and channel, response flags
     - ENTRIES entries in flops, header_store
   * - inside u_transaction_core
     - match_unit
     - core_clk
     - joins RESPONSE and DATA, stages data, builds completions, counts and returns credits
     - staging_store, 64 staging slots
   * - inside u_transaction_core
     - replay_unit
     - core_clk
     - retry queue and count, resends header and payload
     - replay_store
   * - inside u_transaction_core
     - transmit_packer
     - core_clk
     - puts requests, replays and CREDIT slots into the slot stream, payload rotator
     - two-flit window
   * - inside u_transaction_core
     - config_registers
     - core_clk
     - ORDER, RETRY_LIMIT, DATA_CREDITS and ID_LIMIT from CONFIG slots
     - 34 bits
   * - inside u_transaction_core
     - link_control
     - core_clk
     - link bring-up and link reset
     - state register
   * - u_transmit_fifo
     - transmit_fifo
     - core_clk write, tx_clk read
     - 8-entry asynchronous FIFO, tx_up
     - 8 x 256 bits in flops (fifo_q), read_flit_q
   * - u_transmit_framer
     - transmit_framer
     - tx_clk
     - sync headers, block starts, SKP and LRST_REQ ordered sets, output register
     - output register

Every clock root has a clock_mux (u_core_clk_mux, u_tx_clk_mux,
g_lane[n].u_rx_clk_mux) and every domain has its own reset_sync
(u_core_reset_sync, u_tx_reset_sync, g_lane[n].u_rx_reset_sync). The SRAMs,
clock gates and synchronizers are used only through their wrappers
(header_store, staging_store, replay_store, clock_gate, sync_cell).

The link side and the transaction core meet at the signals below. All of them
are in the core domain and registered at their source.

.. list-table:: Link side to transaction core
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - rx_flit_valid
     - 1
     - a deskewed flit of a data block is on rx_flit in this cycle
   * - rx_flit
     - 256
     - the flit in slot order, slot s on bits 32s+31 to 32s, with the byte striping undone
   * - rx_aligned
     - 1
     - the lanes are aligned and every SKP check since has passed, and it falls on a failed check
   * - rx_ack_seen
     - 1
     - an LRST_ACK block has arrived on every lane since the last rx_restart
   * - rx_fault
     - 1
     - one-cycle pulse on an elastic-buffer overflow or underflow or a failed alignment check
   * - lanes_up
     - 1
     - every lane's pointer handshake is complete and no lane is in reset (AND of the readers' lane_up)
   * - tx_up
     - 1
     - the transmit FIFO's handshake is complete and tx is not in reset
   * - tx_flit_ready
     - 1
     - the transmit FIFO can take a flit in this cycle, and while its handshake runs it takes every flit and drops it

.. list-table:: Transaction core to link side
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - rx_restart
     - 1
     - one-cycle pulse that drops alignment, clears the per-lane LRST_ACK flags and starts a new alignment
   * - tx_flit_valid
     - 1
     - push tx_flit into the transmit FIFO, only while tx_flit_ready is high
   * - tx_flit
     - 256
     - a flit in slot order, striped over the lanes by the framer
   * - tx_send_lrst
     - 1
     - level, crossed to tx through a sync_cell, and while it is high the framer sends LRST_REQ blocks and SKP ordered sets instead of data blocks

The transmit framer sends a data block whenever it has no ordered set due. It
takes each flit from the FIFO and sends an all-zero idle flit in a flit
position where the FIFO is empty. The FIFO's read side follows the slot stream
so that no message is cut by such an idle flit. It offers a flit that leaves a
new message open only once the one to three flits that close the message are
in the FIFO, and until then it offers the flit with that message's slots idle
and keeps them for the next flit position. It lowers pipe_tx_data_valid one cycle in
every 65. When tx_send_lrst falls, the framer sends one SKP ordered set before
its first data block.

Receive path
------------

A lane word is registered at the pin on its own clock and written into the
lane's elastic buffer. The write pointer, in Gray code, is synchronized into
the core domain, and the elastic reader then takes the word into its read
register. The deskew framer keeps the early lanes in their deskew buffers and
lets the latest lane pass straight through. The flit is thus complete in the
cycle the latest word arrives. The flit decoder splits the flit into slots and
registers them, and the table takes them in the next cycle. The match unit
selects a finished request, then reads the header SRAM and the staging SRAM in
the same cycle and registers the completion at the east port.

The specification's bound is 15 core cycles (18.75 ns) from the latest lane's
word at the west pins to the completion header at the east port, with
fab_cpl_ready high. We plan the path at 13 cycles.

.. list-table:: Receive path, stage by stage
   :header-rows: 1

   * - Stage
     - Unit
     - Clock
     - Time
     - Total
   * - input register
     - lane_receiver
     - rx
     - 1 rx cycle, 2.0 ns
     - 2.0 ns
   * - elastic-buffer write (buffer_q) and pointer advance
     - lane_receiver
     - rx
     - 1 rx cycle, 2.0 ns
     - 4.0 ns
   * - write pointer synchronizer, including the wait for the next core edge
     - elastic_reader
     - core
     - up to 3 cycles, 3.75 ns
     - 7.75 ns
   * - read register (read_word_q)
     - elastic_reader
     - core
     - 1 cycle
     - 9.0 ns
   * - deskew and flit register, the latest lane straight through, which starts cycle d
     - deskew_framer
     - core
     - 1 cycle
     - 10.25 ns
   * - slot decode into the slot register
     - flit_decoder
     - core
     - 1 cycle
     - 11.5 ns
   * - table update, the ID finished
     - transaction_table
     - core
     - 1 cycle
     - 12.75 ns
   * - finished ID selected
     - match_unit
     - core
     - 1 cycle
     - 14.0 ns
   * - header and staging SRAM reads
     - match_unit
     - core
     - 1 cycle
     - 15.25 ns
   * - SRAM read data into the completion register on fab_cpl
     - match_unit
     - core
     - 1 cycle
     - 16.5 ns

The header is thus offered from cycle d + 5, where cycle d is the one in which
the decoder takes the flit. The sum is 16.5 ns, but lane data are valid at
least 250 ps after their edge, so the input register takes the word at most
1.75 ns after it is at the pins, and the header leaves at most 16.25 ns (13
core cycles) after the word. The two cycles left over are for the port. A read
completion holds fab_cpl for two cycles and a write completion for one. The
match unit reads the next completion's SRAM words while the port is still
busy, and the completion waits with them until the last beat ahead of it is
taken. Its header then follows in the next cycle, two cycles after a read's
header and one after a write's, so the bound holds for every completion that
has at most one completion ahead of it at the port (13 + 2 = 15). For example,
when one flit finishes two staged reads, the first header leaves at cycle 13
and the second at cycle 15. When a flit carries eight write RESPONSE slots,
the fourth header leaves at cycle 16, and that wait at the port is reported by
the testbench separately from the path latency.

When the DATA payload is the last part of a read to arrive, the completion's
first beat reads staging data written at least one flit earlier, and its second
beat is read as the completion moves to the port, one cycle later at the
earliest and after that beat's write. No access depends
on reading a word in the cycle it is written, because the SRAMs return the old
word then.

Transmit path
-------------

Fabric beats wait in a three-beat buffer, and fab_req_ready is registered. A
request is offered for allocation only once all its beats are in, and an
allocated write is appended whole even when the link goes down meanwhile, so a
link reset never splits a write. The intake registers the 15-bit hash of each
request as its first beat enters, and the table compares it when the request
reaches the head (see Ordering). An allocated request writes its header into
the header SRAM at its ID, and a write also puts both payload beats into the
replay SRAM at {ID, beat}. The payload goes to the packer at the same time, and
a first send never reads the replay SRAM.

The transmit packer builds the slot stream in a two-flit window. It sends the
requests in the order in which they were accepted, with replays between them.
It adds a CREDIT slot when gathered credits are waiting, the stream has room
and no request or replay is ready, and at once when 16 or more are gathered. A
request that waits at the head of the intake for the table (CAM hit, ORDER, no
free ID or ID_LIMIT) or for the link is not ready. The intake registers that
wait, so the packer sees a head start and stop waiting one cycle late. A full
flit moves to the output register whenever the transmit FIFO can take one. A
flit that is only partly filled is sent with idle slots after two cycles in
which nothing was appended and no message is open, which
keeps writes at full rate packed. The payload rotator moves each payload to its
slot position. Flits go into the transmit FIFO while tx_flit_ready is high,
cross to tx_clk, and the framer stripes them over the lanes. When the link goes
down the packer grants nothing more, but it finishes and sends the message it
is packing, a write's or a replay's payload included, and clears its window
only after that.

Ordering
--------

The hash of each request (given in *Interface of link_tracker*, section
Ordering) is compared with the hash of every valid entry in the table, 15 bits
against ENTRIES entries, which is 1,920 CAM bits at 128 entries. Each entry's
hit is masked by its valid bit and by the channel ordering matrix. The four
ORDER bits of the request's channel are selected first, and each entry then
sees only one mask bit, the one for its own channel. The 128 hits are ORed into
a stall, and the stall decides in the same cycle whether the request is
allocated.

This is the one-cycle loop of the design. The allocated entry's hash, channel
and valid bit are written at the clock edge that ends the compare. The next
request's compare, one cycle later, already sees it, and no bypass is needed.
An entry whose completion header is taken in a cycle is still valid for that
cycle's compare, and it is cleared at the edge. A request that hits stays at
the head of the intake and keeps fab_req_ready low for the requests behind it.

The loop runs from the hash register through the 1,920-bit compare, the mask,
the 128-input OR and the allocation enable back to the entry registers. The
hash broadcast has the largest fanout in the block. The CAM entries are placed
as one compact group next to the intake to keep it short. The path is estimated
at about 1.0 ns on LVT cells against 1.215 ns (1.25 ns less the 35 ps
uncertainty).

The ID limit (*Interface of link_tracker*, section Ordering) is a register
beside the table, not part of this loop. Its decision, the lowest free ID
against ID_LIMIT, is registered, and the register output only gates the
table's free-ID flag, which feeds the allocation enable and fab_req_ready. The
free-ID select's index is late (about 1.08 ns into the cycle at SS, clock
latency included), so the compare behind it is a carry-lookahead tree of four
gate levels rather than a ripple chain, which missed by 183 ps in the first
layout of the fix. A decision one cycle old cannot let an ID at or above the
limit in force through, because the intake needs two cycles per request and
so never allocates in two cycles in a row. The cost is that an ID freed below
a binding limit is reused one cycle later. The limit was added in release 1.4
by a metal-only change built from spare cells (see Spare cells), which is why
it sits outside the allocation path. That change also shared the DATA_CREDITS
value register, so a flit that wrote both registers lost its DATA_CREDITS
write. Release 1.6 builds the limit into the RTL and gives ID_LIMIT a value
register of its own in the flit decoder, beside those of the other three
registers. Each register then follows one rule: of the CONFIG slots of a flit
that write it, the last one gives its value, and every register written in the
flit takes its value. The write's timing is unchanged (*Interface of
link_tracker*, section Configuration registers).

The protocol models check the limit in the pipeline model, with two IDs and
ID_LIMIT at 0 or 1, written at any time (*Protocol models*, section Pipeline
model). The messages model has no limit. With the limit a request either waits
or takes the lowest free ID, which is the ID that the messages model gives it
at that moment, so every run with the limit is a run without it in which the
fabric offers the request later.

A stall costs read rate only on a hash hit. With 128 random lines outstanding
and a 15-bit hash, a request hits with a chance of 128 / 32,768, one in 256,
and then waits out the older entry's remaining life. The full read rate is
therefore stated for traffic without hits, and the rate for random addresses is
reported beside it.

Completions and retry
---------------------

The flit decoder presents up to eight slots each cycle. Every RESPONSE slot in
a flit sets its ID's response flag and status bit in that same cycle, and the
table takes eight RESPONSE slots from one flit without any queue. A DATA slot
whose ID waits for data takes the lowest free one of the 64 staging slots, and
its payload is written into the staging SRAM as two beats, after which the ID's
data flag is set. A read waits for data from the cycle after it takes its ID
until a DATA has been staged for it. A RETRY stops the wait from the cycle
after the table takes the RETRY through the cycle in which the replay unit
hands the replay to the transmit packer, and a DATA that reaches the table in
that time is ignored. A DATA in the RETRY's own flit reaches the table with the
RETRY, so it is still staged, and the replay drops it. A read is finished when
both flags are set or when its RESPONSE carries error status. A write is
finished with its RESPONSE. The match unit picks one finished ID at a time,
reads its header and, for a read, its staged data, and sends the completion.
Once the last staged beat has been read the staging slot is free for a new
DATA, and its credit is gathered when the completion's data beat is taken at
the port.

The match unit keeps two 7-bit credit counters: the credits gathered for the
packer (pending_q) and its count of the credits that the remote holds
(remote_credit_q), which grows by each CREDIT slot that the packer takes and
falls by each DATA that spends a credit. A DATA spends one when the count is not
zero and a staging slot is free, and the slots in use are counted apart
(slots_used_q). At link up the gathered credits are set to the grant and the
count to zero, and while the link is down both stay at zero. From then on the
three add up to the DATA_CREDITS value applied at link up, which is at most 64.
We cannot tell a credit on its way to the remote from one it holds, so a DATA
sent ahead of its CREDIT slot is counted against that slot. *Interface of
link_tracker*, section Staging credits, gives the outcome for such a remote.

Release 1.2 changes the match unit alone. A DATA that spends a credit but that
the table ignores (its ID is not outstanding or is at or above ENTRIES, already
has its data, or is a write) is not staged, and its credit is added to the
gathered credits in the next cycle, together with the credits of the slots
freed in its decode cycle. One cycle can thus gather up to four credits, one
each from the port, from a completion that leaves the stage without its data,
from a replay and from an ignored DATA. The gathered count stays within the
DATA_CREDITS value applied at link up, so the 7-bit counters hold it.
Release 1.1 takes a DATA off the count only when the table stages it, so that
the credit of an ignored DATA stays counted at the remote until the next link
up.

The retry path runs from a RETRY slot through the entry's status to a replay
SRAM read. The decoder gives the ID, the table reads the entry's replay count
and compares it with RETRY_LIMIT, and either the ID joins the retry queue or
the request is finished with status 2. If the read's DATA had already arrived,
its staging slot is freed and the credit returned. The replay unit then reads
the header SRAM and, for a write, the two payload beats at {ID, 0} and {ID, 1},
and hands the request to the packer. This path has no latency bound and is
pipelined over two or three cycles. The replay SRAM is single port, so when an
intake write and a replay read fall in one cycle the write goes first and the
read waits a cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macros
     - Organization
     - Contents
     - Writes
     - Reads
   * - header_store
     - 2 x fakeregfile_128x64, two port
     - 128 x 128 bits, by ID
     - request header (96 bits) and local fields
     - one at each allocation, one every 4 cycles at full rate
     - one at each completion and each replay
   * - staging_store
     - 4 x fakeregfile_128x64, two port
     - 128 x 256 bits, 64 staging slots x 2 beats
     - read data waiting for its completion
     - up to 0.6 a cycle (DATA payloads at the full receive rate)
     - 0.5 a cycle (two beats per read completion)
   * - replay_store
     - 2 x fakeram_256x128, single port
     - 256 x 256 bits, by {ID, beat}
     - write payloads kept for replay
     - 0.5 a cycle (two beats per write)
     - only on replay

All three wrappers register their read data, which is valid in the cycle after
the read enable (for replay_store, after an enable with write low). A read of
the address that is being written in the same cycle returns the old word.

Every macro port has a clock gate of its own (clock_gate, placed beside the
macro's clock pin), so that an idle port sees no clock edge. The gates follow
the port's access as below. One net drives both the gate's enable and the
macro's own enable pin, so a fault on it shows as a missed or spurious access
and not only as power.

.. list-table:: SRAM port clock gates
   :header-rows: 1

   * - Macro pin
     - Gate enable
     - Gates
   * - fakeregfile_128x64 wclk
     - write enable and not scan_en
     - 6
   * - fakeregfile_128x64 rclk
     - read enable and not scan_en
     - 6
   * - fakeram_256x128 clk
     - enable (read or write) and not scan_en
     - 2

The read data is held while a port is idle, because the macro's output register
takes no edge. It stays valid from the cycle after a read until the next access
of the same port (for replay_store a write also loads the old word at the
written address). No unit uses read data later than the cycle after its own
read, so the hold is not relied on. The gate's latch is open while the clock is low, so an enable
raised in one cycle gives an edge at the next rising edge. The enable therefore
has to settle a setup time before the rising edge at the gate, which sees the
clock about one gate delay (20 to 30 ps) before the macro does. The test enable
of these gates is tied low and scan_en closes them, so no SRAM port is clocked
while the chains shift and the contents survive a scan load. In capture
(scan_mode high, scan_en low) the ports run on scan_clk under their functional
enables. These gates keep the reset convention of the other gates trivially,
because the SRAMs have no reset.

Both macros are placeholders of the kit, with typical-corner Liberty only.
Their figures are estimates. The read access is 218 ps and the setup 50 ps,
which with the 10% derate that we apply to every path through them become 240
ps and 55 ps. The kit's behavioral model of fakeregfile_128x64 does not match
its LEF and Liberty pins, and the project keeps its own model with the right
pins. Each macro has all its pins on one edge (on M4), and its inputs need
about 50 ps of hold buffering, which is placed in the channel in front of the
pins.

Clock domain crossings
----------------------

Each pointer crossing is a Gray pointer of four bits (three address bits and a
wrap bit for eight entries), passed through a two-flop sync_cell in the
receiving domain. The data words themselves are not synchronized. They are read
as qualified data, because a word is read only after the synchronized pointer
shows that it was written.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Source register
     - Receiving register
     - Through
   * - lane write pointer, rx<n> to core
     - u_lane_receiver wr_ptr_gray_q
     - sync_cell in u_elastic_reader
     - sync_cell
   * - lane read pointer, core to rx<n>
     - u_elastic_reader rd_ptr_gray_q
     - sync_cell in u_lane_receiver
     - sync_cell
   * - elastic-buffer words, rx<n> to core
     - u_lane_receiver buffer_q
     - u_elastic_reader read_word_q
     - qualified by the synchronized write pointer
   * - FIFO write pointer, core to tx
     - u_transmit_fifo wr_ptr_gray_q
     - sync_cell on the tx side
     - sync_cell
   * - FIFO read pointer, tx to core
     - u_transmit_fifo rd_ptr_gray_q
     - sync_cell on the core side
     - sync_cell
   * - FIFO words, core to tx
     - u_transmit_fifo fifo_q
     - u_transmit_fifo read_flit_q and the slot-stream registers open_q, start_q and fresh_q
     - qualified by the synchronized write pointer
   * - reset handshake flags, both ways on every crossing
     - registers ending in _flag_q
     - sync_cell in the far domain, and for the core's down flag of the transmit FIFO also u_core_down_sync on the tx side
     - sync_cell
   * - tx_send_lrst, core to tx
     - transaction core register
     - sync_cell in u_transmit_framer
     - sync_cell
   * - link-reset round bit, core to tx
     - lrst_round_q at the top level
     - sync_cell in u_transmit_framer
     - sync_cell

Every bit that crosses goes through a sync_cell, except the qualified data
words. A Gray pointer and a flag must come straight from a register, with no
logic before the synchronizer. The crossings carry these bounds:

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Reason
   * - every Gray pointer bit, source register to first sync stage
     - 600 ps
     - a pointer value settles well inside one core period, the shortest time between two changes
   * - arrival spread within one Gray bus
     - 100 ps
     - the receiving clock sees at most one bit in change
   * - elastic-buffer word, buffer_q to read_word_q
     - 1,250 ps
     - the word is read at least two core edges after its pointer can first be sampled, 2.5 ns, and the bound leaves half of that for the pointer and clock skew
   * - transmit FIFO word, fifo_q to read_flit_q
     - 1,250 ps
     - as for the elastic buffer, with two tx edges (4 ns) before the read

A lane's elastic buffer takes each word from the lane clock to the core clock.
The core reads faster than a lane writes, and in normal flow the buffer is
nearly empty. The core reads a lane only while that lane's deskew buffer has
room, though, and an early lane whose deskew buffer is full backs up into its
elastic buffer. The lane receiver then drops the SKP words of the next SKP
ordered set while the fill that it sees is 5 or more. That fill includes the
read pointer's trip back through the synchronizer, up to 3 rx cycles, and reads
higher than the true fill. Words are never added. The first block after each
SKP ordered set is marked in a spare bit of its entry (the 36 bits are the
mark, the block type, the block start and the data), so the alignment point
survives even when every SKP word of the set has been dropped.

A write that meets a full buffer is lost and raises the lane's overflow flag,
and a read pointer found past the write pointer is an underflow. Either one is
reported as rx_fault and takes the link down.

The deskew buffers take the skew between the lanes out of the elastic buffers.
A lane 6 ns ahead of the latest is 3 words ahead. The reader sees the room in
the deskew buffer through a register and may already hold a word in its read
register, so it is stopped while two places are still free, which gives 5 words
per lane. Only data words enter the deskew buffers, 34 bits each (the mark, the
block start and the data), because ordered sets are dropped per lane.

Link bring-up and link reset
----------------------------

link_control brings the link up after every reset and takes it down on any
fault. fab_req stays closed in every state but UP.

.. list-table::
   :header-rows: 1

   * - State
     - What happens
     - Leaves when
   * - DOWN
     - fab_link_up low, fab_req closed, rx_restart pulsed on entry
     - after 32 cycles, to FLUSH
   * - FLUSH
     - every valid entry ends with one completion of status 3 and frees its ID, CAM entry and staging slot
     - the table is empty and lanes_up and tx_up are high, to REQUEST
   * - REQUEST
     - tx_send_lrst high, so the framer sends LRST_REQ, and every received slot is discarded
     - rx_ack_seen, to ALIGN, with a second rx_restart pulse, and the round bit flips
   * - ALIGN
     - tx_send_lrst low, so the framer sends a SKP ordered set and then data blocks
     - rx_aligned, and at least 8 cycles in the state, to CREDIT
   * - CREDIT
     - the first CREDIT slot, with DATA_CREDITS, is queued for the packer
     - the packer has taken the slot, to UP
   * - UP
     - fab_link_up high, fab_req open
     - a fault, to DOWN

A fault is lanes_up or tx_up low, an rx_fault pulse or rx_aligned low, and it
takes the link to DOWN from CREDIT or UP. In REQUEST and ALIGN only lanes_up or
tx_up low does so, because the receiver is not aligned there yet. A core reset
puts link_control in DOWN directly. A completion whose first beat was taken
before the link went down finishes normally.

DOWN lasts 32 cycles so that the message being packed is finished and the
flits in the transmit FIFO leave before the first LRST_REQ, and so that the receive status seen in REQUEST is
newer than the rx_restart pulse. The second pulse, when LRST_REQ stops, makes
the receiver align on the remote's new data blocks only. The slot decoder
starts once the lanes are aligned and ALIGN has lasted 8 cycles.

The REQUEST state guards against a stale answer. Suppose the link goes down
with a read on ID 5 still outstanding. ID 5 ends with status 3 and is free, so
after the link comes back a new read can take ID 5. Without the handshake, the
remote's late RESPONSE for the old ID 5 would complete the new read with the
wrong data. The remote drops every request and response of the old link when it
sees LRST_REQ and only then sends LRST_ACK, and the block discards every slot
until it has seen LRST_ACK on every lane. Nothing sent before the acknowledge
can reach the table.

The remote's LRST_ACKs go on arriving for as long as it takes to see LRST_REQ
stop, so the round bit flips as the block leaves REQUEST for ALIGN, on the edge
where tx_send_lrst falls. Any later request phase then asks for LRST_ACK of the
other round, and a late answer to this one can't bring up the next link.
tx_send_lrst and the round reach the framer through separate synchronizers,
which may resolve a cycle apart, so the framer holds the round it had before
tx_send_lrst rose until the last LRST_REQ block of the run has ended.
The round bit (link_round in link_control) has no reset, since late LRST_ACKs
can still arrive after a reset of any domains. A core reset whose rst is high
on the edge where the round would flip keeps it, as the request phase then
starts again. A tx or lane reset acts only once tx_up or lanes_up falls, so an
LRST_ACK taken before then still flips the round. The top level registers the
bit in lrst_round_q for both framers.

The receiver aligns on the first data block after a SKP ordered set, the marked
block, on every lane. From then on every flit must show a block start on all
lanes or on none, and the same holds for the mark. The alignment is thus
checked again at every later SKP ordered set. A failed check gives rx_fault.

Block starts alone cannot align lanes that are 6 ns apart. A data block is four
words, 8 ns, so the block start of a lane that is 6 ns late lies only 2 ns
before the next block start of an early lane and would be paired with the wrong
block. Two marks on one lane are at least a data block and a SKP ordered set
apart, six words or 12 ns. A lane that has found its mark waits at most 10 core
cycles (12.5 ns) for the others, and then every lane searches again. The marks
of one SKP ordered set meet within that wait, and lanes that picked the marks
of different sets are caught by the timeout.

Resets
------

Each domain has its own active-low reset pin (core_rst_n, pipe_rx<n>_rst_n,
pipe_tx_rst_n). A reset_sync passes both edges of the pin through two flops on
the domain's own clock and gives an active-high synchronous reset, rst. Every
register of the domain therefore enters and leaves reset on the same edge, and
a pin that falls close to a clock edge can't reset part of the domain. The
registers use synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. A register with a reset that sits behind a clock gate needs
its gate open while rst is high.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Inside the domain
     - Across the crossings
     - At the link and the fabric
   * - core_rst_n
     - every core register, including the configuration registers, takes its reset value, except the round bit (see Link bring-up and link reset)
     - the core sides of all nine pointer crossings hold their pointers and raise their down flags, and the tx side finishes the message it is sending before it acknowledges
     - link reset in which the entries are dropped without completions, with fab_req_ready and fab_cpl_valid low
   * - pipe_rx<n>_rst_n
     - the lane's input register, buffer pointers and flags
     - the lane holds its write pointer and raises its down flag, and its reader clears and acknowledges
     - lanes_up falls, link reset with status-3 completions
   * - pipe_tx_rst_n
     - the FIFO read side and the framer, with pipe_tx_data_valid low
     - the tx side holds its read pointer and raises its down flag, and the core side clears and acknowledges
     - tx_up falls, link reset with status-3 completions

A domain's own reset never clears a Gray pointer or a synchronizer of the other
domain. On each crossing the side in reset holds its pointer and raises its
down flag. The far side, on seeing the flag, stops, clears its own pointer and
its synchronizers of the far pointer, and raises its acknowledge. The tx side
of the transmit FIFO first finishes a message that it has started to send,
which takes at most three more flits, so a core reset never cuts one. The side in
reset clears its pointer when the acknowledge arrives and drops its down flag
once its own reset has ended. The far side then drops its acknowledge and both
sides start again from pointer zero. When both sides of a crossing are in reset
at once, each acknowledges the other, and both start again once both down flags
have fallen. The handshake lengthens itself as long as the round trip takes.
lanes_up and tx_up stay low until it is complete, and the link stays down that
long whatever the pin does.

Each reset pin must stay low for at least 16 cycles of its domain's clock, with
every clock running. The 16 cycles are counted as follows.

- The reset synchronizer takes two to three cycles to raise rst after the pin
  falls and two to three to drop it after the pin rises, so rst is high for at
  least 15 cycles.
- The first edge with rst high resets every register that has a reset. The
  synchronizers are not cleared by rst. The pointer synchronizers are cleared
  by the handshake, and the flag synchronizers never, because they must follow
  the far side through a reset of their own domain.
- State that a reset must clear and that has no reset of its own is flushed
  through the pipeline while rst is high. In the core domain the deepest such
  pipeline is the receive path from read_word_q to the completion register,
  about ten stages. In the rx and tx domains it is three stages or fewer. The
  RTL must clear every such state within 12 cycles of rst rising. SRAM
  contents are never cleared, because flop valid bits guard them, and no free
  list is set up by walking through its entries.
- The pointer handshake of a core reset runs from the core to a lane and back.
  A flag takes up to 3 cycles of the far clock to cross, so the round trip is
  about 1.25 + 6 + 2 + 3.75 = 13 ns, 10.4 core cycles. For a lane or tx reset
  it is about 13 ns too, 6.5 rx or tx cycles. Both lie inside 15 cycles of rst,
  so a reset of minimum length normally completes its handshake while rst is
  high, and the handshake extends it where it does not.

The same length covers any domain because it is counted in the domain's own
cycles. It is 20 ns for the core and 32 ns for a lane or tx.

No port accepts a transfer while the logic behind it is in reset. fab_req_ready
is low while the core is in reset and until the link is up again, fab_cpl_valid
is low while the core is in reset, and pipe_tx_data_valid is low while tx is in
reset.

Floorplan
---------

The outline is a 3:2 rectangle with its long axis west to east. It is sized
from the cell and macro area at 53% starting utilization. The first synthesis
sets the final size.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Count
     - Area
   * - scan flops (SDFHx1, 0.36 um2)
     - about 14,800
     - 5,400 um2
   * - other standard cells, about 0.09 um2 each
     - about 40,000
     - 3,600 um2
   * - fakeram_256x128, 16.72 x 84.0 um
     - 2
     - 2,809 um2
   * - fakeregfile_128x64, 8.36 x 33.6 um
     - 6
     - 1,685 um2
   * - total
     -
     - 13,494 um2
   * - core at 53%
     -
     - 25,460 um2

A 3:2 rectangle of 25,460 um2 has a height of sqrt(25,460 / 1.5) = 130.3 um and
a width of 195.4 um. We use 195 x 130 um, at which the utilization is 53.2%.
The cell counts and so the outline are estimates until the first synthesis.

Up to release 1.5 the floorplan derived the die from the netlist's cell and
SRAM area and the spare cells' area (section Spare cells) at 53%, with a margin
of four rows around the core, so the same rule set the outline after every
synthesis. When the synthesized area shrank (release 1.1 removes the gated
banks' muxes), the die shrank with it, and 24,700 um2 stays the ceiling. From
release 1.6 the die is the released one, 464 rows of 3,500 sites in a margin of
1.08 um, because the chip stands on its pins, and the starting utilization is
checked against 53% instead of setting the die. The macros, bands and pins are placed from the core's edges, and the
bump array keeps its pitch, so the number of bumps follows the outline. The
lane bands, and with them the PIPE pins, are sized from the die height, so
every pin moves with the outline, and *PIPE pin order* and the integration
notes are issued again with each release. The positions in the figure are in um and approximate.

.. code-block:: text

                             north: core_clk, core_rst_n
      x =   0        45              98          128       155        195
   y = 130  +--------+---------------+-----------+---------+----------+
            | tx     | replay pair   | packer,   | header  | request  |
            | domain | with their    | FIFO      | pair    | intake,  |
            |        | channels      | write     | (pins W)| CAM and  |
            |        | (pins E)      | side,     +---------+ table    |
            |        |               | replay     <-- request stream --|
    y = 65  +--------+               | unit                            |
            | lane 7 |               |                                 |
            | ...    +---------------+ deskew framer, flit decoder,    |
            | lane 1 |     y = 46      match unit                      |
            | lane 0 |   ------ completion stream ------->  completion |
            |        |            +--------------------------+ output  |
            |        |            | staging x4 (pins W)      | regs    |
     y = 0  +--------+------------+--------------------------+---------+
                      scan ports          x = 111 to 175

The request stream runs from the east pins westward in the north half, and the
completion stream runs from the west column eastward in the south half, so
both 256-bit paths cross the width between the macro rows.

.. list-table:: Placement
   :header-rows: 1

   * - Region
     - Contents
     - Position
   * - west column, 45 um wide, south half
     - eight lane bands, each about 8 um tall, with the lane's lane_receiver and elastic_reader, lane 0 southmost
     - at the rx pins
   * - west column, north half
     - transmit FIFO read side and transmit framer
     - at the tx pins
   * - replay SRAM pair
     - replay_store, MY, pins east, each with a 10 um channel on its east side
     - from x = 45 um, flush with the north edge, down to about y = 46 um
   * - middle, north
     - transmit packer, FIFO write side, replay unit
     - between the replay and header SRAMs
   * - header SRAM pair
     - header_store, R0, pins west toward the packer, each with a 16 um channel on its west side
     - north edge, west of a 40 um column for the table
   * - east, north half
     - request intake, CAM and transaction table
     - the 40 um column at the fab_req pins
   * - middle, south
     - deskew framer, flit decoder, match unit
     - under the replay SRAMs and eastward
   * - staging SRAMs, four in a row
     - staging_store, R0, pins west toward the match unit, each with a 16 um channel on its west side
     - south edge, west of a 20 um column for the completion output registers
   * - east, south half
     - completion output registers
     - the 20 um column at the fab_cpl pins

Macros are placed unrotated (R0 or MY). The channel in front of each macro's
pins is kept free of logic during global placement, so that routing and the
hold buffers of the SRAM inputs have room there. The register files get 16 um
channels and the replay SRAMs 10 um, and a 20 um strip below the header pair and
its channels is kept free in the same way, because the request stream turns
north there into the header pins. The transmit FIFO's bus to the tx domain
crosses the replay SRAMs on M6.

Each register file's left edge, where its pins lie, is placed 0.018 um east of
an M5 track (tracks at 0.012 um plus multiples of 0.048 um). The router left
hundreds of violations at the pins of a bank that stood at 0.024 or 0.042 um,
and none at 0.018 um. The site (0.054 um) and track pitches repeat every
0.432 um, so the bank moves at most seven sites east for it.

Every port has a buffer of its own next to its pin. A clock port's buffer drives
its clock mux, which is moved next to the pin before the tree is built.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west, south half
     - eight receive lanes
     - 304 (38 per lane)
     - M4 and M6, alternating
   * - west, north half
     - transmit bus
     - 262
     - M4 and M6, alternating
   * - east, north half
     - fab_req_* and fab_link_up, handshake next to the middle
     - 356
     - M4 and M6, alternating
   * - east, south half
     - fab_cpl_*, mirrored about the middle
     - 355
     - M4 and M6, alternating
   * - north, middle
     - core_rst_n, core_clk
     - 2
     - M5
   * - south, from x = 45 um to 10 um short of the staging SRAMs
     - scan_clk, scan_mode, scan_en, then scan_in[k] beside scan_out[k]
     - 67
     - M5

The west edge has 566 pins on 130 um, 0.23 um apart on average, and the east
edge 711, 0.18 um apart. With every other pin on M6 the spacing on one layer is
at least 0.36 um, more than five tracks of M6 (64 nm pitch).

PIPE pin order
~~~~~~~~~~~~~~

Our own PIPE pin order puts each lane's pins together in a band of its own,
so that the PHY's lane routing and the block's lane bands line up. The pins
are spread evenly within each group and alternate between M4 and M6. Positions
run from south to north along the west edge, with the block unrotated.

The south half of the west edge is cut into eight equal bands, lane 0
southmost. Inside the band of lane n the 38 pins are placed in this order:

.. list-table::
   :header-rows: 1

   * - Position in the band
     - Pin
   * - 1 to 16
     - pipe_rx<n>_data[0] to pipe_rx<n>_data[15]
   * - 17
     - pipe_rx<n>_clk
   * - 18
     - pipe_rx<n>_rst_n
   * - 19 to 34
     - pipe_rx<n>_data[16] to pipe_rx<n>_data[31]
   * - 35
     - pipe_rx<n>_data_valid
   * - 36
     - pipe_rx<n>_start_block
   * - 37 and 38
     - pipe_rx<n>_sync_header[0], pipe_rx<n>_sync_header[1]

The clock pin sits in the middle of its data bits, which keeps the lane's tree
short. The transmit pins fill the north half in this order:

.. list-table::
   :header-rows: 1

   * - Position
     - Pin
   * - 1 to 128
     - pipe_tx_data[0] to pipe_tx_data[127] (lanes 0 to 3)
   * - 129
     - pipe_tx_clk
   * - 130
     - pipe_tx_rst_n
   * - 131
     - pipe_tx_data_valid
   * - 132
     - pipe_tx_start_block
   * - 133 and 134
     - pipe_tx_sync_header[0], pipe_tx_sync_header[1]
   * - 135 to 262
     - pipe_tx_data[128] to pipe_tx_data[255] (lanes 4 to 7)

The layer and position of every pin of the placed layout are listed in the
document *PIPE pin order*, which is generated from the layout.

Clock trees
-----------

Every functional clock enters through a clock_mux at its root, which selects
scan_clk when scan_mode is high. The mux is the root of the tree, and each mux
sits next to its clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Position
     - Insertion delay limit
     - Skew limit
     - Estimate
   * - core_clk
     - u_core_clk_mux
     - at the core_clk pin, north middle
     - 350 ps
     - 80 ps
     - 340 to 355 ps
   * - tx_clk
     - u_tx_clk_mux
     - at pipe_tx_clk, west column
     - 350 ps
     - 80 ps
     - well inside
   * - rx<n>_clk
     - g_lane[n].u_rx_clk_mux
     - at pipe_rx<n>_clk, middle of lane n's band
     - 200 ps
     - 80 ps
     - 140 to 175 ps

The rx trees are short because each lane domain is small and sits at its pins.
The receive input hold check depends on it, as worked out under Sizes and
margins. The core tree spans the whole block from a pin on the north edge, and
its estimate straddles the 350 ps limit. It is the clock risk of the design and
is watched from the first tree.

Beside the limit, core_clk has a release target of 335 ps at SS, counted over
every register and SRAM clock pin as the clock tree report counts them, and
the report fails above it. The 15 ps left to the limit are for a later
metal-only change. Release 1.4's change shows what one can take without moving
a clock wire. Its latest staging SRAM pin read 347.0 ps against release 1.3's
338.8 ps (run 31's views of both), because its database was read back from
DEF, and extraction then gave that pin's leaf net 3,939 ohm where the flow's
own database gave 2,890 ohm. Extracted the same way, trial run D's final
layouts put the latest core sink 4.6 ps (link_tracker) and 3.9 ps
(link_tracker_south) later than their views do.

Clock gates (clock_gate, an ICG) cover the CAM entries, the elastic-buffer
entries, the deskew buffers, the FIFO entries and the wide pipeline registers.
The banks below also have a gate in place of a feedback mux (AO32x1, 0.117 um2)
per bit, and these are the only ones added in release 1.1:

.. list-table:: Register banks gated by their load enable
   :header-rows: 1

   * - Bank
     - Bits
     - Clock
     - Loads when
   * - u_transmit_fifo.read_flit_q
     - 256
     - tx_clk
     - a flit is read from the FIFO
   * - u_deskew_framer.rx_flit_q
     - 256
     - core_clk
     - a flit is emitted
   * - g_lane[n].u_elastic_reader.read_word_q
     - 8 x 36
     - core_clk
     - a word is read from the lane's buffer
   * - transaction table, each entry's slot_q
     - 124 x 6
     - core_clk
     - read data for the entry is accepted into a staging slot
   * - transaction table, each entry's retry_count_q
     - 124 x 4
     - core_clk
     - the entry is allocated, or a retry below the limit arrives

A gate (0.26 um2) costs about as much as two muxes. The other enabled banks
have per-bit enables, as the table's flags do, sit behind a gate already, as
the packer's window does, or are 16 bits or narrower, where a gate saves little.
None of the listed banks has a reset or clear. A gate's enable covers every
condition that loads its bank, so a bank with a synchronous reset would need
the reset in its gate's enable. The test enable of every register gate is
scan_en, which lets each gated register shift in shift mode.

The transmit framer's word register (u_transmit_framer.data_q, 256 bits) gives
up its enable instead and loads in every tx cycle. It loaded in 64 of every 65
cycles, and the word it takes in the gap cycle is never sent, because
pipe_tx_data_valid is low while it shows.

The gates of read_word_q and rx_flit_q save power only. Each register is read
only in the cycle after its own load (the deskew framer takes a lane word while
read_valid is high, and the flit decoder takes rx_flit while rx_flit_valid is
high), so a gate held open changes no output.

Each lane receiver's entry gate (an ICGx8) drives its entry's 36 flops without
buffers, which keeps the latest rx register near 175 ps at SS.

From release 1.6 the layout aims the core tree at 335 ps of insertion at SS,
counted over every register and SRAM clock pin, in both blocks. A later
metal-only change moves the tree a little (release 1.4's moved a staging SRAM's
write clock by 8.2 ps, to 347.0 ps), and 15 ps below the limit leaves room for
it. The project's clock tree report fails the build above 335 ps. The sign-off
command's clock latency figures are means over the registers and do not hold
this target. In release 1.3's layout the latest core sinks were the staging
SRAMs' write clocks, whose taps hang on leaves near the SRAMs' pin channels. The
cause of their lateness (the tap's reach, the branch from the root or the
SRAMs' placement) is traced with the clock tree report, and fixed there.

Above the leaf level the core and tx clock nets are routed with a non-default
rule of double spacing at single width. A signal wire routed later beside a
trunk then couples to it less and moves the tree less. Double width is not
possible, because the kit's width table allows no other width on M5 to M7. A
double-spaced wire takes three tracks. The sign-off routing check holds these
nets to the LEF's spacing only, so a project check measures the spacing of
every routed segment of them on the final layout against the rule.

LVT is the base cell flavor. SLVT cells are allowed where timing needs them, up
to 28% of all cells.

SRAM taps
~~~~~~~~~

The SRAM port gates (see Memories) are taps of the core tree. Each drives one
macro clock pin, and those pins count toward the core tree's limits and its
release target as register pins do. The gates are hung on the tree once it is
built. A gate and its SRAM's 25 fF clock pin add 46 to 54 ps at SS, so a gate
hung on a leaf clocks its SRAM that much after the leaf's registers. Each gate
therefore moves to the tree net within 40 um whose arrival lands its pin
nearest the registers' mean arrival at SS. A gate still more than 10 ps late
gets a branch for its SRAM, a BUFx12 placed beside the nearest tree net that is
early enough, which drives the long wire to that SRAM's gates. A gate still
early gets delay buffers in front of it.

The branches are new in release 1.6. Release 1.3's staging SRAMs were the
latest sinks of link_tracker's core tree for want of an early net within the
taps' reach. Every tree net within 40 um of the staging stack lies four buffers
below the root, as the leaves do, so all eight staging gates hung on nets at
269.6 to 279.6 ps and their pins came to 325.3 to 338.8 ps. The derivative's
staging banks 0 and 1 were late in the same way in release 1.5. One branch for
a whole stack spread its pins over 18.9 ps along its wire (trial run C), so
each SRAM has its own. In trial run D, link_tracker's header bank 1 took a
branch from the core root net and staging banks 0 to 2 from one net two levels
below the root, and the derivative's header bank 0, replay bank 1 and staging
banks 0 to 2 took branches 23 to 58 um from their nets. Its staging bank 3 was
left on its tap, where no branch clocked it earlier.

The table gives the clock tree report at SS before and after the branches.
Trial run A is release 1.6 without them and trial run D with them. The release
1.6 netlist's tree is earlier throughout than release 1.3's (the registers'
mean at the tree stage was 274.9 ps against 299.0 ps in link_tracker), for a
reason not traced.

.. list-table:: Core tree at SS, clock tree report
   :header-rows: 1

   * - Layout
     - core_clk, earliest to latest
     - Skew
     - SRAM clock pins
     - Latest sink
   * - link_tracker, release 1.3 (run 31)
     - 302.4 to 338.8 ps
     - 36.4 ps
     - 302.8 to 338.8 ps
     - staging bank 2 wclk
   * - link_tracker, release 1.4 (run 31)
     - 304.0 to 347.0 ps
     - 43.0 ps
     - 304.0 to 347.0 ps
     - staging bank 2 wclk
   * - link_tracker, trial run A
     - 253.0 to 289.5 ps
     - 36.5 ps
     - 263.8 to 289.5 ps
     - header bank 1 rclk
   * - link_tracker, trial run D
     - 255.5 to 284.3 ps
     - 28.9 ps
     - 261.6 to 276.2 ps
     - a flit decoder register
   * - link_tracker_south, release 1.5 (run 31)
     - 263.4 to 317.8 ps
     - 54.4 ps
     - 269.1 to 317.8 ps
     - staging bank 0 wclk
   * - link_tracker_south, trial run A
     - 245.2 to 294.6 ps
     - 49.3 ps
     - 271.1 to 294.6 ps
     - staging bank 0 wclk
   * - link_tracker_south, trial run D
     - 242.6 to 282.1 ps
     - 39.4 ps
     - 259.7 to 274.5 ps
     - a scan lockup latch

Clock routing rule
~~~~~~~~~~~~~~~~~~

The nets of the core and tx trees above the leaves, those that drive no
register or SRAM pin, are routed at twice each layer's spacing and at its
width, so that a wire routed beside them later moves the tree less. The width
tables of M5 to M7 allow no double width. The rule is the tree builder's own
(CTS_NDR_0). The builder gives it to the upper levels of every tree, and once
the taps and branches are in, the flow gives it to every such net of the core
and tx trees. The lane trees keep the builder's default, because their bands
are short of tracks. In trial run D, 256 core and 14 tx nets carry the rule in
link_tracker and 213 and 20 in link_tracker_south. The router keeps it but at
pin access, where it writes short pieces at the layer's own spacing (taper,
16 um on M5 and 1 um on M6 in link_tracker, 23 um and 1 um in the derivative).

The sign-off routing check holds these nets to the LEF's spacing alone. The
project's clock routing rule check therefore measures every routed shape of
them on the final DEF, and fails on a neighbour closer than twice the spacing
(taper within 1 um of the net's own cells or port pins aside, since the
abstract puts a port's neighbouring pins one track apart), or on such a net
without the rule. Trial run D passes it on both blocks. Its self-test fails a copy with a
signal wire moved onto the M6 track beside a 45 um trunk, a copy with that
trunk's rule taken off, one with the rule at single spacing and one cut short.
Trial run A, routed without the rule, had 10,524 (link_tracker) and 14,484
(link_tracker_south) neighbours closer than twice the spacing.

A wire under the rule blocks three tracks, its own and one on each side, where
a wire at the layer's own spacing blocks one. The table counts what the rule
blocks on the clock layers in trial run D, in the lane bands and in the fabric
pin fields, each field taken as the strip 10 um deep along its pins. Touched
tracks are those that hold a ruled wire or its spacing anywhere in the region.
The shares are of all track length in the region, at the layer's own spacing
and under the rule.

.. list-table:: Tracks blocked by the core and tx trees, trial run D
   :header-rows: 1

   * - Block, region
     - Layer
     - Tracks
     - Pins on the layer
     - Touched
     - Own spacing
     - Rule
   * - link_tracker, lane bands
     - M5, M6, M7
     - 6,000, 976, 4,496
     - 0, 152, 0
     - 3, 6, 1
     - 0.0%
     - 0.0%
   * - link_tracker, fab_req field (east)
     - M5
     - 208
     - 0
     - 48
     - 0.2%
     - 0.5%
   * -
     - M6
     - 976
     - 177
     - 66
     - 0.3%
     - 1.0%
   * -
     - M7
     - 156
     - 0
     - 30
     - 1.5%
     - 4.4%
   * - link_tracker, fab_cpl field (east)
     - M5
     - 208
     - 0
     - 71
     - 0.3%
     - 1.0%
   * -
     - M6
     - 975
     - 177
     - 54
     - 0.3%
     - 1.0%
   * -
     - M7
     - 156
     - 0
     - 12
     - 0.2%
     - 0.5%
   * - link_tracker_south, lane bands
     - M5, M6, M7
     - 1,304, 4,488, 976
     - 152, 0, 152
     - 0
     - 0.0%
     - 0.0%
   * - link_tracker_south, fab_req field (north)
     - M5
     - 1,300
     - 178
     - 67
     - 0.1%
     - 0.2%
   * -
     - M6
     - 156
     - 0
     - 45
     - 0.8%
     - 2.5%
   * -
     - M7
     - 975
     - 177
     - 51
     - 0.4%
     - 1.2%
   * - link_tracker_south, fab_cpl field (north)
     - M5
     - 1,301
     - 178
     - 21
     - 0.1%
     - 0.2%
   * -
     - M6
     - 156
     - 0
     - 12
     - 0.0%
     - 0.1%
   * -
     - M7
     - 975
     - 177
     - 9
     - 0.2%
     - 0.5%

Power
-----

The block's power is judged by the sign-off power check at the typical corner
in the functional mode, with the activity of the sustained workload (the
testbench's workload run on the final netlist). The budget is 55 mW, SRAMs
included. In release 1.0 the block drew 65.3 mW, and 51.3 mW of that was in the
SRAMs. The macros' typical-only views charge 1.345 pJ on each rise and fall of
every clock pin whether the port is accessed or not, 30.1 mW for the 14 clock
pins at 800 MHz, and with their leakage 31.3 mW. The check then adds the
specification's fixed figure of 20 mW for the eight macros, the same figure as
the IR-drop analysis uses, so the SRAMs are counted twice, once from their
views and once from the fixed figure. Leakage (1.2 mW, 1.0 mW of it in the
SRAMs) is inside the groups below.

.. list-table:: Where the power goes, and what release 1.1 changes
   :header-rows: 1

   * - Group
     - Release 1.0
     - Change
   * - SRAMs, from their views
     - 31.3 mW
     - a clock pin toggles only in cycles with an access, 16% of cycles in the workload
   * - SRAMs, fixed figure
     - 20.0 mW
     - none
   * - sequential cells
     - 6.7 mW
     - about 2,000 more flops behind a gate
   * - clock trees
     - 4.0 mW
     - fewer clock pins toggling behind the gates
   * - combinational cells
     - 3.3 mW
     - about 2,300 feedback muxes and the chain hops' hold cells removed
   * - total
     - 65.3 mW
     - about 40 mW expected

The saving on the SRAM clock pins is an estimate, because it rests on views
that have only a typical corner and charge every clock edge alike. Scan shift
power is not budgeted. The SRAM ports are not clocked while shifting.

Power grid and IR drop
----------------------

Signal routing stays within M1 to M7, with M1 used only for the cell pins and
rails. Power comes from the top, where the chip's bumps land on the M9 straps,
which are the block's supply pins. The grid is made of these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Power structure
   * - M9
     - vertical straps every 10.8 um for each net, the block's supply pins
   * - M8
     - horizontal straps every 21.6 um, each over an M6 strap of its own net
   * - M7
     - vertical straps every 21.6 um for each net, 0.544 um wide, joining M6 to M8 at their crossings; the rest carries signals
   * - M6 and M5
     - straps every 5.4 um over the whole core, and over each SRAM M5 straps every 1.08 um of its own grid
   * - M4
     - the SRAMs' own supply rails, joined by vias to the SRAM grid's M5 straps
   * - M2 and M1
     - rails along the cell rows, M2 doubling M1 so that the via stacks to M5 start from M2

Static IR drop is judged at the typical corner (0.7 V), with the block fed at
the points where the bumps land on M9 rather than along whole straps. We take
a bump array of 16 um pads, 43.2 um apart in x and 40 um in y, fixed to the
die, with power and ground alternating along each row and from row to row.
Each pad feeds every M9 strap of its net that runs under it, at five points
along the pad. The limit
is 2.5% per rail, 17.5 mV on VDD and 17.5 mV on VSS. The SRAMs are counted at
the specification's powers:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Current each at 0.7 V
     - Total
   * - fakeram_256x128
     - 2
     - 4 mW
     - 5.7 mA
     - 8 mW
   * - fakeregfile_128x64
     - 6
     - 2 mW
     - 2.9 mA
     - 12 mW

The standard-cell power comes from the sustained workload's activity once a
netlist exists. The replay pair is the densest load, 8 mW in 2,809 um2 at the
north edge. We budget the drop per rail as follows:

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Budget
   * - M9 and M8, from the feed points
     - 5 mV
   * - M6 and M5 straps and their vias
     - 7 mV
   * - M1 and M2 rails and the via stacks from M5
     - 5.5 mV

The block is signed off as one level, and the 2.5% is all ours from the M9 feed
points down. The chip's own drop to those points adds to it.

Scan
----

The flops are stitched into 32 chains of at most 500 flops, by location, after
the first global placement. The chains run from scan_in[k] to scan_out[k] and
shift on scan_clk at 100 MHz, with 5 ns input and output budgets in shift mode.
A lockup latch is placed wherever a chain passes from one clock tree to
another, because in shift mode the ten trees all carry scan_clk but with
different insertion delays. No chain ends on the first stage of a synchronizer.

Once the trees are built, the chains are ordered again after the tree. A hop's
hold check in shift mode sees the part of the tree that the two flops do not
share, with 5% OCV on it and 8 ps of uncertainty. Between two branches of a 270
to 300 ps tree that costs several hold cells a hop. Within each domain the
flops are therefore taken leaf net by leaf net, in the order of a walk through
the tree that finishes each branch before the next, so that consecutive flops
share a leaf net wherever they can. A hop between two leaf nets whose common
point lies high in the tree gets a lockup latch, clocked by the launching
flop's clock and placed beside it, which moves the bit on the falling edge and
gives the hop half a shift period of hold. The chains stay 32 of at most 500
flops and keep their heads' delay cells.

The SRAM port gates are the one class of clock gate whose test enable is tied
low. Each drives one macro clock pin, and scan_en closes it through its enable.

The aim is at most 2,500 hold cells over both modes. In release 1.0, 7,500 of
the 12,700 hold cells fed only scan inputs, which the order after the tree
removes. The rest sit on paths from the input ports and into the SRAMs. In
shift mode every functional input keeps its hold check against the mean
scan_clk arrival with a minimum input delay of 0, and the 370 ps shift tree
then needs 40 to 80 ps of delay on each such path at FF, so these paths alone
may hold the count above the aim.

In shift mode scan_clk reaches the core tree's mux last, over about 130 um of
wire from the south edge, and the core tree is the longest, so the lane and tx
registers see scan_clk before the core's. The shift mode times no hold path
from a register into a D pin, and the chains cross from one tree to another
only through lockup latches, so the trees need not be balanced for the chains.
The ports still keep their hold checks against the mean scan_clk arrival. The
tx registers drive the transmit outputs, so the tx tree gets a chain of buffers
in front of its mux's scan_clk pins, sized after the trees are built until its
mean register arrival at SS is 40 ps after the core tree's, within half a
buffer (about 8 ps). The core tree's own mux is given buffers to the same aim. The lane trees drive no outputs and are left early, which only widens
the hold margin of their inputs. Hold is then repaired in both modes at both
corners.
The RTL drives scan_out low and leaves the chains to scan insertion.

Spare cells
-----------

A block that goes to chip integration carries spare cells, so that a late fix
can be made in metal alone, with every cell and base layer left in place. The
spares stand in groups on a grid over the standard-cell area. Each group holds
flops and a mix of gates, their inputs tied low by tie cells of the group's
own, their outputs open. A fix then rewires the pins it needs on the upper
metal and via layers and removes the ties from them.

The spares are added by the layout, not the RTL. They take no part in the
design's function, the synthesized netlist does not hold them, and the planned
size of about 50,000 instances counts no spare. The layout places them in a
stage of its own after the supply grid, fixed, before the first placement of
the design, and keeps them from sizing, buffering, timing repair and hold
fixing. Every spare instance and tie net is named with the prefix ``spare_``,
then its group (``spare_c07_NAND2x1_1``, net ``spare_c07_tie3``).

Cell mix
~~~~~~~~

The gates are those that synthesis picks most and those that the release 1.2
fix used, in the base flavor (LVT). The table gives the design's own mapped
gates (release 1.3 synthesis, 32,184 gates besides its 15,724 flops, clock
gates and buffers) and the 109 cells of the release 1.2 patch. Inverters and
buffers come in two strengths, and every group has two-input NAND and NOR,
AND-OR and OR-AND cells, XOR and XNOR. The full adder is the one type that
synthesis seldom picks (87 in the design) but the release 1.2 patch used seven
times, for the credit count.

.. list-table:: Gate mix of a core or transmit group
   :header-rows: 1

   * - Type
     - Design
     - Release 1.2 patch
     - In a group
   * - INVx1, INVx2
     - 8,595 and 36 (26.8%)
     - 19 and 1
     - 2 and 1
   * - BUFx2, BUFx4
     - 44 and 21 (buffers are mostly the layout's)
     - none
     - 1 and 1
   * - NAND2x1, NOR2x1
     - 886 and 653 (4.8%)
     - 6 and 1
     - 2 and 1
   * - AND2x2, OR2x2
     - 1,448 and 740 (6.8%)
     - 20 and 8
     - 2 and 1
   * - AND3x1, OR3x1
     - 1,330 and 1,355 (8.3%)
     - 4 and 3
     - 1 and 1
   * - AO21x1, OA21x2, OAI21x1
     - 951, 848 and 711 (7.8%)
     - 2, 2 and none
     - 1 each
   * - AO32x1, AO221x1, OA211x2
     - 4,546, 699 and 631 (18.3%)
     - 9, 4 and 3
     - 2, 1 and 1
   * - OA332x1, AO332x1
     - 2,202 and 375 (8.0%)
     - none and 7
     - 1 and 1
   * - XOR2x2, XNOR2x2
     - 858 and 744 (5.0%)
     - 1 and none
     - 1 and 1
   * - FAx1
     - 87 (0.3%)
     - 7
     - 1
   * - total
     -
     - 109 with the types not listed
     - 25 gates

The patch's other cells (AND4x1, AND5x1, OR5x1, OA331x1, AO331x1, AO33x2, 12 in
all) can each be built from two or three gates of the mix. The flops are DFFHQNx1, the
flop that synthesis maps every register to before the scan flops replace them.
They have no reset pin, as no register of the design has one: a fix resets a
spare flop synchronously through an AND gate in front of its D pin.

Groups
~~~~~~

.. list-table:: Kinds of group
   :header-rows: 1

   * - Kind
     - Where
     - Flops
     - Gates
     - Ties
     - Cells
   * - core
     - on a staggered grid over the core, and in every pin channel and kept-free strip
     - 4 on core_clk
     - the mix above, 25
     - 10
     - 39
   * - transmit
     - the west column north of the bands, a grid of two by three
     - 2 on pipe_tx_clk, 1 on core_clk
     - the mix above, 25
     - 10
     - 38
   * - lane
     - the middle of each lane band
     - 1 on its lane's pipe_rx<n>_clk
     - each type of the mix once, 21
     - 9
     - 31

Every standard cell must lie within 25 um (x plus y, from its centre to the
group's box) of a group that holds a flop of each clock of its region and every
gate type of the mix. A cell's region is where it stands: a lane band
(pipe_rx<n>_clk), the transmit region (pipe_tx_clk and core_clk, because the
transmit FIFO's storage, written on core_clk, stands there too) or the core
(core_clk). The pin channels and the kept-free strips belong to the core, since
the legalizer and the timing repairs put logic there, and each of them that
holds cells of the design must hold a core group of its own.

The grid aims at 24 um, 1 um inside the rule, and the layout measures every
point of each region on a 1 um grid against the placed groups, the channels
and strips included. In the core the groups stand in rows 24 um apart, 48 um
apart within a row, every other row shifted by 24 um, so that the diamonds of
24 um around them tile the plane. A grid point that falls on a macro moves to
the nearest free place within 12 um. A channel or strip that the grid leaves
without a group is divided like a rectangle (below), groups are added where
points are still out of reach, and groups that others make redundant are
dropped, but never the last one of a channel or strip. The spare stage plans
every phase of the grid twice, once with the grid's points free to move into
the channels and strips and once with them kept outside, and takes the plan
with the fewest groups. A channel that then holds more groups than its own
division would give is divided again where that costs no group overall.

A group in a pin channel stands at the middle of the channel's rows, so that
the SRAM's pin side stays free for its hold buffers and the pin access. On
release 1.6's netlist this costs two groups on each outline (41 against 39
with the groups anywhere in the channels). A strip takes its groups anywhere.

The transmit region (45.0 x 62.4 um) is a rectangle, so it is divided into the
fewest equal cells whose half width and half height add to 24 um or less, two
by three of 22.5 x 20.8 um, with a group in the middle of each. A lane band
(36.0 x 7.8 um) takes one group at its middle, 21.9 um from its farthest
corner. Release 1.3's outline took 20 core groups, 6 transmit groups and 8 lane
groups with the channels and strips left out. Release 1.6 takes 27 core groups,
12 of them in the channels and strips, with the same transmit and lane groups,
41 in all (*Spare cell groups*).

.. list-table:: Channels and strips of link_tracker and their groups (placement of commit 485b598)
   :header-rows: 1

   * - Channel or strip
     - Size
     - Cells of the design
     - Groups
   * - replay bank 0's pin channel
     - 10.0 x 84.0 um, rows 5.9 um long between the halos
     - 190
     - c15, c20
   * - replay bank 1's pin channel
     - 10.0 x 84.0 um, open to the east
     - 295
     - c11, c17, c24
   * - header banks' pin channels
     - 16.0 x 33.6 um each
     - 123 and 138
     - c21 and c22
   * - strip below the header pair
     - 49.0 x 20.0 um
     - 92
     - c16
   * - staging banks' pin channels
     - 16.0 x 33.6 um each
     - 220, 129, 83 and 85
     - c03, c04, c05 and c06

No channel or strip is too narrow for a group. The shortest rows, 5.9 um long
in replay bank 0's channel, take a group 4.2 um wide in four rows. The
floorplan check names a channel or strip that holds cells of the design and no
group, with its reason (its rows shorter than the widest spare cell,
DFFHQNx1 at 1.08 um, or no group placed), and names every cell in it that lies
beyond reach.

The grid is sized for small fixes. One full group lies within 25 um of about a
third of the cells and two or more of the rest, so a fix of up to about 25
gates and four flops near one point finds its cells within reach. A core group
holds four core_clk flops, so that a new 8-bit register, as a programmable cap
on outstanding IDs would need in the configuration registers, finds eight
spare flops within 25 um of 41 of the 44 configuration registers (four for the
other three) in release 1.3's layout. A change the size of
the release 1.2 patch (109 cells in the match unit, 20 of them AND2) exhausts
the groups near it and is made as an all-layer ECO, as release 1.2 was
(*Design review of link_tracker*, R26).

Up to release 1.5 the channels and strips got no spares and were left out of
the reach (R28, R39). In release 1.3 about 650 inverters, 430 tie cells, 300
other gates and 70 registers stood in them. With that plan on release 1.6's
netlist (placement of commit cbb817b), 448 cells in link_tracker's channels and
strips and 400 in link_tracker_south's lay beyond 25 um of a group, the
farthest 44.9 and 39.7 um away. In release 1.3's review a grid that reached
into the channels from outside them took 103 groups, because the channels
between SRAMs are walled on three sides, up to 42 um deep (R28). With groups
that stand inside the channels the plan takes 41 groups on each outline, 7 more
than link_tracker's 34 and 8 more than link_tracker_south's 33. At placement
every cell in the channels and strips lies within 21.1 um (link_tracker) and
21.2 um (link_tracker_south) of a group, and every other cell within 22.3 um on
both.

A group is packed into its region's rows nearest its grid point, in a window
80 sites (4.32 um) wide, west to east and then row by row outward, clear of
the taps and of the groups packed before it. A group in a channel or strip is
packed inside it, and the other core groups stay out of the channels and
strips. A core group takes four or five rows, about 4.3 x 1.2 um. Each tie cell
stands just ahead of the cells whose pins it drives, and drives at most eight
spare input pins.

Clocks, reset and scan
~~~~~~~~~~~~~~~~~~~~~~

Each spare flop's clock pin is joined to the root of its region's clock tree,
the net behind the clock mux, before the tree is built. The tree builder then
takes it as an ungated leaf and balances it with the other registers, and a
fix that uses it changes no clock net. The spare flops are plain flops off the
scan chains. The chains stay 32 of at most 500 flops, the scan path proof
sees no new SE or SI pin, and the reasons of the shift constraints' exceptions
still hold. A spare flop that a fix uses is not scanned. The tree builder
refuses sinks that are kept from change, so the spare flops are kept from
sizing and repair only once the trees stand, and the other spares from their
own stage on.

Outline
~~~~~~~

Spares take sites like any other cell, so the outline counts them at 53%
starting utilization with the design's cells and SRAMs. The floorplan counts
the plan's 34 nominal groups (1,256 cells, 332 of them ties, 133.5 um2). That
adds 252 um2 to the core. With the release 1.2 fix, which synthesis now maps
with the rest, the die is 191.160 x 127.440 um (24,361 um2) against release
1.2's 189.972 x 126.630 um, so the bands and every pin move with it (*PIPE pin
order*).

Release 1.6 keeps the released die, rows and pins of both blocks, because the
chip's floorplan and routing stand on them. The floorplan therefore no longer
derives the die from the area but takes the released rows and sites from the
outline settings (464 rows of 3,500 sites, and 700 of 2,320 for the
derivative), and the floorplan check holds the die to the released one. A
netlist a few square microns smaller would otherwise have given one row fewer
(*Design review of link_tracker*, R44). The starting utilization is then a
figure that the floorplan check reads from the placed spares and holds within
0.5 points of 53%. The floorplan's own printout still counts the 34 nominal
groups (52.97%), and the seven groups beyond them raise the figure by 0.13
points.

.. list-table:: Starting utilization of release 1.6 (placement of commit 485b598)
   :header-rows: 1

   * - Block
     - Netlist with SRAMs
     - Spares
     - Core
     - Starting utilization
   * - link_tracker
     - 12,407.9 um2
     - 163.4 um2, 41 groups of 1,529 cells
     - 189.000 x 125.280 um, 23,677.9 um2
     - 53.09%
   * - link_tracker_south
     - 12,407.9 um2
     - 163.4 um2, 41 groups of 1,529 cells
     - 125.280 x 189.000 um, 23,677.9 um2
     - 53.09%

Both lie within the floorplan check's tolerance of 0.5 points around 53%. The
spares are 2.65% of link_tracker's other placed standard cells with the taps
and 2.67% of link_tracker_south's, within the check's 1.5% to 3.0%.

Sizes and margins
-----------------

ENTRIES sets the number of transaction IDs. The plan is 128, and the
specification accepts 96 to 128. After the first synthesis, ENTRIES is set in
that range so that the cell count comes nearest 50,000 instances, without
padding or cutting function.

The first synthesis at full size gave 50,680 instances and 15,872 flops at 128
entries and 49,860 instances and 15,720 flops at 124 (run 01). ENTRIES is
therefore 124, which comes nearest the planned size and leaves 280 flops under
the scan limit.

.. list-table:: Flops
   :header-rows: 1

   * - Group
     - At 128 entries
     - At 96 entries
   * - elastic buffers, 8 lanes x 8 x 36
     - 2,304
     - 2,304
   * - deskew buffers, 8 lanes x 5 x 34
     - 1,360
     - 1,360
   * - transmit FIFO, 8 x 256
     - 2,048
     - 2,048
   * - CAM, hash, channel and valid, 18 per entry
     - 2,304
     - 1,728
   * - entry status, 20 per entry
     - 2,560
     - 1,920
   * - flit windows, flit and framer registers
     - about 1,300
     - about 1,300
   * - intake buffer and completion register
     - about 1,450
     - about 1,450
   * - pointers, synchronizers, pipeline and control
     - about 1,500
     - about 1,450
   * - total
     - about 14,800
     - about 13,600

The entry status holds, per ID, the opcode, the response, error, data, done,
picked and resend flags, the staging slot with its valid bit (7 bits), the
completion status (2 bits) and the replay count (4 bits). 32 chains of 500
flops take 16,000 flops. At 128 entries the chains average about 463 flops and
only about 1,200 flops (7%) are left, so the flop count is checked at every
synthesis. At 96 entries the average is about 424.

The round trip is counted at the fabric port, from the acceptance of a request
to its completion header, because that is the life of its ID. At full read rate
a read is accepted every 5 ns, and the IDs in use are the round trip divided by
5 ns.

.. list-table:: Round trip at full read rate
   :header-rows: 1

   * - ENTRIES
     - At the fabric port
     - At the link pins
   * - 128
     - 128 x 5 ns = 640 ns
     - about 612 ns
   * - 124 (chosen)
     - 124 x 5 ns = 620 ns
     - about 592 ns
   * - 96
     - 96 x 5 ns = 480 ns
     - about 452 ns

The figures at the link pins take out the block's own part of the round trip,
about 28 ns. That is the receive path of 13 cycles (16.25 ns) and a transmit
path of about 12 ns. The intake, the compare and the packer take about five
core cycles, and the FIFO crossing and the framer about three tx cycles. The
transmit figure is an estimate until the testbench measures it.

.. list-table:: Timing margins planned
   :header-rows: 1

   * - Path
     - Budget
     - Estimate
   * - CAM loop
     - 1.215 ns
     - about 1.0 ns on LVT
   * - receive input hold
     - 250 ps minimum input delay, less a 200 ps tree and 8 ps uncertainty
     - about 30 ps after the flop's hold time
   * - transmit output, from tx_clk at the pin
     - 2.0 ns less the 800 ps output delay and 60 ps uncertainty, with the tree's insertion delay inside it
     - about 685 ps left after the tree and the output register
   * - fabric output, from the core clock's mean arrival at the registers
     - 1.25 ns less the 625 ps output delay and 35 ps uncertainty, 590 ps
     - about 450 ps left after the register and the tree's skew, with the registers at the pins
   * - header or staging SRAM read into the completion
     - 1.215 ns
     - 240 ps access (estimate, typical-only model)
   * - link rate, each direction
     - 18 slots every 4 cycles
     - 19.1 to 19.2 slots available

Derivative link_tracker_south
-----------------------------

Our accelerator's second x8 endpoint sits where the PHY's lanes come up from
the chip's south edge. A hard block cannot be turned by 90 degrees in ASAP7,
because its rows and fins must stay horizontal, and a mirror only swaps west
and east. Nor can the chip route the 566 PIPE signals around a corner of
link_tracker, because the block keeps M1 to M7 for itself. Release 1.5
therefore lays the same design out a second time, as link_tracker_south, in an
outline turned to match.

In release 1.5 the design was that of release 1.4, the RTL of release 1.3
with the ID_LIMIT change, synthesized as ordinary logic instead of built from
spare cells. From release 1.6 both blocks are built from one RTL, with the
change merged and ID_LIMIT on its own value register, and both are laid out
afresh with their released abstracts kept (die, rows, pins and pin layers). Its
ports, clocks, modes, constraints, registers and behaviour are link_tracker's,
and every section above holds for it unless this section says otherwise. The
locked RTL and testbench name their top link_tracker, so ``make south-sources``
writes the derivative's copies with the top module, the testbench's
``link_tracker dut`` line and the design description's top renamed to
link_tracker_south. The derivative is synthesized, laid out and signed off
under that name, with a limits file of its own that holds link_tracker's
figures.

Requirements of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline and edges are requirements of link_tracker_south
alone. link_tracker keeps the outline and edges of requirements 1 and 4.

.. list-table:: Where link_tracker_south differs from link_tracker
   :header-rows: 1

   * - Item
     - link_tracker
     - link_tracker_south
   * - outline
     - 3:2, long axis west to east
     - 2:3, long axis south to north
   * - PIPE interface
     - west edge, receive lanes in the south half with lane 0 southmost, transmit bus in the north half
     - south edge, receive lanes in the east half with lane 0 eastmost, transmit bus in the west half
   * - fabric channels
     - east edge, request in the north half, completion in the south half
     - north edge, request in the west half, completion in the east half
   * - core_clk and core_rst_n
     - middle of the north edge, M5
     - middle of the west edge, M4
   * - scan ports
     - south edge, M5
     - east edge, between the lane bands and the staging SRAMs, M4
   * - PIPE and fabric pin layers
     - M4 and M6, alternating
     - M5 and M7, alternating

Each edge of the derivative is the edge of link_tracker that lies 90 degrees
clockwise of it, so the west edge turns to face south, north to west, east to
north and south to east. Pins on the south and north edges need vertical
layers, and M5 and M7 have the pitches of M4 and M6 (48 and 64 nm), so every
pin keeps the spacing that it has in link_tracker.

Everything else is the same, because the function and the ports' timing do not
change: the starting utilization of 53% with the spares counted, the margin
around the core, the die ceiling of 24,700 um2, the signal layers M1 to M7 with
the supply on M8 and M9, the IR-drop limit of 2.5% per rail with the SRAMs at 4
and 2 mW, every clock, uncertainty and port budget, the tree limits, the Gray
bus bounds, the 15-cycle latency, the one-cycle CAM, the SLVT share and the 32
chains of at most 500 flops.

Outline and edges
~~~~~~~~~~~~~~~~~

In release 1.5 the floorplan sized the die from the netlist's and the spares'
area at 53%, with the aspect 2:3, so the same rule as in section Floorplan gave
the derivative link_tracker's die turned. From release 1.6 the die is the
released one, set in the outline settings. The first floorplan (run 29, commit
cf0ceec) counted 12,533.2 um2 of netlist and spares and gave a die of 127.440 x
191.160 um (24,361 um2) with a core of 125.280 x 189.000 um in 700 rows, at
52.9%.

The pin positions are worked out in link_tracker's frame and turned, so the
PIPE pin order is link_tracker's read along the south edge from east to west.
Each lane takes a group of 7.83 um, lane 0 at the east end, with its 38 pins in
the order of section PIPE pin order and its clock at position 17 among its data
bits. The transmit bus fills the west half, with pipe_tx_data[0] next to the
middle and the clock and block-wide bits between bit 127 and bit 128. The
fabric request channel and fab_link_up take the west half of the north edge and
the completion channel the east half, each with its handshake next to the
middle.

.. list-table:: Pins of link_tracker_south (run 29)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Spacing on one layer
   * - south, east half
     - eight receive lanes, lane 0 eastmost
     - 304 (38 per lane)
     - M5 and M7
     - 0.384 um or more (8 M5 or 6 M7 tracks)
   * - south, west half
     - transmit bus
     - 262
     - M5 and M7
     - as above
   * - north, west half
     - fab_req_* and fab_link_up
     - 356
     - M5 and M7
     - 0.192 um or more (4 M5 tracks where the halves meet, 0.35 um on average)
   * - north, east half
     - fab_cpl_*
     - 355
     - M5 and M7
     - as above
   * - west, middle
     - core_rst_n, core_clk
     - 2
     - M4
     - 0.96 um
   * - east, from 1 um above the bands to 1 um below the staging SRAMs
     - scan_clk, scan_mode, scan_en, then scan_in[k] beside scan_out[k]
     - 67
     - M4
     - 0.240 um (5 tracks)

The layer and position of every PIPE pin of the placed layout will be listed in
*PIPE pin order of link_tracker_south*, generated from the layout as *PIPE pin
order* is for link_tracker.

Lane bands
~~~~~~~~~~

Each lane's receiver and reset synchronizer are fenced in a band over the
lane's own pins at the south edge, 145 sites (7.83 um) wide and 133 rows (35.91
um) deep, lane 0 from x = 118.53 to 126.36 um and lane 7 from 63.72 to 71.55
um. A band is 281.2 um2, against 281.9 um2 in link_tracker, where it is 29 rows
high and 36 um deep. In run 29's placement each band held 484 to 508 cells with
the port buffers and other cells that join it, 142 to 145 um2 or 51% of the
band. The elastic readers stay outside the bands, since readers inside them
made global routing overflow at the bands' edges (run 12). In run 29 the
readers of lanes 0 to 3 stood just north of their bands and those of lanes 4 to
7 west of the band row, in the transmit row, with their farthest cells 13 to 35
um from their bands.

SRAM placement
~~~~~~~~~~~~~~

The request stream runs north to south on the west side, from the request pins
through the intake, the CAM and the table to the header and replay writes, the
packer, the transmit FIFO and the framer at the transmit pins. The completion
stream runs south to north on the east side, from the lane bands through the
readers, the deskew framer and the flit decoder to the staging writes, the
match unit and the completion pins. The SRAMs keep R0 or MY, so their pins face
west or east (M4), and they stand along the stream that uses them.

The request side's SRAMs do not fit one half of the die in line. Under the
transmit row of 45 um a replay macro (84 um), a header bank (33.6 um) and the
table's logic at the request pins (about 40 um) would need about 202 um of the
core's 189 um. The header pair, which both streams read, therefore stands at
the north edge across the middle.

.. list-table:: Regions of link_tracker_south (x and y in um)
   :header-rows: 1

   * - Region
     - Contents
     - Place and size
   * - transmit row
     - transmit FIFO and framer, the foot of the packer
     - x 1.08 to 63.72, y 1.08 to 46.08, 62.64 x 45.00 um, link_tracker's transmit region turned
   * - lane bands
     - lane receivers and their reset synchronizers
     - x 63.72 to 126.36, y 1.08 to 36.99
   * - replay pair
     - replay_store, two fakeram_256x128, MY with pins east
     - x 11.12 to 27.84 and 37.85 to 54.57, y 46.08 to 130.08, each with a 10 um channel on its east side
   * - west strip
     - core clock root beside core_clk, and logic
     - x 1.08 to 11.12, y 46.08 to 130.08, 10 um wide
   * - northwest block
     - request intake, CAM and table at the request pins
     - x 1.08 to 39.57, y 130.08 to 190.08, 38.5 x 60.0 um
   * - header pair
     - header_store, two fakeregfile_128x64, R0 with pins west, flush with the north edge
     - x 55.57 to 63.93 and 80.19 to 88.55, y 156.48 to 190.08, each with a 16 um channel on its west side, and a 20 um strip below the pair and its channels
   * - middle column
     - deskew framer, flit decoder, table status, replay unit
     - x 64.57 to 101.77, y 36.99 to 136.48, 37.2 x 99.5 um
   * - completion output
     - match unit's read and output registers, under the completion pins
     - x 88.55 to 101.77, y 136.48 to 190.08
   * - staging stack
     - staging_store, four fakeregfile_128x64, R0 with pins west towards the match unit, bank 0 southmost
     - x 117.77 to 126.13, y 55.68 to 190.08, flush with the north edge, one 16 um channel along the stack

The channel widths are link_tracker's: 10 um for the replay SRAMs and 16 um for
the register files, whose 10 um channels overflowed global routing in
link_tracker. The staging stack's one channel of 16 x 134.4 um has the area of
link_tracker's four staging channels. The stack's foot leaves 18.7 um above the
lane bands for lane 0's reader and the scan ports. Each register file's west
edge keeps its pin phase of 0.018 um east of an M5 track, as in section
Floorplan.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid has link_tracker's layers, widths and pitches. On this outline M9
holds 11 VDD and 12 VSS straps of 3.2 um. The bump array is the same, 16 um
pads 43.2 um apart in x from x = 8 um and 40 um apart in y from y = 20 um,
fixed to the die, and the pads that fall on the outline lie on the rows at y =
20, 60, 100, 140 and 180 um and the columns at x = 8.0, 51.2 and 94.4 um. That
gives 15 pads, 8 VDD and 7 VSS, as link_tracker's five columns by three rows.
The columns end at x = 102.4 um, so the east 25 um of the die, with the staging
stack and lanes 0 to 2, has no pad of its own. In link_tracker no core point
lies more than 59.7 um from a VDD feed point or 61.5 um from a VSS one, and in
the derivative the farthest lie 63.1 um and 76.7 um away, at the east edge
(*Design review of link_tracker*, section Release 1.5 review). The SRAM powers
and the 2.5% limit are unchanged, and the derivative's IR-drop analysis takes
its feed points from ``make south-power-sources``.

Clock roots
~~~~~~~~~~~

Each clock mux is moved next to its pin, as in link_tracker. The core tree's
root therefore stands at the middle of the west edge, in the strip west of
replay bank 0, and run 29 placed the core clock mux at (1.08, 95.85) um. The
turn keeps the root in the middle of its edge, so the far corners of the die
are about 222 um from it in both blocks. The farthest SRAM clock pins are those
of staging bank 3 at the north-east corner, up to 211 um from the root, and the
farthest core register stands 190 um away. The lane roots stand at their clock
pins on the south edge and the tx root at pipe_tx_clk. The limits, the 335 ps
aim of release 1.6 and the non-default rule above the leaves are those of
section Clock trees. Here the trunks cross the fabric pin field on the north
edge and the lane bands on the south edge, where the pins use M5 and M7.

The release target, the SRAM branches and the routing rule of section Clock
trees hold here as in link_tracker. The staging stack is the farthest group of
sinks, and within 40 um of it the taps found no tree net early enough
(release 1.5 and trial run A). In trial run D its banks 0 to 2 take
branches from nets 34 to 58 um away, and every SRAM pin comes within 259.7 to
274.5 ps at SS, before the latest register. The fabric pins on the north edge
and the lane pins on the south edge take M5 and M7, the layers of the trees'
vertical wires. Under the rule the core tree blocks at most 1.2% of the track
length on those layers in the fabric pin fields, and nothing in the lane bands.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare plan is link_tracker's: the same kinds of group and contents, the
reach of 25 um over every standard cell with the channels and strips included,
a group of its own in each channel and strip, lane groups in the bands and the
transmit groups in the transmit region, which here is the south row west of the
bands (x 1.08 to 63.72 um, y 1.08 to 46.08 um). In release 1.5 the first
floorplan gave 19 core groups, 6 transmit groups and 8 lane groups, 33 groups
of 1,217 cells, and the channels and strips were left out (R39).

On release 1.6's netlist (placement of commit 485b598) the plan takes 27 core
groups, 11 of them in the channels and strips, 6 transmit groups and 8 lane
groups, 41 groups of 1,529 cells (*Spare cell groups of link_tracker_south*).
The starting utilization with the placed spares is 53.09%, as in link_tracker (section
Outline under Spare cells).

.. list-table:: Channels and strips of link_tracker_south and their groups (placement of commit 485b598)
   :header-rows: 1

   * - Channel or strip
     - Size
     - Cells of the design
     - Groups
   * - replay bank 0's pin channel
     - 10.0 x 84.0 um, rows 5.9 um long between the halos
     - 263
     - c05, c12
   * - replay bank 1's pin channel
     - 10.0 x 84.0 um, open to the east
     - 236
     - c03, c10
   * - strip below the header pair
     - 49.0 x 20.0 um
     - 149
     - c18, c20
   * - header banks' pin channels
     - 16.0 x 33.6 um each
     - 235 and 134
     - c25 and c22
   * - staging stack's pin channel
     - 16.0 x 134.4 um, open to the west
     - 469
     - c08, c14, c23

No channel or strip is too narrow for a group. At placement every cell in the
channels and strips lies within 21.2 um of a group and every other cell within
22.3 um.

The chains are 32 of at most 500 flops, stitched by location. The small domains
are taken in their order along the PIPE edge, from east to west, so lane 0
comes first and lane 7 and the tx domain last, and the core follows. Run 29
stitched 15,743 flops into chains of 491 and 492.

What the layout must show
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of the plan and of run 29's floorplan, placement
and clock tree stage, and then of run 29's final layout as the sign-off
command and the own checks read it (runs/29-south-first-layout.rst). The
sign-off run of link_tracker_south must show each target met on its own final
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Plan or run 29 before routing
     - Run 29, final layout
   * - die
     - 2:3, at most 24,700 um2
     - 127.440 x 191.160 um, 24,361 um2
     - the same
   * - setup slack at SS
     - at least +50 ps in sign-off
     - +40.6 ps at placement with ideal clocks
     - +77.6 ps
   * - hold slack at FF
     - above 0 in both modes
     - +10.2 ps at the tree stage
     - +4.5 ps (shift), +8.4 ps (functional)
   * - latest rx register at SS
     - 200 ps, with at least 20 ps of margin
     - 175.2 ps (lane 4) at the tree stage, placement parasitics
     - 168.9 ps (lane 4), a margin of 31.1 ps; skew at most 19.7 ps
   * - core_clk at SS
     - 350 ps, skew 80 ps
     - registers 222.4 to 312.3 ps (early and late arrivals) and SRAM pins
       277.1 to 319.7 ps (late arrivals) at the tree stage
     - 263.4 to 317.8 ps with the SRAM pins, skew 54.4 ps
   * - tx_clk at SS
     - 350 ps, skew 80 ps
     - 157.8 to 192.0 ps at the tree stage
     - 183.9 to 189.3 ps, skew 5.3 ps
   * - Gray pointer bits and buffer words
     - 600 ps and 1,250 ps
     - every bounded path at least 202.4 ps inside its bound at the tree stage
     - worst pointer or flag bit 182.4 ps; worst buffer word 779.3 ps (Gray bus
       report: 64 buses and flags, 18 pointer buses, 9 word groups)
   * - arrival spread within a Gray bus
     - 100 ps
     - not measured
     - at most 49.4 ps (Gray bus report)
   * - static IR drop
     - 2.5% per rail
     - not estimated
     - 1.40% VDD, 1.98% VSS, at the staging banks
   * - workload power
     - 55 mW
     - 
     - 37.54 mW
   * - spare reach outside the channels and strips
     - 25 um
     - 22.3 um at placement
     - floorplan check passed on the final layout
   * - scan chains
     - 32, at most 500 flops
     - 491 to 492 flops
     - 32 chains shifted in simulation
   * - latency, latest lane to completion header
     - 15 cycles
     - 12.87 cycles for release 1.4 (run 28), whose RTL the derivative copies
     - 12.87 cycles, at most 14.61 over the skew and ppm sweep

Layouts of release 1.8
----------------------

Both blocks were laid out again from the release 1.8 RTL with their released
abstracts. The figures below are those of the closing run (run 40, make
signoff of commit c61ab37), whose final DEFs of both blocks are equal byte for
byte to those of a trial layout of the same commit. Clock figures come from the
project's clock tree report at SS over every register and SRAM clock pin, the
Gray figures from the Gray bus report, and the rest from the sign-off run
unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - link_tracker
     - link_tracker_south
   * - die and pins
     - the released abstract's
     - release 1.3's (abstract check)
     - release 1.5's (abstract check)
   * - starting utilization
     - 53%, within 0.5 points
     - 53.3%
     - 53.3%
   * - setup slack at SS, functional
     - at least +50 ps
     - +68.9 ps
     - +81.6 ps
   * - hold slack at FF
     - above 0 in both modes
     - +6.2 ps (functional), +9.1 ps (shift)
     - +9.2 ps (functional), +7.9 ps (shift)
   * - core_clk at SS
     - at most 335 ps, skew at most 80 ps
     - 264.2 to 315.8 ps, skew 51.6 ps
     - 245.4 to 286.1 ps, skew 40.7 ps
   * - tx_clk at SS
     - at most 350 ps, skew at most 80 ps
     - 167.7 to 173.3 ps
     - 170.1 to 175.7 ps
   * - latest rx register at SS
     - 200 ps, with at least 20 ps of margin
     - 158.9 ps (rx2)
     - 164.7 ps (rx3)
   * - Gray buses
     - 600 ps a bit, 100 ps spread, 1,250 ps a word
     - 227.4 ps, 34.8 ps, 1,090.0 ps
     - 168.0 ps, 41.2 ps, 1,055.0 ps
   * - clock nets above the leaves
     - double spacing
     - no neighbour closer but at pin access (clock routing rule check)
     - the same
   * - farthest cell from a spare group
     - 25 um
     - 22.3 um (20.6 um in the channels and strips)
     - 22.2 um (21.2 um in the channels and strips)
   * - static IR drop
     - 2.5% per rail
     - 1.11% VDD, 1.04% VSS
     - 1.39% VDD, 1.97% VSS
   * - workload power
     - 55 mW
     - 37.71 mW
     - 37.40 mW
   * - SLVT cells of the final layout (SLVT check)
     - 28%
     - 1.80%
     - 2.25%

The transmit FIFO's buffer word (1,090.0 and 1,055.0 ps) is the longest of the
Gray bus report's word groups, because the tx side reads each flit through the
slot decode into its read register. link_tracker's worst single bit is the
round bit lrst_round_q. Its core tree ends 19.2 ps under 335 ps at a register.
Setup is 27.4 ps smaller than in release 1.7 in link_tracker and 7.6 ps in
link_tracker_south, at fabric port inputs; the cause was not traced.

Figures still to be confirmed
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
     - Confirmed by
   * - cell and flop counts, outline 195 x 130 um, ENTRIES
     - an estimate of 14,800 flops and 40,000 other cells
     - the first synthesis
   * - SRAM access and setup, and every path through an SRAM
     - the kit's typical-only Liberty with a 10% derate
     - estimates until a slow-corner model exists
   * - receive path at 13 cycles, transmit path about 12 ns
     - the stage plan above
     - the RTL and the testbench's latency report
   * - core tree insertion delay
     - the estimate under Clock trees
     - the first clock tree
   * - state without a reset cleared within 12 cycles, gates of registers with a reset open in reset
     - the reset length derivation
     - the RTL and the four-state simulation
   * - power saved by the SRAM port gates
     - the macros' typical-only views, which charge every clock edge alike
     - an estimate until the macros have views of every corner
   * - IR drop split
     - the SRAM powers of the specification, standard-cell power still unknown
     - the power grid analysis with the workload's activity
