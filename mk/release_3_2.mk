# ==============================================================================
# release_3_2.mk : release 3.2 sources, layouts and hand-off
# ==============================================================================

# Release 3.1's patches of the frozen RTL and bench, then release 3.2's
rel32_PATCHES := $(rel31_PATCHES) eco/repairs_3_2_rtl.patch eco/repairs_3_2_tb.patch
rel32_TITLE   = release 3.2
rel32_FLAT_MARGINS = $(rel31_FLAT_MARGINS)

$(eval $(call lane_release,rel32,lane32,3_2))
