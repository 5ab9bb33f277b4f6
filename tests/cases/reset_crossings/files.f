rdc_pair.sv
