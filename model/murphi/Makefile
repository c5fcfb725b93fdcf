ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOURCE := $(ROOT)/model/murphi
BUILD := $(ROOT)/build/model

RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

# Each run names its model and the constant that it changes
PASS_RUNS := spill_protocol window_pipeline window_pipeline_banks2
FAIL_RUNS := slot_rule_refill slot_rule_eviction eviction_rule hold_rule skid_rule

spill_protocol.model := spill_protocol
spill_protocol.const := none

window_pipeline.model := window_pipeline
window_pipeline.const := none

window_pipeline_banks2.model := window_pipeline
window_pipeline_banks2.const := BANKS: 2

slot_rule_refill.model := spill_protocol
slot_rule_refill.const := SLOT_RULE: 1
slot_rule_refill.expect := drain takes a cache slot that a reader holds

slot_rule_eviction.model := spill_protocol
slot_rule_eviction.const := SLOT_RULE: 2
slot_rule_eviction.expect := invariant "one live copy of a frame in the lookup" failed

eviction_rule.model := spill_protocol
eviction_rule.const := EVICTION_RULE: 1
eviction_rule.expect := invariant "no eviction write once nothing is spilled" failed

hold_rule.model := window_pipeline
hold_rule.const := HOLD_RULE: 1
hold_rule.expect := read returns a value other than the last write-back before it

skid_rule.model := window_pipeline
skid_rule.const := SKID_RULE: 1
skid_rule.expect := read returns a value other than the last write-back before it

.NOTPARALLEL:
.PHONY: all clean
.SECONDARY:

all: $(PASS_RUNS:%=$(BUILD)/%.pass) $(FAIL_RUNS:%=$(BUILD)/%.fail)
	@cat $(BUILD)/summary/*.txt

# MODEL VARIANTS
# The constant is rewritten in a copy, and the copy must show the new value.
$(BUILD)/%.m: $(SOURCE)/spill_protocol.m $(SOURCE)/window_pipeline.m
	@mkdir -p $(BUILD)/summary
	@source=$(SOURCE)/$($*.model).m; const='$($*.const)'; \
	if [ "$$const" = none ]; then cp $$source $@; else \
	  name=$${const%%:*}; \
	  sed "s/^  $$name: [0-9a-z]*;/  $$const;/" $$source > $@; \
	  grep -q "^  $$const;" $@ || { echo "$*: constant $$name not found in $$source"; rm -f $@; exit 1; }; \
	fi

# Counterexample runs use one thread, so the trace is the shortest one.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(if $(filter $*,$(FAIL_RUNS)),1,2) $< --output $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# PASSING RUNS
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "running $* (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tail -1 | sed 's/^\s*//; s/ in [0-9]*s\.$$//'); \
	if [ $$status -eq 124 ]; then verdict="FAIL ran past $(TIME_LIMIT) s"; \
	elif [ $$status -ne 0 ]; then verdict="FAIL exit $$status: $$(grep -A2 'error trace for\|violated\|not hit' $(BUILD)/$*.log | grep -v '^--' | tr -s '\t\n' '  ' | cut -c1-200)"; \
	elif ! grep -q 'No error found' $(BUILD)/$*.log || [ -z "$$states" ]; then verdict="FAIL no verdict in the log"; \
	else verdict=PASS; fi; \
	echo "$* $$verdict: $$states, $$seconds s wall" | tee $(BUILD)/summary/$*.txt; \
	[ "$$verdict" = PASS ] && touch $@

# COUNTEREXAMPLE RUNS
# Pass only when the verifier stops with exactly one error, and it is the expected one.
$(BUILD)/%.fail: $(BUILD)/%.verifier
	@rm -f $@
	@echo "running $* (old rule, limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tail -1 | sed 's/^\s*//; s/ in [0-9]*s\.$$//'); \
	found=$$(grep -A2 'error trace for the error' $(BUILD)/$*.log | sed -n 3p | sed 's/^\s*//'); \
	if [ $$status -ne 1 ]; then verdict="FAIL exit $$status, no counterexample"; \
	elif ! grep -q '^\s*1 error(s) found' $(BUILD)/$*.log; then verdict="FAIL no error count in the log"; \
	elif ! echo "$$found" | grep -qF '$($*.expect)'; then verdict="FAIL wrong error: $$found"; \
	else verdict="COUNTEREXAMPLE as expected ($$found)"; fi; \
	steps=$$(grep -cE '^Rule .* fired\.$$' $(BUILD)/$*.log); \
	echo "$* $$verdict: $$steps rules after the start state, $$states, $$seconds s wall" | tee $(BUILD)/summary/$*.txt; \
	case "$$verdict" in COUNTEREXAMPLE*) touch $@;; *) exit 1;; esac

clean:
	rm -rf $(BUILD)/summary
	rm -f $(foreach run,$(PASS_RUNS) $(FAIL_RUNS),$(addprefix $(BUILD)/$(run),.m .c .verifier .log .pass .fail))
