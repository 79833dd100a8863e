# Lockstep comparison with release 1.1

LOCKSTEP_REFERENCE ?= a1aee8f
LOCKSTEP_OUT       ?= build/lockstep

.PHONY: lockstep lockstep-broken

lockstep:
	scripts/lockstep.sh --reference $(LOCKSTEP_REFERENCE) --threads $(THREADS) --out $(LOCKSTEP_OUT)

# Run the comparison on a copy whose mem_req_wdata is wrong on writes to bank 3.
# It must end in a mismatch, so a copy that does not build fails this test too.
lockstep-broken:
	@mkdir -p $(LOCKSTEP_OUT)_broken
	@scripts/lockstep.sh --broken --reference $(LOCKSTEP_REFERENCE) --threads $(THREADS) \
	  --out $(LOCKSTEP_OUT)_broken/run > $(LOCKSTEP_OUT)_broken/lockstep.log 2>&1; status=$$?; \
	grep -E '^lockstep: MISMATCH' $(LOCKSTEP_OUT)_broken/lockstep.log | head -3; \
	tail -22 $(LOCKSTEP_OUT)_broken/lockstep.log; \
	if [ $$status -eq 0 ]; then \
	  echo "lockstep-broken: the comparison passed on a broken design"; exit 1; \
	elif [ "$$(tail -1 $(LOCKSTEP_OUT)_broken/lockstep.log)" != "LOCKSTEP FAIL" ] || \
	     ! grep -q '^lockstep: MISMATCH' $(LOCKSTEP_OUT)_broken/lockstep.log; then \
	  echo "lockstep-broken: the broken copy failed without a lockstep mismatch"; exit 1; \
	else \
	  echo "lockstep-broken: the comparison failed on a mismatch as it must"; \
	fi
