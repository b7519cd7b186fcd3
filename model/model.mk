# protocol models, checked with rumur (Debian package rumur)

MODEL_SRC := model/murphi
MODEL_OUT := build/murphi
MODEL_CC := cc -O2 -mcx16
MODEL_RUMUR := rumur --deadlock-detection stuck
MODEL_FAULTS := slots-1 slots-2 slots-3 slots-4 slots-5 slots-6 slots-7 \
  pipeline-1 pipeline-2 pipeline-3 pipeline-4 pipeline-5 pipeline-6

.PHONY: model model-faults

# the correct variant of each model must pass
define model_run
	$(MODEL_RUMUR) --threads 4 $(MODEL_SRC)/$(1).m --output $(MODEL_OUT)/$(1).c
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	$(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || { tail -60 $(MODEL_OUT)/$(1).log; exit 1; }
	grep -h -A2 "^Status" $(MODEL_OUT)/$(1).log
	grep -h "rules fired" $(MODEL_OUT)/$(1).log | tail -1
endef

model:
	mkdir -p $(MODEL_OUT)
	$(call model_run,slots)
	$(call model_run,pipeline)

# each broken variant must fail with an error trace; one thread gives the
# shortest trace
model-faults:
	mkdir -p $(MODEL_OUT)
	for run in $(MODEL_FAULTS); do \
	  name=$${run%-*}; \
	  fault=$${run#*-}; \
	  base=$(MODEL_OUT)/$$name-fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $(MODEL_SRC)/$$name.m > $$base.m || exit 1; \
	  $(MODEL_RUMUR) --threads 1 $$base.m --output $$base.c || exit 1; \
	  $(MODEL_CC) -o $$base $$base.c -lpthread || exit 1; \
	  if $$base > $$base.log 2>&1; then echo "$$run: not caught"; exit 1; fi; \
	  grep -q "error trace" $$base.log || { echo "$$run: failed without a trace"; exit 1; }; \
	  echo "$$run: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]* //'), $$(grep -c '^Rule' $$base.log) steps"; \
	done
