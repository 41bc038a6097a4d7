# hand-off views of both levels and the whole sign-off
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func shift

# Databases that the views are written from. When they are the build's own, the hand-off depends on
# the stages that write them, and any other folder is read as it stands.
HANDOFF_PART_DIR ?= $(BUILD)/$(PART)
HANDOFF_TOP_DIR ?= $(BUILD)/$(TOP)
handoff_stages = $(if $(filter $(abspath $(1)),$(abspath $(2))),$(3))
HANDOFF_PART_STAGES ?= $(call handoff_stages,$(HANDOFF_PART_DIR),$(PART_DIR),part-final)
HANDOFF_TOP_STAGES ?= $(call handoff_stages,$(HANDOFF_TOP_DIR),$(TOP_DIR),top)
# constraints of each level and mode, and the environment of each level's sessions
HANDOFF_SDC_DIR ?= flow
HANDOFF_PART_ENV ?= $(PART_ENV)
HANDOFF_TOP_ENV ?= $(TOP_ENV)

.PHONY: handoff handoff-part handoff-top pictures runs-pictures signoff

# Views of one level from its final database, each written under a temporary name and renamed:
# layout, abstract with antenna data, netlists with parasitics, constraints of each mode and corner,
# timing models and scan chains.
# $(call handoff_views,DESIGN,ENV,OPENROAD,OPENROAD_PY,EMPTY_CELLS,BLOCKS,SCAN_OPTIONS,TASKSET,DATABASE_DIR,ANTENNA_OPTIONS)
define handoff_views
@test -f $(9)/final.odb -a -f $(9)/final.gds || { echo "no final database and stream in $(9)"; exit 1; }
$(call run,$(HANDOFF_DIR)/logs/$(1)_gds.log,$(8) $(KLAYOUT) -b -r flow/handoff_gds.py -rd stream=$(9)/final.gds \
  -rd design=$(1) -rd allow_empty='$(5)' -rd blocks='$(6)')
cp $(9)/final.gds $(HANDOFF_DIR)/$(1).gds.tmp
mv $(HANDOFF_DIR)/$(1).gds.tmp $(HANDOFF_DIR)/$(1).gds
$(call run,$(HANDOFF_DIR)/logs/$(1)_lef.log,$(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(9)/final.odb VIEW=lef \
  $(3) flow/handoff.tcl && $(4) flow/abstract_antenna.py --odb $(9)/final.odb --lef $(HANDOFF_DIR)/logs/$(1).bare.lef \
  --out $(HANDOFF_DIR)/$(1).lef --table $(HANDOFF_DIR)/logs/$(1).antenna.tsv $(10))
$(call run,$(HANDOFF_DIR)/logs/$(1)_extract.log,$(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(9)/final.odb VIEW=extract \
  RCX_RULES=$(RCX_RULES) $(3) flow/handoff.tcl)
$(call run,$(HANDOFF_DIR)/logs/$(1)_sdc.log,rm -f $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1).$(m).sdc) && \
  for mode in $(HANDOFF_MODES); do for corner in $(CORNERS); do \
  $(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(9)/final.odb VIEW=sdc MODE=$$mode CORNER=$$corner \
  MODE_SDC=$(HANDOFF_SDC_DIR)/$(1).$$mode.sdc $(3) flow/handoff.tcl || exit 1; done; done)
$(call run,$(HANDOFF_DIR)/logs/$(1)_lib.log,for corner in $(CORNERS); do \
  $(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(9)/final.odb VIEW=$$corner $(3) flow/handoff.tcl || exit 1; done)
$(call run,$(HANDOFF_DIR)/logs/$(1)_scan.log,$(4) flow/handoff_scan.py --odb $(9)/final.odb --design $(1) \
  --out $(HANDOFF_DIR) $(7))
endef

handoff: handoff-part handoff-top
	$(MAKE) --no-print-directory check-handoff

handoff-part: $(HANDOFF_PART_STAGES)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call handoff_views,$(PART),$(HANDOFF_PART_ENV),$(PART_OPENROAD),$(PART_OPENROAD_PY),$(GDS_ALLOW_EMPTY),,,$(PART_TASKSET),$(HANDOFF_PART_DIR))

# The top's stream holds the partitions' own layouts, and its scan chains run through their tables.
# The partitions' pins in its abstract see the antenna data of the partition's own database.
handoff-top: $(HANDOFF_TOP_STAGES) handoff-part
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call handoff_views,$(TOP),$(HANDOFF_TOP_ENV),$(TOP_OPENROAD),$(TOP_OPENROAD_PY),RM_IHPSG13_\dP_BITKIT_16x2_.*,\
	  $(TOP_PART_MASTER),--block $(TOP_PART_MASTER)=$(HANDOFF_DIR)/$(TOP_PART_MASTER).scan_chains.tsv,$(TOP_TASKSET),$(HANDOFF_TOP_DIR),\
	  --block $(TOP_PART_MASTER)=$(HANDOFF_PART_DIR)/final.odb)

# Layout pictures of both levels, placed and routed, and the top's global-route congestion, from
# whatever databases the flow last wrote. They depend on no stage, so redrawing them rebuilds nothing.
PICTURE_DIR ?= $(BUILD)/pictures
PICTURE_WIDTH ?= 2000

pictures:
	@mkdir -p $(PICTURE_DIR)
	for design in $(PART) $(TOP); do for stage in 4_place final; do \
	  name=$${design}_$$stage; \
	  PICTURE_ODB=$(BUILD)/$$design/$$stage.odb PICTURE_PNG=$(PICTURE_DIR)/$$name.png \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen $(TOP_TASKSET) $(OPENROAD_RUN) flow/handoff_picture.tcl \
	  > $(PICTURE_DIR)/$$name.log 2>&1 || { tail -5 $(PICTURE_DIR)/$$name.log; exit 1; }; \
	done; done
	$(TOP_TASKSET) $(OPENROAD_PY) flow/handoff_congestion.py --odb $(TOP_DIR)/6_1_grt.odb \
	  --png $(PICTURE_DIR)/$(TOP)_congestion.png --layers '$(TOP_CONGESTION_LAYERS)' --width $(PICTURE_WIDTH)

# the committed copies in runs/, on a 64-colour palette, and a small one for the README
CONVERT ?= convert
runs-pictures: pictures
	for name in $(PART)_4_place:$(PART)_placed $(PART)_final:$(PART)_final $(TOP)_4_place:$(TOP)_placed \
	  $(TOP)_final:$(TOP)_final $(TOP)_congestion:$(TOP)_congestion; do \
	  $(CONVERT) $(PICTURE_DIR)/$${name%%:*}.png -colors 64 PNG8:runs/$${name##*:}.png || exit 1; \
	done
	$(CONVERT) $(PICTURE_DIR)/$(TOP)_final.png -resize 600x -colors 64 PNG8:runs/$(TOP)_small.png

# the final stage's checks read both levels' extracted parasitics from the hand-off views
ifeq ($(or $(CHECK_STAGE),final),final)
check-flat-timing check-clock-tree check-derates: handoff-part handoff-top
endif

# every level from its RTL to GDS, the sign-off command on each level and the project's own checks;
# every part runs, and the target fails at the end if any did
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=
# the partition's run goes first, since the top's levels check reads it
signoff: part-final top
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for level in part top; do \
	  $(SIGNOFF) run signoff/fex_$$level.toml $(SIGNOFF_ARGS) > $(BUILD)/signoff/fex_$$level.log 2>&1 || status=1; \
	  cat $(BUILD)/signoff/fex_$$level.log; \
	done; \
	$(MAKE) -k checks-all || status=1; \
	exit $$status
