# Isar-Demod tool commands

SYNTH_THREADS ?= 8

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
