# ==============================================================================
# release_3_3.mk : release 3.3 sources, layouts and hand-off
# ==============================================================================

# Release 3.2's patches of the frozen RTL and bench, then release 3.3's
rel33_PATCHES := $(rel32_PATCHES) eco/repairs_3_3_rtl.patch eco/repairs_3_3_tb.patch
rel33_TITLE   = release 3.3
rel33_FLAT_MARGINS = $(rel32_FLAT_MARGINS)

$(eval $(call lane_release,rel33,lane33,3_3))
