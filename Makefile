SIGNOFF_OUT ?= build/signoff_ci
LEVELS := mtt_slice mtt_top

.PHONY: ci check model

# the landing test: lock, design, bench and mutant checks of both levels
ci check:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/$$level || exit 1; \
	done

model:
	$(MAKE) -C model check
