model/gha_ref_pkg.sv
tb/gha_bench_pkg.sv
tb/gerfalcon_ha_tb.sv
