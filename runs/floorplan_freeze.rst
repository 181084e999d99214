Floorplan for the freeze outline
================================

This record moves the layout from the first outline (3,200 x 2,000 um) to the freeze outline, a die of
3,109.56 x 1,834.40 um (5.70 mm2) with the 40 um channel on every side. The core holds 644 rows and runs
from (40.02, 40.80) to (3069.12, 1792.48) um. All runs took the synthesized netlist of RTL 7233c31
(122,475 cells, 1,121,706 um2, ``build/eia/synth/cells.rpt``) and stopped at the first global route after
the clock tree (``make layout`` and ``make route_global``). Detailed routing and the sign-off command
were not run. Utilization is the project's own figure (``scripts/utilization.tcl``): standard cells and
taps over the 2,001,965 um2 of the core outside macros and halos.

Floorplan
---------

The macros stand in three rows, as before. One table in ``flow/settings.tcl`` gives each row's order,
gaps and orientation, and the macro, pin, clock tree and check scripts read it or find the rows by query.

.. list-table:: Macro rows of run fp-4
   :header-rows: 1
   :widths: 10 36 8 20 26

   * - Row
     - Macros, west to east, and gaps
     - Orient.
     - Lower and upper edge (y)
     - Faces
   * - North
     - ``bank[1]``, ``bank[3]``, ``bank[5]``, ``bank[7]``, 60 um apart, from x = 98.44 um
     - R0
     - 1357.56, 1774.10
     - Port 0 south to the north band, port 1 north to the strip
   * - Middle
     - ``err[0]``, 120, ``err[1]``, 120, ``chan[0]``, 60, ``chan[1]``, from x = 415.38 um
     - R0
     - 708.96 (728.00 for ``err``), 1125.50
     - Port 0 south, port 1 north
   * - South
     - ``bank[0]``, ``bank[2]``, ``bank[4]``, ``bank[6]``, 60 um apart, from x = 98.44 um
     - MX
     - 60.36, 476.90
     - Port 0 north to the south band, port 1 south to the strip

Each row's central gap holds the core's centre line (x = 1554.57 um), so the outer rows' central gaps (x
= 1524.64 to 1584.64 um) and the middle row's (x = 1494.94 to 1614.94 um) make one channel from the north
strip to the south strip. The clock pin stands over it and the clock trunk runs down it. The middle row's
last gap is 60 um wide, because the row with its central gap on the centre line leaves only 24 um of rows
east of ``chan[1]``, which its side pins' drivers need. The west opening beside ``err[0]`` is then 371 um
wide, where the reconstruction sits next to the FFT pins. The two bands are 228 um high. The results
spread over the east edge of both bands and the middle row, since the east opening is narrow. The top
edges stay 0.8 um above a multiple of 6.9 um.

The outer strips keep 6 cell rows (16.38 um north, 17.56 um south) instead of 8.6 and 9. In the placement
of run fp-1 they held 9.3 and 8.7 thousand um2 of their 70 and 74 thousand: the capture registers in two
rows, the tree cells and drivers beside them and taps. Every capture register lies within 13.8 um of its
``dout`` pin in run fp-4, and the largest load on a read-data net is 4.6 fF.

During global placement the strips stay closed and every gap between macros is filled to 50% at most. The
placer aims at a density of 0.86 and its swelling for routes stops at 0.88. The blockages go before
placement repair, as before, and neither the clock tree nor the repair on global routes clears the middle
row's gaps any more.

.. list-table:: What the strips, gaps and openings hold in the placement of run fp-4 (cells counted by their centre)
   :header-rows: 1
   :widths: 30 20 50

   * - Area
     - Cells, share of its rows
     - Registers, by unit
   * - North strip
     - 9,702 um2, 19.6%
     - 128 port 1 capture registers of ``u_hist``, 9 of ``u_recon``
   * - South strip
     - 9,642 um2, 18.1%
     - 129 of ``u_hist``
   * - Gap ``bank[1]`` to ``bank[3]``, under the APB pins
     - 9,917 um2, 46.9%
     - 73 of ``u_report``, 61 of ``u_regs``
   * - Gap ``bank[3]`` to ``bank[5]``, central
     - 9,034 um2, 42.7%
     - lanes 0 to 2 (83), ``u_seq`` (26), ``u_hist`` (10)
   * - Gap ``bank[5]`` to ``bank[7]``
     - 8,418 um2, 39.8%
     - lane 0 (39), ``u_hist`` and ``u_seq`` (14)
   * - Gap ``err[0]`` to ``err[1]``
     - 21,189 um2, 48.1%
     - 327 of ``u_avg``, 85 of ``u_hist``
   * - Gap ``err[1]`` to ``chan[0]``, central
     - 23,590 um2, 51.1%
     - 165 of ``u_avg``, lane 2 (31)
   * - Gap ``chan[0]`` to ``chan[1]``
     - 9,862 um2, 46.6%
     - lanes 0, 3, 4, 5 and 7 (113)
   * - Gap ``bank[0]`` to ``bank[2]``
     - 7,123 um2, 33.7%
     - 26 of ``u_recon``
   * - Gap ``bank[2]`` to ``bank[4]``, central
     - 8,389 um2, 39.6%
     - lane 10 (27)
   * - Gap ``bank[4]`` to ``bank[6]``
     - 9,094 um2, 43.0%
     - lane 8 (48)
   * - West opening
     - 136,438 um2, 88.4%
     - 1,276 of ``u_recon``, 127 of ``u_avg``
   * - East opening (24 um)
     - 7,216 um2, 73.0%
     - lane 4 (33)

Area held by the blockages
--------------------------

``make blocked_area`` runs ``scripts/blocked_area.tcl`` on the macro stage's database. It measures each
placement blockage outside the macros and their halos, the share of it that is closed, and the density
that the synthesized cells and the placed cells with taps reach in the area left open. For the first
outline's macro script on the freeze outline (the flow of commit 6e7a2a8 with the freeze die, run fp-0)
it reads:

.. code-block:: text

   blocked_area: core 5306014 um2, 12 macros with halos 3304049 um2, 2001965 um2 outside them
   blocked_area: blockage (40.02, 1769.20) to (3069.12, 1792.48) um, 70517 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (40.02, 40.80) to (3069.12, 65.26) um, 74092 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (781.54, 1350.66) to (841.80, 1767.20) um, 21269 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (1524.90, 1350.66) to (1585.16, 1767.20) um, 21269 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (2268.26, 1350.66) to (2328.52, 1767.20) um, 21269 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (895.16, 708.96) to (1015.22, 1125.50) um, 46178 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (1698.32, 708.96) to (1818.38, 1125.50) um, 46256 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (2298.16, 728.00) to (2418.22, 1125.50) um, 44067 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (781.54, 67.26) to (841.80, 483.80) um, 21269 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (1524.90, 67.26) to (1585.16, 483.80) um, 21269 um2 outside macros and halos, 100 % closed
   blocked_area: blockage (2268.26, 67.26) to (2328.52, 483.80) um, 21269 um2 outside macros and halos, 100 % closed
   blocked_area: 11 blockages hold 408721 um2 (0.409 mm2, 20.4 % of the area outside macros and halos), of which 408721 um2 is closed
   blocked_area: 1593244 um2 (1.593 mm2) stays open to spreading
   blocked_area: synthesized cells 1121706 um2, 56.0 % of the area outside macros and halos, 70.4 % of the open area
   blocked_area: placed cells and taps 1551162 um2, 77.5 % of the area outside macros and halos, 97.4 % of the open area

The strips take 144,609 um2, the six outer gaps 127,614 um2 and the three middle gaps 136,501 um2. The
same script on run fp-4 reads 341,203 um2 under blockages, of which 222,005 um2 is closed, and the placed
cells fill 87.6% of the 1.780 mm2 left open.

Runs
----

Each run rebuilt the layout stages that its change touched. The run named first outline is the flow of
commit 6e7a2a8 on the first outline, built from the same netlist for comparison. Setup is at ss in mode
func. The tree's figures are those of the clock tree stage on placement estimates. "Share over fill" is
the part of the die that asks for more than detailed routing can fill, which the router warns of after
the first route after the tree. The overflow count leaves it out, because the router routes the upper
layers off their tracks before it counts an edge short.

.. list-table::
   :header-rows: 1
   :widths: 7 27 10 8 10 9 8 9 8 14

   * - Run
     - Change against the run before
     - Placed (um2, %)
     - Overflow at placement
     - WNS, TNS at placement (ns)
     - Tree insertion, skew (ns)
     - First route after the tree
     - After repair on the routes
     - Share over fill
     - Global routes: WNS, TNS (ns), cells (um2, %)
   * - first outline
     - flow of 6e7a2a8, 3,200 x 2,000 um
     - 1,529,077, 58.8
     - 0
     - +0.183, 0
     - 3.466, 0.302
     - 0
     - 0
     - none
     - -0.508, -25.9, 1,787,208, 68.4
   * - fp-0
     - flow of 6e7a2a8 on the freeze die
     - 1,517,973, 77.5
     - 4
     - -0.192, -0.4
     - 6.361, 3.166
     - 20,000 (cap)
     - 20,000
     - 61%
     - -33.98, -14,629, 1,715,901, 87.4
   * - fp-1
     - all gaps open to spreading
     - 1,538,093, 78.5
     - 1,619
     - -0.585, -0.7
     - 5.859, 2.927
     - 20,000 (cap)
     - 20,000
     - 58%
     - -10.93, -11,664, 1,898,064, 96.5
   * - fp-2
     - strips of 6 rows, middle row ``err``, ``err``, ``chan``, ``chan``, density 0.86 with swelling to 0.88
     - 1,533,205, 78.2
     - 1,630
     - -1.083, -14.9
     - 3.560, 0.422
     - 2,058
     - 2,045
     - 28%
     - -4.55, -2,509, 1,652,540, 84.2
   * - fp-3
     - central gaps in line, middle gaps 120, 120 and 60 um, results over both bands
     - 1,539,433, 78.5
     - 940
     - -0.844, -4.0
     - 3.476, 0.381
     - 1,697
     - 2,132
     - 29%
     - -3.94, -2,847, 1,720,792, 87.6
   * - fp-4
     - gaps filled to 50% at most (the committed floorplan)
     - 1,526,699, 77.9
     - 16
     - -1.424, -14.0
     - 3.461, 0.384
     - 487
     - 544
     - 26%
     - -3.51, -2,792, 1,614,092, 82.3
   * - fp-4 seed 2
     - placer seed 2
     - 1,515,871, 77.4
     - 22
     - +0.070, 0
     - 3.432, 0.294
     - 60
     - 44
     - 24%
     - -6.03, -2,293, 1,627,416, 82.9
   * - fp-4 seed 3
     - placer seed 3
     - 1,522,740, 77.7
     - 1,333
     - +0.115, 0
     - 3.574, 0.347
     - 1,868
     - 2,039
     - 24%
     - -8.92, -5,347, 1,635,321, 83.3
   * - fp-5
     - middle row ``chan``, ``chan``, ``err``, ``err``, gaps 60, 120 and 120 um (placement only)
     - 1,534,263, 78.3
     - 1,319
     - +0.093, 0
     - not run
     - not run
     - not run
     - not run
     - not run
   * - fp-6
     - outer gaps 70%, their central gaps 40%, ``chan`` gap 90 um
     - 1,524,313, 77.8
     - 548
     - +0.032, 0
     - 3.482, 0.351
     - 1,031
     - 986
     - 24%
     - -3.96, -2,152, 1,645,210, 83.8
   * - fp-7
     - as fp-6 with the outer side gaps at 50%
     - 1,526,031, 77.9
     - 1,267
     - -0.621, -1.2
     - 3.529, 0.458
     - 2,911
     - 3,137
     - 26%
     - -8.57, -2,923, 1,644,732, 83.8
   * - fp-8
     - fp-4 with the strips at 50%
     - 1,536,163, 78.4
     - 10
     - -0.232, -2.3
     - 3.455, 0.353
     - 164
     - 15,025
     - 26%
     - -17.92, -7,752, 1,701,483, 86.6

The seeds of fp-4 were drawn with ``PLACE_SEED``, which only the trial sets. The committed flow places
with seed 1 and repeats run fp-4 exactly.

Causes and fixes
----------------

Closed strips and gaps
~~~~~~~~~~~~~~~~~~~~~~

The old macro script closed 20.4% of the free area, so the placed cells filled 97.4% of what was left.
The placement itself routed (4 edges over capacity in run fp-0), but the clock tree had no room. Its
legalization moved cells up to 606 um, 200 tree cells stayed more than 40 um from their places, the tree
read 3.2 ns of skew, and the repair after it started from -44.0 ns and grew the cells by 175,000 um2.
Opening the gaps (run fp-1) did not help by itself, because the routability pass of global placement
raised its target to 0.99 and packed the bands to 95% and more (232 bins of 50 um), while the middle of
the bands stayed at 60%. With the target at 0.86 and the swelling stopped at 0.88 (run fp-2) the bins
fall between 80% and 90%, and the tree builds with 0.42 ns of skew and one tree cell more than 40 um from
its place.

Logic in the gaps
~~~~~~~~~~~~~~~~~

A gap full of logic sends its nets out through its mouth, where the routes that cross the row also pass.
In runs fp-1 to fp-3 the overflow sat at the mouths of the outer rows' central gaps, where the port 1
read data of both strips comes out towards the broadcast mux, and at the mouths of the middle row's gaps,
in long chains of repeaters of ``u_hist``, ``u_seq``, ``u_avg`` and the lanes:

.. code-block:: text

   (1500, 100, 'V') 154   rebuffer9039 clkinv_8 at (1421, 51) from u_hist
   (900, 700, 'V') 123    load_slew69176 buf_16 at (1282, 1161)

Holding every gap at 50% (run fp-4) took the placement from 940 edges over capacity to 16 and the first
route after the tree from 1,697 to 487. Runs fp-6 and fp-7 gave the outer side gaps more logic and the
``chan`` gap 30 um more, and came out at 1,031 and 2,911 edges. At 70% the outer central gaps overflowed
already at placement, in a placement-only trial before fp-6.

Strips
~~~~~~

With the strips at 50% (run fp-8) the placer put 24,600 and 25,300 um2 into them, 2.7 times what they
hold when closed. The first route after the tree came out below that of fp-4 (164 edges), but the repair
on the global routes then buffered 10,830 nets, whose routes from the strips to the bands crossed the
banks, and ended at 15,025 edges and -17.9 ns. The strips therefore hold only the capture registers, the
tree and the drivers, and were made 6 rows high to give the rest to the bands.

Averaging and report
~~~~~~~~~~~~~~~~~~~~

The plan puts ``u_avg`` and ``u_report`` in the east opening next to the result pins. In every run the
placer put them in the north band at x = 860 to 1,260 um, between the error memories, the
reconstruction's group sums and the applied configuration from the input stage, with the lanes east of
them. Putting the error memories at the east end instead (run fp-5) left them at 1,208 and 981 um. On the
global routes of run fp-4 the 64 ``res_data`` outputs then miss by up to 3.6 ns, -230.9 ns of the total,
the largest share of any group. A placement region would hold only their registers, which cost slack
where the specification tried one (section Floorplan), so none was tried.

Lanes and the broadcast
~~~~~~~~~~~~~~~~~~~~~~~

The broadcast word is registered in the north band just west of the central channel
(``u_hist.broadcast_data`` at x = 1,151 to 1,352 um, y = 1,292 to 1,340 um), and the clock tree's two
heads stand under the channel at x = 1,547 and 1,564 um. Lanes 0 to 5 take the north band and lanes 6 to
11 the south band, six in each as the plan has them, from x = 1,130 to 3,060 um, level with the broadcast
register and east of it. Lane 4 straddles the middle row through the ``chan`` gap and the east opening
(its registers span y = 799 to 1,648 um), whose gap was the hottest spot of run fp-4 (below), and lanes 0
and 7 reach into outer gaps.

.. image:: floorplan_freeze_congestion.png
   :alt: Gcell edges over capacity of the first global route after the tree in run fp-4

Result
------

The committed floorplan is that of run fp-4: the freeze outline, the gaps open to half density, 6-row
strips closed during spreading and one central channel. It builds the designed clock tree, and its first
global route after the tree overflows on 487 gcell edges, against 20,000 or more with the old floorplan.
It does not reach detailed routing. Setup misses by 3.5 ns on the global routes (-2,792 ns), and on those
routes the tree reads 4.203 ns of insertion and 0.848 ns of skew, over the 4.0 ns and 0.6 ns limits,
where the first outline reads 3.838 ns and 0.437 ns at the same step.

The cause is the cell area, not the arrangement. The cells place at 77.4 to 78.5% of the free area in
every run, against 58.8% on the first outline, and the router finds 20 to 25% of the die asking for more
than detailed routing can fill already at placement in every floorplan tried, where the first outline
shows none. The same floorplan gives 60, 487 or 1,868 edges over capacity by the placer's seed alone, so
the layout sits at the edge of what the outline holds. From synthesis to placement the cells grow by 36%
(scan flops, then sizing and buffering for the clock), so an outline at 56% starting utilization places
at about 76%. On this outline the placed cells would need to shrink to about 1.15 mm2, about 60% of the
free area as on the first outline, before the first route after the tree can be expected to close. The
floorplan is meant to carry over to a deeper pipelined netlist, since its rows, gaps, strips and the
tree's queries follow the macros by query.

.. image:: floorplan_freeze_placement.png
   :alt: Placement density of run fp-4 on the freeze outline

Checks and what was not run
---------------------------

The floorplan check fails the placement of run fp-4 on one miss, its 70% utilization rule:

.. code-block:: text

   check_floorplan: MISS utilization 77.9 % is over 70 %
   check_floorplan: 640 read-data pins, the farthest register 13.8 um away

``make layout`` therefore stops before its bad-layout test, which was run on its own (``make
check_floorplan_bad``) and failed the bad layout on each listed miss. The check now takes the rows, their
order, gaps and orientation from the settings, holds each row's central gap on the core's centre line and
every macro of a row to the row's top edge, and counts the strip rows from the settings. The bad layout
moves ``err[1]`` 90 um east, off the central gap, and the test now looks for the miss of the one register
that it moves, since the mirrored bank and the moved memory give misses of their own.

The grid analysis of the placement reads 37.1 mV (2.06%) on VPWR and 35.8 mV (1.99%) on VGND. The supply
feed points of ``scripts/power_sources.py`` on the global-route DEF of run fp-4 follow the freeze die:
VPWR at x = 2.50 and 3107.06 um on the 8 straps at y = 200.80 to 1600.80 um, and VGND at the same x on
the 9 straps at y = 100.80 to 1700.80 um, every 200 um. The sign-off configuration still holds those of
the first outline.

Not run: detailed routing, which the overflow and setup on the global routes rule out, the sign-off
command, the own checks after routing, the kit-update ECO on this floorplan (its script still closes the
middle row's gaps to new cells and locks the cells that stand in them) and the early sign-off run on the
placed DEF. The pictures were drawn by ``PICTURE_WIDTH=560 make picture`` and ``make congestion_picture``
(``scripts/congestion_map.py``) from run fp-4.