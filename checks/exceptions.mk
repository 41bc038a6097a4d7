.PHONY: check-exceptions

# endpoints under the top's timing exceptions, on its netlist with the partitions' timing views;
# they do not depend on the corner, so one corner is read
CHECK_EXCEPTIONS_CORNER ?= slow
CHECK_EXCEPTIONS_VIEWS ?= $(or $(TOP_PART_VIEWS),$(or $(BUILD),build)/fex_part/views)
CHECK_EXCEPTIONS_PART_LIB ?= $(CHECK_EXCEPTIONS_VIEWS)/fex_part_$(CHECK_EXCEPTIONS_CORNER).lib
CHECK_EXCEPTIONS_EXCERPT ?= $(CHECK_BUILD)/excepted_endpoints/excerpt.rst

# A paragraph on the inputs for the excerpt, such as the release of the constraints. It reaches the
# check through the environment because rst text holds backquotes and commas.
CHECK_EXCEPTIONS_NOTE ?=
export CHECK_EXCEPTIONS_NOTE

check-exceptions: $(CHECK_VIEW_FILES)
	$(call check_run,check-exceptions,$(CHECK_PYTHON) checks/excepted_endpoints.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --liberty '$(CHECK_LIBERTY_$(CHECK_EXCEPTIONS_CORNER)) $(CHECK_EXCEPTIONS_PART_LIB)' \
	  --corner $(CHECK_EXCEPTIONS_CORNER) --sdc-func $(CHECK_TOP_SDC_FUNC) --sdc-shift $(CHECK_TOP_SDC_SHIFT) \
	  --design designs/fex_top.json --out $(CHECK_BUILD)/excepted_endpoints --excerpt $(CHECK_EXCEPTIONS_EXCERPT) \
	  --note "$$CHECK_EXCEPTIONS_NOTE" --timeout $(CHECK_TIMEOUT))
