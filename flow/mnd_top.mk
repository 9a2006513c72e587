# Top-level flow of mnd_top, through placement

FLOW_HOME ?= /opt/orfs/flow
TOP_CONFIG := $(CURDIR)/flow/mnd_top/config.mk
TOP_WORK := $(CURDIR)/build/mnd_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/mnd_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/mnd_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/mnd_top/base
TOP_PLAN := $(TOP_WORK)/plan
TOP_CORES ?= 3

# Partition views
MND_INK_VIEWS ?= $(CURDIR)/build/mnd_ink/results/asap7/mnd_ink/base
MND_INK_LEF ?= $(MND_INK_VIEWS)/mnd_ink.lef
MND_INK_SLOW_LIB ?= $(MND_INK_VIEWS)/mnd_ink_slow.lib
MND_INK_FAST_LIB ?= $(MND_INK_VIEWS)/mnd_ink_fast.lib
MND_INK_TYP_LIB ?= $(MND_INK_VIEWS)/mnd_ink_typ.lib
MND_INK_GDS ?= $(MND_INK_VIEWS)/6_final.gds

# Sources
# Once the partition's Liberty exists, mnd_ink is taken from it and its own
# sources are left out. Until then a port-only stub of its header stands in
# as a black box.
ifneq ($(wildcard $(MND_INK_SLOW_LIB)),)
TOP_RTL := $(shell python3 scripts/top_rtl.py designs/mnd_top.json mnd_ink)
else
TOP_RTL := $(shell mkdir -p build/mnd_top && \
	python3 scripts/top_rtl.py designs/mnd_top.json mnd_ink build/mnd_top/mnd_ink_stub.sv)
endif

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin and must stay out of the netlist.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	VERILOG_FILES="$(abspath $(TOP_RTL))" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	MND_INK_LEF=$(MND_INK_LEF) MND_INK_SLOW_LIB=$(MND_INK_SLOW_LIB) \
	MND_INK_FAST_LIB=$(MND_INK_FAST_LIB) MND_INK_TYP_LIB=$(MND_INK_TYP_LIB) MND_INK_GDS=$(MND_INK_GDS) $(TOP_ORFS_ARGS)

TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_PLATFORM)/lef/fakeram7_256x32.lef \
	$(wildcard $(MND_INK_LEF))

.PHONY: top-ink-views top-synth top-plan top-floorplan top-place top-check top-early top-picture top-congestion top-clean

# Early partition views
# Taken from a copy of the partition's clock-tree database, so that the top can
# be placed on real clock latency while the partition routes. The copy is made
# by hand into INK_EARLY. Its latency reads about 40 ps over the routed
# block's, so hold at the top is judged again on the routed views.
INK_EARLY := $(TOP_WORK)/ink_cts
INK_EARLY_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mnd_ink/config.mk WORK_HOME=$(INK_EARLY)/work NUM_CORES=$(TOP_CORES)

top-ink-views: $(INK_EARLY)/4_cts.odb
	sed '/set_driving_cell/d' constraints/mnd_ink.sdc > $(INK_EARLY)/mnd_ink_views.sdc
	for corner in slow fast; do \
		$(INK_EARLY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mnd_top/ink_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_ODB=$< \
			VIEW_SDC=$(INK_EARLY)/mnd_ink_views.sdc VIEW_DIR=$(INK_EARLY); \
	done


# Synthesis stops at the netlist, since the database needs the partition's LEF
top-synth:
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	python3 scripts/top_cell_count.py $(TOP_RESULTS)/1_2_yosys.v $(TOP_LEFS) \
		> $(TOP_REPORTS)/synth_cells.txt
	cat $(TOP_REPORTS)/synth_cells.txt

# The database takes the constraints as they stand now, not as synthesis saw
# them, since the flow's copy is made only when the netlist is.
top-plan:
	cp constraints/mnd_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	mkdir -p $(TOP_PLAN)
	openroad -python -exit flow/mnd_top/floorplan.py $(TOP_RESULTS)/1_synth.odb $(TOP_PLAN) \
		> $(TOP_PLAN)/plan.log
	cat $(TOP_PLAN)/plan.log

top-floorplan: top-plan
	$(TOP_ORFS) do-floorplan
	openroad -python -exit scripts/top_bumps.py $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLAN)/plan.json \
		$(TOP_PLAN)/bumps.toml
	cmp $(TOP_PLAN)/bumps.toml signoff/mnd_top.bumps.toml || \
		{ echo "the bumps moved: signoff/mnd_top.bumps.toml must be written again from $(TOP_PLAN)/bumps.toml"; exit 1; }

top-place: top-floorplan
	$(TOP_ORFS) do-place

top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mnd_top/check_place.tcl RUN_LOG_NAME_STEM=check_place
	python3 scripts/top_cell_count.py $(TOP_RESULTS)/3_place.v $(TOP_LEFS) \
		> $(TOP_REPORTS)/place_cells.txt
	cat $(TOP_REPORTS)/place_cells.txt

top-early:
	signoff run signoff/mnd_top.toml -j $(TOP_CORES) --early $(TOP_RESULTS)/3_place.odb \
		--out $(TOP_WORK)/early

top-picture:
	klayout -zz -r flow/mnd_top/picture.py -rd layout=$(TOP_RESULTS)/3_place.def \
		-rd lefs="$(TOP_LEFS)" -rd lyt=$(TOP_PLATFORM)/KLayout/asap7.lyt \
		-rd lyp=$(TOP_PLATFORM)/KLayout/asap7.lyp \
		-rd out=$(TOP_REPORTS)/mnd_top_placed.png

# The placement with the overflowing gcells of the trial global route
top-congestion:
	klayout -zz -r flow/mnd_top/picture.py -rd layout=$(TOP_RESULTS)/3_place.def \
		-rd lefs="$(TOP_LEFS)" -rd lyt=$(TOP_PLATFORM)/KLayout/asap7.lyt \
		-rd lyp=$(TOP_PLATFORM)/KLayout/asap7.lyp \
		-rd congestion=$(TOP_REPORTS)/congestion_place.rpt \
		-rd out=$(TOP_REPORTS)/mnd_top_congestion.png
	openroad -python -exit scripts/top_gap.py $(TOP_RESULTS)/3_place.odb $(TOP_PLAN)/plan.json \
		$(TOP_REPORTS)/route_place.guide > $(TOP_REPORTS)/gap_crossings.txt
	cat $(TOP_REPORTS)/gap_crossings.txt

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_PLAN)

# Clock tree, routing and GDS of the top
# Each target runs its stages again from the database before it. The router
# gets eight threads whatever TOP_CORES says, so that its results repeat.
TOP_ROUTE_ORFS = $(TOP_ORFS) NUM_CORES=8

.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-views

top-cts:
	$(TOP_ORFS) do-4_1_cts do-4_cts

# The repair at global route keeps a setup margin. The path from the merge
# to the map queue crosses the die in one cycle and lost 45 ps once routed.
top-grt:
	$(TOP_ROUTE_ORFS) SETUP_SLACK_MARGIN=20 do-5_1_grt

# The router's own result is kept as 5_2_routed.odb, from which the
# threshold-voltage swap on the routed database (eco.tcl) starts each time.
top-route:
	$(TOP_ROUTE_ORFS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_routed.odb

top-eco:
	$(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mnd_top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(TOP_ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# M8 and M9 carry only the supply, and the platform gives them no resistance,
# which stops the final report's drop analysis (PSM-0021).
top-final:
	$(TOP_ROUTE_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/mnd_top/final_layers.tcl \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

top-gds:
	$(TOP_ROUTE_ORFS) do-gds

# Hand-off views of the top, one corner a session, from constraints without
# the driving cells
top-views:
	sed '/set_driving_cell/d' constraints/mnd_top.sdc > $(TOP_RESULTS)/mnd_top_views.sdc
	for corner in slow fast typ; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mnd_ink/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
			VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_RESULTS)/mnd_top_views.sdc; \
	done
