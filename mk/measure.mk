# measurements of the targets that signoff does not judge; each script exits
# 0 on pass, 1 on a miss and 2 when it cannot run, and make stops on either
.PHONY: measure measure-slvt measure-utilization measure-channels measure-gating
.PHONY: measure-sched measure-power measure-ir

MEASURE_TILE_DB ?= $(TILE)/final.odb
MEASURE_TOP_DB ?= $(TOP)/final.odb
MEASURE_TILE_REPORT ?= $(BUILD)/signoff/fei_tile/report.json
MEASURE_TOP_REPORT ?= $(BUILD)/signoff/fei_top/report.json
MEASURE_BUILD ?= $(BUILD)/measure
MEASURE_REPORTS ?= $(BUILD)/signoff/measure
MEASURE_OPENROAD = $(OPENROAD) -exit -no_splash -threads 1
MEASURES := measure-slvt measure-utilization measure-channels measure-gating measure-sched measure-power measure-power-split measure-ir

# the worst exit code of a list of commands, so that a level that cannot be
# measured is not hidden by one that misses
worst = code=$$?; [ $$code -gt $$status ] && status=$$code; true

# every measurement runs, and any miss fails the whole
measure:
	@status=0; \
	for target in $(MEASURES); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

measure-slvt:
	@status=0; \
	for database in $(MEASURE_TILE_DB) $(MEASURE_TOP_DB); do \
	  DB=$$database $(MEASURE_OPENROAD) scripts/measure/slvt_share.tcl || { $(worst); }; \
	done; \
	exit $$status

measure-utilization:
	@DB=$(MEASURE_TILE_DB) $(MEASURE_OPENROAD) scripts/measure/tile_utilization.tcl

measure-channels:
	@DB=$(MEASURE_TOP_DB) $(MEASURE_OPENROAD) scripts/measure/channel_widths.tcl

measure-gating:
	@status=0; \
	for database in $(MEASURE_TILE_DB) $(MEASURE_TOP_DB); do \
	  python3 scripts/measure/gated_flops.py $$database || { $(worst); }; \
	done; \
	exit $$status

measure-sched:
	@python3 scripts/measure/sched_enables.py --cores 3 --build $(MEASURE_BUILD)/sched

# the power runs take minutes each; MEASURE_POWER_RUN= reads the last reports
MEASURE_POWER_RUN ?= --run
measure-power:
	@python3 scripts/measure/power_ratios.py $(MEASURE_POWER_RUN) --cores 1 --reports $(MEASURE_REPORTS) \
	  --top-database $(MEASURE_TOP_DB)

# reads the last power runs and the schedule monitor's logs, and runs nothing
.PHONY: measure-power-split
measure-power-split:
	@python3 scripts/measure/power_split.py --reports $(MEASURE_REPORTS) --sched-logs $(MEASURE_BUILD)/sched

measure-ir:
	@python3 scripts/measure/ir_sum.py $(MEASURE_TILE_REPORT) $(MEASURE_TOP_REPORT)
