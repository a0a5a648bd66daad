# =============================================================================
# congestion.mk    Overflow gate of the global route
# =============================================================================

# -----------------------------------------------------------------------------
# Gate before detailed routing
# -----------------------------------------------------------------------------

CONGESTION_SCRIPT   = $(LL_PORT_ROOT)/scripts/congestion_map.tcl
CONGESTION_PICTURE  = $(LL_PORT_ROOT)/scripts/congestion_picture.py
CONGESTION_DB      ?= $(FLOW_RESULTS)/5_1_grt.odb
CONGESTION_LIMIT   ?= 201
CONGESTION_DIR     ?= $(FLOW_BUILD)/congestion
CONGESTION_LOG     ?= $(FLOW_LOGS)/congestion.log
CONGESTION_REROUTE ?= 0
CONGESTION_TITLE   ?= $(notdir $(CONGESTION_DB))

# With CONGESTION_REROUTE=1 the block is routed again in the session, which
# reproduces the first route of the flow's log from 4_cts.odb. That needs
# the flow's own wire values and layer settings, with the constraints that
# were written beside the database.
CONGESTION_ROUTE = $(if $(filter 1,$(CONGESTION_REROUTE)),CONGESTION_REROUTE=1 \
  CONGESTION_LIBS="$(FLOW_SS_LIBS)" CONGESTION_SDC=$(basename $(CONGESTION_DB)).sdc \
  CONGESTION_ROUTE_SETUP="$(call orfs-value,SET_RC_TCL) $(call orfs-value,FASTROUTE_TCL)" \
  MIN_ROUTING_LAYER=$(call orfs-value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs-value,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call orfs-value,MIN_CLK_ROUTING_LAYER))

# $(call congestion-gate,DATABASE,LIMIT,LOG,MAP,VARIABLES): the gate's
# session, whose exit status stays for the caller in $$status: 1 for a
# failed gate, 2 where it could not judge
define congestion-gate
	rm -f $(4)
	status=0; \
	CONGESTION_DB=$(1) CONGESTION_LIMIT=$(2) CONGESTION_MAP=$(4) $(5) \
	$(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit $(CONGESTION_SCRIPT) > $(3) 2>&1 || status=$$?
endef

.PHONY: congestion test-congestion

# The tables, the verdict and a heat map over the floorplan. The picture is
# drawn also when the gate fails, since that is when it is needed.
congestion:
	mkdir -p $(CONGESTION_DIR) $(dir $(CONGESTION_LOG))
	$(call congestion-gate,$(CONGESTION_DB),$(CONGESTION_LIMIT),$(CONGESTION_LOG),$(CONGESTION_DIR)/congestion.map,$(CONGESTION_ROUTE)); \
	if grep -q "^Overflow by layer" $(CONGESTION_LOG); then \
	  sed -n '/^grid:/p; /^widths:/p; /^Overflow by layer/,$$p' $(CONGESTION_LOG); \
	else \
	  grep "^FAIL congestion:" $(CONGESTION_LOG) || tail -20 $(CONGESTION_LOG); \
	fi; \
	if [ -s $(CONGESTION_DIR)/congestion.map ]; then \
	  $(PYTHON_EXE) $(CONGESTION_PICTURE) $(CONGESTION_DIR)/congestion.map $(CONGESTION_DIR)/congestion.png \
	    "$(CONGESTION_TITLE)" || status=1; \
	fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Placement density by region
# -----------------------------------------------------------------------------

# The congestion map's regions on a placed or final database, for example
# DENSITY_DB=$(FLOW_BUILD)/final/ll_port.odb. DENSITY_WINDOWS adds named
# boxes in um (NAME X0 Y0 X1 Y1 ...).
DENSITY_SCRIPT  = $(LL_PORT_ROOT)/scripts/density_map.tcl
DENSITY_DB     ?= $(FLOW_RESULTS)/3_place.odb
DENSITY_LOG    ?= $(FLOW_LOGS)/density_$(basename $(notdir $(DENSITY_DB))).log
DENSITY_WINDOWS ?=

# $(call density-map,DATABASE,LOG): the session, whose exit status stays
# for the caller in $$status
define density-map
	mkdir -p $(dir $(2))
	status=0; \
	CONGESTION_DB=$(1) DENSITY_WINDOWS="$(DENSITY_WINDOWS)" \
	$(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit $(DENSITY_SCRIPT) > $(2) 2>&1 || status=$$?
endef

.PHONY: density test-density

# A session that ends without its summary line has failed, whatever its status
density:
	$(call density-map,$(DENSITY_DB),$(DENSITY_LOG)); \
	if [ $$status -eq 0 ] && grep -q "^density: core" $(DENSITY_LOG); then \
	  sed -n '/^cells:/,$$p' $(DENSITY_LOG); \
	else \
	  grep "^FAIL density:" $(DENSITY_LOG) || { tail -20 $(DENSITY_LOG); echo "FAIL density: no summary in $(DENSITY_LOG)"; }; \
	  exit 1; \
	fi

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------

# The gate must fail on the current database with no overflow allowed (so
# the database needs some), on pin-edge strips widened across the die, which
# puts all overflow beside a macro column at its pins, and on a database that
# was never routed globally (4_cts.odb), which it cannot judge
CONGESTION_BAD       = $(CONGESTION_DIR)/tests
CONGESTION_BAD_STRIP = 140
test-congestion:
	rm -rf $(CONGESTION_BAD) && mkdir -p $(CONGESTION_BAD)
	$(call congestion-gate,$(CONGESTION_DB),0,$(CONGESTION_BAD)/limit.log,$(CONGESTION_BAD)/limit.map); \
	grep "^[A-Z]* congestion:" $(CONGESTION_BAD)/limit.log || true; \
	test $$status -eq 1 && grep -q "^FAIL congestion: [1-9][0-9]* tracks on .*, limit 0;" $(CONGESTION_BAD)/limit.log
	$(call congestion-gate,$(CONGESTION_DB),$(CONGESTION_LIMIT),$(CONGESTION_BAD)/strip.log,$(CONGESTION_BAD)/strip.map,CONGESTION_PIN_STRIP=$(CONGESTION_BAD_STRIP)); \
	grep "^[A-Z]* congestion:" $(CONGESTION_BAD)/strip.log || true; \
	test $$status -eq 1 && grep -q "^FAIL congestion: .*macro pin-edge strips [1-9]" $(CONGESTION_BAD)/strip.log
	$(call congestion-gate,$(FLOW_RESULTS)/4_cts.odb,$(CONGESTION_LIMIT),$(CONGESTION_BAD)/unrouted.log,$(CONGESTION_BAD)/unrouted.map); \
	grep "^[A-Z]* congestion:" $(CONGESTION_BAD)/unrouted.log || true; \
	test $$status -eq 2 && grep -q "^FAIL congestion: .* holds no gcell grid" $(CONGESTION_BAD)/unrouted.log
	echo "the congestion gate failed on all three bad cases, as it must"

# The density map must fail on a missing database, on one without the
# keep-out (1_synth.odb) and on one whose cells are not placed yet
# (2_floorplan.odb)
DENSITY_BAD = $(CONGESTION_DIR)/density_tests
test-density:
	rm -rf $(DENSITY_BAD) && mkdir -p $(DENSITY_BAD)
	$(call density-map,$(DENSITY_BAD)/missing.odb,$(DENSITY_BAD)/missing.log); \
	grep "^[A-Z]* density:" $(DENSITY_BAD)/missing.log || true; \
	test $$status -eq 2 && grep -q "^FAIL density: no readable database" $(DENSITY_BAD)/missing.log
	$(call density-map,$(FLOW_RESULTS)/1_synth.odb,$(DENSITY_BAD)/synth.log); \
	grep "^[A-Z]* density:" $(DENSITY_BAD)/synth.log || true; \
	test $$status -eq 2 && grep -q "^FAIL density: no keep-out" $(DENSITY_BAD)/synth.log
	$(call density-map,$(FLOW_RESULTS)/2_floorplan.odb,$(DENSITY_BAD)/floorplan.log); \
	grep "^[A-Z]* density:" $(DENSITY_BAD)/floorplan.log || true; \
	test $$status -eq 2 && grep -q "^FAIL density: [0-9]* cells of .* are not placed" $(DENSITY_BAD)/floorplan.log
	echo "the density map failed on all three bad cases, as it must"
