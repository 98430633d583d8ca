tests/scan/dmod_top_scan_tb.sv
tb/models/fakeram_256x64.v
