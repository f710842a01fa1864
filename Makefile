include tools/flow.mk
include flow/kit.mk

LEVELS := xp_port xp_vport
BUILD := build
STAMP := python3 scripts/stamp.py
# The Python that has the klayout module, for the floorplan picture
PYTHON_EXE ?= python3

# CONSTRAINTS AND SOURCES
# A level is built against its functional constraints. Until these exist, a throwaway file in build/sdc serves.
sdc = $(firstword $(wildcard constraints/$(1)_func.sdc) $(BUILD)/sdc/$(1).sdc)
# Every constraint file of a level, including those that its functional file sources, for the stamps
sdc_inputs = $(wildcard constraints/$(1)_*.sdc) $(if $(filter xp_top,$(1)),,$(wildcard constraints/xp_partition.sdc))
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
	@$(STAMP) $(BUILD)/$(1)/synth.stamp --in $$(call rtl,$(1)) $$(call sdc_inputs,$(1)) tools/synth.tcl tools/synthesize.sh \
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
	@$(STAMP) $(BUILD)/$(1)/$(2).stamp --in $(BUILD)/$(1)/$(call stage_input,$(1),$(3)) $$(call sdc_inputs,$(1)) \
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
# The routed partition, drawn as the routed tile is
.PHONY: $(1)-route-picture
$(1)-route-picture: $(1)-eco
	@$(STAMP) $(BUILD)/$(1)/route_picture.stamp --in $(BUILD)/$(1)/final.def flow/tile_route_picture.tcl --out $(BUILD)/$(1)/final.png -- \
	  env LEFS="$(LEFS)" DEF=$(BUILD)/$(1)/final.def IMAGE=$(BUILD)/$(1)/final.png $(PICTURE) flow/tile_route_picture.tcl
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
$(1)-view-$(2): $(1)-eco
	@$(STAMP) $(BUILD)/$(1)/view_$(2).stamp --in $(BUILD)/$(1)/final.odb $$(call sdc_inputs,$(1)) flow/common.tcl flow/views.tcl \
	  --out $(BUILD)/$(1)/$(1)_$(2).lib $(BUILD)/$(1)/$(1)_$(2).clock -- \
	  $$(call layout_env,$(1)) CORNER=$(2) LIBS="$(LIBS.$(2))" $(LAYOUT) -log $(BUILD)/$(1)/logs/view_$(2).log flow/views.tcl
endef

define finish_rule
.PHONY: $(1)-gds $(1)-finish
$(1)-gds: $(1)-eco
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
  $(eval $(call stage_rule,$(level),eco,route,flow/figures.tcl $(ROUTED_REPAIR)))\
  $(eval $(call view_rule,$(level),slow))\
  $(eval $(call view_rule,$(level),typical))\
  $(eval $(call view_rule,$(level),fast))\
  $(eval $(call finish_rule,$(level)))\
  $(eval $(call picture_rule,$(level))))

$(eval $(call synth_rule,xp_top))

# TILE
# The top is laid out with its partitions as placed blocks, each read from its final LEF and timing views, so the
# tile's first stage waits for the partitions' finish (make -j then orders them). An abstract and a view written
# from a partition's placement (make xp_top-abstract-PART) serve a trial of the tile before the partition is routed:
# flow/tile.tcl reads them where the final views are missing.
tile_view = $(BUILD)/$(1)/$(1)$(2)
TILE_LEFS := $(foreach part,$(BOXES.xp_top),$(call tile_view,$(part),.lef))
TILE_VIEWS := $(TILE_LEFS) $(foreach part,$(BOXES.xp_top),$(call tile_view,$(part),_slow.lib) $(call tile_view,$(part),_slow.clock))
TILE_FAST_VIEWS := $(foreach part,$(BOXES.xp_top),$(BUILD)/$(part)/$(part)_fast.lib)
TILE_GDS := $(foreach part,$(BOXES.xp_top),$(BUILD)/$(part)/final.gds)

define abstract_rule
.PHONY: xp_top-abstract-$(1)
xp_top-abstract-$(1): $(1)-place
	@mkdir -p $(BUILD)/xp_top/abstracts $(BUILD)/xp_top/logs
	@$(STAMP) $(BUILD)/xp_top/abstracts/$(1).stamp --in $(BUILD)/$(1)/place.odb $$(call sdc_inputs,$(1)) flow/abstract.tcl \
	  --out $(BUILD)/xp_top/abstracts/$(1).lef $(BUILD)/xp_top/abstracts/$(1)_slow.lib -- \
	  env PART=$(1) PART_DB=$(BUILD)/$(1)/place.odb PART_SDC=$$(call sdc,$(1)) RESULTS=$(BUILD)/xp_top/abstracts \
	  THREADS=$(THREADS) KIT=$(KIT) LIBS_SS="$(LIBS_SS)" $(LAYOUT) -log $(BUILD)/xp_top/logs/abstract_$(1).log flow/abstract.tcl
endef

$(foreach part,$(BOXES.xp_top),$(eval $(call abstract_rule,$(part))))
$(eval $(call stage_rule,xp_top,tile_floorplan,synth,flow/tile.tcl flow/tile_pins.tcl scripts/scan_swap.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_pdn,tile_floorplan,flow/tile.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_place,tile_pdn,flow/tile.tcl flow/tile_scan.tcl flow/tile_scan_enable.tcl flow/tile_ports.tcl $(TILE_SETTINGS) $(LINK_ROUTING) $(TILE_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_groute,tile_place,flow/tile.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_cts,tile_place,flow/tile.tcl flow/tile_feeds.tcl flow/figures.tcl $(TILE_SETTINGS) $(TILE_VIEWS) $(TILE_FAST_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_route,tile_cts,flow/tile.tcl flow/figures.tcl $(TILE_SETTINGS) $(LINK_ROUTING) $(TILE_VIEWS) $(TILE_FAST_VIEWS)))
$(eval $(call stage_rule,xp_top,tile_eco,tile_route,flow/tile.tcl flow/tile_feeds.tcl flow/figures.tcl $(TILE_SETTINGS) $(ROUTED_REPAIR) $(TILE_VIEWS) $(TILE_FAST_VIEWS)))
xp_top-tile_floorplan: $(foreach part,$(BOXES.xp_top),$(part)-finish)

# Pictures of the placed tile and of its global route overflow, and the feed points for the IR check
.PHONY: xp_top-tile
xp_top-tile: xp_top-tile_groute
	@$(STAMP) $(BUILD)/xp_top/tile_picture.stamp --in $(BUILD)/xp_top/tile_place.def flow/tile_picture.tcl \
	  --out $(BUILD)/xp_top/tile_place.png -- env LEFS="$(LEFS) $(TILE_LEFS)" DEF=$(BUILD)/xp_top/tile_place.def \
	  IMAGE=$(BUILD)/xp_top/tile_place.png $(PICTURE) flow/tile_picture.tcl
	python3 scripts/congestion_map.py --def $(BUILD)/xp_top/tile_place.def --lef $(TILE_LEFS) \
	  --report $(BUILD)/xp_top/reports/tile_groute.congestion.rpt --out $(BUILD)/xp_top/tile_congestion.png
	python3 scripts/power_sources.py $(BUILD)/xp_top/tile_pdn.def > $(BUILD)/xp_top/reports/power_sources.toml

# M7 over the bond window at global route, and the worst drop of each rail with the top's and a partition's added,
# from the sign-off runs' IR outputs
SIGNOFF_RUNS ?= build/signoff
.PHONY: xp_top-window ir-combined
xp_top-window: xp_top-tile_groute
	@$(call layout_env,xp_top) $(LAYOUT) -log $(BUILD)/xp_top/logs/window_usage.log flow/window_usage.tcl
ir-combined:
	python3 scripts/ir_combined.py --top $(SIGNOFF_RUNS)/xp_top --def $(BUILD)/xp_top/final.def \
	  --partition xp_port=$(SIGNOFF_RUNS)/xp_port --partition xp_vport=$(SIGNOFF_RUNS)/xp_vport \
	  --lef $(BUILD)/xp_port/xp_port.lef $(BUILD)/xp_vport/xp_vport.lef --out $(SIGNOFF_RUNS)/ir_combined.txt

# Routed tile: its GDS with the partitions' own, and a picture of its wiring
.PHONY: xp_top-gds xp_top-picture xp_top
xp_top-gds: xp_top-tile_eco
	@$(STAMP) $(BUILD)/xp_top/gds.stamp --in $(BUILD)/xp_top/final.def flow/tile_gds.py $(TILE_LEFS) $(TILE_GDS) \
	  --out $(BUILD)/xp_top/final.gds -- \
	  env TOP=xp_top TECH=$(KIT_TECH) LEFS="$(LEFS) $(TILE_LEFS)" CELL_GDS="$(CELL_GDS)" PART_GDS="$(TILE_GDS)" \
	  EMPTY_CELLS="$(EMPTY_CELLS)" DEF=$(BUILD)/xp_top/final.def OUT=$(BUILD)/xp_top/final.gds $(STREAM) -r flow/tile_gds.py
xp_top-picture: xp_top-tile_eco
	@$(STAMP) $(BUILD)/xp_top/route_picture.stamp --in $(BUILD)/xp_top/final.def flow/tile_route_picture.tcl \
	  --out $(BUILD)/xp_top/final.png -- env LEFS="$(LEFS) $(TILE_LEFS)" DEF=$(BUILD)/xp_top/final.def \
	  IMAGE=$(BUILD)/xp_top/final.png $(PICTURE) flow/tile_route_picture.tcl
xp_top: xp_top-gds xp_top-picture

# Floorplan of the routed tile from its GDS, with the partitions' macros, the bond window and the M8 and M9 mesh
.PHONY: xp_top-floorplan-picture
xp_top-floorplan-picture: xp_top-gds
	@$(STAMP) $(BUILD)/xp_top/floorplan_picture.stamp --in $(BUILD)/xp_top/final.gds flow/floorplan_picture.py $(MACRO_LEF) \
	  --out $(BUILD)/xp_top/floorplan.png -- env TECH=$(KIT_TECH) MACRO_LEFS="$(MACRO_LEF)" PARTITIONS="$(BOXES.xp_top)" \
	  GDS=$(BUILD)/xp_top/final.gds IMAGE=$(BUILD)/xp_top/floorplan.png $(PYTHON_EXE) flow/floorplan_picture.py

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

# OWN CHECKS
# Scan shift through every chain and the die wrapper register, control outputs known after reset, the targets
# that sign-off does not judge, the bond ports, and flat timing and clock arrival across the levels. They judge
# what the flow has built, and a missing database fails them.
CHECKS ?= $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells.v
MACRO_MODEL := tb/$(MACRO).sv
FLAT := $(CHECKS)/flat
TOP_NETLIST := $(CHECKS)/xp_top.v
# The top is judged on its routed database, else on its clock tree, where either is newer than its placement.
# Otherwise the latest of its placement and global route stands in.
top_database = $(shell cd $(BUILD)/xp_top 2>/dev/null && for stage in final tile_cts; do \
  [ $$stage.odb -nt tile_place.odb ] && { echo $(BUILD)/xp_top/$$stage.odb; exit; }; done; \
  ls -t tile_groute.odb tile_place.odb 2>/dev/null | head -1 | sed 's|^|$(BUILD)/xp_top/|')

write_top_netlist = env DATABASE="$(top_database)" OUT=$(TOP_NETLIST) $(LAYOUT) -log $(CHECKS)/xp_top_netlist.log \
  flow/netlist.tcl > /dev/null

$(CELL_MODELS): scripts/liberty_cells.py
	@mkdir -p $(CHECKS)
	python3 scripts/liberty_cells.py --out $@ $(filter-out $(MACRO_LIB),$(LIBS_SS))

.PHONY: check-scan check-xstate check-targets check-bond flat-parasitics flat-timing check-clocks own-checks cell-counts
check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan; status=0; \
	for level in $(LEVELS); do \
	  python3 scripts/scan_shift.py $$level --build $(BUILD) --cells $(CELL_MODELS) --models $(MACRO_MODEL) \
	    --work $(CHECKS)/scan --simulate "$(SIMULATE)" || status=1; \
	done; \
	python3 scripts/scan_shift.py xp_vport --wrapper --build $(BUILD) --cells $(CELL_MODELS) \
	  --models $(MACRO_MODEL) --work $(CHECKS)/scan --simulate "$(SIMULATE)" || status=1; \
	$(write_top_netlist) || status=1; \
	for register in "" --wrapper; do \
	  python3 scripts/scan_shift.py xp_top $$register --netlist $(TOP_NETLIST) --build $(BUILD) \
	    --cells $(CELL_MODELS) --models $(MACRO_MODEL) --work $(CHECKS)/scan --simulate "$(SIMULATE)" || status=1; \
	done; \
	exit $$status

check-xstate: $(CELL_MODELS)
	@status=0; \
	python3 scripts/xstate_check.py xp_top --rtl $(call rtl,xp_top) --models $(MACRO_MODEL) \
	  --work $(CHECKS)/xstate/xp_top --simulate "$(SIMULATE)" || status=1; \
	for level in $(LEVELS); do \
	  python3 scripts/xstate_check.py $$level --netlist $(BUILD)/$$level/final.v --cells $(CELL_MODELS) \
	    --models $(MACRO_MODEL) --work $(CHECKS)/xstate/$$level --simulate "$(SIMULATE)" || status=1; \
	done; \
	$(write_top_netlist) || status=1; \
	python3 scripts/xstate_check.py xp_top --netlist $(TOP_NETLIST) --cells $(CELL_MODELS) \
	  --models $(MACRO_MODEL) $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v) --work $(CHECKS)/xstate/tile \
	  --simulate "$(SIMULATE)" || status=1; \
	exit $$status

check-targets:
	@mkdir -p $(CHECKS)/targets; status=0; \
	for database in $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb $(wildcard $(BUILD)/$(level)/final.odb)) \
	    $(top_database); do \
	  level=$$(basename $$(dirname $$database)); \
	  env LEVEL=$$level RESULTS=$(BUILD)/$$level THREADS=$(THREADS) DATABASE=$$database $(LAYOUT) \
	    -log $(CHECKS)/targets/$$level.$$(basename $$database .odb).log flow/check_targets.tcl || status=1; \
	done; \
	[ -n "$(top_database)" ] || { echo "targets of xp_top: no placed database"; status=1; }; \
	exit $$status

# Bond ports of the routed tile, each one via to its xp_vport pin, and inside xp_vport each pin on one buffer
check-bond:
	@mkdir -p $(CHECKS)/bond; status=0; \
	env LEVEL=xp_vport RESULTS=$(BUILD)/xp_vport THREADS=$(THREADS) DATABASE=$(BUILD)/xp_vport/final.odb $(LAYOUT) \
	  -log $(CHECKS)/bond/xp_vport.log flow/check_bond.tcl || status=1; \
	case "$(top_database)" in \
	  *final.odb) env LEVEL=xp_top RESULTS=$(BUILD)/xp_top THREADS=$(THREADS) DATABASE=$(top_database) $(LAYOUT) \
	    -log $(CHECKS)/bond/xp_top.log flow/check_bond.tcl || status=1 ;; \
	  *) echo "bond ports of xp_top: the tile is not routed"; status=1 ;; \
	esac; \
	exit $$status

# FLAT TIMING
# Flat timing and the clock check read every level's netlist and parasitics. Each partition is extracted from its
# routed database. An unrouted top is estimated from its latest database, with ideal clocks until its tree is
# built, which the reports mark as degraded and which never passes. Each report ends on its verdict.
top_routed = $(if $(filter %final.odb,$(top_database)),1,0)
top_tree = $(if $(filter %final.odb %tile_cts.odb,$(top_database)),1,0)
flat_env = env FLAT=$(FLAT) ROUTED=$(top_routed) TREE=$(top_tree) TOP_DATABASE="$(top_database)" THREADS=$(THREADS) \
  LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)"

flat-parasitics:
	@mkdir -p $(FLAT)
	@for level in $(LEVELS); do \
	  $(STAMP) $(FLAT)/$$level.stamp --in $(BUILD)/$$level/final.odb flow/flat_parasitics.tcl \
	    --out $(FLAT)/$$level.spef $(FLAT)/$$level.v -- \
	    env LEVEL=$$level THREADS=$(THREADS) KIT=$(KIT) DATABASE=$(BUILD)/$$level/final.odb OUT=$(FLAT)/$$level.spef \
	    ROUTED=1 $(LAYOUT) -log $(FLAT)/$$level.log flow/flat_parasitics.tcl > /dev/null \
	    || { tail -3 $(FLAT)/$$level.log; exit 1; }; \
	done
	@[ -n "$(top_database)" ] || { echo "flat timing: xp_top has no placed database"; exit 1; }
	@$(STAMP) $(FLAT)/xp_top.stamp --in $(top_database) flow/flat_parasitics.tcl $(filter %.lib,$(TILE_VIEWS)) \
	  --out $(FLAT)/xp_top.spef $(FLAT)/xp_top.v -- \
	  env LEVEL=xp_top THREADS=$(THREADS) KIT=$(KIT) DATABASE="$(top_database)" OUT=$(FLAT)/xp_top.spef \
	  ROUTED=$(top_routed) LIBS_SS="$(LIBS_SS)" VIEWS="$(filter %.lib,$(TILE_VIEWS))" $(LAYOUT) -log $(FLAT)/xp_top.log \
	  flow/flat_parasitics.tcl > /dev/null || { tail -3 $(FLAT)/xp_top.log; exit 1; }

flat-timing: flat-parasitics
	@status=0; \
	for mode in func shift; do \
	  rm -f $(FLAT)/$$mode.rst; \
	  $(flat_env) MODE=$$mode SDC=constraints/xp_top_$$mode.sdc REPORT=$(FLAT)/$$mode.rst $(LAYOUT) \
	    -log $(FLAT)/$$mode.log flow/flat_timing.tcl > /dev/null || { status=1; tail -1 $(FLAT)/$$mode.log; }; \
	  cat $(FLAT)/$$mode.rst 2>/dev/null; \
	  grep -qx "Verdict: pass" $(FLAT)/$$mode.rst 2>/dev/null || status=1; \
	done; \
	exit $$status

# Clock arrival at the boundary registers of every instance and of the top, at SS and FF
check-clocks: flat-parasitics
	@rm -f $(FLAT)/clocks.rst; status=0; \
	$(flat_env) MODE=func SDC=constraints/xp_top_func.sdc REPORT=$(FLAT)/clocks.rst $(LAYOUT) -log $(FLAT)/clocks.log \
	  flow/flat_clocks.tcl > /dev/null || { status=1; tail -1 $(FLAT)/clocks.log; }; \
	cat $(FLAT)/clocks.rst 2>/dev/null; \
	grep -qx "Verdict: pass" $(FLAT)/clocks.rst 2>/dev/null || status=1; \
	exit $$status

own-checks:
	@failed=""; \
	for check in check-scan check-xstate check-targets check-bond flat-timing check-clocks; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: pass"

# Cells per level and for the tile at synthesis, placement and routing (a report, not a check)
cell-counts:
	@mkdir -p $(CHECKS)
	@python3 scripts/cell_counts.py --build $(BUILD) > $(CHECKS)/cell_counts.txt && cat $(CHECKS)/cell_counts.txt

# SIGN-OFF
# make signoff rebuilds every level to GDS, runs the sign-off command at each level, the two partitions side by side
# (each with THREADS cores and its log in BUILD/logs) and then the tile, and then the project's own checks. A failing
# level does not stop the others; the target fails if any of them failed. SIGNOFF_ARGS adds options to every run:
# --release for a release run, which compares the figures with runs/signoff.csv (a run with --record writes that
# file and cannot also be a release run).
ALL_LEVELS := $(LEVELS) xp_top
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: $(ALL_LEVELS)
	@mkdir -p $(BUILD)/logs; failed=""; \
	for level in $(LEVELS); do \
	  ( signoff run signoff/$$level.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff_$$level.txt 2>&1; \
	    echo $$? > $(BUILD)/logs/signoff_$$level.rc ) & \
	done; wait; \
	for level in $(LEVELS); do \
	  cat $(BUILD)/logs/signoff_$$level.txt; \
	  [ "$$(cat $(BUILD)/logs/signoff_$$level.rc)" = 0 ] || failed="$$failed $$level"; \
	done; \
	signoff run signoff/xp_top.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed xp_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi

# HAND-OFF
# Chip integration takes every level's GDS, LEF, Liberty at three corners, netlist, parasitics and the constraints of
# both modes. The kit's extraction has one set of rules, so one SPEF serves every corner.
HANDOFF := $(BUILD)/handoff
CORNERS := slow typical fast
part_views = $(foreach part,$(BOXES.xp_top),$(BUILD)/$(part)/$(part)_$(1).lib)

# The tile's timing views read the partitions' final views of the same corner, one corner per session. The slow
# session also writes the tile's LEF abstract.
define tile_view_rule
.PHONY: xp_top-view-$(1)
xp_top-view-$(1): xp_top-gds $(foreach part,$(BOXES.xp_top),$(part)-view-$(1))
	@$(STAMP) $(BUILD)/xp_top/view_$(1).stamp --in $(BUILD)/xp_top/final.odb $(call sdc_inputs,xp_top) flow/common.tcl \
	  flow/xp_top.tcl flow/tile_views.tcl $(call part_views,$(1)) \
	  --out $(BUILD)/xp_top/xp_top_$(1).lib $(if $(filter slow,$(1)),$(BUILD)/xp_top/xp_top.lef) -- \
	  $(call layout_env,xp_top) CORNER=$(1) LIBS="$(LIBS.$(1))" PART_VIEWS="$(call part_views,$(1))" \
	  $(LAYOUT) -log $(BUILD)/xp_top/logs/view_$(1).log flow/tile_views.tcl
endef

# Extraction of a level's final database. A short or an open fails it, and no SPEF is left.
define extract_rule
.PHONY: $(1)-extract
$(1)-extract: $(1)-gds
	@$(STAMP) $(BUILD)/$(1)/extract.stamp --in $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.v flow/extract.tcl \
	  --out $(BUILD)/$(1)/final.spef -- \
	  env LEVEL=$(1) RESULTS=$(BUILD)/$(1) THREADS=$(THREADS) KIT=$(KIT) \
	  $(LAYOUT) -log $(BUILD)/$(1)/logs/extract.log flow/extract.tcl
endef

$(foreach corner,$(CORNERS),$(eval $(call tile_view_rule,$(corner))))
$(foreach level,$(ALL_LEVELS),$(eval $(call extract_rule,$(level))))

# Each view is named with the stamp of the step that wrote it, and the collection checks it against the database
# that the GDS came from.
handoff_views = --gds $(BUILD)/$(1)/final.gds=$(BUILD)/$(1)/gds.stamp \
  --view $(BUILD)/$(1)/$(1).lef=$(BUILD)/$(1)/view_slow.stamp \
  $(foreach corner,$(CORNERS),--view $(BUILD)/$(1)/$(1)_$(corner).lib=$(BUILD)/$(1)/view_$(corner).stamp) \
  --view $(BUILD)/$(1)/final.v=$(BUILD)/$(1)/gds.stamp --view $(BUILD)/$(1)/final.spef=$(BUILD)/$(1)/extract.stamp \
  --sdc constraints/$(1)_func.sdc --sdc constraints/$(1)_shift.sdc

.PHONY: handoff handoff-views handoff-check
handoff-views: $(foreach level,$(ALL_LEVELS),$(level)-extract $(foreach corner,$(CORNERS),$(level)-view-$(corner)))

# A level whose views could not all be made is still collected, so that its folder and manifest show what is missing.
handoff:
	@status=0; \
	$(MAKE) --no-print-directory -k handoff-views || status=1; \
	$(foreach level,$(ALL_LEVELS),python3 scripts/handoff.py collect $(level) --build $(BUILD) --out $(HANDOFF)/$(level) \
	  $(call handoff_views,$(level)) || status=1; ) \
	exit $$status

# The hand-off folders against their manifests, without building anything
handoff-check:
	@status=0; \
	for level in $(ALL_LEVELS); do python3 scripts/handoff.py check $(HANDOFF)/$$level || status=1; done; \
	exit $$status

# The tile's slow and fast views against flat timing at the tile's ports. Each level is extracted as flat timing
# extracts it, so a fault of the layout leaves approximate parasitics and the comparison is no pass.
MODEL_CHECK := $(CHECKS)/model
.PHONY: tile-model-check
tile-model-check: xp_top-view-slow xp_top-view-fast
	@mkdir -p $(MODEL_CHECK); \
	for level in $(ALL_LEVELS); do \
	  env LEVEL=$$level THREADS=$(THREADS) KIT=$(KIT) DATABASE=$(BUILD)/$$level/final.odb OUT=$(MODEL_CHECK)/$$level.spef \
	    ROUTED=1 $(LAYOUT) -log $(MODEL_CHECK)/$$level.log flow/flat_parasitics.tcl > /dev/null \
	    || { tail -3 $(MODEL_CHECK)/$$level.log; exit 1; }; \
	done; \
	python3 scripts/tile_model_check.py --layout "$(LAYOUT)" --flat $(MODEL_CHECK) --netlist $(BUILD)/xp_top/final.v \
	  --model slow $(BUILD)/xp_top/xp_top_slow.lib --model fast $(BUILD)/xp_top/xp_top_fast.lib \
	  --libs-ss "$(LIBS_SS)" --libs-ff "$(LIBS_FF)" --sdc constraints/xp_top_func.sdc --work $(MODEL_CHECK) \
	  --threads $(THREADS)

# README PICTURE
# The routed pictures of every level and the tile's floorplan, copied from their picture stages so that the README
# can show them.
.PHONY: figures
figures: xp_top-picture xp_top-floorplan-picture $(foreach level,$(LEVELS),$(level)-route-picture)
	for level in $(ALL_LEVELS); do cp $(BUILD)/$$level/final.png doc/figures/$$level.png; done
	cp $(BUILD)/xp_top/floorplan.png doc/figures/xp_top_floorplan.png
