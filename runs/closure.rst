Closure of the first outline
============================

These runs took the frozen netlist (RTL 7233c31) through the whole flow on the first outline, 3,200 x
2,000 um, after the freeze outline was found not to route (run record *Freeze outline and cell area
growth*). Each trial ran in a build folder of its own, and sign-off was run with ``--only`` on some of
them. The whole run on the layout of these changes has a record of its own (*Third whole sign-off run*).
Times are in ns at ss_100C_1v60 unless a line says otherwise.

Routes between the bands
------------------------

In the second whole run, 2,181 pins missed the 0.5 ns slew limit at ss, worst 4.43 ns at
``rebuffer108873/A``. Its net has a half perimeter of 471 um and 3,811 um of wire. Five such nets were
routed 3.6 to 3.8 mm long, and their global-route guides span x = 1,056 to 2,374 um and y = 566 to
1,359 um: they cross the middle row. On the global routes of that layout 1,929 nets crossed the middle
row, about 200 in each of its three 60 um gaps and the rest round the row's ends, 1 mm or more from the
die's centre.

The middle row's gaps are now 120 um wide, which doubles their vertical tracks (about 390 each), while the
openings at the row's ends shrink from 303 to 212 um. On global routes with ideal clocks, before any
repair, the worst setup path of the placement read:

===================  ==============  =====================  ====================
Middle gaps          Nets crossing   Worst setup (ns)       Total (ns)
===================  ==============  =====================  ====================
60 um                1,773           -10.680                -971.2
120 um               1,577           -1.685                 -729.2
===================  ==============  =====================  ====================

The old clock tree on the placement with 120 um gaps (trial old4) routed with setup +0.415 ns, hold
+0.075 ns at ff, no router, antenna or wiring fault and 0 rule markers in the router's check, where the
second whole run had 10 wiring loops.

Slews that only sign-off saw
----------------------------

``signoff run --only electrical,slack,clocks`` on old4 passed slack (45 items) and failed electrical
with 2,784 pins over 0.5 ns at ss, worst ``u_seq.scale_divisor[6]$_DFFE_PP0P_/SCE`` at 2.888 ns:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2784 pins over; worst u_seq.scale_divisor[6]$_DFFE_PP0P_/SCE 2.888 ns
   (at most 0.5), u_input.app_last[2]$_DFFE_PP0P_/SCE 2.888 ns (at most 0.5)

2,271 of them were ``SCE`` pins, most of the rest inputs of buffers such as those of the ``scan_en``
tree, and 96 were SRAM address pins. The flow read the functional constraints, whose case
analysis holds ``scan_en`` and ``scan_mode`` at 0, so the timer took those nets as constants and repair
never saw them, while sign-off checks the slew of every net in each mode. The flow now lifts that case
analysis after reading the constraints. On the next trial (old6) 79 pins were over at ss, 2 at tt and
none at ff, and the rest were cells of the old clock tree and data nets just over 0.5 ns.

The SRAM address pins read 0.0431 to 0.0436 ns at ss against their 0.04 ns limit. OpenSTA reads a slew
of 0.0327 ns at the driving ``clkinv_8`` and 0.0436 ns at the pin, 4/3 of it, because the SRAM views
measure slew from 10% to 90% and the cells' tables from 20% to 80%. The drivers are now a ``buf_16``
and two ``clkinv_16``, every last one placed first beside its pin. On placement estimates the worst pin
reads 0.0397 ns at ss and 0.0204 ns at ff, and sign-off found no address pin over its limit on trial r8.

After the new clock tree (trial r8), sign-off's electrical check still failed 2 data pins at ss, worst
``load_slew130445/A`` at 0.880 ns, whose net the global routes had under the limit. A 20% slew margin in
the repairs on global routes gave 20 such pins instead (trial r12). The flow now repairs slews and setup
on extracted wires after detailed routing (``flow/route_repair.tcl``), which on trial r13 placed 3
repeaters in two rounds and left no slew or capacitance violation in the router's own timer, with setup
+0.153 ns and hold +0.082 ns.

Ports and tie cells
-------------------

Placement repair removed the buffers of four ``fft_carrier`` inputs, and a later repair those of three
``apb_paddr`` inputs, where one flop alone loads the port. Every port now keeps its buffer, and the
placement of old3 has all of them (WNS +0.259 ns).

The 25 ``npc.2`` markers of the second whole run stood where ``conb_1`` cells abut other cells after the
final stage's antenna repair, whose legalization did not pad them. Every stage now pads ``conb_1`` when it
reads its layout. ``signoff run --only drc`` on trial old6 still found 18 ``npc.2`` markers, not yet
traced, and no ``ct.1_b`` marker (20 in the second whole run).

Figures
-------

==============================  ===========  ===========  ===========  ===========
Trial                           old4         old6         r8           r13
==============================  ===========  ===========  ===========  ===========
Clock tree                      old          old          new, padded  new, padded
Scan controls free              no           yes          yes          yes
Routed setup at ss              +0.415       -0.715       +0.339       +0.153
Routed hold at ff               +0.075       +0.078       +0.097       +0.096
clk insertion, skew at ss       3.934 0.934  4.305 1.124  3.381 0.543  3.410 0.551
Sign-off slew pins over at ss   2,784        79           2            not run
Sign-off slack                  pass         not run      pass         not run
Sign-off clocks                 not run      not run      pass         not run
Router, antenna, wiring faults  0, 0, 0      0, 0, 0      0, 0, 0      0, 0, 0
==============================  ===========  ===========  ===========  ===========

The clock figures of old6 are those of the tree stage; its routed tree was not read. The routed cell
area of r8 is 1,799,615 um2 (68.9% of the first outline's free area) against 1,533,562 um2 placed
(58.9%). Most of the growth comes from the setup repair on global routes, which starts from -1.56 ns
there while the extracted wires of the same layout read +0.34 ns after routing, and sizes up 66,512
cells.
