# Layout of smilax_bie: the stock ORFS stages run by laypnr on gatesyn's netlist.
# Each stage saves its database, and layout-step-STAGE reruns one stage alone,
# for example make layout-step-3_3_place_gp.

LAYOUT_NETLIST ?= build/synth/smilax_bie.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_REPAIR_SDC ?= constraints/flow.sdc
LAYOUT_FLOW_ARGS ?=
LAYOUT_WORK ?= build/layout
LAYOUT_THREADS ?= 12
LAYOUT_PICTURE ?= runs/layout.png
LAYOUT_PICTURE_DEF ?= 3_place.def
LAYOUT_CONFIG ?= flow/config.mk

# The tree builder spends skew on setup unless bounded, and the port registers
# of every lane must stay within 30 ps of the mean arrival.
LAYOUT_CTS_ARGS ?= -max_skew 25

# The standard part is laid out in variant std. Release 1.0's layout was built
# in variant base, release 1.1's ECO on it in variant eco, and release 1.2's
# metal-only ECO on that in variant metal.
LAYOUT_VARIANT ?= std
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/smilax_bie/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/smilax_bie/$(LAYOUT_VARIANT)
LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(abspath $(LAYOUT_WORK)) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  REPAIR_SDC_FILE=$(abspath $(LAYOUT_REPAIR_SDC)) CTS_ARGS="$(LAYOUT_CTS_ARGS)" $(LAYOUT_FLOW_ARGS)

LAYOUT_FLOORPLAN_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
  2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc
LAYOUT_PLACE_STEPS = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized \
  3_5_place_dp 3_place 3_place.sdc 3_6_place_repair_timing
LAYOUT_CTS_STEPS = 4_1_cts 4_cts
LAYOUT_GRT_STEPS = 5_1_grt
LAYOUT_ROUTE_STEPS = 5_2_route 5_3_fillcell 5_route 5_route.sdc
LAYOUT_FINAL_STEPS = 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report
LAYOUT_VIEWS ?= build/views
LAYOUT_MODES = func func_b_off shift mbist

# Each timing view is written from the flow's corner and sign-off's extraction
# of that corner, as flow corner, extraction and file suffix.
LAYOUT_VIEW_CORNERS = slow:SS:ss typical:TT:tt fast:FF:ff
LAYOUT_VIEW_PARASITICS ?= build/signoff/views/parasitics

# Release 1.0's abstract is rebuilt with its own script, which left M1 to M6
# open between the pins.
LAYOUT_VIEW_ABSTRACT ?= flow/view_abstract.tcl
LAYOUT_VIEWS_CHECKED ?= 1

# The repair after routing reads sign-off's parasitics of the final layout, SS
# for the slow corner and FF for the fast one.
LAYOUT_ECO_PARASITICS ?= build/signoff/eco/parasitics

.PHONY: layout-change layout-change-patch layout-metal layout-metal-patch layout-netlist layout-floorplan layout-place layout-cts layout-grt layout-route layout-final layout-gds \
  layout-eco layout-views layout-views-commit layout-views-check layout-views-check-bad layout layout-def layout-ir layout-report layout-picture layout-picture-routed \
  layout-check layout-check-bad

layout-netlist:
	mkdir -p $(LAYOUT_RESULTS)
	cp -p $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp -p $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

layout-floorplan: layout-netlist
	$(LAYOUT_ORFS) $(addprefix do-,$(LAYOUT_FLOORPLAN_STEPS))

layout-place:
	$(LAYOUT_ORFS) $(addprefix do-,$(LAYOUT_PLACE_STEPS))

# The tree stage reads 3_place.odb, which the stock stages leave before the
# repair of step 3_6.
layout-cts:
	cp -p $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_ORFS) $(addprefix do-,$(LAYOUT_CTS_STEPS))

# Global routing is judged before the detailed route starts.
layout-grt:
	$(LAYOUT_ORFS) $(addprefix do-,$(LAYOUT_GRT_STEPS))

layout-route:
	$(LAYOUT_ORFS) $(addprefix do-,$(LAYOUT_ROUTE_STEPS))

layout-final:
	$(LAYOUT_ORFS) $(addprefix do-,$(LAYOUT_FINAL_STEPS))

# The GDS is merged with the platform's layer map, and keeps the cells as instances.
layout-gds:
	$(LAYOUT_ORFS) do-gds

# A repair on the routed database, which runs only where sign-off's parasitics
# still show a violation. It writes the filled database again, and the final
# database, DEF and GDS are then made anew from it.
layout-eco:
	$(LAYOUT_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_PARASITICS="slow $(abspath $(LAYOUT_ECO_PARASITICS))/SS.spef fast $(abspath $(LAYOUT_ECO_PARASITICS))/FF.spef" \
	  ECO_KEEP_CELLS=$(wildcard $(abspath $(LAYOUT_RESULTS))/6_0_start_cells.txt)
	! grep '^Error' $(LAYOUT_LOGS)/7_eco.log
	if [ $(LAYOUT_RESULTS)/6_1_fill.odb -nt $(LAYOUT_RESULTS)/6_final.odb ]; then \
	  $(LAYOUT_ORFS) do-6_report do-gds; fi

# FUNCTIONAL ECO
# The change is patched into release 1.0's routed and repaired layout: the new
# synthesis's cones of the changed and new registers, matched against the start
# by simulation, new registers on the nearest clock leaves of their units and in
# their domain's chains, and spare cells. No start cell moves.
ECO_START = $(LAYOUT_WORK)/results/asap7/smilax_bie/base
ECO_LIBERTY = $(SYNTH_LIBERTY) $(foreach vt,LVT SLVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_SPARE_GROUPS ?= 48
ECO_SPARE_FLOP ?= 1

# Simulation can take a function that differs only on rare inputs for another,
# so each patch is proved on the netlist level before it is laid out. The
# registers that eqcheck finds different get cones copied without reuse in the
# next round.
ECO_PROOF = $(realpath $(LAYOUT_WORK))/eco_proof
ECO_ROUNDS ?= 6
ECO_PATCH_RUN = python3 scripts/eco_patch.py --new $(SYNTH_ECO_NETLIST) --start $(ECO_START)/6_final.v \
  --start-def $(ECO_START)/6_final.def --liberty $(ECO_LIBERTY) --out $(LAYOUT_RESULTS)/eco_patch.tcl \
  --exact $(LAYOUT_RESULTS)/eco_exact.txt --netlist $(ECO_PROOF)/in/patched.v

layout-change-patch: $(SYNTH_ECO_NETLIST)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	rm -rf $(ECO_PROOF) && mkdir -p $(ECO_PROOF)/in
	printf '%s\n' \
	  "input_paths: ['in/new.v', 'in/patched.v']" \
	  "verilog_design1_top: 'smilax_bie'" \
	  "verilog_design2_top: 'smilax_bie'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(ECO_LIBERTY)))]" \
	  "registers: paired" \
	  "golden_x: free" \
	  "clock: [clk, hclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: $(EQCHECK_BUDGET_S)" \
	  "threads: $(SYNTH_THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(ECO_PROOF)/job.yaml
	cp $(SYNTH_ECO_NETLIST) $(ECO_PROOF)/in/new.v
	echo "# registers whose cones are copied without reuse, from the proofs of earlier rounds" \
	  > $(LAYOUT_RESULTS)/eco_exact.txt
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(ECO_PATCH_RUN) > $(LAYOUT_LOGS)/6_0_patch_$$round.log || exit 1; \
	  grep -v ' target ' $(LAYOUT_LOGS)/6_0_patch_$$round.log; \
	  ( cd $(ECO_PROOF) && eqcheck --config job.yaml > round_$$round.log 2>&1 ); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "eco: patch of round $$round proved equal to the new netlist"; \
	    cp $(LAYOUT_LOGS)/6_0_patch_$$round.log $(LAYOUT_LOGS)/6_0_patch.log; exit 0; fi; \
	  [ $$status -eq 1 ] || { echo "eco: eqcheck gave no answer (exit $$status)"; exit 1; }; \
	  python3 tools/eco_differs.py $(ECO_PROOF)/report.json > $(ECO_PROOF)/differs_$$round.txt || exit 1; \
	  echo "eco: round $$round: $$(wc -l < $(ECO_PROOF)/differs_$$round.txt) registers differ"; \
	  cat $(ECO_PROOF)/differs_$$round.txt >> $(LAYOUT_RESULTS)/eco_exact.txt; \
	done; echo "eco: no patch proved in $(ECO_ROUNDS) rounds"; exit 1

layout-change: layout-change-patch
	cp -p $(ECO_START)/6_final.odb $(LAYOUT_RESULTS)/6_0_start.odb
	cp -p $(ECO_START)/6_final.sdc $(LAYOUT_RESULTS)/6_0_start.sdc
	cp -p $(ECO_START)/6_final.sdc $(LAYOUT_RESULTS)/5_route.sdc
	$(LAYOUT_ORFS) run RUN_SCRIPT=flow/eco_change.tcl RUN_LOG_NAME_STEM=6_0_change \
	  ECO_PATCH=$(abspath $(LAYOUT_RESULTS))/eco_patch.tcl ECO_SCAN_CHAINS=$(abspath $(ECO_START))/scan_chains.txt \
	  ECO_SPARE_GROUPS=$(ECO_SPARE_GROUPS) ECO_SPARE_FLOP=$(ECO_SPARE_FLOP)
	! grep '^Error' $(LAYOUT_LOGS)/6_0_change.log
	$(LAYOUT_ORFS) do-6_final.sdc do-6_report do-gds

# METAL-ONLY ECO
# Release 1.2 is wired on release 1.1's final layout from its spare cells alone.
# Each changed register input is mended at one net of its start cone, with a
# gate of that net, a new register and at most two more start nets, and each
# new register is a spare flop. The mended logic is mapped onto the spare
# gates' kinds, and each gate takes the free spare nearest its connections in
# its own domain. No cell is added, removed, resized or moved.
METAL_START = $(LAYOUT_WORK)/results/asap7/smilax_bie/eco
METAL_PROOF = $(realpath $(LAYOUT_WORK))/metal_proof
METAL_ROUNDS ?= 6
METAL_PATCH_RUN = python3 scripts/metal_patch.py --new $(SYNTH_METAL_NETLIST) --start $(METAL_START)/6_final.v \
  --start-def $(METAL_START)/6_final.def --chains $(METAL_START)/scan_chains.txt --liberty $(ECO_LIBERTY) \
  --work $(LAYOUT_RESULTS)/metal_map --out $(LAYOUT_RESULTS)/metal_patch.tcl --netlist $(METAL_PROOF)/in/patched.v \
  --report $(LAYOUT_RESULTS)/spares_used.txt --exact $(LAYOUT_RESULTS)/metal_exact.txt

# Random vectors seldom reach a wide decode, so a round that the proof refutes
# is followed by one with the counterexamples of every earlier round. The
# proof runs on one thread, so that its counterexamples, and with them the
# patch, repeat from build to build.
layout-metal-patch: $(SYNTH_METAL_NETLIST)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	rm -rf $(METAL_PROOF) && mkdir -p $(METAL_PROOF)/in
	printf '%s\n' \
	  "input_paths: ['in/new.v', 'in/patched.v']" \
	  "verilog_design1_top: 'smilax_bie'" \
	  "verilog_design2_top: 'smilax_bie'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(ECO_LIBERTY)))]" \
	  "registers: paired" \
	  "golden_x: free" \
	  "clock: [clk, hclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: $(EQCHECK_BUDGET_S)" \
	  "threads: 1" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(METAL_PROOF)/job.yaml
	cp $(SYNTH_METAL_NETLIST) $(METAL_PROOF)/in/new.v
	echo "# registers whose inputs are copied without reuse, from the proofs of earlier rounds" \
	  > $(LAYOUT_RESULTS)/metal_exact.txt
	for round in $$(seq 1 $(METAL_ROUNDS)); do \
	  $(METAL_PATCH_RUN) --witness $$(ls $(METAL_PROOF)/report_*.json 2>/dev/null | sort -V) \
	    > $(LAYOUT_LOGS)/6_0_metal_patch_$$round.log || { cat $(LAYOUT_LOGS)/6_0_metal_patch_$$round.log; exit 1; }; \
	  cat $(LAYOUT_LOGS)/6_0_metal_patch_$$round.log; \
	  ( cd $(METAL_PROOF) && eqcheck --config job.yaml > round_$$round.log 2>&1 ); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "metal: patch of round $$round proved equal to the new netlist"; \
	    cp $(LAYOUT_LOGS)/6_0_metal_patch_$$round.log $(LAYOUT_LOGS)/6_0_metal_patch.log; exit 0; fi; \
	  [ $$status -eq 1 ] || { echo "metal: eqcheck gave no answer (exit $$status)"; exit 1; }; \
	  cp $(METAL_PROOF)/report.json $(METAL_PROOF)/report_$$round.json; \
	  python3 tools/eco_differs.py $(METAL_PROOF)/report.json > $(METAL_PROOF)/differs_$$round.txt || exit 1; \
	  echo "metal: round $$round: $$(wc -l < $(METAL_PROOF)/differs_$$round.txt) registers differ"; \
	  cat $(METAL_PROOF)/differs_$$round.txt >> $(LAYOUT_RESULTS)/metal_exact.txt; \
	done; echo "metal: no patch proved in $(METAL_ROUNDS) rounds"; exit 1

layout-metal-patch layout-metal: LAYOUT_VARIANT = metal

layout-metal: layout-metal-patch
	cp -p $(METAL_START)/6_final.odb $(LAYOUT_RESULTS)/6_0_start.odb
	cp -p $(METAL_START)/6_final.sdc $(LAYOUT_RESULTS)/6_0_start.sdc
	cp -p $(METAL_START)/6_final.sdc $(LAYOUT_RESULTS)/5_route.sdc
	$(LAYOUT_ORFS) run RUN_SCRIPT=flow/metal_change.tcl RUN_LOG_NAME_STEM=6_0_metal \
	  METAL_PATCH=$(abspath $(LAYOUT_RESULTS))/metal_patch.tcl METAL_SCAN_CHAINS=$(abspath $(METAL_START))/scan_chains.txt
	! grep '^Error' $(LAYOUT_LOGS)/6_0_metal.log
	$(LAYOUT_ORFS) do-6_final.sdc do-6_report do-gds
	python3 scripts/metal_nets.py $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/metal_nets.txt \
	  $(LAYOUT_RESULTS)/metal_nets.csv | tee $(LAYOUT_LOGS)/6_0_metal_nets.log

# HAND-OFF VIEWS
# Each mode's constraints with the tree, then each corner's timing view in a
# session of its own on sign-off's extraction of that corner, the abstract with
# the M7 bands open, and copies of the netlist, parasitics, GDS, power intent
# and scan chains. The drop maps follow after the whole sign-off
# (signoff-checks).
layout-views:
	mkdir -p $(LAYOUT_VIEWS)
	for view in $(LAYOUT_VIEW_CORNERS); do \
	  IFS=: read corner extraction name <<< "$$view"; \
	  test -r $(LAYOUT_VIEW_PARASITICS)/$$extraction.spef || \
	    { echo "missing $(LAYOUT_VIEW_PARASITICS)/$$extraction.spef"; exit 1; }; done
	for mode in $(LAYOUT_MODES); do \
	  $(LAYOUT_ORFS) run RUN_SCRIPT=flow/view_sdc.tcl RUN_LOG_NAME_STEM=view_sdc_$$mode \
	    VIEW_MODE=$$mode VIEW_DIR=$(abspath $(LAYOUT_VIEWS)) || exit 1; done
	for view in $(LAYOUT_VIEW_CORNERS); do \
	  IFS=: read corner extraction name <<< "$$view"; \
	  $(LAYOUT_ORFS) run CORNERS=$$corner RUN_SCRIPT=flow/view_liberty.tcl RUN_LOG_NAME_STEM=view_lib_$$name \
	    VIEW_DIR=$(abspath $(LAYOUT_VIEWS)) VIEW_NAME=$$name \
	    VIEW_SPEF=$(abspath $(LAYOUT_VIEW_PARASITICS))/$$extraction.spef || exit 1; \
	  cp $(LAYOUT_VIEW_PARASITICS)/$$extraction.spef $(LAYOUT_VIEWS)/smilax_bie_$$name.spef; done
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(LAYOUT_VIEW_ABSTRACT) RUN_LOG_NAME_STEM=view_abstract VIEW_DIR=$(abspath $(LAYOUT_VIEWS))
	! grep '^Error' $(LAYOUT_LOGS)/view_sdc_*.log $(LAYOUT_LOGS)/view_lib_*.log $(LAYOUT_LOGS)/view_abstract.log
	cp -p $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_VIEWS)/smilax_bie.v
	cp -p $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_VIEWS)/smilax_bie.gds
	cp -p upf/smilax_bie.upf $(LAYOUT_VIEWS)/smilax_bie.upf
	python3 scripts/scan_chains.py $(LAYOUT_RESULTS)/scan_chains.txt $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_VIEWS)
	$(if $(filter 1,$(LAYOUT_VIEWS_CHECKED)),$(MAKE) layout-views-check)

# The abstract and the timing views are committed under views/, and sign-off
# compares them with each rebuild.
LAYOUT_VIEWS_COMMITTED = smilax_bie.lef $(foreach view,$(LAYOUT_VIEW_CORNERS),smilax_bie_$(lastword $(subst :, ,$(view))).lib)

layout-views-commit:
	cp $(addprefix $(LAYOUT_VIEWS)/,$(LAYOUT_VIEWS_COMMITTED)) views/

# READ-BACK CHECK
# The abstract with the kit's technology LEF, and each timing view, must have
# the final netlist's ports, directions and bus widths, and the abstract must
# block M1 to M6 whole but for an opening at each signal pin.
VIEW_CHECK_KIT = $(FLOW_HOME)/platforms/asap7/lef
VIEW_CHECK_LEFS = $(VIEW_CHECK_KIT)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(VIEW_CHECK_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeram7_256x256,$(VIEW_CHECK_KIT)/$(sram).lef)
VIEW_CHECK = VIEW_LEFS="$(VIEW_CHECK_LEFS)" VIEW_SUPPLY_LAYER=M9 openroad -no_init -no_splash -threads 1 -exit scripts/check_views.tcl

layout-views-check:
	VIEW_NETLIST=$(LAYOUT_VIEWS)/smilax_bie.v VIEW_ABSTRACT=$(LAYOUT_VIEWS)/smilax_bie.lef \
	  VIEW_LIBERTY="$(filter %.lib,$(addprefix $(LAYOUT_VIEWS)/,$(LAYOUT_VIEWS_COMMITTED)))" $(VIEW_CHECK)

# The check must fail on an abstract and on a timing view that each lack one
# pin, on an abstract with an opening in M3 and on one with an obstruction in
# a pin's opening, and the scan list on a chain with a gap.
LAYOUT_VIEW_CASES ?= build/views_cases

layout-views-check-bad:
	mkdir -p $(LAYOUT_VIEW_CASES)
	sed -f tests/cases/views_lef_pin_removed.sed $(LAYOUT_VIEWS)/smilax_bie.lef > $(LAYOUT_VIEW_CASES)/smilax_bie.lef
	sed -f tests/cases/views_lib_pin_removed.sed $(LAYOUT_VIEWS)/smilax_bie_ss.lib > $(LAYOUT_VIEW_CASES)/smilax_bie_ss.lib
	! VIEW_NETLIST=$(LAYOUT_VIEWS)/smilax_bie.v VIEW_ABSTRACT=$(LAYOUT_VIEW_CASES)/smilax_bie.lef \
	  VIEW_LIBERTY=$(LAYOUT_VIEWS)/smilax_bie_ss.lib $(VIEW_CHECK) > $(LAYOUT_VIEW_CASES)/lef.log
	grep 'port desc_a_valid (input) is missing' $(LAYOUT_VIEW_CASES)/lef.log
	! VIEW_NETLIST=$(LAYOUT_VIEWS)/smilax_bie.v VIEW_ABSTRACT=$(LAYOUT_VIEWS)/smilax_bie.lef \
	  VIEW_LIBERTY=$(LAYOUT_VIEW_CASES)/smilax_bie_ss.lib $(VIEW_CHECK) > $(LAYOUT_VIEW_CASES)/lib.log
	grep 'port hresp (output) is missing' $(LAYOUT_VIEW_CASES)/lib.log
	sed -f tests/cases/views_lef_m3_opening.sed $(LAYOUT_VIEWS)/smilax_bie.lef > $(LAYOUT_VIEW_CASES)/smilax_bie_m3_opening.lef
	! VIEW_NETLIST=$(LAYOUT_VIEWS)/smilax_bie.v VIEW_ABSTRACT=$(LAYOUT_VIEW_CASES)/smilax_bie_m3_opening.lef \
	  VIEW_LIBERTY=$(LAYOUT_VIEWS)/smilax_bie_ss.lib $(VIEW_CHECK) > $(LAYOUT_VIEW_CASES)/m3_opening.log
	grep -F 'M3 is open from (120.000, 100.000) to (121.000, 101.000), away from every pin' $(LAYOUT_VIEW_CASES)/m3_opening.log
	sed -f tests/cases/views_lef_pin_obstructed.sed $(LAYOUT_VIEWS)/smilax_bie.lef > $(LAYOUT_VIEW_CASES)/smilax_bie_pin_obstructed.lef
	! VIEW_NETLIST=$(LAYOUT_VIEWS)/smilax_bie.v VIEW_ABSTRACT=$(LAYOUT_VIEW_CASES)/smilax_bie_pin_obstructed.lef \
	  VIEW_LIBERTY=$(LAYOUT_VIEWS)/smilax_bie_ss.lib $(VIEW_CHECK) > $(LAYOUT_VIEW_CASES)/pin_obstructed.log
	grep -F 'the opening of pin clk on M5 is obstructed from (128.000, 0.000) to (128.060, 0.200)' $(LAYOUT_VIEW_CASES)/pin_obstructed.log
	! python3 scripts/scan_chains.py tests/cases/scan_chains_gap/scan_chains.txt \
	  tests/cases/scan_chains_gap/netlist.v $(LAYOUT_VIEW_CASES) 2> $(LAYOUT_VIEW_CASES)/scan.log
	grep 'positions are not 1 to 3' $(LAYOUT_VIEW_CASES)/scan.log

layout:
	$(MAKE) layout-floorplan
	$(MAKE) layout-place
	$(MAKE) layout-report layout-def layout-ir
	$(MAKE) layout-picture layout-check

layout-step-%:
	$(LAYOUT_ORFS) do-$*

layout-def:
	ODB_FILE=$(LAYOUT_RESULTS)/3_6_place_repair_timing.odb DEF_FILE=$(LAYOUT_RESULTS)/3_place.def \
	  laypnr -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

# Static drop at the typical corner.
layout-ir:
	$(LAYOUT_ORFS) run RUN_SCRIPT=flow/ir.tcl RUN_LOG_NAME_STEM=ir

layout-report:
	$(LAYOUT_ORFS) run RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=report

# The picture is drawn large enough for the cells to show, then reduced for the repository.
layout-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/$(LAYOUT_PICTURE_DEF) LAYOUT_PICTURE=$(LAYOUT_WORK)/layout.png \
	  openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_WORK)/layout.png -resize 800x -colors 32 $(LAYOUT_PICTURE)

# The routed layout: its cells, and its signal and clock wires.
layout-picture-routed:
	$(MAKE) layout-picture LAYOUT_PICTURE_DEF=6_final.def LAYOUT_PICTURE=runs/layout_final.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_routed.png \
	  LAYOUT_PICTURE_VIEW=routing openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_WORK)/layout_routed.png -resize 800x -colors 64 runs/layout_routed.png

layout-check:
	LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on the small bad floorplan.
layout-check-bad:
	! LAYOUT_DEF=tests/cases/floorplan_bad.def openroad -no_init -exit scripts/check_floorplan.tcl

CLEAN += $(LAYOUT_WORK)

# ENDPOINT SLACKS
# Setup slack of every endpoint within STA_SLACK_MAX ps at the slow corner, of
# one database under one mode's constraints, with sign-off's extraction or the
# flow's estimate, and the endpoints grouped by path class.
STA_DB ?= $(LAYOUT_RESULTS)/6_final.odb
STA_SDC ?= constraints/func_fast.sdc
STA_SPEF ?= build/signoff/views/parasitics/SS.spef
STA_OUT ?= $(LAYOUT_WORK)/sta/$(LAYOUT_VARIANT)_endpoints.tsv
STA_SLACK_MAX ?= 100
STA_CLASSES ?= $(basename $(STA_OUT))_classes.txt

layout-sta:
	mkdir -p $(dir $(STA_OUT)) $(LAYOUT_LOGS)
	$(LAYOUT_ORFS) run CORNERS=slow RUN_SCRIPT=flow/sta_endpoints.tcl RUN_LOG_NAME_STEM=sta_$(notdir $(basename $(STA_OUT))) \
	  STA_DB=$(abspath $(STA_DB)) STA_SDC=$(abspath $(STA_SDC)) \
	  STA_SPEF=$(if $(filter placement global_route,$(STA_SPEF)),$(STA_SPEF),$(abspath $(STA_SPEF))) \
	  STA_OUT=$(abspath $(STA_OUT)) STA_SLACK_MAX=$(STA_SLACK_MAX)
	python3 scripts/sta_classes.py $(STA_OUT) | tee $(STA_CLASSES)

# RELEASE 1.3
# The speed grade: release 1.2's function synthesized for clk at 800 ps and laid
# out afresh in variant fast, on release 1.0's floorplan and pins, with release
# 1.1's spare groups placed by the flow. Placement is judged before the tree,
# global routing before the detailed route.
LAYOUT_FAST = LAYOUT_VARIANT=fast LAYOUT_NETLIST=$(SYNTH_FAST_NETLIST) LAYOUT_SDC=constraints/func_fast.sdc \
  LAYOUT_REPAIR_SDC=constraints/flow_fast.sdc LAYOUT_FLOW_ARGS=FLOW_SPARE_GROUPS=$(ECO_SPARE_GROUPS) \
  LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_fast_placed.png

.PHONY: layout-fast-place layout-fast-grt layout-fast-route layout-fast-eco layout-fast-views layout-fast-pictures

layout-fast-place: $(SYNTH_FAST_NETLIST)
	$(MAKE) layout $(LAYOUT_FAST)
	$(MAKE) layout-sta $(LAYOUT_FAST) STA_DB=$(LAYOUT_WORK)/results/asap7/smilax_bie/fast/3_6_place_repair_timing.odb \
	  STA_SPEF=placement STA_OUT=$(LAYOUT_WORK)/sta/fast_placed.tsv

layout-fast-grt:
	$(MAKE) layout-cts layout-grt $(LAYOUT_FAST)
	$(MAKE) layout-sta $(LAYOUT_FAST) STA_DB=$(LAYOUT_WORK)/results/asap7/smilax_bie/fast/5_1_grt.odb \
	  STA_SPEF=global_route STA_OUT=$(LAYOUT_WORK)/sta/fast_grt.tsv

layout-fast-route:
	$(MAKE) layout-route layout-final layout-gds $(LAYOUT_FAST)

# The repair on sign-off's parasitics of the routed layout, and the views on
# sign-off's parasitics of the result, with the fast part's drop maps.
layout-fast-eco:
	$(MAKE) layout-eco $(LAYOUT_FAST) LAYOUT_ECO_PARASITICS=$(FAST_ECO_PARASITICS)

layout-fast-views:
	$(MAKE) layout-views $(LAYOUT_FAST) LAYOUT_VIEWS=$(FAST_VIEWS) LAYOUT_VIEW_PARASITICS=$(FAST_VIEW_PARASITICS)

# The routed layout's pictures.
layout-fast-pictures:
	mkdir -p $(FAST_RUNS)
	$(MAKE) layout-picture $(LAYOUT_FAST) LAYOUT_PICTURE_DEF=6_final.def LAYOUT_PICTURE=$(FAST_RUNS)/layout_final.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_WORK)/results/asap7/smilax_bie/fast/6_final.def \
	  LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_fast_routed.png LAYOUT_PICTURE_VIEW=routing openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_WORK)/layout_fast_routed.png -resize 800x -colors 64 $(FAST_RUNS)/layout_routed.png

# THREE-LANE DERIVATIVE
# Release 1.2's function at three lanes a pipe, a block of its own in variant
# lanes3 with its own outline, SRAM places, pins, fence and grid (flow/lanes3).
# Placement is judged before the tree, global routing before the detailed
# route. LAYOUT_LANES3_NETLIST names another netlist, such as a trial synthesis.
LAYOUT_LANES3_NETLIST ?= $(SYNTH_LANES3_NETLIST)
LANES3_RUNS = runs/lanes3
LANES3_PICTURE ?= $(LANES3_RUNS)/layout_placed.png
LAYOUT_LANES3_RESULTS = $(LAYOUT_WORK)/results/asap7/smilax_bie/lanes3
# Spare groups as release 1.3's flow places them, 72 of them: 1% of the
# derivative's placed cells, as 48 were of release 1.0's, and three groups for
# every two of release 1.3, as it has three lanes a pipe for two.
LANES3_SPARE_GROUPS ?= 72
LAYOUT_LANES3 = LAYOUT_VARIANT=lanes3 LAYOUT_CONFIG=flow/lanes3/config.mk LAYOUT_NETLIST=$(LAYOUT_LANES3_NETLIST) \
  LAYOUT_PICTURE=$(LANES3_PICTURE) LAYOUT_FLOW_ARGS=FLOW_SPARE_GROUPS=$(LANES3_SPARE_GROUPS)

.PHONY: layout-lanes3-floorplan layout-lanes3-place layout-lanes3-picture layout-lanes3-cts layout-lanes3-grt \
  layout-lanes3-route layout-lanes3-final layout-lanes3-gds layout-lanes3-eco layout-lanes3-pictures \
  layout-lanes3-views layout-lanes3-views-commit

layout-lanes3-floorplan: $(LAYOUT_LANES3_NETLIST)
	$(MAKE) layout-floorplan $(LAYOUT_LANES3)

# Placement, its report and congestion, the placed DEF and picture, the
# floorplan check and the endpoint slacks by class at placement.
layout-lanes3-place:
	$(MAKE) layout-place $(LAYOUT_LANES3)
	$(MAKE) layout-report layout-def $(LAYOUT_LANES3)
	$(MAKE) layout-lanes3-picture
	$(MAKE) layout-sta $(LAYOUT_LANES3) STA_DB=$(LAYOUT_LANES3_RESULTS)/3_6_place_repair_timing.odb \
	  STA_SDC=constraints/func.sdc STA_SPEF=placement STA_OUT=$(LAYOUT_WORK)/sta/lanes3_placed.tsv

layout-lanes3-picture:
	mkdir -p $(LANES3_RUNS)
	$(MAKE) layout-picture $(LAYOUT_LANES3)

layout-lanes3-cts:
	$(MAKE) layout-cts $(LAYOUT_LANES3)

layout-lanes3-grt:
	$(MAKE) layout-grt $(LAYOUT_LANES3)
	$(MAKE) layout-sta $(LAYOUT_LANES3) STA_DB=$(LAYOUT_LANES3_RESULTS)/5_1_grt.odb \
	  STA_SDC=constraints/func.sdc STA_SPEF=global_route STA_OUT=$(LAYOUT_WORK)/sta/lanes3_grt.tsv

layout-lanes3-route:
	$(MAKE) layout-route $(LAYOUT_LANES3)

layout-lanes3-final:
	$(MAKE) layout-final $(LAYOUT_LANES3)

layout-lanes3-gds:
	$(MAKE) layout-gds $(LAYOUT_LANES3)

# The repair on sign-off's parasitics of the routed layout, which its
# parasitics step writes with --out build/signoff/lanes3_parasitics.
LANES3_ECO_PARASITICS ?= build/signoff/lanes3_parasitics/parasitics

layout-lanes3-eco:
	$(MAKE) layout-eco $(LAYOUT_LANES3) LAYOUT_ECO_PARASITICS=$(LANES3_ECO_PARASITICS)

# The routed layout's pictures.
layout-lanes3-pictures:
	mkdir -p $(LANES3_RUNS)
	$(MAKE) layout-picture $(LAYOUT_LANES3) LAYOUT_PICTURE_DEF=6_final.def LAYOUT_PICTURE=$(LANES3_RUNS)/layout_final.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_LANES3_RESULTS)/6_final.def \
	  LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_lanes3_routed.png LAYOUT_PICTURE_VIEW=routing openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_WORK)/layout_lanes3_routed.png -resize 800x -colors 64 $(LANES3_RUNS)/layout_routed.png

# The hand-off views of the derivative's final layout on sign-off's extraction
# of it, which its parasitics step writes with --out build/signoff/views_lanes3:
# the abstract and timing views, checked against the final netlist, with the
# netlist, parasitics, GDS, constraints, power intent and scan chains, in
# build/views_lanes3. The abstract and timing views are committed under
# views/lanes3/.
LANES3_VIEWS = build/views_lanes3
LANES3_VIEW_PARASITICS ?= build/signoff/views_lanes3/parasitics

layout-lanes3-views:
	$(MAKE) layout-views $(LAYOUT_LANES3) LAYOUT_VIEWS=$(LANES3_VIEWS) LAYOUT_VIEW_PARASITICS=$(LANES3_VIEW_PARASITICS)

layout-lanes3-views-commit:
	mkdir -p views/lanes3
	cp $(addprefix $(LANES3_VIEWS)/,$(LAYOUT_VIEWS_COMMITTED)) views/lanes3/

# RELEASE 1.5
# The low-power part: release 1.2's function with clock gates, laid out afresh
# in variant lp on release 1.0's floorplan and pins, with release 1.1's spare
# groups placed by the flow and the clock gates freed (flow/clock_gates.tcl).
# Placement is judged before the tree, global routing before the detailed
# route.
LP_RUNS = runs/lp
LAYOUT_LP_NETLIST ?= $(SYNTH_LP_NETLIST)
LAYOUT_LP_RESULTS = $(LAYOUT_WORK)/results/asap7/smilax_bie/lp
# The repair on sign-off's parasitics keeps 20 ps of setup, which r10's +13.2 ps
# margin asks and r23's repair without it missed by 0.35 ps.
LP_ECO_SETUP_MARGIN ?= 20
LAYOUT_LP = LAYOUT_VARIANT=lp LAYOUT_NETLIST=$(LAYOUT_LP_NETLIST) \
  LAYOUT_FLOW_ARGS="FLOW_SPARE_GROUPS=$(ECO_SPARE_GROUPS) FLOW_CLOCK_GATES=1 ECO_SETUP_MARGIN=$(LP_ECO_SETUP_MARGIN)" \
  LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_lp_placed.png

.PHONY: layout-lp-place layout-lp-grt layout-lp-route layout-lp-eco layout-lp-views layout-lp-views-commit layout-lp-pictures

layout-lp-place: $(LAYOUT_LP_NETLIST)
	$(MAKE) layout $(LAYOUT_LP)
	$(MAKE) layout-sta $(LAYOUT_LP) STA_DB=$(LAYOUT_LP_RESULTS)/3_6_place_repair_timing.odb \
	  STA_SDC=constraints/func.sdc STA_SPEF=placement STA_OUT=$(LAYOUT_WORK)/sta/lp_placed.tsv

layout-lp-grt:
	$(MAKE) layout-cts layout-grt $(LAYOUT_LP)
	$(MAKE) layout-sta $(LAYOUT_LP) STA_DB=$(LAYOUT_LP_RESULTS)/5_1_grt.odb \
	  STA_SDC=constraints/func.sdc STA_SPEF=global_route STA_OUT=$(LAYOUT_WORK)/sta/lp_grt.tsv

layout-lp-route:
	$(MAKE) layout-route layout-final layout-gds $(LAYOUT_LP)

# The repair on sign-off's parasitics of the routed layout, which its
# parasitics step writes with --out build/signoff/lp_parasitics.
LP_ECO_PARASITICS ?= build/signoff/lp_parasitics/parasitics

layout-lp-eco:
	$(MAKE) layout-eco $(LAYOUT_LP) LAYOUT_ECO_PARASITICS=$(LP_ECO_PARASITICS)

# The hand-off views on sign-off's extraction of the final layout, written
# with --out build/signoff/views_lp. The abstract and timing views are
# committed under views/lp/.
LP_VIEWS = build/views_lp
LP_VIEW_PARASITICS ?= build/signoff/views_lp/parasitics

layout-lp-views:
	$(MAKE) layout-views $(LAYOUT_LP) LAYOUT_VIEWS=$(LP_VIEWS) LAYOUT_VIEW_PARASITICS=$(LP_VIEW_PARASITICS)

layout-lp-views-commit:
	mkdir -p views/lp
	cp $(addprefix $(LP_VIEWS)/,$(LAYOUT_VIEWS_COMMITTED)) views/lp/

layout-lp-pictures:
	mkdir -p $(LP_RUNS)
	$(MAKE) layout-picture $(LAYOUT_LP) LAYOUT_PICTURE_DEF=6_final.def LAYOUT_PICTURE=$(LP_RUNS)/layout_final.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_LP_RESULTS)/6_final.def \
	  LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_lp_routed.png LAYOUT_PICTURE_VIEW=routing openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_WORK)/layout_lp_routed.png -resize 800x -colors 64 $(LP_RUNS)/layout_routed.png

# RELEASE 1.6: THE STANDARD PART
# Release 1.2's function with the mend of the bridge and the table port, laid
# out afresh in variant std on release 1.0's floorplan and pins, with release
# 1.1's spare groups placed by the flow, as the fast part is at 800 ps.
# Placement is judged before the tree, global routing before the detailed
# route.
LAYOUT_STD_RESULTS = $(LAYOUT_WORK)/results/asap7/smilax_bie/std
LAYOUT_STD = LAYOUT_VARIANT=std LAYOUT_NETLIST=$(SYNTH_STD_NETLIST) LAYOUT_FLOW_ARGS=FLOW_SPARE_GROUPS=$(ECO_SPARE_GROUPS) \
  LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_std_placed.png

.PHONY: layout-std-place layout-std-placed layout-std-grt layout-std-route layout-std-eco layout-std-views layout-std-views-commit layout-std-pictures

layout-std-place: $(SYNTH_STD_NETLIST)
	$(MAKE) layout $(LAYOUT_STD)
	$(MAKE) layout-sta $(LAYOUT_STD) STA_DB=$(LAYOUT_STD_RESULTS)/3_6_place_repair_timing.odb \
	  STA_SDC=constraints/func.sdc STA_SPEF=placement STA_OUT=$(LAYOUT_WORK)/sta/std_placed.tsv

# The floorplan and placement alone, with the placed DEF, as CI runs them.
layout-std-placed: $(SYNTH_STD_NETLIST)
	$(MAKE) layout-floorplan layout-place layout-def $(LAYOUT_STD)

layout-std-grt:
	$(MAKE) layout-cts layout-grt $(LAYOUT_STD)
	$(MAKE) layout-sta $(LAYOUT_STD) STA_DB=$(LAYOUT_STD_RESULTS)/5_1_grt.odb \
	  STA_SDC=constraints/func.sdc STA_SPEF=global_route STA_OUT=$(LAYOUT_WORK)/sta/std_grt.tsv

layout-std-route:
	$(MAKE) layout-route layout-final layout-gds $(LAYOUT_STD)

# The repair on sign-off's parasitics of the routed layout, which its
# parasitics step writes with --out build/signoff/std_parasitics.
STD_ECO_PARASITICS ?= build/signoff/std_parasitics/parasitics

layout-std-eco:
	$(MAKE) layout-eco $(LAYOUT_STD) LAYOUT_ECO_PARASITICS=$(STD_ECO_PARASITICS)

# The hand-off views on sign-off's extraction of the final layout, written
# with --out build/signoff/views_std. The abstract and timing views are
# committed under views/.
STD_VIEW_PARASITICS ?= build/signoff/views_std/parasitics

layout-std-views:
	$(MAKE) layout-views $(LAYOUT_STD) LAYOUT_VIEWS=$(STD_VIEWS) LAYOUT_VIEW_PARASITICS=$(STD_VIEW_PARASITICS)

layout-std-views-commit:
	cp $(addprefix $(STD_VIEWS)/,$(LAYOUT_VIEWS_COMMITTED)) views/

layout-std-pictures:
	mkdir -p $(STD_RUNS)
	$(MAKE) layout-picture $(LAYOUT_STD) LAYOUT_PICTURE_DEF=6_final.def LAYOUT_PICTURE=$(STD_RUNS)/layout_final.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_STD_RESULTS)/6_final.def \
	  LAYOUT_PICTURE=$(LAYOUT_WORK)/layout_std_routed.png LAYOUT_PICTURE_VIEW=routing openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_WORK)/layout_std_routed.png -resize 800x -colors 64 $(STD_RUNS)/layout_routed.png

# SCAN ENABLE IN SHIFT
# Setup at SS and hold at SS and FF of scan_en into the registers and clock
# gates of each clock, in shift, on sign-off's extraction of one routed layout.
SCAN_ENABLE_DB ?= $(LAYOUT_RESULTS)/6_final.odb
SCAN_ENABLE_PARASITICS ?= build/signoff/smilax_bie_$(LAYOUT_VARIANT)/parasitics
SCAN_ENABLE_OUT ?= $(LAYOUT_WORK)/scan_enable/$(LAYOUT_VARIANT)
SCAN_ENABLE_SDC ?= constraints/shift.sdc
SCAN_ENABLE_CASES ?= $(LAYOUT_WORK)/scan_enable_cases
SCAN_ENABLE_LOG ?= scan_enable

.PHONY: layout-scan-enable layout-scan-enable-bad

layout-scan-enable:
	mkdir -p $(SCAN_ENABLE_OUT) $(LAYOUT_LOGS)
	for view in slow:SS:ss fast:FF:ff; do \
	  IFS=: read corner extraction name <<< "$$view"; \
	  test -r $(SCAN_ENABLE_PARASITICS)/$$extraction.spef || { echo "missing $(SCAN_ENABLE_PARASITICS)/$$extraction.spef"; exit 1; }; \
	  $(LAYOUT_ORFS) run CORNERS=$$corner RUN_SCRIPT=flow/scan_enable_timing.tcl RUN_LOG_NAME_STEM=$(SCAN_ENABLE_LOG)_$$name \
	    STA_DB=$(abspath $(SCAN_ENABLE_DB)) STA_SDC=$(abspath $(SCAN_ENABLE_SDC)) \
	    STA_SPEF=$(abspath $(SCAN_ENABLE_PARASITICS))/$$extraction.spef STA_OUT=$(abspath $(SCAN_ENABLE_OUT))/$$name.tsv \
	    > /dev/null || { grep 'FLW-099[567]' $(LAYOUT_LOGS)/$(SCAN_ENABLE_LOG)_$$name.log; exit 1; }; \
	  grep 'FLW-099[567]' $(LAYOUT_LOGS)/$(SCAN_ENABLE_LOG)_$$name.log | sed "s/^/$$name: /"; \
	done

# The run must fail on the crossing exceptions between whole clocks, which
# leave scan_en's paths into hclk without a hold check.
layout-scan-enable-bad:
	rm -rf $(SCAN_ENABLE_CASES) && mkdir -p $(SCAN_ENABLE_CASES)
	cp constraints/shift.sdc $(SCAN_ENABLE_CASES)/
	sed -f tests/cases/scan_enable_whole_clocks.sed constraints/common.sdc > $(SCAN_ENABLE_CASES)/common.sdc
	! cmp -s constraints/common.sdc $(SCAN_ENABLE_CASES)/common.sdc
	! $(MAKE) layout-scan-enable SCAN_ENABLE_SDC=$(SCAN_ENABLE_CASES)/shift.sdc SCAN_ENABLE_OUT=$(SCAN_ENABLE_CASES) SCAN_ENABLE_LOG=scan_enable_bad \
	  > $(SCAN_ENABLE_CASES)/run.log 2>&1
	grep -F 'no timed min path from scan_en to hclk' $(SCAN_ENABLE_CASES)/run.log

# CLOCK ARRIVALS
# Each SRAM clock pin against the registers' mean arrival, at SS, TT and FF on
# sign-off's extraction of one layout, for the low-power part's gates against
# layout r10.
ARRIVALS_DB ?= $(LAYOUT_RESULTS)/6_final.odb
ARRIVALS_PARASITICS ?= build/signoff/views/parasitics
ARRIVALS_OUT ?= $(LAYOUT_WORK)/arrivals/$(LAYOUT_VARIANT)

.PHONY: layout-clock-arrivals

layout-clock-arrivals:
	mkdir -p $(ARRIVALS_OUT) $(LAYOUT_LOGS)
	for view in $(LAYOUT_VIEW_CORNERS); do \
	  IFS=: read corner extraction name <<< "$$view"; \
	  $(LAYOUT_ORFS) run CORNERS=$$corner RUN_SCRIPT=flow/clock_arrivals.tcl RUN_LOG_NAME_STEM=arrivals_$$name \
	    STA_DB=$(abspath $(ARRIVALS_DB)) STA_SDC=$(abspath constraints/func.sdc) \
	    STA_SPEF=$(abspath $(ARRIVALS_PARASITICS))/$$extraction.spef ARRIVALS_OUT=$(abspath $(ARRIVALS_OUT))/$$name.tsv \
	    > /dev/null || exit 1; \
	  grep 'FLW-0971' $(LAYOUT_LOGS)/arrivals_$$name.log; \
	done
	python3 scripts/clock_arrivals.py $(ARRIVALS_OUT)
