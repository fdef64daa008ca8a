SHELL := bash
.SHELLFLAGS := -eo pipefail -c

NUM_THREADS ?= 4
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
TCLSH ?= tclsh

RTL_FILES := $(sort $(wildcard rtl/*.sv))
COMMON := flow/scripts/common.tcl
TIME := /usr/bin/time -f "%e s elapsed, %U s user, %M kB peak"

export NUM_THREADS BUILD
export YOSYS_MAX_THREADS := $(NUM_THREADS)
export QT_QPA_PLATFORM := offscreen

# A stage runs only when the content of its inputs has changed. The stamp
# beside each checkpoint is the sha256 of the inputs' names and contents, so
# an input rewritten with the same content leaves the stage alone.
#   $(call stage,level,name,checkpoint,inputs,command)
define stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@for input in $(4); do \
	  if [ ! -f $$input ]; then echo "$(1) $(2): input $$input is missing"; exit 1; fi; \
	done; \
	stamp=$$(sha256sum $(4) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(3).sha 2>/dev/null)" = "$$stamp" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  echo "$(1) $(2): running"; \
	  rm -f $(3).sha; \
	  if $(TIME) -o $(BUILD)/$(1)/logs/$(2).time $(5) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	    echo "$$stamp" > $(3).sha; \
	    echo "$(1) $(2): done, $$(tail -1 $(BUILD)/$(1)/logs/$(2).time)"; \
	  else \
	    { grep -v "STA-1212" $(BUILD)/$(1)/logs/$(2).log || true; } | tail -30; \
	    echo "$(1) $(2): failed, see $(BUILD)/$(1)/logs/$(2).log"; \
	    exit 1; \
	  fi; \
	fi
endef

# environment of every stage script
#   $(call env,level,input,output)
env = env LEVEL=$(1) IN=$(2) OUT=$(3) REPORTS_DIR=$(BUILD)/$(1)/reports

OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)

.PHONY: tile tile-synth tile-scan tile-floorplan tile-pins tile-pdn tile-place
.PHONY: tile-stitch tile-cts tile-route tile-eco tile-final
.PHONY: top top-synth top-scan top-floorplan top-pins top-pdn top-place
.PHONY: top-stitch top-cts top-route top-eco top-vt top-final
.PHONY: signoff ci ci-flow check-gating check-tile check-top check-widths check-line-ends clean-tile clean-top tile-views

# tile
TILE := $(BUILD)/fei_tile
TILE_CONFIG := flow/fei_tile/config.tcl

tile: tile-place

tile-synth:
	$(call stage,fei_tile,synth,$(TILE)/synth.v,$(RTL_FILES) flow/scripts/synth.tcl $(COMMON),\
	  $(call env,fei_tile,,$(TILE)/synth.v) RTL_FILES="$(RTL_FILES)" TMPDIR=$(TILE)/logs $(YOSYS) -q -l $(TILE)/logs/synth.yosys.log -c flow/scripts/synth.tcl)

tile-scan: tile-synth
	$(call stage,fei_tile,scan,$(TILE)/scan.odb,$(TILE)/synth.v $(TILE)/synth.v.kit flow/scripts/scan_swap.tcl $(COMMON),\
	  $(call env,fei_tile,$(TILE)/synth.v,$(TILE)/scan.odb) $(OPENROAD_RUN) flow/scripts/scan_swap.tcl)

tile-floorplan: tile-scan
	$(call stage,fei_tile,floorplan,$(TILE)/floorplan.odb,$(TILE)/scan.odb flow/fei_tile/floorplan.tcl $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/scan.odb,$(TILE)/floorplan.odb) $(OPENROAD_RUN) flow/fei_tile/floorplan.tcl)

tile-pins: tile-floorplan
	$(call stage,fei_tile,pins,$(TILE)/pins.odb,$(TILE)/floorplan.odb flow/fei_tile/pins.tcl $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/floorplan.odb,$(TILE)/pins.odb) $(OPENROAD_RUN) flow/fei_tile/pins.tcl)

tile-pdn: tile-pins
	$(call stage,fei_tile,pdn,$(TILE)/pdn.odb,$(TILE)/pins.odb flow/fei_tile/pdn.tcl flow/scripts/pdn_pads.tcl $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/pins.odb,$(TILE)/pdn.odb) $(OPENROAD_RUN) flow/fei_tile/pdn.tcl)

tile-place: tile-pdn
	$(call stage,fei_tile,place,$(TILE)/place.odb,$(TILE)/pdn.odb flow/fei_tile/place.tcl constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/pdn.odb,$(TILE)/place.odb) SDC=constraints/fei_tile.func.sdc $(OPENROAD_RUN) flow/fei_tile/place.tcl)
	$(call stage,fei_tile,report,$(TILE)/reports/place.txt,$(TILE)/place.odb flow/fei_tile/report.tcl constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/place.odb,$(TILE)/reports/place.txt) SDC=constraints/fei_tile.func.sdc $(OPENROAD_RUN) flow/fei_tile/report.tcl)

tile-stitch: tile-place
	$(call stage,fei_tile,stitch,$(TILE)/stitch.odb,$(TILE)/place.odb flow/scripts/scan_stitch.tcl $(COMMON),\
	  $(call env,fei_tile,$(TILE)/place.odb,$(TILE)/stitch.odb) $(OPENROAD_RUN) flow/scripts/scan_stitch.tcl)

tile-cts: tile-stitch
	$(call stage,fei_tile,cts,$(TILE)/cts.odb,$(TILE)/stitch.odb flow/fei_tile/cts.tcl flow/scripts/far_clock_pins.tcl constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/stitch.odb,$(TILE)/cts.odb) SDC=constraints/fei_tile.func.sdc $(OPENROAD_RUN) flow/fei_tile/cts.tcl)

tile-route: tile-cts
	$(call stage,fei_tile,route,$(TILE)/route.odb,$(TILE)/cts.odb flow/scripts/route.tcl flow/scripts/pdn_pads.tcl $(wildcard flow/fei_tile/route_options.tcl) constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/cts.odb,$(TILE)/route.odb) SDC=constraints/fei_tile.func.sdc $(OPENROAD_RUN) flow/scripts/route.tcl)

tile-eco: tile-route
	$(call stage,fei_tile,eco,$(TILE)/eco.odb,$(TILE)/route.odb flow/scripts/eco.tcl $(wildcard flow/fei_tile/eco_margins.tcl flow/fei_tile/route_options.tcl flow/fei_tile/eco_clock.tcl) constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/route.odb,$(TILE)/eco.odb) SDC=constraints/fei_tile.func.sdc $(OPENROAD_RUN) flow/scripts/eco.tcl)

tile-final: tile-eco
	$(call stage,fei_tile,final,$(TILE)/final.odb,$(TILE)/eco.odb flow/scripts/finish.tcl flow/scripts/pdn_pads.tcl constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE)/eco.odb,$(TILE)/final.odb) SDC=constraints/fei_tile.func.sdc $(OPENROAD_RUN) flow/scripts/finish.tcl)

# the tile's views for the top, one corner a session
# TILE_VIEW_STAGE=place writes them from the placed tile (same outline and
# pins, estimated wires), which lets CI check the top's netlist without the
# hours of the tile's routing; the top's layout takes them from final.
TILE_VIEW_STAGE ?= final
TILE_VIEW_DB := $(TILE)/$(TILE_VIEW_STAGE).odb

tile-views: tile-$(TILE_VIEW_STAGE)
	$(call stage,fei_tile,views_ss,$(TILE)/views/fei_tile_ss.lib,$(TILE_VIEW_DB) flow/fei_tile/views.tcl flow/scripts/views_arcs.tcl constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE_VIEW_DB),) SDC=constraints/fei_tile.func.sdc CORNER=ss $(OPENROAD_RUN) flow/fei_tile/views.tcl)
	$(call stage,fei_tile,views_tt,$(TILE)/views/fei_tile_tt.lib,$(TILE_VIEW_DB) flow/fei_tile/views.tcl flow/scripts/views_arcs.tcl constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE_VIEW_DB),) SDC=constraints/fei_tile.func.sdc CORNER=tt $(OPENROAD_RUN) flow/fei_tile/views.tcl)
	$(call stage,fei_tile,views_ff,$(TILE)/views/fei_tile_ff.lib,$(TILE_VIEW_DB) flow/fei_tile/views.tcl flow/scripts/views_arcs.tcl constraints/fei_tile.func.sdc $(TILE_CONFIG) $(COMMON),\
	  $(call env,fei_tile,$(TILE_VIEW_DB),) SDC=constraints/fei_tile.func.sdc CORNER=ff $(OPENROAD_RUN) flow/fei_tile/views.tcl)

# top, with the tile as a hardened macro
TOP := $(BUILD)/fei_top
TOP_VIEWS := $(wildcard $(TILE)/views/fei_tile.lef $(TILE)/views/fei_tile_*.lib)
TOP_SHARED := $(COMMON) $(wildcard flow/fei_top/config.tcl) $(TOP_VIEWS)

top: top-place

top-synth:
	$(call stage,fei_top,synth,$(TOP)/synth.v,$(RTL_FILES) flow/scripts/synth.tcl $(COMMON),\
	  $(call env,fei_top,,$(TOP)/synth.v) RTL_FILES="$(RTL_FILES)" TMPDIR=$(TOP)/logs $(YOSYS) -q -l $(TOP)/logs/synth.yosys.log -c flow/scripts/synth.tcl)

top-scan: top-synth
	$(call stage,fei_top,scan,$(TOP)/scan.odb,$(TOP)/synth.v $(TOP)/synth.v.kit flow/scripts/scan_swap.tcl $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/synth.v,$(TOP)/scan.odb) $(OPENROAD_RUN) flow/scripts/scan_swap.tcl)

top-floorplan: top-scan
	$(call stage,fei_top,floorplan,$(TOP)/floorplan.odb,$(TOP)/scan.odb flow/fei_top/floorplan.tcl $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/scan.odb,$(TOP)/floorplan.odb) $(OPENROAD_RUN) flow/fei_top/floorplan.tcl)

top-pins: top-floorplan
	$(call stage,fei_top,pins,$(TOP)/pins.odb,$(TOP)/floorplan.odb flow/fei_top/pins.tcl $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/floorplan.odb,$(TOP)/pins.odb) $(OPENROAD_RUN) flow/fei_top/pins.tcl)

top-pdn: top-pins
	$(call stage,fei_top,pdn,$(TOP)/pdn.odb,$(TOP)/pins.odb flow/fei_top/pdn.tcl flow/scripts/pdn_pads.tcl $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/pins.odb,$(TOP)/pdn.odb) $(OPENROAD_RUN) flow/fei_top/pdn.tcl)

top-place: top-pdn
	$(call stage,fei_top,place,$(TOP)/place.odb,$(TOP)/pdn.odb flow/fei_top/place.tcl $(wildcard flow/fei_top/report.tcl) constraints/fei_top.func.sdc $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/pdn.odb,$(TOP)/place.odb) SDC=constraints/fei_top.func.sdc $(OPENROAD_RUN) flow/fei_top/place.tcl)

top-stitch: top-place
	$(call stage,fei_top,stitch,$(TOP)/stitch.odb,$(TOP)/place.odb flow/scripts/scan_stitch.tcl $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/place.odb,$(TOP)/stitch.odb) $(OPENROAD_RUN) flow/scripts/scan_stitch.tcl)

top-cts: top-stitch
	$(call stage,fei_top,cts,$(TOP)/cts.odb,$(TOP)/stitch.odb flow/fei_top/cts.tcl flow/scripts/far_clock_pins.tcl constraints/fei_top.func.sdc $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/stitch.odb,$(TOP)/cts.odb) SDC=constraints/fei_top.func.sdc $(OPENROAD_RUN) flow/fei_top/cts.tcl)

top-route: top-cts
	$(call stage,fei_top,route,$(TOP)/route.odb,$(TOP)/cts.odb flow/scripts/route.tcl flow/scripts/pdn_pads.tcl $(wildcard flow/fei_top/route_options.tcl) constraints/fei_top.func.sdc $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/cts.odb,$(TOP)/route.odb) SDC=constraints/fei_top.func.sdc $(OPENROAD_RUN) flow/scripts/route.tcl)

top-eco: top-route
	$(call stage,fei_top,eco,$(TOP)/eco.odb,$(TOP)/route.odb flow/scripts/eco.tcl $(wildcard flow/fei_top/eco_margins.tcl flow/fei_top/route_options.tcl flow/fei_top/eco_clock.tcl) constraints/fei_top.func.sdc $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/route.odb,$(TOP)/eco.odb) SDC=constraints/fei_top.func.sdc $(OPENROAD_RUN) flow/scripts/eco.tcl)

# the top's last setup misses, by threshold voltage on the routed wires
# (flow/scripts/eco_vt.tcl): its ECO routes the whole level again, and its
# routed wires can read much slower than the repair's estimates
top-vt: top-eco
	$(call stage,fei_top,vt,$(TOP)/vt.odb,$(TOP)/eco.odb $(TOP)/eco.spef flow/scripts/eco_vt.tcl constraints/fei_top.func.sdc $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/eco.odb,$(TOP)/vt.odb) SDC=constraints/fei_top.func.sdc $(OPENROAD_RUN) flow/scripts/eco_vt.tcl)

top-final: top-vt
	$(call stage,fei_top,final,$(TOP)/final.odb,$(TOP)/vt.odb flow/scripts/finish.tcl flow/scripts/pdn_pads.tcl constraints/fei_top.func.sdc $(TILE)/final.gds $(TOP_SHARED),\
	  $(call env,fei_top,$(TOP)/vt.odb,$(TOP)/final.odb) SDC=constraints/fei_top.func.sdc $(OPENROAD_RUN) flow/scripts/finish.tcl)

# floorplan and scan checks
check-tile:
	$(TCLSH) scripts/check_floorplan.tcl fei_tile $(TILE)/place.odb

check-top:
	$(TCLSH) scripts/check_floorplan.tcl fei_top $(TOP)/place.odb

# pin and strap widths on each level's database, and the gaps at short
# edges on M2 and M3 in each final GDS, over the whole die, since the
# sign-off deck reads only some windows of a large die
WIDTH_STAGE ?= final
check-widths:
	@status=0; \
	for level in fei_tile fei_top; do \
	  $(TCLSH) scripts/check_shape_widths.tcl $(BUILD)/$$level/$(WIDTH_STAGE).odb || status=1; \
	done; \
	exit $$status

check-line-ends:
	@status=0; \
	for level in fei_tile fei_top; do \
	  mkdir -p $(BUILD)/$$level/reports; \
	  python3 scripts/check_line_ends.py $(BUILD)/$$level/final.gds $(BUILD)/$$level/reports/line_ends.txt || status=1; \
	done; \
	exit $$status

# share of flops behind clock gates, on the placed databases
check-gating:
	DB=$(TILE)/place.odb $(OPENROAD) -exit -no_splash scripts/gated_flops.tcl
	DB=$(TOP)/place.odb $(OPENROAD) -exit -no_splash scripts/gated_flops.tcl

ci-flow: tile-place
	$(MAKE) --no-print-directory check-tile

# the test command of every landing
ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, with sign-off and the project's
# own checks; hours, so outside CI
signoff:
	bash scripts/signoff_all.sh

clean-tile:
	rm -rf $(TILE)/*

clean-top:
	rm -rf $(TOP)/*

# simulation and measurement targets
include $(sort $(wildcard mk/*.mk))
