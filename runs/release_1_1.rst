Release 1.1 run from a clean checkout
=====================================

This run, release-2 of the runs table, is the one command that rebuilds release 1.1. It was started in a
fresh clone of commit a89de62, with no build folder and an empty home folder::

   make signoff SIGNOFF_ARGS="--release -j 8"

The command removed the level's results, synthesized the RTL, built the layout to GDS and views, ran the
base's whole sign-off run under the release bars and the own checks, took the kit-update ECO to GDS and
views, and ran the ECO's whole sign-off run under the release bars, the own checks on its layout and its
equivalence proof. It took 2 hours 41 minutes (9,636 s) on 8 cores, and exited with status 2 because both
sign-off runs failed on their open items. Beside it, the machine ran the synthesis, layout and function
checks of the error-set fix attempt (run route-15, held to the other 7 cores or to 4 threads).

The base
--------

The base's sign-off run took 59 minutes. Synthesis, layout, route, the own checks and the ECO's layout
took about 14 minutes together.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2909 s
   PASS  drc          3 of 3 items passed, 3158 s
   PASS  rtl          7 of 7 items passed, 3533 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, rebuilt,
   levels, faults

The two failing checks are rows of ``signoff/pending``, which the release bars fail like any other open
item. Every figure that the record check compares equals its row in ``runs/signoff.csv`` (run route-14),
setup +0.558 ns at ss, hold +0.085 ns at ff, power 429.0 mW and cell area 1,800,090 um2 among them. The
static drop is 2.33% on VPWR and 2.26% on VGND, and the clock-pin slew at tt 122.6 ps.

The own checks on the base all passed (``own_checks: PASS``), and the bad inputs of the port timing and
the clock slew failed as they must:

.. code-block:: text

   hold_share: 736 hold cells of 7419.6 um2 in 1799935.0 um2 of standard cells
   hold_share: PASS, 0.412 % of standard-cell area, limit under 2.0 %
   clock_report: clk at ss, 16800 flop and 24 SRAM clock pins, insertion 3.483 ns (aim 3.40, limit 4.00), skew 0.590 ns (aim 0.45, limit 0.60)
   clock_report: clk at tt, clock-pin slew 130.2 ps worst at u_report.word_index\[1\]$_DFFE_PP0P_/CLK, 0 pins over 150 ps
   port_timing: ff fft_ready hold against 1.465 ns of latency, 1 paths, worst slack 0.238 ns from u_input.fft_ready$_DFF_PP0_/Q to fft_ready, pass
   utilization: final.odb, cells 1799935 um2 and taps 44881 um2 over 2678326 um2 outside macros and halos, 68.9%

The ECO
-------

The ECO's three stages took about 2 minutes 15 seconds, and its GDS and views followed. Its report gave
the figures of run eco-2:

.. code-block:: text

   eco: replaced 358 xnor3, 112 xor3
   final: 0 banned instances
   final: setup worst slack 0.179 ns, tns 0.000 ns at ss
   final: hold worst slack 0.065 ns, tns 0.000 ns at ff
   cells_added 1135
   cells_removed 470
   cells_resized 5
   cells_moved 7
   nets_rerouted 2767

Its sign-off run took 87 minutes, most of it in the rtl check's random cycles:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3047 s
   PASS  rtl          7 of 7 items passed, 5242 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia-eco (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt,
   levels, faults

Setup is +0.231 ns and hold +0.085 ns on the derived wires, as in run eco-2, the drop 2.39% on VPWR and
2.32% on VGND, and the clock-pin slew at tt 131.7 ps. The frozen check counts 1,135 added, 470 removed, 5
resized and 11 moved instances and 2,763 rerouted nets. The ECO has one more passing check than the
base, frozen, which the base does not configure. The own checks on the ECO's layout passed, with the
clock at ss at 3.622 ns of insertion and 0.596 ns of skew on the derived wires, 139.4 ps of clock-pin
slew at tt and the worst port timing at +0.290 ns (``fft_ready`` hold at ff). The equivalence checker
proved the ECO's netlist equal to the RTL in both steps, the placed netlist against the RTL and the ECO's
netlist against the placed one, each with exit status 0.

What was not run
----------------

The command does not run ``make ci``, ``signoff run --early`` or the directed review runs, which
continuous integration runs on every landing. The review runs were added after the release commit, on
the same RTL. Three of their five cases fail on it, a fault of function that ``signoff/pending`` lists
as ``review_cases`` (run record *Error sets of symbols that end early*). The sign-off runs did not write
``runs/signoff.csv``, since under the release bars the record check compares the figures with it.
