SIGNOFF_CONFIG ?= signoff/granite_xbar.toml
SIGNOFF_OUT ?= build/signoff/granite_xbar
SIGNOFF_JOBS ?= 8
SIGNOFF_PARTS := clock-report hold-share check-routed scan-sim reset-check upset-runs handoff

# Every stage to GDS, the sign-off command and the project's own scripts on
# the routed design. Only SIGNOFF PASS and a pass of every script pass.
.PHONY: signoff
signoff: SHELL := /bin/bash
signoff: gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 < /dev/null; \
	verdict=$$(tail -1 $(SIGNOFF_OUT).log); \
	echo "sign-off: $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	for part in $(SIGNOFF_PARTS); do \
	  if $(MAKE) --no-print-directory $$part SCAN_SIM_STAGE=6_eco > $(SIGNOFF_OUT)_$$part.log 2>&1 < /dev/null; then \
	    echo "$$part: pass"; \
	  else \
	    echo "$$part: FAIL, see $(SIGNOFF_OUT)_$$part.log"; status=1; \
	  fi; \
	done; \
	exit $$status
