# Mutant equivalence proofs (outside CI)

MUTANT_PROOFS_OUT ?= build/mutant_proofs
MUTANT_PROOFS_TIMEOUT ?= 1800

.PHONY: mutant-proofs mutant-proofs-broken

# the bank scheduler's gate clock mutant and the read engine's column_step lemma
mutant-proofs:
	scripts/mutant_proofs.sh --proof scheduler --timeout $(MUTANT_PROOFS_TIMEOUT) --out $(MUTANT_PROOFS_OUT)
	scripts/mutant_proofs.sh --proof read_engine --timeout $(MUTANT_PROOFS_TIMEOUT) --out $(MUTANT_PROOFS_OUT)

# Run each proof on a mutant that sign-off's bench catches. It passes only
# when every proof ends in a counterexample.
mutant-proofs-broken:
	scripts/mutant_proofs.sh --proof scheduler --broken --timeout $(MUTANT_PROOFS_TIMEOUT) --out $(MUTANT_PROOFS_OUT)
	scripts/mutant_proofs.sh --proof read_engine --broken --timeout $(MUTANT_PROOFS_TIMEOUT) --out $(MUTANT_PROOFS_OUT)
