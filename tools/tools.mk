# SYNTHESIS
# SLVT is open to synthesis and repair: it took placed slack from -159.7 ps to -20.1 ps (run place-8)
# at 20% of the cells, against the specification's ceiling of 32%.
SYNTH_VT ?= RVT LVT SLVT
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

# Options of the place-and-route tool's own, which the stage scripts take from the environment.
# Its tree builder spends skew on the data paths unless it is bounded, and copies clock gates
# unless told not to; its repair places a crowded die again behind the tree unless told not to,
# which moves flops off their leaf buffers; its detailed router stops at a time limit.
LAYOUT_TREE_OPTIONS = -max_skew 30 -max_sink_slew 60 -no_gate_clones
LAYOUT_REPAIR_OPTIONS = -skip_placing_again
LAYOUT_ROUTE_OPTIONS = -droute_time_limit $(FLOW_ROUTE_SECONDS)
LAYOUT_ECO_ROUTE_OPTIONS = -droute_time_limit $(FLOW_ECO_ROUTE_SECONDS)
# Its design-rule repair leaves the nets of ports under case analysis (scan_en) unbuffered unless
# told to take them.
LAYOUT_CASE_OPTIONS = -case_ports
# Its repair weighs area against period and stops early on a far miss; this lets it spend area
# for period. High effort took 35 minutes at the tree for 185,000 cells, and closing every end
# within reach made the tree's hold repair alternate with setup repair for 25 minutes, so both
# stay off.
LAYOUT_OPT_OPTIONS = -area_per_period 20
# Its extraction refuses a route with opens or shorts unless told to keep the result, which it is
# only while signoff/pending lists routing violations or unrouted nets.
LAYOUT_EXTRACT_OPTIONS = $(if $(shell grep -E '^(route_violations|unrouted_nets)[[:space:]]' signoff/pending),-allow_connection_faults)

# The global router's congestion table counts edges over the capacity that the flow holds back
# for detailed routing. Its last GRT-9010 note says whether any edge is over its full capacity;
# this succeeds when none is.
GLOBAL_ROUTE_FITS = grep -h "GRT-9010" $(1) | tail -1 | grep -q "all have free tracks"

# SIMULATION AND EQUIVALENCE
SIMULATOR_VERSION_COMMAND = poppy --version
# Gate-level shift of the scan chains; the script appends the file list, top and plusargs.
SCAN_SIMULATION_COMMAND = TMPDIR=/tmp poppy sim -nospecify --timescale 1ns/1ps --threads 4
EQUIVALENCE_VERSION_COMMAND = eqcheck --version

# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# The checker refuses paths through links and inputs in its own folder: it runs in the
# real folder, with its inputs one folder below.
EQUIVALENCE_DIR = $(BUILD)/equivalence
EQUIVALENCE_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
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

# The routed netlist against the same reference: scan chains drive scan_out there only,
# so the port leaves both sides; register names follow synthesis, so its stages serve.
EQUIVALENCE_FINAL_DIR = $(BUILD)/equivalence_final
.PHONY: equivalence equivalence-final

# The flow's folder is set after this file is read, so the netlist is named from BUILD.
equivalence-final: $(BUILD)/flow/final/buckram_dix.v
	rm -rf $(EQUIVALENCE_FINAL_DIR) && mkdir -p $(EQUIVALENCE_FINAL_DIR)/in
	TMPDIR=/tmp gatesyn ref --top buckram_dix $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_FINAL_DIR)/in/findings.txt -o $(EQUIVALENCE_FINAL_DIR)/in/ref.v $$(cat rtl/files.f)
	python3 scripts/equivalence_netlist.py $< $(EQUIVALENCE_FINAL_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_FINAL_DIR)/in/stages
	python3 scripts/equivalence_job.py $(EQUIVALENCE_WALL) $(EQUIVALENCE_LIBS) > $(EQUIVALENCE_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_FINAL_DIR)) && eqcheck --config job.yaml > log.txt 2>&1; status=$$?; tail -20 log.txt; exit $$status

# SIMULATION FOR THE PROJECT'S SIGN-OFF SCRIPTS
# The scripts fill in the names in braces.
SIMULATION_COMMAND = TMPDIR=/tmp poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top {top} -f {files} {extra}
ACTIVITY_OPTIONS = --activity {file} --activity-scope {scope} --activity-from {from_ps}
# Power runs start every flop at 1 and every macro output at 0.
POWER_START_OPTIONS = -initreg 1 +define+MACRO_OUTPUT_START_ZERO
