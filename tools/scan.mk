# Scan chain rules on the layout, and the scan shift and capture simulations of its netlist

SCAN_STAGE         ?= $(if $(wildcard $(BUILD_DIR)/6_final.def),6_final,3_place)
SCAN_DEF           ?= $(BUILD_DIR)/$(SCAN_STAGE).def
SCAN_NETLIST       ?= $(if $(filter %/6_final.def,$(SCAN_DEF)),$(BUILD_DIR)/6_final.v,$(SCAN_DEF))
CHAIN_DESCRIPTION  ?= $(BUILD_DIR)/scan_chains.json
SCAN_SHIFT_TIMEOUT ?= 1800
SCAN_CAPTURE_CUT   ?=

.PHONY: scan-chains scan-shift scan-capture
scan-chains: $(SCAN_DEF)
	CHECK_DEF=$(SCAN_DEF) CHAIN_DESCRIPTION=$(CHAIN_DESCRIPTION) $(OPENROAD) scripts/scan_chains.tcl

# The simulation expects what the chain check found in the same layout
scan-shift: scan-chains
	CHAIN_DESCRIPTION=$(CHAIN_DESCRIPTION) SCAN_SHIFT_TIMEOUT=$(SCAN_SHIFT_TIMEOUT) \
	  tools/scan_shift.sh $(SCAN_NETLIST)

# Capture on the final netlist against the description of the final layout.
# SCAN_CAPTURE_CUT=WRAPPER runs a copy without that wrapper's SRAM bypass,
# which must fail.
CAPTURE_DESCRIPTION = $(if $(SCAN_CAPTURE_CUT),$(BUILD_DIR)/scan_chains_cut.json,$(CHAIN_DESCRIPTION))

scan-capture: $(BUILD_DIR)/6_final.def
	$(MAKE) --no-print-directory scan-chains SCAN_STAGE=6_final CHAIN_DESCRIPTION=$(CAPTURE_DESCRIPTION)
	CHAIN_DESCRIPTION=$(CAPTURE_DESCRIPTION) SCAN_CAPTURE_CUT='$(SCAN_CAPTURE_CUT)' \
	  tools/scan_capture.sh $(BUILD_DIR)/6_final.v
