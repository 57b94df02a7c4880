# DRC window coverage of each build's final GDS

DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_COVERAGE_RST = runs/drc-coverage.rst

# Via layers V1 to V4 of the kit's GDS map, which place a clip on the window grid
DRC_WINDOW_LAYERS = 21/0 25/0 35/0 45/0

# Draws of each build's final layout, as SEED=FOLDER. Seed 1 of each build is
# its whole sign-off run (release 2.2: runs 37 and 38). New draws go to
# build/drc/BUILD-seedSEED, and their seeds are listed here once they have
# finished:
#   signoff run signoff/BUILD.toml --only drc --seed SEED -j 3 --out build/drc/BUILD-seedSEED
DRC_EARLIER_fuling_frm = 1=build/signoff-fuling_frm
DRC_SEEDS_fuling_frm = 2 3
DRC_EARLIER_fuling_frm_400g = 1=build/signoff-fuling_frm_400g
DRC_SEEDS_fuling_frm_400g = 2 3
DRC_BUILDS ?= fuling_frm fuling_frm_400g

drc_draws = $(DRC_EARLIER_$(1)) $(foreach seed,$(DRC_SEEDS_$(1)),$(seed)=build/drc/$(1)-seed$(seed))
drc_arguments = $(foreach build,$(DRC_BUILDS),$(if $(strip $(call drc_draws,$(build))), \
  --build $(build) $(addprefix --draw ,$(call drc_draws,$(build)))))

.PHONY: drc-coverage drc-selftest

drc-coverage:
	$(DRC_PYTHON) signoff/report/drc_coverage.py $(drc_arguments) --layers "$(DRC_WINDOW_LAYERS)" \
	  --command "make drc-coverage" --out $(DRC_COVERAGE_RST) \
	  --further "signoff run signoff/BUILD.toml --only drc --seed SEED -j 3 --out build/drc/BUILD-seedSEED"

# The generator on its bad inputs under tests/cases/drc_coverage must fail, and say why
DRC_SELFTEST = build/drc/selftest
DRC_CASES = tests/cases/drc_coverage

# drc_expect_failure NAME,DRAWS,MESSAGE
define drc_expect_failure
	@mkdir -p $(DRC_SELFTEST)
	@if $(DRC_PYTHON) signoff/report/drc_coverage.py --build self-test $(addprefix --draw ,$(2)) \
	  --layers "$(DRC_WINDOW_LAYERS)" --out $(DRC_SELFTEST)/$(1).rst > $(DRC_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest drc-$(1): the generator passed its bad input"; exit 1; fi
	@grep -q -E -- '$(3)' $(DRC_SELFTEST)/$(1).log \
	  || { tail -n 20 $(DRC_SELFTEST)/$(1).log; echo "selftest drc-$(1): failed, but not with '$(3)'"; exit 1; }
	@echo "selftest drc-$(1): fails as it should ($(3))"
endef

drc-selftest:
	$(call drc_expect_failure,missing,7=$(DRC_CASES)/absent,cannot read draw folder $(DRC_CASES)/absent)
	$(call drc_expect_failure,clips,8=$(DRC_CASES)/no-clips,$(DRC_CASES)/no-clips/drc: 0 window clips.*deck ran on 79)
	$(call drc_expect_failure,record,9=$(DRC_CASES)/cut-record,cannot read $(DRC_CASES)/cut-record/report.json)
	$(call drc_expect_failure,layouts,10=$(DRC_CASES)/two-layouts,does not name exactly one GDS and one DEF beside it)
