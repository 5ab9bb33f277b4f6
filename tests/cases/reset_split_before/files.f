rtl/common/rfc_pkg.sv
rtl/common/rfc_sync.sv
rtl/common/rfc_reset_sync.sv
rtl/common/rfc_reset_pipeline.sv
tests/cases/reset_split_before/rfc_register_port.sv
tests/cases/reset_split_before/rfc_register_file.sv
tests/reset_split/rfc_port_split_slice.sv
tests/reset_split/rfc_port_split_tb.sv
