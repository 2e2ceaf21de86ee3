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
  tx_gearbox_held:tx_gearbox:survivor_tx_gearbox_held_unreset:survivor_bad_tx_gearbox_held_ones:enc_8b10b \
  tx_fifo_read_view:tx_fifo_ctrl:survivor20_read_view_unreset:survivor20_bad_read_view_held:sync_bit \
  tx_fifo_full_moved:tx_fifo_ctrl:survivor20_full_if_moved_inverted:survivor20_bad_full_if_moved_idle:sync_bit \
  config_load_copy:config_keep:survivor20_config_load_copy_1_load:survivor20_bad_config_load_copy_1_set:vote3 \
  pointer_sync_q:rx_buffer_read:survivor20_pointer_sync_q_unreset:survivor20_bad_pointer_sync_q_early:sync_bit \
  cgs_stored_char:rx_cgs:survivor20_cgs_stored_char_error:survivor20_bad_cgs_stored_char_control

# output bits of a cell that nothing may read: name, cell, port, bit and
# whether it is read; the stored bit 12 is the parity and must be found read
SURVIVOR_UNREAD := sram_b1_bit14:u_sram_b1.u_macro:B_DOUT:14:unread \
  sram_b1_bit12:u_sram_b1.u_macro:B_DOUT:12:read

# held_pairs of u_rx_a2 has no reset and stays unknown in four-state
# simulation, so that gearbox runs in two states from a random start, once
# for each seed. The seeds are meant to start it in each of the five gearbox
# phases; which phase a seed gives is not checked here.
SURVIVOR_RANDOM_STARTS := survivor_gearbox_held_pairs=bench.dut.u_rx_a2.u_gearbox

# survivors of the release 2.0 and 2.1 draws that an upset run or a run of
# sign-off's bench kills: draw and number, the patch that makes the mutant's
# change, and the run. The run must reach the bench's verdict and fail, by
# the bench or by an RTL assertion.
SURVIVOR_UPSET_DIR ?= $(SURVIVOR_DIR)/upset_kills
SURVIVOR_UPSET_KILLS := default_10:survivor20_keep_k_copy_1_load:upset_config_copies \
  default_27:survivor20_window_vote_or_inverted:upset_config_copies \
  default_92:survivor20_write_error_seen:upset_fifo_counts \
  seed3_0:survivor20_frame_aligned:upset_frame_state \
  seed3_1:survivor20_restart_upset:upset_entry_restart \
  seed3_3:survivor20_k_copy_0_inverted:upset_config_copies \
  seed3_12:survivor20_parity_error_b1:upsets \
  seed3_23:survivor20_mark_copy_vote_or:upset_strobe_early \
  seed3_98:survivor20_overflow_acknowledge:fifo_overflow_even \
  seed4_15:survivor20_config_load_copy_0_stuck:upset_config_copies \
  seed4_16:survivor20_threshold_vote_and_stuck:upset_config_copies \
  seed4_96:survivor20_map_parity_a:upset_map_copy \
  seed5_5:survivor20_last_minus_2_vote_or_stuck:upset_config_copies \
  seed5_32:survivor20_window_load_inverted:upset_config_copies \
  seed11_10:survivor20_soft_reset_count:reset_access \
  seed11_15:survivor20_threshold_vote_and_inverted:upset_config_copies \
  seed11_20:survivor20_write_count_error:upset_fifo_counts \
  seed11_27:survivor20_rxb_core_reset:reset_access \
  seed11_32:survivor20_window_copy_0_stuck:upset_config_copies \
  default21_21:survivor21_cgs_multiframe_end_constant:lane_lost_before_release \
  default21_103:survivor21_cgs_timeout_count_held:dead_lane_failover \
  seed3_21_94:survivor21_cgs_wait_branch_swapped:upsets \
  default21_10:survivor21_keep_k_copy_1_no_load:test_mode_pins \
  default21_21_monitor:survivor21_cgs_multiframe_end_constant:monitor \
  seed5_21_102:survivor21_restart_sync_a2_low:monitor

# Not part of make test. Every claim must hold, and each check must also be
# seen to fail on a patch that changes an output pin.
.PHONY: survivors survivor-proofs survivor-unread survivor-traces survivor-upset-kills
survivors:
	@status=0; \
	$(MAKE) --no-print-directory survivor-proofs || status=1; \
	$(MAKE) --no-print-directory survivor-unread || status=1; \
	$(MAKE) --no-print-directory survivor-traces || status=1; \
	$(MAKE) --no-print-directory survivor-upset-kills || status=1; \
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

# Each named run must pass on rtl/ and end in BENCH FAIL on a copy of rtl/
# with the survivor's patch. The runs take the synchronizer model, as in make
# upset-runs.
survivor-upset-kills: SHELL := /bin/bash
survivor-upset-kills:
	@test -n '$(value SIM_RTL)' || { echo "survivor upset kills: SIM_RTL is not set in tools/tools.mk"; exit 1; }
	@rm -rf $(SURVIVOR_UPSET_DIR)
	@mkdir -p $(SURVIVOR_UPSET_DIR)
	@status=0; \
	tests="$(sort $(foreach entry,$(SURVIVOR_UPSET_KILLS),$(lastword $(subst :, ,$(entry)))))"; \
	if $(MAKE) --no-print-directory upset-runs UPSET_TESTS="$$tests" UPSET_DIR=$(SURVIVOR_UPSET_DIR)/design \
	    > $(SURVIVOR_UPSET_DIR)/design.log 2>&1; then \
	  echo "survivor upset kills: $$tests pass on rtl/"; \
	else \
	  echo "survivor upset kills: FAIL, a named run fails on rtl/, see $(SURVIVOR_UPSET_DIR)/design.log"; status=1; \
	fi; \
	for entry in $(SURVIVOR_UPSET_KILLS); do \
	  IFS=: read name patch test <<< "$$entry"; \
	  dir=$(SURVIVOR_UPSET_DIR)/$$name; \
	  mkdir -p $$dir/src; cp -r rtl $$dir/src/; \
	  if ! patch -p1 -s --batch --no-backup-if-mismatch -d $$dir/src < tests/cases/$$patch.patch; then \
	    echo "survivor $$name ($$patch): FAIL, the patch does not apply"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory upset-runs UPSET_TESTS=$$test UPSET_DIR=$$dir/runs \
	    UPSET_RTL="$(foreach file,$(filter-out %/sync_bit.sv,$(RTL_FILES)),$$dir/src/$(file)) $(SYNC_MODEL_FILE)" \
	    > $$dir/runs.log 2>&1; \
	  if grep -q "^$$test: FAIL" $$dir/runs.log && grep -qE '^BENCH (PASS|FAIL)$$' $$dir/runs/$$test.log 2>/dev/null \
	      && grep -q '^ERROR' $$dir/runs/$$test.log; then \
	    echo "survivor $$name ($$patch): $$test fails, as it must"; grep -m1 '^ERROR' $$dir/runs/$$test.log; \
	  else \
	    echo "survivor $$name ($$patch): FAIL, $$test does not fail, see $$dir/runs.log"; status=1; \
	  fi; \
	done; \
	exit $$status
