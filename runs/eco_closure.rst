Kit-update ECO on the closure layout
====================================

This run took the kit-update ECO (``make eco``) to the routed layout of the closure flow: layout scripts of
commit 80b216d, first outline with 120 um middle gaps, the clock tree with copied gates and padded early
leaves, SRAM address chains and the repair stage after detailed routing. It is the same layout as trial r13
of the run record *Closure of the first outline* (setup +0.153 ns, hold +0.096 ns, clk insertion 3.410 ns
and skew 0.551 ns at ss on the kit's wires). The layout was copied to ``/var/cache/eia-build/eco2`` and the
ECO was run there with::

   make eco BUILD=/var/cache/eia-build/eco2 -o /var/cache/eia-build/eco2/final.odb

The scripts are described in the run record *Kit-update ECO, trial on the present routed layout*. Timing
below is on the derived wires, extracted with the derived rules: setup at ss in mode func and hold at ff
and ss.

First run
---------

With the ECO scripts as they stood (commit 69eec67), the ECO replaced the 238 banned cells (216 xnor3,
22 xor3) and met the clock targets, but it made the base's timing worse:

.. code-block:: text

   base: setup worst slack -0.088 ns, tns -0.164 ns at ss
   base: slew violations 20, capacitance violations 0
   final: setup worst slack -0.361 ns, tns -2.248 ns at ss
   final: slew violations 134, capacitance violations 0

Four causes were found:

- The worst path (``u_recon.recon_center[0]`` to ``u_hist.port0_address[1][6]``, +0.015 ns in the base)
  runs through ``load_slew274387``, a buffer that the base's repair after routing placed in a gap of the
  middle row. Repair in the ECO legalizes around the blockages over the gaps, and it moved this buffer
  204 um out to the band, which raised the load on its output from 0.066 to 0.145 pF. Repair moved 38
  other base cells, most of them diodes, antenna buffers and repeaters from the gaps, by up to 168 um.
- The second stage of a replaced xor3 or xnor3 was placed half the banned cell's width to the right of
  the first. For the 18 cells of drive 2 or 4 it overhung the place, and legalization moved such stages
  by tens of microns through the dense rows around (``eco_cell_87`` by 15 um across and 46 um down).
- Placement estimates were never made. The router skips them, with a warning in the log, while a
  corner's signal wire capacitance is zero, so the new nets carried no wire in repair.
- The base's extraction, read back after the edits, still joins the replaced cells' nets at the pins of
  the removed cells. The timer found 1,292 loads on 923 nets cut off from their drivers, so the new
  drivers saw no wire either, and repair did not see the slews of the replacement stages.

Fix
---

``eco/settings.tcl`` now gives placement estimates the wire values of met2 and met3 for signals and met3
and met4 for clocks, at each corner. ``eco/edit.tcl`` now:

- drops the replaced cells' nets (905 here) from a copy of the base extraction before reading it, so they
  take placement estimates,
- puts the second stage right after the first, in the row's orientation, with the largest drive up to the
  banned cell's own that fits in its place (drive 1 for the 16 xnor3_2 cells),
- legalizes the replacements with the base cells locked, before anything is timed,
- locks the base cells that stand in the middle row's gaps during repair and legalization.

The clock padding cells (``clock_pad_*``) were left as they are, since insertion and skew stayed within
the targets.

Results
-------

================================================  ==================  ==================  ==================
Figure                                            Base                First run           ECO (bcc8011)
================================================  ==================  ==================  ==================
Banned instances                                  238                 0                   0
Setup WNS, TNS at ss                              -0.088, -0.164 ns   -0.361, -2.248 ns   -0.090, -0.188 ns
Hold WNS at ff, at ss                             +0.099, +0.291 ns   +0.099, +0.291 ns   +0.099, +0.291 ns
Slew, capacitance violations at ss                20, 0               134, 0              20, 0
clk insertion, skew at ss                         3.532, 0.546 ns     3.537, 0.550 ns     3.537, 0.550 ns
clk insertion, skew at ff                         1.290, 0.168 ns     1.290, 0.168 ns     1.290, 0.167 ns
clk SRAM clock pins at ss                         3.015 to 3.459 ns   3.016 to 3.464 ns   3.016 to 3.460 ns
Clock-pin slew at tt, kit's rules                 138.2 ps            not read            138.2 ps
Clock-pin slew at tt, derived rules               147.3 ps            not read            147.2 ps
Cells added, removed, resized, moved              n/a                 597, 238, 13, 39    628, 238, 9, 0
Nets rerouted                                     n/a                 2,297               2,986
Router violations, rule markers                   n/a                 0, 0                0, 0
Antenna violations, unrouted nets                 n/a                 0, 0                0, 0
================================================  ==================  ==================  ==================

The base column is the base layout on the derived wires, from the ECO's first stage. The clock-pin slew
at tt was read with the project's clock report (``CLOCK_CORNER=tt``), once on its own extraction with the
kit's typical rules, as ``make check_clock_tt`` does, and once on an extraction with the derived typical
rules. No clock pin is over 150 ps in either. The worst is ``u_pilot.product_is_high[15]``.

From ``eco.rpt`` of the final run:

.. code-block:: text

   eco: replaced 216 xnor3, 22 xor3
   eco: 0 tree cells resized, clk insertion 3.532 ns at ss before routing
   eco: cells added 628, removed 238, resized 9, moved 0
   eco: nets to reroute 1336, wires taken off 798
   final: setup worst slack -0.090 ns, tns -0.188 ns at ss
   final: slew violations 20, capacitance violations 0
   cells_added 628
   cells_removed 238
   cells_resized 9
   cells_moved 0
   cells_changed 875
   nets_rerouted 2986

Insertion stays 0.46 ns under the 4.0 ns cap, so the rebalancing of the tree did nothing. Repair added
152 buffers and sized up 14 cells for slews, where the first run added 119. The count of rerouted nets
compares the DEFs, so it includes the nets whose wires the router moved without an edit. The hold share
is 0.464% of the standard-cell area (limit under 2.0%).

``make eco`` took 2 minutes 51 seconds on 4 threads: extraction 34 s, edits 57 s (of which about 30 s copy
the base extraction), routing and final extraction 39 s, the GDS and the counts the rest.

Sign-off
--------

``signoff run signoff/eia_eco.toml --only frozen,placement,macros -D build=/var/cache/eia-build/eco2`` passed
placement (4 items) and macros (11 items). ``frozen`` stopped with an error while sign-off read the base's
DEF as a netlist:

.. code-block:: text

   error run: yosys exited with 1: .../frozen/start.v:964966: ERROR: Cannot add cell `\sram_drive_0_last'
   because a signal with the same name was already created

The base layout names a net and a cell of the SRAM address chains alike. Commit b5b23d9 renames those nets
in the flow, after this base was built, so the check needs a base built by a later flow.

``--only slack,clocks,electrical`` stopped with an error in all three, because sign-off's own extraction
wrote an empty connection section for net ``_058849_`` and its timer refused the file. The extraction
could not order 24 nets whose routes begin with a patch rectangle. Their routes are the same in the base's
DEF and the ECO's, so the base layout will meet the same error.

Equivalence
-----------

``make eco_equivalence BUILD=/var/cache/eia-build/eco2 SYNTH_THREADS=4`` ran the equivalence check of the
ECO's netlist against the RTL in ``/var/cache/eia-build/eco2/eqcheck``. It ended without a proof when its
3,600 s budget ran out on 4 threads, with exit code 2 and 13 compare points undecided (the data inputs
of ``_5118_[14]``, ``_5119_[8]``, ``_5120_[12]``, ``_5139_[7]`` to ``[10]``, ``_5140_[5]`` and five more).
No difference was found, but the netlist is not proved equal to the RTL. The checker paired no register
with 143 of the copied clock gates and found 808 registers without a partner, and 39 compare points rest on
them. The base netlist with the copied gates has not been through the check either, so it is not known
whether the ECO or the tree structure holds it up.

What failed or was not checked
------------------------------

- Setup misses by 0.090 ns at ss on the derived wires. The base misses by 0.088 ns on the same wires and
  meets by 0.153 ns on the kit's, and the ECO's repair, without moves, cloning or pin swaps, left it.
- The equivalence check ended undecided after its time budget, so the ECO's netlist is not proved
  equal to the RTL.
- Sign-off's frozen, slack, clocks and electrical checks could not run on this base, for the reasons
  above. Timing in mode shift, IR drop, routing, the decks and the derived LEF's platform check were not
  run.
- The base has no mux4, delay gate or ``clkbuf_16``, so those replacements did not run. The mux4
  replacement still places its three mux2 cells at thirds of the banned cell's width, which overhangs and
  leaves the site grid, and relies on legalization before repair.
