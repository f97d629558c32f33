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

# ECO rounds on final.odb. A round has two sessions: timing repair and
# legalization write eco_repair.odb, which the second routes, fills and
# hands off as a new final.odb with its extraction. The first session
# writes no eco_repair.odb when it finds nothing to change. The stage runs
# again when the database or sign-off's parasitics change, and its stamp is
# taken again afterwards, so that it is not repeated on its own result.
#
# A round's route lays new wires beside nets that the round left alone,
# and so changes their coupling: a path that the round judged within its
# margins can miss after the route. The rounds therefore follow one
# another, each on the extraction of the layout that the one before it
# routed, until a round's first session finds nothing to change or
# ECO_ROUNDS rounds have routed. A further round's changes are then left
# undone and listed in its log, and sign-off judges the last layout.
# reports/eco.txt holds the figures of the last layout on the flow's
# extraction and the count of rounds; reports/eco_roundN.txt holds what
# round N changed and its figures after its route.
ECO_ROUNDS := 3
ECO_INPUTS = $(FLOW)/final.odb $(wildcard build/signoff/trento_cse/parasitics/*.spef) flow/eco.tcl \
	flow/eco_route.tcl flow/chains.tcl flow/stream_gds.py $(BACKEND_COMMON)

$(STAMPS)/eco.sha: $(FLOW)/finish.odb FORCE
	@$(STAMP) $(ECO_INPUTS)

#
# A routing session ends with status 3 when the detailed router found a pin
# without access (DRT-1231); the next session, a new process, starts again
# from eco_repair.odb with that net's wires off (flow/eco_route.tcl). Round
# 1 logs to eco and eco_route, round N from the second on to eco_roundN and
# eco_roundN_route, and a routing session after a round's first adds _2 or
# _3 to its name.
$(FLOW)/reports/eco.txt: $(STAMPS)/eco.sha
	rm -f $(FLOW)/reports/eco_round*.txt $(LOGS)/eco_round*
	round=1; \
	while :; do \
	  name=eco; [ $$round -eq 1 ] || name=eco_round$$round; \
	  rm -f $(FLOW)/eco_route_dropped.txt; \
	  $(call BACKEND,$$name,eco); \
	  if [ ! -f $(FLOW)/eco_repair.odb ]; then \
	    rounds="$$((round - 1)) routed; round $$round found nothing to change"; \
	    break; \
	  fi; \
	  if [ $$round -gt $(ECO_ROUNDS) ]; then \
	    rm -f $(FLOW)/eco_repair.odb; \
	    rounds="$(ECO_ROUNDS) routed; round $$round would change what $(LOGS)/$$name.log lists, left undone"; \
	    break; \
	  fi; \
	  status=0; $(call BACKEND,$${name}_route,eco_route) || status=$$?; \
	  for session in 2 3; do \
	    [ $$status -eq 3 ] || break; \
	    status=0; $(call BACKEND,$${name}_route_$$session,eco_route) || status=$$?; \
	  done; \
	  [ $$status -eq 0 ]; \
	  $(STREAM); \
	  cp $(FLOW)/reports/eco.txt $(FLOW)/reports/eco_round$$round.txt; \
	  round=$$((round + 1)); \
	done; \
	echo "rounds        $$rounds" >> $(FLOW)/reports/eco.txt; \
	echo "eco: $$rounds"
	@flow/stamp.sh $(STAMPS)/eco.sha $(ECO_INPUTS)
	touch $@

# Figures of every stage that has run
backend-summary:
	python3 flow/summary.py $(FLOW)
