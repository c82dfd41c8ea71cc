# ----------------------------------------------------------------------------
# Makefile: leerfish_spl build targets
# ----------------------------------------------------------------------------

.PHONY: ci ci-flow model-test vectors bench synth scan floorplan pdn global-place place route-trial check-floorplan check-global-place picture \
        picture-final ir-map early \
        views signoff clean held-store-compare sustained power-virus ir-without-straps

include flow/Makefile.flow
include checks/Makefile.checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow part stops at global placement; detailed placement, repair and
# routing are left to make signoff. The sign-off checks of the sources and
# the flow part run side by side, after the vectors are regenerated, since
# the bench reads them.
ci: model-test vectors
	$(MAKE) --no-print-directory -j2 bench ci-flow

ci-flow: global-place
	$(MAKE) --no-print-directory check-global-place early

model-test:
	python3 -m unittest discover -s model

# The generator must reproduce the committed vectors exactly
vectors:
	python3 tests/cases/generate.py
	git diff --exit-code -- tests/cases

bench:
	signoff run signoff/leerfish_spl.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff_bench

# The bench's sustained-throughput and latency runs (+test=sustained and
# +test=latency among its tests), with their figures in the report
sustained:
	signoff run signoff/leerfish_spl.toml -j 8 --only design,bench --out build/signoff_sustained
	python3 -c "import json; f = json.load(open('build/signoff_sustained/report.json'))['figures']; \
	    [print(k, v) for k, v in f.items() if k.startswith('bench_')]"

# The power-virus workload (+test=virus, 20,000 cycles on the final
# netlist), its power and the static IR drop of each rail
power-virus: $(FLOW)/final.odb
	signoff run signoff/leerfish_spl.toml -j 8 --only power,ir --out build/signoff_power
	python3 -c "import json; f = json.load(open('build/signoff_power/report.json'))['figures']; \
	    [print(k, v) for k, v in f.items() if k.endswith(('_mw', '_pct', '_mv')) or k.startswith('workload')]"

# The same drop with the grid's top-metal straps taken out of the final
# database, for the grid record: same cells, routing and activity
STRAPLESS := build/flow_without_straps

ir-without-straps: $(FLOW)/final.odb
	mkdir -p $(STRAPLESS)/logs
	IN_ODB=$(FLOW)/final.odb OUT_ODB=$(STRAPLESS)/final.odb \
	    $(OPENROAD) -log $(STRAPLESS)/logs/remove_straps.log flow/analysis/remove_straps.tcl
	ln -sf $(abspath $(FLOW))/synth.v $(abspath $(FLOW))/final.gds $(STRAPLESS)/
	signoff run signoff/leerfish_spl.toml -j 8 -D flow=$(STRAPLESS) --only power,ir --out build/signoff_without_straps
	python3 -c "import json; f = json.load(open('build/signoff_without_straps/report.json'))['figures']; \
	    [print(k, v) for k, v in f.items() if k.endswith(('_mw', '_pct', '_mv')) or k.startswith('workload')]"

synth:     $(FLOW)/synth.v
scan:      $(FLOW)/scan.odb
floorplan: $(FLOW)/floorplan.odb
pdn:       $(FLOW)/pdn.odb

global-place: $(FLOW)/global_place.odb

place: $(FLOW)/reports/place_func.txt $(FLOW)/reports/place_shift.txt
	python3 flow/check_floorplan.py $(FLOW)/place.def

route-trial: $(FLOW)/reports/global_route.txt

check-floorplan: $(FLOW)/place.odb
	python3 flow/check_floorplan.py $(FLOW)/place.def
	python3 flow/check_floorplan.py --self-test $(FLOW)/place.def
	python3 flow/check_taps.py $(FLOW)/taps.toml signoff/leerfish_spl.toml
	sed 's/^sources.VDD = \[\["TopMetal2", [0-9.]*/sources.VDD = [["TopMetal2", 0.00/' $(FLOW)/taps.toml > $(FLOW)/taps_moved.toml
	! python3 flow/check_taps.py $(FLOW)/taps_moved.toml signoff/leerfish_spl.toml

# The same checks on the globally placed database, for CI
check-global-place: $(FLOW)/global_place.odb
	python3 flow/check_floorplan.py --global-placement $(FLOW)/global_place.def
	python3 flow/check_floorplan.py --global-placement --self-test $(FLOW)/global_place.def
	python3 flow/check_taps.py $(FLOW)/taps.toml signoff/leerfish_spl.toml

picture: $(FLOW)/place.odb
	klayout -zz -rd def_path=$(FLOW)/place.def -rd out_path=runs/place.png -r flow/picture.py

picture-final: $(FLOW)/final.odb
	klayout -zz -rd def_path=$(FLOW)/final.def -rd out_path=runs/final.png -r flow/picture.py

# IR map of each rail from the sign-off run's IR output; needs Debian's
# python3-matplotlib in the Python that OpenROAD runs
IR_LABEL ?= final database
ir-map: $(FLOW)/final.odb
	openroad -python -exit -threads 1 flow/ir_map.py build/signoff $(FLOW)/final.odb $(FLOW)/taps.toml \
	    runs/ir_map.png --label "$(IR_LABEL)"

early: $(FLOW)/global_place.odb
	signoff run signoff/leerfish_spl.toml -j 8 --early $(FLOW)/global_place.odb --out build/signoff_early

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------

# One session for the abstract, netlist and SDC, and one for each corner
VIEWS := abstract slow typ fast

views: $(FLOW)/final.gds
	for view in $(VIEWS); do \
	    VIEW=$$view $(OPENROAD) -log $(LOGS)/views_$$view.log flow/views.tcl || exit 1; \
	done
	cp $(FLOW)/final.gds $(FLOW)/views/leerfish_spl.gds
	ls -l $(FLOW)/views

# The whole sign-off run, then the project's own checks on the same
# database and their self-tests. Each runs in a make of its own, since one
# make stops at its first failing goal (run 18 skipped the self-tests
# after the clock check failed), and the target fails if any failed.
signoff: back-end
	status=0; \
	signoff run signoff/leerfish_spl.toml -j 8 --record --out build/signoff || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-self-test || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)

# Lock-step comparison of the held-piece store with its reference, and the
# comparison's self-test on a mutant
held-store-compare:
	tests/held_store/run.sh build/held_store
	tests/held_store/run.sh --self-test build/held_store_self_test
