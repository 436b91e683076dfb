# Command lines of the synthesis, layout and equivalence tools (tools/README.rst names them)

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# synthesis; the run record turns a constraint that fails into a failed run. A speed grade names its
# own func constraints.
SYNTH_CONSTRAINTS := constraints/func.sdc
SYNTHESIZE = SYNTH_CONSTRAINTS=$(SYNTH_CONSTRAINTS) gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl $(BUILD)/synth $(RTL) \
  > $(BUILD)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/logs/synth.log; exit 1)

# layout: one Tcl script of the flow, with its log
LAYOUT = laypnr -exit

# equivalence of a layout's netlist with the RTL, with scan held off and scan_out left out of both;
# the placed base design unless the caller names another database, RTL and synthesis
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
EQUIVALENCE_DB = $(BUILD)/placed.odb
EQUIVALENCE_RTL = $(RTL)
EQUIVALENCE_STAGES = $(BUILD)/synth/stages
# a metal-only ECO's map of patch cells to spares, whose flops take the names of their registers
EQUIVALENCE_SPARE_MAP =
EQUIVALENCE_LIBS := INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT

define PROVE_EQUIVALENCE
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in/lib
	gatesyn ref --top $(TOP) --lib $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(LIB_DIR)/fakeregfile_128x64.lib --lib $(LIB_DIR)/fakeregfile_64x64.lib --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_RTL) > $(EQUIVALENCE_DIR)/ref.log 2>&1
	EQUIVALENCE_DB=$(EQUIVALENCE_DB) EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/in/placed.v EQUIVALENCE_SPARE_MAP=$(EQUIVALENCE_SPARE_MAP) \
	  laypnr -exit tools/equivalence_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/in/stages
	for group in $(EQUIVALENCE_LIBS); do zcat $(LIB_DIR)/asap7sc7p5t_$${group%_*}_$${group#*_}_SS_nldm_2*.lib.gz > $(EQUIVALENCE_DIR)/in/lib/$$group.lib; done
	cp $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(EQUIVALENCE_DIR)/in/lib/SEQ_LVT.lib
	cp $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib $(EQUIVALENCE_DIR)/in/lib
	cp tools/equivalence.yaml $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
endef

# logic ECO: the base routed design takes on the changed netlist in the layout tool, for the gate-level
# patch; ECO_BASE, ECO_TARGET and ECO_PATCHED name the base folder and the two netlists
ECO_NETLIST = laypnr -exit tools/eco_netlist.tcl

# four-state simulation of the routed netlist with the kit's cell models, for the project's own checks
NETLIST_SIMULATION = poppy sim -nospecify --threads $(THREADS) -I $(BUILD)/checks $(BUILD)/checks/cells.v \
  models/fakeregfile_128x64.v models/fakeregfile_64x64.v $(ROUTED_NETLIST)
SIMULATE_SCAN_SHIFT = $(NETLIST_SIMULATION) scripts/scan_shift_tb.sv --top scan_shift_tb \
  > $(BUILD)/checks/scan_shift.log 2>&1; status=$$?; grep "^scan chain\|rror" $(BUILD)/checks/scan_shift.log; exit $$status
SIMULATE_RESET_X = $(NETLIST_SIMULATION) scripts/reset_x_tb.sv --top reset_x_tb \
  > $(BUILD)/checks/reset_x.log 2>&1; status=$$?; grep "^reset\|rror" $(BUILD)/checks/reset_x.log; exit $$status

# the testbench in four states on the RTL, one run per line of the design description's plusargs
BENCH_SOURCES := models/fakeregfile_128x64.v models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_L.v \
  tb/bfc_bench_pkg.sv tb/bfc_reference_model.sv tb/bfc_scoreboard.sv tb/bfc_traffic.sv tb/bi_flow_checker_tb.sv
FOUR_STATE_BENCH = poppy sim --threads 1 --timescale 1ns/1ps -I tb $(RTL) $(BENCH_SOURCES) --top bi_flow_checker_tb
