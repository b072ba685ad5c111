SIGNOFF_OUT ?= build/signoff_ci
LEVELS := mtt_slice mtt_top

.PHONY: ci check model

# the landing test: lock, design, bench, coverage and mutant checks of both levels, then the
# slice through global placement with its flow checks, early sign-off of both
# levels and the floorplan and scan checks
ci check:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$$level || exit 1; \
	done
	$(MAKE) -f flow/Makefile ci-place ci-early ci-check

model:
	$(MAKE) -C model check
