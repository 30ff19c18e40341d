MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model

model:
	python3 -B $(MODEL_DIR)/test_model.py
