# Isar-Demod tool commands

SYNTH_THREADS ?= 8
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 1800

# Synthesis: $(1) top, $(2) source files, $(3) constraints, $(4) results folder
define synthesize
	SYNTH_TOP=$(1) SYNTH_FILES="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) SYNTH_RESULTS=$(abspath $(4)) \
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }
endef

# Layout: $(1) script, $(2) log
define layout
	laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Picture of a DEF: $(1) DEF, $(2) image, $(3) log
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) \
	openroad -exit -no_splash flow/picture.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Equivalence of a netlist and the RTL: $(1) netlist, $(2) synthesis stages, $(3) work folder, $(4) RTL
define equivalence
	EQUIVALENCE_TOP=$(TOP) EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) \
	tools/equivalence.sh $(1) $(2) $(3) $(4)
endef

# Clock tree: the builder's own slew bound for its buffers, without which
# insertion delay at ss came out 0.4 ns longer
export CTS_EXTRA_ARGS ?= -max_slew 0.22

# Proof that a mutant changes no output: $(1) module, $(2) patch, $(3) work folder, $(4) RTL
MUTANT_BUDGET ?= 900

define prove_mutant
	PROVE_THREADS=$(EQUIVALENCE_THREADS) PROVE_BUDGET=$(MUTANT_BUDGET) tools/prove_mutant.sh $(1) $(2) $(3) $(4)
endef

# Workload window on a netlist for the glitch estimate, with the netlist,
# the SDF or none, and the activity file as arguments
export GLITCH_SIMULATOR ?= tools/run_window.sh

# Router options for the metal-only stage's changed nets: no antenna diodes,
# because a metal-only change adds no cell
export METAL_ROUTE_EXTRA_ARGS ?= -skip_antennas
