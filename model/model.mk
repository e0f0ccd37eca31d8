PYTHON ?= python3

.PHONY: model-test cases

model-test:
	cd model && timeout 600 $(PYTHON) -m unittest -v test_kde_model

cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	@untracked="$$(git ls-files --others --exclude-standard -- tests/cases)"; \
	if [ -n "$$untracked" ]; then echo "not committed:" $$untracked; exit 1; fi
