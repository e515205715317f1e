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

export FLOW_BUILD   := $(abspath $(BUILD))
export FLOW_THREADS := $(THREADS)

.PHONY: all synth floorplan pdn place cts global-route route final clock-report clock-report-bad early \
        check-floorplan check-floorplan-bad xcheck xcheck-bad long ci clean-flow FORCE
all: place

# ------------------------------------------------------------------------------
# Stage signatures
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs' contents changes, whatever the
# files' dates. Each signature holds the one of the stage before it.
define signature
	@mkdir -p $(dir $@)
	@{ cat $(filter %.sig,$^) /dev/null; sha256sum $(filter-out %.sig FORCE,$^); echo '$(1)'; } \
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

$(LAYOUT_DIR)/cts.sig: $(PLACED_DIR)/place.sig flow/cts.tcl flow/report_timing.tcl $(STAGE_TCL) FORCE
	$(call signature)
$(LAYOUT_DIR)/global_route.sig: $(LAYOUT_DIR)/cts.sig flow/route.tcl FORCE
	$(call signature)
$(LAYOUT_DIR)/final.sig: $(LAYOUT_DIR)/global_route.sig FORCE
	$(call signature)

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
            RTL_FILES="$(abspath $(RTL_FILES))" MACRO_VIEWS=$(abspath $(BUILD)/macros) NUM_CORES=$(THREADS)

$(BUILD)/synth.odb: $(BUILD)/synth.sig
	@mkdir -p $(LOGS)
	$(ORFS_MAKE) clean_synth > /dev/null
	TMPDIR=/tmp $(ORFS_MAKE) synth > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	cp $(RESULTS)/1_synth.odb $@
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS)/reports/sky130hd/cpa/base/synth_stat.txt $(BUILD)/synth_stat.txt
	@grep -m1 "Chip area" $(BUILD)/synth_stat.txt || true

synth: $(BUILD)/synth.odb

# ------------------------------------------------------------------------------
# Own stages
# ------------------------------------------------------------------------------

define stage
	@mkdir -p $(dir $@)logs
	FLOW_IN=$(abspath $(1)) FLOW_OUT=$(abspath $@) $(3) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(dir $@)logs/$(notdir $(basename $@)).log $(2) > /dev/null \
	  || { tail -30 $(dir $@)logs/$(notdir $(basename $@)).log; rm -f $@; exit 1; }
	@test -f $@
endef

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig $(BUILD)/synth.odb
	$(call stage,$(BUILD)/synth.odb,flow/floorplan.tcl)
$(BUILD)/pdn.odb: $(BUILD)/pdn.sig $(BUILD)/floorplan.odb
	$(call stage,$(BUILD)/floorplan.odb,flow/pdn.tcl)
$(BUILD)/place.odb: $(BUILD)/place.sig $(BUILD)/pdn.odb
	$(call stage,$(BUILD)/pdn.odb,flow/place.tcl)
	$(call timing_report,func)
	$(call timing_report,shift)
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

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sig $(PLACED_DIR)/place.odb
	$(call stage,$(PLACED_DIR)/place.odb,flow/cts.tcl)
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

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.lyt
	klayout -zz -rd design_name=cpa -rd in_def=$(LAYOUT_DIR)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd config_file= -rd seal_file= -rd out_file=$@ -rd tech_file=$(LAYOUT_DIR)/final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/logs/final_gds.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/final_gds.log; rm -f $@; exit 1; }
	@! grep -i "warning.*lef\|no such" $(LAYOUT_DIR)/logs/final_gds.log

cts: $(LAYOUT_DIR)/cts.odb
global-route: $(LAYOUT_DIR)/global_route.odb
route: $(LAYOUT_DIR)/final.odb
final: $(LAYOUT_DIR)/final.gds

# Insertion delay and skew per domain tree in each mode, at both corners
CLOCK_TABLES := $(foreach m,func shift,$(foreach c,ss ff,$(LAYOUT_DIR)/clock_$(m)_$(c).tsv))

$(LAYOUT_DIR)/clock_%.tsv: $(LAYOUT_DIR)/final.odb scripts/clock_sinks.tcl
	FLOW_IN=$(abspath $<) FLOW_SPEF=$(abspath $(LAYOUT_DIR))/final.spef FLOW_MODE=$(word 1,$(subst _, ,$*)) \
	  FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_REPORT=$(abspath $@) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LAYOUT_DIR)/logs/clock_$*.log scripts/clock_sinks.tcl \
	  > /dev/null || { tail -30 $(LAYOUT_DIR)/logs/clock_$*.log; exit 1; }

clock-report: $(CLOCK_TABLES)
	python3 scripts/clock_report.py $(CLOCK_TABLES)

# The report must fail on a tree that misses its limits
clock-report-bad:
	! python3 scripts/clock_report.py tests/cases/clock_report_late/clock_*.tsv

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

# Four-state reset check, and the same on a copy with a lost reset, which must fail
xcheck:
	scripts/xcheck.sh
xcheck-bad:
	! scripts/xcheck.sh tests/cases/xcheck_bad/lost_tvalid_reset.patch > /dev/null

# Long run at N = 4,096 with full-scale input, outside the sign-off bench
long:
	python3 model/gen_cases.py --long
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/long/signoff > /dev/null
	build/long/signoff/bench/obj/bench +test=workload +case_root=build/model +case=long \
	  +period_ns=12.5 | tee build/long/long.log | grep -v '^SIGNOFF'
	grep -q '^BENCH PASS$$' build/long/long.log

ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

clean-flow:
	rm -rf $(BUILD)
