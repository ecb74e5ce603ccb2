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
STAGES := synth floorplan place cts route eco final antenna
synth_INPUTS = $($(1)_VERILOG) $($(1)_SDC) flow/$(1)/config.mk
floorplan_INPUTS = $(filter-out %/image.tcl %/views.tcl %/eco.tcl %/eco_split.tcl %/eco_budgets.tcl %/clock_balance.tcl %/final.tcl %/antenna_repair.tcl %/opening.tcl %/fastroute_notch.tcl %/pre_global_route_notch.tcl,$(wildcard flow/common/*.tcl) $(wildcard flow/$(1)/*.tcl))
place_INPUTS =
cts_INPUTS =
route_INPUTS = $(if $(filter zic_top,$(1)),flow/zic_top/fastroute_notch.tcl flow/zic_top/pre_global_route_notch.tcl)
eco_INPUTS = flow/common/eco.tcl flow/common/eco_split.tcl $(if $(filter zic_top,$(1)),flow/common/eco_budgets.tcl \
  flow/zic_top/clock_balance.tcl) signoff/$(1).toml $(wildcard signoff/$(1).common.toml) signoff/$(1).limits.toml
final_INPUTS = flow/common/final.tcl
antenna_INPUTS = scripts/antenna_stage.sh scripts/antenna_edge.py scripts/antenna_plan.py \
  flow/common/antenna_repair.tcl
zic_top_EXTRA = $(wildcard $(BUILD)/zic_zone/views/*)

# ORFS targets that clean and run each stage
synth_CLEAN = clean_synth
floorplan_CLEAN = clean_floorplan
place_CLEAN = clean_place
cts_CLEAN = clean_cts
route_CLEAN = clean_route
eco_CLEAN =
final_CLEAN = clean_finish
antenna_CLEAN =
synth_RUN = synth
floorplan_RUN = do-floorplan
place_RUN = do-place place_repair_timing
cts_RUN = do-cts
# The top's global routing at the notch's west edge
# (flow/zic_top/fastroute_notch.tcl), in its ECO too: an incremental route
# that ends with overflow is followed by a full one
route_RUN = do-route $(if $(filter zic_top,$(1)),PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/zic_top/pre_global_route_notch.tcl)
# The ECO repairs the routed and filled database into 5_route.odb, which the
# final stage reads, in three rounds at the zone and two at the top. Each
# round times on the parasitics that
# sign-off extracts from its input database (its parasitics check alone,
# into a folder of its own), splits heavy nets and buffers nets over the
# limits, then repairs setup and hold. On zone-route-7 one round left one
# endpoint at -0.183 ns and four split buffers over 300 fF; the second
# round starts from sign-off's view of the first one's result. Both levels
# split nets into buffer trees that take ports and pin loads into account,
# with repeaters along each net's routed wire (flow/common/eco_split.tcl);
# a chain towards the centre of the loads left a split buffer driving
# 318 fF to loads 500 um apart (zone-route-8), and repeaters on the
# Manhattan path left four over 300 fF on wires that run round the SRAMs
# (zone-route-9). The zone's third round splits what the second one's
# result still has over the target in sign-off's extraction. The
# zone's first round puts an antenna diode beside each input port; the
# top's rounds leave repair_design out (see flow/common/eco.tcl). The last
# round of each level puts an antenna diode beside each SRAM input and each
# gate that a zone drives (ECO_PIN_DIODES): on a zone's second round, 167
# of them were left on other nets than their pins by the first round's
# later splits, and legalization moved 142 more than 20 um. Each round
# fills again without decap cells, whose Metal1 breaks the kit's spacing
# rules next to routed wires.
results_of = $(BUILD)/$(1)/flow/results/ihp-sg13g2/$(1)/base
eco_signoff = signoff run signoff/$(1).toml -j $(NUM_CORES) --only parasitics \
  -D results=$(patsubst $(ROOT)/%,%,$(results_of)) -D stage=$(2) \
  --out $(BUILD)/$(1)/eco_parasitics_$(2)
eco_args = RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(4) \
  ECO_ODB=$(results_of)/$(2).odb ECO_OUT=$(results_of)/$(3).odb \
  ECO_DIR=$(BUILD)/$(1)/flow/reports/ihp-sg13g2/$(1)/base \
  ECO_SPEF_DIR=$(BUILD)/$(1)/eco_parasitics_$(2)/parasitics ECO_REPAIR_DESIGN=1 \
  ECO_CAP_TARGET_PF=0.25 ECO_CLOCK_CAP_LIMIT_PF=0.3 ECO_SPLIT_BUFFER=sg13g2_buf_8 \
  ECO_SPLIT_MODE=tree $(if $(filter zic_top,$(1)),FASTROUTE_TCL=$(ROOT)/flow/zic_top/fastroute_notch.tcl \
    ECO_SKIP_REPAIR_DESIGN=1 ECO_TEST_BYPASS=1 \
    ECO_ZONE_BUDGETS=1 ECO_BUDGET_ALLOWANCE=0.02,ECO_PORT_DIODES=1) \
  ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.03 \
  ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"
eco_PRE = $(call eco_signoff,$(1),5_3_fillcell) \
  && $(call orfs,$(1)) run $(call eco_args,$(1),5_3_fillcell,5_4_eco1,5_4_eco1) \
  && $(call eco_signoff,$(1),5_4_eco1) \
  $(if $(filter zic_zone,$(1)),&& $(call orfs,$(1)) run $(call eco_args,$(1),5_4_eco1,5_4_eco2,5_4_eco2) \
  && $(call eco_signoff,$(1),5_4_eco2))
eco_last = $(if $(filter zic_zone,$(1)),5_4_eco2 5_4_eco3,5_4_eco1 5_4_eco2)
eco_RUN = run $(call eco_args,$(1),$(word 1,$(eco_last)),5_route,$(word 2,$(eco_last))) ECO_PIN_DIODES=1
# The final report is the project's own: the flow's stops on the polygon
# die's reserved obstructions (ODB-1111).
final_RUN = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
  run RUN_SCRIPT=$(ROOT)/flow/common/final.tcl RUN_LOG_NAME_STEM=6_report do-gds
# The antenna stage runs the strict antenna check on the final GDS and,
# while a gate breaks the rule, puts a diode on the wire of the piece that
# needs it, routes its net again and runs the final stage again
# (scripts/antenna_stage.sh, at most ANTENNA_ROUNDS rounds). It ends with
# the check passing, or fails. The targets antenna-apply-LEVEL and
# antenna-final-LEVEL serve the stage alone.
antenna_CMD = env ANTENNA_THREADS=$(ANTENNA_STAGE_THREADS) NUM_CORES=$(NUM_CORES) bash scripts/antenna_stage.sh $(1)
ANTENNA_STAGE_THREADS ?= 3

# Run ORFS for one level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/flow FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) ZIC_ROOT=$(ROOT) ZIC_BUILD=$(BUILD) \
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
eco_UPTO = synth floorplan place cts route eco
final_UPTO = synth floorplan place cts route eco final
antenna_UPTO = synth floorplan place cts route eco final antenna
synth_FROM = synth floorplan place cts route eco final antenna
floorplan_FROM = floorplan place cts route eco final antenna
place_FROM = place cts route eco final antenna
cts_FROM = cts route eco final antenna
route_FROM = route eco final antenna
eco_FROM = eco final antenna
final_FROM = final antenna
antenna_FROM = antenna
floorplan_PREVIOUS = synth
place_PREVIOUS = floorplan
cts_PREVIOUS = place
route_PREVIOUS = cts
eco_PREVIOUS = route
final_PREVIOUS = eco
antenna_PREVIOUS = final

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
	$(if $(strip $(foreach stage,$($(3)_FROM),$($(stage)_CLEAN))),$(call orfs,$(1)) $(foreach stage,$($(3)_FROM),$($(stage)_CLEAN)))
	$(if $($(3)_PRE),$(call $(3)_PRE,$(1)))
	/usr/bin/time -f "$(1) $(3): %e s" -a -o $(BUILD)/$(1)/times.log $(if $($(3)_CMD),$(call $(3)_CMD,$(1)),$(call orfs,$(1)) $($(3)_RUN))
	$(if $(filter place,$(3)),cp $(BUILD)/$(1)/flow/results/ihp-sg13g2/$(1)/base/3_6_place_repair_timing.odb $(BUILD)/$(1)/flow/results/ihp-sg13g2/$(1)/base/3_place.odb)
	@touch $$@
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rule,zic_zone,zone,$(stage))))
$(foreach stage,$(STAGES),$(eval $(call stage_rule,zic_top,top,$(stage))))

# One round of the antenna stage: the plan's diodes placed and routed on the
# routed database, in place, and the final stage run again
ANTENNA_PLAN ?=
ANTENNA_DRC ?= $(BUILD)/antenna_repair_drc.rpt
antenna-apply-zic_zone antenna-apply-zic_top: antenna-apply-%:
	test -s "$(ANTENNA_PLAN)"
	$(call orfs,$*) run RUN_SCRIPT=$(ROOT)/flow/common/antenna_repair.tcl RUN_LOG_NAME_STEM=5_5_antenna \
	  ANTENNA_ODB=$(call results_of,$*)/5_route.odb ANTENNA_OUT=$(call results_of,$*)/5_route.odb \
	  ANTENNA_PLAN=$(abspath $(ANTENNA_PLAN)) ANTENNA_DRC=$(abspath $(ANTENNA_DRC)) \
	  ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  $(if $(filter zic_top,$*),FASTROUTE_TCL=$(ROOT)/flow/zic_top/fastroute_notch.tcl)

antenna-final-zic_zone antenna-final-zic_top: antenna-final-%:
	$(call orfs,$*) clean_finish
	$(call orfs,$*) $(final_RUN)

.PHONY: antenna-apply-zic_zone antenna-apply-zic_top antenna-final-zic_zone antenna-final-zic_top

# The antenna stage's read-back of its diodes on the top's routed database,
# and on a copy of the first round's plan that asks for each diode to be
# joined through Metal1 alone, which a diode that a via1 joins from a wire
# above fails (must fail)
ANTENNA_ROUND_PLAN ?= $(BUILD)/zic_top/antenna_stage/round-0/plan.txt
antenna-verify:
	openroad -python -exit -no_splash scripts/antenna_plan.py \
	  --odb $(call results_of,zic_top)/5_route.odb --verify $(ANTENNA_ROUND_PLAN)

antenna-verify-spoiled:
	@mkdir -p $(BUILD)/antenna_verify_spoiled
	awk '{ $$6 = "Metal1"; print }' $(ANTENNA_ROUND_PLAN) >$(BUILD)/antenna_verify_spoiled/plan.txt
	@openroad -python -exit -no_splash scripts/antenna_plan.py --odb $(call results_of,zic_top)/5_route.odb \
	  --verify $(BUILD)/antenna_verify_spoiled/plan.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "antenna-verify-spoiled: exited $$status, not 1"; exit 1; fi; \
	echo "antenna-verify-spoiled: the diodes asked to join through Metal1 alone failed"

.PHONY: antenna-verify antenna-verify-spoiled

# The top is built on the zone's views
$(call stamp,zic_top,synth): | zone-views

# Zone abstract for the top: LEF, GDS and one Liberty view per corner.
# Views come from the final database and its extracted parasitics; the CI
# builds early ones from the placement with ZONE_VIEW_STAGE=3_place.
ZONE_RESULTS = $(BUILD)/zic_zone/flow/results/ihp-sg13g2/zic_zone/base
ZONE_VIEWS = $(BUILD)/zic_zone/views
ZONE_VIEW_STAGE ?= 6_final
VIEW_CORNERS = slow typ fast
view_stage_target = $(if $(filter 6_final,$(2)),$(1)-antenna,$(1)-place)

# Write the views of one level, one corner a session, and the antenna values
# of its pins into its abstract LEF (scripts/antenna_lef.py). Views of a final
# database time on the parasitics that sign-off extracts from it, one file a
# corner (its parasitics check alone, into a folder of its own).
view_spef_slow = slow_1p08V_125C
view_spef_typ = typ_1p20V_25C
view_spef_fast = fast_1p32V_m40C
define write_views
	@mkdir -p $(3)
	$(if $(filter %6_final,$(2)),signoff run signoff/$(1).toml -j $(NUM_CORES) --only parasitics \
	  -D results=$(patsubst $(ROOT)/%/,%,$(dir $(2))) -D stage=6_final --out $(3)/parasitics)
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) spef=$(view_spef_slow);; typ) spef=$(view_spef_typ);; fast) spef=$(view_spef_fast);; esac; \
	  $(call orfs,$(1)) run \
	    RUN_SCRIPT=$(ROOT)/flow/common/views.tcl \
	    VIEW_ODB=$(2).odb VIEW_SDC=$(2).sdc \
	    VIEW_SPEF=$(if $(filter %6_final,$(2)),$(3)/parasitics/parasitics/$$spef.spef) \
	    VIEW_CORNER=$$corner VIEW_DIR=$(3) || exit 1; \
	done
	openroad -python -exit -no_splash scripts/antenna_lef.py $(2).odb $(3)/$(1).lef --report $(3)/$(1)_antenna.txt
	$(if $(filter %6_final,$(2)),cp $(2).gds $(3)/$(1).gds)
endef

zone-views: $(call view_stage_target,zone,$(ZONE_VIEW_STAGE))
	$(call write_views,zic_zone,$(ZONE_RESULTS)/$(ZONE_VIEW_STAGE),$(ZONE_VIEWS))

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

# Global route after the clock tree, to judge a change before detailed routing
zone-grt top-grt: %-grt: %-cts
	$(call orfs,zic_$*) do-5_1_grt

.PHONY: zone-grt top-grt

# Broadcast paths from the hub flops to each zone's pins on the final top,
# and with the hub point moved 1,000 um east (must fail)
top-hub:
	openroad -python -exit -no_splash scripts/hub_report.py

top-hub-spoiled:
	openroad -python -exit -no_splash scripts/hub_report.py --spoil

.PHONY: top-hub top-hub-spoiled

# Antennas in the top's GDS with the zones' layouts, by a stricter copy of
# the kit's antenna deck made under build/antenna (scripts/antenna_edge.py),
# every gate judged but those of fill and tie cells; and the same on a copy
# of the GDS without the diodes beside the zones' and SRAMs' pins (must fail)
ANTENNA_THREADS ?= 4
antenna-edge:
	openroad -python -exit -no_splash scripts/antenna_edge.py --threads $(ANTENNA_THREADS) --out $(BUILD)/antenna

antenna-edge-spoiled:
	openroad -python -exit -no_splash scripts/antenna_edge.py --threads $(ANTENNA_THREADS) \
	  --spoil diodes --out $(BUILD)/antenna_spoiled; status=$$?; \
	if [ $$status -ne 1 ]; then echo "antenna-edge-spoiled: exited $$status, not 1"; exit 1; fi; \
	echo "antenna-edge-spoiled: the copy without the zones' and SRAMs' diodes failed"

# The same on the zone's own GDS alone, and on a copy without the diodes
# beside its SRAMs' pins and its input ports (must fail)
antenna-zone:
	openroad -python -exit -no_splash scripts/antenna_edge.py --level zic_zone --threads $(ANTENNA_THREADS) \
	  --out $(BUILD)/antenna_zone

antenna-zone-spoiled:
	openroad -python -exit -no_splash scripts/antenna_edge.py --level zic_zone --threads $(ANTENNA_THREADS) \
	  --spoil diodes --out $(BUILD)/antenna_zone_spoiled; status=$$?; \
	if [ $$status -ne 1 ]; then echo "antenna-zone-spoiled: exited $$status, not 1"; exit 1; fi; \
	echo "antenna-zone-spoiled: the copy without the zone's diodes failed"

# DRC with the kit's extra rules, which a release of over 10,000 cells
# leaves out, each level from a configuration of its own (hours; see
# runs/runs.rst for the times)
drc-extra-zone drc-extra-top: drc-extra-%:
	signoff run signoff/zic_$*_drc.toml -j $(NUM_CORES) --only drc --out $(BUILD)/signoff/zic_$*_drc

# Minimum-area markers of the top's extra DRC measured again on the top's own
# GDS, every cell of the zones included (scripts/drc_min_area.py). The
# sign-off command checks the top on a copy that cuts each zone down to a
# band along its edges; DRC_MARKERS names the reports of such a run.
DRC_MARKERS ?= runs/drc-extra-1.extra5.lyrdb
drc-min-area:
	klayout -b -r scripts/drc_min_area.py -rd gds=$(call results_of,zic_top)/6_final.gds \
	  -rd lyrdb=$(DRC_MARKERS) -rd top=zic_top -rd out=$(BUILD)/drc_min_area.txt

# The kit's extra DRC deck, unchanged, on windows of the top's hand-off GDS
# (scripts/drc_windows.py): six single-thread KLayout runs in deep mode at low
# priority. Each window is a clip of every level with a halo wider than the
# deck's longest bounded reach, and only markers that touch its own core
# count (runs/drc-extra-4). The whole top needs about 7 h; DRC_EXTRA_STOP
# (s) ends the run earlier, and a window that did not finish is an error.
# drc-extra-windows-spoiled draws Metal3 across the line between two windows
# and must fail with one M3.d marker. drc-extra-whole runs the kit's own
# driver on the whole GDS (drc-extra-3, did not finish in 3 h 46 min), and
# drc-extra-spoiled runs it on a drawn M3.d violation (must fail).
DRC_EXTRA_GDS ?= $(HANDOFF)/zic_top/zic_top.gds
DRC_EXTRA_JOBS ?= 6
DRC_EXTRA_WINDOW ?= 400
DRC_EXTRA_HALO ?= 60
DRC_EXTRA_MODE ?= deep
DRC_EXTRA_STOP ?= 0
drc-extra:
	nice -n 19 $(PYTHON_EXE) scripts/drc_windows.py --gds $(DRC_EXTRA_GDS) --top zic_top \
	  --window $(DRC_EXTRA_WINDOW) --halo $(DRC_EXTRA_HALO) --mode $(DRC_EXTRA_MODE) \
	  --jobs $(DRC_EXTRA_JOBS) --later zic_zone --stop-after $(DRC_EXTRA_STOP) --out $(BUILD)/drc_extra

DRC_SPOIL_HALO ?= $(DRC_EXTRA_HALO)
drc-extra-windows-spoiled:
	nice -n 19 $(PYTHON_EXE) scripts/drc_windows.py --spoil --window 10 --halo $(DRC_SPOIL_HALO) \
	  --mode $(DRC_EXTRA_MODE) --jobs 2 --timeout 600 --out $(BUILD)/drc_windows_spoiled; status=$$?; \
	summary=$(BUILD)/drc_windows_spoiled/summary.txt; \
	if [ $$status -ne 1 ]; then echo "drc-extra-windows-spoiled: exited $$status, not 1"; exit 1; fi; \
	grep -q "^windows 2$$" $$summary || { echo "drc-extra-windows-spoiled: not split in two windows"; exit 1; }; \
	grep -q "^rule M3.d 1$$" $$summary || { echo "drc-extra-windows-spoiled: M3.d not reported once"; exit 1; }; \
	grep -q "^markers 1$$" $$summary || { echo "drc-extra-windows-spoiled: markers other than M3.d"; exit 1; }; \
	echo "drc-extra-windows-spoiled: the M3.d violation across two windows failed once"

DRC_EXTRA_THREADS ?= 6
drc-extra-whole:
	nice -n 19 $(PYTHON_EXE) scripts/drc_extra.py --gds $(DRC_EXTRA_GDS) --top zic_top \
	  --threads $(DRC_EXTRA_THREADS) --out $(BUILD)/drc_extra_whole

drc-extra-spoiled:
	$(PYTHON_EXE) scripts/drc_extra.py --spoil --threads 2 --out $(BUILD)/drc_extra_spoiled; status=$$?; \
	if [ $$status -ne 1 ]; then echo "drc-extra-spoiled: exited $$status, not 1"; exit 1; fi; \
	grep -q "^rule M3.d 1$$" $(BUILD)/drc_extra_spoiled/summary.txt || \
	  { echo "drc-extra-spoiled: M3.d not reported once"; exit 1; }; \
	echo "drc-extra-spoiled: the drawn M3.d violation failed"

.PHONY: antenna-edge antenna-edge-spoiled antenna-zone antenna-zone-spoiled drc-extra-zone drc-extra-top drc-min-area drc-extra drc-extra-windows-spoiled \
  drc-extra-whole drc-extra-spoiled

# Scan shift through every chain of the placed zone
zone-scan-sim: zone-place
	python3 scripts/scan_shift.py

.PHONY: zone-scan-sim

# Hand-off views of each routed level: GDS (the top's with its zones merged
# in), LEF, Liberty and SPEF per corner, netlist and the SDC of every mode.
# The SPEF files are sign-off's extraction, which the views step runs.
HANDOFF = $(BUILD)/handoff
handoff-zone handoff-top: handoff-%: %-antenna
	$(call write_views,zic_$*,$(call results_of,zic_$*)/6_final,$(HANDOFF)/zic_$*)
	openroad -python -exit -no_splash scripts/lef_outline.py $(call results_of,zic_$*)/6_final.odb $(HANDOFF)/zic_$*/zic_$*.lef
	cp $(call results_of,zic_$*)/6_final.v $(HANDOFF)/zic_$*/zic_$*.v
	rm -f $(HANDOFF)/zic_$*/zic_$*.spef
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) spef=$(view_spef_slow);; typ) spef=$(view_spef_typ);; fast) spef=$(view_spef_fast);; esac; \
	  cp $(HANDOFF)/zic_$*/parasitics/parasitics/$$spef.spef $(HANDOFF)/zic_$*/zic_$*_$$corner.spef || exit 1; \
	done
	cp constraints/zic_$*_*.sdc $(HANDOFF)/zic_$*/
	ls -l $(HANDOFF)/zic_$*

# Scan chain and MBIST lists, traced through the final databases of both
# levels
handoff-lists: zone-antenna top-antenna
	mkdir -p $(HANDOFF)/zic_zone $(HANDOFF)/zic_top
	openroad -python -no_splash -exit scripts/scan_chains.py \
	  --zone $(call results_of,zic_zone)/6_final.odb --top $(call results_of,zic_top)/6_final.odb \
	  --zone-out $(HANDOFF)/zic_zone/zic_zone_scan_chains.txt --top-out $(HANDOFF)/zic_top/zic_top_scan_chains.txt
	openroad -python -no_splash -exit scripts/bist_list.py \
	  --zone $(call results_of,zic_zone)/6_final.odb --top $(call results_of,zic_top)/6_final.odb \
	  --out $(HANDOFF)/zic_top/zic_top_bist_groups.txt

# The same tracing with one connection moved in memory, which must fail
# (status 1, where a crash gives 3)
handoff-lists-spoiled:
	mkdir -p $(BUILD)/handoffcheck
	@openroad -python -no_splash -exit scripts/scan_chains.py --spoil \
	  --zone $(call results_of,zic_zone)/6_final.odb \
	  --zone-out $(BUILD)/handoffcheck/zic_zone_scan_chains_spoiled.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "handoff-lists-spoiled: scan_chains exited $$status, not 1"; exit 1; fi
	@openroad -python -no_splash -exit scripts/bist_list.py --spoil \
	  --zone $(call results_of,zic_zone)/6_final.odb --top $(call results_of,zic_top)/6_final.odb \
	  --out $(BUILD)/handoffcheck/zic_top_bist_groups_spoiled.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "handoff-lists-spoiled: bist_list exited $$status, not 1"; exit 1; fi
	@echo "handoff-lists-spoiled: both tracings failed"

handoff: handoff-zone handoff-top handoff-lists

# Readback of every hand-off view, and of a copy with one view spoiled: a
# zone turned in the top's GDS, a cut Liberty file and an empty SPEF file
handoff-check:
	$(PYTHON_EXE) scripts/handoff_check.py

handoff-check-spoiled:
	@for spoil in orientation liberty spef; do \
	  $(PYTHON_EXE) scripts/handoff_check.py --spoil $$spoil; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "handoff-check-spoiled: $$spoil exited $$status, not 1"; exit 1; \
	  fi; \
	done; \
	echo "handoff-check-spoiled: every spoiled view failed"

.PHONY: handoff handoff-zone handoff-top handoff-lists handoff-lists-spoiled handoff-check handoff-check-spoiled

# Floorplan, utilization and scan checks on the newest database of each level
zone-check top-check: %-check:
	bash scripts/check_layout.sh $*

# The same checks on a spoiled copy, which must fail every item
zone-check-spoiled top-check-spoiled: %-check-spoiled:
	bash scripts/check_layout.sh $* spoiled

.PHONY: zone-check top-check zone-check-spoiled top-check-spoiled

# Metal minimum area at the zones' edges of the top's GDS, read flat, and on a
# copy with one small Metal3 square added (must fail). It stands in for the
# sign-off DRC's reading of those edges, which is open in signoff/pending.
top-edge-area:
	$(PYTHON_EXE) scripts/check_edge_area.py

top-edge-area-spoiled:
	$(PYTHON_EXE) scripts/check_edge_area.py --spoil

.PHONY: top-edge-area top-edge-area-spoiled

# Four-state reset check of the RTL and the synthesized netlists, and of a
# copy of the RTL with one control register's reset removed (must fail)
xcheck:
	python3 scripts/xcheck.py

xcheck-spoiled:
	python3 scripts/xcheck.py --spoil

# History broadcast stages on the top's netlist, and on a copy with one leg
# changed (extra or remove, must fail)
BROADCAST_SPOIL ?= extra

broadcast-check:
	python3 scripts/broadcast_check.py

broadcast-check-spoiled:
	python3 scripts/broadcast_check.py --spoil $(BROADCAST_SPOIL)

# Scan shift through all 32 chains of the final top and zones in the order
# of the hand-off chain list, and with a wrong chain length or flops swapped
# in the list, or two swapped scan inputs (length, order or swap, must fail)
SCAN_LIST ?= $(HANDOFF)/zic_top/zic_top_scan_chains.txt
SCAN_SPOIL ?= length

scan-sim:
	python3 scripts/scan_shift_top.py --chain-list $(SCAN_LIST)

scan-sim-spoiled:
	python3 scripts/scan_shift_top.py --chain-list $(SCAN_LIST) --spoil $(SCAN_SPOIL)

.PHONY: xcheck xcheck-spoiled broadcast-check broadcast-check-spoiled scan-sim scan-sim-spoiled

# The bench's run at the nominal frame rate (one input every 450 cycles),
# which is too long for the sign-off bench's 40 s, built from the RTL with
# the kit's SRAM and clock gate models. It fails unless the log ends with
# BENCH PASS.
BENCH_NOMINAL = $(BUILD)/bench_nominal
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench-nominal:
	@mkdir -p $(BENCH_NOMINAL)
	@echo "bench-nominal: building into $(BENCH_NOMINAL)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module zic_tb \
	  --Mdir $(BENCH_NOMINAL)/obj -o bench -j 4 --x-initial unique --x-assign unique \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(foreach size,256x32 512x32 512x64,$(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	  -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v \
	  $(TOP_VERILOG) tb/zic_tb.sv >$(BENCH_NOMINAL)/build.log 2>&1 \
	  || { tail -20 $(BENCH_NOMINAL)/build.log; exit 1; }
	@echo "bench-nominal: running +test=nominal, log in $(BENCH_NOMINAL)/run.log"
	@start=$$(date +%s.%N); \
	$(BENCH_NOMINAL)/obj/bench +verilator+seed+1 +test=nominal +period_ns=8.68 >$(BENCH_NOMINAL)/run.log 2>&1; \
	status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -e "latency:" -e "^FIGURE" -e "nominal idle:" -e "held off" -e "] ERROR " $(BENCH_NOMINAL)/run.log | head -80; \
	last=$$(grep -v "^- " $(BENCH_NOMINAL)/run.log | grep . | tail -1); \
	cycles=$$(sed -n 's/.*cycle \([0-9]*\)\] run nominal ends.*/\1/p' $(BENCH_NOMINAL)/run.log); \
	printf 'bench-nominal: %s clk cycles in %.1f s\n' "$${cycles:-no}" "$$seconds"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
	  || grep -q -e "BENCH FAIL" -e "] ERROR " -e "%Error" $(BENCH_NOMINAL)/run.log; then \
	  echo "bench-nominal: FAIL"; exit 1; \
	fi; \
	echo "bench-nominal: PASS"

.PHONY: bench-nominal

# Probes of the RTL's reset and ring timing, measurements behind the figures
# of the interface document (runs probe-1 and probe-2), not checks of the
# bench
probe-resets probe-ring: probe-%:
	python3 scripts/probe_$*.py

.PHONY: probe-resets probe-ring

# MBIST of the RTL and of both levels' final netlists, clean and with a
# stuck-at bit on each of the 17 macros in turn, and on the RTL with the
# bench expecting the next macro's bit (must fail)
bist-faults:
	python3 scripts/bist_faults.py

bist-faults-spoiled:
	python3 scripts/bist_faults.py --spoil --netlist rtl

.PHONY: bist-faults bist-faults-spoiled

# Sign-off of each level, and of each level's power in MBIST mode. The
# zone's MBIST run is a whole one, since the top's MBIST configuration
# counts each zone at its power and takes only a run that passed.
signoff-zone:
	signoff run signoff/zic_zone.toml -j $(NUM_CORES)

signoff-top: signoff-zone
	signoff run signoff/zic_top.toml -j $(NUM_CORES)

signoff-mbist: signoff-top
	signoff run signoff/zic_zone_mbist.toml -j $(NUM_CORES)
	signoff run signoff/zic_top_mbist.toml -j $(NUM_CORES) --only power,ir

# Every result from a clean checkout: both levels to GDS, the hand-off views
# and the sign-off runs. The zone's views are written first, in a make of
# their own, because the top's stage stamps carry their content.
all:
	$(MAKE) --no-print-directory zone-views
	$(MAKE) --no-print-directory handoff signoff-mbist

.PHONY: signoff-zone signoff-top signoff-mbist all

# Both levels built and signed off, then every own check, with one summary
# table; nonzero unless both levels give SIGNOFF PASS and every check passes
signoff:
	THREADS=$(NUM_CORES) bash scripts/signoff_all.sh

.PHONY: signoff

# Power baseline: the sign-off command's power check on the final databases
# at both workloads, the full-load workload of the sign-off configurations
# (32 frames back to back) and one frame period at the nominal rate
# (+test=nominal), and the MBIST workload. At the top each zone counts with
# the power of the zone's own run at the same workload, by reference to that
# run, which must be a whole sign-off run that passed: power-zone-runs makes
# the MBIST and nominal-rate ones (hours; the functional one is signoff-zone).
# The tables split each run by unit (scripts/power_units.py) and frame phase
# (scripts/power_phases.py), and estimate what each planned clock gate saves
# (scripts/power_gates.py).
POWER_OUT ?= $(BUILD)/power2
ZONE_RUNS ?= $(BUILD)/signoff
power_run = signoff run signoff/$(1).toml -j $(NUM_CORES) --only power$(3) --out $(POWER_OUT)/$(2)
power-zone-runs:
	signoff run signoff/zic_zone_mbist.toml -j $(NUM_CORES)
	signoff run signoff/zic_zone_nominal.toml -j $(NUM_CORES)

power-baseline:
	@for run in zic_zone zic_zone_mbist zic_zone_nominal; do \
	  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); sys.exit(r["verdict"] != "PASS")' \
	    $(ZONE_RUNS)/$$run/report.json || { echo "power-baseline: no passed run at $(ZONE_RUNS)/$$run"; exit 1; }; \
	done
	$(call power_run,zic_top,top)
	$(call power_run,zic_top_mbist,top_mbist,$(comma)ir)
	$(call power_run,zic_top_nominal,top_nominal)
	$(MAKE) --no-print-directory power-tables

comma := ,
power_units = python3 scripts/power_units.py --run $(1) --level $(2) --out $(POWER_OUT)/$(3).txt \
  --instances $(POWER_OUT)/$(3)_instances.tsv $(if $(4),--zone-run $(4))
power-tables:
	$(call power_units,$(ZONE_RUNS)/zic_zone,zone,zone)
	$(call power_units,$(ZONE_RUNS)/zic_zone_mbist,zone,zone_mbist)
	$(call power_units,$(ZONE_RUNS)/zic_zone_nominal,zone,zone_nominal)
	$(call power_units,$(POWER_OUT)/top,top,top,$(ZONE_RUNS)/zic_zone)
	$(call power_units,$(POWER_OUT)/top_mbist,top,top_mbist,$(ZONE_RUNS)/zic_zone_mbist)
	$(call power_units,$(POWER_OUT)/top_nominal,top,top_nominal,$(ZONE_RUNS)/zic_zone_nominal)
	python3 scripts/power_phases.py --test workload --report $(POWER_OUT)/top/report.json \
	  --out $(POWER_OUT)/phases_workload
	python3 scripts/power_phases.py --test mbist --report $(POWER_OUT)/top_mbist/report.json \
	  --out $(POWER_OUT)/phases_mbist
	python3 scripts/power_phases.py --test nominal --figures nominal_from_ns nominal_to_ns \
	  --out $(POWER_OUT)/phases_nominal
	for level in zone top; do \
	  python3 scripts/power_gates.py --level $$level --full $(POWER_OUT)/$${level}_instances.tsv \
	    --nominal $(POWER_OUT)/$${level}_nominal_instances.tsv --full-phases $(POWER_OUT)/phases_workload/phases.txt \
	    --nominal-phases $(POWER_OUT)/phases_nominal/phases.txt --out $(POWER_OUT)/gates_$$level.txt || exit 1; \
	done

.PHONY: power-zone-runs power-baseline power-tables

# Flat timing of the top with its four zones, from the sign-off outputs:
# slack in every mode and corner, the zone port budgets, the SRAM margin
FLAT_TOP ?= $(BUILD)/signoff/zic_top
FLAT_ZONE ?= $(BUILD)/signoff/zic_zone
FLAT_JOBS ?= 2
flat_timing = python3 scripts/flat_timing.py --top $(FLAT_TOP) --zone $(FLAT_ZONE) --jobs $(FLAT_JOBS)

flat-timing:
	$(flat_timing) --out $(BUILD)/flat/run

# Each flat check on a spoiled input must fail: a halved clock period
# (slack and SRAM margin) and zero port budgets exit 1, a truncated SPEF
# exits 2 because the session can't read it.
flat-timing-spoiled:
	@for case in period:1 budget:1 spef:2; do \
	  kind=$${case%:*}; expected=$${case#*:}; \
	  $(flat_timing) --spoil $$kind --out $(BUILD)/flat/spoiled-$$kind; status=$$?; \
	  if [ $$status -ne $$expected ]; then \
	    echo "flat-timing-spoiled: $$kind exited $$status, not $$expected"; exit 1; \
	  fi; \
	done; \
	echo "flat-timing-spoiled: every spoiled input failed"

.PHONY: flat-timing flat-timing-spoiled
