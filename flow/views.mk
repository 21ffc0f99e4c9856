# Hand-off views of the final block: abstract LEF, Liberty timing models and SDC of each mode
#
# The GDS, netlists and SPEF come from the layout stages. The abstract LEF and the Liberty files
# are committed in views/, the rest stays in the build folder.

.PHONY: views check-views check-views-spoiled

VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_MODES := func shift
VIEW_SDC_func := $(SDC_FUNC)
VIEW_SDC_shift := $(SDC_SHIFT)

# Parasitics of each corner
VIEW_SPEF_ss_100C_1v60 := $(RESULTS_DIR)/6_final_max.spef
VIEW_SPEF_tt_025C_1v80 := $(RESULTS_DIR)/6_final_nom.spef
VIEW_SPEF_ff_n40C_1v95 := $(RESULTS_DIR)/6_final_min.spef

VIEW_LEF := $(VIEWS_DIR)/jdet.lef
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(foreach side,late early,\
    $(VIEWS_DIR)/jdet_$(mode)_$(corner)_$(side).lib)))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/jdet_$(mode).sdc)
VIEW_INPUTS := $(RESULTS_DIR)/6_final.odb flow/layout/load.tcl

views: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final_pg.v \
    $(RESULTS_DIR)/6_final_max.spef $(RESULTS_DIR)/6_final_nom.spef $(RESULTS_DIR)/6_final_min.spef \
    $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS)

# $(1) script, $(2) log name, $(3) settings
run_view = @echo "openroad $(1) $(2)"; mkdir -p $(LOG_DIR) $(VIEWS_DIR); \
  env $(3) $(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 20 $(LOG_DIR)/$(2).log; exit 1; }

# Abstract LEF
$(HASH_DIR)/view_lef.sha256: flow/layout/abstract.tcl $(VIEW_INPUTS) $(TECH_DIR)/$(SRAM).lef \
    $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef FORCE
	$(call hash_inputs)

$(VIEW_LEF): $(HASH_DIR)/view_lef.sha256
	$(call run_view,flow/layout/abstract.tcl,6_view_lef)

# Late and early Liberty models of one mode, $(1), at one corner, $(2)
# Each pair is written in sessions of its own with only its corner loaded: one measures the
# slews of the input drivers, the next writes the models.
define liberty_rule
$(HASH_DIR)/view_$(1)_$(2).sha256: flow/layout/liberty.tcl $(VIEW_INPUTS) $(VIEW_SPEF_$(2)) $(VIEW_SDC_$(1)) \
    /opt/signoff/sdc.tcl $(TECH_DIR)/sky130_fd_sc_hd__$(2).lib $(TECH_DIR)/$(SRAM)_TT_1p8V_25C.lib FORCE
	$$(call hash_inputs)

$(VIEWS_DIR)/jdet_$(1)_$(2)_late.lib $(VIEWS_DIR)/jdet_$(1)_$(2)_early.lib &: $(HASH_DIR)/view_$(1)_$(2).sha256
	$$(call run_view,flow/layout/liberty.tcl,6_view_$(1)_$(2)_slews,\
	  VIEW_STEP=slews VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_$(2)))
	$$(call run_view,flow/layout/liberty.tcl,6_view_$(1)_$(2),\
	  VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_$(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(eval $(call liberty_rule,$(mode),$(corner)))))

# Flat SDC of one mode, $(1)
define sdc_rule
$(HASH_DIR)/view_$(1)_sdc.sha256: flow/layout/sdc_views.tcl $(VIEW_INPUTS) $(RESULTS_DIR)/6_final_max.spef \
    $(RESULTS_DIR)/6_final_nom.spef $(RESULTS_DIR)/6_final_min.spef $(VIEW_SDC_$(1)) /opt/signoff/sdc.tcl $(TECH_LIBS) $(TECH_SRAM) FORCE
	$$(call hash_inputs)

$(VIEWS_DIR)/jdet_$(1).sdc: $(HASH_DIR)/view_$(1)_sdc.sha256
	$$(call run_view,flow/layout/sdc_views.tcl,6_view_$(1)_sdc,VIEW_MODE=$(1))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_rule,$(mode))))

# Read-back of the abstract and the timing models
# Like the timing checks, it reads the views as they stand and fails when one is missing. Each
# model is timed against the flat database at its own corner.
CHECK_VIEWS_DIR := $(RESULTS_DIR)/check_views
CHECK_VIEWS := CHECK_DIR=$(CHECK_VIEWS_DIR)

# $(1) mode, $(2) corner, $(3) late model, $(4) early model, $(5) log name
check_view_models = echo "check_views.tcl $(notdir $(3)) $(notdir $(4))"; \
  env $(CHECK_VIEWS) CHECK_STEP=flat VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_$(2)) \
    $(OPENROAD) scripts/check_views.tcl > $(LOG_DIR)/$(5)_flat.log 2>&1 || \
    { tail -n 20 $(LOG_DIR)/$(5)_flat.log; exit 1; }; \
  env $(CHECK_VIEWS) CHECK_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LATE=$(3) VIEW_EARLY=$(4) \
    $(STA) scripts/check_views.tcl > $(LOG_DIR)/$(5)_model.log 2>&1; status=$$?; \
  grep -h "^FAIL\|^model: jdet\|^Error" $(LOG_DIR)/$(5)_model.log || tail -n 20 $(LOG_DIR)/$(5)_model.log; \
  exit $$status

view_late = $(VIEWS_DIR)/jdet_$(1)_$(2)_late.lib
view_early = $(VIEWS_DIR)/jdet_$(1)_$(2)_early.lib

check-views:
	@mkdir -p $(LOG_DIR) $(CHECK_VIEWS_DIR)
	@status=0; \
	( echo "check_views.tcl $(notdir $(VIEW_LEF))"; \
	  env $(CHECK_VIEWS) CHECK_STEP=lef VIEW_LEF=$(VIEW_LEF) $(OPENROAD) scripts/check_views.tcl \
	    > $(LOG_DIR)/check_views_lef.log 2>&1; status=$$?; \
	  grep -h "^lef:\|^FAIL\|^Error" $(LOG_DIR)/check_views_lef.log || tail -n 20 $(LOG_DIR)/check_views_lef.log; \
	  exit $$status ) || status=1; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),( $(call check_view_models,$(mode),$(corner),$(call view_late,$(mode),$(corner)),$(call view_early,$(mode),$(corner)),check_views_$(mode)_$(corner)) ) || status=1;)) \
	exit $$status

# Damaged copies that the read-back must reject, each at ss in func mode: the models as written
# without derates, a late model with every clock-to-output delay 5% slower, both models without
# their pin limits, and an abstract with one VDD strap on met4
SPOIL_LATE := $(call view_late,func,ss_100C_1v60)
SPOIL_EARLY := $(call view_early,func,ss_100C_1v60)
spoiled_models = if ( $(call check_view_models,func,ss_100C_1v60,$(1),$(2),check_views_spoiled_$(3)) ); then \
    echo "check_views passed the $(3) models"; exit 1; fi; \
  grep -h "$(4)" $(LOG_DIR)/check_views_spoiled_$(3)_model.log > /dev/null || \
    { echo "check_views failed on the $(3) models, but not with '$(4)'"; exit 1; }

check-views-spoiled:
	@mkdir -p $(LOG_DIR) $(CHECK_VIEWS_DIR)
	@env $(CHECK_VIEWS) CHECK_STEP=spoil VIEW_LATE=$(SPOIL_LATE) VIEW_EARLY=$(SPOIL_EARLY) VIEW_LEF=$(VIEW_LEF) \
	  tclsh scripts/check_views.tcl
	@$(call spoiled_models,$(VIEWS_DIR)/plain/$(notdir $(SPOIL_LATE)),$(VIEWS_DIR)/plain/$(notdir $(SPOIL_EARLY)),underated,^FAIL .* difference)
	@$(call spoiled_models,$(CHECK_VIEWS_DIR)/slowed_late.lib,$(SPOIL_EARLY),slowed,^FAIL res_valid setup)
	@$(call spoiled_models,$(CHECK_VIEWS_DIR)/unlimited_late.lib,$(CHECK_VIEWS_DIR)/unlimited_early.lib,unlimited,^FAIL .*has no max_transition)
	@echo "check_views.tcl spoiled.lef"; \
	if env $(CHECK_VIEWS) CHECK_STEP=lef VIEW_LEF=$(CHECK_VIEWS_DIR)/spoiled.lef $(OPENROAD) scripts/check_views.tcl \
	    > $(LOG_DIR)/check_views_spoiled_lef.log 2>&1; then \
	  echo "check_views passed an abstract with VDD on met4"; exit 1; \
	fi; \
	grep -h "^FAIL VDD has a shape on met4" $(LOG_DIR)/check_views_spoiled_lef.log || \
	  { tail -n 20 $(LOG_DIR)/check_views_spoiled_lef.log; echo "check_views failed, but not on VDD"; exit 1; }
