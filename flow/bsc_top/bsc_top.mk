# release 1.1's names, which TOP_LINE=k24 replaces with the derivative's (k24/top.mk)
top_name = bsc_top
slice_name = bsc_slice
top_design = design.json
top_config = signoff/bsc_top.toml
top_make_files = flow/bsc_top/bsc_top.mk
top_out ?= build/$(top_name)
slice_out = build/$(slice_name)
TOP_THREADS ?= 6
PYTHON_EXE ?= python3
top_openroad = TOP_BUILD=$(top_out) THREADS=$(TOP_THREADS) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS)

top_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(top_design)"))["files"]))')
top_common = flow/platform.tcl flow/bsc_top/setup.tcl
top_sdc = $(wildcard constraints/bsc_top_*.sdc)
slice_views = $(slice_out)/$(slice_name).lef $(foreach corner,SS TT FF,$(slice_out)/$(slice_name)_$(corner).lib) $(slice_out)/$(slice_name)_SS_budget.lib
slice_budget_inputs = flow/bsc_top/budget_view.py constraints/bsc_slice_func.sdc constraints/bsc_slice_common.sdc

.PHONY: top-synth slice-views top-floorplan top-place top-picture top-early

top-synth:
	@mkdir -p $(top_out)
	$(call stage,$(top_out)/1_synth.v,$(top_rtl) flow/synth.tcl $(top_common),$(top_out)/1_synth.log,BLOCK=$(top_name) OUT=$(top_out) $(YOSYS) -c flow/synth.tcl)
	@cat $(top_out)/synth_counts.txt

# views of the routed slice; SLICE_VIEW_STAGE=4_cts starts the top before
# the slice is routed, for trials only, since the tree's latency differs
SLICE_VIEW_STAGE ?= 6_final
slice_view_db = $(slice_out)/$(SLICE_VIEW_STAGE).odb $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(slice_out)/6_final.spef)

slice-views: $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),final,cts)
	$(call stage,$(slice_out)/$(slice_name).lef,$(slice_view_db) flow/bsc_top/slice_views.tcl $(slice_budget_inputs) $(top_common),$(slice_out)/slice_views.log,(for corner in SS TT FF; do CORNER=$$corner SLICE_DB=$(firstword $(slice_view_db)) $(top_openroad) flow/bsc_top/slice_views.tcl || exit 1; done && \
	  $(PYTHON_EXE) flow/bsc_top/budget_view.py $(slice_out)/$(slice_name)_SS.lib $(slice_out)/$(slice_name)_SS.clock constraints/bsc_slice_func.sdc constraints/bsc_slice_common.sdc $(slice_out)/$(slice_name)_SS_budget.lib))

top-floorplan: top-synth slice-views
	$(call stage,$(top_out)/2_floorplan.odb,$(top_out)/1_synth.v $(slice_views) flow/bsc_top/floorplan.tcl flow/scan.tcl $(top_common) $(top_sdc),$(top_out)/2_floorplan.log,$(top_openroad) flow/bsc_top/floorplan.tcl)

top-place: top-floorplan
	$(call stage,$(top_out)/3_place.odb,$(top_out)/2_floorplan.odb $(slice_views) flow/bsc_top/place.tcl flow/scan.tcl flow/spares.tcl flow/bsc_top/spares.tcl $(top_common) $(top_sdc),$(top_out)/3_place.log,$(top_openroad) flow/bsc_top/place.tcl)
	@cat $(top_out)/3_place.rpt

top-picture: top-place
	$(PYTHON_EXE) flow/bsc_top/picture.py $(top_out)/3_place.def $(top_out)/place.png \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach tag,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --lef $(slice_out)/$(slice_name).lef

top-early: top-place
	signoff run $(top_config) --early $(top_out)/3_place.odb

.PHONY: top-cts

top-cts: top-place
	$(call stage,$(top_out)/4_cts.odb,$(top_out)/3_place.odb $(slice_views) flow/bsc_top/clock.tcl flow/htree.py $(top_common) $(top_sdc),$(top_out)/4_cts.log,PYTHON_EXE=$(PYTHON_EXE) $(top_openroad) flow/bsc_top/clock.tcl)
	@cat $(top_out)/4_cts.rpt

.PHONY: top-grt top-route top-eco top-port-clock top-final top-gds

top_stage = BLOCK=$(top_name) OUT=$(top_out) $(top_openroad)

top-grt: top-cts
	$(call stage,$(top_out)/5_1_grt.odb,$(top_out)/4_cts.odb $(slice_views) flow/global_route.tcl flow/bsc_top/global_route.tcl $(top_common) $(top_sdc),$(top_out)/5_1_grt.log,$(top_stage) flow/bsc_top/global_route.tcl)

top-route: top-grt
	$(call stage,$(top_out)/5_2_route.odb,$(top_out)/5_1_grt.odb flow/detail_route.tcl $(top_common),$(top_out)/5_2_route.log,$(top_stage) flow/detail_route.tcl)

# repair of slew, setup and hold on the routed database's own extraction, in
# two rounds: one round left 2.7 ps of setup and 12 slew misses that the
# reroute itself made (run closure-1). A third round runs only when the
# second's reroute leaves a miss (three slew pins in run closure-3), or a
# lane input past the slice's budget (run lane-ready-1).
eco_timing = $(top_openroad) flow/bsc_top/eco_timing.tcl
eco_round = $(top_openroad) flow/bsc_top/eco.tcl
top-eco: top-route
	$(call stage,$(top_out)/5_3_eco.odb,$(top_out)/5_2_route.odb $(slice_views) flow/bsc_top/eco.tcl flow/bsc_top/eco_timing.tcl $(top_common) $(top_sdc),$(top_out)/5_3_eco.log,\
	  ( rm -f $(top_out)/5_3_eco.rpt $(top_out)/5_3_eco.odb && \
	  ECO_DB=$(top_out)/5_2_route.odb ECO_SPEF=$(top_out)/5_3_eco_1_before.spef ECO_LABEL="round 1, before" $(eco_timing) && \
	  for round in 1 2 3; do \
	    ECO_ROUND=$$round $(eco_round) || exit 1; \
	    ECO_DB=$(top_out)/5_3_eco_$$round.odb ECO_SPEF=$(top_out)/5_3_eco_$$((round + 1))_before.spef ECO_LABEL="round $$round, after" $(eco_timing) || exit 1; \
	    cp $(top_out)/5_3_eco_$$round.odb $(top_out)/5_3_eco.odb || exit 1; \
	    if [ $$round -ge 2 ] && [ -f $(top_out)/5_3_eco_$$((round + 1))_before.met ]; then break; fi; \
	  done ))
	@cat $(top_out)/5_3_eco.rpt

# repeaters for the port registers' late leaves, then one repair and reroute
top-port-clock: top-eco
	$(call stage,$(top_out)/5_4_port_clock.odb,$(top_out)/5_3_eco.odb $(slice_views) flow/bsc_top/port_clock.tcl flow/bsc_top/eco_timing.tcl $(top_common) $(top_sdc),$(top_out)/5_4_port_clock.log,\
	  ( ECO_DB=$(top_out)/5_3_eco.odb ECO_SPEF=$(top_out)/5_4_port_clock_before.spef ECO_LABEL="port clock, before" $(eco_timing) && \
	  $(top_openroad) flow/bsc_top/port_clock.tcl && \
	  ECO_DB=$(top_out)/5_4_port_clock.odb ECO_SPEF=$(top_out)/5_4_port_clock_after.spef ECO_LABEL="port clock, after" $(eco_timing) ))
	@cat $(top_out)/5_3_eco.rpt

top-final: top-port-clock
	$(call stage,$(top_out)/6_final.odb,$(top_out)/5_4_port_clock.odb flow/final.tcl $(top_common),$(top_out)/6_final.log,ROUTED_DB=$(top_out)/5_4_port_clock.odb $(top_stage) flow/final.tcl)

# the slices' GDS merged by cell name
# def2stream adds a file's cells to those of the same name already read, so
# the slice's copies of the kit's cells would hold every shape twice. The top
# is streamed with an empty slice cell instead, and the slice's GDS is joined
# in front of it, since blend mode 2 keeps the first cell of each name.
top_gds_lefs = $(gds_lefs) $(slice_out)/$(slice_name).lef
top_gds_cells = $(gds_cells) $(slice_out)/6_final.gds
top-gds: top-final gds
	$(call stage,$(top_out)/6_final.gds,$(top_out)/6_final.def $(top_gds_lefs) $(top_gds_cells) $(top_make_files),$(top_out)/6_gds.log,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(platform_dir)/KLayout/asap7.lyt --output $(top_out)/klayout.lyt \
	    --lef-files $(top_gds_lefs) --reference-dir $(top_out) && \
	  GDS_ALLOW_EMPTY='fakeram.*|$(slice_name)' klayout -zz -rd design_name=$(top_name) -rd in_def=$(top_out)/6_final.def \
	    -rd in_files="$(gds_cells)" -rd seal_file="" -rd out_file=$(top_out)/6_top_only.gds \
	    -rd tech_file=$(top_out)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py && \
	  strm2gds --blend-mode=2 $(slice_out)/6_final.gds+$(top_out)/6_top_only.gds $(top_out)/6_final.gds)

# the top's LEF, Liberty at each corner, mode SDCs and SPEF at each corner,
# beside its database unless VIEWS_OUT names another folder
.PHONY: top-views
top_views_out = $(if $(VIEWS_OUT),$(VIEWS_OUT),$(top_out))
top_views_inputs = $(top_out)/6_final.odb $(top_out)/6_final.spef $(slice_views) \
  flow/bsc_top/top_views.tcl $(top_common) $(top_sdc)
top-views: top-final
	@mkdir -p $(top_views_out)
	$(call stage,$(top_views_out)/$(top_name).lef,$(top_views_inputs),$(top_views_out)/top_views.log,( \
	  for corner in SS TT FF; do CORNER=$$corner VIEWS_OUT=$(top_views_out) $(top_openroad) flow/bsc_top/top_views.tcl || exit 1; done; \
	  for mode in func shift; do MODE=$$mode VIEWS_OUT=$(top_views_out) $(top_openroad) flow/bsc_top/top_views.tcl || exit 1; done; \
	  for corner in SS TT FF; do cp $(top_out)/6_final.spef $(top_views_out)/$(top_name)_$$corner.spef || exit 1; done))

# pictures of the final layouts, for the README and runs/pictures
picture_lefs = $(foreach file,$(gds_lefs),--lef $(file))
.PHONY: pictures
pictures: final top-final
	$(PYTHON_EXE) flow/bsc_top/picture.py $(slice_out)/6_final.def $(slice_out)/final.png $(picture_lefs) --pin-layer M4 --width 360
	$(PYTHON_EXE) flow/bsc_top/picture.py $(top_out)/6_final.def $(top_out)/final.png $(picture_lefs) \
	  --lef $(slice_out)/$(slice_name).lef --width 240
