.PHONY: check-handoff check-em-grid

VIEWS_OPENROAD ?= $(or $(OPENROAD),openroad) -exit -no_splash -no_init -threads $(or $(THREADS),4)
VIEWS_TIMEOUT ?= 1800
VIEWS_CPUS ?=
VIEWS_TASKSET = $(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS))

# the kit's own views, as an integrator reads them
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
KIT_CELL_LIB_slow ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_LIB_typ ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_LIB_fast ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_MACRO_SUFFIX_slow ?= slow_1p08V_125C
KIT_MACRO_SUFFIX_typ ?= typ_1p20V_25C
KIT_MACRO_SUFFIX_fast ?= fast_1p32V_m55C
VIEWS_CORNERS ?= slow typ fast

# Hand-off views read back in fresh sessions: both levels' netlists linked at every corner, the one
# with every cell with its parasitics and the constraints of both modes, the abstracts' antenna data
# and the partition's pins and shapes against its release 1.0 abstract, and the top's abstract
# against its outline.
HANDOFF_DIR ?= $(or $(BUILD),build)/handoff
HANDOFF_TOP_ODB ?= $(or $(HANDOFF_TOP_DIR),$(or $(BUILD),build)/fex_top)/final.odb
HANDOFF_PART_LEF_REFERENCE ?= $(or $(BUILD),build)/fex_part/views/fex_part.lef
VIEWS_ENV = HANDOFF_DIR=$(HANDOFF_DIR) CHECK_TOP_ODB=$(HANDOFF_TOP_ODB) CORNERS='$(VIEWS_CORNERS)' \
  CHECK_PART_LEF_REFERENCE=$(HANDOFF_PART_LEF_REFERENCE) KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) \
  KIT_MACRO_LEF='$(foreach m,$(KIT_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)' \
  $(foreach c,$(VIEWS_CORNERS),KIT_LIB_$(c)='$(KIT_CELL_LIB_$(c)) \
  $(foreach m,$(KIT_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_$(KIT_MACRO_SUFFIX_$(c)).lib)')
VIEWS_SESSIONS = abstract:-:-:- outline:-:-:- \
  $(foreach c,$(VIEWS_CORNERS),$(foreach l,part top,$(l):$(c):logical:- $(l):$(c):physical:func $(l):$(c):physical:shift))

# Port budgets of each hand-off constraint file against the flow's own file, which takes them from the
# sign-off command's helper. Both are read on the level's final database with the flow's Liberty and
# the hand-off's parasitics, and a port whose setup or hold slack reads better under the hand-off file
# by more than the tolerance fails.
HANDOFF_PART_ODB ?= $(or $(HANDOFF_PART_DIR),$(or $(BUILD),build)/fex_part)/final.odb
BUDGET_SDC_DIR ?= $(or $(HANDOFF_SDC_DIR),flow)
BUDGET_TOLERANCE ?= 0.001
BUDGET_ENV = HANDOFF_DIR=$(HANDOFF_DIR) CHECK_ODB_part=$(HANDOFF_PART_ODB) CHECK_ODB_top=$(HANDOFF_TOP_ODB) \
  CHECK_SDC_DIR=$(BUDGET_SDC_DIR) CHECK_TOLERANCE=$(BUDGET_TOLERANCE) \
  $(foreach c,$(VIEWS_CORNERS),FLOW_LIB_$(c)='$(CELL_LIB_$(c)) $(call macro_libs,$(KIT_MACROS),$(c))')
BUDGET_SESSIONS = $(foreach c,$(VIEWS_CORNERS),$(foreach l,part top,$(l):$(c):func $(l):$(c):shift))

check-handoff:
	@mkdir -p $(HANDOFF_DIR)/logs
	@failed=; for session in $(VIEWS_SESSIONS); do \
	  IFS=: read level corner netlist mode <<< "$$session"; \
	  log=$(HANDOFF_DIR)/logs/check_$${level}_$${corner}_$${netlist}_$${mode}.log; \
	  $(VIEWS_ENV) CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_NETLIST=$$netlist CHECK_MODE=$$mode \
	    timeout $(VIEWS_TIMEOUT) $(VIEWS_TASKSET) $(VIEWS_OPENROAD) checks/handoff_views.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^PASS' $$log; then grep -h '^PASS\|^[a-z_]* at \|^outline\|^abstract\|pins on\|^note' $$log; \
	  else echo "FAIL $$session (status $$status), see $$log"; grep -h '^FAIL\|ERROR\|^Error' $$log | head -5; \
	    failed="$$failed $$session"; fi; \
	done; \
	for session in $(BUDGET_SESSIONS); do \
	  IFS=: read level corner mode <<< "$$session"; \
	  table=$(HANDOFF_DIR)/logs/budget_$${level}_$${corner}_$${mode}.tsv; \
	  rm -f $$table; \
	  for constraints in own handoff; do \
	    log=$(HANDOFF_DIR)/logs/budget_$${level}_$${corner}_$${mode}_$$constraints.log; \
	    $(BUDGET_ENV) CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_CONSTRAINTS=$$constraints \
	      CHECK_TABLE=$$table timeout $(VIEWS_TIMEOUT) $(VIEWS_TASKSET) $(VIEWS_OPENROAD) checks/handoff_budgets.tcl \
	      > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^PASS' $$log; then grep -h '^budget' $$log; \
	    else echo "FAIL budget $$session $$constraints (status $$status), see $$log"; \
	      grep -h '^FAIL\|^  \|ERROR\|^Error' $$log | head -12; failed="$$failed budget:$$session"; break; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-handoff: FAIL in$$failed"; exit 1; fi; \
	echo "check-handoff: PASS, every view of $(HANDOFF_DIR) read back, no port budget better than sign-off's"

# Current density of each level's supply grid against the kit's limits, from the currents that a
# sign-off run's ir check wrote. The folders are those of a whole sign-off run.
EM_PART_RUN ?= $(or $(BUILD),build)/signoff/fex_part
EM_TOP_RUN ?= $(or $(BUILD),build)/signoff/fex_top
EM_TECH_LEF ?= $(KIT_TECH_LEF)
EM_OPENROAD ?= $(or $(OPENROAD),openroad) -python -exit -no_splash -no_init -threads 1

check-em-grid:
	@status=0; \
	timeout $(VIEWS_TIMEOUT) $(VIEWS_TASKSET) $(EM_OPENROAD) checks/em_grid.py --run $(EM_PART_RUN) --design fex_part \
	  --tech-lef $(EM_TECH_LEF) || status=1; \
	timeout $(VIEWS_TIMEOUT) $(VIEWS_TASKSET) $(EM_OPENROAD) checks/em_grid.py --run $(EM_TOP_RUN) --design fex_top \
	  --tech-lef $(EM_TECH_LEF) || status=1; \
	if [ $$status -ne 0 ]; then echo "check-em-grid: FAIL"; fi; exit $$status
