BUILD ?= $(CURDIR)/../build/formal
RUMUR ?= rumur
RUMURFLAGS ?= --threads 4 --pack-state off
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

.PHONY: all ledger ledger-mutants messages

all: messages ledger ledger-mutants

# GRANT MESSAGES
messages:
	./run_messages.sh $(BUILD)

# LEDGER PIPELINE

ledger: $(BUILD)/ledger_pipeline
	@echo "ledger_pipeline: checking"
	@timeout 300 $< > $(BUILD)/ledger_pipeline.log 2>&1; status=$$?; \
	grep -E "states, |error" $(BUILD)/ledger_pipeline.log | tail -3; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/ledger_pipeline.log; then \
	  echo "ledger_pipeline: FAILED (exit $$status), see $(BUILD)/ledger_pipeline.log"; exit 1; fi

$(BUILD)/ledger_pipeline: ledger_pipeline.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# Each mutant removes one rule of the pipeline and must be caught.
MUTANT_fetch_passes_write_back := -e 's/^      if k < NWBQ then$$/      if false \& k < NWBQ then/'
MUTANT_no_victim_forward := -e 's/^        if o.vfwd then$$/        if false then/'
MUTANT_no_sender_forward := -e 's/^    elsif o.fwd then$$/    elsif false then/'
MUTANT_dirty_victim_dropped := -e 's/^          if o.vword.dirty then$$/          if false then/'
MUTANT_retention_until_passed := -e 's/^  return wbq\[0\].written;$$/  return wbq[0].written \& !(exists i: SlotId do slot[i].valid \& slot[i].kind != REL \& slot[i].sender = wbq[0].sender \& rank(slot[i].phase) <= rank(READY) end);/'
MUTANT_written_copy_not_taken := -e 's/^        if o.sender = wentry.sender & rank(o.phase) <= rank(READY) then$$/        if false then/'
MUTANT_return_not_dropped := -e 's/^              fetch_unlive(i);$$/              -- kept live/'
MUTANT_straight_push_room := -e 's/^    room := !upd_pushes & o_wcount < (wr_pushes ? NWBQ - 1 : NWBQ);$$/    room := !upd_pushes \& o_wcount < NWBQ;/'
MUTANT_upd_no_way_ignored := -e 's/^    room := !upd_pushes & o_wcount < (wr_pushes ? NWBQ - 1 : NWBQ);$$/    room := o_wcount < (wr_pushes ? NWBQ - 1 : NWBQ);/'
MUTANT_no_upd_wait := -e 's/^          if o_slot\[o.fwd_slot\].phase = UPD then$$/          if false then/' \
                      -e 's/^          if o_slot\[o.vfwd_slot\].phase = UPD then$$/          if false then/'

LEDGER_MUTANTS := fetch_passes_write_back no_victim_forward no_sender_forward dirty_victim_dropped \
                  retention_until_passed written_copy_not_taken return_not_dropped straight_push_room \
                  upd_no_way_ignored no_upd_wait

ledger-mutants: $(LEDGER_MUTANTS:%=$(BUILD)/mutant_%)
	@missed=0; for name in $(LEDGER_MUTANTS); do \
	  start=$$(date +%s); \
	  timeout 300 $(BUILD)/mutant_$$name > $(BUILD)/mutant_$$name.log 2>&1; status=$$?; \
	  took=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] && grep -q "error(s) found" $(BUILD)/mutant_$$name.log; then \
	    echo "mutant $$name: caught in $$took s, $$(sed -n '/error trace for the error/{n;n;p;q}' $(BUILD)/mutant_$$name.log | sed 's/^[[:space:]]*//;s/^.*: //')"; \
	  else echo "mutant $$name: NOT CAUGHT (exit $$status, $$took s)"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "ledger-mutants: $$missed not caught"; exit 1; fi

$(BUILD)/mutant_%: ledger_pipeline.m | $(BUILD)
	sed $(MUTANT_$*) $< > $@.m
	@if cmp -s $< $@.m; then echo "mutant $*: pattern did not match"; exit 1; fi
	$(RUMUR) $(RUMURFLAGS) --output $@.c $@.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@
