# Release 4.1's bench runs with the random first-stage model

MEND_BENCH_DIR = build/mend_bench
MEND_RANDOM_SEEDS ?= 1 2 3 4
MEND_RANDOM_ARGS = +test=lone_reset+command_reset +period_ns=7.692
MEND_BEFORE_SRC = $(MEND_BENCH_DIR)/v4/src

# Run the lone and held-command core resets at every seed and require one verdict: name, RTL folder, bench folder,
# revision, pass or fail
# A fail counts only where the run reached its end and reported misses of these runs, so that a broken build never
# stands for an expected fail.
define mend_random_runs
	@test -f $(3)/baltrum_acq_tb.sv || { echo "mend random: FAIL: no bench in $(3)"; exit 1; }
	@mkdir -p $(MEND_BENCH_DIR)/$(1)
	@failed=0; for seed in $(MEND_RANDOM_SEEDS); do \
	  log=$(MEND_BENCH_DIR)/$(1)/seed$$seed.log; \
	  status=0; \
	  tools/bist_status_run.sh rtl $(2) $(3) $(MEND_BENCH_DIR)/$(1)/work $(4) $(MEND_RANDOM_ARGS) \
	    +seed=$$seed +sync_seed=$$seed > $$log 2>&1 || status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL [0-9]+ errors)$$' $$log | tail -1); \
	  misses=$$(grep -cE '^BENCH FAIL (lone_reset|command_reset): ' $$log || true); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; \
	  elif [ -n "$$last" ] && [ "$$last" != "BENCH PASS" ] && [ $$misses -gt 0 ]; then verdict=fail; \
	  else verdict=broken; fi; \
	  echo "mend random: $(1), seed $$seed: $$verdict, $$misses BENCH FAIL lines of its own ($$log)"; \
	  grep -hE 'lone_reset: [0-9]+ of|command_reset: [0-9]+ of' $$log | sed 's/^[^]]*] */    /'; \
	  grep -E '^BENCH FAIL (lone_reset|command_reset): ' $$log | head -2 | sed 's/^/    /'; \
	  [ $$verdict = $(5) ] || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "mend random: $(1): FAIL, expected $(5) at every seed"; exit 1; fi; \
	echo "mend random: $(1): $(5) at every seed, as expected"
endef

.PHONY: mend-random-rtl mend-random-demo

mend-random-rtl: v41-sources
	$(call mend_random_runs,rtl_v41,$(V41_SRC)/rtl,$(V41_SRC)/tb,4,pass)

# Release 4.0's RTL with this bench fails, and release 4.1's passes
mend-random-demo: v41-sources
	$(MAKE) v4-sources V4_SRC=$(MEND_BEFORE_SRC) V4_CHANGES=mend/tb.patch
	$(call mend_random_runs,rtl_v4,$(MEND_BEFORE_SRC)/rtl,$(MEND_BEFORE_SRC)/tb,3,fail)
	$(call mend_random_runs,rtl_v41,$(V41_SRC)/rtl,$(V41_SRC)/tb,4,pass)
