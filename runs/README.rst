.. ----------------------------------------------------------------------------
.. README.rst : table of the implementation runs
.. ----------------------------------------------------------------------------

Runs
====

Each run that decided something has a record in this folder. The following
table gives their main figures. WNS and TNS are the setup figures of core_clk,
the worst clock, at ss_100C_1v60 with 5% OCV and 3% setup uncertainty, with
ideal clocks before the tree. Hold is the worst hold slack over ss and
ff_n40C_1v95. Area is the standard-cell area without SRAMs, taps or fill.

=====  ====================================  =============  =========  =========  =============  ==========  ==========  ============
Run    Design                                Stage reached  WNS (ns)   TNS (ns)   Hold (ns)      Overflow    DRC         Area (um2)
=====  ====================================  =============  =========  =========  =============  ==========  ==========  ============
01     FLOWS = 2 to 6, commit cbeb8d5        synthesis                                                                   410,963 at 2
02A    FLOWS = 4, RTL before commit 7b10277  placement      -3.009     -86.47                                            657,825
02B    FLOWS = 4, RTL before commit 7b10277  placement      +0.162     0.00                                              657,548
03     FLOWS = 4, RTL of 19:00 to 19:30      final (trial)  -0.044     -0.080     -2.81 (shift)  27,461      598, 293    636,996
                                                                                                 tracks      shorts
04     FLOWS = 2, commit f268983             placement      +0.386     0.00                                              599,980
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

The pictures in images/ are made by ``make picture-placed``
(scripts/picture.tcl, reduced to 400 pixels).
