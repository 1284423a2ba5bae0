Trial netlist and first placement (synth-1, place-1)
====================================================

The first synthesis of the full RTL at the slow corner, with LVT first and SLVT available, gave 77,389 cells and
15,675 flip-flops (DFFHQNx1), against the plan's estimate of 44,000 synthesised cells. The report of
``1_2_yosys`` reads::

    77389 2.19E+04 cells
    15675  4570.83   DFFHQNx1_ASAP7_75t_L
        8  1.1E+04   fakeram_256x128
        2  550.376   fakeregfile_128x64

Of the flip-flops, 7,327 are in the row buffer (4,096 in the per-pair fill queues), about 3,600 in the fill and
write-back FIFOs at depth 7, 1,449 in the read path and 865 in the write path. ``FIFO_DEPTH`` was left at 7,
because the specification's derivation shows that 7 is the smallest depth at which a fill takes 64 ``ck_bs``
cycles at every clock phase, and the sizing rule puts the fill rate first. Depth 4 would save about 1,560 flops
and their read multiplexers, some 6,000 cells, and still leave the design near 70,000 cells while breaking the fill
time. The planned size is therefore corrected to about 80,000 placed cells rather than the design being cut.

The core came out at 255 x 170 um for 54% utilisation (``IFP-0104 Effective utilization: 0.541``), wider than the
plan's 228 um. The floorplan script gives the extra width to the four pair channels, about 30 um each, since each
holds 1,024 fill-queue flops that would fill a 16 um channel to about 80%.

After detailed placement the design missed setup at SS by 14.0 ps on ``ck_dev`` and 9.7 ps on ``ck_bs``, within
the 5% targets. A trial global route ended with no overflow::

    Total          5377536       1272059           23.66%             0 /  0 /  0

The worst ``ck_dev`` path ran from the bank state's column register to a fill-queue slot of the row buffer, 11
levels with three placement buffers. The worst ``ck_bs`` path ran from the ``bl_fill_valid`` port into the fill
FIFO's storage enables. Both were left for the next runs, since they met the placement target. The early sign-off
run on this database passed its constraint checks once six exceptions that matched no path, and four without a
reason, had been corrected.

This run used RTL that changed afterwards (dirty marking and the commit connection of the bank state), so its
figures are superseded by place-2 and place-3.
