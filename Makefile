LANES     ?= 1
NUM_CORES ?= 4
BUILD     ?= build/flow
PIN_CPUS  ?=
PYTHON_EXE ?= python3

FLOW_SDC    ?= flow/sdc/kiensa_rde_flow.sdc
SCAN_SWAP   ?= flow/scan/swap.tcl
SCAN_STITCH ?= flow/scan/stitch.tcl

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at OpenROAD-flow-scripts/flow)
endif

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

VARIANT := lanes$(LANES)
WORK    := $(abspath $(BUILD))
STAMPS  := $(WORK)/stamps/$(VARIANT)
RESULTS := $(WORK)/results/asap7/kiensa_rde/$(VARIANT)
LOGS    := $(WORK)/logs/asap7/kiensa_rde/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/kiensa_rde/$(VARIANT)

# CELL SETS
# The platform assigns DONT_USE_CELLS outright, so it is given on the
# command line. Synthesis maps logic and flops to LVT only, and without
# DFFHQx4 every flop becomes a DFFHQN that has an SDFH scan twin. RVT is
# there only as the constraints' port driver.
DONT_USE_KIT   := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7* *_ASAP7_75t_R
DONT_USE_SYNTH := $(DONT_USE_KIT) SDF* *_ASAP7_75t_SL
DONT_USE_PHYS  := $(DONT_USE_KIT)

ORFS_ARGS = -f $(FLOW_HOME)/Makefile --no-print-directory \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) LANES=$(LANES) \
  VERILOG_FILES='$(abspath $(RTL_FILES))' \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  KIENSA_SCAN_SWAP=$(abspath $(SCAN_SWAP)) \
  KIENSA_SCAN_STITCH=$(abspath $(SCAN_STITCH))

TASKSET := $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))
ORFS_SYNTH = $(TASKSET) $(MAKE) $(ORFS_ARGS) DESIGN_CONFIG=$(abspath flow/config.mk) \
  'DONT_USE_CELLS=$(DONT_USE_SYNTH)'
ORFS       = $(TASKSET) $(MAKE) $(ORFS_ARGS) DESIGN_CONFIG=$(abspath flow/config.mk) \
  'DONT_USE_CELLS=$(DONT_USE_PHYS)'

# From the clock tree on, the settings of flow/backend.mk are added, and the
# clock tree hook reads the flow SDC again after the tree is built.
ORFS_BACK  = $(TASKSET) $(MAKE) $(ORFS_ARGS) DESIGN_CONFIG=$(abspath flow/backend.mk) \
  'DONT_USE_CELLS=$(DONT_USE_PHYS)' KIENSA_SDC=$(abspath $(FLOW_SDC))

# STAGE INPUTS
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
VIEW_FILES  := views/kiensa_pll.lef views/kiensa_pll_ss.lib views/kiensa_pll_ff.lib
SYNTH_FILES := $(RTL_FILES) $(VIEW_FILES) $(FLOW_SDC) flow/config.mk flow/synth.tcl flow/setup.tcl
FLOOR_FILES := flow/pins.tcl flow/pin_order.tsv flow/floorplan.tcl flow/pdn.tcl $(SCAN_SWAP)
GPL_FILES   := flow/fanout.tcl flow/place.tcl $(SCAN_STITCH)
PLACE_FILES := flow/place_repair.tcl
ECO_SDC     := flow/sdc/kiensa_rde_eco.sdc
ECO_REPAIR_SDC := flow/sdc/kiensa_rde_eco_repair.sdc
ECO_FILES   := flow/eco.tcl flow/eco_round.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/clock_wires.tcl \
               flow/clock_lib.tcl $(ECO_SDC) $(ECO_REPAIR_SDC)
TOUCH_FILES := flow/eco_fix.tcl flow/eco_touch.tcl flow/eco_round.tcl flow/eco_lib.tcl flow/eco_extract.tcl \
               flow/clock_wires.tcl $(ECO_SDC) $(ECO_REPAIR_SDC)
SWAP_FILES  := flow/eco_swap.tcl flow/eco_lib.tcl $(ECO_SDC)
CTS_FILES   := flow/backend.mk flow/clock_build.tcl flow/clock_pre.tcl flow/clock_top.tcl flow/clock_local.tcl \
               flow/clock.tcl flow/clock_lib.tcl flow/clock_layers.tcl flow/clock_balance.tcl flow/clock_out.tcl \
               flow/clock_sram.tcl flow/scan/reorder.tcl flow/clock_repair.tcl flow/clock_rule.tcl
GRT_FILES   := flow/global_route.tcl flow/clock_layers.tcl
ROUTE_FILES := flow/clock_wires.tcl

# Stages are stamped with a hash of their files, their settings and the
# hash of the stage before, not with file dates, because the checkout is
# laid anew each session. A missing file changes the hash, and the stage
# then stops at its input check.
stage_hash = $(shell { cat $(1) 2>/dev/null; printf '%s\n' '$(2)'; } | sha256sum | cut -c1-16)

H_SYNTH := $(call stage_hash,$(SYNTH_FILES),$(LANES) $(DONT_USE_SYNTH))
H_FLOOR := $(call stage_hash,$(FLOOR_FILES),$(H_SYNTH) $(DONT_USE_PHYS))
H_GPL   := $(call stage_hash,$(GPL_FILES),$(H_FLOOR))
H_PLACE := $(call stage_hash,$(PLACE_FILES),$(H_GPL))
H_CTS   := $(call stage_hash,$(CTS_FILES),$(H_PLACE))
H_GRT   := $(call stage_hash,$(GRT_FILES),$(H_CTS))
H_ROUTE := $(call stage_hash,$(ROUTE_FILES),$(H_GRT))
H_ECO   := $(call stage_hash,$(ECO_FILES),$(H_ROUTE))
H_TOUCH := $(call stage_hash,$(TOUCH_FILES),$(H_ECO))
H_SWAP  := $(call stage_hash,$(SWAP_FILES),$(H_TOUCH))
H_FINAL := $(call stage_hash,,$(H_SWAP))

define check_inputs
	@for file in $(1); do \
	  if [ ! -f "$$file" ]; then echo "Missing flow input: $$file" >&2; exit 1; fi; \
	done
endef

# Drop the stamps of a stage and of every stage after it.
define restamp
	@mkdir -p $(STAMPS)
	@rm -f $(foreach stage,$(1),$(STAMPS)/$(stage).*)
endef

.PHONY: synth floorplan gpl place cts grt route eco eco-touch eco-swap final ci-place clean pin-order print-hashes

synth:     $(STAMPS)/synth.$(H_SYNTH)
floorplan: $(STAMPS)/floorplan.$(H_FLOOR)
gpl:       $(STAMPS)/gpl.$(H_GPL)
place:     $(STAMPS)/place.$(H_PLACE)
cts:       $(STAMPS)/cts.$(H_CTS)
grt:       $(STAMPS)/grt.$(H_GRT)
route:     $(STAMPS)/route.$(H_ROUTE)
eco:       $(STAMPS)/eco.$(H_ECO)
eco-touch: $(STAMPS)/eco_touch.$(H_TOUCH)
eco-swap:  $(STAMPS)/eco_swap.$(H_SWAP)
final:     $(STAMPS)/final.$(H_FINAL)

# SYNTHESIS
$(STAMPS)/synth.$(H_SYNTH):
	$(call check_inputs,$(SYNTH_FILES))
	@test -n "$(RTL_FILES)" || { echo "Missing flow input: rtl/*.sv" >&2; exit 1; }
	$(call restamp,synth floorplan gpl place cts grt route eco eco_touch eco_swap final)
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS_SYNTH) $(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# FLOORPLAN: die, pins, macros, taps and power grid
$(STAMPS)/floorplan.$(H_FLOOR): $(STAMPS)/synth.$(H_SYNTH)
	$(call check_inputs,$(FLOOR_FILES))
	$(call restamp,floorplan gpl place cts grt route eco eco_touch eco_swap final)
	rm -f $(RESULTS)/2_*
	$(ORFS) do-floorplan
	@touch $@

# GLOBAL PLACEMENT AND SCAN STITCHING
$(STAMPS)/gpl.$(H_GPL): $(STAMPS)/floorplan.$(H_FLOOR)
	$(call check_inputs,$(GPL_FILES))
	$(call restamp,gpl place cts grt route eco eco_touch eco_swap final)
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# REPAIR AND DETAILED PLACEMENT
$(STAMPS)/place.$(H_PLACE): $(STAMPS)/gpl.$(H_GPL)
	$(call check_inputs,$(PLACE_FILES))
	$(call restamp,place cts grt route eco eco_touch eco_swap final)
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  POST_DETAIL_PLACE_TCL=$(abspath flow/place_repair.tcl)
	@touch $@

# CLOCK TREES, in three sessions: the core clock's top level by script and
# the local trees by the tree builder; then a global route of the tree, the
# balance of its taps and gates, the reset synchronizer's lead, the
# forwarded clock, the SRAM clock points and the scan order on that route
# (4_2_cts_tree.odb); then setup and hold repair on the balanced tree and
# its route
$(STAMPS)/cts.$(H_CTS): $(STAMPS)/place.$(H_PLACE)
	$(call check_inputs,$(CTS_FILES) $(FLOW_SDC))
	$(call restamp,cts grt route eco eco_touch eco_swap final)
	rm -f $(RESULTS)/4_*
	$(ORFS_BACK) run RUN_SCRIPT=$(abspath flow/clock_build.tcl) RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS_BACK) run RUN_SCRIPT=$(abspath flow/clock_balance.tcl) RUN_LOG_NAME_STEM=4_2_cts_tree
	$(ORFS_BACK) run RUN_SCRIPT=$(abspath flow/clock_repair.tcl) RUN_LOG_NAME_STEM=4_3_cts_repair
	@touch $@

# GLOBAL ROUTE with repair and antenna repair
$(STAMPS)/grt.$(H_GRT): $(STAMPS)/cts.$(H_CTS)
	$(call check_inputs,$(GRT_FILES))
	$(call restamp,grt route eco eco_touch eco_swap final)
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS_BACK) run RUN_SCRIPT=$(abspath flow/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt
	@touch $@

# DETAILED ROUTE AND FILL
$(STAMPS)/route.$(H_ROUTE): $(STAMPS)/grt.$(H_GRT)
	$(call restamp,route eco eco_touch eco_swap final)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_5_* $(RESULTS)/5_route.*
	$(ORFS_BACK) do-5_2_route do-5_3_fillcell
	@touch $@

# ECO on the routed database, in three sessions: extraction of the
# detailed route and the report before repair; repair and a new route of
# the whole block; extraction of the result and the report after it. It reads
# 5_3_fillcell.odb, so it restarts from the detailed route, and its result
# goes to the touch-up below.
ORFS_ECO = $(ORFS_BACK) run KIENSA_ECO_SDC=$(abspath $(ECO_SDC)) KIENSA_ECO_REPAIR_SDC=$(abspath $(ECO_REPAIR_SDC))
$(STAMPS)/eco.$(H_ECO): $(STAMPS)/route.$(H_ROUTE)
	$(call check_inputs,$(ECO_FILES) $(FLOW_SDC) $(RESULTS)/5_3_fillcell.odb)
	$(call restamp,eco eco_touch eco_swap final)
	rm -f $(RESULTS)/5_4_* $(RESULTS)/5_5_* $(RESULTS)/5_route.*
	$(ORFS_ECO) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_before \
	  ECO_ODB=$(abspath $(RESULTS))/5_3_fillcell.odb ECO_SPEF=$(abspath $(RESULTS))/5_4_eco_before.spef \
	  ECO_STAGE=before
	$(ORFS_ECO) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ECO) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_after \
	  ECO_ODB=$(abspath $(RESULTS))/5_4_eco.odb ECO_SPEF=$(abspath $(RESULTS))/5_4_eco.spef \
	  ECO_STAGE=after ECO_VERDICT=$(abspath $(RESULTS))/5_4_eco_after.verdict
	@touch $@

# ECO FIX AND TOUCH-UP
# Run only when the verdict after the ECO round is not clean (setup below
# -10 ps, hold below zero, a slew or capacitance violator, or the core reset
# synchronizer more than 40 ps off the mean; eco_verdict in
# flow/eco_round.tcl). First the fix round: threshold-voltage swaps that
# move no wire, on the ECO round's database and extraction, minutes long
# (flow/eco_fix.tcl), with its own verdict. Where that verdict is clean, its
# database goes on with the ECO round's extraction, which the swaps leave
# exact. Otherwise the touch-up round repairs what misses or comes near a
# limit and routes the whole block again from the guides, over an hour
# (flow/eco_touch.tcl); its extraction and report reuse the ECO stage's
# session. The report is 5_5_eco_touch.rpt in every case, under a line that
# says which round made it; the column beside its figures is the one before
# the round. With a clean verdict after the ECO round its database,
# constraints and extraction are taken as they are. The result goes to the
# swaps below.
$(STAMPS)/eco_touch.$(H_TOUCH): $(STAMPS)/eco.$(H_ECO)
	$(call check_inputs,$(TOUCH_FILES) $(FLOW_SDC) $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.spef \
	  $(RESULTS)/5_4_eco_after.verdict)
	$(call restamp,eco_touch eco_swap final)
	rm -rf $(RESULTS)/5_5_* $(RESULTS)/5_6_* $(RESULTS)/5_route.* $(REPORTS)/eco_touch $(REPORTS)/eco_fix
	mkdir -p $(REPORTS)/eco_touch $(REPORTS)/eco_fix
	@verdict=$$(head -n 1 $(RESULTS)/5_4_eco_after.verdict); \
	case "$$verdict" in \
	  clean) echo "ECO round clean: no fix or touch-up round." ;; \
	  again) echo "ECO round leaves:"; tail -n +2 $(RESULTS)/5_4_eco_after.verdict ;; \
	  *) echo "Unparsed verdict in $(RESULTS)/5_4_eco_after.verdict: $$verdict" >&2; exit 1 ;; \
	esac
	if [ "$$(head -n 1 $(RESULTS)/5_4_eco_after.verdict)" = clean ]; then \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_5_eco_touch.odb; \
	  cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_5_eco_touch.sdc; \
	  cp $(RESULTS)/5_4_eco.spef $(RESULTS)/5_5_eco_touch.spef; \
	  { echo "No fix or touch-up round: the ECO round's verdict was clean. ECO round report follows."; \
	    cat $(REPORTS)/5_4_eco_after.rpt; } > $(REPORTS)/5_5_eco_touch.rpt; \
	  exit 0; \
	fi; \
	$(ORFS_ECO) RUN_SCRIPT=$(abspath flow/eco_fix.tcl) RUN_LOG_NAME_STEM=5_5_eco_fix \
	  REPORTS_DIR=$(REPORTS)/eco_fix ECO_VERDICT=$(abspath $(RESULTS))/5_5_eco_fix.verdict || exit 1; \
	verdict=$$(head -n 1 $(RESULTS)/5_5_eco_fix.verdict); \
	case "$$verdict" in \
	  clean) echo "Fix round clean: no touch-up round." ;; \
	  again) echo "Fix round leaves:"; tail -n +2 $(RESULTS)/5_5_eco_fix.verdict ;; \
	  *) echo "Unparsed verdict in $(RESULTS)/5_5_eco_fix.verdict: $$verdict" >&2; exit 1 ;; \
	esac; \
	mv $(REPORTS)/eco_fix/5_5_eco_fix.tsv $(REPORTS)/5_5_eco_fix.tsv; \
	if [ "$$verdict" = clean ]; then \
	  cp $(RESULTS)/5_5_eco_fix.odb $(RESULTS)/5_5_eco_touch.odb; \
	  cp $(RESULTS)/5_5_eco_fix.sdc $(RESULTS)/5_5_eco_touch.sdc; \
	  cp $(RESULTS)/5_4_eco.spef $(RESULTS)/5_5_eco_touch.spef; \
	  { echo "Fix round (swaps in $(REPORTS)/5_5_eco_fix.tsv), no touch-up round. Its report follows."; \
	    cat $(REPORTS)/eco_fix/5_4_eco_after.rpt; } > $(REPORTS)/5_5_eco_touch.rpt; \
	else \
	  $(ORFS_ECO) RUN_SCRIPT=$(abspath flow/eco_touch.tcl) RUN_LOG_NAME_STEM=5_5_eco_touch && \
	  $(ORFS_ECO) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_5_eco_touch_after \
	    ECO_ODB=$(abspath $(RESULTS))/5_5_eco_touch.odb ECO_SPEF=$(abspath $(RESULTS))/5_5_eco_touch.spef \
	    ECO_STAGE=after REPORTS_DIR=$(REPORTS)/eco_touch \
	    ECO_VERDICT=$(abspath $(RESULTS))/5_5_eco_touch_after.verdict && \
	  { echo "Touch-up round. Its report follows."; \
	    cat $(REPORTS)/eco_touch/5_4_eco_after.rpt; } > $(REPORTS)/5_5_eco_touch.rpt; \
	fi
	@touch $@

# ECO SWAPS
# Threshold-voltage swaps on the touch-up's routed database and its
# extraction, which they leave exact (flow/eco_swap.tcl). The report is
# 5_6_eco_swap.rpt, beside the figures before the swaps, and the swaps are
# listed in 5_6_eco_swap.tsv. The result becomes 5_route.odb, which the
# final stage reads.
$(STAMPS)/eco_swap.$(H_SWAP): $(STAMPS)/eco_touch.$(H_TOUCH)
	$(call check_inputs,$(SWAP_FILES) $(FLOW_SDC) $(RESULTS)/5_5_eco_touch.odb $(RESULTS)/5_5_eco_touch.spef)
	$(call restamp,eco_swap final)
	rm -rf $(RESULTS)/5_6_* $(RESULTS)/5_route.* $(REPORTS)/eco_swap
	mkdir -p $(REPORTS)/eco_swap
	$(ORFS_ECO) RUN_SCRIPT=$(abspath flow/eco_swap.tcl) RUN_LOG_NAME_STEM=5_6_eco_swap \
	  REPORTS_DIR=$(REPORTS)/eco_swap
	mv $(REPORTS)/eco_swap/5_4_eco_after.rpt $(REPORTS)/5_6_eco_swap.rpt
	mv $(REPORTS)/eco_swap/5_6_eco_swap.tsv $(REPORTS)/5_6_eco_swap.tsv
	cp $(RESULTS)/5_6_eco_swap.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_6_eco_swap.sdc $(RESULTS)/5_route.sdc
	@touch $@

# FINAL DATABASE, NETLIST, SPEF AND GDS
$(STAMPS)/final.$(H_FINAL): $(STAMPS)/eco_swap.$(H_SWAP)
	$(call restamp,final)
	rm -f $(RESULTS)/6_*
	$(ORFS_BACK) do-finish do-gds
	@touch $@

# CI GATE
# Global placement stops on unconstrained endpoints, illegal macros and
# unconnected supplies itself. The logs are searched here for constraints
# that matched no object, which the timer reports only as warnings.
ci-place: gpl
	@if grep -HnE "\[WARNING STA-[0-9]+\] .*(port|pin|net|instance|clock|cell) '[^']+' not found|no .* matched" \
	    $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log; then \
	  echo "Constraints match no object" >&2; exit 1; fi
	@grep -q 'Placement checks passed' $(LOGS)/3_3_place_gp.log || \
	  { echo "Placement checks did not run" >&2; exit 1; }
	@echo "ci-place passed for $(VARIANT)"

# Any ORFS target on this variant, without stamps (make orfs-gui_place).
orfs-%:
	$(ORFS_BACK) $*

pin-order:
	@mkdir -p $(WORK)
	$(PYTHON_EXE) flow/pin_order.py > $(WORK)/pin_order.tsv
	mv $(WORK)/pin_order.tsv flow/pin_order.tsv

print-hashes:
	@echo "synth $(H_SYNTH) floorplan $(H_FLOOR) gpl $(H_GPL) place $(H_PLACE) cts $(H_CTS) grt $(H_GRT) route $(H_ROUTE) eco $(H_ECO) eco_touch $(H_TOUCH) eco_swap $(H_SWAP) final $(H_FINAL)"

clean:
	rm -rf $(WORK)/stamps/$(VARIANT) $(WORK)/results/asap7/kiensa_rde/$(VARIANT) \
	  $(WORK)/logs/asap7/kiensa_rde/$(VARIANT) $(WORK)/reports/asap7/kiensa_rde/$(VARIANT) \
	  $(WORK)/objects/asap7/kiensa_rde/$(VARIANT)

# PROJECT CHECKS
.PHONY: check-floorplan latency xcheck scan-shift slvt clock-tree compare-arrivals vdda-drop check-cases

# The placed database against the floorplan and scan targets. CHECK_LEGAL=1
# also judges cell positions, which only a detailed placement makes legal.
check-floorplan:
	CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/3_3_place_gp.odb) CHECK_CONFIG=flow/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/floorplan/check_floorplan.tcl

latency:
	tests/latency/run.sh --lanes $(LANES) $(WORK)/latency

xcheck:
	tests/xcheck/run.sh $(WORK)/xcheck

scan-shift:
	$(PYTHON_EXE) tests/scan/shift_test.py --odb $(or $(SCAN_ODB),$(RESULTS)/3_place.odb) \
	  --chains $(or $(SCAN_CHAINS),$(RESULTS)/scan_chains.tsv) --out $(WORK)/scan_shift

slvt:
	SLVT_ODB=$(or $(SLVT_ODB),$(RESULTS)/3_place.odb) openroad -exit -no_init tests/slvt/slvt_share.tcl

clock-tree:
	CLOCK_ODB=$(or $(CLOCK_ODB),$(RESULTS)/6_final.odb) \
	  $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	  $(if $(CLOCK_GLOBAL_ROUTE),CLOCK_GLOBAL_ROUTE=$(CLOCK_GLOBAL_ROUTE)) \
	  $(if $(CLOCK_ARRIVALS),CLOCK_ARRIVALS=$(abspath $(CLOCK_ARRIVALS))) \
	  openroad -exit -no_init tests/clock/clock_tree.tcl

# The tree's arrivals on the global route estimate against the extracted
# final database, at the latest register (ARRIVALS_ESTIMATE and
# ARRIVALS_EXTRACTED from make clock-tree CLOCK_ARRIVALS=...).
compare-arrivals:
	$(PYTHON_EXE) tests/clock/compare_arrivals.py $(ARRIVALS_ESTIMATE) $(ARRIVALS_EXTRACTED)

vdda-drop:
	$(PYTHON_EXE) tests/power/vdda_drop.py $(or $(SIGNOFF_REPORT),$(WORK)/signoff/report.json)

# Each bad input must fail its check.
check-cases:
	! CLOCK_LIMITS=tests/cases/clock_tree_tight.tcl CLOCK_ODB=$(or $(CLOCK_ODB),$(RESULTS)/4_cts.odb) \
	  openroad -exit -no_init tests/clock/clock_tree.tcl
	! $(PYTHON_EXE) tests/power/vdda_drop.py tests/cases/vdda_drop_high.json
	! $(PYTHON_EXE) tests/power/vdda_drop.py tests/cases/ir_without_vdda.json
	! $(PYTHON_EXE) tests/clock/compare_arrivals.py tests/cases/arrivals_estimate.tsv \
	  tests/cases/arrivals_extracted_late.tsv

# SIGN-OFF
# The committed hand-off views are built first, since sign-off holds the
# committed ones to them. Then, side by side, every check of the sign-off
# command in both modes on the final database (SIGNOFF_JOBS jobs), the rest
# of the views and the project's own measurements on the same database
# (OWN_CORES threads each); then the VDDA drop, which reads the sign-off
# run's IR results, and the checks of the views. Every part runs even when
# one before it fails, and the target fails if any did. The sign-off
# configuration names the files under build/flow.
FINAL_ODB := $(RESULTS)/6_final.odb
OWN_CHECKS_DB := latency xcheck slvt clock-tree scan-shift check-floorplan
OWN_CHECKS := $(OWN_CHECKS_DB) vdda-drop
SIGNOFF_JOBS ?= $(NUM_CORES)
OWN_CORES ?= 2

.PHONY: signoff signoff-run own-checks own-checks-db
# SIGNOFF_ARGS adds options to the signoff run, such as --record.
SIGNOFF_ARGS ?=
signoff: final
	@test "$(WORK)" = "$(abspath build/flow)" || { echo "make signoff needs BUILD=build/flow" >&2; exit 1; }
	@status=0; \
	$(MAKE) -j4 $(HANDOFF_COMMITTED) || status=1; \
	$(MAKE) -k -j6 signoff-run handoff-views own-checks-db NUM_CORES=$(OWN_CORES) \
	  SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k vdda-drop handoff-checks || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/kiensa_rde.toml -j $(SIGNOFF_JOBS) --out $(WORK)/signoff $(SIGNOFF_ARGS)

own-checks: $(OWN_CHECKS)
own-checks-db: $(OWN_CHECKS_DB)

own-checks own-checks-db: SLVT_ODB = $(FINAL_ODB)
own-checks own-checks-db: CLOCK_ODB = $(FINAL_ODB)
own-checks own-checks-db: CLOCK_SPEF = $(RESULTS)/6_final.spef
own-checks own-checks-db: CHECK_ODB = $(FINAL_ODB)
own-checks own-checks-db: SCAN_ODB = $(FINAL_ODB)
own-checks own-checks-db: SCAN_CHAINS = $(RESULTS)/4_scan_chains.tsv
own-checks own-checks-db: export CHECK_LEGAL = 1

# HAND-OFF
include flow/handoff.mk

# TESTBENCH AT ANOTHER LANE COUNT
# The sign-off bench runs the RTL's default LANES only. This builds the same
# bench from a copy of the RTL with the default set to LANES, and runs every
# entry of its run list (BENCH_RUNS='+test=midsize' for some).
BENCH_RUNS ?=
.PHONY: bench-lanes
bench-lanes:
	tests/bench/lanes.sh --lanes $(LANES) $(WORK)/bench/$(VARIANT) $(BENCH_RUNS)
