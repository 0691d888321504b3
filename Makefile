SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG = signoff/smilax_bie.toml
CLEAN = build/signoff

include $(wildcard tools/*.mk)

.PHONY: early bench function signoff signoff-checks ir-maps ir-maps-cases views-check views-check-bad pin-map pin-map-cases \
  layout-picture-labelled ci clean

# SIGN-OFF
# Constraints and taps of one netlist or DEF, by default the synthesized netlist, for example
# make early EARLY=build/layout/results/asap7/smilax_bie/base/3_place.def.
EARLY ?= $(SYNTH_NETLIST)

early: $(EARLY)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The bench with its coverage and mutants, as CI runs it.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Every result from a clean checkout: synthesis, the layout to GDS, the repair on
# sign-off's parasitics where hold is under the margin or setup misses, the
# hand-off views on sign-off's parasitics of the repaired layout, the whole
# sign-off, the netlist simulations, the layout targets and the drop maps. The
# own runs go on after a failed sign-off, and the target fails if any failed.
# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff:
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) layout-cts layout-grt layout-route layout-final layout-gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out build/signoff/eco
	$(MAKE) layout-eco
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out build/signoff/views
	$(MAKE) layout-views layout-picture-routed layout-picture-labelled
	$(MAKE) signoff-checks

signoff-checks:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k netsim check-targets ir-maps bench-probes || status=1; \
	cp runs/ir_VDD.png runs/ir_VDD_SW.png runs/ir_VSS.png $(LAYOUT_VIEWS)/ || status=1; \
	exit $$status

# DROP MAPS
# One picture a supply from sign-off's drop analysis, into runs/.
IR_FOLDER ?= build/signoff/smilax_bie/ir
IR_MAPS ?= runs

ir-maps:
	python3 scripts/ir_maps.py $(IR_FOLDER) $(NETSIM_DEF) $(IR_MAPS)

# A small case draws, and a file without a voltage column fails.
ir-maps-cases:
	python3 scripts/ir_maps.py tests/cases/ir_small tests/cases/ir_small/small.def build/ir_cases
	rm -rf build/ir_cases/bad && mkdir -p build/ir_cases/bad
	cp tests/cases/ir_bad_columns.voltage.csv build/ir_cases/bad/VDD.voltage.csv
	! python3 scripts/ir_maps.py build/ir_cases/bad tests/cases/ir_small/small.def build/ir_cases/bad --nets VDD

# COMMITTED VIEWS
# The committed abstract and timing views against the synthesized netlist, whose
# ports the final netlist keeps, and the same check on an abstract without one
# pin and on one with an opening in M3.
VIEWS_BAD ?= build/views_committed_bad

views-check: $(SYNTH_NETLIST)
	VIEW_NETLIST=$(SYNTH_NETLIST) VIEW_ABSTRACT=views/smilax_bie.lef VIEW_LIBERTY="$(wildcard views/*.lib)" $(VIEW_CHECK)

views-check-bad: $(SYNTH_NETLIST)
	mkdir -p $(VIEWS_BAD)
	sed -f tests/cases/views_lef_pin_removed.sed views/smilax_bie.lef > $(VIEWS_BAD)/smilax_bie.lef
	! VIEW_NETLIST=$(SYNTH_NETLIST) VIEW_ABSTRACT=$(VIEWS_BAD)/smilax_bie.lef VIEW_LIBERTY=views/smilax_bie_ss.lib \
	  $(VIEW_CHECK) > $(VIEWS_BAD)/lef.log
	grep 'port desc_a_valid (input) is missing' $(VIEWS_BAD)/lef.log
	sed -f tests/cases/views_lef_m3_opening.sed views/smilax_bie.lef > $(VIEWS_BAD)/smilax_bie_m3_opening.lef
	! VIEW_NETLIST=$(SYNTH_NETLIST) VIEW_ABSTRACT=$(VIEWS_BAD)/smilax_bie_m3_opening.lef VIEW_LIBERTY=views/smilax_bie_ss.lib \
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

# CONTINUOUS INTEGRATION
ci:
	scripts/ci

clean:
	rm -rf $(CLEAN)
