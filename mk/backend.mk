# Back end: scan stitching, clock tree, routing, fill and hand-off, ECO
#
# Each stage logs its run time and peak memory to logs/STAGE.time.

PYTHON_EXE ?= python3
BACKEND_COMMON := flow/backend.tcl flow/load.tcl flow/config.tcl $(SDC)
BACKEND = /usr/bin/time -f "elapsed %e s, peak memory %M KB" -o $(LOGS)/$(1).time \
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(LOGS)/$(1).log flow/$(2).tcl
STREAM = $(PYTHON_EXE) flow/stream_gds.py --platform $(PLATFORM) --def $(FLOW)/final.def --top trento_cse \
	--macros fakeram_256x128 fakeram7_2048x39 fakeram7_64x256 --gds $(FLOW)/final.gds --png $(FLOW)/reports/final.png

.PHONY: stitch cts grt recover route finish eco final backend-summary
stitch: $(FLOW)/stitch.odb
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
recover: $(FLOW)/recover.odb
route: $(FLOW)/route.odb
finish: $(FLOW)/finish.odb
eco: $(FLOW)/reports/eco.txt
final: eco

# Scan chains stitched by location
$(STAMPS)/stitch.sha: $(FLOW)/place.odb FORCE
	@$(STAMP) $(FLOW)/place.odb flow/scan_stitch.tcl flow/chains.tcl flow/load.tcl flow/config.tcl

$(FLOW)/stitch.odb: $(STAMPS)/stitch.sha
	$(call BACKEND,stitch,scan_stitch)

# Clock tree and repair
$(STAMPS)/cts.sha: $(FLOW)/stitch.odb FORCE
	@$(STAMP) $(FLOW)/stitch.odb flow/cts.tcl flow/clock_tree.tcl $(BACKEND_COMMON)

$(FLOW)/cts.odb: $(STAMPS)/cts.sha
	$(call BACKEND,cts,cts)
	flow/check_log.sh $(LOGS)/cts.log

# Global route
$(STAMPS)/grt.sha: $(FLOW)/cts.odb FORCE
	@$(STAMP) $(FLOW)/cts.odb flow/grt.tcl flow/clock_tree.tcl $(BACKEND_COMMON)

$(FLOW)/grt.odb: $(STAMPS)/grt.sha
	$(call BACKEND,grt,grt)

# Slew and setup again after hold repair
$(STAMPS)/recover.sha: $(FLOW)/grt.odb FORCE
	@$(STAMP) $(FLOW)/grt.odb flow/recover.tcl $(BACKEND_COMMON)

$(FLOW)/recover.odb: $(STAMPS)/recover.sha
	$(call BACKEND,recover,recover)

# Detailed route
$(STAMPS)/route.sha: $(FLOW)/recover.odb FORCE
	@$(STAMP) $(FLOW)/recover.odb flow/drt.tcl $(BACKEND_COMMON)

$(FLOW)/route.odb: $(STAMPS)/route.sha
	$(call BACKEND,drt,drt)

# Fill, checks, hand-off files and GDS. A new start invalidates the ECO round.
$(STAMPS)/finish.sha: $(FLOW)/route.odb FORCE
	@$(STAMP) $(FLOW)/route.odb flow/finish.tcl flow/chains.tcl flow/stream_gds.py $(BACKEND_COMMON)

$(FLOW)/finish.odb: $(STAMPS)/finish.sha
	rm -f $(FLOW)/reports/eco.txt
	$(call BACKEND,finish,finish)
	$(STREAM)

# ECO round on final.odb, in two sessions: timing repair and legalization
# write eco_repair.odb, which the second routes, fills and hands off. It runs
# again when the database or sign-off's parasitics change, and its stamp is
# taken again afterwards, so that a round is not repeated on its own result.
# The first session writes no eco_repair.odb when nothing fails.
ECO_INPUTS = $(FLOW)/final.odb $(wildcard build/signoff/trento_cse/parasitics/*.spef) flow/eco.tcl \
	flow/eco_route.tcl flow/chains.tcl flow/stream_gds.py $(BACKEND_COMMON)

$(STAMPS)/eco.sha: $(FLOW)/finish.odb FORCE
	@$(STAMP) $(ECO_INPUTS)

#
# The routing session ends with status 3 when the detailed router found a pin
# without access (DRT-1231); the next session, a new process, starts again
# from eco_repair.odb with that net's wires off (flow/eco_route.tcl). The
# sessions after the first log to eco_route_2 and eco_route_3.
$(FLOW)/reports/eco.txt: $(STAMPS)/eco.sha
	rm -f $(FLOW)/eco_route_dropped.txt
	$(call BACKEND,eco,eco)
	if [ -f $(FLOW)/eco_repair.odb ]; then \
	  status=0; $(call BACKEND,eco_route,eco_route) || status=$$?; \
	  for session in 2 3; do \
	    [ $$status -eq 3 ] || break; \
	    status=0; $(call BACKEND,eco_route_$$session,eco_route) || status=$$?; \
	  done; \
	  [ $$status -eq 0 ] && $(STREAM); \
	fi
	@flow/stamp.sh $(STAMPS)/eco.sha $(ECO_INPUTS)
	touch $@

# Figures of every stage that has run
backend-summary:
	python3 flow/summary.py $(FLOW)
