Clock tree with copied gates at the leaves
==========================================

The tree of ``clk`` is now built from a symmetric trunk down to a copy of the unit or lane clock gate
beside each small group of registers. The runs of this record took a copy of the current placement
(``place_repair.odb`` of the first outline, 3,200 x 2,000 um, with the outer strips blocked in global
placement) through the clock tree, global route, detailed route and final stages, once with the tree of
commit d381c6e (run record *Clock tree with the gates at hubs*) and once with the ``flow/cts.tcl`` of
this record. Insertion is the latest late arrival of the rising edge at any flop or SRAM clock pin of
``clk``, with the 5% late derate, and skew is the spread of those arrivals. After routing both are read
on extracted wires, with the max rules at ss and the min rules at ff. The sign-off command was not run on
these layouts.

Cause
-----

The old tree put every clock gate at a hub on the bands, high in the tree, and hung a deep tree of its
own below each one. On this placement it measured 3.843 ns of insertion and 1.081 ns of skew at ss after
routing. Three faults came from that structure:

- The enable of a gate meets a clock about 3 ns earlier than the register that launches it. The enable
  of ``u_gate_hist`` missed setup by 1.841 ns here, and by 0.541 ns in the second whole sign-off run.
- Branches of different depth under the gates reached their registers between 2.0 and 4.3 ns before
  balancing. The balancing closed the gap by shrinking early cells, leaves down to ``clkinv_1``, and by
  padding 134 branches with delay cells.
- The shrunken leaves gave a clock-pin slew of 280 ps at tt, with 10,251 pins over the 150 ps limit.

Structure
---------

A gate now stands at the bottom of the tree. Every copy is an ``sdlclkp`` whose ``GATE`` and ``SCE`` pins
are on the nets of the gate that it copies, and it drives only leaves over registers of that gate. The
first copy of each gate keeps the gate's own instance and name, and the others are named
``<gate>_copyN``. Every register and SRAM clock pin sits six inverters and two buffers below the clock
pin:

=========  ====================================  ====================================================
Stage      Cell                                  Place and load
=========  ====================================  ====================================================
Root       ``clkinv_16``                         At the clock pin
Head       ``clkinv_16``, one for each band      On the band nearest to the pin, below it. The far
                                                 band's head drives the trunk through the middle row
Branch     ``clkinv_16``, a pair at each point   The middle of each band and of each half of a band
End        ``clkinv_16``                         The centre of each quarter of a band, one for each
                                                 0.25 pF of taps
Tap        ``clkinv_16``                         Centre of its gates, in one free rectangle, 0.2 pF
Gate       ``sdlclkp_4`` copy, ``clkbuf_4`` for  Centre of its leaves, in one free rectangle, 0.08 pF
           ungated registers
Leaf       ``clkbuf_8``                          Centre of its clock pins, in one free rectangle,
                                                 0.055 pF
=========  ====================================  ====================================================

Loads count pins and wire at 0.3 fF a micron, the kit update's met3 and met4 with their vias. A group is
halved across its longer side until its net fits its load. A gate hangs on the branch end with the
shortest route to it, through the gaps of the macro rows in between. On this placement the tree has 608
gates (590 of them copies), 63 ungated buffers, 115 taps, 8 branch ends and 2,231 leaves. The cells of
the tree and all its nets are ``dont_touch``, so later repair leaves them alone, while the enable nets of
the copies stay open to repair.

The structure balances most of the tree. What remains is trimmed from the heads down: a cell whose
clock pins, all but the latest 2%, are early against the arrival that 99.5% of the pins meet takes the
next smaller size of its kind, as long as its pins stay under that target and its output slew stays
under 0.35 ns at ss. A leaf keeps at most 0.19 ns of slew at ss. A leaf of a few pins therefore goes on
to the two-stage ``clkdlybuf4s`` cells instead of a weaker buffer. Trimming moved the earliest pin on
placement estimates from 2.545 to 2.724 ns, under a target of 3.435 ns. ``pclk`` keeps its own small
tree from the tree builder.

Two trees from the router's own builder were also measured, on the placement of the previous record and
on placement estimates. ``clock_tree_synthesis -clone_clock_gates -max_skew 0.4 -max_slew 0.25
-no_timing`` read 5.802 ns of insertion and 0.495 ns of skew at ss, and 6.620 ns and 0.816 ns on the
global routes. With the buffer list limited to ``clkbuf_8``, ``clkinv_16`` and ``buf_16`` it read 6.848
ns and 0.771 ns. Both balance every pin to the latest SRAM clock pin through up to 16 stages, so neither
was taken further.

Results
-------

==================================  ======================  ======================
Figure                              Old tree (d381c6e)      This record
==================================  ======================  ======================
Tree stage, ss insertion, skew      4.261, 1.331            3.448, 0.724
Tree stage, ff insertion, skew      1.504, 0.466            1.274, 0.275
Tree stage, ss setup, ff hold       +0.122, +0.100          +0.227, +0.100
Global route, ss insertion, skew    4.608, 1.499            3.857, 0.972
Global route, ff insertion, skew    1.614, 0.520            1.367, 0.315
Routed, ss insertion, skew          3.843, 1.081            3.383, 0.803
Routed, ff insertion, skew          1.416, 0.411            1.249, 0.277
Routed, SRAM clock pins at ss       not read                2.763 to 3.282
Routed, ss setup (worst, total)     -2.015, -28.2           -0.655, -22.5
Routed, ff hold (worst, total)      +0.042, 0               +0.087, 0
Worst gate enable setup at ss       -1.841 (18 gates)       +0.158 (608 gates)
Clock-pin slew at tt (worst)        280 ps                  183 ps
Clock pins over 150 ps at tt        10,251                  6
Hold buffers, share of cell area    0.463%                  0.340%
Router, antenna, wiring, DRC        0, 0, 10, 0             0, 0, 0, 0
==================================  ======================  ======================

Times are in nanoseconds. The tree stage figures are read on placement estimates after repair, and the
global route figures on the global routes, which price the detours in the crowded gaps. The hold share is
that of the project's own check. The clock-pin slew at tt was read with the tt Liberty on the final
stage's max-rule extraction, which gives 266 ps on the layout of the second whole sign-off run, where
sign-off read 248 ps.

From ``final.rpt`` and ``final_clock.rpt`` of the run of this record:

.. code-block:: text

   final: setup worst slack -0.655 ns, tns -22.464 ns at ss
   final: hold worst slack 0.087 ns, tns 0.000 ns at ff
   clock clk  corner ss: 14719 pins, insertion 3.383 ns, skew 0.803 ns (earliest
     u_hist.port1_address[3][5]$_DFF_P_/CLK, latest g_lane[11].u_lane.phase_i[9]$_DFFE_PP_/CLK)
   clock clk  corner ff: 14719 pins, insertion 1.249 ns, skew 0.277 ns

The gate enables now meet setup. The remaining misses end at data registers of the sequencer, lane 7
and the averaging unit, where the capture register sits at the early end of the spread. An earlier run of
the same structure, which differed only in the order in which groups were built, ended at -0.312 ns with
a skew of 0.841 ns, so the data-path repair after routing varies by about 0.3 ns from run to run.

Trial with the kit update's wire capacitance
--------------------------------------------

The same script built the tree alone (``TREE_ONLY=1``, as ``make trial_tree`` does) on the same
placement with the kit's wire values and with those of the kit update (``WIRE_RC=update``):

==============================  ==========  ==========  ==========
Figure                          Stock       Update      Change
==============================  ==========  ==========  ==========
Placement estimates, ss         3.438       3.597       +0.159
Skew on placement estimates     0.714       0.741       +0.027
Global routes, ss               3.851       4.023       +0.172
Skew on global routes           0.979       1.007       +0.028
==============================  ==========  ==========  ==========

The update adds 0.16 to 0.17 ns of insertion, against 0.24 ns on the old tree, because the tree has
fewer stages and shorter nets below the gates. Added to the routed 3.383 ns, that gives about 3.55 ns,
under the 4.0 ns cap. The ff corner keeps the kit's min rules and does not move.

Still open
----------

Skew misses the specification's 0.6 ns at ss (0.803 ns) and meets it at ff (0.277 ns). The earliest
pins are small groups of history registers beside the SRAMs, whose gates and leaves are already at the
smallest sizes, and the latest are registers of the far lanes. The clock-pin slew at tt is 183 ps at one
SRAM clock pin and 154 ps at five history registers, over the 150 ps limit, and inputs inside the tree
(the branch ends) reach 272 ps at tt. Setup misses by 0.655 ns on data paths. Neither layout was run
through sign-off, and the equivalence checker was not run on the netlist with the gate copies.

Two more runs tried a leaf limit of 0.17 ns, once at the leaf's output and once at its clock pins.
Both kept the insertion (3.365 and 3.386 ns) and the skew (0.804 and 0.836 ns). The first held every
register within 150 ps at tt but left 247 ps at one SRAM clock pin behind a long leaf wire, and the
second held the SRAM pins but read 162 ps at six registers of the input stage under untrimmed
``clkbuf_8`` leaves. Their setup ended at -0.356 and -1.733 ns on data paths. Neither is committed. The
leaf load of 0.055 pF leaves too little margin for the routed wires, and the leaf load and limit need
another round together.

Padding early branches, on the placement with 120 um middle gaps
----------------------------------------------------------------

The runs below took the same script on the placement of commit ebac122, where the middle row's gaps are
120 um wide, the SRAM address pins have their drivers and the scan controls are free in the flow. With
the tree as committed above (run r7), the routed skew was 0.647 ns at ss. The earliest pins were the SRAM
clock pins (2.664 ns) and small groups of capture registers beside the SRAMs, whose cells trimming had
already taken to their smallest sizes.

The tree now puts a delay cell in front of each leaf or ungated buffer whose clock pins all arrive more
than 0.25 ns before the target, the shortest of ``clkbuf_2`` and the ``clkdlybuf4s*_2`` cells that brings
them within 0.1 ns of it. Cells that drive an SRAM clock pin keep 0.12 ns of slew at ss in trimming, since
the SRAM views measure slew from 10% to 90% and scale the cells' slews by 4/3. The tree and the data paths
were routed and extracted in each run, and the clock-pin slew at tt was read with ``make check_clock_tt``.

=====================================  ========  ========  ========  ========  ========
Figure                                 r7        r8        r10       r11       r13
=====================================  ========  ========  ========  ========  ========
Delay cells in front of early leaves   0         747       1,391     747       747
SRAM drivers' slew limit in trimming   none      none      0.14 (a)  0.14      0.12
Tree stage, ss skew (estimates)        0.626     0.293     0.326     0.293     0.293
Routed, ss insertion                   3.311     3.381     3.487     3.408     3.410
Routed, ss skew                        0.647     0.543     0.647     0.566     0.551
Routed, ff skew                        0.218     0.165     0.194     0.173     0.162
Clock-pin slew at tt (ps)              n/a       150.8     137.0     149.6     n/a
Setup at ss, worst                     +0.317    +0.339    +0.296    +0.283    +0.153
Hold at ff, worst                      +0.085    +0.097    +0.086    +0.089    +0.096
=====================================  ========  ========  ========  ========  ========

(a) In r10 the limit applied to every cell with an SRAM clock pin anywhere below it, which kept whole
branches from trimming and doubled the padding. From r11 on it applies only to a cell that drives an SRAM
clock pin itself. Run r13 also has the 20% slew margin of the repairs on global routes. Its clock-pin slew
at tt was not read on the run itself. On r12, the same tree with that margin and the 0.14 ns limit, it
read 134.8 ps, and on r8 it was 150.8 ps at the clock pin of ``u_avg.chan[1]``, the one pin over 150 ps.

Padding takes the estimated skew from about 0.63 to 0.29 ns. Routing then adds about 0.25 ns, and that
part varies by 0.1 ns between runs of nearly the same tree. On r10 the spread came from 16 pins more than
0.6 ns before the latest, all in small groups of history capture registers beside the SRAMs, and from one
late group of four (``u_hist.port0_capture[5]``, 0.08 ns after the next latest pin). The router's own
tree repair (``repair_clock_tree -max_skew 0.45``) was tried on the routed r10 and changed nothing on
``clk``, whose cells and nets the flow keeps from repair. The hold-buffer check counts the delay cells
with the hold buffers: 0.463% of the cell area on r13.
