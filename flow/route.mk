# Isar-Demod clock tree and routing targets

.PHONY: cts route-global route final clock-report clock-report-selftest scan-shift scan-shift-selftest \
	congestion-picture routed-picture

cts: $(FLOW_DIR)/cts.odb
route-global: $(FLOW_DIR)/route_global.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.odb

# Clock tree budgets on the layout
# The check reads the furthest stage with a tree. It must fail on the
# placed database, whose clock nets have no tree.
CLOCK_STAGE ?= $(if $(filter detail_place,$(LAST_STAGE)),cts,$(LAST_STAGE))

CLOCK_CORNERS := ss tt ff

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	for corner in $(CLOCK_CORNERS); do \
		CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner \
			$(call layout,scripts/clock_report.tcl,$(FLOW_DIR)/clock_report_$$corner.log) || exit 1; \
		grep -A20 "^checking\|^clock gate" $(FLOW_DIR)/clock_report_$$corner.log | grep -v "^wires"; \
	done

# The check must fail the placed database on its insertion delay and skew
# limits, not on an error of the script, and pass the stage with the tree
CLOCK_SELFTEST_FAILS := "^FAIL insertion delay over its limit" "^FAIL skew over its limit" \
	"[0-9][0-9]* clock budgets or limits missed"

clock-report-selftest: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@echo "checking the placed database, which has no clock tree and must fail"
	@log=$(FLOW_DIR)/clock_report_selftest.log; \
	if ( CLOCK_STAGE=detail_place CLOCK_CORNER=ss $(call layout,scripts/clock_report.tcl,$$log) ) > /dev/null; \
	then echo "clock check self-test FAILED: the check passed a layout without a tree"; exit 1; fi; \
	for line in $(CLOCK_SELFTEST_FAILS); do \
		grep -q "$$line" $$log || { echo "clock check self-test FAILED: no '$$line' in $$log"; tail -5 $$log; exit 1; }; \
	done; \
	grep "^insertion delay\|^FAIL\|budgets or limits missed" $$log
	@echo "checking $(CLOCK_STAGE), which has its tree and must pass"
	@log=$(FLOW_DIR)/clock_report_selftest_$(CLOCK_STAGE).log; \
	if ! ( CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=ss $(call layout,scripts/clock_report.tcl,$$log) ); \
	then echo "clock check self-test FAILED: the check failed $(CLOCK_STAGE)"; exit 1; fi; \
	grep "^insertion delay\|^PASS" $$log
	@echo "clock check self-test passed"

# Scan flush of the layout's netlist
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach sram,$(SRAMS),tb/models/$(sram).v)
SCAN_DIR := $(FLOW_DIR)/scan_shift

scan-shift: $(FLOW_DIR)/layout.v $(FLOW_DIR)/scan_stitch.odb
	python3 scripts/scan_shift.py --netlist $< --expect $(FLOW_DIR)/scan_chains.txt --models $(SCAN_MODELS) --work $(SCAN_DIR)

# The flush must fail on a copy of the netlist with one chain cut, on that
# chain alone after a full simulation, and pass the netlist as it is
SCAN_SELFTEST_CHAIN := 3

scan-shift-selftest: $(FLOW_DIR)/layout.v $(FLOW_DIR)/scan_stitch.odb
	@mkdir -p $(SCAN_DIR)_broken
	python3 scripts/break_chain.py --netlist $< --chains $(FLOW_DIR)/scan_chains.txt --chain $(SCAN_SELFTEST_CHAIN) \
		--out $(SCAN_DIR)_broken/layout.v
	@echo "flushing the copy with chain $(SCAN_SELFTEST_CHAIN) cut, which must fail on that chain alone"
	@log=$(SCAN_DIR)_broken/flush.log; \
	if python3 scripts/scan_shift.py --netlist $(SCAN_DIR)_broken/layout.v --expect $(FLOW_DIR)/scan_chains.txt \
		--models $(SCAN_MODELS) --work $(SCAN_DIR)_broken > $$log 2>&1; \
	then echo "scan flush self-test FAILED: the flush passed a broken chain"; exit 1; fi; \
	grep -q "^simulation ended" $$log || { echo "scan flush self-test FAILED: the simulation did not end, see $$log"; exit 1; }; \
	grep -q "^FAIL chain $(SCAN_SELFTEST_CHAIN) is broken at net 1'b0" $$log \
		|| { echo "scan flush self-test FAILED: the trace did not find chain $(SCAN_SELFTEST_CHAIN) cut"; exit 1; }; \
	failed=$$(grep ': FAIL$$' $$log | awk '{print $$2}' | tr -d : | paste -sd ' '); \
	[ "$$failed" = "$(SCAN_SELFTEST_CHAIN)" ] \
		|| { echo "scan flush self-test FAILED: chains that failed the flush: $${failed:-none}"; exit 1; }; \
	grep "FAIL" $$log
	@echo "flushing the netlist as it is, which must pass"
	@log=$(SCAN_DIR)_selftest.log; \
	python3 scripts/scan_shift.py --netlist $< --expect $(FLOW_DIR)/scan_chains.txt --models $(SCAN_MODELS) \
		--work $(SCAN_DIR) > $$log 2>&1 || { tail -5 $$log; echo "scan flush self-test FAILED: the netlist failed"; exit 1; }; \
	grep "^PASS" $$log
	@echo "scan flush self-test passed"

# Pictures for the run records
congestion-picture: runs/congestion.png
routed-picture: runs/routed.png

# The global route saves its database and report before it stops on
# overflow, so the map is drawn from those files, whatever the stage ended in.
runs/congestion.png: $(FLOW_DIR)/reports/congestion.rpt scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(FLOW_DIR)/route_global.def --report $(FLOW_DIR)/reports/congestion.rpt \
		$(foreach sram,$(SRAMS),--lef $(VIEWS_DIR)/$(sram).lef) --out $@

runs/routed.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	$(call picture,$(FLOW_DIR)/final.def,$@,$(FLOW_DIR)/routed_picture.log)

# Hand-off views for chip integration
# Every view comes from a session of its own: the abstract and netlists,
# the parasitics and timing model of each corner, and the constraints of
# each mode at each corner, since a corner must be read alone. The
# parasitics are extracted from the DEF in OpenROAD, as sign-off extracts
# them, and the models and constraints are timed on them. HANDOFF_STAGE=cts
# writes the same views from the layout with its tree, ahead of routing,
# without the GDS.
.PHONY: handoff handoff-check handoff-check-selftest handoff-timing

HANDOFF_STAGE ?= final
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff.tcl flow/route_common.tcl $(COMMON)
# Sign-off results that the hand-off slack is compared with
HANDOFF_SIGNOFF ?= $(FLOW_DIR)/signoff

# Views of a revision: $(1) layout folder, $(2) stage
handoff_views = $(addprefix $(1)/handoff/$(TOP),.lef .v _pg.v $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.sdc))) $(if $(filter final,$(2)),$(1)/handoff/$(TOP).gds)

# Rules of a revision's views: $(1) layout folder, $(2) stage, $(3) further inputs
define handoff_rules
$(1)/handoff/$(TOP).lef $(1)/handoff/$(TOP).v $(1)/handoff/$(TOP)_pg.v &: $(1)/$(2).odb $(HANDOFF_SCRIPTS) $(3)
	@mkdir -p $(1)/handoff
	FLOW_DIR=$(1) FLOW_STAGE=$(2) HANDOFF_CORNER= HANDOFF_MODE= $$(call layout,flow/handoff.tcl,$(1)/handoff_views.log)

$(1)/handoff/$(TOP)_%.spef: $(1)/$(2).odb $(1)/$(2).def flow/handoff_spef.tcl $(COMMON) $(3)
	@mkdir -p $(1)/handoff
	FLOW_DIR=$(1) FLOW_STAGE=$(2) HANDOFF_CORNER=$$* \
		openroad -exit -no_splash flow/handoff_spef.tcl > $(1)/handoff_spef_$$*.log 2>&1 \
		|| { tail -20 $(1)/handoff_spef_$$*.log; exit 1; }

$(1)/handoff/$(TOP)_func_%.sdc: $(1)/$(2).odb $(1)/handoff/$(TOP)_%.spef constraints/func.sdc $(HANDOFF_SCRIPTS) $(3)
	@mkdir -p $(1)/handoff
	FLOW_DIR=$(1) FLOW_STAGE=$(2) HANDOFF_CORNER=$$* HANDOFF_MODE=func \
		$$(call layout,flow/handoff.tcl,$(1)/handoff_func_$$*.log)

$(1)/handoff/$(TOP)_shift_%.sdc: $(1)/$(2).odb $(1)/handoff/$(TOP)_%.spef constraints/shift.sdc $(HANDOFF_SCRIPTS) $(3)
	@mkdir -p $(1)/handoff
	FLOW_DIR=$(1) FLOW_STAGE=$(2) HANDOFF_CORNER=$$* HANDOFF_MODE=shift \
		$$(call layout,flow/handoff.tcl,$(1)/handoff_shift_$$*.log)

$(1)/handoff/$(TOP)_%.lib: $(1)/$(2).odb $(1)/handoff/$(TOP)_%.spef constraints/func.sdc $(HANDOFF_SCRIPTS) $(3)
	@mkdir -p $(1)/handoff
	FLOW_DIR=$(1) FLOW_STAGE=$(2) HANDOFF_CORNER=$$* HANDOFF_MODE= $$(call layout,flow/handoff.tcl,$(1)/handoff_$$*.log)

$(1)/handoff/$(TOP).gds: $(1)/$(TOP).gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Pin and netlist check of a revision's views: $(1) layout folder, $(2) stage
define handoff_check
	python3 scripts/check_handoff.py --lef $(1)/handoff/$(TOP).lef --def $(1)/$(2).def --netlist $(1)/handoff/$(TOP)_pg.v
endef

# Timing models against the block, and slack against sign-off: $(1) layout
# folder, $(2) sign-off results
define handoff_timing
	for corner in $(HANDOFF_CORNERS); do \
		log=$(1)/handoff_models_$$corner.log; \
		FLOW_DIR=$(1) HANDOFF_PART=models HANDOFF_CORNER=$$corner \
			sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep "apart\|one side only" $$log; \
	done
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(1)/handoff_slack_$${mode}_$$corner.log; \
			FLOW_DIR=$(1) HANDOFF_PART=slack HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SIGNOFF=$(2) \
				sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			grep -A1 "^PASS" $$log; \
		done; \
	done
endef

$(eval $(call handoff_rules,$(FLOW_DIR),$(HANDOFF_STAGE),$(VIEWS)))

handoff: $(call handoff_views,$(FLOW_DIR),$(HANDOFF_STAGE))
	ls -l $(FLOW_DIR)/handoff

handoff-check: $(call handoff_views,$(FLOW_DIR),$(HANDOFF_STAGE)) $(FLOW_DIR)/$(HANDOFF_STAGE).def scripts/check_handoff.py
	$(call handoff_check,$(FLOW_DIR),$(HANDOFF_STAGE))

# The check must fail on a copy of the abstract with a pin moved, a pin
# dropped, a strap dropped or a hole in the met3 obstructions, with exactly
# the FAIL lines of each case, and pass the abstract as it is. Each case
# lists the object of every FAIL line that it must give. A dropped strap is
# also a met5 obstruction that no pin matches.
HANDOFF_SELFTEST := $(FLOW_DIR)/handoff_selftest
HANDOFF_SELFTEST_CASES := moved:s_axis_smp_tvalid,s_axis_smp_tvalid dropped:m_axis_dec_tlast strap:VPWR,VPWR,met5 \
	hole:met3

handoff-check-selftest: $(FLOW_DIR)/handoff/$(TOP).lef $(FLOW_DIR)/handoff/$(TOP)_pg.v $(FLOW_DIR)/$(HANDOFF_STAGE).def \
		scripts/check_handoff.py
	@mkdir -p $(HANDOFF_SELFTEST)
	awk '$$0 == "  PIN s_axis_smp_tvalid" {pin = 1} pin && $$1 == "RECT" && !moved {$$2 += 5; $$4 += 5; moved = 1} \
		$$0 == "  END s_axis_smp_tvalid" {pin = 0} {print}' $< > $(HANDOFF_SELFTEST)/moved.lef
	sed '/^  PIN m_axis_dec_tlast$$/,/^  END m_axis_dec_tlast$$/d' $< > $(HANDOFF_SELFTEST)/dropped.lef
	awk '$$0 == "  PIN VPWR" {pin = 1} pin && $$1 == "RECT" && $$2 == 0 && $$3 < 30 && $$4 > 1000 {next} \
		$$0 == "  END VPWR" {pin = 0} {print}' $< > $(HANDOFF_SELFTEST)/strap.lef
	awk '$$1 == "OBS" {obstructions = 1} obstructions && $$1 == "LAYER" {layer = $$2} \
		layer == "met3" && $$1 == "RECT" && $$4 - $$2 > 100 && $$5 - $$3 > 100 && !cut {cut = 1; next} {print}' $< > $(HANDOFF_SELFTEST)/hole.lef
	@for case in $(HANDOFF_SELFTEST_CASES); do \
		name=$${case%%:*}; objects=$${case#*:}; pin=$${objects%%,*}; log=$(HANDOFF_SELFTEST)/$$name.log; \
		echo "checking the abstract with $$name $$pin, which must fail"; \
		if python3 scripts/check_handoff.py --lef $(HANDOFF_SELFTEST)/$$name.lef --def $(FLOW_DIR)/$(HANDOFF_STAGE).def \
			> $$log 2>&1; \
		then echo "hand-off check self-test FAILED: the check passed the abstract with $$name $$pin"; exit 1; fi; \
		found=$$(grep '^FAIL ' $$log | awk '{print $$2}' | tr -d : | paste -sd ,); \
		[ "$$found" = "$$objects" ] || { echo "hand-off check self-test FAILED: FAIL lines of $$name name" \
			"$${found:-nothing}, not $$objects"; cat $$log; exit 1; }; \
		grep '^FAIL ' $$log; \
	done
	@echo "checking the abstract as it is, which must pass"
	@$(call handoff_check,$(FLOW_DIR),$(HANDOFF_STAGE)) > $(HANDOFF_SELFTEST)/unchanged.log 2>&1 \
		|| { cat $(HANDOFF_SELFTEST)/unchanged.log; echo "hand-off check self-test FAILED: the abstract failed"; exit 1; }
	@grep -v '^reading' $(HANDOFF_SELFTEST)/unchanged.log
	@echo "hand-off check self-test passed"

handoff-timing: $(call handoff_views,$(FLOW_DIR),$(HANDOFF_STAGE)) scripts/handoff_timing.tcl
	$(call handoff_timing,$(FLOW_DIR),$(HANDOFF_SIGNOFF))
