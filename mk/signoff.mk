# hand-off views of both levels, then the sign-off command on each level and the project's own checks; then
# release 1.0.1: the check that release 1.0's stages are unchanged, the ECO, its sign-off and own checks
.PHONY: views signoff signoff-own-checks

views: tile-views fabric-views

signoff: views tile-feed-points
	signoff run signoff/hvr_tile.toml -j $(THREADS)
	signoff run signoff/hvr_fabric.toml -j $(THREADS)
	$(MAKE) signoff-own-checks
	$(MAKE) eco-release

SIGNOFF_OWN_CHECKS := scan-shift scan-shift-fabric reset-four-state flat-timing clock-insertion ir-placement \
  check-scan-exceptions ir-own-cells

signoff-own-checks: $(SIGNOFF_OWN_CHECKS)
