# ECO 2's own bench runs

ECO2_BENCH_DIR = build/eco2_bench
BIST_STATUS_SEEDS ?= 1 2 3 4
BIST_STATUS_PERIOD ?= 8.695
BIST_STATUS_ARGS = +test=bist_status +sram_stuck_bit=5 +period_ns=$(BIST_STATUS_PERIOD)
ID_REVISION ?= 1
BIST_STATUS_RTL ?= $(ECO2_DIR)/rtl
NETLIST ?= $(ECO2_SYNTH_NETLIST)
ECO2_FINAL ?= $(ECO2_DIR)/final.v

# Run bist_status at every seed and require one verdict: form (rtl or gates), design, name, pass or fail, revision
# The random first-stage model serves these runs alone, and the sign-off bench keeps the plain synchronizer. A fail
# counts only where the run reached its end and reported misses of its own, so that a broken build never stands for
# an expected fail.
define bist_status_runs
	@mkdir -p $(ECO2_BENCH_DIR)/$(3)
	@failed=0; for seed in $(BIST_STATUS_SEEDS); do \
	  log=$(ECO2_BENCH_DIR)/$(3)/seed$$seed.log; \
	  status=0; \
	  tools/bist_status_run.sh $(1) $(2) $(ECO2_DIR)/tb $(ECO2_BENCH_DIR)/$(3)/work $(5) $(BIST_STATUS_ARGS) \
	    +seed=$$seed +sync_seed=$$seed > $$log 2>&1 || status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL [0-9]+ errors)$$' $$log | tail -1); \
	  misses=$$(grep -c '^BENCH FAIL bist_status: ' $$log || true); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; \
	  elif [ -n "$$last" ] && [ "$$last" != "BENCH PASS" ] && [ $$misses -gt 0 ]; then verdict=fail; \
	  else verdict=broken; fi; \
	  echo "bist_status: $(3), seed $$seed: $$verdict, $$misses BENCH FAIL lines of its own ($$log)"; \
	  grep -E '^BENCH FAIL bist_status: ' $$log | head -2 | sed 's/^/    /'; \
	  [ $$verdict = $(4) ] || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "bist_status: $(3): FAIL, expected $(4) at every seed"; exit 1; fi; \
	echo "bist_status: $(3): $(4) at every seed, as expected"
endef

# Copy a netlist with the random first stages and run it: name, netlist
define bist_status_gates
	@test -f $(2) || { echo "bist_status: FAIL: no netlist $(2)"; exit 1; }
	@mkdir -p $(ECO2_BENCH_DIR)/$(1)
	$(PYTHON) scripts/random_first_stage.py $(2) $(ECO2_BENCH_DIR)/$(1)/random.v
	$(call bist_status_runs,gates,$(ECO2_BENCH_DIR)/$(1)/random.v,$(1),pass,$(ID_REVISION))
endef

.PHONY: bist-status-rtl bist-status-gates bench-twelve-eco2 bist-status-demo

bist-status-rtl: $(ECO2_DIR)/sources.stamp
	$(call bist_status_runs,rtl,$(BIST_STATUS_RTL),rtl_$(notdir $(patsubst %/rtl,%,$(BIST_STATUS_RTL))),pass,$(ID_REVISION))

bist-status-gates: $(ECO2_DIR)/sources.stamp $(NETLIST)
	$(call bist_status_gates,gates_$(subst /,_,$(patsubst build/%.v,%,$(NETLIST))),$(NETLIST))

# ECO 2's patch on a copy of its own patch, with STATUS[9:8] straight from two plain synchronizers
PLAIN_SYNC_DIR = $(ECO2_BENCH_DIR)/plain_sync
$(PLAIN_SYNC_DIR)/sources.stamp: build/eco/sources.stamp FORCE
	@mkdir -p $(PLAIN_SYNC_DIR)
	@$(PYTHON) flow/stamp.py $@ --inputs eco/eco2_rtl.patch tests/cases/faults/eco2_plain_sync.patch \
	  build/eco/rtl/acq_regs.sv build/eco/rtl/baltrum_acq.sv --outputs $(PLAIN_SYNC_DIR)/rtl/acq_regs.sv \
	  -- bash -c 'set -e; rm -rf $(PLAIN_SYNC_DIR)/eco $(PLAIN_SYNC_DIR)/rtl; mkdir -p $(PLAIN_SYNC_DIR)/eco; \
	    cp eco/eco2_rtl.patch $(PLAIN_SYNC_DIR)/eco/; cp -r build/eco/rtl $(PLAIN_SYNC_DIR)/; \
	    patch -p1 --no-backup-if-mismatch -d $(PLAIN_SYNC_DIR) -i $(CURDIR)/tests/cases/faults/eco2_plain_sync.patch; \
	    patch -p1 --no-backup-if-mismatch -d $(PLAIN_SYNC_DIR) -i $(CURDIR)/$(PLAIN_SYNC_DIR)/eco/eco2_rtl.patch'

# The sign-off bench check on a scratch copy of the project: name, RTL folder, revision, twelfth run, pass or fail
# The copy takes release 2.0's design file and configuration with the RTL under test, the patched bench and its
# revision. ECO 2's twelfth run chains bist_release and bist_status, and its memory model gives the failing BIST.
ECO2_TWELFTH = +test=bist_release+bist_status +sram_stuck_bit=5
define bench_twelve
	@rm -rf $(ECO2_BENCH_DIR)/copy_$(1) $(ECO2_BENCH_DIR)/signoff_$(1)
	@mkdir -p $(ECO2_BENCH_DIR)/copy_$(1)/build/under_test
	@rsync -a --exclude /build --exclude /.git ./ $(ECO2_BENCH_DIR)/copy_$(1)/
	@cp -r $(2) $(ECO2_BENCH_DIR)/copy_$(1)/build/under_test/rtl
	@cp -r $(ECO2_DIR)/tb $(ECO2_BENCH_DIR)/copy_$(1)/build/under_test/tb
	@sed -e 's#build/eco/rtl/#build/under_test/rtl/#' \
	  -e 's#build/eco/tb/baltrum_acq_tb.sv#build/under_test/tb/baltrum_acq_tb.sv#' \
	  -e 's#"top": "baltrum_acq_tb",#"top": "baltrum_acq_tb", "defines": {"ID_REVISION": $(3)},#' \
	  -e 's#"+test=bist_release"#"$(4)"#' design_v2.json > $(ECO2_BENCH_DIR)/copy_$(1)/design_scratch.json
	@sed -e 's#design = "design_v2.json"#design = "design_scratch.json"#' \
	  -e '/^name = "RM_IHPSG13_1P_512x32_c2_bm_bist"$$/a model = ["build/under_test/tb/sram_1p512x32_model.sv"]' \
	  signoff/baltrum_acq_v2.toml > $(ECO2_BENCH_DIR)/copy_$(1)/signoff/scratch.toml
	@grep -q '"ID_REVISION": $(3)' $(ECO2_BENCH_DIR)/copy_$(1)/design_scratch.json
	@grep -q '"$(4)"' $(ECO2_BENCH_DIR)/copy_$(1)/design_scratch.json
	@grep -q 'sram_1p512x32_model' $(ECO2_BENCH_DIR)/copy_$(1)/signoff/scratch.toml
	@echo "bench check: $(1): $(2), revision $(3), twelfth run $(4)"
	@cd $(ECO2_BENCH_DIR)/copy_$(1) && signoff run signoff/scratch.toml --only bench -j 4 --out ../signoff_$(1) \
	  > ../signoff_$(1).log 2>&1 || true
	@grep -E '^(PASS|FAIL) +bench|^ +fail ' $(ECO2_BENCH_DIR)/signoff_$(1).log | cut -c1-240
	@if [ $(5) = pass ]; then grep -q '^PASS  bench  *16 of 16 items passed' $(ECO2_BENCH_DIR)/signoff_$(1).log; \
	else grep -q '^ *fail run/test=bist_release+bist_status,sram_stuck_bit=5: BENCH FAIL bist_status: ' \
	  $(ECO2_BENCH_DIR)/signoff_$(1).log && [ $$(grep -c '^ *fail run/' $(ECO2_BENCH_DIR)/signoff_$(1).log) = 1 ]; fi \
	  || { echo "bench check: $(1): FAIL, expected $(5)"; exit 1; }
	@echo "bench check: $(1): $(5), as expected"
endef

# Release 2.0's twelve runs and ECO 2's pass, and ECO 2's twelfth run fails on release 2.0 and on the planted copy
define bench_twelve_all
	$(call bench_twelve,v2,$(ECO_DIR)/rtl,0,+test=bist_release,pass)
	$(call bench_twelve,eco2,$(ECO2_DIR)/rtl,1,$(ECO2_TWELFTH),pass)
	$(call bench_twelve,v2_status,$(ECO_DIR)/rtl,0,$(ECO2_TWELFTH),fail)
	$(call bench_twelve,plain_sync,$(PLAIN_SYNC_DIR)/rtl,1,$(ECO2_TWELFTH),fail)
endef

bench-twelve-eco2: $(ECO2_DIR)/sources.stamp $(PLAIN_SYNC_DIR)/sources.stamp
	$(bench_twelve_all)

# Every demonstration, each with its expected verdict
# Give ECO2_FINAL= (empty) to leave out ECO 2's final netlist before it is built.
bist-status-demo: $(ECO2_DIR)/sources.stamp $(PLAIN_SYNC_DIR)/sources.stamp $(ECO2_SYNTH_NETLIST)
	$(call bist_status_runs,rtl,$(ECO_DIR)/rtl,rtl_v2,fail,0)
	@mkdir -p $(ECO2_BENCH_DIR)/gates_v2_final
	@if $(PYTHON) scripts/random_first_stage.py $(V2_DIR)/final.v $(ECO2_BENCH_DIR)/gates_v2_final/random.v; then \
	  echo "random first stage: FAIL, release 2.0's final netlist has no BIST result crossing to find"; exit 1; \
	else echo "random first stage: refuses release 2.0's final netlist, as expected"; fi
	$(call bist_status_runs,gates,$(V2_DIR)/final.v,gates_v2_final,fail,0)
	$(call bist_status_runs,rtl,$(PLAIN_SYNC_DIR)/rtl,rtl_plain_sync,fail,1)
	$(call bist_status_runs,rtl,$(ECO2_DIR)/rtl,rtl_eco2,pass,1)
	$(call bist_status_gates,gates_eco2_synth,$(ECO2_SYNTH_NETLIST))
	$(if $(ECO2_FINAL),$(call bist_status_gates,gates_eco2_final,$(ECO2_FINAL)),@echo "bist_status: ECO 2's final netlist left out")
	$(bench_twelve_all)
