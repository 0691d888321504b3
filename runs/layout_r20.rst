Layout r20: the derivative's first full pass on the frozen RTL
==============================================================

Run r20 is r18's floorplan and flow on the netlist of the derivative's frozen
RTL (commit 985337e): the walker with its five-word buffer, 62,740 cells and
17,080 registers at synthesis. It was built with the steps of ``make
lanes3-pass`` on 8 threads, from synthesis through placement, tree, global and
detailed route, GDS, sign-off's extraction and the repair on it, to the
pictures ``lanes3/layout_final.png`` and ``lanes3/layout_routed.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placed and repaired (3_6), ideal clocks, OCV, uncertainty
     - WNS -0.17 ps, TNS -0.17 ps (bar -42 ps)
   * - tree (4_1)
     - 1,915 buffers and 903 hold buffers by the stage's repair
   * - global route (5_1)
     - 1,293,158 um; 350 gcell edges over the reserve, none over full capacity
   * - detailed route (5_2)
     - 1,114,971 um, 0 violations
   * - final report (6), before the repair
     - worst slack +17.6 ps, TNS 0
   * - repair on sign-off's parasitics (7)
     - 26 hold buffers, 4 slew fixes, 54 nets routed again, 0 violations
   * - final layout
     - 75,192 standard cells (11,676.0 um2) and 12 SRAMs (25,638.7 um2), 54.9%
       of the core; 36 scan chains, at most 485 flops

The chain count and lengths are those of ``scan_chains.txt``: 18 always-on
chains of 484 and 485 flops, 17 pipe-B chains of 484 and 485, and one AHB
chain of 113.

Sign-off
--------

The whole sign-off ran on r20 in every mode (``signoff run
signoff/smilax_bie_lanes3.toml --record``, working build of the patch at
985337e) and passed::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        96 of 96 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       32 of 32 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS smilax_bie_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass setup/func/SS 0.034649 ns (at least 0), copy_a_ready[2] to u_pipe_a.g_lane[2].u_lane.credit[1]$_SDFF_PP1_/D
   pass output_setup/func/SS 0.079077 ns (at least 0), u_pipe_b.g_lane[2].u_lane.output_row[1][100]$_DFFE_PP_/QN to copy_b_data[900]
   pass hold/func/FF 0.010054 ns (at least 0), u_pipe_b.g_lane[2].u_lane.output_header[1][11]$_DFFE_PP_/QN to ...
   pass drop/VDD 1.255 % (at most 2.4), 8.78 mV at u_pipe_a.u_bift.u_sram.u_ram (216.724, 44.928)
   pass drop/VSS 1.496 % (at most 2.4), 10.5 mV at clkbuf_6_25__f__018887_ (123.12, 215.46)
   pass all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (layout checks only)
     - r20
   * - setup slack, every mode, SS
     - +30.9 ps
     - +34.6 ps
   * - hold slack at SS, TT, FF
     - +10.0 ps worst
     - +26.8, +15.5, +10.1 ps
   * - port skew, clock slew
     - passed
     - 16.2 ps at FF, 26.6 ps at TT
   * - drop at the workload, VDD, VDD_SW, VSS
     - passed
     - 1.26%, 1.14%, 1.50%
   * - power at TT
     - 176.5 mW
     - 177.2 mW, of it 133.0 mW in the SRAMs
   * - synthesized cells
     - 60,923
     - 62,728
   * - wire
     - 1,119,300 um
     - 1,115,060 um

The deck judged 144 of the die's 720 windows. The mutant draw caught 29 of
30 and 18 of 20; its survivors were not examined in this run.

Own checks
----------

- Drop maps at 1.25 times the workload's peak with twelve SRAMs (``make
  ir-maps`` on sign-off's drop of r20, ``lanes3/ir_*.png``): 1.57% on VDD,
  1.42% on VDD_SW and 1.87% on VSS, against the 3% of the specification.
- Target check (``make check-targets LAYOUT_VARIANT=lanes3``): SLVT 11.6% of
  75,192 cells, outline 1.298:1, bumps, the M7 reservation (33.3% of the
  tracks, no wire of ours in them), 1,219 clamps, the pipe-B region and the
  added cells pass; utilization fails at 54.9% against 50% to 54%, since r20
  stands on the trial outline. The freeze's outline is sized for 52% (plan,
  section RTL freeze of the derivative).
- Scan shift through every chain on the final netlist (``make netsim-scan``):
  36 of 36 chains pass.
- Four-state runs on the final netlist (``make netsim``): functional,
  power-on and reset runs pass, and the memory test over the twelve SRAMs
  with restarts around the last read passes (``BIST_STATUS 0000000f after
  the last test``). The shift run first failed, because the
  bench loaded the sequencer's codes three edges apart while r20's state flops
  stand at chain positions 479, 480 and 482, so a later load overwrote bit 0
  of the one before. The chain shifted correctly edge by edge. The bench now
  spaces its loads one more than the spread of the positions, and the shift
  run passes on r20 (``make netsim-shift`` with the patch at af71ab3); it
  still fails on the clamp fault of ``make netsim-bad`` and on a chain with
  one flop skipped.
