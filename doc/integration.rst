=====================
EIA integration notes
=====================

The EIA is handed to chip integration as a hard block with its GDS, LEF,
Liberty at ss, tt and ff, gate netlist, SPEF and SDC. It sits between the FFT
block on its west side and the result consumer on its east side, with the APB
bus arriving from the north. These notes cover what you must provide around it
and what you can rely on. The ports and registers are described in the
interface description.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
     - Relation
   * - Core
     - ``clk``
     - 9.943 ns (100.571 MHz)
     - 40 ns
     - Same root as the FFT and timing blocks
   * - APB
     - ``pclk``
     - 20 ns
     - 40 ns
     - Asynchronous to ``clk``

The block's own clock tree reaches every flop and macro clock pin within
4.0 ns of the ``clk`` pin at ss, with at most 0.6 ns of skew. On the routed
base layout (run route-39), the latest pin sees the clock 3.500 ns after the
pin and the spread is 0.437 ns at ss (1.314 ns and 0.167 ns at ff), and the
SRAM clock pins see it from 3.205 to 3.412 ns at ss. On the ECO database (run
eco-38), with the kit update's wires, the figures are 3.655 ns and 0.488 ns
at ss. The FFT and timing blocks hang off the same root and must be balanced
to the same 4.0 ns.
Every path between ``clk`` and ``pclk`` inside the block goes through a
synchronized handshake, so you need no relation between the two clocks.
``pclk`` may stop while the core runs. The core goes on with its applied
configuration, and the 2 us bounds on a configuration transfer and on a status
snapshot count from the restart of ``pclk``. The first snapshot after the
restart may be one that the core took before the stop.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
assert asynchronously and are released through synchronizers inside the block,
so you can release them at any point of either clock. They are independent. You
can assert and release them in any order, alone or together.

Hold each reset low for at least 160 ns (8 pclk cycles). That lets each side
see the other's reset through its synchronizer and return its half of the
crossing to idle. A shorter pulse is outside the specification.

After the release, ``apb_pready`` rises two pclk cycles later and
``fft_ready`` within six clk cycles. The core takes longer because every unit
and each lane releases through a two-stage copy of its own of the synchronized
core reset.

After either reset the core discards cells until software has sent a
configuration and a resynchronization, as the interface description explains.

Only complete symbols are averaged. A symbol that the FFT block ends early by
starting the next one, a symbol with a carrier error and a symbol during which
the APB side is reset are skipped, and SETS counts them, so you can tell from
SETS whether the error words of a report rest on every symbol. Symbols cut at
acquisition, after a restart of the FFT block or at a mode change therefore
need no action on your side. Releases 1.0 and 1.1 did not follow this rule and
could split an error set across the two banks after such a symbol (run record
*Error sets of symbols that end early*).

Port timing
===========

Budgets count from the mean clock arrival at the block's registers, with
every input driven by ``sky130_fd_sc_hd__buf_4`` and every output loading
20 fF. If a port sees a weaker driver or a larger load on the chip, its budget
no longer holds.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside delay (func)
     - Outside delay (shift)
   * - ``fft_*``
     - West
     - 4.0 ns in and out
     - 10 ns
   * - ``tu_symbol_strobe``
     - West
     - 5.0 ns in
     - 10 ns
   * - ``res_*``
     - East
     - 4.5 ns in and out
     - 10 ns
   * - ``apb_*``
     - North
     - 9.0 ns in and out, on ``pclk``
     - 10 ns
   * - ``scan_*``
     - South
     -
     - 10 ns

The FFT and strobe ports need a second check once the block's clock tree is
built. The block's registers may see the clock up to about 0.8 ns before a
neighbour's registers, which sit at the 4.0 ns cap, and an input path loses
that time. The block is therefore also timed against an outside clock that
reaches the neighbours 4.0 ns after the clock root at ss (``make
check_port_timing``). At ff the check scales the 4.0 ns by the ratio of the
block's own insertion at ff and at ss, because the neighbours' trees are built
of the same cells under the same cap. If your chip's tree gives the neighbours
another ff latency, run the check with it (``PORT_LATENCY_FF``). The two
figures must stay as agreed for the check to hold. On the routed base layout
(run route-39) the ratio is 1.314 ns over 3.500 ns, which gives 1.502 ns, and
every slack in the table below is positive. The smallest is the hold of
``fft_ready`` at ff, +0.123 ns on the base and +0.180 ns on the ECO database
(run eco-38).

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - ss, 4.0 ns latency
     - ff, 1.502 ns latency
   * - ``fft_*`` inputs
     - Setup, hold
     - +1.642 ns, +1.796 ns
     - +4.300 ns, +0.529 ns
   * - ``tu_symbol_strobe``
     - Setup, hold
     - +1.484 ns, +2.180 ns
     - +3.577 ns, +0.723 ns
   * - ``fft_ready``
     - Setup, hold
     - +4.363 ns, +0.659 ns
     - +5.259 ns, +0.123 ns

Pins and power
==============

The FFT and strobe pins are on the west edge beside the middle macro row, the
result pins on the east edge, APB, ``pclk`` and ``presetn`` on the north edge
over the register file, ``clk`` and ``rst_n`` at the centre of the north
edge, and the scan pins on the south edge. The specification, section
Floorplan, gives their places and layers. The block's signals use met1 to met4
only.

The supply pins ``VPWR`` and ``VGND`` are horizontal met5 straps, 5 um wide,
that cross the whole block from the west edge to the east edge. Each net has
one strap every 200 um, and the two nets alternate 100 um apart. Land your
straps on them along their length, or feed them at least at both ends. The
grid is sized for feeds at the two ends only. With such feeds the grid
analysis of the placed layout gave 1.76% on VPWR and 1.60% on VGND against
the 3% limit, an estimate at 264 mW with an assumed activity (run record
Placement on the first netlists). The sign-off drop check is fed at the same
points, both ends of every strap. In the whole sign-off run of the base (run
route-39), with the simulated workload at tt, it reads 2.48% (44.7 mV) on
VPWR and 2.38% (42.9 mV) on VGND. The ECO database's run had not reached the
drop check when this layout was committed. Your own grid's drop adds to the block's.

Memories
========

The twelve SRAM macros are inside the block and none of their pins reaches a
port. Their read data appear after the falling edge of the clock, so every
macro output is captured in a register beside the macro, and nothing of this
half-cycle timing shows at the ports. The kit gives the macros typical timing
views only. Their delays therefore carry a 10% derate on top of the 5% OCV
at every corner, and every figure that rests on them is an estimate.

Scan
====

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the
``pclk`` flops and chains 1 to 15 the ``clk`` flops. For scan test, run both
clocks at 40 ns from the tester, set ``scan_en`` to 1 to shift and 0 to
capture, and keep ``rst_n`` and ``presetn`` high throughout. Hold
``scan_mode`` at 1 for the whole test. It hands ``rst_n`` and ``presetn``
straight to the registers, past the synchronizers, so your tester controls
every reset in the block. The synchronizers' flops are in the chains like every
other flop. In functional operation tie ``scan_en`` and ``scan_mode`` to 0.
The chain lengths and order come with the scan insertion of the hand-off
netlist.

Spare cells and revision
========================

The base layout carries 153 islands of spare cells for metal-only changes
after tape-out, spread over the bands, the strips beside the SRAM rows, the
openings at the ends of the macro rows and the gaps between the macros. Each island holds two inverters, two
NAND2, two NOR2, an AND2, an OR2, an A21OI, an O21AI, an XOR2, an XNOR2, a
MUX2, a small and a large buffer, a flop with reset and a flop without, and a tie cell that holds their inputs. Their outputs are open. The spares take
1.45% of the standard-cell area (run route-39), and most of their power is
the clock of their flops. The specification gives the mix, the grid and the names.

The spare flops hang on the block's clock tree, on ``clk``, and the five
islands beside the register file hold two more flops on ``pclk``. They are in
no scan chain, so your chain lengths are those of the netlist. The ATPG must
leave out the unused spares, whose faults cannot be observed: every instance
named ``spare_*`` less those in the list of used spares, which is empty in
this release.
A change that puts a spare flop to use leaves it out of scan unless the
change also threads it into a chain.

The ID register reads 0x45494120: all-layer revision 2 in bits [7:4] and
metal revision 0 in bits [3:0]. The base and the kit-update
ECO database are one revision built for two kits, and only one of them is
taped out, so both read the same ID. Each revision bit comes from a
tie cell of its own beside the register file, so a metal-only change can step
the metal revision. Read the ID to tell which mask set a part was made with.
The kit-update ECO keeps every spare cell and revision tie where the base put
them, unconnected, and its database is the one from which later metal-only
changes start. Its list of used spares is ``eco/spares_used.txt``.

Kit update
==========

The block is delivered twice. The base database uses the kit as installed.
The ECO database takes the late kit update, which bans the mux4, xor3 and
xnor3 families, ``dlygate4sd1``, ``dlygate4sd2`` and ``clkbuf_16``, and raises
wire capacitance by 15% on met1 and met2 and by 10% on met3 and met4. The ECO
changes cells and wires on the signed-off database and leaves the RTL, ports
and pin places as they are. It is signed off against the same limits, holds
no banned cell and reports the number of changed instances. Use the ECO views
once the chip moves to the updated kit.

The ECO database keeps the base's ports, pin places, outline, macro places,
met5 grid and the structure of its clock tree, whose cells it may resize. On
the base of run route-39 it replaces 292 ``xnor3`` and 73 ``xor3`` cells by
two-input cells beside them and repairs slew, setup and hold on the updated
wires. It changes 1,640 instances (1,020 added, 365 removed, 18 resized and 237
moved) and routes 4,606 nets again (run eco-38). It keeps every spare cell and
revision tie. The netlist, and with it the scan chains, keeps
every register, so the chain lengths and order are the base's. ``make
eco_views`` writes the same set of views as the base's into
``build/eia/eco/views``, extracted with the updated rules, and the
constraints are the base's.
