# Release 1.1 function checks on the patched copy: bench, coverage, mutants and the model

.PHONY: eco-function eco-model eco-mutant-proofs eco-test-mutant-proofs

# A folder of its own, so that the ECO's full sign-off in build/signoff keeps its reports
ECO_FUNCTION_OUT  ?= $(ECO_DIR)/signoff-function
ECO_FUNCTION_ARGS ?= -j 6

# The case files keep release 1.0's frames, so the case check compares bytes
# 0 to 131 of each frame with bit 4 of byte 1 clear
ECO_MODEL_TESTS = python3 $(ECO_SRC)/model/test_model.py && \
  python3 $(ECO_SRC)/model/fit_table.py --check && \
  python3 $(ECO_SRC)/model/cases.py --check --cases tests/cases

ECO_MUTANT_PROOFS = python3 tests/mutants/prove.py --source $(ECO_SRC) --out $(ECO_DIR)/mutants

eco-function: eco-src
	signoff run signoff/hopeite-eco.toml --only design,bench,coverage,mutants \
	  --out $(ECO_FUNCTION_OUT) $(ECO_FUNCTION_ARGS)
	python3 tests/mutants/survivors.py $(ECO_FUNCTION_OUT)/report.json
	$(ECO_MUTANT_PROOFS)
	$(ECO_MODEL_TESTS)

eco-model: eco-src
	$(ECO_MODEL_TESTS)

# proofs of the four surviving control mutants, on the patched copy
eco-mutant-proofs: eco-src
	$(ECO_MUTANT_PROOFS)
eco-test-mutant-proofs: eco-src
	$(ECO_MUTANT_PROOFS) --reject
