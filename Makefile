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

.PHONY: all synth floorplan pdn place early check-floorplan check-floorplan-bad xcheck xcheck-bad long ci clean-flow FORCE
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
	@mkdir -p $(LOGS)
	FLOW_IN=$(abspath $(1)) FLOW_OUT=$(abspath $@) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LOGS)/$(notdir $(basename $@)).log $(2) > /dev/null \
	  || { tail -30 $(LOGS)/$(notdir $(basename $@)).log; rm -f $@; exit 1; }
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
