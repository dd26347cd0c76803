tb/pilotfish_tb.sv
