eco_out ?= build/bsc_eco
eco_start = $(top_out)/6_final.odb
eco_table = eco/patch.tsv
eco_common = flow/platform.tcl flow/bsc_top/setup.tcl
eco_openroad = ECO_OUT=$(eco_out) $(OPENROAD) -exit -no_init
eco_python = ECO_OUT=$(eco_out) $(OPENROAD) -python -exit -no_init
# the router's result follows its thread count
eco_route_threads = 8

.PHONY: eco-patch eco-route eco-splice eco-check eco-final eco-gds eco-xor eco-layout eco-timing eco-hold-bad

# the release 1.2 range test from spare cells, rewired on the frozen top's
# final database: no cell added, removed, moved or resized
eco-patch: top-gds
	@mkdir -p $(eco_out)
	$(call stage,$(eco_out)/1_patch.odb,$(eco_start) $(eco_table) flow/bsc_eco/patch.tcl,$(eco_out)/1_patch.log,\
	  ECO_START=$(eco_start) ECO_TABLE=$(eco_table) $(eco_openroad) -threads 4 flow/bsc_eco/patch.tcl)
	@grep '^patch:' $(eco_out)/1_patch.log

# the touched nets alone, in a scratch session that holds every other wire
eco-route: eco-patch
	$(call stage,$(eco_out)/2_route.odb,$(eco_out)/1_patch.def $(eco_out)/1_patch_nets.tsv $(top_gds_lefs) flow/bsc_eco/route.tcl $(eco_common),$(eco_out)/2_route.log,\
	  THREADS=$(eco_route_threads) $(eco_openroad) -threads $(eco_route_threads) flow/bsc_eco/route.tcl)
	@grep '^route:' $(eco_out)/2_route.log

eco-splice: eco-route
	$(call stage,$(eco_out)/3_splice.odb,$(eco_out)/1_patch.odb $(eco_out)/2_route.odb flow/bsc_eco/splice.py flow/bsc_eco/wires.py,$(eco_out)/3_splice.log,\
	  $(eco_python) flow/bsc_eco/splice.py)

# the router's own rule check over the patch, with every net regular and
# each segment a path of its own as sign-off's routing check has them, against
# the same check of the frozen database; a marker that it lacks fails
eco_check = $(OPENROAD) -python -exit -no_init -threads 4 flow/bsc_eco/route_check.py
eco-check: eco-splice
	$(call stage,$(eco_out)/4_check.txt,$(eco_out)/3_splice.odb $(eco_start) $(eco_out)/1_patch_nets.tsv flow/bsc_eco/route_check.py flow/bsc_eco/wires.py,$(eco_out)/4_check.log,\
	  ( $(eco_check) markers --db $(eco_out)/3_splice.odb --nets $(eco_out)/1_patch_nets.tsv --out $(eco_out)/4_check_patched && \
	  $(eco_check) markers --db $(eco_start) --nets $(eco_out)/1_patch_nets.tsv --box $(eco_out)/4_check_patched.box --out $(eco_out)/4_check_frozen && \
	  $(PYTHON_EXE) flow/bsc_eco/route_check.py compare --frozen $(eco_out)/4_check_frozen.tsv --patched $(eco_out)/4_check_patched.tsv \
	    --nets $(eco_out)/1_patch_nets.tsv --report $(eco_out)/4_check.txt ))
	@cat $(eco_out)/4_check.txt

# the final stage's files, then every held net's wiring against the frozen
# database
eco_hold = $(OPENROAD) -python -exit -no_init flow/bsc_eco/hold_check.py --frozen $(eco_start) --nets $(eco_out)/1_patch_nets.tsv
eco-final: eco-check
	$(call stage,$(eco_out)/6_final.odb,$(eco_out)/3_splice.odb $(eco_out)/4_check.txt $(eco_start) flow/bsc_eco/final.tcl flow/bsc_eco/hold_check.py flow/bsc_eco/wires.py flow/platform.tcl,$(eco_out)/6_final.log,\
	  ( $(eco_openroad) -threads 4 flow/bsc_eco/final.tcl && \
	  $(eco_hold) --patched $(eco_out)/6_final.odb --report $(eco_out)/6_hold.rpt ))
	@cat $(eco_out)/6_hold.rpt

# the check above, seen to fail on one held wire moved by a track
eco-hold-bad: eco-final
	@if $(eco_hold) --patched $(eco_out)/6_final.odb --report $(eco_out)/6_hold_bad.rpt --break-net net10934 > /dev/null 2>&1; then \
	  echo "FAIL  wire check passes with a moved wire"; exit 1; \
	elif grep -q '^FAIL  net net10934: wire differs' $(eco_out)/6_hold_bad.rpt; then \
	  echo "pass  wire check fails on the moved wire: $$(grep -m1 '^FAIL' $(eco_out)/6_hold_bad.rpt)"; \
	else \
	  echo "FAIL  wire check stopped without a verdict"; exit 1; \
	fi

# streamed as the frozen top is, with an empty slice cell and the slice's
# GDS joined in front
eco-gds: eco-final
	$(call stage,$(eco_out)/6_final.gds,$(eco_out)/6_final.def $(top_gds_lefs) $(top_gds_cells) flow/bsc_eco/bsc_eco.mk,$(eco_out)/6_gds.log,\
	  ( $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(platform_dir)/KLayout/asap7.lyt --output $(eco_out)/klayout.lyt \
	    --lef-files $(top_gds_lefs) --reference-dir $(eco_out) && \
	  GDS_ALLOW_EMPTY='fakeram.*|bsc_slice' klayout -zz -rd design_name=bsc_top -rd in_def=$(eco_out)/6_final.def \
	    -rd in_files="$(gds_cells)" -rd seal_file="" -rd out_file=$(eco_out)/6_top_only.gds \
	    -rd tech_file=$(eco_out)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py && \
	  strm2gds --blend-mode=2 $(slice_out)/6_final.gds+$(eco_out)/6_top_only.gds $(eco_out)/6_final.gds ))

# layers that differ from the frozen GDS, compared cell by cell (flat, the
# whole die took twice as long on eight threads); only routing metal and vias
# may differ
eco_routing_layers = M1=19/0 V1=21/0 M2=20/0 V2=25/0 M3=30/0 V3=35/0 M4=40/0 V4=45/0 M5=50/0 V5=55/0 M6=60/0 V6=65/0 M7=70/0
eco-xor: eco-gds
	$(call stage,$(eco_out)/6_xor.txt,$(eco_out)/6_final.gds $(top_out)/6_final.gds flow/bsc_eco/bsc_eco.mk,$(eco_out)/6_xor.log,\
	  ( strmxor -u $(top_out)/6_final.gds $(eco_out)/6_final.gds > $(eco_out)/6_xor_raw.txt; \
	  awk -v routing="$(eco_routing_layers)" 'BEGIN { count = split(routing, pairs, " "); \
	      for (i = 1; i <= count; i++) { split(pairs[i], pair, "="); name[pair[2]] = pair[1] } } \
	    /^Result summary/ { summary = 1 } \
	    summary && $$1 ~ /^[0-9]+\/[0-9]+$$/ { layers++; \
	      if ($$1 in name) { print "changed " name[$$1] " (" $$1 ")" } else { print "FAIL  " $$1 " differs and is no routing layer"; bad = 1 } } \
	    END { if (!summary || layers == 0) { print "FAIL  no XOR result"; bad = 1 } exit bad }' $(eco_out)/6_xor_raw.txt > $(eco_out)/6_xor.txt ))
	@cat $(eco_out)/6_xor.txt

eco-layout: eco-xor

# timing of the frozen and the patched database at SS and FF, both modes,
# with sign-off's extraction
eco_timing_run = CORNER=$(2) TIMING_DB=$(1) TIMING_SPEF=$(eco_out)/timing/$(3).spef TIMING_PREFIX=$(eco_out)/timing/$(3)_$(2) \
  TIMING_NETS=$(eco_out)/1_patch_nets.tsv $(OPENROAD) -exit -no_init -threads 4 flow/bsc_eco/timing.tcl > $(eco_out)/timing/$(3)_$(2).log 2>&1
eco-timing: eco-final
	@mkdir -p $(eco_out)/timing
	$(call stage,$(eco_out)/timing/summary.txt,$(eco_start) $(eco_out)/6_final.odb $(eco_out)/1_patch_nets.tsv flow/bsc_eco/timing.tcl $(eco_common) $(top_sdc) $(slice_views),$(eco_out)/timing/timing.log,\
	  ( ( TIMING_EXTRACT=1 $(call eco_timing_run,$(eco_start),SS,frozen) && $(call eco_timing_run,$(eco_start),FF,frozen) ) & frozen=$$!; \
	  TIMING_EXTRACT=1 $(call eco_timing_run,$(eco_out)/6_final.odb,SS,patched) && $(call eco_timing_run,$(eco_out)/6_final.odb,FF,patched); patched=$$?; \
	  wait $$frozen; status=$$?; \
	  for run in frozen patched; do for corner in SS FF; do sed "s/^/$$run /" $(eco_out)/timing/$${run}_$$corner.txt; done; done > $(eco_out)/timing/summary.txt; \
	  [ $$status -eq 0 ] && [ $$patched -eq 0 ] ))
	@cat $(eco_out)/timing/summary.txt

# the patch's wires over the cells around spine groups 43 to 46, used
# spares filled, for runs/pictures
.PHONY: eco-picture
eco-picture: eco-final
	$(PYTHON_EXE) flow/bsc_eco/picture.py $(eco_out)/6_final.def $(eco_out)/patch.png $(picture_lefs) \
	  --lef $(slice_out)/bsc_slice.lef --nets $(eco_out)/1_patch_nets.tsv --patch $(eco_table) --box 60 615 130 720 --width 560
