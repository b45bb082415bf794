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

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	CLOCK_STAGE=$(CLOCK_STAGE) $(call layout,scripts/clock_report.tcl,$(FLOW_DIR)/clock_report.log)
	grep -A20 "^lane gate" $(FLOW_DIR)/clock_report.log

clock-report-selftest: $(FLOW_DIR)/detail_place.odb
	@echo "checking the placed database, which has no clock tree and must fail"
	@if ( CLOCK_STAGE=detail_place $(call layout,scripts/clock_report.tcl,$(FLOW_DIR)/clock_report_selftest.log) ) > /dev/null; \
	then echo "the clock check passed a layout without a tree"; exit 1; \
	else grep "insertion delay\|FAIL\|Error" $(FLOW_DIR)/clock_report_selftest.log; fi

# Scan flush of the layout's netlist
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach sram,$(SRAMS),tb/models/$(sram).v)
SCAN_DIR := $(FLOW_DIR)/scan_shift

scan-shift: $(FLOW_DIR)/layout.v $(FLOW_DIR)/scan_stitch.odb
	python3 scripts/scan_shift.py --netlist $< --expect $(FLOW_DIR)/scan_chains.txt --models $(SCAN_MODELS) --work $(SCAN_DIR)

# The flush must fail on a copy of the netlist with one chain cut
scan-shift-selftest: $(FLOW_DIR)/layout.v $(FLOW_DIR)/scan_stitch.odb
	@mkdir -p $(SCAN_DIR)_broken
	python3 scripts/break_chain.py --netlist $< --chains $(FLOW_DIR)/scan_chains.txt --chain 3 --out $(SCAN_DIR)_broken/layout.v
	@if python3 scripts/scan_shift.py --netlist $(SCAN_DIR)_broken/layout.v --expect $(FLOW_DIR)/scan_chains.txt \
		--models $(SCAN_MODELS) --work $(SCAN_DIR)_broken > $(SCAN_DIR)_broken/flush.log 2>&1; \
	then echo "the flush passed a broken chain"; exit 1; \
	else grep "FAIL" $(SCAN_DIR)_broken/flush.log; fi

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
# Each corner's timing model and SPEF come from a session that reads that
# corner alone, and a third session writes the views that need no corner.
# HANDOFF_STAGE=cts writes the same views from the layout with its tree,
# ahead of routing, without the GDS.
.PHONY: handoff

HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_STAGE ?= final
HANDOFF_CORNERS := slow fast
HANDOFF_INPUTS := $(FLOW_DIR)/$(HANDOFF_STAGE).odb flow/handoff.tcl flow/route_common.tcl $(COMMON) constraints/func.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v _pg.v .sdc)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(if $(filter final,$(HANDOFF_STAGE)),$(HANDOFF_DIR)/$(TOP).gds)
	ls -l $(HANDOFF_DIR)

$(HANDOFF_VIEWS) &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	FLOW_STAGE=$(HANDOFF_STAGE) HANDOFF_CORNER= $(call layout,flow/handoff.tcl,$(FLOW_DIR)/handoff_views.log)

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	FLOW_STAGE=$(HANDOFF_STAGE) HANDOFF_CORNER=$* $(call layout,flow/handoff.tcl,$(FLOW_DIR)/handoff_$*.log)

$(HANDOFF_DIR)/$(TOP).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@
