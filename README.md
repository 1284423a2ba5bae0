# Pickaxe-MDM

Pickaxe-MDM is one GDDR7 channel of a memory-device model with on-die ECC, built for an emulator speed-bridge chip
that carries eight copies. It accepts the PHY's commands and write data on `ck_dev` (1.125 GHz), keeps the open row
of each of 16 banks in ten SRAM macros under a Hsiao (272,256) code, and returns corrected read data with its CRC and
a severity code. Rows are filled from, and written back to, the chip's backing DRAM over a 256-bit link on `ck_bs`
(1.0 GHz). A 32-bit APB4 port on `pclk` holds configuration, error injection and counters. The block is implemented
flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C).

The design is at its first implementation. Nothing has been built yet.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, commands, codes, registers, resets, and outcomes where requests meet |

## Tools

The project needs OpenROAD-flow-scripts with the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
sby with Z3, Python 3.11, and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

## Test command

    make ci

`.ci/run` installs the Debian packages that the checks use and runs this command.
