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

# Both levels of both steppings to GDS, then sign-off and the project's own checks. It takes hours, so it
# stays out of CI.
.PHONY: signoff
signoff: all eco handoff
	bash scripts/signoff.sh

# Figure sheet of base against ECO, from the sign-off runs and checks under build/
FIGURES_RUN ?= $(shell git describe --always --dirty)
FIGURES_OUT ?= doc/figures.rst
.PHONY: figures
figures:
	python3 scripts/figures.py --run $(FIGURES_RUN) --output $(FIGURES_OUT) $(FIGURES_FLAGS)
