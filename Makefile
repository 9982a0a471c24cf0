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

.PHONY: test lint pytest unit top synth pack faults model rate smoke release coverage fourstate lock clean

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
# The image build runs beside the simulations, because place and route takes one core.
test:
	@mkdir -p $(BUILD)/ci
	@flow/ci_build.sh > $(BUILD)/ci/build.log 2>&1 & echo $$! > $(BUILD)/ci/build.pid
	@status=0; \
	for stage in lint pytest unit top faults; do \
	    echo "=== $$stage"; \
	    $(MAKE) --no-print-directory $$stage || status=1; \
	done; \
	echo "=== images"; \
	wait_for=$$(cat $(BUILD)/ci/build.pid); \
	while kill -0 $$wait_for 2>/dev/null; do sleep 5; done; \
	cat $(BUILD)/ci/build.log; \
	grep -q "^bitstream sensor" $(BUILD)/ci/build.log || status=1; \
	if [ $$status -eq 0 ]; then echo "make test: all stages passed"; else echo "make test: FAILED"; fi; \
	exit $$status

lint:
	flow/lint.sh

pytest:
	$(PYTHON) -m pytest -q tests/unit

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
