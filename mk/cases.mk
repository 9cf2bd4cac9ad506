# the committed cases must be what the generator writes today
cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases
	for case in build/cases/*; do diff -r tests/cases/$$(basename $$case) $$case || exit 1; done

cases:
	python3 model/gen_cases.py

.PHONY: cases cases-check

# the design descriptions list every source file
designs-check:
	python3 scripts/design_files.py --check

.PHONY: designs-check
