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

.PHONY: test lint pytest unit top synth pack faults model rate smoke layout release coverage fourstate lock clean

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
# Every stage runs side by side, each into its own log, printed in order.
CI_STAGES  := images lint pytest unit top faults
test:
	@rm -rf $(BUILD)/ci/stages; mkdir -p $(BUILD)/ci/stages
	@for stage in $(CI_STAGES); do \
	    ( start=$$(date +%s); \
	      if [ $$stage = images ]; then flow/ci_build.sh; else $(MAKE) --no-print-directory $$stage; fi \
	          > $(BUILD)/ci/stages/$$stage.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - start ))" > $(BUILD)/ci/stages/$$stage.status ) & \
	done; wait; \
	status=0; \
	for stage in $(CI_STAGES); do \
	    echo "=== $$stage"; \
	    cat $(BUILD)/ci/stages/$$stage.log; \
	    read code seconds < $(BUILD)/ci/stages/$$stage.status || { code=1; seconds=0; }; \
	    if [ "$$code" = 0 ]; then echo "=== $$stage: pass, $$seconds s"; \
	    else echo "=== $$stage: FAIL, $$seconds s"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "make test: all stages passed"; else echo "make test: FAILED"; fi; \
	exit $$status

lint:
	flow/lint.sh

pytest:
	$(PYTHON) -m pytest -q -n 4 tests/unit

unit:
	flow/unit.sh

top:
	tb/top/run.sh --ci

synth:
	flow/synth.sh shell
	flow/synth.sh inline
	flow/synth.sh sensor

pack:
	flow/ci_build.sh

faults:
	$(PYTHON) flow/mutate.py run

# ---------------------------------------------------------------------------
# outside CI
# ---------------------------------------------------------------------------
model:
	$(MAKE) -C formal model

# RATE_ARGS passes run labels and options, e.g. RATE_ARGS="--duration-us 500 min_inline"
RATE_ARGS  ?=
rate:
	$(PYTHON) tb/rate/rate_run.py --build-dir $(BUILD)/rate $(RATE_ARGS)

# tiny_rules on the synthesized core of each image, about half an hour on three cores
smoke:
	DYER_JOBS=3 flow/netlist_smoke.sh tiny_rules inline
	DYER_JOBS=3 flow/netlist_smoke.sh tiny_rules sensor

# both images placed and routed freely on SEED, with bitstreams and the host bridge budget
SEED       ?= $(shell cat flow/seed)
layout:
	flow/layout.sh $(BUILD)/layout $(SEED)

release:
	flow/release.sh

coverage:
	$(PYTHON) tb/top/coverage.py

fourstate:
	flow/fourstate.sh

# rebuilds constraints/shell_lock.txt whenever the shell changes
lock:
	flow/lock.sh

clean:
	rm -rf $(BUILD)/ci $(BUILD)/release $(BUILD)/lock
