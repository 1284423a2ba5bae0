Tenth make signoff: scan_en with the scan ports' budget (signoff-10)
====================================================================

This run builds the RTL of commit bc96964 with ``scan_en`` timed 0 to 5 ns from the mean ``scan_clk`` arrival in
``shift`` and ``capture``, from synthesis to the own checks, in one ``make signoff``.

scan_en
-------

Up to commit 3cf2b52, shift.sdc and capture.sdc gave ``scan_en`` 0 to 4 ns after the fall of ``scan_clk`` at the
pin, so ``sdc`` read it at [-0.36, 3.64] ns against the mean arrival at SS (``signoff-9``), short of the 5 ns that
the scan ports have. The tester moves ``scan_en`` only in a cycle in which ``scan_clk`` gives no pulse, so a window
of 0 to 5 ns after that cycle's rising edge keeps ``scan_clk`` low at every edge of ``scan_en``; setup is timed to
the next rising edge and hold to the skipped one. The bound into the controllers' synchronisers on the raw fast
clocks moves with the window's end, from 4.889 to 5.889 ns.

The first form (commit 0fa8dbf) counted the window from the register that ``at_mean_arrival`` picks, as for the
other tester inputs. On ``signoff-9``'s layout, ``signoff --only`` with the timing checks passed every item (run
``se-a``), but the flat session of ``check-top`` did not finish in ``shift``: in a test session at SS,
``find_timing_paths -from`` took under a second on ``apb_psel``, ``scan_in[3]`` and ``rst_dev_n`` and had not ended
on ``scan_en`` after 20 minutes. The reference register sits behind a clock gate whose SE is on ``scan_en``.
Commit c4348c3 counts the window from ``mean_clock_arrival`` as a number instead, rounded outward to 1 fs, and
hands the same mean to the chip top's constraints through the flat session. On ``signoff-9``'s layout
(run ``record-10``, ``--only parasitics,corners,slack,clocks,constrained,exceptions,sdc --record``) every item
passed, ``sdc`` 35 of 35, and ``record`` took ``max_delays_ns`` 16.978 (15.978 before: the two bounds grew by
1 ns). ``signoff --early`` on ``signoff-9``'s placed database passed ``sdc``, ``constrained`` and ``exceptions``
(run ``early33``). The shift and capture models written again at SS with either form are equal byte for byte to the
committed ones, since their ``scan_en`` arcs are setup and hold against the rising edge of ``scan_clk``.

How it ran
----------

``make signoff`` ran in a clean clone of commit 0fa8dbf beside the project's folder, at 8 threads on cores 0 to 7,
so ``signoff``'s ``lock`` check applied, from 16:25 to 20:13 (3 hours 48 minutes). During detailed routing, at 17:31, the clone was
moved to commit c4348c3, which changes no flow input: only shift.sdc and capture.sdc, which the flow does not read,
the chip top's constraints, flow/scripts/flat_slacks.tcl, flow/scripts/top_slacks.tcl and scripts/check_top.py of
``check-top``, runs/signoff.csv and documents. Every step from the ECO stage on therefore read the files of c4348c3.

=====================  ===================  ===================  ==========================================
Step                   Setup (flow)         Hold (flow)          Notes
=====================  ===================  ===================  ==========================================
Tree step              +25.0 ps             +9.0 ps              11.6 min
Global routing         +33.1 ps             +14.0 ps             25.0 min, no overflow
Detailed routing                                                 48.5 min, 31.5 GB, 0 violations
ECO stage              +60.2 ps             +3.3 ps              0 cells to SLVT, 211 to a slower threshold
=====================  ===================  ===================  ==========================================

The layout is that of ``signoff-8`` and ``signoff-9``: the final DEF and netlist are equal byte for byte to
``signoff-9``'s. The hand-off wrote every view equal to the committed one (``rebuilt``, 15 of 15).

Sign-off verdict
----------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      15 of 15 items passed, 6 s
    PASS  crossings    14 of 14 items passed, 595 s
    PASS  electrical   19 of 19 items passed, 870 s
    PASS  slack        54 of 54 items passed, 877 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  clocks       27 of 27 items passed, 1732 s
    PASS  sdc          35 of 35 items passed, 1734 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pickaxe_mdm: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed (the excerpt shows nine of the 30); ``frozen``, ``antenna``, ``levels`` and ``faults`` had
nothing to judge. ``sdc`` held ``scan_en`` to the scan ports' budget in both modes, and ``record`` held every
recorded figure equal to runs/signoff.csv.

Figures, estimates where they rest on the SRAMs' typical-only views:

==========================================  ==================================================
Figure                                      ``signoff-10``
==========================================  ==================================================
Setup, worst                                +60.2 ps (``func`` and ``capture``, SS)
Hold, worst                                 +2.3 ps (``capture``, FF, ``phy_wdata[3]``)
Setup, worst in ``shift``, SS and FF        +111.2 and +397.7 ps (``scan_en``)
Clock pin slew (TT)                         54.1 ps, limit 60
Worst slew (SS)                             283.7 ps, limit 320
IR drop, VDD and VSS                        1.99% and 1.81%
Power (TT, the main bench's workload)       94.1 mW
Line and branch coverage                    100.0% and 98.5% (98.2% by the main bench alone)
Mutants caught, all and control             28 of 30 (93.3%) and 19 of 20 (95.0%)
==========================================  ==================================================

Own checks
----------

Every own check passed, and ``make signoff`` ended with status 0, with the figures of ``signoff-9`` but for
``scan_en`` in ``check-top``:

- ``report-clocks``: ``ck_dev`` 263.5 to 304.6 ps at SS, mean 281.7, skew 41.1 ps (42.0 ps at TT); ``ck_bs``
  207.8 to 229.1 ps, skew 21.3 ps; macro clock pins 0.2 ps ahead of their registers' mean.
- ``report-cells``, ``scan-shift``, ``reset-x`` (0 unknown values in 3,782 checks), ``check-final`` (61 of 61
  spare flops of the map), ``check-id-ties``, ``test-occ`` and ``test-occ-netlist`` passed.
- ``check-views``: ``check-abstract`` passed; ``check-model`` passed at SS, TT and FF (0 of 5,976 figures outside,
  -0.76 ps at most); ``check-top`` passed in every mode at SS and FF, every port within 3.1 ps of the layout.
  ``scan_en`` sets the worst setup of ``shift``: +111.2 ps on the layout and +108.1 ps on the views at SS, +397.7
  and +396.1 ps at FF; its hold is +45.1 ps at SS and +26.9 ps at FF on the layout.

Failed or unchecked
-------------------

- The clone was moved once, from 0fa8dbf to c4348c3, during detailed routing, as above.
- Hold at FF is +2.3 ps, under the +6 ps aimed at for release 1.3 (signoff/pending, ``hold-6ps``).
- ``scan_en``'s hold is checked against the skipped ``scan_clk`` edge, and the flow does not repair it; it rests on
  the delay of the enable's buffer tree against the spread of the clock arrivals, +26.9 ps at FF here.
- With several corners loaded in one session, shift.sdc and capture.sdc fall back to the reference register for
  ``scan_en``, with which the filtered search above does not finish; whether any session takes that branch was not
  checked.
- tests/occ_netlist_tb.sv moves ``scan_en`` 1 to 4 ns after a fall of ``scan_clk``, with the next rising edge
  6 ns or more later: ``scan_clk`` is low at every edge, but the bench does not place ``scan_en`` in a cycle with a
  skipped pulse as the timed window describes.
- Mutant survivors 12, 24 and 106 remain; both scores are above their bars.
- Two of twenty random-start seeds of the bank-rule bench fire the RTL assertions ``wb_credit_kept`` and
  ``host_spacing`` before reset; the ``stale_slot`` run covers the pair of banks 2 and 1 only.
