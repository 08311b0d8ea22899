# Buffers that placement and repair add join the supply nets by the rules that the power grid set.
global_connect
