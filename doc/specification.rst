=========================
Quenda-PCS specification
=========================

Quenda-PCS is the receive capture front end of a passive 1.6TBASE-R link analyzer. It takes
16 physical lanes of 80 bits per cycle from the SerDes gearbox, locks to the alignment markers,
deskews and reorders the lanes, strips the RS(544,514) parity, removes the markers, frames and
descrambles the 257-bit blocks, and writes every block into one of 16 capture banks as four
66-bit blocks with a sequence number and a lane tag. Eight drain ports on the north edge carry
the captured entries to the capture writer beside the HBM PHY. Correction of FEC errors belongs
to another block, so capture shows the line as received. The chip holds two instances, one for
each direction of the link.

The design is built in ASAP7 and runs on one clock of 1.475 GHz (677.9 ps). Ports, registers and
packet formats are given in the Quenda-PCS interface specification. The constants named here
(for example ``RELEASE_WINDOW``) are those of the package ``quenda_pkg``.


Levels and units
================

The design has two levels. The top ``quenda_pcs`` holds the receive path after the deskew
buffers, the bank scheduler, the configuration decoder, the BIST control and the port bands.
The hardened tile ``pcs_tile`` is placed eight times (``u_tile_0`` to ``u_tile_7``). Tile t
serves physical lanes 2t and 2t + 1, capture banks 2t and 2t + 1 and drain port t, and reads its
number from the strapped input ``tile_id``.

=====  ======================  ==========================================================
level  unit                    function
=====  ======================  ==========================================================
tile   ``lane_input`` (x2)     registers the lane word and its valid
tile   ``marker_search`` (x2)  compares the 48 common marker bits at ``OFFSETS_PER_CYCLE``
                               bit offsets of a 160-bit window and reports the lowest match
tile   ``lane_lock`` (x2)      hunt, lane code check, lock, marker check every period
tile   ``bit_align`` (x2)      selects the aligned 80 bits of the window
tile   ``deskew_lane`` (x2)    deskew buffer of 128 words, written while locked, read on the
                               common read enable
tile   ``capture_bank`` (x2)   slot select, transcoding reversal, entry build and bank write;
                               carries the handover token behind the last write
tile   ``drain_engine``        handover queue, credit counter, bank reads, drain port
tile   ``tile_bist``           March C- on the tile's 10 macros
tile   ``tile_regs``           tile registers on the configuration bus
top    ``reset_sync``          reset synchronizer and registered reset tree
top    ``south_io``            lane registers in the south band
top    ``deskew_control``      fill counters, release, common read enable, lane map, restart
top    ``lane_reorder``        16 x 80 crossbar from physical to logical order
top    ``fec_deinterleave``    beat to message order, parity strip
top    ``block_framer``        up to five 257-bit blocks per beat
top    ``marker_remove``       drops blocks 0 to 7 of a marker group
top    ``descrambler``         x^58 + x^39 + 1 over the block stream, lane tags
top    ``bank_scheduler``      one filling bank per tile, slot placement, handover
top    ``block_bus``           registered broadcast of five slots to the tiles
top    ``north_io``            drain and status registers, credit word decode
top    ``config_decoder``      configuration requests from all ports, status packets
top    ``bist_control``        BIST start from a packet or the pin, result collection
=====  ======================  ==========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x128``, ``sram_256x32``,
``regfile_128x64``, ``clock_gate`` and ``sync_2ff``. Each SRAM wrapper contains its macro as
``u_macro`` and a multiplexer between the functional port and the BIST port, which is the only
logic between the registers and the macro pins. Registers reset synchronously, because no ASAP7
scan flop has an asynchronous reset.

=======  ======================  ========  =====  ===========================================
use      macro                   per tile  total  organisation
=======  ======================  ========  =====  ===========================================
deskew   ``fakeregfile_128x64``  4         32     two per lane: word bits 63:0 and 127:64
capture  ``fakeram_256x128``     4         32     two per bank: entry bits 127:0 and 255:128
capture  ``fakeram7_256x32``     2         16     one per bank: entry bits 287:256
=======  ======================  ========  =====  ===========================================

The sizing parameter ``OFFSETS_PER_CYCLE`` takes 10, 16, 20, 40 or 80 and is 80 in this design.
A lane locks within 80 / ``OFFSETS_PER_CYCLE`` marker periods.

The plan estimated about 36,000 cells per tile and 36,000 of the top's own. The first synthesis
of the complete RTL corrects these figures.

===========  ============  ===========  ===============================================
level        cells         registers    note
===========  ============  ===========  ===============================================
pcs_tile     20,870        7,257        at ``OFFSETS_PER_CYCLE`` = 80, its largest value
quenda_pcs   85,795        30,272       own logic, the tiles as black boxes
whole        253,000                    about, before scan, clock tree and hold cells
===========  ============  ===========  ===============================================

The tile cannot come nearer its estimate, because 80 is the largest value of the sizing
parameter. The top's own logic is mostly pipeline registers of the block bus, the north band, the
lane reorder and the framer, which the period needs.


Line format
===========

Lane words and symbols
----------------------

A lane word is 80 bits, bit 0 first on the line. The word boundary on a physical lane is
arbitrary, so a lane arrives at an unknown bit offset of 0 to 79. FEC symbols are 10 bits. In an
aligned lane word, symbol j (j = 0 to 7) is word bits 10j+9:10j, and symbol bit b is word bit
10j + b.

Codeword groups and beats
-------------------------

Four RS(544,514) codewords are interleaved by symbol into a codeword group of 2,176 symbol
positions, p = 0 to 2175. Position p travels on logical lane p mod 16 as that lane's symbol
p div 16, so every lane carries 136 symbols, exactly 17 aligned words, per group. Symbol j of
aligned word t (t = 0 to 16) on logical lane L is position 128t + 16j + L.

A deskewed beat t holds word t of all 16 logical lanes, which is positions 128t to 128t + 127.
In message order, beat bit 10(16j + L) + b is word bit 10j + b of logical lane L. Positions 0 to
2055 are the message of 20,560 bits, and message bit n is bit n mod 10 of position n div 10.
Positions 2056 to 2175 are the 120 parity symbols, which capture strips without looking at them.
Beat 16 carries 8 message symbols (logical lanes 0 to 7 of word 16, message bits 20,480 to
20,559) and 120 parity symbols.

The message is 80 blocks of 257 bits. Block i is message bits 257i to 257i + 256, block bit 0
first. Because the block boundaries depend only on the beat number, the framer presents the
blocks that end in each beat, in order, as follows.

===========  =============================  ===========
beat t       blocks ending in the beat      block count
===========  =============================  ===========
0            0 to 3                         4
1 to 15      5t - 1 to 5t + 3               5
16           79                             1
===========  =============================  ===========

Marker groups
-------------

Every G groups the group is a marker group. G is the ``MARKER_PERIOD`` register (reset 4096,
minimum 16, tests use 16). The groups after a marker group count 1 to G - 1, and the next group
is a marker group again. In a marker group, message bits 0 to 2055 (blocks 0 to 7) carry the
markers and zero pad. The 120-bit marker of logical lane L is message symbols 16j + L, j = 0 to
11, so on lane L it occupies aligned word 0 and bits 0 to 39 of aligned word 1. Marker bit m is
bit m mod 10 of symbol m div 10. Message bits 1,920 to 2,055 are zero.

Marker byte i is marker bits 8i+7:8i, least significant bit first, in the byte order of IEEE
802.3 Clause 119 (alignment marker insertion): CM0 CM1 CM2 UP0 CM3 CM4 CM5 UP1 UM0 UM1 UM2 UP2
UM3 UM4 UM5. The 48 common bits are marker bits 0 to 23 (CM0 to CM2, 24'h264A9A) and 32 to 55
(CM3 to CM5, 24'hD9B565). UP2 is the complement of UP1 and UM3 to UM5 are the complements of
UM0 to UM2. The values are those of IEEE 802.3 Table 119-2, in hexadecimal and byte order.

====  =============================================
lane  marker bytes 0 to 14
====  =============================================
0     9A 4A 26 B6 65 B5 D9 D9 01 71 F3 26 FE 8E 0C
1     9A 4A 26 04 65 B5 D9 67 5A DE 7E 98 A5 21 81
2     9A 4A 26 46 65 B5 D9 FE 3E F3 56 01 C1 0C A9
3     9A 4A 26 5A 65 B5 D9 84 86 80 D0 7B 79 7F 2F
4     9A 4A 26 E1 65 B5 D9 19 2A 51 F2 E6 D5 AE 0D
5     9A 4A 26 F2 65 B5 D9 4E 12 4F D1 B1 ED B0 2E
6     9A 4A 26 3D 65 B5 D9 EE 42 9C A1 11 BD 63 5E
7     9A 4A 26 22 65 B5 D9 32 D6 76 5B CD 29 89 A4
8     9A 4A 26 60 65 B5 D9 9F E1 73 75 60 1E 8C 8A
9     9A 4A 26 6B 65 B5 D9 A2 71 C4 3C 5D 8E 3B C3
10    9A 4A 26 FA 65 B5 D9 04 95 EB D8 FB 6A 14 27
11    9A 4A 26 6C 65 B5 D9 71 22 66 38 8E DD 99 C7
12    9A 4A 26 18 65 B5 D9 5B A2 F6 95 A4 5D 09 6A
13    9A 4A 26 14 65 B5 D9 CC 31 97 C3 33 CE 68 3C
14    9A 4A 26 D0 65 B5 D9 B1 CA FB A6 4E 35 04 59
15    9A 4A 26 B4 65 B5 D9 56 A6 BA 79 A9 59 45 86
====  =============================================

Scrambling
----------

Markers and pad are not scrambled. All other blocks (blocks 8 to 79 of a marker group and all 80
blocks of other groups) form one continuous bit stream, in block order and bit 0 of each block
first, scrambled by s[n] = d[n] ^ s[n-39] ^ s[n-58]. The receiver descrambles with
d[n] = s[n] ^ s[n-39] ^ s[n-58]. Its 58-bit history is zero at each deskew release, so the first
58 bits of the first block after a start can differ from what was sent. That entry carries the
first-after-start flag.

256b/257b transcoding
---------------------

Blocks are transcoded as in IEEE 802.3 Clause 119 (256B/257B transcoding), which is Clause 91's
transcoder without its final step that XORs bits 4:0 with bits 12:8. A 66-bit block has its sync
header in bits 1:0 (data 2'b10, that is bit 0 = 0 and bit 1 = 1, control 2'b01) and its payload in
bits 65:2, payload bit 0 being block bit 2. A control block has its block type in payload bits
7:0. On the transmit side, for the four blocks j = 0 to 3:

* If all four are data blocks, x[0] = 1 and x[64j+64:64j+1] = payload j.
* Otherwise x[0] = 0 and x[4:1] is a mask with bit j set when block j is data. With c the first
  control block and the payload stream P[255:0] = {payload 3, payload 2, payload 1, payload 0},
  the type of block c loses its high nibble P[64c+7:64c+4]: x[64c+8:5] = P[64c+3:0] and
  x[256:64c+9] = P[255:64c+8].

``capture_bank`` reverses the transcoding as follows.

* If x[0] = 1, the four blocks are data with sync header 2'b10 and payload j = x[64j+64:64j+1].
  The error flag is 0.
* If x[0] = 0, the mask is x[4:1] and c is the index of its lowest zero bit, or 0 if the mask is
  4'b1111. The kept low nibble is x[64c+8:64c+5]. The payload stream is rebuilt with
  P[64c+3:0] = x[64c+8:5], P[64c+7:64c+4] = the high nibble from the table below (0 if the
  nibble is not in the table) and P[255:64c+8] = x[256:64c+9]. Block j gets sync header 2'b10
  if mask bit j is set and 2'b01 otherwise.
* The error flag is set when the mask is 4'b1111 or the nibble is not in the table. Every sync
  header of an erroneous entry is then 2'b11, and the payloads are rebuilt as above.

===========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
kept nibble  E   8   B   7   9   A   4   C   2   1   F
block type   1E  78  4B  87  99  AA  B4  CC  D2  E1  FF
===========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Capture entry
-------------

=========  ===================================================================
bits       content
=========  ===================================================================
65:0       block 0 of the four (sync header at bits 1:0, payload at 65:2)
131:66     block 1
197:132    block 2
263:198    block 3
279:264    sequence number
283:280    physical lane that carried the block's first bit
284        transcoding error
285        first block after a start
287:286    zero
=========  ===================================================================

The sequence number counts every block that leaves the descrambler since the last start,
captured or dropped, modulo 65,536. The first block after a start has number 0. Block i of a
group starts at message bit 257i, which is position p = floor(257i / 10). Its logical lane is
p mod 16, and its lane tag is the physical lane that carries that logical lane.

Gearbox pattern, skew and rate
------------------------------

At line rate a lane carries 106.25 Gb/s against the gearbox's 118.0 Gb/s, so a lane word is
valid in 425 of every 472 cycles on average. The specification's bound on the valid pattern of
each lane is that no more than two invalid cycles come in a row, and that over every window of n
consecutive cycles the number of valid cycles differs from 425n / 472 by at most 1.5. A gearbox
with a fractional accumulator meets this bound. Lanes have independent phases. The skew between
lanes is up to 80 ns (118 cycles, about 107 words) plus the arbitrary bit offsets.

The block rate is 80 blocks per 17 words at 425 / 472 valid, 4.237 blocks per cycle, reduced by
the marker group to 4.237 (1 - 0.1 / G). This is 4.237 at the reset value of G and 4.211 at
G = 16.


Lock and deskew
===============

Each lane locks on its own. ``marker_search`` forms a 160-bit window from the current word and
the previous valid word, with window bit k equal to previous word bit k for k below 80 and to
current word bit k - 80 otherwise. Offset o matches when window[o+23:o] = 24'h264A9A and
window[o+55:o+32] = 24'hD9B565. The unit compares ``OFFSETS_PER_CYCLE`` offsets per cycle in two
pipeline stages and reports the lowest matching offset.

``lane_lock`` starts in HUNT. On a match at offset o, the aligned word that starts at bit o of
the previous word is marker word 0 and the next aligned word is marker word 1. UM0 to UM2 are
marker bits 64 to 87 (word 0 bits 64 to 79 and word 1 bits 0 to 7) and UM3 to UM5 are marker
bits 96 to 119 (word 1 bits 16 to 39). The lane code is the logical lane L whose UM0 to UM2
match, provided UM3 to UM5 are their complements. If no lane matches, the lane stays in HUNT.
Otherwise it enters LOCKED with offset o and code L. While hunting with fewer than 80 offsets
per cycle, the base offset stays for 17G valid words (one marker period) and then advances by
``OFFSETS_PER_CYCLE`` modulo 80. While hunting, the lane follows the ``MARKER_PERIOD`` register.
It takes G with its lock candidate and holds it from then on. When the register holds a value
different from the held one, the lane returns to HUNT and locks again with the new period. A
write that changes the register therefore takes effect on every lane within the lock time,
whether the lanes are hunting or locked, and a write of the value already held changes nothing.

While locked, the lane counts valid words and expects a marker word every 17G words. The marker
is good if its 48 common bits match at the locked offset (aligned word bits 0 to 23 and 32 to
55). Three bad markers in a row are a lock loss and return the lane to HUNT. ``marker_beat`` is
raised with the write of every expected marker word, good or bad. A bad marker counts only toward
a lock loss and never makes the marker flags of a read beat differ, so a single bad marker
neither restarts capture nor drops a block. The word that first finds lock does not raise
``marker_beat``, and the first flag comes one marker period after lock. ``bit_align`` takes the
aligned word as window[o+79:o].

Deskew buffer
-------------

Each lane's deskew buffer is two ``fakeregfile_128x64`` holding word bits 79:0 and the marker
flag at bit 80 (bits 81 to 127 are zero). The flag is set on the word at every expected marker
position of the locked lane, whether the marker there is good or bad. While locked, every valid
aligned word is written, one per cycle, and ``word_written`` pulses with each write. Until
release the write address restarts at 0 on every marker word, so the buffer always holds the
latest marker word and the words after it. Lanes that lock in different marker periods therefore
meet at the same marker. After release writes continue modulo 128 without restart. The read
address is 0 when ``dsk_release`` rises, and each cycle with ``dsk_read`` high reads the next
address. The data appear at the tile pins ``DSK_READ_LATENCY`` = 4 cycles after ``dsk_read`` is
high at the pin (tile input register at edge 1, regfile read at edge 2, register beside the
macro at edge 3, tile output register at edge 4).

Release
-------

``deskew_control`` keeps a fill counter per physical lane. Before release a lane's marker beat
sets its fill to 1 and every other written word adds 1. It releases when capture runs, all 16
lanes are locked, the lane codes form a permutation of 0 to 15, the bank scheduler reports
``banks_free``, and all 16 lanes flag a marker beat within ``RELEASE_WINDOW`` = 128 cycles of
the first flag. ``banks_free`` holds while no bank is handed over and waiting for its drained
report and no handover is due. After reset every bank is free, so it does not delay the first
release. The window opens at the first flag. If it expires without all 16, every flag clears and
the next flag opens a new window. At release the lane map is latched, with logical lane L read
from the physical lane whose code is L.

The window is derived as follows.

=====================================================================  ==========
item                                                                   cycles
=====================================================================  ==========
skew, 80 ns at 677.9 ps                                                118.0
unequal bit offsets, one word at 472 / 425 cycles a word               1.1
gearbox phase, two lanes each within 1.5 words of the average          3.3
sum                                                                    122.4
window, rounded up to a power of two                                   128
=====================================================================  ==========

The window must stay below half of the shortest marker period, so that one window can never hold
the flags of two different markers. At G = 16 the period is 272 words, 302 cycles, and half of
it is 151 cycles.

Depth
-----

After release all 16 buffers are read together, ``dsk_read`` reaching every tile in the same
cycle, while every lane's fill exceeds ``READ_MARGIN`` = 8. Each read subtracts 1 from every
fill and each written word adds 1 to its lane. The earliest lane holds the most words. Its peak
occupancy sets the depth of 128 words.

=====================================================================  ==========
item                                                                   words
=====================================================================  ==========
skew, 118 cycles at 425 / 472                                          107
unequal bit offsets                                                    1
read margin kept on the latest lane                                    8
reads issued but not yet performed (two top registers and the tile)    4
writes performed but not yet counted (strobe registers)                2
gearbox phase, two lanes each within 1.5 words of the average          3
sum                                                                    125
buffer                                                                 128
=====================================================================  ==========

Three words remain. A gearbox outside the specification's bound, or a lane that lags for any
other reason, is caught by the overflow rule below rather than overwriting unread words.

Restart
-------

While released, the deskew stops reading, drops the release, adds 1 to ``RESTART_COUNT`` and
flags the next released entry as first after a start when any of the following occurs:

* a lane loses lock,
* the lane codes stop forming a permutation,
* a fill counter would exceed 128 minus the depth of the ``word_written`` strobe pipeline
  (overflow),
* the marker flags of one read beat differ between lanes (misalignment),
* ``capture_run`` falls.

The beat whose marker flags differ and the beat after it are still passed to capture. The deskew
releases again once every condition of the release rule holds. After a restart of any kind the
release therefore waits until the banks handed over have drained, and then takes the next marker
at which every lane flags.


Receive path at the top
=======================

The deskewed lanes pass, in order, ``lane_reorder`` (physical to logical order by the lane map
latched at release), ``fec_deinterleave``, ``block_framer``, ``marker_remove``, ``descrambler``,
``bank_scheduler`` and ``block_bus`` to the tiles' ``capture_bank``.

``fec_deinterleave`` keeps a beat counter t = 0 to 16, reset to 0 at the first beat after
release (always a marker beat), and a group counter 0 to G - 1 with G latched at release and
group 0 the marker group. It permutes each beat into message order by fixed wiring and strips
the parity. ``block_framer`` presents up to five blocks per beat in slots 0 to 4, slot 0 holding
the first block that ends in the beat, each with its block index and a marker-group flag.
``marker_remove`` clears the slot valid of blocks 0 to 7 of a marker group. The
``descrambler`` descrambles the valid slots as one stream in slot order, computes each block's
lane tag and marks the first valid block after a start.

The release and the read enable travel to every tile on pipelines of equal depth, and the
deskewed lanes come back on pipelines of equal depth. The near columns take their extra register
near the spine centre.


Bank scheduling and drain
=========================

Banks 2t and 2t + 1 belong to tile t, and each tile has one filling bank at a time. The valid
blocks of a cycle go, in slot order, to the filling banks that are not full, round robin over
tiles, at most one block per bank per cycle. The pointer moves past the last tile used. A block
that finds no eligible bank is dropped and counted in ``DROP_COUNT``, but it keeps its sequence
number.

A filling bank is handed over when it reaches 256 entries, when it holds entries and has had no
write for ``IDLE_TIMEOUT`` cycles, or, as a flush, when capture has stopped and the block
pipeline is empty. An idle handover or a flush is taken only while the tile's other bank is
free, and until then the bank stays the filling bank. The tile stays in the round robin in the
cycle of such a handover, and a block that it takes in that cycle is written to the other bank,
which becomes the filling bank. After a full handover the other bank becomes the filling bank
only once it has been reported drained, and the tile takes no block until then. After reset
both banks of a tile are free and bank 2t fills first. After reset and after a BIST run, the
first block goes to tile 0.

A tile therefore leaves the round robin only after a full handover whose partner bank still
drains. That partner was handed over no later than the full bank began to fill. At line rate
the eight filling banks take 256 x 8 / 4.237 = 483 cycles to fill, against at most 256 reads
and the report latency to drain the partner bank, so about 220 cycles of credit stall pass
before a block is dropped. Idle handovers only shorten the partner's drain, so the margin holds
at every ``IDLE_TIMEOUT`` from 1, also when short gaps of the line (marker groups, parity
beats, gearbox gaps) hand over several tiles' banks at once. The release rule gives the same
margin at the start after a restart. Each tile has both banks free at the release and can take
blocks until its other bank has drained, and no block is dropped while drain credits hold.

The handover (``handover_valid``, ``handover_bank``, ``handover_count``) goes to the tile on the
block bus in the same cycle as the bank's last write slot, or later for an idle handover or a
flush. It travels through the same registers as that tile's bus. Inside the tile it is a token
that follows the bank's last write through the ``capture_bank`` pipeline and reaches
``drain_engine`` only after that write has reached the macro. The write pointer restarts at 0
with the handover. The first read of a bank therefore never meets a write of the same bank at
the single-port macro. A bus slot sampled at the tile pin on edge 1 is written on edge 5, and
the first read follows the token by 3 cycles.

``drain_engine`` keeps a handover queue of two banks and a 16-bit credit counter. It reads the
head bank in address order 0 to count - 1, one entry per cycle while the counter is above zero,
and each read takes one credit. With the bank's last read the tile pulses ``drained_valid`` with
``drained_bank``. Credits that arrive late only delay reads, and never turn a read toward a bank
that the scheduler fills.

The drain latency is 4 cycles on every port.

=====  ===============================================
cycle  stage
=====  ===============================================
0      SRAM read edge
1      register beside the macro
2      tile output register (``drain_data`` at the pin)
3      spine register
4      north band register (``drain_data`` at the port)
=====  ===============================================

Credits
-------

The capture writer beyond the north ports is not reset with the block, so credits restart from
zero. After reset each port sends one reset status packet and waits for the writer's initial
credit word, which gives the writer's whole free space and loads the port's counter. Until it
arrives the port ignores credit returns and requests. Credit returns then add freed entries to
the counter, which saturates at 65,535.

The writer must answer a reset status packet with its initial credit word within 12 cycles,
measured from the status packet at the north ports to the credit word at the north ports. This
is the specification's answer bound, and the minimum reset length below covers it. A second
reset that starts before the writer's answer to the first has arrived would otherwise let that
stale word load the counter in the new run, and the answer to the second reset would load it
again, granting the same space twice.


Configuration and BIST
======================

Configuration requests ride the credit channel of any port and are served one at a time, round
robin over ports, lowest port first after the one last served. Each status packet returns on
its request's port. The top registers are in the configuration decoder, and tile registers are
reached over a registered request bus with an OR-combined response path.

Capture runs (``capture_run`` = 1) while ``CONTROL.capture_enable`` is 1, the synchronized
``bist_start`` pin is 0 and no BIST run is in progress. BIST runs only while capture is stopped.
Each tile runs March C- (10N) on its 10 macros in parallel: up(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); up(r0), with data all 0 or all 1 across the full width. A run takes
10 x 256 = 2,560 cycles on the 256-word macros (the 128-word regfiles finish in 1,280), and
``bist_done`` rises at most 2,600 cycles after the start (the pin's rising edge, or the packet at
the north port). Each tile reports a fail bit per macro position.

========  ================================
position  macro
========  ================================
0         lane 0 deskew, word bits 63:0
1         lane 0 deskew, word bits 127:64
2         lane 1 deskew, word bits 63:0
3         lane 1 deskew, word bits 127:64
4         bank 0, entry bits 127:0
5         bank 0, entry bits 255:128
6         bank 1, entry bits 127:0
7         bank 1, entry bits 255:128
8         bank 0, entry bits 287:256
9         bank 1, entry bits 287:256
========  ================================

Bank 0 is the tile's bank 2t and bank 1 is 2t + 1, lane 0 is physical lane 2t and lane 1 is
2t + 1. A run clears done and the fail bits, and both are held until the next run.
``bist_done`` is the AND of the tiles' done bits and ``bist_fail`` the OR of all 80 fail bits,
both from east-band registers.

A packet start is a write of 1 to bit 0 of the ``BIST`` register. It is refused with an error
status unless capture is idle, that is, capture is not running, the block pipeline is empty and
every bank has been drained or discarded by a BIST start. A pin start is the rising edge of the
synchronized ``bist_start`` level. It stops capture, waits 24 cycles so that the blocks already
past the scheduler have reached their banks, discards the bank contents (the scheduler returns
to its reset state and the tiles cancel pending drain reads and clear their handover queues,
keeping their credits), and then starts all tiles. Drain reads cancelled by a start have reached
their macros before the first March write, because the tile starts the March one edge after it
registers the start. Entries read before the start still leave the north ports, so the last
drain entry can come up to 40 cycles after the pin's rising edge (3 for the synchronizer, 1
start register, 24 of wait, 2 to the tile's start register, 1 to cancel, and 4 from a read
already issued to the north-band register, with 5 cycles of margin). No entry leaves later, and
every entry that leaves is a complete captured entry. After a run, capture restarts, if
``capture_run`` is set, from empty banks and a fresh deskew release, and its first entry is
flagged first after a start.


Reset
=====

The top's ``rst_n`` pin is asynchronous and active low. It enters ``reset_sync``, a two-stage
synchronizer (``sync_2ff`` with the pin on its D input), followed by a root register and one
register per region (spine, south, north, east and the eight tile resets). Every region reset
follows the pin by 4 edges on assertion and on release. Inside the tile, an input register and
one tree register add 2 more edges.

While in reset no port accepts a transfer, ``drain_valid`` and ``status_valid`` are 0, and every
credit word is ignored. After reset the credit counters are 0, every port waits for its initial
credit word, the deskew is unreleased and every bank is empty. The reset status packet is at
every north port for one cycle, from the fifth rising edge that samples ``rst_n`` high. A
configuration request that was outstanding at the reset gets no response, the reset status
packet taking its place.

The minimum reset length of 32 cycles is derived from what the reset must cover, one after the
other.

==========================================================================  ======
item                                                                        cycles
==========================================================================  ======
asynchronous pin edge to the first sampling edge                            1
two-stage synchronizer                                                      2
reset tree: root, region, tile input register, tile tree register           4
drain read launched as the tile enters reset, to the north band register    4
writer's answer bound for a stale initial credit word                       12
sum                                                                         23
minimum reset length                                                        32
==========================================================================  ======

The margin is 9 cycles. The drain item keeps the north band in reset until an entry read by a
tile in its last cycles before reset has died in the band's reset registers. The answer item
makes the writer's reply to a reset status from before this reset arrive while the port is still
in reset, where it is ignored.


Clocks and modes
================

There is one clock, ``clk``, with no asynchronous domains. Its period is 677.9 ps in the modes
func and bist and 10 ns in shift. Setup uncertainty is 20 ps and hold uncertainty 8 ps, with 5%
OCV. Timing is signed off at SS, 0.63 V and 100 C, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 8 12 35 45

   * - mode
     - period
     - held by case analysis
     - timed
   * - func
     - 677.9 ps
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_start`` 0
     - every functional path, BIST paths included, since a packet can start BIST in the system
   * - bist
     - 677.9 ps
     - ``test_mode`` 0, ``scan_en`` 0
     - as func, with ``bist_start`` an asynchronous input into its synchronizer
   * - shift
     - 10 ns
     - ``test_mode`` 1
     - scan chains, the ``scan_en`` tree and the east ports at 50% of 10 ns

``scan_en`` is live in shift, so its tree is timed there. In func and bist a scan flop's SI
input and a tile's ``scan_in`` are selected only while ``scan_en`` is 1, so their paths get the
shift budget of 5 ns, with their hold checks kept. ``rst_n``, and ``bist_start`` in bist, are
bounded by one period from the clock source, ignoring clock latency, and have no hold check.
The flow repairs hold in func and then, for the paths from the test pins alone, in shift. Every east output is constrained in
every mode. ``bist_done`` and ``bist_fail`` leave east-band registers and meet 50% of the period
in func and bist, and ``scan_out`` is bounded in func and bist by a written exception that keeps
its hold check. Clock gates are ``ICGx1_ASAP7_75t_R`` with their test enable on ``test_mode``.

All registers are scan flops on 36 chains from ``scan_in`` to ``scan_out``, with lengths within
10% of each other. Each tile contains 4 chains, and the top joins every tile chain with a top
segment so that the totals balance, with a lockup latch at each join between clock trees.


Floorplan
=========

The die is a 2:1 rectangle with its long edges north and south, about 730 x 365 um. The tiles
stand in two rows of four. Column c holds tile 2c in the south row, mirrored about the x axis
(MX), and tile 2c + 1 in the north row (R0), and takes lanes 4c to 4c + 3. A spine about 110 um
high runs east to west between the rows and holds the top's logic. Plain channels between tile
columns are 10 um wide. Bands of 8 um along the north, south and east edges hold the port
registers and buffers.

======  ====================================================================
edge    pins
======  ====================================================================
south   ``rx_data`` and ``rx_valid``, lanes 0 to 15 west to east;
        ``clk`` and ``rst_n`` at the centre
north   ``drain_data``, ``drain_valid``, ``credit_*`` and ``status_*``, port t
        above column t div 2, port 0 west
east    ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``bist_start``,
        ``bist_done``, ``bist_fail``
======  ====================================================================

The outline follows from the tile at 62% utilization and the spine height. Utilization counts
the cells, a reserve for the SRAM hold cells and the macros over the tile's core, because a core
sized by the cells alone (143 x 93 um) cannot hold the 84 um macros with channels that reach a
tap. The tile is 170.2 x 110.2 um and the die 718.8 x 360.7 um with a spine of 124.4 um, figures
that rest on the abstract SRAM views. The spine height is set by its horizontal wiring. About 2,400 wires cross the centre
(five slots of about 282 bits outward, 640 lane bits inward, and the tiles' control, register and
BIST wires). M4 and M6 at the usual routing adjustment and with the power straps give about 20
tracks per um, so about 110 um is needed. The first top global route confirms it from the
congestion map.

Every tile pin faces the spine. The tiles route to M6. The top routes horizontally on M2, M4 and
M6 inside the spine and bands, and vertically on M7 anywhere, over the tiles too. Lanes leave
the south-band registers and cross the south tiles on M7 to reach the spine edge, and drains
cross the north tiles on M7 to the north band. No repeater can stand over a tile, so each such
wire is a single driven segment of at most about 250 um. The block bus leaves the framer at the
spine centre. Columns 1 and 2 take the centre-registered trunk directly, and registers near
x = W/4 and 3W/4 repeat it only for columns 0 and 3, so no bit runs twice over one span and the
worst cut carries about 2,400 wires.

Inside the tile the macros stand at the edge away from the pins, with their pin edges facing the
logic. The lane logic and the deskew regfiles sit on the path from the lane pins to the spine
edge, and the capture pipeline between the block-bus pins and the capture macros. Each SRAM
input needs 50 ps of hold at every corner (its view has one table). The macro clock pins hang on
a small tree of their own, fed from the clock pin, that reaches them about 50 ps ahead of the
registers, so the macro inputs need no delay cells. Hanging them on the leaf buffers of their
input registers clocked them 70 to 93 ps late in layout. Room is still left beside each macro's
pin edge for delay cells, which count in the tile's size.


Clock distribution
==================

The clock enters at the south centre and climbs the central channel between columns 1 and 2 to
the spine centre, from where the tree branches over the die. The tree builder takes each tile's
clock pin as a sink whose registers lie behind the tree path that the tile's timing view states,
and clocks the tile pin that much ahead of the top's registers, so that the registers on both
sides of every tile pin see the same arrival. The tree is built from SLVT buffers (BUFx12f,
BUFx16f, BUFx24) with a slew aim of 70 ps at SS, which keeps the slew at the registers under the
60 ps limit at TT.

The insertion delay matters more than the skew. Port budgets count from the mean register
arrival, and the 5% derates take about a tenth of the insertion delay from every port window in
setup and in hold, since a port register shares little clock path with the reference register.
The top's tree is therefore built without looking at the data paths. Built timing-driven it
had 27 levels and 604 ps of mean insertion delay at SS, against 17 levels and about 450 ps.
A hand-built H-tree was not built.

The credit inputs are the narrowest case. Their 35% of the period, less the derates on about
425 ps of insertion delay, leaves each credit register a window of a few ps between setup at SS
and hold at FF, which one hold buffer can overshoot. The ECO stage therefore times the credit
ends one corner and mode a session, as sign-off does, and moves them into the window by
changing the threshold flavour of cells on their paths and of the credit register itself,
which keeps every wire. The north band lies farthest from the clock pin, and its tree is
mostly wire, so its registers see the clock later than the mean arrival at FF and earlier at
SS; a path cell's swap gives about 1 ps of hold at FF for 4 ps of setup at SS, and a register's
swap, where it helps, about as much of each. Ends that no swaps bring 1.5 ps inside both checks are brought
1.0 or 0.5 ps inside.

The mean insertion delay of the tile is about 175 ps at SS. The memory clock pins hang on a
small tree of their own, as described under Floorplan.


Power
=====

The top grid is an M8 and M9 mesh over the whole die, fed at a bump array of about 30 um pitch
(12 rows and 24 columns at 30.6 by 31.3 um, the outer pads' edges on the die's edges) with VDD
and VSS interleaved, with M7 straps down to the tiles' M6 pins and the spine's grid. The M7
straps are 0.288 um wide, a VDD and a VSS strap every 5.4 um: the cells' M1 and M2 rails reach
them through stacked vias at every crossing, and in the south band, which draws 6 to 7 W/mm2,
the vias and rails between straps every 10.8 um took about 9 mV of the drop. The plan
took a 55 um pitch. The die draws about 4.3 W/mm2, and the drop of the mesh grows with the
square of the pitch, so the array is denser than the plan's and its edge rows reach the die's
edges. The package is not fixed, so the drop is an estimate. The static IR drop limit of 2% per rail is shared as
1.4% at the top and 0.6% in the tile, because the two drops add. Macro power is taken as 4 mW per
``fakeram_256x128``, 1.5 mW per ``fakeram7_256x32`` and 2.5 mW per ``fakeregfile_128x64``,
which is 29 mW per tile and 232 mW for the die. These figures are estimates on the abstract SRAM
views.


Port budgets
============

Each tile budget and the top's segment of the same path add up to one period, and flat timing
across both levels confirms it. The period is 677.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 12 12 51

   * - path
     - tile share
     - top share
     - derivation
   * - top register to tile input register
     - 60% (407 ps)
     - 40% (271 ps)
     - The top register and its wire reach the tile pin by 40%, and the tile registers the pin
       with no logic before the register.
   * - tile output register to top register
     - 35% (237 ps)
     - 65% (441 ps)
     - The tile output leaves a register and reaches its pin by 35%.
   * - lane pin to south band register
     - none
     - 60% (407 ps)
     - The 40% input delay at the pin leaves 60% to the south-band register.
   * - south band register to tile lane register
     - 60%
     - 40%
     - One cycle for every lane, absorbed by the deskew. The wire of up to 250 um of M7 reaches
       the tile pin at about 35% of the cycle.
   * - drain register to north port
     - none
     - 35% (237 ps)
     - The 65% output delay leaves 35%, so the north-band registers stand within about 20 um of
       their ports.
   * - north port to credit register
     - none
     - 35% (237 ps)
     - The 65% input delay leaves 35%.
   * - east ports
     - none
     - 50%
     - 50% of 10 ns in shift, and 50% of the period for ``bist_done`` and ``bist_fail`` in func
       and bist.

A path from an SRAM read to its first register has 218 ps of access time (an estimate from the
abstract view) plus a 10% derate,
20 ps of uncertainty and 30 ps of margin, leaving about 370 ps, so that register stands beside
the macro pins with no logic between. From a register to an SRAM input the BIST multiplexer is
the only logic, within about 30 um of the macro. Every functional path to or from a macro pin
keeps at least 30 ps of setup slack, because the SRAM views are abstract and the production
compiler may be slower.


Protocol models
===============

Two Murphi models check the bank handover before its RTL and cover the start from reset.
``make model`` builds and runs both with Rumur, each on four threads and within five minutes,
outside CI.

``formal/bank_handover.m`` treats the scheduler, the tile and the capture writer as agents that
exchange messages on one FIFO per direction: the block bus (writes and handovers), the drained
report, the north port (entries and reset status packets) and the credit channel (credit returns
and initial credit words). A message that the receiving state does not expect is an error. The
size is one tile with its two banks of 2 entries and a writer with room for 2 entries. The model
checks that a bank is never written while handed over and never filled while draining, that
every written entry is read exactly once, that entries reach the writer in address order and
banks in handover order, that the credit counter, the credits in flight, the entries in flight
and the writer's occupancy always add up to the writer's capacity, and that every handed-over
bank can still drain (a liveness property, which also rules out deadlock). Up to three resets
can strike after the start, in any state in which the writer's answer to the previous reset
status has arrived, as the minimum reset length ensures. An idle or flush handover is flagged
only while the other bank is free, and the model checks that the bank which takes the tile's
next write is then free and the tile stays eligible.

``formal/scheduler_pipeline.m`` steps the scheduler tables (bank states, fill counts, idle
counters, round robin pointer), the bus and tile write pipelines and the drain engine one clock
edge at a time. The size is two tiles with two banks of 2 entries each, two slots, an idle
timeout of 1 cycle and credits of at most 1. Tile 0 is a far column (two bus registers) and
tile 1 a near one. The write pipeline from the scheduler's assignment register to the macro
write takes 6 and 5 edges, one fewer than in the design. A shorter write pipeline brings a
refilled bank's first write closer to its last read, so the cut is on the safe side, and every
stage multiplies the states. The token waits 3 cycles for the first read and the drained report
passes 2 registers, as in the design. The only stall is the drain credit. A full handover
rides with the bank's last write, and in the cycle of an idle handover a write can go to the
other bank beside the old bank's token, so each pipeline stage carries the token's bank apart
from the write's. The model checks that an idle handover leaves the tile a free bank to fill. The model checks that no cycle reads and writes one
macro, that no entry is overwritten before it is read or read before it is written, that the
token's count equals the entries written, that the handover queue never overflows, that a
drained report always names a handed-over bank, and that the tables agree with each other.
Deadlock freedom is checked as an invariant: every handed-over bank is, exactly once, a token in
the pipeline, an entry of the handover queue or a drained report on its way back. Because every
stage advances each cycle and the queue reads whenever it holds a credit, no bank can be
stranded. A liveness property over the same states did not finish within five minutes.

=======================  ==========  ======  ========
model                    states      time    result
=======================  ==========  ======  ========
bank handover            131,444     1 s     no error
scheduler pipeline       5,849,136   174 s   no error
=======================  ==========  ======  ========

Times are on four threads of the build machine. Each check was seen to fail on a variant of the
model with one rule broken.

==================  ====================================================  ==========================
model               variant                                               error reported
==================  ====================================================  ==========================
bank handover       a reset may start before the writer's answer to the   credit accounting; without
                    previous reset status has arrived                     that invariant, writer
                                                                          buffer overflow
bank handover       initial credit words after the first are ignored      credit accounting (credits
                                                                          freed between two status
                                                                          packets are lost)
scheduler pipeline  the token enters the pipeline two stages ahead of     token count differs from
(one tile)          its bank's last write                                 the entries written
scheduler pipeline  the first read in the cycle the token arrives         read and write at one
(one tile)                                                                macro in one cycle
scheduler pipeline  the other bank fills without its drained report       handed-over bank not in
(one tile)                                                                flight exactly once
bank handover and   an idle handover flagged while the other bank         an idle or flush handover
scheduler pipeline  drains, or a flagged tile left out of the round       leaves a free bank to
                    robin                                                 fill
==================  ====================================================  ==========================

Findings and decisions:

* A reset that starts while the writer's answer to an earlier reset status is still on its way
  lets the stale initial credit word load the counter in the new run. The writer's answer to the
  new status loads it again, and the writer's buffer overflows (found with 2 resets, 3 entries
  into a buffer of 2). Ignoring every initial credit word after the first instead loses the
  credits that the writer freed between the two status packets. The fix keeps the initial credit
  word as a load and bounds the writer's answer time by the minimum reset length (see Credits
  and Reset).
* The first read of a handed-over bank must come at least one cycle after the token reaches the
  drain engine, because the token rides with the bank's last write. The design waits 3 cycles.
* The handover must carry the entry count that the scheduler counted, and the tile checks it
  against its write pointer. The count cannot be recomputed in the tile, because a bank handed
  over on the idle timeout is not full.
* A drained report that arrives in the same cycle as the handover of the tile's other bank makes
  the reported bank the filling bank for the next cycle. The scheduler does not use a report in
  the cycle it arrives.
* The handover queue of two banks is enough, because a tile's bank fills again only after it
  has been reported drained.

What the models leave out: the block contents, the sequence numbers and drops (the pipeline
model places or drops blocks but checks no count), configuration requests on the credit channel,
BIST starts and the cancellation of drain reads, more than two tiles, bank depths above 2 and
credit values above 2. The pipeline model gives both tiles the same credit input and leaves out
``capture_run``, because with an idle timeout of one cycle the flush gives no token timing of its
own. In the message model the drain pipeline from the read edge to the port is folded into the
read, so entries lost in the tile's output registers at a reset are not shown. The bench covers
these.


RTL freeze
==========

The RTL is frozen at commit 1da5ac9. From then on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. Commit e90b397 changed
``bank_scheduler`` after the freeze, because blocks were dropped at line rate with credits to
spare when ``IDLE_TIMEOUT`` was 1 to 4 (review item S8); it is the last commit that changed
``rtl/``. The test command measures coverage from the freeze on.
