Clock-gate enables and the kit-update ECO
=========================================

The ECO of the base laid out for the trailer mend missed setup at sign-off (run signoff-4, -0.071 ns at six
endpoints), while the ECO of the base before it had met setup with +0.151 ns (signoff-2). The failing
endpoints were enables of clock-gate copies, of the pilot history (three copies), of the report unit, and a
lane's carry register:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.070693 ns (at least 0), u_seq.position[0]$_DFFE_PP0P_/Q to
        u_gate_hist.u_cell_copy29/GATE; 6 of 39357 endpoints miss, by 0.2466 ns in all

Cause
-----

Each gate copy sits among the registers that it clocks, and its clock pin sees the clock about 1.5 ns
before them at ss: the gate's own delay, a delay cell in front of the leaf and the leaf (0.56, 0.45 and
0.31 ns below the copy of the sequencer's gate that clocks the path's start). An enable must therefore
reach every copy 1.5 ns before the end of the cycle, and the copies of one gate spread over the unit's
whole area. Three enables were built from logic that sits late in the cycle:

- The history's enable held the sequencer's issue, which compares the position count against the last
  position. On the path above the comparison and the issue logic took 3.7 ns, and a chain of ten repeaters
  took 3.5 ns more from x = 785 um to a copy at x = 2,909 um, at the east end of the north row.
- The report's enable held ``res_valid && res_ready``, so the input delay of 4.5 ns of ``res_ready`` and a
  2.5 mm route from the east edge to the report unit came before the gate. The placement puts the report
  unit next to the averaging unit's memories, west of the die's centre.
- The averaging unit's enable held the report's start, release and reads, which are built from the report's
  queue fill and a comparison of the word index (shown once the first two were mended, below).

On route-35 the base reads +0.14 to +0.26 ns at these endpoints on the kit's wires and down to -0.14 ns on
the kit update's wires before any edit. The ECO's repair cannot grow cells in the full rows of the west
half or delay the gates' clock without passing the clock-pin slew limit. The lane's carry register missed
in the ECO behind a chain of five small slew buffers, four of which the ECO's repair had added; in the base
every lane's carry register keeps +0.23 ns or more.

Runs
----

Run route-36 was a trial of the flow alone. It repaired setup after the tree, at global route and on the
routed wires on the kit update's wire values at ss (layer values in the estimates, the update's extraction
rules on the routes), so that the base would keep the slack that the update takes. It started from the
placement of route-35, with the scripts of commit 88b267e changed in a copy. The routed repair did not
converge: its first round left -0.583 ns at 45 endpoints on the update's wires, and after that round was
routed the second found 127 failing endpoints and -1.462 ns at ``u_recon.scaled_i[13][31]``, in the crowded
rows of the reconstruction. The run ended at -0.302 ns on the kit's own wires and -0.603 ns on the update's,
with 21 slew misses and 3 wiring faults, so the change was dropped.

The mend is in the RTL, so that every enable comes from registers through a few gates (commit 6a6e962):

- The sequencer keeps its last-position flag in a register beside the position count, loaded with the
  comparison of the next position. An assertion holds the flag equal to the comparison whenever a position
  can issue.
- The report's output handshake and its report counter run on the free clock, so ``res_ready`` leaves the
  report's enable. The registers that stay on the gated clock change only on a queue write or an output
  load, and an assertion holds that neither happens while the enable is low.
- The averaging unit wakes on a waiting response and for the whole of a report, in place of the report's
  start, release and reads. Each of those lies inside one of the two, and an assertion holds that each
  finds the unit's clock enabled.

Each assertion was seen to fail on a copy of the RTL with a fault put in: the flag loaded with a strict
comparison (``eia_corr_seq.sv`` line 267), the averaging unit's enable without the two new terms
(``eia_avg.sv`` line 199), and the report's enable without the queue fill (``eia_report.sv`` line 126). Each
copy failed every run of ``signoff run --only lock,design,bench`` on its assertion. The mended RTL passes
the testbench (16 of 16 items, the design's runs took 83 s) and the 13 review cases.

Run route-37 laid out the sequencer and report changes alone, from an uncommitted copy of the RTL. Its base
read +0.013 ns, with the averaging unit's gate copies as the four worst endpoints, from
``u_report.queue_count[0]`` through the report's read condition. Its ECO (run eco-35) read -0.176 ns, with
the averaging unit's gate copies as the only failing endpoints. Run route-38 added the averaging unit's
change, with the flow unchanged: +0.263 ns on the base and +0.070 ns on the update's wires before the
edit, and its ECO (run eco-36) read +0.067 ns.

No clock-gate enable of the history, the report or the averaging unit is then among the base's endpoints
within 0.5 ns of zero, which are seven: a reconstruction register (+0.26 ns), a copy of the sequencer's
gate (+0.36 ns), the report counter (+0.39 ns), two more reconstruction registers, a lane's carry register
(+0.46 ns) and ``res_data[2]`` (+0.46 ns). After the ECO the worst are reconstruction registers and the
sequencer's gate copy (+0.14 ns).

Slews
-----

The whole sign-off run on route-38 (signoff-5) failed ``electrical`` on three pins of one net, a
``clkbuf_4`` driving 0.10 pF of wire, which the flow read under 0.49 ns:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst _191473_/A_N 0.5037 ns (at most 0.5),
              antload67/A 0.5033 ns (at most 0.5)

Every other check that it reached passed, slack (45 of 45) and ir included, apart from the listed rtl
check. It was stopped before mutants, gatesim, routing and goals, since the base had to change. An
ad-hoc timing of the ECO of route-38 on its extracted wires read two pins over 0.5 ns (one on the scan
enable's tree, which sign-off holds constant) and 76 over 0.48 ns. The repairs on the
routed wires now hold slews to 0.475 ns, 5% under the limit, in the base and in the ECO, and the ECO's
routed repair aims at 0.05 ns of setup (commit 3c8e9de). Run route-39 redid the base from its repair on
the routed wires, whose first round buffered 15 nets and resized 14 cells for slew, and an ad-hoc timing
of its extracted wires reads no pin over 0.475 ns. Its ECO
read +0.016 ns with the slew margin alone (run eco-37) and +0.035 ns with the setup aim as well (run
eco-38), which is the ECO that this checkout builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-35, eco-34
     - route-39, eco-38
   * - Synthesized cells, banned cells
     - 130,060, 241 ``xnor3`` and 50 ``xor3``
     - 129,692, 292 ``xnor3`` and 73 ``xor3``
   * - Base setup, hold (flow)
     - +0.117 ns, +0.075 ns
     - +0.264 ns, +0.021 ns
   * - Base setup on the update's wires, before the edit
     - -0.168 ns
     - +0.071 ns
   * - Base insertion, skew at ss (own)
     - 3.567 ns, 0.401 ns
     - 3.500 ns, 0.437 ns
   * - ECO setup, hold (flow)
     - -0.130 ns, +0.066 ns
     - +0.035 ns, +0.020 ns
   * - ECO insertion, skew at ss
     - 3.745 ns, 0.488 ns
     - 3.655 ns, 0.488 ns
   * - ECO cells added, removed, resized, moved
     - 789, 291, 75, 1,780
     - 1,020, 365, 18, 237
   * - ECO nets routed again
     - 9,777
     - 4,606

The hold figure of the flow, +0.021 ns, is the scan input ``scan_in[1]`` at the scan data pin of
``u_recon.scale_energy[2]`` at ff, behind one hold buffer. Sign-off times that path in mode shift and
reads +0.012 ns there, which is the smallest hold slack of the base. In mode func the smallest is +0.124 ns.

Sign-off
--------

Run signoff-6 is the whole sign-off run on the base of route-39, with ``--record``, which wrote its figures
to ``runs/signoff.csv``::

   signoff run signoff/eia.toml --record -j 10

.. code-block:: text

   SIGNOFF OPEN eia (not signed off): 27 passed; open: rtl, goals; not applicable: frozen, rebuilt, levels,
   faults, record

Both open items are listed in ``signoff/pending``: the rtl check, which does not follow the registers behind
the clock gates (4 of 6 items, 6,904 of 17,145 next states), and the die area of the freeze outline. It took
105 min, part of it beside the own checks on the same layout. The mutant survivors are the six of signoff-3.

Run signoff-7 is the whole sign-off run on the ECO of eco-38, with ``--record``, started with the row
``eia-eco:slack:setup/func/ss_100C_1v60`` of the old ECO still in ``signoff/pending``::

   signoff run signoff/eia_eco.toml --record -j 12

By the time this layout was committed, 80 min in, every check that had ended passed (lock, design, size,
structure, equiv, bench, frozen 5 of 5, coverage, crossings, grid, electrical 19 of 19, parasitics,
corners, placement, exceptions, clocks, constrained, sdc, lvs, antenna and macros), apart from slack. Its
slack check failed on that row alone:

.. code-block:: text

   FAIL  slack        45 of 46 items passed
         fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
              eia-eco:slack:setup/func/ss_100C_1v60: remove the row

Its setup report reads +0.1665 ns at worst, at a copy of the sequencer's gate (from
``g_lane[1].u_lane.result_done``), then +0.168 ns at the report counter and at ``u_recon.level_i[3]``. Hold
reads +0.0077 ns at worst, the scan input ``scan_in[1]`` at the scan data pin of
``u_recon.scale_energy[2]``. With the row taken out, the slack check run alone (``signoff run
signoff/eia_eco.toml --only slack``, 758 s) passes 45 of 45 items with setup +0.16652 ns and hold
+0.00769 ns. The run's power, ir, drc, rtl, routing, gatesim and mutants checks had not ended and nothing
was recorded, so ``runs/signoff.csv`` still holds signoff-4's figures for ``eia-eco``. The ECO's sign-off
on this layout is not complete.
