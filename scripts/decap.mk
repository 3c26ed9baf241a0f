# DECAP CAPACITANCE
# Supply capacitance of the decap cells from the kit's netlist and models in
# ngspice, with area from the LEF and leakage from the Liberty files.
DECAP_DIR := build/decap
DECAP_CAPACITANCE = python3 scripts/decap_capacitance.py --pdk-root $(PDK_ROOT) --platform-dir $(PLATFORM_DIR)

decap-capacitance: decap-capacitance-bad
	@mkdir -p $(DECAP_DIR)
	$(DECAP_CAPACITANCE) --work $(DECAP_DIR) --csv $(DECAP_DIR)/decap_capacitance.csv

# The script must fail on a cell that the kit does not have and on a netlist
# whose sg13g2_decap_4 has lost its transistors.
decap-capacitance-bad:
	@mkdir -p $(DECAP_DIR)/bad
	@PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) sh tests/cases/decap/run_bad.sh $(DECAP_DIR)/bad

.PHONY: decap-capacitance decap-capacitance-bad
