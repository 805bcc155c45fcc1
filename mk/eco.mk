# ==============================================================================
# eco.mk : release 1.1, the lane-order change on the released top
# ==============================================================================

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The frozen rtl/ and tb/ are copied and the patches of eco/ applied in order,
# the RTL's first. The copy is made again whenever a source or patch changes.
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/lane_order_rtl.patch $(wildcard eco/lane_order_tb.patch)
ECO_FROZEN   := $(sort $(shell find rtl tb -type f))

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_FROZEN) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------
# The same script and settings as the released top. The lane stays a
# black box, timed by the released partition's view.
ECO_TOP_DIR   := $(BUILD)/totana_pa_eco
ECO_STAMP     := $(ECO_TOP_DIR)/stamps
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(totana_pa_RTL) rtl/link/link_lane_order.sv)

$(ECO_STAMP)/synth: $(ECO_SRC)/patched $(totana_pa_MACRO_LIBS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_RTL) $(totana_pa_SDC) $(totana_pa_SDC_SOURCES) tools/synth.tcl \
	  $(totana_pa_MACRO_LIBS) --text "$(LIBS_SS) $(DONT_USE) $(LEAK_PRICE) $(totana_pa_BLACKBOXES)"

$(ECO_TOP_DIR)/synth.v: $(ECO_STAMP)/synth $(LIBS_SS) $(totana_pa_MACRO_LIBS)
	@mkdir -p $(ECO_TOP_DIR)/synth
	@echo "synthesis of totana_pa, release 1.1"
	TOP=totana_pa SYNTH_DIR=$(ECO_TOP_DIR)/synth THREADS=$(THREADS) \
	  LIB_FILES="$(LIBS_SS)" MACRO_LIBS="$(totana_pa_MACRO_LIBS)" \
	  DONT_USE="$(DONT_USE)" LEAK_PRICE=$(LEAK_PRICE) \
	  BLACKBOXES="$(totana_pa_BLACKBOXES)" RTL_FILES="$(ECO_RTL)" \
	  SDC_FILES="$(totana_pa_SDC)" SDC_HELPER_DIR=$(SDC_HELPER) \
	  $(call synth_run,$(ECO_TOP_DIR)/synth/synth.log)
	mv $(ECO_TOP_DIR)/synth/totana_pa.v $@

# ------------------------------------------------------------------------------
# Patch for the routed database
# ------------------------------------------------------------------------------
# The released top's routed database before fill, and its netlist
ECO_START    := $(BUILD)/totana_pa/5_3_eco.odb
ECO_ROUTED_V := $(BUILD)/totana_pa/final.v
ECO_ENV       = $(totana_pa_LATE_ENV) BUILD_DIR=$(ECO_TOP_DIR)

# The final stage writes the netlist beside its database
$(ECO_ROUTED_V): $(BUILD)/totana_pa/6_final.odb
	@test -f $@

$(ECO_TOP_DIR)/eco/patch.tcl: $(ECO_TOP_DIR)/synth.v $(ECO_ROUTED_V) flow/eco_cones.py $(LIBS_SS)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --routed $(ECO_ROUTED_V) --patched $(ECO_TOP_DIR)/synth.v \
	  --lef $(CELL_LEFS) $(totana_pa_MACRO_LEFS) --lib $(LIBS_SS) --inserted 'scan_out*' \
	  --tcl $@.tmp --report $(ECO_TOP_DIR)/eco/cones.json
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Patch, placement and routing
# ------------------------------------------------------------------------------
$(ECO_STAMP)/patch: $(ECO_TOP_DIR)/eco/patch.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(ECO_START) flow/setup.tcl flow/eco_lane_order.tcl \
	  flow/global_route_totana_pa.tcl --text "$(subst ",,$(ECO_ENV))"

$(ECO_TOP_DIR)/5_4_patch.odb: $(ECO_STAMP)/patch
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports $(ECO_TOP_DIR)/eco
	$(ECO_ENV) START_ODB=$(ECO_START) PATCH_TCL=$(ECO_TOP_DIR)/eco/patch.tcl \
	  $(call pnr_run,$(ECO_TOP_DIR)/logs/5_4_patch.log,flow/eco_lane_order.tcl)

# Chains of the released top with the new registers in place
$(ECO_TOP_DIR)/scan/chains.json: $(ECO_TOP_DIR)/5_4_patch.odb flow/eco_chains.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_chains.py --chains $(BUILD)/totana_pa/scan/chains.json \
	  --insertions $(ECO_TOP_DIR)/eco/scan_insertions.txt --out $@

# ------------------------------------------------------------------------------
# Fill, final views and GDS
# ------------------------------------------------------------------------------
$(ECO_STAMP)/final: $(ECO_STAMP)/repair FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/report.tcl

$(ECO_TOP_DIR)/6_final.odb: $(ECO_STAMP)/final $(ECO_TOP_DIR)/5_5_repair.odb
	$(ECO_ENV) ROUTED_ODB=5_5_repair.odb \
	  $(call pnr_run,$(ECO_TOP_DIR)/logs/6_final.log,flow/final.tcl)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/6_final.odb flow/stream.py $(totana_pa_BLOCK_GDS)
	$(KLAYOUT) -zz -r flow/stream.py -rd design=totana_pa -rd def=$(ECO_TOP_DIR)/final.def \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(totana_pa_MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$(totana_pa_BLOCK_GDS)" -rd allow_empty='$(totana_pa_EMPTY_CELLS)' \
	  -rd pins_drawn=$(totana_pa_PINS_DRAWN) -rd out=$@.tmp > $(ECO_TOP_DIR)/logs/final_gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP_DIR)/logs/final_gds.log; exit 1; }
	mv $@.tmp $@

# The committed frozen table must name what this patch removed and added
ECO_FROZEN_TOML := signoff/totana_pa_eco.frozen.toml

$(ECO_TOP_DIR)/eco/frozen.toml: $(ECO_TOP_DIR)/5_4_patch.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --removed $(ECO_TOP_DIR)/eco/removed_cells.txt \
	  --cones $(ECO_TOP_DIR)/eco/cones.json --start $(BUILD)/totana_pa/final.def --out $@

.PHONY: eco eco-frozen eco-frozen-check
eco-frozen: $(ECO_TOP_DIR)/eco/frozen.toml
	cp $< $(ECO_FROZEN_TOML)

eco-frozen-check: $(ECO_TOP_DIR)/eco/frozen.toml
	@cmp -s $< $(ECO_FROZEN_TOML) || { echo "eco: $(ECO_FROZEN_TOML) differs from this patch (make eco-frozen)"; exit 1; }

eco: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/scan/chains.json eco-frozen-check

# Timing repair of the routed patch on extracted wires, patch cells only
ECO_SETUP_MARGIN ?= 10

$(ECO_STAMP)/repair: $(ECO_STAMP)/patch FORCE
	@$(STAMP) $@ $< flow/eco_repair.tcl flow/report.tcl --text "$(ECO_SETUP_MARGIN)"

$(ECO_TOP_DIR)/5_5_repair.odb: $(ECO_STAMP)/repair $(ECO_TOP_DIR)/5_4_patch.odb
	$(ECO_ENV) IN_ODB=5_4_patch.odb STAGE=5_5_repair SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(call pnr_run,$(ECO_TOP_DIR)/logs/5_5_repair.log,flow/eco_repair.tcl)

# ------------------------------------------------------------------------------
# Hand-off views of the patched top
# ------------------------------------------------------------------------------
# The same views as release 1.0's, from the patched database. The module is
# still totana_pa, so the files keep its name in a folder of their own.
ECO_VIEWS    := $(ECO_TOP_DIR)/views
ECO_HANDOFF  := $(HANDOFF_DIR)/totana_pa_eco

# Views are written with one corner loaded, as release 1.0's are
ECO_VIEW_ENV  = $(totana_pa_ENV) BUILD_DIR=$(ECO_TOP_DIR)

$(ECO_VIEWS)/totana_pa.lef: $(ECO_TOP_DIR)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(ECO_VIEW_ENV) CORNER=none OUT_DIR=$(ECO_VIEWS) \
	  $(call pnr_run,$(ECO_TOP_DIR)/logs/abstract_lef.log,flow/abstract.tcl)

$(ECO_VIEWS)/totana_pa_%.lib: $(ECO_TOP_DIR)/6_final.odb flow/abstract.tcl $(totana_pa_VIEWS)/abstract.sdc \
                              $(LIBS_SS) $(LIBS_FF) $(LIBS_TT) \
                              $(totana_pa_MACRO_LIBS_ss) $(totana_pa_MACRO_LIBS_ff) $(totana_pa_MACRO_LIBS_tt)
	@mkdir -p $(@D)
	$(ECO_VIEW_ENV) CORNER=$* OUT_DIR=$(ECO_VIEWS) VIEW_SDC=$(totana_pa_VIEWS)/abstract.sdc \
	  CORNER_LIBS="$(call corner_libs,$(call upper,$*)) $(totana_pa_MACRO_LIBS_$*)" \
	  $(call pnr_run,$(ECO_TOP_DIR)/logs/abstract_$*.log,flow/abstract.tcl)

ECO_HANDOFF_VIEWS = $(addprefix $(ECO_HANDOFF)/totana_pa,.gds .lef .v _physical.v .spef \
                      $(foreach corner,$(CORNERS),_$(corner).lib) \
                      $(foreach mode,$(MODES) crossings,_$(mode).sdc))

$(ECO_HANDOFF)/totana_pa.gds: $(ECO_TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/totana_pa.lef: $(ECO_VIEWS)/totana_pa.lef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/totana_pa_%.lib: $(ECO_VIEWS)/totana_pa_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/totana_pa.spef: $(ECO_TOP_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO_TOP_DIR)/final.spef $@

$(ECO_HANDOFF)/totana_pa.v $(ECO_HANDOFF)/totana_pa_physical.v &: $(ECO_TOP_DIR)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D)
	DESIGN=totana_pa BUILD_DIR=$(ECO_TOP_DIR) OUT_DIR=$(ECO_HANDOFF) \
	  $(call pnr_run,$(ECO_TOP_DIR)/logs/handoff_netlist.log,flow/handoff_netlist.tcl)

$(ECO_HANDOFF)/totana_pa_%.sdc: sdc/totana_pa_%.sdc
	@mkdir -p $(@D)
	sed -E 's|^( *source +)sdc/(totana_pa_crossings\.sdc)|\1\2|' $< > $@

# Clock arrivals and the trunk plan of the patched top
$(ECO_HANDOFF)/arrivals_%.tsv: $(call handoff_views,pa_lane) $(ECO_HANDOFF_VIEWS) \
                               flow/handoff_arrivals.tcl $(LIBS_SS) $(LIBS_FF)
	CORNER=$(call upper,$*) OUT_FILE=$@ SDC_DIR=$(ECO_HANDOFF) SDC_FILE=totana_pa_func.sdc \
	  LANE_NETLIST=$(HANDOFF_LANE)/pa_lane.v LANE_SPEF=$(HANDOFF_LANE)/pa_lane.spef \
	  TOP_NETLIST=$(ECO_HANDOFF)/totana_pa.v TOP_SPEF=$(ECO_HANDOFF)/totana_pa.spef \
	  LIB_FILES="$(call corner_libs,$(call upper,$*)) $(SRAM_LIB)" \
	  $(call pnr_run,$(ECO_HANDOFF)/arrivals_$*.log,flow/handoff_arrivals.tcl)

$(ECO_HANDOFF)/trunk_plan.rst: $(ECO_HANDOFF)/arrivals_ss.tsv $(ECO_HANDOFF)/arrivals_ff.tsv \
                               $(ECO_TOP_DIR)/6_final.odb scripts/trunk_plan.py
	$(PYTHON) scripts/trunk_plan.py --def $(ECO_TOP_DIR)/final.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(totana_pa_MACRO_LEFS) \
	  --late $(ECO_HANDOFF)/arrivals_ss.tsv --early $(ECO_HANDOFF)/arrivals_ff.tsv \
	  --database totana_pa_eco/final.def --target eco-handoff-docs \
	  --title "Core clock trunk plan, release 1.1" --out $@

.PHONY: eco-handoff eco-handoff-check eco-handoff-docs
eco-handoff: $(ECO_HANDOFF_VIEWS) $(ECO_HANDOFF)/trunk_plan.rst

# The patch moves clock arrivals a little, so release 1.1 has a trunk plan
# of its own beside release 1.0's
eco-handoff-docs: $(ECO_HANDOFF)/trunk_plan.rst
	cp $< doc/trunk_plan_eco.rst

eco-handoff-check: $(HANDOFF_CHECK)/totana_pa_eco/pass

$(HANDOFF_CHECK)/totana_pa_eco/pass: $(call handoff_views,pa_lane) $(ECO_HANDOFF_VIEWS) \
                                     scripts/handoff_check.py flow/handoff_check.tcl
	rm -f $@
	$(PYTHON) scripts/handoff_check.py --level totana_pa --views $(ECO_HANDOFF) --out-dir $(@D) \
	  --lef $(call check_lefs,totana_pa) --lib $(call check_libs,totana_pa)
	touch $@

# ------------------------------------------------------------------------------
# Measurements of the patched top
# ------------------------------------------------------------------------------
# The same measurements as release 1.0's, on the patched database and RTL
ECO_RESET_RTL = $(pa_lane_RTL) $(filter-out $(ECO_SRC)/rtl/common/% $(ECO_SRC)/rtl/lane/%,$(ECO_RTL))

.PHONY: measure-eco
measure-eco: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory measure MEASURE=$(BUILD)/measure_eco \
	  TOP_DB=$(ECO_TOP_DIR)/final.def TOP_CHAINS=$(ECO_TOP_DIR)/scan/chains.json \
	  POWER_REPORT=$(BUILD)/signoff/totana_pa_eco/power/instances.tsv \
	  RESET_RTL="$(ECO_RESET_RTL)"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The patched bench with its coverage and mutants; layout checks run only in
# make signoff
ECO_CI_CHECKS ?= lock,design,bench,coverage,mutants

# ------------------------------------------------------------------------------
# Listed miss
# ------------------------------------------------------------------------------
# The patched bench's lane_cut run (design review, finding L5) fails on both
# releases until the deskew's burst-end handling changes. It stays out of the
# sign-off runs; this target runs it alone, from the patched bench's own file
# list, and fails while the miss stands.
.PHONY: eco-lane-cut
eco-lane-cut: $(ECO_SRC)/patched
	@mkdir -p $(ECO_DIR)/lane_cut
	@status=0; log=$(abspath $(ECO_DIR))/lane_cut/sim.log; \
	( cd $(ECO_SRC) && $(call sim_run,$$log,totana_pa_tb,,+test=lane_cut -f tb/files.f) ) || status=$$?; \
	grep -q '^BENCH PASS' $$log || status=1; \
	echo "lane_cut: $$(grep -E '^[0-9]+ errors|^BENCH' $$log | tr '\n' ' ')(log $$log)"; \
	exit $$status
