# ---------------------------------------------------------------------------
# Makefile : Murphi models of the flow table and migration
# ---------------------------------------------------------------------------

RUMUR  ?= rumur
CC     ?= gcc
CFLAGS := -std=gnu11 -O2 -mcx16
LIMIT  ?= 300
BUILD  ?= ../build/model

MODELS  := migration flow_pipe
PLANTED := migration:1 migration:2 migration:3 \
           flow_pipe:1 flow_pipe:2 flow_pipe:3 flow_pipe:4 flow_pipe:5 flow_pipe:6 \
           flow_pipe:7 flow_pipe:8 flow_pipe:9 flow_pipe:10 flow_pipe:11 flow_pipe:12

.PHONY: model planted clean

# Every model must finish within LIMIT seconds and report no error
model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --deadlock-detection off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -h "states, .* rules fired" $(BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*/$*: /"; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$*: not finished within $(LIMIT) s"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; }; \
	[ $$status -eq 0 ] || exit 1; \
	touch $@

# Every planted fault must be caught with an error trace
planted:
	@mkdir -p $(BUILD)/planted
	@failed=0; \
	for item in $(PLANTED); do \
	  model=$${item%%:*}; bug=$${item##*:}; stem=$(BUILD)/planted/$$model-$$bug; \
	  sed 's/^\(  BUG *\): 0;/\1: '$$bug';/' $$model.m > $$stem.m; \
	  grep -q "BUG *: $$bug;" $$stem.m || { echo "$$model bug $$bug: constant not set"; failed=1; continue; }; \
	  $(RUMUR) --quiet --deadlock-detection off --output $$stem.c $$stem.m || { failed=1; continue; }; \
	  $(CC) $(CFLAGS) -o $$stem.bin $$stem.c -lpthread || { failed=1; continue; }; \
	  timeout $(LIMIT) $$stem.bin > $$stem.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "[1-9][0-9]* error(s) found" $$stem.log; then \
	    echo "$$model bug $$bug: caught ($$(awk '/violated/ {print; exit} f && NF {print; exit} /error trace for/ {f = 1}' $$stem.log | sed 's/^[[:space:]]*//'))"; \
	  else \
	    echo "$$model bug $$bug: NOT caught (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
