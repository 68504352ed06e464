# -----------------------------------------------------------------------------
# model.mk : Murphi models of the transit link and bank queues
# -----------------------------------------------------------------------------

MODEL_SRC     := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_RUNS    := transit_link_depth2 transit_link_depth3 bank_queue

.PHONY: model model-tool
model: $(patsubst %,$(MODEL_BUILD)/%.log,$(MODEL_RUNS))
	@grep -H -e "states, .* rules fired" -e "^run time" $^

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)" >&2; exit 1; }

# Depth variants
# The transit link is written at TRANSIT_DEPTH 3, so the constant line must match
# exactly or the variant would silently check the wrong depth.
$(MODEL_BUILD)/transit_link_depth%.m: $(MODEL_SRC)/transit_link.m FORCE
	@mkdir -p $(@D)
	sed 's/^  TRANSIT_DEPTH : 3;$$/  TRANSIT_DEPTH : $*;/' $< > $@.tmp
	grep -q '^  TRANSIT_DEPTH : $*;$$' $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/bank_queue.m: $(MODEL_SRC)/bank_queue.m FORCE
	@mkdir -p $(@D)
	cp $< $@

# Verifier build and run
.PRECIOUS: $(MODEL_BUILD)/transit_link_depth%.m $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error count other than none fails the run.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin FORCE
	@echo "model: $*"
	@rm -f $@
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1 || status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit status $$status" >> $@.run; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  tail -40 $@.run >&2; \
	  echo "model: $* FAILED, see $@.run" >&2; \
	  exit 1; \
	fi; \
	mv $@.run $@
