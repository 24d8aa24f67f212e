# ------------------------------------------------------------------
# Makefile    Longbill-TF flow from RTL to GDS and views
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON   ?= design.json
OUT           ?= build/longbill_tf
THREADS       ?= 4
ROUTE_THREADS ?= 8
OPENROAD      := openroad -no_init -threads $(THREADS) -exit
YOSYS         := yosys -c
LOGS          := $(OUT)/logs

export OUT_DIR = $(OUT)
export DESIGN_JSON
export THREADS
export ROUTE_THREADS
export TMPDIR  = /tmp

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

.PHONY: FORCE all synth floorplan pdn place cts groute route postroute final views timing check check-bad check-place check-place-bad postroute-bad bench validate early signoff ci ci-targets clean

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

$(OUT)/cts.stamp: $(OUT)/place.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/cts.odb: $(OUT)/cts.stamp
	$(call run,cts,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/cts.tcl)

$(OUT)/groute.stamp: $(OUT)/cts.odb FORCE
	$(call stamp,$@,$< flow/groute.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/groute.odb: $(OUT)/groute.stamp
	$(call run,groute,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/groute.tcl)

# detailed routing alone runs on ROUTE_THREADS
$(OUT)/route.stamp: $(OUT)/groute.odb FORCE
	$(call stamp,$@,$< flow/route.tcl flow/corners.tcl)

$(OUT)/route.odb: $(OUT)/route.stamp
	$(call run,route,openroad -no_init -threads $(ROUTE_THREADS) -exit flow/route.tcl)

# repair on extracted parasitics, rerouting on ROUTE_THREADS
$(OUT)/postroute.stamp: $(OUT)/route.odb FORCE
	$(call stamp,$@,$< flow/postroute.tcl flow/extract.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/postroute.odb: $(OUT)/postroute.stamp
	$(call run,postroute,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/postroute.tcl)

$(OUT)/final.stamp: $(OUT)/postroute.odb FORCE
	$(call stamp,$@,$< flow/final.tcl flow/stream_gds.py flow/corners.tcl)

$(OUT)/final.odb: $(OUT)/final.stamp
	$(call run,final,$(OPENROAD) flow/final.tcl)

$(OUT)/final.gds: $(OUT)/final.odb
	$(call run,gds,klayout -b -r flow/stream_gds.py -rd def_file=$(OUT)/final.def -rd gds_file=$@)

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# one session a corner, and the shift constraints on the slow SPEF
$(OUT)/views.stamp: $(OUT)/final.odb FORCE
	$(call stamp,$@,$< flow/views.tcl constraints/func.sdc constraints/shift.sdc)

$(OUT)/views/longbill_tf_slow.lib: $(OUT)/views.stamp
	$(call run,views_slow,CORNER=slow MODE=func $(OPENROAD) flow/views.tcl)

$(OUT)/views/longbill_tf_fast.lib: $(OUT)/views.stamp
	$(call run,views_fast,CORNER=fast MODE=func $(OPENROAD) flow/views.tcl)

$(OUT)/views/longbill_tf_shift.sdc: $(OUT)/views/longbill_tf_slow.lib
	$(call run,views_shift,CORNER=slow MODE=shift $(OPENROAD) flow/views.tcl)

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
cts:       $(OUT)/cts.odb
groute:    $(OUT)/groute.odb
route:     $(OUT)/route.odb
postroute: $(OUT)/postroute.odb
final:     $(OUT)/final.odb $(OUT)/final.gds
views:     $(OUT)/views/longbill_tf_slow.lib $(OUT)/views/longbill_tf_fast.lib $(OUT)/views/longbill_tf_shift.sdc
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

# The repair stage must refuse a database without detailed routes.
postroute-bad: $(OUT)/groute.odb
	@mkdir -p $(OUT)/bad/postroute
	@ln -sfn $(abspath $(OUT)/groute.odb) $(OUT)/bad/postroute/route.odb
	@if OUT_DIR=$(OUT)/bad/postroute SDC_FILE=constraints/func.sdc \
	    $(OPENROAD) flow/postroute.tcl > $(LOGS)/postroute_bad.log 2>&1; then \
	    echo "postroute-bad: the stage ran on a database without detailed routes"; exit 1; fi
	@grep -q 'route.odb is not fully routed' $(LOGS)/postroute_bad.log || \
	    { echo "postroute-bad: fault not named"; exit 1; }
	@echo "postroute-bad: the unrouted database was refused"

# ------------------------------------------------------------------
# Own checks, beside the sign-off run
# ------------------------------------------------------------------

# Each reads the final views by default. A view that is missing makes
# its check fail, so point the variables at placement views to try a
# check early (make spares SPARES_ODB=build/longbill_tf/place.odb).
OWN            := $(OUT)/own
PYTHON_KLAYOUT ?= $(PYTHON_EXE)
SCAN_NETLIST   ?= $(OUT)/final.v
SCAN_ODB       ?= $(OUT)/final.odb
RESET_NETLISTS ?= $(OUT)/synth.v $(OUT)/final.v
SPARES_ODB     ?= $(OUT)/final.odb
FLOORPLAN_ODB  ?= $(OUT)/floorplan.odb
FINAL_ODB      ?= $(OUT)/final.odb
SKEW_ODB       ?= $(OUT)/final.odb
TM2_GDS        ?= $(OUT)/final.gds
RESERVE_ODB    ?= $(OUT)/final.odb
RESERVE_SPEF   ?= build/signoff/full/parasitics/slow_1p08V_125C.spef

OWN_SECONDS    := 1800

OWN_CHECKS     := scan-shift reset-x spares utilization clock-skew tm2 arbiter-reserve
OWN_CHECKS_BAD := scan-shift-bad reset-x-bad spares-bad utilization-bad clock-skew-bad tm2-bad arbiter-reserve-bad

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# a missing tool must fail with a line of its own, not a shell message
define need
	@command -v $(1) > /dev/null || { echo "$@: FAIL $(1) is not installed"; exit 1; }
endef

# one run with a time limit and a log, for the checks in Tcl
define timed
	$(1) 2>&1 | tee $(2); status=$${PIPESTATUS[0]}; \
	[ $$status -ne 124 ] || echo "$@: FAIL timed out after $(OWN_SECONDS) s"; exit $$status
endef

own-checks: $(OWN_CHECKS)

own-checks-bad: $(OWN_CHECKS_BAD)

scan-shift:
	$(call need,python3)
	@mkdir -p $(OWN)/scan_shift
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --odb $(SCAN_ODB) --out $(OWN)/scan_shift \
	    2>&1 | tee $(OWN)/scan_shift.log

# Two scan inputs swapped must show as a chain that does not shift
# through, and a missing netlist must fail too.
scan-shift-bad:
	@mkdir -p $(OWN)/scan_shift_bad
	python3 tests/scan_shift/break_chain.py $(SCAN_NETLIST) $(OWN)/scan_shift_bad/broken.v
	@if python3 scripts/scan_shift.py --netlist $(OWN)/scan_shift_bad/broken.v --odb $(SCAN_ODB) \
	    --out $(OWN)/scan_shift_bad > $(OWN)/scan_shift_bad.log 2>&1; then \
	    echo "scan-shift-bad: the check passed a broken chain"; exit 1; fi
	@grep -q 'bits checked, [1-9][0-9]* wrong' $(OWN)/scan_shift_bad.log || \
	    { echo "scan-shift-bad: the simulation did not show the fault"; exit 1; }
	@if python3 scripts/scan_shift.py --netlist $(OWN)/missing.v --odb $(SCAN_ODB) \
	    --out $(OWN)/scan_shift_bad > $(OWN)/scan_shift_missing.log 2>&1; then \
	    echo "scan-shift-bad: the check passed without a netlist"; exit 1; fi
	@grep FAIL $(OWN)/scan_shift_bad.log $(OWN)/scan_shift_missing.log
	@echo "scan-shift-bad: the broken chain and the missing netlist were caught"

reset-x:
	$(call need,python3)
	@mkdir -p $(OWN)
	@status=0; for netlist in $(RESET_NETLISTS); do \
	    name=$$(basename $$netlist .v); mkdir -p $(OWN)/reset_x_$$name; \
	    python3 scripts/reset_x.py --netlist $$netlist --out $(OWN)/reset_x_$$name \
	        2>&1 | tee $(OWN)/reset_x_$$name.log || status=1; \
	done; exit $$status

# The marker spacing counter without its reset must leave an output at X.
reset-x-bad:
	@mkdir -p $(OWN)/reset_x_bad
	python3 tests/reset_x/break_reset.py $(OUT)/synth.v $(OWN)/reset_x_bad/unreset.v
	@if python3 scripts/reset_x.py --netlist $(OWN)/reset_x_bad/unreset.v --out $(OWN)/reset_x_bad \
	    > $(OWN)/reset_x_bad.log 2>&1; then \
	    echo "reset-x-bad: the check passed a flop without reset"; exit 1; fi
	@grep -q 'unknown at' $(OWN)/reset_x_bad.log || { echo "reset-x-bad: no unknown output reported"; exit 1; }
	@grep FAIL $(OWN)/reset_x_bad.log
	@echo "reset-x-bad: the unreset flop was caught"

spares:
	$(call need,openroad)
	@mkdir -p $(OWN)
	$(call timed,SPARES_ODB=$(SPARES_ODB) timeout $(OWN_SECONDS) $(OPENROAD) scripts/check_spares.tcl,$(OWN)/spares.log)

# Spares taken away from an arbiter entry and a spare flop off the
# clock tree must both be named.
spares-bad:
	@mkdir -p $(OWN)/bad
	SPARES_ODB=$(SPARES_ODB) BAD_ODB=$(OWN)/bad/spares.odb \
	    $(OPENROAD) tests/spares/break_spares.tcl > $(OWN)/spares_break.log 2>&1
	@if SPARES_ODB=$(OWN)/bad/spares.odb $(OPENROAD) scripts/check_spares.tcl > $(OWN)/spares_bad.log 2>&1; then \
	    echo "spares-bad: the check passed a broken layout"; exit 1; fi
	@grep -q 'FAIL arbiter entry 5 ' $(OWN)/spares_bad.log || { echo "spares-bad: bare arbiter entry not reported"; exit 1; }
	@grep -q 'not from the clock tree' $(OWN)/spares_bad.log || { echo "spares-bad: unclocked spare flop not reported"; exit 1; }
	@grep FAIL $(OWN)/spares_bad.log
	@echo "spares-bad: both faults were caught"

utilization:
	$(call need,openroad)
	@mkdir -p $(OWN)
	$(call timed,FLOORPLAN_ODB=$(FLOORPLAN_ODB) FINAL_ODB=$(FINAL_ODB) \
	    timeout $(OWN_SECONDS) $(OPENROAD) scripts/check_utilization.tcl,$(OWN)/utilization.log)

# A floorplan grown by 10,000 buffers must miss 52% +- 3, and a missing
# final database must fail.
utilization-bad:
	@mkdir -p $(OWN)/bad
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) BAD_ODB=$(OWN)/bad/floorplan.odb \
	    $(OPENROAD) tests/utilization/break_floorplan.tcl > $(OWN)/utilization_break.log 2>&1
	@if FLOORPLAN_ODB=$(OWN)/bad/floorplan.odb FINAL_ODB=$(FLOORPLAN_ODB) \
	    $(OPENROAD) scripts/check_utilization.tcl > $(OWN)/utilization_bad.log 2>&1; then \
	    echo "utilization-bad: the check passed an overfull floorplan"; exit 1; fi
	@grep -q 'FAIL floorplan .*outside' $(OWN)/utilization_bad.log || { echo "utilization-bad: figure not reported"; exit 1; }
	@if FLOORPLAN_ODB=$(FLOORPLAN_ODB) FINAL_ODB=$(OWN)/bad/missing.odb \
	    $(OPENROAD) scripts/check_utilization.tcl > $(OWN)/utilization_missing.log 2>&1; then \
	    echo "utilization-bad: the check passed without a final database"; exit 1; fi
	@grep FAIL $(OWN)/utilization_bad.log $(OWN)/utilization_missing.log
	@echo "utilization-bad: the overfull floorplan and the missing database were caught"

# each corner in a session of its own, and both are run
clock-skew:
	$(call need,openroad)
	@mkdir -p $(OWN)/clock_skew
	@status=0; for corner in slow fast; do \
	    SKEW_ODB=$(SKEW_ODB) CORNER=$$corner REPORT_DIR=$(OWN)/clock_skew \
	        timeout $(OWN_SECONDS) $(OPENROAD) scripts/clock_skew.tcl 2>&1 | tee $(OWN)/clock_skew_$$corner.log; \
	    code=$${PIPESTATUS[0]}; \
	    [ $$code -ne 124 ] || echo "clock-skew: FAIL $$corner corner timed out after $(OWN_SECONDS) s"; \
	    [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# The frame_mark pin register clocked through two delay cells must be
# reported beyond the limit.
clock-skew-bad:
	@mkdir -p $(OWN)/clock_skew_bad
	SKEW_ODB=$(SKEW_ODB) BAD_ODB=$(OWN)/clock_skew_bad/late.odb \
	    $(OPENROAD) tests/clock_skew/delay_clock.tcl > $(OWN)/clock_skew_break.log 2>&1
	@if SKEW_ODB=$(OWN)/clock_skew_bad/late.odb CORNER=slow REPORT_DIR=$(OWN)/clock_skew_bad \
	    $(OPENROAD) scripts/clock_skew.tcl > $(OWN)/clock_skew_bad.log 2>&1; then \
	    echo "clock-skew-bad: the check passed a late port register"; exit 1; fi
	@awk '/mark_pin/ && ($$3 > 0.21 || $$3 < -0.21) {found = 1} END {exit !found}' \
	    $(OWN)/clock_skew_bad/clock_skew_slow.rpt || { echo "clock-skew-bad: late register not reported"; exit 1; }
	@grep FAIL $(OWN)/clock_skew_bad.log
	@echo "clock-skew-bad: the late port register was caught"

tm2:
	$(call need,python3)
	@mkdir -p $(OWN)
	@test -n "$(PYTHON_KLAYOUT)" || { echo "tm2: FAIL PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_KLAYOUT) scripts/check_tm2.py $(TM2_GDS) 2>&1 | tee $(OWN)/tm2.log

# Two wide TopMetal2 bars 3 um apart must fail both parts.
tm2-bad:
	@mkdir -p $(OWN)/bad
	@test -n "$(PYTHON_KLAYOUT)" || { echo "tm2-bad: FAIL PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_KLAYOUT) tests/tm2/make_gds.py $(OWN)/bad/tm2_bars.gds --case bad
	@if $(PYTHON_KLAYOUT) scripts/check_tm2.py $(OWN)/bad/tm2_bars.gds > $(OWN)/tm2_bad.log 2>&1; then \
	    echo "tm2-bad: the check passed two bars on TopMetal2"; exit 1; fi
	@grep -q 'draws 2 shapes on TopMetal2' $(OWN)/tm2_bad.log || { echo "tm2-bad: own shapes not reported"; exit 1; }
	@grep -q 'FAIL TM2.bR 3.00 um' $(OWN)/tm2_bad.log || { echo "tm2-bad: spacing not reported"; exit 1; }
	@grep FAIL $(OWN)/tm2_bad.log
	@echo "tm2-bad: both parts failed on the bars"

# The slack of the arbiter's stages on the sign-off run's slow SPEF
arbiter-reserve:
	$(call need,openroad)
	@mkdir -p $(OWN)
	$(call timed,RESERVE_ODB=$(RESERVE_ODB) RESERVE_SPEF=$(RESERVE_SPEF) RESERVE_SDC=constraints/func.sdc \
	    REPORT_DIR=$(OWN) timeout $(OWN_SECONDS) $(OPENROAD) scripts/arbiter_reserve.tcl,$(OWN)/arbiter_reserve.log)

# The same layout against a 6.0 ns clock must leave the decision stage
# short, and a missing SPEF must fail.
arbiter-reserve-bad:
	@mkdir -p $(OWN)/arbiter_reserve_bad
	sed 's/-period  7.0 \[get_ports clk\]/-period  6.0 [get_ports clk]/' constraints/func.sdc > $(OWN)/arbiter_reserve_bad/fast_clock.sdc
	@grep -q 'period  6.0' $(OWN)/arbiter_reserve_bad/fast_clock.sdc || { echo "arbiter-reserve-bad: clock not changed"; exit 1; }
	@if RESERVE_ODB=$(RESERVE_ODB) RESERVE_SPEF=$(RESERVE_SPEF) RESERVE_SDC=$(OWN)/arbiter_reserve_bad/fast_clock.sdc \
	    REPORT_DIR=$(OWN)/arbiter_reserve_bad $(OPENROAD) scripts/arbiter_reserve.tcl > $(OWN)/arbiter_reserve_bad.log 2>&1; then \
	    echo "arbiter-reserve-bad: the check passed a 6.0 ns clock"; exit 1; fi
	@grep -q 'FAIL decision' $(OWN)/arbiter_reserve_bad.log || { echo "arbiter-reserve-bad: decision stage not reported"; exit 1; }
	@if RESERVE_ODB=$(RESERVE_ODB) RESERVE_SPEF=$(OWN)/missing.spef RESERVE_SDC=constraints/func.sdc \
	    REPORT_DIR=$(OWN)/arbiter_reserve_bad $(OPENROAD) scripts/arbiter_reserve.tcl > $(OWN)/arbiter_reserve_missing.log 2>&1; then \
	    echo "arbiter-reserve-bad: the check passed without a SPEF"; exit 1; fi
	@grep FAIL $(OWN)/arbiter_reserve_bad.log $(OWN)/arbiter_reserve_missing.log
	@echo "arbiter-reserve-bad: the short stage and the missing SPEF were caught"

# signoff's own checks of the sources, each run in a folder of its own
bench:
	signoff run signoff/longbill_tf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6

validate:
	signoff validate signoff/longbill_tf.toml

early: $(OUT)/place.odb
	signoff run signoff/longbill_tf.toml --early $(OUT)/place.odb

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# A clean build of every stage, the whole sign-off run, which writes
# its figures to runs/signoff.csv for the next run to be compared with,
# then the project's own checks and their bad-input tests. Every check runs even
# when an earlier one fails, and any failure fails the target.
SIGNOFF_CHECKS := check check-place timing $(OWN_CHECKS) check-bad check-place-bad postroute-bad $(OWN_CHECKS_BAD)

signoff:
	$(MAKE) clean
	$(MAKE) final views
	status=0; \
	signoff run signoff/longbill_tf.toml --record --out build/signoff/full -j $(THREADS) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

CI_TARGETS := validate bench check-place check-place-bad check check-bad timing early

ci: $(CI_TARGETS)

ci-targets:
	@echo $(CI_TARGETS)

clean:
	rm -rf $(OUT)
