Where the power of release 1.2 goes (power-split)
=================================================

Release 1.2 (commit c86ddf0, run ``signoff-7``) draws 113.0 mW at TT on the workload run of the testbench, by
``signoff``'s ``power`` check. The next layout adds clock gates that synthesis infers from the registers' load
enables, and must come under 100 mW. This record splits the release's power by unit and by kind of cell, and gives
the load rate of each register group that the gated synthesis puts under one gate. Nothing in the design changed.

Inputs and commands
-------------------

The split reads the build of run ``signoff-7`` (``$B`` below): the sign-off power table, its report and the final
netlist of the ECO stage. The load rates read a synthesised netlist of the gated synthesis that commit 0ce9438 adds
(flow/scripts/synth_gated.tcl runs Yosys's clock gating ahead of flip-flop mapping). That netlist has 55,740 cells
and 69 gates, ``clock_gate_0`` to ``clock_gate_68``. It is not committed, and its SHA-256 is
9beff33feaa408028150c5e81838b8c5d065c06f274ae77bfa4020e5b5ea7cda.

::

    make power-activity POWER_SYNTH=<synthesised netlist of 0ce9438>
    make power-split POWER_TABLE=$B/signoff/pickaxe_mdm/power/instances.tsv \
        POWER_NETLIST=$B/flow/results/asap7/pickaxe_mdm/eco/6_final.v \
        POWER_REPORT=$B/signoff/pickaxe_mdm/report.json \
        ACTIVITY=build/power-activity/activity.tcl \
        GATED_NETLIST=build/power-activity/flow/results/asap7/pickaxe_mdm/base/1_2_yosys.v

``signoff`` has no check that makes the activity alone. ``--only activity`` is refused::

    SIGNOFF ERROR: --only takes project, lock, function, design, bench, coverage, mutants, gatesim, ...

The activity is made inside the ``power`` check, which simulates the netlist of ``files.odb``, so
``make power-activity`` links the synthesised netlist into a database of its own (the kit's LEFs, ``read_verilog``,
``link_design``, ``write_db``) and runs ``signoff run --only power`` on a flow folder that holds both. The check
builds the testbench on that netlist and runs ``+test=workload``, which printed ``BENCH PASS`` with 16.00 bytes a
cycle, a read latency of 12 and a fill of 64 cycles. It then fails at the extraction, as expected for an unplaced
database::

    ERROR power        0 of 1 items passed, 157 s
            error run: openroad exited with 1: [ERROR RCX-0081] Die Area for the block has 0 size, or is undefined!

The target keeps only the activity file, whose SHA-256 is
f74088d63c51764e5d31863d073e21484578ee962906d14380e75f07128a69e4. Three runs gave the same file.

Rules of the split
------------------

Each instance of the table is put in one kind:

=============== ======================================================================================================
Kind            Rule
=============== ======================================================================================================
flops           cells named ``DFF*`` and ``SDF*``
enable muxes    every combinational cell on a path from a flop's own Q or QN to its D pin, within four cells from each
                end with buffers not counted, that drives nothing off such paths
clock tree      every cell whose output net is reached from a clock port of design.json through combinational cells
                and gates' CLK pins and itself reaches a clock pin (LEF ``USE CLOCK``, or a macro pin ending in
                ``clk``), and the tree's dummy loads on those nets
macros          ``fakeram*`` and ``fakeregfile*``
other logic     every other cell of the netlist
fill and taps   fill, decap and tap cells, which are in the table and not in the netlist
=============== ======================================================================================================

The enable rule first took only the cell that drives a D pin and reads the same flop directly or through one
inverter. That finds 4,712 cells, but synthesis splits most hold muxes over two to four cells (an ``AO21x1`` into D
with a ``NOR2x1`` of Q and the enable, for one), so the rule kept is the path rule above. It finds 24,009 cells on
the hold paths of 12,353 flops. Of the 11,776 flops that synthesis mapped with an enable, 11,744 are among them. The
other 609 have no enable (510 of them bank timer bits, the rest valid, busy, wait and state flags), and their
next-state logic on their own output counts in the same kind.

The unit is the first part of the instance name, as in rtl/pickaxe_mdm.sv. Of 70,290 cells with generated names
(``_123588_``, ``hold17731``, ``clkbuf_leaf_3_clk_dev`` and the like), 69,041 take the unit that most of the first
flops or macros in their output cone belong to, and 1,249 reach none and stand in ``top``. These are mostly output
port buffers and the buffers before them, the scan output gates and the clock tree's dummy loads.

The sign-off limits add 3.0 mW to the Liberty power of each of the eight ``fakeram_256x128`` and 1.2 mW to each
``fakeregfile_128x64`` (``power.macro_mw`` in signoff/pickaxe_mdm.limits.toml), 26.4 mW in all. The table by kind
shows this allowance in a row of its own and the table by unit in the macros column, so both add up to the report's
figure.

Power by kind
-------------

======================  =======  ===========  ============  ==========  ========  ======
Kind                    Cells    Internal mW  Switching mW  Leakage mW  Total mW  Share
======================  =======  ===========  ============  ==========  ========  ======
flops                    15,840       22.424         1.077       0.041    23.542   20.8%
enable muxes             24,009        0.267         0.104       0.120     0.491    0.4%
clock tree                  724        7.386         7.696       0.035    15.117   13.4%
macros, Liberty              10       36.351         0.021       1.289    37.662   33.3%
macros, allowance                                                         26.400   23.4%
other logic              45,564        3.340         6.337       0.091     9.769    8.6%
fill and taps           132,539        0.000         0.000       0.000     0.000    0.0%
total                   218,686       69.769        15.235       1.576   112.981  100.0%
======================  =======  ===========  ============  ==========  ========  ======

The report gives ``power_mw`` 112.981 mW, and the split differs from it by less than 1 nW. The report's own
``clock_power_mw`` is 15.111 mW against 15.117 mW here.

The macros draw 57% and stay as they are with clock gates. The flops draw 23.5 mW, 22.4 mW of it internal power,
and the clock tree 15.1 mW. The enable muxes cost 0.5 mW, because they switch only when data moves, so removing
them saves area rather than power.

Power by unit
-------------

Each kind column is internal and switching power, and leakage has a column of its own (mW).

===============  ======  ============  ==========  ======  ===========  =======  =======
Unit             Flops   Enable muxes  Clock tree  Macros  Other logic  Leakage  Total
===============  ======  ============  ==========  ======  ===========  =======  =======
u_row_buffer     10.750         0.258       7.353  62.773        5.047    1.458   87.639
u_write_path      2.384         0.000       0.797   0.000        1.967    0.010    5.159
u_wb_fifo         2.490         0.015       1.740   0.000        0.316    0.015    4.575
u_fill_fifo       2.240         0.042       1.584   0.000        0.636    0.019    4.521
u_read_path       2.302         0.018       1.319   0.000        0.850    0.023    4.511
u_bank_state      2.150         0.012       1.396   0.000        0.436    0.034    4.028
u_fill_engine     0.395         0.025       0.301   0.000        0.214    0.007    0.943
u_apb_regs        0.453         0.000       0.270   0.000        0.001    0.007    0.731
u_request_fifo    0.243         0.000       0.136   0.000        0.001    0.002    0.382
top               0.000         0.000       0.177   0.000        0.142    0.002    0.321
u_cmd_decode      0.060         0.000       0.000   0.000        0.066    0.000    0.126
u_occ_dev         0.012         0.000       0.005   0.000        0.000    0.000    0.017
u_occ_bs          0.011         0.000       0.004   0.000        0.000    0.000    0.016
u_dev_reset       0.003         0.000       0.000   0.000        0.000    0.000    0.003
u_occ_dev_reset   0.003         0.000       0.000   0.000        0.000    0.000    0.003
u_bs_reset        0.003         0.000       0.000   0.000        0.000    0.000    0.003
u_occ_bs_reset    0.002         0.000       0.000   0.000        0.000    0.000    0.002
u_p_reset         0.000         0.000       0.000   0.000        0.000    0.000    0.000
u_pclk_mux        0.000         0.000       0.000   0.000        0.000    0.000    0.000
total            23.501         0.371      15.083  62.773        9.677    1.576  112.981
===============  ======  ============  ==========  ======  ===========  =======  =======

Without its macros the row buffer draws 24.9 mW, mostly in its 7,327 flops (10.75 mW, of which 5.88 mW in the
4,096 flops of the fill queues' data) and in the tree that clocks them (7.35 mW).

Load rates of the gated groups
------------------------------

The load rate is the duty of the gate's ENA net over the workload run, the share of cycles in which the group loads.
The 69 gates hold 10,833 of the 15,840 flops. The last column is the power of the same flops, found by name, in
``signoff-7``.

===========================  =====  ======  ==========  ========  =====================================================
Group                        Gates  Flops   Load rate   Flop mW   Registers and spread
===========================  =====  ======  ==========  ========  =====================================================
Fill queues                     16   4,496  3.27%          6.457  u_row_buffer slot_data, slot_check, slot_address,
                                                                  slot_parity, 0 to 6.55% a slot
Fill beat                        1     260  13.10%         0.403  u_row_buffer beat_data, beat_epoch, beat_sev
Pair write registers             4   1,024  4.91%          1.417  u_row_buffer data_write, 4.73 to 5.12%
Pair write address               4      32  1.46%          0.043  u_row_buffer held_address
Check write registers            2      32  100%           0.051  u_row_buffer check_write, enable tied high
Fill FIFO storage                7   1,820  2.09%          2.184  u_fill_fifo storage, one gate an entry
Write-back FIFO storage          7   1,820  1.66%          2.421  u_wb_fifo storage, one gate an entry
Request FIFO storage             4     140  0.10%          0.192  u_request_fifo storage, one gate an entry
Read path slots                  2     548  4.38%          0.755  u_read_path slot_data, slot_crc, slot_sev, 1.46%
                                                                  and 7.30%
Bank addresses                  16     448  0.01%          0.629  u_bank_state bank_address
Transfer ring                    4     132  0.10%          0.180  u_bank_state transfer_ring
APB request                      1      49  3.58%          0.006  u_apb_regs request_wdata, request_addr,
                                                                  request_strb, request_write
APB response                     1      32  0.32%          0.045  u_apb_regs response
total                           69  10,833                14.782
===========================  =====  ======  ==========  ========  =====================================================

Four of the sixteen fill queue slots never loaded in this workload. ``clock_gate_61`` and ``clock_gate_62`` have
their ENA on a ``TIEHIx1`` cell, so the 32 check write flops, which the RTL loads in every cycle, sit behind gates
that never close.

The other 5,007 flops have no gate:

======  ========  ===========================================================================================
Flops   Flop mW   Registers
======  ========  ===========================================================================================
   847            with an enable under a synchronous reset (``$_SDFFE_``), which the gating leaves out: the APB
                  counters (160) and configuration registers, u_fill_engine bl_wb_data (256) and bl_req_row,
                  the bank state's per-bank counts, slots and status, and the FIFO pointers
    96            with an enable, in sets below 8 flops on one enable (``$_DFFE_``): the bank state's rings and
                  slots
   943     1.249  total with an enable and no gate
 4,064     7.500  without an enable, loaded in every cycle: the write path stages (865), the read path stages
                  (901), the row buffer's pair output, codeword and control registers (1,468), the bank timers
                  (512) and the rest
======  ========  ===========================================================================================

So the write path stages, the read path's pipeline and the configuration and counter registers load in every cycle
as far as the gates are concerned, and only the fill queues, the FIFO storage, the pair write registers and a few
small groups are gated.

The flops under the gates draw 14.78 mW in ``signoff-7``. Weighted by their load rates, 0.51 mW of it remains. If a
flop's power followed its clocked cycles, the gates could take up to 14.3 mW off the flops, and the part of the tree
below each gate would fall with them, while the gates and the rebuilt tree add power of their own. This is a bound
from the release's figures, not an estimate of the next layout, and was not computed further.

What the figures rest on
------------------------

Every figure is at TT with ``signoff-7``'s TT extraction, at the signed-off periods, on the activity of one run of
``+test=workload`` (seed 1, 3,909.8 ns including reset), simulated without cell delays, so glitch power is left
out. The SRAMs have typical-only Liberty power, and the limits' allowance stands in for the rest of their power, so
the macro figures, the total and every share are estimates. The load rates come from the same workload on the gated
synthesised netlist, without delays, and follow its traffic mix: a workload with more writes or fills loads the
fill queues and FIFOs more often.

Not done
--------

- The gated netlist has no power figure, because the ``power`` check needs a layout with parasitics.
- The load rates of the 943 flops with an enable and no gate were not measured, since their enable is logic and not
  a gate's ENA net.
- No layout or timing of the gated netlist was run here, and the gates' own power was not estimated.
- A table cut at a line boundary among the fill and tap cells, which draw 0 W, is not noticed by the script.

Seen to fail
------------

scripts/power_split.py ends with ``power_split: FAIL`` and exit code 1 on each of these inputs:

=================================================================  ============================================================
Input                                                              Message
=================================================================  ============================================================
``instances.tsv`` cut after 5,000,000 bytes                        ``truncated.tsv:47159: cannot parse line: '_121745_\tNAND2x1_ASAP7_75t_SL\t0.0\t0'``
a row renamed to ``_999999_``                                      ``instance _999999_ (INVx1_ASAP7_75t_L) is not in ...6_final.v``
a netlist path that does not exist                                 ``missing.v: no such file``
``report.json`` with ``power_mw`` set to 100.0                     ``the split sums to 112.981 mW and report.json gives 100.000 mW``
an activity line with one value                                    ``activity.tcl:1001: cannot parse line``
the release netlist as the gated netlist                           ``no clock_gate_N cell, so there are no register groups``
=================================================================  ============================================================

``make power-activity`` stops with an error on a synthesised netlist cut at line 200,000
(``[ERROR STA-0171] ... syntax error``) and on a missing one, and removes the activity file of an earlier run
before it starts.
