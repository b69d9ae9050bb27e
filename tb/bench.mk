# TESTBENCH RUNS OUTSIDE THE SIGN-OFF LIST
# The sign-off command runs the bench at BUTTERFLIES = 2 only. The size-1 run and
# its self-test build the same bench with the package's size define set to 1.
BENCH_THREADS ?= 2

bench-size1:
	BENCH_THREADS=$(BENCH_THREADS) sh tb/size1.sh

bench-size1-selftest:
	BENCH_THREADS=$(BENCH_THREADS) SELFTEST_SIZE=1 sh tb/selftest.sh

.PHONY: bench-size1 bench-size1-selftest
