=====================================
Inkster-PDV interface specification
=====================================

1. Design
=========

Inkster-PDV (``inkster_pdv``) sits between two 2.5GbE MACs and delays PTP
traffic the way a loaded network would. Direction AB takes frames from port A
and sends them on port B, and direction BA does the reverse. In each direction
a frame is parsed, mapped to one of ``FLOWS`` flows, held in one of 24 buffer
slots until its flow's delay has passed, and sent with a regenerated FCS. PTP
event messages leave with their correctionField increased by the measured
residence time and by the flow's asymmetry. Flow 0 carries every frame that
matches no rule and has zero delay.

Residence and delay are measured with the core time value, which counts ticks
of ts_clk, so they follow the disciplined reference and not core_clk. A
time-of-day counter on ts_clk and an AXI4-Lite register slave complete the
block.

The parameter ``FLOWS`` sets the number of flows per direction. It may be 2 to
6 and is 2 in the delivered block, the value that brings the block nearest its
planned size of 38,000 cells. Register PARAMS reports it. The derivative
``inkster_pdv4``, built with FLOWS = 4, is given in section 13.

2. Ports
========

2.1 Interfaces
--------------

The ports are grouped by interface in the following table. The budget is the
share of the clock period that is spent outside the block, given to the
constraints as input and output delay against the named clock.

.. list-table::
   :header-rows: 1
   :widths: 14 10 34 10 7 11 8

   * - Interface
     - Prefix
     - Signals
     - Direction
     - Edge
     - Clock
     - Budget
   * - Port A receive
     - ``a_rx_``
     - tdata[31:0], tkeep[3:0], tlast, tuser, tvalid, tready
     - in, tready out
     - west
     - core_clk
     - 5.8 ns
   * - Port A transmit
     - ``a_tx_``
     - tdata[31:0], tkeep[3:0], tlast, tuser, tvalid, tready
     - out, tready in
     - west
     - core_clk
     - 5.8 ns
   * - Port B receive
     - ``b_rx_``
     - as port A receive
     - in, tready out
     - east
     - core_clk
     - 5.8 ns
   * - Port B transmit
     - ``b_tx_``
     - as port A transmit
     - out, tready in
     - east
     - core_clk
     - 5.8 ns
   * - Register requests
     - ``axil_``
     - awaddr[15:0], awvalid, wdata[31:0], wstrb[3:0], wvalid, araddr[15:0],
       arvalid, bready, rready
     - in
     - north
     - axi_clk
     - 10.2 ns
   * - Register responses
     - ``axil_``
     - awready, wready, arready, bresp[1:0], bvalid, rdata[31:0], rresp[1:0],
       rvalid
     - out
     - north
     - axi_clk
     - 10.2 ns
   * - Time reference
     - ``tref_``
     - tref_pps, tref_load
     - in
     - north
     - ts_clk
     - 5.0 ns
   * - Clocks
     -
     - core_clk, ts_clk, axi_clk, scan_clk
     - in
     - north
     -
     -
   * - Resets
     -
     - core_rst_n, ts_rst_n, axi_rst_n (asynchronous, active low)
     - in
     - north
     -
     -
   * - Test inputs
     - ``scan_``, test_mode
     - test_mode, scan_en, scan_in[7:0]
     - in
     - south
     - scan_clk
     - 16 ns
   * - Test outputs
     - ``scan_``
     - scan_out[7:0]
     - out
     - south
     - scan_clk
     - 16 ns

2.2 Clocks
----------

The four clocks are given in the following table.

============  ==========  ============  ==================================================
Clock         Period      Frequency     Relation
============  ==========  ============  ==================================================
core_clk      12.8 ns     78.125 MHz    word rate of the 2.5GbE streams
ts_clk        10.0 ns     100 MHz       asynchronous to every other clock
axi_clk       25.6 ns     39.0625 MHz   core_clk divided by two, rising edges aligned
scan_clk      40.0 ns     25 MHz        asynchronous, test only
============  ==========  ============  ==================================================

Paths between axi_clk and core_clk are timed. core_clk must run whenever the
block is in use. The block keeps working when ts_clk stops (section 7.1), and
both fast clocks must run in test mode.

3. Frames at the stream ports
=============================

3.1 Word format
---------------

Every stream carries one 32-bit word per core_clk cycle. Byte 4w+i of a frame
is carried on tdata[8i+7:8i] of word w, so the first byte of the frame is
tdata[7:0] of the first word. tkeep is all ones on every word but the last,
where it has 1 to 4 ones, contiguous from bit 0. tlast marks the last word.
Frames include their 4-byte FCS. The length of a frame in bytes is

   L = 4 (words - 1) + number of ones in tkeep of the last word.

3.2 Receive
-----------

The receive ports never apply backpressure. rx tready is high whenever the core
domain is out of reset and low while it is in reset (section 11). tvalid stays
high from the first word of a frame to its last. The MAC must leave at least 4
cycles with tvalid low between frames, and may set tuser on any word of a
frame to mark it as received with an error. The received FCS is not checked,
so a MAC must report FCS errors with tuser. Other tkeep patterns and shorter
gaps are not supported.

3.3 Transmit
------------

A frame is sent as one burst of consecutive words while tx tready is high. tx
tvalid can fall inside a frame only after a cycle in which tready was low, so
the block inserts no gaps of its own within a frame. The stream ports follow
AMBA AXI4-Stream, so a presented word stays, unchanged, until it is accepted.
tuser is always 0. tkeep is all ones on every word but the last, where it
equals the received tkeep. Bytes with tkeep low carry no defined value.

Two frames that are ready to leave on the same port are separated by at most 4
cycles with tvalid low (section 5.3).

4. Frame processing
===================

4.1 Drops and counters
----------------------

Every received frame ends in exactly one of the outcomes in the following
table, tested in the order given. A dropped frame is never sent, takes no
part in its flow's delay sequence or pseudo-random draw, and is counted only
by its drop counter.

======  =============================================  ==================  ==============================
Order   Condition                                      Outcome             Counter
======  =============================================  ==================  ==============================
1       no free slot at the first word (section 10.4)  dropped as full     RX_DROP_FULL
2       L > 240, seen at the 61st word or the last     dropped, oversize   RX_DROP_OVERSIZE
3       tuser set on any word, or L < 64               dropped, error      RX_DROP_ERROR
4       otherwise                                      committed           RX_FRAMES, later TX_FRAMES
======  =============================================  ==================  ==============================

RX_FRAMES counts a frame when it is committed (section 5.2). TX_FRAMES counts
it when its last word is accepted on tx. RX_DROP_FULL counts a frame within 8
cycles of its first word, and RX_DROP_OVERSIZE and RX_DROP_ERROR within 8
cycles of the word that decided the drop.

4.2 Parsing
-----------

The ethertype is at bytes 12 and 13, byte 12 being the high byte. A value of
0x8100 marks one VLAN tag, and the real ethertype is then at bytes 16 and 17.
The L3 header starts at byte h, which is 14 without a tag and 18 with one. A
frame is a PTP frame if it meets one of the conditions in the following table
and its whole 34-byte PTP common header, which starts at byte p, lies before
the FCS (p + 34 <= L - 4).

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 8 14

   * - Encapsulation
     - Ethertype
     - Further conditions
     - p
     - UDP checksum
   * - L2
     - 0x88F7
     - none
     - h
     - none
   * - UDP/IPv4
     - 0x0800
     - byte h = 0x45, byte h+9 = 17, bytes h+6 and h+7 taken as one 16-bit
       value AND 0x3FFF = 0 (no fragment), and destination port (bytes h+22,
       h+23) 319 or 320
     - h + 28
     - bytes h+26, h+27
   * - UDP/IPv6
     - 0x86DD
     - byte h+6 = 17, and destination port (bytes h+42, h+43) 319 or 320
     - h + 48
     - bytes h+46, h+47

Every other frame is not PTP. It goes to flow 0 and is never rewritten.

The PTP fields used by the block are messageType (byte p AND 0x0F),
domainNumber (byte p+4) and correctionField (bytes p+8 to p+15, big-endian,
signed 64 bits in units of 2^-16 ns). messageType 0 to 3 (Sync, Delay_Req,
Pdelay_Req, Pdelay_Resp) are event messages.

4.3 Flow match
--------------

Flows 1 to FLOWS-1 each have a rule made of FLOW_MATCH and FLOW_TYPES
(section 9.6). A PTP frame matches flow f when all of the following hold:

- FLOW_MATCH.ENABLE is 1.
- The FLOW_MATCH bit of its encapsulation (L2, IPV4 or IPV6) is 1. A VLAN tag
  makes no difference.
- FLOW_TYPES bit n is 1, where n is its messageType.
- FLOW_MATCH.DOMAIN_CHECK is 0, or FLOW_MATCH.DOMAIN equals its domainNumber.

The lowest matching flow wins. A PTP frame that matches no rule, and every
frame that is not PTP, goes to flow 0. Frames of one flow leave in the order in
which they arrived.

4.4 Changes to a sent frame
---------------------------

A frame leaves with the bytes it was received with, except for the fields in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Field
     - Frames
     - Sent value
   * - correctionField
     - PTP event messages in every flow, flow 0 included
     - CF + (S2 - S1) + (A << 16) modulo 2^64, where CF is the received value,
       S1 and S2 are the stamps of section 5.1 and A is FLOW_ASYM of the
       frame's flow, sign-extended
   * - UDP checksum
     - PTP event messages over UDP/IPv6, and over UDP/IPv4 with a nonzero
       received checksum
     - patched for the new correctionField as below
   * - FCS
     - every frame
     - recomputed over bytes 0 to L-5 as sent

The checksum is patched incrementally (RFC 1624, equation 3). With C the
received checksum, m the one's-complement sum of the four big-endian 16-bit
words of the received correctionField and m' the same sum for the new
correctionField, the new checksum is ~(~C + ~m + m') in 16-bit one's-complement
arithmetic with end-around carry. A result of 0x0000 is sent as 0xFFFF, for
UDP over IPv4 and over IPv6 alike.

Non-event PTP messages and frames that are not PTP leave unchanged apart from
the FCS, so a frame received with a correct FCS leaves bit for bit as it came.

5. Timing at the ports
======================

5.1 Cycles and stamps
---------------------

A word's cycle is the core_clk rising edge at which it is sampled on rx (tvalid
high) or accepted on tx (tvalid and tready high). now(n) is the core time value
(section 7.1) at edge n, up to one fixed offset that is common to every stamp
and every release compare in both directions, so only differences of stamps
matter. Each frame has the stamps in the following table.

========  =====================================================
Stamp     Value
========  =====================================================
S1        now at the cycle of the first word on rx
S_last    now at the cycle of the last word on rx
S2        now at the cycle of the first word on tx
========  =====================================================

5.2 Commit and release
----------------------

A frame whose last word is on rx at cycle n is committed from cycle n + 8
(KC = 8). From then on it is counted by DG_QUEUED until its release.

The release target of a committed frame is

   T = S_last + (D << 16) + OFFSET

in units of 2^-16 ns and modulo 2^64, where D is the frame's delay in ns
(section 6) and OFFSET = 7.5 x 12.8 ns (96 ns, 0x600000). The offset centres
the release on the cycle grid.

A committed frame that is at the head of its flow becomes eligible in the first
cycle, from its commit on, in which now - T, taken modulo 2^64 as a signed
64-bit value, is not negative. A frame reaches the head of its flow once every
earlier frame of its flow has been released.

The core time value wraps after 2^64 units (2^48 ns, about 78.2 hours) without
a core reset, and the compare holds across the wrap as long as the true
difference now - T lies between -2^63 and 2^63 - 1 units. The following table
gives this range in ns at the reset increments (section 9.5), at which now
advances by 65,536 units per ns (0xA0000 per 10 ns tick, or 0xCCCCD per
cycle before the first tick step).

=======================================  ==================================
Condition                                Range
=======================================  ==================================
T ahead of now, at any cycle             at most 2^47 ns (about 39.1 hours)
Wait at the head of the flow after T     less than 2^47 ns
=======================================  ==================================

No legal delay leaves this range. At its commit a frame's target lies ahead of
now by at most D + 96 ns, and D is below 2^32 ns (section 6), so T - now is
below 2^32 + 96 ns, about 4.3 s, far inside 2^47 ns. A frame that waits at the
head of its flow for 2^47 ns or more after its target, which needs tx tready
held low for over 39 hours, is not eligible again until the difference wraps
once more.

Release 1.0 (global register REVISION reads 0) compared now >= T as unsigned
64-bit values. There a frame committed less than its delay before the wrap got
a small T after the modulo and was released at once, and a frame whose T lay
between the last value of now before the wrap and 2^64 was not released until
the next wrap, so its flow stopped and its later frames were dropped as the
buffer filled.

When the heads of several flows are eligible in one cycle, they are released
round robin, starting with the flow after the one released last. After a core
reset the search starts at flow 0, as if flow FLOWS - 1 had been released
last.

5.3 Release latency
-------------------

A frame with nothing ahead of it has its first word on tx exactly 9 cycles
after the cycle in which it became eligible (R = 9). Nothing ahead means that
no earlier frame of its flow is waiting, no frame is being sent or waiting to
be sent on the same tx port, and tx tready stays high. A zero-delay frame with
nothing ahead therefore has its first word on tx 17 cycles after its last word
on rx. This minimum latency (LMIN = KC + R = 17) can be read from register
LATENCY.

A frame that becomes eligible while another frame is being sent on its port
follows it. If it became eligible at least 9 cycles before the other frame's
last word was accepted, its first word is presented no more than 5 cycles after
that last word, which leaves at most 4 idle cycles between the frames. In
every case its first word is presented no earlier than 9 cycles after it
became eligible, and no later than 9 cycles after that or 5 cycles after the
last word of the frame sent before it is accepted, whichever is later.

5.4 Delay and correction accuracy
---------------------------------

The accuracy of a frame with nothing ahead is defined by the two errors in the
following table, each in ns. The times are those of sections 5.1 and 5.3, and
12.8 ns is the nominal core_clk period.

=====================  ==================================================  ============  =======
Error                  Definition                                          By design     Limit
=====================  ==================================================  ============  =======
applied delay          (tx cycle of the first word - rx cycle of the last  within +-17   25
                       word - 17) x 12.8 - D
correction             (new CF - received CF - (A << 16)) / 2^16 - (tx     within +-10   25
                       cycle of the first word - rx cycle of the first
                       word) x 12.8
=====================  ==================================================  ============  =======

The delay is measured from the last word in, so that store and forward sets no
floor. The correction covers the residence from first word to first word. Both
errors come from the 10 ns quantization of the tick count, and the applied
delay also from the 12.8 ns release grid. These figures hold while ts_clk
runs, and a stop of ts_clk during a frame's residence can make the errors
larger.

6. Delay generator
==================

Flow 0 always has zero delay. Each of flows 1 to FLOWS-1 takes its delay from
the mode in its FLOW_MODE register, as the following table shows. LENGTH is
the flow's FLOW_LENGTH, where 0 is taken as 1 and values above 512 as 512.

======  ==============  =============================================================
MODE    Name            Delay of the frame
======  ==============  =============================================================
0       zero            0
1       sequence        profile entry (BASE + p) mod 512, then p = p + 1 if
                        p + 1 < LENGTH, else p = 0
2       inverse CDF     one PRNG step, then profile entry (BASE + (state AND
                        (2^K - 1))) mod 512 with the new state
3       sequence once   profile entry (BASE + p) mod 512, then p = p + 1 if
                        p + 1 < LENGTH, else p is unchanged
======  ==============  =============================================================

Each profile entry is a 32-bit unsigned delay in ns. The profile holds 512
entries per direction, and the flows share them by their BASE and LENGTH or K.

In the two sequence modes p is the flow's position, which is 0 after reset and
after every write of FLOW_MODE. Sequence mode plays entries BASE to
BASE + LENGTH - 1 (mod 512) in turn and starts again. Sequence-once mode plays
them once, one for each frame, and then holds: while p + 1 >= LENGTH, p does
not change and every frame takes entry (BASE + p) mod 512. A sequence-once
flow started by a write of FLOW_MODE, with BASE and LENGTH left as they are,
therefore takes entries BASE to BASE + LENGTH - 1 and then the last of them,
(BASE + LENGTH - 1) mod 512, for every later frame until FLOW_MODE is written
again. With LENGTH 0 or 1 such a flow takes entry BASE for every frame, and
with LENGTH above 512 its sequence holds 512 entries and ends at entry
(BASE + 511) mod 512.

A write of FLOW_MODE sets p to 0 in every mode, so a change between MODE 1 and
MODE 3, or a write of the same mode again, starts the sequence from entry BASE
with the next frame. A write of FLOW_BASE or FLOW_LENGTH leaves p as it is. The
next frame takes entry (BASE + p) mod 512 with the new BASE, and p then steps
by the table's rule with the new LENGTH. Where a write of FLOW_LENGTH leaves p
at or beyond the new LENGTH, the next frame still takes entry (BASE + p) mod
512. After it, sequence mode returns to p = 0, and sequence-once mode keeps p
where it is, so that every later frame takes that same entry. A write of
FLOW_LENGTH above p + 1 lets a held sequence-once flow go on from p + 1 to the
new last entry: the next frame takes entry BASE + p once more, as the table
gives, and p then steps. To play a shorter sequence once from its start, write
FLOW_LENGTH and then FLOW_MODE.

In the derivative ``inkster_pdv4`` from REVISION 3 on, the read-only bit DONE
of FLOW_MODE shows that a sequence-once flow has taken its last entry (section
13.6). ``inkster_pdv`` has no DONE, and bit 8 of its FLOW_MODE reads 0.

MODE 3 is sequence once from ECO 2 (release 2.1, REVISION 2) on. Release 2.0
and earlier (REVISION 1 or 0) give MODE 3 zero delay, like MODE 0. The step of
sequence mode in the table holds for every revision. Earlier editions of this
specification gave it as p = (p + 1) mod LENGTH, which was in error after a
FLOW_LENGTH write that leaves p + 1 above LENGTH, where the block returns to 0
as the table gives.

In inverse-CDF mode the flow's 32-bit PRNG state steps as

   state = (state >> 1) XOR (state[0] ? 0x80200003 : 0)

K may be 0 to 9, and values above 9 are taken as 9. The state is 1 after reset.
A write of FLOW_SEED loads it, where 0 loads 1, and a read returns it.

The delay is drawn once for every committed frame of the flow, in arrival
order, and at no other time. Registers hold the values written, and the
clamping above applies only to their use.

7. Time
=======

7.1 Core time value
-------------------

The core time value now[63:0] is an unsigned count in units of 2^-16 ns. It is
0 after a core reset and advances at every core_clk edge by the tick step seen
since the previous edge. A free-running 32-bit tick counter on ts_clk is passed
to the core domain for this. The step is normally 1 or 2, because one core
cycle holds 1.28 ts_clk cycles. The following table gives the advance for each
step.

===========  ==============================  =======================
Step         Advance of now                  TB_STATUS.DISCONTINUITY
===========  ==============================  =======================
1 or 2       step x TB_TICK_INCR             unchanged
other        TB_CYCLE_INCR                   set
===========  ==============================  =======================

The first step after a core reset only sets the reference, and the bit is not
set. Until the first step is known (three cycles after the reset ends), now
advances by TB_CYCLE_INCR each cycle, so that stamps taken from the first
cycle out of reset advance with time. Which tick count becomes the reference
is free within two ticks, so after a core reset now is known only to within
two TB_TICK_INCR. A stopped ts_clk gives a step of 0, and a ts reset
restarts the tick counter at 0. In both cases the time base runs on
TB_CYCLE_INCR and frames keep flowing.

7.2 Time of day
---------------

The time of day (ToD) on ts_clk holds 48 bits of seconds, 30 bits of ns and 16
bits of fraction. At every ts_clk edge {ns, fraction} grows by TOD_INCR (units
2^-16 ns). When it reaches 10^9 ns, 10^9 ns are taken off and the seconds grow
by one. The ToD is read by software only, and the frame path never uses it.

tref_pps and tref_load are sampled at every ts_clk edge. A rising edge is seen
at edge k when the input was low at edge k-1 and high at edge k, and it acts at
edge k+1 as the following table shows. The ToD counts on from its new value at
edge k+2.

=====================  ======================  ===============================================
Event at edge k        Enabled by              ToD after edge k+1
=====================  ======================  ===============================================
tref_load rising       TOD_CTRL.LOAD_ENABLE    {TOD_LOAD_SEC, TOD_LOAD_NS, 0}
tref_pps rising        TOD_CTRL.PPS_ENABLE     the nearest whole second, with ns and fraction
                                               0 and seconds + 1 if ns >= 500,000,000 after
                                               edge k
=====================  ======================  ===============================================

A write of TOD_CMD.LOAD loads the ToD in the same way, at one ts_clk edge
between the write's handshake and its response. A write of TOD_CMD.SNAPSHOT
copies the ToD into the TOD_SNAP registers at one such edge. TOD_LOAD_NS must
be below 10^9.

8. Register interface
=====================

8.1 Transactions
----------------

The registers are 32 bits wide at word addresses in a 16-bit byte address
space. Address bits 1:0 are ignored. awready, wready and arready are each high
while the slave is out of reset and that channel holds no request. The slave
serves one transaction at a time. A transaction holds the slave until its
response handshake, so bvalid and rvalid are never high together. A write is
served once both its address and its data have been taken, and a complete
write is served before a read that waits with it. An address without data
blocks no read. bvalid and rvalid stay high until bready or rready, and the
channels take the next request only after that.

Registers ignore wstrb and take the whole word. For profile entries wstrb is
the byte mask. Every response comes within 72 axi_clk cycles of the cycle in
which the transaction is complete at the slave and the slave is idle.

8.2 Responses
-------------

The responses are given in the following table. rdata is 0 with every error
response, and a write that gets DECERR changes nothing.

=========  =====  ==================================================================
Response   Code   Cause
=========  =====  ==================================================================
OKAY       00     the access was performed
SLVERR     10     a time base or direction address, other than a direction's
                  unmapped offsets 0x400 to 0x7FF, while the core domain is in
                  reset, no acknowledge from the core units within 64 core_clk
                  cycles, a ToD time-out, or a ToD access while the ToD handshake
                  is busy
DECERR     11     unmapped address (section 9.1)
=========  =====  ==================================================================

8.3 ToD accesses
----------------

ToD registers are reached through a request and acknowledge handshake with
held address and data. If no acknowledge arrives within 64 axi_clk cycles of
the request, the access gets SLVERR. A timed-out write may still take effect,
and a timed-out read's data is discarded.

After a time-out the request, its address and its data stay unchanged until the
late acknowledge has come and gone. Until then the handshake is busy and every
ToD access gets SLVERR at once, so a late acknowledge can never complete a later
access. Accesses to other ranges are served as usual meanwhile.

9. Register map
===============

9.1 Address ranges
------------------

The address space is divided as in the following table.

=================  ==================  =========  ==========================
Range              Contents            Domain     Reserved words
=================  ==================  =========  ==========================
0x0000 - 0x00FF    global              axi        read 0, writes ignored
0x0100 - 0x01FF    time of day         ts         read 0, writes ignored
0x0200 - 0x02FF    time base           core       read 0, writes ignored
0x1000 - 0x1FFF    direction AB        core       see below
0x2000 - 0x2FFF    direction BA        core       see below
all other          unmapped            none       DECERR
=================  ==================  =========  ==========================

A direction block is divided as in the following table, by offset from 0x1000
or 0x2000.

=================  ==================  ===============================================
Offset             Unit                Reserved words
=================  ==================  ===============================================
0x000 - 0x0FF      parser              read 0, writes ignored
0x100 - 0x1FF      delay generator     read 0, writes ignored
0x200 - 0x2FF      buffer              read 0, writes ignored
0x300 - 0x3FF      rewriter            read 0, writes ignored
0x400 - 0x7FF      unmapped            DECERR, also while the core domain is in reset
0x800 - 0xFFF      profile entries     none
=================  ==================  ===============================================

9.2 Access types
----------------

The access types used in the map are given in the following table. Bits that a
register does not define read 0 and ignore writes. A write to a read-only
register is ignored and gets OKAY.

======  ==============================================================
Type    Meaning
======  ==============================================================
RO      read only
RW      read and write
WO      write only, reads 0
W1C     read, write 1 to clear
CNT     32-bit event counter that wraps, cleared by any write
======  ==============================================================

9.3 Global registers
--------------------

The global registers are given in the following table.

=======  ==========  =====  =====  ============  ===================================
Address  Name        Bits   Type   Reset         Content
=======  ==========  =====  =====  ============  ===================================
0x000    ID          31:0   RO     0x50445631    block identifier
0x004    PARAMS      3:0    RO     FLOWS         flows per direction
                     15:8   RO     24            slots per direction
0x008    SCRATCH     31:0   RW     0             no function
0x00C    REVISION    31:0   RO     2 or 3        design revision (3 in inkster_pdv4,
                                                     section 13.1)
=======  ==========  =====  =====  ============  ===================================

REVISION names the behaviour at the ports and registers, not the layout, as
the following table gives. A new layout of the same behaviour, such as release
2.0 with its clock gates, keeps the revision of the behaviour it implements.

========  ======================  ================================================
REVISION  Releases                Behaviour
========  ======================  ================================================
0         1.0                     reads 0, as at any reserved word
1         1.1, 2.0                release compare holds across the wrap of the core
                                  time value (section 5.2)
2         2.1, 3.0;               as 1, and MODE 3 is sequence once (section 6)
          ``inkster_pdv`` of
          5.0 and 5.1
3         3.1, 4.0;               as 2, and FLOW_MODE holds DONE (section 13.6)
          ``inkster_pdv4`` of
          5.0 and 5.1
========  ======================  ================================================

Releases 5.0 and 5.1 keep the revisions: release 5.0's reset mend makes a
transfer cut by a reset whole or not at all, as section 11.1 states, and its
later ToD acknowledge stays within the response bound of section 8.1;
release 5.1 lays out ``inkster_pdv4`` again.

9.4 Time-of-day registers
-------------------------

The ToD registers are given in the following table, by offset from 0x0100.

======  ================  =====  =====  ==========  =====================================
Offset  Name              Bits   Type   Reset       Content
======  ================  =====  =====  ==========  =====================================
0x00    TOD_CTRL          0      RW     0           PPS_ENABLE
                          1      RW     0           LOAD_ENABLE
0x04    TOD_INCR          31:0   RW     0x000A0000  increment per ts_clk cycle, 2^-16 ns
0x08    TOD_LOAD_SEC_HI   15:0   RW     0           load seconds 47:32
0x0C    TOD_LOAD_SEC_LO   31:0   RW     0           load seconds 31:0
0x10    TOD_LOAD_NS       29:0   RW     0           load ns
0x14    TOD_CMD           0      WO     0           LOAD, loads the ToD now
                          1      WO     0           SNAPSHOT, copies the ToD to TOD_SNAP
0x18    TOD_SNAP_SEC_HI   15:0   RO     0           snapshot seconds 47:32
0x1C    TOD_SNAP_SEC_LO   31:0   RO     0           snapshot seconds 31:0
0x20    TOD_SNAP_NS       29:0   RO     0           snapshot ns
0x24    TOD_SNAP_FRAC     15:0   RO     0           snapshot fraction
======  ================  =====  =====  ==========  =====================================

A new TOD_INCR is in use from the second ts_clk edge after the edge at which
the register takes the written value, which lies between the write's handshake
and its response.

9.5 Time base registers
-----------------------

The time base registers are given in the following table, by offset from
0x0200.

======  ==============  =====  =====  ==========  ===========================================
Offset  Name            Bits   Type   Reset       Content
======  ==============  =====  =====  ==========  ===========================================
0x00    TB_TICK_INCR    31:0   RW     0x000A0000  advance per tick (10 ns), 2^-16 ns
0x04    TB_CYCLE_INCR   31:0   RW     0x000CCCCD  advance per cycle without ticks (12.8 ns)
0x08    TB_STATUS       0      W1C    0           DISCONTINUITY
0x0C    TB_NOW_LO       31:0   RO     0           now[31:0], and the read copies now[63:32]
                                                  to TB_NOW_HI
0x10    TB_NOW_HI       31:0   RO     0           now[63:32] at the last read of TB_NOW_LO
======  ==============  =====  =====  ==========  ===========================================

9.6 Direction registers
-----------------------

Both direction blocks hold the registers in the following table, by offset from
0x1000 (AB) or 0x2000 (BA). Per-flow registers exist for the flows given, and
the other flow numbers in their range are reserved. For FLOWS = 2 the flow rule
is at 0x048 to 0x04C, the flow settings at 0x120 to 0x12C and FLOW_ASYM at 0x340
to 0x344. Section 13.2 gives the addresses for FLOWS = 4.

=============  ================  =====  =====  ==========  ==========================================
Offset         Name              Bits   Type   Reset       Content
=============  ================  =====  =====  ==========  ==========================================
0x000          RX_FRAMES         31:0   CNT    0           committed frames
0x004          RX_DROP_OVERSIZE  31:0   CNT    0           frames dropped, L > 240
0x008          RX_DROP_ERROR     31:0   CNT    0           frames dropped, tuser or L < 64
0x040 + 8f     FLOW_MATCH        0      RW     0           ENABLE, flow f = 1 to FLOWS-1
                                 1      RW     0           L2 allowed
                                 2      RW     0           IPV4 allowed
                                 3      RW     0           IPV6 allowed
                                 8      RW     0           DOMAIN_CHECK
                                 23:16  RW     0           DOMAIN
0x044 + 8f     FLOW_TYPES        15:0   RW     0           bit n allows messageType n
0x100          DG_QUEUED         4:0    RO     0           frames committed and not yet released
0x100 + 0x20f  FLOW_MODE         1:0    RW     0           MODE, flow f = 1 to FLOWS-1
                                 7:4    RW     0           K
                                 8      RO     0           DONE, inkster_pdv4 from REVISION 3
                                                           (section 13.6), else reads 0
0x104 + 0x20f  FLOW_BASE         8:0    RW     0           first profile entry
0x108 + 0x20f  FLOW_LENGTH       9:0    RW     0           sequence length
0x10C + 0x20f  FLOW_SEED         31:0   RW     1           PRNG state, a write of 0 loads 1
0x200          BUF_USED          4:0    RO     0           slots in use
0x204          RX_DROP_FULL      31:0   CNT    0           frames dropped, no free slot
0x300          TX_FRAMES         31:0   CNT    0           frames sent
0x304          LATENCY           7:0    RO     17          minimum latency LMIN in core_clk cycles
0x340 + 4f     FLOW_ASYM         31:0   RW     0           asymmetry A in ns, signed, f = 0 to FLOWS-1
0x800 + 4i     profile entry i   31:0   RW     none        delay in ns, i = 0 to 511
=============  ================  =====  =====  ==========  ==========================================

Profile entries are held in an SRAM. They are not reset and are unknown until
written.

10. Concurrent requests
=======================

10.1 Profile SRAM
-----------------

Port 0 of each direction's profile SRAM is shared by the register bus and the
delay generator. When both want it in one cycle, the delay generator is served
and the register access waits, within the register bus's bound. A frame always
reads the entry and the flow state from before a register write in the same
cycle.

At the ports this gives the following rule for a write to a profile entry or
to FLOW_MODE, FLOW_BASE, FLOW_LENGTH or FLOW_SEED. The write applies to a frame
if its response came before the frame's last word was on rx (cycle n). It does
not apply if its data handshake came after cycle n + 8. Otherwise the order is
free.

10.2 Settings and traffic
-------------------------

Each setting is used at the point of a frame's path given in the following
table. A write applies to the frame if its response came before the start of
the window, and does not if its handshake came after the end. Within the
window the order is free.

===========================  ==========================================================
Setting                      Window
===========================  ==========================================================
FLOW_MATCH, FLOW_TYPES       first word on rx to 8 cycles after the last word on rx
FLOW_MODE to FLOW_SEED,      last word on rx to commit (section 10.1)
profile entries
FLOW_ASYM                    release to the last word on tx
TB_TICK_INCR, TB_CYCLE_INCR  used at every cycle, so the window is the whole residence
===========================  ==========================================================

A frame keeps the flow it was given when a rule changes later.

10.3 Counters and status
------------------------

A counter can be read or cleared while it counts. At the register, a read in
the cycle of an increment returns the value before it and loses no event, and a
clear in the cycle of an increment leaves 0. At the ports, a read returns the
count of some cycle between the read's handshake and its response, and after a
clear the counter holds the events counted after some cycle in that window.
Reads of DG_QUEUED, BUF_USED and FLOW_SEED follow the same rule, and so does
DONE in FLOW_MODE (section 13.6).

A new discontinuity in the cycle of a write of 1 to TB_STATUS leaves
DISCONTINUITY set.

TB_NOW_HI holds now[63:32] from the last read of TB_NOW_LO, so reading
TB_NOW_LO and then TB_NOW_HI gives one 64-bit value.

10.4 Buffer slots
-----------------

A slot is taken at a frame's first word. It is freed after the frame's last
word has been read from the SRAM, which is at most 8 words ahead of tx, and no
later than 8 cycles after that last word is accepted on tx. The slot of a frame
dropped as oversize or error is freed within 8 cycles of the word that decided
the drop. A frame dropped as full takes no slot.

A frame is held from its first word on rx until its last word is accepted on
tx, or until its drop. At a frame's first word the outcome is then as follows:

- If fewer than 24 frames are held, counting also every frame that finished
  within the previous 8 cycles, the frame is never dropped as full.
- If 24 frames are held and each of them still has more than 8 words to send,
  the frame is dropped as full.
- Otherwise the outcome is free.

10.5 Time of day
----------------

The ToD resolves events that meet in one ts_clk cycle as the following table
shows.

=================================================  ====================================================
Events in one cycle                                Outcome
=================================================  ====================================================
time load (tref_load or TOD_CMD.LOAD) and 1PPS     the load wins
tref_load and TOD_CMD.LOAD                         one load
time load and a write of a TOD_LOAD register       the load uses the value before the write
TOD_CMD with both LOAD and SNAPSHOT                the snapshot takes the ToD before the load
SNAPSHOT and a load or 1PPS alignment              the snapshot takes the ToD before the change
=================================================  ====================================================

10.6 Register slave
-------------------

A complete write and a read that wait together are served write first. A ToD
access while the ToD handshake is busy gets SLVERR (section 8.3). Accesses while
a domain is in reset are given in section 11.2.

11. Resets
==========

11.1 Each reset alone
---------------------

Each clock domain has its own asynchronous active-low reset. The assertion acts
at once and the release takes effect two edges of the domain's clock later.
Each reset must be held low for at least the minimum length in the following
table, counted in cycles of the domain's own clock, which must run during the
reset. A reset held while its clock is stopped takes full effect once the clock
has run for the minimum length with the reset still low.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 36 24

   * - Reset
     - Domain
     - Minimum
     - Clears
     - Keeps
   * - core_rst_n
     - core_clk
     - 8 cycles (102.4 ns)
     - now (to 0), time base registers, every frame in the buffer or in
       flight, flow rules and settings, positions and PRNG states, DONE
       (inkster_pdv4, section 13.6), FLOW_ASYM, counters
     - profile entries, ToD, global registers
   * - ts_rst_n
     - ts_clk
     - 8 cycles (80 ns)
     - ToD (to 0), ToD registers, tick counter (to 0)
     - everything in the core and axi domains
   * - axi_rst_n
     - axi_clk
     - 8 cycles (204.8 ns)
     - SCRATCH and the slave's transaction state
     - everything in the core and ts domains

A core reset ends transmission at once. Both tx tvalid outputs fall when
core_rst_n falls, so a frame being sent is cut without tlast, and both rx
tready outputs fall at the same time. Frames held in the buffer are lost.
tready rises just after the third core_clk rising edge that follows the rise of
core_rst_n. Words on rx are
then discarded until an edge at which tvalid is sampled low, counting from the
edge at which tready rises (a low tvalid at that edge already ends the
discard), so a frame cut by the reset is never forwarded. The time base takes its first tick
sample as the reference and does not set DISCONTINUITY.

A ts reset stops the tick count, so the time base runs on TB_CYCLE_INCR and
sets DISCONTINUITY. Frames keep flowing. tref_pps and tref_load are ignored
during the reset.

An axi reset holds awready, wready and arready low and drops bvalid and rvalid.
awready, wready and arready rise just after the third axi_clk rising edge that
follows the rise of axi_rst_n. A transaction cut by the reset gets no
response. A write cut by it takes effect whole or not at all. The first
transaction after the reset completes with its own result, and it may wait
until a register bus access cut by the reset has finished.

A reset never creates or corrupts a transfer between domains. A ToD or register
access that a reset cuts is performed whole or not at all.

11.2 Accesses while a domain is in reset
----------------------------------------

The outcome of a register access depends on the domain behind its address, as
the following table shows.

=====================  ====================  ==============================  ======================
Address range          core in reset         ts in reset                     axi in reset
=====================  ====================  ==============================  ======================
global                 served                served                          not accepted
time of day            served                waits, see below                not accepted
time base, direction   SLVERR at once        served                          not accepted
=====================  ====================  ==============================  ======================

Offsets 0x400 to 0x7FF of a direction get DECERR whenever the access is
accepted (section 9.1).

A ToD access during a ts reset waits, and it is performed after the reset if
its acknowledge still comes within the 64-cycle time-out. Otherwise it gets
SLVERR. A ToD write cut by a ts reset leaves the ToD registers either in their
reset state or in their reset state with the write applied.

A core access in flight when core_rst_n falls gets SLVERR, or its normal
response if the core domain had already served it. An access that
starts within 4 core_clk cycles after core_rst_n rises gets either SLVERR,
with no effect, or a normal response. Later accesses are served normally.

12. Test mode
=============

12.1 Modes
----------

The block has three modes, set by test_mode and scan_en as the following table
shows. The names are those of the constraints.

=========  =========  =======  ==================================  ==================================  ===============
Mode       test_mode  scan_en  Core domain clock                   ts domain clock                     axi domain clock
=========  =========  =======  ==================================  ==================================  ===============
func       0          0        core_clk                            ts_clk                              axi_clk
shift      1          1        scan_clk                            scan_clk                            scan_clk
capture    1          0        programmed pulses of core_clk       programmed pulses of ts_clk         scan_clk
=========  =========  =======  ==================================  ==================================  ===============

scan_en must be low whenever test_mode is low. In test mode the reset
synchronizers are bypassed, so each reset pin acts directly. The resets are held
high during shift and capture. core_clk and ts_clk run throughout test mode.

12.2 Scan chains
----------------

There are 8 chains with the owners in the following table. No chain crosses a
clock domain. The chain lengths and the tester's steps are given in the
Inkster-PDV test protocol.

======  =========  ============  ===================================================
Chain   Domain     Scan input    First cells
======  =========  ============  ===================================================
0       core       scan_in[0]    launch bit, then capture bit, of the core controller
1 - 5   core       scan_in[1-5]  domain registers
6       ts         scan_in[6]    launch bit, then capture bit, of the ts controller
7       axi        scan_in[7]    domain registers
======  =========  ============  ===================================================

The two clock-control bits of a controller are the first two cells of its
chain, so the last bit shifted into the chain is the launch bit L and the one
before it is the capture bit C. They shift only while test_mode and scan_en are
both high.

12.3 Capture protocol
---------------------

Each fast domain has a clock controller at its root. In capture it gives the
domain a launch pulse if L is 1 and then, on the next fast-clock cycle, a
capture pulse if C is 1. The tester drives the pins in the steps of the
following table. The waits are given in core_clk cycles, which also cover
ts_clk.

=====  ================================================================================
Step   Pins
=====  ================================================================================
1      Entry. With scan_clk low, raise test_mode and scan_en. Wait at least 16 core_clk
       cycles (204.8 ns) before the first shift edge. Up to three core_clk edges still
       reach the core domain, with scan_en high, while its controller takes scan_en
       through its synchronizer. The state of the block is lost.
2      Shift. scan_en high, scan_clk at 40 ns, scan_in and scan_out within 16 ns of
       scan_clk.
3      After the last shift edge, with scan_clk low, lower scan_en. scan_clk stays low.
4      The controllers give their pulses (table below).
5      Optionally, one scan_clk pulse (20 ns high) captures the axi domain. It starts
       at least 16 core_clk cycles after scan_en fell and ends at least 40 ns before
       scan_en rises.
6      Raise scan_en with scan_clk low, no earlier than 16 core_clk cycles after it
       fell. Keep scan_clk low for 16 more core_clk cycles, then shift again (step 2).
7      Exit. Assert all three resets, then lower scan_en and test_mode with scan_clk
       low. Keep the resets low for their minimum lengths (section 11.1) after
       test_mode falls.
=====  ================================================================================

The pulses of a controller fall in the two slots of the following table. Edges
are counted on the domain's fast clock, and edge 1 is the first edge after
scan_en falls. A pulse appears in a slot only if its bit is 1, and there is no
other pulse on that domain's clock from step 3 to step 6.

========  ==========================  ========================================================
Slot      Edge                        Pulse
========  ==========================  ========================================================
launch    10 (11 if the synchronizer  one full high phase of the fast clock (6.4 ns on core_clk,
          samples late)               5.0 ns on ts_clk)
capture   the edge after launch       the same
========  ==========================  ========================================================

Each controller switches its clock mux only while both of its inputs are low,
so no pulse is shorter than a functional high phase. The axi root is a plain
mux switched by test_mode, so test_mode must change while axi_clk is low, and
at least 5 ns before axi_clk rises, which covers the select's delay from the
pin to the mux at ss. A change while axi_clk is high gives the axi domain a
short pulse. At entry the state is lost anyway, and at exit all resets are
asserted, so such a pulse does no harm to the function. The slow pulse of
step 5 reaches only the axi domain, because the fast domains' muxes then
select their closed gates.

No functional output is strobed from the first shift edge of a load to the end
of its capture, except the AXI4-Lite outputs after the axi pulse of step 5,
which are strobed no earlier than 24 ns after its rising edge. The functional
inputs are held still from before the first shift edge of a load to the end of
its capture. The tester's steps with their timing, the pulses of each bit
combination and the chain lengths of the released netlist are given in the
Inkster-PDV test protocol.

13. Four-flow derivative inkster_pdv4
=====================================

The derivative ``inkster_pdv4`` is Inkster-PDV built with FLOWS = 4. Its top is
the top of ``inkster_pdv`` under its own name, with 4 as the parameter's
default. Its function is that of REVISION 2 (section 9.3), in which MODE 3 is
sequence once, with DONE in FLOW_MODE from REVISION 3 (release 3.1) on. Its ports, prefixes, edges, clocks and budgets are those of
section 2, and its resets, modes and test scheme those of sections 11 and 12.
It holds the same eight 512 x 32 SRAMs, the profile SRAM and three buffer banks
of each direction.

Every rule of sections 3 to 10 holds with FLOWS = 4. Each direction has flow 0
and three delayed flows, 1 to 3, and its 24 buffer slots are shared by all four
(section 10.4).

13.1 Identification
-------------------

The read-only values that identify a build are given in the following table.
PARAMS differs between the two builds, and REVISION from release 3.1 on,
when ``inkster_pdv4`` gained DONE.

=======  ==========  ============  ============
Address  Name        inkster_pdv   inkster_pdv4
=======  ==========  ============  ============
0x0000   ID          0x50445631    0x50445631
0x0004   PARAMS      0x00001802    0x00001804
0x000C   REVISION    2             2 (release 3.0), 3 (from 3.1)
0x1304   LATENCY     17            17
0x2304   LATENCY     17            17
=======  ==========  ============  ============

PARAMS holds FLOWS in bits 3:0 and the 24 slots (0x18) in bits 15:8, and its
other bits are 0.

13.2 Flow registers
-------------------

The per-flow registers of both directions are given with their addresses in the
following table. Their fields, access types and reset values are those of
section 9.6. Flow 0 has FLOW_ASYM but no rule and no settings.

===========  =========  ========  ========  ========  ========
Register     Direction  Flow 0    Flow 1    Flow 2    Flow 3
===========  =========  ========  ========  ========  ========
FLOW_MATCH   AB         none      0x1048    0x1050    0x1058
FLOW_MATCH   BA         none      0x2048    0x2050    0x2058
FLOW_TYPES   AB         none      0x104C    0x1054    0x105C
FLOW_TYPES   BA         none      0x204C    0x2054    0x205C
FLOW_MODE    AB         none      0x1120    0x1140    0x1160
FLOW_MODE    BA         none      0x2120    0x2140    0x2160
FLOW_BASE    AB         none      0x1124    0x1144    0x1164
FLOW_BASE    BA         none      0x2124    0x2144    0x2164
FLOW_LENGTH  AB         none      0x1128    0x1148    0x1168
FLOW_LENGTH  BA         none      0x2128    0x2148    0x2168
FLOW_SEED    AB         none      0x112C    0x114C    0x116C
FLOW_SEED    BA         none      0x212C    0x214C    0x216C
FLOW_ASYM    AB         0x1340    0x1344    0x1348    0x134C
FLOW_ASYM    BA         0x2340    0x2344    0x2348    0x234C
===========  =========  ========  ========  ========  ========

The per-flow offsets of section 9.6 take flow numbers 0 to 7. The words of the
flows that a build does not have are reserved, as the following table gives by
offset from 0x1000 (AB) or 0x2000 (BA), for the rule (FLOW_MATCH, FLOW_TYPES),
the settings (FLOW_MODE to FLOW_SEED) and FLOW_ASYM. Offset 0x100, at the place
of flow 0's FLOW_MODE, is DG_QUEUED in both builds.

====  ============  ==============  =========  =================
Flow  Rule          Settings        FLOW_ASYM  Reserved at FLOWS
====  ============  ==============  =========  =================
0     0x040, 0x044  0x104 to 0x10C  none       2 and 4
1     none          none            none       neither
2     0x050, 0x054  0x140 to 0x14C  0x348      2
3     0x058, 0x05C  0x160 to 0x16C  0x34C      2
4     0x060, 0x064  0x180 to 0x18C  0x350      2 and 4
5     0x068, 0x06C  0x1A0 to 0x1AC  0x354      2 and 4
6     0x070, 0x074  0x1C0 to 0x1CC  0x358      2 and 4
7     0x078, 0x07C  0x1E0 to 0x1EC  0x35C      2 and 4
====  ============  ==============  =========  =================

A read of a reserved word returns 0 with OKAY, and a write to it is ignored and
gets OKAY, as at every reserved word of a direction block (section 9.1). Like
every mapped direction address, a reserved word gets SLVERR while the core
domain is in reset (sections 8.2 and 11.2). Note that a write to a word of flow 2 or 3,
which ``inkster_pdv`` ignores, takes effect in ``inkster_pdv4``, so software
should read PARAMS before it sets up flows.

13.3 Flow match
---------------

A PTP frame goes to the lowest flow whose rule it matches (section 4.3). With
the rules of flows 1 to 3 the outcome is as the following table gives.

=====================================  ====
Rules that the frame matches           Flow
=====================================  ====
flow 1's, with or without any other    1
flow 2's, with or without flow 3's     2
flow 3's alone                         3
none                                   0
=====================================  ====

A frame that is not PTP goes to flow 0. Flows 4 to 7 have no rules, so no frame
is given to them.

13.4 Release order
------------------

When the heads of several flows are eligible in one cycle, they are released
round robin, starting with the flow after the one released last (section 5.2).
With four flows the search order is that of the following table. Each release
takes the first eligible head in the order, and a head passed over stays
eligible for a later release. After a core reset the search starts at flow 0,
as if flow 3 had been released last. Frames leave a tx port in the order of
their release.

======================  ============
Flow released last      Search order
======================  ============
0                       1, 2, 3, 0
1                       2, 3, 0, 1
2                       3, 0, 1, 2
3, or none since reset  0, 1, 2, 3
======================  ============

The order depends on the flow numbers alone. A release target decides only
whether its head is eligible, by the signed compare of section 5.2, so heads
with equal targets are ordered like any others, and so are heads whose targets
lie on either side of the wrap of the core time value. Heads are eligible
together when they reach their targets in one cycle, or when they reach them
while the port is still busy with an earlier frame, which a low tx tready can
prolong. The next release is taken once the buffer has read the earlier
frame's last word, which can be up to 8 words before that word leaves tx. For
a head that becomes eligible while 8 or fewer words of the earlier frame
remain to be accepted on tx, the order is free: it may be released in that
round or wait for the next one. The following table gives examples.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Heads eligible together
     - Flow released last
     - Release order
   * - flows 1, 2 and 3, equal targets
     - 0
     - 1, 2, 3
   * - flows 1, 2 and 3, equal targets
     - 2
     - 3, 1, 2
   * - flow 3 with T = 2^64 - 0x3E80000 (1 us before the wrap) and flow 1
       with T = 0x3E80000 (1 us after it)
     - 0
     - 1, 3
   * - the same two heads
     - 2
     - 3, 1

In the last two rows flow 3's target comes first in time and flow 1's is the
smaller value, and neither decides the order. With the same two targets and
nothing ahead, each head is released when it becomes eligible, so flow 3
leaves first.

13.5 Delay generator
--------------------

Each of flows 1 to 3 takes its delay by the MODE in its own FLOW_MODE (section
6). The three flows of a direction share the 512 entries of its profile SRAM,
where entry i is at 0x1800 + 4i (AB) or 0x2800 + 4i (BA). The entries that a
flow reads are given in the following table, modulo 512.

======  ============================================================
MODE    Entries read
======  ============================================================
0       none
1, 3    BASE to BASE + LENGTH - 1, with LENGTH clamped as in section 6
2       BASE to BASE + 2^K - 1, with K clamped to 9
======  ============================================================

The ranges of different flows may overlap, coincide or wrap past entry 511, and
no setting of one flow limits another. Each flow has its own position p and its
own PRNG state. A frame's draw reads one entry and steps only its own flow's
position or state, and no frame writes the profile. Flows on shared entries
therefore draw independently, and a frame takes the delay that it would take if
the other flows carried no frames, with the same profile contents. With flow 1
in MODE 2 and flow 2 in MODE 3 over the same entries, for example, flow 1's
frames follow flow 1's PRNG sequence, and flow 2's frames play flow 2's entries
once and then hold on the last, however the frames of the two flows interleave.
The committed frames of a direction draw one at a time, in the order of their
last words on rx, so two flows never draw in one cycle.

Independent draws need not differ. Every flow steps its PRNG state in the same
way, so two flows in MODE 2 with equal K and BASE whose states are equal, as
after a core reset or after writes of one value to both FLOW_SEED registers,
give their n-th frames from then on the same entry. Different FLOW_SEED values
start them from different states.

Writes during traffic follow section 10.1 for each frame on its own. A write to
a profile entry applies to the frames of every flow that reads the entry, each
frame by the rule of section 10.1 against the cycle of its own last word. A
write to FLOW_MODE, FLOW_BASE, FLOW_LENGTH or FLOW_SEED of one flow changes the
draws of that flow alone, and never the delay of another flow's frame.

The two directions have their own profile SRAMs and flow registers, so flow f
of AB and flow f of BA share nothing.

13.6 Sequence done
------------------

DONE, bit 8 of FLOW_MODE of each of flows 1 to 3 in both directions, shows
that a flow in MODE 3 (sequence once) has played its sequence, so that a test
can measure the settled delay from a known frame. It is read-only, and bit 8 of
a write to FLOW_MODE is ignored. DONE behaves as the following table gives.

===============================================  ==============================
Event                                            DONE after it
===============================================  ==============================
core reset                                       0
write of FLOW_MODE, of any value                 0
draw of a MODE 3 frame with p + 1 >= LENGTH      1
draw of a MODE 3 frame with p + 1 < LENGTH       unchanged
draw of a frame in MODE 0, 1 or 2                unchanged
write of FLOW_BASE, FLOW_LENGTH or FLOW_SEED     unchanged
===============================================  ==============================

LENGTH is clamped as in section 6. With BASE and LENGTH left as they were at
the write of FLOW_MODE, the frame that sets DONE is the one that takes the
flow's last entry: with LENGTH 0 or 1 the first frame after the write, with
LENGTH n from 2 to 512 the n-th, and with LENGTH above 512 the 512th, which
takes entry (BASE + 511) mod 512. After a write of FLOW_LENGTH that leaves
p + 1 at or above the new LENGTH, the next frame sets it, taking entry
BASE + p. Only a committed frame draws (section 6), so a dropped frame never
sets DONE. Once set, DONE stays 1 until the next write of FLOW_MODE or core
reset, whatever writes of FLOW_BASE or FLOW_LENGTH come between. A write of
FLOW_LENGTH above p + 1 after DONE has set lets the flow go on from p + 1
(section 6), and DONE stays set while it does, so DONE then no longer marks a
settled delay until a write of FLOW_MODE starts the sequence again. DONE never
sets in MODE 0, 1 or 2, so a write that changes the mode from 3 to another
clears it for good until MODE 3 is written again. Each flow has its own DONE,
and two flows of a direction never draw in one cycle (section 13.5).

A write of FLOW_MODE that meets the frame that would set DONE follows section
10.2. If the write applies to the frame, it clears DONE first, and the frame
draws with the new MODE and p = 0, so it sets DONE only if the new MODE is 3
and LENGTH is 0 or 1. If it does not apply, the frame sets DONE and the write
clears it after, so DONE reads 0 after the write. Within the window of section
10.2 either order may be taken. At the register, a frame draws in the cycle of
its commit, and a register write that is pending in that cycle waits for it,
so the draw is taken first.

A read of FLOW_MODE returns DONE of some cycle between the read's handshake
and its response, as for the status reads of section 10.3. With n the cycle
of the setting frame's last word on rx, a read whose response comes before
cycle n returns 0, and a read whose handshake comes after cycle n + 8, when
the frame has committed (section 5.2), returns 1. Between the two either value
may be returned. At the register, a read that is pending in the cycle of the
draw waits for it and returns 1.

The core reset clears DONE (section 11.1), and the ts and axi resets do not.
DONE clears within three core_clk edges of the reset's assertion, which the
ports cannot see, since every access to a mapped direction address gets
SLVERR during the reset (section 11.2). In release 3.1 its register is not on
a scan chain (section 12.2), so a test pattern cannot load it. In capture its value is then
unknown to the test, and a pattern that selects a read of FLOW_MODE of flows 1
to 3 takes it into the scan cell of read data bit 8, which the pattern must
then mask. From release 4.0 on, its register is on the chains and is loaded
like any other register, and no mask is needed (Inkster-PDV test protocol,
section 9). In every release the core reset at the end of test mode (section
12.3) clears it.
