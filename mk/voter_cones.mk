PYTHON ?= python3
VOTER_NETLIST ?= $(HANDOFF_BASE).v
VOTER_CONES_DIR ?= $(dir $(VOTER_NETLIST))voter_cones
VOTER_CONES_LIBS := $(CELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIB_SLOW)
VOTER_CONES_RUN = $(PYTHON) scripts/voter_cones.py --top $(DESIGN_TOP) $(addprefix --liberty ,$(VOTER_CONES_LIBS))

.PHONY: voter-cones voter-cones-case

# the voters of the routed netlist that the hand-off writes, which is read
# as it stands
voter-cones:
	@test -f $(VOTER_NETLIST) || { echo "voter cones: FAIL, $(VOTER_NETLIST) is missing"; exit 1; }
	@mkdir -p $(VOTER_CONES_DIR)
	@status=0; $(VOTER_CONES_RUN) --netlist $(VOTER_NETLIST) > $(VOTER_CONES_DIR)/voter_cones.log 2>&1 || status=$$?; \
	cat $(VOTER_CONES_DIR)/voter_cones.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(VOTER_CONES_DIR)/voter_cones.log)" != "voter cones: pass" ]; then exit 1; fi

# A copy in which one voter takes the and cell of another must fail, for
# the routed netlist and for a small netlist made by hand, which passes as
# it is. On the routed netlist this is shown for two voters of the core and
# for two voters of one bit of a kept configuration.
VOTER_CONES_CASE_KEEP := u_core.u_vote_entry_restart
VOTER_CONES_CASE_SHARE := u_core.u_vote_entry_restart_copy
VOTER_CONES_CASE_BIT_KEEP := u_tx_link.u_keep_k_minus_1.g_bit[2].u_vote_copy_0
VOTER_CONES_CASE_BIT_SHARE := u_tx_link.u_keep_k_minus_1.g_bit[2].u_vote_copy_1
VOTER_CONES_SMALL := tests/cases/voter_cones_small.v

# $(call voter_cones_shared_case,KEEP,SHARE,NAME)
define voter_cones_shared_case
	@$(PYTHON) tests/cases/voter_cones_shared_cell.py --netlist $(VOTER_NETLIST) \
	  --output $(VOTER_CONES_DIR)/case/$(3).v --keep '$(1)' --share '$(2)'
	@status=0; $(VOTER_CONES_RUN) --netlist $(VOTER_CONES_DIR)/case/$(3).v > $(VOTER_CONES_DIR)/case/$(3).log 2>&1 \
	  || status=$$?; \
	grep -F '$(2):' $(VOTER_CONES_DIR)/case/$(3).log; tail -1 $(VOTER_CONES_DIR)/case/$(3).log; \
	if [ $$status -ne 1 ] || [ "$$(tail -1 $(VOTER_CONES_DIR)/case/$(3).log)" != "voter cones: FAIL" ] \
	  || ! grep -qF '$(1).u_cell_and belongs to 2 voters' $(VOTER_CONES_DIR)/case/$(3).log; then \
	  echo "voter cones case: FAIL, two voters that share a cell pass"; exit 1; fi; \
	echo "voter cones case: $(1) and $(2) share a cell and fail, as they must"
endef

voter-cones-case:
	@test -f $(VOTER_NETLIST) || { echo "voter cones: FAIL, $(VOTER_NETLIST) is missing"; exit 1; }
	@mkdir -p $(VOTER_CONES_DIR)/case
	@$(PYTHON) scripts/voter_cones.py --liberty $(CELL_LIB_SLOW) --netlist $(VOTER_CONES_SMALL) \
	  > $(VOTER_CONES_DIR)/case/small.log 2>&1 \
	  || { cat $(VOTER_CONES_DIR)/case/small.log; echo "voter cones case: FAIL, the small netlist fails"; exit 1; }
	@$(PYTHON) tests/cases/voter_cones_shared_cell.py --netlist $(VOTER_CONES_SMALL) \
	  --output $(VOTER_CONES_DIR)/case/small_shared_cell.v --keep u_ctrl.u_vote_x --share u_ctrl.u_vote_y
	@status=0; $(PYTHON) scripts/voter_cones.py --liberty $(CELL_LIB_SLOW) --netlist $(VOTER_CONES_DIR)/case/small_shared_cell.v \
	  > $(VOTER_CONES_DIR)/case/small_shared_cell.log 2>&1 || status=$$?; \
	tail -1 $(VOTER_CONES_DIR)/case/small_shared_cell.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'u_ctrl.u_vote_x.u_cell_and belongs to 2 voters' $(VOTER_CONES_DIR)/case/small_shared_cell.log; then \
	  echo "voter cones case: FAIL, the small netlist with a shared cell passes"; exit 1; fi
	$(call voter_cones_shared_case,$(VOTER_CONES_CASE_KEEP),$(VOTER_CONES_CASE_SHARE),shared_cell)
	$(call voter_cones_shared_case,$(VOTER_CONES_CASE_BIT_KEEP),$(VOTER_CONES_CASE_BIT_SHARE),shared_cell_bit)
