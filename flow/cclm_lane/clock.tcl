set ::macro_clock_pins {fakeregfile_* wclk fakeregfile_* rclk}
set ::clock_layer M5
