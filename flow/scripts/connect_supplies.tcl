# repair and port buffers join the supply nets
global_connect
