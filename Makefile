# Cell resequencer: RTL to GDS for rseq_slice and rseq_top

SHELL := /bin/bash
JOBS  ?= 8

include flow/flow.mk

# FUNCTION
bench:
	signoff run signoff/rseq_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-slice:
	signoff run signoff/rseq_slice.toml --only lock,design,bench --out build/signoff/bench_slice

mutants:
	signoff run signoff/rseq_top.toml -j $(JOBS) --only mutants --out build/signoff/mutants_top

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
ci:
	.ci/run

# SIGN-OFF
signoff:
	signoff run signoff/rseq_slice.toml -j $(JOBS)
	signoff run signoff/rseq_top.toml -j $(JOBS)

.PHONY: bench bench-slice mutants model ci signoff
