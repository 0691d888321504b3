SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG = signoff/smilax_bie.toml
CLEAN = build/signoff

include $(wildcard tools/*.mk)

.PHONY: early bench function signoff signoff-checks ir-maps ir-maps-cases ci clean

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
# sign-off's parasitics where violations remain, the hand-off views, the whole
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
	$(MAKE) layout-views layout-picture-routed
	$(MAKE) signoff-checks

signoff-checks:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k netsim check-targets ir-maps || status=1; \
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

# CONTINUOUS INTEGRATION
ci:
	scripts/ci

clean:
	rm -rf $(CLEAN)
