VOTE_HAZARD_DB ?= $(FLOW_DIR)/6_eco.odb
VOTE_HAZARD_DIR ?= $(FLOW_DIR)/vote_hazard
VOTE_HAZARD_NETLIST = $(VOTE_HAZARD_DIR)/$(DESIGN_TOP).v
VOTE_HAZARD_CASE_DIR = $(VOTE_HAZARD_DIR)/case
VOTE_HAZARD_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# every register that takes a vote, each with its own voter
VOTE_HAZARD_VOTERS := $(addprefix u_core.u_vote_,entry_restart entry_restart_copy entry_multiframe \
  entry_multiframe_copy entry_multiframe_second_copy) \
  $(addprefix u_tx_link.u_vote_,frame last_frame state cgs_multiframes ilas_multiframe ilas_phase data_phase \
  frame_aligned sequence_parity frame_error)

# each bit of a kept configuration has a voter for each copy and the
# majority that the unit reads, listed here as instance:width
VOTE_HAZARD_KEEPS := $(addprefix u_core.u_lmfc.u_keep_,k:5 last:7 last_minus_1:7 last_minus_2:7) \
  $(addprefix u_tx_link.u_keep_,configured:1 k_minus_1:5 did:8) \
  $(foreach lane,a0 a1 a2 b0 b1 b2,$(addprefix u_rx_$(lane).u_keep_,config_load:1 k_minus_1:5 threshold:8 window:8))
VOTE_HAZARD_BITS := 0 1 2 3 4 5 6 7
vote_hazard_keep = $(foreach bit,$(wordlist 1,$(2),$(VOTE_HAZARD_BITS)), \
  $(addprefix $(1).g_bit[$(bit)].,u_vote_copy_0 u_vote_copy_1 u_vote_copy_2 u_majority))
VOTE_HAZARD_VOTERS += $(foreach keep,$(VOTE_HAZARD_KEEPS), \
  $(call vote_hazard_keep,$(word 1,$(subst :, ,$(keep))),$(word 2,$(subst :, ,$(keep)))))
# one voter of a register and the majority of one bit of a kept
# configuration
VOTE_HAZARD_CASE_VOTERS := u_core.u_vote_entry_multiframe u_tx_link.u_keep_did.g_bit[3].u_majority
VOTE_HAZARD_RUN = $(PYTHON) scripts/vote_hazard.py --liberty $(VOTE_HAZARD_LIB) \
  $(foreach voter,$(VOTE_HAZARD_VOTERS),--voter '$(voter)')

.PHONY: vote-hazard vote-hazard-case vote-hazard-netlist

# netlist of the routed layout as it stands, written again only when the
# layout is newer; the layout itself is never rebuilt here
vote-hazard-netlist:
	@test -f $(VOTE_HAZARD_DB) || { echo "vote hazard: FAIL, $(VOTE_HAZARD_DB) is missing"; exit 1; }
	@mkdir -p $(VOTE_HAZARD_DIR)
	@if [ ! $(VOTE_HAZARD_NETLIST) -nt $(VOTE_HAZARD_DB) ]; then \
	  rm -f $(VOTE_HAZARD_NETLIST); \
	  PLACED_DB=$(VOTE_HAZARD_DB) NETLIST=$(VOTE_HAZARD_NETLIST) $(PNR) scripts/scan_shift_sim_netlist.tcl \
	    > $(VOTE_HAZARD_DIR)/write_netlist.log 2>&1 || { tail -20 $(VOTE_HAZARD_DIR)/write_netlist.log; exit 1; }; \
	fi

# ternary check of every voter in the routed netlist
vote-hazard: vote-hazard-netlist
	@status=0; $(VOTE_HAZARD_RUN) --netlist $(VOTE_HAZARD_NETLIST) > $(VOTE_HAZARD_DIR)/vote_hazard.log 2>&1 \
	  || status=$$?; \
	cat $(VOTE_HAZARD_DIR)/vote_hazard.log; exit $$status

# A copy whose voter is a mux2 selected by the xor of two inputs must fail,
# since a flip of the selecting input passes through the mux2 for the xor's
# delay.
vote-hazard-case: vote-hazard-netlist
	@status=0; index=0; \
	for voter in $(foreach voter,$(VOTE_HAZARD_CASE_VOTERS),'$(voter)'); do \
	  index=$$((index + 1)); dir=$(VOTE_HAZARD_CASE_DIR)/$$index; mkdir -p $$dir; \
	  $(PYTHON) scripts/vote_hazard_case.py --netlist $(VOTE_HAZARD_NETLIST) \
	    --output $$dir/$(DESIGN_TOP).v --voter "$$voter" || { status=1; continue; }; \
	  run_status=0; $(VOTE_HAZARD_RUN) --netlist $$dir/$(DESIGN_TOP).v > $$dir/vote_hazard.log 2>&1 || run_status=$$?; \
	  tail -1 $$dir/vote_hazard.log; \
	  if [ $$run_status -ne 1 ] || ! grep -qF "vote hazard: FAIL, $$voter is X when" $$dir/vote_hazard.log; then \
	    echo "vote hazard case: FAIL, the check did not find the hazard of $$voter as a mux2"; status=1; \
	  else \
	    echo "vote hazard case: the check fails on $$voter as a mux2, as it must"; \
	  fi; \
	done; \
	exit $$status
