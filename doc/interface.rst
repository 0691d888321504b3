Smilax-BIE interface
====================

Smilax-BIE takes packet descriptors from the classifier on the west edge and
emits one copy per nonzero set of the packet's flow on the east edge. A copy is
the 352-bit BIER header of Encapsulation for Bit Index Explicit Replication
(BIER) in MPLS and Non-MPLS Networks, section 2, followed by the 32-bit buffer
handle. The engine has two pipes, A and B, each with its own descriptor link and
``LANES`` copy links (``LANES`` = 2). Software reaches the tables, counters and
power control over AHB-Lite on the south edge.

This document gives what is seen at the ports and registers. The cycle numbers
count core clock (``clk``) edges, with cycle 0 the cycle of a handshake.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 840 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - AHB reset, active low, asserted asynchronously
   * - ``desc_p_valid``, ``desc_p_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor handshake of pipe p (a, b)
   * - ``desc_p_flow``
     - in
     - 11
     - ``clk``
     - flow index
   * - ``desc_p_entropy``
     - in
     - 20
     - ``clk``
     - entropy, copied into the header
   * - ``desc_p_ttl``
     - in
     - 8
     - ``clk``
     - TTL, copied into the header; 0 marks an expired descriptor
   * - ``desc_p_tc``
     - in
     - 3
     - ``clk``
     - traffic class, copied into the header
   * - ``desc_p_handle``
     - in
     - 32
     - ``clk``
     - buffer handle, copied into every copy
   * - ``copy_p_valid``, ``copy_p_ready``
     - out, in
     - ``LANES``, ``LANES``
     - ``clk``
     - copy handshake, one per lane
   * - ``copy_p_data``
     - out
     - ``LANES`` x 384
     - ``clk``
     - lane k in bits 384k+383 to 384k
   * - ``hsel`` ... ``hresp``
     - 
     -
     - ``hclk``
     - AHB-Lite subordinate, 18-bit address, 32-bit data
   * - ``test_mode``
     - in
     - 1
     -
     - scan test; clock gates pass the clock, only ``rst_n`` changes the clamp register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``mbist_mode``
     - in
     - 1
     -
     - memory test mode
   * - ``test_b_open``
     - in
     - 1
     -
     - while ``test_mode`` is 1, opens the clamps of ``scan_b_out``
   * - ``scan_ao_in``, ``scan_ao_out``
     - in, out
     - 12, 12
     - ``clk``
     - always-on core chains, pipe A included
   * - ``scan_b_in``, ``scan_b_out``
     - in, out
     - 11, 11
     - ``clk``
     - pipe-B chains, ``scan_b_out`` clamped
   * - ``scan_h_in``, ``scan_h_out``
     - in, out
     - 1, 1
     - ``hclk``
     - AHB-domain chain

All outputs of pipe B (``desc_b_ready``, ``copy_b_valid``, ``copy_b_data`` and
``scan_b_out``) read 0 while pipe B is isolated. ``test_b_open`` must be held low
whenever VDD_SW is off. Every scan output reads 0 while ``test_mode`` is 0.

Descriptor link
---------------

A descriptor is taken in a cycle where ``desc_p_valid`` and ``desc_p_ready`` are
both high. ``desc_p_ready`` comes from a register and is low:

- in the cycle after each handshake, so a pipe takes at most one descriptor
  every second cycle,
- from the cycle after the pipe's enable bit (``PIPE_ENABLE``) is cleared until
  up to two cycles after it is set,
- while ``mbist_mode`` is 1, which gates the register's output without a clock
  edge,
- while the pipe holds ``PACKET_SLOTS`` = 4 packets that the walker has not
  finished,
- while the pipe is in reset, without waiting for a clock edge, and while pipe B
  is isolated.

The classifier may hold ``desc_p_valid`` and the fields for any number of
cycles, and may lower ``desc_p_valid`` before the handshake, in which case the
descriptor is not taken. A descriptor is taken exactly once.

Processing
----------

A descriptor whose TTL is 0 is expired. The pipe takes it with the same
handshake as any other, makes no copy for it and counts it in ``DROPPED_TTL``,
whatever its flow entry holds. It is counted in ``ACCEPTED`` too, and in no
other counter.

Each pipe has a pass bit in ``PIPE_ENABLE`` (bit 4 ``PASS_EXPIRED_A``, bit 5
``PASS_EXPIRED_B``) for software written for release 1.0, which forwarded
expired descriptors. While a pipe's bit is set, that pipe treats an expired
descriptor as any other. It looks up the flow, emits the copies with 0 in the
header's TTL field, and counts the descriptor in ``ACCEPTED`` and in exactly one
of ``DROPPED_INVALID``, ``DROPPED_EMPTY`` and ``PACKETS_DONE``, never in
``DROPPED_TTL``.

For every other descriptor the flow index selects a 39-bit flow entry. A packet
whose entry has ``valid`` = 0 is dropped and counted in ``DROPPED_INVALID``. A packet whose
entry is valid with ``count`` = 0 is dropped and counted in ``DROPPED_EMPTY``.
Otherwise the packet's sets are the ``count`` entries of the set list that
starts at word ``list``, four to a word in the order entry 0 to entry 3, then
the next word (word addresses wrap from 255 to 0). Each set goes to lane
SI mod ``LANES``, where it reads row ``row`` of that lane's bitmap bank and
becomes one copy.

Copies of one lane leave in the order of their packets, and within a packet in
list order. Copies on different lanes are not ordered against each other.

Copy format
~~~~~~~~~~~

Bit 383 of a lane's copy is the first bit of the header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 383:364
     - BIFT-id
     - BIFT base of the flow's sub-domain plus SI, modulo 2^20
   * - 363:361
     - TC
     - ``desc_p_tc``
   * - 360
     - S
     - 1
   * - 359:352
     - TTL
     - ``desc_p_ttl``
   * - 351:348
     - nibble
     - 0101
   * - 347:344
     - version
     - 0
   * - 343:340
     - BSL
     - 3 (256 bits)
   * - 339:320
     - entropy
     - ``desc_p_entropy``
   * - 319:318
     - OAM
     - flow entry
   * - 317:316
     - Rsv
     - 0
   * - 315:310
     - DSCP
     - flow entry
   * - 309:304
     - Proto
     - flow entry
   * - 303:288
     - BFIR-id
     - BIFT word of the sub-domain, bits 31:20, upper four bits 0
   * - 287:32
     - BitString
     - bitmap row; row bit j at copy bit 32 + j
   * - 31:0
     - handle
     - ``desc_p_handle``

Row bit j therefore stands for BFR-id 256 x SI + j + 1. BFIR-ids above 4095 are
not supported.

Latency and rate
~~~~~~~~~~~~~~~~

In an idle pipe with ``copy_p_ready`` high, the first copy of a descriptor taken
in cycle 0 is valid in cycle 7 and leaves in cycle 7.

A pipe reads at most one set-list word every second cycle, and hands each lane at
most one set per cycle. With ``copy_p_ready`` held high, a packet whose list has
words w = 1..W takes

   max(2, sum over w of max(2, L_w))

cycles of the descriptor link, where L_w is the largest number of the word's sets
that go to one lane. A list of up to four sets with at most two per lane
therefore runs at line rate, one descriptor every second cycle and one copy per
lane per cycle. Sets SI 0, 2, 4 and 6 in one word all go to lane 0, so such a
packet takes 4 cycles, which is half of line rate. This is a limit of the lane
rule, not a fault.

A lane emits at most one copy per cycle. Its output queue holds
``OUTPUT_DEPTH`` = 3 copies and its entry queue ``ENTRY_DEPTH`` = 4 sets. While
``copy_p_ready`` of a lane is low, that lane stops once its queues are full.
The walker still hands the other lanes' sets of the current word, and moves to
the next word only once the stopped lane has taken its sets of this one. The
descriptor link stops when the pipe's four packet slots are in use.
``copy_p_ready`` only moves the output queue, so a copy offered in a cycle with
ready low stays on the port, with the same data, until it is taken.

A dropped packet, expired ones included, takes one descriptor handshake and
emits nothing. Its slot returns three cycles after the handshake, and it is
counted as dropped in that cycle. Expired descriptors therefore cost the copy
rate nothing beyond their own handshakes, and the first-copy latency of the
next descriptor is unchanged.

Expired descriptors
~~~~~~~~~~~~~~~~~~~

A pipe samples its pass bit in the second cycle after a descriptor's handshake,
the cycle in which the descriptor's flow entry is read, and that one value
decides the descriptor whole. A write of ``PIPE_ENABLE`` changes the pass bits
in one core cycle, the cycle after the register command reaches the global
registers, which lies between the address phase of its AHB transfer and the
OKAY. The same write changes the enable bits in that cycle, and ``desc_p_ready``
is low from the next, so a pipe whose enable bit is cleared can still take a
descriptor in the cycle of the change. A descriptor whose second cycle after the
handshake comes before that change follows the old value, and one whose second
cycle comes at or after it follows the new one. Seen from the bus, a descriptor
taken two or more cycles before the address phase follows the old value, one
taken in or after the cycle of the OKAY follows the new value, and one taken in
between follows one of the two. Either way it is counted once, in the counters
of the value it followed.

The pass bits are written at any time, ``PASS_EXPIRED_B`` also while pipe B is
off, and read back as written. Only ``rst_n`` clears them. Pipe B's turn-off and
turn-on keep both, so pipe B follows ``PASS_EXPIRED_B`` from its first descriptor
after a turn-on.

An expired descriptor that is dropped meets the pipe's other events in this
order:

- ``SNAPSHOT``: the descriptor is counted in ``ACCEPTED`` in the cycle of its
  handshake and in ``DROPPED_TTL`` three cycles later. A snapshot taken between
  the two holds it in ``ACCEPTED`` only, and the next snapshot holds it in both.
- ``DRAIN``: an expired descriptor taken before the write of ``DRAIN`` is one of
  the packets that the marker waits for, and it is finished once it is dropped.
  One taken after the write does not hold the marker.
- Turn-off of pipe B: an expired descriptor taken in the first two cycles of
  ``DRAIN`` keeps pipe B busy until it is dropped, like any other. Its counts
  are then cleared with pipe B's counters when pipe B enters ``STOP``. Pipe A
  takes and counts expired descriptors while pipe B is off.

An expired descriptor that passes is a packet like any other, with the same
order of events.

AHB-Lite
--------

The subordinate takes 32-bit transfers (``hsize`` = 2) at word-aligned
addresses. ``hburst`` and ``hprot`` are ignored, and each beat of a burst is a
transfer of its own. A transfer with another size or an unaligned address ends
with an ERROR response. Every other transfer inserts wait states while it
crosses into the core clock and back, typically 5 to 9 ``hclk`` cycles (table
reads 7 to 8), and ends with OKAY or ERROR. ERROR takes the usual two cycles. A
transfer that ends with ERROR has no effect, except a table write cut by a core
reset (section Resets) and a commit that finds a word missing or is cut by the
memory test, which starts the staging over (section Table access). An IDLE or
BUSY transfer with ``hsel`` high gets a zero-wait OKAY.

``hreadyout`` is low while the AHB domain is in reset. A transfer whose address
phase completes while the AHB domain is still in internal reset (up to two
``hclk`` cycles after ``hresetn`` rises) is captured, held in wait states, and
performed once the reset has ended, unless a core reset refuses it (section
Resets). The interconnect must therefore drive ``hready`` from the subordinate
that owns the data phase, and high while no subordinate does.

Address map
-----------

``haddr[17:16]`` selects the block: 0 the global registers, 1 pipe A, 2 pipe B.
Block 3 and every address not listed below answer ERROR, as do a write to a
read-only register and the counters of lanes at or above ``LANES``. A read of a
write-only register returns 0 with OKAY. ``hrdata`` is 0 in the OKAY cycle of a
table write (pipe offsets 0x4000 and up). In the other cycles of a write it has
no defined value and can show the data of the transfer before. The pipe block
holds two bitmap banks from 0xC000; the three-lane derivative places its third
bank below them (section Three-lane derivative).

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5B1E0100 + ``LANES``
   * - 0x004
     - ``PIPE_ENABLE``
     - RW
     - bit 0 pipe A, bit 1 pipe B; bit 1 can be set only while pipe B is on (a write while pipe B is not in ``RUN`` answers OKAY and leaves bit 1 at 0); bit 4 ``PASS_EXPIRED_A``, bit 5 ``PASS_EXPIRED_B``: the pipe's expired descriptors pass, set at any time
   * - 0x008
     - ``POWER_CTRL``
     - RW
     - bit 0 ``ON``: pipe B wanted on; bit 1 ``FORCE``: discard pipe-B copies when turning off
   * - 0x00C
     - ``POWER_STATUS``
     - RO
     - bit 0 pipe B on; bits 7:4 sequencer state
   * - 0x010
     - ``FORCED_DROPS``
     - RO, write clears
     - copies discarded by forced turn-offs of pipe B
   * - 0x014
     - ``BIST_CTRL``
     - WO
     - bit 0 start pipe A, bit 1 start pipe B
   * - 0x018
     - ``BIST_STATUS``
     - RO
     - bit 0 A done, bit 1 A pass, bit 2 B done, bit 3 B pass, bits 12:8 A failing SRAMs, bits 20:16 B failing SRAMs

Unused bits read 0 and are ignored on write. ``rst_n`` clears every global
register.

Pipe registers and tables
~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets are within the pipe's block.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x0000
     - ``SNAPSHOT``
     - WO
     - any write copies every counter into its snapshot
   * - 0x0004
     - ``DRAIN``
     - RW
     - write: start a drain marker; read: bit 0 pending
   * - 0x0008
     - ``STATUS``
     - RO
     - bit 0 idle: no packet, set or copy in the pipe
   * - 0x0020
     - ``ACCEPTED``
     - RO
     - snapshot of descriptors taken
   * - 0x0024
     - ``DROPPED_INVALID``
     - RO
     - snapshot of packets dropped for an invalid flow entry
   * - 0x0028
     - ``DROPPED_EMPTY``
     - RO
     - snapshot of packets dropped for an empty list
   * - 0x002C
     - ``PACKETS_DONE``
     - RO
     - snapshot of packets whose list was walked to the end
   * - 0x0030
     - ``DROPPED_TTL``
     - RO
     - snapshot of descriptors dropped for TTL 0
   * - 0x0040 + 4k
     - ``COPIES_k``
     - RO
     - snapshot of copies taken on lane k
   * - 0x0060 + 4k
     - ``STALLS_k``
     - RO
     - snapshot of cycles with ``copy_p_valid[k]`` high and ``copy_p_ready[k]`` low
   * - 0x4000 + 8e + 4w
     - flow table
     - RW
     - entry e (0 to 2047), word w (0, 1)
   * - 0x8000 + 8e + 4w
     - set-list table
     - RW
     - word e (0 to 255), word w (0, 1)
   * - 0x8800 + 4e
     - BIFT table
     - RW
     - entry e (sub-domain 0 to 255)
   * - 0xC000 + 0x2000k + 32e + 4w
     - bitmap bank k
     - RW
     - row e (0 to 255), word w (0 to 7)

Counters are 32 bits, wrap, and are cleared with their snapshots by the pipe's
reset. Reads return the snapshot taken by the last ``SNAPSHOT`` write. A
snapshot copies all counters in one cycle, so the counters read together are
consistent. An event in the cycle of the snapshot is counted but not in that
snapshot.

Table words
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - table
     - word 0
     - further words
   * - flow
     - entry bits 31:0
     - word 1 bits 6:0: entry bits 38:32
   * - set list
     - entries 0 and 1 (entry 0 in bits 15:0)
     - word 1: entries 2 and 3
   * - BIFT
     - bits 31:20 BFIR-id, bits 19:0 BIFT-id base
     -
   * - bitmap
     - row bits 31:0
     - word w: row bits 32w+31 to 32w

A flow entry holds, from bit 38 down: ``valid`` (1), ``list`` (8), ``count``
(8), ``subdomain`` (8), ``DSCP`` (6), ``Proto`` (6) and ``OAM`` (2). A set-list
entry holds SI in bits 15:8 and the bitmap row in bits 7:0. Bits of a word
beyond the entry read 0 and are ignored on write.

Table access
------------

Writes to a table of several words are assembled in one staging register, which
records the pipe, table and entry and which of the entry's words were written. A
write to another entry than the one staged starts over for that entry. The write
of the entry's last word commits the entry to the SRAM in one cycle if every
word was written, and answers OKAY once it is done. If a word is missing, that
write answers ERROR and nothing is committed. Whatever the outcome, the staging
starts over. A BIFT word is committed by its own write. Reads, BIFT writes and
register writes never touch the staging, and only ``rst_n`` clears it, so a
staged entry of pipe B survives pipe B's reset.

A read of word 0 of an entry, or of an entry other than the one that the pipe's
read buffer holds, reads the whole entry from the SRAM into the read buffer. A
read of another word of the entry that the buffer holds returns the buffered
word. A commit to that entry empties the buffer.

Table accesses use the SRAM cycles that the pipe leaves free. The flow lookup and
the walker use their SRAMs at most every second cycle, so an access to the flow,
set-list or BIFT table waits at most two cycles and costs no traffic. A bitmap
commit or row read takes its lane's bank for one cycle, in which the lane issues
no copy, so it costs that lane one copy slot at full load. At full load the slot
is not made up, so once that lane's entry queue is full the walker waits for it,
and each further access costs the pipe one cycle, one slot on every lane.

A commit and a lookup of the same entry are never mixed: a lookup that reads the
SRAM before the commit's cycle sees the old entry, and one that reads it later
sees the new entry. To change a set list under traffic, software writes the new
list into unused words, switches the flow entry, writes ``DRAIN`` and reuses the
old words only after ``DRAIN`` reads 0. A packet then sees the old or the new
list whole.

The drain marker is pending from the write of ``DRAIN`` until every packet taken
before that write has read its last bitmap row or was dropped. A new write of
``DRAIN`` while it is pending restarts it for all packets taken before the new
write.

Pipe-B power
------------

Pipe B is off after ``rst_n``. Software turns it on by setting ``POWER_CTRL.ON``
and off by clearing it. The sequencer states are below, with their codes in
``POWER_STATUS`` bits 7:4.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - clock
     - reset
     - clamps
     - next
   * - 0
     - ``OFF``
     - stopped
     - asserted
     - closed
     - ``START`` when ``ON`` is 1
   * - 1
     - ``START``
     - running
     - asserted
     - closed
     - ``OPEN`` after 8 cycles
   * - 2
     - ``OPEN``
     - running
     - asserted
     - open
     - ``RUN`` after 2 cycles
   * - 3
     - ``RUN``
     - running
     - released
     - open
     - ``DRAIN`` when ``ON`` is 0
   * - 4
     - ``DRAIN``
     - running
     - released
     - open
     - ``STOP`` once pipe B is idle
   * - 5
     - ``STOP``
     - running
     - asserted
     - open
     - ``ISOLATE`` after 2 cycles
   * - 6
     - ``ISOLATE``
     - running
     - asserted
     - closed
     - ``OFF`` after 2 cycles

``POWER_STATUS`` bit 0 is 1 in ``RUN`` only. Leaving ``RUN`` clears
``PIPE_ENABLE`` bit 1. The enable reaches the descriptor link through two
registers, so pipe B can still take a descriptor in the first two cycles of
``DRAIN``, and none after that. ``DRAIN`` treats the pipe as busy while its link
is ready, so such a descriptor is finished like the others. In ``DRAIN`` the pipe
finishes the packets it holds. If the buffer manager does not take the
copies, software sets ``FORCE``: pipe B then discards each copy at its output
queue, with ``copy_b_valid`` low, and counts it in ``FORCED_DROPS``, which is
always-on and stays readable while pipe B is off. A descriptor held on
``desc_b_valid`` across a turn-off and turn-on is taken once, after software sets
``PIPE_ENABLE`` bit 1 again.

Pipe-B tables lose their contents when VDD_SW is removed, so software loads them
after each turn-on. While pipe B is not in ``RUN``, accesses to its block answer
ERROR and pipe B's bits of ``BIST_STATUS`` (2, 3 and 20 to 16) read 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - transfers in flight
   * - ``rst_n``
     - both pipes, counters, staging, global registers, the core side of the bridge; pipe B goes to ``OFF``
     - SRAM contents of pipe A; the AHB domain
     - descriptors and copies in the pipes are lost; a pending AHB transfer ends with ERROR
   * - ``hresetn``
     - the AHB subordinate and the AHB side of the bridge
     - the core domain, traffic and tables
     - an access that the core has taken is performed but not acknowledged; later transfers are not affected by it
   * - pipe B (``STOP`` to ``OPEN``)
     - pipe B, its counters, its read buffer and its BIST status
     - pipe A, ``FORCED_DROPS``, the pass bits
     - see pipe-B power

While ``rst_n`` is asserted, every AHB transfer ends with ERROR. A transfer that
the core had completed before ``rst_n`` fell still ends with OKAY when its
response reaches the AHB side after the fall, with one exception. The core
clears its response registers and its acknowledge at the first ``clk`` edge
after the fall, so a table write whose SRAM cycle ends at that edge or up to one
``hclk`` period before it can end with ERROR although pipe A's SRAM holds the
new entry. Such a write is performed once, before the reset, and never replayed
after it; a write that the core had not begun by the first edge has no effect.
Software that sees ERROR on a table write around a core reset writes the entry
again. The core-reset status reaches the AHB domain through a synchronizer and
clears two to five ``hclk`` cycles after ``rst_n`` rises. A transfer whose
address phase is in the first ``hclk`` cycle after ``rst_n`` rises therefore
ends with ERROR, one in the second to fifth cycle ends with ERROR or is
performed, depending on the phase of the clocks, and one from the sixth cycle on
is performed. These counts hold at the rated clocks (``clk`` 800 to 840 ps,
``hclk`` 2.5 ns). A transfer captured during the AHB domain's internal reset
follows these rules as if its address phase completed when that reset ends. The
descriptor and copy links are low from the assertion of ``rst_n`` and
``desc_p_ready`` rises no earlier than two cycles after ``PIPE_ENABLE`` is set.

After ``hresetn`` alone, the first transfer is performed normally even when the
core is still busy with an access from before the reset. The core sees the
request fall, finishes the old access without acknowledging it, and then takes
the new request, so the new transfer never receives the old access's data.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - pipe B
   * - ``func``
     - 0
     - 0
     - 0
     - on
   * - ``func_b_off``
     - 0
     - 0
     - 0
     - off
   * - ``shift``
     - 1
     - 1
     - 0
     - either
   * - ``mbist``
     - 0
     - 0
     - 1
     - on

``mbist_mode`` and ``test_mode`` change only while ``rst_n`` is asserted or both
pipes are idle.

Memory test
~~~~~~~~~~~

In ``mbist`` the BIST engines own every SRAM port, the descriptor links are not
ready, and accesses to the pipe blocks answer ERROR, except a table access whose
SRAM cycle came before ``mbist_mode`` rose (section Where requests meet). The
global registers stay reachable. A write of ``BIST_CTRL`` starts the March C-
test of the named pipes' five SRAMs. It answers ERROR outside ``mbist`` and for
pipe B while pipe B is not in ``RUN``. The test takes about 20,500 core cycles
and destroys the tables' contents. ``BIST_STATUS`` shows done once it ends, pass
if every SRAM read back every pattern, and one failing bit per SRAM (0 flow, 1
set list, 2 BIFT, 3 and 4 the bitmap banks of lanes 0 and 1). A write of
``BIST_CTRL`` clears the named pipe's done, pass and failing bits in the cycle
it is taken, also while that pipe's test still runs, which it then restarts.
They stay clear until the new test ends, so ``BIST_STATUS`` is defined in every
cycle. Clearing ``POWER_CTRL.ON`` cuts a memory test of pipe B, since ``DRAIN``
does not wait for it. Pipe B's status bits then read 0.

Scan
~~~~

Three sets of chains, one per scan island: the always-on core flops on ``clk``
(pipe A included) on ``scan_ao``, pipe B on ``scan_b``, and the AHB domain on
``hclk`` on ``scan_h``. No chain crosses a power domain or a clock. Reset and
clock-domain synchronizers and the clamp register are not scanned. While
``test_mode`` is 1 the clamp register holds its value, except that ``rst_n``
still closes it. Shifting therefore cannot open the clamps, and ``test_b_open``
opens only the clamps of ``scan_b_out``. Each chain leaves through an AND cell
that only ``test_mode`` opens, so the scan outputs read 0 in functional mode
whatever the chains' last flops hold; the clamps of ``scan_b_out`` open only
with ``test_mode`` and either the clamp register or ``test_b_open``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table commit and lookup of the same entry
     - the lookup sees the old or the new entry whole, by the order of their SRAM cycles
   * - table access and lane issue on a bitmap bank
     - the access goes first, the lane issues one cycle later
   * - counter read and increment
     - a read returns the last snapshot; an event in the snapshot's cycle is not in it
   * - pass-bit write and descriptors in flight
     - a descriptor follows the bit's value in the second cycle after its handshake, whole
   * - ``DRAIN`` write and packets in flight
     - packets taken before the write are tracked, later ones are not
   * - AHB access and BIST
     - pipe blocks answer ERROR in ``mbist``. A table access still waiting for its SRAM cycle when ``mbist_mode`` rises ends with ERROR and writes or reads nothing, and one whose SRAM cycle came first ends with OKAY (a read returns its data). ``BIST_STATUS`` reads at any time.
   * - power-off and traffic in flight
     - packets finish, or are discarded and counted with ``FORCE``; no descriptor is taken after the second cycle of ``DRAIN``
   * - AHB transfer pending across ``rst_n``
     - ERROR
   * - AHB transfer pending across ``hresetn``
     - abandoned on the bus; the core completes it and the next transfer waits for that
   * - AHB transfer to pipe B while it turns off
     - performed if it started in ``RUN``, since ``DRAIN`` waits for the pipe's table port
   * - two writes to different entries of a table
     - the second starts the staging over; the first entry's commit then answers ERROR

Three-lane derivative
---------------------

The derivative is a block of its own for line cards of large BIER domains. It
has release 1.2's function with ``LANES`` = 3, so a pipe emits up to three
copies per cycle and holds line rate for six nonzero sets per packet. Each pipe
has one flow table, one set-list table, one BIFT base table and three bitmap
banks, twelve SRAMs in all. Sets go to lane SI mod 3. Everything this section
does not name is as described above.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``copy_p_valid``, ``copy_p_ready``
     - out, in
     - 3, 3
     - copy handshake of lanes 0 to 2
   * - ``copy_p_data``
     - out
     - 1152
     - lane k in bits 384k+383 to 384k
   * - ``scan_ao_in``, ``scan_ao_out``
     - in, out
     - 18, 18
     - always-on core chains, pipe A included
   * - ``scan_b_in``, ``scan_b_out``
     - in, out
     - 17, 17
     - pipe-B chains, ``scan_b_out`` clamped

The other ports are release 1.2's.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - block
     - offset
     - name
     - derivative
   * - global
     - 0x000
     - ``ID``
     - 0x5B1E0103
   * - global
     - 0x018
     - ``BIST_STATUS``
     - bits 13:8 A failing SRAMs, bits 21:16 B failing SRAMs; other bits as before
   * - pipe
     - 0x0040 + 4k
     - ``COPIES_k``
     - k = 0, 1, 2
   * - pipe
     - 0x0060 + 4k
     - ``STALLS_k``
     - k = 0, 1, 2
   * - pipe
     - 0xA000 + 32e + 4w
     - bitmap bank 2
     - row e (0 to 255), word w (0 to 7)
   * - pipe
     - 0xC000 + 0x2000k + 32e + 4w
     - bitmap banks 0 and 1
     - as before

Bank 2 cannot follow the other two, because 0xC000 + 0x4000 lies outside the
pipe's 64 KB and would reach the next block. It takes the free range from
0xA000 to 0xBFFF instead, so ``haddr`` stays 18 bits. Offsets 0x8C00 to 0x9FFF
and the counters of lanes 3 to 7 still answer ERROR. The failing bits of
``BIST_STATUS`` are, from the lowest: flow, set list, BIFT, then the banks of
lanes 0, 1 and 2. The memory test covers the six SRAMs of each named pipe and
still takes about 20,500 core cycles, since the flow table sets its length.

Latency and rate
~~~~~~~~~~~~~~~~

In an idle pipe with ``copy_p_ready`` high, the first copy of a descriptor taken
in cycle 0 is valid in cycle 8 and leaves in cycle 8. The pipe holds
``PACKET_SLOTS`` = 6 packets that the walker has not finished. The entry queue
(4 sets) and the output queue (3 copies) of each lane are as before.

The walker reads up to one set-list word per cycle. The words of consecutive
packets' lists form one stream, in packet order, and the walker hands sets from
a window of the two oldest words of that stream that still hold sets. In each
cycle every lane with room in its entry queue takes the earliest set of the
window that goes to it. With ``copy_p_ready`` held high, a stream of packets
whose lists have n sets, up to eight, in W = ceil(n/4) words, with at most L of
them on one lane, runs at one packet every

   max(2, W, L)

cycles. Lists of three or more words can cost more, because the window then
does not hold every lane's next set: twelve sets with each word on one lane
take about six cycles against the four of the formula. A list of up to six sets with at most two per lane therefore runs at
line rate, one descriptor every second cycle and one copy per lane per cycle.
Other lists cost more:

.. list-table::
   :header-rows: 1

   * - list
     - cycles per packet
     - share of line rate
   * - up to six sets, at most two per lane
     - 2
     - 100%
   * - three sets on one lane (SI 0, 3 and 6, for example)
     - 3
     - 67%
   * - seven or eight sets, at most three per lane
     - 3
     - 67%
   * - eight sets, four on one lane
     - 4
     - 50%

As before, this is a limit of the lane rule and not a fault.

Table access
~~~~~~~~~~~~

Flow and BIFT table accesses still wait at most two cycles and cost no traffic,
and bitmap accesses cost their lane one copy slot. The set-list SRAM is the
exception. With lists of more than four sets the walker reads it in every cycle
at full load, so a set-list access can no longer wait for a free cycle at no
cost. It takes a cycle that the walker leaves free and waits at most two
cycles. If the walker reads in both, the access takes the third cycle and the
walker's read follows one cycle later. At full load with lists of more than
four sets, each set-list read or commit therefore costs the pipe one cycle of
hand-off, which is up to three copies. With lists of up to four sets the walker
leaves every second cycle free, and an access costs nothing.
