Pickaxe-MDM design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it and
recomputing its budgets. Each finding below gives the case that fails, its severity, the fix now in the
Pickaxe-MDM specification and the test or run that shows the fix. Bench runs are named by their plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fill needs a free FIFO slot in every ``ck_bs`` cycle, but each slot stays busy for the pointer round trip
       of 6 to 7 ``ck_bs`` cycles. At the planned depth of 6 a fill takes 72 to 73 cycles, and at depth 4 over
       100, against 64.
     - serious
     - Raw beats enter the fill FIFO directly and are encoded after the pop, ``bl_fill_ready`` comes from the
       registered full flag, and the depth is 7, derived from the loop at every phase of the two clocks.
     - the derivation in the specification, section FIFO depth, and ``FIGURE fill_cycles`` of ``test=workload``
       over fills started at several phases
   * - 2
     - With the pair chosen by bank bits, full-rate row hits to one bank leave a fill of another bank on the same
       pair half the slots, and the fill takes about 114 ``ck_bs`` cycles.
     - serious
     - Columns are interleaved over the pairs (pair ``c[1:0]``, word ``{b, c[5:2]}``), which limits the load on
       any pair to 0.94 accesses a cycle.
     - ``test=review``, row hits to one pair during a fill, with the fill time measured
   * - 3
     - The four pairs are ORed into one decoder, so a host read on one pair and a write-back read on another in the
       same cycle merge into one codeword. The host gets wrong data and the backing store is corrupted.
     - serious
     - The codeword register is a scheduled resource with one read a cycle. Write-back reads use free cycles only
       and each needs a write-back FIFO credit.
     - ``test=review``, full-rate host reads during a write-back, with every read and every written-back beat
       checked
   * - 4
     - Two activates four cycles apart meet every per-bank timer, but the second fill starts only after the first
       has left the link, so a read at ``tRCD`` finds most of its row unwritten.
     - serious
     - A channel timer in the bank state flags an ``ACT`` that the link cannot serve in time, and ``tRCD``,
       ``tRP``, ``tFILL`` and ``tWB`` are derived in the specification.
     - ``test=protocol``, back-to-back activates and dirty precharges, with flags and data checked
   * - 5
     - The kit's simulation model of ``fakeram_256x128`` ORs new data into old. A fill over unknown contents reads
       back unknown, and writing 0x00 over 0xFF keeps 0xFF while the check bits follow the new data.
     - serious
     - The project's own plain-write models of both macros stand behind the wrappers.
     - ``make test-macros``, which writes zeros over ones and reads them back
   * - 6
     - A synchronised glitch-free multiplexer in the clock controller needs edges of both clocks to switch. With
       ``scan_clk`` stopped it never switches, so no capture pulse passes and the fast domains later shift one or
       two bits fewer than the ``pclk`` domain.
     - serious
     - An AND-OR multiplexer on ``scan_en``, a burst gate on the fast leg only, and ``scan_clk`` held low across
       every ``scan_en`` edge by the test protocol.
     - ``make test-occ`` (two full pulses, no runt, the first shift pulse after capture shifts), and the scan shift
       simulation through every chain after scan insertion
   * - 7
     - A poisoned or uncorrectable column loses its status on a write-back and reads clean after the next fill.
     - serious
     - Every link beat carries a 2-bit status that the backing store keeps, and a fill stores a poisoned or
       uncorrectable codeword so that it reads back with the same severity.
     - ``test=ecc``, which poisons one column, injects a double error into another, precharges, activates the
       same row and reads both
   * - 8
     - A reflected Gray code over a depth of 6 changes three bits at the wrap (1110 to 0000), so a synchroniser can
       capture a false pointer and the reader pops stale entries.
     - serious
     - Pointers use the symmetric offset Gray code, which steps by one bit everywhere for any even modulus.
     - ``make formal``, which proves the one-bit step and that the FIFO never overflows or underflows
   * - 9
     - A lone reset shifts the framing of later transfers. A ``ck_dev`` reset during beat 30 of a fill leaves 34
       beats owed, which the next activate takes as its own, and an odd number of APB writes leaves a toggle
       handshake at 1, so the last write is replayed after a lone ``presetn``.
     - serious
     - Every transfer carries an epoch and stale entries are dropped, owed fill beats are drained, a started
       write-back is completed with poisoned beats, and either reset clears both sides of every handshake.
     - ``test=reset_dev``, ``test=reset_bs``, ``test=reset_apb`` and ``test=apb``, each reset at every beat of a fill
       and of a write-back and during an APB access, followed by an access in the first cycle after the reset
   * - 10
     - The pin buffer, multiplexer and gate take about 73 ps in LVT, and an LVT tree of this size about 300 ps,
       373 ps against the 350 ps insertion limit.
     - serious
     - 75 ps for the pin buffer and controller and 275 ps for the tree, with SLVT clock cells and LVT flops,
       measured at the slow corner right after clock tree synthesis.
     - insertion and skew script at every corner and mode, run after the first clock tree (not yet built)
   * - 11
     - The cell estimate left out the hold buffers on the 1,392 macro inputs (50 ps hold at every corner), 2,800
       cells or more, which under the sizing rule would have cut ``FIFO_DEPTH`` to 4 and broken the fill rate.
     - minor
     - The buffers are in the estimate, the macro clocks are taken about 40 ps early, and the FIFO depth is set by
       the fill rate first.
     - cell counts at first synthesis and after placement, in the run records
   * - 12
     - A read latency range of 8 to 15 allowed a programmed latency above the required 12 cycles and cost about
       1,000 flops of latency queue.
     - minor
     - ``RL`` is limited to 8 to 12.
     - ``test=latency`` and ``test=workload``, at ``RL`` 8 and 12

Review of the scheduler and resets
----------------------------------

Three further cases were worked through the macro scheduler and the reset rules once they had been settled.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A write reaches the macros ``WL`` + 5 cycles after its command and a read 3 cycles after its own, so a host
       write and a later host read can arrive at one single-port data pair in the same cycle.
     - serious
     - The read takes the slot and the write is held one cycle. Commands are two cycles apart, so the held write
       cannot collide again.
     - ``test=review``
   * - 14
     - Sequential host columns lock in step with a fill that is written in column order. The fill's head codeword
       always waits for the pair that the host has just taken, and the fill advances one codeword every two
       cycles, half its rate.
     - serious
     - Encoded fill codewords wait in one queue per pair, so a busy pair holds back only its own codewords, and
       fill writes rank ahead of write-back reads.
     - ``test=review`` and ``FIGURE fill_cycles`` of ``test=workload``
   * - 15
     - After a ``ck_dev`` reset the link may still be draining a fill or completing a write-back. A legal ``ACT``
       in the first cycle after the reset then waits behind the drain, misses ``tRCD``, and the following write
       is lost.
     - serious
     - The minimum length of ``rst_dev_n`` covers the longest drain with the ``T_LINK`` bounds on request
       acceptance, first fill beat and write-back ready, so the link is free when the reset ends.
     - ``test=reset_dev``
   * - 16
     - A ``PRE`` arrives within 11 cycles of a write to its bank, before the write's CRC is checked. The channel
       timer took ``tWB`` only when the tentative write-back was confirmed, up to 11 cycles later, so an ``ACT``
       in that gap found the timer short and was not flagged ``CHANNEL``, although the fill could then miss
       ``tRCD``.
     - minor
     - The channel timer takes ``tWB`` at every ``PRE`` that queues a write-back, tentative ones included, which
       matches the host's rule of spacing every written bank. After a cancelled write-back the timer runs
       ``tWB`` longer than the link needs.
     - ``test=protocol``, with a confirmed and a cancelled tentative write-back

Review of the release 1.3 work order
------------------------------------

The work order for clock gating, spare cells and hold margin was read for faults where its parts meet, before the
flow was changed. The Design review of the architecture plan, section Release 1.3, numbers these cases 13 to 17;
they are 17 to 21 here, after the cases above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A gate's test pin on ``scan_en`` changes the RTL's shift behaviour. With the hold multiplexers gone and the
       gate forced open in shift, every gated register loads on each shift pulse, so the test-mode bench's
       ``shift`` run (a request on the link 4 to 6 pulses after an activate, ``LATENCY`` read back as 0x0408) and
       ``macro_hold`` fail.
     - serious
     - The gates are inferred in synthesis with their test pin tied low (flow/scripts/synth_gated.tcl), and the
       scan step connects it to ``scan_en`` with the scan flops' enables (flow/scripts/scan_swap.tcl). The RTL
       and the synthesised netlist keep their load enables in shift.
     - the locked test-mode bench on the RTL, ``gatesim`` on the synthesised netlist, and ``make scan-shift``
       through every chain on the final netlist
   * - 18
     - The scripts that walk a flop's clock to its controller stop at the first cell that is not a buffer or an
       inverter, which is now a gate. Gated registers would be left out of every chain, lose their shift-mode
       domain and exceptions, and fail the chain and constraint checks.
     - serious
     - Chain stitching, the shift domains, the constraint proofs, the floorplan and chain check, the scan shift
       simulation and the clock report cross a gate from its clock pin to its gated clock.
     - each script seen to fail on a bad input, and CI's checks on the placed design
   * - 19
     - Spare flops outside every chain fail the chain count, the scan shift count and the shift proof, and a spare
       flop with dont_touch stops the tree builder.
     - serious
     - The checks count the spares apart by the committed map and still fail on a real flop left out. Spare
       logic cells and ties are dont_touch; spare flops are left free and hang on their domain's clock net, so
       the tree reaches them.
     - ``make check-final``, ``make scan-shift`` and the constraint proofs on the layout with spares
   * - 20
     - The tree builder does not balance gated branches, and the list of tree nets leaves a gated net with no tree.
       With 13.3 ps of skew margin and 18.8 ps of insertion margin left against 80 and 350 ps, the gates would
       take the margins.
     - serious
     - Every gated net is listed, the gates take the controllers' SLVT cell, and a balancing step after the tree
       moves each gate up its domain's tree to the level that brings its registers' mean arrival nearest the
       ungated registers' (flow/scripts/clock_tree_repair.tcl).
     - ``make report-clocks`` at every corner and mode, with the gated registers counted
   * - 21
     - A new layout cannot pass ``record`` or ``rebuilt`` in one clean run, because runs/signoff.csv and the
       committed views belong to the old layout, whose power of 113.0 mW lies outside the 2% that ``record``
       allows of a result under 100 mW.
     - serious
     - A full build, its hand-off and a recorded sign-off run come first and are committed, and the release's
       verdict is a second ``make signoff`` of a clean checkout of that commit, which repeats the layout.
     - the release record
