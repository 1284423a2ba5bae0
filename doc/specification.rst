Pickaxe-MDM specification
=========================

Pickaxe-MDM models one GDDR7 channel of a memory device with on-die ECC for the emulator speed-bridge chip, which
carries eight copies of it. The block decodes the PHY's 24-bit command word at every edge of ``ck_dev``
(1.125 GHz), keeps the open row of each of 16 banks in SRAM macros protected by a (272,256) SEC-DED code, and
returns every 32-byte read burst with a CRC and a severity code. Rows are loaded from the chip's backing DRAM on an
activate and written back on a precharge, over a 256-bit valid/ready link on ``ck_bs`` (1.0 GHz). A 32-bit APB4
port on ``pclk`` (100 MHz) holds the timing parameters, error injection, violation flags and counters. The block is
hardened as one flat level, ``pickaxe_mdm``, in ASAP7 and closes timing at the slow corner (SS, 0.63 V, 100 C).

Ports, commands, status codes, registers and the visible effect of each reset are defined in the Pickaxe-MDM
interface. This document gives the structure behind them, the timing that the host must keep and how those numbers
follow from the design. Cycles are ``ck_dev`` cycles unless another clock is named. Edge ``n`` is the ``ck_dev``
edge at which a command is sampled into the ``phy_cmd`` input register.

Function
--------

Units
~~~~~

==========================  ========================  ==============  =================================================
Unit                        Module                    Clock           Function
==========================  ========================  ==============  =================================================
Command decoder             ``mdm_cmd_decode``        ``ck_dev``      input register, opcode decode, tCCD check
Bank state                  ``mdm_bank_state``        ``ck_dev``      open row, fill state, bank timers, channel
                                                                      timer, violation flags, transfer queue
Row buffer                  ``mdm_row_buffer``        ``ck_dev``      macro scheduler, pair channels, fill encoder
                                                                      and per-pair fill queues
Write path                  ``mdm_write_path``        ``ck_dev``      beat capture, write CRC check, encoder, poison
                                                                      and error injection
Read path                   ``mdm_read_path``         ``ck_dev``      syndrome, correction, severity, read CRC,
                                                                      read latency queue
Fill and write-back engine  ``mdm_fill_engine``       ``ck_bs``       link requests, fill beats, write-back beats,
                                                                      drain after a ``ck_dev`` reset
Asynchronous FIFO           ``mdm_async_fifo``        both            request, fill and write-back FIFOs
APB registers               ``mdm_apb_regs``          ``pclk``,       APB4 slave, toggle handshake, registers and
                                                      ``ck_dev``      counters
Clock controller            ``mdm_occ``               fast clock      two-pulse capture burst, scan clock select
Wrappers                    ``mdm_sync``,             any             synchroniser, reset synchroniser, clock gate,
                            ``mdm_reset_sync``,                       clock multiplexer
                            ``mdm_clock_gate``,
                            ``mdm_clock_mux``
Memories                    ``mdm_sram_256x128``,     ``ck_dev``      data and check macros
                            ``mdm_rf_128x64``
==========================  ========================  ==============  =================================================

Row hits
~~~~~~~~

A bank is opened with ``ACT`` and its row is then filled from the backing store. Once the fill has written all 64
codewords of the row, the host reads and writes the row with ``RD``, ``WR`` and ``WRP``, each of which moves one
256-bit codeword as two 128-bit beats. Column commands may follow each other every second cycle (tCCD = 2). The peak
rate is therefore 32 bytes every two cycles, 16 bytes a cycle or 18 GB/s at 1.125 GHz. Any mix of reads and writes to
any open banks sustains this rate.

A read accesses one data pair and one check macro, decodes the 272-bit codeword, corrects a single error and returns
the data with the CRC of the corrected data and a severity code. The first beat leaves the pins ``RL`` cycles after
the command (8 to 12). A write receives its two beats ``WL`` and ``WL+1`` cycles after the command (2 to 8), checks
the write CRC, encodes the 16 check bits and stores the codeword. A ``WRP`` stores the inverted check bits, which
every later read reports as poisoned. A write whose CRC fails is dropped and counted.

Activate and precharge
~~~~~~~~~~~~~~~~~~~~~~

An ``ACT`` opens the bank at once and queues a fill of row ``{ROW_BASE, bank, row}``. The fill engine on ``ck_bs``
sends the request on ``bl_req_*`` and pushes the 64 returned beats, with their status, straight into the fill FIFO.
On ``ck_dev`` each beat is popped, encoded and written into its data pair and check macro. The bank stays *filling*
until its 64th codeword is written, and a column command to it meanwhile is flagged ``FILL`` and refused.

A ``PRE`` closes the bank at once. If a write was stored to the row since its ``ACT``, the row is dirty and the
``PRE`` queues a write-back. From 16 cycles after the ``PRE``, the scheduler reads the 64 codewords through the read
path decoder and pushes the corrected data with its status into the write-back FIFO. The engine sends the request and
then the 64 beats on ``bl_wb_*``. A codeword that decodes as corrected is sent with status clean, and one that decodes
as poisoned or uncorrectable is sent raw with that status, and the backing store keeps the severity of each column
(Pickaxe-MDM interface, section Status codes).

A write's CRC is checked at edge n+WL+3 (section Write pipeline), so the bank state cannot yet tell whether the row
is dirty in the window of 11 cycles at every ``WL``, after a write accepted for storing into the row. A ``PRE`` of a
clean row in that window queues its write-back as tentative, and a write stored in the ``PRE``'s own cycle makes the
row dirty. The entry holds the transfer and write-back queues until the write is stored, which confirms it, or its
CRC fails and no other write to the row is pending, which cancels it. A cancelled entry is skipped and sends nothing
on the link. A write refused for ``CLOSED`` or ``FILL``, or one to the bank's previous row, makes no ``PRE``
tentative, and the ``PRE`` of a row with no write accepted since its ``ACT`` queues nothing.

Commands and timers
-------------------

The opcode is ``phy_cmd[23:20]``, the bank ``[19:16]``, the row of an ``ACT`` ``[15:0]`` and the column of a column
command ``[5:0]``. The encoding, the bank rules and the outcome of every violation are given in the Pickaxe-MDM
interface, sections Commands and Protocol violations. The command register is loaded at edge 0, and the decode, the
bank-state check and the violation flags are registered at edge 1. A command can set several flags, and one that sets
any flag counts once in ``CNT_VIOL``. A column command ignored for ``CCD`` does not start a new tCCD window.

Bank timers
~~~~~~~~~~~

Each bank has four 8-bit down-counters in ``mdm_bank_state``, loaded from ``TIMING0`` when the command named below is
executed. A later command ``k`` cycles after the loading one is flagged when ``k`` is less than the programmed value.

=========  ====================================  ================================  =========
Timer      Loaded by                             Checked by                        Flag
=========  ====================================  ================================  =========
``tRCD``   executed ``ACT`` of the bank          column command to the open bank   ``TRCD``
``tRAS``   executed ``ACT`` of the bank          ``PRE`` of the open bank          ``TRAS``
``tRP``    ``PRE`` of the open bank              ``ACT`` of the idle bank          ``TRP``
``tWTR``   ``WR`` or ``WRP`` to the open bank,   ``RD`` to the open bank           ``TWTR``
           also when refused for ``FILL``
=========  ====================================  ================================  =========

The timers only flag. Data is protected by the fill state (``FILL``), by the link order, which lets a fill of a
bank arrive only after the bank's earlier write-back has been read out, and by the pipeline order given under Data
path.

Channel timer
~~~~~~~~~~~~~

Because the link carries one transfer at a time, a fill can also be late when earlier fills and write-backs still hold
the link. A single channel timer tracks this. It is a 10-bit down-counter that decrements every cycle, stops at zero
and saturates at 1,023. An executed ``ACT`` adds ``TIMING1.tFILL`` to it, and a ``PRE`` that queues a write-back adds
``TIMING1.tWB``, tentative write-backs included, so that the timer matches the host's count of written banks. An
``ACT`` decoded while the timer is not zero is flagged ``CHANNEL`` and still executed. The timer also decrements in
the cycle of an add, so an ``ACT`` ``k`` cycles after a command that found the timer at ``T`` and added ``A`` is
flagged when ``k < T + A``. With ``tWB`` of at least 240, the timer bounds the time until every queued transfer has
left the link, and an ``ACT`` at a timer of zero finds the link free and meets ``tRCD`` (section Fill and write-back
timing). At the reset ``tWB`` of 225, such an ``ACT`` can find the link busy for up to 15 more cycles, which the
margin of ``tRCD`` absorbs.

The host keeps the channel spacing when it issues every ``ACT``, and every ``PRE`` of a bank that it has written
since the ``ACT``, at a channel timer of zero. Only the ``ACT`` is flagged when it does not. The transfer queue counts
a transfer until its ``ck_dev`` side has finished and holds four. Under the channel spacing at most two transfers are
counted at any time, so ``QUEUE`` is never set. Without it, five written banks precharged in quick succession set
``QUEUE`` and lose the fifth row's data.

Address map
-----------

A bank's row is 2 KB, which is 64 codewords of 256 data bits. Codeword ``{b, c}`` (bank ``b``, column ``c``) is
placed as follows.

===========  =====  =========================  ===================  ==========================================
Macro        Count  Kit cell                   Word                 Contents
===========  =====  =========================  ===================  ==========================================
Data pair    4      2 x ``fakeram_256x128``    ``{b, c[5:2]}``      pair ``c[1:0]``, macro A bits 127:0,
                                                                    macro B bits 255:128
Check        2      ``fakeregfile_128x64``     ``{b, c[5:3]}``      macro ``c[0]``, 16-bit slot ``c[2:1]``
                                                                    (bits ``16*c[2:1]+15`` to ``16*c[2:1]``)
===========  =====  =========================  ===================  ==========================================

Because columns are interleaved over the pairs, a fill or a write-back visits the four pairs in turn and host traffic
to one bank spreads over all of them. The check macros have one read port and one write port with a bit mask, which
lets a codeword's check bits be written alone into their slot. Both ports and all data macros are clocked by
``ck_dev``. The simulation models behind ``mdm_sram_256x128`` and ``mdm_rf_128x64`` perform a plain write, because the
kit's model of ``fakeram_256x128`` ORs new data into old.

Data path
---------

Read pipeline
~~~~~~~~~~~~~

A host read and a write-back read use the same stages from edge 1 on. The four pair output registers are zero unless
their pair was read, and the codeword register at edge 5 is their OR. It therefore takes one read a cycle for the
whole block.

====  ===============================================================================================
Edge  Register
====  ===============================================================================================
0     ``phy_cmd`` input register
1     decoded command and bank-state check (a write-back read is granted in the cycle after this edge)
2     macro address and enables in the pair channel and the check channel
3     macro access (the macros sample their inputs at this edge)
4     pair output registers and check slot registers, zero unless selected
5     272-bit codeword register, the OR of the four pairs and the two check slots
6     syndrome nibbles decoded one-hot, CRC of the raw data
7     corrected data, severity, CRC of the corrected data (a write-back codeword leaves here)
8     beat 0 (bits 127:0), CRC and severity in the output registers (``RL`` = 8)
9     beat 1 (bits 255:128)
====  ===============================================================================================

The native latency is therefore 8. For ``RL`` above 8, the result of edge 7 waits ``RL`` - 8 cycles in the read
latency queue before the output registers. Because column commands are at least two cycles apart and wait at most four
cycles, the queue needs only two entries. A read flagged ``CLOSED`` or ``FILL`` does not access the macros and returns
zero data, CRC 0 and severity uncorrectable at the same edges. Between bursts the outputs are zero.

``RL`` and ``WL`` are meant to be changed only while no column command is in flight. Each pending write keeps the
``WL`` it was issued with. A read in flight when ``RL`` changes can fall due in the same cycle as a later read, and
the later read is then driven and the earlier one lost.

Write pipeline
~~~~~~~~~~~~~~

A write accepted at edge 1 travels down an eight-stage line together with its bank, column, poison bit and ``WL``,
and is picked when its second beat is in the pin register.

============  ================================================================================================
Edge          Register
============  ================================================================================================
n             ``phy_cmd`` input register
n+1           decoded write and bank-state check, write accepted for storing or refused
n+WL          beat 0 in the pin register
n+WL+1        beat 1 and ``phy_wcrc`` in the pin registers, beat 0 in its holding register
n+WL+2        joined word, its check bits, and its CRC XOR ``phy_wcrc``
n+WL+3        CRC compare, poison and error injection applied, codeword presented to the scheduler
n+WL+4        macro address, enables and data in the pair channel and the check channel
n+WL+5        macro write (the data write is one cycle later when a host read takes the pair)
============  ================================================================================================

A read at edge ``m`` reaches the macros at ``m+3``. Against a write at edge ``n`` it returns the old codeword when
``m - n <= WL + 2`` and the new one when ``m - n >= WL + 3``. When ``m+3`` and the write meet on one pair, the read
takes the pair and the data write waits one cycle, and the check macro returns the old word because it reads before
it writes at the same edge. ``tWTR`` must therefore be at least ``WL`` + 3, which is 11 at ``WL`` = 8 and is met by
the reset value of 16. A write refused for ``CLOSED`` or ``FILL`` is not stored, and its CRC is still checked and
counted.

Macro scheduler
~~~~~~~~~~~~~~~

Every macro access is made on ``ck_dev``. The scheduler in ``mdm_row_buffer`` grants each cycle's accesses from the
requests present after edge 1 of the read pipeline, and registers them in the channels at edge 2. It owns these
resources: each data pair (one access a cycle), each check macro (one read and one write a cycle), the codeword
register at edge 5 (one read a cycle), and a credit for each free entry of the write-back FIFO.

=========  ==========================  ======================================================================
Priority   Requester                   Grant
=========  ==========================  ======================================================================
1          host read                   always, with its pair, its check read port and the codeword register
2          held host write             its pair, when no host read has it (a held write has already written
                                       its check bits)
3          host write                  its check write port always, and its pair when no host read has it
                                       (otherwise the data write is held one cycle)
4          fill write                  its pair and its check write port, when no host access or held write
                                       uses the pair and no host write uses the check macro
5          write-back read             when no host read is granted in the cycle, its pair is free of host
                                       writes and fill requests, and a credit is free
=========  ==========================  ======================================================================

Host reads and writes have fixed timing and are never refused. A held write cannot meet another read, because column
commands are two cycles apart. Fill writes and write-back reads take the cycles that the host leaves.

A write-back reads its 64 codewords in column order. The first read of a write-back waits until 16 cycles have passed
since the last ``PRE`` that queued a write-back, so that every write accepted before the ``PRE`` has reached the
macros. A write sampled at edge ``PRE`` - 1 with ``WL`` = 8 writes the macros at edge ``PRE`` + 13 at the latest,
and the first read samples them at edge ``PRE`` + 19.

A credit is taken when a write-back read is granted. It counts as used until two cycles after the codeword is pushed
into the write-back FIFO, and from the push on it also counts in the FIFO's fill level on the write side, which falls
only when the read pointer from ``ck_bs`` has crossed back. The credits cover the seven reads that can be in flight
as well as the FIFO entries, because the read pipeline cannot stall.

Fill encoder and fill queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill beat register pops one beat a cycle from the fill FIFO. A beat of an older epoch, or one that arrives while
no fill is pending on the ``ck_dev`` side, is dropped there. The encoder computes the check bits from the beat
register and applies the beat's status, and the codeword enters the queue of its pair at the next edge. Each of the
four fill queues holds four codewords and is served on its own. A codeword waiting for a busy pair therefore does not
hold back the other pairs. Pairs 0 and 2 share check macro 0, and pairs 1 and 3 check macro 1. When both queues of a
check macro have a request in the same cycle, they take turns. When the queue of the next beat is full, the beat
register holds the beat and the FIFO is not popped.

A fill is complete when its 64th beat has entered a queue and no queue still holds one of its codewords. Because
fills complete in order, one parity bit on each queued codeword tells the oldest fill from the next. The bank's
filling bit clears two cycles after the last codeword is granted.

ECC code
~~~~~~~~

The code is a Hsiao (272,256) code. The 16 check bits are ``c = H_d * d`` over GF(2), where data column ``i = 16k +
j`` is the weight-3 vector ``{0, a_k, b_k}`` rotated left by ``j`` and check bit ``j`` has the unit column. The
pairs ``(a_k, b_k)`` are listed in the Pickaxe-MDM interface, section Code.

The sixteen base vectors lie in different rotation classes. Each class has exactly 16 distinct members, because a
weight-3 pattern of 16 bits has no shorter period, so the 256 data columns are distinct. A rotation class places each
of its three ones once in each row, and every row of ``H_d`` therefore has weight 48, which is the least possible for
768 ones in 16 rows. Every check bit is then the XOR of exactly 48 data bits, six levels of XOR2, and all 16 encoder
trees and syndrome trees have the same depth.

All 272 columns have odd weight and are distinct, which gives single-error correction and double-error detection. A
single error gives a syndrome equal to its column, and two errors give a nonzero syndrome of even weight, which no
column has. The decoder works in this order.

===============================  ===============  ===============================================
Syndrome                         Severity         Data returned
===============================  ===============  ===============================================
0                                clean            as read
``0xFFFF``                       poisoned         as read
equal to data column ``i``       corrected        bit ``i`` inverted
weight 1                         corrected        as read (the error is in a check bit)
any other                        uncorrectable    as read
===============================  ===============  ===============================================

A poisoned codeword stores ``~c`` and has a syndrome of all ones. An error of up to five bits in a clean codeword
has a syndrome of weight at most 15 (three for each data bit, one for each check bit) and is therefore not reported as
poisoned. A single error in a poisoned codeword gives a syndrome of weight 13 or 15, which is reported as
uncorrectable. A fill beat marked uncorrectable is stored with ``c ^ 0x0003``, a syndrome of weight 2.

CRC
~~~

Read and write CRCs use ``G(x) = x^16 + x^12 + x^5 + 1`` (``0x1021``) over the 256-bit word, with initial value 0, no
reflection and no final inversion, ``d[255]`` first (Pickaxe-MDM interface, section CRC). With a zero initial value
the CRC is linear (``CRC(d ^ e) = CRC(d) ^ CRC(e)``). The read path uses this to avoid a CRC tree after the
correction. At edge 6 it registers the CRC of the raw data beside the syndrome. At edge 7 it XORs in ``CRC(1 << i) =
x^(i+16) mod G(x)`` of the data bit ``i`` that the syndrome selects, which is a 16-bit constant for each of the 256
data bits. Because the column match is one-hot, each CRC bit is the OR of the matches whose constant has that bit set,
computed beside the data correction. A corrected check bit, an uncorrectable word and a poisoned word match no column
and add nothing.

The write path registers the CRC of ``{beat 1, beat 0}`` XOR ``phy_wcrc`` at edge n+WL+2 and tests it for zero in the
next cycle. Each CRC bit is the XOR of about 128 of the 256 data bits, seven levels of XOR2, which together with the
16-input OR does not fit one cycle.

Poison, status and error injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``WRP`` stores ``~c``. A fill beat with status poisoned stores ``~c``, one with status uncorrectable stores
``c ^ 0x0003``, and one with status clean or corrected stores ``c``. A write-back beat carries status clean for a
codeword that decoded clean or corrected, and the decoded status otherwise, with the raw data.

When ``INJ_CTRL.ARM`` is set, the next host write that passes its CRC check has codeword bit ``INJ_POS.POS0``
inverted at edge n+WL+3, after encoding and poison, and also bit ``POS1`` when ``INJ_CTRL.TWO`` is set. Bits 255 to
0 are data and 271 to 256 are check bits 15 to 0. ``ARM`` clears at that edge. A position above 271 selects no bit,
and equal positions with ``TWO`` set cancel, so such an injection stores the codeword unchanged and still clears
``ARM``. Fills are never injected.

Fill and write-back
-------------------

Three asynchronous FIFOs of ``mdm_async_fifo`` connect the two fast domains.

==============  ==============  ==============  =====  =============================================
FIFO            Written on      Read on         Depth  Entry
==============  ==============  ==============  =====  =============================================
request         ``ck_dev``      ``ck_bs``       4      epoch, write flag, row address
fill            ``ck_bs``       ``ck_dev``      7      epoch, status, 256 data bits
write-back      ``ck_dev``      ``ck_bs``       7      epoch, status, 256 data bits
==============  ==============  ==============  =====  =============================================

The depth of the two data FIFOs is the parameter ``FIFO_DEPTH``. Their pointers count modulo twice the depth in the
reflected Gray codes ``8 - D`` to ``7 + D``, shifted so that pointer 0 is code 0, which changes exactly one bit at
every step, the wrap included. Each side has its own pointer, a two-flop synchroniser for the other side's pointer
and a registered flag, not-empty on the read side and ready on the write side. ``bl_fill_ready`` is the fill FIFO's
registered ready flag, and an accepted fill beat is written into the FIFO at the edge at which it is accepted.

The transfer queue in ``mdm_bank_state`` keeps each transfer's kind and row address in command order, feeds the
request FIFO, and counts a transfer as outstanding until its ``ck_dev`` side is finished (the last fill codeword
written, or the last write-back codeword read). It holds four transfers. The engine takes a request from the request
FIFO only when the previous transfer has finished on the link, and transfers leave in command order. A fill of a bank
can therefore only arrive after the bank's earlier write-back has sent its 64th beat, which in turn needs all 64
codewords read out, and a row can be closed and opened again at once without losing data.

Each request and each beat carries a 2-bit epoch. The ``ck_dev`` side starts a new epoch at the end of every
``ck_dev`` reset, and a ``ck_bs`` reset clears it to 0. The engine stamps each fill beat with the epoch of its
request, and the fill beat register drops a beat of any other epoch. In the same way the engine drops a write-back
entry whose epoch is not that of its request. A lone reset therefore never shifts the framing
of a later transfer.

Fill and write-back timing
--------------------------

The numbers below rest on the backing store limits of the Pickaxe-MDM interface, section Backing link: the first fill
beat within ``T_LINK`` = 32 ``ck_bs`` cycles of accepting a fill request, and ``bl_req_ready`` and ``bl_wb_ready``
low for at most ``T_LINK`` cycles in a row. One such stall of the request and, for a write-back, one stall of
``bl_wb_ready`` are allowed for each transfer, and the 64 fill beats are taken to follow the first on consecutive
cycles. Longer or repeated stalls lengthen a transfer cycle for cycle, and the ``CHANNEL`` flag then no longer covers
them. Time is counted from the command edge, and ``ck_bs`` edges are placed at the worst phase. These figures hold
at ``FIFO_DEPTH`` = 7.

FIFO depth
~~~~~~~~~~

A fill runs at one beat per ``ck_bs`` cycle only if a fill FIFO slot is free in every cycle. A slot is busy from its
push until the write side's ready flag shows it free again, which is the pointer round trip through both
synchronisers. Let ``d1`` and ``d2`` be the delays of the two pointer crossings, from the launching clock pin to the
setup point of the first synchroniser flop.

=====================================  ==========  ==========================
Step                                   Clock       Time after the push (ns)
=====================================  ==========  ==========================
push, write pointer changes            ``ck_bs``   0
first synchroniser flop                ``ck_dev``  ``d1`` + 0 to 0.889
second synchroniser flop               ``ck_dev``  + 0.889
registered not-empty flag              ``ck_dev``  + 0.889
pop into the fill beat register        ``ck_dev``  + 0.889
first synchroniser flop                ``ck_bs``   ``d2`` + 0 to 1.000
second synchroniser flop               ``ck_bs``   + 1.000
registered ready flag                  ``ck_bs``   + 1.000
next push into the slot                ``ck_bs``   + 1.000
=====================================  ==========  ==========================

The loop lasts between 5.67 ns + ``d1`` + ``d2`` and 7.56 ns + ``d1`` + ``d2`` and ends on a ``ck_bs`` edge, so it
is 6 or 7 ``ck_bs`` cycles as long as ``d1 + d2`` is below 0.44 ns. A FIFO of depth ``D`` then carries ``D/7`` to
``D/6`` beats a cycle. Counting a 64-beat fill cycle by cycle over the phase of ``ck_dev`` against ``ck_bs``, in
steps of a thousandth of a cycle, gives these fill times.

=====  ===================  =======================================
Depth  Beats a cycle        64-beat fill (``ck_bs`` cycles)
=====  ===================  =======================================
4      0.57 to 0.67         105 to 108
5      0.71 to 0.83         84 to 87
6      0.86 to 1.00         72 to 73
7      1.00                 64 at every phase
=====  ===================  =======================================

Depth 7 is the smallest in the accepted range of 4 to 7 that meets the 64-cycle fill. It needs both crossings short,
so the pointer crossings of the fill FIFO must be held to 0.2 ns each with ``set_max_delay -ignore_clock_latency``,
which leaves 44 ps of the 0.44 ns for local skew. With crossings of 0.25 ns each the loop reaches 8 cycles at some
phases, and a fill takes up to 73 cycles. The ``ck_dev`` side can pop 1.125 beats per ``ck_bs`` cycle and does
not limit the loop while the fill queues have room.

Pair loads and the per-pair fill queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill delivers one codeword per ``ck_bs`` cycle, 0.889 a ``ck_dev`` cycle, spread evenly over the four pairs, so
0.22 per pair and cycle. A write-back can at most match the link rate, another 0.22 per pair. The host sends at most
one column command every two cycles, and all of them can go to one pair, 0.5 per cycle. The worst load on a pair is
0.5 + 0.22 + 0.22 = 0.94 accesses a cycle, and on a check write port 0.5 host writes and 0.44 fill writes. Both stay
below one.

The loads only add up if a waiting fill codeword does not block the others. With a single fill queue in column order,
sequential host commands lock in step with the fill. The host takes pair ``p`` in cycle ``t``, so the fill's head
codeword for pair ``p`` waits to ``t+1``. Its next codeword is for pair ``p+1``, which the host takes in cycle
``t+2``, so it waits to ``t+3``, and so on. The fill then advances one codeword every two cycles, 0.5 a cycle against
0.889 arriving, the fill FIFO fills up, and a fill takes about 114 ``ck_bs`` cycles instead of 64. With one queue per
pair, a codeword waiting for pair ``p`` leaves the other pairs free to take theirs, and each pair needs only 0.22 of
the 0.5 or more cycles that the host leaves it.

A pair receives a fill codeword every 4.5 cycles, and a queue of four absorbs a run of up to 17 cycles in which the
host blocks the pair. Reads and writes aimed at one pair, or at pairs that share a check macro, block it for longer
runs than sequential traffic does, because write grants trail read grants by ``WL`` + 2 cycles. Such runs are
bounded by ``WL`` + 5 cycles, at most 13, so the fill beat register never waits for a full queue.

Fill time, tRCD and tFILL
~~~~~~~~~~~~~~~~~~~~~~~~~

``tRCD`` must cover the time from the ``ACT`` to the clearing of the bank's filling bit on a free link. A column
command sampled at that edge or later is not flagged ``FILL`` and reads the filled data. In the table ``d`` is the
0.2 ns pointer crossing of the previous section.

===========================================================  =======================  =============
Step                                                         Bound                    Time (ns)
===========================================================  =======================  =============
``ACT`` sampled                                              edge 0                   0
request pushed into the request FIFO                         edge 2                   1.78
``bl_req_valid`` driven by the engine                        ``d`` + 4 ``ck_bs``      5.98
request accepted                                             33 ``ck_bs``             38.98
first fill beat accepted                                     32 ``ck_bs``             70.98
64th fill beat accepted                                      63 ``ck_bs``             133.98
64th beat popped into the fill beat register (edge 155)      ``d`` + 4 ``ck_dev``     137.78
filling bit clear, without waits for host slots              4 ``ck_dev``             141.35
waits for host slots                                         ``WL`` + 7 ``ck_dev``    154.69
===========================================================  =======================  =============

The filling bit clears at edge 159 when the last codeword finds its pair free. Host grants come at most once every two
cycles, but the pair of the last codeword can be blocked for a run of up to ``WL`` + 5 cycles (above). One more cycle
can go to the earlier codeword in the same queue, and one to a codeword of the other pair on the same check macro. The
filling bit is therefore clear by edge 174 at ``WL`` = 8. The reset value of ``tRCD``, 192, leaves 18 cycles of
margin.

``tFILL`` is the time for which a fill holds the link, from the ``ACT`` to its last beat, 133.98 ns or 151 cycles.
The reset value of 160 leaves 9 cycles.

Write-back readout, tRP and tWB
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first read of a write-back is granted in the cycle after edge 17, 16 cycles after the ``PRE`` took effect. With
the host reading at full rate, the codeword register is free every second cycle, and 64 reads would take 128 cycles.
The credits slow the readout further. A credit is held from the grant, through the seven cycles to the push, about
four ``ck_dev`` cycles until the engine pops the entry, and four more until the read pointer is back and the credit
flag registered, about 15 to 16 cycles in all. Seven credits then allow seven reads in 16 cycles, 0.44 a cycle,
whether or not the host is reading. Without host reads the last read is granted at edge 152 after the ``PRE``. With
the host reading another bank at full rate and the store at its ``T_LINK`` bounds, it is granted at about edge 179,
with or without a request stall.

``tRP`` covers the readout, so that an ``ACT`` of the bank at ``tRP`` does not wait for it. The last read samples the
macros two cycles after its grant, at about edge 181, against the reset value of 192.

``tWB`` is the time for which a write-back holds the link, from the ``PRE`` to its last beat. The last codeword is
pushed seven cycles after its grant, and the engine offers it four ``ck_bs`` cycles later. Without host reads the
last beat comes 164 to 166 cycles after the ``PRE`` without stalls, and 193 to 194 with stalls. With the host reading
another bank at full rate, it comes 190 to 192 cycles after the ``PRE`` without stalls or with a request stall, 227
with a ``bl_wb_ready`` stall on the last beat, with or without a request stall, and up to 240 with that stall on an
earlier beat.

=======================  ================  ================================================
Parameter                Needed (cycles)   Reset value (cycles)
=======================  ================  ================================================
``tRCD``                 174               192
``tRP``                  181               192
``tFILL``                151               160
``tWB``                  240               225
``tWTR``                 11                16
=======================  ================  ================================================

The write-back needs more than the fill (164 cycles even without stalls or host reads), because the credits hold the
readout to 0.44 codewords a cycle. The reset value of ``tWB``, 225 (``0xE1``), is 15 cycles short of the need (section
Channel timer).

Read latency
~~~~~~~~~~~~

A read at edge ``n`` has its first beat in the output registers at edge ``n + RL``, and the beat is at the pins one
clock-to-output delay later. The host controller's programmed latency is therefore ``RL`` cycles, 8 to 12, and the
required maximum of 12 is met at every setting. The latency is the same for every pair, every bank and every
severity, and does not depend on fills or write-backs, which never take a host slot.

Resets
------

Each clock domain has its own reset input, synchronised inside the domain by ``mdm_reset_sync``, a two-flop
synchroniser whose output is a synchronous reset. Assertion is synchronised too, because no ASAP7 scan flop has an
asynchronous reset. The clocks must therefore run while a reset input is low. The domain's flops are reset from the
third edge of its clock after the input falls, and leave reset at the third edge after the input rises. In the
``ck_dev`` domain a command sampled at that third edge, or later, is executed, and a command sampled earlier is
ignored. Each clock controller has its own reset synchroniser on the raw fast clock. At power-up each clock
controller may hold back the first two edges of its clock, so the first reset acts by the fifth edge. The visible
effect of each reset
is listed in the Pickaxe-MDM interface, section Resets, with its minimum length. This section gives what each reset
clears and why the lengths are sufficient.

Each side of every FIFO is cleared by its own domain's reset and by the other domain's reset seen through a
synchroniser. In clear the write side reports full and the read side empty. A pointer returns to zero only while the
other side is held in clear, at once under the other side's reset and six cycles into its own reset, by which time the
other side has seen it. A running side therefore never samples the jump of a rewind, and a fast reset must last at
least eight cycles of its own clock for the rewind to happen. The ``ck_dev`` side of the transfer queue, the fill beat
register, the fill queues and the write-back readout are cleared by either fast reset. Both sides of every APB toggle
handshake are cleared by ``presetn`` and by ``rst_dev_n``.

``ck_dev`` reset alone
~~~~~~~~~~~~~~~~~~~~~~

Every bank becomes idle, open rows and dirty data are lost, and the registers take their reset values. The transfer
queue is emptied and a new epoch starts when the reset ends. The engine learns of the reset through its synchroniser
and then finishes the transfer that is on the link, if any. A fill on the link is drained, its owed beats accepted
and dropped. A write-back on the link is completed with its remaining beats marked poisoned, since the link has no
abort. While ``ck_dev`` is in reset, the APB answers ``ck_dev`` registers with ``apb_pslverr``.

The minimum length must outlast the longest drain, so that an ``ACT`` in the first cycle after the reset finds the
link free and meets ``tRCD``.

=================================================================  ==================  ==========
Step                                                               Bound               Time (ns)
=================================================================  ==================  ==========
reset seen by the ``ck_dev`` logic                                 3 ``ck_dev``        2.67
reset seen by the engine, which may start one last request         3 ``ck_bs``         5.67
request accepted                                                   33 ``ck_bs``        38.67
fill drain: first beat, then 63 more                               95 ``ck_bs``        133.67
write-back: 64 beats with one ``bl_wb_ready`` stall                96 ``ck_bs``        134.67
=================================================================  ==================  ==========

The link is free at most 135 ns, or 152 cycles, after ``rst_dev_n`` falls. The APB handshake is cleared on both
sides once the reset has reached the ``pclk`` domain through its synchroniser and that view has come back to
``ck_dev``, which takes at most three ``pclk`` and six ``ck_dev`` cycles, about 36 ns. The minimum length of 256
cycles (228 ns) covers the longer of the two with 104 cycles to spare.

``ck_bs`` reset alone
~~~~~~~~~~~~~~~~~~~~~

``rst_bs_n`` must be asserted together with the backing store's own reset, so no transfer on the link survives it.
The link outputs go low, and every fill and write-back queued or on the link is lost. The ``ck_dev`` side sees the
reset through a synchroniser, empties the transfer queue, clears the fill beat register and the fill queues, stops
any write-back readout, clears the epoch, and holds the channel timer at zero until it sees the reset end. Banks that were filling stay open and answer
column commands as ``FILL`` until they are precharged, and dirty banks stay dirty.

The reset must last until both sides have cleared. It takes three ``ck_bs`` edges to enter reset and three
``ck_dev`` edges to cross. The ``ck_dev`` side must then stay in clear for eight cycles, until the last write-back
read already in the read pipeline has passed the cleared FIFO, and the ``ck_bs`` pointers rewind six cycles into the
reset. This needs about 14 ns, or 14 ``ck_bs`` cycles, and the minimum length of 64 covers it four times over.

``pclk`` reset alone
~~~~~~~~~~~~~~~~~~~~

``presetn`` clears the APB slave and both sides of its handshake with ``ck_dev``. An access in flight ends, and a
register write that the ``ck_dev`` side had already taken stays done and is not repeated. The ``pclk`` logic is reset
from the third ``pclk`` edge after ``presetn`` falls. The ``ck_dev`` side sees the reset within three ``ck_dev``
edges and holds its acknowledge clear, and only then, one ``pclk`` cycle into the reset, does the request toggle
return to zero, so neither side ever sees a false request. The reset must therefore last four ``pclk`` cycles, and
the minimum length of 8 covers this twice over.

Resets together
~~~~~~~~~~~~~~~

Any combination of the three resets, each at least its own minimum length, leaves the block in its reset state once
the last one is released, whatever their order and overlap. When ``rst_dev_n`` and ``rst_bs_n`` overlap, the backing
store is reset as well and there is nothing to drain. A domain released before another keeps its FIFO sides clear
until it sees the other release. A ``ck_dev`` domain released while ``ck_bs`` is still in reset accepts an ``ACT``,
but its fill is lost as under ``rst_bs_n`` and the bank answers ``FILL`` until precharged.

Clocking and test modes
-----------------------

Clocks
~~~~~~

============  ========  ===========================  ===================  =====================================
Clock         Period    Source and pin               Uncertainty          Logic
============  ========  ===========================  ===================  =====================================
``ck_dev``    0.889 ns  PHY, south edge              27 ps setup, 8 hold  data path, bank state, registers
``ck_bs``     1.000 ns  chip PLL, south edge         30 ps setup, 8 hold  fill engine, link side of the FIFOs
``pclk``      10 ns     west edge                    300 ps, 8 hold       APB slave and its handshake
``scan_clk``  10 ns     west edge                    300 ps, 8 hold       test modes only
============  ========  ===========================  ===================  =====================================

The functional clocks are asynchronous to each other. Every crossing is a two-flop synchroniser (``mdm_sync``), a
Gray-coded FIFO pointer, or data held stable under a toggle handshake. Crossings carry ``set_max_delay
-ignore_clock_latency`` of one ``ck_dev`` period and a false path for hold, and the FIFO pointer crossings are held
to 0.2 ns (section FIFO depth).

Test modes
~~~~~~~~~~

========  =============  ===========  =====================================================================
Mode      ``test_mode``  ``scan_en``  Clocks
========  =============  ===========  =====================================================================
func      0              0            ``ck_dev``, ``ck_bs``, ``pclk``
shift     1              1            ``scan_clk`` at every scan flop, through its domain's clock controller
capture   1              0            a two-pulse burst of ``ck_dev`` (``test_occ_sel`` = 0) or ``ck_bs``
                                      (``test_occ_sel`` = 1), and ``scan_clk`` pulses for the ``pclk`` domain
========  =============  ===========  =====================================================================

Each fast clock passes through its own ``mdm_occ`` at the root of its tree. The fast leg goes through an integrated
clock gate, and an AND-OR cell (``AO22``) selects ``scan_clk`` while ``scan_en`` is high and the gated fast clock
while it is low. The test protocol holds ``scan_clk`` low across every edge of ``scan_en``, and the gate is closed
then, so both inputs of the multiplexer are low when it switches and no runt pulse can form. A synchronised
glitch-free multiplexer is not used, because it needs edges of both inputs to switch and ``scan_clk`` is stopped at
exactly those moments.

The controller brings ``test_mode``, ``test_occ_sel`` and ``scan_en`` into its fast domain through a two-flop
synchroniser. In functional mode the synchronised ``test_mode`` is low and the gate is always open. In test mode the
gate opens only for a burst. The controller of the selected domain arms on the fall of the synchronised ``scan_en``
and opens the gate for the next two cycles. The gate's latch is transparent only while the clock is low, and two
rising edges pass, both at full width. The two pulses come at the fourth and fifth fast edges after ``scan_en``
falls, or one edge later when the fall meets an edge, so the burst is over within 6.5 ns at ``ck_bs`` and 5.8 ns at
``ck_dev``. ``scan_en`` must stay low for at
least one ``scan_clk`` period (10 ns) before it rises again. The gate's test enable is tied low, because a gate held
open through shift would still pass a high phase when ``scan_en`` falls. The controller's own flops and its reset
synchroniser run on the raw fast clock and are left off the scan chains and out of the scan flop swap.

The ``pclk`` domain has no burst. A clock multiplexer of the same kind, on the static ``test_mode``, gives it
``scan_clk`` in both test modes, and it captures on a ``scan_clk`` pulse while ``scan_en`` is low. Following A Method
of RTL Controller Optimization for Non-Scan BIST, section 3.2, test behaviour is put into the next-state logic of the
bank-state and macro-control registers and not into a multiplexer after them, so the read-path pair select and the
bank-state outputs carry no test multiplexer. The one gate after a register is the AND of ``~scan_en`` into each
macro's enables inside its wrapper, which keeps the macro contents during shift and is not on the read data path.

Scan chains are built per domain and do not cross a clock domain. ASAP7 flops are swapped for SDFH scan flops on
the database after synthesis, and the chains are stitched after global placement. The top has ``SCAN_CHAINS`` = 28
chain ports. The ports are divided among the domains in proportion to their scan flop counts, with at least one chain
for each domain, and the chains of a domain are equal within one flop. The 15,826 scan flops of the frozen netlist give
23 chains of 588 or 589 on ``ck_dev`` (13,538 flops), 4 of 549 on ``ck_bs`` (2,196) and one of 92 on ``pclk``. Each domain's
flops are chained in bands of 10 um across the core, west to east and back, so that neighbours in a chain are near
each other, and no chain ends on a synchroniser flop. The RTL drives ``scan_out`` with 0,
and the stitching connects each chain's last flop to its ``scan_out`` through an AND with ``test_mode``, so that
``scan_out`` stays 0 in functional mode.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay is at most 350 ps from the clock pin to any flop, through the clock controller, and the skew
within each fast domain is at most 80 ps. The budget gives 75 ps to the pin buffer and the controller (gate and
multiplexer) and 275 ps to the tree. In LVT the controller alone takes about 73 ps, so the controller cells and the
clock buffers are SLVT while the flops stay LVT, which keeps the SLVT share under 35% of cells. The ``ck_dev`` tree
reaches about 250 um from its pin to the farthest macro clock pin. Insertion and skew are measured by
``make report-clocks`` at every corner and in every mode.

The skew target follows from the logic depth. Of the 889 ps cycle, 27 ps go to uncertainty, 80 ps to skew and about
80 ps to clock-to-output and setup, which leaves about 700 ps, or 10 to 12 gate levels, between flops.

Port budgets count from the mean clock arrival at the port registers, so the insertion delay drops out of them. The
registers on each port group must lie within 5% of the period of that mean (44 ps at ``ck_dev`` and 50 ps at
``ck_bs``), which puts them on a balanced part of the tree next to their pins.

=================  ======================================  ==========
Port path          Time left in the cycle                  Result
=================  ======================================  ==========
PHY, each way      889 - 355 - 27 - 44                     463 ps
link, each way     1000 - 500 - 30 - 50                    420 ps
=================  ======================================  ==========

The time left covers the clock-to-output delay or setup of the port register and the wire to the pin, so every PHY
and link port has a register next to its pin and no logic between the two. Inputs have a minimum delay of zero, so
their hold needs only the register's offset from the mean plus 8 ps.

The macro clock pins are taken off the clock net before the tree is built, because the tree builder would give them
a tree of their own, balanced apart from the registers that drive them. After the tree, each macro gets a clock
buffer at its clock pins, fed from the register tree above the leaf net that clocks most of its channel registers,
at the level that brings the pins in closest to 40 ps ahead of those registers at the slow corner. The lead covers
most of the macros' 50 ps input hold, takes 40 ps from the short paths into the macro, and gives the macro output
path 889 + 40 - 218 - 27 = 684 ps to reach the pair output register.

Each controller's burst gate and multiplexer are fixed next to the clock pin as SLVT cells, with the controller's
own flops beside them. The tree builder would otherwise move the multiplexer to the centre of its sinks and leave
the gate to drive that wire. Trees are built only on the nets after the three clock multiplexers. The pin net
reaches the gate and the controller flops within a few micrometres and gets no tree, because a tree there is
balanced against the whole domain and clocks the controller flops about 400 ps after the gate that they enable.
A BUFx16f root buffer beside each multiplexer drives the 110 um wire from the pin to the centre of the domain.
After the tree, registers that the tree builder left on a net that also drives clock buffers move onto the nearest
leaf net, and every tree buffer on the way to a register later than 340 ps at the slow corner takes the next drive
strength once. In run ``cts-5`` this gave 313 ps mean and 343 ps most insertion on ``ck_dev`` and 49 ps skew at the
slow corner, and 262 ps, 271 ps and 20 ps on ``ck_bs``.

Floorplan
---------

The die is a rectangle of 1.5:1 with the long side south. The core is sized for 54% utilisation counted as standard
cells with taps plus macros over the core area. The floorplan script reads the synthesised cell and macro areas and
adds 0.5% of the core for tap cells. The eight data macros take 11,236 um2 and the two check macros 562 um2. The
plan estimated the standard cells at 6,700 um2, but the first synthesis gave about 11,400 um2 (76,000 cells, of
which 15,700 are flip-flops), so the core is 255.960 x 170.640 um and the die 260.280 x 174.960 um (doc/outline.rst)
with a margin of 2.16 um on each side. The planned size is therefore about 80,000 placed cells, the figure that the
size limit in signoff/pickaxe_mdm.limits.toml holds, against the 48,000 of the original requirements.

=====================  ======================================================================================
Region                 Contents
=====================  ======================================================================================
North band, 84 um      the data macros as four pairs, pairs 0 to 3 from west to east, flush with the north,
                       west and east core edges, with macro A of each pair mirrored (MY) and macro B not (R0)
                       so that both pin edges face the channel between them
Pair channels          each pair's address, enable, write-data, fill-queue and output registers, next to the
                       macro pins
Centre                 the two check macros 14 um below the band, on either side of a 16 um channel on the
                       centre line, check macro 0 mirrored, with full rows above them for the codeword register
South band, west       command decode, bank state, write path and read output stages, next to the PHY pins
South band, centre     syndrome, correction and CRC
South band, east       fill engine, the three FIFOs and the link registers, next to the link pins
West edge, south part  APB registers and test controls
=====================  ======================================================================================

Neighbouring pairs stand back to back (macro B of one pair against macro A of the next), so the width left by the
eight macros, 255 - 8 x 16.72 = 121 um, goes to the four pair channels, about 30 um each. A channel holds 1,024
fill-queue flops and the pair's other registers, which would fill a 16 um channel to about 80%. The band is flush
with the core edges because rows beside it would be too short for a tap. Macros are placed by a script that finds
them by cell and instance name.

All wide interfaces are on the south edge. From west to east the pins are ``phy_cmd``, the PHY data pins with the
write and read bit of each lane side by side (``phy_wdata[0]``, ``phy_rdata[0]``, ``phy_wdata[1]`` and so on),
``phy_wcrc`` and ``phy_rcrc`` paired the same way, ``phy_rsev``, ``ck_dev``, then the link request, write-back and
fill channels in that order, and ``ck_bs`` at the east end. The south edge carries 314 + 555 + 2 = 871 pins over
255 um, one pin per 0.29 um, alternating between M5 and M7. The resets, ``pclk``, the APB, the test controls,
``scan_clk`` and the scan ports are on the west edge below the macro band, on M4 and M6. Signals route on M1 to M7,
and M8 and M9 carry the power grid and the block's supply pins. The static IR budget adds 3.0 mW for each data macro
and 1.2 mW for each check macro to the workload's power.
