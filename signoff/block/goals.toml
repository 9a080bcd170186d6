# release 2.0 at 150 MHz, against release 1.4's ECO'd block in run r26 (clock 21.04 mW of
# 96.40 mW at 140 MHz); the power bars are those figures scaled by 150/140, with about 4%
# for the register copies and the larger cells of the faster clock

[[goal]]
figure = "clock_power_mw"
max = 24.5

[[goal]]
figure = "power_mw"
max = 108.0
