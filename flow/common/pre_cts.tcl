# Before the clock tree
# Crosstalk cures stay off: no limit asks for them, and their buffers crowd the routes.
set_signoff_parts -noise_cures 0
