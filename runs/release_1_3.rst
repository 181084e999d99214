Release 1.3 run from a clean checkout
=====================================

This run, release-4 of the runs table, is the one command that rebuilds release 1.3. It was started in a
fresh clone of commit 5024e20, with no build folder and an empty home folder::

   make signoff SIGNOFF_ARGS="--release -j 8"

The command removed the level's results, synthesized the RTL, built the layout with its spare islands to
GDS and views, ran the base's whole sign-off run under the release bars and the own checks, took the
kit-update ECO to GDS and views, and ran the ECO's whole sign-off run under the release bars, the own
checks on its layout and its equivalence proof. It took 2 hours 40 minutes (9,612 s) on 8 cores and exited with status 2,
because both sign-off runs failed on the die area of the freeze outline, which ``signoff/pending`` lists.

The base's final DEF is byte for byte that of run route-31, and the ECO's that of eco-11.

The base
--------

The base's sign-off run took 71 minutes (4,256 s), most of it in the rtl check's random cycles:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  ir           2 of 2 items passed, 2381 s
   PASS  gatesim      24 of 24 items passed, 3561 s
   PASS  mutants      2 of 2 items passed, 3730 s
   PASS  drc          3 of 3 items passed, 3771 s
   PASS  rtl          7 of 7 items passed, 4256 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The failing goal is the die area of the freeze outline (6.40 mm2 against 5.71 mm2), listed in
``signoff/pending``. The cap of the die plan, 7 mm2, passes. The structure, equiv and rtl checks pass with
the spare cells in the netlist and the revision ties in the read logic. Every figure that the record check
compares equals its row in ``runs/signoff.csv`` (run route-31): setup +0.269 ns at ss, hold +0.104 ns at
ff, power 445.1 mW and cell area 1,858,771 um2 among them. The static drop is 2.38% on VPWR and 2.32% on
VGND, and the clock-pin slew at tt 130 ps. The mutant check catches 27 of 30 (bar 26) and 16 of 20 in
control logic (bar 14) with the design's own bench, with the survivors of release 1.2.

The own checks on the base all passed (``own_checks: PASS``), and the bad inputs of the port timing, the
clock slew and the spare report failed as they must:

.. code-block:: text

   scan_shift: PASS, every chain returns its pattern after exactly its length
   xcheck: PASS, no control output unknown after reset and no assertion failed
   hold_share: PASS, 1.617 % of standard-cell area, limit under 2.0 %
   clock_report: clk at ss, 17151 flop and 24 SRAM clock pins, insertion 3.486 ns (aim 3.40, limit 4.00), skew 0.368 ns (aim 0.45, limit 0.60)
   clock_report: clk at ff, 17151 flop and 24 SRAM clock pins, insertion 1.326 ns (aim 3.40, limit 4.00), skew 0.163 ns (aim 0.45, limit 0.60)
   clock_report: clk at tt, clock-pin slew 131.7 ps worst at g_lane\[0\].u_lane.sum_word_re\[25\]$_DFFE_PP_/CLK, 0 pins over 150 ps
   port_timing: ss fft inputs setup against 4.000 ns of latency, 76 paths, worst slack 1.929 ns
   port_timing: ff fft_ready hold against 1.521 ns of latency, 1 paths, worst slack 0.196 ns
   start_utilization: 44.08 % against the target of 56.0 %, reported only
   spare_report: total 2764 spare cells of 26897.0 um2 in 153 islands, 153 of them complete, 5 beside the register file, 0 listed as used
   spare_report: coverage worst 221.8 um, bar 250.0 um
   spare_report: PASS

The clock at ss reads 17,151 flop clock pins, 306 more than release 1.2, which are the spare flops on
``clk``. The aim of 3.40 ns of insertion is missed by 0.09 ns, within the 4.0 ns limit.

The ECO
-------

The ECO's three stages took about 2 minutes, and its GDS and views followed:

.. code-block:: text

   eco: replaced 213 xnor3, 46 xor3
   final: 0 banned instances
   final: setup worst slack 0.032 ns, tns 0.000 ns at ss
   final: hold worst slack 0.115 ns, tns 0.000 ns at ff
   cells_added 728
   cells_removed 259
   cells_resized 6
   nets_rerouted 1856

Its sign-off run took 72 minutes (4,331 s):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 91 s
   PASS  frozen       5 of 5 items passed, 831 s
   PASS  ir           2 of 2 items passed, 2906 s
   PASS  drc          3 of 3 items passed, 3470 s
   PASS  gatesim      24 of 24 items passed, 3586 s
   PASS  mutants      2 of 2 items passed, 3715 s
   PASS  rtl          7 of 7 items passed, 4331 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia-eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The failing goal is the same die area. Setup is +0.064 ns and hold +0.106 ns on the kit update's wires,
as in run eco-11, power 454.0 mW, the drop 2.44% on VPWR and 2.38% on VGND, and the clock-pin slew at tt
138 ps. The frozen check counts 728 added, 259 removed, 6 resized and 28 moved instances and 1,853
rerouted nets, where the own count gives 26 moved and 1,856 rerouted.

The own checks on the ECO's layout passed. The clock at ss reads 3.646 ns of insertion and 0.430 ns of
skew on the derived wires, with 139.4 ps of clock-pin slew at tt. The hold share is 1.618%, and the worst
port timing is +0.264 ns (``fft_ready`` hold at ff). The spare report compares every spare with the base:

.. code-block:: text

   spare_report: base spares: 2764 kept, 0 moved, 0 changed, 0 missing, 0 new
   spare_report: base revision ties: 8 kept, 0 moved, 0 changed, 0 missing, 0 new
   spare_report: PASS

The equivalence checker proved the ECO's netlist equal to the RTL in both steps, the placed netlist
against the RTL and the ECO's netlist against the placed one:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ... assuming inputs held at constants: scan_en=0
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ... assuming inputs held at constants: scan_en=0

What was not run
----------------

The command does not run ``make ci``, ``signoff run --early`` or the testbench runs of symbols that end
early one at a time (``make review_cases``), which continuous integration runs on every landing. Their
tests are also runs of the sign-off bench, which passed in both sign-off runs. The sign-off runs did not
write ``runs/signoff.csv``, since under the release bars the record check compares the figures with it.
No metal-only change was made with the spares; the spare report's list of used spares is tested only on
a bad copy of the DEF.
