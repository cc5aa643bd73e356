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
.PHONY: jmx_part-check jmx_part-check-fails jmx_part-images

jmx_part-synth:
	$(PART_ORFS) synth

jmx_part-floorplan:
	$(PART_ORFS) floorplan

jmx_part-gpl:
	$(PART_ORFS) $(PART_RESULTS)/3_3_place_gp.odb

jmx_part-place:
	$(PART_ORFS) place

# floorplan and scan rules on the placed partition
jmx_part-check: jmx_part-place
	$(JMX_ROOT)/scripts/check_floorplan.sh $(PART_RESULTS)/3_place.odb

# the same rules on a copy with one SRAM turned and one pin moved, which must fail
jmx_part-check-fails: jmx_part-place
	$(JMX_ROOT)/tests/cases/turned_sram.sh $(PART_RESULTS)/3_place.odb

# picture of the placed partition, in its reports folder
jmx_part-images: jmx_part-place
	$(PART_ORFS) OPENROAD_CMD='openroad -gui -threads 4' \
	  RUN_SCRIPT=$(JMX_ROOT)/flow/scripts/part_images.tcl RUN_LOG_NAME_STEM=part_images run
