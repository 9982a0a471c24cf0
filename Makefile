# ---------------------------------------------------------------------------
# Makefile : test, model, synthesis and release targets
# ---------------------------------------------------------------------------

BUILD      ?= build
PYTHON     ?= python3
export PYTHONPATH := $(CURDIR)/sw
export TMPDIR ?= /tmp

RTL_SHELL  := $(sort $(wildcard rtl/shell/*.v))
RTL_CORE   := $(sort $(wildcard rtl/core/*.v))
RTL_TOP    := rtl/top/dyer_top.v
RTL        := $(RTL_TOP) $(RTL_SHELL) $(RTL_CORE)

.PHONY: test lint pytest unit top synth pack model release clean

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
test: lint pytest unit top pack
	@echo "make test: all stages passed"

lint:
	flow/lint.sh

pytest:
	$(PYTHON) -m pytest -q tests/unit

unit:
	flow/unit.sh

top:
	tb/top/run.sh --ci

synth:
	flow/synth.sh inline
	flow/synth.sh sensor

pack:
	flow/ci_build.sh

# ---------------------------------------------------------------------------
# outside CI
# ---------------------------------------------------------------------------
model:
	$(MAKE) -C formal

release:
	flow/release.sh

clean:
	rm -rf $(BUILD)/ci $(BUILD)/release
