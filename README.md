# teb_bridge

`teb_bridge` is the TLP-over-Ethernet bridge slice of a PCIe extension chip. It
packs PCI Express TLPs from the switch port into Ethernet frames for up to 16
remote slices, keeps them in a 16 KiB retransmit pool until they are
acknowledged, replays them go-back-N after a NAK or a timeout, paces each peer
by its measured round trip, and delivers the TLPs of received frames to the
switch port in PCI Express order. It is built flat in ASAP7 at 1.125 GHz from
SystemVerilog to GDS, with 14 SRAM macros and an L-shaped outline around the
MAC/PCS macro.

![layout](doc/layout.png)

The picture shows the final layout without its supply grid (`make
layout-picture`): the retransmit pool at the south-east under the notch, the
payload memories in the north-west and the peer-state memories in the
south-west corner.

The block is **not signed off**. The last whole sign-off run, record 008 in
`runs/`, ended SIGNOFF FAIL: 23 checks passed, and the IR drop, two hold paths
in shift mode, two shift-mode constraint items, the floorplan fault and the
record failed, while the transmit line rate stayed open. The fault and the
record were mended after the run and passed on their own. The two constraint
items were mended by taking two lines out of the shift constraints, which turns
them into shift-mode hold misses, open under slack. Every open item
stands in `signoff/pending` with its figure and reason.

## Targets and results

Figures are at SS unless a corner is named, from the routed database of run 008
at commit 4587d4b, measured by the sign-off command (`signoff`) or by the
project's own script or test named in the last column.

| target | limit | result | measured by |
|---|---|---|---|
| core_clk 1.125 GHz, setup at SS, TT, FF, both modes | slack >= 0 | +35.6 ps worst (func, SS) | `signoff` slack |
| hold at SS, TT, FF, both modes | slack >= 0 | func +5.1 ps worst; shift mode -2.1 ps at FF on 2 scan_in paths in the whole run, and 204 endpoints with the present shift constraints (open) | `signoff` slack |
| core_clk insertion, every flop and macro | 350 ps | 338.5 ps (SS) | `make clock-report` |
| core_clk skew over all regions, gated or not | 80 ps | 17.9 ps (SS), at most 17.9 ps at any corner | `make clock-report` |
| cfg_clk insertion, and within core_clk at the crossing flops | 420 ps, 80 ps | 333.9 ps, 16.4 ps | `make clock-report` |
| mac_clk insertion and skew | 350 ps, 80 ps | 146.9 ps, 4.6 ps | `make clock-report` |
| trunk taps against their plan of 140 ps | +-20 ps | 137.6 to 146.5 ps | `make clock-report`, `doc/clock_trunk.rst` |
| clock gate enables against their gate's early clock | slack >= 0 | met by 404 ps or more | `make clock-report` |
| global route, M1 to M7 | no edge over capacity | 0 edges | flow log of `make global-route` |
| router DRC, GDS DRC and LVS | clean | router 0 violations; DRC pass on 111 of 552 windows (75,426 markers in rules that stock blocks break, not judged); LVS pass | `signoff` drc, lvs |
| static IR drop, each rail, bumps on M9 | 2.5% | VDD 3.85%, VSS 16.6% (open); at best 2.64% and 3.99% on scratch databases (record 009) | `signoff` ir |
| utilization of the free area | 54% | 53.0% placed, 55.2% final | `make check-floorplan`, `make check-final` |
| SLVT share of the cells | 28% | 1.9% | `make check-final` |
| synthesized cells | 150,000 | 100,458 | `signoff` size |
| scan chains flushed through the routed netlist | 8 | 8 pass | `make scan-shift` |
| transmit line rate, sustained workload | 1,000 per mille | 996 per mille | `signoff` goals, bench |
| receive line rate, sustained workload | 1,000 per mille | 1,000 per mille | `signoff` goals, bench |
| replay latency from NAK or expiry to the first replayed beat | 10 core cycles | 7 | `tests/replay_latency` |
| gated region stops after its last work | 16 cycles | 10 | `tests/gating_idle` |
| control outputs known after reset, four-state | none unknown | none | `tools/four_state.sh` |
| coverage of lines and branches | 90% | 98.4% of lines, 97.5% of branches | `signoff` coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `signoff` mutants |

The transmit line rate misses its goal by 4 per mille. Three attempts in record
004 (pages freed sooner, a frame opened with its first beat, a shorter ACK
delay) gained at most one per mille. What limits it is the pool's margin over
the round trip, which descriptors and partly used pages use up, together with
the time from a grant to the close of a peer's open frame. It stays open in
`signoff/pending` with its best figure.

`teb_bridge` is one flat level, so the flat timing across a hierarchy that the
specification asks of hierarchical designs does not apply.

## RTL freeze

The RTL is frozen at commit 52e0e24. The outline derived from it at 54%
utilization is 233.28 x 222.48 um with the notch's inner corner at (140.40,
123.12) um, 42,671 um2 of L (`doc/specification.rst`, Utilization and outline).
A later RTL change needs a reason from a report, a review or a failing test.
The last change before the freeze wrote the TX peer-state pipeline's per-peer
copies as a loop over the peers. Verilator 5.046 drops the negative offset in
the form that Yosys writes for a part-select with a variable base, so the
mutant runs of the sign-off failed with no mutant on. The synthesized netlist
did not change.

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
| `make signoff` | the whole flow, the own checks below and the whole sign-off run |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make check-floorplan`, `make check-final` | the placed and the final design held to the floorplan and scan targets |
| `make clock-report` | the clock targets of the routed design at SS, TT and FF |
| `make scan-shift` | a pattern flushed through every scan chain of the routed netlist |
| `make layout-picture` | `doc/layout.png` from the final layout |
| `make model` | the Murphi models (outside CI) |
| `make bench` | the sign-off testbench on the RTL |
| `make ci` | what CI runs |
| `tests/run_own.sh` | the own tests: replay latency, gated-region idle, four-state reset |

A stage is redone only when the content of its inputs changes. `build/` is
kept out of the repository.

The test command is

    signoff run signoff/teb_bridge.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/test

and CI (`.ci/run`) adds the flow through placement, equivalence, the early
sign-off of the placed design, the floorplan check and the scan shift test of
the placed netlist.

## Open items and known weaknesses

`signoff/pending` lists each open item of the sign-off with its figure:

| item | figure | what limits it, and the fix |
|---|---|---|
| `goals`: transmit line rate | 996 per mille, goal 1,000 | the pool's margin over the round trip and the time from a grant to the close of an open frame; three attempts in record 004 |
| `ir`: static IR drop | VDD 3.85%, VSS 16.6%, limit 2.5% | the row under the notch's edge has a rail without vias east of x = 135.3 um, and bumps across the edges were not counted; three attempts on scratch databases reached 2.64% and 3.99% (record 009), limited by the corner macro's grid below M8 and its distance to a VSS bump, and stay out because the first moved the outline |
| `slack`: hold in shift mode | 204 endpoints by the flow's timer, worst -77.3 ps | cfg_clk_out, the scan flops' unused D inputs (up to -25 ps) and 2 paths from scan_in (-2.1 ps); the shift constraints of the whole run cut hold at those D inputs and gave cfg_clk_out its own output delay, which the checks constrained and sdc rejected, and were changed after it; the fix is a hold round under the shift constraints at the ECO stage |

No own script misses its target. Every check of the sign-off command ran, so
no own check stands in for one.

Weaknesses found in review and testing, which no check fails:

- The retransmit pool has 134 bytes of margin over the round trip in the
  specification's sizing, and descriptors and partly used pages take more, so
  the pool limits the transmit line rate (record 004).
- Each parking slot holds one non-posted TLP, and the 16 parking entries are
  shared by all peers, so one peer without credit can delay reads to the
  others, though nothing deadlocks (`doc/design_review.rst`, row c).
- The block has about 114,000 cells against the planned 50,000: synthesis maps
  each register with its enable to a flop, an inverter and an AO32 cell
  (records 001 and 002).
- The SRAM macros have typical timing views only, so paths through them are
  estimates at SS and FF, with 10% derates.
- The RX crossing's abort path, a mac reset in the middle of a received frame,
  is not reached by the bench (coverage, `rtl/teb_rx_crossing.sv`).
- Eight drawn mutants survive, four of 30 and four of the 20 in control
  logic, within the bars: among them a grant to a held peer refused one cycle
  later, the older-event flag during reset, an inverted payload write clock
  with no same-address read in the next cycle, and a change of replay order
  only (`build/signoff/full/mutants/mutants.csv` of a whole run).
