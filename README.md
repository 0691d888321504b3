# Smilax-BIE

Smilax-BIE is the BIER ingress imposition engine of a provider-edge router ASIC.
It takes packet descriptors for two 400GbE ports on two pipes, looks up each
packet's flow, walks its list of nonzero sets and emits one copy per set: the
352-bit BIER header followed by the 32-bit buffer handle. Each pipe has two
lanes, and each lane emits up to one copy per cycle of the 1.19 GHz core clock.
Pipe B sits on a switched supply, so that line cards without the second port
can remove it. The block is one flat level, `smilax_bie`, in ASAP7, with ten
SRAMs and about 38,600 cells at synthesis.

![Layout r9: SRAMs, pipe-B fence on VDD_SW, clamp column and pin groups](runs/layout_labelled.png)

## Release 1.1

Release 1.1 drops expired descriptors. A descriptor whose TTL is 0 is taken
with the same handshake as any other, makes no copy, and counts in `ACCEPTED`
and in the new counter `DROPPED_TTL` at offset 0x0030 of its pipe's block, and
in no other (`doc/interface.rst`, sections Processing and Expired descriptors).
Ports, copy rate and first-copy latency are unchanged.

The change is made as a functional ECO on release 1.0's routed layout, so
that the chip keeps the block's placement, pins and outline and most of its
timing:

- release 1.0's RTL and benches stay frozen, and the change is the patch
  `eco/expired_descriptors.patch` (RTL, model, bench and netlist bench), which
  make applies to a copy in `build/eco_source`;
- `make signoff` rebuilds release 1.0's layout (run r8) byte for byte, then
  synthesizes the patched RTL, patches the new registers' cones into r8's final
  database without moving a cell of it, adds 48 groups of spare cells (480
  cells), routes incrementally, repairs on sign-off's parasitics, and signs off
  with release 1.1's own configuration `signoff/smilax_bie_eco.toml`, whose
  `[frozen]` table holds r8's ports, pins, pin order and outline;
- the abstract now obstructs M1 to M6 whole but at the signal pins (review
  row R24), and the count guard of `clamp_change` has a bad case of its own
  (R25).

`runs/layout_r9.rst` records the ECO with a before-and-after table against r8,
and `doc/plan.rst` (section Release 1.1 ECO) says how the patch is found and
proved and where the spare cells are.

Release 1.1 is **signed off**. From a fresh clone of commit 759fc85 with an
empty build folder, `make signoff` built release 1.0's layout (byte-identical
to r8), the ECO, the views and the whole sign-off, and with the views of that
build committed (commit 4c8d148),
`signoff run signoff/smilax_bie_eco.toml --release` ended in SIGNOFF PASS with
nothing open, in all four modes (func, func_b_off, shift, mbist) at SS, TT and
FF (`runs/release_1.1.rst`). The design is one flat level, so timing across a
hierarchy does not apply.

## Targets

Release 1.1, layout r9: the whole sign-off of `make signoff` from a fresh clone
of commit 759fc85, and our own runs on its final netlist and layout.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 840 ps | +13.7 ps setup slack, worst over every mode | sign-off, layout r9, 759fc85 |
| hold at SS, TT and FF, every mode | no violation | +25.0, +15.5, +10.1 ps | sign-off, layout r9, 759fc85 |
| scan shift, scan enable and capture at 100 MHz | timed, no violation | setup +3.77 ns, hold as above | sign-off mode `shift`, layout r9, 759fc85 |
| port registers near the mean clock arrival | 42 ps | 14.5 ps at SS | sign-off, layout r9, 759fc85 |
| clock slew | 60 ps | 45.9 ps at TT | sign-off, layout r9, 759fc85 |
| copies per 1000 cycles, four lanes, line rate | at least 3990 | 4000 | bench `workload`, sign-off, 759fc85 |
| descriptor to first copy, idle pipe | at most 8 cycles | 7 | bench `latency`, sign-off, 759fc85 |
| ECO: no cell of release 1.0 moved; ports, pins, pin order and outline kept | 0 moved, no change | 0 moved, 0 changes; 2,245 cells added, 653 removed, 0 resized, 5,238 nets rerouted | sign-off `frozen` and `goals`, layout r9, 759fc85 |
| ECO layout equal to the synthesized patched RTL | proved | proved | sign-off `equiv`, layout r9, 759fc85 |
| spare cells | about 1% of the cells, both domains | 48 groups, 480 cells (26 always-on, 22 pipe-B groups in the fence) | `make spare-groups`, layout r9, 759fc85 |
| SLVT share of cells | at most 32% | 9.7% (4,700 of 48,468 cells) | `make check-targets`, layout r9, 759fc85 |
| utilization, cells and SRAMs over the core | 52% | 52.7% (target check), 53.2% (sign-off) | layout r9, 759fc85 |
| outline | about 1.3:1; die area 52,400 to 54,500 um2 | 263.358 x 203.040 um (1.30:1), 53,472 um2 | sign-off `goals`, layout r9, 759fc85 |
| static IR drop at 1.25 times peak power | at most 3% | 1.51% VDD, 1.23% VDD_SW, 1.40% VSS (estimate, SRAM power per macro) | sign-off `ir` x 1.25, layout r9, 759fc85 |
| bumps at 50 um, VDD_SW only over pipe B; a third of M7 reserved | as planned | 12 VDD, 8 VDD_SW, 20 VSS bumps; 31.6% of M7 tracks in bands, no wire of ours in them | `make check-targets`, layout r9, 759fc85 |
| synthesized cells | at most 100,000 | 38,641 | sign-off, 759fc85 |
| scan chain length | about 500 flops | 479 to 500 (always-on and pipe B), 113 (AHB) | layout r9, 759fc85 |
| scan shift through every chain, final netlist | pass | 24 of 24 chains | `make netsim`, layout r9, 759fc85 |
| four-state simulations of the final netlist | no unknown | functional (16 descriptors, 8 of them expired), shift, power-on and reset runs pass | `make netsim`, layout r9, 759fc85 |
| memory BIST on the final netlist, pipe B powered from reset, with restarts | pass | pass, both pipes | `make netsim`, layout r9, 759fc85 |
| bench coverage | 90% of lines and branches | 99.74% lines, 99.71% branches | sign-off, 759fc85 |
| bench mutants | 85% of all, 70% of control | 100% (30 of 30), 100% (20 of 20) | sign-off, 759fc85 |
| sign-off in every mode, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks, nothing open | `--release`, layout r9, 4c8d148 |

Timing of paths through the SRAMs, power and drop rest on the SRAMs'
typical-only timing views and the specification's power per macro, and are
estimates. `runs/signoff.csv` holds the run's figures under `smilax_bie_eco`.

## Release 1.0

Release 1.0 is commit fec93d1, layout r8, signed off in all four modes at SS,
TT and FF (`runs/layout_r8.rst`, `runs/release_1.0.rst`): setup +46.0 ps at
SS, hold +10.1 ps at FF, 38,517 synthesized cells. Its RTL is the frozen RTL of
this checkout, and `make release-1.0` builds its layout again and checks the
placed DEF, the final DEF, the final netlist and the chain list against
`release/1.0/layout.sha256`. Its sign-off configuration is
`signoff/smilax_bie.toml`, whose rows in `runs/signoff.csv` are named
`smilax_bie`.

## Status

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`), integration notes for
  the chip (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`, 26 findings with the run that covers each);
- reference model (`model/`) and the self-checking bench (`tb/`), ten runs,
  all passing, with coverage and mutants, and a wrapper bench with checks on
  the design's own signals (`make bench-probes`): `clamp_change`, the assertion
  behind the clamp register's timing exception, and the memory-test status in
  every cycle after a restart; in release 1.1 every run sends expired
  descriptors;
- full RTL (`rtl/`), synthesized and proved equal to the RTL, and release
  1.1's patch (`eco/`), whose synthesis is proved equal to the patched RTL;
- constraints for the four modes (`constraints/`), with scan enable and capture
  timed in `shift`, UPF (`upf/`) and both sign-off configurations
  (`signoff/`);
- floorplan, power grid, scan, placement, clock trees, routing, fill cells,
  GDS, the repair stage on sign-off's parasitics, which keeps the 10 ps hold
  margin, and the hand-off views (`flow/`);
- the functional ECO stage (`flow/eco_change.tcl`, `scripts/eco_patch.py`)
  with its spare cells, and sign-off's `frozen` check against release 1.0;
- hand-off views: the abstract and the SS, TT and FF timing views of layout r9
  committed in `views/` and proved rebuilt by sign-off, read back against the
  netlist (`make layout-views-check`), with the netlist, SPEF, SDC by mode, UPF,
  scan chain list and drop maps in `build/views`;
- the whole sign-off in every mode, the netlist simulations, the scan shift of
  every chain and our own target checks on the final layout (run r9);
- drop maps of VDD, VDD_SW and VSS (`runs/ir_*.png`).

Open, and known weaknesses:

- release 1.0's own sign-off configuration now fails `rebuilt` against the
  committed views, which are release 1.1's; release 1.0's views are those of
  commit fec93d1;
- the ECO's patch is found by simulation and proved by the equivalence
  checker in rounds. The checker's list of differing registers came in another
  order in two builds (proved in round 3 and in round 4), and both ended with
  the same patch and the same layout, but a later build may take another
  number of rounds;
- setup at SS fell to +13.7 ps on pipe B's register read path, whose new mux
  cells sit apart in the free sites of r8 (`runs/layout_r9.rst`);
- the ECO's incremental global route left 435 edges over the quarter of each
  layer kept back for the detailed router (none short of tracks; the detailed
  route is clean), against 123 in r8;
- the spare flops' clock, data, scan input and scan enable are tied low, so a
  metal change must connect all four to use one;
- the bench's runs take 34 to 36 s, but took 42 s inside the whole sign-off
  run of `make signoff`, where sign-off noted that over 40 s slows its netlist
  runs and mutants;
- the three SPEFs are equal: sign-off extracts this kit with one set of rules,
  so the SS, TT and FF timing views differ in the cells' libraries alone, not in
  RC;
- the GDS has no metal fill, since the kit has no fill rules; every row is
  filled with filler, decap and tap cells;
- the timing views carry the functional arcs only, so the chip times scan
  shift on the block's own SDC; pipe B off is timed on the `func` views with
  case analysis on the clamped outputs (`views/README.md`);
- `clamp_change` and the every-cycle BIST check read internal signals, so they
  run in our wrapper bench and not in sign-off's bench;
- the DRC deck judges random windows, 114 of the 567 windows in a run, so part
  of the die may not have been drawn; on r9, as on r8, four more draws (seeds 2
  to 5) passed besides the whole run's;
- a variant that only opens the clamps later in `RUN` passes `clamp_change`,
  since pipe B's outputs are still at their reset values then; the bad cases
  used release pipe B's reset early and close the clamps early;
- SRAM timing, power and drop are estimates (typical-only SRAM views, the
  specification's power per macro).

`signoff/pending` is empty, and there is no `tb/pending`.

## RTL freeze

The RTL is frozen at commit d7ebd1c, the RTL of layout r8 and release 1.0. It
differs from the first freeze (d6df5f0) by the memory-test restart fix and the
removal of an unreachable guard (review rows R22 and R23). An RTL change needs
a reason from a report, a review or a failing test, written in its commit.
Release 1.1's change came by change request and stands as a patch in `eco/`,
so the frozen RTL and release 1.0's layout can still be built.

## Build and test

The test command is:

    make ci

It runs release 1.1's bench, its coverage and its mutants through the
sign-off command, both syntheses with their equivalence checks, release 1.0's
synthesis and placement against run r8's byte for byte, the early sign-off of
the placed design, the floorplan and scan checks, the wrapper bench and its
bad cases, the committed views against the synthesized netlist, the pin map,
and the bad cases of the floorplan check, the target check, the views check,
the spare-group table and the drop maps. `.ci/run` calls it. It passed at
commit 114a3c1 in a fresh clone with an empty `HOME`, 19 steps in 11 minutes
(16 minutes at 4c8d148, beside the release run).

Other targets: `make synth` (release 1.0), `make synth-eco` (release 1.1),
`make layout` (floorplan to placed design, with reports, drop analysis, DEF,
picture and checks), `make bench`, `make function`, `make early`.
`make release-1.0` builds release 1.0's layout to GDS with its repair, and
checks it against r8. `make signoff` rebuilds every result from a clean
checkout: release 1.0's layout, the ECO of release 1.1 on it with its repair,
the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC by
mode, UPF, scan chains, drop maps) in `build/views`, the layout pictures, the
whole sign-off, the netlist simulations, the target check, the drop maps, the
spare-group table and the wrapper bench; with `SIGNOFF_RECORD=--record` it
renews release 1.1's rows in `runs/signoff.csv`. From a clean checkout it takes
about 90 minutes on 12 threads (`runs/release_1.1.rst`). `make pin-map`
prints the pins and bumps from the committed abstract.
`build/` holds every result and can be a link to a larger disk.

## Tools

The project needs the installed sign-off command, `signoff`, which checks the
bench, coverage, mutants, equivalence, crossings, timing in every mode, layout,
power and drop, DRC and LVS against `signoff/smilax_bie_eco.toml` (release
1.1) or `signoff/smilax_bie.toml` (release 1.0) and the specification's limits
in `signoff/smilax_bie.limits.toml`. Synthesis, place
and route, simulation and equivalence run on the team's tools, which are named
only in `tools/` (see `tools/README.rst` for versions and which tool runs each
step). The flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, and the open tools on the machine image (OpenROAD, Yosys, Verilator,
KLayout).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file, frozen at release 1.0 |
| `eco/` | release 1.1's change, a patch on the RTL and benches |
| `macros/` | simulation models of the SRAMs and of the two kit cells the RTL instantiates |
| `model/` | transaction-level reference model |
| `tb/` | top-level bench and unit benches |
| `constraints/`, `upf/` | timing constraints by mode, power intent |
| `flow/` | floorplan, grid, scan, placement and layout scripts |
| `tools/` | everything that names the team's four tools |
| `signoff/` | sign-off configurations of both releases, locked limits, open items |
| `scripts/` | own checks and CI steps |
| `tests/cases/` | inputs that our checks must fail on |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records, layout pictures |
| `release/` | checksums of release 1.0's synthesis and layout |
