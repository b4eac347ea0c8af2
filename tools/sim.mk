# every bench run in poppy and in Verilator, as sign-off builds it
.PHONY: sim-bench
sim-bench: $(if $(CQE_PATCH),eco-copy)
	bash tools/run_bench.sh
