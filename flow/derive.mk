.PHONY: outline

# Outlines of both levels from the cell area at their floorplans (flow/outline.py), written into
# flow/outline.mk and the supply feed points of both sign-off configurations. After a change of the
# netlist, run this, commit the generated files and build on. The floorplan stage's cell area hardly
# depends on the outline (through the count of spare islands alone), so the floorplans of the
# previous outline serve and one pass is enough.
outline: $(BUILD)/$(PART)/2_floorplan.odb $(BUILD)/$(TOP)/2_floorplan.odb
	$(PYTHON) flow/outline.py --part-report $(BUILD)/$(PART)/2_floorplan.rpt --top-report $(BUILD)/$(TOP)/2_floorplan.rpt \
	  --cell-lef $(CELL_LEF) --tracks '$(TRACK_X) $(TRACK_Y)' --derand-lef $(call macro_lefs,$(PART_DERAND_MACRO)) \
	  --template-lef $(call macro_lefs,$(PART_TEMPLATE_MACRO)) --fifo-lef $(call macro_lefs,$(TOP_FIFO_MACRO)) \
	  --mk flow/outline.mk --part-sources signoff/fex_part.sources.toml --top-sources signoff/fex_top.sources.toml
