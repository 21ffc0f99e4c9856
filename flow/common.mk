# Paths, tools and input hashes shared by every stage

DESIGN := jdet
THREADS ?= 8
BUILD_DIR ?= build
RTL_DIR ?= rtl

RESULTS_DIR := $(BUILD_DIR)/$(DESIGN)
LOG_DIR := $(RESULTS_DIR)/logs
REPORT_DIR := $(RESULTS_DIR)/reports
HASH_DIR := $(RESULTS_DIR)/hash
TECH_DIR := $(BUILD_DIR)/tech

ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT must name the folder that holds the installed sky130A kit)
endif

export PDK_ROOT THREADS RTL_DIR RESULTS_DIR LOG_DIR REPORT_DIR TECH_DIR

# Tools, each pinned to THREADS
YOSYS = TMPDIR=/tmp YOSYS_MAX_THREADS=$(THREADS) yosys -q
STA = sta -no_init -no_splash -exit -threads $(THREADS)

# Kit views
KIT := $(PDK_ROOT)/sky130A
KIT_CELLS := $(KIT)/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(KIT)/libs.ref/sky130_sram_macros
KIT_LISTS := $(KIT)/libs.tech/openlane/sky130_fd_sc_hd
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Run-time technology set-up
TECH_LIBS := $(foreach corner,$(CORNERS),$(TECH_DIR)/sky130_fd_sc_hd__$(corner).lib)
TECH_SRAM := $(TECH_DIR)/$(SRAM)_TT_1p8V_25C.lib $(TECH_DIR)/$(SRAM).lef
TECH_LISTS := $(foreach list,synth repair hold clock,$(TECH_DIR)/$(list).cells)
TECH_FILES := $(TECH_LIBS) $(TECH_SRAM) $(TECH_LISTS)

# What every OpenROAD stage reads through flow/tech/tech.tcl
TECH_INPUTS := flow/tech/tech.tcl flow/tech/rc.tcl $(TECH_FILES) \
    $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef

# Constraints: the modes that sign-off times, and the one that the flow reads
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FLOW := $(SDC_FUNC)
export SDC_FUNC SDC_SHIFT SDC_FLOW

# Setup and hold margins of the layout stages
MARGINS ?= flow/margins.tcl
export MARGINS

# Input hashes
# A stage's outputs depend on its hash file, which the rule below rewrites only when the
# content of an input or a listed setting changes. A fresh checkout beside an existing
# build folder therefore redoes nothing. Recipe: $(call hash_inputs,NAME=VALUE ...)
hash_inputs = @sh flow/hash.sh $@ $(1) -- $(filter-out FORCE,$^)

.PHONY: FORCE
FORCE:
