# REFERENCE MODEL
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: model
model:
	$(PYTHON) -B $(MODEL_DIR)/test_model.py
