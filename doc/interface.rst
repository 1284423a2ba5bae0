Pickaxe-MDM interface
=====================

Pickaxe-MDM models one GDDR7 channel of a memory device. The host side is a PHY that sends a 24-bit command word and
128-bit write beats on ``ck_dev`` and receives 128-bit read beats with a CRC and a severity code. The open row of each
of 16 banks is held in on-die SRAM with a single-error-correcting, double-error-detecting code. Rows are loaded from,
and written back to, the chip's backing DRAM over a 256-bit link on ``ck_bs``. A 32-bit APB4 port on ``pclk`` holds
configuration, error injection, violation flags and counters.

This document gives what is seen at the ports and in the registers. Cycle counts are in ``ck_dev`` cycles unless
stated. An edge number ``n`` is the rising edge of ``ck_dev`` at which a port is sampled or from which a port is
driven.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ==========  ==========================================================
Port               Dir    Width       Function
=================  =====  ==========  ==========================================================
``ck_dev``         in     1           device clock, 1.125 GHz, from the PHY
``ck_bs``          in     1           backing-link clock, 1.0 GHz, from the chip PLL
``pclk``           in     1           APB clock, 100 MHz
``scan_clk``       in     1           test clock, 100 MHz, test modes only
``rst_dev_n``      in     1           reset of the ``ck_dev`` domain, active low, asynchronous assertion
``rst_bs_n``       in     1           reset of the ``ck_bs`` domain, active low, asynchronous assertion
``presetn``        in     1           reset of the ``pclk`` domain, active low, asynchronous assertion
``test_mode``      in     1           0 in functional mode, 1 in shift and capture
``scan_en``        in     1           1 during scan shift
``test_occ_sel``   in     1           capture burst on ``ck_dev`` (0) or ``ck_bs`` (1)
``scan_in``        in     ``N``       scan chain inputs
``scan_out``       out    ``N``       scan chain outputs
=================  =====  ==========  ==========================================================

``N`` is the number of scan chains (parameter ``SCAN_CHAINS`` of the top). In functional mode ``test_mode``,
``scan_en`` and ``test_occ_sel`` are held at 0 and ``scan_out`` is 0.

PHY interface (``ck_dev``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ===================================================================
Port               Dir    Width  Function
=================  =====  =====  ===================================================================
``phy_cmd``        in     24     command word, sampled at every edge
``phy_wdata``      in     128    write beats, sampled at edges ``n+WL`` and ``n+WL+1`` of a write at ``n``
``phy_wcrc``       in     16     write CRC, sampled with the second write beat
``phy_rdata``      out    128    read beats, driven from edges ``n+RL`` and ``n+RL+1`` of a read at ``n``
``phy_rcrc``       out    16     read CRC, driven with the first read beat
``phy_rsev``       out    2      read severity, driven with the first read beat
=================  =====  =====  ===================================================================

When no read beat is driven, ``phy_rdata``, ``phy_rcrc`` and ``phy_rsev`` are 0. During the second beat
``phy_rcrc`` and ``phy_rsev`` are 0.

Backing link (``ck_bs``)
~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ===================================================================
Port               Dir    Width  Function
=================  =====  =====  ===================================================================
``bl_req_valid``   out    1      request valid
``bl_req_write``   out    1      1 for a write-back, 0 for a fill
``bl_req_row``     out    32     row address ``{row_base[11:0], bank[3:0], row[15:0]}``
``bl_req_ready``   in     1      request accepted when valid and ready are both high at an edge
``bl_wb_valid``    out    1      write-back beat valid
``bl_wb_data``     out    256    write-back beat, one codeword of data
``bl_wb_sev``      out    2      status of the beat (table below)
``bl_wb_ready``    in     1      write-back beat accepted when valid and ready are both high
``bl_fill_valid``  in     1      fill beat valid
``bl_fill_data``   in     256    fill beat
``bl_fill_sev``    in     2      status of the fill beat
``bl_fill_ready``  out    1      fill beat accepted when valid and ready are both high
=================  =====  =====  ===================================================================

All link channels use valid/ready. A valid output stays high with stable data until it is accepted. The link
carries one transfer at a time, in the order of the host's commands (below). A fill request is answered by exactly
64 beats on ``bl_fill_*``, column 0 first. A write-back request is followed by exactly 64 beats on ``bl_wb_*``,
column 0 first. The beats of a write-back are sent after its request is accepted. The backing store keeps the
status of every beat and returns it with the data on a later fill.

The timing figures of this document hold for a backing store that keeps these bounds, with ``T_LINK`` = 32
``ck_bs`` cycles: it accepts each request within ``T_LINK`` cycles, delivers the first fill beat within ``T_LINK``
cycles of accepting the fill request and the other 63 on consecutive cycles, and holds ``bl_wb_ready`` low for at
most one stretch of ``T_LINK`` cycles in a write-back. tRCD and the reset lengths are derived from these bounds
(Pickaxe-MDM specification, sections Fill and write-back timing and Resets). A slower store is served correctly,
but the host's timings must then grow. These figures hold at ``FIFO_DEPTH`` = 7.

APB (``pclk``)
~~~~~~~~~~~~~~

APB4 slave with ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_pstrb[3:0]``, ``apb_pprot[2:0]`` in and ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out. The
registers live in the ``ck_dev`` domain, so every access but one to ``ID`` waits for a handshake to ``ck_dev`` and
back, and ``apb_pready`` stays low meanwhile (about 4 ``pclk`` cycles). ``apb_pprot`` is ignored. ``apb_pstrb``
selects the bytes written. An access to an address that is not in the map, a write to a read-only register, and any
access to a ``ck_dev`` register during a ``ck_dev`` reset (section Resets) complete in one wait-free cycle with
``apb_pslverr`` high, but for the wait cycles that section Resets gives at the start of a ``ck_dev`` reset; a failed
write changes nothing.

Status codes
~~~~~~~~~~~~

=========  ===============  ========================  ======================================
Code       ``phy_rsev``     ``bl_wb_sev``             ``bl_fill_sev``, as stored
=========  ===============  ========================  ======================================
``2'b00``  clean            clean                     clean
``2'b01``  corrected        not sent                  stored as clean
``2'b10``  uncorrectable    uncorrectable, raw data   stored with a weight-2 check error
``2'b11``  poisoned         poisoned, raw data        stored with inverted check bits
=========  ===============  ========================  ======================================

A corrected codeword is written back with its corrected data as clean.

Commands
--------

``phy_cmd`` is decoded at every ``ck_dev`` edge.

=========  ===========  ==================================  ====================================================
Opcode     Name         Fields                              Action
=========  ===========  ==================================  ====================================================
``0x0``    ``NOP``                                          none
``0x1``    ``ACT``      bank ``[19:16]``, row ``[15:0]``    open a row and fill it from the backing store
``0x2``    ``PRE``      bank ``[19:16]``                    close the row, write it back if it was written
``0x3``    ``RD``       bank ``[19:16]``, col ``[5:0]``     read 32 bytes
``0x4``    ``WR``       bank ``[19:16]``, col ``[5:0]``     write 32 bytes
``0x5``    ``WRP``      bank ``[19:16]``, col ``[5:0]``     write 32 bytes and mark them poisoned
``0x6-F``  reserved                                         ignored, flags ``ILLEGAL``
=========  ===========  ==================================  ====================================================

The opcode is ``phy_cmd[23:20]``. Bits ``[15:6]`` of a column command are ignored. ``RD``, ``WR`` and ``WRP`` are
column commands.

A read at edge ``n`` drives bits 127:0 of the codeword's data from edge ``n+RL``, and bits 255:128 from edge
``n+RL+1``. The read CRC and severity are driven with the first beat. ``RL`` is programmable from 8 to 12.

A write at edge ``n`` takes bits 127:0 at edge ``n+WL`` and bits 255:128 with ``phy_wcrc`` at edge ``n+WL+1``. ``WL``
is programmable from 2 to 8. A write whose CRC does not match is not stored and counts in ``CNT_WCRC``. The host
keeps one burst every two cycles at most (``tCCD`` = 2), so write beats of consecutive writes do not overlap.

Bank rules
~~~~~~~~~~

Each bank is idle, or open with a row. An ``ACT`` to an idle bank opens the row at once and requests its fill. The
bank is *filling* until every one of its 64 codewords has been written from the fill. A ``PRE`` of an open bank
closes it at once. A ``PRE`` also ends the filling state. If any write was stored to the row since its ``ACT``, the
row is *dirty* and the ``PRE`` requests a write-back, which reads all 64 codewords, corrects them and sends them to
the backing store.

Fills and write-backs go to the link in the order of the commands that requested them. A fill of a bank starts
writing the macros only after the bank's earlier write-back has read all 64 codewords, so a row can be closed and
re-opened at once without losing data. The host's programmed ``tRCD`` and ``tRP`` (specification, section Fill and
write-back timing) cover these times on an idle link, and the channel timer flags an ``ACT`` whose fill cannot
finish in time because earlier transfers still hold the link.

Protocol violations
~~~~~~~~~~~~~~~~~~~

Every violation sets its bit in ``VIOL`` and counts in ``CNT_VIOL``. The command's outcome is given below.

====  ============  ============================================================  ============================================================
Bit   Name          Condition                                                     Outcome
====  ============  ============================================================  ============================================================
0     ``ILLEGAL``   reserved opcode                                               ignored
1     ``CCD``       column command less than 2 cycles after the previous one      ignored, no read beats
2     ``CLOSED``    column command to an idle bank                                read returns zero data, 0 CRC, uncorrectable; write not stored
3     ``ACTOPEN``   ``ACT`` to an open bank                                       ignored
4     ``TRCD``      column command less than ``tRCD`` after the bank's ``ACT``    executed as below
5     ``FILL``      column command while the bank is filling                      read returns zero data, 0 CRC, uncorrectable; write not stored
6     ``TRP``       ``ACT`` less than ``tRP`` after the bank's ``PRE``            executed
7     ``TRAS``      ``PRE`` less than ``tRAS`` after the bank's ``ACT``           executed
8     ``TWTR``      ``RD`` less than ``tWTR`` after a write to the same bank      executed; old or new data (order free)
9     ``CHANNEL``   ``ACT`` to an idle bank while the channel timer is not zero   executed
10    ``QUEUE``     ``ACT`` to an idle bank, or ``PRE`` of a row that is dirty    ``ACT`` ignored; ``PRE`` closes and loses the data
                    or has a write still unchecked, with the transfer queue full
====  ============  ============================================================  ============================================================

A ``PRE`` of an idle bank is a no-operation and is not flagged. One command can set several bits, for example
``TRCD`` and ``FILL``. A column command that is ignored for ``CCD`` sets no other bit. The ``QUEUE`` bit cannot be set
while the host keeps ``tRCD``, ``tRP`` and the channel spacing.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===========================================================  ==================================================================
Case                                                         Outcome
===========================================================  ==================================================================
read and earlier write of the same codeword                  new data if the read is at least ``tWTR`` after the write, else old or new (order free) and ``TWTR``
host read and host write reach one data pair together        both succeed; the read takes the slot and the write is held one cycle
host access and fill or write-back on one pair               the host access has the slot; the fill or write-back waits
fill and write-back reads on one pair                        the fill has the slot
column command during the bank's fill                        flagged ``FILL`` (see above); the fill is not disturbed
write during the bank's write-back readout                   not possible, the bank is closed
``ACT`` of a bank whose write-back has not read out           its fill waits for the readout; no data is lost
two column commands in one cycle pair                        the later is ignored (``CCD``)
APB write and ``ck_dev`` use of the same register            the new value applies from a ``ck_dev`` edge between the APB setup phase and ``apb_pready``; a command at that edge may see either value
counter increment and APB clear in one cycle                 the clear wins, the increment is lost
``VIOL`` clear and a new violation of that bit in one cycle  the bit stays set
error injection armed and a write that fails its CRC          the injection waits for the next stored write
===========================================================  ==================================================================

Data path
---------

Code
~~~~

Each 256-bit codeword has 16 check bits. The check bits are ``c = H_d * d`` over GF(2), where column ``i`` of
``H_d`` is a 16-bit vector of weight 3. For ``i = 16k + j`` (``k``, ``j`` from 0 to 15) the column is the vector with
bits ``{0, a_k, b_k}`` set, rotated left by ``j``:

===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====
k    a_k   b_k   k    a_k   b_k   k    a_k   b_k   k    a_k   b_k
===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====
0    1     2     4    1     6     8    1     10    12   1     14
1    1     3     5    1     7     9    1     11    13   2     4
2    1     4     6    1     8     10   1     12    14   2     5
3    1     5     7    1     9     11   1     13    15   2     6
===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====

Check bit ``j`` has the unit column ``1 << j``. Every row of ``H_d`` has weight 48.

On a read the syndrome is ``s = H_d * d XOR c``:

===========================================  =================================
Syndrome                                     Severity
===========================================  =================================
0                                            clean
``0xFFFF``                                   poisoned, data returned uncorrected
equal to column ``i`` of ``H_d``               corrected, data bit ``i`` flipped
weight 1                                     corrected (check bit), data unchanged
any other                                    uncorrectable, data returned uncorrected
===========================================  =================================

A ``WRP`` write stores ``~c``. A fill beat marked poisoned stores ``~c``, and one marked uncorrectable stores
``c ^ 16'h0003``.

CRC
~~~

The CRC of a 256-bit word ``d`` is the remainder of ``M(x) * x^16`` divided by ``G(x) = x^16 + x^12 + x^5 + 1``,
where ``M(x) = sum of d[i] * x^i``. This equals a bit-serial CRC with polynomial ``0x1021`` and initial value 0 that
is fed ``d[255]`` first, with no reflection and no final inversion. The write CRC is taken over
``{beat 1, beat 0}`` as received. The read CRC is taken over the 256 data bits returned.

Error injection
~~~~~~~~~~~~~~~

When ``INJ_CTRL.ARM`` is set, the next host write that is stored has bit ``INJ_POS.POS0`` of its 272-bit codeword
inverted, and also bit ``POS1`` if ``INJ_CTRL.TWO`` is set. Bits 255 to 0 of the codeword are data and bits 271 to 256
are check bits 15 to 0. The injection is applied after encoding and after poison. ``ARM`` then clears itself.

Registers
---------

Addresses are byte offsets. Registers other than ``ID`` are in the ``ck_dev`` domain and take their reset values when
``ck_dev`` is reset. Counters (access ``RW0``) saturate at all ones and clear when written, whatever the value and
``apb_pstrb``. Bits outside the fields read as 0 and ignore writes.

=========  ==============  ======  ==============================================================  ===============
Offset     Name            Access  Fields                                                          Reset
=========  ==============  ======  ==============================================================  ===============
``0x000``  ``ID``          RO      identification                                                  ``0x4D444D01``
``0x004``  ``LATENCY``     RW      ``RL[3:0]`` 8 to 12, ``WL[11:8]`` 2 to 8                        ``0x0000_0408``
``0x008``  ``TIMING0``     RW      ``tRCD[7:0]``, ``tRP[15:8]``, ``tRAS[23:16]``, ``tWTR[31:24]``  ``0x1030_C0C0``
``0x00C``  ``TIMING1``     RW      ``tFILL[7:0]``, ``tWB[15:8]`` (channel timer loads)             ``0x0000_E1A0``
``0x010``  ``ROW_BASE``    RW      ``ROW_BASE[11:0]``                                              0
``0x014``  ``INJ_CTRL``    RW      ``ARM[0]``, ``TWO[1]``                                          0
``0x018``  ``INJ_POS``     RW      ``POS0[8:0]``, ``POS1[24:16]``                                  0
``0x020``  ``STATUS``      RO      ``FILLING[15:0]``, ``OPEN[31:16]`` by bank                      0
``0x024``  ``VIOL``        W1C     violation bits 10 to 0                                          0
``0x040``  ``CNT_CORR``    RW0     ``[31:0]`` reads reported corrected                             0
``0x044``  ``CNT_UNCORR``  RW0     ``[31:0]`` reads reported uncorrectable                         0
``0x048``  ``CNT_POISON``  RW0     ``[31:0]`` reads reported poisoned                              0
``0x04C``  ``CNT_WCRC``    RW0     ``[31:0]`` writes dropped for a CRC error                       0
``0x050``  ``CNT_VIOL``    RW0     ``[31:0]`` commands with at least one violation                 0
=========  ==============  ======  ==============================================================  ===============

A write of ``RL`` or ``WL`` outside its range completes with ``apb_pslverr`` and changes nothing. The counters count
host reads only; write-back reads are not counted. Reads flagged ``CLOSED`` or ``FILL`` count in ``CNT_UNCORR``.

Resets
------

Each reset pin may fall and rise at any time, and is synchronised into its own domain for both edges. The minimum
lengths below are counted in cycles of the clock named, with every clock running.

===============  =====================  =========================================================================
Reset            Minimum length         Effect
===============  =====================  =========================================================================
``rst_dev_n``    256 ``ck_dev`` cycles  Every bank is idle, open rows and dirty data are lost, and registers, counters and flags take their reset values. Requests not yet on the link are dropped. A fill on the link is drained and discarded, and a write-back on the link is completed with its remaining beats marked poisoned. The APB answers ``ck_dev`` registers with ``apb_pslverr``. An access whose setup phase is sampled at the first or second ``pclk`` edge after a ``ck_dev`` reset begins may take up to two wait cycles before its ``apb_pslverr``. An access whose setup phase is sampled before the third ``pclk`` edge after the ``ck_dev`` reset ends may be answered with ``apb_pslverr``. An access already waiting when the reset begins ends with ``apb_pslverr`` after its wait states, unless ``ck_dev`` took it first.
``rst_bs_n``     64 ``ck_bs`` cycles    Must be asserted with the backing store's own reset. The link outputs go low, and every fill and write-back queued or on the link is lost. Banks that were filling stay open but answer column commands as ``FILL`` until precharged.
``presetn``      8 ``pclk`` cycles      The APB slave and its handshakes are cleared and an access in flight is ended. No register write is repeated or lost half-way. An APB access may start no earlier than the third ``pclk`` edge after ``presetn`` rises.
===============  =====================  =========================================================================

A reset pin is synchronised in its own domain, so the reset acts from the third rising edge of its clock after the
pin falls and ends at the third rising edge after the pin rises. From the first of those edges until the last,
``bl_req_valid``, ``bl_wb_valid`` and ``bl_fill_ready`` are low in a ``ck_bs`` reset, and in a ``ck_dev`` reset
``phy_rdata``, ``phy_rcrc`` and ``phy_rsev`` are 0 and commands are ignored. The first command executed after
``rst_dev_n`` rises is the one sampled at the third ``ck_dev`` edge at which the pin is high. After ``rst_dev_n`` of the minimum length, the link is free when the reset ends, so an
``ACT`` in the first cycle meets ``tRCD``.
