`verilator_config
// The kit's SRAM models are not ours to change
lint_off -file "*/sg13g2_sram/verilog/*"
// Scan is stitched after synthesis, so the lane's scan inputs are unread in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/rfc_lane.sv" -match "*scan_in*"
// The write port of the two-port SRAM has no read data
lint_off -rule PINCONNECTEMPTY -file "*rtl/common/rfc_sram_2p_256x32.sv"
// Assertions are disabled during reset, which also clears the flops asynchronously
lint_off -rule SYNCASYNCNET
