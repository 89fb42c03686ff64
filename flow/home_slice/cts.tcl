# HOLD REPAIR
# The top's tree leaves up to 700 ps between gated and free branches, and
# the scan chains and strip registers that cross them took 19,685 hold
# buffers before reaching the default cap of 30% (run "Home slice clock
# tree").
set design(hold_buffer_percent) 80
