# bhc on ASAP7: settings by stage

ifeq ($(PROJECT_DIR),)
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

# Threads of every stage. Placement, the tree and routing give different results at another
# count, so the count of the build of record is kept here and a plain make reproduces it.
THREADS ?= 14

# Design
export DESIGN_NAME = bhc
export DESIGN_NICKNAME = bhc
export PLATFORM = asap7
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/bhc_func.sdc
export SYNTH_HDL_FRONTEND = slang

ifneq ($(BEAMS),)
export VERILOG_TOP_PARAMS = BEAMS $(BEAMS)
endif

# SRAM macros
MACRO_NAMES = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1066
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0

# Adders are left to ABC rather than mapped to the kit's ripple-carry full-adder cells, and
# the generic ABC run inside the synth pass is skipped, so that the one mapping run with the
# speed script sees the whole logic. The area script gave more cells and less slack here.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
CORE_UTILIZATION = 54
# The outline of release 1.2 was frozen at its first synthesis at BEAMS = 8: 264 rows, a die of
# 289.44 x 72.36 um. The row count then no longer follows the synthesized area. The patched RTL
# takes 266 rows, set by the top Makefile (ECO_DIE_ROWS).
DIE_ROWS = 264
CORE_ASPECT = 4
MACRO_HALO = 2.0
MACRO_EDGE_ROWS = 4
STACK_CHANNEL = 12.0
OUTPUT_CHANNEL = 12.0

# Power grid
PDN_STRAP_PITCH = 10.8

# Placement
PLACE_DENSITY = 0.62
SCAN_CHAINS = 8

# Clock tree and timing repair, margins in ps. The scan enable's nets were repaired only in
# placement, before the tree, since the functional mode holds scan_en constant; every electrical
# repair now leaves scan_en free. One of them, 98 scan inputs on a BUFx24, came out at 336 ps of
# slew at FF once extracted, 31% over its estimate, against the 320 ps limit, so slew is
# repaired to 60% of the limit.
SETUP_MARGIN = 5
HOLD_MARGIN = 15
SLEW_MARGIN = 40

# Hold repair keeps its delay off the nets of input paths with less setup slack than this at the
# slow corner, in ps, so that an input's setup-critical branches carry no hold buffer.
INPUT_SETUP_GUARD = 100

# The block's own hold margin at the fast corner after extraction, in ps: flat timing at the chip
# reads hold a few ps worse than the block alone, and the specification asks for 6 ps. The ECO
# stage's extraction reads hold within 0.01 ps of sign-off's, and its swaps reach 7 ps.
HOLD_GOAL = 7

# Largest number of flops behind one clock gate, and the largest half perimeter in um that they
# span. Larger gates are split by location.
CLOCK_GATE_FLOPS = 48
CLOCK_GATE_SPAN = 80

# Clock tree steps: 1 is release 1.2's tree; 2, which the top Makefile sets for the patched RTL,
# adds the steps of flow/scripts/cts_drive.tcl and balancing that follows nested groups.
CLOCK_TREE_REVISION = 1

# Largest slew in ps at SS at the loads of a clock buffer or gate, as estimated once the tree is
# built (revision 2). A buffer or gate over it takes the next size up.
CLOCK_SLEW_GOAL = 35

# Routing, on M2 to M7 only. The global router's capacity is cut most on M2 and M3, where
# the cells' pins crowd the detailed router, so that more of the routing goes to M4 to M6.
ROUTING_LAYERS = M2 M7
ROUTING_ADJUSTMENT = M2 0.65 M3 0.5 M4 0.3 M5 0.15 M6 0.15 M7 0.15

# IR-drop feed points, at the chip's M8 strap pitch
SUPPLY_STRAP_PITCH = 20
