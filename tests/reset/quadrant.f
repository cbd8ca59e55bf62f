tests/reset/quadrant_reset_tb.sv
