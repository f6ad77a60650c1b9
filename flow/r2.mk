# Release 2.1: release 1.1's function with six faults at the ports mended
# (release 2.0) and a run restarted during a capture mended, laid out anew by
# release 1.0's flow. rtl/, tb/ and model/ stay at release 1.0 and eco/ at
# release 1.1; the patches of r2/ and then r21/ go on top of both, in a copy
# that is the release's design. The targets keep the r2- prefix of the
# release 2 line.

R2_NAME    = r21
R2_RELEASE = 2.1
R2_DIR     = build/$(R2_NAME)
R2_SRC     = $(R2_DIR)/src
R2_FLOW    = $(R2_DIR)/flow
R2_CONFIG  = signoff/hopeite-$(R2_NAME)
R2_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R2_NAME)/design.json"))["files"]))')
R2_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard r2/*.patch)) $(sort $(wildcard r21/*.patch))

.PHONY: r2-src r2-synth r2-place r2-groute r2-finish r2-views r2-function r2-model r2-units r2-signoff r2-handoff r2-reports r2-picture r2-mutant-proofs r2-test-mutant-proofs r2-picture-placed

# the patched copy: rtl/, tb/ and model/ with the patches of eco/, r2/ and r21/
r2-src:
	@rm -rf $(R2_SRC) && mkdir -p $(R2_SRC) && cp -r rtl tb model $(R2_SRC)/ && \
	  for patch in $(R2_PATCHES); do patch -s -d $(R2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# the checks of release 1.0's flow on the release's folder and design
R2_VARS = FLOW_DIR=$(R2_FLOW) RTL_FILES="$(R2_RTL)" CAPTURE_CONFIG=$(R2_CONFIG)-capture.toml \
  EM_FUNC=build/signoff/hopeite-$(R2_NAME) EM_CAPTURE=build/signoff/hopeite-$(R2_NAME)-capture POWER_OUT=$(R2_DIR)/power \
  PICTURE=runs/place-$(R2_RELEASE).png LAYOUT_PICTURE=runs/layout-$(R2_RELEASE).png

# each stage of release 1.0's flow on the patched copy
r2-synth: r2-src
	@$(MAKE) --no-print-directory synth $(R2_VARS)
r2-place: r2-src
	@$(MAKE) --no-print-directory place $(R2_VARS)
r2-groute: r2-src
	@$(MAKE) --no-print-directory groute $(R2_VARS)
r2-finish: r2-src
	@$(MAKE) --no-print-directory finish $(R2_VARS)
r2-views: r2-finish
	@$(MAKE) --no-print-directory views $(R2_VARS) FINAL_DEPS=

# the release: the whole sign-off with every own check beside it; EM reads
# the current maps of both sign-off runs, so it comes last
r2-signoff: r2-finish r2-views
	@status=0; \
	signoff run $(R2_CONFIG).toml $(SIGNOFF_ARGS) > $(R2_FLOW)/logs/signoff.log 2>&1 & main=$$!; \
	$(MAKE) --no-print-directory -k -j 3 $(OWN_CHECKS) $(R2_VARS) FINAL_DEPS= || status=1; \
	wait $$main || status=1; \
	tail -n 60 $(R2_FLOW)/logs/signoff.log; \
	$(MAKE) --no-print-directory em $(R2_VARS) || status=1; \
	exit $$status

# function checks of the patched copy: the model and its case files, the fit
# on random speckle, and the unit benches that hold on the release
R2_FUNCTION_OUT ?= $(R2_DIR)/signoff-function
r2-model: r2-src
	python3 $(R2_SRC)/model/test_model.py
	python3 $(R2_SRC)/model/cases.py --check --cases tests/cases/r2
	python3 tests/fit/speckle.py --model $(R2_SRC)/model

r2-units: r2-src
	SOURCE=$(R2_SRC) TRACKER_CASES=tests/cases/r2/tracker sh tests/unit/run_ctrl.sh tracker
	sh tests/unit/run_crc.sh $(R2_SRC)/rtl/result_port.sv

r2-function: r2-src
	signoff run $(R2_CONFIG).toml --only design,bench,coverage,mutants --out $(R2_FUNCTION_OUT) -j 6
	python3 tests/mutants/survivors.py --release $(R2_RELEASE) $(R2_FUNCTION_OUT)/report.json
	$(R2_MUTANT_PROOFS)

# proofs of the four surviving control mutants on the patched copy; the
# rejection run breaks each shadow and expects a failure
R2_MUTANT_PROOFS = python3 tests/mutants/prove.py --source $(R2_SRC) --out $(R2_DIR)/mutants
r2-mutant-proofs: r2-src
	$(R2_MUTANT_PROOFS)
r2-test-mutant-proofs: r2-src
	$(R2_MUTANT_PROOFS) --reject

# hand-off and reports of the release, from its database and sign-off
r2-handoff:
	@$(MAKE) --no-print-directory handoff $(R2_VARS) FINAL_DEPS= SIGNOFF_REPORT=build/signoff/hopeite-$(R2_NAME)/report.json \
	  SIGNOFF_CONFIG=$(R2_CONFIG).toml
r2-reports:
	@$(MAKE) --no-print-directory reports $(R2_VARS) FINAL_DEPS= SIGNOFF_NAME=hopeite-$(R2_NAME)
r2-picture:
	@$(MAKE) --no-print-directory picture-routed $(R2_VARS) FINAL_DEPS=
r2-picture-placed: r2-src
	@$(MAKE) --no-print-directory picture $(R2_VARS)
