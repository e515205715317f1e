# ------------------------------------------------------------------------------
# Makefile
# Build, flow and check targets for cpa
# ------------------------------------------------------------------------------

SHELL := /bin/bash

BUILD   := build/flow
ORFS    := $(BUILD)/orfs
RESULTS := $(ORFS)/results/sky130hd/cpa/base
LOGS    := $(BUILD)/logs
SRAMS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

THREADS   ?= 8
OPENROAD  ?= openroad
RTL_FILES ?= rtl/cpa_pkg.sv $(filter-out rtl/cpa_pkg.sv,$(sort $(wildcard rtl/*.sv)))

MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_VIEWS := $(foreach m,$(MACROS),$(BUILD)/macros/$(m).lef $(BUILD)/macros/$(m)_TT_1p8V_25C.lib \
                 $(BUILD)/macros/$(m)_TT_1p8V_25C.fast.lib)

# Placement, the trees, repair, both routes and the ECO give results that
# depend on their thread count, so the layout stages run on one pinned
# count, which every stage signature holds. THREADS sets the parallelism of
# reports and checks only.
LAYOUT_THREADS := 8

export FLOW_BUILD   := $(abspath $(BUILD))
export FLOW_THREADS := $(THREADS)

.PHONY: all synth floorplan pdn place cts global-route route final eco layout-picture clock-report clock-report-bad clock-nets worst-endpoints early signoff \
        check-keepout check-keepout-bad \
        check-floorplan check-floorplan-bad xcheck xcheck-bad reset-crossings reset-crossings-bad long ci clean-flow FORCE
all: place

# ------------------------------------------------------------------------------
# Stage signatures
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs' contents or the layout thread
# count changes, whatever the files' dates. Each signature holds the one of
# the stage before it.
define signature
	@mkdir -p $(dir $@)
	@{ cat $(filter %.sig,$^) /dev/null; sha256sum $(filter-out %.sig FORCE,$^); echo '$(1)'; \
	   echo 'layout threads $(LAYOUT_THREADS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

STAGE_TCL := flow/stage_setup.tcl flow/settings.tcl flow/cpa_func.sdc flow/cpa_shift.sdc

$(BUILD)/synth.sig: $(RTL_FILES) flow/config.mk $(MACRO_VIEWS) FORCE
	$(call signature,$(RTL_FILES))
$(BUILD)/floorplan.sig: $(BUILD)/synth.sig flow/floorplan.tcl $(STAGE_TCL) FORCE
	$(call signature)
$(BUILD)/pdn.sig: $(BUILD)/floorplan.sig flow/pdn.tcl FORCE
	$(call signature)
$(BUILD)/place.sig: $(BUILD)/pdn.sig flow/place.tcl flow/scan.tcl flow/report_modes.tcl FORCE
	$(call signature)

# The stages after placement may start from a placed database elsewhere
# (PLACED_DIR) and write to their own folder (LAYOUT_DIR).
PLACED_DIR ?= $(BUILD)
LAYOUT_DIR ?= $(BUILD)

$(LAYOUT_DIR)/cts_tree.sig: $(PLACED_DIR)/place.sig flow/cts.tcl flow/clock_slew.tcl $(STAGE_TCL) FORCE
	$(call signature)
$(LAYOUT_DIR)/cts.sig: $(LAYOUT_DIR)/cts_tree.sig flow/repair.tcl flow/repair_shift.tcl flow/report_timing.tcl FORCE
	$(call signature)
$(LAYOUT_DIR)/global_route.sig: $(LAYOUT_DIR)/cts.sig flow/route.tcl flow/clock_slew.tcl flow/clock_layers.tcl flow/layer_rc.tcl FORCE
	$(call signature)
$(LAYOUT_DIR)/final.sig: $(LAYOUT_DIR)/global_route.sig flow/parasitics.tcl FORCE
	$(call signature)
$(LAYOUT_DIR)/eco_names.sig: $(LAYOUT_DIR)/final.sig flow/eco_names.tcl flow/parasitics.tcl FORCE
	$(call signature)
$(LAYOUT_DIR)/eco.sig: $(LAYOUT_DIR)/eco_names.sig flow/eco.tcl flow/clock_slew.tcl flow/clock_layers.tcl flow/parasitics.tcl FORCE
	$(call signature,$(ECO_MODES))

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

# The kit's 0.04 ns slew limit on SRAM inputs stops repair at the slow corner,
# so the flow reads copies without it; the SDC's own limit then applies.
$(BUILD)/macros/%.lib: $(SRAMS)/lib/%.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# A second copy under its own library name serves the fast corner, since a
# session ignores a library that it has read already.
$(BUILD)/macros/%.fast.lib: $(BUILD)/macros/%.lib
	sed 's/^library *( *\([^ )]*\) *)/library (\1_fast)/' $< > $@

# The kit's LEFs have no antenna figures, so each input pin gets a gate area.
$(BUILD)/macros/%.lef: $(SRAMS)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '{print} /^ *PIN /{input=0} /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@


# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS)) \
            RTL_FILES="$(abspath $(RTL_FILES))" MACRO_VIEWS=$(abspath $(BUILD)/macros) NUM_CORES=$(LAYOUT_THREADS)

$(BUILD)/synth.odb: $(BUILD)/synth.sig
	@mkdir -p $(LOGS)
	@date +%s > $(LOGS)/synth.start
	$(ORFS_MAKE) clean_synth > /dev/null
	TMPDIR=/tmp $(ORFS_MAKE) synth > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	cp $(RESULTS)/1_synth.odb $@
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS)/reports/sky130hd/cpa/base/synth_stat.txt $(BUILD)/synth_stat.txt
	@grep -m1 "Chip area" $(BUILD)/synth_stat.txt || true
	$(call stage_time,$@)

synth: $(BUILD)/synth.odb

# ------------------------------------------------------------------------------
# Own stages
# ------------------------------------------------------------------------------

define stage
	@mkdir -p $(dir $@)logs
	@date +%s > $(dir $@)logs/$(notdir $(basename $@)).start
	FLOW_IN=$(abspath $(1)) FLOW_OUT=$(abspath $@) FLOW_THREADS=$(LAYOUT_THREADS) $(3) $(OPENROAD) -exit -no_init \
	  -threads $(LAYOUT_THREADS) -log $(dir $@)logs/$(notdir $(basename $@)).log $(2) \
	  > $(dir $@)logs/$(notdir $(basename $@)).out 2>&1 \
	  || { tail -30 $(dir $@)logs/$(notdir $(basename $@)).log; tail -20 $(dir $@)logs/$(notdir $(basename $@)).out; \
	       rm -f $@; exit 1; }
	@test -f $@
	$(call stage_time,$@)
endef

# Wall time of a stage in seconds, from its start file, with its thread count
define stage_time
	@echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - $$(cat $(dir $(1))logs/$(notdir $(basename $(1))).start) )) s" \
	  "$(LAYOUT_THREADS) threads" >> $(dir $(1))logs/stage_times.txt
endef

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig $(BUILD)/synth.odb
	$(call stage,$(BUILD)/synth.odb,flow/floorplan.tcl)
$(BUILD)/pdn.odb: $(BUILD)/pdn.sig $(BUILD)/floorplan.odb
	$(call stage,$(BUILD)/floorplan.odb,flow/pdn.tcl)
$(BUILD)/place.odb: $(BUILD)/place.sig $(BUILD)/pdn.odb
	$(call stage,$(BUILD)/pdn.odb,flow/place.tcl)
	{ $(call timing_report,func) & pid=$$!; $(call timing_report,shift); wait $$pid; }
	@cat $(BUILD)/place_slack_func.txt $(BUILD)/place_slack_shift.txt

# Worst slack per path group, one session per mode
define timing_report
	FLOW_IN=$(abspath $@) FLOW_MODE=$(1) FLOW_REPORT=$(abspath $(BUILD))/place_slack_$(1).txt \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/place_$(1).log flow/report_modes.tcl > /dev/null \
	  || { tail -30 $(LOGS)/place_$(1).log; exit 1; }
endef

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

# Slack per clock and corner in one mode, with the stage's parasitics
define stage_report
	FLOW_IN=$(abspath $(1)) FLOW_MODE=$(2) FLOW_SPEF=$(3) \
	  FLOW_REPORT=$(abspath $(basename $(1)))_slack_$(2).txt \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(dir $(1))logs/$(notdir $(basename $(1)))_$(2).log \
	  flow/report_timing.tcl > /dev/null || { tail -30 $(dir $(1))logs/$(notdir $(basename $(1)))_$(2).log; exit 1; }
endef

$(LAYOUT_DIR)/cts_tree.odb: $(LAYOUT_DIR)/cts_tree.sig $(PLACED_DIR)/place.odb
	$(call stage,$(PLACED_DIR)/place.odb,flow/cts.tcl)

$(LAYOUT_DIR)/cts_repair.odb: $(LAYOUT_DIR)/cts.sig $(LAYOUT_DIR)/cts_tree.odb
	$(call stage,$(LAYOUT_DIR)/cts_tree.odb,flow/repair.tcl)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts_repair.odb
	$(call stage,$(LAYOUT_DIR)/cts_repair.odb,flow/repair_shift.tcl)
	$(call stage_report,$@,func,)
	$(call stage_report,$@,shift,)
	@cat $(LAYOUT_DIR)/cts_slack_func.txt $(LAYOUT_DIR)/cts_slack_shift.txt

$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/global_route.sig $(LAYOUT_DIR)/cts.odb
	$(call stage,$(LAYOUT_DIR)/cts.odb,flow/route.tcl,FLOW_STEP=global)
	awk '/^Total +[0-9]+ +[0-9]+/ {total = $$NF} END {print "overflow", total}' \
	  $(LAYOUT_DIR)/logs/global_route.log > $(LAYOUT_DIR)/global_route_overflow.txt
	$(call stage_report,$@,func,$(abspath $(LAYOUT_DIR))/global_route.spef)
	$(call stage_report,$@,shift,$(abspath $(LAYOUT_DIR))/global_route.spef)
	@cat $(LAYOUT_DIR)/global_route_overflow.txt
	@cat $(LAYOUT_DIR)/global_route_slack_func.txt $(LAYOUT_DIR)/global_route_slack_shift.txt

# Detailed routing starts only from a global route without overflow
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sig $(LAYOUT_DIR)/global_route.odb
	grep -q "^overflow 0$$" $(LAYOUT_DIR)/global_route_overflow.txt
	$(call stage,$(LAYOUT_DIR)/global_route.odb,flow/route.tcl,FLOW_STEP=detailed)
	$(call stage_report,$@,func,$(abspath $(LAYOUT_DIR))/final.spef)
	$(call stage_report,$@,shift,$(abspath $(LAYOUT_DIR))/final.spef)
	@cat $(LAYOUT_DIR)/final_slack_func.txt $(LAYOUT_DIR)/final_slack_shift.txt

# KLayout finds the LEFs from the DEF's folder, so the run-time layer file
# names them relative to it; otherwise the GDS loses its vias with a warning.
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
             $(foreach m,$(MACROS),$(BUILD)/macros/$(m).lef)
CELL_GDS  := $(wildcard $(FLOW_HOME)/platforms/sky130hd/gds/*.gds) \
             $(foreach m,$(MACROS),$(SRAMS)/gds/$(m).gds)

$(LAYOUT_DIR)/final.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	sed 's,<lef-files>.*</lef-files>,$(foreach f,$(CELL_LEFS),<lef-files>$(shell realpath -m --relative-to=$(LAYOUT_DIR) $(f))</lef-files>),g' $< > $@

$(LAYOUT_DIR)/%.gds: $(LAYOUT_DIR)/%.odb $(LAYOUT_DIR)/final.lyt
	klayout -zz -rd design_name=cpa -rd in_def=$(LAYOUT_DIR)/$*.def -rd in_files="$(CELL_GDS)" \
	  -rd config_file= -rd seal_file= -rd out_file=$@ -rd tech_file=$(LAYOUT_DIR)/final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/logs/$*_gds.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/$*_gds.log; rm -f $@; exit 1; }
	@! grep -i "warning.*lef\|no such" $(LAYOUT_DIR)/logs/$*_gds.log

# The routed database's last fixes: net names that a SPEF reader takes for
# pins; then hold, slew and the rail orientation of hand-placed cells,
# repaired on the extraction in one session, and the changed nets routed
# in another. The router names pins without access points (DRT-1231) only
# in its log, which is complete once its session ends, so a route that
# stops on them runs again with the wires of those cells' nets released
# (flow/eco.tcl), up to five times, each with every pin named so far. A
# route that names no new pin fails.
$(LAYOUT_DIR)/eco_names.odb: $(LAYOUT_DIR)/eco_names.sig $(LAYOUT_DIR)/final.odb
	$(call stage,$(LAYOUT_DIR)/final.odb,flow/eco_names.tcl)
	$(call stage_report,$@,func,$(abspath $(LAYOUT_DIR))/eco_names.spef)
	$(call stage_report,$@,shift,$(abspath $(LAYOUT_DIR))/eco_names.spef)
	@cat $(LAYOUT_DIR)/eco_names_slack_func.txt $(LAYOUT_DIR)/eco_names_slack_shift.txt

# Repair runs in one session for each mode, func first, each on the
# extraction of the detailed route. The shift-mode session sees the
# func-mode changes without their wires, and repairs shift-mode hold at the
# output ports, which the repair at global route cannot see (flow/eco.tcl).
ECO_MODES := func shift

$(LAYOUT_DIR)/eco_placed_func.odb: $(LAYOUT_DIR)/eco.sig $(LAYOUT_DIR)/eco_names.odb
	$(call stage,$(LAYOUT_DIR)/eco_names.odb,flow/eco.tcl,FLOW_STEP=repair FLOW_MODE=func \
	  FLOW_SPEF=$(abspath $(LAYOUT_DIR))/eco_names.spef)

$(LAYOUT_DIR)/eco_placed.odb: $(LAYOUT_DIR)/eco_placed_func.odb
	$(call stage,$(LAYOUT_DIR)/eco_placed_func.odb,flow/eco.tcl,FLOW_STEP=repair FLOW_MODE=shift \
	  FLOW_SPEF=$(abspath $(LAYOUT_DIR))/eco_names.spef)

ECO_ROUTE = FLOW_IN=$(abspath $<) FLOW_OUT=$(abspath $@) FLOW_STEP=route FLOW_THREADS=$(LAYOUT_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) -log $(LAYOUT_DIR)/logs/eco$(1).log flow/eco.tcl > /dev/null

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco_placed.odb
	@date +%s > $(LAYOUT_DIR)/logs/eco.start
	rm -f $(LAYOUT_DIR)/eco_release.txt
	$(ECO_ROUTE) || { \
	  log=$(LAYOUT_DIR)/logs/eco.log; \
	  for attempt in 1 2 3 4 5; do \
	    count=$$(cat $(LAYOUT_DIR)/eco_release.txt 2> /dev/null | wc -l); \
	    { cat $(LAYOUT_DIR)/eco_release.txt 2> /dev/null; \
	      sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log; } \
	      | sort -u > $(LAYOUT_DIR)/eco_release.new; \
	    mv $(LAYOUT_DIR)/eco_release.new $(LAYOUT_DIR)/eco_release.txt; \
	    test $$(wc -l < $(LAYOUT_DIR)/eco_release.txt) -gt $$count || { tail -30 $$log; rm -f $@; exit 1; }; \
	    echo "eco: the router named $$(wc -l < $(LAYOUT_DIR)/eco_release.txt) pins without access; routing again"; \
	    log=$(LAYOUT_DIR)/logs/eco_release$$attempt.log; \
	    FLOW_RELEASE=$(abspath $(LAYOUT_DIR))/eco_release.txt $(call ECO_ROUTE,_release$$attempt) && break; \
	    test $$attempt -lt 5 || { tail -30 $$log; rm -f $@; exit 1; }; \
	  done; }
	@test -f $@
	$(call stage_time,$@)
	$(call stage_report,$@,func,$(abspath $(LAYOUT_DIR))/eco.spef)
	$(call stage_report,$@,shift,$(abspath $(LAYOUT_DIR))/eco.spef)
	@cat $(LAYOUT_DIR)/eco_slack_func.txt $(LAYOUT_DIR)/eco_slack_shift.txt

# The database that the hand-off views, reports and sign-off read
SIGNED ?= eco

cts: $(LAYOUT_DIR)/cts.odb
global-route: $(LAYOUT_DIR)/global_route.odb
route: $(LAYOUT_DIR)/final.odb
final: $(LAYOUT_DIR)/final.gds
eco: $(LAYOUT_DIR)/$(SIGNED).gds

# Insertion delay and skew per domain tree in each mode, at both corners
CLOCK_TABLES := $(foreach m,func shift,$(foreach c,ss ff,$(LAYOUT_DIR)/clock_$(m)_$(c).tsv))

$(LAYOUT_DIR)/clock_%.tsv: $(LAYOUT_DIR)/$(SIGNED).odb scripts/clock_sinks.tcl
	FLOW_IN=$(abspath $<) FLOW_SPEF=$(abspath $(LAYOUT_DIR))/$(SIGNED).spef FLOW_MODE=$(word 1,$(subst _, ,$*)) \
	  FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_REPORT=$(abspath $@) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LAYOUT_DIR)/logs/clock_$*.log scripts/clock_sinks.tcl \
	  > /dev/null || { tail -30 $(LAYOUT_DIR)/logs/clock_$*.log; exit 1; }

clock-report: $(CLOCK_TABLES)
	python3 scripts/clock_report.py $(CLOCK_TABLES)

# The report must fail on a tree that misses its limits
clock-report-bad:
	! python3 scripts/clock_report.py tests/cases/clock_report_late/clock_*.tsv

# The 20 worst func setup endpoints at ss on the signed database, with
# each path's launch and capture clock arrivals and leaf drivers
worst-endpoints:
	@test -s $(LAYOUT_DIR)/$(SIGNED).odb || { echo "worst-endpoints: $(LAYOUT_DIR)/$(SIGNED).odb missing"; exit 1; }
	FLOW_IN=$(abspath $(LAYOUT_DIR))/$(SIGNED).odb FLOW_SPEF=$(abspath $(LAYOUT_DIR))/$(SIGNED).spef FLOW_MODE=func \
	  FLOW_CORNER=ss FLOW_REPORT=$(abspath $(LAYOUT_DIR))/worst_func_ss.rpt \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/worst_endpoints.tcl > $(LAYOUT_DIR)/logs/worst_func_ss.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/logs/worst_func_ss.log; exit 1; }
	python3 scripts/worst_endpoints.py $(LAYOUT_DIR)/worst_func_ss.rpt 20 > $(LAYOUT_DIR)/worst_func_ss.rst

# Clock-tree nets of one run at the clock-tree stage (placement estimate),
# global route and the routed database before the ECO (the kit's
# extraction), and the nets that the ECO's clock rules change. It reads
# the stages' files as they are and builds none of them.
CLOCK_NETS_DIR ?= $(LAYOUT_DIR)/clock_nets

define clock_nets_session
	@test -s $(1) || { echo "clock-nets: $(1) missing"; exit 1; }
	FLOW_IN=$(abspath $(1)) FLOW_SPEF=$(if $(2),$(abspath $(2))) FLOW_REPORT=$(abspath $(CLOCK_NETS_DIR))/$(3).tsv \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_nets.tcl > $(CLOCK_NETS_DIR)/$(3).log 2>&1 \
	  || { tail -5 $(CLOCK_NETS_DIR)/$(3).log; exit 1; }
endef

clock-nets:
	@mkdir -p $(CLOCK_NETS_DIR)
	$(call clock_nets_session,$(LAYOUT_DIR)/cts.odb,,cts)
	$(call clock_nets_session,$(LAYOUT_DIR)/global_route.odb,$(LAYOUT_DIR)/global_route_func_ss.spef,global_route)
	$(call clock_nets_session,$(LAYOUT_DIR)/eco_names.odb,$(LAYOUT_DIR)/eco_names.spef,routed)
	python3 scripts/clock_nets.py --cts $(CLOCK_NETS_DIR)/cts.tsv --grt $(CLOCK_NETS_DIR)/global_route.tsv \
	  --routed $(CLOCK_NETS_DIR)/routed.tsv --def $(LAYOUT_DIR)/eco_names.def --spef $(LAYOUT_DIR)/eco_names.spef \
	  --out $(CLOCK_NETS_DIR)/clock_nets.rst

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views come from the routed database, and each corner's parasitics from the
# kit's extraction rules for that corner. VIEW_DB may name another database.
# An empty VIEW_SPEF marks a database without wires, whose parasitics are
# then estimated from placement, and VIEW_CLOCKS = ideal serves a database
# without its clock tree. Timing models and parasitics are written at every
# corner, and the reset report runs at the two sign-off corners.
VIEW_DB          ?= $(LAYOUT_DIR)/$(SIGNED).odb
VIEW_SPEF        ?= $(LAYOUT_DIR)/$(SIGNED).spef
VIEW_CLOCKS      ?= propagated
VIEW_DIR         := $(LAYOUT_DIR)/views
VIEW_MODES       := func shift
VIEW_CORNERS     := ss ff
VIEW_ALL_CORNERS := ss tt ff
VIEW_TCL         := flow/views.tcl flow/corner_setup.tcl flow/settings.tcl

VIEW_LAYOUT := $(VIEW_DIR)/cpa.lef $(VIEW_DIR)/cpa.v $(VIEW_DIR)/cpa_pg.v
VIEW_SPEFS  := $(foreach c,$(VIEW_ALL_CORNERS),$(VIEW_DIR)/cpa_$(c).spef)
VIEW_SDCS   := $(foreach m,$(VIEW_MODES),$(VIEW_DIR)/cpa_$(m).sdc)
VIEW_MODELS := $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_ALL_CORNERS),$(VIEW_DIR)/cpa_$(m)_$(c).lib))
VIEW_FILES  := $(VIEW_LAYOUT) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_MODELS)

.PHONY: views view-files views-bad views-test reset-report reset-report-bad

# One openroad session with one corner loaded: step, mode, corner, log name,
# parasitics
define view_session
	@mkdir -p $(VIEW_DIR) $(LAYOUT_DIR)/logs
	FLOW_IN=$(abspath $(VIEW_DB)) FLOW_SPEF=$(if $(5),$(abspath $(5))) FLOW_OUT=$(abspath $(VIEW_DIR)) \
	  FLOW_CLOCKS=$(VIEW_CLOCKS) FLOW_STEP=$(1) FLOW_MODE=$(2) FLOW_CORNER=$(3) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LAYOUT_DIR)/logs/$(4).log flow/views.tcl > /dev/null \
	  || { tail -30 $(LAYOUT_DIR)/logs/$(4).log; rm -f $@; exit 1; }
endef

# Abstract and both netlists come from one session
$(VIEW_LAYOUT) &: $(VIEW_DB) $(VIEW_TCL)
	$(call view_session,layout,,ss,views_layout)
	@for view in $(VIEW_LAYOUT); do test -s $$view || { echo "views: $$view missing"; rm -f $(VIEW_LAYOUT); exit 1; }; done

# Parasitics of one corner, extracted where the database has wires
$(VIEW_DIR)/cpa_%.spef: $(VIEW_DB) $(VIEW_TCL)
	$(call view_session,spef,,$*,views_spef_$*,$(VIEW_SPEF))
	@test -s $@

# The written SDC names the reference pins chosen at the slow corner
$(VIEW_DIR)/cpa_%.sdc: $(VIEW_DB) flow/cpa_%.sdc $(VIEW_DIR)/cpa_ss.spef $(VIEW_TCL)
	$(call view_session,sdc,$*,ss,views_sdc_$*,$(VIEW_DIR)/cpa_ss.spef)
	@test -s $@

# Timing model of one mode at one corner, from the hand-off SDC and that
# corner's parasitics
$(VIEW_DIR)/cpa_%.lib: $(VIEW_DB) $(VIEW_TCL)
	$(call view_session,model,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),views_model_$*,$(VIEW_DIR)/cpa_$(word 2,$(subst _, ,$*)).spef)
	@test -s $@

$(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_ALL_CORNERS),\
  $(eval $(VIEW_DIR)/cpa_$(m)_$(c).lib: $(VIEW_DIR)/cpa_$(m).sdc $(VIEW_DIR)/cpa_$(c).spef)))

$(VIEW_DIR)/cpa.gds: $(LAYOUT_DIR)/$(SIGNED).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

view-files: $(VIEW_FILES)
views: $(VIEW_FILES) $(VIEW_DIR)/cpa.gds
	@ls -l $^
	python3 scripts/check_views.py $(VIEW_DIR)

# The check must fail on views with a missing GDS and model, a sourced file,
# an exception without its reason and an abstract that covers the keep-out
views-bad:
	@mkdir -p $(LAYOUT_DIR)
	! python3 scripts/check_views.py tests/cases/views_bad > $(LAYOUT_DIR)/views_bad.txt
	grep -q "^FAIL missing cpa.gds$$" $(LAYOUT_DIR)/views_bad.txt
	grep -q "^FAIL missing cpa_shift_tt.lib$$" $(LAYOUT_DIR)/views_bad.txt
	grep -q "^FAIL cpa_func.sdc line 12 sources a file: source /opt/signoff/sdc.tcl$$" $(LAYOUT_DIR)/views_bad.txt
	grep -q "^FAIL cpa_func.sdc line 19 set_false_path has no reason$$" $(LAYOUT_DIR)/views_bad.txt
	grep -q "^FAIL cpa.lef met2 obstruction covers the keep-out$$" $(LAYOUT_DIR)/views_bad.txt
	grep -q "^VIEWS FAIL" $(LAYOUT_DIR)/views_bad.txt

# The views and the reset report of a placed database, in a folder of their
# own, with estimated parasitics, ideal clocks and no GDS. A copy of the
# database keeps make away from the flow's own rules for it and from a
# placement that is being rewritten.
VIEW_TEST_DIR ?= build/views-test
views-test:
	test -f $(BUILD)/place.odb
	@mkdir -p $(VIEW_TEST_DIR)
	cp -p $(BUILD)/place.odb $(VIEW_TEST_DIR)/place.odb
	$(MAKE) --no-print-directory $(foreach f,$(MAKEFILE_LIST),-f $(f)) view-files reset-report \
	  LAYOUT_DIR=$(VIEW_TEST_DIR) VIEW_DB=$(VIEW_TEST_DIR)/place.odb VIEW_SPEF= VIEW_CLOCKS=ideal

# ------------------------------------------------------------------------------
# Reset timing
# ------------------------------------------------------------------------------

# Recovery, removal and reset tree figures at every asynchronous reset pin,
# by domain, one session for each mode and corner
RESET_REPORTS := $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(LAYOUT_DIR)/reset_$(m)_$(c).txt))

$(LAYOUT_DIR)/reset_%.txt: $(VIEW_DB) flow/report_reset.tcl flow/corner_setup.tcl flow/cpa_func.sdc flow/cpa_shift.sdc
	@mkdir -p $(LAYOUT_DIR)/logs
	FLOW_IN=$(abspath $(VIEW_DB)) FLOW_SPEF=$(if $(VIEW_SPEF),$(abspath $(VIEW_SPEF))) FLOW_CLOCKS=$(VIEW_CLOCKS) \
	  FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_REPORT=$(abspath $@) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LAYOUT_DIR)/logs/reset_$*.log flow/report_reset.tcl \
	  > /dev/null || { tail -30 $(LAYOUT_DIR)/logs/reset_$*.log; rm -f $@; exit 1; }
	@test -s $@

# The table is written even when pins fail, and the target then fails
reset-report: $(RESET_REPORTS) scripts/reset_report.py
	python3 scripts/reset_report.py --out $(LAYOUT_DIR)/reset_report.txt $(RESET_REPORTS)

# The table must fail on a session report that stopped before its removal
# rows, on one without the host domain, and on a late pin
reset-report-bad:
	@mkdir -p $(LAYOUT_DIR)
	! python3 scripts/reset_report.py tests/cases/reset_report_bad/reset_*.txt > $(LAYOUT_DIR)/reset_report_bad.txt
	grep -q "^FAIL reset_shift_ff.txt has no core removal row" $(LAYOUT_DIR)/reset_report_bad.txt
	grep -q "^FAIL reset_shift_ff.txt has no '# reset trees by domain' section" $(LAYOUT_DIR)/reset_report_bad.txt
	grep -q "^FAIL reset_shift_ss.txt has no host recovery row" $(LAYOUT_DIR)/reset_report_bad.txt
	grep -q "^FAIL no host tree result for shift at ss" $(LAYOUT_DIR)/reset_report_bad.txt
	grep -q "^func   ff     core   removal .* -0.042       3$$" $(LAYOUT_DIR)/reset_report_bad.txt
	grep -q "^RESET FAIL (20 read faults, 3 failing pins)" $(LAYOUT_DIR)/reset_report_bad.txt

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The netlist comes from the routed database unless SCAN_DB names another,
# and it is named after that database.
SCAN_DB      ?= $(LAYOUT_DIR)/$(SIGNED).odb
SCAN_DIR     := $(LAYOUT_DIR)/scan_shift
SCAN_NETLIST := $(SCAN_DIR)/$(notdir $(basename $(SCAN_DB))).v
SCAN_REMOVED := sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*

.PHONY: scan-shift scan-shift-bad

# Cells without logic are left out to shorten the compile
$(SCAN_NETLIST): $(SCAN_DB)
	@mkdir -p $(SCAN_DIR) $(LAYOUT_DIR)/logs
	echo 'read_db $(abspath $<); write_verilog -remove_cells {$(SCAN_REMOVED)} $(abspath $@)' \
	  | $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LAYOUT_DIR)/logs/scan_netlist.log /dev/stdin > /dev/null \
	  || { tail -30 $(LAYOUT_DIR)/logs/scan_netlist.log; rm -f $@; exit 1; }
	@test -s $@

scan-shift: $(SCAN_NETLIST) scripts/scan_shift.py flow/scan.tcl
	python3 scripts/scan_shift.py $< --out $(SCAN_DIR)/run > $(SCAN_DIR)/scan_shift.txt \
	  || { cat $(SCAN_DIR)/scan_shift.txt; exit 1; }
	@cat $(SCAN_DIR)/scan_shift.txt

# The check must fail on a copy with the host chain cut in its middle
scan-shift-bad: $(SCAN_NETLIST)
	python3 tests/cases/scan_cut/cut_chain.py $< $(SCAN_DIR)/cut.v 9
	! python3 scripts/scan_shift.py $(SCAN_DIR)/cut.v --out $(SCAN_DIR)/cut > $(SCAN_DIR)/cut.txt
	grep -q "^FAIL chain 9 netlist chain broken .* tied to 1'b0, pattern never seen at scan_out$$" $(SCAN_DIR)/cut.txt
	grep -q "^SCAN FAIL$$" $(SCAN_DIR)/cut.txt

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# Power of every cell on the sustained workload's activity, one session for
# each corner, then tables by group, unit and SRAM. The typical corner is
# extracted into POWER_DIR unless <spef root>_tt.spef exists.
POWER_DB       ?= $(LAYOUT_DIR)/$(SIGNED).odb
POWER_SPEF     ?= $(LAYOUT_DIR)/$(SIGNED).spef
POWER_ACTIVITY ?= $(BUILD)/signoff/activity/activity.tcl
POWER_CORNERS  ?= tt ss
POWER_THREADS  ?= 4
POWER_DIR      ?= $(LAYOUT_DIR)/power
POWER_TABLES   := $(foreach c,$(POWER_CORNERS),$(POWER_DIR)/power_$(c).tsv)
POWER_BAD      := tests/cases/power_breakdown_bad

.PHONY: power-breakdown power-breakdown-bad

define power_session
FLOW_IN=$(abspath $(POWER_DB)) FLOW_SPEF=$(abspath $(POWER_SPEF)) FLOW_CORNER=$(1) FLOW_THREADS=$(POWER_THREADS) \
	  POWER_ACTIVITY=$(abspath $(2)) POWER_OUT=$(abspath $(3)) \
	  $(OPENROAD) -exit -no_init -threads $(POWER_THREADS) scripts/power_breakdown.tcl > $(4) 2>&1
endef

$(POWER_DIR)/power_%.tsv: $(POWER_DB) $(POWER_SPEF) $(POWER_ACTIVITY) scripts/power_breakdown.tcl flow/corner_setup.tcl \
                          flow/cpa_func.sdc
	@mkdir -p $(POWER_DIR)/logs
	$(call power_session,$*,$(POWER_ACTIVITY),$@,$(POWER_DIR)/logs/power_$*.log) \
	  || { tail -5 $(POWER_DIR)/logs/power_$*.log; rm -f $@; exit 1; }

power-breakdown: $(POWER_TABLES) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --activity $(POWER_ACTIVITY) --out $(POWER_DIR)/power.rst $(POWER_TABLES)

# The tables must fail on a broken row, an unknown class and an SRAM port
# without a select entry, and a session on an activity file that holds the
# ports alone
power-breakdown-bad: $(POWER_DB) $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)/bad
	! python3 scripts/power_breakdown.py --activity $(POWER_BAD)/activity_no_csb1.tcl --out $(POWER_DIR)/bad/power.rst \
	  $(POWER_BAD)/broken_row.tsv 2> $(POWER_DIR)/bad/broken_row.txt
	grep -q "broken_row.tsv:5: 7 fields, 8 expected$$" $(POWER_DIR)/bad/broken_row.txt
	! python3 scripts/power_breakdown.py --activity $(POWER_BAD)/activity_no_csb1.tcl --out $(POWER_DIR)/bad/power.rst \
	  $(POWER_BAD)/unknown_class.tsv 2> $(POWER_DIR)/bad/unknown_class.txt
	grep -q "unknown_class.tsv:4: unknown class 'clock_tree' for core_leaf_0$$" $(POWER_DIR)/bad/unknown_class.txt
	! python3 scripts/power_breakdown.py --activity $(POWER_BAD)/activity_no_csb1.tcl --out $(POWER_DIR)/bad/power.rst \
	  $(POWER_BAD)/sram_rows.tsv 2> $(POWER_DIR)/bad/sram_rows.txt
	grep -q "no activity entry for u_basis_0.u_macro.csb1$$" $(POWER_DIR)/bad/sram_rows.txt
	! python3 scripts/power_breakdown.py --activity $(POWER_BAD)/activity_no_csb1.tcl --out $(POWER_DIR)/bad/power.rst \
	  $(POWER_BAD)/clock_no_tree.tsv 2> $(POWER_DIR)/bad/clock_no_tree.txt
	grep -q "clock cell stray_buffer_0 (clock_distribution) fits no tree$$" $(POWER_DIR)/bad/clock_no_tree.txt
	! $(call power_session,ss,$(POWER_BAD)/activity_ports_only.tcl,$(POWER_DIR)/bad/power_ss.tsv,$(POWER_DIR)/bad/session.log)
	grep -q "only 0.00% of [0-9]* connected cell pins take their activity from" $(POWER_DIR)/bad/session.log
	test ! -e $(POWER_DIR)/bad/power_ss.tsv

# ------------------------------------------------------------------------------
# Stop and restart regression
# ------------------------------------------------------------------------------

STOP         ?= build/stop
STOP_THREADS ?= 4

# Runs of the sign-off bench, with its seed and the core period
STOP_RUNS    := stops/steep stops/average wake/steep resets/steep
STOP_SEED    ?= 1
STOP_PERIOD  := 12.5
STOP_LOGS    := $(foreach r,$(STOP_RUNS),$(STOP)/logs/$(subst /,_,$(r)).log $(STOP)/logs/$(subst /,_,$(r))_probe.log)
STOP_NOT_RUN := $(STOP)/not_run.txt

# The probe is bound into the design, which the sign-off bench may not do, so
# it gets its own build of the same sources. The kit cell and SRAM models are
# the ones that signoff wrote for its bench.
STOP_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                 print(" ".join(d["files"] + d["bench"]["files"]))')

# The same runs on the final netlist, and the pulse widths of its clock tree
# at both corners, come from the signed database unless STOP_DB and
# STOP_SPEF name another.
STOP_DB           ?= $(LAYOUT_DIR)/$(SIGNED).odb
STOP_SPEF         ?= $(LAYOUT_DIR)/$(SIGNED).spef
STOP_CORNERS      := ss ff
STOP_NETLIST_LOGS := $(foreach r,$(STOP_RUNS),$(STOP)/netlist/logs/$(subst /,_,$(r)).log)
STOP_PULSES       := $(foreach c,$(STOP_CORNERS),$(STOP)/pulse_width_$(c).tsv)
STOP_BENCH        = $(shell grep -l '^package' $(RTL_FILES)) \
                    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: stop-report stop-report-runs stop-report-bad

# A part that cannot be run leaves its reason in STOP_NOT_RUN and the report
# fails on it, so every step goes on after a failure.
stop-report:
	@mkdir -p $(STOP)/logs
	rm -f $(STOP_NOT_RUN) $(STOP_LOGS) $(STOP_NETLIST_LOGS) $(STOP_PULSES)
	signoff run $(SIGNOFF_CONFIG) -j $(STOP_THREADS) --only design,bench --out $(STOP)/signoff \
	  > $(STOP)/signoff.txt 2>&1 || tail -20 $(STOP)/signoff.txt
	test -x $(STOP)/signoff/bench/obj/bench && test -f $(STOP)/signoff/bench/models.sv \
	  || echo "RTL runs: signoff built no bench, see $(STOP)/signoff.txt" >> $(STOP_NOT_RUN)
	test ! -f $(STOP)/signoff/bench/models.sv \
	  || verilator --binary -j $(STOP_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	       --Mdir $(STOP)/probe --prefix Vbench --top-module cpa_tb -o bench -Itb -Irtl \
	       $(STOP)/signoff/bench/models.sv $(STOP_SOURCES) tb/cpa_stop_probe.sv \
	       > $(STOP)/probe_build.log 2>&1 \
	  || echo "RTL probe runs: Verilator build failed, see $(STOP)/probe_build.log" >> $(STOP_NOT_RUN)
	for run in $(subst /,_,$(STOP_RUNS)); do \
	  plusargs="+verilator+seed+$(STOP_SEED) +test=$${run%_*} +case=$${run#*_} +period_ns=$(STOP_PERIOD)"; \
	  for build in signoff/bench/obj:$$run probe:$${run}_probe; do \
	    bench=$(STOP)/$${build%%:*}/bench; \
	    log=$(STOP)/logs/$${build#*:}.log; \
	    test -x $$bench || continue; \
	    timeout 600 $$bench $$plusargs > $$log 2>&1; \
	    test $$? -ne 124 || echo "$${run/_/ } on the RTL: stopped after 600 s, see $$log" >> $(STOP_NOT_RUN); \
	  done; \
	done
	scripts/netlist_sim.sh --db $(STOP_DB) --out $(STOP)/netlist --not-run $(STOP_NOT_RUN) --threads $(STOP_THREADS) \
	  --seed $(STOP_SEED) --period $(STOP_PERIOD) --sources "$(STOP_BENCH) tb/cpa_stop_probe.sv" $(STOP_RUNS) || true
	for corner in $(STOP_CORNERS); do \
	  FLOW_IN=$(abspath $(STOP_DB)) FLOW_SPEF=$(abspath $(STOP_SPEF)) FLOW_CORNER=$$corner \
	    FLOW_THREADS=$(STOP_THREADS) FLOW_REPORT=$(abspath $(STOP))/pulse_width_$$corner.tsv \
	    $(OPENROAD) -exit -no_init -threads $(STOP_THREADS) -log $(STOP)/logs/pulse_width_$$corner.log \
	    scripts/pulse_width.tcl > /dev/null \
	  || { rm -f $(STOP)/pulse_width_$$corner.tsv; \
	       echo "pulse widths at $$corner: openroad failed, see $(STOP)/logs/pulse_width_$$corner.log" >> $(STOP_NOT_RUN); }; \
	done
	python3 scripts/stop_report.py --command "make stop-report" --runs "$(STOP_RUNS)" --corners "$(STOP_CORNERS)" \
	  --not-run $(STOP_NOT_RUN) --netlist $(STOP_NETLIST_LOGS) --pulse $(STOP_PULSES) \
	  --out $(STOP)/stop_restart.rst $(STOP_LOGS)

# Committed reports are refreshed by hand
stop-report-runs: stop-report
	cp $(STOP)/stop_restart.rst runs/stop_restart.rst

# The report must fail on a log with a repeated record, a glitch at a gate
# in the netlist, a pulse under its Liberty limit and runs that were not made
STOP_BAD := tests/cases/stop_report_bad

stop-report-bad:
	@mkdir -p $(STOP)/bad
	! python3 scripts/stop_report.py --runs "stops/steep wake/steep" --corners "ss ff" \
	    --not-run $(STOP_BAD)/not_run.txt --netlist $(STOP_BAD)/stops_glitch_netlist.log \
	    --pulse $(STOP_BAD)/pulse_width_ss.tsv \
	    --out $(STOP)/bad/stop_restart.rst $(STOP_BAD)/stops_duplicated.log > $(STOP)/bad/report.txt
	grep -q "^FAIL stops steep: duplicated records 1$$" $(STOP)/bad/report.txt
	grep -q "^FAIL stops steep (netlist): u_phase_chain.u_shift_gate high phase 3.125 ns, under 6.250 ns$$" \
	  $(STOP)/bad/report.txt
	grep -q "^FAIL pulse_width_ss.tsv: u_core_root_gate.u_cell/GCLK high pulse 0.912 ns, under 1.380 ns$$" \
	  $(STOP)/bad/report.txt
	grep -q "^FAIL pulse_width_ss.tsv: u_host_root_gate.u_cell/CLK low pulse 2.500 ns, under its Liberty 2.821 ns$$" \
	  $(STOP)/bad/report.txt
	grep -q "^FAIL not run: wake steep on the netlist: stopped after 1200 s" $(STOP)/bad/report.txt
	grep -q "^FAIL not run: wake steep on the RTL: no log$$" $(STOP)/bad/report.txt
	grep -q "^FAIL not run: pulse widths at ff: no table$$" $(STOP)/bad/report.txt
	grep -q "^STOP REPORT FAIL" $(STOP)/bad/report.txt

# ------------------------------------------------------------------------------
# Stage 2 timing on the capacity case
# ------------------------------------------------------------------------------

STAGE2 ?= build/stage2

.PHONY: stage2-timing

# The probe is bound into the design, so like the stop report's it has its
# own build of the bench, with the models that signoff wrote.
stage2-timing:
	@mkdir -p $(STAGE2)
	signoff run $(SIGNOFF_CONFIG) -j $(STOP_THREADS) --only design,bench --out $(STAGE2)/signoff \
	  > $(STAGE2)/signoff.txt 2>&1 || tail -20 $(STAGE2)/signoff.txt
	verilator --binary -j $(STOP_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --Mdir $(STAGE2)/probe --prefix Vbench --top-module cpa_tb -o bench -Itb -Irtl \
	  $(STAGE2)/signoff/bench/models.sv $(STOP_SOURCES) tb/cpa_stage2_probe.sv > $(STAGE2)/probe_build.log 2>&1
	$(STAGE2)/probe/bench +test=capacity +period_ns=$(STOP_PERIOD) > $(STAGE2)/capacity.log
	grep -q "^BENCH PASS" $(STAGE2)/capacity.log
	grep "^stage2 \|^FIGURE" $(STAGE2)/capacity.log

# Picture of the routed layout for the README, met3 and met4 over the cell
# outlines
doc/images/cpa_routed.png: $(LAYOUT_DIR)/$(SIGNED).odb scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def_path=$(LAYOUT_DIR)/$(SIGNED).def -rd png=$@ \
	  -rd lefs="$(abspath $(CELL_LEFS))" -rd layers="OUTLINE met3 met4"

layout-picture: doc/images/cpa_routed.png

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every result from a clean checkout to the GDS and the views, then the
# project's own scripts beside the command's whole run. If the signed
# database fails to build, the target stops, so that no later step builds
# that stage again into the same folder. A failing view or check is
# recorded, the others still run, and the target fails at the end. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv. The command and the scripts read only the
# signed database, so they run side by side, with SIGNOFF_JOBS and
# STEP_THREADS threads.
SIGNOFF_BUILDS := eco
SIGNOFF_STEPS  := views views-bad clock-report clock-report-bad reset-report reset-report-bad scan-shift \
                  scan-shift-bad stop-report stop-report-bad xcheck xcheck-bad reset-crossings reset-crossings-bad \
                  sram-gate sram-gate-bad \
                  check-floorplan check-floorplan-bad check-keepout check-keepout-bad
SIGNOFF_FLAGS  ?=
SIGNOFF_JOBS   ?= $(THREADS)
STEP_THREADS   ?= $(THREADS)

signoff:
	@mkdir -p $(LOGS)
	@for step in $(SIGNOFF_BUILDS); do \
	  if $(MAKE) --no-print-directory $$step > $(LOGS)/signoff_$$step.log 2>&1; then echo "PASS $$step"; \
	  else echo "FAIL $$step (see $(LOGS)/signoff_$$step.log)"; exit 1; fi; \
	done
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff > $(LOGS)/signoff_run.log 2>&1 & \
	run=$$!; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory THREADS=$(STEP_THREADS) $$step > $(LOGS)/signoff_$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else echo "FAIL $$step (see $(LOGS)/signoff_$$step.log)"; status=1; fi; \
	done; \
	wait $$run || status=1; \
	tail -1 $(LOGS)/signoff_run.log; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/cpa.toml

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place.odb --out $(BUILD)/signoff-early

check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def

# The check must fail on a layout with a pin on the wrong edge
check-floorplan-bad: $(BUILD)/place.odb
	python3 tests/cases/floorplan_pin_moved/make_def.py $(BUILD)/place.def $(BUILD)/place_pin_moved.def
	! python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
	    --placed $(BUILD)/place_pin_moved.def > $(BUILD)/place_pin_moved.txt
	grep -q "^FAIL pin_sides .*adc_trigger on east" $(BUILD)/place_pin_moved.txt

# No cell and no met1 to met4 wire in the keep-out square of the signed
# database, which the ECO routes after the detailed route's own check
KEEPOUT_DB ?= $(LAYOUT_DIR)/$(SIGNED).odb

check-keepout: $(KEEPOUT_DB) scripts/check_keepout.tcl flow/settings.tcl
	FLOW_IN=$(abspath $(KEEPOUT_DB)) $(OPENROAD) -exit -no_init -threads 1 scripts/check_keepout.tcl \
	  > $(LAYOUT_DIR)/keepout.txt 2>&1 || true
	@grep "^keep-out\|^KEEPOUT" $(LAYOUT_DIR)/keepout.txt
	grep -q "^KEEPOUT PASS" $(LAYOUT_DIR)/keepout.txt

# The check must fail on the same database with a wire added in the square
check-keepout-bad: $(KEEPOUT_DB) scripts/check_keepout.tcl flow/settings.tcl
	FLOW_IN=$(abspath $(KEEPOUT_DB)) FLOW_BAD=1 $(OPENROAD) -exit -no_init -threads 1 scripts/check_keepout.tcl \
	  > $(LAYOUT_DIR)/keepout_bad.txt 2>&1 || true
	grep -q "^KEEPOUT FAIL 0 cells and 1 nets inside: keepout_probe$$" $(LAYOUT_DIR)/keepout_bad.txt

# Four-state reset check, and the same on a copy with a lost reset, which must fail
xcheck:
	scripts/xcheck.sh
xcheck-bad:
	! scripts/xcheck.sh tests/cases/xcheck_bad/lost_tvalid_reset.patch > /dev/null

# Sources of every asynchronous reset input, what the FIFO halves sample, and
# the words that a one-sided reset can split, on the flattened RTL with the
# scan controls tied low
reset-crossings:
	python3 scripts/reset_crossings.py

# The check must fail on a copy with two reset ports OR-ed ahead of one FIFO
# reset synchronizer and the write pointers stepped by the writer's enable,
# and on a copy in which each writer's word comes from flops that its own
# reset clears
RESET_CROSSINGS_BAD   := build/reset_crossings_bad.txt
RESET_CROSSINGS_SPLIT := build/reset_crossings_split.txt

reset-crossings-bad:
	@mkdir -p build
	! python3 scripts/reset_crossings.py --patch tests/cases/reset_crossings_bad/combined_reset_and_push.patch \
	    --out build/reset_crossings_bad > $(RESET_CROSSINGS_BAD)
	grep -q "^FAIL u_adc_fifo_wr_reset_sync.stage1 reset depends on rst_adc_n, rst_core_n " $(RESET_CROSSINGS_BAD)
	grep -q "^FAIL u_adc_fifo_wr_reset_sync.stage2 reset depends on rst_adc_n, rst_core_n " $(RESET_CROSSINGS_BAD)
	grep -q "^FAIL u_adc_fifo.wr_binary\[0\] samples u_adc_reset_sync.stage2$$" $(RESET_CROSSINGS_BAD)
	grep -q "^FAIL u_input_fifo.wr_gray\[0\] samples u_host_rx.main_valid$$" $(RESET_CROSSINGS_BAD)
	grep -q "^FAIL u_output_fifo.full_now samples u_result_packer.out_valid$$" $(RESET_CROSSINGS_BAD)
	grep -q "^FAIL u_output_fifo.wr_gray (6 bits) survives rst_core_n alone and samples u_result_packer.out_valid$$" \
	    $(RESET_CROSSINGS_BAD)
	grep -q "^RESET CROSSINGS FAIL (2 reset inputs, 13 FIFO samples, 4 split words)$$" $(RESET_CROSSINGS_BAD)
	! python3 scripts/reset_crossings.py --patch tests/cases/reset_crossings_bad/split_words.patch \
	    --out build/reset_crossings_split > $(RESET_CROSSINGS_SPLIT)
	grep -q "^FAIL u_adc_fifo.word_sample (27 bits) survives rst_adc_n alone and samples u_adc_capture.index\[0\]$$" \
	    $(RESET_CROSSINGS_SPLIT)
	grep -q "^FAIL u_output_fifo.word_sample (34 bits) survives rst_core_n alone and samples u_result_packer\." \
	    $(RESET_CROSSINGS_SPLIT)
	grep -q "^FAIL u_host_rx.skid_word (34 bits) survives rst_host_n alone and samples u_host_rx.discarding$$" \
	    $(RESET_CROSSINGS_SPLIT)
	grep -q "^RESET CROSSINGS FAIL (0 reset inputs, 0 FIFO samples, 3 split words)$$" $(RESET_CROSSINGS_SPLIT)

# SRAM port clock gates in Icarus on the kit's models, and the same with a
# 512x32 copy whose gates pass only the selected edges, which must fail
SRAM_GATE       := build/sram_gate
SRAM_GATE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: sram-gate sram-gate-bad

# Icarus cannot elaborate the models' access printing, so it is cut from
# run-time copies, as in the four-state check
$(SRAM_GATE)/%.v: $(SRAMS)/verilog/%.v
	@mkdir -p $(dir $@)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e 's/\$$display(.*);/;/' $< > $@

define sram_gate
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s sram_gate_tb -o $(SRAM_GATE)/$(1).vvp tests/sram_gate_tb.sv $(2) \
	  rtl/cpa_sram_256x32.sv rtl/cpa_clock_gate.sv $(SRAM_GATE_CELLS)/primitives.v $(SRAM_GATE_CELLS)/sky130_fd_sc_hd.v \
	  $(foreach m,$(MACROS),$(SRAM_GATE)/$(m).v) 2> $(SRAM_GATE)/$(1)_compile.log \
	  || { cat $(SRAM_GATE)/$(1)_compile.log; exit 1; }
	timeout 60 vvp -n $(SRAM_GATE)/$(1).vvp > $(SRAM_GATE)/$(1).log
endef

sram-gate: $(foreach m,$(MACROS),$(SRAM_GATE)/$(m).v)
	$(call sram_gate,rtl,rtl/cpa_sram_512x32.sv)
	@cat $(SRAM_GATE)/rtl.log
	! grep -q '^ERROR' $(SRAM_GATE)/rtl.log
	grep -q '^SRAM GATE PASS$$' $(SRAM_GATE)/rtl.log

sram-gate-bad: $(foreach m,$(MACROS),$(SRAM_GATE)/$(m).v)
	$(call sram_gate,bad,tests/cases/sram_gate_bad/cpa_sram_512x32.sv)
	grep -q '^FAIL .* 512x32 port 1: word line held, select registered (csb_reg=0) at an idle edge$$' \
	  $(SRAM_GATE)/bad.log
	grep -q '^SRAM GATE FAIL' $(SRAM_GATE)/bad.log

# Long run at N = 4,096 with full-scale input, outside the sign-off bench
long:
	python3 model/gen_cases.py --long
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/long/signoff > /dev/null
	build/long/signoff/bench/obj/bench +test=workload +case_root=build/model +case=long \
	  +period_ns=12.5 | tee build/long/long.log | grep -v '^SIGNOFF'
	grep -q '^BENCH PASS$$' build/long/long.log

# The command's checks of the RTL run beside placement, with four threads
# of their own, and the early sign-off beside the project's checks of the
# placed database. With the early sign-off after the checks, CI took
# 1,264 s with nothing else running; with it beside them, 1,198 s.
# Placement took 987 s on 8 threads and 988 s on 11, so CI places on
# LAYOUT_THREADS, as the signed chain does. The early sign-off is called
# directly, not through a second make: two makes in one build folder
# race on the stage signatures, and in one CI run both placed again.
CI_MAKE = $(MAKE)

ci:
	@mkdir -p $(BUILD)
	@signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci \
	  > $(BUILD)/signoff-ci.log 2>&1 & pid=$$!; \
	status=0; $(CI_MAKE) xcheck xcheck-bad reset-crossings reset-crossings-bad sram-gate sram-gate-bad place || status=1; \
	wait $$pid || status=1; cat $(BUILD)/signoff-ci.log; exit $$status
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place.odb --out $(BUILD)/signoff-early \
	  > $(BUILD)/early-ci.log 2>&1 & pid=$$!; \
	status=0; \
	{ $(CI_MAKE) check-floorplan && $(CI_MAKE) check-floorplan-bad \
	  && $(CI_MAKE) check-keepout-bad KEEPOUT_DB=$(BUILD)/place.odb \
	  && $(CI_MAKE) scan-shift SCAN_DB=$(BUILD)/place.odb && $(CI_MAKE) scan-shift-bad SCAN_DB=$(BUILD)/place.odb \
	  && $(CI_MAKE) clock-report-bad && $(CI_MAKE) reset-report-bad && $(CI_MAKE) stop-report-bad \
	  && $(CI_MAKE) views-bad; } || status=1; \
	wait $$pid || status=1; cat $(BUILD)/early-ci.log; exit $$status

clean-flow:
	rm -rf $(BUILD)

# Supply feed points for the drop analysis, written from the power grid
feed-points: $(BUILD)/pdn.odb
	FLOW_IN=$(abspath $<) FLOW_REPORT=$(abspath signoff/cpa_feed.toml) \
	  $(OPENROAD) -exit -no_init scripts/feed_points.tcl
