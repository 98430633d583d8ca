tb/models/fakeram_256x64.v
tests/stall/dmod_stall_probe_pkg.sv
tests/stall/dmod_stall_probe.sv
tests/stall_workload/dmod_stall_workload_tb.sv
