# Synthesis and placement of cde_slice and cde_top

# Placement and detailed routing repeat exactly only at the same thread count, so the count is fixed here
# (eco/eco.mk fixes its own stages' counts) and a THREADS on make's command line changes nothing.
override THREADS := 8
# DFFHQx4 has no scan twin, so synthesis maps every flop to DFFHQN. The platform sets this list itself, so
# only the command line can extend it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
OPENROAD = THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit
STAGE_SCRIPTS = flow/scripts/setup.tcl

# A stage runs again when the content of its inputs changes, not their dates. Its stamp file holds a hash of
# the inputs and of STAMP_SETTINGS, and is rewritten only when that hash differs, so a fresh checkout beside a
# kept build/ rebuilds nothing. The rules themselves are not hashed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Stamps are checked on every run, so that a changed setting is seen even where no file changed.
.PHONY: FORCE
FORCE:

# Run a stage script: $(1) script, $(2) input database, $(3) output database, $(4) SDC, $(5) more settings
define stage
	@echo "$(notdir $(1)) -> $(3)"
	@$(5) IN_DB=$(2) OUT_DB=$(3) SDC=$(4) $(OPENROAD) $(1) > $(3:.odb=.log) 2>&1 || \
	  { tail -30 $(3:.odb=.log); exit 1; }
endef

.PHONY: slice-synth slice-place slice-cts slice-route slice-final slice-views top-synth top-place top-cts top-route \
  top-final ci-place \
  check-floorplan check-floorplan-fault

# cde_slice
SLICE = build/cde_slice
SLICE_RTL = rtl/cde_slice.sv $(sort $(wildcard rtl/slice_*.sv)) rtl/sram_128x64_1r1w.sv rtl/clock_gate.sv
SLICE_SDC = constraints/cde_slice.sdc
SLICE_ORFS = $(SLICE)/orfs/results/asap7/cde_slice/base

slice-synth: $(SLICE)/synth.odb
slice-place: $(SLICE)/placed.odb

$(SLICE)/synth.stamp: STAMP_SETTINGS = $(DONT_USE)
$(SLICE)/synth.stamp: $(SLICE_RTL) $(SLICE_SDC) flow/cde_slice/config.mk FORCE
	$(stamp)
$(SLICE)/synth.odb: $(SLICE)/synth.stamp
	rm -rf $(SLICE)/orfs
	$(ORFS) DESIGN_CONFIG=flow/cde_slice/config.mk WORK_HOME=$(SLICE)/orfs synth > $(SLICE)/synth.log 2>&1 || \
	  { tail -30 $(SLICE)/synth.log; exit 1; }
	cp $(SLICE_ORFS)/1_2_yosys.v $(SLICE)/synth.v
	cp $(SLICE_ORFS)/1_synth.odb $@

$(SLICE)/floorplan.stamp: flow/cde_slice/floorplan.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/floorplan.odb: $(SLICE)/synth.odb $(SLICE)/floorplan.stamp
	$(call stage,flow/cde_slice/floorplan.tcl,$<,$@,$(SLICE_SDC))

$(SLICE)/power.stamp: flow/cde_slice/power.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/power.odb: $(SLICE)/floorplan.odb $(SLICE)/power.stamp
	$(call stage,flow/cde_slice/power.tcl,$<,$@,$(SLICE_SDC))

$(SLICE)/scan.stamp: flow/scripts/scan.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/scan.odb: $(SLICE)/power.odb $(SLICE)/scan.stamp
	$(call stage,flow/scripts/scan.tcl,$<,$@,$(SLICE_SDC))

# The band over the SRAM row holds 60%, so the rest of the core takes the remaining cells at about 0.65.
# Chains are stitched on a quick placement, so that the timing-driven placement sees them and no scan input is
# left unconstrained.
SLICE_DENSITY = 0.65
$(SLICE)/rough.stamp: STAMP_SETTINGS = $(SLICE_DENSITY)
$(SLICE)/rough.stamp: flow/scripts/rough_place.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/rough.odb: $(SLICE)/scan.odb $(SLICE)/rough.stamp
	$(call stage,flow/scripts/rough_place.tcl,$<,$@,$(SLICE_SDC),PLACE_DENSITY=$(SLICE_DENSITY))

$(SLICE)/chains.stamp: flow/scripts/scan_chains.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/chains.odb: $(SLICE)/rough.odb $(SLICE)/chains.stamp
	$(call stage,flow/scripts/scan_chains.tcl,$<,$@,$(SLICE_SDC),CHAIN_REPORT=$(SLICE)/scan_chains.txt)

$(SLICE)/gplace.stamp: STAMP_SETTINGS = $(SLICE_DENSITY)
$(SLICE)/gplace.stamp: flow/scripts/global_place.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/gplace.odb: $(SLICE)/chains.odb $(SLICE)/gplace.stamp
	$(call stage,flow/scripts/global_place.tcl,$<,$@,$(SLICE_SDC),PLACE_DENSITY=$(SLICE_DENSITY))

$(SLICE)/resized.stamp: flow/scripts/resize.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/resized.odb: $(SLICE)/gplace.odb $(SLICE)/resized.stamp
	$(call stage,flow/scripts/resize.tcl,$<,$@,$(SLICE_SDC))

$(SLICE)/placed.stamp: flow/scripts/detail_place.tcl flow/scripts/reports.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/placed.odb: $(SLICE)/resized.odb $(SLICE)/placed.stamp
	$(call stage,flow/scripts/detail_place.tcl,$<,$@,$(SLICE_SDC),REPORT_DIR=$(SLICE)/reports)
	QT_QPA_PLATFORM=offscreen IN_DB=$@ IMAGE=$(SLICE)/reports/placed.png \
	  openroad -no_init -gui -exit flow/scripts/image.tcl > $(SLICE)/image.log 2>&1

# Clock tree, routing and layout
# The SRAM clock pins are tapped from the register tree about 55 ps ahead of their input flops.
SLICE_SRAM_LEAD = 55
TREE_REPORTS = flow/scripts/tree_reports.tcl flow/scripts/reports.tcl

slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.odb $(SLICE)/final.gds

$(SLICE)/cts.stamp: STAMP_SETTINGS = $(SLICE_SRAM_LEAD)
$(SLICE)/cts.stamp: flow/cde_slice/clock_tree.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/cts.odb: $(SLICE)/placed.odb $(SLICE)/cts.stamp
	@mkdir -p $(SLICE)/reports/cts
	$(call stage,flow/cde_slice/clock_tree.tcl,$<,$@,$(SLICE_SDC),SRAM_LEAD=$(SLICE_SRAM_LEAD) \
	  REPORT_DIR=$(SLICE)/reports/cts)

$(SLICE)/grt.stamp: flow/scripts/global_route.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/grt.odb: $(SLICE)/cts.odb $(SLICE)/grt.stamp
	$(call stage,flow/scripts/global_route.tcl,$<,$@,$(SLICE_SDC),REPORT_DIR=$(SLICE)/reports/grt)

$(SLICE)/route.stamp: flow/scripts/detail_route.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/route.odb: $(SLICE)/grt.odb $(SLICE)/route.stamp
	$(call stage,flow/scripts/detail_route.tcl,$<,$@,$(SLICE_SDC),REPORT_DIR=$(SLICE)/reports/route)

# Repair on the extracted routes. Hold keeps 10 ps over the SDC's 5 ps, for the ECO's uncertainty and the 4 to
# 6 ps that flat timing reads worse inside a block. Routing again from new guides moved the slice's setup by up
# to 18 ps, so setup is repaired with 20 ps of margin.
SLICE_REPAIR = SLEW_MARGIN=20 SETUP_MARGIN=20 HOLD_MARGIN=10 GUIDES=incremental
$(SLICE)/repaired.stamp: STAMP_SETTINGS = $(SLICE_REPAIR)
$(SLICE)/repaired.stamp: flow/scripts/post_route.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/repaired.odb: $(SLICE)/route.odb $(SLICE)/repaired.stamp
	$(call stage,flow/scripts/post_route.tcl,$<,$@,$(SLICE_SDC),$(SLICE_REPAIR) REPORT_DIR=$(SLICE)/reports/repaired)

# Slew on the new routes, with the changed nets routed again
SLICE_SLEW_REPAIR = SLEW_MARGIN=20 CLOCK_PIN_SLEW=65
$(SLICE)/slew.stamp: STAMP_SETTINGS = $(SLICE_SLEW_REPAIR)
$(SLICE)/slew.stamp: flow/scripts/slew_repair.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/slew.odb: $(SLICE)/repaired.odb $(SLICE)/slew.stamp
	$(call stage,flow/scripts/slew_repair.tcl,$<,$@,$(SLICE_SDC),$(SLICE_SLEW_REPAIR) REPORT_DIR=$(SLICE)/reports/slew)

# Setup misses left on the new routes, by flavour swaps
$(SLICE)/swapped.stamp: flow/cde_slice/setup_swap.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/swapped.odb: $(SLICE)/slew.odb $(SLICE)/swapped.stamp
	$(call stage,flow/cde_slice/setup_swap.tcl,$<,$@,$(SLICE_SDC),REPORT_DIR=$(SLICE)/reports/swapped)

$(SLICE)/final.stamp: flow/scripts/final.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/final.odb: $(SLICE)/swapped.odb $(SLICE)/final.stamp
	$(call stage,flow/scripts/final.tcl,$<,$@,$(SLICE_SDC),REPORT_DIR=$(SLICE)/reports/final DEF=$(SLICE)/final.def \
	  SPEF=$(SLICE)/final.spef)

# The GDS is merged as the stock flow does it, from a DEF in its results folder, because the generated layer
# file names the LEFs relative to the DEF. The record SRAM has no GDS.
$(SLICE)/final.gds: $(SLICE)/final.odb
	mkdir -p $(SLICE_ORFS) $(subst results,logs,$(SLICE_ORFS))
	cp $(SLICE)/final.def $(SLICE_ORFS)/6_final.def
	$(ORFS) DESIGN_CONFIG=flow/cde_slice/config.mk WORK_HOME=$(SLICE)/orfs GDS_ALLOW_EMPTY='fakeregfile.*' do-gds \
	  > $(SLICE)/gds.log 2>&1 || { tail -30 $(SLICE)/gds.log; exit 1; }
	cp $(SLICE_ORFS)/6_final.gds $@

# Slice views for the top, each corner in its own session, from the final database. CI takes them from the
# placed one.
SLICE_VIEWS = $(SLICE)/views
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_DB = $(SLICE)/$(SLICE_VIEW_STAGE).odb
SLICE_VIEW_SDC = constraints/cde_slice_views.sdc
slice-views: $(SLICE_VIEWS)/cde_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/cde_slice_$(corner).lib)

$(SLICE)/views.stamp: STAMP_SETTINGS = $(SLICE_VIEW_STAGE)
$(SLICE)/views.stamp: flow/scripts/block_views.tcl $(STAGE_SCRIPTS) $(SLICE_SDC) $(SLICE_VIEW_SDC) FORCE
	$(stamp)
$(SLICE_VIEWS)/cde_slice.lef $(SLICE_VIEWS)/cde_slice_slow.lib &: $(SLICE_VIEW_DB) $(SLICE)/views.stamp
	@mkdir -p $(SLICE_VIEWS)
	CORNERS=slow LIB=$(SLICE_VIEWS)/cde_slice_slow.lib LEF=$(SLICE_VIEWS)/cde_slice.lef IN_DB=$< SDC=$(SLICE_VIEW_SDC) \
	  $(OPENROAD) flow/scripts/block_views.tcl > $(SLICE_VIEWS)/slow.log 2>&1
$(SLICE_VIEWS)/cde_slice_%.lib: $(SLICE_VIEW_DB) $(SLICE)/views.stamp
	@mkdir -p $(SLICE_VIEWS)
	CORNERS=$* LIB=$@ IN_DB=$< SDC=$(SLICE_VIEW_SDC) $(OPENROAD) flow/scripts/block_views.tcl > $(SLICE_VIEWS)/$*.log 2>&1

# cde_top
TOP = build/cde_top
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_SDC = constraints/cde_top.sdc
TOP_ORFS = $(TOP)/orfs/results/asap7/cde_top/base
TOP_VIEWS = BLOCK_LIBS="slow $(SLICE_VIEWS)/cde_slice_slow.lib fast $(SLICE_VIEWS)/cde_slice_fast.lib"
# The top's cells fill under a tenth of the spine. At a density of 0.60 the placer packed them against the
# spine's north edge, where the global route used 80 to 100% of the tracks and the nets along that edge read
# 0.3 to 0.5 fF a micron, twice the estimate, from their neighbours. 0.40 gives that band half as much area
# again.
TOP_DENSITY = 0.40

top-synth: $(TOP)/synth.odb
top-place: $(TOP)/placed.odb

$(TOP)/synth.stamp: STAMP_SETTINGS = $(DONT_USE)
$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) flow/cde_top/config.mk FORCE
	$(stamp)
# The top is built on the slice's views, and runs again when their content changes, not their dates.
$(TOP)/slice_views.stamp: $(SLICE_VIEWS)/cde_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/cde_slice_$(corner).lib) \
  FORCE
	$(stamp)
$(TOP)/synth.odb: $(TOP)/synth.stamp $(TOP)/slice_views.stamp
	rm -rf $(TOP)/orfs
	$(ORFS) DESIGN_CONFIG=flow/cde_top/config.mk WORK_HOME=$(TOP)/orfs synth > $(TOP)/synth.log 2>&1 || \
	  { tail -30 $(TOP)/synth.log; exit 1; }
	cp $(TOP_ORFS)/1_2_yosys.v $(TOP)/synth.v
	cp $(TOP_ORFS)/1_synth.odb $@

$(TOP)/floorplan.stamp: flow/cde_top/floorplan.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/synth.odb $(TOP)/floorplan.stamp
	$(call stage,flow/cde_top/floorplan.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) PIN_FILE=$(TOP)/pins.tcl)

$(TOP)/power.stamp: flow/cde_top/power.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/power.odb: $(TOP)/floorplan.odb $(TOP)/power.stamp
	$(call stage,flow/cde_top/power.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS))

$(TOP)/scan.stamp: flow/scripts/scan.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/scan.odb: $(TOP)/power.odb $(TOP)/scan.stamp
	$(call stage,flow/scripts/scan.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS))

$(TOP)/rough.stamp: STAMP_SETTINGS = $(TOP_DENSITY)
$(TOP)/rough.stamp: flow/scripts/rough_place.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/rough.odb: $(TOP)/scan.odb $(TOP)/rough.stamp
	$(call stage,flow/scripts/rough_place.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) PLACE_DENSITY=$(TOP_DENSITY))

$(TOP)/chains.stamp: flow/scripts/scan_chains.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/chains.odb: $(TOP)/rough.odb $(TOP)/chains.stamp
	$(call stage,flow/scripts/scan_chains.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) CHAIN_REPORT=$(TOP)/scan_chains.txt)

$(TOP)/gplace.stamp: STAMP_SETTINGS = $(TOP_DENSITY)
$(TOP)/gplace.stamp: flow/scripts/global_place.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/gplace.odb: $(TOP)/chains.odb $(TOP)/gplace.stamp
	$(call stage,flow/scripts/global_place.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) PLACE_DENSITY=$(TOP_DENSITY))

$(TOP)/resized.stamp: flow/scripts/resize.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/resized.odb: $(TOP)/gplace.odb $(TOP)/resized.stamp
	$(call stage,flow/scripts/resize.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS))

$(TOP)/placed.stamp: flow/scripts/detail_place.tcl flow/scripts/reports.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/resized.odb $(TOP)/placed.stamp
	$(call stage,flow/scripts/detail_place.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) REPORT_DIR=$(TOP)/reports)
	QT_QPA_PLATFORM=offscreen IN_DB=$@ IMAGE=$(TOP)/reports/placed.png \
	  openroad -no_init -gui -exit flow/scripts/image.tcl > $(TOP)/image.log 2>&1

# Clock trees, routing and layout of the top
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds

$(TOP)/cts.stamp: flow/cde_top/clock_tree.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/placed.odb $(TOP)/cts.stamp
	$(call stage,flow/cde_top/clock_tree.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) REPORT_DIR=$(TOP)/reports/cts)

$(TOP)/grt.stamp: flow/cde_top/global_route.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/grt.odb: $(TOP)/cts.odb $(TOP)/grt.stamp
	$(call stage,flow/cde_top/global_route.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) REPORT_DIR=$(TOP)/reports/grt)

$(TOP)/route.stamp: flow/scripts/detail_route.tcl $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/route.odb: $(TOP)/grt.odb $(TOP)/route.stamp
	$(call stage,flow/scripts/detail_route.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) REPORT_DIR=$(TOP)/reports/route)

# The top's guides come from CUGR, which has no incremental mode, so the top has a repair stage of its own.
TOP_REPAIR = SLEW_MARGIN=20 SETUP_MARGIN=20 HOLD_MARGIN=10 CLOCK_PIN_SLEW=65
$(TOP)/repaired.stamp: STAMP_SETTINGS = $(TOP_REPAIR)
$(TOP)/repaired.stamp: flow/cde_top/post_route.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/repaired.odb: $(TOP)/route.odb $(TOP)/repaired.stamp
	$(call stage,flow/cde_top/post_route.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) $(TOP_REPAIR) \
	  REPORT_DIR=$(TOP)/reports/repaired)

# Slew misses on the repair stage's routes, and port registers far from their mean clock arrival, by flavour
# swaps. The band is in ps at SS, against sign-off's 47.15 at every corner: sign-off's own extraction and set of
# port registers read the spread of the top of cec0fbf about a third wider than the stage does.
TOP_SLEW = PORT_SKEW_BAND=25
$(TOP)/slew.stamp: STAMP_SETTINGS = $(TOP_SLEW)
$(TOP)/slew.stamp: flow/cde_top/slew_swap.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/slew.odb: $(TOP)/repaired.odb $(TOP)/slew.stamp
	$(call stage,flow/cde_top/slew_swap.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) $(TOP_SLEW) REPORT_DIR=$(TOP)/reports/slew)

$(TOP)/final.stamp: flow/scripts/final.tcl $(TREE_REPORTS) $(STAGE_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/final.odb: $(TOP)/slew.odb $(TOP)/final.stamp
	$(call stage,flow/scripts/final.tcl,$<,$@,$(TOP_SDC),$(TOP_VIEWS) REPORT_DIR=$(TOP)/reports/final DEF=$(TOP)/final.def \
	  SPEF=$(TOP)/final.spef)

# The slices' GDS is merged in, and their SRAMs stay empty.
$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds
	mkdir -p $(TOP_ORFS) $(subst results,logs,$(TOP_ORFS))
	cp $(TOP)/final.def $(TOP_ORFS)/6_final.def
	$(ORFS) DESIGN_CONFIG=flow/cde_top/config.mk WORK_HOME=$(TOP)/orfs GDS_ALLOW_EMPTY='fakeregfile.*' \
	  ADDITIONAL_GDS=$(abspath $(SLICE)/final.gds) do-gds > $(TOP)/gds.log 2>&1 || { tail -30 $(TOP)/gds.log; exit 1; }
	cp $(TOP_ORFS)/6_final.gds $@

# CI: the slice through global placement, held to its constraints, macro rules and supplies. In shift mode the
# held scan enable turns off the D checks, and OpenSTA passes no clock edge through a clock gate whose SE is
# held at 1, so many endpoints show as unconstrained there. That mode is read for unmatched names only, and
# signoff times it in full.
ci-place: $(SLICE)/gplace.odb
	@for sdc in $(SLICE_SDC) constraints/cde_slice_func.sdc constraints/cde_slice_shift.sdc; do \
	  log=$(SLICE)/check_$$(basename $$sdc .sdc).log; \
	  skip=$$(case $$sdc in *shift*) echo SKIP_UNCONSTRAINED=1;; esac); \
	  env $$skip IN_DB=$< SDC=$$sdc CHECK_REPORT=$${log%.log}.rpt $(OPENROAD) flow/scripts/check_place.tcl > $$log 2>&1 || \
	    { grep -E "FAIL|Error" $$log; exit 1; }; \
	  if grep -E "STA-[0-9]+\].*(not found|no valid objects)" $$log; then \
	    echo "$$sdc names objects that do not exist"; exit 1; \
	  fi; \
	  tail -1 $$log; \
	done
	@IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/check_floorplan.log 2>&1 || \
	  { grep -E "FAIL|Error" $(SLICE)/check_floorplan.log; exit 1; }

# Floorplan and scan targets of the placed levels
check-floorplan: $(SLICE)/placed.odb
	IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl
	@if [ -f $(TOP)/placed.odb ]; then IN_DB=$(TOP)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl; fi

# The same check on a copy with a turned macro and a moved port, which it must reject
check-floorplan-fault: $(SLICE)/gplace.odb
	@if FAULT=1 IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/check_fault.log 2>&1; then \
	  echo "check_floorplan passed a faulty layout"; exit 1; \
	else \
	  grep FAIL $(SLICE)/check_fault.log; \
	fi

# Hand-off views of the top, each corner in its own session
TOP_HANDOFF_VIEWS = $(TOP)/views
TOP_VIEW_SDC = constraints/cde_top_views.sdc
SLICE_LIBS = $(foreach corner,slow typical fast,$(SLICE_VIEWS)/cde_slice_$(corner).lib)
TOP_ALL_VIEWS = BLOCK_LIBS="slow $(SLICE_VIEWS)/cde_slice_slow.lib typical $(SLICE_VIEWS)/cde_slice_typical.lib \
  fast $(SLICE_VIEWS)/cde_slice_fast.lib"
top-views: $(TOP_HANDOFF_VIEWS)/cde_top.lef $(foreach corner,slow typical fast,$(TOP_HANDOFF_VIEWS)/cde_top_$(corner).lib)

$(TOP)/views.stamp: flow/scripts/block_views.tcl $(STAGE_SCRIPTS) $(TOP_SDC) $(TOP_VIEW_SDC) FORCE
	$(stamp)
$(TOP_HANDOFF_VIEWS)/cde_top.lef $(TOP_HANDOFF_VIEWS)/cde_top_slow.lib &: $(TOP)/final.odb $(TOP)/views.stamp $(SLICE_LIBS)
	@mkdir -p $(TOP_HANDOFF_VIEWS)
	$(TOP_ALL_VIEWS) CORNERS=slow LIB=$(TOP_HANDOFF_VIEWS)/cde_top_slow.lib LEF=$(TOP_HANDOFF_VIEWS)/cde_top.lef \
	  IN_DB=$< SDC=$(TOP_VIEW_SDC) $(OPENROAD) flow/scripts/block_views.tcl > $(TOP_HANDOFF_VIEWS)/slow.log 2>&1
$(TOP_HANDOFF_VIEWS)/cde_top_%.lib: $(TOP)/final.odb $(TOP)/views.stamp $(SLICE_LIBS)
	@mkdir -p $(TOP_HANDOFF_VIEWS)
	$(TOP_ALL_VIEWS) CORNERS=$* LIB=$@ IN_DB=$< SDC=$(TOP_VIEW_SDC) $(OPENROAD) flow/scripts/block_views.tcl \
	  > $(TOP_HANDOFF_VIEWS)/$*.log 2>&1

# Netlists with taps and fillers, for chip-level LVS. The final stage writes only the logical netlist, and
# adding this to it would rerun that stage and everything built on it, so it is written from the stored database.
$(SLICE)/final_physical.v $(TOP)/final_physical.v: %/final_physical.v: %/final.odb
	IN_DB=$< NETLIST=$@ $(OPENROAD) flow/scripts/physical_netlist.tcl > $*/physical_netlist.log 2>&1 || \
	  { tail -30 $*/physical_netlist.log; exit 1; }

# Hand-off set of one level: $(1) folder, $(2) level, $(3) build folder, $(4) views folder, $(5) constraints
# folder, $(6) more settings
# The kit has one extraction corner, so the three SPEF files hold the same extraction. The ECO adds no flop and
# keeps every chain, so both steppings take the chain list of the base.
define handoff_level
	mkdir -p $(1)
	cp $(3)/final.gds $(1)/$(2).gds
	cp $(3)/final.v $(1)/$(2).v
	cp $(3)/final_physical.v $(1)/$(2)_physical.v
	cp $(patsubst %_eco,%,$(3))/scan_chains.txt $(1)/$(2)_scan_chains.txt
	cp $(4)/$(2).lef $(1)/$(2).lef
	for corner in slow typical fast; do \
	  cp $(4)/$(2)_$$corner.lib $(1)/$(2)_$$corner.lib && cp $(3)/final.spef $(1)/$(2)_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
	  $(6) CORNERS=slow SPEF=$(3)/final.spef MODE_SDC=$(5)/$(2)_$$mode.sdc SDC_OUT=$(1)/$(2)_$$mode.sdc \
	    IN_DB=$(3)/final.odb SDC= $(OPENROAD) flow/scripts/write_sdc.tcl > $(3)/handoff_$$mode.log 2>&1 || \
	    { tail -30 $(3)/handoff_$$mode.log; exit 1; }; \
	  $(6) bash scripts/checks/handoff_sdc.sh $(1)/$(2)_$$mode.sdc $(5)/$(2)_$$mode.sdc $(3)/final.odb $(3)/final.spef \
	    | tee $(3)/handoff_$$mode.check; \
	  grep -q '^PASS' $(3)/handoff_$$mode.check || exit 1; \
	done
endef

# Hand-off set of both steppings: GDS, abstract, Liberty and SPEF for each corner, netlists and SDC by mode
HANDOFF = build/handoff
.PHONY: handoff
handoff: slice-final slice-views top-final top-views eco-slice eco-slice-views eco-top eco-top-views \
  $(SLICE)/final_physical.v $(TOP)/final_physical.v
	rm -rf $(HANDOFF)
	$(call handoff_level,$(HANDOFF)/base/cde_slice,cde_slice,$(SLICE),$(SLICE_VIEWS),constraints)
	$(call handoff_level,$(HANDOFF)/base/cde_top,cde_top,$(TOP),$(TOP_HANDOFF_VIEWS),constraints,$(TOP_ALL_VIEWS))
	$(call handoff_level,$(HANDOFF)/eco/cde_slice,cde_slice,$(SLICE_ECO),$(SLICE_ECO_VIEWS),eco)
	$(call handoff_level,$(HANDOFF)/eco/cde_top,cde_top,$(TOP_ECO),$(TOP_ECO_HANDOFF_VIEWS),eco,$(TOP_ECO_VIEWS))
	cd $(HANDOFF) && sha256sum */*/* > SHA256SUMS
