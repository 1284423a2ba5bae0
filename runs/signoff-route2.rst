Sign-off of the route-2 layout
==============================

The routed database and GDS of ``route-2`` (scripts of commit 87709ce) were judged by ``signoff run -D
flow=build/cts-trial4`` in two groups at once, ``--only timing,layout`` and ``--only decks,logic,gatesim,size,goals``,
with the configuration of commit 0c493ad and later. The function checks (bench, coverage, mutants) ran on the RTL of
the same commits. This is not one ``make signoff`` from a clean checkout.

Passed: placement, grid, macros, power, IR drop, parasitics, corners, size, structure, equivalence with the
synthesised netlist, crossings, the testbench on the final netlist (gatesim, 22 runs), routing, DRC and LVS. DRC ran
on 98 of the die's 486 windows, with the SRAMs as their LEF pins, and left 56,332 markers in 16 rules that stock
blocks break too, which it does not judge. The goals check had no bench figures in that group and stopped; the bench
run on the same RTL measured 16.0 bytes a cycle, a read latency of 12 and a fill of 64 cycles. The kit has no antenna
rules (N/A).

Timing
------

::

    fail setup/func/SS: -0.057029 ns, u_wb_fifo.u_rd_rst_sync.q$_DFF_P_/QN to u_request_fifo.storage[1][18]$_DFFE_PP_/D;
         505 of 33063 endpoints miss, by 7.863 ns in all
    fail hold/func/SS: -0.04541 ns, scan_in[11] to u_apb_regs.counters[96]$_SDFFE_PP0P_/SI; 9 of 33051 endpoints miss
    fail hold/shift/FF: -0.065542 ns, scan_in[11] to u_apb_regs.counters[96]$_SDFFE_PP0P_/SI; 159 of 33037 endpoints miss
    fail output_hold/shift/SS: -0.17287 ns, u_apb_regs.apb_prdata[17]$_SDFFE_PP0P_/QN to apb_prdata[17]; 35 of 502 miss
    fail setup/capture/SS: -4.5288 ns, scan_in[22] to u_row_buffer.pair_out[2][215]$_SDFF_PN0_/SI; 529 of 33066 miss
    fail output_setup/capture/SS: -4.7855 ns, u_fill_fifo.storage[6][215]$_DFFE_PP_/QN to scan_out[2]; 27 of 502 miss

Functional setup misses by 57 ps on 505 endpoints, led by the fan-out of a FIFO reset synchroniser into the request
FIFO storage. The flow repaired setup to +0.4 ps with global-route parasitics, so about 60 ps were lost between global
routing and extraction. The hold misses are all at scan ports: ``scan_in`` into the head of a chain, and the APB
outputs in shift, which switch about 300 ps before the mean ``scan_clk`` arrival because the ``pclk`` domain is on a
short tree. The flow never saw the shift mode, since its constraints are the functional ones.

In capture, ``scan_in`` reaches the SI pins of fast-clock registers and the chain ends reach ``scan_out``. Neither
path is used in capture (SE is low, and the tester reads ``scan_out`` only in shift), but the locked limits give the
scan ports a 5 ns tester budget in capture and cap every ``set_max_delay`` at 0.889 ns, so the paths are timed
against ``ck_dev`` and ``ck_bs`` and miss by 4.4 to 4.8 ns. That is listed as a limit that misstates the requirement.

Electrical
----------

::

    fail slew/func/SS: 363 pins over; worst u_occ_bs.u_shift_mux.u_mux/B1 0.6122 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: ck_bs, ck_dev, scan_clk, test_occ_sel

The ``scan_clk`` net runs unbuffered from the west edge to both controllers: it is a clock net, so the repair skips
it, and it is not one of the tree roots. The clock pins drive the burst gate and controller flops directly, which
the clock tree script wanted, but sign-off wants a buffer at every switching port; ``test_occ_sel`` is under case
analysis, which ``buffer_ports`` skips. The fixes are a buffered ``scan_clk`` trunk to the two multiplexers, a port
buffer on each clock pin placed with the controller, and ``insert_buffer`` on ``test_occ_sel``.

Clocks and constraints
----------------------

::

    fail tree/func: ck_bs, ck_dev: drives 11 registers with no tree between
    fail port_skew/func/SS/ck_dev: 0.29308 ns (at most 0.04445), u_occ_dev_reset.first$_DFF_P_/CLK at 0.01886, mean 0.3119
    fail read/shift: flow/constraints/shift.sdc:49 from flow/constraints/shift.sdc:70 ...: object 'NULL' not found

The clock tree script keeps the pin nets free of a tree, so that the controller flops are clocked with the burst
gate, but sign-off wants a tree (at least a buffer) between a clock port and registers. The controllers' reset
synchronisers take ``rst_dev_n`` and ``rst_bs_n`` on the raw clock, about 300 ps ahead of the mean, and the
functional constraints give those pins a port budget, so they count as port registers. A pin buffer and constraints
that treat the two reset pins as asynchronous inputs (bounded, no budget) are the fixes. The shift constraints' walk
of each domain met a pin without a net on the routed netlist; it now skips such pins, and the project's constraint
check passes on the routed database. Exceptions and constrained passed.

Own checks on the same layout
-----------------------------

``make report-clocks`` with the extracted SPEF: ``ck_bs`` meets both limits at every corner (259 ps most, 32.5 ps skew
at SS). ``ck_dev`` has 312 ps mean insertion but 389 ps at most and 106 ps skew at SS (85 ps at FF), because six
registers on ``clknet_leaf_824_clk_dev`` and some on leaves 1194 and 1198, around (133 to 149, 58 to 74) um, came in
40 to 75 ps later than at the tree step. ``make check-final`` passes (chains, pins, macros, layers), and ``make
scan-shift`` passes on the final netlist (28 chains, 15,826 flops).
