# the stock flow joins new buffers to the supply nets only at its final report
global_connect
