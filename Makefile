# Directory slice: models, benches, flow and sign-off

LEVELS := dir_bank dir_engine dir_slice
SIGNOFF_OUT := build/signoff

.PHONY: all model bench early check images reset-x reset-x-netlists bench-figures handoff signoff signoff-dir_bank signoff-dir_engine signoff-dir_slice own-checks power-sources ci ci-bench ci-flow clean
all: bench

include flow/flow.mk
include flow/handoff.mk
-include murphi/model.mk

# Bench, lock and design at every level; with mutants for CI
BENCH_CHECKS ?= lock,design,bench
BENCH_THREADS ?= 4

bench: $(addprefix bench-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) -j $(BENCH_THREADS) --out $(SIGNOFF_OUT)/bench_$*

# Early constraint runs on the placed partitions and the synthesized top
early: flow-early-dir_bank flow-early-dir_engine flow-early-synth-dir_slice

# Own checks of the placed partitions
check: flow-check-dir_bank flow-check-dir_engine

# Pictures of the placed levels, and the bank's congestion estimate
images: flow-image-dir_bank flow-image-dir_engine flow-image-dir_slice

# Every level rebuilt to GDS and judged in full, partitions first, since the top reads their runs
SIGNOFF_THREADS ?= 8

signoff: signoff-dir_bank signoff-dir_engine signoff-dir_slice
	$(MAKE) --no-print-directory own-checks

signoff-dir_bank signoff-dir_engine: signoff-%: flow-gds-% flow-views-%
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$* | tee build/signoff_$*.log

signoff-dir_slice: signoff-dir_bank signoff-dir_engine flow-gds-dir_slice
	signoff run signoff/dir_slice.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/dir_slice | tee build/signoff_dir_slice.log

# Feed points of the top's supplies for the IR check, generated from the top's power grid
power-sources: build/flow/dir_slice/3_pdn.odb
	SOURCES_DB=$(CURDIR)/$< SOURCES_OUT=$(CURDIR)/signoff/dir_slice_sources.toml \
	  openroad -exit -no_init -no_splash flow/scripts/power_sources.tcl

# The project's own checks beside sign-off: scan flush, flat timing, port clocks, IR drop over the levels
# and the floorplan targets. Each runs on the final databases and signoff's outputs, and all run even when one
# fails. Flat timing reads the top's constraints as its own run wrote them (make handoff), whose ports count from
# the registers that the slice's constraints name (specification, *Clock trees*).
FINAL_DB = build/flow/$(1)/6_eco.odb
own-checks:
	@status=0; \
	sh scripts/scan_flush.sh dir_bank $(call FINAL_DB,dir_bank) || status=1; \
	sh scripts/scan_flush.sh dir_engine $(call FINAL_DB,dir_engine) || status=1; \
	sh scripts/scan_flush.sh dir_slice $(call FINAL_DB,dir_slice) $(call FINAL_DB,dir_bank) $(call FINAL_DB,dir_engine) || status=1; \
	$(MAKE) --no-print-directory handoff-dir_slice || status=1; \
	FLAT_SDC_DIR=$(CURDIR)/$(HANDOFF)/dir_slice FLOW_VARS=$(CURDIR)/$(call flow_vars,dir_slice) sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	FLAT_SDC_DIR=$(CURDIR)/$(HANDOFF)/dir_slice FLOW_VARS=$(CURDIR)/$(call flow_vars,dir_slice) sta -no_init -no_splash -exit scripts/port_clocks.tcl || status=1; \
	python3 scripts/ir_levels.py || status=1; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory flow-check-$$level CHECK_STAGE=6_eco || status=1; done; \
	$(MAKE) --no-print-directory reset-x-netlists || status=1; \
	$(MAKE) --no-print-directory bench-figures || status=1; \
	exit $$status

# Clock reach of a level's placed database in the shift mode (scripts/clock_reach_check.tcl): with the clock
# gates' mended Liberty every register clock pin takes a clock; with the kit's files the gates held open by
# scan_en pass none, so that run must fail, or the check could not see the fault. Not phony, so that the
# pattern applies.
REACH_STAGE ?= 4_place
clock-reach-%: $(FLOW_BUILD)/%/$(REACH_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/$*/logs
	@for liberty in mended kit; do \
	  FLOW_VARS=$(CURDIR)/$(call flow_vars,$*) REACH_DB=$(CURDIR)/$< REACH_SDC=$(CURDIR)/constraints/$*_shift.sdc \
	    REACH_LIBERTY=$$liberty openroad -exit -no_init -no_splash -threads 1 scripts/clock_reach_check.tcl \
	    > $(FLOW_BUILD)/$*/logs/clock_reach_$$liberty.log 2>&1; \
	  echo $$? > $(FLOW_BUILD)/$*/logs/clock_reach_$$liberty.status; \
	  grep "^clock reach" $(FLOW_BUILD)/$*/logs/clock_reach_$$liberty.log | grep -v ":   unclocked " | head -4; \
	done; \
	if [ "$$(cat $(FLOW_BUILD)/$*/logs/clock_reach_mended.status)" != 0 ]; then \
	  echo "clock reach: FAIL, register clock pins of $* unclocked in shift with the mended Liberty"; exit 1; fi; \
	if [ "$$(cat $(FLOW_BUILD)/$*/logs/clock_reach_kit.status)" = 0 ] || \
	   ! grep -q "unclocked" $(FLOW_BUILD)/$*/logs/clock_reach_kit.log; then \
	  echo "clock reach: FAIL, the check found no unclocked pin with the kit's Liberty, so it cannot see the fault"; exit 1; fi; \
	echo "clock reach: PASS, $* clocked in shift with the mended Liberty, and the check fails on the kit's files"

# Four-state reset check in Icarus, on the RTL and with each level's final netlists
reset-x:
	sh tb/reset_x.sh rtl

reset-x-netlists:
	@status=0; for level in $(LEVELS); do sh tb/reset_x.sh $$level || status=1; done; exit $$status

# Latency and workload figures of the bench on the RTL and with each level's final netlists
bench-figures:
	@status=0; for level in rtl $(LEVELS); do sh scripts/bench_figures.sh $$level || status=1; done; \
	cd build/bench_figures && cat $(addsuffix /figures.txt,rtl $(LEVELS)) > figures.txt; exit $$status

# The test command: benches, the bank through global placement with its checks, early runs
ci: ci-bench ci-flow reset-x
	@echo "ci: PASS"

ci-bench:
	@$(MAKE) --no-print-directory -j 3 bench BENCH_CHECKS=lock,design,bench,mutants,coverage

ci-flow:
	@$(MAKE) --no-print-directory flow-ci
	@$(MAKE) --no-print-directory flow-check-dir_bank
	@$(MAKE) --no-print-directory clock-reach-dir_bank
	@$(MAKE) --no-print-directory -j 2 flow-early-dir_bank flow-early-synth-dir_engine flow-early-synth-dir_slice

clean:
	rm -rf build/flow build/signoff build/signoff_early
