.. ----------------------------------------------------------------------------
.. README.rst : table of the implementation runs
.. ----------------------------------------------------------------------------

Runs
====

Each run that decided something has a record in this folder. The following
table gives their main figures. WNS and TNS are the setup figures of core_clk,
the worst clock, at ss_100C_1v60 with 5% OCV and 3% setup uncertainty, with
ideal clocks before the tree, and with the built trees and extracted
parasitics from run 05 on (runs 06 to 08 as sign-off reads them, over every
mode). Hold is the worst hold slack over ss and ff_n40C_1v95 (and tt in
sign-off). DRC is the router's marker count, or sign-off's KLayout DRC where
it ran. Area is the standard-cell area without SRAMs, taps or fill.

=====  ====================================  =============  =========  =========  =============  ==========  ==========  ============
Run    Design                                Stage reached  WNS (ns)   TNS (ns)   Hold (ns)      Overflow    DRC         Area (um2)
=====  ====================================  =============  =========  =========  =============  ==========  ==========  ============
01     FLOWS = 2 to 6, commit cbeb8d5        synthesis                                                                   410,963 at 2
02A    FLOWS = 4, RTL before commit 7b10277  placement      -3.009     -86.47                                            657,825
02B    FLOWS = 4, RTL before commit 7b10277  placement      +0.162     0.00                                              657,548
03     FLOWS = 4, RTL of 19:00 to 19:30      final (trial)  -0.044     -0.080     -2.81 (shift)  27,461      598, 293    636,996
                                                                                                 tracks      shorts
04     FLOWS = 2, commit f268983             placement      +0.386     0.00                                              599,980
05     time copies, own tree, ef2fead        final          +0.344     0.00       +0.097 (ff)    none        0           621,570
06     cbb3f54, full sign-off                final          +0.389     0.00       +0.074         none        0           620,317
07     frozen RTL, commit 64e6826            sign-off PASS  +0.376     0.00       +0.093 (ff)    none        0           626,901
08     frozen RTL, commit 0ac8faa            sign-off PASS  +0.387     0.00       +0.110 (ff)    none        0           628,314
09     ECO 1 on run 08, commit e407628       sign-off PASS  +0.387     0.00       +0.110 (ff)    none        0           632,646
10     ECO 1 rolled in, commit 2f2c992       sign-off FAIL  +0.384     0.00       +0.012 (ff)    none        0           633,351
11     first gates in the tree, df78c83      final          +0.378     0.00       +0.136 (ff)    none        0           603,489
13     read registers ungated                final          +0.377     0.00       +0.117 (ff)    none        0           \-
24     outer channels fed from north end     final          +0.383     0.00       +0.115 (ff)    none        0           \-
27     two root drivers, clock report clean  final          +0.385     0.00       +0.101 (ff)    none        0           \-
30     pins of release 1.1, commit e750f0e   sign-off FAIL  +0.291     0.00       +0.081 (ff)    none        0           621,562
31     packed tables, commit f1f643c         sign-off PASS  +0.384     0.00       +0.092 (ff)    none        0           620,189
32     ECO 2 on run 31, first layout         sign-off FAIL  +0.384     0.00       +0.092 (ff)    none        0           620,189
33     ECO 2 on run 31, commit 77ee833       sign-off OPEN  +0.384     0.00       +0.092 (ff)    none        0           620,189
34     inkster_pdv4, first layout            sign-off FAIL  +0.388     0.00       +0.132 (ff)    none        0           679,116
35     inkster_pdv4, leaves beside gates     final          +0.367     0.00       +0.129 (ff)    none        0           667,204
36     inkster_pdv4, one gate buffer         final          +0.367     0.00       +0.133 (ff)    none        0           667,779
37     inkster_pdv4, two gate buffers        sign-off FAIL  +0.360     0.00       +0.080 (ff)    none        0           669,382
38     inkster_pdv4, spares centred          final          +0.368     0.00       +0.110 (ff)    none        0           669,951
39     inkster_pdv4, centre trunks of 4      sign-off PASS  +0.377     0.00       +0.106 (ff)    none        0           669,964
40     ECO 3 on run 39, first taps           ECO route                                                       37          669,964
41     ECO 3, taps off met4                  ECO route                                                       45          669,964
42     ECO 3, room nets routed again         final                                               none        0           669,964
43     ECO 3, buffers on flop outputs        final                                               none        0           669,964
44     ECO 3, weak drivers' loads moved      final                                               none        0           669,964
45     ECO 3, commit 89d89d9                 sign-off PASS  +0.377     0.00       +0.106 (ff)    none        0           669,964
46     revision B, gate trunks on the root   final          +0.302                +0.112 (ff)    none                    674,262
       drivers
47     revision B, gate drivers              final          +0.325                +0.106 (ff)    none                    666,893
48     revision B, centre roots of 2 trunks  final          +0.374                +0.104 (ff)    none                    673,919
49     revision B, gate trunks pulled 0.4,   final          +0.164                +0.107 (ff)    none                    672,070
       outer branches of 6
50     revision B, one root driver, buf_16   final          +0.302                +0.102 (ff)    none                    674,608
       side drivers
51     revision B, one root driver           final          +0.373                +0.106 (ff)    none                    672,854
52     revision B, outer roots of 2 trunks   final          +0.380                +0.108 (ff)    none                    671,568
53     revision B, clkbuf_16 outer roots     final          +0.379                +0.105 (ff)    none                    671,371
54     revision B, spare groups clamped,     final          \-                    \-             none                    \-
       groups by the terms' drivers
55     revision B, term groups of 7 kinds,   final          +0.373                +0.127 (ff)    none                    670,663
       outline for the added spares
56     revision B, leaf groups split by      sign-off FAIL  +0.358     0.00       +0.104 (ff)    none        0           673,010
       span, commit 9505741
57     revision B, last slew repair on the   sign-off PASS  +0.364     0.00       +0.095 (ff)    none        0           673,017
       routed database, commit d0afdb0
58     block, ECO 2's RTL merged, release    sign-off FAIL  +0.391                +0.087 (ff)    none        0           614,662
       2.0's flow (trial)                    (electrical)
59     block, last slew repair with margin   sign-off FAIL  \-                    \-             none        0           614,662
       (trial)                               (electrical)
60     block, tie-held port driver buf_2     electrical,    +0.378                +0.081 (ff)    none        0           611,166
       (trial)                               slack PASS
61     revision B with run 60's flow         electrical,    +0.373                +0.057 (ff)    none        0           674,389
       (trial)                               slack PASS
62     block, reset mend, commit 8e635ad     sign-off PASS  +0.384     0.00       +0.077 (ff)    none        0           619,103
63     revision B, reset mend, commit        sign-off PASS  +0.386     0.00       +0.062 (ff)    none        0           679,395
       8e635ad
64     revision B, leaves buf_12, flow       slack PASS     +0.306                +0.101 (ff)    none                    677,694
       groups with three a21oi_1 and
       o21ai_1 (trial)
65     run 64, branches buf_12, trunk        final          \-                    \-             none                    689,397
       groups split beyond 500 um (trial)
66     run 64, trunk groups split beyond     slack PASS     +0.363                +0.097 (ff)    none                    679,034
       500 um (trial)
67     run 64, branches buf_12, commit       sign-off PASS  +0.375     0.00       +0.101 (ff)    none        0           679,229
       490ac1f
=====  ====================================  =============  =========  =========  =============  ==========  ==========  ============

Records:

- 01-first-synthesis.rst: cell counts of every accepted FLOWS, cells per unit,
  and the choice of FLOWS = 2.
- 02-first-placement.rst: first placements on the designed floorplan, repair
  after legalization.
- 03-route-trials.rst: first clock trees and trial routes, the routing overflow
  in the read channels and the insertion delay.
- 04-trial-netlist.rst: the trial netlist as CI builds it, through placement,
  with the early sign-off, equivalence and the project's own checks.
- 05-time-copies-and-tree.rst: the copies of the core time value that ended
  the routing overflow, the core_clk tree built by location, and the first
  full sign-off, which failed on net names.
- 06-second-signoff.rst: the first full sign-off of the whole routed layout
  and its failures.
- 07-signoff-pass.rst: SIGNOFF PASS on the frozen RTL, the project's own checks
  and the frozen layout's figures.
- 08-closure.rst: clock-tree margin read with sign-off's extraction, the
  exceptions cut to 41, read registers on the routed layout, the timed
  controller simulation, SRAM-bound figures and the hand-off views; release
  1.0.
- 09-eco1.rst: ECO 1 on release 1.0's routed database, the release compare
  across the wrap of the core time value and REVISION; release 1.1.
- 10-baseline.rst: ECO 1 rolled into the RTL and laid out with release 1.1's
  settings, the power baseline of release 2.0.
- 11-clock-gating.rst: runs 11 to 28, the clock gates as leaves of the tree,
  the read registers left ungated, the outer channels fed from their north
  end, branch and gate groups split by span, and the pins of release 1.1.
- 29-release-2.0.rst: runs 29 to 31, the trunk count from the branch count,
  the sign-off of the gated layout, the packed tables that sign-off's RTL
  reader needs, the before-and-after table; release 2.0.
- 32-eco2.rst: ECO 2 in metal only on release 2.0's spare cells (runs 32 and
  33): the first layout's slew misses at ss, the three attempts, the kept
  layout's sign-off (open on slew), spares used and left, the masks cut, and
  the before-and-after table against run 31.

- 34-pdv4.rst: the four-flow derivative inkster_pdv4 (runs 34 to 39): the
  outline from its own synthesis, the clock gates over buffered subtrees and
  the insertion delay run by run, the spare check on run 39 and run 31, the
  kept layout's sign-off, and the before-and-after table against run 31.
- 40-eco3.rst: ECO 3 in metal only on the derivative's spares by the logic
  (runs 40 to 45): the DONE run that fails on release 3.0, the trial layouts
  and their slew misses at ss, the kept layout's sign-off, each spare used
  with its distance, routed length and slew, whether the reach figures held,
  the spares left and the spare check's failure on them, the masks cut, the
  paths through the new logic, and the before-and-after table against run
  39.
- 46-pdv4b.rst: revision B of the derivative (runs 46 to 57): the outline
  at 47.5% from the measured growth, the clock tree without the gate root and
  the trial layouts that set it, the spare groups by each flow and by the
  terms' drivers, the three spare checks and the routed wire over the
  groups, the kept layout's sign-off, and the before-and-after table against
  runs 39 and 45.

- 58-release-5.0.rst: release 5.0, the reset mend in both designs: the
  cause and the reset-cut run that shows it on runs 33 and 57, the fix, the
  trial layouts 58 to 61 of the block's merged sources, the kept layouts 62
  and 63 with their sign-off excerpts, and the before-and-after tables
  against runs 31, 33 and 57.
- 64-pdv4b-5.1.rst: release 5.1, revision B laid out again: the causes of
  run 63's three misses (insertion delay, spare check after a change, clock
  power), the trial layouts 64 to 66, the kept layout 67 with its sign-off
  excerpts, and the before-and-after table against run 63.

The pictures in images/ are made by ``make picture-placed`` (placed),
``make picture`` (routed), ``make picture-marked`` (release 2.0, its clock
gates and spare cells marked in red), ``make eco-picture`` (ECO 2, the spares
it uses marked in red; ECO 1's picture came from release 1.1's rule of the
same name) and ``make pdv4-picture-marked`` (the derivative, run 39, its clock
gates and spare cells marked in red) and ``make eco3-picture`` (ECO 3, run
45, the 70 spares it uses marked in red) and ``make pdv4b-picture-marked``
(revision B, run 57, its clock gates with their buffers and leaves and its
spare cells marked in red; pdv4b-5.0.png is run 63's) and ``make
picture-marked`` again for release-5.0.png (run 62) and ``make
pdv4b-picture-marked`` for pdv4b-5.1.png (run 67), with scripts/picture.tcl,
reduced to 400 pixels.
