# ------------------------------------------------------------------
# Makefile    Longbill-TF flow through placement
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON ?= design.json
OUT         ?= build/longbill_tf
THREADS     ?= 4
OPENROAD    := openroad -no_init -threads $(THREADS) -exit
YOSYS       := yosys -c
LOGS        := $(OUT)/logs

export OUT_DIR     = $(OUT)
export DESIGN_JSON
export THREADS
export TMPDIR      = /tmp

RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the sha256 of its inputs changes, not their
# dates. Each stamp is rewritten only when its content changes, and the
# stage's checkpoint depends on the stamp alone.
define stamp
	@mkdir -p $(OUT) $(LOGS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# time and log of one stage
define run
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time; \
	else \
	    tail -20 $(LOGS)/$(1).log; echo "$(1): FAILED, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: FORCE all synth floorplan pdn place timing check check-bad check-place check-place-bad bench validate early ci ci-targets clean

all: check timing

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(OUT)/synth.stamp: FORCE
	@test -n "$(RTL)" || { echo "synth: no RTL listed in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$@,$(DESIGN_JSON) $(RTL) flow/synth.tcl)

$(OUT)/synth.v: $(OUT)/synth.stamp
	$(call run,synth,$(YOSYS) flow/synth.tcl)

$(OUT)/floorplan.stamp: $(OUT)/synth.v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	$(call run,floorplan,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/floorplan.tcl)

$(OUT)/pdn.stamp: $(OUT)/floorplan.odb FORCE
	$(call stamp,$@,$< flow/pdn.tcl flow/corners.tcl)

$(OUT)/pdn.odb: $(OUT)/pdn.stamp
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(OUT)/place.stamp: $(OUT)/pdn.odb FORCE
	$(call stamp,$@,$< flow/place.tcl flow/spares.tcl flow/scan.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/place_global.odb: $(OUT)/place.stamp
	$(call run,place,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/place.tcl)

$(OUT)/repair.stamp: $(OUT)/place_global.odb FORCE
	$(call stamp,$@,$< flow/repair.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/place.odb: $(OUT)/repair.stamp
	$(call run,repair,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/repair.tcl)

$(OUT)/timing.stamp: $(OUT)/place.odb FORCE
	$(call stamp,$@,$< flow/timing.tcl flow/corners.tcl constraints/func.sdc constraints/shift.sdc)

$(OUT)/place_timing_func.rpt: $(OUT)/timing.stamp
	$(call run,timing_func,MODE=func $(OPENROAD) flow/timing.tcl)

$(OUT)/place_timing_shift.rpt: $(OUT)/timing.stamp
	$(call run,timing_shift,MODE=shift $(OPENROAD) flow/timing.tcl)

synth:     $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn:       $(OUT)/pdn.odb
place:     $(OUT)/place.odb
timing:    $(OUT)/place_timing_func.rpt $(OUT)/place_timing_shift.rpt
	@head -5 $(OUT)/place_timing_func.rpt
	@head -5 $(OUT)/place_timing_shift.rpt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check: $(OUT)/floorplan.odb $(OUT)/place.odb
	FLOORPLAN_ODB=$(OUT)/floorplan.odb PLACED_ODB=$(OUT)/place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check.log

# The check must fail on a copy of the placed design with a flipped
# macro and a pin on the wrong edge, and name both faults.
check-bad: $(OUT)/place.odb
	@mkdir -p $(OUT)/bad
	PLACED_ODB=$(OUT)/place.odb BAD_ODB=$(OUT)/bad/place.odb \
	    $(OPENROAD) tests/check_floorplan/break_placed.tcl > $(LOGS)/check_bad_make.log 2>&1
	@if FLOORPLAN_ODB=$(OUT)/floorplan.odb PLACED_ODB=$(OUT)/bad/place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_bad.log 2>&1; then \
	    echo "check-bad: the check passed a broken design"; exit 1; fi
	@grep -q 'plane 1 wants R0' $(LOGS)/check_bad.log || { echo "check-bad: flipped macro not reported"; exit 1; }
	@grep -q 'pin clk is on the south edge' $(LOGS)/check_bad.log || { echo "check-bad: moved pin not reported"; exit 1; }
	@if FLOORPLAN_ODB=$(OUT)/bad/missing.odb PLACED_ODB=$(OUT)/bad/missing.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_missing.log 2>&1; then \
	    echo "check-bad: the check passed without a design"; exit 1; fi
	@echo "check-bad: both faults and the missing view were caught"

# The placed design must read both SDCs with no warning, have no
# unconstrained endpoint, fixed legal macros and every supply pin tied.
check-place: $(OUT)/place.odb
	MODE=func  $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_place_func.log
	MODE=shift $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_place_shift.log
	@! grep -E '\[(WARNING|ERROR) (STA|ORD|ODB)' $(LOGS)/check_place_func.log $(LOGS)/check_place_shift.log

# The gate must fail on an SDC with a constraint that matches nothing.
check-place-bad: $(OUT)/place.odb
	@mkdir -p $(OUT)/bad
	BAD_SDC=$(OUT)/bad/unmatched.sdc tclsh tests/check_place/unmatched.tcl
	@if MODE=func SDC_FILE=$(OUT)/bad/unmatched.sdc $(OPENROAD) flow/check_place.tcl \
	    > $(LOGS)/check_place_bad.log 2>&1 && \
	    ! grep -qE '\[(WARNING|ERROR) (STA|ORD|ODB)' $(LOGS)/check_place_bad.log; then \
	    echo "check-place-bad: the gate passed an unmatched constraint"; exit 1; fi
	@grep -q 'link9_valid' $(LOGS)/check_place_bad.log || { echo "check-place-bad: fault not named"; exit 1; }
	@echo "check-place-bad: the unmatched constraint was caught"

# signoff's own checks of the sources, each run in a folder of its own
bench:
	signoff run signoff/longbill_tf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6

validate:
	signoff validate signoff/longbill_tf.toml

early: $(OUT)/place.odb
	signoff run signoff/longbill_tf.toml --early $(OUT)/place.odb

CI_TARGETS := validate bench check-place check-place-bad check check-bad timing early

ci: $(CI_TARGETS)

ci-targets:
	@echo $(CI_TARGETS)

clean:
	rm -rf $(OUT)
