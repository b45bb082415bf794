# Isar-Demod build

SHELL := /bin/bash
TOP := isar_demod
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
VIEWS_DIR := $(FLOW_DIR)/views
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
# Cell area of the netlist at RTL freeze, with scan flops, which fixes the
# outline at 55% of the rows left for cells (die 4392.00 x 1098.00 um).
FLOW_CELL_AREA ?= 819242
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

include tools/tools.mk

export FLOW_DIR
export FLOW_NETLIST := $(NETLIST)
export FLOW_CELL_AREA

.PHONY: all synth floorplan pdn place placed flow netlist timing picture check check-selftest early flow-reports \
	check-flow check-flow-selftest equivalence gds ci ci-signoff signoff clean reset-x reset-x-netlist \
	survivors survivors-selftest FORCE
all: placed timing check

# Rebuild a stage only when the content of its inputs changes. Each stage
# depends on a digest of its inputs and settings, which is rewritten only
# when it differs, so dates alone never restart a stage.
define digest
	@mkdir -p $(@D)
	@{ echo "$(NETLIST) $(FLOW_CELL_AREA)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Digest of a layout stage
# A setting that a stage's scripts read with [setting NAME default] comes
# from the environment, so the digest holds the value of each one that the
# environment sets, with the names read from those scripts. It also holds
# tools/tools.mk, which gives the layout tool's command and the clock tree
# builder's options.
settings_of = $(sort $(shell grep -ho '\[setting [A-Z][A-Z0-9_]*' $(1) /dev/null | cut -d' ' -f2))

define layout_digest
	@mkdir -p $(@D)
	@{ echo "$(NETLIST) $(FLOW_CELL_AREA)"; \
		for name in $(call settings_of,$(filter %.tcl,$^)); do [ -z "$${!name}" ] || echo "$$name=$${!name}"; done; \
		sha256sum tools/tools.mk $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

COMMON := flow/common.tcl flow/config.tcl

# Run-time views of the SRAMs
# The Liberty copies drop the 0.04 ns slew limit on address and mask pins
# that no cell meets, which stops repair; sign-off lists those pins with
# their reason. The LEF copies give each input an antenna gate area, which
# the kit's LEF lacks, so that antenna repair sees the SRAM pins. The copy
# of the cell LEF takes the gate area off the diode cell's pin: the
# router's check added it to the gates of each net with a diode and read
# ratios up to several times under the antenna rules' own count.
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
VIEWS := $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef $(VIEWS_DIR)/$(sram)_TT_1p8V_25C.lib) \
	$(VIEWS_DIR)/sky130_fd_sc_hd.lef

$(VIEWS_DIR)/sky130_fd_sc_hd.lef: $(CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO /{diode = ($$2 ~ /__diode_/)} !(diode && /ANTENNAGATEAREA/)' $< > $@
	test $$(grep -c ANTENNAGATEAREA $<) -eq $$(( $$(grep -c ANTENNAGATEAREA $@) + 1 ))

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
	$(layout_digest)
$(FLOW_DIR)/pdn.digest: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(COMMON) FORCE
	$(layout_digest)
$(FLOW_DIR)/scan_swap.digest: $(FLOW_DIR)/pdn.odb flow/scan_swap.tcl $(COMMON) FORCE
	$(layout_digest)
$(FLOW_DIR)/place.digest: $(FLOW_DIR)/scan_swap.odb constraints/func.sdc flow/place.tcl $(COMMON) FORCE
	$(layout_digest)
$(FLOW_DIR)/scan_stitch.digest: $(FLOW_DIR)/place.odb flow/scan_stitch.tcl $(COMMON) FORCE
	$(layout_digest)
$(FLOW_DIR)/spares.digest: $(FLOW_DIR)/scan_stitch.odb flow/spares.tcl $(COMMON) FORCE
	$(layout_digest)
$(FLOW_DIR)/repair.digest: $(FLOW_DIR)/spares.odb constraints/func.sdc flow/repair.tcl $(COMMON) FORCE
	$(layout_digest)
$(FLOW_DIR)/detail_place.digest: $(FLOW_DIR)/repair.odb flow/detail_place.tcl $(COMMON) FORCE
	$(layout_digest)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.digest
	$(call layout,flow/$*.tcl,$(FLOW_DIR)/$*.log)
	@test -s $@ || { echo "flow/$*.tcl saved no $@"; exit 1; }

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/detail_place.odb

# Stages after detailed placement, as script:database
# Each joins the flow once its script exists, and reads the database of the
# stage before it. LAST_STAGE is the database of the furthest one, which
# the flow checks, the netlist of the layout and CI take.
LATER_STAGES := cts:cts route_global:route_global route_detail:route route_finish:final
BUILT_STAGES := detail_place:detail_place \
	$(foreach stage,$(LATER_STAGES),$(if $(wildcard flow/$(firstword $(subst :, ,$(stage))).tcl),$(stage)))
LAST_STAGE := $(lastword $(subst :, ,$(lastword $(BUILT_STAGES))))

# Stop the flow at an earlier stage's database (CI stops at placement until
# global routing runs without overflow)
ifneq ($(FLOW_END),)
LAST_STAGE := $(FLOW_END)
endif
SDCS := constraints/func.sdc constraints/shift.sdc

# Rules of a later stage: $(1) database before it, $(2) script, $(3) its database
define later_stage
$(FLOW_DIR)/$(3).digest: $(FLOW_DIR)/$(1).odb flow/$(2).tcl $(COMMON) $(wildcard flow/route_common.tcl) $(SDCS) FORCE
	$$(layout_digest)

$(FLOW_DIR)/$(3).odb: $(FLOW_DIR)/$(3).digest
	$$(call layout,flow/$(2).tcl,$(FLOW_DIR)/$(2).log)
	@test -s $$@ || { echo "flow/$(2).tcl saved no $$@"; exit 1; }
endef
STAGE_DATABASES := $(foreach stage,$(BUILT_STAGES),$(lastword $(subst :, ,$(stage))))
STAGE_LINKS := $(join $(addsuffix :,$(filter-out $(lastword $(STAGE_DATABASES)),$(STAGE_DATABASES))),$(wordlist 2,9,$(BUILT_STAGES)))
$(foreach link,$(STAGE_LINKS),$(eval $(call later_stage,$(word 1,$(subst :, ,$(link))),$(word 2,$(subst :, ,$(link))),$(word 3,$(subst :, ,$(link))))))

flow: $(FLOW_DIR)/$(LAST_STAGE).odb $(FLOW_DIR)/placed.def

# Placed timing at the slow corner
timing: $(FLOW_DIR)/timing/func_summary.txt $(FLOW_DIR)/timing/shift_summary.txt

$(FLOW_DIR)/timing_%.digest: $(FLOW_DIR)/detail_place.odb constraints/%.sdc flow/report_placed.tcl $(COMMON) FORCE
	$(layout_digest)

$(FLOW_DIR)/timing/%_summary.txt: $(FLOW_DIR)/timing_%.digest
	@mkdir -p $(@D)
	FLOW_MODE=$* $(call layout,flow/report_placed.tcl,$(FLOW_DIR)/timing_$*.log)
	cat $@ $(FLOW_DIR)/timing/$*_units.txt

# Layout picture for the README
picture: runs/placed.png

runs/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	$(call picture,$<,$@,$(FLOW_DIR)/picture.log)

# Netlist of the last stage, for the equivalence check
netlist: $(FLOW_DIR)/layout.v

$(FLOW_DIR)/layout.digest: $(FLOW_DIR)/$(LAST_STAGE).odb scripts/write_netlist.tcl $(COMMON) FORCE
	$(layout_digest)

$(FLOW_DIR)/layout.v: $(FLOW_DIR)/layout.digest
	FLOW_STAGE=$(LAST_STAGE) $(call layout,scripts/write_netlist.tcl,$(FLOW_DIR)/layout.log)

# Floorplan and scan targets
check: $(FLOW_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/floorplan.def --config flow/config.tcl \
		--signoff signoff/$(TOP).toml --pending signoff/pending

# The check must fail on bad floorplans, and on exactly their faults
# The hand-written DEF in tests/cases/floorplan_bad breaks most rules at
# once. Every other case is a copy of the placed design, or of the
# floorplan, settings or sign-off configuration that go with it, with one
# fault, which scripts/break_floorplan.py writes from the good files. A
# fault that moves a macro, a strap or a chain also fails the rules that
# follow from it. The check must end with status 1 on each bad case and
# fail exactly the rules in its expected list, and it must pass the
# placed design itself. A status of 2 means that the check could not run.
FLOORPLAN_BAD := tests/cases/floorplan_bad
FLOORPLAN_SELFTEST := $(FLOW_DIR)/check_selftest
FLOORPLAN_CASES := $(basename $(notdir $(wildcard $(FLOORPLAN_BAD)/*.expected)))
FLOORPLAN_SELFTEST_JOBS ?= 4

# Link the inputs of a case into folder $(1): placed DEF $(2), floorplan DEF $(3)
define floorplan_inputs
	@mkdir -p $(1)
	@ln -sfn $(abspath $(2)) $(1)/placed.def && ln -sfn $(abspath $(3)) $(1)/floorplan.def \
		&& ln -sfn $(abspath flow/config.tcl) $(1)/config.tcl && ln -sfn $(abspath signoff/$(TOP).toml) $(1)/signoff.toml
endef

# Check the inputs in folder $(1), wanting status $(2) and the failing rules of list $(3)
# The open items of signoff/pending hold for every case but those that break
# an open rule on purpose, which are checked without them.
FLOORPLAN_OPEN_CASES := crowded written
define floorplan_case
	@status=0; \
	python3 scripts/check_floorplan.py --def $(1)/placed.def --start $(1)/floorplan.def --config $(1)/config.tcl \
		--signoff $(1)/signoff.toml $(if $(filter $(FLOORPLAN_OPEN_CASES),$(notdir $(1))),,--pending signoff/pending) \
		> $(1).log 2>&1 || status=$$?; \
	grep '^  FAIL' $(1).log | grep -o '\[floorplan/[^]:]*' | tr -d '[' | LC_ALL=C sort -u > $(1).found; \
	if [ $$status -ne $(2) ]; then \
		tail -5 $(1).log; echo "$(notdir $(1)): the check ended with status $$status, not $(2)"; exit 1; \
	fi; \
	if ! diff $(1).found $(3) > $(1).diff; then \
		sed -e 's/^</  failed, not expected:/' -e 's/^>/  expected, did not fail:/' $(1).diff | grep '^ '; \
		echo "$(notdir $(1)): the check missed or added faults, see $(1).log"; exit 1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "$(notdir $(1)): passed"; \
	else echo "$(notdir $(1)): failed as it must, on $$(tr '\n' ' ' < $(1).found)"; fi; \
	cp $(1).found $(1).result
endef

check-selftest: $(FLOW_DIR)/placed.def
	@rm -rf $(FLOORPLAN_SELFTEST) && mkdir -p $(FLOORPLAN_SELFTEST)
	@cases=$$(python3 scripts/break_floorplan.py --list) || { echo "scripts/break_floorplan.py did not run"; exit 1; }; \
	if [ "$$(echo $$cases | tr ' ' '\n' | sort)" != "$$(echo $(FLOORPLAN_CASES) | tr ' ' '\n' | sort)" ]; then \
		echo "the cases of scripts/break_floorplan.py and the expected lists in $(FLOORPLAN_BAD) differ"; exit 1; \
	fi
	@echo "checking the placed design, which must pass, and the hand-written DEF and $(words $(FLOORPLAN_CASES)) bad" \
		"copies, which must fail"
	@$(MAKE) --no-print-directory -k -j $(FLOORPLAN_SELFTEST_JOBS) \
		$(addprefix $(FLOORPLAN_SELFTEST)/,$(addsuffix .result,good written $(FLOORPLAN_CASES))) \
		|| { echo "floorplan check self-test FAILED"; exit 1; }
	@echo "floorplan check self-test passed: the placed design passes and every bad case fails exactly its rules"

$(FLOORPLAN_SELFTEST)/good.result: FORCE
	$(call floorplan_inputs,$(basename $@),$(FLOW_DIR)/placed.def,$(FLOW_DIR)/floorplan.def)
	$(call floorplan_case,$(basename $@),0,/dev/null)

$(FLOORPLAN_SELFTEST)/written.result: $(FLOORPLAN_BAD)/expected FORCE
	$(call floorplan_inputs,$(basename $@),$(FLOORPLAN_BAD)/placed.def,$(FLOORPLAN_BAD)/placed.def)
	$(call floorplan_case,$(basename $@),1,$<)

# The copies are as large as the placed DEF, so a case that passes drops them
$(FLOORPLAN_SELFTEST)/%.result: $(FLOORPLAN_BAD)/%.expected FORCE
	@mkdir -p $(@D)
	@python3 scripts/break_floorplan.py --case $* --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/floorplan.def \
		--config flow/config.tcl --signoff signoff/$(TOP).toml --out $(basename $@) > $(basename $@).made 2>&1 \
		|| { cat $(basename $@).made; echo "$*: the bad copy could not be written"; exit 1; }
	$(call floorplan_case,$(basename $@),1,$<)
	@rm -f $(basename $@)/placed.def $(basename $@)/floorplan.def

# Reports of the last stage
# Constraints, placement, macros, supplies and wiring, and the slack of
# each mode at the slow and fast corners. A routed stage is held to the
# router's last check of it.
CHECKS_DIR := $(FLOW_DIR)/checks
CLOCK_TREE := $(if $(filter-out detail_place,$(LAST_STAGE)),1,0)
ROUTER_REPORT := $(FLOW_DIR)/reports/$(if $(filter final,$(LAST_STAGE)),final_drc.rpt,route_drc_check.rpt)
FLOW_MODES := func shift
FLOW_CORNERS := ss ff

flow-reports: $(CHECKS_DIR)/written

$(FLOW_DIR)/checks.digest: $(FLOW_DIR)/$(LAST_STAGE).odb scripts/flow_reports.tcl scripts/flow_timing.tcl $(SDCS) $(COMMON) \
		flow/route_common.tcl FORCE
	$(layout_digest)

$(CHECKS_DIR)/written: $(FLOW_DIR)/checks.digest
	rm -rf $(CHECKS_DIR)
	mkdir -p $(CHECKS_DIR)
	FLOW_STAGE=$(LAST_STAGE) FLOW_REPORTS=$(CHECKS_DIR) FLOW_ROUTER_REPORT=$(ROUTER_REPORT) \
		$(call layout,scripts/flow_reports.tcl,$(CHECKS_DIR)/layout.log)
	for mode in $(FLOW_MODES); do \
		for corner in $(FLOW_CORNERS); do \
			echo "timing $$mode mode at $$corner"; \
			FLOW_STAGE=$(LAST_STAGE) FLOW_REPORTS=$(CHECKS_DIR) FLOW_CLOCK_TREE=$(CLOCK_TREE) FLOW_MODE=$$mode \
				FLOW_CORNER=$$corner $(call layout,scripts/flow_timing.tcl,$(CHECKS_DIR)/timing_$${mode}_$$corner.log) \
				|| exit 1; \
		done; \
	done
	echo $(LAST_STAGE) > $@

# Fail on every fault that signoff/pending does not list
check-flow: $(CHECKS_DIR)/written
	python3 scripts/check_flow.py --reports $(CHECKS_DIR) --pending signoff/pending --config signoff/$(TOP).toml \
		--modes $(FLOW_MODES) --corners $(FLOW_CORNERS)

# The flow check must fail on bad reports, and on exactly their faults
check-flow-selftest:
	@echo "checking deliberately bad flow reports, which must fail"
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_flow.py --reports tests/cases/flow_bad --pending tests/cases/flow_bad/pending \
		> $(FLOW_DIR)/check_flow_selftest.log; \
	then echo "the check passed bad reports"; exit 1; fi
	@grep -o '\[flow/[^]:]*' $(FLOW_DIR)/check_flow_selftest.log | tr -d '[' | sort | diff - tests/cases/flow_bad/expected \
		|| { echo "the check missed or added faults of tests/cases/flow_bad"; exit 1; }
	@grep -c FAIL $(FLOW_DIR)/check_flow_selftest.log | sed 's/^/failures found: /'

# Equivalence of the last netlist and the RTL
equivalence: $(FLOW_DIR)/layout.v $(SYNTH_DIR)/$(TOP).v
	$(call equivalence,$(FLOW_DIR)/layout.v,$(SYNTH_DIR)/stages,$(FLOW_DIR)/equivalence,$(RTL_FILES))

# Outputs known after a reset from an unknown state, in four states
RESET_X_DIR := $(FLOW_DIR)/reset_x

reset-x:
	RESET_X_OUT=$(RESET_X_DIR) tools/run_reset_x.sh rtl

reset-x-netlist: $(NETLIST)
	RESET_X_OUT=$(RESET_X_DIR) tools/run_reset_x.sh netlist $(NETLIST)

# Surviving mutants of the sign-off, as number:module
# Each numbered patch in tests/cases/mutants must be proved to change no output at
# the ports of its module. The module is the unit itself where its own ports
# cannot show the mutant, the lane where they can, and the block where the
# lane's can.
SURVIVORS := 26:isar_lane 27:isar_phase 95:isar_demod 99:isar_lane 101:isar_lane 102:isar_lane 106:isar_lane
SURVIVORS_DIR := build/survivors

survivors:
	@failed=""; \
	for survivor in $(SURVIVORS); do \
		number=$${survivor%%:*}; module=$${survivor#*:}; \
		start=$$(date +%s); \
		echo "== mutant $$number at the ports of $$module"; \
		$(call prove_mutant,$$module,tests/cases/mutants/$$number.patch,$(SURVIVORS_DIR)/$$number,$(RTL_FILES)) \
			|| failed="$$failed $$number"; \
		echo "== mutant $$number took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutants not proved:$$failed"; exit 1; fi; \
	echo "every surviving mutant is proved to change no output"

# The proof must find the difference of each control mutant
survivors-selftest:
	@wrong=""; \
	for survivor in $(SURVIVORS); do \
		number=$${survivor%%:*}; module=$${survivor#*:}; \
		echo "== control of mutant $$number at the ports of $$module, which must differ"; \
		status=0; \
		$(call prove_mutant,$$module,tests/cases/mutants/$$number.control.patch,$(SURVIVORS_DIR)/$$number.control,$(RTL_FILES)) \
			|| status=$$?; \
		[ $$status -eq 1 ] || wrong="$$wrong $$number"; \
	done; \
	if [ -n "$$wrong" ]; then echo "controls not found to differ:$$wrong"; exit 1; fi; \
	echo "every control differs"

# Surviving mutants proved with the open formal tools, as number:module
# Each proof is a miter of the original and the mutated module in SBY,
# unbounded, with the helper properties of tests/formal/NUMBER.sv. Only a pass of
# every task counts, and an unknown, a time-out or an error fails like a difference.
SURVIVOR_PROOFS := 26:isar_lane 99:isar_lane 101:isar_lane 102:isar_lane
SURVIVOR_PROOFS_DIR := build/survivor_proofs
SURVIVOR_PROOF_BUDGET := 1800

.PHONY: survivor-proofs survivor-proofs-selftest

survivor-proofs:
	@failed=""; \
	for survivor in $(SURVIVOR_PROOFS); do \
		number=$${survivor%%:*}; module=$${survivor#*:}; \
		start=$$(date +%s); \
		echo "== mutant $$number at the ports of $$module, by SBY"; \
		scripts/prove_survivor.py --timeout $(SURVIVOR_PROOF_BUDGET) $$number $$module \
			tests/cases/mutants/$$number.patch $(SURVIVOR_PROOFS_DIR)/$$number $(RTL_FILES) \
			|| failed="$$failed $$number"; \
		echo "== mutant $$number took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutants not proved:$$failed"; exit 1; fi; \
	echo "every listed mutant is proved to change no output"

# The same miter must show a difference for each control mutant, by BMC or by
# simulating a payload
survivor-proofs-selftest:
	@wrong=""; \
	for survivor in $(SURVIVOR_PROOFS); do \
		number=$${survivor%%:*}; module=$${survivor#*:}; \
		echo "== control of mutant $$number at the ports of $$module, which must differ"; \
		status=0; \
		scripts/prove_survivor.py --control --timeout $(SURVIVOR_PROOF_BUDGET) $$number $$module \
			tests/cases/mutants/$$number.control.patch $(SURVIVOR_PROOFS_DIR)/$$number.control $(RTL_FILES) \
			|| status=$$?; \
		[ $$status -eq 1 ] || wrong="$$wrong $$number"; \
	done; \
	if [ -n "$$wrong" ]; then echo "controls not found to differ:$$wrong"; exit 1; fi; \
	echo "every control differs"

# Mutant 95 on the RTL. The proof must pass, and its control and the same proof
# on a copy with DR39 put back (SURVIVOR_DEFECT as a base patch of both copies)
# must fail. The lane simulations must give no difference on the drop
# stimulus and a difference on a one-symbol start that breaks the start rule,
# and the demultiplexer must be proved to hold each lane's data between its
# beats, with its own control failing. The expected exit status comes first.
SURVIVOR_DEFECT := tests/cases/mutants/begin_drop.patch
SURVIVOR_FIXED_DIR := $(SURVIVOR_PROOFS_DIR)/95_fixed

.PHONY: survivor-proof-95-fixed

survivor-proof-95-fixed:
	@wrong=""; dir=$(SURVIVOR_FIXED_DIR); \
	prove="scripts/prove_survivor.py --timeout $(SURVIVOR_PROOF_BUDGET) --properties tests/formal/95_fixed.sv"; \
	defect="$$prove --base $(SURVIVOR_DEFECT)"; \
	expect() { \
		want=$$1; name=$$2; shift 2; status=0; start=$$(date +%s); \
		echo "== $$name"; \
		"$$@" || status=$$?; \
		echo "== $$name: exit $$status, $$want expected, $$(( $$(date +%s) - start )) s"; \
		[ $$status -eq $$want ] || wrong="$$wrong $$name"; \
	}; \
	rm -rf $$dir; mkdir -p $$dir/demux_control/rtl; \
	expect 0 "proof on the RTL" $$prove 95 isar_lane tests/cases/mutants/95.patch \
		$$dir/proof $(RTL_FILES); \
	expect 1 "control on the RTL" $$prove --control 95 isar_lane tests/cases/mutants/95.control.patch \
		$$dir/control $(RTL_FILES); \
	expect 1 "proof on the RTL with DR39 put back" $$defect 95 isar_lane tests/cases/mutants/95.patch \
		$$dir/unfixed $(RTL_FILES); \
	expect 0 "drop after a promoted start" $$prove --control 95 isar_lane \
		tests/cases/mutants/95.patch $$dir/drop $(RTL_FILES); \
	expect 1 "one-symbol start as a waiting start begins" scripts/prove_survivor.py \
		--stimulus lane_start_stimulus.sv --control 95 isar_lane \
		tests/cases/mutants/95.patch $$dir/start $(RTL_FILES); \
	expect 0 "demultiplexer holds the lane data" sby -f --prefix $$dir/demux tests/formal/demux_hold.sby; \
	cp rtl/isar_input_demux.sv $$dir/demux_control/rtl/; \
	patch --batch -s -p0 -d $$dir/demux_control -i $(CURDIR)/tests/formal/demux_hold.control.patch; \
	sed "s#^rtl/#$$dir/demux_control/rtl/#" tests/formal/demux_hold.sby > $$dir/demux_control/demux_hold.sby; \
	expect 2 "control of the demultiplexer" sby -f --prefix $$dir/demux_control/demux \
		$$dir/demux_control/demux_hold.sby prove; \
	if [ -n "$$wrong" ]; then echo "not as expected:$$wrong"; exit 1; fi; \
	echo "mutant 95 is proved on the RTL, and every check fails where it must"

# Mutant 106 with the hypothesis SRAM kept as a memory in each copy. The proof
# must pass, the control and a mutant that writes the current hypothesis's metric
# word one index ahead must differ at the lane's ports on the stimulus with an
# aborted payload, and the mutant itself must give no difference there with every
# helper property checked. The expected exit status comes first.
SURVIVOR_106_DIR := $(SURVIVOR_PROOFS_DIR)/106_memory

.PHONY: survivor-proof-106

survivor-proof-106:
	@wrong=""; dir=$(SURVIVOR_106_DIR); \
	prove="scripts/prove_survivor.py --timeout $(SURVIVOR_PROOF_BUDGET)"; \
	expect() { \
		want=$$1; name=$$2; shift 2; status=0; start=$$(date +%s); \
		echo "== $$name"; \
		"$$@" || status=$$?; \
		echo "== $$name: exit $$status, $$want expected, $$(( $$(date +%s) - start )) s"; \
		[ $$status -eq $$want ] || wrong="$$wrong $$name"; \
	}; \
	rm -rf $$dir; \
	expect 0 "proof" $$prove 106 isar_lane tests/cases/mutants/106.patch $$dir/proof $(RTL_FILES); \
	expect 1 "control" $$prove --control --compare-only 106 isar_lane \
		tests/cases/mutants/106.control.patch $$dir/control $(RTL_FILES); \
	expect 1 "metric word written ahead" $$prove --control --compare-only 106 isar_lane \
		tests/cases/mutants/metric_write_ahead.control.patch $$dir/ahead $(RTL_FILES); \
	expect 0 "mutant on the aborted payload" $$prove --control 106 isar_lane \
		tests/cases/mutants/106.patch $$dir/abort $(RTL_FILES); \
	if [ -n "$$wrong" ]; then echo "not as expected:$$wrong"; exit 1; fi; \
	echo "mutant 106 is proved at the lane with the SRAM kept, and every check fails where it must"

# The bench must fail on a case file that is missing, empty, cut short or changed
# Bad copies of one case go into a copy of the bench's root, beside an
# unchanged copy that must pass. A copy is missing, empty, cut in half, cut
# by its count and digest lines, cut by its digest lines alone, or short of
# one line in its middle, and each of these must fail on the count line
# or on a missing digest line. A copy with one hex digit changed in a middle
# line, two middle lines swapped or one line appended must fail on the digest,
# and a fill word appended, which leaves the bench's array as it was, on the
# count of the file's lines. An expected file closes with a high digest line
# as well. A copy without it must fail for that, and so must a copy with a
# changed word whose digest line was rewritten to match, so that only the
# top four bits of the CRC-32 differ.
BENCH_SELFTEST_DIR ?= build/bench_selftest
# The unchanged copy must pass, so the case is one that no open defect touches.
BENCH_SELFTEST_CASE := ready
BENCH_SELFTEST_RUNS := $(foreach file,stim exp,$(addprefix $(file)-,missing empty half uncounted undigested gap \
	digit swap appended filled)) exp-unhigh exp-high

.PHONY: bench-selftest

bench-selftest:
	@root=$(BENCH_SELFTEST_DIR)/root; cases=$$root/tests/cases; runs=$(BENCH_SELFTEST_DIR)/runs.txt; \
	echo "copying the bench's root to $$root"; \
	rm -rf $(BENCH_SELFTEST_DIR) && mkdir -p $$cases $$root/tools \
		&& ln -s $(abspath rtl) $(abspath tb) $$root/ && cp tools/run_bench.sh $$root/tools/ \
		|| { echo "bench self-test FAILED: no copy of the bench's root"; exit 1; }; \
	for run in good $(BENCH_SELFTEST_RUNS); do \
		cp tests/cases/$(BENCH_SELFTEST_CASE).stim.hex $$cases/$$run.stim.hex \
			&& cp tests/cases/$(BENCH_SELFTEST_CASE).exp.hex $$cases/$$run.exp.hex \
			|| { echo "bench self-test FAILED: no copy of the $(BENCH_SELFTEST_CASE) case"; exit 1; }; \
		bad=$$cases/$$run.$${run%%-*}.hex; \
		middle=$$(( $$(cat $$bad 2>/dev/null | wc -l) / 2 )); \
		if [ $${run%%-*} = exp ]; then digests=2; else digests=1; fi; \
		case $${run#*-} in \
		missing) rm $$bad ;; \
		empty) : > $$bad ;; \
		half) head -n $$middle $$bad > $$bad.cut && mv $$bad.cut $$bad ;; \
		uncounted) head -n -$$(( digests + 1 )) $$bad > $$bad.cut && mv $$bad.cut $$bad ;; \
		undigested) head -n -$$digests $$bad > $$bad.cut && mv $$bad.cut $$bad ;; \
		unhigh) sed -i '$$d' $$bad ;; \
		high) python3 scripts/break_digest.py $$bad --out $$bad.cut && mv $$bad.cut $$bad \
			|| { echo "bench self-test FAILED: no copy with a changed high digest"; exit 1; } ;; \
		gap) sed -i '100d' $$bad ;; \
		digit) awk -v line=$$middle 'NR == line { digit = substr($$0, length($$0)); \
			$$0 = substr($$0, 1, length($$0) - 1) (digit == "0" ? "1" : "0") } { print }' $$bad > $$bad.cut \
			&& mv $$bad.cut $$bad ;; \
		swap) awk -v line=$$middle 'NR == line { held = $$0; next } { print } NR == line + 1 { print held }' \
			$$bad > $$bad.cut && mv $$bad.cut $$bad ;; \
		appended) sed -n "$${middle}p" $$bad >> $$bad ;; \
		filled) if [ $${run%%-*} = stim ]; then echo f000000000000000; else echo f0000000; fi >> $$bad ;; \
		esac; \
		if [ $$run != good ]; then \
			echo "$$run: $(BENCH_SELFTEST_CASE).$${run%%-*}.hex $${run#*-}, $$(cat $$bad 2>/dev/null | wc -l) lines"; \
		fi; \
	done; \
	echo "running the bench on the good copy and the $(words $(BENCH_SELFTEST_RUNS)) bad ones"; \
	BENCH_OUT=$(abspath $(BENCH_SELFTEST_DIR))/bench $$root/tools/run_bench.sh verilator good $(BENCH_SELFTEST_RUNS) \
		| tee $$runs; \
	grep -q '^all runs' $$runs || { echo "bench self-test FAILED: the bench did not build or run"; exit 1; }; \
	wrong=""; \
	grep -q '^good  *pass' $$runs || wrong="$$wrong good"; \
	for run in $(BENCH_SELFTEST_RUNS); do \
		case $${run#*-} in \
		undigested) problem="has no digest line" ;; \
		unhigh) problem="has no high digest line" ;; \
		digit|swap) problem="its digest line gives" ;; \
		high) problem="its high digest line gives" ;; \
		appended) problem="is followed by more words" ;; \
		filled) problem="lines of words, but its .*digest line is line" ;; \
		*) problem="count line" ;; \
		esac; \
		grep -q "^$$run  *FAIL" $$runs \
			&& grep -q "missing, empty, cut short or changed: .*$$problem" $(BENCH_SELFTEST_DIR)/bench/verilator/$$run.log \
			|| wrong="$$wrong $$run"; \
	done; \
	if [ -n "$$wrong" ]; then echo "bench self-test FAILED, wrong outcome of:$$wrong"; exit 1; fi; \
	echo "bench self-test passed: the good copy passes and every bad copy fails on its count or digest lines"

# The flush check must fail on a lane sequencer that flushes wrongly
# Each patch changes the sequencer in a copy of the RTL, and every run of
# each copy must fail on the flush check:
#
#   flush_step      an extra flush step
#   flush_late      every flush push a cycle late
#   flush_credit    each flush step waits for all eight credits
#   flush_boundary  a step from 0 to 7 releases one index, not two, which
#                   leaves a backlog of nine and adds a flush step
#   flush_due       a flush step does not count the step before it as due
#
# Only the wrap and mixed runs step from 0 to 7. The credits run holds
# TREADY low from end flags through its case files, so flush steps wait for
# credits there, and flush_due runs on it as it is and on wrap with TREADY
# held low from each end flag for FLUSH_HOLD cycles. The unchanged RTL must
# pass every run with payloads checked, check payloads with a step from 0
# to 7 in wrap and mixed, check at least FLUSH_CREDITS_LEAST payloads held
# by credits on at least FLUSH_CREDITS_LANES lanes in credits, and pass the
# held wrap run with held payloads checked.
FLUSH_SELFTEST_DIR ?= build/flush_selftest
FLUSH_MUTANTS := flush_step flush_late flush_credit
FLUSH_SELFTEST_TESTS := dqpsk workload wrap credits
FLUSH_BOUNDARY_MUTANTS := flush_boundary
FLUSH_BOUNDARY_TESTS := wrap mixed
FLUSH_HELD_MUTANTS := flush_due
FLUSH_HELD_TESTS := wrap
FLUSH_HOLD := 1500
FLUSH_CREDITS_MUTANTS := flush_due
FLUSH_CREDITS_TESTS := credits
FLUSH_CREDITS_LEAST := 10
FLUSH_CREDITS_LANES := 4

.PHONY: flush-check-selftest

flush-check-selftest:
	@out=$(abspath $(FLUSH_SELFTEST_DIR)); wrong=""; \
	rm -rf $$out && mkdir -p $$out || { echo "flush check self-test FAILED: no folder $$out"; exit 1; }; \
	echo "== unchanged RTL, every run"; \
	BENCH_OUT=$$out/good tools/run_bench.sh verilator | tee $$out/good.txt; \
	grep -q '^all runs' $$out/good.txt || wrong="$$wrong good"; \
	if grep -q ' FAIL ' $$out/good.txt; then wrong="$$wrong good"; fi; \
	for log in $$out/good/verilator/*.log; do \
		[ $$log = $$out/good/verilator/build.log ] && continue; \
		grep -q '^FLUSH [1-9][0-9]* payloads checked.* 0 failed' $$log || wrong="$$wrong good:$$(basename $$log .log)"; \
	done; \
	for test in $(FLUSH_BOUNDARY_TESTS); do \
		grep -q '^FLUSH .*, [1-9][0-9]* with a step across 7/0, [1-9][0-9]* of them 0 to 7,' \
			$$out/good/verilator/$$test.log || wrong="$$wrong good:$$test:boundary"; \
	done; \
	for test in $(FLUSH_CREDITS_TESTS); do \
		log=$$out/good/verilator/$$test.log; \
		held=$$(sed -n 's/^FLUSH .*, \([0-9]*\) with flush steps held by credits).* 0 failed;.*/\1/p' $$log); \
		lanes=$$(sed -n 's/^flush check: payloads with flush steps held by credits by lane:\([0-9 ]*\),.*/\1/p' $$log \
			| tr ' ' '\n' | grep -c '^[1-9]'); \
		echo "$$test: $${held:-no} payloads held by credits, on $$lanes lanes"; \
		[ "$${held:-0}" -ge $(FLUSH_CREDITS_LEAST) ] && [ "$$lanes" -ge $(FLUSH_CREDITS_LANES) ] \
			&& grep '^FLUSH' $$log | cut -d';' -f1 && grep '^flush check: payloads with flush steps held' $$log \
			|| wrong="$$wrong good:$$test:credits"; \
	done; \
	echo "== unchanged RTL, TREADY held for $(FLUSH_HOLD) cycles from each end flag"; \
	BENCH_OUT=$$out/held BENCH_PLUSARGS=+flush_hold=$(FLUSH_HOLD) tools/run_bench.sh verilator $(FLUSH_HELD_TESTS) \
		| tee $$out/held.txt; \
	grep -q '^all runs' $$out/held.txt || wrong="$$wrong held"; \
	if grep -q ' FAIL ' $$out/held.txt; then wrong="$$wrong held"; fi; \
	for test in $(FLUSH_HELD_TESTS); do \
		grep -q '^FLUSH .*, [1-9][0-9]* with flush steps held by credits).* 0 failed' $$out/held/verilator/$$test.log \
			&& grep '^FLUSH' $$out/held/verilator/$$test.log | cut -d';' -f1 \
			|| wrong="$$wrong held:$$test"; \
	done; \
	for run in $(FLUSH_MUTANTS) $(FLUSH_BOUNDARY_MUTANTS) $(FLUSH_HELD_MUTANTS) $(FLUSH_CREDITS_MUTANTS:=-credits); do \
		mutant=$${run%-credits}; \
		root=$$out/$$run; \
		tests="$(FLUSH_SELFTEST_TESTS)"; \
		plusargs=""; \
		case " $(FLUSH_BOUNDARY_MUTANTS) " in *" $$mutant "*) tests="$(FLUSH_BOUNDARY_TESTS)";; esac; \
		case " $(FLUSH_HELD_MUTANTS) " in *" $$mutant "*) tests="$(FLUSH_HELD_TESTS)"; plusargs=+flush_hold=$(FLUSH_HOLD);; esac; \
		case $$run in *-credits) tests="$(FLUSH_CREDITS_TESTS)"; plusargs="";; esac; \
		echo "== $$mutant.patch on a copy of the RTL in $$root, runs $$tests $$plusargs"; \
		mkdir -p $$root/tools $$root/tests && cp -r rtl $$root/ \
			&& ln -s $(abspath tb) $$root/tb && ln -s $(abspath tests/cases) $$root/tests/cases \
			&& cp tools/run_bench.sh $$root/tools/ \
			&& patch -d $$root/rtl -p1 --fuzz=0 --no-backup-if-mismatch -s < tests/cases/mutants/$$mutant.patch \
			|| { echo "flush check self-test FAILED: $$mutant.patch does not apply"; exit 1; }; \
		BENCH_OUT=$$root/bench BENCH_PLUSARGS=$$plusargs $$root/tools/run_bench.sh verilator $$tests | tee $$out/$$run.txt; \
		grep -q '^all runs' $$out/$$run.txt || wrong="$$wrong $$run"; \
		for test in $$tests; do \
			grep -q "^$$test  *FAIL" $$out/$$run.txt \
				&& grep -q 'ERROR flush check: lane' $$root/bench/verilator/$$test.log \
				&& grep 'ERROR flush check: lane' $$root/bench/verilator/$$test.log | head -1 \
				|| wrong="$$wrong $$run:$$test"; \
		done; \
	done; \
	if [ -n "$$wrong" ]; then echo "flush check self-test FAILED, wrong outcome of:$$wrong"; exit 1; fi; \
	echo "flush check self-test passed: the unchanged RTL passes every run and each mutant fails on the flush check"

# The handover run must pass on the RTL and fail where DR39 is put back
# Each attempt of the handover case drops the end flag of a payload that
# waited, from 12 cycles before to 12 after the cycle in which it begins;
# attempt HANDOVER_HIT drops it in the cycle after the begin. The run goes
# on the RTL and on copies with DR39 put back by HANDOVER_DEFECT, alone and
# with mutant 95. The RTL must pass, the copy with DR39 must fail first on
# attempt HANDOVER_HIT, and mutant 95 on that copy must fail with packets or
# errors that differ from the copy's. Mutant 95 on the RTL itself passes the
# run, because the abort by the drop takes priority over the end flag that
# the mutant reads.
HANDOVER_DIR ?= build/handover
HANDOVER_DEFECT := tests/cases/mutants/begin_drop.patch
HANDOVER_MUTANT := tests/cases/mutants/95.patch
HANDOVER_HIT := 14

.PHONY: handover

handover:
	@out=$(abspath $(HANDOVER_DIR)); wrong=""; \
	rm -rf $$out && mkdir -p $$out || { echo "handover run FAILED: no folder $$out"; exit 1; }; \
	for run in rtl defect both; do \
		root=$$out/$$run/root; \
		echo "== handover on $$run in $$root"; \
		mkdir -p $$root/tools $$root/tests && cp -r rtl $$root/ \
			&& ln -s $(abspath tb) $$root/tb && ln -s $(abspath tests/cases) $$root/tests/cases \
			&& cp tools/run_bench.sh $$root/tools/ \
			|| { echo "handover run FAILED: no copy of the bench's root"; exit 1; }; \
		case $$run in defect|both) patch -d $$root/rtl -p1 --fuzz=0 --no-backup-if-mismatch -s < $(HANDOVER_DEFECT) \
			|| { echo "handover run FAILED: $(HANDOVER_DEFECT) does not apply"; exit 1; };; esac; \
		case $$run in both) patch -d $$root/rtl -p1 --fuzz=0 --no-backup-if-mismatch -s < $(HANDOVER_MUTANT) \
			|| { echo "handover run FAILED: $(HANDOVER_MUTANT) does not apply"; exit 1; };; esac; \
		BENCH_OUT=$$out/$$run/bench $$root/tools/run_bench.sh verilator handover > $$out/$$run.txt; \
		log=$$out/$$run/bench/verilator/handover.log; \
		grep -E '^[0-9]+ lane [0-9]+ packet [0-9]+: |ERROR' $$log 2>/dev/null | sed -E 's/^[0-9]+ (cycle [0-9]+ )?//' \
			> $$out/$$run.outcome; \
		if ! grep -q '^all runs' $$out/$$run.txt; then \
			echo "$$run: the bench did not build or run"; wrong="$$wrong $$run"; \
		elif grep -q '^handover  *pass' $$out/$$run.txt; then \
			echo "$$run: pass"; \
		else \
			packet=$$(grep -m1 -oE 'ERROR lane 0 packet [0-9]+' $$log | grep -oE '[0-9]+$$'); \
			attempt=$${packet:+$$(( packet / 2 + 1 ))}; \
			echo "$$run: FAIL, first on attempt $${attempt:-none}:"; \
			grep -m1 'ERROR' $$log; \
			[ -n "$$packet" ] && grep -E "^[0-9]+ lane 0 packet $$packet: " $$log; \
			echo "$${attempt:-none}" > $$out/$$run.attempt; \
		fi; \
	done; \
	grep -q '^handover  *pass' $$out/rtl.txt || wrong="$$wrong rtl"; \
	grep -q '^handover  *FAIL' $$out/defect.txt && [ "$$(cat $$out/defect.attempt 2>/dev/null)" = $(HANDOVER_HIT) ] \
		|| wrong="$$wrong defect"; \
	grep -q '^handover  *FAIL' $$out/both.txt || wrong="$$wrong both"; \
	if cmp -s $$out/defect.outcome $$out/both.outcome; then wrong="$$wrong both:same-as-defect"; fi; \
	if [ -n "$$wrong" ]; then echo "handover run FAILED, wrong outcome of:$$wrong"; exit 1; fi; \
	echo "the RTL passes the handover run, and with DR39 put back it fails on attempt $(HANDOVER_HIT), the drop in the cycle after the begin, and unlike that with mutant 95"

# The kept credits_late case must show DR41 on the RTL
# The case is a draw of the credits run that the generator no longer makes.
# The run goes on past the first error, and the flush check must fail once,
# on CREDITS_LATE_HIT, with no other error of the bench or the check. The
# target fails while DR41 is open, and fails with other messages if the RTL
# passes the case or fails it elsewhere. CREDITS_LATE_RTL names the RTL
# folder that the run copies, so that a changed copy can be tried.
CREDITS_LATE_DIR ?= build/credits_late
CREDITS_LATE_RTL ?= rtl
CREDITS_LATE_HIT := lane 0 payload 1 of 16 symbols, 0 steps 7 to 0 and 0 0 to 7, flush step 8 starts 942 cycles after the start of frame 16 where 941 are due

.PHONY: credits-late

credits-late:
	@out=$(abspath $(CREDITS_LATE_DIR)); root=$$out/root; log=$$out/bench/verilator/credits_late.log; \
	rm -rf $$out && mkdir -p $$root/tools $$root/tests && cp -r $(CREDITS_LATE_RTL) $$root/rtl \
		&& ln -s $(abspath tb) $$root/tb && ln -s $(abspath tests/cases) $$root/tests/cases \
		&& cp tools/run_bench.sh $$root/tools/ \
		|| { echo "credits_late run FAILED: no copy of the bench's root"; exit 1; }; \
	echo "== credits_late on a copy of $(CREDITS_LATE_RTL) in $$root, through every error"; \
	BENCH_OUT=$$out/bench BENCH_PLUSARGS=+verilator+error+limit+1000 $$root/tools/run_bench.sh verilator credits_late \
		| tee $$out/run.txt; \
	if ! grep -q '^all runs' $$out/run.txt || ! grep -q '^FLUSH ' $$log; then \
		echo "credits_late run FAILED: the bench did not build or did not run to its end"; exit 1; \
	fi; \
	grep '^FLUSH ' $$log | cut -d';' -f1; \
	if grep -q '^credits_late  *pass' $$out/run.txt; then \
		echo "credits_late run FAILED: the RTL passes the case, so DR41 no longer shows and its row must change"; exit 1; \
	fi; \
	errors=$$(grep -c ' ERROR ' $$log); asserts=$$(grep -c '%Error' $$log); \
	if [ "$$errors" != 1 ] || [ "$$asserts" != 1 ] || ! grep -q '^FLUSH .* 1 failed;' $$log \
		|| ! grep -q " ERROR flush check: $(CREDITS_LATE_HIT)$$" $$log; then \
		echo "credits_late run FAILED: the RTL fails the case elsewhere ($$errors errors, $$asserts assertions):"; \
		grep -m 10 ' ERROR \|%Error' $$log; exit 1; \
	fi; \
	grep ' ERROR ' $$log; \
	echo "DR41 open: the RTL starts flush step 8 of lane 0's payload 1 a cycle after the credit rule allows, 942 cycles after frame 16 where 941 are due"; \
	exit 1

# Mutant 28 of the sign-off's draw, rebuilt in the RTL, against the mixed run
# The mutant holds bit 6 of the newest term's residual at 0 where one later
# term is compared with it for the newest term's position in the window
# search. tests/cases/mutants/28.patch puts it into lane 5 at term 1; each
# LANE:TERM of MUTANT28_CASES moves it to another lane or term by sed. The
# mixed run must fail on every one, with errors in that lane alone, and pass
# on the RTL itself.
MUTANT28_DIR ?= build/mutant28
MUTANT28_CASES := 5:1 0:1 1:1 2:1 3:1 4:1 5:2 5:3 5:4 5:5

.PHONY: mutant-28

mutant-28:
	@out=$(abspath $(MUTANT28_DIR)); wrong=""; \
	rm -rf $$out && mkdir -p $$out || { echo "mutant 28 run FAILED: no folder $$out"; exit 1; }; \
	for case in rtl $(MUTANT28_CASES); do \
		lane=$${case%%:*}; term=$${case##*:}; name=$$(echo $$case | tr : _); root=$$out/$$name/root; \
		mkdir -p $$root/tools $$root/tests && cp -r rtl $$root/ \
			&& ln -s $(abspath tb) $$root/tb && ln -s $(abspath tests/cases) $$root/tests/cases \
			&& cp tools/run_bench.sh $$root/tools/ \
			|| { echo "mutant 28 run FAILED: no copy of the bench's root"; exit 1; }; \
		if [ $$case != rtl ]; then \
			patch -d $$root/rtl -p1 --fuzz=0 --no-backup-if-mismatch -s < tests/cases/mutants/28.patch \
				|| { echo "mutant 28 run FAILED: tests/cases/mutants/28.patch does not apply"; exit 1; }; \
			sed -i "s/HIT(lane == 5)/HIT(lane == $$lane)/" $$root/rtl/isar_demod.sv; \
			sed -i "s/(HIT \&\& term == 1)/(HIT \&\& term == $$term)/" $$root/rtl/isar_window_search.sv; \
			grep -q "HIT(lane == $$lane)" $$root/rtl/isar_demod.sv \
				&& grep -q "(HIT && term == $$term)" $$root/rtl/isar_window_search.sv \
				|| { echo "mutant 28 run FAILED: $$case not set in the copy"; exit 1; }; \
		fi; \
		BENCH_OUT=$$out/$$name/bench $$root/tools/run_bench.sh verilator mixed > $$out/$$name.txt; \
		log=$$out/$$name/bench/verilator/mixed.log; \
		lanes=$$(grep -oE 'ERROR lane [0-9]+' $$log 2>/dev/null | sort -u | grep -oE '[0-9]+$$' | tr '\n' ' '); \
		if ! grep -q '^all runs' $$out/$$name.txt; then \
			echo "$$case: the bench did not build or run"; wrong="$$wrong $$case"; \
		elif [ $$case = rtl ]; then \
			if grep -q '^mixed  *pass' $$out/$$name.txt; then echo "rtl: pass"; \
			else echo "rtl: FAIL"; wrong="$$wrong rtl"; fi; \
		elif grep -q '^mixed  *FAIL' $$out/$$name.txt && [ "$$lanes" = "$$lane " ]; then \
			echo "lane $$lane, term $$term: FAIL, $$(grep -c 'ERROR lane' $$log) errors in lane $$lane, first:"; \
			grep -m1 'ERROR lane' $$log; \
		else \
			echo "lane $$lane, term $$term: wrong outcome (errors in lanes: $${lanes:-none})"; wrong="$$wrong $$case"; \
		fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "mutant 28 run FAILED, wrong outcome of:$$wrong"; exit 1; fi; \
	echo "the RTL passes the mixed run, and mutant 28 fails it in every lane and term tried"

# Constraints and taps before routing
SIGNOFF_JOBS ?= 4

early: $(FLOW_DIR)/placed.def
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/placed.def --out $(FLOW_DIR)/so_early

# Continuous integration
# Every step runs even after one has failed, so that a run shows all that
# fails, and the target fails at the end if any did.
CI_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-signoff bench-selftest flush-check-selftest reset-x flow early check-flow equivalence check check-selftest \
	check-flow-selftest clock-report-selftest scan-shift-selftest

ci-signoff:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(FLOW_DIR)/so_ci

CI_FLOW_END := final

ci:
	@echo "flow through $(CI_FLOW_END)"
	@failed=""; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		echo "== $$step"; \
		$(MAKE) --no-print-directory FLOW_END=$(CI_FLOW_END) $$step || failed="$$failed $$step"; \
		echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi; \
	echo "CI passed"

# GDS of the final layout
KIT := $(PDK_ROOT)/sky130A/libs.ref
GDS := $(FLOW_DIR)/$(TOP).gds
GDS_LEFS := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef)
GDS_LAYOUTS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

gds: $(GDS)

$(GDS): $(FLOW_DIR)/final.def flow/gds.py $(VIEWS)
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out=$@ -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd lefs="$(abspath $(GDS_LEFS))" -rd layouts="$(GDS_LAYOUTS)" > $(FLOW_DIR)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

# Whole sign-off
# It reads the final layout of build/flow, which the routing stages and
# the GDS merge make, so it fails while the flow ends earlier. Every step
# of both revisions runs even after one has failed, and the target fails
# at the end if any did. SIGNOFF_ARGS (such as --record or --release) go to
# the sign-off runs of both revisions.
.PHONY: base-signoff

SIGNOFF_ARGS ?=
SIGNOFF_BASE_STEPS := check check-flow equivalence clock-report clock-report-selftest scan-shift scan-shift-selftest \
	handoff-check-selftest reset-x base-signoff
SIGNOFF_ECO_STEPS := eco-bench eco-reset-x eco-equivalence eco-scan-shift eco-check-flow eco-clock-report eco-signoff

base-signoff: $(SYNTH_DIR)/$(TOP).v $(FLOW_DIR)/final.def $(GDS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(FLOW_DIR)/signoff

signoff: $(SYNTH_DIR)/$(TOP).v $(FLOW_DIR)/final.def $(GDS)
	@passed=""; failed=""; \
	for step in $(SIGNOFF_BASE_STEPS) $(SIGNOFF_ECO_STEPS); do \
		start=$$(date +%s); \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed="$$passed $$step"; else failed="$$failed $$step"; fi; \
		echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "sign-off steps passed:$${passed:- none}"; \
	echo "sign-off steps failed:$${failed:- none}"; \
	if [ -n "$$failed" ]; then echo "sign-off FAILED"; exit 1; fi; \
	echo "sign-off passed"

# Glitch power of a window of the workload
# The window runs on the final netlist without delays and with the typical
# corner's SDF, and the difference of the two power figures is the glitch
# power that sign-off leaves out. From 30 us on, every lane takes samples at
# the full rate and delivers decisions. A layout in another folder is read
# with GLITCH_LAYOUT=FOLDER.
GLITCH_LAYOUT ?= $(FLOW_DIR)
GLITCH_DIR ?= build/glitch
GLITCH_FROM_NS := 30000
GLITCH_TO_NS := 50000

.PHONY: glitch-power

glitch-power: $(if $(filter $(FLOW_DIR),$(GLITCH_LAYOUT)),$(FLOW_DIR)/final.def $(VIEWS))
	GLITCH_LAYOUT=$(GLITCH_LAYOUT) GLITCH_DIR=$(GLITCH_DIR) GLITCH_FROM_NS=$(GLITCH_FROM_NS) GLITCH_TO_NS=$(GLITCH_TO_NS) \
		scripts/glitch_power.sh

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# A stage that fails must not leave its database as if it had passed
.DELETE_ON_ERROR:

.SECONDARY:

# Clock tree and routing targets
-include flow/route.mk

# Hysteresis ECO on the base layout
-include flow/eco.mk

# Metal-only trial of the DR39 fix on the base layout
-include flow/metal.mk


# Layer density for chip fill
# Sign-off does not check density. The report fails on a window over a
# maximum, which fill cannot mend, and lists the windows under a minimum
# for the chip's fill. DENSITY_GDS and ECO_DENSITY_GDS may name layouts
# built elsewhere.
DENSITY_GDS ?= $(GDS)
ECO_DENSITY_GDS ?= $(ECO_DIR)/$(TOP).gds
DENSITY_THREADS ?= 4
DENSITY_SELFTEST := $(FLOW_DIR)/density_selftest

.PHONY: density eco-density density-selftest

# Density report: $(1) GDS, $(2) folder, $(3) revision
define density_report
	@mkdir -p $(2)
	@set -o pipefail; klayout -zz -r scripts/density.py -rd gds=$(abspath $(1)) -rd out=$(abspath $(2)) -rd revision=$(3) \
		-rd threads=$(DENSITY_THREADS) 2>&1 | tee $(2)/density.log
endef

density: $(DENSITY_GDS)
	$(call density_report,$<,$(FLOW_DIR)/density,base)

eco-density: $(ECO_DENSITY_GDS)
	$(call density_report,$<,$(ECO_DIR)/density,eco)

# The report must stop with status 2 on a missing GDS, on a GDS without
# met1 and on an output folder that cannot be made, each with its own error
density-selftest: $(DENSITY_GDS)
	@rm -rf $(DENSITY_SELFTEST) && mkdir -p $(DENSITY_SELFTEST) && touch $(DENSITY_SELFTEST)/file
	klayout -zz -r scripts/strip_layer.py -rd gds=$(abspath $<) -rd layer=68 -rd out=$(DENSITY_SELFTEST)/no_met1.gds
	@wrong=""; \
	for case in missing:$(DENSITY_SELFTEST)/none.gds:$(DENSITY_SELFTEST)/missing:"no GDS at" \
		no_met1:$(DENSITY_SELFTEST)/no_met1.gds:$(DENSITY_SELFTEST)/no_met1:"layer met1 (68) is absent" \
		unwritable:$(abspath $<):$(DENSITY_SELFTEST)/file/out:"cannot write"; do \
		IFS=: read name gds out message <<< "$$case"; \
		status=0; \
		klayout -zz -r scripts/density.py -rd gds=$$gds -rd out=$$out -rd revision=$$name \
			> $(DENSITY_SELFTEST)/$$name.log 2>&1 || status=$$?; \
		if [ $$status -eq 2 ] && grep -q "^error: $$message" $(DENSITY_SELFTEST)/$$name.log; then \
			echo "$$name: failed as it must, $$(grep '^error:' $(DENSITY_SELFTEST)/$$name.log)"; \
		else \
			echo "$$name: ended with status $$status, see $(DENSITY_SELFTEST)/$$name.log"; wrong="$$wrong $$name"; \
		fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "density self-test FAILED:$$wrong"; exit 1; fi; \
	echo "density self-test passed: every bad input stops the report with its own error"

# Trial of the one-gate fix of DR39 through spare multiplexers
# The trial reconnects one spare mux2 a lane in a session of the final
# layout, estimates every net from placement before and after, and lists
# slack through each lane's abort gate and the slew and capacitance
# violators. It writes no layout. SPARES may name other spares, one a lane.
SPARE_TRIAL_LOG := $(FLOW_DIR)/spare_trial.log

.PHONY: spare-trial

spare-trial: $(FLOW_DIR)/final.odb
	$(call layout,scripts/spare_trial.tcl,$(SPARE_TRIAL_LOG))
	@grep -E '^(rank|before|after|lane) ' $(SPARE_TRIAL_LOG)
	@sed -n '/^max slew/,$$p' $(SPARE_TRIAL_LOG) | grep -v '^$$'
