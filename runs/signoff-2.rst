Second make signoff from a clean checkout (signoff-2)
=====================================================

``make signoff`` ran once, in a fresh clone of commit 44a3278 whose ``build/`` was an empty folder: synthesis with
the word-by-word array mapping of commit 127bfaa, floorplan, placement with scan stitching, the clock tree, global
and detailed routing, fill, GDS and the final database, then ``signoff run signoff/pickaxe_mdm.toml -j 8`` in all
three modes at SS, TT and FF, then every own check. It took 3 hours 47 minutes to the final database (global
routing 108 minutes, detailed routing 88 minutes at 8 threads), 26 minutes of sign-off and 9 minutes of
own checks, 4 hours 24 minutes in all. The recipe ended with exit status 0: the verdict SIGNOFF OPEN exits 0, and
every own check passed.

Flow
----

=====================  =============================================================================
Stage                  Result
=====================  =============================================================================
Synthesis              77,150 cells (signoff counts 77,140), 15,840 registers
Clock tree             setup +29.1 ps and hold +3.0 ps after the repair that follows the tree
Global routing         no overflow after 89 extra iterations in three rounds; between rounds the
                       router took the double spacing off ``clknet_1_0_0_clk_bs`` and
                       ``clknet_0_clk_dev``; 33.4% of the tracks; 1,577 slew buffers; setup -16.9 ps
                       and hold +1.7 ps left by the repair with global-route parasitics
Detailed routing       no violation after 5 iterations (43,576 after the first), no antenna violation
Final                  84,881 cells, 56.7% utilisation; wire 1,032,992 um; 1,136,834 vias
=====================  =============================================================================

The global routing step needed three times the iterations of ``signoff-1``, and the wire grew by 17% over
``signoff-1``'s 879,764 um. Run ``grt-1`` routed the same clock-tree database with less derating above M3 after 16
iterations (runs/grt-1.rst).

Sign-off verdict
----------------

::

    SIGNOFF OPEN pickaxe_mdm (not signed off): 25 passed; open: slack, electrical, record;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every item that failed is on the pending list, with its figure. The lock check found no locked limits beside the
clone, as in CI; the locked limits file is included by the configuration all the same.

Passed: size, placement, structure, design, grid, equivalence, crossings, LVS, parasitics, corners, bench (16.0
bytes a cycle, read latency 12, fill 64), coverage (100.0% lines, 98.2% branches), macros, power (127.0 mW,
estimate), rtl, IR drop (2.25%, estimate), routing, gatesim (22 runs on the final netlist), constrained, clocks,
exceptions, sdc, DRC, mutants and goals. The rtl comparison passes on the layout's netlist for the first time: the
array mapping of commit 127bfaa closed it, and its pending row was taken out before the run.

Open, and why:

- record: runs/signoff.csv held the figures of ``signoff-1``. Power (127.0 against 124.4 mW), the worst setup slack
  (-4.827 against -4.912 ns, the capture-mode scan ports) and the wire length (1,032,992 against 879,764 um) moved
  by more than 2%, as the pending row expected. A second run on the same build, ``signoff run --record -j 4`` in
  the same clone, wrote runs/signoff.csv again (16 figures) and passed the same 25 checks; its own verdict was
  SIGNOFF FAIL only because the record row of that commit's pending list then had nothing left to cover, and the
  row is removed.
- slack and electrical: below.

Worst paths of each mode
------------------------

Setup and hold as ``signoff`` reported them, with extracted parasitics, 5% derates and the SRAMs' typical views
derated by 10% (estimates)::

    func SS     setup   -57.9 ps  u_row_buffer.fill_col[1]/QN to u_row_buffer.beat_data[54]/D; 254 of 33047 miss
    func TT     setup   +59.0 ps  u_fill_fifo.wr_code[0]/QN to u_fill_fifo.u_wr_code_sync.stage[0]/D
    func FF     setup   +85.4 ps  same path
    func SS     hold    +17.5 ps  u_row_buffer.pair_out[1][152]/QN to u_row_buffer.pair_out[1][141]/SI
    func FF     hold     -2.3 ps  u_read_path.slot_data[282]/QN to u_read_path.slot_data[286]/SI; 7 miss
    func SS     output setup +143.6 ps (phy_rdata[3]), output hold +83.4 ps (phy_rdata[98])
    shift SS    setup  +488.6 ps  u_occ_bs.u_test_sync.q[2]/QN to u_occ_bs.u_burst_gate.u_icg/ENA
    shift SS    hold     -7.1 ps  bl_fill_data[106] to u_fill_fifo.storage[1][106]/D; 28 miss (89 at TT, 278 at FF)
    shift SS    output hold -125.7 ps  u_apb_regs.request_addr[0]/QN to scan_out[0]; 1 miss (17 at FF)
    capture SS  setup -4677 ps  scan_in[26] to u_row_buffer.data_write[2][165]/SI; 281 miss
    capture SS  output setup -4827 ps  u_fill_fifo.storage[2][94]/QN to scan_out[4]; 27 miss
    capture SS  hold    -80.9 ps  scan_in[1] to u_fill_engine.bl_wb_data[85]/SI; 5 miss

The functional setup misses moved from ``signoff-1``'s bank-state fill pop to the fill column count of the row
buffer, and from 1,138 endpoints to 254; the functional hold misses at FF fell from 22 endpoints and -36 ps to 7
and -2 ps. The capture-mode scan port paths miss because the locked limits give the scan ports a 5 ns budget in
capture mode and cap ``set_max_delay`` at 0.889 ns, which misstates the requirement for paths that capture mode does
not use; they stay pending.

Electrical: 639 pins over the 320 ps slew limit at SS (277 at TT, 281 at FF), against 346 in ``signoff-1``. The worst,
1.071 ns, are the 48 loads of one scan-enable net, ``net15343``, driven by ``place15344`` (BUFx5) at (136, 63) um. Read
with sign-off's SS parasitics, the slew at the driver is 108 ps and at the loads about 1.07 ns; the loads lie within
a box of 20 by 9 um and the net carries 38.8 fF of wire. Why its wire is so resistive has not been traced yet.

Own checks
----------

Each own check ran on this build from the recipe, and each passed:

=========================  ===========================================================================================
Check                      Result
=========================  ===========================================================================================
``make report-clocks``     PASS. With the flow's extracted SPEF, ``ck_dev`` reaches its 13,530 registers in 292.0 to
                           340.4 ps (mean 309.7) at SS in ``func``, 48.4 ps of skew; 229.3 to 275.5 ps at TT and
                           195.9 to 242.1 ps at FF, 46.2 ps of skew. ``ck_bs``: 229.2 to 250.9 ps at SS, 21.8 ps of
                           skew. ``capture`` gives the same within 0.4 ps. The macro clock pins come 29.4 ps before
                           their registers' mean at SS. In ``shift`` the trees run from ``scan_clk`` and are not held
                           to the limits (``ck_dev`` 374.4 to 422.9 ps at SS).
``make report-cells``      PASS. 14.9% SLVT of 84,881 cells in the routed layout (11.6% of 76,691 placed);
                           utilisation 56.7% with macros over the core (54.0% placed).
``make scan-shift``        PASS. 28 chains of 92 to 589 flops, 15,818 flops, shifted through the final netlist.
``make reset-x``           PASS. No unknown control output in 3,782 checks after each reset.
``make check-final``       PASS. 128 items: floorplan, macros, pins, routing layers and chains on the final database.
=========================  ===========================================================================================

The ``ck_dev`` insertion and skew that ``signoff-1`` missed (417 ps and 129 ps at SS, all on the leaves of one branch
buffer) are met in this layout, by 9.6 ps of insertion at SS. The pending row for them is removed.
