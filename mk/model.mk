# MODEL CHECKING OF THE CACHE PROTOCOL

MODEL_SRC := model/murphi
MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace full
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-fault

# generate, compile and run one model; $(1) source, $(2) name in MODEL_DIR
define model_build
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(2).c $(1)
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
endef

# The verifier returns 0 only when it has explored every state without an
# error, so a timeout, a crash or a found error all fail the target.
define model_pass
	$(call model_build,$(MODEL_SRC)/$(1).m,$(1))
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 \
	  || { grep -v ' thread \| liveness ' $(MODEL_DIR)/$(1).log | tail -60; echo "MODEL FAIL $(1)"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$(1).log || { echo "MODEL FAIL $(1)"; exit 1; }
	grep 'states, .* rules fired' $(MODEL_DIR)/$(1).log
	echo "MODEL PASS $(1)"
endef

# Break one rule with sed, run the copy and require the named error.
# $(1) model, $(2) fault name, $(3) line to break, $(4) replacement, $(5) expected message
define model_fault
	test "$$(grep -cxF -- '$(3)' $(MODEL_SRC)/$(1).m)" = 1 \
	  || { echo "FAULT SETUP FAIL $(2): line not found once"; exit 1; }
	awk -v old='$(3)' -v new='$(4)' '$$0 == old { $$0 = new } { print }' \
	  $(MODEL_SRC)/$(1).m > $(MODEL_DIR)/fault/$(2).m
	! cmp -s $(MODEL_SRC)/$(1).m $(MODEL_DIR)/fault/$(2).m
	$(call model_build,$(MODEL_DIR)/fault/$(2).m,fault/$(2))
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/fault/$(2) > $(MODEL_DIR)/fault/$(2).log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF -- '$(5)' $(MODEL_DIR)/fault/$(2).log; then \
	    echo "FAULT NOT SHOWN $(2) (exit $$status)"; exit 1; \
	  fi
	echo "FAULT SHOWN $(2): $(5)"
endef

model:
	mkdir -p $(MODEL_DIR)
	$(call model_pass,messages)
	$(call model_pass,pipeline)

model-fault:
	mkdir -p $(MODEL_DIR)/fault
	$(call model_fault,messages,victim_referenced,    & line[v].refs = 0 & !line[v].pending,    & !line[v].pending,referenced slot keeps its tile)
	$(call model_fault,messages,flush_early,  flush & store_count = 0,  flush,beat from before the reset accepted)
	$(call model_fault,pipeline,issue_ignores_port,      if port.valid & port.word = b then,      if false then,fill write and bank read meet on one bank)
