SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4
OPENROAD_RUN = $(OPENROAD) -exit -no_splash -no_init -threads $(THREADS)
OPENROAD_PY = $(OPENROAD) -python -exit -no_splash -no_init -threads $(THREADS)

BUILD ?= build

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
CORNERS := slow typ fast
CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_SUFFIX_slow := slow_1p08V_125C
MACRO_SUFFIX_typ := typ_1p20V_25C
MACRO_SUFFIX_fast := fast_1p32V_m55C

# synthesis with Kogge-Stone carry chains, which closed the partition's adders where ripple
# chains missed by 0.35 ns at the slow corner
SYNTH_OPTIONS ?= -extra-map +/choices/kogge-stone.v

# cells kept out of synthesis and repair
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dlygate* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

# signal layers and tracks
MIN_LAYER := Metal2
MAX_LAYER := Metal5
TRACK_X := 0.48
TRACK_Y := 0.42
LAYER_ADJUST := 0.3

# extraction rules, nominal; the corners spread the capacitance
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# layout stream
KLAYOUT ?= klayout
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
KLAYOUT_LYT := $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP := $(PLATFORM_DIR)/sg13g2.map
KLAYOUT_LYT_SCRIPT := $(FLOW_HOME)/util/generate_klayout_tech.py
DEF2STREAM := $(FLOW_HOME)/util/def2stream.py
# leaf cells that the SRAM layouts hold empty by design
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# SRAM views of a list of macro names, by corner
macro_lefs = $(foreach m,$(1),$(SRAM_DIR)/lef/$(m).lef)
macro_gds = $(foreach m,$(1),$(SRAM_DIR)/gds/$(m).gds)
macro_libs = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_$(MACRO_SUFFIX_$(2)).lib)

# fields of designs/NAME.json
design_field = $(shell $(PYTHON) -c 'import json,sys; v=json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(v) if isinstance(v,list) else v)' designs/$(1).json $(2))

# command with its log and run time; the log's last lines are shown
define run
@mkdir -p $(dir $(1))
@start=$$(date +%s); ( $(2) ) > $(1) 2>&1; status=$$?; \
  echo "elapsed_s $$(( $$(date +%s) - start ))" >> $(1); \
  tail -n 3 $(1); exit $$status
endef

# Content stamp of a stage: md5 of its input files' contents and of its settings, rewritten only when
# that changes. Settings name files by relative path, so that a build folder serves every clone of
# the same commit. The lines also run under make -n, which then lists only the stages whose own
# inputs changed, and not yet those that follow from them.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
$(1): $(2) FORCE
	+@mkdir -p $$(@D)
	+@{ md5sum $(2) | sed 's/ .*//'; printf '%s\n' '$(subst ',,$(3))'; } | md5sum > $$@.new
	+@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp $$@ changed"; fi
endef

# environment of an openroad stage
# $(call stage_env,DESIGN,MACROS,SDC)
stage_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow \
  TECH_LEF='$(TECH_LEF)' CELL_LEF='$(CELL_LEF)' MACRO_LEF='$(call macro_lefs,$(2)) $(EXTRA_LEF_$(1))' \
  $(foreach c,$(CORNERS),LIB_$(c)='$(CELL_LIB_$(c)) $(call macro_libs,$(2),$(c)) $(EXTRA_LIB_$(1)_$(c))') \
  RC_TCL='$(RC_TCL)' SDC='$(3)' MIN_LAYER=$(MIN_LAYER) MAX_LAYER=$(MAX_LAYER) \
  TRACK_X=$(TRACK_X) TRACK_Y=$(TRACK_Y) LAYER_ADJUST=$(LAYER_ADJUST) \
  DONT_USE='$(DONT_USE)' THREADS=$(THREADS)

# synthesis of DESIGN into BUILD/DESIGN/1_synth.v
# $(call synth_stage,DESIGN,BLACKBOXES,MACROS,PERIOD_PS,EXTRA_LIBERTY)
define synth_stage
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.md5
	$$(call run,$(BUILD)/$(1)/logs/1_synth.log,\
	  SYNTH_TOP=$(1) SYNTH_FILES='$(SYNTH_FILES_$(1))' SYNTH_INCLUDES='$(SYNTH_INCLUDES_$(1))' \
	  SYNTH_BLACKBOXES='$(2)' SYNTH_LIBERTY='$(CELL_LIB_slow)' \
	  SYNTH_MACRO_LIBERTY='$(call macro_libs,$(3),slow) $(5)' SYNTH_PERIOD_PS=$(4) \
	  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_DRIVER=sg13g2_buf_4 SYNTH_LOAD=0.02 SYNTH_OPTIONS='$(SYNTH_OPTIONS)' \
	  SYNTH_NETLIST=$$@.tmp SYNTH_REPORT=$(BUILD)/$(1)/1_synth.rpt $(YOSYS) -c flow/synth.tcl)
	@mv $$@.tmp $$@
	@cat $(BUILD)/$(1)/1_synth.rpt

$(call stamp,$(BUILD)/$(1)/1_synth.md5,$(SYNTH_FILES_$(1)) flow/synth.tcl $(5),$(1) $(2) $(3) $(4) $(DONT_USE) $(SYNTH_OPTIONS))
endef
