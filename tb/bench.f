tb/rfc_model_pkg.sv
tb/rfc_bench_if.sv
tb/rfc_bench_pkg.sv
tb/rfc_tests_pkg.sv
tb/rfc_axi_fabric.sv
tb/rfc_tb.sv
