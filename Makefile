BLOCK ?= bsc_slice
OUT ?= build/$(BLOCK)
THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

# scratch runs only: another file list, or parameters such as K=24
SYNTH_FILES ?=
SYNTH_PARAMS ?=

export BLOCK OUT THREADS SYNTH_FILES SYNTH_PARAMS

rtl_files = $(if $(SYNTH_FILES),$(SYNTH_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(BLOCK).json"))["files"]))'))
flow_common = flow/platform.tcl flow/$(BLOCK)/setup.tcl
# the derivative slice takes release 1.1's slice constraints
sdc_files = $(wildcard constraints/$(patsubst %_k24,%,$(BLOCK))_*.sdc)

synth_inputs = $(rtl_files) flow/synth.tcl $(flow_common)
floorplan_inputs = $(OUT)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
  flow/$(BLOCK)/floorplan.tcl $(flow_common) $(sdc_files)
place_inputs = $(OUT)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl flow/$(BLOCK)/spares.tcl $(flow_common) $(sdc_files)
cts_inputs = $(OUT)/3_place.odb flow/cts.tcl flow/$(BLOCK)/clock.tcl $(flow_common) $(sdc_files)
grt_inputs = $(OUT)/4_cts.odb flow/global_route.tcl $(flow_common) $(sdc_files)
route_inputs = $(OUT)/5_1_grt.odb flow/detail_route.tcl $(flow_common)
final_inputs = $(OUT)/5_2_route.odb flow/final.tcl $(flow_common)

# stream out with the kit's cell layouts; the fakerams have none
platform_dir = $(FLOW_HOME)/platforms/asap7
gds_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(platform_dir)/lef/fakeram_256x64.lef $(platform_dir)/lef/fakeram_256x128.lef
gds_cells = $(foreach tag,L R SL,$(platform_dir)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
gds_command = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(platform_dir)/KLayout/asap7.lyt --output $(OUT)/klayout.lyt \
    --lef-files $(gds_lefs) --reference-dir $(OUT) && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(OUT)/6_final.def \
    -rd in_files="$(gds_cells)" -rd seal_file="" -rd out_file=$(OUT)/6_final.gds \
    -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

# a stage runs again only when the sha256 of its inputs differs from the one
# written beside its output by its last good run.
define stage
	@mkdir -p $(OUT)
	@sha256sum $(2) > /dev/null || exit 1; \
	sum=$$( { sha256sum $(2); echo "$(SYNTH_PARAMS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1).sha256; \
	  echo "$(1): running, log in $(3)"; \
	  $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
	  echo "$$sum" > $(1).sha256; \
	fi
endef

.PHONY: synth floorplan place cts grt route final gds signoff-slice signoff views check-floorplan early ci test clean

synth:
	$(call stage,$(OUT)/1_synth.v,$(synth_inputs),$(OUT)/1_synth.log,$(YOSYS) -c flow/synth.tcl)
	@cat $(OUT)/synth_counts.txt

floorplan: synth
	$(call stage,$(OUT)/2_floorplan.odb,$(floorplan_inputs),$(OUT)/2_floorplan.log,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/floorplan.tcl)

place: floorplan
	$(call stage,$(OUT)/3_place.odb,$(place_inputs),$(OUT)/3_place.log,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl)

cts: place
	$(call stage,$(OUT)/4_cts.odb,$(cts_inputs),$(OUT)/4_cts.log,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts.tcl)

grt: cts
	$(call stage,$(OUT)/5_1_grt.odb,$(grt_inputs),$(OUT)/5_1_grt.log,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/global_route.tcl)

route: grt
	$(call stage,$(OUT)/5_2_route.odb,$(route_inputs),$(OUT)/5_2_route.log,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/detail_route.tcl)

final: route
	$(call stage,$(OUT)/6_final.odb,$(final_inputs),$(OUT)/6_final.log,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/final.tcl)

gds: final
	$(call stage,$(OUT)/6_final.gds,$(OUT)/6_final.def $(gds_lefs) $(gds_cells),$(OUT)/6_gds.log,$(gds_command))

signoff-slice: gds
	signoff run signoff/bsc_slice.toml -j $(THREADS)

check-floorplan: place
	$(OPENROAD) -exit -no_init tests/check_floorplan.tcl

early: place
	signoff run signoff/$(BLOCK).toml --early $(OUT)/3_place.odb

# release 1.x's checks and the derivative's side by side, at THREADS and
# K24_CI_THREADS threads
K24_CI_THREADS ?= 6
.PHONY: ci-release ci-k24
ci:
	@mkdir -p build/ci
	@status=0; \
	$(MAKE) ci-k24 K24_THREADS=$(K24_CI_THREADS) > build/ci/k24.log 2>&1 & k24=$$!; \
	$(MAKE) ci-release || status=1; \
	wait $$k24 || status=1; \
	cat build/ci/k24.log; \
	exit $$status

# model tests, the vectors against their generator, the function checks of
# both levels, the slice flow through placement and its early sign-off, the
# top's early sign-off on its netlist and the floorplan check; the first
# failure stops it
ci-release:
	python3 -m unittest discover -s model
	python3 tests/gen_cases.py --check
	signoff run signoff/bsc_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/slice-function
	signoff run signoff/bsc_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/top-function
	$(MAKE) place
	signoff run signoff/bsc_slice.toml -j $(THREADS) --early build/bsc_slice/3_place.odb --out build/ci/slice-early
	$(MAKE) top-synth
	signoff run signoff/bsc_top.toml -j $(THREADS) --early build/bsc_top/1_synth.v --out build/ci/top-early
	$(OPENROAD) -exit -no_init tests/check_floorplan.tcl

# the derivative's function checks, its slice through placement with the
# early sign-off and the floorplan check, and the top's early sign-off on its
# netlist
ci-k24:
	$(MAKE) ci-k24-function
	$(MAKE) place BLOCK=bsc_slice_k24 OUT=build/bsc_slice_k24 THREADS=$(K24_THREADS)
	signoff run signoff/bsc_slice_k24.toml -j $(K24_THREADS) --early build/bsc_slice_k24/3_place.odb --out build/ci/k24-slice-early
	BLOCK=bsc_slice_k24 OUT=build/bsc_slice_k24 $(OPENROAD) -exit -no_init tests/check_floorplan.tcl
	$(MAKE) top-synth TOP_LINE=k24
	signoff run signoff/bsc_top_k24.toml -j $(K24_THREADS) --early build/bsc_top_k24/1_synth.v --out build/ci/k24-top-early

test: ci

# every level of both lines from the RTL to GDS, the command on each, then the
# project's own checks. release 1.x and the derivative run side by side, each
# within its own thread budget: the jobs that a line runs at once never ask
# for more threads than its budget.
.PHONY: signoff signoff-release signoff-k24
signoff:
	@mkdir -p build/logs
	@status=0; \
	$(MAKE) signoff-release > build/logs/signoff_release.log 2>&1 & release=$$!; \
	$(MAKE) signoff-k24 > build/logs/signoff_k24.log 2>&1 & k24=$$!; \
	wait $$release || status=1; \
	wait $$k24 || status=1; \
	grep -h -E '^(SIGNOFF|checks (passed|failed)|make.*Error)' build/logs/signoff_release.log build/logs/signoff_k24.log; \
	echo "logs: build/logs/signoff_release.log, build/logs/signoff_k24.log"; \
	exit $$status

# release 1.x within RELEASE_THREADS. its layouts take the thread counts that
# its recorded rows were made at. the top's run of the command reads the
# slice's finished run (levels, power), so the slice's run ends first.
RELEASE_THREADS ?= 8
release_layout = THREADS=8 TOP_THREADS=8
final_dbs = CHECK_SLICE_DB=build/bsc_slice/6_final.odb CHECK_TOP_DB=build/bsc_top/6_final.odb
signoff-release:
	@mkdir -p build/logs
	@status=0; \
	$(MAKE) gds $(release_layout) || exit 1; \
	$(MAKE) top-gds $(release_layout) || exit 1; \
	signoff run signoff/bsc_slice.toml -j $(RELEASE_THREADS) > build/logs/signoff_bsc_slice.log 2>&1 || status=1; \
	signoff run signoff/bsc_top.toml -j $(RELEASE_THREADS) > build/logs/signoff_bsc_top.log 2>&1 || status=1; \
	cat build/logs/signoff_bsc_slice.log build/logs/signoff_bsc_top.log; \
	$(MAKE) checks CHECK_THREADS=$(RELEASE_THREADS) $(final_dbs) || status=1; \
	exit $$status

# the derivative within K24_BUDGET. its slice is laid out at 4 threads and
# its top at 7, the counts its recorded rows were made at.
K24_BUDGET ?= 7
K24_SLICE_THREADS ?= 4
K24_TOP_THREADS ?= 7
k24_layout = TOP_LINE=k24 THREADS=$(K24_SLICE_THREADS) TOP_THREADS=$(K24_TOP_THREADS)
signoff-k24:
	@mkdir -p build/logs
	@status=0; \
	$(MAKE) k24-source || exit 1; \
	$(MAKE) gds $(k24_layout) || exit 1; \
	$(MAKE) top-gds $(k24_layout) || exit 1; \
	signoff run signoff/bsc_slice_k24.toml -j $(K24_BUDGET) > build/logs/signoff_bsc_slice_k24.log 2>&1 || status=1; \
	signoff run signoff/bsc_top_k24.toml -j $(K24_BUDGET) > build/logs/signoff_bsc_top_k24.log 2>&1 || status=1; \
	cat build/logs/signoff_bsc_slice_k24.log build/logs/signoff_bsc_top_k24.log; \
	$(MAKE) checks-k24 CHECK_THREADS=$(K24_BUDGET) || status=1; \
	exit $$status

# hand-off views of both levels beside their databases: GDS and netlist
# (6_final.*), LEF, Liberty and SPEF at SS, TT and FF, and the top's mode
# SDCs. VIEWS_OUT puts the top's views and the slice's SPEF elsewhere.
VIEWS_OUT ?=
slice_spef_out = $(if $(VIEWS_OUT),$(VIEWS_OUT),build/bsc_slice)

# the kit has one set of extraction rules, so each corner's SPEF is the
# final stage's extraction
views: gds slice-views top-gds top-views
	@mkdir -p $(slice_spef_out)
	for corner in SS TT FF; do cp build/bsc_slice/6_final.spef $(slice_spef_out)/bsc_slice_$$corner.spef || exit 1; done

clean:
	rm -rf $(OUT)

-include flow/bsc_top/bsc_top.mk
-include checks/checks.mk
-include k24/k24.mk
