# SRAM timing margin by arc class, outside CI

SRAM_MARGIN_BUILD ?= build
SRAM_MARGIN_OUT   ?= build/sram_margin

.PHONY: sram-margin sram-margin-test

sram-margin:
	scripts/sram_margin.sh --build $(SRAM_MARGIN_BUILD) --out $(SRAM_MARGIN_OUT) --threads $(THREADS)

# Run the margin with a folder that holds no SPEF, and the tables on a slow corner
# that lost its address class. Both must fail.
sram-margin-test:
	@mkdir -p $(SRAM_MARGIN_OUT)_test/empty
	@scripts/sram_margin.sh --build $(SRAM_MARGIN_BUILD) --spef-dir $(SRAM_MARGIN_OUT)_test/empty \
	  --out $(SRAM_MARGIN_OUT)_test/run > $(SRAM_MARGIN_OUT)_test/missing_spef.log 2>&1; status=$$?; \
	tail -2 $(SRAM_MARGIN_OUT)_test/missing_spef.log; \
	if [ $$status -eq 0 ] || [ "$$(tail -1 $(SRAM_MARGIN_OUT)_test/missing_spef.log)" != "SRAM-MARGIN FAIL" ]; then \
	  echo "sram-margin-test: the margin ran without parasitics"; exit 1; fi
	@test -f $(SRAM_MARGIN_OUT)/slow.txt || { echo "sram-margin-test: run make sram-margin first"; exit 1; }
	@grep -v -P '^class\tslow\taddress0\t' $(SRAM_MARGIN_OUT)/slow.txt > $(SRAM_MARGIN_OUT)_test/slow.txt
	@python3 scripts/sram_margin.py tables --slow $(SRAM_MARGIN_OUT)_test/slow.txt --fast $(SRAM_MARGIN_OUT)/fast.txt \
	  --ratios $(SRAM_MARGIN_OUT)/ratios.txt --out $(SRAM_MARGIN_OUT)_test/tables.rst \
	  > $(SRAM_MARGIN_OUT)_test/missing_class.log 2>&1; status=$$?; \
	tail -2 $(SRAM_MARGIN_OUT)_test/missing_class.log; \
	if [ $$status -eq 0 ]; then echo "sram-margin-test: the tables passed without the address class"; exit 1; fi
	@echo "sram-margin-test: both bad inputs failed as they must"
