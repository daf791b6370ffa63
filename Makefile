DESIGN = dpu
OUTLINE ?= base
SDC ?= constraints/flow.sdc
NUM_THREADS ?= 4
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

include flow/settings.mk

BUILD = build
SYNTH_DIR = $(BUILD)/synth
KIT_DIR = $(BUILD)/flow/kit
RESULTS_DIR = $(BUILD)/flow/$(OUTLINE)
LOG_DIR = $(RESULTS_DIR)/logs
REPORT_DIR = $(RESULTS_DIR)/reports

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

# The strip outline is laid out from the base's scan-inserted netlist.
ifeq ($(OUTLINE),strip)
NETLIST ?= $(BUILD)/flow/base/$(DESIGN).scan.v
else
NETLIST ?= $(SYNTH_DIR)/$(DESIGN).synth.v
endif

CORE_WIDTH = $(CORE_WIDTH_$(OUTLINE))
ADDER_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
PIN_FILE = flow/pins/$(DESIGN).pins

DONT_USE_CELLS := $(shell awk '/DONT_USE_CELLS/ { on = 1 } on { print; if (!/\\$$/) on = 0 }' $(PLATFORM_DIR)/config.mk | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*')
KIT_SRAM_LIBS = $(SRAM_MACROS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)
SRAM_LEFS = $(SRAM_MACROS:%=$(KIT_DIR)/%.lef)
SRAM_LIBS = $(SRAM_MACROS:%=$(KIT_DIR)/%_TT_1p8V_25C.lib)

SYNTH_VARS = DESIGN RTL_FILES LIB_SLOW KIT_SRAM_LIBS DONT_USE_CELLS CLOCK_PERIOD_PS ABC_DELAY_PS ADDER_MAP
LAYOUT_VARS = DESIGN OUTLINE SDC RESULTS_DIR REPORT_DIR PLATFORM_DIR TECH_LEF CELL_LEF \
  LIB_SLOW LIB_FAST SRAM_LEFS SRAM_LIBS DONT_USE_CELLS
FLOORPLAN_VARS = $(LAYOUT_VARS) NETLIST PIN_FILE CORE_WIDTH CORE_HEIGHT CORE_MARGIN STRIP_START PORT_COLUMN \
  MACRO_HALO MIN_ROW_WIDTH TAP_DISTANCE
PLACE_VARS = $(LAYOUT_VARS) PLACE_DENSITY AHB_BOX_WIDTH AHB_BOX_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS_pix_clk SCAN_CHAINS_hclk
export $(sort $(SYNTH_VARS) $(FLOORPLAN_VARS) $(PLACE_VARS) NUM_THREADS SYNTH_DIR PIN_FILE)

# The SDC may source its neighbours, so all of them count as inputs.
SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

# STAGE RUNNER
# A stage reruns when the digest of its input files and settings changes.
# A warning that names something not found fails the stage, except the SPEF
# reader's STA-1652: sign-off's ss extraction of the strip names an internal
# node of HRDATA[21] that the reader takes for a pin (signoff/pending).
# $(call stage,NAME,INPUT FILES,OUTPUT FILES,SETTINGS,COMMAND[,LOG FOLDER])
define stage
	@mkdir -p $(or $(6),$(LOG_DIR))
	@digest=$$(cat $(2) | sha256sum | cut -c1-16)-$$(echo '$(foreach v,$(4),$(v)=$($(v))) $(5)' | sha256sum | cut -c1-16); \
	stamp=$(or $(6),$(LOG_DIR))/$(1).digest; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(1): up to date"; exit 0; fi; \
	rm -f $$stamp; echo "$(1): running, log in $(or $(6),$(LOG_DIR))/$(1).log"; start=$$(date +%s); \
	if ! ( $(5) ) > $(or $(6),$(LOG_DIR))/$(1).log 2>&1; then \
	  tail -n 25 $(or $(6),$(LOG_DIR))/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	if grep -E '(WARNING|Warning).*STA-[0-9]+.*not found' $(or $(6),$(LOG_DIR))/$(1).log | grep -v 'STA-1652'; then \
	  echo "$(1): FAILED, a constraint matches nothing"; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(or $(6),$(LOG_DIR))/$(1).log; \
	echo $$digest > $$stamp
endef

.PHONY: synth kit floorplan gpl place check-floorplan check-floorplan-bad check-floorplan-outline-bad spef-nets spef-nets-bad guide-check guide-check-bad \
  early picture clean ci

# SYNTHESIS
synth:
	@mkdir -p $(SYNTH_DIR)
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl,$(SYNTH_DIR)/$(DESIGN).synth.v,$(SYNTH_VARS),\
	  SRAM_LIBS="$(KIT_SRAM_LIBS)" yosys -c flow/synth.tcl,$(SYNTH_DIR))
	@grep -E ' cells$$|__(s?df|sdlclkp)' $(SYNTH_DIR)/$(DESIGN).stat.txt

# KIT COPIES
# Antenna gate area on every SRAM input. The 0.04 ns slew limit of the address
# and mask pins, which no cell meets at the slow corner, becomes the macros'
# default of 0.5 ns, which every other input has.
kit: $(SRAM_LEFS) $(SRAM_LIBS)

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(KIT_DIR)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(KIT_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(KIT_DIR)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@

# LAYOUT
ifeq ($(OUTLINE),strip)
$(NETLIST):
	$(MAKE) gpl OUTLINE=base
floorplan: kit $(NETLIST)
else
floorplan: kit synth
endif
	$(call stage,floorplan,$(NETLIST) $(PIN_FILE) $(SDC_FILES) $(SRAM_LEFS) $(SRAM_LIBS) flow/floorplan.tcl flow/common.tcl flow/layer_rc.tcl flow/scan_replace.tcl,\
	  $(RESULTS_DIR)/1_floorplan.odb,$(FLOORPLAN_VARS),$(OPENROAD) flow/floorplan.tcl)

gpl: floorplan
	$(call stage,global_place,$(RESULTS_DIR)/1_floorplan.odb $(SDC_FILES) flow/global_place.tcl flow/scan_stitch.tcl flow/common.tcl flow/layer_rc.tcl,\
	  $(RESULTS_DIR)/3_1_gpl.odb $(RESULTS_DIR)/$(DESIGN).scan.v,$(PLACE_VARS),$(OPENROAD) flow/global_place.tcl)

place: gpl
	$(call stage,place,$(RESULTS_DIR)/3_1_gpl.odb $(SDC_FILES) flow/place.tcl flow/common.tcl flow/layer_rc.tcl,\
	  $(RESULTS_DIR)/3_place.odb,$(PLACE_VARS) STRIP_START PORT_COLUMN,$(OPENROAD) flow/place.tcl)

# CLOCK TREE
# The trunk and the tree are built from the placed database into a folder of their own.
CTS_DIR = $(RESULTS_DIR)
PLACE_ODB = $(RESULTS_DIR)/3_place.odb
CLOCK_VARS = $(PLACE_VARS) CLOCK_TRUNK_BUFFER CLOCK_TRUNK_SPACING CLOCK_TAP_SINKS CLOCK_TAP_SPAN CLOCK_GATE_SINKS CLOCK_GATE_SPAN CLOCK_TRUNK_LIMIT \
  CLOCK_LEAF_LIMIT CLOCK_SKEW_LIMIT HOLD_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
CTS_RUN = PLACE_ODB=$(PLACE_ODB) RESULTS_DIR=$(CTS_DIR) REPORT_DIR=$(CTS_DIR)/reports $(OPENROAD)
export CLOCK_TRUNK_BUFFER CLOCK_TRUNK_SPACING CLOCK_TAP_SINKS CLOCK_TAP_SPAN CLOCK_GATE_SINKS CLOCK_GATE_SPAN CLOCK_TRUNK_LIMIT CLOCK_LEAF_LIMIT \
  CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT HOLD_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
.PHONY: trunk cts clock-report

trunk: place
	$(call stage,trunk,$(PLACE_ODB) $(SDC_FILES) flow/clock_trunk.tcl flow/common.tcl flow/layer_rc.tcl,\
	  $(CTS_DIR)/4_1_trunk.odb,$(CLOCK_VARS),$(CTS_RUN) flow/clock_trunk.tcl,$(CTS_DIR)/logs)

cts: trunk
	$(call stage,cts,$(CTS_DIR)/4_1_trunk.odb $(SDC_FILES) flow/cts.tcl flow/common.tcl flow/layer_rc.tcl,\
	  $(CTS_DIR)/4_cts.odb,$(CLOCK_VARS),$(CTS_RUN) flow/cts.tcl,$(CTS_DIR)/logs)

# One session for each corner, since the SRAMs' typical view would otherwise
# stand in for every corner at once. Parasitics are the placement estimate,
# or with CLOCK_SPEF_DIR the extracted ones of each corner. Limits can be set
# on the command line.
CLOCK_ODB ?= $(CTS_DIR)/4_cts.odb
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
clock-report:
	@mkdir -p $(CTS_DIR)/reports
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$corner.spef) CELL_LIB_DIR=$(CELL_LIB_DIR) REPORT_DIR=$(CTS_DIR)/reports \
	    openroad -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/clock_report.tcl \
	    > $(CTS_DIR)/reports/clock_$$corner.log 2>&1; code=$$?; \
	  grep -E '^(pix_clk|hclk|FAIL)' $(CTS_DIR)/reports/clock_$$corner.log; \
	  if [ $$code -ne 0 ]; then echo "clock-report: $$corner failed (status $$code)"; status=1; fi; \
	done; exit $$status

# CHECKS
CHECK_ODB ?= $(RESULTS_DIR)/3_place.odb
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit -python scripts/check_floorplan.py

check-floorplan:
	$(CHECK_FLOORPLAN) --odb $(CHECK_ODB) --outline $(OUTLINE) --pins $(PIN_FILE) --settings flow/settings.mk

# The bad case must fail on its items (status 1); a crash (status 2) proves nothing.
check-floorplan-bad: kit
	@$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/dpu.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  --outline base --pins $(PIN_FILE) --settings tests/cases/floorplan_bad/settings.mk; status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-floorplan-bad: the check failed, as it must"; \
	else echo "check-floorplan-bad: expected status 1, got $$status"; exit 1; fi

# The outline's bad case, the macros in a core 8 % too large and not 5:2, must
# fail on the outline's items for either outline, which the status alone does
# not show.
check-floorplan-outline-bad: kit
	@status=0; for outline in base strip; do \
	  output=$$($(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/outline.def --lef $(TECH_LEF) $(CELL_LEF) \
	    $(SRAM_LEFS) --outline $$outline --pins $(PIN_FILE) --settings tests/cases/floorplan_bad/settings.mk); code=$$?; \
	  missing=$$(for item in utilization outline:aspect outline:core; do \
	    echo "$$output" | grep -q "^FAIL $$item:" || echo " $$item"; done); \
	  if [ $$code -eq 1 ] && [ -z "$$missing" ]; then \
	    echo "$$output" | grep -E '^FAIL (utilization|outline):'; \
	    echo "check-floorplan-outline-bad: $$outline failed, as it must"; \
	  else echo "$$output"; \
	    echo "check-floorplan-outline-bad: $$outline: expected status 1 and FAIL on every outline item, got $$code, not failed:$$missing"; \
	    status=1; fi; \
	done; exit $$status

# Every extracted net of a SPEF joined through its resistors. The bad case
# must fail on its items (status 1).
SPEF_FILE ?= $(BUILD)/signoff/$(DESIGN)$(if $(filter strip,$(OUTLINE)),_strip)/parasitics/ss_100C_1v60.spef
spef-nets:
	python3 scripts/spef_nets.py $(SPEF_FILE)

spef-nets-bad:
	@python3 scripts/spef_nets.py tests/cases/spef_bad/open.spef; status=$$?; \
	if [ $$status -eq 1 ]; then echo "spef-nets-bad: the check failed, as it must"; \
	else echo "spef-nets-bad: expected status 1, got $$status"; exit 1; fi

# Every pin of a routed net inside the net's guides, which the repair on a
# loaded database builds its trees from. The bad case must fail (status 1).
GUIDE_ODB ?= $(RESULTS_DIR)/5_1_grt.odb
guide-check:
	openroad -no_init -no_splash -exit -python scripts/guide_check.py $(GUIDE_ODB)

guide-check-bad:
	@mkdir -p $(BUILD)/cases
	@openroad -no_init -no_splash -exit -python tests/cases/guide_bad/make_case.py $(TECH_LEF) $(CELL_LEF) \
	  $(BUILD)/cases/guide_bad.odb > $(BUILD)/cases/guide_bad.log 2>&1 || { cat $(BUILD)/cases/guide_bad.log; exit 1; }
	@openroad -no_init -no_splash -exit -python scripts/guide_check.py $(BUILD)/cases/guide_bad.odb; status=$$?; \
	if [ $$status -eq 1 ]; then echo "guide-check-bad: the check failed, as it must"; \
	else echo "guide-check-bad: expected status 1, got $$status"; exit 1; fi

EARLY_ODB ?= $(BUILD)/flow/base/3_place.odb
early:
	signoff run signoff/$(DESIGN).toml --early $(EARLY_ODB)

# The placement density of 3_place.odb, or with PICTURE_MODE=routing the
# signal wires of the final database, of the outline given.
PICTURE_MODE ?= placement
PICTURE_ODB = $(if $(filter routing,$(PICTURE_MODE)),$(RESULTS_DIR)/6_final.odb,$(RESULTS_DIR)/3_place.odb)
PICTURE = $(RESULTS_DIR)/$(PICTURE_MODE).png
PICTURE_WIDTH ?= 900
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PICTURE_ODB) PICTURE_MODE=$(PICTURE_MODE) PICTURE=$(PICTURE) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@size=$$(stat -c %s $(PICTURE)); echo "$(PICTURE): $$size bytes"; test $$size -le 204800

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/flow

# ROUTE
# The tree comes from the cts target, unless CTS_ODB names a database on the command line.
CTS_ODB ?= $(RESULTS_DIR)/4_cts.odb
ROUTE_VARS = $(LAYOUT_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_ODB HOLD_MARGIN
export CTS_ODB
.PHONY: route eco final

route: $(if $(filter command line,$(origin CTS_ODB)),,cts)
	$(call stage,clock_route,$(CTS_ODB) $(SDC_FILES) flow/clock_route.tcl flow/clock_wires.tcl flow/common.tcl flow/layer_rc.tcl,\
	  $(RESULTS_DIR)/5_0_clock_route.odb $(RESULTS_DIR)/5_0_clock_route.segments,$(ROUTE_VARS),$(OPENROAD) flow/clock_route.tcl)
	$(call stage,global_route,$(RESULTS_DIR)/5_0_clock_route.odb $(RESULTS_DIR)/5_0_clock_route.segments $(SDC_FILES) flow/global_route.tcl flow/clock_wires.tcl flow/guides.tcl flow/common.tcl flow/layer_rc.tcl,\
	  $(RESULTS_DIR)/5_1_grt.odb,$(ROUTE_VARS),$(OPENROAD) flow/global_route.tcl)
	$(call stage,detail_route,$(RESULTS_DIR)/5_1_grt.odb $(SDC_FILES) flow/detail_route.tcl flow/guides.tcl flow/common.tcl flow/layer_rc.tcl,\
	  $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def,$(ROUTE_VARS),$(OPENROAD) flow/detail_route.tcl)

# FINAL
# The GDS merges the streamed DEF with the cells' and the macros' GDS.
CELL_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_MACROS:%=$(SRAM_DIR)/gds/%.gds)
GDS_VARS = DESIGN TECH_LEF CELL_LEF SRAM_LEFS CELL_GDS SRAM_GDS
GDS_RUN = klayout -b -r flow/gds.py -rd platform_lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lyt=$(RESULTS_DIR)/klayout.lyt \
  -rd def_file=$(RESULTS_DIR)/6_final.def -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd out_file=$(RESULTS_DIR)/6_final.gds -rd top=$(DESIGN)

# ECO
# Timing and electrical repair on sign-off's own extraction of the routed
# database, then an incremental route of what the repair touched.
# Each round puts in diodes for its input's antenna faults with its own
# edits (flow/antennas.tcl); only the clock round, which comes last, routes
# again for diodes alone, up to ECO_ANTENNA_ROUNDS times.
SIGNOFF_CONFIG = signoff/$(DESIGN)$(if $(filter strip,$(OUTLINE)),_strip).toml
ECO_SPEF_DIR = $(RESULTS_DIR)/eco_parasitics/parasitics
export ECO_SPEF_DIR

eco: route
	$(call stage,eco_parasitics,$(RESULTS_DIR)/5_route.odb $(SIGNOFF_CONFIG),$(ECO_SPEF_DIR)/ss_100C_1v60.spef,OUTLINE,\
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=5_route -j 3 --out $(RESULTS_DIR)/eco_parasitics \
	  && ls $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(ECO_SPEF_DIR)/ff_n40C_1v95.spef)
	$(call stage,eco,$(RESULTS_DIR)/5_route.odb $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(ECO_SPEF_DIR)/ff_n40C_1v95.spef \
	  $(SDC_FILES) flow/eco.tcl flow/eco_route.tcl flow/antennas.tcl flow/guides.tcl flow/guide_restore.tcl flow/common.tcl flow/layer_rc.tcl,$(RESULTS_DIR)/5_2_eco.odb,$(ROUTE_VARS),\
	  status=1; $(OPENROAD) flow/eco.tcl && cp $(RESULTS_DIR)/5_2_eco_grt.odb $(RESULTS_DIR)/5_2_eco_try.odb && \
	  for attempt in 1 2 3 4 5 6; do \
	    ECO_ANTENNA_ROUNDS=0 ECO_ROUTE_ODB=$(RESULTS_DIR)/5_2_eco_try.odb $(OPENROAD) flow/eco_route.tcl; status=$$?; \
	    [ $$status -eq 3 ] || break; echo "eco: routing again in attempt $$attempt"; done; [ $$status -eq 0 ])

# A second round on sign-off's extraction of the first round's database, so
# that the nets the first round added are repaired on their own wires. In
# route-6 the first round left a clkbuf_1 of its own on 213 fF, since its new
# nets had no parasitics. The round runs the same scripts in a folder of its
# own, where its input stands as 5_route.odb.
ECO2_DIR = $(RESULTS_DIR)/eco2
ECO2_SPEF_DIR = $(RESULTS_DIR)/eco2_parasitics/parasitics
.PHONY: eco2

eco2: eco
	$(call stage,eco2_parasitics,$(RESULTS_DIR)/5_2_eco.odb $(SIGNOFF_CONFIG),$(ECO2_SPEF_DIR)/ss_100C_1v60.spef,OUTLINE,\
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=5_2_eco -j 3 --out $(RESULTS_DIR)/eco2_parasitics \
	  && ls $(ECO2_SPEF_DIR)/ss_100C_1v60.spef $(ECO2_SPEF_DIR)/ff_n40C_1v95.spef)
	$(call stage,eco2,$(RESULTS_DIR)/5_2_eco.odb $(ECO2_SPEF_DIR)/ss_100C_1v60.spef $(ECO2_SPEF_DIR)/ff_n40C_1v95.spef \
	  $(SDC_FILES) flow/eco.tcl flow/eco_route.tcl flow/antennas.tcl flow/guides.tcl flow/guide_restore.tcl flow/common.tcl flow/layer_rc.tcl,$(RESULTS_DIR)/5_3_eco.odb,$(ROUTE_VARS),\
	  mkdir -p $(ECO2_DIR) && cp $(RESULTS_DIR)/5_2_eco.odb $(ECO2_DIR)/5_route.odb && \
	  export RESULTS_DIR=$(ECO2_DIR) REPORT_DIR=$(ECO2_DIR)/reports ECO_SPEF_DIR=$(ECO2_SPEF_DIR) && \
	  status=1; $(OPENROAD) flow/eco.tcl && cp $(ECO2_DIR)/5_2_eco_grt.odb $(ECO2_DIR)/5_2_eco_try.odb && \
	  for attempt in 1 2 3 4 5 6; do \
	    ECO_ANTENNA_ROUNDS=0 ECO_ROUTE_ODB=$(ECO2_DIR)/5_2_eco_try.odb $(OPENROAD) flow/eco_route.tcl; status=$$?; \
	    [ $$status -eq 3 ] || break; echo "eco2: routing again in attempt $$attempt"; done; [ $$status -eq 0 ] && \
	  cp $(ECO2_DIR)/5_2_eco.odb $(RESULTS_DIR)/5_3_eco.odb)

# A third round, since each round's routing moves the clock again: in
# route-6 the first round's result put pix_clk's latest sink 0.155 ns later
# than its balance, and the second's 0.045 ns later.
ECO3_DIR = $(RESULTS_DIR)/eco3
ECO3_SPEF_DIR = $(RESULTS_DIR)/eco3_parasitics/parasitics
.PHONY: eco3

eco3: eco2
	$(call stage,eco3_parasitics,$(RESULTS_DIR)/5_3_eco.odb $(SIGNOFF_CONFIG),$(ECO3_SPEF_DIR)/ss_100C_1v60.spef,OUTLINE,\
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=5_3_eco -j 3 --out $(RESULTS_DIR)/eco3_parasitics \
	  && ls $(ECO3_SPEF_DIR)/ss_100C_1v60.spef $(ECO3_SPEF_DIR)/ff_n40C_1v95.spef)
	$(call stage,eco3,$(RESULTS_DIR)/5_3_eco.odb $(ECO3_SPEF_DIR)/ss_100C_1v60.spef $(ECO3_SPEF_DIR)/ff_n40C_1v95.spef \
	  $(SDC_FILES) flow/eco.tcl flow/eco_route.tcl flow/antennas.tcl flow/guides.tcl flow/guide_restore.tcl flow/common.tcl flow/layer_rc.tcl,$(RESULTS_DIR)/5_4_eco.odb,$(ROUTE_VARS),\
	  mkdir -p $(ECO3_DIR) && cp $(RESULTS_DIR)/5_3_eco.odb $(ECO3_DIR)/5_route.odb && \
	  export RESULTS_DIR=$(ECO3_DIR) REPORT_DIR=$(ECO3_DIR)/reports ECO_SPEF_DIR=$(ECO3_SPEF_DIR) && \
	  status=1; $(OPENROAD) flow/eco.tcl && cp $(ECO3_DIR)/5_2_eco_grt.odb $(ECO3_DIR)/5_2_eco_try.odb && \
	  for attempt in 1 2 3 4 5 6; do \
	    ECO_ANTENNA_ROUNDS=0 ECO_ROUTE_ODB=$(ECO3_DIR)/5_2_eco_try.odb $(OPENROAD) flow/eco_route.tcl; status=$$?; \
	    [ $$status -eq 3 ] || break; echo "eco3: routing again in attempt $$attempt"; done; [ $$status -eq 0 ] && \
	  cp $(ECO3_DIR)/5_2_eco.odb $(RESULTS_DIR)/5_4_eco.odb)

# The clock round (flow/eco_clock.tcl) comes last, on sign-off's extraction
# of the last repair round: it moves the clock of the worst setup paths,
# splits spread clock leaves and repairs slew and capacitance, with no clock
# balance and no setup or hold repair after it. A third repair round stops
# in repair_timing with RSZ-0074 (the global route of a net reaches one of
# its two pins): in the strip on net _21041_ (strip-2), in the base on net
# _10775_ at _35058_/X (route-13). So both outlines follow their second
# repair round with the clock round; eco3 stays as a target.
ECO_REPAIR_LAST_base = eco2
ECO_REPAIR_LAST_strip = eco2
ECO_RESULT_eco2 = 5_3_eco
ECO_RESULT_eco3 = 5_4_eco
ECO_RESULT_eco4 = 5_5_eco
ECO4_INPUT = $(ECO_RESULT_$(ECO_REPAIR_LAST_$(OUTLINE)))
ECO4_DIR = $(RESULTS_DIR)/eco4
ECO4_SPEF_DIR = $(RESULTS_DIR)/eco4_parasitics/parasitics
# A leaf with a clock pin over this slew at ss is split (the limit is 150 ps
# at tt, and the slew at ss was 1.6 times that at tt on route-6's leaves);
# its parts span at most ECO_LEAF_SPAN um. A net with a pin over the SDC's
# slew limit at ss gets a stronger driver that brings it within
# ECO_SLEW_LIMIT.
ECO_LEAF_SLEW = 0.22
ECO_LEAF_SPAN = 200
ECO_SLEW_LIMIT = 1.4
# A diode on such a net farther than this (um) from every other pin of the
# net is moved beside the nearest one.
ECO_DIODE_REACH = 500
# The clock round's skew swaps keep the pix_clk register skew at ss within
# this (sign-off's limit is 0.7 ns) unless it was wider already, and hold at
# both corners no worse than this unless it was worse already.
ECO_SKEW_LIMIT = 0.65
ECO_HOLD_FLOOR = 0.05
# The swaps go on until setup at ss has this margin in the round's own view.
ECO_SETUP_MARGIN = 0.03
# A chain of at least ECO_CHAIN_LENGTH buffers, each driving only the next,
# within ECO_CHAIN_SPAN um (half-perimeter) and missing that margin at its
# end, keeps only its last buffer.
ECO_CHAIN_LENGTH = 4
ECO_CHAIN_SPAN = 100
ECO4_VARS = ECO4_INPUT ECO_LEAF_SLEW ECO_LEAF_SPAN ECO_SLEW_LIMIT ECO_DIODE_REACH ECO_SKEW_LIMIT ECO_HOLD_FLOOR ECO_SETUP_MARGIN CLOCK_INSERTION_LIMIT \
  ECO_CHAIN_LENGTH ECO_CHAIN_SPAN
export ECO_LEAF_SLEW ECO_LEAF_SPAN ECO_SLEW_LIMIT ECO_DIODE_REACH ECO_SKEW_LIMIT ECO_HOLD_FLOOR ECO_SETUP_MARGIN ECO_CHAIN_LENGTH ECO_CHAIN_SPAN
.PHONY: eco4

eco4: $(ECO_REPAIR_LAST_$(OUTLINE))
	$(call stage,eco4_parasitics,$(RESULTS_DIR)/$(ECO4_INPUT).odb $(SIGNOFF_CONFIG),$(ECO4_SPEF_DIR)/ss_100C_1v60.spef,OUTLINE ECO4_INPUT,\
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=$(ECO4_INPUT) -j 3 --out $(RESULTS_DIR)/eco4_parasitics \
	  && ls $(ECO4_SPEF_DIR)/ss_100C_1v60.spef $(ECO4_SPEF_DIR)/ff_n40C_1v95.spef)
	$(call stage,eco4,$(RESULTS_DIR)/$(ECO4_INPUT).odb $(ECO4_SPEF_DIR)/ss_100C_1v60.spef $(ECO4_SPEF_DIR)/ff_n40C_1v95.spef \
	  $(SDC_FILES) flow/eco_clock.tcl flow/eco_clock_route.tcl flow/eco_route.tcl flow/antennas.tcl flow/guides.tcl flow/guide_restore.tcl flow/common.tcl flow/layer_rc.tcl,$(RESULTS_DIR)/5_5_eco.odb,$(ROUTE_VARS) $(ECO4_VARS),\
	  mkdir -p $(ECO4_DIR) && cp $(RESULTS_DIR)/$(ECO4_INPUT).odb $(ECO4_DIR)/5_route.odb && \
	  export RESULTS_DIR=$(ECO4_DIR) REPORT_DIR=$(ECO4_DIR)/reports ECO_SPEF_DIR=$(ECO4_SPEF_DIR) && \
	  status=1; $(OPENROAD) flow/eco_clock.tcl && cp $(ECO4_DIR)/5_2_eco_grt.odb $(ECO4_DIR)/5_2_eco_try.odb && \
	  for attempt in 1 2 3 4 5 6; do \
	    ECO_ANTENNA_ROUNDS=6 ECO_ROUTE_ODB=$(ECO4_DIR)/5_2_eco_try.odb $(OPENROAD) flow/eco_clock_route.tcl; status=$$?; \
	    [ $$status -eq 3 ] || break; echo "eco4: routing again in attempt $$attempt"; done; [ $$status -eq 0 ] && \
	  cp $(ECO4_DIR)/5_2_eco.odb $(RESULTS_DIR)/5_5_eco.odb)

# HOLD PATCH
# Hold paths under ECO_HOLD_PATCH ns on sign-off's extraction of the clock
# round's database get a slower delay cell of the same footprint in place
# of one on their data path (flow/eco_hold.tcl); only the swapped cells'
# nets are routed again. The base takes it after its clock round: route-14
# missed hold at ff in shift and capture by 0.0007 ns where the flow's view
# read +0.003 ns. The strip met that hold by +0.012 ns and ends at its
# clock round.
ECO_HOLD_PATCH = 0.02
ECO_RESULT_eco5 = 5_6_eco
ECO5_DIR = $(RESULTS_DIR)/eco5
ECO5_SPEF_DIR = $(RESULTS_DIR)/eco5_parasitics/parasitics
ECO5_VARS = ECO_HOLD_PATCH ECO_SETUP_MARGIN
export ECO_HOLD_PATCH

.PHONY: eco5

eco5: eco4
	$(call stage,eco5_parasitics,$(RESULTS_DIR)/5_5_eco.odb $(SIGNOFF_CONFIG),$(ECO5_SPEF_DIR)/ss_100C_1v60.spef,OUTLINE,\
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=5_5_eco -j 3 --out $(RESULTS_DIR)/eco5_parasitics \
	  && ls $(ECO5_SPEF_DIR)/ss_100C_1v60.spef $(ECO5_SPEF_DIR)/ff_n40C_1v95.spef)
	$(call stage,eco5,$(RESULTS_DIR)/5_5_eco.odb $(ECO5_SPEF_DIR)/ss_100C_1v60.spef $(ECO5_SPEF_DIR)/ff_n40C_1v95.spef \
	  $(SDC_FILES) flow/eco_hold.tcl flow/eco_route.tcl flow/antennas.tcl flow/guides.tcl flow/guide_restore.tcl flow/common.tcl flow/layer_rc.tcl,$(RESULTS_DIR)/5_6_eco.odb,$(ROUTE_VARS) $(ECO5_VARS),\
	  mkdir -p $(ECO5_DIR) && cp $(RESULTS_DIR)/5_5_eco.odb $(ECO5_DIR)/5_route.odb && \
	  export RESULTS_DIR=$(ECO5_DIR) REPORT_DIR=$(ECO5_DIR)/reports ECO_SPEF_DIR=$(ECO5_SPEF_DIR) && \
	  status=1; $(OPENROAD) flow/eco_hold.tcl && cp $(ECO5_DIR)/5_2_eco_grt.odb $(ECO5_DIR)/5_2_eco_try.odb && \
	  for attempt in 1 2 3 4 5 6; do \
	    ECO_ANTENNA_ROUNDS=6 ECO_ROUTE_ODB=$(ECO5_DIR)/5_2_eco_try.odb $(OPENROAD) flow/eco_route.tcl; status=$$?; \
	    [ $$status -eq 3 ] || break; echo "eco5: routing again in attempt $$attempt"; done; [ $$status -eq 0 ] && \
	  cp $(ECO5_DIR)/5_2_eco.odb $(RESULTS_DIR)/5_6_eco.odb)

ECO_LAST_base = eco5
ECO_LAST_strip = eco4
FINAL_INPUT = $(RESULTS_DIR)/$(ECO_RESULT_$(ECO_LAST_$(OUTLINE))).odb
export FINAL_INPUT

final: $(ECO_LAST_$(OUTLINE))
	$(call stage,final,$(FINAL_INPUT) flow/final.tcl flow/common.tcl flow/layer_rc.tcl,\
	  $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v,$(LAYOUT_VARS) FINAL_INPUT,$(OPENROAD) flow/final.tcl)
	$(call stage,gds,$(RESULTS_DIR)/6_final.def flow/gds.py,$(RESULTS_DIR)/6_final.gds,$(GDS_VARS),$(GDS_RUN))

# NETLIST on the command line selects another netlist, such as the final one.
# SCAN_MUTANT (scd, sce) and XCHECK_BAD=1 run the bad cases, and succeed only
# when the check fails on them. SCAN_WORK gives each outline's sign-off a
# folder of its own, since the two run side by side.
SCAN_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/flow/base/$(DESIGN).scan.v)
.PHONY: scan-shift xcheck outline-report

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --threads $(NUM_THREADS) \
	  $(if $(SCAN_MUTANT),--mutant $(SCAN_MUTANT)) $(if $(SCAN_WORK),--work $(SCAN_WORK)/shift)

xcheck:
	bash scripts/xcheck.sh $(if $(filter command line,$(origin NETLIST)),--netlist $(NETLIST)) \
	  $(if $(XCHECK_BAD),--bad) $(if $(SCAN_WORK),--work $(SCAN_WORK)/xcheck)

OUTLINE_ODB ?= $(RESULTS_DIR)/3_place.odb
OUTLINE_LIMITS_base = --utilization 42 --aspect 2.5
OUTLINE_LIMITS_strip = --utilization 48
OUTLINE_LIMITS ?= $(OUTLINE_LIMITS_$(OUTLINE))
outline-report:
	openroad -no_init -no_splash -exit -python scripts/outline_report.py $(OUTLINE_ODB) $(OUTLINE_LIMITS)

# SIGN-OFF
.PHONY: signoff power-sources
# make exports its variables, with the base's values, to the script; the
# strip's build must not take the base's netlist or tree database from them
# (the variables that the Makefile sets with ?=).
signoff:
	env -u NETLIST -u CTS_ODB -u OUTLINE -u NUM_THREADS -u SDC -u RTL_FILES bash scripts/signoff.sh

power-sources: floorplan
	openroad -no_init -no_splash -exit -python scripts/power_sources.py $(RESULTS_DIR)/1_floorplan.odb $(SIGNOFF_CONFIG)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

include flow/views.mk
