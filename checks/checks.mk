.PHONY: checks-all check-scan-part check-scan-top check-xreset-part check-xreset-top check-flat-timing \
  check-clock-tree check-tm2 check-clock-rule check-derates check-ir-share check-antenna check-spares check-ties check-force

CHECK_PYTHON ?= python3 -B
CHECK_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECK_OPENROAD ?= openroad -no_splash -no_init -threads 4
CHECK_TIMEOUT ?= 3600
CHECK_BUILD ?= $(or $(BUILD),build)/checks

# inputs: each level's database, netlist and parasitics of a stage, final by default
CHECK_PART_DIR ?= $(or $(BUILD),build)/fex_part
CHECK_TOP_DIR ?= $(or $(BUILD),build)/fex_top
CHECK_STAGE ?= final
CHECK_PART_ODB ?= $(CHECK_PART_DIR)/$(CHECK_STAGE).odb
CHECK_TOP_ODB ?= $(CHECK_TOP_DIR)/$(CHECK_STAGE).odb
CHECK_TOP_LAYOUT ?= $(CHECK_TOP_ODB)
CHECK_PART_GDS ?= $(CHECK_PART_DIR)/final.gds
CHECK_TOP_GDS ?= $(CHECK_TOP_DIR)/final.gds
CHECK_PART_SDC_FUNC ?= flow/fex_part.func.sdc
CHECK_PART_SDC_SHIFT ?= flow/fex_part.shift.sdc
CHECK_TOP_SDC_FUNC ?= flow/fex_top.func.sdc
CHECK_TOP_SDC_SHIFT ?= flow/fex_top.shift.sdc
CHECK_PART_REPORT ?= $(or $(BUILD),build)/signoff/fex_part/report.json
CHECK_PART_CONFIG ?= signoff/fex_part.toml
CHECK_TOP_CONFIG ?= signoff/fex_top.toml
CHECK_TOP_REPORT ?= $(or $(BUILD),build)/signoff/fex_top/report.json
CHECK_PART_CLOCKS ?= core_clk
CHECK_TOP_CLOCKS ?= core_clk link_clk
CHECK_CORNERS := slow typ fast
# suffix of the design descriptions whose RTL is checked, none for the one in rtl/
CHECK_RELEASE ?=

# The final stage has its own netlists and the hand-off's parasitics, extracted after routing with
# the capacitance spread by corner as sign-off spreads it.
# For an earlier stage both are written from its database into the build folder, with parasitics
# estimated from placement, and the flat timing keeps ideal clocks until the tree is built.
ifeq ($(CHECK_STAGE),final)
CHECK_PART_NETLIST ?= $(CHECK_PART_DIR)/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/final.v
$(foreach c,slow typ fast,$(eval CHECK_PART_SPEF_$(c) ?= $(or $(BUILD),build)/handoff/fex_part.$(c).spef))
$(foreach c,slow typ fast,$(eval CHECK_TOP_SPEF_$(c) ?= $(or $(BUILD),build)/handoff/fex_top.$(c).spef))
CHECK_VIEW_FILES :=
else
CHECK_VIEWS := $(CHECK_BUILD)/views/$(CHECK_STAGE)
CHECK_PART_NETLIST ?= $(CHECK_VIEWS)/fex_part.v
CHECK_TOP_NETLIST ?= $(CHECK_VIEWS)/fex_top.v
$(foreach c,$(CHECK_CORNERS),$(eval CHECK_PART_SPEF_$(c) ?= $(CHECK_VIEWS)/fex_part.spef))
$(foreach c,$(CHECK_CORNERS),$(eval CHECK_TOP_SPEF_$(c) ?= $(CHECK_VIEWS)/fex_top.spef))
CHECK_VIEW_FILES := $(CHECK_VIEWS)/fex_part.v $(CHECK_VIEWS)/fex_top.v
endif
CHECK_CLOCKS ?= $(if $(filter 1_% 2_% 3_% 4_%,$(CHECK_STAGE)),ideal,propagated)

# Liberty of each corner as the flow reads it, which is also what sign-off times with. The kit's
# own copy under libs.ref is a later revision that gives input pins a range of capacitance and
# moves hold slack by tens of picoseconds, so it must not be read here.
CHECK_MACROS = $(sort $(PART_MACROS) $(TOP_MACROS))
$(foreach c,$(CHECK_CORNERS),$(eval CHECK_LIBERTY_$(c) = $$(CELL_LIB_$(c)) $$(call macro_libs,$$(CHECK_MACROS),$(c))))
CHECK_LIBERTY_ESTIMATE = $(CHECK_LIBERTY_slow)
CHECK_RC_TCL ?= $(or $(RC_TCL),$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl)

# a check's output is kept in its log and shown; the check's status is the command's
define check_run
@mkdir -p $(CHECK_BUILD)
@( $(2) ) > $(CHECK_BUILD)/$(1).log 2>&1; status=$$?; cat $(CHECK_BUILD)/$(1).log; \
  if [ $$status -ne 0 ]; then echo "$(1): FAIL"; fi; exit $$status
endef

# netlist and estimated parasitics of an earlier stage's database, redone when the database changes
ifneq ($(CHECK_STAGE),final)
.SECONDARY: $(CHECK_VIEWS)/fex_part.md5 $(CHECK_VIEWS)/fex_top.md5
$(CHECK_VIEWS)/%.md5: check-force
	@mkdir -p $(@D)
	@md5sum $(CHECK_$(if $(filter fex_part,$*),PART,TOP)_ODB) checks/write_views.tcl > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CHECK_VIEWS)/%.v: $(CHECK_VIEWS)/%.md5
	@echo "netlist and estimated parasitics of $(CHECK_$(if $(filter fex_part,$*),PART,TOP)_ODB)"
	@CHECK_ODB=$(CHECK_$(if $(filter fex_part,$*),PART,TOP)_ODB) CHECK_NETLIST=$@.tmp CHECK_SPEF=$(@:.v=.spef) \
	  CHECK_LIBERTY='$(CHECK_LIBERTY_ESTIMATE)' RC_TCL=$(CHECK_RC_TCL) \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -exit checks/write_views.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -5 $(@:.v=.log); exit 1; }
	@mv $@.tmp $@
endif

# Netlists for sta with every cell that has a signal pin. The parasitics of both levels name the
# antenna diodes, which the flow's netlists leave out, and a net that loses a diode node is split.
CHECK_NETLISTS := $(CHECK_BUILD)/netlists/$(CHECK_STAGE)
CHECK_FLAT_PART_NETLIST ?= $(CHECK_NETLISTS)/fex_part.v
CHECK_FLAT_TOP_NETLIST ?= $(CHECK_NETLISTS)/fex_top.v
CHECK_FLAT_FILES = $(CHECK_VIEW_FILES) $(CHECK_FLAT_PART_NETLIST) $(CHECK_FLAT_TOP_NETLIST)

.SECONDARY: $(CHECK_NETLISTS)/fex_part.md5 $(CHECK_NETLISTS)/fex_top.md5
$(CHECK_NETLISTS)/%.md5: check-force
	@mkdir -p $(@D)
	@md5sum $(CHECK_$(if $(filter fex_part,$*),PART,TOP)_ODB) checks/timing_netlist.tcl > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CHECK_NETLISTS)/%.v: $(CHECK_NETLISTS)/%.md5
	@echo "netlist with every cell of $(CHECK_$(if $(filter fex_part,$*),PART,TOP)_ODB)"
	@CHECK_ODB=$(CHECK_$(if $(filter fex_part,$*),PART,TOP)_ODB) CHECK_NETLIST=$@.tmp \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -exit checks/timing_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -5 $(@:.v=.log); exit 1; }
	@mv $@.tmp $@

CHECK_FLAT_INPUTS = --part-netlist $(CHECK_FLAT_PART_NETLIST) --top-netlist $(CHECK_FLAT_TOP_NETLIST) \
  $(foreach c,$(CHECK_CORNERS),--part-spef $(c)=$(CHECK_PART_SPEF_$(c)) --top-spef $(c)=$(CHECK_TOP_SPEF_$(c)) \
  --liberty $(c)='$(CHECK_LIBERTY_$(c))') \
  --sdc-func $(CHECK_TOP_SDC_FUNC) --sdc-shift $(CHECK_TOP_SDC_SHIFT) \
  --part-sdc-func $(CHECK_PART_SDC_FUNC) --part-sdc-shift $(CHECK_PART_SDC_SHIFT) --timeout $(CHECK_TIMEOUT)

# 1 scan flush through every chain
check-scan-part: $(CHECK_VIEW_FILES)
	$(call check_run,check-scan-part,$(CHECK_PYTHON) checks/scan_flush.py --level part \
	  --netlist $(CHECK_PART_NETLIST) --out $(CHECK_BUILD)/scan_part --timeout $(CHECK_TIMEOUT))

check-scan-top: $(CHECK_VIEW_FILES)
	$(call check_run,check-scan-top,$(CHECK_PYTHON) checks/scan_flush.py --level top \
	  --netlist $(CHECK_TOP_NETLIST) --part-netlist $(CHECK_PART_NETLIST) --out $(CHECK_BUILD)/scan_top \
	  --timeout $(CHECK_TIMEOUT))

# 2 four-state reset, RTL and netlist
check-xreset-part: $(CHECK_VIEW_FILES)
	$(call check_run,check-xreset-part,$(CHECK_PYTHON) checks/xreset.py --level part --release '$(CHECK_RELEASE)' \
	  --out $(CHECK_BUILD)/xreset_part_rtl --timeout $(CHECK_TIMEOUT); first=$$?; \
	  $(CHECK_PYTHON) checks/xreset.py --level part --netlist $(CHECK_PART_NETLIST) \
	  --out $(CHECK_BUILD)/xreset_part_netlist --timeout $(CHECK_TIMEOUT) && exit $$first)

check-xreset-top: $(CHECK_VIEW_FILES)
	$(call check_run,check-xreset-top,$(CHECK_PYTHON) checks/xreset.py --level top --release '$(CHECK_RELEASE)' \
	  --out $(CHECK_BUILD)/xreset_top_rtl --timeout $(CHECK_TIMEOUT); first=$$?; \
	  $(CHECK_PYTHON) checks/xreset.py --level top --release '$(CHECK_RELEASE)' --netlist $(CHECK_TOP_NETLIST) \
	  --part-netlist $(CHECK_PART_NETLIST) --out $(CHECK_BUILD)/xreset_top_netlist --timeout $(CHECK_TIMEOUT) \
	  && exit $$first)

# 3 flat setup and hold, 4 clock tree slew and skew, 7 derates, all read in sta
check-flat-timing: $(CHECK_FLAT_FILES)
	$(call check_run,check-flat-timing,$(CHECK_PYTHON) checks/flat_sta.py --check timing $(CHECK_FLAT_INPUTS) \
	  --clocks $(CHECK_CLOCKS) --corners "slow fast" --out $(CHECK_BUILD)/flat_timing)

check-clock-tree: $(CHECK_FLAT_FILES)
	$(call check_run,check-clock-tree,$(CHECK_PYTHON) checks/flat_sta.py --check clock $(CHECK_FLAT_INPUTS) \
	  --corners "slow fast" --max-slew 0.6 --max-skew 0.8 --out $(CHECK_BUILD)/clock_tree)

check-derates: $(CHECK_FLAT_FILES)
	$(call check_run,check-derates,$(CHECK_PYTHON) checks/flat_sta.py --check derates $(CHECK_FLAT_INPUTS) \
	  --corners "$(CHECK_CORNERS)" --spec doc/specification.rst --out $(CHECK_BUILD)/derates)

# 5 TopMetal2 spacing on the top's layout
check-tm2:
	$(call check_run,check-tm2,$(CHECK_KLAYOUT_PYTHON) checks/tm2_spacing.py --layout $(CHECK_TOP_LAYOUT) \
	  --width 5 --space 5 --run 50 --out $(CHECK_BUILD)/tm2 --timeout $(CHECK_TIMEOUT))

# 6 clock routing rule at both levels
check-clock-rule:
	$(call check_run,check-clock-rule,timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -python -exit \
	  checks/clock_routing.py --odb $(CHECK_PART_ODB) --clocks '$(CHECK_PART_CLOCKS)'; first=$$?; \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -python -exit \
	  checks/clock_routing.py --odb $(CHECK_TOP_ODB) --clocks '$(CHECK_TOP_CLOCKS)' && exit $$first)

# 8 static drop against the levels' shares
check-ir-share:
	$(call check_run,check-ir-share,$(CHECK_PYTHON) checks/ir_share.py --part-report $(CHECK_PART_REPORT) \
	  --part-config $(CHECK_PART_CONFIG) --top-config $(CHECK_TOP_CONFIG) \
	  --top-report $(CHECK_TOP_REPORT) --part-share 1.2 --top-share 0.8 --total 2.0)

# 9 strict antenna ratios in both levels' GDS, run side by side
CHECK_ANTENNA_THREADS ?= 2
CHECK_ANTENNA = $(CHECK_KLAYOUT_PYTHON) checks/antenna_strict.py --threads $(CHECK_ANTENNA_THREADS) \
  --allowance 220 --timeout $(CHECK_TIMEOUT)

check-antenna:
	$(call check_run,check-antenna,mkdir -p $(CHECK_BUILD)/antenna_part $(CHECK_BUILD)/antenna_top; \
	  $(CHECK_ANTENNA) --gds $(CHECK_PART_GDS) --top fex_part --out $(CHECK_BUILD)/antenna_part \
	  > $(CHECK_BUILD)/antenna_part/check.log 2>&1 & part=$$!; \
	  $(CHECK_ANTENNA) --gds $(CHECK_TOP_GDS) --top fex_top --out $(CHECK_BUILD)/antenna_top \
	  > $(CHECK_BUILD)/antenna_top/check.log 2>&1; top=$$?; wait $$part; part=$$?; \
	  cat $(CHECK_BUILD)/antenna_part/check.log $(CHECK_BUILD)/antenna_top/check.log; \
	  [ $$part -eq 0 ] && [ $$top -eq 0 ])

# 10 spare-cell islands at both levels: contents, ties, clocks, tie wires and reach
check-spares:
	$(call check_run,check-spares,timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -python -exit \
	  checks/spares.py --odb $(CHECK_PART_ODB) --clocks '$(CHECK_PART_CLOCKS)' --reach 200; first=$$?; \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -python -exit \
	  checks/spares.py --odb $(CHECK_TOP_ODB) --clocks '$(CHECK_TOP_CLOCKS)' --reach 200 && exit $$first)

# 11 shared tie cells at both levels: fanout, reach, and no tie net leaving its level
check-ties:
	$(call check_run,check-ties,timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -python -exit \
	  flow/ties.py check --odb $(CHECK_PART_ODB); first=$$?; \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -python -exit \
	  flow/ties.py check --partition fex_part --odb $(CHECK_TOP_ODB) && exit $$first)

checks-all: check-scan-part check-scan-top check-xreset-part check-xreset-top check-flat-timing \
  check-clock-tree check-tm2 check-clock-rule check-derates check-ir-share check-antenna check-em-grid \
  check-exceptions check-spares check-ties
