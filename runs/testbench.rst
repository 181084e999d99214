Testbench mutant survivors
==========================

The testbench is the 12-run bench of ``design.json`` (``eia_tb``), which checks every report word, register
read and port rule against the reference model and the interface description. The sign-off command's
mutant check draws 30 mutants over all modules and 20 in control logic from the RTL, runs the bench on each,
and counts a mutant as caught when some run fails or hangs. The RTL is the frozen one of commit 7233c31
throughout, so the draw is the same in both runs below.

You can repeat the runs from the repository's root::

   signoff run signoff/eia.toml --only mutants -j 4 --out OUT
   signoff run signoff/eia.toml --only bench -j 4 --out OUT
   signoff run signoff/eia.toml --only coverage -j 4 --out OUT

Before and after
----------------

The first mutant run took the bench of commit b230d78. It caught 27 of 30 mutants (a 28th was proved
equivalent) and 15 of 20 in control logic, one over each bar (26 and 14), with eight survivors. The second
run took the bench of commit 9b33716, which adds the stalled short pass below to the backpressure run.

=================================  ==============================  ==============================
Figure                             Bench of b230d78                Bench of 9b33716
=================================  ==============================  ==============================
Mutants, all modules               27 of 30 (90%), bar 26          27 of 30 (90%), bar 26
Mutants, control logic             15 of 20 (75%), bar 14          16 of 20 (80%), bar 14
Survivors                          10, 12, 19, 93, 97, 100, 102,   10, 12, 19, 93, 97, 100, 107
                                   107
Bench                              12 runs pass                    12 runs pass
Line and branch coverage           99.5%, 97.3% (first whole run)  99.5%, 97.9%
=================================  ==============================  ==============================

The bench run of 9b33716 printed 195,478 response cycles, 198,230 in the extended run, no input stall and
35 cycles for ``error_set_latency_cycles``. Its 12 runs took 41 s of wall time together on a loaded machine,
and the check noted that this is over 40 s. The first mutant run's reference pass of the same bench without
the new part took about 31 s on a quieter machine. The new part simulates about 20,000 cycles, and the
backpressure run as a whole stays near 2 ms of simulated time, so the run time of the bench is unchanged.

The stalled short pass
----------------------

Mutant 102 holds ``product_valid`` of lane 2 at 1 (``eia_corr_lane``, line 153), so the lane adds its last
product into the accumulator on every cycle that no sample arrives. A pass has such cycles only while it
waits at its last position for the previous pass to drain. The wait is long when a held report keeps the
averager from writing, and the bench held reports only on patterns with 143 or more positions. There the
window weight of the position before the last is 3 or less, so the repeated product rounds to 0 and the bins
come out right.

The backpressure run now also runs 1K PP6 with a 1/32 guard, which has 36 positions, so that the position
before the last keeps a window weight of about 19. The bench holds ``res_ready`` low before the next report
for about 5,300 cycles, with the channel unchanged, and then checks the held report and the one after it
against the model. Without the mutant both reports match. With it, the run fails at report 9, the held one,
whose bin 14 reads 0x400 against an expected average of 0x401. That difference comes from short waits at
the pass ends, because the averager takes a bin at most every other cycle, so draining 12 bins outlasts a
pass of 36 cycles. A trial build whose bench went on past the first difference showed the stall itself:
report 10, whose pass 1 waited through the hold, read 0x3C3 at bin 14.

Survivors that remain
---------------------

None of the seven can be caught by a test that the specification allows within the bench's time. The check
proved none of them equivalent, so they count against the bars.

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 50

   * - Mutant
     - Draw
     - Change
     - Why no legal test catches it
   * - 10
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
   * - 19
     - all
     - ``u_report.word_valid`` never reset (``eia_report``, line 215)
     - The report's four-stage word pipeline issues nothing while its state is held idle in reset, so it
       empties within four cycles of the 16 that a reset lasts at least. Only a shorter reset shows the
       change.
   * - 93
     - control
     - Bit 12 of the response count held at 0 at the adder (``eia_avg``, line 342)
     - COUNTS reads wrong only from the 4,097th response on. A response takes at least 86 x 36 = 3,096
       cycles, so that is over 12.7 million cycles, about 140 s at the bench's speed of about 90,000 cycles
       a second, against 40 s for all runs together.
   * - 97
     - control
     - Clock-gate enable of the sequencer held on (``eia_corr_seq``, line 182)
     - The sequencer is gated only while history_ready is 0 and no restart or lane result has come for 40
       cycles. Its pass control is then idle, and its window divider has finished, because the last
       position changes only at a restart. Registers that keep their value on every extra edge change no
       output.
   * - 100
     - control
     - ``stage_q`` of the input stage loaded every cycle (``eia_input``, line 392)
     - ``input_q`` changes only with an accepted cell, in the cycle that ``input_valid`` rises, so an extra
       load takes the value that ``stage_q`` already holds. A cell cut off by a core reset is never read,
       because the next accepted cell loads the register again first.
   * - 107
     - control
     - Clock-gate enable of lane 5 held on (``eia_corr_lane``, line 87)
     - The lane's data registers are used only behind their valid bits, which are the same with the clock
       running, so the extra edges change no output.

Not run
-------

The gate-level runs (gatesim), a mutant draw with another seed and a whole sign-off run were not made for
this record. The overall bar still has one mutant of margin, because its three survivors lie in reset paths
that a reset of the specified length cannot reach.
