# Hand-off views of the routed block for chip integration, each read back
#
# The views are built from the final database and sign-off's parasitics, which
# must exist; nothing here rebuilds the flow. Each read-back writes its
# verdict to HANDOFF_WORK/VIEW.readback, and MANIFEST.txt fails the target
# when any of them failed. make handoff-faults runs every read-back once on a
# planted bad input, and fails unless each of them fails there.

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
HANDOFF_ODB := $(FLOW)/final.odb
HANDOFF_PARASITICS := build/signoff/trento_cse/parasitics
HANDOFF_REPORT := build/signoff/trento_cse/report.json
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CLOCKS := core_clk fab_clk
HANDOFF_MACROS := fakeram_256x128 fakeram7_2048x39 fakeram7_64x256
HANDOFF_SPEF := $(patsubst %,$(HANDOFF_PARASITICS)/%.spef,$(HANDOFF_CORNERS))
HANDOFF_VIEWS := $(patsubst %,$(VIEWS)/%.lib,$(HANDOFF_MACROS))
HANDOFF_SEQUENTIAL := $(wildcard $(VIEWS)/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)
HANDOFF_GATED := $(HANDOFF_WORK)/views/done
HANDOFF_COMMON := $(HANDOFF_ODB) $(HANDOFF_VIEWS) $(HANDOFF_GATED) flow/handoff.tcl flow/load.tcl flow/config.tcl
HANDOFF_SDC_SOURCES := $(patsubst %,constraints/trento_cse_%.sdc,$(HANDOFF_MODES))
PYTHON_EXE ?= python3

# Model against the flat block, per port slack: about a picosecond
HANDOFF_MODEL_BOUND_PS := 1.0
# Plain budgets against sign-off's reference-pin budgets: rounding only
HANDOFF_SDC_BOUND_PS := 0.01
HANDOFF_THREADS := 4

# Sequential views with the clock gates timed as sign-off times them
HANDOFF_GATED_VIEWS := $(HANDOFF_WORK)/views

export HANDOFF HANDOFF_WORK HANDOFF_PARASITICS HANDOFF_THREADS HANDOFF_GATED_VIEWS

HANDOFF_SESSION = /usr/bin/time -f "elapsed %e s, peak memory %M KB" -o $(HANDOFF_WORK)/$(1).time \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit -log $(HANDOFF_WORK)/$(1).log flow/$(2).tcl > /dev/null
HANDOFF_STA = /usr/bin/time -f "elapsed %e s, peak memory %M KB" -o $(HANDOFF_WORK)/$(1).time \
	sta -no_init -no_splash -exit flow/$(2).tcl > $(HANDOFF_WORK)/$(1).log 2>&1
HANDOFF_VERDICT = python3 scripts/handoff_verdict.py --work $(HANDOFF_WORK)
HANDOFF_PLANTED = python3 scripts/handoff_verdict.py --work $(HANDOFF_FAULTS)

# Read-back commands, each on the file that it is given, so that the fault run
# can give them a planted one
HANDOFF_LEF_CHECK = openroad -python -no_splash -exit scripts/handoff_lef_check.py \
	$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(1) $(HANDOFF_ODB) flow/bumps.csv
HANDOFF_NETLIST_CHECK = openroad -python -no_splash -exit scripts/handoff_netlist_check.py $(HANDOFF_ODB) $(1) $(2)
HANDOFF_GDS_CHECK = $(PYTHON_EXE) scripts/handoff_gds.py --platform $(PLATFORM) --def $(HANDOFF_WORK)/trento_cse.def \
	--top trento_cse --macros $(HANDOFF_MACROS) --gds $(1)
HANDOFF_SPEF_CHECK = cmp $(1) $(HANDOFF_PARASITICS)/$(2).spef --and echo "same as sign-off's $(2).spef"
HANDOFF_BUMP_CHECK = python3 scripts/handoff_bump_table.py --bumps $(1) --check doc/integration.rst

# SDC read-back of file $(1) for mode and corner $(2) (stem MODE_CORNER), written
# out again under the name $(3), with the flat slacks $(4) that it gives:
# OpenSTA reads it without a warning and with the source's constraints, and
# every port times as on the block's own SDC
HANDOFF_SDC_WRITTEN = HANDOFF_CORNER=$(lastword $(subst _, ,$(2))) HANDOFF_SDC=$(1) \
	HANDOFF_WRITTEN=$(HANDOFF_WORK)/$(3).written.sdc $(call HANDOFF_STA,$(3).sdc,handoff_sdc_check)
HANDOFF_SDC_CHECK = python3 scripts/handoff_sdc_check.py --sdc $(1) --log $(HANDOFF_WORK)/$(3).sdc.log \
	--written $(HANDOFF_WORK)/$(3).written.sdc --source-written $(HANDOFF_WORK)/source_$(2).written.sdc \
	--and python3 scripts/handoff_compare.py --reference $(HANDOFF_WORK)/flat_$(2).txt --result $(4) \
	--bound-ps $(HANDOFF_SDC_BOUND_PS) --label "$(2) port slacks against the block's own SDC"

# Model read-back: the top level reads model $(1) of corner $(2) with the
# hand-off SDC and writes its port slacks $(3) (and the boundary table $(4)),
# and every port's setup and hold slack is held to the flat block's
HANDOFF_MODEL_TOP = HANDOFF_CORNER=$(2) HANDOFF_MODEL=$(1) HANDOFF_SDC=$(HANDOFF)/trento_cse_func_$(2).sdc \
	HANDOFF_SLACKS=$(3) HANDOFF_BOUNDARY=$(4) $(call HANDOFF_STA,$(5),handoff_model_check)
HANDOFF_MODEL_CHECK = python3 scripts/handoff_compare.py --reference $(HANDOFF_WORK)/flat_func_$(1).txt \
	--result $(2) --bound-ps $(HANDOFF_MODEL_BOUND_PS) --skip $(HANDOFF_CLOCKS) \
	--boundary $(HANDOFF_WORK)/boundary_$(1).txt --label "$(1) model against the flat block"

HANDOFF_FILES := trento_cse.gds trento_cse.lef trento_cse.v trento_cse_physical.v bumps.csv \
	$(patsubst %,trento_cse_%.lib,$(HANDOFF_CORNERS)) $(patsubst %,trento_cse_%.spef,$(HANDOFF_CORNERS)) \
	$(foreach mode,$(HANDOFF_MODES),$(patsubst %,trento_cse_$(mode)_%.sdc,$(HANDOFF_CORNERS)))

.PHONY: handoff handoff-faults
handoff: $(HANDOFF)/MANIFEST.txt
	python3 scripts/handoff_manifest.py --verdict $<

$(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_FAULTS):
	mkdir -p $@

$(HANDOFF_GATED): $(HANDOFF_SEQUENTIAL) scripts/handoff_views.py | $(HANDOFF_WORK)
	python3 scripts/handoff_views.py --out $(HANDOFF_GATED_VIEWS) $(HANDOFF_SEQUENTIAL)
	touch $@

# Netlists, the DEF for the stream and the LEF abstract with the bump pins
$(HANDOFF)/trento_cse.lef $(HANDOFF)/trento_cse.v $(HANDOFF)/trento_cse_physical.v $(HANDOFF_WORK)/trento_cse.def &: \
		$(HANDOFF_COMMON) flow/handoff_abstract.tcl flow/bumps.csv | $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_BUMPS=flow/bumps.csv $(call HANDOFF_SESSION,abstract,handoff_abstract)

$(HANDOFF_WORK)/trento_cse.lef.readback: $(HANDOFF)/trento_cse.lef $(HANDOFF_ODB) flow/bumps.csv \
		scripts/handoff_lef_check.py scripts/handoff_verdict.py
	$(HANDOFF_VERDICT) --name trento_cse.lef -- $(call HANDOFF_LEF_CHECK,$<)

# Instance counts of both netlists against the database
$(HANDOFF_WORK)/trento_cse.v.readback $(HANDOFF_WORK)/trento_cse_physical.v.readback &: \
		$(HANDOFF)/trento_cse.v $(HANDOFF)/trento_cse_physical.v $(HANDOFF_ODB) scripts/handoff_netlist_check.py \
		scripts/handoff_verdict.py
	$(HANDOFF_VERDICT) --name trento_cse.v -- $(call HANDOFF_NETLIST_CHECK,$(HANDOFF)/trento_cse.v,logical)
	$(HANDOFF_VERDICT) --name trento_cse_physical.v -- \
	  $(call HANDOFF_NETLIST_CHECK,$(HANDOFF)/trento_cse_physical.v,physical)

# GDS, streamed as the flow streams it, with the SRAMs left as references
$(HANDOFF)/trento_cse.gds: $(HANDOFF_WORK)/trento_cse.def scripts/handoff_gds.py flow/stream_gds.py
	$(PYTHON_EXE) scripts/handoff_gds.py --platform $(PLATFORM) --def $< --top trento_cse --macros $(HANDOFF_MACROS) \
	  --gds $@ > $(HANDOFF_WORK)/stream.log

$(HANDOFF_WORK)/trento_cse.gds.readback: $(HANDOFF)/trento_cse.gds scripts/handoff_verdict.py
	$(HANDOFF_VERDICT) --name trento_cse.gds -- $(call HANDOFF_GDS_CHECK,$<) --check-only

# Flat timing on the block's own SDC: clock arrivals and port slacks (stem
# MODE_CORNER), and in functional mode the boundary figures of the model
$(HANDOFF_WORK)/arrival_%.txt $(HANDOFF_WORK)/flat_%.txt: $(HANDOFF_COMMON) $(HANDOFF_SPEF) \
		$(HANDOFF_SDC_SOURCES) flow/handoff_flat.tcl | $(HANDOFF_WORK)
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	HANDOFF_SDC=constraints/trento_cse_$(firstword $(subst _, ,$*)).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/flat_$*.txt \
	HANDOFF_BOUNDARY=$(if $(filter func_%,$*),$(HANDOFF_WORK)/boundary_$(lastword $(subst _, ,$*)).txt) \
	  $(call HANDOFF_SESSION,flat_$*,handoff_flat)

$(HANDOFF_WORK)/boundary_%.txt: $(HANDOFF_WORK)/flat_func_%.txt
	test -s $@

# Standalone SDC of each mode and corner
$(HANDOFF)/trento_cse_%.sdc: $(HANDOFF_WORK)/arrival_%.txt $(HANDOFF_SDC_SOURCES) $(HANDOFF_REPORT) \
		scripts/handoff_sdc.py | $(HANDOFF)
	python3 scripts/handoff_sdc.py --source constraints/trento_cse_$(firstword $(subst _, ,$*)).sdc \
	  --mode $(firstword $(subst _, ,$*)) --corner $(lastword $(subst _, ,$*)) --arrivals $< \
	  --report $(HANDOFF_REPORT) --out $@

# The hand-off SDC on the flat block
$(HANDOFF_WORK)/plain_%.txt: $(HANDOFF)/trento_cse_%.sdc $(HANDOFF_COMMON) $(HANDOFF_SPEF) flow/handoff_flat.tcl
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=$< \
	HANDOFF_SLACKS=$@ HANDOFF_BOUNDARY= $(call HANDOFF_SESSION,plain_$*,handoff_flat)

$(HANDOFF_WORK)/source_%.written.sdc: $(HANDOFF_SDC_SOURCES) $(HANDOFF)/trento_cse.v $(HANDOFF_GATED) \
		flow/handoff_sdc_check.tcl
	HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=constraints/trento_cse_$(firstword $(subst _, ,$*)).sdc \
	HANDOFF_WRITTEN=$@ $(call HANDOFF_STA,source_$*.sdc,handoff_sdc_check)

$(HANDOFF_WORK)/trento_cse_%.sdc.readback: $(HANDOFF)/trento_cse_%.sdc $(HANDOFF_WORK)/plain_%.txt \
		$(HANDOFF_WORK)/flat_%.txt $(HANDOFF_WORK)/source_%.written.sdc $(HANDOFF)/trento_cse.v \
		flow/handoff_sdc_check.tcl scripts/handoff_sdc_check.py scripts/handoff_compare.py scripts/handoff_verdict.py
	$(call HANDOFF_SDC_WRITTEN,$<,$*,trento_cse_$*)
	$(HANDOFF_VERDICT) --name trento_cse_$*.sdc -- $(call HANDOFF_SDC_CHECK,$<,$*,trento_cse_$*,$(HANDOFF_WORK)/plain_$*.txt)

# Timing model of each corner: trial arcs from the flat figures, read once on
# the top level, then each arc moved by its pin's difference there
$(HANDOFF_WORK)/trento_cse_%_trial.lib: $(HANDOFF_WORK)/boundary_%.txt $(HANDOFF)/trento_cse_func_%.sdc \
		scripts/handoff_model.py
	python3 scripts/handoff_model.py --boundary $< --sdc $(HANDOFF)/trento_cse_func_$*.sdc --corner $* \
	  --out $@

$(HANDOFF_WORK)/trento_cse_top.v: $(HANDOFF)/trento_cse.v scripts/handoff_top.py
	python3 scripts/handoff_top.py --netlist $< --out $@

$(HANDOFF_WORK)/trial_%.txt: $(HANDOFF_WORK)/trento_cse_%_trial.lib $(HANDOFF)/trento_cse_func_%.sdc \
		$(HANDOFF_WORK)/trento_cse_top.v $(HANDOFF_GATED) flow/handoff_model_check.tcl flow/handoff.tcl
	$(call HANDOFF_MODEL_TOP,$<,$*,$(HANDOFF_WORK)/trial_slacks_$*.txt,$@,trial_$*)

$(HANDOFF)/trento_cse_%.lib: $(HANDOFF_WORK)/boundary_%.txt $(HANDOFF_WORK)/trial_%.txt \
		$(HANDOFF)/trento_cse_func_%.sdc scripts/handoff_model.py | $(HANDOFF)
	python3 scripts/handoff_model.py --boundary $< --sdc $(HANDOFF)/trento_cse_func_$*.sdc --corner $* \
	  --trial $(HANDOFF_WORK)/trial_$*.txt --out $@

# The trial's own differences are kept as a note: they show how far the flat
# figures alone land from the top, before the move
$(HANDOFF_WORK)/trento_cse_%.lib.readback: $(HANDOFF)/trento_cse_%.lib $(HANDOFF_WORK)/trial_%.txt \
		$(HANDOFF_WORK)/flat_func_%.txt scripts/handoff_compare.py scripts/handoff_verdict.py
	-$(call HANDOFF_MODEL_CHECK,$*,$(HANDOFF_WORK)/trial_slacks_$*.txt) > $(HANDOFF_WORK)/trial_$*.compare 2>&1
	tail -n 1 $(HANDOFF_WORK)/trial_$*.compare | sed 's/^$* model against/$* trial arcs, before the move, against/' \
	  > $(HANDOFF_WORK)/trento_cse_$*.lib.note
	$(call HANDOFF_MODEL_TOP,$<,$*,$(HANDOFF_WORK)/model_$*.txt,,model_$*)
	$(HANDOFF_VERDICT) --name trento_cse_$*.lib -- $(call HANDOFF_MODEL_CHECK,$*,$(HANDOFF_WORK)/model_$*.txt)

# Parasitics as sign-off extracted them, and the bump map
$(HANDOFF)/trento_cse_%.spef: $(HANDOFF_PARASITICS)/%.spef | $(HANDOFF)
	cp $< $@

$(HANDOFF_WORK)/trento_cse_%.spef.readback: $(HANDOFF)/trento_cse_%.spef $(HANDOFF_PARASITICS)/%.spef \
		scripts/handoff_verdict.py
	$(HANDOFF_VERDICT) --name trento_cse_$*.spef -- $(call HANDOFF_SPEF_CHECK,$<,$*)

$(HANDOFF)/bumps.csv: flow/bumps.csv | $(HANDOFF)
	cp $< $@

$(HANDOFF_WORK)/bumps.csv.readback: $(HANDOFF)/bumps.csv doc/integration.rst scripts/handoff_bump_table.py \
		scripts/handoff_verdict.py
	$(HANDOFF_VERDICT) --name bumps.csv -- $(call HANDOFF_BUMP_CHECK,$<)

# Manifest: every file, its hash, size and read-back verdict
$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) \
		$(patsubst %,$(HANDOFF_WORK)/%.readback,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --out $@ $(HANDOFF_FILES)

# Planted faults: each read-back on one bad input, which it must fail on with
# the words given
HANDOFF_FAULT_NAMES := lef netlist gds spef bumps sdc_func sdc_shift model
HANDOFF_FAULT_FILES := $(patsubst %,$(HANDOFF_FAULTS)/%.fault,$(HANDOFF_FAULT_NAMES))
HANDOFF_PLANT = python3 scripts/handoff_faults.py

handoff-faults: $(HANDOFF_FAULT_FILES)
	@cat $^
	@total=$$(cat $^ | wc -l); caught=$$(grep -h -c '^CAUGHT' $^ | paste -sd+ | bc); \
	  echo "handoff faults: $$caught of $$total caught"; test "$$caught" -eq "$$total"

$(HANDOFF_FAULTS)/lef.fault: $(HANDOFF)/trento_cse.lef scripts/handoff_faults.py scripts/handoff_lef_check.py \
		| $(HANDOFF_FAULTS)
	$(HANDOFF_PLANT) lef $< $(HANDOFF_FAULTS)/moved_pin.lef
	-$(HANDOFF_PLANTED) --name lef --planted "LEF with a pin shape moved" --expect "against" -- \
	  $(call HANDOFF_LEF_CHECK,$(HANDOFF_FAULTS)/moved_pin.lef)

$(HANDOFF_FAULTS)/netlist.fault: $(HANDOFF)/trento_cse.v scripts/handoff_faults.py scripts/handoff_netlist_check.py \
		| $(HANDOFF_FAULTS)
	$(HANDOFF_PLANT) netlist $< $(HANDOFF_FAULTS)/missing_instance.v
	-$(HANDOFF_PLANTED) --name netlist --planted "netlist without one instance" --expect "instances against" -- \
	  $(call HANDOFF_NETLIST_CHECK,$(HANDOFF_FAULTS)/missing_instance.v,logical)

$(HANDOFF_FAULTS)/gds.fault: $(HANDOFF)/trento_cse.gds scripts/handoff_faults.py scripts/handoff_gds.py | $(HANDOFF_FAULTS)
	$(PYTHON_EXE) scripts/handoff_faults.py gds $< $(HANDOFF_FAULTS)/outside.gds
	-$(HANDOFF_PLANTED) --name gds --planted "GDS with a shape beyond the die" --expect "against the die" -- \
	  $(call HANDOFF_GDS_CHECK,$(HANDOFF_FAULTS)/outside.gds) --check-only

$(HANDOFF_FAULTS)/spef.fault: $(HANDOFF)/trento_cse_SS.spef scripts/handoff_faults.py | $(HANDOFF_FAULTS)
	$(HANDOFF_PLANT) spef $< $(HANDOFF_FAULTS)/short.spef
	-$(HANDOFF_PLANTED) --name spef --planted "SPEF cut short" --expect "EOF" -- \
	  $(call HANDOFF_SPEF_CHECK,$(HANDOFF_FAULTS)/short.spef,SS)

$(HANDOFF_FAULTS)/bumps.fault: $(HANDOFF)/bumps.csv scripts/handoff_faults.py scripts/handoff_bump_table.py \
		| $(HANDOFF_FAULTS)
	$(HANDOFF_PLANT) bumps $< $(HANDOFF_FAULTS)/moved_bump.csv
	-$(HANDOFF_PLANTED) --name bumps --planted "bump map with a bump moved" --expect "differs" -- \
	  $(call HANDOFF_BUMP_CHECK,$(HANDOFF_FAULTS)/moved_bump.csv)

# A functional SDC with one budget moved, read back on the flat block
$(HANDOFF_FAULTS)/sdc_func.fault: $(HANDOFF)/trento_cse_func_SS.sdc $(HANDOFF_WORK)/flat_func_SS.txt \
		$(HANDOFF_WORK)/source_func_SS.written.sdc scripts/handoff_faults.py | $(HANDOFF_FAULTS)
	$(HANDOFF_PLANT) sdc $< $(HANDOFF_FAULTS)/late_func_SS.sdc
	HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_SDC=$(HANDOFF_FAULTS)/late_func_SS.sdc \
	HANDOFF_SLACKS=$(HANDOFF_FAULTS)/plain_late_func_SS.txt HANDOFF_BOUNDARY= \
	  $(call HANDOFF_SESSION,faults/plain_late_func_SS,handoff_flat)
	$(call HANDOFF_SDC_WRITTEN,$(HANDOFF_FAULTS)/late_func_SS.sdc,func_SS,faults/late_func_SS)
	-$(HANDOFF_PLANTED) --name sdc_func --planted "functional SDC with one input budget 5 ps late" \
	  --expect "beyond $(HANDOFF_SDC_BOUND_PS) ps" -- $(call HANDOFF_SDC_CHECK,$(HANDOFF_FAULTS)/late_func_SS.sdc,func_SS,faults/late_func_SS,$(HANDOFF_FAULTS)/plain_late_func_SS.txt)

# The shift SDC as the kit's own sequential views give it, whose mean leaves
# out the gated registers
$(HANDOFF_FAULTS)/sdc_shift.fault: $(HANDOFF_COMMON) $(HANDOFF_WORK)/flat_shift_SS.txt \
		$(HANDOFF_WORK)/source_shift_SS.written.sdc scripts/handoff_sdc.py | $(HANDOFF_FAULTS)
	HANDOFF_WORK=$(HANDOFF_FAULTS) HANDOFF_GATED_VIEWS=$(VIEWS) HANDOFF_MODE=shift HANDOFF_CORNER=SS \
	HANDOFF_SDC=constraints/trento_cse_shift.sdc HANDOFF_SLACKS=$(HANDOFF_FAULTS)/flat_kit_shift_SS.txt \
	HANDOFF_BOUNDARY= $(call HANDOFF_SESSION,faults/flat_kit_shift_SS,handoff_flat)
	python3 scripts/handoff_sdc.py --source constraints/trento_cse_shift.sdc --mode shift --corner SS \
	  --arrivals $(HANDOFF_FAULTS)/arrival_shift_SS.txt --report $(HANDOFF_REPORT) --out $(HANDOFF_FAULTS)/kit_shift_SS.sdc
	HANDOFF_MODE=shift HANDOFF_CORNER=SS HANDOFF_SDC=$(HANDOFF_FAULTS)/kit_shift_SS.sdc \
	HANDOFF_SLACKS=$(HANDOFF_FAULTS)/plain_kit_shift_SS.txt HANDOFF_BOUNDARY= \
	  $(call HANDOFF_SESSION,faults/plain_kit_shift_SS,handoff_flat)
	$(call HANDOFF_SDC_WRITTEN,$(HANDOFF_FAULTS)/kit_shift_SS.sdc,shift_SS,faults/kit_shift_SS)
	-$(HANDOFF_PLANTED) --name sdc_shift --planted "shift SDC from the kit's sequential views" \
	  --expect "against sign-off's" -- $(call HANDOFF_SDC_CHECK,$(HANDOFF_FAULTS)/kit_shift_SS.sdc,shift_SS,faults/kit_shift_SS,$(HANDOFF_FAULTS)/plain_kit_shift_SS.txt)

$(HANDOFF_FAULTS)/model.fault: $(HANDOFF)/trento_cse_SS.lib $(HANDOFF_WORK)/flat_func_SS.txt scripts/handoff_faults.py \
		| $(HANDOFF_FAULTS)
	$(HANDOFF_PLANT) model $< $(HANDOFF_FAULTS)/slow_SS.lib
	$(call HANDOFF_MODEL_TOP,$(HANDOFF_FAULTS)/slow_SS.lib,SS,$(HANDOFF_FAULTS)/model_slow_SS.txt,,faults/model_slow_SS)
	-$(HANDOFF_PLANTED) --name model --planted "SS model with one setup check 2 ps larger" \
	  --expect "beyond $(HANDOFF_MODEL_BOUND_PS) ps" -- $(call HANDOFF_MODEL_CHECK,SS,$(HANDOFF_FAULTS)/model_slow_SS.txt)

# Figures of a finished build for the integration notes, which include the
# fragment. RUN names the run that made the build, as the notes cite it.
BUILD ?= build
INTEGRATION_FIGURES := doc/integration_figures.inc

.PHONY: integration-figures
integration-figures:
	@test -n "$(RUN)" || { echo 'give RUN="release run of COMMIT (run record *TITLE*)"'; exit 1; }
	python3 scripts/integration_tables.py --build $(BUILD) --run "$(RUN)" \
	  --out $(INTEGRATION_FIGURES)
