SHELL := bash
.DEFAULT_GOAL := all

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include flow/top.mk
include flow/targets.mk

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-fails
.PHONY: views signoff pictures placement-gate-fails utilization-fails bench-fails all lint function function-top function-part mutants coverage four-state four-state-fails powerup-proof powerup-proof-fails early early-part early-top check ci

# both levels to GDS, with the partition's hand-off views
all: jmx_part-views jmx_top-final

# hand-off views of both levels under build/views, after make
views: jmx_part-views jmx_top-views

# lint and elaboration at NBUS = 1, 2 and 3
lint:
	scripts/lint.sh

# testbench, lock and design description, at both levels
function: function-part function-top

function-top:
	$(SIGNOFF) run signoff/jmx_top.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/function_top

function-part:
	$(SIGNOFF) run signoff/jmx_part.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/function_part

mutants:
	$(SIGNOFF) run signoff/jmx_top.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/mutants_top

coverage:
	$(SIGNOFF) run signoff/jmx_top.toml --only coverage -j 4 --out $(SIGNOFF_OUT)/coverage_top

# four-state simulation in Icarus, and the same check seen to fail on a lost reset
four-state:
	scripts/four_state.sh

four-state-fails:
	tests/cases/four_state_fails.sh

# bounded proof of the AXI outputs and the divider from every power-up state,
# and the same proof seen to fail on a divider that stops on a busy slave
powerup-proof:
	scripts/powerup_proof.sh

powerup-proof-fails:
	tests/cases/powerup_proof_fails.sh

# constraints and taps before routing
early: early-part early-top

early-part: jmx_part-gpl
	$(SIGNOFF) run signoff/jmx_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb -j 4 --out $(SIGNOFF_OUT)/early_part

early-top: jmx_top-synth
	$(SIGNOFF) run signoff/jmx_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out $(SIGNOFF_OUT)/early_top

# floorplan and scan rules, and the same rules seen to fail on a turned SRAM
# and on an overfilled partition
check: jmx_part-check jmx_part-check-fails placement-gate-fails utilization-fails

# the limits run seen to fail on copies of the hub's settled flag
bench-fails:
	tests/cases/half_written_line.sh

# the floorplan check's utilization seen to fail on the globally placed
# partition with buffers added
utilization-fails: jmx_part-gpl
	tests/cases/utilization_overfilled.sh floorplan $(PART_PLACED)

# the placement gate seen to stop on planted faults
placement-gate-fails: jmx_part-gpl
	tests/cases/placement_gate_fails.sh

# shift of every scan chain through the final netlists, or those of
# SCAN_SHIFT_STAGE, and the same shift seen to fail on a cut chain
SCAN_SHIFT_STAGE ?= 6_final
scan-shift: scan-shift-part scan-shift-top

scan-shift-part:
	scripts/scan_shift.sh part $(PART_RESULTS)/$(SCAN_SHIFT_STAGE).odb

scan-shift-top:
	scripts/scan_shift.sh top $(TOP_RESULTS)/$(SCAN_SHIFT_STAGE).odb $(PART_RESULTS)/$(SCAN_SHIFT_STAGE).odb

scan-shift-fails:
	tests/cases/scan_shift_cut.sh $(PART_RESULTS)/3_place.odb

ci:
	scripts/ci.sh

# every level from a clean build to GDS, then the full sign-off of each level,
# once recording its figures and once against the release bars, and the own
# target scripts; each step runs, and any failure fails
# The partition's sign-off runs beside the top's build, and the top's recorded
# run beside the target scripts, each with its output in a log beside its
# folder. The top's release run follows alone, because two top runs beside
# the target scripts filled the machine's 47 GB and a routing tile was killed
# (top-signoff-7), and so that it compares with the figures just recorded.
signoff:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory jmx_part-views
	status=0; \
	( part_status=0; \
	  $(SIGNOFF) run signoff/jmx_part.toml --record -j 4 --out $(SIGNOFF_OUT)/part \
	    > $(SIGNOFF_OUT)/part.log 2>&1 || part_status=1; \
	  $(SIGNOFF) run signoff/jmx_part.toml --release -j 4 --out $(SIGNOFF_OUT)/part_release \
	    > $(SIGNOFF_OUT)/part_release.log 2>&1 || part_status=1; \
	  exit $$part_status ) & part=$$!; \
	$(MAKE) --no-print-directory jmx_top-final TOP_ABSTRACT_FROM=built || status=1; \
	wait $$part || status=1; \
	$(SIGNOFF) run signoff/jmx_top.toml --record -j 6 --out $(SIGNOFF_OUT)/top \
	  > $(SIGNOFF_OUT)/top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory -k targets four-state scan-shift || status=1; \
	for log in part part_release; do tail -n 40 $(SIGNOFF_OUT)/$$log.log; done; \
	wait $$top || status=1; \
	tail -n 60 $(SIGNOFF_OUT)/top.log; \
	$(SIGNOFF) run signoff/jmx_top.toml --release -j 6 --out $(SIGNOFF_OUT)/top_release \
	  > $(SIGNOFF_OUT)/top_release.log 2>&1 || status=1; \
	tail -n 60 $(SIGNOFF_OUT)/top_release.log; \
	exit $$status

# the committed pictures under runs/, trimmed and shrunk by ImageMagick
pictures: jmx_part-images
	convert $(PART_WORK)/reports/asap7/jmx_part/base/jmx_part_place.png -trim +repage -resize 260x -colors 64 runs/jmx_part_place.png
	TOP_IMAGES_STAGE=6_final $(MAKE) --no-print-directory jmx_top-images
	convert $(TOP_REPORTS)/top_6_final_layout.png -trim +repage -resize x600 -colors 64 runs/jmx_top_final.png
