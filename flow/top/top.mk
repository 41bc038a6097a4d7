.PHONY: top clean-top

TOP := fex_top
TOP_DIR := $(BUILD)/$(TOP)
SYNTH_FILES_fex_top ?= $(call design_field,$(TOP),files)
SYNTH_INCLUDES_fex_top ?= $(call design_field,$(TOP),inc)
TOP_SDC := flow/fex_top.func.sdc

# the partition as a hardened block, by its abstract and timing views; the rest are SRAMs
TOP_PART_MASTER := fex_part
TOP_MACROS := $(filter-out $(TOP_PART_MASTER),$(call design_field,$(TOP),macros))
# The views are named with a "./" step, which make does not fold, so no rule builds that name and the
# top's stages pick up whatever the partition's own flow last wrote without starting that flow
# themselves. The name stays relative, so that the stamps that hold it serve every clone.
TOP_PART_VIEWS ?= $(BUILD)/$(TOP_PART_MASTER)/./views
TOP_PART_LEF := $(TOP_PART_VIEWS)/$(TOP_PART_MASTER).lef
TOP_PART_LIBS := $(foreach c,$(CORNERS),$(TOP_PART_VIEWS)/$(TOP_PART_MASTER)_$(c).lib)
EXTRA_LEF_fex_top = $(TOP_PART_LEF)
$(foreach c,$(CORNERS),$(eval EXTRA_LIB_fex_top_$(c) = $(TOP_PART_VIEWS)/$(TOP_PART_MASTER)_$(c).lib))

# floorplan, in um from the die's southwest corner, derived from the cell area (make outline):
# TOP_DIE, TOP_CORE, TOP_NOTCH_KEEPOUT, TOP_PARTS, TOP_CHANNEL, TOP_PIN_COLUMN, TOP_FIFO, TOP_LINK_PINS,
# TOP_CHANNELS, TOP_TM2_PITCH, TOP_TM2_FIRST, TOP_CLOCK_HUB, TOP_CLOCK_SPLIT and TOP_ROUTE_CUTS
include flow/outline.mk
TOP_FIFO_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_MACRO_HALO := 2
TOP_SCAN_CHAINS := 4
TOP_SCAN_FIRST := 16
TOP_DENSITY := 0.70
TOP_SCAN_ENABLE_BUFFER := sg13g2_buf_8
TOP_SCAN_ENABLE_LEAF_BUFFER := sg13g2_buf_2
TOP_SCAN_ENABLE_PITCH := 300
TOP_PORT_BUFFER := sg13g2_buf_4

TOP_SETTINGS = TOP_DIE='$(TOP_DIE)' TOP_CORE='$(TOP_CORE)' TOP_NOTCH_KEEPOUT='$(TOP_NOTCH_KEEPOUT)' \
  TOP_PARTS='$(TOP_PARTS)' TOP_CHANNEL=$(TOP_CHANNEL) TOP_PIN_COLUMN='$(TOP_PIN_COLUMN)' \
  TOP_FIFO='$(TOP_FIFO)' TOP_FIFO_MACRO=$(TOP_FIFO_MACRO) TOP_MACRO_HALO=$(TOP_MACRO_HALO) \
  TOP_LINK_PINS='$(TOP_LINK_PINS)' TOP_CHANNELS='$(TOP_CHANNELS)' TOP_PART_MASTER=$(TOP_PART_MASTER) \
  TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) TOP_SCAN_FIRST=$(TOP_SCAN_FIRST) TOP_DENSITY=$(TOP_DENSITY) \
  TOP_SCAN_ENABLE_BUFFER=$(TOP_SCAN_ENABLE_BUFFER) TOP_SCAN_ENABLE_LEAF_BUFFER=$(TOP_SCAN_ENABLE_LEAF_BUFFER) \
  TOP_SCAN_ENABLE_PITCH=$(TOP_SCAN_ENABLE_PITCH) \
  TOP_PORT_BUFFER=$(TOP_PORT_BUFFER) \
  TOP_TM2_PITCH=$(TOP_TM2_PITCH) TOP_TM2_FIRST=$(TOP_TM2_FIRST)
TOP_ENV = $(call stage_env,$(TOP),$(TOP_MACROS),$(TOP_SDC)) $(TOP_SETTINGS)

# runs pinned to a set of processors when TOP_CPUS is given
TOP_TASKSET = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))
TOP_OPENROAD = $(TOP_TASKSET) $(OPENROAD_RUN)
TOP_OPENROAD_PY = $(TOP_TASKSET) $(OPENROAD_PY)

# clock tree: the trunk and branches laid by script, the sink trees below their taps by the tree builder
TOP_CLOCK_PITCH := 400
TOP_CLOCK_LANE := 12
TOP_CLOCK_BUFFER := sg13g2_buf_8
TOP_CLOCK_TAP_BUFFER := sg13g2_buf_16
TOP_CLOCK_DELAY_BUFFER := sg13g2_buf_2
TOP_CLOCK_DELAY_STEP := 10
# first guess of a delay buffer's gain at that step; the balance report measured 0.115 ns, and a
# guess of 0.1 ns overshot the longest gaps by up to 0.31 ns in one round
TOP_CLOCK_DELAY_GAIN := 0.115
TOP_CLOCK_TOLERANCE := 0.06
TOP_SKEW_LIMIT := 0.8
TOP_CLOCK_ROUNDS := 4
TOP_SRAM_EARLY := 0.5
# the partition's register latency at each corner, from its views stage
TOP_PART_LATENCY := $(foreach c,$(CORNERS),$(TOP_PART_VIEWS)/$(TOP_PART_MASTER)_$(c).latency)
# hold margin of repair; flat timing across the hierarchy reads hold some 15 ps worse than the top alone
TOP_HOLD_MARGIN := 0.08
# Slew and capacitance margin of repair, in percent. Sign-off's slow corner takes 12 % more
# capacitance than the rules give, and at 20 % some 20 pins still broke the slew limit after routing.
TOP_SLEW_MARGIN := 40
TOP_CTS_ARGS := -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -apply_ndr none -dont_use_dummy_load

TOP_CTS_SETTINGS = TOP_CLOCK_HUB='$(TOP_CLOCK_HUB)' TOP_CLOCK_SPLIT=$(TOP_CLOCK_SPLIT) \
  TOP_CLOCK_PITCH=$(TOP_CLOCK_PITCH) TOP_CLOCK_LANE=$(TOP_CLOCK_LANE) TOP_CLOCK_BUFFER=$(TOP_CLOCK_BUFFER) \
  TOP_CLOCK_TAP_BUFFER=$(TOP_CLOCK_TAP_BUFFER) TOP_CLOCK_DELAY_BUFFER=$(TOP_CLOCK_DELAY_BUFFER) \
  TOP_CLOCK_DELAY_STEP=$(TOP_CLOCK_DELAY_STEP) TOP_CLOCK_DELAY_GAIN=$(TOP_CLOCK_DELAY_GAIN) \
  TOP_CLOCK_TOLERANCE=$(TOP_CLOCK_TOLERANCE) TOP_SKEW_LIMIT=$(TOP_SKEW_LIMIT) TOP_CLOCK_ROUNDS=$(TOP_CLOCK_ROUNDS) \
  TOP_SRAM_EARLY=$(TOP_SRAM_EARLY) TOP_PART_VIEWS='$(TOP_PART_VIEWS)' TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  TOP_SLEW_MARGIN=$(TOP_SLEW_MARGIN) TOP_CTS_ARGS='$(TOP_CTS_ARGS)'

# routing
TOP_CLOCK_LAYERS := Metal4-Metal5
# Metal2 at 0.65 and Metal3 at 0.5 overflowed the top of the pin column, where the south partitions'
# buses turn north, by 304 at global route; at 0.4 and 0.35 that routed, but with detours of up to
# 4 mm around u_part3 that cost 2.2 ns.
TOP_GRT_ADJUST := Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15
TOP_DIODE := sg13g2_antennanp
TOP_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
TOP_ANTENNA_ROUNDS := 2
TOP_CONGESTION_LAYERS := Metal2 Metal3 Metal4 Metal5

TOP_ROUTE_SETTINGS = TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) TOP_GRT_ADJUST='$(TOP_GRT_ADJUST)' \
  TOP_ROUTE_CUTS='$(TOP_ROUTE_CUTS)' TOP_DIODE=$(TOP_DIODE) TOP_FILL_CELLS='$(TOP_FILL_CELLS)' \
  TOP_ANTENNA_ROUNDS=$(TOP_ANTENNA_ROUNDS)

# stream: the kit's cells and SRAMs, and the partition's own stream, named like its views
KLAYOUT ?= klayout
TOP_PART_GDS ?= $(BUILD)/$(TOP_PART_MASTER)/./final.gds
TOP_GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/gds/$(m).gds)
TOP_GDS_SETTINGS = TOP_KLAYOUT_TECH=$(PLATFORM_DIR)/sg13g2.lyt TOP_GDS_FILES='$(TOP_GDS_FILES)' \
  TOP_PART_GDS=$(TOP_PART_GDS) TOP_GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*'

all: top
top: $(TOP_DIR)/final.gds

# 1 synthesis, the partitions as black boxes
$(eval $(call synth_stage,$(TOP),$(TOP_PART_MASTER) $(TOP_MACROS),$(TOP_MACROS),$(PERIOD_PS)))

# 2 floorplan, partitions, macros, pins, blockages and scan flops
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.md5
	$(call run,$(TOP_DIR)/logs/2_1_floorplan.log,$(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl)
	$(call run,$(TOP_DIR)/logs/2_1_ties.log,$(TOP_OPENROAD_PY) flow/ties.py floorplan --partition $(TOP_PART_MASTER) \
	  --odb $(TOP_DIR)/2_1_floorplan.odb --out $(TOP_DIR)/2_1_floorplan.odb --report $(TOP_DIR)/2_1_ties.rpt)
	$(call run,$(TOP_DIR)/logs/2_2_floorplan.log,$(TOP_ENV) $(TOP_OPENROAD_PY) flow/top/floorplan.py)
	$(call run,$(TOP_DIR)/logs/2_3_spares.log,$(TOP_OPENROAD_PY) flow/spares.py --odb $@ --out $@ --radius 180 \
	  --report $(TOP_DIR)/2_3_spares.rpt --floorplan-report $(TOP_DIR)/2_floorplan.rpt)
$(eval $(call stamp,$(TOP_DIR)/2_floorplan.md5,$(TOP_DIR)/1_synth.v $(TOP_SDC) $(TOP_PART_LEF) \
  flow/common.tcl flow/top/floorplan.tcl flow/ties.py flow/top/floorplan.py flow/spares.py,$(TOP_ENV)))

# 3 power grid
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.md5
	$(call run,$(TOP_DIR)/logs/3_pdn.log,$(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl)
$(eval $(call stamp,$(TOP_DIR)/3_pdn.md5,$(TOP_DIR)/2_floorplan.odb flow/common.tcl flow/top/pdn.tcl,$(TOP_ENV)))

# 4 global placement and scan chains, then repair, detailed placement and reports
$(TOP_DIR)/4_1_global.odb: $(TOP_DIR)/4_1_global.md5
	$(call run,$(TOP_DIR)/logs/4_1_global.log,$(TOP_ENV) $(TOP_OPENROAD) flow/top/global_place.tcl)
	$(call run,$(TOP_DIR)/logs/4_1_ties.log,$(TOP_OPENROAD_PY) flow/ties.py place --partition $(TOP_PART_MASTER) \
	  --odb $(TOP_DIR)/4_1_global.odb --out $(TOP_DIR)/4_1_global.odb --report $(TOP_DIR)/4_1_ties.rpt)
	$(call run,$(TOP_DIR)/logs/4_2_scan.log,$(TOP_ENV) $(TOP_OPENROAD_PY) flow/top/scan_chains.py)
$(eval $(call stamp,$(TOP_DIR)/4_1_global.md5,$(TOP_DIR)/3_pdn.odb $(TOP_SDC) $(TOP_PART_LIBS) flow/common.tcl \
  flow/top/global_place.tcl flow/ties.py flow/top/scan_chains.py,$(TOP_ENV)))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.md5
	$(call run,$(TOP_DIR)/logs/4_3_place.log,$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/place.tcl)
	$(call run,$(TOP_DIR)/logs/4_4_check.log,$(TOP_ENV) $(TOP_OPENROAD_PY) flow/check_floorplan_top.py $@ $(TOP_DIR)/2_floorplan.rpt)
$(eval $(call stamp,$(TOP_DIR)/4_place.md5,$(TOP_DIR)/4_1_global.odb $(TOP_SDC) $(TOP_PART_LIBS) flow/common.tcl \
  flow/top/place.tcl flow/check_floorplan_top.py,$(TOP_ENV)))

# 5 clock tree and balancing, then repair one corner a session: setup and hold at the slow corner,
# hold at the fast one, hold of the shift paths, which the functional mode leaves out, and setup
# again at the slow corner. Reports of the fast corner and the shift mode close it.
TOP_SHIFT_SDC := flow/fex_top.shift.sdc
TOP_REPAIR = $(TOP_ENV) $(TOP_CTS_SETTINGS) RCX_RULES=$(RCX_RULES) MODE=func $(TOP_OPENROAD) flow/top/repair.tcl
TOP_REPAIR_SHIFT = $(TOP_ENV) $(TOP_CTS_SETTINGS) RCX_RULES=$(RCX_RULES) MODE=shift SDC=$(TOP_SHIFT_SDC) $(TOP_OPENROAD) flow/top/repair.tcl
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.md5
	$(call run,$(TOP_DIR)/logs/5_1_tree.log,$(TOP_ENV) $(TOP_CTS_SETTINGS) $(TOP_OPENROAD) flow/top/cts.tcl)
	$(call run,$(TOP_DIR)/logs/5_1_ties.log,$(TOP_OPENROAD_PY) flow/ties.py repair --partition $(TOP_PART_MASTER) \
	  --odb $(TOP_DIR)/5_1_tree.odb --out $(TOP_DIR)/5_1_tree.odb --report $(TOP_DIR)/5_1_ties.rpt)
	$(call run,$(TOP_DIR)/logs/5_2_slow.log,CORNER=slow STAGE_IN=5_1_tree STAGE_OUT=5_2_slow REPAIR='design setup hold' \
	  PARASITICS=placement $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/5_3_fast.log,CORNER=fast STAGE_IN=5_2_slow STAGE_OUT=5_3_fast REPAIR=hold \
	  PARASITICS=placement $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/5_4_shift.log,CORNER=fast STAGE_IN=5_3_fast STAGE_OUT=5_4_shift REPAIR=hold \
	  PARASITICS=placement $(TOP_REPAIR_SHIFT))
	$(call run,$(TOP_DIR)/logs/5_5_slow.log,CORNER=slow STAGE_IN=5_4_shift STAGE_OUT=5_cts REPAIR='setup_again hold' \
	  PARASITICS=placement $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/5_6_fast.log,CORNER=fast STAGE_IN=5_cts STAGE_OUT=5_cts REPAIR= PARASITICS=placement \
	  $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/5_7_shift.log,CORNER=fast STAGE_IN=5_cts STAGE_OUT=5_cts REPAIR= PARASITICS=placement \
	  $(TOP_REPAIR_SHIFT))
$(eval $(call stamp,$(TOP_DIR)/5_cts.md5,$(TOP_DIR)/4_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PART_LIBS) $(TOP_PART_LATENCY) \
  flow/common.tcl flow/clock_rules.tcl flow/top/cts.tcl flow/top/clocks.tcl flow/top/repair.tcl flow/ties.py,$(TOP_ENV) \
  $(TOP_CTS_SETTINGS)))

# 6 boundary diodes and global route, which stops on overflow, then repair on its parasitics
$(TOP_DIR)/6_1_grt.odb: $(TOP_DIR)/6_1_grt.md5
	$(call run,$(TOP_DIR)/logs/6_1_grt.log,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/top/grt.tcl)
	$(call run,$(TOP_DIR)/logs/6_1_congestion.log,$(TOP_ENV) TOP_CONGESTION_LAYERS='$(TOP_CONGESTION_LAYERS)' \
	  $(TOP_OPENROAD_PY) flow/top/congestion.py $@ $(TOP_DIR)/6_1_congestion.png)
$(eval $(call stamp,$(TOP_DIR)/6_1_grt.md5,$(TOP_DIR)/5_cts.odb $(TOP_SDC) flow/common.tcl flow/clock_rules.tcl flow/top/grt.tcl \
  flow/top/congestion.py,$(TOP_ENV) $(TOP_ROUTE_SETTINGS)))

$(TOP_DIR)/6_grt.odb: $(TOP_DIR)/6_grt.md5
	$(call run,$(TOP_DIR)/logs/6_2_slow.log,CORNER=slow STAGE_IN=6_1_grt STAGE_OUT=6_2_slow REPAIR='design setup hold' \
	  PARASITICS=global_routing $(TOP_ROUTE_SETTINGS) $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/6_3_fast.log,CORNER=fast STAGE_IN=6_2_slow STAGE_OUT=6_3_fast REPAIR=hold \
	  PARASITICS=global_routing $(TOP_ROUTE_SETTINGS) $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/6_4_shift.log,CORNER=fast STAGE_IN=6_3_fast STAGE_OUT=6_grt REPAIR=hold \
	  PARASITICS=global_routing $(TOP_ROUTE_SETTINGS) $(TOP_REPAIR_SHIFT))
$(eval $(call stamp,$(TOP_DIR)/6_grt.md5,$(TOP_DIR)/6_1_grt.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/common.tcl \
  flow/top/repair.tcl flow/top/clocks.tcl,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_CTS_SETTINGS)))

# detailed route, antennas and fill
$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.md5
	$(call run,$(TOP_DIR)/logs/6_5_route.log,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_OPENROAD) flow/top/droute.tcl)
	$(call run,$(TOP_DIR)/logs/6_5_opens.log,$(TOP_ENV) $(TOP_OPENROAD_PY) flow/wire_opens.py $@ \
	  --out $(TOP_DIR)/6_5_opens.txt)
$(eval $(call stamp,$(TOP_DIR)/6_route.md5,$(TOP_DIR)/6_grt.odb $(TOP_SDC) flow/common.tcl flow/clock_rules.tcl flow/top/droute.tcl \
  flow/wire_opens.py,\
  $(TOP_ENV) $(TOP_ROUTE_SETTINGS)))

# 8 slew and capacitance on the extracted wires, the clock nets above the leaf level routed again on
# Metal4 and Metal5 (flow/clock_reroute.py), then timing at each corner and in the shift mode
TOP_ECO_MARGIN := 20
TOP_CLOCK_REROUTE = --ports 'core_clk link_clk' --signal-layers Metal1-$(MAX_LAYER) --clock-layers $(TOP_CLOCK_LAYERS) \
  --diode $(TOP_DIODE) --fillers '$(TOP_FILL_CELLS)' --antenna-iterations 5 --antenna-rounds $(TOP_ANTENNA_ROUNDS) \
  --legalize --threads $(THREADS) --report $(TOP_DIR)/8_1_clock.rpt
$(TOP_DIR)/final.odb: $(TOP_DIR)/8_eco.md5
	$(call run,$(TOP_DIR)/logs/8_0_slow.log,CORNER=slow STAGE_IN=6_route STAGE_OUT=6_route REPAIR= \
	  PARASITICS=extracted $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/8_1_eco.log,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) TOP_ECO_MARGIN=$(TOP_ECO_MARGIN) \
	  QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/eco.tcl)
	$(call run,$(TOP_DIR)/logs/8_1_clock_first.log,$(TOP_OPENROAD_PY) flow/clock_reroute.py --step first \
	  --odb $(TOP_DIR)/final.odb --out $(TOP_DIR)/8_1_clock_first.odb $(TOP_CLOCK_REROUTE))
	$(call run,$(TOP_DIR)/logs/8_1_clock_second.log,$(TOP_OPENROAD_PY) flow/clock_reroute.py --step second \
	  --odb $(TOP_DIR)/8_1_clock_first.odb --out $(TOP_DIR)/8_1_clock_second.odb $(TOP_CLOCK_REROUTE))
	$(call run,$(TOP_DIR)/logs/8_1_clock_third.log,$(TOP_OPENROAD_PY) flow/clock_reroute.py --step third \
	  --odb $(TOP_DIR)/8_1_clock_second.odb --out $(TOP_DIR)/8_1_clock_third.odb $(TOP_CLOCK_REROUTE))
	$(call run,$(TOP_DIR)/logs/8_1_clock_stuck.log,$(TOP_OPENROAD_PY) flow/clock_reroute.py --step stuck \
	  --odb $(TOP_DIR)/8_1_clock_third.odb --out $(TOP_DIR)/8_1_clock_stuck.odb $(TOP_CLOCK_REROUTE))
	$(call run,$(TOP_DIR)/logs/8_1_clock_fourth.log,$(TOP_OPENROAD_PY) flow/clock_reroute.py --step fourth \
	  --odb $(TOP_DIR)/8_1_clock_stuck.odb --out $(TOP_DIR)/8_1_clock_fourth.odb $(TOP_CLOCK_REROUTE))
	$(call run,$(TOP_DIR)/logs/8_1_spares.log,$(TOP_OPENROAD_PY) flow/clock_reroute.py --step spares \
	  --spare-markers keep --odb $(TOP_DIR)/8_1_clock_fourth.odb --out $(TOP_DIR)/8_1_spares.odb $(TOP_CLOCK_REROUTE))
	$(call run,$(TOP_DIR)/logs/8_1_spares_give_way.log,$(TOP_OPENROAD_PY) flow/clock_reroute.py --step spares_give_way \
	  --odb $(TOP_DIR)/8_1_spares.odb --out $(TOP_DIR)/final.odb.tmp --def-out $(TOP_DIR)/final.def.tmp \
	  $(TOP_CLOCK_REROUTE))
	@mv $(TOP_DIR)/final.def.tmp $(TOP_DIR)/final.def
	@mv $(TOP_DIR)/final.odb.tmp $(TOP_DIR)/final.odb
	$(call run,$(TOP_DIR)/logs/8_1_opens.log,$(TOP_ENV) $(TOP_OPENROAD_PY) flow/wire_opens.py $(TOP_DIR)/final.odb \
	  --out $(TOP_DIR)/8_1_opens.txt)
	$(call run,$(TOP_DIR)/logs/8_2_slow.log,CORNER=slow STAGE_IN=final STAGE_OUT=final REPAIR= PARASITICS=extracted \
	  $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/8_3_fast.log,CORNER=fast STAGE_IN=final STAGE_OUT=final REPAIR= PARASITICS=extracted \
	  $(TOP_REPAIR))
	$(call run,$(TOP_DIR)/logs/8_4_shift.log,CORNER=fast STAGE_IN=final STAGE_OUT=final REPAIR= PARASITICS=extracted \
	  $(TOP_REPAIR_SHIFT))
$(eval $(call stamp,$(TOP_DIR)/8_eco.md5,$(TOP_DIR)/6_route.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(RCX_RULES) flow/common.tcl \
  flow/clock_rules.tcl flow/top/eco.tcl flow/eco_sizing.tcl flow/top/repair.tcl flow/top/clocks.tcl flow/wire_opens.py \
  flow/clock_reroute.py,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) \
  $(TOP_CTS_SETTINGS) $(TOP_ECO_MARGIN)))

# 7 stream, from the database after the last stage
$(TOP_DIR)/final.gds: $(TOP_DIR)/7_gds.md5
	$(call run,$(TOP_DIR)/logs/7_gds.log,$(TOP_ENV) $(TOP_GDS_SETTINGS) $(TOP_TASKSET) $(KLAYOUT) -b -r flow/top/gds.py)
$(eval $(call stamp,$(TOP_DIR)/7_gds.md5,$(TOP_DIR)/final.odb flow/top/gds.py $(TOP_GDS_FILES) \
  $(TOP_PART_GDS),$(TOP_ENV) $(TOP_GDS_SETTINGS)))

clean-top:
	rm -rf $(TOP_DIR)
