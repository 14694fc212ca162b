# Stepping B: hold and slew ECO on the routed databases of cde_slice and cde_top

# Hold is repaired to 4 ps over the ECO's guard, setup to 8 ps and slew to 10% under its limit, to leave room
# for the new routes. Typical is loaded too, because signoff times hold there as well. At most 3% of each
# level's cells change.
ECO_SETTINGS = CORNERS="slow typical fast" HOLD_MARGIN=4 SETUP_MARGIN=8 SLEW_MARGIN=10 CHANGE_LIMIT_PCT=3
ECO_SCRIPTS = eco/eco.tcl $(STAGE_SCRIPTS)

.PHONY: eco eco-slice eco-slice-views eco-top
eco: eco-slice eco-top

# cde_slice
SLICE_ECO = build/cde_slice_eco
SLICE_ECO_SDC = eco/cde_slice.sdc
SLICE_ECO_ORFS = $(SLICE_ECO)/orfs/results/asap7/cde_slice/base

eco-slice: $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.gds $(SLICE_ECO)/final.spef

$(SLICE_ECO)/final.stamp: STAMP_SETTINGS = $(ECO_SETTINGS)
$(SLICE_ECO)/final.stamp: $(ECO_SCRIPTS) $(SLICE_ECO_SDC) $(SLICE_SDC) FORCE
	$(stamp)
# The slice ECO's recorded run used 4 threads and the top ECO's 10; private keeps the count off the stages
# that these need.
$(SLICE_ECO)/final.odb: private override THREADS := 4
$(SLICE_ECO)/final.odb: $(SLICE)/final.odb $(SLICE_ECO)/final.stamp
	$(call stage,eco/eco.tcl,$<,$@,$(SLICE_ECO_SDC),$(ECO_SETTINGS) REPORT_DIR=$(SLICE_ECO)/reports \
	  DEF=$(SLICE_ECO)/final.def SPEF=$(SLICE_ECO)/reports/routed.spef)

# Parasitics of the database as written
$(SLICE_ECO)/spef.stamp: eco/extract.tcl $(STAGE_SCRIPTS) $(SLICE_ECO)/final.odb FORCE
	$(stamp)
$(SLICE_ECO)/final.spef: $(SLICE_ECO)/final.odb $(SLICE_ECO)/spef.stamp
	CORNERS=slow IN_DB=$< SDC=$(SLICE_ECO_SDC) SPEF=$@ $(OPENROAD) eco/extract.tcl > $(SLICE_ECO)/spef.log 2>&1 || \
	  { tail -30 $(SLICE_ECO)/spef.log; exit 1; }

# Merged as the base is, in a results folder of its own
$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.odb
	mkdir -p $(SLICE_ECO_ORFS) $(subst results,logs,$(SLICE_ECO_ORFS))
	cp $(SLICE_ECO)/final.def $(SLICE_ECO_ORFS)/6_final.def
	$(ORFS) DESIGN_CONFIG=flow/cde_slice/config.mk WORK_HOME=$(SLICE_ECO)/orfs GDS_ALLOW_EMPTY='fakeregfile.*' do-gds \
	  > $(SLICE_ECO)/gds.log 2>&1 || { tail -30 $(SLICE_ECO)/gds.log; exit 1; }
	cp $(SLICE_ECO_ORFS)/6_final.gds $@

# ECO slice views for the top, each corner in its own session
SLICE_ECO_VIEWS = $(SLICE_ECO)/views
SLICE_ECO_VIEW_SDC = eco/cde_slice_views.sdc
eco-slice-views: $(SLICE_ECO_VIEWS)/cde_slice.lef $(foreach corner,slow typical fast,$(SLICE_ECO_VIEWS)/cde_slice_$(corner).lib)

$(SLICE_ECO)/views.stamp: flow/scripts/block_views.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) $(SLICE_ECO_SDC) \
  $(SLICE_ECO_VIEW_SDC) FORCE
	$(stamp)
$(SLICE_ECO_VIEWS)/cde_slice.lef $(SLICE_ECO_VIEWS)/cde_slice_slow.lib &: $(SLICE_ECO)/final.odb $(SLICE_ECO)/views.stamp
	@mkdir -p $(SLICE_ECO_VIEWS)
	CORNERS=slow LIB=$(SLICE_ECO_VIEWS)/cde_slice_slow.lib LEF=$(SLICE_ECO_VIEWS)/cde_slice.lef IN_DB=$< \
	  SDC=$(SLICE_ECO_VIEW_SDC) $(OPENROAD) flow/scripts/block_views.tcl > $(SLICE_ECO_VIEWS)/slow.log 2>&1
$(SLICE_ECO_VIEWS)/cde_slice_%.lib: $(SLICE_ECO)/final.odb $(SLICE_ECO)/views.stamp
	@mkdir -p $(SLICE_ECO_VIEWS)
	CORNERS=$* LIB=$@ IN_DB=$< SDC=$(SLICE_ECO_VIEW_SDC) $(OPENROAD) flow/scripts/block_views.tcl \
	  > $(SLICE_ECO_VIEWS)/$*.log 2>&1

# cde_top, on the ECO slice's views
TOP_ECO = build/cde_top_eco
TOP_ECO_SDC = eco/cde_top.sdc
TOP_ECO_ORFS = $(TOP_ECO)/orfs/results/asap7/cde_top/base
SLICE_ECO_LIBS = $(foreach corner,slow typical fast,$(SLICE_ECO_VIEWS)/cde_slice_$(corner).lib)
TOP_ECO_VIEWS = BLOCK_LIBS="slow $(SLICE_ECO_VIEWS)/cde_slice_slow.lib typical $(SLICE_ECO_VIEWS)/cde_slice_typical.lib \
  fast $(SLICE_ECO_VIEWS)/cde_slice_fast.lib"

eco-top: $(TOP_ECO)/final.odb $(TOP_ECO)/final.gds $(TOP_ECO)/final.spef

# The routed base top with the ECO slice's abstract in place of the base slice's, and spacing for the north nets
$(TOP_ECO)/prepare.stamp: eco/prepare_top.tcl FORCE
	$(stamp)
$(TOP_ECO)/base.odb: $(TOP)/final.odb $(SLICE_ECO_VIEWS)/cde_slice.lef $(TOP_ECO)/prepare.stamp
	@echo "prepare_top.tcl -> $@"
	@IN_DB=$< OUT_DB=$@ BLOCK_LEF=$(SLICE_ECO_VIEWS)/cde_slice.lef $(OPENROAD) eco/prepare_top.tcl > $(TOP_ECO)/prepare.log 2>&1 || \
	  { tail -30 $(TOP_ECO)/prepare.log; exit 1; }

# The nets to north pins keep their base routes through the repair, and their output drivers are sized first.
TOP_ECO_SETTINGS = $(ECO_SETTINGS) HOLD_NORTH_NETS=1
$(TOP_ECO)/routed.stamp: STAMP_SETTINGS = $(TOP_ECO_SETTINGS)
$(TOP_ECO)/routed.stamp: $(ECO_SCRIPTS) $(TOP_ECO_SDC) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_ECO)/routed.odb: private override THREADS := 10
$(TOP_ECO)/routed.odb: $(TOP_ECO)/base.odb $(TOP_ECO)/routed.stamp $(SLICE_ECO_LIBS)
	$(call stage,eco/eco.tcl,$<,$@,$(TOP_ECO_SDC),$(TOP_ECO_VIEWS) $(TOP_ECO_SETTINGS) REPORT_DIR=$(TOP_ECO)/reports \
	  DEF=$(TOP_ECO)/routed.def SPEF=$(TOP_ECO)/reports/routed.spef)

# Registers that drive a net still over the slew limit take their SLVT flavour, counted against the base.
$(TOP_ECO)/swapped.stamp: eco/register_swap.tcl $(STAGE_SCRIPTS) $(TOP_ECO_SDC) FORCE
	$(stamp)
$(TOP_ECO)/swapped.odb: $(TOP_ECO)/routed.odb $(TOP_ECO)/swapped.stamp $(SLICE_ECO_LIBS)
	$(call stage,eco/register_swap.tcl,$<,$@,$(TOP_ECO_SDC),$(TOP_ECO_VIEWS) $(ECO_SETTINGS) \
	  REPORT_DIR=$(TOP_ECO)/reports/swap DEF=$(TOP_ECO)/swapped.def BASE_DB=$(TOP_ECO)/base.odb)

$(TOP_ECO)/swapped_spef.stamp: eco/extract.tcl $(STAGE_SCRIPTS) $(TOP_ECO)/swapped.odb FORCE
	$(stamp)
$(TOP_ECO)/swapped.spef: $(TOP_ECO)/swapped.odb $(TOP_ECO)/swapped_spef.stamp $(SLICE_ECO_LIBS)
	CORNERS=slow IN_DB=$< SDC=$(TOP_ECO_SDC) SPEF=$@ $(TOP_ECO_VIEWS) $(OPENROAD) eco/extract.tcl > $(TOP_ECO)/swapped_spef.log 2>&1 || \
	  { tail -30 $(TOP_ECO)/swapped_spef.log; exit 1; }

# Hold and slew misses that the new routes leave are repaired on the extracted routes, and the design is routed
# again. The margins allow for the new route, and the slew margin is small, so that only nets near the limit
# are taken up. Nothing runs beside this stage's router, which takes 14 threads.
TOP_ECO_LAST_REPAIR = CORNERS="slow typical fast" HOLD_MARGIN=6 SLEW_MARGIN=5 CHANGE_LIMIT_PCT=3
$(TOP_ECO)/final.stamp: STAMP_SETTINGS = $(TOP_ECO_LAST_REPAIR)
$(TOP_ECO)/final.stamp: eco/routed_repair.tcl $(STAGE_SCRIPTS) $(TOP_ECO_SDC) FORCE
	$(stamp)
$(TOP_ECO)/final.odb: private override THREADS := 14
$(TOP_ECO)/final.odb: $(TOP_ECO)/swapped.odb $(TOP_ECO)/swapped.spef $(TOP_ECO)/final.stamp $(SLICE_ECO_LIBS)
	$(call stage,eco/routed_repair.tcl,$<,$@,$(TOP_ECO_SDC),$(TOP_ECO_VIEWS) $(TOP_ECO_LAST_REPAIR) \
	  IN_SPEF=$(TOP_ECO)/swapped.spef REPORT_DIR=$(TOP_ECO)/reports/routed_repair DEF=$(TOP_ECO)/final.def \
	  BASE_DB=$(TOP_ECO)/base.odb)

$(TOP_ECO)/spef.stamp: eco/extract.tcl $(STAGE_SCRIPTS) $(TOP_ECO)/final.odb FORCE
	$(stamp)
$(TOP_ECO)/final.spef: $(TOP_ECO)/final.odb $(TOP_ECO)/spef.stamp $(SLICE_ECO_LIBS)
	CORNERS=slow IN_DB=$< SDC=$(TOP_ECO_SDC) SPEF=$@ $(TOP_ECO_VIEWS) $(OPENROAD) eco/extract.tcl > $(TOP_ECO)/spef.log 2>&1 || \
	  { tail -30 $(TOP_ECO)/spef.log; exit 1; }

# The ECO slice's GDS is merged in.
$(TOP_ECO)/final.gds: $(TOP_ECO)/final.odb $(SLICE_ECO)/final.gds
	mkdir -p $(TOP_ECO_ORFS) $(subst results,logs,$(TOP_ECO_ORFS))
	cp $(TOP_ECO)/final.def $(TOP_ECO_ORFS)/6_final.def
	$(ORFS) DESIGN_CONFIG=flow/cde_top/config.mk WORK_HOME=$(TOP_ECO)/orfs GDS_ALLOW_EMPTY='fakeregfile.*' \
	  ADDITIONAL_GDS=$(abspath $(SLICE_ECO)/final.gds) do-gds > $(TOP_ECO)/gds.log 2>&1 || \
	  { tail -30 $(TOP_ECO)/gds.log; exit 1; }
	cp $(TOP_ECO_ORFS)/6_final.gds $@

# ECO top views for chip integration, each corner in its own session
TOP_ECO_HANDOFF_VIEWS = $(TOP_ECO)/views
TOP_ECO_VIEW_SDC = eco/cde_top_views.sdc
.PHONY: eco-top-views
eco-top-views: $(TOP_ECO_HANDOFF_VIEWS)/cde_top.lef \
  $(foreach corner,slow typical fast,$(TOP_ECO_HANDOFF_VIEWS)/cde_top_$(corner).lib)

$(TOP_ECO)/views.stamp: flow/scripts/block_views.tcl $(STAGE_SCRIPTS) $(TOP_SDC) $(TOP_ECO_SDC) $(TOP_ECO_VIEW_SDC) FORCE
	$(stamp)
$(TOP_ECO_HANDOFF_VIEWS)/cde_top.lef $(TOP_ECO_HANDOFF_VIEWS)/cde_top_slow.lib &: $(TOP_ECO)/final.odb \
  $(TOP_ECO)/views.stamp $(SLICE_ECO_LIBS)
	@mkdir -p $(TOP_ECO_HANDOFF_VIEWS)
	$(TOP_ECO_VIEWS) CORNERS=slow LIB=$(TOP_ECO_HANDOFF_VIEWS)/cde_top_slow.lib LEF=$(TOP_ECO_HANDOFF_VIEWS)/cde_top.lef \
	  IN_DB=$< SDC=$(TOP_ECO_VIEW_SDC) $(OPENROAD) flow/scripts/block_views.tcl > $(TOP_ECO_HANDOFF_VIEWS)/slow.log 2>&1
$(TOP_ECO_HANDOFF_VIEWS)/cde_top_%.lib: $(TOP_ECO)/final.odb $(TOP_ECO)/views.stamp $(SLICE_ECO_LIBS)
	@mkdir -p $(TOP_ECO_HANDOFF_VIEWS)
	$(TOP_ECO_VIEWS) CORNERS=$* LIB=$@ IN_DB=$< SDC=$(TOP_ECO_VIEW_SDC) $(OPENROAD) flow/scripts/block_views.tcl \
	  > $(TOP_ECO_HANDOFF_VIEWS)/$*.log 2>&1
