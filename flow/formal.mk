# Formal proofs that surviving mutants are equivalent, outside CI

FORMAL_DIR := build/formal/mutants
FORMAL_SOURCES := $(FORMAL_DIR)/source
FORMAL_TIMEOUT ?= 1800

# proof:task:expected status. A proof must pass and its control must fail. The
# link monitor's mutant is not equivalent, and its run must find the trace.
FORMAL_RUNS := merge:prove:PASS merge:control:FAIL waiting:prove:PASS waiting:control:FAIL \
	reorder:prove:PASS reorder:control:FAIL monitor:differ:FAIL

.PHONY: formal-mutants
formal-mutants:
	@mkdir -p $(FORMAL_SOURCES)
	@for name in merge_106 merge_control reorder_108 reorder_control monitor_97; do \
		python3 formal/mutants/make_mutant.py $$name $(FORMAL_SOURCES)/$$name.sv || exit 1; \
	done
	@python3 formal/mutants/make_mutant.py waiting_control $(FORMAL_SOURCES)/waiting_control.sv --suffix ""
	@failed=0; \
	for run in $(FORMAL_RUNS); do \
		proof=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
		work=$(FORMAL_DIR)/$${proof}_$$task; \
		timeout $(FORMAL_TIMEOUT) sby -f -d $$work formal/mutants/$$proof.sby $$task > $$work.log 2>&1; \
		status=$$(cat $$work/status 2>/dev/null | cut -d' ' -f1); \
		[ -n "$$status" ] || status=UNKNOWN; \
		seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$work.log | tail -1); \
		if [ "$$status" = "$$expected" ]; then verdict=ok; else verdict=WRONG; failed=1; fi; \
		printf '%-8s %-8s expected %-4s got %-7s %5s s  %s\n' $$proof $$task $$expected $$status "$$seconds" $$verdict; \
	done; \
	exit $$failed
