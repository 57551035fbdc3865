# Sign-off of the routed block: the sign-off command and our own checks

SIGNOFF_CONFIG = signoff/cabac_top.toml
SIGNOFF_FULL_OUT ?= build/signoff/cabac_top
OWN_CHECKS = check-xprop check-scan-shift layout-checks

.PHONY: signoff signoff-run own-checks

# Both halves always run, and the target fails if either does.
signoff: finish
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_FULL_OUT)

own-checks: $(OWN_CHECKS)
