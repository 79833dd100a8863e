# Murphi models

MODEL_BUILD := build/model
MODEL_CPUS ?= 0-3
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR_FLAGS = --deadlock-detection off --threads $(MODEL_THREADS) \
  --set-capacity 1000000000 --pack-state off

# Each flawed variant is a copy of a model with one constant changed. It
# must fail, which shows that the check it breaks can fail.
MODEL_PASS := messages scheduler
MODEL_FAIL := messages_record_every_cycle messages_short_tag_pipe \
  scheduler_oldest_eligible scheduler_slot_tag scheduler_early_handover \
  scheduler_rank_with_leaving

# one thread searches breadth first, which gives the shortest trace
$(addprefix $(MODEL_BUILD)/,$(MODEL_FAIL:=.c)): MODEL_THREADS := 1

messages_record_every_cycle_EDIT := s/RECORD_EVERY_CYCLE: false/RECORD_EVERY_CYCLE: true/
messages_short_tag_pipe_EDIT := s/TAG_STAGES: 5/TAG_STAGES: 4/
scheduler_oldest_eligible_EDIT := s/OLDEST_ELIGIBLE: false/OLDEST_ELIGIBLE: true/
scheduler_slot_tag_EDIT := s/TAG_CHECK: TAGS/TAG_CHECK: WINDOW/
scheduler_early_handover_EDIT := s/EARLY_HANDOVER: false/EARLY_HANDOVER: true/
scheduler_rank_with_leaving_EDIT := s/RANK_WITH_LEAVING: false/RANK_WITH_LEAVING: true/

.PHONY: model model-tools

model: model-tools $(addprefix $(MODEL_BUILD)/,$(MODEL_PASS) $(MODEL_FAIL))
	@for name in $(MODEL_PASS); do \
	  model/run_model.sh pass $(MODEL_BUILD)/$$name $(MODEL_SECONDS) $(MODEL_CPUS) || exit 1; \
	done
	@for name in $(MODEL_FAIL); do \
	  model/run_model.sh fail $(MODEL_BUILD)/$$name $(MODEL_SECONDS) $(MODEL_CPUS) || exit 1; \
	done

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.m: model/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages_%.m: model/messages.m
	@mkdir -p $(MODEL_BUILD)
	sed '$(messages_$*_EDIT)' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/scheduler_%.m: model/scheduler.m
	@mkdir -p $(MODEL_BUILD)
	sed '$(scheduler_$*_EDIT)' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur $(RUMUR_FLAGS) --output $@ $<

# -march=native is left out on purpose, because gcc 12 miscompiles with it
# on some hosts. -mcx16 gives the verifier its 16-byte compare-and-swap.
$(addprefix $(MODEL_BUILD)/,$(MODEL_PASS) $(MODEL_FAIL)): %: %.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# Cell interleaver against a third-party statement of A/322's generator
.PHONY: cell-interleaver-compare cell-interleaver-compare-broken

cell-interleaver-compare:
	python3 model/compare_a322.py

# The broken statement drops a feedback tap, so its own checks must stop it
cell-interleaver-compare-broken:
	@if python3 model/compare_a322.py --broken; then \
	  echo "cell-interleaver-compare-broken: a broken statement passed its checks"; exit 1; \
	else \
	  echo "cell-interleaver-compare-broken: the broken statement failed its checks as it must"; \
	fi
