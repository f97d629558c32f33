# Four-state reset check and scan flush in Icarus, on the RTL and on the
# netlists listed in FOUR_STATE_NETLISTS. A netlist's chain report is the
# flow's reports/scan_chains.txt beside it, unless FOUR_STATE_CHAINS names
# one for each netlist.

FOUR_STATE_OUT ?= build/four_state
FOUR_STATE_NETLISTS ?=
FOUR_STATE_CHAINS ?=

.PHONY: four-state

four-state:
	python3 scripts/four_state_sim.py --out $(FOUR_STATE_OUT) $(addprefix --chains ,$(FOUR_STATE_CHAINS)) \
	  $(FOUR_STATE_NETLISTS)

# Event counters of cse_regs in SymbiYosys: saturation reached and held,
# proofs that a full counter stays full and that a clear or reset empties it
FORMAL_OUT ?= build/formal

.PHONY: formal-counter formal-counter-fault

formal-counter:
	python3 tests/formal_counter.py --out $(FORMAL_OUT)

# The same job on a copy of cse_regs without the saturation guard must fail
formal-counter-fault:
	python3 tests/formal_counter.py --out $(FORMAL_OUT) --fault

# Half-open table with a walking scrubber against a still one in Verilator:
# every segment output must agree in every cycle. SCRUB_DELAY_RTL names the
# cse_halfopen source to test.
SCRUB_DELAY_OUT ?= build/scrub_delay
SCRUB_DELAY_RTL ?= rtl/cse_halfopen.sv

.PHONY: scrub-delay scrub-delay-fault

scrub-delay:
	python3 tests/scrub_delay.py --out $(SCRUB_DELAY_OUT) --rtl $(SCRUB_DELAY_RTL)

# The same run on a copy whose scrub reads ignore the segments near, so
# that they can hold a segment back, must fail
scrub-delay-fault:
	python3 tests/scrub_delay.py --out $(SCRUB_DELAY_OUT) --fault
