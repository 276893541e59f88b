# =============================================================================
# Makefile  -  Build, flow and check targets of torne_sas
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
BUILD     := build/torne_sas
LOGS      := $(BUILD)/logs
REPORTS   := $(BUILD)/reports
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_OUT  := $(BUILD)/orfs/results/asap7/torne_sas/base

RTL       := $(sort $(wildcard rtl/*.sv))
SDC       := constraints/func.sdc constraints/shift.sdc
COMMON    := flow/common.tcl

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
MAC_LANES   ?=
FLOW_CONFIG ?= flow/config.mk

ORFS      := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
             NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" MAC_LANES=$(MAC_LANES)
OPENROAD  := BUILD_DIR=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
             openroad -no_init -no_splash -threads 8 -exit

.PHONY: all flow synth floorplan place reports ci-flow check-floorplan check-floorplan-fails early clean-flow FORCE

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
	$(call stamp,$(RTL) $(FLOW_CONFIG) constraints/func.sdc,$(DONT_USE) MAC_LANES=$(MAC_LANES))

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
	$(OPENROAD) $(3) 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call own_stage,2_floorplan,1_synth,flow/floorplan.tcl,))
$(eval $(call own_stage,3_scan,2_floorplan,flow/scan_swap.tcl,))
$(eval $(call own_stage,4_tap,3_scan,flow/tapcell.tcl,))
$(eval $(call own_stage,5_pdn,4_tap,flow/pdn.tcl,))
$(eval $(call own_stage,6_place,5_pdn,flow/global_place.tcl,constraints/func.sdc))
$(eval $(call own_stage,7_stitch,6_place,flow/scan_stitch.tcl,))
$(eval $(call own_stage,8_legal,7_stitch,flow/legalize.tcl,constraints/func.sdc))

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/8_legal.odb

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

$(REPORTS)/ci_checks.log: $(REPORTS)/placed.stamp | $(BUILD)/8_legal.odb
	$(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $@.new
	@if grep -E '^\[WARNING STA-' $@.new; then echo "ci-flow: the constraints warn"; exit 1; fi
	mv $@.new $@

check-floorplan: $(BUILD)/8_legal.odb $(BUILD)/5_pdn.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a placed design broken on purpose
check-floorplan-fails: $(BUILD)/8_legal.odb $(BUILD)/5_pdn.odb
	$(OPENROAD) tests/cases/floorplan_mutation.tcl
	if CHECK_DB=$(BUILD)/mutated.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_fails.log; \
	then echo "check_floorplan passed a broken design"; exit 1; fi
	grep -E '^FAIL' $(LOGS)/check_floorplan_fails.log

early: $(BUILD)/8_legal.odb
	signoff run signoff/torne_sas.toml --early $(BUILD)/8_legal.odb --out build/signoff/early

ci-flow: $(REPORTS)/ci_checks.log
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(BUILD)

# =============================================================================
# Bench and model
# =============================================================================

.PHONY: bench

bench:
	signoff run signoff/torne_sas.toml --only lock,design,bench --out build/signoff/bench
