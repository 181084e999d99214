Release run from a clean checkout
=================================

This run, release-1 of the runs table, is the one command that rebuilds release 1.0. It was started in
a fresh clone of commit c4d0516, with no build folder and an empty home folder::

   make signoff SIGNOFF_ARGS="--release -j 8"

The command removed the level's results, synthesized the RTL, built the layout to GDS and views, ran the
base's whole sign-off run under the release bars and the own checks, took the kit-update ECO to GDS and
views, and ran the ECO's whole sign-off run under the release bars, the own checks on its layout and its
equivalence proof. It took 2 hours 19 minutes (8,329 s) on 8 cores, with nothing else running, and ended
with exit status 2, because both sign-off runs fail the release bars on their open items.

The base
--------

Synthesis, layout and route took about 10 minutes. The routed DEF, the final netlist and every report of
the flow came out byte for byte as in run route-12 (build folder of run record *Fourth whole sign-off run,
on the closing layout*), so the layout repeats exactly at the pinned thread counts. The sign-off run took
63 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia (not signed off): 28 passed; failed: rtl, goals; not applicable: frozen, rebuilt,
   levels, faults

The two failing checks are the two rows of ``signoff/pending``, which the release bars fail like any other
open item:

.. code-block:: text

   rtl    registers  7294 of 14930 registers' next states differ from the RTL: g_lane[0].u_lane.phase[0], ...
   goals  die_area_um2  6.4e+06 (at most 5.71e+06)

The rtl check, tried again as its 'tool:' row asks, gave the same counts as the earlier whole runs, all
behind the instantiated clock gates, with its clocks item proving all 14,930 registers' clocks. The row
stands. The record check held each of its 19 figures to its row in ``runs/signoff.csv`` and passed:
setup +0.310 ns, hold +0.090 ns, power 415.5 mW, cell area 1,787,700 um2.

The own checks on the base all passed (``own_checks: PASS``), and the bad inputs of the port timing and
the clock slew failed as they must:

.. code-block:: text

   hold_share: PASS, 0.423 % of standard-cell area, limit under 2.0 %
   clock_report: clk at ss, 14695 flop and 24 SRAM clock pins, insertion 3.338 ns (aim 3.40, limit 4.00), skew 0.490 ns (aim 0.45, limit 0.60)
   clock_report: clk at tt, clock-pin slew 133.7 ps worst at u_report.number\[10\]$_DFFE_PP_/CLK, 0 pins over 150 ps
   port_timing: ff fft_ready hold against 1.485 ns of latency, 1 paths, worst slack 0.153 ns from u_input.fft_ready$_DFF_PP0_/Q to fft_ready, pass
   utilization: final.odb, cells 1787536 um2 and taps 44881 um2 over 2678326 um2 outside macros and halos, 68.4%

The ECO
-------

The ECO's three stages took about 2 minutes 15 seconds, and its GDS and views followed. Its report
gave the same figures as run eco-1, and the frozen check's counts equal them:

.. code-block:: text

   eco: replaced 302 xnor3, 43 xor3
   final: 0 banned instances
   final: setup worst slack 0.037 ns, tns 0.000 ns at ss
   final: hold worst slack 0.096 ns, tns 0.000 ns at ff
   cells_added 925
   cells_removed 345
   cells_resized 5
   cells_moved 0
   nets_rerouted 2073

Its sign-off run took 61 minutes:

.. code-block:: text

   frozen       ports, pins, pin_order, outline, layer/met5 pass 0 changes
   ir           drop/VPWR pass 2.2504 % (at most 3), 40.5 mV at clock_leaf_259 (1558.02, 767.04)
   ir           drop/VGND pass 2.1789 % (at most 3), 39.2 mV at rebuffer100621 (1581.94, 764.32)
   clocks       slew/func/tt_025C_1v80 pass 138.41 ps (at most 150); 0 of 14938 pins over
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia-eco (not signed off): 29 passed; failed: rtl, goals; not applicable: rebuilt, levels,
   faults

Setup is +0.163 ns and hold +0.086 ns on the derived wires, as in run eco-1. rtl and goals fail on the
same rows as the base, and nothing else fails. The own checks on the ECO's layout passed, with the clock
at ss at 3.455 ns of insertion and 0.481 ns of skew on the derived wires and the worst port timing at
+0.203 ns (fft_ready hold at ff). The equivalence checker proved the ECO's netlist equal to the RTL in
both steps, the placed netlist against the RTL and the ECO's netlist against the placed one, register by
register, each with exit status 0.

What was not run
----------------

The command does not run ``make ci`` or ``signoff run --early``, which continuous integration runs on
every landing. Its sign-off runs do not write ``runs/signoff.csv``, since under the release bars the
record check compares the figures with it.
