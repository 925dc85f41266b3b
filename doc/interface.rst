Interface of link_tracker
=========================

link_tracker connects eight PIPE receive lanes and one PIPE transmit bus on its
west edge to a fabric request channel and a fabric completion channel on its
east edge. This document gives what is seen at the ports: the signals, the link
format, the message encodings, the configuration registers, and the outcome
wherever two requests or events can meet on one address or resource. A
testbench can be written from it alone.

Ports
-----

Every port is a scalar or a packed vector. ``<n>`` is a lane number, 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 800 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pipe_rx<n>_clk
     - in
     - 1
     -
     - recovered clock of lane n, 500 MHz +/- 300 ppm
   * - pipe_rx<n>_rst_n
     - in
     - 1
     - async
     - reset of lane n, active low
   * - pipe_rx<n>_data
     - in
     - 32
     - rx<n>
     - received word of lane n
   * - pipe_rx<n>_data_valid
     - in
     - 1
     - rx<n>
     - the word is valid
   * - pipe_rx<n>_start_block
     - in
     - 1
     - rx<n>
     - the word is the first of a block
   * - pipe_rx<n>_sync_header
     - in
     - 2
     - rx<n>
     - block type, valid with start_block
   * - pipe_tx_clk
     - in
     - 1
     -
     - transmit clock, 500 MHz
   * - pipe_tx_rst_n
     - in
     - 1
     - async
     - transmit reset, active low
   * - pipe_tx_data
     - out
     - 256
     - tx
     - transmitted words, lane n on bits 32n+31 to 32n
   * - pipe_tx_data_valid
     - out
     - 1
     - tx
     - the words are valid
   * - pipe_tx_start_block
     - out
     - 1
     - tx
     - the words are the first of a block on every lane
   * - pipe_tx_sync_header
     - out
     - 2
     - tx
     - block type, valid with start_block
   * - fab_req_valid
     - in
     - 1
     - core
     - request beat offered
   * - fab_req_ready
     - out
     - 1
     - core
     - request beat accepted when valid is also high
   * - fab_req_header
     - in
     - 96
     - core
     - request header, on the first beat
   * - fab_req_data
     - in
     - 256
     - core
     - write payload, 32 bytes a beat
   * - fab_req_last
     - in
     - 1
     - core
     - last beat of the request
   * - fab_cpl_valid
     - out
     - 1
     - core
     - completion beat offered
   * - fab_cpl_ready
     - in
     - 1
     - core
     - completion beat taken when valid is also high
   * - fab_cpl_header
     - out
     - 96
     - core
     - completion header, on the first beat
   * - fab_cpl_data
     - out
     - 256
     - core
     - read data, 32 bytes a beat
   * - fab_cpl_last
     - out
     - 1
     - core
     - last beat of the completion
   * - fab_link_up
     - out
     - 1
     - core
     - the link is up and fab_req can open
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     - static
     - selects scan_clk at every clock root
   * - scan_en
     - in
     - 1
     - scan
     - shift enable
   * - scan_in
     - in
     - 32
     - scan
     - chain inputs
   * - scan_out
     - out
     - 32
     - scan
     - chain outputs, driven low in the RTL and wired by scan insertion

In functional use scan_mode and scan_en are low. The PIPE pin order on the
west edge is given in the specification, section Floorplan.

Fabric request channel
----------------------

A transfer happens on a core_clk edge where fab_req_valid and fab_req_ready are
both high. A read request is one beat with fab_req_last high. A write request is
two beats: the first carries the header and payload bytes 0 to 31, the second
payload bytes 32 to 63 with fab_req_last high. fab_req_header is read on the
first beat only. Once fab_req_valid is high the fabric holds the beat stable
until it is taken. Byte k of a beat is fab_req_data[8k+7:8k].

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - opcode
     - 2'b01 read, 2'b10 write; other codes must not be sent
   * - 3:2
     - reserved
     - sent as zero, returned as the completion status field
   * - 5:4
     - channel
     - ordering channel, 0 to 3
   * - 51:6
     - address
     - 46-bit line address (64-byte lines)
   * - 95:52
     - tag
     - 44 bits kept by the block and returned unchanged in the completion

fab_req_ready is a register, low while any of these hold:

- the link is not up (fab_link_up low);
- all ENTRIES transaction IDs are in use, or the ID limit holds (see
  Ordering);
- the request at the head of the intake hits the CAM (see Ordering);
- a write of the ORDER register is waiting for the table to drain;
- the intake's skid buffer is full.

fab_req_ready falls at the core edge at which fab_link_up falls, and rises with
it when nothing else holds it. It is low in exactly the cycles in which the
skid buffer holds three beats. Every other condition reaches it one cycle
later, so it falls in the cycle after such a hold starts and rises in the cycle
after the hold ends. A beat offered in the first cycle of such a hold can still
be taken, and it waits in the intake.

A reset reaches fab_link_up and fab_req_ready through synchronizers, and both
are low from the same core edge. After core_rst_n falls that is the third core
edge (the fourth where the first stage misses the fall), 2.5 to 3.75 ns later.
A tx or lane reset first passes its own reset synchronizer and raises the
pointer handshake's down flag, which takes 2 to 3 cycles of that clock (4 to 6
ns). The core's synchronizer of the flag and the lane or tx status register
then take 3 to 4 core cycles (3.75 to 5.0 ns), so the two outputs fall 7.75 to
11.0 ns after pipe_tx_rst_n or pipe_rx<n>_rst_n falls. Requests offered before
then are still accepted.

Fabric completion channel
-------------------------

Every accepted request ends with exactly one completion. A read completion is
two beats, with data bytes 0 to 31 on the first and 32 to 63 on the second. A
write completion is one beat. fab_cpl_last marks the last beat. Once a beat is
offered it stays stable until taken. The two beats of a read completion stay
together, with no other completion between them, and the order of completions
of different requests is free.

.. list-table:: Completion header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - opcode
     - the request's opcode
   * - 3:2
     - status
     - 0 done, 1 error reported by the remote, 2 retry limit reached, 3 link reset
   * - 5:4
     - channel
     - the request's channel
   * - 51:6
     - address
     - the request's line address
   * - 95:52
     - tag
     - the request's tag

A read completion with a status other than 0 carries all-zero data on both
beats.

Link format
-----------

Lane words and blocks
~~~~~~~~~~~~~~~~~~~~~

Each lane carries 32-bit words, one per cycle of its clock while data_valid is
high. The PHY lowers data_valid for one cycle in every 65, and such a cycle
carries no word. That cycle can fall at any word of a block, on each lane
independently of the others. Words form blocks. start_block is high on the
first word of a block, and sync_header on that word gives its type: 2'b10 a
data block, 2'b01 an ordered set block. A data block is four words. The
transmit side uses the
same format, with all eight lanes in step, so pipe_tx_start_block and
pipe_tx_sync_header serve every lane.

.. list-table:: Ordered set blocks
   :header-rows: 1

   * - Ordered set
     - Words
     - Content
   * - SKP
     - 2 to 6
     - 1 to 5 SKP words (32'hAAAA_AAAA), then one SKP_END word (32'h0000_00E1); 4 words when sent
   * - LRST_REQ
     - 4
     - 32'h2D2D_2D2C with the round bit in bit 0, the same in every word of every block of a request phase: link reset request
   * - LRST_ACK
     - 4
     - 32'h1E1E_1E1E with bit 0 replaced by the round bit of the LRST_REQ it answers, in every word: link reset acknowledge

A transmitter sends a SKP ordered set at least once every 37 blocks on every
lane, with three SKP words. Elastic buffers add or drop whole SKP words, so a
received SKP ordered set has 1 to 5 of them. An ordered set block of any other
content is ignored. Ordered sets never carry slots.

Flits and slots
~~~~~~~~~~~~~~~

A flit is one word from each lane, 256 bits, taken at one position of a data
block. The bytes of the link stream are striped across the lanes: stream byte
k of a flit (k = 0 to 31) is byte k div 8 of lane k mod 8's word, where byte b
of a word is bits 8b+7 to 8b. A flit holds eight 32-bit slots. Slot s is
stream bytes 4s to 4s+3, with byte 4s+j in slot bits 8j+7 to 8j. Slot 0 goes
first. A data block is therefore four flits, or 32 slots.

Messages are a stream of slots that ignores flit and block boundaries. A slot's
type is in bits 31:28. An all-zero slot (type 0) is idle. A payload is the 16
slots right after the message that announces it. Payload byte 4i+j is in bits
8j+7 to 8j of payload slot i, and payload bytes 0 to 31 are the first beat of
the fabric transfer.

.. list-table:: Transmit messages (block to remote)
   :header-rows: 1

   * - Type
     - Name
     - Slots
     - Fields
   * - 4'h1
     - READ
     - 2
     - slot 0: [27:26] channel, [25:19] ID, [18:0] address[45:27]; slot 1: [31:5] address[26:0], [4:0] zero
   * - 4'h2
     - WRITE
     - 2 + 16
     - as READ, then the 64-byte payload
   * - 4'h3
     - CREDIT
     - 1
     - [6:0] staging credits returned, 1 to 64

.. list-table:: Receive messages (remote to block)
   :header-rows: 1

   * - Type
     - Name
     - Slots
     - Fields
   * - 4'h4
     - RESPONSE
     - 1
     - [25:19] ID, [0] status: 0 done, 1 error
   * - 4'h5
     - DATA
     - 1 + 16
     - [25:19] ID, then the 64-byte read payload
   * - 4'h6
     - RETRY
     - 1
     - [25:19] ID
   * - 4'h7
     - CONFIG
     - 1
     - [27:24] register, [15:0] value (a vendor message)

Unused field bits are zero. The block ignores a receive slot of any other type,
and a DATA slot's 16 payload slots are always skipped even when the DATA itself
is ignored.

A read ends when both its RESPONSE and its DATA have arrived, in either order,
or when a RESPONSE with error status arrives, for which no DATA follows. DATA
that arrived before an error RESPONSE is dropped and its credit returned. A write
ends with its RESPONSE. A RETRY asks the block to send the request again with
the same ID.

Staging credits
~~~~~~~~~~~~~~~

Read data waits in one of 64 staging slots until its completion leaves. The
remote may send a DATA message only while it holds a staging credit, and each
DATA message uses one. When the link comes up the block drops the credits it
has gathered and sends one CREDIT slot with the DATA_CREDITS register's value
less the staging slots still in use, or no CREDIT slot if that is zero. A slot
can still be in use when a read completion offered before the link fell waits
at the port, and at most one slot can be. A staging slot returns its credit
when its completion's data beat is taken at the port, or when its data is
dropped by a RETRY, by an error RESPONSE or by a link reset. Returned credits
are gathered and sent in CREDIT slots when the transmit stream has room, at most
64 in one slot. A new request that waits for an older one, for ORDER, for a free
ID or for ID_LIMIT does not hold them back.

The block keeps its own count of the remote's credits: the credits in the
CREDIT slots it has sent, less every DATA that spent one. A DATA spends a credit
when, in the cycle its DATA slot is decoded, that count is not zero and a
staging slot is free. A DATA that spends a credit and whose ID waits for data is
staged. A DATA that spends no credit is ignored, its payload slots are skipped,
and it returns no credit. The block cannot tell a credit that is still on its
way to the remote from one that the remote holds, so a DATA sent while a CREDIT
slot is on its way spends one of that slot's credits.

A DATA that spends a credit but is ignored by the table (see Where requests
meet) is not staged, and its credit returns to the remote. It joins the
gathered credits one core cycle after its DATA slot is decoded, which is also
the cycle in which the credit of a slot freed in the decode cycle joins them.
It leaves in the next CREDIT slot that the block sends after that cycle, and
that slot's count includes it. Up to four credits can join in one cycle: one
for a slot freed at the port, one for a slot dropped on its way there (a read
that leaves for the port without its data, in the cycle in which the port takes
the last beat of the completion ahead of it), one for a slot dropped by a
RETRY, and one for an ignored DATA.

Gathered credits are dropped while the link is down, and a returned credit that
has not yet been sent is dropped with them. An ignored DATA holds no staging
slot, so its credit is part of the grant at the next link up. A write of
DATA_CREDITS takes effect at the next link up, also while a returned credit is
gathered.

While the link is up, the gathered credits, the block's count of the remote's
credits and the staging slots in use add up to the DATA_CREDITS value applied
at the last link up, with 0 and values over 64 read as 64. None of them can
therefore exceed 64, and neither can the count of a CREDIT slot. An ignored DATA
that spends a credit moves it from the count of the remote's credits to the
gathered credits. A remote that keeps to its credits holds exactly the block's
count, less the credits on their way to it and less its DATA on their way to
the block.

Configuration registers
-----------------------

CONFIG slots write the block's registers. There is no read path.

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ORDER
     - 15:0
     - 0
     - bit 4a+b set: a new request on channel a waits while any older entry of channel b is valid
   * - 1
     - RETRY_LIMIT
     - 3:0
     - 3
     - replays allowed per request before it ends with status 2
   * - 2
     - DATA_CREDITS
     - 6:0
     - 64
     - staging credits granted at the next link up; 0 and values over 64 are taken as 64
   * - 3
     - ID_LIMIT
     - 6:0
     - 0
     - a new request takes an ID only below this value; 0 means no limit

Writes to register numbers 4 to 15 are ignored. A RETRY in the same flit as a
RETRY_LIMIT write is checked against the old limit, and a RETRY in any later
flit against the new one. A write of DATA_CREDITS takes effect at the next link
up whose grant is fixed after it. The grant is fixed in the cycle in which the
first flit of a link can be decoded, so a write decoded while the link is
coming up, before fab_link_up rises, takes effect at the link up after that
one.

A flit can carry several CONFIG slots. Every register that they write takes
the value of the last slot of the flit that writes it, and the slots of one
register do not change another. A flit with ID_LIMIT 8 in slot 1 and
DATA_CREDITS 64 in slot 3 therefore sets ID_LIMIT to 8 and DATA_CREDITS to 64,
and so does a flit with the two slots the other way round.

A flit is decoded in the core cycle in which the receive path hands it to the
decoder (cycle d). An ID_LIMIT write from that flit holds the new value from
cycle d + 2, the cycle in which a DATA_CREDITS write from the same flit is
held, and the ID limit (see Ordering) uses it from cycle d + 3. A write is
applied whatever else is going on: a held ORDER write, a CAM hold, a link reset
or a request being allocated in the same cycle. It does not change an ID that
is already in use. Values of ENTRIES (124 in this build) and above allow every
ID. ORDER changes the meaning of entries already in the table, so
a write of ORDER is held: fab_req_ready goes low, and the new value is applied
in the cycle after the table is empty. Requests accepted after that see the new
value. Registers take their reset values on a core reset only.

Cycle d lies in a window after the word of the flit's latest lane is at the
pins. The window follows the receive path's stages (*Specification of
link_tracker*, section Receive path). The input register takes the word at
the next lane edge, 1.0 to 2.0 ns later, because lane data are valid 250 to
1,000 ps after their edge. The latest lane's elastic buffer is empty when its
word arrives, since its deskew buffer always has room and the core reads
faster than the lane writes, so the word waits behind no other word. It waits
only for the write pointer synchronizer. Its two stages show the new pointer
at the second core edge after the pointer changes, 1.25 to 2.5 ns later, or
at the third where the first stage misses the change, which gives the
specification's 3.75 ns.

.. list-table:: From the latest lane's word at the pins to cycle d
   :header-rows: 1

   * - Stage
     - Earliest
     - Latest
   * - input register, at the next lane edge
     - 1.0 ns
     - 2.0 ns
   * - elastic-buffer write and write pointer, one lane cycle
     - 2.0 ns
     - 2.0 ns
   * - write pointer synchronizer
     - 1.25 ns
     - 3.75 ns
   * - read register
     - 1.25 ns
     - 1.25 ns
   * - flit register, which starts cycle d
     - 1.25 ns
     - 1.25 ns
   * - cycle d starts
     - 6.75 ns (5.4 cycles)
     - 10.25 ns (8.2 cycles)

Cycle d + 3 therefore starts 10.5 to 14.0 ns (8.4 to 11.2 core cycles) after
the latest lane's word of the flit is at the pins. An allocation that starts
14.0 ns or more after that word follows the new ID_LIMIT, and one that ends
before 10.5 ns follows the old one. The testbench holds the limit's effect to
this window.

Ordering
--------

Each request's line address is hashed to 15 bits by a fixed XOR fold with no
seed:

``hash = A[14:0] ^ A[29:15] ^ A[44:30] ^ {14'b0, A[45]}``

The transaction table holds, for each valid entry, its hash and channel. The
request at the head of the intake is held while any valid entry has the same
hash, or has a channel b such that ORDER bit 4a+b is set for the request's
channel a. A held request keeps fab_req_ready low for the requests behind it.
The compare resolves in one cycle and sees an entry allocated in the previous
cycle. An entry stays valid until its completion's header beat has been taken
at the fabric port; it is then free for reuse.

A request that is not held takes the lowest free transaction ID and is sent on
the link. Requests are sent in the order in which they were accepted, with
replays between them (see Retry).

With ID_LIMIT set to L (not 0), the lowest free ID is taken only where it is
below L. The ID limit is decided one cycle ahead: it holds in cycle t when, in
cycle t - 1, L was not 0 and either no ID was free or the lowest free ID was L
or more. While it holds, the table counts as full. The request at the head of
the intake gets no ID and waits, and fab_req_ready is low from the next cycle,
as when all ENTRIES IDs are in use. Two allocations are always at least two
cycles apart, so the decision one cycle ahead never lets an ID of L or more
through, L being the value that the decision used. Around a write, the
allocations up to cycle d + 2 follow the old value and those from d + 3 the
new one. A lowered limit can therefore still give one ID between the new and
the old value in cycle d + 2. An ID below L that frees up in cycle t can be taken from cycle t + 1,
one cycle later than without a limit.

Since IDs are taken lowest first, at most L IDs are in flight once those of L
and above have finished. Lowering L below IDs in use lets them finish
normally, and raising it frees the waiting request from the next decision. A
replay keeps its ID and is never held by the limit. The limit holds whatever
the link does, and a link reset, which frees every valid ID, clears it one
cycle after the IDs are free. A core reset sets ID_LIMIT to 0 and clears the
hold, and the intake loses its requests, as on any core reset.

An ID's life T is counted from the cycle in which it is allocated to the cycle
in which its completion header is taken at the fabric port. It leaves out the
time a request waits in the intake before it gets its ID, so it differs from
the round trip seen at the port. With a read
always waiting at the head of the intake and L binding, each ID is taken again
two cycles after its completion header, so reads are allocated at one every
max(4, (T + 2) / L) core cycles on average. The bench checks the measured
interval against max(4, T / (L x 1.25 ns)), with T in ns, within 2% plus one
cycle.

Retry
-----

A RETRY for an outstanding ID sends the request again, with its payload for a
write, unless the request has already been sent RETRY_LIMIT more times; it then
ends with status 2. A replay reads a write's payload from the replay SRAM,
which the intake also writes. When an intake write and a replay read meet in
one cycle the intake write goes first and the replay read waits.

Link up and link reset
----------------------

After a reset the link is down. The block first ends every outstanding request
(see below), then its transmitter sends LRST_REQ blocks, with SKP ordered sets
between them, and its receiver discards every received slot. The remote must
answer by dropping every request and response of the old link and then sending
LRST_ACK blocks as long as it receives LRST_REQ. Once the block has received an
LRST_ACK block of its own round on every lane it stops sending LRST_REQ, sends
a SKP ordered set and then data blocks. The remote does the same when LRST_REQ
stops: a SKP ordered set, then data blocks. The remote answers the block's SKP
ordered set and data blocks whether or not it has sent its own LRST_ACK yet.

The remote's LRST_ACK blocks can go on arriving for any time after LRST_REQ
stops, since its receive path and reaction time delay them. The block therefore
keeps a round bit, sends it in its LRST_REQ blocks and takes only an LRST_ACK
whose bit 0 equals it. The bit flips each time the block takes LRST_ACK, as its
LRST_REQ stops, so the LRST_ACKs that are still on their way carry the other
round and are ignored.

.. list-table:: LRST_ACK taken after a link down
   :header-rows: 1

   * - Link down
     - Next LRST_REQ
     - LRST_ACK taken
   * - a reset of any domains, alone or together, or a fault, that acts after the block has taken LRST_ACK
     - the other round
     - only answers to LRST_REQ sent after the link down
   * - a reset of any domains, alone or together, that acts before the block has taken LRST_ACK
     - the same round
     - answers to the request phase that the reset cut, or to the new one

A reset acts on the core edge at which fab_link_up falls, or would fall if it
were up: 2.5 to 3.75 ns after core_rst_n falls and 7.75 to 11.0 ns after a tx
or lane reset pin (see Fabric request channel). An LRST_ACK taken before that
edge still flips the round. No reset clears the round bit, so the resets may
come in any combination and at any time. At power-up, and after a scan test,
the bit may hold either round. A remote that starts with the block sends no
LRST_ACK before it has received an LRST_REQ, so the first one taken answers the
block's own request.

An LRST_ACK of the block's round that arrives while the link is down, from two
core cycles after the link goes down, counts as soon as the request phase
begins. One that arrives after the request phase has ended is ignored, except
that an LRST_ACK right after a SKP ordered set fails the alignment check once
the receiver has aligned. That takes the link down if the block has already
queued its CREDIT slot, and otherwise makes the receiver align again.

Each receiver aligns its lanes on the first data block after a SKP ordered set,
and starts decoding at slot 0 of that block with no message in progress. The
block checks the alignment at every later SKP ordered set: the first block
after it must be a data block on every lane at the same flit. When the block is
aligned it sends its CREDIT slot, raises fab_link_up and opens fab_req.

The link goes down again when any of these happen: a reset of the core, of tx
or of any lane; an elastic buffer overflow or underflow on any lane; a failed
alignment check. Then:

- fab_req_ready goes low and fab_link_up falls;
- every valid entry ends with one completion of status 3 and frees its ID, CAM
  entry and staging slot, except when the core itself is in reset, in which
  case the entries are dropped;
- a completion whose first beat is offered at or before the core edge at
  which fab_link_up falls keeps its status and finishes normally, since an
  offered beat stays stable, and one first offered after that edge has status
  3;
- a request whose RETRY is being handled ends with one completion of status 3
  and is not sent on the new link;
- a request that was accepted but has not yet been given an ID waits in the
  intake and is sent on the next link;
- every READ or WRITE that leaves before LRST_REQ is whole, with its payload.
  One of which a slot had left the transmit packer when the link went down is
  finished, and one of which no slot had left is not sent and its entry ends
  with status 3. After a core reset only one that had begun to go out on the
  link is finished. The remote may execute a finished one although its entry
  ends with status 3 or is dropped;
- the sequence above starts again.

Resets
------

Each clock domain has its own reset input, asserted low. Both edges are passed
through a two-flop synchronizer in the domain's own clock, so a reset takes
effect two to three cycles after the pin falls and ends two to three cycles
after it rises. A reset must stay low for at least 16 cycles of its domain's
clock, with that clock running; the other clocks must run too.

A domain's reset never clears a Gray pointer or a synchronizer of another
domain. Each pointer crossing (core and every lane, core and tx) has a
handshake: the side in reset holds its pointer and raises a down flag; the far
side, on seeing it, stops, clears its own pointer and its synchronizers of the
far pointer, and raises an acknowledge; the side in reset clears its pointer
when it sees the acknowledge, and drops its down flag once its reset has ended.
The far side then drops its acknowledge and both sides restart from pointer
zero. No flit is lost, repeated or read stale across a crossing through this
sequence, and it lengthens itself as long as the round trip takes.

No port accepts a transfer while the logic behind it is in reset:
fab_req_ready and fab_cpl_valid are low during a core reset, and
pipe_tx_data_valid is low during a tx reset.

The fabric is reset with core_rst_n. It withdraws a beat on offer and forgets a
write whose first beat was taken, because the block takes the next beat after
the reset as the first beat of a request.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CAM hit against an entry that retires in the same cycle
     - the request is held for that cycle and is allocated in a later one; the compare uses the valid bits at the start of the cycle
   * - two requests to one line in consecutive cycles
     - the second sees the first's entry and is held until the first's completion header is taken
   * - two requests to different lines with equal hashes
     - held as for one line
   * - replay read and intake write on the replay SRAM in one cycle
     - the intake write goes first; the replay read waits a cycle
   * - RESPONSE and DATA of one read in one flit, in either order, or in different flits
     - one completion, with the RESPONSE's status and the DATA's payload
   * - several RESPONSE slots in one flit, up to eight
     - each is recorded in the cycle it arrives; completions leave one at a time
   * - ID_LIMIT write and a request allocated in the same cycle
     - the request was decided on the limit of the cycle before; the new value applies from the next cycle's decision
   * - ID_LIMIT lowered while IDs at or above it are in flight
     - they finish normally; new requests wait until an ID below the limit is free
   * - an ID below the limit freed while the limit holds
     - the waiting request takes it one cycle after it is free
   * - ID_LIMIT write while an ORDER write is held
     - the limit is written at once; requests still wait for the ORDER hold to end and then see both
   * - ID_LIMIT and DATA_CREDITS written in one flit
     - each register takes the value of the last slot of the flit that writes it, in either order
   * - link reset with ID_LIMIT set and IDs in flight
     - the entries end with status 3 as usual, ID_LIMIT keeps its value, and the next link starts with the limit set
   * - core reset with ID_LIMIT set
     - ID_LIMIT returns to 0 and the hold clears
   * - RETRY for a read whose DATA has arrived but not its RESPONSE
     - the staged data is dropped, its staging slot is freed and its credit returned, and the request is sent again
   * - RETRY for a read whose RESPONSE has arrived but not its DATA
     - the RESPONSE is dropped and the request is sent again
   * - RETRY for a request that has ended, in a later flit than the slot that ended it
     - ignored; the completion keeps its status
   * - RETRY for an ID in use whose request the remote has not received
     - forbidden input
   * - second RETRY for a request, in the flit of the first or in a later one, before the replay is handed to the transmit packer
     - ignored, so the two RETRYs give one replay. A RETRY that arrives after the replay was handed over asks for one more
   * - RETRY, RESPONSE or DATA for an ID that is not outstanding (including an ID at or above ENTRIES), a second RESPONSE or DATA for one ID, or DATA for a write
     - ignored, and a DATA's payload slots are skipped. An ignored DATA that spends a credit returns it in a CREDIT slot (see Staging credits), and one that spends none returns none
   * - DATA meant for an earlier request on an ID that has been given to a new read
     - taken as the new read's data, because a read waits for its DATA from the cycle after it takes its ID, even before its READ has been sent. The new read's own DATA is then a second DATA for the ID and is ignored
   * - DATA ignored in a cycle in which staging slots are freed at the port, dropped on their way there or dropped by a RETRY
     - every credit of that cycle is gathered in the next one, up to four, and they leave together in one CREDIT slot
   * - DATA ignored in the cycle in which the block sends a CREDIT slot
     - its credit leaves in the next CREDIT slot
   * - link goes down with the credit of an ignored DATA gathered but not sent
     - the credit is dropped with the other gathered credits and is part of the grant at the next link up
   * - two RESPONSE slots for one ID in one flit
     - the first in slot order gives the status; the second is ignored
   * - RETRY and RESPONSE (or the end of a DATA) for one ID in one flit
     - the RETRY wins, wherever it stands in the flit; the request is sent again
   * - LRST_ACK of the other round
     - ignored
   * - link goes down while a read completion's data beat waits at the port
     - the completion finishes normally, and its staging slot counts as in use at the next link up
   * - link goes down while a request's replay is being read from the replay SRAM
     - the link-reset sweep waits until the replay unit is empty, then ends the request with status 3
   * - CONFIG write of ORDER with entries outstanding
     - intake held until the table is empty, then the value applies
   * - CONFIG write of RETRY_LIMIT or DATA_CREDITS with entries outstanding
     - applies as stated under Configuration registers
   * - all IDs in use
     - fab_req_ready low until a completion's header beat is taken
   * - all 64 staging slots in use
     - cannot happen with a remote that keeps to its credits. A DATA that finds the block's count of the remote's credits at zero, or no free staging slot, spends no credit, returns none and is ignored. A DATA sent while a CREDIT slot is on its way spends one of that slot's credits (see Staging credits)
   * - DATA sent without a credit while a CREDIT slot is on its way (a remote that breaks the credit rule)
     - a DATA that the table takes spends one of the credits on their way, which leaves the remote one credit more than the block counts. An ignored DATA does the same, because its credit is returned. A later DATA that finds the count at zero is then ignored even when its read waits for it, and that read has no completion until the next link reset ends it with status 3
   * - fab_cpl_ready low with many completions waiting
     - each ID keeps its state in the table; nothing is lost, and the link is not stopped
