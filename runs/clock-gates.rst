Clock gates from synthesis and their trees (trial1 to trial6)
=============================================================

Release 1.2 clocks every one of its 15,840 flops on every edge, and each register with a load enable holds its value
through a multiplexer. runs/power-split.rst gives where its 113.0 mW go and how often each register group loads. This
record covers the gates that synthesis now infers from the load enables, and the clock tree through them, as far as
it was taken in six runs of the tree step.

Gates in synthesis
------------------

flow/scripts/synth_gated.tcl is the synthesis script (``SYNTH_SCRIPT``). It runs the flow's own script with Yosys's
``clockgate`` pass ahead of flip-flop mapping, where the registers are single-bit flops that keep the RTL's load
enables. Every set of at least 8 flops on one clock and one enable gets an ``ICGx1_ASAP7_75t_R`` gate in place of its
hold multiplexers, named ``clock_gate_0`` and up, with its test pin SE tied low. The RTL stays as frozen.

Registers whose synchronous reset overrides their enable would lose the enable in mapping, since the kit has no flop
with a synchronous reset. A technology map (flow/scripts/reset_enable_map.v) makes them flops that load on the
enable or the reset, with the reset value on D, and they are gated as well: the APB counters and configuration
registers, ``u_fill_engine.bl_wb_data`` and ``bl_req_row``, and the bank state's counts and status.

=========================================  ==============  ===============
Synthesis                                  Release 1.2     Gated
=========================================  ==============  ===============
Cells                                      77,150          54,499
Cell area                                  21,959 um2      19,868 um2
Flops                                      15,840          15,840
Gates from synthesis                       none            93
Gated flops                                none            11,432 (72%)
=========================================  ==============  ===============

The gated netlist includes the ID value's eight tie cells. Two gates, over ``u_row_buffer.check_write``, come out
with their enable on a tie-high cell, because that register loads in every cycle and the logic optimisation after
the pass finds it so. OpenSTA passes no clock through a gate whose enable is held high, so the floorplan step removes
those two and clocks their 32 registers from the gate's input (flow/scripts/scan_swap.tcl). 91 gates remain.

The write path's stages (865 flops), the read path's pipeline (901) and the row buffer's pair outputs (1,024) have
no load enable in the RTL: they load in every cycle, and synthesis cannot gate them. Gating them needs an enable
written into the RTL, which changes the values they hold in idle cycles and so the units' outputs, and was not done.

Scan and test enable
--------------------

The scan step (flow/scripts/scan_swap.tcl) connects each gate's SE to ``scan_en``, as it does the scan flops' SE.
In ``shift`` every gate then passes ``scan_clk``, and in ``capture`` and ``func`` the gates follow their enables.
The RTL and the synthesised netlist keep SE low, so the locked test-mode bench sees the load enables in shift as
before. Every script that walks a flop's clock back to its controller crosses a gate from CLK to GCLK: the chain
stitching, the shift domains of flow/constraints/shift.sdc, the constraint proofs, the floorplan and chain check,
the scan shift simulation and ``make report-clocks``.

Placement
---------

The published outline stays (doc/outline.rst), so the gated netlist fills 49% of the core at floorplan where
release 1.2 filled 54%, and 50% with the 960 spare cells. The chains are stitched as before, 28 chains of 92 to 589
flops, 15,818 flops.

Tree through the gates
----------------------

The tree builder balances only the nets that it is given (``-clk_nets``) and does not look through a gate. Each run
below took the placed database of ``trial1`` and ran the tree step alone, at 8 threads, with the commit named. The
figures are the tree step's own, at SS with placement parasitics, before timing repair: the registers' mean clock
arrival behind gates and without, and the range over all registers of the domain.

=======  =======  =========================================================  ==========================================
Run      Commit   Tree                                                       Result at SS
=======  =======  =========================================================  ==========================================
trial1   56de48c  each gate's net a tree of its own, gate on a leaf; all     gated means 12 ps early to 101 ps late
                  gates moved up whole levels together, best level kept      against the ungated mean
trial2   738488e  each gate fed from the upper net that leaves it nearest    diverged: 40 ps early to 226 ps late, dozens
                  the ungated mean, buffer chains to trim                    of gates on the root net
trial3   a8d1ad4  tree over every register with the gates off, then one      3,579 copies; ``ck_dev`` 270.6 to 371.0 ps,
                  copy of the gate a leaf                                    ``ck_bs`` 297.2 to 428.3 ps
trial4   86b6549  copies for clusters of at most 30 registers within         846 copies; ``ck_dev`` gated 318.5 against
                  60 um before the tree; copies lifted a level where all     ungated 274.6 ps, 257.2 to 374.7 ps; hold
                  lifted together read better                                repair stopped at RSZ-0060
trial5   a34aa8d  as trial4, each lift judged on the tree as built           692 lifted; ``ck_dev`` gated 337.5 ps,
                                                                             257.2 to 414.2 ps
trial6   414a31e  as trial4 without lifts; the ungated registers in          ``ck_dev`` gated 300.1 against ungated
                  clusters behind two buffers in series                      309.6 ps, 253.8 to 334.3 ps; ``ck_bs`` 325.8
                                                                             against 330.3 ps, 298.6 to 347.1 ps
trial7   470db68  as trial6, clusters of at most 24 within 40 um, copies     1,035 copies; ``ck_dev`` gated 295.5 against
                  on ``ICGx2`` and ``ICGx3`` only                            ungated 318.5 ps, 252.0 to 343.5 ps;
                                                                             ``ck_bs`` 292.2 to 332.1 ps
trial8   f15efe1  as trial7, each copy and each pair's second buffer sized   ``ck_dev`` gated 295.7 against ungated
                  a step in two rounds by its registers' lateness            310.8 ps, 252.0 to 335.9 ps; ``ck_bs``
                                                                             292.2 to 332.1 ps
trial9   9d5fae5  as trial8 from placement, with each gate's registers       783 copies; ``ck_dev`` gated 297.8 against
                  walked together in the chains                              ungated 311.0 ps, 260.3 to 335.2 ps;
                                                                             ``ck_bs`` 299.2 to 329.8 ps
trial10  9d5fae5  as trial9, hold aimed at 10 ps                             the same tree; repair finished
trial11  9d5fae5  as trial9, hold aimed at 14 ps                             the same tree; repair finished
=======  =======  =========================================================  ==========================================

What the runs showed:

- A gate with a tree of its own comes its own delay and its tree's later than the registers beside it, up to 101 ps
  (``trial1``). Hanging gates higher in the domain's tree put dozens of loads on its upper nets and slowed them for
  every register (``trial1``, ``trial2``).
- A copy of a gate at a leaf of a tree built without the gates needs a copy for every leaf that holds a register of
  that gate, 3,579 in all, because the builder's clusters mix the gates' registers (``trial3``).
- A copy takes 50 to 60 ps at SS from CLK to GCLK with 16 to 28 loads (``ICGx2`` and ``ICGx3``, SLVT), about twice a
  leaf buffer. Lifting a copy in place of its leaf buffer therefore overshoots, and the lifted copies overloaded
  the leaf buffers' parents (``trial5``).
- With the ungated registers behind two buffers in series, about the delay of a copy, the tree builder balances
  copies and buffer pairs, and the means behind both come within 10 ps of each other in every domain (``trial6``).
- Smaller clusters on stronger copies made the copies faster than the pairs by 23 ps (``trial7``); sizing each copy
  and each pair a step by its registers' lateness brought that to 15 ps (``trial8``).
- Walking each gate's registers together in the chains also let placement keep them together: 783 copies instead of
  1,035 for the same clusters, and the narrowest range so far, 74.9 ps on ``ck_dev`` and 30.6 ps on ``ck_bs``
  (``trial9``).

Hold repair
-----------

``trial6``'s tree step then repaired timing. Setup ended at -72 ps (at ``clock_gate_38_copy_26/ENA``, a copy's
enable) and hold at -192 ps, at the ``pclk`` outputs ``scan_out[0]`` and ``apb_prdata``, whose budgets ask for up to
170 and 280 ps of data delay after the domain's mean clock. The repair found 15,915 hold endpoints under its 18 ps
margin, against 2,621 under 10 ps in release 1.2, and stopped after 3,068 buffers. Most of them miss by 8 to 13 ps
between registers behind different copies, whose delays differ by up to 10 ps at FF. After its repair, 4,196
endpoints were still under 18 ps at FF, 3,885 of them scan inputs, 1,707 under 10 ps and 457 under 0.

``trial8`` and ``trial9`` ran the repair to its buffer limit: 12,911 and 12,807 hold buffers, then RSZ-0060, with
15,231 endpoints under the margin in ``trial9``. ``trial9``'s database just before the repair, timed at FF with the
flow's constraints and placement parasitics, has 3,044 paths under 18 ps. Walking the chains by gate did not remove
them, because they are mostly not chain paths:

=====================================================  =====
Hold paths under 18 ps at FF, before repair (trial9)   Paths
=====================================================  =====
Input port to a D pin behind a gate copy               1,657
Scan input to scan input, across copies                490
Data macro and check macro input pins                  416
Scan input to scan input, across buffer pairs          176
Register to register, across copies                    108
Input port to a D pin behind a buffer pair             107
Other                                                  90
=====================================================  =====

One such path, from ``bl_fill_data[104]`` into ``u_fill_fifo.storage[3][104]``, reads -25.0 ps at FF: the budget's
reference register is reached at 200.1 ps on the early clock and the capturing one at 242.7 ps on the late clock,
through different copies (22.4 and 34.7 ps) and different branches of the tree. Such paths needed a hold buffer each
in release 1.2 as well (runs/port-buffers.rst), and the rest were not traced further. The inputs' minimum budgets count from a register at the domain's mean
clock arrival, and a likely cause is that a copy's delay and a buffer pair's do not scale alike from SS, where the
tree is balanced, to FF, where hold is repaired.

Power estimate
--------------

``make power-estimate`` (flow/scripts/power_estimate.tcl) gives the power of a tree-stage database at TT with
placement parasitics and the workload activity of its own netlist, which the sign-off command's ``power`` check
simulates before it stops at the extraction of the unrouted database. The limits' fixed 26.4 mW for the ten macros
come on top. The method read release 1.2's tree-stage database 2.2 mW under its sign-off figure, mostly in the logic
that routing and the later repairs add. Both rows are estimates on the SRAMs' typical views.

=====================  ==============================  ===================
mW at TT               Release 1.2 (``signoff-7``)     ``trial6``
=====================  ==============================  ===================
Flops                  23.50                           10.21
Clock gates            0.00                            1.36
Clock buffers          15.01                           7.67
Macros, Liberty        37.64                           37.64
Logic                  8.27                            9.10
Macros, limits         26.40                           26.40
Total                  110.82 (113.0 at sign-off)      92.38
=====================  ==============================  ===================

The gates take 13.3 mW off the flops and 7.3 mW off the clock buffers, and add 1.4 mW in the 846 copies. The
estimate of ``trial6`` rests on a tree whose hold repair did not finish, so the hold buffers still missing would add
to the logic.

Tree through the gates, from trial12
------------------------------------

``trial13`` ran the flow of commit 0bb3d0a from synthesis; ``trial14`` ran commit 0bb3d0a with the spare flops
placed by domain (committed in 5a564c4) from synthesis to the tree step, and the later runs took ``trial14``'s placed database and ran the
tree step with the commit named, at 8 threads; ``trial15`` and ``trial16`` ran earlier states of the scripts that
commit 5a564c4 holds ("in part"), each with the changes in its row. Figures as above, at SS with placement parasitics, and now with the
spare flops in the range, as ``make report-clocks`` counts them.

=======  =======  =========================================================  ==========================================
Run      Commit   Tree                                                       Result at SS
=======  =======  =========================================================  ==========================================
trial12  079a7aa  as trial11, taken towards routing                          stopped by the session's end in the tree
                                                                             step's repair
trial13  0bb3d0a  as trial11, taken towards routing                          global routing in 45 minutes, setup
                                                                             +13.7 ps and hold +13.9 ps after it;
                                                                             stopped by hand in detailed routing
trial14  0bb3d0a  as trial13, each domain's spare flops only in groups       stopped by hand: two macro buffers on the
                  within 20 um of its registers (44, 14 and 1 flops)         net after the root buffer took 13,325
                                                                             ``ck_dev`` registers past 340 ps
trial15  5a564c4  copies' enables behind a buffer where a gate has four      setup at the enables -35 ps before repair
         in part  copies or more; macro feeds only on the builder's nets,    (-226 in trial14); ``ck_dev`` 251.4 to
                  a level lower while over 40 ps at SS; stages sized again   327.5 ps before the macro step, 255.0 to
                  after the macro step                                       346.6 ps after it; stopped by hand
trial16  5a564c4  macro clock buffers made before the tree, as its sinks,    ``ck_dev`` 251.1 to 329.0 ps, unchanged by
         in part  their size chosen at FF within 40 ps at SS                 the macro step and the repair; ``ck_bs``
                                                                             241.6 to 283.1 ps
trial17  5a564c4  stage sizes from ``ICGx1`` (eight registers at most) to    ``ck_dev`` 249.6 to 323.4 ps, ``ck_bs``
                  ``ICGx5`` and ``BUFx2`` to ``BUFx16f``, three rounds       241.6 to 277.9 ps; taken on to routing
trial18  68c0964  clusters of two to six registers join the nearest          719 copies for 779; ``ck_dev`` 264.9 to
                  cluster of the same gate or domain (28 within 48 um)       322.9 ps, ``ck_bs`` 239.3 to 266.8 ps;
                                                                             taken on to routing
trial19  68c0964  leaves of at most 20 sinks within 45 um, not 30 within     clock pin slew at TT up to 79 ps, from
         in part  60; each stage size only up to a number of registers       one ``ICGx1`` copy; ``ck_dev`` 259.2 to
                  (``ICGx1`` 8, ``ICGx2`` 14 ...), and the first size        335.4 ps, ``ck_bs`` 239.3 to 266.8 ps
                  chosen by the load
trial20  68c0964  ``ICGx1`` up to 4 registers, ``ICGx2`` up to 12; pairs     slew up to 57.3 ps; 90 pairs lost a
         in part  at their strongest size and 12 ps late lose their first    buffer, 133 copies took one; ``ck_dev``
                  buffer, copies at their weakest and 12 ps early take a     268.6 to 341.0 ps: the stronger steps,
                  ``BUFx2`` ahead of them                                    unbounded, drew the mean earlier
trial21  68c0964  the domain's target held from the first round              ``ck_dev`` 268.6 to 341.0 ps, a pair that
         in part                                                             reached ``BUFx16f`` after the moves
                                                                             stayed late; stopped by hand
trial22  484e3e5  the whole-buffer moves in two passes, pairs from           ``ck_dev`` 269.0 to 326.4 ps, ``ck_bs``
                  ``BUFx8`` up; taken on to routing                          241.3 to 264.8 ps after the repair; 999
                                                                             stages, 11,156 hold buffers
trial23  71603d9  the scripts of trial22 with shared procedures              the tree-stage database of trial22, byte
                                                                             for byte
trial24  71603d9  as trial23, hold aimed at 20 ps                            stopped by the hold repair's buffer limit
                                                                             (RSZ-0060) at 12,769 buffers
=======  =======  =========================================================  ==========================================

What the runs showed:

- The macro clock step of release 1.2 hangs each macro's buffer on an upper net of the built tree, up to four
  levels above a leaf. With the registers behind gate copies and buffer pairs sized against each other first, that
  load came after the balance: the registers below the loaded nets came 20 to 30 ps later (``trial11``,
  ``trial15``), and on the net after the root buffer 50 ps later (``trial14``). As sinks of the tree, the buffers
  load nothing after it, and the step now chooses only their size. Even the strongest, ``BUFx12f``, brings the data
  macros' pins in 1 to 10 ps after their channel registers' mean at SS (the check macros 12 to 13 ps before it), so
  their input hold at FF is left to the hold repair: 10,801 hold buffers in ``trial18`` against 9,622 in
  ``trial11``.
- The copies' enables: a gate with 16 copies drove them from a ``NOR2x1`` with 276 ps of slew at SS, which took
  75 ps of setup at the copies (``trial13``). A buffer at the copies' centre took the worst enable slack before the
  repair from -226 ps to -35 ps (``trial15``), and after the repair it is +9.5 ps (``trial18``).
- The earliest registers sat behind copies of two to six registers that the halving left at the edges of a group,
  40 ps before the domain's mean even at the weakest size, and the latest behind ``BUFx8`` pairs at the west edge
  (``trial16``). Wider size lists moved the late end by 6 ps (``trial17``); joining the small clusters to their
  neighbours moved the early end by 15 ps and left 58.0 ps of range on ``ck_dev`` after the repair (``trial18``).
- The registers' clock pin slew bounds the sizes. With sizes chosen by delay alone, ``ICGx2`` copies of 17 to 25
  registers and an ``ICGx1`` copy of eight gave up to 79 ps at TT with placement parasitics (``trial18``,
  ``trial19``); with each size bounded by its load the worst register pin read 57.3 ps (``trial20``). Leaves of 20
  sinks within 45 um in place of 30 within 60 took the copies' own clock pins from 78 to 70 ps. Sign-off held
  15,899 clock pins to its 60 ps in ``trial18``'s run, which is the number of flops; the copies' clock pins are not
  among them.
- With the load bounds, the sizes can no longer slow the small early copies, and a sizing target taken afresh each
  round drifted earlier, since only the stronger steps stay free (``trial20``). Whole-buffer moves against a held
  target, a pair's first buffer taken out or a ``BUFx2`` put ahead of a copy, in two passes with the sizes after
  each, left 57.4 ps of range on ``ck_dev`` at SS and 59.1 ps at FF (``trial22``).

Tree after the repair
---------------------

``make report-clocks`` on ``trial11``'s tree-stage database, one corner and mode a session with placement parasitics,
reads wider ranges than the tree step's own figures before its repair. It counts 11,432 gated registers of 15,962
sinks, with none unclocked in any mode, and fails the bounds:

=========  ==========================  ==========================  =================================
Corner     ``ck_dev`` (func)           ``ck_bs`` (func)            Gated and ungated means, ``ck_dev``
=========  ==========================  ==========================  =================================
SS         272.6 to 365.8 ps, 93.3 ps  299.2 to 394.7 ps, 95.6 ps  315.8 and 324.3 ps
TT         211.6 to 300.5 ps, 88.9 ps  237.2 to 319.3 ps, 82.1 ps
FF         179.8 to 268.5 ps, 88.7 ps  204.9 to 279.7 ps, 74.9 ps  217.4 and 220.1 ps
=========  ==========================  ==========================  =================================

Traced on that database with the same session's timing (``trial11``): the repair did not move the tree. The latest
``ck_bs`` sinks, 356 to 395 ps, were spare flops in the west and north groups, far from the domain's logic and fed
through long branches; the tree step's own figure had left the spare flops out. The latest ``ck_dev`` registers,
365 ps, sat below the two upper nets on which the macro clock step had hung eight macro buffers and their wires
after the stages were sized, which took every register below them 20 to 30 ps later.

``make scan-shift`` on ``trial11``'s tree-stage netlist passes: 28 chains, 15,818 flops, shifted through 785 gate
copies held shut on their enables. It stopped first with no model for the copies' cells, ``ICGx2`` to ``ICGx5``,
which sim/kit_cells.sv now has.

Routed layout and sign-off run (trial18)
----------------------------------------

``trial18``'s tree-stage database (commit 68c0964) was routed at 8 threads: global routing in 32 minutes, setup
+3.4 ps and hold +13.7 ps after its repairs, no overflow; detailed routing in 65 minutes at up to 30.6 GB, with no
violation left; the ECO stage swapped no cell. The picture is runs/trial18-routed.png. ``signoff run`` on that
build (run ``so-trial18``, without ``lock``, since the work tree did not stand beside the project's folder) gave
SIGNOFF FAIL: 25 checks passed, among them ``power``, ``ir``, ``electrical``, ``drc``, ``lvs``, ``gatesim`` (24 of
24), ``equiv``, ``crossings`` and ``bench``; ``slack`` and ``clocks`` failed, and ``rebuilt`` and ``record`` failed
as they must on a layout whose views and figures were not written. Figures are estimates on the SRAMs' typical
views.

===========================================  =========================  ==================================
Figure                                       ``signoff-7`` (1.2)         ``so-trial18``
===========================================  =========================  ==================================
Power at TT on the workload                  113.0 mW                   93.4 mW
  clock / sequential / combinational         15.2 / 23.5 / 8.5 mW        9.1 / 10.2 / 10.0 mW
  macros / leakage                           64.1 / 1.6 mW              64.1 / 1.5 mW
Setup, worst mode and corner                 +10.1 ps                   +6.2 ps (``func``, SS)
Hold at FF, ``func`` and ``capture``         +1.0 ps                    +0.6 ps, 19 endpoints under 6 ps
Hold in ``shift``                            met                        -109 ps at 13 gate enables (FF)
Clock pin slew at TT                         47.3 ps                    135.8 ps, 189 of 15,899 pins over 60
IR drop                                      2.14%                      2.78%
Wire                                         984,141 um                 660,528 um
Cells (synthesis / placed) and cell area     77,140 / 86,137            54,489 / 71,000, 11,064 um2
===========================================  =========================  ==================================

What the run showed:

- Power is under 100 mW on the unchanged workload and ``[power]`` settings: the gates took 13.3 mW off the flops
  and 6.1 mW off the clock tree, and combinational power rose by 1.5 mW; that rise was not split further. The 875 spare cells draw 0.76 uW of leakage at TT and 78 uW in all, from the spare flops'
  clock pins.
- ``make power-split`` on the run, after scripts/power_split.py learnt to count each gate's copies with it: the 91
  gates cover 11,432 of the 15,899 flops, whose clock and data pins now draw 2.17 mW of the flops' 10.22 mW; in
  release 1.2 the same flops drew 14.8 mW of 23.5 (runs/power-split.rst).
- The shift-mode misses are the clock gates' enables from ``pclk`` registers into ``ck_dev``'s configuration gates,
  which shift clocks from one ``scan_clk`` through trees 170 ps apart. In shift each gate's test pin, on
  ``scan_en``, holds it open, so flow/constraints/shift.sdc now leaves the enables' hold unchecked there, with that
  reason (commits 3789057 and d38e576, the second bounding the tester inputs that reach the enables); the run was
  not repeated with it.
- The clock pin slew misses lie behind copies of 17 to 25 registers on ``ICGx2`` and behind ``clock_gate_38_copy_2``,
  an ``ICGx2`` copy of 11 registers whose pins read 57 ps with placement parasitics and 136 ps routed. The load
  bounds of commit 484e3e5 cover the first kind; the second was not traced.
- ``make report-clocks`` on the routed layout with the sign-off SPEF reads ``ck_dev`` 253.9 to 344.5 ps at SS
  (90.6 ps of skew) and 197.7 to 277.4 ps at TT (79.7 ps), ``ck_bs`` 212.3 to 239.1 ps (26.9 ps), against 58.0 and
  27.5 ps with placement parasitics. The latest 17 registers sit behind one ``BUFx16f`` pair; 257 lie over 310 ps.
  The tree step's estimate therefore misses the routed clock by some 30 ps of range on ``ck_dev``, which the
  sizing, done on the estimate, cannot see.
- Hold at FF fell from +13.7 ps after global routing to +0.6 ps at sign-off; the 19 endpoints under 6 ps in
  ``func`` and ``capture`` are ten D pins, six scan inputs and three SRAM address pins.

Routed trial22
--------------

``trial22``'s tree-stage database (commit 484e3e5) was routed at 8 threads beside other runs: global routing with
setup +18.9 ps and hold +14.0 ps after its repairs, and detailed routing without violation. A first detailed route
was killed by the kernel for memory beside ``so-trial18``'s sign-off run and was started again. Its ECO stage and
sign-off run were not reached before this record. ``make report-clocks`` and a clock pin slew query at TT, both on
the final report's own extraction (6_final.spef), not sign-off's:

- ``ck_dev`` 266.3 to 390.2 ps at SS (123.9 ps of skew), ``ck_bs`` 215.2 to 237.8 ps (22.6 ps). The latest
  registers, 353 to 390 ps, sit behind one copy, ``clock_gate_34_copy_1``, an ``ICGx2`` of ten registers behind a
  delay buffer, whose cluster the merge of small clusters had stretched to a register 22 um away; that register
  reads 390.2 ps and 152 ps of clock pin slew. Below them lie 11 registers between 340 and 350 ps and 321 between
  320 and 340 ps, which were not traced; the tree step's estimate of the same tree read 326.4 ps at most.
- The register clock pins over 60 ps lie behind three stages: that copy (up to 152 ps), ``register_clock_225_1``
  (95 ps) and ``clock_gate_38_copy_2`` (62 ps); the copies of 17 to 25 registers that failed in ``so-trial18`` are
  gone with the load bounds.

Routed clock against its estimates
----------------------------------

A session on ``trial22``'s final database read every clock pin's arrival at SS twice: with the placement estimate
the tree step balances on (clock wires at M5's figures), and with the flow's own extraction (6_final.spef). Over
14,945 ``ck_dev`` register pins the estimate lay 1.9 ps after the extraction on average with a spread of 9.4 ps
(one standard deviation); most stages matched within 2 ps. The misses were a few nets:

- ``clknet_2_2_0_clk_dev``, an upper net of 12 leaf buffers: its route to ``clkbuf_leaf_37_clk_dev``, 29 um west
  of the driver, went 53 um south on M5 and back north, and reached that leaf 34.0 ps later than the estimate.
  The 21 stages below that leaf, some 285 registers, came 40 ps late.
- ``clock_gate_34_copy_1``: one of its ten registers, 31 um from the copy, read 94.4 ps later than its estimate
  and set the latest arrival (390.2 ps) and the worst clock pin slew (152 ps at TT).
- ``register_clock_225_1``, whose cluster put one register 40 um from the pair: 25.4 ps later, 95 ps of slew.

Global routing alone (``global_route`` on ``trial22``'s tree-stage database at 4 threads, without the step's
repairs) and the global-route estimate read the same pins as follows:

=============================================  =========================  ==========  ===========  =========
Global route                                   ``ck_dev`` at SS, ps       skew, ps    leaf 37, ps  run time
=============================================  =========================  ==========  ===========  =========
Stock                                          282.9 to 372.0             89.1        255.2        3 min
Steiner alpha 1.0 on ``clknet_2_2_0_clk_dev``  284.2 to 347.3             63.1        227.0
Steiner alpha 1.0 on all 498 upper clock nets  281.7 to 410.2             128.5       256.9        3 min
Resistance-aware (``-resistance_aware``)       274.1 to 331.0             56.9        197.5
Resistance-aware and alpha on upper nets       272.9 to 325.5             52.6        203.5        5 min
=============================================  =========================  ==========  ===========  =========

Against the extraction of the routed ``trial22``, the stock global-route estimate lay 25.2 ps late on average with
a spread of 4.6 ps, half that of the placement estimate. The detour is a choice of the router's rip-up passes, not
of the Steiner tree alone: a tree of shortest paths on every upper net made it worse. The resistance-aware router
keeps that branch short and shortens the late end of the range by 41 ps, so the flow now routes with it
(``ENABLE_RESISTANCE_AWARE`` in flow/config.mk).

Two changes follow into the flow. The tree step's clusters keep every register within 24 um of their centroid, where
18 of ``trial22``'s 993 stages reached further (flow/scripts/clock_tree.tcl); the stage procedures moved to
flow/scripts/clock_stages.tcl.

A third was tried and taken out again: the tree step's stage sizing and whole-buffer moves, run once more on
global-route parasitics, each change routed again by an incremental global route before its arrivals were read. In
``trial25`` it took ``ck_dev`` from 274.3 to 327.7 ps to 274.5 to 323.9 ps when it ran on a global route of its
own before the step's (commit 114241c), and from 271.5 to 325.2 ps to 271.8 to 321.0 ps when it ran on the step's
own routes after its repairs (commit ac3bb8f). Both times the resizer's next call, ``repair_design``, stopped on
the estimator's state (EST-0104, "inconsistent parasitics state"). Sessions on ``trial22``'s tree-stage database
narrowed it down: after a global route and its estimate, one gate copy resized directly on the database, inside or
before an incremental route, left ``repair_design`` stopping the same way; the incremental route alone did not,
and a placement estimate read between the incremental route and the global-route estimate let it run. For 4 ps of
range the balance was taken out (commit e58057f), and ``trial25`` routed without it; with that placement estimate
it can be tried again.

Hold by threshold swaps on the routed database
----------------------------------------------

The ECO stage (flow/scripts/eco_vt.tcl, ``make eco``) reads the routed and filled database with the flow's
extraction for each corner; on ``trial18`` it read setup +6.2 ps and hold +0.6 ps, the figures of ``so-trial18``.
Since commit 0b01b4a it also repairs hold without new cells: on each path under 8 ps of hold, one data cell a pass
takes its slower twin of the same size and pins (SLVT to LVT, LVT to RVT), the one with the most setup slack at its
output and only with 25 ps of it. On a copy of ``trial18``'s filled database, 28 cells in the first pass and 11 in
the second took hold at FF from +0.6 to +6.1 ps, with setup unchanged at +6.2 ps; the third pass found no cell to
take. The path left at +6.1 ps runs from ``u_apb_regs.cfg_rl[1]`` through two RVT gates to
``u_read_path.slot_wait[1]``, whose clocks lie 82 ps apart at FF, so only the tree can give it more. A first
version of the pass crashed the timer by reading a path after a swap; the setup and hold passes now read every
path's cells before they swap.

On ``trial25`` the same session read hold +2.8 ps before its swaps and +8.1 ps after 17 of them, but sign-off
(``so-trial25``) read +1.6 ps in ``func`` at FF, at the fill data inputs ``bl_fill_data``. Those inputs' hold
budgets follow the clock's mean arrival, and with both corners loaded the fast corner's budgets took the slow
corner's latency, so the session saw those paths with more slack than they have; the worst path on ``trial18``
was between registers, where the two agree. Since commit f4ddbd7 the stage runs three sessions: the setup swaps
with both corners, which also list the cells with 25 ps of setup slack at their output; the hold swaps among those
cells in a session of the fast corner alone; and a check with both corners that takes back any swap leaving setup
under 5 ps. On a copy of ``trial25``'s filled database the fast session read setup +117.8 ps at FF, sign-off's
figure, and hold +0.8 ps before and +8.0 ps after 29 swaps in three passes; the check took none back. Run again in
``trial25``'s own build (``make eco``) it made the same 29 swaps, and sign-off's ``parasitics`` and ``slack`` on the
result (run ``hold-25``) read hold at FF +8.8 ps in ``func``, +8.1 ps in ``capture`` and +8.9 ps in ``shift``,
at least +13.6 ps at SS and TT, and setup unchanged at +47.7 ps.

Routed trial25
--------------

``trial25`` (runs/runs.rst) took ``trial14``'s placed database through the flow of commit e58057f at 8 threads:
resistance-aware global routing in 39 minutes with no overflow, setup +36.6 ps and hold +3.6 ps after its repairs
on global-route parasitics; detailed routing in 56 minutes at up to 31.2 GB, with no violation left (652,855 um of
wire). The ECO stage read setup +47.7 ps and hold +2.8 ps with the flow's extraction for each corner, and its hold
passes took 9, 6 and 2 cells to a slower threshold, which left hold at +8.1 ps and setup at +47.7 ps. The picture
is runs/trial25-routed.png, drawn by the flow's final report.

``make report-clocks`` on the final database, with the flow's own extraction (not sign-off's), passed in every mode
and corner:

==========================================  ===============  ===============  ===============
``func``, flow's extraction                 SS               TT               FF
==========================================  ===============  ===============  ===============
``ck_dev`` insertion                        256.2 to 304.0   199.1 to 242.4   167.6 to 213.5
``ck_dev`` skew                             47.9 ps          43.3 ps          46.0 ps
``ck_bs`` insertion                         215.7 to 239.3   167.5 to 187.9   142.1 to 160.8
``ck_bs`` skew                              23.6 ps          20.4 ps          18.7 ps
Data macro clock pins from their registers  -1.2 ps          +0.9 ps          +2.1 ps
==========================================  ===============  ===============  ===============

Against ``trial22`` routed (266.3 to 390.2 ps on ``ck_dev`` at SS), the late end came in by 86 ps; between the two
the flow changed in the resistance-aware routing and the clusters held within 24 um of their centroid.

``signoff run`` on that build (run ``so-trial25``, without ``lock``, since the work tree did not stand beside the
project's folder) gave SIGNOFF FAIL on ``clocks`` alone among the design's checks, with ``rebuilt`` and ``record``
failing as they must on a trial; 26 checks passed, among them ``slack`` in every mode and corner, ``power``,
``ir``, ``electrical``, ``drc``, ``lvs``, ``routing``, ``gatesim``, ``mutants``, ``equiv`` and ``constrained``.
Figures are estimates on the SRAMs' typical views.

===========================================  =========================  ==================================
Figure                                       ``signoff-7`` (1.2)         ``so-trial25``
===========================================  =========================  ==================================
Power at TT on the workload                  113.0 mW                   93.9 mW
  flops / clock tree / other logic           23.5 / 15.2 / 8.5 mW        10.2 / 9.7 / 9.9 mW
  macros with their allowance / leakage      64.1 / 1.6 mW              64.1 / 1.5 mW
Setup, worst mode and corner                 +10.1 ps                   +47.7 ps (``func``, SS)
Hold at FF, ``func`` / ``capture``           +1.0 ps                    +1.6 / +1.0 ps, at ``bl_fill_data``
Hold in ``shift``, worst corner              met                        +8.9 ps (FF)
Clock pin slew at TT                         47.3 ps                    64.9 ps, 17 of 15,899 pins over 60
Port skew, ``ck_dev`` at SS                  within 44.5 ps             14.7 ps
IR drop, VDD / VSS                           2.14%                      2.01% / 1.75%
Wire                                         984,141 um                 652,860 um
Cells (synthesis / placed) and cell area     77,140 / 86,137            54,489 / 71,386, 11,094 um2
===========================================  =========================  ==================================

The 17 clock pins over 60 ps (61 to 65 ps) all lie behind five gate copies that the stage sizing took down to
``ICGx1`` with two to four registers each; since commit e7ac0ba ``ICGx1`` serves one register at most, which has
not been run. The hold misses of the project's 6 ps are the fill data inputs, whose budgets the ECO session read
with the slow corner's latency; the ECO stage of commit f4ddbd7 took them to +8.1 ps at worst (``hold-25``,
section above). The 91 gates cover 11,432 of the 15,899 flops (``make
power-split`` on the run).

Open
----

- Skew with margin on the routed layout: 90.6 ps on ``ck_dev`` at SS in ``so-trial18`` against at most 70 ps; the
  tree step balances on placement estimates that read 58.0 ps for the same tree.
- Clock pin slew: 189 register pins over 60 ps at TT in ``so-trial18``; on the routed ``trial22``, with the flow's
  extraction, only the registers behind three stages, one of them a stretched cluster.
- The merge of small clusters can stretch a cluster across 48 um and put one register far from its copy; such a
  register decided both the skew and the slew of the routed ``trial22``.
- Hold of at least +6 ps at FF in every mode: +0.6 ps in ``so-trial18``, with 19 endpoints under 6 ps in ``func``
  and ``capture`` and 12 more in ``shift`` besides the gate enables. The flow aims at 14 ps; the hold repair after
  the tree finished there with 10,801 buffers on ``trial18``'s tree and 11,156 on ``trial22``'s, and aimed at 20 ps
  on ``trial22``'s tree it stopped at its buffer limit (``trial24``). A hold ECO on the routed database, which the
  flow does not have, would take some 30 buffers.
- Setup at the copies' enables: +9.5 ps after the tree step's repair in ``trial18``, +6.2 ps at sign-off overall.
