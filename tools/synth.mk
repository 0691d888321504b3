SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/smilax_bie.v
SYNTH_THREADS ?= 4
SYNTH_SRAMS = fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeram7_256x256

# Slow-corner libraries, the RVT sequential one first: it sets the units, and only RVT flops are read.
# The SRAM views come last, since they are in ns.
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(foreach sram,$(SYNTH_SRAMS),$(SYNTH_LIB_DIR)/$(sram).lib)

export SYNTH_LIBERTY SYNTH_THREADS

.PHONY: synth eqcheck equivalence equivalence-eco equivalence-metal

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(wildcard constraints/*.sdc) tools/synth.mk tools/synth.tcl tools/cells_by_unit.py design.json
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 tools/cells_by_unit.py $(SYNTH_DIR)/smilax_bie.json $(SYNTH_DIR)/cells.txt runs/cells_by_unit.csv \
	  | tee $(SYNTH_DIR)/units.txt

# RELEASE 1.1
# The changed RTL is a patched copy of the frozen one.
SYNTH_ECO_DIR = build/synth_eco
SYNTH_ECO_NETLIST = $(SYNTH_ECO_DIR)/smilax_bie.v

.PHONY: synth-eco

synth-eco: $(SYNTH_ECO_NETLIST)

$(SYNTH_ECO_NETLIST): $(ECO_SOURCE)/design.json $(wildcard constraints/*.sdc) tools/synth.mk tools/synth.tcl tools/cells_by_unit.py
	rm -rf $(SYNTH_ECO_DIR)
	mkdir -p $(SYNTH_ECO_DIR)
	gatesyn tools/synth.tcl $(SYNTH_ECO_DIR) $(ECO_RTL) 2>&1 | tee $(SYNTH_ECO_DIR)/synth.log
	python3 tools/cells_by_unit.py $(SYNTH_ECO_DIR)/smilax_bie.json $(SYNTH_ECO_DIR)/cells.txt $(SYNTH_ECO_DIR)/cells_by_unit.csv \
	  | tee $(SYNTH_ECO_DIR)/units.txt

# RELEASE 1.2
SYNTH_METAL_DIR = build/synth_metal
SYNTH_METAL_NETLIST = $(SYNTH_METAL_DIR)/smilax_bie.v

.PHONY: synth-metal

synth-metal: $(SYNTH_METAL_NETLIST)

$(SYNTH_METAL_NETLIST): $(METAL_SOURCE)/design.json $(wildcard constraints/*.sdc) tools/synth.mk tools/synth.tcl tools/cells_by_unit.py
	rm -rf $(SYNTH_METAL_DIR)
	mkdir -p $(SYNTH_METAL_DIR)
	gatesyn tools/synth.tcl $(SYNTH_METAL_DIR) $(METAL_RTL) 2>&1 | tee $(SYNTH_METAL_DIR)/synth.log
	python3 tools/cells_by_unit.py $(SYNTH_METAL_DIR)/smilax_bie.json $(SYNTH_METAL_DIR)/cells.txt $(SYNTH_METAL_DIR)/cells_by_unit.csv \
	  | tee $(SYNTH_METAL_DIR)/units.txt

# RELEASE 1.6: THE STANDARD PART
# Release 1.2's RTL with the mend of the bridge and the table port.
SYNTH_STD_DIR = build/synth_std
SYNTH_STD_NETLIST = $(SYNTH_STD_DIR)/smilax_bie.v

.PHONY: synth-std equivalence-std

synth-std: $(SYNTH_STD_NETLIST)

$(SYNTH_STD_NETLIST): $(MEND_SOURCE)/design.json $(wildcard constraints/*.sdc) tools/synth.mk tools/synth.tcl tools/cells_by_unit.py
	rm -rf $(SYNTH_STD_DIR)
	mkdir -p $(SYNTH_STD_DIR)
	gatesyn tools/synth.tcl $(SYNTH_STD_DIR) $(MEND_RTL) 2>&1 | tee $(SYNTH_STD_DIR)/synth.log
	python3 tools/cells_by_unit.py $(SYNTH_STD_DIR)/smilax_bie.json $(SYNTH_STD_DIR)/cells.txt $(SYNTH_STD_DIR)/cells_by_unit.csv \
	  | tee $(SYNTH_STD_DIR)/units.txt

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with a copy of its inputs one level below.
EQCHECK_DIR ?= $(realpath $(dir $(SYNTH_DIR)))/eqcheck
EQCHECK_BUDGET_S ?= 3600
EQCHECK_GOLDEN_X ?= free
comma = ,
empty =
space = $(empty) $(empty)

EQCHECK_SYNTH ?= $(SYNTH_DIR)
EQCHECK_HINTS ?= stages
EQCHECK_KEYS ?=

# The names that the rest of the project uses.
equivalence: eqcheck

equivalence-eco:
	$(MAKE) eqcheck EQCHECK_SYNTH=$(SYNTH_ECO_DIR) EQCHECK_DIR=$(realpath $(dir $(SYNTH_DIR)))/eqcheck_eco

equivalence-metal:
	$(MAKE) eqcheck EQCHECK_SYNTH=$(SYNTH_METAL_DIR) EQCHECK_DIR=$(realpath $(dir $(SYNTH_DIR)))/eqcheck_metal

equivalence-std:
	$(MAKE) eqcheck EQCHECK_SYNTH=$(SYNTH_STD_DIR) EQCHECK_DIR=$(realpath $(dir $(SYNTH_DIR)))/eqcheck_std

eqcheck: $(EQCHECK_SYNTH)/smilax_bie.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(EQCHECK_SYNTH)/smilax_bie.v $(EQCHECK_SYNTH)/reference.v $(EQCHECK_SYNTH)/reference.v.boxes \
	  $(EQCHECK_SYNTH)/$(EQCHECK_HINTS) $(EQCHECK_DIR)/in/
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/smilax_bie.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'smilax_bie'" \
	  "verilog_design2_top: 'smilax_bie'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBERTY)))]" \
	  "mode: replace" \
	  "golden_x: $(EQCHECK_GOLDEN_X)" \
	  "coarse_cells: true" \
	  "clock: [clk, hclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/$(EQCHECK_HINTS)']" \
	  $(EQCHECK_KEYS) \
	  "budget_wall_s: $(EQCHECK_BUDGET_S)" \
	  "threads: $(SYNTH_THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml

CLEAN += $(SYNTH_DIR) $(SYNTH_ECO_DIR) $(SYNTH_METAL_DIR) $(SYNTH_STD_DIR) $(dir $(SYNTH_DIR))eqcheck $(dir $(SYNTH_DIR))eqcheck_eco \
  $(dir $(SYNTH_DIR))eqcheck_metal $(dir $(SYNTH_DIR))eqcheck_std

# RELEASE 1.3
# The speed grade: release 1.2's RTL with the mend, synthesized for clk at 800 ps.
SYNTH_FAST_DIR = build/synth_fast
SYNTH_FAST_NETLIST = $(SYNTH_FAST_DIR)/smilax_bie.v
SYNTH_FAST_SDC = constraints/func_fast.sdc

.PHONY: synth-fast equivalence-fast

synth-fast: $(SYNTH_FAST_NETLIST)

$(SYNTH_FAST_NETLIST): $(MEND_SOURCE)/design.json $(wildcard constraints/*.sdc) tools/synth.mk tools/synth.tcl tools/cells_by_unit.py
	rm -rf $(SYNTH_FAST_DIR)
	mkdir -p $(SYNTH_FAST_DIR)
	SYNTH_SDC=$(SYNTH_FAST_SDC) gatesyn tools/synth.tcl $(SYNTH_FAST_DIR) $(MEND_RTL) 2>&1 | tee $(SYNTH_FAST_DIR)/synth.log
	python3 tools/cells_by_unit.py $(SYNTH_FAST_DIR)/smilax_bie.json $(SYNTH_FAST_DIR)/cells.txt $(SYNTH_FAST_DIR)/cells_by_unit.csv \
	  | tee $(SYNTH_FAST_DIR)/units.txt

equivalence-fast:
	$(MAKE) eqcheck EQCHECK_SYNTH=$(SYNTH_FAST_DIR) EQCHECK_DIR=$(realpath $(dir $(SYNTH_DIR)))/eqcheck_fast

CLEAN += $(SYNTH_FAST_DIR) $(dir $(SYNTH_DIR))eqcheck_fast

# THREE-LANE DERIVATIVE
# Release 1.2's function at three lanes a pipe, from the patched copy's own design file.
SYNTH_LANES3_DIR = build/synth_lanes3
SYNTH_LANES3_NETLIST = $(SYNTH_LANES3_DIR)/smilax_bie.v
LANES3_RTL = $(addprefix $(LANES3_SOURCE)/,$(RTL))

.PHONY: synth-lanes3 equivalence-lanes3

synth-lanes3: $(SYNTH_LANES3_NETLIST)

$(SYNTH_LANES3_NETLIST): $(LANES3_SOURCE)/design.json $(wildcard constraints/*.sdc) tools/synth.mk tools/synth.tcl tools/cells_by_unit.py
	rm -rf $(SYNTH_LANES3_DIR)
	mkdir -p $(SYNTH_LANES3_DIR)
	gatesyn tools/synth.tcl $(SYNTH_LANES3_DIR) $(LANES3_RTL) 2>&1 | tee $(SYNTH_LANES3_DIR)/synth.log
	python3 tools/cells_by_unit.py $(SYNTH_LANES3_DIR)/smilax_bie.json $(SYNTH_LANES3_DIR)/cells.txt $(SYNTH_LANES3_DIR)/cells_by_unit.csv \
	  | tee $(SYNTH_LANES3_DIR)/units.txt

# The packet queue has five places behind a 3-bit read pointer, so the reference reads x at
# pointers 5 to 7 (its MemRead finding) where the netlist reads some value. The reset never
# brings the pointer there, so the x may take any value. Under golden_x: free no relation
# between the registers is found ("Equivalence of the three-lane derivative").
EQCHECK_LANES3_BUDGET_S ?= 600

equivalence-lanes3:
	$(MAKE) eqcheck EQCHECK_SYNTH=$(SYNTH_LANES3_DIR) EQCHECK_DIR=$(realpath $(dir $(SYNTH_DIR)))/eqcheck_lanes3 \
	  EQCHECK_GOLDEN_X=dont_care EQCHECK_BUDGET_S=$(EQCHECK_LANES3_BUDGET_S)

CLEAN += $(SYNTH_LANES3_DIR) $(dir $(SYNTH_DIR))eqcheck_lanes3

# LOW-POWER PART
# Release 1.2's function with clock gates in the SRAM wrappers and on register
# groups, from the patched copy's own design file. The gate cells are freed for
# this part only. The output read pointers load under pop, which copy_ready
# sets in the same cycle, the descriptor link register on desc_valid's
# handshake and the AHB address phase on hready, so none of them is gated.
SYNTH_LP_DIR = build/synth_lp
SYNTH_LP_NETLIST = $(SYNTH_LP_DIR)/smilax_bie.v
LP_RTL = $(addprefix $(LP_SOURCE)/,$(RTL))
SYNTH_LP_GATE ?= ICGx1_ASAP7_75t_R
SYNTH_LP_GATE_MIN_BITS ?= 8
SYNTH_LP_GATE_MAX_BITS ?= 64
SYNTH_LP_GATE_EXCLUDE ?= u_pipe_*.g_lane*.u_lane.output_read* u_pipe_*.u_desc.out_desc* u_ahb.phase_*
SYNTH_LP_ENV = SYNTH_CLOCK_GATE=$(SYNTH_LP_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_LP_GATE_MIN_BITS) \
  SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_LP_GATE_MAX_BITS) SYNTH_CLOCK_GATE_EXCLUDE="$(SYNTH_LP_GATE_EXCLUDE)"

.PHONY: synth-lp equivalence-lp

synth-lp: $(SYNTH_LP_NETLIST)

$(SYNTH_LP_NETLIST): $(LP_SOURCE)/design.json $(wildcard constraints/*.sdc) tools/synth.mk tools/synth.tcl tools/cells_by_unit.py \
  scripts/clock_gates.py
	rm -rf $(SYNTH_LP_DIR)
	mkdir -p $(SYNTH_LP_DIR)
	$(SYNTH_LP_ENV) gatesyn tools/synth.tcl $(SYNTH_LP_DIR) $(LP_RTL) 2>&1 | tee $(SYNTH_LP_DIR)/synth.log
	python3 scripts/clock_gates.py --rename $(SYNTH_LP_DIR)/smilax_bie.json $(SYNTH_LP_NETLIST) $(SYNTH_LP_DIR)/clock_gates.csv \
	  | tee $(SYNTH_LP_DIR)/clock_gates.txt
	python3 tools/cells_by_unit.py $(SYNTH_LP_DIR)/smilax_bie.json $(SYNTH_LP_DIR)/cells.txt $(SYNTH_LP_DIR)/cells_by_unit.csv \
	  | tee $(SYNTH_LP_DIR)/units.txt

# The gates' hints join the stages, so that the proof pairs each gated register.
equivalence-lp:
	$(MAKE) eqcheck EQCHECK_SYNTH=$(SYNTH_LP_DIR) EQCHECK_DIR=$(realpath $(dir $(SYNTH_DIR)))/eqcheck_lp EQCHECK_HINTS=hints \
	  EQCHECK_KEYS="\"clock_gates: as_enables\""

CLEAN += $(SYNTH_LP_DIR) $(dir $(SYNTH_DIR))eqcheck_lp
