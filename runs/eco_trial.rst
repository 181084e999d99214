Kit-update ECO, trial on the present routed layout
==================================================

The kit update bans the mux4, xor3 and xnor3 families, ``dlygate4sd1``, ``dlygate4sd2`` and ``clkbuf_16``,
and raises wire capacitance by 15% on met1 and met2 and by 10% on met3 and met4. It is taken by ECO on the
routed layout (``make eco``, scripts in ``eco/``). This run tried the ECO on the routed layout of the second
whole sign-off run (layout scripts of commit 831e87d, first outline, clock tree of d381c6e), copied to
``/var/cache/eia-build/eco``, with::

   make eco BUILD=/var/cache/eia-build/eco -o /var/cache/eia-build/eco/final.odb

The base reaches the ECO with 222 banned cells (203 xnor3, 19 xor3, no mux4, delay gate or ``clkbuf_16``).
On the derived wires its clock insertion at ss is 4.191 ns, over the 4.0 ns cap, and its setup slack at ss
falls from -0.324 ns (the flow's final report) to -0.736 ns.

What the ECO does
-----------------

``make kit_update`` derives the technology LEF and the three extraction rules from the installed kit. The
first stage extracts the base with the derived rules and writes the base as DEF. The second replaces each
banned cell beside itself, an xor3 or xnor3 by two two-input cells with the latest input on the second.
It then makes the cells above the late clock pins faster, one size at a time, while the latest pin of
``clk`` comes earlier, until insertion is 0.05 ns under the cap. Last, it repairs slew, setup and hold with
no pin swaps, cloning, remapping, cell moves, downsizing or buffer removal. The third stage routes the nets
that changed, fills the rows, writes the layout and extracts it once more with the derived rules.

Three faults of the first attempts were mended before this run:

- Repair buffers that landed in the middle row's gaps left 26 markers at their mouths. The gaps are now
  closed to new cells during repair and legalization, as in the flow.
- New nets carried no wire during repair, so setup repair placed buffers far from their loads, and the
  routed layout read -3.3 ns. New nets are now estimated from the placement, with the extracted base
  wires kept for the rest.
- Nets that cross the middle row, split or rerouted by repair, went round the row, up to 3 mm out of their
  way (-5.2 ns in the first attempt). The 526 crossing nets are now kept from repair.

Results
-------

Timing is on the derived wires, extracted with the derived rules: setup at ss in mode func, hold at ff
and ss. Insertion is the latest late arrival of the rising edge at a flop or SRAM clock pin of ``clk``,
and skew is the spread of those arrivals (the flow's clock report).

====================================  ==================  ==================
Figure                                Base                ECO
====================================  ==================  ==================
Banned instances                      222                 0
Setup WNS, TNS at ss                  -0.736, -2.040 ns   -0.579, -1.834 ns
Hold WNS at ff, at ss                 +0.084, +0.423 ns   +0.084, +0.406 ns
Clock insertion, skew at ss           4.191, 1.106 ns     3.969, 0.895 ns
Clock insertion, skew at ff           1.533, 0.388 ns     1.479, 0.337 ns
Slew, capacitance violations at ss    419, 1              423, 1
Router violations, rule markers       0, 0                0, 0
Antenna violations, unrouted nets     0, 0                0, 0
====================================  ==================  ==================

From ``eco.rpt``:

.. code-block:: text

   eco: replaced 203 xnor3, 19 xor3
   eco: 3 tree cells resized, clk insertion 3.974 ns at ss before routing
   eco: cells added 547, removed 222, resized 49, moved 62
   eco: nets to reroute 1389, wires taken off 972
   cells_added 557
   cells_removed 222
   cells_resized 49
   cells_moved 62
   cells_changed 890
   nets_rerouted 3666

The edit stage counts the cells before routing. The counts below it compare the ECO's DEF with the
base's, fill left out: the router's own antenna cure added 9 diodes and one load gate, and the router
moved the wires of some 2,300 nets that the edits did not touch. It left 2 violations at first, which a second
route of their 4 nets cleared. The changed cells and the nets are the ECO's own figures.

``make eco`` took 18 minutes on 4 threads: extraction 36 s, edit 25 s, routing and final extraction
16 minutes, the GDS and the counts the rest.

Checks on the ECO layout
------------------------

``make eco_checks`` proved the ECO's netlist equal to the RTL (equivalence checker, exit 0, scan_en held
at 0, the 12 SRAMs compared at their pins) and measured the hold share and the clock on the derived wires:

.. code-block:: text

   hold_share: PASS, 0.441 % of standard-cell area, limit under 2.0 %
   clock_report: clk at ss, 14695 flop and 24 SRAM clock pins, insertion 3.969 ns (aim 3.40, limit 4.00), skew 0.895 ns (aim 0.45, limit 0.60)
   clock_report: FAIL, clk skew 0.895 ns over 0.60 ns
   clock_report: PASS at ff

``signoff run signoff/eia_eco.toml --only frozen -D build=/var/cache/eia-build/eco`` passed its five items:
ports, pins, pin order and outline unchanged, and no change on met5. Its own count of the changes was
549 added, 222 removed, 49 resized, 63 moved and 3,637 nets rerouted, within 1% of the ECO's. The ECO's
count found no SRAM moved. With ``--only placement,macros`` both checks passed (legal placement, taps
within 15 um, macros inside the die, on grid and without overlap).

What failed or was not checked
------------------------------

- The run record *Kit-update ECO on the closure layout* found later that the placement estimates of the
  new nets were skipped in this run, since no wire values were set for them, so repair timed the new nets
  with no wire. The second of the three mends above did not take effect in this run.
- Setup misses by 0.579 ns at ss, at the enables of the clock gates ``u_gate_hist`` and ``u_gate_report``,
  the miss of the base, whose gates sit high in the tree. The base tree is being rebuilt, and the ECO
  repairs no further.
- Skew at ss is 0.895 ns against 0.6 ns. The SRAM clock pins of the base tree are early (3.07 ns), and the
  ECO only makes late branches faster. The cap is met with 0.031 ns to spare.
- 423 pins stay over the slew limit, as in the base, since repair leaves the crossing nets alone.
- No base cell was a mux4, delay gate or ``clkbuf_16``, so those replacements did not run.
- Sign-off's timing in both modes, clock-pin slew, IR drop, port timing, routing, the derived LEF's
  platform check and the decks were not run on the ECO layout. The sign-off configuration's ``placement`` item is left out, since it would list
  every changed standard cell, and the SRAMs' places rest on the ECO's own count.
