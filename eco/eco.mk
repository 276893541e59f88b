# =============================================================================
# eco.mk  -  Release 1.2: functional ECO on release 1.1's routed database
# =============================================================================
#
# Included by the Makefile. The ECO has a build folder of its own and reads
# release 1.1's final database from outside the checkout (ECO_START); none of
# the release flow's stage scripts or stamps is touched.

ECO_BUILD   ?= build/eco1
ECO_RTL     := $(ECO_BUILD)/rtl
ECO_PATCH   := eco/rounding.patch
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_ORFS    := $(CURDIR)/$(ECO_BUILD)/orfs
ECO_ORFS_OUT := $(ECO_BUILD)/orfs/results/asap7/torne_sas/base

.PHONY: eco-rtl eco-synth

# =============================================================================
# Changed RTL: the released sources with the patch applied
# =============================================================================

$(ECO_BUILD)/rtl.stamp: FORCE
	$(call stamp,$(RTL) $(ECO_PATCH),)

$(ECO_RTL)/.done: $(ECO_BUILD)/rtl.stamp
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp $(RTL) $(ECO_RTL)/
	patch --no-backup-if-mismatch -d $(ECO_BUILD) -p1 -F0 < $(ECO_PATCH) \
	    || { echo "eco-rtl: $(ECO_PATCH) does not apply to the released RTL"; exit 1; }
	touch $@

eco-rtl: $(ECO_RTL)/.done

# =============================================================================
# Synthesis of the changed RTL with the release's settings
# =============================================================================

ECO_SYNTH_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(abspath eco/config.mk) ECO_RTL=$(abspath $(ECO_RTL)) WORK_HOME=$(ECO_ORFS) \
                  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" MAC_LANES=$(MAC_LANES) ABC_AREA=$(ABC_AREA)

$(ECO_BUILD)/1_synth.stamp: $(ECO_BUILD)/rtl.stamp FORCE
	$(call stamp,eco/config.mk $(FLOW_CONFIG) constraints/func.sdc $(ECO_BUILD)/rtl.stamp,$(DONT_USE) MAC_LANES=$(MAC_LANES) ABC_AREA=$(ABC_AREA))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp | $(ECO_RTL)/.done
	@mkdir -p $(ECO_LOGS)
	$(ECO_SYNTH_ORFS) clean_synth > /dev/null
	$(ECO_SYNTH_ORFS) synth 2>&1 | tee $(ECO_LOGS)/1_synth.log
	cp $(ECO_ORFS_OUT)/1_2_yosys.v $@

eco-synth: $(ECO_BUILD)/1_synth.v

# =============================================================================
# Start: release 1.1's final database
# =============================================================================

# eco/start.sha256 holds the hashes of release 1.1's final DEF, netlist and
# database as run signoff_9 wrote them (sha256sum of its build folder). The
# ECO stops on any other start. When ECO_START is missing, release 1.1 is
# built there from its commit, outside the checkout, and then checked.
ECO_START   ?= /var/cache/torne_sas/release_1.1
RELEASE_1_1 := 62a9391c559e8e76f8270c37f1fa10f1020cc684

.PHONY: eco-start eco-start-rebuild

$(ECO_BUILD)/start.stamp: FORCE
	$(call stamp,eco/start.sha256,$(abspath $(ECO_START)))

$(ECO_BUILD)/start.verified: $(ECO_BUILD)/start.stamp
	@test -f $(ECO_START)/final.odb || $(MAKE) --no-print-directory eco-start-rebuild
	cd $(ECO_START) && sha256sum --quiet --strict -c $(abspath eco/start.sha256) \
	    || { echo "eco-start: $(ECO_START) is not release 1.1's final database"; exit 1; }
	ln -sfn $(abspath $(ECO_START)) $(ECO_BUILD)/start
	touch $@

eco-start: $(ECO_BUILD)/start.verified

eco-start-rebuild:
	rm -rf $(ECO_START).work
	git clone -q --no-checkout $(CURDIR) $(ECO_START).work
	git -C $(ECO_START).work checkout -q $(RELEASE_1_1)
	$(MAKE) --no-print-directory -C $(ECO_START).work flow final THREADS=$(THREADS)
	ln -sfn $(ECO_START).work/build/torne_sas $(ECO_START)

# =============================================================================
# Patch: changed registers, their cones, placement
# =============================================================================

# Each stage reruns when the hash of its scripts or of the stage before it
# changes (the release's stamps)
define eco_stamp
$(ECO_BUILD)/$(1).stamp: $(ECO_BUILD)/$(3).stamp FORCE
	$$(call stamp,$(2) $(ECO_BUILD)/$(3).stamp,)
endef

ECO_OPENROAD = env BUILD_DIR=$(ECO_BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
               openroad -no_init -no_splash -threads $(THREADS) -exit
ECO_ROUTE    := eco/route.sh eco/route_nets.py eco/route_nets.tcl

# Registers whose next state differs between release 1.1's synthesized
# netlist and the changed RTL's, proved by induction on both flat netlists
$(ECO_BUILD)/diff.stamp: $(ECO_BUILD)/1_synth.stamp $(ECO_BUILD)/start.stamp FORCE
	$(call stamp,eco/register_diff.tcl $(ECO_BUILD)/1_synth.stamp $(ECO_BUILD)/start.stamp,)

$(ECO_BUILD)/registers.txt: $(ECO_BUILD)/diff.stamp | $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/start.verified
	@mkdir -p $(ECO_LOGS)
	GOLD_NETLIST=$(ECO_BUILD)/start/1_synth.v GATE_NETLIST=$(ECO_BUILD)/1_synth.v DIFF_REPORT=$@.new FLOW_HOME=$(FLOW_HOME) \
	    /usr/bin/time -f 'register diff: %e s elapsed, %M kB' yosys -c eco/register_diff.tcl > $(ECO_LOGS)/register_diff.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/register_diff.log; exit 1; }
	mv $@.new $@

$(eval $(call eco_stamp,cone,eco/cone_netlist.tcl eco/cone.py,diff))
$(ECO_BUILD)/cone.json: $(ECO_BUILD)/cone.stamp | $(ECO_BUILD)/registers.txt
	NETLIST=$(ECO_BUILD)/1_synth.v NETLIST_JSON=$(ECO_BUILD)/1_synth.json FLOW_HOME=$(FLOW_HOME) \
	    yosys -q -c eco/cone_netlist.tcl > $(ECO_LOGS)/cone_netlist.log 2>&1
	python3 eco/cone.py $(ECO_BUILD)/1_synth.json $(ECO_BUILD)/registers.txt $@ | tee $(ECO_LOGS)/cone.log

$(eval $(call eco_stamp,e1_patch,eco/patch.tcl $(COMMON),cone))
$(ECO_BUILD)/e1_patch.odb: $(ECO_BUILD)/e1_patch.stamp | $(ECO_BUILD)/cone.json
	ECO_START_ODB=$(ECO_BUILD)/start/final.odb ECO_CONE=$(ECO_BUILD)/cone.json ECO_OUTPUT=$@ \
	    ECO_CHANGED_NETS=$(ECO_BUILD)/e1_patch.nets $(ECO_OPENROAD) eco/patch.tcl 2>&1 | tee $(ECO_LOGS)/e1_patch.log

# =============================================================================
# Route of the changed nets, extraction and repair rounds
# =============================================================================

$(eval $(call eco_stamp,e2_route,$(ECO_ROUTE),e1_patch))
$(ECO_BUILD)/e2_route.odb: $(ECO_BUILD)/e2_route.stamp | $(ECO_BUILD)/e1_patch.odb
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) eco/route.sh $(ECO_BUILD) e1_patch e2_route 2>&1 | tee $(ECO_LOGS)/e2_route.log

$(eval $(call eco_stamp,e2_extract,flow/extract.tcl $(COMMON),e2_route))
$(ECO_BUILD)/e2_route.spef: $(ECO_BUILD)/e2_extract.stamp | $(ECO_BUILD)/e2_route.odb
	STAGE=e2_route $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/extract_e2_route.log

# The rounds end in 13_vt, the name that the release's finish.tcl opens
$(eval $(call eco_stamp,rounds,eco/rounds.sh eco/repair.tcl $(ECO_ROUTE) flow/extract.tcl constraints/func.sdc $(COMMON),e2_extract))
$(ECO_BUILD)/13_vt.odb: $(ECO_BUILD)/rounds.stamp | $(ECO_BUILD)/e2_route.spef
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) OPENROAD="$(ECO_OPENROAD)" eco/rounds.sh $(ECO_BUILD) e2_route 2>&1 | tee $(ECO_LOGS)/rounds.log

# =============================================================================
# Fill, final database and views
# =============================================================================

$(eval $(call eco_stamp,final,flow/finish.tcl $(COMMON),rounds))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp | $(ECO_BUILD)/13_vt.odb
	$(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/final.log
	cp $(ECO_BUILD)/start/scan_chains.txt $(ECO_BUILD)/

$(eval $(call eco_stamp,final_extract,flow/extract.tcl $(COMMON),final))
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final_extract.stamp | $(ECO_BUILD)/final.odb
	STAGE=final $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/extract_final.log

# The release's view, hand-off and check rules on the ECO's build folder;
# -o keeps make from tracing its final database back to release stages
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD)/unused \
                 -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.spef

.PHONY: eco-layout eco-handoff eco-handoff-check eco-handoff-check-load eco-signoff eco-signoff-checks

eco-layout: $(ECO_BUILD)/final.spef
	$(ECO_VIEWS_MAKE) -j 6 views

eco-handoff: eco-layout
	$(ECO_VIEWS_MAKE) handoff

eco-handoff-check: eco-handoff
	$(ECO_VIEWS_MAKE) handoff-check

eco-handoff-check-load: eco-handoff
	$(ECO_VIEWS_MAKE) handoff-check-load

# =============================================================================
# Sign-off of release 1.2
# =============================================================================

# The release's sign-off steps on the ECO's build: the command with release
# 1.2's configuration, and the own scripts on its final netlist, database and
# changed RTL. Utilization at the taps and the floorplan check's sizes are
# the start's, linked in.
eco-signoff-checks:
	ln -sfn start/4_tap.odb $(ECO_BUILD)/4_tap.odb
	ln -sfn start/5_pdn.odb $(ECO_BUILD)/5_pdn.odb
	$(MAKE) --no-print-directory eco-wire-compare
	$(MAKE) --no-print-directory signoff-checks BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD)/unused \
	    SIGNOFF_CONFIG=signoff/torne_sas_eco1.toml SIGNOFF_LOGS=build/signoff/eco1_logs FOUR_STATE_RTL=$(ECO_RTL)

# Every wire of the start that the ECO changed, against the nets that the
# patch and the repair rounds listed; no clock net may change
.PHONY: eco-wire-compare eco-wire-compare-fails

eco-wire-compare:
	openroad -no_init -no_splash -python -exit eco/wire_compare.py $(ECO_BUILD)/start/final.odb $(ECO_BUILD)/final.odb \
	    $(ECO_BUILD)/reports/wire_compare.txt $(ECO_BUILD)/e1_patch.nets $(ECO_BUILD)/e1_patch.removed \
	    $(wildcard $(ECO_BUILD)/e3_repair_*.nets) 2>&1 | tee $(ECO_LOGS)/wire_compare.log

# The comparison must fail on a layout whose clock tree lost one wire
ECO_WIRE_FAULT := build/eco_wire_fault

eco-wire-compare-fails:
	mkdir -p $(ECO_WIRE_FAULT)
	openroad -no_init -no_splash -python -exit tests/cases/eco_wire_fault.py $(ECO_BUILD)/final.odb $(ECO_WIRE_FAULT)/final.odb
	if openroad -no_init -no_splash -python -exit eco/wire_compare.py $(ECO_BUILD)/start/final.odb $(ECO_WIRE_FAULT)/final.odb \
	    $(ECO_WIRE_FAULT)/wire_compare.txt $(ECO_BUILD)/e1_patch.nets $(ECO_BUILD)/e1_patch.removed \
	    $(wildcard $(ECO_BUILD)/e3_repair_*.nets) > $(ECO_WIRE_FAULT)/check.log 2>&1; \
	then echo "wire compare passed a changed clock wire"; exit 1; fi
	grep "clock net rerouted" $(ECO_WIRE_FAULT)/check.log

eco-signoff:
	rm -rf $(ECO_BUILD)
	$(MAKE) --no-print-directory eco-rtl eco-synth eco-start
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-signoff-checks

# The start check must stop on a database that is not release 1.1's: here
# the start's DEF with one placement moved by one database unit
ECO_START_FAULT := build/eco_start_fault

.PHONY: eco-start-fails

eco-start-fails: $(ECO_BUILD)/start.verified
	rm -rf $(ECO_START_FAULT) && mkdir -p $(ECO_START_FAULT)/start
	ln -s $(abspath $(ECO_START))/final.odb $(abspath $(ECO_START))/final.v $(ECO_START_FAULT)/start/
	awk '!done && match($$0, /\+ PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 11, RLENGTH - 12); \
	    $$0 = substr($$0, 1, RSTART + 10) (x + 1) " " substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	    $(ECO_START)/final.def > $(ECO_START_FAULT)/start/final.def
	! cmp -s $(ECO_START)/final.def $(ECO_START_FAULT)/start/final.def
	if $(MAKE) --no-print-directory eco-start ECO_BUILD=$(ECO_START_FAULT)/eco ECO_START=$(ECO_START_FAULT)/start \
	    > $(ECO_START_FAULT)/check.log 2>&1; then echo "eco-start passed a changed start"; exit 1; fi
	grep "is not release 1.1's final database" $(ECO_START_FAULT)/check.log
