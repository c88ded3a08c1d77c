# make handoff: the views of both levels that chip integration takes, in build/handoff

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CPUS ?= 14
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -exit

# The tile's views come from the database that make finds when it reads its
# files (TILE_VIEW_DB), which on a clean checkout is the placement. So the
# tile is built to its final database first, and the views, the top and the
# hand-off in a make of their own that is told to take the final database.
handoff: $(TILE_FINAL_ODB)
	$(MAKE) handoff-files TILE_VIEW_DB=$(TILE_FINAL_ODB)

ifneq ($(filter handoff-files $(HANDOFF_DIR)/%,$(MAKECMDGOALS)),)
ifneq ($(TILE_VIEW_DB),$(TILE_FINAL_ODB))
$(error handoff: the tile's views would come from $(TILE_VIEW_DB), not $(TILE_FINAL_ODB); run make handoff)
endif
endif

# copies
# An entry names the file in the hand-off, the flow's file, the stage
# database that the file was written from, and what make builds for it.
HANDOFF_ENTRIES :=

define handoff_copy
HANDOFF_ENTRIES += $(1)|$(2)|$(3)
$(HANDOFF_DIR)/$(1): $(4)
	@test -s $(2) || { echo "handoff: $(2) is missing, so $(1) cannot be written" >&2; exit 1; }
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# tile
$(eval $(call handoff_copy,nma_tile.lef,$(TILE_DIR)/nma_tile.lef,$(TILE_VIEW_DB),$(TILE_DIR)/nma_tile.lef))
$(eval $(call handoff_copy,nma_tile.gds,$(TILE_GDS),$(TILE_FINAL_ODB),$(TILE_FINAL_ODB)))
$(foreach corner,SS TT FF,$(eval $(call handoff_copy,nma_tile_$(corner).lib,$(TILE_DIR)/nma_tile_$(corner).lib,$(TILE_VIEW_DB),$(TILE_DIR)/nma_tile_$(corner).lib)))
$(eval $(call handoff_copy,nma_tile.v,$(TILE_FINAL_NETLIST),$(TILE_FINAL_ODB),$(TILE_FINAL_ODB)))
$(foreach corner,SS FF,$(eval $(call handoff_copy,nma_tile_$(corner).spef,$(TILE_FINAL_SPEF),$(TILE_ROUTED).odb,$(TILE_FINAL_ODB))))
$(foreach mode,func func_scan shift,$(eval $(call handoff_copy,nma_tile_$(mode).sdc,constraints/nma_tile_$(mode).sdc,-,constraints/nma_tile_$(mode).sdc)))

# top
$(eval $(call handoff_copy,nma_top.gds,$(TOP_GDS),$(TOP_FINAL_ODB),$(TOP_GDS)))
$(eval $(call handoff_copy,nma_top.v,$(TOP_FINAL_NETLIST),$(TOP_FINAL_ODB),$(TOP_FINAL_ODB)))
$(foreach corner,SS FF,$(eval $(call handoff_copy,nma_top_$(corner).spef,$(TOP_FINAL_SPEF),$(TOP_FINAL_ODB),$(TOP_FINAL_ODB))))
$(foreach mode,func func_scan shift,$(eval $(call handoff_copy,nma_top_$(mode).sdc,constraints/nma_top_$(mode).sdc,-,constraints/nma_top_$(mode).sdc)))

# SPEF at TT
# The flow times SS and FF on one SPEF a level, because the kit's extraction
# rules hold a single process corner. TT is extracted again from the final
# database with the same rules, in a session that writes no database.
HANDOFF_ENTRIES += nma_tile_TT.spef|extracted|$(TILE_FINAL_ODB) nma_top_TT.spef|extracted|$(TOP_FINAL_ODB)

$(HANDOFF_DIR)/nma_tile_TT.spef: $(TILE_FINAL_ODB) scripts/handoff_extract.tcl flow/common/platform.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(TILE_FINAL_ODB) HANDOFF_SPEF=$@.partial \
	  $(HANDOFF_OPENROAD) scripts/handoff_extract.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/nma_tile_TT_extract.log
	mv $@.partial $@

$(HANDOFF_DIR)/nma_top_TT.spef: $(TOP_FINAL_ODB) flow/top/extract.tcl flow/top/rename_nets.tcl flow/common/platform.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	TOP_IN=$(TOP_FINAL_ODB) TOP_ROUTE_SPEF=$@.partial \
	  $(HANDOFF_OPENROAD) flow/top/extract.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/nma_top_TT_extract.log
	mv $@.partial $@

# manifest
# Written on every run, since the commit can change when no view does.
HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF_DIR)/$(firstword $(subst |, ,$(entry))))

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --out $@.partial $(foreach entry,$(HANDOFF_ENTRIES),'$(entry)')
	mv $@.partial $@

handoff-files: $(HANDOFF_DIR)/MANIFEST.txt
	@cat $<

.PHONY: handoff handoff-files
