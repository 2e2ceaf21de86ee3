SURVIVOR_DIR ?= build/survivors
SURVIVOR_JOBS ?= 4
SURVIVOR_SEEDS ?= 1 2 3 4 5 6
PYTHON ?= python3

# survivors of the default and seed-2 mutant draws, one patch each
SURVIVOR_PATCHES := tests/cases/survivor_remap_tx_shadow.patch tests/cases/survivor_ilas_frame_unreset.patch \
  tests/cases/survivor_gearbox_held_pairs.patch tests/cases/survivor_sram_b0_read_clock.patch \
  tests/cases/survivor_write_address.patch

# proofs: name, module, survivor patch, a patch that changes an output and
# the submodules that the module needs
SURVIVOR_PROOFS := remap_tx_shadow:remap_ctrl:survivor_remap_tx_shadow:survivor_bad_remap_link_enable \
  ilas_frame:ilas_check:survivor_ilas_frame_unreset:survivor_bad_ilas_frame_step \
  write_address:rx_buffer_write:survivor_write_address:survivor_bad_write_data \
  pointer_sync_reset:rx_buffer_read:survivor_pointer_sync_reset:survivor_bad_pointer_sync_bit:sync_bit \
  capture_word:rx_ddr_capture:survivor_capture_word_unreset:survivor_bad_capture_rise_unreset:delay_cell,clock_inverter \
  tx_fault_write:reg_file:survivor_tx_fault_write_unreset:survivor_bad_tx_fault_write_ungated:sync_bit \
  tx_gearbox_held:tx_gearbox:survivor_tx_gearbox_held_unreset:survivor_bad_tx_gearbox_held_ones:enc_8b10b

# output bits of a cell that nothing may read: name, cell, port, bit and
# whether it is read; the stored bit 12 is the parity and must be found read
SURVIVOR_UNREAD := sram_b1_bit14:u_sram_b1.u_macro:B_DOUT:14:unread \
  sram_b1_bit12:u_sram_b1.u_macro:B_DOUT:12:read

# held_pairs of u_rx_a2 has no reset and stays unknown in four-state
# simulation, so that gearbox runs in two states from a random start, once
# for each seed. The seeds are meant to start it in each of the five gearbox
# phases; which phase a seed gives is not checked here.
SURVIVOR_RANDOM_STARTS := survivor_gearbox_held_pairs=bench.dut.u_rx_a2.u_gearbox

# Not part of make test. Every claim must hold, and each check must also be
# seen to fail on a patch that changes an output pin.
.PHONY: survivors survivor-proofs survivor-unread survivor-traces
survivors:
	@status=0; \
	$(MAKE) --no-print-directory survivor-proofs || status=1; \
	$(MAKE) --no-print-directory survivor-unread || status=1; \
	$(MAKE) --no-print-directory survivor-traces || status=1; \
	if [ $$status -eq 0 ]; then echo "survivors: PASS"; else echo "survivors: FAIL"; fi; \
	exit $$status

survivor-proofs: SHELL := /bin/bash
survivor-proofs:
	@mkdir -p $(SURVIVOR_DIR)
	@status=0; \
	for proof in $(SURVIVOR_PROOFS); do \
	  IFS=: read name module survivor bad submodules <<< "$$proof"; \
	  scripts/survivor_proof.sh $$name $$module tests/cases/$$survivor.patch $(SURVIVOR_DIR)/proof_$$name pass $$submodules || status=1; \
	  scripts/survivor_proof.sh $$name $$module tests/cases/$$bad.patch $(SURVIVOR_DIR)/proof_$${name}_bad fail $$submodules || status=1; \
	done; \
	exit $$status

survivor-unread: SHELL := /bin/bash
survivor-unread:
	@mkdir -p $(SURVIVOR_DIR)
	@status=0; \
	for check in $(SURVIVOR_UNREAD); do \
	  IFS=: read name cell port bit expect <<< "$$check"; \
	  scripts/survivor_unread.sh $$name $$cell $$port $$bit $(SURVIVOR_DIR)/unread_$$name $$expect \
	    $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(IO_LIB_SLOW) || status=1; \
	done; \
	exit $$status

survivor-traces: SHELL := /bin/bash
survivor-traces:
	@mkdir -p $(SURVIVOR_DIR)
	@test -n '$(value SIM_TRACE)' || { echo "survivor traces: SIM_TRACE is not set in tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/survivor_traces.py --simulator "$(SIM_TRACE)" --jobs $(SURVIVOR_JOBS) \
	  --random-start-options "$(SIM_TRACE_RANDOM_START)" $(addprefix --random-start ,$(SURVIVOR_RANDOM_STARTS)) \
	  --seeds $(SURVIVOR_SEEDS) --out $(SURVIVOR_DIR)/traces $(SURVIVOR_PATCHES) \
	  | tee $(SURVIVOR_DIR)/traces.log; [ $${PIPESTATUS[0]} -eq 0 ]
	$(PYTHON) scripts/survivor_traces.py --simulator "$(SIM_TRACE)" --jobs $(SURVIVOR_JOBS) --expect-difference \
	  --out $(SURVIVOR_DIR)/traces_bad tests/cases/survivor_bad_tx_lane_send.patch \
	  | tee $(SURVIVOR_DIR)/traces_bad.log; [ $${PIPESTATUS[0]} -eq 0 ]
