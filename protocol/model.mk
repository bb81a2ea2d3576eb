# Protocol models, run outside CI: make model

MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300

.PHONY: model
model:
	RUMUR_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) protocol/run_models.sh $(BUILD)/protocol
