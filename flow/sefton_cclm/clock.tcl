set ::macro_clock_pins {fakeram7_2048x39 clk}
set ::clock_layer M5
