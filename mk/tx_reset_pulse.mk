TX_RESET_PULSE_DB ?= $(FLOW_DIR)/6_eco.odb
TX_RESET_PULSE_SPEF_slow ?= $(basename $(TX_RESET_PULSE_DB))_slow.spef
TX_RESET_PULSE_SPEF_fast ?= $(basename $(TX_RESET_PULSE_DB))_fast.spef
TX_RESET_PULSE_SDC_DIR ?= constraints
TX_RESET_PULSE_DIR ?= $(dir $(TX_RESET_PULSE_DB))tx_reset_pulse
TX_RESET_PULSE_CORNERS := slow fast

# One corner a session, as for the transmit window, each on the copy of the
# extraction that the ECO stage scales as sign-off does (capacitance times
# 1.12 at slow, 0.88 at fast). The layout is read as it stands and nothing
# is rebuilt.
# $(call tx_reset_pulse_run,REPORT,CORNER,DB,SDC,SPEF[,SETTINGS])
tx_reset_pulse_run = rm -f $(1); \
  $(6) DB=$(3) SDC=$(4) SPEF=$(5) CORNER=$(2) $(PNR) scripts/tx_reset_pulse.tcl > $(1) 2>&1

# $(call tx_reset_pulse_inputs,DB,SPEF,SDC_DIR)
tx_reset_pulse_inputs = for file in $(1) $(2) $(3)/func.sdc $(3)/margins.sdc; do \
    test -f $$file || { echo "tx reset pulse: FAIL, $$file is missing"; exit 1; }; \
  done

# A corner named here with a recorded worst line is a listed miss: it passes
# only when it fails with that line. No corner is listed.
TX_RESET_PULSE_MISS_CORNER ?= slow
TX_RESET_PULSE_MISS_TEXT ?=

.PHONY: tx-reset-pulse tx-reset-pulse-case

tx-reset-pulse:
	@$(call tx_reset_pulse_inputs,$(TX_RESET_PULSE_DB),$(TX_RESET_PULSE_SPEF_slow) $(TX_RESET_PULSE_SPEF_fast),$(TX_RESET_PULSE_SDC_DIR))
	@mkdir -p $(TX_RESET_PULSE_DIR)
	@status=0; \
	for corner in $(TX_RESET_PULSE_CORNERS); do \
	  report=$(TX_RESET_PULSE_DIR)/tx_reset_pulse_$$corner.rpt; \
	  run_status=0; \
	  case $$corner in slow) spef=$(TX_RESET_PULSE_SPEF_slow) ;; fast) spef=$(TX_RESET_PULSE_SPEF_fast) ;; esac; \
	  $(call tx_reset_pulse_run,$$report,$$corner,$(TX_RESET_PULSE_DB),$(TX_RESET_PULSE_SDC_DIR)/func.sdc,$$spef) \
	    || run_status=1; \
	  grep '^tx reset pulse' $$report || tail -5 $$report; \
	  if [ $$corner = $(TX_RESET_PULSE_MISS_CORNER) ] && [ -n '$(TX_RESET_PULSE_MISS_TEXT)' ]; then \
	    if [ $$run_status -ne 0 ] && grep -q "^tx reset pulse $$corner: FAIL$$" $$report \
	        && grep -qxF '$(TX_RESET_PULSE_MISS_TEXT)' $$report; then \
	      echo "tx reset pulse $$corner: fails as listed"; \
	    else \
	      echo "tx reset pulse $$corner: FAIL, the listed miss did not read as recorded"; status=1; \
	    fi; \
	  else \
	    [ $$run_status -eq 0 ] && grep -q "^tx reset pulse $$corner: pass$$" $$report || status=1; \
	  fi; \
	done; \
	exit $$status

# The check must fail on the output stage of release 1.4, whose low pins
# pulse high for about 1 ns at slow, and on a reset source that the layout
# lacks. The stage of release 1.4 is made from the layout by taking each
# fall_state's reset from the net of its rise_state, in a copy timed on
# wires estimated from placement, since the SPEF no longer fits the moved
# pins. The layout of release 1.4 itself, built from its release commit,
# is timed as well where TX_RESET_PULSE_1_4_DB names it. Its flow wrote no
# corner copies of the extraction, so the slow one is made here as the
# hand-off makes its own.
TX_RESET_PULSE_CASE_DB ?= $(TX_RESET_PULSE_DB)
TX_RESET_PULSE_CASE_SDC_DIR ?= $(TX_RESET_PULSE_SDC_DIR)
TX_RESET_PULSE_CASE_DIR ?= $(TX_RESET_PULSE_DIR)/case
TX_RESET_PULSE_1_4_DB ?=
TX_RESET_PULSE_1_4_SPEF ?= $(basename $(TX_RESET_PULSE_1_4_DB)).spef
TX_RESET_PULSE_1_4_SDC_DIR ?= $(dir $(TX_RESET_PULSE_1_4_DB))src/constraints

# $(call tx_reset_pulse_fails,REPORT,WHAT)
tx_reset_pulse_fails = grep '^tx reset pulse' $(1) || tail -5 $(1); \
  if [ $$status -eq 0 ] || ! grep -q '^tx reset pulse slow: FAIL$$' $(1) \
    || ! grep -q '^tx reset pulse slow: tx_data.* FAIL$$' $(1); then \
    echo "tx reset pulse case: FAIL, $(2) passes"; exit 1; fi

tx-reset-pulse-case:
	@$(call tx_reset_pulse_inputs,$(TX_RESET_PULSE_CASE_DB),$(TX_RESET_PULSE_SPEF_slow),$(TX_RESET_PULSE_CASE_SDC_DIR))
	@mkdir -p $(TX_RESET_PULSE_CASE_DIR)
	@rm -f $(TX_RESET_PULSE_CASE_DIR)/unlagged.odb
	@DB=$(TX_RESET_PULSE_CASE_DB) OUTPUT=$(TX_RESET_PULSE_CASE_DIR)/unlagged.odb $(PNR) \
	  tests/cases/tx_reset_pulse_unlagged.tcl > $(TX_RESET_PULSE_CASE_DIR)/unlagged.log 2>&1 \
	  || { tail -5 $(TX_RESET_PULSE_CASE_DIR)/unlagged.log; exit 1; }
	@grep '^fall_state resets moved' $(TX_RESET_PULSE_CASE_DIR)/unlagged.log
	@status=0; \
	report=$(TX_RESET_PULSE_CASE_DIR)/unlagged_slow.rpt; \
	$(call tx_reset_pulse_run,$$report,slow,$(TX_RESET_PULSE_CASE_DIR)/unlagged.odb,$(TX_RESET_PULSE_CASE_SDC_DIR)/func.sdc,) \
	  || status=$$?; \
	$(call tx_reset_pulse_fails,$$report,the stage of release 1.4 on this layout)
	@status=0; \
	report=$(TX_RESET_PULSE_CASE_DIR)/no_source.rpt; \
	$(call tx_reset_pulse_run,$$report,slow,$(TX_RESET_PULSE_CASE_DB),$(TX_RESET_PULSE_CASE_SDC_DIR)/func.sdc,$(TX_RESET_PULSE_SPEF_slow),TX_RESET_SOURCE=u_rst_tx.u_missing/X) \
	  || status=$$?; \
	grep '^tx reset pulse' $$report || tail -5 $$report; \
	if [ $$status -eq 0 ] || grep -q ': pass$$' $$report || ! grep -q 'u_rst_tx.u_missing/X' $$report; then \
	  echo "tx reset pulse case: FAIL, a missing reset source passes"; exit 1; fi
	@if [ -n "$(TX_RESET_PULSE_1_4_DB)" ]; then \
	  $(call tx_reset_pulse_inputs,$(TX_RESET_PULSE_1_4_DB),$(TX_RESET_PULSE_1_4_SPEF),$(TX_RESET_PULSE_1_4_SDC_DIR)); \
	  $(PYTHON) scripts/corner_spef.py --scale $(HANDOFF_CAP_SCALE_slow) $(TX_RESET_PULSE_1_4_SPEF) \
	    $(TX_RESET_PULSE_CASE_DIR)/release_1_4_slow.spef || exit 1; \
	  status=0; \
	  report=$(TX_RESET_PULSE_CASE_DIR)/release_1_4_slow.rpt; \
	  $(call tx_reset_pulse_run,$$report,slow,$(TX_RESET_PULSE_1_4_DB),$(TX_RESET_PULSE_1_4_SDC_DIR)/func.sdc,$(TX_RESET_PULSE_CASE_DIR)/release_1_4_slow.spef) \
	    || status=$$?; \
	  $(call tx_reset_pulse_fails,$$report,the layout of release 1.4); \
	  echo "tx reset pulse case: the stage of release 1.4, the layout of release 1.4 and a missing source fail, as they must"; \
	else \
	  echo "tx reset pulse case: the stage of release 1.4 and a missing source fail, as they must; no layout of release 1.4 given"; \
	fi
