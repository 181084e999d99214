=============
EIA interface
=============

``eia_top`` takes post-FFT cells from the FFT block and the symbol strobe from
the timing unit, and sends reports on a 64-bit result stream. Software sets it
up and watches it through an APB3 register file on its own clock. This page
gives every port and register, and what you see at them, including the cases
where two requests meet on one address or resource. The processing behind the
ports is defined in the specification.

Ports
=====

``LANES`` (default 12, range 12 to 16) changes no port. There are 16 scan
chains.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 9.943 ns in mode func, 40 ns in mode shift
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assert, release synchronized to
       ``clk``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assert, release synchronized to
       ``pclk``
   * - ``fft_valid``
     - in
     - 1
     - clk
     - Cell valid
   * - ``fft_ready``
     - out
     - 1
     - clk
     - A cell is accepted when ``fft_valid && fft_ready``. High whenever the
       core is out of reset
   * - ``fft_i``, ``fft_q``
     - in
     - 12 each
     - clk
     - Cell value, signed
   * - ``fft_carrier``
     - in
     - 13
     - clk
     - Carrier index k, unsigned
   * - ``fft_symbol_start``
     - in
     - 1
     - clk
     - First cell of a symbol (k = 0)
   * - ``tu_symbol_strobe``
     - in
     - 1
     - clk
     - One-cycle pulse from the timing unit at each symbol, counted as the
       time tag
   * - ``res_valid``
     - out
     - 1
     - clk
     - Result word valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - A word is taken when ``res_valid && res_ready``
   * - ``res_data``
     - out
     - 64
     - clk
     - Result word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, registered
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 1 while the APB side is out of reset (no wait states), 0 in reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 1 on an unmapped address or a write to a read-only register
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. In the RTL it reaches only the clock gates' test
       enables
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode. At 1 every reset synchronizer passes its input
       straight through, so ``rst_n`` and ``presetn`` reset the registers
       directly. 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Chain inputs. Chain 0 is on ``pclk``, chains 1 to 15 on ``clk``
   * - ``scan_out``
     - out
     - 16
     -
     - Chain outputs, tied low in the RTL and driven after scan insertion

No port accepts a transfer while the logic behind it is in reset.
``fft_ready`` and ``res_valid`` are 0 while the core is in reset, and
``apb_pready`` is 0 while the APB side is in reset.

Cell input
----------

Send the cells of a symbol in carrier order, k = 0 up to K_max, with
``fft_symbol_start`` on the first. Idle cycles between cells are allowed.
``fft_ready`` stays high while the core is out of reset, whatever happens on
the result stream, so the FFT block needs no buffer for this block. A cell whose
``fft_carrier`` differs from its position in the symbol, or exceeds K_max, sets
the carrier error flag (see the specification, section Cell classification).
The error set of a symbol is averaged only when the symbol is complete: cells
k = 0 to K_max, each with ``fft_carrier`` equal to its position. A symbol that
the next start ends before its cell K_max, one with a carrier error before its
end, and one during which an APB reset begins are skipped and counted in SETS
(see the specification, section Error averages). Cells between a symbol's end
(its cell carrying K_max, wherever that comes) and the next start set the
carrier error flag but do not skip the symbol before them.

``tu_symbol_strobe`` is counted in 16 bits from the cycle in which
``fft_ready`` rises after the core reset. A strobe in an earlier cycle may or
may not be counted. A symbol's strobe tag is the count in its start cycle, a
strobe in that same cycle included.

Result stream
-------------

A report is a run of 2 + NG + 1024 + 1 words: a header word W0, a summary word
W1, one error word per carrier group, one word per delay bin and a trailer.
Bits [63:60] tell the word type. The fields are listed in the specification,
section Reports.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Word
     - [63:60]
     - Carries
   * - W0
     - 0xE
     - [63:48] = 0xE1A5, report number n, count C and strobe tag of the error
       set
   * - W1
     - 0x1
     - flags_valid, errors_valid, main path m, G, NG mod 256
   * - Error word (NG of them)
     - 0x2
     - Group g and its error average
   * - Bin word (1024)
     - 0x3
     - pre and post flags, bin b and its average A_b
   * - Trailer
     - 0xF
     - Numbers of pre and post flags, A_m

``res_data`` is held stable while ``res_valid && !res_ready``, and ``res_valid``
never falls without a transfer. Idle cycles may occur between the words of a
report. Reports come out in order of their number n, which counts from 1 after
a core reset.

Registers
=========

The registers sit on ``pclk``. Every access takes two cycles (setup and
access) with no wait states. Read data and the slave error are registered at
the end of the setup phase. A write returns read data 0.

.. list-table::
   :header-rows: 1
   :widths: 9 12 14 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x45494120
     - Block identifier and revision
   * - 0x004
     - CONFIG
     - RW
     - 0x003E3603
     - Symbol format, pattern, guard, constellation and frame
   * - 0x008
     - ANALYSIS
     - RW
     - 0x04080033
     - Averaging and flag settings
   * - 0x00C
     - RESYNC
     - WO, reads 0
     -
     - Resynchronization command
   * - 0x010
     - STATUS
     - RO
     - see below
     - Core state
   * - 0x014
     - SYMBOL
     - RO
     - see below
     - Count and index of the current symbol
   * - 0x018
     - COUNTS
     - RO
     - see below
     - Responses and reports
   * - 0x01C
     - ERROR
     - RW1C
     - 0
     - Sticky carrier sequence error
   * - 0x020
     - SETS
     - RO
     - see below
     - Error sets averaged and skipped

Any other address reads 0 with ``apb_pslverr`` = 1, and a write to it is
ignored with ``apb_pslverr`` = 1. A write to a read-only register is ignored
with ``apb_pslverr`` = 1. Unused bits of the RW registers read 0, and CONFIG and
ANALYSIS otherwise read back the value written.

.. list-table:: ID (0x000)
   :header-rows: 1
   :widths: 12 22 14 52

   * - Bits
     - Field
     - Value
     - Meaning
   * - [31:8]
     - block
     - 0x454941
     - The letters EIA in ASCII
   * - [7:4]
     - all_layer_revision
     - 2
     - Stepped by a change of every layer
   * - [3:0]
     - metal_revision
     - 0
     - Stepped by a change of metal alone, set to 0 with each all-layer revision

Releases 1.0 to 1.2 read 0x45494101, with a single revision byte of 1.

.. list-table:: CONFIG (0x004)
   :header-rows: 1
   :widths: 12 16 14 58

   * - Bits
     - Field
     - Reset
     - Values
   * - [1:0]
     - fft_size
     - 3
     - 0 1K, 1 2K, 2 4K, 3 8K
   * - [2]
     - extended
     - 0
     - Extended carriers, only with 8K (ignored with other sizes)
   * - [6:4]
     - pattern
     - 0
     - 0 to 7 for PP1 to PP8
   * - [10:8]
     - guard
     - 6
     - 0 1/128, 1 1/32, 2 1/16, 3 19/256, 4 1/8, 5 19/128, 6 1/4, 7 behaves
       as 6
   * - [13:12]
     - qam
     - 3
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - [14]
     - closing
     - 0
     - The frame has a frame closing symbol
   * - [23:16]
     - frame_len
     - 62
     - L_F, the number of symbols in a T2 frame. It must be at least
       N_P2 + Dy, and N_P2 + Dy + 1 with a closing symbol, so that the data
       symbols hold every pilot phase. With a shorter frame history_ready
       never rises, and no response, report or error set is made

.. list-table:: ANALYSIS (0x008)
   :header-rows: 1
   :widths: 12 16 14 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [2:0]
     - bin_shift
     - 3
     - alpha_b, the bin average's shift (0 loads every response)
   * - [6:4]
     - err_shift
     - 3
     - alpha_e, the error average's shift
   * - [19:10]
     - split
     - 512
     - Distance from the main path that separates post-guard from pre-echo
       flags
   * - [27:24]
     - threshold
     - 4
     - Threshold shift t, a flagged bin holds at least A_m >> t

.. list-table:: RESYNC (0x00C)
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - index
     - L, the index of the symbol named by the tag
   * - [23:8]
     - tag
     - T, the count of that symbol

A RESYNC write posts the command "the symbol with count T has index L".

.. list-table:: STATUS (0x010), SYMBOL (0x014), COUNTS (0x018), ERROR (0x01C) and SETS (0x020)
   :header-rows: 1
   :widths: 14 8 22 56

   * - Register
     - Bits
     - Field
     - Meaning
   * - STATUS
     - [0]
     - discarding
     - The core drops every cell (see Resets)
   * -
     - [1]
     - flags_valid
     - G < 1024 for the applied configuration
   * -
     - [2]
     - history_ready
     - Every pilot phase has been written since the last restart
   * -
     - [3]
     - core_in_reset
     - The core is in reset
   * -
     - [4]
     - carrier_error
     - Copy of ERROR[0]
   * - SYMBOL
     - [15:0]
     - count
     - C of the current symbol
   * -
     - [23:16]
     - index
     - l of the current symbol
   * - COUNTS
     - [15:0]
     - responses
     - Responses completed since the core reset. A response counts when its
       last bin average is written, before its report starts
   * -
     - [31:16]
     - reports
     - Reports sent since the core reset. A report counts when its trailer is
       transferred
   * - ERROR
     - [0]
     - carrier error
     - Set when the core sees a carrier sequence error, cleared by writing 1
   * - SETS
     - [15:0]
     - averaged
     - Symbols whose error set was averaged since the core reset
   * -
     - [31:16]
     - skipped
     - Symbols with error averaging on that were skipped since the core reset

STATUS, SYMBOL, COUNTS, SETS and ERROR[0] follow snapshots that the core sends
continuously, and a snapshot is at most 2 us old when you read it. While the
core is in reset, and after an APB reset until the first snapshot arrives, they
show the core's reset state: discarding = 1, flags_valid = 1,
history_ready = 0, C = 0, l = 2 and the counts of COUNTS and SETS 0. After
the core leaves reset they keep that state, with core_in_reset = 0, until
the first snapshot arrives. ERROR[0] is set only by a
new carrier error that a snapshot reports. A core reset neither sets nor clears
it, and when a new error and a write of 1 come in the same cycle, the error
wins.

Configuration transfer
======================

CONFIG, ANALYSIS and a RESYNC command reach the core in one bundle over a
request/acknowledge handshake. A write to CONFIG or ANALYSIS marks the bundle
for sending. A write made while a transfer is in flight goes in the next
transfer, so the latest values always win. A RESYNC write rides in the next
transfer, and a second RESYNC written before that transfer replaces the first.
A write reaches the core within 2 us.

The core applies a received configuration at the next accepted symbol start,
the apply point. Which fields cause a restart, and when the other fields are
used, is given in the specification, section Configuration and restarts. At a
restart you see the following:

- The response in progress is dropped. It gets no report and no number.
- history_ready falls and rises again once processed symbols have written every
  pilot phase. Responses resume then, and the first response loads its
  averages.
- Error averaging pauses until history_ready is 1, and the first error set
  after the restart loads.
- A report that has already started runs to its end.

Resets
======

The resets are independent. You can assert them in any order, alone or
together, and release them in any order. Each must last at least 8 pclk
cycles (160 ns). The specification, section Clocks, resets and modes, gives
the reason and what each reset does inside.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or register
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``fft_ready``
     - 0 after the release until at most six clk cycles later
     - Stays 1. Cells are accepted and discarded
   * - ``res_valid``
     - 0, a report in progress is cut
     - A report in progress runs to its end, and no report starts while
       discarding is 1
   * - ``apb_pready``
     - Stays 1, accesses are served
     - 0 until two pclk cycles after release
   * - CONFIG, ANALYSIS
     - Keep their values and are sent to the core again after release
     - Return to their reset values, which are sent after release
   * - STATUS, SYMBOL, COUNTS
     - Core reset state, core_in_reset = 1
     - Core reset state until the first snapshot after release. The core
       clears history_ready, so STATUS reads history_ready = 0 while it
       discards
   * - ERROR
     - Unchanged
     - 0
   * - Report numbers, counts, strobe count
     - Restart from 0
     - Unchanged

After either reset the core discards cells until both a configuration transfer
sent after the reset and a resynchronization have been applied. discarding
clears at the symbol start where the second of them takes effect. To bring the
block up, write CONFIG and ANALYSIS (or rely on the values sent after the
reset), then write RESYNC with the count and index of a coming symbol.

An access in the first pclk cycle after ``presetn`` is released is served
normally once ``apb_pready`` is 1. The first cell after ``rst_n`` is released
is accepted once ``fft_ready`` is 1.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Pilot write and broadcast read of one history address in the same
       cycle
     - The broadcast gets the word being written. The macro's own output is
       discarded.
   * - Reconstruction read and pilot write on a history bank's port 0
     - They cannot meet, because one cell arrives per cycle at most and its
       pilot write or its reads are issued in one pipeline stage. A data cell
       sees every pilot accepted before it, including the earlier pilots of
       its own symbol.
   * - Bin average write-back and the report's read of that bin
     - The averager writes bin b of response n+1 only after report n has read
       it, so report n always carries the averages of response n. If
       ``res_ready`` holds the report for longer than one pass, the
       correlator stalls at its next pass hand-off.
   * - Error average update and the report's read of an error set
     - The report carries one complete set. While it holds a bank, the
       averager writes the other bank only, apart from the last groups of the
       set that the report carries, which land before the report reads them.
       The sets alternate until one
       set is finished while the report still holds the older bank. The next
       symbol then updates the latest set in place, and the next report waits
       until that set is complete. If that symbol is skipped, its set is
       dropped and the set that the report held becomes the latest again.
   * - A set completing close to a report's start
     - The report carries the latest set that was complete when it started,
       which the specification gives to the cycle (section Error averages).
       W0 gives the count C of that set, so check the error words against the
       set of that symbol.
   * - APB access while the core is in reset
     - Served with no wait state. Writes to CONFIG and ANALYSIS are kept and
       sent when the core leaves reset. A RESYNC written while core_in_reset is
       1 is dropped, so write it again afterwards. Status reads show the core's
       reset state.
   * - APB access while the APB side is in reset
     - ``apb_pready`` is 0, so the access completes only after release.
   * - Configuration write close to a symbol start
     - A bundle that reaches the core before an accepted symbol start is
       applied there, otherwise at the next one. Because the clocks are
       asynchronous, a write that completes less than 2 us before a symbol
       start may be applied at that start or the next one. Both are correct.
   * - Two writes before one transfer
     - The later value of each register is sent. A second RESYNC replaces the
       first.
   * - Resynchronization close to a symbol start
     - You may write the command before or after the symbol that it names. The
       core steps a late command one symbol per clk cycle until its count is
       the next one, and applies it at the first symbol start whose count
       matches. From there on every symbol has the index that the command
       implies, and the symbols before keep their counted index. A new command
       replaces one that the core still holds. A tag more than 2^15 ahead
       counts as behind.
   * - Restart and a report in progress
     - The report runs to its end. Only the response in progress is dropped.
       The report still carries the averages of its own response, because
       the first response after the restart writes a bin only after the
       report has read it.
   * - Back-pressure on the result stream
     - ``res_data`` holds, no word is lost and the input never stalls.
       Responses slow down once a report waits for longer than one pass, and
       ``response_cycles`` then grows.
   * - Carrier error reported in the cycle that software clears ERROR
     - ERROR[0] stays 1.
   * - Symbol strobe in the start cycle of a symbol
     - It is counted in that symbol's strobe tag.
