PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# DESIGN
export DESIGN_NAME = lauderdale_chip
export DESIGN_NICKNAME = lauderdale
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# LIBRARIES AND CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs' fast view is the
# kit's -55 C one, the nearest to the cells' -40 C.
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
export ADDITIONAL_GDS = $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                        $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib

# SYNTHESIS CHECK
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/check_constraints.tcl

# FLOORPLAN
# The outline is derived from the synthesized area unless DIE_AREA and CORE_AREA are given.
export CORE_UTILIZATION_TARGET = 56
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl
export DONT_BUFFER_PORTS = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# CLOCK TREE
# Timing is repaired in the clock tree hook, after the constraints are read again against the tree.
# The SRAM lead is the latency, in ns at the slow corner, by which every SRAM clock pin is built
# ahead of the registers.
export CTS_CLUSTER_SIZE = 8
export SRAM_CLOCK_LEAD = 0.8
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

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
