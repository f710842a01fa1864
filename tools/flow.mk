# TOOLS
THREADS ?= 4

SYNTHESIZE = tools/synthesize.sh
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE = tools/equivalence.py
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim --threads $(THREADS)

# Settings of the layout tool for the tile's placement, tree and routing stages, which OpenROAD has no command for
export TILE_SETTINGS := tools/tile_settings.tcl

# Repair of a routed partition on extracted parasitics, sourced by flow/eco.tcl
export ROUTED_REPAIR := tools/routed_repair.tcl

# Length and layer limits on the link runs, set by flow/tile_place.tcl and dropped by flow/tile_route.tcl ahead
# of detailed routing
export LINK_ROUTING := tools/link_routing.tcl
