Sign-off of the averaging rule
==============================

Run route-21 rebuilt the base from a clean clone of commit 9762df5, which holds the RTL that averages only
complete symbols (commit 1a3ac5a), the clock balance on the routed wires and the testbench runs of symbols
that end early, and ran the whole sign-off with ``--record``::

   make signoff SIGNOFF_ARGS="--record -j 8"

The base's final DEF is byte for byte that of run route-20, which the same flow made earlier in the
working build. The sign-off run took 5,699 s, most of it in the rtl check's random cycles, and gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 906 s
   PASS  coverage     3 of 3 items passed, 910 s
   PASS  gatesim      24 of 24 items passed, 4262 s
   PASS  mutants      2 of 2 items passed, 4810 s
   PASS  rtl          7 of 7 items passed, 5699 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN eia (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the die area of the freeze outline, which ``signoff/pending`` lists. The mutant check
catches 27 of 30 (90%) and 17 of 20 in control logic (85%), over both bars, where release 1.1 caught 25 of
30. Coverage is 99.6% of lines and 98.1% of branches. Every own check passed after it.

=======================================  ==============================  ==============================
Figure                                   route-14 (release 1.1)          route-21
=======================================  ==============================  ==============================
Synthesized cells                        132,024                         129,879
Setup at ss, hold at ff (sign-off)       +0.558, +0.085 ns               +0.535, +0.090 ns
Clock insertion, skew at ss (own)        3.483, 0.590 ns                 3.331, 0.285 ns
Clock-pin slew at tt (sign-off)          122.6 ps                        114.8 ps
Static IR drop, VPWR and VGND            2.33%, 2.26%                    2.37%, 2.30%
Power on the workload at tt              429.0 mW                        438.6 mW
Hold cells (own, every delay cell)       0.412%                          0.850%
Routed utilization                       68.9%                           70.0%
Mutants, all and control                 25 of 30, control over its bar  27 of 30, 17 of 20
=======================================  ==============================  ==============================

The hold share rose because the clock balance adds delay cells in front of the leaves, which the own
check counts with the hold cells. ``runs/signoff.csv`` holds the base's figures of this run.

What was not run
----------------

The same command went on to build the ECO and its sign-off run. After 4,512 s its lock, design, size,
structure, equiv, crossings, placement, antenna, coverage, frozen, grid, bench, electrical, parasitics,
slack, corners, macros, power, ir, lvs, constrained, exceptions, clocks, sdc, drc, routing, gatesim and
mutants checks had passed (28), and the rtl check was still running when the run was stopped. The run
therefore wrote no ECO figures, the ECO's rows in ``runs/signoff.csv`` are still those of run eco-2, and
the ECO figures that the README gave for this netlist were those of run eco-4 (the flow's own report and
the own checks). The ECO's own checks and equivalence proof were not reached in this command. No
``--release`` run was made on this commit.

The ECO's figures
-----------------

Run eco-5 wrote the ECO's figures. In the same clone, brought to commit 0edc92b (which changes only
documents and ``runs/signoff.csv`` after 9762df5), ``make eco eco_views`` found the ECO of route-21 up to
date, and the checks that give the recorded figures ran with ``--record``::

   signoff run signoff/eia_eco.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions --out build/signoff/eco-record -j 8

It took 20 minutes, and each of the eight checks passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 21 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  slack        45 of 45 items passed, 389 s
   PASS  exceptions   3 of 3 items passed, 657 s
   PASS  constrained  19 of 19 items passed, 657 s
   PASS  routing      6 of 6 items passed, 937 s
   PASS  power        4 of 4 items passed, 1181 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL eia-eco (not signed off): 8 passed; not applicable: record; not run: lock, design, ...

Setup is +0.276 ns at ss and hold +0.098 ns at ff on the kit update's wires, power on the workload at tt
447.3 mW, cell area 1,829,810 um2 and wire length 7.463 m. The ECO's rows of ``runs/signoff.csv`` now hold
these figures in place of those of run eco-2. The run is no sign-off: the other checks of the ECO are those
of the release run.
