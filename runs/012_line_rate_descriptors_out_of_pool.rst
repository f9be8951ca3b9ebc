Transmit line rate: frame descriptors out of the pool
=====================================================

The workload run of the testbench left the transmit line idle for 50 of 14,889
mac cycles (``bench_tx_line_rate_permille`` 996, record 004). A trace of that
run shows the pool nearly full at every gap: the writer waits for pages, the
sender has no frame left, and the one peer with data is still writing its TLP.
A scratch copy with 64 beats added to the pool (136 pages, which the frozen
macros cannot hold) gave 1000, so the pool's room sets the figure, not the
pacer or the framer's pace.

Each frame held in the pool took a descriptor beat, and the workload's frames
of about 17 TLP beats gave 6% of the pool to descriptors. This fourth attempt
acted on that cause. The descriptors moved into flops beside the ring entries
(16 peers x 16 slots x 26 bits), so that a frame in the pool is its TLP beats
alone, and the sender took the descriptor with the ring lookup and passed it
through four stages beside the pool's read pipeline. A grant that met a TLP
being written closed the frame at its last whole TLP, and a frame that a grant
waited for closed with the last beat of its TLP, two cycles sooner. The change
was reviewed like the plan (eight failing cases, four of them of high
severity, each fixed in the attempt) in a scratch checkout of commit f0b6338.

================================ ======== ===== ============= =====================
RTL                              tx_line  idle  ordering run  notes
================================ ======== ===== ============= =====================
committed                        996      50    pass
pool of 136 pages (scratch)      1000     0     not run       macros not frozen
descriptors out, split           999      11    fail          1,504-byte frame
plus 92-beat rule                999      11    fail          credit request late
plus TLP-end close, two-level    997      43    fail          taken back
plus TLP-end close               1000     0     fail          credit request late
plus parked credit count         1000     0     pass          bench, mutants, own tests
================================ ======== ===== ============= =====================

On the bench the last row met the goal, and the bench, the own tests, coverage
(98.3% of lines, 97.6% of branches) and the mutant bars (86.7% and 75.0%)
passed. With the core period moved within 1% the figure read 997 to 1000,
against 992 to 999 for the committed RTL.

The cost came in the layout. Synthesis gave 125,536 cells and 32,281 registers
(area 25,729 um2) against 100,458, 25,501 and 21,981 um2, and its ideal worst
slack fell from -63 to -101 ps. The floorplan stage of the frozen outline then
asked for 41,596 um2 of free area at the target utilization, against the
33,259 um2 that the rows hold. Placement reached 57% of the die and global
route left 31 gcell edges over capacity, all horizontal ones in the strip
just below and west of the notch's inner corner at (140.4, 123.1) um, where
the TX crossing and the pool's channel mouths meet. Setup at global route was
+9.8 ps on core_clk (+41 ps for the committed RTL).

::

    violation type: Horizontal congestion
        comment: capacity:12 usage:16 congestion:4
        bbox = (140.2200, 119.1300) - (140.7900, 119.7000)
    global route overflow: 31 gcell edges

The attempt was not adopted: the frozen outline has no room for 6,800 more
registers, and closing the layout around them was not possible in the time
left. The goal stays open in ``signoff/pending`` with the committed figure of
996. Of the two faults that the attempt's timing exposed, the 1,504-byte frame
lies in the committed RTL too and was fixed there on its own (design review
row l, ``tests/frame_limit``). The late credit request did not: in the
committed RTL the request left 4,932 core cycles after the read began to wait
without credit, inside the specified 4,096 to 5,120 and the frame's way to the
line, and the testbench now measures the wait from that point rather than
from the read's acceptance.
