Runs
====

Each row is one run of the flow on the full design. Slack is setup at ss_100C_1v60 in mode func with 5%
derates and 0.3 ns of uncertainty; hold is at ff_n40C_1v95. Area is standard-cell area without taps. A dash
means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - synth-1
     - 49f4118
     - synthesis, 128,455 cells
     - 
     - 
     - 
     - 
     - 
     - 1,160,549
     - ``tools/README.rst``
   * - place-1
     - b2e2473
     - placement, no unit clock gates
     - +0.120
     - 0
     - 
     - 0
     - 
     - 59.4% utilization
     - `placement.rst <placement.rst>`_
   * - place-2
     - 0831fe3
     - placement, unit clock gates in
     - -0.091
     - -0.267
     - 
     - 0
     - 
     - 1,567,500
     - `placement.rst <placement.rst>`_
   * - place-3
     - 7233c31
     - placement, per-unit reset copies, deeper reconstruction
     - +0.164
     - 0
     - 
     - 36
     - 
     - 1,518,391
     - `first_pass.rst <first_pass.rst>`_
   * - route-1
     - 0a4b264 (RTL 7233c31)
     - GDS, whole sign-off run: FAIL
     - -1.928
     - -179.3
     - -0.353
     - 1,173
     - 0 router, 27 DRC
     - 1,797,973
     - `first_pass.rst <first_pass.rst>`_
   * - route-2
     - 0c5bafb (RTL 7233c31)
     - routed and extracted, no sign-off run
     - -0.735
     - -9.8
     - +0.099
     - 0
     - 0 router
     - 
     - `clock_tree.rst <clock_tree.rst>`_
   * - route-3
     - efd6800 (RTL 7233c31)
     - routed and extracted, no sign-off run
     - +0.016
     - 0
     - +0.079
     - 0
     - 0 router
     - 
     - `clock_tree.rst <clock_tree.rst>`_
   * - route-4
     - 831e87d (RTL 7233c31)
     - GDS, whole sign-off run: FAIL, 24 checks pass
     - -0.541
     - -0.541
     - +0.057
     - 0
     - 0 router, 45 DRC
     - 1,799,303
     - `second_pass.rst <second_pass.rst>`_
   * - place-4
     - 9f64bd4, ebac122 (RTL 7233c31)
     - freeze outline, first global route after the tree: 11,221 to 20,000 overflowing gcell edges (four attempts)
     - -1.78 to +0.16
     - 
     - 
     - 11,221 to 20,000
     - 
     - 1,500,647 to 1,518,189 placed
     - `freeze_outline.rst <freeze_outline.rst>`_
   * - route-5
     - 1ccad87, old tree (RTL 7233c31)
     - routed, 120 um middle gaps (trial old4); sign-off --only: slack pass, electrical 2,784 pins
     - +0.415
     - 0
     - +0.075
     - 0
     - 0 router
     - 1,743,403
     - `closure.rst <closure.rst>`_
   * - route-6
     - ebac122, old tree (RTL 7233c31)
     - routed, scan controls free (trial old6); sign-off --only: electrical 79 pins, drc 18 npc.2
     - -0.715
     - -14.790
     - +0.078
     - 0
     - 0 router, 18 DRC
     - 1,798,587
     - `closure.rst <closure.rst>`_
   * - route-7
     - d49c5d1 (RTL 7233c31)
     - routed, tree with gate copies and padding (trial r8); sign-off --only: slack and clocks pass, electrical 2 pins
     - +0.339
     - 0
     - +0.097
     - 0
     - 0 router
     - 1,799,615
     - `clock_tree_2.rst <clock_tree_2.rst>`_
   * - route-8
     - f10110e (RTL 7233c31)
     - routed, then repair on extracted wires (trials r13 and r13b)
     - +0.153
     - 0
     - +0.082
     - 0
     - 0 router
     - 1,806,166
     - `clock_tree_2.rst <clock_tree_2.rst>`_
   * - route-9
     - b5b23d9 (RTL 7233c31)
     - GDS, make signoff on a clean clone, whole sign-off run: OPEN, 26 checks pass, rtl, drc, goals and record open; own checks pass
     - +0.253
     - 0
     - +0.096
     - 0
     - 0 router, 24 DRC
     - 1,806,469
     - `third_pass.rst <third_pass.rst>`_
   * - route-10
     - 51f36cf (RTL 7233c31)
     - routed from the placement of route-9, setup repairs after placement keeping logic and pin order
     - +0.023
     - 0
     - +0.099
     - 0
     - 0 router
     - not read
     - `third_pass.rst <third_pass.rst>`_
   * - route-11
     - 079aca9 (RTL 7233c31)
     - GDS, ``and2_0`` padded like ``conb_1``; no whole sign-off run
     - +0.179
     - 0
     - +0.098
     - 0
     - 0 router
     - not read
     - `fourth_pass.rst <fourth_pass.rst>`_
   * - route-12
     - 5fa771b, rebuilt at 29d9ebc (RTL 7233c31)
     - GDS, whole sign-off run: OPEN, 27 checks pass, rtl and goals open; own checks pass
     - +0.310
     - 0
     - +0.090
     - 0
     - 0 router, 0 DRC
     - 1,787,536
     - `fourth_pass.rst <fourth_pass.rst>`_
   * - eco-1
     - 55366a9 (ECO on route-12)
     - ECO to GDS on the derived wires, whole sign-off run: OPEN, 28 checks pass, rtl and goals open; own checks pass
     - +0.163
     - 0
     - +0.086
     - not read
     - 0 router, 0 DRC
     - 1,786,805
     - `eco_signoff.rst <eco_signoff.rst>`_
   * - release-1
     - c4d0516 (RTL 7233c31)
     - ``make signoff`` with ``--release`` from a clean checkout: base and ECO to GDS and views, layouts equal to route-12 and eco-1; base FAIL (28 pass), ECO FAIL (29 pass), rtl and goals only; own checks pass
     - +0.310 (ECO +0.163)
     - 0
     - +0.090 (ECO +0.086)
     - 0
     - 0 router, 0 DRC
     - 1,787,536 (ECO 1,786,805)
     - `release.rst <release.rst>`_
   * - freeze-5
     - 4719fa7 (RTL 6e7a2a8)
     - first global route after the tree, freeze outline, floorplan of the first outline
     - -33.98
     - -14,629
     - 
     - 20,000
     - 
     - 1,715,901 (87.4%)
     - `area_recovery.rst <area_recovery.rst>`_
   * - freeze-6b
     - 4719fa7 (RTL b7be983, aim 0.9)
     - first global route after the tree, freeze outline, attempt 1: netlist margin
     - -17.29
     - -9,219
     - -0.035
     - 20,000
     - 
     - placed 1,590,020 (81.1%)
     - `area_recovery.rst <area_recovery.rst>`_
   * - freeze-6c
     - 4719fa7 (RTL b7be983, aim 0.8)
     - as freeze-6b at an aim of 0.8
     - -21.89
     - -10,521
     - -0.027
     - 20,000
     - 
     - placed 1,587,952 (81.0%)
     - `area_recovery.rst <area_recovery.rst>`_
   * - freeze-7
     - 74f4a7f (RTL 6e7a2a8)
     - first global route after the tree, freeze outline, attempt 2: strips and gaps opened (run fp-4)
     - -3.51
     - -2,792
     - 
     - 544
     - 
     - 1,614,092 (82.3%)
     - `area_recovery.rst <area_recovery.rst>`_
   * - freeze-8
     - 8c82e56 (RTL b7be983, aim 0.9)
     - first global route after the tree, freeze outline, attempt 3: attempt 2 with a 10 um channel
     - -3.78
     - -2,144
     - -0.041
     - 6,472
     - 
     - 1,891,126 (84.2%)
     - `area_recovery.rst <area_recovery.rst>`_
   * - route-13a
     - 759f1ea (RTL b7be983, aim 0.9)
     - GDS on the first outline; ECO to GDS; no sign-off run
     - +0.487
     - 0
     - +0.085
     - 0
     - 0 router
     - 1,784,107
     - `area_recovery.rst <area_recovery.rst>`_
   * - route-13b
     - 759f1ea (RTL b7be983, aim 1.0)
     - GDS on the first outline; no sign-off run
     - +0.471
     - 0
     - +0.087
     - 0
     - 0 router
     - 1,776,335
     - `area_recovery.rst <area_recovery.rst>`_
   * - route-13c
     - 759f1ea (RTL b7be983, aim 0.8)
     - GDS on the first outline; no sign-off run
     - -0.317
     - -1.201
     - +0.085
     - 0
     - 0 router
     - 1,905,062
     - `area_recovery.rst <area_recovery.rst>`_
   * - route-14
     - 2a1f52c, run at ecfd7bb (RTL b7be983, aim 0.9)
     - GDS, make signoff with --record on a clean clone, whole sign-off run: OPEN, 27 checks pass, mutants and goals open; own checks pass
     - +0.558
     - 0
     - +0.085
     - 0
     - 0 router, 0 DRC
     - 1,800,090
     - `pipelined_signoff.rst <pipelined_signoff.rst>`_
   * - eco-2
     - ecfd7bb (ECO on route-14)
     - ECO to GDS on the derived wires, whole sign-off run with --record: OPEN, 28 checks pass, mutants and goals open; own checks pass; equivalence proved
     - +0.231
     - 0
     - +0.085
     - not read
     - 0 router, 0 DRC
     - 1,798,341
     - `pipelined_signoff.rst <pipelined_signoff.rst>`_
   * - place-5b
     - 6037781 (aim 0.9), error-set fix attempt, not taken
     - placement
     - +0.028
     - 0
     - 
     - 0
     - 
     - 61.6% utilization
     - `error_sets.rst <error_sets.rst>`_
   * - route-15
     - 6037781 (aim 0.9), error-set fix attempt, not taken
     - GDS, own report only: clock skew 0.620 ns at ss, over its limit
     - +0.265
     - 0
     - +0.079
     - 0
     - 0 router, 0 DRC
     - 
     - `error_sets.rst <error_sets.rst>`_
   * - release-2
     - a89de62 (RTL b7be983, aim 0.9)
     - ``make signoff`` with ``--release`` from a clean checkout: base and ECO to GDS and views, figures equal to route-14 and eco-2; base FAIL (28 pass), ECO FAIL (29 pass), mutants and goals only; own checks pass; equivalence proved
     - +0.558 (ECO +0.231)
     - 0
     - +0.085 (ECO +0.085)
     - 0
     - 0 router, 0 DRC
     - 1,800,090 (ECO 1,798,341)
     - `release_1_1.rst <release_1_1.rst>`_
   * - route-16
     - 7ae037d (RTL b7be983, aim 0.9)
     - final, double spacing on the clock nets above the leaves; flow report only: clock skew 0.614 ns at ss
     - +0.288
     - 0
     - +0.058
     - 0
     - 0 router, 0 DRC
     - 
     - `clock_routing.rst <clock_routing.rst>`_
   * - route-17
     - 9b2e610 (RTL b7be983, aim 0.9)
     - GDS, tree balanced on the routes; own checks and equivalence pass; sign-off --only slack,clocks,electrical,routing,antenna PASS; clock skew 0.349 ns, insertion 3.435 ns at ss
     - +0.282 (sign-off +0.349)
     - 0
     - +0.092 (sign-off +0.104)
     - 0
     - 0 router, 0 DRC
     - 
     - `clock_routing.rst <clock_routing.rst>`_
   * - route-18
     - 9b2e610 with the tree stage pricing met3 and met4 at 0.19 fF/um, not taken
     - final: clock skew 0.389 ns at ss
     - +0.101
     - 0
     - +0.109
     - 0
     - 0 router, 0 DRC
     - 
     - `clock_routing.rst <clock_routing.rst>`_
   * - eco-3
     - 9b2e610 (ECO on route-17)
     - ECO to GDS on the derived wires; own checks and equivalence pass; sign-off --only slack,clocks,electrical,routing,antenna PASS; clock skew 0.410 ns, insertion 3.586 ns at ss
     - +0.072 (sign-off +0.120)
     - 0
     - +0.093 (sign-off +0.106)
     - not read
     - 0 router, 0 DRC
     - 
     - `clock_routing.rst <clock_routing.rst>`_
   * - synth-2
     - 1a3ac5a (RTL that averages only complete symbols, aim 0.9)
     - synthesis, 129,879 cells, 17,120 registers, estimate met with 0.994 ns unused
     - 
     - 
     - 
     - 
     - 
     - 1,181,499
     - `error_sets.rst <error_sets.rst>`_
   * - route-19
     - 1a3ac5a (flow before the routed clock balance)
     - GDS; sign-off --only with 20 layout, logic and timing checks PASS; own clock report: skew 0.480 ns, insertion 3.396 ns at ss, 129.9 ps clock-pin slew at tt
     - +0.510 (sign-off +0.659)
     - 0
     - +0.091 (sign-off +0.084)
     - 0
     - 0 router, 0 DRC
     - 60.9% placed
     - `error_sets.rst <error_sets.rst>`_
   * - route-20
     - 5af06a3 (RTL 1a3ac5a, routed clock balance)
     - GDS; every own check passes; skew 0.285 ns, insertion 3.331 ns at ss, 124.5 ps clock-pin slew at tt, hold cells 0.850%
     - +0.535
     - 0
     - +0.090
     - 0
     - 0 router, 0 DRC
     - 
     - `error_sets.rst <error_sets.rst>`_
   * - eco-4
     - 5af06a3 (ECO on route-20)
     - ECO to GDS on the derived wires, 0 banned cells, 851 instances changed by the own count (617 added, 228 removed, 6 resized), 1,768 nets rerouted; every own check passes; skew 0.306 ns, insertion 3.466 ns at ss, 134.1 ps at tt
     - +0.273
     - 0
     - +0.094
     - 
     - 0 router, 0 DRC
     - 
     - `error_sets.rst <error_sets.rst>`_
   * - route-21
     - 9762df5 (RTL 1a3ac5a, routed clock balance)
     - GDS, ``make signoff`` with --record on a clean clone, base whole sign-off run: OPEN, 28 checks pass, goals open (listed); own checks pass; DEF equal to route-20; the ECO's sign-off run did not finish
     - +0.535
     - 0
     - +0.090
     - 0
     - 0 router, 0 DRC
     - 1,830,243
     - `averaging_signoff.rst <averaging_signoff.rst>`_
   * - eco-5
     - 0edc92b (ECO of route-21)
     - sign-off checks size, placement, bench, slack, exceptions, constrained, routing and power with --record (PARTIAL, 8 pass); the ECO's rows of ``runs/signoff.csv``; power 447.3 mW
     - +0.276
     - 0
     - +0.098
     - 
     - 
     - 1,829,810
     - `averaging_signoff.rst <averaging_signoff.rst>`_
   * - release-3
     - 1b0f1ce (RTL 1a3ac5a, routed clock balance)
     - ``make signoff`` with ``--release`` from a clean checkout: base and ECO to GDS and views, both DEFs equal to route-21 and its ECO; base FAIL (29 pass), ECO FAIL (30 pass), goals (die area, listed) only; mutants 27 of 30 and 16 of 20 on the own bench; own checks pass; equivalence proved
     - +0.535 (ECO +0.276)
     - 0
     - +0.090 (ECO +0.098)
     - 0
     - 0 router, 0 DRC
     - 1,830,398 (ECO 1,829,809)
     - `release_1_2.rst <release_1_2.rst>`_
   * - spares-1
     - uncommitted (spare islands, spare flops in the registers' leaves)
     - global route; ``pclk`` spare flops in the north strip, ``pclk`` insertion 2.672 ns
     - -0.731
     - -22.760
     - +0.100
     - 0
     - 
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-22
     - uncommitted (spare flops on leaves of their own)
     - GDS; clk insertion 3.662 ns, skew 0.491 ns at ss; spare report fails (clk flop coverage, revision tie distance)
     - +0.141
     - 0
     - not read
     - 0
     - 0 router
     - not read
     - `spare_cells.rst <spare_cells.rst>`_
   * - eco-6
     - ECO of route-22
     - GDS; insertion 3.827 ns, skew 0.562 ns at ss
     - +0.008
     - 0
     - +0.106
     - 
     - 0 router
     - not read
     - `spare_cells.rst <spare_cells.rst>`_
   * - spares-2
     - trial of route-25 with the spare flops' clock pins tied low
     - clock balance; skew 0.355 ns, insertion 3.387 ns at ss
     - +0.354
     - 0
     - +0.111
     - 
     - 
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-23
     - uncommitted (late leaves given faster cells in the balance)
     - clock balance; pins 3.165 to 3.720 ns at ss; change taken out
     - +0.105
     - 0
     - +0.065
     - 
     - 
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-24
     - uncommitted (delay cells of late leaves taken out in the balance)
     - GDS; pins 3.166 to 3.668 ns at ss; change taken out
     - +0.162
     - 0
     - +0.109
     - 
     - 
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-25
     - uncommitted (``pclk`` flops added to islands, revision ties fixed after global placement)
     - GDS; pins 3.050 to 3.581 ns at ss, skew 0.531 ns
     - +0.267
     - 0
     - +0.105
     - 
     - 
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-26
     - uncommitted (third balance round)
     - GDS; skew 0.326 ns at ss; spare report fails on ``pclk`` flop coverage (253.0 um)
     - +0.261
     - 0
     - +0.093
     - 0
     - 0 router
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - eco-7
     - ECO of route-26
     - GDS; skew 0.347 ns at ss
     - +0.111
     - 0
     - +0.101
     - 
     - 0 router
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-27
     - uncommitted (``pclk`` flops in four upper-row islands)
     - GDS; skew 0.385 ns at ss; spare report passes
     - +0.068
     - 0
     - +0.110
     - 0
     - 0 router
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - eco-8
     - ECO of route-27
     - GDS; fails setup
     - -0.160
     - -0.494
     - +0.111
     - 
     - 0 router
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-28
     - route-27 with 0.2 ns setup margin in the repair after routing
     - GDS; margin taken out
     - +0.089
     - 0
     - +0.091
     - 0
     - 0 router
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - eco-9
     - ECO of route-28
     - GDS; fails setup
     - -0.120
     - -0.347
     - +0.111
     - 
     - 
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-29
     - route-28 with 0.25 ns setup margin on the global routes
     - clock balance; pins 3.132 to 3.798 ns at ss; margin taken out
     - +0.107
     - 0
     - 
     - 
     - 
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-30
     - uncommitted (``pclk`` flops in five upper-row islands)
     - GDS; skew 0.319 ns at ss; a ``probec_p_8`` shorted to VGND
     - +0.145
     - 0
     - +0.102
     - 0
     - 2 router
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - eco-10
     - ECO of route-30
     - GDS; skew 0.346 ns at ss
     - +0.032
     - 0
     - +0.103
     - 
     - 2 router
     - 
     - `spare_cells.rst <spare_cells.rst>`_
   * - route-31
     - 20bb384 (``probec`` cells unused; RTL bbb9206)
     - GDS; insertion 3.486 ns, skew 0.368 ns at ss; spare report passes
     - +0.232
     - 0
     - +0.111
     - 0
     - 0 router, 0 DRC markers
     - 1,858,626 with spares
     - `spare_cells.rst <spare_cells.rst>`_
   * - eco-11
     - ECO of route-31
     - GDS; insertion 3.646 ns, skew 0.430 ns at ss; spares and revision ties all kept; 728 added, 259 removed, 6 resized
     - +0.032
     - 0
     - +0.115
     - 
     - 0 router, 0 DRC markers
     - 1,858,082 with spares
     - `spare_cells.rst <spare_cells.rst>`_
   * - release-4
     - 5024e20 (RTL bbb9206, spare islands)
     - ``make signoff`` with ``--release`` from a clean checkout in 2 h 40 min: base and ECO to GDS and views, both DEFs equal to route-31 and eco-11; base FAIL (29 pass), ECO FAIL (30 pass), goals (die area, listed) only; record 19 of 19 on each; mutants 27 of 30 and 16 of 20; own checks and spare report pass on both; equivalence proved
     - +0.269 (ECO +0.064)
     - 0
     - +0.104 (ECO +0.106)
     - 0
     - 0 router, 0 DRC
     - 1,858,771 (ECO 1,858,227)
     - `release_1_3.rst <release_1_3.rst>`_
   * - rtl-1
     - 74b5623 on the layout of route-31
     - sign-off rtl check alone, without the retimed list: FAIL, 4 of 6 items, 8,188 of 17,110 register next states and 8 chip selects differ
     - 
     - 
     - 
     - 
     - 
     - 
     - `rtl_check.rst <rtl_check.rst>`_
   * - route-32
     - 8c9ddbd (RTL with the mends of the seven faults, ID 0x45494120)
     - GDS; insertion 3.601 ns, skew 0.490 ns at ss; own checks pass; replaced by route-33 for the ID
     - +0.286
     - 0
     - +0.115
     - 0
     - 0 router
     - 1,866,728 with spares
     - `faults_of_function.rst <faults_of_function.rst>`_
   * - eco-12
     - ECO of route-32
     - GDS; insertion 3.750 ns, skew 0.527 ns at ss; 751 added, 288 removed, 5 resized; own checks and equivalence pass
     - +0.091
     - 0
     - +0.118
     - 
     - 0 router
     - 
     - `faults_of_function.rst <faults_of_function.rst>`_
   * - route-33
     - 5995cc0 (route-32 with the all-layer revision stepped to 3)
     - GDS; insertion 3.621 ns, skew 0.570 ns at ss; setup missed, ECO stopped after its edit (its reading of the base -0.202 ns); the ID went back to 2
     - -0.073
     - -0.113
     - +0.108
     - 0
     - 0 router, 0 DRC markers
     - 
     - `faults_of_function.rst <faults_of_function.rst>`_
   * - route-34
     - 3026969 (the RTL of route-32 again)
     - GDS; every figure of route-32, own checks and equivalence pass; whole sign-off run signoff-1
     - +0.286
     - 0
     - +0.115
     - 0
     - 0 router, 0 DRC markers
     - 1,866,728 with spares
     - `faults_of_function.rst <faults_of_function.rst>`_
   * - eco-13
     - ECO of route-34
     - GDS; every figure of eco-12; own checks, spare report and equivalence pass; whole sign-off run signoff-2
     - +0.091
     - 0
     - +0.118
     - 
     - 0 router
     - 
     - `faults_of_function.rst <faults_of_function.rst>`_
   * - signoff-1
     - 3026969 on route-34
     - whole sign-off run with ``--record``, 105 min: SIGNOFF OPEN, 27 passed, open rtl (tool row) and goals (die area), both listed; mutants 27 of 30 and 17 of 20; IR 2.46%; power 447.5 mW
     - +0.340
     - 0
     - +0.111
     - 0
     - 0 router, 0 DRC
     - 1,866,940
     - `faults_of_function.rst <faults_of_function.rst>`_
   * - signoff-2
     - 3697721 on eco-13
     - whole sign-off run with ``--record``, 76 min: SIGNOFF OPEN, 28 passed, open rtl (tool row) and goals (die area), both listed; frozen 5 of 5; IR 2.52%; power 456.7 mW
     - +0.151
     - 0
     - +0.108
     - 
     - 0 router, 0 DRC
     - 1,866,116
     - `faults_of_function.rst <faults_of_function.rst>`_
   * - rtl-2
     - f0f1937 on route-34
     - sign-off rtl check alone with version 1.6d: OPEN (tool row), 4 of 6 items, 8,197 of 17,144 next states and 8 chip selects differ
     - 
     - 
     - 
     - 
     - 
     - 
     - `rtl_check.rst <rtl_check.rst>`_
   * - route-35
     - 3e41ed7 (report start held until no word is in flight)
     - GDS; insertion 3.567 ns, skew 0.401 ns at ss; own checks, spare report, floorplan check and equivalence pass
     - +0.117
     - 0
     - +0.075
     - 0
     - 0 router, 0 DRC markers
     - 1,876,405 with spares
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-14
     - ECO of route-35, scripts of route-34
     - GDS; replacements and buffers legalized up to 197 um away; 9 clock pins over 150 ps at tt
     - -2.267
     - -58.909
     - +0.073
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-15
     - eco-14, neighbours free in legalization
     - GDS; no cell moved; far moves were the repair's
     - -2.279
     - -60.225
     - +0.071
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-16
     - repairs kept off the replacements' nets, leaves strengthened
     - GDS; a grown leaf moved 100 um, skew 0.657 ns; 21 slew misses
     - -0.730
     - -5.667
     - +0.067
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-17
     - replacements kept from repair_design alone
     - trial to GDS; buffer chains of 0.9 ns on base nets
     - -0.360
     - -4.682
     - +0.068
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-18
     - second stages at the banned drive
     - trial to GDS; 594 slew misses
     - -3.419
     - -143.493
     - +0.071
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-19
     - no repair_design in the edit
     - trial to GDS; 11 slew misses, skew 0.461 ns
     - -0.198
     - -2.223
     - +0.065
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-20
     - eco-19, six rounds and more area in the routed repair
     - trial to GDS; 3 slew misses
     - -0.198
     - -2.227
     - +0.065
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-21
     - eco-19, clock of failing registers delayed at leaves
     - trial to GDS; taps at 0.59 ns of slew, 33 slew misses
     - -0.185
     - -1.357
     - +0.057
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-22
     - slew held at every load of a changed leaf, area for setup repair
     - trial to GDS; 11 slew misses; sign-off timing -0.028 ns at 3 clock-gate enables
     - -0.082
     - -0.417
     - +0.069
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-23
     - eco-22, six rounds in the routed repair
     - trial to GDS; no change
     - -0.082
     - -0.417
     - +0.069
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-24
     - eco-22, moves, cloning and remap in the routed repair
     - trial to GDS; no change
     - -0.082
     - -0.417
     - +0.069
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-25
     - eco-22 with low-power inverters as slower taps
     - trial to GDS; 23 slew misses
     - -0.101
     - -0.745
     - +0.062
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-26
     - eco-22 without the area setting, second leaf round after the routed repair
     - GDS; the round made no change; 23 slew misses
     - -0.101
     - -0.745
     - +0.062
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-27
     - cells above the leaves also in the edit
     - GDS; 8 slew misses
     - -0.165
     - -1.287
     - +0.068
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-28
     - eco-22 with the round after the routed repair
     - GDS; 5 changes in that round; sign-off timing: setup -0.028 ns, 2 slew pins, 7 clock pins at up to 155.9 ps at tt
     - -0.082
     - -0.344
     - +0.069
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-29
     - a leaf may grow into free sites in the edit
     - GDS; the routed repair came out worse
     - -0.145
     - -1.221
     - +0.069
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-30
     - leaf growth moved after the routed repair
     - stopped in the edit on a fault of the script
     - 
     - 
     - 
     - 
     - 
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-31
     - eco-30 mended
     - GDS; one leaf grown; 9 clock pins at up to 153.2 ps at tt
     - -0.082
     - -0.344
     - +0.069
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-32
     - skew bound of the routed round at 0.58 ns
     - GDS; as eco-31
     - -0.082
     - -0.344
     - +0.069
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-33
     - clock pins of the routed round held to 0.225 ns at ss
     - GDS; 4 leaves grown, 6 delayed; 9 clock pins at up to 153.2 ps at tt, behind a leaf that the edit weakened
     - -0.082
     - -0.422
     - +0.069
     - 
     - 0 router
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - signoff-3
     - b93c84b on route-35
     - whole sign-off run with ``--record``, 95 min at -j 10: SIGNOFF OPEN, 27 passed, open rtl (tool row) and goals (die area), both listed; mutants 27 of 30 and 17 of 20; IR 2.51%; power 448.1 mW; clock-pin slew 147.5 ps at tt
     - +0.163
     - 0
     - +0.064
     - 0
     - 0 router, 0 DRC
     - 1,876,562
     - `slow_stream.rst <slow_stream.rst>`_
   * - eco-34
     - a44131b, ECO of route-35
     - GDS; insertion 3.745 ns, skew 0.488 ns at ss, 146.6 ps at tt; 789 added, 291 removed, 75 resized, 1,780 moved; own checks pass
     - -0.130
     - -1.206
     - +0.066
     - 
     - 0 router, 0 DRC markers
     - 
     - `slow_stream.rst <slow_stream.rst>`_
   * - signoff-4
     - a44131b on eco-34
     - whole sign-off run with ``--record``, 88 min at -j 12: SIGNOFF OPEN, 27 passed, open rtl (tool row), slack (ECO setup) and goals (die area), all listed; frozen 5 of 5; IR 2.58%; power 457.4 mW; clock-pin slew 145.4 ps at tt
     - -0.071
     - -0.247
     - +0.053
     - 
     - 0 router, 0 DRC
     - 1,876,008
     - `slow_stream.rst <slow_stream.rst>`_
   * - route-36
     - 88b267e with the repairs after the tree on the kit update's wires, in a copy
     - GDS; the routed repair diverged on the update's wires (-0.603 ns there), 21 slew misses, 3 wiring faults
     - -0.302
     - -0.747
     - +0.100
     - 0
     - 0 router
     - 
     - `gate_enables.rst <gate_enables.rst>`_
   * - route-37
     - 6a6e962 without the averaging unit's change, uncommitted
     - GDS; worst endpoints the averaging unit's gate copies
     - +0.013
     - 0
     - +0.086
     - 0
     - 0 router, 0 DRC markers
     - 
     - `gate_enables.rst <gate_enables.rst>`_
   * - eco-35
     - ECO of route-37
     - GDS; 5 failing endpoints, all the averaging unit's gate copies
     - -0.176
     - -0.359
     - +0.095
     - 
     - 0 router, 0 DRC markers
     - 
     - `gate_enables.rst <gate_enables.rst>`_
   * - route-38
     - 6a6e962
     - GDS; insertion 3.500 ns, skew 0.437 ns at ss; hold buffers 1.480%; +0.070 ns on the update's wires; own checks and equivalence pass
     - +0.263
     - 0
     - +0.021
     - 0
     - 0 router, 0 DRC markers
     - 1,849,984
     - `gate_enables.rst <gate_enables.rst>`_
   * - eco-36
     - 6a6e962, ECO of route-38
     - GDS; insertion 3.655 ns, skew 0.488 ns at ss, 135.9 ps at tt; 991 added, 365 removed, 20 resized, 283 moved; own checks and equivalence pass
     - +0.067
     - 0
     - +0.020
     - 
     - 0 router, 0 DRC markers
     - 
     - `gate_enables.rst <gate_enables.rst>`_
   * - signoff-5
     - 6a6e962 on route-38
     - whole sign-off run with ``--record``, stopped after 92 min at -j 10 before mutants, gatesim, routing and goals, nothing recorded: electrical failed on 3 pins at up to 0.5037 ns of slew; the rest that ran passed, apart from the listed rtl check
     - 
     - 
     - 
     - 
     - 0 DRC
     - 
     - `gate_enables.rst <gate_enables.rst>`_
   * - route-39
     - 3c8e9de
     - GDS; slews held to 0.475 ns in the routed repair; insertion 3.500 ns, skew 0.437 ns at ss; hold buffers 1.480%; +0.071 ns on the update's wires; own checks and equivalence pass
     - +0.264
     - 0
     - +0.021
     - 0
     - 0 router, 0 DRC markers
     - 1,850,029
     - `gate_enables.rst <gate_enables.rst>`_
   * - eco-37
     - ECO of route-39, slew margin alone
     - GDS; 1,010 added, 365 removed, 17 resized, 170 moved
     - +0.016
     - 0
     - +0.020
     - 
     - 0 router, 0 DRC markers
     - 
     - `gate_enables.rst <gate_enables.rst>`_
   * - eco-38
     - 3c8e9de, ECO of route-39
     - GDS; setup aim of 0.05 ns in the routed repair; insertion 3.655 ns, skew 0.488 ns at ss, 141.5 ps at tt (own); 1,020 added, 365 removed, 18 resized, 237 moved; own checks pass
     - +0.035
     - 0
     - +0.020
     - 
     - 0 router, 0 DRC markers
     - 
     - `gate_enables.rst <gate_enables.rst>`_
   * - signoff-6
     - 3c8e9de on route-39
     - whole sign-off run with ``--record``, 105 min at -j 10: SIGNOFF OPEN, 27 passed, open rtl (tool row) and goals (die area), both listed; mutants 27 of 30 and 17 of 20; IR 2.48%; power 441.8 mW; clock-pin slew 121.5 ps at tt
     - +0.298
     - 0
     - +0.012
     - 0
     - 0 router, 0 DRC
     - 1,850,240
     - `gate_enables.rst <gate_enables.rst>`_
   * - signoff-7
     - a5f4c48 on eco-38
     - whole sign-off run with ``--record``, not complete when the layout was committed (80 min at -j 12, nothing recorded): every check that ended passed, electrical and frozen included, apart from slack, which failed on the old ECO setup row of ``signoff/pending`` alone; the slack check alone then passed (45 of 45)
     - +0.167
     - 0
     - +0.008
     - 
     - 
     - 
     - `gate_enables.rst <gate_enables.rst>`_
   * - ci-1
     - f33e036 on a clean clone
     - ``make ci`` with an empty HOME, 67 min: review cases, bad-input checks (``bench_restart_hold_bad`` included), function checks PASS (bench 12 runs in 106 s, mutants 27 of 30 and 17 of 20, coverage 99.65% of lines and 98.49% of branches), synthesis, early sign-off PASS, routing gate PASS, spare report PASS, equivalence of placed and routed netlists proved; setup, hold and cell area as route-39
     - +0.264
     - 0
     - +0.021
     - 
     - 0 router markers, every net routed
     - 1,850,029
     - `testbench.rst <testbench.rst>`_
