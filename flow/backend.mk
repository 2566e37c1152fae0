# patuxent_pb stages after placement, the hand-off views and sign-off; included by the Makefile

.PHONY: stitch cts groute route eco final gds views handoff signoff

BACKEND_SETUP := $(FLOW_SETUP) flow/$(DESIGN)/backend.tcl
BACKEND_TIMING := $(BACKEND_SETUP) flow/corners.tcl flow/timing.tcl

INPUTS_stitch := $(BACKEND_SETUP) flow/scan_stitch.tcl $(SDC_FUNC)
INPUTS_cts    := $(BACKEND_TIMING) flow/cts.tcl flow/$(DESIGN)/clock.tcl $(SDC_FUNC)
INPUTS_groute := $(BACKEND_TIMING) flow/global_route.tcl $(SDC_FUNC)
INPUTS_route  := $(BACKEND_SETUP) flow/$(DESIGN)/route.tcl flow/detail_route.tcl
INPUTS_route_spef := $(BACKEND_TIMING) flow/extract.tcl
INPUTS_eco    := $(BACKEND_TIMING) flow/$(DESIGN)/route.tcl flow/eco.tcl $(SDC_FUNC)
INPUTS_final  := $(BACKEND_TIMING) flow/final.tcl $(SDC_FUNC)
INPUTS_gds    := flow/$(DESIGN)/setup.tcl flow/kit.tcl flow/gds.tcl
INPUTS_views  := $(BACKEND_TIMING) flow/views.tcl $(SDC_FUNC)

stitch: $(BUILD_DIR)/6_1_stitch.odb
cts:    $(BUILD_DIR)/6_2_cts.odb
groute: $(BUILD_DIR)/6_3_grt.odb
route:  $(BUILD_DIR)/6_4_route.odb
eco:    $(BUILD_DIR)/6_5_eco.odb
final:  $(BUILD_DIR)/6_final.odb
gds:    $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_1_stitch.odb: $(BUILD_DIR)/5_place.odb $(STAMPS)/stitch.sha256
	$(call openroad,flow/scan_stitch.tcl,6_1_stitch)

$(BUILD_DIR)/6_2_cts.odb: $(BUILD_DIR)/6_1_stitch.odb $(STAMPS)/cts.sha256
	$(call openroad,flow/cts.tcl,6_2_cts)

$(BUILD_DIR)/6_3_grt.odb: $(BUILD_DIR)/6_2_cts.odb $(STAMPS)/groute.sha256
	$(call openroad,flow/global_route.tcl,6_3_grt)

$(BUILD_DIR)/6_4_route.odb: $(BUILD_DIR)/6_3_grt.odb $(STAMPS)/route.sha256
	$(call openroad,flow/detail_route.tcl,6_4_route)

# Parasitics of the routed block for the ECO, one SPEF for each corner
$(BUILD_DIR)/6_4_route.slow.spef: $(BUILD_DIR)/6_4_route.odb $(STAMPS)/route_spef.sha256
	$(call openroad,flow/extract.tcl,6_4_route_spef,EXTRACT_DB=$(BUILD_DIR)/6_4_route.odb EXTRACT_PREFIX=$(BUILD_DIR)/6_4_route)

$(BUILD_DIR)/6_5_eco.odb: $(BUILD_DIR)/6_4_route.odb $(BUILD_DIR)/6_4_route.slow.spef $(STAMPS)/eco.sha256
	$(call openroad,flow/eco.tcl,6_5_eco)

# The final stage also writes 6_final.def, 6_final.v and one SPEF for each corner
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_5_eco.odb $(STAMPS)/final.sha256
	$(call openroad,flow/final.tcl,6_final)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(STAMPS)/gds.sha256
	@echo "tclsh flow/gds.tcl > $(LOGS)/6_gds.log"
	@tclsh flow/gds.tcl > $(LOGS)/6_gds.log 2>&1 || (tail -25 $(LOGS)/6_gds.log; exit 1)

# Hand-off views, all in one folder. Liberty is written in one session for each corner, the abstract
# and the netlist with supply pins with the slow one; the rest are copies.
VIEWS := $(BUILD_DIR)/views
VIEW_FILES := $(foreach corner,slow fast typical,$(VIEWS)/$(DESIGN)_$(corner).lib) \
              $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v \
              $(VIEWS)/$(DESIGN).slow.spef $(VIEWS)/$(DESIGN).fast.spef \
              $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc
views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).pg.v &: $(BUILD_DIR)/6_final.odb $(STAMPS)/views.sha256
	$(call openroad,flow/views.tcl,views_slow,CORNERS=slow)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD_DIR)/6_final.odb $(STAMPS)/views.sha256
	$(call openroad,flow/views.tcl,views_$*,CORNERS=$*)

$(VIEWS)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The final stage writes the netlist and the SPEF beside its database
$(VIEWS)/$(DESIGN).v: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD_DIR)/6_final.v $@

$(VIEWS)/$(DESIGN).%.spef: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD_DIR)/6_final.$*.spef $@

$(VIEWS)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# The read-back (check-views) runs on its own, so that a miss there does not stop sign-off, which
# follows handoff
handoff: views

# Read-back of every view in a fresh tool. Each check fails on a difference and on anything it
# cannot read. Every check runs, and the target fails if one of them did. The Liberty check times
# two ports against the block's STA on the final database (PORT_TIMING), and the netlist check
# repeats the final stage's slack, or for the shift mode that of the final database (SHIFT_TIMING).
.PHONY: check-views check-views-cases
STA          ?= sta -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT      ?= klayout -b
VIEW_CHECKS  := $(BUILD_DIR)/view_checks
PORT_TIMING  := $(VIEW_CHECKS)/port_timing.txt
SHIFT_TIMING := $(VIEW_CHECKS)/shift_timing.txt
VIEW_CASES   := $(BUILD_DIR)/view_cases

$(PORT_TIMING): $(BUILD_DIR)/6_final.odb $(SDC_FUNC) scripts/port_timing.tcl
	@mkdir -p $(dir $@)
	$(call openroad,scripts/port_timing.tcl,port_timing,PORT_TIMING=$@)

$(SHIFT_TIMING): $(BUILD_DIR)/6_final.odb $(SDC_SHIFT) scripts/mode_timing.tcl
	@mkdir -p $(dir $@)
	$(call openroad,scripts/mode_timing.tcl,shift_timing,SDC=$(SDC_SHIFT) MODE_TIMING=$@)

# NAME COMMAND, inside the check-views loop
define view_check
echo "$(2) > $(LOGS)/$(1).log"; \
$(2) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; echo "FAILED: $(1)"; status=1; }
endef

check-views: $(VIEW_FILES) $(PORT_TIMING) $(SHIFT_TIMING)
	@mkdir -p $(LOGS)
	@status=0; \
	$(call view_check,check_lef,$(OPENROAD) scripts/check_lef.tcl); \
	$(call view_check,check_power_netlist,$(OPENROAD) scripts/check_power_netlist.tcl); \
	for corner in slow fast typical; do \
	  $(call view_check,check_liberty_$$corner,CORNER=$$corner PORT_TIMING=$(PORT_TIMING) $(STA) scripts/check_liberty.tcl); \
	done; \
	$(call view_check,check_netlist_func,MODE=func REFERENCE=$(BUILD_DIR)/reports/final.txt $(STA) scripts/check_netlist.tcl); \
	$(call view_check,check_netlist_shift,MODE=shift REFERENCE=$(SHIFT_TIMING) $(STA) scripts/check_netlist.tcl); \
	$(call view_check,check_gds,$(KLAYOUT) -r scripts/check_gds.py); \
	if [ $$status = 0 ]; then echo "check-views passed"; else echo "check-views failed"; fi; \
	exit $$status

# Each case edits one view, and the check must fail on it. A sed case that changes nothing fails,
# since a layout change can leave its pattern unmatched. A Liberty case names the view it edits and
# the corner it stands in for.
define edited_view
sed -f $$case $(1) > $(2) && ! cmp -s $(1) $(2) || { echo "$$case changes nothing in $(1)"; exit 1; }
endef

check-views-cases: $(VIEW_FILES) $(PORT_TIMING)
	@mkdir -p $(VIEW_CASES)
	@for case in tests/cases/check_lef_*.sed; do \
	  name=$(VIEW_CASES)/$$(basename $$case .sed); \
	  $(call edited_view,$(VIEWS)/$(DESIGN).lef,$$name.lef); \
	  LEF_FILE=$$name.lef scripts/expect_failure.sh $$case $$name.log $(OPENROAD) scripts/check_lef.tcl || exit 1; \
	done
	@for case in tests/cases/check_liberty_*.sed; do \
	  name=$(VIEW_CASES)/$$(basename $$case .sed); \
	  view=$$(sed -n 's/^# View: //p' $$case); \
	  corner=$$(sed -n 's/^# Corner: //p' $$case); \
	  $(call edited_view,$(VIEWS)/$(DESIGN)_$$view.lib,$$name.lib); \
	  CORNER=$$corner LIBERTY=$$name.lib PORT_TIMING=$(PORT_TIMING) \
	    scripts/expect_failure.sh $$case $$name.log $(STA) scripts/check_liberty.tcl || exit 1; \
	done
	@for case in tests/cases/check_netlist_*.sed; do \
	  name=$(VIEW_CASES)/$$(basename $$case .sed); \
	  $(call edited_view,$(VIEWS)/$(DESIGN).v,$$name.v); \
	  NETLIST=$$name.v MODE=func REFERENCE=$(BUILD_DIR)/reports/final.txt \
	    scripts/expect_failure.sh $$case $$name.log $(STA) scripts/check_netlist.tcl || exit 1; \
	done
	@for case in tests/cases/check_power_netlist_*.sed; do \
	  name=$(VIEW_CASES)/$$(basename $$case .sed); \
	  $(call edited_view,$(VIEWS)/$(DESIGN).pg.v,$$name.v); \
	  NETLIST=$$name.v scripts/expect_failure.sh $$case $$name.log $(OPENROAD) scripts/check_power_netlist.tcl || exit 1; \
	done
	@for case in tests/cases/check_gds_*.py; do \
	  GDS_EDIT=$$case scripts/expect_failure.sh $$case $(VIEW_CASES)/$$(basename $$case .py).log \
	    $(KLAYOUT) -r scripts/check_gds.py || exit 1; \
	done

# Sign-off rebuilds whatever is out of date, then runs the sign-off command and the project's own
# checks. SIGNOFF_SCRIPTS lists those checks as commands run from the project's root; each must exit
# non-zero on a failure, and every one runs even when an earlier one fails.
SIGNOFF_CONFIG  ?= signoff/$(DESIGN).toml
SIGNOFF_SCRIPTS ?= scripts/scan_shift_sim.sh scripts/xprop_sim.sh scripts/check_targets.sh

signoff: handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$script"; \
	  $$script || { echo "FAILED: $$script"; status=1; }; \
	done; \
	exit $$status

# The own sign-off checks on their bad inputs from tests/cases, each of which must make its check fail.
# The target check reads TARGETS_DB (the final database unless given) and a fresh latency run of the bench.
TARGETS_DB    ?= $(BUILD_DIR)/6_final.odb
CASE_LOGS     := $(BUILD_DIR)/signoff_cases
LATENCY_BENCH := $(BUILD_DIR)/targets_bench

.PHONY: check-signoff-cases
check-signoff-cases: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CASE_LOGS)
	@for case in tests/cases/scan_shift_swapped_inputs.tcl; do \
	  SCAN_EDIT=$$case SCAN_WORK=$(CASE_LOGS)/scan_shift scripts/expect_failure.sh $$case \
	    $(CASE_LOGS)/$$(basename $$case .tcl).log scripts/scan_shift_sim.sh || exit 1; \
	done
	@case=tests/cases/scan_shift_final_only.tcl; dir=$(CASE_LOGS)/final_only; \
	rm -rf $$dir; mkdir -p $$dir/reports $$dir/logs; \
	ln -f $(BUILD_DIR)/6_1_stitch.odb $$dir/6_1_stitch.odb; \
	cp $(BUILD_DIR)/reports/scan_chains.txt $$dir/reports/; \
	CASE_DB=$(BUILD_DIR)/6_final.odb CASE_OUT=$$dir/6_final.odb $(OPENROAD) $$case > $$dir/logs/edit.log 2>&1 \
	  || { tail -5 $$dir/logs/edit.log; exit 1; }; \
	env -u SCAN_DB -u SCAN_REPORT -u SCAN_EDIT BUILD_DIR=$$dir SCAN_WORK=$$dir/scan_shift \
	  scripts/expect_failure.sh $$case $(CASE_LOGS)/scan_shift_final_only.log scripts/scan_shift_sim.sh || exit 1
	@for case in tests/cases/xprop_*.patch; do \
	  XPROP_PATCH=$$case XPROP_WORK=$(CASE_LOGS)/xprop scripts/expect_failure.sh $$case \
	    $(CASE_LOGS)/$$(basename $$case .patch).log scripts/xprop_sim.sh || exit 1; \
	done
	@mkdir -p $(LATENCY_BENCH)
	@$(MAKE) --no-print-directory sim SIM_DIR=$(LATENCY_BENCH) SIM_TESTS=latency > $(CASE_LOGS)/latency_bench.log 2>&1 || true
	@for case in tests/cases/check_targets_*.tcl; do \
	  TARGETS_EDIT=$$case TARGETS_DB=$(TARGETS_DB) LATENCY_LOG=$(LATENCY_BENCH)/latency.log \
	    scripts/expect_failure.sh $$case $(CASE_LOGS)/$$(basename $$case .tcl).log scripts/check_targets.sh || exit 1; \
	done
	@for case in tests/cases/check_targets_*.sed; do \
	  sed -f $$case $(LATENCY_BENCH)/latency.log > $(CASE_LOGS)/$$(basename $$case .sed).bench; \
	  TARGETS_DB=$(TARGETS_DB) LATENCY_LOG=$(CASE_LOGS)/$$(basename $$case .sed).bench \
	    scripts/expect_failure.sh $$case $(CASE_LOGS)/$$(basename $$case .sed).log scripts/check_targets.sh || exit 1; \
	done
