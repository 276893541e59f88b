# =============================================================================
# function.mk  -  Release 1.2: function sign-off of the changed RTL
# =============================================================================

SIGNOFF_ECO_CONFIG ?= signoff/torne_sas_eco1.toml
SIGNOFF_CI_ECO     ?= build/signoff/ci_eco

.PHONY: ci-signoff-eco

ci-signoff-eco: eco-rtl
	@mkdir -p $(dir $(SIGNOFF_CI_ECO))
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(SIGNOFF_CI_ECO) 2>&1 | tee $(SIGNOFF_CI_ECO).log
	tail -n 1 $(SIGNOFF_CI_ECO).log | grep -E '^SIGNOFF (PASS|PARTIAL)'
	$(PYTHON_EXE) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    failed = [name for name, check in checks.items() if check["status"] not in ("pass", "n/a")]; \
	    sys.exit("ci: failed groups " + " ".join(failed) if failed else 0)' $(SIGNOFF_CI_ECO)/report.json
