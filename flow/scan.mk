# nma_tile scan chains on the placed database, and their shift simulation

SCAN_DIR := $(TILE_DIR)/scan
SCAN_THREADS ?= 4

$(STAMP_DIR)/scan-stitch.sum: flow/tile/scan_stitch.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(STAMP_DIR)/scan-sim.sum: scripts/scan_shift_sim.py scripts/scan_shift_sim_tb.sv \
  tests/models/ICGx1_ASAP7_75t_R.v macros/fakeregfile_128x64.v FORCE
	$(stamp)

# The chain list is written with the database.
$(SCAN_DIR)/5_scan.odb: $(STAMP_DIR)/scan-stitch.sum $(TILE_DIR)/5_place.odb | $(RUNTIME_LIBS)
	@mkdir -p $(SCAN_DIR)
	$(TILE_ENV) SCAN_DIR=$(SCAN_DIR) THREADS=$(SCAN_THREADS) $(OPENROAD) flow/tile/scan_stitch.tcl 2>&1 | tee $(SCAN_DIR)/5_scan.log

$(SCAN_DIR)/chains.txt: $(SCAN_DIR)/5_scan.odb
	test -s $@

$(SCAN_DIR)/sim/result.txt: $(STAMP_DIR)/scan-sim.sum $(SCAN_DIR)/5_scan.odb $(SCAN_DIR)/chains.txt | $(RUNTIME_LIBS)
	python3 scripts/scan_shift_sim.py --odb $(SCAN_DIR)/5_scan.odb --chains $(SCAN_DIR)/chains.txt \
	  --lib-dir $(LIB_DIR) --out $(SCAN_DIR)/sim --threads $(SCAN_THREADS)

# The tree stage orders each chain again by leaf net and writes the order
# that the final database holds.
TILE_CHAINS := $(TILE_DIR)/chains.txt

$(TILE_CHAINS): $(TILE_DIR)/6_cts.odb
	test -s $@

# The final chains, through the hold buffers and resized cells that the
# back end put into them.
$(SCAN_DIR)/sim_final/result.txt: $(STAMP_DIR)/scan-sim.sum $(TILE_DIR)/final.odb $(TILE_CHAINS) | $(RUNTIME_LIBS)
	python3 scripts/scan_shift_sim.py --odb $(TILE_DIR)/final.odb --chains $(TILE_CHAINS) \
	  --lib-dir $(LIB_DIR) --out $(SCAN_DIR)/sim_final --threads $(SCAN_THREADS)

tile-scan-stitch: $(SCAN_DIR)/5_scan.odb
tile-scan-sim: $(SCAN_DIR)/sim/result.txt
tile-scan-sim-final: $(SCAN_DIR)/sim_final/result.txt

.PHONY: tile-scan-stitch tile-scan-sim tile-scan-sim-final
