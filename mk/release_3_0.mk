# ==============================================================================
# release_3_0.mk : release 3.0 sources, layouts and hand-off
# ==============================================================================

# Release 1.2's patches of the frozen RTL and bench, then release 3.0's
rel30_PATCHES := $(eco12_PATCHES) eco/repairs_3_0_rtl.patch eco/repairs_3_0_tb.patch
rel30_TITLE   = release 3.0

# The margins that release 2.0 set: worst setup at SS at least +15 ps and
# worst hold at FF at least +4 ps, flat and on the top alone
rel30_FLAT_MARGINS = --min-setup 15 --min-hold 4

$(eval $(call lane_release,rel30,lane30,3_0))
