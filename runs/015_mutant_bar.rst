Mutant bar: two survivors caught by the bench
=============================================

The release run (record 014) caught 25 of the 30 mutants that the sign-off drew
from the present RTL, against a bar of 85%. Of the five survivors, 4 and 19 are
equivalent at the ports (README), and 2, 27 and 29 needed scenarios that no run
had. This record covers the bench change that catches 27 and 29. The design, the
draw and the number of runs (12) are unchanged, and no recorded figure of
``runs/signoff.csv`` moved.

How the mutants were studied
----------------------------

The sign-off's mutants folder of the release run holds the netlist with every
drawn mutant behind a run-time selector. The bench was built against it, with
the testbench of the working tree, and each run was made with the selector off
(the design) and on (the mutant), with the sign-off's seeds and the
``+trace`` listing of every frame on both MAC ports.

Mutant 29: the inverted NAK result
----------------------------------

The flag is used in three places of the TX sender. A NAK whose replay takes the
fast path (the usual case) needs it nowhere. Two effects remain:

- a NAK whose replay cannot take the fast path (the issuer busy) sets no replay
  pending, so its first replayed frame waits for a pacer grant instead of
  leaving first;
- a NAK that moves the window base does not clear the count of consecutive
  expiries, because its result carries no ACK flag and the NAK flag now reads
  0. The specification counts a NAK that moves the base as progress (Replay:
  "A NAK with sequence s first acknowledges everything below s").

The second effect is final at the ports once the count reaches DOWN_LIMIT. The
dead-peer run (DOWN_LIMIT 4) now ends with three frames to peer 5 offered one at
a time. The channel drops every copy of them three times over (three expiries in
a row), then lets the first and third copies of the fourth round through and
drops the second. The receive side accepts frame 1, finds frame 3 out of order
and sends NAK 2, which is the first news of frame 1 at the transmit side, since
the ACK-only frame for it is 256 cycles away. The two frames that the NAK
replays are dropped once more, and the expiry after them is the first after
progress, so peer 5 must stay up and all three TLPs arrive. The run checks
PEER_DOWN, the number of NAKs to peer 5 (one), every channel rule met, and
TIMER_EXPIRIES at 3 x 4 + 3 + 4.

Trace of the design (mac cycles): rounds of frames 1 to 3 at 18,849, 19,922,
21,009 and 22,094; NAK 2 at 22,249; the NAK's replay at 22,393, dropped; the
expiry's replay at 23,468, delivered. With mutant 29 the same expiry was the
fourth without a cleared count, peer 5 went down and two TLPs were never
delivered (BENCH FAIL).

Mutant 27: peer 13's expiry sets its replay pending
---------------------------------------------------

With the mutant, every expiry of peer 13 also sets its replay pending. The fast
path sends the first replayed frame, and the pending replay then sends the
second one at once, without the pacer. The specification paces every replayed
frame after the first (Replay: "The first replayed frame is not paced, and the
frames after it are paced as usual").

First form, taken out: three single frames to peer 13, the last two lost, so no
NAK came and the timer expired. It failed on the design: the second replayed
frame left 27 cycles after the first against the 76 that the least interval
gives. That is what the specification says, not a fault: peer 13 had been idle
for thousands of cycles, and a peer's eligible bit stays set until the peer is
granted (Pacing), so its next frame may leave at once. The check, not the
design, was wrong, and it was replaced.

Second form, in the pacing run: peer 13 streams 40 TLPs of 256 bytes at the
largest interval (256, from the target of 16 that the run set before), and
the channel drops its third frame and the NAK for it, so the timer expires
while the stream waits for its next-send time. The report of the first
replayed frame sets the next-send time, so the second replayed frame may not
leave before the interval after the first (interval x beats / 16). The check
also fails when it cannot judge: when fewer than two frames were replayed, when
the replay did not fall inside the stream, or when it began within 40 cycles
(the bench's latest latency from eligibility to the line) of the stream's next
frame. With RETX_TIMEOUT at 2,500 the replay began 6 cycles before that frame,
which the last condition now refuses; at 2,200 it began 311 cycles before.

Design: second replayed frame 1,407 core cycles after the first, at least 1,392
(87 beats at 256). Mutant 27: 122 cycles (BENCH FAIL).

Sign-off on the change
----------------------

``signoff run signoff/teb_bridge.toml --only lock,design,bench,coverage,mutants
-j 6`` on commit 74c438c, with the mutants row already taken out of
``signoff/pending`` (21 minutes): lock, design, bench (12 runs, 17 items) and
coverage passed, lines 98.99%, branches 98.32%. Mutants: 27 of 30 caught (90%,
bar 85%), 27 by test=pacing and 29 by test=dead_peer; control 17 of 20 (85%,
bar 70%) with one more proved equivalent. The bench figures equalled those of
``runs/signoff.csv``, the dead-peer run's 35 frames included.

Survivors
---------

2 (peer 4's ready flag ignores its hold), 4 and 19 in the whole draw; 96, 100
and 110 in the control draw. The README gives each one's reason. Mutant 2 was
studied and not tried: a hold without a restart or down state comes only from a
restart frame with a new number while peer 4 runs, which in the loopback bench
needs a held copy of an older restart frame, and its only effect at the ports is
a few cycles' delay of other peers' grants while the hold lasts, which the
restart answer frame of the design itself can also cause.
