Third make signoff from a clean checkout (signoff-3)
====================================================

``make signoff`` ran in a fresh clone of commit d905e10 whose ``build/`` was an empty folder, at 8 threads. While
it was placing, the clone was moved forward to commit 5be1ce2; the commits between change only the capture-mode
constraints, one constraint check and documents, none of which a flow step reads, so the build is the one that a
clean checkout of 5be1ce2 gives. Two earlier starts of the same run were stopped: one, of commit db762a0, to take
in the second slew repair and the slow-corner-only wire scaling before its clock tree step, and one, of commit
4c5d04e, which stopped at the start of global routing: OpenROAD crashed in its arrival search (ORD-2018, then a
segmentation fault in ``enqueueRefPinInputDelays``) on reading the constraints again over the clock tree step's
written SDC, because ``scan_in[0]`` carried input delays against two clocks' reference pins. Commit d905e10 drops
those second delays.

Flow
----

=====================  =============================================================================
Stage                  Result
=====================  =============================================================================
Synthesis              77,150 cells
Clock tree             setup +25.1 ps after the repair that follows the tree; hold +10.0 ps after
                       2,665 hold buffers (3,843 endpoints under the margin, most of them fill-FIFO
                       words behind the link inputs' new 50 ps budget); 10 minutes
Global routing         no overflow after 12 extra iterations, 28.2% of the tracks, 1,132,236 um;
                       802 nets repaired for slew with 1,467 buffers (slew margin 10%); setup
                       repair on the scaled slow-corner estimate left -4.3 ps on a scan input path
                       and 944 endpoints under the 40 ps margin; the closing slew pass found 26
                       pins over, repaired 18 nets with 27 buffers and left 1, and hold ended at
                       +10.0 ps; 49 minutes
Detailed routing       no violation after 9 iterations (38,769, 7,237, 5,833, 351, 40, 8, 4, 4, 0),
                       no antenna violation, 1,052,010 vias; 1 hour 47 minutes, 36.1 GB
ECO stage              with the flow's constraints and extracted parasitics, setup -12.5 ps on 7
                       endpoints and hold +0.1 ps before; 19 LVT cells swapped to SLVT in one pass;
                       setup +10.8 ps and hold +0.1 ps after, no endpoint under zero
=====================  =============================================================================

The flow reached the final database in 3 hours 14 minutes and the ECO stage's GDS 11 minutes later. Before the ECO,
extraction left 7 setup misses where ``signoff-2`` had 254, so the slow-corner wire scaling of runs/wire-rc.rst
moved the repairs onto the right paths.

Sign-off verdict
----------------

::

    SIGNOFF FAIL pickaxe_mdm (not signed off): 24 passed; failed: clocks; open: slack, electrical, record;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults

Passed: size, placement, structure, design, grid, crossings, LVS, equivalence, bench (16.0 bytes a cycle, read
latency 12, fill 64), macros, parasitics, power (113.1 mW, estimate), corners, coverage (100.0% lines, 98.2%
branches), routing, rtl, IR drop (2.36% on VDD, 1.94% on VSS, estimate), gatesim (22 runs on the final netlist),
mutants, constrained, exceptions, sdc, DRC and goals. The capture-mode exception of commit 5be1ce2 passed
``constrained`` and ``exceptions``.

Failed, and not on the pending list when the run started: ``clocks``. At TT, 3 of 15,840 register clock pins switch
in up to 122.45 ps against a limit of 60 ps (worst ``u_row_buffer.cw_data[118]/CLK``), in every mode; port skew
and the trees pass. ``signoff-2`` passed this check. The cause has not been traced; it is now a pending row.

Open, with their pending rows: slack, electrical and record (below). The record row expected the move: power,
wire length, the worst slacks and the exception counts moved by more than 2% from ``signoff-2``'s figures.

Worst paths of each mode
------------------------

Setup and hold as ``signoff`` reported them, with extracted parasitics, 5% derates and the SRAMs' typical views
derated by 10% (estimates)::

    func SS     setup   +10.8 ps  u_row_buffer.slot_valid[3][0]/QN to u_row_buffer.slot_data[2][62]/D
    func TT     setup   +86.0 ps  u_fill_fifo.wr_code[0]/QN to u_fill_fifo.u_wr_code_sync.stage[0]/D
    func SS     hold    +28.0 ps  u_read_path.slot_data[315]/QN to u_wb_fifo.storage[1][11]/SI
    func FF     hold     +0.1 ps  u_row_buffer.data_write[0][63]/QN to a data macro's wd_in[63]
    func SS     output setup +179.9 ps (phy_rdata[0]), output hold +80.9 ps (phy_rdata[98])
    shift SS    setup  +472.2 ps  u_occ_bs.burst[0]/QN to u_occ_bs.u_burst_gate.u_icg/ENA
    shift SS    hold    +16.5 ps  scan_in[2] to u_fill_fifo.storage[6][34]/SI
    shift FF    hold     -0.5 ps  same path; 1 miss
    shift FF    output hold +24.9 ps (apb_prdata[29]); scan_out[0] no longer misses
    capture SS  setup -4688 ps  scan_in[19] to u_row_buffer.slot_data[2][289]/SI; 27 miss
    capture SS  output setup -4773 ps  u_fill_fifo.storage[2][94]/QN to scan_out[4]; 27 miss
    capture FF  hold    -10.7 ps  scan_in[0] to u_apb_regs.request_addr[1]/SI; 1 miss

Against ``signoff-2``: functional setup went from -57.9 ps on 254 endpoints to +10.8 ps, functional hold at FF from
-2.3 ps on 7 endpoints to +0.1 ps, shift hold from 278 misses at FF to one of 0.5 ps, the ``scan_out[0]`` output
hold miss of -126 ps is gone, and capture hold from ``scan_in`` fell from 10 misses at FF to one, at the ``pclk``
chain head. The two left on ``scan_in`` are the chain heads that the flow times only from ``ck_dev``
(flow/constraints/flow.sdc). Pins over the slew limit fell from 639 to 54 at SS, the worst from 1.07 ns to 357 ps.
Power fell from 127.1 to 113.1 mW and the routed wire from 1,033,000 to 960,620 um.

Own checks
----------

=========================  ===========================================================================================
Check                      Result
=========================  ===========================================================================================
``make report-clocks``     PASS. With the ECO stage's extracted SPEF, ``ck_dev`` reaches its 13,530 registers in 266.3
                           to 341.6 ps (mean 293.8) at SS in ``func``, 75.3 ps of skew; 70.3 ps at TT and 68.2 ps at
                           FF. ``ck_bs``: 202.6 to 226.1 ps at SS, 23.5 ps of skew. The macro clock pins come 12.2 ps
                           before their registers' mean at SS. The ``ck_dev`` skew is 27 ps more than in
                           ``signoff-2`` and 4.7 ps inside the limit.
``make report-cells``      PASS. 12.0% SLVT of 85,292 cells after the ECO (11.6% of 76,744 placed); 56.3%
                           utilisation with macros over the core (54.0% placed).
``make scan-shift``        PASS. 28 chains of 92 to 589 flops, 15,818 flops, shifted through the final netlist after the
                           ECO; chain 0 (``pclk``, 92) passes data as shifted in, chains of 549 and 589 flops invert.
``make reset-x``           PASS. 0 unknown values in 3,782 checks.
``make check-final``       FAIL in the run, then PASS (128 items) on the same database: its walk from a chain's last
                           flop to the ``scan_out`` port stopped after 8 cells, and chain 0 reaches ``scan_out[0]``
                           through 27 hold buffers and the ``test_mode`` gate, which the repair added for the 280 ps
                           hold budget of flow/constraints/flow.sdc. The walk now goes 64 cells deep.
=========================  ===========================================================================================

``make signoff`` therefore ended with status 2, from the sign-off verdict and from ``check-final``. It took 4 hours
12 minutes: 3 hours 14 minutes to the final database, 11 minutes of ECO, 35 minutes of sign-off and 11 minutes of
own checks.

The record run (``signoff run --record -j 7`` on the same build, beside the make recipe's own sign-off) wrote
runs/signoff.csv again from this build; its pending row is removed.
