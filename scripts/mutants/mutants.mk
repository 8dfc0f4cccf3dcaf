# MUTANT PROOFS
# Formal answers to the survivors of the sign-off mutant check, see runs/mutant_proofs.rst.
MUTANT_PROOF_JOBS ?= 4
MUTANT_PROOF_OUT ?= build/mutants/$(if $(filter qam64,$(VARIANT)),qam64_proofs,proofs)
MUTANT_PROOF_CASES ?=

# With VARIANT=qam64 the proofs run on the revision's patched RTL.
MUTANT_PROOF_ROOT ?= $(if $(filter qam64,$(VARIANT)),$(QAM64_SRC),.)

.PHONY: mutant-proofs
mutant-proofs: $(if $(filter qam64,$(VARIANT)),qam64-src)
	scripts/mutants/prove.sh -j $(MUTANT_PROOF_JOBS) -r $(MUTANT_PROOF_ROOT) -o $(MUTANT_PROOF_OUT) $(MUTANT_PROOF_CASES)
