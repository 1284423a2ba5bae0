Port buffers at their pins (grt-3)
==================================

The timing models' last outliers (runs/views-load.rst) sit on outputs whose port buffer stands far from its pin. In
``signoff-4``'s final database the median output buffer of the 502 stands 3.8 um from its pin, but 58 stand more
than 30 um and 14 more than 40 um away, and ``bl_fill_ready``'s stands 117 um away (buffer at x = 162.7 um, pin at
x = 255.8 um on the south edge). Its pin then switches in about 160 ps at SS behind a pi model of 2.0 kohm, and a
Liberty arc, which puts the top's load at the driver, reads that output 5 to 7 ps fast.

Cause
-----

The flow's global placement step inserts a buffer on every data port (``buffer_ports``) and then places it with
everything else. A port buffer has one net to its pin and one to its logic, so the placer is free to put it anywhere
between the two, and puts many next to the logic. Nothing later moves them: the resizer, the legaliser and the
repairs after the tree and global routing keep them where they are.

Change
------

A hook after global placement (flow/scripts/port_buffers.tcl, as ``POST_GLOBAL_PLACE_TCL``) moves every port buffer
that ``buffer_ports`` made to the core's edge at its pin, before the resizer repairs the nets to it and detailed
placement legalises it. The clock and controller pin buffers of flow/scripts/clock_tree.tcl are fixed at their pins
already. It was judged at global routing on its own first, and then taken into main's flow (commit 93e49bc).

Run
---

``grt-3`` ran the flow from global placement to global routing with the change, on a copy of ``signoff-4``'s
floorplan and IO placement (byte for byte the same in ``signoff-4`` and ``signoff-5``), at 7 threads on cores
8 to 14:

=========================================  ========================  ========================
Figure                                     ``signoff-4``             ``grt-3``
=========================================  ========================  ========================
Port buffers moved (all 1,014)             none                      19,679 um in all
Output buffer to pin, after placement      median 3.5, max 116.7 um  median 2.7, max 4.3 um
Detailed placement, total displacement     18,987 um                 18,881 um
Hold buffers, clock tree (database)        3,870                     4,366
Setup after the tree (flow's estimate)     +33.9 ps                  +36.6 ps
Global routing, extra iterations           18                        16
Global routing, wire length                1,176,033 um              1,170,075 um
Slew repair after global routing           2,788 buffers             2,696 buffers
Hold buffers, global routing (database)    4,607                     5,094
Setup after global routing                 +0.8 ps                   +18.8 ps
Hold after global routing                  +10.0 ps                  +10.0 ps
Instances after global routing             91,554                    91,970
=========================================  ========================  ========================

Every output buffer then stands within 4.3 um of its pin, global routing needs two fewer extra iterations and a
little less wire, and the flow's setup estimate after global routing gains 18 ps. The cost is 487 more hold buffers
(+10.6%).

Hold buffers traced
-------------------

``signoff-6`` took the change into a full run. Its tree-stage database is byte for byte ``grt-3``'s, and its
floorplan, IO placement and scan chains are ``signoff-5``'s, so the two tree-stage databases differ by the change
alone. Each hold buffer chain of both was followed to its endpoint, and the tree-stage timing was rebuilt with the
flow's corners, clock wire layer and derates, which gave the flow's own figures (setup +33.87 and +36.62 ps, hold
+6.67 and +7.11 ps). The repair works in the flow's constraints, and every endpoint under its 10 ps margin at SS is
under it at FF too, so FF sets the count.

=================================================  ==============  ==============  ======
Endpoints of the hold buffers after the tree       ``signoff-5``   ``signoff-6``   Change
=================================================  ==============  ==============  ======
SRAM write data (``wd_in``), ``u_row_buffer``      1,010           1,530           +520
Flop D, ``u_fill_fifo`` (from ``bl_fill_data``)    357             192             -165
Flop D, ``u_write_path`` (from ``phy_wdata``)      248             411             +163
Flop SI, ``u_row_buffer``                          885             819             -66
Other flops, outputs and groups                    1,370           1,414           +44
All                                                3,870           4,366           +496
=================================================  ==============  ==============  ======

The growth is in the clock terms, not in the data paths, whose delay changed by less than 1 ps in the groups that
grew. Its main cause is the macro clock step of flow/scripts/clock_tree_repair.tcl. That step moves the ten macro
clock buffers up the tree and keeps, for each macro, the level with the largest lead over its channel registers at
SS, since none reaches the 40 ps it aims at. For ``g_channel[0].u_data_b`` the two best levels differed by 0.4 ps in
``signoff-5`` and by 1.8 ps in ``signoff-6``, and the other one won. At FF, where hold is repaired, the level-4 feed
of ``signoff-6`` leads by about 4 ps and the level-3 feed by about 21 ps, so that macro's write data are captured
11.0 ps later and lose 4.0 ps of reconvergence credit. Repairing hold again on each tree-stage database, with its
hold buffers removed, gave:

==================  ==================================  ============  ====================
Layout              Feed of ``g_channel[0].u_data_b``   Hold buffers  Setup after repair
==================  ==================================  ============  ====================
``signoff-5``       level 3 (as built)                  3,810         +33.88 ps
``signoff-5``       level 4                             4,425         +33.88 ps
``signoff-6``       level 4 (as built)                  4,287         +36.62 ps
``signoff-6``       level 3                             3,674         +37.01 ps
==================  ==================================  ============  ====================

With the same feed, the layout with the port buffers at their pins needs about 137 hold buffers fewer than the
reference. A second, smaller share (about +190) is on the ``ck_dev`` input ports. Their minimum budgets count from
the register that ``at_mean_arrival`` picks, and the one picked in ``signoff-6`` is reached 7.5 ps earlier at FF.
The moved buffers save 165 on the link inputs, whose wire now lies behind the port buffer (+5.7 ps of data delay).
Legalisation near the edges and scan stitching were ruled out: the grown groups' data delays did not change, and the
chains are the same.

The cost is 487 buffers of 35.5 um2 (0.08% of the die), 5.9% of the cells after global routing against 5.4%. No
hold buffer had less setup slack than 40 ps after the tree in either run, and in ``signoff-5``'s final layout the
least was 56.1 ps at SS with extracted parasitics. The repair's own count in the tree log (``RSZ-0032``) is not the
database's: its buffer column drops from 1,245 to 11 between two iterations, and the log of ``signoff-5`` gives
2,622 against 3,870 in the database. The figures here are database counts.

The cure is in the macro clock step: rank the levels by their lead at FF, keep the lead at SS as a limit for the
read data, and measure the macros again once every buffer sits on its chosen net, since several macro buffers on
one net load it. It changes the clock tree and was not made for this release, whose run had passed the tree when
the cause was found. The buffers are therefore kept in ``signoff-6``.

Decision
--------

Taken into the flow for release 1.2 (run ``signoff-6``). The macro clock feed at FF is the next change to the tree.
