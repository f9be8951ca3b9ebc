Specification of teb_bridge
===========================

``teb_bridge`` is one slice of the PCIe extension chip. It carries PCI Express
transaction layer packets (TLPs) between the switch port and up to PEERS remote
slices over one 100GbE MAC client. TLPs for one peer are packed into Ethernet
frames of up to 1,500 bytes, kept in a retransmit pool until the peer
acknowledges them, and replayed go-back-N after a NAK or a timer expiry. A pacer
limits the rate to each peer from the round-trip delay that it measures. Frames
from the peers are checked, acknowledged and unpacked, and their TLPs leave to
the switch port in PCI Express order. The ports, the frame format and the
registers are given in the interface document (doc/interface.rst).

PEERS is 16, chosen from the first synthesis as the section on sizes derives.
The design accepts 16 to 32 peers, because the receive side gives every peer at
least one of its 32 non-posted slots.

Units and data flow
-------------------

======================= ====== ======================================================================
unit                    region function
======================= ====== ======================================================================
teb_tx_classify         T      decodes each TLP header, maps it to a peer, holds the peer table
teb_tx_framer           T      appends TLPs to the peer's open frame in the pool, closes frames,
                               parks non-posted TLPs until the peer grants credit, frees pages on ACK
teb_tx_descriptor_store T      the descriptors of the frames in the rings, PEERS peers of 16 slots
teb_tx_peer_state       T      read-modify-write pipeline on the TX peer-state macro
teb_tx_sender           T      builds data, replay, ACK, NAK and restart frames
teb_retx_store          R      the pool: 8 macros of 256 x 64 bits as 4 banks of 256 x 128 bits
teb_tx_crossing         R      core to mac_clk FIFO and the registered MAC transmit outputs
teb_rx_crossing         X      mac_clk to core FIFO and the registered MAC receive inputs
teb_rx_deframer         X      header checks, sequence checks, ACK and NAK decisions, TLP unpack
teb_rx_order            X      posted, non-posted and completion queues, payload macros, egress
teb_pacer               P      timestamp counter, rate state macro, next-send times, grants, timers
teb_csr                 P      AXI4-Lite slave and registers, on cfg_clk
teb_clock_control       taps   divider, scan clock muxes, regional clock gates and their enables
======================= ====== ======================================================================

Transmit path
-------------

Classification
~~~~~~~~~~~~~~

The classifier decodes the first beat of each TLP in two pipeline stages. It
finds the TLP's class and its peer as the interface document's routing table
states, and checks its length. Its result travels with the TLP's beats to the
framer.

The retransmit pool
~~~~~~~~~~~~~~~~~~~

The pool holds 1,024 beats of 128 bits in 128 pages of 8 beats. Beat address a
sits in bank a modulo 4 at row a / 4, so four consecutive beats lie in four banks.
A free map holds the pages that no peer uses, and its lowest free page is
registered as the next page to take. A page that is taken leaves the map one
cycle later, from a register, so the writer's late decision to take a page
reaches one register and none of the 128 map bits. The registered candidate is
stale for two cycles after a take, so the writer takes at most one page in
three cycles. A stream of beats needs a new page only every 8 beats, so this
rarely holds the writer. Each peer lays its frames end to end in its own chain
of pages, linked by a next-page table, so a frame may cross
page boundaries and a small frame wastes no page. A frame in the pool is its
TLP beats alone. Its descriptor is kept in the descriptor store (Frame
descriptors), so the pool's 1,024 beats hold data only.

A peer may hold at most PAGE_CAP pages. A posted or completion TLP whose frame
needs a page that the peer cannot take, because it is at its cap or the free map
is empty, holds ``tlp_in_ready`` low until space frees. Because the input is one
stream, such a TLP holds every peer. A peer that holds no frame gives its partly
used last page back to the free map.

Frames
~~~~~~

Each peer has one open frame, which the framer extends TLP by TLP. A frame is at
most 1,500 bytes on the line before padding: its two header beats, its full TLP
beats and the valid bytes of its last beat. It therefore holds at most 92 TLP
beats, and at 92 the last beat carries at most 12 bytes. A frame closes when its
TLPs reach that size, when a TLP would not fit, when it holds 31 TLPs of one
class, the most that the header's 5-bit counts carry, or when the pacer grants
the peer and the peer has no other closed frame waiting. A frame takes its
sequence number when it closes. A ring of 16 start addresses per peer, indexed by
sequence number modulo 16, gives any frame's start in one lookup. While a peer
has 15 closed frames that are not acknowledged, its open frame stays open and
grows to its full size. A TLP that would need a 16th closed frame waits at the
input.

A grant that finds the framer writing a TLP into the peer's open frame waits for
that TLP, and the frame closes right after the TLP's last beat, with the TLP as
its last. The sender offers the grant's send in the cycle that the close is
reported. A frame is never closed in the middle of a TLP, so its descriptor
counts whole TLPs only. When that TLP turns out malformed at its last beat, it is
taken back and the frame closes at the TLP before it. When that TLP was the
frame's first, no frame is left to close, no sequence number is taken, and the
grant is answered by a sent report with L = 0 (Pacing).

A peer is due from 16 cycles before its next-send time until it is granted
(Pacing). When the framer ends a TLP in the open frame of a due peer that has
no closed frame waiting, and no further TLP for that peer waits at its input,
it closes that frame after the TLP, as it would for a grant. The grant then
finds a closed frame and is sent at once. Without this, a peer whose TLPs
arrive alone had each grant wait for the TLP in progress, and the frames of
such a stream left gaps on ``mac_tx``. A peer with TLPs waiting keeps its frame
open, since they fill it at once, and its frames keep their size.

The grant waits for the TLP's last beat for as long as the switch port takes to
deliver it, since gaps in ``tlp_in_valid`` are allowed. While it waits it holds
the sender's grant handling, so the pacer's next grant waits too. It holds no
job and no data queue place, so replays, restart, NAK and ACK-only frames and
data frames already queued go on.

A frame opens with the TLP that it takes first, and no beat of the pool is
reserved for it. Its start address is the pool address of that TLP's first beat.
When the peer's last page is full, or the peer holds no page, this beat takes a
new page and the frame starts at the page's first beat. The page check of a TLP
therefore counts the TLP's own beats alone, for an open frame and for a new one.
A TLP that turns out malformed is taken back with the pages that it took, and a
frame that it opened is no longer open.

Frame descriptors
~~~~~~~~~~~~~~~~~

Each ring entry has a descriptor beside it, held in flops in
``teb_tx_descriptor_store`` (instance ``u_descriptors`` in ``teb_tx_path``),
PEERS peers of 16 slots. The framer writes the slot of a frame (peer, sequence
number modulo 16) with the ring entry in every cycle of the frame's close, the
last time in the cycle that the close is taken, from registers alone. A close
is taken in or after the cycle in which the pool accepts the frame's last beat,
so every beat of a closed frame is in the pool before any read of the frame.
The ring entry is written straight into the ring's flops and holds the start
address from the cycle after the close is taken (cycle c). The store registers
the write, so the slot itself loads at the end of cycle c + 1 and holds the
descriptor from cycle c + 2. In cycle c + 1 the write register answers a lookup
of its own peer and slot with the new descriptor in place of the slot's old
one. A lookup therefore sees a closed frame's start address and descriptor from
cycle c + 1 on.

A slot is read with the ring's own lookup, by peer and index. A data frame is
looked up after the peer-state result of its send, 4 cycles after its close at
the earliest, and a replay as the replay budget states (Replay budget). A slot
is written again when the frame 16 sequence numbers later closes, and by then
the limit of 15 closed frames has moved the window past the slot's earlier
frame, so a replay always finds the descriptor of its own frame. The descriptor
has 24 bits:

====== ================================================================
bits   field
====== ================================================================
6:0    TLP beats of the frame, 1 to 92
11:7   posted TLPs
16:12  non-posted TLPs
21:17  completions
23:22  valid dwords of the frame's last beat, less one
====== ================================================================

The last beat's dword enables are contiguous from bit 0 (interface document,
TLP port), so 2 bits carry them. The other fields cannot be derived: the header
carries the three counts ahead of the TLPs, and the beat count ends the sender's
reads of the chain, which does not record where a frame ends. The slots have no
reset. A slot that no frame has written since a reset is never read for a send,
because the peer-state copies show no closed frame for it, and a speculative
replay that looks it up is cancelled by its peer-state result (Replay budget). Until
then the sender holds the beat count that it read to 1 to 92, so such a read
stays within one frame of the chain.

The read mux is split as the floorplan places it: a 16:1 slot mux inside each
peer's group of 16 slots, addressed by the index, then a peer mux of PEERS
inputs, and last the write register's answer. The
sender registers the result in the cycle that it registers the frame's start
address, so the read takes one cycle, like the ring's.

The TX peer state of each peer is one word of macro 0 of the peer-state pair:

====== ======================================================================
bits   field
====== ======================================================================
11:0   window base, the oldest unacknowledged sequence number
23:12  next sequence, the number that the next frame to close will take
35:24  send sequence, the next frame to send
47:36  highest sequence number sent, plus one
63:48  zero
====== ======================================================================

A data frame sent with a sequence number behind the highest sent plus one is a
replay and counts in FRAMES_REPLAYED. The word is updated by a read-modify-write
pipeline that takes one event a cycle and forwards the newest value to an event
for the same peer that follows within the pipeline's depth. The ring head (window
base modulo 16), the count of closed frames and the count of sent frames are
kept modulo 16 in flops.

Non-posted TLPs and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every non-posted TLP first enters a parking buffer of 16 entries of 2 beats,
outside the pool. The switch port reaches it on the non-posted credits that the
interface document describes. An entry is copied into its peer's open frame once
the peer's credit allows, oldest first for each peer, and its credit returns to
the switch port when the copy ends, or when the entry is dropped with its peer.
Posted TLPs and completions therefore pass parked non-posted TLPs, and a
non-posted TLP never passes a posted TLP that arrived before it.

The credit is end to end. A receiver grants each peer a number of non-posted
TLPs (NP_LIMIT in every header, a count modulo 4,096). The sender counts the
non-posted TLPs that it has framed for the peer, and frames another only while
that count differs from the last NP_LIMIT received. The receiver raises the
limit by one each time one of the peer's non-posted TLPs leaves its egress, in
the cycle after the TLP's last beat, and makes the ACK to that peer pending, so
that the raised limit is sent. The request for that ACK waits in a bit of the
peer until the receive side can pass it to the transmit side, within 32 cycles,
because events of received frames go first. It travels as the event of a
duplicate frame, which only makes the ACK pending. After a reset or a restart
both counts start at zero, and the sender frames no non-posted TLP until a
header brings a limit. The receiver keeps the entries of its ordering queues
through a restart of the peer, so the limit then starts at the share less the
slots that the peer's earlier non-posted TLPs still hold.

The frame that carries a raised NP_LIMIT can be lost, and nothing else would
resend it while the sender waits. A sender whose oldest parked non-posted TLP
waits without credit therefore sends a credit request, an ACK-only frame with
NP_COUNT 1. The first leaves 1 to 1.25 times RETX_TIMEOUT after the TLP began to
wait, because the wait is counted in quarters of RETX_TIMEOUT, and the next ones
every RETX_TIMEOUT cycles while the TLP waits. The receiver answers a credit
request by making its ACK pending. Its cost on the line is one frame of 4 beats
per RETX_TIMEOUT for each blocked peer.

Sending
~~~~~~~

The sender serves, in this order: the first frame of a replay, restart and
restart-answer frames, NAK frames, ACK-only frames whose delay has run out and
that a data frame has passed since, a data frame for a pacer grant, and the
other ACK-only frames whose delay has run out. It chooses the next frame again in every cycle
until the first header beat of that frame leaves, so a frame that waits behind
the frame being sent, or behind a held line, is passed by a later one that ranks
above it. Data jobs wait in a queue of four places, and the last place is kept
for the first frame of a replay, which enters ahead of every grant's frame. The
head of the queue is the next data frame, and its pool reads start once the
frame being sent has issued its own. When the first frame of a replay enters
ahead of that head, the head's reads stop, its beats are taken back from the
buffer, and it is read again in its turn. A restart frame is not sent once the
restart answer has ended the wait.

A restart, a disable or a peer that goes down withdraws every data frame of
that peer that the sender holds and has not begun to send, the next data frame
included, whose reads stop and whose beats are taken back. The peer's drop then
waits only for a frame whose first header beat has left, so no data frame from
before the restart reaches the peer after it, and the drop of another peer
never waits behind a frame that restart frames hold back.

For a data frame it takes the start address from the ring and the descriptor
from the store in one lookup, and reads the frame's TLP beats from the pool,
beat by beat along the peer's chain, exactly as many as the descriptor gives. It
builds the two header beats from the descriptor. A pool read reaches the sender
a fixed 4 cycles after its read register, because a read always wins its bank,
so the first header beat leaves once the frame's first read is 2 cycles old, and
the first TLP beat arrives just in time to follow the second header beat. No
frame therefore waits for the pool between its header and its body. Beats from
the pool wait in a buffer of 8 beats in the sender, and a beat that arrives at
an empty buffer passes straight to the output. A read is issued only against a
free place in that buffer, so the buffer never overflows while the TX crossing
holds the output. Every header carries the receive state of the peer's
direction: ACK, NP_LIMIT and the timestamp echo. A data frame to a peer clears
that peer's pending ACK.

ACK-only frames
~~~~~~~~~~~~~~~

A peer's ACK becomes pending when a data frame from it is accepted or arrives as
a duplicate, when one of its non-posted TLPs leaves the egress and when it sends
a credit request. A pending ACK keeps region T enabled. When no data frame to
that peer leaves within ACK_DELAY cycles, an ACK-only frame is sent. Its cost on
the transmit line is one frame of 4 beats for each peer that receives data, at
most once each ACK_DELAY. With the default of 1,024 cycles and 16 peers that
receive but never send, this is 8.7% of the line. A due ACK-only frame
waits behind data frames only until the second header beat of one data frame
has left after the delay ran out, and then ranks above them. It therefore leaves
after at most two data frames of up to 94 beats (the one being sent and one
more), whatever the load, besides the first frames of replays, the restart,
answer and NAK frames, and the due ACK-only frames of lower-numbered peers. A
credit request waits in the same way.

Replay
~~~~~~

A cumulative ACK moves the peer's window base to its value when the value lies
in the window (from window base to next sequence), and frees every page behind
the new oldest frame. A page walker frees them, and it keeps off a peer while
the sender issues pool reads for that peer or holds a data job for it that is
not withdrawn, so a frame that an ACK overtakes during its replay is still read
from its own pages.
An ACK or NAK outside the window is ignored and counted in RX_ACK_IGNORED. An
ACK that moves the window base past the send sequence also sets the send
sequence to the new base. A running side takes ACK and NP_LIMIT from every frame
that ends without error, duplicates, frames out of order and refused frames
included. A NAK with sequence s first acknowledges everything below s, then sets
the send sequence to s and starts the replay. A retransmit timer expiry sets the
send sequence to the window base and starts the replay. The first replayed frame
is not paced, and the frames after it are paced as usual. A pacer grant that
meets the replay of the same peer waits until the peer state has taken the send
of the replay's first frame, and is used for the peer's next frame. A NAK or an
expiry withdraws the peer's data frames that the sender holds from before it and
has not begun to send, because the replay sends them again in sequence. A
frame of a grant that a NAK or an expiry withdraws is answered by a sent report
with L = 0, and a frame that never left is not counted as a replay when it is
sent. From a NAK decoded
after the RX crossing, or from the expiry registered in the pacer, the first
replayed beat is written into the TX crossing FIFO within 10 core cycles when
nothing contends. A replay waits for a frame that is being sent to end.

The timer of a peer runs while it has sent frames that are not acknowledged. It
starts when the first of them is sent and restarts at every ACK that
moves the window base and at every expiry. The pacer checks one peer's timer a
cycle, so a timer expires between RETX_TIMEOUT and RETX_TIMEOUT + PEERS - 1
cycles after its start. An ACK that moves the window base in the cycle of an
expiry or the cycle before does not cancel that expiry, and an expiry can still
come up to 3 cycles after the last frame is acknowledged. Every expiry counts in
TIMER_EXPIRIES. After DOWN_LIMIT consecutive expiries without progress the peer
is down: its chain is freed, its frames are dropped and counted in
INFLIGHT_DROPPED, its parked and later TLPs are dropped, the later ones counted
in TLP_DROPPED_DOWN, and its PEER_DOWN bit is set until software restarts it
through CTRL.RESTART.
The DOWN_LIMIT-th expiry starts no replay.
Frames from a peer that is down are still received, and their TLPs leave the
egress. Apart from a data frame whose first header beat has left and a restart
answer already due, nothing is sent to the peer until software restarts it.

Pacing
~~~~~~

The pacer keeps a 16-bit timestamp counter ``now`` of core cycles, and per peer a
send interval (12 bits, in sixteenths of a core cycle per beat), a smoothed round
trip (16 bits), both in macro 1 of the peer-state pair, and a next-send time in
flops. Timestamps are compared modulo 2^16. A peer's eligible bit is set when
``now`` reaches its next-send time, and stays set until the peer is granted. The
pacer grants one peer a cycle, round robin, among peers that are eligible,
enabled, running, not down and have a frame ready. When the sender reports a data
frame of L beats sent to peer p, the pacer sets

  next_send(p) = now + (interval(p) x L) / 16

L counts the frame's beats on the line, header and padding included, so it is at
least 4. A grant whose frame a restart, a disable or a peer going down withdraws
gets no report; the reset of the peer's state makes the peer eligible. Every
other grant that the sender takes is answered by one sent report, with L = 0
when no frame left, and the peer becomes eligible again only after that report.
A peer is due while it is eligible, and also from 16 cycles before its next-send
time once that time is set, until it is granted. After a core reset every peer is eligible, and a rate entry not written
since the reset reads as PACE_INIT_INTERVAL and PACE_TARGET. The next-send time
counts from ``now`` in the cycle of the sent report, is written 4 cycles later,
and uses the interval stored at the report, so an RTT update still in the rate
pipeline applies from the next report.

Every frame that records a TS for the echo (Deframing) and carries ECHO_VALID
gives a round-trip sample rtt = now - ECHO. The pacer updates

  srtt = (7 x srtt + rtt) / 8, rounded down

and then, with the new srtt, increases the rate by an additive step when
srtt is at most PACE_TARGET, and decreases it in proportion to the excess delay
otherwise:

  interval = interval - STEP                           if srtt <= PACE_TARGET
  interval = interval + (srtt - PACE_TARGET) >> SHIFT  otherwise

The interval is kept between PACE_MIN_INTERVAL and PACE_MAX_INTERVAL, and is
PACE_MIN_INTERVAL when the minimum is set above the maximum. The largest
interval, 4,095, times a full frame of 94 beats is 24,058 cycles, so every
next-send time stays within 2^15 cycles of ``now`` and the compare never wraps.
A sample that arrives while the rate pipeline is busy with another waits in a
queue of 4. It is dropped and counted in RTT_DROPPED whenever the queue holds 4,
even when one sample leaves the queue in that cycle.

A restart of a peer's state also resets its rate entry, which then reads as
after a core reset. It discards the peer's samples that are inside the rate
pipeline, while its samples still in the queue apply afterwards, from the reset
values.

The echo that a header carries is the last TS received from the peer, advanced by
the cycles that it was held here, so that the peer measures the network round
trip and not the wait for a reverse frame. The hold counts from the TS's
arrival (Deframing). A TS held for 2^15 cycles or more is not echoed (ECHO_VALID
low). This holds too for a TS whose hold has already reached 2^15 cycles when
its frame's last beat arrives.

Transmit crossing
~~~~~~~~~~~~~~~~~

The sender writes the frames' beats into an 8-deep FIFO with Gray-coded
pointers, whose mac side loads them into the registered MAC transmit outputs. A
frame counts as started once a beat other than its last has been loaded into the
output register. When the mac side learns of a core reset, it closes a started
frame with one abort beat (interface document, Frame format). A frame whose
first beat is loaded just as the mac side learns of the reset can therefore
leave as that one beat and the abort beat.
A frame whose last beat has been loaded into the output register is complete,
and leaves whole when a core reset comes.

Receive path
------------

Crossing
~~~~~~~~

The MAC receive inputs are registered on mac_clk and written into an 8-deep FIFO
with Gray-coded pointers. The core side reads one beat every core cycle that the
FIFO is not empty and never stalls, so the mac side needs no backpressure,
because the core clock is faster than the mac clock. The FIFO cannot overflow
for any mac_clk period down to 900 ps against the core_clk period of 888.9 ps.

The mac side takes a frame whole from its first beat or drops it to its last
beat. A frame whose first beat arrives while either side is in reset, or in the
few cycles of the handshake that restarts the crossing after a reset, is dropped
whole. The tail of a frame cut by a core reset is therefore never taken for a
frame of its own. After a mac reset the first beat is taken as the start of a
frame, since the MAC starts again at a frame boundary. A frame that the core
side has started to pass on when the mac side resets is closed with one beat
with ``last`` and ``user`` high, all bytes kept and zero data, so the deframer
counts it in RX_BAD_FCS.

Deframing
~~~~~~~~~

The deframer checks the two header beats as the interface document states and
classifies a DATA frame by its sequence number against the peer's expected
sequence:

============================== ==================================================
sequence                        action
============================== ==================================================
equal to expected               candidate: space is checked, TLPs are written
behind expected (duplicate)     dropped, counted in RX_DUPLICATE, ACK made pending
ahead of expected (a gap)       dropped, counted in RX_OUT_OF_ORDER, NAK sent once
                                for each gap
============================== ==================================================

A sequence number 1 to 2,047 ahead of the expected one is a gap, and any other
that is not the expected one is a duplicate.

For a candidate frame the deframer checks queue space TLP by TLP, as it writes
each TLP, against the space that egress has freed by then. The frame is refused,
counted in RX_REFUSED and answered with a NAK at its last beat, when one of its
posted or completion TLPs found no beats or no descriptor free in its region.
That NAK also stands for the gap that the peer's following frames find, so the
gap gets no NAK of its own. Because the frame before it drains at one beat a
cycle while the next arrives at no more than 0.72 beats a cycle, a region of 96
beats takes full frames back to back. Non-posted space is never short, because
the peer sends non-posted TLPs only on credit.

Room is checked beat by beat. Each posted or completion beat needs a beat free at
the start of its cycle, and the first beat of each TLP needs a free descriptor. A
beat that egress reads counts as free from the next cycle. Once a beat finds no
room, the rest of the frame is not written. A non-posted TLP that finds no free
slot in its peer's share refuses the frame too, which only a peer that overruns
its credit can cause. A bad FCS or a bad header takes precedence over a refusal,
and sends no NAK. A frame cut by a reset counts as a bad FCS.
A frame that ends with ``mac_rx_tuser`` counts in RX_BAD_FCS alone, whatever its
header.

The TLPs of an accepted frame are written into the payload macros as they arrive,
at write positions that are tentative until the frame's last beat. Nothing of the
frame takes effect before its last beat: not its TLPs, ACK, NAK, NP_LIMIT, echo or
restart flags. The frame takes effect only when its last beat carries no error
(``mac_rx_tuser`` low) and the beats received cover LENGTH. Otherwise the
tentative writes are discarded, the frame is counted in RX_BAD_FCS or
RX_BAD_HEADER, and no NAK is sent, because the header cannot be trusted. The
peer's timer then replays the frame. A DATA frame that takes effect advances the
expected sequence by one and makes the ACK pending.

Every frame from a peer whose state is running that ends without error records
its TS for the echo, with the cycle in which its header beat 1 was registered as
its arrival time. This holds for accepted, duplicate, out-of-order and refused
DATA frames and for ACK-only frames alike. Restart frames record no TS.

Ordering and egress
~~~~~~~~~~~~~~~~~~~

The payload sits in 4 macros of 128 x 64 bits, 256 beats of 128 bits, in three
regions: posted TLPs in beats 0 to 95, completions in 96 to 191, and non-posted
TLPs in 192 to 255 as 32 slots of 2 beats, 32 / PEERS slots for each peer. The
receiver's non-posted share of a peer is its number of slots. The posted and
completion regions are circular, and each has a queue of 32 descriptors. The
non-posted TLPs are queued in arrival order by slot. Posted and completion
beats free as egress reads each of them, and a non-posted slot frees in the
cycle after its TLP's last beat leaves the egress.

Every non-posted and completion entry records how many posted TLPs had arrived
before it. Egress follows the PCI Express ordering rules for the default
attributes: a posted TLP may pass non-posted TLPs and completions, and neither
of those may pass an earlier posted TLP, so an entry is eligible only when every
posted TLP that arrived before it has left. Posted TLPs leave in order, and so do
completions. The egress chooses round robin among the eligible queue heads whose
class has a credit from the switch port, in the order posted, non-posted,
completion, with posted first after a core reset.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============ ================== ========== ================= ===============================
clock        source             period     uncertainty       contents
============ ================== ========== ================= ===============================
core_clk     port               888.888 ps 27 ps setup, 8 ps TX, pool, RX, ordering, pacer
                                           hold
cfg_clk      core_clk / 2       1777.776   53 ps, 8 ps       AXI4-Lite slave and registers
mac_clk      port               1241.218   37 ps, 8 ps       MAC halves of both crossings
scan_clk     port               10 ns      300 ps, 8 ps      every scan flop, in shift mode
============ ================== ========== ================= ===============================

cfg_clk is made by the divider ``teb_clock_div2`` and forwarded unchanged to
``cfg_clk_out``. The divider flop drives a BUFx4 cell (``u_cell``), on whose
output cfg_clk is defined, and cfg_clk then passes a third root mux for scan.
core_clk and cfg_clk are related and timed both ways. mac_clk is asynchronous to
both, and every crossing to or from it is a synchronizer or a FIFO with
Gray-coded pointers. The reset inputs carry no budget. Each has a zero input
delay on its own clock and a bound of one core period. ``cfg_clk_out`` is timed
as cfg_clk data with a zero output delay, so that the path from the divider to
the port has an end.

The CSR passes each table access and counter access to the core domain as a
request held for one cfg_clk cycle, on which the core side acts once. The table
address and write data (``tbl_peer``, ``tbl_field``, ``tbl_wdata``) are
core-domain registers that hold their values until the next table access, and
the read answer is taken 3 core cycles after the address is loaded. The core
side also sets a done flag when it acts, which a core reset clears. Two
cfg_clk cycles after the request the CSR answers the access if the flag is set,
and otherwise sends the same request again and answers two cycles after that.
A core reset stops cfg_clk, so an access that it meets is done again after it,
with the table address loaded anew. A table or counter write is therefore
answered only after the core side has acted on it, and a write to a global
register at once.

Regions and clock gates
~~~~~~~~~~~~~~~~~~~~~~~

The core_clk trunk feeds four region taps: R (the retransmit store and TX
crossing), T (classifier, framer, descriptor store, peer state and sender), X
(RX crossing core side, deframer and ordering) and P (pacer and the core side of
the CSR). Regions T, R and X have a clock gate at their taps. Each tap also
drives an ungated branch through an always-enabled gate of the same cell, so
both branches have the same insertion delay. Region P has the ungated branch alone and never stops.

The ungated branches clock everything that must see work while a region is
stopped: crossing pointers and synchronizers, port input registers, capture
registers for events from other regions, and the enable registers. An event
from another region is captured on the ungated branch, and its valid also feeds
the receiving region's enable, so the gated logic is running one cycle later when
it reads the capture register.

Each regional enable is registered one cycle ahead from the region's pending
work, and is held for 8 more cycles after the work ends, so that an idle region
stops within 16 cycles of its last work:

====== =====================================================================
region pending work
====== =====================================================================
T      TLP input valid, table writes, grants, replay events, ACK and NAK
       events, frames to send, frames open or not acknowledged, ACKs pending,
       a write in the descriptor store's write register
R      pool reads or writes requested or in flight, beats to send, frames not
       acknowledged, and all of T's pending work
X      RX crossing not empty, frames in progress, queue entries waiting,
       credit returns, ACK or NAK to send
====== =====================================================================

Every clock gate of a domain is held open while that domain is in reset, so that
the synchronous resets act. A gate opens as soon as the core reset synchronizer's
output asserts, one cycle before the region's reset register, so the gated flops
see at least two edges of their reset. The hold-off of 8 cycles is reloaded in
every cycle of the reset, so the gates stay open for 8 cycles after it. The
always-enabled gates have their enable tied high and, like the regional gates,
their test enable on scan_en. ``tlp_in_ready`` is asserted only while region
T's gate is open.

Register banks behind clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most registers of regions T, R and X load only on an event: a peer's state on a
table write, a ring or slot entry when a TLP is written to it, a FIFO word when it
is pushed, a pipeline register when its valid is set. Each such bank is clocked
through a bank clock gate, and holds its value while the gate is closed, in place
of an enable multiplexer in front of every bit. Synthesis infers the gates from
the RTL's enables, so the RTL keeps its plain ``if (enable)`` registers.

================================ ===================================================
setting                          value
================================ ===================================================
gate cell                        ICGx4, SLVT, since its delay adds to the insertion
fewest bits behind one gate      8
most bits behind one gate        32 at synthesis
copies at the clock stage        one for each group of registers within 20 um
                                 (width plus height)
test enable                      scan_en
================================ ===================================================

A gate's clock pin loads the tree with 2.35 fF, as much as five flop clock pins
of 0.49 fF, and a closed gate draws about 1.3 times the clock-pin energy of one
flop at TT. A set of fewer than about five bits saves neither tree load nor
power, and eight leave margin for sets that load on most cycles. Synthesis
splits a larger set into gates of at most 32 bits, and spreads a bank by bit, so
the registers behind one gate can lie 50 um and more apart. The clock stage
therefore copies each gate until every copy's registers lie within 20 um, and a
copy stands at the middle of its registers, where it takes the place of a leaf
buffer of the tree. A copy drives at most 32 clock pins over 20 um, some 20 fF,
within the tree's slew aim, and takes its gate's enable and test enable.

The descriptor store has one gate for each slot's 24 bits, 256 in all, and one
for the 32 bits of its write register, 257 in all (Descriptor store).

These registers keep their enable multiplexers or have no enable:

============================================ ==================================
registers                                    reason
============================================ ==================================
sets of fewer than 8 bits on one enable,     the gate saves too little
such as the 7-bit entries of the page lists
and per-peer flags and counters
enables that are late or untimed             a gate's enable must meet setup
                                             at the gate's early clock, and an
                                             untimed one has no check
the CSR's cfg_clk registers                  a gate level in their tree puts
                                             cfg_clk too far from core_clk at
                                             the crossing flops (Clock trunk
                                             plan)
the regional enables, synchronizers, reset   no enable: they load on every
registers, the divider                       cycle
============================================ ==================================

The test enable of every bank gate is driven by scan_en, so that scan shift holds
every gate open, as the modes require (Modes). Synthesis ties it low, and it joins
scan_en when the flops become scan flops after the floorplan.

Each macro clock pin has a clock gate of its own in its memory wrapper, opened by
that port's enable: the write and read clocks of a register file by its write and
read enables, and the clock of a pool memory by its chip enable. A macro acts only
on an edge whose enable is high, and its read data holds in between, so the gate
changes no function. The macros' Liberty views charge a fixed energy on every
clock edge at each clock pin, so a port draws clock power only on the cycles that
use it. At the sign-off workload the pacer's rate memory and the peer-state memory
are enabled on 3 to 8% of cycles, two payload register files on 46% and two
never, and the pool memories on 24%. The clock stage puts each macro gate beside
its pin, on its region's macro driver (Clock trunk plan).

Resets
~~~~~~

Each domain has its own reset input, asserted asynchronously and released by a
two-stage synchronizer on its own clock. All other flops reset synchronously, one
register stage after the synchronizer of their region. No port accepts a transfer
while the logic behind it is in reset: ``tlp_in_ready``, ``csr_awready``,
``csr_wready`` and ``csr_arready`` are low, and RX beats that arrive on mac_clk
while either side of the RX crossing is in reset are dropped.

============ =======================================================================
reset alone  effect
============ =======================================================================
core         All traffic state is cleared and in-flight TLPs and frames are lost. The
             peer table and the global registers keep their contents, and the
             counters return to zero. The divider stops, so cfg_clk stops low and
             restarts in phase. The core side of each crossing raises a hold level
             toward the mac side in the first cycle of the reset and clears its
             pointer only after that. The mac side sees the level through a
             synchronizer as deep as the pointer's, so it stops before the cleared
             pointer reaches it. It then ends a frame that it has started with an
             abort beat (Transmit crossing) and flushes both crossings before the
             first frame after the reset. RESTART_NUMBER advances by one when the
             reset ends, and the restart handshake runs with every enabled peer.
mac          Both crossings are flushed on both sides. The core side sees the reset
             through a synchronizer, stops sending, and recovers the frames in
             flight by go-back-N after the reset ends. RX beats that arrive during
             the reset are lost. A frame that the core side has
             started to pass on is ended by one beat with ``last`` and
             ``user`` high, so the deframer discards it.
cfg          The AXI4-Lite slave and the global registers return to their reset
             values. The peer table, counters and traffic in the core domain go
             on, with the global registers' reset values.
============ =======================================================================

The core domain sees the cfg reset through a synchronizer from the
``cfg_rst_n`` pin, because cfg_clk stops during a core reset. When both resets
are asserted together, as at power-on, the peer table returns to zero too.
For the same reason the CSR's cfg_clk registers take the output of the cfg
reset synchronizer as well as the register stage behind it. That output is
asserted without a clock edge, so the first cfg_clk edge after a core reset
finds the CSR in reset whenever ``cfg_rst_n`` is asserted. A table write taken
before both resets therefore never reaches the table after them, and no
response is raised for an access from before them. The release still comes
from the register stage, one cfg_clk cycle after the synchronizer.

Restart handshake
~~~~~~~~~~~~~~~~~

Each side has an 8-bit RESTART_NUMBER, one number for all peers, which advances
by one at the end of every core reset alone and at every software restart of a
peer (CTRL written with ENABLE going from 0 to 1, or with ENABLE and RESTART
set). It keeps its value through a reset of either domain alone, and is 0 after
core_rst_n and cfg_rst_n are asserted together. A peer's handshake takes the
value that RESTART_NUMBER reaches as the handshake begins, and keeps it while
later restarts of other peers move RESTART_NUMBER on. A restarting side sends
restart frames (RESTART flag) with that number to the peer every ACK_DELAY
cycles until it receives a restart answer (RESTART_ACK flag) that carries the
same number. An answer with any other number leaves the wait as it is. While it
waits, the side drops the peer's DATA frames without a NAK and counts them in
INFLIGHT_DROPPED.

A side that receives a restart frame with a number other than the last one it
answered for that peer restarts its own state for the peer: both directions start
at sequence 0, its frames and parked TLPs for the peer are dropped, the frames
counted in INFLIGHT_DROPPED, and the number is recorded. A side that is itself
waiting for that peer's restart answer records the number but drops nothing,
because its state for the peer is already fresh and none of its frames has been
sent. A frame with both the DATA and the RESTART flag and a new number restarts
the peer's state in the same way, and its data are dropped and counted in
INFLIGHT_DROPPED. A restart frame with the recorded number only asks for another
answer. Its ACK, NP_LIMIT and TS are not taken, and it gives no round-trip
sample. Either way the side then sends one restart answer, which carries the
received number, ahead of any data frame to that peer.

While the state for a peer restarts, the headers built for that peer carry ACK 0,
ECHO_VALID low and an NP_LIMIT of the share less the slots that the peer's
earlier non-posted TLPs still hold. A side that waits for its own restart answer
ignores every frame from the peer but restart frames and the matching restart
answer. It takes ACK and NP_LIMIT only from that answer, never from the peer's
restart frames, which may be stale, and it sends no DATA frame and frames no
non-posted TLP until then. A repeated restart answer that arrives while running
is taken as an ACK-only frame. A core reset forgets the recorded numbers, so the
first restart frame after it always restarts the peer's state. A repeated
restart frame therefore restarts the peer only once, and a real second reset,
which carries a new number, restarts it again.

A side whose core and cfg domains are reset together starts again at number 0,
which the peer may have recorded. Software then restarts the peer's entry on the
other side too.

Modes
~~~~~

``func`` has scan_mode and scan_en low. ``shift`` has both high. In shift, a clock
mux ``teb_clock_mux`` at the root of each domain selects scan_clk, the divider is
bypassed, and every clock gate is held open through its test enable. The shift
constraints define scan_clk alone.

The kit has no multiplexer cell, so each root mux is an AO22x2 cell with its
select inverted in the RTL. The select is static in each mode, so the cell cannot
glitch. In scan mode the reset synchronizers are held released, because
scan_mode blocks their asynchronous clear, and the resets then come from the
region reset registers that the chains load.

The flops become scan flops after the floorplan and are stitched after
placement into 8 chains, each in one clock domain:

========= ==========
chains    clock
========= ==========
0 to 5    core_clk
6         mac_clk
7         cfg_clk
========= ==========

The first stage of a synchronizer is always followed by its second stage in its
chain.

Floorplan
---------

Outline and layers
~~~~~~~~~~~~~~~~~~

The block is an L. The MAC/PCS hard macro fills a notch in the northeast corner,
40% of the width by 45% of the height. The core is the whole die box, and the
notch is a placement blockage and an obstruction on every routing layer. It is
left open in the LEF abstract, so that the MAC macro can be placed in it. The
outline and the notch's inner corner lie on a 2.16 um grid. The pins stand at a
pitch of 0.432 um with their centres on the nearest routing track, and those on
the notch's edges two track pitches back from them (integration notes, Pins).

The plan's outline of 190 x 180 um fixed the aspect ratio. The outline follows
from the synthesized area (Utilization and outline). The outline of the RTL
freeze is 233.28 x 222.48 um with the notch's inner corner at (140.40, 123.12) um.

Signals are routed on M2 to M7, with M1 left to cell pins and rails, and clocks
on M4 to M7. M8 and M9 carry the chip's power. Global routing keeps a fifth of
the tracks on M2 to M4 for pin access and detailed routing. The rows stop 3 um
short of the notch's inner corner on either side over the 4.32 um below it, so
that the wires of region X that turn there have the corner's M2 to themselves
(``runs/``, record 022). LVT is the main threshold flavour.
SLVT is used only where timing needs it, for at most 28% of the cells, because
of the chip's leakage budget.

Regions
~~~~~~~

The regions follow the data flow between the switch port on the west edge and
the MAC on the notch's two inner edges. TLPs enter in the lower part of the west
edge, cross region T eastward, are stored in the pool under the notch and leave
through the TX crossing at the notch's inner corner. Frames enter on the notch's
west edge, cross region X westward and leave as TLPs in the upper part of the
west edge.

====== ================================================== ============================================
region contents                                           place
====== ================================================== ============================================
T      classifier, framer, parking buffer, descriptor     middle band of the west part, up to the
       store, peer-state pipeline and macro 0, sender     notch's south edge, from the west edge to the
                                                          TX crossing
R      pool macros, bank mux, output and transport        under the notch, from the pool's west edge to
       registers, TX crossing                             the east edge, with the crossing at the inner
                                                          corner
X      RX crossing, deframer, payload macros, ordering    north of the notch's south edge and west of
       queues, egress                                     the notch
P      pacer, peer-state macro 1, CSR, clock control      the southwest, below T and west of the pool
====== ================================================== ============================================

The classifier sits at the west edge next to the ingress pins, and the framer
east of it toward the pool. The sender sits at T's east end beside the TX
crossing, into which it writes the header beats. The RX crossing lies against
the notch's west edge next to the receive pins, the deframer west of it, the
payload macros between the deframer and egress, and egress at the west edge next
to the egress pins. The pacer and the CSR sit next to the AXI4-Lite pins on the
south edge.

The descriptor store sits in region T, west of the pool's west channel and
south of tap T, in a box from (16, 30) to (100, 88) um that global placement
keeps its registers and its slot and peer muxes in. The box lies between the
framer, which writes the store, and the sender, which reads it, and about 35 um
from tap T, so the store's 257 bank gates hang on region T's gated branch
within the insertion limit. It keeps the store out of the strip below and west
of the notch's inner corner (x 110.4 to 140.4 um, y 108.1 to 123.1 um), where
the TX crossing and the pool's channel mouths meet and only 174 um2 of rows
were free at global route in release 1.2 (``runs/``, record 020). The box is
about 4,900 um2 of rows, which hold the store's 3,000 um2 or so at the block's
density. Synthesis names the store's registers alone (``u_descriptors``), so
the floorplan finds its muxes as the cells that take two or more inputs from the
store's cells. Only its write port from the framer (33 bits), its read address
(8 bits) and its read data (24 bits, registered in the sender) leave it, so no
bus wider than 33 bits runs toward the strip. The floorplan check fails on a
store register in the strip.

Left free, global placement put the store in the north among the RX payload
memories, and region X's registers moved off their tap (core_clk insertion
381.7 ps at SS). A box round tap T pushed the RX deframer under the notch, and
global routing left three edges over capacity at the notch corner (``runs/``,
record 021).

Macro placement
~~~~~~~~~~~~~~~

Every macro has its signal pins on its west edge, on M4, and blocks M1 to M4
only, so M5 to M7 run over it. Macros that talk to the same logic are mirrored
about a vertical axis, so that the pins of both face one shared channel of
18 um. Rows keep 1 um from every macro edge and 3 um from a pin edge, which
leaves the router room for the wires into the pins. Edges toward the outline sit
flush with it, and the pool's origins and the other macros' pins sit on the M4
tracks.

=================== ===== ============== ===================== ==============================================
macro               count size (um)      use                   place
=================== ===== ============== ===================== ==============================================
fakeram_256x64      8     16.72 x 42.00  pool, 4 banks of 2    two rows of four under the notch, flush with
                                                               the east and south edges, mouths north
fakeregfile_128x64  4     8.36 x 33.60   RX payload, 2 banks   two pairs one above the other in X, all pins
                                         of 2                  on one channel between the deframer and egress
fakeregfile_64x64   2     8.36 x 28.00   peer state, TX and    one above the other in P, both mirrored, pins
                                         pacer                 east toward the pacer and the TX pipeline
=================== ===== ============== ===================== ==============================================

Each bank is a low and a high macro, the two halves of its 128-bit word. The low
halves of all four banks face the west channel and the high halves the east one,
so each channel's mouth holds one complete 4:1 read mux of 64 bits, and a bank's
address and controls reach both channels. The pool stands on the south edge,
and the channels run north into a mouth at least 15 um deep between the north
row and the notch's south edge. A strip of logic under the pool would be a
pocket whose wires leave only westward, and global routing overflowed there.
The bank mux and the pool output register sit at the channels' mouths.
The transport register stands between them and the TX crossing at the inner
corner, so the read data turn toward the crossing as soon as they leave the
banks. Write data from the framer reach the banks over the macros on M5 to M7.

A channel is 18 um wide. Its pin access and hold buffers need about 6 um, and
the rest keeps the rows in it long enough to take tap cells. A row of the pool
is therefore 4 x 16.72 + 2 x 18 = 102.9 um wide and reaches 10 um west of the
notch at the trial outline. The two rows are 42 um tall and abut.

Sizes and margins
-----------------

Instances and PEERS
~~~~~~~~~~~~~~~~~~~

The estimate for 32 peers, made before synthesis, is:

================================================================= ========= =================
part                                                              instances grows with PEERS
================================================================= ========= =================
peer tables (windows, bus ranges, addresses), classifier compares 11,000    yes
frame rings, page links, framer and sender                        12,000    yes
pacer (next-send compare, grant, timers, rate pipeline)           6,000     yes
crossings, 8 deep in flops                                        5,000     no
deframer, ordering queues, egress                                 7,500     no
retransmit store control and read path, CSR, clock control        5,000     no
buffers, clock tree, hold and repair                              12,000    in part
total                                                             58,500
================================================================= ========= =================

The total is 8,500 above the planned 50,000. The first synthesis of the full RTL
at 32 peers gave 142,851 cells with 35,177 registers, nearly three times the
plan. Almost all of the per-peer state lives in flops, as the plan puts it, and
every flop brings an output inverter and an enable multiplexer, because the
kit's scan flop has an inverted output alone and no enable. PEERS is therefore
set to 16, the smallest accepted value, which comes nearest 50,000. The
synthesis at 16 peers gave 100,458 cells with 25,501 registers (``runs/``,
record 002). Each peer takes about 620 registers (ring, windows, addresses,
credits, echo, timers), and about 15,500 do not grow with PEERS (parking buffer,
crossings, queues, pipelines). The receive side gives each peer 2 non-posted
slots.

Retransmit pool
~~~~~~~~~~~~~~~

The pool covers a round trip of 1.3 us at 100 Gb/s, which is
1.3 us x 100 Gb/s = 130,000 bits = 16,250 bytes. The nearest size in whole
macros is 16 KiB, 8 macros of 256 x 64 bits, which is 1,024 beats of 16 bytes
or 128 pages of 8 beats. It exceeds the need by 134 bytes, which the line sends
in 10.7 ns, or 12 core cycles. The replay start takes 10 of them (Replay budget
below), so no other step may add to the round trip.

The 16,250 bytes are counted on the line, where a frame of n TLP beats takes
n + 2 beats and about 1.5 beats of preamble, FCS and gap, while the pool holds
its n TLP beats alone. The pool therefore holds more than the round trip's line
time. Full frames fill it with 1,024 / 92 = 11.1 frames of 1,528 bytes on the
line, 1.36 us, and with a descriptor beat for each frame in the pool they would
still fill 1.346 us.

The descriptors stand outside the pool (Frame descriptors) for the transmit
line rate. The testbench's workload run left the line idle for 50 of 14,889 mac
cycles with the descriptors in the pool (996 per mille, ``runs/``, records 004
and 012), and the pool was nearly full at every gap. A scratch pool of 136 pages
gave 1000 (record 012). At that run's frames of about 17 TLP beats (record 012)
the descriptors took one beat in 18, about 57 of the 1,024 beats, close to the
64 beats of the scratch pool. With the store the workload run reads 1000 per
mille, and 998 and 994 with the core period 1% shorter and longer. These three
runs were made on commit 46e29ef, without the write register's answer to a
lookup, and the last two are scratch runs with no record.

The 16,384 bytes last 16,384 / 12.5 GB/s = 1.311 us on the line. That time runs
from a beat's write into the pool to the ACK that frees it, so it holds more
than the network round trip. It also holds the wait of a full frame of 1,500
bytes for the line (120 ns) and the peer's ACK delay when no data frame comes
back, up to the reset value of ACK_DELAY, 1,024 cycles (910 ns). One peer alone
with no reverse traffic therefore keeps the line full only up to a network round
trip of 1.311 - 0.120 - 0.910 = 0.281 us. With reverse data frames the ACK rides
on them and the bound is 1.311 - 0.120 = 1.191 us. Page granularity costs more
when many peers are active. A peer with frames in the pool can leave up to 7
beats unused in its oldest page and 7 in its open page, so 16 active peers can
leave 16 x 14 = 224 beats idle and 800 beats (12.8 KB) for frames.

Descriptor store
~~~~~~~~~~~~~~~~

At PEERS = 16 the store holds 16 peers x 16 slots x 24 bits = 6,144 bits, and
its write register 33 more (valid, peer, slot and the 24 bits). A slot is a flop
per bit behind a bank clock gate of its own, whose enable decodes the registered
write, so the store has no enable multiplexer. The write register's peer, slot
and descriptor (32 bits) load on one enable behind one more gate, and its valid
bit, which has a reset and loads in every cycle, stands behind none. The store
therefore has 257 bank gates. The figures below are estimates:

=============================== ========= ========== =================================
part                            cells     area (um2) count
=============================== ========= ========== =================================
slot and write flops            6,177     1,801      DFFHQNx1, 0.2916 um2 each
slot bank clock gates           256       78         ICGx4, one for each slot
slot and peer muxes, decode     3,375     452        mostly OA332, about 5 for each bit
                                                     of a 16:1 mux
total at synthesis              9,808     2,332
scan flops in place of flops              +450       0.0729 um2 more for each flop
repair growth of 6%                       +140
total placed                              2,922
=============================== ========= ========== =================================

The figures of the first four rows come from a synthesis of the store alone
with the block's settings at 888.9 ps, which has no run record, and they leave
out the write register's gate and its answer to a lookup, a compare of peer
and slot and a 24-bit 2:1 mux. Its slowest path, the write register to a slot's
gate enable, had 554 ps of slack at ideal clocks (estimate). The
framer loses the 128-bit descriptor register of its close engine and the
descriptor input of the pool's write multiplexer, and the sender gains the
descriptor and read tag of its next data frame (26 bits).

``make synth`` of release 1.2's RTL and of the RTL with the store (before the
write register's answer to a lookup), with the same tool and settings, gave the
synthesized figures below. The layout figures of release 1.2 come from one
report, ``make room`` on its final database (``runs/``, record 020). At
placement the standard cells took 15,008 um2 of the 33,259 um2 of rows, and
16,101.5 um2 at global route. The placed figures with the store are estimates:
the synthesized growth, plus 0.0729 um2 for each new scan flop and 6% repair,
added to release 1.2's figure at placement. The last column gives the figures
that the layout with the store measured (``runs/``, record 021): ``make synth``,
``make room`` and ``make check-floorplan`` on its own run.

=============================== ============== ================ =============
figure                          release 1.2    with the store,  with the
                                               estimate         store,
                                                                measured
=============================== ============== ================ =============
synthesized cells               70,517         80,237           81,477
registers                       25,509         31,671           31,671
bank clock gates                1,015          1,268            1,268
standard cell area, synthesis   12,456 um2     14,780 um2       14,904 um2
cell area at placement          15,008 um2     about 17,920 um2 18,064 um2
placed utilization of the rows  45.1%          53.9%            54.3%
free row area at placement      18,250 um2     about 15,340 um2 15,195 um2
cell area at global route       16,101.5 um2   not estimated    19,401 um2
=============================== ============== ================ =============

The synthesized rows of the estimate column were measured on the RTL before the
write register's answer to a lookup; those of the last column come from the
release's RTL, whose later changes add 1,240 cells and 124 um2 (the gate count
is synthesis's own note on bank gates). Placement came 0.4 points above the
estimate, within the floorplan check's bar.

The sign-off's size check counted 70,503 cells on release 1.2's netlist, 14
fewer than ``make synth`` reports for it. The outline stays as frozen.
Placement at an estimated 53.9% stays within the floorplan check's bar of the
54% target and 2 points. The floorplan stage, which asks for the placed area at
54% of the rows, is estimated to find about 33,690 um2 needed against the
33,259 um2 that the rows hold, and says so in its warning, since the outline is
frozen and the bar is the check's.

At ideal clocks the new read path, from the sender's lookup registers through
the slot and peer muxes to the job's descriptor register, has +16 ps of slack,
and the ring's own read to the pool read address +7 ps (-84 ps in release 1.2's
synthesis, met after placement). These slacks leave out the write register's
answer, which puts a 24-bit 2:1 mux at the end of the descriptor read, so they
are estimates until the next synthesis. The read keeps its single register
stage. The worst path of the synthesis stays the sender's ACK deadline sum
(-138 ps at ideal clocks, -186 ps in release 1.2's synthesis).

Frames
~~~~~~

A frame of 1,500 bytes is 1,500 / 16 = 93.75 beats, so a full frame is 94 beats,
2 header beats and 92 TLP beats. 94 full beats are 1,504 bytes, which is within
the Ethernet maximum of 1,514 bytes before the FCS. At 805.66 MHz a beat takes
1.241 ns and a full frame 94 x 1.241 = 116.7 ns. The MAC client stream carries
128 bits x 805.66 MHz = 103.1 Gb/s, more than the 100 Gb/s line, and the MAC's
``mac_tx_tready`` takes up the difference.

Pacer
~~~~~

The send interval counts sixteenths of a core cycle per beat. The line takes
1,125 / 805.66 = 1.396 core cycles per beat, which is 22.3 sixteenths, so the
reset value of PACE_MIN_INTERVAL, 22, lets one peer fill the line with 1.6% to
spare. The largest interval, 4,095, is 255.9 core cycles per beat, or 0.56 Gb/s.
A full frame at that interval moves the next send 4,095 x 94 / 16 = 24,058
cycles ahead. That is 8,710 cycles inside the 2^15 = 32,768 cycles within which
a compare modulo 2^16 is unambiguous.

The 16-bit timestamp wraps every 2^16 x 0.889 ns = 58.3 us, so a TS is echoed
only while it has been held less than 2^15 cycles (29.1 us), and no round trip
longer than that can be measured. The reset value of PACE_TARGET, 1,463 cycles,
is 1.3 us. The reset value of RETX_TIMEOUT, 4,096 cycles or 3.64 us, is 2.8
round trips of 1.3 us.

Replay budget
~~~~~~~~~~~~~

The 10 core cycles of the replay start (Replay) are 8.9 ns. They count for a
NAK from the good last beat of its frame, when it takes effect, and for an
expiry from its register in the pacer. Without contention the steps are:

===== =====================================================================================
cycle step
===== =====================================================================================
0     NAK registered in the deframer at its frame's last beat, or expiry registered in the
      pacer
1     event presented at the sender's boundary and captured on the ungated branch
2     ring lookup of the peer and the sequence number modulo 16 gives the start address,
      and the same lookup in the descriptor store gives the descriptor. The event enters
      the peer-state pipeline, and the first pool read is registered
3     the read wins the bank arbitration and its address is registered at the macro
4     macro read of the first TLP beat, and the peer-state result confirms or cancels the
      replay
5     bank mux and pool output register
6     transport register near the TX crossing, and the first header beat, built from the
      descriptor, is written into the TX crossing
7     the first TLP beat reaches the sender, and the second header beat is written
8     the first TLP beat is written
===== =====================================================================================

The first replayed beat is written in cycle 6, which leaves 4 of the 10 cycles.
The descriptor is registered at the end of cycle 2 beside the replay's job, so
the header needs no beat from the pool, and the store's read adds no cycle.
Regions T and R stay enabled while a peer has frames that are not acknowledged,
so a replay never waits for a clock gate. ``tests/replay_latency`` counts from
cycle 1, the cycle in which the event is presented to the sender, to the first
beat written into the TX crossing, and measured 5 core cycles for a NAK and for
an expiry on the present RTL (its record in
``tests/replay_latency/README.rst``).

The lookup of cycle 2 is speculative. It takes the NAK's sequence number, or
the ring head for an expiry, before the peer-state pipeline has judged the
event. The pipeline's result in cycle 4 is computed from the peer's state after
every event that entered the pipeline before this one, an ACK still in the
pipeline included, because the pipeline forwards its newest value. It confirms
the replay when the sequence number to replay from (the NAK's, or the window
base) has the index that the lookup used and is not the next sequence, that is
when that frame is closed and not acknowledged. Otherwise it cancels the
speculative start, and a replay that still has frames to send waits as a
pending replay and starts through the sender's ordinary lookup. A cancelled
replay's beats are dropped by their read tag as they arrive, also when all its
reads have been issued before the result.

A speculative replay never sends a stale descriptor. The pipeline takes a
frame's close only in a cycle without a receive or sender event, and the replay
event enters it in the cycle of the lookup. A close that the result counts was
therefore taken at least one cycle before the lookup, so the lookup sees the
frame's start address and descriptor (Frame descriptors). When the looked-up
frame's close comes after the lookup, the result does not count it, finds the
replay's sequence number equal to the next sequence and cancels the replay. The
same holds for a slot that no frame has written since a core reset.

Receive crossing depth
~~~~~~~~~~~~~~~~~~~~~~

The mac side writes at most one beat every 1.241 ns, and the core side reads one
every 0.889 ns while the FIFO is not empty, 1.396 times as fast. The FIFO
therefore holds only the beats written while the first of them travels to its
read. That takes at most one core cycle to the first synchronizer edge, one to
the second, one for region X's enable when X is stopped and one for the read,
4 x 0.889 = 3.6 ns, and one more cycle when the synchronizer resolves late,
4.4 ns in all. The mac side writes 4.4 / 1.241 = 3.6 beats in that time, so at
most 4 entries are in use and 4 of the 8 are spare.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The outline follows from the placed standard cell area A at a utilization of 54%
of the area that the notch, the macros and their halos leave free. With width W
and height H the L covers W x H - 0.40 W x 0.45 H = 0.82 W H. The macros with a
1 um halo take M = 8 x 18.72 x 44.0 + 4 x 10.36 x 35.6 + 2 x 10.36 x 30.0 =
8,686 um2. So

  W x H = (A / 0.54 + M) / 0.82

with the aspect W / H = 190 / 180 of the plan's outline. A is the synthesized
cell area with the scan flops counted, plus the buffers, clock tree and repair
that placement adds. Two floors hold whatever A is. The pool's two rows and its
mouth need 42 + 42 + 15 = 99 um under the notch, so 0.55 H >= 99 um and
H >= 180 um. The MAC pins need a notch at least 68.3 um wide
(integration notes, MAC pin order), so 0.40 W >= 68.3 um and W >= 171 um.

The plan's outline rested on an estimate. 19,000 scan flops of 1.35 x 0.27 =
0.365 um2 take 6,930 um2, and the other 31,000 of 50,000 instances at about
0.11 um2 take 3,400 um2, about 10,330 um2 in all. The formula gives back that
outline for A = 0.54 x (34,200 - 6,156 - 8,686) = 10,450 um2.

The floorplan stage computes A from the synthesized netlist at 16 peers and
writes it in its outline report. The netlist's 14,918 um2 of standard cells
grow by 1,859 um2 when the flops become scan flops, by 113 um2 for the scan_en
tree and by 6% (895 um2) for timing repair, so A = 17,785 um2. The formula then
gives 50,757 um2. The stage sizes the box again from the rows that the macros
leave, and lays out 233.28 x 218.16 um = 50,892 um2, the trial outline.

=========================== ==================== ======================== ======================
quantity                    plan                 trial outline, 16 peers  RTL freeze
=========================== ==================== ======================== ======================
placed cell area A          10,450 um2, estimate 17,785 um2               17,785 um2
macros with halos M         8,686 um2            8,686 um2                9,796 um2 with the pin
                                                                          keep-outs
outline W x H               190 x 180 um         233.28 x 218.16 um       233.28 x 222.48 um
notch                       76 x 81 um           92.88 x 97.20 um         92.88 x 99.36 um
area of the L                                    41,864 um2               42,671 um2
free area                   19,358 um2           33,606 um2 of rows       33,284 um2 of rows
=========================== ==================== ======================== ======================

At RTL freeze the pin keep-outs of 2 um on each macro's pin edge count with the
halos, 1,110 um2 more, and the stage kept the second outline that it tried, whose
rows hold the free area that A needs at 54%. The placed design then fills 53.0% of
the rows and the final one, with the clock tree and 6,782 hold buffers, 55.1%
(``runs/``, record 006).

ACK-only line cost
~~~~~~~~~~~~~~~~~~

An ACK-only frame is 32 bytes of header and 28 bytes of padding, 4 beats on the
line. A peer gets at most one each ACK_DELAY, and only after a data frame from it
has been accepted or has arrived again. At the reset value of 1,024 cycles, which
is 1,024 / 1.396 = 733.5 beats of line time, that is 4 / 733.5 = 0.55% of the
transmit line for each peer, and 8.7% for 16 peers that send to this side and
receive nothing from it. When the peers send full frames, there is at most one
ACK-only frame for each 94-beat frame received, 4 / 94 = 4.3% of the line.
Restart frames, sent every ACK_DELAY to a peer that has not answered, cost
the same.

Buffers and hold at macro pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' inputs need about 50 ps of hold at every corner. There are 1,068 of
them, with the write masks tied: 74 on each pool macro (8 address, 64 data, chip
and write enable), 80 on each payload macro (7 + 7 address, 64 data, 2 enables)
and 78 on each peer-state macro (6 + 6 address, 64 data, 2 enables). At about
five hold buffers an input they take 5,300 buffers. Shift-mode hold adds about
5,200 and the clock tree about 1,000, and the 12,000 instances budgeted for
buffers cover these 11,500. The 148 x 5 = 740 hold buffers of a pool pair stand
in its channel next to the pins that they serve. The clock tree run at 16 peers
added 5,059 hold buffers (``runs/``, record 003).

Power and IR drop
-----------------

The grid has rails on M1 and M2 along the rows, straps on M5 and M6 over the
whole core, denser M5 straps over the macros, whose supply pins are on M4, and
straps on M7 to M9 that carry the current down from the bumps. The block owns
the M8 and M9 straps over its footprint, and they stop at the notch.

The analysis feeds each rail only at its bumps. The VDD bumps stand at 25 + 50 k
um in x and y and the VSS bumps 25 um further, and each bump is a source region
of its 20 um pad on the M9 straps under it. The bump grid runs on past the
outline and over the notch, so a pad that lies partly over the block feeds the
straps under that part. This includes the VSS bumps on the west and south edges,
whose pads lie half over the block. Sources along every strap would hide the
real drop, and point sources would overstate it. The limit of 2.5% per rail,
17.5 mV at the typical 0.7 V, is the block's alone, because no chip grid lies
between the bumps and the block (integration notes, Supply).

At the sign-off workload the block drew 63.9 mW at the typical corner, 91 mA
a rail, in release 1.3 (``runs/``, record 021). The macros took 31.2 mW of it,
their Liberty power plus the figure that the requirements add for each, and the
logic the other 32.7 mW over the 35,500 um2 that the macros leave free, 0.9
W/mm2.
Release 1.2 drew 62.3 mW. The macros' clock gates (Register banks behind clock
gates) charge each macro's clock power only on the cycles that use it. Up to release 1.1 the block drew 120.7 mW, of
which the macros took 69.3 mW, and the register files were the densest loads on
the die:

=================== ===== =============== ================ ================ ===========
macro               count size (um)       power each, 1.1  power each, 1.2  density 1.1
=================== ===== =============== ================ ================ ===========
fakeregfile_64x64   2     8.36 x 28.0     5.9 and 6.8 mW   1.0 and 1.2 mW   25, 29 W/mm2
fakeregfile_128x64  4     8.36 x 33.6     5.7 mW           1.1 to 4.0 mW    20 W/mm2
fakeram_256x64      8     16.72 x 42.0    4.2 mW           2.4 mW           6.0 W/mm2
=================== ===== =============== ================ ================ ===========

Each peer-state macro draws up to 9.7 mA a rail through its 8.36 um width. With
two M5 strap pairs over each macro and M8 and M9 straps at a 12.8 um pitch, the
grid dropped 3.31% on VDD and 5.65% on VSS at the pacer's macro (record 010).
Halving the M8 and M9 pitch halves the resistance of the upper grid, and a third
strap pair over the macros shortens the path along their M4 pins. The grid is:

===== =========== ======== ============= =============================
layer direction   width    pitch of a    resistance a square per rail
                  (um)     pair (um)     (ohm)
===== =========== ======== ============= =============================
M1    horizontal  0.018    0.54
M2    horizontal  0.018    0.54
M5    vertical    0.120    5.40          20.8
M5    vertical    0.120    2.70          10.4, over the macros
M6    horizontal  0.288    5.40          7.1
M7    vertical    0.544    10.80         8.0
M8    horizontal  1.600    6.40          1.6
M9    vertical    1.600    6.40          1.6
===== =========== ======== ============= =============================

The resistance a square per rail is the layer's own (0.463 ohm on M5, 0.38 on M6
and 0.401 on M7 to M9, as the sign-off reads them) times the pitch over the
width. Each crossing of two straps of one rail has a via array over the whole
overlap. The arrays between M6 and M7 keep a cut pitch of 0.34 x 0.08 um and
those between M8 and M9 one of 0.114 um, which the kit's DRC deck needs. A 20 um
pad covers three M9 straps of its rail. The macro straps keep at least 1 um from
either edge of the macro, so a 64x64 or 128x64 register file has three pairs and
a 256x64 memory six, and the router still reaches the pins from the halo.

The peer-state macros stay flush with the west edge (Macro placement). The pacer's
macro lies partly under the pad of the VSS bump at (0, 0) um and the TX macro
partly under the one at (0, 50) um, and both end 7 um west of the pad of the VDD
bump at (25, 25) um, so both rails reach them without a detour. The drop that the
sign-off found on the routed database, for each region:

=================================== ============ ============
region                              VDD          VSS
=================================== ============ ============
peer-state macros (west edge)       2.04%        1.36%
logic beside them                   1.33%        1.23%
payload macros                      1.06%        1.18%
pool macros                         0.60%        0.78%
other logic                         1.08%        1.19%
=================================== ============ ============

These are the figures of release 1.1 (record 018), whose worst place on both
rails was the pacer's macro at (4.2, 13.9) um. Of its 14.3 mV on VDD, 5.0 mV
lay between the macro and the logic beside it, in the macro's own straps and
pins. With the clock gates the block's worst drop was 0.92% on VDD and 0.99% on
VSS (record 020), and with the descriptor store it was 1.04% on VDD and 0.96% on
VSS, each at a clock buffer (record 021).

Clock trunk plan
----------------

The core_clk trunk starts at the port on the west edge, passes the scan clock
mux at the root and runs to four region taps. Each tap drives a gated branch
through its region's clock gate and an ungated branch through an always-enabled
gate of the same cell, so that both branches have the same insertion. Region P
has the ungated branch alone. Macro clock pins, each behind its macro gate, are
sinks of their region's tree like the flops. The taps stand at fixed places of the frozen floorplan, where
each region's sinks gathered on its first placement, clear of the macros, their
halos and the notch; the clock stage fails if a place is taken:

==== ===================================== ===========================================
tap  place                                 sinks
==== ===================================== ===========================================
R    (192.3, 88.2) um, in the pool's       pool macros, bank mux, output and transport
     channel under the notch               registers, core side of the TX crossing
T    (70.9, 92.7) um, in the TX logic      classifier, framer, parking buffer,
                                           descriptor store, peer-state pipeline and
                                           macro 0, sender
X    (119.1, 163.8) um, west of the notch  core side of the RX crossing, deframer,
                                           payload macros, ordering, egress
P    (81.4, 117.3) um, west of the middle  pacer, peer-state macro 1, core side of the
                                           CSR
==== ===================================== ===========================================

From the port at (0, 123) um the straight line to R is the longest, about
195 um, against 80 to 126 um for the others. The trunk reaches every tap south
or west of the notch and never has to wrap it, because the pool lies under the
notch and the payload macros west of it. Each tap gets a chain of BUFx16f
buffers from the root mux, one every 100 um along the line, and its nets are
routed at twice the width and spacing of their layer. All four taps are planned
at the same latency, and padding buffers at the earlier taps bring each to
140 ps within 3 ps. The plan was 150 ps until the first routed database, where
the last flops of regions P and T came 2 to 6 ps over the insertion limit. Since
the bank gates (Register banks behind clock gates), the clock stage aims the taps
at 130 ps, within the 20 ps allowed, because region T's tree, which covers the
whole core from one gate, takes up to about 210 ps below its tap. Routing has put
the taps up to 5 ps after the clock stage's estimate, so routed taps keep some
8 ps above the lower bound of 120 ps.

Below each gate the tree builder makes the region's tree from SLVT BUFx12,
BUFx16f and BUFx24 cells with up to 64 sinks on a leaf, the bank gates among
them. Every core_clk tree, gated or free, is then delayed at its root to the mean
latency of the latest one. Each macro's gates stand beside its clock pins and
hang on one driver beside the regional gate, which is delayed to the registers'
latency like a tree.

================================================ ================== =====================
quantity at SS                                   plan               limit
================================================ ================== =====================
tap latency, from the port to the tap's gate     140 ps at each tap routed within 20 ps
below a tap, to every flop and macro clock pin   at most 190 ps
insertion at every flop and macro clock pin      at most 330 ps     350 ps
skew inside one region, gated or not             at most 60 ps
skew across all regions, gated or not            at most 80 ps      80 ps
================================================ ================== =====================

The 20 ps between the planned 330 ps and the limit of 350 ps is the deviation
allowed at a tap. A gate enable is launched on the ungated branch at the leaf
latency and captured at its gate at the tap latency. Its path therefore keeps
888.9 - 190 - 27 - 42 = 630 ps, where 42 ps is the gate's setup time at SS. With
the 5% derate on both clock paths, 888.9 + 0.95 x 140 - 1.05 x 330 - 27 - 42 =
606 ps remain. In the layout of commit b850cd9 the routed enables meet setup by
370.8 to 431.7 ps at SS (``runs/``, record 025, and ``doc/clock_trunk.rst``).

The tree run at the trial outline gave tap latencies of 149.4 to 151.2 ps,
core_clk insertion of 325.9 to 347.7 ps and 21.8 ps of skew over all regions
(``runs/``, record 003). Region T's gate and tree take about 185 ps, more than the
180 ps then planned below a tap, so the insertion limit held by 2.3 ps.

The cfg_clk divider stands with the cfg_clk mux beside the root mux and takes
the root's net itself. Behind tap P, cfg_clk would reach its flops about 50 ps
after core_clk, and behind a trunk buffer of its own 25 to 40 ps after it once
the cfg_clk tree held bank gates, past the 80 ps allowed at the crossing flops.
At the root it stays within its limit of 420 ps. mac_clk enters at the notch's inner corner and
has its own tree to the mac halves of both crossings, which sit at that corner,
planned within 350 ps of insertion and 80 ps of skew.

``scripts/clock_report.tcl`` fails if a routed tap lies more than 20 ps from
the plan. On the final database of commit b850cd9 (``runs/``, record 025) the
taps read:

==== ============ ================
tap  planned      routed at SS
==== ============ ================
R    140 ps       137.2 ps
T    140 ps       136.5 ps
X    140 ps       131.1 ps
P    140 ps       127.9 ps
==== ============ ================
