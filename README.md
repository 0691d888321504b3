# Smilax-BIE

Smilax-BIE is the BIER ingress imposition engine of a provider-edge router ASIC.
It takes packet descriptors for two 400GbE ports on two pipes, looks up each
packet's flow, walks its list of nonzero sets and emits one copy per set: the
352-bit BIER header followed by the 32-bit buffer handle. Each pipe has two
lanes, and each lane emits up to one copy per cycle of the 1.19 GHz core clock.
Pipe B sits on a switched supply, so that line cards without the second port
can remove it. The block is one flat level, `smilax_bie`, in ASAP7, with ten
SRAMs and about 39,600 cells at synthesis. Release 1.4 adds a three-lane
derivative, a block of its own with twelve SRAMs and 62,728 cells, and release
1.5 a low-power part with clock gates in release 1.2's slot. Release 1.6 mends
the register bridge and the table port in all four parts and lays each out
again: the standard part as layout r27, the fast part as r28, the derivative
as r29 and the low-power part as r30.

![Layout r27: SRAMs, pipe-B fence on VDD_SW, clamp column and pin groups](runs/std/layout_labelled.png)

## Release 1.6: the bridge and table-port mend

Release 1.6 mends two faults that every part has carried since release 1.0,
and one of the constraints, and changes nothing else: ports, pins, function
and rates stay as they were.

- A write captured during the AHB domain's internal reset, with `rst_n`
  released 0 to 4 `hclk` cycles after `hresetn`, could be performed and still
  answered ERROR (review row R46): the bridge's core-reset synchronizer was
  cleared by the AHB reset to "core out of reset". It now has no reset. Such a
  transfer follows the reset rules as if its address phase completed when the
  AHB reset ends (Smilax-BIE interface, section Resets).
- A table access that waited in the table port for its SRAM cycle when
  `mbist_mode` rose was never answered and held the bus (R47). It now ends
  with ERROR and no SRAM cycle; one whose SRAM cycle came first ends with OKAY
  (section Where requests meet).
- The crossing exceptions between `clk` and `hclk` covered whole clocks, so
  `scan_en`'s paths into the AHB domain had no hold check in shift and no stage
  repaired them (R48). They now start at the bridge's registers, and layout
  repairs `scan_en`'s hold into both clocks.

The RTL and bench change is a third patch on release 1.2's,
`eco/bridge_table_port.patch` (`make mend-source`); the fast part, the
derivative's patch and the low-power part's patch start from the mended copy.
The bench's `reset_ahb` run releases both resets close together in 102 cases,
and `mbist` raises `mbist_mode` 0 to 24 core cycles after 150 table accesses of
both pipes; before the mend they failed with 14 and 16 errors, and the
pipe-B part of the sweep catches the seed-2 mutant on pipe B's BIFT grant. Every part is
laid out afresh by its own flow: the standard part as r27 in a new variant
`std` (`make std-pass`, configuration `signoff/smilax_bie_std.toml`, views in
`views/`) on release 1.0's floorplan with release 1.1's spare groups, as the
fast part is built; the fast part as r28 (`make fast-pass`); the derivative as
r29 (`make lanes3-pass`); the low-power part as r30 (`make lp-pass`). The
standard, fast and low-power parts keep layout r10's ports, pins, pin order and
outline, checked by sign-off's `frozen` against `release/1.2/r10_start.def`
(r10's outline, rows, cells and pins, made by `make frozen-start`). Smilax-BIE
plan, section Release 1.6, gives the reasons; `runs/layout_r30.rst` records
the runs; review rows R46 to R48 name the cases; the integration notes and
`views/README.md` now give the figures of r27 to r30.

Targets of the four parts: the whole sign-off of each in the working build at
commit 04f3882 (`make signoff-checks SIGNOFF_RECORD=--record`, except the
derivative's, see below) and our own runs on the same layouts.

| target | limit | r27 standard | r28 fast | r29 derivative | r30 low-power | run |
|---|---|---|---|---|---|---|
| setup at SS, every mode | 840 ps (fast: 800 ps) | +46.7 ps | +25.2 ps | +44.5 ps | +25.1 ps | sign-off `slack` |
| hold at SS, TT, FF, every mode | no violation | +27.8, +17.0, +10.2 ps | +25.9, +15.1, +10.0 ps | +26.4, +15.5, +10.1 ps | +18.8, +16.0, +10.0 ps | sign-off `slack` |
| `scan_en` into `hclk` in shift: hold at SS, FF; setup at SS | timed, no violation | +606.6, +361.2 ps; +6.11 ns | +626.2, +337.3 ps; +6.09 ns | +813.4, +418.8 ps; +5.88 ns | +663.4, +398.4 ps; +6.04 ns | `make layout-scan-enable`, sign-off `slack` in `shift` |
| port registers near the mean clock arrival | 42 ps (fast: 40 ps) | 12.8 ps | 12.7 ps | 16.4 ps | 18.6 ps | sign-off `clocks` |
| clock slew at TT | 60 ps | 27.5 ps | 25.9 ps | 25.0 ps | 35.8 ps | sign-off `clocks` |
| power at TT on the workload | low-power part: at most 118.0 mW | 131.0 mW | 134.1 mW | 177.5 mW | 95.9 mW | sign-off `power`, `goals` |
| static drop at 1.25 times peak (VDD, VDD_SW, VSS) | 3% | 1.51%, 1.24%, 1.40% | 1.63%, 1.45%, 1.52% (currents x 1.05) | 1.86%, 1.43%, 1.84% | 1.11%, 1.47%, 1.65% | `make ir-maps` on sign-off's drop |
| synthesized cells | at most 100,000 (derivative 153,000) | 39,573 | 38,362 | 62,307 | 27,987 | sign-off `size` |
| utilization; SLVT share | 50% to 54%; at most 32% | 52.6%; 12.6% | 52.5%; 15.8% | 52.1%; 15.7% | 51.3%; 17.7% | `make check-targets` |
| scan shift of every chain, final netlist | every chain | 24 of 24 (484 to 486, AHB 114) | 24 of 24 | 36 of 36 | 24 of 24, every gate open | `make netsim` |
| netlist runs: functional, shift, power-on, reset, memory test | pass | pass | pass | pass | pass | `make netsim` |
| bench coverage; mutants | 90%; 85% and 70% | 99.75%, 99.71%; 30 of 30, 20 of 20 | the same at 800 ps | 99.77%, 99.73%; 30 of 30, 20 of 20 | 99.75%, 99.71%; 30 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| ports, pins, pin order and outline of r10 | no change | no change | no change | its own outline | no change | sign-off `frozen` |
| spare groups placed by the flow | release 1.1's groups | 47 (470 cells) | 47 | 72 | 47 | `make spare-groups` |
| hand-off views rebuilt equal to the committed ones | equal | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | sign-off `rebuilt` |

Release 1.6's layouts are **signed off** by its release build: one
uninterrupted `make signoff SIGNOFF_RECORD=--record` in a fresh clone of
commit 04f3882 beside the lock took 2 hours 4 minutes (7,450 s) and ended with
exit 0. It built the four parts from synthesis, equal byte for byte to the
working build's layouts (`make release-1.6-check` against `release/1.6/`),
and gave SIGNOFF PASS for the standard part (30 checks), the fast part (30),
the derivative (29) and the low-power part (30, with the power goal), with
every own run passing and its rows of `runs/signoff.csv` equal to those
committed. The working build's whole runs at the same commit gave the same
SIGNOFF PASS and rows for r27, r28 and r30; its run of r29 was killed when
memory ran out beside the clone's build, so r29's figures above are the
clone's. The bench's pipe-B sweep came after that commit (commit 90ac919, no
RTL or layout change): with it, `make function` in the working build passed
the standard part's bench, 99.75% of lines, 99.71% of branches and 30 of 30
and 20 of 20 mutants, and the `--seed 2` draw caught the pipe-B grant mutant.
At commit ab96ab0, with that bench, `signoff run signoff/smilax_bie_std.toml
--release` in the working build ended in SIGNOFF PASS with nothing open, 31
checks, `record` 17 of 17; at commit 8093582 so did the derivative's (30
checks, `record` 18 of 18, its working-build run of r29), the fast part's (31
checks, 17 of 17) and the low-power part's (31 checks, 17 of 17, with the
power goal) (`runs/release_1.6.rst`).

Closed:

- the write answered ERROR yet performed after both resets (R46), the bus held
  by a table access when `mbist_mode` rises (R47), each mended in the RTL of
  every part with a bench check that fails on the old RTL; the reasons that the
  mutant record and review row R31 gave for two survivors, which rested on the
  same faults, are corrected (`runs/mutants.rst`);
- `scan_en` timed into the AHB domain in shift at SS and FF in every part and
  repaired in layout (R48), with our own check of it
  (`make layout-scan-enable`) failing on the old constraints
  (`make layout-scan-enable-bad`);
- the four parts laid out again, signed off in every mode, with their views,
  netlist runs, scan shift, target checks and drop maps; the documents'
  corrections to the interface, the integration notes and the plan.

Open:

- the `reset_ahb` sweep releases `rst_n` at or after `hresetn`, where the
  mended design answers every such write with ERROR, so its "OKAY and
  written" branch is exercised only on the old RTL;
- the seed draws on the standard part leave survivors in release 1.0's logic:
  `--seed 2` the bridge's `settle` reset constant, a counter's carry constant,
  the pipe-B clock gate's test enable and `core_reset_seen` in `xfer_done`;
  `--seed 3` a drain marker's lane test and `~mbist_mode` in the walker's read
  enable (`runs/mutants.rst`, section Release 1.6);
- the derivative's own equivalence proof of its synthesized netlist
  (`make equivalence-lanes3`) ends undecided since the core-reset
  synchronizer has no reset, and is left out of CI; four variants of the job
  stayed undecided, and it proved with the synchronizer's reset restored in a
  scratch copy (`tools/eqcheck_lanes3.rst`). Sign-off's `rtl` and `equiv`
  checks prove r29's synthesized netlist and final layout equal to the RTL;
- the layouts of releases 1.0 to 1.5 are no longer built by `make signoff` or
  CI; their targets stay and last ran at commit c77aa18 (r8 to r10 rebuilt
  byte for byte there in the working build);
- kept as stated before: a table write cut by a core reset can answer ERROR
  though written (R38), the walker's rate for sparse lists of three or more
  words, four counters never past 0xFFFF in the bench, no metal fill, and the
  SRAMs' timing, power and drop are estimates.

The sections from Release 1.5 down record the earlier releases as they were
signed off, each at the commit it names; the build steps they describe are
those of that commit.

## Release 1.5: the low-power part

Release 1.5 is a low-power part for line cards whose package power limits how
many engines they run: release 1.2's function, judged by release 1.2's locked
bench, in release 1.2's slot (layout r10's ports, pins, pin order and
outline), with its power at the workload cut by clock gating. Each SRAM wrapper
holds a clock gate opened by its enable, and synthesis infers 174 register
gates, so 8,626 of the 11,283 flip-flops stop while their registers hold.
Every gate takes `scan_en` on its test enable. Releases 1.0 to 1.4 and their
targets do not move.

- configuration `signoff/smilax_bie_lp.toml`, variant `lp`, with release
  1.2's limits and the goal `power_mw` at most 118.0; its RTL is one patch,
  `lp/lp.patch`, on release 1.2's copy in `build/lp_source` (`make
  lp-source`), which may touch `rtl/` alone (`scripts/patch_scope.py`);
- the load rate of every register group on the workload run
  (`make load-rates`, `runs/register_groups.csv`) and the power by class and
  unit of any sign-off run (`make power-report CONFIG=...`), for r10 and for
  the part (`runs/lp/power_*.csv`);
- synthesis with the gate cells freed for this part alone, the groups whose
  enable follows an input port in the same cycle excluded by name, and the
  gate table by unit (`make synth-lp`); its netlist proved equal to the RTL
  with the gates' hints in CI (`make equivalence-lp`);
- the tree script takes each SRAM gate off the tree and hangs it on its
  leaf's parent net, sized to drive the macro's pin, and brings pipe-B clock
  branches into the fence (`flow/clock_gates.tcl`); `make lp-pass` builds
  the part from synthesis to its views in `build/views_lp`, committed in
  `views/lp/`;
- Smilax-BIE plan, sections Low-power part and Closure of the low-power part;
  integration notes, section Low-power part; review rows R42 to R45; run
  record `runs/layout_r26.rst`.

Targets of the low-power part: the whole sign-off of layout r26 in the working
build at commit 17134f8 (`signoff run signoff/smilax_bie_lp.toml --record`,
SIGNOFF PASS, 30 checks), beside r10's, and our own runs on r26.

| target | limit | r10 (release 1.2) | r26 (low-power part) | run |
|---|---|---|---|---|
| power at TT on the workload | at most 118.0 mW | 131.4 mW | 96.27 mW | sign-off `power`, `goals` |
| SRAM clock pins | | 31.37 mW | 9.45 mW | `make power-report` |
| flip-flops | | 16.52 mW | 6.47 mW | `make power-report` |
| clock buffers and gates | | 7.84 mW | 5.33 mW | `make power-report` |
| core clock at SS, every mode | 840 ps | +13.2 ps | +23.9 ps | sign-off `slack` |
| hold at SS, TT and FF | no violation | +25.0, +15.5, +8.0 ps | +9.3, +15.8, +10.1 ps | sign-off `slack` |
| port registers near the mean clock arrival | 42 ps | 14.5 ps | 38.5 ps | sign-off `clocks` |
| clock slew | 60 ps | 45.9 ps | 25.8 ps at TT | sign-off `clocks` |
| ports, pins, pin order and outline of r10 | no change | | no change | sign-off `frozen` |
| static drop at 1.25 times peak | 3% | 1.52% VDD | 1.11% VDD, 2.11% VDD_SW, 1.55% VSS | `make ir-maps` |
| bench, coverage, mutants | 90%; 85% and 70% | | 4000 copies per 1000 cycles, 7 cycles; 99.74%, 99.71%; 30 of 30, 20 of 20 | sign-off `bench`, `coverage`, `mutants` |
| synthesized cells | at most 100,000 | 38,879 | 27,780 | sign-off `size` |
| netlist equal to the RTL | proved | | proved in CI (about 40 s) and by sign-off | `make equivalence-lp`, sign-off `equiv`, `rtl` |
| scan shift with every gate open | every chain | 24 of 24 | 24 of 24 (484 to 486 flops, AHB 113) | `make netsim LAYOUT_VARIANT=lp` |
| netlist runs | pass | pass | functional, shift, power-on, reset and memory test pass | `make netsim LAYOUT_VARIANT=lp` |
| utilization, SLVT share | 50% to 54%; 32% | 52.7%; 9.7% | 51.9%; 14.0% | `make check-targets LAYOUT_VARIANT=lp` |
| spare cells | release 1.1's groups | 48 groups | 48 groups, 480 cells | `make spare-groups` |
| hand-off views rebuilt equal to the committed ones | equal | | 4 of 4 | sign-off `rebuilt` |

Release 1.5 is **signed off** by its release build: one uninterrupted `make
signoff SIGNOFF_RECORD=--record` in a fresh clone of commit dc3df42 beside the
lock took 2 hours 16 minutes (8,182 s) and ended with exit 0. It rebuilt
releases 1.0 and 1.1 byte for byte, releases 1.2 to 1.4 equal to their
checksums and r26 equal to the working build's (`release/1.5/`), and gave
SIGNOFF PASS for release 1.2 (30 checks), release 1.3 (30), the derivative
(29) and the low-power part (30, with the power goal), with every own run
passing and `runs/signoff.csv` unchanged. In the same clone,
`signoff run signoff/smilax_bie_lp.toml --release` ended in SIGNOFF PASS with
nothing open, 31 checks (`runs/release_1.5.rst`). CI passed at dc3df42 in a
fresh clone with an empty `HOME`, 42 steps in 11 min 27 s beside the release
build, and again at cdbf48e, 42 steps in 11 min 17 s; later commits hold
documents and records only.

Closed:

- the plan's power analysis before the first run, the register groups with
  their enables and load rates and the choice of gates (L2), the SRAM and
  register gates in RTL and synthesis (L3), the SRAM gates off the tree and
  sized (L1), and the part laid out, signed off in the working build and
  handed off with views and integration notes;
- review finding R40: the derivative's walker queue bench checks both
  pointers and the count in every cycle, runs in CI and stops on a walker
  whose pointer does not wrap (`make walker-lanes3-bench`,
  `make walker-lanes3-bench-bad`); release 1.4's RTL and layout do not move.

Open:

- port registers stand 38.5 ps from the mean arrival against r10's 14.5 ps,
  within the 42 ps bar, because the tree balances gated output slots against
  free read-pointer copies coarsely;
- the whole clock tree is about 150 ps later at SS than r10's, and pipe A's
  lane-0 bank is clocked 89 ps before its registers' mean at SS;
- the `--seed 3` mutant draw leaves a survivor that inverts an SRAM gate's
  test enable, which holds the gate open and changes power, not function, and
  seven survivors of the seed draws in the releases' unchanged logic
  (`runs/mutants.rst`);
- power at a sustained line rate and at idle was not measured; the goal is
  judged on the bench's own workload run, whose SRAM enables are high in 20%
  to 44% of the cycles.

## Release 1.4: the three-lane derivative

Release 1.4 is the three-lane derivative, a block of its own for line cards of
large BIER domains: release 1.2's function with three lanes a pipe (`LANES` =
3), twelve SRAMs, line rate for six nonzero sets per packet, at 1.19 GHz, in an
outline of 307.638 x 237.060 um. Releases 1.0 to 1.3 and their targets are
unchanged by it. Its limits are `signoff/smilax_bie_lanes3.limits.toml`
(copied from the lock, with the die-area goal of the RTL freeze) and its
configuration `signoff/smilax_bie_lanes3.toml`. Its RTL, model and benches are
one patch, `lanes3/lanes3.patch`, applied after release 1.2's two to a copy in
`build/lanes3_source` (`make lanes3-source`); the plan says why (Smilax-BIE
plan, section Three-lane derivative). The RTL is frozen at commit 985337e;
the patch has changed since only in the netlist bench.

![Layout r21 of the derivative: SRAMs, pipe-B fence on VDD_SW, clamp column and regions, pin groups](runs/lanes3/layout_labelled.png)

Its layout is run r21 (`make lanes3-pass`, `runs/layout_r21.rst`): r20's
floorplan found again on the freeze's outline, 71 spare groups placed by the
flow, and the repair on sign-off's parasitics, which now also routes again the
nets of the detailed route's last violations and repairs setup up to 35 ps
(Smilax-BIE plan, section Closure of the derivative). The hand-off views are in
`views/lanes3/`, the integration notes in Smilax-BIE integration, section
Three-lane derivative.

Targets of the derivative: the whole sign-off of r21 in the working build at
commit bae0948 (`signoff run signoff/smilax_bie_lanes3.toml`), beside r20's
on the trial outline, and our own runs on r21.

| target | limit | r20, trial outline | r21, frozen outline | run |
|---|---|---|---|---|
| core clock at SS, 5% OCV, every mode | 840 ps | +34.6 ps | +26.8 ps (`copy_a_ready[2]` to pipe A's event counter) | sign-off `slack` |
| hold at SS, TT and FF | no violation | +26.8, +15.5, +10.1 ps | +24.2, +15.4, +10.0 ps | sign-off `slack` |
| port registers near the mean clock arrival | 42 ps | 16.2 ps | 19.9 ps at FF | sign-off `clocks` |
| clock slew | 60 ps | 26.6 ps | 26.7 ps at TT | sign-off `clocks` |
| die area | 71,450 to 74,400 um2 | 69,161 um2 (fails) | 72,929 um2 (307.638 x 237.060 um, 1.30:1) | sign-off `goals` |
| utilization, cells and SRAMs over the core | 50% to 54% | 54.9% (fails) | 52.1% (11,720 um2 of cells, 25,639 um2 of SRAMs) | `make check-targets` |
| copies per 1000 cycles, six lanes, six sets a packet | at least 5985 | 6000 | 6000 | bench `workload` |
| descriptor to first copy, idle pipe | at most 8 cycles | 8 | 8 | bench `latency` |
| copies lost to set-list accesses under six-set load | at most 3 an access | 39 for 13 accesses | 39 for 13 accesses | bench `tables` |
| static drop at the workload (2.4% holds 3% at 1.25 times peak) | 2.4% | 1.26%, 1.14%, 1.50% | 1.35% VDD, 1.23% VDD_SW, 1.41% VSS | sign-off `ir` |
| static drop at 1.25 times peak, twelve SRAMs | 3% | 1.57%, 1.42%, 1.87% | 1.68% VDD, 1.53% VDD_SW, 1.77% VSS | `make ir-maps` on sign-off's drop |
| power at TT, workload | | 177.2 mW | 176.9 mW, 133.0 mW of it in the SRAMs (estimate) | sign-off `power` |
| synthesized cells | at most 1.5 times 102,000 | 62,728 | 62,728 | sign-off `size` |
| bench coverage, mutants | 90%; 85% and 70% | 99.77%, 99.73%; 29 of 30, 18 of 20 | 99.77% lines, 99.73% branches; 30 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| final layout equal to the RTL | proved | proved | proved (2,346 outputs, 17,082 registers) | sign-off `rtl`, `equiv` |
| synthesized netlist equal to the RTL in CI | proved | no answer | proved in about 10 s | `make equivalence-lanes3` |
| hand-off views rebuilt equal to the committed ones | equal | none | 4 of 4 | sign-off `rebuilt` |
| DRC, LVS, routing | clean | clean | clean; 0 router violations after the repair | sign-off `drc`, `lvs`, `routing` |
| scan chains | about 500 flops | 18 + 17 of 484 and 485, AHB 113 | the same | `scan_chains.txt` |
| SLVT share | at most 32% | 11.6% | 11.5% (8,760 of 75,871 cells) | `make check-targets` |
| spare cells | sized for the derivative | none | 71 groups, 710 cells, none used | `make spare-groups` |

The whole run in the working build passed 29 checks and failed only `record`,
whose rows in `runs/signoff.csv` were still r20's.

Release 1.4 is **signed off** by its release build: one uninterrupted `make
signoff SIGNOFF_RECORD=--record` in a fresh clone of commit bae0948 beside the
lock took 1 hour 43 minutes (6,166 s) and ended with exit 0. It rebuilt
releases 1.0 and 1.1 byte for byte, releases 1.2 and 1.3 equal to their
checksums, and r21 equal to the working build's (`release/1.4/`), and gave
SIGNOFF PASS for release 1.2 (30 checks), release 1.3 (30) and the derivative
(29, with `lock` and the die-area goal), with every own run passing; its
figures are the rows in `runs/signoff.csv` and the record is
`runs/release_1.4.rst`. In the same clone,
`signoff run signoff/smilax_bie_lanes3.toml --release` ended in SIGNOFF PASS
with nothing open, 30 checks, `record` 18 of 18. Later commits hold records and
documents only, and the `release-1.4-check` target; CI passed again at
ec9b89d in a fresh clone with an empty `HOME` (32 steps, 911 s).

Closed:

- the die-area goal copied from the lock; the derivative laid out on its
  frozen outline (r21), every coordinate derived from the outline, and the
  target check passing at 52.1% with its pin sides, keep-outs, macro
  orientations, chains, routing layers, 1,219 clamps and SLVT share;
- spare cells placed by release 1.3's flow, 72 groups asked and 71 placed
  (plan, section Closure of the derivative);
- the repair routes again the nets of the detailed route's last violations
  (R41) and repairs setup to 35 ps: +26.8 ps against +5.2 ps without a margin;
- the equivalence of the derivative's synthesized netlist proves in CI, with
  the walker's queue read past its end taken as any value (R40, run record in
  `tools/`);
- hand-off views in `views/lanes3/` (`make layout-lanes3-views`), checked
  against the final netlist and by sign-off's `rebuilt` check, integration
  notes and the labelled picture;
- the netlist runs take the sequencer's state bits from several chains, since
  r21's stitch put them on two;
- the speed grade's design file now names its 800-ps constraints
  (`constraints/func_fast.sdc`) as the flow's; layout r11 does not depend on it.

Open:

- the walker's rate misses max(2, W, L) for lists of three or more words whose
  words each hold few lanes (about 6 cycles against 4 for twelve sets), a limit
  the interface states;
- a table write cut by a core reset can answer ERROR though written (review row
  R38), kept as in every release;
- five of the eight R31 survivors of the seed-2 and seed-3 mutant draws stay,
  with their reasons (`runs/mutants.rst`), and four counters never pass 0xFFFF
  in the bench;
- setup is +26.8 ps against r20's +34.6 ps; a larger repair margin bought
  little (the repair reached 21.7 ps in its own timing at 35 ps);
- the derivative's equivalence proof in CI leans on the walker's pointers
  staying below 5 (R40);
- no metal fill, as for the releases; SRAM timing, power and drop are
  estimates.

## Release 1.3

Release 1.3 is a 1.25 GHz speed grade of release 1.2 for the chip's fast bin:
release 1.2's function, judged by release 1.2's bench unchanged, implemented
afresh for `clk` at 800 ps in the same outline with the same ports, pins and
pin order, so that the chip's top level takes it in release 1.2's slot.
Release 1.2 stays the standard part at 1.19 GHz, and releases 1.0 to 1.2 stay
buildable by their own targets.

- its configuration `signoff/smilax_bie_fast.toml` reads a design file that
  make writes into `build/fast_source`: release 1.2's, with `clk` at a period
  and a target of 0.8 ns, so sign-off's `sdc` check holds every mode to
  800 ps and the bench runs at 800 ps; release 1.2's 840-ps constraints fail
  that check under it (`runs/layout_r11.rst`);
- the constraints of `func`, `func_b_off` and `mbist` are release 1.2's with
  `clk` at 800 ps (`constraints/*_fast.sdc`), with the port budgets unchanged
  in absolute terms; `hclk` and scan shift are as before;
- `[frozen]` holds layout r10's ports, pins, pin order and outline;
- `make release-1.3` synthesizes at 800 ps, places on release 1.0's floorplan
  with release 1.1's 48 spare groups placed by the flow, builds the tree,
  routes, repairs on sign-off's parasitics and writes the views into
  `build/views_fast` (committed in `views/fast/`), and `make signoff` now
  signs off both parts;
- `doc/plan.rst` (section Release 1.3 speed grade) times r10 at 800 ps with our
  own run (`make layout-sta`: -26.8 ps, 182 endpoints short, six classes) and
  gives each class's cause and fix; `doc/design_review.rst` adds R29 (a release
  run is made beside the lock) and R30 (the speed grade's own risks);
  `doc/integration.rst` says which views serve which bin.

One attempt closed 800 ps: synthesis and repair for the new clock on the
unchanged floorplan (layout r11, `runs/layout_r11.rst`). No RTL change was
needed, so no third patch stands in `eco/`.

Targets of the fast part, layout r11: sign-off of the working build at commit
424337c and our own runs on its final netlist and layout; the fresh clone's
build gave r11 byte for byte and the same figures (`runs/release_1.3.rst`).

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 800 ps | +40.7 ps setup slack, worst over every mode (`copy_a_ready[1]` to the lane's credit) | sign-off, layout r11, 424337c |
| hold at SS, TT and FF, every mode | no violation | +16.5, +12.4, +10.0 ps | sign-off, layout r11, 424337c |
| scan shift, scan enable and capture at 100 MHz | timed, no violation | setup +3.76 ns, hold as above | sign-off mode `shift`, layout r11, 424337c |
| port registers near the mean clock arrival | 40 ps | 12.3 ps at SS | sign-off, layout r11, 424337c |
| clock slew | 60 ps | 29.8 ps at TT | sign-off, layout r11, 424337c |
| copies per 1000 cycles, four lanes, line rate | at least 3990 | 4000 | bench `workload` at 800 ps, sign-off, 424337c |
| descriptor to first copy, idle pipe | at most 8 cycles | 7 | bench `latency` at 800 ps, sign-off, 424337c |
| ports, pins, pin order and outline of r10 | no change | no change | sign-off `frozen`, layout r11, 424337c |
| final layout equal to the synthesized RTL | proved | proved | sign-off `equiv`, layout r11, 424337c |
| spare cells for metal fixes | release 1.1's groups | 48 groups, 480 cells, none used | `make spare-groups`, layout r11, 424337c |
| SLVT share of cells | at most 32% | 16.4% (8,150 of 49,691 cells) | `make check-targets`, layout r11, 424337c |
| utilization, cells and SRAMs over the core | 52% | 53.0% (target check), 53.5% (sign-off) | layout r11, 424337c |
| outline | about 1.3:1; die area 52,400 to 54,500 um2 | 263.358 x 203.040 um (1.30:1), 53,472 um2 | sign-off `goals`, layout r11, 424337c |
| static IR drop at 1.25 times peak power at 1.25 GHz | at most 3% | 1.64% VDD, 1.37% VDD_SW, 1.52% VSS (every current 1.05 times for the SRAMs' power; estimate) | sign-off `ir` x 1.25 x 1.05, layout r11, 424337c |
| power at TT, workload | beside release 1.2's 131.4 mW | 134.2 mW | sign-off `power`, layout r11, 424337c |
| bumps at 50 um, VDD_SW only over pipe B; a third of M7 reserved | as planned | 12 VDD, 8 VDD_SW, 20 VSS bumps; 31.6% of M7 tracks in bands, no wire of ours in them | `make check-targets`, layout r11, 424337c |
| synthesized cells | at most 100,000 | 39,690 | sign-off, 424337c |
| scan chain length | about 500 flops | up to 486 (always-on and pipe B), 113 (AHB) | layout r11, 424337c |
| scan shift through every chain, final netlist | pass | 24 of 24 chains | `make netsim`, layout r11, 424337c |
| four-state simulations and memory BIST on the final netlist | no unknown, pass | functional, shift, power-on, reset and BIST runs pass | `make netsim`, layout r11, 424337c |
| bench coverage, mutants | 90%; 85% and 70% | 99.74% lines, 99.71% branches; 30 of 30, 20 of 20 | sign-off at 800 ps, 424337c |

Release 1.3 is **signed off**. In a fresh clone beside the lock with an empty
build folder, `make signoff SIGNOFF_RECORD=--record` rebuilt releases 1.0 to
1.2 and release 1.3's layout r11, byte for byte equal to the working build's
(`make release-1.2-check`, `make release-1.3-check`), and signed off both
parts, each whole run ending in SIGNOFF PASS with `lock` passing; it stopped
once, at the fast part's pictures, for a missing folder, and was run on from
there after the fix (commit 32b3a03). In the same clone,
`signoff run signoff/smilax_bie_fast.toml --release` ended in SIGNOFF PASS with
nothing open, 31 checks, in all four modes at SS, TT and FF, and release 1.2's
`--release` run passed again beside the lock, 31 checks (review row R29,
`runs/release_1.3.rst`).

## Release 1.2

Release 1.2 adds a pass bit for each pipe, `PIPE_ENABLE` bit 4
`PASS_EXPIRED_A` and bit 5 `PASS_EXPIRED_B`, so that software written for
release 1.0 can keep forwarding expired descriptors. While a pipe's bit is set,
that pipe treats a TTL-0 descriptor as any other: it emits its copies with 0 in
the header's TTL field and counts it in `ACCEPTED` and in one of
`DROPPED_INVALID`, `DROPPED_EMPTY` or `PACKETS_DONE`, never in `DROPPED_TTL`.
The bits are written at any time, cleared by `rst_n` only and kept through pipe
B's turn-off; a pipe samples its bit in the second cycle after a descriptor's
handshake (`doc/interface.rst`, sections Processing and Expired descriptors).
With the bits clear, release 1.1's behaviour is unchanged. Ports, copy rate and
first-copy latency are unchanged.

The change is made as a metal fix on release 1.1's routed layout, from the
spare cells that release 1.1 put into the base layers:

- the change is a second patch, `eco/pass_expired.patch` (RTL, model, bench and
  netlist bench), which make applies after release 1.1's to a copy in
  `build/metal_source`; the RTL holds the bits in a register with a
  synchronous clear, so that a spare flop without a reset pin can hold each;
- `make signoff` rebuilds releases 1.0 and 1.1 (layouts r8 and r9, checked byte
  for byte against `release/1.0/` and `release/1.1/`), synthesizes the new RTL,
  mends six nets of r9 with 26 spare gates and 2 spare flops, routes only the
  60 touched nets, and signs off with release 1.2's own configuration
  `signoff/smilax_bie_metal.toml`, whose `[frozen]` table keeps r9's ports,
  pins, pin order, outline and base layers, with goals of no cell added,
  removed, resized or moved;
- each release now keeps its own committed views where its own configuration
  reads them (review row R27): release 1.0's in `release/1.0/views`, release
  1.1's in `release/1.1/views`, and release 1.2's, the current hand-off, in
  `views/`; review row R28 lists the metal change's own risks.

`runs/layout_r10.rst` records the metal ECO with its spares, the nets routed
again and their layers, and a before-and-after table against r9.
`doc/plan.rst` (section Release 1.2 metal-only ECO) says how the patch is
found, proved and placed, and what spare cells remain (`runs/spare_groups.csv`).

Release 1.2 is **signed off**. From a fresh clone of commit f0c93d8 with an
empty build folder, `make signoff` rebuilt releases 1.0 and 1.1 byte for byte,
the metal ECO (byte-identical to the working build's), the views and the whole
sign-off (SIGNOFF PASS, every own run after it passing, `runs/layout_r10.rst`),
and in the same clone `signoff run signoff/smilax_bie_metal.toml --release`
ended in SIGNOFF PASS with nothing open, 30 checks, in all four modes (func,
func_b_off, shift, mbist) at SS, TT and FF (`runs/release_1.2.rst`). The
metal-only `[frozen]` check passed, so no base-layer fallback was needed.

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
hierarchy does not apply. Its views now stand in `release/1.1/views`, and
`make release-1.1-views` rebuilt them from release 1.1's own layout and
passed `signoff run signoff/smilax_bie_eco.toml --only rebuilt` on this build
(`runs/release_1.2.rst`).

## Targets of release 1.2

Release 1.2, the standard part, layout r10: the whole sign-off of `make signoff` from a fresh clone
of commit f0c93d8, and our own runs on its final netlist and layout.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 840 ps | +13.2 ps setup slack, worst over every mode | sign-off, layout r10, f0c93d8 |
| hold at SS, TT and FF, every mode | no violation | +25.0, +15.5, +8.0 ps | sign-off, layout r10, f0c93d8 |
| scan shift, scan enable and capture at 100 MHz | timed, no violation | setup +3.77 ns, hold as above | sign-off mode `shift`, layout r10, f0c93d8 |
| port registers near the mean clock arrival | 42 ps | 14.5 ps at SS, as r9 | sign-off, layout r10, f0c93d8 |
| clock slew | 60 ps | 45.9 ps at TT | sign-off, layout r10, f0c93d8 |
| copies per 1000 cycles, four lanes, line rate | at least 3990 | 4000 | bench `workload`, sign-off, f0c93d8 |
| descriptor to first copy, idle pipe | at most 8 cycles | 7 | bench `latency`, sign-off, f0c93d8 |
| metal-only ECO: ports, pins, pin order, outline and base layers of r9 kept | no change | no change; 0 cells added, removed, resized or moved; 28 spares used; 86 nets rerouted | sign-off `frozen` and `goals`, layout r10, f0c93d8 |
| ECO layout equal to the synthesized patched RTL | proved | proved | sign-off `equiv`, layout r10, f0c93d8 |
| spare cells left | for the next fix | 358 gates and 46 flops in 48 groups | `make spare-groups`, layout r10, f0c93d8 |
| SLVT share of cells | at most 32% | 9.7% (4,700 of 48,468 cells) | `make check-targets`, layout r10, f0c93d8 |
| utilization, cells and SRAMs over the core | 52% | 52.7% (target check), 53.2% (sign-off) | layout r10, f0c93d8 |
| outline | about 1.3:1; die area 52,400 to 54,500 um2 | 263.358 x 203.040 um (1.30:1), 53,472 um2 | sign-off `goals`, layout r10, f0c93d8 |
| static IR drop at 1.25 times peak power | at most 3% | 1.52% VDD, 1.23% VDD_SW, 1.40% VSS (estimate, SRAM power per macro) | sign-off `ir` x 1.25, layout r10, f0c93d8 |
| bumps at 50 um, VDD_SW only over pipe B; a third of M7 reserved | as planned | 12 VDD, 8 VDD_SW, 20 VSS bumps; 31.6% of M7 tracks in bands, no wire of ours in them | `make check-targets`, layout r10, f0c93d8 |
| synthesized cells | at most 100,000 | 38,879 | sign-off, f0c93d8 |
| scan chain length | about 500 flops | 479 to 500 (always-on and pipe B), 113 (AHB) | layout r10, f0c93d8 |
| scan shift through every chain, final netlist | pass | 24 of 24 chains | `make netsim`, layout r10, f0c93d8 |
| four-state simulations of the final netlist | no unknown | functional (a pass bit set on one pipe, expired descriptors on both), shift, power-on and reset runs pass | `make netsim`, layout r10, f0c93d8 |
| memory BIST on the final netlist, pipe B powered from reset, with restarts | pass | pass, both pipes | `make netsim`, layout r10, f0c93d8 |
| bench coverage | 90% of lines and branches | 99.74% lines, 99.71% branches | sign-off, f0c93d8 |
| bench mutants | 85% of all, 70% of control | 100% (30 of 30), 100% (20 of 20) | sign-off, f0c93d8 |
| sign-off in every mode, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks, nothing open | `--release`, layout r10, f0c93d8 |

Timing of paths through the SRAMs, power and drop rest on the SRAMs'
typical-only timing views and the specification's power per macro, and are
estimates. `runs/signoff.csv` holds the run's figures under `smilax_bie_metal`
(power 131.4 mW at TT).

## Release 1.0

Release 1.0 is commit fec93d1, layout r8, signed off in all four modes at SS,
TT and FF (`runs/layout_r8.rst`, `runs/release_1.0.rst`): setup +46.0 ps at
SS, hold +10.1 ps at FF, 38,517 synthesized cells. Its RTL is the frozen RTL of
this checkout, and `make release-1.0` builds its layout again and checks the
placed DEF, the final DEF, the final netlist and the chain list against
`release/1.0/layout.sha256`. Its sign-off configuration is
`signoff/smilax_bie.toml`, whose rows in `runs/signoff.csv` are named
`smilax_bie`. Its views, restored byte for byte from commit 544ebf0, stand in
`release/1.0/views`; `make release-1.0-views` rebuilds them with release 1.0's
own abstract script and passed its configuration's `rebuilt` check on this
build. Release 1.0's abstract leaves M1 to M6 open between the pins, so it
fails the later read-back check of review row R24, which that target leaves
out.

## Status at release 1.2

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`), integration notes for
  the chip (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`, 30 findings with the run that covers each);
- reference model (`model/`) and the self-checking bench (`tb/`), ten runs,
  all passing, with coverage and mutants, and a wrapper bench with checks on
  the design's own signals (`make bench-probes`) and its bad RTL cases; in
  release 1.2 every run writes the pass bits, toggles them next to expired
  descriptors and checks each descriptor against the old value, the new one or
  either, handled whole;
- full RTL (`rtl/`), synthesized and proved equal to the RTL, and the patches of
  releases 1.1 and 1.2 (`eco/`), whose syntheses are proved equal to the
  patched RTL;
- constraints for the four modes (`constraints/`), with scan enable and capture
  timed in `shift`, UPF (`upf/`) and the sign-off configurations of all three
  releases (`signoff/`);
- floorplan, power grid, scan, placement, clock trees, routing, fill cells,
  GDS, the repair stage on sign-off's parasitics, and the hand-off views
  (`flow/`);
- the functional ECO of release 1.1 (`flow/eco_change.tcl`,
  `scripts/eco_patch.py`) with its spare cells, and the metal-only ECO of
  release 1.2 (`scripts/metal_patch.py`, `flow/metal_change.tcl`) from those
  spares, with sign-off's `frozen` check of base layers against release 1.1;
- hand-off views of layout r10 committed in `views/` and proved rebuilt by
  sign-off, read back against the netlist, and each earlier release's views
  where its own configuration reads them (R27);
- the whole sign-off in every mode, the netlist simulations, the scan shift of
  every chain and our own target checks on the final layout (run r10);
- drop maps of VDD, VDD_SW and VSS (`runs/ir_*.png`);
- release 1.3's fast part (layout r11 at 800 ps): its configuration, design
  file and constraints, its own synthesis proved equal to the RTL, its layout
  with spare groups, the whole sign-off and the release run in every mode,
  the netlist runs, the scan shift, the target check, the drop maps
  (`runs/fast/`) and its views in `views/fast/`.

Open, and known weaknesses:

- the fresh-clone build of release 1.3 stopped once, at the fast part's
  pictures, because its commit had no `runs/fast` folder; after the fix it was
  run on in the same clone, so no single uninterrupted `make signoff` of the
  final commit is recorded (`runs/release_1.3.rst`);
- the bench took 42 s inside each whole run, over sign-off's 40 s note;
- our own endpoint timing (`make layout-sta`) reads the output-port paths up
  to 36 ps below sign-off: its session takes the port budgets from another
  register next to the mean arrival, with less common clock path to the
  lanes (the likely cause, not traced further); it serves to compare layouts
  on one footing, and sign-off is the judge (`runs/layout_r11.rst`);
- sign-off's power and drop count each SRAM at the specification's fixed
  power, which does not follow the clock: the fast part's 134.2 mW leaves out
  the SRAMs' 5% more at 1.25 GHz (about 5 mW), and only our drop maps count it,
  as an upper bound with every current 1.05 times;

- the metal patch is found by simulation and proved by the equivalence checker
  in rounds, each adding the checker's counterexamples as vectors. The proof
  runs on one thread so that its counterexamples repeat, and two builds gave
  the same three rounds and the same patch, but a later checker version may
  give other counterexamples and so another choice of spares;
- hold at FF fell to +8.0 ps on the scan link out of `PASS_EXPIRED_B`'s spare
  flop, a wire between two clock leaves with no hold buffer, which a metal
  change cannot add; setup at SS is +13.2 ps on the mended read-back of bit 4
  (`runs/layout_r10.rst`);
- release 1.0's abstract, rebuilt with its own script, fails the read-back
  check of later releases (R24), which `make release-1.0-views` leaves out;
- no mutant of sign-off's draws (the default and `--seed 2` and `3`) lies on
  the new lines; the new logic is covered by three bad cases of
  `make bench-probes-bad` and was judged by eight hand-made mutants in scratch
  copies (`runs/mutants.rst`). The seed draws leave 8 survivors in release
  1.0's logic, which are open;
- release 1.2's bench runs took 41 to 58 s in sign-off's own figure on a loaded
  machine (the release 1.1 bench took 42 to 46 s beside it), over the 40 s
  that sign-off notes slows its netlist runs and mutants; the simulated cycles
  rose 3.8% on release 1.1;
- an expired descriptor whose pass-bit outcome may go either way is judged
  dropped after 64 cycles without a copy leaving its pipe, so copies held back
  longer around a pass-bit write would give a false failure; no run holds
  links there, turns pipe B off with `FORCE` around such a descriptor, or
  loses a pass-bit write to `hresetn`;
- 358 spare gates and 46 spare flops remain, with their clock, data, scan input
  and scan enable tied low, so a metal change must connect all four to use a
  flop;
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
  of the die may not have been drawn;
- a variant that only opens the clamps later in `RUN` passes `clamp_change`,
  since pipe B's outputs are still at their reset values then;
- SRAM timing, power and drop are estimates (typical-only SRAM views, the
  specification's power per macro).

`signoff/pending` is empty, and there is no `tb/pending`.

## RTL freeze

The RTL is frozen at commit d7ebd1c, the RTL of layout r8 and release 1.0. It
differs from the first freeze (d6df5f0) by the memory-test restart fix and the
removal of an unreachable guard (review rows R22 and R23). An RTL change needs
a reason from a report, a review or a failing test, written in its commit.
The changes of releases 1.1 and 1.2 came by change request, and the mend of
release 1.6 from review rows R46 and R47; all three stand as patches in
`eco/`, applied in turn to copies of the frozen RTL.

## Build and test

The test command is:

    make ci

It makes the patched copies first (releases 1.1 and 1.2, the mend, the
derivative and the low-power part, after the scope check of the low-power
patch). Then three groups run side by side. The first runs the standard
part's bench with its coverage and mutants through the sign-off command, the
wrapper bench and its bad cases, the standard part's synthesis and its
equivalence, the bench at 800 ps under the fast part's configuration, the fast
part's synthesis at 800 ps and its equivalence, the committed views against
the synthesized netlist, the pin map, the frozen start's script on a small
case and a bad one, the standard part's floorplan and placement with the early
sign-off of the placed design and its floorplan and scan checks, and the bad
cases of the floorplan check, the target check, the spare-group table, the
drop maps and the endpoint classes. The second runs the three-lane
derivative's synthesis, bench with coverage and mutants, floorplan and
placement with the early sign-off, and the walker's queue bench with its bad
case; its equivalence proof is left out (see the open items of release 1.6). The third runs the low-power part's synthesis with the gate
table and its bad case, the bad cases of the SRAM arrival and hold-buffer
scripts, its equivalence with the gates' hints, its bench with coverage and
mutants, and the bad cases of the power report and of the load rates.
`.ci/run` calls it. It passed at commit 4252952 in a fresh clone with an
empty `HOME`, 36 steps in 622 s (`runs/release_1.6.rst`); later commits hold
documents only.

`make signoff` rebuilds every result from a clean checkout: the standard part
from its synthesis to its views (`make std-pass`, layout r27, views in
`build/views_std`), the fast part (`make fast-pass`, r28, `build/views_fast`),
the derivative (`make lanes3-pass`, r29, `build/views_lanes3`) and the
low-power part (`make lp-pass`, r30, `build/views_lp`), each with its
pictures; then the whole sign-off of the four, one at a time, each followed by
its drop maps and the timing of `scan_en` in shift (`make layout-scan-enable`,
and its bad case once), and beside them each part's netlist simulations, scan
shift of every chain, target check and spare-group table, and the wrapper
bench once; last, `make release-1.6-check` compares the four layouts with
`release/1.6/`. With `SIGNOFF_RECORD=--record` it renews the four rows of
`runs/signoff.csv`. Views hold GDS, LEF, Liberty at each corner, netlist,
SPEF, SDC by mode, UPF, scan chains and drop maps.

Other targets: `make std-pass`, `make fast-pass` (also `make release-1.3`),
`make lanes3-pass`, `make lp-pass`, `make signoff-checks-std`,
`make signoff-checks-fast`, `make signoff-checks-lanes3`,
`make signoff-checks-lp` (each part's whole sign-off and own runs),
`make release-1.6-check`, `make function` (the standard part's bench),
`make function-fast`, `make function-lanes3`, `make function-lp`,
`make synth-std`, `make synth-fast`, `make synth-lanes3`, `make synth-lp` and
their `equivalence-` targets, `make layout-scan-enable` and
`make layout-scan-enable-bad` (`LAYOUT_VARIANT=...`), `make frozen-start`
(r10's outline, rows, cells and pins from r10's final DEF), `make power-report
CONFIG=...`, `make load-rates`, `make layout-clock-arrivals`, `make layout-sta`
(endpoint slacks by class), `make layout` (floorplan to placed design, with
reports, drop analysis, DEF, picture and checks), `make bench`, `make early`.
The builds of earlier releases stay as targets outside `make signoff` and CI:
`make release-1.0` and `make release-1.1` (layouts r8 and r9, the functional
ECO), `make synth-metal layout-metal` (r10, the metal ECO, with
`make release-1.2-check`), `make release-1.3-check` to `make
release-1.5-check`, `make release-1.0-views` and `make release-1.1-views`,
`make function-1.0`, `make function-1.1` and `make function-1.2`. They ran
last at commit c77aa18, where r8 to r10 were rebuilt byte for byte against
their checksums in the working build; the crossing constraints have changed
since, so they are not expected to repeat their layouts at later commits.
`make pin-map` prints the pins and bumps from the
committed abstract. `build/` holds every result and can be a link to a larger
disk.

## Tools

The project needs the installed sign-off command, `signoff`, which checks the
bench, coverage, mutants, equivalence, crossings, timing in every mode, layout,
power and drop, DRC and LVS against `signoff/smilax_bie_std.toml` (the
standard part of release 1.6), `signoff/smilax_bie_lp.toml` (the low-power
part), `signoff/smilax_bie_lanes3.toml` (the
three-lane derivative, with its own limits), `signoff/smilax_bie_fast.toml` (the
fast part), `signoff/smilax_bie_metal.toml` (release 1.2, layout r10),
`signoff/smilax_bie_eco.toml` (release 1.1) or `signoff/smilax_bie.toml`
(release 1.0) and the specification's limits in
`signoff/smilax_bie.limits.toml`. Synthesis, place
and route, simulation and equivalence run on the team's tools, which are named
only in `tools/` (see `tools/README.rst` for versions and which tool runs each
step). The flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, and the open tools on the machine image (OpenROAD, Yosys, Verilator,
KLayout).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file, frozen at release 1.0 |
| `eco/` | the changes of releases 1.1 and 1.2 and the mend of release 1.6, patches on the RTL and benches |
| `lanes3/` | the three-lane derivative's RTL, model and benches, one patch on the mended copy |
| `lp/` | the low-power part's RTL change, one patch on the mended copy |
| `macros/` | simulation models of the SRAMs and of the two kit cells the RTL instantiates |
| `model/` | transaction-level reference model |
| `tb/` | top-level bench and unit benches |
| `constraints/`, `upf/` | timing constraints by mode, power intent |
| `flow/` | floorplan, grid, scan, placement and layout scripts; `flow/lanes3/` those of the three-lane derivative, `flow/clock_gates.tcl` the low-power part's clock gates |
| `tools/` | everything that names the team's four tools |
| `signoff/` | sign-off configurations of the releases and parts, locked limits, open items |
| `scripts/` | own checks and CI steps |
| `tests/cases/` | inputs of our checks' own cases, most of which the checks must fail on |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records, layout pictures; `runs/std/` those of the standard part, `runs/fast/` of the fast part, `runs/lanes3/` of the derivative, `runs/lp/` of the low-power part |
| `release/` | checksums of the layouts of releases 1.0 to 1.6, the committed views of 1.0 and 1.1, and r10's frozen start (`release/1.2/r10_start.def`) |
| `views/` | hand-off views of the standard part (r27), in `views/fast/` of the fast part (r28), in `views/lanes3/` of the three-lane derivative (r29) and in `views/lp/` of the low-power part (r30) |
