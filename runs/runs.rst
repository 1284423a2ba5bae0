Runs
====

Each row is one run of the flow on the full design. Slacks are at the slow corner with 5% derates (10% on the SRAM
views, which are typical only), ideal clocks and placement parasitics, so they are estimates. Hold is at the fast
corner before the clock tree, where the SRAMs' 50 ps hold is not yet repaired. Cells exclude taps and macros.

=======  =========================  =========  ==========  =========  =========  ========  ========  ===  ======  ==========
Run      Source                     Stage      ck_dev WNS  ck_bs WNS  TNS        Hold WNS  Overflow  DRC  Cells   Cell area
=======  =========================  =========  ==========  =========  =========  ========  ========  ===  ======  ==========
synth-1  RTL before commit 0a1459f  synthesis                                                             77,389  10,159 um2
place-1  RTL before commit 0a1459f  placement  -14.0 ps    -9.7 ps    -494 ps    -14.5 ps  0         n/a  74,539  11,401 um2
place-2  commit 5b1fc70             placement  -50.5 ps    -38.2 ps   -9,709 ps  -13.5 ps  n/a       n/a  75,902  11,461 um2
place-3  commit fb4e02d             placement  +18.8 ps    -5.9 ps    -81 ps     -14.5 ps  n/a       n/a  75,690  11,461 um2
cts-1    commit 5b1fc70             CTS        +1.2 ps     -0.8 ps    -10 ps     +8.3 ps   0         n/a  88,109
=======  =========================  =========  ==========  =========  =========  ========  ========  ===  ======  ==========

Overflow is from a trial global route of the placed database. The cts-1 figures are the worst over the func and
capture modes after the tree (shift-mode hold is discussed in its record). No run has been routed in detail yet, so there is no
DRC count. The 5% targets after placement are -44 ps on ``ck_dev`` and -50 ps on ``ck_bs``.

Records
-------

============================  ===================================================================
Record                        Decision
============================  ===================================================================
trial-netlist.rst             planned size corrected, FIFO depth kept at 7, pair channels widened
write-data-select.rst         fill grant taken off the pair write-data select
clock-tree-trial.rst          controller placement and macro clock pins to be fixed before routing
============================  ===================================================================
