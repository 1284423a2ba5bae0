Sixth make signoff and release 1.2 (signoff-6, record-6)
========================================================

``make signoff`` ran in a fresh clone of commit 93e49bc, which puts every port buffer at its pin
(runs/port-buffers.rst), with an empty ``build/``, at 8 threads on cores 0 to 7. The clone stood beside the
project's folder, so ``signoff``'s ``lock`` check applied. Before the run reached its hand-off, the clone was moved
to commit 4afa5ea. The commits between change no input of a flow step: they write the timing models with the block's
port timing (runs/views-ports.rst), change the view checks and the one-instance top, and add records, so every step
after the flow read the files of 4afa5ea.

The layout is new, so the views that ``rebuilt`` compares and the figures that ``record`` compares could only be
committed after it existed. ``make signoff`` was therefore stopped as its full sign-off run began, once its
extraction and ``make hand-off`` had finished. The views were committed (commit d2af19b) and pulled into the clone,
and ``signoff run --record -j 8`` ran on the same build (``record-6``). The own checks ran on the same build with
``make``, on cores 8 to 14, with the sign-off extraction of the run (copied before the stop).

Flow
----

=======================================  ==================  ==================
Figure                                   ``signoff-5``       ``signoff-6``
=======================================  ==================  ==================
Port buffers moved to their pins         none                1,014, 19,679 um
Hold buffers after global routing        4,607               5,094
Setup and hold after global routing      +0.8 and +10.0 ps   +18.8 and +10.0 ps
Global routing wire length               1,176,033 um        1,170,075 um
Detailed routing violations, first pass  38,926              40,462
Detailed routing, final                  0                   0
ECO stage                                no cell swapped     4 cells to SLVT
Instances after the ECO stage            85,721              86,137
Flow time to the ECO stage's GDS         3 h 24 min          4 h 19 min
=======================================  ==================  ==================

Global routing left no overflow and gave the figures of ``grt-3``, whose tree-stage database is byte for byte this
run's. Detailed routing took 1 hour 58 minutes against 1 hour 30, and global routing 1 hour 22 minutes against 1
hour 4, while the views' development sessions shared the machine on cores 8 to 14.

Sign-off verdict
----------------

``record-6`` ran every check on the build, on cores 0 to 7, and took 38 minutes::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      15 of 15 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       27 of 27 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pickaxe_mdm: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` held the limits to the locked ones, and ``rebuilt`` the committed abstract, models and early twins equal to
the ones that the run's hand-off wrote. Every other check passed, with the figures below.

Hold buffers
------------

The 487 more hold buffers that the port buffers at their pins seemed to cost were traced on the tree-stage
databases (runs/port-buffers.rst, Hold buffers traced). They come from the macro clock step of the clock tree, whose
choice of feed for one data macro flipped between two levels 1.8 ps apart at SS, not from the moved buffers, which
save 165 hold buffers on the link inputs. The 487 buffers take 35.5 um2 (0.08% of the die), and no hold buffer sits
on a setup-critical path. The cure, ranking the feeds at FF, was not made for this run.

Hold at the macro pins
----------------------

``signoff-5`` read +1.0 ps of hold at FF into a data macro's write data (``g_channel[0].u_data_b``, ``wd_in[89]``),
where the flow aims at 10 ps (``HOLD_SLACK_MARGIN``). Each macro input pin was timed at FF as the flow estimated it
after global routing (its database and global routes, the flow's two corners and constraints, which reproduce the
flow's closing figures exactly) and with sign-off's extraction on the final database (which reproduces sign-off's
worst hold). Both rest on the SRAMs' typical views and are estimates.

=============================================  =====================================  =====================================
Figure at FF                                   ``signoff-5``                          ``signoff-6``
=============================================  =====================================  =====================================
Worst write-data pin, flow's estimate          +10.2 ps                               +10.1 ps
Worst write-data pin, extraction               +1.0 ps (``g_channel[0].u_data_b``)    +11.5 ps (``g_channel[3].u_data_b``)
Write-data pins under 10 ps, extraction        91 of 1,024                            0
Worst macro pin of any class, extraction       +1.0 ps (same pin)                     +7.9 ps (check macro ``wdata_in``)
Mean change, estimate to extraction            +4.7 ps                                +7.6 ps
=============================================  =====================================  =====================================

In ``signoff-5`` the margin went at one macro. Extraction reads the whole ``ck_dev`` tree 11 to 17 ps faster than the
flow's estimate at FF, and at seven macros the macro's clock pin gains as much as its registers. At
``g_channel[0].u_data_b`` the macro's clock buffer hung on a 92 um M5 feed (``clknet_3_2_0_clk_dev``) whose extracted
capacitance, 15.1 of 22.2 fF of it coupling, is 14% above the figure that the estimate uses at FF, where the other
feeds extract 12 to 33% below it. That wire read 4.3 ps slower than estimated while the registers' branches read 3 to
8 ps faster, and a faster data path and less reconvergence credit took the rest. No hold buffer or routing detour
changed: the two databases have the same cells on those paths, and every net on them is as long after detailed
routing as after global routing or shorter. flow/scripts/wire_rc.tcl keeps the stock wire figures at FF because a
slower data wire reads hold better, which does not hold for a capture clock wire.

The new layout keeps more of the margin. The tree step now feeds that macro's clock buffer from
``clknet_2_1_0_clk_dev``, the net that extraction reads faster than the estimate, and its worst write-data pin reads
+31.6 ps. The worst write-data pin of the layout is +11.5 ps, and the worst macro pin +7.9 ps, on a check macro's
write data, 2.4 ps under its estimate.

Views
-----

``make hand-off`` wrote the abstract, unchanged from release 1.1, and the seven timing models with their early twins,
seven sessions side by side in 38 minutes. ``make check-views`` on the same build:

- ``check-abstract``: PASS, 23 items.
- ``check-model``: PASS at SS, TT and FF, 5,976 figures each with the early arcs, none outside 1% or 2 ps, largest
  difference -0.94 ps. The 12 clock-to-output outliers of release 1.1 are gone with the port buffers at their pins.
- ``check-top``: FAIL on one port. Every port's setup and hold slack on the views lies within 5 ps of the flat
  layout's in every mode at SS and FF but ``scan_in[26]``'s (+18.3 ps setup and -15.6 ps hold at SS, +21.5 and
  -18.7 ps at FF). That input has no buffer at its pin and drives 27.9 fF of wire into a repeater, which a Liberty pin
  holds only as lumped capacitance (signoff/pending, doc/integration.rst).

With the views of release 1.1 the same top had read up to 76 ps more hold slack than the layout at SS.

Own checks
----------

Every own check but ``check-top`` passed: ``report-clocks`` (``ck_dev`` 264.5 to 331.2 ps, mean 293.2, skew 66.7 ps
at SS; ``ck_bs`` 200.3 to 226.7 ps, skew 26.4 ps; macro clock pins 15.5 ps ahead of their registers' mean),
``report-cells`` (12.2% SLVT of 86,137 cells, 56.6% utilisation with macros over the core), ``scan-shift`` (28
chains, 15,818 flops), ``reset-x`` (0 unknown values in 3,782 checks), ``check-final`` (128 items), ``test-occ`` and
``test-occ-netlist`` (both controllers at SS and FF, no runt, 200 of 200 shift pulses), ``check-abstract`` and
``check-model``.

Against release 1.1
-------------------

============================================  ==============================  ==============================
Figure                                        ``signoff-5``                   ``signoff-6`` and ``record-6``
============================================  ==============================  ==============================
Verdict                                       SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29 checks
``lock``                                      N/A (clone outside)             PASS
Setup, worst (``func`` and ``capture``, SS)   +14.5 ps                        +10.1 ps
Hold, worst (FF)                              +1.0 ps, macro write data       +1.0 ps, a scan flop's SI
Hold into the data macros' write data (FF)    +1.0 ps                         +11.5 ps
``ck_dev`` skew and insertion at SS           60.7 and 327.2 ps               66.7 and 331.2 ps
``ck_bs`` skew and insertion at SS            19.4 and 220.6 ps               26.4 and 226.7 ps
Port register skew, ``ck_dev`` at SS          23.3 ps                         23.8 ps
Clock pin slew (TT)                           47.3 ps                         47.3 ps
Worst slew (SS)                               288 ps                          305 ps
IR drop, VDD and VSS                          2.12% and 1.78%                 2.14% and 1.78%
Power (TT)                                    112.9 mW                        113.0 mW
Cells in the routed layout                    85,721                          86,137
SLVT share                                    12.3%                           12.2%
Wire                                          981,496 um                      984,141 um
Die area                                      45,539 um2                      45,539 um2
Mutants, coverage                             90% and 95%, 100% and 98.2%     the same
============================================  ==============================  ==============================

Every target that release 1.1 met stays met, skew and insertion each with at least 10 ps of margin (13.3 and 18.8
ps on ``ck_dev``). Setup lost 4.4 ps, on a ``u_row_buffer`` path from ``beat_data`` to ``slot_check``, and the
``ck_dev`` skew grew by 6 ps with the changed tree.

Failed or unchecked
-------------------

- ``check-top`` fails on ``scan_in[26]``, as above.
- No ``make signoff`` of the release commit has run in one go. The verdict is ``record-6``'s, on the build of
  ``signoff-6`` after its views were committed. The next clean ``make signoff`` should repeat this layout exactly, as
  ``signoff-5`` repeated ``signoff-4``'s, and give the verdict without a second run.
- The macro clock feed that the tree step ranks at SS only, and the ``scan_in[26]`` port without a buffer at its pin,
  are flow changes for the next layout.
- CI passed on the release commit d2af19b in 29.6 minutes on 7 cores beside ``record-6`` (run ``ci-14``); the commits after it change records and documents only.
