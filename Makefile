# Implementation flow of qiu

include tools/tools.mk

THREADS ?= 4
DESIGN ?= design.json
BUILD ?= build/flow
SIGNOFF_CONFIG ?= signoff/qiu.toml
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
FUNC_SDC := constraints/qiu_func.sdc
SHIFT_SDC := constraints/qiu_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/qiu_common.sdc constraints/qiu_crossings.sdc
SETTINGS := flow/settings.tcl flow/load.tcl
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth floorplan scan grid place stitch detail report equiv early check-floorplan check-floorplan-bad picture ci-flow clean-flow FORCE

# Stage sums
# A stage runs again only when the content of one of its inputs changes: its
# sum file is rewritten only then, and the stage's outputs depend on the sum.
define inputs_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/sums/synth: $(DESIGN) $(RTL) $(SYNTH_SCRIPT) $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/synth/qiu.v: $(BUILD)/sums/synth
	@mkdir -p $(@D)
	rm -rf $(BUILD)/synth/stages
	$(call run_synthesis,$@,$(BUILD)/synth/stages,$(FUNC_SDC),$(RTL)) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	@grep -A4 '^cells' $(BUILD)/synth/synth.log
synth: $(BUILD)/synth/qiu.v

# Floorplan
$(BUILD)/sums/floorplan: $(BUILD)/synth/qiu.v flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(inputs_sum)
$(BUILD)/floorplan.odb: $(BUILD)/sums/floorplan
	NETLIST=$(BUILD)/synth/qiu.v SDC=$(FUNC_SDC) OUT=$(BUILD)/floorplan \
		$(call run_pnr,flow/floorplan.tcl) > $(BUILD)/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan.log; exit 1)
	@grep '^floorplan:' $(BUILD)/floorplan.log
floorplan: $(BUILD)/floorplan.odb

# Scan flop swap
$(BUILD)/sums/scan: $(BUILD)/floorplan.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(inputs_sum)
$(BUILD)/scan.odb: $(BUILD)/sums/scan
	IN=$(BUILD)/floorplan.odb OUT=$(BUILD)/scan \
		$(call run_pnr,flow/scan_swap.tcl) > $(BUILD)/scan.log 2>&1 || (tail -30 $(BUILD)/scan.log; exit 1)
	@grep '^scan swap:' $(BUILD)/scan.log
scan: $(BUILD)/scan.odb

# Power grid
$(BUILD)/sums/grid: $(BUILD)/scan.odb flow/power_grid.tcl $(SETTINGS) FORCE
	$(inputs_sum)
$(BUILD)/grid.odb: $(BUILD)/sums/grid
	IN=$(BUILD)/scan.odb OUT=$(BUILD)/grid \
		$(call run_pnr,flow/power_grid.tcl) > $(BUILD)/grid.log 2>&1 || (tail -30 $(BUILD)/grid.log; exit 1)
grid: $(BUILD)/grid.odb

# Global placement
$(BUILD)/sums/global: $(BUILD)/grid.odb flow/global_place.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/global.odb: $(BUILD)/sums/global
	IN=$(BUILD)/grid.odb SDC=$(FUNC_SDC) OUT=$(BUILD)/global \
		$(call run_pnr,flow/global_place.tcl) > $(BUILD)/global.log 2>&1 || (tail -30 $(BUILD)/global.log; exit 1)
	@grep -E '^(worst slack|tns)' $(BUILD)/global.log
place: $(BUILD)/global.odb

# Scan stitch
$(BUILD)/sums/stitch: $(BUILD)/global.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(inputs_sum)
$(BUILD)/stitch.odb: $(BUILD)/sums/stitch
	IN=$(BUILD)/global.odb OUT=$(BUILD)/stitch \
		$(call run_pnr,flow/scan_stitch.tcl) > $(BUILD)/stitch.log 2>&1 || (tail -30 $(BUILD)/stitch.log; exit 1)
	@grep '^scan stitch:' $(BUILD)/stitch.log
stitch: $(BUILD)/stitch.odb

# Repair and detailed placement
$(BUILD)/sums/detail: $(BUILD)/stitch.odb flow/detail_place.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/placed.odb: $(BUILD)/sums/detail
	IN=$(BUILD)/stitch.odb SDC=$(FUNC_SDC) OUT=$(BUILD)/placed \
		$(call run_pnr,flow/detail_place.tcl) > $(BUILD)/placed.log 2>&1 || (tail -30 $(BUILD)/placed.log; exit 1)
	@grep -E '^(worst slack|tns)' $(BUILD)/placed.log
$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/placed.odb
detail: $(BUILD)/placed.odb

# Timing reports and design checks in both modes
$(BUILD)/sums/report-func $(BUILD)/sums/report-shift: $(BUILD)/placed.odb flow/report.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/reports/func.done $(BUILD)/reports/shift.done: $(BUILD)/reports/%.done: $(BUILD)/sums/report-%
	@mkdir -p $(@D)
	IN=$(BUILD)/placed.odb SDC=constraints/qiu_$*.sdc OUT=$(BUILD)/reports/$* \
		$(call run_pnr,flow/report.tcl) > $(BUILD)/reports/$*.log 2>&1 || (grep '^report:' $(BUILD)/reports/$*.log; tail -5 $(BUILD)/reports/$*.log; exit 1)
	@grep '^report:' $(BUILD)/reports/$*.log
	@$(pnr_unmatched) $(BUILD)/reports/$*.log > $(BUILD)/reports/$*.unmatched; \
		if [ $$? -ne 1 ]; then echo "report: constraints of $* name objects that do not exist"; cat $(BUILD)/reports/$*.unmatched; exit 1; fi
	@touch $@

# An endpoint untimed in both modes is unconstrained
$(BUILD)/reports/constrained.done: $(BUILD)/reports/func.done $(BUILD)/reports/shift.done
	@sort $(BUILD)/reports/func.unconstrained > $(BUILD)/reports/func.sorted
	@sort $(BUILD)/reports/shift.unconstrained > $(BUILD)/reports/shift.sorted
	@comm -12 $(BUILD)/reports/func.sorted $(BUILD)/reports/shift.sorted > $(BUILD)/reports/unconstrained
	@if [ -s $(BUILD)/reports/unconstrained ]; then echo "report: endpoints timed in no mode:"; head $(BUILD)/reports/unconstrained; exit 1; fi
	@echo "report: every endpoint is timed in some mode"
	@touch $@
report: $(BUILD)/reports/constrained.done

# Equivalence of the placed netlist with the RTL
$(BUILD)/sums/equiv: $(BUILD)/placed.v $(DESIGN) $(RTL) $(EQUIV_JOB) tools/tools.mk FORCE
	$(inputs_sum)
$(BUILD)/equiv/pass: $(BUILD)/sums/equiv
	@mkdir -p $(BUILD)/equiv
	$(call write_equivalence_job,$(DESIGN),$(BUILD)/placed.v,$(BUILD)/synth/stages,$(BUILD)/equiv,$(SLOW_LIBS))
	$(call run_equivalence,$(BUILD)/equiv) > $(BUILD)/equiv/run.log 2>&1 || (tail -20 $(BUILD)/equiv/run.log; exit 1)
	@tail -3 $(BUILD)/equiv/run.log
	@touch $@
equiv: $(BUILD)/equiv/pass

# Early sign-off of constraints on the placed design
early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

# Floorplan and scan targets
check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings flow/settings.tcl --chains $(BUILD)/stitch.chains

# Show that the floorplan check fails on a bad placement
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --settings flow/settings.tcl; then \
		echo "check-floorplan-bad: the bad case passed"; exit 1; \
	else echo "check-floorplan-bad: the bad case failed, as it must"; fi

# Picture of the placed design
picture: $(BUILD)/placed.def
	DEF=$(BUILD)/placed.def PNG=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

ci-flow: report equiv early check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(BUILD)

# Scan shift and four-state checks
# NETLIST and CHAINS default to the placed design. Pass the final netlist as
# NETLIST once it exists; its chains are the ones that the stitch recorded.
SCRIPTS_BUILD ?= build/scripts
NETLIST ?= $(BUILD)/placed.v
CHAINS ?= $(BUILD)/stitch.chains
SCAN_BREAK ?= 0
SIMULATOR_COMMAND = '$(call simulate_models,{files},{top},1)'

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad

scan-shift: $(NETLIST)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --folder $(SCRIPTS_BUILD)/scan_shift --simulator $(SIMULATOR_COMMAND)

# Show that a chain with one flop bypassed fails in simulation
scan-shift-bad: $(NETLIST)
	@mkdir -p $(SCRIPTS_BUILD)
	@if python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --folder $(SCRIPTS_BUILD)/scan_shift_bad \
		--break $(SCAN_BREAK) --simulator $(SIMULATOR_COMMAND) > $(SCRIPTS_BUILD)/scan_shift_bad.log 2>&1; then \
		cat $(SCRIPTS_BUILD)/scan_shift_bad.log; echo "scan-shift-bad: the broken netlist passed"; exit 1; fi
	@cat $(SCRIPTS_BUILD)/scan_shift_bad.log
	@grep -q "FAIL chain $(SCAN_BREAK): .* bits differ" $(SCRIPTS_BUILD)/scan_shift_bad.log || \
		{ echo "scan-shift-bad: the simulation did not catch the break in chain $(SCAN_BREAK)"; exit 1; }
	@echo "scan-shift-bad: chain $(SCAN_BREAK) failed in simulation, as it must"

xcheck: $(NETLIST)
	python3 scripts/xcheck.py --design $(DESIGN) --folder $(SCRIPTS_BUILD)/xcheck_rtl --simulator $(SIMULATOR_COMMAND)
	python3 scripts/xcheck.py --netlist $(NETLIST) --folder $(SCRIPTS_BUILD)/xcheck_netlist --simulator $(SIMULATOR_COMMAND)

# Show that a core reset left unasserted leaves outputs unknown
xcheck-bad: $(NETLIST)
	@mkdir -p $(SCRIPTS_BUILD)
	@for source in "--design $(DESIGN)" "--netlist $(NETLIST)"; do \
		if python3 scripts/xcheck.py $$source --folder $(SCRIPTS_BUILD)/xcheck_bad --no-core-reset --simulator $(SIMULATOR_COMMAND) \
			> $(SCRIPTS_BUILD)/xcheck_bad.log 2>&1; then \
			cat $(SCRIPTS_BUILD)/xcheck_bad.log; echo "xcheck-bad: $$source passed without a core reset"; exit 1; fi; \
		cat $(SCRIPTS_BUILD)/xcheck_bad.log; \
		grep -q "cw_trigger unknown" $(SCRIPTS_BUILD)/xcheck_bad.log || \
			{ echo "xcheck-bad: $$source failed, but not on cw_trigger"; exit 1; }; \
	done
	@echo "xcheck-bad: both runs without a core reset failed, as they must"
