# Sign-off of the routed design: the command itself, then the team's own
# checks of what it does not judge. Every check runs, and the target fails
# if any of them failed.

SIGNOFF_OUT := build/signoff/trento_cse
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
FINAL_NETLIST := $(FLOW)/final.v
FINAL_ODB := $(FLOW)/final.odb
SCAN_CHAINS := $(FLOW)/reports/scan_chains.txt
CHECKS_OUT := build/checks
OWN_CHECKS := scan-shift four-state-final check-cells check-clock-tree check-ir

.PHONY: signoff signoff-command own-checks own-check-faults $(OWN_CHECKS) scan-shift-fault check-faults

# When the ECO stage fails, the command and the checks judge final.odb as
# the stage left it (the finish stage's database, or that of the last round
# whose route ended), and the target still fails. The own
# checks start only once the command has ended, because the IR check takes
# its power from the command's report of the same database. The hand-off
# runs beside them and logs to build/logs/handoff.log.
SIGNOFF_LOGS := build/logs

signoff: finish
	mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) final || { echo "ECO stage failed: sign-off judges final.odb as the stage left it"; status=1; }; \
	$(MAKE) signoff-command || status=1; \
	$(MAKE) handoff > $(SIGNOFF_LOGS)/handoff.log 2>&1 & handoff=$$!; \
	$(MAKE) own-checks || status=1; \
	wait $$handoff || { echo "hand-off failed, see $(SIGNOFF_LOGS)/handoff.log"; status=1; }; \
	{ grep -v "^make\[" $(SIGNOFF_LOGS)/handoff.log || true; } | tail -n 2; \
	exit $$status

signoff-command:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Scan shift through every chain of the final netlist
scan-shift:
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out build/scan --threads 4

scan-shift-fault:
	python3 tests/scan_shift_fault.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out build/scan/fault \
	  --build build/scan/build

# No control output unknown after reset, on the RTL and the final netlist
four-state-final:
	$(MAKE) four-state FOUR_STATE_OUT=build/four_state_final FOUR_STATE_NETLISTS=$(FINAL_NETLIST)

# SLVT share, utilization and outline
check-cells:
	timeout 1800 openroad -python -no_splash -exit scripts/check_cells.py $(FINAL_ODB)

# Insertion, port registers, LVT tree and clock-pin slew at each corner and mode
check-clock-tree:
	python3 scripts/check_clock_tree.py --database $(FINAL_ODB)

# Static IR drop at 1.25 times the workload's power. It fails without a
# report of signoff-command that judged this very database.
check-ir:
	python3 scripts/check_ir.py --database $(FINAL_ODB) --signoff-out $(SIGNOFF_OUT)

# Each own check seen to fail on planted faults
own-check-faults: scan-shift-fault check-faults

check-faults:
	python3 tests/check_faults.py $(FINAL_ODB)
