# Annobon-CDE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_OUT := build/signoff

include flow/flow.mk
include scripts/checks/checks.mk
include scripts/flat_timing/flat_timing.mk
include eco/eco.mk

.PHONY: all ci model model-test four-state scan-shift scan-shift-slice function slice-function early early-slice early-top

all: slice-final top-final

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	bash model/murphi/run.sh

# Reference model self-test, which also fails when tests/cases is stale
model-test:
	python3 -m unittest model.test_model

# No control output unknown after any reset, from an all-X start
four-state:
	bash tests/four_state/run.sh

# Every scan chain shifted through at 10 ns, on the placed databases
scan-shift-slice: $(SLICE)/placed.odb
	bash scripts/scan_shift/run.sh cde_slice $(SLICE)/placed.odb

scan-shift: scan-shift-slice $(TOP)/placed.odb
	bash scripts/scan_shift/run.sh cde_top $(TOP)/placed.odb $(SLICE)/placed.odb

# Lock, bench and mutants on the RTL
function:
	signoff run signoff/cde_top.toml --only lock,design,bench,coverage,mutants,goals --out $(SIGNOFF_OUT)/cde_top.function

# The slice where it stands in the top's bench
slice-function:
	signoff run signoff/cde_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/cde_slice.function

# Constraints and taps before routing, every level
early: early-slice early-top

early-slice: $(SLICE)/gplace.odb
	signoff run signoff/cde_slice.toml --early $< --out $(SIGNOFF_OUT)/cde_slice.early

early-top: $(TOP)/synth.odb slice-views
	signoff run signoff/cde_top.toml --early $(TOP)/synth.v --out $(SIGNOFF_OUT)/cde_top.early

ci:
	bash .ci/steps

# Pictures for the documents, from the built databases, outside all. ImageMagick cuts each to 64 colours,
# because the viewer's full-colour picture of a dense layout runs to about a megabyte.
GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit
IMAGE_LOGS = build/images

# Make a picture: $(1) script, $(2) database, $(3) picture, $(4) more settings
define picture
	@echo "$(notdir $(1)) -> $(3)"
	@$(4) IN_DB=$(2) IMAGE=$(3) $(GUI) $(1) > $(IMAGE_LOGS)/$(notdir $(3:.png=.log)) 2>&1 || \
	  { tail -20 $(IMAGE_LOGS)/$(notdir $(3:.png=.log)); exit 1; }
	@magick $(3) +dither -colors 64 PNG8:$(3)
endef

.PHONY: images
images: $(SLICE)/placed.odb $(SLICE)/grt.odb $(TOP)/placed.odb $(TOP)/grt.odb $(TOP)/final.odb
	@mkdir -p $(IMAGE_LOGS)
	$(call picture,flow/scripts/unit_image.tcl,$(SLICE)/placed.odb,runs/images/cde_slice_placement_units.png)
	$(call picture,flow/scripts/congestion_image.tcl,$(SLICE)/grt.odb,runs/images/cde_slice_congestion.png)
	$(call picture,flow/scripts/unit_image.tcl,$(TOP)/placed.odb,runs/images/cde_top_placement_units.png,IMAGE_WIDTH=1400)
	$(call picture,flow/scripts/congestion_image.tcl,$(TOP)/grt.odb,runs/images/cde_top_congestion.png)
	$(call picture,flow/scripts/layout_image.tcl,$(TOP)/final.odb,doc/images/cde_top_final.png)

# Release run: both levels of both steppings to GDS, the hand-off set, sign-off of the four configurations
# and the project's own checks, then the figure sheet. It takes hours, so it stays out of CI. Three jobs run
# side by side, so that the slice's ECO and sign-off go on beside the top's layout. Each step keeps its
# verdict (scripts/signoff_step.sh), so that make can resume the run in the same build folder.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -j3 signoff-steps
	bash scripts/signoff_summary.sh $(STEPS) figures

# With nothing pending, sign-off applies the release bars, which compare the figures with runs/signoff.csv.
SIGNOFF_MODE = $(if $(shell grep -v '^[[:space:]]*$$' signoff/pending),,--release)
STEP = bash scripts/signoff_step.sh
SIGNOFF_RUN = signoff run -j 4
# Each step names the built files that it reads, for its key, and the targets that make them.
SLICE_BUILT = $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/synth.v \
  $(SLICE_VIEWS)/cde_slice.lef $(SLICE_LIBS)
SLICE_TARGETS = $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE_VIEWS)/cde_slice.lef $(SLICE_LIBS)
TOP_BUILT = $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP)/synth.v
TOP_TARGETS = $(TOP)/final.odb $(TOP)/final.gds
SLICE_ECO_BUILT = $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.gds $(SLICE_ECO)/final.spef \
  $(SLICE_ECO_VIEWS)/cde_slice.lef $(SLICE_ECO_LIBS)
SLICE_ECO_TARGETS = $(SLICE_ECO_BUILT)
TOP_ECO_BUILT = $(TOP_ECO)/final.odb $(TOP_ECO)/final.gds $(TOP_ECO)/final.spef
TOP_ECO_TARGETS = $(TOP_ECO_BUILT)
STEPS = signoff-slice signoff-top signoff-slice-eco signoff-top-eco checks-slice checks-top checks-slice-eco \
  checks-top-eco check-faults flat-timing flat-timing-eco scan-shift-slice scan-shift-top four-state handoff

.PHONY: signoff-steps $(addprefix step-,$(STEPS) figures)
signoff-steps: step-figures

# The slices' sign-off waits for the slice ECO's layout, so that no more than two detailed routes run at once.
step-signoff-slice: $(SLICE_TARGETS) | $(SLICE_ECO)/final.odb
	$(STEP) signoff-slice "$(SLICE_BUILT)" $(SIGNOFF_RUN) signoff/cde_slice.toml $(SIGNOFF_MODE) --out $(SIGNOFF_OUT)/cde_slice
step-signoff-slice-eco: $(SLICE_TARGETS) $(SLICE_ECO_TARGETS)
	$(STEP) signoff-slice-eco "$(SLICE_BUILT) $(SLICE_ECO_BUILT)" $(SIGNOFF_RUN) signoff/cde_slice_eco.toml $(SIGNOFF_MODE) \
	  --out $(SIGNOFF_OUT)/cde_slice_eco

# A top's run reads its slice's report, so each slice goes first.
step-signoff-top: $(SLICE_TARGETS) $(TOP_TARGETS) step-signoff-slice
	$(STEP) signoff-top "$(SLICE_BUILT) $(TOP_BUILT)" $(SIGNOFF_RUN) signoff/cde_top.toml $(SIGNOFF_MODE) --out $(SIGNOFF_OUT)/cde_top
step-signoff-top-eco: $(TOP_TARGETS) $(SLICE_ECO_TARGETS) $(TOP_ECO_TARGETS) step-signoff-slice-eco
	$(STEP) signoff-top-eco "$(TOP_BUILT) $(SLICE_ECO_BUILT) $(TOP_ECO_BUILT) $(SIGNOFF_OUT)/cde_slice_eco/report.json" \
	  $(SIGNOFF_RUN) signoff/cde_top_eco.toml $(SIGNOFF_MODE) --out $(SIGNOFF_OUT)/cde_top_eco

step-checks-slice: $(SLICE_TARGETS)
	$(STEP) checks-slice "$(SLICE_BUILT)" bash scripts/checks/run.sh cde_slice
step-checks-top: $(SLICE_TARGETS) $(TOP_TARGETS)
	$(STEP) checks-top "$(SLICE_BUILT) $(TOP_BUILT)" bash scripts/checks/run.sh cde_top
step-checks-slice-eco: $(SLICE_ECO_TARGETS)
	$(STEP) checks-slice-eco "$(SLICE_ECO_BUILT)" bash scripts/checks/run.sh cde_slice_eco
step-checks-top-eco: $(SLICE_ECO_TARGETS) $(TOP_ECO_TARGETS)
	$(STEP) checks-top-eco "$(SLICE_ECO_BUILT) $(TOP_ECO_BUILT)" bash scripts/checks/run.sh cde_top_eco
step-scan-shift-slice: $(SLICE_TARGETS)
	$(STEP) scan-shift-slice "$(SLICE_BUILT)" bash scripts/scan_shift/run.sh cde_slice $(SLICE)/final.odb
step-scan-shift-top: $(SLICE_TARGETS) $(TOP_TARGETS)
	$(STEP) scan-shift-top "$(SLICE_BUILT) $(TOP_BUILT)" bash scripts/scan_shift/run.sh cde_top $(TOP)/final.odb $(SLICE)/final.odb

# The fault run and flat timing of the base wait until the top ECO is routed, since beside its detailed route
# and the top's sign-off they could take the machine out of memory.
step-check-faults: $(SLICE_TARGETS) $(TOP_TARGETS) | $(TOP_ECO)/routed.odb
	$(STEP) check-faults "$(SLICE_BUILT) $(TOP_BUILT)" bash scripts/checks/faults.sh
step-flat-timing: $(SLICE_TARGETS) $(TOP_TARGETS) | $(TOP_ECO)/routed.odb
	$(STEP) flat-timing "$(SLICE_BUILT) $(TOP_BUILT)" bash scripts/flat_timing/run.sh base
step-flat-timing-eco: $(SLICE_ECO_TARGETS) $(TOP_ECO_TARGETS)
	$(STEP) flat-timing-eco "$(SLICE_ECO_BUILT) $(TOP_ECO_BUILT)" bash scripts/flat_timing/run.sh eco
step-four-state:
	$(STEP) four-state "" bash tests/four_state/run.sh

# The hand-off set is written again whenever make signoff runs.
step-handoff: handoff
	$(STEP) handoff "$(HANDOFF)/SHA256SUMS" true

# The figure sheet reads every run above, so it comes last.
step-figures: $(addprefix step-,$(STEPS))
	$(STEP) figures "$(foreach name,cde_slice cde_top cde_slice_eco cde_top_eco,$(SIGNOFF_OUT)/$(name)/report.json)" \
	  make --no-print-directory figures

# Figure sheet of base against ECO, from the sign-off runs and checks under build/
FIGURES_RUN ?= $(shell git describe --always --dirty)
FIGURES_OUT ?= doc/figures.rst
# The top ECO's change counts are those of its last stage, the repair on the routed database (eco/routed_repair.tcl)
FIGURES_REPORTS = --reports cde_top_eco=$(TOP_ECO)/reports/routed_repair
.PHONY: figures
figures:
	python3 scripts/figures.py --run $(FIGURES_RUN) --output $(FIGURES_OUT) $(FIGURES_REPORTS) $(FIGURES_FLAGS)
