MODEL_BUILD := $(BUILD)/model
MODEL_SECONDS := 300
VECTORS := tests/cases/ecc_crc_vectors.hex

.PHONY: model model-test vectors check-vectors

model-test:
	cd model && $(PYTHON) -m unittest

vectors:
	$(PYTHON) model/gen_vectors.py $(VECTORS)

check-vectors:
	$(PYTHON) model/gen_vectors.py $(MODEL_BUILD)/ecc_crc_vectors.hex
	cmp $(MODEL_BUILD)/ecc_crc_vectors.hex $(VECTORS)

# the bank pipeline never stops clocking, so its deadlock shows as a state that maps to itself
model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in mdm_link mdm_bank_pipe; do \
	  case $$name in mdm_link) deadlock=stuck ;; *) deadlock=stuttering ;; esac; \
	  rumur --threads 4 --deadlock-detection $$deadlock --pack-state off --output $(MODEL_BUILD)/$$name.c model/murphi/$$name.m; \
	  gcc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -60 $(MODEL_BUILD)/$$name.log; echo "$$name: failed or ran over $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep 'states,' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' '), $$(( $$(date +%s) - start )) s wall"; \
	done
