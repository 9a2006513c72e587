# Palisade-MND build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# A pipe fails when any of its commands fails.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := ink-place
.PHONY: FORCE

# ink partition
INK_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/mnd_ink.json"))["files"])')
INK_SDC := constraints/mnd_ink.sdc
INK_CONFIG := flow/mnd_ink/config.mk
INK_FLOOR := flow/mnd_ink/floorplan.mk flow/mnd_ink/floorplan.py flow/mnd_ink/scan_swap.tcl \
	flow/mnd_ink/pdn.tcl
INK_PLACE := flow/mnd_ink/place.mk flow/mnd_ink/scan_stitch.tcl flow/mnd_ink/check_place.tcl

INK_WORK := $(CURDIR)/build/mnd_ink
INK_RESULTS := $(INK_WORK)/results/asap7/mnd_ink/base
INK_LOGS := $(INK_WORK)/logs/asap7/mnd_ink/base
INK_REPORTS := $(INK_WORK)/reports/asap7/mnd_ink/base
INK_PLAN := $(INK_WORK)/plan
INK_STAMPS := $(INK_WORK)/stamps
INK_CORES ?= 6

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin and must stay out of the netlist.
INK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs one step at a time: its steps share files that make can't see.
INK_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mnd_ink/config.mk WORK_HOME=$(INK_WORK) \
	NUM_CORES=$(INK_CORES) INK_PLAN=$(INK_PLAN) \
	VERILOG_FILES="$(abspath $(INK_RTL))" DONT_USE_CELLS="$(INK_DONT_USE)" $(INK_ORFS_ARGS)

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their sums and is rewritten only when they differ, and the stage's
# database depends on the stamp alone, never on the date of an input.
# Arguments: stage, input files, settings, and a command whose output counts too.
define stamp
	@mkdir -p $(INK_STAMPS)
	@{ sha256sum $(2) && $(if $(4),$(4) &&) echo '$(3)'; } > $(INK_STAMPS)/$(1).new
	@if cmp -s $(INK_STAMPS)/$(1).new $(INK_STAMPS)/$(1); then rm $(INK_STAMPS)/$(1).new; \
	else mv $(INK_STAMPS)/$(1).new $(INK_STAMPS)/$(1); echo "$(1): inputs changed"; fi
endef

.PHONY: ink-synth ink-floorplan ink-global-place ink-place ink-check ink-early ink-picture ink-clean

ink-synth: $(INK_RESULTS)/1_synth.odb
ink-floorplan: $(INK_RESULTS)/2_floorplan.odb
ink-global-place: $(INK_RESULTS)/3_3_place_gp.odb
ink-place: $(INK_RESULTS)/3_place.odb

$(INK_STAMPS)/synth: FORCE
	$(call stamp,synth,$(INK_RTL) $(INK_SDC) $(INK_CONFIG) flow/mnd_ink/synth.mk,$(INK_DONT_USE))

$(INK_RESULTS)/1_synth.odb: $(INK_STAMPS)/synth
	$(INK_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	openroad -python -exit flow/mnd_ink/cell_count.py $@ | tee $(INK_REPORTS)/synth_cells.txt

# The netlist's src attributes follow the RTL's line numbers, so they are left
# out of its sum.
INK_NETLIST_SUM = grep -v '(\* src = ' $(INK_RESULTS)/1_2_yosys.v | sha256sum

$(INK_STAMPS)/floorplan: $(INK_RESULTS)/1_synth.odb FORCE
	$(call stamp,floorplan,$(INK_CONFIG) $(INK_FLOOR),$(INK_DONT_USE),$(INK_NETLIST_SUM))

$(INK_RESULTS)/2_floorplan.odb: $(INK_STAMPS)/floorplan
	mkdir -p $(INK_PLAN)
	openroad -python -exit flow/mnd_ink/floorplan.py $(INK_RESULTS)/1_synth.odb $(INK_PLAN) \
		> $(INK_PLAN)/plan.log
	$(INK_ORFS) do-floorplan

$(INK_STAMPS)/global-place: $(INK_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,global-place,$(INK_RESULTS)/2_floorplan.odb $(INK_CONFIG) $(INK_PLACE),$(INK_DONT_USE))

# Global placement ends with the chains stitched and is then held to its
# constraints, macros and supplies before anything else runs on it.
$(INK_RESULTS)/3_3_place_gp.odb: $(INK_STAMPS)/global-place
	$(INK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(INK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mnd_ink/check_place.tcl \
		RUN_LOG_NAME_STEM=3_3_check CHECK_ODB=$@ || { mv $@ $(@:.odb=-failed.odb); exit 1; }

$(INK_STAMPS)/place: $(INK_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,place,$(INK_RESULTS)/3_3_place_gp.odb $(INK_CONFIG) flow/mnd_ink/place.mk,$(INK_DONT_USE))

$(INK_RESULTS)/3_place.odb: $(INK_STAMPS)/place
	$(INK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, routing and GDS. The router gets eight threads whatever
# INK_CORES says.
INK_CTS := flow/mnd_ink/cts.mk flow/mnd_ink/cts_detach.tcl flow/mnd_ink/cts_repair.tcl flow/mnd_ink/cts_balance.tcl \
	flow/mnd_ink/parasitics.tcl
INK_ROUTE := flow/mnd_ink/route.mk flow/mnd_ink/grt_clock_drivers.tcl
INK_ROUTE_ORFS = $(INK_ORFS) NUM_CORES=8

.PHONY: ink-cts ink-grt ink-route ink-final ink-gds ink-views

ink-cts: $(INK_RESULTS)/4_cts.odb
ink-grt: $(INK_RESULTS)/5_1_grt.odb
ink-route: $(INK_RESULTS)/5_route.odb
ink-final: $(INK_RESULTS)/6_final.odb
ink-gds: $(INK_RESULTS)/6_final.gds

$(INK_STAMPS)/cts: $(INK_RESULTS)/3_place.odb FORCE
	$(call stamp,cts,$(INK_RESULTS)/3_place.odb $(INK_SDC) $(INK_CONFIG) $(INK_CTS),$(INK_DONT_USE))

$(INK_RESULTS)/4_cts.odb: $(INK_STAMPS)/cts
	$(INK_ROUTE_ORFS) do-4_1_cts do-4_cts

$(INK_STAMPS)/grt: $(INK_RESULTS)/4_cts.odb FORCE
	$(call stamp,grt,$(INK_RESULTS)/4_cts.odb $(INK_CONFIG) $(INK_CTS) $(INK_ROUTE),$(INK_DONT_USE))

# Global routing stops on overflow, so detailed routing never starts on a
# congested database.
$(INK_RESULTS)/5_1_grt.odb: $(INK_STAMPS)/grt
	$(INK_ROUTE_ORFS) do-5_1_grt

$(INK_STAMPS)/route: $(INK_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,route,$(INK_RESULTS)/5_1_grt.odb $(INK_CONFIG) $(INK_ROUTE),$(INK_DONT_USE))

$(INK_RESULTS)/5_route.odb: $(INK_STAMPS)/route
	$(INK_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage wins back routing's setup loss by Vt swaps, which keep
# every wire. Its parasitics are extracted in a session of their own, since
# a database written after extract_parasitics loses the router's patches.
INK_FINAL := flow/mnd_ink/final_repair.tcl flow/mnd_ink/extract.tcl

$(INK_STAMPS)/final: $(INK_RESULTS)/5_route.odb FORCE
	$(call stamp,final,$(INK_RESULTS)/5_route.odb $(INK_CONFIG) $(INK_FINAL),$(INK_DONT_USE))

$(INK_RESULTS)/6_final.odb: $(INK_STAMPS)/final
	$(INK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mnd_ink/extract.tcl RUN_LOG_NAME_STEM=6_extract \
		VIEW_ODB=$(INK_RESULTS)/5_route.odb VIEW_SPEF=$(INK_RESULTS)/5_route.spef
	$(INK_ROUTE_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/mnd_ink/final_repair.tcl \
		FINAL_SPEF=$(INK_RESULTS)/5_route.spef do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(INK_RESULTS)/6_final.gds: $(INK_RESULTS)/6_final.odb
	$(INK_ROUTE_ORFS) do-gds

# Views for the top, from the final database after its Vt swaps and from the
# parasitics that the final report extracted from it. Each corner is written
# in a session of its own, from constraints without the driving cells.
INK_VIEW_SCRIPTS := flow/mnd_ink/views.tcl
INK_VIEWS := $(addprefix $(INK_RESULTS)/,mnd_ink.lef mnd_ink_slow.lib mnd_ink_fast.lib mnd_ink_typ.lib \
	mnd_ink_slow_clock.txt mnd_ink_fast_clock.txt mnd_ink_typ_clock.txt)

ink-views: $(INK_VIEWS)

$(INK_STAMPS)/views: $(INK_RESULTS)/6_final.odb FORCE
	$(call stamp,views,$(INK_RESULTS)/6_final.odb $(INK_RESULTS)/6_final.spef $(INK_SDC) $(INK_CONFIG) \
		$(INK_VIEW_SCRIPTS))

$(INK_VIEWS) &: $(INK_STAMPS)/views
	sed '/set_driving_cell/d' $(INK_SDC) > $(INK_RESULTS)/mnd_ink_views.sdc
	for corner in slow fast typ; do \
		$(INK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mnd_ink/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$(INK_RESULTS)/6_final.odb \
			VIEW_SPEF=$(INK_RESULTS)/6_final.spef VIEW_SDC=$(INK_RESULTS)/mnd_ink_views.sdc; \
	done

ink-check: $(INK_RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py $< $(INK_PLAN)/plan.json

ink-early: $(INK_RESULTS)/3_place.odb
	signoff run signoff/mnd_ink.toml --early $< --out $(INK_WORK)/early

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
INK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
PICTURE_STAGE ?= 3_place

ink-picture: $(INK_RESULTS)/$(PICTURE_STAGE).odb
	PICTURE_ODB=$< PICTURE_DEF=$(INK_REPORTS)/$(PICTURE_STAGE).def \
		openroad -exit -no_splash flow/mnd_ink/write_def.tcl
	klayout -zz -r flow/mnd_ink/picture.py -rd design=$(INK_REPORTS)/$(PICTURE_STAGE).def \
		-rd lefs="$(INK_LEFS)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
		-rd out=$(INK_REPORTS)/mnd_ink_$(PICTURE_STAGE).png

ink-clean:
	rm -rf $(INK_WORK)/results $(INK_WORK)/logs $(INK_WORK)/reports $(INK_WORK)/objects \
		$(INK_PLAN) $(INK_STAMPS)

# top level
-include flow/mnd_top.mk
include flow/checks.mk
include flow/handoff.mk

# continuous integration
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-bench-ink ci-bench-top ci-ink ci-top

ci-bench-ink:
	signoff run signoff/mnd_ink.toml --only $(CI_CHECKS)

ci-bench-top:
	signoff run signoff/mnd_top.toml --only $(CI_CHECKS)

ci-ink: ink-place
	$(MAKE) --no-print-directory ink-check ink-early

ci-top:
	$(MAKE) --no-print-directory -j1 top-synth
	signoff run signoff/mnd_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_WORK)/early

ci:
	$(MAKE) --no-print-directory -k -j4 -O ci-bench-ink ci-bench-top ci-ink ci-top atpg-test

# sign-off
# Both levels are built again from their sources to GDS, the partition
# first, since the top reads its views. The partition's signoff run then goes
# on beside the top's build. Once the top is built, its signoff run and the
# project's own checks run on the final databases, three at a time. Each
# step runs whatever the others gave, and writes its outcome to
# build/signoff/steps. The target lists them all, and fails if any failed
# or if a level is not signed off. The hand-off views are collected last.
SIGNOFF_CORES ?= 8

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures, and --release applies the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS_DIR := build/signoff/steps

# Arguments: step name, command
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@echo "signoff step $(1): $(2)"
	@if $(2) > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1; then outcome=done; else outcome=failed; fi; \
	verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_STEPS_DIR)/$(1).log | tail -1 || true); \
	echo "$$outcome $${verdict:+($$verdict) }$(1): $(2)" > $(SIGNOFF_STEPS_DIR)/$(1).txt
endef

SIGNOFF_STEPS := step-top step-flat-timing step-power step-ir step-slvt step-scan-ink \
	step-scan-top step-four-state step-atpg

.PHONY: signoff signoff-build signoff-ink-build signoff-top-build signoff-steps step-ink $(SIGNOFF_STEPS)

signoff-ink-build:
	$(MAKE) --no-print-directory ink-gds ink-views

signoff-top-build:
	$(MAKE) --no-print-directory -j1 top-synth top-place top-check top-cts top-grt top-route \
		top-eco top-final top-gds top-views TOP_CORES=$(SIGNOFF_CORES)

signoff-build: signoff-ink-build
	$(MAKE) --no-print-directory signoff-top-build

# The top's levels check reads the partition's own run, which the signoff
# target finishes first, and the IR maps take the full-load powers of the
# power figures.
step-ink:
	$(call signoff_step,ink,signoff run signoff/mnd_ink.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS))

step-top:
	$(call signoff_step,top,signoff run signoff/mnd_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS))

step-flat-timing:
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)

step-power:
	$(call signoff_step,power,$(MAKE) --no-print-directory power-figures)

step-ir: step-power
	$(call signoff_step,ir,$(MAKE) --no-print-directory ir-maps)

step-slvt:
	$(call signoff_step,slvt,$(MAKE) --no-print-directory slvt \
		SLVT_DESIGNS='$(INK_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb')

step-scan-ink:
	$(call signoff_step,scan-ink,$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(INK_RESULTS)/6_final.odb)

step-scan-top:
	$(call signoff_step,scan-top,$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(TOP_RESULTS)/6_final.odb)

step-four-state:
	$(call signoff_step,four-state,$(MAKE) --no-print-directory four-state)

step-atpg:
	$(call signoff_step,atpg,$(MAKE) --no-print-directory atpg)

signoff-steps: $(SIGNOFF_STEPS)

signoff:
	rm -rf $(SIGNOFF_STEPS_DIR)
	$(MAKE) --no-print-directory signoff-ink-build
	$(MAKE) --no-print-directory -j2 step-ink signoff-top-build
	$(MAKE) --no-print-directory -j3 signoff-steps
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	cat $(SIGNOFF_STEPS_DIR)/*.txt | tee build/signoff/summary.txt
	! grep -q -e '^failed' -e 'SIGNOFF OPEN' -e 'SIGNOFF PARTIAL' build/signoff/summary.txt
