# Protocol models
MODEL_SRC := murphi/messages.m murphi/pipeline.m
MODEL_OUT := $(BUILD)/murphi
MODEL_TIMEOUT ?= 300
MODEL_FAULT_TIMEOUT ?= 600

.PHONY: model model-faults check-model-syntax

# Check both models in full, each on one core within the time limit
model:
	@for m in $(MODEL_SRC); do \
	  MODEL_TIMEOUT=$(MODEL_TIMEOUT) murphi/check_model.sh $$m $(MODEL_OUT) || exit 1; \
	done

# Run every fault switch and require the check listed for it to fire. A fault caught by a
# liveness property needs the whole state space, hence the longer limit.
model-faults:
	@failed=0; \
	while read -r model switch message; do \
	  case "$$model" in ''|\#*) continue ;; esac; \
	  MODEL_TIMEOUT=$(MODEL_FAULT_TIMEOUT) murphi/check_model.sh murphi/$$model.m $(MODEL_OUT) \
	    $$switch "$$message" < /dev/null || failed=1; \
	done < murphi/faults.txt; \
	exit $$failed

# Generate both verifiers, which parses and type-checks the models
CHECKS += model-syntax
check-model-syntax:
	@for m in $(MODEL_SRC); do murphi/check_model.sh --syntax $$m $(MODEL_OUT)/syntax || exit 1; done
