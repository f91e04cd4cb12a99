.. ============================================================================
.. plan.rst: specification, floorplan and clocking of the tile
.. ============================================================================

Echinacea-LZD specification
===========================

1. Design
---------

Echinacea-LZD decodes Bitshuffle-LZ4 blocks for the detector data server. A
compressed 8 KB block arrives on one of four 64-bit AXI4-Stream inputs and
leaves as 8192 bytes of unshuffled pixels on one 256-bit AXI4-Stream output.
The kit is ASAP7. The tile is built in two speed grades of one design, with
the core clock at 1.0 GHz (release 1.5) or 1.1 GHz (release 1.6 and this
tree), as given in section 7.3. The ports, the register
map and every rule that is visible at the ports are given in
doc/interface.rst.

The tile has three hardened levels. Four identical lane partitions
(``lzd_lane``, instances ``u_lane0`` to ``u_lane3``) decode LZ4 sequences at
up to 8 bytes per cycle and keep the block's history in eight
``fakeregfile_128x64`` macros each. The top (``lzd_tile``) holds the block
buffer of 32 ``fakeram_256x64`` banks, the write and read networks, the slot
controller and the register ring node. One transposer partition
(``lzd_transposer``, instance ``u_transposer``) reads finished blocks, rotates
each group of words into plane order and undoes the bit shuffle for 8-, 16-
and 32-bit elements.

Data flows in one direction. A lane parses its input packet, produces output
bytes in order and packs them into aligned 64-bit words. Each word enters the
lane's write window of ``WQ_DEPTH`` = 8 words and is written into the lane's
current slot through the top's 4-to-32 write network. When a slot is full,
the slot controller hands it to the transposer in strict lane round robin.
The transposer reads the slot as 64 groups of 16 words, one group every
fourth cycle, and sends 32 bytes per cycle.

The main rates follow from the block size. A lane writes at most one word
per cycle, so a block takes at least 1024 cycles in a lane and four lanes
give one block per 256 cycles. The transposer drains a block in 256 cycles
when the output does not stall. The sustained target of 28 bytes per cycle needs 8192 / 28 = 292.6
cycles per output block, which is 4 x 292.6 = 1170.3 cycles per lane block.
A lane therefore has 146 cycles per block for sequence overhead, slot waits
and write stalls beyond its 1024 write cycles.

2. Clocks, resets and modes
---------------------------

2.1 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The tile has two asynchronous clocks, given in the following table.

============  ==========  =========  ==============================================
Clock         Function    Shift      Contents
============  ==========  =========  ==============================================
``clk``       0.909 ns    10.0 ns    lanes, block buffer, transposer, core half of
                                     the ring crossing (1.000 ns in the 1.0 GHz
                                     grade)
``ring_clk``  5.000 ns    10.0 ns    ring node and the ring half of the crossing
============  ==========  =========  ==============================================

The modes are ``func`` and ``shift``. ``scan_en`` is 0 by case analysis in
``func`` and 1 in ``shift``, where both clocks run at 100 MHz. The tile has
16 scan chains: two in each lane, four in the transposer, three of the top's
core registers and one of the ring registers. No chain mixes clocks, and the flops
behind one clock gate are neighbours in their chain. Every clock gate is an
``ICGx1_ASAP7_75t_R`` of synthesis, behind ``lzd_clock_gate`` or inferred,
with SE driven by ``scan_en``. The layout places each register clock gate
among its registers and sizes it from ``ICGx2`` to ``ICGx5``, so that it
drives them directly, and builds the clock trees on the clock roots alone.

2.2 Reset structure
~~~~~~~~~~~~~~~~~~~

Both resets are active low and asynchronous at the ports. ASAP7 has no scan
flip-flop with an asynchronous reset, so each reset is synchronized by a
3-flop ``lzd_sync`` in its own domain and every register uses a synchronous
reset or none. The core reset then passes one reset register in the top and
one at the edge of each partition (the ``rst`` input of ``lzd_lane`` and
``lzd_transposer`` is registered once inside). The top's own core logic sees
the same two registers, so every core register leaves reset in the same
cycle. The ring reset passes one reset register in the top.

Registers that hold a valid bit, an enable, a state, a count or the phase
have a synchronous reset, and data registers have none. The exceptions are
the enables in the top's write and read pipelines, which the reset flushes
(section 2.4). The clock gate of a register with a synchronous reset opens
while that reset is asserted (its enable is ORed with the pipelined reset),
so a gated register sees its reset at the same edge as an ungated one. A
data register without a reset is gated by its load enable alone, because a
gate opened by a reset would load it with whatever its input holds. Reset
pipelines and synchronizers are never gated.

The register crossing between the ring node and the core registers is a
four-phase request and acknowledge handshake with a 3-flop synchronizer each
way. Its core half is reset by the ring reset, taken from the ring node's
reset register through a 3-flop synchronizer in the ``clk`` domain, and not
by the core reset, so a core reset never breaks the handshake (see
doc/design_review.rst, F1). A clock gate in the core half opens on that
ring reset alone. The ring node raises a request only after it has seen the
acknowledge low.

The core half serves every request that it receives, also during a core
reset. At the serving edge it samples the node's core reset register, which
``CONTROL`` and ``ERR_STATUS`` also see and which changes at the same edge
as the counters' own copies. When that register is asserted the access is
refused (status 1, read data 0, write not made), and otherwise the response
carries the value read. The two response registers (``read_hold`` and
``refused_hold``) have no reset and load only at a serving edge, so the
value of an access served just before the reset survives until the ring
side takes it. The ring side refuses a core-register
access at once when its own view of the core reset is asserted at the edge
that accepts the request. That view is the node's core reset register
synchronized into ``ring_clk`` by a 3-flop ``lzd_sync`` without a reset. A
ring reset alone therefore leaves it deasserted while ``rst_n`` is high, and
its three stages have settled by the end of a ring reset of minimum length.

``ERR_STATUS`` is set from the registered lane events that the error
counters count, so a bit and its counter see an event at the same edge. A
write to it clears at the serving edge, the edge at which a ``CONTROL``
write loads the count enable, and the event is ORed in after the clear so
that a set at that edge wins.

2.3 What each reset does
~~~~~~~~~~~~~~~~~~~~~~~~

The effect of each reset alone is given in doc/interface.rst, section 7. A
core reset leaves the ring node, ``ID``, ``SCRATCH`` and the crossing
untouched, and a ring reset leaves decoding untouched. Bank and history
contents are never reset. The rules for slots, the output order and the
block buffer make stale contents harmless, because a lane writes all 1024
words of a block before its slot is read, and a match may only reach bytes
already output in the block.

2.4 Reset latency and minimum length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sample of an asynchronous edge may be metastable, so the
synchronizer can take one extra cycle. A pulse of N cycles of its domain
therefore holds the synchronized reset asserted for at least N - 1 cycles.

The latency of each reset at the ports follows from its pipeline, as the
following table shows. A port output is a register, so it changes one edge
after its logic sees the reset.

==================================  ===================  ===================
Step                                ``rst_n`` (``clk``)  ``ring_rst_n``
==================================  ===================  ===================
synchronizer, 3 flops               3 or 4 edges         3 or 4 edges
top reset register                  1 edge               1 edge
partition reset register            1 edge               none
logic and output register           1 edge               1 edge
ports low after the fall, at most   7 cycles             6 cycles
ports low after the rise, at least  5 cycles             4 cycles
==================================  ===================  ===================

doc/interface.rst, section 7, states the bound of 8 cycles after the fall,
which both domains meet, and at least 4 cycles after the rise. The ring
domain meets the second bound exactly.

The minimum length must cover everything that the reset clears. The core
reset needs the following.

* Every register with a synchronous reset, gated or not, needs one edge.
* The enables of the top's write pipeline (edge and cluster registers) and
  read pipeline (distribution and cluster registers) have a synchronous
  reset at the same depth as every other core register, so no access from
  before the reset reaches a bank after it.
* The transposer's record of requests in flight has a reset, so read data
  that returns after the reset is ignored.
* The core half of the ring crossing is not reset by the core reset. It
  refuses from a register that asserts at the same edge as every other
  core register, so it needs no length of its own.

The core reset therefore needs 2 asserted cycles, which a pulse of 3 cycles
gives. The specified minimum of 8 ``clk`` cycles holds with 5 cycles of
margin.

The outcome of a core-register access near an edge of ``rst_n`` follows
from three delays, counted from that edge with ``clk`` at 1 ns and
``ring_clk`` at 5 ns.

* The node's core reset register changes at the fifth or sixth ``clk``
  edge, at most 6 ns after ``rst_n``.
* A forwarded request is served at the fourth or fifth ``clk`` edge after
  the request register rises, one ring edge after the acceptance, so 8 to
  10 ns after it is accepted.
* The view in the ring domain changes at the third or fourth ring edge
  after the register, and the next ring edge is the first to act on it,
  at most 31 ns (6.2 ring cycles) after ``rst_n``.

A request accepted 10 ns or more before the fall is therefore served before
the register asserts. One accepted from 35 ns after the fall until the rise
meets the asserted view and is refused at once, and one accepted between is
refused in the core half unless it was served before the register asserted.
A request forwarded after the rise is served after the register has
deasserted, and the view has deasserted 31 ns after the rise at the latest,
so every access accepted from 35 ns on is served. Interface section 6.3
gives these bounds as 2 and 7 ring cycles.

The ring reset must clear the ring node and both halves of the crossing. The
core half drops its acknowledge at most 5 ``clk`` edges after the ring
node's reset register asserts (up to 4 through its synchronizer and 1 for
the acknowledge register), which is within one ring cycle. The ring side's
synchronizer may still take that last acknowledge at the first ring edge
after the assertion. The ring node raises a request only after it has seen
the acknowledge low, and its first request after the reset can be decided
at the edge that accepts its first frame, one edge after ``ring_in_ready``
rises. That decision must not rest on a low acknowledge that is older than
the stale one, or the node would take the stale acknowledge as its answer.
This holds when the ring reset is asserted for at least 2 cycles, which a
pulse of 3 ``ring_clk`` cycles gives. The ring reset must also cover the
latency of ``ring_in_ready``, which falls up to 6 ring edges after
``ring_rst_n`` falls. A pulse of 4 cycles could end before the port is
closed, and a frame sent just after it would then be dropped by the node,
as the top's own testbench showed. The specified minimum is therefore 8
``ring_clk`` cycles. When the core half leaves reset, 3 to 5
``clk`` cycles after the ring node, the ring's request has been low for the
whole reset, so the core half never serves a request from before it.

Both minima assume that the clocks run. The testbench applies each reset at
its minimum length, alone and together, from a random start state, in
mid-traffic, and in each cycle of a crossing transfer.

3. Block buffer
---------------

3.1 Mapping
~~~~~~~~~~~

The banks, slots and the mapping of word a of a block to (bank, row) are
fixed in doc/interface.rst, sections 5.1 and 5.2. The mapping is a
digit-sum rotation adapted from the conflict-free multi-bank addressing in
"Highly Efficient Architecture of NewHope-NIST on FPGA using Low-Complexity
NTT/INTT" (CHES 2020), section 3. A group j of 16 words lies in half
h = j mod 2 at row r = j div 2, and the word with index k in the group lies
in bank 16h + (k + r) mod 16. The rotation by r moves a plane to another
bank from row to row, which spreads every plane over all 16 banks of a half.

The mapping has three properties, which follow from the formulas.

#. Every word has its own (bank, row). The half and row give j, the bank
   then gives k, and (j, k) gives the plane and offset (p, w).
#. The 16 words of a group lie in 16 different banks. Within a group h and
   r are fixed, and k takes each value 0 to 15 once. For 8-bit elements
   k = 4(p div 2) + (p mod 2) + 2(w mod 2) runs over planes 0 to 7 and the
   two offsets of the group, for 16-bit elements k = p, and for 32-bit
   elements k = p mod 16 runs over the 16 planes stored in that half. So sixteen planes at
   one offset lie in sixteen different banks, as required, and the 32 planes
   of a 32-bit offset lie in 32 different banks.
#. Every aligned run of eight words, a = 8m to 8m+7, covers all eight pairs
   of (bank mod 4, half). A plane is 128, 64 or 32 words long, all multiples
   of 8, so such a run lies in one plane p at offsets w = 8q + i for
   i = 0 to 7. Its pairs, relative to a class c that depends on p and q,
   are given in the following table.

=====  ====================================  ==============================
Size   Bank mod 4 for i = 0 to 7             Half for i = 0 to 7
=====  ====================================  ==============================
1      c, c+2, c, c+2, c+1, c+3, c+1, c+3    h, h, h', h', h, h, h', h'
2      c, c, c+1, c+1, c+2, c+2, c+3, c+3    h, h', h, h', h, h', h, h'
4      c, c+1, c+2, c+3, c, c+1, c+2, c+3    h, h, h, h, h', h', h', h'
=====  ====================================  ==============================

Here h' is the other half and classes are mod 4. For 8-bit elements the run
spans two rows (r steps at i = 4) and two groups per row, and the factor 2
on (w mod 2) in k puts the two words of one half and row into classes two
apart. This is the word order inside an 8-bit group. An unaligned run of
eight does not have the property, since word a+8 always has the pair of
word a, which is why the condition is stated for aligned runs.

3.2 Ownership rotation
~~~~~~~~~~~~~~~~~~~~~~

Bank ownership is fixed by time (doc/interface.rst, section 5.3). At edge e,
lane L owns the banks with bank mod 4 = (L - e) mod 4, except that at an
edge with e mod 4 = 0 the half (e mod 8) div 4 is reserved for the
transposer. The pairs that lane L owns in each run of eight edges are given
in the following table.

===========  ===========  ===============
e mod 8      Class        Halves
===========  ===========  ===============
0            L            1
1            L - 1        0 and 1
2            L - 2        0 and 1
3            L - 3        0 and 1
4            L            0
5            L - 1        0 and 1
6            L - 2        0 and 1
7            L - 3        0 and 1
===========  ===========  ===============

Every run of eight consecutive edges therefore offers each of the eight
pairs to the lane, and the eight words of an aligned run can be written at
eight consecutive edges, one per edge. The pairs (L, 1) and (L, 0) go to
edges 0 and 4, and the two words of each other class go to the two edges of
that class, one in each half. A window of 8 words holds the unwritten rest
of one aligned run together with the start of the next, so the lane finds an
owned word at every edge and sustains one write per cycle. A block never
ends inside an aligned run (1024 is a multiple of 8), so block and slot
changes do not break this. ``model/check_mapping.py`` checks it by
enumeration for every element size, lane and start phase, with a word
offered in every cycle, and ``model/murphi/bank.m`` checks the rate as a
bound on stall cycles.

Stalls at plane boundaries are none, because planes are multiples of 8
words and every aligned run lies inside one plane. The 146 spare cycles per
lane block of section 1 are then left for sequence overhead and slot waits.

3.3 Read and write pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read takes the same path for every bank. The stages for a request that is
on ``rd_*`` in cycle n are given in the following table.

=========================================  ============  ==================
Stage                                      Place         Holds it in cycle
=========================================  ============  ==================
request register                           transposer    n
distribution register                      top           n+1
cluster register, drives the SRAM inputs   top, pair     n+2
SRAM read at the edge that ends n+2        bank          n+3 (output)
pair register, after the 2:1 half select   top, pair     n+4
return register, drives ``rd_data``        top, edge     n+5
data register                              transposer    n+6
=========================================  ============  ==================

The data register holds the word 6 cycles after the request register, the
fixed read latency of every bank. The SRAM read and the half select
share one cycle beside the bank, so a bank's distance from the transposer
only lengthens the register-to-register wires from the distribution register
to the cluster register and from the pair register to the return register.
The farthest pair in the floorplan of section 5 is about 210 um from the
transposer, so each of these wires must cross about 210 um in one cycle.
The SRAM access time comes from a typical-only model, so the read path
timing is an estimate until signoff measures it with the 10% derate.

A write takes the same depth. The stages for a word on ``wr_*`` in cycle n
are given in the following table.

=========================================  ============  ==================
Stage                                      Place         Holds it in cycle
=========================================  ============  ==================
lane write register                        lane          n
top edge register                          top, lane     n+1
cluster register, lane select              top, pair     n+2
SRAM write at the edge that ends n+2       bank          written
=========================================  ============  ==================

The cluster register of each bank takes the read request at a reserved edge
of its half, and otherwise the word of the lane that owns the bank at that
edge. ``lzd_phase`` counts e mod 8 once and sends it with matched pipeline
depths. A lane gets ``wr_class``, ``wr_resv`` and ``wr_resv_half``
for the edge at which a word that it puts on ``wr_*`` two cycles later is
written, and the transposer gets ``rd_phase`` in the same way for its
requests (doc/interface.rst, section 8). Both partitions register these inputs and choose the next
word or group from them in the following cycle.

A stall of the output stream stops new requests, never data in flight. A
request every fourth cycle and a latency of 6 cycles put at most two
requests in flight, so ``lzd_tp_out`` holds 8 beats (two requests of four
beats) beyond what its output rate needs, and the transposer issues a
request only while its buffer has room for every request in flight.

3.4 Slot states and output order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``lzd_slot_ctrl`` changes a slot's state. The transitions are given in
the following table, where the last word of a block is on ``wr_*`` in cycle
n and the transposer's last request of it is on ``rd_*`` in cycle m.

=========  =========  ====================================================
From       To         Event
=========  =========  ====================================================
free       filling    the lane's first write into the slot
filling    full       ``slot_done``, taken as landed after the edge that
                      ends n+2
full       reading    ``blk_start`` for the slot, in output order
reading    free       ``blk_done``, taken as passed after the edge that ends
                      m+2, then ``slot_release`` to the lane
=========  =========  ====================================================

Block n after a core reset comes from lane n mod 4 and slot
2(n mod 4) + ((n div 4) mod 2) (doc/interface.rst, section 5.5). A slot is
read only after every one of its writes has landed, and a lane writes into a
freed slot only after the last read of it has passed the banks, because
``slot_release`` follows the read edge by at least one cycle and a new word
then needs two more edges to land. The transposer holds at most two started
blocks. ``model/murphi/slot.m`` checks these messages with two lanes, one
transposer and resets.

4. Lane decoding
----------------

4.1 Sources of output bytes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane produces each output beat of up to 8 bytes from one of three
sources. Literals come from the input byte window. A match with an offset of
1 to 7 comes from the replication path, whose state is the last 8 bytes
output in byte order, so one beat follows the next in one cycle. Any other
match reads the history macros, where word A lies in macro A mod 8 at row
A div 8. A match whose source bytes have not yet reached the history macros
is served from the recent-output window register.

A far match is cut into chunks of 8 bytes from its first byte, and its last
chunk holds the rest (1 to 8 bytes). Each chunk reads the macros in one
cycle, the cycle in which it leaves the copy unit's read stage. A chunk whose
first source byte is byte S of the block reads word S div 8, and also word
S div 8 + 1 when S is not a multiple of 8, whatever the chunk's length. An
unaligned chunk therefore reads two adjacent macros and an aligned one reads
one, which never meets the write of the next word at the same edge. No other
macro is enabled in that cycle.

The source is chosen by the match distance, and the distances at which each
source is used follow from the depths of the lane's history write and read
pipelines.

The copy unit issues a history read with its address registered, the macro
reads at the edge that ends the next cycle, and the word select and rotate
are registered after it, one cycle ahead of the output stage. A completed
output word is registered and written at the following edge, so it can be
read from the edge after that. A read may therefore use only words that
were complete 4 cycles before the output cycle. At most 24 bytes are output
in the 3 cycles between, and up to 7 bytes may already stand in the current
word, so the history is safe for a distance d of 39 bytes or more
(d > 31 + 7). The window register holds the last 40 output bytes, and the
sources are split as the following table shows.

==================  ======================  ====================================
Distance d          Source                  Byte i of a beat
==================  ======================  ====================================
1 to 7              window, replication     window[40 - d + (i mod d)]
8 to 40             window                  window[40 - d + i]
41 to 8191          history macros          one word, or two adjacent, rotated
==================  ======================  ====================================

The per-byte window indices are computed when the match is issued, so the
loop from one beat to the next is one 40:1 byte select followed by the
shift of the window by the beat's byte count. During design, a lane-level
simulation that is not kept in the repository failed with the history
threshold moved below 39 and passed at 39 and above.

4.2 Malformed blocks
~~~~~~~~~~~~~~~~~~~~

The rules for a malformed block, its output and its counting are given in
doc/interface.rst, section 4.3. Length accumulators saturate, so a chain of
255 bytes never wraps back into range. A malformed block still takes a slot
and its turn in the output order.

5. Floorplan
------------

5.1 Outline
~~~~~~~~~~~

The outline is an L, a bounding box of W by H with its northeast quarter
(W/2 by H/2) removed for the DMA engine. The outline is set by packing.
A bank pair tile holds two 16.72 um by 42 um banks, mirrored so that their
M4 pins face a logic column of 10.8 um between them, with halos of 2 um.
The block outlines are given in the following table.

=================  ================  ==========  ===============================
Block              Outline (um)      Area (um2)  Basis
=================  ================  ==========  ===============================
lane               118.80 x 70.74    8,404       54% with 8 haloed macros
transposer         80.14 x 118.80    9,520       50%
bank pair tile     48.24 x 46.00     2,219       2 banks, logic column, halos
=================  ================  ==========  ===============================

Two sums fix the outline. The south row holds, from west to east, a 2 um
margin, two columns of pair tiles (96.48 um), a return channel of 10 um,
the transposer (80.14 um), a second return channel of 10 um, a column of
pair tiles (48.24 um), a channel of 5 um, lanes 2 and 3 (118.8 um) and the
9.5 um input strip along the east die edge, which is 380.16 um after
rounding to whole sites. The southwest quarter is four pair tiles high,
which with a 2 um margin is 186 um, so H/2 = 186.30 um after rounding to
whole rows. The outline is therefore 380.16 um by 372.60 um with a
190.08 um by 186.30 um notch (141,648 um2 in the bounding box, 106,236 um2
in the L), frozen with the RTL.

5.2 Placement
~~~~~~~~~~~~~

All partitions are placed R0 or MX, since ASAP7 rows cannot turn. The
placement follows the data flow, and the lower left corners are given in the
following table (origin at the southwest corner of the die, as placed by
``flow/lzd_tile.tcl``).

=================  ======================  =====  ==============================
Block              Lower left corner (um)  Place  Remark
=================  ======================  =====  ==============================
``u_lane0``        (65.29, 267.01)         MX     north arm, east edge 6 um from
                                                  the notch
``u_lane1``        (65.29, 188.20)         MX     below lane 0, channel 8 um
``u_lane2``        (251.87, 109.63)        R0     east arm, north edge 6 um
                                                  below the notch
``u_lane3``        (251.87, 30.77)         R0     below lane 2, channel 8 um
``u_transposer``   (108.48, 4.85)          R0     south edge, on the output
                                                  port-buffer strip
=================  ======================  =====  ==============================

Lanes 0 and 1 take their inputs on their east edges, facing the notch's
west edge across 6 um. Lanes 2 and 3 take theirs through the 9.5 um top
strip along the east die edge from the notch's south edge, and the longest
route is lane 3's, about 90 um. The write and slot pins of every lane are
on its west edge. The transposer has its output pins on its south edge and
its read-data pins on its west, north and east edges, which face the pairs
that it reads there. The ring node, the clock and reset entry and the scan
ports are on the west edge of the north arm. The pin order of every edge
is kept in ``flow/lzd_tile.pins``.

Every switching port has one buffer beside its pin, placed and fixed before
the timing-driven placement, so each pinned edge has a strip of rows
outside every halo. The transposer stands six rows (1.62 um) above its own
halo for the 263 output buffers. The other edges already have such a strip
(3 um or more between the halos and the die edge).

No two blocks that face each other are more than 12 um apart. Channels
between a partition and a pair tile are 10 um at the return channels and
the north column, 9.2 um to 9.3 um around the two pairs above the
transposer, 5 um between lanes 2 and 3 and their column, and 4.1 um between
lane 1 and the pair below its west end. The lanes of each arm are 8.1 um
apart. ``scripts/check_targets.py`` measures every facing gap on the
placed and routed tile.

The top routes M1 to M7 and the partitions M1 to M6. M7 is vertical, so the
top crosses a partition only north to south, and every east to west top bus
runs in top area. The banks block M1 to M4 only, so the read and write
buses cross the pair tiles on M5 to M7.

Every SRAM input has 50 ps of hold at every corner. The macro clock pins
are hung on the register tree, clocked about 50 ps ahead of the registers
that drive them at FF, where that hold binds, so hold is met without buffer
chains. At SS the lead comes out about half as long again, which the read
from the SRAM gains and the short paths into its pins can spare. Remaining
hold buffers count in the top's cell budget.

5.3 Pair sites
~~~~~~~~~~~~~~

The transposer reads pairs 0 to 5 on its west edge, 6 to 11 on its north
edge and 12 to 15 on its east edge, so the pairs stand on the side of the
transposer whose pins they drive. The sites are given in the following
table.

=========  ===============================================  ===================
Pairs      Site                                             Lower left (um)
=========  ===============================================  ===================
0 to 5     southwest quarter, two columns, rows 0 to 2      x = 2.0, 50.24;
                                                            y = 0, 46, 92
6, 7       north arm, column west of lanes 0 and 1          x = 7.04;
                                                            y = 232.3, 186.3
8, 9       southwest quarter, row 3                         x = 2.0, 50.24;
                                                            y = 138
10, 11     between the transposer and lane 1                x = 100.31, 148.55;
                                                            y = 132.98
12 to 15   column east of the transposer, rows 3 to 0       x = 198.62;
                                                            y = 138 to 0
=========  ===============================================  ===================

Pairs 10 and 11 fill the gap of about 65 um between the transposer's north
edge and lane 1, which the top's central logic filled at 8% before. They
face the transposer and lane 1 across 9.3 um each and the columns beside
them across 1.8 um. The north edge's read pins run west to east in the
order 6 to 11, which is the order of the sites. The farthest pair is pair
6 in the north arm, about 210 um from the transposer's read pins.
``scripts/check_floorplan.py`` checks the placed design against this
floorplan.

5.4 Area
~~~~~~~~

Utilization is cell area over the core less macros and their halos. The
partition outlines were sized at placement to the targets, and the routed
figures of the flow (run 011) are given in the following table.

============  ===============  ==========  ========  ==========  ===========
Block         Outline (um)     Free (um2)  Cells     Cell um2    Utilization
============  ===============  ==========  ========  ==========  ===========
lane          118.80 x 70.74   4,995       17,577    2,812       56.3%
transposer    80.14 x 118.80   9,088       26,462    4,889       53.8%
top           L, 380 x 373     27,243      34,401    4,400       16%
============  ===============  ==========  ========  ==========  ===========

A lane's eight history macros with their halos take 2,247 um2 of macro and
about 760 um2 of halo from its core of 7,999 um2. The input buffer of 16
beats fills the lane to 56%. One of 24 beats added 937 cells in run 004,
about 150 um2, which takes the lane to about 59%, so a lane of 24 beats
needs about 4 um more height (269 rows instead of 254). The top's 4,681
scan flip-flops (the cluster, pair, return and edge registers, the ring
node and its counters) take 1,707 um2, and the repair buffers of its long
wires about 1,500 um2. The top's cells stand in the pair tiles' logic
columns, the return channels beside the transposer and the strips along
the edges.

5.5 Spare cells
~~~~~~~~~~~~~~~

Every level carries groups of spare cells in its base layers, so that a
late change of function can be made in the metal layers alone. A group
is sized for a register-and-control change of a few dozen gates, such as
a status register of a few bits with a write-one-to-clear, whose address
decode, next state and read path take about five gates a bit and ten
shared ones. One group contains the cells in the following table, 19
cells and 1.92 um2.

=====================  =====  ==============================================
Cell                   Count  Use in a change
=====================  =====  ==============================================
``SDFHx1``             2      register bits, the scan flip-flop of the design
``INVx1``              2      polarity
``NAND2xp5``           2      decode and gating
``NOR2xp33``           3      decode and gating
``NAND3xp33``          1      wide decode
``NOR3xp33``           1      wide decode
``AOI21xp5``           1      next state with a reset
``OAI21xp5``           1      next state with a set
``AOI22xp5``           1      inverting two-way select (multiplexer)
``AO22x1``             2      two-way select, AND2 or OR2 (see below)
``BUFx2``              1      drive of a long net
``HB1xp67``            1      hold delay
``TIELOx1``            1      the group's tie
=====================  =====  ==============================================

The library has no two-input multiplexer, so the AO22 and AOI22 cells
stand in for it. Every input of a group is tied low by the group's own
tie cell, so an AO22 with only A1 and A2 rewired is an AND2, and one with
A1 and A2 on one net and B1 and B2 on another is an OR2. A tied input sits
at a rail, so no spare draws more than its leakage. Outputs are left
unconnected.

The groups are given in the following table. Late changes are likeliest
in the top's control, so the top has eight groups round the ring node and
four round the slot control on top of its spread ones.

============  ======  ======================================  =====  ========
Level         Groups  Placement                               Cells  Area um2
============  ======  ======================================  =====  ========
lane          6       spread over its logic                   114    11.5
transposer    8       spread over its logic                   152    15.4
top           22      8 by the ring node, 4 by the slot       418    42.3
                      control, 10 spread over its logic
============  ======  ======================================  =====  ========

The groups are placed after the first global placement. The core is cut
into bins of 10 um, and a bin holding at least a quarter of the mean cell
count of the occupied bins is where logic is. A group near a unit takes
the free bin nearest to the centroid of the unit's registers, and each
spread group the bin farthest from every group placed so far. The cells
are then legalized and fixed, so no later step moves them. A group's two
flip-flops are placed abutting, beside the nearest register on the clock
root within 25 um of the group's site and nearer to it than to any other
group's site, since a flip-flop among gated registers needs a leaf buffer
of its own. A group with no such register keeps its flip-flops at its
site. At the top, registers on the root lie everywhere, so its spare
flip-flops stay at their groups' sites.

The spare flip-flops take the level's functional clock on the root of its
tree and ``scan_en``, and stand in the scan chains like every other
flip-flop. A change then rewires only their D pins and the loads of QN.
A flip-flop with a tied clock would need a new branch of the clock tree in
metal, which moves the skew of its neighbours and is not timed until the
change, and one off the chains would leave the new register untested by
scan. The cost is the clock power of two flip-flops a group and one more
hold path in a chain.

Spares carry names that start with ``spare_``, and their gates, ties and
tie nets are kept from repair (dont_touch) from the moment they are
placed. The flip-flops are kept once the clock tree has reached them,
since the tree builder stops at a flip-flop that it may not touch.
Sign-off needs no ``[[allow]]`` entry for them: its structure check
passed at every level with the spares in place (run 017), since an
unconnected output and an input tied to a tie cell are neither constant
outputs of the design nor undriven nets, and the equivalence checks
compare only what reaches a register or an output. The placed lane's own
equivalence run in CI drops the spare cells from the placed netlist and
bypasses each spare flip-flop in its chain, since those flip-flops have
no partner in the synthesized netlist.

5.6 Metal-only changes
~~~~~~~~~~~~~~~~~~~~~~

A late change of function is made on the tile's routed base by rewiring
its spares, with no cell added, removed, moved or resized. Every signal
pin of the spare cells is on M1, and the router draws no M1 wire but
reaches each pin by a V1 via that lands inside it. Connecting a net to a
spare pin therefore takes a V1 via and M2 metal, and removing a tie takes
away its V1 via or cuts its M2 or M3. The least set of masks is
therefore V1 and M2, for a change whose nets stay within their rows. M2
runs along the rows and M3 across them, so a net that leaves its row
needs V2 and M3 as well, and in practice a change takes V1 to V2 and M2
to M3 at the least. Higher layers
change only where a net is long enough for the router to take them. In
release 1.4, nets of 40 to 80 um reached M7, so that change took V1 to V6
and M2 to M7, and no M1 or V0 shape changed.

A change named NAME is added as three files: ``eco/NAME.patch`` for the
RTL and testbench, applied by make to a copy of the sources, which
synthesis, equivalence and sign-off read, ``eco/NAME.tcl``, the script
that rewires the spares on ``build/pnr/lzd_tile/6_final.odb`` and writes
the ``7_eco`` stage, and the change's own targets in
``signoff/lzd_tile_eco.toml``, whose ``[frozen]`` table holds the base.
``make TILE_ECO=NAME signoff`` then builds the base, checks it against the
fingerprints in ``signoff/base/`` and applies the change. The change stage
fails on any wire or via outside M2 to M7 and V1 to V6. Release 1.5
selects no change.

6. Power grid
-------------

6.1 Grid
~~~~~~~~

The static drop limit of 3% per rail is shared between the levels, since
their drops add. A partition gets 0.75% (4.7 mV of 0.63 V) and the top
2.25% (14.2 mV). The grid is sized for a density of about 2.5 W/mm2, which
is 2.5 / 0.63 = 3.97 uA/um2. A bank at 1.5 mW over 702 um2 is 2.1 W/mm2,
inside that figure. A history macro at 1.0 mW over 281 um2 is 3.6 W/mm2,
1.4 times the figure, which the partition grid covers with margin. The
chip's bumps are at a pitch of 50 um per rail, so one bump feeds
50 x 50 x 3.97 uA = 9.9 mA per rail. The arithmetic below takes each bump
as a point on the M9 straps, which gives the larger drop. Sheet resistances
are 0.4 ohm per square on M9 in signoff's extraction, the same taken for
M8, and the kit's figures of 0.40 on M7, 0.38 on M6, 0.46 on M5, 1.27 on M1
and 0.83 on M2.

Sign-off feeds the top's drop at the bumps, each taken as its pad's
footprint on the M9 strap below it. The feed is given in the following
table.

=====================  =====================================================
Item                   Feed taken
=====================  =====================================================
Bumps                  one of each rail every 50 um along each of its M9
                       straps
Rows                   shared by VDD and VSS, at y = 11.30 + 50 n um from
                       the tile's south edge
Pad                    16 um along the strap, over its whole 1.6 um width
Feed points            five a pad, 4 um apart
Bumps taken            48 VDD, 40 VSS, each with its whole pad on a strap
=====================  =====================================================

The rows are centred on the tile's height of 372.60 um. A full-height strap
then runs 11.3 um beyond its first and last rows, and a strap that stops
below the notch at most 25.2 um, about half the pitch, so no strap end is
fed from one side over more than half a span. Rows staggered between the
rails would leave some strap ends 45 um or more beyond a bump at any
height. With shared rows the bumps of the two rails alternate 25 um apart
along a row, and a 16 um pad leaves 9 um between pads. A shorter pad gives
a larger drop, so the chip's pads must cover at least 16 um of the straps.
``scripts/bump_sources.py`` writes the feed points from the routed DEF into
``signoff/lzd_tile.bumps.toml``, which the tile's sign-off configuration
includes, so the ir check holds the bump-fed drop to the top's 2.25%.

The measured drops are given in the following table. The bump feed was run
first on the routed tile of run 012 and then in the sign-off of run 013,
whose layouts are those of run 012, and the difference between the two
feeds is the drop along the M9 straps between the bumps. The row 25 um
higher was run once by hand, with the generator's ``--first`` option.

==========================  ========  ========  ==========================
Feed                        VDD       VSS       Run
==========================  ========  ========  ==========================
whole M9 straps             1.35%     1.35%     012
bumps, rows as above        1.55%     1.79%     013
bumps, rows 25 um higher    1.89%     2.09%     012, by hand
==========================  ========  ========  ==========================

With the rows as above, the top's worst drop is 11.3 mV on VSS at lane 1,
and with the transposer's 0.47% the levels sum to 2.27% of the 3%. Rows
25 um higher leave the east arm's straps 49 um beyond their last bump, and
the worst drop moves to the strap ends below the notch. Before the M8
straps were doubled, bump footprints of three points read 2.87%.

The straps as built (``flow/lzd_tile.tcl`` and the partitions' settings)
are given in the following table. Pitches are per rail, and VDD and VSS
alternate at half the pitch.

=======  ===========  =========  =========  =====================================
Layer    Direction    Width      Pitch      Use
=======  ===========  =========  =========  =====================================
M9       vertical     1.6 um     50 um      top, one strap under each bump column,
                                            the tile's supply pins
M8       horizontal   2.0 um     12.5 um    top
M7       vertical     0.544 um   21.6 um    top, joins M8 to the partitions' M6
M6       horizontal   0.576 um   10.8 um    top; 0.288 um at 5.4 um in the
                                            partitions, their supply pins
M5       vertical     0.216 um   10.8 um    top and over the banks, with one
                                            VDD strap more 0.8 um inside the
                                            row ends west of lanes 0 and 1;
                                            5.4 um in the partitions, and
                                            0.504 um at 2.7 um over each
                                            history macro
M1, M2   horizontal   0.018 um   0.54 um    rails on every cell row
=======  ===========  =========  =========  =====================================

The banks' supply pins are M4, so the top's M5 straps over the banks reach
them directly. Macro clocks are gated per access, which keeps the Liberty
energy per clock edge that signoff adds to the stated macro power small.
The arithmetic of section 6.2 was made for the first strap sizes and is
kept as the derivation of the split. The straps were then sized by
sign-off's measurement over the whole M9 straps (run 012). In release
1.2 (run 016) the top reads 1.56% VDD and 1.77% VSS fed at the bumps, and
the partitions 0.30% and 0.25% fed at their M6 pins, or at most 0.72%
fed only at the top's M7 vias.

6.2 Drop
~~~~~~~~

A strap fed at both ends with a uniform load of i per um over a length l
drops i l\ :sup:`2` R' / 8 at its middle, where R' is its resistance per um.
The straps of the following table use that formula, and the via lines give
current times resistance.

=======================  ==============  ========  ============  ========
Part                     i               l         R'            Drop
=======================  ==============  ========  ============  ========
M9, between two bumps    198 uA/um       50 um     0.08 ohm/um   4.96 mV
M8, between M9 straps    39.7 uA/um      50 um     0.4 ohm/um    4.96 mV
M7, between M8 straps    39.7 uA/um      10 um     0.8 ohm/um    0.40 mV
V6 to V8                 0.21 mA         4 cuts    2.1 ohm       0.5 mV
top total                                                        10.8 mV
M6, between M7 straps    21.4 uA/um      21.6 um   1.32 ohm/um   1.65 mV
M5, between M6 straps    21.4 uA/um      5.4 um    3.86 ohm/um   0.30 mV
V2 to V4, rail stack     11.6 uA         1 cut     46 ohm        0.54 mV
V5, M5 to M6             0.12 mA         2 cuts    5.9 ohm       0.68 mV
M1 and M2 rails          2.14 uA/um      5.4 um    27.9 ohm/um   0.22 mV
partition total                                                  3.4 mV
=======================  ==============  ========  ============  ========

The top reaches 10.8 mV of its 14.2 mV and a partition 3.4 mV of its
4.7 mV, or 4.3 mV over the history macros. The M6 row takes the top's M7
straps as built, 21.6 um apart per rail. A partition's own sign-off judges
it with its M6 supply pins as ideal sources, while the top loads those pins
only where its M7 straps cross them, so ``make signoff`` also measures each
placement fed at those vias alone (doc/integration.rst, section 7). The
measured figure exceeds this estimate, because a strap end beyond the last
M7 strap is fed from one side only, over up to 20 um. In a partition the rails and the
single-cut via stacks that feed them dominate, and both grow with the M5
pitch. The same metal at twice the pitch (M5 0.216 um and M6 0.576 um at
10.8 um) gives about 4.4 mV by this arithmetic, and 6.3 mV over the history
macros, which is over the share, so the partition straps stay at 5.4 um. These figures are estimates.
They rest on the assumed density and on the macros' typical-only Liberty,
and signoff's ir check at each level gives the measured drop.

7. Budgets
----------

7.1 Timing and cells
~~~~~~~~~~~~~~~~~~~~

The timing targets, port delays and loads are given in
``signoff/NAME.limits.toml`` and ``constraints/``. Both SRAM views are typical
only, so signoff applies a 10% derate to them, and every figure that rests on
them is an estimate. SLVT cells are at most 35% of the cells at every level.
The cell estimates are given in the following table.

==============  ===========  ==========================================
Level           Cells        Remark
==============  ===========  ==========================================
lane            18,000       each of four, input buffer of 16 beats
transposer      20,000
top             16,000       own cells, hold buffers included
tile            108,000      with 64 macros
==============  ===========  ==========================================

7.2 Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are given in constraints/README.rst. Every partition output
is registered, and every partition input reaches a register through little
logic, so each path across a partition edge is one register, a wire in the
top and one register. The cycle is split so that the partition keeps its
clock-to-output time and its own wire to the pin, and the top gets the rest
less its setup and the uncertainty. The four lanes are one hardened block, so
one set of lane budgets must hold in every placement. Each lane budget is
set by the worst of the four placements for that port, which is lane 3's
input route of about 90 um for the inputs and the route to the farthest bank
cluster for the write outputs. Signoff's port budget check and the flat
timing of all levels check them.

A minimum input delay is the earliest change of a partition input after the
partition's mean clock arrival at FF. Registers of the top launch every
partition input except the lanes' streams and the scan and ``out_tready``
inputs, which come straight from tile ports through a port buffer beside
each tile pin. The route and the clock offset are bounds of the floorplan
and the clock plan, so that the budgets hold when the floorplan changes.
The elements are given in the following table, at FF with the 5% early
derate, as measured on the routed tile (run 009).

=====================================  ======  ====================================
Element                                ps      Basis
=====================================  ======  ====================================
clock to QN of a top register          32.6    least of the 1,065 register-driven
(``SDFHx1``)                                   partition inputs
inverter on QN                         6.9     least of those measured
route from a top cell to a pin         0.1     2 um, the partition halo
port buffer (``BUFx2``) at a tile pin  12.3    least of those measured
stream route from the port buffer      0.2     6 um, the gap between lane and
                                               notch
clock offset between the levels        -20     top registers spread over 22 ps
                                               with the partition means inside,
                                               worst launch measured 14.4 ps
                                               ahead (``rd_data``)
=====================================  ======  ====================================

A register-driven input thus gets 32.6 + 6.9 + 0.1 - 20 = 19.6 ps, taken as
15 ps. The tile's own minimum input delay of 0 counts from a top register
too, so an input from a tile port gets 0 + 12.3 + 0.2 - 20 = -7.5 ps,
rounded down to -10 ps.
The 8 ps hold uncertainty stays in the partitions' constraints. The minimum
output delays stay 0, since every partition output is registered and none
binds hold.

The clock offset is a requirement on the top's clock tree. No top register
that drives a partition input may be clocked more than 20 ps ahead of that
partition's mean arrival at FF. The tree balances each partition by the
insertion delay of its timing view, so a partition rebuilt with another
insertion delay needs the top's tree built again. The flat timing checks the
requirement as hold slack at the partition inputs.

7.3 Speed grades
~~~~~~~~~~~~~~~~

The 1.1 GHz grade is the same design as the 1.0 GHz grade, with the same
function, outline, pins and pin orders, macros, spare plan and power grid
layers, so that a chip's floorplan and the tile's neighbours stay as they
are. Only the core clock changes. The port delays keep their absolute
values, because the neighbours' budgets do not shrink with this clock, so
every path inside the tile loses the 91 ps of the shorter cycle. The
targets of both grades are given in the following table, at SS (0.63 V,
100 C) with 5% OCV and hold also at FF.

==========================================  ======================  ======================
Target                                      1.0 GHz grade           1.1 GHz grade
==========================================  ======================  ======================
``clk`` period (``func``)                   1000 ps                 909 ps
``ring_clk``, asynchronous                  200 MHz                 200 MHz
scan shift clock                            100 MHz                 100 MHz
uncertainty, setup and hold                 30 ps, 8 ps             30 ps, 8 ps
lane inputs, ``inN_tready``                 350 ps                  350 ps
output stream, ``out_tready``               500 ps                  500 ps
ring ports                                  2.2 ns                  2.2 ns
scan ports, ``func`` and ``shift``          300 ps, 3 ns            300 ps, 3 ns
crossings and raw resets, maximum delay     1000 ps                 909 ps
SLVT share at each level                    at most 35%             at most 35%
utilization, lanes and transposer           54%, 50%                54%, 50%
channels between partitions                 at most 12 um           at most 12 um
die area                                    141,648 um2             141,648 um2
static drop per rail, sum of the levels     at most 3%              at most 3%
sustained output, detector workload         at least 28 bytes       at least 28 bytes
                                            per cycle               per cycle
bank read latency, every bank               equal, at most 6        equal, at most 6
==========================================  ======================  ======================

At 909 ps the output stream carries 32 bytes per cycle at peak, 35.2 GB/s
per tile and 281.6 GB/s for eight tiles. The drop shares stay 0.75% in a
partition and 2.25% in the top. The partition port budgets are derived for
the 1.1 GHz grade in constraints/README.rst, and the 1.0 GHz grade is built
from release 1.5's commit (README, section 3).

8. Verification
---------------

The checks of the design are given in the following table, with their
status at run 006 (``runs/runs.rst``).

====================================  ================================================  ============
Check                                 What it covers                                    Status
====================================  ================================================  ============
reference model,                      LZ4 decoding, the malformed rules and the         passes
``model/check_model.py``              unshuffle, against the ``lz4`` and
                                      ``bitshuffle`` packages
``model/check_mapping.py``            mapping properties of section 3.1, one word per   passes
                                      cycle with a window of 8 for every size, lane
                                      and start phase
``model/murphi/slot.m``               slot messages with two lanes, one transposer and  passes
                                      resets, for ownership, order and deadlock
``model/murphi/bank.m``               bank schedule pipeline cycle by cycle, for        passes
                                      ownership, no lost or early write, reads of
                                      completed writes and the stall bound
testbench ``workload``                detector workload at a ratio near 3,              passes
                                      ``FIGURE sustained_bytes_per_cycle`` of at
                                      least 28, stall counts, activity for power
testbench ``sizes``                   every element size, 32-bit rate                   passes
testbench ``malformed``               every rule of interface section 4.3, long         passes
                                      length chains
testbench ``replicate``               offsets 1 to 7 after 0 to 8 literal bytes         passes
testbench ``random``                  random blocks, sizes and input gaps               passes
testbench ``backpressure``            output stalls, order and fixed read latency       passes
testbench ``reset_core``              ``rst_n`` alone at 8 cycles in mid-traffic, a     passes
                                      ring access in each cycle of the crossing,
                                      first-cycle access
testbench ``reset_ring``              ``ring_rst_n`` alone at 8 cycles, mid-frame,      passes
                                      first-cycle access
testbench ``reset_both``              both resets together and overlapping, from a      passes
                                      random start state
testbench ``ring``                    frames, hops, every register, counters and        passes
                                      clear
``scripts/check_floorplan.py``        outline, utilization, keep-outs, pin sides,       passes
                                      orientation, chains, routing layers
own scripts                           scan shift through every chain, four-state        passes
                                      reset simulation, flat timing, read latency
                                      of every bank in RTL and netlist simulation,
                                      the bank table, SLVT share
signoff                               testbench on RTL and netlists, equivalence,       see runs
                                      timing, port budgets, ir, DRC and LVS
====================================  ================================================  ============

The testbench is written from doc/interface.rst, not from the RTL.
