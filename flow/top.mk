# nma_top flow, the macro's Liberty copy and the floorplan checks

TOP_DIR := $(BUILD)/top
CHECK_DIR := $(BUILD)/checks

# inputs
TOP_NETLIST ?= $(SYNTH_DIR)/nma_top.v
TOP_SDC ?= constraints/nma_top_func.sdc
TILE_LEF ?= $(TILE_DIR)/nma_tile.lef
TILE_LIB ?= $(TILE_DIR)/nma_tile_SS.lib

# macro Liberty
# Both levels and the sign-off configurations read this copy.
MACRO_LIB := $(BUILD)/macro/fakeregfile_128x64.lib
MACRO_POWER_MW := 1.5

# floorplan
# The spine is 70 um wide (69.984 on the 0.432 um grid). A narrower spine
# overflows the vertical layers at its south corners, where the response
# buses run north to the south stations and the rank buses enter it.
TOP_SPINE_WIDTH := 70
TOP_CHANNEL := 10.8
TOP_STRIP := 30.24
TOP_NORTH_MARGIN := 2.16
TOP_KEEPOUT_SIZE := 20
TOP_KEEPOUT_SOUTH := 30

# placement
TOP_STATION_DEPTH := 15

# routing
TOP_MAX_LAYER := M7

TOP_SETTINGS = TOP_SPINE_WIDTH=$(TOP_SPINE_WIDTH) TOP_CHANNEL=$(TOP_CHANNEL) TOP_STRIP=$(TOP_STRIP) \
  TOP_NORTH_MARGIN=$(TOP_NORTH_MARGIN) TOP_KEEPOUT_SIZE=$(TOP_KEEPOUT_SIZE) \
  TOP_KEEPOUT_SOUTH=$(TOP_KEEPOUT_SOUTH) TOP_STATION_DEPTH=$(TOP_STATION_DEPTH) \
  TOP_MAX_LAYER=$(TOP_MAX_LAYER)
TOP_ENV = LIB_DIR=$(LIB_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) TOP_REPORTS=$(TOP_DIR)/reports $(TOP_SETTINGS)

# macro Liberty copy
# The one-instance power check fails unless the copy reads the target.
$(MACRO_LIB): scripts/scale_macro_liberty.py $(KIT_LIB)/fakeregfile_128x64.lib flow/top/macro_power.tcl
	@mkdir -p $(@D)
	python3 scripts/scale_macro_liberty.py --target-mw $(MACRO_POWER_MW) \
	  $(KIT_LIB)/fakeregfile_128x64.lib $@.partial
	MACRO_LIB=$@.partial MACRO_TARGET_MW=$(MACRO_POWER_MW) \
	  MACRO_POWER_REPORT=$(@D)/power.rpt \
	  $(OPENROAD) flow/top/macro_power.tcl 2>&1 | tee $(@D)/power.log
	mv $@.partial $@

macro-lib: $(MACRO_LIB)

# stages
# The settings are kept in a stamp of their own, so that a stage reruns when
# a value changes and not on every edit of this file.
$(STAMP_DIR)/top-settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMP_DIR)/top-%.sum: flow/top/%.tcl flow/top/pins.tcl $(STAMP_DIR)/top-settings.txt $(COMMON_TCL) FORCE
	$(stamp)

define top_stage
$(TOP_DIR)/$(1).odb: $(STAMP_DIR)/top-$(2).sum $(3) | $(RUNTIME_LIBS)
	@mkdir -p $(TOP_DIR)
	$(TOP_ENV) TOP_IN=$(4) TOP_OUT=$$@.partial TOP_GUIDES=$(TOP_DIR)/$(1).guide TOP_IMAGES=$(TOP_DIR)/images \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/$(2).tcl 2>&1 | tee $(TOP_DIR)/$(1).log
	mv $$@.partial $$@
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB),))
$(eval $(call top_stage,2_pdn,pdn,$(TOP_DIR)/1_floorplan.odb,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_place,place,$(TOP_DIR)/2_pdn.odb $(TOP_SDC),$(TOP_DIR)/2_pdn.odb))
$(eval $(call top_stage,4_groute,groute,$(TOP_DIR)/3_place.odb,$(TOP_DIR)/3_place.odb))

top-floorplan: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-groute: $(TOP_DIR)/4_groute.odb

# floorplan checks
# The tile and the top are judged after placement with repair.
CHECK_FLOORPLAN := $(OPENROAD:-exit=) -python scripts/check_floorplan.py

check-floorplan-tile: $(TILE_DIR)/5_place.odb
	@mkdir -p $(CHECK_DIR)
	$(CHECK_FLOORPLAN) --level tile --odb $< $(foreach file,Makefile $(wildcard flow/tile*.mk),--settings $(file)) \
	  2>&1 | tee $(CHECK_DIR)/tile.rpt

check-floorplan-top: $(TOP_DIR)/3_place.odb
	@mkdir -p $(CHECK_DIR)
	$(CHECK_FLOORPLAN) --level top --odb $< --settings flow/top.mk 2>&1 | tee $(CHECK_DIR)/top.rpt

check-floorplan: check-floorplan-tile check-floorplan-top

clean-top:
	rm -rf $(TOP_DIR) $(CHECK_DIR) $(STAMP_DIR)/top-*

.PHONY: macro-lib top-floorplan top-place top-groute check-floorplan check-floorplan-tile \
  check-floorplan-top clean-top
