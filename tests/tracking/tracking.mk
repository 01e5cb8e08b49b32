# CLOSED-LOOP TRACKING
# The test runs on the model of revision 4 (TRACKING_SRC names another
# revision's copy) and must pass, in steady tracking,
# in acquisition and after an initialisation mid-run. Its self-test runs three
# models that must fail by the script's clear factor: release 1.1's, on the
# Doppler estimate in steady tracking and in acquisition, revision 2's with
# the Doppler prediction of one weight, d + (1/2 + a) cd, in acquisition, and
# revision 2's own, on the lane and Doppler errors after an initialisation.
# The one-weight form runs at L = 14 alone, because at L = 15 and 16 its error
# stays near or inside the acquisition bound (tracking.py --study prints it).
# Revision 2's initialisation runs at L = 14 alone too, because at L = 21 the
# correction it leaves out is 0.0039 c[k], within the lane noise.
TRACKING = tests/tracking/tracking.py
TRACKING_RELEASE_MODEL ?= model
TRACKING_ENV = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: tracking tracking-selftest tracking-study

TRACKING_SRC ?= $(REV4_SRC)

tracking: $(TRACKING_SRC)/.applied
	$(TRACKING_ENV) python3 $(TRACKING) --model $(TRACKING_SRC)/model

tracking-selftest: $(ECO_SRC)/.applied
	$(TRACKING_ENV) python3 $(TRACKING) --model $(TRACKING_RELEASE_MODEL) --runs steady acquisition \
	  --expect-failure 'd bias less rounding' --expect-failure 'acquisition innovation' \
	  --expect-failure 'acquisition d error'
	$(TRACKING_ENV) python3 $(TRACKING) --model $(ECO_SRC)/model --one-weight --runs acquisition \
	  --acquisition-log2 14 --expect-failure 'acquisition innovation' --expect-failure 'acquisition d error'
	$(TRACKING_ENV) python3 $(TRACKING) --model $(ECO_SRC)/model --runs init --init-log2 14 \
	  --expect-failure 'init lane error' --expect-failure 'init d error'

tracking-study: $(ECO_SRC)/.applied
	$(TRACKING_ENV) python3 $(TRACKING) --model $(ECO_SRC)/model --runs steady acquisition --study
