# Equivalence checking of a netlist against the RTL

EQUIV_NETLIST ?= $(BUILD_DIR)/1_synth.v

.PHONY: equiv
equiv:
	tools/equiv.sh $(EQUIV_NETLIST)
