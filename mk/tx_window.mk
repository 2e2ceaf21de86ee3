TX_WINDOW_DB ?= $(FLOW_DIR)/6_eco.odb
TX_WINDOW_SPEF_slow ?= $(basename $(TX_WINDOW_DB))_slow.spef
TX_WINDOW_SPEF_fast ?= $(basename $(TX_WINDOW_DB))_fast.spef
TX_WINDOW_SDC_DIR ?= constraints
TX_WINDOW_DIR ?= $(dir $(TX_WINDOW_DB))tx_window
TX_WINDOW_CORNERS := slow fast

# Each corner is timed in a session of its own, because with several corners
# loaded the latency of tx_clk_fwd mixes corners. Each reads the copy of the
# extraction that the ECO stage scales as sign-off does (capacitance times
# 1.12 at slow, 0.88 at fast). The layout is read as it stands and nothing
# is rebuilt.
# $(call tx_window_run,REPORT,CORNER,SDC,SPEF[,SETTINGS])
tx_window_run = rm -f $(1); \
  $(5) DB=$(TX_WINDOW_DB) SDC=$(3) SPEF=$(4) CORNER=$(2) $(PNR) scripts/tx_window.tcl > $(1) 2>&1

.PHONY: tx-window tx-window-case

tx-window:
	@for file in $(TX_WINDOW_DB) $(TX_WINDOW_SPEF_slow) $(TX_WINDOW_SPEF_fast) $(TX_WINDOW_SDC_DIR)/func.sdc; do \
	  test -f $$file || { echo "tx window: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TX_WINDOW_DIR)
	@status=0; \
	for corner in $(TX_WINDOW_CORNERS); do \
	  report=$(TX_WINDOW_DIR)/tx_window_$$corner.rpt; \
	  case $$corner in slow) spef=$(TX_WINDOW_SPEF_slow) ;; fast) spef=$(TX_WINDOW_SPEF_fast) ;; esac; \
	  $(call tx_window_run,$$report,$$corner,$(TX_WINDOW_SDC_DIR)/func.sdc,$$spef) || status=1; \
	  grep '^tx window' $$report || tail -5 $$report; \
	  grep -q "^tx window $$corner: [0-9]* figures read$$" $$report \
	    || { echo "tx window $$corner: FAIL, no complete report in $$report"; status=1; }; \
	done; \
	exit $$status

# The report must fail on a bad input: constraints without tx_clk_fwd, and
# a SPEF without the net from the test mux of tx_data[14] to its pad.
TX_WINDOW_CASE_DIR ?= $(TX_WINDOW_DIR)/case
TX_WINDOW_CASE_DRIVER := u_tx_lane_3.u_ddr_out.g_bit[2].u_test_mux.u_cell

tx-window-case:
	@test -f $(TX_WINDOW_SPEF_slow) || { echo "tx window case: FAIL, $(TX_WINDOW_SPEF_slow) is missing"; exit 1; }
	@mkdir -p $(TX_WINDOW_CASE_DIR)
	sed '/^create_generated_clock -name tx_clk_fwd /d' $(TX_WINDOW_SDC_DIR)/func.sdc > $(TX_WINDOW_CASE_DIR)/no_clock.sdc
	! grep -q 'create_generated_clock' $(TX_WINDOW_CASE_DIR)/no_clock.sdc
	awk -v driver='$(TX_WINDOW_CASE_DRIVER)' ' \
	  /^\*NAME_MAP/ { in_map = 1 } \
	  in_map && /^\*[0-9]+ / { name = $$2; gsub(/\\/, "", name); if (name == driver) id = $$1 } \
	  /^\*D_NET/ { in_map = 0; net = $$0 "\n"; held = 1; drop = 0; next } \
	  held { net = net $$0 "\n"; if ($$1 == "*I" && $$2 == id ":X" && $$3 == "O") drop = 1; \
	    if ($$1 == "*END") { if (drop) dropped++; else printf "%s", net; held = 0 }; next } \
	  { print } \
	  END { if (dropped != 1) { print "no single net driven by " driver > "/dev/stderr"; exit 1 } }' \
	  $(TX_WINDOW_SPEF_slow) > $(TX_WINDOW_CASE_DIR)/damaged.spef
	@status=0; \
	$(call tx_window_run,$(TX_WINDOW_CASE_DIR)/no_clock.rpt,slow,$(TX_WINDOW_CASE_DIR)/no_clock.sdc,$(TX_WINDOW_SPEF_slow)) || status=$$?; \
	grep '^tx window\|^Error' $(TX_WINDOW_CASE_DIR)/no_clock.rpt; \
	if [ $$status -eq 0 ] || grep -q 'figures read$$' $(TX_WINDOW_CASE_DIR)/no_clock.rpt \
	  || ! grep -q 'tx_clk_fwd' $(TX_WINDOW_CASE_DIR)/no_clock.rpt; then \
	  echo "tx window case: FAIL, the constraints without tx_clk_fwd pass"; exit 1; fi; \
	status=0; \
	$(call tx_window_run,$(TX_WINDOW_CASE_DIR)/damaged_spef.rpt,slow,$(TX_WINDOW_SDC_DIR)/func.sdc,$(TX_WINDOW_CASE_DIR)/damaged.spef) || status=$$?; \
	grep '^tx window' $(TX_WINDOW_CASE_DIR)/damaged_spef.rpt; \
	if [ $$status -eq 0 ] || grep -q 'figures read$$' $(TX_WINDOW_CASE_DIR)/damaged_spef.rpt \
	  || ! grep -qF '$(TX_WINDOW_CASE_DRIVER)/X' $(TX_WINDOW_CASE_DIR)/damaged_spef.rpt; then \
	  echo "tx window case: FAIL, the SPEF without a net of tx_data[14] passes"; exit 1; fi; \
	status=0; \
	$(call tx_window_run,$(TX_WINDOW_CASE_DIR)/damaged_spef_ports.rpt,slow,$(TX_WINDOW_SDC_DIR)/func.sdc,$(TX_WINDOW_CASE_DIR)/damaged.spef,SPEF_WITHOUT_PORT_NETS=1) || status=$$?; \
	grep '^tx window' $(TX_WINDOW_CASE_DIR)/damaged_spef_ports.rpt; \
	if [ $$status -eq 0 ] || grep -q 'figures read$$' $(TX_WINDOW_CASE_DIR)/damaged_spef_ports.rpt \
	  || ! grep -qF '$(TX_WINDOW_CASE_DRIVER)/X' $(TX_WINDOW_CASE_DIR)/damaged_spef_ports.rpt; then \
	  echo "tx window case: FAIL, the SPEF without a net of tx_data[14] passes where port nets may be missing"; exit 1; fi; \
	echo "tx window case: the three bad inputs fail, as they must"

# The same figures on sign-off's own extraction of each corner, read from
# the folder of a finished sign-off run. That extraction holds no wires
# from the pads to the ports, whose load is the board's.
TX_WINDOW_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
TX_WINDOW_SIGNOFF_SPEF_slow := slow_1p08V_125C.spef
TX_WINDOW_SIGNOFF_SPEF_fast := fast_1p32V_m40C.spef

.PHONY: tx-window-signoff
tx-window-signoff:
	@mkdir -p $(TX_WINDOW_DIR)
	@status=0; \
	for corner in $(TX_WINDOW_CORNERS); do \
	  report=$(TX_WINDOW_DIR)/tx_window_signoff_$$corner.rpt; \
	  case $$corner in slow) spef=$(TX_WINDOW_SIGNOFF_SPEF_slow) ;; fast) spef=$(TX_WINDOW_SIGNOFF_SPEF_fast) ;; esac; \
	  test -f $(TX_WINDOW_SIGNOFF_OUT)/parasitics/$$spef \
	    || { echo "tx window $$corner: FAIL, no $(TX_WINDOW_SIGNOFF_OUT)/parasitics/$$spef"; status=1; continue; }; \
	  $(call tx_window_run,$$report,$$corner,$(TX_WINDOW_SDC_DIR)/func.sdc,$(TX_WINDOW_SIGNOFF_OUT)/parasitics/$$spef,SPEF_WITHOUT_PORT_NETS=1) \
	    || status=1; \
	  grep '^tx window' $$report || tail -5 $$report; \
	  grep -q "^tx window $$corner: [0-9]* figures read$$" $$report \
	    || { echo "tx window $$corner: FAIL, no complete report in $$report"; status=1; }; \
	done; \
	exit $$status

# The delay chains set by STA at the pins of the layout: each one-cell step
# of the common chain and the rising nibble's trim, made on a copy of the
# routed database, is timed as above on the layout's wires. The copies are
# timing trials only and are never routed.
TX_CHAIN_STEPS := common rise_short rise_long
TX_CHAIN_DIR ?= $(TX_WINDOW_DIR)/chains

.PHONY: tx-window-chains
tx-window-chains:
	@mkdir -p $(TX_CHAIN_DIR)
	@status=0; \
	for step in $(TX_CHAIN_STEPS); do \
	  DB=$(TX_WINDOW_DB) STEP=$$step OUT=$(TX_CHAIN_DIR)/$$step.odb $(PNR) scripts/tx_chain_trial.tcl \
	    > $(TX_CHAIN_DIR)/$$step.log 2>&1 || { echo "tx chain $$step: FAIL, see $(TX_CHAIN_DIR)/$$step.log"; status=1; continue; }; \
	  $(MAKE) --no-print-directory tx-window TX_WINDOW_DB=$(TX_CHAIN_DIR)/$$step.odb \
	    TX_WINDOW_SPEF_slow=$(TX_WINDOW_SPEF_slow) TX_WINDOW_SPEF_fast=$(TX_WINDOW_SPEF_fast) \
	    TX_WINDOW_DIR=$(TX_CHAIN_DIR)/$$step > $(TX_CHAIN_DIR)/$$step.window 2>&1 || status=1; \
	  grep -e ' worst:' -e ': FAIL' $(TX_CHAIN_DIR)/$$step.window | sed "s/^/$$step: /"; \
	done; \
	exit $$status
