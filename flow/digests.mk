# Commands and inputs of the release 1.0 and 1.1 stages, as the release 1.1
# run had them

STAGE_DIGESTS = runs/stage-digests-1.1.txt

.PHONY: stage-digests stage-digests-write

stage-digests:
	python3 flow/scripts/stage_digests.py --check $(STAGE_DIGESTS)
	python3 flow/scripts/stage_digests.py --self-test

# Regenerate the table only in a clean clone of the release 1.1 commit, where
# the 1.1 sign-off target is still named signoff:
#   python3 flow/scripts/stage_digests.py --write runs/stage-digests-1.1.txt signoff-1.0 signoff=signoff-1.1
# Written from any later checkout, it would take in whatever changed since.
stage-digests-write:
	@echo "Only write $(STAGE_DIGESTS) from a clean clone of the release 1.1 commit; from any other checkout it records the changes it should catch."
	python3 flow/scripts/stage_digests.py --write $(STAGE_DIGESTS) signoff-1.0 signoff-1.1
