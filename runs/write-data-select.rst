Pair write-data select (place-2, place-3)
=========================================

The placement of commit 5b1fc70 missed setup at SS by 50.5 ps on ``ck_dev``, beyond the 44 ps target, with 119
failing endpoints and a TNS of -9.7 ns. The worst path ran from the bank state's read flag, through the
scheduler's check-port arbiter, to the 256-bit write-data select of each data pair::

    88.9   88.9 v u_bank_state.rd_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    ...
    86.6  387.1 ^ _079414_/Y (AO21x2_ASAP7_75t_SL)
   102.7  489.7 ^ place9819/Y (BUFx6f_ASAP7_75t_L)
    42.0  531.7 ^ place9815/Y (BUFx6f_ASAP7_75t_L)
   124.1  655.9 ^ place9814/Y (BUFx5_ASAP7_75t_L)
    95.5  751.4 ^ place9807/Y (BUFx3_ASAP7_75t_L)
    97.8  849.2 ^ _131635_/Y (OA22x2_ASAP7_75t_L)
    40.0  889.2 v _131636_/Y (OAI21x1_ASAP7_75t_L)
   -50.5   slack (VIOLATED)

The fill grant, which depends on the host read of the same cycle and on the age and column compare of the check
port's arbiter, selected between the host commit data and the head fill codeword for all 256 bits, so it reached
the register through 360 ps of fanout buffers. The write-data register needs the fill codeword only when the fill
wins, and a write enable is always registered at the same edge as its data. The register now loads the head fill
codeword whenever the queue is not empty and no held host write occupies it, and the grant drives only the enables
and the 8-bit address. All bench runs pass after the change.

=====================  ===========  ===========
Figure                 place-2      place-3
=====================  ===========  ===========
``ck_dev`` WNS         -50.5 ps     +18.8 ps
``ck_bs`` WNS          -38.2 ps     -5.9 ps
TNS                    -9,709 ps    -81 ps
Cells                  75,902       75,690
=====================  ===========  ===========

The worst ``ck_bs`` path runs from the ``bl_fill_valid`` port into the storage enables of the fill FIFO and stays
within its target. Registering the link inputs would add a cycle to the fill FIFO's full-flag loop, which the
specification's depth derivation does not allow for, so it was not done.

The placed picture (runs/placed.png) shows the channels of pairs 1 and 2 full and those of pairs 0 and 3, at the
west and east ends of the band, only lightly used: the placer drew part of the outer pairs' registers towards the
centre, away from their macro pins. That lengthens the wires from those registers to the macros' address and data
pins, which matters for the macros' hold and for the clock tree, and is to be read again after the first clock tree.
The hold figure (-14.5 ps at the fast corner) is the macros' 50 ps hold before any repair.
