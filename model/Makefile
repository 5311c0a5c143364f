# ============================================================================
# Makefile   Model checks of the LCAS messages and context pipeline
# ============================================================================

PYTHON ?= python3

.PHONY: murphi

murphi:
	$(PYTHON) murphi/run_models.py
