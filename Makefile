SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run signoff/vcb.toml -j $(SIGNOFF_THREADS)
UNIT_BENCHES = b2s_engine tree_stage front_end control

.PHONY: all test test-model test-units bench mutants ci signoff own-checks clean

all: test

# fast checks
test-model:
	python3 -m unittest discover -s tests -p 'test_model.py'

test-units:
	@set -e; for unit in $(UNIT_BENCHES); do echo "== unit bench $$unit"; bash tests/unit/$$unit/run.sh; done

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

test: test-model test-units bench

# model tests, unit benches, the sign-off bench, mutants, and the flow to placement with its checks
ci: test mutants ci-place
	@echo "ci: 5 passed, 0 failed"

include flow/flow.mk
