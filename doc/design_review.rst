Design review
=============

The plan of ``teb_bridge`` was reviewed against the requirements before any
design work. The review worked concrete cases through the plan step by step and
kept only the faults that a case could show. Rows 1 to 10 are the findings
of that review, and rows a to f those of a second reading of the plan. Rows g to
k are counterexamples that the protocol model ``model/link.m`` found while it was
written, and each has a case file in ``tests/cases`` that describes it as a
test.
The models run with ``make model``. Row l is a fault of the RTL that a run of
the top-level testbench found after the RTL freeze. The specification already
gave the rule, so its fix is in the RTL. Rows m to u are the review of the
change that moved the frame descriptors out of the retransmit pool into the
descriptor store. That review worked cases through the changed specification,
and the directed tests of the TX unit testbench (``tests/unit/tx_path_tb.sv``,
run with ``tests/unit/tx_run.sh NAME``) were written from its findings.

The fix in each row is what the specification and the interface document now
say. High severity marks a loss or corruption of TLPs, a deadlock or a missed
limit. Medium marks a budget that moves the size or the outline. The last column
names what covers the row: runs of the top-level testbench (``test=NAME``), own
tests, unit testbenches, protocol models and sign-off checks. The figures of own
tests are those of their last runs, recorded in their README files. A sign-off
check that fails is listed in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 3 33 7 33 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A stopped region lost the event that should wake it. The RX FIFO
       overran while region X was stopped, a TLP or a credit pulse was never
       captured, and nothing woke R for the ACK-only frame after a one-way
       stream.
     - high
     - Each tap drives a gated and an ungated branch of equal insertion. Port
       input, capture, enable and crossing registers are on the ungated
       branch, and an event's valid enables the receiving region. A pending
       ACK keeps T enabled, and T's work enables R.
     - ``tests/gating_idle`` (regions stop 10 cycles after their last work,
       limit 16), ``test=idle``, ``test=workload``
   * - 2
     - Enable, port and capture registers clocked at the tap ran 150 to 190 ps
       ahead of the region's flops, beyond the 80 ps skew limit, and took the
       difference out of the 400 ps input budget.
     - high
     - These registers are on the ungated branch at the region's leaf
       latency, and the enable keeps about 640 ps to reach its gate. After
       the clock tree the skew over all regions was 21.8 ps (``runs/``,
       record 003).
     - ``signoff`` checks ``slack`` (gating) and ``clocks``, both passing
       in ``runs/`` record 008, ``make clock-report``
   * - 3
     - Whole-frame refusal under go-back-N held posted TLPs behind non-posted
       ones. With the non-posted queue full until a posted flag write was
       delivered, every frame that held the write and a read was refused, a
       deadlock.
     - high
     - End-to-end non-posted credit per peer, sent as NP_LIMIT in every
       header. A read without credit waits in the parking buffer, so a frame
       is never refused for non-posted space.
     - ``model/link.m`` (withheld_credit) with
       ``tests/cases/model_posted_passes_parked_read.txt``, ``test=ordering``
   * - 4
     - The 16-frame ring capped a peer at 16 frames a round trip. 64-byte
       writes to one peer left at 6.3 Gb/s, and the full ring held
       ``tlp_in_ready`` low for every peer.
     - high
     - While 15 closed frames are unacknowledged the open frame stays open and
       grows to full size.
     - ``test=one_peer``, ``tests/unit/tx_path_tb.sv`` (window)
   * - 5
     - One dead peer filled the pool, since 11 full frames take all 128 pages,
       and stalled every peer at the shared input. Each expiry replayed 1,034
       beats.
     - high
     - PAGE_CAP, 64 pages at reset, limits each peer. After DOWN_LIMIT
       expiries without progress the peer is down, its chain freed and its
       TLPs dropped and counted. Until then its TLPs can hold the input for
       about 8 x 4,096 cycles (29 us).
     - ``test=dead_peer``, ``tests/unit/tx_path_tb.sv`` (pagecap, down)
   * - 6
     - ACK and timestamp echo rode only on reverse data frames. With 32 peers
       served round robin a reverse frame came every 3.7 us, so the RTT read
       1.3 to 5 us on an idle path.
     - high
     - The echo is advanced by its hold time, and an ACK-only frame leaves
       when no data frame does within ACK_DELAY. ACK_DELAY resets to 1,024
       cycles, so 16 peers that only receive take at most 8.7% of the
       transmit line.
     - ``test=workload`` (RTT against the testbench's delay),
       ``tests/unit/tx_path_tb.sv`` (control)
   * - 7
     - A core reset alone resynchronized one direction only. The peer kept
       sending at 1,234, the reset side sent NAK 0, and the ring lookup at 0
       modulo 16 replayed frame 1,232, which started a NAK storm.
     - high
     - Restart handshake with RESTART_NUMBER. Both directions restart at 0,
       frames in flight are dropped and counted, and an ACK or NAK outside the
       window is ignored.
     - ``model/link.m`` (resets), ``model/peer_state_pipe.m``,
       ``test=reset_core``
   * - 8
     - The 16-bit next-send compare wrapped for an idle peer, whose next send
       read 22.7 us ahead after 40,000 idle cycles. Stale echoes gave RTT
       samples of 11.7 us.
     - high
     - Sticky eligible bit per peer, the next send counted from ``now``, and
       no echo of a TS held 2^15 cycles or more.
     - ``test=idle`` (a peer idle for 40,000 cycles),
       ``tests/unit/pacer_tb.sv``
   * - 9
     - IR fed at points on 50 um bumps read about 2.9% against 2.5%, and
       feeding at the block pins would hide the real drop. The limit was to be
       split between levels.
     - high
     - Sources are pad-sized regions on M9 at every bump, and the grid reaches
       M9. The limit is not split, because the slice owns the straps under its
       bumps.
     - ``signoff`` check ``ir``, fails (VDD 3.85%, VSS 16.6%, ``runs/``
       records 008 and 009), listed in signoff/pending
   * - 10
     - Buffers were budgeted at 5,000, but hold at the 1,068 macro inputs,
       shift-mode hold and the clock tree need about 11,500, about 58,000
       instances in all.
     - medium
     - 12,000 instances for buffers, with room in the macro channels. The
       first synthesis at 32 peers gave 142,851 cells, three for each flop, so
       PEERS is 16, the smallest accepted value, with 100,458 cells. The tree run added
       5,059 hold buffers.
     - ``signoff`` check ``size``, ``runs/`` records 001 to 003
   * - a
     - RX acted on a frame before the FCS result on its last beat. A bit error
       that turned the ACK into another value in the window freed frames that
       the peer never received, and a corrupt TLP reached the switch port.
     - high
     - A frame takes effect only at a last beat with ``mac_rx_tuser`` low and
       LENGTH covered, and its TLP writes are tentative until then. The replay
       budget counts from the NAK frame's last beat.
     - ``test=replay`` (bit errors), ``model/link.m`` with
       ``tests/cases/model_bad_fcs_after_tentative_write.txt``,
       ``tests/replay_latency`` (5 cycles from the event at the sender,
       against 10)
   * - b
     - A cumulative ACK freed pool pages that held parked non-posted TLPs,
       because the plan parked them in the peer's chain.
     - high
     - Non-posted TLPs park in a buffer of 16 entries outside the pool and
       are copied into the open frame once the peer's credit allows.
     - ``test=ordering``, ``model/link.m``
   * - c
     - Parked reads filled the pool and held ``tlp_in_ready`` low, so the
       write or completion that the far side needed before it returned credit
       waited behind them, a PCIe deadlock.
     - high
     - The switch port fills the parking buffer on credits of its own
       (``tlp_in_np_credit``, 16 at reset), so a non-posted TLP never holds
       ``tlp_in_ready``. One peer without credit can still delay reads to the
       others, but nothing deadlocks.
     - ``test=ordering`` (credits withheld), ``tests/unit/tx_path_tb.sv`` (np)
   * - d
     - A reset in mid-frame joined two frames into one with a good FCS. On
       transmit the mac side read on after the core pointer was reset. On
       receive the tail of a cut frame entered the deframer as a frame of its
       own.
     - high
     - On transmit the core side raises a hold level at its reset and clears
       its pointer only after it, so the mac side stops first and ends the
       frame with an abort beat. On receive the mac side drops a frame that it
       did not take from its first beat, and a frame cut on the core side ends
       with an error beat and counts in RX_BAD_FCS.
     - ``test=reset_core``, ``test=reset_mac``, ``tests/unit/rx_path_tb.sv``
       (cut), ``tests/unit/infra_*``, ``tools/four_state.sh`` with
       ``tests/four_state``, ``signoff`` check ``crossings`` (passes,
       ``runs/`` records 007 and 008)
   * - e
     - A repeated restart frame restarted the peer twice and lost TLPs. Two
       restarts that crossed did the same, because a side reset while the
       peer still resent its restart frame had forgotten the peer's number.
     - high
     - A side restarts only for a RESTART_NUMBER other than the one it last
       answered, and a side that waits for its own restart answer records the
       number and drops nothing.
     - ``model/link.m`` (resets), ``test=frames`` (repeated restart frame),
       ``tests/unit/tx_path_tb.sv`` (remote)
   * - f
     - ACK, NAK and restart frames of 32 bytes were below the Ethernet
       minimum, with undefined padding. The MAC's padding could read as a TLP,
       or the frames were dropped as runts.
     - high
     - Every frame under 60 bytes is padded with zero bytes to 60, 4 beats on
       the line, and LENGTH excludes the padding.
     - ``test=frames`` (short frames), ``test=replay`` (padding added by the
       channel), ``test=workload``
   * - g
     - The only header that carried a raised NP_LIMIT was lost. Nothing made
       the receiver send another, and a parked read waited for ever.
     - high
     - A sender whose oldest parked read waits without credit sends a credit
       request after about RETX_TIMEOUT and then every RETX_TIMEOUT, and the
       receiver answers it with a pending ACK.
     - ``model/link.m`` with ``tests/cases/model_np_limit_update_lost.txt``,
       ``test=ordering``, ``tests/unit/tx_path_tb.sv`` (credit)
   * - h
     - With the switch port withholding non-posted credits until a posted
       write landed, the receiver raised NP_LIMIT after its last ACK-only frame
       and never sent it, so the peer's next read waited for ever.
     - high
     - A non-posted TLP that leaves the egress makes its peer's ACK pending,
       so the raised limit leaves within ACK_DELAY. The credit request of row
       g would also recover the read, but only after RETX_TIMEOUT.
     - ``model/link.m`` with ``tests/cases/model_np_limit_never_sent.txt``,
       ``test=ordering``
   * - i
     - A receiver restarted NP_LIMIT at the full share while a read of the old
       traffic still held the peer's only slot, and the next read overran the
       share.
     - high
     - The receiver keeps its queued TLPs through a restart of the peer, and
       the limit starts at the share less the slots that they hold.
     - ``model/link.m`` with ``tests/cases/model_np_share_after_restart.txt``
   * - j
     - A side that waited for its restart answer took NP_LIMIT from a stale
       copy of the peer's restart frame, framed a read on it, and overran the
       peer's slot.
     - high
     - A waiting side takes ACK and NP_LIMIT only from the matching restart
       answer, and sends no DATA frame and frames no read until it arrives.
     - ``model/link.m`` with
       ``tests/cases/model_np_limit_from_stale_restart.txt``
   * - k
     - A cumulative ACK moved the window base past the send sequence that an
       expiry had just set back, and the sender replayed a frame that was
       acknowledged and whose pages were free.
     - high
     - An ACK that moves the window base past the send sequence moves the
       send sequence to the new base.
     - ``model/link.m`` with ``tests/cases/model_ack_passes_send.txt``
   * - l
     - The framer limited a frame by its TLP beats alone. A TLP that took an
       open frame to 92 TLP beats with a full last beat was appended, and the
       frame went out at 1,504 bytes before padding (LENGTH 94, to peer 9,
       after two corrupted frames with reads to peer 2).
     - high
     - The classifier marks each TLP whose last beat is full, and the framer
       closes the open frame first when such a TLP would make it 92 TLP beats.
       Input and parked TLPs take the same check, and a replay resends the
       frame as it was stored.
     - ``tests/frame_limit`` (the ordering run with ``+frame_limit``, frame size in the frame checker)
   * - m
     - The text let a data send look up a slot in the cycle after a
       grant-driven close, while the store's registered write lands a cycle
       later. Frame s-16 of peer p had 8 TLP beats in 2 posted TLPs, and frame
       s of 5 TLPs in 20 beats took that descriptor. Its header read LENGTH
       10 and P_COUNT 2, TLPs 3 to 5 were lost, and the ACK freed their pages.
     - high
     - The specification gives when a slot holds its descriptor (two cycles
       after the close is taken), the write register's answer in the cycle
       between, and the data lookup, which follows the peer-state result of
       the send 4 cycles after the close. The RTL was not at fault.
     - ``tests/unit/tx_path_tb.sv`` (slotreuse, 48 rounds, at least 16 sends
       whose slot held another descriptor before the close, close to lookup
       4 cycles)
   * - n
     - After a core reset the slots have no reset, and a send that took the
       path of row m or o would read a slot that no frame had written.
     - high
     - An unwritten slot is reached only by a speculative replay, which its
       peer-state result cancels, and the race of row o is fixed.
     - ``tests/unit/tx_path_tb.sv`` (resetslots)
   * - o
     - A leftover expiry, or a NAK for the newest frame, met that frame's
       close. With the close taken in the cycle that the event reached the
       sender, the speculative replay lookup a cycle later read the slot
       before the write landed, the peer-state result confirmed the replay,
       and the frame left with the descriptor of the frame a ring turn
       earlier or of an unwritten slot.
     - high
     - The store's write register answers a lookup of its own peer and slot,
       so a lookup sees a closed frame's descriptor from the cycle after the
       close. The specification states why a speculative lookup then never
       sends a stale descriptor.
     - ``tests/unit/tx_path_tb.sv`` (expiryrace, expiry 3 to 5 cycles after
       the last ACK, and nakrace), which failed on the RTL without the
       answer and pass on 3 seeds with it
   * - p
     - The paragraph that justified the store took the 16,250 bytes of the
       round trip for pool data. They are line bytes, and the line carries 2
       header beats and about 1.5 beats of preamble, FCS and gap a frame, so
       the pool with descriptors already held 1.346 us of full frames and
       1.493 us of 17-beat frames.
     - medium
     - The specification derives the pool's line time and bases the store on
       the measured transmit line rate, 996 per mille with the descriptors in
       the pool and 1000 with a scratch pool of 136 pages.
     - ``test=workload`` (1000 per mille with the store, before row o's fix),
       ``runs/`` records 004 and 012
   * - q
     - The utilization estimate mixed two reports of release 1.2:
       16,218 / 33,259 is 48.8%, not 45.1%, and 33,259 - 18,250 is 15,009.
       On one base the store gave 57.5%, over the floorplan check's bar, on
       the other 53.9%.
     - medium
     - Release 1.2's figures come from one report (15,008 um2 of the
       33,259 um2 of rows at placement, 45.1%, and 16,101.5 um2 at global
       route), and the figures with the store are marked as estimates
       (53.9% at placement).
     - the design's own layout run, not yet made
   * - r
     - The replay start of 7 cycles came from the RTL before the change, and
       counted from cycle 0 of the budget it was 8, which left 2 of the 10
       cycles, not 3.
     - low
     - The budget's table follows the RTL. The first replayed beat is written
       in cycle 6, which leaves 4 of the 10 cycles.
     - ``tests/replay_latency`` (5 cycles from cycle 1 for a NAK and for an
       expiry), ``tests/unit/tx_path_tb.sv`` (replay, 6 cycles with both ends
       counted)
   * - s
     - A delayed ACK moved the window base past a frame that a spurious
       expiry was replaying. Its pages went to the free map and were
       rewritten, and the rest of the frame was read from another peer's
       chain.
     - low
     - None in the RTL, because the page walker keeps off a peer while the
       sender issues pool reads or holds a data job for it that is not
       withdrawn. The specification says so.
     - ``tests/unit/tx_path_tb.sv`` (ackreplay)
   * - t
     - Gate counts disagreed (256 in the store's table, 257 in the floorplan
       text), a 33-bit write register behind one gate would pass the limit
       of 32 bits, and the region lists and tap T's sinks left out the store.
     - low
     - 256 slot gates and one gate for the write register's 32 bits, 257 in
       all. The valid bit has a reset and no gate. Region T's lists and tap
       T's sinks name the store.
     - none until the next synthesis, which counts the gates
   * - u
     - The store's synthesis (9,808 cells, 554 ps of slack) and the
       workload's frames of about 17 TLP beats had no run behind them.
     - low
     - The frame size comes from record 012. The store's synthesis has no
       run record, so its figures are marked as estimates.
     - none until the design's next synthesis

Rows 1 to k are fixed in the specification, and the sign-off checks that need
the routed block have run on it (``runs/``, records 007, 008 and 014). The fix
of row l is in the RTL of the release run (record 014), and
``tests/frame_limit`` runs its case. In row 10 the block stays about twice the
planned 50,000 instances at 16 peers, within the sign-off size limit. Rows m to
u are fixed in the specification and row o also in the RTL. The layout figures
of rows q and u wait for the run of the design with the store.
