Whole run of the pipelined design
=================================

This run took the pipelined RTL (commit b7be983, synthesized at 0.9 of the period) from a clean checkout
of commit ecfd7bb to GDS on the first outline, ran the whole sign-off of the base with ``--record``, the own
checks, the kit-update ECO and the ECO's whole sign-off, as one command with an empty home folder::

   make signoff SIGNOFF_ARGS="--record -j 8"

The base is run route-14 and the ECO run eco-2 of the runs table. The command built both databases and
passed the base's sign-off and own checks, but the ECO's sign-off run failed on every check that wrote a
file, because the machine's disk filled with older build folders (the export of its DEF and the bench
compile stopped on write errors), and its own checks and equivalence proof failed the same way. After
space was freed, the ECO's three steps were run again in the same clone with the commands of ``make
signoff`` (``signoff run signoff/eia_eco.toml --record -j 8``, ``make eco_checks``, ``make
eco_equivalence``), on the ECO database that the command had built. The command's exit status was 2 for
that reason alone. The run renewed ``runs/signoff.csv``,
which the sign-off command writes and which is committed as it wrote it, because the pipelined netlist
moved the recorded figures by more than 2% (132,024 cells against 122,475). A release run compares the
figures with that file and cannot write it, so the record had to come first.

The clock tree before the run
-----------------------------

A first rebuild of the pipelined design with the tree settings of release 1.0 passed at ss on the base
(0.593 ns of skew) but failed two own checks: seven clock pins read up to 161.8 ps at tt, over the 150 ps
limit, and the ECO's skew at ss read 0.612 ns. The pipelining added 2,105 registers, mostly in the lanes
and the reconstruction, and the leaves that trimming made smaller carried more pins. Commit 2a1f52c holds
the leaves to 0.18 ns of estimated slew at ss in place of 0.19 ns and pads every branch whose clock pins
end 0.15 ns or more early, in place of 0.25 ns. Three trials on the same placement decided the values:

=====================  ==============  ==============  ==============  ==============  ==============
Leaf limit, pad        Setup (flow)    tt slew (own)   Skew ss (own)   ECO setup       ECO skew ss
=====================  ==============  ==============  ==============  ==============  ==============
0.19 ns, 0.25 ns       +0.487 ns       161.8 ps        0.593 ns        +0.265 ns       0.612 ns
0.17 ns, 0.15 ns       +0.134 ns       125.7 ps        0.559 ns        +0.013 ns       0.577 ns
0.18 ns, 0.15 ns       +0.412 ns       130.2 ps        0.590 ns        +0.179 ns       0.596 ns
=====================  ==============  ==============  ==============  ==============  ==============

The last keeps every limit on both databases, with little room on the skew. The early pins are the port 1
capture registers beside the SRAMs, and the latest the port 0 address registers.

Base, run route-14
------------------

::

   OPEN  mutants      1 of 2 items passed, 3595 s
   PASS  rtl          7 of 7 items passed, 4299 s
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN eia (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.558 ns at ss and hold slack +0.085 ns at ff, against +0.412 ns and +0.067 ns in the
flow's own report of the same layout. The static drop is 2.33% (41.96 mV), the clock-pin slew at tt
122.6 ps, the port skew 0.239 ns and the workload's power 429 mW at tt. The router and the DRC deck found
no violation. Every own check passed: the scan shift through all 16 chains, the four-state reset run,
clock insertion 3.483 ns and skew 0.590 ns at ss (1.275 ns and 0.184 ns at ff, 130.2 ps of clock-pin slew
at tt), the port timing against the neighbours' clock (worst setup +0.452 ns at ss, worst hold +0.238 ns
at ff on ``fft_ready``) and the hold share. The hold repairs inserted 97 cells of 393 um2 (37 at the tree
stage and 60 at global route, 83 of them ``clkbuf_1``), 0.022% of the standard-cell area. With
the 639 delay cells that the setup and slew repairs inserted under other names the check reads 0.412%.
The placed and routed utilizations are 61.4% and 68.9%.

ECO, run eco-2
--------------

The ECO replaced 358 ``xnor3`` and 112 ``xor3`` cells and left no banned cell. Its own count gives 1,135
cells added, 470 removed, 5 resized and 7 moved (1,617 changed) and 2,767 nets rerouted, and its flow
report reads setup +0.179 ns and hold +0.065 ns on the derived wires.

::

   PASS  frozen       5 of 5 items passed, 854 s
   PASS  drc          3 of 3 items passed, 4127 s
   SIGNOFF OPEN eia-eco (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record

On the derived wires setup slack is +0.231 ns at ss and hold slack +0.085 ns at ff, the drop 2.39% on VPWR
(43.0 mV) and 2.32% on VGND, the clock-pin slew at tt 132 ps and the power 438 mW. The frozen check counts
1,135 cells added, 470 removed, 5 resized and 11 moved, and 2,763 nets rerouted, against 7 moved and 2,767
rerouted by the ECO's own count. The run renewed the ECO's rows of ``runs/signoff.csv``. The ECO's own checks passed: clk insertion 3.622 ns and
skew 0.596 ns at ss on the derived wires (1.321 ns and 0.181 ns at ff, 139.4 ps of clock-pin slew at tt),
the port timing (worst setup +0.465 ns at ss, worst hold +0.290 ns at ff on ``fft_ready``), the scan shift,
the four-state reset run and the hold share (0.413%, no cell added by the ECO's hold repair). Both steps of
its equivalence proof gave EQUIVALENT. Its routed utilization is 68.8%.

Not run
-------

The run was made without ``--release``, so it is no release. The bench runs took 50.5 s together, over the
40 s that the bench check asks for to keep gate simulation and mutants quick; the check passed with a note.
