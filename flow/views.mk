# CELL AND MACRO VIEWS
# Synthesis, every layout stage, the ECO, the reports, the equivalence check and the hand-off views
# read the views named here. The standard cells are the layout platform's revision 0.1.3, which
# sign-off reads too. STDCELL_VIEWS=kit selects the kit's revision 0.1.4 instead, for the report
# that times the final layout under it. Sign-off reads its own copy of the 512x64 SRAM's Liberty,
# which equals the kit's byte for byte.
VIEW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_VIEWS ?= platform

ifeq ($(STDCELL_VIEWS),platform)
  VIEW_STDCELL_LIB := $(VIEW_PLATFORM)/lib
else ifeq ($(STDCELL_VIEWS),kit)
  VIEW_STDCELL_LIB := $(VIEW_KIT)/sg13g2_stdcell/lib
else
  $(error STDCELL_VIEWS is platform or kit, not $(STDCELL_VIEWS))
endif

# LIBERTY BY CORNER
# The SRAMs' fast view is the kit's -55 C one, the nearest to the cells' -40 C.
VIEW_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export VIEW_LIBS_SLOW := $(VIEW_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export VIEW_LIBS_TYP := $(VIEW_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
export VIEW_LIBS_FAST := $(VIEW_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# LEF
# The technology LEF is the platform's, whose via rules the layout's DEF uses.
export VIEW_TECH_LEF := $(VIEW_PLATFORM)/lef/sg13g2_tech.lef
export VIEW_STDCELL_LEF := $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef
export VIEW_MACRO_LEFS := $(VIEW_PLATFORM)/lef/sg13g2_io.lef $(VIEW_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lef/$(sram).lef)
export VIEW_LEFS := $(VIEW_TECH_LEF) $(VIEW_STDCELL_LEF) $(VIEW_MACRO_LEFS)
export VIEW_SRAM_GDS := $(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/gds/$(sram).gds)
