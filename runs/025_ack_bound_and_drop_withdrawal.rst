ACK-only frames on a full line, frames held through a restart, and the layout
===============================================================================

Simulation at the ports found two regressions of the sender's queue as
commit f56747b rebuilt it, where the next frame is chosen again every cycle
until its first header beat leaves. Release 1.3 had neither. This record gives
their causes, the mend of commit b850cd9, the tests written for them, and the
layout and sign-off of that commit.

ACK-only frames on a full line
------------------------------

The sender chose a data frame whenever one was queued or next and no control
frame other than an ACK-only frame waited. On a line kept full by the pacer's
grants that holds in every cycle, so an ACK-only frame, and a credit request,
which shares its candidate, never left while the load lasted. A remote peer
that only sends to this side then saw no ACK progress, its retransmit timer ran
out, and after DOWN_LIMIT expiries in a row it declared this side down.

A due ACK-only frame or credit request is now marked once the second header
beat of a data frame leaves after its delay ran out, and a marked one ranks
above the grant frames, below restart, answer and NAK frames. It waits for the
data frame on the line and one more at most (specification, ACK-only frames).

Frames held through a restart
-----------------------------

A restart, a disable or a peer going down starts a drop, which waited until
the peer's queued data frames had left. A queue head whose pool reads had
begun was never discarded, and it ranked below the restart, answer and NAK
frames that are chosen again every cycle. With restart frames to other peers
filling the line, such a head waited through its own peer's whole handshake,
left after the answer with its old sequence number, and only then was the
peer's state reset, so the first new frame took sequence 0 again and the peer
dropped it as a duplicate. The drops of other peers waited behind it.

The drop now withdraws the peer's queued frames and its next data frame, as a
NAK already does: the next frame's reads stop and its beats are taken back,
and a withdrawn job never leaves. The drop waits only for a frame whose first
header beat has left. A job withdrawn by a drop reports no grant, because the
pacer's reset of the peer arms it again, and withdrawn jobs no longer hold off
the page walker.

Tests
-----

Four tests were written from the specification, apart from the RTL, and run on
the RTL of commit 118053f and of commit b850cd9:

================================= =============================================== ==============================
test                              commit 118053f                                  commit b850cd9
================================= =============================================== ==============================
``tests/ack_load`` ``full``       first ACK to peer 6 after the load, 40,522      40 of 40 within 1,363 cycles,
                                  cycles; remote 6 timed out 8 times, down        longest 1,137; no expiry
``tests/ack_load`` ``short``      32 of 40 late against 539 cycles, longest       40 of 40 within 539, longest
                                  3,981; 2 expiries                               380; no expiry
``tests/restart_queue``, 2 seeds  every round fails: a frame with TLPs from       16 of 16 rounds pass
                                  before the restart leaves after the answer
TX unit bench ``ackbound``        12 errors a seed: every ACK-only frame leaves   3 of 3 seeds pass, worst wait
                                  at the end of the load, up to 9,160 cycles      316 cycles, one data frame
                                                                                  begun ahead
TX unit bench ``dropnext``        50 errors a seed: drops not ended in 40         3 of 3 seeds pass, drops end
                                  cycles, old frames leave with sequence 0, 2, 3  in 8 to 15 cycles
================================= =============================================== ==============================

The first forms of ``ack_load`` and ``ackbound`` allowed four and three data
frames ahead of a due ACK-only frame; both were held to the specification's two
once it stated the rule. The TX unit bench passes 132 of 132 runs, the pacer,
infra and RX benches as before, and ``tests/run_own.sh`` 10 of 10.

The sign-off bench's workload, built in a scratch folder with the RTL of
commit b850cd9, reads a transmit line rate of 1,000 per mille at all nine core
periods from 2% shorter to 2% longer than the nominal, where commit d27f01a read
998 at -2% and 999 at -0.5% (record 024). The cause of the change was not
traced.

Layout and sign-off
-------------------

``make`` on a clean clone of commit b850cd9 took 10 min 57 s at 8 threads.

=============================== ================= =================
figure                          commit 600f5f5    commit b850cd9
=============================== ================= =================
synthesized cells, area um2     81,947, 22,041    81,955, 22,057
global route overflow           0 edges           0 edges
router violations               0                 0
ECO check setup, core_clk       +18.7 ps          +43.7 ps
ECO check hold, FF              +8.6 ps           +7.4 ps
core_clk insertion, SS          340.1 ps          338.9 ps
taps P, R, T, X, SS             129.9 to 137.5 ps 127.9 to 137.2 ps
hold buffers                    7,142             6,975
strip edges at capacity         8                 20
strip free row area             189.7 um2         197.7 um2
=============================== ================= =================

The first whole sign-off (``signoff run -j 10 --record``, 58 min 39 s) ran on
a clean clone of commit b850cd9, whose ``views/`` still held the views of
commit 600f5f5. It ended SIGNOFF FAIL on the rebuilt check alone:

::

    FAIL  rebuilt      1 of 5 items passed, 1 s
            fail views/teb_bridge_SS.lib: 1 entries differ from build/flow/views/teb_bridge_SS.lib: (its groups)
            fail views/teb_bridge_func.sdc: differs from build/flow/views/teb_bridge_func.sdc
    SIGNOFF FAIL teb_bridge (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

The views were then copied from ``build/flow/views/`` and committed (commit
38f410c). Its other figures, from the same database:

=============================== ================= =================
figure                          record 024        commit b850cd9
=============================== ================= =================
setup, worst                    +27.1 ps          +48.9 ps (func, SS, ``tlp_in_valid``)
hold, worst                     +4.5 ps           +7.6 ps (FF, both modes, a scan link)
power at TT                     64.5 mW           63.8 mW
IR drop VDD, VSS                1.12%, 1.06%      0.75%, 0.92%
worst slew, SS                  270.1 ps          239.1 ps
clock-pin slew, TT              47.9 ps           46.9 ps
DRC stock markers               103,009           101,718
coverage, lines and branches    99.10%, 98.59%    99.10%, 98.67%
mutants, all and control        26/30, 17/20      26/30, 18/20
credit request wait (bench)     5,014 cycles      4,614 cycles
line rates, transmit, receive   1,000, 1,000      1,000, 1,000
=============================== ================= =================

The mutant survivors are 0, 3, 5, 18, 96 and 102, each with its test or
argument in the README; mutant 90 is caught by the bench's ordering run.

The second whole run (53 min 56 s) ran on a clean clone of commit ed7554e,
which holds those views, with the same final database. Every figure equals
the first run's, and ``runs/signoff.csv`` is its record:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS teb_bridge: 30 passed; not applicable: frozen, antenna, levels, record

``.ci/run`` passed 7 of 7 steps in 18 min 31 s on a clean clone of the same
commit with an empty HOME, beside that run. No ``--release`` run was made.
