# ECO 1: release 1.2's sources with the patch in eco/, as a copy under build/

ECO1_PATCH := eco/eco1.patch
ECO1_SRC := build/eco1/src
ECO1_COPIED := rtl tb model

.PHONY: eco1-src

# The copy is remade when the patch or a copied file changes content, so a
# checkout's new dates alone remake nothing. A hunk that needs fuzz or is
# rejected stops the target and leaves no copy behind.
eco1-src:
	@inputs=$$( { cat $(ECO1_PATCH); \
	  find $(ECO1_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; } \
	  | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(ECO1_SRC)/.inputs ] && [ "$$(cat $(ECO1_SRC)/.inputs)" = "$$inputs" ]; then \
	  echo "$(ECO1_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new; \
	mkdir -p $(ECO1_SRC).new; \
	cp -R $(ECO1_COPIED) $(ECO1_SRC).new/; \
	find $(ECO1_SRC).new -name __pycache__ -prune -exec rm -rf {} +; \
	if ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	       -d $(ECO1_SRC).new -i $(abspath $(ECO1_PATCH)) > $(ECO1_SRC).new/patch.log 2>&1; then \
	  cat $(ECO1_SRC).new/patch.log; rm -rf $(ECO1_SRC).new; \
	  echo "ECO1 PATCH FAIL: $(ECO1_PATCH) does not apply cleanly to $(ECO1_COPIED)"; exit 1; \
	fi; \
	rm $(ECO1_SRC).new/patch.log; \
	echo "$$inputs" > $(ECO1_SRC).new/.inputs; \
	mv $(ECO1_SRC).new $(ECO1_SRC); \
	echo "$(ECO1_SRC): $(ECO1_COPIED) with $(ECO1_PATCH) applied"

# The released top's RTL and bench are this copy, so the checks that read
# them make it first.
sim-four-state latency-netlist equiv-top-mac: | eco1-src
