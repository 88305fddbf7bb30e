# ==========================================================================
# Makefile
# Build, test and sign-off targets of the analyzer
# ==========================================================================

SIGNOFF_CONFIG := signoff/coded_analyzer.toml
PYTHON         := python3

.PHONY: cases model-test bench trace-compare ci signoff

# --------------------------------------------------------------------------
# Verification
# --------------------------------------------------------------------------

cases:
	$(PYTHON) scripts/make_cases.py

model-test:
	$(PYTHON) tests/test_model.py

bench: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

trace-compare: cases
	scripts/trace_compare.sh

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci: model-test bench
