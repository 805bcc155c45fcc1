# ==============================================================================
# release_3_1.mk : release 3.1 sources, layouts and hand-off
# ==============================================================================

# Release 3.0's patches of the frozen RTL and bench, then release 3.1's
rel31_PATCHES := $(rel30_PATCHES) eco/repairs_3_1_rtl.patch eco/repairs_3_1_tb.patch
rel31_TITLE   = release 3.1
rel31_FLAT_MARGINS = $(rel30_FLAT_MARGINS)

$(eval $(call lane_release,rel31,lane31,3_1))
