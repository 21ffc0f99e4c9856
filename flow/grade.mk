# 100 MHz grade jdet100: release 1.2's function at 10 ns, in release 1.1's outline
#
# The grade's stages are the release's make rules, run by a second make with the grade's
# results folder, sources and constraints. Release 1.0 and 1.1 keep their own folders.

GRADE := jdet100
GRADE_DIR := $(BUILD_DIR)/$(GRADE)
GRADE_SDC_FUNC := constraints/jdet100/func.sdc

GRADE_SRC := $(GRADE_DIR)/src

# Proofs of mutants that change no output of the grade, run by make signoff
GRADE_PROOFS := grade-proofs

.PHONY: grade-sources grade-trial grade-profile

# Patched copies of the RTL and the bench
# The RTL is release 1.2's patched copy with the grade's own patch on top. The bench is the
# released one with the patches of releases 1.1 and 1.2, and the grade's bench patch where there
# is one.
GRADE_RTL_PATCHES := eco/soft_signed.patch reliability/rtl.patch jdet100/rtl.patch
GRADE_TB_PATCHES := eco/jdet_tb.patch reliability/jdet_tb.patch $(wildcard jdet100/jdet_tb.patch)
$(eval $(call patched_sources,grade,$(GRADE_DIR),$(GRADE_RTL_PATCHES),$(GRADE_TB_PATCHES)))


# Trial: release 1.1's RTL with the release's synthesis, floorplan, placement and tree, timed
# at 10 ns
GRADE_TRIAL_DIR := $(GRADE_DIR)/trial
GRADE_TRIAL_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(GRADE_TRIAL_DIR) RTL_DIR=$(ECO_SRC)/rtl \
  SDC_FUNC=$(GRADE_SDC_FUNC) SDC_FLOW=$(GRADE_SDC_FUNC)

grade-trial: eco-sources
	$(GRADE_TRIAL_MAKE) $(GRADE_TRIAL_DIR)/4_1_cts.odb

# Path classes of the trial at 10 ns, and of release 1.0 at 12.5 ns beside it, at placement and
# after the tree. $(1) results, $(2) stage, $(3) report, $(4) SDC
GRADE_CLASSES = @echo "openroad scripts/path_classes.tcl $(1) $(2)"; mkdir -p $(dir $(3)); \
  env RESULTS_DIR=$(1) REPORT_DIR=$(dir $(3)) SDC_FLOW=$(4) STAGE=$(2) CLASS_REPORT=$(3) \
    $(OPENROAD) scripts/path_classes.tcl > $(basename $(3)).log 2>&1 || { tail -n 20 $(basename $(3)).log; exit 1; }

GRADE_PROFILE := $(GRADE_TRIAL_DIR)/reports/profile

grade-profile:
	$(call GRADE_CLASSES,$(GRADE_TRIAL_DIR),place,$(GRADE_PROFILE)/place_100mhz.rpt,$(GRADE_SDC_FUNC))
	$(call GRADE_CLASSES,$(RESULTS_DIR),place,$(GRADE_PROFILE)/place_80mhz.rpt,$(SDC_FUNC))
	$(call GRADE_CLASSES,$(GRADE_TRIAL_DIR),cts,$(GRADE_PROFILE)/cts_100mhz.rpt,$(GRADE_SDC_FUNC))
	$(call GRADE_CLASSES,$(RESULTS_DIR),cts,$(GRADE_PROFILE)/cts_80mhz.rpt,$(SDC_FUNC))
	@cat $(foreach stage,place cts,$(GRADE_PROFILE)/$(stage)_100mhz.rpt $(GRADE_PROFILE)/$(stage)_80mhz.rpt)

# The grade's layout
# A second make runs the release's stage rules in the grade's folder, with the grade's sources,
# functional SDC, stage margins, synthesis settings and SRAM clock lead. A routed path has
# about 7.4 ns for its logic at ss (10 ns less uncertainty, setup, the routed repair margin,
# derate on the unshared clock and 0.5 ns of wire, over the 5% data derate), and synthesis maps
# for that. Mapped for 7.4 ns, release 1.1's function took 45.9% of the fixed core at the
# floorplan, and release 1.2's takes 46.85%, past the utilization bound of 46%, so the grade's
# placement fails its floorplan check. The ACS best registers, whose enable is the loop's
# compare, keep a data enable.
GRADE_SETTINGS := RESULTS_DIR=$(GRADE_DIR) RTL_DIR=$(GRADE_SRC)/rtl SDC_FUNC=$(GRADE_SDC_FUNC) SDC_FLOW=$(GRADE_SDC_FUNC) \
  MARGINS=flow/jdet100/margins.tcl ABC_DELAY_PS=7400 SRAM_CLOCK_LEAD=0.8 CTS_TRIM_WINDOW=0.5 CTS_TRIM_FLOOR=3.3 CTS_GATE_MAX_SINKS=64 PORT_BUFFERS=res_ready
GRADE_DATA_ENABLE := jdet_acs*/w:best*
# A region for u_output at the result pins (u_output res_* 230 200) made global placement
# diverge (GPL-0305) in run jdet100-p5, so none is set
GRADE_PORT_REGIONS :=

# The grade's layout runs with six threads, so that it can run beside release 1.0's eight in
# make signoff. Its results repeat exactly at that count only.
GRADE_THREADS := 6
# The timing checks take their SPEF from the environment, where this make has put release 1.0's,
# so the grade's are named here.
GRADE_SPEF := SPEF_MAX=$(GRADE_DIR)/6_final_max.spef SPEF_NOM=$(GRADE_DIR)/6_final_nom.spef \
  SPEF_MIN=$(GRADE_DIR)/6_final_min.spef
GRADE_MAKE = $(MAKE) --no-print-directory -j1 $(GRADE_SETTINGS) $(GRADE_SPEF) THREADS=$(GRADE_THREADS) \
  'CLOCK_GATE_DATA_ENABLE=$(GRADE_DATA_ENABLE)' 'PORT_REGIONS=$(GRADE_PORT_REGIONS)'


.PHONY: grade-synth grade-place grade-cts grade-grt grade-drt grade-layout grade-views grade-bench grade-early grade-checks grade-floorplan \
  grade-floorplan-spoiled grade-ci grade-signoff

$(eval $(call second_make_stages,grade,GRADE_MAKE))

# Bench, coverage and mutants of the grade's RTL, and its placed database before routing
grade-bench: grade-sources
	signoff run signoff/jdet100.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/grade-bench

grade-early: grade-place
	signoff run signoff/jdet100.toml --early $(GRADE_DIR)/3_3_dpl.odb --out $(SIGNOFF_OUT)/grade-early

# Outline, pins and feed points against release 1.1, and a copy with one pin moved that the
# check must reject
GRADE_RELEASE := RELEASE_LEF=views/jdet-soft-signed/jdet.lef RELEASE_CONFIG=signoff/jdet-soft-signed.toml

grade-floorplan: grade-place
	@echo "check_grade_floorplan $(GRADE_DIR)/3_3_dpl.odb"
	@env $(GRADE_SETTINGS) LOG_DIR=$(GRADE_DIR)/logs REPORT_DIR=$(GRADE_DIR)/reports $(GRADE_RELEASE) $(OPENROAD) \
	  scripts/check_grade_floorplan.tcl > $(GRADE_DIR)/logs/check_grade_floorplan.log 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL\|^Error\|^check_grade" $(GRADE_DIR)/logs/check_grade_floorplan.log; exit $$status

grade-floorplan-spoiled: grade-place
	@echo "check_grade_floorplan on a copy with res_valid moved, which must fail"
	@env $(GRADE_SETTINGS) REPORT_DIR=$(GRADE_DIR)/reports SPOIL=pin $(OPENROAD) flow/layout/spoil.tcl \
	  > $(GRADE_DIR)/logs/spoil_grade_pin.log 2>&1 || { tail -n 20 $(GRADE_DIR)/logs/spoil_grade_pin.log; exit 1; }
	@if env $(GRADE_SETTINGS) REPORT_DIR=$(GRADE_DIR)/reports CHECK_DB=$(GRADE_DIR)/spoiled_pin.odb $(GRADE_RELEASE) \
	    $(OPENROAD) scripts/check_grade_floorplan.tcl > $(GRADE_DIR)/logs/check_grade_floorplan_pin.log 2>&1; then \
	  echo "check_grade_floorplan passed a design with res_valid moved"; exit 1; \
	fi
	@grep -h "^FAIL signal pins" $(GRADE_DIR)/logs/check_grade_floorplan_pin.log || \
	  { tail -n 20 $(GRADE_DIR)/logs/check_grade_floorplan_pin.log; echo "check_grade_floorplan failed, but not on the pin"; exit 1; }

# The flow's own checks on the grade's final database
GRADE_OWN_CHECKS := scan-shift xcheck rc-correlation check-margins block-report check-views

grade-checks: grade-floorplan grade-floorplan-spoiled
	@status=0; for check in $(GRADE_OWN_CHECKS); do $(GRADE_MAKE) $$check || status=1; done; exit $$status

# What CI runs of the grade: its bench. Its placement fails the floorplan check's utilization
# bound since release 1.2 (46.85%), so make grade-place and grade-early stay out of CI until the
# grade's layout is done again.
grade-ci: grade-bench


# Proofs of the grade's surviving mutants on its patched RTL
# Each spoiled proof must fail in the proof itself, with its own message, not in reading.
GRADE_PROOF_LOGS ?= $(GRADE_DIR)/logs
GRADE_PROOF = RTL_DIR=$(GRADE_SRC)/rtl $(YOSYS) -c

# $(1) target, $(2) proof, $(3) environment, $(4) message of the spoiled proof
define grade_spoiled
	@mkdir -p $(GRADE_PROOF_LOGS)
	@if env SPOIL=1 $(3) $(GRADE_PROOF) $(2) > $(GRADE_PROOF_LOGS)/$(1)-spoiled.log 2>&1; then \
	  echo "$(1): the spoiled proof passed"; exit 1; fi
	@grep -q "$(4)" $(GRADE_PROOF_LOGS)/$(1)-spoiled.log || \
	  { echo "$(1): the spoiled proof stopped before the proof"; exit 1; }
endef

.PHONY: grade-bound-proof grade-idle-proof grade-shift-proof grade-read-proof grade-proofs

# Bit 15 of an ACS candidate metric, with the release's invariants and a gated clock for its
# ghost flags
grade-bound-proof: grade-sources
	$(GRADE_PROOF) tests/formal/grade_metric_bound.tcl
	$(call grade_spoiled,$@,tests/formal/grade_metric_bound.tcl,,proof did fail)
	@echo "grade-bound-proof: bit 15 of a candidate never reaches a decision, spoiled proof failed"

# fetch_slot bit 3 cleared while the ACS is idle
grade-idle-proof: grade-sources
	$(GRADE_PROOF) tests/formal/grade_acs_idle.tcl
	$(call grade_spoiled,$@,tests/formal/grade_acs_idle.tcl,,differs where it is read)
	@echo "grade-idle-proof: fetch_slot equal to the design's after start, spoiled proof failed"

# in_shift copied in every cycle but proc_start
grade-shift-proof: grade-sources
	$(GRADE_PROOF) tests/formal/grade_ctrl_shift.tcl
	$(call grade_spoiled,$@,tests/formal/grade_ctrl_shift.tcl,,differs while it is read)
	@echo "grade-shift-proof: in_shift equal while it is read, spoiled proof failed"

# Both burst buffers enabled on every read
grade-read-proof: grade-sources
	$(GRADE_PROOF) tests/formal/grade_ctrl_read.tcl
	$(call grade_spoiled,$@,tests/formal/grade_ctrl_read.tcl,,differs after a read of the burst)
	@echo "grade-read-proof: proc_rdata equal after the burst's first read, spoiled proof failed"

grade-proofs: grade-bound-proof grade-idle-proof grade-shift-proof grade-read-proof
