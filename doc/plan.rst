Smilax-BIE plan
===============

Smilax-BIE imposes BIER headers on multicast packets at the ingress of a
provider-edge router. One engine serves two 400GbE ports through two pipes, A
and B. At 1.19 GHz (840 ps) a pipe has two cycles per minimum-size packet, so it
takes at most one descriptor every second cycle, looks up the flow, walks the
flow's list of nonzero sets and emits one copy per set. Pipe B sits on the
switched supply VDD_SW, so that line cards built without the second port can
remove it. The chip carries eight engines.

The block is one flat level, ``smilax_bie``, in ASAP7. What the ports and
registers show is specified in the interface document (Smilax-BIE interface);
this plan gives the structure, timing, clocks, power and floorplan behind it.

Units
-----

``LANES`` = 2 lanes per pipe (accepted range 1 to 3). Each pipe has one flow
table, one set-list table, one BIFT base table and one bitmap bank per lane,
which gives the ten SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - domain
     - function
   * - descriptor input
     - ``bie_desc_in``
     - pipe
     - link register, packet-slot credits, one accept every second cycle
   * - flow lookup
     - ``bie_flow_lookup``
     - pipe
     - 2048x39 read, flow register, drops (expired, invalid, empty)
   * - set-list walker
     - ``bie_set_walker``
     - pipe
     - packet queue, 256x64 word fetch, sets to lanes by SI mod ``LANES``
   * - BIFT base
     - ``bie_bift``
     - pipe
     - 256x32 read by sub-domain, base and BFIR-id held per packet
   * - lane (one per lane)
     - ``bie_lane``
     - pipe
     - entry queue, issue, 256x256 bitmap read, BIFT-id = base + SI, header, output queue
   * - table port
     - ``bie_table_port``
     - pipe
     - register and table commands in free SRAM cycles, read buffer
   * - statistics
     - ``bie_counters``
     - pipe
     - counters, snapshots, drain marker, idle
   * - memory BIST
     - ``bie_mbist``
     - pipe
     - March C- over the pipe's five SRAMs
   * - AHB subordinate
     - ``bie_ahb_slave``
     - always-on, ``hclk``
     - AHB-Lite protocol, size and alignment checks
   * - register bridge
     - ``bie_reg_bridge``
     - always-on, both clocks
     - four-phase request and acknowledge
   * - registers
     - ``bie_regs``
     - always-on
     - global registers, table staging, commands to the pipes
   * - power control
     - ``bie_power_ctrl``
     - always-on
     - pipe-B sequencer, clamp register, pipe-B reset and clock gate
   * - clamps
     - ``bie_iso`` (``u_iso_b``), ``bie_iso_and``
     - always-on
     - one AND cell on VDD per pipe-B output

Size
~~~~

The plan counted about 21,000 cells a pipe and 5,500 shared, near 48,000 in
all before the clock tree and repair. The first synthesis of the full RTL counts
39,110 cells, 11,147 of them registers (``runs/cells_by_unit.csv``). Each lane
is 5,400 to 5,900 cells, close to the plan, but the walker, flow lookup, BIFT
and table port together are about 4,300 cells a pipe against 5,500 planned, and
the shared logic is about 2,700 cells. We take 39,000 cells at synthesis as the
size of the design, and about 45,500 placed cells without taps after scan,
repair and port buffers (layout r5). The specification's ceiling of 100,000
cells is unaffected.

SRAMs, the clock gate, synchronizers and clamps sit behind wrappers
(``bie_sram_*``, ``bie_clock_gate``, ``bie_sync``, ``bie_reset_sync``,
``bie_iso_and``). The clamp and clock-gate wrappers instantiate the kit's cells,
so synthesis keeps exactly one cell each.

Pipeline
--------

One descriptor through an idle pipe, with cycle 0 the descriptor handshake:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - descriptor captured in the link register
   * - 1
     - flow table address from the link register
   * - 2
     - flow entry out of the SRAM, captured in the flow register
   * - 3
     - drop decision (TTL 0 from the flow register, ahead of the entry's valid and count); set-list and BIFT addresses from the flow register through the packet queue's bypass
   * - 4
     - set-list word and BIFT word out; at most one set per lane handed to the lanes
   * - 5
     - lane issue: bitmap address from the entry queue; BIFT-id = base + SI
   * - 6
     - bitstring out of the SRAM, copy written into the output queue
   * - 7
     - copy valid at the east edge

That is 7 cycles against the budget of 8. The spare cycle is kept for a long
wire found in layout. The adder for the BIFT-id is in the lane, in cycle 5, so
that nothing follows the set-list and BIFT SRAM outputs in cycle 4 but the
selection of one set per lane.

The walker reads at most one set-list word every second cycle and hands each
lane at most one set per cycle. A packet whose list has words w = 1..W
therefore takes max(2, sum of max(2, L_w)) cycles, where L_w is the largest
number of sets of word w on one lane. A list of up to four sets with at most
two per lane runs at line rate. Because lanes are chosen by SI mod ``LANES``, a
packet whose four sets share a parity takes four cycles. The requirements ask
for both the lane rule and line rate for four sets, which no design with one
copy per lane per cycle can give for every list, so we keep the lane rule and
state the rate.

Queue depths
~~~~~~~~~~~~

Every queue is governed by a registered credit count, so no path runs from a
port into an SRAM address.

- Output queue, 3 copies. A lane issues against a registered count of free
  slots less the copies in flight. A copy issued in cycle t is written at the
  end of t+1, leaves at the end of t+2 at the earliest, and its credit is seen
  in t+3. It holds a slot for three cycles, so three slots sustain one copy per
  cycle with ``copy_p_ready`` high.
- Entry queue, 4 sets. The walker hands a set in cycle t, the lane issues it in
  t+1 and returns the credit registered in t+2, seen by the walker in t+3. Three
  slots sustain one set per cycle, and the fourth absorbs the cycle that a
  bitmap table access takes.
- Packet slots, 4. A one-word packet taken in cycle 0 is finished by the walker
  in cycle 5, and the slot is free for an accept in cycle 6. At one packet every
  second cycle three packets are then in flight, and the fourth slot covers a
  drop, whose slot returns in cycle 3.

Memories
--------

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - size (um)
     - per pipe
     - power at peak
   * - flow
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 1
     - 5 mW
   * - set list
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 3 mW
   * - BIFT base
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 2 mW
   * - bitmap
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - ``LANES``
     - 12 mW

The macros have a typical timing view only, with a clock-to-output of 218 ps.
With the 10% derate that such a view takes, the read data arrives about 240 ps
after the clock edge at every corner. Their pins sit on one edge in M4. Every
SRAM input needs about 50 ps of hold at every corner. The kit's simulation model
ORs a write into the old word, so we simulate with our own models of the four
macros, which replace the word.

Table accesses from AHB take an SRAM cycle that the pipe leaves free. The flow
lookup reads at most every second cycle, because descriptors arrive at most every
second cycle, and the walker reads the set-list and BIFT tables at most every
second cycle by design. The bitmap banks are read every cycle at line rate, so a
bitmap commit or row read takes its lane for one cycle. A bitmap row is read once
into the pipe's read buffer for all eight words. Writes of several words are
assembled in one staging register in the always-on registers, which records the
pipe, table and entry, and commit in one cycle on the last word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 0.840 ns (10 ns in ``shift``)
     - core, both pipes, SRAMs, BIST; pipe B through the clock gate in ``u_power``
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (10 ns in ``shift``)
     - AHB subordinate and the AHB side of the bridge

Uncertainty is 25 ps for setup and 8 ps for hold in every mode. ``rst_n`` and
``hresetn`` are asserted asynchronously and released through a reset
synchronizer in their domain. Every other flop has a synchronous reset, because
ASAP7 scan flops have no reset pin. Every ready and valid output is gated by its
domain's synchronized reset, which asserts without a clock edge, so no port
accepts or offers a transfer while the logic behind it is in reset.

The bridge crosses with one request and one acknowledge, each through a
two-flop synchronizer, plus a core-reset flag toward ``hclk``. Address, data and
response registers are held while the handshake is up and are not reset. The
core side starts in a state that waits for the request to be low, so a request
pending across a core reset is never replayed, and its flag ends a pending
transfer with ERROR. A request that falls while the core is busy marks the access
as withdrawn, and the core finishes it without acknowledging.

A reset of one domain alone:

- ``rst_n`` resets both pipes, the registers, the core side of the bridge and
  the power sequencer, which returns pipe B to ``OFF``. SRAM contents of pipe A
  stay. A pending AHB transfer ends with ERROR.
- ``hresetn`` resets the AHB subordinate and the AHB side of the bridge, but
  not its copy of the core-reset flag, which always follows the core. Traffic
  and tables are untouched. The address phase flops are not reset, so a transfer
  issued while the internal reset is still asserted is captured, and performed
  once that reset ends unless the core-reset flag ends it with ERROR.
- Pipe B's reset follows the sequencer and ``rst_n``. It clears pipe B, its
  counters, its read buffer and its BIST status. ``FORCED_DROPS`` is always-on and stays.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - pipe B
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - on
     - 0.840 / 2.5 ns
   * - ``func_b_off``
     - 0
     - 0
     - 0
     - isolated, in reset
     - 0.840 / 2.5 ns
   * - ``shift``
     - 1
     - shift and capture
     - 0
     - either
     - 10 / 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - on
     - 0.840 / 2.5 ns

``func_b_off`` sets case analysis on the clamp register's output to closed, and
``func`` and ``mbist`` to open. The register does change at every turn-on and
turn-off, and its own paths are left untimed in those two modes on a bench
assertion, ``clamp_change``: in the cycle before a change, the cycle of the
change and the next, each group of clamp outputs either has its inputs at 0 or
feeds no port or always-on register that takes it. The assertion runs in a
wrapper around the bench (``make bench-probes``), since it reads the design's
own signals. In ``mbist``
the BIST engines own every SRAM port, the descriptor links are not ready, and AHB
reaches only the global registers, power control and BIST included; a table
access still waiting for its SRAM cycle then ends with ERROR.

Pipe-B power domain
-------------------

The UPF defines the always-on supply VDD and the switched VDD_SW, both 0.7 V,
over a common VSS. Everything under ``u_pipe_b`` is on VDD_SW and everything else
on VDD. Every pipe-B output, read data, BIST status and scan outputs included,
passes one AND clamp in ``u_iso_b`` on VDD, 826 clamps in all. The clamps of the
data outputs share one enable, the clamp register in ``u_power``. It is a
non-scan flop with an asynchronous reset to isolated from the core reset, and
it loads only while ``test_mode`` is 0, so it is defined from power-on and keeps
its value through any scan shift. The scan-output clamps are also opened by
``test_b_open`` while ``test_mode`` is 1, so that pipe B can be tested through its
own scan ports without the always-on functional logic. The scan-output clamps,
and the AND cells through which the always-on and AHB chains leave, open only
while ``test_mode`` is 1, so every scan output reads 0 in functional mode.

The sequencer turns pipe B on in three steps: it starts the clock gate and holds
pipe B in reset for eight cycles with the clamps closed, opens the clamps with
reset still asserted, and releases reset two cycles later. To turn off, it
leaves ``RUN``, which clears the pipe-B enable, waits for pipe B to be idle
(``FORCE`` discards and counts the copies that the buffer manager does not take),
asserts reset, closes the clamps two cycles later and stops the clock after two
more. Pipe B is therefore in reset whenever it is isolated. The forced-drop
count is kept in an always-on register, because the pipe's own counters are
cleared with the pipe.

Test
----

Scan chains follow the scan islands of Test Strategies for 3D Die-Stacked
Integrated Circuits, section 3.1: each island is tested alone through its own
ports. The always-on core flops on ``clk`` (pipe A included), the pipe-B flops
and the AHB flops on ``hclk`` each have their own chains, 12, 11 and 1 of them,
so no chain crosses a power domain or a clock. Chains are stitched by location
after global placement, at most about 500 flops each. Reset synchronizers,
clock-domain synchronizers and the clamp register are not scanned. The clock
gate takes ``test_mode`` on its test enable. ASAP7's scan flop has only an
inverted output, so the chains invert at every stage.

The ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en`` to the timer.
It therefore times, at 100 MHz on both clocks and at SS, TT and FF, the shift
paths from each scan flop to the next, the scan-enable tree to every scan flop
both ways, and the capture cycle, in which the functional paths are clocked with
the pipe-B clock gate held open by ``test_mode``.

Each pipe has a March C- engine for its five SRAMs, run in parallel over 2048
addresses, with the 256-word SRAMs enabled below address 256. It takes about
20,500 cycles.

Floorplan
---------

Both pipes run west to east, but a pipe's flow table (166.6 um) and two bitmap
banks (84 um each) need most of the die height, and pipe B must be one
rectangle. The pipes therefore sit side by side. Pipe B takes the west half, so
that only its own outputs, which pass the clamps anyway, cross the other pipe.

.. list-table::
   :header-rows: 1

   * - region
     - position
     - contents
   * - west strip
     - west edge
     - port buffers of both descriptor links
   * - pipe B
     - west half, one rectangle
     - ``u_pipe_b`` and its five SRAMs on VDD_SW
   * - north channel
     - above pipe B
     - pipe A's descriptor link to the east half
   * - clamp column
     - east of pipe B
     - ``u_iso_b`` and the pipe-B clock gate
   * - pipe A
     - east half
     - ``u_pipe_a`` and its five SRAMs
   * - shared
     - south of pipe A
     - AHB subordinate, bridge, registers, power control

In each half the flow table stands near the west side with its pins facing the
walker, the set-list and BIFT tables sit beside the walker, and the two bitmap
banks stack in a column near the east side with their pins facing east, each
lane's output queue between its bank and the east edge. Macros keep R0, MX, MY
or R180, because their pins and supply stripes are on M4 and must stay
horizontal. East-edge pin groups follow the lanes' heights, so no lane bus
crosses another. Signals use M1 to M7. A third of the M7 tracks, in evenly
spaced vertical bands, are blocked for our router and left open in the LEF
abstract for routes over the block.

Outline
~~~~~~~

The ten macros cover 20,053 um2. The outline is set at RTL freeze from the
measured area at 52% utilization, counting standard cells and macros over the
core, with the hold buffers counted: about 1,400 SRAM inputs need several hold
buffers each, and scan adds more. The run records in runs/ give the measured
areas and the outline derived from them.

Power grid and IR drop
----------------------

M1 and M2 rails feed the rows, M5 and M6 straps form the lower mesh, and M8 and
M9 carry power from bumps on a 50 um pitch. Stacked vias join M6 to M8 outside
the reserved M7 bands. Each domain's straps end at the pipe-B boundary, and VSS
is one mesh joined in metal. The bumps over pipe B feed VDD_SW and VSS, the
others VDD and VSS. Each macro gets M5 straps over its M4 supply stripes on its
own domain.

The static drop must stay within 3% of 0.7 V at 1.25 times peak power. Drop is
linear in current, so we hold 2.4% (16.8 mV) at the peak workload, in which both
pipes run at line rate with every lane emitting dense bitstrings. Pipe B's SRAMs
alone draw 34 mW, about 49 mA, and with its logic pipe B draws roughly 100 mA at
1.25 times peak, from only four to six VDD_SW bumps. The grid is therefore sized
from a drop analysis of the placed design, with the SRAM powers per macro and
each bump modelled as its pad on the M9 straps, and M8 and M9 are made nearly
solid over the SRAMs.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
and 10% on the SRAMs. The budgets below are arrival times after the clock edge,
against the 815 ps left after uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - arrival
   * - bitstring from the SRAM to the output queue (240 ps macro, wire, setup)
     - about 330 ps
   * - ``copy_b_ready`` (420 ps input delay) across the east half to pipe B's output queue
     - about 620 ps
   * - pipe-A descriptor (340 ps input delay) through the north channel to the link register
     - about 450 ps
   * - pipe-B copy from its output queue through the clamps and across the east half (420 ps output delay)
     - about 650 ps

SLVT cells are at most 32% of the cells. The port registers of all four lanes
stay within the clock-skew bar of the mean arrival, so the trees of both halves
are balanced at the east edge.

RTL freeze
----------

The RTL was first frozen at commit d6df5f0, whose layout (run r7) passed the
whole sign-off. Two changes followed, each with its reason in its commit: a
restart of the memory test clears its status in the cycle it is taken (review
row R22), and an unreachable guard in the register file is removed (R23). The
RTL is frozen again at commit d7ebd1c. Its layout (run r8) passed the whole
sign-off in every mode, and its final netlist passed the four-state runs, the
memory test with restarts and the scan shift of every chain. From then on an
RTL change needs a reason from a report, a review or a failing test, written in
its commit.

Release 1.1 adds the expired-descriptor drop (Smilax-BIE interface, section
Processing) by change request. The RTL and benches of release 1.0 stay frozen,
so that make still rebuilds its layout. The change is a patch,
``eco/expired_descriptors.patch``, which make applies to a copy of them, and
release 1.1 has a sign-off configuration of its own
(``signoff/smilax_bie_eco.toml``) with the same limits, a ``[frozen]`` table and
its own goals. In the patched RTL the flow lookup compares the TTL in its flow
register with 0 in cycle 2 and gates its three outcomes with the result, so an
expired descriptor takes a fourth outcome, ``drop_ttl``, which returns the
packet slot and leaves the in-flight count like the other drops. The counters
gain a ninth counter at read index 12 (offset 0x0030), and the table port
decodes that word as a counter. The change adds 67 registers to each pipe. The
patch also carries the model, the testbench and the netlist bench of the
change.

Release 1.1 ECO
---------------

Release 1.1 is made as a functional ECO on the routed and repaired layout of
release 1.0 (run r8), so that the chip keeps the block's placement, pins and
outline and most of its timing. The start is rebuilt from the frozen RTL and is
checked against r8's placed DEF, final DEF, final netlist and chain list byte
for byte.

The patch comes from the synthesis of the changed RTL. Both netlists are
simulated with the same random values on ports, register outputs and macro
outputs, 65,536 vectors in 16 chunks with biases from 0.02 to 0.98. A register
or macro input of the start whose values differ from the new netlist's is a
target, and so is every register that the start lacks. Each target's cone is
copied from the new netlist down to start nets that carry the same values and
may take another load (fewer than 12 loads, not a port, a port buffer or a
clamp, and for an always-on gate not a pipe-B net). Registers keep their RTL
names, and the old cones' gates left without a load are removed.

Simulation can take a net that differs only on rare inputs for an equal one,
as it did for the reset of the new counter of pipe A and for the empty-entry
drop. Each patch is therefore applied to the start's netlist and proved equal
to the new netlist by the equivalence checker, register by register. The
registers that differ get cones copied without any reuse in the next round,
until the proof passes. Sign-off's ``equiv`` check then compares the final
layout with the same synthesized netlist.

New cells start at the mean place of the cells they connect to and are
legalized into free sites while every start cell is locked. Pipe-B cells join
the pipe-B group, so they stay in the fence on VDD_SW. A new register hangs on
the clock leaf of the nearest register of its own unit (``u_counters`` or
``u_flow`` of its pipe), at most four new sinks a leaf, so it sits behind the
same clock gates, and takes scan enable from the same neighbour. It enters its
domain's chains at the link where it adds the least wire, with no chain above
500 flops. The new cones are then sized and buffered against the flow's
constraints with the routed tree while the start's cells are kept as they are,
except that a start cell on a path that still misses may take another size or
threshold of the same footprint in place. The touched nets are routed again
incrementally. The repair stage on sign-off's parasitics follows with the same
rules, and also restores the hold margin.

Spare cells
~~~~~~~~~~~

The base layers carry 48 groups of spare cells, so that the next fix can be
made in metal alone. Each group holds a tie-low cell, a NAND2, a NOR2, two
inverters, an AOI21, an OAI21, an AO22, a buffer and a scan flop, all at drive
strength 1 or 2 in RVT, with every input tied to the group's tie cell. The kit
has no 2-to-1 mux, so a mux is made from the AO22 and an inverter. Groups are
spread over the logic of each domain in proportion to its cells, 26 always-on
and 22 pipe-B, the latter inside the fence on VDD_SW. Together they are 480
cells, 1% of the block's cells, and are kept by dont_touch.

Spare cells are named ``spare_DOMAIN_NN_KIND`` (for example
``spare_b_07_nand2``), so a metal-only change lists them under
``frozen.except`` as ``spare_*``. The spare flop's clock, data, scan input and
scan enable are tied low, so it adds no clock load. To use it, a metal change
ties its clock pin to the nearest clock leaf of its own domain (for a pipe-B
flop, a leaf behind the pipe-B clock gate), takes scan enable from the nearest
scan flop of the domain, and splices its scan input and output into the chain
link that passes nearest. The groups and their places are listed below,
generated by ``scripts/spare_groups.py`` from the final DEF of layout r10, with
the kinds that release 1.2's metal change used in each group and the kinds
still free.

.. csv-table::
   :file: ../runs/spare_groups.csv
   :header-rows: 1

Release 1.2
-----------

Release 1.2 adds a pass bit for each pipe, ``PIPE_ENABLE`` bits 4 and 5 (Smilax-BIE
interface, sections Processing and Expired descriptors), by change request, so
that software written for release 1.0 can keep forwarding expired descriptors.
The change is a second patch, ``eco/pass_expired.patch``, which make applies
after release 1.1's to a copy of the RTL and benches, and release 1.2 has its own
sign-off configuration (``signoff/smilax_bie_metal.toml``) with the same limits.

In the patched RTL the global registers hold the two bits in a register of their
own, cleared synchronously by ``rst_n`` like the design's other registers, so a
spare flop without a reset pin can hold each bit. The bits are read back in bits
5:4 of ``PIPE_ENABLE``. Each pipe takes its bit as an input next to its enable,
and the flow lookup gates its TTL test with it in cycle 2, so a descriptor is
decided by one value whole. The always-on register keeps pipe B's bit through a
turn-off, and the bit enters the pipe-B domain unclamped, as the enable does.

Release 1.2 metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is wired on the final layout of release 1.1 (run r9) from r9's spare
cells alone, as a change made once the base masks are fixed must be. The start
is rebuilt by make and checked against r9's final DEF, netlist and chain list
byte for byte. No cell is added, removed, resized or moved, fill included, and
sign-off's ``[frozen]`` table keeps the base layers.

The patch comes from the synthesis of the changed RTL, simulated with the start
as for release 1.1. A copied cone would take gates that the spares do not have,
so each changed register input is mended at one net of its start cone instead.
For every net within twelve gates of the changed inputs, the simulation finds
the values that the net must take so that every endpoint behind it carries the
new netlist's values, and the script looks for a replacement of the net by a
gate of the net and a new register's output, or of those and one or two more
start nets. The net that mends the most inputs with the fewest inputs of its
own is taken, ahead of one that a macro output reaches. The new registers' next
state is copied from the new netlist down to start nets of equal values. The
mended logic is then mapped onto the spare gates' kinds (NAND2, NOR2, AOI21,
OAI21 and inverters) by logic synthesis.

Random vectors seldom reach a wide address decode, so the first rounds of the
expired-descriptor gating and the register read-back are refuted by the
equivalence checker. Each refuted round adds the checker's counterexamples as
further vectors, every named leaf kept in 85% of its chunk, until the patched
start netlist is proved equal to the new netlist. Sign-off's ``equiv`` check
then compares the final layout with the same synthesized netlist.

Each gate takes the free spare of its kind in its own domain nearest its
connections, and moves and swaps between spares of one kind then shorten the
patch's wire. The nets of the new registers' next-state logic weigh four times,
since that logic starts at the end of the register write decode. Pipe-B logic
takes pipe-B spares on VDD_SW. A spare flop drives weakly, so each new register
feeds its loads through the always-on spare buffer of its group, and pipe-B
gates read that buffer through a pipe-B spare buffer placed to split the way
into the fence. A spare flop takes its clock from the leaf of the nearest
register whose clock path matches that of the register's own unit, scan enable
from the nearest scan flop of its domain, and enters the domain's chains at the
link where it adds the least wire, with no chain above 500 flops.

The script removes nothing. Start gates whose loads move to a mended net keep
their other loads, and a gate left without a load stays in place unconnected at
its output, as a spare does. Only the touched nets are routed again, on the
start's guides: the spares' inputs and outputs, the tie nets that they leave,
the mended nets, the clock leaves, scan-enable nets and chain links that they
join. The run records the spares used by group, supply and reach, and the
layers of every net routed again.

If the metal-only fix could not meet timing or route, the fallback is a
base-layer ECO as in release 1.1, recorded as such. Release 1.2 needed none.

Release 1.2 used 28 of the 480 spare cells, in 12 groups, so 358 gates and 46
flops remain for the next fix (the 48 tie cells aside). The always-on groups
keep 19 NAND2, 26 NOR2, 23 and 21 inverters of the two sizes, 24 AOI21, 24
OAI21, 26 AO22, 24 buffers and 24 flops; the pipe-B groups keep 20 NAND2, 22
NOR2, 21 and 21 inverters, 22 AOI21, 22 OAI21, 22 AO22, 21 buffers and 22
flops. Groups ``spare_ao_02`` and ``spare_ao_04``, beside the register file's
write decode, are the most used, and the table in section Spare cells gives
each group's free kinds.


Release 1.3 speed grade
-----------------------

The chip's fast bin runs its engines at 1.25 GHz (800 ps), which gives the
forwarding pipeline headroom over the two cycles per minimum-size packet of the
1.19 GHz part. Release 1.3 is release 1.2's function implemented afresh for
that clock: its own synthesis, placement, clock trees and routing, in the same
outline with the same pins in the same order, so that the chip's top level
takes it in release 1.2's slot. Release 1.2 stays the standard part.

The speed grade has its own sign-off configuration,
``signoff/smilax_bie_fast.toml``, with the same limits. Its design file is
release 1.2's with ``clk`` at a period and a target of 0.8 ns, which make
writes into ``build/fast_source``; sign-off's ``sdc`` check then holds every
mode's constraints to 800 ps, and the bench of release 1.2, unchanged, runs at
800 ps. The constraints of ``func``, ``func_b_off`` and ``mbist`` are release
1.2's with ``clk`` at 800 ps (``constraints/*_fast.sdc``); ``hclk`` stays at
400 MHz and scan shift at 100 MHz. The port budgets stay in absolute terms
(340 ps on the west edge, 420 ps on the east, 1.1 ns on AHB-Lite), so the
block's share shrinks to 460 ps after a descriptor input and 380 ps before a
copy output, and the lane's issue decision against ``copy_*_ready`` has 380 ps
less the 25 ps of uncertainty. Its ``[frozen]`` table holds layout r10's ports,
pins, pin order and outline.

Where release 1.2 stands at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout r10 timed at 800 ps by our own run (``make layout-sta
LAYOUT_VARIANT=metal``, OpenROAD on r10's final database with sign-off's SS
extraction and ``constraints/func_fast.sdc``, clocks propagated and port
budgets from the mean arrival as in sign-off): worst setup slack -26.8 ps, 182
endpoints short of 800 ps, 1,289 within 40 ps and 2,504 within 100 ps. The
classes short of it, by launching and capturing unit, are the plan of the
work:

.. list-table::
   :header-rows: 1

   * - class (from, to)
     - worst (ps)
     - short / within 40 ps
     - cause in r10
   * - register read-back: ``u_bridge`` address to ``u_regs.rsp_rdata``
     - -26.8
     - 1 / 2
     - the read-back of ``PIPE_ENABLE`` bits 5:4 was mended by two spare gates
       (an inverter and an OAI21 of group ``spare_ao_04``, 55 ps into a 126-ps
       slew) behind the 12-level address decode of release 1.0
   * - table ports' read-data mux: ``u_table.state`` to ``u_table.rsp_rdata``
     - -26.5
     - 14 / 44
     - release 1.1's ECO cells on this mux keep the synthesis's sizes: an
       OA332x1 drives 17 fF with a 206-ps slew (148 ps), and the mux's select
       fans out to 30 loads
   * - lanes to ``copy_a_data``
     - -25.9
     - 163 / 688
     - a port path: the select register is clocked 411 ps late (5% OCV) against
       the mean arrival's early 347 ps, so 64 ps of the 380-ps share go to the
       clock; three repeaters fan the select out to the AO222 muxes, and an
       HB1xp67 port buffer takes 63 ps into 6 fF
   * - lanes to ``copy_b_data``
     - -9.0
     - 1 / 465
     - the same paths of pipe B, through the clamps
   * - ``copy_a_ready`` to ``u_lane.credit``
     - -2.7
     - 2 / 20
     - the issue decision: a hold buffer (36 ps) and the credit adder behind
       the port
   * - ``u_regs.power_force`` to ``copy_b_valid``
     - -1.8
     - 1 / 2
     - the forced-drop gating through the clamp to the east edge

Close to it: the descriptor valid inputs into ``u_desc`` and ``u_counters``
(+3.2 to +13.2 ps), and the walker to the BIFT SRAM's address (+5.4 ps), on
which six hold buffers (170 ps at SS) pad the SRAM's 50-ps hold.

The fixes, each at its cause:

- synthesis at 800 ps (``make synth-fast``), so the decode, the read mux and
  the lanes' output muxes are built and sized for the new clock, not mended or
  copied from an 840-ps netlist;
- the same floorplan and pins as release 1.0, judged at placement (ideal
  clocks, scan flops, clock gates, OCV and uncertainty in, within 5% of the
  period) and at global route before any detailed route;
- the flow's repair against the 800-ps constraints after placement, after the
  tree and after global routing, and on sign-off's parasitics after routing,
  with the same margins as release 1.0 (10 ps setup and hold);
- the spare groups of release 1.1 placed by the flow after global placement
  (``flow/spares.tcl``), 48 groups, 27 always-on and 21 in pipe B, so that the
  fast part can take metal fixes too.

Threshold voltage, useful skew, macro moves and RTL changes were held back for
the classes that these leave short; none was needed (run record
``runs/layout_r11.rst``).

Power and drop at 1.25 GHz: sign-off runs the workload at the SDC's 800 ps, so
the logic's switching power follows the clock, but it counts each SRAM at the
specification's fixed power, set for the 1.19 GHz part. The limit is static
drop of 3% at 1.25 times the peak at 1.25 GHz. Static drop is linear in
current, so our drop maps take sign-off's drop at the workload, times 1.25 for
the peak, times 840/800 = 1.05 for the clock (``scripts/ir_maps.py
--clock-scale 1.05``). That scales the SRAMs' share as it should and the
logic's, already at 800 ps, 5% too high, so the maps are an upper bound.

Three-lane derivative
---------------------

The derivative serves line cards for large BIER domains, whose packets carry
up to six nonzero sets. Two lanes a pipe give line rate for four. The
derivative keeps release 1.2's function, clocks, modes, domains and port
budgets, and gives each pipe three lanes (``LANES`` = 3, the top of the
accepted range), so a pipe emits up to three copies a cycle. It is a block of
its own for another chip, with twelve SRAMs in a new outline at 52%
utilization, its own limits (``signoff/smilax_bie_lanes3.limits.toml``) and its
own configuration (``signoff/smilax_bie_lanes3.toml``). What its ports and
registers show is in the interface document (Smilax-BIE interface, section
Three-lane derivative).

Sources
~~~~~~~

Its RTL, model and benches are release 1.2's with one more patch,
``lanes3/lanes3.patch``, which make applies after release 1.2's two to a copy
in ``build/lanes3_source`` with its own design file (``make lanes3-source``),
as the patches of releases 1.1 and 1.2 are applied. We keep a patch rather than
a second tree because the derivative shares every unit, and most lines, with
release 1.2. A fix to the shared function then lands once and reaches the
derivative at the next apply, and an apply without fuzz fails where such a fix
meets a line that the derivative changed, which forces a look at both. The
patch does not go into ``eco/``, which holds the changes of the signed-off
releases and is locked with them. A parameter alone would not serve either,
since the walker's hand-off, the third bank's address and the packet slots
change in kind, not only in width.

Walker and hand-off
~~~~~~~~~~~~~~~~~~~

The walker is the derivative's hardest unit. Release 1.2's walker reads one
set-list word every second cycle and hands each lane at most one set a cycle
from that word alone, so a two-word list of six sets takes at least four
cycles and the rate halves. The derivative's walker reads one word a cycle,
keeps the words in a buffer of five, and hands sets from a window made of the
buffer's two oldest words that still hold sets:

- Fetch. A read goes out while the buffer has a free place, a flag registered
  from the count of words read and not yet cleared, so nothing computed in the
  cycle reaches the SRAM address but a 5:1 mux from the packet queue. A
  packet's first read also reads its BIFT word. Packets start at most every
  second cycle, so the BIFT table keeps a free cycle in two, and one-word lists
  leave the set-list SRAM free every second cycle.
- Arrival. In the cycle after its read the word is on the SRAM output. Each
  entry's lane, SI mod 3, is computed there as the sum of SI's four 2-bit
  digits mod 3, and the word is written into the buffer with its 2-bit lane
  codes, a valid mask, first and last flags, its packet's fields and the BIFT
  base and BFIR, which ``bie_bift`` holds from a packet's first word until the
  next packet's first word.
- Hand-off. Every lane with credit takes the earliest set of the window that
  goes to it, by a priority select over eight positions, and takes the upper
  word only when the lower one holds none of its sets. The window comes from
  registers alone, so the SRAM output path ends at the lane computation.
  Release 1.2 selected straight from the SRAM output.
- Clearing. A window word clears when every lane with sets in it takes its
  last one there, decided per lane beside the priority select. The words above
  move down by one or two, and the arriving word goes to the first free place,
  found from the registered occupancy and the number of words removed.
- Packet end. Each buffer place records whether it belongs to the packet below
  it. A one-word packet in the upper window word can finish before the older
  packet in the lower one, so the walker gives two done flags, oldest and
  second oldest, and marks each hand-off taken from the second packet. The
  descriptor input, the counters and the drain marker take both, and
  ``PACKETS_DONE`` can step by two in a cycle. Copies of a lane still leave in
  packet order, because a lane takes from the upper word only when the lower
  word holds none of its sets and words enter the buffer in stream order.

Pipeline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

One descriptor through an idle pipe, with cycle 0 the descriptor handshake:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - descriptor captured in the link register
   * - 1
     - flow table address from the link register
   * - 2
     - flow entry out of the SRAM, captured in the flow register
   * - 3
     - drop decision; set-list and BIFT addresses from the flow register through the packet queue's bypass
   * - 4
     - set-list and BIFT words out; each entry's lane computed, the word written into the buffer
   * - 5
     - hand-off: each lane takes its earliest set of the window into its entry queue
   * - 6
     - lane issue: bitmap address from the entry queue; BIFT-id = base + SI
   * - 7
     - bitstring out of the SRAM, copy written into the output queue
   * - 8
     - copy valid at the east edge

That is 8 cycles, the whole budget. The added stage is the buffer register in
cycle 4, which takes the hand-off off the SRAM output. A six-set list in an
idle pipe is handed in cycles 5 and 6.

Queue depths and packet slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Output queue, 3 copies, and entry queue, 4 sets, as in release 1.2. Each
  lane has its own credit loop, so the third lane changes neither.
- Word buffer, 5 words, the window included. A word holds its place from its
  read in cycle t through the SRAM cycle and its two cycles in the window, and
  the place is seen free in the cycle after the word clears, so at one read a
  cycle a word holds a place four cycles. Four places sustain a stream of
  equal lists, but leave no word read ahead of the window: when a packet's
  first word arrives the window holds that word alone, and if it has sets for
  two lanes only (lanes 1 0 1 0 / 2 2, for example) the third lane idles for a
  cycle that line rate never gives back. The fifth place holds that word read
  ahead. With four places the bench's mix of eight six-set lists made 5,860
  copies per 1,000 cycles, with five 6,000; six gave the same as five. In the
  walker's unit bench three places gave 2.52 cycles a packet for six sets.
- Packet slots, 6. At line rate with six sets the last set is handed in cycle
  7, the slot returns through the done register in cycle 8 and takes a new
  accept in cycle 9. At one accept every second cycle, packets taken in cycles
  0, 2, 4, 6 and 8 hold five slots at once. The sixth absorbs the walker's lag,
  such as a cycle taken by a set-list access at full load, before the
  descriptor link sees it. A dropped packet returns its slot in cycle 3 and
  needs none more. In the unit bench four slots missed line rate for the list
  with lanes 0 0 1 1 / 2 2, and five held every rate, but six set-list reads
  under six-set load then cost the link four cycles instead of two.

Set-list table sharing
~~~~~~~~~~~~~~~~~~~~~~

At six sets a packet the walker reads the set-list SRAM in every cycle, so a
table access can no longer wait for a free cycle at no cost. The walker counts
the cycles that a table request has waited. A read or commit takes a cycle
that the walker leaves free, and after two cycles of waiting it takes the third
and the walker's read follows one cycle later. That costs one cycle of
hand-off, up to three copies. Lists of up to four sets are one word, and
packets start at most every second cycle, so the walker then leaves every
second cycle free and an access costs nothing. In ``mbist`` the test engine
owns the SRAM as before. The interface states the cost (Smilax-BIE interface,
section Three-lane derivative), and the bench's ``tables`` run measures it
under the six-set workload.

Other effects of the lane count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Counters: ``COPIES_k`` and ``STALLS_k`` for k = 0 to 2 follow from
  ``LANES``, 11 counters a pipe, and the offsets of lanes 3 and up answer
  ERROR.
- Drain marker: rebuilt for packets that end out of order and hand-offs that
  mix two packets. At the write of ``DRAIN`` it takes the packet counts of the
  descriptor input and the walker and each lane's sets not yet issued, and
  from then on counts a walker end or hand-off only for packets within those
  counts. It therefore never waits for a set of a packet taken after the
  write, even one held by a stopped lane.
- Clamps: pipe B's outputs grow to 1 + 3 + 1152 + 1 + 32 + 1 + 1 + 3 + 2 + 6 =
  1,202 data clamps and 17 scan clamps, 1,219 in all (826 in release 1.2).
- Memory test: March C- covers the six SRAMs of each pipe, with the failing
  bits in 13:8 and 21:16 of ``BIST_STATUS``; the flow table still sets its
  length, 20,482 cycles in the walker's unit bench.
- Register map: bank 2 is decoded at 0xA000 from address bits 15:13, and the
  staging register's tag takes a 3-bit table code so that bank 2 has its own.
- Scan: synthesis counts 8,053 flops in each pipe and about 8,500 in the
  always-on domain, so chains of at most 500 flops need 18 always-on and 17
  pipe-B chains, against release 1.2's 12 and 11.

Cells, estimated and measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan estimated about 51,000 synthesized cells: release 1.2's 38,879, two
more lanes of about 5,600 in all, and about 1,000 for clamps, counters and the
walker. Synthesis of the derivative's RTL at 840 ps counts 60,935 cells and
16,706 registers (``build/synth_lanes3_pre``, before the patch was committed,
same RTL). Each added lane is itself about 5,800 cells, so the two cost about
11,600, twice the estimate, and the walker grows by about 3,400 cells and 800
registers a pipe, most of it the word buffer of four words of 181 bits with a
4:1 mux on every bit. The count stays far below sign-off's bar of 1.5 times
the setting of 102,000.

.. list-table::
   :header-rows: 1

   * - unit, per pipe where it repeats
     - release 1.2 (cells / registers)
     - derivative (cells / registers)
   * - lanes
     - 2 x about 5,600 / 1,763
     - 3 x about 5,900 / 1,763
   * - walker
     - 1,694 / 583
     - 5,064 / 1,383
   * - counters
     - 2,262 / 624
     - 2,492 / 766
   * - table port
     - 1,497 / 358
     - 1,878 / 361
   * - memory test
     - 509 / 32
     - 692 / 34
   * - pipe-B clamps
     - 826
     - 1,219
   * - whole block
     - 38,889 / 11,283
     - 60,935 / 16,706

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins were planned before the outline, because the east edge carries 2,316
copy pins, two pipes of three lanes with 384 data bits, valid and ready. We
keep release 1.0's step and layers, which routed clean there: M4 and M6 in
turn, 0.096 um from pin to pin, so each layer has a pin every 0.192 um. A
lane's group of 386 pins takes 37.06 um and the six groups 222.3 um. They are
stacked from the top, 0.8 um apart, each within its bank's height, in the order
A1, B1, A2, B2, A0, B0. With about 1 um at each end the die must be at least
228.3 um high, which allows an aspect of at most about 1.33:1 at the planned
core area, so the outline stays at 1.3:1, long east-west. The other pins are
release 1.0's: descriptors on the west edge, clock, reset and test pins beside
the clamp column, scan and AHB pins on M5 along the south edge.

The outline is sized at 52% utilization of cells and SRAMs over the core,
counting scan flops and the hold buffers of the SRAM inputs as for release
1.0. From the trial netlist (release 1.2's RTL at three lanes, 33,582 um2 with
the SRAMs):

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
   * - twelve SRAMs
     - 25,638.7
   * - synthesized cells
     - 7,943.5
   * - scan flops, 15,094 x (1.35 - 1.08) x 0.27
     - 1,100.4
   * - hold buffers, 1,932 SRAM inputs x 5 x 0.27 x 0.27
     - 704.2
   * - core at 52%
     - 68,051
   * - core, on the site and row grid
     - 297.432 x 228.690 um (1.30:1)
   * - die with a 1.08 um ring
     - 299.592 x 230.850 um, 69,161 um2

The outline is set again at the RTL freeze from the measured area of the
derivative's own RTL (section RTL freeze of the derivative).

A pipe's flow table is 166.6 um high and three banks stacked need 256 um, so
the three banks do not fit one column of a die about 230 um high. The pipes
stay side by side, pipe B in the west half on VDD_SW as in release 1.0, and
each half has two bank columns:

- Lanes 0 and 1 stand at the bottom and top of the east column, pins east,
  with their output queues in a 25.9 um strip between the banks and the
  half's east edge, and logic in the gap between them.
- Lane 2 stands in the west column, level with that gap, pins east, facing an
  18 um lane strip. Its lane reaches the east edge through the gap, so every
  lane lies between its bank and the half's east edge.
- The set-list table stands above lane 2's bank and the BIFT table below it,
  mirrored so that their pins face the lane strip, where the walker sits
  between the three lanes. In the gap between lanes 0 and 1 the set-list table
  put a macro across the banks' data nets to the table port and the memory
  test, and global routing overflowed over the SRAMs (run r12).
- Pipe B's flow table stands at the fence's west side near the descriptor
  pins. Pipe A's faces west into the 18 um channel after the clamp column,
  where its link arrives from the north channel.
- Pipe B's fence is one rectangle with the clamp column (8.1 um, 1,219 clamps
  and the pipe-B clock gate) on its east edge and a 12.15 um north channel
  above it for pipe A's descriptor link. Bumps stand on the 50 um grid, VDD_SW
  only over the fence, and a third of the M7 tracks stay free in bands, as in
  release 1.0. Macros keep R0 or MY.

Pipe B's copy buses cross pipe A's half, about 150 um after the clamp column,
within the 420 ps output budget. Over a macro only M6 runs east-west, and no
repeater can stand there. With the clamps free to sit at any height in the
column, each bus left the column at its registers' height, crossed pipe A's
macros at the pin pitch and turned to its pins among pipe A's logic, where
repair pushed its repeaters off the straight line (runs r13 to r15). The
clamps of each copy lane therefore have a region of their own in the column,
level with the lane's pins, so that a bus turns inside pipe B, whose routing
it shares with nothing of pipe A, and crosses pipe A straight (run r17: +37.2
ps at placement against +26.5, 280 gcell edges over the reserve against 423).
The clamps rejoin the column's one group before the clock tree, whose domain
check knows only that group. Ground bumps on the fence's north edge stand on
ground straps carried up under their whole pad, since pipe B's straps stop
below the north channel (run r18).

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 985337e, whose patch
(``lanes3/lanes3.patch``) holds the walker with its five-word buffer and six
packet slots. Its first full pass on that RTL is run r20 (``make
lanes3-pass``, record ``runs/layout_r20.rst``). From now on a change of the
derivative's RTL needs a reason from a report, a review or a failing test,
written in its commit.

The freeze measures the area from which the outline is set, as release 1.0's
did: standard cells of r20's final layout with taps, fillers and decaps left
out, and the twelve SRAMs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, 75,192 of them
     - 11,676.0 um2
   * - twelve SRAMs
     - 25,638.7 um2
   * - cells and SRAMs
     - 37,314.7 um2
   * - core at 52%, on the site and row grid (0.054 x 0.27 um)
     - 305.478 x 234.900 um, 71,757 um2, 52.0%
   * - ring
     - 1.08 um
   * - die
     - 307.638 x 237.060 um, 72,929 um2, 1.30:1

This outline is the derivative's die-area goal. It is 5.4% larger than the
trial outline of runs r12 to r20 (299.592 x 230.850 um), on which the cells
and SRAMs fill 54.9% of the core, because the new walker and the repairs
added about 2,000 um2 to the trial's estimate. The pins fit: the six copy
groups need 228.3 um of height and the outline gives 237.1. Closure and the
release follow on this outline.

Closure of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is laid out on the freeze's outline, 307.638 x 237.060 um with
a core of 305.478 x 234.900 um. Every coordinate of the floorplan is derived
from ``DIE_AREA`` and ``CORE_AREA`` in ``flow/lanes3/plan.tcl``, so only the
two lines of ``flow/lanes3/config.mk`` change. The fence, the bank columns, the
lane strips, the clamp column with each lane's region level with its pins, the
M7 bands and the bumps are found again from the new outline. Both sides are
already on the site and row grid (0.054 x 0.27 um), and the six copy groups
(222.3 um) fit the taller east edge, so no other outline in the band was
needed.

Spare cells are placed by release 1.3's flow (``flow/spares.tcl``) after
global placement, spread over each domain's logic in proportion to its cells
on an 8 x 8 grid. We ask for 72 groups. That keeps release 1.0's share of 1%
of the placed cells (about 75,000 against 48,000), and it is also three groups
for every two of release 1.3, one set per lane in each region of logic. The
flow rounds each grid bin's share down and carries the remainder, so 71
groups are placed, 39 always-on and 32 in pipe B, 710 cells. Fillers, taps
and decaps are placed as in the releases.

The repair on sign-off's parasitics (``flow/eco.tcl``) does two more things
for the derivative. It routes again the nets that the detailed route left in
a violation, which was one corner-spacing fault between two M4 copy pins on
the east edge in run r21, and it repairs setup up to 35 ps
(``ECO_SETUP_MARGIN`` in ``flow/lanes3/config.mk``) rather than only where
it misses. With a margin of 0 the worst path was the descriptor input of
pipe A at +5.2 ps, through four hold buffers that the tree stage had put in
front of the register for the handle bits. By our own timer those bits kept
73 ps of hold at FF. Setup came back to +19.5 ps with a margin of 20 ps and
to +26.8 ps with 35 ps, at 69 resized cells and no new buffers. The releases
keep a margin of 0, and their layouts do not move. The run record
``runs/layout_r21.rst`` gives the figures.

Low-power part (release 1.5)
----------------------------

Line cards that run all eight engines at line rate are limited by package
power, not by the clock. Release 1.5 is a low-power part with release 1.2's
function, bench and slot: the same ports, pins, pin order and outline as
layout r10, the same clocks, modes, chains and port budgets, and ``power_mw``
at most 118.0 mW at TT on the workload, 10% under r10's 131.4 mW. Its
configuration is ``signoff/smilax_bie_lp.toml`` (variant ``lp``), its RTL one
patch, ``lp/lp.patch``, on release 1.2's copy (``make lp-source``), which may
touch ``rtl/`` alone (``scripts/patch_scope.py``, with a bad patch in CI). The
bench, model and design file are release 1.2's and stay locked.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power table of r10 (``make power-report
CONFIG=signoff/smilax_bie_metal.toml``, r10 rebuilt at commit 2941a0e and
``signoff ... --only power``, 131.41 mW as recorded) splits by cell class as
below. The SRAM clock pin costs 1.345 pJ an edge on both edges whether the
macro is read or not, and a flip-flop's internal power is nearly all on its
clock pin.

.. list-table::
   :header-rows: 1

   * - class
     - r10 (mW)
     - lever
   * - SRAM figures of the specification
     - 68.00
     - none, fixed per macro
   * - SRAM clock pins
     - 31.37
     - SRAM clock gates
   * - other SRAM pins, leakage
     - 2.42
     - none
   * - flip-flops (11,329)
     - 16.52
     - register clock gates
   * - clock buffers (568)
     - 7.84
     - fewer sinks on the free tree
   * - data buffers and logic
     - 5.18
     - fewer enable multiplexers
   * - leakage of the logic
     - 0.08
     - none

Register groups and load rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured how often each register group loads on the workload run that
sign-off's power check takes (``make load-rates``: release 1.2's RTL and
locked bench under ``+test=workload``, 11,870 core clock edges after reset,
19,556 copies). The script evaluates every group's enable as the RTL writes
it from the waveform, and fails where a register changes while its enable is
low. ``runs/register_groups.csv`` lists all 239 groups of both pipes. The
largest, per group summed over both pipes and lanes:

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - bits
     - enable
     - load rate
     - gated
   * - lanes
     - output slots 0 to 2
     - 3 x 1,460
     - ``stage_valid && output_write[k]``
     - 0.14
     - yes
   * - lanes
     - entry slots 0 to 3
     - 4 x 500
     - ``entry_valid && entry_write == k``
     - 0.11
     - yes
   * - lanes
     - header stage
     - 468
     - none
     - 1.0
     - no, loads every cycle
   * - lanes
     - output read pointer copies
     - 144
     - ``pop``
     - 0.42
     - no, ``copy_*_ready`` in the same cycle (L2)
   * - table ports
     - read buffer, command, response
     - 512, 96, 64
     - table state
     - under 0.01
     - yes
   * - counters
     - snapshots, counter halves
     - 576, 576
     - ``snapshot_*``, ``events[i]``, carries
     - 0 to 0.40
     - yes
   * - walker
     - packet queue
     - 808
     - ``push`` and the write pointer
     - 0.0
     - no, the enable is late (see below)
   * - walker
     - word packet, word hold
     - 154, 128
     - ``start``, ``word_arrives``
     - 0.21
     - pipe B's word hold only, the other enables are late
   * - BIFT
     - word hold
     - 64
     - ``word_arrives``
     - 0.21
     - yes
   * - descriptor stage
     - link register
     - 148
     - ``accept``
     - 0.24
     - no, ``desc_*_valid`` in the same cycle (L2)
   * - flow lookup
     - flow register
     - 202
     - ``in_valid``, ``entry_valid``
     - 0.24
     - yes
   * - AHB slave
     - address phase
     - 23
     - ``hready``
     - 0.55
     - no, ``hready`` in the same cycle (L2)
   * - bridge
     - hold, command and read registers
     - 135
     - transfer states
     - under 0.07
     - yes
   * - registers
     - table staging word, tags
     - 278
     - ``stage_write``
     - under 0.02
     - no, their enables lie on the crossing's exceptions

No group with an enable loads in nearly every cycle under the workload, so
L2's second rule excludes nothing. The three groups whose enable follows an
input port in the same cycle are excluded by name in the synthesis settings
(``SYNTH_LP_GATE_EXCLUDE``), and the gate report fails on any inferred gate
whose enable reaches an input port through logic alone, the static mode pins
aside (``scripts/clock_gates.py``, bad case ``make clock-gates-bad``).
Synthesis leaves a group without a gate where its enable is late or lies on
a timing exception (1,276 bits in its report: the walker's packet queue, word
packet and pipe A's word hold, the staging word and configuration of
``u_regs`` behind the crossing's exceptions, and the BIST engines' state).

The SRAM wrappers' enables were high in 20% to 24% of the cycles for the
flow, set-list and BIFT tables and 40% to 44% for the bitmap banks (pipe B's
rates over its own clock). From these rates we expected, before any layout:

.. list-table::
   :header-rows: 1

   * - measure
     - expected saving (mW)
     - how
   * - SRAM clock gates
     - 21.9
     - each macro's 3.07 to 3.20 mW times its idle share
   * - register gates
     - 10 to 12
     - 16.5 mW times the 9,123 of 11,284 flop clocks a cycle that gates
       can stop, less the ungated late groups
   * - gates' own power and their trees
     - -1 to -2
     - 184 gates at about 2.5 uW, and a buffer behind the larger ones
   * - sum
     - about 30
     - 131.4 mW to about 100 mW, 18 mW under the goal

The architecture's estimate of 9 mW for the SRAM gates assumed banks read in
nearly every cycle. The workload run also holds the table writes before the
traffic and the drain after it, so the measured rates are lower. At a
sustained line rate the banks would be read in every cycle and the tables in
every second one, and the SRAM gates would save about 9.5 mW. We have not
run such a workload, and the goal is judged on the bench's own run.

RTL and synthesis
~~~~~~~~~~~~~~~~~

Each SRAM wrapper holds a clock gate, ``bie_clock_gate`` (the kit's
integrated gate), opened by the wrapper's ``enable`` and held open by
``scan_en``. The macro keeps its name ``u_ram`` and its ``ce_in`` on the
enable. ``scan_en`` reaches the wrappers through new ports of the pipe and
of the flow, walker, BIFT and lane units. Nothing else in the RTL changes.

Synthesis (``make synth-lp``) frees the gate cells for this part alone and
infers a gate for every enable of at least 8 bits, up to 64 bits a gate. It
gives 174 register gates and the 10 SRAM gates, with 8,626 of 11,283 flops
behind a new gate, and 27,790 cells against release 1.2's 38,879, since the
enable multiplexers go. The gates that synthesis infers carry flat names,
and ``scripts/clock_gates.py`` names each after the unit of its flops
(``u_pipe_b.g_lane[0].u_lane.clock_gate_123``), so that layout finds each
gate's domain by name; it writes the gate table by unit into
``build/synth_lp/clock_gates.txt``. Synthesis ties the test enable of its
own gates low. The floorplan stage connects each one to ``scan_en``
(``flow/clock_gates.tcl``), so every gate is open in shift, and scan capture
exercises the enables. Pipe B's power gate keeps ``test_mode``. The
synthesized netlist is proved equal to the RTL with the gates' hints in CI
(``make equivalence-lp``, about 40 s).

Clock tree
~~~~~~~~~~

The released tree script takes every SRAM clock pin off its net before the
tree and hangs it on a copy of the nearest leaf buffer afterwards. With the
gate in the wrapper the macro's net reaches no register, so the script now
takes the gate's clock pin off instead (L1). The gate is sized to
ICGx8DC, whose output reaches the macro's 25 fF pin in about 36 ps of slew
at TT, where the smallest gate gave 203 ps. Once the tree stands, the gate
hangs on the parent net of the nearest leaf buffer, in place of the leaf
copy, so the macro is clocked after its registers' parent by the gate's
delay rather than a leaf buffer's. The architecture expected a macro clock 20
to 35 ps later at FF and 40 to 80 ps at SS, and two to four more hold buffers
on each of the 1,400 SRAM inputs.

On run r26 (``make layout-clock-arrivals`` on sign-off's extraction) the
whole tree is later than r10's, because the tree builder balances the gated
branches against the free ones: the registers' mean arrival is 552.8, 396.6
and 306.6 ps at SS, TT and FF, against 401.8, 287.0 and 221.0 ps on r10. Each
macro's clock comes 36 to 183 ps later than on r10 at SS and 16 to 120 ps
later at FF, but it stands near its registers: from 89 ps early to 55 ps late
against their mean at SS (9.9 ps late on average) and from 55 ps early to 36
ps late at FF (7.8 ps), where r10 had the macros 0 to 25 ps late. The early
one is pipe A's lane-0 bank, whose gate found its leaf on an upper branch.
The flow's hold repair put 113 buffers in front of the 1,400 SRAM inputs
(``scripts/sram_hold_padding.py``), against 46 on r10, so no padding beyond
the flow's own 10 ps hold margin was needed, and hold at FF closed at +10.1
ps.

Closure of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part is laid out afresh in variant ``lp`` (``make lp-pass``) on release
1.0's floorplan, grid, pins, fence, clamp column, bumps and M7 bands, in r10's
outline, with release 1.1's 48 spare groups placed by the flow as release 1.3
places them. The gate cells are freed in the flow for this variant alone.
Five runs were made (``runs/layout_r26.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r22
     - first pass
     - placed +39.7 ps, global route -6.9 ps, sign-off setup +2.4 ps and hold
       +10.0 ps, 96.37 mW; 68 pipe-B leaf buffers on VDD outside the fence,
       4.5% drop on VDD
   * - r23
     - leaf buffers with pipe-B loads alone join pipe B at the middle of
       their loads, after the repair
     - setup -0.35 ps (``desc_b_valid``), 2.7% drop at a buffer one level up
   * - r24
     - every level so, and a repair margin of 20 ps
     - global route -73.8 ps: pipe B's tree 74 ps shorter against the port
       budgets; stopped
   * - r25
     - the buffers at the nearest point inside the fence, after the repair
     - global route -42.4 ps; stopped
   * - r26
     - the same move ahead of the tree stage's repair
     - global route -22.9 ps, sign-off setup +23.9 ps, hold +9.3 ps, 1.68%
       drop, 96.27 mW; SIGNOFF PASS

Pipe B's branches stay near the fence edge where the tree builder put them,
so its balance holds, and the repair sees them where they stay. The repair on
sign-off's parasitics keeps 20 ps of setup for this part (r10 closed at +13.2
ps), and closed the 9 ps of hold that the routed layout missed at SS.

.. list-table:: Power at TT on the workload by class, sign-off's power table
   :header-rows: 1

   * - class
     - r10 (mW)
     - r26 (mW)
   * - SRAM figures of the specification
     - 68.00
     - 68.00
   * - SRAM clock pins
     - 31.37
     - 9.45
   * - other SRAM pins, leakage
     - 2.42
     - 2.53
   * - flip-flops
     - 16.52
     - 6.47
   * - clock gates
     - 0.00
     - 0.34
   * - clock buffers
     - 7.84
     - 5.00
   * - data buffers
     - 3.79
     - 3.18
   * - logic
     - 1.39
     - 1.20
   * - leakage of the logic
     - 0.08
     - 0.10
   * - total
     - 131.41
     - 96.27

The SRAM gates saved 21.9 mW and the register gates 10.0 mW, as expected,
and the clock tree 2.8 mW, since the gated flops hang on smaller subtrees.
The part spends 26.7% less than r10, 21.7 mW under the goal. The port
registers stand 38.5 ps from the mean arrival (bar 42 ps, r10 14.5 ps),
because the tree builder balances the gated output slots against the free
read-pointer copies coarsely.

Release 1.6: the bridge and table-port mend
-------------------------------------------

Two faults of the register bridge and the table port (review rows R46 and
R47) and one of the crossing constraints (R48) lie in every part since release
1.0. Release 1.6 mends them in the standard part, the fast part, the
three-lane derivative and the low-power part, and adds nothing else.

Change
~~~~~~

The mend is a third patch on release 1.2's RTL and bench,
``eco/bridge_table_port.patch``, applied after release 1.2's two into
``build/mend_source``; the fast part's copy, the derivative's patch and the
low-power part's patch start from it.

- ``bie_reg_bridge``: the core-reset synchronizer ``u_core_reset_sync`` has no
  reset. Cleared by the AHB reset, it read "core out of reset" for two
  ``hclk`` cycles after that reset ended; the AHB reset ends two ``hclk`` edges
  after ``hresetn`` rises, so both stages hold the core's flag by then.
- ``bie_table_port``: a request in ``ACCESS`` that meets ``mbist_mode`` ends in
  the next cycle with ERROR and no SRAM cycle, since the memory test masks
  every grant. ``bie_pipe`` passes ``mbist_mode`` to the port.
- Bench: ``reset_ahb`` and ``mbist`` gain the sweeps of review rows R46 and R47,
  in the standard part's bench and in the derivative's.

The crossing exceptions in ``constraints/common.sdc`` start at the bridge's
registers of each clock (procedure ``bridge_registers``) rather than at the
whole clocks, so ``scan_en`` keeps its setup and hold checks into the AHB
domain in shift. The layout's constraints leave ``scan_en``'s setup false and
repair its hold into both clocks.

Layouts
~~~~~~~

Each part is laid out afresh from its own synthesis by the flow that built it:
the standard part as run r27 (variant ``std``), the fast part as r28, the
derivative as r29 and the low-power part as r30. The standard part, r10 in
release 1.2 (two ECOs on release 1.0's r8), takes the fast part's flow at
840 ps: release 1.0's floorplan and pins with
release 1.1's spare groups placed by the flow (48 asked; the flow's shares by
bin round to 47 in r27, r28 and r30, and to 72 of 72 in r29). A metal fix of r10 would
have needed a new gate on the reset pin of two synchronizer flops and a new
exit from ``ACCESS`` in both pipes' table ports from the 358 spare gates left,
found and proved in rounds as release 1.2's was, while the full flow closes
the part in about 12 minutes and is the path that the other three parts
already take. The standard, fast and low-power parts keep layout r10's ports,
pins, pin order and outline (``[frozen]`` against ``release/1.2/r10_start.def``,
r10's outline, rows, cells and pins). The layouts of releases 1.0 and 1.1 and
the two ECOs leave the build; their targets and scripts stay and last ran at
commit c77aa18.
