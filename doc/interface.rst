============================
Quenda-PCS interface
============================

This document gives what is seen at the ports and registers of the top ``quenda_pcs`` and of
the tile ``pcs_tile``. The line format, the entry format and the timing rules behind these
ports are in the Quenda-PCS specification. Vectors carry lane, port or tile n at the low end, at
bits w(n+1)-1:wn for a field of w bits. Budgets are fractions of the period (677.9 ps in func and
bist, 10 ns in shift), given as the input or output delay outside the block.


Top ports
=========

=================  =====  ======  =====  ==================================================
port               dir    width   edge   budget
=================  =====  ======  =====  ==================================================
``clk``            in     1       south  clock, enters at the centre
``rst_n``          in     1       south  asynchronous, active low, at the centre
``rx_data``        in     1280    south  input 40%, lane n at bits 80n+79:80n, lane 0 west
``rx_valid``       in     16      south  input 40%
``drain_data``     out    2304    north  output 65%, port t at bits 288t+287:288t, port 0 west
``drain_valid``    out    8       north  output 65%
``credit_valid``   in     8       north  input 65%
``credit_data``    in     512     north  input 65%, port t at bits 64t+63:64t
``status_valid``   out    8       north  output 65%
``status_data``    out    512     north  output 65%, port t at bits 64t+63:64t
``scan_in``        in     36      east   50% of 10 ns in shift
``scan_out``       out    36      east   50% of 10 ns in shift, bounded by an exception in
                                         func and bist, tied low in RTL
``scan_en``        in     1       east   50% of 10 ns in shift, no function in RTL
``test_mode``      in     1       east   50% of 10 ns in shift, 0 in func and bist
``bist_start``     in     1       east   50% of 10 ns in shift, asynchronous level into a
                                         synchronizer in bist, 0 in func
``bist_done``      out    1       east   50% of the period in every mode
``bist_fail``      out    1       east   50% of the period in every mode
=================  =====  ======  =====  ==================================================

Every port drives or is driven by a ``BUFx4_ASAP7_75t_R`` load of 10 fF. A lane word is taken
when its ``rx_valid`` bit is 1, and its data are ignored otherwise. Port t of the north edge
belongs to tile t: ``drain_data`` carries that tile's capture entries, and the credit channel
and status packets of port t carry its credits and any configuration traffic. ``drain_valid``
marks an entry. ``credit_valid`` marks a credit channel word and ``status_valid`` a status
packet, one word per port and cycle.


Tile ports
==========

Every tile pin stands on the spine edge. Every tile input is registered inside the tile with no
logic before the register (budget 60% at the tile pin), and every tile output comes straight
from a register (at the pin within 35%). The exceptions are ``tile_id``, which is static,
``marker_period``, which changes only on a register write, and ``scan_en``, ``test_mode`` and
``scan_in``, which are timed in shift.

=======================  =====  =====  ========================================================
port                     dir    width  content
=======================  =====  =====  ========================================================
``clk``                  in     1      clock
``rst_n``                in     1      synchronous reset from the top's reset tree
``tile_id``              in     3      strapped tile number t
``rx_data``              in     160    lane words, physical lane 2t at bits 79:0
``rx_valid``             in     2      lane word valids
``lane_locked``          out    2      lane locked
``lane_code``            out    8      logical lane code, lane 2t at bits 3:0
``word_written``         out    2      pulse with each deskew buffer write
``marker_beat``          out    2      pulse with each expected marker word written
``dsk_release``          in     1      deskew released
``dsk_read``             in     1      common read enable
``dsk_data``             out    160    deskewed words, 4 cycles after ``dsk_read`` at the pin
``dsk_valid``            out    1      ``dsk_data`` valid
``dsk_marker``           out    2      marker flag of each lane's word
``bus_valid``            in     5      slot valid
``bus_data``             in     1285   slot k at bits 257k+256:257k
``bus_bank``             in     20     global bank of slot k at bits 4k+3:4k
``bus_lane``             in     20     lane tag of slot k
``bus_first``            in     5      first block after a start
``bus_seq``              in     16     sequence number of slot 0
``handover_valid``       in     1      handover token for this tile
``handover_bank``        in     1      0 for bank 2t, 1 for bank 2t + 1
``handover_count``       in     9      entries in the handed-over bank, 1 to 256
``drained_valid``        out    1      pulse with the last read of a bank
``drained_bank``         out    1      the drained bank, as ``handover_bank``
``drain_data``           out    288    capture entry
``drain_valid``          out    1      entry valid
``credit_valid``         in     1      credit update
``credit_load``          in     1      1 loads the counter, 0 adds to it
``credit_count``         in     16     credits
``reg_valid``            in     1      register request
``reg_write``            in     1      write
``reg_tile``             in     3      target tile
``reg_addr``             in     8      register address
``reg_wdata``            in     32     write data
``reg_rsp_valid``        out    1      response, all response bits 0 when not answering
``reg_rsp_error``        out    1      error
``reg_rsp_rdata``        out    32     read data
``marker_period``        in     16     G, from the top register
``bist_start``           in     1      one-cycle start pulse
``bist_done``            out    1      run done, held until the next run
``bist_fail``            out    10     fail bit per macro position, held until the next run
``scan_en``              in     1      scan enable
``test_mode``            in     1      test mode, clock gate test enable
``scan_in``              in     4      chain inputs
``scan_out``             out    4      chain outputs, tied low in RTL
=======================  =====  =====  ========================================================

Slot k of the bus carries sequence number ``bus_seq`` plus the number of valid slots below k.
A tile takes the slot whose ``bus_bank`` equals 2t + b for its bank b, and at most one slot per
bank is valid in a cycle. The response of a tile register request is at the tile pins 2 cycles
after the request (input register, response register), and the top ORs the eight responses.


Credit channel words
====================

A credit channel word is one of three types, told apart by bits 63:60. Words of any other type
are ignored.

Credit return (type 1), adding freed entries:

=======  =======================================
bits     field
=======  =======================================
63:60    4'h1
59:16    ignored
15:0     freed entries, added to the counter
=======  =======================================

Initial credit (type 2), sent by the writer after a reset status packet:

=======  =======================================
bits     field
=======  =======================================
63:60    4'h2
59:16    ignored
15:0     writer's whole free space, loaded into the counter
=======  =======================================

Configuration request (type 3):

=======  ===========================================================================
bits     field
=======  ===========================================================================
63:60    4'h3
59:56    opcode: 1 read, 2 write, any other value gets an error status
55:52    target: 0 to 7 tile, 15 top, any other value gets an error status
51:48    0
47:40    register address
39:32    0
31:0     write data (ignored by a read)
=======  ===========================================================================


Status packets
==============

=======  ===========================================================================
bits     field
=======  ===========================================================================
63:60    type: 4'h8 response, 4'h9 reset status
59:56    opcode echo
55:52    target echo
51:48    status: 0 ok, 1 error
47:40    address echo
39:32    0
31:0     read: the data read; write: bits 31:0 of the request; error: 0
=======  ===========================================================================

A reset status packet has type 9 and every other bit 0.


Top registers
=============

Target 15, 32 bits. Bits not listed read as 0. A write to a read-only register, and a read or
write of an unknown address, gets an error status and changes nothing.

=======  =================  ======  ==========================================================
address  name               access  content
=======  =================  ======  ==========================================================
0x00     ``ID``             RO      32'h51500001
0x01     ``CONTROL``        RW      [0] capture_enable, reset 1
0x02     ``MARKER_PERIOD``  RW      [15:0] G, reset 4096. A write whose bits 15:0 are below
                                    16 gets an error status and changes nothing.
0x03     ``IDLE_TIMEOUT``   RW      [15:0] cycles without a write before a partly filled
                                    bank is handed over, once the tile's other bank is free;
                                    reset 64. A write whose bits 15:0 are 0 gets an error
                                    status and changes nothing.
0x04     ``LOCK_STATUS``    RO      [15:0] lane locked, by physical lane; [16] released;
                                    [17] capture idle (capture not running, block pipeline
                                    empty, every bank drained or discarded by a BIST start);
                                    [18] BIST running
0x05     ``LANE_MAP_LOW``   RO      physical lane of logical lane L (0 to 7) at [4L+3:4L],
                                    0 until the first release after reset
0x06     ``LANE_MAP_HIGH``  RO      physical lane of logical lane L (8 to 15) at
                                    [4(L-8)+3:4(L-8)], 0 until the first release after reset
0x07     ``BLOCK_COUNT``    RO      blocks written to banks since reset, wrapping
0x08     ``DROP_COUNT``     RW      blocks dropped since reset or the last clearing write,
                                    saturating. A write of any value clears it. A block
                                    dropped in the cycle in which the clearing write takes
                                    effect is not counted.
0x09     ``RESTART_COUNT``  RO      deskew restarts, saturating
0x0A     ``BIST``           RW      write [0] = 1 starts a run (see below); read [0] done,
                                    [1] running, [2] any fail, [15:8] OR of each tile's 10
                                    fail bits, tile t at bit 8 + t
=======  =================  ======  ==========================================================

A write that changes ``MARKER_PERIOD`` takes effect on every lane within the lock time, whether
the lane is hunting or locked, and in the receive path at the next release. A write of the value
already held changes nothing. A write to ``BIST`` with bit 0 set is refused with an error status
unless capture is idle. An accepted start stops capture until the run ends. A write with bit 0
clear is accepted and does nothing.


Tile registers
==============

Target t, 32 bits, all read-only. A write, or a read of an address above 0x04, gets an error
status with data 0.

=======  ==============  ==========================================================================
address  name            content
=======  ==============  ==========================================================================
0x00     ``TILE_ID``     [2:0] tile number
0x01     ``LANES``       [0] lane 0 locked, [7:4] lane 0 code, [8] lane 1 locked, [15:12] lane 1
                         code
0x02     ``BIST``        [0] done, [10:1] fail bits of macro positions 0 to 9
0x03     ``CREDIT``      [15:0] credit count, [16] initial credit received
0x04     ``DRAINED``     entries sent on the drain port, wrapping
=======  ==============  ==========================================================================

Lane 0 is physical lane 2t and lane 1 is 2t + 1. The macro positions are listed in the
Quenda-PCS specification (Configuration and BIST).


Reset at the ports
==================

While the block is in reset, ``drain_valid``, ``status_valid``, ``bist_done`` and ``bist_fail``
are 0 and every word on the credit channel is ignored. The reset status packet is at every north
port for one cycle, from the fifth rising edge that samples ``rst_n`` high. From then on each
port ignores credit returns and requests until its initial credit word arrives. That word loads
the port's counter, which is 0 until then. The deskew is unreleased and every bank is empty, so
the first entry after a reset carries sequence number 0 and the first-after-start flag.

The reset must be held for at least 32 cycles, and the writer must answer a reset status packet
with its initial credit word within 12 cycles at the north ports. Both are the specification's
limits, and together they make a stale initial credit word from before a reset arrive while the
port is still in reset.


Concurrent requests
===================

=================================================  ==============================================
case                                               outcome
=================================================  ==============================================
two ports write one register in one cycle          both are served, one at a time in round-robin
                                                   order; the later write's value remains and each
                                                   port gets its own status packet
requests on several ports                          served round robin, lowest port first after
                                                   the one last served; the order between ports
                                                   is otherwise free
a request on a port that has one outstanding       ignored, with no status packet. A request
                                                   stays outstanding until its status packet is
                                                   at the north port. The outcome of a second
                                                   request that arrives in the 3 cycles before
                                                   that packet is free.
a tile that does not answer within 63 cycles       the request is answered with an error status
a credit return or request before the port's       ignored
initial credit word
a second initial credit word without a reset       loads the counter again; a writer sends one
                                                   per reset status packet
a credit word and a request on one port            cannot meet: one credit channel word per port
                                                   and cycle
a credit word on one port and a request on         independent: the credit reaches the tile's
another                                            counter and the request waits its turn
a credit return and a drain read in one cycle      both count: the counter loses one and gains
                                                   the return
an initial credit word and a drain read in one     the counter takes the loaded value less one
cycle
a reset with a request outstanding                 the request is cancelled and never answered;
                                                   the reset status packet goes out instead
a reset with credits in flight                     returns in flight are ignored until the next
                                                   initial credit word, which loads the counter
packet start and pin start in one cycle            the pin start wins; the packet gets an error
                                                   status if capture was not idle, else ok
a start, by pin or packet, during a run            ignored as a start; a packet gets an error
                                                   status while capture is not idle, else ok
a packet start while capture is not idle           refused with an error status; capture goes on
a pin start while capture runs                     capture stops, the bank contents are
                                                   discarded, drain reads are cancelled and
                                                   every tile starts
two bus slots for one bank in one cycle            cannot happen: the scheduler places at most
                                                   one block per bank per cycle
a read and a write at one single-port macro        cannot happen: the handover token follows the
                                                   bank's last write, and the bank fills again
                                                   only after its drained report; the SRAM
                                                   wrapper asserts it
a write that changes ``MARKER_PERIOD`` while       each locked lane drops its lock and locks again
lanes are locked                                   with the new period. A released capture
                                                   restarts once (counted in ``RESTART_COUNT``)
                                                   and releases again once every lane has locked.
=================================================  ==============================================
