=================
EIA design review
=================

The plan was reviewed twice by reviewers who had no part in it and worked
concrete cases through it, the floorplan changes of the closure (rows 17
to 22) once more in the same way, and the pipeline changes for synthesis
margin (rows 23 to 28) by one more reviewer with only the requirements and
the specification, and the rule for symbols that end early (rows 29 to 36) in
the same way before its RTL was written, and the plan of spare cells and the revision (rows 37 to
41) by one more reviewer with the requirements, the specification and the layout scripts, before the
base was rebuilt with them. Each row below is a fault that a review showed with
a failing case, the fix that the specification now carries, the test or run
that covers it, and what that run gave. Tests are the testbench runs, named by
their arguments. Review runs are the tests of the testbench on symbols that end
early, which ``make review_cases`` runs one at a time, named ``test=`` and the
test. Until commit 2ee3663 they were the cases of a separate directed bench,
named ``case=``.
A row whose run has not been made says so, and every row is judged again by the
whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 18 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With the outer rows flush with the core edge, ``dout1[16]`` of a north
       history bank is 340 um from the nearest cell row, 31 to 50 fF of wire
       against the pin's 27.6 fF limit.
     - high
     - A strip of at least 8 cell rows between each outer row and the core
       edge holds the port 1 capture registers and the ``clk1`` and address
       drivers.
     - Placed-design ``dout`` capacitance and the 30 um capture rule in the
       floorplan check script, ``signoff run --early`` on the placed DEF
     - Placement: largest ``dout`` load 4.4 fF against 27.6 fF, farthest
       capture register 13.9 um. The floorplan check passes (run record
       Placement on the first netlists).
   * - 2
     - 8K, PP1, L_F = 60. The symbol index wraps to 0, so the first data
       symbol of frame 2 is counted 0 instead of 2, pilots are taken at the
       wrong carriers and the PN bit is wrong in every later frame.
     - high
     - The index counts from N_P2 to L_F - 1 and wraps to N_P2.
     - ``test=frames``, ``test=patterns``
     - Passes in the 12-run bench (``signoff run --only bench``, commit
       7233c31).
   * - 3
     - ``res_ready`` low for 2,000 cycles while a report reads error bank A.
       The next symbol rewrites A, so groups 0 to about 57 carry the newer
       symbol and the report mixes two symbols.
     - medium
     - The error section goes first, the averager keeps off the bank that the
       report holds, and W0 names the set's symbol.
     - ``test=backpressure``
     - Passes in the 12-run bench (``signoff run --only bench``, commit
       7233c31).
   * - 4
     - 11 lanes at 8K extended need 94 x (2,305 + 300) = 244,870 cycles, more
       than the 225,280 of two symbols.
     - medium
     - ``LANES`` is 12 to 16, with an elaboration assertion, and the pass
       overhead stays within 314 cycles at 12 lanes.
     - ``test=workload`` (``response_cycles``), ``test=extended``
     - Passes in the 12-run bench (``signoff run --only bench``, commit
       7233c31). ``response_cycles`` 195,478,
       ``extended_response_cycles`` 198,230.
   * - 5
     - ``rst_n`` alone in mid-symbol returns the core to PP1 while the
       registers still read PP2, and cells are classified with the wrong
       pattern. ``presetn`` alone gives the mirror case.
     - high
     - After either reset the APB side sends every configuration register
       again, and the core discards cells until that and a resynchronization
       have been applied.
     - ``test=resets``, ``test=apb``
     - Passes in the 12-run bench (``signoff run --only bench``, commit
       7233c31).
   * - 6
     - PP1 to PP2 applied at pass 40, position 1,500. An equality end compare
       runs on to 4,095, the response mixes two delay scales and stale history
       is read.
     - high
     - Pattern, FFT size, carrier mode and guard are restart fields. The
       response is dropped, error averaging pauses, the first averages load
       and a pass ends at position >= last.
     - ``test=restart``
     - Passes in the 12-run bench (``signoff run --only bench``, commit
       7233c31).
   * - 7
     - 8K, PP1, 1/4 guard. Echoes at +250 us and -48.7 us both land in bin
       857, and where the span is shorter than the guard no bin lies outside
       it.
     - medium
     - One outside-guard region split at the ``split`` bin, and flags_valid = 0
       when G >= 1,024.
     - ``test=echo``
     - Passes in the 12-run bench (``signoff run --only bench``, commit
       7233c31).
   * - 8
     - About 3.1 mm from the clock pin to the farthest sinks. A ``clkbuf_16``
       trunk gives at least 3.52 ns, and after the kit update about 4.24 ns
       against the 4.0 ns cap.
     - high
     - A designed tree without ``clkbuf_16``, aiming at 3.4 ns and 0.45 ns.
     - Trial clock tree at ss with the updated wire capacitance
     - Trial tree run (run record Trial tree with the kit update's wire
       capacitance): the first tree missed the 4.0 ns cap at 4.7 ns, and the
       updated wires added 0.24 ns. The designed tree of the closing layout
       reads 3.338 ns and 0.490 ns at ss, and 3.455 ns and 0.481 ns on the
       ECO database with the updated wires (run record Kit-update ECO on the
       closing layout). The cap and the 0.6 ns limit hold, and the 0.45 ns
       skew aim is missed.
   * - 9
     - 92,000 cells of 11 um2 at 56% give a core 2,895 um wide at 1.6:1,
       narrower than the 2,932 um of the outer macro rows with halos.
     - medium
     - The core is never narrower than the widest macro row with its halos and
       40 um of rows at each end (3,029.2 um with the flow's halos), and the
       ratio rises instead.
     - Freeze-time outline script (``make outline``)
     - Outline script (``make outline``): the rows fit, die 5.70 mm2.
   * - 10
     - 1.6 um met5 straps at 153 um pitch and 90 mA, fed from the west and
       east edges only, drop about 49 mV on met5 alone against 54 mV.
     - low
     - 5 um met5 straps, one of each net every 200 um, the nets 100 um apart,
       about 21 mV by estimate.
     - Grid analysis with edge sources
     - Grid analysis with edge feeds at placement: 1.76% on VPWR, 1.60%
       on VGND. The sign-off ``ir`` check, fed at both ends of every met5
       strap, reads 2.19% on VPWR and 2.12% on VGND on run route-12 and
       2.25% and 2.18% on the ECO database (run eco-1).
   * - 11
     - A combinational APB read mux between a 9 ns input and a 9 ns output of
       a 20 ns period, over about 450 um, has about -1 ns of slack.
     - low
     - Read data and slave error are registered.
     - Sign-off timing of ``apb_prdata`` in mode func
     - Second whole sign-off run: the only setup miss in mode func is one
       core-clock endpoint, so every ``apb_prdata`` path meets its 9 ns
       budget at every corner.
   * - 12
     - 8K, PP1, 2,273 positions and bins 1/1,024 apart. An echo between two
       bins loses about 20 dB in an unweighted sum, so the wrong main path can
       be chosen.
     - high
     - The broadcast is weighted by a four-term Blackman-Harris window.
     - ``test=echo``
     - ``test=echo``: main path found at m = 100. Passes in the 12-run
       bench (``signoff run --only bench``, commit 7233c31).
   * - 13
     - 256-QAM with an echo of 0.5 at Tu/8. Two-point frequency interpolation
       slices the outer cells wrongly.
     - high
     - Pilots are de-rotated by half the guard, interpolated with an 8-tap
       kernel from eight banks read in one cycle, and re-rotated.
     - ``test=echo``, ``test=qam``, ``test=latency``
     - ``test=echo``: the error average of the 0.5 echo at Tu/8 matches
       the model and lies about 40 dB under the signal power with the
       least-squares kernel (group averages 764 to 950 against cells of
       amplitude 500). The edge group reads about 26 dB under. Passes in
       the 12-run bench (``signoff run --only bench``, commit 7233c31).
   * - 14
     - 8K, PP1, N_P2 = 2, L_F = 61, pattern change at l = 59. The four symbols
       from the restart have phases 3, 0, 2 and 3, so phase 1 is still missing when
       the history is declared refilled after Dy symbols.
     - medium
     - One written flag per pilot phase, and history_ready only when all are
       set.
     - ``test=restart``, ``test=frames``
     - ``test=frames``: history_ready rises after the fifth symbol (l =
       59, 60, 16, 17, 18). Passes in the 12-run bench (``signoff run
       --only bench``, commit 7233c31).
   * - 15
     - A resynchronization written close to a symbol start leaves the index
       one symbol late.
     - medium
     - The command carries a count tag, and the core steps it until it
       matches.
     - ``test=resync``
     - ``test=resync``: the write swept from 63 cycles before to 17
       cycles after a symbol start. Passes in the 12-run bench (``signoff
       run --only bench``, commit 7233c31).
   * - 16
     - Port budgets count from this block's mean clock arrival, while the FFT
       and timing blocks sit at the 4.0 ns cap, so an input path can lose
       0.8 ns on the chip.
     - medium
     - After the clock tree, the FFT and strobe ports are also timed against
       an external clock with 4.0 ns latency at ss and its ff value.
     - Post-clock-tree port timing against the external clock
     - Reported, not yet a check. The final layout stage times the FFT and
       strobe inputs against a clock with 4.0 ns latency outside the block:
       +1.967 ns and +2.455 ns of setup at ss (layout scripts of d381c6e).
       The ff counterpart and the hold side are not built yet.
   * - 17
     - With the middle row's gaps widened to 120 um, the floorplan check still
       wants 60 um gaps in every row and fails the layout, so CI stops at
       ``make layout``.
     - high
     - The gap widths are set once in the layout settings, and both the macro
       placement and the check read them. The check's bad layout narrows a
       middle gap to 60 um.
     - Floorplan check and its bad layout in CI
     - The check passes the placement with 120 um gaps and reports "middle row
       has a gap of 60.06 um, the plan has 120.0 um" on the bad layout.
   * - 18
     - The SRAM address drivers were placed chain by chain, so in the crowded
       60 um gaps of the outer rows a last inverter landed 22.9 um from its pin.
       The worst pin read 0.0397 ns at ss against the 0.04 ns limit, and 0.0404 ns
       with the kit update's wire capacitance.
     - high
     - Every last inverter is placed first, then the middle stages, then the
       buffers, and the stage stops if a last inverter stands over 15 um from
       its pin.
     - Sign-off electrical check on routed trials, ``sram_inputs`` log
     - Farthest last inverter 14.0 um. Sign-off's electrical check found no
       SRAM address pin over its limit on the routed trial r8 (at ss, tt and
       ff). The kit update is not yet read on a routed layout.
   * - 19
     - The evidence against the freeze outline came from runs with 60 um middle
       gaps, whose detours the specification itself blames for the growth.
     - medium
     - The present flow was run on the freeze outline through the first global
       route after the tree.
     - Run record Freeze outline and cell area growth, attempt 4
     - Placed at 77.5%, WNS -1.78 ns, and 20,000 overflowing gcell edges at the
       first global route after the tree. The layout stays on the first outline.
   * - 20
     - The specification put the register file in the north row's westmost gap,
       which is closed to logic during spreading; the placed registers sit in
       the north band below it.
     - low
     - The floorplan table and the pin script say so.
     - Floorplan check's unit centres
     - Register file centre (772.3, 1456.1) um on the placement with 120 um gaps.
   * - 21
     - The pending row for slews still gave the SRAM drivers' 0.025 ns, a figure
       from before the views' 10% to 90% thresholds were taken into account.
     - low
     - The row is gone with the electrical fixes; the slew script scales by the
       views' thresholds (0.033 ns for ``clkinv_16`` at ss).
     - ``make sram_pin_slew``
     - Script output scaled by 1.333 at every corner.
   * - 22
     - The gap widths, the crossing counts and the address-pin slews named no run
       record.
     - low
     - Run record Closure of the first outline.
     - That record
     - Written with the figures of the trials.
   * - 23
     - The error latency section counted the acceptance edge as edge 0 and put
       ``data_valid`` one edge later than the pilot pipeline's table does.
       Read that way, a data cell accepted one cycle before a pilot would
       request port 0 in the pilot's cycle, and the total read 24 or 23 cycles
       depending on the section.
     - medium
     - One numbering in all three pipeline sections: the acceptance edge is
       edge 1, ``data_valid`` loads on edge 3 and reconstruction stage s on
       edge 3 + s. The group sum holds the error after edge 25, 24 cycles
       after acceptance.
     - Assertions ``error_reaches_middle`` and ``error_lands`` in
       ``eia_recon``, the testbench's latency run
     - Both assertions hold in every bench run of the merged RTL (sign-off
       bench check). The latency has no margin left.
   * - 24
     - The claim that a pilot write and a data cell's tap read reach port 0 in
       the same stage named no register between the tap read in stage 2 and
       the port 0 request.
     - low
     - The pilot pipeline section names the edges: both reach the history's
       port 0 request register on edge 6 after acceptance.
     - Testbench runs with pilots and data cells back to back (every run
       compares the history contents through the reports)
     - Bench runs pass on the merged RTL.
   * - 25
     - A report that holds its error bank through a whole symbol can meet an
       error set that the averager updates in place in the other bank, and the
       specification does not say when a report releases its bank.
     - medium
     - The specification's *Memories* section says that a report releases its
       bank when it issues the read of its last error word, and how that read
       lies against the port. The averager never writes the held bank.
     - Review run ``test=bank_hold``. Ten reports are held at their first
       error word across a whole symbol that the averager writes in place, and
       released from 1 to 870 cycles after that symbol's last cell, checked at
       the ports. An assertion in ``eia_avg`` holds that port 0 never writes
       the held bank.
     - Passes (``make review_cases``, commit 9762df5), with 14 reports and 14
       symbols written in place equal to the model (run record *Testbench runs
       for symbols that end early*). It also passed on the RTL of release 1.1
       (commit 8a79394).
   * - 26
     - The specification says that symbol starts and ends travel through the 22
       stages, but not that the restart's load marker travels with them.
     - low
     - The specification's *Error latency* section says that a symbol's
       attributes, the load marker among them, are held in one register at the
       entry and copied when its start reaches stage 22, which no later start
       can overwrite for an averaged symbol.
     - Review run ``test=restart_end``. Full blending symbols end 1 to 23
       cycles before the restart's first cell, and two symbols of 600 cells
       end at the restart's start. ``test=reset_set`` resets the core 2 to 26
       cycles after an averaged symbol ends.
     - Passes (``make review_cases``, commit 9762df5). The first report after
       each restart carries the blending set, and the two cut symbols are
       skipped.
   * - 27
     - Symbols shorter than the number of error groups, back to back, need
       more error-average writes than port 0 can take. A symbol that the next
       start ends splits its set across the two banks, writes unknown values
       and adds the next symbol's cells into its group 0 (runs of release 1.1,
       run record *Error sets of symbols that end early*).
     - high
     - Only complete symbols are averaged. A cut symbol, one with a carrier
       error and one during which an APB reset begins are skipped, change no
       average and are counted in SETS. The reconstruction drops a skipped
       symbol's remaining sums, so no set waits for another and no queue is
       needed (specification, *Error averages*). A fix attempt that queued sums
       was not taken.
     - Review runs ``test=short_symbols`` (bursts of 8 to 70 cells at 1K and
       4K), ``test=cut_symbol`` (4K symbols of 1,000 to 3,300 cells ended by a
       full one), ``test=cut_few`` (cuts at 1, 3, 22 and 30 cells, two and
       three cuts in a row), ``test=skips`` (carrier errors, cuts after a
       restart), ``test=in_place_cut`` and ``test=cutoff``, all at the ports
       against the model. Assertions in ``eia_recon`` and ``eia_avg`` hold
       group order, room for each closing group and no unknown write.
     - Passes (``make review_cases``, commit 9762df5, RTL of commit 1a3ac5a).
       On the RTL of release 1.1 all these runs fail.
   * - 28
     - With the measured pass overhead of zero, 11 lanes would meet the report
       rate, which contradicted the stated reason for the lower bound of 12.
     - low
     - The specification keeps the range of 12 to 16 as planned and gives the
       reason as margin (91 cycles of overhead at 11 lanes), not as a miss.
     - Elaboration assertion on ``LANES``
     - Text corrected.
   * - 29
     - A report can start while a symbol updates the latest set in place. At
       1K PP7 with one cell every 11 cycles, report n starts while symbol B has
       rewritten groups 0 to 12 of the latest set, so the set it must carry no
       longer exists whole, and B would write the bank that the report holds.
     - high
     - A report that is due while a set is updated in place waits until that
       set is complete or dropped (at most one symbol). If the symbol is
       skipped after it started to write, the older set, which the report held
       and nothing has written since, becomes the latest again.
     - ``test=bank_hold`` (ten held reports across in-place symbols),
       ``test=in_place_cut`` (in-place symbols cut at 20 and 400 cells, with
       the held set expected back)
     - Passes (``make review_cases``, commit 9762df5).
   * - 30
     - When a symbol that updates in place has "started to write" could not be
       told at the ports. At 8K extended a cut at cell 40 comes before the
       first group sum by acceptance time, but its skip reaches the group sums
       after that sum was written, so two readings give different results for
       cuts after 35 to 58 cells. The bank's release had no port event either.
     - medium
     - The specification gives the boundary in acceptance cycles (the skip's
       start or cell accepted in cycle a + 2 or later, where the first data
       cell with k >= 32 is accepted in cycle a), and places the release
       between the transfer of the ninth word before the last error word and 6
       cycles before that word is first valid.
     - ``test=in_place_cut``. The bench starts a planned skip only where the
       report's bank is certain by these rules, and fails as a bench error
       otherwise.
     - Passes (``make review_cases``, commit 9762df5). The bench error
       fires on the bad input of ``make bench_guard_bad`` (commit 57f8731).
   * - 31
     - After a restart from 2K to 1K the first report's latest complete set is
       the 2K set, and the specification did not say whether the report has 27
       or 54 error words.
     - high
     - A report takes NG from the set that it carries, which can come from
       before a restart, or from its response's configuration when it carries
       none.
     - ``test=restart`` (restarts of FFT size and pattern at chosen passes),
       whose reports the bench builds to the NG of their sets
     - Passes (sign-off bench check, commit 9762df5).
   * - 32
     - No cycle was given from which a report carries a finished set, so a
       design one symbol late would pass.
     - medium
     - A set becomes the latest at edge 30 after the acceptance of its cell
       K_max (edge 31 when its last group holds no data cell), and a report
       starts 7 cycles before its W0 is first valid, or earlier behind a
       report still sending.
     - Every run checks the set of each report to the cycle of its start.
       ``test=cutoff`` cuts symbols from 20 cycles before to 30 after a
       report's start, and ``test=latency`` measures the earliest report that
       carries a symbol just ended.
     - Passes (commit 9762df5). The earliest report carrying a symbol started
       46 cycles after its last cell.
   * - 33
     - The priority on port 1 of the error banks was not stated. If the
       report's read won, the averager's last sums would wait, against "one
       group a cycle" and "no queue".
     - medium
     - The averager's read wins, and the report's read waits a cycle.
     - Every run checks each set to the cycle of its start, which a waiting
       averager would break. No run puts the two reads into one cycle on
       purpose.
     - Passes (commit 9762df5).
   * - 34
     - Cut symbols set their history phase bit. After a restart from PP1 to
       PP2 at 4K, two cut symbols make history_ready = 1 while the history
       still holds PP1 pilots, and the next response and error set rest on
       them.
     - medium
     - Only a complete symbol sets its phase bit. The RTL's input stage was
       changed to match.
     - ``test=skips`` (cuts after a restart, with the next averaged symbol
       loading) and every run, whose responses start when history_ready does
     - Passes (commit 9762df5).
   * - 35
     - "Cell k = K_max" had two readings. At 8K extended a cell at position 40
       carrying 6,912 either ends the symbol or not, and the history, bins and
       history_ready differ between them.
     - medium
     - A symbol ends with its cell whose ``fft_carrier`` is K_max. It is
       complete only if that cell is at position K_max and every cell was in
       sequence. Cells after the end belong to no symbol.
     - ``test=skips`` (carrier errors at cells 400 and 10, cells past K_max)
     - Passes (commit 9762df5).
   * - 36
     - Wording: "a skipped symbol changes no average" ignored the in-place
       case, groups can close 31 cycles apart, not 32, the reconstruction's
       edges were counted from ``data_valid`` while the latency section counts
       from acceptance, and the interface called cells after K_max a carrier
       error that skips the symbol.
     - low
     - Text corrected in the specification and the interface description.
     - None needed
     - Text corrected.
   * - 37
     - The flops on ``pclk`` went to the four islands nearest the APB pins,
       which are all in the north strip. The register file lies in the north
       band, at least 438 um away in y across the north row, so the 250 um
       bar fails for every ``pclk`` register and the ``pclk`` tree must reach
       both sides of the row. A trial tree read 2.67 ns of ``pclk``
       insertion against 1.73 ns without spares.
     - high
     - The ``pclk`` flops go to islands of the north band's upper row,
       nearest the north row's westmost gap, in addition to the ``clk``
       flops. The four islands nearest that point, three in the upper row
       and one below, left the register file's west end 253 um from the
       nearest (run route-26), so five of the upper row carry them.
     - Spare report on the routed base and the ECO
     - Run route-31 and its ECO: every ``pclk`` register within 140.8 um
       of a ``pclk`` spare flop, ``pclk`` insertion 1.739 ns at ss.
   * - 38
     - With islands only on the grid rows, the drivers of the SRAMs' side
       address pins in the macro rows' gaps (``addr0[7]`` of ``bank[3]`` at
       y = 1696 um) lie 256 to 269 um in y alone from the nearest island, and
       the middle of a middle-row gap 287 um, against the 250 um bar.
     - high
     - One more island in each of the nine gaps, at half the row's height:
       153 islands and 1.45% of the standard-cell area.
     - Spare report on the routed base and the ECO
     - Run route-31 and its ECO: every logic cell within 221.8 um of a
       spare of each kind.
   * - 39
     - The kit-update ECO changes every layer but keeps the ID, so a part made
       from the base and one made from the ECO read the same 0x45494120.
     - medium
     - None. The base and the ECO are one revision built for two kits, and
       only one of them is taped out. The integration notes say so, and the
       interface description gives the ID that releases 1.0 to 1.2 read.
     - None needed
     - Text in the integration notes and the interface description.
   * - 40
     - A metal-only change that uses ``spare_57_nand2_a`` wires its output
       and takes its inputs off the ties, so the spare report's structure and
       completeness bars fail on every later change.
     - medium
     - The change commits a list of the spares it used. The report holds its
       bars to the unused spares and counts the used ones.
     - Spare report with a list naming a wired spare, in ``make
       check_spare_report_bad``
     - Passes: the copy with the wired spare fails, and passes with the
       spare listed.
   * - 41
     - Leaving ``spare_*`` out of the pattern generator's model also leaves
       out a spare that a change put into the function, and the logic that it
       drives is then untested.
     - medium
     - The exclusion list is the report's list of unused spares. A used spare
       flop outside the chains is modelled as a non-scan flop.
     - None (text)
     - Text in the specification and the integration notes.

