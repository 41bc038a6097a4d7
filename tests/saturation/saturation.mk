# DROPS and MERGE_DROPS at their limit
.PHONY: ci-saturation

ci-saturation:
	sh tests/saturation/run.sh $(BUILD)/tests/saturation rtl
