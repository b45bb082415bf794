# Isar-Demod build

SHELL := /bin/bash
TOP := isar_demod
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
VIEWS_DIR := $(FLOW_DIR)/views
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
FLOW_CELL_AREA ?=
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

include tools/tools.mk

export FLOW_DIR
export FLOW_NETLIST := $(NETLIST)
export FLOW_CELL_AREA

.PHONY: all synth floorplan pdn place placed timing picture check check-selftest early clean FORCE
all: placed timing check

# Rebuild a stage only when the content of its inputs changes. Each stage
# depends on a digest of its inputs and settings, which is rewritten only
# when it differs, so dates alone never restart a stage.
define digest
	@mkdir -p $(@D)
	@{ echo "$(NETLIST) $(FLOW_CELL_AREA)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

COMMON := flow/common.tcl flow/config.tcl

# Run-time views of the SRAMs
# The Liberty copies drop the 0.04 ns slew limit on address and mask pins
# that no cell meets, which stops repair; sign-off lists those pins with
# their reason. The LEF copies give each input an antenna gate area, which
# the kit's LEF lacks, so that antenna repair sees the SRAM pins.
VIEWS := $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef $(VIEWS_DIR)/$(sram)_TT_1p8V_25C.lib)

$(VIEWS_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/synth.digest: $(RTL_FILES) constraints/func.sdc tools/synth.tcl FORCE
	$(digest)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.digest
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call synthesize,$(TOP),$(RTL_FILES),constraints/func.sdc,$(SYNTH_DIR))
	cat $(SYNTH_DIR)/synth_units.txt

# Layout stages, each saving a database
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
placed: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/floorplan.digest: $(NETLIST) $(VIEWS) constraints/func.sdc flow/floorplan.tcl $(COMMON) FORCE
	$(digest)
$(FLOW_DIR)/pdn.digest: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(COMMON) FORCE
	$(digest)
$(FLOW_DIR)/scan_swap.digest: $(FLOW_DIR)/pdn.odb flow/scan_swap.tcl $(COMMON) FORCE
	$(digest)
$(FLOW_DIR)/place.digest: $(FLOW_DIR)/scan_swap.odb constraints/func.sdc flow/place.tcl $(COMMON) FORCE
	$(digest)
$(FLOW_DIR)/scan_stitch.digest: $(FLOW_DIR)/place.odb flow/scan_stitch.tcl $(COMMON) FORCE
	$(digest)
$(FLOW_DIR)/spares.digest: $(FLOW_DIR)/scan_stitch.odb flow/spares.tcl $(COMMON) FORCE
	$(digest)
$(FLOW_DIR)/repair.digest: $(FLOW_DIR)/spares.odb constraints/func.sdc flow/repair.tcl $(COMMON) FORCE
	$(digest)
$(FLOW_DIR)/detail_place.digest: $(FLOW_DIR)/repair.odb flow/detail_place.tcl $(COMMON) FORCE
	$(digest)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.digest
	$(call layout,flow/$*.tcl,$(FLOW_DIR)/$*.log)

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/detail_place.odb

# Placed timing at the slow corner
timing: $(FLOW_DIR)/timing/func_summary.txt $(FLOW_DIR)/timing/shift_summary.txt

$(FLOW_DIR)/timing_%.digest: $(FLOW_DIR)/detail_place.odb constraints/%.sdc flow/report_placed.tcl $(COMMON) FORCE
	$(digest)

$(FLOW_DIR)/timing/%_summary.txt: $(FLOW_DIR)/timing_%.digest
	@mkdir -p $(@D)
	FLOW_MODE=$* $(call layout,flow/report_placed.tcl,$(FLOW_DIR)/timing_$*.log)
	cat $@ $(FLOW_DIR)/timing/$*_units.txt

# Layout picture for the README
picture: runs/placed.png

runs/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	$(call picture,$<,$@,$(FLOW_DIR)/picture.log)

# Floorplan and scan targets
check: $(FLOW_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/floorplan.def --config flow/config.tcl

# The check must fail on a floorplan that breaks the plan
check-selftest:
	@echo "checking a deliberately bad floorplan, which must fail"
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --config flow/config.tcl > $(FLOW_DIR)/check_selftest.log; \
	then echo "the check passed a bad floorplan"; exit 1; \
	else grep -c FAIL $(FLOW_DIR)/check_selftest.log | sed 's/^/failures found: /'; fi

# Constraints and taps before routing
early: $(FLOW_DIR)/placed.def
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/placed.def --out $(FLOW_DIR)/so_early

clean:
	rm -rf $(FLOW_DIR)

FORCE:

.SECONDARY:
