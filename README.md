# Pickaxe-MDM

Pickaxe-MDM is one GDDR7 channel of a memory-device model with on-die ECC, built for an emulator speed-bridge chip
that carries eight copies. It accepts the PHY's commands and write data on `ck_dev` (1.125 GHz), keeps the open row
of each of 16 banks in ten SRAM macros under a Hsiao (272,256) code, and returns corrected read data with its CRC and
a severity code. Rows are filled from, and written back to, the chip's backing DRAM over a 256-bit link on `ck_bs`
(1.0 GHz). A 32-bit APB4 port on `pclk` holds configuration, error injection and counters. The block is implemented
flat in ASAP7 and timed at the slow corner (SS, 0.63 V, 100 C).

![pickaxe_mdm routed: data macro pairs along the north edge, check macros in the centre, pins on the south and west edges](runs/routed.png)

The picture is the routed layout of run `route-2` (runs/runs.rst), drawn by the flow's final report and reduced by
`make layout-picture`. The eight data macros stand in four pairs along the north edge, with each pair's registers in
the channel between its two macros. The check macros sit in the centre above the read path. The PHY and link pins
fill the south edge, and APB, scan, test and reset pins sit on the west edge below the macro band. runs/placed.png
colours the cells of the same run by unit: the bank state and write path lie west next to the PHY pins, and the FIFOs
and fill engine lie south and east next to the link pins.

## Status

The design is not signed off. The RTL is frozen at commit b98e975: later RTL changes need a reason from a report, a
review or a failing test. Its outline and pin order, the first hand-off views, are in doc/outline.rst and
doc/pin_order.rst. The scan chains are stitched, the clock trees meet their targets in every mode and corner after
clock tree synthesis (run `cts-5`), and the own sign-off checks are in place. Run `route-2` took that tree through
global and detailed routing to a GDS with no router violation (runs/route-trial.rst). `signoff` on that layout, run by groups, passes placement, grid, macros, power, IR drop,
equivalence, crossings, the testbench on the final netlist, routing, DRC and LVS, and fails slack (-57 ps functional
setup, hold at scan ports, capture-mode scan port paths), electrical (the unbuffered `scan_clk` net, four ports without a buffer),
clocks (the controller flops on the bare clock pins, whose reset synchronisers count as port registers) and sdc (a
walk in the shift constraints that met an unconnected pin, since fixed). After routing the `ck_dev` tree misses its insertion and skew targets on a few leaves (runs/signoff-route2.rst). No
`make signoff` has yet been run in one go from a clean checkout.

| Work | State |
|---|---|
| Specification, interface, design review, reference model, Murphi models | done |
| RTL of every unit, macro wrappers and own macro models | done, frozen at commit b98e975 |
| Self-checking testbench (11 runs) and test-mode bench (5 runs), coverage and mutants | done, in CI |
| Constraints for `func`, `shift` and `capture`, flow through placement on the designed floorplan | done, in CI |
| Scan chains stitched per domain (28 chains of 92 to 589 flops), chain checks | done, in CI |
| Clock tree with fixed controllers, root buffers and macro clock buffers | done (run `cts-5`) |
| Global and detailed routing, antenna repair, fill, GDS | done (`route-2`): no overflow, no router or antenna violation |
| `make signoff` in every mode and corner | open: written; its checks were run by groups on `route-2`, with misses listed in signoff/pending |
| Own scripts for skew, insertion, SLVT share, utilisation, scan shift and four-state reset | done, results below |
| Outline and pin order published | done (doc/outline.rst, doc/pin_order.rst) |

Open items with their figures are listed in signoff/pending.

## Targets

Figures name the run that made them. Runs are listed in runs/runs.rst. The layout figures come from run `route-2`:
RTL of commit b98e975, flow scripts of commit 87709ce, judged with the sign-off configuration of commit 0c493ad and
the shift constraints before commit b07d91f. Figures from layout rest on the SRAMs'
typical-only timing views, derated by 10%, and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Row-hit throughput | at least 16 bytes a `ck_dev` cycle (18 GB/s) | 16.0 | signoff `bench` with the bench of the commit that adds the channel timer checks |
| Read latency, command to first beat at the pins | at most 12 cycles | 12 at `RL` = 12, 8 at `RL` = 8 | same run |
| Row fill | at most 64 `ck_bs` cycles | 64 | same run |
| Line and branch coverage | at least 90% | 100.0% and 98.2% | signoff `coverage`, same run |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff `mutants`, same run |
| Placed cells | about 48,000 planned | 76,176 | `place-4` |
| Setup at SS after placement | within 5% of each period | +1.8 ps, no failing endpoint | `place-4` |
| Utilisation at floorplan | 54% | 54.0% (cells, taps and macros over the core) | `place-4`, `make report-cells` |
| SLVT share | at most 35% of cells | 13.3% of 83,405 cells in the routed layout (10.0% placed) | `route-2`, `make report-cells` |
| Skew within `ck_dev` and `ck_bs` | at most 80 ps | routed: `ck_dev` 106.3 ps at SS and 85.0 ps at FF, missed; `ck_bs` 32.5 and 26.4 ps (49.1 and 20.3 ps at SS after the tree, `cts-5`) | `route-2`, `make report-clocks` with the extracted SPEF |
| Insertion delay, pin to flop | at most 350 ps | routed: `ck_dev` 312 ps mean, 389 ps at most at SS, missed on a few leaves; `ck_bs` 235 and 259 ps | `route-2`, same |
| Setup and hold in every mode at SS and FF with OCV | met | missed: functional setup -57 ps (505 endpoints), hold -45 ps (func) and -73 ps (shift) at scan ports, capture-mode scan port paths -4.5 ns (see runs/signoff-route2.rst) | `route-2`, signoff `slack` |
| Static IR drop per rail | at most 3% | 2.13% on VDD and 2.02% on VSS, estimate (typical SRAM power) | `route-2`, signoff `ir` |
| No chain crosses a domain | met | 23 chains on `ck_dev`, 4 on `ck_bs`, 1 on `pclk` | `place-4`, scripts/check_floorplan.py |
| Two full pulses per capture, no runt | met | clock controller simulation passes | `make test-occ` |

`FIFO_DEPTH` is 7, the smallest depth that sustains one fill beat per `ck_bs` cycle (Pickaxe-MDM specification,
section FIFO depth). At that depth the design synthesises to 77,028 cells against the 44,000 estimated in the plan,
mainly because the per-pair fill queues, the pair channel registers and the FIFO storage hold 15,848 flops. The
planned size is therefore corrected to about 80,000 placed cells. The locked limits give `cells = 96000`, which is
not the plan's 48,000 either, and the size check passes under both.

## Own checks

`signoff` does not measure these, so the project's own scripts do. `make signoff` runs each of them after the
sign-off command, and each was seen to fail on a bad input.

| Check | Command | Result | Input |
|---|---|---|---|
| Insertion and skew at SS, TT and FF in func, shift and capture | `make report-clocks` | FAIL: `ck_dev` 389 ps and 106 ps at SS; `ck_bs` passes; PASS at the tree step (`cts-5`) | `route-2` with its SPEF |
| SLVT share and utilisation | `make report-cells` | PASS, 13.3% SLVT, 56.1% utilisation (cells, taps and macros over the core) | `route-2` |
| Scan shift through every chain | `make scan-shift` | PASS, 28 chains of 92 to 589 flops, 15,826 flops | final netlist of `route-2` |
| Four-state reset, no unknown control output | `make reset-x` | PASS, 0 unknown values in 3,782 checks | RTL at commit 6f48fcc |
| Floorplan, pins, chains | `make check-final`, and in CI on the placed design | PASS | `route-2`, and `place-4` in CI |
| Clock slew on the tree | not needed | the SDC sets no clock-path slew limit | |
| Read latency at the pins | not needed | `signoff` holds `bench_read_latency_cycles` to 12 as a goal, on the RTL and the netlist | |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, timers, address map, code, CRC, resets, clocking, floorplan, and the derivation of the main sizes and margins |
| doc/interface.rst | ports, commands, codes, registers, resets, and outcomes where requests meet |
| doc/design_review.rst | cases found in the plan, their fixes and the tests that cover them |
| doc/outline.rst, doc/pin_order.rst | die, core and macro positions, and every port in order along its edge (generated by scripts/hand_off_views.py) |
| runs/runs.rst | the table of runs and the records of the runs that decided something |

## Tools

The project needs OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, sby with abc pdr, rumur (Debian) for `make model`, Python 3.11, and the sign-off command `signoff`,
which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Test command

    make ci

`.ci/run` installs the Debian packages that CI uses and runs this command. It runs `signoff run` with lock, design,
bench, coverage and mutants, the reference model's self-tests and the vector check, the macro-model and
clock-controller tests, and the flow through global placement, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply, then holds the placed design to the
floorplan and scan targets (scripts/check_floorplan.py: macros, halos, pin sides and layers, routing layers, 28
chains each in one domain and none ending on a synchroniser, at most 660 flops a chain) and runs `signoff run
--early` on it. The shift-mode constraint check also proves that every register of the shift
domains is a scan flop with its SE pin on `scan_en`, on which the shift-mode crossing exceptions rest. A CI run
takes about 40 minutes on this machine, over the 20 minutes aimed at, because synthesis and global placement of
76,000 cells take 30 of them.

Outside CI: `make signoff` builds the layout from a clean checkout and runs `signoff` in every mode at SS, TT and
FF, then every own check; `make hand-off` writes the LEF, Liberty, GDS, netlist, SPEF and SDCs; `make formal`
proves the FIFO pointers and flags at depths 4, 6 and 7 (about 30 minutes); `make model` runs the Murphi models
(about 2 minutes); `make report-place` builds and reports the placed design.
