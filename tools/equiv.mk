# EQUIVALENCE

SYNTH_DIR ?= build/synth

# The netlist to prove against the RTL, and the synthesis stages that guide the proof
EQUIV_NETLIST ?= $(SYNTH_DIR)/dsfb.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= build/equiv
EQUIV_LIBS ?= $(SYNTH_LIBS)
EQUIV_THREADS ?= $(or $(THREADS),4)
EQUIV_WALL_S ?= 3600
EQUIV_GOLDEN_X ?= dont_care

EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
EQUIV_LIB_LIST = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# Two clocks, so the glitch and crossing rule is off. Scan is held in its
# functional state, and the scan outputs are taken off both designs. The
# reference has x where the RTL reads past the end of an array, which the
# netlist may fill with any value, so an x of the reference is a don't-care.
define EQUIV_JOB
input_paths:
  - ['in/dsfb_ref.v', 'in/dsfb_ref.v.boxes']
  - ['in/dsfb_net.v', 'in/dsfb_ref.v.boxes']
verilog_design1_top: 'dsfb'
verilog_design2_top: 'dsfb'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: replace
golden_x: $(EQUIV_GOLDEN_X)
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(EQUIV_WALL_S)
threads: $(EQUIV_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB

# A synthesized netlist can stand as the golden design in place of the word-level
# reference (EQUIV_GOLDEN_NETLIST), with its scan outputs taken off as well.
EQUIV_GOLDEN_NETLIST ?=
EQUIV_GOLDEN = $(or $(EQUIV_GOLDEN_NETLIST),$(SYNTH_DIR)/reference/dsfb_ref.v)

.PHONY: equiv

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved build folder with its inputs in in/.
equiv: $(SYNTH_DIR)/reference/dsfb_ref.v $(EQUIV_GOLDEN) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/reference/dsfb_ref.v.boxes $(EQUIV_DIR)/in/
	$(if $(EQUIV_GOLDEN_NETLIST),tclsh tools/strip_ports.tcl $(EQUIV_GOLDEN_NETLIST) $(EQUIV_DIR)/in/dsfb_ref.v dsfb scan_out,\
	  cp $(SYNTH_DIR)/reference/dsfb_ref.v $(EQUIV_DIR)/in/)
	tclsh tools/strip_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/dsfb_net.v dsfb scan_out
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))"; \
	start=$$(date +%s); \
	status=0; \
	eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
	echo "eqcheck: $(EQUIV_NETLIST) exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
