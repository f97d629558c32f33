# Tests and the checks that CI runs on every landing

SIGNOFF_CONFIG := signoff/trento_cse.toml
CHECK_PYTHON = openroad -python -no_splash -exit

.PHONY: picture ci test signoff-quick signoff-early check-floorplan floorplan-fault sources sources-check

test:
	python3 -m pytest -q tests

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick

signoff-early: $(FLOW)/gplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/gplace.odb --out build/signoff/early

check-floorplan: $(FLOW)/floorplan.odb $(FLOW)/gplace.odb
	$(CHECK_PYTHON) scripts/check_floorplan.py $(FLOW)/floorplan.odb $(FLOW)/gplace.odb

floorplan-fault: $(FLOW)/floorplan.odb $(FLOW)/gplace.odb
	$(CHECK_PYTHON) tests/floorplan_fault.py $(FLOW)/floorplan.odb $(FLOW)/gplace.odb

# Sign-off's feed points follow the bump map and the grid's M9 straps
sources: $(FLOW)/pdn.odb
	$(CHECK_PYTHON) scripts/power_sources.py flow/bumps.csv $(FLOW)/pdn.odb signoff/trento_cse.sources.toml

sources-check: $(FLOW)/pdn.odb
	mkdir -p build/constraints
	$(CHECK_PYTHON) scripts/power_sources.py flow/bumps.csv $(FLOW)/pdn.odb build/constraints/sources.toml
	diff -u signoff/trento_cse.sources.toml build/constraints/sources.toml

ci:
	$(MAKE) test
	$(MAKE) signoff-quick
	$(MAKE) four-state
	$(MAKE) formal-counter
	$(MAKE) formal-counter-fault
	$(MAKE) scrub-delay
	$(MAKE) scrub-delay-fault
	$(MAKE) flow-ci
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) floorplan-fault
	$(MAKE) sources-check

# Layout picture for the README and the run records. Cells are drawn only at
# 0.25 um a pixel or finer, so the image is drawn there and then scaled down.
PICTURE_STAGE ?= place
picture: $(FLOW)/$(PICTURE_STAGE).odb
	PICTURE_ODB=$< PICTURE_RESOLUTION=0.25 PICTURE_PNG=$(FLOW)/reports/$(PICTURE_STAGE)_cells.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(FLOW)/reports/$(PICTURE_STAGE)_cells.png -resize 640x -colors 64 runs/$(PICTURE_STAGE).png
