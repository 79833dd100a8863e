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

# Prove that the HTI wait never alone keeps a cell from a new HTI PLP, on the RTL and
# on a copy without the wait, and show in the hti test that the wait does hold a PLP.
# Outside CI.
.PHONY: handover-proof handover-proof-broken

handover-proof:
	@mkdir -p $(HANDOVER_OUT)
	scripts/handover_proof.sh --copy original --out $(HANDOVER_OUT)/handover_proof_original
	scripts/handover_proof.sh --copy nowait --out $(HANDOVER_OUT)/handover_proof_nowait
	@scripts/handover.sh --probe --test hti --out $(HANDOVER_OUT)/handover_probe > $(HANDOVER_OUT)/handover_probe.log 2>&1; \
	  status=$$?; grep "^hti_wait_probe:" $(HANDOVER_OUT)/handover_probe.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^hti_wait_probe: held by the HTI wait alone in [1-9]" $(HANDOVER_OUT)/handover_probe.log; then \
	    echo "handover-proof: the hti test never held a PLP by the HTI wait alone"; exit 1; \
	  fi

# Each claim must fail on a copy where it is false: the cell claim without the wait and
# without the marker's drain step, the wait claim with an HTI PLP accepted beside a PLP
# that stays in CTI. On each copy the proof must not pass, and a bounded search must end
# in a trace at that claim.
handover-proof-broken:
	@mkdir -p $(HANDOVER_OUT)
	@for run in nowait:drain:hti_cell_after_drain original:hti-alone:hti_wait_later; do \
	  copy=$${run%%:*}; rest=$${run#*:}; fault=$${rest%%:*}; claim=$${rest#*:}; \
	  log=$(HANDOVER_OUT)/handover_proof_broken_$${fault}_induction.log; \
	  scripts/handover_proof.sh --copy $$copy --fault $$fault --induction \
	    --out $(HANDOVER_OUT)/handover_proof_broken_$${fault}_induction > $$log 2>&1; status=$$?; \
	  grep "^handover_proof: \(DONE\|SBY returned\)" $$log; \
	  if [ $$status -eq 0 ] || ! grep -q "^handover_proof: DONE (\(FAIL\|UNKNOWN\)" $$log; then \
	    echo "handover-proof-broken: the proof did not fail on the $$fault copy"; exit 1; \
	  fi; \
	  log=$(HANDOVER_OUT)/handover_proof_broken_$$fault.log; \
	  scripts/handover_proof.sh --copy $$copy --fault $$fault --out $(HANDOVER_OUT)/handover_proof_broken_$$fault \
	    > $$log 2>&1; status=$$?; grep "^handover_proof: \(failed claim\|SBY returned\)" $$log; \
	  if [ $$status -eq 0 ]; then \
	    echo "handover-proof-broken: no trace on the $$fault copy"; exit 1; \
	  elif ! grep -q "^handover_proof: failed claim $$claim at step" $$log; then \
	    echo "handover-proof-broken: the $$fault copy stopped before a trace at $$claim"; exit 1; \
	  else \
	    echo "handover-proof-broken: $$claim failed on the $$fault copy as it must"; \
	  fi; \
	done
