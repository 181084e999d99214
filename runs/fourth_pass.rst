Fourth whole sign-off run, on the closing layout
================================================

This run took the closing layout of the base, run route-12 of the runs table, through the whole
``signoff run signoff/eia.toml --record`` and the own checks. The layout was built from commit 29d9ebc
(RTL 7233c31) on a replaced machine, with the build folder empty: synthesis (3 minutes 43 seconds),
``make layout`` (71 seconds) and ``make route`` (305 seconds, with the GDS and views). Every
figure of the flow came out as on run route-12 of the session before, so the layout repeats exactly at
the pinned thread counts. The sign-off run took 64 minutes on 8 cores, while other runs had the
remaining cores. Its verdict:

.. code-block:: text

   SIGNOFF OPEN eia (not signed off): 27 passed; open: rtl, goals; not applicable: frozen, rebuilt,
   levels, faults, record

Both open checks stand in ``signoff/pending``:

.. code-block:: text

   OPEN  rtl    fail registers: 7294 of 14930 registers' next states differ from the RTL: g_lane[0].u_lane.phase[0], ...
                fail macros: 8 of 704 macro inputs differ from the RTL: u_avg.err[1].u_sram.u_macro/csb0, ...
   OPEN  goals  fail die_area_um2: 6.4e+06 (at most 5.71e+06)

The rtl check reports the same registers as in the third run, all behind an instantiated clock gate,
while its clocks item proves every register's clock. Its 'tool:' row stands, with the equivalence
checker's two-step proof in its place. The die area stays on the first outline, since the freeze outline
did not route in four attempts (run record *Freeze outline and cell area growth*). The record check wrote
the run's figures to ``runs/signoff.csv``, which it does with ``--record`` instead of comparing them. The
file came out unchanged, since the first run on this layout had written the same figures.

Lines of the passing checks that carry the specification's targets:

.. code-block:: text

   slack        setup_slack_ns=0.30976 hold_slack_ns=0.090353 timed_endpoints=72627
   ir           drop/VGND pass 2.1244 % (at most 3), 38.2 mV at clock_leaf_1027 (1587.46, 764.32)
   ir           drop/VPWR pass 2.1946 % (at most 3), 39.5 mV at clock_leaf_259 (1558.02, 767.04)
   clocks       port_skew/func/ss_100C_1v60/clk pass 0.19961 ns (at most 0.5), mean 2.959
   clocks       slew/func/tt_025C_1v80 pass 129.96 ps (at most 150); 0 of 14938 pins over
   electrical   slew/func/ss_100C_1v60 pass 0 pins over; worst u_avg.err[0].u_sram.u_macro/addr1[7] 0.03739 ns (at most 0.04)
   electrical   port_buffers pass 0 ports meet logic with no buffer or pad between
   drc          deck pass ran 236 KLayout rules
   lvs          top/eia_top pass compared 371916 instances, 192880 nets and 228 ports
   antenna      nets pass 0 nets break an antenna rule
   mutants      all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants      control pass 80 % (at least 70), 16 of 20 caught
   power        power_mw=415.52

Changes since the third whole run
---------------------------------

Three changes of the flow came after the third whole run (run route-9), besides the setup repairs that
keep logic and pin order (run route-10, in run record *Third whole sign-off run, on the closure layout*).

- ``npc.2``. Every one of the 24 markers of the third run stood at an ``and2_0`` cell where it abutted an
  ``o21ai_0``, ``buf_1`` or ``clkbuf_1``. The flow now pads ``and2_0`` by a site on each side, as it pads
  ``conb_1``, in every legalization from the first detailed placement on and in the ECO. On that flow
  (run route-11, commit 079aca9) the layout routed with setup +0.179 ns at ss and hold +0.098 ns at ff.
- Port hold at ff. The own port-timing check on route-11 read -0.004 ns of hold at ff on ``fft_ready``
  against the neighbours' clock, whose latency at ff is 1.49 ns where this block's own insertion is
  1.24 ns. Hold repair on the global routes now asks 0.3 ns more on that port alone (commit 5fa771b).
  It then reads +0.153 ns at ff and +0.609 ns at ss.
- Wiring of the ECO. The repair on routed wires takes the setup repair options of its caller, so that the
  ECO can keep cells in place (commit 5af3143). The base flow's options stay as they were.

The first whole run with ``--record`` on the layout of route-12, made before the machine was replaced,
passed drc, with no ``npc.2`` marker left, but failed it on the pending row ``eia:drc:rule/npc.2``, under
which nothing failed any more. It wrote ``runs/signoff.csv``. Its log went with the machine, so its
other lines are not quoted here. The row and the record row were then taken off the pending list.

Flow figures
------------

From ``build/eia/reports`` of route-12:

.. code-block:: text

   route_global: 0 gcell edges over capacity
   route_global: setup worst slack -0.508 ns, tns -25.851 ns at ss
   route_repair: setup worst slack 0.198 ns, tns 0.000 ns at ss
   route_repair: slew violations 0, capacitance violations 0
   finish: 0 antenna violations
   finish: 0 wiring faults
   finish: 0 unrouted nets
   finish: 0 design rule markers
   final: setup worst slack 0.198 ns, tns 0.000 ns at ss
   final: hold worst slack 0.100 ns, tns 0.000 ns at ff
   final: hold worst slack 0.310 ns at ss
   final: slew violations 0, capacitance violations 0

Own checks
----------

``make own_checks``, ``check_port_timing_bad``, ``check_clock_slew_bad`` and ``report_utilization`` ran on
this layout. All passed, and both bad cases failed as they must.

.. code-block:: text

   scan_shift: all 16 chains PASS
   xcheck: PASS, no control output unknown after reset and no assertion failed
   hold_share: PASS, 0.423 % of standard-cell area, limit under 2.0 %
   clock_report: clk at ss, 14695 flop and 24 SRAM clock pins, insertion 3.338 ns (aim 3.40, limit 4.00), skew 0.490 ns (aim 0.45, limit 0.60)
   clock_report: clk SRAM clock pins from 2.881 to 3.280 ns
   clock_report: clk at ff, 14695 flop and 24 SRAM clock pins, insertion 1.239 ns (aim 3.40, limit 4.00), skew 0.169 ns (aim 0.45, limit 0.60)
   clock_report: clk at tt, clock-pin slew 133.7 ps worst at u_report.number\[10\]$_DFFE_PP_/CLK, 0 pins over 150 ps
   port_timing: ss fft inputs setup against 4.000 ns of latency, 76 paths, worst slack 1.461 ns
   port_timing: ss fft_ready hold against 4.000 ns of latency, 1 paths, worst slack 0.609 ns
   port_timing: ff fft inputs hold against 1.485 ns of latency, 76 paths, worst slack 0.565 ns
   port_timing: ff fft_ready hold against 1.485 ns of latency, 1 paths, worst slack 0.153 ns
   start_utilization: 41.88 % against the target of 56.0 %, reported only
   utilization: place_repair.odb, cells 1529077 um2 and taps 44881 um2 over 2678326 um2 outside macros and halos, 58.8%
   utilization: final.odb, cells 1787536 um2 and taps 44881 um2 over 2678326 um2 outside macros and halos, 68.4%

The skew of 0.490 ns at ss meets the 0.6 ns limit and misses the design's aim of 0.45 ns. The clock-pin
slew at ss, 219 ps, is reported only, since the specification holds it at tt.

Continuous integration, rehearsed on a clean clone of commit 29d9ebc with an empty home folder, passed in
31 minutes on four cores while this run had the rest: every bad input failed, lock, design, bench,
coverage and mutants passed, the early run on the placed DEF passed, the route gate passed, and both steps
of the equivalence proof ended ``EQUIVALENT (exit 0)``.

Before and after
----------------

=====================================  ========================  ========================
Figure                                 Third whole run           This run
=====================================  ========================  ========================
Setup at ss in func (sign-off)         +0.253 ns                 +0.310 ns
Hold at ff (sign-off)                  +0.096 ns                 +0.090 ns
Port register skew at ss               0.20 ns                   0.20 ns
Clock-pin slew at tt (sign-off)        135 ps                    130 ps (limit 150 ps)
Insertion, skew at ss (own report)     3.410 ns, 0.551 ns        3.338 ns, 0.490 ns
Insertion, skew at ff (own report)     1.243 ns, 0.162 ns        1.239 ns, 0.169 ns
Hold buffers (own check)               0.463%                    0.423%
Port timing, fft_ready hold at ff      +0.036 ns                 +0.153 ns
SRAM address pin slew at ss            0.0374 ns                 0.0374 ns (limit 0.04 ns)
DRC markers                            24 npc.2                  0
Static IR drop, VPWR and VGND          2.11%, 2.08%              2.19%, 2.12%
Power on the workload at tt            418 mW                    416 mW
Routed cell area, utilization          1,806,469 um2, 69.1%      1,787,536 um2, 68.4%
Wire length                            7.60e6 um                 7.30e6 um
Checks passed                          26                        27
=====================================  ========================  ========================

Release bars
------------

``signoff run signoff/eia.toml --release -j 8`` on the same layout, with its own output folder, took 65
minutes:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.4e+06 (at most 5.71e+06) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eia (not signed off): 28 passed; failed: rtl, goals; not applicable: frozen, rebuilt,
   levels, faults

Every check that passed in the whole run passed again, and the record check found the run's figures within
2% of ``runs/signoff.csv``. The two open items fail, as the release bars require of any item on the
pending list.

What was not run: ``make signoff`` as one command. Its steps were run one by one on the same commit and
build folder instead, with ``--record`` added to the sign-off run. Run release-1 ran it later as one
command (run record *Release run from a clean checkout*).
