# MUTANT PROOFS
# Three survivors of sign-off's mutant draw are proved to change no output:
# the top's 12 (BIST start) and 14 (held decision bit) and the block's 99
# (drop_pending). Each miter rests on a rule for its module's inputs, and each
# rule is proved by a job of its own. The mutated copies are written from rtl/
# into the build folder for every run.
BUILD ?= build

FORMAL         := $(BUILD)/formal
FORMAL_MUTANTS := $(abspath $(FORMAL))/mutants
FORMAL_JOBS    := $(abspath $(FORMAL))/jobs
FORMAL_TIMEOUT ?= 3600
FORMAL_COPIES  := mbist_start decision_hold drop_pending odd_writes

# file:task of every proof
MUTANT_PROOFS := mbist_miter:proof bist_start: flush_miter:proof flush_hold:proof \
                 decision_order:proof decision_miter:proof

# file:task:assertion that must fail in each negative control
MUTANT_FAULTS := mbist_miter:no_start_rule:outputs_equal \
                 flush_miter:no_flush_rule:outputs_equal \
                 flush_hold:no_test_rule:flush_never_falls \
                 decision_order:odd_writes:eighteen_at_done \
                 decision_order:odd_writes_copy:even_at_copy \
                 decision_miter:no_order_rule:serializer_same \
                 decision_miter:no_scan_rule:decision_647

# $(call formal_job,file,task,work folder), writes the status word and the wall time
# to the folder's .result. The job's files are named from formal/.
define formal_job
	start=$$(date +%s); \
	(cd formal && MUTANT_DIR=$(FORMAL_MUTANTS) timeout $(FORMAL_TIMEOUT) sby -f -d $(3) $(1).sby $(2)) \
	  > $(3).log 2>&1; \
	word=$$(cut -d ' ' -f 1 $(3)/status 2>/dev/null); \
	echo "$${word:-ERROR} $$(( $$(date +%s) - start ))" > $(3).result
endef

.PHONY: mutant-copies mutant-proofs mutant-proofs-fault
mutant-copies:
	@command -v sby > /dev/null || { echo "sby not found"; exit 1; }
	@rm -rf $(FORMAL_MUTANTS); mkdir -p $(FORMAL_MUTANTS) $(FORMAL_JOBS)
	@for copy in $(FORMAL_COPIES); do \
	  python3 scripts/mutant_copy.py $$copy --out $(FORMAL_MUTANTS)/$$copy > /dev/null || exit 1; \
	done

mutant-proofs: mutant-copies
	@status=0; \
	for job in $(MUTANT_PROOFS); do \
	  file=$${job%%:*}; task=$${job#*:}; dir=$(FORMAL_JOBS)/$$file$${task:+_$$task}; \
	  $(call formal_job,$$file,$$task,$$dir); \
	  read word seconds < $$dir.result; \
	  printf '%-5s %-15s %-8s %5s s\n' "$$word" $$file "$${task:--}" $$seconds; \
	  if [ "$$word" != PASS ]; then status=1; tail -n 5 $$dir.log; fi; \
	done; \
	exit $$status

mutant-proofs-fault: mutant-copies
	@status=0; \
	for job in $(MUTANT_FAULTS); do \
	  file=$${job%%:*}; rest=$${job#*:}; task=$${rest%%:*}; assertion=$${rest#*:}; dir=$(FORMAL_JOBS)/$$file\_$$task; \
	  $(call formal_job,$$file,$$task,$$dir); \
	  read word seconds < $$dir.result; \
	  if [ "$$word" = FAIL ] && grep -q "failed assertion .*\.$$assertion " $$dir.log; then \
	    step=$$(sed -n "s/.*failed assertion .*\.$$assertion .* step \([0-9]*\).*/\1/p" $$dir.log | head -n 1); \
	    printf 'PASS  %-15s %-16s fails at %s, step %s (%s s)\n' $$file $$task $$assertion $$step $$seconds; \
	  else \
	    printf 'FAIL  %-15s %-16s ended %s, not a failure of %s\n' $$file $$task "$$word" $$assertion; \
	    status=1; tail -n 5 $$dir.log; \
	  fi; \
	done; \
	exit $$status
