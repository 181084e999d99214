Error sets of symbols that end early
====================================

The directed review runs (``make review_cases``) added for design review rows 25 to 27 found a fault of
function in the error averaging. A symbol that the next symbol's start ends early has a defined outcome
in the specification (*Pilot unit*: it ends at the next start, and *Reconstruction*: S_g is 0 for a group with no data cell),
but the RTL gets it wrong:

.. code-block:: text

   review: cut_symbol FAIL, 2 sets split across the error banks, the first: port 0 wrote group 102 of the
   set of symbol 7 to bank 0 (err_select0_n[0] low) at cycle 21933, after its groups 0 to 101 went to bank 1;
   4 port 0 writes with unknown bits; 0 reports carry error words that port 0 did not write for their set

After a 4K symbol of 1,000 cells, 75 of its groups are still to be sent when the next symbol starts. The
averager picks its banks, count and alpha_e in single registers that the next set's group 0 reloads, and
that group 0 arrives one cycle after the last group of the set before. The set therefore splits across
the banks at group 102, groups 105 and 106 are written with unknown values, and the cells of the next
symbol that arrive before the reconstruction takes it are added into its group 0 (468,813 where the model
gives 421,988). Report 2 differs from the model in 8 of 107 error words. Runs of symbols shorter than the
number of groups (``case=short_symbols``) fail the same way, and also overrun the reconstruction's two
attribute slots. The RTL of release 1.0 (commit 7233c31) fails both cases in the same way, so the fault
predates the pipelining. The testbench never sends a symbol that ends early.

The RTL of release 1.1 keeps the fault. It stands in ``signoff/pending`` as ``review_cases``, and
``make review_listed`` in continuous integration passes only while exactly the three listed cases fail.

Attempted fix
-------------

Commit 6037781 (on a side branch, in the history through merge 57bca4a, whose tree is that of main) kept a
symbol's attributes in its slot until its last group was sent, queued closed group sums in eight entries,
skipped a symbol that found both slots held, and carried the banks, count and alpha_e with every group
through the averager. It passed all four review runs and the testbench, and was taken through layout as
runs place-5b and route-15:

=======================================  ============================  ============================
Figure                                   40b84f0 (release 1.1 RTL)     6037781 (attempt)
=======================================  ============================  ============================
Review runs passing                      2 of 4                        4 of 4
Testbench items (sign-off bench)         16 of 16                      16 of 16
Mutants caught                           25 of 30                      25 of 30
Synthesized cells, registers             132,024, 17,043               130,435, 17,365
Synthesized cell area (um2)              1,201,848                     1,193,348
Placed worst setup slack                 +0.734 ns                     +0.028 ns (``rst_n`` recovery)
Routed setup, hold (own report)          +0.558, +0.085 ns (route-14)  +0.265, +0.079 ns
Clock skew at ss (own report)            0.590 ns (route-14)           0.620 ns, over the 0.6 ns limit
=======================================  ============================  ============================

The attempt was then worked through by case, with the RTL and the specification only. Four faults were
shown in simulation with a copy of the review bench:

- A full symbol after a symbol that the next start cuts within 1 to 22 cells is skipped (4K and 8K
  extended), because a slot is checked at the pipeline's entry but freed only when the symbol's last group
  has left stage 22. Symbol 9's set then differs from the model, and report 2 in all 107 error words.
- Two cut symbols in a row (30 or 100 cells at 8K extended) also make the next full symbol find both slots
  held, and a set can wait 437 cycles for the set before it, against the NG + 30 that the new text gave.
- A cell that meets a full queue is added into the open group, which breaks the definition of S_g. Cells
  in carrier order do not reach it on their own, but the two-cut case above would need a deeper queue.
- The latency assertions check that a cell reaches the accumulator, not that it lands in its own group.

The write rate of port 0 (one group a cycle) bounds how fast error sets can be written, so symbols that end
early must either be skipped by a stated rule or queued to a stated depth. That rule has to be chosen in
the specification and reviewed before the RTL, as the pipeline changes were. The attempt was not taken
into main, and the skew of its route shows that such a change must also go through the clock tree again.

The review bench now has a case for the first two faults, ``case=cut_few``: at 4K, symbols of 3 and of 22
cells after a full one, and two of 30 cells in a row, each followed by full symbols. It fails on the RTL of
release 1.1 (4 sets split across the banks, the first at group 106 of symbol 7, cycle 24,273) and on the
attempt (21 misses, the first the set of symbol 10, group 0, 337,784 where the model gives 370,469), while
``case=cut_symbol`` passes on the attempt. It is listed beside the other two misses.

What was not run
----------------

The attempt had no gate-level simulation, equivalence proof, ECO or sign-off run. No review case fills
the attempt's queue or cuts an 8K extended symbol.

The averaging rule
------------------

The specification now says which symbols are averaged (*EIA specification*, section Error averages). Only
a complete symbol is averaged: cells k = 0 to K_max in sequence, ending with its cell K_max. A cut
symbol, a symbol with a carrier error and a symbol during which an APB reset begins are skipped, change no
average and are counted in the new SETS register. The reconstruction drops a skipped symbol's remaining
group sums instead of sending them, so no set ever waits for another and there is no queue of sets. Closed
group sums of a complete symbol arrive at least 31 cycles apart, so one held sum beside the open one is
enough. The only set that a skip can damage is one that the averager updates in place while a report holds
the older bank. That set is dropped and the older set becomes the latest again.

A review of the rule, with the requirements and the specification only, worked the cases of the fix
attempt and the cuts of 1, 3, 22 and 30 cells, two and three cuts in a row, a cut 8K extended symbol, the
report cut-off, restarts and resets in a set, and in-place updates. It found eight faults, which are rows
29 to 36 of the design review: a report that could start while a set was updated in place, a skip
boundary that the ports could not show, the report's NG after a restart, no stated cycle at which a set
becomes the latest, the priority on port 1, history phase bits set by cut symbols, two readings of "cell
K_max", and wording. The specification was fixed for all of them before the bench was written against it.

The RTL of commit 1a3ac5a follows the rule. The input stage marks a cut, the first carrier error or the
start of an APB reset as a skip and counts averaged and skipped symbols. The reconstruction carries the skip
through its 22 stages with the cells, stops the group emitter on a dropped symbol that it owns and tells
the averager, which hands the latest set back to the older bank when the dropped set was written in place.
One attribute register replaces the two slots, because an averaged symbol has at least 853 cells and no
other start can enter behind it within 21 cycles. Assertions hold the cell latency and the landing in its
own group, room for every closing group, group order, a set's first group finding the averager's pipeline
empty, no port 0 write to the bank that a report holds, and no unknown write.

Synthesis
~~~~~~~~~

``make synth`` at 0.9 of the period with 4 threads (run synth-2), against the synthesis of release 1.1
(build of run release-2). Estimate slacks are with ideal clocks at the 1.10 derate over the 2,000 listed
data endpoints, which stop at +0.429 ns (before) and +0.268 ns (after). Cells and area by unit come from
``make synth_units`` on both RTLs.

=======================================  ==============================  ==============================
Figure                                   a89de62 (release 1.1)           1a3ac5a
=======================================  ==============================  ==============================
Cells, registers                         132,024, 17,043                 129,879, 17,120
Cell area (um2)                          1,201,848                       1,181,499
Estimate at aim 0.9                      met                             met, 0.994 ns unused
Register file, cells and um2             772, 13,270                     888, 15,481
Input stage                              2,042, 23,653                   2,126, 24,868
Pilot unit                               5,837, 48,429                   5,893, 48,568
Pilot history                            3,455, 39,170                   3,510, 39,365
Sequencer                                4,527, 48,000                   4,420, 47,260
Lane (one of 12)                         5,543, 48,632                   5,543, 48,632
Reconstruction                           33,318, 287,628                 32,395, 282,784
Averaging                                5,993, 73,527                   6,064, 73,851
Report                                   2,131, 33,523                   2,099, 33,142
Worst data slack: lanes                  -0.658 (324 below 0)            -0.734 (579)
Reconstruction                           -0.790 (307)                    -1.070 (432)
Pilot unit                               -0.154 (7)                      -0.535 (67)
Input stage                              above +0.429                    -0.466 (24)
Sequencer, averaging, report             -0.037, -0.101, -0.110          -0.171, -0.004, above +0.268
=======================================  ==============================  ==============================

The register file grows by the SETS register and its snapshot, and the input stage by the skip and count
logic. The averaging unit is nearly unchanged, and the reconstruction lost the second attribute slot. The
estimate's worst paths moved in logic that the change did not touch (the tap products of the
reconstruction, the lanes' twiddle products, the pilot strip behind the input stage's settings), so they
come from the synthesis mapping the whole netlist differently, and the layout repairs them: placement ends
at +0.703 ns.

Layout
~~~~~~

Route-19 took the new netlist through the flow as it stood (placement +0.703 ns at 60.9%). A
``signoff run --only`` of 20 checks (size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions)
passed on it, with setup +0.659 ns and hold +0.084 ns. Route-20 is the same netlist with the clock balance
on the routed wires (run record *Clock skew on the routed layout*), and eco-4 its kit-update ECO. Every own check passes
on both.

=======================================  ======================  ======================  ======================
Figure                                   route-19                route-20                eco-4
=======================================  ======================  ======================  ======================
Setup, hold (flow report, ns)            +0.510, +0.091          +0.535, +0.090          +0.273, +0.094
Clock insertion, skew at ss (ns)         3.396, 0.480            3.331, 0.285            3.466, 0.306
Clock-pin slew at tt (ps)                129.9                   124.5                   134.1
Hold cells, share of cell area           not read                0.850%                  0.851%
Router, antenna, DRC                     0, 0, 0                 0, 0, 0                 0, 0, 0
=======================================  ======================  ======================  ======================

The ECO replaced 38 xor3 and 190 xnor3 cells and changed 851 instances by its own count (617 added, 228
removed, 6 resized), rerouting 1,768 nets. No whole sign-off run was made on route-20 or eco-4 in this
record.
