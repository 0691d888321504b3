# Smilax-BIE

Smilax-BIE is the BIER ingress imposition engine of a provider-edge router ASIC.
It takes packet descriptors for two 400GbE ports on two pipes, looks up each
packet's flow, walks its list of nonzero sets and emits one copy per set: the
352-bit BIER header followed by the 32-bit buffer handle. Each pipe has two
lanes, and each lane emits up to one copy per cycle of the 1.19 GHz core clock.
Pipe B sits on a switched supply, so that line cards without the second port
can remove it. The block is one flat level, `smilax_bie`, in ASAP7, with ten
SRAMs and about 38,000 cells at synthesis.

![Final layout, run r7: signal and clock wires over pipe B (west, fenced, on VDD_SW) and pipe A (east)](runs/layout_routed.png)

The design is **signed off**: the whole sign-off run on the routed layout of
run r7 (layout built at commit d6df5f0) ends in SIGNOFF PASS in all four modes
(func, func_b_off, shift, mbist) at SS, TT and FF, at commit 3366ee7 and again
with the extended bench at commit 9d5fcad. The
design is one flat level, so timing across a hierarchy does not apply. The RTL
is frozen at commit d6df5f0 (see below).

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 840 ps | +39.4 ps setup slack, every mode | sign-off, layout r7, d6df5f0 |
| hold at SS, TT and FF, every mode | no violation | +16.8, +10.7, +7.5 ps | sign-off, layout r7, d6df5f0 |
| port registers near the mean clock arrival | 42 ps | 8.8 ps at SS | sign-off, layout r7, d6df5f0 |
| clock slew | 60 ps | 26.7 ps at TT | sign-off, layout r7, d6df5f0 |
| copies per 1000 cycles, four lanes, line rate | at least 3990 | 4000 | bench `workload`, sign-off, 9d5fcad |
| descriptor to first copy, idle pipe | at most 8 cycles | 7 | bench `latency`, sign-off, 9d5fcad |
| SLVT share of cells | at most 32% | 14.4% | `make check-targets`, layout r7, d6df5f0 |
| utilization, cells and SRAMs over the core | 52% | 52.4% (target check), 52.9% (sign-off) | layout r7, d6df5f0 |
| outline | about 1.3:1 | 263.4 x 203.0 um die (1.30:1) | layout r7, d6df5f0 |
| static IR drop at 1.25 times peak power | at most 3% | 1.51% VDD, 1.23% VDD_SW, 1.38% VSS (estimate, SRAM power per macro) | sign-off `ir` x 1.25, layout r7, d6df5f0 |
| bumps at 50 um, VDD_SW only over pipe B; a third of M7 reserved | as planned | 12 VDD, 8 VDD_SW, 20 VSS bumps; 31.6% of M7 tracks in bands, no wire of ours in them | `make check-targets`, layout r7, d6df5f0 |
| synthesized cells | at most 100,000 | 37,945 | `make synth`, d6df5f0 |
| scan chain length | about 500 flops | 479 (always-on), 480 (pipe B), 113 (AHB) | layout r7, d6df5f0 |
| scan shift through every chain, final netlist | pass | 24 of 24 chains | `make netsim`, layout r7, d6df5f0 |
| four-state simulations of the final netlist | no unknown | functional, shift, power-on and reset runs pass | `make netsim`, layout r7, d6df5f0 |
| memory BIST on the final netlist, pipe B powered from reset | pass | pass, both pipes | `make netsim`, layout r7, d6df5f0 |
| bench coverage | 90% of lines and branches | 99.1% lines, 99.4% branches | sign-off, 9d5fcad |
| bench mutants | 85% of all, 70% of control | 96.7% (29 of 30), 95% (19 of 20) | sign-off, 9d5fcad |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF PASS | layout r7, 3366ee7 and 9d5fcad |

Timing of paths through the SRAMs, power and drop rest on the SRAMs'
typical-only timing views and the specification's power per macro, and are
estimates. `runs/layout_r7.rst` has the run's record and report excerpts, and
`runs/signoff.csv` its figures.

## Status

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, nineteen findings with the run that covers each);
- reference model (`model/`) and the self-checking bench (`tb/`), ten runs,
  all passing, with coverage and mutants;
- full RTL (`rtl/`), synthesized and proved equal to the RTL;
- constraints for the four modes (`constraints/`), UPF (`upf/`) and the
  sign-off configuration (`signoff/`);
- floorplan, power grid, scan, placement, clock trees, routing, fill, GDS, the
  repair stage on sign-off's parasitics and the hand-off views (`flow/`);
- the whole sign-off in every mode, the netlist simulations, the scan shift of
  every chain and our own target checks on the final layout (run r7);
- drop maps of VDD, VDD_SW and VSS (`runs/ir_*.png`).

Global routing leaves no gcell edge short of tracks. 79 edges end one track over
the quarter of each layer that it keeps back for the detailed router, which then
finishes with no violation (`runs/layout_r7.rst`).

Open, and known weaknesses:

- two mutant survivors of the sign-off draw stay: one changes a guard in the
  register file that no port sequence reaches, the other a BIST restart in one
  exact cycle whose status the interface leaves undefined
  (`runs/mutants.rst`);
- a write of `BIST_CTRL` one cycle after the last read of a running test
  restarts it but shows done and pass, from the cleared fail bits, until the new
  test ends. The interface now requires software to restart a test only once it
  is done; the RTL is frozen and unchanged.

`signoff/pending` is empty.

## RTL freeze

The RTL is frozen at commit d6df5f0, the commit of the layout that was signed
off in run r7. From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## Build and test

The test command is:

    make ci

It runs the bench, its coverage and its mutants through the sign-off command,
synthesis, the equivalence check, the floorplan and placement, the early
sign-off of the placed design, the floorplan and scan checks, and the bad cases
of the floorplan check, the target check and the drop maps. `.ci/run` calls it,
in about ten minutes.

Other targets: `make synth`, `make layout` (floorplan to placed design, with
reports, drop analysis, DEF, picture and checks), `make bench`, `make early`.
`make signoff` rebuilds every result from a clean checkout: synthesis, the
layout to GDS, the repair on sign-off's parasitics, the hand-off views (GDS,
LEF, Liberty at each corner, netlist, SPEF, SDC by mode, UPF) in
`build/views`, the layout pictures, the whole sign-off, the netlist
simulations, the target check and the drop maps; with
`SIGNOFF_RECORD=--record` it renews `runs/signoff.csv`. From a clean checkout
it takes about 26 minutes on 12 threads and repeats layout r7 exactly.
`build/` holds every result and can be a link to a larger disk.

## Tools

The project needs the installed sign-off command, `signoff`, which checks the
bench, coverage, mutants, equivalence, crossings, timing in every mode, layout,
power and drop, DRC and LVS against `signoff/smilax_bie.toml` and the
specification's limits in `signoff/smilax_bie.limits.toml`. Synthesis, place
and route, simulation and equivalence run on the team's tools, which are named
only in `tools/` (see `tools/README.rst` for versions and which tool runs each
step). The flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, and the open tools on the machine image (OpenROAD, Yosys, Verilator,
KLayout).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `macros/` | simulation models of the SRAMs and of the two kit cells the RTL instantiates |
| `model/` | transaction-level reference model |
| `tb/` | top-level bench and unit benches |
| `constraints/`, `upf/` | timing constraints by mode, power intent |
| `flow/` | floorplan, grid, scan, placement and layout scripts |
| `tools/` | everything that names the team's four tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks and CI steps |
| `tests/cases/` | inputs that our checks must fail on |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records, layout picture |
