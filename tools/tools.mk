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

# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# The checker refuses paths through links and inputs in its own folder: it runs in the
# real folder, with its inputs one folder below.
EQUIVALENCE_DIR = $(BUILD)/equivalence
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
EQUIVALENCE_WALL ?= 900

equivalence: $(SYNTH_DIR)/buckram_dix.v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	TMPDIR=/tmp gatesyn ref --top buckram_dix $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $$(cat rtl/files.f)
	cp $(SYNTH_DIR)/buckram_dix.v $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	python3 scripts/equivalence_job.py $(EQUIVALENCE_WALL) $(EQUIVALENCE_LIBS) > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > log.txt 2>&1; status=$$?; tail -20 log.txt; exit $$status

# SIMULATION FOR THE PROJECT'S SIGN-OFF SCRIPTS
# The scripts fill in the names in braces.
SIMULATION_COMMAND = TMPDIR=/tmp poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top {top} -f {files} {extra}
ACTIVITY_OPTIONS = --activity {file} --activity-scope {scope} --activity-from {from_ps}
POWER_START_OPTIONS = -initreg 1
