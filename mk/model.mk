# Murphi models of the restart protocol and the context store pipeline

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES := restart ctx_store
RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-mutants

model: $(MODEL_NAMES:%=model-run-%)

# A run passes only if the verifier exits cleanly and says so.
model-run-%: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log \
	  || { echo "model $*: no verdict in log"; exit 1; }
	@grep -E 'cover|states, ' $(MODEL_BUILD)/$*.log
	@echo "model $*: PASS"

# Mutants: each is the model with one rule broken, and each must fail with
# its own message. They are not part of the model target.
MODEL_MUTANTS := restart_tag_filter restart_early_checkpoint restart_no_tail_wait \
  restart_terminate_in_release restart_release_no_wait restart_release_keeps_run \
  restart_no_settle restart_release_twice restart_run_dropped restart_close_early \
  ctx_forward_by_state ctx_masked_first_write ctx_read_in_stall

restart_tag_filter.model := restart
restart_tag_filter.edit := s/^  return word.id = expect_id & (word.tag = expect_tag | picture_start(word.id));/  return word.tag = expect_tag | picture_start(word.id) \& expect_id != expect_tag;/
restart_tag_filter.message := MB lost, repeated or out of order

restart_early_checkpoint.model := restart
restart_early_checkpoint.edit := s/^    bin_last := bin_left = 1;/    bin_last := false; if bin_left = 1 then sp_message := sp_count > BUDGET ? SP_OVERFLOW : SP_OK; end;/
restart_early_checkpoint.message := checkpoint with bins in flight

restart_no_tail_wait.model := restart
restart_no_tail_wait.edit := s/^  sc_state = SC_TAIL & pk_tail_ok/  sc_state = SC_TAIL/
restart_no_tail_wait.message := terminating bin behind a long output queue

restart_terminate_in_release.model := restart
restart_terminate_in_release.edit := s/^  sc_state := SC_RELEASED;/  sc_state := SC_TAIL;/
restart_terminate_in_release.message := terminating bin before the release

restart_release_no_wait.model := restart
restart_release_no_wait.edit := s/^  sc_state = SC_RELEASED & command = CMD_NONE & put_event = PUT_NONE/  sc_state = SC_RELEASED/
restart_release_no_wait.message := terminating bin before the release

restart_release_keeps_run.model := restart
restart_release_keeps_run.edit := /^    bac_run := false;/d
restart_release_keeps_run.message := terminating bin with an outstanding run

restart_no_settle.model := restart
restart_no_settle.edit := s/^  sc_state := SC_SETTLE;/  sc_state := SC_TAIL;/
restart_no_settle.message := terminating bin behind a long output queue

restart_release_twice.model := restart
restart_release_twice.edit := s/^  sc_state := SC_SETTLE;/  sc_state := SC_RELEASE;/
restart_release_twice.message := outstanding run sent twice

restart_run_dropped.model := restart
restart_run_dropped.edit := /^    push(ITEM_RUN, sc_mb, 0);/d
restart_run_dropped.message := slice closed without its outstanding run

restart_close_early.model := restart
restart_close_early.edit := s/^  sc_state = SC_CLOSE & command = CMD_NONE & put_event = PUT_NONE/  sc_state = SC_CLOSE/
restart_close_early.message := tlast before the flush

ctx_forward_by_state.model := ctx_store
ctx_forward_by_state.edit := s/^    hit := code_valid & read_valid & read_word = code_word;/    hit := code_valid \& read_valid \& read_word = code_word \& read_slot = code_slot;/
ctx_forward_by_state.message := bin selects the wrong bank

ctx_masked_first_write.model := ctx_store
ctx_masked_first_write.edit := s/^        bank\[1 - code_live\]\[code_word\] := merged;/        bank[1 - code_live][code_word][code_slot] := new_state;/
ctx_masked_first_write.message := idle banks hold the golden and checkpoint words

ctx_read_in_stall.model := ctx_store
ctx_read_in_stall.edit := s/^  sram_read(false);/  sram_read(true);/
ctx_read_in_stall.message := bin codes a stale state

model-mutants: $(MODEL_MUTANTS:%=model-mutant-%)

model-mutant-%:
	@mkdir -p $(MODEL_BUILD)/mutant
	sed -e '$($*.edit)' model/murphi/$($*.model).m > $(MODEL_BUILD)/mutant/$*.m
	! cmp -s model/murphi/$($*.model).m $(MODEL_BUILD)/mutant/$*.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/mutant/$*.c $(MODEL_BUILD)/mutant/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/mutant/$* $(MODEL_BUILD)/mutant/$*.c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/mutant/$* > $(MODEL_BUILD)/mutant/$*.log 2>&1
	grep -q 'error(s) found' $(MODEL_BUILD)/mutant/$*.log
	grep -F -q '$($*.message)' $(MODEL_BUILD)/mutant/$*.log \
	  || { echo "mutant $*: failed for another reason"; grep -m1 -A2 'error trace' $(MODEL_BUILD)/mutant/$*.log; exit 1; }
	@echo "mutant $*: fails as expected"
