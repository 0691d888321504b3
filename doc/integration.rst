Smilax-BIE integration
======================

Smilax-BIE is delivered as one hard block, ``smilax_bie``, 263.358 x 203.040 um,
which the chip places eight times. Pipe B (west) sits in a fence on the switched
supply VDD_SW, pipe A (east) and the rest on VDD, and a column of AND clamps
on VDD stands just east of the fence. These notes give what the chip's owner
needs to place, clock, power and test the block. Ports, registers and their
behaviour are in Smilax-BIE interface.

Every figure below is from layout r27, the standard part of release 1.6, and
its whole sign-off in the working build at commit 04f3882, unless another run
is named. Layout r27 replaces layout r10 of release 1.2 with the same ports,
pins, pin order and outline, so the pin and bump tables hold for both, while
its cells, clock tree, wires and scan chain order are its own. The pass bits
of release 1.2 come up clear after ``rst_n``, so software written for release
1.1 sees no change.

.. image:: ../runs/std/layout_labelled.png
   :width: 800

Pins
----

Signal pins are on the west, east and south edges, and none on the north edge.
Coordinates are pin centres from the block's lower-left corner, y on the west
and east edges and x on the south edge. The west and east pins alternate M4
and M6, each layer on its own tracks, so the step between neighbours varies
around 0.096 um and each layer repeats every 0.192 um. The south pins are on M5
at 0.480 um. Every pin is 0.4 um deep from the die edge.

.. list-table:: Pin groups of the abstract of layouts r27, r28 and r30 (``scripts/pin_map.py --summary``)
   :header-rows: 1

   * - edge
     - group
     - pins
     - layers
     - from (um)
     - to (um)
   * - west
     - ``desc_b_*``
     - 76
     - M4, M6
     - 171.084
     - 178.256
   * - west
     - ``desc_a_*``
     - 76
     - M4, M6
     - 190.332
     - 197.520
   * - east
     - ``copy_b_*`` lane 0
     - 386
     - M4, M6
     - 34.956
     - 71.952
   * - east
     - ``copy_a_*`` lane 0
     - 386
     - M4, M6
     - 74.028
     - 110.992
   * - east
     - ``copy_b_*`` lane 1
     - 386
     - M4, M6
     - 123.516
     - 160.464
   * - east
     - ``copy_a_*`` lane 1
     - 386
     - M4, M6
     - 162.588
     - 199.568
   * - south
     - ``scan_b_in``, ``scan_b_out``
     - 22
     - M5
     - 108.252
     - 118.332
   * - south
     - ``test_b_open``, ``mbist_mode``, ``test_mode``, ``scan_en``, ``clk``, ``rst_n``
     - 6
     - M5
     - 126.108
     - 128.508
   * - south
     - ``scan_ao_in``, ``scan_ao_out``
     - 24
     - M5
     - 141.708
     - 152.748
   * - south
     - AHB-Lite, with ``hclk``, ``hresetn`` and ``scan_h_*``
     - 103
     - M5
     - 160.716
     - 209.676

Each copy lane's group holds ``copy_p_ready[k]``, ``copy_p_valid[k]`` and the
lane's 384 data bits, handle bits lowest, beside the lane's bitmap bank. The
full map, one row per bus with its bit range, layers, span and steps, is
printed from the abstract by::

   make pin-map

which runs ``scripts/pin_map.py`` on ``views/smilax_bie.lef`` with no option,
with ``--summary`` and with ``--bumps`` (``PIN_MAP_LEF`` names another abstract). The script fails on an abstract without pins or with a PIN block
that it cannot read.

Port budgets
~~~~~~~~~~~~

Each port's budget is the delay outside the block, counted from the mean clock
arrival at the block's registers (see Clocks). The minimum delay outside is 0
for every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - ``desc_*`` (west)
     - ``clk``
     - 340 ps
   * - ``copy_*`` (east)
     - ``clk``
     - 420 ps
   * - AHB-Lite, ``hresetn``
     - ``hclk``
     - 1.1 ns
   * - test pins, ``scan_ao_*``, ``scan_b_*``, ``rst_n``
     - ``clk``
     - 420 ps, 3 ns in ``shift``
   * - ``scan_h_*``
     - ``hclk``
     - 420 ps, 3 ns in ``shift``

``rst_n`` and ``hresetn`` count from the ideal clock edge instead, and inside the
block each is held to one period of its clock. The views assume a BUFx2 driver
on every input and loads of 2 fF on ``desc_*_ready``, 6 fF on the copy outputs
and 4 fF on the AHB and scan outputs.

Clocks
------

``clk`` (840 ps) and ``hclk`` (2.5 ns) are asynchronous to each other. The port
budgets assume that the top's registers at the other end of each port are
clocked at the same time as the block's own. The top must therefore deliver
``clk`` and ``hclk`` to the block's pins early by the block's insertion delay,
the mean clock arrival at its registers:

.. list-table:: Mean clock arrival at the block's registers, sign-off of layout r27
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 297.3 ps
     - 230.0 ps
     - 194.3 ps
   * - ``hclk``
     - 80.8 ps
     - 58.5 ps
     - 46.7 ps

The arrival is midway between early and late, with the 5% derate, and leaves
out the SRAMs' clock pins. The port registers lie within 8.5 ps of the mean
at SS and 12.8 ps at FF. The SDC views name as reference the register nearest
the mean (``u_pipe_a.g_lane[0].u_lane.output_header[2][56]$_DFFE_PP_/CLK`` for ``clk``),
and the Liberty views carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, on which a top-level tree
builder can balance the block's pins. Any error in the top's balance comes off
the port budgets one for one.

Resets
~~~~~~

Both resets are asserted asynchronously and released inside the block through
its own synchronizers, so the top may release them at any time and in either
order. The AHB interconnect must drive ``hready`` from the subordinate that
owns the current data phase, and high while no subordinate does. The block
holds ``hreadyout`` low while its AHB domain is in reset.

Routing over the block
----------------------

The block routes on M1 to M7, and M8 and M9 carry only power. Ten vertical
bands on M7, each 130 tracks (8.32 um) wide every 390 tracks (24.96 um) from
x = 12.48 um, hold no shape of the block and are open in the abstract for the
top's routes. They take a third of the M7 tracks (31.6%). M1 to M6 are closed
to the top everywhere: the abstract obstructs them whole and opens each layer
only around the signal pins on it, from the pin out to the die edge, so the
top's router reaches a pin from outside the block and never crosses it below
M7.

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - band
     - x (um)
   * - 1
     - 12.48 to 20.80
     - 6
     - 137.28 to 145.60
   * - 2
     - 37.44 to 45.76
     - 7
     - 162.24 to 170.56
   * - 3
     - 62.40 to 70.72
     - 8
     - 187.20 to 195.52
   * - 4
     - 87.36 to 95.68
     - 9
     - 212.16 to 220.48
   * - 5
     - 112.32 to 120.64
     - 10
     - 237.12 to 245.44

Supplies and bumps
------------------

VDD and VDD_SW are both 0.7 V over a common VSS. The block holds no power
switch, since VDD_SW is switched on the board. The block takes power through
40 bumps, each a 16 um pad over its net's M9 straps, which the abstract gives
as the M9 pins of VDD, VDD_SW and VSS. Power bumps stand on a 50 um grid, and
VSS bumps on the same grid offset by 25 um both ways. A power bump over the
fence feeds VDD_SW, every other one VDD. The VSS rows and columns run along the
fence's north and east edges, so no power bump straddles the fence.

.. list-table:: Bump centres of the abstract of layouts r27, r28 and r30 (``scripts/pin_map.py --bumps``)
   :header-rows: 1

   * - y (um)
     - net
     - x (um)
   * - 14.81, 64.81, 114.81, 164.81
     - VDD_SW
     - 52.602, 102.602
   * - 14.81, 64.81, 114.81, 164.81
     - VDD
     - 152.602, 202.602, 252.602
   * - 39.81, 89.81, 139.81, 189.81
     - VSS
     - 27.602, 77.602, 127.602, 177.602, 227.602

That makes 8 VDD_SW, 12 VDD and 20 VSS bumps. In each of the eight placements
the chip's bump grid must put a bump of the same net over every one of these
centres.

The block takes 2.4% of the supply as static drop from its bumps to its cells
at peak power, and 3% at 1.25 times peak. The package and the chip's own grid
above the bumps come on top of that share. Sign-off's drop analysis of layout
r27 on its peak workload (both pipes at line rate, every lane emitting) gives:

.. list-table::
   :header-rows: 1

   * - net
     - at peak
     - at 1.25 times peak
   * - VDD
     - 1.21%
     - 1.51% (10.59 mV)
   * - VDD_SW
     - 0.99%
     - 1.24% (8.67 mV)
   * - VSS
     - 1.12%
     - 1.40% (9.81 mV)

The block draws 131.0 mW at TT on that workload, 101.7 mW of it in the SRAMs.

Power sequence
--------------

VDD must be up whenever VDD_SW is, since the power states of the UPF allow
pipe B on or off only with VDD on. At power-on:

#. Hold ``rst_n`` and ``hresetn`` low, and ``test_mode``, ``scan_en``,
   ``mbist_mode`` and ``test_b_open`` low, while VDD comes up. The clamp
   register resets to closed, so every pipe-B output reads 0 whatever VDD_SW
   does.
#. Start ``clk`` and ``hclk`` and release both resets. Pipe B is in ``OFF``.
#. To run pipe B, the board brings VDD_SW up, if it is not up yet, and only
   then software sets ``POWER_CTRL.ON``. The sequencer passes ``START`` and
   ``OPEN`` in 10 cycles and reaches ``RUN``, where ``POWER_STATUS`` bit 0 reads 1.
#. Software loads pipe B's tables, which VDD_SW lost, and sets ``PIPE_ENABLE``
   bit 1.

To turn pipe B off:

#. Software clears ``POWER_CTRL.ON``. Pipe B drains its packets, and software
   sets ``FORCE`` if the buffer manager does not take the copies.
#. Software waits until ``POWER_STATUS`` bits 7:4 read 0 (``OFF``). Bit 0 alone is
   not enough, because it is also 0 in ``DRAIN``, ``STOP`` and ``ISOLATE``.
#. The board may then remove VDD_SW. ``test_b_open`` must be held low while
   VDD_SW is off.

The board may remove VDD_SW only while the sequencer is in ``OFF``, and must
restore it before software sets ``POWER_CTRL.ON``. Asserting ``rst_n`` also
returns pipe B to ``OFF`` and closes the clamps at once, so at power-off of the
chip ``rst_n`` is asserted first, then VDD_SW is removed, and VDD last.

Test
----

The test pins are static in each mode except ``scan_en`` in ``shift``:

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``func_b_off``
     - ``shift``
     - ``mbist``
   * - ``test_mode``
     - 0
     - 0
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 0
     - 1 to shift, 0 to capture
     - 0
   * - ``mbist_mode``
     - 0
     - 0
     - 0
     - 1
   * - ``test_b_open``
     - 0
     - 0
     - 1 to scan pipe B alone, 0 while VDD_SW is off
     - 0
   * - ``scan_ao_in``, ``scan_b_in``, ``scan_h_in``
     - 0
     - 0
     - tester
     - 0

The constraints hold ``test_mode``, ``mbist_mode`` and, outside ``shift``,
``scan_en`` by case analysis. In ``shift`` they leave ``scan_en`` to the timer,
so shift, the scan-enable tree and capture are all timed at 100 MHz on both
clocks. ``test_b_open`` and the scan inputs are held in no mode and are timed
as ports. Where ``test_mode`` is 0 they have no effect, and the top ties them
to 0. ``mbist_mode`` and ``test_mode`` change only while
``rst_n`` is asserted or both pipes are idle.

Scan
~~~~

Each scan island has its own chains: 12 always-on chains on ``scan_ao_*``
(``clk``, pipe A included) of 484 or 485 flops, 11 pipe-B chains on ``scan_b_*``
(``clk``) of 485 or 486, and one AHB chain on ``scan_h_*`` (``hclk``) of 114.
Scan flops invert, so a chain of odd length delivers its pattern inverted. The
scan outputs read 0 while ``test_mode`` is 0. Pipe B can be scanned alone with
``test_mode`` and ``test_b_open`` high, without running the always-on functional
logic. The chain list gives each chain's ports, length and inversions.

Memory test
~~~~~~~~~~~

Each pipe has a March C- engine for its five SRAMs, run through AHB-Lite:

#. With ``rst_n`` asserted or both pipes idle, set ``mbist_mode`` to 1, with
   ``test_mode`` and ``scan_en`` at 0. The descriptor links then stay not
   ready, and accesses to the pipe blocks answer ERROR, except a table access
   whose SRAM cycle came before the rise.
#. To test pipe B, bring it to ``RUN`` as in Power sequence. Clearing
   ``POWER_CTRL.ON`` cuts a memory test of pipe B, since ``DRAIN`` does not
   wait for it. Pipe B's status bits then read 0.
#. Write ``BIST_CTRL``: bit 0 starts pipe A, bit 1 pipe B. The write answers
   ERROR outside ``mbist``, and for pipe B while it is not in ``RUN``.
#. The write clears the named pipe's done, pass and failing bits in the cycle
   it is taken. If that pipe's test is still running, the write restarts it.
   The bits stay clear until the test ends, so ``BIST_STATUS`` is valid in
   every cycle.
#. Poll ``BIST_STATUS`` until done is set (bit 0 for A, bit 2 for B). A test
   takes 20,484 core cycles from the cycle the write is taken to done (17.2 us
   at 840 ps), as the bench checks from the ports. Pass is bit 1 for A and bit 3 for B. Bits 12:8 (A) and 20:16 (B)
   mark failing SRAMs: 0 flow, 1 set list, 2 BIFT, 3 and 4 the bitmap banks of
   lanes 0 and 1.
#. Leave ``mbist`` with ``rst_n`` asserted or both pipes idle, and reload the
   tables, which the test overwrote.

Pipe B's status bits read 0 while pipe B is not in ``RUN``.

Estimates
---------

The SRAMs have timing views at the typical corner only, which the constraints
derate by 10% each way at every corner, and their power comes from the
specification's figure per macro. Every figure that rests on them is an
estimate: the timing of paths through the SRAMs, and of the Liberty views'
arcs that such paths reach, the power and the static drop above, and so the
drop's share of the chip's budget.

Views
-----

``make signoff`` rebuilds every view from a clean checkout, and, after
``signoff run signoff/smilax_bie_std.toml --only parasitics --out build/signoff/views_std``,
``make layout-std-views`` writes them again from the routed layout in
``build/layout``. They land in ``build/views_std``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS, every row filled with filler, decap and tap cells
     - ``smilax_bie.gds``
   * - abstract, with M1 to M6 obstructed but at the signal pins, the M7 bands open and the M9 supply pins
     - ``smilax_bie.lef`` (committed as ``views/smilax_bie.lef``)
   * - timing at SS, TT and FF, each on sign-off's extraction of that corner
     - ``smilax_bie_ss.lib``, ``smilax_bie_tt.lib``, ``smilax_bie_ff.lib`` (committed in ``views/``)
   * - final netlist, with the scan chains
     - ``smilax_bie.v``
   * - parasitics of each corner
     - ``smilax_bie_ss.spef``, ``smilax_bie_tt.spef``, ``smilax_bie_ff.spef``
   * - constraints of each mode, with the built clock tree
     - ``smilax_bie.func.sdc``, ``smilax_bie.func_b_off.sdc``, ``smilax_bie.shift.sdc``, ``smilax_bie.mbist.sdc``
   * - power intent
     - ``smilax_bie.upf``
   * - scan chains (chain, port pair, length, inversions) and their order
     - ``smilax_bie.scan_chains.csv``, ``smilax_bie.scan_order.csv``
   * - drop maps at 1.25 times peak
     - ``ir_VDD.png``, ``ir_VDD_SW.png``, ``ir_VSS.png``

The committed views in ``views/`` are the standard part's hand-off, made from
layout r27. The abstract's pins, supply pins and metal obstructions are those
of layout r10 line for line, and only its threshold implant shapes follow
r27's own cells. Releases 1.0 and 1.1 keep their own views in
``release/1.0/views`` and ``release/1.1/views``, where their own sign-off
configurations read them.

The views are read back as the top reads them by ``make layout-views-check``
(the abstract with the kit's technology LEF, each timing view into the timer,
against the final netlist's ports), and sign-off proves the committed abstract
and timing views equal to the ones each build makes. The kit has no metal fill
rules and the flow adds no metal fill. Sign-off extracts the kit with one set
of rules, so the three SPEFs are equal and the corners differ in the cells'
libraries alone. The timing views carry the functional arcs only. The top times
a mode with pipe B off on the ``func`` views, with case analysis 0 on
``copy_b_valid``, ``copy_b_data`` and ``desc_b_ready``, which the clamps hold
(``views/README.md`` gives the comparison behind that rule).

Two speed bins
--------------

The chip takes the block in one slot in two bins. Layout r27 is the standard
part, at 1.19 GHz (840 ps), and layout r28 the fast part, at 1.25 GHz
(800 ps), with the same function and registers. Each is laid out from its own
synthesis in the same outline, with the same ports, pins, pin order, bumps,
M7 bands and supply pins, which sign-off's ``[frozen]`` checks of
``signoff/smilax_bie_std.toml`` and ``signoff/smilax_bie_fast.toml`` hold
against r10. The pin and bump tables above hold for both.

.. list-table::
   :header-rows: 1

   * - bin
     - release, layout
     - committed views
     - built views
   * - standard, 1.19 GHz
     - 1.6, r27
     - ``views/``
     - ``build/views_std``
   * - fast, 1.25 GHz
     - 1.6, r28
     - ``views/fast/``
     - ``build/views_fast``

A top level of the fast bin reads the fast part's abstract, timing views and
constraints (``clk`` at 800 ps; ``hclk`` at 400 MHz and scan shift at 100 MHz
as before) and nothing of the standard part's: the two parts' cells, trees and
wires differ, so their timing arcs, netlist, GDS, SPEFs and scan chain order
differ too (24 chains in both, of up to 486 flops). The port budgets
are the same in absolute terms, 340 ps on the west edge, 420 ps on the east
and 1.1 ns on AHB-Lite, so the classifier and the buffer manager keep their
own delays and the block's share shrinks by the 40 ps of the period. Figures
of the fast part, from the sign-off of r28: setup +25.2 ps at SS, hold
+10.0 ps at FF, port registers within 12.7 ps of the mean arrival, clock slew
25.9 ps, power 134.1 mW at TT on the workload, static drop at 1.25 times peak
1.63%, 1.45% and 1.52% on VDD, VDD_SW and VSS with every current 1.05 times
for the SRAMs' power at the faster clock. Each part carries its own 47 spare
groups, placed by its flow, for metal fixes of its own.


Three-lane derivative
---------------------

The three-lane derivative is a block of its own for line cards of large BIER
domains, with the same name ``smilax_bie`` and release 1.2's function, clocks,
modes, power domains and port budgets. Each pipe has three copy lanes, so the
block emits up to six copies a cycle, and six SRAMs. Its outline is 307.638 x
237.060 um (Smilax-BIE plan, section RTL freeze of the derivative), with pipe B
in the west half on VDD_SW and the clamp column east of the fence as in release
1.2. The chip integrates it as it integrates release 1.2, and what this section
does not name is as described above. Its ports and registers are given in
Smilax-BIE interface, section Three-lane derivative.

The derivative's figures come from layout r29, release 1.6, which replaces
r21 on the outline above (Smilax-BIE plan, section Closure of the derivative),
and sign-off's timing, drop and power analyses of it in the working build at
commit 04f3882, unless another run is named.

.. image:: ../runs/lanes3/layout_labelled.png
   :width: 800

The picture is of layout r29. The clamps of each pipe-B copy lane stand in a
region of the clamp column level with that lane's pins (lane 0 to 2), so that
the lane's bus crosses pipe A straight. The other clamps and pipe B's clock
gate fill the rest of the column.

Ports of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - release 1.2
     - derivative
     - function
   * - ``copy_p_valid``, ``copy_p_ready``
     - out, in
     - ``[1:0]``
     - ``[2:0]``
     - copy handshake of lanes 0 to 2
   * - ``copy_p_data``
     - out
     - ``[767:0]``
     - ``[1151:0]``
     - lane k in bits 384k+383 to 384k
   * - ``scan_ao_in``, ``scan_ao_out``
     - in, out
     - ``[11:0]``
     - ``[17:0]``
     - 18 always-on chains on ``clk``, pipe A included
   * - ``scan_b_in``, ``scan_b_out``
     - in, out
     - ``[10:0]``
     - ``[16:0]``
     - 17 pipe-B chains on ``clk``, ``scan_b_out`` clamped

The other ports are release 1.2's. The AHB domain keeps its one chain on
``scan_h_in`` and ``scan_h_out``.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins follow release 1.2's pattern: M4 and M6 in turn at 0.096 um on the
west and east edges, M5 at 0.480 um on the south edge, every pin 0.4 um deep,
none on the north edge. The east edge carries 2,316 copy pins in six groups of
386, one per lane, each 37.06 um high. The groups are stacked from the top,
0.8 um apart, each within the height of its lane's bitmap bank, and take 222.3
um of the edge. From the top they run A1, B1, A2, B2, A0, B0. Inside a group the
order is release 1.2's, ``copy_p_ready[k]`` and ``copy_p_valid[k]`` lowest and
then the lane's data bits, handle bits first.

.. list-table:: Pin groups of the derivative, in order along each edge
   :header-rows: 1

   * - edge
     - group
     - pins
     - layers
   * - west, from the bottom
     - ``desc_b_*``, then ``desc_a_*`` above the fence
     - 76 each
     - M4, M6
   * - east, from the bottom
     - ``copy_b_*`` lane 0, ``copy_a_*`` lane 0, ``copy_b_*`` lane 2,
       ``copy_a_*`` lane 2, ``copy_b_*`` lane 1, ``copy_a_*`` lane 1
     - 386 each
     - M4, M6
   * - south, from the west
     - ``scan_b_in``, ``scan_b_out``
     - 34
     - M5
   * - south
     - ``test_b_open``, ``mbist_mode``, ``test_mode``, ``scan_en``, ``clk``, ``rst_n``
     - 6
     - M5
   * - south
     - ``scan_ao_in``, ``scan_ao_out``
     - 36
     - M5
   * - south
     - AHB-Lite, with ``hclk``, ``hresetn`` and ``scan_h_*``
     - 103
     - M5

The coordinates move with the outline, so they are taken from the derivative's
own abstract::

   make pin-map PIN_MAP_LEF=views/lanes3/smilax_bie.lef

which prints the map by bus, the groups with their spans and the bump centres.

Software and the bus
~~~~~~~~~~~~~~~~~~~~

- ``ID`` reads 0x5B1E0103, from which software tells the derivative.
- Bitmap bank 2 is at pipe offsets 0xA000 to 0xBFFF, below banks 0 and 1 at
  0xC000 and 0xE000. ``haddr`` stays 18 bits, so the chip's AHB decode is
  release 1.2's.
- ``hrdata`` is 0 in the OKAY cycle of a table write (pipe offsets 0x4000 and
  up). In the other cycles of a write it has no defined value and can show the
  data of the transfer before.
- A table write cut by a core reset can answer ERROR although pipe A's SRAM
  holds the new entry (review row R38). The write is performed once, before
  the reset, and never replayed. Software that sees ERROR on a table write
  around an assertion of ``rst_n`` writes the entry again (Smilax-BIE
  interface, section Resets). Every release behaves so, and the derivative
  keeps release 1.2's bridge.
- ``BIST_STATUS`` marks failing SRAMs in bits 13:8 (A) and 21:16 (B): 0 flow,
  1 set list, 2 BIFT, 3 to 5 the bitmap banks of lanes 0 to 2. The memory test
  covers the six SRAMs of each named pipe and still takes about 20,500 core
  cycles. Software that loads the tables after power-up, after the memory
  test or after pipe B's power-on loads bank 2 as well.

Rate
~~~~

A pipe takes a descriptor at most every second cycle and emits up to three
copies a cycle, so the buffer manager must be able to take a copy on each of
the six lanes in every cycle to keep line rate. With ``copy_p_ready`` held
high, a stream of packets whose lists have n sets, up to eight, in W =
ceil(n/4) words with at most L on one lane, runs at one packet every

   max(2, W, L)

cycles. Lists of up to six sets with at most two per lane therefore run at
line rate. The interface's table gives the cost of other lists, and of a
set-list access at full load (Smilax-BIE interface, section Three-lane
derivative). The first copy of a descriptor in an idle pipe still leaves in
cycle 8.

Port budgets and clocks
~~~~~~~~~~~~~~~~~~~~~~~

The derivative is timed with release 1.2's constraint files for the four modes,
whose port delays are set by port name. Its budgets, clocks, drivers and
loads are therefore those of section Port budgets. ``copy_p_valid``,
``copy_p_ready``, ``copy_p_data``, ``scan_ao_*`` and ``scan_b_*`` differ from
release 1.2's only in width and keep their budgets (420 ps on the copy ports,
420 ps and 3 ns in ``shift`` on the scan ports) and loads.

The clock tree is the derivative's own, so the top must deliver the clocks
early by the derivative's insertion delay, not release 1.2's:

.. list-table:: Mean clock arrival at the derivative's registers (layout r29, sign-off)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 355.6 ps
     - 267.0 ps
     - 216.7 ps
   * - ``hclk``
     - 96.1 ps
     - 71.8 ps
     - 57.8 ps

The port registers lie within 16.4 ps of the mean at FF, and the clock slew is
25.0 ps at TT (layout r29). The derivative's views carry their own reference
register and clock-tree arcs.

The M7 bands follow release 1.2's pattern from x = 12.48 um, and the wider
outline holds twelve of them. Bands 1 to 10 are those of the table in Routing
over the block, band 11 is at 262.08 to 270.40 um and band 12 at 287.04 to
295.36 um. They take 32.5% of the M7 tracks (layout r29, 1,560 of 4,807).

Supplies and bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Supplies, bump pads and the bump rule are release 1.2's (section Supplies
and bumps). The grid is set from the fence's north and east edges, so the
centres differ from release 1.2's and are printed by ``make pin-map`` as
above. The block has 49 bumps, 12 VDD_SW, 12 VDD and 25 VSS (layout r29). The
VSS bumps on the fence's north edge stand on ground straps carried up under
their whole pad, since pipe B's straps stop below the north channel.

The drop budget is release 1.2's. Sign-off's drop analysis on the bench's
workload (both pipes at line rate with six sets a packet, every lane emitting)
and our drop maps at 1.25 times peak give:

.. list-table:: Static drop of the derivative (layout r29)
   :header-rows: 1

   * - net
     - at the workload
     - at 1.25 times peak
   * - VDD
     - 1.49%
     - 1.86%
   * - VDD_SW
     - 1.15%
     - 1.43%
   * - VSS
     - 1.48%
     - 1.84%

The block draws 177.5 mW at TT on that workload, 133.0 mW of it in the twelve
SRAMs (layout r29; the SRAMs' power is the specification's, an estimate). The drop maps are ``runs/lanes3/ir_VDD.png``,
``ir_VDD_SW.png`` and ``ir_VSS.png``. The power sequence and the test modes
are those of release 1.2.

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative has 18 always-on chains on ``scan_ao_*`` (``clk``, pipe A
included) and 17 pipe-B chains on ``scan_b_*`` (``clk``), of 484 and 485 flops,
and one AHB chain on ``scan_h_*`` (``hclk``) of 114 (layout r29). Scan flops
invert as before, and the chain list of the views gives each chain's ports,
length and inversions.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

None of release 1.2's views serves the derivative. Its abstract and timing
views are committed in ``views/lanes3/`` (``smilax_bie.lef``,
``smilax_bie_ss.lib``, ``smilax_bie_tt.lib``, ``smilax_bie_ff.lib``). After
``signoff run signoff/smilax_bie_lanes3.toml --only parasitics --out
build/signoff/views_lanes3``, ``make layout-lanes3-views`` writes every view
of the derivative's routed layout into ``build/views_lanes3``, with the same
file names as ``build/views``: the netlist with the scan chains, the SPEF of
each corner, the SDC of each mode, the GDS, the UPF and the scan chain lists.
Sign-off of the derivative proves the committed abstract and timing views
equal to the ones each build makes. The rule for timing a mode with pipe B off
on the ``func`` views holds as for release 1.2.

Low-power part
--------------

The low-power part takes release 1.2's slot for line cards whose
package power limits how many engines they run. It has release 1.2's
function, registers and bus map, and the same ports, pins, pin order,
outline, bumps, M7 bands, supply pins, clocks, modes, port budgets and scan
ports, which sign-off's ``[frozen]`` check of ``signoff/smilax_bie_lp.toml``
holds against r10. The pin, bump and port-budget tables above hold for it,
and the chip integrates it as it integrates release 1.2. Its figures come
from layout r30, release 1.6, and its whole sign-off in the working build at
commit 04f3882.

The part saves power by clock gating. Each SRAM is clocked only in cycles
that read or write it, and 168 gates stop the clock of 8,488 of the 11,283
flip-flops while their registers hold. Nothing else changes for the chip,
and software sees no difference.

.. list-table::
   :header-rows: 1

   * - figure
     - standard part (r27)
     - low-power part (r30)
   * - power at TT on the workload
     - 131.0 mW
     - 95.9 mW
   * - of it in the SRAMs (specification's figure, clock pins, other pins)
     - 101.7 mW
     - 79.9 mW
   * - clock tree and gates
     - 7.7 mW
     - 4.9 mW
   * - setup at SS, hold at FF
     - +46.7 ps, +10.2 ps
     - +25.1 ps, +10.0 ps
   * - port registers from the mean clock arrival
     - 12.8 ps
     - 18.6 ps (bar 42 ps)
   * - register clock latency at SS, mean
     - 297 ps
     - 290 ps
   * - static drop at 1.25 times peak, worst rail
     - 1.51% (VDD)
     - 1.65% (VSS)

The port budgets count from the registers' mean clock arrival, so the
low-power part's own tree is no concern of a top level that times the block
from its views. A top level that balances its own tree to the block's clock
pin must take the latency from the low-power part's views, not from the
standard part's.

Idle power was not measured. With no descriptor in flight every SRAM gate is
shut and the gated registers hold, so the clock reaches only the ungated
flip-flops (2,795, most of them the lane header stages, the descriptor link
registers, the output read pointers and the walker's queue), their tree, and
the gates themselves. The SRAMs' own figures of the specification, 68 mW,
do not depend on the clock and stay.

Test
~~~~

Every new gate takes ``scan_en`` on its test enable, so every gate is open
while ``scan_en`` is high and a shift moves every chain as in release 1.2.
In capture, with ``scan_en`` low, each gate is opened by its functional
enable, latched while the clock is low, so a capture cycle loads a gated
register only where the loaded pattern opens its gate; ATPG must model the
gates as the kit's integrated clock gates, with their enable and test enable
pins. The SRAM gates behave the same way, so an SRAM is written or read in
capture only where its wrapper's enable is set. Pipe B's power gate keeps
``test_mode`` on its test enable. The chains are those of release 1.2's
count, 12 always-on, 11 pipe-B and the AHB chain, of 484 to 486 flops and 114
(layout r30), and their order is the part's own; the chain list of its views
gives each chain's ports, length and inversions. Memory test runs as in
release 1.2, with the gates opened by the wrappers' enables.

Views of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its abstract and timing views are committed in ``views/lp/``. After
``signoff run signoff/smilax_bie_lp.toml --only parasitics --out
build/signoff/views_lp``, ``make layout-lp-views`` writes every view of the
part's routed layout into ``build/views_lp``, with the file names of
``build/views``: netlist with the scan chains, SPEF of each corner, SDC of
each mode, GDS, UPF and the chain lists. Sign-off of the part proves the
committed views equal to those each build makes. The rule for timing a mode
with pipe B off on the ``func`` views holds as for release 1.2.
