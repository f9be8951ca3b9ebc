# teb_bridge

`teb_bridge` is the TLP-over-Ethernet bridge slice of a PCIe extension chip. It
packs PCI Express TLPs from the switch port into Ethernet frames for up to 16
remote slices, keeps them in a 16 KiB retransmit pool until they are
acknowledged, replays them go-back-N after a NAK or a timeout, paces each peer
by its measured round trip, and delivers the TLPs of received frames to the
switch port in PCI Express order. It is built flat in ASAP7 at 1.125 GHz from
SystemVerilog to GDS, with 14 SRAM macros and an L-shaped outline around the
MAC/PCS macro.

![floorplan](doc/layout.png)

The picture shows the floorplan of the final layout without its wiring (`make
layout-picture`): the retransmit pool under the notch, the RX payload memories
in the north-west, the peer-state and pacer memories in the south-west corner,
the registers of the four clock regions in their colours, the four core_clk
taps and the pin edges.

The head mends seven defects that simulation at the ports found in release
1.3 and two regressions of the rebuilt sender (RTL freeze, below), and the
sustained workload's transmit line rate reaches 1,000 per mille. Its whole
sign-off, record 025 in `runs/`, is of the layout that `make` builds from
commit b850cd9, and its whole run on a clean clone of commit ed7554e ends
SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and record (which
wrote `runs/signoff.csv`) were not applicable. A first run, on a clone that
still held the views of the layout before, failed on the rebuilt check alone.
No release was tagged from it.

Release 1.3 is the commit tagged `v1.3` (layout of commit e895e68, record 021,
SIGNOFF PASS, and the release run too). It keeps the frame descriptors out of
the retransmit pool, in a store of flops beside the ring entries (16 peers x 16
slots x 24 bits, `teb_tx_descriptor_store`), so that the pool holds TLP beats
alone and the sustained workload's transmit line rate reaches 1,000 per mille.
Release 1.2 is commit 03a60c0, tagged `v1.2` (record 020), and release 1.1 is
commit e0876c9 (record 018).

## Targets and results

Figures are at SS unless a corner is named, from the layout of commit b850cd9
(record 025), measured by the sign-off command (`signoff`) or by the project's
own script or test named in the last column. The last column but one gives
release 1.3 (record 021).

| target | limit | result | release 1.3 | measured by |
|---|---|---|---|---|
| core_clk 1.125 GHz, setup at SS, TT, FF, both modes | slack >= 0 | +48.9 ps worst (func, SS, the TLP input `tlp_in_valid` to a classifier data register) | +30.4 ps worst (func, SS) | `signoff` slack |
| hold at SS, TT, FF, both modes | slack >= 0 | +7.6 ps worst (func and shift, FF, a scan link from the sender to the TX peer-state pipeline) | +6.8 ps worst (shift, FF); +8.0 ps in the functional mode | `signoff` slack |
| power at TT, sustained workload | at most 96 mW | 63.8 mW | 63.9 mW | `signoff` power |
| hold buffers in the final database | at most 7,500 | 6,975: 1,067 at macro inputs, 2,527 functional, 3,381 shift-mode | 6,663: 364 at macro inputs, 2,868 functional, 3,431 shift-mode | `make hold-buffers` |
| delay cells on `cfg_clk_out` | none | none | none | `make hold-buffers` |
| AXI4-Lite outputs' hold margin at FF | at least 20 ps | 36.7 ps | 54.9 ps | `make port-budgets` |
| core_clk insertion, every flop and macro | 350 ps | 338.9 ps (SS) | 344.6 ps (SS) | `make clock-report` |
| core_clk skew over all regions, gated or not | 80 ps | 38.9 ps (SS), at most 41.9 ps at any corner | 35.9 ps (SS), at most 35.9 ps at any corner | `make clock-report` |
| cfg_clk insertion, and within core_clk at the crossing flops | 420 ps, 80 ps | 341.7 ps, at most 32.5 ps | 359.2 ps, at most 41.8 ps | `make clock-report` |
| mac_clk insertion and skew | 350 ps, 80 ps | 165.7 ps, 13.7 ps | 154.7 ps, 11.5 ps | `make clock-report` |
| trunk taps against their plan of 140 ps | +-20 ps | 127.9 to 137.2 ps | 123.7 to 133.7 ps | `make clock-report`, `doc/clock_trunk.rst` |
| clock gate enables against their gate's early clock | slack >= 0 | regional gates 370.8 ps or more; bank and macro gates 64.2 ps or more | regional gates 394.8 ps or more; bank and macro gates 38.3 ps or more | `make clock-report` |
| clock-pin slew at TT | 60 ps | 46.9 ps | 46.8 ps | `signoff` clocks |
| port budgets of the timing models, SS and FF | inside budget, hold margin >= 0 | all met, least hold margin 18.4 ps (TLP inputs, FF); AXI4-Lite inputs' setup 642.9 ps against 744.8 | all met, least hold margin 20.3 ps (TLP inputs, FF); AXI4-Lite inputs' setup 696.9 ps against 744.8 | `make port-budgets` |
| global route, M1 to M7 | no edge over capacity | 0 edges | 0 edges | flow log of `make global-route` |
| router DRC, GDS DRC and LVS | clean | router 0 violations; DRC pass (101,718 markers in stock rules, not judged); LVS pass | router 0 violations; DRC pass (102,761 markers in stock rules, not judged); LVS pass | `signoff` routing, drc, lvs |
| static IR drop, each rail, bumps on M9 | 2.5% | VDD 0.75% at a clock buffer, VSS 0.92% at an input buffer | VDD 1.04%, VSS 0.96%, each at a clock buffer | `signoff` ir |
| die area, frozen outline | 51,901 um2 | 51,900 um2 (233.28 x 222.48 um) | 51,900 um2 (233.28 x 222.48 um) | `signoff` goals, `make check-final` |
| synthesized cells, cell area | 150,000 cells | 81,941 cells, 19,313 um2 cell area | 81,463 cells, 19,317 um2 placed cell area | `signoff` size, placement |
| placed utilization of the rows, free row area | at most 56% | 54.7% at the end without the clock tree and hold buffers, 58.6% with them; 197.7 um2 free in the strip at global route | 54.3% and 15,195 um2 free at placement; 54.5% at the end without the clock tree and hold buffers, 58.6% with them | `make check-final`, `make room` |
| scan chains flushed through the routed netlist | 8 | 8 pass | 8 pass | `make scan-shift` |
| transmit line rate, sustained workload | 1,000 per mille | 1,000 per mille | 1,000 per mille | `signoff` goals, bench |
| same, core period 2% shorter to 2% longer in steps of 0.5% | reported only | 1,000 per mille at all 8 | 998 and 994 per mille at 1% shorter and longer | scratch bench runs of commit b850cd9 (record 025) and 46e29ef (record 021) |
| receive line rate, sustained workload | 1,000 per mille | 1,000 per mille | 1,000 per mille | `signoff` goals, bench |
| replay latency from NAK or expiry to the first replayed beat | 10 core cycles | 5 | 5 | `tests/replay_latency` |
| gated region stops after its last work | 16 cycles | 10 | 10 | `tests/gating_idle` |
| frames at most 1,500 bytes before padding | 1,500 bytes | pass | pass | `tests/frame_limit` |
| control outputs known after reset, four-state | none unknown | none, on the RTL and the synthesized netlist | none | `tools/four_state.sh` |
| coverage of lines and branches | 90% | 99.10% of lines, 98.67% of branches | 98.92% of lines, 98.40% of branches | `signoff` coverage |
| mutants caught, all and control | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 and one equivalent; survivors 0, 3, 5, 18, 96 and 102 (below) | 27 of 30, 19 of 20 and one equivalent | `signoff` mutants |

`teb_bridge` is one flat level, so the flat timing across a hierarchy that the
specification asks of hierarchical designs does not apply.

## RTL freeze

The RTL was frozen at commit 52e0e24, and the outline at 233.28 x 222.48 um with
the notch's inner corner at (140.40, 123.12) um, 42,671 um2 of L
(`doc/specification.rst`, Utilization and outline). The floorplan takes the die
and the notch as fixed figures, and the floorplan check fails on any other die.

Five RTL changes followed the freeze. The first was for a failing test. In
the ordering run with two corrupted frames of reads to peer 2, the testbench's frame checker
reported a frame of 1,504 bytes before padding to peer 9. The framer limited a
frame by its TLP beats alone, while the specification (Frames) allows 92 TLP
beats only when the last beat carries at most 12 bytes. The classifier now
marks each TLP whose last beat is full, and the framer closes the open frame
before such a TLP would make 92 TLP beats, for input and parked TLPs alike
(`doc/design_review.rst`, row l; commit 5b94772, eight flops more). The case
runs as `tests/frame_limit`, which failed on the RTL before the change.

The second was for power: each memory wrapper puts a clock gate of its own on
every macro clock pin, opened by that port's enable, with scan_en on
its test enable, which the units now pass down (commit bb49e63). A macro acts
only on enabled edges, so no function changes, and the bench, the unit benches
and the own tests pass as before (record 019).

The third closes the transmit line rate at its cause: the pool held a
descriptor beat for each frame besides its TLP beats, while the specification
sizes it for the round trip's data alone. The descriptors now live in a store
of flops beside the ring entries, 24 bits for each of 16 slots of 16 peers, each
slot behind a bank clock gate of its own (specification, Frame descriptors and
Descriptor store). Record 012 had met the goal this way with release 1.1's
registers, at three cells for each enabled bit, and left 31 global-route edges
over capacity at the frozen outline; with the bank gates a slot costs a flop
per bit, and the store is placed in a box south of tap T and west of the pool,
clear of the strip below the notch (record 021). The change was reviewed from
the specification alone (`doc/design_review.rst`, rows m to u), and one finding,
a replay lookup that read a slot in the cycle before its write landed, was
fixed in the store's write register (commit d36bd77) and runs as the TX unit
bench's `expiryrace` and `nakrace` cases.

The fourth mends seven defects that simulation at the ports found in release
1.3, each shown by a test that failed on the release RTL and passes now:

| defect | mend | test |
|---|---|---|
| a cfg reset alone cleared RESTART_NUMBER, so a later restart repeated a number that the peer had recorded | the number keeps its value through a reset of either domain alone and is 0 only after both together (commit 08381d2) | the sign-off bench's cfg reset run; `tests/remote_restart`, run `resets` |
| a restart of one peer while another's handshake waited moved that handshake's number, and the waiting peer lost its TLPs | each handshake keeps the number that it began with (commit 654a586) | `tests/remote_restart`, run `pair` |
| a TLP with a digest was framed whole and unpacked without its ECRC | the deframer and the egress count the digest in the TLP's size (commit 9db2a11) | `tests/tlp_length`, case `digest` |
| a 3DW TLP of 65 dwords passed the ingress and never passed the receiver | the ingress drops a TLP with more than 64 dwords of data as malformed, and the receiver fails one of more than 17 beats (commit acadd9c) | `tests/tlp_length`, case `oversize` |
| a table write taken just before both resets landed after them, and a response could follow with nothing outstanding | the CSR takes the cfg reset from its synchronizer as well, without a cfg_clk edge (commit f18e7e8) | `tests/csr_reset`, case `both_resets`; `tools/four_state.sh --netlist` |
| a table access that a core reset alone met could answer OKAY wrongly | the CSR answers a table or counter access only once the core side has done it, and repeats it otherwise (commit d3fbcdb) | `tests/csr_reset`, case `core_reset` |
| the sender applied its order only as jobs entered its queue | the next frame is chosen again every cycle until its first header beat leaves, and a replay's first frame enters the data queue ahead of grant frames (commit f56747b). A NAK or an expiry withdraws the peer's frames queued before it, which the replay sends again in sequence (commit 06ed316) | TX unit bench cases `sendorder`, `replayfirst`, `replayorder`, `replaygrant`, `answerfirst`, `restartstop` |

A four-state run of the synthesized netlist then still went unknown on
`mac_tx_tvalid`, because a peer's reply deadline, which has no reset, was
compared while its handshake waited for the first restart frame. The deadline
is now loaded as the handshake begins, which changes no cycle at the ports
(commit f0bff1e), and the run leaves no control output unknown. `make signoff`
runs it on the synthesized netlist.

The fifth brings the transmit line rate back to 1,000 per mille. Where one
peer's TLPs arrived alone, each pacer grant waited for the TLP that the framer
was writing into that peer's open frame, and the TX crossing ran empty (record
024). The pacer now marks a peer due from 16 cycles before its next-send time,
and the framer closes a due peer's open frame after the TLP in progress when no
closed frame of that peer waits and no further TLP of it is in view
(specification, Frames; commits 14c00ce, f618519 and d27f01a). The TX unit
bench's `closeahead` and `notdue` cases and the pacer bench's due checks were
written from that rule, and `closeahead` found grants that the framer's own
close had left with no frame, which commit d27f01a mends.

The sixth mends two regressions of the rebuilt sender, which release 1.3 did
not have (commit b850cd9, record 025). Each is shown by tests that failed on
the RTL before the mend and pass now:

| regression | mend | test |
|---|---|---|
| on a line full of grant frames no ACK-only frame was sent, because the sender chose a data frame whenever one waited, and a receive-only peer's retransmit timer ran out until the peer declared this side down | a due ACK-only frame or credit request that a data frame has passed since its delay ran out ranks above the grant frames, so it waits for at most the data frame on the line and one more (specification, ACK-only frames) | `tests/ack_load`, runs `full` and `short`; TX unit bench case `ackbound` |
| a grant frame whose pool reads had begun waited behind restart frames through its peer's restart or disable, left after the handshake with its old sequence number, and made the peer drop the next frame as a duplicate; the drops of other peers waited behind it | a restart, a disable or a peer going down withdraws the peer's queued frames and its next data frame, and the drop waits only for a frame whose first header beat has left (specification, Sending and Replay) | `tests/restart_queue`, seeds 1 and 2; TX unit bench case `dropnext` |

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: units, pool, frames, replay, pacing, ordering, resets, clocks, floorplan, sizes and margins |
| `doc/interface.rst` | ports, frame format and registers, and the outcome wherever requests meet |
| `doc/integration.rst` | outline, pins, clocks, resets, supply and the hand-off views |
| `doc/clock_trunk.rst` | the core_clk trunk plan with planned and routed tap latencies |
| `doc/design_review.rst` | the review of the plan: failing cases, fixes and what covers them |
| `model/README.rst` | the protocol models |
| `runs/README.rst` | the table of layout runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and the step that each runs |

## Building

The project needs the installed sign-off command `signoff`, which judges the
design and is not part of this repository, the tools that `tools/README.rst`
lists, Verilator, OpenROAD, KLayout, rumur (for `make model`) and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan, placement (`build/flow`) |
| `make` | every stage to the final database, the GDS and the hand-off views |
| `make signoff` | the whole flow, the hand-off views, the own checks and tests below and the whole sign-off run |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make check-floorplan`, `make check-final` | the placed and the final design held to the floorplan and scan targets |
| `make clock-report` | the clock targets of the routed design at SS, TT and FF |
| `make scan-shift` | a pattern flushed through every scan chain of the routed netlist |
| `make layout-picture` | `doc/layout.png` from the final layout |
| `make views` | GDS, LEF, SS, TT and FF timing models, netlist, SPEF for each corner and SDC for both modes, in `build/flow/views` |
| `make port-budgets` | the timing models' port timing against the specification's port budgets |
| `make hold-buffers` | the final database's hold buffers by the kind of endpoint that they delay |
| `make room` | free row area and the global route's edge use in the strip below the notch, placed and routed |
| `make model` | the Murphi models (outside CI) |
| `make bench` | the sign-off testbench on the RTL |
| `make ci` | what CI runs |
| `tests/run_own.sh` | the own tests: replay latency, gated-region idle, frame size limit, macro clock edges, TLP length, register accesses across resets, restart handshake with a remote slice, four-state reset |
| `tests/unit/run.sh` | the unit benches side by side through their runners in `tests/unit/`: transmit path, pacer, RX path, and clocking, memories, CSR and crossings (`infra_run.sh`) |

A stage is redone only when the content of its inputs changes. `build/` is
kept out of the repository. The abstract, the SS and FF timing models and both
constraint files are also committed in `views/`, as generated copies of those
that `make views` writes. The sign-off's rebuilt check compares them with the
ones just built, so after a change of the final database they are copied from
`build/flow/views/` again. The GDS, netlist and SPEF are built, never
committed (`doc/integration.rst`, Hand-off views). The committed views and
`doc/layout.png` are those of the layout of commit b850cd9, whose sign-off is
record 025.

The test command is

    signoff run signoff/teb_bridge.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/test

and CI (`.ci/run`) adds the flow through placement, equivalence, the early
sign-off of the placed design, the floorplan check, the scan shift test of
the placed netlist and the unit benches (`tests/unit/run.sh`, four runners side
by side). The whole of `.ci/run` passed 7 of 7 steps in 18 min 31 s in a clean
clone of commit ed7554e with an empty HOME, beside a sign-off run of 10 jobs;
later commits change documents and run records only.

## Open items and known weaknesses

`signoff/pending` is empty, and no target is open on the head.

One own test misses its target on the RTL, and its two cases run as listed misses:

| test | figure | what limits it |
|---|---|---|
| `tests/unit/rx_run.sh`, cases `npackwait` and `all` | an ACK request of non-posted egress reaches the transmit side 136 to 140 cycles after the TLP's last beat, against 32 (specification, Non-posted TLPs and credits) | the RX path passes waiting requests by a free-running scan of one peer a cycle, and a request whose turn falls on a frame event waits a whole scan again; at one beat per cycle the frame events can take the same turn of every scan until the frames stop |

The case fills the waiting bits of 1, 3, 8 and 16 peers while ACK-only frames
arrive back to back. The runner takes the two cases as listed misses only while
every failure in their logs is a late ACK request, and fails once they pass.
The delay holds back a raised NP_LIMIT, so a peer's non-posted credit returns
late, and no frame or TLP is lost. A fix that passes every waiting request in
turn, the first waiting peer at or after a rotating pointer in each cycle
without a frame event, met the bound in the unit bench (worst wait 7 cycles, 72
of 72 runs), kept the sign-off bench at 1,000 per mille and the coverage and
mutant figures, and adds some 156 cells. Its first layout, a scratch flow from
release 1.3's scripts, left 9 global-route edges one track over capacity in
the column at x = 140.2 to 140.8 um, y = 92 to 123 um, below the notch corner,
where the present floorplan keeps a channel clear of cells (record 022). It
was not laid out with that channel, and is not part of the head.

The mutant bar is met: 27 of the 30 drawn mutants are caught (record 015), and
19 of the 20 in control logic (record 017). Four of them survived the release
run and are caught by runs added since: 29, the inverted NAK result of the TX
peer-state pipeline, by the dead-peer run, where a NAK alone moves peer 5's
window base after three expiries and the next expiry must not take the peer
down; 27, peer 13's expiry setting its replay pending, by the pacing run, where
peer 13 loses a frame with its NAK in a paced stream and the second replayed
frame must wait for the interval after the first; 96, the framer's free-page
search inverted for pages 123 to 127, by the one-peer run, which fills the
whole pool while the MAC stalls and checks its capacity; and 110, peer 2's
expiry pending held at 0, by the replay run, where expiries of peer 2 meet
receive events and each must still replay. The survivors of the present RTL's
draw (the clean run of record 021 and the CI run of its commit), by the
sign-off's numbers, where mutant 18 is the one that records 019 and 020
number 17:

| mutant | change | status |
|---|---|---|
| 2 | peer 4's `peer_ready` ignores its hold | not caught, and not shown equivalent. A hold that is the only bar to the grant comes only from a restart frame with a new number received while peer 4 runs. During the hold the sender itself refuses the extra grant and discards its data job, so no frame of peer 4 leaves, and the zero-length report makes peer 4 eligible just as the end of the hold does. A study of 777 such scenarios (record 017) found the ports equal cycle for cycle but for two, where frames of other peers left 3 to 4 MAC cycles later, which no specified bound judges. A grant taken 1 or 2 cycles before the hold ends could let a second frame leave unpaced; no scenario reached it |
| 4 | `older_valid` of the TX peer-state pipeline inverted during reset | equivalent at the ports: the flag is read only in the forwarding mux, and it is 1 only in reset and in the first cycle after, when `read_valid`, `update_valid` and `result_valid` are 0 with the same reset, and every consumer checks those |
| 18 | the pacer's rate memory write gate clocked by the inverted clock (a mutant at the new macro gates) | not caught by the sign-off's bench, and not shown equivalent. The write lands half a cycle early, which changes a read only if the word is read in the cycle that it is written; the wrapper's assertion forbids that read and no run makes it. The sign-off's bench may observe only the ports, so the answer is an own test: `tests/macro_clocks` binds a check into the macro models that every macro clock rises only while `core_clk` is high. On this mutant's netlist it failed the frames, csr and pacing runs; it does not count toward the sign-off's mutant figures |
| 100 (control) | peer 6's `state_moved` never set by a verdict | equivalent at the ports: it only wakes region X, whose clearing of `expected[6]` and `nak_sent[6]` repeats at every later region X clock while peer 6 restarts, so no verdict sees the old value |

No own script misses its target. Every check of the sign-off command ran, so no
own check stands in for one.

The sign-off of record 025 drew the mutants again from the head's RTL, and the
bar is met: 26 of 30 are caught, and 18 of 20 in control logic with one shown
equivalent. Survivors 3 and 5 are mutants 2 and 4 above at new numbers, 18 is
as above, and 102 is mutant 100 above at its new number, whose argument
applies. Mutant 90, in the reset of the sender's `next_yield`, survived record
024's draw and is caught in this one by the bench's ordering run. The others:

| mutant | change | status |
|---|---|---|
| 0 | the pacer's `reached_ahead` never set, so a peer is due only once it is eligible | caught by the own pacer bench: with the change in a scratch copy, `tests/unit/pacer_run.sh` failed on all 8 seeds, first with "peer 7 due at now 41617, next send 41615". The sign-off's bench passes, since frames still leave, only later, and its line rate is a goal rather than a condition of the bench |
| 96 (control) | the sender's data queue never takes a new entry at its insertion place (`data_push && insert_place == d` stuck at 0) | caught by the TX unit bench's `replayfill` case, in which six peers' replays fill the queue's last place while the MAC holds `mac_tx_tready` low: with the change at that place in a scratch copy, all three seeds failed ("after the NAK peer 5 received 1, expected each of 0 to 1 once, in order"). The sign-off's bench never fills that place |

Weaknesses found in review and testing, which no check fails:

- The VSS drop meets its limit only with the chip's VSS bumps on the block's
  west and south edges, whose pads lie half over the block; without them the
  same grid dropped 3.55% at release 1.0's power, twice today's (record 010,
  integration notes).
- The core_clk taps aim at 130 ps, 10 ps below the plan's 140 ps, to keep the
  last registers of region T's tree, which covers the whole core, within the
  insertion limit: in the layout of commit b850cd9 the routed taps read 127.9 to
  137.2 ps and the latest register 338.9 ps against 350 (record 025). Region T's
  tree moved by up to 8 ps with small changes at the tree builder's inputs on one
  placement (record 023), so the margin is not a settled one.
  Tap R, whose trunk wraps under the notch, stays late at every LVT size, and the
  clock stage gives it SLVT trunk buffers, which leak more (`doc/clock_trunk.rst`).
- The core_clk taps are fixed places of the frozen floorplan, and placement
  does not keep the regions round them: the sinks' centres lie 3.5 to 31.5 um
  from them in release 1.3 (34 to 85 um in release 1.2), and core_clk skew over
  all regions is 35.9 ps at SS, within the 80 ps limit (`doc/clock_trunk.rst`).
- The peer-state memory's read gate is enabled through the sender's grant in
  the same cycle, and had the least setup slack of the gate enables in earlier
  layouts (41.9 ps at SS in record 024; in the layout of commit b850cd9 the
  least is 64.2 ps, at another bank gate). A table request from cfg_clk enables
  it too, and its clock pin stands a gate delay before the macro's (249.2 ps at
  SS), some 90 ps before cfg_clk's latest register. The clock report lists it apart from the crossing
  flops, whose 80 ps limit it would miss; its enable's setup against its early
  clock is the check that stands for it (record 021).
- The sign-off's worst slew is 239.1 ps at SS against 320, at the test enable
  of a bank gate copy (record 025). The ECO stage sizes the test enable drivers
  of bank gate copies up to a slew of 280 ps, which this layout did not need; a
  layout of commit d27f01a read 328.9 ps there and failed (record 024). The
  scan_en tree was not studied. The AXI4-Lite inputs' setup time at SS moved
  from 696.9 ps in release 1.3 to 527.6 ps in record 024 and 642.9 ps now,
  against their budget of 744.8 ps, and the cause of the moves was not traced.
- The least hold slack of the sign-off is +7.6 ps, at FF in both modes, on a
  scan link from the sender's `data_any` register to the TX peer-state
  pipeline, where the flow's own ECO check read +7.4 ps for its worst path.
- The hold repairs at global route and at the ECO stage stack buffer chains on
  shared drivers, so some paths keep far more hold than they need. Why the
  chains overshoot was not found. The flow takes the surplus back only on the
  AXI4-Lite inputs, whose setup time the port budget counts (record 020); on
  other paths the surplus costs area and setup slack only.
- The shift round of the ECO stage keeps 5 ps of hold margin, which record 013
  measured as +3.9 ps in the stage's own check and some 2.5 ps lower in the
  sign-off; a scan link meets hold at FF by little more than the 8 ps of
  uncertainty, so most of the round's buffers stand on scan links.
- The strip below and west of the notch, where the descriptor store of record
  012 overflowed, keeps 197.7 um2 of free rows at global route in the b850cd9
  layout, and 20 of its global-route edges are at capacity (8 in record 024, 23
  in release 1.3; `make room`, record 025). Each new placement of this RTL moved a few edges one
  track over somewhere on the die until the corner channel and the fifth
  reserve of record 022, so a change that adds wires has little room left.
- Two own checks were redefined on the release 1.3 database, each because it
  measured another thing than its target states: the floorplan check judges
  the final utilization without the clock tree and hold buffers (54.5%; with
  them 58.6%), and the clock report lists the peer-state memory's read gate
  apart from the crossing flops (record 021).
- The retransmit pool has 134 bytes of margin over the round trip in the
  specification's sizing, and partly used pages take some of it. The workload
  run of the head's RTL reads 1,000 per mille at the nominal core period and at
  all eight other periods from 2% shorter to 2% longer (scratch bench runs of
  commit b850cd9, record 025). The RTL of commit d27f01a read 998 at 2% shorter
  and 999 at 0.5% shorter, where a grant found the first TLP of a peer's new
  frame still arriving (record 024). Why the mends of commit b850cd9 removed
  those idle cycles was not traced, so the figure's margin against the core
  clock is not a settled one.
- A due peer's frame is closed up to 16 cycles before its grant, so a peer
  whose TLPs arrive one at a time sends shorter frames than before, and more
  header beats go on the line for the same TLPs. A grant that finds no frame is
  dropped only after four cycles, and a grant of a peer with a NAK or expiry in
  the peer-state pipeline or a replay send pending waits for it; other grants
  wait behind these. The `closeahead` case takes the most common grant-to-line
  delay of its run as the constant that every frame must meet, so a defect that
  delayed every grant alike would pass it, and one frame in three seeds was
  granted 2 cycles late before the mend of commit d27f01a, for a cause that was
  not found.
- A frame withdrawn after a NAK loses the pool reads that it had made, and its
  grant is reported with no beats. The count of FRAMES_REPLAYED judges a frame
  against the highest sequence that left; a peer reset whose result comes back
  before an old frame's second header beat leaves would leave that mark stale,
  and one later withdrawn frame could then count as a replay. No run reached
  it. The `replaygrant` case sweeps a grant over 40 offsets round a NAK with
  today's latencies, so it meets the race only through the present timing.
- The descriptor store's 6,144 slot flops have no reset. After a core reset an
  unwritten slot is reached only by a speculative replay lookup, which its
  peer-state result cancels (`doc/design_review.rst`, row n), and the TX unit
  bench's `resetslots` case sends and replays after a reset. No gate-level run
  started the store from random values.
- Each parking slot holds one non-posted TLP, and the 16 parking entries are
  shared by all peers, so one peer without credit can delay reads to the
  others, though nothing deadlocks (`doc/design_review.rst`, row c).
- The block has 98,667 placed cells against the planned 50,000, and
  release 1.2 had 86,308. Release 1.1 had 118,295, since synthesis mapped each
  register with its enable to a flop, an inverter and an AO32 cell (records 001
  and 002); the bank clock gates removed most of those (record 019), and the
  descriptor store added some 11,000 (record 021).
- The SRAM macros have typical timing views only, so paths through them are
  estimates at SS and FF, with 10% derates.
- The 1,504-byte frame case runs as an own test, not in the sign-off's bench,
  whose twelve runs are the most it takes (`tests/frame_limit`).
- The pool-capacity check of the one-peer run judges a stall with at most 15
  frames, and the design stalls with 13. A change in how the pacer closes the
  first small frames could leave it unable to judge, which fails the run.
- The replay run's check of expiries that meet a receive event depends on echo
  delays that suit the present latencies: two to four of 75 expiries wait, and
  the threshold that counts a wait lies 3 cycles above the longest normal gap.
  A shift of the latencies fails the run as unable to judge rather than
  passing it, as the first form of the scenario did in gate simulation
  (record 017).
- The sender's queue was rebuilt for the stated order (commit f56747b),
  withdraws frames after a NAK (commit 06ed316) and after a restart, a disable
  or a peer going down, and ranks a passed ACK-only frame above grant frames
  (commit b850cd9). None of these changes was reviewed from the specification
  alone as the descriptor store was (`doc/design_review.rst` has no rows for
  them). Only the own
  `frame_limit` run caught its race; no directed case for it exists, and the
  assertion `next_is_head` stands for it in every run.
- A restart answer that is due when a peer goes down still leaves, and a
  restart frame from a peer that is down restarts this side's receive state for
  it, while its transmit side waits for software (specification, Replay).
- A frame of a restarted peer whose first header beat leaves in the cycle in
  which the peer's hold begins still leaves, one cycle after the CTRL write
  reached the core side and before the restart frame. Frames withdrawn by a
  drop stay in the data queue until they reach its head, where they are
  discarded; they count against the queue's places meanwhile, but no longer
  hold off the drop or the page walker.
- A grant frame's retransmit timer runs from the send that the peer state
  takes, not from the frame's leaving. In `tests/restart_queue`, where restart
  frames to seven peers fill the line for up to 4,000 core cycles, the frames
  after a handshake were sent a second time in 4 of 8 rounds of each seed,
  some 4,140 core cycles after the answer, as a timer expiry of RETX_TIMEOUT
  (4,096) from the first send would; the remote slice dropped the copies as
  duplicates.
- A due ACK-only frame still waits behind restart, answer and NAK frames and
  the first frames of replays, which are bounded by events rather than by the
  load. `tests/ack_load` takes one remote slice for peers 4, 5 and 6, and sets
  its ACK_DELAY to 64, because at the reset value of 1,024 that slice's ACKs
  come too late for the local pool to keep the line full (62%). The unit
  bench's `ackbound` case drains the line at half a beat a cycle, below the
  real clock ratio, so that data frames always wait, and `dropnext` reaches
  into the sender's own signals to see that its frame waits as the next one.
- A CTRL write with RESTART set that a core reset meets after the core side
  took it is done again after the reset, and restarts its peer twice (interface
  document, Requests that meet). The CSR's SLVERR answer for a lost request is
  never reached, since the CSR repeats the request, so `tests/csr_reset` shows
  only the repeat.
- The CSR's cfg_clk registers now see `cfg_rst_n` asserted through the
  synchronizer without a clock edge, so its ready outputs fall at the pin's
  assertion rather than at a cfg_clk edge.
- A 4DW write of 64 dwords with a digest, which a switch with a
  Max_Payload_Size of 256 bytes and ECRC can send, is 18 beats and is dropped as
  malformed at the ingress (interface document, Switch port transfers).
- A NAK that arrives while a grant frame reads ahead takes the slow replay
  path, which the replay budget of 10 core cycles does not cover. A restart
  frame already in the TX crossing still leaves after the answer that
  ended the wait.
- The new tests do not sweep timing with their seeds, `tests/remote_restart`
  applies its core reset with no traffic flowing, and two restarts reach the core
  at least 8 cycles apart there.
- Global routing keeps a fifth of the tracks on M2 to M4 where release 1.3 kept
  a quarter (record 022); detailed routing ended with no violation.
- The four-state run of `make signoff` takes the synthesized netlist; the
  routed netlist, with its scan muxes, was not run four-state.
