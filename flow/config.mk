export DESIGN_NAME = cfr_top
export DESIGN_NICKNAME = cfr
export PLATFORM = asap7
export NUM_GEN ?= 4

# synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(CURDIR)/,$(RTL_FILES))
export SDC_FILE = $(CURDIR)/constraints/cfr_func.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = NUM_GEN $(NUM_GEN)
export SYNTH_HIERARCHICAL = 1
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
# The platform's full-adder map builds ripple carries, which left the generator multipliers 700 ps over
# the clock at synthesis. Without it, adders take the Kogge-Stone carry tree.
export ADDER_MAP_FILE =
# ABC's area script maps with its delay-oriented mapper. On this design it cut the endpoints that miss the
# clock at synthesis from 5,800 to 400 (the solver's worst from -490 to -100 ps) for the same area.
export ABC_AREA = 1

# macros, whose Liberty is one typical view and serves both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# corners for the place and route stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION = 53
export DIE_ASPECT = 4
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.16
export TAP_DISTANCE = 25
export WEST_PIN_LAYER = M4
export EDGE_PIN_LAYER = M5

# power grid
export SUPPLY_PIN_LAYER = M9

# placement and repair, margins in ps
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
