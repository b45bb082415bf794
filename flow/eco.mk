# Hysteresis ECO
# The base sources stay frozen. The ECO revision is a patched copy of them
# in build/eco/src, and its layout is flow/eco.tcl run on the base layout
# of FLOW_DIR.

.PHONY: eco-src eco-bench eco-reset-x eco-synth eco eco-netlist eco-equivalence eco-gds eco-scan-shift eco-reports \
	eco-check-flow eco-clock-report eco-signoff eco-handoff

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl tb model tests design.json doc
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TESTS := workload dqpsk wrap leak resets lanes ready stall mixed counters credits margin
# Empty runs every check; a list runs those alone.
ECO_SO_CHECKS ?=

# Copy the sources and patch the copy
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f -not -path '*__pycache__*') tools/run_bench.sh \
		tools/run_reset_x.sh
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tools
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	cp tools/run_bench.sh tools/run_reset_x.sh $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched

# Bench of the copy, run from inside it
eco-bench: $(ECO_SRC)/patched
	BENCH_OUT=$(abspath $(ECO_DIR)/bench) $(ECO_SRC)/tools/run_bench.sh verilator $(ECO_TESTS)

# Four-state reset run of the copy, with the margin flops of HYP_CTRL
eco-reset-x: $(ECO_SRC)/patched
	RESET_X_OUT=$(abspath $(ECO_DIR)/reset_x) $(ECO_SRC)/tools/run_reset_x.sh rtl

# Synthesis of the patched RTL
eco-synth: $(ECO_DIR)/synth/$(TOP).v

# It builds its operators as the base synthesis did (that run's record of
# choices), so that the base layout's unchanged logic keeps the form of the
# new netlist and the equivalence of the two can be proved
$(ECO_DIR)/synth/$(TOP).v: $(ECO_SRC)/patched constraints/func.sdc tools/synth.tcl $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(@D)
	cp $(SYNTH_DIR)/synth_choices.txt $(ECO_DIR)/synth/base_choices.txt
	SYNTH_LIKE=$(abspath $(ECO_DIR)/synth/base_choices.txt) \
	$(call synthesize,$(TOP),$(ECO_RTL),constraints/func.sdc,$(ECO_DIR)/synth)
	cat $(ECO_DIR)/synth/synth_units.txt

# Layout ECO on the base layout
eco: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.odb: $(FLOW_DIR)/final.odb flow/eco.tcl scripts/eco_edit.tcl flow/route_common.tcl $(COMMON) $(SDCS)
	@mkdir -p $(ECO_DIR)/views
	cp $(FLOW_DIR)/views/* $(ECO_DIR)/views/
	ECO_DIR=$(ECO_DIR) $(call layout,flow/eco.tcl,$(ECO_DIR)/eco.log)
	grep "^instances added\|^final router\|^eco final" $(ECO_DIR)/eco.log

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb

eco-netlist: $(ECO_DIR)/layout.v

$(ECO_DIR)/layout.v: $(ECO_DIR)/final.odb scripts/write_netlist.tcl $(COMMON)
	FLOW_DIR=$(ECO_DIR) FLOW_STAGE=final $(call layout,scripts/write_netlist.tcl,$(ECO_DIR)/layout.log)

# Equivalence of the ECO layout and the patched RTL
eco-equivalence: $(ECO_DIR)/layout.v $(ECO_DIR)/synth/$(TOP).v
	$(call equivalence,$(ECO_DIR)/layout.v,$(ECO_DIR)/synth/stages,$(ECO_DIR)/equivalence,$(ECO_RTL))

eco-gds: $(ECO_DIR)/$(TOP).gds

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out=$@ -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd lefs="$(abspath $(GDS_LEFS))" -rd layouts="$(GDS_LAYOUTS)" > $(ECO_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# Scan flush of the ECO netlist, with the chains traced by flow/eco.tcl
eco-scan-shift: $(ECO_DIR)/layout.v
	python3 scripts/scan_shift.py --netlist $< --expect $(ECO_DIR)/scan_chains.txt --models $(SCAN_MODELS) \
		--work $(ECO_DIR)/scan_shift

# Reports and flow check of the ECO layout
eco-reports: $(ECO_DIR)/final.odb
	rm -rf $(ECO_DIR)/checks
	mkdir -p $(ECO_DIR)/checks
	FLOW_DIR=$(ECO_DIR) FLOW_STAGE=final FLOW_REPORTS=$(ECO_DIR)/checks FLOW_ROUTER_REPORT=$(ECO_DIR)/reports/final_drc.rpt \
		$(call layout,scripts/flow_reports.tcl,$(ECO_DIR)/checks/layout.log)
	for mode in $(FLOW_MODES); do \
		for corner in $(FLOW_CORNERS); do \
			echo "timing $$mode mode at $$corner"; \
			FLOW_DIR=$(ECO_DIR) FLOW_STAGE=final FLOW_REPORTS=$(ECO_DIR)/checks FLOW_CLOCK_TREE=1 FLOW_MODE=$$mode \
				FLOW_CORNER=$$corner $(call layout,scripts/flow_timing.tcl,$(ECO_DIR)/checks/timing_$${mode}_$$corner.log) \
				|| exit 1; \
		done; \
	done

eco-check-flow: eco-reports
	python3 scripts/check_flow.py --reports $(ECO_DIR)/checks --pending signoff/pending --config signoff/$(TOP).toml \
		--modes $(FLOW_MODES) --corners $(FLOW_CORNERS)

# Clock tree of the ECO layout at every corner
eco-clock-report: $(ECO_DIR)/final.odb
	for corner in $(CLOCK_CORNERS); do \
		FLOW_DIR=$(ECO_DIR) CLOCK_STAGE=final CLOCK_CORNER=$$corner \
			$(call layout,scripts/clock_report.tcl,$(ECO_DIR)/clock_report_$$corner.log) || exit 1; \
		grep -A20 "^checking\|^clock gate" $(ECO_DIR)/clock_report_$$corner.log | grep -v "^wires"; \
	done

# Sign-off of the ECO revision, a group of checks at a time
eco-signoff: $(ECO_DIR)/synth/$(TOP).v $(ECO_DIR)/final.def $(ECO_DIR)/$(TOP).gds $(ECO_SRC)/patched
	signoff run signoff/$(TOP).toml -D rev=eco -D flow=$(ECO_DIR) -D base=$(FLOW_DIR) -j $(SIGNOFF_JOBS) \
		$(if $(ECO_SO_CHECKS),--only $(ECO_SO_CHECKS)) $(SIGNOFF_ARGS) --out $(ECO_DIR)/signoff

# Hand-off views of the ECO revision
# The same rules as the base's, on the ECO folder, whose database, DEF
# and views the ECO stage writes.
.PHONY: eco-handoff-check eco-handoff-timing

ECO_HANDOFF_SIGNOFF ?= $(ECO_DIR)/signoff

$(eval $(call handoff_rules,$(ECO_DIR),final))

eco-handoff: $(call handoff_views,$(ECO_DIR),final)
	ls -l $(ECO_DIR)/handoff

eco-handoff-check: $(call handoff_views,$(ECO_DIR),final) $(ECO_DIR)/final.def scripts/check_handoff.py
	$(call handoff_check,$(ECO_DIR),final)

eco-handoff-timing: $(call handoff_views,$(ECO_DIR),final) scripts/handoff_timing.tcl
	$(call handoff_timing,$(ECO_DIR),$(ECO_HANDOFF_SIGNOFF))
