eco_out = build/bsc_eco
eco_src = $(eco_out)/src
eco_synth_out = $(eco_out)/synth
eco_patches = $(sort $(wildcard eco/*.patch))
eco_copied = $(wildcard rtl/*.sv) tb/bsc_top_tb.sv $(wildcard model/*.py) tests/gen_cases.py tests/cases/README.rst doc/interface.rst
eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_THREADS ?= 4
ECO_SIGNOFF ?= signoff/bsc_top_eco.toml

.PHONY: eco-source eco-synth eco-bench-frozen eco-mutants ci-eco

# the copy of release 1.1's sources with the patches applied, and its own
# cases from the patched generator. a hunk that needs fuzz or an offset stops
# it, since the copy then differs from the files that the patch was made on.
eco_source_command = ( rm -rf $(eco_src) && mkdir -p $(eco_src) && \
  cp --parents $(eco_copied) $(eco_src)/ && \
  for patch in $(eco_patches); do \
    echo "applying $$patch" && \
    patch -d $(eco_src) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch > $(eco_out)/patch.log || { cat $(eco_out)/patch.log; exit 1; }; \
    cat $(eco_out)/patch.log; \
    if grep -q -e offset -e fuzz $(eco_out)/patch.log; then echo "$$patch does not apply cleanly"; exit 1; fi; \
  done && \
  python3 $(eco_src)/tests/gen_cases.py && \
  (cd $(eco_src) && find . -type f | sort | xargs sha256sum) > $(eco_out)/source.sha256sums )

eco-source: OUT = $(eco_out)
eco-source:
	$(call stage,$(eco_out)/source.sha256sums,$(eco_patches) $(eco_copied),$(eco_out)/source.log,$(eco_source_command))
	@grep -c 'tests/cases/top_.*\.hex' $(eco_out)/source.sha256sums | sed 's/^/top case files: /'

# the flow's own synthesis, run from the output folder so that the flow's
# design.json is the copy's and no path reaches build/bsc_top
eco-synth: OUT = $(eco_synth_out)
eco-synth: eco-source
	@mkdir -p $(eco_synth_out)
	@ln -sfn $(CURDIR)/flow $(eco_synth_out)/flow
	@ln -sfn $(CURDIR)/eco/design.json $(eco_synth_out)/design.json
	$(call stage,$(eco_synth_out)/1_synth.v,$(eco_rtl) flow/synth.tcl flow/platform.tcl flow/bsc_top/setup.tcl,$(eco_synth_out)/1_synth.log,\
	  ( cd $(eco_synth_out) && BLOCK=bsc_top OUT=$(CURDIR)/$(eco_synth_out) TOP_BUILD=$(CURDIR)/$(eco_synth_out) \
	  THREADS=$(ECO_THREADS) SYNTH_FILES="$(addprefix $(CURDIR)/,$(eco_rtl))" SYNTH_PARAMS= $(YOSYS) -c flow/synth.tcl ))
	@cat $(eco_synth_out)/synth_counts.txt

# the new runs of the patched bench on release 1.1's RTL, which must end in
# BENCH FAIL; a build error or a crash fails the target
eco-bench-frozen: eco-source
	python3 eco/bench.py frozen -j $(ECO_THREADS)

# mutants of the range test, each on a copy of the patched RTL
eco-mutants: eco-source
	python3 eco/bench.py mutants -j $(ECO_THREADS)

# the function checks of the change, in this order; the sign-off run reads
# the copy's design file through the configuration
ci-eco:
	$(MAKE) eco-source
	$(MAKE) eco-bench-frozen
	$(MAKE) eco-mutants
	signoff run $(ECO_SIGNOFF) -j $(ECO_THREADS) --only lock,design,bench,coverage,mutants --out build/ci/eco-function
