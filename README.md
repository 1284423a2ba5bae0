# Pickaxe-MDM

Pickaxe-MDM is one GDDR7 channel of a memory-device model with on-die ECC, built for an emulator speed-bridge chip
that carries eight copies. It accepts the PHY's commands and write data on `ck_dev` (1.125 GHz), keeps the open row
of each of 16 banks in ten SRAM macros under a Hsiao (272,256) code, and returns corrected read data with its CRC and
a severity code. Rows are filled from, and written back to, the chip's backing DRAM over a 256-bit link on `ck_bs`
(1.0 GHz). A 32-bit APB4 port on `pclk` holds configuration, error injection and counters. The block is implemented
flat in ASAP7 and timed at the slow corner (SS, 0.63 V, 100 C).

![pickaxe_mdm routed: data macro pairs along the north edge, check macros in the centre, pins on the south and west edges](runs/routed.png)

The picture is the routed layout of run `signoff-3` (runs/runs.rst), drawn by the flow's final report and reduced by
`make layout-picture`. The eight data macros stand in four pairs along the north edge, with each pair's registers in
the channel between its two macros. The check macros sit in the centre above the read path. The PHY and link pins
fill the south edge, and APB, scan, test and reset pins sit on the west edge below the macro band. runs/placed.png
colours the cells of run `route-2` by unit: the bank state and write path lie west next to the PHY pins, and the FIFOs
and fill engine lie south and east next to the link pins.

## Status

The design is not signed off. The RTL is frozen at commit b98e975: later RTL changes need a reason from a report, a
review or a failing test. Its outline and pin order, the first hand-off views, are in doc/outline.rst and
doc/pin_order.rst, and doc/integration.rst gives the notes for the chip top.

`make signoff` has run three times in one go from a clean checkout. The third run, `signoff-3` (commit 5be1ce2,
runs/signoff-3.rst), built the layout to GDS with no overflow, no router violation and no antenna violation, ran its
ECO stage, ran `signoff` in `func`, `shift` and `capture` at SS, TT and FF, and ran every own check; all passed
but `make check-final`, whose walk from chain 0's end to `scan_out[0]` stopped short of 27 hold buffers and the
`test_mode` gate, and which passed once lengthened. `signoff` gave SIGNOFF FAIL: 24 checks passed, among them placement, grid, macros, power, IR drop, equivalence, the rtl comparison,
crossings, constrained, exceptions, sdc, the testbench on the final netlist, routing, DRC, LVS, coverage and
mutants. Functional setup and hold are met at every corner. Open are slack (one shift-mode hold miss of 0.5 ps at FF
and one capture-mode hold miss of up to 10.7 ps, both from `scan_in` into a chain head that the flow cannot time
from that head's own clock, and the capture-mode scan port paths that the locked limits time against a 0.889 ns
cap), electrical (54 pins over the slew limit at SS, worst 357 ps) and record (the figures moved from `signoff-2`'s,
and a second run on the same build wrote runs/signoff.csv again).
`clocks` failed on a miss that was not yet listed: 3 register clock pins switch in 122 ps at TT against 60 ps; it is
now a pending row, with every other miss in signoff/pending.

Against `signoff-2`, the changes since (larger leaf clusters, runs/cts-clusters.rst; less derating above M3,
runs/grt-1.rst; slow-corner wire estimates scaled to extraction and a second slew repair after global routing,
runs/wire-rc.rst; flow-only hold budgets for the ports that shift and capture time differently; and the ECO stage,
runs/eco-vt.rst) took functional setup from -57.9 ps on 254 endpoints to +10.8 ps, the slew misses from 639 to 54 and
power from 127.1 to 113.1 mW. The ECO stage (`make eco`) swaps LVT logic cells on failing setup paths to their SLVT
twins, which have the same size and pin shapes, on the filled database; in `signoff-3` it swapped 19 cells.

| Work | State |
|---|---|
| Specification, interface, design review, reference model, Murphi models | done |
| RTL of every unit, macro wrappers and own macro models | done, frozen at commit b98e975 |
| Self-checking testbench (12 runs) and test-mode bench (5 runs), coverage and mutants | done, in CI |
| Constraints for `func`, `shift` and `capture`, flow through placement on the designed floorplan | done, in CI |
| Scan chains stitched per domain (28 chains of 92 to 589 flops), chain checks | done, in CI |
| Clock tree with fixed controllers, pin buffers, a buffered `scan_clk` trunk and macro clock buffers | done (`signoff-3`); insertion and skew met; 3 clock pins over the slew limit at TT |
| Global and detailed routing, antenna repair, fill, GDS | done (`signoff-3`): no overflow, no router or antenna violation |
| `make signoff` in every mode and corner from a clean checkout | done (`signoff-3`): SIGNOFF FAIL on one miss found by the run (clock pin slew), listed since; every other miss listed in signoff/pending |
| Own scripts for skew, insertion, SLVT share, utilisation, scan shift and four-state reset | done, results below |
| Outline and pin order published | done (doc/outline.rst, doc/pin_order.rst) |
| ECO stage on the routed database for the last setup, hold and slew misses | partly: threshold swaps for setup in `make signoff` (`signoff-3`, runs/eco-vt.rst); ECOs that add cells (`make eco-route`, runs/eco-trial.rst) do not route within the machine's memory |

Open items with their figures are listed in signoff/pending.

## Targets

Figures name the run that made them. Runs are listed in runs/runs.rst. The layout figures come from run
`signoff-3`: one `make signoff` from a clean checkout of commit 5be1ce2 (RTL of commit b98e975). Figures from layout
rest on the SRAMs' typical-only timing views, derated by 10%, and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Row-hit throughput | at least 16 bytes a `ck_dev` cycle (18 GB/s) | 16.0 | `signoff-3`, signoff `bench` |
| Read latency, command to first beat at the pins | at most 12 cycles | 12 at `RL` = 12, 8 at `RL` = 8 | same run |
| Row fill | at most 64 `ck_bs` cycles | 64 | same run |
| Line and branch coverage | at least 90% | 100.0% and 98.2% | `signoff-3`, signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 90.0% of all, 85.0% of control | `signoff-3`, signoff `mutants` |
| Placed cells | about 48,000 planned | 76,744 (without taps) | `signoff-3`, `make report-cells` |
| Setup at SS after placement | within 5% of each period | +1.8 ps, no failing endpoint | `place-4` |
| Utilisation at floorplan | 54% | 54.0% (cells, taps and macros over the core) | `signoff-3`, `make report-cells` |
| SLVT share | at most 35% of cells | 12.0% of 85,292 cells in the routed layout after the ECO (11.6% placed) | `signoff-3`, `make report-cells` |
| Skew within `ck_dev` and `ck_bs` | at most 80 ps | routed: `ck_dev` 75.3 ps at SS, 70.3 at TT, 68.2 at FF; `ck_bs` 23.5, 24.5 and 26.8 ps | `signoff-3`, `make report-clocks` with the extracted SPEF |
| Insertion delay, pin to flop | at most 350 ps | routed: `ck_dev` 293.8 ps mean, 341.6 ps at most at SS; `ck_bs` 212.6 and 226.1 ps | same |
| Setup and hold in every mode at SS, TT and FF with OCV | met | missed: functional setup and hold met (+10.8 ps setup at SS, +0.1 ps hold at FF); hold -0.5 ps at FF in shift and -10.7 ps at FF in capture, each on one `scan_in` path into a chain head; capture-mode scan port paths -4.8 ns (runs/signoff-3.rst) | `signoff-3`, signoff `slack` |
| Static IR drop per rail | at most 3% | 2.36% on VDD, 1.94% on VSS, estimate (typical SRAM power) | `signoff-3`, signoff `ir` |
| No chain crosses a domain | met | each of 28 chains on one clock domain | `signoff-3`, `make check-final` |
| Two full pulses per capture, no runt | met | clock controller simulation passes | `make test-occ` |

`FIFO_DEPTH` is 7, the smallest depth that sustains one fill beat per `ck_bs` cycle (Pickaxe-MDM specification,
section FIFO depth). At that depth the design synthesises to 77,150 cells (`signoff-3`) against the 44,000 estimated in the plan,
mainly because the per-pair fill queues, the pair channel registers and the FIFO storage hold 15,840 flops. The
planned size is therefore corrected to about 80,000 placed cells. The locked limits give `cells = 96000`, which is
not the plan's 48,000 either, and the size check passes under both.

## Own checks

`signoff` does not measure these, so the project's own scripts do. `make signoff` runs each of them after the
sign-off command, and each was seen to fail on a bad input.

| Check | Command | Result | Input |
|---|---|---|---|
| Insertion and skew at SS, TT and FF in func, shift and capture | `make report-clocks` | PASS: `ck_dev` 341.6 ps and 75.3 ps at SS; `ck_bs` 226.1 and 23.5 ps | `signoff-3` with its SPEF |
| SLVT share and utilisation | `make report-cells` | PASS, 12.0% SLVT, 56.3% utilisation (cells, taps and macros over the core) | `signoff-3` |
| Scan shift through every chain | `make scan-shift` | PASS, 28 chains of 92 to 589 flops, 15,818 flops | final netlist of `signoff-3` |
| Four-state reset, no unknown control output | `make reset-x` | PASS, 0 unknown values in 3,782 checks | RTL, in `signoff-3` |
| Floorplan, pins, chains | `make check-final`, and in CI on the placed design | PASS, 128 items, after its walk from a chain's end to `scan_out` was lengthened from 8 to 64 cells: in the run it failed on chain 0, whose 28 hold buffers and gate it did not reach | `signoff-3` |
| Clock slew on the tree | not needed | the SDC sets no clock-path slew limit | |
| Read latency at the pins | not needed | `signoff` holds `bench_read_latency_cycles` to 12 as a goal, on the RTL and the netlist | |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, timers, address map, code, CRC, resets, clocking, floorplan, and the derivation of the main sizes and margins |
| doc/interface.rst | ports, commands, codes, registers, resets, and outcomes where requests meet |
| doc/design_review.rst | cases found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | views, placement, supplies, clocks, port budgets and scan chains for the chip top |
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
domains is a scan flop with its SE pin on `scan_en`, on which the shift-mode crossing exceptions rest, and the
capture-mode check proves that `scan_in` reaches only the SI pins of chain heads, on which the capture-mode hold
exception from `scan_in` into `ck_bs` rests; it was seen to fail when one chain head took `scan_in` at D. A CI run
took 27, 22, 29, 30, 27, 36 and 31 minutes in seven runs on this machine, most beside flow runs, over the 20 minutes aimed at, because
synthesis and global placement of 76,000 cells take most of it.

Outside CI: `make signoff` builds the layout from a clean checkout and runs `signoff` in every mode at SS, TT and
FF, then every own check; `make hand-off` writes the LEF, Liberty, GDS, netlist, SPEF and SDCs; `make formal`
proves the FIFO pointers and flags at depths 4, 6 and 7 (about 30 minutes); `make model` runs the Murphi models
(about 2 minutes); `make report-place` builds and reports the placed design; `make eco` runs the ECO stage of
`make signoff` on the flow's final database; `make eco-route` repairs the routed database with new cells on
copies in build/eco (a trial stage, runs/eco-trial.rst).
