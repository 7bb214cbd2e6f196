# the bound of one core period on the crossings from core_clk into the fab_clk D pins, a
# shift-mode exception
/^set_max_delay -ignore_clock_latency\\$/{
N
/\n    -from \[get_clocks {core_clk}\]\\$/{
:more
/\\$/{
N
b more
}
d
}
}
