# SYNTHESIS
SYNTH_VT ?= RVT LVT
SYNTH_COMMAND = TMPDIR=/tmp gatesyn tools/synth.tcl $(SYNTH_DIR)/files.f $(SYNTH_DIR) $(ENGINES) "$(SYNTH_VT)" constraints/buckram_dix_func.sdc
SYNTH_VERSION_COMMAND = gatesyn --version

# Module instance paths for the timing reports, from an elaboration that keeps the hierarchy.
HIERARCHY_COMMAND = gatesyn elab --top buckram_dix --keep-hier -G ENGINES=$(ENGINES) \
	--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
	-f $(SYNTH_DIR)/files.f -o $(SYNTH_DIR)/hierarchy.sv

# PLACE AND ROUTE
LAYOUT_COMMAND = TMPDIR=/tmp laypnr -threads $(THREADS) -exit
LAYOUT_VERSION_COMMAND = laypnr --version

# SIMULATION AND EQUIVALENCE
SIMULATOR_VERSION_COMMAND = poppy --version
EQUIVALENCE_VERSION_COMMAND = eqcheck --version
