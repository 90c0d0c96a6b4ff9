=============
Design review
=============

The table keeps every fault found in the plan by working concrete cases through it, the fix now
in the specification, and the test or run that covers it. Bench runs are tests of the top
testbench, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Round robin over all 16 banks fills them in step. From reset at line rate all 16 reach
       256 entries near cycle 967 and hand over together, dropping about 1,100 blocks while
       credits hold. Both banks of a tile can hand over in one cycle.
     - high
     - One filling bank per tile, five slots over the eight filling banks, and a tile's other
       bank fills only after it is reported drained (483 cycles to fill against about 264 to
       drain).
     - Scheduler pipeline model from reset; ``+test=workload`` over at least three bank
       periods with ``blocks_dropped`` 0.
   * - R2
     - With a write pipeline deeper than the read path, the handover reaches the tile before the
       last write reaches the single-port macro, so a write and the first read meet at the macro
       and one is lost.
     - medium
     - The handover is a token that follows the bank's last write through the ``capture_bank``
       pipeline, and the first read comes 3 cycles after the token.
     - Scheduler pipeline model; the SRAM wrapper assertion that no cycle reads and writes;
       tile bench ``+test=capture`` with a full-bank handover; ``+test=workload`` and
       ``+test=flush``.
   * - R3
     - A packet-started BIST during capture overwrites banks being drained and the deskew
       buffers, while the scheduler keeps counting writes. The BIST result does not fit one
       status packet. Pin and packet starts together have no outcome.
     - high
     - BIST only with capture stopped (packet start refused unless capture is idle, pin start
       stops capture first, start during a run ignored, a run clears the results). Per-tile
       BIST register and a top summary. Capture restarts from empty banks and a new release,
       first entry flagged.
     - ``+test=bist`` (refused start in mid-traffic, start with capture stopped, capture after
       the run, pin start while banks drain in traffic) and ``+test=bist_fault`` (tile 7
       position 9 named by its register, pin and packet start in one cycle, packet starts
       during a pin-started and a packet-started run, done at the time of an undisturbed
       run).
   * - R4
     - ``scan_en`` held by case analysis in every mode leaves its tree untimed. ``bist_done``,
       ``bist_fail`` and ``scan_out`` were constrained only in shift.
     - high
     - ``scan_en`` live in shift, only ``test_mode`` held. East outputs constrained in every
       mode, ``scan_out`` by a written exception that keeps hold. ``bist_start`` bounded as an
       asynchronous input in bist.
     - Sign-off early runs of both levels in all three modes pass with no unconstrained
       endpoint (``make check``); sign-off slack on the routed tile passes in all three modes;
       the shift simulation passes through all 36 chains (``make check-scan``). The whole
       sign-off run of the tile passes in all three modes (the run record of the tile's
       sign-off); the top's whole run is recorded with its open items (the run record of the
       top's sign-off).
   * - R5
     - A reset in mid-traffic loses or invents credits because the writer is not reset, and a
       request outstanding at the reset never gets its status packet.
     - high
     - Credits restart at zero; each port sends a reset status packet, which cancels an
       outstanding request, and the writer answers with an initial credit word.
     - Bank handover model; ``+test=resets`` (three minimum-length resets in mid-traffic at
       different marker and clock phases, back-to-back resets, access in the first cycle
       after reset), ``+test=config`` (request outstanding at reset) and ``+test=credits``
       (credit words across a reset). A reset at a random time is not covered yet, because
       the bench places its resets at fixed offsets after a marker.
   * - R6
     - At 80 ns skew, bit offsets and a 7-cycle loop leave 13 words of 128, and a gearbox that
       bunches idle cycles overflows the early lane. A lock loss of the latest lane stalls or
       runs on without it. Duplicate lane codes release with one logical lane unfed.
     - medium
     - The gearbox pattern is bounded and the depth derived from it. Any lock loss or
       non-permutation stops reading, discards, flags and releases again. A register value that
       differs from a lane's held marker period returns the lane to HUNT, so a new period takes
       effect on a locked link too.
     - ``+test=skew`` (80 ns with the worst valid pattern), ``+test=overflow`` (idle cycles
       bunched beyond the bound), ``+test=lockloss`` (latest lane, duplicate codes, the held
       period written while locked, a new period written while the lanes hunt), and within
       ``+test=skew`` a new period written after lanes locked with the reset value.
   * - R7
     - Lanes lock in different marker periods (at 10 offsets per cycle, or a hunt starting
       inside the skew window), so the release waits for an overwritten beat or releases lanes
       a period apart.
     - medium
     - Until release each lane restarts its write address at every marker beat, and the top
       releases only when all 16 flags fall within the release window.
     - ``+test=offsets`` and ``+test=skew`` (reset inside the skew window, lanes locking in
       different periods); tile bench ``+test=lanes`` at 80 offsets per cycle. The lane path's
       unit bench (``tests/units/run_lane_path.sh``) locks one lane at every offset with 10, 16,
       20, 40 and 80 offsets per cycle. Lanes of the whole design locking in different periods
       at 10 offsets per cycle is not covered, because ``OFFSETS_PER_CYCLE`` is a package
       constant of 80 and the top testbench takes no parameter override.
   * - R8
     - The lane input budget added to 115% of the period (40% outside, 18% for buffer and wire,
       60% in the tile) and failed flat timing by about 124 ps.
     - high
     - Lanes registered in the south band, reaching the tile pins by about 35% of the next
       cycle. Tile and top budgets add to one period.
     - Flat timing across both levels with extracted parasitics; the budget table in the
       specification. Flat timing of the routed chip (``make check-flat-timing``) meets
       setup (+0.4 ps) and hold (+2.0 ps) in every mode at commit 29a2e6f (the run record of
       the credit window swaps and the finer bump array).
   * - R9
     - An 80 um spine holds about 1,960 horizontal tracks against about 2,400 wires crossing its
       centre.
     - medium
     - Spine about 110 um, die about 730 x 365 um.
     - Top global route congestion map and the run record of the top's routing. The 124.4 um
       spine routes with no router marker, but its overfull edges gather at its south edge
       between columns 1 and 2, and runs with more repair buffers overflowed there. Not
       closed.
   * - R10
     - Every macro input needs 50 ps of hold at every corner. A scan flop and the BIST
       multiplexer give about 49 ps at FF, so about 1,200 inputs a tile need three to five delay
       cells, with no room planned.
     - medium
     - Room for hold cells beside each macro's pin edge, cells counted in the tile's size. The
       plan hung the macro clock pins on the leaf buffers of their input registers; in layout
       that clocked them 70 to 93 ps late, so they now hang on a small tree of their own about
       50 ps ahead of the registers, and their inputs need no hold cells.
     - Sign-off slack on the routed tile at every corner, hold +7.5 ps (the run record of the
       tile's sign-off). Flat timing reads hold inside every tile at +8.0 ps at FF.
   * - R11
     - Repeating the bus at W/4 for columns 0 and 1 runs it twice over column 1, about 3,650
       wires against about 2,900 tracks.
     - high
     - Columns 1 and 2 take the centre trunk, and the W/4 and 3W/4 registers serve only
       columns 0 and 3. Only release and read enable are equalized.
     - Scheduler pipeline model with unequal bus latency; ``+test=workload`` checks that the
       entries of every port arrive in line order, and so in order within every bank. The top
       global route congestion map (the run record of the top's routing) puts the worst cut
       at the spine's south edge between columns 1 and 2, where the centre trunk meets the
       pins of tiles 2 and 4. Not closed.
   * - S1
     - Clause 91 transcoding with its five-bit XOR corrupts about half of the data blocks on a
       real 1.6TBASE-R link, which uses Clause 119.
     - high
     - The specification uses the IEEE 802.3 Clause 119 form, without the XOR, and gives the
       reversal rule and type table.
     - Reference model test with a hand-worked block; ``+test=model_vectors`` checks every entry
       against the reference model and ``+test=flush`` the transcoding cases.
   * - S2
     - Gearbox gaps allowed by a 425-in-472 rule alone can bunch and overflow the deskew
       buffer.
     - medium
     - The valid count stays within 1.5 words of the average over every window, and a fill
       above the buffer forces a restart.
     - ``+test=skew`` and ``+test=overflow`` (gearbox outside the bound, restart without
       corruption).
   * - S3
     - A 118-cycle release window rejects legal 80 ns skew once bit offsets and gearbox phase
       are added.
     - medium
     - Window of 128 cycles, derived in the specification, below half of the 302-cycle
       shortest marker period.
     - ``+test=skew`` and ``+test=offsets``.
   * - S4
     - BIST could start while stopped banks still held entries, so March writes met pending
       drain reads.
     - high
     - A packet start is refused until capture is idle (pipeline empty, every bank drained).
       A pin start discards the bank contents and cancels drain reads before the first March
       write.
     - ``+test=bist`` (packet start refused while a bank is undrained, pin start while banks
       drain with capture running, no entry after the counted drain latency, discarded
       contents never delivered).
   * - S5
     - Credit words in flight across a reset are added to the fresh counter.
     - high
     - Each port ignores credit returns and requests until its initial credit word, which
       loads the counter. The writer answers within 12 cycles and the minimum reset of 32
       cycles covers that answer.
     - Bank handover model; ``+test=credits`` (a second initial credit word loads the writer's
       free space) and ``+test=resets`` (a second reset while the initial credit word of the
       first is on its way, at the 12-cycle answer bound).
   * - S6
     - A single bad common marker on one lane cleared that lane's marker flag, so the read
       beat's flags differed and capture restarted, losing a marker period of blocks.
     - high
     - The flag marks every expected marker position, good or bad. A bad marker counts only
       toward the three in a row that lose lock.
     - ``+test=skew``, after its skew cases (single bit errors in CM0 to CM5 of one lane at a
       time, and two in a row); lane path unit bench (flag at bad marker positions).
   * - S7
     - A restart soon after a full bank's handover left both banks of every tile handed over,
       and the next release dropped its first blocks while credits held.
     - high
     - The release waits until every bank is free of its drain, after any kind of restart.
     - ``+test=flush``, after its flush cases (capture stopped 0 to 40 cycles after a drain
       began and started 2 to 150 cycles later); deskew unit bench (release held while a bank
       drains).
   * - S8
     - At line rate with an ``IDLE_TIMEOUT`` of 1 to 4, idle handovers came in the ordinary
       gaps of the line, several tiles at once. A tile left the round robin in its handover
       flag's cycle, or handed over while its other bank still drained, so blocks were
       dropped while credits held.
     - high
     - An idle handover or a flush is taken only while the tile's other bank is free, and the
       tile stays in the round robin through it, writing the other bank in the flag's cycle.
     - ``+test=workload``, after its rate measurement (initial credits of 4,096,
       ``IDLE_TIMEOUT`` 4 from before the release, then 3, 2 and 1, ``DROP_COUNT`` 0 after
       800 cycles at each); bank handover and scheduler pipeline models (an idle handover or a
       flush leaves a bank to fill).
   * - P1
     - The top grid (an M8 and M9 pair every 27.5 um, bumps every 55 um with VDD and VSS
       alternating) carries the tiles' 0.9 W through 6% of M9 for each net, at 0.4 ohm a
       square, and drops 8 to 10% over most of the die against 1.4%.
     - high
     - A mesh of 1.4 um straps every 4.8 um on M8 and M9, bumps at about a 30 um pitch with
       the outer pads on the die's edges, and each bump feeding every strap of its net under a
       16 um pad. The drop fell to 3.19% on VDD and 3.27% on VSS with a 50 um array centred, to
       2.64% and 2.36% with its outer rows on the edges, and to 1.77% and 1.55% at 30 um,
       worst in the south band. M7 straps of 0.288 um every 5.4 um, in place of 0.544 um
       every 10.8 um, halve the current of each stacked via from the cells' rails: 1.25% on
       VDD and 1.33% on VSS, worst at the tiles' supply nodes.
     - Sign-off IR drop of the top passes on both rails at commit e1c85e7 (the run records
       of the top grid, clock tree and credit ECO, of the credit window swaps and the finer
       bump array, and of the M7 straps every 5.4 um).
