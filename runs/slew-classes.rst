Slew misses by class (signoff-3, signoff-4)
===========================================

``signoff-3`` left 54 pins over the 320 ps slew limit at SS (22 at TT, 47 at FF)::

    u_occ_bs.u_test_sync.stage[1]$_SDFF_PP0_/D    0.320000    0.356951   -0.036951 (VIOLATED)
    place13095/A                                  0.320000    0.338029   -0.018029 (VIOLATED)
    _130049_/A1                                   0.320000    0.337446   -0.017446 (VIOLATED)

Each pin was traced to its net on the final database: driver, fanout, the span of its pins and its routed length
in the DEF. The 54 pins sit on 12 nets of three kinds.

=====================================  =====  ====  ===========================================================
Class                                  Nets   Pins  Nets
=====================================  =====  ====  ===========================================================
High fanout                            2      33    ``net10911`` (BUFx10, 102 loads in 33 um, 110 um of wire)
                                                    and ``net10897`` (BUFx10, 100 loads in 30 um, 111 um)
Routed round a macro                   8      16    INVx1, AND4x1, BUFx3 and flop drivers whose nets are 1.5 to
                                                    2.8 times their pins' span once routed (for example
                                                    ``_030024_``, 41 um of span and 115 um of wire)
Long and direct                        2      5     a flop's QN over 102 um, and ``u_occ_bs.u_test_sync.stage[1]``
                                                    D, 216 um from its AND2x2 after the clock tree step moved the
                                                    controller's flops to the ``ck_bs`` pin
=====================================  =====  ====  ===========================================================

The detours were already in the global routes: the guides of ``_030024_``, ``_031189_`` and ``_069518_`` reach 35,
32 and 21 um beyond their pins, round check macro 0 or the end of the data macro band, and detailed routing followed
them. The repairs had met the limit on the estimates with a 10% margin, and the extracted slews came out up to 24%
higher.

Fix
---

Two settings, both before detailed routing, so that the routed database needs no added cells:

- flow/config.mk raises ``SLEW_MARGIN`` from 10 to 25%, which covers the largest gap between estimate and extraction
  that ``signoff-3`` showed, at every repair step including the one that closes global routing.
- flow/constraints/flow.sdc sets a fanout limit of 40 for the flow, so that the repairs split nets like the two
  above. Sign-off's constraints set none.

The repair that closes global routing reads the final global routes, detours included, so the wider margin also
reaches the nets routed round a macro and the two long ones.

Result
------

In ``signoff-4`` the repair at global routing found 1,392 slew violations with the 25% margin and inserted 2,788
buffers on 1,367 nets (``signoff-3``: 802 violations, 1,467 buffers), in 27 minutes against 10. The closing pass found
34 pins over and left one. Sign-off's electrical check then passed in every mode::

    slew/func/SS  pass  0 pins over; worst _100425_/A 0.2879 ns (at most 0.32)

==========================  ====================  ====================
Pins over 320 ps            ``signoff-3``         ``signoff-4``
==========================  ====================  ====================
SS                          54, worst 357 ps      0, worst 288 ps
TT                          22                    0, worst 262 ps
FF                          47                    0, worst 258 ps
==========================  ====================  ====================

The routed database needed no added cells, so the ECO stage stays a threshold swap and no routing ECO was needed.
The extra buffers took the final cell count from 85,292 to the figure of runs/signoff-4.rst, and the global routing
step from 49 to 60 minutes.
