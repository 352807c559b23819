# Synthesis settings

# Slow corner libraries
# Synthesis maps to LVT alone, which is unrestricted, and leaves SLVT to the
# layout's repair within the 32% that the specification allows per level. The
# other flavours are read, with all their cells barred, only for the cells
# that the RTL places itself (the clock gate is an RVT cell).
SYNTH_CORNER ?= SS
SYNTH_VT ?= LVT
SYNTH_OTHER_VT := $(filter-out $(SYNTH_VT),RVT LVT SLVT)
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT) $(SYNTH_OTHER_VT), \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(SYNTH_CORNER)_nldm_220123.lib \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(SYNTH_CORNER)_nldm_220122.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz)
vt_suffix = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))

# Cells kept out of the netlist
# Weak cells as the kit bars them. Flops without a scan twin that the layout's
# scan swap knows (it maps DFFHQNx1 to x3 onto SDFHx1 to x3), asynchronous
# flops, latches, and scan flops, which only the layout places.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* \
	$(foreach vt,$(SYNTH_OTHER_VT),*_ASAP7_75t_$(call vt_suffix,$(vt)))

# Hand-placed clock gate wrapper, kept as written
SYNTH_CLOCK_GATE := dpa_clock_gate

# Levels
# The top reads the tile as a black box and the SRAMs by their Liberty views.
dpa_tile_SYNTH_BLACKBOXES :=
dpa_tile_SYNTH_MACRO_LIBS :=
dpa_tile_SYNTH_NEEDS_GATES := 1
dpa_top_SYNTH_BLACKBOXES := dpa_tile
SYNTH_MACRO_LIBS := $(addprefix $(SYNTH_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_128x64.lib)
dpa_top_SYNTH_MACRO_LIBS := $(SYNTH_MACRO_LIBS)
dpa_top_SYNTH_NEEDS_GATES := 1
