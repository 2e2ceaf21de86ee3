REVIEW_PROOF_DIR ?= build/review_proofs

.PHONY: review-proofs
review-proofs: SHELL := /bin/bash
review-proofs:
	@mkdir -p $(REVIEW_PROOF_DIR)
	@status=0; \
	scripts/restart_flag_proof.sh rtl $(REVIEW_PROOF_DIR)/restart_flag pass || status=1; \
	scripts/restart_flag_proof.sh rtl $(REVIEW_PROOF_DIR)/restart_flag_bad fail \
	  tests/cases/restart_flag_bad_entry_first.patch || status=1; \
	scripts/restart_flag_proof.sh rtl $(REVIEW_PROOF_DIR)/restart_copy_bad fail \
	  tests/cases/restart_copy_bad_request.patch || status=1; \
	if [ $$status -eq 0 ]; then echo "review proofs: PASS"; else echo "review proofs: FAIL"; fi; \
	exit $$status
