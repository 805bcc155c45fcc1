# ==============================================================================
# release_3_1.mk : release 3.1 sources, layouts, checks and hand-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Release 3.0's patches of the frozen RTL and bench, then release 3.1's
rel31_PATCHES := $(rel30_PATCHES) eco/repairs_3_1_rtl.patch eco/repairs_3_1_tb.patch

.PHONY: rel31-src
rel31-src: $(rel31_SRC)/patched

$(rel31_SRC)/patched: $(ECO_FROZEN) $(rel31_PATCHES)
	rm -rf $(rel31_SRC)
	mkdir -p $(rel31_SRC)
	cp -r rtl tb $(rel31_SRC)/
	for patch in $(rel31_PATCHES); do \
	  patch -d $(rel31_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; \
	done
	touch $@

# The lane's plan comes with its floorplan
$(LANE31_DIR)/floorplan/plan.json: $(LANE31_DIR)/1_floorplan.odb
	@test -f $@

# ------------------------------------------------------------------------------
# References of the chip's floorplan
# ------------------------------------------------------------------------------
# Release 3.1 takes release 2.0's place in the chip, as release 3.0 did.
# Release 2.0's floorplan holds the outline, ports, pins and the places of
# the lanes and SRAMs that its routed top kept, and release 1.0's placed lane
# the lane's outline and pins. Both are rebuilt from the frozen sources.
REL31_TOP_REFERENCE  := $(BUILD)/totana_pa_2_0/early.def
REL31_LANE_REFERENCE := $(LANE_DIR)/early.def

.PHONY: rel31-references
rel31-references: $(REL31_TOP_REFERENCE) $(REL31_LANE_REFERENCE)

# ------------------------------------------------------------------------------
# Layouts and own checks
# ------------------------------------------------------------------------------
rel31_DIR     = $(BUILD)/totana_pa_3_1
rel31_RTL     = $(totana_pa_3_1_RTL)
rel31_HANDOFF = $(HANDOFF_DIR)/totana_pa_3_1
rel31_TRUNK   = doc/trunk_plan_3_1.rst
rel31_MEASURE = $(BUILD)/measure_3_1
rel31_CONFIG  = totana_pa_3_1
rel31_TITLE   = release 3.1

.PHONY: rel31 rel31-layouts rel31-places rel31-spares
rel31-layouts: $(LANE31_DIR)/final.gds $(rel31_DIR)/final.gds rel31-references

rel31: rel31-layouts rel31-places rel31-spares

# Every lane where release 2.0 placed it, and SRAMs that moved reported
rel31-places: $(rel31_DIR)/final.gds $(REL31_TOP_REFERENCE) scripts/check_places.py
	$(PYTHON) scripts/check_places.py --reference $(REL31_TOP_REFERENCE) --def $(rel31_DIR)/final.def

rel31-spares: $(rel31_DIR)/final.gds scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py --def $(rel31_DIR)/final.def --lef $(CELL_LEFS) $(totana_pa_3_1_MACRO_LEFS)

# ------------------------------------------------------------------------------
# Hand-off views of the release 3.1 lane
# ------------------------------------------------------------------------------
# The same views as release 1.0's lane, under the lane's own names
LANE31_HANDOFF := $(HANDOFF_DIR)/pa_lane_3_1
LANE31_HANDOFF_VIEWS := $(addprefix $(LANE31_HANDOFF)/pa_lane,.gds .lef .v _physical.v .spef \
                          $(foreach corner,$(CORNERS),_$(corner).lib) \
                          $(foreach mode,$(MODES) crossings,_$(mode).sdc))

$(LANE31_HANDOFF)/pa_lane.gds: $(LANE31_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(LANE31_HANDOFF)/pa_lane.lef: $(LANE31_VIEWS)/pa_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(LANE31_HANDOFF)/pa_lane_%.lib: $(LANE31_VIEWS)/pa_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(LANE31_HANDOFF)/pa_lane.spef: $(LANE31_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(LANE31_DIR)/final.spef $@

$(LANE31_HANDOFF)/pa_lane.v $(LANE31_HANDOFF)/pa_lane_physical.v &: $(LANE31_DIR)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D)
	DESIGN=pa_lane BUILD_DIR=$(LANE31_DIR) OUT_DIR=$(LANE31_HANDOFF) \
	  $(call pnr_run,$(LANE31_DIR)/logs/handoff_netlist.log,flow/handoff_netlist.tcl)

$(LANE31_HANDOFF)/pa_lane_%.sdc: sdc/pa_lane_%.sdc
	@mkdir -p $(@D)
	sed -E 's|^( *source +)sdc/(pa_lane_crossings\.sdc)|\1\2|' $< > $@

$(LANE31_HANDOFF)/lane_pins.rst: $(LANE31_DIR)/6_final.odb $(rel31_DIR)/6_final.odb scripts/lane_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/lane_pins.py --def $(LANE31_DIR)/final.def --top-def $(rel31_DIR)/final.def \
	  --database pa_lane_3_1/final.def --out $@

.PHONY: lane31-handoff lane31-handoff-check
lane31-handoff: $(LANE31_HANDOFF_VIEWS) $(LANE31_HANDOFF)/lane_pins.rst

lane31-handoff-check: $(HANDOFF_CHECK)/pa_lane_3_1/pass

$(HANDOFF_CHECK)/pa_lane_3_1/pass: $(LANE31_HANDOFF_VIEWS) scripts/handoff_check.py flow/handoff_check.tcl
	rm -f $@
	$(PYTHON) scripts/handoff_check.py --level pa_lane --views $(LANE31_HANDOFF) --out-dir $(@D) \
	  --lef $(call check_lefs,pa_lane) --lib $(call check_libs,pa_lane)
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views, trunk plan and measurements of the release 3.1 top
# ------------------------------------------------------------------------------
rel31_LANE_HANDOFF = $(LANE31_HANDOFF)
rel31_LANE_VIEWS   = $(LANE31_HANDOFF_VIEWS)
rel31_LANE_RTL     = $(pa_lane_3_1_RTL)
rel31_MEASURE_LANE = LANE_BUILD=$(LANE31_DIR) LANE_DB=$(LANE31_DIR)/final.def
# The margins that release 2.0 set and releases 3.0 and 3.1 keep: worst
# setup at SS at least +15 ps and worst hold at FF at least +4 ps, flat and
# on the top alone
rel31_FLAT_MARGINS = --min-setup 15 --min-hold 4

$(eval $(call release_handoff,rel31))

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------
REL31_PICTURE      := runs/figures/totana_pa_3_1.png
REL31_LANE_PICTURE := runs/figures/pa_lane_3_1.png

.PHONY: rel31-picture
rel31-picture: $(REL31_PICTURE) $(REL31_LANE_PICTURE)

$(REL31_PICTURE): $(rel31_DIR)/6_final.odb flow/picture.tcl scripts/mark_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(totana_pa_3_1_MACRO_LEFS)" \
	  DEF_FILE=$(rel31_DIR)/final.def PICTURE=$@ WIDTH=1400 AREA=die \
	  openroad -no_splash -exit flow/picture.tcl > $(rel31_DIR)/logs/picture.log 2>&1
	$(PYTHON) scripts/mark_picture.py --png $@ --def $(rel31_DIR)/final.def --lef $(CELL_LEFS) \
	  --out $@ >> $(rel31_DIR)/logs/picture.log

$(REL31_LANE_PICTURE): $(LANE31_DIR)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	  DEF_FILE=$(LANE31_DIR)/final.def PICTURE=$@ WIDTH=500 \
	  openroad -no_splash -exit flow/picture.tcl > $(LANE31_DIR)/logs/picture.log 2>&1
