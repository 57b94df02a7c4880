# Bench cases of surviving mutants, run from the project root
#   make -f tests/mutants/cases.mk mutant-cases     all four
#   make -f tests/mutants/cases.mk mutant-case-5    (or -15, -109, -late-gray-clear) one of them
# Each runs its bench on a clean and on a mutated copy of the RTL (tests/mutants/cases.py) and
# prints one line per mutant and build. The target fails if a clean run fails, if mutant 5/6,
# 15 or the late Gray clear is not caught, or if the control runs of mutant 109 stop showing it.

CASES_DIR ?= build/mutant-cases
CASES_CPUS ?= 0-3
CASES_JOBS ?= 4
CASES_RUN = python3 tests/mutants/cases.py --out $(CASES_DIR) --cpus $(CASES_CPUS) --jobs $(CASES_JOBS) \
  --four-state-run tools/four_state_run.sh

.PHONY: mutant-cases mutant-case-5 mutant-case-15 mutant-case-109 mutant-case-late-gray-clear

mutant-cases:
	$(CASES_RUN)

mutant-case-5:
	$(CASES_RUN) pair-credit-bit2

mutant-case-15:
	$(CASES_RUN) loss-counter-bit15

mutant-case-109:
	$(CASES_RUN) gate-without-reset

mutant-case-late-gray-clear:
	$(CASES_RUN) late-gray-clear
