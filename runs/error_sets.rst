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
