# reset and scan shift simulations, both on Icarus and single-threaded
.PHONY: reset-sim scan-sim

SIM_BUILD ?= $(BUILD)/sim
SIM_RTL ?= rtl
SIM_LEVELS ?= fei_tile fei_top
SIM_SEED ?= 1

reset-sim:
	SIM_BUILD=$(SIM_BUILD) bash scripts/reset_sim.sh $(SIM_RTL)

# every level runs, and a level without its final netlist fails
scan-sim:
	@status=0; \
	for level in $(SIM_LEVELS); do \
	  python3 scripts/scan_shift.py $$level --netlist $(BUILD)/$$level/final.v --tile-netlist $(TILE)/final.v \
	    --seed $(SIM_SEED) --out $(SIM_BUILD)/scan_$$level || status=1; \
	done; \
	exit $$status
