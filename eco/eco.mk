# Release 1.1: the scan_out ECO on release 1.0's final database, in a build
# folder of its own, with its sign-off, own checks and hand-off
#
# The ECO starts from $(FLOW)/final.odb as it stands; nothing here rebuilds
# release 1.0. Its stamp follows the contents of that database and of the
# ECO's scripts and patches.

ECO ?= build/eco_scan_out
ECO_SOURCES = $(ECO_SRC)
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_SIGNOFF_CONFIG := signoff/trento_cse_scan_out.toml
ECO_SIGNOFF_OUT := build/signoff/trento_cse_scan_out
ECO_CHECKS_OUT := $(ECO)/checks
ECO_OWN_CHECKS := eco-scan-shift eco-four-states eco-check-cells eco-check-clock-tree eco-check-ir

ECO_SESSION = mkdir -p $(ECO_LOGS) && /usr/bin/time -f "elapsed %e s, peak memory %M KB" -o $(ECO_LOGS)/$(1).time \
	env FLOW_OUT=$(ECO) ECO_BASE=$(FLOW) ECO_SOURCES=$(ECO_SOURCES) \
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_LOGS)/$(1).log $(2)
ECO_STREAM = $(PYTHON_EXE) flow/stream_gds.py --platform $(PLATFORM) --def $(ECO)/final.def --top trento_cse \
	--macros fakeram_256x128 fakeram7_2048x39 fakeram7_64x256 --gds $(ECO)/final.gds --png $(ECO)/reports/final.png

.PHONY: eco-scan-out eco-signoff-command eco-own-checks $(ECO_OWN_CHECKS) eco-handoff eco-handoff-faults

eco-scan-out: $(ECO)/reports/eco.txt

ECO_SCAN_OUT_INPUTS = $(FLOW)/final.odb eco/scan_out.tcl eco/patches/route_scan_out.patch flow/eco_route.tcl \
	flow/chains.tcl flow/stream_gds.py $(BACKEND_COMMON)

$(ECO_STAMPS)/scan_out.sha: FORCE
	@flow/stamp.sh $@ $(ECO_SCAN_OUT_INPUTS)

# The gates and their nets in one session; the route of the changed nets,
# fill and the hand-off database in the next, a patched copy of the flow's
# ECO route, which after DRT-1231 ends with status 3 and runs again as a new
# process with that net's wires off (see flow/eco_route.tcl)
$(ECO)/reports/eco.txt: $(ECO_STAMPS)/scan_out.sha
	$(MAKE) eco-sources
	rm -f $(ECO)/eco_route_dropped.txt $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds
	$(call ECO_SESSION,eco,eco/scan_out.tcl)
	status=0; $(call ECO_SESSION,eco_route,$(ECO_SOURCES)/flow/eco_route.tcl) || status=$$?; \
	for session in 2 3; do \
	  [ $$status -eq 3 ] || break; \
	  status=0; $(call ECO_SESSION,eco_route_$$session,$(ECO_SOURCES)/flow/eco_route.tcl) || status=$$?; \
	done; \
	exit $$status
	$(ECO_STREAM)
	test -s $@

eco-signoff-command:
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT)

# Own checks on the ECO's database, as make signoff runs them on release 1.0's
eco-own-checks:
	failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.1 own checks failed:$$failed"; exit 1; fi; \
	echo "release 1.1 own checks passed: $(ECO_OWN_CHECKS)"

# Both four-state runs at once, from one set of patched copies
eco-four-states:
	$(MAKE) -j2 --output-sync=target eco-four-state eco-four-state-base

eco-scan-shift:
	python3 scripts/scan_shift.py --netlist $(ECO)/final.v --chains $(ECO)/reports/scan_chains.txt \
	  --out $(ECO)/scan --threads 4

eco-check-cells:
	timeout 1800 openroad -python -no_splash -exit scripts/check_cells.py $(ECO)/final.odb

ECO_SPEF_ARGUMENTS = $(foreach corner,SS TT FF,$(corner)=$(ECO_SIGNOFF_OUT)/parasitics/$(corner).spef)

eco-check-clock-tree:
	python3 scripts/check_clock_tree.py --database $(ECO)/final.odb --spef $(ECO_SPEF_ARGUMENTS) \
	  --out $(ECO_CHECKS_OUT)/clock_tree

# The IR check writes to build/checks/ir, so it runs after release 1.0's
eco-check-ir:
	python3 scripts/check_ir.py --database $(ECO)/final.odb --signoff-out $(ECO_SIGNOFF_OUT)

# Hand-off views of the ECO's database, read back as release 1.0's are, with
# the patched model and SDC writers, which state what changed at scan_out.
# The LEF abstract must equal release 1.0's in every pin and obstruction; it
# holds nothing that depends on the run, such as a date.
ECO_HANDOFF_SETTINGS = FLOW=$(ECO) HANDOFF=$(ECO)/handoff HANDOFF_WORK=$(ECO)/handoff_work \
	HANDOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics HANDOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json \
	HANDOFF_SCRIPTS=$(ECO_SRC)/scripts
ECO_LEF_SAME = diff build/handoff/trento_cse.lef $(1) | head -n 40 \
	|| { echo "$(1): pins or obstructions differ from release 1.0's build/handoff/trento_cse.lef"; exit 1; }; \
	echo "$(1): every pin and obstruction as in release 1.0's build/handoff/trento_cse.lef"

eco-handoff: eco-sources
	$(MAKE) handoff $(ECO_HANDOFF_SETTINGS)
	$(call ECO_LEF_SAME,$(ECO)/handoff/trento_cse.lef)

# The planted faults of release 1.0's hand-off, and the LEF comparison on the
# planted LEF with one pin moved, which it must fail
eco-handoff-faults: eco-sources
	$(MAKE) handoff-faults $(ECO_HANDOFF_SETTINGS)
	if ( $(call ECO_LEF_SAME,$(ECO)/handoff_work/faults/moved_pin.lef) ); then \
	  echo "LEF comparison passed a LEF with a pin moved"; exit 1; \
	fi; \
	echo "LEF comparison: CAUGHT the LEF with a pin moved"

# Pictures for the run record: the block with the gates' place marked, and
# the row beside the scan_out pins
ECO_PICTURE ?= runs/20_eco
.PHONY: eco-picture
eco-picture:
	PICTURE_ODB=$(ECO)/final.odb PICTURE_PNG=$(ECO_PICTURE).png PICTURE_ZOOM_PNG=$(ECO_PICTURE)_gates.png \
	FLOW_OUT=$(ECO) openroad -no_init -no_splash -exit eco/picture.tcl

# Endpoint slacks before and after, on each release's sign-off parasitics,
# for the run record: every mode and corner, each database in a session of
# its own, three at a time. The tables are made afresh on every run.
ECO_SLACK := $(ECO)/slack
ECO_SLACK_STEMS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
ECO_SLACK_TABLES := $(foreach stem,$(ECO_SLACK_STEMS),$(ECO_SLACK)/$(stem).base.tsv $(ECO_SLACK)/$(stem).eco.tsv)
ECO_SLACK_SESSION = env FLOW_OUT=$(ECO) HANDOFF_CORNER=$(lastword $(subst _, ,$(2))) \
	HANDOFF_WORK=$(ECO_SLACK) HANDOFF_THREADS=2 HANDOFF_GATED_VIEWS=$(HANDOFF_GATED_VIEWS) \
	SLACK_ODB=$(3) SLACK_SPEF=$(4)/$(lastword $(subst _, ,$(2))).spef \
	SLACK_SDC=constraints/trento_cse_$(firstword $(subst _, ,$(2))).sdc SLACK_TABLE=$@ \
	openroad -no_init -no_splash -exit -log $(ECO_SLACK)/$(2).$(1).log eco/slack_table.tcl > /dev/null

.PHONY: eco-slack-moves eco-slack-tables
eco-slack-moves:
	rm -rf $(ECO_SLACK)
	mkdir -p $(ECO_SLACK)
	$(MAKE) -j3 eco-slack-tables
	python3 eco/slack_moves.py --folder $(ECO_SLACK) --tables $(ECO_SLACK_STEMS) | tee $(ECO_SLACK)/moves.txt

eco-slack-tables: $(ECO_SLACK_TABLES)

$(ECO_SLACK)/%.base.tsv:
	$(call ECO_SLACK_SESSION,base,$*,$(FLOW)/final.odb,$(SIGNOFF_PARASITICS))

$(ECO_SLACK)/%.eco.tsv:
	$(call ECO_SLACK_SESSION,eco,$*,$(ECO)/final.odb,$(ECO_SIGNOFF_OUT)/parasitics)
