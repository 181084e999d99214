Error sets of symbols that end early
====================================

Two directed review runs failed on the RTL of commit 40b84f0 (design review row 27). In ``case=cut_symbol``
a 4K symbol of 1,000 cells is ended by the next start while the reconstruction still has 75 of its groups
to send. The averager picked its banks, count and alpha_e in single registers that the next set's group 0
reloads, and that group 0 arrived one cycle after the last group of the set before. The set of symbol 7
therefore split across the banks at group 102, groups 105 and 106 were written with unknown values, and
the cells of the next symbol that arrived before the reconstruction took it were added into its group 0.
In ``case=short_symbols`` the two attribute slots of the reconstruction were overwritten while a third
symbol was still in its 22 stages, so 37 of 38 sets with 8 cells carried the count of another symbol.

Fix
---

Commit 6037781 changes the reconstruction and the averager as the specification now describes them
(*Error averages*, *Error latency*):

- A symbol holds its slot, with its count, strobe tag, load marker, NG and alpha_e, from its start until
  its last group has been sent. A symbol that starts while both slots are held is skipped with all its
  cells, and a load that it carried passes to the next symbol admitted.
- The accumulator puts each closed group sum into a queue of eight entries, marked with the slot, and
  keeps the last group of an ended symbol in its slot. The sender works through the oldest slot.
- Each group carries its set's attributes, and the averager carries the bank it read, the bank to write
  and alpha_e with every group through its stages.

The cell path is unchanged, so the error latency stays at 24 cycles, and the bench's latency run gives
the same 46 cycles for ``error_set_latency_cycles``.

Figures
-------

Review runs are ``make review_cases``. The function checks are ``signoff run signoff/eia.toml --only
lock,design,bench,coverage,mutants -j 4``, with coverage on the old RTL run alone. Synthesis is ``make
synth`` at aim 0.9 with 4 threads, and placement is ``make layout``, runs place-5a on the RTL of 40b84f0
and place-5b on that of 6037781.

=======================================  ============================  ============================
Figure                                   40b84f0                       6037781
=======================================  ============================  ============================
Review runs passing                      2 of 4                        4 of 4
Bench items                              16 of 16                      16 of 16
Line coverage                            99.51% (1,632 of 1,640)       99.69% (1,628 of 1,633)
Branch coverage                          97.85% (547 of 559)           98.22% (551 of 561)
Mutants caught                           25 of 30                      25 of 30
Cells                                    132,024                       130,435
Registers                                17,043                        17,365
Cell area (um2)                          1,201,848                     1,193,348
Estimate at aim 0.9, worst slack         +0.027 ns (reconstruction)    +0.002 ns (sequencer)
Placed worst setup slack                 +0.734 ns (lane product)      +0.028 ns (reset of sequencer)
Placed cell area (um2), utilization      1,600,314, 61.4%              1,604,784, 61.6%
=======================================  ============================  ============================

The 322 added registers are the queue, the slots' last groups and the averager's carried banks and
alpha_e. Synthesis built about 1,760 fewer buffers, which is why the cell count and area fall. The
estimate's worst path lies in the sequencer, which did not change.

From the review log after the fix::

   review: cut_symbol PASS, 23 sets written, all equal to the model, 6 reports, 6804 words compared
   review: short_symbols 1K, 8 cells: 150 symbols averaged by the model, 38 sets written by port 0
     (1026 writes), 112 dropped, 1 equal to the model; the sums of the named symbol in 38
   review: short_symbols after the restart that closes the last burst: 11 sets and 3 reports judged, 0 misses

The placed worst path of place-5b runs from the ``rst_n`` port through the test-mode bypass of the reset
synchronizers to ``u_seq.group_first`` and the lanes' synchronizers, which read 2.46 to 3.07 ns in
place-5a. No changed logic is near it. The worst data path is 0.648 ns (``u_recon.error_q`` to
``square_low``). A query of the placed database gives 1.60 ns or more at every register of the new logic:
1.75 ns at the accumulator, 1.74 to 2.01 ns at the queue, slots and sender, and 1.60 ns at the averager's
blend.

Open points
-----------

The gate-level simulation, the equivalence check, routing and the whole sign-off run were not made on
this change.

The mutant score stays at 25 of 30, below the bar of 26, and its survivors include the two that the
pending list names (4 and 8). Four drawn mutants lie in the changed code (16, 90 and 99 in the
reconstruction, 105 in the averager), the bench caught all four, and one more (18) was proved to change
no output.

No run sends an 8K symbol cut after its first cells, which sizes the queue. No run skips a symbol that
should load, and none fills the queue. Those three paths rest on the specification's derivation and on
line and branch coverage alone, which shows that each line ran but not that its outcome was checked.
