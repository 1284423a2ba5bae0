ECO on the routed database, first trial (eco-1)
===============================================

Run ``eco-1`` took a copy of ``signoff-2``'s detailed-routed database (``5_2_route.odb``, commit 44a3278) through the
steps of flow/scripts/eco.tcl, in sessions of 4 threads (8 for the second routing attempt), with the recipe that ``make eco`` (mk/eco.mk) now holds:
extraction with the platform's RC rules, hold repair in ``shift`` mode, then slew, setup and hold repair with the
flow's constraints, each against the extracted parasitics read for both corners, then legalisation of only the new
and resized cells and routing of the changed nets. The steps were first tried on the globally routed database of
``grt-1`` with global-route parasitics and without detailed routing, where they ran to the end.

Repairs, as the sessions' own timing reports give them (both corners loaded, 5% derates from the constraints):

=============================================  ======================  ======================
Flow's constraints, extracted parasitics       before                  after
=============================================  ======================  ======================
Worst setup slack                              -57.9 ps, 254           +0.5 ps, none
                                               endpoints
Worst hold slack                               -2.3 ps, 7 endpoints    +5.0 ps, none
Pins over the slew limit                       659                     293
=============================================  ======================  ======================

The slew repair added 269 buffers on 451 nets, the setup repair resized 43 cells, swapped the pins of 7 and cloned
one, and the hold repair added 72 buffers: 383 cells new or resized and 783 nets to route again. The worst setup and
hold figures before the repair are the ones that ``signoff`` reported for ``signoff-2`` in ``func`` (-57.9 ps at SS,
-2.3 ps at FF), and the slew count is close to its 639 at SS.

What the trial did not do:

- The detailed routing of the changed nets did not finish. The first two attempts were stopped by the kernel's
  out-of-memory killer at 31 and 35 GB, while sign-off and its record run used the rest of the machine's 47 GB. A
  third, beside a CI run only, grew to 46 GB in the router's first optimisation pass, 25 minutes in, and was stopped
  the same way; the full detailed routing of ``signoff-2`` peaked at 36 GB. Each attempt logged marker-cost warnings
  (``marker bloat``), around nets near (146, 81) um and (111, 37) um. No routed ECO database and no sign-off judgement of one exist
  yet; the routing step needs another method first, such as routing the changed nets in windows.
- In ``shift`` mode the session found no hold miss (worst +70.5 ps), where ``signoff`` found 28 to 278 endpoints
  from ``bl_fill_data`` into the fill FIFO and -114 to -126 ps of output hold at ``scan_out[0]``. The session had
  both corners loaded and ``signoff`` times one corner at a time; the difference is not traced yet, and the next
  trial times the shift step with one corner a session.
- ``capture.sdc`` stops OpenROAD's timer (ORD-2018, a reference pin that is not a pin of the database), so the
  capture-mode hold misses from ``scan_in`` are not repaired by this stage.
- 293 pins stay over the slew limit after the repair in the session's view, among them the scan-enable net of
  runs/signoff-2.rst; why the repair leaves them is not traced yet.

Decision: ``make eco`` is kept as a stage of its own, outside ``make signoff``, until a trial routes its changes and
``signoff`` judges the result.

Second routing trial (eco-2)
----------------------------

Run ``eco-2`` repeated only the routing step of ``eco-1`` on the same repaired database, at 4 threads and beside
the placement of the next ``make signoff``, with one change: after the incremental global route, every net that
kept its wires lost its guides, so that only the 814 new or re-routed nets carried guides into the detailed
router. The router then read 26,123 guides in place of 1,038,385, and its track assignment handled 14,524 wires
in place of 766,115. Its first optimisation pass still grew as before: 18.6 GB at 10% of the die with no
violation, and 25.5 GB a minute later, where a watchdog stopped it, as it was on course for the 46 GB of
``eco-1``. It logged the same marker-cost warnings (108 of them, on two nets). The router's memory in that pass
therefore follows the die it walks and the wires already on it, not the number of nets it routes, and the guides
are not the cause. The remaining ways are the special-net method (held nets made special in a scratch session
from the DEF, the changed nets routed alone, their wiring spliced back) and repairs before detailed routing; the
flow now repairs slew once more at the end of global routing (runs/wire-rc.rst).
