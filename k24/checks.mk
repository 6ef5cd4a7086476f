# the derivative's checks: every check of release 1.1 on both derivative
# levels, from their own build and sign-off folders, into a folder of its own
K24_CHECK_OUT ?= build/checks_k24
k24_check_vars = CHECK_OUT=$(K24_CHECK_OUT) CHECK_SLICE_NAME=bsc_slice_k24 CHECK_TOP_NAME=bsc_top_k24 \
  CHECK_SLICE_DB=build/bsc_slice_k24/6_final.odb CHECK_SLICE_START_DB=build/bsc_slice_k24/2_floorplan.odb \
  CHECK_TOP_DB=build/bsc_top_k24/6_final.odb CHECK_SLICE_SYNTH=build/bsc_slice_k24/1_synth.v \
  CHECK_TOP_SYNTH=build/bsc_top_k24/1_synth.v CHECK_SLICE_SIGNOFF=build/signoff/bsc_slice_k24 \
  CHECK_TOP_SIGNOFF=build/signoff/bsc_top_k24 CHECK_TOP_DEF=build/bsc_top_k24/6_final.def \
  CHECK_SLICE_LEF=build/bsc_slice_k24/bsc_slice_k24.lef CHECK_SLICE_GDS=build/bsc_slice_k24/6_final.gds \
  CHECK_TOP_GDS=build/bsc_top_k24/6_final.gds

.PHONY: checks-k24 checks-k24-layout checks-k24-signoff checks-k24-list

checks-k24:
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-k24-layout || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-k24-signoff || status=1; exit $$status

checks-k24-layout:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-list CHECK_LIST="$(checks_layout)" $(k24_check_vars)

checks-k24-signoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-list CHECK_LIST="$(checks_signoff)" $(k24_check_vars)

# some of them alone, as in make checks-k24-list CHECK_LIST="figures-slice scan-shift-slice"
checks-k24-list:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-list CHECK_LIST="$(CHECK_LIST)" $(k24_check_vars)
