Area recovery to the freeze outline
===================================

Release 1.0 ran on the first outline, 3,200 x 2,000 um, because the freeze outline (3,109.56 x 1,834.40 um,
5.70 mm2) did not route with its netlist (run record *Freeze outline and cell area growth*). That record
blamed the netlist, which synthesis left at the period in size-1 cells, so that layout sized nearly every
long path. These runs tested that cause, the floorplan's usable area, and a third cause that the first two
showed, each judged at placement and at the first global route after the clock tree. None of the three
routed, and release 1.1 stays on the first outline with the pipelined netlist.

Netlist margin in synthesis
---------------------------

The RTL of commit b7be983 adds pipeline stages to the reconstruction, the lanes, the pilot unit and the
sequencer (specification, *Reconstruction pipeline*, *Pilot pipeline* and *Correlator pipeline*; run
record *Correlator and pilot pipelines for synthesis margin*). The error latency stays within 24 cycles
and the pass overhead at zero. Synthesis now aims at a share of the period (``SYNTH_AIM``). The figures are
from ``make synth`` of the whole block with 4 threads, and slacks are with ideal clocks and fan-out wires
at the synthesis derate of 1.10.

==============================  ===========  ===========  ===========  ===========  ===========
Figure                          6e7a2a8,     6e7a2a8,     b7be983,     b7be983,     b7be983,
                                aim 1.0      aim 0.9      aim 1.0      aim 0.9      aim 0.8
==============================  ===========  ===========  ===========  ===========  ===========
Cells                           122,475      134,739      124,186      132,024      146,056
Registers                       14,938       14,938       17,043       17,043       17,043
Cell area (um2)                 1,121,706    1,174,680    1,149,508    1,201,848    1,256,787
Estimate, time to spare (ns)    0.009        1.02         0.13         1.02         2.02
Worst slack, ideal (ns)         -2.276       -1.325       -2.037       -1.385       -0.945
Worst data endpoint (ns)        -2.276       -1.325       -2.037       -0.790       +0.152
Total negative slack (ns)       -2,540       -444         -2,255       -155         -30.8
==============================  ===========  ===========  ===========  ===========  ===========

At an aim of 0.9 every endpoint of the estimate is within 90% of the period, as the estimate's 1.02 ns to
spare shows. The ideal-clock slack with the 10% derate is still negative on 730 endpoints, and reaches 0
on every data endpoint only at an aim of 0.8. The worst ideal-clock endpoint at both aims is the recovery
check of the reconstruction's reset copy, which drives about 90 reset pins with no buffer until layout
builds its tree. Synthesis fills whatever share of the period the aim leaves with smaller and slower
cells, so deeper pipelining alone does not raise the ideal-clock slack at a given aim.

By unit, from ``make synth_units`` (cells and cell area in um2; one lane):

==============  =====================  =====================  =====================
Unit            6e7a2a8, aim 1.0       b7be983, aim 1.0       b7be983, aim 0.9
==============  =====================  =====================  =====================
Reconstruction  34,714 / 294,614       30,047 / 275,387       33,318 / 287,628
Lane            5,209 / 44,667         5,178 / 47,312         5,543 / 48,632
Pilot unit      6,133 / 48,997         5,731 / 48,215         5,837 / 48,429
Sequencer       5,290 / 51,298         4,370 / 47,138         4,527 / 48,000
Averaging       6,164 / 73,647         5,842 / 72,901         5,993 / 73,527
Pilot history   3,528 / 39,440         3,535 / 39,691         3,455 / 39,170
Report          2,113 / 33,162         2,061 / 33,028         2,131 / 33,523
Input stage     1,881 / 21,757         1,936 / 23,225         2,042 / 23,653
Register file   766 / 13,118           766 / 13,116           772 / 13,270
Whole block     123,314 / 1,114,155    116,555 / 1,122,168    124,751 / 1,152,624
==============  =====================  =====================  =====================

The reconstruction shrank by 4,667 cells at the same aim, mostly in the kernel products, which now take one
product per tap at the width of its weight.

Area that the floorplan kept from logic
---------------------------------------

``scripts/blocked_area.tcl`` reads the placement blockages of a floorplan and clips them to the core outside
macros and halos. On the flow of commit 4719fa7 (the first outline's floorplan moved to the freeze outline)
the two outer strips and the nine gaps between macros hold 408,721 um2, 20.4% of the 2,001,965 um2 outside
macros and halos, and 1,593,244 um2 stay open to spreading:

::

   blocked_area: 11 blockages hold 408721 um2 (0.409 mm2, 20.4 % of the area outside macros and halos), 408721 um2 counted at their density
   blocked_area: 1593244 um2 (1.593 mm2) stays open to spreading

The cells of the pipelined netlist need 1.59 mm2 after placement, which is the whole open area. The
legalizer reported 92.1% in the rows that it could use.

Attempts
--------

Each attempt ran the flow from the netlist to the first global route after the clock tree. Utilization is
the placed or globally routed standard-cell area with taps over the area outside macros and halos
(``scripts/utilization.tcl``). WNS is setup at ss in mode func, after placement repair and after the
repairs of the global-route stage. Run freeze-5 is the reference: the flow of commit 4719fa7 on the netlist
of 6e7a2a8 (run fp-0 of the floorplan record). Commits 74f4a7f and 8c82e56 are kept in the history of main
by merges that take none of their flow files.

=====================================  ==========  ==========  ==========  ===========  ==========  ==========
Run                                    Placed      WNS placed  First GR    GR after     WNS after   GR util.
                                       util.       (ns)        overflow    repair       GR (ns)
=====================================  ==========  ==========  ==========  ===========  ==========  ==========
freeze-5, netlist of 6e7a2a8, aim 1.0  77.5%       -0.19       20,000      20,000       -33.98      87.4%
freeze-6a, attempt 1, aim 1.0          79.1%       -0.04       not run
freeze-6b, attempt 1, aim 0.9          81.1%       +0.36       20,000      20,000       -17.29
freeze-6c, attempt 1, aim 0.8          81.0%       -0.14       20,000      20,000       -21.89
freeze-7, attempt 2                    77.9%       -1.42       487         544          -3.51       82.3%
freeze-8, attempt 3                    72.6%       +0.32       259         6,472        -3.78       84.2%
=====================================  ==========  ==========  ==========  ===========  ==========  ==========

1. **Netlist margin** (freeze-6, flow of commit 4719fa7 with the netlists of b7be983). The pipelined netlist
   placed with positive slack at an aim of 0.9, where the earlier netlist placed at -1.78 ns on the same
   floorplan, but it needs more area, not less: 1,550,994 um2 after placement at an aim of 1.0 and
   1,590,020 um2 at 0.9, against 1,517,973 um2 for the netlist of 6e7a2a8. The 2,105 added registers cost
   about 55,000 um2 as scan flops, and placement still adds about 390,000 um2 whatever the aim: the lower
   aims buy their margin with area in synthesis that placement no longer has to add. The tree stage then
   had to legalize its cells into full rows and lost the slack (-23.7 ns at aim 0.9), and the first global
   route overflowed on 20,000 gcell edges, the report's cap. Picture: ``freeze_attempt1.png`` (aim 0.9).
2. **Usable area of the floorplan** (freeze-7, commit 74f4a7f with the netlist of 6e7a2a8, run fp-4 of run
   record *Floorplan for the freeze outline*, which gives the nine floorplans tried). The strips are cut to 6 cell rows, the
   gaps between macros are open to spreading at 50% density, and the middle row is rearranged (``err0``,
   ``err1``, ``chan0``, ``chan1`` from west to east), so that the central gaps of the three rows form one
   channel on the core's centre line from the north strip to the south and the west opening grows for the
   input stage, pilot unit and reconstruction. Spreading runs at a target density of 0.86. The first global
   route after the tree overflowed on 487 edges instead of 20,000, at the mouths of the outer rows' central
   gaps, which carry the port 1 read data of both strips to the broadcast. The repairs of the global-route
   stage then added 87,000 um2 and left 544 edges over capacity with setup at -3.51 ns. The same
   floorplan gave 60 or 1,868 edges at the first route with other placer seeds, and the strips opened to
   half density gave 15,025 after repair. Picture: ``freeze_attempt2.png``.
3. **More room outside the macros** (freeze-8, commit 8c82e56: the floorplan of attempt 2 as it stood
   before its last commits, the pipelined netlist at 0.9 and a 10 um channel between core and die in place of 40 um). The first two
   attempts show that the cells fill the usable area whatever the netlist, so this one adds 290,000 um2 of
   rows inside the same die. It placed at 72.6% with +0.32 ns and overflowed only 259 edges at the first
   global route after the tree. The global routes' wires then read setup at -3.8 ns, and setup repair added
   265,000 um2 of sizing and buffers, which took the route to 84.2% and 6,472 edges over capacity. Picture:
   ``freeze_attempt3.png``. A narrower channel also drops the starting utilization to 52.5%, further from
   the specification's 56%.

The global-route stage is where every attempt failed. The routes detour round full bands, their wires
read slower than the placement's estimate, and setup repair sizes the cells on them, which fills the rows
further. On the first outline the same stage adds about 180,000 um2 and still routes.

First outline with the pipelined netlist
----------------------------------------

The flow of commit 759f1ea (the first outline) took the pipelined netlist to GDS at three aims. All three
routed with no overflow and no router violation. An aim of 0.9 gives the best setup slack at the same
routed density as release 1.0, so it is the synthesis default.

====================  =============  ===========  ===========  =============  ===========
Run                   Placed util.   WNS final    Hold (ff)    Routed util.   Cell area
====================  =============  ===========  ===========  =============  ===========
route-13a, aim 0.9    61.4%          +0.487       +0.085       68.3%          1,784,107
route-13b, aim 1.0    60.0%          +0.471       +0.087       68.0%          1,776,335
route-13c, aim 0.8    63.7%          -0.317       +0.085       72.8%          1,905,062
====================  =============  ===========  ===========  =============  ===========

The kit-update ECO on route-13a (``make eco``) replaced every banned cell and ended with setup +0.265 ns
and hold +0.082 ns on the derived wires, clk insertion 3.622 ns at ss before routing, 1,137 cells added,
470 removed, 3 resized, 2 moved and 2,634 nets rerouted by the own count. The hold repairs of route-13a
inserted 89 cells (41 at the tree stage, 48 at global route), and with the 693 delay cells that the
setup and slew repairs inserted under other names the hold share check reads 0.448%.

The rtl check of sign-off passed on route-13a with the registers of the gated units under ``[[retimed]]``
(``signoff run --only rtl``, 7 of 7 items, 1,266 s). It notes that 3,345 of 53,409 compare points rest on
20,000 random cycles, and that 58 outputs behind the retimed registers never changed in those cycles.

Not run
-------

Sign-off was not run on any freeze-outline attempt, and none of them was taken to detailed routing. The
attempt 1 run at an aim of 1.0 stopped after the tree stage. Mutants were run once on the pipelined RTL
(25 of 30 caught, listed in ``signoff/pending``).
