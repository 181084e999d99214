Spare cells and the metal revision
==================================

These runs put the spare islands and the revision ties of the specification (section Spare cells) into
the base, took the kit-update ECO on it as before, and decided how the spare flops hang on the clock
tree. Each run rebuilt the layout from the spare stage, before global placement, so every run is a new
placement. Runs repeat exactly at a fixed thread count, and every layout run here used 8 threads.

Spare flops on the tree
-----------------------

The first trial (spares-1) let the spare flops join the ungated registers of their rectangle, which the
tree stage splits into leaves by place and load. The four islands with ``pclk`` flops were then the
four nearest the APB pins, which are in the north strip. A leaf that took in a spare island stretched
its net over up to 150 um, and the ``pclk`` tree had to reach across the north row:

.. code-block:: text

   clock clk  corner ss: 17149 pins, insertion 3.655 ns, skew 0.398 ns     (tree stage, estimates)
   clock pclk corner ss: 283 pins, insertion 2.672 ns, skew 0.030 ns       (1.727 ns without spares)
   route_global: setup worst slack -0.731 ns, tns -22.760 ns at ss        (-0.212 ns without spares)

The spare flops were then given leaves of their own (one or two islands a leaf, 146 leaves and 93
buffers above them), and the ``pclk`` flops went to the north band. Run route-22 took this to GDS. Its
routed tree read 3.662 ns of insertion and 0.491 ns of skew at ss, and the ECO on it 3.827 ns and 0.562
ns, against 3.331 ns and 0.285 ns without spares (route-21). Setup fell from +0.535 ns to +0.141 ns, and
to +0.008 ns after the ECO. A trial with the spare flops' clock pins tied low (spares-2) routed with
0.355 ns of skew and +0.354 ns of setup, so about half of the loss came from the spare flops on the tree
and the rest from the new placement.

The spare leaves themselves came out well balanced (3.15 to 3.43 ns in run route-25). The skew came from
a few functional leaves that the clock balance stage left behind: delay cells that the tree stage had
put in front of leaves on its estimates came out late on the routes, and the second round of the stage,
which swaps their kinds, moved the loads and routes of their neighbours again:

.. code-block:: text

   clock_leaf_474 <- clock_pad_306 (clkdlybuf4s18_2) <- u_gate_report.u_cell_copy14    3.563 ns
   clock_leaf_429 <- clock_pad_278 (clkdlybuf4s18_2) <- u_gate_report.u_cell_copy4     3.581 ns
   clock_leaf_1138 (no delay cell)                  <- u_gate_hist.u_cell_copy48       3.050 ns
   target, the arrival that 99.5% of the clock pins meet                             3.458 ns

Two changes to the stage that did not help were tried first and taken out. Giving late leaves a faster
cell (route-23) sped up 575 leaves in the second round and spread the pins to 3.165 to 3.720 ns.
Taking out the delay cell of a leaf that stayed late at its shortest kind (route-24) took out 51 and
left 3.166 to 3.668 ns. A third round of the stage, which judges and inserts delay cells again on the
routes of the second, closed the tail (route-26: 3.119 to 3.445 ns, skew 0.326 ns).

Placement and the kit update
----------------------------

With the third round, the ECO's setup slack still followed the placement, which every change before
global placement redraws. The worst paths were the enables of the unit clock gates, which reach about
70 copies of a gate through chains of buffers, and the ECO's wires slow those chains most:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base setup (ns)
     - Base skew (ns)
     - ECO setup (ns)
     - ECO skew (ns)
   * - route-26
     - third balance round
     - +0.261
     - 0.326
     - +0.111
     - 0.347
   * - route-27
     - ``pclk`` flops in the four upper-row islands nearest the gap
     - +0.068
     - 0.385
     - -0.160
     - 
   * - route-28
     - route-27 repaired after routing with 0.2 ns of setup margin
     - +0.089
     - 
     - -0.120
     - 
   * - route-29
     - route-28 repaired on the global routes with 0.25 ns of setup margin
     - +0.107
     - 0.666
     - not run
     - 
   * - route-30
     - ``pclk`` flops in five upper-row islands
     - +0.145
     - 0.319
     - +0.032
     - 0.346

The margins of route-28 and route-29 were taken out again. Repair after routing gained only 0.02 ns, and
the repair on the global routes added enough cells to spread the routed tree to 0.666 ns, past the 0.6
ns limit.

Route-26 failed the spare report on one figure. Its four islands with ``pclk`` flops (three in the
north band's upper row and one below) left the register file's west end 253.0 um from the nearest
``pclk`` spare flop, against the plan's 250 um. The register file spreads about 600 um along the upper
row, so route-30 gives five islands of that row the ``pclk`` flops.

Route-30 left two router violations, a short between ``load_slew71050`` and the VGND rail on met1.
Repair had taken a ``probec_p_8`` as a buffer, which the flow's list of unused cells (``probe_*``) did
not name. The list now names ``probec_*`` too, in the layout and in the ECO.

Revision ties
-------------

In route-22 the revision ties stood side by side below the north row's westmost gap, where the plan put
the register file. Global placement put the read logic elsewhere, and two ties lay 53.8 and 82.7 um
from their loads, against the plan's 50 um. From route-25 on, global placement places the ties with
their loads and the next step fixes each on the free sites nearest its load: 3.4 to 14.5 um in
route-26.

The released layout
-------------------

Run route-31 is route-30 with the ``probec`` cells left out of repair. The spare report passes on it and
on its ECO (eco-11), whose frozen spares it compares with the base's:

.. code-block:: text

   spare_report: total 2764 spare cells of 26897.0 um2 in 153 islands, 153 of them complete, 5 beside the register file, 0 listed as used
   spare_report: share 1.447 % of 1858626.3 um2 of standard cells, bars 1.0 to 2.0 %
   spare_report: coverage sdfxtp_1 clk     219.7 um at most, from (2952.3, 931.6), 153 spares
   spare_report: coverage sdfxtp_1 pclk    140.8 um at most, from (478.2, 1505.5), 5 spares
   spare_report: coverage worst 221.8 um, bar 250.0 um
   spare_report: structure 0 spare outputs connected, 0 inputs off their ties, 0 tie nets wrong, 0 spares not FIXED
   spare_report: revision ID 0x20: all-layer revision 2 (bits 7:4), metal revision 0 (bits 3:0)
   spare_report: base spares: 2764 kept, 0 moved, 0 changed, 0 missing, 0 new              (eco-11)
   spare_report: base revision ties: 8 kept, 0 moved, 0 changed, 0 missing, 0 new          (eco-11)

The revision ties stand 3 to 15 um from their loads. ``make check_spare_report_bad`` fails the copies
with an island taken out, a cell taken out, a spare output wired and a spare moved 20 um, and passes the
wired copy once its spare is listed as used.

What the spares cost, from the sign-off command's record runs (``signoff run ... --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``) on route-21 and eco-5 without spares
and on route-31 and eco-11 with them, and the project's own clock report at ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-21
     - route-31
     - eco-5
     - eco-11
   * - Cell area (um2)
     - 1,830,398
     - 1,858,770
     - 1,829,809
     - 1,858,230
   * - Routed utilization
     - 70.0%
     - 71.1%
     - not read
     - not read
   * - Wire length (um)
     - 7,462,630
     - 7,501,040
     - 7,463,120
     - 7,504,020
   * - Power at tt on the workload (mW)
     - 438.6
     - 445.1
     - 447.3
     - 454.0
   * - Setup slack at ss (ns)
     - +0.535
     - +0.269
     - +0.276
     - +0.064
   * - Hold slack at ff (ns)
     - +0.090
     - +0.104
     - +0.098
     - +0.106
   * - Clock insertion, skew at ss (ns)
     - 3.331, 0.285
     - 3.486, 0.368
     - 3.466, 0.306
     - 3.646, 0.430

The cells grow by 28,400 um2, of which 26,897 um2 are the spares, and the synthesized netlist by 203
cells, the eight revision ties among them. The power grows by 6.5 mW on the base and 6.7 mW on the ECO,
most of it the clock of the 316 spare flops and their 146 leaves. The setup slack falls by 0.27 ns on the base and 0.21 ns on the ECO:
the placement around the fixed islands spreads the unit clock gates' enables further. The hold buffers,
counted with every delay cell of the clock balance, take 1.617% of the cell area against 0.850% before.

The ECO keeps a thin margin: +0.032 ns in its own report and +0.064 ns in sign-off. Of the four placements whose ECO was run, three
gave it a positive slack, and neither margin tried in the repairs made it more robust. The enables of the unit clock gates,
which decide it, are left as they are.
