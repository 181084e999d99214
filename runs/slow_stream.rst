The trailer under a slow result stream
======================================

A report's trailer could carry the main-path average A_m of the next response instead of its own. The
report unit started the next report in the cycle after it issued a trailer, and the start reloads the
fields that every word of a report reads (main-path power, strong level, main bin, guard, lobe and split
limits, error fields). The trailer and the last bin words were then still in the four-stage read pipeline,
and the trailer is built at its last stage from the held main-path power. This happens only when the next
response has completed before the report ends, which takes a result stream that ``res_ready`` holds back
for longer than a response. Every release carries the fault.

Test and mend
-------------

The testbench's new directed test ``slow_stream`` runs 1K PP6 with a 1/16 guard, 16-QAM and one path whose
level is drawn for every symbol (0.5 or 1.4 of nominal), so that successive responses differ. After the
first report ``res_ready`` is high one cycle in N, with N drawn from 12 to 40. Each report is checked word
by word against the model, over the history states that the bench traced, and each trailer's A_m against
the data of the report's own bin word m, so that the second check rests on the ports alone. The test also
requires each report from the third on to start within a symbol of the trailer before it, which shows that
the next response had completed while the report was sent (the measured gap is one cycle).

On the report unit before the mend, the test failed at report 2 for every seed tried (1 to 6, N from 12 to
30), at 12 lanes and, in a copy built with 16 lanes, at 16:

.. code-block:: text

   seed 1, N = 12: BENCH FAIL slow_stream: report 2 (started cycle 8673) trailer at cycle 21313 carries
                   A_m 228, but bin word 0 of its main path holds 705
   seed 3, N = 23: report 2 ... trailer at cycle 32914 carries A_m 1438, but bin word 1023 of its main
                   path holds 1437
   16 lanes, seed 1: trailer at cycle 20701 carries A_m 703, but bin word 0 of its main path holds 1177

With the trailer check taken out of a copy of the bench, the model check alone failed on the same word
(word 1053, expected ``f0000000000002c1``, got ``f0000000000000e4``). The bin check was seen to fail on a
copy that dropped every second traced history state.

The mend holds the start of a report until no word of the report before it is in flight, up to four cycles
after the trailer's issue (commit 3e41ed7). No register that a word reads then changes before the word is
built, the flag inputs of the last bin words included. The specification's start condition says so (section
Reports). The test passes on the mended RTL for seeds 1 to 6, and for seeds 1 to 3 at 16 lanes. The bench
(16 of 16 items of ``signoff run --only design,bench``) and the 13 review cases (``make review_cases``) pass.
The new test takes under a second of RTL simulation. The design's runs took 80 s together in signoff-3, on a
loaded machine, against 62 s on the RTL before the mend.

Base layout
-----------

The mended RTL synthesizes to 130,060 cells (1,186,086 um2), with 241 ``xnor3`` and 50 ``xor3`` cells for
the ECO to replace. The flow and its settings are those of route-34, with 8 threads. The netlist changed,
so the placement was drawn anew (run route-35):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-34
     - route-35
   * - Setup, hold (flow)
     - +0.286 ns, +0.115 ns
     - +0.117 ns, +0.075 ns
   * - Setup, hold (sign-off)
     - +0.340 ns, +0.111 ns
     - +0.163 ns, +0.064 ns
   * - Insertion, skew at ss (own)
     - 3.601 ns, 0.490 ns
     - 3.567 ns, 0.401 ns
   * - Clock-pin slew at tt (sign-off)
     - 122 ps
     - 147.5 ps
   * - Hold buffers (own)
     - 1.249%
     - 1.456%
   * - Port hold of ``fft_ready`` at ff (own)
     - +0.333 ns
     - +0.144 ns
   * - Utilization placed, routed
     - 62.5%, 71.4%
     - 62.4%, 71.7%

The own checks, the spare report (2,764 spares, 222.9 um of coverage at most) and the floorplan check pass,
and the equivalence proofs of the placed netlist against the RTL and of the routed netlist against the
placed one are EQUIVALENT. The skew now meets the 0.45 ns aim, and the clock-pin slew at tt comes within
2.5 ps of its limit.

Kit-update ECO
--------------

The ECO scripts of route-34 gave -2.267 ns of setup on this base (run eco-14), and its clock pins read up
to 160.2 ps at tt. The base itself reads -0.168 ns on the derived wires before any edit. The paths ran
through the reconstruction's adders at the west end of the middle band, where the rows are full: the edit's
``repair_design`` resized replacements and placed buffers for them, and its own legalization put six of
them 60 to 197 um from their logic. Each run below changed one thing, and the next kept what helped:

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Run
     - Change
     - Setup (flow)
     - Slew misses
   * - eco-14
     - The scripts of route-34
     - -2.267 ns
     - 0
   * - eco-15
     - Base cells beside the replacements free in legalization: no cell moved, so the far moves were the repair's
     - -2.279 ns
     - 7
   * - eco-16
     - The replacements' nets kept from the edit's repairs, slow clock leaves made stronger. A leaf that grew was legalized 100 um away, and skew rose to 0.657 ns
     - -0.730 ns
     - 21
   * - eco-17
     - The replacements' nets kept from ``repair_design`` alone. Its buffer chains on base nets (0.9 ns) stayed
     - -0.360 ns
     - 0
   * - eco-18
     - Second stages at the banned cell's drive. Most overhung and were legalized far away
     - -3.419 ns
     - 594
   * - eco-19
     - No ``repair_design`` in the edit. Slews left to the repair on routed wires
     - -0.198 ns
     - 11
   * - eco-20
     - eco-19 with six rounds of the routed repair and more area for it: no change in slack
     - -0.198 ns
     - 3
   * - eco-21
     - eco-19 with the clock of failing registers delayed at their leaves. Taps of clock gates were weakened to 0.59 ns of slew
     - -0.185 ns
     - 33
   * - eco-22
     - The slew held at every load of a changed leaf, and setup repair allowed to spend area
     - -0.082 ns
     - 11
   * - eco-23, eco-24
     - eco-22 with six rounds, then with cell moves, cloning and remapping in the routed repair: no change
     - -0.082 ns
     - 11
   * - eco-25
     - The low-power inverters as slower taps
     - -0.101 ns
     - 23
   * - eco-26
     - eco-22 without the area setting, with a second round of the leaf step after the routed repair
     - -0.101 ns
     - 23
   * - eco-27
     - Cells above the leaves tried in the edit as well
     - -0.165 ns
     - 8
   * - eco-28
     - eco-22 with the second round after the routed repair, cells above the leaves there only
     - -0.082 ns
     - 11
   * - eco-29
     - A slow leaf may grow into free sites in the edit: the routed repair came out worse
     - -0.145 ns
     - 11
   * - eco-30
     - Stopped in the edit on a fault of the script (a variable lost in a move), no result
     - 
     - 
   * - eco-31, eco-32
     - Leaves grow into free sites only after the routed repair, and the skew bound of that round at 0.58 ns
     - -0.082 ns
     - 11
   * - eco-33
     - That round holds clock pins to 0.225 ns at ss. Nine pins still read up to 153.2 ps at tt, behind a leaf that the edit had weakened to ``clkbuf_2``
     - -0.082 ns
     - 11
   * - eco-34
     - The edit holds the leaves that it weakens to 0.225 ns as well
     - -0.130 ns
     - 0

Small changes to the edit move the result of the routed repair by up to 0.08 ns either way, so the runs
were judged by what they changed at the failing paths, not by the last digit. The sign-off timing of
eco-22 (``signoff run signoff/eia_eco.toml --only slack,clocks``) read -0.028 ns at three endpoints, all of
them the enables of clock-gate copies of the pilot history, and that of eco-28 (with ``electrical``) read
the same slack, two pins at 0.587 ns against the 0.5 ns slew limit, and seven clock pins at up to
155.9 ps at tt:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.02798 ns (at least 0), u_seq.position[0]$_DFFE_PP0P_/Q to
              u_gate_hist.u_cell_copy93/GATE; 3 of 39357 endpoints miss, by 0.07716 ns in all
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew129268/A 0.5871 ns (at most 0.5)
   FAIL  clocks       slew/func/tt_025C_1v80: 155.89 ps (at most 150),
              u_avg.group_stage_valid[7]$_DFF_PP0_/CLK; 7 of 17470 pins over

The enable reaches those gates through a chain of ten repeaters across the die, and the gates are clocked
1.5 ns before the registers. Their clock cannot come later at the taps without their clock pins passing
0.245 ns at ss, and the changes above the taps did not pass the step's bounds on slew and skew. The two
slew pins hang on a driver with no free site beside it. The slow clock leaf of the averager had free sites
beside it, and eco-31 strengthens it after the routed repair.

Run eco-34 is the ECO that this checkout builds. It trades 0.05 ns of setup for clock pins within the tt
limit and no slew miss in the flow: setup -0.130 ns (TNS -1.206 ns) and hold +0.066 ns in the flow, clock
insertion 3.745 ns and skew 0.488 ns at ss, and 146.6 ps of clock-pin slew at tt. It replaces 241 ``xnor3``
and 50 ``xor3`` cells, and adds 789 cells, removes 291, resizes 75 and moves 1,780 (the repair on routed
wires moves cells), with 9,777 nets routed again. Its own checks pass (hold buffers 1.455%, port timing
+1.441 ns of setup at ss and +0.230 ns of hold at ff, all 2,764 spares and 8 revision ties in place).

Sign-off
--------

Run signoff-3 is the whole sign-off run on the base of route-35 and signoff-4 the one on the ECO of
eco-34, each with ``--record``, which wrote their figures to ``runs/signoff.csv``::

   signoff run signoff/eia.toml --record -j 10
   signoff run signoff/eia_eco.toml --record -j 12

.. code-block:: text

   SIGNOFF OPEN eia (not signed off): 27 passed; open: rtl, goals; not applicable: frozen, rebuilt, levels,
   faults, record
   SIGNOFF OPEN eia-eco (not signed off): 27 passed; open: rtl, slack, goals; not applicable: rebuilt,
   levels, faults, record
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.070693 ns (at least 0), u_seq.position[0]$_DFFE_PP0P_/Q to
              u_gate_hist.u_cell_copy29/GATE; 6 of 39357 endpoints miss, by 0.2466 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (base)
     - signoff-4 (ECO)
   * - Setup, hold
     - +0.163 ns, +0.064 ns
     - -0.071 ns (listed), +0.053 ns
   * - Clock-pin slew at tt
     - 147.5 ps
     - 145.4 ps
   * - IR drop VPWR, VGND
     - 2.51%, 2.42%
     - 2.58%, 2.47%
   * - Power on the workload at tt
     - 448.1 mW
     - 457.4 mW
   * - Mutants, control mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Time
     - 95 min at -j 10
     - 88 min at -j 12

Every other check passes on both, the ECO's ``frozen`` (5 of 5) and ``electrical`` included. The open
items are listed in ``signoff/pending``: the rtl check (a fault of the command), the die area of the freeze
outline, and the ECO's setup. The six failing endpoints of the ECO are three enables of the pilot history's
clock-gate copies, the report unit's clock-gate enable and a lane's carry register. The ECO's own checks,
the spare report and ``make eco_equivalence`` pass, and ``make eco_views`` wrote its views.

Not done: the ECO's setup is not closed, no release was cut from this layout, and the ID was not stepped.
