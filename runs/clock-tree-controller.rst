Clock controllers at the root of the trees (cts-2 to cts-4)
===========================================================

Run ``cts-1`` missed the 350 ps insertion target on ``ck_dev`` by 117 ps and spent 8,780 hold buffers on the macro
inputs (clock-tree-trial.rst). Three runs of the clock tree step followed, each from a placed database and each judged
at the slow corner with placement parasitics and clock wires at M5's resistance.

cts-2: controller cells moved to the pin
----------------------------------------

The first fix moved each burst gate and shift multiplexer to its clock pin as SLVT cells, moved the controller's own
flops beside them, and took the twelve macro clock pins off the tree, to be joined one level above their registers'
leaf net afterwards. It ran on the placed database of run ``place-3``. The tree builder moved both multiplexers back to
the centre of their sinks (107.9 um and 149.2 um from their gates), because their placement status still allowed it.
It also built a tree on the pin net, which reaches the gate and the controller flops, and balanced it against the
whole domain::

    18 x  delaybuf_N_ck_bs/Y (BUFx8_ASAP7_75t_SL)          20.8 ps each
          u_occ_bs.u_test_sync.q[2]$_SDFF_PP0_/CLK           451.7 ps
          u_occ_bs.u_burst_gate.u_icg/CLK                     44.4 ps
          slack (VIOLATED)                                   -13.1 ps   (-397 ps before repair)

Joining a macro pin (25 fF) straight to an upper net of the tree slowed that net's whole subtree, so the skew rose
to 112 ps and the macros landed between 118 ps ahead of and 34 ps behind their registers.

cts-3 and cts-4: fixed controller, trees after the multiplexers, macro buffers
------------------------------------------------------------------------------

For ``cts-3`` (commit 4938a6b, placed database of ``place-4``) the gate and multiplexer are fixed at the pin, trees
are built only on the three multiplexer outputs, and each macro gets a clock buffer of its own at its clock pins,
fed from the level of the register tree that brings it closest to 40 ps ahead of its channel registers. The buffer
and its wire take about 65 ps, so the feeds are three or four levels above the leaf::

    [INFO FLW-0161] u_row_buffer.g_channel\[0\].u_data_a.u_macro is clocked from clknet_2_1_0_clk_dev, 31.0 ps ahead
    [INFO FLW-0161] u_row_buffer.g_check\[1\].u_check.u_macro is clocked from clknet_2_2_0_clk_dev, 45.5 ps ahead

The multiplexer then drove the 110 um wire to the centre of the domain itself (18.9 fF, 130 ps slew, 56 ps plus
68 ps in the first tree buffer). ``cts-4`` (commit 2759a2f) adds a BUFx16f root buffer beside the multiplexer::

    u_occ_dev.u_shift_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)       24.3 ps
    ck_dev_root_buffer/Y (BUFx16f_ASAP7_75t_SL)               26.7 ps
    clkbuf_0_clk_dev/Y (BUFx8_ASAP7_75t_SL)                   54.6 ps

=========  ==================  ==================  ====================  ============  =========
Run        ck_dev mean / max   ck_bs mean / max    Macros ahead of regs  Hold buffers  Cells
=========  ==================  ==================  ====================  ============  =========
cts-1      467 / 485 ps        356 / 390 ps        -105 ps at FF         8,780         88,109
cts-2      426 / 501 ps        404 / 434 ps        -34 to +118 ps        6,176         84,137
cts-3      348 / 389 ps        288 / 299 ps        +31 to +46 ps         2,062
cts-4      328 / 368 ps        261 / 271 ps        +31 to +46 ps         2,106
=========  ==================  ==================  ====================  ============  =========

Insertion is from the clock pin to the domain's registers through the controller, without the controller's own
flops. The hold buffer count is that of the repair after the tree, at both corners with a 10 ps margin. The flow
reported setup at -0.9 ps (``cts-3``) and +2.5 ps (``cts-4``) and hold at +9.4 ps after that repair.

``ck_bs`` now meets the target. ``ck_dev`` meets it on average but its farthest registers are 18 ps over, because
its pin sits on the south edge about 110 um from the centre of the domain, and the tree below the root buffer has
seven levels. That miss stays listed in signoff/pending. The macro leads are measured at the slow corner by the
tree script; at the fast corner they are smaller in proportion, which is why some hold buffers remain on macro
inputs.
