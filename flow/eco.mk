# Functional ECO of release 1.1 (signed soft output) on the release database
#
# The release's sources stay as they are. The patches in eco/ are applied to a copy, the patched
# RTL is synthesized with the release's settings, and flow/eco/cones.py compares that netlist
# with the released one. flow/eco/cone_copy.tcl copies the changed cones into the released
# database, and the release's own stage scripts then extract, repair, write the views and stream
# the GDS in the ECO's folder.

ECO := jdet-soft-signed
ECO_DIR := $(BUILD_DIR)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_HASH := $(ECO_DIR)/hash
ECO_LOG := $(ECO_DIR)/logs
ECO_REPORT := $(ECO_DIR)/reports
ECO_PREFIX := eco_soft
ECO_ENV := RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_LOG) REPORT_DIR=$(ECO_REPORT)

.PHONY: eco-sources eco-synth eco-layout eco-views eco-checks eco-signoff

eco-synth: $(ECO_DIR)/1_synth.v
eco-layout: $(ECO_DIR)/6_final.gds $(ECO_REPORT)/6_final.rpt $(ECO_DIR)/1_synth_named.v

# $(1) script, $(2) log name, $(3) settings
run_eco = @echo "openroad $(1) $(ECO) $(2)"; mkdir -p $(ECO_LOG) $(ECO_REPORT); \
  env $(ECO_ENV) $(3) $(OPENROAD) $(1) > $(ECO_LOG)/$(2).log 2>&1 || { tail -n 40 $(ECO_LOG)/$(2).log; exit 1; }; \
  grep -h "^stage .* took" $(ECO_LOG)/$(2).log || true

# Patched copies of the RTL and the bench
# Each copy is made again when its patch or a release source changes. Synthesis depends on the
# patched RTL's content, so a change of the bench or of a patch's header alone leaves the
# synthesis and layout as they are. A patch that does not apply exactly stops the build.
define eco_source_rule
$(ECO_HASH)/$(1)_sources.sha256: $(2) $(3) FORCE
	@mkdir -p $(ECO_HASH)
	$$(call hash_inputs)

$(ECO_SRC)/$(1).sha256 $(4) &: $(ECO_HASH)/$(1)_sources.sha256
	@rm -rf $(ECO_SRC)/$(1) && mkdir -p $(ECO_SRC)
	@cp -r $(1) $(ECO_SRC)/
	@echo "patch $(2)"; patch -p1 -F 0 -s -d $(ECO_SRC) < $(2)
	@cp $$< $(ECO_SRC)/$(1).sha256
endef
# The release's RTL by its own path, since the grade's make runs with RTL_DIR set to its copy
RELEASE_RTL := $(sort $(wildcard rtl/*.sv))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RELEASE_RTL))
$(eval $(call eco_source_rule,rtl,eco/soft_signed.patch,$(RELEASE_RTL),$(ECO_RTL)))
$(eval $(call eco_source_rule,tb,eco/jdet_tb.patch,tb/jdet_tb.sv))

eco-sources: $(ECO_SRC)/rtl.sha256 $(ECO_SRC)/tb.sha256

# Synthesis of the patched RTL with the release's settings
$(ECO_HASH)/synth.sha256: flow/synth/synth.tcl $(ECO_RTL) $(SLOW_LIB) $(TECH_SRAM) \
    $(TECH_DIR)/synth.cells FORCE
	$(call hash_inputs,ABC_DELAY_PS=$(ABC_DELAY_PS) ABC_LOAD_FF=$(ABC_LOAD_FF) CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS))

$(ECO_DIR)/1_synth.v $(ECO_DIR)/1_synth.hier &: $(ECO_HASH)/synth.sha256
	@mkdir -p $(ECO_LOG) $(ECO_REPORT)
	@echo "yosys flow/synth/synth.tcl $(ECO)"
	@env $(ECO_ENV) RTL_DIR=$(ECO_SRC)/rtl $(YOSYS) -l $(ECO_LOG)/1_synth.log -c flow/synth/synth.tcl > /dev/null 2>&1 || \
	  { tail -n 20 $(ECO_LOG)/1_synth.log; exit 1; }
	@grep -h "cells$$" $(ECO_DIR)/1_synth.stat | tail -n 1

# Cones of the changed registers, from the released final netlist and the new synthesis
ECO_JSON = $(YOSYS) -p "read_liberty -lib $(SLOW_LIB); read_liberty -lib $(TECH_DIR)/$(SRAM)_TT_1p8V_25C.lib; \
  read_verilog $(1); write_json $(2)"

$(ECO_HASH)/cones.sha256: flow/eco/cones.py $(RESULTS_DIR)/6_final.v $(ECO_DIR)/1_synth.v $(SLOW_LIB) FORCE
	$(call hash_inputs,ECO_PREFIX=$(ECO_PREFIX))

$(ECO_DIR)/eco_patch.tcl $(ECO_DIR)/eco_rename.ys &: $(ECO_HASH)/cones.sha256
	@echo "cones.py $(ECO)"
	@$(call ECO_JSON,$(RESULTS_DIR)/6_final.v,$(ECO_DIR)/routed.json) > /dev/null
	@$(call ECO_JSON,$(ECO_DIR)/1_synth.v,$(ECO_DIR)/synth.json) > /dev/null
	@python3 flow/eco/cones.py --routed $(ECO_DIR)/routed.json --synth $(ECO_DIR)/synth.json --liberty $(SLOW_LIB) \
	  --prefix $(ECO_PREFIX) --tcl $(ECO_DIR)/eco_patch.tcl.new --rename $(ECO_DIR)/eco_rename.ys \
	  --report $(ECO_REPORT)/5_1_cones.rpt > $(ECO_LOG)/5_1_cones.log 2>&1 || \
	  { tail -n 20 $(ECO_LOG)/5_1_cones.log; exit 1; }
	@rm -f $(ECO_DIR)/routed.json $(ECO_DIR)/synth.json
	@grep -h "^numbered\|^changed\|^new registers\|^copied" $(ECO_REPORT)/5_1_cones.rpt
	@mv $(ECO_DIR)/eco_patch.tcl.new $(ECO_DIR)/eco_patch.tcl

# Netlist that sign-off compares the ECO with: the new synthesis, its numbered registers given
# the names that they have in the released database
$(ECO_HASH)/synth_named.sha256: $(ECO_DIR)/1_synth.v $(ECO_DIR)/eco_rename.ys FORCE
	$(call hash_inputs)

$(ECO_DIR)/1_synth_named.v: $(ECO_HASH)/synth_named.sha256
	@echo "yosys $(ECO_DIR)/eco_rename.ys"
	@$(YOSYS) -p "read_liberty -lib $(SLOW_LIB); read_liberty -lib $(TECH_DIR)/$(SRAM)_TT_1p8V_25C.lib; \
	  read_verilog $(ECO_DIR)/1_synth.v; script $(ECO_DIR)/eco_rename.ys; \
	  write_verilog -noattr -noexpr -nohex -nodec $@.new" > $(ECO_LOG)/1_synth_named.log 2>&1 || \
	  { tail -n 20 $(ECO_LOG)/1_synth_named.log; exit 1; }
	@mv $@.new $@

# Slew and capacitance at ss of the released nets that the cone copy may reuse, and the rise of
# each driver's slew with added load from its Liberty tables
$(ECO_HASH)/reuse_loads.sha256: flow/eco/reuse_loads.tcl flow/eco/reuse_slews.py flow/eco/patch.tcl flow/layout/tree.tcl \
    $(LAYOUT_COMMON) $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final_max.spef $(ECO_DIR)/eco_patch.tcl $(SLOW_LIB) \
    $(TECH_DIR)/$(SRAM)_TT_1p8V_25C.lib FORCE
	$(call hash_inputs)

$(ECO_DIR)/reuse_loads.tcl: $(ECO_HASH)/reuse_loads.sha256
	$(call run_eco,flow/eco/reuse_loads.tcl,5_2_reuse_loads,ECO_START=$(RESULTS_DIR))
	@grep -h "^reused net candidates" $(ECO_LOG)/5_2_reuse_loads.log
	@python3 flow/eco/reuse_slews.py --liberty $(SLOW_LIB) --liberty $(TECH_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	  --loads $(ECO_DIR)/reuse_loads.txt --out $@.new > $(ECO_LOG)/5_2_reuse_slews.log 2>&1 || \
	  { tail -n 20 $(ECO_LOG)/5_2_reuse_slews.log; exit 1; }
	@cat $(ECO_LOG)/5_2_reuse_slews.log
	@mv $@.new $@

# Cone copy, placement of the new cells, scan, clock and incremental route
# The result takes the name of the detailed route, which the release's repair stage reads.
$(ECO_HASH)/cone_copy.sha256: flow/eco/cone_copy.tcl flow/eco/patch.tcl flow/layout/tree.tcl flow/margins.tcl $(LAYOUT_COMMON) \
    $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/scan_chains.txt $(ECO_DIR)/eco_patch.tcl $(ECO_DIR)/reuse_loads.tcl \
    $(ECO_DIR)/1_synth.hier FORCE
	$(call hash_inputs,ECO_PREFIX=$(ECO_PREFIX))

$(ECO_DIR)/5_2_drt.odb $(ECO_DIR)/scan_chains.txt &: $(ECO_HASH)/cone_copy.sha256
	$(call run_eco,flow/eco/cone_copy.tcl,5_2_cone_copy,ECO_START=$(RESULTS_DIR) ECO_PREFIX=$(ECO_PREFIX))

# Extraction at three corners, of the cone copy and of the final database
define eco_extract_rule
$(ECO_HASH)/extract_$(1).sha256: flow/layout/extract.tcl flow/layout/load.tcl flow/tech/tech.tcl $(ECO_DIR)/$(1).odb \
    $(EXTRACT_RULES) FORCE
	$$(call hash_inputs)

$(ECO_DIR)/$(1)_max.spef $(ECO_DIR)/$(1)_nom.spef $(ECO_DIR)/$(1)_min.spef &: $(ECO_HASH)/extract_$(1).sha256
	$$(call run_eco,flow/layout/extract.tcl,$(1)_extract,EXTRACT_DB=$(1))
endef
$(eval $(call eco_extract_rule,5_2_drt))
$(eval $(call eco_extract_rule,6_final))

# Repair to the release's stage margins, with the release's repair stage
$(ECO_HASH)/eco.sha256: flow/layout/eco.tcl $(ROUTE_COMMON) $(ECO_DIR)/5_2_drt.odb \
    $(ECO_DIR)/5_2_drt_max.spef $(ECO_DIR)/5_2_drt_nom.spef $(ECO_DIR)/5_2_drt_min.spef FORCE
	$(call hash_inputs)

$(ECO_DIR)/5_3_eco.odb: $(ECO_HASH)/eco.sha256
	$(call run_eco,flow/layout/eco.tcl,5_3_eco)

# Final database, netlists, timing report and GDS
$(ECO_HASH)/views.sha256: flow/layout/views.tcl flow/layout/load.tcl $(ECO_DIR)/5_3_eco.odb FORCE
	$(call hash_inputs,FINAL_SOURCE=5_3_eco)

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final_pg.v $(ECO_DIR)/6_final.def &: $(ECO_HASH)/views.sha256
	$(call run_eco,flow/layout/views.tcl,6_final_views,FINAL_SOURCE=5_3_eco)

$(ECO_HASH)/final_report.sha256: flow/layout/final.tcl $(ROUTE_COMMON) $(ECO_DIR)/6_final.odb \
    $(ECO_DIR)/6_final_max.spef $(ECO_DIR)/6_final_nom.spef $(ECO_DIR)/6_final_min.spef FORCE
	$(call hash_inputs)

$(ECO_REPORT)/6_final.rpt: $(ECO_HASH)/final_report.sha256
	$(call run_eco,flow/layout/final.tcl,6_final)
	@head -n 12 $@

$(ECO_HASH)/gds.sha256: flow/layout/gds.py $(ECO_DIR)/6_final.def $(TECH_DIR)/$(SRAM).lef \
    $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef FORCE
	$(call hash_inputs)

$(ECO_DIR)/6_final.gds: $(ECO_HASH)/gds.sha256
	@echo "klayout flow/layout/gds.py $(ECO)"
	@klayout -zz -r flow/layout/gds.py -rd def_file=$(ECO_DIR)/6_final.def -rd gds_file=$(ECO_DIR)/6_final.part.gds \
	  -rd tech_dir=$(TECH_DIR) > $(ECO_LOG)/6_gds.log 2>&1 || { tail -n 20 $(ECO_LOG)/6_gds.log; exit 1; }
	@mv $(ECO_DIR)/6_final.part.gds $@
	@tail -n 1 $(ECO_LOG)/6_gds.log

# Hand-off views of the ECO's database, written as the release's are
ECO_VIEWS := $(ECO_DIR)/views
ECO_SPEF_ss_100C_1v60 := $(ECO_DIR)/6_final_max.spef
ECO_SPEF_tt_025C_1v80 := $(ECO_DIR)/6_final_nom.spef
ECO_SPEF_ff_n40C_1v95 := $(ECO_DIR)/6_final_min.spef
ECO_VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(foreach side,late early,\
    $(ECO_VIEWS)/jdet_$(mode)_$(corner)_$(side).lib)))

eco-views: $(ECO_VIEWS)/jdet.lef $(ECO_VIEW_LIBS)

$(ECO_HASH)/view_lef.sha256: flow/layout/abstract.tcl flow/layout/load.tcl $(ECO_DIR)/6_final.odb $(TECH_DIR)/$(SRAM).lef \
    $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef FORCE
	$(call hash_inputs)

$(ECO_VIEWS)/jdet.lef: $(ECO_HASH)/view_lef.sha256
	$(call run_eco,flow/layout/abstract.tcl,6_view_lef)

define eco_liberty_rule
$(ECO_HASH)/view_$(1)_$(2).sha256: flow/layout/liberty.tcl flow/layout/load.tcl $(ECO_DIR)/6_final.odb $(ECO_SPEF_$(2)) \
    $(VIEW_SDC_$(1)) /opt/signoff/sdc.tcl $(TECH_DIR)/sky130_fd_sc_hd__$(2).lib $(TECH_DIR)/$(SRAM)_TT_1p8V_25C.lib FORCE
	$$(call hash_inputs)

$(ECO_VIEWS)/jdet_$(1)_$(2)_late.lib $(ECO_VIEWS)/jdet_$(1)_$(2)_early.lib &: $(ECO_HASH)/view_$(1)_$(2).sha256
	$$(call run_eco,flow/layout/liberty.tcl,6_view_$(1)_$(2)_slews,\
	  VIEW_STEP=slews VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(ECO_SPEF_$(2)))
	$$(call run_eco,flow/layout/liberty.tcl,6_view_$(1)_$(2),\
	  VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(ECO_SPEF_$(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(eval $(call eco_liberty_rule,$(mode),$(corner)))))

# The flow's own checks on the ECO's database
# The gate-level checks take the ECO's netlist and chain list. The block report and the views'
# read-back read RESULTS_DIR only, so they run with it set to the ECO's folder. The RC
# correlation and the stage margin check judge the placement, tree and global route stages,
# which the ECO does not run again; they are run on the release's database only.
ECO_GATE := NETLIST=$(ECO_DIR)/6_final.v CHAINS=$(ECO_DIR)/scan_chains.txt GATE_DIR=$(ECO_DIR)/gate \
  REPORT_DIR=$(ECO_REPORT) LOG_DIR=$(ECO_LOG)
ECO_OWN_CHECKS := eco-scan-shift eco-xcheck eco-block-report eco-check-views eco-paths
.PHONY: $(ECO_OWN_CHECKS)

eco-scan-shift: $(ECO_DIR)/6_final.v $(ECO_DIR)/scan_chains.txt
	@$(MAKE) --no-print-directory $(ECO_GATE) scan-shift

eco-xcheck: $(ECO_DIR)/6_final.v
	@$(MAKE) --no-print-directory $(ECO_GATE) xcheck

ECO_SPEF := SPEF_MAX=$(ECO_SPEF_ss_100C_1v60) SPEF_NOM=$(ECO_SPEF_tt_025C_1v80) SPEF_MIN=$(ECO_SPEF_ff_n40C_1v95)

eco-block-report:
	@$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_DIR) $(ECO_SPEF) block-report

eco-check-views:
	@$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_DIR) $(ECO_SPEF) check-views

# Worst paths through the ECO's logic at each corner
.PHONY: eco-paths
eco-paths: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final_max.spef $(ECO_DIR)/6_final_nom.spef $(ECO_DIR)/6_final_min.spef
	@echo "openroad scripts/eco_paths.tcl $(ECO)"
	@env $(ECO_ENV) $(ECO_SPEF) ECO_PREFIX=$(ECO_PREFIX) ECO_PATHS_REPORT=$(ECO_REPORT)/7_eco_paths.rpt $(OPENROAD) \
	  scripts/eco_paths.tcl > $(ECO_LOG)/7_eco_paths.log 2>&1 || { tail -n 20 $(ECO_LOG)/7_eco_paths.log; exit 1; }
	@head -n 22 $(ECO_REPORT)/7_eco_paths.rpt
