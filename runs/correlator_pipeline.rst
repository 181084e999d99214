Correlator and pilot pipelines for synthesis margin
===================================================

The netlist of commit 6e7a2a8 met the clock by the synthesis estimate of the layout with 0.009 ns to
spare, but with ideal clocks, wires by fan-out and the synthesis derate of 1.10 its worst slack was
-2.276 ns, and 1,336 of the 2,000 worst endpoints were in the lanes. Layout then sized nearly all of those
paths (run record Freeze outline and cell area growth). The worst lane cones were the sum stage, which
added four split products with their negation and round14 in one cycle, and the one-bit ``sum_first``,
which selected the accumulator input ahead of a 32-bit adder that also fed the result registers. The
pilot unit computed k * h0 and its table lookup in one cycle and its whole de-rotation sum in another,
and the sequencer multiplied the position by the window scale for every issued position.

Changes
-------

Commit a1eaf91 changes the RTL as the specification describes it (Pilot pipeline, Correlator pipeline):

- Each lane gains a term stage and a result stage. The term stage assembles the four products, swaps and
  inverts them by quadrant and folds the low 14 bits of each axis into a 2-bit carry, and the rotate stage
  adds only the high parts. The accumulators are 28-bit sum and carry pairs, updated by one full adder
  per bit in one cycle per sample, and the result stage adds the pair after the last sample. The result
  strobe comes two cycles later. The hand-off overlaps the next pass, so the pass overhead stays zero.
- The input stage computes the pilot's twiddle phase with the h0 that applies to the cell, and finds
  multiples of 3 a stage ahead. The pilot unit adds its last high parts in front of the history's data
  register, so a pilot writes in the same cycle as before and the error latency is unchanged.
- The sequencer steps a sum and carry pair by the window scale with each issued position, in place of
  its two index multipliers. An assertion checks the pair against the product in every cycle of a
  response, and it failed at once in a bench run on a copy of the RTL with the carry shifted in wrong.

Figures
-------

Every figure below comes from ``make synth`` (aim 1.0) or ``make synth SYNTH_AIM=0.9`` with 4 threads on
the RTL of 6e7a2a8 (before) and a1eaf91 (after). Slacks are with ideal clocks at the 1.10 derate, from
``results.rpt`` and ``endpoints.rpt``. Counts and sums of negative slack by unit are over the 2,000
listed endpoints, which at aim 0.9 hold every negative one and at aim 1.0 stop at -0.59 ns (before) and
-0.50 ns (after).

=======================================  ======================  ======================
Figure                                   Before                  After
=======================================  ======================  ======================
Cells, aim 1.0                           122,487                 126,127
Cell area, aim 1.0 (um2)                 1,121,706               1,163,375
Registers                                14,938                  16,506
Worst slack, aim 1.0 (ns)                -2.276 (recon)          -2.105 (recon)
Total negative slack, aim 1.0 (ns)       -2,540                  -2,236
Lanes, aim 1.0: worst                    -2.096                  -1.968
Cells, aim 0.9                           134,751                 135,373
Cell area, aim 0.9 (um2)                 1,174,680               1,201,666
Estimate at aim 0.9                      met, 1.02 ns spare      met, 0.99 ns spare
Worst slack, aim 0.9 (ns)                -1.325 (lane)           -0.932 (recon)
Total negative slack, aim 0.9 (ns)       -444                    -321
Lanes, aim 0.9: worst, count, sum        -1.325, 763, -241.5     -0.815, 634, -155.4
Pilot, aim 0.9                           -0.458, 39, -9.0        -0.770, 77, -20.3
Sequencer, aim 0.9                       -0.969, 10, -4.3        -0.476, 7, -1.7
Averaging, aim 0.9                       -0.262, 13, -1.1        -0.157, 6, -0.3
Input stage, aim 0.9                     +0.251, 0               -0.177, 7, -0.6
Report, aim 0.9                          +0.100, 0               -0.536, 15, -4.7
=======================================  ======================  ======================

By unit, from ``make synth_units`` (cells and cell area in um2, one lane):

==============  ====================  ====================
Unit            Before                After
==============  ====================  ====================
Lane            5,209 / 44,667        5,178 / 47,312
Pilot unit      6,133 / 48,997        5,866 / 48,826
Sequencer       5,290 / 51,298        4,460 / 47,746
Input stage     1,881 / 21,757        1,959 / 23,130
Whole block     123,314 / 1,114,155   120,463 / 1,140,938
==============  ====================  ====================

The testbench (``signoff run signoff/eia.toml --only bench``) passes all 12 runs with 195,478 response
cycles, 198,230 in the extended run, no input stall and 35 cycles of error-set latency, as before. Its
runs took 41 s against 32 s for the RTL of 6e7a2a8, on the same machine under varying load. Coverage passes with
99.5% of lines and 97.9% of branches.

What limits the slack
---------------------

Each lane stage now holds a single operator. Synthesis builds each one from ripple-carry adders until its
estimate of the path reaches the aim, and that estimate carries no derate, so the ideal-clock report shows
the same paths some 10% longer. The worst lane endpoint at aim 0.9 is a 16 x 8 product of the unchanged
product stage, 22 cells deep::

   Endpoint g_lane[6].u_lane.product_q_sin[0][19]$_DFF_P_/D, slack -0.815
       0.553     3.125 ^     29     0.177     0.539  _146783_/A -> Y (sky130_fd_sc_hd__inv_6) _021812_
      10.140   arrival at g_lane[6].u_lane.product_q_sin[0][19]$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)
       9.325   required

Smaller operators did not change that. Products with 5-bit digits of the magnitudes, in the lanes, the
pilot and the window multiply, read -0.69 to -1.13 ns at aim 0.9 in four runs, against -0.82 and -0.84 ns
for the 8 and 7-bit halves, and cost about 770 registers and 17,700 um2 more, so they were dropped.
Copies of the magnitude registers for the I and the Q products, which halve the fan-out of the digit
decoding, read -0.96 ns against -1.13 ns without them, and were dropped for their 390 registers. Units
that no run changed, such as the report and the averaging unit, moved by up to 0.6 ns between runs, so
single differences below that size are not taken as results. At aim 1.0 every such stage reads -1.0
to -2.0 ns.

Not run
-------

Layout, the mutant check, gate-level simulation and the equivalence check were not run on this RTL. The
effect on the cell area after placement is therefore not measured.
