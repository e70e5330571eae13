# Granville-TRQ continuous integration

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-model

# Run the model, the function checks and the flow to global placement
ci: ci-model ci-function ci-flow
	@echo "ci: all steps passed"

ci-model:
	python3 model/test_model.py
	python3 model/schedule.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_function
