Freeze outline and cell area growth
===================================

The outline fixed at RTL freeze (``make outline``) is a die of 3,109.56 x 1,834.40 um (5.70 mm2) with a
core of 3,029.56 x 1,754.40 um, which puts the synthesized netlist of commit 7233c31 (1,121,706 um2) at
56% of the core outside macros and halos. These runs moved the layout to that outline and measured
where the cell area grows on the way to the routed design. All runs took the same synthesized netlist.
The sign-off command was not run on them.

Growth by stage
---------------

The first whole sign-off run's layout (first outline, 3,200 x 2,000 um, the layout of
``second_pass.rst``) grew by 60% from synthesis to routing. The figures below are standard-cell area
without taps and fill, read from each stage's database.

==================  ==============  ===========  =======================================================
Stage               Area (um2)      Change       Largest share
==================  ==============  ===========  =======================================================
Synthesis           1,121,706
Scan swap           1,215,383       +93,677      mux-D scan flops in place of 14,938 plain flops
Placement           1,518,391       +303,008     sizing and buffering of timing-driven placement,
                                                 +266,304 (``GPL-1013``), then setup repair (12,118
                                                 buffers in, 18,813 out, 47,258 cells sized up)
Clock tree          1,559,529       +41,138      tree cells and 508 hold buffers (2,713 um2)
Global route        1,798,963       +239,434     sizing of logic (+146,053), buffers of setup repair
                                                 (+76,270) and slew repair (+12,078), 1,099 hold
                                                 buffers (+4,515)
Routed, final       1,799,303       +340         antenna diodes
==================  ==============  ===========  =======================================================

The 46,204 cells named ``rebuffer`` at placement are mostly repeaters and fan-out buffers: 23,727 drive
one pin, 15,147 two to four, and 342 more than 16. Buffers on ``scan_en`` and the reset trees are a
small share of them. The growth at global route followed a clock tree with 1.35 ns of skew on the global
routes (``clock_tree.rst``), which setup repair paid for in cell sizes.

The synthesized netlist leaves the sizing to layout. Its worst path (``u_recon.kernel[7][13]`` to
``u_recon.pair_q_high[3][20]``, 25 stages of mostly size-1 cells) reads -2.28 ns at synthesis with
ideal clocks and fan-out wires, so every long path of the reconstruction kernel, the lanes' multipliers
and the averaging squares is sized up in placement.

Placement settings against the growth
-------------------------------------

Each setting ran global placement and placement repair on the freeze outline, the last two with the
outer strips fully blocked (attempt 2 below) and the others with the strips at half density. Area is the
placed standard-cell area, WNS at ss in mode func after placement repair.

==========================================================  ==============  ==========
Setting                                                     Area (um2)      WNS (ns)
==========================================================  ==============  ==========
Flow as committed                                           1,518,189       -1.17
Price of area against period lowered to 0.3                 1,515,096       -0.11
Spare slack given back for area                             1,522,159       -0.25
Area recovery (``repair_timing -recover_power 100``)        1,518,214       -1.24
Register spreading off                                      1,511,414       -0.07
Target density 0.80, no routability inflation               1,516,561       -0.96
Noise cures off                                             1,513,625       -0.09
No sizing in placement, few-cell setup repair after         1,407,413       -4.56
No sizing in placement, full setup repair after             1,508,506       -0.32
==========================================================  ==============  ==========

Only leaving the paths unrepaired saves area. The growth is the sizing that the netlist's long paths
need at this clock, and none of the settings removes it.

Routing on the freeze outline
-----------------------------

At 1.50 to 1.52 mm2 the cells fill 76 to 78% of the freeze outline's 2.00 mm2 outside macros and
halos. The middle row's gaps and the outer strips hold no logic, so the bands and openings are fuller
still (90.5% in the tree stage's legalization, with the gaps closed). Four attempts were made, the first
three with the middle row's macros 60 um apart.

1. Flow as committed, with the outer strips at half density during spreading. Placed at 77.5%, the
   global route of the placement overflowed 1 gcell edge, and the first global route after the tree
   stage 11,221. The register file, drawn into the 27 um north strip by the APB pins, reached the
   bands only over the north banks, where met1 to met4 have no capacity.
2. Outer strips fully blocked during spreading. Placed at 76.6% with WNS at or above 0 and 16
   overflowing edges at placement. After the tree stage the first global route overflowed on 20,000
   edges (the report's cap), in the north band and over the north row from x = 400 to 1,800 um. A tree
   built by the router's own clock tree command, with no gap blockage, read 13,360 gcell edges short of
   tracks, 32% of the die over capacity and up to 516% at (96.6, 1352.4) um, west of bank 1, with
   6.9 ns of insertion.
3. The nine placement and repair settings above, to cut the growth at its largest share. None cut the
   placed area by more than 1% without leaving setup missed by 0.3 to 4.6 ns. These runs were judged at
   placement and were not routed.
4. The flow of commit ebac122, with the middle row's gaps at 120 um, the strips closed during spreading
   and the SRAM address drivers. Placed at 77.5%
   with WNS -1.78 ns and 7 overflowing edges at placement, and the first global route after the tree
   stage overflowed on 20,000 edges (the report's cap).

The same flow on the first outline places at 58.1% with WNS +0.211 ns and no overflowing edge in the
placement's global route.

Result
------

The freeze outline does not route with the frozen netlist, because its cells need about 1.50 mm2 after
placement, and on the first outline, which routes, the tree and its repairs add 2 to 3% more. On the
freeze outline that is 78% of the free area, against the 58 to 61% at which the first outline routes.
Closure goes on on the first outline, 3,200 x 2,000 um
(6.40 mm2, within the 7 mm2 cap of the die plan). The die area goal of 5,710,000 um2 and the 56%
starting utilization stay listed in ``signoff/pending`` with these figures. Meeting them needs a netlist
whose paths meet the clock with less sizing, such as deeper pipelining of the reconstruction kernel,
which is an architecture change with its own review.
