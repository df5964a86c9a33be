# Model, unit and bench tests

SIGNOFF_JOBS ?= 4

.PHONY: test model-test unit-test bench-test

# reference model against exact sums
model-test:
	python3 -m pytest -q tests/model

# unit testbenches of the lane, tile and top units
unit-test:
	$(MAKE) -C tests/lane test selftest
	$(MAKE) -C tests/tile test
	$(MAKE) -C tests/topdata test
	python3 tests/topctl/run_units.py
	$(MAKE) -C tests/resets test
	$(MAKE) -C tests/mbistwait test
	$(MAKE) -C tests/repair test
	$(MAKE) -C tests/apbtime test selftest
	$(MAKE) -C tests/scanapb test

# cluster bench, mutants and coverage at both levels, by the sign-off command
bench-test:
	signoff run signoff/mxu_cluster.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_cluster
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_tile

test: model-test unit-test bench-test

# chip grid on the cluster's abstract, from the committed view unless ABSTRACT_LEF names another
ABSTRACT_LEF ?= views/mxu_cluster/mxu_cluster.lef
.PHONY: check-abstract
check-abstract:
	mkdir -p build/tests/abstract
	ABSTRACT_LEF=$(ABSTRACT_LEF) $(call layout,chip,tests/abstract/chip_grid.tcl,build/tests/abstract/chip_grid.log) \
		|| { grep 'check-abstract:' build/tests/abstract/chip_grid.log; tail -3 build/tests/abstract/chip_grid.log; exit 1; }
	grep 'check-abstract:' build/tests/abstract/chip_grid.log
