# Repair and clock buffers join the supply nets as soon as they are added.
global_connect
