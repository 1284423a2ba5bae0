Routing of the full design (route-1 and route-2)
================================================

Two databases were taken past the clock tree into routing: ``route-1`` from the tree of ``cts-3`` (commit 4938a6b)
and ``route-2`` from the tree of ``cts-5`` (commit 87709ce), both from the placed design of ``place-4``, with 8
threads. ``route-2`` finished detailed routing with no violation and produced the GDS; ``route-1`` was stopped.

Global routing
--------------

Both global routes ended without overflow, at 28.2% of the tracks, after 23 extra iterations (28 and 19 minutes).
M2 and M3 carry the most demand::

    M2              843454        330416           39.17%             0 /  0 /  0
    M3             1159867        453295           39.08%             0 /  0 /  0
    M7              790938         60113            7.60%             0 /  0 /  0

The repair after global routing used global-route parasitics. In ``route-2`` it inserted 782 buffers for slew and
capacitance and met setup (+0.4 ps), but left hold at -26.9 ps on a scan path::

    final |  0 |  1 |  0 | +0.2% | -26.931 | -41.393 | u_row_buffer.slot_data[1][763]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``route-1`` ended at -11.5 ps setup on 9 endpoints and -38.7 ps hold on a scan path. Antenna checking found no
violation after global routing; the kit has no antenna diode cell (GRT-0246).

Detailed routing
----------------

Detailed routing needs 30 to 34 GB at this size, so the two runs could not share the machine's 47 GB, and ``route-1``
was stopped in its second iteration. ``route-2`` took 2 hours 56 minutes. It went from 39,457 violations after the
first iteration to 6,880 and 5,771, at 25 to 40 minutes an iteration, and then to 337, 18, 1 and none::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0    518      0     94      0     66      0      4      0      0
    Metal Spacing        5    109      0    653      0     65      0      5      0      3
    Short                0    291      7    128      0     66      1      3      0      0
    eolKeepOut           0   2361      0    316      0    284      0     21      0      0
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Most of the work was M2 end-of-line keep-out around cell pins. The global router's single 0.25 adjustment on every
layer leaves M2 at 39% demand while M7 carries 8%, so reserving more of M2 and less of the upper layers before global
routing (PRE_GLOBAL_ROUTE_TCL) should shorten the first iterations; that is to be judged at global routing by the M2
demand before another detailed route. runs/routed.png is the routed layout.

==========  ==============  ==================  ============  ========  ==========================
Run         Overflow        Setup after GRT     Hold after    Buffers   Detailed routing
==========  ==============  ==================  ============  ========  ==========================
route-1     0               -11.5 ps (9 ends)   -38.7 ps      835       stopped in iteration 2
route-2     0               +0.4 ps             -26.9 ps      782       none after 7 iterations
==========  ==============  ==================  ============  ========  ==========================
