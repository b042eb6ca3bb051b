# Register arrays become flops here, before synthesis merges their words into wider ones and names
# the flops after the merged word, so that every flop keeps the name of its RTL register.
yosys proc
yosys memory_collect
yosys memory_map
