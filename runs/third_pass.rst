Third whole sign-off run, on the closure layout
===============================================

This run was ``make signoff`` on a clean clone of commit b5b23d9 (RTL 7233c31), with its build folder
empty: synthesis, the layout to GDS and the hand-off views, the whole ``signoff run signoff/eia.toml``
in both modes at every corner, and the own checks. It took 104 minutes on 8 cores, while other runs
shared the machine. Its verdict:

.. code-block:: text

   SIGNOFF OPEN eia (not signed off): 26 passed; open: rtl, drc, goals, record; not applicable: frozen,
   rebuilt, levels, faults

Every open check stands in ``signoff/pending``:

.. code-block:: text

   OPEN  rtl    fail registers: 7294 of 14930 registers' next states differ from the RTL: g_lane[0].u_lane.phase[0], ...
                fail macros: 8 of 704 macro inputs differ from the RTL: u_avg.err[1].u_sram.u_macro/csb0, ...
   OPEN  drc    fail rule/npc.2: 24 of 'npc.2 : min. npc spacing ...' at (2406.64, 684.32) in eia_top, ...
   OPEN  goals  fail die_area_um2: 6.4e+06 (at most 5.71e+06)
   OPEN  record fail setup_slack_ns: 0.25307, recorded as -0.54095 (within 0.199), and two more

The own checks all passed (``own_checks: PASS``): scan shift through all 16 chains, the four-state reset
run, hold share 0.463%, the clock report at ss, ff and tt, and the port timing against the neighbours'
clock at ss and ff. The starting utilization is reported only (41.88% against 56%). Two bad inputs of
``make signoff`` were run after the own checks: the heavy clock leaf net failed the clock report as it
must, while the port-timing case with a fft_valid wire a hundred times slower still passed (+0.255 ns),
because the port buffer now stands at the pin. With a factor of 3,000 it fails, and the target now uses
that factor. So ``make signoff`` ended with an error on that bad case alone.

Before and after
----------------

=====================================  ========================  ========================
Figure                                 Second whole run          This run
=====================================  ========================  ========================
Setup at ss in func                    -0.541 ns, 1 end          +0.253 ns
Hold at ff, at ss                      +0.057 ns, +0.344 ns      +0.096 ns, +0.272 ns
Clock mean arrival, skew (sign-off)    3.39 ns, 0.96 ns          2.98 ns, 0.54 ns
Port register skew at ss               0.31 ns                   0.20 ns
Clock-pin slew at tt                   248 ps                    135 ps (limit 150 ps)
Insertion, skew at ss (own report)     3.997 ns, 1.026 ns        3.410 ns, 0.551 ns
Skew at ff (own report)                0.360 ns                  0.162 ns
Hold buffers (own check)               0.44%                     0.463%
Pins over their slew limit at ss       2,181                     0 (SRAM address pins 0.0374 ns
                                                                 worst, limit 0.04 ns)
Unbuffered input ports                 3                         0
DRC markers                            25 npc.2, 20 ct.1_b       24 npc.2
Static IR drop, VPWR and VGND          0.25% fed over the straps 2.11%, 2.08% fed at the straps'
                                                                 ends
Power on the workload at tt            421 mW                    418 mW
Routed cell area, utilization          1,799,303 um2             1,806,469 um2, 69.1%
Checks passed                          24                        26
=====================================  ========================  ========================

The 24 ``npc.2`` markers sit at ``and2_0`` cells where they abut ``o21ai_0``, ``buf_1`` or ``clkbuf_1``
cells, as the 18 of the trial in run record *Closure of the first outline* did. Padding ``and2_0`` as
``conb_1`` is padded is the fix to try. The rtl check reports the same registers as before, all behind
an instantiated clock gate, while its clocks item proves every register's clock; its 'tool:' row stands.

Equivalence in continuous integration
-------------------------------------

A rehearsal of continuous integration on the same flow passed every step up to the equivalence check,
which ended ``INCONCLUSIVE (exit 2)`` after its 3,600 s budget: 17 compare points of large arithmetic
cones were not decided, and 143 clock-gate copies and 113 registers of the reference had no partner.
The placed netlist of the same flow was proved equal to the RTL in about 3 minutes. The repairs after
placement had rebuilt 4,990 cones at the tree stage and 12,173 on the global routes. The flow now keeps
logic and pin order in the setup repairs after placement, so that the routed netlist stays provable. On
the placement of this run, that flow routes with setup +0.023 ns, hold +0.099 ns at ff, no slew
violation and no router, antenna or wiring fault, and its clock reads 3.438 ns of insertion and 0.582 ns
of skew at ss and 0.176 ns at ff (run route-10 of the runs table). The whole sign-off run was not made
on that layout.

On that layout the equivalence checker alone still had not decided after 17 minutes, because the clock
tree's 143 copies of the clock gates have no partner in the RTL. The proof therefore goes through the
placed netlist: the placed netlist against the RTL, then the routed netlist against the placed one,
register by register, with the copies taken as copies. Both steps ended ``EQUIVALENT (exit 0)`` in about a
minute each on the netlists of route-10, and continuous integration runs them (``make
equivalence_routed``).
