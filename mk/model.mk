MODEL_SOURCE_DIR ?= model/murphi
MODEL_BUILD_DIR ?= build/murphi
MODEL_NAMES ?= link_protocol output_link map_pipeline
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# The verifier exits non-zero on an error. A log without its closing verdict
# (a crash, a time-out or lost output) fails as well.
.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD_DIR)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  source=$(MODEL_SOURCE_DIR)/$$name.m; \
	  binary=$(MODEL_BUILD_DIR)/$$name; \
	  log=$(MODEL_BUILD_DIR)/$$name.log; \
	  rm -f $$log; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$binary.c $$source \
	    && $(MODEL_CC) -O2 -mcx16 -o $$binary $$binary.c -lpthread \
	    || { echo "model $$name: FAIL (build)"; failed=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $$binary > $$log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  states=$$(grep -A2 '^State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$states, run time $$((end - start)) s"; \
	  else \
	    echo "model $$name: FAIL, exit status $$status, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
