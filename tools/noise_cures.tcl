# Layout hook of the place-and-route tool, sourced before the clock tree at both levels
# (flow/common/pre_cts.tcl): its crosstalk cures stay off, since no limit asks for them and
# their buffers crowd the routes.
set_signoff_parts -noise_cures 0
