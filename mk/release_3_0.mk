# ==============================================================================
# release_3_0.mk : release 3.0 sources, layouts, checks and hand-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Release 1.2's patches of the frozen RTL and bench, then release 3.0's
rel30_PATCHES := $(eco12_PATCHES) eco/repairs_3_0_rtl.patch eco/repairs_3_0_tb.patch

.PHONY: rel30-src
rel30-src: $(rel30_SRC)/patched

$(rel30_SRC)/patched: $(ECO_FROZEN) $(rel30_PATCHES)
	rm -rf $(rel30_SRC)
	mkdir -p $(rel30_SRC)
	cp -r rtl tb $(rel30_SRC)/
	for patch in $(rel30_PATCHES); do \
	  patch -d $(rel30_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; \
	done
	touch $@

# The lane's plan comes with its floorplan
$(LANE30_DIR)/floorplan/plan.json: $(LANE30_DIR)/1_floorplan.odb
	@test -f $@

# ------------------------------------------------------------------------------
# References of the chip's floorplan
# ------------------------------------------------------------------------------
# Release 3.0 takes release 2.0's place in the chip. Release 2.0's floorplan
# holds the outline, ports, pins and the places of the lanes and SRAMs that
# its routed top kept, and release 1.0's placed lane the lane's outline and
# pins. Both are rebuilt from the frozen sources.
REL30_TOP_REFERENCE  := $(BUILD)/totana_pa_2_0/early.def
REL30_LANE_REFERENCE := $(LANE_DIR)/early.def

.PHONY: rel30-references
rel30-references: $(REL30_TOP_REFERENCE) $(REL30_LANE_REFERENCE)

# ------------------------------------------------------------------------------
# Layouts and own checks
# ------------------------------------------------------------------------------
rel30_DIR     = $(BUILD)/totana_pa_3_0
rel30_RTL     = $(totana_pa_3_0_RTL)
rel30_HANDOFF = $(HANDOFF_DIR)/totana_pa_3_0
rel30_TRUNK   = doc/trunk_plan_3_0.rst
rel30_MEASURE = $(BUILD)/measure_3_0
rel30_CONFIG  = totana_pa_3_0
rel30_TITLE   = release 3.0

.PHONY: rel30 rel30-layouts rel30-places rel30-spares
rel30-layouts: $(LANE30_DIR)/final.gds $(rel30_DIR)/final.gds rel30-references

rel30: rel30-layouts rel30-places rel30-spares

# Every lane where release 2.0 placed it, and SRAMs that moved reported
rel30-places: $(rel30_DIR)/final.gds $(REL30_TOP_REFERENCE) scripts/check_places.py
	$(PYTHON) scripts/check_places.py --reference $(REL30_TOP_REFERENCE) --def $(rel30_DIR)/final.def

rel30-spares: $(rel30_DIR)/final.gds scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py --def $(rel30_DIR)/final.def --lef $(CELL_LEFS) $(totana_pa_3_0_MACRO_LEFS)

# ------------------------------------------------------------------------------
# Hand-off views of the release 3.0 lane
# ------------------------------------------------------------------------------
# The same views as release 1.0's lane, under the lane's own names
LANE30_HANDOFF := $(HANDOFF_DIR)/pa_lane_3_0
LANE30_HANDOFF_VIEWS := $(addprefix $(LANE30_HANDOFF)/pa_lane,.gds .lef .v _physical.v .spef \
                          $(foreach corner,$(CORNERS),_$(corner).lib) \
                          $(foreach mode,$(MODES) crossings,_$(mode).sdc))

$(LANE30_HANDOFF)/pa_lane.gds: $(LANE30_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(LANE30_HANDOFF)/pa_lane.lef: $(LANE30_VIEWS)/pa_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(LANE30_HANDOFF)/pa_lane_%.lib: $(LANE30_VIEWS)/pa_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(LANE30_HANDOFF)/pa_lane.spef: $(LANE30_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(LANE30_DIR)/final.spef $@

$(LANE30_HANDOFF)/pa_lane.v $(LANE30_HANDOFF)/pa_lane_physical.v &: $(LANE30_DIR)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D)
	DESIGN=pa_lane BUILD_DIR=$(LANE30_DIR) OUT_DIR=$(LANE30_HANDOFF) \
	  $(call pnr_run,$(LANE30_DIR)/logs/handoff_netlist.log,flow/handoff_netlist.tcl)

$(LANE30_HANDOFF)/pa_lane_%.sdc: sdc/pa_lane_%.sdc
	@mkdir -p $(@D)
	sed -E 's|^( *source +)sdc/(pa_lane_crossings\.sdc)|\1\2|' $< > $@

$(LANE30_HANDOFF)/lane_pins.rst: $(LANE30_DIR)/6_final.odb $(rel30_DIR)/6_final.odb scripts/lane_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/lane_pins.py --def $(LANE30_DIR)/final.def --top-def $(rel30_DIR)/final.def \
	  --database pa_lane_3_0/final.def --out $@

.PHONY: lane30-handoff lane30-handoff-check
lane30-handoff: $(LANE30_HANDOFF_VIEWS) $(LANE30_HANDOFF)/lane_pins.rst

lane30-handoff-check: $(HANDOFF_CHECK)/pa_lane_3_0/pass

$(HANDOFF_CHECK)/pa_lane_3_0/pass: $(LANE30_HANDOFF_VIEWS) scripts/handoff_check.py flow/handoff_check.tcl
	rm -f $@
	$(PYTHON) scripts/handoff_check.py --level pa_lane --views $(LANE30_HANDOFF) --out-dir $(@D) \
	  --lef $(call check_lefs,pa_lane) --lib $(call check_libs,pa_lane)
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views, trunk plan and measurements of the release 3.0 top
# ------------------------------------------------------------------------------
rel30_LANE_HANDOFF = $(LANE30_HANDOFF)
rel30_LANE_VIEWS   = $(LANE30_HANDOFF_VIEWS)
rel30_LANE_RTL     = $(pa_lane_3_0_RTL)
rel30_MEASURE_LANE = LANE_BUILD=$(LANE30_DIR) LANE_DB=$(LANE30_DIR)/final.def
# The margins that release 2.0 set and release 3.0 keeps: worst setup at SS at
# least +15 ps and worst hold at FF at least +4 ps, flat and on the top alone
rel30_FLAT_MARGINS = --min-setup 15 --min-hold 4

$(eval $(call release_handoff,rel30))

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------
REL30_PICTURE      := runs/figures/totana_pa_3_0.png
REL30_LANE_PICTURE := runs/figures/pa_lane_3_0.png

.PHONY: rel30-picture
rel30-picture: $(REL30_PICTURE) $(REL30_LANE_PICTURE)

$(REL30_PICTURE): $(rel30_DIR)/6_final.odb flow/picture.tcl scripts/mark_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(totana_pa_3_0_MACRO_LEFS)" \
	  DEF_FILE=$(rel30_DIR)/final.def PICTURE=$@ WIDTH=1400 AREA=die \
	  openroad -no_splash -exit flow/picture.tcl > $(rel30_DIR)/logs/picture.log 2>&1
	$(PYTHON) scripts/mark_picture.py --png $@ --def $(rel30_DIR)/final.def --lef $(CELL_LEFS) \
	  --out $@ >> $(rel30_DIR)/logs/picture.log

$(REL30_LANE_PICTURE): $(LANE30_DIR)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	  DEF_FILE=$(LANE30_DIR)/final.def PICTURE=$@ WIDTH=500 \
	  openroad -no_splash -exit flow/picture.tcl > $(LANE30_DIR)/logs/picture.log 2>&1
