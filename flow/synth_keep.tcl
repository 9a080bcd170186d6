# replicated registers
# Registers marked keep, or named *_group*, are copies of one value that feed separate lane
# groups. Keep their flops, so that opt_merge leaves every copy in place.
setattr -set keep 1 w:*_group* a:keep %u %ci1 t:\$*dff* %i
