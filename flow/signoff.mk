# ============================================================================
# signoff.mk : whole build, sign-off of both levels, own checks
# ============================================================================

SIGNOFF ?= signoff

.PHONY: signoff

# The slice is built to its final database and views before the top, which
# reads both, and the top's hand-off views follow, which sign-off holds
# equal to the committed ones. A failed build stops the run, because
# sign-off would judge the databases of an earlier build. A budget that a
# stage misses is no failed build: the stage writes a MISS line into its
# report and the build goes on. The sign-off runs and the own checks then
# all run, the MISS lines are listed, and the target fails if any of them
# failed or any line was listed. An OPEN verdict exits 0 and counts as run.
signoff:
	$(MAKE) --no-print-directory slice-final slice-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory handoff
	@failed=""; \
	$(SIGNOFF) run signoff/bf_slice.toml || failed="$$failed bf_slice"; \
	$(SIGNOFF) run signoff/bf_top.toml || failed="$$failed bf_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory top-power-sources-check || failed="$$failed power-sources"; \
	misses=$$(grep -H -E "^[a-z_]+ +MISS " $(SLICE_REPORTS)/*.rpt $(TOP_REPORTS)/*.rpt); \
	if [ -n "$$misses" ]; then echo "stage misses:"; echo "$$misses"; failed="$$failed stage-misses"; fi; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and the own checks ran without a failure"
