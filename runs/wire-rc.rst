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
every corner, so that the repairs after global routing see the paths that extraction shows. The same scaling
makes hold read better than extraction, so the flow's hold margin goes from 10 to 20 ps, and the slew repairs keep
a margin of 10%. Commit db762a0 carries these changes; their effect after detailed routing is shown only by the
next ``make signoff``.
