The rtl check without the retimed list
======================================

Releases 1.1 to 1.3 passed the sign-off command's rtl check only because both sign-off configurations
listed the registers of every clock-gated unit (``g_lane*``, ``u_pilot``, ``u_hist``, ``u_seq``,
``u_recon``, ``u_avg``, ``u_report``) as retimed. Synthesis keeps every register under its own name, so
that list did not describe the netlist. It made the check rest the next states of those registers on its
random runs instead of proving them.

Run rtl-1 took the list out and ran the check alone on the routed layout of release 1.3 (route-31,
rebuilt from commit 6e6ae40, whose flow and RTL are those of the release)::

   signoff run signoff/eia.toml --only rtl --out build/signoff/rtl_check -j 6

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 530 s
         fail registers: 8188 of 17110 registers' next states differ from the RTL: g_lane[0].u_lane.phase[0], ...
         fail macros: 8 of 704 macro inputs differ from the RTL: u_avg.err[1].u_sram.u_macro/csb0, ...
         note: 13 registers of the RTL have no partner: u_recon.skip_pipe[0], u_recon.end_pipe[0], ...
         note: 6 registers of the final netlist have no partner: u_avg.bin_stage_valid[11], ...

Its ``points.txt`` lists 7,926 differing registers, 262 unmatched and 1,246 undecided, the 8 chip selects
of the averager's SRAMs and 19 registers without a partner. The registers are those behind the
``sdlclkp`` cells of ``eia_clock_gate``, which the check reads in the RTL as a black box, so it does not
see those registers' clocks as gated copies of ``clk``. The registers without a partner are the first
stages of pipelines whose valid bits synthesis shifted by one stage.

The check stays as it is, without the list, and ``signoff/pending`` carries it as a fault of the command.
The equivalence checker's proofs stand in for it: the placed netlist against the RTL and the routed
netlist against the placed one (``make equivalence_routed``), and the ECO's netlist against the base's
placed netlist (``make eco_equivalence``). CI runs the first pair, and ``make signoff`` now runs all of
them.

Version 1.6d of the command
---------------------------

The check was tried again with version 1.6d of the sign-off command. Run rtl-2 ran it alone on the layout
of route-34 (``--only rtl``, 444 s) and gave the figures of signoff-1: 8,197 of 17,144 next states and the
same 8 chip selects, with ``sdlclkp_1`` again a black box among the check's own read files. The RTL was
being edited while that run read it, so its RTL side may already have held the report unit's later mend;
the counts are those of signoff-1 either way. The whole run signoff-3 on the layout of route-35 then gave 4
of 6 items, 8,363 of 17,144 next states and the same 8 chip selects, and the whole run signoff-6 on the
layout of route-39 gave 4 of 6 items, 6,904 of 17,145 next states and the same 8 chip selects. The row in
``signoff/pending`` stays, with the figures of signoff-6.
