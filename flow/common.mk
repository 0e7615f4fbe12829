# TOOLS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
STAMP := $(PYTHON) flow/common/stamp.py
BUILD := build

# Each OpenROAD stage runs one script in a fresh session and stops on the first error. Stages
# after placement, which CI never runs, take more threads.
BACKEND_THREADS ?= 6

# Thread counts by level, pinned, since stage results repeat exactly only at one count. A
# count given on the command line holds for both levels.
TILE_THREADS ?= 8
CLUSTER_THREADS ?= 6
$(BUILD)/iex_tile/%: BACKEND_THREADS = $(TILE_THREADS)
$(BUILD)/iex_tile/%: NUM_THREADS = $(TILE_THREADS)
$(BUILD)/iex_cluster/%: BACKEND_THREADS = $(CLUSTER_THREADS)
$(BUILD)/iex_cluster/%: NUM_THREADS = $(CLUSTER_THREADS)
run_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(1) $(2)
run_backend = $(OPENROAD) -exit -no_init -no_splash -threads $(BACKEND_THREADS) -log $(1) $(2)

# PLATFORM FILES
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# LIBERTY BY CORNER
# LVT is the main flavour and SLVT is kept for timing repair. Of RVT only the clock gate, which
# the RTL instantiates as ICGx1_ASAP7_75t_R, and the port driver of the constraints are used.
CORNERS := SS FF TT
LIB_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123
lib_files = $(foreach vt,LVT SLVT,$(foreach group,$(LIB_GROUPS),\
              $(BUILD)/lib/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)).lib)) \
            $(BUILD)/lib/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
            $(BUILD)/lib/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib
LIBS_SS := $(call lib_files,SS)
LIBS_FF := $(call lib_files,FF)
LIBS_TT := $(call lib_files,TT)
LIBS_ALL := $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)

# Synthesis maps to LVT at the slow corner.
SYNTH_LIBS := $(filter %_LVT_SS_nldm_211120.lib %_LVT_SS_nldm_220122.lib,$(LIBS_SS))
SYNTH_SEQ_LIB := $(BUILD)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_CELL_LIBS := $(SYNTH_LIBS) $(SYNTH_SEQ_LIB) $(BUILD)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# ABC and the yosys commands read plain files only.
$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(LIB_DIR)/$*.lib.gz ]; then zcat $(LIB_DIR)/$*.lib.gz > $@.tmp; else cp $(LIB_DIR)/$*.lib $@.tmp; fi
	@mv $@.tmp $@

# STAGE ENVIRONMENT
export PLATFORM_DIR TECH_LEF SETRC_TCL TRACKS_TCL NUM_THREADS
export CELL_LEFS := $(CELL_LEFS)
export LIBS_SS := $(LIBS_SS)
export LIBS_FF := $(LIBS_FF)
export LIBS_TT := $(LIBS_TT)

PLATFORM_SETTINGS := FLOW_HOME=$(FLOW_HOME) NUM_THREADS=$(NUM_THREADS)

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:
