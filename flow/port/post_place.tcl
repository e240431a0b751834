# cells added since the grid was built (port, repair and scan buffers) take their supply pins
global_connect

