Transmit line rate in the sustained workload
============================================

The sign-off goal is ``bench_tx_line_rate_permille`` of at least 1000 in the
bench's workload run: a beat on mac_tx in every mac_clk cycle of the sustained
window. The bench has no seed, so each figure below is one deterministic sample.
Ten runs with the core period moved within its 1% gave the same figures.

================================= ================= =====================
design                            tx_line_rate      notes
================================= ================= =====================
32 peers                          900               pool empty of pages
16 peers, RTL as committed        996               50 idle of 14,889 mac cycles
pages freed behind an open frame  993               reverted
frame open merged into first beat 993               reverted, 43 ps worse timing
ACK_DELAY reset value 256         997               not adopted
================================= ================= =====================

A trace of the 16-peer run shows why the line idles. The pool runs nearly full:
7.8 of 128 pages are free on average, and ingress is not ready in 37% of the core
cycles, about 3,250 for lack of pages and 4,400 for the framer's own pace. Pages
are held about 1,420 core cycles from allocation to free. Most of that is the
ACK cadence of this traffic: the ACK of a frame first rides back 529 mac cycles
after the frame is sent, because frames to one peer follow each other faster
than the fastest ACK return of about 273 mac cycles, so only 42% of the frames
catch the next frame's ACK. Partly used pages take up to 14 beats a peer.

Every idle gap in the trace comes when the pool is nearly full and the only peers
with a frame were just served by the pacer. The grant that ends the gap waits 20
to 35 core cycles before its header leaves, because the peer's open frame closes
only when the TLP being written ends.

Freeing pages sooner did not shorten those gaps, and merging the frame-open step
into the first data beat did not change the ingress stalls, since the pool and
not the framer limits the line. Both were taken back. A third attempt shortened the ACK cadence itself, with
ACK_DELAY reset to 256 cycles in place of 1,024, in a scratch copy. It gained one
per mille, because most ACKs already ride on data frames before the delay runs
out, and it would cost up to four times the ACK-only line share, so it was not
adopted. The cause that remains is
the time from a grant to the close of an open frame, together with the pool's
margin: the specification sizes the pool for the round trip with 134 bytes to
spare, while descriptors and partly used pages take more than that. The goal
stays open in signoff/pending with its best figure, 996.
