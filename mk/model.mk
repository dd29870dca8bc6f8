# Model and test cases

PYTHON ?= python3

.PHONY: cases check-cases model-test

# regenerate the committed cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# regenerate into build/ and compare with the committed cases
check-cases:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	@if diff -r -x README.rst tests/cases build/cases > build/cases.diff; then \
	  echo "check-cases: tests/cases matches model/make_cases.py"; \
	else \
	  head -n 20 build/cases.diff; \
	  echo "check-cases: FAIL, tests/cases differs from model/make_cases.py (build/cases.diff)"; \
	  exit 1; \
	fi

model-test:
	$(PYTHON) model/test_model.py
