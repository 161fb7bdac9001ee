# ----------------------------------------------------------------------------
# flow.mk    layout stages of erigeron_roi, rerun on content change
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

FLOW_WORK    ?= $(PROJECT_ROOT)/build/flow
# Thread counts are fixed here, not taken from the command line: the placer, the repairs and
# above all the detailed router give other results at another count, and the record check
# compares a rerun with the recorded figures. The detailed route and the ECO, which routes
# again, take 14 threads (35 GB at 12 threads in signoff-7); every other stage 8.
override FLOW_CORES  := 8
override ROUTE_CORES := 14
FLOW_VARIANT ?= base
override FLOW_WORK := $(abspath $(FLOW_WORK))

RESULTS      := $(FLOW_WORK)/results/asap7/erigeron_roi/$(FLOW_VARIANT)
REPORTS      := $(FLOW_WORK)/reports/asap7/erigeron_roi/$(FLOW_VARIANT)
LOGS         := $(FLOW_WORK)/logs/asap7/erigeron_roi/$(FLOW_VARIANT)
STAMPS       := $(FLOW_WORK)/stamps
OPENROAD     ?= openroad

PYTHON_EXE   ?= python3
VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))

# The platform overwrites DONT_USE_CELLS from the design configuration, so it is given on the
# command line. DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The stock targets of one stage have no order among themselves, so they must run one at a
# time even under make -j.
# FLOW_SCAN_ENABLE_FREE leaves scan_en free in the flow's timing, so that shift paths get hold
# repair. It is given to the flow's own commands only: sign-off reads the SDC without it.
ORFS = FLOW_SCAN_ENABLE_FREE=1 $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       FLOW_OUTLINE=$(FLOW_WORK)/outline.mk \
       NUM_CORES=$(FLOW_CORES) \
       VERILOG_FILES="$(VERILOG_FILES)" \
       DONT_USE_CELLS="$(DONT_USE_CELLS)"


# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Synthesis takes its clock period from config.mk, so the SDC is an input from the netlist's
# database on, which the outline stage writes.
SHARED_INPUTS    = $(FLOW_DIR)/setup.tcl $(PROJECT_ROOT)/constraints/func.sdc
SYNTH_INPUTS     = $(VERILOG_FILES)
OUTLINE_INPUTS   = $(SHARED_INPUTS) $(FLOW_DIR)/outline.tcl $(RESULTS)/1_2_yosys.v
FLOORPLAN_INPUTS = $(SHARED_INPUTS) $(FLOW_WORK)/outline.mk $(RESULTS)/1_synth.odb \
                   $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/macro_place.tcl
PDN_INPUTS       = $(SHARED_INPUTS) $(FLOW_DIR)/pdn.tcl $(RESULTS)/2_3_floorplan_tapcell.odb
PLACE_INPUTS     = $(SHARED_INPUTS) $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/place_connect.tcl $(RESULTS)/2_floorplan.odb
CTS_INPUTS       = $(SHARED_INPUTS) $(FLOW_DIR)/clock_pre.tcl $(FLOW_DIR)/clock_post.tcl $(FLOW_DIR)/grt_layers.tcl \
                   $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/port_skew.tcl $(FLOW_DIR)/clock_leaves.tcl \
                   $(RESULTS)/3_place.odb
GRT_INPUTS       = $(SHARED_INPUTS) $(FLOW_DIR)/grt_layers.tcl $(FLOW_DIR)/grt_post.tcl $(FLOW_DIR)/port_skew.tcl \
                   $(RESULTS)/4_cts.odb
ROUTE_INPUTS     = $(SHARED_INPUTS) $(RESULTS)/5_1_grt.odb
ECO_INPUTS       = $(SHARED_INPUTS) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_incremental.tcl $(FLOW_DIR)/port_skew.tcl \
                   $(FLOW_DIR)/grt_layers.tcl $(FLOW_DIR)/wire_rc.tcl $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_skew.tcl $(FLOW_DIR)/eco_routed.tcl \
                   $(RESULTS)/5_3_fillcell.odb
FINAL_INPUTS     = $(SHARED_INPUTS) $(FLOW_DIR)/final_pre.tcl $(RESULTS)/5_route.odb
VIEWS_INPUTS     = $(SHARED_INPUTS) $(PROJECT_ROOT)/constraints/shift.sdc $(FLOW_DIR)/views.tcl \
                   $(PROJECT_ROOT)/scripts/views_abstract.tcl $(PROJECT_ROOT)/scripts/pin_order.py \
                   $(PROJECT_ROOT)/scripts/views_readback.py $(PROJECT_ROOT)/design.json \
                   $(VIEWS_DATABASE) $(VIEWS_GDS)

# A key holds the hashes of a stage's inputs, of the settings in config.mk up to the section of
# the next stage (config.mk is ordered by stage), and of the settings given to ORFS here. It is
# rewritten only when they change, so its date moves only with content and make's date rules
# do the rest.
define write_key
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); \
	   awk '/^# $(2)$$/ { exit } { print }' $(FLOW_DIR)/config.mk | sha256sum; \
	   echo "$(VERILOG_FILES) | $(DONT_USE_CELLS) | $(FLOW_VARIANT)$(if $(3), | threads $(3))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

# Each stage's wall time and peak memory (the largest process's resident set, in kB, as
# getrusage gives it for waited children) go to stamps/STAGE.seconds and STAGE.kbytes.
MEASURE = python3 $(PROJECT_ROOT)/scripts/measure.py

define run_stage
	@echo "flow: running $(1)"
	@$(MEASURE) $(STAMPS)/$(1) env $(ORFS) $(if $(3),NUM_CORES=$(3)) $(2)
	@echo "flow: $(1) took $$(cat $(STAMPS)/$(1).seconds) s, peak $$(( $$(cat $(STAMPS)/$(1).kbytes) / 1048576 )) GB"
	@touch $@
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: flow-synth flow-floorplan flow-pdn flow-place flow-cts flow-grt flow-route flow-eco flow-final \
        flow-views FORCE
FORCE:

flow-synth:     $(STAMPS)/synth.done
flow-floorplan: $(STAMPS)/floorplan.done
flow-pdn:       $(STAMPS)/pdn.done
flow-place:     $(STAMPS)/place.done
flow-cts:       $(STAMPS)/cts.done
flow-grt:       $(STAMPS)/grt.done
flow-route:     $(STAMPS)/route.done
flow-eco:       $(STAMPS)/eco.done
flow-final:     $(STAMPS)/final.done
flow-views:     $(STAMPS)/views.done

$(STAMPS)/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS),Floorplan)
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(call run_stage,synth,do-yosys-canonicalize do-yosys)

$(STAMPS)/outline.key: $(STAMPS)/synth.done FORCE
	$(call write_key,$(OUTLINE_INPUTS),Placement)
$(STAMPS)/outline.done: $(STAMPS)/outline.key
	@echo "flow: running outline"
	@rm -f $(FLOW_WORK)/outline.mk
	@cp $(PROJECT_ROOT)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	@$(ORFS) do-1_synth > $(LOGS)/1_3_synth_odb.out
	@$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/outline.tcl RUN_LOG_NAME_STEM=2_0_outline > /dev/null
	@grep "^outline:" $(LOGS)/2_0_outline.log
	@test -s $(FLOW_WORK)/outline.mk || { tail -20 $(LOGS)/2_0_outline.log; exit 1; }
	@touch $@

$(STAMPS)/floorplan.key: $(STAMPS)/outline.done FORCE
	$(call write_key,$(FLOORPLAN_INPUTS),Placement)
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	$(call run_stage,floorplan,do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell)

$(STAMPS)/pdn.key: $(STAMPS)/floorplan.done FORCE
	$(call write_key,$(PDN_INPUTS),Placement)
$(STAMPS)/pdn.done: $(STAMPS)/pdn.key
	$(call run_stage,pdn,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

$(STAMPS)/place.key: $(STAMPS)/pdn.done FORCE
	$(call write_key,$(PLACE_INPUTS),Clock tree and repair)
$(STAMPS)/place.done: $(STAMPS)/place.key
	$(call run_stage,place,do-place)

$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE
	$(call write_key,$(CTS_INPUTS),Routing and reports)
$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(call run_stage,cts,do-cts)

$(STAMPS)/grt.key: $(STAMPS)/cts.done FORCE
	$(call write_key,$(GRT_INPUTS),END)
$(STAMPS)/grt.done: $(STAMPS)/grt.key
	$(call run_stage,grt,do-5_1_grt)

$(STAMPS)/route.key: $(STAMPS)/grt.done FORCE
	$(call write_key,$(ROUTE_INPUTS),END,$(ROUTE_CORES))
$(STAMPS)/route.done: $(STAMPS)/route.key
	$(call run_stage,route,do-5_2_route do-5_3_fillcell,$(ROUTE_CORES))

# The ECO stage writes 5_route.odb, which the final stage reads. With no violation left after
# extraction it passes the routed database on unchanged.
# FLOW_ECO_ROUTE = full, the default, routes the whole design after a pin access and global route
# of its own (flow/eco_incremental.tcl). incremental routes only the changed nets first, and the
# whole design if that does not end clean: it ended clean in signoff-7 (500 nets), and not in
# signoff-9 (40 markers) or signoff-11 (481), whose stages then routed the whole design as well.
FLOW_ECO_ROUTE ?= full
$(STAMPS)/eco.key: $(STAMPS)/route.done FORCE
	$(call write_key,$(ECO_INPUTS),END,$(ROUTE_CORES) | eco route $(FLOW_ECO_ROUTE))
$(STAMPS)/eco.done: $(STAMPS)/eco.key
	@echo "flow: running eco"
	@rm -f $(RESULTS)/5_route.odb
	@$(MEASURE) $(STAMPS)/eco env FLOW_ECO_ROUTE=$(FLOW_ECO_ROUTE) $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl \
	   RUN_LOG_NAME_STEM=5_4_eco > /dev/null || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	@test -s $(RESULTS)/5_route.odb || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	@$(ORFS) do-5_route.sdc
	@grep "^eco:" $(LOGS)/5_4_eco.log
	@touch $@

$(STAMPS)/final.key: $(STAMPS)/eco.done FORCE
	$(call write_key,$(FINAL_INPUTS),END)
$(STAMPS)/final.done: $(STAMPS)/final.key
	$(call run_stage,final,do-finish do-gds)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each view is written in a session of its own, with the scan enable held as sign-off holds it,
# then read back. VIEWS_DATABASE and VIEWS_GDS can name a copy of an earlier stage for a test,
# and VIEWS_PARASITICS = placement then gives estimated parasitics to a database without wires.
VIEWS            := $(FLOW_WORK)/views
FINAL_NETLIST    := $(VIEWS)/erigeron_roi.v
VIEWS_DATABASE   ?= $(RESULTS)/6_final.odb
VIEWS_GDS        ?= $(RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extracted
override VIEWS_CORES := 3
VIEW_SESSIONS     = abstract func shift slow typical fast

VIEWS_ENV = env FLOW_VIEWS_DIR=$(VIEWS) FLOW_VIEWS_DATABASE=$(VIEWS_DATABASE) \
                FLOW_VIEWS_PARASITICS=$(VIEWS_PARASITICS) FLOW_VIEWS_DESIGN=$(PROJECT_ROOT)/design.json

# Wall time and peak memory of one session, from the figures that MEASURE wrote
define views_figures
echo "flow: views $(1) took $$(cat $(STAMPS)/views_$(1).seconds) s, peak $$(( $$(cat $(STAMPS)/views_$(1).kbytes) / 1024 )) MB"
endef

$(STAMPS)/views.key: $(STAMPS)/final.done FORCE
	$(call write_key,$(VIEWS_INPUTS),END)
$(STAMPS)/views.done: $(STAMPS)/views.key
	@echo "flow: writing views"
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	@cp $(VIEWS_GDS) $(VIEWS)/erigeron_roi.gds
	@for view in $(VIEW_SESSIONS); do \
	   $(MEASURE) $(STAMPS)/views_$$view $(VIEWS_ENV) FLOW_VIEW=$$view \
	     $(ORFS) NUM_CORES=$(VIEWS_CORES) run RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=7_views_$$view \
	     > /dev/null || { tail -20 $(LOGS)/7_views_$$view.log; exit 1; }; \
	   grep "^views:" $(LOGS)/7_views_$$view.log; \
	   $(call views_figures,$$view); \
	 done
	@$(MEASURE) $(STAMPS)/views_pins $(OPENROAD) -python -exit -no_init -no_splash $(PROJECT_ROOT)/scripts/pin_order.py \
	   --database $(VIEWS_DATABASE) --sdc $(VIEWS)/erigeron_roi_func.sdc --design $(PROJECT_ROOT)/design.json \
	   --output $(VIEWS)/erigeron_roi_pins.csv
	@$(call views_figures,pins)
	@$(MEASURE) $(STAMPS)/views_readback $(VIEWS_ENV) FLOW_VIEWS_PIN_ORDER=$(VIEWS)/erigeron_roi_pins.csv \
	   $(ORFS) NUM_CORES=$(VIEWS_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/views_readback.py \
	   RUN_LOG_NAME_STEM=7_views_readback > /dev/null || { grep "^FAIL\|rror" $(LOGS)/7_views_readback.log; exit 1; }
	@grep "^views:" $(LOGS)/7_views_readback.log
	@$(call views_figures,readback)
	@# The pin check must fail on a pin order whose first west pin is moved down one M4 track.
	@awk -F, -v OFS=, '$$5 == "W" && $$6 == 1 { $$9 = sprintf("%.4f", $$9 - 0.048) } { print }' \
	   $(VIEWS)/erigeron_roi_pins.csv > $(VIEWS)/work/pins_moved.csv
	@if $(VIEWS_ENV) FLOW_VIEWS_PIN_ORDER=$(VIEWS)/work/pins_moved.csv FLOW_VIEWS_CHECKS=pins \
	   $(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/views_readback.py \
	   RUN_LOG_NAME_STEM=7_views_readback_bad > /dev/null 2>&1; then \
	   echo "flow: the readback passed a pin order with a moved pin"; exit 1; fi
	@grep "^FAIL pins:" $(LOGS)/7_views_readback_bad.log
	@echo "flow: the readback failed the moved pin, as it must"
	@touch $@

# ----------------------------------------------------------------------------
# Checks and helpers
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(OPENROAD) -python -exit -no_init -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.py

.PHONY: flow-check-floorplan flow-check-place flow-check-place-bad flow-check-bad flow-bumps flow-gui flow-clean flow-worst-by-unit

flow-check-floorplan: $(STAMPS)/pdn.done
	$(CHECK_FLOORPLAN) --config $(FLOW_DIR)/config.mk --stage floorplan $(RESULTS)/2_floorplan.odb

flow-check-place: $(STAMPS)/place.done
	$(CHECK_FLOORPLAN) --config $(FLOW_DIR)/config.mk --stage place $(RESULTS)/3_place.odb

# A copy of the placed database with one scan chain forked must fail scan:chains.
flow-check-place-bad: $(STAMPS)/place.done
	@mkdir -p $(FLOW_WORK)
	$(OPENROAD) -python -exit -no_init -no_splash $(PROJECT_ROOT)/tests/cases/chain_break.py \
	  $(RESULTS)/3_place.odb $(FLOW_WORK)/chain_bad.odb
	@if $(CHECK_FLOORPLAN) --config $(FLOW_DIR)/config.mk --stage place $(FLOW_WORK)/chain_bad.odb \
	     > $(FLOW_WORK)/check_chain_bad.log 2>&1; then \
	   cat $(FLOW_WORK)/check_chain_bad.log; echo "flow: check_floorplan passed a forked scan chain"; exit 1; \
	 fi
	@grep "^FAIL scan:chains:" $(FLOW_WORK)/check_chain_bad.log || { echo "flow: the forked chain was not flagged"; exit 1; }
	@echo "flow: check_floorplan failed the placed database with a forked scan chain"

# The case holds a floorplan with known faults, so the check must fail on it, and on each of them.
BAD_FLOORPLAN_FAULTS = outline:aspect macros:count macros:overlap macros:mirrored_pairs macros:stores \
                       macros:halo pins:sides pins:layers grid:layers grid:supply_pins

flow-check-bad:
	@mkdir -p $(FLOW_WORK)
	@if $(CHECK_FLOORPLAN) --config $(FLOW_DIR)/config.mk --stage floorplan \
	     $(PROJECT_ROOT)/tests/cases/floorplan_bad.def > $(FLOW_WORK)/check_bad.log 2>&1; then \
	   cat $(FLOW_WORK)/check_bad.log; echo "flow: check_floorplan passed a bad floorplan"; exit 1; \
	 fi
	@for fault in $(BAD_FLOORPLAN_FAULTS); do \
	   grep -q "^FAIL $$fault:" $(FLOW_WORK)/check_bad.log || { echo "flow: $$fault was not flagged"; exit 1; }; \
	 done
	@echo "flow: check_floorplan failed the bad floorplan on $(words $(BAD_FLOORPLAN_FAULTS)) expected faults"

flow-bumps: $(STAMPS)/pdn.done
	@$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/bumps.tcl RUN_LOG_NAME_STEM=2_5_bumps > /dev/null
	@grep "^bumps:" $(LOGS)/2_5_bumps.log
	@test -s $(RESULTS)/power_sources.toml

# Worst setup and hold slack of each unit, on a stage's database (WORST_STAGE, default the
# final one) with the parasitics in WORST_SPEF, or placement estimates (WORST_ESTIMATE=placement).
WORST_STAGE ?= 6_final
WORST_SPEF  ?= $(RESULTS)/6_final.spef

flow-worst-by-unit:
	@WORST_ODB=$(WORST_STAGE).odb WORST_SDC=$(WORST_STAGE).sdc WORST_SPEF=$(WORST_SPEF) \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/worst_by_unit.tcl RUN_LOG_NAME_STEM=8_worst_by_unit > /dev/null
	@sed -n '/^unit /,/^TOTAL/p' $(LOGS)/8_worst_by_unit.log | tee $(REPORTS)/worst_by_unit.txt
	@grep -q "^TOTAL" $(REPORTS)/worst_by_unit.txt

flow-clean:
	rm -rf $(FLOW_WORK)
