# nma_top scan chains, their shift simulation, and the four-state reset simulation

TOP_SCAN_DIR := $(TOP_DIR)/scan
TOP_SCAN_IN ?= $(TOP_DIR)/3_place.odb
TOP_SCAN_CPUS ?= 13
TOP_SCAN_THREADS ?= 1
TOP_SCAN_TASKSET := taskset -c $(TOP_SCAN_CPUS)

# The tile's chains come from its stitched database until the routed netlist
# exists. Either an .odb or a Verilog netlist will do.
TOP_SCAN_TILE_NETLIST ?= $(SCAN_DIR)/5_scan.odb
TOP_SCAN_TILE_CHAINS ?= $(SCAN_DIR)/chains.txt

FOUR_STATE_DIR := $(BUILD)/four_state
FOUR_STATE_TIMEOUT ?= 1800

$(STAMP_DIR)/top-scan-stitch.sum: flow/top/scan.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(stamp)

$(STAMP_DIR)/top-scan-sim.sum: scripts/scan_shift_sim.py scripts/scan_shift_sim_tb.sv \
  tests/models/ICGx1_ASAP7_75t_R.v macros/fakeregfile_128x64.v FORCE
	$(stamp)

$(STAMP_DIR)/four-state.sum: tests/four_state/run_four_state.py tests/four_state/four_state_tb.sv \
  tests/models/ICGx1_ASAP7_75t_R.v macros/fakeregfile_128x64.v FORCE
	$(stamp)

# chains
$(TOP_SCAN_DIR)/3_scan.odb: $(STAMP_DIR)/top-scan-stitch.sum $(TOP_SCAN_IN) $(TILE_LEF) $(TILE_LIB) | $(RUNTIME_LIBS)
	@mkdir -p $(TOP_SCAN_DIR)
	$(TOP_ENV) TOP_SCAN_IN=$(TOP_SCAN_IN) TOP_SCAN_DIR=$(TOP_SCAN_DIR) THREADS=$(TOP_SCAN_THREADS) \
	  $(TOP_SCAN_TASKSET) openroad -no_init -no_splash -exit flow/top/scan.tcl 2>&1 | tee $(TOP_SCAN_DIR)/3_scan.log
	test -s $(TOP_SCAN_DIR)/chains.txt

$(TOP_SCAN_DIR)/chains.txt: $(TOP_SCAN_DIR)/3_scan.odb
	test -s $@

# shift simulation through all 60 chains
# The top runs in Icarus, because Verilator takes far longer to elaborate
# the four tiles.
$(TOP_SCAN_DIR)/sim/result.txt: $(STAMP_DIR)/top-scan-sim.sum $(TOP_SCAN_DIR)/3_scan.odb $(TOP_SCAN_DIR)/chains.txt \
  $(TOP_SCAN_TILE_NETLIST) $(TOP_SCAN_TILE_CHAINS) | $(RUNTIME_LIBS)
	$(TOP_SCAN_TASKSET) python3 scripts/scan_shift_sim.py --level top --simulator icarus \
	  --odb $(TOP_SCAN_DIR)/3_scan.odb --chains $(TOP_SCAN_DIR)/chains.txt \
	  --tile-netlist $(TOP_SCAN_TILE_NETLIST) --tile-chains $(TOP_SCAN_TILE_CHAINS) \
	  --lib-dir $(LIB_DIR) --out $(TOP_SCAN_DIR)/sim --threads $(TOP_SCAN_THREADS)

# four-state reset simulation of the synthesised netlists
$(FOUR_STATE_DIR)/result.txt: $(STAMP_DIR)/four-state.sum $(SYNTH_DIR)/nma_top.v $(SYNTH_DIR)/nma_tile.v | $(RUNTIME_LIBS)
	$(TOP_SCAN_TASKSET) python3 tests/four_state/run_four_state.py \
	  --top-netlist $(SYNTH_DIR)/nma_top.v --tile-netlist $(SYNTH_DIR)/nma_tile.v \
	  --lib-dir $(LIB_DIR) --out $(FOUR_STATE_DIR) --timeout $(FOUR_STATE_TIMEOUT)

top-scan-stitch: $(TOP_SCAN_DIR)/3_scan.odb
# The same chains on both levels' final databases
$(TOP_SCAN_DIR)/sim_final/result.txt: $(STAMP_DIR)/top-scan-sim.sum $(TOP_DIR)/final.odb $(TOP_SCAN_DIR)/chains.txt \
  $(TILE_DIR)/final.odb $(TILE_CHAINS) | $(RUNTIME_LIBS)
	$(TOP_SCAN_TASKSET) python3 scripts/scan_shift_sim.py --level top --simulator icarus \
	  --odb $(TOP_DIR)/final.odb --chains $(TOP_SCAN_DIR)/chains.txt \
	  --tile-netlist $(TILE_DIR)/final.odb --tile-chains $(TILE_CHAINS) \
	  --lib-dir $(LIB_DIR) --out $(TOP_SCAN_DIR)/sim_final --threads $(TOP_SCAN_THREADS)

top-scan-sim: $(TOP_SCAN_DIR)/sim/result.txt
top-scan-sim-final: $(TOP_SCAN_DIR)/sim_final/result.txt
four-state-sim: $(FOUR_STATE_DIR)/result.txt

.PHONY: top-scan-stitch top-scan-sim top-scan-sim-final four-state-sim
