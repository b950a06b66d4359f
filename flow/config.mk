PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# DESIGN
export DESIGN_NAME = lauderdale_chip
export DESIGN_NICKNAME = lauderdale
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
# The constraints take the core period from CORE_PERIOD, which the Makefile sets to the 133 MHz
# grade's 7.5 ns, so that one layout serves both sign-off levels.

# LIBRARIES AND CORNERS
# Setup is repaired at the slow corner and hold at the fast one, on the views of flow/views.mk.
include $(PROJECT_ROOT)/flow/views.mk
export CORNERS = slow fast
export SLOW_LIB_FILES = $(VIEW_LIBS_SLOW)
export TYP_LIB_FILES = $(VIEW_LIBS_TYP)
export FAST_LIB_FILES = $(VIEW_LIBS_FAST)
export LIB_FILES = $(VIEW_LIBS_TYP)
export TECH_LEF = $(VIEW_TECH_LEF)
export SC_LEF = $(VIEW_STDCELL_LEF)
export ADDITIONAL_LEFS = $(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lef/$(sram).lef)
export ADDITIONAL_GDS = $(VIEW_SRAM_GDS)

# SYNTHESIS CHECK
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/check_constraints.tcl

# FLOORPLAN
# The outline was derived from the synthesized area of the release 1.1 RTL freeze (outline.tcl) and
# is kept.
export DIE_AREA = 0 0 2818 2818
export CORE_AREA = 359.52 362.88 2458.48 2455.12
export CORE_UTILIZATION_TARGET = 56
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_BAND_SHARES = 1 1.15 1
# Depth into the band, and half width along it, in um, of the box kept free of cells where the spine
# opens into a band.
export SPINE_MOUTH = 20
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export CORE_STRAP_PITCH = 134.4
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl
export DONT_BUFFER_PORTS = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
# Repair keeps every net 15% under its capacitance limit. The SRAM outputs allow 64 fF, and in run
# 030 a prior memory read bit, placed by the estimate at its limit, routed to 69.9 fF.
export CAP_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# CLOCK TREE
# Timing is repaired in the clock tree hook, after the constraints are read again against the tree.
# The SRAM lead is the latency, in ns at the slow corner, by which every SRAM clock pin is built
# ahead of the registers.
# The clock trees are built from buffers up to size 8, with the slew at the registers aimed at
# CTS_MAX_SLEW (ns), under sign-off's clock pin limit of 150 ps at the typical corner.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_DONT_USE = sg13g2_buf_16
export CTS_MAX_SLEW = 0.14
# At 0.8 ns the tree built 0.59 ns of lead at the least SRAM in release 1.1 (slow corner), and the
# grade's read path needs 0.1 ns more; 1.0 ns gave 0.88 ns at placement estimates (run 038).
export SRAM_CLOCK_LEAD = 1.0
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired to the grade's register margin of 5% of 7.5 ns, with a little for routing.
export SETUP_SLACK_MARGIN = 0.4

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
# Decap cells are left out of the fill, since they break the Metal1 rules of the kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPORTS
# test_mode selects clocks ahead of the reference pins, where the stage reports would not end.
export SKIP_REPORT_METRICS = 1
