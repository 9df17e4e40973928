# RTL checks.

RTL_LINT_MODELS := models/fakeram7_256x32.sv models/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv
RTL_LINT_DIR    := $(BUILD)/rtl

# Signals left unread on purpose: the scan inputs (chains are stitched in the
# layout), the spare halves of the link words and the register write data
# bits that no register keeps.
define RTL_LINT_WAIVERS
`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/dsfb.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/order_queue.sv" -match "*link_read*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csr.sv" -match "*request_data*"
endef
export RTL_LINT_WAIVERS

.PHONY: lint
lint:
	mkdir -p $(RTL_LINT_DIR)
	printf '%s\n' "$$RTL_LINT_WAIVERS" > $(RTL_LINT_DIR)/waivers.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module dsfb \
	  $(RTL_LINT_DIR)/waivers.vlt $(RTL_LINT_MODELS) $(RTL_FILES)
