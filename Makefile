include flow/common.mk

.DEFAULT_GOAL := all
.PHONY: all part part-views part-final ci ci-model ci-resume ci-bench ci-early ci-part clean-part

PART := fex_part
PART_DIR := $(BUILD)/$(PART)
PART_MACROS := $(call design_field,$(PART),macros)
SYNTH_FILES_fex_part ?= $(call design_field,$(PART),files)
SYNTH_INCLUDES_fex_part ?= $(call design_field,$(PART),inc)
PART_SDC := flow/fex_part.func.sdc
PART_SHIFT_SDC := flow/fex_part.shift.sdc
PERIOD_PS := 8333

# partition floorplan, in um of the partition's own frame, derived from the cell area (make outline)
include flow/outline.mk
PART_TEMPLATE_MACRO := RM_IHPSG13_1P_256x16_c2_bm_bist
PART_DERAND_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
PART_SCAN_CHAINS := 4
PART_DENSITY := 0.66

PART_SETTINGS = PART_DIE='$(PART_DIE)' PART_HALO=$(PART_HALO) PART_PIN_BAND='$(PART_PIN_BAND)' \
  PART_TEMPLATE_MACRO=$(PART_TEMPLATE_MACRO) PART_DERAND_MACRO=$(PART_DERAND_MACRO) \
  PART_SCAN_CHAINS=$(PART_SCAN_CHAINS) PART_DENSITY=$(PART_DENSITY) PART_SHIFT_SDC=$(PART_SHIFT_SDC)
PART_ENV = $(call stage_env,$(PART),$(PART_MACROS),$(PART_SDC)) $(PART_SETTINGS)

# runs pinned to a set of processors when PART_CPUS is given
PART_TASKSET = $(if $(PART_CPUS),taskset -c $(PART_CPUS))
PART_OPENROAD = $(PART_TASKSET) $(OPENROAD_RUN)
PART_OPENROAD_PY = $(PART_TASKSET) $(OPENROAD_PY)
PART_VIEWS := $(PART_DIR)/views/$(PART).lef $(foreach c,$(CORNERS),$(PART_DIR)/views/$(PART)_$(c).lib)

all: part-final
part: $(PART_DIR)/4_place.odb
part-views: $(PART_VIEWS)
part-final: $(PART_DIR)/final.gds $(PART_DIR)/final.png $(PART_DIR)/final_sram.rpt part-views

# 1 synthesis
$(eval $(call synth_stage,$(PART),$(PART_MACROS),$(PART_MACROS),$(PERIOD_PS)))

# 2 floorplan, macros, pins and scan flops
$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/2_floorplan.md5
	$(call run,$(PART_DIR)/logs/2_1_floorplan.log,$(PART_ENV) $(PART_OPENROAD) flow/part/floorplan.tcl)
	$(call run,$(PART_DIR)/logs/2_1_ties.log,$(PART_OPENROAD_PY) flow/ties.py floorplan \
	  --odb $(PART_DIR)/2_1_floorplan.odb --out $(PART_DIR)/2_1_floorplan.odb --report $(PART_DIR)/2_1_ties.rpt)
	$(call run,$(PART_DIR)/logs/2_2_macros.log,$(PART_ENV) $(PART_OPENROAD_PY) flow/part/macros.py)
	$(call run,$(PART_DIR)/logs/2_3_pins.log,$(PART_ENV) $(PART_OPENROAD_PY) flow/part/pins.py)
	$(call run,$(PART_DIR)/logs/2_4_spares.log,$(PART_OPENROAD_PY) flow/spares.py --odb $@ --out $@ --radius 180 \
	  --report $(PART_DIR)/2_4_spares.rpt --floorplan-report $(PART_DIR)/2_floorplan.rpt)
$(eval $(call stamp,$(PART_DIR)/2_floorplan.md5,$(PART_DIR)/1_synth.v $(PART_SDC) flow/common.tcl \
  flow/part/floorplan.tcl flow/ties.py flow/part/macros.py flow/part/pins.py flow/spares.py,$(PART_ENV)))

# 3 power grid
$(PART_DIR)/3_pdn.odb: $(PART_DIR)/3_pdn.md5
	$(call run,$(PART_DIR)/logs/3_pdn.log,$(PART_ENV) $(PART_OPENROAD) flow/part/pdn.tcl)
$(eval $(call stamp,$(PART_DIR)/3_pdn.md5,$(PART_DIR)/2_floorplan.odb flow/common.tcl flow/part/pdn.tcl,$(PART_ENV)))

# 4 global placement, scan chains, repair and detailed placement
$(PART_DIR)/4_2_scan.odb: $(PART_DIR)/4_1_global.md5
	$(call run,$(PART_DIR)/logs/4_1_global.log,$(PART_ENV) $(PART_OPENROAD) flow/part/global_place.tcl)
	$(call run,$(PART_DIR)/logs/4_1_ties.log,$(PART_OPENROAD_PY) flow/ties.py place \
	  --odb $(PART_DIR)/4_1_global.odb --out $(PART_DIR)/4_1_global.odb --report $(PART_DIR)/4_1_ties.rpt)
	$(call run,$(PART_DIR)/logs/4_2_scan.log,$(PART_ENV) $(PART_OPENROAD_PY) flow/part/scan_chains.py)
$(eval $(call stamp,$(PART_DIR)/4_1_global.md5,$(PART_DIR)/3_pdn.odb $(PART_SDC) flow/common.tcl \
  flow/part/global_place.tcl flow/ties.py flow/part/scan_chains.py,$(PART_ENV)))

$(PART_DIR)/4_place.odb: $(PART_DIR)/4_place.md5
	$(call run,$(PART_DIR)/logs/4_3_place.log,$(PART_ENV) QT_QPA_PLATFORM=offscreen $(PART_OPENROAD) flow/part/place.tcl)
	$(call run,$(PART_DIR)/logs/4_4_check.log,$(PART_ENV) $(PART_OPENROAD_PY) flow/check_floorplan.py $@ $(PART_DIR)/2_floorplan.rpt)
$(eval $(call stamp,$(PART_DIR)/4_place.md5,$(PART_DIR)/4_2_scan.odb $(PART_SDC) flow/common.tcl \
  flow/part/place.tcl flow/check_floorplan.py,$(PART_ENV)))

# 5 clock tree, then setup and hold repair on the propagated clock
$(PART_DIR)/5_cts.odb: $(PART_DIR)/5_cts.md5
	$(call run,$(PART_DIR)/logs/5_cts.log,$(PART_ENV) $(PART_OPENROAD) flow/part/cts.tcl)
	$(call run,$(PART_DIR)/logs/5_ties.log,$(PART_OPENROAD_PY) flow/ties.py repair --odb $@ --out $@ \
	  --report $(PART_DIR)/5_ties.rpt)
$(eval $(call stamp,$(PART_DIR)/5_cts.md5,$(PART_DIR)/4_place.odb $(PART_SDC) flow/common.tcl flow/clock_rules.tcl flow/ties.py \
  flow/part/cts.tcl,$(PART_ENV)))

# 6 global route with repair, then detailed route, antennas and fill
PART_GRT_ADJUST := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

$(PART_DIR)/6_1_grt.odb: $(PART_DIR)/6_1_grt.md5
	$(call run,$(PART_DIR)/logs/6_1_grt.log,$(PART_ENV) GRT_ADJUST='$(PART_GRT_ADJUST)' \
	  $(PART_OPENROAD) flow/part/global_route.tcl)
$(eval $(call stamp,$(PART_DIR)/6_1_grt.md5,$(PART_DIR)/5_cts.odb $(PART_SDC) flow/common.tcl flow/clock_rules.tcl \
  flow/part/global_route.tcl,$(PART_ENV) $(PART_GRT_ADJUST)))

$(PART_DIR)/6_2_route.odb: $(PART_DIR)/6_2_route.md5
	$(call run,$(PART_DIR)/logs/6_2_route.log,$(PART_ENV) RCX_RULES=$(RCX_RULES) $(PART_OPENROAD) flow/part/route.tcl)
$(eval $(call stamp,$(PART_DIR)/6_2_route.md5,$(PART_DIR)/6_1_grt.odb $(PART_SDC) flow/common.tcl flow/clock_rules.tcl flow/part/route.tcl \
  flow/part/extract.tcl $(RCX_RULES),$(PART_ENV)))

# hold repair on the routed block, on its extracted parasitics, with the margin that flat timing
# across the hierarchy needs
PART_ECO_HOLD_MARGIN := 0.05
PART_ECO_SLEW_MARGIN := 20
PART_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# clock nets above the leaf level routed again on Metal4 and Metal5 (flow/clock_reroute.py)
PART_CLOCK_REROUTE = --ports core_clk --signal-layers $(MIN_LAYER)-$(MAX_LAYER) --diode sg13g2_antennanp \
  --fillers '$(PART_FILL_CELLS)' --threads $(THREADS) --report $(PART_DIR)/6_4_clock.rpt

$(PART_DIR)/final.odb: $(PART_DIR)/6_3_eco.md5
	$(call run,$(PART_DIR)/logs/6_3_eco.log,$(PART_ENV) PART_ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN) \
	  PART_ECO_SLEW_MARGIN=$(PART_ECO_SLEW_MARGIN) \
	  GRT_ADJUST='$(PART_GRT_ADJUST)' RCX_RULES=$(RCX_RULES) $(PART_OPENROAD) flow/part/eco.tcl)
	$(call run,$(PART_DIR)/logs/6_4_clock_first.log,$(PART_OPENROAD_PY) flow/clock_reroute.py --step first \
	  --odb $@ --out $(PART_DIR)/6_4_clock_first.odb $(PART_CLOCK_REROUTE))
	$(call run,$(PART_DIR)/logs/6_4_clock_second.log,$(PART_OPENROAD_PY) flow/clock_reroute.py --step second \
	  --odb $(PART_DIR)/6_4_clock_first.odb --out $(PART_DIR)/6_4_clock_second.odb $(PART_CLOCK_REROUTE))
	$(call run,$(PART_DIR)/logs/6_4_clock_third.log,$(PART_OPENROAD_PY) flow/clock_reroute.py --step third \
	  --odb $(PART_DIR)/6_4_clock_second.odb --out $(PART_DIR)/6_4_clock_third.odb $(PART_CLOCK_REROUTE))
	$(call run,$(PART_DIR)/logs/6_4_clock_stuck.log,$(PART_OPENROAD_PY) flow/clock_reroute.py --step stuck \
	  --odb $(PART_DIR)/6_4_clock_third.odb --out $(PART_DIR)/6_4_clock_stuck.odb $(PART_CLOCK_REROUTE))
	$(call run,$(PART_DIR)/logs/6_4_clock_fourth.log,$(PART_OPENROAD_PY) flow/clock_reroute.py --step fourth \
	  --odb $(PART_DIR)/6_4_clock_stuck.odb --out $(PART_DIR)/6_4_clock_fourth.odb $(PART_CLOCK_REROUTE))
	$(call run,$(PART_DIR)/logs/6_4_spares.log,$(PART_OPENROAD_PY) flow/clock_reroute.py --step spares \
	  --spare-markers keep --odb $(PART_DIR)/6_4_clock_fourth.odb --out $(PART_DIR)/6_4_spares.odb $(PART_CLOCK_REROUTE))
	$(call run,$(PART_DIR)/logs/6_4_spares_give_way.log,$(PART_OPENROAD_PY) flow/clock_reroute.py --step spares_give_way \
	  --odb $(PART_DIR)/6_4_spares.odb --out $@.tmp --def-out $(PART_DIR)/final.def.tmp $(PART_CLOCK_REROUTE))
	@mv $(PART_DIR)/final.def.tmp $(PART_DIR)/final.def
	@mv $@.tmp $@
	$(call run,$(PART_DIR)/logs/6_3_opens.log,$(PART_ENV) $(PART_OPENROAD_PY) flow/wire_opens.py --all $@ \
	  --out $(PART_DIR)/6_3_opens.txt)
$(eval $(call stamp,$(PART_DIR)/6_3_eco.md5,$(PART_DIR)/6_2_route.odb $(PART_SDC) flow/common.tcl flow/clock_rules.tcl flow/part/eco.tcl flow/eco_sizing.tcl \
  flow/wire_opens.py flow/clock_reroute.py \
  flow/part/extract.tcl $(RCX_RULES),$(PART_ENV) $(PART_ECO_HOLD_MARGIN) $(PART_ECO_SLEW_MARGIN) $(PART_GRT_ADJUST) \
  $(PART_FILL_CELLS)))

# SRAM clock and hold report, and the layout picture
$(PART_DIR)/final_sram.rpt: $(PART_DIR)/6_3_report.md5
	$(call run,$(PART_DIR)/logs/6_3_sram.log,$(PART_ENV) RCX_RULES=$(RCX_RULES) $(PART_OPENROAD) flow/part/sram_report.tcl)
$(PART_DIR)/final.png: $(PART_DIR)/6_3_report.md5
	$(call run,$(PART_DIR)/logs/6_3_picture.log,$(PART_ENV) QT_QPA_PLATFORM=offscreen $(PART_OPENROAD) flow/part/picture.tcl)
$(eval $(call stamp,$(PART_DIR)/6_3_report.md5,$(PART_DIR)/final.odb $(PART_SDC) flow/common.tcl flow/part/extract.tcl \
  flow/part/sram_report.tcl flow/part/picture.tcl $(RCX_RULES),$(PART_ENV)))

# 7 layout stream with the cells' and SRAMs' layouts; the technology file names its LEFs from the
# DEF's folder, since KLayout resolves them there and otherwise drops the vias with a warning only
$(PART_DIR)/final.def $(PART_DIR)/final.v: $(PART_DIR)/final.odb ;

$(PART_DIR)/final.gds: $(PART_DIR)/7_gds.md5
	$(call run,$(PART_DIR)/logs/7_1_lyt.log,$(PYTHON) $(KLAYOUT_LYT_SCRIPT) --template $(KLAYOUT_LYT) \
	  --output $(PART_DIR)/final.lyt --reference-dir $(PART_DIR) --map-files $(KLAYOUT_MAP) \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(PART_MACROS)))
	$(call run,$(PART_DIR)/logs/7_2_gds.log,cd $(PART_DIR) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(PART_TASKSET) $(KLAYOUT) -zz -rd design_name=$(PART) -rd in_def=final.def -rd tech_file=final.lyt \
	  -rd layer_map= -rd seal_file= -rd in_files='$(CELL_GDS) $(call macro_gds,$(PART_MACROS))' \
	  -rd out_file=final.tmp.gds -rm $(DEF2STREAM))
	@mv $(PART_DIR)/final.tmp.gds $@
$(eval $(call stamp,$(PART_DIR)/7_gds.md5,$(PART_DIR)/final.def $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(PART_MACROS)) \
  $(KLAYOUT_LYT) $(KLAYOUT_MAP) $(CELL_GDS) $(call macro_gds,$(PART_MACROS)),$(PART) $(GDS_ALLOW_EMPTY)))

# 8 abstract and timing views of the routed partition, one corner a session
$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/8_views.md5
	$(call run,$(PART_DIR)/logs/8_lef.log,$(PART_ENV) VIEW=lef $(PART_OPENROAD) flow/part/views.tcl)
$(PART_DIR)/views/$(PART)_%.lib: $(PART_DIR)/8_views.md5
	$(call run,$(PART_DIR)/logs/8_$*.log,$(PART_ENV) VIEW=$* RCX_RULES=$(RCX_RULES) $(PART_OPENROAD) flow/part/views.tcl)
$(eval $(call stamp,$(PART_DIR)/8_views.md5,$(PART_DIR)/final.odb $(PART_SDC) flow/common.tcl flow/part/extract.tcl \
  flow/part/views.tcl $(RCX_RULES),$(PART_ENV)))

# landing checks: reference model, bench and mutants, early sign-off of both levels, and the
# partition through global placement with constraint, macro and supply checks
SIGNOFF ?= signoff
CI_GROUPS ?= lock,design,bench,coverage,mutants

ci: ci-model ci-resume ci-saturation ci-partition ci-framing ci-bench ci-part ci-early

ci-model:
	$(PYTHON) model/test_fex_model.py

# the output FIFO's resume bound after a core reset alone, in RTL only, since the bench that
# signoff runs also drives the netlists and cannot see the write side's full flag
ci-resume:
	sh tests/resume/run.sh $(BUILD)/tests/resume

ci-bench:
	$(SIGNOFF) run signoff/fex_top.toml --only $(CI_GROUPS) --out $(BUILD)/signoff/ci_fex_top
	$(SIGNOFF) run signoff/fex_part.toml --only $(CI_GROUPS) --out $(BUILD)/signoff/ci_fex_part

ci-early: ci-part $(BUILD)/fex_top/1_synth.v
	$(SIGNOFF) run signoff/fex_part.toml --early $(PART_DIR)/4_2_scan.odb --out $(BUILD)/signoff/early_fex_part
	$(SIGNOFF) run signoff/fex_top.toml --early $(BUILD)/fex_top/1_synth.v --out $(BUILD)/signoff/early_fex_top

ci-part: $(PART_DIR)/4_2_scan.odb
	$(call run,$(PART_DIR)/logs/ci_func.log,$(PART_ENV) CHECK_SDC=$(PART_SDC) $(OPENROAD_RUN) flow/part/ci_checks.tcl)
	$(call run,$(PART_DIR)/logs/ci_shift.log,$(PART_ENV) CHECK_SDC=$(PART_SHIFT_SDC) $(OPENROAD_RUN) flow/part/ci_checks.tcl)
	$(call run,$(PART_DIR)/logs/ci_floorplan.log,$(PART_ENV) $(OPENROAD_PY) flow/check_floorplan.py --global $< $(PART_DIR)/2_floorplan.rpt)

clean-part:
	rm -rf $(PART_DIR)

-include flow/top/top.mk
-include flow/eco.mk
-include tests/saturation/saturation.mk
-include model/murphi/model.mk
-include checks/checks.mk
-include checks/exceptions.mk
-include checks/views.mk
-include flow/release.mk
-include flow/derive.mk
-include flow/area.mk
-include tests/partition/partition.mk
-include tests/framing/framing.mk
