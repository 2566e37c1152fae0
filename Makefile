# patuxent_pb implementation

DESIGN    := patuxent_pb
BUILD_DIR ?= build/$(DESIGN)
THREADS   ?= 6
export DESIGN BUILD_DIR THREADS

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
LOGS     := $(BUILD_DIR)/logs
STAMPS   := $(BUILD_DIR)/stamps

# Synthesized sources: the files listed in design.json, or rtl/*.sv until it exists
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SDC_FUNC  := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc
export SDC := $(SDC_FUNC)
# Layout pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan pdn scan gplace place ci-flow check-floorplan check-cases clean FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------------------------
# Implementation stages
#
# Each stage saves its own database. Its stamp holds the digest of every input file and is
# rewritten only when one changes, so a stage reruns when its inputs' contents or the stage
# before it change, never because of file dates.

FLOW_SETUP := flow/common.tcl flow/kit.tcl flow/$(DESIGN)/setup.tcl

INPUTS_synth     := $(RTL_FILES) $(wildcard design.json) flow/synth.tcl flow/kit.tcl \
                    flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/clock_gate_map.v
INPUTS_floorplan := $(FLOW_SETUP) flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl
INPUTS_pdn       := $(FLOW_SETUP) flow/pdn.tcl flow/$(DESIGN)/pdn.tcl
INPUTS_scan      := $(FLOW_SETUP) flow/scan.tcl
INPUTS_gplace    := $(FLOW_SETUP) flow/global_place.tcl flow/$(DESIGN)/bank_registers.tcl flow/$(DESIGN)/egress_registers.tcl $(SDC_FUNC)
INPUTS_place     := $(FLOW_SETUP) flow/place.tcl $(SDC_FUNC)

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
scan:      $(BUILD_DIR)/4_scan.odb
gplace:    $(BUILD_DIR)/5_1_gplace.odb
place:     $(BUILD_DIR)/5_place.odb

$(STAMPS)/%.sha256: FORCE
	@scripts/stamp.sh $@ $(INPUTS_$*)

# openroad SCRIPT LOG-NAME [ENVIRONMENT], with the log's end shown on failure
define openroad
	@mkdir -p $(LOGS)
	@echo "openroad $(1) > $(LOGS)/$(2).log"
	@$(3) $(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1 || (tail -25 $(LOGS)/$(2).log; exit 1)
endef

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha256
	@test -n "$(RTL_FILES)" || (echo "no RTL files"; exit 1)
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@echo "yosys flow/synth.tcl > $(LOGS)/1_synth.log"
	@RTL_FILES="$(RTL_FILES)" OUTPUT=$@ REPORTS=$(BUILD_DIR)/reports \
	  $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null || (tail -25 $(LOGS)/1_synth.log; exit 1)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS)/floorplan.sha256
	$(call openroad,flow/floorplan.tcl,2_floorplan)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS)/pdn.sha256
	$(call openroad,flow/pdn.tcl,3_pdn)

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/3_pdn.odb $(STAMPS)/scan.sha256
	$(call openroad,flow/scan.tcl,4_scan)

$(BUILD_DIR)/5_1_gplace.odb: $(BUILD_DIR)/4_scan.odb $(STAMPS)/gplace.sha256
	$(call openroad,flow/global_place.tcl,5_1_gplace)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_1_gplace.odb $(STAMPS)/place.sha256
	$(call openroad,flow/place.tcl,5_place)

# ---------------------------------------------------------------------------------------------
# Continuous integration: the flow through global placement, then its checks

ci-flow: gplace
	$(call openroad,flow/ci_checks.tcl,ci_checks_func)
	$(call openroad,flow/ci_checks.tcl,ci_checks_shift,SDC=$(SDC_SHIFT))
	$(call openroad,scripts/check_floorplan.tcl,check_floorplan)
	@echo "ci-flow passed"

check-floorplan: gplace
	$(call openroad,scripts/check_floorplan.tcl,check_floorplan)

# Each case gives a check a bad input, and the check must fail on it
check-cases: gplace
	@for case in tests/cases/check_floorplan_*.tcl; do \
	  CHECK_EDIT=$$case scripts/expect_failure.sh $$case $(LOGS)/$$(basename $$case .tcl).log \
	    $(OPENROAD) scripts/check_floorplan.tcl || exit 1; \
	done
	@for case in tests/cases/ci_checks_*.sdc; do \
	  SDC=$$case scripts/expect_failure.sh $$case $(LOGS)/$$(basename $$case .sdc).log \
	    $(OPENROAD) flow/ci_checks.tcl || exit 1; \
	done

# ---------------------------------------------------------------------------------------------
# Simulation and models

include tb/sim.mk

# Murphi models of the queue and link protocol (rumur), outside CI
model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

# ---------------------------------------------------------------------------------------------
# The test command: sign-off of function and constraints, and the flow through global placement

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

ci:
	$(MAKE) -j2 -k ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j $(THREADS)
	$(MAKE) --no-print-directory sim-unit sim-unit-cases

ci-layout: ci-flow check-cases
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_1_gplace.odb --out build/signoff/ci-early -j 4

.PHONY: model model-faults ci ci-function ci-layout

clean:
	rm -rf $(BUILD_DIR)

include flow/backend.mk
