# ----------------------------------------------------------------------------
# formal.mk
# Sequencer property proof and its bad-input run
# ----------------------------------------------------------------------------

BUILD        ?= build
FORMAL_SBY   := tests/formal/rdec_sequencer.sby
FORMAL_OUT   ?= $(BUILD)/formal
FORMAL_TASK  ?= prove
FORMAL_BAD   := $(FORMAL_OUT)/bad

FORMAL_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: formal formal-fail

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Passes only when sby ends in PASS with every property proved, so a failed,
# undecided or timed-out proof fails
formal:
	@command -v sby > /dev/null || { echo "formal: FAIL sby is not installed"; exit 1; }
	@mkdir -p $(FORMAL_OUT)
	@work=$(FORMAL_OUT)/$(FORMAL_TASK); \
	start=$$(date +%s); \
	sby -f -j 1 -d $$work $(FORMAL_SBY) $(FORMAL_TASK) > $$work.log 2>&1; \
	rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	sby --status $$work 2>/dev/null | grep -E '^[^ ]+ [A-Z]+$$' > $$work.properties; \
	total=$$(wc -l < $$work.properties); \
	proved=$$(grep -c ' PASS$$' $$work.properties); \
	names=$$(sed -n 's/^[^.]*\.\([^ ]*\) PASS$$/\1/p' $$work.properties | tr '\n' ' '); \
	if [ $$rc -eq 0 ] && [ "$$status" = PASS ] && [ $$total -gt 0 ] && [ $$proved -eq $$total ]; then \
	  echo "formal: PASS $$proved of $$total properties proved ($${names}by abc pdr, $$seconds s)"; \
	else \
	  echo "formal: FAIL sby $${status:-ERROR}, $$proved of $$total properties proved ($$seconds s, $$work.log)"; \
	  grep -o 'failed assertion [^ ]*' $$work.log | sort -u | sed 's/^/  /'; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bad input: a quiet time one cycle longer than the design gives
# ----------------------------------------------------------------------------

# Passes only when the proof above fails with a counterexample to reset_quiet
formal-fail:
	@rm -rf $(FORMAL_BAD)
	@mkdir -p $(FORMAL_BAD)
	@if $(MAKE) --no-print-directory -f $(FORMAL_MAKEFILE) formal \
	  FORMAL_TASK=wrong_bound FORMAL_OUT=$(FORMAL_BAD) > $(FORMAL_BAD)/formal.log 2>&1; then \
	  echo "formal-fail: FAIL the proof passed a wrong bound"; exit 1; \
	fi
	@grep -h -e '^formal: FAIL' -e 'failed assertion' $(FORMAL_BAD)/formal.log | sed 's/^/  /'
	@grep -qs 'failed assertion .*\.reset_quiet ' $(FORMAL_BAD)/wrong_bound.log || \
	  { echo "formal-fail: FAIL no counterexample to reset_quiet in $(FORMAL_BAD)/wrong_bound.log"; exit 1; }
	@echo "formal-fail: PASS the proof failed on a wrong bound"
