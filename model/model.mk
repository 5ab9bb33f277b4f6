# Murphi models of the cache ordering, checked with rumur (Debian package rumur)

MODEL_BUILD := build/model
MODEL_NAMES := cache_messages tag_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur --quiet --deadlock-detection stuck

.PHONY: model model-mutants

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the time limit and
# reports no error, so a time-out or a crash fails.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -h "cover\|states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: no result within $(MODEL_TIMEOUT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

# Planted bugs
MODEL_MUTANTS := fill_on_arrival rready_margin_2 late_stray_beat \
  no_bypass one_bypass write_raw_word sweep_keeps_bypass idle_ignores_pipeline

mutant_model.fill_on_arrival := cache_messages
mutant_edit.fill_on_arrival := \
  -e '/^    fifo_count := fifo_count + 1;$$/a\    blocks[set_of(pins.data)][queue[nth_miss(fifo_count - 1)].way] := pins.data;' \
  -e '/^  blocks\[set\]\[way\] := fifo\[0\];$$/d'
mutant_expect.fill_on_arrival := block carries the data of another address

mutant_model.rready_margin_2 := cache_messages
mutant_edit.rready_margin_2 := -e 's/^  RREADY_MARGIN: 3;/  RREADY_MARGIN: 2;/'
mutant_expect.rready_margin_2 := read FIFO overflow

mutant_model.late_stray_beat := cache_messages
mutant_edit.late_stray_beat := -e 's/^  ar_count > 0 & !stray_valid$$/  ar_count > 0/'
mutant_expect.late_stray_beat := reads in flight follow the queued misses

mutant_model.no_bypass := tag_pipeline
mutant_edit.no_bypass := -e 's/^  BYPASS_DEPTH: 2;/  BYPASS_DEPTH: 0;/'
mutant_expect.no_bypass := lookup sees a tag word that an earlier write has changed

mutant_model.one_bypass := tag_pipeline
mutant_edit.one_bypass := -e 's/^  BYPASS_DEPTH: 2;/  BYPASS_DEPTH: 1;/'
mutant_expect.one_bypass := lookup sees a tag word that an earlier write has changed

mutant_model.write_raw_word := tag_pipeline
mutant_edit.write_raw_word := -e '/^  way := victim(word, set);$$/a\  word := stage[2].word;'
mutant_expect.write_raw_word := lookup sees a tag word that an earlier write has changed

mutant_model.sweep_keeps_bypass := tag_pipeline
mutant_edit.sweep_keeps_bypass := -e 's/^        if bypass\[i\].set = sweep_set then$$/        if false then/'
mutant_expect.sweep_keeps_bypass := lookup sees a tag word that an earlier write has changed

mutant_model.idle_ignores_pipeline := tag_pipeline
mutant_edit.idle_ignores_pipeline := \
  -e 's/^    & !stage\[1\].valid & !stage\[2\].valid & !pending.valid;$$/;/'
mutant_expect.idle_ignores_pipeline := no tag from before an invalidate survives its sweep

# Each copy must differ from its model, and its verifier must stop with the
# expected violation. One thread keeps the search breadth-first, so every
# run gives the same shortest trace.
model-mutants: $(MODEL_MUTANTS:%=model-mutant-%)

model-mutant-%:
	@mkdir -p $(MODEL_BUILD)/mutants
	sed $(mutant_edit.$*) model/$(mutant_model.$*).m > $(MODEL_BUILD)/mutants/$*.m
	! cmp -s model/$(mutant_model.$*).m $(MODEL_BUILD)/mutants/$*.m
	$(MODEL_RUMUR) --threads 1 --output $(MODEL_BUILD)/mutants/$*.c $(MODEL_BUILD)/mutants/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/mutants/$*.verifier $(MODEL_BUILD)/mutants/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/mutants/$*.verifier > $(MODEL_BUILD)/mutants/$*.log 2>&1; \
	  test $$? -eq 1
	grep -q '$(mutant_expect.$*)' $(MODEL_BUILD)/mutants/$*.log
	@echo "mutant $*: $(mutant_expect.$*)"
