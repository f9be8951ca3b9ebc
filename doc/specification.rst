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

PEERS is 32. The design accepts 16 to 32.

Units and data flow
-------------------

================== ====== ======================================================================
unit               region function
================== ====== ======================================================================
teb_tx_classify    T      decodes each TLP header, maps it to a peer, holds the peer table
teb_tx_framer      T      appends TLPs to the peer's open frame in the pool, closes frames,
                          parks non-posted TLPs until the peer grants credit, frees pages on ACK
teb_tx_peer_state  T      read-modify-write pipeline on the TX peer-state macro
teb_tx_sender      T      builds data, replay, ACK, NAK and restart frames
teb_retx_store     R      the pool: 8 macros of 256 x 64 bits as 4 banks of 256 x 128 bits
teb_tx_crossing    R      core to mac_clk FIFO and the registered MAC transmit outputs
teb_rx_crossing    X      mac_clk to core FIFO and the registered MAC receive inputs
teb_rx_deframer    X      header checks, sequence checks, ACK and NAK decisions, TLP unpack
teb_rx_order       X      posted, non-posted and completion queues, payload macros, egress
teb_pacer          P      timestamp counter, rate state macro, next-send times, grants, timers
teb_csr            P      AXI4-Lite slave and registers, on cfg_clk
teb_clock_control  taps   divider, scan clock muxes, regional clock gates and their enables
================== ====== ======================================================================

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
A free list holds the pages that no peer uses. Each peer lays its frames end to
end in its own chain of pages, linked by a next-page table, so a frame may cross
page boundaries and a small frame wastes no page. A frame in the pool is one
descriptor beat, which holds the frame's TLP beat count, its class counts and the
valid dwords of its last beat, followed by the frame's TLP beats.

A peer may hold at most PAGE_CAP pages. A posted or completion TLP whose frame
needs a page that the peer cannot take, because it is at its cap or the free list
is empty, holds ``tlp_in_ready`` low until space frees. Because the input is one
stream, such a TLP holds every peer.

Frames
~~~~~~

Each peer has one open frame, which the framer extends TLP by TLP. A frame closes
when its TLPs fill 92 beats, when a TLP would not fit, or when the pacer grants
the peer and the peer has no other closed frame waiting. A frame takes its
sequence number when it closes. A ring of 16 start addresses per peer, indexed by
sequence number modulo 16, gives any frame's start in one lookup. While a peer
has 15 closed frames that are not acknowledged, its open frame stays open and
grows to its full size. A TLP that would need a 16th closed frame waits at the
input.

The TX peer state of each peer is held in macro 0 of the peer-state pair: window
base (the oldest unacknowledged sequence number), next sequence (the number that
the next frame to close will take), send sequence (the next frame to send) and
flags. It is updated by a read-modify-write pipeline that takes one event a cycle
and forwards the newest value to an event for the same peer that follows within
the pipeline's depth.

Non-posted TLPs and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every non-posted TLP first enters a parking buffer of 16 entries of 2 beats,
outside the pool. The switch port reaches it on the non-posted credits that the
interface document describes. An entry is copied into its peer's open frame once
the peer's credit allows, oldest first for each peer, and its credit returns to
the switch port when the copy ends. Posted TLPs and completions therefore pass
parked non-posted TLPs, and a non-posted TLP never follows a posted TLP that
arrived after it.

The credit is end to end. A receiver grants each peer a number of non-posted TLPs
(NP_LIMIT in every header, a count modulo 4,096). The sender counts the
non-posted TLPs that it has framed for the peer, and frames another only while
that count differs from the last NP_LIMIT received. The receiver raises the limit
by one each time one of the peer's non-posted TLPs leaves its egress. After a
restart both counts start at zero and the limit at the receiver's share.

Sending
~~~~~~~

The sender serves, in this order: the first frame of a replay, restart and
restart-answer frames, NAK frames, a data frame for a pacer grant, and ACK-only
frames whose delay has run out. It reads a data frame from the pool, beat by beat
along the peer's chain, and replaces its descriptor by the two header beats. Every
header carries the receive state of the peer's direction: ACK, NP_LIMIT and the
timestamp echo. A data frame to a peer clears that peer's pending ACK.

ACK-only frames
~~~~~~~~~~~~~~~

A peer's ACK becomes pending when a data frame from it is accepted or arrives as a
duplicate. When no data frame to that peer leaves within ACK_DELAY cycles, an
ACK-only frame is sent. Its cost on the transmit line is one frame of 4 beats for
each peer that receives data, at most once each ACK_DELAY. With the default of
1,024 cycles and 32 peers that receive but never send, this is 17% of the line.

Replay
~~~~~~

A cumulative ACK moves the peer's window base to its value when the value lies in
the window (from window base to next sequence), and frees every page behind the
new oldest frame. An ACK or NAK outside the window is ignored and counted in
RX_ACK_IGNORED. A NAK with sequence s first acknowledges everything below s,
then sets the send sequence to s and starts the replay. A retransmit timer expiry
sets the send sequence to the window base and starts the replay. The first
replayed frame is not paced, and the frames after it are paced as usual. From a
NAK decoded after the RX crossing, or from the expiry registered in the pacer, the
first replayed beat is written into the TX crossing FIFO within 10 core cycles
when nothing contends. A replay waits for a frame that is being sent to end.

The timer of a peer runs while it has frames that are not acknowledged. It starts
when the first of them is sent and restarts at every ACK that moves the window
base and at every expiry. It expires after RETX_TIMEOUT cycles. After DOWN_LIMIT
consecutive expiries without progress the peer is down: its chain is freed, its
frames are dropped and counted in INFLIGHT_DROPPED, its later TLPs are dropped and
counted in TLP_DROPPED_DOWN, and its PEER_DOWN bit is set until software restarts
it through CTRL.RESTART.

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

Each accepted frame with ECHO_VALID gives a round-trip sample
rtt = now - ECHO. The pacer updates

  srtt = srtt + (rtt - srtt) / 8

and then, with the new srtt, increases the rate by an additive step when
srtt is at most PACE_TARGET, and decreases it in proportion to the excess delay
otherwise:

  interval = interval - STEP                           if srtt <= PACE_TARGET
  interval = interval + (srtt - PACE_TARGET) >> SHIFT  otherwise

The interval is kept between PACE_MIN_INTERVAL and PACE_MAX_INTERVAL. The
largest interval, 4,095, times a full frame of 94 beats is 24,058 cycles, so
every next-send time stays within 2^15 cycles of ``now`` and the compare never
wraps. A sample that arrives while the rate pipeline is busy with another waits
in a queue of 4, and is dropped and counted in RTT_DROPPED when the queue is
full.

The echo that a header carries is the last TS received from the peer, advanced by
the cycles that it was held here, so that the peer measures the network round
trip and not the wait for a reverse frame. A TS held for 2^15 cycles or more is
not echoed (ECHO_VALID low).

Receive path
------------

Crossing
~~~~~~~~

The MAC receive inputs are registered on mac_clk and written into an 8-deep FIFO
with Gray-coded pointers. Its core side reads one beat every core cycle that the
FIFO is not empty and never stalls, so the mac side needs no backpressure: the
core clock is faster than the mac clock.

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

For a candidate frame the deframer reserves queue space for the whole frame from
its header, before it writes the first TLP. The frame is refused, counted in
RX_REFUSED and answered with a NAK, when its posted or completion TLPs may not fit:
P_COUNT or CPL_COUNT above the free descriptors of their queue, or LENGTH - 2 above
the free beats of the posted or completion region where that class is present.
Non-posted space is never short, because the peer sends non-posted TLPs only on
credit.

The TLPs of an accepted frame are written into the payload macros as they arrive,
at write positions that are tentative until the frame's last beat. Nothing of the
frame takes effect before its last beat: not its TLPs, ACK, NAK, NP_LIMIT, echo or
restart flags. The frame takes effect only when its last beat carries no error
(``mac_rx_tuser`` low) and the beats received cover LENGTH. Otherwise the
tentative writes are discarded, the frame is counted in RX_BAD_FCS or
RX_BAD_HEADER, and no NAK is sent, because the header cannot be trusted. The
peer's timer then replays the frame. A frame that takes effect advances the
expected sequence by one, makes the ACK pending, and records the TS and its
arrival time for the echo.

Ordering and egress
~~~~~~~~~~~~~~~~~~~

The payload sits in 4 macros of 128 x 64 bits, 256 beats of 128 bits, in three
regions: posted TLPs in beats 0 to 95, completions in 96 to 191, and non-posted
TLPs in 192 to 255 as 32 slots of 2 beats, 32 / PEERS slots for each peer. The
receiver's non-posted share of a peer is its number of slots. The posted and
completion regions are circular, and each has a queue of 32 descriptors. The
non-posted TLPs are queued in arrival order by slot.

Every non-posted and completion entry records how many posted TLPs had arrived
before it. Egress follows the PCI Express ordering rules for the default
attributes: a posted TLP may pass non-posted TLPs and completions, and neither
of those may pass an earlier posted TLP, so an entry is eligible only when every
posted TLP that arrived before it has left. Posted TLPs leave in order, and so do
completions. The egress chooses round robin among the eligible queue heads whose
class has a credit from the switch port.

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
``cfg_clk_out``. core_clk and cfg_clk are related and timed both ways. mac_clk is
asynchronous to both, and every crossing to or from it is a synchronizer or a
FIFO with Gray-coded pointers.

Regions and clock gates
~~~~~~~~~~~~~~~~~~~~~~~

The core_clk trunk feeds four region taps: R (the retransmit store and TX
crossing), T (classifier, framer, peer state and sender), X (RX crossing core
side, deframer and ordering) and P (pacer and the core side of the CSR). Regions
T, R and X have a clock gate at their taps. Each tap also drives an ungated branch
through an always-enabled gate of the same cell, so both branches have the same
insertion delay. Region P has the ungated branch alone and never stops.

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
       events, frames to send, frames open or not acknowledged
R      pool reads or writes requested or in flight, beats to send, frames not
       acknowledged
X      RX crossing not empty, frames in progress, queue entries waiting,
       credit returns, ACK or NAK to send
====== =====================================================================

Every clock gate of a domain is held open while that domain is in reset, so that
the synchronous resets act. ``tlp_in_ready`` is asserted only while region T's
gate is open.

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
             peer table and the CSR keep their contents. The divider stops, so
             cfg_clk stops low and restarts in phase. The reset is synchronized into
             the mac domain, which ends a frame that it has started with
             ``mac_tx_tlast`` and ``mac_tx_tuser`` high and flushes both crossings
             before the first frame after the reset. RESTART_NUMBER advances by one
             when the reset ends, and the restart handshake runs with every enabled
             peer.
mac          Both crossings are flushed on both sides. The core side sees the reset
             through a synchronizer, stops sending, and recovers the frames in
             flight by go-back-N after the reset ends. RX beats that arrive during
             the reset are lost.
cfg          The AXI4-Lite slave and the global registers return to their reset
             values. The peer table, counters and traffic in the core domain go
             on, with the global registers' reset values.
============ =======================================================================

Restart handshake
~~~~~~~~~~~~~~~~~

Each side has an 8-bit RESTART_NUMBER that survives a core reset. It is cleared
by cfg_rst_n and advances by one at the end of every core reset and at every
software restart of a peer. A restarting side sends restart frames (RESTART flag,
its RESTART_NUMBER) to the peer every ACK_DELAY cycles until it receives a restart
answer (RESTART_ACK flag) that carries the same number. While it waits, it drops
the peer's DATA frames without a NAK and counts them in INFLIGHT_DROPPED.

A side that receives a restart frame with a number other than the last one it
answered for that peer restarts its own state for the peer: both directions start
at sequence 0, frames and parked TLPs for the peer are dropped and counted in
INFLIGHT_DROPPED, and the number is recorded. With the recorded number it only
answers again. Either way it then sends one restart answer with the received
number, ahead of any data frame to that peer. A core reset forgets the recorded
numbers, so the first restart frame after it always restarts the peer's state.
A repeated restart frame therefore restarts the peer only once, and a real second
reset, which carries a new number, restarts it again.

A side whose core and cfg domains are reset together starts again at number 0,
which the peer may have recorded. Software then restarts the peer's entry on the
other side too.

Modes
~~~~~

``func`` has scan_mode and scan_en low. ``shift`` has both high. In shift, a clock
mux ``teb_clock_mux`` at the root of each domain selects scan_clk, the divider is
bypassed, and every clock gate is held open through its test enable. The shift
constraints define scan_clk alone.
