k24_out = build/k24
k24_src = $(k24_out)/src
k24_patches = $(sort $(wildcard k24/*.patch))
K24_THREADS ?= 4

.PHONY: k24-source

# release 1.x's sources, the two levels renamed, the slice's default raised
# to K = 24, then the derivative's own patches. its cases come from its own
# generator into its own folder.
k24_copied = $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/bsc_slice_tb.sv tb/bsc_top_tb.sv tests/gen_cases.py tests/cases/README.rst doc/interface.rst
k24_source_command = ( rm -rf $(k24_src) && mkdir -p $(k24_src) && \
  cp --parents $(k24_copied) $(k24_src)/ && \
  cd $(k24_src) && \
  mv rtl/bsc_slice.sv rtl/bsc_slice_k24.sv && \
  mv rtl/bsc_top.sv rtl/bsc_top_k24.sv && \
  sed -i -e 's/^module bsc_slice \#($$/module bsc_slice_k24 \#(/' -e 's/^  parameter int K = 12$$/  parameter int K = 24/' rtl/bsc_slice_k24.sv && \
  sed -i -e 's/^module bsc_top ($$/module bsc_top_k24 (/' -e 's/^  bsc_slice u_slice_/  bsc_slice_k24 u_slice_/' rtl/bsc_top_k24.sv && \
  sed -i -e 's/^  bsc_slice dut /  bsc_slice_k24 dut /' tb/bsc_slice_tb.sv && \
  sed -i -e 's/^  bsc_top dut /  bsc_top_k24 dut /' tb/bsc_top_tb.sv && \
  test "$$(grep -c -e '^module bsc_slice_k24 \#($$' -e '^  parameter int K = 24$$' rtl/bsc_slice_k24.sv)" = 2 && \
  test "$$(grep -c -e '^module bsc_top_k24 ($$' -e '^  bsc_slice_k24 u_slice_[0-7] ($$' rtl/bsc_top_k24.sv)" = 9 && \
  test "$$(grep -c -e '^  bsc_slice_k24 dut ' tb/bsc_slice_tb.sv)" = 1 && \
  test "$$(grep -c -e '^  bsc_top_k24 dut ' tb/bsc_top_tb.sv)" = 1 && \
  ! grep -rlw -e bsc_slice -e bsc_top rtl tb && \
  for patch in $(addprefix $(CURDIR)/,$(k24_patches)); do \
    echo "applying $$patch" && \
    patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $$patch > $(CURDIR)/$(k24_out)/patch.log || { cat $(CURDIR)/$(k24_out)/patch.log; exit 1; }; \
    cat $(CURDIR)/$(k24_out)/patch.log; \
    if grep -q -e offset -e fuzz $(CURDIR)/$(k24_out)/patch.log; then echo "$$patch does not apply cleanly"; exit 1; fi; \
  done && \
  python3 tests/gen_cases.py && \
  find . -type f | sort | xargs sha256sum > $(CURDIR)/$(k24_out)/source.sha256sums )

k24-source: OUT = $(k24_out)
k24-source:
	$(call stage,$(k24_out)/source.sha256sums,$(k24_copied) $(k24_patches) k24/k24.mk,$(k24_out)/source.log,$(k24_source_command))
	@grep -c 'tests/cases/.*\.hex' $(k24_out)/source.sha256sums | sed 's/^/case files: /'

# the derivative slice's setup and stage files source release 1.1's
flow_common += $(if $(filter bsc_slice_k24,$(BLOCK)),flow/bsc_slice/setup.tcl flow/bsc_slice/floorplan.tcl flow/bsc_slice/spares.tcl flow/bsc_slice/clock.tcl)

-include $(filter-out k24/k24.mk,$(sort $(wildcard k24/*.mk)))

# the list's loop and the candidates' key paths at SS, at the floorplan with
# scan flops and clock gates in, at placement and on the routed extraction
k24_slice_out = build/bsc_slice_k24
.PHONY: k24-loop-timing
k24-loop-timing:
	THREADS=$(K24_THREADS) LOOP_DB=$(k24_slice_out)/2_floorplan.odb $(OPENROAD) -exit -no_init -threads $(K24_THREADS) k24/loop_timing.tcl > $(k24_slice_out)/loop_floorplan.log
	THREADS=$(K24_THREADS) LOOP_DB=$(k24_slice_out)/3_place.odb LOOP_ESTIMATE=1 $(OPENROAD) -exit -no_init -threads $(K24_THREADS) k24/loop_timing.tcl > $(k24_slice_out)/loop_place.log
	THREADS=$(K24_THREADS) LOOP_DB=$(k24_slice_out)/6_final.odb LOOP_SPEF=$(k24_slice_out)/6_final.spef $(OPENROAD) -exit -no_init -threads $(K24_THREADS) k24/loop_timing.tcl > $(k24_slice_out)/loop_route.log
	@grep -h -E '^(loop|keys|list|slice) ' $(k24_slice_out)/loop_floorplan.log $(k24_slice_out)/loop_place.log $(k24_slice_out)/loop_route.log
