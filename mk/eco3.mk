# Release 1.3: the fix of N4 in the metal layers alone, on the spares of the
# routed 1.2 database
# The 1.3 patches apply on top of those of release 1.1, to a copy of rtl/,
# tb/ and constraints/ of its own, so that the 1.0 to 1.2 sources and
# databases stay as they were built.
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO1_PATCHES) eco/eco3_rtl.patch
ECO3_RTL_FILES := $(addprefix $(ECO3_SRC)/,$(DESIGN_FILES))
ECO3_SDC := $(ECO3_SRC)/constraints/func.sdc
ECO3_SYNTH := $(ECO3_DIR)/synth/$(DESIGN_TOP).v
ECO3_DB := $(ECO3_DIR)/eco3
ECO3_GDS := $(ECO3_DIR)/eco3.gds
ECO3_CONFIG := signoff/granite_xbar_eco3.toml
ECO3_SIGNOFF_OUT := build/signoff/granite_xbar_eco3

.PHONY: eco3-sources eco3-synth eco3 eco3-gds

# patched copy
$(ECO3_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO3_PATCHES) design.json $(sort $(wildcard rtl/* tb/* constraints/*)) scripts/eco_sources.py,eco3)

$(ECO3_SRC)/design.json: $(ECO3_DIR)/src.stamp
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb constraints design.json $(ECO3_SRC)/
	for patch_file in $(ECO3_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO3_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) scripts/eco_sources.py --copy $(ECO3_SRC)

eco3-sources: $(ECO3_SRC)/design.json

# synthesis of the patched RTL, the reference for the equivalence checks
$(ECO3_SYNTH): SYNTH_NETLIST = $(ECO3_SYNTH)
$(ECO3_SYNTH): SYNTH_STAGES = $(ECO3_DIR)/synth/stages
$(ECO3_SYNTH): SYNTH_SDC = $(ECO3_SDC)
$(ECO3_SYNTH): RTL_FILES = $(ECO3_RTL_FILES)
$(ECO3_SYNTH): $(ECO3_SRC)/design.json
	$(SYNTH_RUN)

eco3-synth: $(ECO3_SYNTH)
