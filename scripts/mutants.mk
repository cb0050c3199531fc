# Equivalence proofs for the surviving mutants that no port can see (testbench description, Mutants)
#
#   make mutant-proofs            the proofs that are claimed; fails unless every one proves
#   make mutant-proofs-open       also the attempts that ended without an answer; fails while one stays undecided
#   make mutant-proofs-selftest   a mutant that the bench catches must not prove

MUTANT_PROOFS_DIR ?= build/mutants/proofs

.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-selftest
mutant-proofs:
	mkdir -p $(MUTANT_PROOFS_DIR)
	python3 scripts/mutant_proofs.py --build $(MUTANT_PROOFS_DIR) | tee $(MUTANT_PROOFS_DIR)/proofs.log

mutant-proofs-open:
	mkdir -p $(MUTANT_PROOFS_DIR)
	python3 scripts/mutant_proofs.py --build $(MUTANT_PROOFS_DIR) --open | tee $(MUTANT_PROOFS_DIR)/open.log

mutant-proofs-selftest:
	mkdir -p $(MUTANT_PROOFS_DIR)
	python3 scripts/mutant_proofs.py --build $(MUTANT_PROOFS_DIR) --selftest | tee $(MUTANT_PROOFS_DIR)/selftest.log
