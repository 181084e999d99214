=================
EIA specification
=================

The EIA is the pre-echo and post-guard interference analyzer of a DVB-T2
single-frequency-network measurement receiver. It takes the post-FFT cells of
every data symbol, strips the scattered pilots to a channel estimate and
correlates that estimate against 1,024 delay bins. Echoes ahead of the main
path or beyond the guard interval show up as flagged bins. In parallel it
equalizes and slices every data cell and measures the error power of each
group of 32 carriers. Averaged bin powers, error powers and echo flags leave
the block as reports on a 64-bit valid/ready stream.

The block is ``eia_top``, built as one flat level on sky130 with the
sky130_fd_sc_hd cells and twelve sky130 SRAM macros. It runs at 100.571 MHz
(11 times the 64/7 MHz elementary rate) and is signed off at the slow corner.
The ports, registers and their behaviour are given in the interface
description. Pilot patterns, guard fractions and the frame structure are those
of the DVB-T2 standard (ETSI EN 302 755, clause 9.2, Pilot insertion). The
processing definition below is exact and is the one that the reference model,
the RTL and the testbench follow.

Operation
=========

Cells arrive from the FFT block at up to one per clock cycle, in carrier order,
with a flag on the first cell of each symbol. The FFT block delivers data
symbols only, so the symbol index of the first data symbol in a frame skips
the P2 symbols. The block never stalls
its input while it is out of reset.

The pilot unit removes the reference sequence and the boost from every
scattered pilot and writes it to the pilot history, one sample per pilot
position (every Dx-th carrier). A position keeps the latest pilot received
there, which gives a zero-order time interpolation over the last Dy symbols.

The correlator reads the history as one broadcast sample per cycle. Each of its
``LANES`` lanes accumulates one delay bin over all positions of a pass, and a
full response of 1,024 bins takes ceil(1024 / LANES) passes. Bin powers are
averaged over responses, the strongest bin is taken as the main path, and every
bin that lies outside the guard interval and the main path's own lobe and is
strong enough is flagged.

For every data cell the reconstruction path interpolates the channel from
eight neighbouring positions, equalizes and slices the cell, rebuilds it from
the decision and the channel, and adds the squared error to the sum of its
carrier group. Group sums are averaged over symbols.

After each response a report is sent with the latest error averages, the 1,024
bin averages with their flags, and a trailer.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 22 50 10

   * - Unit
     - Module
     - Function
     - Clock
   * - Top
     - ``eia_top``
     - Ports, reset synchronizers, unit clock gates, unit and macro instances
     - both
   * - Register file
     - ``eia_apb_regs``
     - APB3 slave, configuration and status registers, both sides of the
       crossing to the core
     - pclk, clk
   * - Input stage
     - ``eia_input``
     - Cell handshake, symbol count and index, resynchronization, applied
       configuration, pilot or data classification
     - clk
   * - Pilot unit
     - ``eia_pilot``
     - Reference sequence, sign and boost removal, half-guard de-rotation,
       history write
     - clk
   * - Pilot history
     - ``eia_pilot_hist``
     - Eight 512x32 banks, pilot write, broadcast read, eight-tap
       reconstruction read, collision forwarding
     - clk
   * - Correlator sequencer
     - ``eia_corr_seq``
     - Pass and position control, window, broadcast register tree, result
       hand-off
     - clk
   * - Delay-bin lane
     - ``eia_corr_lane`` (``LANES`` copies)
     - Phase accumulator, twiddle table, complex multiply, one-cycle
       accumulate, result hold register
     - clk
   * - Reconstruction
     - ``eia_recon``
     - Eight-tap frequency interpolation, re-rotation, equalization, slicing,
       rebuild, error and group sums
     - clk
   * - Averaging
     - ``eia_avg``
     - Bin power, bin and error averages, main path
     - clk
   * - Report
     - ``eia_report``
     - Report framing, echo flags, result stream
     - clk
   * - Wrappers
     - ``eia_sram_512x32``, ``eia_sram_256x32``, ``eia_clock_gate``,
       ``eia_sync``, ``eia_reset_sync``
     - SRAM macros, ``sdlclkp`` clock gates, two-flop synchronizers, reset
       synchronizers
     -

``LANES`` is a parameter of ``eia_top``. Its default is 12 and its accepted
range is 12 to 16. An elaboration assertion rejects other values. The plan
sets the lower bound at 12 because 11 lanes leave only 91 cycles of pass
overhead at 8K extended (see Sizes and margins). The measured overhead is
zero, so 11 lanes would meet the report rate, but the range is kept as
planned to leave that margin.

Pilot pipeline
--------------

A cell is accepted at the port in cycle 0. Its registers load on the rising
edges below, and every valid, first and write bit is registered in the same
stage as the data that it qualifies.

.. list-table::
   :header-rows: 1
   :widths: 8 18 60

   * - Edge
     - Unit
     - Registered
   * - 1
     - Input stage
     - Port register: I, Q, carrier k and symbol start
   * - 2
     - Input stage
     - Classification register: the cell, its twiddle phase
       theta = (k * h0) mod 1024, and whether k is a multiple of 3
   * - 3
     - Pilot unit
     - Strip: I and Q with the boost removed, the quarter-wave magnitudes qc
       and qs of the cosine and sine at theta mod 256 (not yet swapped), the
       quadrant bits, the frame PN bit, and the partial products of k / 3
   * - 4
     - Pilot unit
     - Product: the four products of the stripped I and Q with qc and qs, each
       as two partial products with the low 8 and the high 7 bits of the
       magnitude, the quadrant signs with the reference sign, and the position
       j = (k / 3) >> log2(Dx / 3)
   * - 5
     - Pilot unit
     - Term: the four products assembled, swapped by the quadrant and inverted
       where the term is negative, each term's bits 30 to 14 and each axis's
       carry as in the lanes (see Correlator pipeline), and the write strobe
   * - 6
     - Pilot history
     - Port 0 request: select, address, and the history word
   * - 7
     - SRAM
     - Write

The phase theta uses the h0 of the configuration that applies to the cell, so
the first cell of a symbol that applies a new guard already gets the new h0.
The carrier PRBS register steps with the strip register, one edge behind the
classification register, because the applied K_max that selects its start
state changes on the edge after a symbol's first cell is classified.
In front of the port 0 data register, the high parts of the two terms of each
axis and its carry are added and saturated to 16 bits. A data cell leaves the
input stage on edge 3, in the data register beside the pilot unit's strip
register, and the reconstruction issues its tap read in its stage 2, on
edge 5. A pilot's term and a data cell's tap read therefore both reach the
history's port 0 request register on edge 6 after their acceptance, and
since the input stage passes one cell a cycle, port 0 gets one request a
cycle at most.

Correlator pipeline
-------------------

Cycle 0 is the cycle in which the sequencer issues position j of a pass. The
sample of position j reaches the lanes after edge 8 and a lane's result after
edge 15.

.. list-table::
   :header-rows: 1
   :widths: 8 18 60

   * - Edge
     - Unit
     - Registered
   * - 1
     - Sequencer
     - j * S_P as a sum and carry pair, and the history read request
   * - 2
     - Sequencer
     - Window index idx
   * - 3
     - Sequencer
     - Folded index min(idx, 1024 - idx), history read data at the capture
       registers
   * - 4
     - Sequencer
     - Weight w_j and the broadcast word h, aligned
   * - 5
     - Sequencer
     - Four partial products of h with the low 8 and the high 7 bits of w_j
   * - 6
     - Sequencer
     - Central register: x = (h * w_j + 16384) >>> 15
   * - 7
     - Sequencer
     - Band register, one per band
   * - 8
     - Sequencer
     - Group register, one per three lanes
   * - 9
     - Lane
     - Phase: x, and phi_j (0 on the first sample of a pass)
   * - 10
     - Lane
     - Table: qc and qs of phi_j mod 256 (not yet swapped), and the quadrant
       bits
   * - 11
     - Lane
     - Product: the four products of xI and xQ with qc and qs, each as two
       partial products with the low 8 and the high 7 bits of the magnitude
   * - 12
     - Lane
     - Term: the four products assembled, swapped by the quadrant and inverted
       where the term is negative. Each term keeps its bits 30 to 14, and each
       axis keeps the carry out of the sum of the low 14 bits of its two terms,
       the rounding constant and the 1 that completes each inverted term
   * - 13
     - Lane
     - Rotate: pI and pQ, each the sum of the high parts of its two terms and
       its carry
   * - 14
     - Lane
     - Accumulate: the accumulator of each axis, as a sum and carry pair
   * - 15
     - Lane
     - Result: sum plus carry, and the result strobe

The sequencer keeps j * S_P as a sum and carry pair beside the position
count. The pair is cleared with the count and steps by S_P, one full adder
per bit, with every issued position, so the window index needs no
multiplier. S_P holds while a response runs, because the last position
changes only with a restart, and an assertion checks the pair against
j * S_P in every cycle of a response.

The quadrant is given by phi[9:8]. With phi[8] set, qc and qs trade places. C
is negative when phi[9] xor phi[8] is set and S is negative when phi[9] is
set, which gives C(phi) and S(phi) of the processing definition exactly. The
pilot unit does the same with theta and adds the reference sign to both signs.
The product, term and rotate stages compute exact integers, so pI and pQ equal
the round14 values of the definition bit for bit.

The accumulate stage takes one sample per cycle. Each axis is held as a
28-bit sum word and a 28-bit carry word, and a sample is added by one full
adder per bit. The first sample of a pass loads the pair with (p, 0) instead
of adding, and a cycle without a sample keeps the pair. The range of R stays
within 28 bits (see Correlator), so the pair modulo 2^28 gives R exactly. The
result stage loads R = sum + carry, sign-extended to 32 bits, on the edge
after the last sample's accumulate, and raises the lane's result strobe for
one cycle. The result then holds until the next pass's last sample reaches
the result stage.

At the end of a pass, let the last position be issued in cycle t. Its sample
is accumulated on edge t + 14 and the results and strobes rise on edge
t + 15. The sequencer sees the strobe on edge t + 16 and starts draining the
lanes on edge t + 17, one lane per accepted bin. The next pass's first
position is issued in cycle t + 1 and its sample loads the accumulators on
edge t + 15, on the same edge on which the result stage reads the finished
pair, so the two passes never share a register. The sequencer issues every
position of the next pass except its last while the drain runs, and holds the
last one until the drain has ended, so a result is never overwritten before
it has been read.

A restart in cycle r clears every valid bit of the sequencer's pipeline and
the pass state. Samples already in the group registers and the lanes run out
by edge r + 7, and a result strobe that one of them raises starts no drain,
because no pass is pending at the sequencer. No new pass can end that soon,
because a restart clears history_ready until Dy more symbols have been
written. A core reset clears every valid and strobe bit. Data registers are
not reset, and a pass always starts with a first sample, which loads the
accumulators.
Reconstruction pipeline
-----------------------

The reconstruction takes one data cell per cycle and never stalls. Stage s
registers its results on the s-th rising edge after the cycle in which
``data_valid`` is high, so the cell's error is in its group sum 22 edges
after that cycle. Counted from the cell's acceptance, as in Error latency,
that is edge 25.
No stage holds more than one wide carry-propagate add behind its products.
The kernel weights are held in two copies, one for the I and one for the Q
products, so that each weight bit drives the partial products of one
multiplier.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Capture the cell and its configuration. Shift k right by log2(Dx/3),
       with the shift decoded from Dx in the same stage, and form 5 times
       the shifted value.
   * - 2
     - j0 = ((k >> shift) x 2,731) >> 13, which is the exact quotient by 3
       for every 13-bit value. The product is summed as 5 (k >> shift) x 546
       + (k >> shift). Issue the tap read with j0. Form f x (24/Dx) and theta
       = (k x h0) mod 1024.
   * - 3
     - The remainder of the division by 3 and the kernel row u.
   * - 4, 5
     - Carry u while the history banks are read.
   * - 6
     - Look up the kernel row, one copy for the I products and one for the
       Q products. The taps are in the history's capture registers.
   * - 7
     - Multiply each tap by the magnitude of its kernel weight, one product
       per tap and axis, with no add.
   * - 8
     - Per axis, sum the products of the taps whose weights are never
       negative (1, 3, 4, 6) and of those that are never positive (0, 2, 5,
       7).
   * - 9
     - Subtract the two sums, round and saturate to H'. Look up C(theta) and
       S(theta).
   * - 10
     - Re-rotation products, split at bit 8 of the twiddle and added in
       pairs.
   * - 11
     - Round and saturate to H. Decode c_q from the constellation.
   * - 12
     - Equalizer, energy and H x c_q products, split at bit 8 of H or c_q.
   * - 13
     - Combine them to Z, E and H x c_q. Decode c_q again.
   * - 14
     - E x c_q, split at bit 8 of c_q, and \|Z_I\| and \|Z_Q\|.
   * - 15
     - Slicing step U.
   * - 16
     - The multiples 3U, 5U and 7U. 2U, 4U and 6U are shifts.
   * - 17
     - Compare \|Z\| with each multiple, count and apply the sign of Z: the
       levels L_I and L_Q.
   * - 18
     - Rebuild products (H x c_q) x L, with the rounding constant 2^18 added
       in the same sum.
   * - 19
     - Error y - yhat, saturated to 16 bits.
   * - 20
     - Squares of the errors, split at bit 8.
   * - 21
     - Cell error eI^2 + eQ^2.
   * - 22
     - Add the cell error into the open group sum, saturating, or open the
       next group.

The kernel weights of each tap have a fixed sign over all 24 rows. Taps 0, 2,
5 and 7 are never positive and taps 1, 3, 4 and 6 never negative, with
magnitudes of at most 552, 1,327, 3,037 and 16,384 for taps 0 to 3 (the table
is mirrored, KER[u][t] = KER[24 - u][7 - t]). Stage 6 therefore holds
unsigned magnitudes of 10, 11, 12 and 15 bits, and stage 9 subtracts the
negative taps' sum. The result is the same integer as the signed sum of the
processing definition.

The tap read must stay in stage 2, because a pilot write and the
reconstruction read of a cell are issued in the same pipeline stage. Symbol
starts and ends travel through the same 22 stages as the cells, so the
accumulator sees them in cell order.

Processing definition
=====================

Integers are two's complement. ``>>>`` is an arithmetic (floor) shift and
``>>`` a logical shift of a non-negative value. The helper functions are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Definition
   * - ``sat16(x)``
     - x clamped to -32768 .. 32767
   * - ``sat32u(x)``
     - x clamped to 0 .. 2^32 - 1
   * - ``round14(x)``
     - ``(x + 8192) >>> 14``

Symbol index and resynchronization
----------------------------------

The index l of a symbol within the T2 frame sets its pilot phase and its frame
PN bit. Data symbols run from l = N_P2 to L_F - 1, where N_P2 is the number of
P2 symbols (16, 8, 4 and 2 for 1K, 2K, 4K and 8K) and L_F is the frame length
from the CONFIG register. The successor of an index is::

   next(l) = (l + 1 >= L_F) ? N_P2 : l + 1

At a symbol start where a new L_F or N_P2 applies, next(l) uses the values
applied before that start.

The count C counts accepted symbol starts in 16 bits and wraps. It is 0 after a
core reset, so the first symbol has C = 1. At each accepted symbol start
C becomes C + 1 and l becomes next(l), unless a held resynchronization applies.

A resynchronization command (T, L) says that the symbol with count T has index
L. The core holds the command. While it is held, and T != C + 1, and
((C + 1 - T) mod 2^16) < 2^15 (the tag is behind), the core steps it once per
clk cycle with L = next(L) and T = T + 1, using the applied L_F and N_P2. At a
symbol start whose new count equals T the core sets l = L, applies the command
(a restart) and releases it. A tag ahead of the next count waits.

An applied configuration, an applied resynchronization and the restart they
cause all take effect together at the same symbol start.

Configuration and restarts
--------------------------

The core applies a received configuration at the next accepted symbol start,
the apply point. The restart fields are fft_size, extended,
pattern and guard. A change of any restart field at an apply point, and every
applied resynchronization, is a restart. Two changes are no restart: a change
of extended with a size other than 8K, and a change between guard codes 6
and 7. The other fields take effect at the
apply point without a restart, and each is used in whole units:

- qam and alpha_e hold for a whole symbol, so a symbol is sliced and averaged
  with the values applied at its start.
- alpha_b, split and the threshold shift t hold for a whole response. Every bin
  of a response is averaged with one alpha_b, and its report is flagged with
  one split and one t. A change applied while a response runs reaches either
  that response or the next one.
- G, L and flags_valid in a report are those of the configuration under which
  its response ran.

Derived parameters
------------------

All derived values follow the applied configuration.

.. list-table:: Pilot patterns
   :header-rows: 1
   :stub-columns: 1

   * -
     - PP1
     - PP2
     - PP3
     - PP4
     - PP5
     - PP6
     - PP7
     - PP8
   * - Dx
     - 3
     - 6
     - 6
     - 12
     - 12
     - 24
     - 24
     - 6
   * - Dy
     - 4
     - 2
     - 4
     - 2
     - 4
     - 2
     - 4
     - 16
   * - Boost factor C_A
     - 3072
     - 3072
     - 2341
     - 2341
     - 1755
     - 1755
     - 1755
     - 1755

.. list-table:: FFT sizes
   :header-rows: 1
   :stub-columns: 1

   * -
     - 1K
     - 2K
     - 4K
     - 8K
     - 8K extended
   * - K_max
     - 852
     - 1704
     - 3408
     - 6816
     - 6912
   * - N_P2
     - 16
     - 8
     - 4
     - 2
     - 2

.. list-table:: Guard codes
   :header-rows: 1
   :stub-columns: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 and 7
   * - Guard fraction
     - 1/128
     - 1/32
     - 1/16
     - 19/256
     - 1/8
     - 19/128
     - 1/4
   * - g0
     - 8
     - 32
     - 64
     - 76
     - 128
     - 152
     - 256

From these:

- P = floor(K_max / Dx) + 1 positions, and last = P - 1.
- NG = floor(K_max / 32) + 1 carrier groups.
- G = Dx * g0 is the guard in bins, h0 = g0 / 2 and d = (Dx * h0) mod 1024.
- flags_valid = (G < 1024).

The twiddle tw(theta) for theta in 0 .. 1023 has the components::

   C(theta) = round(16384 * cos(2 * pi * theta / 1024))
   S(theta) = round(16384 * sin(2 * pi * theta / 1024))

rounded half away from zero, with values in -16384 .. 16384.

For reference, P and NG work out as follows.

.. list-table:: Positions P and groups NG
   :header-rows: 1
   :stub-columns: 1

   * -
     - PP1
     - PP2, PP3, PP8
     - PP4, PP5
     - PP6, PP7
     - NG
   * - 1K
     - 285
     - 143
     - 72
     - 36
     - 27
   * - 2K
     - 569
     - 285
     - 143
     - 72
     - 54
   * - 4K
     - 1137
     - 569
     - 285
     - 143
     - 107
   * - 8K
     - 2273
     - 1137
     - 569
     - 285
     - 214
   * - 8K extended
     - 2305
     - 1153
     - 577
     - 289
     - 217

Cell classification
-------------------

Cells that arrive before the first accepted symbol start after a core reset
are discarded. Within a symbol, n is the index of a cell (0 at the symbol
start), and the expected carrier is k = n. If ``fft_carrier`` differs from n,
the carrier error flag is set (it is sticky). Processing always uses the
cell's own k. A cell with k > K_max is dropped without processing and also
sets the carrier error flag.

The pilot phase of a symbol is phase = l mod Dy. A symbol is a closing symbol
when the closing field is 1 and l == L_F - 1, and every cell of a closing symbol
is dropped. A cell is a pilot when ``k mod (Dx*Dy) == Dx * phase``, and every
other cell is a data cell. While the core is discarding, cells are dropped after
classification, with no history write and no error term. A discarded cell with
a carrier error still sets the carrier error flag. The cells before the first
accepted symbol start after a core reset are the exception and set nothing.

A symbol ends with its cell whose ``fft_carrier`` is K_max, or at the next
accepted symbol start if that cell never came. It is complete when it ends with
that cell at position n = K_max and every one of its cells carried
``fft_carrier`` equal to its position. Cells that come after a symbol's end
and before the next symbol start belong to no symbol. They set the carrier
error flag and change no history entry and no error sum, and they do not make
the symbol before them incomplete.

Pilot unit
----------

The reference sequence is that of the DVB-T2 standard (ETSI EN 302 755,
clause 9.2.2, Definition of the reference sequence). A pilot's sign is
s = w ^ PN(l), the carrier PRBS bit of its cell xor the frame PN bit of its
symbol.

The carrier PRBS is X^11 + X^2 + 1 in an 11-bit register r. Its outputs
w_0, w_1, ... are r[0] after 0, 1, ... steps from r = 0x7FF, and each step is
``fb = r[0] ^ r[2]`` and ``r = {fb, r[10:1]}``. The standard starts the
sequence on the first carrier of the extended-carrier mode, so at 8K with
normal carriers cell n uses w_(n+48). At 1K, 2K, 4K and 8K extended cell n
uses w_n. The register is therefore set at each symbol start to 0x37F at 8K
with normal carriers, which is the state after 48 steps from 0x7FF, and to
0x7FF otherwise. Cell n uses r[0], and the register steps after each accepted
cell of the symbol.

PN(l) is chip pn_l of the frame-level PN sequence of the standard (clause
9.2.2, table 56). The design uses l = 0 to 255, whose chips are, in hexadecimal
with pn_0 as the most significant bit of the first digit::

   4DC2AF7B D8C3C9A1 E76C9A09 0AF1C311 4F07FCA2 808E9462 E9AD7B71 2D6F4AC8

so pn_0 to pn_7 are 0, 1, 0, 0, 1, 1, 0, 1.

Each axis a in {I, Q} of the pilot y is stripped of its boost and sign::

   v    = y_a * C_A
   u    = (v + 128) >>> 8
   hr_a = s ? -u : u

The pilot is then de-rotated by half the guard, with theta = (k * h0) mod 1024::

   hI = sat16(round14(hrI * C(theta) - hrQ * S(theta)))
   hQ = sat16(round14(hrI * S(theta) + hrQ * C(theta)))

This multiplies by exp(+j 2 pi theta / 1024) and moves the centre of the guard
interval to zero delay, so that frequency interpolation works on a narrowband
signal.

The pilot is written to position j = k / Dx, in bank j mod 8 at address
j >> 3, as the word {hQ[15:0], hI[15:0]}.

The history holds a written flag for each pilot phase (a Dy-bit mask), cleared
at every restart. When a processed symbol (not discarded and not closing) that
started at or after the last restart ends complete, the bit of its phase is set.
history_ready is 1 when all Dy bits are set. The bit is set only by a
complete symbol (see Cell classification), because a symbol that ends early
has not written all its pilots.

Correlator
----------

Responses run back to back while history_ready = 1. A restart drops the
response in progress, with no report for it, and the next response starts when
history_ready is 1 again.

A response takes ceil(1024 / LANES) passes. In pass p, lane i owns bin
b = p * LANES + i, and bins above 1023 are dropped. In a pass every position
j = 0 .. last is broadcast once, in order, weighted by a four-term
Blackman-Harris window::

   S_P   = floor(2^26 / last)           (S_P = 0 if last = 0)
   idx   = (j * S_P) >> 16              (0 .. 1024)
   w_j   = WIN[min(idx, 1024 - idx)]
   WIN[i] = round(32767 * (0.35875 - 0.48829 cos(2 pi i / 1024)
                   + 0.14128 cos(4 pi i / 1024) - 0.01168 cos(6 pi i / 1024)))
            for i = 0 .. 512
   x_a   = (h_a * w_j + 16384) >>> 15   for each axis

h is the history word as read at broadcast time. Each lane turns the broadcast
by its own phase and accumulates::

   sigma_b = (b - d) mod 1024
   phi_0   = 0
   phi_{j+1} = (phi_j + sigma_b) mod 1024
   pI = round14(xI * C(phi_j) - xQ * S(phi_j))
   pQ = round14(xI * S(phi_j) + xQ * C(phi_j))
   R_b = sum over j of p

RI and RQ are 32-bit signed, and their range stays within 28 bits. The bin
power and its average are::

   pw_b = sat32u((RI^2 + RQ^2) >> 22)
   A_b  = load ? pw_b : A_b + ((pw_b - A_b) >>> alpha_b)

The average is computed with 34-bit signed values. load is 1 for the first
response after a core reset or a restart, and alpha_b = 0 loads every response.
The main path m of a response is the lowest bin index that holds the largest
A_b after the response's update.

When a broadcast read hits the bank and address that a pilot write hits in the
same cycle, the read returns the written word.

Reconstruction
--------------

A data cell at carrier k uses j0 = k div Dx, f = k mod Dx and u = f * (24 / Dx),
which lies in 0 .. 23. Its eight taps t = 0 .. 7 read the positions
q_t = clamp(j0 - 3 + t, 0, last). Eight consecutive positions lie in eight
different banks, so all taps are read in one cycle.

The interpolation kernel is the least-squares fit over the band of +-0.4
cycles per position, which holds the widest guard after de-rotation (+-0.375
at PP1 with a 1/4 guard). Row u solves the 8 x 8 system::

   sum over s of sinc(0.8 (t - s)) * w_s = sinc(0.8 (t - 3 - u/24)),  t = 0 .. 7
   sinc(x)   = sin(pi x) / (pi x),  sinc(0) = 1
   KER[u][t] = round(16384 * w_t)

Rounding is half away from zero. Solve the system by Gaussian elimination with
partial pivoting in double precision. No weight lies within 2e-3 of a rounding
tie, so any careful solver gives the same table. Row u = 0 is
{0, 0, 0, 16384, 0, 0, 0, 0}, and row 12 is {-551, 1319, -2973, 10255, 10255,
-2973, 1319, -551}. The channel at the cell is
interpolated and then re-rotated with theta = (k * h0) mod 1024::

   H'_a = sat16((sum over t of KER[u][t] * h_a(q_t) + 8192) >>> 14)
   HI   = sat16(round14(H'I * C(theta) + H'Q * S(theta)))
   HQ   = sat16(round14(H'Q * C(theta) - H'I * S(theta)))

The cell y is equalized and sliced::

   Z_I = yI * HI + yQ * HQ
   Z_Q = yQ * HI - yI * HQ
   E   = HI^2 + HQ^2
   U   = (E * c_q) >> 18

.. list-table:: Constellations
   :header-rows: 1
   :stub-columns: 1

   * -
     - QPSK
     - 16-QAM
     - 64-QAM
     - 256-QAM
   * - c_q
     - 23170
     - 10362
     - 5056
     - 2513
   * - Levels per axis M
     - 2
     - 4
     - 8
     - 16

For each axis z in {Z_I, Z_Q}, n is the number of i in 1 .. (M/2 - 1) with
\|z\| >= i * U, and the level is L = (z >= 0 ? 1 : -1) * (2n + 1). The cell is
rebuilt and its error measured::

   yhat_I = (((HI * LI - HQ * LQ) * c_q) + 2^18) >>> 19
   yhat_Q = (((HI * LQ + HQ * LI) * c_q) + 2^18) >>> 19
   e_a    = sat16(y_a - yhat_a)
   err    = eI^2 + eQ^2

The group of a cell is g = k >> 5. S_g = sat32u(sum of err over the data cells
of group g in the symbol), and 0 for a group with no data cell. A data cell's
err is added into its S_g within 24 clk cycles of the cell's acceptance.

The taps h_a(q_t) are the history words as written by every pilot accepted
before the data cell, the earlier pilots of its own symbol included. This holds
because a pilot write and the reconstruction read of a cell are issued in the
same pipeline stage.

Error averages
--------------

Error averaging is on for a symbol when, at its start, the core is not
discarding, history_ready = 1 and the symbol is not a closing symbol. Such a
symbol is averaged when it is complete (see Cell classification) and no APB
reset began during it. The first averaged symbol after a core reset or a
restart loads, and later ones blend. When an averaged symbol ends, for every g
in 0 .. NG-1::

   Ebar_g = load ? S_g : Ebar_g + ((S_g - Ebar_g) >>> alpha_e)

The results of each averaged symbol form a complete set, tagged with the
symbol's count C and its strobe tag. The strobe tag is the number of
``tu_symbol_strobe`` pulses since the core reset, in 16 bits, sampled in the
symbol's start cycle and counting a strobe in that same cycle.

Every other symbol with error averaging on is skipped. These are:

- a cut symbol, which the next accepted symbol start ends before its cell
  K_max, whatever the length of either symbol and however many cut symbols
  follow one another;
- a symbol with a carrier error, a cell whose ``fft_carrier`` differs from its
  position n or exceeds K_max, from that cell on;
- a symbol during which an APB reset begins.

Apart from the in-place case below, a skipped symbol changes no average. Its
set never becomes the latest set, no report carries it, and the next averaged
symbol blends with the latest set, or loads if the skipped symbol was to load.
Each skipped symbol adds 1 to ``skipped`` in the SETS register, and each
averaged symbol adds 1 to ``averaged`` when it ends.

While a report holds the bank of an older set, the averager updates the latest
set in place (see Memories). It chooses the bank when it takes a symbol's first
group sum, in cycle a + 27, where a is the cycle in which the symbol's first
data cell with k >= 32 is accepted. A symbol has started to write its set when
the start or the cell that makes it skipped is accepted in cycle a + 2 or
later. One skipped earlier has written nothing. A symbol that updates the
latest set in place and is skipped after it started to write has overwritten
part of that set, so the averager drops it. The older set, which the report
held and which nothing has written since, then becomes the latest set again,
and the next averaged symbol blends with it. The dropped set was counted in
``averaged`` when its own symbol ended.

An averaged symbol's set becomes the latest set at edge 30 after the acceptance
of its cell K_max, or at edge 31 when its last group holds no data cell. A
report that starts in cycle 30 (or 31) after that acceptance or later carries
it or a newer set, and a report that starts earlier carries an older one.

Group sums leave the reconstruction one at a time, in group order, and port 0
of the error banks writes one group a cycle. In a complete symbol the cells
come in carrier order, so a group closes only when the first data cell of a
later group arrives, at least 31 cycles after the group before it closed (a
pilot can take the first carrier of a group). Every group of 32 carriers holds
data cells, except that the last group can hold a single pilot. The
reconstruction therefore holds at most one closed group sum beside the open
one, and when a symbol ends at most three sums remain to be sent (the held
one, the open one and an empty last group). They are sent within 3 cycles,
before the next symbol can close its first group. A skipped symbol's remaining
sums are dropped, not sent. No set ever waits for another, so there is no
queue of sets and no case of a full queue. A cell is never added into a sum
other than that of its own group in its own symbol.

Reports
-------

Report n is sent for response n. Responses are numbered from 1 after a core
reset, and a dropped response gets no number. Report n starts once response n
has completed, the last word of report n-1 has been queued and no set is
being updated in place. A report that is due while the latest set is
updated in place waits until that set is complete or dropped, which takes at
most one symbol. A report starts at least 7 cycles before its W0 is first valid on ``res_data``,
and exactly 7 when every word of the report before it has been transferred.
It carries the latest complete error-average set at its start (or none), then
the bins of response n. NG in a report is that of its error set, which can
come from before a restart, or that of the configuration under which its
response ran when it carries no set. Reports are never mixed. A report has 2 + NG + 1024 + 1 words, in this order:

.. list-table:: Report words
   :header-rows: 1
   :widths: 18 20 62

   * - Word
     - Bits
     - Content
   * - W0
     - [63:48]
     - 0xE1A5
   * -
     - [47:32]
     - Report number n
   * -
     - [31:16]
     - Count C of the error set (0 if none)
   * -
     - [15:0]
     - Strobe tag of the error set (0 if none)
   * - W1
     - [63:60]
     - 0x1
   * -
     - [59]
     - flags_valid
   * -
     - [58]
     - errors_valid, 1 when the report carries an error set
   * -
     - [57:48]
     - Main path m
   * -
     - [47:45]
     - 0
   * -
     - [44:32]
     - G
   * -
     - [31:24]
     - NG mod 256
   * -
     - [23:0]
     - 0
   * - Error word, g = 0 .. NG-1
     - [63:60]
     - 0x2
   * -
     - [59:48]
     - 0
   * -
     - [47:40]
     - g
   * -
     - [39:32]
     - 0
   * -
     - [31:0]
     - Ebar_g (0 when errors_valid = 0)
   * - Bin word, b = 0 .. 1023
     - [63:60]
     - 0x3
   * -
     - [59:50]
     - 0
   * -
     - [49]
     - pre
   * -
     - [48]
     - post
   * -
     - [47:42]
     - 0
   * -
     - [41:32]
     - b
   * -
     - [31:0]
     - A_b
   * - Trailer
     - [63:60]
     - 0xF
   * -
     - [59:54]
     - 0
   * -
     - [53:43]
     - Number of pre flags
   * -
     - [42:32]
     - Number of post flags
   * -
     - [31:0]
     - A_m

The flags of bin b are::

   d_b     = (b - m) mod 1024
   outside = flags_valid && d_b > G && d_b < 1024 - L
   strong  = A_b >= (A_m >> t)
   post    = outside && strong && d_b <= split
   pre     = outside && strong && d_b > split

L is the half-width of the main path's own lobe in bins, and it depends on the
number of positions P alone::

   L = ceil(3584 / P)

.. list-table:: Lobe half-width L
   :header-rows: 1
   :stub-columns: 1

   * - P
     - 36
     - 72
     - 143
     - 285, 289
     - 569, 577
     - 1137, 1153
     - 2273, 2305
   * - L
     - 100
     - 50
     - 26
     - 13
     - 7
     - 4
     - 2

The window spreads a single path over the bins on both sides of m, and without
L the bins just ahead of it (d_b of 1023, 1022 and so on) would count as
pre-echoes. L covers every bin of that lobe that can reach the threshold, and
an echo beyond it is flagged as before.

L is 3.5 bins of the P-point window, each 1024 / P delay bins wide, inside the
window's first null at 4. Take one path at any delay between two bins and the
correlator's response with the WIN table, without rounding. Every bin farther
than L from m is then at least 3.6 dB below 2^-16 of the bin at m at P = 36,
6.0 dB below at P = 72 and 11 dB or more below at every larger P. While A_m >> t is 1 or more, it is at least 2^-(t+1) of A_m,
which is 2^-16 for the largest t of 15, so no bin beyond L reaches it. L is
smaller than G in every configuration with flags_valid = 1 (L <= ceil(4.21 Dx)
and G >= 8 Dx), so the late side of the lobe lies inside the guard interval.
Every such configuration keeps bins outside, the fewest at 1K with PP4 or PP5
and a 19/256 guard (912 < d_b < 974).

A report that ``res_ready`` holds back for longer than one pass stalls the
correlator at its next pass hand-off. The bin averages of response n+1 are
written only after report n has read them. The averager keeps the error sets
in two banks. A report reads the latest complete set, and while a report holds
a bank the averager updates the other bank only, apart from the last group
writes of the set that the report carries (see Memories). A set finished
meanwhile becomes the latest one for the next report.

Figures for the testbench
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Definition
   * - ``response_cycles``
     - Cycles between the first words of two consecutive reports in steady
       state, with no back-pressure
   * - ``input_stall_cycles``
     - Cycles with ``fft_valid`` = 1 and ``fft_ready`` = 0 after the first
       symbol start

The testbench's workload run (``test=workload``) sends 8K normal carriers with
PP1, a 1/4 guard and 256-QAM, one cell per cycle, and prints both. It also
carries the +250 us echo, which must be flagged in bin 857. The extended run
(``test=extended``) sends 8K extended carriers with PP1 and prints
``extended_response_cycles``. The specification's limits are 225,280 response
cycles in both runs and no input stall.

Memories
========

All memories are sky130 SRAM macros with one read-write port (port 0) and one
read port (port 1), reached only through the wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 16 16

   * - Instances
     - Macro
     - Contents and addressing
     - Port 0
     - Port 1
   * - ``u_hist.bank[0..7]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Latest pilot of each position, {hQ, hI}. Bank j mod 8, address j >> 3
     - Pilot write, reconstruction read
     - Broadcast read
   * - ``u_avg.chan[0..1]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Bin average A_b. Bank b mod 2, address b >> 1
     - Average write
     - Average read, report read
   * - ``u_avg.err[0..1]``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - One error-average set each, Ebar_g at address g
     - Average write
     - Average read, report read

The largest history is P = 2,305 positions (8K extended, PP1), which uses
addresses 0 to 288 of each bank. For PP1 the bank of a pilot is its symbol
phase and whether it is an even or odd pilot of that symbol, so the eight
banks hold the even and odd pilots of four symbols. Consecutive positions lie
in different banks, so the broadcast reads each bank once in eight cycles and
the eight taps of a data cell never meet in one bank.

Port 0 of a history bank serves either a pilot write or the reconstruction
read of one cell, because one cell arrives per cycle at most and both are
issued in the same pipeline stage. When the broadcast on port 1 reads the
address that port 0 writes in the same cycle, the write data is forwarded and
the macro output is discarded, because the macro does not define that case.

Read data appear about 0.5 ns (typical) after the falling edge of the read
cycle. Every macro output is captured on the next rising edge in a register
placed beside the macro, with no logic in front of it. The macro timing views
are typical only, so their delays carry a 10% derate on top of the 5% OCV.

The averager writes a bin back only after the report has read that bin. The
error sets alternate between the two ``err`` banks. While a report reads one
bank, the averager writes the other bank only, updating it in place (read on
port 1, write on port 0 a few cycles later, never in the same cycle), and it
returns to alternating once the report has released its bank. One case is an
exception. A set becomes the latest up to six cycles before its last groups are
written, so a report that starts in that time holds a bank that is still being
written, and those writes land before the report reads the words. If the symbol
whose set is being written in place is skipped, that set is dropped and the
older set becomes the latest again (see Error averages).

A report holds the bank of its error set from its start until it issues the
read of its last error word. It keeps at most eight words between that read
and the port (in flight, queued and in the ``res_data`` register), so the
release comes at least 6 cycles before the last error word is first valid on
``res_data``, and after the transfer of the ninth word before it. The
averager's and the report's reads share port 1. The averager's read wins, and
the report's read waits for a free cycle, so the averager never waits.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
     - Notes
   * - Core
     - ``clk``
     - 9.943 ns
     - 40 ns
     - 11 x 64/7 MHz
   * - APB
     - ``pclk``
     - 20 ns
     - 40 ns
     - Asynchronous to ``clk``

Setup uncertainty is 0.3 ns and hold uncertainty 50 ps on every clock in every
mode. Timing is signed off at ss_100C_1v60 with 5% OCV and extracted
parasitics, and hold also at ff_n40C_1v95.

The two clock domains meet only in the register file. Configuration and
resynchronization commands travel to the core in one request/acknowledge
handshake that carries the whole bundle, and status returns by a second
handshake that repeats continuously. Every crossing bit is qualified by a
two-flop synchronized request, and its path is bounded to one core period.

Both resets are active low, assert asynchronously and are released through a
two-flop synchronizer of their own clock. No port accepts a transfer while the
logic behind it is in reset.

Core reset alone
  ``rst_n`` returns the core to its reset state, with the applied
  configuration at the CONFIG reset value, C = 0, l = N_P2 and discarding = 1.
  The APB side sees core_in_reset = 1, returns its side of the handshake to
  idle and drops a pending resynchronization. When the core leaves reset, the
  APB side sends every configuration register again. The APB registers keep
  their values.

APB reset alone
  ``presetn`` returns the APB registers to their reset values. The core sees
  the APB side in reset, returns its side of the handshake to idle, drops any
  received but unapplied bundle and enters discarding = 1. It also clears
  history_ready and the written flag of every pilot phase, so STATUS reads
  history_ready = 0 while the core discards. When the APB side leaves reset it
  sends every configuration register again, with its reset values.

Discarding
  After either reset the core accepts cells and discards them, with no history
  write, no error sum, no response and no report. It leaves this state at the
  symbol start where the second of two events takes effect, the application of
  a configuration transfer sent after the reset and the application of a
  resynchronization.

Each reset must be asserted for at least 8 pclk cycles (160 ns). The other
domain must see the reset through its two-flop synchronizer and return its
handshake to idle before the reset ends, which takes up to 4 cycles of its
clock, and 160 ns covers 4 cycles of each clock in every mode. A shorter reset
is outside the specification. After the release, ``apb_pready`` rises two pclk
cycles later and ``fft_ready`` within six clk cycles, and the first access or
cell is served normally from then on.

The core's release takes longer because every unit and each lane has its own
two-stage copy (``eia_reset_sync``) of the synchronized core reset, which
drives that unit's registers alone. With one synchronizer for the whole core,
the placed recovery paths missed by 0.93 ns through a chain of 40 buffers
across the die. All copies release on the same edge.
In test mode the resets bypass the synchronizers (see Scan).

The modes are ``func`` and ``shift``. In shift mode both clocks run at 40 ns
from the tester and the scan ports have 10 ns budgets in and out.

Clock gating
------------

Six units and each lane run on a gated copy of ``clk``. Every gate is an
``eia_clock_gate``, which wraps one ``sdlclkp`` cell, and its test enable is
``scan_en``, so every gated register shifts and captures in scan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Clock of
   * - ``u_gate_pilot``
     - Pilot unit
   * - ``u_gate_hist``
     - Pilot history registers
   * - ``u_gate_seq``
     - Correlator sequencer
   * - ``u_gate_recon``
     - Reconstruction
   * - ``u_gate_avg``
     - Averaging registers
   * - ``u_gate_report``
     - Report
   * - ``g_lane[i].u_lane.u_clock_gate``
     - One lane each

Each unit computes its enable on the free clock from the events that enter it,
and holds it while work is still in its pipeline. The few registers that wake
a unit also run on the free clock, and so do the SRAM clock pins. The input
stage and the register file are not gated.

An enable must reach gate copies spread over a unit's area, and each copy's
clock pin sees the clock about 1.5 ns before its registers at ss (see Clock
tree). Every enable is therefore built from registers through a few gates. The
sequencer keeps its last-position flag in a register beside the position count,
so the history's enable holds no comparison. The report's output handshake and
its report counter run on the free clock, so ``res_ready`` does not enter the
report's enable. The averaging unit wakes on a waiting response and for the
whole of a report, in place of the report's reads, which come late in the cycle.

The clock tree copies each gate once for every group of nearby registers that
it clocks (see Clock tree). The copies take the gate's own enable and test
enable nets and are named after it (``u_gate_hist.u_cell_copy3``, say), so a
gate keeps its function and the netlist stays provably equal to the RTL.

Sizes and margins
=================

Cell count
----------

The plan estimated the block at about 92,000 cells for sky130_fd_sc_hd, from
about 4,500 cells a lane and 38,000 for the rest. The first synthesis of the
whole design (commit 49f4118, 12 lanes) gave 128,455 cells. A second synthesis
of the same commit with each unit kept as a module gave the counts below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Plan's estimate
     - First synthesis
   * - Delay-bin lane (each of 12)
     - 4,500
     - 5,170
   * - Reconstruction
     - 18,500
     - 38,509
   * - Averaging
     - 4,000
     - 5,860
   * - Pilot unit
     - 4,000
     - 5,744
   * - Correlator sequencer
     - 4,500
     - 4,865
   * - Pilot history
     - 2,500
     - 3,367
   * - Report
     - 1,000
     - 2,031
   * - Input stage
     - 1,500
     - 1,840
   * - Register file
     - 1,500
     - 836
   * - Whole block, flat
     - about 92,000
     - 128,455

The reconstruction came out at twice its estimate and accounts for most of the
difference. Each lane adds about 5,170 cells, so 12 lanes, the lowest value
of the accepted range, is also the value nearest to 92,000 cells.
``LANES`` therefore stays at 12. The planned size is corrected to the
synthesized figure, and no logic was added or removed to reach a size.

The synthesis of commit 8b53a18, after the reconstruction's first added
pipeline stages and the per-unit reset copies, gave 122,475 cells with a cell
area of 1,121,706 um2, and the freeze outline below is derived from it. The
pipelined RTL of commit b7be983, synthesized at 0.9 of the period, gives
132,024 cells with 17,043 registers and 1,201,848 um2 of cell area. The RTL of
commit 1a3ac5a, which averages only complete symbols, gives 129,879 cells with
17,120 registers and 1,181,499 um2 (run synth-2).

Size of the reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reconstruction holds more than half of the cells outside the lanes,
because every data cell passes through 35 multiplications of 5 to 32 bits in
its own cycle, and at one cell per cycle none of them can be shared. They are
the 16 kernel products (8 taps, two axes), 4 re-rotation, 4 equalizer, 2
energy, 2 H x c_q, 1 E x c_q, 4 rebuild and 2 square products. The kernel
products alone take a third of the unit's area.

The unit synthesis (``make synth_units``) of commit 6e7a2a8, which had 20
stages, gives the reconstruction 34,714 cells and 294,614 um2 of cell area,
of which 2,920 registers take 62,018 um2. At commit 369a1fe, which implements
the pipeline above, the same synthesis gives 30,890 cells and 278,777 um2, of
which 3,457 registers take 72,542 um2. The table gives the cells and area by
group of stages, numbered as at 369a1fe. Each logic cell is counted with the
stage of the register that it feeds, and the carried fields and the emitter
are listed apart.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Work (stages)
     - Cells, 6e7a2a8
     - Area, 6e7a2a8 (um2)
     - Cells, 369a1fe
     - Area, 369a1fe (um2)
   * - Tap position, kernel row, kernel weights, theta (1 to 6)
     - 1,264
     - 11,690
     - 999
     - 11,672
   * - Kernel products (7)
     - 13,338
     - 103,317
     - 9,821
     - 78,483
   * - Tap sums, rounding, twiddle lookup (8, 9)
     - 2,567
     - 19,720
     - 2,578
     - 21,295
   * - Re-rotation (10, 11)
     - 3,706
     - 28,619
     - 3,635
     - 28,967
   * - Equalizer, energy and H x c_q (12, 13)
     - 5,704
     - 51,177
     - 6,106
     - 54,793
   * - E x c_q, U and \|Z\| (14, 15)
     - 1,540
     - 14,361
     - 1,765
     - 17,173
   * - Multiples of U and levels (16, 17)
     - 1,630
     - 9,689
     - 1,220
     - 10,027
   * - Rebuild and error (18, 19)
     - 2,067
     - 16,545
     - 1,895
     - 15,590
   * - Squares, cell error and group sum (20 to 22)
     - 1,519
     - 14,170
     - 1,445
     - 14,356
   * - Carried fields (y, group, constellation, slot)
     - 657
     - 12,551
     - 699
     - 13,492
   * - Symbol slots, emitter, valid bits
     - 722
     - 12,776
     - 727
     - 12,930
   * - Total
     - 34,714
     - 294,614
     - 30,890
     - 278,777

The kernel products shrink by a quarter, because each product is as wide as
its tap's weight magnitude (96 multiplier bits per axis in place of 128) and
the pair adds are gone. The 537 added registers (the two new stages, the
second copy of the weights, and the longer carried fields) take back about
10,500 um2. The other groups move by a few percent either way, which is
within what synthesis changes between two builds of a changed text. What
remains is the function's own arithmetic at the operand widths of the
processing definition, with no multiplier shared. For the whole block,
``make synth`` at 369a1fe gives 118,531 cells and 1,104,822 um2 against
122,475 cells and 1,121,706 um2 at 6e7a2a8.

Response time and pass overhead
-------------------------------

A response must fit into two 8K symbols with a 1/4 guard, which last
2 x 10,240 samples x 11 clocks = 225,280 cycles. A pass takes P cycles of
broadcast plus an overhead o for the pipeline fill and the hand-off, so a
response takes passes x (P + o) cycles. With the largest P of 2,305 (8K
extended), the overhead must stay within floor(225,280 / passes) - 2,305
cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Passes
     - Overhead limit (cycles)
     - Response at o = 0, 8K
     - Response at o = 0, 8K extended
   * - 11 (rejected)
     - 94
     - 91
     - 213,662
     - 216,670
   * - 12
     - 86
     - 314
     - 195,478
     - 198,230
   * - 13
     - 79
     - 546
     - 179,567
     - 182,095
   * - 14
     - 74
     - 739
     - 168,202
     - 170,570
   * - 15
     - 69
     - 959
     - 156,837
     - 159,045
   * - 16
     - 64
     - 1,215
     - 145,472
     - 147,520

At 12 lanes and the full overhead of 314 cycles, a response at 8K extended
takes 86 x 2,619 = 225,234 cycles. A pass ends when the position count reaches
or passes last, so a restart that changes P in the middle of a pass cannot run
the count past the end. Lanes of the last pass that own bins above 1,023 are
gated off.

The testbench at commit 7233c31 measured 195,478 response cycles in the
workload run, which is 86 x 2,273, and 198,230 in the extended run, which is
86 x 2,305. The pass overhead is therefore zero at both sizes, and the workload
run saw no input stall.

The depth of the correlator pipeline adds no overhead, because the hand-off
of a pass runs during the next pass (see Correlator pipeline). The sequencer
holds the next pass's last position only until the drain has ended, so a pass
waits at its last position when it is shorter than the drain before it. The
drain takes two cycles per lane, because the averaging unit accepts a bin at
most every other cycle. The drain of the first pass of a response can take
longer, because a bin is written back only after the report of the previous
response has read it, and that report reads the bins after its error words.
The testbench's pattern run over every pattern and size (``+test=patterns
+all_pairs``) on the RTL of release 1.3, with a probe on the sequencer, gave
these drain ends, counted from the last issue of the drained pass:

.. list-table::
   :header-rows: 1

   * - LANES
     - Other passes
     - First pass of a response, 36 positions
     - 72 positions
     - 143 positions or more
   * - 12
     - 37 cycles
     - 52 cycles
     - 43 cycles
     - 37 cycles
   * - 16
     - 45 cycles
     - 75 cycles
     - 76 cycles
     - 60 cycles

A pass waits only where the drain before it ends later than the pass's own
length. At 12 lanes that is true of passes of 36 positions (1K with PP6 or
PP7) alone, which wait in every response. At 16 lanes passes of 36 positions
wait in every response too, and a pass of 72 positions (1K with PP4 or PP5, 2K
with PP6 or PP7) can wait when it is the first pass of a response. Passes of
143 positions or more never wait at either number of lanes, so at 8K and 8K
extended the overhead stays zero.

A report has at most 2 + 217 + 1024 + 1 = 1,244 words, so without
back-pressure a report ends long before the next response completes.

Error latency
-------------

A data cell's error must reach its group sum within 24 clk cycles of the
cell's acceptance, because the timing unit tags each report with the symbol
strobe. Edges are numbered as in the pilot pipeline: the cell is accepted in
cycle 0, with ``fft_valid`` and ``fft_ready`` both high, and edge 1 is the
acceptance edge. The input stage loads the cell into its port register on
edge 1, its classification register on edge 2 and its data register on
edge 3, so ``data_valid`` is high in the cycle after edge 3. Reconstruction
stage s then loads on edge 3 + s (see Reconstruction pipeline), and the group
sum holds the cell's error after edge 25, which is 24 cycles after the
acceptance edge. That is exactly the limit, with no margin left.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12

   * - Stages
     - Edges
     - Cycles, earlier design
     - Cycles
   * - Port, classification and data registers of the input stage
     - 1 to 3
     - 2
     - 2
   * - Cell capture with the shift, tap position and read request (1, 2)
     - 4, 5
     - 2
     - 2
   * - Kernel row and history read to the capture registers (3 to 6)
     - 6 to 9
     - 4
     - 4
   * - Interpolation: tap products, partial sums, rounding (7 to 9)
     - 10 to 12
     - 3
     - 3
   * - Re-rotation (10, 11)
     - 13, 14
     - 2
     - 2
   * - Equalization, energy and slicing step U (12 to 15)
     - 15 to 18
     - 4
     - 4
   * - Multiples of U and levels (16, 17)
     - 19, 20
     - 1
     - 2
   * - Rebuild and error (18, 19)
     - 21, 22
     - 2
     - 2
   * - Squares, cell error and group sum (20 to 22)
     - 23 to 25
     - 2
     - 3
   * - Total from acceptance
     -
     - 22
     - 24
   * - Margin to the limit of 24
     -
     - 2
     - 0

The earlier design compared \|Z\| with sums of two multiples of U in the
stage that formed the levels, formed the error from the unrounded rebuild,
and added the two halves of the squares in the accumulating stage. Each of
those three stages carried two carry-propagate adds, or a three-input add
behind a compare, and they are now split, so the two stages added are the
multiples of U (16) and the cell error (21). The rounding constant of the
rebuild moved into the rebuild products, which leaves the error stage a
single subtract.

The symbol start and end flags travel through the same 22 stages, so the
error sums close with the last cell. A third flag, the skip, travels with the
cell or the start that makes a symbol skipped (see Error averages). The
attributes of a symbol (its count, strobe tag, load marker, NG and alpha_e)
are held in one register at the entry to the stages and copied at stage 22
when the symbol's start gets there. An averaged symbol has at least 853 cells,
so no other start enters behind it before its own start has reached stage 22.
A skipped symbol may find the register already loaded by the next start, and
its attributes are not used. The earliest report that can carry a symbol's
error set starts 2 cycles later than in the earlier design. Assertions in
``eia_recon`` check that a cell reaches stage 11 and its own group sum on its
edges, that a closing group never finds the held sum still waiting, and that
a set's first group sum never enters the averager while a group of the set
before it is still there. The testbench's latency run measures the bound.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, with every
input driven by ``sky130_fd_sc_hd__buf_4`` and every output loading 20 fF.
The internal time is the period less the outside delay and the 0.3 ns setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside delay
     - Internal time
   * - FFT cells
     - ``fft_*``
     - 4.0 ns in and out
     - 5.64 ns
   * - Timing unit
     - ``tu_symbol_strobe``
     - 5.0 ns in
     - 4.64 ns
   * - Results
     - ``res_*``
     - 4.5 ns in and out
     - 5.14 ns
   * - APB
     - ``apb_*`` (on ``pclk``)
     - 9.0 ns in and out
     - 10.7 ns
   * - Test (shift mode)
     - ``scan_*``
     - 10 ns in and out
     - 29.7 ns

The FFT, strobe and result ports are registered beside their pins, so only a
wire and a buffer or two lie inside the budget. ``res_ready`` ends at registers
in the east opening, so the report's read pipeline behind it needs a skid
buffer. APB read data and slave error
are registered at the end of the setup phase, because a read mux between a
9 ns input and a 9 ns output would have about 1 ns left over 450 um of wire.

The FFT and timing blocks hang off the same clock root as this block and are
balanced to the 4.0 ns insertion cap. This block's tree aims at 3.4 ns with
0.45 ns of skew, so its earliest registers may see the clock about 0.8 ns
before a neighbour's launching register does. An input path then loses that
time, which counting from the mean arrival does not show. After the clock tree
is built, the FFT and strobe ports are therefore also timed against an
external clock with 4.0 ns of latency at ss and the neighbours' agreed
latency at ff. Both checks must pass.

Outline and utilization
-----------------------

The first outline is the 3,200 x 2,000 um die of the floorplan below, and the
layout uses it. Its core holds 5,982,375 um2 of rows. The
macros with their halos (4.6 um in x and 2.0 um in y) take 3,304,049 um2 of
that, which leaves 2,678,326 um2 for standard cells. The synthesis of the
RTL of commit 1a3ac5a (at 0.9 of the period) has 1,181,499 um2 of cells,
which fill 44.1% of it.

At RTL freeze the outline is derived from the synthesized netlist so that
standard cells fill 56% of the core area outside the macros and their halos.
The outline script (``make outline``) does this from the cell area in the
synthesis report, the halos of the layout settings and the macro sizes of the
kit's LEF.

1. The core area is the cell area / 0.56 plus the area of the macros with
   their halos.
2. The core width is sqrt(1.6 x core area), but never less than the widest
   macro row with its halos and 40 um of rows at each end for the side pins of
   the end macros.
3. The core height is the core area / width, rounded up to whole rows, and
   never less than the macro stack with two strips of 8 rows and two bands of
   100 um.
4. The die adds the 40 um channel on every side and must stay within 7 mm2.

For the synthesis of commit 8b53a18 the script gives these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cell area
     - 1,121,706 um2
   * - Free area at 56%
     - 2,003,046 um2
   * - Macros with halos
     - 3,304,049 um2
   * - Widest macro row with halos
     - 2,949.2 um
   * - Least core width
     - 3,029.2 um
   * - Core
     - 3,029.56 x 1,754.40 um, ratio 1.73
   * - Each logic band
     - 224.6 um
   * - Die
     - 3,109.56 x 1,834.40 um, 5.704 mm2
   * - Starting utilization
     - 55.8%

The width is set by the macro rows, because sqrt(1.6 x 5,307,095 um2) is only
2,914 um, so the ratio rises to 1.73. The die stays under the 7 mm2 cap.

This outline does not route with the frozen netlist. From synthesis to
placement the scan flops and the sizing that the long paths need grow the cell
area to about 1.50 mm2, 76% to 78% of the freeze outline's free area, and the
middle row's gaps and the outer strips hold no logic. The first global route
after the clock tree then overflowed on 11,221 to 20,000 gcell edges in three
attempts, and no placement or repair setting cut the growth by more than 1%
without leaving setup missed (run record Freeze outline and cell area growth).
The layout therefore stays on the first outline, and the die area and the 56%
starting utilization stand as open targets.

Three further attempts followed the pipelining of the RTL (run record Area
recovery to the freeze outline). The pipelined netlist met 90% of the period
in the synthesis estimate but needed 1.55 to 1.59 mm2 after placement, more
than the earlier netlist, because of its 2,105 added registers. Opening the
outer strips and the gaps between macros to logic, which the earlier
floorplan had closed (0.41 mm2, 20.4% of the free area), cut the first global
route's overflow after the tree from 20,000 gcell edges to 487, and a 10 um
channel in place of 40 um cut it to 259. In every attempt the repairs of the
global-route stage then added 90,000 to 265,000 um2 and left 544 to 6,472
edges over capacity. The cells of this design need about 2.3 mm2 outside the
macros to route on met1 to met4, which the first outline gives.

Floorplan
=========

The current die is 3,200 x 2,000 um (6.4 mm2, ratio 1.6), with a 40 um
channel between core and die on every side. Core coordinates below are die
coordinates. The core runs from (40, 40) to (3160, 1960) and holds 705 rows
of 2.72 um, up to y = 1957.6 um. The SRAMs block met1 to met4 over their whole
area, so signals route around them. Every macro has a halo of 4.6 um in x and
2.0 um in y, in the rows and in the grid.

.. list-table:: Macros (from the kit's LEF)
   :header-rows: 1

   * - Macro
     - Size
     - Instances
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54 um
     - 10
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.5 um
     - 2

The macros stand in three rows (rounded up to whole sites). The outer rows'
macros stand 60 um apart and the middle row's 120 um apart, because the middle
row's gaps carry the routes between the two bands. A macro's port 0 data pins are on its bottom edge and its address and
controls mostly on its left edge. Port 1 data and ``clk1`` are on the top
edge, and its address and chip select mostly on the right edge. Every macro
therefore needs cell rows on all four sides.

.. list-table:: Macro rows
   :header-rows: 1
   :widths: 12 30 8 18 32

   * - Row
     - Macros, west to east
     - Orient.
     - Lower and upper edge (y)
     - Faces
   * - North
     - ``bank[1]``, ``bank[3]``, ``bank[5]``, ``bank[7]``
     - R0
     - 1516.26, 1932.8
     - Port 0 south to the north band, port 1 north to the strip
   * - Middle
     - ``chan[0]``, ``chan[1]``, ``err[0]``, ``err[1]``
     - R0
     - 791.76 (810.8 for ``err``), 1208.3
     - Port 0 south, port 1 north
   * - South
     - ``bank[0]``, ``bank[2]``, ``bank[4]``, ``bank[6]``
     - MX
     - 67.26, 483.8
     - Port 0 north to the south band, port 1 south to the strip

Each row is centred in the core. The outer rows' macros start at x = 143.98,
887.34, 1630.70 and 2374.06 um, and the middle row's at x = 257.14, 1060.30,
1863.46 and 2463.30 um. The central gap of the outer rows (x = 1570.44 to
1630.70 um) lies on the die's vertical centre line. The middle row's central
gap (x = 1743.40 to 1863.46 um) lies east of it.

With 60 um gaps in the middle row, 1,773 nets crossed it, about 200 in each gap
and the rest round its ends. Nets between the bands near the die's centre were
then routed several times their length (3.8 mm for 470 um), with slews up to
4.6 ns, and the worst setup path on global routes with ideal clocks read
-10.68 ns. With 120 um gaps the same figure reads -1.69 ns before the repairs
on the global routes.

Every macro's upper edge lies 0.8 um above a multiple of 6.9 um, the global
router's gcell pitch. The north row takes the highest such position that
leaves at least 8 cell rows between its halo and the core edge, and the south
row the lowest. That gives 8 rows in the north strip and 9 in the south strip.
The middle row takes the position nearest to the middle between the outer
rows, which makes the two bands equal.

The strips hold the port 1 capture registers right over (or under) ``dout1``,
and the drivers of ``clk1`` and the port 1 address. A ``dout1`` pin may load
only 27.6 fF, so each capture register must lie within 30 um of its pin. The
capture registers are placed beside their pins before global placement, and
the strips are closed to all other cells while it spreads them. A strip at
half density drew the register file into the north strip after the APB pins,
and its nets could reach the band only over the north banks. In the placed
layout of the placement record the farthest capture register is 13.9 um from
its pin, and the largest load on a read-data pin is 4.4 fF (run record
Placement on the first netlists, called the placement record below).

The gaps hold the drivers of the side pins and the clock tree. Global
placement keeps every other cell out of them, because each cell placed in a
gap pulls its nets through the gap's vertical tracks. The blockages are
removed before legalization.

The SRAM views limit the slew at the address pins to 0.04 ns, measured from
10% to 90% of the swing, while the cells' tables measure from 20% to 80%. A
driver must therefore give 0.030 ns in the cells' terms, which only
``clkinv_16`` does at ss, from an input of 0.06 ns or less. Each of the 212
address pins gets a ``clkinv_16`` on the free sites nearest to it, driven by a
second ``clkinv_16``, behind a ``buf_16`` that gives a sharp edge from any
input and keeps the signal's sense. The three cells are placed before global
placement, kept fixed, and left alone by later repairs. The write masks are
tied and need no driver.

.. list-table:: Logic areas
   :header-rows: 1
   :widths: 22 40 38

   * - Area
     - Extent
     - Planned contents
   * - North band
     - y = 1210.3 to 1514.26 um (304 um), full width
     - Six lanes, the broadcast register tree
   * - South band
     - y = 485.8 to 789.76 um (304 um), full width
     - Six lanes
   * - West opening
     - x = 40 to 252.5 um, beside the middle row
     - Input stage, pilot unit, broadcast mux, reconstruction
   * - East opening
     - x = 2947.7 to 3160 um, beside the middle row
     - Averaging and report
   * - North band under the north row's westmost gap
     - x = 827.08 to 887.34 um and either side, below the APB pins
     - Register file
   * - Strips
     - North y = 1935.84 to 1957.6 um, south y = 40 to 64.48 um
     - Port 1 capture registers, ``clk1`` and port 1 address drivers

The plan's unit areas are not enforced. Unit placement is timing-driven, and
the placer keeps each unit where its paths put it. A placement region holds
only the named registers of a flat netlist, and when the history's shared
registers were held in the west opening, the placer left their logic outside
and the worst slack fell to -2.29 ns (placement record). A region also closes
its area to every cell outside it, so it cannot hold a unit whose logic is
unnamed. The floorplan check reports the placed centre of each unit's
registers against the plan. The averaging unit sits in the north band over
its channel-history memories, which stand in the west half of the middle row,
and the report unit beside it, west of the middle, while the lanes take the
east half of both bands. Their outputs still meet the 4.5 ns budget at the
east pins.

The broadcast leaves the eight history banks through their capture registers,
meets in a central mux stage, and reaches the twelve lanes through a register
tree of one stage per band and one per group of three lanes. Every control
bit travels with its sample.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Place and layer
   * - West
     - ``fft_*``, ``tu_symbol_strobe``
     - Beside the west opening, met3
   * - East
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - Beside the east opening, met3
   * - North
     - ``apb_*``, ``pclk``, ``presetn``
     - Over the north row's westmost gap, met2
   * - North
     - ``clk``, ``rst_n``
     - At the centre of the edge (x = 1600 um), met2
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Each chain's pair under its share of the core, ``scan_en`` and
       ``scan_mode`` near the west corner, met2
   * - West and east
     - ``VPWR``, ``VGND``
     - The met5 straps, which run from edge to edge

Signals use met1 to met4 only.

Power grid
==========

The grid uses the met1 rails of the cell rows, vertical met4 straps in the
logic areas, the strips and the gaps, and horizontal met5 straps across the
whole die. The met5 straps also tie the macros' met4 rings (``vccd1`` and
``vssd1``). The block's supply pins ``VPWR`` and ``VGND`` are the met5 straps.
The chip may land its straps along their whole length, but the grid is sized
so that the static drop stays within 3% per rail when it is fed at the west and
east ends of the straps only.

.. list-table:: Power estimate
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Power
   * - Ten 512x32 macros at 6 mW
     - 60 mW
   * - Two 256x32 macros at 4 mW
     - 8 mW
   * - Clock network (about 15,000 flops at 5 fF each, 1.8 V, 100.571 MHz)
     - about 25 mW
   * - Logic (77,000 cells at 6 fF, 20% activity) and flop internal power
     - about 45 mW
   * - Margin for the estimate
     - about 22 mW
   * - Total
     - about 160 mW, 90 mA per rail at 1.8 V

This is the plan's estimate. The sign-off power figure from the testbench's
workload run replaces it once the routed layout is signed off.

.. list-table:: Grid
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Straps
   * - met5
     - Horizontal, 5.0 um wide, one strap of each net every 200 um. VPWR and
       VGND alternate 100 um apart, and every strap runs from the west edge of
       the die to the east edge.
   * - met4
     - Vertical, 1.6 um wide, one strap of each net every 46 um, the two nets
       23 um apart. The straps stop at the macros' halos, so they cover the
       strips, the bands, the openings and every 60 um gap, and each gap holds
       at least one strap of each net.
   * - met1
     - The cell rows' rails, 0.48 um wide, tied to every met4 strap.
   * - Vias
     - met1 to met4 and met4 to met5 at every crossing, and met4 to met5
       where the straps cross the macros' rings.

The budget is 54 mV per rail (3% of 1.8 V, the typical corner at which static
drop is analyzed). A strap fed at both ends, with a uniform load current I,
drops I x R / 8 at its middle, where R is its end-to-end resistance. A met5
strap has R = 0.0285 x 3200 / 5 = 18.2 ohm. At the estimate's 90 mA per rail,
a strap collects a 200 um slice, about 9.4 mA, and drops about 21 mV at its
middle. Its feeds carry about 5 mA per end on 5 um (1 mA/um), far below the
kit's 10.17 mA/um.

The grid analysis of the placed layout at 59.4% utilization, with sources at
the west and east edges only, gave a static drop of 1.76% on VPWR and 1.60% on
VGND (placement record). It is an estimate. It assumed 264 mW at the typical
corner, with every net toggling once in five cycles and the SRAMs at the
figures above, because the workload's activity was not yet available. The
sign-off IR check, fed at both ends of every met5 strap, reads 2.48% on VPWR
and 2.38% on VGND on the routed base (run route-39), with 441.8 mW from the
workload at the typical corner.

Clock tree
==========

The tree drives every flop and the 24 macro clock pins from ``clk`` with at
most 4.0 ns insertion delay and 0.6 ns skew at ss. The farthest sinks, in the
south-west and south-east corners of the south strip, lie about 3.4 mm of
Manhattan wire from the clock pin. A stock tree reaches about 4 ns over that
distance, so the tree is designed.

- The clock enters at the centre of the north edge (x = 1600 um). An inverter
  at the pin drives a head for each band, and the far band's head reaches it
  through the middle row.
- Each band splits symmetrically into four branch ends, and each end drives
  taps.
- Each tap drives copies of the unit and lane clock gates (see Clock gating).
  A copy is the same ``sdlclkp`` on the original gate's enable and test
  enable, placed among the registers it drives, which the original drove too.
  Its clock pin sees the clock earlier than its registers by the gate's own
  delay, the leaf and any delay cell in front of the leaf, about 1.5 ns at ss.
- Each copy drives leaves of ``clkbuf_8`` near their registers. Ungated
  registers and the SRAM clock pins take a ``clkbuf_4`` in the gate's place.
  Every sink sits under the same six inversions, the gate and the leaf.
- Each level is sized by its load. Early branches are trimmed to smaller
  cells while their slew stays within limits (0.18 ns at ss for a leaf, 0.12 ns
  for a cell that drives an SRAM clock pin, whose view measures slew from 10%
  to 90%), and a delay cell goes in front of each leaf whose clock pins are
  still 0.15 ns or more early.
  Macro clock pins are balanced with the flops, not clocked early.
- The nets above the leaves are routed with double spacing on met3 and met4.
- After detailed routing, the leaves are balanced again on the extracted
  routes at ss. Each delay cell in front of a leaf takes the kind that puts
  its pins closest under the arrival that 99.5% of the clock pins meet, and a
  leaf without one that is 0.15 ns or more early gets one. This is done in
  three rounds, each routed and extracted before the next, because each
  round's changes move the loads and routes of their neighbours. Hold is then
  mended at ff. The estimates price every clock wire at the crowded bands'
  capacitance, so before this step the branches with the most wire, down to
  the south strip, arrived up to 0.4 ns early (run record Clock skew on the
  routed layout).

The tree uses no ``clkbuf_16``, because the kit update removes it and an ECO
cannot rebuild a tree under a hard insertion cap. The design aims at 3.4 ns
insertion and 0.45 ns skew, which leaves room for the update's extra wire
capacitance. A trial of the tree alone with the update's wire capacitance adds
0.16 to 0.17 ns of insertion (run record Clock tree with copied gates at the
leaves). The routed base reads 3.500 ns of insertion and 0.437 ns of skew at ss
(run route-39), and the ECO database 3.655 ns and 0.488 ns with the update's
wires (run eco-38). Hold buffers must stay under 2% of the standard-cell area.

``pclk`` has a small tree of its own from its pin over the north row's
westmost gap to the register file.

Scan
====

Every flop is a mux-D scan flop, the flops of the synchronizers and reset
synchronizers included, and every clock gate is an ``sdlclkp`` whose test
enable is ``scan_en``. There are 16 chains. Chain 0 holds the ``pclk`` flops
and chains 1 to 15 the ``clk`` flops, so no chain mixes the clocks and no
lockup latch is needed. Chains 1 to 15 are balanced to within one flop. The
first stage of every synchronizer is stitched right before its second stage,
so no chain ends on it.

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after a first global placement. ``scan_en`` gets its own buffer tree.
In the RTL, ``scan_en`` reaches only the clock gates' test enables,
``scan_mode`` reaches only the reset synchronizers, and ``scan_out`` is tied
low until insertion.

The tester holds ``scan_mode`` at 1 for the whole test. Each reset
synchronizer then hands its input straight to its output, so every register's
reset follows ``rst_n`` or ``presetn`` and the tester controls every reset.
The synchronizers' own flops shift and capture like any other, and their
contents reach no reset while ``scan_mode`` is 1. During shift and capture the
tester holds ``rst_n`` and ``presetn`` high.

Spare cells
===========

The base layout carries islands of spare cells, so that a fault found after
tape-out can be fixed by a change of metal alone. A spare cell is a placed and
powered cell with its inputs tied and its output open. A metal-only change
takes its inputs off the ties, wires them to the logic it mends and wires its
output in. Base layers (diffusion, poly and the cells' own shapes) stay as
they are.

Mix
---

Every island holds the same 17 cells and one tie cell, and the five islands
beside the register file hold two more flops, on ``pclk``. The mix follows the
cells that a small fix needs and the design's own use of them. In the routed
netlist of run route-21, two-input NAND and NOR gates, inverters and buffers
make up about 40% of the logic cells, ``o21ai`` and ``a21oi`` are the most
common complex gates (19,000), XOR2 and XNOR2 gates are common in the adders
and error paths (13,000), and the flops are ``sdfxtp`` (11,903, no reset),
``sedfxtp`` (3,809, with enable), ``sdfrtp`` (1,233, reset) and ``sdfstp``
(175, set). Drive 2 is chosen for the gates, so that a spare can drive a
few hundred microns of wire. A MUX2 and the two flops cover an enable, a set
(through an inverter pair) and a new register.

.. list-table:: Island
   :header-rows: 1
   :widths: 16 30 8 12 34

   * - Label
     - Cell
     - Count
     - Area (um2)
     - Inputs
   * - ``tie``
     - ``conb_1``
     - 1
     - 3.75
     - Drives the island's tie nets
   * - ``inv_a``, ``inv_b``
     - ``inv_2``
     - 2
     - 7.51
     - Low
   * - ``nand2_a``, ``nand2_b``
     - ``nand2_2``
     - 2
     - 12.51
     - Low
   * - ``nor2_a``, ``nor2_b``
     - ``nor2_2``
     - 2
     - 12.51
     - Low
   * - ``and2``, ``or2``
     - ``and2_2``, ``or2_2``
     - 2
     - 13.76
     - Low
   * - ``a21oi``, ``o21ai``
     - ``a21oi_2``, ``o21ai_2``
     - 2
     - 17.52
     - Low
   * - ``xor2``, ``xnor2``
     - ``xor2_1``, ``xnor2_1``
     - 2
     - 17.52
     - Low
   * - ``mux2``
     - ``mux2_1``
     - 1
     - 11.26
     - Low
   * - ``buf_small``, ``buf_large``
     - ``buf_2``, ``buf_8``
     - 2
     - 20.02
     - Low
   * - ``flop_reset``
     - ``sdfrtp_1``
     - 1
     - 31.28
     - ``RESET_B`` high, ``D``, ``SCD`` and ``SCE`` low
   * - ``flop_plain``
     - ``sdfxtp_1``
     - 1
     - 26.28
     - ``D``, ``SCD`` and ``SCE`` low
   * - ``pclk_flop_reset``, ``pclk_flop_plain``
     - ``sdfrtp_1``, ``sdfxtp_1``
     - 2, beside the register file only
     - 57.56
     - As the flops above

An island takes 173.9 um2, and one beside the register file 231.5 um2. None of its cells is banned by the kit update.
The mix is kept in ``flow/spare_mix.tsv``, which the layout's spare stage
places and the spare report counts against.

Grid
----

The islands stand on a grid of 21 columns at a pitch of 148.6 um (the core
width divided by 21), in island rows laid over every area that holds logic:

- the south and north strips, in their two cell rows nearest the core edge,
  which the SRAM capture registers leave free;
- each band, at a quarter and at three quarters of its height;
- at the height of each macro row, in the spans beyond its end macros (the
  west and east openings of the middle row and the ends of the outer rows),
  at a sixth, a half and five sixths of the row's height;
- one island in each gap between two macros, at half the row's height
  against the gap's west halo. The gaps carry routes, the drivers of the
  SRAMs' side pins and the repairs of the routed layout, and the nearest grid
  row lies up to 270 um from their middle.

A column whose island would not fit in its span is left out. On the first
outline this gives 153 islands (42 in the strips, 84 in the bands, 6 in the
middle row's openings, 12 at the outer rows' ends and 9 in the gaps), 2,764 cells and 26,897 um2, which is 1.47% of the 1,830,398 um2 of standard cells
of run route-21. Each island is two cell rows tall (three beside the register
file) and at most 40 um wide. A
tie cell keeps a free site on either side, for the kit's npc.2 rule.

The islands are numbered from 0, south to north and west to east, and a
cell's name is ``spare_<island>_<label>`` (``spare_57_nand2_a``). The tie
cell's ``LO`` output drives net ``spare_<island>_low`` and its ``HI`` output
``spare_<island>_high``. The spare stage writes each island's place and clock
into ``reports/spares.txt``.

The islands are placed and fixed after the power grid and before global
placement, so that the placer spreads the logic around them. The gates, the
tie cells and the tie nets are marked dont_touch, so that no repair sizes,
buffers or removes them. The flops are fixed but not dont_touch, because the
tree builder reconnects their clock pins.

Clocks, reset and scan
----------------------

The flops ``flop_reset`` and ``flop_plain`` of every island are clocked by
``clk``. The five islands of the north band's upper row nearest the north row's
westmost gap, below which the register file lies, also hold
``pclk_flop_reset`` and ``pclk_flop_plain``, clocked by ``pclk``. The
register file spreads about 600 um along that row, which five islands at the
grid's pitch cover. Their clock pins hang on the tree of their clock from the start, so the
tree and the clock balance stage balance them with the other registers, and a
change wires only data. On ``clk`` they are ungated sinks with leaves of their
own, so that an island does not stretch the leaf nets of the registers
around it.

``RESET_B`` of the reset flop is tied high. A change that needs a reset
connects it to the reset of the unit that the flop joins, which is the output
net of that unit's reset synchronizer (``u_recon_reset_sync`` for the
reconstruction, for example), and its recovery and removal are then timed like
any other.

The spare flops are in no scan chain. ``SCE`` and ``SCD`` are tied low, so a
spare flop loads ``D`` in shift too. That keeps the chains and their order as
the netlist without spares had them, and the 316 spare flops (1.8% of the
flops) cost no shift cycles. The cost in test is that a spare flop that a
change puts to use is neither controlled nor observed by scan. Its faults and
those of the logic that it alone observes stay untested, unless the same
change also threads it into a chain, which takes three more wires (``SCD``
from the previous flop's ``Q``, its ``Q`` to the next flop's ``SCD``, and
``SCE`` to ``scan_en``). Faults inside the unused spares cannot be observed at
all, so the pattern generator must leave out every unused spare. Take that
list as the instances named ``spare_*`` less the change's list of used spares,
which the spare report reads too, because a spare that a change put to use
keeps its name. A used
spare flop that was not threaded into a chain is modelled as a non-scan
flop.

Revision
--------

The low byte of the ID register holds an all-layer revision in bits [7:4] and
a metal revision in bits [3:0] (see the interface description). Each of the
eight bits comes from a ``conb_1`` tie cell of its own, instantiated through
the ``eia_tie`` wrapper, so synthesis cannot fold it into the read logic. The eight cells are
dont_touch from the spare stage on. Global placement puts them among the
register file's read logic, and each is then fixed on the free sites nearest
its load. A metal change steps
the metal revision by moving each changed bit's wire from one output of its
tie cell to the other. A change of every layer steps the all-layer revision
and sets the metal revision to 0.

.. list-table:: Revisions
   :header-rows: 1

   * - All-layer
     - Metal
     - ID
     - Release
   * - 1 (single revision byte)
     - 
     - 0x45494101
     - 1.0 to 1.2
   * - 2
     - 0
     - 0x45494120
     - 1.3

Spare report
------------

The spare report, one of the project's own checks, measures the spares on the
routed layout and fails outside these bars:

- at least 153 islands, each with the whole mix, five of them with the
  ``pclk`` flops;
- spare area between 1.0% and 2.0% of the standard-cell area;
- for each kind of cell, every logic cell within 250 um (Manhattan, between
  cell centres) of a spare of that kind, and every ``pclk`` register within
  250 um of a ``pclk`` spare flop;
- every spare fixed, with its output open, its inputs on its own island's tie
  nets and its flop clocks on the tree;
- eight revision ties, fixed, each within 50 um of its load.

The grid leaves at most about 75 um in x and 76 um in y from a cell in a band
to an island, so the 250 um bar leaves room for the strips, the macro rows'
ends and the gaps. On the ECO's layout the report also compares every spare
and revision tie with the base's, and fails on one that moved, changed or
gained a connection.

A metal-only change lists the spares that it used, one instance name a line,
in a file that it commits with its script. The report takes that list, holds
the bars on structure, completeness and distance to the unused spares alone,
and counts the used ones. The kit-update ECO uses no spare, so its list is
empty.

Using a spare
-------------

A metal-only change starts from the routed database of the release. For each
gate that the fix needs, take the nearest free spare of its kind from the
spare report or ``reports/spares.txt``, disconnect its inputs from the tie
nets, connect them and its output to the nets of the fix, and route the
changed nets incrementally with the base layers held (``[frozen] keep =
["base_layers"]`` in the change's sign-off configuration). Add each used spare to
the change's list of used spares, so that the report and the next change
leave it alone.

Kit update
==========

The late kit update bans the mux4, xor3 and xnor3 families, ``dlygate4sd1``,
``dlygate4sd2`` and ``clkbuf_16``, and raises wire capacitance by 15% on met1
and met2 and by 10% on met3 and met4, in the technology LEF and in the
extraction rules. A build script derives the updated files from the installed
kit. The base design uses the kit as installed, apart from the clock tree, and
every synthesis records the number of banned instances.

The update is taken by an ECO on the signed-off routed database. The ECO
replaces the banned cells, repairs timing and the tree under the insertion
cap and routes incrementally, while the frozen RTL and scripts stay as they
are. It has its own sign-off configuration with the same limits, and it must
end with no banned instance, every target met and the number of changed
instances reported.
