JMX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

PART_WORK = $(JMX_ROOT)/build/jmx_part
PART_RESULTS = $(PART_WORK)/results/asap7/jmx_part/base
PART_CONFIG = $(JMX_ROOT)/flow/jmx_part/config.mk

# ORFS runs from the work folder, so nothing is written into FLOW_HOME or the
# source tree. Each step keeps its log under logs/ there. ORFS tracks the
# sources and the SDC, not the configuration: after a change to config.mk,
# remove build/jmx_part or the stages concerned.
PART_ORFS = mkdir -p $(PART_WORK) && cd $(PART_WORK) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(PART_CONFIG) \
    WORK_HOME=$(PART_WORK)

.PHONY: jmx_part-synth jmx_part-floorplan jmx_part-gpl jmx_part-place
.PHONY: jmx_part-cts jmx_part-route jmx_part-final jmx_part-views jmx_part-clock jmx_part-timing
.PHONY: jmx_part-check jmx_part-check-fails jmx_part-images jmx_part-eco

jmx_part-synth:
	$(PART_ORFS) synth

jmx_part-floorplan:
	$(PART_ORFS) floorplan

jmx_part-gpl:
	$(PART_ORFS) $(PART_RESULTS)/3_3_place_gp.odb

jmx_part-place:
	$(PART_ORFS) place

jmx_part-cts:
	$(PART_ORFS) cts

jmx_part-route:
	$(PART_ORFS) route

# fill, extraction and 6_final.gds
jmx_part-final:
	$(PART_ORFS) finish

# ECO on the routed partition as it stands, without remaking earlier stages
# In the flow variant eco, one session repairs the base variant's final
# database on its extraction, the next global-routes the changed nets, and a
# third routes them in detail and writes 6_1_fill. A route that stops on a
# pin without access point (FLW-0759) is started again in a new session. The
# flow's own final report and GDS steps then write the variant's 6_final, and
# the check times its extraction at both corners. Each session logs its time
# and peak memory. The variant's results, logs and reports are removed first,
# so that a failed run leaves none that look current.
PART_ECO_RESULTS = $(PART_WORK)/results/asap7/jmx_part/eco
PART_ECO_LOGS = $(PART_WORK)/logs/asap7/jmx_part/eco
PART_ECO_REPORTS = $(PART_WORK)/reports/asap7/jmx_part/eco
PART_ECO = $(PART_ORFS) FLOW_VARIANT=eco
PART_ECO_RUN = $(PART_ECO) OPENROAD_CMD='$$(TIME_CMD) openroad -exit -threads 4' \
  ECO_SOURCE=$(PART_RESULTS) ECO_SOURCE_DRC=$(PART_WORK)/reports/asap7/jmx_part/base/5_route_drc.rpt \
  RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/eco.tcl

# the ECO steps of a level: $(1) base results, $(2) variant results, $(3)
# variant logs, $(4) variant reports, $(5) ORFS call in the variant, $(6) the
# same with the ECO script
define run_eco
	$(call check_files,$(addprefix $(1)/6_final.,odb sdc spef),ECO input)
	rm -rf $(2) $(3) $(4)
	$(6) ECO_STEP=repair RUN_LOG_NAME_STEM=6_eco_repair run
	$(6) ECO_STEP=grt RUN_LOG_NAME_STEM=6_eco_grt run
	attempt=1; \
	until $(6) ECO_STEP=route RUN_LOG_NAME_STEM=6_eco_route_$$attempt run; do \
	  grep -q FLW-0759 $(3)/6_eco_route_$$attempt.log || exit 1; \
	  attempt=$$((attempt + 1)); \
	done
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(5) do-6_report do-gds
	$(6) ECO_STEP=check RUN_LOG_NAME_STEM=6_eco_check run
endef

jmx_part-eco:
	$(call run_eco,$(PART_RESULTS),$(PART_ECO_RESULTS),$(PART_ECO_LOGS),$(PART_ECO_REPORTS),$(PART_ECO),$(PART_ECO_RUN))

# hand-off views
# Liberty and clock latency come one corner a session, with only that
# corner's libraries loaded, and the port budgets one mode a session at SS.
# ASAP7 has one set of RC rules, so the single extraction is copied out as
# the SPEF of every corner.
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
PART_VIEWS = $(JMX_ROOT)/build/views/jmx_part
PART_VIEW_FILES = jmx_part.lef jmx_part.v jmx_part.gds \
  $(foreach corner,$(VIEW_CORNERS),jmx_part_$(corner).lib jmx_part_$(corner).spef jmx_part_latency_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),jmx_part_$(mode).sdc)
PART_VIEW_INPUTS = $(addprefix $(PART_RESULTS)/6_final.,odb spef gds) $(PUBLISHED_LATENCY) \
  $(addprefix $(JMX_ROOT)/flow/scripts/,part_views.tcl views.tcl part_clock.tcl) \
  $(JMX_ROOT)/constraints/jmx_part.sdc
# The slew limit of the partition's constraints, given to every input pin of
# the Liberty views, in ps.
PART_INPUT_MAX_TRANSITION = 200
PART_RUN = $(PART_ORFS) OPENROAD_CMD='openroad -exit -threads 4' \
  PART_VIEWS_DIR=$(PART_VIEWS) PUBLISHED_LATENCY=$(PUBLISHED_LATENCY) \
  PART_INPUT_MAX_TRANSITION=$(PART_INPUT_MAX_TRANSITION) \
  RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/part_views.tcl

# fails on an input or a view that is missing or empty
check_files = for file in $(1); do \
    [ -s $$file ] || { echo "error: $(2) $$file missing or empty"; exit 1; }; \
  done

# The views are written again when one is missing or older than an input.
jmx_part-views: jmx_part-final
	$(call check_files,$(PART_VIEW_INPUTS),view input)
	current=1; \
	for view in $(addprefix $(PART_VIEWS)/,$(PART_VIEW_FILES)); do \
	  for input in $(PART_VIEW_INPUTS); do \
	    [ $$view -nt $$input ] || current=0; \
	  done; \
	done; \
	if [ $$current = 0 ]; then \
	  mkdir -p $(PART_VIEWS) && rm -f $(addprefix $(PART_VIEWS)/,$(PART_VIEW_FILES)) || exit 1; \
	  for corner in $(VIEW_CORNERS); do \
	    $(PART_RUN) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=part_views_$$corner run || exit 1; \
	  done; \
	  for mode in $(VIEW_MODES); do \
	    $(PART_RUN) VIEW_CORNER=slow VIEW_MODE=$$mode RUN_LOG_NAME_STEM=part_views_$$mode run || exit 1; \
	  done; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $(PART_RESULTS)/6_final.spef $(PART_VIEWS)/jmx_part_$$corner.spef || exit 1; \
	  done; \
	  cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/jmx_part.gds || exit 1; \
	fi
	$(call check_files,$(addprefix $(PART_VIEWS)/,$(PART_VIEW_FILES)),view)

# clock arrivals and worst slack, one corner a session, at CLOCK_STAGE
# (4_cts or 6_final)
CLOCK_STAGE ?= 6_final
jmx_part-clock jmx_part-timing:
	for corner in slow fast; do \
	  $(PART_ORFS) OPENROAD_CMD='openroad -exit -threads 4' \
	    RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/part_$(subst jmx_part-,,$@)_report.tcl \
	    VIEW_CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) \
	    RUN_LOG_NAME_STEM=part_$(subst jmx_part-,,$@)_$(CLOCK_STAGE)_$$corner run || exit 1; \
	done

# floorplan and scan rules on the placed partition
jmx_part-check: jmx_part-place
	$(JMX_ROOT)/scripts/check_floorplan.sh $(PART_RESULTS)/3_place.odb

# the same rules on a copy with one SRAM turned and one pin moved, and on one
# with a chain cut, and on one with a scan input on a data pin, which must all
# fail
jmx_part-check-fails: jmx_part-place
	$(JMX_ROOT)/tests/cases/turned_sram.sh $(PART_RESULTS)/3_place.odb
	$(JMX_ROOT)/tests/cases/broken_chain.sh $(PART_RESULTS)/3_place.odb
	$(JMX_ROOT)/tests/cases/scan_input_load.sh $(PART_RESULTS)/3_place.odb

# picture of the placed partition, in its reports folder
jmx_part-images: jmx_part-place
	$(PART_ORFS) OPENROAD_CMD='openroad -gui -threads 4' \
	  RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/part_images.tcl RUN_LOG_NAME_STEM=part_images run
