# CTI handover check

HANDOVER_RTL ?=

.PHONY: handover handover-broken

handover:
	scripts/handover.sh $(if $(HANDOVER_RTL),--rtl $(HANDOVER_RTL))

# Run the check on a copy whose new CTI PLP starts while the old one still has cells
# staged. It must fail in simulation, so a copy that does not compile fails this test too.
handover-broken:
	@mkdir -p build/xcheck
	@scripts/handover.sh --broken --out build/xcheck/handover_broken $(if $(HANDOVER_RTL),--rtl $(HANDOVER_RTL)) \
	  > build/xcheck/handover_broken.log 2>&1; status=$$?; tail -5 build/xcheck/handover_broken.log; \
	if [ $$status -eq 0 ]; then \
	  echo "handover-broken: the check passed on a broken design"; exit 1; \
	elif ! grep -q "^HANDOVER FAIL$$" build/xcheck/handover_broken.log; then \
	  echo "handover-broken: the broken copy stopped before simulation"; exit 1; \
	else \
	  echo "handover-broken: the check failed in simulation as it must"; \
	fi
