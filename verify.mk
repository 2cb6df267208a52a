# Lipari-DEMOD verification targets, included by the Makefile

SIGNOFF := signoff run signoff/lipari_demod.toml

.PHONY: ci vectors bench units xcheck signoff-function signoff-size

# Test command of CI
ci: signoff-function units xcheck check-floorplan signoff-size signoff-early

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

signoff-size: synth
	$(SIGNOFF) --only size --out build/signoff/size

vectors:
	python3 model/vectors.py
	python3 model/cases_extra.py

bench:
	bash tb/run.sh

units:
	bash tests/frontend/run.sh
	bash tests/lane/run.sh
	bash tests/input/run.sh
	bash tests/output/run.sh
	bash tests/test_ctrl/run.sh

xcheck:
	bash tests/xcheck/run.sh
