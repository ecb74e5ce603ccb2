# Torpoint-ZIC build
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

# Sources of each level
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ZONE_VERILOG ?= $(call design_files,designs/zic_zone.json)
TOP_VERILOG ?= $(call design_files,design.json)
ZONE_SDC ?= constraints/zic_zone_func.sdc
TOP_SDC ?= constraints/zic_top_func.sdc

zic_zone_VERILOG = $(ZONE_VERILOG)
zic_zone_SDC = $(ZONE_SDC)
zic_top_VERILOG = $(TOP_VERILOG)
zic_top_SDC = $(TOP_SDC)

# Inputs of each stage, beside those of the stages before it
STAGES := synth floorplan place cts route final
synth_INPUTS = $($(1)_VERILOG) $($(1)_SDC) flow/$(1)/config.mk
floorplan_INPUTS = $(filter-out %/image.tcl %/views.tcl,$(wildcard flow/common/*.tcl)) $(wildcard flow/$(1)/*.tcl)
place_INPUTS =
cts_INPUTS =
route_INPUTS =
final_INPUTS =
zic_top_EXTRA = $(wildcard $(BUILD)/zic_zone/views/*)

# ORFS targets that clean and run each stage
synth_CLEAN = clean_synth
floorplan_CLEAN = clean_floorplan
place_CLEAN = clean_place
cts_CLEAN = clean_cts
route_CLEAN = clean_route
final_CLEAN = clean_finish
synth_RUN = synth
floorplan_RUN = do-floorplan
place_RUN = do-place place_repair_timing
cts_RUN = do-cts
route_RUN = do-route
final_RUN = do-finish

# Run ORFS for one level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/flow FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) ZIC_ROOT=$(ROOT) \
  ZIC_VERILOG_FILES="$(abspath $($(1)_VERILOG))" \
  ZIC_SDC=$(abspath $($(1)_SDC))

# Hash the content of a list of files
hash = $(shell cat $(1) /dev/null 2>/dev/null | sha256sum | cut -c1-16)

# Stages up to and from each stage
synth_UPTO = synth
floorplan_UPTO = synth floorplan
place_UPTO = synth floorplan place
cts_UPTO = synth floorplan place cts
route_UPTO = synth floorplan place cts route
final_UPTO = synth floorplan place cts route final
synth_FROM = synth floorplan place cts route final
floorplan_FROM = floorplan place cts route final
place_FROM = place cts route final
cts_FROM = cts route final
route_FROM = route final
final_FROM = final
floorplan_PREVIOUS = synth
place_PREVIOUS = floorplan
cts_PREVIOUS = place
route_PREVIOUS = cts
final_PREVIOUS = route

# A stage's stamp carries the hash of its inputs and of every earlier stage,
# so a stage reruns when the content of any input changes, not its date.
stage_key = $(call hash,$(foreach stage,$($(2)_UPTO),$(call $(stage)_INPUTS,$(1))) $($(1)_EXTRA))
stamp = $(BUILD)/$(1)/stamps/$(2).$(call stage_key,$(1),$(2))

define stage_rule
$(2)-$(3): $(call stamp,$(1),$(3))

$(call stamp,$(1),$(3)): $(if $($(3)_PREVIOUS),$(call stamp,$(1),$($(3)_PREVIOUS)))
	@echo "== $(1) $(3)"
	@mkdir -p $(BUILD)/$(1)/stamps
	rm -f $(foreach stage,$($(3)_FROM),$(BUILD)/$(1)/stamps/$(stage).*)
	$(call orfs,$(1)) $(foreach stage,$($(3)_FROM),$($(stage)_CLEAN))
	/usr/bin/time -f "$(1) $(3): %e s" -a -o $(BUILD)/$(1)/times.log $(call orfs,$(1)) $($(3)_RUN)
	$(if $(filter place,$(3)),cp $(BUILD)/$(1)/flow/results/ihp-sg13g2/$(1)/base/3_6_place_repair_timing.odb $(BUILD)/$(1)/flow/results/ihp-sg13g2/$(1)/base/3_place.odb)
	@touch $$@
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rule,zic_zone,zone,$(stage))))
$(foreach stage,$(STAGES),$(eval $(call stage_rule,zic_top,top,$(stage))))

# Zone abstract for the top: LEF and one Liberty view per corner
ZONE_RESULTS = $(BUILD)/zic_zone/flow/results/ihp-sg13g2/zic_zone/base
ZONE_VIEWS = $(BUILD)/zic_zone/views
ZONE_VIEW_STAGE ?= 3_place
VIEW_CORNERS = slow typ fast

zone-views: zone-place
	@mkdir -p $(ZONE_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,zic_zone) run \
	    RUN_SCRIPT=$(ROOT)/flow/common/views.tcl \
	    VIEW_ODB=$(ZONE_RESULTS)/$(ZONE_VIEW_STAGE).odb \
	    VIEW_SDC=$(ZONE_RESULTS)/$(ZONE_VIEW_STAGE).sdc \
	    VIEW_CORNER=$$corner VIEW_DIR=$(ZONE_VIEWS) || exit 1; \
	done

# Layout pictures
IMAGE_STAGE ?= 3_place
zone-image top-image: %-image:
	cd $(BUILD)/zic_$* && QT_QPA_PLATFORM=offscreen \
	  IMAGE_ODB=$(BUILD)/zic_$*/flow/results/ihp-sg13g2/zic_$*/base/$(IMAGE_STAGE).odb \
	  IMAGE_PNG=$(BUILD)/zic_$*/$(IMAGE_STAGE).png IMAGE_WIDTH=1200 \
	  openroad -exit -no_splash $(ROOT)/flow/common/image.tcl

.PHONY: $(foreach level,zone top,$(foreach stage,$(STAGES),$(level)-$(stage))) zone-views zone-image top-image

# Checks of every landing
ci:
	bash scripts/ci.sh

.PHONY: ci

# Top after placement: slow-corner slack, hub cells, and a global route with
# the track use at the band's opening
top-opening: top-place
	$(call orfs,zic_top) run RUN_SCRIPT=$(ROOT)/flow/zic_top/opening.tcl \
	  CORNERS=slow RUN_LOG_NAME_STEM=opening

.PHONY: top-opening

# Scan shift through every chain of the placed zone
zone-scan-sim: zone-place
	python3 scripts/scan_shift.py

.PHONY: zone-scan-sim
