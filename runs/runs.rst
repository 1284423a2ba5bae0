Runs
====

Each row is one run of the flow on the full design. Slacks are at the slow corner with 5% derates (10% on the SRAM
views, which are typical only), ideal clocks and placement parasitics, so they are estimates. Hold is at the fast
corner before the clock tree, where the SRAMs' 50 ps hold is not yet repaired. Cells exclude taps and macros.

==========  =========================  =========  ==========  =========  =========  ========  ========  ===  ======  ==========
Run         Source                     Stage      ck_dev WNS  ck_bs WNS  TNS        Hold WNS  Overflow  DRC  Cells   Cell area
==========  =========================  =========  ==========  =========  =========  ========  ========  ===  ======  ==========
synth-1     RTL before commit 0a1459f  synthesis                                                             77,389  10,159 um2
place-1     RTL before commit 0a1459f  placement  -14.0 ps    -9.7 ps    -494 ps    -14.5 ps  0         n/a  74,539  11,401 um2
place-2     commit 5b1fc70             placement  -50.5 ps    -38.2 ps   -9,709 ps  -13.5 ps  n/a       n/a  75,902  11,461 um2
place-3     commit fb4e02d             placement  +18.8 ps    -5.9 ps    -81 ps     -14.5 ps  n/a       n/a  75,690  11,461 um2
cts-1       commit 5b1fc70             CTS        +1.2 ps     -0.8 ps    -10 ps     +8.3 ps   0         n/a  88,109
place-4     commit b98e975             placement  +1.8 ps     +1.8 ps    0 ps       -13.0 ps  n/a       n/a  76,176  11,628 um2
cts-2       commit fb4e02d, own hooks  CTS        -13.1 ps    -13.1 ps              +9.8 ps   n/a       n/a  84,137
cts-3       commit 4938a6b             CTS        -0.9 ps     -0.9 ps               +9.4 ps   0         n/a
cts-4       commit 2759a2f             CTS        +2.5 ps     +2.5 ps               +9.4 ps   n/a       n/a
cts-5       commit 87709ce             CTS        +2.5 ps     +2.5 ps               +8.8 ps   n/a       n/a  81,849  12,502 um2
route-1     commit 4938a6b             route      -11.5 ps    -11.5 ps   -46 ps     -38.7 ps  0         n/a
route-2     commit 87709ce             route      +0.4 ps     +0.4 ps    0 ps       -26.9 ps  0         0
signoff-1   commit 3c04453             route      -36.5 ps    -36.5 ps              -23.9 ps  0         0    84,235
signoff-2   commit 44a3278             route      -16.9 ps    -16.9 ps              +1.7 ps   0         0    84,881
grt-1       signoff-2 tree, 0.15 >M3   route      -5.5 ps     -5.5 ps               +10.0 ps  0         n/a
cts-6       signoff-2, 24-sink leaves  CTS        +32.4 ps    +32.4 ps              +6.8 ps   n/a       n/a
cts-7       signoff-2, 30-sink leaves  CTS        +32.6 ps    +32.6 ps              +8.4 ps   n/a       n/a
grt-2       cts-7 tree, 0.15 >M3       route      +2.3 ps     +2.3 ps               +10.0 ps  0         n/a
eco-1       signoff-2 routed           ECO        +0.5 ps     +0.5 ps               +5.0 ps   n/a       n/a
gap-1       signoff-2 GRT, R/C scaled  route      -80.1 ps                                    n/a       n/a
eco-2       eco-1 repaired, no guides  ECO                                                    n/a       n/a
eco-3       signoff-2 filled, swaps    ECO        -15.3 ps                          -2.3 ps   n/a       0
signoff-3   commit 5be1ce2             route      -4.3 ps     -4.3 ps               +10.0 ps  0         0
sdc-1       signoff-3, new SDC         sign-off   +10.8 ps    +10.8 ps              -10.7 ps  n/a       n/a
signoff-4   commit 2a49194             route      +0.8 ps     +0.8 ps               +10.0 ps  0         0
record-4    signoff-4 build, 0d83ab1   sign-off   +14.5 ps    +14.5 ps              +1.0 ps   n/a       0
grt-3       signoff-4, port buffers    route      +18.8 ps    +18.8 ps              +10.0 ps  0         n/a
signoff-5   commit c15d406             route      +0.8 ps     +0.8 ps               +10.0 ps  0         0
views-3     signoff-5 build, views     views                                                  n/a       n/a
signoff-6   commit 93e49bc             route      +18.8 ps    +18.8 ps              +10.0 ps  0         0    86,137
record-6    signoff-6 build, d2af19b   sign-off   +10.1 ps    +10.1 ps              +1.0 ps   n/a       0
views-4     signoff-6 build, views     views                                                  n/a       n/a
signoff-7   commit 53e4c62, c86ddf0    route      +18.8 ps    +18.8 ps              +10.0 ps  0         0    86,137
trial1      commit 56de48c, gates      CTS                                                    n/a       n/a  54,499  9,474 um2
trial2      trial1 placed, 738488e     CTS                                                    n/a       n/a
trial3      trial1 placed, a8d1ad4     CTS                                                    n/a       n/a
trial4      trial1 placed, 86b6549     CTS                                                    n/a       n/a
trial5      trial1 placed, a34aa8d     CTS                                                    n/a       n/a
trial6      trial1 placed, 414a31e     CTS        -72.4 ps    -72.4 ps              -192 ps   0         n/a
trial7      trial1 placed, 470db68     CTS                                                    n/a       n/a
trial8      trial1 placed, f15efe1     CTS                                                    n/a       n/a
trial9      trial1 floorplan, 9d5fae5  CTS                                                    n/a       n/a
trial10     trial9, hold 10 ps         CTS        -16.6 ps    -16.6 ps              +6.0 ps   n/a       n/a
trial11     trial9, hold 14 ps         CTS        -16.6 ps    -16.6 ps              +8.5 ps   n/a       n/a
trial12     commit 079a7aa             CTS                                                    n/a       n/a
trial13     commit 0bb3d0a             route      +13.7 ps    +13.7 ps              +13.9 ps  0         n/a
trial14     0bb3d0a, spares by domain  CTS                                                    n/a       n/a
trial15     trial14 placed, 5a564c4    CTS                                                    n/a       n/a
trial16     trial14 placed, 5a564c4    CTS        +12.9 ps    +12.9 ps              +6.9 ps   n/a       n/a
trial17     trial14 placed, 5a564c4    CTS        +9.4 ps     +9.4 ps               +7.4 ps   n/a       n/a
trial18     trial14 placed, 68c0964    route      +3.4 ps     +3.4 ps               +13.7 ps  0         0
so-trial18  trial18 build, 68c0964     sign-off   +6.2 ps     +6.2 ps               -109 ps   n/a       0    71,000  11,064 um2
trial19     trial14 placed, 68c0964    CTS        +9.4 ps     +9.4 ps               +11.9 ps  n/a       n/a
trial20     trial14 placed, 68c0964    CTS        +10.9 ps    +10.9 ps              +11.5 ps  n/a       n/a
trial21     trial14 placed, 68c0964    CTS                                                    n/a       n/a
trial22     trial14 placed, 484e3e5    route      +18.9 ps    +18.9 ps              +14.0 ps  0         0
trial23     trial14 placed, 71603d9    CTS        +13.2 ps    +13.2 ps              +10.4 ps  n/a       n/a
trial24     trial22 tree, hold 20 ps   CTS                                                    n/a       n/a
trial25     trial14 placed, e58057f    route      +36.6 ps    +36.6 ps              +3.6 ps   0         0
so-trial25  trial25 build, e58057f     sign-off   +47.7 ps    +47.7 ps              +1.0 ps   n/a       0    71,386  11,094 um2
hold-25     trial25, f4ddbd7 ECO       slack      +47.7 ps    +47.7 ps              +8.1 ps   n/a       n/a
trial26     commit f8fde5e             route      +32.9 ps    +32.9 ps              +9.4 ps   0         0
so-trial26  trial26 build, f8fde5e     slack      +42.0 ps    +42.0 ps              +6.0 ps   n/a       n/a
signoff-8   commit 1483b08, 8b28d64    route      +33.1 ps    +33.1 ps              +14.0 ps  0         0    70,978  11,091 um2
signoff-9   commit bc4575f, 3cf2b52    route      +33.1 ps    +33.1 ps              +14.0 ps  0         0    70,978  11,091 um2
se-a        signoff-9 build, 0fa8dbf   slack      +60.2 ps    +60.2 ps              +2.3 ps   n/a       n/a
record-10   signoff-9 build, c4348c3   slack      +60.2 ps    +60.2 ps              +2.3 ps   n/a       n/a
signoff-10  commit 0fa8dbf, c4348c3    route      +33.1 ps    +33.1 ps              +14.0 ps  0         0    70,978  11,091 um2
==========  =========================  =========  ==========  =========  =========  ========  ========  ===  ======  ==========

Overflow is from global routing of the run's database. The CTS rows give the flow's own worst slack after the
repair that follows the tree, over both clocks and both corners, with placement parasitics; where one figure stands
for both clocks, the flow reported only the worst. Runs ``cts-2``, ``cts-4`` and ``cts-5`` ran the clock tree step
alone on a copy of a placed database. ``route-1`` carried ``cts-3`` through global routing (no overflow after 23
extra iterations, 28.2% of the tracks, 28 minutes) and the repair after it, which left setup at -11.5 ps on 9
endpoints and hold at -38.7 ps on a scan path (u_row_buffer.cw_data[24] SI), with global-route parasitics; its detailed routing was stopped in the second iteration (39,120 violations
after the first), to give the machine's memory to the routing of ``cts-5``, whose clock tree meets every target.
``route-2`` gives the setup and hold left by the repair after global routing, and its DRC column is the detailed
router's final violation count. With extracted parasitics, signoff found -57 ps of functional setup and the hold and
electrical misses in signoff-route2.rst. ``signoff-1``, the first ``make signoff`` from a clean
checkout, gives the same figures as ``route-2``; with extracted parasitics signoff found -62 ps of functional setup
(runs/signoff-1.rst). ``signoff-2``, the second, needed 89 extra global-route iterations; with extracted
parasitics signoff found -58 ps of functional setup on 254 endpoints (runs/signoff-2.rst). ``grt-1`` repeated only the global routing of ``signoff-2``'s clock-tree database, with
less derating above M3 (runs/grt-1.rst); ``cts-6`` and ``cts-7`` repeated only the clock tree step of ``signoff-2``
with larger leaf clusters, and ``grt-2`` routed the tree of ``cts-7`` globally (runs/cts-clusters.rst). ``eco-1`` gives the flow's own
slacks after the ECO repairs on ``signoff-2``'s routed database, before the changed nets were routed
(runs/eco-trial.rst). ``gap-1`` timed ``signoff-2``'s globally routed database at SS with the flow's estimate
(-26.3 ps), with sign-off's extracted parasitics (-57.9 ps) and with the signal layers' resistance and capacitance
raised by 15% and 8% (-80.1 ps, the row's figure), in one session each, and read the slew misses of the same database
(runs/wire-rc.rst). ``eco-2`` routed ``eco-1``'s repairs again with guides only on the changed nets; it was stopped
at 25.5 GB in the detailed router's first pass (runs/eco-trial.rst). ``eco-3`` swapped 471 LVT cells of ``signoff-2``'s
filled database to SLVT; its slacks are sign-off's, with extracted parasitics (runs/eco-vt.rst). ``signoff-3``, the
third ``make signoff``, gives the flow's own slacks after global routing on the scaled slow-corner estimate; with
extracted parasitics and its ECO stage, signoff found functional setup and hold met (runs/signoff-3.rst). ``sdc-1``
judged ``signoff-3``'s build with the scan port constraints of runs/scan-ports.rst (sign-off's slacks, every mode and
corner; the capture-mode port paths passed and the chain-head hold paths still missed). ``signoff-4``, the fourth
``make signoff``, gives the flow's own slacks after global routing; with extracted parasitics, signoff found setup
+14.5 ps and hold +1.0 ps in every mode and corner (runs/signoff-4.rst). ``record-4`` is the sign-off run on the
same build after the views and the shift bound were committed: SIGNOFF PASS. ``views-2`` wrote the hand-off views
of ``signoff-4``'s build again with no output load and ran the view checks on them (runs/views-load.rst). ``grt-3``
ran ``signoff-4``'s placement inputs to global routing with every port buffer moved to its pin (runs/port-buffers.rst).
``signoff-5``, the fifth ``make signoff``, repeated ``signoff-4``'s layout exactly and gave SIGNOFF PASS in one go
(runs/signoff-5.rst). ``views-3`` rebuilt the views of ``signoff-5``'s build with the block's port timing and timed the
one-instance top on them (runs/views-ports.rst). ``signoff-6``, the sixth ``make signoff``, took the port buffers at
their pins and was stopped after its hand-off; ``record-6`` is the sign-off run on its build with its views committed
(runs/signoff-6.rst). ``views-4`` wrote the views of ``signoff-6``'s build again with setup and hold counted from the
budgets' driver, and timed the one-instance top on them (runs/views-drive.rst). ``signoff-7``, the seventh ``make
signoff``, started from commit 53e4c62, was moved to c86ddf0 during detailed routing, repeated ``signoff-6``'s layout
exactly and gave SIGNOFF PASS with ``lock`` in one run (runs/signoff-7.rst). The
5% targets after placement are -44 ps on ``ck_dev`` and -50 ps on ``ck_bs``.

Records
-------

============================  ===================================================================
Record                        Decision
============================  ===================================================================
trial-netlist.rst             planned size corrected, FIFO depth kept at 7, pair channels widened
write-data-select.rst         fill grant taken off the pair write-data select
clock-tree-trial.rst          controller placement and macro clock pins to be fixed before routing
clock-tree-controller.rst     controllers fixed at the pins, trees after the muxes, macro buffers, late branches
route-trial.rst               routed without violation; M2 to be reserved more; scan hold needs an ECO
signoff-route2.rst            scan_clk trunk, port buffers, scan port constraints and late leaves to fix
signoff-1.rst                 first make signoff from a clean checkout: clocks and sdc closed, crossings entry added
rtl-comparison.rst            arrays mapped word by word before synthesis, so registers keep their RTL names
signoff-2.rst                 second make signoff from a clean checkout: SIGNOFF OPEN, every miss listed
grt-1.rst                     global routing derated by 0.15 above M3: 16 extra iterations in place of 89
cts-clusters.rst              BUFx16f leaves of up to 30 sinks: a third of the clock buffers, 20 ps less insertion
eco-trial.rst                 ECO repairs on extracted parasitics written; routing them did not finish
wire-rc.rst                   slow-corner wire estimates scaled to extraction; slew repaired again after global routing
scan-ports.rst                scan ports bounded by scan_clk in capture; each scan_in timed on its chain's clock
port-budgets.rst              each flow-only budget from the miss it covers; the link inputs' budget dropped
clock-leaves.rst              registers that a macro separates from their leaf buffer move to another leaf
slew-classes.rst              slew margin 25% and a fanout limit of 40 before detailed routing
signoff-4.rst                 fourth make signoff: every miss of signoff-3 closed; constrained, rebuilt, record failed
release-1.0.rst               release 1.0 from signoff-4's build
signoff-5.rst                 fifth make signoff: SIGNOFF PASS in one go, release 1.1
views-load.rst                views written with no output load: clock-to-output outliers from 948 to 1, 2 and 9
port-buffers.rst              port buffers at their pins; the extra hold buffers traced to the macro clock feed
views-ports.rst               timing models with derated setup and hold, early twins and clock pin slews
views-drive.rst               setup and hold counted from the budgets' driver; check-top passes
signoff-7.rst                 seventh make signoff: SIGNOFF PASS in one run with lock, release 1.2 at c86ddf0
signoff-6.rst                 sixth make signoff and record-6: release 1.2, macro pin hold margin kept
eco-vt.rst                    threshold swaps on the filled database become the ECO stage of make signoff
signoff-3.rst                 third make signoff: functional setup and hold met, slew misses from 639 to 54, clocks slew new
signoff-8.rst                 eighth make signoff: bank-state repairs and scan_en timed; crossings listed, views committed
signoff-9.rst                 ninth make signoff, of a clean clone: signoff-8's layout again, SIGNOFF OPEN on scan_en's window
signoff-10.rst                tenth make signoff: scan_en with the scan ports' budget, SIGNOFF PASS, release 1.3 at c4348c3
============================  ===================================================================

``trial1`` to ``trial11`` are the first runs with clock gates from synthesis and spare cells (runs/clock-gates.rst).
``trial1`` ran from synthesis to the tree step; its cell count is the synthesised netlist's and its cell area the
floorplan's. ``trial2`` to ``trial8`` ran only the tree step on ``trial1``'s placed database, and ``trial9`` ran
placement and the tree step on its floorplan; ``trial10`` and ``trial11`` repeated ``trial9`` with a hold margin of 10
and 14 ps, from its placed database and from synthesis. All but ``trial6``, ``trial10`` and ``trial11`` stopped in the
tree step, on a gate's registers
without a clock, a macro pin without an arrival, the hold repair's buffer limit (RSZ-0060), or by hand once their
tree figures were read; the other three finished it with the slacks shown, and ``trial6`` was taken on to global
routing without overflow.

``trial12`` to ``trial18`` continue them (runs/clock-gates.rst). ``trial12`` was stopped by the end of a session in
the tree step. ``trial13`` ran commit 0bb3d0a from synthesis; its row gives the flow's slacks after global routing,
and it was stopped by hand in detailed routing once ``trial17`` had taken its place. ``trial14`` ran commit 0bb3d0a
with the spare flops placed by domain from synthesis and was stopped by hand in the tree step; ``trial15`` to
``trial18`` ran only the tree step on its placed database, ``trial15`` and ``trial16`` with earlier states of the
scripts of 5a564c4. ``trial15`` was stopped by hand; the other three finished the tree step with the slacks shown,
and ``trial17`` and ``trial18`` were taken on to routing. ``trial17`` was stopped by hand in global routing once
``trial18`` had a narrower tree. ``trial18``'s row gives the flow's slacks after global routing and the detailed
router's final count; ``so-trial18`` is the sign-off run on its build, whose hold figure is at the clock gates'
enables in ``shift`` (``func`` and ``capture``: +0.6 ps at FF) and whose cells are sign-off's placed count
(runs/clock-gates.rst). ``trial19`` to ``trial23`` ran only the tree step on ``trial14``'s placed database,
``trial19`` to ``trial21`` with earlier states of the scripts of 484e3e5; ``trial21`` was stopped by hand once its
tree figures were read, and ``trial22`` was taken on to routing; its row gives the flow's slacks after global
routing and the detailed router's final count, and its ECO stage and sign-off run were not reached. ``trial24`` repeated ``trial23`` with hold aimed at
20 ps and stopped at the hold repair's buffer limit (RSZ-0060). ``trial25`` ran the flow of commit e58057f on
``trial14``'s placed database: its tree step ran with the scripts of commit 114241c, which differ there only in
code that the tree step does not reach and in a procedure folded without a change of arithmetic, and its global
routing was started three times, the first two stopped by the clock balance that commit e58057f took out
(runs/clock-gates.rst); its row gives the flow's slacks after global routing and the detailed router's final count.
``so-trial25`` is the sign-off run on its build, whose hold figure is at FF in ``capture`` and whose cells are
sign-off's placed count. ``hold-25`` ran only sign-off's ``parasitics`` and ``slack`` on ``trial25`` after its
ECO stage was run again with the scripts of commit f4ddbd7; its hold figure is at FF in ``capture``.
``trial26`` ran the flow of commit f8fde5e from synthesis, the last RTL before the bank-state repairs; its row
gives the flow's slacks after global routing and the detailed router's final count. ``so-trial26`` ran only
sign-off's ``parasitics``, ``clocks``, ``electrical`` and ``slack`` on its build after the ECO stage, all of which
passed; its hold figure is at FF. ``signoff-8``, the eighth ``make signoff``, laid out the RTL of commit bc96964 with
``scan_en`` timed; its row gives the flow's slacks after global routing, the detailed router's final count and
sign-off's placed count, and its sign-off run failed on ``crossings``, ``rebuilt`` and ``record``
(runs/signoff-8.rst). ``crossings-8`` and ``record-8`` ran ``signoff`` again on its build, the first with
``--only crossings`` at commit 93d0be3, the second whole with ``--record``.
``views-8`` wrote the seven hand-off models again from ``signoff-8``'s build with the port figures taken over
every endpoint under a bound, and ran ``make check-top`` on them, which passed in every mode at SS and FF
(runs/signoff-8.rst).
``signoff-9``, the ninth ``make signoff``, ran in a clean clone of commit bc4575f moved to 3cf2b52 as global routing
ended; it repeated ``signoff-8``'s layout exactly and gave SIGNOFF OPEN, with only ``sdc`` open on ``scan_en``'s
window (runs/signoff-9.rst).
``se-a`` and ``record-10`` ran ``signoff --only`` with the timing checks on ``signoff-9``'s build, with ``scan_en``
timed 0 to 5 ns from the mean ``scan_clk`` arrival, the first against the reference register of commit 0fa8dbf, the
second from the mean as a number (commit c4348c3) and with ``--record``; their hold figures are at FF in ``capture``.
``early33`` ran ``signoff --early`` on ``signoff-9``'s placed database with the constraints of c4348c3.
``signoff-10``, the tenth ``make signoff``, ran in a clean clone of commit 0fa8dbf moved to c4348c3 during detailed
routing; it repeated ``signoff-8``'s layout exactly and gave SIGNOFF PASS, release 1.3 (runs/signoff-10.rst).
