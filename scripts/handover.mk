# Settings handover check

HANDOVER_RTL ?=
HANDOVER_OUT ?= build/xcheck

.PHONY: handover handover-broken

handover:
	scripts/handover.sh --out $(HANDOVER_OUT)/handover $(if $(HANDOVER_RTL),--rtl $(HANDOVER_RTL))

# Run each test on a copy with the fault that it must catch. The cti test gets a new CTI
# PLP that starts while the old one still has cells staged, and the hti test an HTI PLP
# that is refused because the PLP leaving CTI at its marker still counts as CTI. Each
# must fail in simulation, so a copy that does not compile fails this test too.
handover-broken:
	@mkdir -p $(HANDOVER_OUT)
	@for fault in cti:--broken hti:--broken-hti-check; do \
	  test=$${fault%%:*}; flag=$${fault#*:}; log=$(HANDOVER_OUT)/handover_broken_$$test.log; \
	  scripts/handover.sh $$flag --test $$test --out $(HANDOVER_OUT)/handover_broken_$$test \
	    $(if $(HANDOVER_RTL),--rtl $(HANDOVER_RTL)) > $$log 2>&1; status=$$?; tail -5 $$log; \
	  if [ $$status -eq 0 ]; then \
	    echo "handover-broken: test $$test passed on a broken design"; exit 1; \
	  elif ! grep -q "^HANDOVER FAIL$$" $$log || ! grep -q "^handover: test $$test FAIL$$" $$log; then \
	    echo "handover-broken: the broken copy for test $$test stopped before simulation"; exit 1; \
	  else \
	    echo "handover-broken: test $$test failed in simulation as it must"; \
	  fi; \
	done
