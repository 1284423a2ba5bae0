Larger leaf clusters in the clock tree (cts-6, cts-7, grt-2)
=============================================================

In ``signoff-1`` the ``ck_dev`` tree missed its targets after routing: 417 ps of insertion at most and 129 ps of
skew at SS. In ``signoff-2`` (commit 44a3278) it met them, but by 9.6 ps: 340.4 ps at most and 48.4 ps of skew at SS
(runs/signoff-2.rst). The tree step of ``signoff-2`` shows why the tree is deep. The builder clusters the
leaves by the load limit of its sink buffer, which it chose as BUFx8: the 13,530 ``ck_dev`` sinks made 1,487
clusters of about nine, under an H-tree of seven levels, and 6,569 registers came later than 340 ps at SS, so the
late-branch pass of flow/scripts/clock_tree_repair.tcl made 832 tree buffers stronger.

Runs ``cts-6`` and ``cts-7`` repeated only the clock tree step on a copy of ``signoff-2``'s placed database, with
BUFx16f added to the clock buffers and named as the sink buffer, and leaf clusters of at most 24 sinks within 40 um
(``cts-6``) or 30 sinks within 60 um (``cts-7``). They ran at 3 threads each; everything else is the configuration
of commit 44a3278. Arrivals are at SS with placement parasitics (clock wires as M5) after the repair that follows the
tree, measured in one session for each database with the functional constraints; ``ck_dev`` leaves out the
controller's own flops, as ``make report-clocks`` does.

==================================================  ====================  ====================  ====================
After the clock tree step                           signoff-2             cts-6 (24, 40 um)     cts-7 (30, 60 um)
==================================================  ====================  ====================  ====================
``ck_dev`` clusters                                 1,487                 566                   452
Clock buffers                                       1,956                 798                   667
Registers later than 340 ps before the late pass    6,569                 0                     0
``ck_dev`` mean, earliest, latest                   318.6, 275.7, 343.1   303.3, 269.2, 337.5   299.2, 269.3, 328.7
``ck_dev`` spread of arrivals                       67.4 ps               68.3 ps               59.4 ps
``ck_bs`` mean, latest, spread                      265.7, 277.8, 22.7    239.5, 259.9, 33.7    236.1, 246.1, 21.9
Functional setup and hold at SS                     +36.7, +6.1 ps        +33.9, +9.0 ps        +26.1, +28.7 ps
==================================================  ====================  ====================  ====================

Run ``grt-2`` carried the tree of ``cts-7`` through global routing with the derating of runs/grt-1.rst, beside
``grt-1``, which routed the tree of ``signoff-2`` in the same way (4 threads each; flow's own slacks with
global-route parasitics, from the final rows of the repair tables):

==========================================  ====================  ====================
Global routing step                         grt-1                 grt-2
==========================================  ====================  ====================
Extra iterations to no overflow             16                    19
Tracks used (3D)                            28.5%                 28.6%
Global-route wire length                    1,151,598 um          1,152,374 um
Slew repair after routing                   454 nets, 828         511 nets, 936
                                            buffers               buffers
Setup before the repair                     -204.4 ps             -216.1 ps
Setup left by the repair                    -5.5 ps, 140          +2.3 ps, 39 endpoints
                                            endpoints             under the 40 ps margin
Hold left by the repair                     +10.0 ps, 501         +10.0 ps, 627
                                            buffers               buffers
==========================================  ====================  ====================

Decision: the tree is built with BUFx16f leaves of up to 30 sinks within 60 um from this record on. It cuts the
clock buffers to a third and the mean ``ck_dev`` insertion by about 20 ps, and routes as well. Neither run was
carried through detailed routing and extraction. In ``signoff-2`` the latest ``ck_dev`` arrival was 343.1 ps after the
tree step (placement parasitics) and 340.4 ps after routing (extracted); in ``signoff-1`` it reached 417 ps after
routing. The insertion and skew after routing are therefore still to be shown for this tree; the next ``make
signoff`` is the first with it.
