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

# Partial antenna check of the final GDS
# The GDS holds the metal and gates inside the SRAMs and cells, which check_antennas in the
# flow does not see, since the LEF abstracts carry only the pins.
ANTENNA_CASES := $(BUILD_DIR)/antenna-cases

.PHONY: gds-antennas antenna-cases

gds-antennas: $(RESULTS_DIR)/6_final.gds
	@test -n "$(KLAYOUT_PYTHON)" || { echo "gds-antennas: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	$(KLAYOUT_PYTHON) scripts/check_gds_antennas.py --gds $< --lef $(ANTENNA_LEF) --threads $(THREADS) \
	  --report $(REPORT_DIR)/7_gds_antennas.rpt > $(LOG_DIR)/7_gds_antennas.log 2>&1; status=$$?; \
	  tail -n 1 $(REPORT_DIR)/7_gds_antennas.rpt 2>/dev/null || tail -n 5 $(LOG_DIR)/7_gds_antennas.log; exit $$status

# The check on three small layouts, two of which must fail on met3, and the prediction from
# guides on four nets, of which only the long met3 run to a cell's gate is over the share: a
# short run, a run into a macro pin on met4 and a run to a diode alone are not
PREDICTION_CASES := tests/cases/antenna/prediction
PREDICT_CASE = $(KLAYOUT_PYTHON) scripts/predict_antennas.py --pins $(PREDICTION_CASES)/cases.pins \
  --tech-lef $(ANTENNA_LEF) --lef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef --lef $(PREDICTION_CASES)/case_macro.lef \
  --fraction 0.85

antenna-cases:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "antenna-cases: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@mkdir -p $(ANTENNA_CASES)
	$(KLAYOUT_PYTHON) tests/cases/antenna/make_gds.py --out $(ANTENNA_CASES)
	@status=0; for case in no_driver_300um:FAIL:1 driver_on_met3:PASS:0 driver_on_met4:FAIL:1; do \
	  name=$${case%%:*}; want=$${case#*:}; code=$${want#*:}; want=$${want%%:*}; \
	  $(KLAYOUT_PYTHON) scripts/check_gds_antennas.py --gds $(ANTENNA_CASES)/$$name.gds --lef $(ANTENNA_LEF) \
	    --threads 1 --report $(ANTENNA_CASES)/$$name.rpt > $(ANTENNA_CASES)/$$name.log 2>&1; rc=$$?; \
	  got=$$(tail -n 1 $(ANTENNA_CASES)/$$name.rpt 2>/dev/null | cut -d' ' -f1); \
	  if [ "$$want" = FAIL ] && ! grep -q "^met3 " $(ANTENNA_CASES)/$$name.rpt; then got="FAIL-elsewhere"; fi; \
	  if [ "$$got" = "$$want" ] && [ $$rc = $$code ]; then \
	    echo "antenna case $$name: $$got as expected"; \
	  else echo "antenna case $$name: $$got (exit $$rc), expected $$want"; status=1; fi; \
	done; \
	$(PREDICT_CASE) --guides $(PREDICTION_CASES)/cases.guide --report $(ANTENNA_CASES)/prediction.rpt \
	  --nets $(ANTENNA_CASES)/prediction.nets > $(ANTENNA_CASES)/prediction.log 2>&1 || status=1; \
	if [ "$$(cut -d' ' -f1,2 $(ANTENNA_CASES)/prediction.nets 2>/dev/null)" = "met3 long_met3" ] && \
	    grep -q "^predicted antenna: 1 groups on 1 nets" $(ANTENNA_CASES)/prediction.rpt; then \
	  echo "antenna prediction: long_met3 alone over the share, as expected"; \
	else echo "antenna prediction: expected long_met3 alone on met3"; cat $(ANTENNA_CASES)/prediction.log; status=1; fi; \
	if $(PREDICT_CASE) --guides $(PREDICTION_CASES)/bad.guide --report $(ANTENNA_CASES)/prediction_bad.rpt \
	    --nets $(ANTENNA_CASES)/prediction_bad.nets > $(ANTENNA_CASES)/prediction_bad.log 2>&1; then \
	  echo "antenna prediction passed a guide file with a broken line"; status=1; \
	elif grep -q "bad.guide:4: cannot read" $(ANTENNA_CASES)/prediction_bad.log; then \
	  echo "antenna prediction: broken guide line rejected, as expected"; \
	else echo "antenna prediction failed on the broken guide file, but not on its line"; status=1; fi; \
	exit $$status
