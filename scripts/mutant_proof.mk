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
