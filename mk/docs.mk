# Document checks

DOCS_CHECK := python3 tools/check_docs.py

.PHONY: docs-check docs-selftest

# the checker must reject each of its bad inputs before its pass on doc/ counts
docs-selftest:
	$(DOCS_CHECK) --selftest

docs-check: docs-selftest
	$(DOCS_CHECK) doc
