# Integration trial of the abstract: routed in a wrapper die, then timed through the models
#
# Neither CI nor make signoff runs it.

.PHONY: integration-trial integration-trial-spoiled

TRIAL_DIR := $(RESULTS_DIR)/trial
TRIAL_LEF ?= $(VIEW_LEF)
TRIAL_THREADS ?= 4
TRIAL_OPENROAD = openroad -no_init -no_splash -threads $(TRIAL_THREADS) -exit
TRIAL_STA = sta -no_init -no_splash -exit -threads $(TRIAL_THREADS)

# Models and sign-off's flat figures of mode $(1) at corner $(2), as check-views writes them
TRIAL_LATE_LIB ?= views/jdet_$(1)_$(2)_late.lib
TRIAL_EARLY_LIB ?= views/jdet_$(1)_$(2)_early.lib
TRIAL_PORTS ?= $(CHECK_VIEWS_DIR)/flat_$(1)_$(2).tsv

# Wrapper extraction of each corner
TRIAL_SPEF_ss_100C_1v60 := max
TRIAL_SPEF_tt_025C_1v80 := nom
TRIAL_SPEF_ff_n40C_1v95 := min
TRIAL_SPEFS := $(TRIAL_DIR)/trial_max.spef $(TRIAL_DIR)/trial_nom.spef $(TRIAL_DIR)/trial_min.spef

# Route
$(TRIAL_DIR)/trial.odb $(TRIAL_DIR)/trial.v &: flow/trial/route.tcl flow/layout/load.tcl $(TRIAL_LEF)
	@echo "openroad flow/trial/route.tcl $(TRIAL_LEF)"
	@mkdir -p $(TRIAL_DIR)
	@env THREADS=$(TRIAL_THREADS) TRIAL_DIR=$(TRIAL_DIR) TRIAL_LEF=$(TRIAL_LEF) \
	  $(TRIAL_OPENROAD) flow/trial/route.tcl > $(TRIAL_DIR)/route.log 2>&1 || \
	  { grep -h "^FAIL\|ERROR" $(TRIAL_DIR)/route.log; tail -n 20 $(TRIAL_DIR)/route.log; exit 1; }
	@cat $(TRIAL_DIR)/route.rpt

# Extraction at the three corners, with the block's own rules
$(TRIAL_SPEFS) &: $(TRIAL_DIR)/trial.odb flow/layout/extract.tcl
	@echo "openroad flow/layout/extract.tcl trial"
	@env THREADS=$(TRIAL_THREADS) RESULTS_DIR=$(TRIAL_DIR) REPORT_DIR=$(TRIAL_DIR) EXTRACT_DB=trial \
	  $(TRIAL_OPENROAD) flow/layout/extract.tcl > $(TRIAL_DIR)/extract.log 2>&1 || \
	  { tail -n 20 $(TRIAL_DIR)/extract.log; exit 1; }

# Port timing of mode $(1) at corner $(2) against the read-back in $(3), into $(4)
trial_timing = echo "sta flow/trial/timing.tcl $(1) $(2)"; \
  env TRIAL_DIR=$(TRIAL_DIR) TRIAL_MODE=$(1) TRIAL_CORNER=$(2) TRIAL_SPEF=$(TRIAL_SPEF_$(2)) \
    TRIAL_LIB=$(call TRIAL_LATE_LIB,$(1),$(2)) TRIAL_EARLY_LIB=$(call TRIAL_EARLY_LIB,$(1),$(2)) \
    TRIAL_PORTS=$(3) TRIAL_REPORT=$(4) \
    $(TRIAL_STA) flow/trial/timing.tcl > $(basename $(4)).log 2>&1; status=$$?; \
  grep -h "^FAIL\|^timing: $(1)\|^Error" $(basename $(4)).log || tail -n 20 $(basename $(4)).log; \
  exit $$status

integration-trial: $(TRIAL_DIR)/trial.odb $(TRIAL_SPEFS)
	@status=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),( $(call trial_timing,$(mode),$(corner),$(call TRIAL_PORTS,$(mode),$(corner)),$(TRIAL_DIR)/ports_$(mode)_$(corner).tsv) ) || status=1;)) \
	exit $$status

# Spoiled inputs that the trial must reject: an abstract with the met2 side area of scan_en's
# own wire doubled, and flat figures with the setup slack of res_valid 0.05 ns larger
TRIAL_SPOILED := $(TRIAL_DIR)/spoiled

integration-trial-spoiled: $(TRIAL_DIR)/trial.odb $(TRIAL_SPEFS)
	@mkdir -p $(TRIAL_SPOILED)
	@awk '/^  PIN scan_en$$/ { pin = 1 } /^  END scan_en$$/ { pin = 0 } \
	  pin && $$1 == "ANTENNAPARTIALMETALSIDEAREA" && $$4 == "met2" { printf "    %s %.4f LAYER met2 ;\n", $$1, 2 * $$2; next } \
	  { print }' $(TRIAL_LEF) > $(TRIAL_SPOILED)/jdet.lef
	@if cmp -s $(TRIAL_LEF) $(TRIAL_SPOILED)/jdet.lef; then echo "scan_en has no met2 side area to spoil"; exit 1; fi
	@echo "openroad flow/trial/route.tcl $(TRIAL_SPOILED)/jdet.lef, which must fail"
	@if env THREADS=$(TRIAL_THREADS) TRIAL_DIR=$(TRIAL_SPOILED) TRIAL_LEF=$(TRIAL_SPOILED)/jdet.lef \
	    $(TRIAL_OPENROAD) flow/trial/route.tcl > $(TRIAL_SPOILED)/route.log 2>&1; then \
	  echo "the trial passed an abstract with scan_en's wire doubled"; exit 1; \
	fi; \
	grep -h "^FAIL scan_en on met2" $(TRIAL_SPOILED)/route.log || \
	  { tail -n 20 $(TRIAL_SPOILED)/route.log; echo "the trial failed, but not on scan_en"; exit 1; }
	@awk -F '\t' -v OFS='\t' '$$1 == "res_valid" && $$2 == "setup" { $$3 = sprintf("%.4f", $$3 + 0.05) } { print }' \
	  $(call TRIAL_PORTS,func,ss_100C_1v60) > $(TRIAL_SPOILED)/ports.tsv
	@if cmp -s $(call TRIAL_PORTS,func,ss_100C_1v60) $(TRIAL_SPOILED)/ports.tsv; then \
	  echo "the read-back has no res_valid setup figure to spoil"; exit 1; fi
	@if ( $(call trial_timing,func,ss_100C_1v60,$(TRIAL_SPOILED)/ports.tsv,$(TRIAL_SPOILED)/ports_func_ss_100C_1v60.tsv) ) \
	    > /dev/null; then \
	  echo "the trial passed a read-back with a larger res_valid slack"; exit 1; \
	fi; \
	grep -h "^FAIL res_valid setup" $(TRIAL_SPOILED)/ports_func_ss_100C_1v60.log || \
	  { echo "the trial timing failed, but not on res_valid"; exit 1; }
