# Timing checks of the routed block: RC correlation, stage margins, and the block report
#
# The checks read the databases in RESULTS_DIR as they stand and never rebuild them, so each
# runs from scratch and fails when an input is missing.

TIMING_DIR ?= $(RESULTS_DIR)/timing
TIMING_PYTHON ?= python3
TIMING_RUN ?= check
SPEF_MAX ?= $(RESULTS_DIR)/6_final_max.spef
SPEF_MIN ?= $(RESULTS_DIR)/6_final_min.spef
SPEF_NOM ?= $(RESULTS_DIR)/6_final_nom.spef
RC_TABLE ?=
RC_REPORT ?= $(REPORT_DIR)/7_rc_correlation.rpt
RC_FIT_REPORT ?= $(REPORT_DIR)/7_rc_fit.rpt
MARGIN_REPORT ?= $(REPORT_DIR)/7_margins.rpt
export SPEF_MAX SPEF_NOM SPEF_MIN RC_TABLE

TIMING_FILES := $(TIMING_DIR)/$(TIMING_RUN)

.PHONY: rc-correlation rc-fit check-margins block-report timing-checks-spoiled

# $(1) script, $(2) log name, $(3) settings
run_timing = @echo "openroad $(1) $(2)"; mkdir -p $(LOG_DIR) $(REPORT_DIR) $(TIMING_DIR); \
  env $(3) $(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 20 $(LOG_DIR)/$(2).log; exit 1; }

# Global-route estimate against extraction on the 500 worst setup paths
rc-correlation:
	@rm -f $(RC_REPORT)
	$(call run_timing,scripts/path_delays.tcl,7_$(TIMING_RUN)_paths_grt,STAGE=grt \
	  PATH_FILE=$(TIMING_FILES)_paths_grt.tsv NET_FILE=$(TIMING_FILES)_nets_grt.tsv)
	$(call run_timing,scripts/path_delays.tcl,7_$(TIMING_RUN)_paths_final,STAGE=final \
	  PATH_LIST=$(TIMING_FILES)_paths_grt.tsv PATH_FILE=$(TIMING_FILES)_paths_final.tsv \
	  WIRE_FILE=$(TIMING_FILES)_wires_final.tsv)
	@echo "rc_correlation.py $(RC_REPORT)"
	@$(TIMING_PYTHON) scripts/rc_correlation.py --estimate $(TIMING_FILES)_paths_grt.tsv \
	  --estimate-nets $(TIMING_FILES)_nets_grt.tsv --extracted $(TIMING_FILES)_paths_final.tsv \
	  --wires $(TIMING_FILES)_wires_final.tsv --spef-max $(SPEF_MAX) --spef-min $(SPEF_MIN) --rc flow/tech/rc.tcl \
	  --report $(RC_REPORT) > $(LOG_DIR)/7_$(TIMING_RUN)_rc.log; status=$$?; \
	  grep -h "^paths\|^delay error\|^FAIL\|^rc_correlation" $(RC_REPORT) || tail -n 20 $(LOG_DIR)/7_$(TIMING_RUN)_rc.log; \
	  exit $$status

# Wire capacitance of rc.tcl fitted to extraction at each corner, through the global-route estimate
# The fitted lines go to $(RC_FIT_REPORT:.rpt=_table.tcl) and are copied into rc.tcl by hand,
# with the fit's figures and the layout that it came from.
rc-fit:
	@rm -f $(RC_FIT_REPORT)
	$(call run_timing,scripts/fit_rc.tcl,7_$(TIMING_RUN)_lengths_grt,STAGE=grt \
	  LENGTH_FILE=$(TIMING_FILES)_lengths_grt.tsv)
	@echo "fit_rc.py $(RC_FIT_REPORT)"
	@$(TIMING_PYTHON) scripts/fit_rc.py --lengths $(TIMING_FILES)_lengths_grt.tsv --spef ss_100C_1v60=$(SPEF_MAX) \
	  --spef tt_025C_1v80=$(SPEF_NOM) --spef ff_n40C_1v95=$(SPEF_MIN) --rc flow/tech/rc.tcl \
	  --report $(RC_FIT_REPORT) --table $(RC_FIT_REPORT:.rpt=_table.tcl) > $(LOG_DIR)/7_$(TIMING_RUN)_fit.log; \
	  status=$$?; grep -h "^ss\|^tt\|^ff\|^ *all\|^FAIL\|^fit_rc" $(RC_FIT_REPORT) || \
	  tail -n 20 $(LOG_DIR)/7_$(TIMING_RUN)_fit.log; exit $$status

# Stage margins against sign-off, every endpoint
check-margins:
	@rm -f $(MARGIN_REPORT)
	$(call slack_run,place)
	$(call slack_run,cts)
	$(call slack_run,grt)
	$(call slack_run,final)
	@echo "check_margins.tcl $(MARGINS)"
	@tclsh scripts/check_margins.tcl $(MARGINS) $(MARGIN_REPORT) \
	  $(foreach stage,place cts grt final,$(TIMING_FILES)_slack_$(stage).tsv) > $(LOG_DIR)/7_$(TIMING_RUN)_margins.log; \
	  status=$$?; grep -h "^stage\|^place\|^cts\|^grt\|^Sign-off worst\|^FAIL\|^check_margins" $(MARGIN_REPORT) || \
	  tail -n 20 $(LOG_DIR)/7_$(TIMING_RUN)_margins.log; exit $$status

slack_run = $(call run_timing,scripts/endpoint_slacks.tcl,7_$(TIMING_RUN)_slack_$(1),\
  STAGE=$(1) SLACK_FILE=$(TIMING_FILES)_slack_$(1).tsv)

# Utilization, clock insertion delay and skew
block-report:
	@rm -f $(REPORT_DIR)/7_block.rpt
	$(call run_timing,scripts/block_report.tcl,7_block,BLOCK_REPORT=$(REPORT_DIR)/7_block.rpt)
	@sed -n '/^Utilization/,/^$$/p' $(REPORT_DIR)/7_block.rpt

# Spoiled inputs that the checks must reject
# Both SPEFs are scaled, which moves every extracted delay away from the estimate and pushes
# endpoints that met their stage targets below zero at sign-off. A margin file without the
# global route margin must stop the margin check rather than leave the stage out.
SPOILED_DIR := $(TIMING_DIR)/spoiled
SPOIL_FACTOR ?= 2.0
SPOILED := --no-print-directory TIMING_RUN=spoiled SPEF_MAX=$(SPOILED_DIR)/6_final_max.spef \
  SPEF_MIN=$(SPOILED_DIR)/6_final_min.spef RC_TABLE=

# $(1) check, $(2) settings, $(3) report, $(4) the failure that the report must show
expect_failure = @echo "$(1) on a spoiled input, which must fail"; \
  if $(MAKE) $(SPOILED) $(2) $(1) > $(LOG_DIR)/7_spoiled_$(1).log 2>&1; then \
    echo "$(1) passed a spoiled input"; exit 1; \
  fi; \
  grep -h "$(4)" $(3) || { tail -n 20 $(LOG_DIR)/7_spoiled_$(1).log; echo "$(1) failed, but not on $(4)"; exit 1; }

timing-checks-spoiled:
	@mkdir -p $(SPOILED_DIR) $(LOG_DIR)
	@echo "scale_spef.py $(SPOIL_FACTOR)"
	@$(TIMING_PYTHON) scripts/scale_spef.py $(SPOIL_FACTOR) $(RESULTS_DIR)/6_final_max.spef $(SPOILED_DIR)/6_final_max.spef
	@$(TIMING_PYTHON) scripts/scale_spef.py $(SPOIL_FACTOR) $(RESULTS_DIR)/6_final_min.spef $(SPOILED_DIR)/6_final_min.spef
	$(call expect_failure,rc-correlation,RC_REPORT=$(SPOILED_DIR)/7_rc_correlation.rpt,\
	  $(SPOILED_DIR)/7_rc_correlation.rpt,^FAIL .*mean bias)
	$(call expect_failure,check-margins,MARGIN_REPORT=$(SPOILED_DIR)/7_margins.rpt,\
	  $(SPOILED_DIR)/7_margins.rpt,^FAIL .*fail at sign-off)
	@grep -v "setup_margin(grt)" $(MARGINS) > $(SPOILED_DIR)/margins.tcl
	@echo "check_margins.tcl $(SPOILED_DIR)/margins.tcl, which must fail"
	@if tclsh scripts/check_margins.tcl $(SPOILED_DIR)/margins.tcl $(SPOILED_DIR)/7_margins_file.rpt \
	    $(foreach stage,place cts grt final,$(TIMING_DIR)/spoiled_slack_$(stage).tsv) > /dev/null; then \
	  echo "check_margins passed a margin file without the global route margin"; exit 1; \
	fi; \
	grep -h "^FAIL .*no setup margin for grt" $(SPOILED_DIR)/7_margins_file.rpt || \
	  { echo "check_margins failed, but not on the missing margin"; exit 1; }
