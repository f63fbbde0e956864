export DESIGN_NAME = doa_engine
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 8

# sources
# the SRAMs come from their Liberty views, never from their behavioural models
export RTL_FILES := $(filter-out models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv))
export SDC_FILE = constraints/doa_engine_func.sdc
export SHIFT_SDC_FILE = constraints/doa_engine_shift.sdc

# libraries, slow corner; LVT first so that flops and clock cells take it
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = L R SL
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIB_FILES = $(foreach vt,$(VT_TAGS),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# synthesis
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
export SEQUENTIAL_OTHER_VT = $(foreach cell,DFF* DHL* DLL* ICG*,$(foreach vt,R SL,$(cell)_ASAP7_75t_$(vt)))

# floorplan
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.4
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export PLACE_ROUTE_TARGET = 0.8
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# clock tree, and timing from it on at both corners
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
export SRAM_SETUP_MARGIN = 0
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_L
export SRAM_TAP_REACH = 60
FAST_LIB_FILES = $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10

# routing
export LAYER_ADJUSTMENTS = M2-M7 0.25
export ROUTE_SETUP_MARGIN = 5
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# layout: the SRAMs come as LEF views only
GDS_ALLOW_EMPTY = fake(ram|ram7|regfile)_.*
