# DROPS and MERGE_DROPS at their limit, on the patched copy of the RTL; needs flow/eco.mk first
.PHONY: ci-saturation

ci-saturation: $(ECO_DIR)/rtl.done
	sh tests/saturation/run.sh $(BUILD)/tests/saturation $(ECO_RTL_DIR)
