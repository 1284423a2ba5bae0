Wire estimates against extraction (gap-1)
=========================================

In ``signoff-1`` and ``signoff-2`` the functional setup slack that the flow reported after the repairs at global
routing (-36 and -17 ps) came out 26 to 41 ps worse in sign-off (-62 and -58 ps), and the repairs had aimed at a
40 ps margin. Run ``gap-1`` reads where that difference comes from. It timed ``signoff-2``'s globally routed
database (``5_1_grt.odb``, commit 44a3278) with the functional constraints at SS in one OpenROAD session a case:
once with the global routes and the platform's per-layer wire figures (the flow's own estimate), and once with
sign-off's extracted SS parasitics (``parasitics/SS.spef`` of the sign-off run, which holds the same nets, as
detailed routing adds no net). Both sessions read the same libraries, constraints and 5% derates.

==============================================  ==================  ==================  ==================
Functional setup at SS                          Estimate, stock     Extracted           Estimate, R +15%,
                                                figures                                 C +8% on M2 to M7
==============================================  ==================  ==================  ==================
Worst slack                                     -26.3 ps            -57.9 ps            -80.1 ps
Endpoints that miss                             26                  255                 304
Total negative slack                            -0.42 ns            -3.34 ns            -5.93 ns
``fill_col[1]`` to ``beat_data[54]``            -4.7 ps             -57.8 ps            -57.6 ps
==============================================  ==================  ==================  ==================

Along that path the launch and capture clocks differ by less than 1 ps between the two readings; the data path is
51 ps longer with extraction, a few picoseconds at each of its 13 stages and 17 ps at one OAI21 whose load rose
from 7.9 to 11.2 fF. Over a sample of every seventh net (5,082 nets with more than 0.5 fF of estimated wire), the
extracted wire capacitance was 4% above the estimate in total, 12% below it for nets under 2 fF, and 5 to 9% above
it for nets of 5 to 50 fF (median ratios 1.09 to 1.12), which are the nets that carry the long paths. The
estimate's missing endpoints fall on the families that sign-off lists: the fill column count into the fill
queues' slot data (141 endpoints extracted, none estimated), the beat register into the slot check bits, the
write path's commit column into the slot data and the write-back FIFO's reset synchroniser into its storage.

With the signal layers' capacitance raised by 8% and their resistance by 15% (a third case, third column), the
estimate finds the same families, the worst extracted path within 0.3 ps, and somewhat more endpoints and total
slack than extraction does: it leans slow. A case with the capacitance alone raised by 8% gave -55.4 ps on 106
endpoints, and -35.2 ps on the worst extracted path.

Decision: flow/scripts/wire_rc.tcl scales the signal layers' figures by those factors ahead of global routing, for
the slow corner only, so that the repairs after global routing see the setup paths that extraction shows. A slower
wire reads hold better, so the fast corner keeps the stock figures; with them the flow's final hold slack in
``signoff-2`` (+1.7 ps) was within 4 ps of sign-off's (-2.3 ps). The hold margin stays at 10 ps: a first try at
20 ps, on ``signoff-2``'s globally routed database, found 11,456 endpoints under it.

Slew after global routing
-------------------------

The same database also shows why ``signoff-2`` ended with 639 pins over the slew limit although the step's slew
repair had reported none left. The 48 scan-enable loads of ``net15343`` lie within 20 by 8 um at every stage from
placement on, but the net's final global route ran from y = 15 to 70 um (guides on M1 to M5, mostly M2 and M3), and
its loads switch in about 1.1 ns in the step's own estimate as in extraction (38.3 and 38.8 fF of wire). The route
is the one that the incremental global routing gave after the timing repair, which the step does not check for
slew again. Read with the stock figures, the step's final database has 102 pins over the limit; with the scaled
figures, 544; with extraction, 639.

Decision: flow/scripts/global_route_repair.tcl, the step's closing hook, repairs slew and capacitance once more on
the final global routes (with the 10% slew margin that the flow now keeps), routes the changed nets, repairs hold
once more and writes the guides again. On ``signoff-2``'s globally routed database it repaired 484 nets with 759
buffers. Commit 4c5d04e carries these changes; their effect after detailed routing is shown only by the next
``make signoff``.
