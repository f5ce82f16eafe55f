# HAND-OFF VIEWS AND THEIR CHECKS
# Built from the final database under $(RESULTS). The small views (LEF,
# Liberty, SDC) are copied into handoff/ by handoff-update; netlists, SPEF,
# GDS and pictures stay in $(HANDOFF_OUT).

HANDOFF_OUT     ?= $(WORK)/handoff
HANDOFF_THREADS ?= 2
SIGNOFF_OUT     ?= $(WORK)/signoff
HANDOFF_VOLTS   ?= 0.7

HANDOFF_ODB   := $(RESULTS)/6_final.odb
HANDOFF_LOGS  := $(HANDOFF_OUT)/logs
HANDOFF_CHECK := $(HANDOFF_OUT)/checks
HANDOFF_PICS  := $(HANDOFF_OUT)/pictures
HANDOFF_TECH  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_TOOLS := flow/handoff/corners.tcl

HANDOFF_LEF      := $(HANDOFF_OUT)/kiensa_rde.lef
HANDOFF_LIBS     := $(foreach corner,slow fast,$(HANDOFF_OUT)/kiensa_rde_$(corner).lib $(HANDOFF_OUT)/kiensa_rde_$(corner)_early.lib)
HANDOFF_SDCS     := $(HANDOFF_OUT)/kiensa_rde_func.sdc $(HANDOFF_OUT)/kiensa_rde_shift.sdc
HANDOFF_SPEFS    := $(HANDOFF_OUT)/kiensa_rde_slow.spef $(HANDOFF_OUT)/kiensa_rde_fast.spef
HANDOFF_NETLIST  := $(HANDOFF_OUT)/kiensa_rde.v
HANDOFF_PHYSICAL := $(HANDOFF_OUT)/kiensa_rde_physical.v
HANDOFF_GDS      := $(HANDOFF_OUT)/kiensa_rde.gds
HANDOFF_PINS     := $(HANDOFF_OUT)/pins_ingress.tsv $(HANDOFF_OUT)/pins_egress.tsv
HANDOFF_PICTURES := $(HANDOFF_PICS)/corner_pll.png $(HANDOFF_PICS)/layout_all.png $(HANDOFF_PICS)/clock_tree.png
HANDOFF_COMMITTED := $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

HANDOFF_CHECKS := handoff-check-lef handoff-check-model handoff-check-netlist \
  handoff-check-constraints handoff-check-pins

# One OpenROAD session: $(1) script, $(2) log name, $(3) settings.
define handoff_openroad
	@mkdir -p $(HANDOFF_LOGS)
	env $(3) openroad -no_splash -exit -threads $(HANDOFF_THREADS) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(2).log >&2; exit 1; }
endef

.PHONY: handoff handoff-views handoff-checks handoff-update handoff-cases handoff-drop-maps $(HANDOFF_CHECKS)

# Every check runs even when one before it fails, and the target fails if any did.
HANDOFF_MAKE = $(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST))

handoff: handoff-views
	$(HANDOFF_MAKE) $(HANDOFF_CHECKS)

handoff-views: $(HANDOFF_COMMITTED) $(HANDOFF_SPEFS) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) \
  $(HANDOFF_GDS) $(HANDOFF_PINS) $(HANDOFF_PICTURES)

handoff-checks:
	$(HANDOFF_MAKE) $(HANDOFF_CHECKS)

# Committed views and pictures, to be renewed from the database that signs off.
handoff-update: $(HANDOFF_COMMITTED) $(HANDOFF_PICTURES)
	mkdir -p handoff/pictures
	cp $(HANDOFF_COMMITTED) handoff/
	cp $(HANDOFF_PICTURES) handoff/pictures/

# ABSTRACT
$(HANDOFF_LEF): $(HANDOFF_ODB) flow/handoff/write_lef.tcl flow/handoff/abstract_lef.py $(HANDOFF_TOOLS)
	$(call handoff_openroad,flow/handoff/write_lef.tcl,lef,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF_RAW=$@.raw)
	$(PYTHON_EXE) flow/handoff/abstract_lef.py $@.raw $(HANDOFF_TECH) $@.tmp
	mv $@.tmp $@

# PARASITICS, one file per corner from one set of extraction rules
$(HANDOFF_OUT)/kiensa_rde_%.spef: $(HANDOFF_ODB) flow/handoff/write_spef.tcl $(HANDOFF_TOOLS)
	$(call handoff_openroad,flow/handoff/write_spef.tcl,spef_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF_OUT=$@.tmp)
	mv $@.tmp $@

# INTEGRATION CONSTRAINTS
$(HANDOFF_OUT)/kiensa_rde_%.sdc: flow/sdc/kiensa_rde_%.sdc $(HANDOFF_ODB) $(HANDOFF_SPEFS) flow/handoff/write_sdc.tcl $(HANDOFF_TOOLS)
	$(call handoff_openroad,flow/handoff/write_sdc.tcl,sdc_$*,HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF_SLOW=$(HANDOFF_OUT)/kiensa_rde_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_OUT)/kiensa_rde_fast.spef \
	  HANDOFF_MODE=$* HANDOFF_SDC=$@.tmp)
	mv $@.tmp $@

# TIMING MODELS, one session per corner with only that corner's Liberty:
# the late model for read_liberty -max and the early one for -min, with the
# flat database's figures beside write_timing_model's model.
$(HANDOFF_OUT)/kiensa_rde_%.lib $(HANDOFF_OUT)/kiensa_rde_%_early.lib: $(HANDOFF_OUT)/kiensa_rde_%.spef \
  $(HANDOFF_OUT)/kiensa_rde_func.sdc flow/handoff/write_liberty.tcl flow/handoff/finish_liberty.py $(HANDOFF_TOOLS)
	$(call handoff_openroad,flow/handoff/write_liberty.tcl,lib_$*,HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/kiensa_rde_$*.spef HANDOFF_SDC=$(HANDOFF_OUT)/kiensa_rde_func.sdc \
	  HANDOFF_CORNER=$* HANDOFF_LIB_RAW=$(HANDOFF_OUT)/kiensa_rde_$*.lib.raw \
	  HANDOFF_FORWARD=$(HANDOFF_OUT)/kiensa_rde_$*.lib.forward HANDOFF_FLAT=$(HANDOFF_OUT)/kiensa_rde_$*.lib.flat)
	$(PYTHON_EXE) flow/handoff/finish_liberty.py $(HANDOFF_OUT)/kiensa_rde_$*.lib.raw \
	  $(HANDOFF_OUT)/kiensa_rde_$*.lib.forward $(HANDOFF_OUT)/kiensa_rde_$*.lib.flat $* \
	  $(HANDOFF_OUT)/kiensa_rde_$*.lib.tmp $(HANDOFF_OUT)/kiensa_rde_$*_early.lib.tmp
	mv $(HANDOFF_OUT)/kiensa_rde_$*_early.lib.tmp $(HANDOFF_OUT)/kiensa_rde_$*_early.lib
	mv $(HANDOFF_OUT)/kiensa_rde_$*.lib.tmp $(HANDOFF_OUT)/kiensa_rde_$*.lib

# NETLISTS, with and without taps, fill and decap
$(HANDOFF_PHYSICAL): $(HANDOFF_NETLIST)
$(HANDOFF_NETLIST): $(HANDOFF_ODB) flow/handoff/write_netlist.tcl $(HANDOFF_TOOLS)
	$(call handoff_openroad,flow/handoff/write_netlist.tcl,netlist,HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_NETLIST=$@ HANDOFF_NETLIST_PHYSICAL=$(HANDOFF_PHYSICAL))

$(HANDOFF_GDS): $(RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@

# PIN TABLES
$(word 2,$(HANDOFF_PINS)): $(word 1,$(HANDOFF_PINS))
$(word 1,$(HANDOFF_PINS)): $(HANDOFF_ODB) flow/handoff/pin_table.tcl $(HANDOFF_TOOLS)
	$(call handoff_openroad,flow/handoff/pin_table.tcl,pins,HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_INGRESS=$@ HANDOFF_EGRESS=$(word 2,$(HANDOFF_PINS)))

# PICTURES
$(HANDOFF_PICS)/corner.txt: $(HANDOFF_ODB) flow/handoff/picture_data.tcl $(HANDOFF_TOOLS)
	@mkdir -p $(HANDOFF_PICS)
	$(call handoff_openroad,flow/handoff/picture_data.tcl,picture_data,HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_CORNER_DATA=$@ HANDOFF_CLOCK_DATA=$(HANDOFF_PICS)/clock.txt)
$(HANDOFF_PICS)/clock.txt: $(HANDOFF_PICS)/corner.txt

$(HANDOFF_PICS)/corner_pll.png: $(HANDOFF_PICS)/corner.txt flow/handoff/picture_corner.py flow/handoff/render.py flow/power_sources.py
	$(PYTHON_EXE) flow/handoff/picture_corner.py $< $@

$(HANDOFF_PICS)/clock_tree.png: $(HANDOFF_PICS)/clock.txt flow/handoff/picture_clock.py flow/handoff/render.py
	$(PYTHON_EXE) flow/handoff/picture_clock.py $< $@

$(HANDOFF_PICS)/layout_all.png: $(HANDOFF_GDS) flow/handoff/picture_layout.py flow/handoff/render.py
	@mkdir -p $(HANDOFF_PICS)
	$(PYTHON_EXE) flow/handoff/picture_layout.py $< $@

# Drop maps from the sign-off ir check's voltage files, run after signoff.
handoff-drop-maps: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_PICS)
	$(PYTHON_EXE) flow/handoff/drop_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(HANDOFF_PICS)/drop_vdd.png \
	  --net VDD --nominal $(HANDOFF_VOLTS) --supply $(HANDOFF_VOLTS) --outline $(HANDOFF_LEF)
	$(PYTHON_EXE) flow/handoff/drop_map.py $(SIGNOFF_OUT)/ir/VDDA.voltage.csv $(HANDOFF_PICS)/drop_vdda.png \
	  --net VDDA --nominal $(HANDOFF_VOLTS) --supply $(HANDOFF_VOLTS) --outline $(HANDOFF_LEF)

# CHECKS
handoff-check-lef: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_CHECK)
	$(PYTHON_EXE) tests/handoff/check_lef.py --lef $(HANDOFF_LEF) --netlist $(RESULTS)/6_final.v \
	  --log $(HANDOFF_CHECK)/lef.log

handoff-check-model: $(HANDOFF_LIBS) $(HANDOFF_SPEFS)
	@status=0; \
	for corner in slow fast; do \
	  $(PYTHON_EXE) tests/handoff/check_model.py --lib $(HANDOFF_OUT)/kiensa_rde_$$corner.lib \
	    --early $(HANDOFF_OUT)/kiensa_rde_$${corner}_early.lib --corner $$corner --odb $(HANDOFF_ODB) \
	    --spef $(HANDOFF_OUT)/kiensa_rde_$$corner.spef --netlist $(RESULTS)/6_final.v \
	    --out $(HANDOFF_CHECK)/model_$$corner || status=1; \
	done; \
	exit $$status

handoff-check-netlist: $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL)
	@status=0; \
	for netlist in $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL); do \
	  $(PYTHON_EXE) tests/handoff/check_netlist.py $$netlist --out $(HANDOFF_CHECK)/$$(basename $$netlist .v) || status=1; \
	done; \
	exit $$status

handoff-check-constraints: $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
	@status=0; \
	for mode in func shift; do \
	  $(PYTHON_EXE) tests/handoff/check_constraints.py --netlist $(HANDOFF_NETLIST) \
	    --spef $(HANDOFF_OUT)/kiensa_rde_slow.spef --sdc $(HANDOFF_OUT)/kiensa_rde_$$mode.sdc \
	    --log $(HANDOFF_CHECK)/constraints_$$mode.log || status=1; \
	done; \
	exit $$status

handoff-check-pins: $(HANDOFF_PINS)
	$(PYTHON_EXE) tests/handoff/check_pin_order.py --ingress $(word 1,$(HANDOFF_PINS)) \
	  --egress $(word 2,$(HANDOFF_PINS)) --order flow/pin_order.tsv

# Each bad input must fail its check.
handoff-cases: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_PINS) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS)
	@mkdir -p $(HANDOFF_CHECK)/cases
	! $(PYTHON_EXE) tests/handoff/check_pin_order.py --ingress $(word 1,$(HANDOFF_PINS)) \
	  --egress $(word 2,$(HANDOFF_PINS)) --order tests/cases/pin_order_swapped.tsv
	! $(PYTHON_EXE) tests/handoff/check_lef.py --lef $(HANDOFF_LEF) --netlist tests/cases/kiensa_rde_extra_port.v \
	  --log $(HANDOFF_CHECK)/cases/lef.log
	! $(PYTHON_EXE) tests/handoff/check_netlist.py tests/cases/netlist_name_clash.v --out $(HANDOFF_CHECK)/cases/netlist
	! $(PYTHON_EXE) tests/handoff/check_constraints.py --netlist $(HANDOFF_NETLIST) \
	  --spef $(HANDOFF_OUT)/kiensa_rde_slow.spef --sdc tests/cases/sdc_unmatched.sdc \
	  --log $(HANDOFF_CHECK)/cases/constraints.log
	! $(PYTHON_EXE) tests/handoff/check_model.py --lib $(HANDOFF_OUT)/kiensa_rde_fast.lib \
	  --early $(HANDOFF_OUT)/kiensa_rde_fast_early.lib --corner slow --odb $(HANDOFF_ODB) \
	  --spef $(HANDOFF_OUT)/kiensa_rde_slow.spef --netlist $(RESULTS)/6_final.v --out $(HANDOFF_CHECK)/cases/model
	! $(PYTHON_EXE) tests/handoff/check_model.py --lib $(HANDOFF_OUT)/kiensa_rde_slow.lib \
	  --early $(HANDOFF_OUT)/kiensa_rde_slow.lib --corner slow --odb $(HANDOFF_ODB) \
	  --spef $(HANDOFF_OUT)/kiensa_rde_slow.spef --netlist $(RESULTS)/6_final.v --out $(HANDOFF_CHECK)/cases/model_late
	! $(PYTHON_EXE) flow/handoff/drop_map.py tests/cases/voltage_wrong_header.csv $(HANDOFF_CHECK)/cases/drop.png \
	  --net VDD --nominal $(HANDOFF_VOLTS) --supply $(HANDOFF_VOLTS) --outline $(HANDOFF_LEF)
	$(PYTHON_EXE) flow/handoff/drop_map.py tests/cases/vdd_voltage_synthetic.csv $(HANDOFF_CHECK)/cases/drop_synthetic.png \
	  --net VDD --nominal $(HANDOFF_VOLTS) --supply $(HANDOFF_VOLTS) --outline $(HANDOFF_LEF)
