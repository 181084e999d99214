Testbench mutant survivors
==========================

The testbench is the 12-run bench of ``design.json`` (``eia_tb``), which checks every report word, register
read and port rule against the reference model and the interface description. The sign-off configuration
adds one more run of the same bench as an extra bench, ``test=count_wrap``. The sign-off command's mutant
check draws 30 mutants over all modules and 20 in control logic from the RTL, runs the benches on each, and
counts a mutant as caught when some run fails or hangs.

You can repeat the runs from the repository's root::

   signoff run signoff/eia.toml --only mutants -j 4 --out OUT
   signoff run signoff/eia.toml --only bench -j 4 --out OUT
   signoff run signoff/eia.toml --only coverage -j 4 --out OUT

To run one test alone, build the bench as the bench check does and give it ``+test=NAME``.

Results
-------

The first two mutant runs below took the frozen RTL of commit 7233c31. The pipelined RTL of commit b7be983
moved the draw, and the unchanged bench then caught 25 of 30, one under the bar. Survivors 4, 8 and 93 of
that draw are reached by legal inputs. The third run took commit 0a183c2, which holds the averaging rule
for complete symbols (commits aad9f49 and 1a3ac5a) and the three tests described below. The changed
expressions moved the draw again, so some numbers differ from those of b7be983.

==============================  =======================  =======================  ==========================
Figure                          Bench of b230d78         Bench of 9b33716         Bench of 0a183c2
==============================  =======================  =======================  ==========================
RTL                             7233c31                  7233c31                  0a183c2
Mutants, all modules            27 of 30 (90%), bar 26   27 of 30 (90%), bar 26   27 of 30 (90%), bar 26
Mutants, control logic          15 of 20 (75%), bar 14   16 of 20 (80%), bar 14   17 of 20 (85%), bar 14
Survivors                       10, 12, 19, 93, 97,      10, 12, 19, 93, 97,      9, 12, 23, 97, 101, 105
                                100, 102, 107            100, 107
Bench                           12 runs pass             12 runs pass             12 runs and the extra
                                                                                  run pass
Line and branch coverage        99.5%, 97.3%             99.5%, 97.9%             99.3%, 97.6%
==============================  =======================  =======================  ==========================

The run of 0a183c2 (``so_mut``, 1,779 s with 4 jobs) reports that control logic reaches 80% (16 of 20) by
the design's own bench alone, which is the figure that binds at a release, because an extra bench does not
count there. Mutant 93 of that draw is caught only by the extra run. The row of the mutant check in the
sign-off pending list is removed, because both bars are met.

The bench check of the same commit (``so_bench``) passes the 12 runs, which took 45 s together, and notes
that this is over the 40 s of ``design.json``. The bench printed 195,478 response cycles, 198,230 in the
extended run, no input stall and 79 cycles for ``error_set_latency_cycles``. The bench check does not take
the extra run.

The stalled short pass
----------------------

Mutant 102 of the first draw holds ``product_valid`` of lane 2 at 1 (``eia_corr_lane``, line 153), so the
lane adds its last product into the accumulator on every cycle that no sample arrives. A pass has such
cycles only while it waits at its last position for the previous pass to drain. The wait is long when a held
report keeps the averager from writing, and the bench held reports only on patterns with 143 or more
positions. There the window weight of the position before the last is 3 or less, so the repeated product
rounds to 0 and the bins come out right.

The backpressure run therefore also runs 1K PP6 with a 1/32 guard, which has 36 positions, so that the
position before the last keeps a window weight of about 19. The bench holds ``res_ready`` low before the
next report for about 5,300 cycles, with the channel unchanged, and then checks the held report and the one
after it against the model. With the mutant the run fails at report 9, the held one, whose bin 14 reads
0x400 against an expected average of 0x401.

Reports during a paused symbol
------------------------------

A report releases its error bank in the cycle in which it issues the read of its last error word, and the
averager then goes back to alternating between the banks. A set is updated in place only while a report
holds the older bank, and a report that is due while a set is updated in place waits for it. If the hold
were never released, every later symbol would be written in place and a report would wait for it.

The backpressure run ends with 1K PP6 (3,280 cycles a response). The bench lets a report finish, waits
until two more symbols have ended, and then stops the next full symbol at cell 420, after its first group
sums have been written, for three response periods. Responses do not depend on the cell stream, so two
reports must come during the pause, each with the set of the last complete symbol. The symbol then goes on
from cell 421. This is done three times: with ``res_ready`` high, with the report held at its first error
word for 1.5 symbols and at its second for 2 symbols. The holds make the averager update a set in place
while the report holds its bank, so the pause follows a real in-place update.

The part adds 87,500 cycles, about 1 s, to the backpressure run, which took 3.9 s in the bench check.

With the clear of ``u_avg.held_valid`` at the release changed from 0 to 1 (``eia_avg``, line 450, mutant 4
of the draw of b7be983 and 19 of the draw of 0a183c2), the run fails in the first pause::

   [backpressure] cycle 217713: no hold: symbol 21 paused at cell 420 for 12641 cycles, set of symbol 20 complete
   BENCH FAIL backpressure: report 18 did not arrive within 10641 cycles

Note that this build left out the RTL's assertions, as the mutant check does. With them, the assertion
that no write reaches a held bank (``eia_avg``, line 588) stops the same run earlier. The mutant check of
0a183c2 caught this mutant in the latency run.

Pilots at the rounding carry
----------------------------

The pilot unit adds the low 14 bits of the two terms of hQ with the rounding constant and the 1 that
completes each inverted term, and keeps only the carry. A wrong +1 in that sum changes hQ only where
``hrI * S(theta) + hrQ * C(theta)`` is exactly 8191 modulo 16384, one value in 16,384.

The patterns run ends with 1K PP3 at a 19/256 guard and 256-QAM, with both averages loading. PP3 has the odd
boost factor 2,341, so that the stripped values can be odd, and h0 = 38 gives many phases theta. Before the
first symbol, the bench moves every pilot carrier's I and Q to the nearest pair (within 160 steps of each
axis) at which that sum is 8191 modulo 16384, skipping pairs at a rounding tie of the boost, so that both
reference signs strip to one value. 88 of the 143 pilot carriers find such a pair. The others have even
C(theta) and S(theta), which can never give an odd sum. The run then checks two reports of that history
against the model. The part adds about 30,000 cycles, 0.3 s, and the run took 6.4 s in the bench check.

With ``product_negate_cos`` stuck at 1 in the low sum of hQ (``eia_pilot``, line 210, mutant 8 of both
draws), the first report's error average of group 1 differs::

   [patterns] cycle 422839: 1K PP3 19/256 256-QAM: 88 of 143 pilot carriers placed at the carry of hQ
   BENCH FAIL patterns: report 1 (started cycle 439716) word 3 at cycle 439719: expected 20000100000050ce, got 2000010000005102

Responses past 4,096
--------------------

The count_wrap run fills the history of 1K PP6, which has the fewest positions (36), and then sends no more
cells, so the responses run back to back at 3,280 cycles each. It checks the report number and every word
of 4,098 reports, and reads COUNTS while the header of report 4,096 and that of report 4,098 wait, which
gives 4,096 and 4,098 responses. The run simulates 13.4 million cycles and takes 174 s alone, and 320 to
340 s in the mutant check, whose build runs slower.

That is far beyond the other runs (0.5 to 7.0 s in the bench check), so the run is an extra bench in the
sign-off configuration. The gate-level check repeats every design run eight times, on two netlists from four
starts, and the gate-level runs of release 1.1 simulated 11 to 28 us a second against about 700 for RTL.
This run would take 1.3 to 3.4 hours each time there. The extra bench counts for the mutant and coverage
checks and not at a release, and the bench check does not run it. Whether the gate-level check leaves it
out was not seen, because no netlist was built on this branch.

With bit 12 of the count held at 0 at the adder's input (``eia_avg``, line 348, mutant 93 of both draws),
the run fails at the second read::

   [count_wrap] cycle 13437298: COUNTS reads 4096 responses and 4095 reports
   BENCH FAIL count_wrap: COUNTS after 4097 reports: register 00000018 reads 10010002, expected 10011002 under mask ffffffff

The report numbers stay right, because they come from another adder.

A restart while a report is held
--------------------------------

The averager writes bin b of the next response only after the report in progress has read bin b (*EIA
interface*, section Where requests meet). The averaging unit sets this hold when it takes the last bin of a
response, and a restart before that response is done lifts it again, because the dropped response gets no
report. A restart after the response is done must leave the hold in place, because the report of that
response runs to its end.

The restart run already changes the pattern while a report is held, but it holds the report for 4,000
cycles at word 2 + groups + 500. The first response after the restart needs the new history and then about
42 passes before it reaches bin 508, so the report is released long before. With the averaging unit's
pending lock left set after the response is done (``eia_avg``, line 363, ``restart || response_done``
changed to ``restart && response_done``), so that a later restart lifts the hold on bins that the report
has not read, every run of the bench passed.

The test ``restart_held_bins`` runs 1K PP6 with a 1/32 guard (36 positions). It holds report 2 at word 29,
its first bin word, and changes the pattern to PP4 while the report is held. It releases the report six
passes of PP4 (74 cycles each) after the model's history is ready again, 4,372 cycles after the hold
began. The bench then checks the held report against the bins from before the restart, and the next report
against PP4. The test runs at the end of the restart entry of the bench, 20,430 cycles and 0.64 s in the
bench check's build. With the fault the held report differs first at word 38, which is bin 9::

   [restart_held_bins] cycle 13074: releasing report 2 after 4372 cycles, 6 passes of 74 cycles after the history was ready
   BENCH FAIL restart_held_bins: report 2 (started cycle 8673) word 38 at cycle 13085: expected 300000090000049e, got 300000090000169f

``make bench_restart_hold_bad`` applies the same fault to a copy of the RTL from
``tests/cases/avg_restart_lifts_hold.patch`` and requires this miss. It runs in CI and takes about 1 s.

``make ci`` on a clean clone of commit f33e036 (run ci-1) passed. Its function checks passed the 12 runs of
the bench, which took 106 s together against the 40 s of ``design.json`` (the sign-off command notes this,
and the new test adds 0.64 s of it). The mutant check caught 27 of 30 mutants and 17 of 20 in control logic,
with survivors 9, 12, 23, 97, 101 and 105, the six of the table below (some of their line numbers have
moved since that draw). Coverage reached 99.65% of lines and 98.49% of branches. The fault that this test
catches is not in the check's draw, so the mutant figures do not move.

Coverage
--------

The coverage check of commit 0a183c2 (``so_cov``, 389 s with 4 jobs) passes with 99.35% of lines (1,680 of
1,691) and 97.57% of branches (561 of 575), against bars of 90%. The design's own bench alone gives 99.3% and
97.6%, the figures that bind at a release. Four of the 14 points not reached came with the averaging rule:
the read of SETS (``eia_apb_regs``, line 213), the return of the older set when an in-place set is dropped
(``eia_avg``, line 387) and two branches of the reconstruction's group emitter (``eia_recon``, lines 618 and
630). No run reads SETS or skips a symbol during an in-place update yet. The other ten were also open in the
coverage run of the RTL of b7be983.

Survivors that remain
---------------------

None of the six can be caught by a test that the specification allows. The check proved none of them
equivalent, so they count against the bars. The numbers are those of the draw of 0a183c2.

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 50

   * - Mutant
     - Draw
     - Change
     - Why no legal test catches it
   * - 9
     - all
     - Reset of lane 0 never asserted (``eia_reset_sync``, line 25, in ``g_lane[0]``)
     - The lane's pipeline empties within five clk cycles once the sequencer's reset clears the broadcast
       valid bits. Every reset lasts at least 160 ns (16 clk cycles, *EIA specification*, section Clocks,
       resets and modes), so the lane is empty when the reset ends. Only a shorter reset shows the change.
   * - 12
     - all
     - First stage of ``u_regs.u_apb_running_sync`` never reset (``eia_sync``, line 17)
     - After a core reset with the APB side out of reset, the core side sees the APB side running one clk
       cycle sooner. That moves the configuration transfer sent after the release, and the status
       snapshots, by one clk cycle at most. *EIA interface* lets a transfer that arrives close to a symbol
       start apply at that start or the next (section Where requests meet) and a snapshot be up to 2 us
       old (section Registers), so both timings are correct.
   * - 23
     - all
     - ``u_report.word_valid`` never reset (``eia_report``, line 215)
     - The report's four-stage word pipeline issues nothing while its state is held idle in reset, so it
       empties within four cycles of the 16 that a reset lasts at least. Only a shorter reset shows the
       change.
   * - 97
     - control
     - ``slot_tag`` of the reconstruction loaded at every cycle (``eia_recon``, line 317)
     - ``sym_tag`` changes only at a symbol start, and ``slot_tag`` is read 21 cycles after the start of an
       averaged symbol. An extra load changes what is read only when another symbol starts within those
       21 cycles and is itself not averaged. The averaged symbol then ends before its cell K_max, so it is
       cut, and its sums and tag are dropped with it.
   * - 101
     - control
     - Clock-gate enable of the sequencer held on (``eia_corr_seq``, line 184)
     - The sequencer is gated only while history_ready is 0 and no restart or lane result has come for 40
       cycles. Its pass control is then idle, and its window divider has finished, because the last
       position changes only at a restart. Registers that keep their value on every extra edge change no
       output.
   * - 105
     - control
     - ``stage_q`` of the input stage loaded every cycle (``eia_input``, line 414)
     - ``input_q`` changes only with an accepted cell, in the cycle that ``input_valid`` rises, so an extra
       load takes the value that ``stage_q`` already holds. A cell cut off by a core reset is never read,
       because the next accepted cell loads the register again first.

The guard on a skip past an unknown bank
----------------------------------------

The bench stops a run with a bench error when a symbol is skipped past its choice point while it cannot
tell the bank of the report in progress (run record *Testbench runs for symbols that end early*, section
The report's bank). ``make bench_guard_bad`` patches a copy of the bench so that no skip is planned and
``test=in_place_cut`` releases its held report 30 cycles after the cut of 400 cells starts. The report's
error words then cross the cut symbol's choice point. At commit 57f8731 the guard fired, and the run took 0.8 s
with two simulator threads::

   BENCH FAIL in_place_cut: bench error: a symbol was skipped past its choice point while the bench could not tell the report's bank (symbol 37, choice point at cycle 31001, report 8 offered at cycle 29736 with the set of symbol 34 and 60 words taken, latest set 36)

The unpatched copy passes the same test with no bench error, and so does a copy with the early release
alone, because the planner then holds the report at its first error word until the choice is judged. The
other bench errors of the testbench have not been seen to fire.

Not run
-------

The gate-level runs (gatesim) of the lengthened backpressure and patterns runs, a mutant draw with another
seed and a whole sign-off run were not made for this record. The hand-applied mutants were run on scratch
copies of the RTL outside the repository, each with the one run named above.
