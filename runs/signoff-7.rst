Seventh make signoff and release 1.2 (signoff-7)
================================================

``make signoff`` ran in a fresh clone of commit 53e4c62 with an empty ``build/``, at 8 threads on cores 0 to 7. The
clone stood beside the project's folder, so ``signoff``'s ``lock`` check applied. While the run was in detailed
routing, the clone was moved to commit c86ddf0, which writes the timing models with setup and hold counted from the
budgets' driver (runs/views-drive.rst). That commit changes no input of a flow step, only the views' scripts, the
committed views and documents, so the flow steps that ran before it are the ones a clean checkout of c86ddf0 runs,
and the extraction, the hand-off, the sign-off run and the own checks read the files of c86ddf0. ``make signoff``
ran once, to its end, without a stop or a second sign-off run.

Flow
----

The run repeated the layout of ``signoff-6`` exactly: the final DEF and netlist are equal to ``signoff-6``'s, the GDS
is equal but for the time stamps of its library and cell records, and the sign-off extraction's SPEF is equal at
SS, TT and FF. The tree-stage database is equal byte for byte, and global and detailed routing gave the same
figures at each step (+18.84 ps setup and +10.02 ps hold after global routing, 40,462 violations after the first
detailed pass, 0 at the end), as the ECO stage did (4 cells to SLVT).

=====================================  ==================  ==================
Step                                   ``signoff-6``       ``signoff-7``
=====================================  ==================  ==================
Global routing, with the tree's end    1 h 22 min          1 h 14 min
Detailed routing                       1 h 58 min          1 h 43 min
Flow to the ECO stage's GDS            4 h 19 min          3 h 52 min
=====================================  ==================  ==================

In ``signoff-6`` the views' development sessions shared the machine on cores 8 to 14; here the views of
``views-4`` were written there during synthesis and placement only.

Sign-off verdict
----------------

The full sign-off run took 38 minutes::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      15 of 15 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       27 of 27 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pickaxe_mdm: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` held the committed abstract, models and early twins equal to the ones that the run's hand-off wrote, and
``record`` held the run's figures equal to runs/signoff.csv, which ``record-6`` wrote on ``signoff-6``'s build. So
every sign-off figure of the README's targets is the same in this run: setup +10.1 ps (``func`` and ``capture``,
SS), hold +1.0 ps (FF, into a scan flop's SI), slew 305 ps at worst (SS), clock pin slew 47.3 ps (TT), IR drop 2.14%
on VDD and 1.78% on VSS, 113.0 mW, 984,141 um of wire, 86,137 cells.

Views
-----

``make hand-off`` wrote the abstract and the seven timing models with their early twins, each model with its driver
session, seven side by side in 40 minutes. Every file equals the committed one in views/. ``make check-views`` then
gave the figures of ``views-4`` (runs/views-drive.rst): ``check-model`` passes at SS, TT and FF with the early arcs
(0 of 5,976 figures outside, -0.94 ps at most), and ``check-top`` passes in every mode at SS and FF, every port within
2.7 ps of the layout, ``scan_in[26]`` within 0.8 ps.

Own checks
----------

``make signoff`` ran every own check after its sign-off run, and every one passed. The run ended with status 0, 6
hours 2 minutes after it began.

- ``report-clocks``: ``signoff-6``'s figures at every corner, ``ck_dev`` 264.5 to 331.2 ps, mean 293.2, skew 66.7 ps
  at SS (62.4 ps at TT); ``ck_bs`` 200.3 to 226.7 ps, skew 26.4 ps; macro clock pins 15.5 ps ahead of their
  registers' mean.
- ``report-cells``: 12.2% SLVT of 86,137 cells, 56.6% utilisation with the macros over the core.
- ``scan-shift`` (28 chains, 15,818 flops, on the final netlist), ``reset-x`` (0 unknown values in 3,782 checks),
  ``check-final`` (128 items), ``test-occ`` and ``test-occ-netlist`` (both controllers at SS and FF, no runt over 49
  switches, 200 of 200 shift pulses).
- ``check-views``: ``check-abstract`` 23 items; ``check-model`` at SS, TT and FF, 0 of 5,976 figures outside,
  -0.94 ps at most; ``check-top`` in every mode at SS and FF, the figures of ``views-4`` (runs/views-drive.rst).

Against release 1.1
-------------------

============================================  ==============================  ==============================
Figure                                        ``signoff-5``                   ``signoff-7``
============================================  ==============================  ==============================
Verdict                                       SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
``lock``                                      N/A (clone outside)             PASS
``record``                                    N/A, figures written            PASS, 18 figures compared
Setup, worst (``func`` and ``capture``, SS)   +14.5 ps                        +10.1 ps
Hold, worst (FF)                              +1.0 ps, macro write data       +1.0 ps, a scan flop's SI
Hold into the data macros' write data (FF)    +1.0 ps                         +11.5 ps
``ck_dev`` skew and insertion at SS           60.7 and 327.2 ps               66.7 and 331.2 ps
``ck_bs`` skew and insertion at SS            19.4 and 220.6 ps               26.4 and 226.7 ps
Clock pin slew (TT)                           47.3 ps                         47.3 ps
Worst slew (SS)                               288 ps                          305 ps
IR drop, VDD and VSS                          2.12% and 1.78%                 2.14% and 1.78%
Power (TT)                                    112.9 mW                        113.0 mW
Cells in the routed layout                    85,721                          86,137
SLVT share                                    12.3%                           12.2%
Die area                                      45,539 um2                      45,539 um2
``check-top`` on the release's views          not run (views-hold pending)    PASS, 2.7 ps
============================================  ==============================  ==============================

The skew and insertion figures are those of this run's ``make report-clocks``. Every target that release 1.1 meets stays met, skew and insertion each with at least 10 ps of
margin (13.3 and 18.8 ps on ``ck_dev``). Hold at the data macros' write data keeps the margin that ``signoff-6``
recovered (runs/signoff-6.rst, Hold at the macro pins): the layout is the same.

Failed or unchecked
-------------------

- The clone started at commit 53e4c62 and was moved to c86ddf0 during detailed routing, as above; a run that starts
  from a checkout of c86ddf0 or later has not been made. Since every flow input is the same and the flow repeated
  ``signoff-6`` byte for byte, it would give this layout.
- The views are exact at ``scan_in[26]`` for the budgets' driver only (runs/views-drive.rst).
- The macro clock feed that the tree step ranks at SS only, and the ``scan_in[26]`` port without a buffer at its pin,
  are flow changes for a later layout.
- CI passed on c86ddf0 in 28.7 minutes on 7 cores, beside this run's sign-off (run ``ci-15``).
