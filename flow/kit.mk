# ASAP7 KIT
KIT ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
KIT_LEF := $(KIT)/lef

# LIBERTY AT SS AND FF
# RVT comes first: it gives the flops and the clock buffers, and its unit (ps) holds for the rest.
# The flops stay RVT, so the faster flavours bring only logic cells.
VT_LOGIC := RVT LVT SLVT
VT_TAG.RVT := R
VT_TAG.LVT := L
VT_TAG.SLVT := SL

logic_libs = $(foreach vt,$(VT_LOGIC),\
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

MACRO := fakeregfile_64x64
MACRO_LIB := $(KIT_LIB)/$(MACRO).lib
MACRO_LEF := $(KIT_LEF)/$(MACRO).lef

LIBS_SS := $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(call logic_libs,SS) $(MACRO_LIB)
LIBS_FF := $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(call logic_libs,FF) $(MACRO_LIB)
LIBS_TT := $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(call logic_libs,TT) $(MACRO_LIB)

# LEF
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LOGIC),$(KIT_LEF)/asap7sc7p5t_28_$(VT_TAG.$(vt))_1x_220121a.lef)
LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)

# CELLS KEPT OUT OF SYNTHESIS
# Only DFFHQN flops are mapped, since each has an SDFH twin for the scan swap. The kit's own list bars the
# weakest sizes. Scan flops, clock gates, latches and flops without a scan twin or with an asynchronous reset
# are never inferred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*

# LAYOUT FOR THE GDS
# The register file has no layout of its own.
KIT_TECH := $(KIT)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_LOGIC),$(KIT)/gds/asap7sc7p5t_28_$(VT_TAG.$(vt))_220121a.gds)
EMPTY_CELLS := $(MACRO)
