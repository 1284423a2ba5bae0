# Placement adds port and repair buffers after the grid is built, so their
# supply pins are joined to it here.
global_connect
