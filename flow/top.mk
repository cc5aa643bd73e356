TOP_WORK = $(JMX_ROOT)/build/jmx_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/jmx_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/jmx_top/base
TOP_CONFIG = $(JMX_ROOT)/flow/jmx_top/config.mk

TOP_ORFS = mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK)

# partition abstract
# The top reads the partition's hand-off views: the LEF and one Liberty a
# corner of the routed partition, with the clock tree inside, so that the
# top's tree can balance each partition clock pin to the registers behind
# it. With TOP_ABSTRACT_FROM=place the views come instead from the placed
# partition, which lets CI synthesize the top without routing the partition.
# With TOP_ABSTRACT_FROM=built they are taken as they stand, without a pass
# through the partition's flow, whose GDS rule merges the partition's GDS
# again on every pass. make signoff builds the top so while the partition's
# sign-off runs, which would otherwise judge a GDS that is replaced under it.
PART_ABSTRACT = $(TOP_WORK)/abstract
TOP_ABSTRACT_FROM ?= views

# Placed abstract, made in a work folder of its own, one session a corner,
# from constraints without driving cells, which would otherwise count the
# clock port's driver into every arc. The placed partition's clock is still
# one unbuffered net, whose 3 ns the views would report as clock insertion
# delay, so its clock tree path is set to 0.
PLACED_ABSTRACT = $(TOP_WORK)/abstract_placed
ABSTRACT_WORK = $(TOP_WORK)/abstract_flow
ABSTRACT_RESULTS = $(ABSTRACT_WORK)/results/asap7/jmx_part/base
ABSTRACT_ORFS = cd $(ABSTRACT_WORK) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(PART_CONFIG) \
    WORK_HOME=$(ABSTRACT_WORK) \
    ABSTRACT_SOURCE=3_place

$(PLACED_ABSTRACT)/jmx_part.lef: $(wildcard $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.sdc)
	mkdir -p $(ABSTRACT_RESULTS) $(PLACED_ABSTRACT)
	cp $(PART_RESULTS)/3_place.odb $(ABSTRACT_RESULTS)/3_place.odb
	grep -v '^set_driving_cell' $(PART_RESULTS)/3_place.sdc > $(ABSTRACT_RESULTS)/3_place.sdc
	$(ABSTRACT_ORFS) CORNERS=slow do-generate_abstract
	$(ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	$(ABSTRACT_ORFS) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  do-generate_abstract
	for corner in slow fast typical; do \
	  awk '/timing_type : (min|max)_clock_tree_path;/ {zero = 2} \
	       zero && /values\(/ {sub(/values\("[^"]*"\)/, "values(\"0.0\")"); zero--} {print}' \
	    $(ABSTRACT_RESULTS)/jmx_part_$$corner.lib > $(PLACED_ABSTRACT)/jmx_part_$$corner.lib; \
	done
	cp $(ABSTRACT_RESULTS)/jmx_part.lef $(PLACED_ABSTRACT)/

ABSTRACT_SOURCE_DIR = $(if $(filter place,$(TOP_ABSTRACT_FROM)),$(PLACED_ABSTRACT),$(PART_VIEWS))

.PHONY: jmx_top-abstract jmx_top-synth jmx_top-floorplan jmx_top-place
.PHONY: jmx_top-final jmx_top-grt jmx_top-report jmx_top-images jmx_top-check
.PHONY: jmx_top-cts jmx_top-clock
.PHONY: jmx_top-check-fails jmx_top-scan-timing jmx_top-eco

jmx_top-abstract: $(if $(filter place,$(TOP_ABSTRACT_FROM)),$(PLACED_ABSTRACT)/jmx_part.lef,$(if $(filter built,$(TOP_ABSTRACT_FROM)),,jmx_part-views))
	mkdir -p $(PART_ABSTRACT)
	for view in jmx_part.lef jmx_part_slow.lib jmx_part_typical.lib jmx_part_fast.lib; do \
	  cmp -s $(ABSTRACT_SOURCE_DIR)/$$view $(PART_ABSTRACT)/$$view || cp $(ABSTRACT_SOURCE_DIR)/$$view $(PART_ABSTRACT)/; \
	done
	for view in jmx_part.gds jmx_part_latency_slow.txt jmx_part_latency_fast.txt; do \
	  if [ -f $(PART_VIEWS)/$$view ]; then \
	    cmp -s $(PART_VIEWS)/$$view $(PART_ABSTRACT)/$$view || cp $(PART_VIEWS)/$$view $(PART_ABSTRACT)/; \
	  fi; \
	done

jmx_top-synth: jmx_top-abstract
	$(TOP_ORFS) synth

jmx_top-floorplan: jmx_top-abstract
	$(TOP_ORFS) floorplan

jmx_top-place: jmx_top-abstract
	$(TOP_ORFS) place

# detailed route and GDS of the whole top
# Placement, the clock tree and routing each keep the thread count of the
# runs on record, because their results change with it. The detailed route
# left the same violations after each of its first ten passes on eight and
# on thirteen threads (top-route-23), and its first two passes took about
# 40% less time on thirteen.
TOP_CLOCK_THREADS ?= 4
TOP_ROUTE_THREADS ?= 13
jmx_top-final: jmx_top-abstract
	$(TOP_ORFS) place
	$(TOP_ORFS) NUM_CORES=$(TOP_CLOCK_THREADS) cts
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) finish

# ECO on the routed top as it stands, in the flow variant eco as for the
# partition, on at most TOP_ECO_THREADS threads
TOP_ECO_THREADS ?= 4
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/jmx_top/eco
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/jmx_top/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/jmx_top/eco
TOP_ECO = $(TOP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_THREADS)
TOP_ECO_RUN = $(TOP_ECO) OPENROAD_CMD='$$(TIME_CMD) openroad -exit -threads $(TOP_ECO_THREADS)' \
  ECO_SOURCE=$(TOP_RESULTS) ECO_SOURCE_DRC=$(TOP_REPORTS)/5_route_drc.rpt \
  RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/eco.tcl

jmx_top-eco:
	$(call run_eco,$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_LOGS),$(TOP_ECO_REPORTS),$(TOP_ECO),$(TOP_ECO_RUN))

# clock tree on the placed top as it stands, without remaking earlier stages
jmx_top-cts:
	$(TOP_ORFS) NUM_CORES=$(TOP_CLOCK_THREADS) do-cts

# clock arrivals of both levels and worst slack, one corner a session, at
# TOP_CLOCK_STAGE, in functional mode
TOP_CLOCK_STAGE ?= 4_cts
jmx_top-clock:
	for corner in slow fast; do \
	  $(TOP_ORFS) OPENROAD_CMD='openroad -exit -threads $(TOP_CLOCK_THREADS)' \
	    RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/top_clock_report.tcl \
	    VIEW_CORNER=$$corner CLOCK_STAGE=$(TOP_CLOCK_STAGE) SIGNOFF_MODE=func \
	    RUN_LOG_NAME_STEM=top_clock_$(TOP_CLOCK_STAGE)_$$corner run || exit 1; \
	done

# global route, through the clock tree
jmx_top-grt: jmx_top-abstract
	$(TOP_ORFS) grt

# placed timing and cell counts
jmx_top-report:
	$(TOP_ORFS) RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=top_report run

# layout and congestion pictures and maps from a global route of
# TOP_IMAGES_STAGE, in a GUI session without a display
jmx_top-images:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) OPENROAD_CMD='openroad -gui -threads 5' \
	  RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/top_images.tcl RUN_LOG_NAME_STEM=top_images run

# floorplan rules of the top on the placed database
jmx_top-check:
	$(TOP_ORFS) RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/top_check.tcl RUN_LOG_NAME_STEM=top_check run

# the same rules seen to fail on a cut scan chain and on an open M6 band
jmx_top-check-fails:
	tests/cases/top_broken_chain.sh
	tests/cases/top_m6_open.sh

# scan paths of the placed top at both corners, with the flow's constraints
# or those of SIGNOFF_MODE
jmx_top-scan-timing:
	$(TOP_ORFS) RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/top_scan_timing.tcl RUN_LOG_NAME_STEM=top_scan_timing run

# hand-off views of the top, from the database of TOP_VIEWS_STAGE
# Liberty comes one corner a session, against the partition's view of the
# same corner, and the port budgets one mode a session at SS. The GDS and the
# SPEF are those of the stage, which only 6_final has, and as for the
# partition the one extraction is the SPEF of every corner. Earlier stages
# serve to try the sessions, with parasitics estimated from placement.
TOP_VIEWS_STAGE ?= 6_final
TOP_VIEWS_DIR = $(JMX_ROOT)/build/views/jmx_top
TOP_VIEW_FILES = jmx_top.lef jmx_top.v jmx_top.gds \
  $(foreach corner,$(VIEW_CORNERS),jmx_top_$(corner).lib jmx_top_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),jmx_top_$(mode).sdc)
TOP_VIEW_RUN = $(TOP_ORFS) OPENROAD_CMD='openroad -exit -threads 4' \
  TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) PART_VIEWS_DIR=$(PART_VIEWS) VIEW_STAGE=$(TOP_VIEWS_STAGE) \
  RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/top_views.tcl
PYTHON_EXE ?= python3

.PHONY: jmx_top-views jmx_top-views-gds jmx_top-views-spef jmx_top-views-timing jmx_top-views-sdc

jmx_top-views: jmx_top-views-gds jmx_top-views-spef jmx_top-views-timing jmx_top-views-sdc
	$(call check_files,$(addprefix $(TOP_VIEWS_DIR)/,$(TOP_VIEW_FILES)),view)

# The merged GDS must hold the eight partitions, drawn.
jmx_top-views-gds:
	$(call check_files,$(TOP_RESULTS)/$(TOP_VIEWS_STAGE).gds,view input)
	mkdir -p $(TOP_VIEWS_DIR)
	rm -f $(TOP_VIEWS_DIR)/jmx_top.gds
	$(PYTHON_EXE) $(JMX_ROOT)/flow/scripts/top_gds_check.py $(TOP_RESULTS)/$(TOP_VIEWS_STAGE).gds jmx_top jmx_part 8 4
	cp $(TOP_RESULTS)/$(TOP_VIEWS_STAGE).gds $(TOP_VIEWS_DIR)/jmx_top.gds

jmx_top-views-spef:
	$(call check_files,$(TOP_RESULTS)/$(TOP_VIEWS_STAGE).spef,view input)
	mkdir -p $(TOP_VIEWS_DIR)
	rm -f $(addprefix $(TOP_VIEWS_DIR)/,$(foreach corner,$(VIEW_CORNERS),jmx_top_$(corner).spef))
	for corner in $(VIEW_CORNERS); do \
	  cp $(TOP_RESULTS)/$(TOP_VIEWS_STAGE).spef $(TOP_VIEWS_DIR)/jmx_top_$$corner.spef || exit 1; \
	done

jmx_top-views-timing: jmx_part-views
	$(call check_files,$(TOP_RESULTS)/$(TOP_VIEWS_STAGE).odb,view input)
	mkdir -p $(TOP_VIEWS_DIR)
	rm -f $(addprefix $(TOP_VIEWS_DIR)/,jmx_top.lef jmx_top.v $(foreach corner,$(VIEW_CORNERS),jmx_top_$(corner).lib))
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_VIEW_RUN) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=top_views_$(TOP_VIEWS_STAGE)_$$corner run || exit 1; \
	done

jmx_top-views-sdc: jmx_part-views
	$(call check_files,$(TOP_RESULTS)/$(TOP_VIEWS_STAGE).odb,view input)
	mkdir -p $(TOP_VIEWS_DIR)
	rm -f $(addprefix $(TOP_VIEWS_DIR)/,$(foreach mode,$(VIEW_MODES),jmx_top_$(mode).sdc))
	for mode in $(VIEW_MODES); do \
	  $(TOP_VIEW_RUN) VIEW_CORNER=slow VIEW_MODE=$$mode RUN_LOG_NAME_STEM=top_views_$(TOP_VIEWS_STAGE)_$$mode run || exit 1; \
	done
