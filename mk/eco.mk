# ECO 1: COUNTER FREEZE
# Release 1.0 stays as it is. The change is a patch to a copy of its RTL and
# bench, synthesized on its own, and the layout change is a script on the
# routed database of release 1.0.

ECO_DIR     := build/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/freeze.patch
ECO_CONFIG  := signoff/dsfb_eco1.toml
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_SOURCES  = design.json $(SYNTH_RTL) $(wildcard tb/*.sv)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(SYNTH_RTL))

.PHONY: eco-src eco-synth eco eco-final signoff-eco-function equiv-eco

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)/dsfb.v
eco: $(ECO_LAYOUT)/final.def
eco-final: $(ECO_LAYOUT)/final.gds

# PATCHED COPY
# The copy's design description names the copy's files, so that the sign-off
# reads the patched RTL and bench.
$(ECO_SRC)/design.json: $(call flow_sums,$(ECO_PATCH) $(ECO_SOURCES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $@
	grep -c '"$(ECO_SRC)/' $@

# SYNTHESIS OF THE PATCHED RTL
# The same script as release 1.0, on the copy. Its netlist is the reference of
# the equivalence checks, not the layout's source.
$(ECO_SYNTH)/dsfb.v $(ECO_SYNTH)/reference/dsfb_ref.v &: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)"

signoff-eco-function: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function
