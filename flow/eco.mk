# ECO on the routed databases: the patches listed here are applied to a copy of the RTL and
# constraints in the build folder, whose synthesis the ECO stages bring into each level's final
# database. No patch is listed while the release is built from rtl/ by the full flow.
ECO_PATCHES :=
ECO_GOALS := eco eco-part eco-top eco-rtl eco-synth eco-frozen
ifeq ($(strip $(ECO_PATCHES)),)
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
$(error no ECO patch is listed in ECO_PATCHES)
endif
endif

ECO_DIR := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_DIR)/src/rtl
ECO_RTL_FILES := $(sort $(wildcard rtl/*.sv))
ECO_SDC_FILES := $(PART_SDC) $(PART_SHIFT_SDC) $(TOP_SDC) $(TOP_SHIFT_SDC)
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_RTL_FILES))
ECO_SDC := $(patsubst flow/%,$(ECO_DIR)/src/flow/%,$(ECO_SDC_FILES))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_DIR)/rtl.done
eco-synth: $(ECO_DIR)/$(PART)/1_synth.v $(ECO_DIR)/$(TOP)/1_synth.v

# patched copy of the whole RTL and of the constraints
$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.md5
	@rm -rf $(ECO_DIR)/src.tmp
	@mkdir -p $(ECO_DIR)/src.tmp/rtl $(ECO_DIR)/src.tmp/flow
	cp $(ECO_RTL_FILES) $(ECO_DIR)/src.tmp/rtl/
	cp $(ECO_SDC_FILES) $(ECO_DIR)/src.tmp/flow/
	for patch in $(ECO_PATCHES); do \
	  ( cd $(ECO_DIR)/src.tmp && patch -p1 --no-backup-if-mismatch < $(abspath .)/$$patch ) || exit 1; \
	done
	@rm -rf $(ECO_DIR)/src
	@mv $(ECO_DIR)/src.tmp $(ECO_DIR)/src
	@cp $< $@
$(eval $(call stamp,$(ECO_DIR)/rtl.md5,$(ECO_RTL_FILES) $(ECO_SDC_FILES) $(ECO_PATCHES),))
$(ECO_RTL) $(ECO_SDC): $(ECO_DIR)/rtl.done ;

# the patched copy through the flow's synthesis script, with the settings of each level
ECO_SYNTH_FILES_fex_part = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(SYNTH_FILES_fex_part))
ECO_SYNTH_FILES_fex_top = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(SYNTH_FILES_fex_top))
ECO_BLACKBOXES_fex_part := $(PART_MACROS)
ECO_BLACKBOXES_fex_top := $(TOP_PART_MASTER) $(TOP_MACROS)
ECO_MACROS_fex_part := $(PART_MACROS)
ECO_MACROS_fex_top := $(TOP_MACROS)

define eco_synth_stage
$(ECO_DIR)/$(1)/1_synth.v: $(ECO_DIR)/$(1)/1_synth.md5
	$$(call run,$(ECO_DIR)/$(1)/logs/1_synth.log,\
	  SYNTH_TOP=$(1) SYNTH_FILES='$(ECO_SYNTH_FILES_$(1))' SYNTH_INCLUDES='$(SYNTH_INCLUDES_$(1))' \
	  SYNTH_BLACKBOXES='$(ECO_BLACKBOXES_$(1))' SYNTH_LIBERTY='$(CELL_LIB_slow)' \
	  SYNTH_MACRO_LIBERTY='$(call macro_libs,$(ECO_MACROS_$(1)),slow)' SYNTH_PERIOD_PS=$(PERIOD_PS) \
	  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_DRIVER=sg13g2_buf_4 SYNTH_LOAD=0.02 SYNTH_OPTIONS='$(SYNTH_OPTIONS)' \
	  SYNTH_NETLIST=$$@.tmp SYNTH_REPORT=$(ECO_DIR)/$(1)/1_synth.rpt $(YOSYS) -c flow/synth.tcl)
	@mv $$@.tmp $$@

$(call stamp,$(ECO_DIR)/$(1)/1_synth.md5,$(ECO_DIR)/rtl.done $(ECO_SYNTH_FILES_$(1)) flow/synth.tcl,$(1) \
  $(ECO_BLACKBOXES_$(1)) $(ECO_MACROS_$(1)) $(PERIOD_PS) $(DONT_USE) $(SYNTH_OPTIONS))
endef
$(eval $(call eco_synth_stage,$(PART)))
$(eval $(call eco_synth_stage,$(TOP)))

# ECO stages on each level's routed database: the changed registers' cones brought in from the
# patched synthesis, the changed nets routed with every other net held, antennas, then the views
ECO_REGISTERS_fex_part := drops\[[0-9]+\]_reg
ECO_REGISTERS_fex_top := merge_drops\[[0-9]+\]_reg
ECO_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ECO_DIODE := sg13g2_antennanp
ECO_ANTENNA_ROUNDS := 3
ECO_STEP_OPTIONS := --fillers '$(ECO_FILL_CELLS)' --diode $(ECO_DIODE) --antenna-rounds $(ECO_ANTENNA_ROUNDS) \
  --threads $(THREADS)

ECO_PART_DIR := $(ECO_DIR)/$(PART)
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_PART_VIEWS := $(abspath $(ECO_PART_DIR)/views)
ECO_PART_ENV = $(PART_ENV) BUILD_DIR=$(ECO_PART_DIR)
ECO_TOP_SDC := $(ECO_DIR)/src/flow/fex_top.func.sdc
ECO_TOP_ENV = $(call stage_env,$(TOP),$(TOP_MACROS),$(ECO_TOP_SDC)) $(TOP_SETTINGS) BUILD_DIR=$(ECO_TOP_DIR) \
  MACRO_LEF='$(call macro_lefs,$(TOP_MACROS)) $(ECO_PART_VIEWS)/$(TOP_PART_MASTER).lef' \
  $(foreach c,$(CORNERS),LIB_$(c)='$(CELL_LIB_$(c)) $(call macro_libs,$(TOP_MACROS),$(c)) \
  $(ECO_PART_VIEWS)/$(TOP_PART_MASTER)_$(c).lib')

# the top's timing by the flow's report script, which reads the partition's latency from its views
ECO_TOP_REPORT = $(ECO_TOP_ENV) $(TOP_CTS_SETTINGS) TOP_PART_VIEWS=$(ECO_PART_VIEWS) RCX_RULES=$(RCX_RULES)

.PHONY: eco eco-part eco-top
eco: eco-part eco-top
eco-part: $(ECO_PART_DIR)/final.gds $(ECO_PART_DIR)/views/$(PART).lef \
  $(foreach c,$(CORNERS),$(ECO_PART_DIR)/views/$(PART)_$(c).lib)
eco-top: $(ECO_TOP_DIR)/final.gds

# $(call eco_netlist_steps,DIR,START_ODB,SYNTH,REGISTERS,GRT_ADJUST,TASKSET)
define eco_netlist_steps
$(call run,$(1)/logs/eco_1_cone.log,$(6) $(OPENROAD_PY) flow/eco/netlist_eco.py --step cone --odb $(2) \
  --synth $(3) --registers '$(4)' --grt-adjust '$(5)' --nets $(1)/eco_nets.txt --removed $(1)/eco_removed.txt \
  --out $(1)/eco_1_cone.odb \
  --report $(1)/eco.rpt $(ECO_STEP_OPTIONS))
$(call run,$(1)/logs/eco_2_route.log,$(6) $(OPENROAD_PY) flow/eco/netlist_eco.py --step route \
  --odb $(1)/eco_1_cone.odb --nets $(1)/eco_nets.txt --nets-out $(1)/eco_rerouted.txt --out $(1)/eco_2_route.odb \
  --report $(1)/eco.rpt $(ECO_STEP_OPTIONS))
$(call run,$(1)/logs/eco_3_antenna.log,$(6) $(OPENROAD_PY) flow/eco/netlist_eco.py --step antenna \
  --odb $(1)/eco_2_route.odb --nets $(1)/eco_rerouted.txt --out $(1)/eco_3_antenna.odb \
  --report $(1)/eco.rpt $(ECO_STEP_OPTIONS))
endef

# partition
$(ECO_PART_DIR)/final.odb: $(ECO_PART_DIR)/eco.md5
	$(call eco_netlist_steps,$(ECO_PART_DIR),$(PART_DIR)/final.odb,$(ECO_PART_DIR)/1_synth.v,$(ECO_REGISTERS_fex_part),$(PART_GRT_ADJUST),$(PART_TASKSET))
	$(call run,$(ECO_PART_DIR)/logs/eco_4_finish.log,$(ECO_PART_ENV) ECO_ODB=$(ECO_PART_DIR)/eco_3_antenna.odb ECO_TIMING=1 \
	  RCX_RULES=$(RCX_RULES) $(PART_OPENROAD) flow/eco/finish.tcl)
	$(call run,$(ECO_PART_DIR)/logs/eco_5_opens.log,$(ECO_PART_ENV) $(PART_OPENROAD_PY) flow/wire_opens.py --all $@ \
	  --out $(ECO_PART_DIR)/eco_opens.txt)
$(eval $(call stamp,$(ECO_PART_DIR)/eco.md5,$(PART_DIR)/final.odb $(ECO_PART_DIR)/1_synth.v $(PART_SDC) flow/common.tcl \
  flow/part/extract.tcl flow/eco/netlist_eco.py flow/eco/finish.tcl flow/clock_reroute.py flow/wire_opens.py $(RCX_RULES),\
  $(ECO_PART_ENV) $(ECO_REGISTERS_fex_part) $(PART_GRT_ADJUST) $(ECO_STEP_OPTIONS)))
$(ECO_PART_DIR)/final.def $(ECO_PART_DIR)/final.v: $(ECO_PART_DIR)/final.odb ;

$(ECO_PART_DIR)/final.gds: $(ECO_PART_DIR)/eco_gds.md5
	$(call run,$(ECO_PART_DIR)/logs/eco_6_lyt.log,$(PYTHON) $(KLAYOUT_LYT_SCRIPT) --template $(KLAYOUT_LYT) \
	  --output $(ECO_PART_DIR)/final.lyt --reference-dir $(ECO_PART_DIR) --map-files $(KLAYOUT_MAP) \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(PART_MACROS)))
	$(call run,$(ECO_PART_DIR)/logs/eco_6_gds.log,cd $(ECO_PART_DIR) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(PART_TASKSET) $(KLAYOUT) -zz -rd design_name=$(PART) -rd in_def=final.def -rd tech_file=final.lyt \
	  -rd layer_map= -rd seal_file= -rd in_files='$(CELL_GDS) $(call macro_gds,$(PART_MACROS))' \
	  -rd out_file=final.tmp.gds -rm $(DEF2STREAM))
	@mv $(ECO_PART_DIR)/final.tmp.gds $@
$(eval $(call stamp,$(ECO_PART_DIR)/eco_gds.md5,$(ECO_PART_DIR)/final.def $(TECH_LEF) $(CELL_LEF) \
  $(call macro_lefs,$(PART_MACROS)) $(KLAYOUT_LYT) $(KLAYOUT_MAP) $(CELL_GDS) $(call macro_gds,$(PART_MACROS)),\
  $(PART) $(GDS_ALLOW_EMPTY)))

# the partition's abstract and timing views, one corner a session, as in the flow
$(ECO_PART_DIR)/views/$(PART).lef: $(ECO_PART_DIR)/eco_views.md5
	$(call run,$(ECO_PART_DIR)/logs/eco_7_lef.log,$(ECO_PART_ENV) VIEW=lef $(PART_OPENROAD) flow/part/views.tcl)
$(ECO_PART_DIR)/views/$(PART)_%.lib: $(ECO_PART_DIR)/eco_views.md5
	$(call run,$(ECO_PART_DIR)/logs/eco_7_$*.log,$(ECO_PART_ENV) VIEW=$* RCX_RULES=$(RCX_RULES) $(PART_OPENROAD) \
	  flow/part/views.tcl)
$(eval $(call stamp,$(ECO_PART_DIR)/eco_views.md5,$(ECO_PART_DIR)/final.odb $(PART_SDC) flow/common.tcl \
  flow/part/extract.tcl flow/part/views.tcl $(RCX_RULES),$(ECO_PART_ENV)))

# top, on the partition's new views and layout
# The partition pins in the top's database get the antenna data of the partition's new database
# first, so that the top's antenna check and repair see the gates behind them.
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/eco.md5
	$(call run,$(ECO_TOP_DIR)/logs/eco_0_blocks.log,$(TOP_OPENROAD_PY) flow/abstract_antenna.py --odb $(TOP_DIR)/final.odb \
	  --block $(TOP_PART_MASTER)=$(ECO_PART_DIR)/final.odb --check-antennas $(ECO_TOP_DIR)/eco_0_blocks && \
	  $(TOP_OPENROAD_PY) flow/abstract_antenna.py --odb $(TOP_DIR)/final.odb \
	  --block $(TOP_PART_MASTER)=$(ECO_PART_DIR)/final.odb --write-odb $(ECO_TOP_DIR)/eco_0_blocks.odb)
	$(call eco_netlist_steps,$(ECO_TOP_DIR),$(ECO_TOP_DIR)/eco_0_blocks.odb,$(ECO_TOP_DIR)/1_synth.v,$(ECO_REGISTERS_fex_top),$(TOP_GRT_ADJUST),$(TOP_TASKSET))
	$(call run,$(ECO_TOP_DIR)/logs/eco_4_finish.log,$(ECO_TOP_ENV) ECO_ODB=$(ECO_TOP_DIR)/eco_3_antenna.odb ECO_TIMING=0 \
	  RCX_RULES=$(RCX_RULES) $(TOP_OPENROAD) flow/eco/finish.tcl)
	$(call run,$(ECO_TOP_DIR)/logs/eco_4_slow.log,CORNER=slow STAGE_IN=final STAGE_OUT=final REPAIR= PARASITICS=extracted \
	  $(ECO_TOP_REPORT) MODE=func $(TOP_OPENROAD) flow/top/repair.tcl)
	$(call run,$(ECO_TOP_DIR)/logs/eco_4_fast.log,CORNER=fast STAGE_IN=final STAGE_OUT=final REPAIR= PARASITICS=extracted \
	  $(ECO_TOP_REPORT) MODE=func $(TOP_OPENROAD) flow/top/repair.tcl)
	$(call run,$(ECO_TOP_DIR)/logs/eco_4_shift.log,CORNER=fast STAGE_IN=final STAGE_OUT=final REPAIR= PARASITICS=extracted \
	  $(ECO_TOP_REPORT) MODE=shift SDC=$(TOP_SHIFT_SDC) $(TOP_OPENROAD) flow/top/repair.tcl)
	$(call run,$(ECO_TOP_DIR)/logs/eco_5_opens.log,$(ECO_TOP_ENV) $(TOP_OPENROAD_PY) flow/wire_opens.py $@ \
	  --out $(ECO_TOP_DIR)/eco_opens.txt)
$(eval $(call stamp,$(ECO_TOP_DIR)/eco.md5,$(TOP_DIR)/final.odb $(ECO_PART_DIR)/final.odb $(ECO_TOP_DIR)/1_synth.v $(ECO_TOP_SDC) \
  flow/abstract_antenna.py \
  $(ECO_PART_VIEWS)/$(TOP_PART_MASTER).lef $(foreach c,$(CORNERS),$(ECO_PART_VIEWS)/$(TOP_PART_MASTER)_$(c).lib) \
  $(TOP_SHIFT_SDC) flow/common.tcl flow/part/extract.tcl flow/eco/netlist_eco.py flow/eco/finish.tcl \
  flow/clock_reroute.py flow/wire_opens.py flow/top/repair.tcl flow/top/clocks.tcl $(RCX_RULES),$(ECO_TOP_ENV) \
  $(TOP_CTS_SETTINGS) $(ECO_REGISTERS_fex_top) $(TOP_GRT_ADJUST) $(ECO_STEP_OPTIONS)))
$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v: $(ECO_TOP_DIR)/final.odb ;

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/eco_gds.md5
	$(call run,$(ECO_TOP_DIR)/logs/eco_6_gds.log,$(ECO_TOP_ENV) $(TOP_GDS_SETTINGS) \
	  TOP_PART_GDS=$(abspath $(ECO_PART_DIR)/final.gds) $(TOP_TASKSET) $(KLAYOUT) -b -r flow/top/gds.py)
$(eval $(call stamp,$(ECO_TOP_DIR)/eco_gds.md5,$(ECO_TOP_DIR)/final.odb $(ECO_PART_DIR)/final.gds flow/top/gds.py \
  $(TOP_GDS_FILES),$(ECO_TOP_ENV) $(TOP_GDS_SETTINGS)))

# the [frozen] tables of the ECO configurations, with the cells that the ECO removed; committed
.PHONY: eco-frozen
eco-frozen: $(ECO_PART_DIR)/final.odb $(ECO_TOP_DIR)/final.odb
	$(PYTHON) flow/eco/frozen_table.py --start $(PART_DIR)/final.odb --removed $(ECO_PART_DIR)/eco_removed.txt \
	  --layers TopMetal1 --out signoff/fex_part_eco.frozen.toml
	$(PYTHON) flow/eco/frozen_table.py --start $(TOP_DIR)/final.odb --removed $(ECO_TOP_DIR)/eco_removed.txt \
	  --layers 'TopMetal1 TopMetal2' --out signoff/fex_top_eco.frozen.toml
