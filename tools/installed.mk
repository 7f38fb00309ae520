# The team's tools are installed on the machine, not by the project: make -f tools/installed.mk tools-installed

ifndef installed_mk_read
installed_mk_read := 1
TEAM_TOOLS := gatesyn laypnr eqcheck poppy

.PHONY: tools-installed

tools-installed:
	@missing=""; \
	for tool in $(TEAM_TOOLS); do \
	  if command -v $$tool > /dev/null; then \
	    echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	  else \
	    echo "$$tool: not installed"; missing="$$missing $$tool"; \
	  fi; \
	done; \
	test -z "$$missing" || { echo "missing tools:$$missing (see tools/README.rst)"; exit 1; }
endif
