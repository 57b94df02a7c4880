# Testbench of the release 1.2 metal revision, run from the project root
#   make eco-bench        every run on the patched RTL, default build (three instances)
#   make eco-bench4       every run on the patched RTL, four instances
#   make eco-bench-base   the patched bench on the base RTL, which must fail its new checks

ECO_BENCH_DIR ?= build/eco-bench
ECO_BENCH_SOURCES = $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f tb/*.sv tb/*.svh model/*.sv) design_400g.json

# Runs that carry the checks of the metal revision
ECO_BENCH_NEW_CHECKS ?= core_reset changes config marker_loss

# The released bench fragment runs inside the patched copy, since its paths are relative
eco_bench_make = $(MAKE) --no-print-directory -C $(ECO_BENCH_DIR)/$(1) -f $(abspath tests/bench.mk) \
	BENCH_DIR=$(abspath $(ECO_BENCH_DIR)/$(2))

.PHONY: eco-bench eco-bench4 eco-bench-base
eco-bench: $(ECO_BENCH_DIR)/src/.patched
	$(call eco_bench_make,src,patched) bench

eco-bench4: $(ECO_BENCH_DIR)/src/.patched
	$(call eco_bench_make,src,patched) bench4

# Source copies
# The RTL patch must apply without fuzz, because a shifted hunk in a metal ECO is a review item.
$(ECO_BENCH_DIR)/src/.patched: $(ECO_BENCH_SOURCES) eco/rtl.patch eco/bench.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl tb model design_400g.json $(@D)/
	patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < eco/bench.patch
	touch $@

$(ECO_BENCH_DIR)/base-src/.patched: $(ECO_BENCH_SOURCES) eco/bench.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl tb model design_400g.json $(@D)/
	patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < eco/bench.patch
	touch $@

# Patched bench on the base RTL
# Each run with new checks must fail with an error that names STICKY[12] or ID, and every
# other run must pass. A run without a log or a verdict fails the target.
ECO_BENCH_BASE_LOGS = $(ECO_BENCH_DIR)/base/default

eco-bench-base: $(ECO_BENCH_DIR)/base-src/.patched
	@rm -f $(ECO_BENCH_BASE_LOGS)/run.*.log
	@$(call eco_bench_make,base-src,base) bench || true
	@failed=0; \
	for test in $(ECO_BENCH_NEW_CHECKS); do \
	  [ -f $(ECO_BENCH_BASE_LOGS)/run.$$test.log ] || { echo "$$test: no log"; failed=1; }; \
	done; \
	for log in $(ECO_BENCH_BASE_LOGS)/run.*.log; do \
	  [ -f "$$log" ] || continue; \
	  test=$$(basename $$log .log); test=$${test#run.}; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  case " $(ECO_BENCH_NEW_CHECKS) " in \
	  *" $$test "*) \
	    if [ "$${verdict%%:*}" = "BENCH FAIL" ] && grep -qE '^ERROR.*(STICKY\[12\]|\<ID\>)' $$log; then \
	      echo "$$test: fails on the base RTL as it must"; \
	      grep -E '^ERROR' $$log | head -5 | sed 's/^/    /'; \
	    else \
	      echo "$$test: no failure on STICKY[12] or ID ($${verdict:-no verdict})"; failed=1; \
	    fi ;; \
	  *) \
	    if [ "$$verdict" != "BENCH PASS" ]; then \
	      echo "$$test: fails on the base RTL, but carries no new check ($${verdict:-no verdict})"; failed=1; \
	    fi ;; \
	  esac; \
	done; \
	[ $$failed = 0 ] && echo "eco-bench-base: the new checks fail on the base RTL" || echo "eco-bench-base: FAILED"; \
	exit $$failed
