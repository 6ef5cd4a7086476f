CHECK_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_STA = sta -no_init -exit -threads $(CHECK_THREADS)

# level names, given to the scripts only where they differ from release 1.1's
# names and configurations, which the scripts take by default
CHECK_SLICE_NAME ?= bsc_slice
CHECK_TOP_NAME ?= bsc_top
check_renamed = $(filter-out bsc_slice bsc_top,$(CHECK_SLICE_NAME) $(CHECK_TOP_NAME))
check_flat_names = $(if $(check_renamed),FLAT_SLICE=$(CHECK_SLICE_NAME) FLAT_TOP=$(CHECK_TOP_NAME) )
check_figures_level = $(if $(check_renamed),FIGURES_LEVEL=$(1) )
check_ir_configs = $(if $(check_renamed),--config signoff/$(CHECK_TOP_NAME).toml --limits signoff/$(CHECK_TOP_NAME).limits.toml \
  --slice-limits signoff/$(CHECK_SLICE_NAME).limits.toml )

# databases, to be given the final ones at sign-off
CHECK_SLICE_DB ?= build/$(CHECK_SLICE_NAME)/3_place.odb
CHECK_SLICE_START_DB ?= build/$(CHECK_SLICE_NAME)/2_floorplan.odb
CHECK_TOP_DB ?= build/$(CHECK_TOP_NAME)/3_place.odb

# netlists for the reset simulation
CHECK_SLICE_SYNTH ?= build/$(CHECK_SLICE_NAME)/1_synth.v
CHECK_TOP_SYNTH ?= build/$(CHECK_TOP_NAME)/1_synth.v

# flat timing reads sign-off's final netlists and extracted parasitics, or with
# CHECK_PARASITICS=estimated the placement estimate of the databases above
CHECK_PARASITICS ?= extracted
CHECK_SLICE_SIGNOFF ?= build/signoff/$(CHECK_SLICE_NAME)
CHECK_TOP_SIGNOFF ?= build/signoff/$(CHECK_TOP_NAME)
ifeq ($(CHECK_PARASITICS),estimated)
check_flat_inputs = check-estimate
check_flat = $(check_flat_names)FLAT_ESTIMATED=1 \
  FLAT_TOP_NETLIST=$(CHECK_OUT)/estimate/$(CHECK_TOP_NAME)/netlist.v FLAT_SLICE_NETLIST=$(CHECK_OUT)/estimate/$(CHECK_SLICE_NAME)/netlist.v \
  FLAT_TOP_SPEF=$(CHECK_OUT)/estimate/$(CHECK_TOP_NAME)/estimate.spef FLAT_SLICE_SPEF=$(CHECK_OUT)/estimate/$(CHECK_SLICE_NAME)/estimate.spef
else
check_flat_inputs =
check_flat = $(check_flat_names)FLAT_TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v FLAT_SLICE_NETLIST=$(CHECK_SLICE_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$$corner.spef FLAT_SLICE_SPEF=$(CHECK_SLICE_SIGNOFF)/parasitics/$$corner.spef
endif

.PHONY: checks checks-layout checks-signoff scan-shift scan-shift-slice scan-shift-top scan-func xprop xprop-rtl xprop-netlist \
  figures figures-slice figures-top flat-timing clock-figures spine-paths check-estimate top-ir wells \
  spares spares-bad spares-used-bad

# the checks of the layout alone, and those that read the command's netlists,
# parasitics and power
checks_layout = scan-shift-slice scan-shift-top scan-func xprop-rtl xprop-netlist figures-slice figures-top wells spares
checks_signoff = flat-timing clock-figures spine-paths top-ir

# every check of a list runs, then the failed ones are named
define check_list
	@failed=""; for target in $(1); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed: $(1)"
endef

checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-list CHECK_LIST="$(checks_layout) $(checks_signoff)"

checks-layout:
	$(call check_list,$(checks_layout))

checks-signoff:
	$(call check_list,$(checks_signoff))

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	@mkdir -p $(CHECK_OUT)/scan_slice
	CHECK_DB=$(CHECK_SLICE_DB) CHECK_NETLIST=$(CHECK_OUT)/scan_slice/$(CHECK_SLICE_NAME).v $(CHECK_OPENROAD) checks/write_netlist.tcl > $(CHECK_OUT)/scan_slice/netlist.log
	python3 -B checks/scan_shift.py --top $(CHECK_SLICE_NAME) --netlist $(CHECK_OUT)/scan_slice/$(CHECK_SLICE_NAME).v \
	  --out $(CHECK_OUT)/scan_slice --threads $(CHECK_THREADS)

# the top with its eight slices takes about ten minutes in Verilator
scan-shift-top:
	@mkdir -p $(CHECK_OUT)/scan_top
	CHECK_DB=$(CHECK_SLICE_DB) CHECK_NETLIST=$(CHECK_OUT)/scan_top/$(CHECK_SLICE_NAME).v $(CHECK_OPENROAD) checks/write_netlist.tcl > $(CHECK_OUT)/scan_top/netlist.log
	CHECK_DB=$(CHECK_TOP_DB) CHECK_NETLIST=$(CHECK_OUT)/scan_top/$(CHECK_TOP_NAME).v $(CHECK_OPENROAD) checks/write_netlist.tcl >> $(CHECK_OUT)/scan_top/netlist.log
	python3 -B checks/scan_shift.py --top $(CHECK_TOP_NAME) --netlist $(CHECK_OUT)/scan_top/$(CHECK_TOP_NAME).v \
	  --netlist $(CHECK_OUT)/scan_top/$(CHECK_SLICE_NAME).v --out $(CHECK_OUT)/scan_top --threads $(CHECK_THREADS)

# every scan_out bit of the top's layout netlist constant in func while
# scan_in toggles, with the slices' outputs and every other input unknown
scan-func:
	@mkdir -p $(CHECK_OUT)/scan_func
	CHECK_DB=$(CHECK_TOP_DB) CHECK_NETLIST=$(CHECK_OUT)/scan_func/$(CHECK_TOP_NAME).v $(CHECK_OPENROAD) checks/write_netlist.tcl \
	  > $(CHECK_OUT)/scan_func/netlist.log
	python3 -B checks/scan_func.py --top $(CHECK_TOP_NAME) --netlist $(CHECK_OUT)/scan_func/$(CHECK_TOP_NAME).v \
	  --block $(CHECK_SLICE_SYNTH) --out $(CHECK_OUT)/scan_func

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	python3 -B checks/xprop.py --level $(CHECK_SLICE_NAME) --out $(CHECK_OUT)/xprop_slice_rtl
	python3 -B checks/xprop.py --level $(CHECK_TOP_NAME) --out $(CHECK_OUT)/xprop_top_rtl

# the top's netlist takes about five minutes in Icarus
xprop-netlist:
	python3 -B checks/xprop.py --level $(CHECK_SLICE_NAME) --netlist $(CHECK_SLICE_SYNTH) --out $(CHECK_OUT)/xprop_slice_netlist
	python3 -B checks/xprop.py --level $(CHECK_TOP_NAME) --netlist $(CHECK_TOP_SYNTH) --netlist $(CHECK_SLICE_SYNTH) \
	  --out $(CHECK_OUT)/xprop_top_netlist

figures: figures-slice figures-top

figures-slice:
	$(call check_figures_level,$(CHECK_SLICE_NAME))FIGURES_DB=$(CHECK_SLICE_DB) FIGURES_START_DB=$(CHECK_SLICE_START_DB) $(CHECK_OPENROAD) checks/figures.tcl

figures-top:
	$(call check_figures_level,$(CHECK_TOP_NAME))FIGURES_DB=$(CHECK_TOP_DB) FIGURES_SLICE_DB=$(CHECK_SLICE_DB) $(CHECK_OPENROAD) checks/figures.tcl

# the slice's port budgets as its sign-off read them, in each mode and corner
CHECK_SLICE_BUDGETS ?= $(CHECK_SLICE_SIGNOFF)/timing/$$mode/$$corner/effective.sdc

check_clock_figures = corner=SS; $(check_flat) FLAT_CORNER=$$corner $(CHECK_STA) checks/clock_figures.tcl \
  > $(CHECK_OUT)/flat/clock_figures.log 2>&1
check_clock_lines = grep -E '^(pass|FAIL|note|clk|tap|top|slice) ' $(CHECK_OUT)/flat/clock_figures.log

# one session for each mode and corner and one for the clock figures, all run
# before a failure stops make, then their summaries in one report
flat-timing: $(check_flat_inputs)
	@mkdir -p $(CHECK_OUT)/flat
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  echo "flat timing, $$mode at $$corner"; \
	  rm -f $(CHECK_OUT)/flat/$${mode}_$$corner.rpt $(CHECK_OUT)/flat/$${mode}_$$corner.txt; \
	  $(check_flat) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(CHECK_OUT)/flat/$${mode}_$$corner.rpt \
	    FLAT_SLICE_BUDGETS=$(CHECK_SLICE_BUDGETS) \
	    $(CHECK_STA) checks/flat_timing.tcl > $(CHECK_OUT)/flat/$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|note|report) ' $(CHECK_OUT)/flat/$${mode}_$$corner.log; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; done; \
	echo "clock figures at SS"; \
	$(check_clock_figures) || failed=1; $(check_clock_lines); \
	{ for mode in func shift; do for corner in SS FF; do \
	    cat $(CHECK_OUT)/flat/$${mode}_$$corner.txt || echo "FAIL  no summary of $$mode at $$corner"; echo; \
	    grep -E '^(pass|FAIL|note) ' $(CHECK_OUT)/flat/$${mode}_$$corner.log; echo; echo; \
	  done; done; \
	  echo "clock figures at SS from the clk pin, without derates"; $(check_clock_lines); \
	} > $(CHECK_OUT)/flat/report.txt; \
	echo "report $(CHECK_OUT)/flat/report.txt"; exit $$failed

clock-figures: $(check_flat_inputs)
	@mkdir -p $(CHECK_OUT)/flat
	@$(check_clock_figures); status=$$?; $(check_clock_lines); exit $$status

# slack of the one-cycle nets that cross the die, lane by lane
spine-paths: $(check_flat_inputs)
	@mkdir -p $(CHECK_OUT)/flat
	@corner=SS; $(check_flat) FLAT_CORNER=$$corner $(CHECK_STA) checks/spine_paths.tcl > $(CHECK_OUT)/flat/spine_paths.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|path|ready|return|spine_paths)' $(CHECK_OUT)/flat/spine_paths.log; exit $$status

# the top's static drop with each slice's current spread over its M5 straps,
# which the command feeds at a single node (signoff/pending, bsc_top:ir)
CHECK_TOP_DEF ?= build/$(CHECK_TOP_NAME)/6_final.def
CHECK_SLICE_LEF ?= build/$(CHECK_SLICE_NAME)/$(CHECK_SLICE_NAME).lef
check_kit_lef = $(FLOW_HOME)/platforms/asap7/lef
check_ir_lefs = $(check_kit_lef)/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(check_kit_lef)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(CHECK_SLICE_LEF)

top-ir:
	OPENBLAS_NUM_THREADS=1 python3 -B checks/top_ir.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(check_ir_lefs)) \
	  $(check_ir_configs)--top-signoff $(CHECK_TOP_SIGNOFF) --slice-signoff $(CHECK_SLICE_SIGNOFF)

# every merged n-well holds a tap, in each level's final GDS; this stands in
# for the command's wells item at the top (signoff/pending, bsc_top:lvs)
CHECK_SLICE_GDS ?= build/$(CHECK_SLICE_NAME)/6_final.gds
CHECK_TOP_GDS ?= $(or $(top_out),build/bsc_top)/6_final.gds

wells:
	@status=0; \
	$(PYTHON_EXE) checks/wells.py $(CHECK_SLICE_GDS) --top $(CHECK_SLICE_NAME) --block $(CHECK_SLICE_NAME) || status=1; \
	$(PYTHON_EXE) checks/wells.py $(CHECK_TOP_GDS) --top $(CHECK_TOP_NAME) --block $(CHECK_SLICE_NAME) || status=1; \
	exit $$status

check-estimate:
	@mkdir -p $(CHECK_OUT)/estimate/$(CHECK_SLICE_NAME) $(CHECK_OUT)/estimate/$(CHECK_TOP_NAME)
	CHECK_DB=$(CHECK_SLICE_DB) CHECK_CLOCK_LAYERS=M5 CHECK_SPEF=$(CHECK_OUT)/estimate/$(CHECK_SLICE_NAME)/estimate.spef \
	  CHECK_NETLIST=$(CHECK_OUT)/estimate/$(CHECK_SLICE_NAME)/netlist.v $(CHECK_OPENROAD) checks/estimate_parasitics.tcl \
	  > $(CHECK_OUT)/estimate/$(CHECK_SLICE_NAME)/estimate.log
	CHECK_DB=$(CHECK_TOP_DB) CHECK_VIEWS="$(wildcard build/$(CHECK_SLICE_NAME)/$(CHECK_SLICE_NAME)_SS.lib)" CHECK_CLOCK_LAYERS="M6 M7" \
	  CHECK_SPEF=$(CHECK_OUT)/estimate/$(CHECK_TOP_NAME)/estimate.spef \
	  CHECK_NETLIST=$(CHECK_OUT)/estimate/$(CHECK_TOP_NAME)/netlist.v $(CHECK_OPENROAD) checks/estimate_parasitics.tcl \
	  > $(CHECK_OUT)/estimate/$(CHECK_TOP_NAME)/estimate.log

# spare groups of each level, listed with their cells and positions in
# build/checks/spares/; spares-bad breaks a group four ways in memory, and
# fails unless the check fails on each
# CHECK_TOP_SPARES_USED names the connection table of a metal change whose
# spares count as used at the top
CHECK_TOP_SPARES_USED ?=

spares:
	@mkdir -p $(CHECK_OUT)/spares
	@status=0; for level in $(CHECK_SLICE_NAME) $(CHECK_TOP_NAME); do \
	  db=$$( [ $$level = $(CHECK_SLICE_NAME) ] && echo $(CHECK_SLICE_DB) || echo $(CHECK_TOP_DB) ); \
	  used=$$( [ $$level = $(CHECK_TOP_NAME) ] && echo "$(CHECK_TOP_SPARES_USED)" ); \
	  SPARES_USED=$$used SPARES_LEVEL=$$level SPARES_DB=$$db $(CHECK_OPENROAD) checks/spares.tcl > $(CHECK_OUT)/spares/$$level.txt 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|spares) ' $(CHECK_OUT)/spares/$$level.txt || { echo "FAIL  no result for $$level"; status=1; }; \
	done; exit $$status

spares-bad:
	@mkdir -p $(CHECK_OUT)/spares
	@status=0; for fault in drop untie supply load; do \
	  if SPARES_BREAK=$$fault SPARES_LEVEL=$(CHECK_SLICE_NAME) SPARES_DB=$(CHECK_SLICE_DB) $(CHECK_OPENROAD) checks/spares.tcl \
	      > $(CHECK_OUT)/spares/bad_$$fault.txt 2>&1; then \
	    echo "FAIL  spare check passes with fault $$fault"; status=1; \
	  elif grep -q '^FAIL' $(CHECK_OUT)/spares/bad_$$fault.txt; then \
	    echo "pass  spare check fails with fault $$fault: $$(grep -m1 '^FAIL' $(CHECK_OUT)/spares/bad_$$fault.txt)"; \
	  else \
	    echo "FAIL  spare check stopped without a verdict with fault $$fault"; status=1; \
	  fi; \
	done; exit $$status

# with a connection table given: a spare outside it with a functional load,
# and a table that leaves out one used spare, must each fail the check
spares-used-bad:
	@mkdir -p $(CHECK_OUT)/spares
	@test -n "$(CHECK_TOP_SPARES_USED)" || { echo "FAIL  no connection table in CHECK_TOP_SPARES_USED"; exit 1; }
	@first=$$(grep -v -e '^#' -e '^instance' $(CHECK_TOP_SPARES_USED) | grep -m1 -o '^spare_[^[:space:]]*'); \
	test -n "$$first" || { echo "FAIL  no spare in $(CHECK_TOP_SPARES_USED)"; exit 1; }; \
	grep -v "^$$first[[:space:]]" $(CHECK_TOP_SPARES_USED) > $(CHECK_OUT)/spares/used_short.tsv; \
	status=0; for fault in load unlisted; do \
	  if [ $$fault = load ]; then \
	    run="SPARES_BREAK=load SPARES_USED=$(CHECK_TOP_SPARES_USED)"; \
	  else \
	    run="SPARES_USED=$(CHECK_OUT)/spares/used_short.tsv"; \
	  fi; \
	  if env $$run SPARES_LEVEL=$(CHECK_TOP_NAME) SPARES_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) checks/spares.tcl \
	      > $(CHECK_OUT)/spares/used_bad_$$fault.txt 2>&1; then \
	    echo "FAIL  spare check passes with fault $$fault"; status=1; \
	  elif grep -q '^FAIL' $(CHECK_OUT)/spares/used_bad_$$fault.txt; then \
	    echo "pass  spare check fails with fault $$fault: $$(grep -m1 '^FAIL' $(CHECK_OUT)/spares/used_bad_$$fault.txt)"; \
	  else \
	    echo "FAIL  spare check stopped without a verdict with fault $$fault"; status=1; \
	  fi; \
	done; exit $$status

# four-state reset simulation of the top's layout netlist, as written from
# its database, with empty modules for fill and tap cells
xprop-top-layout:
	@mkdir -p $(CHECK_OUT)/xprop_top_layout
	CHECK_DB=$(CHECK_TOP_DB) CHECK_NETLIST=$(CHECK_OUT)/xprop_top_layout/$(CHECK_TOP_NAME).v $(CHECK_OPENROAD) checks/write_netlist.tcl \
	  > $(CHECK_OUT)/xprop_top_layout/netlist.log
	grep -ohE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*' $(CHECK_OUT)/xprop_top_layout/$(CHECK_TOP_NAME).v | sort -u \
	  | awk '{ print "module " $$1 "; endmodule" }' > $(CHECK_OUT)/xprop_top_layout/physical.v
	python3 -B checks/xprop.py --level $(CHECK_TOP_NAME) --netlist $(CHECK_OUT)/xprop_top_layout/physical.v \
	  --netlist $(CHECK_OUT)/xprop_top_layout/$(CHECK_TOP_NAME).v --netlist $(CHECK_SLICE_SYNTH) --out $(CHECK_OUT)/xprop_top_layout

.PHONY: xprop-top-layout check-list

check-list:
	$(call check_list,$(CHECK_LIST))

# release 1.x's netlists, DEFs and layouts against those of another build, as
# make same-build REFERENCE=/path/to/that/build
REFERENCE ?=
.PHONY: same-build
same-build:
	@test -n "$(REFERENCE)" || { echo "FAIL  no REFERENCE build folder given"; exit 1; }
	python3 -B checks/same_build.py build $(REFERENCE) --threads $(CHECK_THREADS)
