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
already. The change is on branch ``h-portbuf`` (commit ca13030) and is not in main's flow: it changes the layout, and
the release is the layout that ``make signoff`` of main's flow gave.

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
(+10.6%). A session that classed each hold buffer after the tree by the port at either end of its buffer chain
found 476 more on internal paths, 176 more on the PHY ports and 163 fewer on the link inputs; no cause for the
internal ones was traced.

Decision
--------

Kept for the next layout, not for this release: it was judged at global routing only, and the release's layout had
already been signed off in one ``make signoff``. The next full run should take it with the hold buffers' cause
traced first.

