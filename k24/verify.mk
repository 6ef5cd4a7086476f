.PHONY: k24-model k24-bench-k12 ci-k24-function

k24-model: k24-source
	python3 -m unittest discover -s $(k24_src)/model

# every run of both derivative benches on release 1.2's RTL, renamed, must
# end in BENCH FAIL; a build error or a crash fails the target
k24-bench-k12: k24-source
	python3 k24/bench.py k12 -j $(K24_THREADS)

# the derivative's function checks, in this order
ci-k24-function:
	$(MAKE) k24-source
	python3 -m unittest discover -s $(k24_src)/model
	$(MAKE) k24-bench-k12
	signoff run signoff/bsc_slice_k24.toml -j $(K24_THREADS) --only lock,design,bench,coverage,mutants --out build/ci/k24-slice-function
	signoff run signoff/bsc_top_k24.toml -j $(K24_THREADS) --only lock,design,bench,coverage,mutants --out build/ci/k24-top-function
