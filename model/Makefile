BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

ifneq ($(MAKECMDGOALS),clean)
ifeq ($(shell command -v $(RUMUR)),)
$(error $(RUMUR) not found, install the Debian package rumur)
endif
endif

# each variant drops one neighbour rule, forward, mark, stall or join and must fail
messages_variants := \
  rename_resumes_early \
  rename_never_holds \
  rob_flushes_early \
  rob_names_next_id \
  late_result_after_flush \
  retire_out_of_order \
  retire_before_result \
  squash_after_reuse

pipeline_variants := \
  no_forward_same_edge \
  no_forward_next_edge \
  no_mark_entries \
  no_mark_retiring \
  no_mark_fill \
  no_mark_lookups \
  no_mark_lookup_read \
  no_mark_updates \
  no_mark_update_read \
  no_mark_update_write \
  no_same_bank_bubble \
  no_forward_result \
  no_join_clear

rename_resumes_early := s/RENAME_HOLD : 2;/RENAME_HOLD : 1;/
rename_never_holds := s/RENAME_HOLD : 2;/RENAME_HOLD : 0;/
rob_flushes_early := s/ROB_WAITS : true;/ROB_WAITS : false;/
rob_names_next_id := s/ROB_NAMES_TRACKED : true;/ROB_NAMES_TRACKED : false;/
late_result_after_flush := s/LSU_DROPS_FLUSHED : true;/LSU_DROPS_FLUSHED : false;/
retire_out_of_order := s/ROB_RETIRES_IN_ORDER : true;/ROB_RETIRES_IN_ORDER : false;/
retire_before_result := s/ROB_RETIRES_AFTER_RESULT : true;/ROB_RETIRES_AFTER_RESULT : false;/
squash_after_reuse := s/SQUASH_BEFORE_REUSE : true;/SQUASH_BEFORE_REUSE : false;/

no_forward_same_edge := s/FORWARD_SAME_EDGE : true;/FORWARD_SAME_EDGE : false;/
no_forward_next_edge := s/FORWARD_NEXT_EDGE : true;/FORWARD_NEXT_EDGE : false;/
no_mark_entries := s/MARK_ENTRIES : true;/MARK_ENTRIES : false;/
no_mark_retiring := s/MARK_RETIRING : true;/MARK_RETIRING : false;/
no_mark_fill := s/MARK_FILL : true;/MARK_FILL : false;/
no_mark_lookups := s/MARK_LOOKUPS : true;/MARK_LOOKUPS : false;/
no_mark_lookup_read := s/MARK_LOOKUP_READ : true;/MARK_LOOKUP_READ : false;/
no_mark_updates := s/MARK_UPDATES : true;/MARK_UPDATES : false;/
no_mark_update_read := s/MARK_UPDATE_READ : true;/MARK_UPDATE_READ : false;/
no_mark_update_write := s/MARK_UPDATE_WRITE : true;/MARK_UPDATE_WRITE : false;/
no_same_bank_bubble := s/SAME_BANK_BUBBLE : true;/SAME_BANK_BUBBLE : false;/
no_forward_result := s/FORWARD_RESULT : true;/FORWARD_RESULT : false;/
no_join_clear := s/JOIN_CLEAR : true;/JOIN_CLEAR : false;/

models := tracking_messages tracking_pipeline
variants := \
  $(addprefix tracking_messages-,$(messages_variants)) \
  $(addprefix tracking_pipeline-,$(pipeline_variants))

.PHONY: all check variants summary clean
.SECONDARY:

all: check variants summary

check: $(models:%=$(BUILD)/%.pass)

variants: $(variants:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

# variants run on one thread, so the trace is the shortest and repeatable
.SECONDEXPANSION:
$(BUILD)/%.m: $$(firstword $$(subst -, ,$$*)).m | $(BUILD)
	sed '$($(lastword $(subst -, ,$*)))' $< > $@

$(BUILD)/%-variant.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads 1 --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.run
	$< > $(BUILD)/$*.log 2>&1 || { grep -A2 'error trace' $(BUILD)/$*.log; exit 1; }
	touch $@

$(BUILD)/%.fail: $(BUILD)/%-variant.run
	if $< > $(BUILD)/$*.log 2>&1; then echo '$*: no counterexample'; exit 1; fi
	grep -A2 'error trace' $(BUILD)/$*.log | sed -n '3{s/^\s*//;s/^Assertion failed: [^ ]* //;s/^/$*: /;p}' > $@

summary:
	@for name in $(models); do \
	  printf '%s: ' $$name; grep 'states,' $(BUILD)/$$name.log | tr -s ' \t' ' '; \
	done
	@cat $(variants:%=$(BUILD)/%.fail)

clean:
	rm -rf $(BUILD)
