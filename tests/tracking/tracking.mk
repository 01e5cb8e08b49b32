# CLOSED-LOOP TRACKING
# The test runs on the patched copy of the model and must pass, in steady
# tracking and in acquisition. Its self-test runs two models that must fail
# by the script's clear factor: release 1.1's, on the Doppler estimate in
# steady tracking and in acquisition, and the patched model with the Doppler
# prediction of one weight, d + (1/2 + a) cd, in acquisition. The second runs
# at L = 14 alone, because at L = 15 and 16 that form's error stays near or
# inside the acquisition bound (tracking.py --study prints it).
TRACKING = tests/tracking/tracking.py
TRACKING_RELEASE_MODEL ?= model
TRACKING_ENV = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: tracking tracking-selftest tracking-study

tracking: $(ECO_SRC)/.applied
	$(TRACKING_ENV) python3 $(TRACKING) --model $(ECO_SRC)/model

tracking-selftest: $(ECO_SRC)/.applied
	$(TRACKING_ENV) python3 $(TRACKING) --model $(TRACKING_RELEASE_MODEL) \
	  --expect-failure 'd bias less rounding' --expect-failure 'acquisition innovation' \
	  --expect-failure 'acquisition d error'
	$(TRACKING_ENV) python3 $(TRACKING) --model $(ECO_SRC)/model --one-weight --runs acquisition \
	  --acquisition-log2 14 --expect-failure 'acquisition innovation' --expect-failure 'acquisition d error'

tracking-study: $(ECO_SRC)/.applied
	$(TRACKING_ENV) python3 $(TRACKING) --model $(ECO_SRC)/model --study
