# own target scripts
TARGETS_OUT = $(JMX_ROOT)/build/targets
TARGETS = $(JMX_ROOT)/scripts/targets

# final views of both levels
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PART_ODB ?= $(PART_RESULTS)/6_final.odb
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
PART_NETLIST ?= $(PART_RESULTS)/6_final.v
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
PART_SPEF ?= $(PART_RESULTS)/6_final.spef
PUBLISHED_LATENCY ?= $(TARGETS)/published_latency.txt

FLAT_VIEWS = FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) \
  TOP_SPEF=$(TOP_SPEF) PART_SPEF=$(PART_SPEF)
STA = sta -no_init -no_splash -threads 1 -exit
OPENROAD = openroad -no_init -no_splash -threads 1 -exit
LEVELS = TOP_ODB=$(TOP_ODB) PART_ODB=$(PART_ODB)

.PHONY: targets targets-flat targets-clock targets-latency targets-hold targets-slvt targets-idle targets-layout
.PHONY: targets-shift-clocks targets-shift-clocks-part targets-shift-clocks-top shift-clocks-early
.PHONY: targets-fails

targets: targets-flat targets-clock targets-latency targets-hold targets-slvt targets-idle targets-layout \
  targets-shift-clocks

# flat setup and hold, each mode at each corner
FLAT_RUNS = func-slow func-fast shift-slow shift-fast
targets-flat: $(addprefix targets-flat-,$(FLAT_RUNS))

targets-flat-%:
	$(FLAT_VIEWS) SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  $(TARGETS)/run.sh $(TARGETS_OUT)/flat_$*.log $(STA) $(TARGETS)/flat_timing.tcl

# insertion delay and skew at every sink
targets-clock: targets-clock-slow targets-clock-fast

targets-clock-%:
	$(FLAT_VIEWS) SIGNOFF_MODE=func CORNER=$* \
	  $(TARGETS)/run.sh $(TARGETS_OUT)/clock_$*.log $(STA) $(TARGETS)/clock_tree.tcl

# published latency in every placement
targets-latency: targets-latency-slow targets-latency-fast

targets-latency-%:
	$(FLAT_VIEWS) SIGNOFF_MODE=func CORNER=$* PUBLISHED_LATENCY=$(PUBLISHED_LATENCY) \
	  $(TARGETS)/run.sh $(TARGETS_OUT)/latency_$*.log $(STA) $(TARGETS)/published_latency.tcl

targets-hold:
	$(LEVELS) $(TARGETS)/run.sh $(TARGETS_OUT)/hold_buffers.log $(OPENROAD) $(TARGETS)/hold_buffers.tcl

targets-slvt:
	$(LEVELS) $(TARGETS)/run.sh $(TARGETS_OUT)/slvt_share.log $(OPENROAD) $(TARGETS)/slvt_share.tcl

# cells that drive nothing, at both levels
targets-idle:
	$(LEVELS) $(TARGETS)/run.sh $(TARGETS_OUT)/idle_cells.log $(OPENROAD) $(TARGETS)/idle_cells.tcl

# registers without a clock in shift, each level alone with its own
# constraints, from a database in openroad or from a netlist in sta
PART_PLACED ?= $(PART_RESULTS)/3_3_place_gp.odb
shift_clocks = FLOW_HOME=$(FLOW_HOME) SHIFT_LEVEL=$(1) SHIFT_DESIGN=$(2) PART_LIB=$(PART_ABSTRACT)/jmx_part_slow.lib \
  $(TARGETS)/run.sh $(TARGETS_OUT)/shift_clocks_$(1)_$(basename $(notdir $(2))).log \
  $(if $(filter %.odb,$(2)),$(OPENROAD),$(STA)) $(TARGETS)/shift_clocks.tcl

targets-shift-clocks: targets-shift-clocks-part targets-shift-clocks-top

targets-shift-clocks-part:
	$(call shift_clocks,part,$(PART_ODB))

targets-shift-clocks-top:
	$(call shift_clocks,top,$(TOP_ODB))

# the same on the globally placed partition and the synthesized top, and
# seen to fail with the case on the scan_en port
shift-clocks-early: jmx_part-gpl jmx_top-synth
	$(call shift_clocks,part,$(PART_PLACED))
	$(call shift_clocks,top,$(TOP_RESULTS)/1_2_yosys.v)
	FLOW_HOME=$(FLOW_HOME) $(JMX_ROOT)/tests/cases/shift_case_on_port.sh $(PART_PLACED)

# utilization, pin edges and the M6 reservation
targets-layout:
	$(LEVELS) PART_CONFIG=$(PART_CONFIG) \
	  $(TARGETS)/run.sh $(TARGETS_OUT)/layout_rules.log $(OPENROAD) $(TARGETS)/layout_rules.tcl

# every target script seen to fail on a bad input
targets-fails:
	$(FLAT_VIEWS) $(JMX_ROOT)/tests/cases/flat_case_on_port.sh
	$(FLAT_VIEWS) $(JMX_ROOT)/tests/cases/flat_without_spef.sh
	$(FLAT_VIEWS) $(JMX_ROOT)/tests/cases/latency_bad_figure.sh
	$(FLAT_VIEWS) $(JMX_ROOT)/tests/cases/clock_stopped.sh
	$(LEVELS) $(JMX_ROOT)/tests/cases/cell_shares_bad_levels.sh
	$(JMX_ROOT)/tests/cases/idle_cell_added.sh $(TOP_ODB) $(PART_ODB)
	FLOW_HOME=$(FLOW_HOME) $(JMX_ROOT)/tests/cases/shift_case_on_port.sh $(PART_ODB)
	$(JMX_ROOT)/tests/cases/layout_unrouted.sh
	$(JMX_ROOT)/tests/cases/layout_clock_astray.sh
	$(JMX_ROOT)/tests/cases/utilization_overfilled.sh layout $(TOP_ODB) $(PART_ODB)
