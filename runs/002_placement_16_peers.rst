Synthesis and placement at 16 peers
===================================

PEERS was set to 16 after the first placement at 32 peers (record 001), and the
flow was run again from synthesis (make place, 8 threads, 51 s in all).

========================== ============ ============
figure                     32 peers     16 peers
========================== ============ ============
synthesized cells          144,171      100,458
registers                  35,387       25,501
synthesized area (um2)     28,362       21,981
placed components          161,276      114,676
die (um)                   267.84 x 254.88  233.28 x 218.16
notch corner (um)          159.84, 138.24   140.40, 120.96
utilization of the rows    52.5%        49%
core_clk WNS, ideal clocks +40.2 ps     +38.8 ps
cfg_clk WNS                +216.7 ps    +162.5 ps
mac_clk WNS                +435.8 ps    +415.5 ps
========================== ============ ============

Each peer removed took about 620 registers and 2,700 cells. The remaining 15,500
registers that do not scale with PEERS are the parking buffer, the crossings, the
queues, the sender's beat buffer and the pipelines. The count stays twice the
planned 50,000, for the reason record 001 gives (three cells a flop). It is
within the sign-off size limit.

The outline follows from the synthesized area at 54% of the free area, as
flow/settings.tcl derives it. It is not yet frozen: the RTL still changes.
