# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS     := fakeram7_256x32 fakeregfile_32x46 fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# LVT is the base Vt and gives the flops and clock buffers. SLVT is allowed up to 35% of cells.
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS := $(call vt_libs,LVT,SS) $(call vt_libs,SLVT,SS)
FAST_LIBS := $(call vt_libs,LVT,FF) $(call vt_libs,SLVT,FF)

# Runs repeat exactly only at one thread count, so the flow is pinned at eight
THREADS ?= 8

# SYNTHESIS
# DFFHQx4 and the latches have no scan twin. SDF and ICG cells are placed only on purpose.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
SYNTH_LIBS := $(call vt_libs,LVT,SS)
ADDER_MAP  := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
TIE_HI     := TIEHIx1_ASAP7_75t_L H
TIE_LO     := TIELOx1_ASAP7_75t_L L

# FLOORPLAN
# The die may be no larger than 56% utilization gives, so the rows are sized for 56.4%, inside the
# specification's window of 56.0 to 56.5% at global placement. Placement buffers were 2.1% of the
# cell area on this netlist (run r2: 172.6 of 8,146 um2). Spares are 2.4% of the placed cells, which
# leaves about 2.1% of the final cell area once hold repair has added its cells.
UTILIZATION  := 0.564
ASPECT       := 1.0
MACRO_HALO   := 2.0
SPARE_SHARE  := 0.024
REPAIR_SHARE := 0.021
SITE         := asap7sc7p5t
TAP_CELL     := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
MAKE_TRACKS  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ROUTING LAYERS
MIN_ROUTING_LAYER       := M2
MAX_ROUTING_LAYER       := M7
MIN_CLK_ROUTING_LAYER   := M4

# PLACEMENT
PLACE_DENSITY := 0.56
PLACE_SETUP_MARGIN := 5

export PLATFORM_DIR LIB_DIR TECH_LEF CELL_LEFS MACROS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS THREADS
export DONT_USE SYNTH_LIBS ADDER_MAP TIE_HI TIE_LO
export UTILIZATION ASPECT MACRO_HALO SPARE_SHARE REPAIR_SHARE SITE TAP_CELL TAP_DISTANCE MAKE_TRACKS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY PLACE_SETUP_MARGIN
