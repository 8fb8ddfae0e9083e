=========================
Inkster-PDV design plan
=========================

1. Design
=========

Inkster-PDV (``inkster_pdv``) is one flat sky130hd block with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. What it does at its ports is given in
the Inkster-PDV interface specification. This plan gives its structure,
pipeline, floorplan and clocking.

Each direction (``u_ab`` from port A to port B, ``u_ba`` from port B to port A)
is an instance of ``pdv_direction`` with four units. A frame passes through
them as shown below.

::

   rx port -> parser -> buffer (3 SRAM banks) -> rewriter -> tx port
                 \                                  /
                  -> delay generator (profile SRAM) -

The units, their instances and their planned size at FLOWS = 4 are given in the
following table. Each flow costs about 1,200 cells per direction. The measured
sizes, and the choice of FLOWS = 2 that they led to, are in section 6.4.

==================  ================================  ==========================================  ============
Unit                Instance                          Function                                    Cells
==================  ================================  ==========================================  ============
parser              u_ab.u_parser, u_ba.u_parser      encapsulation, flow match, field offsets,    2 x 3,000
                                                      stored correctionField, drop checks
delay generator     u_ab.u_delay, u_ba.u_delay        profile SRAM, sequence and PRNG per flow,    2 x 7,000
                                                      slot target table, release compare
buffer              u_ab.u_buffer, u_ba.u_buffer      3 SRAM banks, slot allocator, write and      2 x 2,000
                                                      read sequencers, read registers
rewriter            u_ab.u_rewriter, u_ba.u_rewriter  correctionField, UDP checksum, FCS           2 x 5,000
registers           u_regs and each unit              AXI4-Lite slave, register bus bridge, ToD    3,500
                                                      bridge, counters
time                u_tod, u_timebase                 ToD, tick counter, core time value           2,500
clocking            u_clk_core, u_clk_ts, u_clk_axi,  clock controllers, clock mux, reset          500
                    u_rst_core, u_rst_ts, u_rst_axi   synchronizers
total                                                                                             about 40,500
==================  ================================  ==========================================  ============

Every SRAM is behind the wrapper ``pdv_sram_512x32``, whose macro instance is
``u_macro``. The wrapper registers both read ports, so read data is valid after
the edge that follows the access edge. Clock gates, clock muxes and
synchronizers are also kit cells behind wrappers (``pdv_clock_gate`` and
``pdv_scan_clock_gate``, ``pdv_clock_mux``, ``pdv_sync``), and nothing else
instantiates a kit cell.

2. Clocks and crossings
=======================

2.1 Domains
-----------

The clock domains are given in the following table. Clock names in the
constraints are the port names. The modes (func, shift, capture) are given in
the interface specification, section 12.1.

=======  ========  ==========  =============================================================
Domain   Clock     Root        Contents
=======  ========  ==========  =============================================================
core     core_clk  u_clk_core  parsers, delay generators, buffers, rewriters, SRAMs, time
                               base, unit registers, core side of the register bus bridge
ts       ts_clk    u_clk_ts    ToD, tick counter, ts side of the ToD handshake
axi      axi_clk   u_clk_axi   AXI4-Lite slave, global registers, axi side of both bridges
=======  ========  ==========  =============================================================

2.2 Crossings
-------------

Every path between domains is one of those in the following table. Crossings
are bounded by set_max_delay with -ignore_clock_latency and a false hold path,
never by clock groups.

=============  ==================================  ===========================  =========================
Between        Signals                             Scheme                       Bound
=============  ==================================  ===========================  =========================
ts to core     tick_gray[31:0]                     Gray code, one pdv_sync per  1.5 ns (section 5.3)
                                                   bit
axi to ts      ToD request, held write flag,       four-phase handshake, data   10 ns
               address and data                    held until acknowledged
ts to axi      ToD acknowledge, held read data     the same                     25.6 ns
axi and core   register bus request, held access,  timed, related clocks        full timing in func
               done, error, read data, core reset
axi and fast   every path in capture mode          bounded like a crossing,     one scan_clk period
domains                                            axi on scan_clk
=============  ==================================  ===========================  =========================

The held address and data of a handshake are stable for at least two cycles of
the destination clock before the request is seen there, so one destination
period is a safe bound. In capture mode the axi domain runs on scan_clk, which
is unrelated to the pulses of the fast domains, so its timed func paths would
get a 1.6 ns window and fail. They are bounded instead, with that reason
written beside the exception.

3. Resets
=========

3.1 Reset scheme
----------------

Each domain has a ``pdv_reset_sync`` with two outputs. rst_n asserts with the
reset pin and releases after two edges of the domain clock. rst_sync_n is a
flop that samples rst_n, so it asserts and releases on an edge. In test mode
both outputs follow the pin.

Most flops take rst_n as an asynchronous reset. A flop that loads a value for
another domain or for an SRAM's pins must change only on edges, and so must
every flop that its D and enable are made from, because a flop that rst_n
clears between edges would change them inside the setup window of the edge
that loads a transfer. These flops take rst_sync_n as a synchronous reset or
have no reset. At the first edge after an assertion they still hold their
values from before it, so a transfer loaded there is whole, and from the next
edge they are in reset. The loads of the held access and read data are also
gated by rst_sync_n, so that nothing is loaded from values taken while the
cone was clearing. The flops concerned are the ToD and register bus bridges
with the dispatch state and held-channel flags in front of them, the
responses of the register units and the time base, the ToD read data and
tick count, the delay generators' input, pending access, flow and release
registers in front of the profile port, and the buffers' write and read
sequencers with the parser's word flags and the rewriter's tx_valid_q in
front of the buffer SRAMs. Outputs that the interface specification drops at
once (the AXI readies, bvalid, rvalid, rx tready and tx tvalid) are held or
gated by rst_n. Held addresses and data that cross domains have no reset, and
neither do the synchronizers, so a transfer that a reset cuts is completed
whole or dropped whole. The reset-cut run (``make reset-cut``) asserts each
reset across the edges that load transfers on the routed netlist with its
delays. What each reset does at the ports is given in the interface
specification, section 11.

3.2 Minimum lengths
-------------------

Every reset must be held for 8 cycles of its domain's clock. The release needs
no length of its own, because rst_n stays low for two edges after the pin rises.
The following table shows what must settle while the reset is held, in cycles of
the domain's clock.

==========  ===================================================================  ========
Reset       Needs                                                                Cycles
==========  ===================================================================  ========
any         the rst_sync_n flops take the reset at the next edge                 1
core        the axi side of the bridge sees rst_sync_n low and ends a pending    4
            access with SLVERR (2 axi cycles)
ts          tick_gray is cleared on an edge, so the time base sees a step        1
            other than 1 or 2
axi         the ts side sees the dropped ToD request through two stages and      2
            withdraws its acknowledge (about 40 ns)
==========  ===================================================================  ========

Eight cycles cover each row with margin. An axi reset of 8 cycles (16 core
cycles) does not cover the longest register bus acknowledge (32 core cycles),
so after an axi reset the bridge raises no new request until the core side has
finished the access it was serving. Likewise the ToD bridge raises no new
request until the acknowledge of the earlier one has fallen.

4. Frame path
=============

4.1 Commit
----------

A frame is committed 8 cycles after its last word (KC = 8). The planned stages
are given in the following table, with n the cycle of the last word on rx.

==============  ======================================================
Edge            Stage
==============  ======================================================
n               rx input register, outer channel
n + 1           parser output register, start of the strip crossing
n + 2           crossing register in the center channel
n + 3           last frame word written to its bank
n + 4 to n + 7  metadata words 60 to 63 written, one per edge
n + 8           commit pulse with slot, flow and S_last, target ready
==============  ======================================================

The delay generator draws the frame's delay while the metadata is written. It
reads the profile entry speculatively and writes the flow's new position or
PRNG state back only at the commit, so a frame dropped at its last word leaves
the flow's state as it was.

4.2 Slots
---------

Each direction has 24 slots of 64 words. Slot s lies in bank s / 8 at bank
address (s mod 8) x 64 + word. The words of a slot are given in the following
table.

=====  =======  ==================================================================
Word   Bits     Content
=====  =======  ==================================================================
0-59   31:0     the frame as received (unused bytes of its last word undefined)
60     31:0     stored[31:0], where stored = received correctionField - S1 mod 2^64
61     31:0     stored[63:32]
62     15:0     one's-complement sum of the four 16-bit words of the received
                correctionField
62     23:16    L in bytes
63     6:0      correctionField byte offset
63     14:8     UDP checksum byte offset
63     18:16    flow
63     20       event, rewrite the correctionField
63     21       patch the UDP checksum
=====  =======  ==================================================================

Bits not listed are zero. Bit 21 is set only together with bit 20, for
UDP/IPv6 and for UDP/IPv4 with a nonzero received checksum. Because the slot
carries stored and the sum of the old correctionField, the rewriter can compute
the new correctionField and the patched checksum before the checksum word
leaves, without looking ahead in the frame.

4.3 Allocator
-------------

At a frame's first word the allocator takes a free slot. It prefers the two
banks other than the one that took the previous frame, and takes the lowest
free slot number there. If those banks are full it takes the lowest free slot
in the remaining bank. The metadata of the previous frame is then written in the
4 cycles after its last word, either beside the new frame's words in another
bank or, in the same bank, within the MAC's gap of at least 4 cycles. The first
word of the next frame cannot be written before n + 8, so the two never meet.
No frame is dropped while a slot is free.

A slot is freed once the read side has read its last word, or when its frame is
dropped. The read side reads one frame at a time on port 1 and leaves at most 4
idle cycles between two frames from the same bank. A frame of L bytes thus takes
at most ceil(L/4) + 4 cycles to read, against (L + 20) / 4 cycles on the wire, so
the line rate holds.

4.4 Delay generator
-------------------

The delay generator keeps one 24-entry table of 64-bit release targets indexed
by slot, a next-slot link per slot, and a head and tail pointer per flow. A
committed frame is appended to its flow's list. The head target of every flow
is held in a register and compared with the core time value in every cycle. The
eligible heads are picked round robin, and the pick is registered in one stage.

The profile SRAM uses port 0 only, and csb1 is tied high. Register bus accesses
to it step aside in a cycle in which a frame draws.

4.5 Release latency
-------------------

A frame with nothing ahead has its first word on tx 9 cycles after it became
eligible (R = 9). The nine register stages are given in the following table.

=====  ===============================================  ===================
Stage  Register                                         Place
=====  ===============================================  ===================
1      compare and round-robin pick                     center channel
2      strip crossing                                   read side
3 - 6  metadata reads, words 60 to 63                   bank port 1
7      first frame word read                            bank port 1
8      read register                                    over the bank's pins
9      tx register                                      outer channel
=====  ===============================================  ===================

The stamps and compares share one time value (section 5.1), and the pipeline
offsets between them are constant, so the RTL compensates them to meet the
definitions of the interface specification, section 5. If a stage needs more
margin, the metadata of each flow's head frame may be read ahead.

4.6 Rewriter
------------

The rewriter adds stored and the sign-extended asymmetry while the metadata is
read, and adds S2 once the first word is accepted. The correctionField starts
no earlier than byte 22, so at least 5 cycles remain for that sum. The checksum
patch follows from the new correctionField words and word 62. The FCS loop
takes one full 32-bit word per cycle. The last one to three data bytes and the
FCS bytes, which can straddle two words, are handled outside the loop.

4.7 Register bus
----------------

``u_regs`` hands every time base and direction access to the core domain
through a bridge that is timed, because axi_clk and core_clk are related. The
bridge drives rb_valid (one cycle), rb_write, rb_addr[15:0], rb_wdata[31:0] and
rb_wstrb[3:0], and holds them until the acknowledge. Each unit decodes its own
range from the full address and answers every request in it, reserved words
included, with one rb_ack pulse and rb_rdata within 32 cycles. rb_rdata is zero
when a unit does not acknowledge, so the answers are ORed. ``u_regs`` answers
DECERR itself for unmapped ranges, and SLVERR after 64 core cycles without an
acknowledge or while the core domain is in reset.

5. Time base and accuracy
=========================

5.1 Core time value
-------------------

``u_tod`` keeps a free-running 32-bit tick counter on ts_clk and sends it to
the core domain as Gray code from a register. ``u_timebase`` synchronizes each
bit with ``pdv_sync``, converts it back to binary and adds step x TB_TICK_INCR
to the 64-bit value now in every cycle (interface specification, section 7.1).
now reaches each direction through two register stages (the time base output
register, then ``now_q`` at the direction's input), and the delay generator
compares with ``now_q``.

The parser and the rewriter stand in the outer channels, where a 64-bit time
value would have to cross an SRAM strip. Each of them keeps its own copy of now
(``pdv_time_copy``, instance ``u_time``) instead. The copy takes the time base's
33-bit increment through a chain of registers that reset to zero and adds it
with the same accumulator and reset values as the time base. A copy behind L
registers therefore equals now L cycles earlier, bit for bit, once the reset
has lasted L cycles. The parser and rewriter copies have L = 1, so they hold
in every cycle out of reset, and a k-induction proof shows it (tests/proof,
make proof). The parser sends the delay generator a one-bit event for every
word that it stamps, and the delay generator takes that word's stamp from its
own register of ``now_q``. Every unit in a direction thus stamps and compares
with the value that ``now_q`` carries. The copies are given in the following
table.

==============================  ====================  ===  ==============
Value                           Source                L    Place
==============================  ====================  ===  ==============
``u_timebase`` now              increment register    0    center channel
``now_q``                       now                   1    center channel
parser ``u_time``               increment             1    outer channel
rewriter ``u_time``             increment             1    outer channel
delay generator word stamp      ``now_q``             2    center channel
==============================  ====================  ===  ==============

The ToD adds TOD_INCR to a 46-bit {ns, fraction} value in every ts cycle. Its
10^9 ns wrap is decided a cycle ahead from a registered compare, and the
compare is recomputed from any loaded or aligned value.

5.2 Accuracy budget
-------------------

One tick is 10 ns and one core cycle 12.8 ns. The budget is given in the
following table.

==================  ============================================  ===========  =======
Quantity            Error sources                                 Budget       Limit
==================  ============================================  ===========  =======
correction          one tick of quantization on each of S1 and    within +-10  25 ns
                    S2
applied delay       one tick of quantization and one 12.8 ns      within +-17  25 ns
                    release step, centred by OFFSET
==================  ============================================  ===========  =======

For the applied delay, the frame becomes eligible in the first cycle k after
its last word with 12.8 k ns >= D + 96 ns, give or take one tick. The applied
delay (k - 8) x 12.8 ns therefore lies between D - 6.4 - 10 ns and
D + 6.4 + 10 ns, which is within +-16.4 ns.

5.3 Tick bit skew
-----------------

Each bit of tick_gray is sampled at a slightly different time, depending on its
data path and on the clock arrival at its two ends. A sample that looks older
than the others by d shortens the window between two samples by up to d. The
window is 12.8 ns and must not fall below one tick period (10 ns), or a cycle
can see a step of 0, run on TB_CYCLE_INCR and then catch up with the next step,
which makes now run fast by up to 12.8 ns. The arrival spread across the 32 bits
must therefore stay below 2.8 ns. It is split as 1.5 ns of data path
(set_max_delay from tick_gray to the first synchronizer stage), 0.5 ns of
ts_clk skew and 0.6 ns of core_clk skew, which sums to 2.6 ns. The spread,
clock arrivals included, is measured on the routed block at both corners.

6. Floorplan
============

6.1 Arrangement
---------------

The SRAMs stand in two vertical strips of four. A direction's buffer stands in
the strip on its egress side, together with its profile, so the east strip
holds direction AB and the west strip direction BA. Port 0 of every SRAM faces
the center channel, where the buffer writers stand. The read registers feed the
rewriter in the outer channel, which drives the tx port on that edge. Each outer
channel also holds the parser of its own rx port, and the parsed stream crosses
the strip once, registered on both sides. The center channel holds the delay
generators, the buffer writers, the time base, the ToD, the registers and the
clock roots.

::

                      north  AXI4-Lite, time reference, clocks, resets
   +----------+-------------+------------------+-------------+----------+
   |          | margin      |                  | margin      |          |
   |          | profile BA  |                  | profile AB  |          |
   | west     |   read      |                  |   read      | east     |
   | outer    | bank 0 BA   |  center channel  | bank 0 AB   | outer    |
   | channel  |   write     |                  |   write     | channel  |
   |          | bank 1 BA   |  delay gens,     | bank 1 AB   |          |
   | parser   |   read      |  buffer writers, |   read      | parser   |
   | AB,      | bank 2 BA   |  time, registers,| bank 2 AB   | BA,      |
   | rewriter |             |  clock roots     |             | rewriter |
   | BA       | margin      |                  | margin      | AB       |
   +----------+-------------+------------------+-------------+----------+
     port A                  south  scan, test_mode                port B

Within a strip the orientations alternate, as the following table shows, so
that each channel between two SRAMs holds either two read edges or two write
edges. The west strip mirrors the east strip.

========  ===========  ===========  ==========================================
Row       East strip   West strip   Edge facing south
========  ===========  ===========  ==========================================
1 north   profile FS   profile S    unused port 1 (read channel below)
2         bank 0 N     bank 0 FN    write edge (write channel below)
3         bank 1 FS    bank 1 S     read edge (read channel below)
4 south   bank 2 N     bank 2 FN    write edge (south margin below)
========  ===========  ===========  ==========================================

The profile's data edge faces the north margin, where its read registers stand.
The read channels (between the profile and bank 0, and between banks 1 and 2)
and the north margin carry rows for the read registers, with a soft blockage
over the rest. The write channel between banks 0 and 1 is a hard placement
blockage. The south margin under each strip carries bank 2's write bus under a
soft blockage. Every SRAM has a 10 um halo on all four sides, inside the
channels and margins, and the SRAMs are placed on the kit's routing grid.

6.2 Pins
--------

Port A pins are on the west edge and port B pins on the east edge, next to the
outer channel that serves them. AXI4-Lite, the time reference, clocks and resets
are on the north edge, above the center channel. Scan pins and test_mode are on
the south edge. Signals use met1 to met4.

6.3 Sizes
---------

The height follows from the strip, as the following table shows.

==============================================  ============
Item                                            Height (um)
==============================================  ============
four SRAMs, 4 x 416.54                          1,666.16
three channels, 3 x 60                          180.00
north margin, 10 um halo and rows               37.08
south margin, the same                          37.08
core height, 706 rows of 2.72 um                1,920.32
==============================================  ============

Each margin holds a 10 um halo and about ten 2.72 um rows, trimmed so that the
core is a whole number of rows.

Utilization is the standard-cell area (cell_area_um2 in the sign-off report,
without fill, decap or tap) over the placeable area. The placeable area is the
core less the SRAMs, their halos and the write channels. It must not exceed 48%, and no
region may exceed 60% locally. The sign-off figure utilisation_pct counts the
SRAMs in and will read near 79%, so it is not this figure. The width follows
from the area that must be kept out and from about 450,000 um2 of cells after
the clock tree and repair, as the following table shows.

================================================  ===============
Item                                              Area (um2)
================================================  ===============
SRAMs, 8 x 683.1 x 416.54                         2,276,308
halos, 8 x (703.1 x 436.54 - 683.1 x 416.54)      179,142
write channels between halos, 2 x 40 x 703.1      56,248
kept out                                          2,511,698
placeable area for 450,000 um2 at 48%             937,500
core                                              3,449,198
width at 1,920.32 um                              1,796.2 um
================================================  ===============

The core is therefore about 1,800 x 1,920 um, near square, and the SRAMs take
about two thirds of it. The placeable area is then 944,878 um2, so the cells
may grow to 453,541 um2 before 48% is reached. An outline of 1,760 x 1,920 um
would hold 48% only if the halos were left off the short sides of the SRAMs.
With halos on all four sides it gives 51.8%. The die equals the core, with no
inset, so that the power straps and pins reach the die edge.

The width of 1,800 um is shared out as two strips of 683.1 um, a center channel
of 250 um and two outer channels of 91.9 um. The following table estimates each
region's load from the unit sizes of section 1, at 11.1 um2 per cell (450,000
um2 over 40,500 cells).

=====================  ========  ===========  ================  ===========
Region                 Cells     Cells (um2)  Placeable (um2)   Local use
=====================  ========  ===========  ================  ===========
center channel         22,500    250,000      441,674           57%
each outer channel     8,000     88,900       157,274           57%
rows in each strip     1,000     11,100       91,645            12%
=====================  ========  ===========  ================  ===========

6.4 Measured size
-----------------

The first synthesis of every accepted size gave 36,867 cells at FLOWS = 2,
39,279 at 3 and 41,606 at 4, so the block is built with FLOWS = 2, the size
nearest the planned 38,000 cells (run record 01). The copies of the core time
value (section 5.1) took it to 38,165. Placement, with scan flops, repair
buffers and sizing, grows the cell area about 1.45 times over synthesis, far
beyond the 450,000 um2 assumed in section 6.3. The flow therefore derived the
outline from the measured synthesis area times 1.5, with the channels on the
SRAM routing grid (59.56 um), and sized each outer channel by the parser and
rewriter share of the cell area. The figures of the frozen layout are given in
the following table (run record 07).

=====================================  ===========================  ===================
Figure                                 Value                        Run
=====================================  ===========================  ===================
cells after synthesis                  38,165                       07
cell area after clock tree, repair     626,901 um2 (54,133 cells)   07
and routing
core outline                           2,015.72 x 1,906.72 um       07
die outline                            2,028.16 x 1,937.20 um       07
channel widths                         2 x 118.68 outer, 372.16     07
                                       center, 2 x 703.10 strip
utilization by this plan's definition  46.6%                        07
local use, outer channels              51.7% west, 52.4% east       07
local use, center channel              50.8%                        07
SRAMs' share of the core               59.2%                        07
=====================================  ===========================  ===================

6.5 RTL freeze
--------------

The RTL is frozen at commit d6ea7da, whose layout (commit 64e6826, run record
07) passed sign-off in every mode at ss, tt and ff. The die outline is fixed
at 2,028.16 x 1,937.20 um in the flow's settings. From here on every RTL change
needs a reason from a report, a review or a failing test, and is recorded with
it.

7. Clocking
===========

7.1 Clock controllers
---------------------

Each fast domain's root is a ``pdv_clock_controller``. Its fast clock passes a
latch-based clock gate (sky130_fd_sc_hd__dlclkp_4) and then a clock mux
(sky130_fd_sc_hd__mux2_8) whose other input is scan_clk. A two-flop
synchronizer brings scan_en into the fast domain, and a sequencer on the fast
clock drives the gate and the mux select. The sequencer is not scanned. It moves
the mux select only after a low phase with the gate closed, while scan_clk is
held low, so both mux inputs are low when it switches. In func mode the gate is
held open and the mux selects it. The axi domain root ``u_clk_axi`` is a clock
mux alone, which selects scan_clk whenever test_mode is high. The protocol at
the pins is given in the interface specification, section 12.3.

7.2 Tree
--------

The roots stand at the north end of the center channel, under the clock pins.
Each controller's cells stand beside its pin, so that the outside driver
reaches the gate over a few micrometres. The insertion delay, from the clock
pin to a register's clock pin at the slow corner, is shared out as the
following table shows.

==============================  ==========  ===============================================
Part                            Budget      Reason
==============================  ==========  ===============================================
controller (gate and mux)       0.75 ns     dlclkp_4 and mux2_8 take about 0.65 ns at ss
tree                            2.75 ns     trunk and branches to every sink
total, each fast clock          3.50 ns     matches the MACs' trees
==============================  ==========  ===============================================

The way from the pin to the controller (the outside driver and the port
buffer) has no budget of its own and takes about 0.3 ns at ss, so it must come
out of the margins of the other two parts. The clock report gives it as the
input, and holds the total to 3.5 ns.

Skew is at most 0.6 ns on core_clk and 0.5 ns on ts_clk. The SRAM clock pins
are balanced with the registers, never ahead of them.

The core_clk tree is built by location in five levels, each level grouped
inside one free area of the core (an outer channel, the center channel, or one
channel across a strip), so that no group spans an SRAM strip. Release 2.0's
tree, with the clock gates of section 12 as leaves, has the levels of the
following table.

=======  ============================================  ==========  =====================================
Level    Drives                                        Cell        Placed
=======  ============================================  ==========  =====================================
driver   half of the center and channel roots (two     clkbuf_16   beside the root mux
         drivers), or the roots of one outer channel
         (one side driver each)
root     one trunk (outer channels and strip           buf_16 in   beside the root mux, or at the north
         channels) or three (center)                   the center  end of its outer channel
                                                       and outer
                                                       channels,
                                                       else
                                                       clkbuf_16
trunk    the branches of one part of an area           buf_16      0.45 of the way from its branches
                                                                   towards its root
branch   8 leaves (outer), 6 (center) or 4 (strip      clkbuf_16   center of its leaves
         channels), within a 300 um span
leaf     18 sinks (leaf buffer) or 6 sinks (clock      clkbuf_16,  center of its sinks
         gate and each of its copies)                  sdlclkp_4
=======  ============================================  ==========  =====================================

Each free area has trunks of its own: three in each outer channel, one in each
channel across a strip and 18 in the center, with a root for each trunk but in
the center, which has six. Trunks that took branches of an outer channel and
of the channels across the strip together broke the 0.5 ns slew limit at the
far branches. The roots of an outer channel stand at its north end and take
the clock from a side driver of their own beside the mux; pulled towards the
mux instead, the outer trunks stood in the strips and the center, and their
wires crossed a strip through its channels, 1.5 to 1.7 mm to the branches.
The trunks and the outer and center roots drive the longest wires with slow
input slews, where buf_16 is 0.05 to 0.08 ns faster than clkbuf_16 at ss. The
other roots, the drivers and the branches stay clkbuf_16, whose input is
smaller: as buf_16 the seven branches of a center trunk took its slew to 0.52
ns, and a third root driver took the controller to 0.757 ns. A branch group
that spans more than 300 um (half the perimeter of its box) is split in two,
because the clock pins of the gates are held to 150 ps at tt. The nets of the
drivers, roots and trunks are routed at three times the minimum spacing on
met3 and met4, because a third to two fifths of their capacitance was
coupling to neighbouring wires, and the far end of the longest trunk net read
0.525 ns of slew in sign-off's extraction at minimum spacing.

The tree is balanced twice. After it is built, a trunk gets a delay cell
(clkbuf_4, about 0.3 ns) where its latest sink comes at least 0.45 ns before
the tree's latest on global routes. After detailed routing, the arrivals are
read again on the extracted wires, with the root mux on the fast clock, and
each branch whose latest sink is still 0.38 ns or more before the tree's
latest gets one more cell (clkbuf_2, about 0.30 ns at ss), so that no branch
becomes the latest. Trims by trunk left 0.26 ns of spread inside the center
trunk nearest the root, whose first branches stand beside it. The same step
adds a cell to the axi_clk tree where its mean arrival leads core_clk's by
more than 0.15 ns, and to the ts_clk tree (on its scan_clk input) where it
leads by more than 0.05 ns, because in shift mode the tick count crosses from
the ts_clk tree to the core_clk tree with hold timed, and with the ts_clk tree
0.12 ns ahead that hold was 0.006 ns at ff. Hold is then repaired again on the
extracted wires of both corners, because the trims come after the earlier
repairs.

The axi_clk tree is built by the tree builder and then delayed, by delay cells
after its mux, to the mean arrival of the core_clk tree, because paths between
the two are timed. The ts_clk tree is asynchronous to core_clk outside test
mode, but in shift mode scan_clk reaches all three trees through their muxes,
so its delay cells stand on the scan_clk input of its mux. The trees then end
together in shift mode, and the ts_clk insertion delay in func and capture
stays as built.

The axi mux select, test_mode, has a net of its own from a buffer beside the
test_mode port buffer to a buffer beside the mux. On the port's shared net,
buffered for all its loads, the select reached the mux 4.65 ns after the pin
at ss, and a change of test_mode late in axi_clk's low phase cut the next high
phase (section 7.4).

7.3 Insertion budget
--------------------

The following table gives the core_clk insertion delay at ss in func mode,
stage by stage, on the extracted layout of run 31 (release 2.0), to the
latest sink and to the latest sink behind a clock gate. Each stage's wire
delay is that of the net ahead of its input, and the distance is that wire's
length from pin to pin (Manhattan). The latest sink stands 2,531 um from the
pin, in the south of the west outer channel, and the latest gated sink, a
target table register of direction BA in the center, 1,661 um from it. The
table is printed by ``make clock-budget``.

===============  ==========  ========  ========  ========  ==========  ========  ========  ========
Stage            Cell        Latest                        Cell        Latest gated
---------------  ----------  ----------------------------  ----------  ----------------------------
\                \           wire      cell      distance  \           wire      cell      distance
                             (ns)      (ns)      (um)                  (ns)      (ns)      (um)
===============  ==========  ========  ========  ========  ==========  ========  ========  ========
port buffer      clkbuf_8    0.054     0.223     24        clkbuf_8    0.054     0.223     24
clock gate       dlclkp_4    0.000     0.324     8         dlclkp_4    0.000     0.324     8
root mux         mux2_8      0.000     0.373     18        mux2_8      0.000     0.373     18
driver           clkbuf_16   0.003     0.447     26        clkbuf_16   0.003     0.368     24
                 (side)
root             buf_16      0.031     0.436     955       buf_16      0.003     0.439     11
trunk            buf_16      0.024     0.454     839       buf_16      0.034     0.539     948
branch           clkbuf_16   0.026     0.477     636       clkbuf_16   0.038     0.416     731
leaf             clkbuf_16   0.003     0.381     67        sdlclkp_4   0.001     0.417     20
sink             sdfrtp_2    0.005     \-        52        sdfxtp_1    0.001     \-        67
total                        0.147     3.115               \           0.135     3.100
===============  ==========  ========  ========  ========  ==========  ========  ========  ========

The latest sink arrives at 3.262 ns and the latest gated one at 3.235 ns; the
earliest sink, a table register behind a gate copy in the center, arrives at
2.766 ns, so the skew is 0.496 ns against 0.6 ns. The roots of the outer
channels stand at their north ends (section 7.2), so their long wires are the
root's and the trunk's, 955 and 839 um, where release 1.1's trunks drove 1.1
to 1.5 mm; the side driver costs the 0.45 ns that a root driver took before.

Release 1.0's tree had the budget below, on the extracted layout of run 08,
to the latest sink (2,512 um from the pin, in the south of the east outer
channel) and the earliest (1,323 um from it).

===============  ==========  ========  ========  ========  ========  ========  ========
Stage            Cell        Latest                        Earliest
---------------  ----------  ----------------------------  ----------------------------
\                \           wire      cell      distance  wire      cell      distance
                             (ns)      (ns)      (um)      (ns)      (ns)      (um)
===============  ==========  ========  ========  ========  ========  ========  ========
port buffer      clkbuf_8    0.062     0.231     31        0.062     0.231     31
clock gate       dlclkp_4    0.000     0.316     8         0.000     0.316     8
root mux         mux2_8      0.000     0.321     9         0.000     0.321     9
root driver      clkbuf_16   0.001     0.333     21        0.001     0.333     21
root             buf_16      0.003     0.435     17        0.002     0.311     7
trunk            buf_16      0.039     0.554     1,112     0.009     0.413     563
branch           clkbuf_16   0.067     0.576     1,505     0.028     0.480     711
leaf             clkbuf_16   0.005     0.401     117       0.003     0.348     66
sink             sdfxtp_2    0.004     \-        61        0.001     \-        7
total                        0.181     3.168               0.108     2.754
===============  ==========  ========  ========  ========  ========  ========  ========

The wire ahead of the port buffer includes the outside driver (buf_2). Wire
delay is under 0.2 ns on every path, and the tree's cost is in the cells: the
port buffer, gate and mux take 0.93 ns before the tree starts, and each of the
five levels after the mux takes 0.3 to 0.6 ns, the most where a level drives a
long wire (about 0.15 pF/mm at ss) or takes a slow slew from one.

The physical floor follows from the same figures. The five levels are set by
the sink count (9,836 sinks, 18 to a leaf, 8 leaves to a branch), and at the
slow corner none of them takes under 0.27 ns even beside the root, so a sink
next to the pin arrives no earlier than about 2.85 ns (a sink 118 um from the
pin arrived at 2.845 ns in one of run 08's layouts). The farthest sinks, 2.5 mm from the pin, add
the time to drive about 0.4 pF of wire along the way, about 0.4 ns with the
strongest buffers of the library, which puts the floor of the latest sink
near 3.25 ns. Run 08 reaches 3.350 ns, 0.150 ns under the specification's
3.5 ns, with a skew of 0.488 ns against 0.6 ns.

The changes made on the way are given in the following table. The first five
rows were read on the router's own extraction, which put the clock trunks
about 10% lighter than sign-off's and gave latencies about 0.03 ns lower; the
flow's final extraction equals sign-off's from the last row on.

=====================================================  ===========  ========  ==========================================
Change                                                 Latency      Skew      Kept
                                                       (ns, ss)     (ns, ss)
=====================================================  ===========  ========  ==========================================
run 07, clkbuf_16 throughout, trims on global routes   3.480        0.547     \-
wide and spaced wires (width x2, spacing x3) on        3.508        0.605     no: the extracted capacitance did not fall
roots, trunks and branches                                                    (0.26 pF on the longest trunk), and the
                                                                              wider wire added its own
buf_16 trunks and branches, trims on extracted wires   3.389        0.374     no: 0.52 ns slew at the center branches
buf_16 trunks, clkbuf_16 branches                      3.454        0.302     yes
two root drivers, buf_16 outer roots                   3.407        0.370     yes
trims only where a whole cell fits                     3.377        0.389     yes, but sign-off read 0.525 ns of slew
                                                                              at the far branches of the longest trunk
spaced wires (spacing x3 only) on the root and trunk   3.350        0.505     yes
nets, sign-off's extraction in the flow
trims by branch, with the root mux on core_clk         3.350        0.488     yes
=====================================================  ===========  ========  ==========================================

The changes of release 2.0, with the gates in the tree, are in run records
11 and 29: from 3.417 ns of latency with release 1.1's tree on the rolled-in
RTL (run 10) through 3.555 ns with the first gated tree (run 11) to 3.262 ns
(run 31).

7.4 Test mode select of the axi mux
-----------------------------------

The axi domain's root mux changes input when test_mode changes, and test_mode
changes while axi_clk is low (interface specification, section 12.3). The
select must reach the mux before axi_clk rises again, or the next high phase
is cut short. It has its own buffered net from the port (section 7.2), and
its delay from the pin to the mux at ss is 2.12 ns in run 08 (4.65 ns on the
shared net), against axi_clk's low phase of 12.8 ns. The interface
specification, section 12.3, asks the tester to change test_mode at least 5 ns
before axi_clk rises. The clock controller simulation with the routed delays
changes it 3.4 ns before the rise at exit and passes at ss and ff.

8. Timing plan
==============

8.1 Corners
-----------

Setup is closed at ss_100C_1v60 with 5% OCV on cells and nets, 10% on the SRAMs
(which have a typical view only), and 3% of the period as setup uncertainty.
Hold is closed at ss and at ff_n40C_1v95 with 50 ps.

8.2 Binding paths
-----------------

The paths expected to bind, and their plan, are given in the following table.

=================================  ==========================================================
Path                               Plan
=================================  ==========================================================
SRAM read                          registered over the pins (section 8.3)
SRAM inputs                        address and mask pins carry a 0.04 ns slew limit that no
                                   cell meets, so they are listed as macro pins, with a
                                   set_max_transition and its reason in the constraints
ToD increment (10 ns loop)         ns and fraction adder, wrap decided a cycle ahead
FCS (12.8 ns loop)                 one 32-bit CRC step on full words only
core time value, release compare,  64-bit prefix adders, with the three-operand residence
residence sum                      sum pipelined
axi to core                        timed at 12.8 ns, registered at both ends of the bridge
tick_gray to core                  1.5 ns data bound (section 5.3)
stream outputs                     12.8 - 5.8 - 0.384 - 3.5 ns leaves about 3.1 ns for the
                                   tx register's clock to output and the pin
port inputs                        the capturing clock arrives up to 3.5 ns after the port's
                                   edge and the minimum input delay is 0, so every input needs
                                   about 3.5 ns of hold delay (estimate, about 160 inputs)
=================================  ==========================================================

8.3 SRAM read budget
--------------------

The SRAMs give read data after the falling edge of their clock, and dout allows
only 27.6 fF. Every read bus therefore ends in a register bank placed directly
over its pins, with no logic in between. The budget at ss is given in the
following table, from the kit's Liberty files. It rests on the SRAM's
typical-only model, so every figure in it is an estimate.

==============================================  ============
Item                                            Time (ns)
==============================================  ============
falling edge at the SRAM clock pin              6.40
clock to dout at 27.6 fF (0.529, plus 10%)      0.58
wire to the read register                       0.05
arrival                                         7.03
period less setup uncertainty (0.384)           12.42
read register setup                             0.20
required                                        12.22
slack with balanced clock pins                  5.19
slack with 0.6 ns skew and 5% OCV on 2.75 ns    4.31
==============================================  ============

The margin covers an SRAM that is up to about 4 ns slower than its typical model
says.

8.4 Timing exceptions
---------------------

Each mode states its setting by case analysis and bounds every crossing and
asynchronous input with set_max_delay -ignore_clock_latency and a hold cut. No
mode uses a multicycle path, a false path inside one clock or a clock group.
The resets are constants in shift and capture, because the tester holds them
high there. Ports that carry no function in a test mode, and have no budget in
it, are bounded like asynchronous ports by one scan_clk period less the
tester's 16 ns (24 ns).

The exceptions are given in the following table, one row for each command.
Endpoints are counted by scripts/exception_endpoints.tcl on the routed layout
of run 07 at ss_100C_1v60. A bound or a hold cut counts the endpoints of the
paths that it matches. A constant counts the register, SRAM and output pins
that it alone holds constant, and a clock mux select counts the register clock
pins behind the mux instead (in parentheses). Steps and rules are those of the
Inkster-PDV test protocol (sections 4.1 and 5.1).

=======  ========================  ==========  =========  ================================  ================================
Mode     From and to               Kind        Endpoints  Reason                            Backing
=======  ========================  ==========  =========  ================================  ================================
func     test_mode, scan_en        constant 0  10,931     functional mode                   mode table (interface
                                                                                            specification, section 12.1)
func     u_tod.tick_gray to the    1.5 ns      32         Gray-coded tick count, ts_clk to  one bit changes per ts_clk
         first synchronizer                               core_clk, spread at most 2.8 ns   cycle, a pdv_sync per bit, Gray
         stages                                           (section 5.3)                     tick spread check
func     the same                  hold cut    32         the same                          the same
func     axi_clk to ts_clk         10 ns       148        ToD register handshake            two-flop synchronizers, data
                                                                                            held until taken (section 2.2)
func     ts_clk to axi_clk         10 ns       33         the same                          the same
func     axi_clk to ts_clk         hold cut    148        the same                          the same
func     ts_clk to axi_clk         hold cut    33         the same                          the same
func     core_rst_n                12.8 ns     4          asynchronous assertion, release   pdv_reset_sync (section 3.1)
                                                          through the synchronizer
func     ts_rst_n                  10 ns       4          the same                          the same
func     axi_rst_n                 25.6 ns     4          the same                          the same
func     the three resets          hold cut    12         the same                          the same
func     scan_in                   12.8 ns     8          the first flops of the chains     scan_en held low (first row)
                                                          take D while scan_en is low
func     scan_in                   hold cut    8          the same                          the same
func     scan_out                  12.8 ns     8          no function while scan_en is low  the same
shift    test_mode, scan_en        constant 1  13,968     shift mode                        mode table
shift    u_clk_core and u_clk_ts   constant 1  (10,619)   the muxes pass scan_clk for       clock controller simulation,
         mux selects                                      every shift pulse                 shift check, RTL and routed;
                                                                                            test protocol, rule 3
shift    the three resets          constant 1  3,057      held high by the tester           test protocol, rule 5
shift    functional inputs         24 ns       1,469      held still by the tester          test protocol, rule 6
shift    functional outputs        24 ns       119        not strobed while the tester      test protocol, step 2
                                                          shifts
shift    functional inputs         hold cut    1,469      held still by the tester          test protocol, rule 6
shift    scan_clk to core_clk      12.8 ns     1          clock-control bits, read by the   clock controller simulation, bit
                                                          sequencer after scan_en falls     and capture checks
shift    scan_clk to ts_clk        10 ns       1          the same                          the same
shift    scan_clk to core_clk,     hold cut    2          the same                          the same
         ts_clk
capture  test_mode                 constant 1  3,051      capture mode                      mode table
capture  scan_en                   constant 0  10,917     capture mode                      mode table
capture  u_clk_core and u_clk_ts   constant 0  (10,619)   the muxes pass the fast clocks    clock controller simulation,
         mux selects                                      for every capture pulse           capture check, RTL and routed;
                                                                                            test protocol, rule 3
capture  the three resets          constant 1  3,057      held high by the tester           test protocol, rule 5
capture  AXI4-Lite inputs          24 ns       72         held still from the last shift    test protocol, rule 6
                                                          pulse
capture  AXI4-Lite outputs         24 ns       41         strobed at the pace of the        test protocol, step 5
                                                          tester
capture  AXI4-Lite inputs          hold cut    72         held still from the last shift    test protocol, rule 6
                                                          pulse
capture  u_tod.tick_gray to the    1.5 ns      32         as in func                        as in func
         first synchronizer
         stages
capture  the same                  hold cut    32         as in func                        as in func
capture  scan_clk to core_clk,     hold cut    332        the axi domain takes at most one  test protocol, step 5 and rule
         ts_clk                                           scan_clk pulse, after the fast    3; clock controller simulation,
                                                          pulses                            capture check
capture  core_clk, ts_clk to       hold cut    120        the same                          the same
         scan_clk
capture  scan_clk to ts_clk        10 ns       148        ToD register handshake            as in func
capture  ts_clk to scan_clk        10 ns       33         the same                          as in func
capture  scan_clk to core_clk      12.8 ns     184        register bus bridge, timed in     test protocol, step 5
                                                          func (design review, finding
                                                          DR-9)
capture  core_clk to scan_clk      12.8 ns     87         the same                          the same
capture  scan_in                   12.8 ns     8          as in func                        as in func
capture  scan_in                   hold cut    8          as in func                        as in func
capture  scan_out                  12.8 ns     8          as in func                        as in func
=======  ========================  ==========  =========  ================================  ================================

9. Test
=======

Scan uses mux-D flops (sky130_fd_sc_hd__sdf*), swapped in after the floorplan
and stitched by location after a first global placement. There are 8 chains, 6
in the core domain, 1 in the ts domain and 1 in the axi domain. No chain crosses
a domain, so no lockup latch is needed, and no chain ends on a synchronizer's
first stage. Chains 0 and 6 start with the clock-control bits of the core and
ts controllers. Clock gates with a test enable are sky130_fd_sc_hd__sdlclkp.
scan_en gets a buffer tree.

Each controller is simulated from shift through capture and back, at RTL and on
the routed netlist. The simulation counts the pulses on each domain clock and
measures their widths for every setting of the two clock-control bits.

10. Power
=========

The grid has met1 rails, vertical met4 straps and horizontal met5 straps, with a
macro grid over each SRAM that ties its met4 supply stripes to met5. met5
carries power only. The block is fed at the ends of its met5 straps on the east
and west die edges, as the chip grid will feed it. Static IR drop must stay
within 3% per rail, with 5 mW counted in each SRAM (40 mW in all).

11. ECO 1
=========

11.1 Change
-----------

ECO 1 makes the release compare hold across the wrap of the core time value
(interface specification, section 5.2) and adds the read-only REVISION
register, which reads 1 (section 9.3). It is made on the routed database of
release 1.0, whose RTL, scripts and layout stay as they are, so that ``make``
still rebuilds release 1.0. The RTL, model and testbench changes are patches
in ``eco/``, which ``make`` applies to a copy under ``build/eco/src``.

11.2 Method
-----------

No tool computes a functional patch, so the ECO works register by register.
The registers whose next state the patch changes are listed in
``eco/changed_registers.txt``: the release pick of each direction (valid, slot
and flow), which the eligibility compare of every flow feeds, and bit 0 of the
register read data, which REVISION sets. Synthesis of the patched RTL maps
unchanged logic differently as well, so no gate of release 1.0 is matched by
structure. Instead the whole data cone of each listed register is copied from
the patched netlist, gate for gate, down to registers, SRAMs and ports, which
the routed layout holds under the same names. Equivalence of the final netlist
with the patched netlist, register by register, then shows that the list is
complete.

The ECO script (``flow/eco1.tcl``) then takes the steps of the following table
on release 1.0's routed database.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     remove the filler cells and start an incremental global route
2     create the copied gates and connect them, and move each listed register's
      data input onto its new cone
3     remove every gate whose outputs are no longer read, back to the registers
4     place each new gate at the mean place of its neighbours, counting a
      shared register output by its register, and legalize with every start
      cell locked
5     repair slew, capacitance, setup and hold of the nets that the patch
      touched, with every start cell and every other net held, to a setup
      margin of 0.5 ns, above release 1.0's worst slack of 0.387 ns, then
      route the changed nets
6     repair antennas and route again where a new net breaks a rule
7     fill, write the database, DEF and netlist, extract both corners
====  ==========================================================================

11.3 Targets
------------

The ECO's own targets are goals of its sign-off configuration, derived from
the plan as the following table gives them.

==============  =======  ======================================================
Figure          Bound    Basis
==============  =======  ======================================================
cells_added     1,600    915 copied gates, and at most 75% more for the
                         buffers that repair puts on their nets
cells_removed   600      the gates of the old cones that nothing else reads
cells_moved     0        start cells are locked throughout
cells_resized   0        start cells are held in repair
nets_rerouted   4,000    about 1,500 new nets, 470 leaf nets that gain loads,
                         the nets of the removed gates and the neighbours that
                         the router moves aside
==============  =======  ======================================================

11.4 Verification
-----------------

The patched testbench reads REVISION in its register run. The wrap case needs
the core time value a few microseconds before the wrap, which no port can set
in a short run, and the signoff bench may not reach inside the design, so it is
a bench of its own (``tests/wrap`` in the patched copy, ``make wrap-sim*``). It
adds one shift to the time base and to every copy of the core time value two
cycles before a frame's last word, so that the frame's target lies 3 ns before
the wrap, and checks every frame against the patched model. On the RTL the
registers are forced at the falling edge before the edge and released. On a
netlist, whose flip-flops keep the RTL's register names, an include generated
from the netlist forces each flip-flop's D pin to its next value plus the shift
for one rising edge. Each cycle the bench checks that every copy equals the
time base its lag earlier. Release 1.0's RTL and routed netlist must fail it
in both ways of section 5.2 of the interface specification.

11.5 Spare cells
----------------

Release 1.0 has no spare cells, so ECO 1 changes every layer. A metal-only
version would have needed spare gates for four 64-bit compares and the
revision bit. Synthesized alone at the slow corner (``make
eco-spare-estimate``), one compare takes 151 cells: 63 inverters and 88
two-level gates (o22ai, a2bb2oi, a22oi, a21oi, o21ai, a222oi and others),
so 604 cells for the four. Spread as a spare-cell plan, that is about 1.6% of
the block's 38,000 cells, all of them in the centre channel beside the two
delay generators, in the kinds of the following table.

==================================  =====  ====================================
Kind                                Cells  Use
==================================  =====  ====================================
inverter (inv_1)                    252    the subtrahend's bits
and-or-invert, or-and-invert        264    carry tree of the subtraction
(a21oi, a22oi, a2bb2oi, a221oi,
a222oi, o21ai, o21bai, o22ai,
o2bb2ai, o221ai)
and-or, or-and, or2, xor2, nand2,   88     ends of the carry tree and the sign
nor2                                       bit
revision decode                     3      address 0x00C into read data bit 0,
                                           an estimate, not synthesized
==================================  =====  ====================================

11.6 Roll-in
------------

Release 2.0 rolls ECO 1 into the RTL, the model and the testbench, and retires
its patches, make rules and sign-off configuration, which stay in release
1.1's commit (122b2c9). The ECO's method (flow/eco1.tcl, scripts/eco_cones.py
and scripts/eco_paths.tcl) stays for the next change, whose spare cells are
planned in section 13.

12. Clock gating
================

12.1 Where the power goes
-------------------------

Release 1.1 gates no clock. Every register with an enable is a flip-flop with
a feedback mux and takes every core_clk edge, and each SRAM port takes every
edge whether it is selected or not. The breakdown of run 10 (the rolled-in RTL
laid out with release 1.1's settings, sign-off's power at tt on the bench
workload) is the baseline of this section, and is given in the following
table together with the share of each group of cells, summed from sign-off's
power of each instance.

=============================================  ===========  ==============================================
Part                                           Power (mW)   Remark
=============================================  ===========  ==============================================
flip-flops (10,937)                            37.18        3.10 uW each when idle, their clock pins alone
SRAMs, by their Liberty (8 macros, 16 ports)   34.68        2.16 mW each port, selected or not
SRAMs, counted on top (5 mW each)              40.00        fixed, not changed by gating
core_clk leaf buffers (552)                    15.93        1.62 uW for each sink they drive
core_clk branches, trunks and roots            5.24
other clock cells (ts, axi, scan, balance)     3.37
other logic                                    11.75        includes the feedback muxes
total                                          148.15       run 10
=============================================  ===========  ==============================================

The goal of release 2.0 is at most 125 mW at the same workload, 23 mW less.
The 40 mW counted on top of the SRAMs cannot change, so the saving must come
from the other 108 mW.

12.2 Energy of a clock edge
---------------------------

The figures below are the kit's (sky130_fd_sc_hd at tt_025C_1v80, internal
power at the middle of each table) and the SRAM's Liberty, and they set the
saving of each gate.

=================================  ==================  ==========================================
Cell or pin                        Energy a cycle      At 78.125 MHz
=================================  ==================  ==========================================
sdfxtp clock pin                   0.040 pJ            3.10 uW for every flip-flop, loaded or not
leaf buffer and leaf net, a sink   0.021 pJ            1.62 uW (run 10's leaf power over its sinks)
sdlclkp_4 clock pin                0.027 pJ            2.13 uW for every gate, open or closed
SRAM clock pin, one port           27.6 pJ             2.16 mW (13.8 pJ on each edge)
=================================  ==================  ==========================================

A register behind a gate that is open in a share s of the cycles therefore
saves (3.10 + 1.62) x (1 - s) uW, and each gate costs 2.13 uW. An SRAM port
behind a gate saves 2.16 x (1 - s) mW. The SRAM's clock energy does not depend
on its select, so an unselected port costs as much as a selected one. A gate
drives at most 6 sinks (section 12.4), so a group of n registers takes
ceil(n / 6) gates, and every group of 2 or more registers that loads in under
half of the cycles repays its gates.

12.3 Register groups
--------------------

The groups with an enable are given in the following table, with their width,
domain and share of cycles in which they load on the bench workload. The
workload runs 21,842 core cycles (279.6 us) and each direction takes about 447
frames, one every 49 cycles. The shares of the gated groups were first
counted from the frames and then read on run 31's layout, as the share of
cycles in which each gate's enable is high in sign-off's activity (the mean
over the group's gates, with the range for the SRAM banks); they are given as
read. The shares of the ungated groups are counted from the frames.

=========================================  =====  ======  ==========  =====  ==============  =================================
Group                                      Bits   Domain  Loads       Gates  Saving (mW)     Decision
=========================================  =====  ======  ==========  =====  ==============  =================================
buffer SRAM ports, 6 banks x 2             12     core    30.1%       12     18.1            gated at the macro's pins
                                                          (0 to
                                                          45.7%)
profile SRAM port 0, 2 macros              2      core    1.6%        2      4.3             gated at the macro's pins
profile SRAM port 1, 2 macros (unused)     2      core    1.6%        2      4.3             gated with port 0's enable
target table entries, 2 x 24 x 64          3,072  core    0.08% each  about  13.0            gated, a gate for each entry
                                                                      700
head target of each flow, 2 x 2 x 64       256    core    1.0%        about  1.1             gated, a gate for each flow
                                                                      65
buffer read registers, 6 x 32              192    core    about 30%   \-     0.6             not gated, see below
profile read registers, 2 x 32             64     core    about 4%    \-     0.3             not gated, see below
per-frame words of the parsers, rewriters  about  core    about 2%    \-     about 6.9       not gated in release 2.0
and delay generators (stamps, stored and   1,500                             (estimate)
new correctionField, sums, skid buffer)
configuration registers (asymmetry, ToD    about  core,   only on     \-     about 2.4       not gated in release 2.0
load and increment, match rules)           500    ts      writes                 (estimate)
synchronizers, reset synchronizers         \-     all     every       \-     \-              never gated
                                                          cycle
clock controllers' own flops               \-     core,   every       \-     \-              never gated
                                                  ts      cycle
time base, its copies, ToD count, tick     \-     core,   every       \-     \-              never gated
count                                             ts      cycle
=========================================  =====  ======  ==========  =====  ==============  =================================

The gated groups add up to about 41 mW, which takes run 10's 148 mW to about
107 mW, 18 mW under the goal. Run 31 measured 111.3 mW: the SRAMs and the
flip-flops saved what was derived (26.6 and 10.3 mW), and the clock network
did not, since the gate copies and the larger center tree took back the leaf
saving (run record 29). The profile SRAM's unused port 1 has a gate
of its own, beside its pin, with port 0's enable, so that its clock pin stays
on a clock (a pin tied low is an unclocked register pin to the timer) and
takes an edge only with a port 0 access; port 0's gate output, run around the
macro to both pins, read 1.27 ns of slew (run 14). The read registers over the SRAM pins are left ungated: they
stand in the strips' read channels, whose part of the tree is one trunk and
one branch, and the 24 gates that they needed there made a gated read
register the latest sink of the tree at 3.690 ns (run 12, against 3.5 ns)
for a saving of 0.9 mW.

The groups left ungated would save about 10 mW more. Synthesis infers a
gate from an enable only where the enable's cone holds no register whose
reset comes through the reset synchronizers' test bypass, which is nearly
every enable of this block. With inference turned on in the synthesis
script, run 10's RTL got gates for 128 of 4,062 candidate bits, the rest
reported late or untimed, and a copy with the bypass taken out of the reset
synchronizer got them for 5,850 (trial syntheses, not part of the flow). So
every gate of release 2.0
stands in the RTL behind the wrapper ``pdv_scan_clock_gate``. The gated
groups carry 80% of the expected saving of all groups together, and the rest
stay for a later release.

12.4 Gates in the tree
----------------------

Each gate is ``sky130_fd_sc_hd__sdlclkp`` behind ``pdv_scan_clock_gate``: a
latch that holds the enable while the clock is low, and a test enable (SCE)
that holds the gate open. The test enable of every gate is the scan_en port,
so shift reaches every register behind a gate, and capture runs with the
enables live. No synchronizer, reset synchronizer or clock controller flop
stands behind a gate, and the floorplan check holds both rules.

Every enable comes from registers in the cycle before its edge: the SRAM port
selects are registered, and the table and head targets load on the registered
commit and refill. No enable depends on SRAM read data. The gate's setup is
therefore a register-to-gate path of at most a 5-bit compare, against a whole
period less the gate's early clock.

The gates are the leaf level of the core_clk tree. A branch buffer drives
leaf buffers and gates alike, and each gate drives its registers, or its SRAM
clock pin, directly. A gate with more than 6 sinks gets copies in the tree
stage, each with the same enable and test enable and driving up to 6 of its
sinks by location within a box of at most 120 um (half the perimeter), and
every gate takes the sdlclkp_4 cell. At ss,
sdlclkp_4 takes about 0.44 ns into 6 sinks, against 0.35 to 0.42 ns for a
leaf clkbuf_16 into 18, so a gated leaf arrives a few hundredths of a
nanosecond after a buffered one at the same branch. With copies of 8, the
registers behind one copy spread far enough to read 151 ps at their clock
pins at tt (run 21). The gated groups stand in the center
channel, near the root, and at the SRAM clock pins, away from the latest
sinks in the south of the outer channels.

The 3,072 table and 256 head-target registers move from about 185 leaf
buffers to 765 gates (52 in the RTL and 713 copies, in run 31), which with
the SRAM port gates whose clock pins face the center make 773 gate leaves
there. The center channel then has 903 leaves where it had 311. Run 11, with copies of 8
on release 1.1's six center trunks (about 12 branches a trunk), read 0.588 ns
of slew at the first center trunk (limit 0.5 ns) and 3.555 ns of insertion
delay. In run 31 the center has 27 trunks on 9 roots, with branches of 6
leaves, about 6 branches a trunk. A gate's clock
pin is a clock pin of the kit's Liberty, so the branch nets that end on gates
are held to the clock-pin slew limit at tt (150 ps) as the register clock
pins are, and sign-off and the clock report measure them with the rest.

12.5 Test
---------

In shift, scan_en holds every gate open, so every register behind a gate
shifts with its chain, and the SRAM ports take the shift clock as they did in
release 1.1. In capture, scan_en is low and each gate passes a launch or
capture pulse only where its enable is high in the low phase before it. The
launch pulse's enable comes from the state loaded in shift, and the capture
pulse's enable from the state after the launch. The latch holds the enable through the high phase,
so a gate passes a whole pulse or none. The first fast pulse after scan_en
falls comes after the controller's fixed wait of fast cycles, by which time
each gate's latch has taken its enable in a low phase. No register behind a gate has a reset (the
table and head targets and the read registers), so no reset ever waits for a
gated edge. The SRAM port selects take the core reset on an edge (they
change only on edges, as the SRAM's control pins must), from the second edge
in reset, since the synchronous reset is itself a register; the select and
the SRAM's chip select are the same register, so a port gate that passes an
edge before then passes it with the port selected as before. The table and
head-target enables come from the commit and refill valids, which the reset
clears at once.

The floorplan check holds every gate's test enable on the scan_en tree and
keeps synchronizers, reset synchronizers and controller flops off gated
clocks. The controller simulations watch gated leaves (a table register and
an SRAM clock pin, and on the routed netlist the earliest and latest gated
registers) beside the ungated ones, with each watched gate's enable held high
or low for each pulse.

12.6 Insertion budget with gates
--------------------------------

The core_clk insertion delay stage by stage, with a gate as the leaf of the
latest sink, is given in section 7.3 for the gated layout.

12.7 Clock power by level and the next gate structure
------------------------------------------------------

The following table gives the clock power of run 31 by level, summed from the
power of each instance in release 2.0's sign-off of run 31 (commit e32bfc2,
tt, bench workload), with run 10's sign-off summed the same way. A cell's
internal power is its own, and its switching power is that of the net it
drives, clock pin capacitance of its loads included. The internal power of
the clock pins themselves is not in the table, because sign-off counts it in
the sequential group for the registers and in the macro group for the SRAMs.
The table is printed by ``make clock-power-levels``.

====================================  =====  =====  ========  =========  ======  ======  ======  ======
Level                                 Cells  Sinks  Internal  Switching  Total   uW a    uW a    Run 10
                                                    (mW)      (mW)       (mW)    cell    sink    (mW)
====================================  =====  =====  ========  =========  ======  ======  ======  ======
port buffer and controller            4      9      0.025     0.022      0.047   11.7    \-      0.044
root and side drivers                 4      \-     0.058     0.133      0.191   47.7    \-      0.070
roots                                 21     \-     0.344     0.693      1.037   49.4    \-      0.710
trunks                                39     \-     0.678     1.724      2.402   61.6    \-      1.210
branches                              201    \-     2.751     2.767      5.518   27.5    \-      3.201
delay cells of trunks and branches    14     \-     0.033     0.034      0.067   4.8     \-      0.048
leaf buffers and their nets           367    6,510  5.112     5.757      10.869  29.6    1.67    15.927
register gates and their nets         765    3,328  1.642     0.005      1.648   2.15    0.50    \-
SRAM port gates and their nets        16     16     0.049     0.010      0.059   3.71    3.71    \-
core_clk tree                         1,431  9,863  10.693    11.145     21.838  \-      \-      21.211
ts_clk tree                           62     \-     0.589     1.187      1.775   \-      \-      1.927
axi_clk tree                          30     \-     0.123     0.182      0.305   \-      \-      0.348
scan_clk tree                         5      \-     0.000     0.000      0.000   \-      \-      0.000
all clock trees                       1,528  \-     11.405    12.514     23.919  \-      \-      23.486
====================================  =====  =====  ========  =========  ======  ======  ======  ======

Sign-off's clock figure is the same sum taken over every cell that drives a
clock net of the four clocks, from the port buffers to the clock gates. The
sums equal sign-off's 23.919 mW for run 31 and 23.486 mW for run 10 to within
1 uW. The core_clk tree alone is 2.08 mW under sign-off's figure, which is
the ts_clk and axi_clk trees. The scan clock does not run in the workload,
and the leakage of all clock cells is 19 nW.

Against run 10, the leaf level fell by 5.06 mW, and the gates (1.71 mW) and
the larger tree above them (3.98 mW) took it back. The growth is in the center
channel, whose leaves went from 311 leaf buffers to 903 leaves (130 leaf
buffers, 765 register gates and 8 port gates), and whose branches, trunks and
roots went from 39, 6 and 2 to 160, 27 and 9, which is 3.92 mW more. The tree
outside the center, drivers included, is 0.08 mW lighter in all. With the
center's growth charged to them, the gated registers still cost 1.67 uW of
clock tree each (0.50 uW of their gates and 1.18 uW of the growth), as much as
an ungated register costs at its leaf buffer. The registers behind the gates
take 0.021 mW as whole cells in all, against 3.48 uW each for the 6,510
registers behind leaf buffers, which is where the flip-flops' saving of
section 12.3 shows.

The leaf saving comes back only if the gated registers stop adding cells
that take every edge. The next base layout therefore takes one gate for each
enable group, as follows.

* Each of the 52 register gates (48 table entries and 4 head targets, 64
  registers each) has no copies and drives 8 leaf buffers (clkbuf_16) beside
  it, each of which drives 8 of its registers, grouped by location. The 16
  SRAM port gates stay as in run 31.
* The 26 gates of each delay generator stand together at the center of its
  table, with their 208 leaf buffers (about 5,900 um2, estimate). The placer
  spreads each entry's registers over the whole table (516 to 857 um, half
  the perimeter, in run 31), so that the centers of all the entries and head
  targets of a delay generator lie within 163 x 9 um (AB) and 42 x 39 um
  (BA).
* The gates are fed by trunks of their own beside them, 6 or 7 gates to a
  trunk, and the trunks by one root for each delay generator. The AB table
  stands 0.96 mm from the mux, about as far as the root net on the path of
  run 31's latest sink reaches (955 um, section 7.3), so its root stands
  beside the mux with the others. The BA table stands 1.41 mm away, so its
  root stands about halfway, on a root driver's net, since one more driver
  on the mux would take the controller over its 0.75 ns (section 7.2).

The following table derives the expected clock power from run 31's figures
of each level in the center channel, where every change falls. The last two
columns are estimates, and the gated leaf buffers take run 31's figure for a
center leaf buffer times the share of cycles in which their gate is open
(section 12.3).

====================================  ======  =======  ============  ==========================================  ==========
Part of the tree                      Run 31  Run 31   Next base     Basis (uW each)                             Next base
                                      cells   (mW)     cells (est.)                                              (mW, est.)
====================================  ======  =======  ============  ==========================================  ==========
center roots                          9       0.507    4             56.3, run 31's center roots                 0.23
center trunks                         27      1.744    12            64.6, run 31's center trunks                0.78
center branches                       160     3.963    23            44.9, run 10's center branches of 8 leaves  1.03
center delay cells                    9       0.040    9             as run 31                                   0.04
center leaf buffers, ungated          130     4.002    130           as run 31                                   4.00
register gates                        765     1.648    52            2.15, run 31's register gates               0.11
gated leaf buffers                    \-      \-       416           30.8 x 0.08% (384), 30.8 x 1.0% (32)        0.02
SRAM port gates in the center         8       0.029    8             as run 31                                   0.03
center channel                        1,108   11.932   654           \                                           6.24
rest of the core_clk tree             323     9.906    323           as run 31, 0.7 mm more root driver wire     9.94
ts_clk, axi_clk and scan_clk trees    97      2.080    97            as run 31                                   2.08
all clock trees                       1,528   23.919   1,074         \                                           18.26
====================================  ======  =======  ============  ==========================================  ==========

The ungated center leaves (130 leaf buffers and 8 port gates) take 23
branches of 6, these and the gate trunks take 4 and 8 trunks, and the trunks
take 2 roots and the 2 gate roots. The root driver's net to the BA gate root
adds about 0.03 mW, at the switching power of run 31's branch nets with their
pin loads taken out (0.047 uW a micrometre). The clock figure would fall by
about 5.7 mW to about 18.3 mW, and the block's power from 111.3 mW to about
105.7 mW (estimates).

A gated register keeps five cells after the mux (driver, root, trunk, gate,
leaf buffer, where run 31 has driver, root, trunk, branch, gate), and the
long wire to the table moves from the trunk to the root. The gate drives
about 75 fF (eight clkbuf_16 inputs of 7.4 fF and the wire between them)
where a copy drives about 25 fF, which takes it from about 0.42 ns to about
0.62 ns at ss by the kit's tables, and the leaf buffer drives about 0.1 pF.
On these figures the gated registers arrive at most about 0.1 ns later than
in run 31 (2.766 to 3.235 ns at ss in func), which puts the latest sink near
3.34 ns and the skew near 0.55 ns, against 3.5 and 0.6 ns (estimates). A leaf
buffer under each of run 31's gate copies would instead add a sixth cell,
about 0.35 ns at ss, to every gated path. With run 31's arrivals, 15 gated
registers then pass 3.5 ns at 0.3 ns more and 971 at 0.4 ns more, so that
form needs about 0.1 ns taken from the center's upper tree.

A gate's clock pin is held to 150 ps at tt. In run 31 the gate pins, on
branch nets, read at most 99 ps, while the branch inputs on the trunk nets
read a median of 0.20 ns and at most 0.26 ns, so a gate cannot simply take a
branch's place on a trunk net. The gate trunks stand beside their gates, on
nets of about 50 fF (about 80 ps at a buf_16 output at tt, estimate). The
leaf nets behind the gates reach over an eighth of the table, about 450 um of
wire (estimate) against a mean of 170 um for run 31's leaf nets, whose worst
register pin read 146 ps. A clkbuf_16 drives 0.1 pF with about 120 ps of
output slew at tt, so the far pins of these nets are the first figure to read
on a trial layout. If they miss, the fixes are a placement that keeps each
entry's registers closer together, at a cost to the refill mux that reads
all 24 entries of each bit, or ten leaf buffers to a gate, whose output slew
at ss then nears 0.5 ns.

The gate's clock arrives about 0.4 ns earlier than a copy's does in run 31
(the branch inputs at 2.07 to 2.48 ns at ss, the gate pins at 2.45 to 2.87
ns), and the enable, launched by registers on the later clock, loses that much
of its setup window. Run 31's worst enable setup slack is 5.28 ns at ss, at a
head-target gate copy whose enable is buffered out to all its copies, so about
4.9 ns remains (estimate), and each enable then drives one gate. The enable
hold at a register gate gains the same 0.4 ns (every enable hold of run 31 is
at least 0.31 ns at ff). Paths launched by the gated registers keep at least
1.83 ns of setup slack at ss in run 31 (into the release compare), and paths
into them 3.88 ns, which covers a shift of their clock. Hold between gated and
ungated registers, the scan links above all, moves with the gated registers'
new insertion delay and with the new groups of 8, so it is repaired again on
the new tree. In run 31 the scan links between table registers hold by 0.14 ns
at ff in func, and sign-off's worst hold in shift is 0.092 ns at ff. Test is
unchanged: scan_en holds every gate open in shift, and in capture a gate
passes or stops the edge of its whole group.

None of this has been laid out. The figures of run 31 in the three paragraphs
above (pin slews, arrivals, setup and hold slacks) were read with the timer on
run 31's extracted layout with the func constraints, at ss, tt and ff, and
every figure of the next base layout is an estimate from run 31's levels and
the kit's tables.

13. Spare cells
===============

Release 2.0 carries spare cells, so that a change the size of one 64-bit
release compare in each delay generator can be made in metal alone. Spares
are the only cells of the block that serve no function of release 2.0: they
serve the next change. Section 11.5 sizes one compare at 151 cells (63
inverters, 66 and-or-invert or or-and-invert gates and 22 other gates).
ECO 1 as a whole changed two compares in each direction, which takes the
cluster and about as many cells again from the groups nearby. A cluster of
one compare, with muxes and flip-flops, stands beside each delay generator,
and small groups stand on a grid through every free area, about 1% of the
block's cells. The kinds and counts are given in the following table.

==========================================  =========  =========  ===========================================
Kind                                        Cluster    Each of    Use
                                            (each of   38 groups
                                            2)
==========================================  =========  =========  ===========================================
inv_1                                       64         3          inversions, a subtrahend's bits
a21oi_1, a22oi_1, a2bb2oi_1, a222oi_1       44         1          carry and select terms (a21oi only in the
                                                                  groups)
o21ai_1, o22ai_1                            24         1          carry terms (o21ai only in the groups)
nand2_1, nor2_1                             16         4          decodes and enables
xor2_1, or2_1                               8          \-         sign and sum bits
mux2_1                                      8          1          a new select of an existing word
dfxtp_1                                     4          1 in 4     a new state bit or a retimed bit
conb_1 (tie low)                            14         1          ties the inputs of up to 12 spares
==========================================  =========  =========  ===========================================

The groups are shared out over the free areas by area, as the following
table gives for run 31. The write channels are hard placement blockages and
get none.

===========================================  =========  ======================================
Region                                       Groups     Cells (with ties)
===========================================  =========  ======================================
center channel, clusters                     2          2 x 168 spares, 2 x 14 ties
center channel, groups                       18
west and east outer channels                 7 each
read channels of each strip (2 each) and     1 each,
the north margin over each profile SRAM      6 in all
total                                        38 groups  726 spares, 66 ties, 4,197 um2
===========================================  =========  ======================================

The clusters stand at the mean place of each delay generator's cells after
global placement (run 31: 1,083, 1,085 um for AB and 962, 628 um for BA). Every data input of a
spare is tied low through a tie cell, and every output is open. The spare
flip-flops hang on the core_clk root net, so that the tree gives them a
clock and an ECO that uses one needs no new clock wire; with a clock pin tied
low they were unclocked registers, which the constraint check refuses. The
spares are made after global placement, named ``spare_AREA_N_M`` or
``spare_u_ab_u_delay_M``, held from repair (all but the flip-flops, whose
clock pins the tree builder moves) and fixed after their first legal
placement, so that neither repair, the tree nor routing moves or uses them.
They count in the utilization.

14. ECO 2
=========

14.1 Change
-----------

ECO 2 turns MODE 3 of a flow from zero delay into sequence once (interface
specification, section 6): the flow reads profile entry (BASE + p) mod 512 as
in MODE 1, and p steps as in MODE 1 but stays at its last position where MODE
1 returns to 0. REVISION reads 2 (section 9.3). The change is made in metal
alone on release 2.0's routed database: every cell keeps its master and its
place, fill included, and only the wiring changes. Release 2.0's RTL, scripts
and layout stay as they are, so that ``make`` still rebuilds release 2.0, and
the RTL, model and testbench changes are patches in ``eco/``, applied to a
copy under ``build/eco/src``.

In the RTL the change is three lines of the delay generator and one constant
of the register block. The profile is read in every mode but 0, where it was
read in modes 1 and 2, and the position takes its next value in MODE 3 unless
it stands at its last entry. The last entry is the position at which MODE 1
returns to 0, ``last_position``, which is p + 1 >= LENGTH or p = 511.

14.2 Logic that changes
-----------------------

The patched RTL is synthesized with release 2.0's script, and its netlist is
the reference of the ECO's equivalence check. Its gates are not matched to
release 2.0's, since synthesis maps unchanged logic differently as well.
Instead the gates that implement the changed terms were read in release 2.0's
routed netlist, and the patch is written against them. With FLOWS = 2 each
direction has one delayed flow, so the change takes the following terms.

==========================  =========================================  ===========================================
Term                        Release 2.0 (AB / BA)                      Change
==========================  =========================================  ===========================================
profile read of flow 1      _04677_ = not (MODE 1 or 2), an o22ai of   read in MODE 1, 2 and 3: in AB the o22ai's
                            the mode bits / _05008_ = (MODE 1 or 2),   B pins take mode[1] and its inverse, which
                            an o21ai                                   makes it not (MODE != 0); in BA a new gate
                                                                       drives (MODE != 0), and the o21ai is free
position step of flow 1     _05658_ = nand3 of the frame's draw, MODE  the nand3's input for not mode[1] takes
                            bit 0 and not MODE bit 1 / _05712_ the     not (mode[1] and last_position), so that
                            same                                       MODE 3 steps only short of the last entry
last_position               AB: not (_05657_ and _05636_), BA:         two gates in each direction form
                            _05742_ or not _05722_, both from the      not (mode[1] and last_position) from these
                            terms of the position register's next      nets, in BA an inverter and the freed
                            value                                      o21ai
REVISION bit 0              _01594_ = upper address bits 0 and         word address bit 0 (a[0]) takes the place
                            (a[1:0] = 00 or 11) or scratch at 10, a    of (a[1:0] = 01) on the B pin, which drops
                            nor3 with (a[1:0] = 01) on its B pin       word 3
REVISION bit 1              _01603_ = a21oi of not (a = 1), not (a =   not (a = 1 or 3) from two new gates, and
                            2) and the scratch term                    a[0] in place of (a[1:0] = 01) in the
                                                                       scratch term
==========================  =========================================  ===========================================

The term not (a = 1) also feeds bit 11 of the read data (PARAMS holds 24 at
bits 15:8), so it keeps its gate and bit 1 gets a term of its own. A first
patch that moved the shared and gate (a[1:0] = 01) onto a[0] alone set bit 11
at REVISION, which the equivalence check of the patched netlist against the
patched RTL found at once. The position terms were checked by evaluating the
release netlist's gates over every p and LENGTH in a scratch script: _05657_
and _05636_ (AB) and not _05742_ and _05722_ (BA) equal not last_position in
all 524,288 cases. The whole patch is proved by the equivalence of the ECO's
netlist with the patched RTL's (sign-off's equiv).

14.3 Gates and spares
---------------------

The change takes 6 spare gates, reuses 2 gates of release 2.0 whose old
function it no longer needs, and moves 11 gate pins, as the following table
gives. Every new gate is of a spare kind of section 13.

=============  =======  ============================================  ==================  ==========================
Gate           Kind     Inputs                                        Output              Cell
=============  =======  ============================================  ==================  ==========================
AB read        o22ai_1  A: u_ab mode_q[1][0], [1][1]; B: u_ab         _04677_, not (MODE  _16135_ (reused)
                        mode_q[1][1] and its inverse, always 1        != 0)
ab_last        nand2_1  _05657_, _05636_                              eco2_ab_last        spare_centre_13_1
ab_step        nand2_1  u_ab mode_q[1][1], eco2_ab_last               _17102_ pin B       spare_centre_13_7
ba_draw        nand2_1  _04944_, _04953_ (both mode bits inverted)    eco2_ba_draw, to    spare_centre_14_1
                                                                      rebuffer75609
ba_more        inv_1    _05722_                                       BA step pin A2      spare_centre_14_0
BA step        o21ai_1  A1 _05742_, A2 eco2_ba_more, B1 u_ba          _17156_ pin B       _16466_ (reused)
                        mode_q[1][1]
rev_low        inv_1    _01593_ (upper address bits not 0)            rev_odd pin A       spare_centre_16_0
rev_odd        nand2_1  eco2_rev_low, a[0] (_01556_)                  _13161_ pin A1      spare_centre_16_1
=============  =======  ============================================  ==================  ==========================

The pins that move are _16135_/B1 (from not mode[0] to mode[1]), _17102_/B
and _17156_/B onto the step terms, _16466_'s four pins, the input of
rebuffer75609 (the BA read term's only load) onto ba_draw, _13152_/B and
_13116_/A2 from (a[1:0] = 01) to a[0], and _13161_/A1 onto rev_odd. _05008_,
the BA read term that _16466_ drove, is left with no pin and goes. No pin
loses its driver, so no new tie is needed.

A gate takes a spare of its kind from its delay generator's cluster when one
lies within 90 um of the gate's pins, about as far as an x1 inverter or nand
drives within the slew limit at ss (section 14.6), and otherwise the nearest
free spare of any group. A gate that feeds another new gate is placed for
both, so that the net between them stays inside one group (ab_last and
ab_step in group 13). The clusters stand at the middle of each delay generator's cells,
in the center channel beside the release compare that they were sized for,
but the flow registers and the position logic stand by the register bus in
the north, 400 um (AB) and 900 um (BA) from them, while the center groups 12
to 16 lie 40 to 130 um away. A cluster spare would have put 0.4 to 0.9 mm of
met1 to met3 wire on each of a gate's nets. The groups carry no or2_1, so the BA
profile read takes a nand2_1 on the two inverted mode bits. After the ECO the
clusters are whole (2 x 168 spares), 6 of the groups' 390 spares are used,
and 720 spares are left.
Section 14.6 gives why two gates of release 2.0 are reused in place.

14.4 Nets and layers
--------------------

The patch touches 26 nets. Of these, 25 are routed again: the 7 new nets
(eco2_ab_last, eco2_ab_step, eco2_ba_draw, eco2_ba_more, eco2_ba_step,
eco2_rev_low, eco2_rev_odd), the 15 nets that gain or lose a pin (AB and BA
mode_q[1][1], _04017_, _04565_, _04944_, _04953_, _05007_, _05636_, _05657_,
_05722_, _05742_, _01556_, _01557_, _01593_, _01601_) and the 3 tie nets
that the spares leave (those of groups 13, 14 and 16). The 26th, _05008_,
goes.
_04953_, the inverted BA mode bit 1, both gains ba_draw's pin and loses
_17156_/B. In run 31 none of them reaches above met2, so rerouting them
on met1 to met3 leaves via3 and the layers above untouched. The router also moves wires of nets that it was
not asked to route, so the routing runs in a session of its own on the
patched DEF, in which every other net is made a special net with its release
2.0 shapes, which the router never moves. The touched nets are routed there on
met1 to met3 alone, with the global router's met4 capacity taken away (it
needs the SRAM pins, which stand on met4, below its top layer), and their
wiring is spliced into the patched DEF. Every other net keeps release 2.0's
wiring, and via3, met4, via4 and met5 keep release 2.0's shapes, so that the
change is cut in the masks from mcon to met3 (li1 only under the new vias'
enclosures on cell pins).

14.5 Targets
------------

The ECO's own targets are goals of its sign-off configuration, as the
following table gives them, with a [frozen] table against release 2.0's
routed DEF that keeps base_layers, ports, pins, pin_order, outline and
clock_tree, and the layers via3, met4, via4 and met5.

==============  =====  ======================================================
Figure          Bound  Basis
==============  =====  ======================================================
cells_added     0      spares only
cells_removed   0      the two gates of the old read terms are reused
cells_moved     0      no cell is placed again
cells_resized   0      no master changes
nets_rerouted   26     the nets that the patch touches (section 14.4), the one
                       that goes included
==============  =====  ======================================================

The new paths are register-to-register paths of the core clock in the delay
generators and of axi_clk (scan_clk in capture) in the register block's read
data. The longest adds the last_position gates ahead of the position step,
whose nets run 130 to 150 um to and from group 13. Read with the timer at ss
in func on the extracted layouts of run 31 and run 33 (the ECO's layout,
section 14.7), the position registers' worst setup slack falls from 6.085 ns
(AB) and 5.846 ns (BA) to 4.070 and 4.905 ns, and the read data's stays at
16.11 ns (axi_clk, 25.6 ns).
The spare kinds hold no buffer and no inverter above inv_1, so a timing fault
could be mended in metal only by splitting a load onto an inv_1 pair, and any
larger repair would add cells, which the ECO's targets forbid. The worst paths
through the new gates are reported by ``make eco-paths`` in func and capture.

14.6 Slew at the slow corner
----------------------------

The first layout of the ECO, run 32 (8 group spares, section 14.3 as first planned,
with the old drivers of the read terms left to drive nothing) passed
equivalence, the frozen layers and every timing slack, but sign-off's
electrical check found 32 pins over the design's 0.5 ns slew limit at ss (2
at tt): an x1 spare, or an x1 gate of release 2.0 that gains a spare's pin,
drives the 100 to 215 um of met1 to met3 between the logic and the nearest
group with 0.5 to 1.23 ns of slew. By the kit's tables at ss, an inv_1 or
nand2_1 reaches 0.5 ns at about 38 fF and an o21ai_1, nor2_1 or a221oi_2 at
about 20 fF, while the extracted wires carry about 0.27 fF a micrometre, so
only about 90 um (x1 inverter or nand) or 50 um (the weaker kinds) lie within
the limit. The spare groups stand on a grid of about 250 um, so every gate of
the change is 100 um or more from its nearest spare. The fixes tried were:

==========================================  ======================================================
Attempt                                     Result at ss (pins over 0.5 ns, worst)
==========================================  ======================================================
1. nearest group spares (run 32)            32 pins, 1.234 ns at _17156_/B (o21ai_1 into a nand3_4)
2. the touched nets routed with three       worse: 1.45 ns, since the wider spacing lengthened the
   times the spacing, to cut coupling       routes (trial on run 32's patch, not kept)
3. the gates of the old read terms reused   22 pins, 0.908 ns on _05657_ (run 33, section 14.7)
   in place, spares only where no freed
   gate serves, chained gates in one group
==========================================  ======================================================

The pin loads behind the reaches above are those of the nets' own pins, 3 to
15 fF. The first layout's worst nets were an o21ai_1 into a nand3_4 over
130 um and a nor2_1 into a clkbuf_4 over 128 um, and reusing the two gates
in place took both off the list. What remains is the nets that an x1 gate of
release 2.0 drives out to a spare, and every spare lies 100 um or more from
these gates.

14.7 Result
-----------

Run 33 is the ECO's layout (runs/32-eco2.rst). Sign-off gives SIGNOFF OPEN
for inkster_pdv_eco2: every check passes but electrical, whose 22 pins over
the slew limit at ss, on 5 nets and the same in each mode (none at tt or ff),
stand in signoff/pending. The worst is 0.908 ns on _05657_, an o21ai_1's net
of 133 um to ab_last. Timing is met with the slews as they are: the worst path
through a new gate keeps +4.070 ns of setup at ss and +0.762 ns of hold at ff.
The frozen check finds no change in the base layers, pins, clock tree, via3,
met4, via4 or met5, and the goals give no cell added, removed, moved or
resized and 26 nets rerouted. A slew-clean change here needs spares within
about 50 to 90 um of the changed logic, or spares of more drive, which a
next base layout can give by placing groups by the logic that a change would
touch, the flow registers among them, rather than on a grid (section 13).


15. Four-flow derivative
========================

15.1 Function and size
----------------------

The block is built with FLOWS = 2 (section 6.4). A chip that needs four flows
a direction takes the derivative ``inkster_pdv4``: the function of the block
as handed off in release 2.1 (release 2.0's RTL with ECO 2's patch, so MODE 3
is sequence once and REVISION reads 2) at FLOWS = 4, laid out from the start
in an outline of its own. Its top is the block's top under its own name, with
the parameter's default set to 4, written by the build from the patched copy.
Every instance path below the top is then the block's, so the constraints,
the flow's settings and the project's checks name the same cells, and the
block's own RTL does not change. Ports, clocks, modes, budgets, the eight
512 x 32 SRAMs and the test scheme are the block's. The interface
specification, section 13, gives what differs at the registers and ports.

The first synthesis of the derivative gave 39,304 cells, 11,749 of them
registers, against the 41,600 planned for four flows (section 6.4 measured
41,606 on the RTL of run 01, which has changed since). The cell area without the SRAMs is 442,962
um2, 1.109 times the block's 399,508 um2. The following table gives the
cells of each unit, from a synthesis of the same sources with every unit
kept apart (``make units`` and ``make pdv4-units``).

=========================  ===========  ===========
Unit                       FLOWS = 2    FLOWS = 4
=========================  ===========  ===========
delay generator, each      5,592        7,188
                           5,550        7,143
rewriter, each             5,370        5,557
                           5,327        5,575
parser, each               2,746        3,011
                           2,719        2,992
buffer, each               1,105        1,074
                           1,080        1,069
time of day                2,604        2,700
time base                  1,197        1,283
registers                  936          988
directions, controllers,   631          657
resets and top
whole design               34,857       39,237
=========================  ===========  ===========

The rows add up to the whole design. The time of day and the time base,
whose RTL does not depend on FLOWS, differ by 96 and 86 cells between the two
syntheses, which is the spread to expect of a unit that has not changed. The
delay generators take most of the growth (about 1,600 cells each),
since every flow has its own settings, position, generator state and head
target with its gate. The parsers grow by the rules of flows 2 and 3, and the
rewriters by the asymmetry registers of flows 2 and 3.

15.2 Outline
------------

The outline is sized as in section 6.4, from the derivative's own synthesis
area and the growth measured on the block. In run 31 the routed cell area,
spares, scan flops, tree, repair and hold buffers included, was 620,189 um2
for 399,508 um2 after synthesis, 1.552 times. The derivative takes 1.56 and
a target of 47%, one point under the limit of 48%, which leaves room for the
spare groups by the logic and the gated subtrees. The strip of four SRAMs
and its channels keep the block's height, since the SRAM pitch and channels
follow the routing grid, so the width carries the extra area. The following
table gives the derivation, printed by the floorplan stage.

================================================  ================
Item                                              Value
================================================  ================
cell area after synthesis                         442,962 um2
projected after routing, x 1.56                   691,021 um2
placeable area needed at 47%                      1,470,258 um2
kept out, each strip (SRAMs, halos, write         1,249,479 um2
channel)
core height, as the block                         1,906.72 um
core width                                        2,081.96 um
placeable area                                    1,470,757 um2
die                                               2,094.40 x 1,937.20 um
die area                                          4,057,272 um2
aspect ratio                                      1.08
================================================  ================

The kept-out area is the flow's own count: each strip's SRAMs and halos
from the core's south edge up to the halo above the profile SRAM, less the
rows of the two read channels, which stay placeable. The die adds the core's
margins (6.44 um west and east, 24.48 um south, 6.00 um north) to the core,
as the block's does. The die is 66.24 um wider than the block's and has the
same height. Run 39 grew by 1.512 from synthesis to routing, less than the
1.56 taken, and its utilization is 45.6% rather than 47%. The following table
gives the outline that the measured growth gives at 47% and at 48%, by the
same derivation, as the figure for a later area recovery (no layout was made
with it).

===================================  ==============  ==============
Item                                 47%             48%
===================================  ==============  ==============
projected after routing, x 1.512     669,759 um2     669,759 um2
placeable area needed                1,425,018 um2   1,395,330 um2
core width                           2,058.04 um     2,042.86 um
die                                  2,070.48 x      2,055.30 x
                                     1,937.20 um     1,937.20 um
die area                             4,010,934 um2   3,981,527 um2
saving against run 39                46,338 um2      75,745 um2
===================================  ==============  ==============
 The channels share the width by their loads: each outer channel takes the share
of the parser and rewriter in the cell area (0.202 each, against 0.208 in
the block), and the centre the rest. The following table gives each region's
projected load, with the block's widths as its floorplan stage derives them
from release 2.0's synthesis (run 07's, in section 6.4, came from an earlier
netlist).

=====================  ==========  ============  ==============
Region                 Width (um)  Block (um)    Projected use
=====================  ==========  ============  ==============
each outer channel     136.62      126.96        53.6%
centre channel         402.52      355.60        53.6%
each strip             703.10      703.10        read registers and
                                                 read channels only
=====================  ==========  ============  ==============

15.3 Floorplan and pins
-----------------------

The floorplan follows the data flow as the block's does (section 6.1). Each
buffer's three banks stand in the strip of its direction, with the write
channel between banks 0 and 1 and the read registers over the read data
pins; the profile SRAM stands at the north end of each strip, its read port
facing the centre, where the delay generators stand. Each outer channel
holds the parser of its rx port and the rewriter of its tx port, at that
port's edge. The pins keep release 1.1's table on the same edges: the west
pins stand where they are, the east pins move with the east edge, and the
north and south pins move by half the extra width, 33.12 um on the met2
pitch, so that the clock pins stay over the centre channel's middle and the
register and scan pins over the centre.

15.4 Clock gates over subtrees
------------------------------

The derivative takes the gate structure of section 12.7, with one level
more below the gate. Each of the 56 register gates (24 table entries and 4
head targets in each delay generator, 64 registers each) has no copies. Its
registers are grouped by location into 8 groups of 8, each driven by a leaf
buffer (clkbuf_16) that stands halfway between its registers' centre and the
gate. The gate stands at the centre of its registers, which is near the
centre of its table, and drives two buffers (clkbuf_16) beside it, each of
which drives 4 of the leaf buffers. The gates of each delay generator are fed
by 4 gate trunks (clkbuf_16) of 7 gates each, beside them, and the gate trunks
by a gate root (buf_16) of their own, placed halfway from the root mux to the
trunks on a root driver's net, with spaced wires like the other roots. The
16 SRAM port gates stay leaves of the branches as in release 2.0.

A gated register therefore has six cells after the mux (driver, gate root,
gate trunk, gate, gate buffer, leaf buffer), where an ungated one has five
(driver, root, trunk, branch, leaf buffer). Section 12.7 planned five, with
the gate driving 8 leaf buffers beside it, and the layouts of section 15.7
show why that did not hold. The placer spreads each entry's registers over
the whole table, so each gate's subtree reaches over the table. With the leaf
buffers at their registers, the gate's net spanned the table and repair put
two buffers into it (3.881 ns of insertion delay at ss). With the leaf
buffers beside the gate, the gate drove the 8 leaf inputs with a slew that
again took two repair buffers (3.705 ns), and the far register clock pins read
150 ps at tt, at the limit. One buffer beside the gate for all 8 leaf
buffers took 0.46 ns at ss (3.577 ns). Two buffers, each with half the leaf
buffers at half the distance, bring the gated registers under the latest
ungated ones. The ts_clk and axi_clk trees come from the tree builder, whose
root buffer stood 174 um from the ts_clk mux in the derivative, so the mux
drove that net and the controller took 0.762 ns at ss, over its 0.75 ns. The
builder's root buffers of both trees are moved beside their muxes after
building (a setting of the derivative alone).

The groups that release 2.0 leaves ungated stay ungated, since a gate there
is a change of the RTL.

15.5 Spare cells by the logic
-----------------------------

ECO 2 missed the slew limit at ss because every spare lay 100 um or more
from the logic it changed (section 14.6). The derivative places a spare
group at the centre of each register group that a later change of the
function would touch, after global placement, as the following table gives.
Each pattern covers every flow, so the same groups stand in the block at
FLOWS = 2 and in the derivative.

=============================  ==============================================
Group (AB and BA each)         Registers
=============================  ==============================================
delay mode                     each flow's MODE, release order and position
delay window                   each flow's BASE and LENGTH
delay state                    each flow's generator state
parser rules                   each rule's enable, encapsulation, check and
                               domain
parser types                   each rule's message types
rewriter asymmetry             the asymmetry of the frame in the rewriter
rewriter flow asymmetry        each flow's FLOW_ASYM
rewriter flow select           the frame's flow
rewriter event, patch          the event and checksum-patch bits of the frame
register address (one)         the register slave's addresses and state
register read data (one)       the register slave's read data
=============================  ==============================================

Each of these 22 groups holds 3 inv_1, 2 nand2_1, 2 nor2_1, one each of
a21oi_1, o21ai_1, mux2_1 and dfxtp_1, and for a net that must cross a
channel one inv_4 and one buf_4, with a tie cell, in rows centred on the
group's centre. The clusters beside the delay generators stay (section 13),
and 16 groups of the block's kinds stand on a coarse grid through the rest
of the free area (14 groups, after rounding by area). In all the derivative
carries 766 spares and 86 tie cells, 4,800 um2, 0.33 points of the
utilization, by region as the following table gives (run 39). The strips'
rows hold none.

==================  =================  ==============  ==============  ==========
Region              By the logic       Clusters        Grid            Ties
==================  =================  ==============  ==============  ==========
centre channel      104 (8 groups)     336 (2)         82 (8 groups)   52
each outer channel  91 (7 groups)      \-              31 (3 groups)   17
total               286                336             144             86
==================  =================  ==============  ==============  ==========

By kind the derivative has 236 inv_1, 88 nand2_1, 88 nor2_1, 68 a21oi_1, 68
o21ai_1, 52 mux2_1, 34 dfxtp_1, 22 inv_4, 22 buf_4, and the clusters' 32
a22oi_1, 16 a2bb2oi_1, 16 o22ai_1, 8 a222oi_1, 8 or2_1 and 8 xor2_1.

A project check (``make spare-reach``) measures, for each group of the
table, the distance from the centre of its registers to the nearest free
spare of each kind, and fails beyond the reach of an x1 gate at ss: 90 um
for inv_1 and nand2_1, 50 um for the other kinds. A spare flip-flop is held
only against groups clocked by core_clk, since it hangs on the core_clk
tree. On run 31, whose spares stand on a grid, the check fails with 111 of
152 distances over the reach, the worst 153 um for inv_1 and 169 um for
mux2_1 (``make spare-reach-release``, which passes only if the check fails
there).

15.6 Verification
-----------------

The derivative has its own sign-off configuration, ``inkster_pdv4.toml``,
with the block's limits at FLOWS = 4 (cells at most 83,200), a goal on the die
area of its outline (4,057,272 um2) and release 2.0's goal of 125 mW at the
bench workload. Sign-off runs its bench, coverage, mutants and gate-level
runs on the derivative's sources and netlist, and the project runs every
check of release 2.0 on its layout (scan shift through every chain, the
four-state check, the controller simulations with and without routed delays
at ss and ff, the proof of the time copies, the wrap bench on the RTL and the
routed netlist, the Gray spread, the clock report and pin slew, the
floorplan and gate check with its failure behind a leaf buffer, the gate
enable timing, the spare check and the hand-off constraint comparisons).

The bench is the block's, with ECO 2's patch, at FLOWS = 4. It reads FLOWS
from PARAMS, so its runs set up flows 1 to 3, and the derivative adds the
runs of the following table, chained to runs of the block's list, since
sign-off takes at most 12 runs.

=====================  =========================================================
Run                    Checks
=====================  =========================================================
workload               every delayed flow carries L2, UDP/IPv4 and UDP/IPv6
                       frames in each direction (counted, and a missing one fails)
release_order          heads of several flows eligible together, with equal
                       targets, across carries of the core time and while a frame
                       is held on tx, and the first release after a core reset:
                       the order of section 5.2, DG_QUEUED, no early release, at
                       most 4 idle cycles between releases
flow_modes             MODE 3 on each of flows 1 to 3, and changes between MODE 2
                       and MODE 3 in both directions, mid-sequence and after the
                       hold, with FLOW_SEED read back
draw_sweep             FLOW_BASE and FLOW_LENGTH writes swept across a draw
shared_profile         flows 1 to 3 in MODES 1, 2 and 3 over overlapping entries of
                       one profile SRAM, with writes of shared entries
slot_reuse             release targets kept apart when slots are freed and taken
                       again (a mutant of the release-time table survived the
                       block's runs)
commit_sweep           FLOW_MODE, FLOW_SEED and FLOW_LENGTH writes swept over a
                       commit, on the committing flow and on another flow: the
                       write applies to the frame or not, and is never lost
full_slots             24 frames held across flows 1 to 3, then frames of flows
                       0 and 2: drops as full counted, no flow state stepped by
                       a dropped frame, release order once slots free
rule_priority          every combination of matching rules of flows 1 to 3 on
                       each encapsulation: the lowest matching flow takes the
                       frame, flow 0 when none matches
flow_words             every per-flow word of flows 0 to 7: reset values, no
                       write reaching another word, reserved words read 0
=====================  =========================================================

The runs take 17.3 s of RTL simulation together, the longest 4.2 s of the
40 s allowed. Each new check was seen to fail once on a mutated copy of the
RTL or on a wrong expectation. The order of the wrap itself at 2^64 units cannot be reached in
simulation; the runs use carries at 2^32, 2^48 and 2^49 and the largest delay.

15.7 Result
-----------

Run 39 is the derivative's layout (runs/34-pdv4.rst), and sign-off gives
SIGNOFF PASS for inkster_pdv4 on it. The following table gives its main
figures against the targets.

=========================================  ===================  ===================
Figure                                     Target               Run 39
=========================================  ===================  ===================
utilization by this plan's definition      at most 48%          45.6%
local use, worst region                    at most 60%          50.1% (centre)
die area                                   4,057,272 um2        4,057,272 um2
setup, every mode, ss                      no negative slack    +0.377 ns
hold, every mode, ff                       no negative slack    +0.106 ns
insertion delay at ss, core_clk, ts_clk    at most 3.5 ns       3.460, 2.208 ns
skew at ss, core_clk, ts_clk               0.6 and 0.5 ns       0.454, 0.039 ns
clock pin slew at tt                       150 ps               140 ps
clock power, all trees                     under 23.9 mW        19.893 mW
power at the bench workload                at most 125 mW       108.6 mW
static IR drop                             at most 3%           0.210%
spare reach, 22 groups                     90 and 50 um         none over
=========================================  ===================  ===================

The gated subtrees, from the gate roots down, take 0.462 mW for 3,584
registers, against 1.648 mW for the gates and copies of run 31 over 3,328,
and the clock figure is 4.0 mW under run 31's with 828 more core_clk sinks
(10,691 against 9,863). Section 12.7 estimated 18.3 mW for the block with the planned structure.
The insertion delay keeps 0.040 ns of margin, at a gated table register. The
worst setup paths into the release pick and the profile address keep +0.979
and +1.121 ns at ss in func.

The latest register is a gated table register of AB,
``u_ab.u_delay.target_table_q[957]``, whose clock arrives at 3.460 ns at ss.
The timer's early delays of its path give the levels: 0.90 ns to the clock
mux, then 0.42 ns in a root driver, 0.42 ns in the gate root (a buf_16 with
0.18 pF on its net), 0.36 ns in a gate trunk, 0.36 ns in the table's gate,
0.34 ns in the gate buffer and 0.33 ns in the leaf buffer. An ungated register
passes one cell fewer after the mux (root driver, centre root, trunk, branch,
leaf). The gate root is the level that the subtrees added, and it carries the
longest net after the roots'. A next base layout of the derivative would feed
the four gate trunks of each delay generator from a root driver's net
directly, as the ungated trunks are fed, and drop the gate root; each driver
then takes four more trunk inputs and their wire, within the driver's 0.19 pF
of today, for about 0.3 to 0.4 ns less at the gated registers (an estimate
from the figures above; no layout was made). ECO 3 keeps the clock tree, so
its margin stays 0.040 ns.


16. ECO 3
=========

16.1 Change
-----------

ECO 3 adds DONE to the derivative ``inkster_pdv4``: bit 8 of FLOW_MODE of
each of flows 1 to 3 in both directions shows that a flow in MODE 3 has
played its sequence (interface specification, section 13.6). REVISION reads 3
in the derivative (section 9.3). ``inkster_pdv`` and its RTL do not change.
The change is made in metal alone on run 39's routed database (release 3.0),
on the spare groups that the derivative placed by the logic (section 15.5),
and it is the first change made on those spares. The RTL, model and bench
changes are patches in ``eco3/``, applied by ``eco3/derive.py`` to a copy of
the derivative's sources under ``build/eco3/src``, so that ``make`` still
rebuilds release 3.0 as it was.

In the RTL, each flow gets a register ``done_q``, cleared by a write of its
FLOW_MODE (``own_write`` of field 0 of the flow) and set by a committed MODE 3
frame of the flow whose draw has ``last_position`` (p + 1 >= LENGTH or
p = 511). The read of FLOW_MODE returns it in bit 8. A spare flip-flop has no
reset pin, so DONE is cleared through its data while MODE bit 1 is 0. The
core reset sets MODE to 0 at once, so DONE is 0 from the first core_clk edge
of the reset on, and DONE can be 1 only in MODE 3, since every change of MODE
is a write of FLOW_MODE, which clears it. The next value is therefore

   DONE' = MODE[1] and (set or (DONE and not write))
   set   = commit and (eof_flow = f) and MODE[0] and MODE[1] and last_position

where ``commit`` is the frame-end cycle of the delay generator
(``eof_valid_q`` and not ``eof_error_q`` and ``frame_slot_ok_q``), in which
the frame draws, steps its position and sets DONE. A register access performs
only in a cycle without a frame end (``perform`` is ``pending_q`` and not
``eof_valid_q``), so a write of FLOW_MODE is never in the cycle of ``set``:
the draw is taken first and the write clears DONE after it, as interface
section 13.6 gives. The write-first order of the ports (a write that applies
to the frame) is a write performed before the frame end. The two forms of the
next value, clear-first and set-first, are equal for that reason, and the
equivalence check proves the gates against the RTL's.

16.2 Logic that changes
-----------------------

The patched RTL is synthesized with the derivative's script and settings
(``make eco3-synth``), and its netlist is the reference of the ECO's
equivalence check. The terms that the change reads in run 39's netlist were
found by evaluating every net over every assignment of the registers it
depends on (``scripts/eco_terms.py`` with the terms of ``eco3/terms.py``): a
net is a term, or its inverse, when its function over those registers equals
the term's. The change must leave via3 and the layers above as release 3.0
has them, and a net that gains or loses a pin is routed again in full, so a
term is taken only from a net with no wiring on met4. Ten of the first
choices had met4 wiring (the AB commit of flow 1 and its MODE[0], the read
selects of AB flows 2 and 3 and BA flows 1 and 3, BA's not-write of flow 2,
BA's MODE[1] of flow 3 and the nets into the two read data bit 8 flip-flops),
and each was replaced, as the following table gives (a leading not marks a
net that is the inverse of the term).

=========================  =====================================  =========================================
Term                       AB flows 1, 2, 3                       BA flows 1, 2, 3
=========================  =====================================  =========================================
commit of the flow         not _04691_ (commit) and not _05006_   net73980; net88351 (commit) and _05302_
                           (flow 1); not net88413; _04692_        (flow 2); _05346_ and _06765_ (below)
MODE[0]                    _04966_ (MODE[0] or not MODE[1]);      mode_q[1][0]; (in _06811_, below);
                           mode_q[2][0]; _06046_ (as AB 1)        mode_q[3][0]
not (last and MODE[1])     _06685_, _06642_, _06580_              _06616_; (in _06811_); none
not write of FLOW_MODE     _03559_, _04829_, _04640_              _05276_; not _05329_; _05244_
MODE[1]                    mode_q[f][1]                           mode_q[1][1]; not _05463_; not _05247_
read select of FLOW_MODE   _03572_; not _03502_ and _03516_;      not _03922_ and _03755_ and _03921_;
                           not _03505_                            _03942_; _03919_ and _03755_ and _03921_
read data bit 8            pin A of the nand4 _18039_             pin B1 of the o2111ai remap90430
REVISION bit 0             pin A of the nand4 _15936_ (address-0  \-
                           term _01480_), address-3 term _01492_
=========================  =====================================  =========================================

MODE[0] or not MODE[1] stands for MODE[0] only inside a product that also
holds MODE[1], which each flow's set has through its last-position term or
its outer MODE[1] gate. BA flow 3 has no last-position net: its commit and
last position is the nor of _05346_ (not commit of flow 3) and _06765_ (commit
of flow 3 and not last), and MODE[1] comes from the outer gate alone. BA
flow 2 takes its set from _06811_, the inverter of the flow's position-step
term (a31o of commit, MODE[0] and not (last and MODE[1]), or write), which
is not write and not (commit and MODE[0] and not (last and MODE[1])); with
the flow's commit and MODE[0] or not MODE[1] (_05298_ is its inverse) it gives
the set under the outer MODE[1] gate. The flow's own commit net (_05506_, a
nor2_2) and last-position net (_06809_, a nand2_1) stand 80 to 90 um from every
spare, beyond their drivers' reach, so the commit is rebuilt from the
direction's commit (net88351) and the flow-2 decode (_05302_), which stand by
the groups.

The read term enters bit 8 at an input of the last gate before its flip-flop
rather than at the flip-flop, since the nets into the flip-flops use met4. The
input is a nand4 input (AB) and an o2111ai B1 (BA), each ANDed into every
product of its gate, so moving that one pin from net X to X and not T, where T
is the OR of each flow's select and DONE, makes the gate's output the old bit
or T. A select is 1 only for a read of that flow's FLOW_MODE, whose bit 8 is
0 before the change. REVISION's bit 0 takes the address-3 read term of bit 1
the same way at the nand4 _15936_, whose output is bit 0's flip-flop input.
The pins that move are _18039_/A, remap90430/B1 and _15936_/A onto the new
terms, _15938_/C1 (bit 1's a221o) onto a buffered copy of _01492_, and five
loads of two weak nets onto buffered copies (section 16.3): _20960_/A and
remap90194/B (from net73980) and _18297_/B, _18299_/B and _18331_/A_N (from
_03922_). The whole patch is proved
by the equivalence of the ECO's netlist with the patched RTL's netlist, new
registers included.

16.3 Gates and spares
---------------------

The change takes 70 spares and moves 9 pins of release 3.0's cells. By kind
they are 13 inv_1, 12 nand2_1, 12 nor2_1, 7 mux2_1, 6 a21oi_1, 6 dfxtp_1, 5
buf_4, 5 o21ai_1 and 4 inv_4; by group 13 of the AB delay mode group, 12 of
the AB delay window group, 10 of the AB delay state group, 10, 10 and 12 of
the BA delay mode, window and state groups and 3 of the register address
group. The run record gives each
spare with its group, kind and distance to its pins (runs/40-eco3.rst).

Each flow takes 4 to 8 gates: its commit and MODE term, its set, the hold of
DONE (an a21oi or o21ai) and the MODE[1] gate, and a spare flip-flop of a
delay group: flow 1 in the delay mode group, flow 3 in the delay window group,
and flow 2, which has no room left in those two, in the delay state group,
with a buf_4 at each end of the flip-flop's D and Q nets. The read terms take
9 gates in each direction, REVISION's bit 0 three. The spare kinds serve
other functions with their inputs tied or joined: an a21oi with both A inputs
on one net is a nor2, an o21ai with both A inputs on one net is a nand2, an
a21oi with B1 tied low is a nand2, and a mux2 with one data input tied low is
an and with one inverted input. The six flip-flops hang on ungated leaves of
the core_clk tree (core_leaf_centre_101, 111, 113, 114 twice and 115), as every
spare flip-flop does, so DONE takes every core_clk edge and no clock wire
changes.

The groups by the logic were placed at the centre of their register groups
(section 15.5). The terms that the change reads lie farther from them than
the registers: the AB registers of flows 1 and 2 and their position logic
stand by the delay mode group, those of flow 3 by the delay window group, and
the delay state group stands 100 um west of all of them; BA's delay mode and
window groups stand together, 80 um from BA flow 2's registers, and the
read selects of both directions stand by the read data mux, 50 to 100 um
from every group. Where a net of x1 drive must reach another group, a buf_4,
an inv_4 or an inv_1 of the sending group drives it. Where a weak driver of
release 3.0 must reach a spare 15 to 80 um away, the spare is a buffer (buf_4,
or two inv_1), and the driver's old loads move to the buffered copy, so that
the weak driver drives the buffer's input alone, and where a term's own net
stands beyond its driver's reach, the term is rebuilt from nets by the group
(BA flow 2's commit).

16.4 Nets and layers
--------------------

The patch as first planned touched 122 nets: the new nets, the nets that
gain or lose a pin, and the tie nets of the groups used (4 of which lose
every spare). In the AB delay generator the
spare groups stand among the densest wiring of the block, and with every
other net held the router left 45 faults there, at the pins of the spare
rows. The short nets around the two AB groups are therefore routed again with
the touched ones: every net of run 39 other than a clock net whose pins and
wires lie inside a window around each group ((1140, 1380)-(1260, 1450) um and
(1150, 1445)-(1240, 1495) um), on met1 to met3 alone, 494 nets. All 616 are
routed on met1 to met3 in a session of their own with every other net held as
special wiring (section 14.4), with up to three further calls of the detailed
router while faults are left, and their wiring is spliced into the patched
DEF. The kept layout (run 45) routes in three passes, each holding the nets
for room that the pass before took far round the groups (6 nets in all,
which keep release 3.0's wires), and its final patch touches 126 nets: the four tie nets whose spares are all used
each take the input of a free spare from the nearest tie net of its group
that keeps a load (spare_logic_ab_delay_state_4 A1 and A2,
spare_logic_ba_delay_window_9 A, spare_logic_ba_delay_state_7 A), since a
tie cell with its output alone would count as removed, and the donor tie
nets are touched too; with 488 nets for room, 614 nets are routed. Every other net keeps release 3.0's wiring, and via3, met4, via4 and met5
keep release 3.0's shapes, so the change is cut in the masks from mcon to
met3. The 494 nets keep their pins, and their routes change only in length,
which sign-off's timing and electrical checks see with the rest.

16.5 Targets
------------

The ECO's own targets are goals of its sign-off configuration
(``signoff/inkster_pdv4_eco3.toml``), with a [frozen] table against run 39's
routed DEF that keeps base_layers, ports, pins, pin_order, outline and
clock_tree, and the layers via3, met4, via4 and met5.

==============  =========  ===========================================================
Figure          Bound      Basis
==============  =========  ===========================================================
cells_added     0          spares only
cells_removed   0          the tie net of an emptied group takes a free spare's input
cells_moved     0          no cell is placed again
cells_resized   0          no master changes
nets_rerouted   614        126 touched nets and 488 nets routed again for room
                           (section 16.4, run 45); a repair that touched one more would
                           fail it
power_mw        125        the derivative's goal
die_area_um2    4,057,272  the derivative's outline
==============  =========  ===========================================================

The new paths are core_clk paths inside each delay generator, from the flow
registers, the frame-end registers and the register access registers to DONE,
and from DONE through the read terms to the read data flip-flops of bit 8
(core_clk flip-flops, so the read crossing to the axi domain is release
3.0's), plus REVISION's bit 0 in the axi domain. ``make eco3-paths`` reports
the worst setup path at ss and hold path at ff through the new gates and
every routed net in func, shift and capture.

16.6 Slew at the slow corner
----------------------------

Plan section 15.5 holds each group's spares within the reach of an x1 gate of
the centre of its registers (90 um for inv_1 and nand2_1, 50 um for the other
kinds), and the reach check passes on run 39. A change's gates, however, are
placed for the nets they read, which are driven by release 3.0's own gates,
many of them weak (nor2_1, nor2_2, nand3_1, clkbuf_1), and those drivers stand
15 to 90 um from the nearest free spare. By the kit's tables at ss with an
input slew of 0.3 ns, the load at which an output reaches 0.5 ns is 40 fF for
inv_1, 35 fF for mux2_1, 33 fF for dfxtp_1, 31 fF for nand2_1, 27 fF for
nor2_2, 26 fF for clkbuf_1, 20 fF for nand3_1, 16 fF for nor2_1 and 13 to 14
fF for a21oi_1 and o21ai_1, and 114 to 119 fF for buf_4 and inv_4. The
layouts of the change (runs 40 to 45, runs/40-eco3.rst) went as the following
table gives.

=============================================  ========================================================
Layout                                         Result at ss (nets over 0.5 ns, worst)
=============================================  ========================================================
40. first table: nearest group spares, taps     10 taps with met4 wiring; 37 routing faults at the AB
    as first found                             groups
41. taps without met4, gates spread over the    45 routing faults left at the AB groups after four calls
    three groups of each direction             of the router
42. 492 nets around the AB groups routed        routed clean; 8 nets, worst 0.727 ns on _05506_ (BA
    again for room                             flow 2's commit, nor2_2, 86 um to a buf_4)
43. buf_4 or inv_4 on each flip-flop output     3 nets: _05506_ 0.727 ns, _03922_ (BA read select,
    that leaves its group, stronger taps for    nand3_1) 0.644 ns, _04878_ (AB flow 2's commit,
    BA flows 1 and 2, a repeater for net75027   nor2_1) 0.628 ns
44. weak drivers hand their loads to the        1 net: _05506_ 0.634 ns
    buffered copy, AB flow 2's commit from its
    inverter, BA flow 2's set from _06811_
45. BA flow 2's commit rebuilt from the         none: worst 0.473 ns (u_ba.u_delay.mode_q[3][0], a
    direction's commit and the flow-2 decode   room net of release 3.0's driver); the worst net a
    by the groups, three passes holding far     spare drives 0.426 ns (BA flow 1's DONE flip-flop,
    detours of the room nets                   116 um)
=============================================  ========================================================

Layout 44 left one net over, BA flow 2's commit, _05506_, a nor2_2 at (888,
1591) um. The nearest free spare of any kind, the buf_4 of the BA delay window
group, stands 78 um away (Manhattan), so the net carried 30 fF, against 27 fF
at the limit. BA flow 2's registers stand 85 um from the centre of the BA
delay mode group that section 15.5 placed for them, since the other two
flows' registers pulled the centre south. Layout 45 rebuilds the term from
nets that stand by the groups, and no net of the change is over the limit.

Against the spares' own output nets of run 45 (runs/40-eco3.rst, spare
table), the reach figures held and were short for the stronger kinds: inv_1
spares drove routed nets of 116 to 144 um at 0.353 to 0.403 ns, the dfxtp_1
of BA flow 1 116 um at 0.426 ns, and mux2_1 spares 63 and 92 um at 0.257 and
0.339 ns, all beyond the reach and within the limit, while the longest
nor2_1 net, 47 um, gave 0.390 ns, by the 50 um figure. No net within the
reach missed. The reach of inv_1 can therefore be taken as 140 um and that
of dfxtp_1 and mux2_1 as 90 um, with 90 um for nand2_1 (not driven farther
than 14 um here) and 50 um for the other x1 kinds kept.
The reach figures of section 14.6 and 15.5 hold for the spare's own output;
what the change needed, and the reach check does not measure, was a free
spare within the reach of the weakest driver that it reads, which for a nor2
or nand3 is 40 to 50 um, or a stronger net of the same term by the group. A next base layout
should place a group per flow's register group rather than per register kind,
keep a buf_4 in each group as the first spare that a weak driver reaches, and
hold the spare check against the drivers of the terms a change would read (the
commit, last-position, write and read-select terms) as well as against the
registers.

16.7 Verification
-----------------

The ECO's sources are the derivative's with ECO 3's patches, and its sign-off
configuration runs the bench, coverage, mutants and gate-level runs on them,
and equivalence against the patched RTL's netlist. The bench adds the run
``done`` (section 13.6), chained to the run reset_domains, since sign-off takes
at most 12 runs, and every run that reads FLOW_MODE checks DONE against the
model. The run covers, in both directions and on each of flows 1 to 3: DONE
set at the last entry and not before (LENGTH 0, 1, 2, 512, 600 and 1023, the
512th frame for the last two), a dropped frame at the last entry, FLOW_BASE,
FLOW_LENGTH (below p and above p + 1, the flow playing on) and FLOW_SEED
writes while set, FLOW_MODE writes of the same and another mode and with bit 8
written as 1, MODE 0, 1 and 2 at LENGTH 0 and 1, two flows of a direction
setting one after the other, a FLOW_MODE write swept across the setting draw
(the order read from the frame's delay), a MODE 1 to MODE 3 write swept at
LENGTH 1, a read swept across the draw, a core reset while set, and REVISION
3. The run fails on release 3.0's derivative, where DONE reads 0 (``make
done-release``), and each of its checks was seen to fail on a mutated copy of
the RTL or a wrong expectation. Every project check of release 3.0 runs on the
ECO's layout as on run 39's (the list of section 15.6), with the spare check
on the spares left, the ECO's path report and the masks cut
(``make eco3-paths``, ``make eco3-mask-layers``), and the abstract must equal
release 3.0's (``make eco3-lef-equal``).

The new flip-flops are not on a scan chain and have no reset. In shift they
take scan_clk through the core tree and load values of the chains' state,
which leaves the chains as they are. In capture their value is unknown to the
test, and a pattern that selects a read of FLOW_MODE of flows 1 to 3 takes it
into read data bit 8's scan cell, which must be masked. The faults of the
gates between the flow registers and DONE cannot be seen through the chains,
and those of the read terms on DONE's side cannot be set; the test protocol
gives the count.

16.8 Result
-----------

Run 45 is the kept layout of ECO 3 (runs/40-eco3.rst). Its sign-off
configuration reads ``SIGNOFF PASS`` on it: equivalence with the patched
RTL's netlist, the frozen check (0 changes in base_layers, ports, pins,
pin_order, outline, clock_tree, via3, met4, via4 and met5 against run 39),
the goals (0 cells added, removed, moved or resized, 614 nets rerouted of at
most 614), DRC, LVS, antennas and every slack, and no pin over the slew limit
at ss. The new logic keeps +2.718 ns of setup at ss and +0.310 ns of hold at
ff in func and capture (``make eco3-paths``), and the masks cut are mcon to
met3 (``make eco3-mask-layers``).

The change took 70 spares from 7 of the 22 groups by the logic: all 13 of the
AB delay mode group, 10 to 12 of five others and 3 of regs_address. The spare
check on the spares left fails for those 7 groups (37 kinds whose nearest
free spare stands 103 to 329 um from the group's centre), so a second change
of the delay generators' flow logic would meet ECO 2's distances again. A
change that adds a state bit per flow needs about 4 to 8 gates, a flip-flop
and a buffer per flow and direction, and the read terms about 9 gates a
direction. A next base layout would therefore place a group by each flow's
register group, of 13 spares with two buf_4, rather than one per register
kind shared by the flows; keep the read select group by the read data mux,
where both directions' selects stand; and hold the spare check against the
drivers of the terms that a change reads (commit, last position, write and
read selects) with the reach of section 16.6, and against two changes rather
than one.


17. Revision B of the derivative
================================

17.1 Function and sources
-------------------------

Revision B is a second base layout of ``inkster_pdv4``, released as 4.0. Its
function is release 3.1's: the derivative with DONE in bit 8 of FLOW_MODE of
flows 1 to 3 and REVISION 3 (section 16.1). Its sources are the derivative's
with ECO 3's patches, as ``eco3/derive.py`` builds them, unchanged, so DONE
and REVISION are ordinary logic that synthesis maps and the scan chains take.
No RTL change was made for revision B. Ports, prefixes, edges, clocks, modes,
budgets, the eight SRAMs and the test scheme are the derivative's. The level
``inkster_pdv4b`` has its own settings (``pdv4b/settings``, read after the
derivative's), make rules (``make pdv4b-STAGE``, at 8 threads), sign-off
configuration (``signoff/inkster_pdv4b.toml``) and hand-off views
(``handoff/inkster_pdv4b/``). Three weaknesses of run 39 can only be mended
in a new layout, and revision B takes them in turn: the outline (section
15.2), the insertion delay margin of 0.040 ns (section 15.7) and the spares
that ECO 3 used up (section 16.8).

The synthesis of revision B gives 39,180 cells, 11,755 of them registers
(the six DONE flip-flops more than run 39's netlist), with 442,170 um2 of
cell area without the SRAMs.

17.2 Outline
------------

The outline follows the derivation of section 15.2 with the growth that run
39 measured, 1.512 from synthesis to routing. Revision B carries 222 spare and
tie cells more than run 39 (section 17.4), 1,659 um2 that the growth does not
hold, so they are added to the projection. The core keeps the derivative's
height and edges, and the width carries the change. The following table
gives the outlines at 48% and 47% and the one taken.

=================================  ==============  ==============  ==============
Item                               48%             47.5% (taken)   47%
=================================  ==============  ==============  ==============
projected after routing            670,220 um2     670,220 um2     670,220 um2
placeable area needed              1,396,292 um2   1,410,990 um2   1,426,000 um2
core width                         2,043.32 um     2,050.68 um     2,058.50 um
die                                2,055.76 x      2,063.12 x      2,070.94 x
                                   1,937.20 um     1,937.20 um     1,937.20 um
die area                           3,982,418 um2   3,996,677 um2   4,011,825 um2
growth that reaches 48%            1.513           1.528           1.544
=================================  ==============  ==============  ==============

The aim is the 48% outline, and the limit of 48% applies to the routed
layout. The growth is a measured figure with a spread: the derivative's
layouts grew by 1.506 to 1.533 (runs 34 to 39, same netlist) and the block
by 1.552 (run 31). A layout drawn at 48% would exceed the limit with any
growth above 1.513, and revision B adds scanned DONE flip-flops, more spares
and a changed clock tree. The 47% outline, with the added spares, is 825 um2
over the bar of 4,011,000 um2. The outline is therefore taken at 47.5%, which
holds a growth of up to 1.528. It is 3,996,677 um2, 14,323 um2 under the bar
and 60,595 um2 (1.5%) under run 39's. Should a layout exceed 48%, the
outline would widen towards the bar rather than the limit be waived.

The channels share the width by the loads of section 15.2 (outer share 0.202
of the channels' width). Against run 39 each outer channel narrows from
136.62 to 130.18 um and the centre from 402.52 to 384.12 um; the strips keep
their 703.10 um. The projected use of the channels is 54.5%, against the
local limit of 60%. The pins keep release 1.1's table on the same edges as in
section 15.3: the west pins stand where they are, the east pins move with the
east edge (31.28 um west of run 39's), and the north and south pins by half
the change on the met2 pitch (15.64 um). Every north and south signal pin
stands over the centre channel (846.63 to 1,042.13 um, with the centre from
839.72 to 1,223.84 um), so their order and spacing are unchanged and the
clock pins stay over the centre channel's middle.

17.3 Clock
----------

Run 39's latest register is a gated table register whose clock passes the
gate root, a buf_16 halfway from the mux to the gate trunks on a root
driver's net (section 15.7). Revision B drops the gate root. The four gate
trunks of each delay generator hang off a gate driver of their own beside
the mux, the level of the root drivers (which feed the centre and channel
roots) and the side drivers (which feed the roots at the north end of each
outer channel). A gated register therefore has five cells after the mux
(gate driver, gate trunk, gate, gate buffer, leaf buffer), as an ungated one
has (root or side driver, root, trunk, branch, leaf buffer).

The trial layouts (runs/46-pdv4b.rst) set the rest of the structure. Hung
off the two root drivers directly, the gate trunks gave each driver the wire
to four trunks in place of one gate root, and its slew of 0.588 ns at ss made
every core_clk sink later (run 46: 3.638 ns). With gate drivers of their own
and the trunks at their gates' centre, the gate driver's net read 0.536 ns at
ss (run 47); at 0.4 of the way towards the mux the trunks' nets put 0.179 ns
on the gates' clock pins at tt (run 49). The trunks therefore stand a quarter
of the way towards the mux. With the gated registers earlier, the latest
sinks became ungated registers at the south end of the outer channels, whose
clock runs about 2.8 mm from the mux: the side driver's net to the roots at
the channel's north end, about 970 um, the root's net down the channel to the
trunk, about 870 um, and the trunk's net to its branches, 500 to 830 um. The
outer channels take branches of 6 leaves, trunks of 4 branches and two trunks
a root, against 8, 5 and 1 in run 39, which lightens the side driver's net;
and the mux drives one root driver in place of two, so that with the two
gate drivers it drives five cells and the controller stays within 0.75 ns.
A stronger side driver (buf_16) loaded the mux more than it gained (run 50).
A leaf group whose band took a register 235 um from the rest put 0.156 ns on
18 clock pins at tt (run 55), so leaf groups wider than 250 um (half the
perimeter) are split. The following table gives the targets.

==============================================  ================================
Figure                                          Target
==============================================  ================================
insertion delay at ss, core_clk and ts_clk      at most 3.3 ns (0.2 ns of margin
                                                to 3.5 ns), controllers included
controller delay at ss                          at most 0.75 ns
skew at ss, core_clk and ts_clk                 at most 0.6 and 0.5 ns
clock slew at ss                                at most 0.5 ns
clock pin slew at tt                            at most 150 ps
clock power, all trees                          at most 19.893 mW (run 39)
==============================================  ================================

The route stage's repair on extracted wires left two pins of one net over
the slew limit at ss in run 56 (a clkbuf_1 repair buffer driving a buf_12,
0.824 ns), which sign-off's electrical check failed. Revision B's final stage
therefore starts from a last repair on the routed database
(``flow/repair_eco.tcl``): on the layout's own extraction at ss it repairs
the nets of the pins over the limit alone, with every other net held and the
other cells locked, legalizes the new and resized cells, and routes again the
nets whose pins changed, in up to two rounds.

From release 5.1 on, the leaf and branch buffers are buf_12 in place of
clkbuf_16. Every stage on run 63's path to its latest sink takes 0.38 to 0.49
ns at ss, and that is the cell's own delay at its load and input slew: the
wires' resistance adds little at these lengths. At a leaf's load (80 to 90 fF)
buf_12 is 0.04 ns faster at ss and 0.035 ns at tt than clkbuf_16, with an
output slew within 5 ps at tt and 10 ps at ss, and it takes 0.157 pJ of
internal energy a cycle at tt against 0.180 pJ, for 1.8 fF more at its input;
at a branch's load (110 to 140 fF) it is 0.04 ns faster at ss too. The leaves
held 11.9 mW of the core_clk tree's 18.0 mW in run 63. Trunk groups stay as
the count cuts them: splitting the centre's widest (364 x 307 um, its branches
at 0.476 ns of slew at ss) took two trunks and a root more, whose power took
almost all that the leaves saved (run 66, runs/64-pdv4b-5.1.rst).

17.4 Spares
-----------

A group of spares stands by each flow's registers in each delay generator
(flows 1 to 3 have MODE, order, position, BASE, LENGTH, state and DONE of
their own), and a read select group by each direction's read data register,
where the read selects of FLOW_MODE meet. The groups by register kind of
section 15.5 in the delay generators give way to these eight; the other 16
groups, the clusters and the grid stay. A group must survive a change of ECO
3's size: each of its kinds holds what ECO 3 took from one flow, or from one
direction's read terms, and one more. The following table gives the kinds.

============  ====================  ======================  ================  ==============
Kind          Each flow group (6)   Each read select        Each other group  Each term group
                                    group (2)               (16)              (13)
============  ====================  ======================  ================  ==============
inv_1         3                     4                       3                 \-
nand2_1       3                     4                       2                 1
nor2_1        3                     3                       2                 1
a21oi_1       3                     2                       1                 1
o21ai_1       3                     2                       1                 1
mux2_1        2                     2                       2                 1
dfxtp_1       2                     1                       1                 1
inv_4         2                     2                       1                 \-
buf_4         3                     2                       1                 1
total         24                    22                      14                7
============  ====================  ======================  ================  ==============

A direction's three flow groups stand 33 to 85 um apart, so in the check
after a change (below) a flow's gate may take the nearest spare of another
flow's group. Each flow group therefore holds three of every kind with a
reach of 50 um (nor2_1, a21oi_1, o21ai_1) from release 5.1 on; with two
a21oi_1 and o21ai_1, as in release 5.0, ab flow 1's gate took one of
ab_flow2's o21ai_1 and ab flow 2's the other, and the nearest left stood 53.1
um from ab_flow2 on run 63.

The other groups take a second mux2_1, which REVISION's part of ECO 3 took
from the register address group. ECO 3's 70 gates map onto these groups as
the following table gives (``pdv4b/change.txt``, from the spare table of
ECO 3's run record): each flow's gates from that flow's group, the read terms
from the direction's read select group, REVISION's from the register
address group.

==============  =====  =======  ======  =======  =======  ======  =======  =====  =====  =====
Group           inv_1  nand2_1  nor2_1  a21oi_1  o21ai_1  mux2_1  dfxtp_1  inv_4  buf_4  total
==============  =====  =======  ======  =======  =======  ======  =======  =====  =====  =====
ab_flow1        1      1        2       1        1        0       1        0      1      8
ab_flow2        2      1        1       0        1        1       1        1      2      10
ab_flow3        0      1        1       1        0        1       1        1      0      6
ab_read_select  3      3        2       1        0        1       0        1      0      11
ba_flow1        0      1        1       0        1        1       1        0      1      6
ba_flow2        2      1        2       1        1        0       1        0      1      9
ba_flow3        1      2        1       1        0        1       1        1      0      8
ba_read_select  2      2        2       1        1        1       0        0      0      9
regs_address    2      0        0       0        0        1       0        0      0      3
==============  =====  =======  ======  =======  =======  ======  =======  =====  =====  =====

The terms that a change reads stand apart from the registers: the last
position and commit logic of AB's flows 40 to 60 um east of their
registers, and BA's 60 to 90 um west and south (run 52). A small group
therefore stands by the drivers of each flow's commit and last position,
found in revision B's synthesized netlist by the term search of section
16.2 before placement (``pdv4b/terms.py``). BA flow 3's commit has no net of
its own, so its group is split between the drivers of its parts, the
direction's commit and the frame's flow, from which ECO 3 built BA flow 2's.
With the clusters and the grid, revision B carries 971 spares and 103 tie
cells (6,459 um2), against 766 and 86 (4,800 um2) in run 39. Counted in
the routed layouts, run 63 (release 5.0) holds 964 spares and 102 tie cells
(6,399 um2), and run 67 (release 5.1) 976 and 102 (6,459 um2).

Each group by the logic is placed after global placement at the centre of
its registers or drivers, kept inside its free area clear of the SRAM halos,
then screened for room: it moves up to 20 um to the point where the placed
cells cover the least of its window (the group's rows and 10 um round them,
placement blockages and SRAMs counted as full), at a cost of 0.1 for the full
radius. Without the clamp and the blocked bins the screen moved five groups
of the outer channels onto the strips' edges, and the legalizer scattered
their spares 100 to 250 um (run 52). Every spare keeps a free site on each
side at its first legal placement, so that a change's router reaches its
pins, which ECO 3's router could not at the AB groups (section 16.4). ``make
pdv4b-spare-room`` measures the routed wire over each group's window against
the block's average and against run 39's groups.

The spare checks use the reach of section 16.6: 140 um for inv_1, 90 um for
nand2_1, mux2_1 and dfxtp_1, and 50 um for nor2_1, a21oi_1 and o21ai_1. A
spare flip-flop serves only core_clk registers, since it hangs on the
core_clk tree. They hold (a) each group's register centre on the layout
(``make pdv4b-spare-reach``); (b) the same after ECO 3's 70 gates are taken
from the layout, each the nearest free spare of its kind to its group's
register centre, a kind that runs out failing the check (``make
pdv4b-spare-change``); and (c) each flow's commit, last position, FLOW_MODE
write select and read select in both directions, found in the routed
netlist, at its nearest driver for each kind, since a change reads a term
from whichever of its equal nets it chooses (``make pdv4b-spare-terms``). A
term with no net is held at the drivers of its parts, or else at its
registers' drivers. Each check is seen to fail on a bad input: (b) with the
change taken twice and with a flip-flop asked of the axi_clk register
address group, (c) on run 39, where BA flow 2's commit stands 99 um from the
nearest free nor2_1.

17.5 Verification
-----------------

Sign-off runs the bench, coverage, mutants and gate-level runs of release
3.1 on revision B's sources and netlist, the DONE run among them, and
equivalence of the layout with revision B's own synthesis. Every project
check of release 3.1 runs on its layout (section 15.6), with the three spare
checks and the room measurement of section 17.4. The six DONE flip-flops are
scan flip-flops on the chains like the other flow registers, so a capture
pattern that reads FLOW_MODE of flows 1 to 3 needs no mask on read data bit 8
(test protocol, section 9).

17.6 Result
-----------

Run 57 is revision B's layout of release 4.0 (runs/46-pdv4b.rst), run 63
its layout of release 5.0 from the sources with the reset fix of section 3.1
(runs/58-release-5.0.rst), and run 67 its layout of release 5.1 from the same
sources, with the leaf and branch buffers of section 17.3 and the flow
groups' spares of section 17.4 (runs/64-pdv4b-5.1.rst). Its sign-off
configuration reads ``SIGNOFF PASS`` on all three. The following table gives
their figures against the targets of this section.

========================================  =====================  ==================  ========================  =================
Figure                                    Target                 Run 57              Run 63                    Run 67
========================================  =====================  ==================  ========================  =================
die area                                  at most 4,011,000 um2  3,996,677 um2       4,002,914 um2             4,002,914 um2
utilization by this plan's definition     at most 48%            47.7%               47.9%                     47.9%
local use, worst region                   at most 60%            52.2% (centre)      53.2% (centre)            53.1% (centre)
setup, every mode, ss                     no negative slack      +0.364 ns           +0.386 ns                 +0.375 ns
hold, every mode, ff                      no negative slack      +0.095 ns (shift)   +0.062 ns (shift)         +0.101 ns (shift)
insertion delay at ss, core_clk, ts_clk   at most 3.3 ns         3.287, 2.127 ns     3.303, 2.117 ns (missed)  3.270, 2.178 ns
controller delay at ss, core_clk, ts_clk  at most 0.75 ns        0.716, 0.609 ns     0.702, 0.618 ns           0.701, 0.620 ns
skew at ss, core_clk, ts_clk              0.6 and 0.5 ns         0.454, 0.054 ns     0.479, 0.054 ns           0.511, 0.048 ns
clock slew at ss                          at most 0.5 ns         0.431 ns            0.428 ns                  0.476 ns
clock pin slew at tt                      150 ps                 130 ps              138 ps                    140 ps
clock power, all trees                    at most 19.893 mW      20.645 mW (missed)  20.275 mW (missed)        19.599 mW
power at the bench workload               at most 125 mW         109.4 mW            109.1 mW                  108.6 mW
static IR drop                            at most 3%             0.209%              0.209%                    0.209%
spare checks (a), (b), (c)                none over the reach    none over           (b) 53.1 um (missed)      none over
========================================  =====================  ==================  ========================  =================

In run 57 the growth from synthesis to routing was 1.522, within the 1.528
that the 47.5% outline holds. The clock power missed its target by 0.752 mW
(3.8%): against run 39, the gate roots' 0.117 mW is saved, but the gate
trunks' longer nets take 0.118 mW more, the outer channels' 9 more branches
and 3 more trunks 0.33 mW, and 28 more leaf buffers (split leaf groups and
the spare flip-flops) 0.308 mW, each put in for the insertion delay margin
or the clock pin slew. No layout of release 4.0 traded them back. The routed
wire over the flow and term groups was 1.24 to 2.16 times the block's
average, as dense as over run 39's AB groups (1.40 to 1.78), since the
density screen reads placed cells rather than wires.

Run 63 lays out a netlist 829 cells larger in an outline 3.22 um wider. Its
core_clk insertion delay at ss misses the 3.3 ns target by 3 ps, at the west
outer channel's far end, and the spare check after ECO 3's change finds
ab_flow2's nearest free o21ai_1 at 53.1 um against the 50 um reach, since ab
flow 1's gates take its nearer spares; both passed on run 57.

Run 67 meets every target of this section. Its insertion delay at ss is 3.270
ns, 0.230 ns under the 3.5 ns limit: the leaves and branches as buf_12 moved
the west outer channel's far registers from 3.303 to 3.258 ns, and the latest
sink is now an SRAM's clock pin behind the centre's southern trunk, whose four
branches span 364 x 307 um and read 0.476 ns of slew at ss. The clock power is
19.599 mW, 0.676 mW under run 63's and 0.294 mW under the target: the leaves'
and branches' internal power fell by 0.78 mW, and the switching power of the
branches' nets, which carry the leaves' larger inputs, rose by 0.18 mW. In the
spare check after ECO 3's change the worst distance is 34.6 um (an a21oi_1 of
ba_rewriter_patch), and ab_flow2's nearest free o21ai_1 stands 12.8 um from
its centre. The routed wire over the flow and term groups is 0.75 to 1.93
times the block's average, and no metal-only change was replayed on revision
B's spares.
