# Pickaxe-MDM

Pickaxe-MDM is one GDDR7 channel of a memory-device model with on-die ECC, built for an emulator speed-bridge chip
that carries eight copies. It accepts the PHY's commands and write data on `ck_dev` (1.125 GHz), keeps the open row
of each of 16 banks in ten SRAM macros under a Hsiao (272,256) code, and returns corrected read data with its CRC and
a severity code. Rows are filled from, and written back to, the chip's backing DRAM over a 256-bit link on `ck_bs`
(1.0 GHz). A 32-bit APB4 port on `pclk` holds configuration, error injection and counters. The block is implemented
flat in ASAP7 and timed at the slow corner (SS, 0.63 V, 100 C).

![Placed pickaxe_mdm: data macro pairs along the north edge, check macros in the centre, logic coloured by unit](runs/placed.png)

The picture is the placed database of run `place-3` (runs/runs.rst), drawn by scripts/layout_picture.py. The eight
data macros stand in four pairs along the north edge, with each pair's registers in the channel between its two
macros (dark blue). The check macros sit in the centre above the read path (green). The bank state (orange) and
write path (pink) lie west next to the PHY pins, and the FIFOs (light blue) and fill engine (yellow) lie south and
east next to the link pins. Grey cells are combinational cells, which flat synthesis names by number rather than by
unit.

## Status

The design is not signed off. The RTL, the testbench, the models and the flow through detailed placement are in
place. A trial clock tree and global route (run `cts-1`) has been made, but no run has reached detailed routing or GDS. The RTL is not frozen.

| Work | State |
|---|---|
| Specification, interface, design review, reference model, Murphi models | done |
| RTL of every unit, macro wrappers and own macro models | done |
| Self-checking testbench (11 runs) and test-mode bench (5 runs), coverage and mutants | done, in CI |
| Constraints for `func`, `shift` and `capture`, flow through placement on the designed floorplan | done, in CI |
| Scan stitching per domain, scan shift simulation | open: flops are scan flops, chains not stitched |
| Clock tree, routing, GDS, `make signoff` in every mode and corner | open |
| Own scripts for skew, insertion, SLVT share at sign-off, clock slew, four-state reset check | open |
| RTL freeze, outline and pin order published | open |

Open items with their figures are listed in signoff/pending.

## Targets

Figures name the run that made them. Runs are listed in runs/runs.rst. Figures from layout rest on the SRAMs'
typical-only timing views, derated by 10%, and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Row-hit throughput | at least 16 bytes a `ck_dev` cycle (18 GB/s) | 16.0 | `test=workload`, signoff `bench` at commit 1ab94c1 |
| Read latency, command to first beat at the pins | at most 12 cycles | 12 at `RL` = 12, 8 at `RL` = 8 | `test=workload` and `test=latency`, same run |
| Row fill | at most 64 `ck_bs` cycles | 64 | `test=workload`, same run |
| Line and branch coverage | at least 90% | 99.6% and 97.9% | signoff `coverage` at commit fb4e02d |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff `mutants` at commit fb4e02d |
| Placed cells | about 48,000 planned | 75,690 | `place-3` |
| Setup at SS after placement | within 5% of each period | ck_dev +18.8 ps, ck_bs -5.9 ps | `place-3` |
| Utilisation at floorplan | 54% | 53.5% after the core is rounded to whole rows and sites | `place-3` |
| SLVT share | at most 35% of cells | 8.2% after placement | `place-3` |
| Setup and hold in every mode at SS and FF with OCV | met | not measured yet (no routed layout) | |
| Skew within `ck_dev` and `ck_bs` | at most 80 ps | 33.5 and 47.3 ps at SS after a trial tree, estimate | `cts-1` |
| Insertion delay, pin to flop | at most 350 ps | 467 ps (`ck_dev`) and 356 ps (`ck_bs`) means at SS after a trial tree, missed | `cts-1` |
| Static IR drop per rail | at most 3% | not measured yet | |
| Scan chains per domain, two pulses per capture | no chain crosses a domain | clock controller simulation passes (`make test-occ`), chains not stitched | |

`FIFO_DEPTH` is 7, the smallest depth that sustains one fill beat per `ck_bs` cycle (Pickaxe-MDM specification,
section FIFO depth). At that depth the design synthesises to about 77,000 cells against the 44,000 estimated in the
plan, mainly because the per-pair fill queues, the pair channel registers and the FIFO storage hold 15,800 flops.
The planned size is therefore corrected to about 80,000 placed cells. The locked limits give `cells = 96000`, which
is not the plan's 48,000 either, and the size check passes under both.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, timers, address map, code, CRC, resets, clocking, floorplan, and the derivation of the main sizes and margins |
| doc/interface.rst | ports, commands, codes, registers, resets, and outcomes where requests meet |
| doc/design_review.rst | cases found in the plan, their fixes and the tests that cover them |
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
floorplan and scan targets (scripts/check_floorplan.py) and runs `signoff run --early` on it. A CI run took 40
minutes on this machine, over the 20 minutes aimed at, because synthesis and global placement of 76,000 cells take
30 of them.

Outside CI: `make formal` proves the FIFO pointers and flags at depths 4, 6 and 7 (about 30 minutes), `make model`
runs the Murphi models (about 2 minutes), and `make report-place` builds and reports the placed design.
