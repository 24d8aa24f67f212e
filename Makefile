# ------------------------------------------------------------------
# Makefile    Longbill-TF flow from RTL to GDS and views
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON   ?= design.json
OUT           ?= build/longbill_tf
THREADS       ?= 4
ROUTE_THREADS ?= 12
FENCES        ?= 0
OPENROAD      := openroad -no_init -threads $(THREADS) -exit
YOSYS         := yosys -c
LOGS          := $(OUT)/logs

export OUT_DIR = $(OUT)
export DESIGN_JSON
export THREADS
export ROUTE_THREADS
export FENCES
export TMPDIR  = /tmp

RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the sha256 of its inputs changes, not their
# dates. Each stamp is rewritten only when its content changes, and the
# stage's checkpoint depends on the stamp alone.
# The new stamp takes the shell's process number, so that the two
# revisions' sign-off branches can check one stamp at the same time.
define stamp
	@mkdir -p $(OUT) $(LOGS)
	@sha256sum $(2) > $(1).new.$$$$ && \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# time, peak memory and log of one stage
define run
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if /usr/bin/time -f %M -o $(LOGS)/$(1).peak env $(2) > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOGS)/$(1).peak) / 1024 )) MB" | tee $(LOGS)/$(1).time; \
	else \
	    tail -20 $(LOGS)/$(1).log; echo "$(1): FAILED, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: FORCE all synth floorplan pdn place cts groute route postroute final views timing check check-bad check-place check-place-bad fences-bad postroute-bad fanout-bad bench validate early signoff signoff-revision-a signoff-revision-b ci ci-targets clean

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

# the fence switch, kept in a file so that the stamp sees it change
$(OUT)/place.vars: FORCE
	@mkdir -p $(OUT)
	@echo "FENCES=$(FENCES)" > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(OUT)/place.stamp: $(OUT)/pdn.odb $(OUT)/place.vars FORCE
	$(call stamp,$@,$< $(OUT)/place.vars flow/place.tcl flow/fences.tcl flow/spares.tcl flow/scan.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/place_global.odb: $(OUT)/place.stamp
	$(call run,place,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/place.tcl)

$(OUT)/repair.stamp: $(OUT)/place_global.odb FORCE
	$(call stamp,$@,$< flow/repair.tcl flow/ties.tcl flow/fences.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/place.odb: $(OUT)/repair.stamp
	$(call run,repair,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/repair.tcl)

$(OUT)/cts.stamp: $(OUT)/place.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl flow/clock_taps.tcl flow/tree_sizing.tcl flow/fences.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/cts.odb: $(OUT)/cts.stamp
	$(call run,cts,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/cts.tcl)

$(OUT)/groute.stamp: $(OUT)/cts.odb FORCE
	$(call stamp,$@,$< flow/groute.tcl flow/electrical.tcl flow/spare_reach.tcl scripts/spare_survey.tcl flow/clock_taps.tcl flow/tree_sizing.tcl flow/rc.tcl flow/fences.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/groute.odb: $(OUT)/groute.stamp
	$(call run,groute,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/groute.tcl)

# detailed routing alone runs on ROUTE_THREADS
$(OUT)/route.stamp: $(OUT)/groute.odb FORCE
	$(call stamp,$@,$< flow/route.tcl flow/cut_spacing.tcl flow/corners.tcl)

$(OUT)/route.odb: $(OUT)/route.stamp
	$(call run,route,openroad -no_init -threads $(ROUTE_THREADS) -exit flow/route.tcl)

# A net that the wire ordering splits into several trees loses part of
# its parasitics, which sign-off finds hours later (runs r13, r21 and
# r33). Each routed database is checked before the next stage starts.
$(OUT)/route.parts: $(OUT)/route.odb
	$(call run,route_parts,NET_PARTS_ODB=$< openroad -no_init -python -threads $(THREADS) -exit scripts/net_parts.py)
	@touch $@

$(OUT)/postroute.parts: $(OUT)/postroute.odb
	$(call run,postroute_parts,NET_PARTS_ODB=$< openroad -no_init -python -threads $(THREADS) -exit scripts/net_parts.py)
	@touch $@

# Repair on extracted parasitics, rerouting on ROUTE_THREADS. Run r28's
# routed layout missed hold by 20 ps at fast on seven scan inputs, which
# one round of this stage mended.
$(OUT)/postroute.stamp: $(OUT)/route.odb $(OUT)/route.parts FORCE
	$(call stamp,$@,$< flow/postroute.tcl flow/clock_taps.tcl flow/cut_spacing.tcl flow/extract.tcl flow/corners.tcl constraints/func.sdc)

$(OUT)/postroute.odb: $(OUT)/postroute.stamp
	$(call run,postroute,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/postroute.tcl)

$(OUT)/final.stamp: $(OUT)/postroute.odb $(OUT)/postroute.parts FORCE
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

$(OUT)/views/longbill_tf_typ.lib: $(OUT)/views.stamp
	$(call run,views_typ,CORNER=typ MODE=func $(OPENROAD) flow/views.tcl)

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
views:     $(OUT)/views/longbill_tf_slow.lib $(OUT)/views/longbill_tf_typ.lib $(OUT)/views/longbill_tf_fast.lib $(OUT)/views/longbill_tf_shift.sdc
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

# The fence sizing must stop on a fence that its cells overfill.
fences-bad: $(OUT)/pdn.odb
	@if PDN_ODB=$(OUT)/pdn.odb $(OPENROAD) tests/fences/overfull.tcl > $(LOGS)/fences_bad.log 2>&1; then \
	    echo "fences-bad: an overfull fence was passed"; exit 1; fi
	@grep -q 'over the fill limit of 0.80: east at 0.8' $(LOGS)/fences_bad.log || { echo "fences-bad: overfull east fence not named"; exit 1; }
	@echo "fences-bad: the overfull east fence was caught"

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

# The fanout count behind the antenna diodes must name a buffer that two
# more diodes put over the limit.
fanout-bad: $(OUT)/groute.odb
	@if GROUTE_ODB=$(OUT)/groute.odb $(OPENROAD) tests/electrical/overloaded.tcl > $(LOGS)/fanout_bad.log 2>&1; then \
	    echo "fanout-bad: two diodes past the limit were passed"; exit 1; fi
	@grep -q 'overloaded: fanout 10 on ' $(LOGS)/fanout_bad.log || { echo "fanout-bad: overloaded buffer not named"; exit 1; }
	@echo "fanout-bad: the overloaded buffer was caught"

# Each spare place's reference cell at global routing, where the flow
# serves the places, against the final layout (a report, no verdict).
REFERENCE_EARLY ?= $(OUT)/groute.odb
REFERENCE_LATE  ?= $(OUT)/final.odb

.PHONY: spare-references

spare-references:
	@mkdir -p $(OWN)/spare_references
	REFERENCE_ODB=$(REFERENCE_EARLY) REFERENCE_OUT=$(OWN)/spare_references/early.txt \
	    timeout $(OWN_SECONDS) $(OPENROAD) scripts/spare_references.tcl > $(OWN)/spare_references/early.log 2>&1
	REFERENCE_ODB=$(REFERENCE_LATE) REFERENCE_OUT=$(OWN)/spare_references/late.txt \
	    timeout $(OWN_SECONDS) $(OPENROAD) scripts/spare_references.tcl > $(OWN)/spare_references/late.log 2>&1
	python3 scripts/spare_references.py $(OWN)/spare_references/early.txt $(OWN)/spare_references/late.txt \
	    | tee $(OWN)/spare_references.rpt

# Cell count and area by class at each stage, and sign-off's power
# table grouped by class, clock level and unit (make accounting after
# make signoff, or ACCOUNT_POWER=path to another run's table).
ACCOUNT_DIR     = $(OWN)/accounting
ACCOUNT_POWER  ?= build/signoff/full/power/instances.tsv
ACCOUNT_STAGES := scan:floorplan place:place_global repair:place cts:cts groute:groute route:route postroute:postroute final:final

.PHONY: accounting accounting-bad

accounting:
	@mkdir -p $(ACCOUNT_DIR)
	CLASS_NETLIST=$(OUT)/synth.v CLASS_OUT=$(ACCOUNT_DIR)/synth.txt \
	    timeout $(OWN_SECONDS) $(OPENROAD) scripts/cell_classes.tcl > $(ACCOUNT_DIR)/synth.log 2>&1
	@for pair in $(ACCOUNT_STAGES); do \
	    stage=$${pair%%:*}; database=$${pair##*:}; \
	    map=""; [ $$stage = final ] && map="CLASS_MAP=$(ACCOUNT_DIR)/final.map"; \
	    echo "accounting: $$stage from $(OUT)/$$database.odb"; \
	    env CLASS_DB=$(OUT)/$$database.odb CLASS_OUT=$(ACCOUNT_DIR)/$$stage.txt $$map \
	        timeout $(OWN_SECONDS) $(OPENROAD) scripts/cell_classes.tcl > $(ACCOUNT_DIR)/$$stage.log 2>&1 || exit 1; \
	done
	python3 scripts/cell_table.py $(ACCOUNT_DIR) synth $(foreach pair,$(ACCOUNT_STAGES),$(firstword $(subst :, ,$(pair)))) \
	    | tee $(ACCOUNT_DIR)/cells.rpt
	python3 scripts/power_groups.py $(ACCOUNT_DIR)/final.map $(ACCOUNT_POWER) | tee $(ACCOUNT_DIR)/power.rpt

# A power row that the class map lacks, and a stage without class
# counts, must each fail.
accounting-bad:
	@rm -rf $(ACCOUNT_DIR)_bad && mkdir -p $(ACCOUNT_DIR)_bad
	python3 tests/accounting/make_tables.py $(ACCOUNT_DIR)_bad
	@if python3 scripts/power_groups.py $(ACCOUNT_DIR)_bad/final.map $(ACCOUNT_DIR)_bad/instances.tsv > $(ACCOUNT_DIR)_bad/power.log; then \
	    echo "accounting-bad: a power row outside the class map was passed"; exit 1; fi
	@grep -q 'FAIL 1 instances' $(ACCOUNT_DIR)_bad/power.log || { echo "accounting-bad: the unmatched row was not counted"; exit 1; }
	@if python3 scripts/cell_table.py $(ACCOUNT_DIR)_bad synth scan > $(ACCOUNT_DIR)_bad/cells.log; then \
	    echo "accounting-bad: a stage without class counts was passed"; exit 1; fi
	@grep -q 'FAIL no class counts for stage scan' $(ACCOUNT_DIR)_bad/cells.log || { echo "accounting-bad: the missing stage was not named"; exit 1; }
	@echo "accounting-bad: the unmatched power row and the missing stage were caught"

# ------------------------------------------------------------------
# Two builds compared
# ------------------------------------------------------------------

# Every stage's outputs of this build against another build of the same
# commit, byte for byte but for the SPEF's date line (make
# compare-builds COMPARE_WITH=/path/to/other/build). Revision B's
# outputs are compared when both builds hold them.
COMPARE_WITH   ?=
COMPARE_STAGES ?=

.PHONY: compare-builds compare-builds-bad build-digests

compare-builds:
	@test -n "$(COMPARE_WITH)" || { echo "compare-builds: FAIL no COMPARE_WITH build given"; exit 1; }
	python3 scripts/compare_builds.py $(OUT) $(COMPARE_WITH)/$(notdir $(OUT)) $(COMPARE_STAGES)
	@if [ -z "$(COMPARE_STAGES)" ]; then \
	    python3 scripts/compare_builds.py $(REVB_OUT) $(COMPARE_WITH)/$(notdir $(REVB_OUT)) synth final views; fi

# Digest lists of every stage's outputs, which stand in for a build that
# is no longer on the machine (make compare-builds COMPARE_WITH=DIGESTS_DIR).
DIGESTS_DIR ?= $(OUT)/digests

build-digests:
	@mkdir -p $(DIGESTS_DIR)
	{ echo "# stage outputs of $(OUT), written by make build-digests (scripts/compare_builds.py --digests)"; \
	  python3 scripts/compare_builds.py --digests $(OUT); } > $(DIGESTS_DIR)/$(notdir $(OUT)).tmp
	mv $(DIGESTS_DIR)/$(notdir $(OUT)).tmp $(DIGESTS_DIR)/$(notdir $(OUT))
	@if [ -f $(REVB_OUT)/final.odb ]; then \
	    { echo "# stage outputs of $(REVB_OUT), written by make build-digests (scripts/compare_builds.py --digests)"; \
	      python3 scripts/compare_builds.py --digests $(REVB_OUT) synth final views; } > $(DIGESTS_DIR)/$(notdir $(REVB_OUT)).tmp && \
	    mv $(DIGESTS_DIR)/$(notdir $(REVB_OUT)).tmp $(DIGESTS_DIR)/$(notdir $(REVB_OUT)); fi

# A changed line and a missing file must each fail the comparison, against
# another build and against a digest list.
compare-builds-bad:
	@rm -rf $(OUT)/compare_bad && mkdir -p $(OUT)/compare_bad
	python3 tests/compare_builds/make_builds.py $(OUT)/compare_bad
	python3 scripts/compare_builds.py $(OUT)/compare_bad/one $(OUT)/compare_bad/same synth > $(OUT)/compare_bad/same.log
	@if python3 scripts/compare_builds.py $(OUT)/compare_bad/one $(OUT)/compare_bad/two synth > $(OUT)/compare_bad/changed.log; then \
	    echo "compare-builds-bad: a changed line was passed"; exit 1; fi
	@grep -q 'synth.v .*DIFFERS, line 3' $(OUT)/compare_bad/changed.log || { echo "compare-builds-bad: the changed line was not named"; exit 1; }
	@if python3 scripts/compare_builds.py $(OUT)/compare_bad/one $(OUT)/compare_bad/short synth > $(OUT)/compare_bad/missing.log; then \
	    echo "compare-builds-bad: a missing file was passed"; exit 1; fi
	@grep -q 'synth_units.rpt .*MISSING' $(OUT)/compare_bad/missing.log || { echo "compare-builds-bad: the missing file was not named"; exit 1; }
	@if python3 scripts/compare_builds.py $(OUT)/compare_bad/one $(OUT)/compare_bad/dated views > $(OUT)/compare_bad/dated.log; then \
	    echo "compare-builds-bad: a SPEF that differs beyond its date was passed"; exit 1; fi
	@grep -q 'slow.spef .*DIFFERS' $(OUT)/compare_bad/dated.log || { echo "compare-builds-bad: the SPEF was not named"; exit 1; }
	@grep -q 'fast.spef .*same' $(OUT)/compare_bad/dated.log || { echo "compare-builds-bad: a SPEF that differs in its date alone was failed"; exit 1; }
	python3 scripts/compare_builds.py --digests $(OUT)/compare_bad/one synth views > $(OUT)/compare_bad/one.digests
	python3 scripts/compare_builds.py $(OUT)/compare_bad/dated $(OUT)/compare_bad/one.digests synth > $(OUT)/compare_bad/listed_same.log
	@if python3 scripts/compare_builds.py $(OUT)/compare_bad/two $(OUT)/compare_bad/one.digests synth > $(OUT)/compare_bad/listed.log; then \
	    echo "compare-builds-bad: a file that differs from its listed digest was passed"; exit 1; fi
	@grep -q 'synth.v .*DIFFERS from the listed digest' $(OUT)/compare_bad/listed.log || { echo "compare-builds-bad: the file was not named"; exit 1; }
	@sed 's/^synth synth.v .*/synth synth.v unreadable/' $(OUT)/compare_bad/one.digests > $(OUT)/compare_bad/broken.digests
	@if python3 scripts/compare_builds.py $(OUT)/compare_bad/one $(OUT)/compare_bad/broken.digests synth > $(OUT)/compare_bad/broken.log; then \
	    echo "compare-builds-bad: an unreadable digest list was passed"; exit 1; fi
	@grep -q 'FAIL .*line 1 unread' $(OUT)/compare_bad/broken.log || { echo "compare-builds-bad: the unread line was not named"; exit 1; }
	@echo "compare-builds-bad: the changed line, the missing file, the changed SPEF and a digest list's mismatch and unread line were caught"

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
RESET_REVISION ?= A
SPARES_ODB     ?= $(OUT)/final.odb
FLOORPLAN_ODB  ?= $(OUT)/floorplan.odb
FINAL_ODB      ?= $(OUT)/final.odb
SKEW_ODB       ?= $(OUT)/final.odb
TM2_GDS        ?= $(OUT)/final.gds
RESERVE_ODB    ?= $(OUT)/final.odb
RESERVE_SPEF   ?= build/signoff/full/parasitics/slow_1p08V_125C.spef

OWN_SECONDS    := 1800

OWN_CHECKS     := scan-shift reset-x spares utilization clock-skew tm2 arbiter-reserve net-parts
OWN_CHECKS_BAD := scan-shift-bad reset-x-bad spares-bad utilization-bad clock-skew-bad tm2-bad arbiter-reserve-bad net-parts-bad

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD) base-layer-xor base-layer-xor-bad net-parts net-parts-bad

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
# through, a single spare inverter in a chain as an inverted scan input,
# and a missing netlist must fail too.
scan-shift-bad:
	@mkdir -p $(OWN)/scan_shift_bad $(OWN)/scan_shift_inverted
	python3 tests/scan_shift/break_chain.py $(SCAN_NETLIST) $(OWN)/scan_shift_bad/broken.v
	@if python3 scripts/scan_shift.py --netlist $(OWN)/scan_shift_bad/broken.v --odb $(SCAN_ODB) \
	    --out $(OWN)/scan_shift_bad > $(OWN)/scan_shift_bad.log 2>&1; then \
	    echo "scan-shift-bad: the check passed a broken chain"; exit 1; fi
	@grep -q 'bits checked, [1-9][0-9]* wrong' $(OWN)/scan_shift_bad.log || \
	    { echo "scan-shift-bad: the simulation did not show the fault"; exit 1; }
	python3 tests/scan_shift/invert_chain.py $(SCAN_NETLIST) $(OWN)/scan_shift_inverted/inverted.v
	@if python3 scripts/scan_shift.py --netlist $(OWN)/scan_shift_inverted/inverted.v --odb $(SCAN_ODB) \
	    --out $(OWN)/scan_shift_inverted > $(OWN)/scan_shift_inverted.log 2>&1; then \
	    echo "scan-shift-bad: the check passed an inverted chain"; exit 1; fi
	@grep -q 'an inverted scan input on' $(OWN)/scan_shift_inverted.log || \
	    { echo "scan-shift-bad: the inverted scan input was not named"; exit 1; }
	@if python3 scripts/scan_shift.py --netlist $(OWN)/missing.v --odb $(SCAN_ODB) \
	    --out $(OWN)/scan_shift_bad > $(OWN)/scan_shift_missing.log 2>&1; then \
	    echo "scan-shift-bad: the check passed without a netlist"; exit 1; fi
	@grep FAIL $(OWN)/scan_shift_bad.log $(OWN)/scan_shift_inverted.log $(OWN)/scan_shift_missing.log
	@echo "scan-shift-bad: the broken chain, the inverted chain and the missing netlist were caught"

reset-x:
	$(call need,python3)
	@mkdir -p $(OWN)
	@status=0; for netlist in $(RESET_NETLISTS); do \
	    name=$$(basename $$netlist .v); mkdir -p $(OWN)/reset_x_$$name; \
	    python3 scripts/reset_x.py --netlist $$netlist --revision $(RESET_REVISION) --out $(OWN)/reset_x_$$name \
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

# Spares near revision B's flag sites and the arbiter entries, as a
# table for the run records. It passes nothing and fails nothing, but it
# must refuse a database without spares (flag-spares-bad).
.PHONY: flag-spares flag-spares-bad

flag-spares:
	$(call need,openroad)
	@mkdir -p $(OWN)
	$(call timed,SPARES_ODB=$(SPARES_ODB) timeout $(OWN_SECONDS) $(OPENROAD) scripts/flag_spares.tcl,$(OWN)/flag_spares.log)

flag-spares-bad: $(OUT)/floorplan.odb
	@mkdir -p $(OWN)
	@if SPARES_ODB=$(OUT)/floorplan.odb $(OPENROAD) scripts/flag_spares.tcl > $(OWN)/flag_spares_bad.log 2>&1; then \
	    echo "flag-spares-bad: a table was made from a database without spares"; exit 1; fi
	@grep -q 'no spare cells' $(OWN)/flag_spares_bad.log || { echo "flag-spares-bad: refused for another reason"; exit 1; }
	@echo "flag-spares-bad: the database without spares was refused"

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

# Revision B may change metal and vias alone: every layer outside the
# Metal1 to TopMetal2 stack must match revision A.
REVA_GDS    ?= $(OUT)/final.gds
REVB_GDS    ?=
XOR_THREADS ?= 3

base-layer-xor:
	@test -n "$(PYTHON_KLAYOUT)" || { echo "base-layer-xor: FAIL PYTHON_EXE is not set"; exit 1; }
	@test -n "$(REVB_GDS)" || { echo "base-layer-xor: FAIL REVB_GDS is not set"; exit 1; }
	@mkdir -p $(OWN)
	$(PYTHON_KLAYOUT) scripts/base_layer_xor.py $(REVA_GDS) $(REVB_GDS) --threads $(XOR_THREADS) \
	    2>&1 | tee $(OWN)/base_layer_xor.log

# A copy with one standard cell moved 3 um must fail on its front-end
# layers, and a missing file must fail too.
base-layer-xor-bad:
	@test -n "$(PYTHON_KLAYOUT)" || { echo "base-layer-xor-bad: FAIL PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(OWN)/base_layer_bad
	$(PYTHON_KLAYOUT) tests/base_layer/move_cell.py $(REVA_GDS) $(OWN)/base_layer_bad/moved.gds
	@if $(PYTHON_KLAYOUT) scripts/base_layer_xor.py $(REVA_GDS) $(OWN)/base_layer_bad/moved.gds --threads $(XOR_THREADS) \
	    > $(OWN)/base_layer_bad.log 2>&1; then \
	    echo "base-layer-xor-bad: the check passed a moved cell"; exit 1; fi
	@grep -q 'FAIL Activ.drawing 1/0' $(OWN)/base_layer_bad.log || { echo "base-layer-xor-bad: Activ not reported"; exit 1; }
	@grep -q 'FAIL GatPoly.drawing 5/0' $(OWN)/base_layer_bad.log || { echo "base-layer-xor-bad: GatPoly not reported"; exit 1; }
	@grep -q 'FAIL Cont.drawing 6/0' $(OWN)/base_layer_bad.log || { echo "base-layer-xor-bad: Cont not reported"; exit 1; }
	@if $(PYTHON_KLAYOUT) scripts/base_layer_xor.py $(REVA_GDS) $(OWN)/base_layer_bad/missing.gds \
	    > $(OWN)/base_layer_missing.log 2>&1; then \
	    echo "base-layer-xor-bad: the check passed without revision B"; exit 1; fi
	@grep FAIL $(OWN)/base_layer_bad.log $(OWN)/base_layer_missing.log
	@echo "base-layer-xor-bad: the moved cell and the missing file were caught"

# Extraction orders each net's wire into a tree first, and a net that
# orders into more than one tree loses part of its parasitics. Named
# nets are also described shape by shape (NET_PARTS_NETS).
NET_PARTS_ODB  ?= $(OUT)/final.odb
NET_PARTS_NETS ?=

net-parts:
	$(call need,openroad)
	@mkdir -p $(OWN)
	$(call timed,NET_PARTS_ODB=$(NET_PARTS_ODB) NET_PARTS_NETS="$(NET_PARTS_NETS)" \
	    timeout $(OWN_SECONDS) openroad -no_init -python -threads $(THREADS) -exit scripts/net_parts.py,$(OWN)/net_parts.log)

# A copy with one segment cut out of track_valid must fail and name the
# net, and a missing database must fail too.
net-parts-bad:
	@mkdir -p $(OWN)/net_parts_bad
	SOURCE_ODB=$(NET_PARTS_ODB) BAD_ODB=$(OWN)/net_parts_bad/cut.odb \
	    openroad -no_init -python -threads $(THREADS) -exit tests/net_parts/cut_wire.py > $(OWN)/net_parts_cut.log 2>&1
	@grep cut_wire: $(OWN)/net_parts_cut.log
	@if NET_PARTS_ODB=$(OWN)/net_parts_bad/cut.odb openroad -no_init -python -threads $(THREADS) -exit scripts/net_parts.py \
	    > $(OWN)/net_parts_bad.log 2>&1; then \
	    echo "net-parts-bad: the check passed a cut wire"; exit 1; fi
	@grep -q 'FAIL track_valid orders into' $(OWN)/net_parts_bad.log || { echo "net-parts-bad: cut net not reported"; exit 1; }
	@grep -q 'FAIL track_valid is open in metal' $(OWN)/net_parts_bad.log || { echo "net-parts-bad: open not reported"; exit 1; }
	@if NET_PARTS_ODB=$(OWN)/missing.odb openroad -no_init -python -threads $(THREADS) -exit scripts/net_parts.py \
	    > $(OWN)/net_parts_missing.log 2>&1; then \
	    echo "net-parts-bad: the check passed without a database"; exit 1; fi
	@grep FAIL $(OWN)/net_parts_bad.log $(OWN)/net_parts_missing.log
	@echo "net-parts-bad: the cut wire and the missing database were caught"

# The slack of the arbiter's stages on the sign-off run's slow SPEF
arbiter-reserve:
	$(call need,openroad)
	@mkdir -p $(OWN)
	$(call timed,RESERVE_ODB=$(RESERVE_ODB) RESERVE_SPEF=$(RESERVE_SPEF) RESERVE_SDC=constraints/func.sdc \
	    REPORT_DIR=$(OWN) timeout $(OWN_SECONDS) $(OPENROAD) scripts/arbiter_reserve.tcl,$(OWN)/arbiter_reserve.log)

# The same layout against a 4.0 ns clock must leave the decision stage
# short, and a missing SPEF must fail. A 6.0 ns clock was not short
# enough once the stage kept 1.9 ns (run r33).
arbiter-reserve-bad:
	@mkdir -p $(OWN)/arbiter_reserve_bad
	sed 's/-period  7.0 \[get_ports clk\]/-period  4.0 [get_ports clk]/' constraints/func.sdc > $(OWN)/arbiter_reserve_bad/fast_clock.sdc
	@grep -q 'period  4.0' $(OWN)/arbiter_reserve_bad/fast_clock.sdc || { echo "arbiter-reserve-bad: clock not changed"; exit 1; }
	@if RESERVE_ODB=$(RESERVE_ODB) RESERVE_SPEF=$(RESERVE_SPEF) RESERVE_SDC=$(OWN)/arbiter_reserve_bad/fast_clock.sdc \
	    REPORT_DIR=$(OWN)/arbiter_reserve_bad $(OPENROAD) scripts/arbiter_reserve.tcl > $(OWN)/arbiter_reserve_bad.log 2>&1; then \
	    echo "arbiter-reserve-bad: the check passed a 4.0 ns clock"; exit 1; fi
	@grep -q 'FAIL decision' $(OWN)/arbiter_reserve_bad.log || { echo "arbiter-reserve-bad: decision stage not reported"; exit 1; }
	@if RESERVE_ODB=$(RESERVE_ODB) RESERVE_SPEF=$(OWN)/missing.spef RESERVE_SDC=constraints/func.sdc \
	    REPORT_DIR=$(OWN)/arbiter_reserve_bad $(OPENROAD) scripts/arbiter_reserve.tcl > $(OWN)/arbiter_reserve_missing.log 2>&1; then \
	    echo "arbiter-reserve-bad: the check passed without a SPEF"; exit 1; fi
	@grep FAIL $(OWN)/arbiter_reserve_bad.log $(OWN)/arbiter_reserve_missing.log
	@echo "arbiter-reserve-bad: the short stage and the missing SPEF were caught"

# ------------------------------------------------------------------
# Revision B trial
# ------------------------------------------------------------------

# The close-pair ECO on a copy of a routed revision A database, and the
# share cones of the netlist that it writes. Its GDS (make revb-gds) is
# judged by make base-layer-xor REVB_GDS=$(REVB_DIR)/revb_eco.gds.
REVB_IN      ?= $(OUT)/final.odb
REVB_DIR     ?= $(OUT)/revb_eco
REVB_NETLIST ?= $(REVB_DIR)/revb_eco.v
REVA_NETLIST ?= $(OUT)/final.v

.PHONY: revb-plan revb-plan-bad revb-eco revb-cones revb-cones-bad revb-flags revb-flags-bad revb-gds

# the mapping alone, on any routed or placed database
revb-plan:
	$(call need,openroad)
	@mkdir -p $(REVB_DIR)/plan
	ECO_IN=$(REVB_IN) ECO_OUT=/dev/null ECO_DEF=/dev/null ECO_PLAN_ONLY=1 REPORT_DIR=$(REVB_DIR)/plan \
	    ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) eco/revb_eco.tcl 2>&1 | tee $(REVB_DIR)/plan.log
	@grep -q 'plan only' $(REVB_DIR)/plan.log || { echo "revb-plan: FAIL the mapping did not finish"; exit 1; }

# A database that already carries the change has no share cone of
# revision A's form, so the mapping must refuse it. A revision A
# database with a net of a flag register's name must be refused too,
# since the flag registers' output nets take those names.
revb-plan-bad:
	@mkdir -p $(REVB_DIR)/plan_bad
	@if ECO_IN=$(REVB_DIR)/revb_eco.odb ECO_OUT=/dev/null ECO_DEF=/dev/null ECO_PLAN_ONLY=1 REPORT_DIR=$(REVB_DIR)/plan_bad \
	    ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) eco/revb_eco.tcl > $(REVB_DIR)/plan_bad.log 2>&1 && grep -q 'plan only' $(REVB_DIR)/plan_bad.log; then \
	    echo "revb-plan-bad: the mapping accepted a changed database"; exit 1; fi
	@grep 'revb_eco: FAIL' $(REVB_DIR)/plan_bad.log
	NAME_IN=$(REVB_IN) NAME_OUT=$(REVB_DIR)/plan_bad/name_taken.odb $(OPENROAD) tests/revb/take_name.tcl \
	    > $(REVB_DIR)/plan_bad/take_name.log 2>&1
	@if ECO_IN=$(REVB_DIR)/plan_bad/name_taken.odb ECO_OUT=/dev/null ECO_DEF=/dev/null ECO_PLAN_ONLY=1 REPORT_DIR=$(REVB_DIR)/plan_bad \
	    ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) eco/revb_eco.tcl > $(REVB_DIR)/plan_bad_name.log 2>&1 && grep -q 'plan only' $(REVB_DIR)/plan_bad_name.log; then \
	    echo "revb-plan-bad: the mapping reused a taken register net name"; exit 1; fi
	@grep -q 'FAIL a net u_ring.cut_hold\[64\] exists before the change' $(REVB_DIR)/plan_bad_name.log || \
	    { echo "revb-plan-bad: the taken name was not reported"; exit 1; }
	@grep 'revb_eco: FAIL' $(REVB_DIR)/plan_bad_name.log
	@echo "revb-plan-bad: the changed database and the taken net name were refused"

revb-eco:
	$(call need,openroad)
	@mkdir -p $(REVB_DIR)
	cp $(REVB_IN) $(REVB_DIR)/reva.odb
	ECO_IN=$(REVB_DIR)/reva.odb ECO_OUT=$(REVB_DIR)/revb_eco.odb ECO_DEF=$(REVB_DIR)/revb_eco.def REPORT_DIR=$(REVB_DIR) \
	    ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) eco/revb_eco.tcl 2>&1 | tee $(REVB_DIR)/revb_eco.log

revb-cones:
	$(call need,python3)
	python3 scripts/revb_cones.py $(REVB_NETLIST)

revb-gds:
	$(call need,klayout)
	klayout -b -r flow/stream_gds.py -rd def_file=$(REVB_DIR)/revb_eco.def -rd gds_file=$(REVB_DIR)/revb_eco.gds

# Revision A's own netlist keeps the OR of the four matches, so every
# cone must differ, and a missing netlist must fail.
revb-cones-bad:
	@mkdir -p $(REVB_DIR)
	@if python3 scripts/revb_cones.py $(REVA_NETLIST) > $(REVB_DIR)/cones_reva.log 2>&1; then \
	    echo "revb-cones-bad: the check passed revision A's share cones"; exit 1; fi
	@grep -q 'FAIL 17 of 17 share cones differ' $(REVB_DIR)/cones_reva.log || \
	    { echo "revb-cones-bad: revision A's cones were not all reported"; exit 1; }
	@if python3 scripts/revb_cones.py $(REVB_DIR)/missing.v > $(REVB_DIR)/cones_missing.log 2>&1; then \
	    echo "revb-cones-bad: the check passed without a netlist"; exit 1; fi
	@grep FAIL $(REVB_DIR)/cones_reva.log $(REVB_DIR)/cones_missing.log
	@echo "revb-cones-bad: revision A's cones and the missing netlist were caught"

# The flags, their crossing registers and status bits 3, 7 and 8 of a
# netlist, evaluated from the registers that feed them.
revb-flags:
	$(call need,python3)
	python3 scripts/revb_flags.py $(REVB_NETLIST)

# Revision A's netlist has none of them, revision B's with plane 1's
# image register on the chain clock or its flag reset from a tie cell
# must fail, and so must a missing netlist.
revb-flags-bad:
	@mkdir -p $(REVB_DIR)
	python3 tests/revb/break_flags.py $(REVB_NETLIST) $(REVB_DIR)/flags_bad
	@if python3 scripts/revb_flags.py $(REVB_DIR)/flags_bad/clock.v > $(REVB_DIR)/flags_clock.log 2>&1; then \
	    echo "revb-flags-bad: the check passed a flag register on the wrong clock"; exit 1; fi
	@grep -q 'is clocked from u_ring.u_chain.u_chain_gate' $(REVB_DIR)/flags_clock.log || \
	    { echo "revb-flags-bad: the wrong clock was not reported"; exit 1; }
	@if python3 scripts/revb_flags.py $(REVB_DIR)/flags_bad/reset.v > $(REVB_DIR)/flags_reset.log 2>&1; then \
	    echo "revb-flags-bad: the check passed a flag without its reset"; exit 1; fi
	@grep -q 'reset comes from .*, expected core_reset_n' $(REVB_DIR)/flags_reset.log || \
	    { echo "revb-flags-bad: the missing reset was not reported"; exit 1; }
	@if python3 scripts/revb_flags.py $(REVA_NETLIST) > $(REVB_DIR)/flags_reva.log 2>&1; then \
	    echo "revb-flags-bad: the check passed revision A's netlist"; exit 1; fi
	@grep -q 'FAIL 3 of 3 status items differ' $(REVB_DIR)/flags_reva.log || \
	    { echo "revb-flags-bad: revision A's status items were not all reported"; exit 1; }
	@if python3 scripts/revb_flags.py $(REVB_DIR)/missing.v > $(REVB_DIR)/flags_missing.log 2>&1; then \
	    echo "revb-flags-bad: the check passed without a netlist"; exit 1; fi
	@grep FAIL $(REVB_DIR)/flags_clock.log $(REVB_DIR)/flags_reset.log $(REVB_DIR)/flags_reva.log $(REVB_DIR)/flags_missing.log
	@echo "revb-flags-bad: the wrong clock, the missing reset, revision A and the missing netlist were caught"

# The except list of revision B's [frozen] table against the spare
# flops whose clock net the ECO changed
FROZEN_CONFIG ?= signoff/longbill_tf_revb.toml

.PHONY: frozen-except frozen-except-bad

frozen-except:
	$(call need,python3)
	python3 scripts/frozen_except.py $(FROZEN_CONFIG) $(REVA_NETLIST) $(REVB_NETLIST)

# A pattern over every spare flop, an unused spare on a reclocked flop's
# clock, revision A's netlist as revision B and a missing netlist must
# each fail.
frozen-except-bad:
	@mkdir -p $(REVB_DIR)/frozen_bad
	python3 tests/revb/break_frozen.py $(FROZEN_CONFIG) $(REVB_NETLIST) $(REVB_DIR)/frozen_bad
	@if python3 scripts/frozen_except.py $(REVB_DIR)/frozen_bad/wide.toml $(REVA_NETLIST) $(REVB_NETLIST) \
	    > $(REVB_DIR)/frozen_wide.log 2>&1; then \
	    echo "frozen-except-bad: the check passed a pattern over every spare flop"; exit 1; fi
	@grep -q 'FAIL except entry spare_\*_sdfrbpq_1 is a pattern' $(REVB_DIR)/frozen_wide.log || \
	    { echo "frozen-except-bad: the pattern was not reported"; exit 1; }
	@if python3 scripts/frozen_except.py $(FROZEN_CONFIG) $(REVA_NETLIST) $(REVB_DIR)/frozen_bad/moved.v \
	    > $(REVB_DIR)/frozen_moved.log 2>&1; then \
	    echo "frozen-except-bad: the check passed an unused spare on a new clock"; exit 1; fi
	@grep -q 'FAIL spare_.* moved from clock net .* but is not excepted' $(REVB_DIR)/frozen_moved.log || \
	    { echo "frozen-except-bad: the moved spare was not reported"; exit 1; }
	@if python3 scripts/frozen_except.py $(FROZEN_CONFIG) $(REVA_NETLIST) $(REVA_NETLIST) \
	    > $(REVB_DIR)/frozen_reva.log 2>&1; then \
	    echo "frozen-except-bad: the check passed revision A's netlist as revision B"; exit 1; fi
	@grep -q 'FAIL except entry .* is not a spare flip-flop with a new clock net' $(REVB_DIR)/frozen_reva.log || \
	    { echo "frozen-except-bad: the excepted names were not reported"; exit 1; }
	@if python3 scripts/frozen_except.py $(FROZEN_CONFIG) $(REVA_NETLIST) $(REVB_DIR)/missing.v \
	    > $(REVB_DIR)/frozen_missing.log 2>&1; then \
	    echo "frozen-except-bad: the check passed without a netlist"; exit 1; fi
	@grep FAIL $(REVB_DIR)/frozen_wide.log $(REVB_DIR)/frozen_moved.log $(REVB_DIR)/frozen_reva.log $(REVB_DIR)/frozen_missing.log
	@echo "frozen-except-bad: the pattern, the moved spare, revision A and the missing netlist were caught"

# ------------------------------------------------------------------
# Survivor mutant proofs
# ------------------------------------------------------------------

# Each proof builds its mutated copy from rtl/ and runs SBY in a folder
# of its own, so make -j3 runs three at once.
MUTANT_DIR    := $(OUT)/mutants
MUTANT_PROOFS := count_16 top_invariants link_103 lane_103 lane_predict_time
MUTANT_BAD    := count_16_free lane_predict_time_free lane_late_time

# bank gates whose enables may be held at 1, and one that may not
MUTANT_OPEN     := arbiter_open occupancy_open write_open
MUTANT_OPEN_BAD := read_open

.PHONY: mutant-proofs mutant-proofs-bad $(addprefix proof-,$(MUTANT_PROOFS) $(MUTANT_BAD))
.PHONY: $(addprefix open-,$(MUTANT_OPEN) $(MUTANT_OPEN_BAD))

mutant-proofs: $(addprefix proof-,$(MUTANT_PROOFS)) $(addprefix open-,$(MUTANT_OPEN))

# Mutant 16 and the predict_time mutant without their assumptions, a
# predict_time loaded three edges late and the outer read gate held open
# must each give a counterexample, and a missing RTL file must stop the
# build of a mutant.
mutant-proofs-bad: $(addprefix proof-,$(MUTANT_BAD)) $(addprefix open-,$(MUTANT_OPEN_BAD))
	@mkdir -p $(MUTANT_DIR)
	@if python3 tests/mutants/mutate.py 103 --root $(MUTANT_DIR)/no_rtl --out $(MUTANT_DIR)/no_rtl_out \
	    > $(MUTANT_DIR)/missing.log 2>&1; then \
	    echo "mutant-proofs-bad: a mutant was built without its RTL"; exit 1; fi
	@grep FAIL $(MUTANT_DIR)/missing.log
	@echo "mutant-proofs-bad: the four counterexamples and the missing file were caught"

$(addprefix proof-,$(MUTANT_PROOFS) $(MUTANT_BAD)): proof-%:
	$(call need,sby)
	$(call need,yosys)
	@mkdir -p $(MUTANT_DIR)
	python3 tests/mutants/prove.py $* --out $(MUTANT_DIR) 2>&1 | tee $(MUTANT_DIR)/$*.log

$(addprefix open-,$(MUTANT_OPEN) $(MUTANT_OPEN_BAD)): open-%:
	$(call need,yosys)
	$(call need,yosys-abc)
	@mkdir -p $(MUTANT_DIR)
	python3 tests/equiv/gating_equiv.py --edit $* --out $(MUTANT_DIR) 2>&1 | tee $(MUTANT_DIR)/$*.log

# ------------------------------------------------------------------
# Gated units against the release
# ------------------------------------------------------------------

# Each unit with bank clock gates against its file in release 1.0.1,
# which had none, every output and register compared with scan_en low.
EQUIV_DIR   := $(OUT)/gating_equiv
EQUIV_UNITS := outer_binner inner_binner seed_issuer track_arbiter track_output
EQUIV_BAD   := send_close outer_entry bank_clear first_pair close_entry

.PHONY: gating-equiv gating-equiv-bad $(addprefix equiv-,$(EQUIV_UNITS) $(EQUIV_BAD))

gating-equiv: $(addprefix equiv-,$(EQUIV_UNITS))

# one wrong enable in each unit must give a counterexample
gating-equiv-bad: $(addprefix equiv-,$(EQUIV_BAD))
	@echo "gating-equiv-bad: the five wrong enables were caught"

$(addprefix equiv-,$(EQUIV_UNITS)): equiv-%:
	$(call need,yosys)
	$(call need,yosys-abc)
	@mkdir -p $(EQUIV_DIR)
	python3 tests/equiv/gating_equiv.py $* --out $(EQUIV_DIR) 2>&1 | tee $(EQUIV_DIR)/$*.log

$(addprefix equiv-,$(EQUIV_BAD)): equiv-%:
	$(call need,yosys)
	$(call need,yosys-abc)
	@mkdir -p $(EQUIV_DIR)
	python3 tests/equiv/gating_equiv.py --edit $* --out $(EQUIV_DIR) 2>&1 | tee $(EQUIV_DIR)/$*.log

# signoff's own checks of the sources, each run in a folder of its own
bench:
	signoff run signoff/longbill_tf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6

validate:
	signoff validate signoff/longbill_tf.toml
	signoff validate signoff/longbill_tf_revb.toml

early: $(OUT)/place.odb
	signoff run signoff/longbill_tf.toml --early $(OUT)/place.odb

# ------------------------------------------------------------------
# Measurements for the run records
# ------------------------------------------------------------------

# Global routes against detailed routes and extraction on the nets of
# the worst setup paths (or the nets of NET_LIST, one a line). Two
# sessions, because the estimate on the global routes needs groute.odb
# loaded and the timing needs the routed design.
GROUTE_ODB     ?= $(OUT)/groute.odb
ROUTE_ODB      ?= $(OUT)/route.odb
NET_SPEF       ?= build/signoff/full/parasitics/slow_1p08V_125C.spef
NET_LIST       ?=
NET_PATHS      ?= 100
NET_COUNT      ?= 20
NET_REPORT_DIR ?= $(OUT)/net_compare

NET_SETTINGS = GROUTE_ODB=$(GROUTE_ODB) ROUTE_ODB=$(ROUTE_ODB) NET_SPEF=$(NET_SPEF) NET_SDC=constraints/func.sdc \
    NET_LIST=$(NET_LIST) NET_PATHS=$(NET_PATHS) NET_COUNT=$(NET_COUNT)

.PHONY: net-compare net-compare-bad

net-compare:
	$(call need,openroad)
	@mkdir -p $(NET_REPORT_DIR)
	NET_STAGE=routed $(NET_SETTINGS) REPORT_DIR=$(NET_REPORT_DIR) \
	    $(OPENROAD) scripts/net_compare.tcl 2>&1 | tee $(NET_REPORT_DIR)/routed.log
	NET_STAGE=global $(NET_SETTINGS) REPORT_DIR=$(NET_REPORT_DIR) \
	    $(OPENROAD) scripts/net_compare.tcl 2>&1 | tee $(NET_REPORT_DIR)/global.log

# A missing SPEF, a listed net that the design lacks and a listed net
# that the SPEF lacks must each fail and be named.
net-compare-bad:
	@mkdir -p $(NET_REPORT_DIR)/bad
	@echo no_such_net > $(NET_REPORT_DIR)/bad/absent.txt
	@echo clk > $(NET_REPORT_DIR)/bad/clock.txt
	@printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "longbill_tf"' '*DATE "0"' '*VENDOR "none"' \
	    '*PROGRAM "none"' '*VERSION "0"' '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"' '*DIVIDER /' \
	    '*DELIMITER :' '*BUS_DELIMITER []' '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' \
	    '*PORTS' 'frame_mark I' '' '*D_NET frame_mark 0.001' '*CONN' '*P frame_mark I' '*CAP' '1 frame_mark 0.001' \
	    '*END' > $(NET_REPORT_DIR)/bad/one_net.spef
	@if NET_STAGE=routed $(NET_SETTINGS) NET_SPEF=$(NET_REPORT_DIR)/bad/missing.spef REPORT_DIR=$(NET_REPORT_DIR)/bad \
	    $(OPENROAD) scripts/net_compare.tcl > $(NET_REPORT_DIR)/bad/missing.log 2>&1; then \
	    echo "net-compare-bad: the measurement ran without a SPEF"; exit 1; fi
	@grep -q 'FAIL can.t read NET_SPEF' $(NET_REPORT_DIR)/bad/missing.log || { echo "net-compare-bad: missing SPEF not named"; exit 1; }
	@if NET_STAGE=routed $(NET_SETTINGS) NET_LIST=$(NET_REPORT_DIR)/bad/absent.txt REPORT_DIR=$(NET_REPORT_DIR)/bad \
	    $(OPENROAD) scripts/net_compare.tcl > $(NET_REPORT_DIR)/bad/absent.log 2>&1; then \
	    echo "net-compare-bad: the measurement skipped an unknown net"; exit 1; fi
	@grep -q 'FAIL net no_such_net of NET_LIST is not in' $(NET_REPORT_DIR)/bad/absent.log || { echo "net-compare-bad: unknown net not named"; exit 1; }
	@if NET_STAGE=routed $(NET_SETTINGS) NET_LIST=$(NET_REPORT_DIR)/bad/clock.txt NET_SPEF=$(NET_REPORT_DIR)/bad/one_net.spef \
	    REPORT_DIR=$(NET_REPORT_DIR)/bad $(OPENROAD) scripts/net_compare.tcl > $(NET_REPORT_DIR)/bad/unparsed.log 2>&1; then \
	    echo "net-compare-bad: the measurement skipped a net without parasitics"; exit 1; fi
	@grep -q 'FAIL net clk has no \*D_NET' $(NET_REPORT_DIR)/bad/unparsed.log || { echo "net-compare-bad: net without parasitics not named"; exit 1; }
	@grep -h FAIL $(NET_REPORT_DIR)/bad/missing.log $(NET_REPORT_DIR)/bad/absent.log $(NET_REPORT_DIR)/bad/unparsed.log
	@echo "net-compare-bad: the missing SPEF, the unknown net and the net without parasitics were caught"

# ------------------------------------------------------------------
# Revision B sources
# ------------------------------------------------------------------

# Revision B is revision A's RTL with eco/rtl_revb.patch applied to a
# copy. Its design description names the copy and the revision B cases.
REVB       := $(OUT)/revb
REVB_PATCH := eco/rtl_revb.patch

.PHONY: revb-sources revb-sources-bad revb-cases revb-cases-bad revb-bench revb-mutants

revb-sources:
	eco/apply_patch.sh $(REVB_PATCH) rtl $(REVB)
	python3 eco/revb_design.py --rtl $(REVB)/rtl --out $(REVB)/design.json

# The patch must fail on a copy of the RTL in which a patched line has
# moved and another has changed, and on a missing patch.
revb-sources-bad:
	@mkdir -p $(REVB)_bad
	rm -rf $(REVB)_bad/rtl && cp -r rtl $(REVB)_bad/rtl
	sed -i 's/4.hA;/4'"'"'hC;/' $(REVB)_bad/rtl/ring_chain.sv
	sed -i '0,/^module/s//\n\nmodule/' $(REVB)_bad/rtl/track_arbiter.sv
	@if eco/apply_patch.sh $(REVB_PATCH) $(REVB)_bad/rtl $(REVB)_bad/out > $(REVB)_bad/changed.log 2>&1; then \
	    echo "revb-sources-bad: the patch applied to changed sources"; exit 1; fi
	@grep -q 'FAIL .* does not apply' $(REVB)_bad/changed.log || { echo "revb-sources-bad: rejected hunk not reported"; exit 1; }
	rm -rf $(REVB)_bad/rtl && cp -r rtl $(REVB)_bad/rtl
	sed -i '0,/^module/s//\n\nmodule/' $(REVB)_bad/rtl/track_arbiter.sv
	@if eco/apply_patch.sh $(REVB_PATCH) $(REVB)_bad/rtl $(REVB)_bad/out > $(REVB)_bad/moved.log 2>&1; then \
	    echo "revb-sources-bad: the patch applied to moved sources"; exit 1; fi
	@grep -q 'FAIL .* only with offsets' $(REVB)_bad/moved.log || { echo "revb-sources-bad: offset not reported"; exit 1; }
	@if eco/apply_patch.sh $(REVB)_bad/missing.patch rtl $(REVB)_bad/out > $(REVB)_bad/missing.log 2>&1; then \
	    echo "revb-sources-bad: the script passed without a patch"; exit 1; fi
	@mkdir -p $(REVB)_bad/empty
	@if python3 eco/revb_design.py --rtl $(REVB)_bad/empty --out $(REVB)_bad/design.json > $(REVB)_bad/design.log 2>&1; then \
	    echo "revb-sources-bad: a design description without patched files was written"; exit 1; fi
	@grep FAIL $(REVB)_bad/changed.log $(REVB)_bad/moved.log $(REVB)_bad/missing.log $(REVB)_bad/design.log
	@echo "revb-sources-bad: the changed, the moved and the missing inputs were caught"

# The case generator's revision B checks must reject a wrong plan.
revb-cases-bad:
	python3 tests/revb/break_checks.py

# expected results of both revisions from the same stimulus
revb-cases:
	python3 model/make_cases.py --revision B

revb-bench: revb-sources
	signoff run signoff/longbill_tf_revb.toml --only design,bench --out build/signoff/revb_bench -j $(THREADS)

revb-mutants: revb-sources
	signoff run signoff/longbill_tf_revb.toml --only mutants --out build/signoff/revb_mutants -j $(THREADS)

# ------------------------------------------------------------------
# Revision B layout
# ------------------------------------------------------------------

# Revision B is made by the metal-only ECO on revision A's final
# database. Its synthesis is not placed: it is the reference that
# sign-off's equivalence check holds the ECO's netlist to.
REVB_OUT  := build/longbill_tf_revb
REVB_LOGS := $(REVB_OUT)/logs
REVB_SPEF := build/signoff/revb/parasitics/slow_1p08V_125C.spef

# Private, so that revision A's stages built on the way keep their logs.
$(REVB_OUT)/%: private LOGS = $(REVB_LOGS)

.PHONY: revb revb-synth revb-views revb-checks revb-checks-bad reset-x-revision-bad

# The patched RTL list is known only once revb-sources has run, so the
# shell expands it when the stamp is written.
$(REVB_OUT)/synth.stamp: revb-sources FORCE
	$(call stamp,$@,$(REVB)/design.json $(REVB)/rtl/*.sv flow/synth.tcl)

$(REVB_OUT)/synth.v: $(REVB_OUT)/synth.stamp
	$(call run,synth,DESIGN_JSON=$(REVB)/design.json OUT_DIR=$(REVB_OUT) $(YOSYS) flow/synth.tcl)

# eco/revb_eco.tcl and the routing settings that it shares with the
# route stage
$(REVB_OUT)/eco.stamp: $(OUT)/final.odb FORCE
	$(call stamp,$@,$< eco/revb_eco.tcl flow/cut_spacing.tcl flow/corners.tcl)

# The ECO writes into its report folder, and its database and DEF move
# up only after a clean exit. A failed ECO then leaves no final.odb that
# the next make would take as built.
$(REVB_OUT)/final.odb: $(REVB_OUT)/eco.stamp
	@mkdir -p $(REVB_OUT)/eco
	@rm -f $(REVB_OUT)/eco/final.odb $(REVB_OUT)/eco/final.def
	$(call run,eco,ECO_IN=$(OUT)/final.odb ECO_OUT=$(REVB_OUT)/eco/final.odb ECO_DEF=$(REVB_OUT)/eco/final.def \
	    REPORT_DIR=$(REVB_OUT)/eco THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	    openroad -no_init -threads $(THREADS) -exit eco/revb_eco.tcl)
	mv $(REVB_OUT)/eco/final.def $(REVB_OUT)/final.def
	mv $(REVB_OUT)/eco/final.odb $@

$(REVB_OUT)/final.v: $(REVB_OUT)/final.odb
	$(call run,netlist,OUT_DIR=$(REVB_OUT) $(OPENROAD) flow/netlist.tcl)

$(REVB_OUT)/final.gds: $(REVB_OUT)/final.odb
	$(call run,gds,klayout -b -r flow/stream_gds.py -rd def_file=$(REVB_OUT)/final.def -rd gds_file=$@)

# views as revision A's, one session a corner
$(REVB_OUT)/views.stamp: $(REVB_OUT)/final.odb FORCE
	$(call stamp,$@,$< flow/views.tcl constraints/func.sdc constraints/shift.sdc)

$(REVB_OUT)/views/longbill_tf_slow.lib: $(REVB_OUT)/views.stamp
	$(call run,views_slow,OUT_DIR=$(REVB_OUT) CORNER=slow MODE=func $(OPENROAD) flow/views.tcl)

$(REVB_OUT)/views/longbill_tf_fast.lib: $(REVB_OUT)/views.stamp
	$(call run,views_fast,OUT_DIR=$(REVB_OUT) CORNER=fast MODE=func $(OPENROAD) flow/views.tcl)

$(REVB_OUT)/views/longbill_tf_typ.lib: $(REVB_OUT)/views.stamp
	$(call run,views_typ,OUT_DIR=$(REVB_OUT) CORNER=typ MODE=func $(OPENROAD) flow/views.tcl)

$(REVB_OUT)/views/longbill_tf_shift.sdc: $(REVB_OUT)/views/longbill_tf_slow.lib
	$(call run,views_shift,OUT_DIR=$(REVB_OUT) CORNER=slow MODE=shift $(OPENROAD) flow/views.tcl)

REVB_VIEWS := $(addprefix $(REVB_OUT)/views/,longbill_tf_slow.lib longbill_tf_typ.lib longbill_tf_fast.lib longbill_tf_shift.sdc)

revb-synth: $(REVB_OUT)/synth.v
revb-views: $(REVB_VIEWS)
revb:       $(REVB_OUT)/synth.v $(REVB_OUT)/final.odb $(REVB_OUT)/final.v $(REVB_OUT)/final.gds $(REVB_VIEWS)

# Revision A's own checks on revision B's files, in a folder of their
# own, with the base-layer XOR against revision A, the share cones and
# the frozen except list. The floorplan is revision A's, which the ECO does not touch. The
# reserve reads the slow SPEF of revision B's sign-off run.
CHECK_JOBS ?= 4

REVB_CHECK_FILES = OWN=$(REVB_OUT)/own \
    SCAN_NETLIST=$(REVB_OUT)/final.v SCAN_ODB=$(REVB_OUT)/final.odb \
    RESET_NETLISTS="$(REVB_OUT)/synth.v $(REVB_OUT)/final.v" RESET_REVISION=B \
    SPARES_ODB=$(REVB_OUT)/final.odb \
    FLOORPLAN_ODB=$(OUT)/floorplan.odb FINAL_ODB=$(REVB_OUT)/final.odb \
    SKEW_ODB=$(REVB_OUT)/final.odb \
    TM2_GDS=$(REVB_OUT)/final.gds \
    RESERVE_ODB=$(REVB_OUT)/final.odb RESERVE_SPEF=$(REVB_SPEF) \
    NET_PARTS_ODB=$(REVB_OUT)/final.odb \
    REVA_GDS=$(OUT)/final.gds REVB_GDS=$(REVB_OUT)/final.gds \
    REVB_NETLIST=$(REVB_OUT)/final.v REVA_NETLIST=$(OUT)/final.v REVB_DIR=$(REVB_OUT)/own/cones

revb-checks:
	$(MAKE) -k -j $(CHECK_JOBS) $(OWN_CHECKS) base-layer-xor revb-cones frozen-except $(REVB_CHECK_FILES)

# the bad-input tests of the checks that only revision B runs
revb-checks-bad:
	$(MAKE) -k -j $(CHECK_JOBS) base-layer-xor-bad revb-cones-bad frozen-except-bad reset-x-revision-bad $(REVB_CHECK_FILES)

# Revision A's synthesized netlist read as revision B must fail on the
# revision field of its status word.
reset-x-revision-bad:
	@mkdir -p $(OWN)/reset_x_revision_bad
	@if python3 scripts/reset_x.py --netlist $(OUT)/synth.v --revision B --out $(OWN)/reset_x_revision_bad \
	    > $(OWN)/reset_x_revision_bad.log 2>&1; then \
	    echo "reset-x-revision-bad: the check passed revision A's netlist as revision B"; exit 1; fi
	@grep -q 'no revision b status' $(OWN)/reset_x_revision_bad.log || \
	    { echo "reset-x-revision-bad: the revision field was not reported"; exit 1; }
	@grep FAIL $(OWN)/reset_x_revision_bad.log
	@echo "reset-x-revision-bad: revision A's status word was refused as revision B"

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# A clean build of every stage, then two branches side by side. The
# first is revision A's whole sign-off run, which writes its figures to
# runs/signoff.csv for the next run to be compared with, then the
# project's own checks and their bad-input tests. The second builds
# revision B by the ECO on revision A's final database, with its own
# sign-off run and checks. Every check runs even when an earlier one
# fails, and any failure fails the target. The two sign-off runs take
# turns under one lock, because side by side their DRC and LVS runs
# outgrew the machine's 47 GB and revision B's run was killed (run r36).
SIGNOFF_JOBS   ?= 7
SIGNOFF_LOCK   := build/signoff/run.lock
SIGNOFF_CHECKS := check check-place timing $(OWN_CHECKS) spare-references accounting accounting-bad compare-builds-bad check-bad check-place-bad fences-bad postroute-bad fanout-bad $(OWN_CHECKS_BAD)

# Each step notes its failure in SIGNOFF_FAILED and the last line fails
# the target. The sign-off runs stand on lines without $(MAKE), because
# make -n executes every line that names it, and would then run both
# sign-off runs and record their figures.
SIGNOFF_FAILED := build/signoff/failed.txt

# The machine's memory in use is logged every 15 s while make signoff
# runs, and each step logs its start and end (build/signoff/steps.log),
# so that the record can give each step's time and peak.
SIGNOFF_STEPS  := build/signoff/steps.log
step_mark       = echo "$$(date +%s) $(1) $(2)" >> $(SIGNOFF_STEPS)

signoff:
	$(MAKE) clean
	@rm -rf build/signoff && mkdir -p build/signoff
	@make_pid=$$PPID; ( while kill -0 $$make_pid 2> /dev/null; do \
	    echo "$$(date +%s) $$(awk '/^MemTotal/ {total = $$2} /^MemAvailable/ {free = $$2} END {print int((total - free) / 1024)}' /proc/meminfo)"; \
	    sleep 15; done > build/signoff/memory.log ) &
	@$(call step_mark,start,flow)
	$(MAKE) final views
	@$(call step_mark,end,flow)
	$(MAKE) -j 2 signoff-revision-a signoff-revision-b
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL in"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

signoff-revision-a:
	flock $(SIGNOFF_LOCK) sh -c '$(call step_mark,start,signoff-a); /usr/bin/time -f %M -o build/signoff/full.peak signoff run signoff/longbill_tf.toml --record --out build/signoff/full -j $(SIGNOFF_JOBS) > build/signoff/full.log 2>&1; status=$$?; $(call step_mark,end,signoff-a); exit $$status' || echo "sign-off run of revision A" >> $(SIGNOFF_FAILED)
	@tail -3 build/signoff/full.log
	@$(call step_mark,start,checks-a)
	$(MAKE) -k -j 4 $(SIGNOFF_CHECKS) || echo "own checks of revision A" >> $(SIGNOFF_FAILED)
	@$(call step_mark,end,checks-a)

signoff-revision-b:
	@$(call step_mark,start,revb)
	$(MAKE) revb || echo "revision B layout" >> $(SIGNOFF_FAILED)
	@$(call step_mark,end,revb)
	flock $(SIGNOFF_LOCK) sh -c '$(call step_mark,start,signoff-b); /usr/bin/time -f %M -o build/signoff/revb.peak signoff run signoff/longbill_tf_revb.toml --record --out build/signoff/revb -j $(SIGNOFF_JOBS) > build/signoff/revb.log 2>&1; status=$$?; $(call step_mark,end,signoff-b); exit $$status' || echo "sign-off run of revision B" >> $(SIGNOFF_FAILED)
	@tail -3 build/signoff/revb.log
	@$(call step_mark,start,checks-b)
	$(MAKE) revb-checks || echo "own checks of revision B" >> $(SIGNOFF_FAILED)
	$(MAKE) revb-checks-bad || echo "bad-input tests of revision B's checks" >> $(SIGNOFF_FAILED)
	@$(call step_mark,end,checks-b)

CI_TARGETS := validate bench revb-sources-bad revb-cases-bad revb-bench compare-builds-bad accounting-bad check-place check-place-bad check check-bad fences-bad timing early

ci: $(CI_TARGETS)

ci-targets:
	@echo $(CI_TARGETS)

clean:
	rm -rf $(OUT) $(REVB_OUT)
