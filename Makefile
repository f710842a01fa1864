include tools/flow.mk
include flow/kit.mk

LEVELS := xp_port xp_vport
BUILD := build
STAMP := python3 scripts/stamp.py

# CONSTRAINTS AND SOURCES
# A level is built against its functional constraints. Until these exist, a throwaway file in build/sdc serves.
sdc = $(firstword $(wildcard constraints/$(1)_func.sdc) $(BUILD)/sdc/$(1).sdc)
RTL_DIRS ?= rtl model
rtl = $(shell python3 scripts/rtl_files.py $(1) $(RTL_DIRS))

# SYNTHESIS
# The top keeps its partitions as boxes, as it will hold them hardened. Its reset synchronizers need the
# flop with an asynchronous reset, which stays off the scan chains.
BOXES.xp_top := xp_port xp_vport
DONT_USE.xp_top := $(filter-out DFFASRHQN*,$(DONT_USE))

define synth_rule
.PHONY: $(1)-synth
$(1)-synth:
	@mkdir -p $(BUILD)/$(1)
	@$(STAMP) $(BUILD)/$(1)/synth.stamp --in $$(call rtl,$(1)) $$(call sdc,$(1)) tools/synth.tcl tools/synthesize.sh \
	  --out $(BUILD)/$(1)/synth.v -- \
	  env SYNTH_TOP=$(1) SYNTH_FILES="$$(call rtl,$(1))" SYNTH_SDC=$$(call sdc,$(1)) SYNTH_LIBS="$(LIBS_SS)" \
	  SYNTH_DONT_USE="$(or $(DONT_USE.$(1)),$(DONT_USE))" SYNTH_MACROS="$(MACRO) $(BOXES.$(1))" THREADS=$(THREADS) SYNTH_OUT=$(BUILD)/$(1)/synth.v \
	  SYNTH_STAT=$(BUILD)/$(1)/reports/synth.stat SYNTH_RECORD=$(BUILD)/$(1)/reports/synth.registers \
	  LOG=$(BUILD)/$(1)/logs/synth.log $(SYNTHESIZE)
endef

# LAYOUT STAGES
# Each stage starts from the database of the one before and writes its own (odb and DEF). It is redone when the
# content of its inputs or its command changes. A stage is: name, the stage before, its own scripts.
layout_env = env LEVEL=$(1) RESULTS=$(BUILD)/$(1) THREADS=$(THREADS) KIT=$(KIT) SCRIPTS=scripts \
  LEFS="$(LEFS)" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" SDC=$(call sdc,$(1)) NETLIST=$(BUILD)/$(1)/synth.v \
  DONT_USE="$(or $(DONT_USE.$(1)),$(DONT_USE))"
stage_input = $(if $(filter synth,$(2)),synth.v,$(2).odb)

define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(1)-$(3)
	@mkdir -p $(BUILD)/$(1)/logs
	@$(STAMP) $(BUILD)/$(1)/$(2).stamp --in $(BUILD)/$(1)/$(call stage_input,$(1),$(3)) $$(call sdc,$(1)) \
	  flow/common.tcl flow/$(1).tcl flow/$(2).tcl $(4) --out $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def -- \
	  $$(call layout_env,$(1)) $(LAYOUT) -log $(BUILD)/$(1)/logs/$(2).log flow/$(2).tcl
endef

# PICTURE
define picture_rule
.PHONY: $(1)-picture $(1)
$(1)-picture: $(1)-place
	@$(STAMP) $(BUILD)/$(1)/picture.stamp --in $(BUILD)/$(1)/place.def flow/picture.tcl --out $(BUILD)/$(1)/place.png -- \
	  env LEFS="$(LEFS)" DEF=$(BUILD)/$(1)/place.def IMAGE=$(BUILD)/$(1)/place.png $(PICTURE) flow/picture.tcl
$(1): $(1)-picture
endef

# GDS AND VIEWS
# The GDS merges the kit's cell layouts into the routed DEF. Each timing view is written in a session of its own,
# with only its corner loaded, and the slow one also writes the LEF abstract.
STREAM := klayout -zz
LIBS.slow := $(LIBS_SS)
LIBS.typical := $(LIBS_TT)
LIBS.fast := $(LIBS_FF)

define view_rule
.PHONY: $(1)-view-$(2)
$(1)-view-$(2): $(1)-route
	@$(STAMP) $(BUILD)/$(1)/view_$(2).stamp --in $(BUILD)/$(1)/final.odb $$(call sdc,$(1)) flow/common.tcl flow/views.tcl \
	  --out $(BUILD)/$(1)/$(1)_$(2).lib -- \
	  $$(call layout_env,$(1)) CORNER=$(2) LIBS="$(LIBS.$(2))" $(LAYOUT) -log $(BUILD)/$(1)/logs/view_$(2).log flow/views.tcl
endef

define finish_rule
.PHONY: $(1)-gds $(1)-finish
$(1)-gds: $(1)-route
	@$(STAMP) $(BUILD)/$(1)/gds.stamp --in $(BUILD)/$(1)/final.def flow/gds.py --out $(BUILD)/$(1)/final.gds -- \
	  env TOP=$(1) TECH=$(KIT_TECH) LEFS="$(LEFS)" CELL_GDS="$(CELL_GDS)" EMPTY_CELLS="$(EMPTY_CELLS)" \
	  DEF=$(BUILD)/$(1)/final.def OUT=$(BUILD)/$(1)/final.gds $(STREAM) -r flow/gds.py
$(1)-finish: $(1)-gds $(1)-view-slow $(1)-view-typical $(1)-view-fast
$(1): $(1)-finish
endef

$(foreach level,$(LEVELS),\
  $(eval $(call synth_rule,$(level)))\
  $(eval $(call stage_rule,$(level),floorplan,synth,flow/pins.tcl scripts/scan_swap.tcl))\
  $(eval $(call stage_rule,$(level),pdn,floorplan,))\
  $(eval $(call stage_rule,$(level),place,pdn,flow/figures.tcl scripts/scan_stitch.tcl))\
  $(eval $(call stage_rule,$(level),cts,place,flow/figures.tcl))\
  $(eval $(call stage_rule,$(level),route,cts,flow/figures.tcl))\
  $(eval $(call view_rule,$(level),slow))\
  $(eval $(call view_rule,$(level),typical))\
  $(eval $(call view_rule,$(level),fast))\
  $(eval $(call finish_rule,$(level)))\
  $(eval $(call picture_rule,$(level))))

$(eval $(call synth_rule,xp_top))

# TILE
# The top is laid out with its partitions as placed blocks. Each is read from its final LEF and slow timing view
# where those exist, else from an abstract and a view written from its placement.
tile_view = $(firstword $(wildcard $(BUILD)/$(1)/$(1)$(2)) $(BUILD)/xp_top/abstracts/$(1)$(2))
TILE_LEFS := $(foreach part,$(BOXES.xp_top),$(call tile_view,$(part),.lef))
TILE_VIEWS := $(TILE_LEFS) $(foreach part,$(BOXES.xp_top),$(call tile_view,$(part),_slow.lib))

define abstract_rule
.PHONY: xp_top-abstract-$(1)
xp_top-abstract-$(1): $(1)-place
	@mkdir -p $(BUILD)/xp_top/abstracts $(BUILD)/xp_top/logs
	@$(STAMP) $(BUILD)/xp_top/abstracts/$(1).stamp --in $(BUILD)/$(1)/place.odb $$(call sdc,$(1)) flow/abstract.tcl \
	  --out $(BUILD)/xp_top/abstracts/$(1).lef $(BUILD)/xp_top/abstracts/$(1)_slow.lib -- \
	  env PART=$(1) PART_DB=$(BUILD)/$(1)/place.odb PART_SDC=$$(call sdc,$(1)) RESULTS=$(BUILD)/xp_top/abstracts \
	  THREADS=$(THREADS) KIT=$(KIT) LIBS_SS="$(LIBS_SS)" $(LAYOUT) -log $(BUILD)/xp_top/logs/abstract_$(1).log flow/abstract.tcl
endef

$(foreach part,$(BOXES.xp_top),$(eval $(call abstract_rule,$(part))))
$(eval $(call stage_rule,xp_top,tile_floorplan,synth,flow/tile.tcl flow/tile_pins.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_pdn,tile_floorplan,flow/tile.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_place,tile_pdn,flow/tile.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_groute,tile_place,flow/tile.tcl $(TILE_VIEWS)))
xp_top-tile_floorplan: $(foreach part,$(BOXES.xp_top),xp_top-abstract-$(part))

# Pictures of the placed tile and of its global route overflow, and the feed points for the IR check
.PHONY: xp_top-tile
xp_top-tile: xp_top-tile_groute
	@$(STAMP) $(BUILD)/xp_top/tile_picture.stamp --in $(BUILD)/xp_top/tile_place.def flow/tile_picture.tcl \
	  --out $(BUILD)/xp_top/tile_place.png -- env LEFS="$(LEFS) $(TILE_LEFS)" DEF=$(BUILD)/xp_top/tile_place.def \
	  IMAGE=$(BUILD)/xp_top/tile_place.png $(PICTURE) flow/tile_picture.tcl
	python3 scripts/congestion_map.py --def $(BUILD)/xp_top/tile_place.def --lef $(TILE_LEFS) \
	  --report $(BUILD)/xp_top/reports/tile_groute.congestion.rpt --out $(BUILD)/xp_top/tile_congestion.png
	python3 scripts/power_sources.py $(BUILD)/xp_top/tile_pdn.def > $(BUILD)/xp_top/reports/power_sources.toml

.PHONY: all
all: $(LEVELS)

# CI
# xp_port through placement, then the layout checks and an equivalence check of the placed netlist
.PHONY: ci-flow
ci-flow: xp_port-place
	@$(call layout_env,xp_port) $(LAYOUT) -log $(BUILD)/xp_port/logs/check.log flow/check.tcl
	$(EQUIVALENCE) xp_port "$(call rtl,xp_port)" "$(LIBS_SS)" $(MACRO) $(BUILD)/xp_port/place.v $(BUILD)/xp_port/equivalence

# Pin edges, pin order, bond sites and scan chains of both partitions
.PHONY: check-floorplan
check-floorplan: xp_port-place xp_vport-place
	@$(call layout_env,xp_port) $(LAYOUT) -log $(BUILD)/xp_port/logs/check_floorplan.log flow/check_floorplan.tcl
	@$(call layout_env,xp_vport) $(LAYOUT) -log $(BUILD)/xp_vport/logs/check_floorplan.log flow/check_floorplan.tcl

# Early sign-off: constraints and taps of each placed partition, and the top's constraints on its netlist
.PHONY: early-xp_port early-xp_vport early-xp_top
early-xp_port: xp_port-place
	signoff run signoff/xp_port.toml --early $(BUILD)/xp_port/place.def
early-xp_vport: xp_vport-place
	signoff run signoff/xp_vport.toml --early $(BUILD)/xp_vport/place.def
early-xp_top: xp_top-synth
	signoff run signoff/xp_top.toml --early $(BUILD)/xp_top/synth.v

# PROTOCOL MODELS
.PHONY: model
model:
	$(MAKE) -C model model
