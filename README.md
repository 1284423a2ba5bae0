# Pickaxe-MDM

Pickaxe-MDM is one GDDR7 channel of a memory-device model with on-die ECC, built for an emulator speed-bridge chip
that carries eight copies. It accepts the PHY's commands and write data on `ck_dev` (1.125 GHz), keeps the open row
of each of 16 banks in ten SRAM macros under a Hsiao (272,256) code, and returns corrected read data with its CRC and
a severity code. Rows are filled from, and written back to, the chip's backing DRAM over a 256-bit link on `ck_bs`
(1.0 GHz). A 32-bit APB4 port on `pclk` holds configuration, error injection and counters. The block is implemented
flat in ASAP7 and timed at the slow corner (SS, 0.63 V, 100 C).

![pickaxe_mdm routed: data macro pairs along the north edge, check macros in the centre, pins on the south and west edges](runs/routed.png)

The picture is the routed layout of run `signoff-6` (runs/runs.rst), which `signoff-7` repeats pixel for pixel for release 1.2, drawn by the
flow's final report and reduced by `make layout-picture`; runs/signoff-8-routed.png is the same view of `signoff-8`,
which `signoff-9` and `signoff-10` repeat. The eight data macros stand in four pairs along the north
edge, with each pair's registers in the channel between its two macros. The check macros sit in the centre above the
read path. The PHY and link pins fill the south edge, and APB, scan, test and reset pins sit on the west edge below
the macro band. runs/placed.png colours the cells of run `route-2` by unit: the bank state and write path lie west
next to the PHY pins, and the FIFOs and fill engine lie south and east next to the link pins.

## Status

Release 1.3, which adds clock gates, spare cells and hold margin, is signed off at commit c4348c3, whose `make
signoff` (run `signoff-10`, runs/signoff-10.rst) gave **SIGNOFF PASS**; commit c4348c3 rebuilds its layout and
views, and the commits after it change records and documents only. Of the release's own aims, hold of at least
+6 ps at FF is not met (+2.3 ps, `hold-6ps` in signoff/pending), and signoff/pending lists the other open items.
Release 1.2 is commit c86ddf0.

Run `signoff-10` was one `make signoff` of a clean clone of commit 0fa8dbf, beside the project's folder so that
`signoff`'s `lock` check applies, moved to commit c4348c3 during detailed routing (c4348c3 changes no flow input:
only the `shift` and `capture` constraints, the chip top's constraints, the flat and top sessions of `check-top`,
runs/signoff.csv and documents). It lays out the RTL of commit bc96964, which mends four faults of the bank state (a
write-back lost when a PRE met its write's CRC check, the link stopped by two tentative PREs of one bank, a late
write dirtying the next row, and the channel timer one cycle long after saturating), on the gated flow of release
1.3, and repeats the layout of runs `signoff-8` and `signoff-9` exactly (DEF and netlist equal). Its sign-off gave
**SIGNOFF PASS**: 30 checks passed, `lock`, `rebuilt`, `record`, `crossings`, `sdc`, `slack` (setup +60.2 ps,
hold +2.3 ps at FF), `clocks`, `electrical`, `drc`, `lvs`, `gatesim` and `ir` among them, and `frozen`, `antenna`,
`levels` and `faults` had nothing to judge. Every own check passed, `check-top` too, and the run ended with status 0 after 3 hours 48
minutes.

`scan_en` has the scan ports' budget in `shift` and `capture`, 0 to 5 ns from the mean `scan_clk` arrival: the
tester moves it only in a cycle in which `scan_clk` gives no pulse, so setup is timed to the next rising edge and
hold to the skipped one (doc/integration.rst, Port budgets). In `signoff-10` it meets setup by at least 111.2 ps
and hold by at least 26.9 ps in both modes at SS and FF (the flat sessions of `check-top`).

What release 1.3 has:

| Part | State |
|---|---|
| Where the power of release 1.2 goes, by unit and kind, and how often each register group loads | done (runs/power-split.rst, `make power-split`): flops 23.5 mW, clock tree 15.1 mW, macros 64.1 mW of 113.0 |
| Clock gates inferred in synthesis from the load enables, test pin on `scan_en` after synthesis | done (runs/clock-gates.rst): 91 gates over 11,432 of 15,840 flops, 9.5% less cell area; the write and read path stages and the pair outputs have no load enable in the RTL and are not gated |
| Chain stitching, shift domains, constraint proofs, floorplan and chain check, scan shift simulation and clock report through the gates | done, each seen to fail on a bad input; in CI on the placed design |
| Clock tree through the gates | met in release 1.3 (`signoff-10`, the layout of `signoff-8`) and in `trial26`: `trial26` (commit f8fde5e, the RTL before bc96964) passed sign-off's `clocks`, `slack` and `electrical` alone (`so-trial26`: clock pin slew 49.2 ps at TT, setup +42.0 ps, hold +6.0 ps), and `signoff-8` passed `clocks` with 54.1 ps at TT and `ck_dev` port skew of 14.9 ps at SS; `make report-clocks` on `signoff-8` reads `ck_dev` 263.5 to 304.6 ps at SS (41.1 ps of skew) and `ck_bs` 207.8 to 229.1 ps. The tree is built over gate copies, register buffer pairs and the macros' clock buffers as sinks (runs/clock-gates.rst), with `ICGx1` kept to one register (commit e7ac0ba) |
| Spare cells: 877 in 48 groups, 1.24% of the 70,978 placed cells of `signoff-8`, and the committed map (flow/spares.tsv) | done at placement and counted apart by the checks; each domain's spare flops only where its registers are. The map is written from the final layout of `signoff-8`, since the RTL of bc96964 moved which domains are near each group; the map of `trial14` named flops that the new placement gives other domains, and failed CI on commit f6d31f7 (run `ci-26`) |
| The ID value's low byte from eight kept tie cells | done (rtl/mdm_tie_cell.sv, `make check-id-ties`), with `mdm_apb_regs` proved equal at every output to its frozen version (`make formal`, complete) |
| Port buffers at every scan input, macro clock feed chosen at FF, clock wires with 15% more capacitance at FF, hold aimed at 14 ps | in the flow and routed in `trial18`; the macro clock buffers are now sinks of the tree whose size is chosen at FF within 40 ps at SS, because feeds hung on the built tree slowed the registers below them (runs/clock-gates.rst) |
| Power at most 100 mW | 94.1 mW at TT on the unchanged workload in `signoff-8`, estimate (typical SRAM views): flops 10.3, clock tree 9.6, other logic 10.2, macros 64.1, leakage 1.5 mW, against 113.0 mW in `signoff-7`; in release 1.3 by `signoff-10` on the same layout, 94.1 mW |
| Hold at least +6 ps at FF | not met in `signoff-8`, `signoff-9` or `signoff-10`: +2.3 ps at FF in `capture` (`phy_wdata[3]`), after the ECO stage swapped 211 cells to a slower threshold and left 3 endpoints under its 8 ps aim with both corners loaded. `trial26` read +6.0 ps (`so-trial26`) and `trial25` +8.1 ps after the ECO stage of commit f4ddbd7 (`hold-25`) |
| The release's sign-off run | `signoff-10`, `make signoff` of a clean clone of the release commit c4348c3 (moved to it from 0fa8dbf during detailed routing): SIGNOFF PASS |

Release 1.2 is commit c86ddf0, whose `make signoff` rebuilds its layout and views; the commits after it up to 3fbae36
add records and documents only. Run `signoff-7` gave its verdict (runs/signoff-7.rst): `make signoff` of a clean clone of commit
53e4c62, beside the project's folder so that `signoff`'s `lock` check applies, moved to commit c86ddf0 during
detailed routing, ran once to its end and gave **SIGNOFF PASS**: 30 checks passed, `lock`, `rebuilt` and `record`
among them. Commit c86ddf0 changes no flow input, only the views' scripts, the views and documents, so every step
after the move read its files. The run repeated the layout of run `signoff-6` exactly: DEF, netlist and extraction
are equal, and the GDS is equal but for its time stamps. In that layout every port buffer stands at its pin
(runs/port-buffers.rst). Commit d2af19b, named release 1.2 before, has the same layout with the earlier views, on
which the one-instance top read `scan_in[26]` up to 21.5 ps off the layout; its verdict came from a second sign-off
run on `signoff-6`'s build (`record-6`, runs/signoff-6.rst).

The timing models carry the block's port timing (runs/views-ports.rst, runs/views-drive.rst): setup and hold with
the block's 5% derates, counted from the pin behind the budgets' driver, an early twin of each model with the
earliest clock-to-output delays, and the budgets' driver slew on the clock pins while they are written. The top's
constraints give the two bounds that a model cannot hold (doc/integration.rst, Top on the views). The views of
commit d2af19b counted setup and hold from the first cell behind each pin, and the one-instance top on them read
`scan_in[26]`, the one input without a buffer at its pin, up to 21.5 ps off the layout. The views committed since
run `views-4` take the budgets' driver delay into each model pin off the figures, which count from that driver on
the extracted net, and on the release's layout `make check-model` passes at SS, TT and FF with the early arcs, and
`make check-top` passes in every mode at SS and FF: every port's setup and hold slack lies within 2.7 ps of the
layout's, `scan_in[26]` within 0.8 ps. The hand-off of `signoff-7` wrote every view equal to the committed one.

Earlier releases are named by their commits, since tags are not in the repository. Release 1.1 is commit d98e884,
whose `make signoff` rebuilds its layout (run `signoff-5`, the same layout as `signoff-4`) and its views; release 1.0
is commit c15d406, with the views of `signoff-4` (runs/release-1.0.rst).

The RTL is frozen at commit b98e975: later RTL changes need a reason from a report, a review or a failing test. One
was made for release 1.3: the ID value's low byte comes from tie cells of its own, after scripts/check_id_ties.py
failed on every bit of the gated netlist, where synthesis had folded the constant into the read logic. Commit bc96964 changed rtl/mdm_bank_state.sv for four faults, each shown by a run of tests/bank_rules_tb.sv that fails before it and passes after it (runs/signoff-8.rst). The outline and pin order of the RTL freeze (doc/outline.rst, doc/pin_order.rst) are unchanged, and
doc/integration.rst gives the notes for the chip top.

In `signoff-4`, which `signoff-5` repeats, the layout closed every miss of `signoff-3`, each with a short record
under runs/:

| Class | `signoff-3` | `signoff-4` and `signoff-5` | Record |
|---|---|---|---|
| Capture-mode scan port paths | -4.45 to -4.77 ns on 27 inputs and 27 outputs | bounded by one `scan_clk` period, met | runs/scan-ports.rst |
| Hold from `scan_in` into the `pclk` and `ck_bs` chain heads | -10.7 ps (capture, FF), -0.5 ps (shift, FF) | met; each port timed against its chain's clock | runs/scan-ports.rst, runs/port-budgets.rst |
| Clock pin slew at TT | 3 pins at 122.45 ps, limit 60 ps | 47.3 ps at worst | runs/clock-leaves.rst |
| Slew at SS, TT and FF | 54, 22 and 47 pins over 320 ps | none, worst 288 ps at SS | runs/slew-classes.rst |
| Record | moved from `signoff-2` | written from `signoff-4`'s build by `record-4`, and equal to `signoff-5`'s figures | runs/signoff-4.rst, runs/signoff-5.rst |

| Work | State |
|---|---|
| Specification, interface, design review, reference model, Murphi models | done |
| RTL of every unit, macro wrappers and own macro models | done, frozen at commit b98e975 |
| Self-checking testbench (12 runs) and test-mode bench (5 runs), coverage and mutants | done, in CI |
| Bank-rule bench, tests/bank_rules_tb.sv (5 runs: `pre_at_commit`, `two_tentative`, `late_write`, `channel_saturation`, `stale_slot`) | done, in CI and in `make signoff` as an extra bench of `signoff`'s `coverage` and `mutants` checks, which fail on a run of it that fails (seen with an unknown test name); the first four fail on the RTL before bc96964, `stale_slot` fails on mutant 93 (runs/signoff-8.rst) |
| Constraints for `func`, `shift` and `capture`, flow through placement on the designed floorplan | done, in CI |
| Scan chains stitched per domain (28 chains of 92 to 589 flops), chain checks | done, in CI |
| Clock tree with fixed controllers, pin buffers, a buffered `scan_clk` trunk, macro clock buffers and no leaf across a macro | done (`signoff-6`, `signoff-7`): insertion, skew and clock pin slew met; the macro clock feed is chosen at SS only (runs/port-buffers.rst) |
| Port buffers at their pins | done (`signoff-6`, `signoff-7`): 1,014 moved after global placement; `scan_in[26]` has none, and the views carry its 27.9 fF wire for the budgets' driver (runs/views-drive.rst) |
| Global and detailed routing, antenna repair, fill, GDS | done (`signoff-6`, repeated by `signoff-7`): no overflow, no router or antenna violation |
| `make signoff` in every mode and corner from a clean checkout | done (`signoff-7`): SIGNOFF PASS with `lock`, `rebuilt` and `record`, in one run of a clean clone moved to the release commit during detailed routing; for the RTL of bc96964, release 1.3, `signoff-10` gave SIGNOFF PASS (`signoff-9` had given SIGNOFF OPEN on `scan_en`'s window) |
| ECO stage on the routed database | threshold swaps for setup in `make signoff`; 4 cells in `signoff-6` and `signoff-7`; ECOs that add cells (`make eco-route`, runs/eco-trial.rst) do not route within the machine's memory |
| Hand-off views (`make hand-off`) and their acceptance checks | done: LEF, seven Liberty models and their early twins committed in views/ and held by `rebuilt`; the committed views are those of `views-8`, which `signoff-9` and `signoff-10` wrote again equal; abstract, model and top checks pass in `signoff-10` (release 1.2's views came from `views-4`, in `signoff-7`) |
| Own scripts for skew, insertion, SLVT share, utilisation, scan shift, four-state reset and the clock controllers on the final netlist | done, results below |

Open items with their figures are listed in signoff/pending.

## Targets

Figures name the run that made them. Runs are listed in runs/runs.rst. The release 1.2 figures come from run
`signoff-7` (release 1.2, commit c86ddf0, whose flow inputs are those of commit 93e49bc; RTL of commit b98e975),
which repeats the layout of `signoff-6`; its `record` check held the sign-off figures equal to those that `record-6`
wrote on `signoff-6`'s build, and its own checks gave `signoff-6`'s figures. The last column comes from run
`signoff-10` (runs/signoff-10.rst, release 1.3), signoff's checks and `make signoff`'s own checks, on the layout of
the RTL of commit bc96964 with the gated flow; its `record` check held its figures equal to runs/signoff.csv, which
`record-8` wrote on the same layout and `record-10` renewed for the timing checks with `scan_en`'s window. Figures from layout rest on the SRAMs'
typical-only timing views, derated by 10%, and are estimates.

| Target | Required | Release 1.2 | Run | `signoff-10` (release 1.3, commit c4348c3) |
|---|---|---|---|---|
| Row-hit throughput | at least 16 bytes a `ck_dev` cycle (18 GB/s) | 16.0 | `signoff-7`, signoff `bench` | 16 |
| Read latency, command to first beat at the pins | at most 12 cycles | 12 at `RL` = 12, 8 at `RL` = 8 | same run | 12 |
| Row fill | at most 64 `ck_bs` cycles | 64 | same run | 64 |
| Line and branch coverage | at least 90% | 100.0% and 98.2% | `signoff-7`, signoff `coverage` | 100.0% and 98.5% (98.2% by the main testbench alone) |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30 (90%) and 19 of 20 (95%), by the main testbench alone | `signoff-7`, signoff `mutants` | 28 of 30 (93.3%) and 19 of 20 (95%); 93.3% and 90% by the main testbench alone |
| Placed cells | about 48,000 in the requirements; about 80,000 as planned since trial synthesis | 77,525 placed without taps, 86,137 in the routed layout | `signoff-7`, `make report-cells` | 56,832 placed without taps, 70,978 in the routed layout |
| Die area | at most 45,539 um2 (260.280 x 174.960 um at 54% starting utilisation) | 45,539 um2 | `signoff-7`, signoff `goals` | 45,539 um2 |
| Setup at SS after placement | within 5% of each period | +1.8 ps, no failing endpoint | `place-4` | not read in this run |
| Utilisation at floorplan | 54% | 54.1% (cells, taps and macros over the core) | `signoff-7`, `make report-cells` | 49.1% (signoff/pending, `start-utilisation`) |
| SLVT share | at most 35% of cells | 12.2% of 86,137 cells in the routed layout (11.5% placed) | `signoff-7`, `make report-cells` | 13.4% of 70,978 cells in the routed layout (13.5% placed) |
| Skew within `ck_dev` and `ck_bs` | at most 80 ps | routed: `ck_dev` 66.7 ps at SS, 62.4 at TT; `ck_bs` 26.4 and 26.0 ps | `signoff-7`, `make report-clocks` with the extracted SPEF | `ck_dev` 41.1 ps at SS, 42.0 at TT; `ck_bs` 21.3 and 18.3 ps |
| Insertion delay, pin to flop | at most 350 ps | routed: `ck_dev` 293.2 ps mean, 331.2 ps at most at SS; `ck_bs` 211.2 and 226.7 ps | same | `ck_dev` 281.7 ps mean, 304.6 ps at most at SS; `ck_bs` 216.2 and 229.1 ps |
| Setup and hold in every mode at SS, TT and FF with OCV | met | met: setup +10.1 ps (`func` and `capture`, SS), hold +1.0 ps (FF, into a scan flop's SI) | `signoff-7`, signoff `slack` | met: setup +60.2 ps (`func` and `capture`, SS), hold +2.3 ps (`capture`, FF, `phy_wdata[3]`) |
| Port budgets of the scan ports (`scan_*`), `shift` and `capture` | 0 to 5 ns against `scan_clk` | met (`scan_en` held by case analysis, not timed) | `signoff-7`, signoff `sdc` and `slack` | met, `scan_en` timed too: setup 111.2 ps, hold 26.9 ps |
| Slew, capacitance and clock pin slew | met | met: 0 pins over, worst 305 ps at SS; clock pins 47.3 ps at TT | `signoff-7`, signoff `electrical` and `clocks` | met: 0 pins over, worst 283.7 ps at SS; clock pins 54.1 ps at TT |
| Static IR drop per rail | at most 3% | 2.14% on VDD, 1.78% on VSS, estimate (typical SRAM power) | `signoff-7`, signoff `ir` | 1.99% on VDD, 1.81% on VSS, estimate |
| Power | not bounded | 113.0 mW at TT with the workload's activity, estimate | `signoff-7`, signoff `power` | 94.1 mW at TT, estimate |
| No chain crosses a domain | met | each of 28 chains on one clock domain | `signoff-7`, `make check-final` | each of 28 chains on one clock domain |
| Two full pulses per capture, no runt | met | met on the RTL and on the final netlist at SS and FF | `make test-occ`, `make test-occ-netlist` in `signoff-7` | met on the RTL and on the final netlist at SS and FF |

Skew and insertion keep at least 10 ps of margin (13.3 ps of skew and 18.8 ps of insertion on `ck_dev` at SS).
Against release 1.1, setup lost 4.4 ps and `ck_dev`'s skew grew by 6.0 ps, while the hold at the data macros' write
data went from +1.0 to +11.5 ps at FF (runs/signoff-6.rst).

`FIFO_DEPTH` is 7, the smallest depth that sustains one fill beat per `ck_bs` cycle (Pickaxe-MDM specification,
section FIFO depth). At that depth the design synthesises to 77,140 cells (`signoff-5`) against the 44,000 estimated
in the plan, mainly because the per-pair fill queues, the pair channel registers and the FIFO storage hold 15,840
flops. The planned size was therefore corrected to about 80,000 placed cells at trial synthesis
(runs/trial-netlist.rst), which the specification and the size limit now state; the requirements' 48,000 stays in
the table beside it.

## Own checks

`signoff` does not measure these, so the project's own scripts do. `make signoff` runs each of them after the
sign-off command, and each was seen to fail on a bad input.

| Check | Command | Result in `signoff-7` |
|---|---|---|
| Insertion and skew at SS, TT and FF in func, shift and capture | `make report-clocks` | PASS: `ck_dev` 331.2 ps and 66.7 ps at SS; `ck_bs` 226.7 and 26.4 ps; macro clock pins 15.5 ps ahead of their registers' mean |
| SLVT share and utilisation | `make report-cells` | PASS, 12.2% SLVT, 56.6% utilisation after routing (cells, taps and macros over the core) |
| Scan shift through every chain | `make scan-shift` | PASS, 28 chains of 92 to 589 flops, 15,818 flops, on the final netlist |
| Four-state reset, no unknown control output | `make reset-x` | PASS, 0 unknown values in 3,782 checks (RTL) |
| Floorplan, pins, chains | `make check-final`, and in CI on the placed design | PASS, 128 items |
| Clock controllers, RTL | `make test-occ` | PASS |
| Clock controllers on the final netlist with SS and FF delays | `make test-occ-netlist` | PASS at both corners: two full-width pulses in each of 12 captures per controller, no runt over 49 switches, 200 of 200 shift pulses |
| Abstract against the GDS and the database | `make check-abstract` (in `make check-views`) | PASS, 23 items: pins in name, layer, edge, position and order; obstructions over every routed shape on M1 to M7 |
| Timing models and early twins against the nominal layout, port by port | `make check-model` (in `make check-views`) | PASS at SS, TT and FF: 5,976 figures each, none outside 1% or 2 ps, largest difference -0.94 ps |
| One-instance top on the LEF and models, in every mode at SS and FF | `make check-top` (in `make check-views`) | PASS in every mode at SS and FF: every port's setup and hold slack within 5 ps of the layout's, largest difference -2.7 ps (`rst_bs_n` setup at SS), `scan_in[26]` +0.8 ps; no negative slack on the views |
| Read latency at the pins | not needed | `signoff` holds `bench_read_latency_cycles` to 12 as a goal, on the RTL and the netlist |
| The ID value's low byte on eight tie cells of its own | `make check-id-ties`, and in CI on the placed design | new for release 1.3, not in `signoff-7`: PASS, 8 of 8 bits, on `trial1`'s placed database |

`make signoff` of run `signoff-7` ran every own check after its sign-off run, and every one passed, with the
figures of `signoff-6`'s build and of run `views-4` (runs/signoff-7.rst); the run ended with status 0 after 6 hours
2 minutes. `make signoff` of run `signoff-10` ran them all on the layout of the RTL of
commit bc96964, and every one passed (runs/signoff-10.rst): `ck_dev` 304.6 ps and 41.1 ps at SS, `ck_bs` 229.1 and
21.3 ps, 13.4% SLVT, 28 chains of 15,833 flops shifted, 0 unknown values in 3,782 reset checks, both clock
controllers at SS and FF, `check-model` with 0 of 5,976 figures outside at each corner, and `check-top` in every
mode at SS and FF with every port within 3.1 ps of the layout.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, timers, address map, code, CRC, resets, clocking, floorplan, and the derivation of the main sizes and margins |
| doc/interface.rst | ports, commands, codes, registers, resets, and outcomes where requests meet |
| doc/design_review.rst | cases found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | views and their acceptance, placement, supplies and the IR share, clocks, port budgets, test protocol and scan chains for the chip top |
| views/ | the LEF abstract and the Liberty models of the release, written by `make hand-off` (generated files) |
| doc/outline.rst, doc/pin_order.rst | die, core and macro positions, and every port in order along its edge (generated by scripts/hand_off_views.py) |
| runs/runs.rst | the table of runs and the records of the runs that decided something |

## Tools

The project needs OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, sby with abc pdr, rumur (Debian) for `make model`, Python 3.11, and the sign-off command `signoff`,
which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Test command

    make ci

`.ci/run` installs the Debian packages that CI uses and runs this command. It runs, side by side at pinned thread
counts, `signoff run` with lock, design, bench, coverage and mutants; the reference model's self-tests, the vector
check and the macro-model and clock-controller tests; and the flow through global placement, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. On the placed
design it then runs, again side by side, the constraint checks of each mode, the layout check, the floorplan and scan
targets (scripts/check_floorplan.py: the published core, macros, halos, pin sides and layers, routing layers, the
spare flops of flow/spares.tsv, 28 chains each in one domain and none ending on a synchroniser, at most 660 flops a
chain), the ID value's tie cells and `signoff run --early`. A failure in any branch fails
`make ci`. The constraint checks prove what the exceptions rest on: in shift, that every register of the shift
domains is a scan flop with its SE pin on `scan_en`; in capture, that `scan_in` reaches only the SI pins of chain
heads and that each `scan_out` sees only its chain's last flop and `test_mode`; in func, that each `scan_in` port
heads a chain on the clock it is timed against. Each proof was seen to fail on a bad input.

Before the parts ran side by side, CI took 22 to 37 minutes in its earlier runs. On commit 2bf4850 a whole
`.ci/run` with an empty HOME passed in 23.5 minutes on all 15 cores (run `ci-11`, 1,410 s), and on commit 0d83ab1 in
25 minutes on 7 cores beside other work (run `ci-10`). The critical path is synthesis (4 minutes), the floorplan
(1.5 minutes), global placement of the 77,000 cells (10.5 minutes) and then `signoff run --early` on the placed
design (6 minutes, most of it in its `constrained` check); the sign-off function checks and the own tests finish
beside the flow. On commit 3cee4f7 it passed in 28 minutes on 7 cores (run `ci-12`, 1,678 s), while `signoff-5` held
the other 8, and on commit 9dae1bb in 20.7 minutes on all 15 cores with an empty HOME (run `ci-13`, 1,241 s), still
0.7 minutes over the 20 minutes aimed at. On commit d2af19b it passed in 29.6 minutes on 7 cores with an empty HOME,
beside the sign-off run `record-6` on the other 8 (run `ci-14`, 1,775 s), and on commit c86ddf0 in 28.7 minutes on
7 cores with an empty HOME, beside the sign-off run of `signoff-7` (run `ci-15`, 1,725 s). With the clock gates the netlist has 54,500 cells, and
on commit 10a4175 `.ci/run` with an empty HOME passed in 11.7 minutes on the 15 cores, beside a tree step at 4 threads
(run `ci-17`, 704 s), on commit e728868 in 11.4 minutes beside two flow runs (run `ci-18`, 685 s), on commit ace9283 in 13.5 minutes
with another flow run paused (run `ci-19`, 811 s), on commit d75bd84 in 14.1 minutes, the same way (run `ci-20`,
844 s), and on commit b6ffb90 in 13.5 minutes (run `ci-21`, 808 s). On commit b7727ba it failed after 19.7 minutes
(run `ci-22`, 1,180 s): the early sign-off run's `constrained` check found 13 APB inputs timed for setup with their
hold cut, after commit 3789057 had cut the hold of the clock gates' enables in `shift`. Commit d38e576 bounds them,
and on commit 947a4a0 `.ci/run` passed in 15.5 minutes on 8 cores beside a detailed route on the other 7 (run
`ci-23`, 927 s), and on commit ac3bb8f in 18.5 minutes on 7 cores beside a global route (run `ci-24`, 1,110 s), and on commit
3a23acf in 19.0 minutes on the 15 cores alone (run `ci-25`, 1,138 s); the commit after it changes the README only. On commit f6d31f7 CI failed after 23 minutes (run `ci-26`, 1,380 s): the floorplan and chain check found two spare flops that the committed map did not name, since the RTL of bc96964 placed differently; commit 1483b08 writes the map again. On commit 8b28d64 `.ci/run` with an empty HOME passed in 38.2 minutes on 7 cores beside the hand-off of `signoff-8` (run `ci-27`, 2,289 s), half an hour of it in the Verilator build of the bank-rule bench, whose tasks were inlined into one process; with one process for each test (commit da1fc4e) it passed in 16.8 minutes on 7 cores beside `signoff-8`'s sign-off run (run `ci-28`, 1,009 s, a clone of the same tree as da1fc4e). On commit 97919e6 it passed in 13.7 minutes on the 15 cores alone (run `ci-29`, 821 s), and on commit 3cf2b52 in 13.4 minutes, the same way (run `ci-31`, 801 s). On commit c4348c3, the release commit of 1.3, it passed in 17.3 minutes on 7 cores with an empty HOME, beside the `make signoff` of `signoff-10` (run `ci-33`, 1,040 s).

Outside CI: `make signoff` builds the layout from a clean checkout and runs `signoff` in every mode at SS, TT and
FF, then every own check; `make hand-off` writes the LEF, the Liberty models, GDS, netlist, SPEF and SDCs from the
final database and sign-off's extraction, and `make check-views` holds them to the layout; `make formal`
proves the FIFO pointers and flags at depths 4, 6 and 7, and `mdm_apb_regs` equal at every output to its frozen
version with eqy (complete, 19 minutes in all on 3 cores); `make model` runs the Murphi models
(about 2 minutes); `make report-place` builds and reports the placed design; `make eco` runs the ECO stage of
`make signoff` on the flow's final database, threshold swaps for setup and then for hold (runs/clock-gates.rst); `make eco-route` repairs the routed database with new cells on
copies in build/eco (a trial stage, runs/eco-trial.rst).
