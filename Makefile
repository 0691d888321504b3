SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG = signoff/smilax_bie.toml
CLEAN = build/signoff

# RELEASE 1.1
# Release 1.0's RTL and benches stay frozen. The change of release 1.1 is a
# patch that make applies to a copy of them, which has its own design file.
ECO_SOURCE = build/eco_source
ECO_CHANGE = eco/expired_descriptors.patch
ECO_COPIED = $(RTL) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  tests/netsim/netsim_tb.sv
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
SIGNOFF_ECO_CONFIG = signoff/smilax_bie_eco.toml

# RELEASE 1.2
# The change of release 1.2 is a second patch, applied after release 1.1's.
METAL_SOURCE = build/metal_source
METAL_CHANGE = eco/pass_expired.patch
METAL_RTL = $(addprefix $(METAL_SOURCE)/,$(RTL))
SIGNOFF_METAL_CONFIG = signoff/smilax_bie_metal.toml

# RELEASE 1.6
# The mend of the register bridge and the table port is a third patch on
# release 1.2's RTL and bench, applied after its two. Every part is built from
# this copy: the standard part, laid out afresh in release 1.2's slot (variant
# std), and the copies of the fast part, the derivative and the low-power part.
MEND_SOURCE = build/mend_source
MEND_CHANGE = eco/bridge_table_port.patch
MEND_RTL = $(addprefix $(MEND_SOURCE)/,$(RTL))
SIGNOFF_STD_CONFIG = signoff/smilax_bie_std.toml
STD_VIEWS = build/views_std
STD_RUNS = runs/std

# RELEASE 1.3
# The speed grade keeps release 1.2's function and RTL. Its design file is
# release 1.2's with clk at a period and a target of 0.8 ns, and the 800-ps
# constraints as the flow's.
FAST_SOURCE = build/fast_source
SIGNOFF_FAST_CONFIG = signoff/smilax_bie_fast.toml
FAST_ECO_PARASITICS = build/signoff/fast/parasitics
FAST_VIEWS = build/views_fast
FAST_VIEW_PARASITICS = build/signoff/views_fast/parasitics
FAST_RUNS = runs/fast

# THREE-LANE DERIVATIVE
# A block of its own with release 1.2's function at three lanes a pipe. Its
# RTL, model and bench changes are one patch, applied after release 1.2's two
# to a copy with its own design file.
LANES3_SOURCE = build/lanes3_source
LANES3_CHANGE = lanes3/lanes3.patch
SIGNOFF_LANES3_CONFIG = signoff/smilax_bie_lanes3.toml

# RELEASE 1.5
# The low-power part keeps release 1.2's function, bench and slot. Its RTL
# change is one patch on release 1.2's copy, which may touch the RTL alone.
LP_SOURCE = build/lp_source
LP_CHANGE = lp/lp.patch
SIGNOFF_LP_CONFIG = signoff/smilax_bie_lp.toml

include $(wildcard tools/*.mk)

.PHONY: early bench function function-1.0 function-1.1 function-1.2 function-fast function-lanes3 function-lp eco-source metal-source mend-source fast-source lanes3-source lp-source lp-patch-bad clock-gates-bad lp-scripts-bad signoff release-1.0 release-1.1 release-1.0-views release-1.1-views release-1.2-check release-1.3 release-1.3-check release-1.4-check release-1.5-check release-1.6-check std-pass fast-pass lanes3-pass lp-pass release-1.0-synth-check release-1.0-place-check signoff-checks signoff-checks-std signoff-checks-fast signoff-checks-lanes3 signoff-checks-lp spare-groups spare-groups-bad metal-nets-bad ir-maps ir-maps-cases sta-classes-cases views-check views-check-bad pin-map pin-map-cases frozen-start frozen-start-cases \
  layout-picture-labelled layout-lanes3-picture-labelled ci clean

# SIGN-OFF
# Constraints and taps of one netlist or DEF, by default the synthesized netlist, for example
# make early EARLY=build/layout/results/asap7/smilax_bie/base/3_place.def.
EARLY ?= $(SYNTH_STD_NETLIST)

early: $(EARLY)
	signoff run $(SIGNOFF_STD_CONFIG) --early $(EARLY)

bench: $(MEND_SOURCE)/design.json
	signoff run $(SIGNOFF_STD_CONFIG) --only lock,design,bench --out build/signoff/bench

# The standard part's bench with its coverage and mutants, as CI runs it, and
# the same for releases 1.2, 1.1 and 1.0 before the mend.
function: $(MEND_SOURCE)/design.json
	signoff run $(SIGNOFF_STD_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

function-1.2: $(METAL_SOURCE)/design.json
	signoff run $(SIGNOFF_METAL_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_1.2

function-1.1: $(ECO_SOURCE)/design.json
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_1.1

function-1.0:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_1.0

$(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)): $(ECO_SOURCE)/design.json ;

# The copy of the RTL and benches with the change applied. The patch must apply
# exactly, without fuzz.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_COPIED) $(ECO_CHANGE) design.json
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SOURCE)
	patch -p1 -F 0 -s -d $(ECO_SOURCE) < $(ECO_CHANGE)
	python3 -c 'import json, sys; design = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + file for file in design["files"]]; \
	  design["bench"]["files"] = [prefix + file for file in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(prefix + "design.json", "w"), indent=2)' $(ECO_SOURCE)

# The copy with release 1.2's change, made from release 1.1's copy.
metal-source: $(METAL_SOURCE)/design.json

$(addprefix $(METAL_SOURCE)/,$(ECO_COPIED)): $(METAL_SOURCE)/design.json ;

$(METAL_SOURCE)/design.json: $(ECO_SOURCE)/design.json $(METAL_CHANGE)
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	tar cf - -C $(ECO_SOURCE) $(ECO_COPIED) | tar xf - -C $(METAL_SOURCE)
	patch -p1 -F 0 -s -d $(METAL_SOURCE) < $(METAL_CHANGE)
	sed 's|$(ECO_SOURCE)/|$(METAL_SOURCE)/|g' $(ECO_SOURCE)/design.json > $@

# The copy with the mend, made from release 1.2's copy.
mend-source: $(MEND_SOURCE)/design.json

$(addprefix $(MEND_SOURCE)/,$(ECO_COPIED)): $(MEND_SOURCE)/design.json ;

$(MEND_SOURCE)/design.json: $(METAL_SOURCE)/design.json $(MEND_CHANGE)
	rm -rf $(MEND_SOURCE)
	mkdir -p $(MEND_SOURCE)
	tar cf - -C $(METAL_SOURCE) $(ECO_COPIED) | tar xf - -C $(MEND_SOURCE)
	patch -p1 -F 0 -s -d $(MEND_SOURCE) < $(MEND_CHANGE)
	sed 's|$(METAL_SOURCE)/|$(MEND_SOURCE)/|g' $(METAL_SOURCE)/design.json > $@

fast-source: $(FAST_SOURCE)/design.json

$(FAST_SOURCE)/design.json: $(MEND_SOURCE)/design.json
	mkdir -p $(FAST_SOURCE)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]; assert len(clocks) == 1; \
	  clocks[0].update(period_ns=0.8, target_ns=0.8); \
	  assert design["flow"]["sdc"] == ["constraints/func.sdc"]; design["flow"]["sdc"] = ["constraints/func_fast.sdc"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

# The copy with the derivative's change, made from the mended copy.
lanes3-source: $(LANES3_SOURCE)/design.json

$(addprefix $(LANES3_SOURCE)/,$(ECO_COPIED)): $(LANES3_SOURCE)/design.json ;

$(LANES3_SOURCE)/design.json: $(MEND_SOURCE)/design.json $(LANES3_CHANGE)
	rm -rf $(LANES3_SOURCE)
	mkdir -p $(LANES3_SOURCE)
	tar cf - -C $(MEND_SOURCE) $(ECO_COPIED) | tar xf - -C $(LANES3_SOURCE)
	sed 's|$(MEND_SOURCE)/|$(LANES3_SOURCE)/|g' $(MEND_SOURCE)/design.json > $@
	patch -p1 -F 0 -s -d $(LANES3_SOURCE) < $(LANES3_CHANGE)

# The copy with the low-power part's change, made from the mended copy.
lp-source: $(LP_SOURCE)/design.json

$(addprefix $(LP_SOURCE)/,$(ECO_COPIED)): $(LP_SOURCE)/design.json ;

$(LP_SOURCE)/design.json: $(MEND_SOURCE)/design.json $(LP_CHANGE) scripts/patch_scope.py
	python3 scripts/patch_scope.py $(LP_CHANGE) rtl/
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	tar cf - -C $(MEND_SOURCE) $(ECO_COPIED) | tar xf - -C $(LP_SOURCE)
	sed 's|$(MEND_SOURCE)/|$(LP_SOURCE)/|g' $(MEND_SOURCE)/design.json > $@
	patch -p1 -F 0 -s -d $(LP_SOURCE) < $(LP_CHANGE)

# The scope check must fail on a patch that also touches the bench.
lp-patch-bad:
	mkdir -p build/lp_cases
	! python3 scripts/patch_scope.py tests/cases/lp_touches_bench.patch rtl/ > build/lp_cases/scope.log
	grep -q 'FAIL tb/smilax_bie_tb.sv lies outside rtl/' build/lp_cases/scope.log

# The gate report must fail on a gate whose enable follows an input port in the
# same cycle, and must leave the case as it is.
clock-gates-bad:
	mkdir -p build/lp_cases
	cp tests/cases/clock_gates_bad/netlist.json tests/cases/clock_gates_bad/netlist.v build/lp_cases/
	! python3 scripts/clock_gates.py --rename build/lp_cases/netlist.json build/lp_cases/netlist.v \
	  build/lp_cases/clock_gates.csv > build/lp_cases/clock_gates.log
	grep -q 'FAIL clockgate\$$_1: enable follows input copy_ready valid in the same cycle' build/lp_cases/clock_gates.log
	cmp build/lp_cases/netlist.v tests/cases/clock_gates_bad/netlist.v

# The SRAM clock arrivals must fail on a folder without a corner's table, and
# the hold-buffer count on a netlist without the ten SRAMs.
lp-scripts-bad:
	mkdir -p build/lp_cases/arrivals
	rm -f build/lp_cases/arrivals/*.tsv
	! python3 scripts/clock_arrivals.py build/lp_cases/arrivals > build/lp_cases/arrivals.log
	grep -q '^FAIL .*ss.tsv' build/lp_cases/arrivals.log
	! python3 scripts/sram_hold_padding.py tests/cases/clock_gates_bad/netlist.v > build/lp_cases/hold_padding.log
	grep -q '^FAIL 0 SRAMs found, not 10' build/lp_cases/hold_padding.log

# The low-power part's bench with its coverage and mutants.
function-lp: $(LP_SOURCE)/design.json
	signoff run $(SIGNOFF_LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_lp

# The derivative's bench with its coverage and mutants.
function-lanes3: $(LANES3_SOURCE)/design.json
	signoff run $(SIGNOFF_LANES3_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_lanes3

# The bench of release 1.2 at 800 ps, and the sdc check of the speed grade's
# configuration on release 1.2's 840-ps constraints, which must fail.
function-fast: $(FAST_SOURCE)/design.json
	signoff run $(SIGNOFF_FAST_CONFIG) --only lock,design,bench --out build/signoff/function_fast

# Every result from a clean checkout: each of the four parts from its own
# synthesis of the mended RTL to its views, then the whole sign-off of each,
# one at a time, with each part's own runs beside them (signoff-checks). The
# own runs go on after a failed sign-off, and the target fails if any failed.
# SIGNOFF_RECORD=--record writes the runs' figures into runs/signoff.csv.
# The layouts of releases 1.0 to 1.5 and the ECOs of releases 1.1 and 1.2 are
# no longer built here; their targets stay (release-1.0, release-1.1,
# layout-metal, release-1.2-check to release-1.5-check).
SIGNOFF_RECORD ?=

signoff:
	$(MAKE) std-pass
	$(MAKE) fast-pass
	$(MAKE) lanes3-pass
	$(MAKE) lp-pass
	$(MAKE) signoff-checks
	$(MAKE) release-1.6-check

# RELEASE 1.6: THE STANDARD PART
# From its own synthesis: placed and judged, tree and global route judged,
# routed to GDS, repaired on sign-off's parasitics, its pictures, and its views
# on sign-off's parasitics of the result, all in variant std on eight threads.
std-pass:
	$(MAKE) synth-std
	$(MAKE) layout-std-place LAYOUT_THREADS=8
	$(MAKE) layout-std-grt LAYOUT_THREADS=8
	$(MAKE) layout-std-route LAYOUT_THREADS=8
	signoff run $(SIGNOFF_STD_CONFIG) --only parasitics --out $(dir $(STD_ECO_PARASITICS))
	$(MAKE) layout-std-eco LAYOUT_THREADS=8
	$(MAKE) layout-std-pictures
	$(MAKE) layout-picture-labelled LAYOUT_VARIANT=std LABELLED_PICTURE=$(STD_RUNS)/layout_labelled.png
	signoff run $(SIGNOFF_STD_CONFIG) --only parasitics --out $(dir $(STD_VIEW_PARASITICS))
	$(MAKE) layout-std-views LAYOUT_THREADS=8

# RELEASE 1.3
# The speed grade from its own synthesis: placed and judged, tree and global
# route judged, routed to GDS, repaired on sign-off's parasitics, and its views
# on sign-off's parasitics of the result. Since release 1.6 it is built from
# the mended copy.
release-1.3: fast-pass

fast-pass:
	$(MAKE) synth-fast $(FAST_SOURCE)/design.json
	$(MAKE) layout-fast-place
	$(MAKE) layout-fast-grt
	$(MAKE) layout-fast-route
	signoff run $(SIGNOFF_FAST_CONFIG) --only parasitics --out $(dir $(FAST_ECO_PARASITICS))
	$(MAKE) layout-fast-eco
	signoff run $(SIGNOFF_FAST_CONFIG) --only parasitics --out $(dir $(FAST_VIEW_PARASITICS))
	$(MAKE) layout-fast-views layout-fast-pictures

# THREE-LANE DERIVATIVE
# Synthesis, floorplan and placement, tree, global and detailed route, GDS, the
# repair on sign-off's parasitics, the pictures, and the views on sign-off's
# parasitics of the result, all in variant lanes3.
lanes3-pass:
	$(MAKE) synth-lanes3
	$(MAKE) layout-lanes3-floorplan layout-lanes3-place LAYOUT_THREADS=8
	$(MAKE) layout-check LAYOUT_VARIANT=lanes3
	$(MAKE) layout-lanes3-cts layout-lanes3-grt LAYOUT_THREADS=8
	$(MAKE) layout-lanes3-route layout-lanes3-final layout-lanes3-gds LAYOUT_THREADS=8
	signoff run $(SIGNOFF_LANES3_CONFIG) --only parasitics --out build/signoff/lanes3_parasitics
	$(MAKE) layout-lanes3-eco LAYOUT_THREADS=8
	$(MAKE) layout-lanes3-pictures layout-lanes3-picture-labelled
	signoff run $(SIGNOFF_LANES3_CONFIG) --only parasitics --out build/signoff/views_lanes3
	$(MAKE) layout-lanes3-views LAYOUT_THREADS=8

# RELEASE 1.5
# The low-power part from its synthesis: placed and judged, tree and global
# route judged, routed to GDS, repaired on sign-off's parasitics, its pictures,
# and its views on sign-off's parasitics of the result, all in variant lp on
# eight threads.
lp-pass:
	$(MAKE) synth-lp
	$(MAKE) layout-lp-place LAYOUT_THREADS=8
	$(MAKE) layout-lp-grt LAYOUT_THREADS=8
	$(MAKE) layout-lp-route LAYOUT_THREADS=8
	signoff run $(SIGNOFF_LP_CONFIG) --only parasitics --out $(dir $(LP_ECO_PARASITICS))
	$(MAKE) layout-lp-eco LAYOUT_THREADS=8
	$(MAKE) layout-lp-pictures
	signoff run $(SIGNOFF_LP_CONFIG) --only parasitics --out $(dir $(LP_VIEW_PARASITICS))
	$(MAKE) layout-lp-views LAYOUT_THREADS=8

# RELEASE 1.0
# Release 1.0's layout (run r8) from the frozen RTL: placed, routed and repaired
# as it was released, and equal to r8 byte for byte.
release-1.0:
	$(MAKE) synth
	$(MAKE) layout LAYOUT_VARIANT=base
	$(MAKE) layout-cts layout-grt layout-route layout-final layout-gds LAYOUT_VARIANT=base
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out build/signoff/base
	$(MAKE) layout-eco LAYOUT_VARIANT=base LAYOUT_ECO_PARASITICS=build/signoff/base/parasitics
	cd $(ECO_START) && sha256sum -c $(CURDIR)/release/1.0/layout.sha256

# RELEASE 1.1
# Release 1.1's layout (run r9): the functional ECO on release 1.0's layout and
# its repair on sign-off's parasitics, equal to r9 byte for byte.
release-1.1:
	$(MAKE) synth-eco
	$(MAKE) layout-change LAYOUT_VARIANT=eco
	signoff run $(SIGNOFF_ECO_CONFIG) --only parasitics --out build/signoff/eco
	$(MAKE) layout-eco LAYOUT_VARIANT=eco
	cd $(METAL_START) && sha256sum -c $(CURDIR)/release/1.1/layout.sha256

# Release 1.2's metal ECO (run r10) against the signed-off one.
release-1.2-check:
	cd $(LAYOUT_WORK)/results/asap7/smilax_bie/metal && sha256sum -c $(CURDIR)/release/1.2/layout.sha256

# Release 1.3's layout (run r11) against the signed-off one.
release-1.3-check:
	cd $(LAYOUT_WORK)/results/asap7/smilax_bie/fast && sha256sum -c $(CURDIR)/release/1.3/layout.sha256

# Release 1.4's layout (run r21, the three-lane derivative) against the signed-off one.
release-1.4-check:
	cd $(LAYOUT_LANES3_RESULTS) && sha256sum -c $(CURDIR)/release/1.4/layout.sha256

# Release 1.5's layout (the low-power part) against the signed-off one.
release-1.5-check:
	cd $(LAYOUT_LP_RESULTS) && sha256sum -c $(CURDIR)/release/1.5/layout.sha256

# Release 1.6's four layouts against the signed-off ones.
release-1.6-check:
	for part in std fast lanes3 lp; do \
	  ( cd $(LAYOUT_WORK)/results/asap7/smilax_bie/$$part && sha256sum -c $(CURDIR)/release/1.6/$$part.sha256 ) || exit 1; done

# Each release's hand-off views, rebuilt from its own layout, and its own
# configuration's check of the committed ones. Release 1.0's abstract leaves M1
# to M6 open between the pins, which the read-back check of later releases
# fails (review row R24), so that check is left out for it.
release-1.0-views:
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out build/signoff/views_1.0
	$(MAKE) layout-views LAYOUT_VARIANT=base LAYOUT_VIEWS=build/views_1.0 LAYOUT_VIEW_PARASITICS=build/signoff/views_1.0/parasitics \
	  LAYOUT_VIEW_ABSTRACT=flow/view_abstract_1.0.tcl LAYOUT_VIEWS_CHECKED=0
	signoff run $(SIGNOFF_CONFIG) --only rebuilt --out build/signoff/rebuilt_1.0

release-1.1-views:
	signoff run $(SIGNOFF_ECO_CONFIG) --only parasitics --out build/signoff/views_1.1
	$(MAKE) layout-views LAYOUT_VARIANT=eco LAYOUT_VIEWS=build/views_1.1 LAYOUT_VIEW_PARASITICS=build/signoff/views_1.1/parasitics
	signoff run $(SIGNOFF_ECO_CONFIG) --only rebuilt --out build/signoff/rebuilt_1.1

# The synthesis and the placement of release 1.0 against run r8's, as CI runs them.
release-1.0-synth-check:
	cd $(SYNTH_DIR) && sha256sum -c $(CURDIR)/release/1.0/synth.sha256

release-1.0-place-check:
	cd $(ECO_START) && grep ' 3_place.def$$' $(CURDIR)/release/1.0/layout.sha256 | sha256sum -c

# The four parts, each with the whole sign-off, the netlist runs, the scan
# shift of every chain, the target check, the drop maps and the spare groups;
# the standard part also with the wrapper bench. The fast part's drop maps
# take every current 1.05 times for the clock (scripts/ir_maps.py).
STD_CHECKS = LAYOUT_VARIANT=std NETSIM_WORK=build/netsim_std IR_FOLDER=build/signoff/smilax_bie_std/ir \
  IR_MAPS=$(STD_RUNS) SPARE_GROUPS_TABLE=$(STD_RUNS)/spare_groups.csv

FAST_CHECKS = LAYOUT_VARIANT=fast NETSIM_WORK=build/netsim_fast IR_FOLDER=build/signoff/smilax_bie_fast/ir \
  IR_MAPS=$(FAST_RUNS) IR_ARGS="--clock-scale 1.05" SPARE_GROUPS_TABLE=$(FAST_RUNS)/spare_groups.csv

# In make signoff the four parts' own runs that read only the layout go
# beside the whole sign-offs, which run one at a time, and each part's drop
# maps follow its sign-off. Each part's own runs log into OWN_RUNS.
OWN_RUNS = build/own_runs

signoff-checks:
	rm -rf $(OWN_RUNS) && mkdir -p $(OWN_RUNS)
	status=0; \
	{ $(MAKE) -k netsim check-targets bench-probes spare-groups $(STD_CHECKS) > $(OWN_RUNS)/std.log 2>&1; \
	  echo $$? > $(OWN_RUNS)/std.status; } & \
	{ $(MAKE) -k netsim check-targets spare-groups $(FAST_CHECKS) > $(OWN_RUNS)/fast.log 2>&1; \
	  echo $$? > $(OWN_RUNS)/fast.status; } & \
	{ $(MAKE) -k netsim check-targets spare-groups $(LANES3_CHECKS) > $(OWN_RUNS)/lanes3.log 2>&1; \
	  echo $$? > $(OWN_RUNS)/lanes3.status; } & \
	{ $(MAKE) -k netsim check-targets spare-groups $(LP_CHECKS) > $(OWN_RUNS)/lp.log 2>&1; \
	  echo $$? > $(OWN_RUNS)/lp.status; } & \
	signoff run $(SIGNOFF_STD_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) ir-maps layout-scan-enable layout-scan-enable-bad $(STD_CHECKS) || status=1; \
	cp $(STD_RUNS)/ir_VDD.png $(STD_RUNS)/ir_VDD_SW.png $(STD_RUNS)/ir_VSS.png $(STD_VIEWS)/ || status=1; \
	signoff run $(SIGNOFF_FAST_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) ir-maps layout-scan-enable $(FAST_CHECKS) || status=1; \
	cp $(FAST_RUNS)/ir_VDD.png $(FAST_RUNS)/ir_VDD_SW.png $(FAST_RUNS)/ir_VSS.png $(FAST_VIEWS)/ || status=1; \
	signoff run $(SIGNOFF_LANES3_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) ir-maps layout-scan-enable $(LANES3_CHECKS) || status=1; \
	cp runs/lanes3/ir_VDD.png runs/lanes3/ir_VDD_SW.png runs/lanes3/ir_VSS.png build/views_lanes3/ || status=1; \
	signoff run $(SIGNOFF_LP_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) ir-maps power-report layout-scan-enable $(LP_CHECKS) CONFIG=$(SIGNOFF_LP_CONFIG) || status=1; \
	cp $(LP_RUNS)/ir_VDD.png $(LP_RUNS)/ir_VDD_SW.png $(LP_RUNS)/ir_VSS.png $(LP_VIEWS)/ || status=1; \
	wait; \
	for part in std fast lanes3 lp; do \
	  echo "=== own runs of $$part"; tail -n 60 $(OWN_RUNS)/$$part.log; \
	  [ "$$(cat $(OWN_RUNS)/$$part.status 2> /dev/null)" = 0 ] || { echo "own runs of $$part FAILED"; status=1; }; \
	done; \
	exit $$status

signoff-checks-std:
	status=0; \
	signoff run $(SIGNOFF_STD_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k netsim check-targets ir-maps spare-groups bench-probes layout-scan-enable layout-scan-enable-bad $(STD_CHECKS) || status=1; \
	cp $(STD_RUNS)/ir_VDD.png $(STD_RUNS)/ir_VDD_SW.png $(STD_RUNS)/ir_VSS.png $(STD_VIEWS)/ || status=1; \
	exit $$status

signoff-checks-fast:
	status=0; \
	signoff run $(SIGNOFF_FAST_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k netsim check-targets ir-maps spare-groups layout-scan-enable $(FAST_CHECKS) || status=1; \
	cp $(FAST_RUNS)/ir_VDD.png $(FAST_RUNS)/ir_VDD_SW.png $(FAST_RUNS)/ir_VSS.png $(FAST_VIEWS)/ || status=1; \
	exit $$status

# The low-power part's whole sign-off, its netlist runs, the scan shift of every
# chain with every gate open, the target check, the drop maps, the spare
# groups and the power by class and unit.
LP_CHECKS = LAYOUT_VARIANT=lp NETSIM_WORK=build/netsim_lp IR_FOLDER=build/signoff/smilax_bie_lp/ir \
  IR_MAPS=$(LP_RUNS) SPARE_GROUPS_TABLE=$(LP_RUNS)/spare_groups.csv

signoff-checks-lp:
	status=0; \
	signoff run $(SIGNOFF_LP_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k netsim check-targets ir-maps spare-groups power-report layout-scan-enable $(LP_CHECKS) CONFIG=$(SIGNOFF_LP_CONFIG) || status=1; \
	cp $(LP_RUNS)/ir_VDD.png $(LP_RUNS)/ir_VDD_SW.png $(LP_RUNS)/ir_VSS.png $(LP_VIEWS)/ || status=1; \
	exit $$status

# The three-lane derivative's whole sign-off, its netlist runs, the scan shift
# of every chain, the target check and the drop maps at 1.25 times peak.
LANES3_CHECKS = LAYOUT_VARIANT=lanes3 NETSIM_WORK=build/netsim_lanes3 IR_FOLDER=build/signoff/smilax_bie_lanes3/ir \
  IR_MAPS=runs/lanes3 SPARE_GROUPS_TABLE=runs/lanes3/spare_groups.csv

signoff-checks-lanes3:
	status=0; \
	signoff run $(SIGNOFF_LANES3_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k netsim check-targets ir-maps spare-groups layout-scan-enable $(LANES3_CHECKS) || status=1; \
	cp runs/lanes3/ir_VDD.png runs/lanes3/ir_VDD_SW.png runs/lanes3/ir_VSS.png build/views_lanes3/ || status=1; \
	exit $$status

# SPARE CELLS
# The spare groups of the final layout by place, for the plan. A group that
# lacks a kind fails.
SPARE_GROUPS_TABLE ?= runs/spare_groups.csv

spare-groups:
	python3 scripts/spare_groups.py $(NETSIM_DEF) $(SPARE_GROUPS_TABLE)

spare-groups-bad:
	mkdir -p build/spare_cases
	! python3 scripts/spare_groups.py tests/cases/spare_groups_incomplete.def build/spare_cases/spare_groups.csv \
	  > build/spare_cases/incomplete.log
	grep -q 'spare_ao_00 lacks inv, inv2, aoi21, oai21, ao22, buf, sdff' build/spare_cases/incomplete.log

# The list of nets that the metal ECO routed again must fail on a net missing
# from the layout and on one without wires.
metal-nets-bad:
	mkdir -p build/spare_cases
	! python3 scripts/metal_nets.py tests/cases/spare_groups_incomplete.def tests/cases/metal_nets_missing.txt \
	  build/spare_cases/metal_nets.csv > build/spare_cases/metal_nets.log
	grep -q 'FAIL net no_such_net is not in' build/spare_cases/metal_nets.log
	grep -q 'FAIL net spare_net has no routing' build/spare_cases/metal_nets.log

# ENDPOINT CLASSES
# A small table is grouped by class, and a table with a slack that is not a
# number fails.
sta-classes-cases:
	mkdir -p build/sta_cases
	python3 scripts/sta_classes.py tests/cases/sta_endpoints_small.tsv > build/sta_cases/small.txt
	grep -qP '^-3.5\t1\t1\t1\tu_pipe_\*.g_lane\[\*\].u_lane\tport copy_a_data\t' build/sta_cases/small.txt
	! python3 scripts/sta_classes.py tests/cases/sta_endpoints_bad.tsv > build/sta_cases/bad.txt
	grep -q "FAIL line 3: slack 'not-a-number' is not a number" build/sta_cases/bad.txt

# DROP MAPS
# One picture a supply from sign-off's drop analysis, into runs/.
IR_FOLDER ?= build/signoff/smilax_bie_std/ir
IR_MAPS ?= runs
IR_ARGS ?=

ir-maps:
	python3 scripts/ir_maps.py $(IR_FOLDER) $(NETSIM_DEF) $(IR_MAPS) $(IR_ARGS)

# A small case draws, and a file without a voltage column fails.
ir-maps-cases:
	python3 scripts/ir_maps.py tests/cases/ir_small tests/cases/ir_small/small.def build/ir_cases
	rm -rf build/ir_cases/bad && mkdir -p build/ir_cases/bad
	cp tests/cases/ir_bad_columns.voltage.csv build/ir_cases/bad/VDD.voltage.csv
	! python3 scripts/ir_maps.py build/ir_cases/bad tests/cases/ir_small/small.def build/ir_cases/bad --nets VDD
	python3 scripts/ir_maps.py tests/cases/ir_small tests/cases/ir_small/small.def build/ir_cases/scaled --nets VDD \
	  --clock-scale 1.05 > build/ir_cases/scaled.log
	grep -q 'at 1.25 times, all currents x 1.05 for the clock' build/ir_cases/scaled.log
	! python3 scripts/ir_maps.py tests/cases/ir_small tests/cases/ir_small/small.def build/ir_cases/scaled --nets VDD \
	  --clock-scale 0.5

# COMMITTED VIEWS
# The committed abstract and timing views against the synthesized netlist, whose
# ports the final netlist keeps, and the same check on an abstract without one
# pin and on one with an opening in M3.
VIEWS_BAD ?= build/views_committed_bad

views-check: $(SYNTH_STD_NETLIST)
	VIEW_NETLIST=$(SYNTH_STD_NETLIST) VIEW_ABSTRACT=views/smilax_bie.lef VIEW_LIBERTY="$(wildcard views/*.lib)" $(VIEW_CHECK)

views-check-bad: $(SYNTH_STD_NETLIST)
	mkdir -p $(VIEWS_BAD)
	sed -f tests/cases/views_lef_pin_removed.sed views/smilax_bie.lef > $(VIEWS_BAD)/smilax_bie.lef
	! VIEW_NETLIST=$(SYNTH_STD_NETLIST) VIEW_ABSTRACT=$(VIEWS_BAD)/smilax_bie.lef VIEW_LIBERTY=views/smilax_bie_ss.lib \
	  $(VIEW_CHECK) > $(VIEWS_BAD)/lef.log
	grep 'port desc_a_valid (input) is missing' $(VIEWS_BAD)/lef.log
	sed -f tests/cases/views_lef_m3_opening.sed views/smilax_bie.lef > $(VIEWS_BAD)/smilax_bie_m3_opening.lef
	! VIEW_NETLIST=$(SYNTH_STD_NETLIST) VIEW_ABSTRACT=$(VIEWS_BAD)/smilax_bie_m3_opening.lef VIEW_LIBERTY=views/smilax_bie_ss.lib \
	  $(VIEW_CHECK) > $(VIEWS_BAD)/m3_opening.log
	grep -F 'M3 is open from (120.000, 100.000) to (121.000, 101.000), away from every pin' $(VIEWS_BAD)/m3_opening.log

# PIN MAP
# The block's pins by edge and bus, the groups, and the bumps with their nets.
PIN_MAP_LEF ?= views/smilax_bie.lef

pin-map:
	python3 scripts/pin_map.py $(PIN_MAP_LEF)
	python3 scripts/pin_map.py $(PIN_MAP_LEF) --summary
	python3 scripts/pin_map.py $(PIN_MAP_LEF) --bumps

# An abstract without pins and one with a broken PIN block must each fail, with their own messages.
PIN_MAP_CASES ?= build/pin_map_cases

pin-map-cases:
	mkdir -p $(PIN_MAP_CASES)
	python3 scripts/pin_map.py tests/cases/pin_map_no_pins.lef > $(PIN_MAP_CASES)/no_pins.log; test $$? -eq 1
	grep 'FAIL .* has no PIN sections' $(PIN_MAP_CASES)/no_pins.log
	python3 scripts/pin_map.py tests/cases/pin_map_bad_pin.lef > $(PIN_MAP_CASES)/bad_pin.log; test $$? -eq 1
	grep 'FAIL line 24: unparsed line in PIN data\[0\]' $(PIN_MAP_CASES)/bad_pin.log

# FROZEN START
# The outline, rows, placed cells and pins of layout r10, without fill or
# wires, which the standard, fast and low-power parts keep, as the start of
# their configurations' [frozen] tables. Made once from r10's final DEF (make
# release-1.0 release-1.1 layout-metal at commit c77aa18); the script must fail
# on a DEF without pins.
R10_DEF ?= $(LAYOUT_WORK)/results/asap7/smilax_bie/metal/6_final.def

frozen-start:
	python3 scripts/frozen_start.py $(R10_DEF) release/1.2/r10_start.def

frozen-start-cases:
	mkdir -p build/frozen_cases
	python3 scripts/frozen_start.py tests/cases/frozen_start_small.def build/frozen_cases/small.def
	diff <(grep -v '^#' build/frozen_cases/small.def) tests/cases/frozen_start_small.expected
	! python3 scripts/frozen_start.py tests/cases/frozen_start_no_pins.def build/frozen_cases/no_pins.def \
	  2> build/frozen_cases/no_pins.log
	grep -q 'FAIL tests/cases/frozen_start_no_pins.def: no PINS section' build/frozen_cases/no_pins.log

# LABELLED PICTURE
# The SRAMs, the pipe-B fence, the clamp column and the pin groups of the final
# layout, without wires or cells, labelled from the DEF.
LABELLED_DEF ?= $(LAYOUT_RESULTS)/6_final.def
LABELLED_PICTURE ?= runs/layout_labelled.png
LABELLED_RESOLUTION = 0.45

layout-picture-labelled:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LABELLED_DEF) LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_outline.png \
	  LAYOUT_PICTURE_RESOLUTION=$(LABELLED_RESOLUTION) openroad -no_init -threads 1 -exit flow/picture_labelled.tcl
	python3 scripts/label_picture.py $(LAYOUT_WORK)/layout_outline.png $(LABELLED_DEF) $(LABELLED_PICTURE) \
	  --resolution $(LABELLED_RESOLUTION) --title "Smilax-BIE: SRAMs, pipe-B fence, clamp column and pin groups"

# The derivative's labelled picture. Its lane clamp regions are removed before
# the clock tree, so they are read from the placed DEF beside the final one.
LANES3_LABELLED_DEF ?= build/layout/results/asap7/smilax_bie/lanes3/6_final.def
LANES3_LABELLED_PLACED_DEF ?= $(dir $(LANES3_LABELLED_DEF))3_place.def
LANES3_LABELLED_PICTURE ?= runs/lanes3/layout_labelled.png
LANES3_LABELLED_RESOLUTION = 0.4

layout-lanes3-picture-labelled:
	mkdir -p $(dir $(LANES3_LABELLED_PICTURE))
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LANES3_LABELLED_DEF) LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_lanes3_outline.png \
	  LAYOUT_PICTURE_RESOLUTION=$(LANES3_LABELLED_RESOLUTION) openroad -no_init -threads 1 -exit flow/picture_labelled.tcl
	python3 scripts/label_picture.py $(LAYOUT_WORK)/layout_lanes3_outline.png $(LANES3_LABELLED_DEF) $(LANES3_LABELLED_PICTURE) \
	  --resolution $(LANES3_LABELLED_RESOLUTION) --lanes 3 --sram-names paths --placed-def $(LANES3_LABELLED_PLACED_DEF) \
	  --title "Smilax-BIE three-lane derivative: SRAMs, pipe-B fence, clamp column and pin groups"

# WALKER UNIT BENCH
# The derivative's set walker alone under random traffic, with the packet
# queue's pointers and count checked against its depth in every cycle. The bad
# case drops the pointer wrap and must stop on the pointer check.
WALKER_LANES3_WORK = build/walker_lanes3
WALKER_CASES = build/walker_cases

.PHONY: walker-lanes3-bench walker-lanes3-bench-bad

walker-lanes3-bench: $(LANES3_SOURCE)/design.json
	mkdir -p $(WALKER_LANES3_WORK)
	tb/unit/run_walker_lanes3.sh > $(WALKER_LANES3_WORK)/bench.log 2>&1 || { tail -n 20 $(WALKER_LANES3_WORK)/bench.log; exit 1; }
	grep -h ' queued$$\|^walker_lanes3_tb PASS' $(WALKER_LANES3_WORK)/bench.log

walker-lanes3-bench-bad: $(LANES3_SOURCE)/design.json
	rm -rf $(WALKER_CASES) && mkdir -p $(WALKER_CASES)
	sed -f tests/cases/walker_no_wrap.sed $(LANES3_SOURCE)/rtl/bie_set_walker.sv > $(WALKER_CASES)/bie_set_walker.sv
	! cmp -s $(LANES3_SOURCE)/rtl/bie_set_walker.sv $(WALKER_CASES)/bie_set_walker.sv
	! WALKER_SOURCE=$(WALKER_CASES)/bie_set_walker.sv WALKER_BUILD=$(WALKER_CASES)/obj tb/unit/run_walker_lanes3.sh \
	  > $(WALKER_CASES)/no_wrap.log 2>&1
	grep "write_pointer 5 is past the queue's last place 4" $(WALKER_CASES)/no_wrap.log

# POWER REPORT
# The power of one sign-off run by cell class and by unit, from its power table
# and the final netlist. The classes must add up to the run's power_mw.
CONFIG ?= signoff/smilax_bie_metal.toml
POWER_SIGNOFF_DIR ?=
POWER_REPORT_DIR = build/power_report
POWER_CASES = $(POWER_REPORT_DIR)/cases

.PHONY: power-report power-report-bad

power-report:
	mkdir -p $(POWER_REPORT_DIR)
	python3 scripts/power_report.py $(CONFIG) $(if $(POWER_SIGNOFF_DIR),--signoff-dir $(POWER_SIGNOFF_DIR)) \
	  --out $(POWER_REPORT_DIR)/$(basename $(notdir $(CONFIG)))

# A small case adds up by class and by unit. An unparsed line, an instance that
# is not in the netlist and a total off power_mw must each fail.
power-report-bad:
	mkdir -p $(POWER_CASES)
	python3 scripts/power_report.py tests/cases/power_report_small/small.toml --signoff-dir tests/cases/power_report_small \
	  --out $(POWER_CASES)/small > $(POWER_CASES)/small.log
	grep -qxF '# generated by scripts/power_report.py from tests/cases/power_report_small/power/instances.tsv' \
	  $(POWER_CASES)/small_classes.csv
	grep -qxF 'clock_buffers,clock buffers,5,0.1200' $(POWER_CASES)/small_classes.csv
	grep -qxF 'flops,flip-flops and latches,4,0.0470' $(POWER_CASES)/small_classes.csv
	grep -qxF 'u_pipe_a.g_lane[0].u_lane,2,0.0000,0.0000,0.0000,0.0250,0.0000,0.0000,0.0000,0.0040,0.0020,0.0310' \
	  $(POWER_CASES)/small_units.csv
	grep -qxF 'u_pipe_a.u_bift,2,2.0000,3.0000,0.3000,0.0000,0.0000,0.0000,0.0000,0.0020,0.0010,5.3030' \
	  $(POWER_CASES)/small_units.csv
	grep -q '^PASS total 5.5060 mW matches power_mw 5.5060 mW' $(POWER_CASES)/small.log
	python3 scripts/power_report.py tests/cases/power_report_bad/bad.toml --signoff-dir tests/cases/power_report_bad/unparsed \
	  --out $(POWER_CASES)/unparsed > $(POWER_CASES)/unparsed.log; test $$? -eq 1
	grep -q '^FAIL .*/unparsed/power/instances.tsv line 3: unparsed line, a figure is not a number' $(POWER_CASES)/unparsed.log
	python3 scripts/power_report.py tests/cases/power_report_bad/bad.toml --signoff-dir tests/cases/power_report_bad/stranger \
	  --out $(POWER_CASES)/stranger > $(POWER_CASES)/stranger.log; test $$? -eq 1
	grep -q '^FAIL .* line 3: instance clkbuf_1_0_clk is not in tests/cases/power_report_bad/6_final.v' $(POWER_CASES)/stranger.log
	python3 scripts/power_report.py tests/cases/power_report_bad/bad.toml --signoff-dir tests/cases/power_report_bad/mismatch \
	  --out $(POWER_CASES)/mismatch > $(POWER_CASES)/mismatch.log; test $$? -eq 1
	grep -q '^FAIL total 5.3620 mW differs from power_mw 5.5620 mW' $(POWER_CASES)/mismatch.log

# CLOCK-GATING ACTIVITY
# Release 1.2's workload run, with the plusargs that sign-off's power run takes,
# dumps its design into an FST waveform, and the load rate of every register
# group and SRAM enable is read from it. Verilator's own optimizations stay off
# (-O0), because with tracing on they stop on an internal error in the bench's
# clock forks. The build takes about eight minutes on four threads.
ACTIVITY_WORK = /var/cache/smilax/activity
ACTIVITY_BENCH = $(ACTIVITY_WORK)/obj/Vsmilax_bie_activity_tb
ACTIVITY_DUMP = $(ACTIVITY_WORK)/workload.fst
ACTIVITY_CASES = build/load_rates_cases
design_value = $$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(2))' $(1))
ACTIVITY_SOURCES = " ".join(design["files"] + design["bench"]["files"])

.PHONY: load-rates load-rates-bad

$(ACTIVITY_BENCH): $(METAL_SOURCE)/design.json tests/activity/activity_tb.sv tests/activity/activity.vlt
	mkdir -p $(ACTIVITY_WORK)
	verilator --binary -O0 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --trace-fst --top-module smilax_bie_activity_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $(ACTIVITY_WORK)/obj \
	  tests/activity/activity.vlt macros/*.sv \
	  $(call design_value,$<,$(ACTIVITY_SOURCES)) \
	  tests/activity/activity_tb.sv > $(ACTIVITY_WORK)/build.log 2>&1 || { tail -40 $(ACTIVITY_WORK)/build.log; exit 1; }

load-rates: $(ACTIVITY_BENCH)
	python3 -c 'import pywellen' 2> /dev/null || python3 -m pip install --quiet pywellen
	$(ACTIVITY_BENCH) +test=workload +verilator+seed+1 \
	  +period_ns=$(call design_value,$(METAL_SOURCE)/design.json,design["clocks"][0]["period_ns"]) \
	  +dump=$(ACTIVITY_DUMP) > $(ACTIVITY_WORK)/workload.log 2>&1
	grep -q '^BENCH PASS' $(ACTIVITY_WORK)/workload.log
	python3 scripts/load_rates.py $(ACTIVITY_DUMP) tests/activity/register_groups.tsv runs/register_groups.csv \
	  --run "$(ACTIVITY_DUMP), the workload run (+test=workload +verilator+seed+1) of release 1.2's RTL in $(METAL_SOURCE) at commit $$(git rev-parse --short HEAD)"

# A group list naming a signal that is not in the dump must fail, and so must
# one whose enable misses a change. The small case itself passes.
load-rates-bad:
	python3 -c 'import pywellen' 2> /dev/null || python3 -m pip install --quiet pywellen
	mkdir -p $(ACTIVITY_CASES)
	python3 scripts/load_rates.py tests/cases/load_rates_small.vcd tests/cases/load_rates_small.tsv \
	  $(ACTIVITY_CASES)/small.csv --no-sram > $(ACTIVITY_CASES)/small.log
	python3 scripts/load_rates.py tests/cases/load_rates_small.vcd tests/cases/load_rates_missing_signal.tsv \
	  $(ACTIVITY_CASES)/missing.csv --no-sram > $(ACTIVITY_CASES)/missing.log; test $$? -eq 1
	grep -qF 'FAIL tests/cases/load_rates_missing_signal.tsv line 2 (u_regs): enable names u_regs.cmd_start, which is not in the dump' \
	  $(ACTIVITY_CASES)/missing.log
	python3 scripts/load_rates.py tests/cases/load_rates_small.vcd tests/cases/load_rates_wrong_enable.tsv \
	  $(ACTIVITY_CASES)/wrong.csv --no-sram > $(ACTIVITY_CASES)/wrong.log; test $$? -eq 1
	grep -qF 'FAIL tests/cases/load_rates_wrong_enable.tsv line 2 (u_regs): pipe command changes at 2 edges where its enable is low' \
	  $(ACTIVITY_CASES)/wrong.log

# CONTINUOUS INTEGRATION
ci:
	scripts/ci

clean:
	rm -rf $(CLEAN)
