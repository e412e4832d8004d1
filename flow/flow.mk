# Physical design flow: synthesis by OpenROAD-flow-scripts, then the project's own stages
#
#   make flow-synth-LEVEL      netlist, build/flow/LEVEL/1_synth.v
#   make flow-floorplan-LEVEL  outline, macros, pins, taps and scan flops, 2_floorplan.odb
#   make flow-place-LEVEL      power grid and placement, 3_pdn.odb, 4_1_global.odb and 4_place.odb
#   make flow-cts-LEVEL        clock tree and timing repair, 5_cts.odb
#   make flow-grt-LEVEL        global routing and repair, 5_1_grt.odb
#   make flow-route-LEVEL      detailed routing, antennas and fill, 6_final.odb with DEF, netlist and SPEF
#   make flow-eco-LEVEL        timing ECO on extracted parasitics, 6_eco.odb with DEF, netlist and SPEF
#   make flow-gds-LEVEL        merged layout, 6_eco.gds
#   make flow-views-LEVEL      abstract and timing views of a routed partition
#   make flow-image-LEVEL      picture of the placed level, and the bank's congestion estimate
#   make flow-check-LEVEL      floorplan and scan targets on the placed database
#   make flow-early-LEVEL      signoff's early run on the placed database
#   make flow-ci               the bank through global placement, with its checks
#
# Every stage is redone when the content of its inputs changes, never for a date alone.
# FLOW_HOLD_SYNTH=1 keeps the netlists in hand while the RTL is being edited.

FLOW_LEVELS := dir_bank dir_engine dir_slice
FLOW_PARTITIONS := dir_bank dir_engine
FLOW_BUILD := build/flow
# Threads of a level's stages: a stage's result repeats only at the same count, so each level has its
# own, pinned here: the partitions 7, the top 14.
# FLOW_THREADS on make's command line sets every level's count at once.
FLOW_THREADS ?= 7
FLOW_THREADS_dir_slice ?= 14
flow_threads = $(if $(filter command line,$(origin FLOW_THREADS)),$(FLOW_THREADS),$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)))
FLOW_PYTHON ?= python3
FLOW_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FLOW_IMAGE_WIDTH := 800

# The platform sets its own list, so ours goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(call flow_threads,$(1))
flow_orfs_results = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base
flow_vars = $(FLOW_BUILD)/$(1)/orfs/objects/asap7/$(1)/base/vars.tcl

# The platform's vars target appends to vars.tcl, so the file is removed first.
flow_vars_refresh = rm -f $(call flow_vars,$(1)) && $(call flow_orfs,$(1)) vars >/dev/null
flow_rtl = $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# One of the own stages in OpenROAD, with its log: level, script, log name, more environment
flow_openroad = mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports && \
  $(4) FLOW_VARS=$(CURDIR)/$(call flow_vars,$(1)) FLOW_DIR=$(CURDIR)/flow \
  FLOW_LEVEL_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  openroad -exit -no_init -no_splash -threads $(call flow_threads,$(1)) $(2) \
  > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }

# A key holds the hash of a stage's inputs and is rewritten only when that changes.
flow_key = mkdir -p $(@D) && { sha256sum $(filter-out FLOW_FORCE,$^); echo '$(1)'; } | sha256sum > $@.new && \
  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FLOW_FORCE
FLOW_FORCE:

FLOW_SETTINGS := flow/common.mk flow/scripts/load.tcl
FLOW_VIEW_FILES := .lef $(foreach mode,_ _flow_,$(foreach corner,slow typical fast,$(mode)$(corner).lib $(mode)$(corner)_early.lib))

# Stage whose database the floorplan check reads besides the floorplan's: the placed one in CI, the final one
# in make own-checks
CHECK_STAGE ?= 4_place
FLOW_VIEWS := $(foreach partition,$(FLOW_PARTITIONS),$(foreach view,$(FLOW_VIEW_FILES),$(FLOW_BUILD)/$(partition)/views/$(partition)$(view)))

# Routing reserve for pin access
# The engine is at 56%, where its table's wiring fills the horizontal layers in the middle third of
# the block. With the smaller reserve and the router's own rounds it came down to a few hundred
# overflowed edges and no further (Engine table rework, in runs/), so those go on to detailed
# routing, which has track assignment and pin access of its own. The top uses 17% of its tracks,
# and its overflow at the default was one to three tracks in a few channel cells where the
# crossbar meets the partitions' pins. Its router did not clear the last of them in 30 rounds, so
# they go on to detailed routing after 10. Its repair after global routing is its own, inside the
# router's incremental mode (global_route.tcl).
flow_grt_settings = $(if $(filter dir_engine dir_slice,$(1)),GRT_ADJUSTMENT=0.15 GRT_ALLOW_CONGESTION=1)$(if $(filter dir_slice,$(1)), GRT_ITERATIONS=10 GRT_SKIP_REPAIR=1)

# Detailed routing
# No level caps its router. The top's used to stop after the first iteration, when its global route
# on the first-pass floorplan left 8,408 overflowed M6 edges. On the derived outline, with its pins
# clear of the M6 straps, the router reached 0 markers in 28 iterations (run T6). A cap can still be
# set as DRT_END_ITERATION=N for a level here.
flow_drt_settings =

# Wires that the ECO routes again: every one at every level. On the bank the SRAM channels did not
# converge otherwise (eco.tcl); on the top 1,051 changed nets stayed at 2,216 markers in the channels
# between the partitions for 25 iterations among the kept wires (run T6g); on the engine at 56%
# 260 changed cells left 100 markers for 20 iterations among the kept wires, and 109 after their
# nets were routed again (run L1).
flow_eco_settings = ECO_REROUTE_ALL=1

# The top's layout takes the partitions' abstracts and layouts as it takes a macro's.
# ADDITIONAL_LEFS itself must not be set on the command line, because that drops the platform's
# LEFs of the RVT and SLVT cells, and KLayout then places those cells as empty dummies without
# their size, off their places in every flipped row.
flow_top_gds_settings = GDS_PARTITION_LEFS='$(foreach partition,$(FLOW_PARTITIONS),$(CURDIR)/$(FLOW_BUILD)/$(partition)/views/$(partition).lef)' \
  ADDITIONAL_GDS='$(foreach partition,$(FLOW_PARTITIONS),$(CURDIR)/$(FLOW_BUILD)/$(partition)/6_eco.gds)'

# Every stage that times the design reads the level's constraints, so a change to them redoes it.
flow_sdc = constraints/$(1)_func.sdc constraints/$(1)_flow.sdc $(wildcard constraints/$(1)_references.tcl)

define flow_level

# Synthesis
$(FLOW_BUILD)/$(1)/1_synth.key: $(call flow_rtl,$(1)) designs/$(1).json flow/$(1)/config.mk flow/common.mk flow/scripts/strip_parameters.py $(call flow_sdc,$(1)) FLOW_FORCE
	@$$(call flow_key,$(FLOW_DONT_USE))

$(FLOW_BUILD)/$(1)/1_synth.v: $(if $(FLOW_HOLD_SYNTH),,$(FLOW_BUILD)/$(1)/1_synth.key)
	$$(call flow_orfs,$(1)) clean_synth
	$$(call flow_vars_refresh,$(1))
	$$(call flow_orfs,$(1)) $(CURDIR)/$(call flow_orfs_results,$(1))/1_2_yosys.v
	mkdir -p $(FLOW_BUILD)/$(1)/reports
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/synth_stat.txt
	cp $(call flow_orfs_results,$(1))/1_2_yosys.v $$@.new
	$(if $(filter dir_slice,$(1)),$(FLOW_PYTHON) flow/scripts/strip_parameters.py $$@.new $(FLOW_PARTITIONS))
	mv $$@.new $$@

# Floorplan: outline, macros, pins, taps and scan flops
# The top's and the bank's ECO scripts in their folders are left out of this stage's inputs, so that a
# change to them redoes the ECO stage alone. The engine's count, as they did when its floorplan was built.
# The engine's table pins face the banks' own, so the engine reads the bank's floorplan.
$(FLOW_BUILD)/$(1)/2_floorplan.key: $(FLOW_BUILD)/$(1)/1_synth.v flow/$(1)/config.mk $(FLOW_SETTINGS) $(call flow_sdc,$(1)) \
    flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/utilization.tcl \
    $(filter-out $(if $(filter dir_slice dir_bank,$(1)),flow/$(1)/eco_%.tcl),$(wildcard flow/$(1)/*.tcl)) flow/scripts/slice_outline.tcl $(if $(filter dir_slice,$(1)),$(FLOW_VIEWS)) \
    $(if $(filter dir_engine,$(1)),$(FLOW_BUILD)/dir_bank/2_floorplan.odb) FLOW_FORCE
	@$$(call flow_key)

# Settings are exported again, since a held netlist keeps the ones of its own synthesis.
$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/2_floorplan.key
	@$$(call flow_vars_refresh,$(1))
	@$$(call flow_openroad,$(1),flow/scripts/floorplan.tcl,2_floorplan)
	@cat $(FLOW_BUILD)/$(1)/reports/outline.txt

# Power grid
$(FLOW_BUILD)/$(1)/3_pdn.key: $(FLOW_BUILD)/$(1)/2_floorplan.odb flow/scripts/pdn_$(if $(filter dir_slice,$(1)),top,partition).tcl FLOW_FORCE
	@$$(call flow_key)

$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/3_pdn.key
	@$$(call flow_openroad,$(1),flow/scripts/pdn_$(if $(filter dir_slice,$(1)),top,partition).tcl,3_pdn)

# Global placement and scan stitching
$(FLOW_BUILD)/$(1)/4_1_global.key: $(FLOW_BUILD)/$(1)/3_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(wildcard flow/$(1)/keepout.tcl flow/$(1)/density.tcl flow/$(1)/placement_clocks.tcl) FLOW_FORCE
	@$$(call flow_key)

$(FLOW_BUILD)/$(1)/4_1_global.odb: $(FLOW_BUILD)/$(1)/4_1_global.key
	@$$(call flow_openroad,$(1),flow/scripts/global_place.tcl,4_1_global)

# Electrical repair and legal placement
$(FLOW_BUILD)/$(1)/4_place.key: $(FLOW_BUILD)/$(1)/4_1_global.odb $(call flow_sdc,$(1)) flow/scripts/place.tcl $(wildcard flow/$(1)/placement_clocks.tcl) $(if $(filter dir_slice,$(1)),$(FLOW_VIEWS)) FLOW_FORCE
	@$$(call flow_key)

$(FLOW_BUILD)/$(1)/4_place.odb: $(FLOW_BUILD)/$(1)/4_place.key
	@$$(call flow_openroad,$(1),flow/scripts/place.tcl,4_place)
	@cat $(FLOW_BUILD)/$(1)/reports/place_slack.txt

# Clock tree and timing repair; the top's own tree procedures are its input alone
$(FLOW_BUILD)/$(1)/5_cts.key: $(FLOW_BUILD)/$(1)/4_place.odb $(call flow_sdc,$(1)) flow/scripts/cts.tcl $(if $(filter dir_slice,$(1)),flow/scripts/cts_top.tcl) FLOW_FORCE
	@$$(call flow_key)

$(FLOW_BUILD)/$(1)/5_cts.odb: $(FLOW_BUILD)/$(1)/5_cts.key
	@$$(call flow_openroad,$(1),flow/scripts/cts.tcl,5_cts)
	@cat $(FLOW_BUILD)/$(1)/reports/cts_slack.txt

# Global routing and repair
$(FLOW_BUILD)/$(1)/5_1_grt.key: $(FLOW_BUILD)/$(1)/5_cts.odb $(call flow_sdc,$(1)) flow/scripts/global_route.tcl $(if $(filter dir_slice,$(1)),flow/scripts/global_route_top.tcl flow/scripts/cts_top.tcl) FLOW_FORCE
	@$$(call flow_key,$(call flow_grt_settings,$(1)))

$(FLOW_BUILD)/$(1)/5_1_grt.odb: $(FLOW_BUILD)/$(1)/5_1_grt.key
	@$$(call flow_openroad,$(1),flow/scripts/global_route.tcl,5_1_grt,$(call flow_grt_settings,$(1)))
	$(if $(filter dir_slice,$(1)),@$$(call flow_openroad,$(1),flow/scripts/global_route_top.tcl,5_1_grt_top,$(call flow_grt_settings,$(1))))
	@cat $(FLOW_BUILD)/$(1)/reports/grt_slack.txt

# Detailed routing, antennas and fill, with the netlist, DEF and SPEF
$(FLOW_BUILD)/$(1)/6_final.key: $(FLOW_BUILD)/$(1)/5_1_grt.odb $(call flow_sdc,$(1)) flow/scripts/detail_route.tcl FLOW_FORCE
	@$$(call flow_key,$(call flow_drt_settings,$(1)))

$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/6_final.key
	@$$(call flow_openroad,$(1),flow/scripts/detail_route.tcl,6_final,$(call flow_drt_settings,$(1)))
	@cat $(FLOW_BUILD)/$(1)/reports/route_slack.txt

# Timing ECO on extracted parasitics, in two rounds, and a third at the top
$(FLOW_BUILD)/$(1)/6_eco.key: $(FLOW_BUILD)/$(1)/6_final.odb $(call flow_sdc,$(1)) flow/scripts/eco.tcl $(wildcard flow/$(1)/keepout.tcl flow/$(1)/eco_swap.tcl flow/$(1)/eco_repair.tcl) $(if $(filter dir_slice,$(1)),flow/dir_engine/eco_swap.tcl) FLOW_FORCE
	@$$(call flow_key,$(call flow_grt_settings,$(1)) $(call flow_drt_settings,$(1)) $(call flow_eco_settings,$(1))$(if $(filter dir_slice,$(1)), ECO_ROUNDS=3))

$(FLOW_BUILD)/$(1)/6_eco.odb: $(FLOW_BUILD)/$(1)/6_eco.key
	@$$(call flow_openroad,$(1),flow/scripts/eco.tcl,6_eco,$(call flow_grt_settings,$(1)) $(call flow_drt_settings,$(1)) $(call flow_eco_settings,$(1)))
	@$$(call flow_openroad,$(1),flow/scripts/eco.tcl,6_eco_2,ECO_SOURCE=6_eco ECO_ROUND=2 $(call flow_grt_settings,$(1)) $(call flow_drt_settings,$(1)) $(call flow_eco_settings,$(1)))
	$(if $(filter dir_slice,$(1)),@$$(call flow_openroad,$(1),flow/scripts/eco.tcl,6_eco_3,ECO_SOURCE=6_eco ECO_ROUND=3 $(call flow_grt_settings,$(1)) $(call flow_drt_settings,$(1)) $(call flow_eco_settings,$(1))))
	@cat $(FLOW_BUILD)/$(1)/reports/eco_slack.txt

# GDS, merged with the cells' and the partitions' layouts by the stock KLayout step
$(FLOW_BUILD)/$(1)/6_eco.gds: $(FLOW_BUILD)/$(1)/6_eco.odb $(if $(filter dir_slice,$(1)),$(foreach partition,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(partition)/6_eco.gds))
	cp $(FLOW_BUILD)/$(1)/6_eco.def $(call flow_orfs_results,$(1))/6_final.def
	$$(call flow_orfs,$(1)) $(if $(filter dir_slice,$(1)),$(flow_top_gds_settings)) do-gds > $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/6_gds.log; exit 1; }
	cp $(call flow_orfs_results,$(1))/6_final.gds $$@

# Views of the routed level, one corner and mode a session: the functional ones to hand off, the flow's for the top
$(FLOW_BUILD)/$(1)/views.key: $(FLOW_BUILD)/$(1)/6_eco.odb $(call flow_sdc,$(1)) flow/scripts/views.tcl FLOW_FORCE
	@$$(call flow_key)

$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/views.key
	@for mode in func flow; do for corner in slow typical fast; do \
	  $$(call flow_openroad,$(1),flow/scripts/views.tcl,views_$$$${mode}_$$$${corner},FLOW_CORNERS=$$$${corner} VIEW_MODE=$$$${mode} VIEW_SOURCE=6_eco) || exit 1; \
	done; done

# The timing views come with the abstract.
$(foreach view,$(filter-out .lef,$(FLOW_VIEW_FILES)),$(FLOW_BUILD)/$(1)/views/$(1)$(view)): $(FLOW_BUILD)/$(1)/views/$(1).lef
	@:

# Picture of the placed level, and for the bank the RUDY congestion estimate, which needs the GUI
$(FLOW_BUILD)/$(1)/image.key: $(FLOW_BUILD)/$(1)/4_place.odb flow/scripts/layout_image.tcl flow/scripts/layout_image.py FLOW_FORCE
	@$$(call flow_key)

$(FLOW_BUILD)/$(1)/reports/$(1)_placed.png: $(FLOW_BUILD)/$(1)/image.key
	@$$(call flow_openroad,$(1),-gui -no_settings flow/scripts/layout_image.tcl,layout_image,QT_QPA_PLATFORM=offscreen \
	  IMAGE_DB=$(CURDIR)/$(FLOW_BUILD)/$(1)/4_place.odb IMAGE_SHAPES=$(CURDIR)/$(FLOW_BUILD)/$(1)/reports/shapes.txt \
	  $(if $(filter dir_bank,$(1)),IMAGE_RUDY=$(CURDIR)/$(FLOW_BUILD)/$(1)/reports/rudy.csv))
	$(FLOW_KLAYOUT_PYTHON) flow/scripts/layout_image.py $(FLOW_BUILD)/$(1)/reports/shapes.txt $$@ $(FLOW_IMAGE_WIDTH) \
	  $(if $(filter dir_bank,$(1)),$(FLOW_BUILD)/$(1)/reports/rudy.csv $(FLOW_BUILD)/$(1)/reports/$(1)_rudy.png)

.PHONY: flow-synth-$(1) flow-floorplan-$(1) flow-place-$(1) flow-cts-$(1) flow-grt-$(1) flow-route-$(1) flow-eco-$(1) flow-gds-$(1) flow-views-$(1) flow-image-$(1) flow-check-$(1) flow-early-$(1)
flow-synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
flow-floorplan-$(1): $(FLOW_BUILD)/$(1)/2_floorplan.odb
flow-place-$(1): $(FLOW_BUILD)/$(1)/4_place.odb
flow-cts-$(1): $(FLOW_BUILD)/$(1)/5_cts.odb
flow-grt-$(1): $(FLOW_BUILD)/$(1)/5_1_grt.odb
flow-route-$(1): $(FLOW_BUILD)/$(1)/6_final.odb
flow-eco-$(1): $(FLOW_BUILD)/$(1)/6_eco.odb
flow-gds-$(1): $(FLOW_BUILD)/$(1)/6_eco.gds
flow-views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef
flow-image-$(1): $(FLOW_BUILD)/$(1)/reports/$(1)_placed.png

flow-check-$(1): $(FLOW_BUILD)/$(1)/2_floorplan.odb $(FLOW_BUILD)/$(1)/$$(CHECK_STAGE).odb
	@$$(call flow_openroad,$(1),scripts/check_floorplan.tcl,check_start,CHECK_PART=start CHECK_DB=$(CURDIR)/$(FLOW_BUILD)/$(1)/2_floorplan.odb)
	@grep -E "^(starting utilization|floorplan check)" $(FLOW_BUILD)/$(1)/logs/check_start.log
	@$$(call flow_openroad,$(1),scripts/check_floorplan.tcl,check_floorplan,CHECK_PART=layout CHECK_DB=$(CURDIR)/$(FLOW_BUILD)/$(1)/$$(CHECK_STAGE).odb)
	@grep -E "^(scan chain|utilization|vt mix|floorplan check)" $(FLOW_BUILD)/$(1)/logs/check_floorplan.log

flow-early-$(1): $(FLOW_BUILD)/$(1)/4_place.odb
	signoff run signoff/$(1).toml --early $(FLOW_BUILD)/$(1)/4_place.odb --out build/signoff_early/$(1) -j $(FLOW_THREADS)

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Synthesized netlists for an early run on a level that is not placed
.PHONY: flow-early-synth-%
flow-early-synth-%: $(FLOW_BUILD)/%/1_synth.v
	signoff run signoff/$*.toml --early $(FLOW_BUILD)/$*/1_synth.v --out build/signoff_early/$* -j $(FLOW_THREADS)

# CI: the bank through global placement, which fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
.PHONY: flow-ci
flow-ci: $(FLOW_BUILD)/dir_bank/4_1_global.odb
	@$(call flow_openroad,dir_bank,flow/scripts/ci.tcl,ci)
	@grep -E "^ci:" $(FLOW_BUILD)/dir_bank/logs/ci.log
