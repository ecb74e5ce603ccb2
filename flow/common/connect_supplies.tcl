# Supply connections of added cells
# Buffers that repair and legalization add after the grid is built have no
# supply connection until the rules are applied again.
global_connect
