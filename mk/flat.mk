# timing of the top with the tiles linked in as modules
# Each corner runs in a session of its own, because OpenSTA with several
# corners loaded mixes one corner's clock latencies with another's.
.PHONY: flat-timing

STA ?= sta
FLAT_BUILD ?= $(BUILD)/flat
FLAT_DESIGN ?= fei_top
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TILE_NETLIST ?= $(TILE)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_TILE_SPEF ?= $(TILE)/final.spef
FLAT_TIMEOUT ?= 3600

# both modes at both corners run, and any failing fails the target
FLAT_MODES ?= func shift
flat-timing:
	@mkdir -p $(FLAT_BUILD)/logs $(FLAT_BUILD)/reports
	@rm -f $(FLAT_BUILD)/reports/*.boundary.txt
	@status=0; \
	for mode in $(FLAT_MODES); do \
	for corner in ss ff; do \
	  log=$(FLAT_BUILD)/logs/$${mode}_$$corner.log; \
	  if env CORNER=$$corner MODE=$$mode DESIGN=$(FLAT_DESIGN) SDC=constraints/$(FLAT_DESIGN).$$mode.sdc \
	    REPORTS_DIR=$(FLAT_BUILD)/reports \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) \
	    $(TIME) -o $(FLAT_BUILD)/logs/$${mode}_$$corner.time timeout $(FLAT_TIMEOUT) \
	    $(STA) -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl > $$log 2>&1; then \
	    grep '^flat-timing' $$log; \
	  else \
	    tail -25 $$log; \
	    echo "flat-timing $$mode $$corner: failed, see $$log"; \
	    status=1; \
	  fi; \
	  echo "flat-timing $$mode $$corner: $$(tail -1 $(FLAT_BUILD)/logs/$${mode}_$$corner.time 2>/dev/null)"; \
	done; \
	done; \
	exit $$status

# The top's own timing, through the tiles' views, against flat timing at
# every tile pin, in the functional mode at SS and FF: the views' session
# (scripts/boundary_views.tcl) writes the slacks that the top's flow and
# sign-off read at each pin, flat timing has written the slacks of the same
# paths through the tiles' cells, and scripts/boundary_agreement.py fails
# where the views read a pin better than flat timing by more than the top's
# repair margin, or the two count the budgets from different registers.
# Runs after flat-timing, whose per-pin files it reads.
.PHONY: boundary-agreement
boundary-agreement:
	@status=0; \
	for corner in ss ff; do \
	  flat=$(FLAT_BUILD)/reports/flat_func_$$corner.boundary.txt; \
	  views=$(FLAT_BUILD)/reports/views_func_$$corner.boundary.txt; \
	  if [ ! -f $$flat ]; then \
	    echo "boundary-agreement $$corner: $$flat is missing (make flat-timing writes it)"; \
	    status=1; \
	    continue; \
	  fi; \
	  rm -f $$views; \
	  if env CORNER=$$corner REPORTS_DIR=$(FLAT_BUILD)/reports \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) scripts/boundary_views.tcl \
	    > $(FLAT_BUILD)/logs/boundary_views_$$corner.log 2>&1; then \
	    if $(PYTHON_EXE) scripts/boundary_agreement.py $$flat $$views flow/fei_top/eco_margins.tcl \
	      > $(FLAT_BUILD)/reports/boundary_agreement_$$corner.txt; then \
	      echo "boundary-agreement $$corner: passed"; \
	    else \
	      echo "boundary-agreement $$corner: failed"; \
	      status=1; \
	    fi; \
	    grep '^boundary agreement' $(FLAT_BUILD)/reports/boundary_agreement_$$corner.txt | tail -6; \
	  else \
	    grep -v STA-1212 $(FLAT_BUILD)/logs/boundary_views_$$corner.log | tail -10; \
	    echo "boundary-agreement $$corner: the views' session failed"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
