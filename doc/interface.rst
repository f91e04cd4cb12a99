.. ============================================================================
.. interface.rst: ports, registers and ordering rules of the tile
.. ============================================================================

Echinacea-LZD interface specification
=====================================

1. Overview
-----------

The tile decodes Bitshuffle-LZ4 blocks. A compressed block arrives as one
packet on one of four 64-bit AXI4-Stream inputs and leaves as one packet of
256 beats (8192 bytes of unshuffled pixels) on a 256-bit AXI4-Stream output.
Blocks leave in strict lane round robin: lane 0, 1, 2, 3, 0 and so on, one
block per turn, starting with lane 0 after every core reset. A register ring
node in its own clock domain holds configuration and counters.

All numbers in this document are exact. Cycle counts are in ``clk`` cycles
unless a ``ring_clk`` cycle is named.

2. Tile ports
-------------

The tile ports are listed in the following table. All ports are synchronous
to ``clk`` except the ring group, which is synchronous to ``ring_clk``, and
the two resets, which are asynchronous.

======================  =====  ======  ==============================================
Port                    Dir    Width   Function
======================  =====  ======  ==============================================
``clk``                 in     1       core clock, 1.1 GHz (909 ps) in this grade,
                                       1.0 GHz in the other (plan section 7.3)
``rst_n``               in     1       core reset, active low, asynchronous
``ring_clk``            in     1       ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``          in     1       ring reset, active low, asynchronous
``inN_tdata``           in     64      lane N input data, byte i in bits 8i+7:8i
``inN_tkeep``           in     8       lane N byte enables (last beat only)
``inN_tuser``           in     2       lane N element size code
``inN_tlast``           in     1       lane N last beat of the packet
``inN_tvalid``          in     1       lane N beat valid
``inN_tready``          out    1       lane N ready
``out_tdata``           out    256     output data, byte i in bits 8i+7:8i
``out_tuser``           out    5       block attributes, constant for the packet
``out_tlast``           out    1       last (256th) beat of the block
``out_tvalid``          out    1       output valid
``out_tready``          in     1       output ready
``ring_in_data``        in     46      ring frame from the previous node
``ring_in_valid``       in     1       ring frame valid
``ring_in_ready``       out    1       ring frame accepted
``ring_out_data``       out    46      ring frame to the next node
``ring_out_valid``      out    1       ring frame valid
``ring_out_ready``      in     1       next node accepts
``scan_en``             in     1       scan shift enable
``scan_in``             in     16      scan chain inputs
``scan_out``            out    16      scan chain outputs
======================  =====  ======  ==============================================

N runs from 0 to 3. Every stream follows AXI4-Stream. A beat transfers in a
cycle where valid and ready are both high, and valid, once high, holds with
its data until the transfer.

2.1 Input packets
~~~~~~~~~~~~~~~~~

One input packet carries exactly one LZ4 block, without the 4-byte size
header of the Bitshuffle-LZ4 stream. The compressed bytes are taken in
order: byte 0 of the first beat first. Every beat but the last carries 8
bytes, and ``inN_tkeep`` is ignored on it. On the last beat the number of
bytes is the number of consecutive ones in ``inN_tkeep`` counted from bit 0
(``8'b0000_0111`` gives 3 bytes, ``8'b0000_0000`` gives none). ``inN_tuser``
is sampled on the first beat of the packet and gives the element size, as
the following table shows.

==========  ==============  ===================================
Code        Element size    Result
==========  ==============  ===================================
0           1 byte          decoded and unshuffled as 8-bit
1           2 bytes         decoded and unshuffled as 16-bit
2           4 bytes         decoded and unshuffled as 32-bit
3           none            malformed block (section 4.3)
==========  ==============  ===================================

2.2 Output packets
~~~~~~~~~~~~~~~~~~

Every block leaves as exactly 256 beats with ``out_tlast`` on the 256th.
Byte i of beat k is byte 32k + i of the unshuffled block, so elements are
little endian. ``out_tuser`` is constant within a packet and holds the
fields of the following table.

=========  ===========================================================
Bits       Field
=========  ===========================================================
1:0        element size code as received (3 is sent as 0)
2          error, set when the block was malformed (section 4.3)
4:3        source lane
=========  ===========================================================

With ``out_tready`` high, the beats of a block leave in consecutive cycles,
except within the 32 beats that follow a cycle in which ``out_tvalid`` is
high and ``out_tready`` low, where ``out_tvalid`` may fall between beats. A
malformed block still sends its 256 beats.

3. Decoding
-----------

3.1 LZ4 block
~~~~~~~~~~~~~

A block is a sequence of LZ4 sequences. Each sequence is a token byte, an
optional literal length extension, the literals, and, except for the last
sequence, a 2-byte little-endian match offset and an optional match length
extension. The token's high nibble is the literal length, and 15 means that
extension bytes follow, each added, until one below 255. The low nibble plus
4 is the match length, extended in the same way. A match copies bytes from
``offset`` bytes before the current output position, one byte at a time in
order, so a match can overlap its own output (offsets 1 to 7 replicate a
pattern). The packet must end directly after the literals of a sequence,
where the offset would otherwise begin, and the block must then hold exactly
8192 bytes.

3.2 Bitshuffle planes
~~~~~~~~~~~~~~~~~~~~~

The 8192 decoded bytes form 1024 little-endian 64-bit words. For element
size S bytes the block holds N = 8192/S elements and 8S bit planes of
L = 128/S words. Word a lies in plane p = a div L at offset w = a mod L. Bit
i of word w of plane p is bit p of element 64w + i, where bit p of an
element is bit (p mod 8) of its byte (p div 8). This is the bit order of the
bitshuffle library's transform for one block.

4. Lanes
--------

4.1 Flow control
~~~~~~~~~~~~~~~~

Each lane buffers ``IN_DEPTH`` = 16 beats. ``inN_tready`` is registered. A
lane decodes one block at a time and writes it into one of its two slots of
the block buffer, slots 2N and 2N+1, alternating from slot 2N after reset.
A lane waits for a slot to be read out before it fills it again, so input
can stall when the output stalls. While both of its slots are full, a lane
goes on decoding until its write window is full.

4.2 Throughput
~~~~~~~~~~~~~~

A lane writes at most one 64-bit word per cycle, so a block takes at least
1024 cycles in a lane, and four lanes give one block per 256 cycles. The
transposer sends one beat per cycle. The sustained target is 28 bytes per
cycle, measured as output bytes over the cycles from the first to the last
output beat of the 16- and 32-bit detector workload blocks (reference
model, section 2), sent back to back with every lane's input offered in
every cycle and ``out_tready`` held high.

4.3 Malformed blocks
~~~~~~~~~~~~~~~~~~~~

A block is malformed at the first of these events, checked in stream order:

#. The element size code is 3 (detected on the first beat, before any byte
   is decoded).
#. A literal length would take the output past 8192 bytes.
#. A match offset is 0.
#. A match offset exceeds the number of bytes already output in the block.
#. A match length would take the output past 8192 bytes.
#. The packet ends anywhere but directly after the literals of a sequence
   (inside a length extension, inside the literals, inside the offset, or
   after a match).
#. The packet ends where allowed with fewer than 8192 bytes output.
#. The output reaches 8192 bytes at the end of a sequence's literals and
   the packet has more bytes.

A match that fills the block to 8192 bytes is followed by the last
sequence, whose token must have a literal length of 0 and end the packet.
A packet that holds no byte at all breaks rule 6. A longer literal length
in that last token breaks rule 2.

Lengths accumulate with saturation, so a chain of 255 bytes cannot wrap
back into range. The bytes output before the event are kept. Literals of a
run that the packet cuts short are kept up to the end of the packet. The
literals of a run rejected by rule 2, and the match of a sequence rejected
by rules 3 to 5, are not output. All later bytes of the block are zero. The
block is sent with ``out_tuser[2]`` set and counted in ``ERRORS_N``. The
lane then discards input up to and including the packet's last beat, if it
has not passed yet, and starts the next packet as a new block.

5. Block buffer
---------------

5.1 Banks and slots
~~~~~~~~~~~~~~~~~~~

The block buffer is 32 single-port banks of 256 words. Banks 0 to 15 form
half 0 and banks 16 to 31 half 1, and bank k and bank 16+k form pair k.
Slot s (0 to 7) is rows 32s to 32s+31 of every bank, and belongs to lane
s div 2.

5.2 Mapping
~~~~~~~~~~~

Word a of a block in slot s lies in bank ``16h + (k + r) mod 16`` at row
``32s + r``, with h, r and k from the table below, where p and w are the
plane and offset of section 3.2. The transposer reads 64 groups j = 0 to 63
of 16 words, each group in one half at one row. Group j lies in half
``h = j mod 2`` at row ``r = j div 2``, and k is the index of the word in
its group.

=====  ======================  ==================================  ======================================
Size   Group j of word (p, w)  Half h                              Index k in group
=====  ======================  ==================================  ======================================
1      w div 2                 j mod 2                             4(p div 2) + (p mod 2) + 2(w mod 2)
2      w                       j mod 2                             p
4      2w + h                  (p div 16) xor ((w div 4) mod 2)    p mod 16
=====  ======================  ==================================  ======================================

The mapping places every word of a slot in its own (bank, row). The 16
words of every group lie in 16 different banks. Every aligned run of eight
words (a = 8m to 8m+7) of every element size covers all eight pairs of
(bank mod 4, half), which lets a lane keep one write per cycle (section
5.3).

5.3 Bank ownership
~~~~~~~~~~~~~~~~~~

Banks are owned by time, so no request is ever refused. The rising edges of
``clk`` are numbered e, from e = 0 at the first edge after the core reset
has been released inside the tile. The numbering is not visible at the tile
ports, and the partitions receive it on ``wr_class``, ``wr_resv``,
``wr_resv_half`` and ``rd_phase``. At an edge with e mod 4 = 0, half
``(e mod 8) div 4`` is reserved for transposer reads, whether or not the
transposer reads. Every other (bank, edge) belongs to lane ``(b + e) mod 4``
for bank b. A lane writes a bank only at an edge that it owns, so a write
and a read never meet at one bank. A lane may write the words of a block in
any order.

5.4 Read latency
~~~~~~~~~~~~~~~~

Every bank read takes exactly 6 cycles from the transposer's request
register to its data register, whatever the bank, the traffic and the
output stall.

5.5 Slot states
~~~~~~~~~~~~~~~

A slot is free, filling, full or reading. A free slot becomes filling at the
lane's first write into it, full when the lane's last write has landed in
the banks, reading when the transposer starts it, and free again when the
transposer's last read of it has passed the banks. Blocks are read in
output order, so block n (counted from 0 after reset) comes from lane
n mod 4 and slot 2(n mod 4) + ((n div 4) mod 2).

6. Register ring
----------------

6.1 Frames
~~~~~~~~~~

A ring frame is 46 bits, with the fields of the following table.

=========  ==========  ==================================================
Bits       Field       Function
=========  ==========  ==================================================
31:0       data        write data, or read data in a response
39:32      addr        register address
43:40      hops        nodes to pass before the target (request), or
                       status (response)
45:44      kind        0 read request, 1 write request, 2 read response,
                       3 write response
=========  ==========  ==================================================

A request with ``hops`` = 0 is for this node. The node answers it with a
response frame of the same address, carrying the register's value (read) or
the written data (write), and a status of 0 when the access was made or 1
when it was refused during a core reset (section 6.3). A request with
``hops`` above 0 is passed on with ``hops`` less one. Responses are passed
on unchanged, whatever their status. The node holds one frame at a time,
so ``ring_in_ready`` is low from the cycle after a frame is accepted until
the frame or its response has left on ``ring_out_*``.

6.2 Registers
~~~~~~~~~~~~~

The registers are listed in the following table. Addresses not listed read
as 0 and ignore writes. Counters are 32 bits, saturate at ``0xFFFF_FFFF``,
and are cleared by a core reset and by a write of 1 to ``CONTROL[1]``. A
clear takes effect at one core edge, and an event at that edge is not
counted. The clear of ``CONTROL[1]`` is registered, so it takes effect at
the core edge after the one that serves the write (section 6.4).

=========  ==============  ======  ===========  ==========================================
Address    Name            Access  Reset        Function
=========  ==============  ======  ===========  ==========================================
0x00       ``ID``          RO      0x4C5A4432   identification, revision 2
0x01       ``SCRATCH``     RW      0            32-bit ring test register, in the ring
                                                domain
0x02       ``CONTROL``     RW      0x1          bit 0 count enable, bit 1 clear (reads 0),
                                                bits 31:2 read 0 and ignore writes
0x03       ``ERR_STATUS``  RW1C    0            bit N set by a malformed block of lane N
                                                (section 6.4)
0x10+N     ``BLOCKS_N``    RO      0            blocks lane N has finished
0x14+N     ``ERRORS_N``    RO      0            malformed blocks of lane N
0x18+N     ``STALLS_N``    RO      0            cycles in which lane N held a decoded word
                                                because its write window was full, also
                                                while the window waits for a free slot
0x1C       ``OUT_BLOCKS``  RO      0            blocks sent on ``out_*``, each counted at
                                                the core edge after the transfer of its
                                                last beat
=========  ==============  ======  ===========  ==========================================

A write to ``CONTROL`` always takes bit 0 from its data, so 0x3 clears
the counters and keeps counting, and 0x2 clears them and stops counting.
Addresses that are not listed are answered in the ring domain at once.

``ID`` and ``SCRATCH`` are in the ring domain and answer during a core
reset. The other registers are in the core domain, which the node reaches
through a handshake between the two clocks. ``CONTROL`` and
``ERR_STATUS`` are reset by the core reset, ``SCRATCH`` by the ring reset.

The tile has had two revisions, which ``ID`` tells apart as the following
table gives. Revision 2 was first made as a metal-only change in release
1.4, at the chip team's request for a sticky record of which lane saw a
malformed block, and from release 1.5 on it is built from its own RTL on
a new base. Release 1.6 is its 1.1 GHz grade, with the same RTL. Every
release of revision 2 behaves the same at the ports.

========  ==============  ==============  ======================================
Revision  Releases        ``ID``          Address 0x03
========  ==============  ==============  ======================================
1         up to 1.3       0x4C5A4431      not listed, reads 0 and ignores writes
2         1.4 to 1.6      0x4C5A4432      ``ERR_STATUS``
========  ==============  ==============  ======================================

6.3 Core registers during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset never holds the ring. An access to a core register that meets
a core reset is refused without waiting for the reset to end. A refused
read returns data 0, and a refused write is not made, while its response
still carries the written data. Both responses have status 1, and the frame
behind them passes as it would without the reset.

The node refuses an access in one of two places. A request accepted while
the node's own view of the core reset is asserted is answered at once, in
the cycles that an ``ID`` read takes. This view is the core reset as the
core half of the node applies it, synchronized into ``ring_clk`` by three
flip-flops. The view has no reset of its own, so a ring reset alone leaves
it deasserted, and a core-register access in the first cycle after a ring
reset alone is served. A request that has already gone to the core domain
is never held there. It is refused if the core reset that ``CONTROL``
obeys is asserted at the edge that serves it, and it is answered in the
cycles of a served access in either case. A handshake between the clocks
is therefore never cut by the core reset. An access that is served before
the reset reaches the logic completes with the value it read, and a write
that it made is then cleared by the reset.

The outcome at the ports depends on when the node accepts the request, as
the following table gives. Times are counted in ``ring_clk`` cycles from
the edge of ``rst_n``, with both clocks at their function periods, and hold
for any phase between the clocks.

===================================================  ==================
Request accepted                                     Outcome
===================================================  ==================
2 cycles or more before ``rst_n`` falls              served
from 2 cycles before the fall to 7 cycles after it   served or refused
from 7 cycles after the fall until the rise          refused
from the rise to 7 cycles after it                   served or refused
7 cycles or more after the rise                      served
===================================================  ==================

Every access gets exactly one response in each case. ``ERR_STATUS``
follows these rules as every other core register does. Its bits are 0 from
the edge at which the core reset reaches them until a lane has finished a
malformed block after the reset, at least 1024 cycles later, so a refused
write to it cannot be told from one that was made. A refused write leaves
nothing that acts after the reset.

6.4 Error status
~~~~~~~~~~~~~~~~

``ERR_STATUS`` holds one bit per lane in bits 3:0. Bit N is set at the core
edge of the event that ``ERRORS_N`` counts, the end of a malformed block of
lane N (section 4.3). The bit is set whether or not counting is enabled,
and also when ``ERRORS_N`` is saturated or cleared at that edge. It stays set until the
ring writes 1 to it. A write of 0 to a bit leaves it as it is, and a write
of 1 to ``CONTROL[1]`` does not clear it. Bits 31:4 read 0 and ignore
writes.

A served access takes effect at the core edge that serves it, and a read
returns the value that the register held before that edge. For a request
accepted 2 ring cycles or more after the response of the previous
core-register access has left the node, the serving edge depends only on
the ring edge that accepted the request and on the phase between the
clocks, apart from the cycle that a synchronizer may add (plan section
2.4). It does not depend on the address, so a write to ``ERR_STATUS`` and
a write to ``CONTROL`` accepted at the same ring edge take effect at the
same core edge S. The one exception is the counter clear of
``CONTROL[1]``, which takes effect at S+1: after a write of 0x3 served at
S, an event at S or before is cleared, one at S+1 is not counted, and
one at S+2 is counted. The outcome of a malformed block of lane N at core edge E
and a write served at core edge S is given in the following table, for a
write of 1 to bit N of ``ERR_STATUS`` and for a write of 0x0 to
``CONTROL`` while counting is enabled.

===============  ==============================  ===============================
Order of edges   Bit N after the clear           ``ERRORS_N`` after the write
===============  ==============================  ===============================
E before S       0                               counted
E equal to S     1, the set wins                 counted
E after S        1                               not counted
===============  ==============================  ===============================

7. Resets
---------

Each reset is synchronized in its own domain by three flip-flops and then
applied synchronously. A reset acts on its domain alone, as the following
table shows.

==============  ===========================================================
Reset           Effect
==============  ===========================================================
``rst_n``       lanes, block buffer control, transposer, counters,
                ``CONTROL`` and ``ERR_STATUS`` return to their reset
                state. Slots become free, the output order restarts at
                lane 0, an output packet in progress is abandoned,
                ``inN_tready`` and ``out_tvalid`` are low. Ring frames keep passing, and accesses to core
                registers are refused (section 6.3).
``ring_rst_n``  the ring node drops the frame it holds, ``SCRATCH`` returns
                to 0, and ``ring_in_ready`` and ``ring_out_valid`` are low.
                A core-register access whose request has reached the core
                half may have been made although its response is dropped,
                and whether it was made is free. Decoding goes on.
==============  ===========================================================

Bank contents are not reset. ``rst_n`` must stay low for at least 8
``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with
the clocks running. A reset reaches the logic through its synchronizer and
pipeline, so ``inN_tready``, ``out_tvalid``, ``ring_in_ready`` and
``ring_out_valid`` are low from at most 8 cycles of their domain after the
reset falls until at least 4 cycles after it rises, and a port can take a
transfer in the first cycle in which its ready or valid rises again. These
figures are derived in doc/plan.rst, section 2.4.

7.1 Integration requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` also resets the DMA engine's four stream masters, which restart
on lane 0 at a packet boundary, and the NoC router's receiving port, which
discards an open packet. The ring master must not send a frame to the tile
during ``ring_rst_n``, and it treats a request whose response does not
return as lost only after a ring reset. It repeats a refused access after
the core reset if it still needs it. It does not repeat a lost
``ERR_STATUS`` write, which may have been made, since the repeat would
clear a bit that a later malformed block set. It reads ``ERRORS_N`` of
the lanes concerned instead.

8. Partition ports
------------------

8.1 Lane
~~~~~~~~

The lane partition ``lzd_lane`` has the following ports. The top holds all
lane-specific knowledge, so the four instances are identical.

======================  =====  =====  ==============================================
Port                    Dir    Width  Function
======================  =====  =====  ==============================================
``clk``                 in     1      core clock
``rst``                 in     1      synchronous reset, active high, registered once inside
``scan_en``             in     1      scan shift enable
``scan_in``             in     2      scan chain inputs
``scan_out``            out    2      scan chain outputs
``in_tdata``            in     64     input stream, as ``inN_*``
``in_tkeep``            in     8
``in_tuser``            in     2
``in_tlast``            in     1
``in_tvalid``           in     1
``in_tready``           out    1
``wr_class``            in     2      bank class (bank mod 4) owned at the edge of a word
                                      on ``wr_*`` two cycles later
``wr_resv``             in     1      that edge reserves a half for reads
``wr_resv_half``        in     1      the reserved half
``wr_valid``            out    1      write request
``wr_bank``             out    5      bank
``wr_slot``             out    1      slot 2N + ``wr_slot``
``wr_row``              out    5      r, the row within the slot
``wr_data``             out    64     word
``slot_done``           out    1      pulse when a block is finished, in the cycle given below
``slot_done_sel``       out    1      which of the lane's slots
``slot_done_size``      out    2      element size code of the block (0 for code 3)
``slot_done_error``     out    1      the block was malformed
``slot_release``        in     1      pulse when a slot of this lane is free again
``slot_release_sel``    in     1      which slot
``ev_stall``            out    1      the lane held an output word for the write window this cycle
======================  =====  =====  ==============================================

All lane outputs are registered. A word on ``wr_*`` in cycle n is written at
the rising edge that ends cycle n+2. The lane marks both slots free at
reset, fills a slot only while it is free, and marks a slot busy from the
cycle it sends ``slot_done`` for it until ``slot_release`` names it.

A block is exactly 1024 words on ``wr_*``, in any order, and ``slot_done``
is high for exactly one cycle for each block, with its slot on
``slot_done_sel``. The words of a slot are counted from reset or from its
previous ``slot_done``. Let the 1024th word of a block be on ``wr_*`` in
cycle n, and let the lane's write window take the end of the block in
cycle e, which is not visible at the ports. ``slot_done`` for the block is
then high in cycle max(n+1, e+2), never earlier, so the slot controller,
which takes the slot as full two cycles after ``slot_done``, sees it full
only after the last word has been written.

The window takes the end of a block in the cycle after it takes the
block's word 1023 (by address), or with that word where a malformed
block's zero fill ends inside it. The end can come later when the window
is full as it arrives, and when the bytes that end the block come after
those that fill it, as the last token after a match that fills the block
does, or a last beat without bytes, or bytes that break rule 2 or 8 after
a full block. The first word of the lane's next block, which goes into
the other slot, enters the window no earlier than the cycle after the
end, so if it is on ``wr_*`` in cycle m, then e is at most m-3. At the ports ``slot_done``
for a block is therefore high as the following table gives.

=====================================  ============================
First word of the next block           ``slot_done`` of the block
=====================================  ============================
on ``wr_*`` in cycle m, m <= n+2       exactly in cycle n+1
on ``wr_*`` in cycle m, m > n+2        in one cycle from n+1 to m-1
not yet on ``wr_*``                    in cycle n+1 or later
=====================================  ============================

The two slots of a lane are due in the same cycle only if the older
block's last word left the window after the newer block's 1024th word,
which the window's order of oldest eligible word first prevents. Should
it happen, ``slot_done`` names the older block's slot in that cycle and
the newer one in the next.

8.2 Transposer
~~~~~~~~~~~~~~

The transposer partition ``lzd_transposer`` has the following ports.

======================  =====  =====  ==============================================
Port                    Dir    Width  Function
======================  =====  =====  ==============================================
``clk``                 in     1      core clock
``rst``                 in     1      synchronous reset, active high, registered once inside
``scan_en``             in     1      scan shift enable
``scan_in``             in     4      scan chain inputs
``scan_out``            out    4      scan chain outputs
``rd_phase``            in     3      e mod 8 of the edge at which a request on
                                      ``rd_*`` two cycles later reads the banks
``rd_valid``            out    1      read request for one group
``rd_half``             out    1      half of the group
``rd_row``              out    8      bank row, 32s + r
``rd_data``             in     1024   word of pair k in bits 64k+63:64k, 6 cycles after the
                                      request register
``blk_start``           in     1      pulse that starts a block
``blk_slot``            in     3      its slot
``blk_tuser``           in     5      its ``out_tuser``
``blk_done``            out    1      pulse while the block's last request is on ``rd_*``
``out_tdata``           out    256    output stream, the tile's ``out_*``
``out_tuser``           out    5
``out_tlast``           out    1
``out_tvalid``          out    1
``out_tready``          in     1
======================  =====  =====  ==============================================

A request on ``rd_*`` in cycle n reads the banks at the edge that ends cycle
n+2, and its data is on ``rd_data`` in cycle n+5, so that the transposer's
data register holds it in cycle n+6. The transposer holds up to two started
blocks, and the top sends ``blk_start`` only while fewer than two blocks are
started and not done. The transposer issues requests only at edges whose
reserved half is the group's half, never while its output buffer could
overflow, and reads each block's 64 groups in order j = 0 to 63.
