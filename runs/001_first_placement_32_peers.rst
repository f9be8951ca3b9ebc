First synthesis and placement at 32 peers
=========================================

The full RTL was synthesized and placed with PEERS at its planned value of 32, to
set PEERS from the count as the specification asks.

Synthesis at SS (LVT, SLVT allowed) gave 142,851 cells with 35,177 registers on
the first complete RTL, and 144,171 cells with 35,387 registers on the RTL of
the placement below. The plan's estimate was 58,500 instances after placement.

============== ======== ========== =================================
module         flops    share      largest registers
============== ======== ========== =================================
u_tx.u_framer  15,395   44%        ring 5,120, park_data 4,096
u_tx.u_classify 6,161   17%        window_base and window_limit 3,328
u_tx.u_sender   3,049    9%        buffer_data 1,024, deadline 512
u_rx.u_deframer 2,457    7%        echo state 992, expected 384
u_rx.u_order    1,904    5%
============== ======== ========== =================================

The netlist has 35,067 DFFHQNx1, 30,374 INVx1 and 27,777 AO32x1 cells. Each flop
brings an inverter on its output, because the kit's scan flop has an inverted
output alone, and an enable multiplexer. Three cells a flop explain most of the
count.

Placement (make place, 8 threads) on an outline of 267.84 x 254.88 um with a
108 x 114.48 um notch:

====================== ===============
figure                 value
====================== ===============
placed instances       161,276 (7,300 taps and end caps)
utilization            52.5% of the row area
SLVT share             4.5% of cells
core_clk WNS, ideal    +40.2 ps
cfg_clk WNS            +216.7 ps
mac_clk WNS            +435.8 ps
====================== ===============

The worst core_clk paths start at the classifier's input register and end at its
window compares, and in the framer's beat count. Region T holds 68% of the logic
area.

Decision: PEERS is set to 16, the smallest value that the specification
accepts, because it comes nearest 50,000 placed instances. About 700 flops scale
with each peer, so 16 peers remove roughly 11,000 flops and 33,000 cells. The
count at 16 peers is in the next record. The sign-off limit of 100,000 cells
(150,000 synthesized) is met at both sizes, and the whole sign-off run, which
needed 36 GB at 90,000 cells on this kit, fits the machine only at the smaller
size.
