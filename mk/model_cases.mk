# Reference model: test cases, decoder check and self-test

PYTHON ?= python3
MODEL_WORK ?= build/model

.PHONY: cases decode-check model-test

# Fixed seeds, so a rerun writes the same files
cases:
	rm -rf tests/cases
	$(PYTHON) -m model.cases tests/cases --traces $(MODEL_WORK)/traces

# Needs ffmpeg (apt-get install -y ffmpeg); runs outside CI
decode-check:
	$(PYTHON) -m model.decode_check tests/cases --work $(MODEL_WORK)/decode

model-test:
	$(PYTHON) -m model.selftest
