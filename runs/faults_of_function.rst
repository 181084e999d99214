Faults of function after release 1.3
====================================

Seven faults of function were found at the block's ports after release 1.3. Each got a test in the
testbench that failed on the RTL of release 1.3, then a mend of the RTL (and of the reference model where
it shared the fault), and the design was laid out again. The rule of the specification changed for the
first two: the pilots' reference sequence and the echo flags.

Tests on the RTL of release 1.3
-------------------------------

Each test was run alone on the RTL of release 1.3 (the simulator's build of the design's bench). These are
their first failures:

.. code-block:: text

   standard_pilots   2K PP1 1/4: report 1 has main path 767, 6 flags (bin 512 pre, ...), median error
                     average 1363083 and largest 1902388, expected main path 0 and no flag
   single_path       1K PP1 1/8: report 1 flags 6 bins around the single path at bin 18 (bin 12 pre ...
                     bin 17 pre), trailer counts 6 pre and 0 post
   cut_wrong_start   assertion close_finds_room (eia_recon) in the first complete symbol after a cut of
                     100 cells at 1K
   resync_apb_reset  STATUS reads 00000002 at count 18, past the tag 14 of a resync written before
                     presetn, with no resync since
   status_reset      STATUS read 119, ended 73.3 ns after rst_n fell, reads 00000008: core_in_reset
                     without the reset state 0xB
   early_end_error   ERROR reads 00000000 after a write of 1 at cell 1100 and a read at cell 1412 of the
                     cells after the early end
   held_bank_timing  assertion held_bank_kept (eia_avg) at offset 30 of the set's cell K_max before a
                     report start

The held-report case of the averager's assertion cannot arise at one cell per cycle, because the held
report stalls the correlator for longer than the in-place symbol lasts. ``held_bank_timing`` therefore
pauses the in-place symbol for 8,000 cycles, so that the next report waits for it. ``standard_pilots``
signs its pilots with the 256 chips of the standard's table and a PRBS of its own, so it does not depend on
the model, and it needs the flag rule mended as well, because the flat channel's own lobe was flagged.

Causes and mends
----------------

- Reference sequence. The frame PN bit came from an 8-bit register started at 0xFF, and the carrier PRBS
  started at output 0 for every size. The pilot unit and the model now take the chips of the standard's
  table and start the PRBS at 0x37F (48 outputs on) at 8K with normal carriers.
- Echo flags. A bin was outside when d_b exceeded G, so the bins just ahead of the main path inside its
  window lobe carried pre flags. Bins with d_b >= 1024 - L are now inside, with L = ceil(3584 / P). The
  report compares guard, lobe and split one stage ahead of the strength test.
- Cut symbol. In stage 22 of the reconstruction the skip of the cutting start overwrote the cut symbol's
  stop, so the emitter stayed on the dropped symbol. The stop now holds.
- Held resynchronization. It survived an APB reset alone. It is now dropped with the rest of the bundle,
  in the RTL and in the model.
- STATUS core_in_reset. It came straight from the synchronizer while the other fields followed one pclk
  edge later. It now loads on the same edge.
- Carrier error after an early end. Cells behind an early end matched the running position. Every cell
  between a symbol's end and the next start now sets the flag, in the RTL and in the model.
- Held-bank assertion. It forbade the last group writes of the set that a report holds. It now allows
  those writes and only while the report has not read them, and a second assertion holds the report's
  reads in order.

With the mends, all 12 runs of the bench pass (16 of 16 items of ``signoff run --only design,bench``; the
runs take 75 s together, against 64 s before the new tests), and the 12 review cases pass in the event
simulator one at a time (``make review_listed``, no listed miss).

Layout
------

The mended RTL synthesizes to 130,380 cells (1,188,557 um2), 298 more than release 1.3, with 249 ``xnor3``
and 39 ``xor3`` cells for the ECO to replace. The flow and its settings are those of release 1.3, and
every layout run used 8 threads. Run route-32 took it to GDS, and its ECO eco-12 followed:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-31 (release 1.3)
     - route-32
     - eco-11 (release 1.3)
     - eco-12
   * - Setup at ss (flow)
     - +0.232 ns
     - +0.286 ns
     - +0.032 ns
     - +0.091 ns
   * - Hold at ff (flow)
     - +0.111 ns
     - +0.115 ns
     - +0.115 ns
     - +0.118 ns
   * - Insertion, skew at ss (own)
     - 3.486 ns, 0.368 ns
     - 3.601 ns, 0.490 ns
     - 3.646 ns, 0.430 ns
     - 3.750 ns, 0.527 ns
   * - Hold buffers (own)
     - 1.617%
     - 1.249%
     - 1.618%
     - 1.250%
   * - Routed utilization
     - 71.1%
     - 71.4%
     -
     -

The skew grew because the latest pins are now a few registers of the reconstruction and the averager
(``u_recon.symbol_tag[12]`` at 3.601 ns), while most pins meet 3.4 to 3.5 ns. Both stay within the 0.6 ns
limit, and the aim of 0.45 ns is missed on both databases.

Run route-33 stepped the all-layer revision of the ID to 3, which changes the load of one tie cell. The
placement moved, the tree came out with 0.570 ns of skew, and the base missed setup (-0.073 ns, TNS
-0.113 ns at ss), with the ECO's reading of it at -0.202 ns before its repair. The ID went back to 2, and
run route-34 rebuilt the layout of route-32 from the same RTL and flow. Its figures equal those of
route-32 to the last digit, and its ECO is eco-13. The whole sign-off runs below are on route-34 and
eco-13.

Found and left open
-------------------

The work on these faults showed four more weaknesses, which no change here mends:

- The next report can start in the cycle after a report issues its trailer, and the start reloads the main
  path's power, which the trailer is built from four stages later. A trailer that ``res_ready`` holds
  while the next response completes can then carry the next response's A_m. A monitor on a copy of the
  bench saw the next report start one cycle after a trailer's issue twice. No word differed, because A_m
  was the same in that static channel, so no test shows it yet. It was mended later (run record *The
  trailer under a slow result stream*).
- When A_m >> t is 0, every bin is strong and every bin outside the guard and the lobe is flagged (all 155
  outside bins at 1K PP6 with t = 15 and a gain of 500).
- If an APB reset begins in the cycle after a configuration is applied, the input stage does not load its
  ``app_*`` outputs. The pilot unit's carrier start then follows the old size for that symbol, whose
  pilots are written again before the history is ready.
- In the echo test at 1K PP6 with a 1/16 guard, where G >= 1024 and the flags are not valid, the main path
  of a path at bin 0 is reported at bin 1022. Release 1.3 gives the same.

Sign-off
--------

Run signoff-1 is the whole sign-off run on the base of route-34, and signoff-2 the one on the ECO of
eco-13, each with ``--record``, which wrote their figures to ``runs/signoff.csv``::

   signoff run signoff/eia.toml --record -j 8
   signoff run signoff/eia_eco.toml --record -j 14

The base's run took 105 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 896 s
   PASS  bench        16 of 16 items passed, 915 s
   PASS  crossings    7 of 7 items passed, 1349 s
   PASS  coverage     3 of 3 items passed, 1630 s
   PASS  ir           2 of 2 items passed, 3514 s
   PASS  slack        45 of 45 items passed, 3472 s
   OPEN  rtl          4 of 6 items passed, 4340 s
   PASS  drc          3 of 3 items passed, 4648 s
   PASS  gatesim      24 of 24 items passed, 5719 s
   PASS  mutants      2 of 2 items passed, 6286 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN eia (not signed off): 27 passed; open: rtl, goals; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.340 ns at ss and hold slack +0.111 ns at ff, the drop 2.46% on VPWR and 2.39% on VGND,
the clock-pin slew at tt 122 ps and the power on the workload 447.5 mW. The mutant check catches 27 of
30 (bar 26) and 17 of 20 in control logic (bar 14), and the coverage reaches 99.7% of lines and 98.1% of
branches with the design's own bench. The rtl check fails without the retimed list, as on release 1.3,
and the die area is that of the first outline; ``signoff/pending`` lists both. The equivalence checker
proves the placed netlist equal to the RTL and the routed netlist equal to the placed one.

The ECO's run took 76 minutes and ended ``SIGNOFF OPEN eia-eco (not signed off): 28 passed; open: rtl,
goals``. Its frozen check passes 5 of 5 against the base. Setup slack is +0.151 ns at ss and hold slack
+0.108 ns at ff, the drop 2.52% on VPWR and 2.45% on VGND, the clock-pin slew at tt 128 ps and the power on
the workload 456.7 mW. Its mutant, coverage, gatesim, DRC and LVS checks pass
as on the base. The own checks pass on both databases, and the equivalence checker proves the ECO's
netlist equal to the base's placed netlist.
