# Netlist simulations of smilax_bie with Poppy, the scan shift of every chain and the layout target check.
# The final DEF is taken once it exists, else the placed one, for example
# make netsim NETSIM_DEF=build/layout/results/asap7/smilax_bie/base/3_place.def.

NETSIM_DEF ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final.def) $(LAYOUT_RESULTS)/3_place.def)
NETSIM_CHAINS ?= $(LAYOUT_RESULTS)/scan_chains.txt
NETSIM_WORK ?= build/netsim
NETSIM_SEED ?= 1
NETSIM_TIMEOUT_S ?= 3600
NETSIM_THREADS ?= 1
# The standard part (variant std) and the speed grade (variant fast) run the
# mended copy, the three-lane derivative (variant lanes3) its own copy, and the
# low-power part (variant lp) release 1.2's netlist bench on its own copy.
NETSIM_SOURCE = $(if $(filter lanes3,$(LAYOUT_VARIANT)),$(LANES3_SOURCE)/,$(if $(filter lp,$(LAYOUT_VARIANT)),$(LP_SOURCE)/,$(if $(filter std fast,$(LAYOUT_VARIANT)),$(MEND_SOURCE)/,$(if $(filter metal,$(LAYOUT_VARIANT)),$(METAL_SOURCE)/,$(if $(filter eco,$(LAYOUT_VARIANT)),$(ECO_SOURCE)/,)))))
NETSIM_TB ?= $(NETSIM_SOURCE)tests/netsim/netsim_tb.sv
NETSIM_SYNTH ?= $(if $(filter std,$(LAYOUT_VARIANT)),$(SYNTH_STD_NETLIST),$(if $(filter lp,$(LAYOUT_VARIANT)),$(SYNTH_LP_NETLIST),$(if $(filter lanes3,$(LAYOUT_VARIANT)),$(SYNTH_LANES3_NETLIST),$(if $(filter fast,$(LAYOUT_VARIANT)),$(SYNTH_FAST_NETLIST),$(if $(filter metal,$(LAYOUT_VARIANT)),$(SYNTH_METAL_NETLIST),$(if $(filter eco,$(LAYOUT_VARIANT)),$(SYNTH_ECO_NETLIST),$(SYNTH_NETLIST)))))))

# Pipe B's clamps that the target check expects: 1,219 at three lanes.
CHECK_CLAMPS ?= $(if $(filter lanes3,$(LAYOUT_VARIANT)),1219,826)

NETSIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_SRAMS = fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeram7_256x256
NETSIM_LISTS = $(NETSIM_WORK)/smilax_bie.v $(NETSIM_WORK)/design.svh $(NETSIM_WORK)/pipe_b_outputs.svh \
  $(NETSIM_WORK)/always_on_flops.svh $(NETSIM_WORK)/always_on_compare.svh

# A run passes only on exit 0 with the bench's own verdict in the log.
netsim_run = mkdir -p $(NETSIM_WORK)/$(1) && cd $(NETSIM_WORK)/$(1) && \
  timeout $(NETSIM_TIMEOUT_S) poppy sim -f ../$(2) --top netsim_tb -nospecify --seed $(NETSIM_SEED) \
  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
  +incdir+.. +test=$(3) $(4) > run.log 2>&1; status=$$?; tail -n 25 run.log; \
  [ $$status -eq 0 ] && grep -q '^netsim: $(3) passed' run.log

.PHONY: netsim netsim-prepare netsim-functional netsim-shift netsim-power-on netsim-reset netsim-mbist \
  netsim-bad netsim-scan netsim-scan-bad check-targets check-targets-bad

netsim: netsim-functional netsim-shift netsim-power-on netsim-reset netsim-mbist netsim-scan

# NETLIST, FORCE LISTS AND CELL MODELS
# The kit's models are RVT only, so the LVT and SLVT ones are renamed copies
# without the shared primitives. The gates that only feed the timing checks are
# left out, which runs a shift cycle five times faster. Taps, fillers and decaps
# get empty modules.
netsim-prepare: $(NETSIM_LISTS) $(NETSIM_WORK)/files.f

$(NETSIM_LISTS) &: $(NETSIM_DEF) $(NETSIM_CHAINS) scripts/netsim_lists.tcl
	mkdir -p $(NETSIM_WORK)
	NETSIM_DEF=$(NETSIM_DEF) NETSIM_CHAINS=$(NETSIM_CHAINS) NETSIM_WORK=$(NETSIM_WORK) \
	  openroad -no_init -exit scripts/netsim_lists.tcl 2>&1 | tee $(NETSIM_WORK)/lists.log | grep '^netsim_lists:'

$(NETSIM_WORK)/files.f: $(NETSIM_LISTS) $(NETSIM_TB)
	rm -rf $(NETSIM_WORK)/cells
	mkdir -p $(NETSIM_WORK)/cells
	for file in $(NETSIM_KIT)/asap7sc7p5t_*.v; do \
	  awk '/Additional timing gates/ {skip = 1} /^\tspecify/ {skip = 0} !skip {print}' $$file \
	    > $(NETSIM_WORK)/cells/$$(basename $$file); \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(NETSIM_WORK)/cells/$$(basename $$file) \
	      | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	      > $(NETSIM_WORK)/cells/$$(basename $$file .v)_$$vt.v; \
	  done; \
	done
	for vt in R L SL; do \
	  for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $$cell $$vt; \
	  done; \
	done > $(NETSIM_WORK)/cells/physical.v
	( echo $(abspath $(NETSIM_TB)); echo $(abspath $(NETSIM_WORK))/smilax_bie.v; \
	  ls $(abspath $(NETSIM_WORK))/cells/*.v; \
	  for sram in $(NETSIM_SRAMS); do echo $(CURDIR)/macros/$$sram.sv; done ) > $@

# FOUR-STATE RUNS WITH PIPE B OFF
netsim-functional: netsim-prepare
	$(call netsim_run,functional,files.f,functional)

netsim-shift: netsim-prepare
	$(call netsim_run,shift,files.f,shift)

netsim-power-on: netsim-prepare
	$(call netsim_run,power_on,files.f,power_on)

netsim-reset: netsim-prepare
	$(call netsim_run,reset_outputs,files.f,reset_outputs)

# MEMORY TEST
netsim-mbist: netsim-prepare
	$(call netsim_run,mbist,files.f,mbist,+pipe_b_on)

# BAD CASES
# An OR cell in place of the clamp on desc_b_ready lets pipe B's unknowns out,
# and a BIFT SRAM with a stuck data bit must fail the memory test.
netsim-bad: netsim-prepare
	mkdir -p $(NETSIM_WORK)/bad
	sed -f tests/cases/netsim_open_clamp.sed $(NETSIM_WORK)/smilax_bie.v > $(NETSIM_WORK)/bad/smilax_bie.v
	! cmp -s $(NETSIM_WORK)/smilax_bie.v $(NETSIM_WORK)/bad/smilax_bie.v
	sed 's|^$(abspath $(NETSIM_WORK))/smilax_bie.v|$(abspath $(NETSIM_WORK))/bad/smilax_bie.v|' \
	  $(NETSIM_WORK)/files.f > $(NETSIM_WORK)/bad_clamp.f
	sed 's|^$(CURDIR)/macros/fakeram7_256x32.sv|$(CURDIR)/tests/cases/fakeram7_256x32_stuck.sv|' \
	  $(NETSIM_WORK)/files.f > $(NETSIM_WORK)/bad_sram.f
	! ( $(call netsim_run,bad_functional,bad_clamp.f,functional) )
	! ( $(call netsim_run,bad_shift,bad_clamp.f,shift) )
	! ( $(call netsim_run,bad_power_on,bad_clamp.f,power_on) )
	! ( $(call netsim_run,bad_mbist,bad_sram.f,mbist,+pipe_b_on) )

# SCAN SHIFT OF EVERY CHAIN
netsim-scan: $(NETSIM_WORK)/smilax_bie.v
	scripts/scan_shift $(NETSIM_WORK)/smilax_bie.v $(NETSIM_CHAINS) --work $(abspath $(NETSIM_WORK))/scan_shift \
	  | tee $(NETSIM_WORK)/scan_shift.log

# Of the three small chains, the one that skips a flop and the one with an
# uncounted inverter must fail.
netsim-scan-bad:
	mkdir -p $(NETSIM_WORK)
	! scripts/scan_shift tests/cases/scan_shift_broken/netlist.v tests/cases/scan_shift_broken/chains.txt \
	  --top scan_tiny --work $(abspath $(NETSIM_WORK))/scan_shift_bad > $(NETSIM_WORK)/scan_shift_bad.log
	cat $(NETSIM_WORK)/scan_shift_bad.log
	grep -q '^scan_shift: 1 passed, 2 failed' $(NETSIM_WORK)/scan_shift_bad.log

# RTL BENCH WITH INTERNAL CHECKS
# The bench runs inside smilax_bie_probe_tb, whose checks read the design's own
# signals: the clamp enable against the consumers of the clamp outputs, and the
# memory-test status in every cycle after a restart. The bad cases are copies of
# the RTL with one sed script applied, and each must fail with its own message.
# The last one moves the clamp enable onto a new net and leaves clamp_open
# undriven. The design still works, but clamp_change sees no change to judge, so
# its count of changes must be the run's only failure. A flow lookup that never
# finds a descriptor expired must fail the workload run on the copies it makes.
# The RTL and bench are the standard part's, from the mended copy.
PROBE_WORK ?= build/probes
PROBE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PROBE_RUNS := $(shell python3 -c 'import json; print(" ".join(run.split("=")[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')
PROBE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

PROBE_SOURCE ?= $(MEND_SOURCE)

# $(1) folder holding rtl/; writes its file list
probe_files = ( ls $(CURDIR)/macros/*.sv; for file in $(RTL); do echo $(abspath $(1))/$$file; done; \
  for file in $(PROBE_BENCH); do echo $(abspath $(PROBE_SOURCE))/$$file; done; \
  echo $(CURDIR)/tb/smilax_bie_probe_tb.sv ) > $(1)/files.f

# $(1) folder, $(2) run; passes on the bench's verdict as its last line
probe_run = timeout 600 poppy sim -f $(1)/files.f --top smilax_bie_probe_tb --seed 1 --threads 1 --build-threads 1 \
  +test=$(2) +period_ns=$(PROBE_PERIOD) > $(1)/$(2).log 2>&1; \
  grep -v '^poppy:' $(1)/$(2).log | tail -n 1 | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $(1)/$(2).log

# $(1) folder, $(2) RTL file, $(3) sed script
probe_variant = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(PROBE_SOURCE)/rtl/*.sv $(1)/rtl/ && \
  sed -f $(3) $(PROBE_SOURCE)/$(2) > $(1)/$(2) && ! cmp -s $(PROBE_SOURCE)/$(2) $(1)/$(2) && $(call probe_files,$(1))

.PHONY: bench-probes bench-probes-bad

bench-probes: $(PROBE_SOURCE)/design.json
	rm -rf $(PROBE_WORK)/good && mkdir -p $(PROBE_WORK)/good/rtl && cp $(PROBE_SOURCE)/rtl/*.sv $(PROBE_WORK)/good/rtl/
	$(call probe_files,$(PROBE_WORK)/good)
	status=0; for run in $(PROBE_RUNS); do \
	  if $(call probe_run,$(PROBE_WORK)/good,$$run); then verdict=passed; else verdict=FAILED; status=1; fi; \
	  echo "bench-probes: $$run $$verdict; $$(grep -h '^clamp_change:\|^BIST pipe' $(PROBE_WORK)/good/$$run.log | tr '\n' ' ')"; \
	done; exit $$status

bench-probes-bad: $(PROBE_SOURCE)/design.json
	$(call probe_variant,$(PROBE_WORK)/stale,rtl/bie_mbist.sv,tests/cases/mbist_restart_stale.sed)
	! ( $(call probe_run,$(PROBE_WORK)/stale,mbist) )
	grep -m 3 'BENCH FAIL' $(PROBE_WORK)/stale/mbist.log
	grep -q 'BIST pipe A: done 1 pass 1 failing 00000 in cycle 2 of a test restarted 1 cycles' $(PROBE_WORK)/stale/mbist.log
	grep -q 'BIST_STATUS 0000000f after the restarts 1 cycles from the last read' $(PROBE_WORK)/stale/mbist.log
	$(call probe_variant,$(PROBE_WORK)/clamp,rtl/bie_power_ctrl.sv,tests/cases/clamp_close_early.sed)
	! ( $(call probe_run,$(PROBE_WORK)/clamp,power) )
	grep -m 1 'clamp_change' $(PROBE_WORK)/clamp/power.log
	grep -q 'clamp_change: clamp enable 1 to 0 in cycle [0-9]*, idle can move' $(PROBE_WORK)/clamp/power.log
	$(call probe_variant,$(PROBE_WORK)/open,rtl/bie_power_ctrl.sv,tests/cases/clamp_open_out_of_reset.sed)
	! ( $(call probe_run,$(PROBE_WORK)/open,power) )
	grep -m 1 'clamp_change' $(PROBE_WORK)/open/power.log
	grep -q 'clamp_change: clamp enable 0 to 1 in cycle [0-9]*, copy_b_valid\[0\] can move' $(PROBE_WORK)/open/power.log
	$(call probe_variant,$(PROBE_WORK)/undriven,rtl/smilax_bie.sv,tests/cases/clamp_open_undriven.sed)
	! ( $(call probe_run,$(PROBE_WORK)/undriven,power) )
	grep 'BENCH FAIL' $(PROBE_WORK)/undriven/power.log
	grep -q 'clamp_change: 0 clamp enable changes seen for [1-9][0-9]* turn-ons and turn-offs' $(PROBE_WORK)/undriven/power.log
	! grep -q 'clamp_change: clamp enable .* can move' $(PROBE_WORK)/undriven/power.log
	grep -q '^BENCH FAIL with 1 errors$$' $(PROBE_WORK)/undriven/power.log
	$(call probe_variant,$(PROBE_WORK)/expired,rtl/bie_flow_lookup.sv,tests/cases/ttl_not_dropped.sed)
	! ( $(call probe_run,$(PROBE_WORK)/expired,workload) )
	grep -m 3 'copy of an expired descriptor (TTL 0) taken' $(PROBE_WORK)/expired/workload.log
	$(call probe_variant,$(PROBE_WORK)/pass,rtl/bie_flow_lookup.sv,tests/cases/pass_bit_ignored.sed)
	! ( $(call probe_run,$(PROBE_WORK)/pass,latency) )
	grep -q 'pipe 0 did not become quiet: [0-9]* copies outstanding' $(PROBE_WORK)/pass/latency.log
	$(call probe_variant,$(PROBE_WORK)/pass_reset,rtl/bie_regs.sv,tests/cases/pass_bits_not_reset.sed)
	! ( $(call probe_run,$(PROBE_WORK)/pass_reset,reset_core) )
	grep -q 'AHB read 00004 returned 00000030, expected 00000000' $(PROBE_WORK)/pass_reset/reset_core.log

# LAYOUT TARGETS
check-targets:
	LAYOUT_DEF=$(NETSIM_DEF) SYNTH_NETLIST=$(NETSIM_SYNTH) CHECK_CLAMPS=$(CHECK_CLAMPS) openroad -no_init -exit scripts/check_targets.tcl

check-targets-bad:
	! LAYOUT_DEF=tests/cases/targets_bad.def SYNTH_NETLIST=tests/cases/targets_bad_synth.v openroad -no_init -exit scripts/check_targets.tcl

CLEAN += $(NETSIM_WORK) $(PROBE_WORK)
