# the derivative's top by release 1.1's targets, as make top-gds TOP_LINE=k24
# or make k24-top-gds, with the derivative's slice behind them
ifeq ($(TOP_LINE),k24)
BLOCK = bsc_slice_k24
OUT = build/bsc_slice_k24
top_name = bsc_top_k24
slice_name = bsc_slice_k24
top_design = designs/bsc_top_k24.json
top_config = signoff/bsc_top_k24.toml
top_common += flow/bsc_top_k24/setup.tcl flow/bsc_top_k24/spares.tcl
top_make_files += k24/top.mk
export TOP_SETUP = flow/bsc_top_k24/setup.tcl
endif

k24_top_targets = slice-views top-synth top-floorplan top-place top-picture top-early top-cts \
  top-grt top-route top-eco top-port-clock top-final top-gds top-views pictures

.PHONY: $(addprefix k24-,$(k24_top_targets))
$(addprefix k24-,$(k24_top_targets)):
	$(MAKE) $(patsubst k24-%,%,$@) TOP_LINE=k24
