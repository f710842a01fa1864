RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

MODELS := link_credit alloc_starve alloc_starve_hol1 alloc_general

# VARIANTS
# Each variant is the model file with some constants changed. The count of
# changed lines is checked, so a renamed constant cannot silently pass.
link_credit_SRC := link_credit.m
link_credit_SED := -e ''
link_credit_LINES := 0

STARVE := -e 's/^  NIN: 2;/  NIN: 3;/' \
         -e 's/^  RING: 2;/  RING: 1;/' \
         -e 's/^  SINGLE_CHANNEL: false;/  SINGLE_CHANNEL: true;/' \
         -e 's/^  BACKLOG: false;/  BACKLOG: true;/' \
         -e 's/^  DROPS: true;/  DROPS: false;/' \
         -e 's/^  LIMIT_WRITES: true;/  LIMIT_WRITES: false;/'

alloc_starve_SRC := alloc_pipeline.m
alloc_starve_SED := $(STARVE)
alloc_starve_LINES := 6

alloc_starve_hol1_SRC := alloc_pipeline.m
alloc_starve_hol1_SED := $(STARVE) -e 's/^  HOL_DEPTH: 2;/  HOL_DEPTH: 1;/'
alloc_starve_hol1_LINES := 7

# The full state space of two open inputs does not finish in the time limit,
# so this run stops at a depth of 11 edges.
alloc_general_SRC := alloc_pipeline.m
alloc_general_SED := -e 's/^  RING: 2;/  RING: 1;/' \
                     -e 's/^  CAP_OUT: 2;/  CAP_OUT: 1;/' \
                     -e 's/^  DROPS: true;/  DROPS: false;/' \
                     -e 's/^  LIMIT_WRITES: true;/  LIMIT_WRITES: false;/'
alloc_general_LINES := 4
alloc_general_FLAGS := --bound 11

# RUNS
.SECONDEXPANSION:
.SECONDARY:
.PHONY: model clean
model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.m: $$($$*_SRC) Makefile
	@mkdir -p $(BUILD)
	sed $($*_SED) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $($*_LINES)

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, and a time-out fails the run too.
$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	cd $(BUILD) && timeout $(TIME_LIMIT) ./$* > $*.log 2>&1 || { tail -n 40 $*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | tee $@

clean:
	rm -rf $(BUILD)
