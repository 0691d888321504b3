Layouts r22 to r26: the low-power part
======================================

Runs r22 to r26 lay out release 1.5's low-power part (variant ``lp``): release
1.2's RTL with the SRAM clock gates of ``lp/lp.patch`` and 174 register gates
that synthesis infers (27,790 cells, 8,626 of 11,283 flops behind a new gate),
on release 1.0's floorplan and pins in r10's outline, with release 1.1's 48
spare groups placed by the flow. Every run was built with the steps of ``make
lp-pass`` on 8 threads; r23 to r26 start again from the tree stage of r22's
placement, which they share. The plan's sections Low-power part and Closure of
the low-power part give the reasons; this record gives the figures.

.. list-table::
   :header-rows: 1

   * - stage
     - r22
     - r26
   * - placed and repaired (3_6), ideal clocks
     - +39.7 ps, none short; 51% of the core
     - the same placement
   * - tree (4_1)
     - 10 SRAM gates off the tree, sized to ICGx8DC
     - the same, 126 pipe-B clock buffers moved into the fence, 4,693 hold
       buffers
   * - global route (5_1), flow's estimate
     - -6.9 ps, 8 endpoints short (``copy_b_data``, ``copy_*_ready``)
     - -22.9 ps, 11 short (``copy_b_data``); 882,008 um; 2,589 gcell edges
       over the reserve, none over capacity
   * - repair on sign-off's parasitics
     - setup -0.8 ps and hold +4.3 ps at its start
     - setup +22.1 ps and hold -9.1 ps at its start, 134 nets routed again
   * - sign-off ``slack``
     - setup +2.4 ps, hold +10.0 ps
     - setup +23.9 ps, hold +9.3, +15.8 and +10.1 ps at SS, TT and FF
   * - sign-off ``ir``
     - VDD 4.50% at ``clkbuf_leaf_53__12583_`` (4.5, 47.3 um): fails
     - 1.68% (VDD_SW), passes
   * - power at TT on the workload
     - 96.37 mW
     - 96.27 mW

Pipe-B clock branches
---------------------

r22's whole sign-off failed only ``ir`` (and ``record``, which had no row).
The tree builder had placed 68 leaf buffers that drive pipe-B gates alone
outside the fence, on the strips west and north of it and in the clamp
column, on VDD. One BUFx12f on the west strip, which drives the gate of pipe
B's table port, dropped 31.5 mV. We tried three ways of bringing such
buffers into pipe B:

.. list-table::
   :header-rows: 1

   * - run
     - move
     - result
   * - r23
     - leaves to the middle of their loads, after the tree stage's repair
     - 68 moved; sign-off setup -0.35 ps at ``desc_b_valid`` to pipe B's
       drain marker; ``ir`` 2.71% at ``clkbuf_5_0__f__12583_``, one level up
   * - r24
     - every level to the middle of its loads, after the repair; repair
       margin 20 ps
     - 126 moved; global route -73.8 ps at ``desc_b_valid`` and
       ``copy_b_ready`` into pipe B, whose tree came 74 ps shorter against
       the port budgets; stopped after the repair
   * - r25
     - every level to the nearest point inside the fence, after the repair
     - global route -42.4 ps at ``copy_b_data``; stopped at global route
   * - r26
     - the same, ahead of the tree stage's repair
     - global route -22.9 ps; SIGNOFF PASS

The move of r26 keeps pipe B's branches where the tree builder balanced them,
and the repair then sees them where they stay. Setup on the routed layout came
to +22.1 ps by sign-off's extraction, with 9.1 ps of hold missed at SS, which
the repair closed.

Sign-off and own runs
---------------------

The whole ``signoff run signoff/smilax_bie_lp.toml --record`` on r26 in the
working build at commit 17134f8 ended in SIGNOFF PASS, 30 checks, with the
power goal (96.274 mW, at most 118.0)::

  PASS  slack        96 of 96 items passed, 179 s
  PASS  power        4 of 4 items passed, 487 s
  PASS  ir           3 of 3 items passed, 750 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... power_mw=96.274 period_ns=0.84 setup_slack_ns=0.023891 hold_slack_ns=0.009287 ...
  SIGNOFF PASS smilax_bie_lp: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - target
     - r10
     - r26
   * - setup at SS, every mode
     - +13.2 ps
     - +23.9 ps (``copy`` and ``desc`` port classes of pipe B)
   * - hold at SS, TT, FF
     - +25.0, +15.5, +8.0 ps
     - +9.3, +15.8, +10.1 ps
   * - port registers near the mean arrival (bar 42 ps)
     - 14.5 ps
     - 38.5 ps
   * - clock slew (bar 60 ps)
     - 45.9 ps
     - 25.8 ps
   * - registers' mean clock arrival at SS
     - 401.8 ps
     - 552.8 ps
   * - power at TT, workload
     - 131.4 mW
     - 96.27 mW
   * - static drop at the workload, worst rail
     - 1.40% at 1.25 times
     - 1.68% (VDD_SW), 2.11% at 1.25 times
   * - wire
     - 776,546 um
     - 781,519 um
   * - hold buffers in front of the 1,400 SRAM inputs
     - 46
     - 113

Our own runs on r26 (``make netsim check-targets spare-groups
LAYOUT_VARIANT=lp``, ``make ir-maps``, ``make power-report``) passed: the
functional, shift, power-on, reset and memory-test netlist runs, the scan
shift of all 24 chains (484 to 486 flops, AHB 113) with every gate open, the
target check (utilization 51.9%, SLVT 14.0% of 43,299 cells, outline, bumps,
M7 bands, 826 clamps, pipe-B region), 48 spare groups of 480 cells
(``lp/spare_groups.csv``) and the drop maps (``lp/ir_*.png``: 1.11% VDD,
2.11% VDD_SW, 1.55% VSS at 1.25 times). ``lp/power_classes.csv`` and
``lp/power_units.csv`` hold the power by class and unit of r26,
``lp/power_r10_*.csv`` those of r10 rebuilt at commit 2941a0e.

Not checked here: power at a sustained line rate, which no bench run holds;
SRAM figures remain the specification's estimates.
