Clock leaves across a macro (signoff-3, signoff-4)
==================================================

In ``signoff-3`` sign-off failed its clock check at TT on three register clock pins, in every mode::

    slew/func/TT  fail  122.45 ps (at most 60), u_row_buffer.cw_data[118]$_DFF_P_/CLK; 3 of 15840 pins over

The three registers (``cw_data[72]``, ``[118]`` and ``[125]``) hang on leaf net ``clknet_leaf_372_clk_dev``, a
BUFx16f at (134.8, 63.7) um with 30 loads. Twenty-seven loads lie within 6 um of the buffer, west of check macro 1
(138.1 to 146.5 um in x, 41.2 to 74.8 um in y). The three lie at x = 149 um, east of it. The leaf clusters are
formed by location alone (up to 30 sinks within 60 um) and take no account of the macros. The global route of
the net went round the macro's south end: its guide runs on M3 from y = 54 down to y = 24 um and back up, on M2 and
M3 only, and detailed routing followed it. Read from sign-off's TT parasitics, the path from the buffer to the three
pins is 4.08 kohm against about 0.2 kohm for the others, for 22 fF of wire on the whole net.

The same three pins were the latest ``ck_dev`` arrivals at SS. The arrivals read with sign-off's SS parasitics
(one session, the functional constraints) put them at 341.6 ps, and the next at 326.4 ps, so the detour alone gave
the tree 15 ps of its insertion and skew.

==========================================  ==============================  ==============================
``ck_dev`` at SS, extracted                 ``signoff-2``                   ``signoff-3``
==========================================  ==============================  ==============================
Leaf clusters                               builder's BUFx8, about 9 sinks  BUFx16f, up to 30 within 60 um
Insertion, mean and latest                  309.7, 340.4 ps                 293.8, 341.6 ps
Skew                                        48.4 ps                         75.3 ps
Latest without the three detoured pins                                      326.4 ps (skew 60.1 ps)
Clock pins over 60 ps at TT                 0                               3
==========================================  ==============================  ==============================

Fix
---

flow/scripts/clock_tree_repair.tcl now moves, after the tree is built, each register whose bounding box with its
leaf buffer meets a macro (with 2 um of halo) onto the nearest leaf buffer of the same tree whose box with it meets
none, among leaves of at most 32 loads. On ``signoff-3``'s clock tree database the rule moves 137 registers,
the three above among them, each to a leaf 3 to 9 um away. No leaf is then routed round a macro, at any corner.

Result
------

In ``signoff-4`` the rule moved 103 registers at the clock tree step (``FLW-0166``), and sign-off's clock check
passed in every mode::

    slew/func/TT  pass  47.284 ps (at most 60), u_fill_engine.bl_wb_data[12]$_SDFFE_PP0P_/CLK; 0 of 15840 pins over

``make report-clocks`` read the tree with the extracted parasitics of each run (``ck_dev`` leaves out the
controller's own flops):

==========================================  ====================  ====================  ====================
``ck_dev``, extracted                       ``signoff-2``         ``signoff-3``         ``signoff-4``
==========================================  ====================  ====================  ====================
Insertion at SS, least, mean and most       292.0, 309.7, 340.4   266.3, 293.8, 341.6   266.5, 296.1, 327.2
Skew at SS                                  48.4 ps               75.3 ps               60.7 ps
Skew at TT                                  46.2 ps               70.3 ps               55.8 ps
Worst clock pin slew at TT                  under 60 ps           122.45 ps             47.3 ps
``ck_bs`` insertion at SS, most, and skew   250.9, 21.8 ps        226.1, 23.5 ps        220.6, 19.4 ps
==========================================  ====================  ====================  ====================

The latest ``ck_dev`` arrival is now 22.8 ps inside the 350 ps limit and the skew 19.3 ps inside the 80 ps limit,
so both keep the 10 ps of margin that the 27 ps move in skew between ``signoff-2`` and ``signoff-3`` calls for. The
skew is still 12 ps more than with the builder's own small clusters in ``signoff-2``, and the mean insertion 14 ps
less.
