tests/scan/scan_checker.sv
tests/scan/quadrant_scan_tb.sv
