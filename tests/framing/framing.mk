# link framing at the top's ports: pace behind a backlog, frames open at a core reset, trailer marker
.PHONY: ci-framing

ci-framing:
	sh tests/framing/run.sh $(BUILD)/tests/framing rtl
