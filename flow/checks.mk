# Gate-level scan shift and reset checks in Icarus, on the final netlist

NETLIST ?= $(RESULTS_DIR)/6_final.v
CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
CHECK_PYTHON ?= /usr/bin/python3
GATE_DIR := $(RESULTS_DIR)/gate
GATE_SRAM := $(GATE_DIR)/$(SRAM).v
GATE_MODELS := --model $(KIT_CELLS)/verilog/primitives.v --model $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
    --model $(GATE_SRAM)

.PHONY: scan-shift xcheck checks-spoiled scan-shift-spoiled xcheck-spoiled

# Run-time copy of the SRAM model
# Icarus rejects the kit's model because the memory array is declared after the blocks that use
# it, so the copy declares it before the first always block. VERBOSE is cleared to keep every
# access out of the log.
$(GATE_SRAM): $(KIT_SRAM)/verilog/$(SRAM).v
	@mkdir -p $(GATE_DIR)
	sed -e '/^ *reg *\[DATA_WIDTH-1:0\] *mem *\[/d' \
	    -e '0,/^ *always/s//  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' \
	    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@.new
	@test "$$(grep -c 'reg \[DATA_WIDTH-1:0\] mem \[0:RAM_DEPTH-1\];' $@.new)" = 1 || \
	  { echo "$@: the memory declaration was not moved"; exit 1; }
	@mv $@.new $@

# $(1) driver, $(2) report and log name, $(3) arguments
run_gate_check = @mkdir -p $(LOG_DIR) $(REPORT_DIR) $(GATE_DIR)/$(2); rm -f $(REPORT_DIR)/$(2).rpt; \
  echo "$(notdir $(1)) $(2)"; \
  $(CHECK_PYTHON) $(1) $(3) $(GATE_MODELS) --work $(GATE_DIR)/$(2) \
    --report $(REPORT_DIR)/$(2).rpt --log $(LOG_DIR)/$(2).log

# $(1) driver, $(2) report and log name, $(3) arguments, $(4) the failure that the report must show
run_spoiled_check = @mkdir -p $(LOG_DIR) $(REPORT_DIR) $(GATE_DIR)/$(2); rm -f $(REPORT_DIR)/$(2).rpt; \
  echo "$(notdir $(1)) $(2), which must fail"; \
  if $(CHECK_PYTHON) $(1) $(3) $(GATE_MODELS) --work $(GATE_DIR)/$(2) \
      --report $(REPORT_DIR)/$(2).rpt --log $(LOG_DIR)/$(2).log > /dev/null; then \
    echo "$(notdir $(1)) passed the spoiled input of $(2)"; exit 1; \
  fi; \
  grep -h "$(4)" $(REPORT_DIR)/$(2).rpt || { echo "$(2) failed, but not on $(4)"; exit 1; }

scan-shift: $(NETLIST) $(CHAINS) $(GATE_SRAM)
	$(call run_gate_check,tests/gate/scan_shift.py,7_scan_shift,--netlist $(NETLIST) --chains $(CHAINS))

xcheck: $(NETLIST) $(GATE_SRAM)
	$(call run_gate_check,tests/gate/xcheck.py,7_xcheck,--netlist $(NETLIST))

# Spoiled inputs
checks-spoiled: scan-shift-spoiled xcheck-spoiled

SHORT_CHAINS := $(GATE_DIR)/short_chains.txt
NO_CHAINS := $(GATE_DIR)/no_chains.txt
SCAN_ENABLE_NETLIST := $(GATE_DIR)/spoiled_scan_enable.v
RESET_NETLIST := $(GATE_DIR)/spoiled_reset.v

scan-shift-spoiled: $(NETLIST) $(CHAINS) $(GATE_SRAM)
	$(CHECK_PYTHON) tests/gate/spoil.py short-chain --chains $(CHAINS) --output $(SHORT_CHAINS)
	$(call run_spoiled_check,tests/gate/scan_shift.py,7_scan_shift_short_chain,--netlist $(NETLIST) --chains $(SHORT_CHAINS),^ *3 .*FAIL)
	$(CHECK_PYTHON) tests/gate/spoil.py scan-enable --netlist $(NETLIST) --chains $(CHAINS) --output $(SCAN_ENABLE_NETLIST)
	$(call run_spoiled_check,tests/gate/scan_shift.py,7_scan_shift_scan_enable,--netlist $(SCAN_ENABLE_NETLIST) --chains $(CHAINS),^ *3 .*FAIL)
	@rm -f $(NO_CHAINS)
	$(call run_spoiled_check,tests/gate/scan_shift.py,7_scan_shift_no_chains,--netlist $(NETLIST) --chains $(NO_CHAINS),chain list .* does not exist)

xcheck-spoiled: $(NETLIST) $(GATE_SRAM)
	$(CHECK_PYTHON) tests/gate/spoil.py reset --netlist $(NETLIST) --output $(RESET_NETLIST)
	$(call run_spoiled_check,tests/gate/xcheck.py,7_xcheck_reset,--netlist $(RESET_NETLIST),^smp_ready .*FAIL)
