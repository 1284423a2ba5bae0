Global routing with less derating above M3 (grt-1)
==================================================

The global routing step of ``signoff-2`` (commit 44a3278) ran for 1 hour 48 minutes: the router needed 89 extra
iterations in three rounds, and between rounds it took the double spacing off two clock root nets
(``clknet_1_0_0_clk_bs`` and ``clknet_0_clk_dev``, GRT-0273) before it reached no overflow. In ``signoff-1`` the
same step had needed 27 iterations in one round, so the block was routing at the edge of the capacity that the
global router was given. The congestion reports of the first round kept 21 overflowing edges, each over by one
track: over the data macros of channel 2 (x 140 to 143 um, y 108 um), where only M6 runs horizontally, and in the
channels beside the check macros (x 117 to 148 um, y 35 to 87 um).

The platform's floorplan script derates every routing layer by 0.25. Run ``grt-1`` repeated only the global routing
step, on a copy of ``signoff-2``'s clock-tree database, with M2 and M3, which carry the pin access, left at 0.25 and
M4 to M7 at 0.15, set in flow/scripts/clock_layers.tcl ahead of global routing. It ran at 4 threads; everything else
is the configuration of commit 44a3278.

===========================================  ====================  ====================
Global routing step                          signoff-2             grt-1
===========================================  ====================  ====================
Extra iterations to no overflow              89 (three rounds)     16
Clock nets that lost their double spacing    2                     0
Tracks used (3D)                             33.4%                 28.5%
Global-route wire length                     1,254,823 um          1,151,598 um
Slew repair after routing                    831 nets, 1,577       454 nets, 828
                                             buffers               buffers
Setup before the repair                      -209.6 ps             -204.4 ps
Setup left by the repair                     -16.9 ps, 150         -5.5 ps, 140
                                             endpoints             endpoints
Hold buffers added                           3                     501
Time                                         108 min (8 threads)   38 min (4 threads)
===========================================  ====================  ====================

Slacks are the flow's own, with global-route parasitics, both corners and the flow's constraints, as the final rows
of the repair tables in the step's log give them; the repairs aim at 40 ps of setup and 10 ps of hold margin. The
hold table of ``signoff-2`` ended at 1.7 ps after 3 buffers, that of ``grt-1`` at 10.0 ps after 501.

Decision: the derating above M3 is 0.15 from this record on. ``grt-1`` was not carried through detailed routing,
so its effect on the detailed router's time and violations is not known yet; the next ``make signoff`` is the first
to route with it.
