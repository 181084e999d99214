Clock skew on the routed layout
===============================

The routed skew of ``clk`` at ss was 0.590 ns on run route-14 and 0.596 ns on the ECO database (eco-2),
against the specification's 0.6 ns limit, and another netlist read 0.620 ns (route-15). The tree stage
estimated 0.291 ns for the same tree. The runs of this record start from the placement of route-14
(RTL b7be983, the same ``place_repair.odb``) and redo the clock tree, routing and final stages with six
layout threads. Run route-14 was first rebuilt from that placement with the committed scripts, and it
gave the same figures (insertion 3.482 ns, skew 0.590 ns, setup +0.412 ns, hold +0.067 ns). Run route-16
has the scripts of commit 7ae037d, and route-17 and its ECO eco-3 those of commit 9b2e610. The figures
below come from the flow's ``final_clock.rpt`` and ``final.rpt`` and from ``make check_clock_ss``,
``check_clock_ff``, ``check_clock_tt``, ``check_port_timing`` and ``check_hold_share``.

Cause
-----

The routed arrival at every sink was compared with its estimate in one session on the final layout
of route-14, step by step along its path from the clock pin, and the nets on the way were measured in
the routed DEF and the extracted SPEF. Routing made the tree faster by 0.194 ns on average, but by very
different amounts. The difference follows the length of clock wire on a sink's path (correlation -0.70,
0.093 ns less delay per millimetre). The earliest sinks, the port 1 capture registers of ``bank[6]`` in
the south strip, hang 4.49 mm of clock wire below the pin and arrived 0.406 ns ahead of their estimate.
The latest, averaging and sequencer registers in the north band, have 2.7 mm and arrived on their
estimate:

.. code-block:: text

   u_hist.port1_capture[6][26]/CLK  est 3.298 routed 2.892   (4,487 um of clock wire)
     clock_end_2575 net    1,159 um routed, 788 um box, met3 589 met4 566, 0.138 fF/um, 14% coupling
     gate copy net           159 um routed, 150 um box, 0.166 fF/um
   u_seq.product_phase[8]/CLK       est 3.505 routed 3.482   (2,717 um of clock wire)
     gate copy net (u_avg)   170 um routed, 118 um box, 0.277 fF/um, 53% coupling

The tree stage prices every clock wire above the leaves at the layer values of the max rules, 0.274 fF/um
on met3 and 0.236 fF/um on met4. Routed, those nets carry 0.19 to 0.22 fF/um on average, from 0.14 in
the open strips, gaps and the trunk through the middle row to 0.28 in the crowded bands, where over half
of a net's capacitance couples to the data wires beside it. The routes themselves are sound. The nets
above the leaves run 96% on met3 and met4 and 1.04 to 1.29 times their bounding box, the leaves run on
met1 and met2 as the router keeps them, and the delay cells stand a median 1.8 um from their leaves (at
most 30 um), with 0.006 ns of scatter on that step. Every level of the tree adds 0.013 to 0.018 ns of
scatter, with no level standing out. The global-route estimate does no better (0.415 ns of skew and
3.882 ns of insertion, against 0.590 and 3.482 ns routed).

Scaling the estimate's met3 and met4 capacitance to 0.7 of the layer values removes the trend with
length (0.028 ns per millimetre is left), but the sinks still scatter by 0.051 ns (standard deviation)
and by 0.34 ns from end to end. No estimate before routing balances the tree to 0.5 ns, so the tree must
be balanced on the routes.

Fix
---

Two changes went into the flow:

- The clock nets above the leaves (864 nets) are routed with double spacing on met3 and met4
  (``create_ndr``, ``assign_ndr`` in ``flow/cts.tcl``). Their coupling share fell from 36% to 26% and
  their capacitance by 6%. On its own this lowered insertion and did not help skew (run route-16 below),
  because the estimate then overpriced the wires by more.
- A stage after detailed routing, ``flow/clock_balance.tcl``, extracts the routes at both corners and
  balances the leaves at ss. Each delay cell in front of a leaf takes the kind that the timer puts
  closest under the target (the arrival that 99.5% of the clock pins meet), and a leaf without one
  that is 0.15 ns or more early gets one beside it. The changes are legalized, routed incrementally and
  extracted, a second round judges the new cells on their own routes, and hold is then mended at ff
  with a margin of 0.05 ns, since the clock arrivals moved at both corners. Its cells are listed in
  ``hold_cells_clock_balance.txt`` for the hold share check.

From ``clock_balance.rpt`` of run route-17:

.. code-block:: text

   clock_balance: 2377 leaves, clock pins from 2.794 to 3.398 ns at ss on the routes, target 3.357 ns
   clock_balance: delay cells at ss, clkbuf_2 0.244, clkdlybuf4s15_2 0.436, clkdlybuf4s18_2 0.406, clkdlybuf4s25_2 0.516 ns
   clock_balance: round 1, 533 delay cells added and 1291 changed, 6173 nets to route again
   clock_balance: round 1, clock pins from 3.086 to 3.484 ns at ss, 0 router violations
   clock_balance: round 2, 0 delay cells added and 712 changed, 1879 nets to route again
   clock_balance: round 2, clock pins from 3.086 to 3.435 ns at ss, 0 router violations
   clock_balance: hold repair inserted 162 cells of 620.6 um2, listed in hold_cells_clock_balance.txt
   clock_balance: round 3, clock pins from 3.086 to 3.435 ns at ss, 0 router violations

A first version chose the delay cells by their median delay instead of the timer and legalized them with
every other cell locked. The legalizer then took delay cells up to 100 um from their leaves, and the clock
pins spread from 3.054 to 3.907 ns. Only the overlapping cells move now, and the timer judges each choice.

A tree stage that priced met3 and met4 at 0.19 fF/um, the routed mean of the nets above the leaves with
double spacing, while it trimmed and padded the tree was tried as run route-18 and not taken. It
estimated 3.123 ns of insertion and 0.221 ns of skew, and the routes then spread the clock pins from
2.864 to 3.444 ns, against 2.794 to 3.398 ns on route-17. After the balance it read 0.389 ns of skew,
setup +0.101 ns and 263 hold cells, all worse than route-17. The scatter from one net to the next, not
the mean, sets the spread before the balance.

Results
-------

=====================================  ==============  ==============  ==============  ==============
Figure                                 route-14        route-16        route-17        eco-3
=====================================  ==============  ==============  ==============  ==============
Double spacing above the leaves        no              yes             yes             yes
Balance on the routes                  no              no              yes             base's
Insertion at ss (ns)                   3.483           3.410           3.435           3.586
Skew at ss (ns)                        0.590           0.614           0.349           0.410
Insertion, skew at ff (ns)             1.275, 0.184    1.274, 0.214    1.301, 0.159    1.340, 0.160
Clock-pin slew at tt (ps)              130.2           not read        130.1           140.8
Setup at ss, worst (ns)                +0.412          +0.288          +0.282          +0.072
Hold at ff, worst (ns)                 +0.067          +0.058          +0.092          +0.093
Router violations, DRC markers         0, 0            0, 0            0, 0            0, 0
Global route overflow                  0               0               0               not read       
Hold share (own check)                 0.412%          not read        1.217%          1.217%
=====================================  ==============  ==============  ==============  ==============

Insertion and skew at ss and ff and the slew at tt of route-14, route-17 and eco-3 are those of the own
clock check, on the update's derived wires for eco-3, whose setup and hold come from the ECO's own
report. Route-16 was read from the flow's own report only. The port timing check passed on route-17
(worst hold +0.219 ns at ff on ``fft_ready``, worst setup +0.639 ns at ss on the FFT inputs) and on eco-3
(+0.288 ns at ff on ``fft_ready``). The hold share counts every delay cell of the tree, and after the
balance 1,365 of them are ``clkdlybuf4s15_2``, so the share rose from 0.41% to 1.22%, under the 2% limit.
The balance stage took 175 s. Route-17 was built twice from its commit and gave the same DEF.

The sign-off command's slack, clocks, electrical, routing and antenna checks were run on route-17
(``signoff run signoff/eia.toml --only slack,clocks,electrical,routing,antenna -j 6`` with an output
folder of its own), and all five passed. They read setup +0.349 ns at ss and hold +0.104 ns at ff, 0.376
ns of clock skew at ss, a clock-pin slew of 125.5 ps at tt and 0.153 ns of port skew. The routing check
notes that it held the nets with the non-default rule to the LEF's spacing only. Every own check passed
on route-17: the clock report at ss, ff and tt, the port timing, the hold share, the starting
utilization, the scan shift through all 16 chains and the four-state reset run.

The same five sign-off checks passed on eco-3 (``signoff/eia_eco.toml``), with setup +0.120 ns at ss and
hold +0.106 ns at ff on the derived wires, 0.442 ns of clock skew at ss, a clock-pin slew of 135.5 ps at
tt and 0.165 ns of port skew. The sign-off command reads the skew 0.03 ns higher than the own check on
both layouts (0.376 against 0.349 ns, 0.442 against 0.410 ns), and its figure was not read on route-14.
Every own check of the ECO passed (``make eco_checks``). The equivalence checker proved the final
netlists of route-17 and eco-3 equal to the RTL in the two steps of ``make equivalence_routed`` and
``make eco_equivalence``.

The ECO (``make eco``, unchanged scripts) ran on route-17. It replaced 358 ``xnor3`` and 112 ``xor3``
cells, left no banned cell and counts 1,706 cells changed and 2,761 nets rerouted. Its tree needed no
resizing (3.585 ns of insertion before routing). Its setup margin is +0.072 ns, against +0.179 ns on
eco-2. The base alone reads +0.073 ns on the derived wires before the edits (``base: setup worst
slack``), so the margin was lost in the base, whose setup at ss reads +0.282 ns against +0.412 ns on
route-14. Run route-16, with double spacing alone, read +0.288 ns. Whether the loss comes from the double
spacing or from the repair on routed wires, which varied by about 0.3 ns between runs of one tree before,
was not settled.

Not checked
-----------

No whole sign-off run was made on route-17 or eco-3, only the five checks above, so function, logic,
power, IR drop, DRC and LVS were not judged on these layouts. The tree stage still balances on the layer
values of the max rules and reports about 0.23 ns of skew, which the routes turn into 0.60 ns before the
balance, and the balance then changes 1,291 delay cells and adds 533 in its first round. The record does
not show how the balance behaves on a resynthesized netlist. The setup margin of the ECO (+0.072 ns in
its own report, +0.120 ns at sign-off) is the smallest figure left.
