Setup ECO by threshold swaps (eco-3)
====================================

An LVT cell of the kit and its SLVT twin have the same size and the same pin shapes (checked for all 212 pairs in
the database), so a swap between them changes no placement and no wire, and needs only a new GDS. Run ``eco-3``
took a copy of ``signoff-2``'s filled database (``6_1_fill.odb``, commit 44a3278) through flow/scripts/eco_vt.tcl at
4 threads: the flow's constraints, the flow's extracted SPEF read for both corners, and in each pass every LVT
logic cell on a path with less than 5 ps of setup slack swapped to SLVT. Registers, clock gates and the clock tree
keep their threshold. Swaps on paths that then missed hold would have been taken back; there were none.

==========================================  ==========================  ==========================
Flow's constraints, extracted parasitics    before                      after
==========================================  ==========================  ==========================
Setup                                       -57.8 ps, 254 endpoints     -15.3 ps, 1 endpoint
Cells swapped to SLVT                                                   456, 9 and 6 in three passes
Hold                                        unchanged                   unchanged
==========================================  ==========================  ==========================

The final report and the GDS merge then ran on the result (``make do-6_report do-gds``, 6 minutes), and ``signoff``
judged it, with the sign-off configuration of commit d905e10 (the database read from the flow variant ``eco``)
and the constraints of commit 1d6b24b:

- setup in ``func`` at SS: -15.3 ps on 1 of 33,047 endpoints, ``u_read_path.edge6_nibble[0]`` to
  ``u_read_path.ev_corr``, against -57.9 ps on 254 in ``signoff-2``. Every logic cell on that path is SLVT
  already; the LVT register at its head drives 14 loads and takes 118 ps from clock to output.
- hold, slew and the scan port paths as in ``signoff-2`` (hold -2.3 ps at FF in ``func`` on 7 endpoints, 634 pins
  over the slew limit at SS against 639).
- DRC, LVS, routing, gatesim (22 runs on the final netlist), equiv, rtl, power (127.06 mW, estimate) and IR drop
  passed, as they did on ``signoff-2``.
- ``constrained`` failed, on the capture-mode hold exception of commit 1d6b24b: ``scan_in[1]`` to ``scan_in[4]``
  are timed against a clock for setup with hold cut, which the check accepts only for an asynchronous input with a
  ``set_max_delay``. With a bound of one ``ck_dev`` period from ``scan_in`` into ``ck_bs`` added, ``signoff run
  --only constrained,exceptions,sdc`` on the same database passed all three, and capture-mode hold at SS then
  missed only at ``scan_in[0]`` (-6.2 ps, the pclk chain's head).

Decision: the swaps form the ECO stage of ``make signoff`` (``make eco``, mk/eco.mk) from commit d905e10: it runs
after the flow's last step, and sign-off and the own checks read its database. What it cannot repair, a slow
register or a long wire, needs repair before detailed routing.
