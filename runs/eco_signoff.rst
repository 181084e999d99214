Kit-update ECO on the closing layout
====================================

This run took the kit-update ECO (``make eco eco_views``) to the closing layout of the base, run
route-12, in the build folder of the fourth whole run (run record *Fourth whole sign-off run, on the
closing layout*). The base is not signed off, because its rtl check and the freeze outline's die area stay
open, so the ECO starts from this best routed layout. The scripts are those of run record *Kit-update
ECO, trial on the present routed layout*, with the changes of run record *Kit-update ECO on the closure
layout* and two more:

- After the first route, the ECO extracts its wires with the derived rules and repairs slew, setup and
  hold on them (``repair_on_routed_wires``) with the options of every other ECO repair, which keep cells in
  place. The replacements' output slews of up to 0.54 ns at ss then fall to none over 0.5 ns.
- ``and2_0`` cells are padded like ``conb_1`` in every ECO legalization, as in the base flow.

The derived kit
---------------

``make kit_update`` read the installed technology LEF and extraction rules and wrote the derived ones. One
layer of each group, as read and as written (met1 and met3 in the LEF; in the max rules, ``Metal 3`` is
met2 and ``Metal 4`` is met3, since li1 is ``Metal 1``):

.. code-block:: text

   kit_update: factors met1 x1.15, met2 x1.15, met3 x1.1, met4 x1.1
   kit_update: sky130_fd_sc_hd__nom.tlef:121: met1 40.567E-6 -> 4.6652e-05
   kit_update: sky130_fd_sc_hd__nom.tlef:122: met1 25.7784E-6 -> 2.96452e-05
   kit_update: sky130_fd_sc_hd__nom.tlef:204: met3 40.989E-6 -> 4.50879e-05
   kit_update: sky130_fd_sc_hd__nom.tlef:205: met3 12.3729E-6 -> 1.36102e-05

   installed max rules, Metal 3 OVER 0:  0.14 9.95886e-05 8.66356e-06 0.000832338
   derived max rules, Metal 3 OVER 0:    0.14 0.000114527 9.96309e-06 0.000832338
   installed max rules, Metal 4 OVER 0:  0.3 0.00011051 1.02879e-05 0.000116121
   derived max rules, Metal 4 OVER 0:    0.3 0.000121561 1.13167e-05 0.000116121

Total and coupling capacitance rise by 15% on met2 and 10% on met3, and resistance stays.

The ECO
-------

From ``build/eia/eco/eco.rpt``:

.. code-block:: text

   base: 345 banned instances
   base: setup worst slack 0.036 ns, tns 0.000 ns at ss
   base: hold worst slack 0.097 ns, tns 0.000 ns at ff
   eco: replaced 302 xnor3, 43 xor3
   eco: 0 tree cells resized, clk insertion 3.455 ns at ss before routing
   eco: cells added 912, removed 345, resized 2, moved 0
   eco: nets to reroute 1915, wires taken off 1137
   eco: 0 router violations
   eco: 0 antenna violations
   eco: 0 unrouted nets
   eco: 0 design rule markers
   final: 0 banned instances
   final: setup worst slack 0.037 ns, tns 0.000 ns at ss
   final: hold worst slack 0.096 ns, tns 0.000 ns at ff
   final: hold worst slack 0.326 ns at ss
   final: slew violations 0, capacitance violations 0
   cells_added 925
   cells_removed 345
   cells_resized 5
   cells_moved 0
   cells_changed 1275
   nets_rerouted 2073
   macros_changed 0

The base has no mux4, delay gate or ``clkbuf_16``, so only xor3 and xnor3 were replaced. The counts of
the last block compare the ECO's DEF with the base's: 925 cells added (the 690 replacement stages and the
repair cells), 345 removed (the banned cells), 5 resized and none moved, 1,275 instances changed in all,
and 2,073 nets rerouted, which includes nets whose wires the router moved without an edit.
``make eco`` took 4 minutes 26 seconds with the views: extraction 39 s, edits about a minute, routing
and final extraction about a minute.

Own checks on the ECO
---------------------

``make eco_checks`` ran the base's own checks on the ECO's netlist and database, with the derived rules
for the clock report and the port timing. All passed:

.. code-block:: text

   scan_shift: all 16 chains PASS
   xcheck: PASS, no control output unknown after reset and no assertion failed
   hold_share: PASS, 0.423 % of standard-cell area, limit under 2.0 %
   clock_report: clk at ss, 14695 flop and 24 SRAM clock pins, insertion 3.455 ns (aim 3.40, limit 4.00), skew 0.481 ns (aim 0.45, limit 0.60)
   clock_report: clk SRAM clock pins from 2.995 to 3.405 ns
   clock_report: clk at ff, 14695 flop and 24 SRAM clock pins, insertion 1.281 ns (aim 3.40, limit 4.00), skew 0.166 ns (aim 0.45, limit 0.60)
   clock_report: clk at tt, clock-pin slew 141.2 ps worst at u_avg.resp_number\[9\]$_DFFE_PP_/CLK, 0 pins over 150 ps
   port_timing: ss fft inputs setup against 4.000 ns of latency, 76 paths, worst slack 1.479 ns
   port_timing: ss fft_ready hold against 4.000 ns of latency, 1 paths, worst slack 0.755 ns
   port_timing: ff fft inputs hold against 1.483 ns of latency, 76 paths, worst slack 0.532 ns
   port_timing: ff fft_ready hold against 1.483 ns of latency, 1 paths, worst slack 0.203 ns

``make eco_check_banned`` counted no banned instance in ``build/eia/eco/final.v``, and its bad case, a
netlist with banned cells, failed as it must. ``make eco_equivalence`` proved the placed netlist equal to
the RTL and the ECO's netlist equal to the placed one, register by register, both ``EQUIVALENT (exit 0)``.

First whole sign-off run
------------------------

The first ``signoff run signoff/eia_eco.toml --record`` passed lock, design, size, structure, bench, grid,
coverage, crossings, antenna, placement, macros, equiv and frozen, and then stopped with an error in
parasitics and every check that reads them:

.. code-block:: text

   ERROR parasitics   0 of 1 items passed, 371 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/ss_100C_1v60.spef line 715548, syntax error

Sign-off's extraction wrote net ``_005472_`` with an empty connection section, after ``[WARNING ODB-0395]
cannot order _005472_``, and 42 nets drew ``RCX-0114`` (a net that does not start from a pin). The
net's route is the same in the base's DEF and the ECO's, and the base's sign-off extracts it cleanly. The
difference was the cell LEF: the ECO's configuration named the kit's cell LEF, while the flow and the
base's sign-off read the flow platform's merged cell LEF, whose pin shapes come in another order. Reading
the ECO's DEF with the derived technology LEF and each cell LEF in turn, and extracting with the derived
max rules, gave ``ODB-0395`` on ``_005472_`` with the kit's cell LEF and neither warning with the merged
one. The configuration now names the merged cell LEF beside the derived technology LEF. The run was
stopped there, so drc, lvs, routing, gatesim, mutants, rtl and the rest did not run in it.

Second whole sign-off run
-------------------------

``signoff run signoff/eia_eco.toml --record -j 8`` on commit 55366a9, on the same ECO layout, took 50
minutes. Its verdict:

.. code-block:: text

   SIGNOFF OPEN eia-eco (not signed off): 28 passed; open: rtl, goals; not applicable: rebuilt, levels,
   faults, record

The open checks are those of the base, under the same rows of ``signoff/pending``, since the ECO keeps the
netlist's clock gates and the outline: rtl reports the same 7,294 registers and 8 SRAM selects behind
instantiated clock gates, and goals the freeze outline's die area (6.4e+06 against 5.71e+06 um2). Lines of
the passing checks:

.. code-block:: text

   frozen       ports, pins, pin_order, outline, layer/met5: 0 changes
   frozen       cells_added 925, cells_removed 345, cells_resized 5, cells_moved 0, nets_rerouted 2073
   slack        setup/func/ss_100C_1v60 pass 0.16336 ns, u_report.word_valid[2]$_DFF_PP0_/Q to u_gate_avg.u_cell_copy64/GATE
   slack        hold/func/ff_n40C_1v95 pass 0.085917 ns, u_avg.group_old[23]$_DFF_P_/Q to u_avg.group_old_step[23]$_DFF_P_/SCD
   clocks       port_skew/func/ss_100C_1v60/clk pass 0.18505 ns (at most 0.5), mean 3.083
   clocks       slew/func/tt_025C_1v80 pass 138.41 ps (at most 150); 0 of 14938 pins over
   electrical   slew/func/ss_100C_1v60 pass 0 pins over; worst u_avg.err[0].u_sram.u_macro/addr1[7] 0.03774 ns (at most 0.04)
   ir           drop/VGND pass 2.1789 % (at most 3), 39.2 mV at rebuffer100621 (1581.94, 764.32)
   ir           drop/VPWR pass 2.2504 % (at most 3), 40.5 mV at clock_leaf_259 (1558.02, 767.04)
   drc          deck pass ran 236 KLayout rules
   lvs          top/eia_top pass compared 372776 instances, 193460 nets and 228 ports
   routing      0 of 193359 signal nets open, 0 violations, 0 shorts
   antenna      nets pass 0 nets break an antenna rule
   power        power_mw=423.89

The frozen check's counts equal the ECO's own. The run wrote the ECO's figures to ``runs/signoff.csv``
under ``eia-eco``.

Base and ECO
------------

==========================================  ======================  ======================
Figure                                      Base (route-12)         ECO (eco-1)
==========================================  ======================  ======================
Banned instances                            345                     0
Setup at ss, hold at ff (sign-off)          +0.310 ns, +0.090 ns    +0.163 ns, +0.086 ns
clk insertion, skew at ss (own report)      3.338 ns, 0.490 ns      3.455 ns, 0.481 ns
clk insertion, skew at ff (own report)      1.239 ns, 0.169 ns      1.281 ns, 0.166 ns
Clock-pin slew at tt (sign-off)             130 ps                  138 ps
Port register skew at ss (sign-off)         0.200 ns                0.185 ns
Hold buffers (own check)                    0.423%                  0.423%
Static IR drop, VPWR and VGND               2.19%, 2.12%            2.25%, 2.18%
Port timing, worst (own check)              +0.153 ns               +0.203 ns
Power on the workload at tt                 416 mW                  424 mW
Cell area                                   1,787,720 um2           1,786,805 um2
Wire length                                 7.299e6 um              7.302e6 um
DRC markers, router violations              0, 0                    0, 0
==========================================  ======================  ======================

The base column's timing and drop are on the kit's wires and the ECO's on the derived wires, each as its
own sign-off configuration reads them. By the flow's own timer, the base reads +0.036 ns of setup on the
derived wires in the ECO's first stage and the ECO +0.037 ns in its last, so the update's wire load takes
most of the base's setup margin, and the ECO's repair, which keeps cells in place, holds it there.

What was not run
----------------

The ``--release`` bars were not run in this record. ``make signoff`` was not run as one command: its steps
were run one by one on the same build folder. Run release-1 made both later (run record *Release run from
a clean checkout*).
