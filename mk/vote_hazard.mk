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
VOTE_HAZARD_CASE_VOTER := u_core.u_vote_entry_multiframe
VOTE_HAZARD_EXPECTED = vote hazard: FAIL, $(VOTE_HAZARD_CASE_VOTER) is X when
VOTE_HAZARD_RUN = $(PYTHON) scripts/vote_hazard.py --liberty $(VOTE_HAZARD_LIB) $(addprefix --voter ,$(VOTE_HAZARD_VOTERS))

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
	@mkdir -p $(VOTE_HAZARD_CASE_DIR)
	@$(PYTHON) scripts/vote_hazard_case.py --netlist $(VOTE_HAZARD_NETLIST) \
	  --output $(VOTE_HAZARD_CASE_DIR)/$(DESIGN_TOP).v --voter $(VOTE_HAZARD_CASE_VOTER)
	@status=0; $(VOTE_HAZARD_RUN) --netlist $(VOTE_HAZARD_CASE_DIR)/$(DESIGN_TOP).v \
	  > $(VOTE_HAZARD_CASE_DIR)/vote_hazard.log 2>&1 || status=$$?; \
	tail -1 $(VOTE_HAZARD_CASE_DIR)/vote_hazard.log; \
	if [ $$status -ne 1 ] || ! grep -qF '$(VOTE_HAZARD_EXPECTED)' $(VOTE_HAZARD_CASE_DIR)/vote_hazard.log; then \
	  echo "vote hazard case: FAIL, the check did not find the mux2 voter's hazard"; exit 1; fi; \
	echo "vote hazard case: the check fails on a mux2 voter, as it must"
