# release 1.3: clock tree and power recovery, against release 1.2's ECO'd block in run r19
# (clock 37.34 mW of 112.27 mW, setup +0.161 ns at slow, hold +0.0256 ns at fast,
# 995,296 um2 of cells); the clock goal is 25% below release 1.2's clock power

[[goal]]
figure = "clock_power_mw"
max = 28.0

[[goal]]
figure = "power_mw"
max = 105.0

[[goal]]
figure = "setup_slack_ns"
min = 0.161

[[goal]]
figure = "hold_slack_ns"
min = 0.0256

[[goal]]
figure = "cell_area_um2"
max = 995287
