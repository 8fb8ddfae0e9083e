===========================
Inkster-PDV design review
===========================

1. Review of the plan
=====================

The design plan was reviewed before any design work. Each finding below is a
concrete case that fails under the plan as it then stood, and each was fixed in
the plan before the RTL was written. A finding is serious when the block would
corrupt or lose traffic or miss a limit of the specification, and minor when a
budget or a coverage gap was wrong. The last column names the test or run that
must cover the fix. Bench runs are named as +test=NAME. The table records no
results.

The findings of the review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The SRAM data buses lie on the long edges, which faced the blocked
       channels. The nearest row for a read register of bank 1 of direction AB
       was 163 to 550 um away, which is 35 to 118 fF of wire against dout's
       limit of 27.6 fF, so about 30 of the 32 bits of each read port failed.
     - serious
     - Orientations alternate within a strip, so each channel between two SRAMs
       holds two read edges or two write edges. Read channels and the north
       margin carry rows for the read registers, and the write channel stays
       blocked.
     - floorplan check in CI (orientations, rows along read edges), and dout
       net capacitance in the placed design's electrical check
   * - DR-2
     - The UDP checksum word leaves before the correctionField, and the carry
       out of bit 63 depends on the old correctionField. With an old value of
       +1000 ns, 300 ns of residence and an asymmetry of -1000 ns, the checksum
       must be 0xEE04, but a patch from the change alone gives 0xEE03 and the
       slave drops the Sync.
     - serious
     - The slot keeps the received correctionField less the first-word stamp,
       and the one's-complement sum of the received correctionField words, so
       the rewriter works in stream order.
     - +test=frames, with a received correctionField of +1000 ns and an
       asymmetry of -1000 ns, in every encapsulation
   * - DR-3
     - Store and forward adds a floor to a delay measured from first word to
       first word. A 64-byte zero-delay frame of flow 0 left 256 ns late, and a
       240-byte frame about 820 ns late.
     - serious
     - Each frame has two stamps. The applied delay runs from the last word in
       to the first word out, less the constant minimum latency, and the
       correction keeps the first-word residence.
     - +test=delay, with delays of zero, one tick and long, on 64-byte and
       240-byte frames
   * - DR-4
     - Strict bank rotation drops frames while slots are free. Flows 1, 2 and 0
       in turn at line rate with 7 us delays fill banks 0 and 1, bank 2 is
       barred as the bank last written, and every frame is dropped with 7 slots
       free.
     - serious
     - The allocator takes any free slot and prefers another bank. When only the
       same bank is free, the metadata is written in the gap between frames.
     - +test=buffer, filling two banks and sending on
   * - DR-5
     - A stopped ts_clk gives tick steps of 0, which counted as normal. Delayed
       flows never reach their targets, the buffer fills and every later frame
       is dropped, and a ToD access waits forever with no AXI4-Lite response.
     - serious
     - Only steps of 1 and 2 are normal. Any other step sets DISCONTINUITY and
       the time base runs on TB_CYCLE_INCR. The ToD handshake answers SLVERR
       after a time-out.
     - +test=ts_stop, stopping ts_clk and holding ts_rst_n in mid-traffic
   * - DR-6
     - An axi reset while the ts side held a ToD write request cleared the held
       data, and the ts side then wrote the cleared data (ToD seconds 0). The
       register bus bridge could take a partly cleared request in the same way.
     - serious
     - Only request and acknowledge state is reset, never held data or
       addresses, so a transfer cut by a reset completes whole or not at all.
     - +test=reset_domains and +test=reset_min, each reset alone at its
       minimum length, in every cycle of a ToD access and of a register bus
       access, from a random start state
   * - DR-7
     - Per-flow queues of 24 targets cost about 1,650 flops per flow, beyond the
       1,200 cells planned per flow.
     - minor
     - One slot-indexed target table with next-slot links and a head and tail
       per flow. The delay generator estimate is 7,000 cells.
     - cell count per unit in the record of the first synthesis run
   * - DR-8
     - The clock gate and mux of a controller (dlclkp_4 and mux2_8) take about
       0.65 ns at ss, over the 0.6 ns given to the controller.
     - minor
     - The controller gets 0.75 ns and the tree 2.75 ns, with the trunk down
       the center channel.
     - insertion delay per fast clock at ss after the clock tree, in that run's
       record
   * - DR-9
     - In capture mode the axi domain runs on scan_clk, so the timed paths
       between axi and core get a 1.6 ns window and fail by about 10 ns.
     - minor
     - In capture mode those paths are bounded like crossings, with a written
       reason.
     - capture-mode timing in sign-off
   * - DR-10
     - 48% utilization held only with no core inset, the halos had no place,
       and the figure the plan compared with was the wrong one.
     - minor
     - Halos lie inside the channels and read-channel rows count as placeable.
       The outline is derived from the strip height and the area, and fixed at
       RTL freeze. No region exceeds 60% locally, and sign-off's
       utilisation_pct is named as a different figure.
     - floorplan check in CI (utilization by the plan's definition)
   * - DR-11
     - The ToD's registered wrap flag is stale after a 1PPS alignment or a time
       load. With ns at 999,999,995, a 1PPS edge aligns to 0, the next add wraps
       again and the seconds step twice (about 1.07 s ahead).
     - minor
     - The wrap decision is recomputed from the loaded or aligned value.
     - +test=tod, with 1PPS edges in the cycles around ns = 999,999,995
   * - DR-12
     - After a core reset alone, the first tick step (from 0 to the running
       count) sets DISCONTINUITY.
     - minor
     - The first sample after a core reset is taken as the reference only.
     - +test=reset_core, core reset alone with the bit read back clear
   * - DR-13
     - The MAC's minimum gap between frames on the 32-bit stream is 4 cycles,
       not 5.
     - minor
     - The plan and the workload use gaps of at least 4 cycles, as on the wire.
     - +test=workload
   * - DR-14
     - With a two-stage compare the release latency met 9 cycles with no
       margin.
     - minor
     - One stage for compare and pick, the stage count written in the plan, and
       metadata read ahead allowed.
     - +test=frames (release latency per encapsulation) and +test=workload
   * - DR-15
     - In capture mode the axi domain never captures, so the AXI4-Lite slave
       gets no capture coverage.
     - minor
     - The protocol allows one slow scan_clk pulse after the fast ones.
     - +test=scan, from shift through capture and back, and the controller
       simulation (make controller-sim), which gives the slow axi pulse

2. Later reading of the plan
============================

A later reading of the plan found the cases in the following table. Each is
fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The 32 tick bits are sampled at slightly different times. With more than
       2.8 ns of spread between them, a core cycle can see a step of 0, run on
       TB_CYCLE_INCR and catch up at the next step, so the core time value runs
       up to 12.8 ns fast each time.
     - serious
     - A set_max_delay of 1.5 ns from tick_gray to the first synchronizer stage,
       which with the clock skews keeps the spread at 2.6 ns.
     - measurement of the arrival spread, clock arrivals included, on the
       routed block at ss and at ff
   * - R2-2
     - A frame received with tuser set is given a new FCS and leaves as a valid
       frame.
     - serious
     - Such frames are dropped and counted in RX_DROP_ERROR.
     - +test=frames, with tuser on the first, a middle and the last word
   * - R2-3
     - After a core reset that cuts a frame on rx, the rest of that frame would
       be taken as a new frame and sent.
     - serious
     - After the reset, rx words are discarded until a cycle with tvalid low.
     - +test=reset_core, with the release on each word of an rx frame
   * - R2-4
     - A reset asserted between edges changes a flop with asynchronous reset at
       once. Where that flop feeds another domain or an SRAM's csb or web pin,
       the change can break the receiver's setup and corrupt a transfer or a
       stored word.
     - serious
     - Those flops, and every flop that their D and enable are made from, take
       rst_sync_n, whose assertion and release both fall on an edge, or have
       no reset, and the loads of held accesses and read data are gated by
       rst_sync_n (plan, section 3.1).
     - +test=reset_min, with resets in every cycle of a transfer; the
       reset-cut run on the routed netlist with its delays, each reset swept
       in 50 ps steps across the edges that load a register write, a ToD
       write, a profile write and register and ToD reads
   * - R2-5
     - After a ToD time-out the bridge could start a new access, and the late
       acknowledge of the old one would complete it with the old data.
     - serious
     - The request and its held address and data stay until the late
       acknowledge has come and gone, and ToD accesses get SLVERR meanwhile.
     - +test=tod (time-out with ts_clk stopped, then the late acknowledge) and
       +test=ts_stop
   * - R2-6
     - A 1PPS alignment that only clears the ns loses a second when the ToD runs
       slightly slow. At 41 s and 999,999,990 ns, a 1PPS edge gives 41 s where
       the reference says 42 s.
     - serious
     - Alignment goes to the nearest whole second, adding one second when ns is
       at least 500,000,000.
     - +test=tod

3. Review of later changes
==========================

Two changes came after the plan was reviewed: the copies of the core time value
beside the parsers and rewriters (plan, section 5.1), and the core_clk tree
built by location with the ts_clk and axi_clk trees delayed to it (plan,
section 7.2). They were reviewed in the same way, from the requirements and the
plan alone. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The ts_clk tree, delayed after its mux to the core_clk tree's mean
       arrival, ends at that mean plus its own spread plus the balancing
       residual. With core_clk at its 3.5 ns limit and a mean 0.2 ns earlier,
       ts_clk reaches 3.61 to 3.67 ns, over its own limit.
     - serious
     - ts_clk is asynchronous to core_clk outside test mode, so its delay
       cells stand on the scan_clk input of its mux and only shift mode sees
       them. Its func insertion delay stays as built.
     - the clock report's ts_clk latency in func and capture, and sign-off's
       scan_clk port skew in shift, on the routed block
   * - R3-2
     - The settings gave a trunk a delay cell only when it was early by the
       margin and half a step (0.40 ns), which the plan stated as 0.25 ns. A
       trunk 0.39 ns early then leaves only 0.21 ns of the 0.6 ns skew limit
       for the spread inside it.
     - minor
     - The plan states the rule as built: a cell only where the gap holds the
       margin and a whole step, because a trunk read early on global routes
       once made the latest sink with its cell.
     - the clock report's core_clk skew at ss and ff in every mode
   * - R3-3
     - Trunks were grouped by height on each side, so one trunk took branches
       of an outer channel and of the channels across the strip, and its wire
       ran around the SRAMs. About 1,070 um of wire before the branches leaves
       no room under the 0.5 ns slew limit at the far branches.
     - minor
     - Each free area has trunks of its own.
     - the clock report's slew at every tree pin, and sign-off's electrical
       check
   * - R3-4
     - The top part of the accumulator (now[63:49]) first moves after about
       8.6 s, so no bench run reaches it, and a mutant there survives.
     - minor
     - A k-induction proof that each copy equals the time base's value one
       cycle earlier, on smtbmc with z3.
     - the proof of the time copies (tests/proof)


4. Review of release 1.0
========================

Release 1.0 was reviewed after its hand-off in the same way. The findings are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The release compare took now >= T as unsigned 64-bit values. A frame
       committed less than its delay before the wrap of the core time value
       (2^48 ns after a core reset) got a small T and left at once. A frame
       whose T lay between the last value of now before the wrap and 2^64 was
       not released for another 78 hours, so its flow stopped and the buffer
       filled.
     - serious
     - ECO 1: eligibility on the sign of now - T modulo 2^64 (interface
       specification, section 5.2), and REVISION = 1 so that software can
       tell the two releases apart.
     - the wrap bench on the patched RTL and on the ECO's routed netlist,
       which fails in both ways on release 1.0's RTL and routed netlist
   * - R4-2
     - The timed controller simulation counted 19 timing-check violations
       outside the controllers and named no cause.
     - minor
     - Every check now gets a cause (before reset, first stage of a
       synchronizer, the scan entry window, a controller), and one without a
       known cause fails the run. None pointed to a fault of the design or of
       the tester's timing.
     - the timed controller simulation, and its bad input with a tight limit
       at a time-base synchronizer
   * - R4-3
     - Timed one corner a session, as a chip team times them, the hand-off
       constraints gave port slacks up to 0.0136 ns off the block's, since
       each mode's file named one reference pin for both corners.
     - minor
     - Each mode also gets a file for each corner alone, with the reference
       pins that the block's constraints pick at that corner.
     - the hand-off constraint comparison, both corners in a session and one
       corner a session

5. Review of the clock-gating plan
==================================

The clock gating of release 2.0 changes the clock architecture, so its plan
(plan, sections 12 and 13, with sections 7 to 10 that it touches) was reviewed
in the same way, by a reviewer given only the requirements and the plan,
after a first trial layout (run 11) and before the rest of the layout work. The reviewer worked the insertion delay and skew
with a gate in the tree, the enable's setup and hold in every mode, shift
through gated registers, capture with live enables and the first pulse after
scan_en falls, a reset of a gated register with its enable low, an enable
behind SRAM read data, the power derivation and the spare cells. Enable
timing, shift, the first pulse, reset, SRAM read data and the power
derivation (42.2 mW, about 106 mW against the 125 mW goal) showed no fault.
The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - A gate's clock pin is a clock pin of the kit's Liberty, where the leaf
       buffer input that it replaces is not, so the branch nets now end on
       clock pins. A branch with the plan's loads (0.12 to 0.25 pF) puts 140
       to 260 ps on them at tt, over sign-off's 150 ps, and sign-off's
       clock-pin slew check counts register clock pins alone.
     - serious
     - The clock report holds every clock pin of the tree, gates and SRAM
       pins included, to 150 ps at tt in every mode, and the final stage
       extracts the typical corner for it. Run 13 showed the case at 7 SRAM
       port gates in the strips' read channels (up to 175 ps); the channels'
       branches now take 4 leaves.
     - the clock report at tt (make clock-report), and its bad input with a
       clock-pin limit of 50 ps (make clock-report-fails); runs 13 and later
   * - G-2
     - The plan derived no insertion delay or skew with a gate in the tree.
       A gate at the latest branch takes 0.48 to 0.52 ns, 0.08 to 0.12 ns
       over the leaf buffer, which puts a gated leaf there at 3.43 to 3.47 ns
       of insertion delay and 0.565 to 0.61 ns of skew.
     - minor
     - Section 7.3 gives the stage table of the gated layout, with the latest
       gated sink beside the latest and earliest sinks, and the clock report
       holds the insertion delay and skew of every mode at both corners.
     - make clock-budget and make clock-report on the final layout
   * - G-3
     - The tree's levels were not derived again. The gated registers move
       from about 200 leaf buffers of 18 sinks to 464 gates of at most 8,
       about 29 more branches in the center alone, five more a trunk, where
       41 fF more on a center trunk had broken the 0.5 ns slew limit before.
     - serious
     - The center has 11 trunks on 4 roots, the outer channels 4 trunks on 4
       roots, and three root drivers. Run 11, on release 1.1's six center
       trunks, read 0.588 ns of slew at a center trunk and 3.555 ns of
       insertion delay.
     - the clock report on the final layout (trunk slew and insertion
       delay); runs 11 and later
   * - G-4
     - Section 12.5 said both capture pulses' enables come from the state
       loaded in shift. The capture pulse's enable comes from the state after
       launch, so a table entry whose commit is shifted in gets the launch
       pulse and not the capture pulse.
     - minor
     - Reworded.
     - the controller simulations, which hold each watched gate's enable
       high or low for the launch and the capture pulse apart
   * - G-5
     - Section 12.5 said the SRAM selects clear at the first edge in reset.
       The synchronous reset is itself a register, so they clear at the
       second, and a port gate can pass one edge in between.
     - minor
     - Reworded. The select and the SRAM's chip select are one register, so
       the edge is passed with the port selected as before.
     - the testbench's core reset runs (reset_core, reset_min)
   * - G-6
     - A cluster of one compare is half of what ECO 1 changed in each
       direction (two compares at FLOWS = 2), and lacks some kinds that the
       compare maps to (a221oi, o21bai, o2bb2ai, o221ai).
     - minor
     - The target is one compare in each delay generator, now stated; a
       change of ECO 1's size takes the cluster and the groups nearby. The
       compare is remapped onto the cluster's kinds.
     - the plan's spare table against make eco-spare-estimate
   * - G-7
     - Spare cells serve no function of release 2.0, where the requirements
       want every cell to serve the function.
     - minor
     - The plan states that the spares serve the next metal-only change and
       are the only such cells.
     - \-

6. Review of ECO 2
==================

ECO 2 changes the behaviour of MODE 3 in metal alone, so its plan (plan,
section 14, with sections 7 to 13 that it touches) and the specification's
change (interface specification, sections 6 and 9.3) were reviewed by a
reviewer given only the requirements, the plan and the specification, before
the layout work was committed. The reviewer worked a flow at its last entry and
the frames after it, LENGTH 0, 1 and above 512, a FLOW_LENGTH write that
leaves p at or beyond the new length, FLOW_BASE in MODE 3, changes between
MODE 1 and MODE 3 mid-sequence, a FLOW_MODE write in the cycle of a draw, the
profile read with SRAM data half a cycle late, the new paths' setup and hold in
every mode, the spares in shift and capture and their inputs after untying,
and the truth table of every new gate (read data bits 0, 1 and 11 of global
words 0 to 3 for REVISION). None of these showed a fault in the gates. The
findings, all in the plan's and the specification's text, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - MODE 3, LENGTH 4, held at entry 3, then FLOW_LENGTH written to 8.
       The table's rule steps on to entries 4 to 7, while the text said that
       every later frame takes entry BASE + LENGTH - 1 until FLOW_MODE is
       written.
     - minor
     - Section 6 states the hold as a rule on p (no step while
       p + 1 >= LENGTH), limits the last-entry sentence to a sequence started
       by FLOW_MODE with BASE and LENGTH unchanged, and says that a larger
       LENGTH lets a held flow go on.
     - bench run once (LENGTH 4 to 9 after a hold), patched copy
   * - E2-2
     - MODE 3 at p = 5, then FLOW_LENGTH written to 1: the text said that
       with LENGTH 0 or 1 every frame takes BASE, while the next paragraph
       and the gates keep BASE + 5.
     - minor
     - The LENGTH 0 or 1 sentence applies to a flow started by FLOW_MODE.
     - bench run once (FLOW_LENGTH below p), patched copy
   * - E2-3
     - Plan 14.2 named the wrong address bit for REVISION bit 0: with a[1]
       on the NOR's pin PARAMS would read 3, and SCRATCH bit 0 would read 0.
     - minor
     - The row names word address bit 0, which the patch uses.
     - sign-off's equiv of the ECO's netlist with the patched RTL, bench run
       registers (ID, PARAMS, SCRATCH, REVISION)
   * - E2-4
     - The plan did not show that no touched net used via3 or met4 in run 31;
       rerouting such a net on met1 to met3 would change the frozen layers.
     - minor
     - Plan 14.4 lists the 26 nets, none of which reaches above met2 in
       run 31.
     - sign-off's frozen check of the ECO (via3, met4, via4, met5 unchanged)
   * - E2-5
     - The plan's timing fallback named a larger inverter pair, which the
       spare kinds do not hold, and gave no slack of the changed endpoints.
     - minor
     - Plan 14.5 gives the slacks before and after (position registers
       6.085 to 3.209 ns at ss in AB) and says that only an inv_1 pair can
       split a load in metal.
     - make eco-paths (func and capture, ss and ff)
   * - E2-6
     - The plan called the new paths core clock paths, while the REVISION
       gates sit on the axi read path (scan_clk in capture).
     - note
     - Plan 14.5 names the axi read path and its slack.
     - make eco-paths
   * - E2-7
     - The count of 26 touched nets held only if the inverted BA mode bit is
       the net that left _17156_/B.
     - note
     - Plan 14.4 lists the 26 nets by name.
     - the ECO's touched-net list and sign-off's nets_rerouted (26)
   * - E2-8
     - Plan 14.2 gave last_position in AB and BA in opposite polarities.
     - note
     - Both entries are written as last_position.
     - sign-off's equiv of the ECO
   * - E2-9
     - Plan 14.3 gave 0.8 to 2 mm of wire for a cluster spare, which is the
       way in and out of a gate.
     - note
     - 0.4 to 0.9 mm on each of a gate's nets.
     - plan 14.3
   * - E2-10
     - Section 6 changed the step of sequence mode from (p + 1) mod LENGTH
       to p = 0 once p + 1 >= LENGTH without saying that this is a
       correction for every revision (MODE 1, p = 6, LENGTH written to 3:
       BASE + 1 then, BASE now).
     - note
     - Section 6 says that the table's step holds for every revision and that
       earlier editions were in error.
     - bench model check of both sequence modes at every run (patched copy)
   * - E2-11
     - Plan 14.3 gave the spares' names without their prefix.
     - note
     - Full instance names.
     - the ECO's spare report (spares_used.rpt)

After the first layout (run 32) the gate table was revised, two gates of
release 2.0 being reused in place, and the revised plan was reviewed again in
the same way. The reviewer worked the truth table of every gate, reused ones
included, the nets left without a driver or with two, and the counts, which
showed no fault. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-12
     - The plan gave no result for the revised layout.
     - serious
     - Plan 14.7 gives run 33's sign-off result and its open slew items.
     - run 33's sign-off (runs/32-eco2.rst)
   * - E2-13
     - By the plan's own reach of an x1 gate, the revised patch still has
       nets from release 2.0's gates out to spares 100 um or more away,
       which break the slew limit at ss.
     - serious
     - No metal-only cure was found after three attempts; the 22 pins stand
       in signoff/pending with their figures, and plan 14.7 names the spare
       placement that a next base layout needs.
     - sign-off's electrical check (open), plan 14.6
   * - E2-14
     - eco2_ab_last ran from one group to another, about 250 um.
     - minor
     - A gate that feeds another new gate is placed for both, so ab_last and
       ab_step share group 13 and their net is 19 um.
     - runs/32-eco2.rst (routed lengths)
   * - E2-15
     - The plan gave the spare distances in ranges that contradicted each
       other.
     - minor
     - The run record gives the routed length and slew of each net over the
       limit.
     - runs/32-eco2.rst
   * - E2-16
     - Slack and slew figures in 14.5 and 14.6 named no run.
     - minor
     - Runs 31, 32 and 33 are named with each figure.
     - plan 14.5 to 14.7
   * - E2-17
     - The cluster reach of 150 um exceeded an x1 gate's reach at ss.
     - note
     - 90 um, with its reason; no cluster lies within it, so no spare
       changed.
     - flow/eco2.tcl, run 33 (same layout)

7. Review of the four-flow derivative
=====================================

The derivative inkster_pdv4 (plan, section 15, and interface specification,
section 13) was reviewed before its first full layout pass by a reviewer given
only the requirements, the plan and the specification. The reviewer worked
through the heads of flows 1 to 3 eligible in one cycle, with equal targets
and across the wrap, three flows on one profile SRAM in MODE 2 and MODE 3,
the 24 slots full with four flows active, several rules matching one frame,
the register map of flows 2 and 3 and the words reserved at FLOWS = 2, the
wider flow selects at ss, a gate over a buffered subtree in shift and
capture, the insertion delay across the wider die, the static IR drop and the
spare check's reach. The rule priority and the register map held no fault.
The findings are given in the following table. Runs 34 to 39 are the
derivative's layouts (runs/34-pdv4.rst), and the bench runs named are those of
the derivative's design description.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D4-1
     - Heads that become eligible while the port sends an earlier frame: the
       specification gave no cycle for the next release, so a head reaching
       its target in the last cycles of that frame had no fixed place in the
       order.
     - serious
     - Specification 13.4 says that the next release is taken once the buffer
       has read the earlier frame's last word, and leaves the order free for
       a head that becomes eligible while 8 or fewer words of that frame
       remain to be accepted on tx.
     - bench run release_order (heads eligible during a frame held on tx by
       tready, equal targets, carries of the core time)
   * - D4-2
     - The round robin's state after a core reset was given for four flows
       only.
     - minor
     - Section 5.2 gives it for every FLOWS: the search starts at flow 0.
     - bench run release_order (first release after a core reset)
   * - D4-3
     - A FLOW_MODE, FLOW_SEED or FLOW_LENGTH write meeting the commit's
       write-back of the same flow, or of another flow, could be lost.
     - serious
     - None in the documents: section 10 allows the write to apply to the
       frame or not, never to be lost.
     - bench runs commit_sweep (FLOW_MODE, FLOW_SEED and FLOW_LENGTH swept
       over a commit, on the committing flow and on another flow), once and
       draw_sweep
   * - D4-4
     - One delayed flow can hold all 24 slots and drop every other frame of
       its direction.
     - minor
     - The behaviour follows the requirements; the integration datasheet
       states the holding rule.
     - bench run full_slots (24 frames held across flows 1 to 3, drops as
       full counted, no flow state stepped by a dropped frame), integration
       datasheet section 10.3
   * - D4-5
     - The release compare and the four-way pick had no timing figure at four
       flows.
     - serious
     - Timed on the layouts.
     - sign-off slack, run 39 (section 15.7 of the plan)
   * - D4-6
     - The flow selects on the draw path are new at four flows.
     - minor
     - Timed on the layouts.
     - sign-off slack, run 39
   * - D4-7
     - The gate's load in section 15.4 (leaf buffers spread over the table)
       would break the slew limit and the insertion delay.
     - serious
     - As the reviewer expected, repair put two buffers after each gate (run
       34, 3.881 ns). Section 15.4 now gives the structure built: two buffers
       beside each gate, each driving 4 leaf buffers halfway to their
       registers.
     - clock report, runs 34 to 39
   * - D4-8
     - The insertion delay and skew of the derivative were not derived.
     - serious
     - Read on each layout; run 39 gives 3.460 ns and 0.454 ns at ss against
       3.5 and 0.6 ns.
     - clock report and sign-off's clock check, run 39
   * - D4-9
     - The plan did not say where the balance cells of a gated subtree go.
     - minor
     - The gated subtrees take none; their arrivals are read with the rest,
       and the skew holds.
     - clock report, run 39
   * - D4-10
     - Scan links between registers of different gates rest on the spread of
       the subtrees.
     - minor
     - Hold is repaired on the built tree.
     - sign-off hold in shift at ff, run 39
   * - D4-11
     - A check that reads only a gate's direct loads passes behind a gate that
       drives buffers.
     - minor
     - The floorplan check traces each register's clock back through buffers
       and gates; its failure case puts a synchronizer behind a gate's leaf
       buffer on the routed layout.
     - ``make pdv4-check-floorplan-subtree-fails``, controller simulations
       with routed delays
   * - D4-12
     - The static IR drop of the wider die was not estimated.
     - minor
     - Read by sign-off.
     - sign-off's IR check, run 39
   * - D4-13
     - The spare check measures from each group's centre, where the spares are
       placed, so it passes nearly by construction; nets that an existing x1
       gate drives out to a spare reach 50 um whatever the spare's kind.
     - serious
     - The check reads the final placement, after repair and legalization,
       and fails on run 31. A replay of an ECO on the derivative was not made.
     - ``make pdv4-spare-reach``, ``make spare-reach-release``; open in the
       README
   * - D4-14
     - No verification plan for the logic that exists only at three or more
       flows.
     - serious
     - Plan section 15.6 gives the derivative's sign-off and bench runs.
     - sign-off configuration inkster_pdv4: bench, coverage, mutants and
       gate-level runs; bench runs rule_priority (every combination of
       matching rules on each encapsulation) and flow_words (every per-flow
       word of flows 0 to 7)
   * - D4-15
     - The kept-out area did not reproduce from the text.
     - minor
     - Section 15.2 gives the flow's own count.
     - floorplan stage's report; utilization 45.6% on run 39
   * - D4-16
     - Channel widths and die area disagreed between sections 6.4 and 15.2.
     - minor
     - Section 15.2 names the source of each width, and the die area is
       4,057,272 um2.
     - plan section 15.2
   * - D4-17
     - The unit table did not add up.
     - minor
     - Corrected; the rows add up to the whole design, and the spread of an
       unchanged unit between two syntheses is given.
     - ``make units``, ``make pdv4-units``
   * - D4-18
     - Sections 15.4 and 12.7 disagreed on the gate structure.
     - minor
     - Section 15.4 gives the structure built and why it differs.
     - plan section 15.4
   * - D4-19
     - Chain lengths and exception counts were the block's.
     - minor
     - The test protocol and the integration datasheet give the derivative's
       chains.
     - scan shift simulation on run 39's netlist


8. Review of ECO 3
==================

ECO 3 (plan, section 16, and interface specification, section 13.6) was
reviewed by a reviewer given only the requirements, the plan and the
specification's change, on section 16 as written after the ECO's layout run
42, before runs 43 and 44 (runs/40-eco3.rst). The reviewer worked through
DONE at LENGTH 0, 1, 512 and above, a FLOW_LENGTH write above p + 1 after
DONE and the frames after it, FLOW_BASE written while set, a FLOW_MODE write
in the cycle of the setting draw and a read in the cycle that DONE sets, two
flows setting together, a core reset while set, the new flip-flops at
power-up, in shift and in capture, equivalence with new state, the new paths
in every mode and the slew of every new net at ss. The LENGTH cases, the
FLOW_BASE and FLOW_LENGTH writes, two flows and the core reset held no fault.
The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E3-1
     - A FLOW_MODE write in the cycle of the setting commit would leave DONE
       set, since the planned next value lets the set win, and the plan's
       argument that the two never meet named the draw, which its section 4
       places before the commit.
     - serious
     - No fault in the design: a register write performs only when no frame
       ends (perform is pending_q and not eof_valid_q), and the set needs the
       frame end, so the clear-first and set-first forms are equal. Plan
       section 16.1 now gives the exclusion with the RTL's signals.
     - bench run done (FLOW_MODE writes swept across the setting draw, both
       orders), commit_sweep; sign-off's equiv
   * - E3-2
     - A read in the cycle that DONE sets was specified two ways (sections
       10.3 and 13.6).
     - minor
     - Section 13.6 gives the port rule in cycles (0 for a response before n,
       1 for a handshake after n + 8, either between) and the register rule
       (a pending read waits for the draw and returns 1), which agree with
       10.3.
     - bench run done (read swept across the setting draw)
   * - E3-3
     - The new registers are spare flip-flops in the ECO's netlist and done_q
       in the patched RTL's, and the plan did not say how equivalence matches
       them.
     - serious
     - Sign-off's equivalence matches them itself and proves the ECO's
       netlist equal to the patched RTL's, new registers included (6 of 6
       items on runs 42 and 44); no cell is renamed.
     - sign-off's equiv on inkster_pdv4_eco3
   * - E3-4
     - The reach check measures from register centres, while the change loads
       release 3.0's weak gates 30 to 100 um from a spare; 15 to 25 nets over
       the slew limit estimated.
     - serious
     - Runs 42 to 44 took the nets over 0.5 ns at ss from 8 to 1: buffers on
       every net that leaves a group, stronger taps, weak drivers handing their
       loads to a buffered copy. BA flow 2's commit (_05506_, 0.634 ns) has no
       spare within its reach and stands in signoff/pending; plan 16.6 gives
       the cause and what a next base layout should change.
     - sign-off's electrical; slew table of the run record
   * - E3-5
     - The ECO's path report left out shift mode, the old paths through the
       nets that gain a pin and the nets routed again for room.
     - minor
     - make eco3-paths reports the worst setup at ss and hold at ff through
       the new gates and every routed net, in func, shift and capture.
     - make eco3-paths; sign-off's slack
   * - E3-6
     - DONE is unknown in capture and reaches read data bit 8's scan cells;
       the specification said a pattern does not read it; the untestable
       faults were not counted.
     - minor
     - Section 13.6 says that in release 3.1 a pattern that selects a
       FLOW_MODE read must mask bit 8's cell; the test protocol gives the new
       flip-flops' state in shift and capture and the faults that the chains
       cannot reach.
     - scan shift simulation and the four-state check on the ECO's netlist
   * - E3-7
     - DONE was missing from the core reset's list, and "cleared by the core
       reset alone" read as if no write cleared it.
     - note
     - Section 11.1 lists DONE; section 13.6 names the three resets and the
       first core_clk edge.
     - bench run done (core reset while set)
   * - E3-8
     - Section 16 had no verification section.
     - minor
     - Plan section 16.7 gives the bench run's cases, the checks and the test
       cost.
     - bench run done, sign-off's mutants
   * - E3-9
     - Term polarity, BA flow 3's commit pair, the scope of MODE[0] or not
       MODE[1] and the moved pins were not given.
     - minor
     - Plan section 16.2 marks each inverse, gives BA flow 3's and flow 2's
       terms as functions, the substitution's scope, the gate kind of each
       insertion point and all 11 moved pins.
     - sign-off's equiv
   * - E3-10
     - The clock leaf of the chosen spare flip-flops was not given; a gated
       leaf would break DONE.
     - minor
     - The six hang on ungated leaves (core_leaf_centre_101, 111, 113, 114 and
       115), read from the ECO's netlist; plan 16.3.
     - sign-off's gatesim (bench run done on the ECO's netlist)
   * - E3-11
     - The spare check would fail on the ECO's layout, whose groups lose
       spares.
     - minor
     - make eco3-spare-reach runs the check on the spares left, and the run
       record gives its result.
     - make eco3-spare-reach
   * - E3-12
     - "The frame that sets DONE takes the last entry" and "go on from p + 1"
       did not hold after a FLOW_LENGTH write.
     - note
     - Sections 6 and 13.6 give the setting frame and the next entry after
       such a write, and that a FLOW_MODE write starts DONE again.
     - bench run done (FLOW_LENGTH below p and above p + 1)
   * - E3-13
     - The nets routed again for room were in no report, and the bound on
       nets_rerouted was exact.
     - minor
     - Plan 16.4 and 16.5 give them and the bound; make eco3-paths covers them,
       and the run record gives their worst slack and slew.
     - sign-off's frozen, electrical, antenna and slack; make eco3-paths
   * - E3-14
     - Section 13.1 gave inkster_pdv4's REVISION as 3 while release 3.0 reads 2.
     - note
     - Section 13.1 gives both releases.
     - bench runs registers and flow_words (REVISION 3)


9. Review of revision B
=======================

Revision B of the derivative (plan, section 17) was reviewed by a reviewer
given only the requirements, plan section 17 as first written and run 39's
figures (its run record, run table rows and sign-off figures). The section
was written after trial layouts 46 to 49 and before layouts 50 to 57
(runs/46-pdv4b.rst), so four trial layouts, each a full pass from synthesis
to extraction in about four minutes, came before the review, and the kept
layout after it. The reviewer worked through utilization at the 48% limit
with revision B's growth, the narrower channels at the read channels and the
AB delay groups, the pins on the narrower edges, the latest gated and
ungated registers without the gate root, hold at ff in every mode, the
controllers, the DONE flip-flops in shift, capture and the four-state check,
static IR drop, the spare checks and the new abstract. Static IR drop, the
ts_clk controller, the projection arithmetic, the channel shares, the west
and east edges and the gate enable timing held no fault. The findings are
given in the following table, with the figures of run 57, the kept layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - The 47.5% outline holds a growth of at most 1.528, and run 34 grew by
       1.533 on the same netlist (48.16% at this outline).
     - serious
     - The outline stays at 47.5%, the largest margin that the bar of
       4,011,000 um2 leaves once the added spares are counted (the 47%
       outline would be 4,011,825 um2). Run 57 measured a growth of 1.522
       and 47.69%; a layout over 48% would take a wider outline up to the
       bar. Plan section 17.2 gives the margin and the rule.
     - run 57's routed cell area in the run record; sign-off's goal
       die_area_um2
   * - B-2
     - One root driver feeds the centre and channel roots, the outer
       channels' far ends were unproven, and "side driver" was not defined.
     - serious
     - The side drivers are the outer channels' own drivers beside the mux
       (section 15.4), defined in plan section 17.3. With one root driver
       the mux drives five cells: controller 0.716 ns, latency 3.287 ns,
       worst core_clk slew at ss 0.431 ns, latest outer sink 3.271 ns (run
       57).
     - make pdv4b-clock-report (every mode and corner), sign-off's
       electrical
   * - B-3
     - The gate trunks' position of 0.25 lay between two trials that each
       missed a limit.
     - serious
     - Layouts 50 to 57 take 0.25: in run 57 no core_clk pin reads more
       than 0.431 ns at ss, the gate drivers' nets included, and no clock
       pin more than 0.130 ns at tt.
     - make pdv4b-clock-report (clock pin slew at tt, clock slew at ss)
   * - B-4
     - Without the gate root the gated registers move earlier, with no
       target for setup into them, hold out of them or the skew.
     - serious
     - Run 57's gated registers arrive from 2.910 to 3.287 ns at ss and the
       ungated from the controllers' to 3.271 ns, skew 0.454 ns; sign-off
       times every path at ss and ff in every mode.
     - sign-off's slack (every mode and corner); make pdv4b-clock-report
   * - B-5
     - The spare checks measure distance only, and ECO 3's router faults
       at the AB groups would pass them.
     - serious
     - Each spare keeps a free site on each side at its first legal
       placement, and make pdv4b-spare-room measures the routed wire over
       every group's window against the block's and against run 39's AB
       groups. No metal-only change was replayed on revision B's spares, so
       routability of a change stays open (README, known weaknesses).
     - make pdv4b-spare-room
   * - B-6
     - Check (b) did not say where the distance is taken from, and the
       group sizes did not match the 70 gates.
     - minor
     - Each gate of pdv4b/change.txt takes the nearest free spare of its
       kind to its group's register centre, and a kind that runs out fails
       the check; plan section 17.4 gives the change by group and kind.
     - make pdv4b-spare-change and pdv4b-spare-change-fails
   * - B-7
     - Check (c) did not say which reach applies, to which pin, or what a
       term without a net does.
     - minor
     - Each term is held at its nearest driver for each kind, to the reach
       of each kind; a term without a net is held at the drivers of its
       parts (a flow's commit: the direction's commit and the frame's
       flow), else at its registers' drivers.
     - make pdv4b-spare-terms and pdv4b-spare-terms-fails
   * - B-8
     - A uniform shift of the north and south pins could put a pin over a
       strip or outside the die.
     - minor
     - Every north and south signal pin lies over the centre channel in
       run 39 and in run 57 (846.63 to 1,042.13 um, against a centre from
       839.72 to 1,223.84 um), so the shift with the centre's middle keeps
       each one over the channel it serves.
     - make pdv4b-check-floorplan-final (pin sides); run record
   * - B-9
     - Local use was given as a channel average only.
     - minor
     - The floorplan check gives local use by region on the routed layout,
       and the room measurement the wire over each group.
     - make pdv4b-check-floorplan-final, make pdv4b-spare-room
   * - B-10
     - DONE has no reset of its own, and the four-state check might not
       cover it.
     - minor
     - DONE clears on the first core_clk edge of the core reset, since MODE
       is 0 then (interface specification, section 13.6), as in release
       3.1. The minimum core reset of 8 cycles covers it.
     - make pdv4b-xcheck; bench run done (core reset while set)
   * - B-11
     - The changes that the chip sees were not listed.
     - minor
     - The integration datasheet lists outline, pins, clock latency, port
       timing and chains against release 3.1's.
     - make pdv4b-handoff and sign-off's rebuilt; integration section 10.7
   * - B-12
     - Revision B runs at 8 threads and run 39's figures came from 6.
     - minor
     - Revision B's figures are its own, measured at its fixed count of 8.
     - runs table rows 46 to 56
   * - B-13
     - Clock power had no margin or estimate.
     - note
     - Measured on run 57: 20.645 mW against 19.893 mW, missed and open
       (plan, section 17.6).
     - make pdv4b-clock-power-levels; sign-off's power
   * - B-14
     - The 47.5% core width was rounded down.
     - note
     - The flow rounds the width up to the site; run 57's core is 2,050.68
       um for a need of 2,050.62 um.
     - make pdv4b-floorplan (outline report)
   * - B-15
     - The spare reaches are wider than those of run 31's and run 39's
       checks.
     - note
     - Plan section 16.6 gives the measured reach behind each figure;
       revision B's checks take those.
     - make pdv4b-spare-reach
