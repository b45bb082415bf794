# Metal-only trial of the DR39 fix
# A metal-only change of the base layout: the spares, ties and cells in
# place take new connections, and only the metal and via masks change.
# The sources are a patched copy of the base's in build/metal/src, and the
# layout is flow/metal.tcl run on the base layout of FLOW_DIR.

.PHONY: metal-gate-bench metal-src metal-bench metal-synth metal metal-netlist metal-equivalence metal-gds metal-masks \
	metal-masks-selftest metal-scan-shift metal-reports metal-check-flow metal-clock-report

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_SOURCES := rtl tb model tests design.json doc
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_TESTS := workload dqpsk wrap leak resets lanes ready stall mixed counters credits handover
METAL_STEPS := edit route finish timing
# The edit list, which a trial may replace
export METAL_EDITS ?= flow/metal_edits.tcl
# Options of the router for the changed nets, which the tools' make include
# may give
export METAL_ROUTE_EXTRA_ARGS

# Copy the sources and patch the copy
metal-src: $(METAL_SRC)/patched

$(METAL_SRC)/patched: $(METAL_PATCHES) $(shell find $(METAL_SOURCES) -type f -not -path '*__pycache__*') tools/run_bench.sh
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tools
	cp -r $(METAL_SOURCES) $(METAL_SRC)/
	cp tools/run_bench.sh $(METAL_SRC)/tools/
	for patch in $(METAL_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(METAL_RTL): $(METAL_SRC)/patched

# Bench of the copy, run from inside it
metal-bench: $(METAL_SRC)/patched
	BENCH_OUT=$(abspath $(METAL_DIR)/bench) $(METAL_SRC)/tools/run_bench.sh verilator $(METAL_TESTS)

# Synthesis of the patched RTL
metal-synth: $(METAL_DIR)/synth/$(TOP).v

$(METAL_DIR)/synth/$(TOP).v: $(METAL_SRC)/patched constraints/func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize,$(TOP),$(METAL_RTL),constraints/func.sdc,$(METAL_DIR)/synth)
	cat $(METAL_DIR)/synth/synth_units.txt

# The signed-off base layout
# The metal stage reads it and never rebuilds it, so its targets hang
# on a digest of the base's files rather than on the base's rules. Build
# the base first with make flow gds.
BASE_FILES := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def

$(METAL_DIR)/base.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(BASE_FILES) > $@.new || { rm -f $@.new; echo "no base layout in $(FLOW_DIR): make flow gds"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "the base layout changed"; fi

# Metal change of the base layout
# Each step runs in a session of its own: the edits, the routing of the
# changed nets in a scratch layout, the splice and its checks, and timing.
metal: $(METAL_DIR)/final.odb

$(METAL_DIR)/final.odb: $(METAL_DIR)/base.digest flow/metal.tcl $(METAL_EDITS) flow/metal_edits.tcl scripts/eco_edit.tcl \
		flow/route_common.tcl $(COMMON) $(SDCS)
	@mkdir -p $(METAL_DIR)/views
	cp $(FLOW_DIR)/views/* $(METAL_DIR)/views/
	for step in $(METAL_STEPS); do \
		start=$$(date +%s); \
		METAL_DIR=$(METAL_DIR) METAL_STEP=$$step $(call layout,flow/metal.tcl,$(METAL_DIR)/metal_$$step.log) || exit 1; \
		echo "metal $$step took $$(( $$(date +%s) - start )) s"; \
	done
	grep -h "^changed nets\|^cells added\|^nets rerouted\|^layers with\|^final router\|^metal final\|^worst" \
		$(addprefix $(METAL_DIR)/metal_,$(addsuffix .log,$(METAL_STEPS)))

$(METAL_DIR)/final.def: $(METAL_DIR)/final.odb

metal-netlist: $(METAL_DIR)/layout.v

$(METAL_DIR)/layout.v: $(METAL_DIR)/final.odb scripts/write_netlist.tcl $(COMMON)
	FLOW_DIR=$(METAL_DIR) FLOW_STAGE=final $(call layout,scripts/write_netlist.tcl,$(METAL_DIR)/layout.log)

# Equivalence of the metal layout and the patched RTL
metal-equivalence: $(METAL_DIR)/layout.v $(METAL_DIR)/synth/$(TOP).v
	$(call equivalence,$(METAL_DIR)/layout.v,$(METAL_DIR)/synth/stages,$(METAL_DIR)/equivalence,$(METAL_RTL))

# Bench runs on the netlists of the layouts
# The base's final netlist must fail the handover run in the cycle after
# the begin, as the RTL does, and the metal netlist must pass every run.
# This shows the fix at gate level, which the equivalence proof, with its
# control undecided, does not.
METAL_GATE_DIR := $(METAL_DIR)/gate
METAL_GATE_HIT := cycle 123409 ERROR lane 0 packet 27 byte 0

metal-gate-bench: $(METAL_DIR)/layout.v $(FLOW_DIR)/final.odb scripts/write_netlist.tcl
	@rm -rf $(METAL_GATE_DIR) && mkdir -p $(METAL_GATE_DIR)/base
	@ln -s $(abspath $(FLOW_DIR))/final.odb $(abspath $(FLOW_DIR))/views $(METAL_GATE_DIR)/base/
	FLOW_DIR=$(METAL_GATE_DIR)/base FLOW_STAGE=final $(call layout,scripts/write_netlist.tcl,$(METAL_GATE_DIR)/base/layout.log)
	@echo "== base netlist, handover run, which must fail in the cycle after the begin"
	@if tools/run_gate_bench.sh $(METAL_GATE_DIR)/base/layout.v handover $(METAL_GATE_DIR)/base/handover.log; then \
		echo "metal gate bench FAILED: the base netlist passes the handover run"; exit 1; fi
	@grep -m1 ' ERROR ' $(METAL_GATE_DIR)/base/handover.log | grep -q '$(METAL_GATE_HIT)' \
		|| { echo "metal gate bench FAILED: the base netlist fails elsewhere"; grep -m3 ' ERROR ' $(METAL_GATE_DIR)/base/handover.log; exit 1; }
	@grep -m1 ' ERROR ' $(METAL_GATE_DIR)/base/handover.log
	@echo "== metal netlist, every run"
	@failed=""; for test in $(METAL_TESTS); do \
		tools/run_gate_bench.sh $(METAL_DIR)/layout.v $$test $(METAL_GATE_DIR)/metal/$$test.log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal gate bench FAILED, the metal netlist fails:$$failed"; exit 1; fi
	@grep -h '^FIGURE' $(METAL_GATE_DIR)/metal/workload.log || true
	@echo "metal gate bench passed: the base netlist fails the handover run in the cycle after the begin, and the metal netlist passes every run"

metal-gds: $(METAL_DIR)/$(TOP).gds

$(METAL_DIR)/$(TOP).gds: $(METAL_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out=$@ -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd lefs="$(abspath $(GDS_LEFS))" -rd layouts="$(GDS_LAYOUTS)" > $(METAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/gds.log; exit 1; }

# Masks of the metal layout against the base's
# Every layer up to li1 and every placement must be as in the base.
MASKS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

metal-masks: $(METAL_DIR)/masks.txt
	sed -n '/^layer /,$$p' $<

$(METAL_DIR)/masks.txt: $(METAL_DIR)/base.digest $(METAL_DIR)/$(TOP).gds scripts/compare_masks.py
	@test -s $(GDS) || { echo "no base GDS $(GDS): make gds"; exit 1; }
	$(PYTHON_EXE) scripts/compare_masks.py --base $(GDS) --revised $(METAL_DIR)/$(TOP).gds --tech $(MASKS_TECH) \
		--out $@.new
	mv $@.new $@

# The comparison must fail on a copy of the base with one cell moved
metal-masks-selftest: $(METAL_DIR)/base.digest scripts/compare_masks.py
	@test -s $(GDS) || { echo "no base GDS $(GDS): make gds"; exit 1; }
	@mkdir -p $(METAL_DIR)/masks_selftest
	$(PYTHON_EXE) scripts/compare_masks.py --base $(GDS) --move-one-cell $(METAL_DIR)/masks_selftest/moved.gds
	@echo "comparing the base with a copy that has one cell moved, which must fail"
	@if $(PYTHON_EXE) scripts/compare_masks.py --base $(GDS) --revised $(METAL_DIR)/masks_selftest/moved.gds \
		--tech $(MASKS_TECH) > $(METAL_DIR)/masks_selftest/compare.log 2>&1; \
	then echo "the comparison passed a layout with a moved cell"; exit 1; fi
	@grep -q "^placements only in the base 1, only in the revision 1" $(METAL_DIR)/masks_selftest/compare.log \
		|| { tail -20 $(METAL_DIR)/masks_selftest/compare.log; echo "the comparison missed the moved cell"; exit 1; }
	@sed -n '/^layer /,$$p' $(METAL_DIR)/masks_selftest/compare.log

# Scan flush of the metal netlist against the base's chains, which the
# change leaves as they are
metal-scan-shift: $(METAL_DIR)/layout.v
	python3 scripts/scan_shift.py --netlist $< --expect $(FLOW_DIR)/scan_chains.txt --models $(SCAN_MODELS) \
		--work $(METAL_DIR)/scan_shift

# Reports and flow check of the metal layout
metal-reports: $(METAL_DIR)/final.odb
	rm -rf $(METAL_DIR)/checks
	mkdir -p $(METAL_DIR)/checks
	FLOW_DIR=$(METAL_DIR) FLOW_STAGE=final FLOW_REPORTS=$(METAL_DIR)/checks FLOW_ROUTER_REPORT=$(METAL_DIR)/reports/final_drc.rpt \
		$(call layout,scripts/flow_reports.tcl,$(METAL_DIR)/checks/layout.log)
	for mode in func shift; do \
		FLOW_DIR=$(METAL_DIR) FLOW_STAGE=final FLOW_REPORTS=$(METAL_DIR)/checks FLOW_CLOCK_TREE=1 FLOW_MODE=$$mode \
			$(call layout,scripts/flow_timing.tcl,$(METAL_DIR)/checks/timing_$$mode.log) || exit 1; \
	done

metal-check-flow: metal-reports
	python3 scripts/check_flow.py --reports $(METAL_DIR)/checks --pending signoff/pending --config signoff/$(TOP).toml

# Clock tree of the metal layout at every corner
metal-clock-report: $(METAL_DIR)/final.odb
	for corner in $(CLOCK_CORNERS); do \
		FLOW_DIR=$(METAL_DIR) CLOCK_STAGE=final CLOCK_CORNER=$$corner \
			$(call layout,scripts/clock_report.tcl,$(METAL_DIR)/clock_report_$$corner.log) || exit 1; \
		grep -A20 "^checking\|^lane gate" $(METAL_DIR)/clock_report_$$corner.log | grep -v "^wires"; \
	done

# Abort path timing of the base and the metal layout
# Each corner is timed in a session of its own on the SPEF of its extreme,
# the base on its own files, the metal layout on those of its timing step.
.PHONY: metal-abort-timing

metal-abort-timing: $(METAL_DIR)/final.odb scripts/abort_timing.tcl
	for corner in ss ff; do \
		TIMING_CORNER=$$corner TIMING_REPORT=$(METAL_DIR)/abort_base_$$corner.txt TIMING_PLAN=$(METAL_DIR)/changed_nets.txt \
			$(call layout,scripts/abort_timing.tcl,$(METAL_DIR)/abort_base_$$corner.log) || exit 1; \
		FLOW_DIR=$(METAL_DIR) TIMING_CORNER=$$corner TIMING_REPORT=$(METAL_DIR)/abort_metal_$$corner.txt \
			TIMING_PLAN=$(METAL_DIR)/changed_nets.txt TIMING_BASE_VIOLATORS=$(METAL_DIR)/abort_base_$${corner}_violators.txt \
			$(call layout,scripts/abort_timing.tcl,$(METAL_DIR)/abort_metal_$$corner.log) || exit 1; \
	done
	cat $(METAL_DIR)/abort_base_ss.txt $(METAL_DIR)/abort_metal_ss.txt $(METAL_DIR)/abort_base_ff.txt $(METAL_DIR)/abort_metal_ff.txt
