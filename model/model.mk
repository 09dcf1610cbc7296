# MODEL CHECK

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_RUN := MODEL_DIR=$(MODEL_DIR) model/run_model.sh
MESSAGES := model/mie_messages.m
PIPELINE := model/mie_pipeline.m
MESSAGES_SMALL := REQUESTS=3 BAD_REQUESTS=0 PARTIAL_WRITES=0 BUMPS=0 KEY_LOADS=0
PIPELINE_SMALL := REQUESTS=3

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is not installed"; exit 1; }
	$(MODEL_RUN) $(MESSAGES) messages stuck pass
	$(MODEL_RUN) $(MESSAGES) messages_no_commands stuck pass REQUESTS=4 BUMPS=0 KEY_LOADS=0
	$(MODEL_RUN) $(MESSAGES) messages_good_requests stuck pass REQUESTS=4 BAD_REQUESTS=0 PARTIAL_WRITES=0
	$(MODEL_RUN) $(PIPELINE) pipeline stuttering pass
	$(MODEL_RUN) $(MESSAGES) messages_fault1 stuck "older than an acknowledged write" FAULT=1 $(MESSAGES_SMALL)
	$(MODEL_RUN) $(MESSAGES) messages_fault2 stuck "other than the last write's" FAULT=2 $(MESSAGES_SMALL)
	$(MODEL_RUN) $(MESSAGES) messages_fault3 stuck "older than an acknowledged write" FAULT=3 $(MESSAGES_SMALL)
	$(MODEL_RUN) $(PIPELINE) pipeline_fault1 stuttering "chain links point at entries in the table" FAULT=1 $(PIPELINE_SMALL)
	$(MODEL_RUN) $(PIPELINE) pipeline_fault2 stuttering deadlock FAULT=2 $(PIPELINE_SMALL)
	$(MODEL_RUN) $(PIPELINE) pipeline_fault3 stuttering "full queue" FAULT=3 $(PIPELINE_SMALL)
	$(MODEL_RUN) $(PIPELINE) pipeline_fault4 stuttering deadlock FAULT=4 $(PIPELINE_SMALL)
