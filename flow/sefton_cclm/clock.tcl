# The lanes come off the tree with the memory and hang on leaf buffers after it. On the tree builder's macro
# tree their four clock pins, 570 um apart, were clustered with the clock gates into a tree 1.2 mm deep, and
# latency balancing then added 4,913 delay buffers.
set ::macro_clock_pins {fakeram7_2048x39 clk cclm_lane clk}
set ::clock_layer M5
