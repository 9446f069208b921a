# Buckram-DIX build. Tool command lines live in tools/tools.mk; stage scripts in flow/.
SHELL := /bin/bash
ENGINES ?= 4
THREADS ?= 4
BUILD := build

-include tools/tools.mk
-include Makefile.flow

.PHONY: units signoff-function early

# UNIT TESTS
# Each list holds one command a line, run from the project root.
units:
	@mkdir -p $(BUILD)/units
	@status=0; for list in tests/units/*.list; do \
	  while IFS= read -r command; do \
	    [ -z "$$command" ] && continue; \
	    case "$$command" in \#*) continue;; esac; \
	    echo "== $$command"; \
	    mdir=$$(echo "$$command" | sed -n 's/.*-Mdir \([^ ]*\).*/\1/p'); \
	    [ -z "$$mdir" ] || mkdir -p "$$mdir"; \
	    if bash -c "$$command" > $(BUILD)/units/last.log 2>&1; then tail -1 $(BUILD)/units/last.log; \
	    else tail -20 $(BUILD)/units/last.log; echo "UNIT FAIL: $$command"; status=1; fi; \
	  done < "$$list"; \
	done; exit $$status

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
signoff-function:
	signoff run signoff/buckram_dix.toml --only lock,design,bench --out $(BUILD)/signoff-function

# CONSTRAINTS AND TAPS OF THE PLACED DESIGN
early: $(FLOW_DIR)/place/buckram_dix.def
	signoff run signoff/buckram_dix.toml --early $(FLOW_DIR)/place/buckram_dix.def --out $(BUILD)/signoff-early
