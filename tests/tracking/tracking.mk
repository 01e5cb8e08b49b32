# CLOSED-LOOP TRACKING
# The test runs on the patched copy of the model and must pass. Its self-test
# runs on release 1.1's model, which must fail on the Doppler estimate in
# every run by the script's clear factor.
TRACKING = tests/tracking/tracking.py
TRACKING_RELEASE_MODEL ?= model
TRACKING_ENV = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: tracking tracking-selftest

tracking: $(ECO_SRC)/.applied
	$(TRACKING_ENV) python3 $(TRACKING) --model $(ECO_SRC)/model

tracking-selftest:
	$(TRACKING_ENV) python3 $(TRACKING) --model $(TRACKING_RELEASE_MODEL) --expect-failure 'd bias less rounding'
