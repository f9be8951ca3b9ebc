Control mutants: two survivors caught, one studied
==================================================

After record 015 the draw of the present RTL left six survivors: 4, 19 and 100,
argued equivalent at the ports in the README, and 2, 96 and 110, which no run
reached. This record covers the bench change that catches 96 and 110 and the
study of 2. The design, the draw and the number of runs (12) are unchanged.

The mutants were studied as in record 015: the bench was built against the
sign-off's netlist with every mutant behind a run-time selector, and each run
was made with the sign-off's arguments, with the selector off (the design,
which the sign-off proves equal to the RTL) and on.

Mutant 96: the free-page search
-------------------------------

The mutation inverts the OR of ``free_map`` over pages 123 to 127 inside the
framer's search for the lowest free page. It differs from the design only when
pages 0 to 122 are all in use. With one of the top five pages free, the
allocator then finds none and stalls, and with all 128 in use it would report
a free page. No run filled the pool that far.

The one-peer run now ends with a second phase. The pool is first emptied (an
ACK delay shorter than the quiet time), PAGE_CAP is set to 128 so that peer 9
may take every page, and the MAC holds ``mac_tx_tready`` low, so no frame
leaves and no ACK returns. The run offers 212 TLPs of 5 beats, more than the
pool holds, and takes the ingress as stalled after 200 cycles without a beat.
The bound comes from the specification (The retransmit pool, Frames, and Sizes
and margins): 1,024 beats, one descriptor beat a frame and up to 7 unused beats
in each of the oldest and the open page, so a stall with at most 15 frames may
come only after the stream's beats and descriptors reach 1,010. Then every TLP
must arrive. The check fails when it cannot judge: a pool that never filled, a
last TLP that is never framed, or a stall with more than 15 frames.

============ ============================================= ==========
bench        stall of peer 9                               verdict
============ ============================================= ==========
design       1,016 beats in 13 frames (1,029)              BENCH PASS
mutant 96    977 beats in 12 frames (989); 24 TLPs lost    BENCH FAIL
============ ============================================= ==========

The first form held back emission instead of the MAC. The pacer then kept
closing small frames, and the design stalled at exactly 15 frames, the limit
of the check, so the MAC stall was kept. A case file of 150 TLPs (pool never
filled) and one of 700 TLPs of 2 beats (17 frames) were each seen to fail the
run as unable to judge.

Mutant 110: the expiry pending flag
-----------------------------------

In the netlist the selector forces the next value of peer 2's
``expiry_pending`` to 0 on every path but the software control of peer 2. The
flag holds an expiry that meets a receive event in the same cycle, since the
peer-state pipeline takes one of them a cycle. With the mutant that expiry is
lost and the replay waits for the next one. An expiry that meets a busy issuer
takes the replay-pending path instead, so the earlier reading in the README was
too wide.

The replay run now ends with one frame to peer 2 whose copies the channel sends
back with their ACK moved 2,048 outside the window. Each copy is a receive
event whose ACK is ignored, so only the timer (RETX_TIMEOUT 256, DOWN_LIMIT 0)
replays the frame, 75 times. The channel delay of the copies grows from 166 to
180 MAC cycles, one cycle every five copies, while the phase of the two clocks
moves between copies, so that the echoes sweep across the cycle of the next
expiry. The last copy comes back early with a good ACK. The checks follow
Replay: each copy leaves within RETX_TIMEOUT + PEERS - 1 and 64 cycles of the
last, and TIMER_EXPIRIES rises by exactly one an expiry. The run fails as
unable to judge when an echo ends outside 0 to 64 cycles before the next copy,
or when no copy leaves at least PEERS + 4 cycles past the timeout, the sign
that an expiry waited.

The first form stepped the delay through 171 to 174 cycles over 16 copies,
tuned on the netlist bench, where three expiries waited. The whole sign-off
run below failed on it in ``gatesim``: at the third start of both netlists no
expiry met a receive event, and the run failed as unable to judge, as it
should. A sweep over 152 to 184 cycles, one copy each, still missed at that
start, since the coincidence falls in one cycle and a step of one MAC cycle is
1.4 core cycles. The present sweep gives each delay five copies.

============================ =========================================== ==========
bench, start                 copies of the frame to peer 2               verdict
============================ =========================================== ==========
netlist, sign-off's start    gaps up to 273 cycles; copies 37 and 39     BENCH PASS
                             wait, 281 cycles
gate simulation, starts 1-4  two waits (starts 1, 2, 4), four (start 3)  BENCH PASS
mutant 110                   copies 37 and 39 after 529 cycles, against  BENCH FAIL
                             a bound of 335; 77 expiries for 75
============================ =========================================== ==========

The design also passed, and the mutant failed, at core clock periods of 0.75,
0.8 and 1.0 ns and at seeds 2 to 4 on the netlist bench. The gate simulation
bench here was built the way the sign-off builds it, from its flattened
synthesized netlist, with the working tree's testbench.

The guards were seen to fail on benches built with other echo delays of the
first form. At 100 and 195 MAC cycles every echo fell outside the judged window
(117 to 123 cycles ahead, and 10 to 16 behind). At 140 no expiry met a receive
event, and the run failed on that guard. Each ended in BENCH FAIL as unable to
judge. The margin stays thin: the threshold that counts a wait lies 3 cycles
above the longest normal gap, and the run depends on echo delays that suit the
present latencies (README, weaknesses).

Mutant 2: peer 4's hold
-----------------------

The selector forces ``!peer_hold[4]`` to 1 in the next value of
``peer_ready[4]``. Software restarts, disables and the down state each clear
the ready flag by themselves, so the hold is the only bar in one situation: a
restart frame with a new number received while peer 4 runs. During that hold
the sender refuses the extra grant (``grant_usable`` checks the hold) and
discards its data job, and the restart answer does not depend on the hold. The
refused grant ends in a zero-length report that makes peer 4 eligible again,
as the end of the hold does.

A throwaway scenario in the frames run held back a restart frame of peer 4,
restarted the peer twice by software, streamed TLPs to it and released the old
frame, which counts as new. 777 variants (release delays of 0 to 450 cycles,
pacing intervals of 1 to 200, peer 4 alone and with peer 5) were run on the
design and on the mutant and their traces compared cycle by cycle. The hold
lasted 14 to 19 cycles and the mutant's ready flag stayed high through it. The
ports differed in two variants only, where frames of peers 4 and 5 left 3 to 4
MAC cycles later, which no bound of the specification judges. A grant taken 1
or 2 cycles before the hold ends could let a frame leave and a second one go
unpaced; no variant reached it, and it is not shown unreachable. No test was
added, and mutant 2 stays a listed survivor.

Sign-off on the change
----------------------

``signoff run signoff/teb_bridge.toml -j 5 --record`` ran on the final database
at commit 422c9be, with the first form of the replay scenario (99 minutes,
alone on the machine). It wrote the same 25 figures as before, so
``runs/signoff.csv`` did not change. Its verdict was SIGNOFF FAIL: 28 checks
passed, goals stayed open on its pending row, and ``gatesim`` failed on the
first form as above. Mutants: 27 of 30 caught (90%, bar 85%), and 19 of 20 in
control logic (95%, bar 70%) with one more proved equivalent, 96 caught by
test=one_peer and 110 by test=replay.

::

    PASS  mutants      2 of 2 items passed, 5809 s
    FAIL  gatesim      22 of 24 items passed, 4389 s
            fail synth/test=replay: fails from seed3: BENCH FAIL, after: ERROR 24450.0 ns:
            no expiry of peer 2 met a receive event, so the wait for the pipeline is not judged
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL teb_bridge (not signed off): 28 passed; failed: gatesim; open: goals

The change of the replay scenario that followed touches only its last phase,
after the run's recorded figure (the NAK-to-replay latency). The whole run
from a clean checkout that follows it (record 018) compares every figure with
``runs/signoff.csv`` again; no ``--record`` run was repeated after it.
