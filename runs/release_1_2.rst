Release 1.2 run from a clean checkout
=====================================

This run, release-3 of the runs table, is the one command that rebuilds release 1.2. It was started in a
fresh clone of commit 1b0f1ce, with no build folder and an empty home folder::

   make signoff SIGNOFF_ARGS="--release -j 8"

The command removed the level's results, synthesized the RTL, built the layout to GDS and views, ran the
base's whole sign-off run under the release bars and the own checks, took the kit-update ECO to GDS and
views, and ran the ECO's whole sign-off run under the release bars, the own checks on its layout and its
equivalence proof. It took 2 hours 55 minutes (10,490 s) on 8 cores and exited with status 2, because
both sign-off runs failed on the die area of the freeze outline, which ``signoff/pending`` lists. For
the first 10 minutes the machine also ran short simulations of the testbench on 2 threads.

Both final DEFs, the base's and the ECO's, are byte for byte those of run route-21 and its ECO.

The base
--------

The base's sign-off run took 82 minutes (4,927 s), most of it in the rtl check's random cycles:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 3321 s
   PASS  ir           2 of 2 items passed, 3341 s
   PASS  gatesim      24 of 24 items passed, 3516 s
   PASS  mutants      2 of 2 items passed, 3613 s
   PASS  rtl          7 of 7 items passed, 4927 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The failing goal is the die area of the freeze outline (6.40 mm2 against 5.71 mm2). The cap of the die
plan, 7 mm2, passes. Every figure that the record check compares equals its row in ``runs/signoff.csv``
(run route-21): setup +0.535 ns at ss, hold +0.090 ns at ff, power 438.6 mW and cell area 1,830,398 um2
among them. The static drop is 2.37% on VPWR and 2.30% on VGND, and the clock-pin slew at tt 114.8 ps.

Under the release bars the mutant check counts the design's own bench alone, so the count-wrap run of
``[[extra_bench]]`` does not count:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught
   control  80 % (at least 70), 16 of 20 caught

Survivor 93 (bit 12 of the response count) is the one that the count-wrap run catches outside the
release bars. The other survivors, 9, 12, 23, 97, 101 and 105, are listed with their reasons in run
record *Testbench mutant survivors*. The bench's runs took 68 s in the base's run, while the other
simulations shared the machine, and 40 s in the ECO's.

The own checks on the base all passed (``own_checks: PASS``), and the bad inputs of the port timing and
the clock slew failed as they must:

.. code-block:: text

   scan_shift: PASS, every chain returns its pattern after exactly its length
   xcheck: PASS, no control output unknown after reset and no assertion failed
   hold_share: PASS, 0.850 % of standard-cell area, limit under 2.0 %
   clock_report: clk at ss, 16845 flop and 24 SRAM clock pins, insertion 3.331 ns (aim 3.40, limit 4.00), skew 0.285 ns (aim 0.45, limit 0.60)
   clock_report: clk at ff, 16845 flop and 24 SRAM clock pins, insertion 1.280 ns (aim 3.40, limit 4.00), skew 0.161 ns (aim 0.45, limit 0.60)
   clock_report: clk at tt, clock-pin slew 124.5 ps worst at g_lane\[3\].u_lane.sum_word_im\[3\]$_DFFE_PP_/CLK, 0 pins over 150 ps
   port_timing: ss tu_symbol_strobe setup against 4.000 ns of latency, 1 paths, worst slack 1.399 ns
   port_timing: ff fft_ready hold against 1.537 ns of latency, 1 paths, worst slack 0.156 ns
   start_utilization: 44.11 % against the target of 56.0 %, reported only
   utilization: final.odb, cells 1830243 um2 and taps 44881 um2 over 2678326 um2 outside macros and halos, 70.0%

The ECO
-------

The ECO's three stages took about 2 minutes, and its GDS and views followed:

.. code-block:: text

   eco: replaced 38 xor3, 190 xnor3
   final: 0 banned instances
   final: setup worst slack 0.273 ns, tns 0.000 ns at ss
   final: hold worst slack 0.094 ns, tns 0.000 ns at ff
   cells_added 617
   cells_removed 228
   cells_resized 6
   nets_rerouted 1768

Its sign-off run took 79 minutes (4,711 s):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 516 s
   PASS  ir           2 of 2 items passed, 1723 s
   PASS  lvs          11 of 11 items passed, 2461 s
   PASS  gatesim      24 of 24 items passed, 3239 s
   PASS  mutants      2 of 2 items passed, 3424 s
   PASS  drc          3 of 3 items passed, 3713 s
   PASS  rtl          7 of 7 items passed, 4711 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia-eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The failing goal is the same die area. Setup is +0.276 ns and hold +0.098 ns on the kit update's wires,
as in run eco-5, power 447.3 mW, the drop 2.43% on VPWR and 2.36% on VGND, and the clock-pin slew at tt
123.1 ps. The frozen check counts 617 added, 228 removed, 6 resized and 1 moved instance and 1,760
rerouted nets, where the own count gives 0 moved and 1,768 rerouted. The ECO has one more passing check
than the base, frozen, which the base does not configure.

The own checks on the ECO's layout passed, with the clock at ss at 3.466 ns of insertion and 0.306 ns of
skew on the derived wires, 134.1 ps of clock-pin slew at tt, a hold share of 0.851% and the worst port
timing at +0.225 ns (``fft_ready`` hold at ff). The equivalence checker proved the ECO's netlist equal to
the RTL in both steps, the placed netlist against the RTL and the ECO's netlist against the placed one:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ... assuming inputs held at constants: scan_en=0
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ... assuming inputs held at constants: scan_en=0

What was not run
----------------

The command does not run ``make ci``, ``signoff run --early`` or the testbench runs of symbols that end
early one at a time (``make review_cases``), which continuous integration runs on every landing. Their
tests are also runs of the sign-off bench, which passed in both sign-off runs. The sign-off runs did not
write ``runs/signoff.csv``, since under the release bars the record check compares the figures with it.
