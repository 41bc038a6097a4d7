# partition ports: full derandomizer and malformed register requests
.PHONY: ci-partition

ci-partition:
	sh tests/partition/run.sh $(BUILD)/tests/partition rtl
