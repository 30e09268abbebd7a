# Implementation flow of qiu

include tools/tools.mk

THREADS ?= 4
ROUTE_THREADS ?= 8
DESIGN ?= design.json
BUILD ?= build/flow
SIGNOFF_CONFIG ?= signoff/qiu.toml
# Sign-off options of make signoff, for example --release or --record
SIGNOFF_FLAGS ?=
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
# Include folders and defines of the design file, as NAME=VALUE
RTL_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(DESIGN))
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(DESIGN))
RTL_HEADERS := $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*.svh))
# A grade names its own settings and constraints; the base grade's are these.
SETTINGS_FILE ?= flow/settings.tcl
export FLOW_SETTINGS = $(SETTINGS_FILE)
FUNC_SDC ?= constraints/qiu_func.sdc
SHIFT_SDC ?= constraints/qiu_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/qiu_func_body.sdc constraints/qiu_shift_body.sdc constraints/qiu_common.sdc constraints/qiu_crossings.sdc
SETTINGS := $(sort $(SETTINGS_FILE) flow/settings.tcl) flow/load.tcl
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
# A macro's views are the platform's where it has them, else the kit's.
MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN))
macro_folder = $(if $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(1).lef),$(FLOW_HOME)/platforms/ihp-sg13g2,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram)
SLOW_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(call macro_folder,$(macro))/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: decap-capacitance synth floorplan scan grid place spares stitch detail clock shift route repair gds clock-report-bad check-final check-final-bad picture-final signoff report equiv early check-floorplan check-floorplan-bad check-spares-bad picture ci-flow clean-flow FORCE

# Stage sums
# A stage runs again only when the content of one of its inputs changes: its
# sum file is rewritten only then, and the stage's outputs depend on the sum.
define inputs_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/sums/synth: $(DESIGN) $(RTL) $(RTL_HEADERS) $(SYNTH_SCRIPT) $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/synth/qiu.v: $(BUILD)/sums/synth
	@mkdir -p $(@D)
	rm -rf $(BUILD)/synth/stages
	$(call run_synthesis,$@,$(BUILD)/synth/stages,$(FUNC_SDC),$(RTL)) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	@grep -A4 '^cells' $(BUILD)/synth/synth.log
synth: $(BUILD)/synth/qiu.v

# Floorplan
# A grade that takes the base's pins names the base's floorplan DEF as PIN_PLACES.
PIN_PLACES ?=
$(BUILD)/sums/floorplan: $(BUILD)/synth/qiu.v flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) $(PIN_PLACES) FORCE
	$(inputs_sum)
$(BUILD)/floorplan.odb: $(BUILD)/sums/floorplan
	NETLIST=$(BUILD)/synth/qiu.v SDC=$(FUNC_SDC) OUT=$(BUILD)/floorplan PIN_PLACES=$(PIN_PLACES) \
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

# Spare cells
$(BUILD)/sums/spares: $(BUILD)/global.odb flow/spares.tcl $(SETTINGS) FORCE
	$(inputs_sum)
$(BUILD)/spares.odb: $(BUILD)/sums/spares
	IN=$(BUILD)/global.odb OUT=$(BUILD)/spares \
		$(call run_pnr,flow/spares.tcl) > $(BUILD)/spares.log 2>&1 || (tail -30 $(BUILD)/spares.log; exit 1)
	@grep -E '^spares: [0-9]+ (clusters|cells)' $(BUILD)/spares.log
$(BUILD)/spares.clusters: $(BUILD)/spares.odb
spares: $(BUILD)/spares.odb

# Scan stitch
$(BUILD)/sums/stitch: $(BUILD)/spares.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(inputs_sum)
$(BUILD)/stitch.odb: $(BUILD)/sums/stitch
	IN=$(BUILD)/spares.odb OUT=$(BUILD)/stitch \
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

# Clock tree, setup and hold repair
$(BUILD)/sums/clock: $(BUILD)/placed.odb flow/clock_tree.tcl $(PNR_HOOKS) $(SETTINGS) $(SDC_FILES) /opt/signoff/sdc.tcl FORCE
	$(inputs_sum)
$(BUILD)/clock.odb: $(BUILD)/sums/clock
	IN=$(BUILD)/placed.odb SDC=$(FUNC_SDC) OUT=$(BUILD)/clock \
		$(call run_pnr_threads,flow/clock_tree.tcl,$(ROUTE_THREADS)) > $(BUILD)/clock.log 2>&1 || (tail -30 $(BUILD)/clock.log; exit 1)
	@grep '^clock tree:' $(BUILD)/clock.log
clock: $(BUILD)/clock.odb

# Hold repair in scan shift
$(BUILD)/sums/shift: $(BUILD)/clock.odb flow/shift_hold.tcl $(PNR_HOOKS) $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/shift.odb: $(BUILD)/sums/shift
	IN=$(BUILD)/clock.odb SDC=$(SHIFT_SDC) OUT=$(BUILD)/shift \
		$(call run_pnr_threads,flow/shift_hold.tcl,$(ROUTE_THREADS)) > $(BUILD)/shift.log 2>&1 || (tail -30 $(BUILD)/shift.log; exit 1)
	@grep '^shift hold:' $(BUILD)/shift.log
shift: $(BUILD)/shift.odb

# Global and detailed routing, antennas and fill
$(BUILD)/sums/route: $(BUILD)/shift.odb flow/route.tcl $(PNR_HOOKS) $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/routed.odb: $(BUILD)/sums/route
	IN=$(BUILD)/shift.odb SDC=$(FUNC_SDC) OUT=$(BUILD)/routed \
		$(call run_pnr_threads,flow/route.tcl,$(ROUTE_THREADS)) > $(BUILD)/routed.log 2>&1 || (tail -30 $(BUILD)/routed.log; exit 1)
	@grep '^route:' $(BUILD)/routed.log
route: $(BUILD)/routed.odb

# Repair on extracted wires, final database, netlist and parasitics
# Hold in scan shift is then checked and repaired on the repaired layout.
$(BUILD)/sums/repair: $(BUILD)/routed.odb flow/repair.tcl flow/repair_shift.tcl flow/routed_eco.tcl flow/clock_balance.tcl flow/recover.tcl flow/extract.tcl $(PNR_HOOKS) $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/final.odb: $(BUILD)/sums/repair
	IN=$(BUILD)/routed.odb SDC=$(FUNC_SDC) OUT=$(BUILD)/final \
		$(call run_pnr_threads,flow/repair.tcl,$(ROUTE_THREADS)) > $(BUILD)/final.log 2>&1 || (tail -30 $(BUILD)/final.log; exit 1)
	@grep '^repair:' $(BUILD)/final.log
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC=$(SHIFT_SDC) FUNC_SDC=$(FUNC_SDC) OUT=$(BUILD)/final \
		$(call run_pnr_threads,flow/repair_shift.tcl,$(ROUTE_THREADS)) > $(BUILD)/final_shift.log 2>&1 || (tail -30 $(BUILD)/final_shift.log; exit 1)
	@grep '^repair shift:' $(BUILD)/final_shift.log
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb
repair: $(BUILD)/final.odb

# GDS merge
$(BUILD)/sums/gds: $(BUILD)/final.def flow/stream_gds.py $(SETTINGS) FORCE
	$(inputs_sum)
$(BUILD)/final.gds: $(BUILD)/sums/gds
	klayout -zz -r flow/stream_gds.py -rd input_def=$(BUILD)/final.def -rd output_gds=$@ -rd settings=$(SETTINGS_FILE) \
		> $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)
	@grep '^stream:' $(BUILD)/gds.log
gds: $(BUILD)/final.gds

# Clock figures of the routed block
$(BUILD)/clock_report.csv: $(BUILD)/final.odb $(BUILD)/final.spef scripts/clock_report.tcl $(SETTINGS) $(SDC_FILES)
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC=$(FUNC_SDC) OUT=$(BUILD)/clock_report \
		$(call run_pnr,scripts/clock_report.tcl) > $(BUILD)/clock_report.log 2>&1; status=$$?; \
		grep '^clock report:' $(BUILD)/clock_report.log; [ $$status -eq 0 ] || rm -f $@; exit $$status
clock-report: $(BUILD)/clock_report.csv

# Show that the clock report fails on a skew limit no tree can meet
clock-report-bad: $(BUILD)/final.odb $(BUILD)/final.spef
	@if IN=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC=$(FUNC_SDC) OUT=$(BUILD)/clock_report_bad CLOCK_SKEW_LIMIT=0.001 \
		$(call run_pnr,scripts/clock_report.tcl) > $(BUILD)/clock_report_bad.log 2>&1; then \
		echo "clock-report-bad: a 1 ps skew limit passed"; exit 1; \
	else grep 'FAIL' $(BUILD)/clock_report_bad.log; echo "clock-report-bad: the 1 ps skew limit failed, as it must"; fi

# Floorplan, utilization and routing layers of the routed block
check-final: $(BUILD)/final.def
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --settings $(SETTINGS_FILE) --chains $(BUILD)/stitch.chains \
		--spares $(BUILD)/spares.clusters --routed

# Show that the routed check fails on a signal wire moved to TopMetal2
check-final-bad: $(BUILD)/final.def
	@sed '0,/ROUTED Metal2 /s//ROUTED TopMetal2 /' $(BUILD)/final.def > $(BUILD)/final_bad.def
	@if python3 scripts/check_floorplan.py --def $(BUILD)/final_bad.def --settings $(SETTINGS_FILE) --spares $(BUILD)/spares.clusters \
		--routed > $(BUILD)/final_bad.log; then \
		echo "check-final-bad: the bad case passed"; exit 1; \
	else grep FAIL $(BUILD)/final_bad.log; echo "check-final-bad: the bad case failed, as it must"; fi

# Capacitance of the decap cells
decap-capacitance:
	python3 scripts/decap_capacitance.py --folder $(SCRIPTS_BUILD)/decap

# Picture of the routed block
picture-final: $(BUILD)/final.def
	DEF=$(BUILD)/final.def PNG=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_final.tcl

# Power split and hold cells of a signed-off layout
# Both read a finished layout and its sign-off output and build nothing, so
# that they can also be pointed at a kept release (BUILD=..., SIGNOFF_OUT=...).
# Their results go to SPLIT_FOLDER.
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SPLIT_FOLDER ?= $(BUILD)
SPLIT_LABEL ?=
HOLD_FLOORS ?= 0.15 0.12
HOLD_SCENE ?= fast
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CELL_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(call macro_folder,$(macro))/lef/$(macro).lef)
power_split = python3 scripts/power_split.py --instances $(1) --report $(SIGNOFF_OUT)/report.json --def $(BUILD)/final.def \
	$(addprefix --lef ,$(CELL_LEFS)) --csv $(2) --label "$(SPLIT_LABEL)"

.PHONY: power-split check-power-split-bad hold-cells

power-split:
	@mkdir -p $(SPLIT_FOLDER)
	$(call power_split,$(SIGNOFF_OUT)/power/instances.tsv,$(SPLIT_FOLDER)/power_split.csv)

# Show that the split stops on a short line, a missing column and a sum that
# sign-off does not give
check-power-split-bad:
	@mkdir -p $(SPLIT_FOLDER)/bad
	@awk -F'\t' -v OFS='\t' 'NR == 100 { NF = 4 } 1' $(SIGNOFF_OUT)/power/instances.tsv > $(SPLIT_FOLDER)/bad/short_line.tsv
	@cut -f 1-5 $(SIGNOFF_OUT)/power/instances.tsv > $(SPLIT_FOLDER)/bad/no_total.tsv
	@awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g '$$2 ~ /^RM_IHPSG13_1P_512x64/ { for (i = 3; i <= 6; i++) $$i = 2 * $$i } 1' \
		$(SIGNOFF_OUT)/power/instances.tsv > $(SPLIT_FOLDER)/bad/sram_doubled.tsv
	@status=0; for case in short_line:'line 100' no_total:'no column total_w' sram_doubled:'sign-off gives'; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if $(call power_split,$(SPLIT_FOLDER)/bad/$$name.tsv,$(SPLIT_FOLDER)/bad/$$name.csv) > $(SPLIT_FOLDER)/bad/$$name.log 2>&1; then \
			echo "check-power-split-bad: $$name passed"; status=1; \
		elif grep -q "FAIL.*$$expected" $(SPLIT_FOLDER)/bad/$$name.log; then \
			grep FAIL $(SPLIT_FOLDER)/bad/$$name.log; \
		else \
			echo "check-power-split-bad: $$name failed without naming '$$expected'"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "check-power-split-bad: all three bad copies failed, as they must"; exit $$status

hold-cells:
	@mkdir -p $(SPLIT_FOLDER)
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC=$(SHIFT_SDC) OUT=$(SPLIT_FOLDER)/hold_cells HOLD_FLOORS="$(HOLD_FLOORS)" SCENE=$(HOLD_SCENE) \
		$(call run_pnr,scripts/hold_cells.tcl) > $(SPLIT_FOLDER)/hold_cells.log 2>&1; status=$$?; \
		grep '^hold cells:' $(SPLIT_FOLDER)/hold_cells.log; [ $$status -eq 0 ] || tail -5 $(SPLIT_FOLDER)/hold_cells.log; exit $$status

# Sign-off of both revisions and every check of the project's own
# The checks of the placed design and the demonstrations on bad inputs run
# here too, so that one release run shows them all.
# The derivative shares no build with the other levels, so its build and
# sign-off run beside theirs, with its output in build/signoff_q512.log,
# which is printed at the end. At most two whole sign-offs then run at once.
# The kit's antenna deck runs on one core beside them, on the base and then
# on the derivative, with the base's output in build/antenna_deck.log. The
# base's run calls the script, since a second make on the base's stages
# beside the others could race on their input sums.
signoff: check-prerequisites
	$(MAKE) --no-print-directory gds
	@mkdir -p build
	{ $(MAKE) --no-print-directory signoff-q512 && $(MAKE) --no-print-directory antenna-deck-q512; } \
		> build/signoff_q512.log 2>&1 & derivative=$$!; \
	{ python3 scripts/antenna_deck.py --gds $(BUILD)/final.gds --out $(BUILD)/antenna_deck && \
		$(MAKE) --no-print-directory antenna-deck-bad; } > build/antenna_deck.log 2>&1 & antenna=$$!; \
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory check-prerequisites-bad ci-model ci-flow || status=1; \
		$(MAKE) --no-print-directory clock-report clock-report-bad check-final check-final-bad || status=1; \
		$(MAKE) --no-print-directory scan-shift scan-shift-bad xcheck xcheck-bad NETLIST=$(BUILD)/final.v || status=1; \
		$(MAKE) --no-print-directory signoff-eco || status=1; \
		$(MAKE) --no-print-directory signoff-140 || status=1; \
		$(MAKE) --no-print-directory signoff-metal || status=1; \
		wait $$antenna || status=1; \
		echo "signoff: output of the base's antenna deck follows"; cat build/antenna_deck.log; \
		wait $$derivative || status=1; \
		echo "signoff: output of make signoff-q512 and the derivative's antenna deck follows"; cat build/signoff_q512.log; \
		$(MAKE) --no-print-directory views check-views check-views-bad || status=1; \
		exit $$status

# Prerequisites of a whole run
# Every command and Python module that the README names is looked for before
# anything runs, and one line names what is missing.
PREREQUISITE_COMMANDS ?= signoff $(TOOL_COMMANDS) openroad klayout verilator ngspice tclsh python3 git
PREREQUISITE_MODULES ?= pytest klayout.db
.PHONY: check-prerequisites check-prerequisites-bad
check-prerequisites:
	@missing=""; \
	for command in $(PREREQUISITE_COMMANDS); do command -v $$command > /dev/null 2>&1 || missing="$$missing $$command"; done; \
	for module in $(PREREQUISITE_MODULES); do python3 -c "import $$module" > /dev/null 2>&1 || missing="$$missing python3 module $$module,"; done; \
	[ -d "$(PDK_ROOT)/ihp-sg13g2" ] || missing="$$missing the kit under PDK_ROOT,"; \
	[ -d "$(FLOW_HOME)/platforms/ihp-sg13g2" ] || missing="$$missing the flow platform under FLOW_HOME,"; \
	if [ -n "$$missing" ]; then echo "check-prerequisites: FAIL missing$${missing%,}"; exit 1; fi; \
	echo "check-prerequisites: every command, module and kit folder is here"

# Show that the check stops on a missing command and a missing module
check-prerequisites-bad:
	@mkdir -p $(SCRIPTS_BUILD)
	@if $(MAKE) --no-print-directory check-prerequisites PREREQUISITE_COMMANDS="make no-such-command" \
		PREREQUISITE_MODULES="no_such_module" > $(SCRIPTS_BUILD)/prerequisites_bad.log 2>&1; then \
		cat $(SCRIPTS_BUILD)/prerequisites_bad.log; echo "check-prerequisites-bad: the missing command passed"; exit 1; fi
	@cat $(SCRIPTS_BUILD)/prerequisites_bad.log
	@grep -q "FAIL missing no-such-command python3 module no_such_module$$" $(SCRIPTS_BUILD)/prerequisites_bad.log || \
		{ echo "check-prerequisites-bad: the check failed, but did not name both"; exit 1; }
	@echo "check-prerequisites-bad: the missing command and module were named, as they must be"

# Timing reports and design checks in both modes
REPORT_SDC_func = $(FUNC_SDC)
REPORT_SDC_shift = $(SHIFT_SDC)
$(BUILD)/sums/report-func $(BUILD)/sums/report-shift: $(BUILD)/placed.odb flow/report.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_sum)
$(BUILD)/reports/func.done $(BUILD)/reports/shift.done: $(BUILD)/reports/%.done: $(BUILD)/sums/report-%
	@mkdir -p $(@D)
	IN=$(BUILD)/placed.odb SDC=$(REPORT_SDC_$*) OUT=$(BUILD)/reports/$* \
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
$(BUILD)/sums/equiv: $(BUILD)/placed.v $(DESIGN) $(RTL) $(RTL_HEADERS) $(EQUIV_JOB) tools/tools.mk FORCE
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

# Setup paths by launching and capturing unit at the slow corner
# PATH_STAGE names a saved database: placed, clock, shift, routed or final.
PATH_STAGE ?= placed
.PHONY: path-groups
path-groups: $(BUILD)/$(PATH_STAGE).odb scripts/path_groups.tcl
	@mkdir -p $(BUILD)/paths
	IN=$(BUILD)/$(PATH_STAGE).odb SDC=$(FUNC_SDC) OUT=$(BUILD)/paths/$(PATH_STAGE) \
		SPEF=$(if $(filter final,$(PATH_STAGE)),$(BUILD)/final.spef) \
		$(call run_pnr,scripts/path_groups.tcl) > $(BUILD)/paths/$(PATH_STAGE).log 2>&1 || (tail -20 $(BUILD)/paths/$(PATH_STAGE).log; exit 1)
	@grep -A26 '^path groups:' $(BUILD)/paths/$(PATH_STAGE).log

# Floorplan and scan targets
check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings $(SETTINGS_FILE) --chains $(BUILD)/stitch.chains \
		--spares $(BUILD)/spares.clusters

# Show that the floorplan check fails on a bad placement
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --settings $(SETTINGS_FILE); then \
		echo "check-floorplan-bad: the bad case passed"; exit 1; \
	else echo "check-floorplan-bad: the bad case failed, as it must"; fi

# Show that the spare check fails on a missing cluster and on a spare flop
# left out of the chains
SPARES_BAD := tests/cases/spares_bad
check-spares-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def $(SPARES_BAD)/placed.def --settings $(SETTINGS_FILE) \
		--spares $(SPARES_BAD)/spares.clusters > $(BUILD)/spares_bad.log; then \
		cat $(BUILD)/spares_bad.log; echo "check-spares-bad: the bad case passed"; exit 1; fi
	@grep -E 'FAIL.*(spare|planned)' $(BUILD)/spares_bad.log
	@grep -q 'FAIL .* spare cells in the layout as listed .*missing: spare_01_' $(BUILD)/spares_bad.log && \
		grep -q 'FAIL every point of the standard-cell area is within' $(BUILD)/spares_bad.log || \
		{ echo "check-spares-bad: the missing cluster 01 was not found"; exit 1; }
	@grep -q 'FAIL every sample is within .* of a planned cluster point' $(BUILD)/spares_bad.log || \
		{ echo "check-spares-bad: the two planned points' reach passed"; exit 1; }
	@grep -q 'FAIL .*spare_00_hclk_flop1 on no chain' $(BUILD)/spares_bad.log || \
		{ echo "check-spares-bad: spare_00_hclk_flop1 off the chains was not found"; exit 1; }
	@sed 's/^00 300.00 200.00 /00 315.00 200.00 /' $(SPARES_BAD)/spares.clusters > $(BUILD)/spares_moved.clusters
	@if python3 scripts/check_floorplan.py --def $(SPARES_BAD)/placed.def --settings $(SETTINGS_FILE) \
		--spares $(BUILD)/spares_moved.clusters > $(BUILD)/spares_moved.log; then \
		cat $(BUILD)/spares_moved.log; echo "check-spares-bad: the moved point passed"; exit 1; fi
	@grep -q "FAIL the middle of each cluster's cells lies within .*furthest cluster 00" $(BUILD)/spares_moved.log || \
		{ echo "check-spares-bad: cluster 00's point moved 15 um from its cells was not found"; exit 1; }
	@grep "FAIL the middle" $(BUILD)/spares_moved.log
	@echo "check-spares-bad: the missing cluster, the two planned points' reach, the spare flop off the chains and a point 15 um from its cells failed, as they must"

# Picture of the placed design
picture: $(BUILD)/placed.def
	DEF=$(BUILD)/placed.def PNG=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

ci-flow: report equiv early check-floorplan check-floorplan-bad check-spares-bad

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

# XCHECK_DESIGN names the RTL of the four-state run. A metal revision gives
# its own, since overriding DESIGN would rebuild the base from that RTL.
XCHECK_DESIGN ?= $(DESIGN)
xcheck: $(NETLIST)
	python3 scripts/xcheck.py --design $(XCHECK_DESIGN) --folder $(SCRIPTS_BUILD)/xcheck_rtl --simulator $(SIMULATOR_COMMAND)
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

# Continuous integration
# Each step runs even when an earlier one fails, so that one landing shows
# every miss. The last line counts the steps.
CI_STEPS := ci-model ci-function ci-metal ci-flow scan-shift xcheck ci-q512

.PHONY: ci ci-model ci-function ci-metal ci-q512

ci-model:
	python3 -m pytest -q model/test_model.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function

# The derivative's lock, design and testbench, and its constraints on its
# placed design
ci-q512:
	status=0; signoff run $(Q512_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/ci-q512 || status=1; \
		$(MAKE) --no-print-directory $(Q512) early || status=1; \
		exit $$status

# The metal revisions' patches, model and function
ci-metal:
	$(MAKE) --no-print-directory metal-sources-bad metal-model metal-function

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# I/O ECO revision
# The ECO is a script on the frozen base database. Its start layout and its
# reference netlist are copies of the base's final DEF and netlist, against
# which sign-off compares the ECO.
ECO_BUILD ?= build/eco
ECO_SIGNOFF_CONFIG ?= signoff/qiu_eco.toml
ECO_FUNC_SDC := eco/constraints/qiu_eco_func.sdc
ECO_SDC_FILES := $(ECO_FUNC_SDC) eco/constraints/qiu_eco_shift.sdc $(SDC_FILES)
ECO_MOVED_PINS := cw_codeword\[(3[2-9]|4[0-7])\]|cw_trigger\[[45]\]
ECO_CHANGE_LIMIT := $(shell sed -n 's/^set eco_change_limit //p' eco/settings.tcl)
ECO_CHECK = python3 eco/check_eco.py --base $(ECO_BUILD)/start.def --eco $(ECO_BUILD)/final.def --moved-pins '$(ECO_MOVED_PINS)' \
	--changes $(ECO_BUILD)/final.changed

.PHONY: eco eco-layout eco-check eco-check-bad eco-except-bad eco-equiv eco-clock-report signoff-eco

# ECO layout
$(ECO_BUILD)/sums/layout: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef eco/eco.tcl eco/settings.tcl flow/routed_eco.tcl flow/extract.tcl $(PNR_HOOKS) $(SETTINGS) $(ECO_SDC_FILES) FORCE
	$(inputs_sum)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/sums/layout
	cp $(BUILD)/final.def $(ECO_BUILD)/start.def
	cp $(BUILD)/final.v $(ECO_BUILD)/base.v
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC=$(ECO_FUNC_SDC) OUT=$(ECO_BUILD)/final \
		$(call run_pnr_threads,eco/eco.tcl,$(ROUTE_THREADS)) > $(ECO_BUILD)/final.log 2>&1 || (tail -30 $(ECO_BUILD)/final.log; exit 1)
	@grep '^eco:' $(ECO_BUILD)/final.log
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.changed $(ECO_BUILD)/start.def $(ECO_BUILD)/base.v: $(ECO_BUILD)/final.odb

# ECO GDS merge
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/stream_gds.py flow/settings.tcl
	klayout -zz -r flow/stream_gds.py -rd input_def=$(ECO_BUILD)/final.def -rd output_gds=$@ -rd settings=flow/settings.tcl \
		> $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)
	@grep '^stream:' $(ECO_BUILD)/gds.log
eco-layout: $(ECO_BUILD)/final.gds

# Build the ECO revision
eco: eco-layout

# Clock tree, pins and change count against the base, and the [frozen]
# exceptions of sign-off against the changes that the ECO lists
eco-check: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.changed
	$(ECO_CHECK) --frozen $(ECO_SIGNOFF_CONFIG) --limit $(ECO_CHANGE_LIMIT)

# Show that the check fails on a moved clock buffer and on a limit of 0
eco-check-bad: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.changed
	@for option in "--shift-clock-cell 0.48" "--limit 0"; do \
		if $(ECO_CHECK) --frozen $(ECO_SIGNOFF_CONFIG) $$option > $(ECO_BUILD)/check_bad.log 2>&1; then \
			cat $(ECO_BUILD)/check_bad.log; echo "eco-check-bad: $$option passed"; exit 1; fi; \
		grep 'FAIL' $(ECO_BUILD)/check_bad.log; \
	done
	@echo "eco-check-bad: both bad cases failed, as they must"

# Show that the check fails on a copy of the sign-off configuration whose
# except list has lost one changed name and gained one that did not change
eco-except-bad: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.changed
	@name=$$(awk '!/^#/ { print $$2; exit }' $(ECO_BUILD)/final.changed); \
	python3 -c 'import sys; text = open(sys.argv[1]).read(); old = "\"" + sys.argv[2] + "\""; \
		assert sys.argv[2] and text.count(old) == 1, f"{old} is not in {sys.argv[1]} once"; \
		open(sys.argv[3], "w").write(text.replace(old, "\"no_such_cell\""))' \
		$(ECO_SIGNOFF_CONFIG) "$$name" $(ECO_BUILD)/except_bad.toml || exit 1; \
	if $(ECO_CHECK) --frozen $(ECO_BUILD)/except_bad.toml --limit $(ECO_CHANGE_LIMIT) > $(ECO_BUILD)/except_bad.log 2>&1; then \
		cat $(ECO_BUILD)/except_bad.log; echo "eco-except-bad: the changed list passed"; exit 1; fi; \
	grep 'except' $(ECO_BUILD)/except_bad.log; \
	grep -qF "add to [frozen] except: $$name (" $(ECO_BUILD)/except_bad.log && \
		grep -qF "remove from [frozen] except: no_such_cell (" $(ECO_BUILD)/except_bad.log || \
		{ echo "eco-except-bad: the check failed, but did not name $$name and no_such_cell"; exit 1; }; \
	echo "eco-except-bad: the list without $$name and with no_such_cell failed, as it must"

# Equivalence of the ECO netlist with the base netlist
eco-equiv: $(ECO_BUILD)/final.v
	@mkdir -p $(ECO_BUILD)/equiv
	$(call write_eco_equivalence_job,$(BUILD)/final.v,$(ECO_BUILD)/final.v,$(ECO_BUILD)/equiv,$(SLOW_LIBS))
	$(call run_equivalence,$(ECO_BUILD)/equiv) > $(ECO_BUILD)/equiv/run.log 2>&1 || (tail -20 $(ECO_BUILD)/equiv/run.log; exit 1)
	@tail -1 $(ECO_BUILD)/equiv/run.log

# Clock figures of the ECO layout
eco-clock-report: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef
	IN=$(ECO_BUILD)/final.odb SPEF=$(ECO_BUILD)/final.spef SDC=$(ECO_FUNC_SDC) OUT=$(ECO_BUILD)/clock_report \
		$(call run_pnr,scripts/clock_report.tcl) > $(ECO_BUILD)/clock_report.log 2>&1; status=$$?; \
		grep '^clock report:' $(ECO_BUILD)/clock_report.log; exit $$status

# Sign-off of the ECO layout and its own checks
signoff-eco: eco-layout
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/qiu_eco || status=1; \
		$(MAKE) --no-print-directory eco-check eco-check-bad eco-except-bad eco-equiv eco-clock-report || status=1; \
		$(MAKE) --no-print-directory scan-shift xcheck NETLIST=$(ECO_BUILD)/final.v SCRIPTS_BUILD=$(ECO_BUILD)/scripts || status=1; \
		exit $$status

# Metal revisions
# The codeword port mask is a patch to copies of the RTL, the model and the
# testbench. rtl/, model/ and tb/ stay as released.
METAL_BUILD ?= build/metal
METAL_DESIGN := design_metal.json
METAL_SIGNOFF_CONFIG := signoff/qiu_metal.toml
METAL_PATCHES := eco/mask/rtl.patch eco/mask/model.patch eco/mask/tb.patch
METAL_COPIES := rtl/qiu_host.sv rtl/qiu.sv rtl/qiu_queue.sv model/qiu_model.py model/qiu_asm.py model/test_model.py tb/qiu_tb.sv
# The patches must apply exactly, with no fuzz and no offset.
apply_metal_patches = for patch in $(METAL_PATCHES); do \
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) -i $(CURDIR)/$$patch > $(1)/patch.log 2>&1 \
		|| { cat $(1)/patch.log; echo "metal-sources: $$patch does not apply"; exit 1; }; \
	! grep -q 'succeeded at' $(1)/patch.log || { cat $(1)/patch.log; echo "metal-sources: $$patch applies only with an offset"; exit 1; }; \
	done

.PHONY: metal-sources metal-sources-bad metal-model metal-function

# Patched copies in build/metal, with the cases and generators beside the model
$(METAL_BUILD)/sources.done: $(METAL_PATCHES) $(METAL_COPIES)
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/model $(METAL_BUILD)/tb $(METAL_BUILD)/tests $@
	mkdir -p $(METAL_BUILD)
	cp --parents $(METAL_COPIES) $(METAL_BUILD)
	@$(call apply_metal_patches,$(METAL_BUILD))
	ln -s $(CURDIR)/tests $(METAL_BUILD)/tests
	@echo "metal-sources: $(words $(METAL_PATCHES)) patches applied in $(METAL_BUILD)"
	@touch $@
metal-sources: $(METAL_BUILD)/sources.done

# Show that a patch fails on a source that differs from the released one
metal-sources-bad:
	@rm -rf $(METAL_BUILD)/bad
	@mkdir -p $(METAL_BUILD)/bad
	@cp --parents $(METAL_COPIES) $(METAL_BUILD)/bad
	@sed -i 's/cw_trigger <= play && !queue_clear;/cw_trigger <= play;/' $(METAL_BUILD)/bad/rtl/qiu_queue.sv
	@if ( $(call apply_metal_patches,$(METAL_BUILD)/bad) ) > $(METAL_BUILD)/bad.log 2>&1; then \
		cat $(METAL_BUILD)/bad.log; echo "metal-sources-bad: the patches applied to a changed queue"; exit 1; fi
	@cat $(METAL_BUILD)/bad.log
	@grep -q 'eco/mask/rtl.patch does not apply' $(METAL_BUILD)/bad.log || \
		{ echo "metal-sources-bad: the patches failed, but not on the RTL"; exit 1; }
	@echo "metal-sources-bad: the RTL patch failed on a changed queue, as it must"

# Unit tests of the patched model
metal-model: $(METAL_BUILD)/sources.done
	python3 -m pytest -q -p no:cacheprovider $(METAL_BUILD)/model/test_model.py

# Testbench, coverage and mutants on the patched design
metal-function: $(METAL_BUILD)/sources.done
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/metal_function

# The patched testbench's runs in the simulator, one log each, for example
# make metal-bench METAL_RUNS=mask
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	$(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v)
METAL_BENCH_FILES = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); defines = {**(design.get("defines") or {}), **(design["bench"].get("defines") or {})}; print(" ".join(["+incdir+" + folder for folder in design["inc"]] + ["+define+%s=%s" % item for item in defines.items()] + design["files"] + design["bench"]["files"]))' $(METAL_DESIGN))
METAL_RUNS ?= $(shell python3 -c 'import json, sys; print(" ".join(run.split("=", 1)[1] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(METAL_DESIGN))
.PHONY: metal-bench
metal-bench: $(METAL_BUILD)/sources.done
	@mkdir -p $(METAL_BUILD)/bench
	@failed=0; for run in $(METAL_RUNS); do \
		$(call run_bench,$(METAL_BENCH_FILES),qiu_tb,1,+test=$$run) > $(METAL_BUILD)/bench/$$run.log 2>&1; status=$$?; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(METAL_BUILD)/bench/$$run.log | tail -1); \
		echo "metal-bench: $$run $${result:-no result} (exit $$status)"; \
		[ $$status -eq 0 ] && [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "metal-bench: $$failed runs failed"; test $$failed -eq 0

# Metal-only ECO revisions
# One script takes the codeword port mask into spare cells on two start
# databases: qiu_metal on the base's final layout, qiu_eco_metal on the I/O
# ECO's. Each folder keeps a copy of its start DEF and parasitics, against
# which sign-off holds the base layers.
ECO_METAL_BUILD ?= build/eco_metal
METAL_SYNTH_BUILD ?= build/metal_synth
METAL_INPUTS := eco/metal.tcl eco/metal_settings.tcl eco/cw_mask_gates.v flow/routed_eco.tcl flow/extract.tcl $(PNR_HOOKS) $(SETTINGS)
METAL_CHECK_FINAL = python3 scripts/check_floorplan.py --settings $(SETTINGS_FILE) --chains $(BUILD)/stitch.chains --spares $(BUILD)/spares.clusters --routed

.PHONY: metal metal-synth metal-equiv metal-equiv-bad metal-check-final-bad metal-stop-bad metal-diode-case metal-clock-report signoff-metal

# Resynthesis of the changed RTL, against which sign-off proves each layout
metal-synth: metal-sources
	$(MAKE) --no-print-directory synth BUILD=$(METAL_SYNTH_BUILD) DESIGN=$(METAL_DESIGN)

# Layout of one metal revision: folder, start folder, functional SDC, SDC files
define metal_rules
$(1)/sums/layout: $(2)/final.odb $(2)/final.def $(2)/final.spef $(METAL_INPUTS) $(4) FORCE
	$$(inputs_sum)
$(1)/final.odb: $(1)/sums/layout
	cp $(2)/final.def $(1)/start.def
	cp $(2)/final.spef $(1)/start.spef
	IN=$(2)/final.odb SPEF=$(1)/start.spef SDC=$(3) OUT=$(1)/final \
		$(call run_pnr_threads,eco/metal.tcl,$(ROUTE_THREADS)) > $(1)/final.log 2>&1 || (grep '^metal:' $(1)/final.log | tail -30; exit 1)
	@grep -E '^metal: ([0-9]+ (spares|cells|nets|router|antenna|slew)|final)' $(1)/final.log
$(1)/final.def $(1)/final.v $(1)/final.spef $(1)/final.spares $(1)/start.def: $(1)/final.odb

$(1)/final.gds: $(1)/final.def flow/stream_gds.py flow/settings.tcl
	klayout -zz -r flow/stream_gds.py -rd input_def=$(1)/final.def -rd output_gds=$$@ -rd settings=flow/settings.tcl \
		> $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; exit 1)
	@grep '^stream:' $(1)/gds.log
endef
$(eval $(call metal_rules,$(METAL_BUILD),$(BUILD),$(FUNC_SDC),$(SDC_FILES)))
$(eval $(call metal_rules,$(ECO_METAL_BUILD),$(ECO_BUILD),$(ECO_FUNC_SDC),$(ECO_SDC_FILES)))

# Build both metal revisions
metal: $(METAL_BUILD)/final.gds $(ECO_METAL_BUILD)/final.gds

# Equivalence of the two metal revisions
metal-equiv: $(METAL_BUILD)/final.v $(ECO_METAL_BUILD)/final.v
	@mkdir -p $(ECO_METAL_BUILD)/equiv
	$(call write_eco_equivalence_job,$(METAL_BUILD)/final.v,$(ECO_METAL_BUILD)/final.v,$(ECO_METAL_BUILD)/equiv,$(SLOW_LIBS))
	$(call run_equivalence,$(ECO_METAL_BUILD)/equiv) > $(ECO_METAL_BUILD)/equiv/run.log 2>&1 || (tail -20 $(ECO_METAL_BUILD)/equiv/run.log; exit 1)
	@tail -1 $(ECO_METAL_BUILD)/equiv/run.log

# Show that the proof fails between the base, which has no mask, and qiu_metal
metal-equiv-bad: $(METAL_BUILD)/final.v $(BUILD)/final.v
	@mkdir -p $(METAL_BUILD)/equiv_bad
	@$(call write_eco_equivalence_job,$(BUILD)/final.v,$(METAL_BUILD)/final.v,$(METAL_BUILD)/equiv_bad,$(SLOW_LIBS)) > /dev/null
	@if $(call run_equivalence,$(METAL_BUILD)/equiv_bad) > $(METAL_BUILD)/equiv_bad/run.log 2>&1; then \
		tail -1 $(METAL_BUILD)/equiv_bad/run.log; echo "metal-equiv-bad: the base and qiu_metal were proved equal"; exit 1; fi
	@tail -1 $(METAL_BUILD)/equiv_bad/run.log
	@echo "metal-equiv-bad: the base and qiu_metal differ, as they must"

# Show that the routed check fails when one taken spare is left off its list
metal-check-final-bad: $(METAL_BUILD)/final.def $(METAL_BUILD)/final.spares
	@grep -v '^#' $(METAL_BUILD)/final.spares | tail -n +2 > $(METAL_BUILD)/spares_bad.list
	@if $(METAL_CHECK_FINAL) --def $(METAL_BUILD)/final.def --used-spares $(METAL_BUILD)/spares_bad.list > $(METAL_BUILD)/check_bad.log 2>&1; then \
		cat $(METAL_BUILD)/check_bad.log; echo "metal-check-final-bad: a taken spare off the list passed"; exit 1; fi
	@grep FAIL $(METAL_BUILD)/check_bad.log
	@grep -q "FAIL spare inputs rest on their cluster's ties" $(METAL_BUILD)/check_bad.log || \
		{ echo "metal-check-final-bad: the check failed, but not on the taken spare"; exit 1; }
	@echo "metal-check-final-bad: the taken spare off the list failed, as it must"

# Metal ECO run on the base with the overrides of a case: folder, overrides
run_metal_case = rm -rf $(1) && mkdir -p $(1) && cp $(BUILD)/final.spef $(1)/start.spef && \
	METAL_OVERRIDES=$(2) IN=$(BUILD)/final.odb SPEF=$(1)/start.spef SDC=$(FUNC_SDC) OUT=$(1)/final \
	$(call run_pnr_threads,eco/metal.tcl,$(ROUTE_THREADS)) > $(1)/final.log 2>&1

# Show that the script stops on a changed net over its capacitance limit
METAL_STOP_BAD := $(METAL_BUILD)/stop_bad
metal-stop-bad: $(BUILD)/final.odb $(BUILD)/final.spef $(METAL_INPUTS)
	@if $(call run_metal_case,$(METAL_STOP_BAD),tests/cases/metal_stop_bad/overrides.tcl); then \
		grep '^metal:' $(METAL_STOP_BAD)/final.log | tail -5; echo "metal-stop-bad: the script saved the change"; exit 1; fi
	@grep -E '^metal: (limit violated|FAIL)' $(METAL_STOP_BAD)/final.log
	@grep -q '^metal: FAIL .*limit violations' $(METAL_STOP_BAD)/final.log && test ! -e $(METAL_STOP_BAD)/final.odb || \
		{ echo "metal-stop-bad: the script failed, but not on the limits of the changed nets"; exit 1; }
	@echo "metal-stop-bad: the script stopped on a changed net over its limit, as it must"

# Show a spare diode taken on a forced antenna violation
METAL_DIODE_CASE := $(METAL_BUILD)/diode_case
metal-diode-case: $(BUILD)/final.odb $(BUILD)/final.spef $(METAL_INPUTS)
	@$(call run_metal_case,$(METAL_DIODE_CASE),tests/cases/metal_diode_case/overrides.tcl) || \
		{ grep '^metal:' $(METAL_DIODE_CASE)/final.log | tail -10; echo "metal-diode-case: the script stopped"; exit 1; }
	@grep -E '^metal: (.* takes it|[0-9]+ (router|antenna|spares))' $(METAL_DIODE_CASE)/final.log
	@grep ' diode ' $(METAL_DIODE_CASE)/final.spares || { echo "metal-diode-case: no diode in the list of spares"; exit 1; }
	@$(METAL_CHECK_FINAL) --def $(METAL_DIODE_CASE)/final.def --used-spares $(METAL_DIODE_CASE)/final.spares > $(METAL_DIODE_CASE)/check.log 2>&1 || \
		{ grep FAIL $(METAL_DIODE_CASE)/check.log; echo "metal-diode-case: the routed check failed"; exit 1; }
	@grep -E 'the ECO took|diodes are open|[0-9]+ failed' $(METAL_DIODE_CASE)/check.log
	@echo "metal-diode-case: a spare diode cleared the forced violation"

# Clock figures of both metal layouts
metal-clock-report: $(METAL_BUILD)/final.odb $(ECO_METAL_BUILD)/final.odb
	status=0; \
	for folder in $(METAL_BUILD) $(ECO_METAL_BUILD); do \
		sdc=$(FUNC_SDC); [ $$folder = $(ECO_METAL_BUILD) ] && sdc=$(ECO_FUNC_SDC); \
		IN=$$folder/final.odb SPEF=$$folder/final.spef SDC=$$sdc OUT=$$folder/clock_report \
			$(call run_pnr,scripts/clock_report.tcl) > $$folder/clock_report.log 2>&1 || status=1; \
		grep '^clock report:' $$folder/clock_report.log; \
	done; exit $$status

# Sign-off of both metal revisions and the project's own checks on them
signoff-metal: metal metal-synth
	status=0; \
	signoff run signoff/qiu_metal.toml $(SIGNOFF_FLAGS) --out build/signoff/qiu_metal || status=1; \
	signoff run signoff/qiu_eco_metal.toml $(SIGNOFF_FLAGS) --out build/signoff/qiu_eco_metal || status=1; \
	$(MAKE) --no-print-directory metal-equiv metal-equiv-bad metal-clock-report || status=1; \
	$(METAL_CHECK_FINAL) --def $(METAL_BUILD)/final.def --used-spares $(METAL_BUILD)/final.spares || status=1; \
	$(METAL_CHECK_FINAL) --def $(ECO_METAL_BUILD)/final.def --used-spares $(ECO_METAL_BUILD)/final.spares --eco-pins || status=1; \
	$(MAKE) --no-print-directory metal-check-final-bad metal-stop-bad || status=1; \
	$(MAKE) --no-print-directory scan-shift xcheck XCHECK_DESIGN=$(METAL_DESIGN) NETLIST=$(METAL_BUILD)/final.v SCRIPTS_BUILD=$(METAL_BUILD)/scripts || status=1; \
	$(MAKE) --no-print-directory scan-shift xcheck XCHECK_DESIGN=$(METAL_DESIGN) NETLIST=$(ECO_METAL_BUILD)/final.v SCRIPTS_BUILD=$(ECO_METAL_BUILD)/scripts || status=1; \
	exit $$status

# 140 MHz grade
# The grade is the base's RTL, outline, pins and macro places at a core period
# of 7.142 ns. It has its own settings, constraints, design file and build
# folder, so that the base's databases stay as they are.
GRADE_140_BUILD ?= build/flow_140
GRADE_140_SIGNOFF_CONFIG := signoff/qiu_140.toml
# The grade's pins are put where the base's floorplan has them.
GRADE_140 := BUILD=$(GRADE_140_BUILD) DESIGN=design_140.json SETTINGS_FILE=flow/settings_140.tcl \
	FUNC_SDC=constraints/qiu_140_func.sdc SHIFT_SDC=constraints/qiu_140_shift.sdc \
	SIGNOFF_CONFIG=$(GRADE_140_SIGNOFF_CONFIG) SCRIPTS_BUILD=$(GRADE_140_BUILD)/scripts \
	PIN_PLACES=$(BUILD)/floorplan.def

.PHONY: grade-140 signoff-140

# Build the grade to its GDS, after the base's floorplan
grade-140:
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory gds $(GRADE_140)

# Any target of the flow on the grade, for example make grade-140-path-groups
grade-140-%:
	$(MAKE) --no-print-directory $* $(GRADE_140)

# Sign-off of the grade and the project's own checks on its layout
signoff-140: grade-140
	status=0; signoff run $(GRADE_140_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/qiu_140 || status=1; \
		$(MAKE) --no-print-directory $(GRADE_140) check-floorplan clock-report clock-report-bad check-final check-final-bad || status=1; \
		$(MAKE) --no-print-directory $(GRADE_140) scan-shift scan-shift-bad xcheck xcheck-bad NETLIST=$(GRADE_140_BUILD)/final.v || status=1; \
		exit $$status

# 512-entry queue derivative
# The derivative has its own RTL define, macros, outline, floorplan settings,
# sign-off configuration and build folder, and takes the base's constraints.
Q512_BUILD ?= build/flow_q512
Q512_SIGNOFF_CONFIG := signoff/qiu_q512.toml
Q512 := BUILD=$(Q512_BUILD) DESIGN=design_q512.json SETTINGS_FILE=flow/settings_q512.tcl \
	FUNC_SDC=constraints/qiu_func.sdc SHIFT_SDC=constraints/qiu_shift.sdc \
	SIGNOFF_CONFIG=$(Q512_SIGNOFF_CONFIG) SCRIPTS_BUILD=$(Q512_BUILD)/scripts

.PHONY: q512 signoff-q512 check-floorplan-q512-bad

# Build the derivative to its GDS
q512:
	$(MAKE) --no-print-directory gds $(Q512)

# Any target of the flow on the derivative, for example make q512-path-groups
q512-%:
	$(MAKE) --no-print-directory $* $(Q512)

# Show that the derivative's floorplan check fails on the base's arrangement
# carried over: queues 5 and 6 in a fourth row of both columns, the keep-out
# of the base's width, queue 3 unmirrored and codeword ports 1 and 2 swapped.
# tests/floorplan_q512_bad.py writes the case from the derivative's floorplan.
FLOORPLAN_Q512_BAD := tests/cases/floorplan_q512_bad
check-floorplan-q512-bad:
	@mkdir -p $(Q512_BUILD)
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_Q512_BAD)/placed.def --settings flow/settings_q512.tcl \
		> $(Q512_BUILD)/floorplan_bad.log; then \
		cat $(Q512_BUILD)/floorplan_bad.log; echo "check-floorplan-q512-bad: the bad case passed"; exit 1; fi
	@grep FAIL $(Q512_BUILD)/floorplan_bad.log
	@grep -q 'FAIL keep-out 497.09 um square is blocked' $(Q512_BUILD)/floorplan_bad.log && \
		grep -q 'FAIL queue 6 alone is in the top row' $(Q512_BUILD)/floorplan_bad.log && \
		grep -q 'FAIL queue 3 .* is MX' $(Q512_BUILD)/floorplan_bad.log && \
		grep -q 'FAIL codeword ports lie on the east edge from south to north in the order 2 1 ' $(Q512_BUILD)/floorplan_bad.log || \
		{ echo "check-floorplan-q512-bad: the check failed, but not on the keep-out, the top row, queue 3 and the port order"; exit 1; }
	@echo "check-floorplan-q512-bad: the keep-out, the top row, queue 3 and the port order failed, as they must"

# The kit's antenna deck on a finished GDS
# Sign-off's DRC runs the kit's main and extra rules, not its antenna deck,
# which checks the cumulative ratios of every metal from the drawn gates and
# diodes. It takes about 18 minutes on one core for either outline.
ANTENNA_GDS ?= $(BUILD)/final.gds
ANTENNA_OUT ?= $(BUILD)/antenna_deck
.PHONY: antenna-deck antenna-deck-q512 antenna-deck-bad
antenna-deck: $(ANTENNA_GDS)
	python3 scripts/antenna_deck.py --gds $(ANTENNA_GDS) --out $(ANTENNA_OUT)

antenna-deck-q512:
	$(MAKE) --no-print-directory antenna-deck $(Q512) ANTENNA_GDS=$(Q512_BUILD)/final.gds ANTENNA_OUT=$(Q512_BUILD)/antenna_deck

# Show that the deck run fails on an inverter input tied to 400 um of Metal2
antenna-deck-bad:
	@mkdir -p $(SCRIPTS_BUILD)/antenna_bad
	@python3 scripts/antenna_bad_gds.py --out $(SCRIPTS_BUILD)/antenna_bad/bad.gds
	@if python3 scripts/antenna_deck.py --gds $(SCRIPTS_BUILD)/antenna_bad/bad.gds --top antenna_bad \
		--out $(SCRIPTS_BUILD)/antenna_bad > $(SCRIPTS_BUILD)/antenna_bad/check.log 2>&1; then \
		cat $(SCRIPTS_BUILD)/antenna_bad/check.log; echo "antenna-deck-bad: the long wire passed"; exit 1; fi
	@cat $(SCRIPTS_BUILD)/antenna_bad/check.log
	@grep -q 'antenna-deck: Ant.b_Metal2 [0-9]* markers' $(SCRIPTS_BUILD)/antenna_bad/check.log || \
		{ echo "antenna-deck-bad: the run failed, but not on Ant.b at Metal2"; exit 1; }
	@echo "antenna-deck-bad: the long wire broke Ant.b, as it must"

# Sign-off of the derivative and the project's own checks on its layout
signoff-q512: q512
	status=0; signoff run $(Q512_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/qiu_q512 || status=1; \
		$(MAKE) --no-print-directory $(Q512) check-floorplan check-floorplan-q512-bad clock-report clock-report-bad check-final check-final-bad || status=1; \
		$(MAKE) --no-print-directory $(Q512) scan-shift scan-shift-bad xcheck xcheck-bad NETLIST=$(Q512_BUILD)/final.v || status=1; \
		exit $$status

# Hand-off views
# Each revision gets its GDS, abstract, netlists, parasitics, timing models
# and SDC under build/views. The timing models are written one corner a
# session from an SDC without drivers, and the SDC views count their port
# delays from the clock ports with the mean clock arrival that those sessions
# measure.
VIEWS ?= build/views
VIEW_NAMES := qiu.gds qiu.lef qiu.v qiu_pg.v qiu_slow.spef qiu_fast.spef qiu_slow.lib qiu_fast.lib qiu_func.sdc qiu_shift.sdc

.PHONY: views check-views check-views-bad

# Views of one revision: name, layout folder, functional and shift SDC, SDC files,
# flow settings
define view_rules
$(VIEWS)/$(1)/qiu.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/qiu.lef: $(2)/final.odb flow/view_abstract.tcl $(SETTINGS) $(6)
	@mkdir -p $$(@D)
	FLOW_SETTINGS=$(6) IN=$(2)/final.odb OUT=$$(@D) $(call run_pnr,flow/view_abstract.tcl) > $$(@D)/abstract.log 2>&1 || (tail -20 $$(@D)/abstract.log; exit 1)
	@grep '^views:' $$(@D)/abstract.log
$(VIEWS)/$(1)/qiu.v $(VIEWS)/$(1)/qiu_pg.v: $(VIEWS)/$(1)/qiu.lef

$(VIEWS)/$(1)/qiu_slow.spef: $(2)/final.odb flow/view_parasitics.tcl flow/extract.tcl $(SETTINGS) $(6)
	@mkdir -p $$(@D)
	FLOW_SETTINGS=$(6) IN=$(2)/final.odb OUT=$$(@D) $(call run_pnr,flow/view_parasitics.tcl) > $$(@D)/parasitics.log 2>&1 || (tail -20 $$(@D)/parasitics.log; exit 1)
	@grep '^views: wrote' $$(@D)/parasitics.log
$(VIEWS)/$(1)/qiu_fast.spef: $(VIEWS)/$(1)/qiu_slow.spef

$(VIEWS)/$(1)/model_func.sdc: $(3) $(5) scripts/write_view_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/write_view_sdc.py --sdc $(3) --mode functional --model --output $$@

$(VIEWS)/$(1)/qiu_slow.lib $(VIEWS)/$(1)/qiu_fast.lib: $(VIEWS)/$(1)/qiu_%.lib: $(VIEWS)/$(1)/qiu_%.spef $(VIEWS)/$(1)/model_func.sdc $(2)/final.odb flow/view_model.tcl $(SETTINGS) $(6)
	FLOW_SETTINGS=$(6) CORNER=$$* IN=$(2)/final.odb SDC=$(VIEWS)/$(1)/model_func.sdc OUT=$$(@D) \
		$(call run_pnr,flow/view_model.tcl) > $$(@D)/model_$$*.log 2>&1 || (tail -20 $$(@D)/model_$$*.log; exit 1)
	@grep '^views:' $$(@D)/model_$$*.log
$(VIEWS)/$(1)/arrival_slow.json: $(VIEWS)/$(1)/qiu_slow.lib
$(VIEWS)/$(1)/arrival_fast.json: $(VIEWS)/$(1)/qiu_fast.lib

$(VIEWS)/$(1)/qiu_func.sdc: $(3) $(5) $(VIEWS)/$(1)/arrival_slow.json $(VIEWS)/$(1)/arrival_fast.json scripts/write_view_sdc.py
	python3 scripts/write_view_sdc.py --sdc $(3) --mode functional --output $$@ \
		--slow-arrival $(VIEWS)/$(1)/arrival_slow.json --fast-arrival $(VIEWS)/$(1)/arrival_fast.json
$(VIEWS)/$(1)/qiu_shift.sdc: $(4) $(5) $(VIEWS)/$(1)/arrival_slow.json $(VIEWS)/$(1)/arrival_fast.json scripts/write_view_sdc.py
	python3 scripts/write_view_sdc.py --sdc $(4) --mode shift --output $$@ \
		--slow-arrival $(VIEWS)/$(1)/arrival_slow.json --fast-arrival $(VIEWS)/$(1)/arrival_fast.json
endef
$(eval $(call view_rules,qiu,$(BUILD),$(FUNC_SDC),$(SHIFT_SDC),$(SDC_FILES),flow/settings.tcl))
$(eval $(call view_rules,qiu_eco,$(ECO_BUILD),$(ECO_FUNC_SDC),eco/constraints/qiu_eco_shift.sdc,$(ECO_SDC_FILES),flow/settings.tcl))
GRADE_140_SDC_FILES := constraints/qiu_140_func.sdc constraints/qiu_140_shift.sdc $(SDC_FILES)
$(eval $(call view_rules,qiu_140,$(GRADE_140_BUILD),constraints/qiu_140_func.sdc,constraints/qiu_140_shift.sdc,$(GRADE_140_SDC_FILES),flow/settings.tcl))

$(eval $(call view_rules,qiu_metal,$(METAL_BUILD),$(FUNC_SDC),$(SHIFT_SDC),$(SDC_FILES),flow/settings.tcl))
$(eval $(call view_rules,qiu_eco_metal,$(ECO_METAL_BUILD),$(ECO_FUNC_SDC),eco/constraints/qiu_eco_shift.sdc,$(ECO_SDC_FILES),flow/settings.tcl))

# The derivative's views read its own settings, which name its queue SRAM.
$(eval $(call view_rules,qiu_q512,$(Q512_BUILD),constraints/qiu_func.sdc,constraints/qiu_shift.sdc,$(SDC_FILES),flow/settings_q512.tcl))

VIEW_REVISIONS := qiu qiu_eco qiu_140 qiu_metal qiu_eco_metal qiu_q512
views: $(foreach revision,$(VIEW_REVISIONS),$(addprefix $(VIEWS)/$(revision)/,$(VIEW_NAMES)))

# Pins, directions, edges, layers and port budgets across the views
CHECK_VIEWS = python3 scripts/check_views.py --integration doc/integration.rst
CHECK_BASE_VIEWS = $(CHECK_VIEWS) --views $(VIEWS)/qiu --def $(BUILD)/final.def --signoff $(SIGNOFF_CONFIG) --pins "Pins of the base revision"
CHECK_ECO_VIEWS = $(CHECK_VIEWS) --views $(VIEWS)/qiu_eco --def $(ECO_BUILD)/final.def --signoff $(ECO_SIGNOFF_CONFIG) --pins "Pins of the ECO revision"
# The grade's pins are the base's, and its LEF must equal the base's in size and pins.
CHECK_GRADE_140_VIEWS = $(CHECK_VIEWS) --views $(VIEWS)/qiu_140 --def $(GRADE_140_BUILD)/final.def --signoff $(GRADE_140_SIGNOFF_CONFIG) \
	--pins "Pins of the base revision" --same-pins-as $(VIEWS)/qiu/qiu.lef

# A metal revision's LEF must equal its start revision's in size and pins.
CHECK_METAL_VIEWS = $(CHECK_VIEWS) --views $(VIEWS)/qiu_metal --def $(METAL_BUILD)/final.def --signoff signoff/qiu_metal.toml \
	--pins "Pins of the base revision" --same-pins-as $(VIEWS)/qiu/qiu.lef
CHECK_ECO_METAL_VIEWS = $(CHECK_VIEWS) --views $(VIEWS)/qiu_eco_metal --def $(ECO_METAL_BUILD)/final.def --signoff signoff/qiu_eco_metal.toml \
	--pins "Pins of the ECO revision" --same-pins-as $(VIEWS)/qiu_eco/qiu.lef
# The derivative has its own outline and pins.
CHECK_Q512_VIEWS = $(CHECK_VIEWS) --views $(VIEWS)/qiu_q512 --def $(Q512_BUILD)/final.def --signoff $(Q512_SIGNOFF_CONFIG) \
	--pins "Pins of the 512-entry derivative"

check-views: views
	status=0; $(CHECK_BASE_VIEWS) || status=1; $(CHECK_ECO_VIEWS) || status=1; $(CHECK_GRADE_140_VIEWS) || status=1; \
		$(CHECK_METAL_VIEWS) || status=1; $(CHECK_ECO_METAL_VIEWS) || status=1; $(CHECK_Q512_VIEWS) || status=1; exit $$status

# Show that the check fails on a pin moved to another edge and on a setup
# pushed over the input budget
check-views-bad: views
	@mkdir -p $(VIEWS)/bad
	@sed -E '/^  PIN cw_codeword\[0\]$$/,/^  END cw_codeword\[0\]$$/s/RECT +[0-9.]+ ([0-9.]+) [0-9.]+ ([0-9.]+) ;/RECT 0 \1 0.72 \2 ;/' \
		$(VIEWS)/qiu/qiu.lef > $(VIEWS)/bad/qiu.lef
	@if $(CHECK_BASE_VIEWS) --lef $(VIEWS)/bad/qiu.lef > $(VIEWS)/bad/lef.log 2>&1; then \
		cat $(VIEWS)/bad/lef.log; echo "check-views-bad: cw_codeword[0] on the west edge passed"; exit 1; fi
	@grep FAIL $(VIEWS)/bad/lef.log
	@grep -q 'FAIL every LEF pin is on the edge and layer.*cw_codeword\[0\] (west Metal3)' $(VIEWS)/bad/lef.log || \
		{ echo "check-views-bad: the moved pin failed, but not on its edge"; exit 1; }
	@awk '/pin\("meas_result\[0\]"\)/ { pin = 1 } pin && /setup_rising/ { setup = 1 } setup && /values\(/ { values = 1 } \
		values { gsub(/-?[0-9]+\.[0-9]+/, "4.0") } values && /\);/ { pin = setup = values = 0 } { print }' \
		$(VIEWS)/qiu/qiu_slow.lib > $(VIEWS)/bad/qiu_slow.lib
	@if $(CHECK_BASE_VIEWS) --liberty $(VIEWS)/bad/qiu_slow.lib > $(VIEWS)/bad/liberty.log 2>&1; then \
		cat $(VIEWS)/bad/liberty.log; echo "check-views-bad: a 4 ns setup on meas_result[0] passed"; exit 1; fi
	@grep FAIL $(VIEWS)/bad/liberty.log
	@grep -q 'FAIL meas_\* input: .*meas_result\[0\]' $(VIEWS)/bad/liberty.log || \
		{ echo "check-views-bad: the pushed setup failed, but not on the input budget"; exit 1; }
	@sed '0,/^set_input_delay/s//source \/opt\/signoff\/sdc.tcl\nset_input_delay/' $(VIEWS)/qiu/qiu_func.sdc > $(VIEWS)/bad/qiu_func.sdc
	@if $(CHECK_BASE_VIEWS) --sdc $(VIEWS)/bad/qiu_func.sdc > $(VIEWS)/bad/sdc.log 2>&1; then \
		cat $(VIEWS)/bad/sdc.log; echo "check-views-bad: an SDC that sources a file passed"; exit 1; fi
	@grep FAIL $(VIEWS)/bad/sdc.log
	@grep -q 'FAIL the func SDC stands alone (1 sourced' $(VIEWS)/bad/sdc.log || \
		{ echo "check-views-bad: the sourcing SDC failed, but not as a sourced file"; exit 1; }
	@awk '/^  PIN hsel$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$3 += 0.42; $$5 += 0.42; $$0 = "      " $$0; moved = 1 } \
		/^  END hsel$$/ { pin = 0 } { print }' $(VIEWS)/qiu/qiu.lef > $(VIEWS)/bad/base_pins.lef
	@if $(CHECK_GRADE_140_VIEWS) --same-pins-as $(VIEWS)/bad/base_pins.lef > $(VIEWS)/bad/same_pins.log 2>&1; then \
		cat $(VIEWS)/bad/same_pins.log; echo "check-views-bad: a base LEF with another hsel shape passed"; exit 1; fi
	@grep FAIL $(VIEWS)/bad/same_pins.log
	@grep -q "FAIL the LEF's size and every pin's .* hsel differ" $(VIEWS)/bad/same_pins.log || \
		{ echo "check-views-bad: the other hsel shape failed, but not as a pin that differs"; exit 1; }
	@echo "check-views-bad: the moved pin, the pushed setup, the sourced file and the other hsel shape all failed, as they must"
