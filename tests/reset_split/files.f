rtl/common/rfc_pkg.sv
rtl/common/rfc_sync.sv
rtl/common/rfc_reset_sync.sv
rtl/common/rfc_reset_pipeline.sv
rtl/top/rfc_register_port.sv
rtl/top/rfc_register_file.sv
tests/reset_split/rfc_port_split_slice.sv
tests/reset_split/rfc_port_split_tb.sv
