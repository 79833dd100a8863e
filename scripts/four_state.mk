# Four-state reset check

FOUR_STATE_RTL ?=

.PHONY: four-state four-state-broken

four-state:
	scripts/four_state.sh $(if $(FOUR_STATE_RTL),--rtl $(FOUR_STATE_RTL))

# Run the check on a copy whose dm_last and dm_plp lose their reset. It must fail in
# simulation, so a copy that does not compile fails this test too.
four-state-broken:
	@mkdir -p build/xcheck
	@scripts/four_state.sh --broken --out build/xcheck/four_state_broken $(if $(FOUR_STATE_RTL),--rtl $(FOUR_STATE_RTL)) \
	  > build/xcheck/four_state_broken.log 2>&1; status=$$?; tail -5 build/xcheck/four_state_broken.log; \
	if [ $$status -eq 0 ]; then \
	  echo "four-state-broken: the check passed on a broken design"; exit 1; \
	elif ! grep -q "^FOUR-STATE FAIL$$" build/xcheck/four_state_broken.log; then \
	  echo "four-state-broken: the broken copy stopped before simulation"; exit 1; \
	else \
	  echo "four-state-broken: the check failed in simulation as it must"; \
	fi
