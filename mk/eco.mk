# ==============================================================================
# eco.mk : functional ECOs on a routed top, one template for each release
# ==============================================================================
# A release after 1.0 is a patch of the frozen RTL and bench, laid out as an
# ECO on the routed top of the release before it. The same rules build each
# release; only the variables below differ.
#
#   release 1.1  the lane order (LINK_CTRL.lane_swap) on release 1.0's top
#   release 1.2  the burst end on one lane (design review, finding L5) on
#                release 1.1's top
#
# Each release R names, as R_<name>:
#   SRC       the patched copy of rtl/ and tb/
#   PATCHES   the patches of eco/, applied in order to the frozen sources
#   DIR       the build folder of the patched top
#   START     the build folder of the routed top that the patch starts from
#   START_ODB the routed database before fill in START
#   CHAINS    the scan chains of START
#   PREFIX    the name prefix of the cells and nets that the patch adds
#   CONES     further options of the cone comparison
#   PLACE     settings of the patch's placement
#   CONFIG    the sign-off configuration, signoff/CONFIG.toml
#   FROZEN    the committed frozen table of that configuration
#   TITLE     the release, for logs and generated documents
#   TRUNK     the committed trunk plan of the patched top
#   HANDOFF   the folder of its hand-off views
#   MEASURE   the folder of its measurements

ECO_FROZEN   := $(sort $(shell find rtl tb -type f))
ECO_RTL_ADDS := rtl/link/link_lane_order.sv

# Release 1.1, target names eco-*
eco_SRC       := $(BUILD)/eco/src
eco_PATCHES   := eco/lane_order_rtl.patch eco/lane_order_tb.patch
eco_DIR       := $(BUILD)/totana_pa_eco
eco_START     := $(BUILD)/totana_pa
eco_START_ODB := $(BUILD)/totana_pa/5_3_eco.odb
eco_CHAINS    := $(BUILD)/totana_pa/scan/chains.json
eco_PREFIX    := eco
eco_CONES     :=
eco_PLACE     :=
eco_CONFIG    := totana_pa_eco
eco_FROZEN    := signoff/totana_pa_eco.frozen.toml
eco_FROZEN_NAME := the lane-order ECO
eco_TITLE     := release 1.1
eco_TRUNK     := doc/trunk_plan_eco.rst
eco_HANDOFF   := $(HANDOFF_DIR)/totana_pa_eco
eco_MEASURE   := $(BUILD)/measure_eco

# Release 1.2, target names eco12-*
eco12_SRC       := $(BUILD)/eco12/src
eco12_PATCHES   := $(eco_PATCHES) eco/burst_end_rtl.patch $(wildcard eco/burst_end_tb.patch)
eco12_DIR       := $(BUILD)/totana_pa_1_2
eco12_START     := $(eco_DIR)
eco12_START_ODB := $(eco_DIR)/5_5_repair.odb
eco12_CHAINS    := $(eco_DIR)/scan/chains.json
eco12_PREFIX    := eco12_
eco12_CONES     := --prove-reuse
eco12_PLACE     := PLACE_NET_SPAN=60
eco12_CONFIG    := totana_pa_1_2
eco12_FROZEN    := signoff/totana_pa_1_2.frozen.toml
eco12_FROZEN_NAME := the burst-end ECO
eco12_TITLE     := release 1.2
eco12_TRUNK     := doc/trunk_plan_1_2.rst
eco12_HANDOFF   := $(HANDOFF_DIR)/totana_pa_1_2
eco12_MEASURE   := $(BUILD)/measure_1_2

# Timing repair of the routed patch on extracted wires, patch cells only
ECO_SETUP_MARGIN ?= 10

# ECO continuous integration: the patched bench with its coverage and
# mutants; layout checks run only in make signoff
ECO_CI_CHECKS ?= lock,design,bench,coverage,mutants

# Sources of a patched release: the frozen rtl/ and tb/ copied to its
# source folder with its patches applied in order, again whenever a source
# or patch changes
define patched_sources
.PHONY: $(1)-src
$(1)-src: $$($(1)_SRC)/patched

$$($(1)_SRC)/patched: $$(ECO_FROZEN) $$($(1)_PATCHES)
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cp -r rtl tb $$($(1)_SRC)/
	for patch in $$($(1)_PATCHES); do \
	  patch -d $$($(1)_SRC) -p1 --quiet --no-backup-if-mismatch < $$$$patch; \
	done
	touch $$@
endef

define eco_release
# ------------------------------------------------------------------------------
# $($(1)_TITLE): patched sources
# ------------------------------------------------------------------------------
$(1)_STAMP = $$($(1)_DIR)/stamps
$(1)_RTL   = $$(addprefix $$($(1)_SRC)/,$$(totana_pa_RTL) $$(ECO_RTL_ADDS))

$$(eval $$(call patched_sources,$(1)))

# ------------------------------------------------------------------------------
# $($(1)_TITLE): synthesis of the patched top
# ------------------------------------------------------------------------------
# The same script and settings as the released top. The lane stays a black
# box, timed by the released partition's view.
$$($(1)_STAMP)/synth: $$($(1)_SRC)/patched $$(totana_pa_MACRO_LIBS) FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$($(1)_RTL) $$(totana_pa_SDC) $$(totana_pa_SDC_SOURCES) tools/synth.tcl \
	  $$(totana_pa_MACRO_LIBS) --text "$$(LIBS_SS) $$(DONT_USE) $$(LEAK_PRICE) $$(totana_pa_BLACKBOXES)"

$$($(1)_DIR)/synth.v: $$($(1)_STAMP)/synth $$(LIBS_SS) $$(totana_pa_MACRO_LIBS)
	@mkdir -p $$($(1)_DIR)/synth
	@echo "synthesis of totana_pa, $$($(1)_TITLE)"
	TOP=totana_pa SYNTH_DIR=$$($(1)_DIR)/synth THREADS=$$(THREADS) \
	  LIB_FILES="$$(LIBS_SS)" MACRO_LIBS="$$(totana_pa_MACRO_LIBS)" \
	  DONT_USE="$$(DONT_USE)" LEAK_PRICE=$$(LEAK_PRICE) \
	  BLACKBOXES="$$(totana_pa_BLACKBOXES)" RTL_FILES="$$($(1)_RTL)" \
	  SDC_FILES="$$(totana_pa_SDC)" SDC_HELPER_DIR=$$(SDC_HELPER) \
	  $$(call synth_run,$$($(1)_DIR)/synth/synth.log)
	mv $$($(1)_DIR)/synth/totana_pa.v $$@

# ------------------------------------------------------------------------------
# $($(1)_TITLE): patch for the routed database
# ------------------------------------------------------------------------------
# The start's final stage writes its netlist beside its database
$(1)_ENV = $$(totana_pa_LATE_ENV) BUILD_DIR=$$($(1)_DIR)

$$($(1)_DIR)/eco/patch.tcl: $$($(1)_DIR)/synth.v $$($(1)_START)/6_final.odb flow/eco_cones.py $$(LIBS_SS)
	@mkdir -p $$(@D)
	@test -f $$($(1)_START)/final.v
	$$(PYTHON) flow/eco_cones.py --routed $$($(1)_START)/final.v --patched $$($(1)_DIR)/synth.v \
	  --lef $$(CELL_LEFS) $$(totana_pa_MACRO_LEFS) --lib $$(LIBS_SS) --inserted 'scan_out*' \
	  $$(if $$(filter-out eco,$$($(1)_PREFIX)),--prefix $$($(1)_PREFIX)) $$($(1)_CONES) \
	  --tcl $$@.tmp --report $$($(1)_DIR)/eco/cones.json
	mv $$@.tmp $$@

# ------------------------------------------------------------------------------
# $($(1)_TITLE): patch, placement and routing
# ------------------------------------------------------------------------------
$$($(1)_STAMP)/patch: $$($(1)_DIR)/eco/patch.tcl FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$< $$($(1)_START_ODB) flow/setup.tcl flow/eco_patch.tcl \
	  flow/global_route_totana_pa.tcl --text "$$(subst ",,$$($(1)_ENV)) $$($(1)_PLACE)"

$$($(1)_DIR)/5_4_patch.odb: $$($(1)_STAMP)/patch
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports $$($(1)_DIR)/eco
	$$($(1)_ENV) $$($(1)_PLACE) START_ODB=$$($(1)_START_ODB) PATCH_TCL=$$($(1)_DIR)/eco/patch.tcl \
	  $$(call pnr_run,$$($(1)_DIR)/logs/5_4_patch.log,flow/eco_patch.tcl)

# Chains of the start with the new registers in place
$$($(1)_DIR)/scan/chains.json: $$($(1)_DIR)/5_4_patch.odb flow/eco_chains.py $$($(1)_CHAINS)
	@mkdir -p $$(@D)
	$$(PYTHON) flow/eco_chains.py --chains $$($(1)_CHAINS) \
	  --insertions $$($(1)_DIR)/eco/scan_insertions.txt --out $$@

$$($(1)_STAMP)/repair: $$($(1)_STAMP)/patch FORCE
	@$$(STAMP) $$@ $$< flow/eco_repair.tcl flow/report.tcl --text "$$(ECO_SETUP_MARGIN)"

$$($(1)_DIR)/5_5_repair.odb: $$($(1)_STAMP)/repair $$($(1)_DIR)/5_4_patch.odb
	$$($(1)_ENV) IN_ODB=5_4_patch.odb STAGE=5_5_repair SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
	  $$(call pnr_run,$$($(1)_DIR)/logs/5_5_repair.log,flow/eco_repair.tcl)

# ------------------------------------------------------------------------------
# $($(1)_TITLE): fill, final views and GDS
# ------------------------------------------------------------------------------
$$($(1)_STAMP)/final: $$($(1)_STAMP)/repair FORCE
	@$$(STAMP) $$@ $$< flow/final.tcl flow/report.tcl

$$($(1)_DIR)/6_final.odb: $$($(1)_STAMP)/final $$($(1)_DIR)/5_5_repair.odb
	$$($(1)_ENV) ROUTED_ODB=5_5_repair.odb \
	  $$(call pnr_run,$$($(1)_DIR)/logs/6_final.log,flow/final.tcl)

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/6_final.odb flow/stream.py $$(totana_pa_BLOCK_GDS)
	$$(KLAYOUT) -zz -r flow/stream.py -rd design=totana_pa -rd def=$$($(1)_DIR)/final.def \
	  -rd lyt=$$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$$(TECH_LEF) $$(CELL_LEFS) $$(totana_pa_MACRO_LEFS)" \
	  -rd cells="$$(CELL_GDS)" -rd blocks="$$(totana_pa_BLOCK_GDS)" -rd allow_empty='$$(totana_pa_EMPTY_CELLS)' \
	  -rd pins_drawn=$$(totana_pa_PINS_DRAWN) -rd out=$$@.tmp > $$($(1)_DIR)/logs/final_gds.log 2>&1 \
	  || { tail -5 $$($(1)_DIR)/logs/final_gds.log; exit 1; }
	mv $$@.tmp $$@

# The committed frozen table must name what this patch removed and added
$$($(1)_DIR)/eco/frozen.toml: $$($(1)_DIR)/5_4_patch.odb scripts/eco_frozen.py
	$$(PYTHON) scripts/eco_frozen.py --removed $$($(1)_DIR)/eco/removed_cells.txt \
	  --cones $$($(1)_DIR)/eco/cones.json --start $$($(1)_START)/final.def \
	  $$(if $$(filter-out totana_pa_eco,$$($(1)_CONFIG)),--config $$($(1)_CONFIG) --name "$$($(1)_FROZEN_NAME)") \
	  --out $$@

.PHONY: $(1) $(1)-frozen $(1)-frozen-check
$(1)-frozen: $$($(1)_DIR)/eco/frozen.toml
	cp $$< $$($(1)_FROZEN)

$(1)-frozen-check: $$($(1)_DIR)/eco/frozen.toml
	@cmp -s $$< $$($(1)_FROZEN) || { echo "$(1): $$($(1)_FROZEN) differs from this patch (make $(1)-frozen)"; exit 1; }

$(1): $$($(1)_DIR)/final.gds $$($(1)_DIR)/scan/chains.json $(1)-frozen-check

# ------------------------------------------------------------------------------
# $($(1)_TITLE): hand-off views
# ------------------------------------------------------------------------------
# The same views as release 1.0's, from the patched database, written with
# one corner loaded. The module is still totana_pa, so the files keep its
# name in a folder of their own.
$(1)_VIEWS    = $$($(1)_DIR)/views
$(1)_VIEW_ENV = $$(totana_pa_ENV) BUILD_DIR=$$($(1)_DIR)

$$($(1)_DIR)/views/totana_pa.lef: $$($(1)_DIR)/6_final.odb flow/abstract.tcl
	@mkdir -p $$(@D)
	$$($(1)_VIEW_ENV) CORNER=none OUT_DIR=$$($(1)_VIEWS) \
	  $$(call pnr_run,$$($(1)_DIR)/logs/abstract_lef.log,flow/abstract.tcl)

$$($(1)_DIR)/views/totana_pa_%.lib: $$($(1)_DIR)/6_final.odb flow/abstract.tcl $$(totana_pa_VIEWS)/abstract.sdc \
                              $$(LIBS_SS) $$(LIBS_FF) $$(LIBS_TT) \
                              $$(totana_pa_MACRO_LIBS_ss) $$(totana_pa_MACRO_LIBS_ff) $$(totana_pa_MACRO_LIBS_tt)
	@mkdir -p $$(@D)
	$$($(1)_VIEW_ENV) CORNER=$$* OUT_DIR=$$($(1)_VIEWS) VIEW_SDC=$$(totana_pa_VIEWS)/abstract.sdc \
	  CORNER_LIBS="$$(call corner_libs,$$(call upper,$$*)) $$(totana_pa_MACRO_LIBS_$$*)" \
	  $$(call pnr_run,$$($(1)_DIR)/logs/abstract_$$*.log,flow/abstract.tcl)

endef

$(eval $(call eco_release,eco))
$(eval $(call eco_release,eco12))

# ------------------------------------------------------------------------------
# Released layouts
# ------------------------------------------------------------------------------
# The GDS of the lane and of the tops of releases 1.0 and 1.1 must come out
# as released in run r25, and release 1.2's top as released in run r28.
.PHONY: released-check
released-check: $(BUILD)/pa_lane/final.gds $(BUILD)/totana_pa/final.gds $(eco_DIR)/final.gds \
                $(eco12_DIR)/final.gds eco/released.sha256
	sha256sum --check --strict eco/released.sha256

# ------------------------------------------------------------------------------
# Listed miss of release 1.1
# ------------------------------------------------------------------------------
# The patched bench's lane_cut run (design review, finding L5) fails on
# release 1.1, whose deskew lacks release 1.2's burst-end handling. It stays
# out of release 1.1's sign-off runs; this target runs it alone on release
# 1.1, from the patched bench's own file list, and fails while the miss
# stands (integration notes, errata).
.PHONY: eco-lane-cut
eco-lane-cut: $(eco_SRC)/patched
	@mkdir -p $(BUILD)/eco/lane_cut
	@status=0; log=$(abspath $(BUILD)/eco)/lane_cut/sim.log; \
	( cd $(eco_SRC) && $(call sim_run,$$log,totana_pa_tb,,+test=lane_cut -f tb/files.f) ) || status=$$?; \
	grep -q '^BENCH PASS' $$log || status=1; \
	echo "lane_cut: $$(grep -E '^[0-9]+ errors|^BENCH' $$log | tr '\n' ' ')(log $$log)"; \
	exit $$status
