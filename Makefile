# hachioji-voq: benches, models, layout of both levels and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/equiv.mk
include flow/checks.mk
include flow/targets.mk

.PHONY: ci test bench bench-slice bench-top bench-top-bad bist

# the test command of continuous integration
ci:
	scripts/ci.sh

test: bench bist

bench: bench-slice bench-top

bench-slice:
	tb/run_slice.sh

bench-top:
	tb/run_top.sh

# the multicycle paths of the credit read rest on its load rule, so its
# assertion must stop a bench run whose read register loads at every edge
bench-top-bad:
	mkdir -p build/top_tb
	status=0; \
	BENCH_EDIT=tests/cases/top_credit_read_every_edge.sed BENCH_BUILD=build/top_tb/verilator_bad \
	  tb/run_top.sh reads > build/top_tb/bench_bad.log 2>&1 || status=$$?; \
	cat build/top_tb/bench_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q 'loads between clk_ctrl edges' build/top_tb/verilator_bad/reads.log; then \
	  echo "the top bench gave exit $$status on its bad case, 1 from the credit read assertion was expected"; exit 1; \
	fi

bist:
	tests/run_bist.sh

# protocol models, outside continuous integration; the model checker is a Debian package
include model/model.mk

model: | rumur-installed

.PHONY: rumur-installed
rumur-installed:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# every level from a clean checkout to GDS, the sign-off command at each level,
# then the project's own checks; its failures are the next work. Every step
# runs before the target fails, and only SIGNOFF PASS counts as a pass.
SIGNOFF_FAILED = build/signoff_failed.txt

.PHONY: signoff
signoff:
	mkdir -p build
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) slice-gds slice-abstract slice-picture
	signoff run signoff/voq_slice.toml -j 8 2>&1 | tee build/signoff_voq_slice.log
	grep -q '^SIGNOFF PASS' build/signoff_voq_slice.log || echo voq_slice >> $(SIGNOFF_FAILED)
	for check in slice-scan-shift slice-scan-shift-bad slice-xcheck slice-xcheck-bad slice-slvt slice-power; do \
	  $(MAKE) $$check SLICE_CHECK_NETLIST=$(SLICE_BUILD)/final.v || echo $$check >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) top-gds top-picture
	signoff run signoff/voq_top.toml -j 8 2>&1 | tee build/signoff_voq_top.log
	grep -q '^SIGNOFF PASS' build/signoff_voq_top.log || echo voq_top >> $(SIGNOFF_FAILED)
	for check in top-scan-shift top-scan-shift-bad top-xcheck top-xcheck-bad top-clamp top-clamp-bad \
	  top-slvt top-ir-sw-off top-ir-sw-off-bad top-flat-timing top-flat-timing-bad \
	  top-clock-arrivals top-clock-arrivals-bad; do \
	  $(MAKE) $$check CLOCK_STAGE=final || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "every level and check passed"
