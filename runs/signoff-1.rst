First make signoff from a clean checkout (signoff-1)
====================================================

``make signoff`` ran once, in a fresh clone of commit 3c04453 whose ``build/`` was an empty folder: synthesis,
floorplan, placement with scan stitching, the clock tree, global and detailed routing, fill, GDS and the final
database, then ``signoff run signoff/pickaxe_mdm.toml -j 8`` in all three modes at SS, TT and FF, then every own
check. It took 3 hours 27 minutes to the final database (global routing 65 minutes, detailed routing 104 minutes at
8 threads), 32 minutes of sign-off and 15 minutes of own checks. The recipe ended with a failure, as it must while
any part fails.

Flow
----

=====================  =============================================================================
Stage                  Result
=====================  =============================================================================
Synthesis              77,028 cells, 15,848 registers
Placement              76,176 cells, 10.0% SLVT, 54.0% of the core with macros
Clock tree             setup +28.3 ps and hold +8.8 ps after the repair that follows the tree
Global routing         no overflow after 27 extra iterations, 28.3% of the tracks; setup -36.5 ps and
                       hold -23.9 ps left by the repair with global-route parasitics
Detailed routing       no violation after 7 iterations (39,331 at 20% of the first), no antenna violation
Final                  84,235 cells, 13.8% SLVT, 56% utilisation; wire 879,764 um; 1,041,561 vias
=====================  =============================================================================

Sign-off verdict
----------------

::

    SIGNOFF FAIL pickaxe_mdm (not signed off): 21 passed; failed: crossings, clocks, sdc, record;
        open: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Passed: placement, size, structure, design, grid, equivalence, LVS, parasitics, corners, coverage (100.0% lines,
98.2% branches), bench (16.0 bytes a cycle, read latency 12, fill 64), macros, power (124.4 mW, estimate), gatesim
(22 runs on the final netlist), constrained, exceptions, IR drop (2.13%, estimate), routing, DRC (no violation in
98 of 486 windows, 56,170 markers in 16 rules that stock blocks break too), mutants (90.0% of all, 85.0% of
control) and goals.

Failed, and why:

- crossings: the two reset pins are asynchronous inputs from this commit on, and their four crossings into the reset
  synchronisers had no entry. Commit 02f6f6c lists them (scheme ``reset``); ``--only crossings`` with that
  configuration on this build passes, 11 of 11 items.
- clocks and sdc: each passed every item, and failed only because its pending row had nothing left to cover. The
  port buffers, the ``scan_clk`` trunk and the asynchronous reset pins of commit 3c04453 closed the route-2 clock
  misses, and the shift constraints' walk no longer meets a pin without a net. The rows are removed.
- record: runs/signoff.csv did not exist. It is written by a run with ``--record`` on this build.
- rtl (open): the netlist predates the word-by-word array mapping (runs/rtl-comparison.rst): 9,472 of 15,734 next
  states, 71 macro inputs and ``bl_fill_ready`` differ.
- slack and electrical (open): below.

Judged again
------------

The same build was judged once more, with the configuration of commit 02f6f6c, the pending list that these
records go in with, and ``--record``, which wrote runs/signoff.csv (16 figures) from it::

    SIGNOFF OPEN pickaxe_mdm (not signed off): 25 passed; open: rtl, slack, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock, crossings, clocks and sdc checks passed in that run, and every item that failed is on the pending list.

Worst paths of each mode
------------------------

Setup and hold as ``signoff`` reported them, with extracted parasitics, 5% derates and the SRAMs' typical views
derated by 10% (estimates)::

    func SS     setup  -61.7 ps  u_bank_state.fill_pop[0]/QN to u_row_buffer.slot_data[2][509]/D; 1138 of 33063 miss
    func TT     setup  +86.5 ps  scan_in[4] to u_fill_fifo.storage[5][78]/SI
    func FF     setup +124.1 ps  u_fill_fifo.wr_code[0]/QN to u_fill_fifo.u_wr_code_sync.stage[0]/D
    func SS     hold    -4.8 ps  u_row_buffer.slot_data[1][253]/QN to u_row_buffer.slot_data[3][509]/SI; 1 misses
    func FF     hold   -35.9 ps  u_row_buffer.slot_data[2][754]/QN to u_row_buffer.cw_data[24]/SI; 22 miss
    func SS     output setup +161 ps (phy_rdata[10]), output hold +93 ps (bl_wb_data[191])
    shift SS    setup +468.9 ps  u_occ_bs.burst[1]/QN to u_occ_bs.u_burst_gate.u_icg/ENA
    shift SS    hold   -10.5 ps  bl_fill_data[235] to u_fill_fifo.storage[6][235]/D; 169 miss
    shift FF    hold   -35.9 ps  u_row_buffer.slot_data[2][754]/QN to u_row_buffer.cw_data[24]/SI; 1219 miss
    shift SS    output hold -137.3 ps  u_apb_regs.apb_prdata[28]/QN to scan_out[0]; 1 misses
    capture SS  setup -4750 ps  scan_in[16] to u_row_buffer.slot_data[3][242]/SI; 1159 miss
    capture SS  output setup -4912 ps  u_fill_fifo.storage[1][120]/QN to scan_out[4]; 27 miss
    capture SS  hold   -59.6 ps  scan_in[1] to u_fill_engine.bl_wb_data[45]/SI; 4 miss

The functional setup miss is one path family: the bank state's fill pop, at the west edge next to the PHY pins,
selects fill data for slot registers in the pair channels at the north edge. The global-route timing report of the
same run shows the path crossing the die through seven buffers, with 40 to 80 ps of wire on three of its nets. Placement parasitics gave +28 ps after the tree; global-route
parasitics gave -254 ps before the repair, -36 ps after it, and extraction -62 ps. The hold misses are on scan
paths between row-buffer registers and at scan ports; the flow repairs hold in the functional constraints only,
and after routing with no ECO. The capture-mode scan port paths miss because the locked limits give scan ports a 5
ns budget in capture and cap ``set_max_delay`` at 0.889 ns (signoff/pending). Electrical: 346 pins over the 320 ps
slew limit at SS, worst 397 ps at ``_079420_/D``; no port meets logic without a buffer any more.

Own checks
----------

=====================  =======================================================================================
Check                  Result
=====================  =======================================================================================
report-clocks          FAIL: ``ck_dev`` 311 ps mean, 417 ps at most and 129 ps skew at SS (338 and 114 ps at TT,
                       295 and 105 ps at FF); ``ck_bs`` 239, 251 and 19 ps at SS; macro clock pins 31 ps ahead of
                       their registers' mean, within 350 ps; controllers at the pins
report-cells           PASS: 13.8% SLVT of 84,235 cells; 56.4% of the core with macros against the 54% plan
scan-shift             PASS: 28 chains of 92 to 589 flops, 15,826 flops, shifted through on the final netlist
reset-x                PASS: no unknown value in 3,782 checks (on the RTL, as the recipe runs it)
check-final            PASS: 128 items (macros, halos, pins, layers, chains) on the final database
=====================  =======================================================================================

The layout picture is runs/routed.png.
