Design review
=============

The plan of ``teb_bridge`` was reviewed against the requirements before any
design work. Each reviewer worked concrete cases through the plan step by step
and kept only the faults that a case could show. Rows 1 to 10 are the findings
of that review. Rows a to f were found by a second reading of the plan. The fix
in each row is what the specification and the interface document now say, and
every row was worked through those documents again. The result of that second
pass follows the fix.

High severity marks a loss or corruption of TLPs, a deadlock or a missed limit.
Medium marks a budget that moves the size or the outline. The last column names
the bench run, own test, protocol model or sign-off check that will cover the
row. None of them has been run on these cases yet.

.. list-table::
   :header-rows: 1
   :widths: 3 31 7 43 16

   * - row
     - failing case
     - severity
     - fix and result
     - covered by
   * - 1
     - A stopped region lost the event that should wake it. With region X
       stopped, the RX crossing's synchronizer and not-empty flag stopped too,
       and the next frame overran the 8-deep FIFO, which has no backpressure. A
       TLP accepted while T was stopped was never captured, credit pulses were
       lost, and the ACK-only frame after a one-way stream had no pending work
       to wake R.
     - high
     - Each tap drives a gated and an ungated branch of equal insertion.
       Crossing pointers, synchronizers, port input registers, capture
       registers and enable registers are on the ungated branch, and an
       event's valid feeds the receiving region's enable in the cycle in which
       it is captured. ``tlp_in_ready`` is high only while T's gate is open.
       Holds for the RX frame, whose first beat is read about 4.4 ns after it
       is written, so at most 4 of the 8 entries fill. Holds for the TLP and
       the credit pulse. The ACK-only frame holds only if a pending ACK counts
       as a frame to send in T's pending work, which the specification does not
       state.
     - ``tests/gating_idle``, ``test=workload``
   * - 2
     - Enable, port and capture registers clocked at the tap ran 150 to 190 ps
       ahead of the region's flops. That broke the 80 ps skew limit and the
       rule for port registers, and took the difference out of the 400 ps
       input budget.
     - high
     - These registers are clocked on the ungated branch at the region's leaf
       latency. Holds by construction, because the ungated branch passes an
       always-enabled gate of the same cell. The enable keeps about 640 ps to
       reach its gate (specification, Clock trunk plan).
     - ``signoff`` checks ``slack`` (gating at SS) and ``clocks``
   * - 3
     - Whole-frame refusal under go-back-N held posted TLPs behind non-posted
       ones. With the non-posted queue full until a posted flag write was
       delivered, the frame holding that write and one read was refused, and so
       was every later frame. This is a deadlock.
     - high
     - End-to-end non-posted credit per peer, advertised as NP_LIMIT in every
       header, and non-posted TLPs framed only on that credit. Holds, because
       the frame with the flag write is checked for posted and completion space
       only, which egress always frees, while the read waits outside the frame
       until the limit rises.
     - ``model/link.m``, ``test=ordering``
   * - 4
     - The 16-frame ring capped a peer at 16 frames per round trip. 64-byte
       writes to one peer left one per frame at 6.3 Gb/s, and the full ring
       then held ``tlp_in_ready`` low for every peer.
     - high
     - While 15 closed frames are unacknowledged the open frame stays open and
       grows to 92 TLP beats. Holds, because a 64-byte write is 5 beats, the
       open frame takes 18 of them, and the input, at one beat a core cycle,
       outruns the line and fills every later frame.
     - ``test=review`` (small writes to one peer at full input rate)
   * - 5
     - One dead or slow peer filled the pool, since 11 full frames take all 128
       pages, and stalled every peer at the shared input. Each expiry replayed
       1,034 beats.
     - high
     - PAGE_CAP (64 pages at reset) limits each peer, and a peer is declared
       down after DOWN_LIMIT expiries, its chain freed and its TLPs dropped and
       counted. Holds. The dead peer holds at most 512 beats, so an expiry
       replays at most 512 beats and the other peers keep 64 pages. Its TLPs
       still hold the shared input until it is down, at most 8 x 4,096 cycles
       (29 us) with the reset values, as the plan accepts.
     - ``test=review`` (one peer never acknowledges)
   * - 6
     - ACK and timestamp echo rode only on reverse data frames. With 32 peers
       served round robin a reverse frame came every 3.7 us, so the RTT read
       1.3 to 5 us on an idle path and the pool would have needed about 40 KB.
     - high
     - The echo is advanced by its hold time, and an ACK-only frame leaves when
       no data frame does within ACK_DELAY. Holds for the RTT, which now equals
       the network round trip whatever the hold. The stated line cost does not
       hold. The specification's 17% assumes an ACK_DELAY of 1,024 cycles, and
       at the reset value of 256 the same bound is 70% (specification, Sizes and
       margins).
     - ``test=workload`` (both ways, 32 peers, RTT against the testbench's
       delay)
   * - 7
     - A core reset alone resynchronized one direction only. The peer kept
       sending at 1,234, the reset side sent NAK 0, and the ring lookup at 0
       modulo 16 replayed frame 1,232, which started a NAK storm. No restart
       flag went out without data.
     - high
     - Restart handshake with RESTART_NUMBER, restart frames sent every
       ACK_DELAY, both directions restarted at 0, frames in flight dropped and
       counted, and ACK or NAK outside the window ignored. Holds. While it
       waits, the reset side drops the peer's data frames without a NAK. The
       peer restarts both directions before it answers, so on an in-order path
       no old frame arrives after the answer.
     - ``model/link.m``, ``test=resets`` (core reset in mid-traffic)
   * - 8
     - The 16-bit next-send compare wrapped for an idle peer. After 40,000 idle
       cycles its next send read 22.7 us ahead and its backlog stalled every
       peer. Stale echoes gave RTT samples of 11.7 us.
     - high
     - A sticky eligible bit per peer, the next send counted from ``now`` when a
       frame is sent, and no echo of a TS held 2^15 cycles or more. Holds, because the bit is set in
       the first cycle in which ``now`` reaches the next-send time and survives
       any wrap, and after a send the next one lies at most 24,058 cycles
       ahead.
     - ``test=review`` (a peer idle for 40,000 cycles)
   * - 9
     - IR fed at points on 50 um bumps read about 2.9% at 1.6 W/mm2 against the
       limit of 2.5%, and feeding at the block pins would hide the real drop.
       The limit was to be split between levels.
     - high
     - Sources are pad-sized regions on M9 at every bump, and the grid reaches
       M9, sized from the first IR run. The limit is not split, because the
       slice owns the straps under its bumps (integration notes, Supply).
       Holds in method. The figure waits for the first IR run.
     - ``signoff`` check ``ir``
   * - 10
     - Buffers were budgeted at 5,000. Hold at the 1,068 macro inputs needs
       about 5,300, shift-mode hold about 5,200 and the clock tree about 1,000,
       so the block comes to about 58,000 instances.
     - medium
     - 12,000 instances budgeted for buffers, room kept in the macro pin
       channels, and PEERS chosen from the first placement. Open until then.
       The specification accepts 16 to 32 peers, while the requirements allow
       48.
     - ``signoff`` check ``size``, placed count and PEERS in ``runs/``
   * - a
     - RX acted on a frame before the FCS result on its last beat. A bit error
       that turned ACK into another value inside the window freed frames that
       the peer never received, and a corrupt TLP reached the switch port
       before ``mac_rx_tuser`` marked the frame bad.
     - high
     - A frame takes effect only at a last beat with ``mac_rx_tuser`` low and
       LENGTH covered. Its TLP writes are tentative until then, and its ACK,
       NAK, NP_LIMIT, echo and restart fields are held. Holds, because a bad
       last beat discards the writes, sends no NAK and leaves the replay to the
       peer's timer. The replay budget now counts from the NAK frame's last
       beat.
     - ``test=replay`` (bad FCS on frames with altered header fields),
       ``tests/replay_latency``
   * - b
     - A cumulative ACK freed pool pages that held parked non-posted TLPs. The
       plan parked them in the peer's chain, so freeing every page behind the
       new oldest frame also freed reads still waiting for credit.
     - high
     - Non-posted TLPs park in a buffer of 16 entries of 2 beats outside the
       pool and are copied into the open frame once the peer's credit allows.
       Holds, because every page of a chain then holds framed TLPs only, and
       the ACK covers them.
     - ``test=ordering`` (ACKs while reads wait for credit), ``model/link.m``
   * - c
     - Parked reads filled the pool and blocked posted writes and completions.
       ``tlp_in_ready`` fell, and the write or completion that the far side
       needed before it could return credit waited behind the reads. This is a
       PCIe deadlock.
     - high
     - The parking buffer is outside the pool, and the switch port fills it on
       credits of its own (``tlp_in_np_credit``, 16 at reset). Holds, because a
       non-posted TLP never holds ``tlp_in_ready``, the pool holds posted,
       completion and credited non-posted TLPs only, and posted and completion
       egress always progresses at the far side. One peer without credit can
       still take all 16 entries and delay reads to every other peer, but
       nothing deadlocks.
     - ``test=ordering`` (switch port withholds credits), ``model/link.m``
   * - d
     - A core reset in mid-frame joined two frames into one frame with a good
       FCS. The mac side went on reading after the core side's pointers were
       reset, and the MAC closed the head of one frame with the beats of the
       next.
     - high
     - The core reset is synchronized into the mac domain, which ends a started
       frame with ``mac_tx_tlast`` and ``mac_tx_tuser`` high, so that the MAC
       sends it with a bad FCS, and flushes both crossings before the next
       frame. Holds on transmit if the mac-side copy of the reset asserts
       directly from ``core_rst_n``, because the mac side then stops reading
       before the reset core pointer can cross its synchronizer. Still fails on
       receive. When a reset of either side ends in mid-frame, the tail of that
       frame enters the deframer as a new frame with a good FCS, and a payload
       that looks like a header passes the checks. The mac side must drop beats
       up to and including the next ``mac_rx_tlast``.
     - ``test=resets`` (resets in mid-frame on both sides), ``signoff`` check
       ``crossings``
   * - e
     - A repeated restart frame restarted the peer twice and lost TLPs. The
       answer to the first restart was lost or late, and the peer, already
       running again at sequence 0, restarted at the resent frame and dropped
       what it had taken since.
     - high
     - Each restart carries RESTART_NUMBER, and a side restarts only for a
       number other than the last one it answered. Holds for the repeated
       frame, which is only answered. Still fails when two restarts cross. If
       B's core reset ends while A is still resending its restart frame, B has
       forgotten A's number, restarts again at the next copy, and drops the
       TLPs that it accepted for A since its own reset. A side whose own restart
       is unanswered, and which has sent the peer no data frame since, must
       record and answer without dropping.
     - ``model/link.m`` (restart frames lost, repeated and crossing),
       ``test=resets``
   * - f
     - ACK, NAK and restart frames were two beats, 32 bytes, below the Ethernet
       minimum, and their padding was undefined. The MAC padded them with
       bytes that the receiver could read as a TLP, or dropped them as runts,
       so ACKs were lost and every peer fell back on its timer.
     - high
     - The sender pads every frame shorter than 60 bytes with zero bytes to 60,
       so these frames are 4 beats with 12 valid bytes in the last, and LENGTH
       excludes the padding. Holds, because the receiver checks LENGTH against
       the beats received, discards bytes beyond LENGTH and acts at the fourth
       beat, and 60 bytes with the FCS make the 64-byte minimum.
     - ``test=workload`` (the testbench's MAC checks every frame's length and
       padding), ``test=replay``

Rows 1, 6, d and e still fail in part under the current specification, and
row 10 stays open until the first placement. Rows 2 and 9 hold by design, and
only the routed block will confirm them.
