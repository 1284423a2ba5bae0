Fourth make signoff from a clean checkout (signoff-4)
=====================================================

``make signoff`` ran in a fresh clone of commit 2a49194 whose ``build/`` was an empty folder, at 8 threads on cores
0 to 7. While it ran, the clone was moved forward to commit 0d83ab1. The commits between add the hand-off views,
their checks, the netlist clock controller simulation, the sharper bench runs and the capture and shift
constraints, and change no input of a flow step (flow/config.mk, flow.sdc, func.sdc, common.sdc and the flow's hook
scripts are those of 2a49194), so the layout is the one that a clean checkout of 0d83ab1 builds. The new shift
constraint of commit 0d83ab1 came in after the sign-off run had read the constraints.

Flow
----

=====================  =============================================================================
Stage                  Result
=====================  =============================================================================
Synthesis              77,140 cells
Clock tree             103 registers moved off leaves that a macro separates from them; hold +6.7 ps
                       after 2,622 hold buffers, against 2,665 in ``signoff-3``; 7 minutes
Global routing         no overflow after 18 extra iterations, 29.2% of the tracks, 1,176,033 um;
                       1,392 slew violations repaired with 2,788 buffers on 1,367 nets (25%
                       margin, fanout limit 40); setup repair on the scaled slow-corner estimate
                       left +0.4 ps; hold +10.0 ps after 733 buffers; the closing slew pass
                       found 34 pins over and left 1; 60 minutes
Detailed routing       no violation after 6 iterations (38,926, 7,013, 5,554, 402, 33, 0), no
                       antenna violation, 1,069,815 vias, 981,496 um; 1 hour 17 minutes, 35.2 GB
ECO stage              with the flow's constraints and extracted parasitics, no setup or hold
                       endpoint under zero (setup +14.5 ps, hold +1.0 ps); no cell swapped
=====================  =============================================================================

The flow reached the ECO stage's GDS in 3 hours 2 minutes, against 3 hours 25 in ``signoff-3``: detailed routing
took 30 minutes less, and global routing 11 minutes more for its larger slew repair.

Sign-off verdict
----------------

::

    SIGNOFF FAIL pickaxe_mdm (not signed off): 26 passed; failed: constrained, rebuilt, record;
        not applicable: lock, frozen, antenna, levels, faults

Passed: slack and electrical in every mode and corner, clocks, placement, size, structure, design, grid, equivalence,
crossings, bench, LVS, macros, coverage, parasitics, corners, power (112.9 mW, estimate), IR drop (2.12% on VDD,
1.78% on VSS, estimate), rtl, routing, gatesim (24 runs), mutants, exceptions, sdc, DRC and goals (die area 45,539
um2 against at most 45,539). ``lock`` reads N/A in a clone outside the project's folder.

The three failures, and what followed:

- ``constrained``: 481 ports had hold cut with no bound in shift, by the new exception for the tester's inputs into
  the scan flops' D pins (runs/scan-ports.rst). Commit 0d83ab1 bounds those paths by one ``scan_clk`` period.
  CI's early run had shown the same failure on its placed design; with the fix, ``constrained`` passes 26 of 26 on
  this run's placed design.
- ``rebuilt``: the committed Liberty views were three models of ``signoff-3``, and the run built seven, the
  functional models and the shift and capture models at SS and FF that the one-instance top reads. Commit ca1846f
  commits this run's views. The LEF passed, being the same as ``signoff-3``'s.
- ``record``: runs/signoff.csv held ``signoff-3``'s figures, and the exception figures moved with the new
  constraints (45 exceptions against 42, 7,252 excepted endpoints against 4,793, largest bound 11.089 ns against
  1.089).

Sign-off again on the same build (record-4)
-------------------------------------------

With the views of this run committed (ca1846f) and the shift bound in place (0d83ab1), ``signoff run --record -j 7``
ran on the same build, on cores 8 to 14 beside the recipe's own checks::

    PASS  rebuilt      8 of 8 items passed
    PASS  constrained  26 of 26 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pickaxe_mdm: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every other check gave the figures of the recipe's own run. runs/signoff.csv now holds this build's figures, so the
next ``make signoff`` of this commit is compared with them. ``lock`` is N/A because the clone lies outside the
project's folder; the limits file is the locked one.

Worst paths of each mode
------------------------

Setup and hold as ``signoff`` reported them, with extracted parasitics, 5% derates and the SRAMs' typical views
derated by 10% (estimates)::

    func SS     setup   +14.5 ps  u_write_path.commit_col[1]/QN to u_row_buffer.data_write[3][249]/D
    func TT     setup  +106.5 ps  u_fill_fifo.wr_code[0]/QN to u_fill_fifo.u_wr_code_sync.stage[0]/D
    func SS     hold    +26.1 ps  u_row_buffer.slot_data[2][436]/QN to u_row_buffer.slot_data[2][728]/SI
    func FF     hold     +1.0 ps  u_row_buffer.data_write[0][217]/QN to a data macro's wd_in[89]
    func SS     output setup +204.1 ps (bl_fill_ready), output hold +85.6 ps (phy_rdata[99])
    shift SS    setup  +458.7 ps  u_occ_bs.scan_en_last/QN to u_occ_bs.burst[0]/D
    shift FF    hold     +1.0 ps  same path as func FF
    shift FF    output hold +19.7 ps (apb_prdata[30])
    capture SS  setup   +14.5 ps  same path as func SS
    capture SS  hold    +23.1 ps  apb_pwdata[3] to u_apb_regs.request_wdata[3]/D
    capture FF  hold     +1.0 ps  same path as func FF

Against ``signoff-3``: every miss is gone. The capture-mode scan port paths (-4.8 ns) now carry the scan_clk bound,
the hold paths from ``scan_in`` into the ``pclk`` and ``ck_bs`` chain heads are repaired by the flow, the 54 slew
misses at SS are gone and the clock pins switch within 47.3 ps at TT. The worst functional hold path at FF, into a
data macro's write data, rests on the SRAM's typical view and is an estimate.

Own checks
----------

=========================  ===========================================================================================
Check                      Result
=========================  ===========================================================================================
``make report-clocks``     PASS. With the sign-off SPEF, ``ck_dev`` reaches its 13,530 registers in 266.5 to 327.2 ps
                           (mean 296.1) at SS in ``func``, 60.7 ps of skew; 55.8 ps at TT. ``ck_bs``: 201.3 to 220.6
                           ps at SS, 19.4 ps of skew. The macro clock pins come 15.6 ps before their registers' mean at
                           SS.
``make report-cells``      PASS. 12.3% SLVT of 85,721 cells in the routed layout (11.5% of 77,525 placed); 56.6%
                           utilisation with macros over the core (54.1% placed).
``make scan-shift``        PASS. 28 chains, 15,818 flops, shifted through the final netlist.
``make reset-x``           PASS. 0 unknown values in 3,782 checks.
``make check-final``       PASS, 128 items.
``make test-occ``          PASS.
``make test-occ-netlist``  PASS at SS and FF: each controller gave exactly two full-width pulses in 12 of 12 captures,
                           none in the other domain's, no runt over 49 switches and 200 of 200 shift pulses; the
                           ``ck_dev`` burst pulses were 449.9 to 450.0 ps high at SS against 444.5 ps.
``make hand-off``          PASS, run twice (before the full sign-off run and as an own check), with the same views.
``make check-abstract``    PASS, 23 items.
``make check-model``       FAIL: setup and hold figures within tolerance at every corner, 820, 802 and 783
                           clock-to-output figures outside it at SS, TT and FF (doc/integration.rst, pending).
                           The check read the output tables without the pins' own capacitance; corrected
                           and rerun on the run's flat figures, every clock-to-output figure reads 9.7 to
                           15.4 ps slow at SS.
``make check-top``         PASS in every mode at SS and FF, no negative port slack on the views; the views
                           read up to 76 ps more hold slack than the flat layout (doc/integration.rst, pending).
=========================  ===========================================================================================

``make signoff`` therefore ended with status 2, from the sign-off verdict and from ``make check-views``. It took 5
hours 42 minutes: 3 hours 2 minutes to the ECO stage's GDS, 52 minutes for the extraction, ``make hand-off`` and the
sign-off run, and 1 hour 48 minutes of own checks, of which the timing model and top checks took 1 hour 20 minutes
beside the recording run on the other cores.
