Interface of teb_bridge
=======================

The bridge has four interfaces and one test port. TLPs enter and leave on the
switch port, Ethernet frames leave and enter on the MAC client, and software
reaches the registers over AXI4-Lite. Every interface is synchronous to one
clock, named in the tables below. All port names are those of the RTL top
``teb_bridge``.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============== ====== ==========================================================
port            dir    description
=============== ====== ==========================================================
core_clk        in     1.125 GHz core clock from the chip PLL
mac_clk         in     805.66 MHz clock of the MAC client, asynchronous
scan_clk        in     100 MHz scan shift clock
cfg_clk_out     out    cfg_clk (core_clk divided by 2) forwarded to the control fabric, or scan_clk in shift mode
core_rst_n      in     core domain reset, active low, asynchronous assertion
cfg_rst_n       in     cfg domain reset, active low, asynchronous assertion
mac_rst_n       in     mac domain reset, active low, asynchronous assertion
=============== ====== ==========================================================

Each reset is released inside the block by a two-stage synchronizer on its own
clock. The AXI4-Lite port is timed against ``cfg_clk_out``. cfg_clk stops low
while the core domain is in reset and restarts with its rising edge on a rising
edge of core_clk.

In functional mode ``cfg_clk_out`` carries cfg_clk from a leaf of the cfg_clk
tree, so its rising edge leaves the block after that of the cfg_clk registers.
In shift mode (scan_mode high) the same path carries scan_clk, and the port is
timed like every other output, against the mean scan_clk arrival at the
registers.

TLP ingress (core_clk, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ====== ======================================================
port                dir    description
=================== ====== ======================================================
tlp_in_valid        in     beat valid
tlp_in_ready        out    beat accepted when valid and ready are both high
tlp_in_data[127:0]  in     beat data
tlp_in_sop          in     first beat of a TLP
tlp_in_eop          in     last beat of a TLP
tlp_in_dwen[3:0]    in     valid dwords of the beat
tlp_in_np_credit    out    one non-posted credit returned to the switch port
=================== ====== ======================================================

TLP egress (core_clk, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== =====================================================
port                 dir    description
==================== ====== =====================================================
tlp_out_valid        out    beat valid, high in every cycle from sop to eop
tlp_out_data[127:0]  out    beat data
tlp_out_sop          out    first beat of a TLP
tlp_out_eop          out    last beat of a TLP
tlp_out_dwen[3:0]    out    valid dwords of the beat
tlp_out_credit_p     in     one posted credit returned by the switch port
tlp_out_credit_np    in     one non-posted credit returned by the switch port
tlp_out_credit_cpl   in     one completion credit returned by the switch port
==================== ====== =====================================================

MAC client transmit (mac_clk, south edge of the notch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== =====================================================
port                 dir    description
==================== ====== =====================================================
mac_tx_tvalid        out    AXI4-Stream valid
mac_tx_tready        in     AXI4-Stream ready
mac_tx_tdata[127:0]  out    frame bytes, byte k of the beat in bits 8k+7 to 8k
mac_tx_tkeep[15:0]   out    valid bytes of the beat, contiguous from byte 0
mac_tx_tlast         out    last beat of the frame
mac_tx_tuser         out    with tlast, the frame is aborted and the MAC must send it with a bad FCS
==================== ====== =====================================================

MAC client receive (mac_clk, west edge of the notch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== =====================================================
port                 dir    description
==================== ====== =====================================================
mac_rx_tvalid        in     AXI4-Stream valid (the MAC cannot be stalled)
mac_rx_tdata[127:0]  in     frame bytes, FCS removed
mac_rx_tkeep[15:0]   in     valid bytes of the beat
mac_rx_tlast         in     last beat of the frame
mac_rx_tuser         in     with tlast, the frame had a bad FCS or a receive error
==================== ====== =====================================================

AXI4-Lite (cfg_clk, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ====== =======================================================
port                dir    description
=================== ====== =======================================================
csr_awvalid         in     write address valid
csr_awready         out    write address ready
csr_awaddr[11:0]    in     write byte address, bits 1:0 ignored
csr_wvalid          in     write data valid
csr_wready          out    write data ready
csr_wdata[31:0]     in     write data
csr_wstrb[3:0]      in     byte strobes
csr_bvalid          out    write response valid
csr_bready          in     write response ready
csr_bresp[1:0]      out    OKAY (0) or SLVERR (2)
csr_arvalid         in     read address valid
csr_arready         out    read address ready
csr_araddr[11:0]    in     read byte address, bits 1:0 ignored
csr_rvalid          out    read data valid
csr_rready          in     read data ready
csr_rdata[31:0]     out    read data
csr_rresp[1:0]      out    OKAY (0) or SLVERR (2)
=================== ====== =======================================================

Test (south edge)
~~~~~~~~~~~~~~~~~

=================== ====== =======================================================
port                dir    description
=================== ====== =======================================================
scan_mode           in     1 selects scan_clk for every domain and bypasses the divider
scan_en             in     1 shifts the scan chains and holds every clock gate open
scan_in[7:0]        in     scan chain inputs
scan_out[7:0]       out    scan chain outputs
=================== ====== =======================================================

The chains are stitched after placement, so in the RTL ``scan_out`` is driven
low and ``scan_in`` is not read. Chains 0 to 5 run on core_clk, chain 6 on
mac_clk and chain 7 on cfg_clk. In functional use scan_mode and scan_en are
tied low.

Switch port transfers
---------------------

A TLP is carried in consecutive beats from the beat with ``sop`` to the beat with
``eop``. Dword n of the TLP sits in bits 32m+31 to 32m of beat n/4, where m is n
modulo 4, with the bit numbering of the PCI Express Base Specification (Fmt in
bits 31 to 29 of dword 0). ``dwen`` marks the valid dwords of each beat. It is
all ones on every beat but the last, and contiguous from bit 0 on the last. A
beat without ``sop`` outside a TLP is dropped, and a beat with ``sop`` inside a
TLP is taken as a data beat of that TLP.

A TLP with TD set (bit 15 of dword 0) ends with a digest, one ECRC dword after
its data. The digest counts in the TLP's size like any other dword, and is
carried to the far egress with the TLP without being checked.

The ingress accepts TLPs of up to 17 beats, which hold a 4DW header with 256
bytes of data and no digest. A TLP is malformed, and dropped and counted in
TLP_MALFORMED, when its beat count or its last ``dwen`` disagree with the size
that its header gives, or when it has more than 64 dwords of data (Length 0,
which means 1024 dwords, or above 64) or more than 17 beats. A non-posted TLP of
more than 2 beats is malformed too.

Ingress flow control has two parts. ``tlp_in_ready`` stalls the stream while the
retransmit pool has no space for a posted or completion TLP, and while the core
domain is in reset or region T is stopped. Non-posted TLPs travel on credits: the
switch port holds 16 non-posted credits when the core domain leaves reset, spends
one for each non-posted TLP that it starts, and gets one back for each cycle in
which ``tlp_in_np_credit`` is high. A non-posted TLP therefore never stalls
``tlp_in_ready``, and posted TLPs and completions pass non-posted TLPs that wait
for the peer's credit.

The egress sends a TLP only while it holds a credit of the TLP's class. It starts
each class with no credit after a core reset. The switch port returns credits one
at a time with ``tlp_out_credit_p``, ``tlp_out_credit_np`` and
``tlp_out_credit_cpl``, its initial credits included. The egress counts at most
255 credits of each class, and a credit returned while it holds 255 is lost. A
returned credit is usable from the second cycle after its pulse. Once started, a
TLP leaves in consecutive cycles.
The egress counts credit pulses from the fourth rising edge of core_clk after
core_rst_n is released. Earlier pulses are lost.

TLP classes and routing
~~~~~~~~~~~~~~~~~~~~~~~

=================================================================== ============= ====================
TLP (Fmt, Type)                                                     class         routed by
=================================================================== ============= ====================
MWr (01x, 00000)                                                    posted        address window
Msg, MsgD routed by ID (0x1, 10010)                                 posted        bus range
MRd, MRdLk (00x, 0000x)                                             non-posted    address window
IORd, IOWr (0x0, 00010)                                             non-posted    address window
CfgRd, CfgWr type 0 and 1 (0x0, 0010x)                              non-posted    bus range
FetchAdd, Swap, CAS (01x, 011xx, the reserved type 01111 included)  non-posted    address window
Cpl, CplD, CplLk, CplDLk (0x0, 0101x)                               completion    bus range
=================================================================== ============= ====================

The address is bits 63 to 12 of the request address (bits 63 to 32 are zero for
a 3DW header). The bus is bits 31 to 24 of dword 2, which is the target bus of a
configuration request or an ID-routed message, and the requester bus of a
completion. A TLP goes to the lowest-numbered enabled peer whose window or bus
range holds it. A TLP that no enabled peer matches, and any other type, is
dropped and counted in TLP_UNMATCHED. A TLP for a peer that is down is dropped
and counted in TLP_DROPPED_DOWN.

Frame format
------------

Every frame on the MAC client starts with two header beats. A data frame
continues with its TLPs, each starting on a beat boundary, so the last beat of
every TLP may carry unused dwords, which are zero. Each TLP beat is carried as it
came from the switch port, dword n of the TLP in bits 32m+31 to 32m of its beat.
A frame is at most 94 beats
with at most 1,500 bytes before padding, so a 94-beat frame carries at most
12 bytes in its last beat. A frame shorter than 60 bytes is padded with zero
bytes to 60 bytes, so ACK, NAK and restart frames are four beats on the line, the
last one with 12 valid bytes. ``mac_tx_tkeep`` is all ones except on the last
beat, where it covers the last TLP's valid dwords, or the padding. A frame that a
core reset cuts ends with an abort beat, which has ``mac_tx_tlast`` and
``mac_tx_tuser`` high, ``mac_tx_tkeep`` all ones and zero data.

Header beat 0 holds bytes 0 to 15:

======= =========================================================================
bytes   field
======= =========================================================================
0-5     destination address, the peer's MAC address from its table entry
6-11    source address, LOCAL_MAC
12-13   EtherType, ETHERTYPE, most significant byte first
14      bits 7 to 4: version, 1; bits 3 to 0: flags (bit 0 NAK, bit 1 RESTART,
        bit 2 RESTART_ACK, bit 3 DATA)
15      the sender's index at the receiver (CTRL.REMOTE_INDEX of the sender's entry)
======= =========================================================================

Header beat 1 holds bytes 16 to 31 as one 128-bit little-endian word:

========= ====================================================================
bits      field
========= ====================================================================
11:0      SEQ, the frame's sequence number (DATA frames only)
23:12     ACK, the next sequence number that the sender of this frame expects
35:24     NP_LIMIT, the non-posted credit limit that the sender grants, in TLPs
51:36     TS, the sender's timestamp when the header was built
67:52     ECHO, the last TS received from the peer, advanced by its hold time
68        ECHO_VALID
75:69     LENGTH, the frame length in beats, header included, padding excluded
80:76     P_COUNT, posted TLPs in the frame
85:81     NP_COUNT, non-posted TLPs in the frame
90:86     CPL_COUNT, completion TLPs in the frame
98:91     RESTART_NUMBER, the sender's, in a RESTART frame the number of the
          peer's handshake, and in a RESTART_ACK frame the number answered
127:99    zero
========= ====================================================================

A NAK frame carries in ACK the sequence number from which the receiver asks for a
replay. ACK, NAK and restart frames have LENGTH 2 and no DATA flag, take no
sequence number and are never stored or replayed. A credit request is an
ACK-only frame with NP_COUNT 1. Every header carries a valid ACK, NP_LIMIT, TS
and ECHO, whatever its flags, with the values that the specification gives
while a peer's state restarts (Restart handshake).

A receiver checks, in this order: the EtherType and version, the peer index below
PEERS and enabled, the source address equal to that peer's MAC address, LENGTH
between 2 and 94 and no larger than the beats received, and the TLP counts against
LENGTH:

============================== =======================================================
frame                          LENGTH and counts
============================== =======================================================
DATA flag set                  LENGTH at least 3, P_COUNT + NP_COUNT + CPL_COUNT from 1
                               to LENGTH - 2
credit request                 no flag set, LENGTH 2, NP_COUNT 1, P_COUNT and
                               CPL_COUNT 0
any other                      LENGTH 2, every count 0
============================== =======================================================

The destination address is not checked, because the MAC filters on it. While a
DATA frame's TLPs are unpacked, the frame fails too when it has:

- a TLP of a type that has no class (TLP classes and routing),
- a TLP with more than 64 dwords of data (Length 0, which means 1024 dwords, or
  above 64) or more than 17 beats,
- a non-posted TLP longer than 2 beats,
- more TLPs of a class than the header's count,
- a TLP that runs past LENGTH,
- counts that differ from the TLPs found at the frame's end.

A frame that fails is dropped and counted in RX_BAD_HEADER. Bytes beyond LENGTH
are padding and are discarded.

Registers
---------

The AXI4-Lite slave decodes a 4 KiB space and serves one access at a time. A
write is served once both its address and its data have been received. Accesses
take whole words, and a write with any byte strobe low writes nothing and answers
SLVERR at every address. A read of an unmapped address returns zero with SLVERR,
and a write to an unmapped or read-only address changes nothing and answers
SLVERR. Global registers are in the cfg domain and return to their reset values
with cfg_rst_n. Peer table entries are in the core domain, keep their values
through a reset of either domain alone, and return to zero when core_rst_n and
cfg_rst_n are asserted together, as at power-on. Counters are in the core domain
and return to zero with core_rst_n. They count up to 65,535 and stop there, and
are cleared to zero by any write with all strobes high. A read takes the count a
few core cycles before its answer, so a counter that is counting may read one
off the count at the answer.

Global registers
~~~~~~~~~~~~~~~~

======= ==================== ==== ============ ===================================================
offset  name                 mode reset        fields
======= ==================== ==== ============ ===================================================
0x000   ID                   RO   0x54454201   block identifier and version
0x004   CONFIG               RO   16           [7:0] number of peer entries, PEERS
0x008   LOCAL_MAC_LO         RW   0            [31:0] bytes 2 to 5 of the local MAC address
0x00C   LOCAL_MAC_HI         RW   0            [15:0] bytes 0 and 1 of the local MAC address
0x010   ETHERTYPE            RW   0x88B5       [15:0]
0x014   ACK_DELAY            RW   1024         [15:0] core cycles from an accepted frame to an ACK-only frame
0x018   RETX_TIMEOUT         RW   4096         [14:0] core cycles without ACK progress before a replay
0x01C   DOWN_LIMIT           RW   8            [3:0] consecutive expiries that declare a peer down, 0 never
0x020   PAGE_CAP             RW   64           [7:0] pages of the pool that one peer may hold, 3 to 255
0x024   PACE_TARGET          RW   1463         [15:0] target round trip in core cycles
0x028   PACE_STEP            RW   0x00030001   [11:0] additive step, [19:16] decrease shift
0x02C   PACE_MIN_INTERVAL    RW   22           [11:0] least send interval, 1/16 core cycle per beat
0x030   PACE_MAX_INTERVAL    RW   4095         [11:0] largest send interval
0x034   PACE_INIT_INTERVAL   RW   22           [11:0] send interval after a restart
0x040   PEER_DOWN            RO   0            [15:0] bit p: peer p is down
0x044   PEER_RESTARTING      RO   0            [15:0] bit p: peer p waits for its restart answer
0x048   RESTART_NUMBER       RO   0            [7:0] restart number of this side, held in the core
                                               domain. It is 0 after both resets together and
                                               keeps its value through a cfg reset alone
                                               (specification, Restart handshake)
======= ==================== ==== ============ ===================================================

The local MAC address is byte 0 in LOCAL_MAC_HI[15:8] down to byte 5 in
LOCAL_MAC_LO[7:0], the order in which the address is written. Because the
receiver does not check the destination address, frames are still received
while LOCAL_MAC holds its reset value after a cfg reset.

PAGE_CAP must not be set below 3, because a TLP of 17 beats spans 3 pages. With
a smaller value such a TLP is never taken, and it holds ``tlp_in_ready`` low for
every peer.

Counters
~~~~~~~~

======= ====================== ==========================================================
offset  name                   counts
======= ====================== ==========================================================
0x050   TLP_UNMATCHED          TLPs that matched no enabled peer, and TLPs whose peer was disabled before the framer took them
0x054   TLP_MALFORMED          TLPs whose length, dword enables or size are wrong
0x058   TLP_DROPPED_DOWN       TLPs dropped because their peer is down
0x05C   FRAMES_SENT            data frames sent, replays included
0x060   FRAMES_REPLAYED        data frames sent again after a NAK or an expiry
0x064   TIMER_EXPIRIES         retransmit timer expiries
0x068   RX_ACCEPTED            data frames accepted
0x06C   RX_BAD_FCS             frames ending with mac_rx_tuser, or cut by a reset
0x070   RX_DUPLICATE           data frames with a sequence number already accepted
0x074   RX_OUT_OF_ORDER        data frames with a sequence number beyond the expected one
0x078   RX_REFUSED             data frames refused for lack of queue space
0x07C   RX_ACK_IGNORED         ACKs and NAKs outside the peer's window
0x080   RX_BAD_HEADER          frames failing the header checks
0x084   INFLIGHT_DROPPED       data frames dropped by a restart or by a peer going down, the open frame included
0x088   RTT_DROPPED            round-trip samples lost while the rate pipeline was busy
======= ====================== ==========================================================

Peer table
~~~~~~~~~~

Entry p of the 16 peers occupies the 32 bytes from 0x400 + 32p, and the
addresses from 0x600 up are unmapped. Its words are:

======= ================ ==== ========================================================
offset  name             mode fields
======= ================ ==== ========================================================
0x00    CTRL             RW   [0] ENABLE, [13:8] REMOTE_INDEX, [16] RESTART (write 1, reads 0)
0x04    MAC_LO           RW   [31:0] bytes 2 to 5 of the peer's MAC address
0x08    MAC_HI           RW   [15:0] bytes 0 and 1
0x0C    WIN_BASE_LO      RW   [31:12] address bits 31 to 12 of the window base
0x10    WIN_BASE_HI      RW   [31:0] address bits 63 to 32 of the window base
0x14    WIN_LIMIT_LO     RW   [31:12] address bits 31 to 12 of the window's last page
0x18    WIN_LIMIT_HI     RW   [31:0] address bits 63 to 32 of the window's last page
0x1C    BUS_RANGE        RW   [7:0] lowest bus, [15:8] highest bus, [16] range enable
======= ================ ==== ========================================================

A window holds every address from its base to the last byte of its limit's 4 KiB
page. An entry whose limit is below its base matches no address. A read of an
entry returns the fields above and zero in every other bit, so CTRL.RESTART
reads 0. The peer's address is held as LOCAL_MAC is, byte 0 in MAC_HI[15:8] down
to byte 5 in MAC_LO[7:0].

Writing CTRL with ENABLE going from 0 to 1, or with ENABLE and RESTART set,
starts the restart handshake with that peer, and RESTART is ignored in a write
with ENABLE 0. Writing ENABLE to 0 drops the peer's frames, counted in
INFLIGHT_DROPPED, and its parked TLPs, and stops all traffic to and from it.

Requests that meet
------------------

============================================ =================================================
requests                                     outcome
============================================ =================================================
TLP and a table write to its peer entry      a TLP whose first beat is accepted in the cycle
                                             after the write's core strobe, or later, sees the
                                             new entry; an earlier one sees the old entry
ACK and NAK for one peer in one frame        the ACK frees frames first, the NAK then replays
                                             from its sequence number
two events for one peer in one cycle         cannot occur: the receive side delivers one
                                             event per cycle, the events of received frames
                                             ahead of the ACK requests of non-posted egress
replay and a pacer grant for one peer        the replay's first frame goes first, and the
                                             grant is used for the peer's next frame. A
                                             frame of an earlier grant that still waits in
                                             the sender is withdrawn and reported with L = 0
credit return and an egress beat             both take effect; a credit returned in the same
                                             cycle as a TLP starts is usable from the second
                                             cycle after its pulse
counter increment and a CSR write            the write wins and clears the counter
two CSR writes on AXI4-Lite                  served in order of their address handshakes
write and read on AXI4-Lite together         the write is served first
read while a write waits for its response    the read is served
table or counter access, core_rst_n alone    the core side does its part after the reset, a
                                             second time if the reset came after it, and the
                                             access is answered then: a read returns the
                                             entry's value, and the written value is in the
                                             table. A CTRL write with RESTART set that is
                                             done twice restarts its peer twice.
CSR access and core_rst_n with cfg_rst_n     an access not yet answered gets no response, and
                                             a table write from it is not in the table after
                                             the resets
============================================ =================================================
