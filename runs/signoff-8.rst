Eighth make signoff: bank-state repairs and scan_en timed (signoff-8)
======================================================================

This run lays out the RTL of commit bc96964, which mends four faults of ``mdm_bank_state``, with ``scan_en`` timed
in ``shift`` and ``capture``. It starts from the gated flow of release 1.3 (clock gates, spare cells, the tree
through the gates and the ECO stage's threshold swaps), with the tree step of commit f6d31f7.

How it ran
----------

``make signoff`` ran in a clone beside the project's folder, at 8 threads on cores 0 to 7, so ``signoff``'s
``lock`` check applied. Synthesis, floorplan and placement ran at commit bba8eb9, a trial commit off the main line
whose inputs to those steps equal those of commit 1483b08; that attempt was stopped in global routing (below). The
clone was then moved to commit 1483b08 and the run started again from the tree step. It was moved to 8b28d64 during
detailed routing and to 93d0be3 after its sign-off run; neither changes a flow input, only the top's constraints,
the flat session that feeds them, the bank-rule bench, signoff/pending and the ``[[crossing]]`` list.

The faults
----------

Each fault is shown by a run of tests/bank_rules_tb.sv, an extra bench of ``signoff``'s coverage and mutants checks
and of CI. Every run fails on the RTL before bc96964 and passes on it:

========================  ==========================================================================================
Run                       Message on the RTL before bc96964
========================  ==========================================================================================
``pre_at_commit``         the write-back of row 00001100 never reached the link (WL 2)
``two_tentative``         the fill of row 00011b00 never reached the link
``late_write``            request for the write-back of row 00066b00, expected none, and 10 more checks
``channel_saturation``    ACT 1,023 cycles after a sum of 1,023: VIOL 00000200, expected CHANNEL clear
========================  ==========================================================================================

A commit of the bank in the PRE's own decode cycle now counts as stored. A bank's commit window that an ACT finds
running is marked stale, and its commits neither dirty the new row nor make its PRE tentative, so one tentative
entry per bank is enough. The channel timer keeps the value that the adding command found and saturates the sum
before that cycle's decrement. The main bench passes unchanged.

A fifth run, ``stale_slot``, was added after the mutants check (run ``so-func1``) left mutant 93 alive
(``unsure_pending[2]`` stuck at 1 in ``unsure_confirm``): bank 2 stores a write while bank 1's tentative write-back,
whose write fails its CRC, waits in the transfer slot of bank 2's last tentative entry. On the mutant, bank 1's
write-back goes out early and overwrites its row in the store.

scan_en
-------

``shift.sdc`` and ``capture.sdc`` held ``scan_en`` by case analysis on the port, so none of its 16,583 paths was
timed. The case analysis now sits on the select pins of the two clock-controller multiplexers, and ``scan_en`` is a
data input from 0 to 4 ns after the fall of ``scan_clk`` at the pin, bounded to 4.889 ns into the raw fast clocks.
The flow bounds its paths to 600 ps, so that repair builds and sizes its net.

The first attempt at bba8eb9 read -3.3 ns at global routing: the tree step had hung the SE pins of 729 gate copies
on the port's own net. Commit f6d31f7 gives each copy its gate's buffered SE net. Worst ``scan_en`` slacks in this
run's sign-off:

=========  ==============================  ==============================
Mode       Setup, SS and FF                Hold, SS and FF
=========  ==============================  ==============================
shift      +391.9 and +498.3 ps            +4.69 and +4.79 ns
capture    +356.7 and +498.3 ps            +4.98 and +4.99 ns
=========  ==============================  ==============================

The limits give every ``scan_*`` input a budget of 0 to 5 ns from the mean ``scan_clk`` arrival, which a window
that must end before the next rising edge cannot meet. ``sdc`` reads ``scan_en`` at [-0.359, 3.642] ns in
``shift`` and [-0.146, 3.854] ns in ``capture`` at SS, and both items stand in signoff/pending.

Flow
----

========================  ===================  ===================  ========================================
Step                      Setup (flow)         Hold (flow)          Notes
========================  ===================  ===================  ========================================
Tree step                 +25.0 ps             +9.0 ps              11.6 min
Global routing            +33.1 ps             +14.0 ps             31.3 min, no overflow
Detailed routing                                                    49.7 min, 31.2 GB, 0 violations
ECO stage                 +60.2 ps             +3.3 ps              0 cells to SLVT, 211 to a slower threshold
========================  ===================  ===================  ========================================

The routed layout has 70,978 placed cells and 687,011 um of wire (runs/signoff-8-routed.png).

Sign-off verdict
----------------

The whole run gave SIGNOFF FAIL: 26 checks passed, with ``crossings``, ``rebuilt`` and ``record`` failed and
``sdc`` open on the two rows above::

    FAIL  crossings    12 of 13 items passed
            fail unlisted/shift: 2859 crossings with no [[crossing]] entry: apb_paddr[11] (asynchronous) to ...
    FAIL  rebuilt      1 of 15 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       27 of 27 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  record       9 of 18 items passed
    SIGNOFF FAIL pickaxe_mdm (not signed off): 26 passed; failed: crossings, rebuilt, record; open: sdc

- ``crossings``: with ``scan_en`` no longer constant at the port, the tester's data inputs reach the D pins of the
  scan flops and the gates' enables in ``shift``, where every SE pin is at 1. Commit 93d0be3 lists them as
  ``other`` in ``shift``, and ``signoff run --only crossings`` on this build then passed (run ``crossings-8``).
- ``rebuilt``: the committed views were release 1.2's. The views that this run wrote are committed with this
  record, and the shift and capture models now carry four ``scan_en`` arcs each.
- ``record``: runs/signoff.csv held ``signoff-7``'s figures. It was written again from this build by
  ``signoff run --record`` (run ``record-8``).

Figures from this run, estimates where they rest on the SRAMs' typical-only views:

==========================================  ==================================================
Figure                                      ``signoff-8``
==========================================  ==================================================
Setup, worst                                +60.2 ps (``func`` and ``capture``, SS)
Hold, worst                                 +2.3 ps (``capture``, FF, ``phy_wdata[3]``)
Clock pin slew (TT)                         54.1 ps, limit 60
Port skew, ``ck_dev`` at SS                 14.9 ps, limit 44.5
Worst slew (SS)                             283.7 ps, limit 320
IR drop, VDD and VSS                        1.99% and 1.81%
Power (TT, the main bench's workload)       94.1 mW
Line and branch coverage                    100.0% and 98.5%
Mutants caught, all and control             93.3% and 95.0%
==========================================  ==================================================

Own checks
----------

Every own check after the sign-off run passed but ``check-views``:

- ``report-clocks``: ``ck_dev`` 263.5 to 304.6 ps at SS, mean 281.7, skew 41.1 ps; ``ck_bs`` 207.8 to 229.1 ps,
  skew 21.3 ps; macro clock pins 0.2 ps ahead of their registers' mean.
- ``report-cells``: 13.4% SLVT of 70,978 cells, 52.8% utilisation with the macros over the core.
- ``scan-shift`` (28 chains, 15,833 flops, on the final netlist), ``reset-x`` (0 unknown values in 3,782 checks),
  ``check-final``, ``check-id-ties`` (8 of 8 bits), ``test-occ`` and ``test-occ-netlist`` (both controllers at SS
  and FF, 12 of 12 captures with two full-width pulses, no runt over 49 switches, 200 of 200 shift pulses).
- ``check-views``: ``check-abstract`` and ``check-model`` passed (0 of 5,976 figures outside at SS, TT and FF,
  -0.76 ps at most). ``check-top`` passed in every mode and corner but ``capture`` at SS, where the views read
  ``scan_en`` at +293.0 ps of setup and the layout at +356.7 ps. The flat session had taken the capture clock
  arrival under ``scan_en``'s bound over its worst thousand endpoints, which left out a synchroniser at the clock
  root. Commits beee313 and e90425a take every endpoint, with the clock pins of the macros that ``scan_en``
  enables. ``make check-top`` on this build then passed in every mode and corner but ``capture`` at SS, where
  ``scan_en`` reads +350.3 ps on the views against +356.7 ps on the layout: 6.4 ps, over the 5 ps tolerance, on the
  safe side. Every other port lies within 3.1 ps. The residual was not traced before this record was written.

Views again (views-8)
---------------------

The residual came from the port figures, not from the bound correction. flow/scripts/port_figures.tcl took each
input's setup over the ten worst paths of each clock group, and the timer ranks those by slack, which under
``scan_en``'s bound leaves the capture clock arrival out. At SS their nominal setup into ``ck_dev`` was 236.5 ps,
against 252.5 ps in write_timing_model's own arc, and scripts/write_views.py added to that arc the derate of the
ten paths (35.8 ps) rather than that of the worst one (34.6 ps); into ``ck_bs`` the ten read 294.3 ps against
379.3 ps. The script now takes every endpoint of an input whose paths lie under such a bound. Run ``views-8``
wrote the seven models again from this build at that commit: the functional and shift models are unchanged, and
the capture models' ``scan_en`` arcs moved (``ck_dev`` at SS from 286.2 to 285.0 ps of setup, rise). ``make
check-top`` then passed in every mode at SS and FF, ``scan_en`` in ``capture`` at SS reading +354.5 ps on the views
against +356.7 ps on the layout, and the largest difference of any port is 3.1 ps (``rst_bs_n`` setup at SS).

Failed or unchecked
-------------------

- The verdict is not a pass, and this run is not a release. A ``make signoff`` of a clean checkout of the commit
  that holds these views has not been made; with the ``sdc`` rows pending its best verdict is SIGNOFF OPEN.
- ``check-top`` failed in ``capture`` at SS on ``scan_en`` alone, by 6.4 ps against a tolerance of 5 ps, until the
  port figures were mended (run ``views-8``, above).
- Hold at FF is +2.3 ps, under the +6 ps aimed at for release 1.3 (signoff/pending, ``hold-6ps``).
- Two of twenty random-start seeds of the bank-rule bench fire the RTL assertions ``wb_credit_kept`` and
  ``host_spacing`` before reset; the netlist carries no assertion.
- The ``stale_slot`` run reaches its case through the four-slot transfer queue and covers the pair of banks 2
  and 1 only.
