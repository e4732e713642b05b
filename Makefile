# Frascati-RLC

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/signoff.mk
include flow/kit.mk
include flow/eco.mk
include flow/handoff.mk
include tb/gate/gate.mk

.PHONY: readme-picture pictures all bench bench-pending-fills-32 model ci ci-bank-sources ci-top-sources ci-layout clean

all: bank-place top-place

# Testbench in Verilator, every run, then the runs at 32 pending fills
bench:
	tb/run.sh
	$(MAKE) bench-pending-fills-32

# Runs that fill the pending-fill tables, with PENDING_FILLS at 32, which the sign-off bench cannot set
BENCH_JOBS ?= 4

bench-pending-fills-32:
	PENDING_FILLS=32 JOBS=$(BENCH_JOBS) BUILD=build/tb_pending_fills_32 RUNS=$$'+test=entries\n+test=full\n+test=set_overlap' tb/run.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Sources, testbench and mutants of each level
# The top's mutants take the longest, so they get the most cores.
ci-bank-sources:
	signoff run signoff/rlc_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/rlc_bank

ci-top-sources:
	signoff run signoff/rlc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/rlc_top

# The bank through global placement with its checks and equivalence, then the early sign-off of both levels
# Each step runs alone, since each uses the threads it is given.
ci-layout:
	$(MAKE) -j 1 ci-flow FLOW_THREADS=3
	$(MAKE) -j 1 top-views bank-early top-early FLOW_THREADS=3

# The test command of CI
ci:
	$(MAKE) -j 4 --output-sync=target ci-bank-sources ci-top-sources ci-layout bench-pending-fills-32 BENCH_JOBS=2

# Small picture of the placed top for the README, committed with this rule as its generator
readme-picture: top-picture
	convert $(TOP_BUILD)/3_place.png -resize 640x -colors 64 doc/images/rlc_top_place.png

# Small pictures of both routed levels, committed with this rule as their generator
pictures: $(BANK_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(BANK_LEFS)" IMAGE_DEF=$(BANK_RESULTS)/6_final.def IMAGE_RESOLUTION=0.1 \
	    IMAGE_OUT=build/pictures/rlc_bank.png openroad -gui -exit -no_init scripts/final_image.tcl > build/pictures/bank.log 2>&1 \
	    || { tail -5 build/pictures/bank.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_RESULTS)/6_final.def IMAGE_RESOLUTION=0.25 \
	    IMAGE_OUT=build/pictures/rlc_top.png openroad -gui -exit -no_init scripts/final_image.tcl > build/pictures/top.log 2>&1 \
	    || { tail -5 build/pictures/top.log; exit 1; }
	convert build/pictures/rlc_bank.png -resize 640x -colors 64 doc/images/rlc_bank_final.png
	convert build/pictures/rlc_top.png -resize 640x -colors 64 doc/images/rlc_top_final.png

clean:
	rm -rf build/*
