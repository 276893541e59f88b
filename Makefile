# =============================================================================
# Makefile  -  Build, flow and check targets of torne_sas
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
BUILD     ?= build/torne_sas
THREADS   ?= 8
LOGS      := $(BUILD)/logs
REPORTS   := $(BUILD)/reports
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_OUT  := $(BUILD)/orfs/results/asap7/torne_sas/base

RTL       := $(sort $(wildcard rtl/*.sv))
SDC       := constraints/func.sdc constraints/shift.sdc
COMMON    := flow/common.tcl

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin. The block closes on LVT and SLVT, and RVT enters
# only in the Vt recovery.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
MAC_LANES   ?=
FLOW_CONFIG ?= flow/config.mk

# ABC script of synthesis (flow/config.mk)
ABC_AREA    ?= 0

ORFS      := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
             NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" MAC_LANES=$(MAC_LANES) \
             ABC_AREA=$(ABC_AREA)
OPENROAD  := env BUILD_DIR=$(BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
             openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: views-unit
.PHONY: all flow synth floorplan place cts groute droute eco vt final views reports signoff signoff-checks ci ci-signoff ci-flow check-floorplan check-floorplan-fails check-constraints-fails early clean-flow FORCE

all: flow

# =============================================================================
# Content stamps
# =============================================================================

# A stage reruns when the hash of its inputs' content changes, never on dates
# alone. Each stamp holds the hash of its files, its settings and the previous
# stage's stamp, and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# =============================================================================
# Synthesis (ORFS)
# =============================================================================

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL) $(FLOW_CONFIG) constraints/func.sdc,$(DONT_USE) MAC_LANES=$(MAC_LANES) ABC_AREA=$(ABC_AREA))

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.stamp
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_OUT)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_OUT)/1_synth.odb $@

synth: $(BUILD)/1_synth.odb

# =============================================================================
# Own stages (OpenROAD)
# =============================================================================

# stage NAME, PREVIOUS, SCRIPT, extra files
define own_stage
$(BUILD)/$(1).stamp: $(BUILD)/$(2).stamp FORCE
	$$(call stamp,$(3) $(COMMON) $(4) $(BUILD)/$(2).stamp,)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp | $(BUILD)/$(2).odb
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f '$(1): %e s elapsed, %M kB' $(OPENROAD) $(3) 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call own_stage,2_floorplan,1_synth,flow/floorplan.tcl,))
$(eval $(call own_stage,3_scan,2_floorplan,flow/scan_swap.tcl,))
$(eval $(call own_stage,4_tap,3_scan,flow/tapcell.tcl,))
$(eval $(call own_stage,5_pdn,4_tap,flow/pdn.tcl,))
$(eval $(call own_stage,6_place,5_pdn,flow/global_place.tcl,constraints/func.sdc))
$(eval $(call own_stage,7_stitch,6_place,flow/scan_stitch.tcl,))
$(eval $(call own_stage,8_legal,7_stitch,flow/legalize.tcl,constraints/func.sdc))

$(eval $(call own_stage,9_cts,8_legal,flow/clock_tree.tcl,constraints/func.sdc))
$(eval $(call own_stage,10_groute,9_cts,flow/global_route.tcl,constraints/func.sdc))
$(eval $(call own_stage,11_droute,10_groute,flow/detail_route.tcl,))

# Each stage from detailed route on is extracted in a session of its own
$(BUILD)/%.spef: $(BUILD)/%.odb flow/extract.tcl
	STAGE=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_$*.log

# Timing ECO in rounds on the routed database (flow/eco_rounds.sh). Each
# round reads the previous stage's extraction, repairs slew, capacitance,
# setup and hold (flow/eco.tcl), legalizes only the new and resized cells
# with every other cell locked, routes only the nets that changed with every
# other net held (eco/route_nets.py), extracts in a session of its own and
# compares every wire with the round's input. Rounds go on until one finds
# nothing to repair; ECO_ROUNDS rounds without that fail the stage, as does
# a route still left with violations after ECO_ROUTE_ATTEMPTS attempts or
# one that passes ECO_ROUTE_TIME_LIMIT.
ECO_ROUNDS           ?= 4
ECO_ROUTE_ATTEMPTS   ?= 2
ECO_ROUTE_TIME_LIMIT ?= 14400
ECO_ROUTE_PASSES     ?= 20
ECO_SCRIPTS          := flow/eco.tcl flow/eco_rounds.sh flow/eco_route.sh flow/extract.tcl eco/route_nets.py eco/route_nets.tcl \
                        eco/congestion_map.py eco/wire_compare.py

$(BUILD)/12_eco.stamp: $(BUILD)/11_droute.stamp FORCE
	$(call stamp,$(ECO_SCRIPTS) $(COMMON) constraints/func.sdc $(BUILD)/11_droute.stamp,rounds $(ECO_ROUNDS) attempts $(ECO_ROUTE_ATTEMPTS) passes $(ECO_ROUTE_PASSES))

$(BUILD)/12_eco.odb: $(BUILD)/12_eco.stamp | $(BUILD)/11_droute.spef
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@ $(BUILD)/12_eco.spef
	/usr/bin/time -f '12_eco: %e s elapsed, %M kB' env OPENROAD="$(OPENROAD)" FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	    ECO_ROUNDS=$(ECO_ROUNDS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_ROUTE_TIME_LIMIT=$(ECO_ROUTE_TIME_LIMIT) \
	    ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	    flow/eco_rounds.sh $(BUILD) 11_droute 12_eco 2>&1 | tee $(LOGS)/12_eco.log

# The Vt recovery swaps cells by slack on the ECO's extracted wires; leakage
# at TT is read before and after it, each in a session of its own
$(eval $(call own_stage,13_vt,12_eco,flow/vt_recovery.tcl,constraints/func.sdc))
$(BUILD)/13_vt.odb: | $(BUILD)/12_eco.spef

$(REPORTS)/vt_leakage.txt: $(BUILD)/13_vt.odb flow/leakage.tcl
	STAGE=12_eco $(OPENROAD) flow/leakage.tcl 2>&1 | tee $(LOGS)/leakage_12_eco.log
	STAGE=13_vt $(OPENROAD) flow/leakage.tcl 2>&1 | tee $(LOGS)/leakage_13_vt.log
	{ echo "Vt recovery: leakage at TT and Vt counts before (12_eco) and after (13_vt), flow/leakage.tcl"; \
	  grep -h '^FIGURE' $(LOGS)/leakage_12_eco.log $(LOGS)/leakage_13_vt.log; } > $@

$(eval $(call own_stage,final,13_vt,flow/finish.tcl,))

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/8_legal.odb
cts: $(BUILD)/9_cts.odb
groute: $(BUILD)/10_groute.odb
droute: $(BUILD)/11_droute.odb
eco: $(BUILD)/12_eco.odb
vt: $(BUILD)/13_vt.odb $(REPORTS)/vt_leakage.txt
final: $(BUILD)/final.odb $(REPORTS)/vt_leakage.txt

# =============================================================================
# Checks of the timing ECO
# =============================================================================

# A round with one footprint-changing resize, forced on a routed stage
# (ECO_CASE_STAGE, the detailed route by default): the round must list every
# net of the resized cell and route them clean, and the route's check must
# fail when one of them is withheld with its old wire
ECO_CASE       := build/eco_resize
ECO_CASE_STAGE ?= $(BUILD)/11_droute
ECO_CASE_RUN    = env BUILD_DIR=$(ECO_CASE) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
                  openroad -no_init -no_splash -threads $(THREADS) -exit
ECO_ROUTE_RUN   = openroad -no_init -no_splash -python -exit eco/route_nets.py

.PHONY: eco-resize-case

eco-resize-case:
	rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)/logs $(ECO_CASE)/reports
	ln -s $(abspath $(ECO_CASE_STAGE)).odb $(ECO_CASE)/routed.odb
	ln -s $(abspath $(ECO_CASE_STAGE)).spef $(ECO_CASE)/routed.spef
	openroad -no_init -no_splash -python -exit tests/cases/eco_resize_pick.py $(ECO_CASE)/routed.odb \
	    $(ECO_CASE)/cell.txt $(ECO_CASE)/cell_nets.txt
	ECO_FORCE_RESIZE="$$(cat $(ECO_CASE)/cell.txt)" ECO_INPUT=routed ECO_OUTPUT=resized ECO_ROUND=1 \
	    $(ECO_CASE_RUN) flow/eco.tcl 2>&1 | tee $(ECO_CASE)/logs/resized.log
	cell=$$(cut -d ' ' -f 1 $(ECO_CASE)/cell.txt); \
	grep -E "^(resized|moved) +$$cell " $(ECO_CASE)/reports/eco_1_cells.txt; \
	for net in $$(cat $(ECO_CASE)/cell_nets.txt); do \
	    grep -qxF "$$net" $(ECO_CASE)/resized.nets || { echo "eco-resize-case: $$net of $$cell is not listed"; exit 1; }; \
	done; \
	echo "eco-resize-case: every net of $$cell is listed: $$(cat $(ECO_CASE)/cell_nets.txt | tr '\n' ' ')"
	$(ECO_ROUTE_RUN) run --input $(ECO_CASE)/resized.odb --nets $(ECO_CASE)/resized.nets \
	    --output $(ECO_CASE)/routed_again.odb --work $(ECO_CASE)/route --threads $(THREADS) 2>&1 | tee $(ECO_CASE)/logs/route.log
	openroad -no_init -no_splash -python -exit tests/cases/eco_withheld_net.py $(ECO_CASE)/routed.odb \
	    $(ECO_CASE)/resized.odb $(ECO_CASE)/resized.nets "$$(cut -d ' ' -f 1 $(ECO_CASE)/cell.txt)" \
	    $(ECO_CASE)/withheld.odb $(ECO_CASE)/withheld.nets
	$(ECO_ROUTE_RUN) splice --input $(ECO_CASE)/withheld.odb --nets $(ECO_CASE)/withheld.nets \
	    --output $(ECO_CASE)/withheld_spliced.odb --work $(ECO_CASE)/route > $(ECO_CASE)/logs/withheld_splice.log 2>&1
	if $(ECO_ROUTE_RUN) check --input $(ECO_CASE)/withheld.odb --nets $(ECO_CASE)/withheld.nets \
	    --output $(ECO_CASE)/withheld_spliced.odb --work $(ECO_CASE)/route > $(ECO_CASE)/logs/withheld_check.log 2>&1; \
	then echo "eco-resize-case: the check passed a withheld net"; exit 1; fi
	grep -E "held net .* is open" $(ECO_CASE)/logs/withheld_check.log
	@echo "eco-resize-case: PASS"

# Every wire of the detailed route that the ECO changed, against the nets
# that its rounds listed; no clock net may change. Each round makes the same
# comparison against its own input.
.PHONY: eco-wire-compare eco-wire-compare-fails

ECO_LISTS = $(wildcard $(BUILD)/12_eco_*.nets $(BUILD)/12_eco_*_repair.removed)

eco-wire-compare:
	@mkdir -p $(LOGS) $(REPORTS)
	openroad -no_init -no_splash -python -exit eco/wire_compare.py $(BUILD)/11_droute.odb $(BUILD)/12_eco.odb \
	    $(REPORTS)/eco_wire_compare.txt $(ECO_LISTS) \
	    2>&1 | tee $(LOGS)/eco_wire_compare.log

# The comparison must fail on an ECO layout whose clock tree lost one wire
ECO_WIRE_FAULT := build/eco_wire_fault

eco-wire-compare-fails:
	mkdir -p $(ECO_WIRE_FAULT)
	openroad -no_init -no_splash -python -exit tests/cases/eco_wire_fault.py $(BUILD)/12_eco.odb $(ECO_WIRE_FAULT)/12_eco.odb
	if openroad -no_init -no_splash -python -exit eco/wire_compare.py $(BUILD)/11_droute.odb $(ECO_WIRE_FAULT)/12_eco.odb \
	    $(ECO_WIRE_FAULT)/wire_compare.txt $(ECO_LISTS) \
	    > $(ECO_WIRE_FAULT)/check.log 2>&1; \
	then echo "wire compare passed a changed clock wire"; exit 1; fi
	grep "clock net rerouted" $(ECO_WIRE_FAULT)/check.log

# =============================================================================
# Hand-off views
# =============================================================================

KLAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
CELL_GDS     := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.lef: $(BUILD)/final.odb flow/abstract.tcl
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log

# Liberty views: a late (setup) and an early (hold) view of each mode at each
# corner, in sessions of one corner and mode (flow/timing_model.tcl). The six
# chains are independent: make -j runs them side by side.
VIEW_MODES   := func shift
VIEW_CORNERS := slow typical fast
VIEW_THREADS ?= 2
VIEW_SCRIPTS := flow/timing_model.tcl flow/derate_sdf.py flow/driver_probe.tcl flow/gate_enables.tcl \
                scripts/handoff/top_netlist.tcl $(COMMON)
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                $(foreach side,late early,$(BUILD)/torne_sas_$(mode)_$(corner)_$(side).lib)))
VIEW_RUN      = env BUILD_DIR=$(BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(VIEW_THREADS) PYTHON_EXE=$(PYTHON_EXE) \
                openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit

# view_rules MODE, CORNER
define view_rules
$(BUILD)/views/$(1)_$(2)/flat.txt: $(BUILD)/final.spef constraints/$(1).sdc $(VIEW_SCRIPTS)
	@mkdir -p $$(dir $$@) $(LOGS)
	SESSION=flat CORNER=$(2) MODE=$(1) $(VIEW_RUN) flow/timing_model.tcl > $(LOGS)/view_flat_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(LOGS)/view_flat_$(1)_$(2).log; exit 1; }

$(BUILD)/views/$(1)_$(2)/raw.lib: $(BUILD)/views/$(1)_$(2)/flat.txt
	SESSION=model CORNER=$(2) MODE=$(1) $(VIEW_RUN) flow/timing_model.tcl > $(LOGS)/view_model_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(LOGS)/view_model_$(1)_$(2).log; exit 1; }

$(BUILD)/views/$(1)_$(2)/loads.txt: $(BUILD)/views/$(1)_$(2)/raw.lib
	SESSION=loads CORNER=$(2) MODE=$(1) $(VIEW_RUN) flow/timing_model.tcl > $(LOGS)/view_loads_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(LOGS)/view_loads_$(1)_$(2).log; exit 1; }

$(BUILD)/torne_sas_$(1)_$(2)_late.lib $(BUILD)/torne_sas_$(1)_$(2)_early.lib &: \
        $(BUILD)/views/$(1)_$(2)/raw.lib $(BUILD)/views/$(1)_$(2)/loads.txt flow/fold_views.tcl
	tclsh flow/fold_views.tcl $(BUILD)/views/$(1)_$(2) torne_sas_$(1)_$(2)
	cp $(BUILD)/views/$(1)_$(2)/torne_sas_$(1)_$(2)_late.lib $(BUILD)/views/$(1)_$(2)/torne_sas_$(1)_$(2)_early.lib $(BUILD)/
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

# The fakeram macros have no layout in the kit, so their cells stay empty
$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=torne_sas -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

views: $(BUILD)/final.gds $(BUILD)/final.lef $(BUILD)/final.spef $(VIEW_LIBS)

include flow/handoff.mk

# =============================================================================
# Reports at placement
# =============================================================================

$(REPORTS)/placed.stamp: $(BUILD)/8_legal.stamp FORCE
	$(call stamp,flow/report_placed.tcl flow/placed_maps.tcl flow/placed_images.py $(COMMON) constraints/func.sdc $(BUILD)/8_legal.stamp,)

$(REPORTS)/placed_timing.rpt: $(REPORTS)/placed.stamp | $(BUILD)/8_legal.odb
	$(OPENROAD) flow/report_placed.tcl 2>&1 | tee $(LOGS)/report_placed.log
	$(OPENROAD) flow/placed_maps.tcl 2>&1 | tee $(LOGS)/placed_maps.log
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/placed_images.py $(BUILD)

reports: $(REPORTS)/placed_timing.rpt

flow: reports

# =============================================================================
# Checks
# =============================================================================

# Each mode's constraints must match and constrain the placed design; the
# tool's warnings (an unmatched name among them) fail the check, all but the
# kit's Liberty warning STA-1212
$(REPORTS)/ci_checks.log: $(REPORTS)/placed.stamp | $(BUILD)/8_legal.odb
	@rm -f $@
	for mode in func shift; do \
	    MODE=$$mode $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee -a $@.new || exit 1; \
	done
	@if grep -E '^\[WARNING (STA|ORD)-' $@.new | grep -v 'STA-1212'; then echo "ci-flow: the constraints warn"; exit 1; fi
	mv $@.new $@

check-floorplan: $(BUILD)/8_legal.odb $(BUILD)/5_pdn.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a placed design broken on purpose
# The constraint check must fail on constraints broken on purpose
CONSTRAINT_FAULT := build/constraint_fault

check-constraints-fails: $(BUILD)/8_legal.odb
	tests/cases/constraint_fault.sh $(CONSTRAINT_FAULT)/project
	mkdir -p $(CONSTRAINT_FAULT)/build/reports
	cp $(BUILD)/8_legal.odb $(CONSTRAINT_FAULT)/build/
	if BUILD_DIR=$(CONSTRAINT_FAULT)/build FLOW_HOME=$(FLOW_HOME) MODE=func \
	    openroad -no_init -no_splash -threads $(THREADS) -exit $(CONSTRAINT_FAULT)/project/flow/ci_checks.tcl \
	    > $(CONSTRAINT_FAULT)/check.log 2>&1 \
	    && ! grep -E '^\[WARNING (STA|ORD)-' $(CONSTRAINT_FAULT)/check.log | grep -qv 'STA-1212'; \
	then echo "ci_checks passed broken constraints"; exit 1; fi
	grep -E '^CI-FLOW FAIL|^\[WARNING (STA|ORD)-' $(CONSTRAINT_FAULT)/check.log | grep -v STA-1212

check-floorplan-fails: $(BUILD)/8_legal.odb $(BUILD)/5_pdn.odb
	$(OPENROAD) tests/cases/floorplan_mutation.tcl
	if CHECK_DB=$(BUILD)/mutated.odb CHECK_SIZE_DB=$(BUILD)/mutated_size.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_fails.log; \
	then echo "check_floorplan passed a broken design"; exit 1; fi
	grep -E '^FAIL' $(LOGS)/check_floorplan_fails.log
	grep -E '^FAIL  utilization' $(LOGS)/check_floorplan_fails.log

early: $(BUILD)/8_legal.odb
	signoff run signoff/torne_sas.toml --early $(BUILD)/8_legal.odb --out build/signoff/early

# A failed floorplan item passes CI only as a listed miss: a row
# floorplan_ITEM in signoff/pending. make signoff keeps the check as it is.
ci-flow: $(REPORTS)/ci_checks.log
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan || scripts/listed_misses.sh $(LOGS)/check_floorplan.log floorplan

# The listed-miss filter must fail on an item that the list does not name and
# on a log without a verdict
.PHONY: listed-misses-fails
listed-misses-fails:
	if scripts/listed_misses.sh tests/cases/listed_misses/unlisted.log floorplan tests/cases/listed_misses/pending; \
	then echo "listed_misses passed an unlisted item"; exit 1; fi
	if scripts/listed_misses.sh tests/cases/listed_misses/no_verdict.log floorplan tests/cases/listed_misses/pending; \
	then echo "listed_misses passed a log without a verdict"; exit 1; fi
	scripts/listed_misses.sh tests/cases/listed_misses/listed.log floorplan tests/cases/listed_misses/pending

# =============================================================================
# Sign-off from a clean checkout
# =============================================================================

# Rebuilds every stage and view, then runs the command and every one of the
# project's own scripts, whatever the others give; the target fails when any
# of them fails, and ends with a line for each. The command and the two
# netlist simulations run side by side.
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory flow final
	$(MAKE) --no-print-directory -j 6 views
	$(MAKE) --no-print-directory signoff-checks

SIGNOFF_LOGS   ?= build/signoff/logs
SIGNOFF_CONFIG ?= signoff/torne_sas.toml

# step NAME, COMMAND: writes NAME.log and a line NAME PASS or FAIL
define signoff_step
	{ if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then echo "$(1) PASS"; else echo "$(1) FAIL"; fi; } > $(SIGNOFF_LOGS)/$(1).result
endef

signoff-checks:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) --record -j $(THREADS)) & \
	$(call signoff_step,four_state_netlist,scripts/four_state/run.sh --netlist $(BUILD)/final.v) & \
	$(call signoff_step,scan_shift,scripts/scan_shift/run.sh $(BUILD)/final.v --chains $(BUILD)/scan_chains.txt) & \
	$(call signoff_step,four_state_rtl,scripts/four_state/run.sh); \
	$(call signoff_step,bench_lanes_16,scripts/lanes/run.sh --lanes 16 -j 4 --work build/lanes); \
	$(call signoff_step,eco_wire_compare,$(MAKE) --no-print-directory eco-wire-compare); \
	$(call signoff_step,clock_insertion,rm -f $(REPORTS)/clock_insertion.txt && $(MAKE) --no-print-directory clock-insertion); \
	$(call signoff_step,floorplan,env CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl); \
	$(call signoff_step,utilization_placed,env STAGE=4_tap $(OPENROAD) flow/report_final.tcl); \
	$(call signoff_step,utilization_vt_final,$(OPENROAD) flow/report_final.tcl); \
	$(call signoff_step,leakage_final,$(OPENROAD) flow/leakage.tcl); \
	wait; \
	echo "make signoff: logs in $(SIGNOFF_LOGS)"; \
	tail -n 1 $(SIGNOFF_LOGS)/signoff.log; \
	grep -h '^FIGURE' $(SIGNOFF_LOGS)/utilization_*.log $(SIGNOFF_LOGS)/leakage_final.log; \
	test ! -f $(REPORTS)/vt_leakage.txt || cat $(REPORTS)/vt_leakage.txt; \
	cat $(SIGNOFF_LOGS)/*.result | tee $(SIGNOFF_LOGS)/summary.txt; \
	! grep -q FAIL $(SIGNOFF_LOGS)/summary.txt

# =============================================================================
# Continuous integration
# =============================================================================

SIGNOFF_CI := build/signoff/ci

# The verdict must be PASS or PARTIAL, and no group may have failed
ci-signoff:
	@mkdir -p $(dir $(SIGNOFF_CI))
	signoff run signoff/torne_sas.toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(SIGNOFF_CI) 2>&1 | tee $(SIGNOFF_CI).log
	tail -n 1 $(SIGNOFF_CI).log | grep -E '^SIGNOFF (PASS|PARTIAL)'
	$(PYTHON_EXE) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    failed = [name for name, check in checks.items() if check["status"] not in ("pass", "n/a")]; \
	    sys.exit("ci: failed groups " + " ".join(failed) if failed else 0)' $(SIGNOFF_CI)/report.json

# The views' generators on small inputs, good and broken (seconds)
views-unit:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/views/run.sh build/views_unit

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory views-unit && \
	$(MAKE) --no-print-directory listed-misses-fails && \
	$(MAKE) --no-print-directory ci-signoff && \
	$(MAKE) --no-print-directory ci-flow && \
	scripts/four_state/run.sh && \
	echo "ci: passed in $$(( $$(date +%s) - start )) s"

clean-flow:
	rm -rf $(BUILD)

# =============================================================================
# Bench and model
# =============================================================================

.PHONY: bench

bench:
	signoff run signoff/torne_sas.toml --only lock,design,bench --out build/signoff/bench
