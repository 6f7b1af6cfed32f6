BUILD ?= ../build/murphi
THREADS ?= 4
TIMEOUT ?= 300

.PHONY: all window pipeline bad

all: window pipeline

# RUNS
# A run passes only on a clean exit that reports no error. The time-out exits
# with 124 and counts as a failure.
window pipeline: %: $(BUILD)/%
	@timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	echo "$@:" $$(grep -E 'No error found|error\(s\) found|rules fired in' $(BUILD)/$@.log | tr -s ' \t' ' '); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: FAILED (exit $$status), see $(BUILD)/$@.log"; exit 1; \
	fi

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	rumur -q --deadlock-detection stuck --threads $(THREADS) $< -o $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# PLANTED FAULTS
# Each case turns one fix off and must fail with the given message. They run
# on BAD_THREADS threads, because the liveness faults explore the whole model.
BAD_THREADS ?= 2
export BAD_THREADS

bad:
	@mkdir -p $(BUILD)/bad && rm -f $(BUILD)/bad/missed && touch $(BUILD)/bad/missed
	-./expect_fail.sh $(BUILD) window FIX_WINDOW_HOLD "PDU freed before the DU had it"
	-./expect_fail.sh $(BUILD) window FIX_STALL_RESEND "deadlock"
	-./expect_fail.sh $(BUILD) window FIX_STALE_H 'liveness property "bearer can always finish" violated'
	-./expect_fail.sh $(BUILD) window FIX_COUNT_REASSIGN 'invariant "window cap" failed'
	-./expect_fail.sh $(BUILD) window FIX_CAP_FROM_CONFIRMED "report h mapped to the wrong COUNT"
	-./expect_fail.sh $(BUILD) window FIX_AM_DROP_CONFIRMED "resend of a COUNT the DU confirmed"
	-./expect_fail.sh $(BUILD) pipeline FIX_RING_FROM_WALKED "ring entry overwritten before the walker read it"
	-./expect_fail.sh $(BUILD) pipeline FIX_TICKETS_PER_DU "deadlock"
	-./expect_fail.sh $(BUILD) pipeline FIX_RESERVES_FIRST 'invariant "ring pointers in order" failed'
	-./expect_fail.sh $(BUILD) pipeline FIX_REPORT_WAITS_FOR_COMMIT "trim walker read an unwritten ring entry"
	-./expect_fail.sh $(BUILD) pipeline FIX_RESEND_COMMITTED "resend read an unwritten ring entry"
	-./expect_fail.sh $(BUILD) window FIX_DISCARD_REFUSAL 'invariant "window cap" failed'
	-./expect_fail.sh $(BUILD) window FIX_ROLL_BACK 'invariant "refusal that no report can lift" failed'
	-./expect_fail.sh $(BUILD) window FIX_NOPDU_RECORD "run history maps an NR-U SN to the wrong COUNT"
	-./expect_fail.sh $(BUILD) pipeline FIX_DISCARD_STOPS_AT_COMMITTED "discard step read an unwritten ring entry"
	-./expect_fail.sh $(BUILD) pipeline FIX_DISCARD_TICKETS "slot reused while a read is outstanding"
	-./expect_fail.sh $(BUILD) pipeline FIX_NO_RESEND_IN_STEP "resend read an unwritten ring entry"
	@test -r equivalent.txt || { echo "bad: equivalent.txt is missing"; exit 1; }; \
	cut -f1 equivalent.txt | sort > $(BUILD)/bad/listed; sort -u $(BUILD)/bad/missed > $(BUILD)/bad/found; \
	if cmp -s $(BUILD)/bad/listed $(BUILD)/bad/found; then \
	  echo "bad: every planted fault fails as expected but those listed in equivalent.txt:" $$(cat $(BUILD)/bad/found); \
	else \
	  echo "bad: FAILED, not failing as expected:" $$(cat $(BUILD)/bad/found) "; listed:" $$(cat $(BUILD)/bad/listed); exit 1; \
	fi
