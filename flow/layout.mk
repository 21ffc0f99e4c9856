# Floorplan, scan, power grid and placement, from the synthesized netlist

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
GPL_TIMING_DRIVEN ?= 1
SRAM_CLOCK_LEAD ?= 0
CTS_TRIM_WINDOW ?= 0
CTS_TRIM_FLOOR ?= 0
CTS_GATE_MAX_SINKS ?= 0
CLOCK_SLEW_TARGET ?= 0.5
PORT_REGIONS ?=
PORT_BUFFERS ?=
export GPL_TIMING_DRIVEN SRAM_CLOCK_LEAD CTS_TRIM_WINDOW CTS_TRIM_FLOOR CTS_GATE_MAX_SINKS CLOCK_SLEW_TARGET PORT_REGIONS PORT_BUFFERS
LAYOUT_COMMON := flow/layout/load.tcl $(TECH_INPUTS) $(SDC_FLOW) /opt/signoff/sdc.tcl

# $(1) script, $(2) stage
run_stage = @echo "openroad $(1)"; mkdir -p $(LOG_DIR) $(REPORT_DIR); \
  $(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(2).log; exit 1; }; \
  grep -h "^stage .* took" $(LOG_DIR)/$(2).log || true

.PHONY: floorplan scan pdn gpl stitch place cts grt drt eco antenna final gds routed-image layout-ci layout-image congestion-image clock-tt check-floorplan check-floorplan-spoiled

floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
scan: $(RESULTS_DIR)/2_2_scan.odb
pdn: $(RESULTS_DIR)/2_3_pdn.odb
gpl: $(RESULTS_DIR)/3_1_gpl.odb
stitch: $(RESULTS_DIR)/3_2_stitch.odb
place: $(RESULTS_DIR)/3_3_dpl.odb
cts: $(RESULTS_DIR)/4_1_cts.odb
grt: $(RESULTS_DIR)/5_1_grt.odb
drt: $(RESULTS_DIR)/5_2_drt.odb
eco: $(RESULTS_DIR)/5_3_eco.odb
antenna: $(RESULTS_DIR)/5_4_antenna.odb
final: $(REPORT_DIR)/6_final.rpt
gds: $(RESULTS_DIR)/6_final.gds
layout-ci: place check-floorplan check-floorplan-spoiled

# Stages
$(HASH_DIR)/floorplan.sha256: flow/layout/floorplan.tcl $(LAYOUT_COMMON) $(RESULTS_DIR)/1_synth.v FORCE
	$(call hash_inputs,PORT_REGIONS="$(PORT_REGIONS)")

$(RESULTS_DIR)/2_1_floorplan.odb: $(HASH_DIR)/floorplan.sha256
	$(call run_stage,flow/layout/floorplan.tcl,2_1_floorplan)

$(HASH_DIR)/scan.sha256: flow/layout/scan.tcl flow/layout/load.tcl $(RESULTS_DIR)/1_synth.hier \
    $(RESULTS_DIR)/2_1_floorplan.odb FORCE
	$(call hash_inputs)

$(RESULTS_DIR)/2_2_scan.odb: $(HASH_DIR)/scan.sha256
	$(call run_stage,flow/layout/scan.tcl,2_2_scan)

$(HASH_DIR)/pdn.sha256: flow/layout/pdn.tcl flow/layout/load.tcl $(RESULTS_DIR)/2_2_scan.odb FORCE
	$(call hash_inputs)

$(RESULTS_DIR)/2_3_pdn.odb: $(HASH_DIR)/pdn.sha256
	$(call run_stage,flow/layout/pdn.tcl,2_3_pdn)

$(HASH_DIR)/gpl.sha256: flow/layout/gpl.tcl $(LAYOUT_COMMON) $(RESULTS_DIR)/2_3_pdn.odb FORCE
	$(call hash_inputs,GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN))

$(RESULTS_DIR)/3_1_gpl.odb: $(HASH_DIR)/gpl.sha256
	$(call run_stage,flow/layout/gpl.tcl,3_1_gpl)

$(HASH_DIR)/stitch.sha256: flow/layout/stitch.tcl flow/layout/load.tcl $(RESULTS_DIR)/3_1_gpl.odb FORCE
	$(call hash_inputs)

$(RESULTS_DIR)/3_2_stitch.odb: $(HASH_DIR)/stitch.sha256
	$(call run_stage,flow/layout/stitch.tcl,3_2_stitch)

$(RESULTS_DIR)/scan_chains.txt: $(RESULTS_DIR)/3_2_stitch.odb
	@test -f $@

$(HASH_DIR)/dpl.sha256: flow/layout/dpl.tcl $(LAYOUT_COMMON) $(RESULTS_DIR)/1_synth.hier \
    $(RESULTS_DIR)/3_2_stitch.odb FORCE
	$(call hash_inputs)

$(RESULTS_DIR)/3_3_dpl.odb: $(HASH_DIR)/dpl.sha256
	$(call run_stage,flow/layout/dpl.tcl,3_3_dpl)

# Clock tree and global route
ROUTE_COMMON := $(LAYOUT_COMMON) flow/layout/tree.tcl $(MARGINS)

$(HASH_DIR)/cts.sha256: flow/layout/cts.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/3_3_dpl.odb FORCE
	$(call hash_inputs,SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) CTS_TRIM_WINDOW=$(CTS_TRIM_WINDOW) CTS_TRIM_FLOOR=$(CTS_TRIM_FLOOR) \
	  CTS_GATE_MAX_SINKS=$(CTS_GATE_MAX_SINKS) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) PORT_BUFFERS="$(PORT_BUFFERS)")

$(RESULTS_DIR)/4_1_cts.odb: $(HASH_DIR)/cts.sha256
	$(call run_stage,flow/layout/cts.tcl,4_1_cts)

# Gate and diffusion area behind the SRAM's input pins, from its GDS, for the antenna prediction
SRAM_ANTENNA_AREAS := $(TECH_DIR)/$(SRAM)_antenna_areas.txt
ANTENNA_SHARE ?= 0.85
export SRAM_ANTENNA_AREAS ANTENNA_SHARE

$(TECH_DIR)/sram_antenna.sha256: scripts/macro_antenna_areas.py scripts/check_gds_antennas.py $(KIT_SRAM)/gds/$(SRAM).gds \
    $(TECH_DIR)/$(SRAM).lef FORCE
	$(call hash_inputs)

$(SRAM_ANTENNA_AREAS): $(TECH_DIR)/sram_antenna.sha256
	@echo "macro_antenna_areas.py $@"
	@$(KLAYOUT_PYTHON) scripts/macro_antenna_areas.py --gds $(KIT_SRAM)/gds/$(SRAM).gds --lef $(TECH_DIR)/$(SRAM).lef \
	  --macro $(SRAM) --out $@ > $(TECH_DIR)/sram_antenna.log 2>&1 || { rm -f $@; tail -n 20 $(TECH_DIR)/sram_antenna.log; exit 1; }

# Global route, with antenna buffers on the nets that its guides put near the rule
ANTENNA_PREDICTION := flow/layout/antenna_buffers.tcl scripts/predict_antennas.py scripts/check_gds_antennas.py \
    $(ANTENNA_LEF) $(SRAM_ANTENNA_AREAS)

$(HASH_DIR)/grt.sha256: flow/layout/grt.tcl $(ROUTE_COMMON) $(ANTENNA_PREDICTION) $(RESULTS_DIR)/4_1_cts.odb FORCE
	$(call hash_inputs,ANTENNA_SHARE=$(ANTENNA_SHARE))

$(RESULTS_DIR)/5_1_grt.odb: $(HASH_DIR)/grt.sha256
	$(call run_stage,flow/layout/grt.tcl,5_1_grt)

# Detailed route
$(HASH_DIR)/drt.sha256: flow/layout/drt.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call hash_inputs)

$(RESULTS_DIR)/5_2_drt.odb: $(HASH_DIR)/drt.sha256
	$(call run_stage,flow/layout/drt.tcl,5_2_drt)

# Extraction of a routed database, $(1) its stage name
EXTRACT_RULES := $(foreach side,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(side).calibre)
define extract_rule
$(HASH_DIR)/extract_$(1).sha256: flow/layout/extract.tcl flow/layout/load.tcl flow/tech/tech.tcl $(RESULTS_DIR)/$(1).odb \
    $(EXTRACT_RULES) FORCE
	$$(call hash_inputs)

$(RESULTS_DIR)/$(1)_max.spef $(RESULTS_DIR)/$(1)_nom.spef $(RESULTS_DIR)/$(1)_min.spef &: $(HASH_DIR)/extract_$(1).sha256
	@echo "openroad flow/layout/extract.tcl $(1)"
	@EXTRACT_DB=$(1) $(OPENROAD) flow/layout/extract.tcl > $(LOG_DIR)/$(1)_extract.log 2>&1 || \
	  { tail -n 20 $(LOG_DIR)/$(1)_extract.log; exit 1; }
endef
$(eval $(call extract_rule,5_2_drt))
$(eval $(call extract_rule,6_final))

# Repair on the routed database with extracted parasitics
$(HASH_DIR)/eco.sha256: flow/layout/eco.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/5_2_drt.odb \
    $(RESULTS_DIR)/5_2_drt_max.spef $(RESULTS_DIR)/5_2_drt_nom.spef $(RESULTS_DIR)/5_2_drt_min.spef FORCE
	$(call hash_inputs)

$(RESULTS_DIR)/5_3_eco.odb: $(HASH_DIR)/eco.sha256
	$(call run_stage,flow/layout/eco.tcl,5_3_eco)

# Antenna repair on the routed database, judged on its GDS
$(HASH_DIR)/antenna.sha256: flow/layout/antenna.tcl flow/layout/antenna_buffers.tcl $(ROUTE_COMMON) flow/layout/gds.py \
    scripts/check_gds_antennas.py \
    $(ANTENNA_LEF) $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds $(KIT_SRAM)/gds/$(SRAM).gds $(RESULTS_DIR)/5_3_eco.odb FORCE
	$(call hash_inputs)

$(RESULTS_DIR)/5_4_antenna.odb: $(HASH_DIR)/antenna.sha256
	$(call run_stage,flow/layout/antenna.tcl,5_4_antenna)

# Final views, their timing and the GDS
FINAL_SOURCE ?= 5_4_antenna
export FINAL_SOURCE

$(HASH_DIR)/views.sha256: flow/layout/views.tcl flow/layout/load.tcl $(RESULTS_DIR)/$(FINAL_SOURCE).odb FORCE
	$(call hash_inputs,FINAL_SOURCE=$(FINAL_SOURCE))

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final_pg.v $(RESULTS_DIR)/6_final.def &: \
    $(HASH_DIR)/views.sha256
	$(call run_stage,flow/layout/views.tcl,6_final_views)

$(HASH_DIR)/final_report.sha256: flow/layout/final.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/6_final.odb \
    $(RESULTS_DIR)/6_final_max.spef $(RESULTS_DIR)/6_final_nom.spef $(RESULTS_DIR)/6_final_min.spef FORCE
	$(call hash_inputs)

$(REPORT_DIR)/6_final.rpt: $(HASH_DIR)/final_report.sha256
	$(call run_stage,flow/layout/final.tcl,6_final)
	@head -n 12 $@

$(HASH_DIR)/gds.sha256: flow/layout/gds.py $(RESULTS_DIR)/6_final.def $(TECH_DIR)/$(SRAM).lef \
    $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef FORCE
	$(call hash_inputs)

$(RESULTS_DIR)/6_final.gds: $(HASH_DIR)/gds.sha256
	@echo "klayout flow/layout/gds.py"
	@klayout -zz -r flow/layout/gds.py -rd def_file=$(RESULTS_DIR)/6_final.def -rd gds_file=$(RESULTS_DIR)/6_final.part.gds \
	  -rd tech_dir=$(TECH_DIR) > $(LOG_DIR)/6_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_gds.log; exit 1; }
	@mv $(RESULTS_DIR)/6_final.part.gds $@
	@tail -n 1 $(LOG_DIR)/6_gds.log

# Clock-pin slew of the tree at the typical corner
clock-tt: $(REPORT_DIR)/4_1_clock_tt.rpt

$(REPORT_DIR)/4_1_clock_tt.rpt: $(RESULTS_DIR)/4_1_cts.odb flow/layout/clock_tt.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/layout/clock_tt.tcl,4_1_clock_tt)
	@cat $@

# Picture of the global route's congestion
congestion-image: $(REPORT_DIR)/5_1_congestion.png

$(REPORT_DIR)/5_1_congestion.png: $(RESULTS_DIR)/5_1_grt.odb flow/layout/congestion.tcl flow/layout/tree.tcl
	@echo "openroad -gui flow/layout/congestion.tcl"
	@QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui flow/layout/congestion.tcl \
	  > $(LOG_DIR)/5_1_congestion.log 2>&1 || { tail -n 20 $(LOG_DIR)/5_1_congestion.log; exit 1; }

# Picture of the placed design
layout-image: $(REPORT_DIR)/3_3_placed.png

$(REPORT_DIR)/3_3_placed.png: $(RESULTS_DIR)/3_3_dpl.odb flow/layout/image.tcl flow/layout/image.py
	$(call run_stage,flow/layout/image.tcl,3_3_image)
	@echo "klayout flow/layout/image.py"
	@klayout -zz -r flow/layout/image.py -rd def_file=$(RESULTS_DIR)/3_3_dpl.def -rd png_file=$@

# Floorplan and scan targets, and spoiled copies that the check must reject
check-floorplan: $(RESULTS_DIR)/3_3_dpl.odb
	@echo "check_floorplan $(RESULTS_DIR)/3_3_dpl.odb"
	@$(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -h "^FAIL\|^Error\|^check_floorplan" $(LOG_DIR)/check_floorplan.log; exit $$status

check-floorplan-spoiled: $(RESULTS_DIR)/3_3_dpl.odb
	@for spoil in macro pin; do \
	  echo "check_floorplan on a copy with a spoiled $$spoil"; \
	  SPOIL=$$spoil $(OPENROAD) flow/layout/spoil.tcl > $(LOG_DIR)/spoil_$$spoil.log 2>&1 || exit 1; \
	  if CHECK_DB=$(RESULTS_DIR)/spoiled_$$spoil.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(LOG_DIR)/check_floorplan_$$spoil.log 2>&1; then \
	    echo "check_floorplan passed a design with a spoiled $$spoil"; exit 1; \
	  fi; \
	  grep -h "^FAIL" $(LOG_DIR)/check_floorplan_$$spoil.log || \
	    { echo "check_floorplan stopped without a failed target"; exit 1; }; \
	done

# Picture of the routed block
routed-image: $(REPORT_DIR)/6_final.png

$(REPORT_DIR)/6_final.png: $(RESULTS_DIR)/6_final.gds flow/layout/routed_image.py
	@echo "klayout flow/layout/routed_image.py"
	@klayout -zz -r flow/layout/routed_image.py -rd gds_file=$< -rd png_file=$@
