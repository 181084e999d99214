Testbench runs for symbols that end early
=========================================

The specification now averages only complete symbols (*EIA specification*, section Error averages). A cut
symbol, one with a carrier error and one during which an APB reset begins are skipped and counted in SETS.
The reference model follows that rule, and the directed review bench, which read the RTL's error banks, has
been replaced by tests of the sign-off testbench that check only at the block's ports. Each of those tests
compares every word of every report, the set that each report carries and SETS with the model.

The bench still has 12 runs. A run names its tests after ``+test=``, separated by commas, and each test
starts from a fresh model with its own resets and bring-up. ``make review_cases`` runs the nine tests of
symbols that end early one at a time through the simulator, each with its verdict line and a time-out of
300 s.

Runs
----

The cycles and wall times are those of the sign-off run of commit f8c6f66.

.. list-table::
   :header-rows: 1
   :widths: 24 58 10 8

   * - Run
     - What it covers
     - Cycles
     - Time (s)
   * - ``test=workload``
     - 8K PP1, 1/4 guard, 256-QAM back to back: ``response_cycles``, input stalls and the +250 us echo
     - 419,890
     - 6.0
   * - ``test=extended``
     - 8K extended at full scale: ``extended_response_cycles``, one symbol of 3,000 cells cut between
       reports 1 and 2, and SETS after it
     - 446,114
     - 6.2
   * - ``test=patterns``
     - Every pattern at one or more sizes, 8K extended included, then 1K PP3 with its pilots at the rounding
       carry of hQ
     - 453,147
     - 6.4
   * - ``test=qam,latency``
     - Every constellation, clipped cells, an error shift changed in mid-stream, then the error set latency,
       with full symbols that end from 3 cycles after to 160 cycles before a report, each followed by a
       cut one
     - 180,553
     - 2.2
   * - ``test=backpressure``
     - Held and random ``res_ready``, a correlator stalled behind a report, a short pass held at its end,
       then reports while a symbol pauses in its middle
     - 280,091
     - 3.2
   * - ``test=apb,resync``
     - Register access, reset values and errors (SETS included), status snapshots, then resynchronization
     - 119,517
     - 1.0
   * - ``test=frames``
     - Frame wraps, closing symbols and a pattern change at l = 59, with short symbols that are skipped,
       and SETS after them
     - 371,536
     - 3.8
   * - ``test=restart``
     - Restarts at chosen passes and positions of a response, and during a held report
     - 299,932
     - 3.2
   * - ``test=echo``
     - Echoes ahead of and behind the main path, a guard of 1,024 bins or more, the error bound without noise
     - 309,078
     - 3.7
   * - ``test=resets``
     - Each reset alone and both together in mid-traffic and in each cycle of a transfer. The APB reset
       cuts into a symbol, which is skipped, and SETS is checked after it
     - 100,631
     - 0.9
   * - ``test=cut_symbol,cut_few,skips,short_symbols``
     - At 4K PP6 (107 groups): symbols of 1,000, 2,000 and 3,300 cells cut by full ones. Single cuts of 1,
       3, 22 and 30 cells between full symbols, two cuts in a row (30 and 30, 30 and 100) and three
       (5, 40 and 2,000). At 1K: carrier errors at cells 400 and 10, a symbol with five cells past K_max,
       a restart whose first symbol is cut, and a cut of the first symbol that would load after it. Bursts
       of 150 symbols of 8 cells and 100 of 20 at 1K, and of 120 of 40 and 120 of 70 at 4K
     - 261,894
     - 3.1
   * - ``test=bank_hold,in_place_cut,cutoff,restart_end,reset_set``
     - At 1K PP6 (27 groups): ten reports held at their first error word across an in-place update and
       released 1 to 870 cycles after its symbol's last cell. An in-place update cut at 20 cells, before
       its first group sum, and at 400 cells, after it. Cuts of 700 cells from 20 cycles before to 30
       cycles after a report's start. Restarts from 1 to 23 cycles after a blending symbol's last cell and
       at the start that cuts a symbol of 600 cells. Core resets from 2 to 26 cycles after an averaged
       symbol's last cell
     - 291,566
     - 3.3

The runs took 43 s in all, and the sign-off check notes that this is over the 40 s of ``design.json``.
The two runs of symbols that end early take 6.4 s of that, and the merged runs take as long as their parts
did, since each test keeps its own bring-up. The 12 runs before this change took 48 s earlier on the same
machine.

The report's bank
-----------------

A symbol that is skipped after it has started to write its set drops the latest set when a report holds
the older bank at the symbol's choice point, and the ports do not show that bank. The bench judges it 40
cycles after each choice point, from the report on ``res_data`` at that cycle:

- no report in progress, or one that carries the latest set, means that the report holds no older bank;
- a report that carries an older set and whose W0 was first valid no later than 7 cycles after the choice
  point started before it, and holds its bank as long as fewer than 2 + NG - 12 of its words have been
  transferred, because the specification lets the read run at most eight words ahead;
- a report whose last error word was transferred 16 or more cycles before the choice point has released
  its bank.

Any other case is unknown. A symbol that the bench plans to skip past its choice point starts only when
the bank is settled, and a report offered meanwhile is held at its first error word until the choice is
judged. A skip past a choice point that stayed unknown fails the run as a bench error. No run has waited
for a settled bank so far, and every in-place update came from a held report.

The bench also checks the set of each report to the cycle. A set is the latest from 30 cycles after its
symbol's last cell (31 when the last group holds a pilot alone), and a report starts 7 cycles before its
W0 is first valid, or earlier while the report before it still had words to send.

Results
-------

On the RTL before the rule (commit b7be983), all nine tests of the bench of commit 60cb2b2 failed at
``make review_cases``. SETS read with ``apb_pslverr`` set, and reports carried the sets of cut symbols,
for example:

.. code-block:: text

   review: cut_symbol FAIL, report 2 at cycle 31834 carries symbol 10, which ended at cycle 32056
   review: cut_few FAIL, report 3 (started cycle 44132) word 2 at cycle 44134: expected 20000000000534ce, got 200000000004c675
   review: restart_end FAIL, report 9 carries the error set of symbol 35, which was not averaged
   review: bank_hold FAIL, read of 00000020: pslverr 1, expected 0

The first version of the new check of a report's set failed once on the merged RTL, in
``test=in_place_cut``: report 9 carried the held set of symbol 34 where the model gave symbol 35. The
model had restored the newest set that was not dropped, while the specification restores the set that the
report held, and every set written since then is lost with the other bank. The model now marks those sets
as dropped, and the run passes.

==============================================  =========================  ===========================
Figure                                          RTL of b7be983             Merged RTL (commit 2ee3663)
==============================================  =========================  ===========================
Tests of symbols that end early passing         0 of 9                     9 of 9
Sign-off bench (bench of commit f8c6f66)        not run                    PASS, 12 of 12 runs
``response_cycles``                             195,478 (earlier bench)    195,478
``extended_response_cycles``                    198,230 (earlier bench)    198,230
``error_set_latency_cycles``                    46 (earlier bench)         46
==============================================  =========================  ===========================

``make review_cases`` passes on the merged RTL, each of the nine tests in about 1 s in the simulator, and
``make review_listed`` passes with no listed miss. ``make review_cases_bad`` inverts error word 5 of the
first report that carries a set in ``test=bank_hold``, and the run fails on it as it must:

.. code-block:: text

   BENCH FAIL bank_hold: report 1 (started cycle 5392) word 5 at cycle 5397: expected 2000030000000a85, got 2000030000000a84

Mutants
-------

The sign-off mutant check on the merged RTL with the bench of commit b9dd180 caught 26 of 30 mutants over
all modules (bar 26) and 16 of 20 in control logic (bar 14), so the listed miss of the mutant bars is
removed from ``signoff/pending``. The same check with the bench of commit f8c6f66, which adds the tests of
reports in a paused symbol and of pilots at the rounding carry, and the extra run past 4,096 responses,
caught 27 of 30 and 17 of 20 in 1,650 s (16 of 20 by the design's own runs alone, which is what binds
at a release). Its survivors are 9, 12, 23, 97, 101 and 105. Five of them are those of run record *Testbench mutant
survivors*: the reset of lane 0, the APB-running synchronizer, the report's word valid, the sequencer's
clock enable and ``stage_q`` loaded every cycle.

Survivor 97 loads the reconstruction's symbol attribute register at every start, not only at a start with
error averaging on. An averaged symbol has at least 853 cells, so no start enters behind it before its own
start has copied the register at stage 22 (*EIA specification*, section Error latency), and a skipped
symbol's attributes are not used. A test with strobes at cell 9 of every 4K symbol, whose tags then change
a few cycles after each start, still passed with the mutant, and no test that the specification allows
tells the two apart.

The sign-off coverage check on the same RTL and the bench of commit 6d1796b reached 99.6% of lines
(1,685 of 1,691) and 98.1% of branches (564 of 575), against bars of 90%.

Not run
-------

No gate-level run or whole sign-off run was made for this record. The bench no longer watches
port 0 of the error banks, so a write to a held bank, an unknown write or a set split across the banks is
caught by the assertions bound in the RTL, or at the ports when it changes a report.
