# MUTANT PROOF
# Part of make test. The -bad target passes only when the proof reports the
# counterexample of a copy whose end-of-frame flag is never set.
.PHONY: mutant-proof mutant-proof-bad

MUTANT_PROOF_BUILD ?= build/checks/mutant_proof

mutant-proof:
	scripts/mutant_proof.sh --build $(MUTANT_PROOF_BUILD)

mutant-proof-bad:
	! scripts/mutant_proof.sh --read "1'b0" --build $(MUTANT_PROOF_BUILD)_bad
	grep -q "^MUTANT PROOF FAIL counterexample" $(MUTANT_PROOF_BUILD)_bad/verdict.txt

# The column-maximum survivor. The -bad target passes only when the proof
# finds the counterexample of a compare whose bit 9 is held at 1.
.PHONY: compare-proof compare-proof-bad

COMPARE_PROOF_BUILD ?= build/checks/compare_proof

compare-proof:
	scripts/compare_proof.sh --build $(COMPARE_PROOF_BUILD)

compare-proof-bad:
	! scripts/compare_proof.sh --stuck 1 --bit 9 --build $(COMPARE_PROOF_BUILD)_bad
	grep -q "^COMPARE PROOF FAIL counterexample" $(COMPARE_PROOF_BUILD)_bad/verdict.txt
