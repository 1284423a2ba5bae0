Fifth make signoff from a clean checkout (signoff-5)
====================================================

``make signoff`` ran in a fresh clone of commit c15d406 whose ``build/`` was an empty folder, at 8 threads on cores
0 to 7. While the flow ran, the clone was moved forward to commit cbcdab7. The commits between change no input of a
flow step (flow/config.mk, the flow's SDCs and hook scripts are those of c15d406): they run the view checks' flat
sessions side by side, write the views with no output load (flow/constraints/views.sdc, which only ``make hand-off``
reads), commit the views written so from ``signoff-4``'s build, and add records. They came in before the run reached
its extraction, so every step after the flow read the files of cbcdab7, and the run is the one that a clean
checkout of cbcdab7 makes. Its result is release 1.1.

Flow
----

The flow repeated ``signoff-4`` exactly. Every stage's log gives the same figures, apart from times and the run's
folder, and the synthesised netlist, the final netlist and the extracted parasitics are the same files (the SPEF
apart from its date line). Synthesis gave 77,140 cells, the tree step moved 103 registers off leaves that a macro
separates from them, global routing needed 18 extra iterations and no overflow was left, detailed routing went from
38,926 violations to 0 in six iterations, and the ECO stage swapped no cell. The flow took 3 hours 24 minutes to
the ECO stage's GDS, against 3 hours 2 minutes in ``signoff-4``, because another global-routing run shared the
machine (``grt-3``, runs/port-buffers.rst, on the other cores).

Sign-off verdict
----------------

The run of the extraction alone, ``make hand-off`` and the full sign-off run gave::

    PASS  rebuilt      8 of 8 items passed
    PASS  constrained  26 of 26 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pickaxe_mdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every check passed: slack (54 items) and electrical in every mode and corner, clocks, placement, size, structure,
design, grid, equivalence, crossings, bench, LVS, macros, coverage, parasitics, corners, power, IR drop, rtl, routing,
gatesim (24 runs), mutants, exceptions, sdc, constrained, DRC, goals, rebuilt and record. ``rebuilt`` found the views
that the run's ``make hand-off`` wrote equal to the ones committed in views/ (the abstract and the seven models of run
``views-2``), and ``record`` found the run's figures equal to runs/signoff.csv, which ``record-4`` wrote from
``signoff-4``'s build. ``lock`` is N/A because the clone lies outside the project's folder; the limits file is the
locked one.

Sign-off's figures are those of ``signoff-4`` and ``record-4`` (runs/signoff-4.rst): setup +14.5 ps (``func`` and
``capture`` at SS), hold +1.0 ps (every mode at FF, into a data macro's write data, an estimate), clock pin slew 47.3
ps, power 112.9 mW at TT, IR drop 2.12% (estimates, typical SRAM views), 85,721 cells and 981,496 um of wire, die
area 45,539 um2, mutants 90.0% and 95.0%, coverage 100.0% and 98.2%.

Own checks
----------

=========================  ===========================================================================================
Check                      Result
=========================  ===========================================================================================
``make report-clocks``     PASS. With the sign-off SPEF, ``ck_dev`` reaches its 13,530 registers in 266.5 to 327.2 ps
                           (mean 296.1) at SS in ``func``, 60.7 ps of skew; 55.8 ps at TT. ``ck_bs``: 201.3 to 220.6
                           ps at SS, 19.4 ps of skew. The macro clock pins come 15.6 ps before their registers' mean.
``make report-cells``      PASS. 12.3% SLVT of 85,721 cells in the routed layout (11.5% of 77,525 placed); 56.6%
                           utilisation with macros over the core (54.1% placed).
``make scan-shift``        PASS. 28 chains, 15,818 flops, shifted through the final netlist.
``make reset-x``           PASS. 0 unknown values in 3,782 checks.
``make check-final``       PASS, 128 items.
``make test-occ``          PASS.
``make test-occ-netlist``  PASS at SS and FF: each controller gave exactly two full-width pulses in 12 of 12 captures,
                           none in the other domain's, no runt over 49 switches and 200 of 200 shift pulses.
``make check-abstract``    PASS, 23 items.
``make check-model``       FAIL (pending): every setup and hold figure within 1% or 2 ps; 1, 2 and 9 of the 948
                           clock-to-output figures outside it at SS, TT and FF, at most -4.91, -5.92 and -6.65 ps on
                           ``bl_fill_ready`` (runs/views-load.rst), as in run ``views-2``.
``make check-top``         PASS in every mode at SS and FF, no negative port slack on the views; the views read 6 to
                           76 ps more hold slack than the layout at every port (pending), as in run ``views-2``.
=========================  ===========================================================================================

Every figure equals ``signoff-4``'s. The layout picture that the flow's final report draws, reduced by ``make
layout-picture``, differs from runs/routed.png in no pixel.

``make signoff`` ended with status 2, from ``make check-views``, after 4 hours 59 minutes: 3 hours 24 minutes to the
ECO stage's GDS, 8 minutes for the extraction-only sign-off run (which also timed every mode), 13 minutes for
``make hand-off``, about 39 minutes for the full sign-off run and about 35 minutes of own checks, of which ``make
check-views`` took 13 minutes with its flat sessions side by side. ``signoff-4`` had taken 5 hours 42 minutes.
